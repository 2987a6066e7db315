Top through placement
=====================

The top was placed from the abstracts of the placed partitions (fe-3 and
scorer-2), written with ``make pdcch_fe-abstract`` and
``make pdcch_scorer-abstract``: one LEF each, and one timing view per corner,
each written in a session with that corner alone. Four runs decided the
flow's shape.

Runs
----

top-1 stopped at floorplan. The partitions' instances came out of synthesis
with every RTL parameter, and OpenROAD's netlist reader refused them::

    [ERROR STA-0171] /work/main/build/pdcch/1_synth.v line 191578, syntax error

The synthesis script now drops the parameter list of every blackboxed
partition. The partitions are built from the same defaults.

top-2 stopped in the power grid. Taps had landed in the rows under the
keep-out, where the M1 to M4 blockage keeps the rails out::

    [WARNING PSM-0039] Unconnected instance TAP_TAPCELL_ROW_634_5742/VDD at location (324.378um, 171.450um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

The macro stage now splits every row that crosses the keep-out at its edges
and removes the rows of the southern strip, so neither gets taps or rails.

top-3 stopped at the landing checks of global placement::

    Warning: There are 12 unconstrained endpoints.
      scan_out[0] ... scan_out[9]
      u_axi_reset.meta_n$_DFF_P_/D
      u_core_reset.meta_n$_DFF_P_/D

``scan_out[0]`` to ``scan_out[9]`` come from the partitions, whose scan
outputs are tied low until the chains are stitched, so their views have no
arc to them. The synchronizers' first stages take the asynchronous resets,
which the top's constraints bound by ``set_max_delay`` alone. Both belong to
the constraints and the scan insertion, not to the flow. To carry on, top-3
and top-4 ran with a scratch SDC outside the repository that sources the
project's ``pdcch_func.sdc``, holds those ten scan outputs at 0 and clocks
the two reset pins. Its figures are therefore exploratory.

top-3 then stopped in detailed placement, with two gather flops of antenna 3
left in the 2 um channel between the rows of front ends, which has no rows::

    [INFO DPL-0035]  u_combiner.g_antenna\[3\].u_gather.words\[32\]$_DFFE_PP_
    [ERROR DPL-0036] Detailed placement failed.

The top's detailed placement now may move a cell up to 1,500 sites and 700
rows. top-4 reached ``3_place.odb``.

Figures of top-4
----------------

===========================  ==========================
Die                          535.68 x 172.8 um
Spine                        32.4 um high
Partitions                   u_fe0 to u_fe3 at x = 2.016 and 232.128 um,
                             y = 8.64 and 75.456 um, u_scorer at 462.096 um
Own cells                    about 38,000 placed (Vt: LVT 43%, RVT 46%, SLVT 11%)
WNS, TNS (slow, setup)       -555.2 ps, -112,279 ps
Hold (fast, before repair)   -10.0 ps
Global route                 still in its extra iterations
                             (overflow) when this was written
===========================  ==========================

Most failing endpoints are SE pins and the partitions' ``scan_en`` pins. The
flow leaves ``scan_en`` free, so it is timed at 1 GHz from its north pin
across the 536 um die (worst ``u_scorer/scan_en``, -456 ps). In sign-off's
functional mode it is held at 0 by case analysis, so these paths decide
nothing there. The real misses are in the RTL, with the register file's read
as the worst (30 cell stages, from axi_clk into clk in one clk period)::

    -291.6 ps  30 stages  u_axi_slave.rd_addr[1] -> u_regfile.rd_data[3]
    -266.0 ps  29 stages  u_axi_slave.rd_addr[0] -> u_regfile.rd_data[1]

followed by ``u_combiner.stat_data`` and the gather's ``bundle_i`` registers.

The floorplan check passed on top-4: the 2 x 2 front ends in R0, the scorer
against the east edge, channels of 5.2 and 2.0 um, slot_strobe within the
spine, no pin or cell in the southern strip, and the keep-out blocked for
placement and on M1 to M4 and free of cells.

Power grid
----------

The grid reaches M9. M7 straps (0.544 um, 10.8 um pitch) run over the
partitions and take up their M6 grids, M8 crosses them, and M9 lies under the
bump columns. The bumps are a regular array of 16 um pads at VDD x = 17.84 +
50k um (k = 0 to 10), VSS x = 42.84 + 50k um (k = 0 to 9), rows at y = 40.72,
90.72 and 140.72 um. Both nets passed ``check_power_grid``. Static IR drop was
not run.

Not done: hold repair, the clock tree, routing, and the early sign-off of the
top, whose landing checks above must first pass on the project's own SDC.
