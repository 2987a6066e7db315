# Tap and end cells, rows cut around the macros
set input 2_2_macros.odb
source $::env(FLOW_DIR)/scripts/load.tcl

# End cells are taps as well, so every row segment beside a macro, however
# short, has a tap at each end.
set tap TAPCELL_ASAP7_75t_[lindex $vt_tags 0]
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $tap -endcap_master $tap \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

write_stage 2_3_taps
