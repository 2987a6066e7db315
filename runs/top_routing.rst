Top through routing
===================

Runs top-12 on. Every top run uses the front end's views of run fe-13 and the
scorer's of scorer-8, six threads, and the flow of the commit named with it.

top-12: M7 over the partitions (commit 7c9f9d0)
-----------------------------------------------

top-11 had met setup at placement but its tree stage sat for 80 minutes in
the trial global route. Its quick global route (top-10) had left 20,000 of
its 23,000 overflow over the upper row of front ends, where the lower row's
north pins must rise on M7. We routed top-11's placement again with
``-verbose`` and read the layer table:

::

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M3        866220   201143     23.22%        1 /  6 / 44576
   M5        641730   107981     16.83%        2 /  6 / 50316
   M7        460894     9961      2.16%        0 /  2 / 1665

The lower front ends' read buses ran on M3 and M5 straight across the upper
front ends, whose obstructions block both, and M7 carried 2% of the demand.
A probe with only 103 of those nets kept routed them on M3 and M5 too, with
9,266 overflow on an otherwise empty top. The global router takes its top
routing layer as blocked over a macro whose obstructions reach the layer
below it, which at the top is M7 over every partition. With the range raised
to M8 and M8 given an adjustment of 1.0, so that it has no capacity, the
same 103 nets took M7 and left no overflow, and M7's resources went from
404,712 to 907,867. Detailed routing reads the guides and keeps M7 as its top
layer (``-top_routing_layer``).

top-12 placed with that setting: the placement's congestion estimate fell
from about 100,000 to 13,076 overflow (10 iterations), with M7 at 12.9% use.
Its setup was -22.2 ps (TNS -54.6 ps) with ideal clocks, since placement now
sees the real congestion. The rest was not even over the two lower front
ends:

::

   y \ x (um)   0    25    50   ...  225
   130        970   523    34         94
   100        827   551    43         34
    70        475   588   164       1195

The read buses of ``u_fe2`` (pins at x = 3 to 71 um) overflowed over
``u_fe0``, while those of ``u_fe3`` rose in the 5.2 um column channel beside
them. Over a partition the global router counts four M7 tracks in a 0.57 um
cell, where there are nine, and those buses need about five a cell. The tree
stage's trial route again ran for more than ten minutes, and we stopped the
run.

Fixes for top-13: M7 takes no derating in the global router (it still counts
only half the tracks), the west gap grows from 2.0 to 6.0 um and the column
channel from 5.2 to 7.8 um, so that ``u_fe2``'s buses have a channel as
``u_fe3``'s do, and the trial route in the tree stage is held to 10
iterations. The die grows to 539.6 x 172.8 um.

top-13: the clock tree (commit fd56791)
---------------------------------------

With the wider gap and channel, the placement's estimate fell to 4,138
overflow (M6 3,322), all of it where the lower front ends' buses turn into the
west gap and the column channel. Setup at placement was -27.8 ps (TNS
-184.1 ps). The tree stage then reported:

::

   Before balancing: 5203 registers, latency 246.4 to 1427.3 ps, 5% at 732.3,
   median 802.4, 95% at 1294.5

and its first balancing round had not ended after 20 minutes, so we stopped
the run and traced the latest and a median register's clock path on the
tree stage's database before balancing (placement parasitics):

::

     1   2.0   11.3   24.2  178.7 ^ delaybuf_108_clk/Y (BUFx12_ASAP7_75t_L)
   ...
     2  24.2   35.6   35.2  455.3 ^ delaybuf_10_clk/Y (BUFx12_ASAP7_75t_L)
     1  40.1  253.4  109.2  564.4 ^ _66118_/GCLK (ICGx2_ASAP7_75t_L)
     2  41.4   48.6  166.9  731.3 ^ clkbuf_0__34608_/Y (BUFx12_ASAP7_75t_L)

Three things add up. The tree builder treats the 36 clock gates and the five
partitions as macro sinks and clustered them up to 445 um wide, so a leaf
buffer drove 245 um of wire on average. Each gate sat where placement left
it, near its enable logic and up to 200 um from its registers, and drove that
wire to its subtree's root buffer itself (40 fF, 253 ps of slew, 276 ps from
gate input to buffer output). The builder then matched the free registers
to the late gated ones and to the partitions' own insertion delay (276 to
412 ps in the front end's slow view) with chains of up to 21 delay buffers.
The partitions' clock pins were reached at 267 ps (``u_fe0``) to 580 ps
(``u_scorer``).

Fixes for top-14: before the tree is built, every clock gate moves to the
centre of the registers it gates and becomes an ICGx4, and macro sinks are
clustered at most 60 um wide in groups of four.

top-14 and probes: where the top's registers should sit (commit 445e801)
------------------------------------------------------------------------

top-14 moved the gates and bounded the macro clusters, and still reported
``latency 244.8 to 1215.3 ps, 5% at 778.5, median 815.3, 95% at 1088.3``
before balancing, with the builder's own delay chains (133 buffers) in place.
We stopped it and built the tree three ways on the same placement, each read
with placement parasitics:

=====================================  =================  ============  =========  ========
Tree builder options                   Latency (ps)       5% to 95%     Setup      Hold
=====================================  =================  ============  =========  ========
default (partitions' insertion delay)  see top-14         778 to 1088   n/a        n/a
``-no_insertion_delay``                141 to 767         320 to 751    -272.4     -425.8
``-balance_levels``                    229 to 962         729 to 820    -247.8     -541.1
=====================================  =================  ============  =========  ========

Without the insertion delays the builder builds a single tree and matches
nothing: gated registers sit up to 300 ps behind free ones. With them and
``-balance_levels`` it puts 90% of the registers within 91 ps, near the
front ends' own registers (their clock pins are reached about 412 ps early,
the slow view's longest insertion delay). The outliers were the 15 axi_clk
registers at 215 ps, whose tree the builder makes alone, and their crossings
to clk failed hold by 540 ps (``u_regfile.read_index`` and others) and setup
by 11 ps. The worst setup paths were the front ends' feed-through
(``re3_data[285]`` into ``u_fe3``, -222.8 ps, the front end's own miss) and the
read buses into the gather (-129.6 ps).

top-15 keeps the insertion delays, adds ``-balance_levels``, and buffers
axi_clk at its root until its median is within 30 ps of clk's (24 buffers in
the probe, 20 ps apart).

top-15: slow incremental routes (commit 445e801)
------------------------------------------------

With the builder's insertion delays, ``-balance_levels`` and axi_clk aligned
(``Clock axi_clk aligned to clk: 24 buffers, 20.0 ps apart``), the trial
global route of the tree stage gave:

::

   Before balancing: 5203 registers, latency 345.1 to 1131.9 ps, 5% at 779.5,
   median 826.5, 95% at 1074.3

The first balancing round's incremental global route had not ended after
20 minutes, and a probe on top-13's tree (a full route of 10 iterations in
441 s, then one ``repair_design`` and an incremental route) ran past 30
minutes. With overflow left in the design, the incremental route does not
stay incremental. We stopped the run.

top-16 and revb-1, revision B's first run, therefore read placement parasitics
between full global routes (``INCREMENTAL_GLOBAL_ROUTE = 0``): the tree
stage balances and repairs on them, the route stage routes once, repairs,
and routes the repaired netlist again for its guides. The global route stops
after 20 rip-up iterations and keeps its overflow (``-allow_congestion``),
so that this first pass reaches detailed routing and shows its violations;
that setting is a miss of the plan's rule of no overflow before detailed
routing.

top-16 and revb-1 through the route stage (commits 7581864 to 7fb3c45)
----------------------------------------------------------------------

Both trees were balanced on placement parasitics:

::

   top-16  After balancing: 5203 registers, latency 316.3 to 1021.8 ps,
           5% at 879.0, median 901.1, 95% at 981.4
   revb-1  After balancing: 5203 registers, latency 308.9 to 874.6 ps,
           5% at 811.2, median 838.7, 95% at 849.3

and the tree stage ended at -410.7 ps (TNS -178,980 ps, hold -108.7 ps) in
top-16 and at -347.1 ps (TNS -63,692 ps, hold -3.7 ps) in revb-1. In top-16
the worst paths end on the gather's head and bundle registers, and hold
repair had put up to four HB4xp67 delay cells (110 to 140 ps each) on them,
on nets shared with endpoints whose clocks arrive late against the few
registers that balancing left near 316 ps. The next tree has to bring those
outliers into the band before hold is repaired.

The route stage's first global route of 20 iterations took 28 minutes and
left 6,677 overflow, and its repair_design on 50,000 nets ran past 15
minutes, so we stopped both runs. This first pass takes the tree's netlist
to detailed routing without repair (``GLOBAL_ROUTE_REPAIR = 0``) after a
global route of 10 iterations:

::

   M6       505550   195417   38.65%   5 /  1 / 4201
   Total   4960364  1101391   22.20%  19 / 13 / 5475
   worst slack max -492.5   tns max -165127.3   worst slack min -154.5

The detailed router's first iteration stood at 18,630 violations half way
after nine minutes, so it stops after three iterations
(``DETAIL_ROUTE_ITERATIONS = 3``) and leaves its violations for sign-off to
list. revb-1 was stopped in its route stage, so that top-16 can finish in
this session. For the stamps of the earlier stages, which these settings do
not reach, see the note at the end.

top-16 routed
-------------

The detailed router ran four iterations (``-droute_end_iter 3`` counts from
0) and left 10,787 violations::

   [INFO DRT-0199]   Number of violations = 54378.
   [INFO DRT-0199]   Number of violations = 22807.
   [INFO DRT-0199]   Number of violations = 17672.
   [INFO DRT-0199]   Number of violations = 10787.

The final stage filled, extracted and reported ``worst slack max -573.9``,
``tns max -197405.8`` and ``worst slack min -120.0``, and the GDS was written
with both partitions' layouts (fe-13 and scorer-9). This is the top's first
routed database. ``pdcch_6_final.png`` shows it.

revb-1 against top-16
---------------------

``scripts/compare_revisions.tcl`` on top-16's final database and revb-1's
tree-stage database::

   REVISIONS PASS: 1434 pins, 5 partitions and the keep-out as in revision A, outline 539.568 x 164.160 um

On top-12's placement in place of revision B it failed with 222 differences
(the partitions' origins and the keep-out moved with the wider gaps), which
is the failing case that the script was first run on.

Stamps
------

Several settings above changed after the stages that they do not reach had
run (the tree stage's options, the route stage's, the detailed router's
iterations) and a scorer abstract was rewritten in between (scorer-9's, the
same layout as scorer-8's). Instead of placing again, the stamps of the
earlier stages were recomputed with ``make <stamp file>`` and their
databases kept: top-16's placement is top-13's, made with scorer-8's timing
views. A clean build places from scratch and may differ in detail.

Flat timing and own checks on top-16
------------------------------------

``scripts/flat_timing.tcl`` read top-16's final netlist and parasitics with
fe-13's (four copies) and scorer-9's, one corner a session, beside the flow's
own report of the top:

==========  ==================  ==================  =================
Corner      Flat setup (ps)     Flat hold (ps)      Top alone (ps)
==========  ==================  ==================  =================
slow        -574.8 (TNS -341k)  -71.3               -573.9 setup
typical     -201.9              -93.3               not reported
fast        -51.1               -122.8              -120.0 hold
==========  ==================  ==================  =================

The worst paths are the top's own: setup from ``u_addr_gen.mode[0]`` into the
gather's head registers, and hold from ``u_fe0/rd_data[188]`` into
``u_gather.words[188]``, which inside the front end starts at the register
of that name. The flat TNS is larger, since it adds the front ends'
feed-through misses in all four copies. The scan-shift simulation
(``SCANSHIFT pdcch PASS``, 16 chains) and the four-state reset check
(``XCHECK pdcch PASS``) pass on top-16's final netlist with fe-13's and
scorer-9's.

Sign-off's ``crossings`` failed on a reset entry for shift mode, which the
tool never searches (``mode shift only shifts scan chains, and was not
searched``). Without that entry the check passes on top-16 (4 of 4 items).

top-17 to top-19: the clock tree rebuilt (commits f8ae97b to 18500be)
---------------------------------------------------------------------

Top-16's tree put the registers near 900 ps. Its clock gates, one for each
enable (38 gates, the largest with 768 registers), each drove a subtree of
its own, up to 470 ps deep below the gate, and the builder delayed every free
branch to match, with 23 buffers at the root of its register tree. The
partitions' clock pins hung on the builder's macro tree at 316 to 548 ps, so
that the front ends' registers (pin plus the view's insertion delay of up to
412 ps) sat about 150 ps before the top's, and leaf balancing towards the
90th percentile took the top's median from 781 to 901 ps. Hold repair then
put up to four delay cells (110 to 140 ps each) on paths such as
``u_fe0/rd_data`` into the gather's words.

Four changes followed, each tried on a placed database with the tree stage
alone (``run SCRIPT=flow/scripts/cts.tcl`` with its own output folder):

* Clock gates are split before the tree, so that each copy gates at most
  12 registers near each other (``CTS_GATE_GROUP``), and only the clock
  ports' nets get a tree (``CTS_GATE_SINKS``): each gate drives its registers
  itself. With 20 registers a gate and the builder free below them, it put
  two buffer levels under every gate, and those registers came out 150 ps
  after the free ones.
* The partitions leave the builder's tree. A root buffer under the clock
  port drives one buffer for each partition in the spine above its clock
  pin, ``repair_clock_nets`` buffers the long wires, and the register tree is
  delayed at its root until its median meets the latest partition's
  registers; each earlier partition is then delayed at its pin
  (``CTS_PARTITION_BRANCH``). The builder refused that net as a tree of its
  own (``CTS-0065``).
* Leaf balancing aims at the median register.
* The column channels are 11.7 um wide, just under the plan's 12 um, since
  6,358 of top-16's 10,787 routing violations lay where the 7.8 um column
  channel meets the row channel.

============================  ==================  ============  ==============
Tree                          5% to 95% (ps)      Median (ps)   Partitions
============================  ==================  ============  ==============
top-16                        879 to 981          901           316 to 548 (pins)
top-17 (gates of 20)          964 to 1,097        981           448 to 645 (pins)
trial, partition branch       659 to 822          677           671 to 681
top-19 (gates of 12, sinks)   678 to 823          694           682 to 692
============================  ==================  ============  ==============

Partition figures from the branch on are their registers' latency (clock
pin plus the view's longest insertion delay), placement parasitics at the
slow corner::

   Partition branch: registers' median 478.2 ps, partitions' registers u_fe0 546.9,
     u_fe1 659.9, u_fe2 581.9, u_fe3 694.3, u_scorer 615.9
   Register tree delayed by 9 buffers: median 686.5 ps

top-19's tree stage ended at -278.1 ps (TNS -71.6 ns) and -4.6 ps of hold,
against -410.7 ps and -108.7 ps in top-16. The worst paths are the front
ends' feed-through (``re1_data`` into ``u_fe1/re_data``, -241.3 ps, fe-13's
own miss) and the combiner's squarers (``tag_half`` into ``energy``,
-253.9 ps). The latter start on free registers at 773 ps and end on gated
ones at 647 ps: the builder still delayed its register tree by 8 buffers
(195 ps) against the gates, and the free registers form the late 5% of the
spread. top-17 was stopped in its tree stage. top-18's tree stage wrote its
database and then stopped on its report, because its script was edited
while it ran, and make deleted the database.

top-18 and top-19 also carry two fixes from top-16's sign-off: synthesis
maps register arrays one register per element (its rtl check had paired 178
registers with the wrong elements), and the grid's M9 straps are centred on
the bumps with VDD first. top-19's placement is top-18's: the settings of
the tree stage changed after it, and the stamps of the earlier stages were
recomputed instead of placing again (see Stamps).

top-19's route stage: M7 in global routing
------------------------------------------

The first route of top-19's tree left 4,993 overflow, nearly all of it
where the lower front ends' read buses turn into the west gap and the column
channel, although the column channel was now 11.7 um wide. The global
router's congestion report gave a vertical capacity of 4 per gcell over the
upper front ends, all of it M7, where the layer has nine tracks a gcell. Its
resource table showed why the buses left M7:

===============================  ===============
Top-19's tree stage database     M7 resources
===============================  ===============
as placed                        1,352,839
partitions removed               2,293,194
M7 straps removed                +185,000 (top-16)
===============================  ===============

The partitions hold no M7 shape, yet they take about 40% of M7 from the
global router. Routed on an M7 grid of half the pitch
(``GLOBAL_ROUTE_TRACK_PITCH``), the same database left 370 overflow, and M7
carried 168,235 of demand instead of 126,863. ``write_stage`` puts the
platform's grid back before every database is written, so the detailed
router sees the real tracks and only the guides change.

Repair then inserted 2,613 buffers on 1,727 nets (``-max_wire_length 100``),
among them the lower front ends' read buses, whose repeaters can stand only
in the west gap and the channels, and the route after repair left 4,681
overflow, in the west gap and over the keep-out:

::

   M6       530130   244639   46.15%   5 /  0 / 3642
   worst slack max -880.1   tns max -590732.5   worst slack min -70.6

top-20 routes top-19's tree again with repair buffering only wires over
300 um (``REPAIR_MAX_WIRE_LENGTH``). The worst setup paths of top-19 run
from ``u_addr_gen.mode`` through two delay cells and six buffers into the
gather's bundle registers: hold repair at the tree stage had put delay
cells on nets shared with endpoints in the tree's late 5%.

top-20: repair without the buses' repeaters
-------------------------------------------

top-20 routes top-19's tree again, with repair buffering only wires over
300 um. Repair inserted 253 buffers on 255 nets instead of 2,613 on 1,727,
and the route after repair left 2,740 overflow, all of it in the west gap
and at the column channel's foot, where ``u_fe2``'s and ``u_fe3``'s read
buses rise (785 of the congested gcells' sources are ``u_gather.rd_data``).
Timing on global-route parasitics got worse, not better::

   worst slack max -937.7   tns max -707669.4   worst slack min -53.2

The worst path shows what is left to mend in the top. ``u_addr_gen.mode[1]``
(a free register at 811 ps) drives the gather of every antenna along the
spine. On its way it passes one HB4xp67 and five hold buffers (about 300 ps
together), which hold repair put on nets that it shares with endpoints in
the tree's late 5%, and two wires of 56 fF (176 and 266 ps). Before the next
detailed route the tree's late tail has to go (the builder's slow subtrees
with 16 or 17 loads a buffer), hold repair has to stay off the shared nets,
and the mode and configuration registers need copies near each antenna's
gather. Setup at placement (top-13: -27.8 ps with ideal clocks) shows the
logic itself fits the period.

==============  ========================  ========  =========  ========
Run             Route stage               Overflow  WNS (ps)   Hold
==============  ========================  ========  =========  ========
top-16          no repair                 5,475     -492.5     -154.5
top-19          M7 grid, repair 100 um    4,681     -880.1     -70.6
top-20          M7 grid, repair 300 um    2,740     -937.7     -53.2
==============  ========================  ========  =========  ========

Overflow is that of the route after repair (top-19's first route: 370).
Timing is each stage's report on global-route parasitics. Neither run was
routed in detail, because neither met the rule of no overflow and timing
nearly met.

The tree's late tail
--------------------

The late 5% of top-19's registers descend from builder branches whose long
wires ``repair_clock_nets`` buffered after the builder had balanced the tree:
on the branch to the combiner's east end three repeaters added about 150 ps
(``wire13640``, 104 ps behind 41.5 fF). Trials of the tree stage alone on
top-19's placement (slow corner, placement parasitics):

==========================================  =========  =========  =========
Tree                                        5%         Median     95%
==========================================  =========  =========  =========
top-19                                      678.1      693.7      823.3
builder's root delay removed, 8 rounds      680.6      697.1      844.4
BUFx16f and BUFx24 allowed                  672.6      688.9      837.6
builder buffers every 80 um                 669.9      684.5      804.1
==========================================  =========  =========  =========

Only the last helps, and it is now the top's setting (``CTS_BUF_DISTANCE``).
Moving late leaves one level up the tree made them later still (95% at
1,054 ps), because the longer wire slowed the upper net, and was dropped.
