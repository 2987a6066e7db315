Front-end closure
=================

fe-13 was the front end's first routed run with 0 router violations. Its
full sign-off ended SIGNOFF OPEN on three checks::

    fail output_setup/func/SS: -0.2426 ns (at least 0), thru_in_data[285] to thru_out_data[285]
    fail setup/func/SS: -0.13697 ns (at least 0), u_slot.written[18]$_SDFFE_PP0P_/QN to u_slot.written[19]$_SDFFE_PP0P_/D
    fail hold/func/SS: -0.019326 ns (at least 0), re_data[210] to u_ingress.entry_data[0][210]$_DFFE_PP_/D
    fail slew/func/TT: 128.75 ps (at most 60), u_dmrs_delay.g_stage[10].valid$_SDFF_PN0_/CLK; 14 of 4945 pins over
    fail port_skew/func/SS/clk: 0.062965 ns (at most 0.05), u_dmrs_delay.g_stage[10].valid$_SDFF_PN0_/CLK at 0.4336, mean 0.3706
    fail slew/func/SS: 78 pins over; worst wire11335/A 0.6139 ns (at most 0.32)

Runs fe-14 to fe-16 tried fixes on a working copy of the flow that was not
taken (summary at the end). fe-17 is the run that took them, with the
changes below. Every run used six threads. Figures are the flow's own
(slow corner for setup, the worse of slow and fast for hold) unless a line
says sign-off.

M6 over the SRAMs
-----------------

The SRAMs block M1 to M4, so over them only M6 runs east and west. We
counted the nets of fe-13's routed DEF whose M6 wires cross at least 30% of
a pair's width inside the SRAMs' height:

======================================  ===========  ===========
Nets on M6 over the pair                First pair   Second pair
======================================  ===========  ===========
all                                     464          437
feed-through                            84           139
pin channel to the region beside it     162          116
pin channel to the middle region        58           99
middle region to the west region        90           0
======================================  ===========  ===========

The pin channels hold much more than the read path. The first one holds
1,495 cells (704 of them the lane select, 343 hold buffers on SRAM inputs,
84 input port buffers, 54 of the 192 ``rd_data`` registers and configuration
registers), the second 1,315, with 154 cells of ``u_correlate`` and 87 of
``u_gold``. The ``rd_data`` pins lie at 22 to 45 um of the north edge, all
west of the first SRAM, so every read bit crosses it. Moving them to the
east end of the 31% would only move the crossing to the SRAM's top rows,
where about 60 feed-through bits run too, so the pin order was left as it
was. Keeping other logic out of the channels was not tried.

Feed-through
------------

Each bit now has a fixed chain of five SLVT ``BUFx6f`` cells, placed and
set dont_touch before global placement (``flow/scripts/feedthrough.tcl``):
the port buffers at 0.5% and 99.5% of the width and repeaters at 18%, 50%
and 82%, on the height of the pins, clear of both SRAM pairs and their
halos. The global router takes M6 at its full capacity
(``GLOBAL_ROUTE_ADJUSTMENTS = M6 0.0``). On fe-17's global-route database,
routed again in a scratch session, the worst bit met its budget::

    thru_out_data[259] (output)          1220.1 1216.8    3.3 (MET)
    feedthrough_1_205/Y (BUFx6f_ASAP7_75t_SL)  13.9  24.8  27.6 1002.6 v

``u_slot.written``
------------------

Synthesis had merged the count's enable into the carry-in of a ripple
incrementer, five OR3x1 cells long, and sign-off of fe-13 read -137.0 ps on
it (the line above). That is the reason for the RTL change after the
freeze: the counter now takes its clear and its count as one enable, which
synthesis turns into a clock gate, and only the incrementer stays in front
of the registers (``rtl/pdcch_fe_slot.sv``). The bench, coverage and
mutants pass on it (``signoff run signoff/pdcch_fe.toml --only
design,bench,coverage,mutants``)::

    PASS  design       14 of 14 items passed, 1 s
    PASS  coverage     3 of 3 items passed, 99 s
    PASS  bench        15 of 15 items passed, 100 s
    PASS  mutants      2 of 2 items passed, 226 s

At global route the worst ``written`` bit has +95.7 ps.

Clock tree
----------

Two rules were added to the tree stage. Registers of a leaf that see more
than 60 ps of clock slew at SS on the trial route get a buffer of their own
(106 pins on 13 leaves in fe-17). Balancing now ignores the builder's dummy
loads and leaves alone a leaf whose latest register is already past the
target.

The RE inputs' registers missed hold at SS in fe-13 because their clock came
22 ps after the mean arrival that the input delays count from, 31 ps of it
from a balancing buffer. A first tree of fe-17 left their leaves out of
balancing. They then sat 44 ps before the mean, and the tree stage ended at
-89.1 ps on ``re_data`` to ``u_ingress.entry_data``, through an HB4 delay
cell that hold repair had put in for the fast corner (166 ps at SS). The
tree that was kept balances them to 15 ps before the common target.

Their clock runs from ``clkbuf_leaf_11_clk`` over a long wire to the two
gates of the ingress (92 ps at FF, 100 ps at SS), while the reference
register's path is made of cells. Across corners their arrival therefore
moves against the mean: at global route the same inputs miss setup at SS
(-26.5 ps on ``re_valid``) and hold at FF (-30.1 ps on ``re_data[211]``).
A buffer near the gates, in place of the long wire, is the next thing to
try. It was not tried.

Global-route stage
------------------

M6 over the SRAMs is full after the first route, and an incremental route of
a repaired net can send it round them. With the stage as it was, plus a
third setup pass after hold repair, fe-17 read::

    worst slack max -49.8     (second setup pass, routed)
    worst slack max -172.4    (after hold repair and its route)
    worst slack max -21.4     (third pass, before its route)
    worst slack max -242.6    (after its route)

The worst path was then ``cfg_nid[24]`` to ``nid_q[24]``, where an HB4 hold
cell drove 39.5 fF with 951 ps of slew. A route of that netlist from scratch
gave -224.9 ps, with the feed-through at -68.9 ps. The stage now repairs
hold first, then setup in two passes, then slew once more, and ends with
threshold-voltage swaps, which keep every cell and wire
(``flow/scripts/vt_swap.tcl``). A swap drops the parasitics of the cell's
nets, so the slack read -34.9 ps after the swaps and -175.2 ps after a fresh
estimate. Each round of swaps now estimates them again. The stage then
ended at -71.4 ps and hold -30.1 ps, with no overflow::

    Setup round 2: 6 cells faster, worst slack -71.4 ps
    Hold round 1: 181 cells slower, worst hold slack -30.1 ps

Routing, ECO and sign-off
-------------------------

The detailed route of fe-17's global-route database converged far more
slowly than fe-13's. Its violations after each iteration were::

    18062 5739 5483 1933 1280 1061 966 769 595 468 396 241 199 190 142
    94 57 57 27 18 18 7 7 6 6 6 6 4 4 4 4 4

fe-13 had 96 after its seventh iteration and 1 after its ninth. From the
eighth iteration on, fe-17's took 4 to 6 minutes each until about the
twentieth, and after the twelfth the violations were spacing, end-of-line
and shorts on M2 to M4::

    Viol/Layer          M2     V2     M3     V3     M4     V4     M5
    Short               17      5     23      1      6      0      3
    eolKeepOut          30      0     31      0     46      0      3

The route was stopped after 32 iterations with 4 violations left, so fe-17
has no routed database, and
the ECO stage (``flow/scripts/eco.tcl``), the final stage, the GDS, the
views and sign-off's timing, clocks and electrical checks were not run on
it. Where the violations lie was not found, because the router writes its
report only at the end. fe-17's global-route stage inserted 836 cells (478
in slew repair, 299 hold buffers and 59 in setup repair), and 1,525 fixed
chain cells stand at five columns. Whether either crowds the router has not
been checked.

A global route of fe-17's database in a scratch session, read at the
typical corner, put 5 register clock pins over 60 ps (111.8 ps at worst, on
``rd_data[170]``), against 14 at sign-off of fe-13, and the RE inputs'
registers from 18 ps before to 14 ps after the mean arrival (338.0 ps).
These are estimates on global-route parasitics, not sign-off figures.

Earlier trials
--------------

fe-14 to fe-16 introduced the chain, the counter, the balancing rules and
the ECO stage on a working copy. fe-14 stopped in its tree stage on the
placement check (``DPL-0011``, fixed cells padded), fe-15 was stopped there
after a global route sent the upper feed-through bits round the south of the
SRAMs (-92.7 ps with ideal clocks), and fe-16, with M6 unadjusted, met the
feed-through's budget on its first global route (+24.6 ps). Its stage then
routed every net again after each repair and finished congested
(``GRT-0115``) at -238.4 ps. The Vt-swap ECO took fe-13's routed database
from -242.6 to -173.2 ps. That session did not read its parasitics again
after the swaps, and on global-route estimates fe-17 found such a figure
optimistic by 140 ps, so it is not counted here.

Results
-------

=======================================  ============  ============
Figure                                   fe-13         fe-17
=======================================  ============  ============
Placement WNS (ideal clocks)             -6.7 ps       +5.6 ps
Tree stage WNS                           n/a           -182.0 ps
Global-route WNS                         -297.4 ps     -71.4 ps
Global-route TNS                         -3,031.3 ps   -1,056.8 ps
Hold at global route                     -17.5 ps      -30.1 ps
Worst feed-through bit at global route   -297.4 ps     +3.3 ps
Worst ``written`` bit at global route    n/a           +95.7 ps
Cell area at global route                9,007 um2     9,004 um2
Router violations at the end             0             4, stopped
=======================================  ============  ============

fe-17's feed-through and ``written`` figures are from the scratch route of
its database (slow corner), the others from its stage reports. What is
still open, from the global-route report: ``u_index.index_2`` to
``u_index.third_low`` (-71.4 ps) and ``u_ingress.issue_data`` to
``u_energy.middle_q`` (-47.6 ps), both across the SRAMs, and the RE inputs,
which miss setup at SS and hold at FF on the same paths. Nothing of fe-17
went through sign-off, so ``signoff/pending`` keeps fe-13's figures.

fe-17's detailed route was started again from its global-route database,
with 25 iterations and ten threads in place of six (the router's sequence
repeated: 18,062, 5,739, 5,483, 1,933 violations). At the time of this
record it stood at 57 violations after 18 iterations, and its final stage,
ECO and sign-off have not run.

Mended RTL
----------

Runs fe-19 and fe-20 are the front end of the mended slot-tag RTL (commit
c7e3d3e on), built from an empty ``build/``. The new front end has eight
more north pins (``slot_next``, ``slot_hold`` and ``slot_active`` in place
of ``slot_tag``) and a little more ingress logic.

fe-19 ran the flow as it stood. Its tree stage's hold repair found 6,389
endpoints under the 20 ps margin and put some 4,950 buffers in; legalizing
them moved cells by up to 40.4 um and added 9% of wire length, and the
incremental route after it stopped on GRT-0232. The tree stage now allows
overflow in those routes (commit 70f9652), as its trial route does, and the
route stage leaves up to 200 to the detailed router (commit 9a1ec15). fe-19's route stage then ended with 167 overflow and -88.8 ps of
setup, and its detailed route started at 22,676 violations. The overflow
lay in one place, the corner west of the first SRAM under the north pins,
where every north pin's wire runs down past the ingress::

    region x < 30.6 um, y > 50 um: 674.2 um2 of cells in 963.9 um2
    hold buffers 1,235, port input buffers 397, port output buffers 196

Every ``cfg_*`` input is taken only at the edge after the start cycle and
holds still from the cycle before start through the cycle after, so fe-20
waives hold from those ports in the SDC (commit 6914dc5), with the RTL
assertion ``a_cfg_steady`` behind it. The assertion was seen to fire on a
bad input, a copy of the top whose ``u_fe0/cfg_base`` is flipped in the
front ends' start cycle::

    [371000] %Error: pdcch_fe.sv:501: Assertion failed in pdcch_tb.dut.u_fe0.a_cfg_steady: 'assert' failed.

fe-19 was stopped during its detailed route.

=======================================  ============  ============
Front end                                fe-19         fe-20
=======================================  ============  ============
Hold buffers at the tree stage           about 4,960   about 4,380
Largest legalization move after them     40.4 um       30.7 um
Setup after the tree stage               -90.2 ps      -52.8 ps
Global-route overflow                    167           0
Setup at global route                    -88.8 ps      0.0 ps
Hold at global route                     -11.9 ps      -5.4 ps
Detailed-route violations, first pass    22,676        5,832
Detailed-route violations at the end     stopped       0
=======================================  ============  ============

fe-20's ECO read +0.3 ps of setup and +0.1 ps of hold in its own session
after its swaps. Its first slow view was refused: the check held the clock
pin to the data inputs' 280 ps, and the clock root buffer read 344.5 ps
there, where the view allows the clock pin 160 ps. The check now uses the
clock pin's own limit (commits ad16218 and 67ab009), and the three views
passed with the first cells inside at most 291.1 ps.

fe-20's sign-off ended SIGNOFF FAIL (23 passed)::

    fail output_setup/func/SS: -0.014766 ns (at least 0), rd_data[3]$_DFFE_PP_/QN to rd_data[3]; 2 of 504 endpoints miss
    fail hold/func/FF: -0.011761 ns (at least 0), re_data[277] to u_ingress.entry_data[1][277]$_DFFE_PP_/D; 26 of 9935 endpoints miss
    fail hold/shift/SS: -0.056355 ns (at least 0), cfg_base[14] to base_q[14]$_DFFE_PP_/D; 306 of 10239 endpoints miss
    fail slew/func/TT: 89.446 ps (at most 60), u_index.coreset[7][1]$_DFFE_PP_/CLK; 14 of 4957 pins over
    fail port_hold: 307 ports are timed against a clock for setup, with hold cut (give an asynchronous one a set_max_delay): cfg_base[0], ...
    fail registers: 155 of 4930 registers' next states differ from the RTL: u_gold.x1_state[1][0], ...

A clocked port keeps its hold check in sign-off, so the waiver cannot
stand, and it was reverted (commit 3134958). The shift mode's hold misses
on the same ports follow from it too: the waiver was in the functional SDC
alone, and the flow's shift-mode hold repair left them. The ``rtl`` item
comes with 181 RTL registers and 157 netlist registers without a partner
(``u_index.third_low``, ``u_gold.x1_state[0]`` against
``u_correlate.h_i``), which suggests that synthesis merged or renamed
registers differently in this netlist; it was not looked into further. The
clock slew at TT and the ingress and read-data misses are open with the
rest. Both tops were started on fe-20's views and stopped in their
floorplans when its sign-off failed.

Even with the waiver, fe-20's tree stage left 819 hold buffers in that
corner. Followed to the first register or port behind them, on fe-20's
tree-stage database::

    246 u_ingress.entry_data    105 rd_data          49 read_addr_1
     29 rb_end                   29 reg_count_q      26 bundles_q
     23 shift_q                  23 columns_q        20 u_ingress.issue_dmrs
     18 rb_count_q               18 u_ingress.entry_prb

The largest share is the RE stream's input registers: ``re_data`` has a
minimum input delay of 0, and the ingress sits in that corner. On fe-19's
tree-stage database the setup path into ``u_ingress.entry_data`` read the
capture clock 76.5 ps before the port budgets' reference (317.5 against
394.0 ps at SS), so those registers have setup to spare and miss hold only
at the fast corner; an earlier capture clock or a register placed away from
the north pins' path would need no buffers there. Neither was tried.

fe-21: the flow's own causes
----------------------------

Before fe-21 we read fe-20's tree-stage database (``4_1_tree.odb``, global
route parasitics, the SDC without the waiver). 1,906 hold endpoints were
negative before repair, 389 of them by more than 20 ps, and 915 of the
paths started at a port. Two mechanisms stood out in the worst paths:

* Balancing delays every leaf towards the common target, the configuration
  registers' gates too. ``cfg_base[12]`` into ``base_q[12]`` read -35.5 ps
  at SS, its capture clock 44 ps after the reference register, behind a
  balancing buffer (``clkgate_0_03139``) in front of its gate. Only the RE
  streams' leaves were aimed early.
* The gated and free branches part at the clock port, so the whole
  insertion delay of a path between them carries the 5% derates with no
  common path to credit. ``u_dmrs_delay.g_stage[0].data[56]`` into
  ``u_index.valid[5]`` (a scan hop) read -23.9 ps at SS with 72 ps between
  launch and capture clocks.

Sign-off's ``rtl`` item on fe-20 had another cause. The memory passes of
synthesis merged neighbouring words of a register array into one wide port,
so that registers came out as ``u_gold.x1_state[0][37]`` and
``u_correlate.h_i[0][26]``, names the RTL does not have, and 155 registers
were paired with the wrong elements. The top had been spared since top-16 by
mapping its arrays before synthesis.

fe-21 took four changes (commit bccd76f): synthesis without widened memory
ports for every level, the leaves of the registers that capture any spine
input (``cfg_*``, ``slot_*``, ``intake_close``, ``rst_n``) aimed early as
the RE streams' are, the ECO's port budgets measured on the extracted wires
(``ECO_SDC_WITH_PARASITICS``, as the top's ECO does), and clock pins over
the limit split again after the tree stage's repairs. The scorer's netlist
came out byte for byte the same, and so did its layout. The gate-span
change of commit 5bfc501 reaches only levels that split their clock gates;
the front end's tree-stage stamp was brought up to date without running the
stage again (a rerun had started and was stopped).

========================================  ===============  ===============
Front end                                 fe-20            fe-21
========================================  ===============  ===============
Hold endpoints under 20 ps at the tree    6,085            6,458
Hold buffers after the tree stage         about 4,380      4,641
Of them in the north-west corner          819              1,065
Global-route overflow                     0                0
Setup / hold at global route (ps)         0.0 / -5.4       +0.2 / +2.2
Detailed-route violations, first pass     5,832            12,571
Detailed-route violations at the end      0                0
Setup / hold after the ECO (ps)           -14.5 / -11.3    +1.1 / +1.1
========================================  ===============  ===============

fe-20's figures are with the configuration waiver, fe-21's without it.
fe-21's sign-off (``signoff run signoff/pdcch_fe.toml``) ended SIGNOFF FAIL
with 26 passed, ``rtl`` and ``slack`` among them (+2.4 ps of setup and
+1.1 ps of hold at the worst corner)::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 2 pins over; worst u_dmrs_delay.g_stage[0].data[56]$_DFFE_PP_/D 0.3246 ns (at most 0.32), _54120_/Y 0.3209 ns (at most 0.32)
    FAIL  clocks       8 of 10 items passed
            fail slew/func/TT: 65.719 ps (at most 60), u_index.coordinate_6[5]$_DFFE_PP_/CLK; 8 of 4957 pins over

The slow clock pins hang on a tree buffer (``clkbuf_4_6_0__30560_``) whose
nine registers read 19.0 ps at its output and 65.7 ps at the far pin after
21 ps of routed wire; the tree stage, on its global routes, had found no
pin over 60 ps at SS. The top met the same gap between estimated and routed
leaves and splits at 50 ps; fe-22 does so too, and its ECO makes the
drivers of pins within 5% of the slew limit faster (commit 02bc839).

fe-22: signed off
-----------------

fe-22 is fe-21 with the two changes of commit 02bc839. The tree stage split
45 clock pins over 50 ps on five nets (five buffers) and found none over the
limit after its repairs. The route ended clean, and the ECO went from
-12.6 ps of setup and +3.1 ps of hold on the extracted wires to +0.2 and
+3.1 ps, with no driver within 5% of the slew limit left to swap. Its
sign-off (``runs/pdcch_fe_signoff.txt``) ended::

    SIGNOFF PASS pdcch_fe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

with +0.7 ps of setup and +3.4 ps of hold at the worst corner, 27.0 mW and
286,430 um of wire. The views for the tops were written from this
database. The placement script changed afterwards for the top alone (commit
40ae9b0); the front end's placement ran again and came out byte for byte
the same, and so did the scorer's.
