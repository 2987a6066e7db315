Partition interfaces
====================

The top level ``pdcch`` holds four copies of the front end (``u_fe0`` to
``u_fe3``, one per antenna, ``u_feN`` taking stream ``N``) and one scorer
(``u_scorer``). Every partition port is driven from a register on one side and
captured by a register on the other, unless this page says otherwise, and every
partition port is on ``clk``. The partitions' ``rst_n`` is a synchronous,
active-low reset from a register in the top.

Front end ``pdcch_fe``
----------------------

RE stream and feed-through
~~~~~~~~~~~~~~~~~~~~~~~~~~

``re_*`` is the antenna's own stream with the protocol of the top's ``reN_*``
ports. ``u_fe0`` takes stream 0 on ``re_*`` and carries stream 1 on
``thru_in_*`` to ``thru_out_*``, which feed ``u_fe1``'s ``re_*``. ``u_fe2``
does the same for streams 2 and 3. The feed-through is wire:
``thru_out_* = thru_in_*`` and ``thru_in_ready = thru_out_ready``, with
buffers only where slew and timing need them. In ``u_fe1`` and ``u_fe3`` the
feed-through inputs are tied to 0 and its outputs are left open.

``re_ready`` comes from a register, so the ingress holds a two-entry skid
buffer.

Slot control
~~~~~~~~~~~~

==================  ====  ====================================================
Port                Dir   Meaning
==================  ====  ====================================================
``slot_start``      in    one-cycle pulse: a slot starts; every ``cfg_*`` input
                          is valid from this cycle and stays unchanged until
                          the next ``slot_start``
``slot_next``       in    tag of the next strobe's slot
``slot_hold``       in    bit ``t``: REGs with tag ``t`` are held (their slot is
                          the next one, pending, or started and not yet taken
                          here)
``slot_active``     in    bit ``t``: REGs with tag ``t`` belong to the active
                          slot; at most one bit is set
``intake_close``    in    one-cycle pulse: close the slot's intake now
``intake_done``     out   the intake is closed (every enabled CORESET complete,
                          or ``intake_close`` seen) and every accepted REG of
                          the slot has been written; low from the cycle after
                          ``slot_start``
``coreset_done``    out   bit ``c``: CORESET ``c`` is enabled and all its
                          ``N_REG`` REGs were written in this slot; cleared by
                          ``slot_start``
==================  ====  ====================================================

After a reset no slot is active, ``intake_done`` is 1 and ``coreset_done`` is 0.

The slot controller drives ``slot_next``, ``slot_hold`` and ``slot_active``
from its own registers through a few gates, and the front end registers them
once. They count a strobe from the cycle after the edge that samples it, so a
REG accepted at the second edge after a strobe meets its tag's new state. The
starting slot's tag stays held until the second cycle after ``slot_start``,
when the front end takes the slot, and only then becomes active. A front end
marks an entry of its input buffer stale when ``slot_next`` moves onto the
entry's tag, and drops it.

Configuration
~~~~~~~~~~~~~

CORESET ``c`` occupies field ``c`` of each ``cfg_*`` bus (bits ``w*c+w-1:w*c``).
Besides the register fields the top supplies four derived values, computed
at slot start: ``cfg_reg_count`` (``N_REG``), ``cfg_bundles`` (``N = N_REG / L``),
``cfg_columns`` (``C = N / R``) and ``cfg_shift`` (``n_shift mod N``). For a
non-interleaved CORESET the last three hold ``N_REG / 6``, ``N_REG / 6`` and 0.
``cfg_bundle`` and ``cfg_rows`` use the register codes (0: 2, 1: 3, 2: 6).

Gather reads
~~~~~~~~~~~~

The top drives ``rd_enable``, ``rd_addr`` (bank ``b`` in bits ``8b+7:8b``) and
``rd_lane`` (lane ``t`` selects the bank in bits ``2t+1:2t``) from its address
register in cycle 0. Every front end has its own copy of that register, so
the four see the same values from four registers. The front end registers
them (cycle 1), the SRAMs sample the address at the start of cycle 2, and the
read data are registered with the lane select applied, so ``rd_data`` (lane
``t`` in bits ``64t+63:64t``) holds the words in cycle 3. Lanes whose bank was
not enabled read 0. The top reads only while every front end shows
``intake_done``, so reads and writes never meet.

Scorer ``pdcch_scorer``
-----------------------

==================  ====  ====================================================
Port                Dir   Meaning
==================  ====  ====================================================
``stat_valid``      in    a CCE statistic: ``stat_cce`` is the CCE index and
                          ``stat_data`` the statistic of the interface
                          specification; ``stat_last`` marks the pass's last CCE
``pass_start``      in    one-cycle pulse before a pass's first statistic, with
                          ``pass_coreset``; the scorer takes a free bank for it
``bank_free``       out   a bank is free for a new pass
``slot_start``      in    one-cycle pulse: a slot starts; the ``cfg_*`` inputs
                          are valid from this cycle until the next one; the list
                          is cleared
``slot_close``      in    one-cycle pulse: the slot's last pass has been sent
                          (or it has none); once the last walk has ended the list
                          is forwarded
``slot_done``       out   one-cycle pulse when the last descriptor is accepted
==================  ====  ====================================================

The top raises ``pass_start`` only while ``bank_free`` is high, at least two
cycles after the previous ``pass_start`` and after the previous pass's
``stat_last``. Statistics of one pass arrive in CCE order, at most one per
cycle. ``cfg_cs_cces`` holds ``N_CCE`` of each CORESET. The search-space fields
hold, for space ``s``, the ``SS_CFG``, ``SS_RNTI`` and ``SS_CANDS`` fields of the
register map (``cfg_ss_cands`` bits ``20s+19:20s``).

The candidate port ``cand_*`` is the top's own, driven by the scorer from
registers.

Scan
----

In the RTL every ``scan_out`` is 0. Chains are inserted in the flow. The top's
``scan_in`` and ``scan_out`` bits ``2N+1:2N`` belong to ``u_feN``, bits 9:8 to
``u_scorer``, bits 14:10 to the top's ``clk`` registers and bit 15 to its
``axi_clk`` registers.

Hand-off
--------

This section is for a chip team that integrates either revision of
``pdcch``. Both revisions are the same netlist with the same constraints and
the same signal pins. Revision B only gives up the southern strip. The
partitions are signed off (runs fe-18 and scorer-10). The top's latest
finished runs are top-45 (revision A, SIGNOFF OPEN on two ``tool:`` rows)
and revb-16 (revision B, SIGNOFF OPEN on those rows and on four slew pins)
(``runs/top_closure.rst``; section Known limits), and each figure
below names its run or the file of the flow it comes from.

Pins
~~~~

The pins are listed bus by bus, edge by edge, in *Top-level pins, revision A*
and *Top-level pins, revision B*. ``make pin-tables`` writes both from the
floorplan databases, since pins do not move after the floorplan. Every signal
row of the two tables is the same. The revision check
(``scripts/compare_revisions.tcl``, which ``make signoff`` runs) passed on
the two floorplans that the tables were generated from, and again on the
final databases of top-43 and revb-13, and of top-45 with revb-15 and revb-16, with the
same line::

   REVISIONS PASS: 1434 pins, 5 partitions and the keep-out as in revision A, outline 444.528 x 210.330 um

=====  =====  ==========================================  ===========  ==========================
Edge   Pins   Ports                                       Layers       Along the edge (um)
=====  =====  ==========================================  ===========  ==========================
west   1,220  RE streams 0 and 1                          0 on M4,     101.904 to 177.552
                                                          1 on M6
west          RE streams 2 and 3                          2 on M4,     15.312 to 90.960
                                                          3 on M6
north  144    clocks, resets, AXI4-Lite, ``irq``, scan    M5 and M3    45.612 to 238.869
east   68     candidate port                              M6 and M4    61.692 to 125.820
east          ``slot_strobe``                             M4           205.884
south  0
=====  =====  ==========================================  ===========  ==========================

Each RE pin is level with the front-end pin that it feeds, and each
candidate pin with the scorer's own pin (``flow/pdcch/pins.txt``), so two
streams interleave on the same stretch of the west edge, one on each layer.
No pin lies in the southern 11.07 um of the west or east edge, and the north
pins end 12.8 um west of the keep-out.

Clocks
~~~~~~

``clk`` runs at 1 GHz and clocks everything but the AXI4-Lite slave.
``axi_clk`` runs at 500 MHz and must be ``clk`` divided by two outside the
block, with rising edges aligned at the pins. The constraints time the two
together, so paths between them are ordinary synchronous paths and there is
no synchronizer between the domains. In scan shift both pins run at 100 MHz.

Clock latency and skew are measured as *PDCCH pre-screener timing*, section
Clock budget, describes. The partitions' figures are their registers' clock
arrival at SS, extracted:

================  ==================  ==================  ==================
Level             Run                 Registers (ps)      5% to 95% (ps)
================  ==================  ==================  ==================
``pdcch_fe``      fe-18, final        277.7 to 349.1      289.0 to 317.3
``pdcch_scorer``  scorer-10, final    245.4 to 290.2      249.0 to 269.2
``pdcch``, clk     top-45, final       568.9 to 734.8      580.7 to 624.0
``pdcch``,        top-45, final       595.9 to 624.3      596.1 to 617.6
axi_clk
================  ==================  ==================  ==================

The top's budget (``flow/pdcch/clock_budget.txt``) is a latest register of
720 ps and a 5% to 95% spread of 45 ps on both clocks, with every partition's
registers within 20 ps of the top's median. The partitions' registers lie
from 7.9 ps before (``u_scorer``) to 12.2 ps after (``u_fe0``) the median
on top-45's final database, within that window, with their clock pins at
265.9 to 315.9 ps (``make signoff`` runs the report); on revb-16's from
-19.8 to +16.5 ps, within it too. Two of top-45's registers arrive at
734.8 ps and one of revb-16's at 776.5 ps, over the latest-register
budget (``runs/own_measurements.rst``). The top's sign-off holds the port registers within
50 ps of their clock's mean. A lower front end's clock pin is reached from
the spine over 86 um of M7, and its edge there is slower than an upper
one's (``u_fe2`` 136.4 ps at SS on top-42, against 31.4 ps for ``u_fe0``);
the views give the partitions' insertion delay over that edge (section
Partition views).

Input and output budgets
~~~~~~~~~~~~~~~~~~~~~~~~

These are the functional mode's delays (``flow/constraints/pdcch_func.sdc``).
Every delay counts from the mean arrival of its clock at the block's
registers, not from the clock pin, so the chip's tree must bring the outside
registers' edges in step with that mean. Every minimum delay is 0. The
constraints drive every input with ``BUFx4_ASAP7_75t_R`` and load every output
with 10 fF (``flow/constraints/common.tcl``).

=====================================================  ===========  =========  ==========
Ports                                                  Clock        Input      Output
=====================================================  ===========  =========  ==========
``reN_valid``, ``reN_data``, ``reN_symbol``,           ``clk``      450 ps
``reN_prb``, ``reN_slot``
``reN_ready``                                          ``clk``                 450 ps
``slot_strobe``                                        ``clk``      400 ps
``cand_ready``                                         ``clk``      500 ps
``cand_valid``, ``cand_desc``, ``cand_last``           ``clk``                 500 ps
AXI4-Lite inputs (``s_axi_*``)                         ``axi_clk``  1000 ps
AXI4-Lite outputs (``s_axi_*``)                        ``axi_clk``             1000 ps
``irq``                                                ``clk``                 500 ps
``scan_in[14:0]``, ``scan_out[14:0]``                  ``clk``      200 ps     200 ps
``scan_in[15]``, ``scan_out[15]``                      ``axi_clk``  200 ps     200 ps
=====================================================  ===========  =========  ==========

The resets have no budget. Each is bounded instead to one period of its clock
from the pin to the first synchronizer stage (1000 ps for ``rst_n``, 2000 ps
for ``axi_rst_n``), with no hold check, and ``scan_en`` is held at 0. In scan
shift (``flow/constraints/pdcch_shift.sdc``) every port but the clocks and
resets gets 2000 ps each way on the clock of its function, and ``scan_en`` is
held at 1.

Resets
~~~~~~

``rst_n`` resets the core and ``axi_rst_n`` the AXI4-Lite slave. Both are
active low and asynchronous at the pins, and each enters a two-flop
synchronizer on its own clock (``pdcch_reset_sync``). Every register has a
synchronous reset, and each partition takes its own registered copy of the
core reset from the top. ``rst_n`` must be held low for at least 8 ``clk``
cycles and ``axi_rst_n`` for at least 4 ``axi_clk`` cycles. What each reset
alone does at the ports is in *PDCCH pre-screener interface*, section Clocks
and resets.

Scan chains
~~~~~~~~~~~

There are 16 chains, from ``scan_in[i]`` to ``scan_out[i]`` on the north
edge, with ``scan_en`` as the common shift enable. A chain never mixes the
two clocks, so it needs no lockup latch. The scan flops have only an inverted
output, so a chain of odd parity delivers its pattern inverted. The lengths
below come from ``scripts/scan_chains.py``, run on a netlist written from the
top's global placement on this outline with the final netlists of fe-18 and
scorer-10. The top's own chains are cut into strips of equal count after
global placement (``flow/scripts/stitch.tcl``), and each synchronizer's first
stage joins the strip of its second, so their lengths and parities can move by
a flop when the top is placed again. Revision B does not stitch by its own
placement: it takes revision A's chains flop for flop, as
``flow/scripts/scan_order.tcl`` traces them in revision A's placed database,
so both revisions have the same chains, lengths and parities (run top-42's
chains, read back from its database, have the lengths below).

=======  ===========  ==================================  ==========  ======
Chains   Clock        Flops of                            Length      Parity
=======  ===========  ==================================  ==========  ======
2N       ``clk``      ``u_feN`` (N = 0 to 3)              2,473       odd
2N + 1   ``clk``      ``u_feN``                           2,472       even
8        ``clk``      ``u_scorer``                        1,837       odd
9        ``clk``      ``u_scorer``                        1,836       even
10       ``clk``      the top                             1,057       odd
11       ``clk``      the top                             1,056       even
12, 13   ``clk``      the top                             1,056       even
14       ``clk``      the top                             1,055       odd
15       ``axi_clk``  the top (AXI4-Lite slave)           93          odd
=======  ===========  ==================================  ==========  ======

Shift runs at 100 MHz (10 ns) on both clock pins with aligned edges, with
``scan_en`` at 1, which also opens every clock gate through its test enable
(``flow/constraints/pdcch_shift.sdc``). The trace above was run for this
hand-off. The shift simulation through every chain (``scripts/scan_shift.sh``)
and the four-state reset check pass on the final netlists of both revisions
(top-43 and revb-13, and again top-45, revb-15 and revb-16, with fe-18's and
scorer-10's).

Power
~~~~~

The block has one supply domain, with the rails ``VDD`` and ``VSS``. The
flip-chip bumps stand on M9 at the same coordinates in both revisions
(``flow/pdcch/config.mk``, 16 um pads):

======  ============================================  ==========================  =====
Rail    Columns, x (um)                               Rows, y (um)                Bumps
======  ============================================  ==========================  =====
VDD     17.84, then every 50 um to 417.84 (9)         41.2, 91.2, 141.2, 191.2    36
VSS     42.84, then every 50 um to 392.84 (8)         41.2, 91.2, 141.2, 191.2    32
======  ============================================  ==========================  =====

The grid (``flow/pdcch/pdn.tcl``) has these straps, each layer carrying both
rails:

======  ==========  ==========  ==========  ==============================================
Layer   Direction   Width (um)  Pitch (um)  Notes
======  ==========  ==========  ==========  ==============================================
M1, M2  along rows  0.018       0.54        rails of the top's own rows, in the spine only
M5      vertical    0.12        5.4         outside the partitions
M6      horizontal  0.288       5.4         outside the partitions, and not west or east of
                                            them, where the M6 pins lie
M7      vertical    0.544       10.8        over everything and joined to the partitions'
                                            M6 grids; over the upper front ends' north pin
                                            columns only one pair in a window every 32.4 um
M8      horizontal  2.0         10.8
M9      vertical    2.0         50          two straps under every bump column, 4 um each
                                            side of its centre
======  ==========  ==========  ==========  ==============================================

Horizontal straps are placed from y = 0, so they stand at the same heights in
both revisions. The specification's limit on static IR drop, 3% per rail, is
split as 2% for the top and 1% inside each partition (*PDCCH candidate
pre-screener*, section Power and IR drop). Both partitions pass sign-off's IR
check (fe-18 and scorer-10), with 26.98 mW for each front end and 7.88 mW for
the scorer at the workload's activity (the power figures of those sign-off
runs, estimates because the SRAM view is typical only). The whole block
draws 124.7 mW at that activity (top-45's sign-off). Sign-off's IR check
loads each partition as one instance whose current enters at its centre;
on top-45 it read 2.61% on VDD there, over the top's 2%. The project's own
check (``scripts/ir_partitions.tcl``, ``make ir-check``) spreads each
partition's power over its M6 pin stripes and read 1.45% (VDD) and 1.19%
(VSS) on the same database, the worst at the top's own clock buffers below
the north edge; a chip team that models the partitions as distributed
loads should find the latter.

Keep-out, strip and revision B
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The keep-out for the modem's process and thermal monitor is 30 x 30 um on the
north edge, from (251.717, 191.4) to (281.717, 221.4) um in both revisions,
centred at 60% of the width. The top places no cell there and routes nothing
on M1 to M4, which are left to the monitor. Above M4 the top's signals and
straps run over it.

The southern strip is 11.07 um high (5% of revision A's height, 41 rows). The
south edge abuts the PDSCH channel estimator and has no pins in either
revision.

==========================  ===========================================  ===========================
Item                        Revision A                                   Revision B
==========================  ===========================================  ===========================
die                         (0, 0) to (444.528, 221.4) um, 2.008 to 1,   (0, 11.07) to (444.528,
                            98,418 um2                                   221.4) um, 2.113 to 1,
                                                                         93,498 um2
strip                       inside the die, with no cell, row or pin,    ceded to the PDSCH channel
                            but crossed by straps of M5 to M9            estimator
partitions, pins, keep-out  as listed                                    unchanged
bumps and tracks            as listed                                    unchanged
straps                      as listed                                    unchanged, cut at the new
                                                                         south edge
netlist and constraints     synthesized from the RTL                     revision A's netlist (a
                                                                         copy) and SDC files
flow settings               ``flow/pdcch``                               ``flow/pdcch_revb``
==========================  ===========================================  ===========================

Revision B's pin order gives the strobe's place as fractions of its shorter
east edge, chosen so that it lands at revision A's coordinate. It takes
revision A's scan chains flop for flop (section Scan chains). Its latest
run, revb-16, is routed and signed off on pending rows (section Known
limits): its ``frozen`` check keeps
revision A's logic and ports (against top-45's final netlist) and its pins
and pin order (against top-45's final database), and ``equiv`` holds its
netlist to revision A's synthesized one. What it cost against revision A
(top-45), from sign-off and the project's own checks on both final
databases (``runs/own_measurements.rst``):

=============================  ===================  ===================
Item                           Revision A (top-45)  Revision B (revb-16)
=============================  ===================  ===================
utilization of the top         74.4%                78.3%
placed cells, fill aside       47,643               47,532
repair / hold buffers          4,269 / 5,247        4,473 / 4,970
global route's wire            608,803 um           658,097 um
setup / hold at sign-off       +9.75 / +3.4 ps      +0.19 / +10.4 ps
slew at SS                     passes               four pins over
``clk`` spread, 5% to 95%      43.3 ps              39.8 ps
partitions from the median     -7.9 to +12.2 ps     -19.8 to +16.5 ps
IR, sign-off / spread check    2.61% / 1.45%        2.68% / 1.44%
=============================  ===================  ===================

Revision B is placed, clocked and routed anew on its own die from revision
A's netlist and chains. Its rows, partitions, pins and keep-out are revision
A's (the strip held no row in revision A), so the differences are the
placer's, the tree builder's and the router's own: its global route had no
overflow either (revb-14), its global route's wire is 8.1% longer, and its
setup slack is thinner. Its ECO made the scorer's and ``u_fe2``'s clock
branches a drive smaller for hold at their inputs, and sized up two
drivers of partition inputs; the four pins still over their slew limit
are driven by the lower front ends' own outputs.

Known limits
~~~~~~~~~~~~

The block is not signed off at its top level. Both partitions are (fe-18
and scorer-10, SIGNOFF PASS). Every row of ``signoff/pending`` concerns the
top, with the figures of top-45's sign-off (SIGNOFF OPEN, 27 checks passed)
for revision A and of revb-16's (SIGNOFF OPEN, 28 checks passed) for
revision B:

==========================  =========================================================================
Row                         Figure and cause
==========================  =========================================================================
``pdcch:ir``                ``tool:`` VDD 2.61% at ``u_fe2``'s centre, where sign-off draws each
                            partition's whole current; 1.45% and 1.19% with the current spread over
                            the partitions' pins (the project's check), against the top's 2%
``pdcch:electrical``        ``tool:`` the 1,295 ports wired straight to partition pins, whose
                            buffers lie inside the partitions; slew, capacitance and fanout pass
``pdcch_revb:ir``           ``tool:`` as revision A's, 2.68% on VDD; 1.25% and 1.44% spread
``pdcch_revb:electrical``   four top cells' inputs over 320 ps at SS (worst 348.6 ps), each the
                            first buffer behind a lower front end's read-data output, which the
                            top reaches only over the column channel; and the same ``tool:`` item
==========================  =========================================================================

revb-15 (the ECO before revb-16's) missed hold by 1.1 ps at FF on the
input ``cand_ready`` into ``u_scorer`` and slew on two partition inputs;
revb-16 mends both (*Design review*, row P15).

Other limits measured by the project: flat timing across the hierarchy on
top-45, with the port budgets counted from sign-off's own reference
register, reads -16.6 ps (setup, SS) and -7.7 ps (hold, FF) at ``u_fe2``'s
inputs, which sign-off passes on the partitions' views (section Partition
views, ``runs/top_closure.rst``); both revisions miss the
project's latest-register budget (734.8 and 776.5 ps against 720 ps).

Rows of *Design review* that are still open: P8 and R11 (IR drop of the
top, on its ``tool:`` row), P11 (the latest register), P12 (flat timing
against the views), P16 (the top's synthesized net names vary from run to
run, so its layout differs between builds) and P17 (the release build's
short on the feed-through bus from ``u_fe0`` to ``u_fe1``).

The testbench leaves three points unreached and two mutants surviving, both
listed in *Top-level testbench*:

==========================================  ==================================================
Item                                        Reason
==========================================  ==================================================
``pdcch_gather.sv``, lines 43 and 44        the saturation of a bundle sum, which 12-bit REs
                                            cannot reach
``pdcch_slot_ctrl.sv``, line 273            ``default`` of a phase register that holds only
                                            its named codes
mutant ``pdcch_addr_gen.sv:120``            every pass starts a cycle earlier in the same
                                            order, and the specification gives no
                                            cycle-exact pass start
mutant ``pdcch_fe.sv:147`` (``u_fe0``)      the configuration is loaded in every cycle, which
                                            changes nothing while the top holds it stable
==========================================  ==================================================

Partition views
~~~~~~~~~~~~~~~

The partitions' Liberty views are written by ``write_timing_model``, one
corner a session (``flow/scripts/abstract.tcl``), from an SDC without
driving cells. Each is written at every pair of edges at the clock pin and
the data pins (0 to 280 ps, ``VIEW_EDGES`` in ``flow/views.mk``) and merged
into tables over them (``flow/scripts/view_tables.py``); every data input
carries a 280 ps limit, which keeps the partitions' first cells within the
kit's 320 ps (checked as each view is written), and the clock pin 160 ps.
The top's repair and sign-off hold those limits; top-45's sign-off finds
no input over them. Views of the older kind, scalars at a sharp edge with
160 ps on every input, served top-43 and revb-13. Flat timing across the hierarchy (``scripts/flat_timing.tcl``) shows
what the views leave out: a partition's first cells on its inputs are
mostly hold buffers, whose delay follows the input edge, and its clock
root buffer takes a slow edge at the pin as a later clock. On top-42's
final database flat timing read -11.6 ps of setup at SS and -16.2 ps of
hold at FF where sign-off on the views passes (``runs/top_closure.rst``,
section top-42; top-43 reads -11.6 and -16.5 ps). The tabled views did
not close the gap: top-45 reads -16.6 ps of setup at SS flat (from
``u_regfile.act_cs_cfg[0]`` into ``u_fe2``'s ``enable_q[0]``, through the
partition's hold buffer ``hold4942``, 251.8 ps behind the edge that the
top's buffers give the pin) and -7.7 ps of hold at FF (``re2_data[32]``, a
port wired straight to ``u_fe2``, into its ingress registers). Flat
timing counts the port budgets from the register that sign-off takes on
the top with the views (``scripts/flat_reference.tcl``): read flat, the
SDC itself would take the mean over the partitions' registers too and a
register inside ``u_fe3``, 7.9 ps earlier at FF, against which top-45 read
-15.6 ps at FF and -5.5 ps at TT. A chip team that reads the partitions through these views
should leave that margin, or time the block flat.

``make views`` wrote the hand-off views of all four levels from the
databases of fe-18, scorer-10, top-45 and revb-16 (``scripts/views.sh``,
commit 03a0d00): for each, GDS, LEF, Liberty at SS, TT and FF, the final
netlist and DEF, SPEF for each corner and the SDC of both modes, with a
manifest of their hashes (``runs/views_manifest.txt``, 48 files). The
top's own Liberty views come from ``write_timing_model`` on the routed top
with the partitions by their views, one corner a session, as the
partitions' do, tabled over the same edges, with a 160 ps limit on every
input: at 280 ps the view check refused them, since the first pins behind
the scan inputs (``u_fe3/scan_in[1]``, wired straight from the port) read
350.1 ps at SS on top-45. That check holds such partition pins to the
cells' 320 ps, not to their views' 280 ps, so revision B's view passed
with ``u_fe3/scan_in[1]`` at 315.5 ps at 160 ps on every input; a chip
team should drive the scan inputs with edges well under 160 ps.
