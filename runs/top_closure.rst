Top closure on the 444.5 x 221.4 um outline
===========================================

Runs top-32 to top-35 and revb-4 to revb-5, with eight threads for the top
and six or seven for revision B.

The corner of the column channel
--------------------------------

Every global route on the 216 um outline overflowed at the top of the
column channel between ``u_fe0`` and ``u_fe1`` (723 in top-27, 1,190 in
top-31). A census of top-31's route guides across x = 185 um counted
1,386 nets in the spine's height. The overflow report put 497 of its 1,052
overflowed tracks in gcells of zero capacity inside the partitions' top
edges and the channel, and the rest one track over in nearly every gcell of
the spine from x = 170 to 200 um. The spine's cells were 72% of its free
area at global placement.

Two changes were made for top-32. The die grew to 221.4 um, the tallest
height within the die-area goal whose 5% strip (11.07 um) is a whole number
of rows, which gives the spine 42.1 um and 14% more horizontal tracks. The
scorer's clock branch got rows of its own, a band of seven rows east of the
keep-out along the spine's bottom to 8 um past the scorer's clock pin (in
top-31 the branch buffer stood in the spine and drove 126 ps of wire at FF
into the pin). Global placement still raised its density to a uniform 0.67,
and top-32's placement route kept 186 overflow, 90 of them at the channel's
corner and 90 in a row of gcells across the scorer. The second group was a
single net: the tie cell of ``u_fe1``'s ``thru_out_ready`` had gone into
rows that top-32 had opened in the east gap for ``cand_ready``'s delay cells,
and its wire crossed the scorer.

The corner's nets were then listed one by one. Most of them were tie nets:
the feed-through inputs of ``u_fe1`` and ``u_fe3`` are tied off at the top,
304 pins on each one's west edge, and each had its own tie cell in the
spine, so 608 wires ran down the column channel, all through its top
corner::

   288 u_fe3/thru_in_data      288 u_fe1/thru_in_data
     9 u_fe3/thru_in_prb         9 u_fe1/thru_in_prb
     4 u_fe3/thru_in_symbol      4 u_fe1/thru_in_symbol

top-34 gives the channel's east 7.56 um beside those two front ends rows
for their tie cells. Global placement is kept out of them by blockages that
it releases, and then moves each tie cell whose only load is a pin on such a
strip's edge next to that pin; detailed placement legalizes it into the
strip. top-33 kept the east gap's rows under a blockage until the tree
stage, and detailed placement's check stopped on the gap's end cells inside
it, so the gap's blockage left the end cells out; top-34 then ran with both.

========  ===========================  =================  ==============
Run       Change                       Placement route    Setup, ideal
========  ===========================  =================  ==============
top-31    216 um die                   358                -2.1 ps
top-32    221.4 um die, scorer band    186 (report)       -4.7 ps
top-34    tie strips                   0                  -2.6 ps
========  ===========================  =================  ==============

top-34's tree stage read -13.0 ps and -5.8 ps of hold. Its global route had
no overflow in either pass, and its routing demand fell from 1,102,911 to
910,599 against top-31. Its timing after the route's repairs was::

   worst slack max -101.7
   tns max -2020.1
   worst slack min -10.4

Two causes were read from the paths. First, ``cand_ready`` now had two
delay cells that the tree stage's hold repair had put on it (the net was
opened to hold repair in top-34, with rows beside the pin), and its setup
was -111.7 ps. Without them its hold at FF read +62 ps, since the scorer's
clock pin now arrived at 204 ps at FF against 315.7 ps in top-31: the band
had cured what the delay cells were meant for. The net is dont_touch again
and the east gap has no rows. Second, thirteen paths from
``u_addr_gen.phase`` to the read addresses carried hold cells (HB4xp67 of
130 and 227 ps) that the route's repair had judged on placement parasitics,
because the top's repairs between global routes read placement parasitics
(a setting kept from run top-15, when an incremental route took 20 minutes
under overflow). Its repair read +0.1 ps before hold repair and -47.2 ps
after it, and the route of its own changes took that to -101.7 ps. With no
overflow the global route takes 14 s, so top-35 repairs on incremental
routes.
