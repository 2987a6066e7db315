PDCCH pre-screener timing
=========================

The pre-screener runs on two clocks, ``clk`` at 1.0 GHz for everything but the
AXI4-Lite slave and ``axi_clk`` at 500 MHz for the slave. Both come from the
modem's clock controller, ``axi_clk`` being ``clk`` divided by two outside the
block with its rising edges aligned to every other ``clk`` edge at our pins.
Each level (``pdcch``, ``pdcch_fe`` and ``pdcch_scorer``) has one SDC for each
of its two modes, ``flow/constraints/LEVEL_func.sdc`` and
``flow/constraints/LEVEL_shift.sdc``. The margins and port electrical settings
that all six share are in ``flow/constraints/common.tcl``. The SDCs are in ps
and fF, as the ASAP7 libraries are.

Every figure here that rests on the typical-only SRAM view is an estimate.

Clocks
------

=============  ===========  ============  ====================================
Clock          Functional   Scan shift    Registers
=============  ===========  ============  ====================================
``clk``        1000 ps      10,000 ps     every level, all but the AXI4-Lite
                                          slave
``axi_clk``    2000 ps      10,000 ps     top only, the AXI4-Lite slave
=============  ===========  ============  ====================================

Each clock is created on the port of its name with the rising edge at 0, and
the two are timed together. A path between them is an ordinary synchronous path and gets
one ``clk`` period for setup: a ``clk`` register launching at 1 ns is captured
by ``axi_clk`` at 2 ns, and an ``axi_clk`` register launching at 0 is captured
by ``clk`` at 1 ns. Hold is checked on the shared edge. The top's sign-off
configuration lists the pair under ``related_clocks`` so that the crossing
check treats it the same way. The partitions have ``clk`` alone.

Modes
-----

In the functional mode ``func``, ``scan_en`` is held at 0 by case analysis,
which is the value that the functional netlist is compared at. In the scan
shift mode ``shift``, both clock pins run at 100 MHz from the tester,
``scan_en`` is held at 1, every scan flop takes its ``SI`` input and every
clock gate is open through its ``SE`` pin.

The flow builds every level from the functional SDC. Setting
``SDC_FREE_SCAN_ENABLE=1`` in its environment leaves ``scan_en`` free, with the
input budget of the level's spine ports (300 ps in a partition, 200 ps at the
top). The shift paths are then timed at the functional clock, so they get the
hold repair that they need at any shift rate. Sign-off always holds
``scan_en`` by case analysis.

Margins
-------

=============================  ===========================================
Setting                        Value
=============================  ===========================================
setup uncertainty              30 ps on every clock, both modes
hold uncertainty               8 ps on every clock, both modes
derate, cells and nets         0.95 early, 1.05 late, clock and data paths
derate, ``fakeram_256x64``     0.90 early, 1.10 late on its cell delays
input driver                   ``BUFx4_ASAP7_75t_R`` on every input, clocks
                               too
output load                    10 fF on every output
=============================  ===========================================

The SRAM's Liberty is typical only, so its arcs carry twice the usual derate,
and every slack through an SRAM pin is an estimate. The derate is set in the
partitions' SDCs, because the top holds no SRAM of its own.

The load stands for about 50 um of M4 or M5 (at about 0.18 fF/um) and the
input of the next buffer. The driver is a mid-size buffer, well within the
drive of 8 that sign-off allows.

Partition views must be written with ``SDC_NO_DRIVERS=1``, which leaves out
every ``set_driving_cell``. ``write_timing_model`` otherwise adds the clock port's
driving cell (about 25 ps) to every arc of the view, and the top would read a
partition's hold that much better than flat timing does. Each view is written
in a session of its own with one corner loaded.

Every input and output delay is given against ``at_mean_arrival`` of its clock,
so once the tree is built the budget counts from the mean clock arrival at the
level's registers. The flow must therefore source the SDC again once the
clock tree is built, with ``clock_tree_built`` set to 1.

Top-level ports
---------------

The top's budgets on the RE streams, the slot strobe, the candidate port and
AXI4-Lite are the specification's. The others are ours and stand in the top's
sign-off configuration. Every minimum delay is 0.

==================  ==================================  ===========  =======  =======
Interface           Ports                               Clock        Input    Output
==================  ==================================  ===========  =======  =======
RE streams          ``reN_valid``, ``reN_data``,        ``clk``      450 ps   450 ps
                    ``reN_symbol``, ``reN_prb``,
                    ``reN_slot``, ``reN_ready``
slot strobe         ``slot_strobe``                     ``clk``      400 ps
candidate port      ``cand_valid``, ``cand_desc``,      ``clk``      500 ps   500 ps
                    ``cand_last``, ``cand_ready``
AXI4-Lite           ``s_axi_*``                         ``axi_clk``  1000 ps  1000 ps
interrupt           ``irq``                             ``clk``               500 ps
scan chains 0-14    ``scan_in``, ``scan_out``           ``clk``      200 ps   200 ps
scan chain 15       ``scan_in[15]``, ``scan_out[15]``   ``axi_clk``  200 ps   200 ps
resets              ``rst_n``, ``axi_rst_n``            none         bounded
==================  ==================================  ===========  =======  =======

``irq`` is registered on ``clk`` (*PDCCH pre-screener interface*, section
Interrupt and test), and we give it the candidate port's budget. The scan ports
are idle in the functional mode and carry a small budget there only so that
every port is timed. The resets have no budget and are bounded instead, as the
section Exceptions shows.

In the shift mode every port except the clocks and resets gets 2.0 ns each
way on its own clock, a fifth of the shift period, which leaves the tester the
rest.

Partition budgets
-----------------

Every partition port is driven from a register on one side and captured by a
register on the other, except the front end's feed-through (*Partition
interfaces*, section Front end ``pdcch_fe``). A budget therefore splits one
flat path between the two levels. We take the path's parts at the slow corner
from the libraries and the wire's RC:

==========================================================  =========
Part of the flat path                                       Late delay
==========================================================  =========
clock to output of a scan flop (``SDFHx1``, LVT), a few fF  65 ps
setup of the capturing flop                                 25 ps
a port buffer or repeater (``BUFx4``) into 10 to 20 fF      40 ps
150 um of M4 or M5 with one repeater (3 kOhm, 27 fF)        95 ps
setup uncertainty                                           30 ps
==========================================================  =========

150 um is the longest run between the spine and a partition pin, across the
spine or down a channel.

Spine ports
~~~~~~~~~~~

A control or configuration bit leaves a register in the spine, crosses up to
150 um and is registered inside the partition. The part outside the partition
is 65 + 40 + 95 = 200 ps. We budget it at 300 ps, so the partition keeps 670 ps
for a pin buffer and a setup of about 65 ps, and the spine can afford a detour
around the keep-out. The read enables, addresses and lane selects come from a
copy of the address generator's register for each front end, so each of them
drives the pins of one partition only.

The front end's read data and status leave from registers in the pin channels
between its SRAM pairs and go to the gather registers of the spine. Outside the
partition the path is the wire, the spine's input buffer and the gather
register's setup, about 160 ps, and ``u_fe2`` and ``u_fe3`` reach the spine on
M7 over the upper row. We budget it at 600 ps, which leaves the partition
370 ps for about 105 ps of clock to output and pin buffer.

Feed-through
~~~~~~~~~~~~

Streams 1 and 3 reach their front ends through the feed-through of ``u_fe0``
and ``u_fe2``. The budgets are set so that the die pin of ``re1_data`` to the
ingress register of ``u_fe1`` meets the specification's 450 ps input delay.

Each level counts the buffer that drives a boundary net: the sender into its
10 fF load, and the receiver as its driving cell, since an input delay is the
arrival at the driver's input. At each boundary the two budgets therefore
overlap by about one buffer, and we take 50 ps for it. The first floorplan
makes the front end 219.8 um wide, so the feed-through is longer than a
spine crossing.

=============================================  =======  ==================
Segment of the flat path                       Budget   Timed in
=============================================  =======  ==================
outside the die, to the top's port buffer      450 ps   the specification
die pin wire and the top's port buffer         50 ps    top
feed-through of ``u_fe0`` to its output        220 ps   ``u_fe0``
buffer's input
output buffer, channel of at most 12 um, and   250 ps   ``u_fe1``
ingress of ``u_fe1`` up to the register
setup uncertainty                              30 ps
total                                          1000 ps
=============================================  =======  ==================

The front end's ``thru_in_*`` inputs therefore arrive at 450 + 50 = 500 ps.
The ``re_*`` inputs of ``u_fe1`` arrive at 500 + 220 = 720 ps, which leaves its
ingress 250 ps. Seen from ``u_fe0``, the feed-through keeps 220 ps plus the
50 ps of its output buffer, and its ``thru_out_*`` outputs leave
250 - 50 = 200 ps for ``u_fe1``. The same budget serves ``u_fe0``, whose own
stream arrives at 500 ps.

The ready runs the other way over the same segments. ``re_ready`` of ``u_fe1``
has 250 ps from its clock to its pin, so its output delay is
1000 - 30 - 250 = 720 ps. It reaches the buffer that drives
``thru_out_ready`` of ``u_fe0`` at 250 - 50 = 200 ps, and ``thru_in_ready``
must leave 50 + 450 = 500 ps for the top and the die.

We timed the placed front end (after placement repair, with placement
parasitics and ideal clocks, at the slow corner) against these budgets:

=========================================  ===========  ===========  ========
Path                                       Budget       Measured     Slack
=========================================  ===========  ===========  ========
``thru_in_data`` to ``thru_out_data``      270 ps       268 ps       2 ps
``thru_out_ready`` to ``thru_in_ready``    270 ps       231 ps       39 ps
``re_valid`` to the ingress registers      250 ps       206 ps       44 ps
ingress registers to ``re_ready``          250 ps       161 ps       89 ps
=========================================  ===========  ===========  ========

The measured figures include the driving cell at the input (40 to 70 ps) and
the capturing flop's setup. The feed-through is the tight one, and flat
timing of the top is the final judge of the split.

Repair alone did not keep the feed-through inside its 270 ps once it was
routed, because the routes of its upper bits went round the SRAMs (run
fe-13). Each bit therefore has a fixed chain of five SLVT ``BUFx6f`` cells,
placed before the rest of the logic: the two port buffers and one repeater
west of the first SRAM pair, between the pairs and east of the second, each
on the height of its pins. On the 177.9 um front end the longest wire is
then about 62 um, about 12 fF on M6 (71 um and 14 fF on the earlier
222.7 um front end, where a stage took 22 to 35 ps at the slow corner). Over the
SRAMs only M6 runs east and west, so the front end's global route takes M6
at its full capacity.

Scorer's candidate port
~~~~~~~~~~~~~~~~~~~~~~~

The scorer stands against the east edge and drives the die's candidate port
from its own registers, through at most 20 um of the top's wire and a port
buffer. We take 50 ps for that part, so the scorer sees the die's 500 ps plus
50 ps each way.

Budgets by port
~~~~~~~~~~~~~~~

These stand in each partition's sign-off configuration. Every minimum delay is
0, so each partition repairs its own hold and takes no credit for the other
side's clock to output.

========================================================  ====  =======  =======
Front end ports                                           Dir   func     shift
========================================================  ====  =======  =======
``re_valid``, ``re_data``, ``re_symbol``, ``re_prb``,     in    720 ps   2.5 ns
``re_slot``
``re_ready``                                              out   720 ps   2.5 ns
``thru_in_valid``, ``thru_in_data``, ``thru_in_symbol``,  in    500 ps   2.5 ns
``thru_in_prb``, ``thru_in_slot``
``thru_in_ready``                                         out   500 ps   2.5 ns
``thru_out_valid``, ``thru_out_data``,                    out   200 ps   2.5 ns
``thru_out_symbol``, ``thru_out_prb``, ``thru_out_slot``
``thru_out_ready``                                        in    200 ps   2.5 ns
``rst_n``, ``slot_start``, ``slot_next``,                 in    300 ps   2.5 ns
``slot_hold``, ``slot_active``, ``intake_close``,
``cfg_*``, ``rd_enable``, ``rd_addr``, ``rd_lane``,
``scan_in``
``intake_done``, ``coreset_done``, ``rd_data``,           out   600 ps   2.5 ns
``scan_out``
========================================================  ====  =======  =======

========================================================  ====  =======  =======
Scorer ports                                              Dir   func     shift
========================================================  ====  =======  =======
``rst_n``, ``stat_*``, ``pass_start``,                    in    300 ps   2.5 ns
``pass_coreset``, ``slot_start``, ``slot_close``,
``cfg_*``, ``scan_in``
``bank_free``, ``slot_done``, ``scan_out``                out   600 ps   2.5 ns
``cand_ready``                                            in    550 ps   2.5 ns
``cand_valid``, ``cand_desc``, ``cand_last``              out   550 ps   2.5 ns
========================================================  ====  =======  =======

In the shift mode a partition's ports get the top's 2.0 ns and 0.5 ns for the
top's wire, each way.

Exceptions
----------

There is no multicycle path, no false path inside a clock and no clock group.
The exceptions are these, each with its reason in the SDC as well:

===============================================  ==========  =====================================
Exception                                        Where       Reason
===============================================  ==========  =====================================
``set_case_analysis 0`` on ``scan_en``           every       shift is off in functional use
                                                 ``func``
``set_case_analysis 1`` on ``scan_en``           every       every flop shifts in this mode
                                                 ``shift``
``set_max_delay 1000 -ignore_clock_latency``     top, both   ``rst_n`` is asynchronous at the pin
and ``set_false_path -hold`` from ``rst_n``      modes       and enters a two-flop synchronizer
``set_max_delay 2000 -ignore_clock_latency``     top, both   the same for ``axi_rst_n`` on
and ``set_false_path -hold`` from ``axi_rst_n``  modes       ``axi_clk``
===============================================  ==========  =====================================

The bound on each reset is one period of its clock from the pin to the first
synchronizer stage, which keeps the wire short without asking anything of the
arrival time. Hold is not checked, because the synchronizer takes any arrival.

Resets and crossings
~~~~~~~~~~~~~~~~~~~~

The top's two resets are the only asynchronous inputs. In the functional mode
each is listed as a ``synchroniser`` crossing, from the pin into its two-flop
synchronizer (``pdcch_reset_sync``). In the shift mode the synchronizer flops
take their scan inputs, so the resets are listed there as ``other``. The
partitions' ``rst_n`` is a synchronous reset from a register in the spine and
is budgeted with the other spine inputs.

Clock trees
-----------

Each level builds its own tree with OpenROAD's tree builder, from a BUFx12
root through BUFx4 to BUFx12 buffers in LVT, with clock wires estimated on M5
and sinks clustered by 20 within 40 um. The builder treats every clock gate as
a sink of the trunk and builds a subtree below it, and it balances the gated
branches against the free ones only roughly. In the front end the registers'
latencies spread from 246 to 350 ps at the slow corner, and port paths lost up
to 96 ps to it.

After the builder, four steps follow in the tree stage:

* Leaf nets whose registers and driver span more than 60 um are split. Their
  register clock pins are halved across the longer side until each group
  spans at most 30 um, and each group gets a BUFx8 at its centre. The builder
  left leaves of up to 100 um, and their registers saw up to 295 ps of clock
  slew at the typical corner, against sign-off's 60 ps (run fe-9). Splitting
  at 30 um instead took 500 buffers and spread the latencies to 519 ps, so
  only the outliers are split (25 nets and 99 buffers in run fe-12).
* The level is routed globally, and from here on balancing and repair read
  parasitics from global routing. On placement estimates the balance did not
  hold: after global routing the front end's ingress registers sat 95 ps after
  the reference register and missed hold by 52 ps (run fe-10).
* On those routes, the registers of a leaf that see more than 60 ps of
  clock slew at the slow corner get a BUFx8 at their centre. Such leaves run
  round an SRAM, and the worst of them gave 129 ps at the typical corner in
  run fe-13. Run fe-17 found 106 pins on 13 leaves.
* Each gate whose registers are all early gets a buffer ahead of its clock
  pin, which also gives its enable the time, and each early leaf gets a
  buffer ahead of its loads. This repeats until no leaf lies more than 12 ps
  before the latency of the 90th percentile register. Every round is routed
  incrementally before the next. Balancing ignores the dummy loads that the
  builder leaves, and it never delays a leaf whose latest register is
  already past the target.
* The registers that capture the RE inputs are balanced to 15 ps before that
  target. Their inputs have a minimum delay of 0 from the mean arrival, so
  each picosecond by which their clock comes after the mean is lost from
  their hold. In fe-13 they sat 22 ps after the mean at SS and missed hold
  by 19 ps. Left out of balancing altogether in a first tree of fe-17, they
  sat 44 ps before it and lost setup instead.

================  =========================  =========================  =======
Run               Before balancing (ps)      After balancing (ps)       Buffers
================  =========================  =========================  =======
fe-9, placement   262 to 356                 289 to 357                 79
scorer-7          219 to 279                 259 to 287                 60
fe-12, routed     332 to 501, median 370     332 to 500, median 397     169
================  =========================  =========================  =======

The fe-12 figures are on global-route parasitics and the earlier ones on
placement estimates, so the two are not alike. On routed wires the middle 90%
of the front end's registers lie within 54 ps (368 to 422 ps), and a tail of
late registers remains up to 500 ps, which balancing, since it only delays,
cannot pull in.

The SRAMs are taken off the clock before the builder runs, because it would
give them a macro tree of their own, clocked ahead of the registers. Each is
then clocked from the input of the nearest leaf buffer of its own clock net,
through a buffer of its own beside its clock pin, so that it sits at the
leaves' latency and its long pin wire stays off the leaf.

Clock budget
------------

Each level's tree is held to a budget at the slow corner, which
``make -f flow/level.mk LEVEL=<level> clock`` measures on the tree stage's
database, or on the final one with its SPEF, and which fails when a figure
lies outside it. The budget stands in ``flow/<level>/clock_budget.txt``.

=============  =========  ==================  ===============  ==================
Level          Clock      Latest register     5% to 95%        Partition window
=============  =========  ==================  ===============  ==================
pdcch_fe       clk        380 ps              40 ps            n/a
pdcch_scorer   clk        340 ps              30 ps            n/a
pdcch          clk        720 ps              45 ps            20 ps
pdcch          axi_clk    720 ps              45 ps            20 ps
=============  =========  ==================  ===============  ==================

The spread bounds what hold repair must mend between neighbouring registers,
most of all on scan links, where Q drives SI with no logic between, so that
any positive skew costs a delay cell. The latest register bounds the share
of the tree that is not common to launch and capture, on which the 5% OCV
derate falls. At the top a partition's registers, its clock pin plus its
view's longest insertion delay, must lie within the window of the median
top register, since the partitions' port budgets count from the mean clock
arrival. The script also prints each partition's pin latency. It was seen to
fail on the scorer with a budget of 300 ps and 10 ps (latest register
322.2 ps, spread 19.8 ps at the tree stage).

==========================  ==============================================
Run and database            Result
==========================  ==============================================
fe-18, final (extracted)    277.7 to 349.1 ps, 5% to 95% 289.0 to 317.3 ps
scorer-10, final            245.4 to 290.2 ps, 5% to 95% 249.0 to 269.2 ps
top-31, tree stage          clk 589.3 to 712.7 ps, 5% to 95% 592.1 to
                            622.6 ps, partitions -16.6 to +6.8 ps from the
                            median; axi_clk 591.4 to 621.9 ps
==========================  ==============================================

Hold margins
------------

Hold is repaired to 20 ps at both corners after the tree and again on global
routing, in the functional mode and then in the shift mode, which alone times
the scan paths. Flat timing reads a partition's own hold a few picoseconds
worse than the partition alone, so the margin stays above zero. The repair
may use the HB delay cells, which the platform otherwise bars, since one of
them replaces several buffers on a scan or port path.

In the front end, M6 over the SRAMs is full after the first global route,
and every incremental route of a repaired net can send it round them. The
global-route stage there repairs hold first, then setup in two passes, and
ends with threshold-voltage swaps, which keep every cell and wire. After
detailed routing an ECO stage swaps flavours again on extracted parasitics:
cells of failing setup paths one flavour faster, then cells of hold paths
under 20 ps one flavour slower wherever setup allows.

SRAM power for IR drop
----------------------

The static IR drop is judged with 3 mW for every SRAM macro at full activity.
Sign-off takes the SRAM's power from its Liberty at the workload's activity and
adds ``power.macro_mw``, so we set that figure to bring every SRAM to at least
3 mW and not much more.

The ``fakeram_256x64`` Liberty gives these energies, all at the typical corner:

=============================  ===================================
Pin or state                   Energy or power
=============================  ===================================
``clk``, each edge             1.345 pJ, with no condition
each input pin, each edge      0.013 pJ
leakage                        0.129 mW
=============================  ===================================

The clock pin's energy counts on every edge whether or not the macro is
accessed, and the SRAM wrapper clocks the macro in every cycle. Every SRAM
therefore draws 2 x 1.345 pJ x 1 GHz = 2.69 mW from its clock, plus 0.13 mW of
leakage, for 2.82 mW even when idle. The workload's access rate moves only the
pin term. In the busiest case, a bank written in every cycle with random data,
about half of its 64 data, 8 address and 2 control inputs switch each cycle,
which adds 37 x 0.013 pJ x 1 GHz = 0.48 mW. The front end's banks are written
one cycle in four during intake and read at most three cycles in four during a
pass, so the workload stays well under that.

With ``power.macro_mw`` at 0.2 mW for ``fakeram_256x64``, every SRAM counts at
least 3.02 mW and at most about 3.5 mW. The setting stands in each partition's
configuration. The top takes each partition's power from that partition's own
run, its SRAMs included.
