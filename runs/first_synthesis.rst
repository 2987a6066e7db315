First synthesis of every level
==============================

Each level was synthesized by ``make <level>-synth`` (ORFS synthesis with the
project's ``flow/synth.tcl``, slow corner, ``ASAP7_USE_VT = LVT RVT SLVT``,
empty ``ADDER_MAP_FILE``, ``SYNTH_ARGS = -noabc``, DFFHQx4 not used, clock
gates inferred as ``ICGx2_ASAP7_75t_L`` for groups of four flops or more).
The RTL was the state of ``rtl/`` at the time of the run and was still being
written, so these counts are a first reading and not the final size.

Cell counts
-----------

Counts are Yosys's, from ``build/<level>/reports/synth_stat.txt``, without
scan, taps and repair buffers.

==============  ========  ========  ======  ===========  =============  ==========
Level           Estimate  Cells     Flops   Clock gates  Area (um2)     SLVT share
==============  ========  ========  ======  ===========  =============  ==========
pdcch_fe        21,000    33,083    4,761   62           4,392 + SRAMs  24%
pdcch_scorer    19,000    19,811    3,331   67           2,728 + SRAMs  20%
pdcch (own)     13,000    30,258    4,788   38           4,141          n/a
==============  ========  ========  ======  ===========  =============  ==========

The front end comes out 58% over its estimate and the top's own logic 2.3
times over. The top also passes the locked ceiling of 26,000 cells, which
sign-off's size check will fail. Later syntheses, as the RTL filled in, gave
33,737 cells for the front end, 22,045 for the scorer and 28,877 for the top,
so the excess is not an artefact of one snapshot.

What it does to the floorplan
-----------------------------

The flow sizes each partition from its synthesized area at the starting
utilization, flops counted at the area of their scan twins. At 54% and the
fixed height of 64.8 um the front end becomes 224 x 64.8 um instead of the
planned 142 x 64, and the scorer at 52% and 131.76 um becomes 66.6 um wide
instead of 48. The top's width follows the partitions, so the die grows from
about 346 to about 530 um while its height stays 172.8 um. The outline is then
about three times as wide as tall, against the plan's two.

LIST_DEPTH
----------

Each list entry costs about 250 cells in the scorer, so the accepted range of
8 to 24 moves the total by about 4,000 cells around a design that synthesized
at about 4 x 33,700 + 22,000 + 28,900 = 185,700 cells against the planned
116,000. The depth nearest the plan is therefore 8, and it is set in
``rtl/pdcch_pkg.sv`` (commit c1d2b78). The remaining excess has two causes
that no depth changes: the front end's 24 squarings of 12-bit values for the
data-RE and DMRS energies with about 1,300 flops of alignment delay, and the
top's gather and combiner (four gathers of about 2,400 cells and twelve
squarers of about 700). Neither is padding. The corrected planned sizes are
the counts in the table, and the top's count is above its locked ceiling of
26,000, which stays open until the combiner is reduced.
