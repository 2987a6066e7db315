Front end through placement
===========================

Three runs of ``make pdcch_fe-place`` took the front end from its netlist to
``build/pdcch_fe/3_place.odb``. The RTL changed between them, so each started
from a new synthesis, and the front end's constraints changed between fe-1 and
fe-2. Timing is read at the slow corner with ideal clocks, scan
flops and clock gates in, 5% OCV and 30 ps of setup uncertainty. Hold is the
fast corner's before any hold repair.

Floorplan run: floating SRAM grid
---------------------------------

The first floorplan stopped in the power-grid stage::

    [WARNING PSM-0039] Unconnected instance u_bank0.u_macro/VDD at location (52.154um, 43.392um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

The SRAMs' own grid carried M5 and M6 straps. pdngen then cut the core
straps at the macros' halo, and the macros' straps were left as islands. We
took the straps out of the SRAM grid, so the core's M5 and M6 straps run on
over the macros and the SRAM grid only adds the M4 to M5 vias. Both nets
then passed ``check_power_grid`` (PSM-0040, all shapes connected).

Placement runs
--------------

========  ========  ==========  =========  =========  ========  ========  ===========
Run       Cells     Die (um)    WNS (ps)   TNS (ps)   Hold      Overflow  Area (um2)
========  ========  ==========  =========  =========  ========  ========  ===========
fe-1      33,083    219.8x64.8  -39.4      -1,473.7   -11.7     0         7,899 (57%)
fe-2      33,283    221.5x64.8  +2.0       0.0        -10.9     2 gcells  7,821 (56%)
fe-3      33,737    224.9x64.8  +6.2       0.0        -10.4     0         7,929 (56%)
========  ========  ==========  =========  =========  ========  ========  ===========

In fe-1 every failing path was the feed-through, for example::

    Startpoint: thru_in_data[223] (input port clocked by clk)
    Endpoint: thru_out_data[223] (output port clocked by clk)
    -39.4   slack (VIOLATED)

Its budget leaves 200 ps inside the partition, and the wire crosses 220 um
rather than the planned 142. Repair before detailed placement started from
-902 ps, set by the unbuffered scan_en net that reaches every SE pin, and left
the feed-through at -40 ps. With fe-2's RTL and constraints the
feed-through met its budget after repair, and the worst path moved inside
the logic.

The worst register-to-register paths of fe-3 meet timing with little to spare.
The three worst, with the number of cell stages on the path, are::

    +35.0 ps  20 stages  u_dmrs_delay.data[1][296] -> u_correlate.middle_q[0][10]
    +36.3 ps  21 stages  u_ingress.issue_data[145] -> u_energy.middle_q[0][88]
    +37.2 ps  16 stages  u_ingress.remaining[0]    -> u_gold.offset_1[8]

fe-2's global route reported an overflow of 1 in two gcells below the first
SRAM pair (x = 81.5 um, y = 0 to 16 um). fe-3 routed globally without
overflow. The SLVT share of fe-3 is 13.1% (LVT 27.6%, RVT 59.3%).

Checks
------

``make pdcch_fe-check`` passed on fe-2. Run on a copy of that database with
``u_bank2.u_macro`` turned to R90 and ``thru_out_data[5]`` moved to
y = 0.4 um, it failed as it should::

    FAIL  thru_out_data[5] at y = 0.416 um lies in the southern 5% of the east edge
    FAIL  thru_out_data[5] (M6, y = 0.416) is not level with thru_in_data[5] (M6, y = 7.824)
    FAIL  u_bank2.u_macro is not fixed in place
    FAIL  u_bank2.u_macro is in R90; an SRAM is never rotated and stands in R0 or MY
    floorplan check of pdcch_fe: 6 failed

``signoff run signoff/pdcch_fe.toml --early`` on fe-2's placed database gave::

    PASS  placement    2 of 2 items passed, 5 s
    PASS  exceptions   3 of 3 items passed, 50 s
    PASS  constrained  19 of 19 items passed, 50 s
    PASS  sdc          20 of 20 items passed, 52 s
    SIGNOFF PARTIAL pdcch_fe (not signed off): 5 passed

Not done at this stage: scan chains are not stitched (SI takes the flop's
own QN), hold is not repaired, and there is no clock tree, so the figures are
pre-CTS and the SRAM timing rests on its typical-only view.
