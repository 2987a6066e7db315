Runs
====

Every run below was made with ``make <level>-place`` from the checkout as it
stood, with six threads. Timing is at placement: slow corner, ideal clocks,
scan flops and clock gates in, 5% OCV, 30 ps setup uncertainty. Hold is the
fast corner's before hold repair and before the clock tree. Overflow is the
global router's total on the placed database. No run has been routed, so no
DRC count exists yet. Figures that involve the SRAMs rest on the typical-only
fakeram view and are estimates. The top's runs use the partitions' abstracts
and a scratch SDC (see its record), and its area is that of its own cells
without the partitions. top-4's global route was still working through its
extra iterations, which means overflow, when this table was written, so its
overflow is not known.

==========  ============  =========  ========  ========  ========  ========  =======  ===========
Run         Level         Stage      WNS (ps)  TNS (ps)  Hold      Overflow  DRC      Area (um2)
==========  ============  =========  ========  ========  ========  ========  =======  ===========
fe-1        pdcch_fe      placed     -39.4     -1,473.7  -11.7     0         not run  7,899
fe-2        pdcch_fe      placed     +2.0      0.0       -10.9     2         not run  7,821
fe-3        pdcch_fe      placed     +6.2      0.0       -10.4     0         not run  7,929
scorer-1    pdcch_scorer  placed     +6.7      0.0       -9.9      0         not run  4,522
scorer-2    pdcch_scorer  placed     +1.6      0.0       -9.9      0         not run  4,816
top-1       pdcch         synthesis  n/a       n/a       n/a       n/a       not run  n/a
top-2       pdcch         floorplan  n/a       n/a       n/a       n/a       not run  n/a
top-3       pdcch         placement  n/a       n/a       n/a       n/a       not run  n/a
top-4       pdcch         placed     -555.2    -112,279  -10.0     see note  not run  4,953
fe-4        pdcch_fe      placed     +1.4      0.0       -11.2     0         not run  7,863
scorer-3    pdcch_scorer  placed     +130.0    0.0       -12.5     0         not run  4,435
top-5       pdcch         placed     -4.8      -11.2     -10.0     see note  not run  n/a
fe-5        pdcch_fe      tree       -187.1    -565.5    stopped   n/a       not run  n/a
fe-6        pdcch_fe      tree       -65.3     -19,934   +11.2     n/a       not run  n/a
fe-7        pdcch_fe      tree       -56.9     -711.1    +7.4      20        not run  n/a
fe-8        pdcch_fe      tree       -12.1     -55.2     +1.2      17        not run  n/a
fe-9        pdcch_fe      final      -115.9    -1,978.5  -24.5     0         0        n/a     
scorer-4    pdcch_scorer  final      +59.8     0.0       +8.9      0         0        n/a     
scorer-5    pdcch_scorer  final      +55.3     0.0       +5.1      0         0        n/a     
scorer-6    pdcch_scorer  final      +56.5     0.0       +7.6      0         0        3,256
scorer-7    pdcch_scorer  final      +60.9     0.0       -2.9      0         0        n/a     
scorer-8    pdcch_scorer  final      +60.3     0.0       +16.7     0         0        3,489
top-6       pdcch         see note   -150.2    -3,646.2  -45.7     see note  not run  n/a
fe-10       pdcch_fe      grt        -304.2    -9,054.0  -46.2     0         n/a      8,758
fe-11       pdcch_fe      tree       stopped   n/a       n/a       n/a       n/a      n/a
fe-12       pdcch_fe      grt        -253.5    -2,859.1  -16.6     0         n/a      n/a
fe-13       pdcch_fe      final      -242.6    -3,905.3  -10.5     0         0        9,007
top-7       pdcch         placed     -15.9     -236.1    n/a       17,688    not run  n/a
top-8       pdcch         placed     -220.0    -4,275.6  n/a       not run   not run  n/a
top-9       pdcch         placed     -162.9    -4,239.5  -44.6     55,134    not run  n/a
top-10      pdcch         placed     -800.6    -8,555.4  -42.8     23,177    not run  n/a
top-11      pdcch         tree       +2.1      0.0       -40.4     see note  not run  6,828
top-12      pdcch         placed     -22.2     -54.6     -32.0     13,076    not run  n/a
top-13      pdcch         placed     -27.8     -184.1    -32.9     4,138     not run  n/a
top-14      pdcch         tree       stopped   n/a       n/a       n/a       not run  n/a
top-15      pdcch         tree       stopped   n/a       n/a       n/a       not run  n/a
top-16      pdcch         final      -573.9    -197,406  -120.0    5,475     10,787   n/a
revb-1      pdcch_revb    tree       -347.1    -63,692   -3.7      n/a       not run  n/a
top-17      pdcch         tree       stopped   n/a       n/a       n/a       not run  n/a
top-18      pdcch         tree       -273.8    n/a       -66.0     n/a       not run  n/a
top-19      pdcch         grt        -880.1    -590,733  -70.6     4,681     not run  n/a
top-20      pdcch         grt        -937.7    -707,669  -53.2     2,740     not run  n/a
fe-14       pdcch_fe      tree       stopped   n/a       n/a       n/a       n/a      n/a
fe-15       pdcch_fe      tree       stopped   n/a       n/a       n/a       n/a      n/a
fe-16       pdcch_fe      grt        -238.4    -9,489.5  -57.4     see note  n/a      8,978
fe-17       pdcch_fe      grt        -71.4     -1,056.8  -30.1     0         stopped  9,004
fe-18       pdcch_fe      final      +0.5      0.0       +1.2      0         0        8,706
scorer-10   pdcch_scorer  final      +42.8     0.0       +15.0     0         0        4,942
top-21      pdcch         placed     -81.8     -11,357   n/a       1,474     not run  n/a
top-22      pdcch         placement  stopped   n/a       n/a       n/a       not run  n/a
top-23      pdcch         tree       -24.5     -168.8    -27.3     567       not run  n/a
top-24      pdcch         tree       -70.7     -487.7    -18.1     560       not run  n/a
top-25      pdcch         placement  stopped   n/a       n/a       n/a       not run  n/a
top-26      pdcch         floorplan  stopped   n/a       n/a       n/a       not run  n/a
top-27      pdcch         grt        -84.0     -1,641.3  -96.6     723       not run  n/a
top-28      pdcch         tree       -1,060.3  -10,487   +19.2     715       not run  n/a
top-29      pdcch         tree       stopped   n/a       n/a       715       not run  n/a
top-30      pdcch         placed     +0.4      0.0       -30.1     1,472     not run  n/a
top-31      pdcch         grt        -166.5    -7,741.1  -41.0     1,190     not run  n/a
revb-2      pdcch_revb    placed     +5.8      0.0       -30.1     n/a       not run  n/a
revb-3      pdcch_revb    placed     -2.6      -2.6      -30.1     479       not run  n/a
top-32      pdcch         tree       stopped   n/a       n/a       186       not run  n/a
top-33      pdcch         placement  stopped   n/a       n/a       n/a       not run  n/a
top-34      pdcch         grt        -101.7    -2,020.1  -10.4     0         not run  n/a
revb-4      pdcch_revb    grt        -81.4     -883.4    -6.7      0         not run  n/a
top-35      pdcch         final      +3.9      0.0       +3.3      0         0        6,255
top-36      pdcch         final      +6.8      0.0       +0.3      0         3        n/a
revb-6      pdcch_revb    grt        +0.1      0.0       -7.5      0         not run  n/a
revb-7      pdcch_revb    grt        +0.9      0.0       +10.4     0         not run  n/a
top-37      pdcch         final      +0.4      0.0       -9.6      0         5        n/a
top-38      pdcch         route      +1.9      0.0       +5.5      0         5        n/a
revb-8      pdcch_revb    route      +0.8      0.0       +0.8      0         3        n/a
top-39      pdcch         final      -10.3     -74.1     -16.5     0         0        n/a
top-40      pdcch         final      -11.2     -91.5     -17.2     0         0        n/a
revb-9      pdcch_revb    final      -42.1     -3,468.8  -32.8     0         1        n/a
top-41      pdcch         route      stopped   n/a       n/a       n/a       n/a      n/a
revb-10     pdcch_revb    route      stopped   n/a       n/a       n/a       n/a      n/a
top-42      pdcch         final      -16.0     -245.3    -4.6      0         0        n/a
revb-11     pdcch_revb    route      +0.2      0.0       -3.0      0         1        n/a
top-43      pdcch         final      -16.0     -247.2    -4.6      0         0        n/a
revb-12     pdcch_revb    final      +2.3      0.0       +13.9     0         0        n/a
revb-13     pdcch_revb    final      +2.3      0.0       +8.4      0         0        n/a
top-44      pdcch         final      +9.8      0.0       +13.2     0         1        n/a
revb-14     pdcch_revb    route      +0.1      0.0       -1.1      0         0        n/a
top-45      pdcch         final      +9.8      0.0       +2.8      0         0        n/a
revb-15     pdcch_revb    final      +0.2      0.0       -2.4      0         0        n/a
revb-16     pdcch_revb    final      +0.2      0.0       +9.0      0         0        n/a
==========  ============  =========  ========  ========  ========  ========  =======  ===========

From fe-5 on, Stage names the last stage that ran; "tree" figures are the
clock-tree stage's and "final" figures the flow's own report on extracted
parasitics after routing and fill, with propagated clocks. DRC is the
detailed router's violation count; sign-off's own DRC results are in the
records. fe-7 and fe-8 stopped at global route on overflow, so their timing
is the tree stage's. top-6 is the first top run on routed partition views
(fe-9 and scorer-6, then scorer-7); its row gives its placement figures.
Every run's commit and sign-off result are in ``clock_tree_and_routing.rst``.
From fe-10 and top-7 on, the records are in ``floorplan_and_clock_rework.rst``;
the top's overflow there is the total of five global-route iterations on the
placed database (gcells congested for top-7, whose total was not kept), and
its hold figure is the placement report's at the slow corner. top-7's and
top-8's timing is the placement repair's last line, before detailed
placement, since their placement reports were overwritten. fe-10's
detailed route died with the machine's session, and fe-11 was stopped in the
tree stage after four attempts. top-11's figures are its placement's; its
tree stage was stopped inside the trial global route, still congested after
80 minutes.
From top-12 on the records are in ``top_routing.rst``. The top's overflow
there is the placement estimate's (10 iterations), except top-16's, which is
its route stage's global route of 10 iterations, and its timing is the
flow's final report on extracted parasitics after four detailed-route
iterations. top-14 and top-15 share top-13's placement; their trees were
stopped. top-16's and revb-1's figures are the tree stage's report on
placement parasitics. revb-1 is revision B's first run (``flow/pdcch_revb``).
top-17 was stopped in its tree stage; top-18's tree stage wrote its figures
(repair's last line) and lost its database. top-19's row is its route stage's
report on global-route parasitics, and its overflow that of the route after
repair (370 before repair); top-20 routes top-19's tree again.
fe-14 to fe-16 ran on a working copy of the flow that was not taken. fe-14
stopped in its tree stage on the placement check, and fe-15 was stopped
there by hand. fe-16's global-route stage ran five times, and its row gives
the last one, which finished congested (``GRT-0115``, overflow not
reported). fe-17's row gives its global-route stage;
its detailed route still had 4 violations after 32 iterations and was
stopped (see ``front_end_closure.rst``).

From fe-18, scorer-10 and top-21 on, the runs are on the outline of 444.5 x
216 um and their records are in ``outline_reshape.rst``. fe-18's and
scorer-10's timing is their sign-off runs' (extracted, every corner), their
area the final stage's design area with the SRAMs. The top's overflow is the
placement estimate's, except top-27's, which is its route stage's global
route. top-21's timing is its placement repair's last line. top-22, top-25
and top-26 were stopped when their inputs changed (new RTL, new front-end
views); top-28 was stopped after its tree stage, whose setup figure comes
from port-to-partition nets opened to hold repair. top-31's overflow is its
route stage's (358 at its placement). revb-2 placed revision B on a flow
between top-29 and top-31 (the column channel blocked), and revb-3 on the
flow of top-31; revb-3's overflow is the placement route's first pass.

From top-32 and revb-4 on, the runs are on the outline of 444.5 x 221.4 um
and their records are in ``top_closure.rst``. top-32's overflow is its
placement report's, top-34's and revb-4's their route stages' global
routes (both passes). top-32 was stopped in its tree stage and top-33 in
its placement (detailed placement's check), when their floorplans changed.
revb-4 ran on top-34's flow. top-35's and top-36's rows are their final
stages' reports (extracted, slow and fast corners loaded together) and
their router's violation counts; top-35's area is its sign-off's cell area.
revb-6 ran on top-35's flow and was stopped in its detailed route, revb-7 on
top-36's (commit 9a0743d), stopped after its global route when the flow
changed again. top-37's row is its final stage's report, with both corners
loaded (its sign-off read no setup or hold miss); top-38's row gives its
global route's timing and the router's count after 41 iterations, when it
was stopped at the end of a session. revb-8 (flow of commit 3bfc604 to
f3873b3) gives its global route's timing and the router's count after 64
iterations; its ECO stopped on an error in the new route repair (a net name
read without its escapes). top-39's row is its final stage's report (both
corners loaded together); its sign-off read +7.1 ps of setup and +7.8 ps of
hold. top-40's and revb-9's rows are their final stages' reports too (both
corners loaded together; their sign-off passed setup and hold at every
corner and mode), and revb-9's DRC is the violation that its ECO's second
route left. top-41 and revb-10 were stopped in detailed routing when the
partitions' views were changed (their tree stages placed the lower front
ends' clock-pin buffers in the spine). top-42's row is its final stage's
report (both corners loaded together); its sign-off read +5.1 ps of setup
and -1.3 ps of hold at SS on one endpoint. revb-11's row gives its global
route's timing and the router's count after 64 iterations; its ECO did not
end (``top_closure.rst``, section revb-11). top-43 and revb-12 are top-42's
and revb-11's routed databases with the ECO of commit 84b48db, whose route
now ends clean (``top_closure.rst``, section top-43 and revb-12); their rows
are their final stages' reports (both corners loaded together), and their
sign-offs read setup +5.1 ps and hold +10.4 ps (top-43) and passed setup
and hold at every corner and mode (revb-12). revb-13 is revb-11's routed
database with the ECO of commit 513584b; its sign-off read setup +2.3 ps
and hold +8.5 ps. top-44 and revb-14 are the first runs with the views'
tables and limits and the fixed tie cells (commit 6944659), from the
partitions' views on (``top_closure.rst``, section top-44 and revb-14).
top-44's row is its final stage's report (both corners loaded together)
and its detailed route's count (one short, which its ECO's route removed);
its sign-off read setup +9.75 ps and hold -0.24 ps at FF on one endpoint.
revb-14's row gives its global route's timing and its detailed route's
count. top-45 and revb-15 are top-44's and revb-14's routed databases with
the ECO of commit 33179cb; their rows are their final stages' reports
(both corners loaded, the SDC read after the SPEF). top-45's sign-off read
setup +9.75 ps and hold +3.4 ps; revb-15's setup +0.19 ps and hold -1.1 ps
at FF on one endpoint. revb-16 is revb-14's routed database with the ECO
of commit 4a6dba5 and revision B's settings; its row is its final stage's
report, and its sign-off read setup +0.19 ps and hold +10.4 ps.

Records
-------

* ``top_closure.rst``: the top on the 221.4 um outline, from top-32 on:
  the tie strips, the scorer's clock band and the route's repair.
* ``outline_reshape.rst``: the outline at two to one, the front end's and
  scorer's sign-off on it, and the top's runs on it (fe-18, scorer-10,
  top-21 on).
* ``cell_counts.rst``: placed cells of every level by kind.
* ``first_synthesis.rst``: cell counts of every level against the estimates,
  and what they do to the outline.
* ``pdcch_fe_placement.rst``: the front end's floating SRAM grid, its
  feed-through paths and its floorplan check.
* ``pdcch_scorer_placement.rst``: the scorer's size and placement.
* ``pdcch_placement.rst``: the top from the partitions' abstracts.
* ``scan_enable_and_top_rtl.rst``: scan_en held at 0 in placement, the top's
  RTL paths, and runs fe-4, scorer-3 and top-5.
* ``clock_tree_and_routing.rst``: scan stitching, the balanced clock trees,
  the first routed partitions and their sign-off runs (fe-5 to fe-9,
  scorer-4 to scorer-7, top-6).
* ``floorplan_and_clock_rework.rst``: the delay-line naming that failed
  sign-off's rtl check, repair on routed wires, leaf splitting and balancing
  on global-route parasitics, the front end's north pins, and the top's
  placements top-7 to top-11.
* ``top_routing.rst``: M7 over the partitions in global routing, the west gap
  and column channel, the top's clock tree (gates, insertion delays, axi_clk),
  and the top's first pass through routing (top-12 to top-16, revb-1).
* ``front_end_closure.rst``: the front end's closure after fe-13: M6 over
  the SRAMs, the feed-through chain, the ``u_slot.written`` counter, the RE
  inputs' clock leaves, the global-route stage and the ECO stage (fe-17),
  with the trial runs fe-14 to fe-16.
* ``pdcch_signoff_quick.txt``: the failing items of top-16's partial sign-off
  run (slack, clocks and electrical), kept as the first top record.
* ``pdcch_signoff.txt``: the output of top-52's full sign-off run, in the
  clean ``make -j3 signoff`` of commit 9194019 (see ``top_closure.rst``,
  section Clean build of the repaired commit).
* ``pdcch_revb_signoff.txt``: the output of revb-17's full sign-off run
  (SIGNOFF OPEN, 29 passed), an earlier netlist; revision B of the clean
  build was stopped in its detailed route and has no sign-off.
* ``pdcch_fe_signoff.txt`` and ``pdcch_scorer_signoff.txt``: the output of
  the full sign-off runs of fe-23 and scorer-11 in that clean build (both
  SIGNOFF PASS).
* ``signoff.csv``: figures that ``signoff run --record`` wrote, one line
  for each level and figure, from the last recorded run of each level.
* ``own_measurements.rst``: the project's own measurements on the final
  databases, which sign-off does not make (outline, channels, clock budget,
  scan shift, reset, port buffers, IR with spread partition currents).
* ``views_manifest.txt``: the files and hashes that ``make views`` wrote.

Pictures
--------

``pdcch_6_final.png`` (top-52), ``pdcch_revb_6_final.png`` (revb-17),
``pdcch_fe_6_final.png`` (fe-23) and ``pdcch_scorer_6_final.png`` (scorer-11) show the
routed levels, each cell as a box coloured by kind: SRAMs blue, flops and
clock gates orange, buffers green, other logic grey; at the top the
partitions are drawn from their LEF outlines. ``pdcch_3_place.png`` is the
placed top of run top-31. ``pdcch_place.png`` is the placed top of run
top-4, drawn by the older script with cells as outlines.
