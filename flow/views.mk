# Partitions' views for the top (flow/scripts/abstract.tcl)
#
# These settings reach the view stage alone. They change the views, and so
# every stage of both revisions of the top; with them go TIE_STRIPS_FIRM in
# flow/pdcch/config.mk and the ECO's ECO_PARTITION_SLEW_LIMIT in
# flow/pdcch/eco.mk. Runs top-43 and revb-13 were built without them.

# Arcs over the input edge
# Views taken at a sharp edge read better than the partitions are behind
# the top's slower edges: on top-42's final database, flat timing read
# -11.6 ps of setup at SS and -16.2 ps of hold at FF where the views read
# none. Each view is written at every pair of these edges (clock pin, data
# pins), in ps, and merged into tables over them
# (flow/scripts/view_tables.py).
export VIEW_EDGES = 0 70 140 210 280

# Input limits
# With arcs that follow the edge, a data input's limit need only keep the
# partition's first cells within the kit's 320 ps: at 280 ps on every input
# the front end's first cells saw at most 306.1 ps and the scorer's 295.4 ps
# (their clock root buffers), and the view is refused where any would see
# more. The lower front ends' north pins, 86 um of M7 from the spine, read
# up to 219.2 ps at SS in top-42, against the 160 ps that the sharp-edge
# views needed. A clock pin keeps 160 ps, since its edge reaches every
# register of the partition.
# The top's own view (both revisions) allows 240 ps. Its RE stream and
# candidate ports still reach partition pins, whose views allow 280 ps,
# over about 6 um of wire, and the scan ports now have buffers of their own
# (PORT_DIRECT_MAX_UM in flow/pdcch/config.mk). Before those buffers, the
# first pins behind the scan inputs (u_fe3/scan_in[1]) read 350.1 ps at SS
# behind a 280 ps edge on top-45's final database.
export VIEW_MAX_TRANSITION = $(if $(filter pdcch pdcch_revb,$(LEVEL)),240,280)
export VIEW_CLOCK_MAX_TRANSITION = 160
