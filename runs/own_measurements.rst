Own measurements
================

The figures that sign-off does not measure, from the project's own scripts,
on the final databases and netlists named in each column. Revision A's top
is run top-45 (top-44's routed database with the ECO of commit 33179cb),
revision B's is run revb-16 (revb-14's routed database with the ECO of
commit 4a6dba5 and revision B's settings; revb-15, with the ECO of
33179cb, gave the same figures but for two partitions' offsets);
the partitions are the same files in both (runs fe-18 and scorer-10). The
scripts: ``scripts/check_floorplan.tcl`` (outline, utilization, SLVT share,
pins, chains), ``scripts/clock_report.tcl`` (clock arrival at the
registers at SS, extracted, against ``flow/pdcch/clock_budget.txt``; it
reads the views' tabled insertion delay at each partition's clock pin
slew from commit 33179cb on), ``scripts/cell_kinds.tcl``,
``scripts/scan_shift.sh``, ``scripts/xcheck.sh``,
``scripts/port_buffers.py``, ``scripts/ir_partitions.tcl`` (the recipe of
``make ir-check``), ``scripts/flat_timing.tcl`` and ``scripts/coverage.sh``
(in CI, commit bed0f79).

Outline and floorplan
---------------------

==================================  ============================  ============================
Measurement                         Revision A (top-45)           Revision B (revb-16)
==================================  ============================  ============================
outline                             444.528 x 221.400 um          444.528 x 210.330 um
aspect ratio (goal 1.8 to 2.2)      2.008 to 1                    2.113 to 1
die area (goal at most 100,000)     98,418 um2                    93,498 um2
widest channel (limit 12 um)        11.8 um between the columns,  the same: the partitions
                                    11.9 um west of the scorer,   stand where they stand in
                                    5.1 um between the rows       revision A
top's database utilization          74.4% (cells, taps, macros;   78.3%
                                    fill and decap aside)
pins on their sides and layers      1,432, none in the southern   1,432, the same
                                    5% of the west and east
                                    edges
SLVT share (limit 32%)              10.3% of 45,280 cells         10.2% of 45,169 cells
==================================  ============================  ============================

The partitions: the front end starts at 54.0% and reads 61.2% routed
(fe-18, fill and decap aside), the scorer 52.0% and 58.0% (scorer-10); their
SLVT shares are 13.7% and 10.8%.

Clocks at SS, extracted
-----------------------

==========================  ============================  ============================
Measurement                 Revision A (top-45)           Revision B (revb-16)
==========================  ============================  ============================
``clk``, registers          568.9 to 734.8 ps, over the   593.2 to 776.5 ps, over the
                            budget of 720 ps              budget of 720 ps
``clk``, 5% / median / 95%  580.7 / 595.6 / 624.0 ps      600.8 / 615.1 / 640.5 ps
``clk``, 5% to 95% spread   43.3 ps (budget 45)           39.8 ps
partitions from the median  ``u_fe0`` +12.2, ``u_fe1``    ``u_fe0`` -7.0, ``u_fe1``
(window 20 ps)              -1.7, ``u_fe2`` +9.7,         +11.9, ``u_fe2`` -5.3,
                            ``u_fe3`` +7.4, ``u_scorer``  ``u_fe3`` +16.5,
                            -7.9 ps                       ``u_scorer`` -19.8 ps (revb-15:
                                                          ``u_fe2`` +9.4, ``u_scorer``
                                                          -4.9 ps)
``axi_clk``, registers      595.9 to 624.3 ps, spread     620.5 to 640.4 ps, spread
                            21.5 ps                       14.7 ps
clock budget                one failure (latest           one failure (latest
                            register)                     register)
==========================  ============================  ============================

Both revisions now keep every partition within the window and the spread
within its budget (revb-13 had three partitions outside and a spread of
46.6 ps), and both miss the latest-register budget. In revision A two
registers (``u_addr_gen.column[2][0]``, ``u_regfile.act_cs_base[4]``)
arrive at 734.8 ps, 20 ps after the next, behind a leaf buffer placed
60 to 85 um west of them (``top_closure.rst``, section top-44 and
revb-14); in revision B ``u_combiner.stat_data[51]`` arrives at 776.5 ps
and six more of the combiner's statistics registers after 740 ps. The
tree stage's leaf clustering is where that must be mended. Inside the
partitions the registers' clocks arrive at 277.7 to 349.1 ps (front end,
5% to 95% 289.0 to 317.3 ps) and 245.4 to 290.2 ps (scorer, 249.0 to
269.2 ps). The report was seen failing on a view whose insertion-delay
table had four edges for five values.

Cells by kind
-------------

Placed cells, fill and the macros aside (``scripts/cell_kinds.tcl``; the
ECO's delay cells count as logic):

==================  ===================  ===================
Kind                Revision A (top-45)  Revision B (revb-16)
==================  ===================  ===================
logic               28,945               28,920
flops               5,373                5,373
clock gates         401                  401
clock buffers       322                  309
repair buffers      4,269                4,473
hold buffers        5,247                4,970
ties                723                  723
taps                2,363                2,363
total               47,643               47,532
==================  ===================  ===================

The partitions' counts are in ``cell_counts.rst`` (front end 43,701, scorer
24,932, fe-18 and scorer-10).

Gate level, IR, flat timing and coverage
----------------------------------------

==================================  ============================  ============================
Measurement                         Revision A (top-45)           Revision B (revb-16)
==================================  ============================  ============================
scan shift through every chain      ``SCANSHIFT pdcch PASS``      ``SCANSHIFT pdcch PASS``
four-state reset                    ``XCHECK pdcch PASS``         ``XCHECK pdcch PASS``
port buffers behind partition pins  ``PORT BUFFERS PASS``, 1,295  the same
                                    pins
IR with the partitions' current     VDD 1.45%, VSS 1.19% (limit   VDD 1.25%, VSS 1.44%
spread over their pins              2%)
flat timing across the hierarchy    setup -16.6 ps (SS); hold     not run: the script reads
(budgets from sign-off's reference  +0.1 (SS), +9.3 (TT),         revision A's databases
register, commit 724b8af)           -7.7 ps (FF)
==================================  ============================  ============================

Line and branch coverage (CI, every level, bars of 90%): front end 100.0% and
100.0% (96 of 96 lines, 138 of 138 branches), scorer 100.0% and 100.0% (109,
190), top 99.5% and 98.7% (182 of 183, 225 of 228).
