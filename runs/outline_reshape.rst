Outline at two to one
=====================

Runs fe-18, scorer-10 and top-21 on. Front end and scorer used eight and
four threads, the top four to six. Figures are the flow's own reports at the
slow corner (hold at the fast corner) unless a sign-off run is named.

Why the outline moved
---------------------

The front end had been held at 64.8 um high while its area grew, so every
extra square micrometre went into width and the die reached 547.3 x 172.8 um,
3.2 to 1 against a requirement of about 2 to 1. We made the front end 302
rows (81.54 um) high and the scorer 612 rows (165.24 um), and let the widths
follow from the starting utilizations of 54% and 52%. The die is now
444.528 x 216 um, 2.06 to 1 and 96,018 um2, under the goal of 100,000 um2.
The height of 216 um keeps the strip (10.8 um) on whole rows and M4 tracks.
It is not a whole number of M6 and M7 tracks, so every level now counts its
track offsets from y = 0, which keeps revision B's tracks where revision A
has them.

The top's floorplan script prints the ratio and the area and stops outside
1.8 to 2.2 or above the goal, and the floorplan check reports both on any
database. Both were seen to fail on a scratch floorplan 259.2 um high::

   Error: floorplan.tcl, 44 aspect ratio 1.715 lies outside 1.8 to 2.2
   Error: floorplan.tcl, 47 die area 96018 um2 exceeds the goal of 90000 um2
   FAIL  outline 444.528 x 259.200 um is 1.715 to 1, outside 1.8 to 2.2
   FAIL  die area 115222 um2 exceeds the goal of 100,000 um2

(The second line comes from a run with the goal lowered to 90,000 um2.)

Partitions
----------

The taller front end has about 38 um of rows below its SRAMs instead of
22 um, which is where fe-17's worst paths had crossed under the SRAMs. fe-18
closed at global route with no overflow, against -71.4 ps for fe-17:

==========  ==========  ==========  ==========  ========
Stage       WNS (ps)    TNS (ps)    Hold (ps)   Overflow
==========  ==========  ==========  ==========  ========
placed      +1.3        0.0         -8.2        0
tree        -48.1       -1,213.5    -24.7       n/a
grt         +0.1        0.0         +0.1        0
final       +1.6        0.0         -3.1        n/a
==========  ==========  ==========  ==========  ========

Detailed routing took 60 iterations and left two M5 spacing violations at the
``clk`` pin, whose neighbours ``rst_n`` and ``rd_data[191]`` stand on the
minimum pitch while the tree builder had given the clock's root net a rule
of double spacing (CTS_NDR_0 doubles the spacing on M2 to M6 and keeps the
widths). The ECO stage now takes that rule off the root net, whose wires
already keep the default spacing. A first attempt routed the net again in
the ECO and stood at 466,599 violations at 30% of the first pass; it was
stopped. The front end's LEF and Liberty came out byte-identical after the
change.

The first full sign-off run of fe-18 failed four items, and each was fixed
in the flow before the next run:

==============  ===================================================  ==============================================
Item            First lines                                          Fix
==============  ===================================================  ==============================================
grid            3,050 supply pins on no net (feed-through chain)     final stage releases dont_touch cells around
                                                                     ``global_connect``
lvs             8 M2 shapes of the database missing from the GDS     ECO extracts in a session of its own, since
                                                                     extraction dropped the router's patches
slack           hold -2.0 ps at FF, re_data[32] and two more          capture-clock buffers one flavour faster
clocks          port skew 51.9 ps at SS (enable_q[0]), 6 of 1,246     clock buffers of late port registers one
                                                                     flavour faster
==============  ===================================================  ==============================================

Two attempts on the way failed. Swapping the RE inputs' BUFx2 for the delay
cell of the same width (HB2xp67) cured hold, but the next run found 10 open
and 6 shorted nets and 301 M2 corner-spacing markers: the delay cell's
output pin is shorter, so the router's vias missed it. Swapping a capture
register's flavour inside the loop over the timing paths crashed the timer;
the registers are now collected first. Run with the capture-clock swaps
before the port-register swaps, hold came back at -0.07 ps, so the order was
turned round and the swaps reach three buffers up the clock path. The last
run (``pdcch_fe_signoff.txt``) ended::

   SIGNOFF PASS pdcch_fe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

with +0.5 ps of setup and +1.2 ps of hold at the worst corner. Every stage of
fe-18 up to the route was run once; the flow's scripts changed afterwards
only in ways that cannot reach the front end (reports, settings that only the
top sets), so the stages' hashes were brought up to date without running
them again.

scorer-10 went through on the new height with no trouble: +24.0 ps and
+20.0 ps hold at global route, no overflow, no router violation, +42.8 ps
and +15.0 ps at the final stage. Its full sign-off run ended SIGNOFF PASS
(with ``--record``, since the wire length had moved 8% from the recorded
figure, which the first run failed as ``record``).

Top
---

top-21 placed the old netlist on the new outline, with rows still in the
west gap and the column channels. The placer pulled 1,100 of the lower
gathers' cells into those rows, beside the lower front ends' read pins, and
the quick global route overflowed M6 there by 1,474. Only the spine keeps
rows now, and a blockage keeps global placement out of the channels.

top-22 was stopped in global placement when the RTL with a copy of the
address generator's registers for each antenna landed (see *PDCCH candidate pre-screener*, section RTL freeze). top-23 placed that netlist. With
ideal clocks it met setup by 60.6 ps after placement repair, where top-21's
had -81.8 ps on the same paths from ``u_addr_gen.mode[1]`` to the gathers.
Its quick global route still had 567 overflow, 430 of it where the lower
front ends' pin escapes ran inside the partitions on M2 to M6 (capacity 0)
to reach the west gap and the column channel, because the 2.2 um row channel
had no room beside the pins. A scratch placement with a 5.04 um row channel
had none there and 363 in all, which is now the setting (top-24). What is
left lies at the top of the column channel, where ``u_fe1``'s first north
pins meet it.

top-23's tree stage reached -24.5 ps (TNS -168.8 ps) with hold at -27.3 ps,
against -278.1 ps for top-19. The register tree sat at 635 to 670 ps (5% to
95%) at SS and 376 to 404 ps at FF. Hold repair still took 4,002 buffers.
Before repair 4,197 endpoints were below the 20 ps margin, most of them
scan links between neighbouring flops, where no logic lies between Q and SI
and any positive skew needs a buffer. At FF the partitions' clock pins
spread from 158 to 203 ps, while they were within 4 ps at SS, because the
delay cells in front of the nearer pins speed up more at FF than the long
wire to the farthest one. Hold repair now leaves paths with less than 60 ps
of setup slack alone, so that global routing cannot turn its delay cells
into setup misses as in top-20.

top-24 used the 5 um row channel. Its tree stage read -70.7 ps, on the
single core reset register driving all five partitions' rst_n pins along the
spine (-70.7 ps to the scorer, -62.3 ps to ``u_fe1``), so each partition now
takes its own copy of that register (a post-freeze RTL change, six registers
kept apart in synthesis). top-25 and top-26 were stopped when the front
end's views changed. top-27 reached -2.1 ps (TNS -2.5 ps) and -15.7 ps of
hold at its tree stage, the best tree stage of the top so far, with 4,215
hold buffers. Its global route then read::

   worst slack max -84.0
   tns max -1641.3
   worst slack min -96.6
   Total          6978406       1067910           15.30%            15 / 21 / 723

The setup misses start at a gather's mode copy, which drove 55 loads through
one buffer (212 ps into its first gate). The hold miss is on ``cand_ready``
into the scorer, whose pin wants 83 ps of hold time at FF; the net was
dont_touch, as every port wired straight to a partition. All of the
overflow lay at the north-west corner of ``u_fe1``, in gcells inside the
partition where its first north pins meet the column channel.

For top-28, placement repair bounds fanout at 20, the M7 straps stop at the
upper front ends' pin columns (about 15% of those M7 tracks), and the
port-to-partition nets were opened to hold repair. The last was a mistake:
hold repair put ``cand_ready``'s delay cell in the spine's rows, 200 um from
the net, and its setup read -1,060.3 ps, and the RE streams into ``u_fe2``
-350 ps, so those nets are dont_touch again and ``cand_ready``'s hold stays
open. The strap change left the placement estimate's overflow at the corner
of ``u_fe1`` where it was (715), so the M7 tracks were not what it lacks.

top-29 ran with the final front-end views and was stopped in its tree
stage for top-30, which blocked M3 and M7 in the column channel so that
``u_fe3``'s buses would rise over ``u_fe1`` as ``u_fe2``'s rise over
``u_fe0``. The grid stage failed first (PDN-0179, pdngen needs M7 there to
join the channel's M6 straps), and with the blockage after pdngen the
placement route's overflow rose from 715 to 1,472: the feed-through streams
across the channel overflowed M6, and 557 still lay at the channel's top
corner. So the channel was not the path the corner's nets took. A probe of
top-23's placement route showed short nets of the spine's own cells on M2
along ``u_fe1``'s north edge at that corner, and top-31 keeps the spine's
lowest 4 um above the corner free of rows (a placement blockage over the
rows there left tap cells inside it, and detailed placement's check
stopped the first attempt). Its placement route left 358 overflow against
569 for top-28 (first pass 487 against 715), 222 of it still at the corner,
with -2.1 ps of setup on ideal clocks. Its tree stage met the clock budget
(clk 589.3 to 712.7 ps, spread 30.4 ps, partitions within 16.6 ps of the
median) and read -46.9 ps, TNS -491.5 ps and -13.8 ps of hold, with 4,208
hold buffers. Its route stage ended worse than top-27's::

   worst slack max -166.5
   tns max -7741.1
   worst slack min -41.0
   Total          7023021       1102911           15.70%            13 / 14 / 1190

The worst paths still start at ``u_addr_gen.gather_mode[0]`` and end in the
first gather's head and bundle registers, and all of the route's overflow
lies at the column channel's top corner again, so clearing the rows there
moved the placement estimate but not the route. The fanout bound did not
keep that gather's paths from growing between the tree and the route. Three
attempts at the corner (the straps, the channel's layers, the rows) have
not closed it. top-31's route guides put 146 nets through the corner's
gcells inside ``u_fe1``, mostly on M6 and M5: configuration buses and the
gathers' read data bound for ``u_fe1``'s first north pins, which begin
0.9 um from its west edge, and the feed-through stream from ``u_fe0``
(``thru0_data``), whose pins on ``u_fe1``'s west edge reach up to 1.6 um
below that corner. Both pin rows end at the same corner. A trial outside
the flow moved them apart (north pins from 2% of the edge, west pins up to
92% of the height, the front end built again to placement and the top
placed on its view) and left the corner as it was: 240 of 401 overflow in
the placement route, in the same gcells inside ``u_fe1`` within 2.5 um of
its west edge and 2 um of its north edge. So the pins are not the cause
either. The guides of the nets in those gcells show what is: spine nets
that run east and west (for example ``_32458_``, from x = 176.7 um to
214.3 um) drop from the spine's lowest gcells into the top 2 to 4 um of
``u_fe0`` and ``u_fe1`` on M4 and M6 where they cross the column channel's
top, that is, the horizontal tracks of the spine are short at x = 184 to
198 um, where everything between the spine's west half (register file,
address generator, the first and third gathers) and its east half (the
second and fourth gathers, the scorer's interface) must pass. The spine's
height, and with it its horizontal tracks, is what the corner lacks; the
next runs should test a taller spine or less traffic across that cut.

Revision B placed on top-31's flow (revb-3): -2.6 ps with ideal clocks and
479 overflow in the placement route's first pass, and the revision check
passes against top-31's placement::

   REVISIONS PASS: 1434 pins, 5 partitions and the keep-out as in revision A, outline 444.528 x 205.200 um

Not done yet: the top's detailed route on the new outline (no run has
reached global route without overflow, and P3 of *Design review* forbids
routing in detail before), its sign-off, IR drop and flat timing, and
revision B's tree, route and sign-off.
