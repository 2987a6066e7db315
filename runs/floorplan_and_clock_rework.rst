Top floorplan, front-end pins and clock leaves
==============================================

These runs followed fe-9's sign-off misses and top-6's failed global route.
Every run used six threads. Figures are the flow's own (slow corner for
setup; placement, global-route or extracted parasitics as named). The
congestion counts come from five iterations of global routing on the placed
database, whose reports are not kept in the repository.

Delay lines and the rtl check
-----------------------------

Sign-off's ``rtl`` check of fe-9 failed on the delay lines::

    fail registers: 275 of 3839 registers' next states differ from the RTL:
      u_dat_delay.data[1][0], u_dat_delay.data[1][10], ...

The netlist held ``u_dat_delay.data[0]`` to ``[3]`` only, with bit indices up
to 63 for a 16-bit line of 14 stages. Synthesis had taken the array of stages
for a memory and numbered its flops across the stages, so the check matched
``data[1][0]`` of the netlist with the RTL's stage 1, bit 0, which it was not.
``pdcch_fe_delay`` now keeps each stage's registers in its own generate block,
and a small synthesis of both forms confirmed that the new one comes out as
``g_stage[s].data[b]``. The fix is in every run from fe-11 on, and
sign-off's ``rtl`` check of fe-13 passes (187 of 15,928 compare points rest
on random cycles, in the correlator's arithmetic).

Repair on routed wires
----------------------

fe-10 (the fe-9 flow with the ``scan_en`` buffer and the 20 ps hold margin)
met setup within 13 ps after the tree and read -324 ps as soon as it was
routed globally. A probe after each step of the global-route stage showed
setup repair reaching -22.9 ps and the final incremental route taking it back
to -304 ps: repair had judged the wires of its own buffers on estimates. The
worst path ran from the ingress into the energy unit through a fanout-31
buffer whose far load saw 478 ps of slew and 158 ps of wire.

The stage now repairs, legalizes and routes the changes, and repairs setup a
second time on those routes. In fe-12 that second pass removed repeaters
from the feed-through and left -251 ps, with a single buffer driving 67.7 fF
across the partition::

    place3399/Y (BUFx12f_ASAP7_75t_SL)   23.8   980.7
    output4459/Y (BUFx12f_ASAP7_75t_SL) 469.8  1450.5

So long wires get a repeater every 100 um (``repair_design -max_wire_length``)
and setup repair keeps every buffer (``-skip_buffer_removal``). fe-13 then
read -63.4 ps after both passes, but -297.4 ps at the end of the stage, after
hold repair and the last incremental route, and -242.6 ps on extracted
parasitics after detailed routing (0 router violations, 64 iterations). The
feed-through is again the worst path: a BUFx3 at the west edge drives
53.5 fF to a repeater 77 um away, about three times the capacitance of a
straight wire, so the route of the upper feed-through bits detours round the
north-west corner, where all 556 north pins now stand next to the first SRAM
pair. The second path is a chain of five OR3x1 cells in ``u_slot.written``
(-137.0 ps), which repair left at RVT and unsized. Neither is fixed yet.

Clock leaves and balancing
--------------------------

fe-9 failed sign-off's clock-pin slew (295 ps against 60 at the typical
corner, on 208 pins) and its port window (10 registers up to 57 ps from the
mean). A listing of fe-10's tree showed leaf nets spanning up to 104 um,
``rows_q`` among them on a 98 um leaf. The tree stage now splits wide leaves,
balances on global-route parasitics, and routes each round incrementally:

======  =======================================  =========================  ========
Run     Change                                   Latency after balancing     Outcome
======  =======================================  =========================  ========
fe-11a  split above 30 um, a buffer per group    287 to 453 ps              426 split buffers; hold -53.6 ps on ``entry_data``
fe-11b  copies of the leaf buffer instead        272 to 494 ps before       copies loaded the parent nets; dropped
fe-11c  late gates moved past their buffer       n/a                        ``EST-0104`` (parasitics state) after deleting a buffer; dropped
fe-11d  new pin order, split above 30 um         345 to 519 ps              hold -166 ps, 3,800 cells added; stopped after 43 min
fe-12   split above 60 um only                   332 to 500 ps              99 split buffers; worst hold +13.2 ps (aim 20)
======  =======================================  =========================  ========

Runs fe-11a to fe-11d are attempts inside run fe-11, stopped and restarted
from the tree stage. The late tail (above 450 ps) is left by the builder and
balancing does not pull it in, since it only delays.

Front-end north pins
--------------------

Run top-7 placed the top on the old pin order, which spread the front end's
556 north pins over the whole edge on M3 and M5. Its quick global route
found 17,688 congested gcells:

=====================================  ==========  =================================
Region                                 gcells      Nets most often named
=====================================  ==========  =================================
over the upper row                     6,394       the lower row's read data
keep-out and around it                 4,219       read data, read address, configuration
channel beside the scorer              1,819       read data, ``act_cs_dmrs``
=====================================  ==========  =================================

In ``u_fe1`` the read data and configuration pins stood under the keep-out,
where nothing below M5 may run. The pins now lie on M5 alone in the western
31% of the edge, as the floorplan planned, so ``u_fe1`` meets the spine west
of the keep-out. The front end was placed again with them (fe-12 onward,
placement WNS -6.7 ps).

Top placement
-------------

=======  ===============================================  =========  ==========================
Run      Change                                           WNS (ps)   Quick global route
=======  ===============================================  =========  ==========================
top-7    port nets to partitions unbuffered               -15.9      17,688 gcells
top-8    new front-end pins                               -220.0     not run
top-9    energy's low half added a cycle early            -162.9     19,494 gcells, 55,134 overflow
top-10   no rows east of the keep-out but a 10 um strip   -800.6     13,482 gcells, 23,177 overflow
top-11   combiner summed per column; no row east at all   +2.1       not run; see below
=======  ===============================================  =========  ==========================

Every top port that is wired straight to a partition pin now keeps no port
buffer (1,293 nets, 97 port buffers left, against about 1,200 in the 2 um
west margin before). A row channel of 2.4 um instead of 2.0 failed the grid
(``PDN-0179``, a channel at the west edge that pdngen could not fill), so it
stays at 2.016 um and loses its rows.

With the new pins, top-8 missed by 220 ps on ``u_combiner.stat_data``: the
31-bit add and saturation took about 800 ps and the register stood toward the
scorer. top-9 then missed by 162.9 ps on ``res_all``, a four-operand sum
across both columns of front ends, whose gather pins are 228 um apart. The
combiner now forms its sums beside each column and lets the columns meet
only in stages of a few adder levels (see *PDCCH candidate pre-screener*,
section Latency and throughput). Synthesized alone at SS with ideal clocks,
its own worst stage went from 686 to 619 ps. It has not been placed yet.

top-9 also placed the register file and the address generator east of the
keep-out, next to the scorer, and 21,400 of its overflow lay at the keep-out
on their buses. top-10 has no rows east of the keep-out but for 10 um at the
east edge, and the keep-out's overflow fell to 131. A placement region for
the spine's units was tried first and dropped, because the placer kept every
other cell out of the region's area (``GPL-0302``, then ``GPL-0304``).

What remains in top-10 is the upper row: 20,109 of its overflow lie over the
upper front ends, on the lower row's read data and configuration, which rise
on M7 from the 2 um row channel. Its placement missed by 800.6 ps on
``u_slot_ctrl.take_pending`` to ``u_regfile.act_ss_cfg``, through a NAND2x1
that drove 38.7 fF with 641 ps of slew::

    _55988_/Y (NAND2x1_ASAP7_75t_R)   38.7  640.7  504.8  1212.5 ^

In top-10, 143 of the register file's 160 scorer configuration registers
stood in the 10 um strip of rows left at the east edge for the strobe's port
buffer, next to the scorer's pins and 220 um from their input logic. top-11
has no rows east of the keep-out at all, and a placement blockage over that
area, so the register file's copies for the scorer stay west of the
keep-out and only their outputs cross it. With the re-pipelined combiner as
well, top-11 is the first top placement that meets setup at the slow corner
(ideal clocks after placement repair)::

    worst slack max 2.1
    tns max 0.0
    worst slack min -40.4

Its own cells fill 70% of the free area west of the keep-out (6,828 um2 in
9,880 um2, by the placer's count), and the SLVT share is 12.4% of 39,960
cells. Timing-driven placement put buffers between the two stages of the AXI
reset synchronizer, which the scan stitching did not expect; it now follows
up to three buffers or inverters from a first stage.

top-11's tree stage routes the top globally before it balances the leaves.
That route was still in its congestion iterations after 80 minutes (it had
begun dropping the clock nets' non-default rules, GRT-0273), so the run was
stopped there. The top has still not been routed. The overflow over the
upper row is the next thing to remove: the lower row's 556 north pins per
front end reach M7 only through via stacks in the 2 um row channel.

Sign-off of fe-13
-----------------

The full run of fe-13 ends ``SIGNOFF OPEN pdcch_fe``: 24 checks pass, and
``slack``, ``clocks`` and ``electrical`` fail on their pending rows
(``pdcch_fe_signoff.txt``). Against fe-9, ``rtl`` now passes, the clock-pin
slew misses on 14 pins instead of 208 (128.8 ps at worst against 294.6) and
the port window on 3 registers instead of 10, and ``scan_en`` is buffered. The
feed-through, the ``u_slot.written`` chain and 19 ps of hold on the RE inputs
remain. The scan-shift simulation and the four-state reset check pass on its
final netlist::

    SCANSHIFT pdcch_fe PASS
    XCHECK pdcch_fe PASS
