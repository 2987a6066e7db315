Scorer through placement
========================

Two runs of ``make pdcch_scorer-place``, each from a new synthesis of the RTL
as it stood, gave the figures below (slow corner, ideal clocks, scan flops and
clock gates in, 5% OCV, 30 ps uncertainty; hold at the fast corner before
hold repair).

==========  ========  ===========  ========  ========  ======  ========  ===========
Run         Cells     Die (um)     WNS (ps)  TNS (ps)  Hold    Overflow  Area (um2)
==========  ========  ===========  ========  ========  ======  ========  ===========
scorer-1    19,811    67.2x131.76  +6.7      0.0       -9.9    0         4,522 (52%)
scorer-2    22,045    71.5x131.76  +1.6      0.0       -9.9    0         4,816 (52%)
==========  ========  ===========  ========  ========  ======  ========  ===========

The scorer is sized at 52% from its synthesized area and the height of both
rows of front ends (131.76 um, 488 rows), so it grew from the planned 48 um to
71.5 um wide as its RTL filled in. Its two SRAMs stand mirrored against the
west edge, pins facing the logic, the upper one 10.8 um below the north edge
where the statistics come in::

    u_bank0.u_macro                          MY        0.540   78.384
    u_bank1.u_macro                          MY        0.540   31.008

Global routing used M4 to M6 lightly (M2 24%, M3 38%, M4 3%), so there is room
to tighten the scorer later. The SLVT share of scorer-2 is 15.0%.

Not done at this stage: chains are not stitched, hold is not repaired and
there is no clock tree.
