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
==========  ============  =========  ========  ========  ========  ========  =======  ===========

Records
-------

* ``first_synthesis.rst``: cell counts of every level against the estimates,
  and what they do to the outline.
* ``pdcch_fe_placement.rst``: the front end's floating SRAM grid, its
  feed-through paths and its floorplan check.
* ``pdcch_scorer_placement.rst``: the scorer's size and placement.
* ``pdcch_placement.rst``: the top from the partitions' abstracts.
* ``scan_enable_and_top_rtl.rst``: scan_en held at 0 in placement, the top's
  RTL paths, and runs fe-4, scorer-3 and top-5.

Pictures
--------

``pdcch_fe_place.png``, ``pdcch_scorer_place.png`` and ``pdcch_place.png``
show each placed level, cells as outlines and the supply straps from M5 up.
