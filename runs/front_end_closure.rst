Front-end closure after fe-13
=============================

These runs worked on fe-13's sign-off misses: the feed-through, the
``u_slot.written`` counter, hold on the RE inputs, clock slew and the port
window, and electrical slew. Each was a ``make -f flow/level.mk
LEVEL=pdcch_fe`` run with six threads on a working copy of the flow, whose
changes (a fixed repeater chain, a new counter in ``pdcch_fe_slot.sv``, new
balancing rules, a global-route stage that routes everything again after
each repair, and a threshold-voltage ECO stage) are not in the repository:
fe-16 ended congested, and fe-13 stays the front end's result. The scripts
named below are those of the working copy. Figures are the flow's own (slow
corner for setup, the worse corner for hold). None of the runs was routed in
detail, so no sign-off run of timing, clocks or electrical exists for them,
and the pending rows still give fe-13's figures.

Feed-through
------------

In fe-13 repair alone wired the feed-through, and the route of the upper
bits left the north-west corner southwards before it turned east::

    place3335/Y (BUFx3_ASAP7_75t_L)    51.1  213.7   54.8 1027.6 ^
    wire11335/Y (BUFx12f_ASAP7_75t_R)   9.2   41.3  314.6 1342.1 ^

The net from ``place3335`` (13.3, 62.4 um) to ``wire11335`` (90.3, 63.5 um)
ran down to y = 5 um and back. Each bit now gets a chain of repeaters that
is placed and fixed before global placement (``flow/scripts/feedthrough.tcl``):
the port buffers at both edges and one repeater each at 18%, 50% and 82% of
the width, on the level of the source pin. The inner columns stand clear of
both SRAM pairs and their halos, so no wire is longer than 71 um. Cells and
nets are dont_touch. Fixed cells are padded too when the placement is
checked, so neighbours keep two paddings apart. fe-14 stopped on that check
in its tree stage::

    [WARNING DPL-0011] Padding check failed (510).
    [ERROR DPL-0033] detailed placement checks failed.

With ideal clocks and placement parasitics the worst bit had +41.7 ps in
fe-14 (BUFx4f), and +67.2 ps on fe-16's final netlist (BUFx6f).

The chain alone does not keep the wires straight. A global route of fe-14's
placement sent the upper bits round the south of the SRAMs, up to 29 fF and
133 ps a stage, and the worst bit missed by 92.7 ps with ideal clocks. The
SRAMs block M1 to M4, so only M6 runs east and west over them. Over the
first pair 284 other nets cross on M6 besides about 220 feed-through bits,
against 564 free tracks, of which the global router counts 451 at the common
adjustment of 0.20. fe-15 was stopped in its tree stage for this. With M6
unadjusted, the same placement missed by 34.0 ps, and 281 of the 1,220
inner wires still left their row by more than 3 um. fe-16 routes M6 without
adjustment (``ROUTING_LAYER_ADJUSTMENTS``) and uses BUFx6f, and its first
global route, on the tree, met the budget on every bit (+24.6 ps at worst).

That setting has a cost that fe-16 showed afterwards: M6 over the SRAMs is
then full, and the routes of later repairs find no room there (see below).
The lasting fix is less demand on M6 over the first pair, for example by
taking the feed-through bits under the SRAMs on purpose, and it has not
been tried.

``u_slot.written``
------------------

Synthesis had merged the count's enable (``written != reg_count`` and the
coreset match) into the carry-in of a ripple incrementer, so the compare
ran through five OR3x1 cells. ABC maps to its own 1,000 ps target without
wires, then recovers area, and keeps such chains. The counter now takes its
clear and its count both as its enable, which synthesis turns into a clock
gate, and only the incrementer is left in front of the registers
(``rtl/pdcch_fe_slot.sv``). The front end has 3 more ICGx2 (47) and 0.8%
more synthesized area. On fe-16's final netlist with placement parasitics
the worst ``written`` bit has +86.1 ps, and none is among the stage's 20
worst paths.

The path also had 97 ps of skew, because ``written[19]`` hung on a leaf that
balancing skipped for a dummy load of the tree builder (``clkload3``).
Balancing now ignores dummy loads, and it leaves a leaf alone whose latest
register is already past the target, since fe-14's tree, balanced without
that rule, spread from 387 to 567 ps.

The bench, coverage and mutants pass on the new RTL (``signoff run
signoff/pdcch_fe.toml --only design,bench,coverage,mutants``)::

    PASS  design       14 of 14 items passed, 1 s
    PASS  coverage     3 of 3 items passed, 115 s
    PASS  bench        15 of 15 items passed, 116 s
    PASS  mutants      2 of 2 items passed, 253 s

Gate simulation, equivalence and the ``rtl`` check need a final netlist and
have not run on it.

Clocks and hold
---------------

fe-13's 14 clock pins over the slew limit sat on leaves whose wires ran
round an SRAM, for example the ``rd_data`` registers in the first pair's
channel, driven from x = 43 um. Their slew at SS was 6 to 10% above the
typical corner's. The global-route stage now gives the registers of a leaf
that see more than 60 ps at SS a buffer at their centre: 93 pins on 10 nets
in fe-16. Whether that meets sign-off's 60 ps after routing is not known.

Hold on the RE inputs is still open. Repair stops there (``RSZ-0064``),
although the endpoints keep about 100 ps of setup, and sign-off reads them
9 ps worse at SS than a session with every corner loaded, since each of its
sessions measures its own corner's mean arrival. Two ways of mending them in
the global-route stage were tried and taken out again. A delay cell in front
of each of 428 endpoints crowded the west edge, and the route after it was
still in its congestion rounds 13 minutes later. Turning the 111 drivers
into delay cells instead was followed by a congested route too (-594.7 ps
at the end of the stage), although the run without it congested at the same
step (below), so the swaps may not have been the cause.

Global-route stage
------------------

With M6 full over the SRAMs, incremental routes of repaired nets read far
worse than repair's estimate (+0.06 ps after the first setup pass, -227.3 ps
once routed), and the next one stopped on congestion (``GRT-0232``). The
stage now routes every net again after each repair step. The routes after
the two setup passes read -56.0 and -54.0 ps, but the one after hold repair
(two buffers) finished congested, with bounded rounds::

    [WARNING GRT-0115] Global routing finished with congestion.
    worst slack max -399.3

and the stage ended at -238.4 ps, with slews up to 735 ps on the detours.
155 of the 164 congested gcells lie in the north-west corner (x under 20 um,
y from 40 to 60 um), mostly short of vertical tracks, where the north pins'
nets come down past the RE inputs and the feed-through's first wires leave
their port buffers. An unbounded route of that netlist failed
(``GRT-0116``). A trial on fe-16's tree with M6 at 0.10 and incremental
routes reached -57.5 ps after the first setup pass (the feed-through
-21.1 ps), -168.6 ps after the second, and its route after hold repair was
in congestion rounds when it was stopped.

A detailed route of fe-16 was started with a fresh global route of its own.
That route was still in its overflow rounds after six minutes, and the run
was stopped, since -238.4 ps is far from closure. The route stage was put
back as it was.

ECO
---

The ECO stage (``5_3_eco``, switched on by ``flow/pdcch_fe/eco.mk``) reads
the routed database, extracts parasitics as sign-off does, and swaps cells
between the kit's three threshold flavours, which share one layout and need
no new routing: cells of failing setup paths one flavour faster, then the
combinational cells of hold paths short of 20 ps one flavour slower while
setup holds. On fe-13's routed database it took setup from -242.6 to
-173.2 ps and hold from -10.5 to -8.5 ps. It has not run in the flow.

The sequence of the closing notes (new cells, legalization, the changed
nets' wires destroyed, incremental global and detailed routing) was tried
first on fe-13's database. Its detailed route stood at 656,890 violations
after 30% of its first pass, with or without the old guides read, and was
stopped.

Runs
----

======  ===========================================  ==========  =========  ========
Run     Change                                       Stage       WNS (ps)   Hold
======  ===========================================  ==========  =========  ========
fe-13   before                                       final       -242.6     -10.5
fe-14   chain (BUFx4f), new counter, dummy loads     tree        stopped    n/a
fe-15   chain padded                                 tree        stopped    n/a
fe-16   M6 unadjusted, BUFx6f, late leaves kept      grt         -238.4     -57.4
======  ===========================================  ==========  =========  ========

=======================================  ===========  ===========
Figure                                   fe-13        fe-16
=======================================  ===========  ===========
Placement WNS (ideal clocks)             -6.7 ps      +4.7 ps
Latency after balancing, 5% to 95%       368-422 ps   411-446 ps
Global-route WNS                         -297.4 ps    -238.4 ps
Global-route TNS                         -3,031.3 ps  -9,489.5 ps
Worst feed-through bit at global route   -297.4 ps    -93.7 ps
Hold at global route                     -17.5 ps     -57.4 ps
Cell area at global route                9,007 um2    8,978 um2
=======================================  ===========  ===========

fe-13's global-route figures are its stage report's. fe-16's global route
ran five times (the attempts above). Its database is the last one, with
congested guides, and is not routed.
