Placement with scan_en held, and the top's RTL paths
=====================================================

Run top-4 missed 1 GHz by 555 ps at placement. Most failing endpoints were SE
pins and the partitions' ``scan_en`` pins, timed at 1 GHz from the north pin
across the 536 um die (worst ``u_scorer/scan_en``, -456 ps), because the flow
left ``scan_en`` free so that shift paths would get hold repair. In the
functional mode that sign-off times, ``scan_en`` is 0 by case analysis, so
these paths decided nothing and only cost buffers. The flow now holds it at 0
during placement as well (``SDC_FREE_SCAN_ENABLE = 0``), and the shift paths
are left to a shift-mode repair after the clock tree.

The real misses were in the top's RTL::

    -291.6 ps  30 stages  u_axi_slave.rd_addr[1] -> u_regfile.rd_data[3]
    -266.0 ps  29 stages  u_axi_slave.rd_addr[0] -> u_regfile.rd_data[1]

followed by the combiner's ``stat_data`` and the gathers' ``bundle_i``. The
register file took the address from an ``axi_clk`` register and decoded it
through the whole read multiplexer into a ``clk`` register in one period. It
now takes the request into a ``clk`` register first and picks the word over
two more cycles, so a read answers three cycles later. The gathers' residual
and data sums and the bundle sums are formed in carry-save form, and the
combiner finishes the residual and data sums in the otherwise idle cycle 8, so
the gather latency stays at 11 cycles. The bench and mutants passed unchanged
on the new RTL (commit dc0edf9, sign-off run of 21:05).

Runs
----

============  ============  ==========  ========  ========  =========  ===========
Run           Level         Stage       WNS (ps)  TNS (ps)  Hold (ps)  Overflow
============  ============  ==========  ========  ========  =========  ===========
fe-3          pdcch_fe      placed      +6.2      0.0       -10.4      0
fe-4          pdcch_fe      placed      +1.4      0.0       -11.2      0
scorer-2      pdcch_scorer  placed      +1.6      0.0       -9.9       0
scorer-3      pdcch_scorer  placed      +130.0    0.0       -12.5      0
top-4         pdcch         placed      -555.2    -112,279  -10.0      yes
top-5         pdcch         placed      -4.8      -11.2     -10.0      see below
============  ============  ==========  ========  ========  =========  ===========

fe-4 and scorer-3 were synthesized from the RTL with ``LIST_DEPTH`` 8 and the
scorer's data-energy field. scorer-3's worst path is now in the hashing
(``u_hash.pair_level[1]`` to ``u_hash.g_space[1].g_level[4].entries[1]``), and
the ranked list is no longer near the limit at this depth. fe-4's worst path
is the ingress ready (``re_valid`` to ``u_ingress.re_ready``).

top-5 ran with the same exploratory SDC as top-4, which holds the partitions'
ten ``scan_out`` ports at 0 and clocks the two reset pins, because the flow's
landing check stops on those twelve unconstrained endpoints until the chains
are stitched. Its repair before detailed placement reported::

    0*    ...  -93.622   ...  u_combiner.res_half\[3\]\[16\]$_DFFE_PP_/D
    final ...   -2.779   ...  u_combiner.stat_data\[22\]$_SDFFCE_PP1P_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.

with two endpoints left in the combiner's statistic register. After detailed
placement the reports give::

    worst slack max -4.8
    tns max -11.2
    worst slack min -10.0
    Vt L   16644 cells  38.0%
    Vt R   22324 cells  51.0%
    Vt SL   4830 cells  11.0%

so the top is within the 50 ps that the trial netlist allows. The new RTL
synthesized to 36,451 cells of the top's own (28,877 in top-4). Where the 7,574
cells went was not broken down yet. It puts the top further above its locked
ceiling of 26,000. The global-route
congestion estimate after it was still in its extra iterations (extra
iteration 20 of 50 at 21:43), which means overflow, when this record was
written, so top-5's overflow is not known. The same run warns
``[WARNING GRT-0041] Net VSS has wires/vias outside die area``, which the
power grid must answer before routing.
