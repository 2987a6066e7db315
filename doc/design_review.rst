Design review
=============

Before design work began, the plan was reviewed by working concrete cases
through it step by step: area and pin counts against the floorplan, latency
and timing budgets across the boundaries, the clock and power plans, and the
design's own hazards. Only faults that a case could show were kept. Rows R1 to
R16 come from that review, rows C1 to C4 from a later reading of the plan
against the same cases, rows P1 to P9 from reading the first full pass of
layout and sign-off (runs top-16 to top-20, fe-13 to fe-17, scorer-9), and
rows P10 to P12 from the project's own checks on top-40 and revb-9, rows P13 and P14 from
reading top-42's and revb-11's ECO routes and partition inputs, row P15 from top-44's sign-off, rows P16 and P17 from the first session of the release build, rows P18 to P20 from running the block at its ports against the interface, rows P21 to P23 from reading the project's checks against the requirements, and row P24 from measuring the slot pause. Every finding has a row, with its severity, the fix now
in the plan or in *PDCCH pre-screener interface* (or the reason for none), and
the test or run that covers it. A run that does not exist yet is marked as not
run yet.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R1
     - Three CORESETs share symbols 0 to 2 (PRBs 0 to 95, 96 to 191 and 192 to
       269). A pass that starts when a CORESET is complete holds the streams
       for about 107 cycles, and the 810 REGs take 1,024 cycles, 126 per 100
       REGs against the target of 100.
     - serious
     - A slot's passes start only after its last CORESET REG is written, so
       the intake never waits for a pass. The pause before the next slot is
       bounded in the plan, section Pass scheduling.
     - Bench run ``workload`` (REG cycles per 100 REGs over three CORESETs
       sharing symbols). Bench run ``slots`` (no-gap delivery, the next
       slot's REGs waiting for the passes).
   * - R2
     - A six-REG bundle with every estimate 100 + 0j has a coherent energy of
       360,000, but squaring each half of the read gave 180,000. The middle
       bundle for L = 2 gave 20,000 instead of 40,000.
     - serious
     - The first half's partial bundle sums are held, and a bundle is squared
       only once complete. The latency budget now reaches the scorer in cycle
       9 of 11.
     - Bench run ``combine`` (constant estimates on L = 6 and L = 2 CORESETs,
       against the model). The gather latency figure of bench run
       ``workload``.
   * - R3
     - The scorer column reached the north edge and the top routes east and
       west only in its own regions. With the south strip gone in revision B,
       ``slot_strobe`` had no path from the east edge to the controller.
     - serious
     - The spine runs along the whole north edge, above the scorer, and the
       strobe pin sits on the east edge within it.
     - Floorplan check script in CI (pin sides and regions). The top's
       global route has no overflow from run top-34 on (run record *Top
       closure on the 444.5 x 221.4 um outline*).
   * - R4
     - The locked cell limit of each level is twice its estimate, which reads
       as a relaxed target.
     - serious
     - No change. The requirements call every count an estimate, the size is
       brought to 116,000 through ``LIST_DEPTH``, and the locked figure only
       stops a netlist that synthesis settings have inflated.
     - Cell counts of every level in ``runs/`` at the first synthesis (run
       record *First synthesis of every level*): 33,737, 22,045 and 28,877
       against 21,000, 19,000 and 13,000, so ``LIST_DEPTH`` is 8. The top's
       count exceeds its locked ceiling of 26,000, which stays open.
   * - R5
     - ``fakeram_256x64`` is 16.72 x 42 um with every pin on one long side.
       Turned to face north, four need 168 um of the front end's 142 um edge,
       and their M4 pins run across M4's direction.
     - serious
     - The SRAMs are never rotated. Two MY and R0 pairs stand along the north
       edge, each facing a shared pin channel that holds the read-data
       registers.
     - Floorplan check script in CI (macro orientation).
   * - R6
     - The RE stream budget was named ``re?_*``. Sign-off's only wildcard is
       ``*``, so the entry matched nothing and every stream port lacked a
       budget.
     - serious
     - The limits name ``re0_*`` to ``re3_*``.
     - ``signoff run --early`` on the top in CI.
   * - R7
     - CORESETs of 120, 3 and 12 CCEs. The third pass writes its statistics
       into the bank that the first walk is still reading, and both sides are
       single-port.
     - serious
     - A pass starts only while the scorer shows a free bank.
     - Bench run ``banks`` (CORESETs of 120, 3 and 12 CCEs).
   * - R8
     - The decoder holds ``cand_ready`` low after five descriptors when the
       next carrier's strobe arrives. Both carriers' candidates enter one list,
       and the list is cleared. A strobe during a pass also switched that
       pass to the new configuration.
     - serious
     - The strobe waits, pending, until the previous slot's last walk has
       ended and its last descriptor has been accepted. A second strobe
       replaces a pending one and flags an overrun with ``irq``. A slot whose
       REGs stop short is closed by the next strobe and flagged incomplete.
     - Bench run ``slots`` (candidate-port backpressure, strobe during a pass,
       double strobe, short slot).
   * - R9
     - 5% of a 172 um die is 8.6 um, not a whole number of rows or tracks, so
       revision B would shift rows and tracks under pins that must keep their
       coordinates.
     - minor
     - The die is 221.4 um tall and the strip 11.07 um (41 rows); every
       horizontal layer's tracks count from revision A's origin, so they
       keep their positions in revision B.
     - The revision check passes on both revisions' floorplans (444.528 x
       210.330 um) and on their final databases (top-43 and revb-13), and
       the floorplan check passes on revb-13's final database (2.113 to 1,
       no pin in the southern 5% of the west and east edges).
   * - R10
     - A slot with only the seven common candidates, or with no CORESET, has
       fewer candidates than ``LIST_DEPTH``, yet exactly ``LIST_DEPTH`` must be
       forwarded.
     - minor
     - Ranks that no candidate filled are sent as empty descriptors.
     - Bench run ``empty``.
   * - R11
     - ``power.macro_mw`` is added to the SRAM's Liberty power (about 2.8 mW
       with the clock running), so a locked 3.0 would count about 5.8 mW.
     - minor
     - Taken out of the locked limits. Each partition's configuration sets
       0.2 mW, derived in the plan, section Power and IR drop.
     - Both partitions pass sign-off's ir (fe-18, scorer-10). The top's
       first run (top-36) read 4.45% on VDD and 21.0% on VSS, open (row
       P8).
   * - R12
     - The west-edge pin counts left out signals of the stream.
     - minor
     - Counted in full. With its slot tag a stream is 305 signals, 610 pins on
       each west-column front end's west edge and 1,220 on the die's. They fit
       on alternate M4 and M6 tracks.
     - Floorplan check script in CI (pin sides).
   * - R13
     - The plan claimed that the three bundles of an L = 2 CCE all differ in
       (row + column) mod 2, which two values cannot do. For R = 2 the bundle
       that differs is not the middle one.
     - minor
     - The claim is now that they are never all equal, and the address
       generator reads the odd bundle in the middle. The cases are worked in
       the plan, section Front-end banks and the gather.
     - The model's exhaustive bank-map check (``model/check_bank_map.py``).
       The RTL assertion that no bank is read twice in a cycle.
   * - R14
     - The planned partition sizes gave 54.7% and 53.3% instead of 54% and
       52%.
     - minor
     - 142 x 64 um and 48 x 132 um (54.0% and 52.1%), recomputed after the
       trial synthesis.
     - Floorplan check script in CI (utilization). Cell counts in ``runs/``
       at the first synthesis (run record *First synthesis of every level*),
       which made the front end 224.9 x 64.8 um and the scorer
       71.5 x 131.8 um at the same utilizations.
   * - R15
     - ``irq``, the test ports and every port in ``shift`` mode get delays in
       the constraints but lie outside the locked interfaces, so sign-off
       fails them for want of a budget.
     - minor
     - Each gets its own port entry in the project's sign-off configuration.
     - ``signoff run --early`` on every level in CI.
   * - R16
     - Over the keep-out only M6 runs east and west, about 468 tracks, against
       426 signals of one column's gather buses.
     - minor
     - Every north pin of the front end lies in its western 40 um, so all
       four front ends meet the spine west of the keep-out and no gather bus
       crosses it. Only the scorer's 281 signals and the strobe do.
     - The top's global route has no overflow from run top-34 on, and no
       gather bus crosses the keep-out.
   * - C1
     - REGs offered in the first cycles after a strobe were taken under the
       previous slot's configuration, because the strobe needs a few cycles
       to reach the front ends.
     - serious
     - Every RE stream carries a two-bit slot tag (``reN_slot``). The front
       end processes only the active slot's tag, holds the next slot's REGs
       with ``ready`` low and drops older ones.
     - Bench run ``slots`` (no-gap delivery).
   * - C2
     - While a strobe was pending, the next slot's shadow writes changed the
       configuration of the slot about to start.
     - serious
     - The shadow set is copied into a pending set when the strobe is
       registered, and the active set is loaded from that copy.
     - Bench run ``slots`` (shadow write while pending).
   * - C3
     - A REG lying in two overlapping CORESETs was stored for only one of
       them.
     - serious
     - The front end writes an accepted REG once for every CORESET that holds
       it, one per cycle, and holds ``ready`` low for the extra cycles.
     - Bench run ``overlap``.
   * - C4
     - A slot closed early by the next strobe was scored on words that the
       previous slot had left in the banks.
     - serious
     - Each front end counts the REGs written per CORESET. A pass runs only
       for a CORESET complete on all four antennas, and the others are
       reported in ``STATUS.CORESET_MISSING``.
     - Bench run ``slots`` (short slot).
   * - P1
     - The outline was 547.3 x 172.8 um, 3.2 to 1, against a rectangle about
       twice as wide as tall. The front end's height had been held at
       64.8 um while its area grew, so the width took all the growth.
     - serious
     - The front end is 81.54 um high (302 rows), the scorer 165.24 um, the
       die 221.4 um with an 11.07 um strip and a 42.1 um spine: 444.5 x
       221.4 um, 2.008 to 1, 98,418 um2 against the goal of 100,000 um2 (the
       216 um die of runs top-21 to top-31 left the spine short of
       horizontal tracks). The top's floorplan script and the floorplan
       check fail outside 1.8 to 2.2 to 1 or above the goal. Revision B's
       track offsets count from y = 0.
     - Runs top-21 to top-36 (floorplan and placement), fe-18 and
       scorer-10; the floorplan check passes on top-35's final database.
       Both checks seen failing on a 444.5 x 259.2 um scratch floorplan
       (1.715 to 1, 115,222 um2).
   * - P2
     - The top's setup fell from -27.8 ps at placement with ideal clocks
       (top-13) to -573.9 ps routed (top-16) and -937.7 ps at global route
       (top-20). One mode register of the address generator drove all four
       gathers along the spine, with hold delay cells on the shared net.
     - serious
     - Each gather has its own copy of the mode and each front end its own
       copy of the read enables, addresses and lanes, and each antenna its
       own copy of the tag pipeline's valid and half bits (post-freeze RTL
       change, kept apart in synthesis). The clock tree is held to a budget
       measured by the project's own script (*PDCCH pre-screener timing*,
       section Clock budget).
     - Bench, coverage and mutants pass on the new RTL. With ideal clocks
       the placed top met setup by 60.6 ps (top-23) where top-21 missed by
       81.8 ps; the tree stage came to -2.1 ps (top-27, -278.1 ps in top-19).
       At global route top-27 still missed by 84.0 ps on a gather's mode
       copy, which drove 55 loads through one buffer. With a fanout bound
       of 20 the tree of top-31 met its clock budget, but its route stage
       read -166.5 ps on the same paths. With the congestion gone (row P3),
       repairs on incremental routes and hold repair on placement
       parasitics, top-35 and top-36 passed sign-off's setup and hold at
       every corner and mode (run record *Top closure on the 444.5 x
       221.4 um outline*).
   * - P3
     - top-16 was routed in detail with 5,475 global-route overflow, and its
       10,787 violations and 54 shorts follow from that.
     - serious
     - No level is routed in detail with global-route overflow, or with
       setup more than about 50 ps short at global route.
     - fe-18 and scorer-10 had no overflow and met setup at global route
       before detailed routing. The top's global routes of top-27 and
       top-31 left 723 and 1,190 overflow at the north-west corner of
       ``u_fe1``, where 608 tie-cell wires of ``u_fe1``'s and ``u_fe3``'s
       feed-through inputs ran down the column channel; with tie strips
       beside those pins and a 221.4 um die, top-35's global route had no
       overflow and 0.0 ps of setup, and its detailed route ended with no
       violation. top-36's left three at ``u_fe0``'s east pins, from repair
       buffers in the tie strips, and top-37's five shorts against the
       partitions' edges, where the grid's M6 straps came closer; with the
       strips filled and M6 a full halo away, top-39's global route had no
       overflow (+1.1 ps) and its detailed route no violation, and its
       sign-off passed routing. Closed (top-39).
   * - P4
     - Eleven items of top-16's full sign-off failed with no pending row and
       no cause in the run records.
     - serious
     - Every failing item of a full sign-off run gets its first lines in the
       run records, and is fixed or on a pending row with its figure and
       cause.
     - The failing items of every full run of scorer-10 and fe-18 are in
       their sign-off excerpts in runs/, with the fix that followed. The
       top's full runs on top-35 and top-36 are in its run record, item by
       item, with their causes and fixes; what is left is on pending rows.
   * - P5
     - The top had 28,877 cells synthesized and 40,410 placed, against an
       estimate of 13,000.
     - moderate
     - Placed cells are counted by kind (``scripts/cell_kinds.tcl``) for
       every level, and the plan's estimate for the top is corrected to
       about 38,000 synthesized cells with the reason (*PDCCH pre-screener
       plan*, section on the list depth).
     - Run record *Cell counts by kind*. The top's 37,677 synthesized cells
       still exceed the locked ceiling of 26,000 (pending row).
   * - P6
     - The front end was not signed off (fe-13 OPEN); fe-17 stopped at four
       router violations, with the RE-input registers short of setup and
       hold.
     - serious
     - The front end was closed again on the reshaped floorplan.
     - fe-18, SIGNOFF PASS (28 checks), after the ECO stage's fixes for the
       feed-through's supply pins, the router's patches, the RE inputs'
       hold and the port registers' skew.
   * - P7
     - The scorer's sign-off came from an older flow.
     - moderate
     - The scorer was rebuilt by the committed flow on the reshaped outline.
     - scorer-10, SIGNOFF PASS.
   * - P8
     - The top's IR drop had never been judged, and top-16's M9 straps had
       VSS under the VDD bumps.
     - serious
     - The grid script starts the M9 straps with VDD under the VDD bumps,
       and sign-off's bump sources are generated from the grid's settings.
     - top-36's sign-off read 4.45% on VDD, at the front ends' supply
       terminals, and 21.0% on VSS, on one rail above ``u_fe1`` that had no
       via to the straps. With that rail's vias (top-37) VSS read 4.22% and
       VDD 4.45%, both at the front ends' terminals, against the top's 2%.
       Sign-off draws each partition's current at its centre; at a quarter
       of their resistance M6 (the partitions' pins) took that to 2.25%
       and M8 with M9 to 2.80%. The project's check with the current spread
       over the partitions' pins (``scripts/ir_partitions.tcl``) read 6.74%
       and 8.10% on top-37, in the upper front ends' pin columns, which had
       no M7. With M7 pairs over those columns, M8 of 2.0 um every 10.8 um
       and wider M9, top-39 read 2.48% on VDD in sign-off and 1.30% and
       1.20% in the spread check; with M9 as two 2 um straps a column (the
       deck's widest), top-40 read 2.61% and 1.36% / 1.26%. Open on a
       ``tool:`` pending row.
   * - P9
     - Port registers of axi_clk lay up to 158 ps from the mean clock
       arrival and those of clk up to 75 ps; re0_ready missed output hold
       by 57.0 ps at SS.
     - moderate
     - Fixed at the tree and the port registers, not by the budgets. In the
       front end the ECO gives the clock buffers of late port registers a
       faster flavour; the top's partitions are balanced at their pins.
     - The front end's port registers pass sign-off (fe-18). At the top
       the scorer's clock branch now has rows on its way (top-32 on), and
       ``cand_ready`` holds at FF with no delay cell; top-35 and top-36
       pass output hold on every port. One clk port register stood 50.9 ps
       after its clock's mean in top-36 (limit 50 ps); with the ECO's guard
       at 30 ps, top-37's sign-off passed every port register's window
       (clocks check).
   * - P10
     - Revision B stitched its scan chains by its own placement, so its
       netlist lost revision A's logic: sign-off's frozen ``logic`` found
       5,143 changes on revb-9, and 5,137 of the 5,373 scan flops had
       another scan predecessor than in revision A.
     - serious
     - Revision B stitches revision A's chains flop for flop: the flow
       traces them in revision A's placed database
       (``flow/scripts/scan_order.tcl``) and the stitch takes that order
       (``SCAN_ORDER_FROM``). The tracer, run on revb-9's final database,
       finds the same 5,137 flops.
     - revb-12 and revb-13 (revb-11's routed database, which took
       revision A's chains): sign-off's ``frozen`` keeps revision A's logic
       and ports against top-43's final netlist, and its pins and pin order
       against top-43's final database; the scan-shift simulation passes on
       both revisions' final netlists.
   * - P11
     - ``u_fe3``'s registers stood 46.2 ps after the top's median against
       a window of 20 ps (top-40, the project's clock report): the slew
       buffer at its clock pin, which lies in the row channel that has no
       rows, was legalized 26 um west into the column channel, and the wire
       to it ran round ``u_fe1``.
     - moderate
     - A partition's clock-pin buffer stands in the spine straight above
       its pin, as ``u_fe2``'s had by chance
       (``flow/scripts/balance.tcl``).
     - top-42's and top-43's clock reports on their final databases: every
       partition within 15.1 ps of the median, ``u_fe3`` -7.1 ps; budget
       met. revb-13 missed it (``u_fe1``, ``u_fe3`` and ``u_scorer`` 26.7,
       21.1 and 39.7 ps before the median, spread 46.6 ps). top-45 and
       revb-15 (tree stage on the tabled views): every partition within
       the window in both (-7.9 to +12.2 ps and -7.0 to +16.5 ps), spreads
       43.3 and 39.8 ps; the window is closed. Both miss the budget's
       latest register instead (734.8 and 776.5 ps against 720 ps, a few
       registers behind distant leaf buffers; ``runs/own_measurements.rst``);
       open.
   * - P12
     - The partitions' Liberty views gave their inputs no transition limit,
       so the top repaired no slew at partition pins: on top-40, 587 of
       4,156 partition inputs read over 320 ps at SS, up to 822 ps, and
       flat timing read -101.0 ps of setup into ``u_fe2``'s configuration
       inputs, where the views gave +77.6 ps, because the partition's first
       cells (hold buffers) take a slow edge far slower than the views'
       sharp one.
     - serious
     - Every input of every view carries a 160 ps transition limit
       (``flow/scripts/abstract.tcl``), which sign-off and the top's repair
       then hold.
     - top-42: flat setup at SS -11.6 ps (TNS -218.2 ps in top-40), no
       partition input over 320 ps; sign-off's electrical finds 56 inputs
       over 160 ps at SS (worst 0.232 ns), on a pending row. Flat hold
       -16.2 ps at FF and the remaining setup miss come from the views'
       sharp edges (top-43: -11.6 ps and -16.5 ps). Views with tables over
       the input edge (``VIEW_EDGES``) and a limit that keeps the first
       cells within 320 ps (``VIEW_MAX_TRANSITION``) are in the flow and
       were checked on top-42's database (``runs/top_closure.rst``) and set
       at commit 6944659. top-45, the first run on them: sign-off's slew
       passes at every corner, with no partition input over the 280 ps
       limit; flat timing still reads -16.6 ps of setup at SS (into
       ``u_fe2``'s ``enable_q[0]``, through the partition's hold buffer
       ``hold4942``, 251.8 ps behind a slow edge) and hold -5.5 ps at TT and
       -15.6 ps at FF, so the tabled views do not close the gap. Those hold
       misses were all input ports into ``u_fe2``, timed against a port
       reference register that the SDC, read flat, took inside ``u_fe3``;
       counted from sign-off's own reference register (commit 724b8af),
       top-45 reads hold +9.3 ps at TT and -7.7 ps at FF (``re2_data[32]``
       into ``u_fe2``'s ingress), setup -16.6 ps at SS; open.
   * - P13
     - Every ECO route of top-42 and revb-11 began with violations on nets
       that the ECO had not touched, 91 and 108 at the router's first pass:
       metal spacing on M1 and M2 between the rails and the pins of the 44
       nets that carry the tree builder's rule of double spacing (clock
       roots and alignment chains), where the detailed route had ended
       clean. No ECO route of either ended clean, and revision B had no
       final database.
     - serious
     - The router holds the wires it keeps to that rule and not those it
       lays: before it routes, the ECO drops the rule from every net that
       keeps its wires (``ECO_PLAIN_KEPT``, ``flow/scripts/eco.tcl``). The
       wires keep the default spacing, which sign-off's routing check
       applies.
     - revb-11's routed database with the ECO of commit fa377c5: 4
       violations at the first pass, none after two iterations (the stage
       then stopped on an edit of its own script and was run again).
       top-43 (top-42's routed database, two delay cells added): 9
       violations at the first pass, none after one more iteration, and
       sign-off's routing, drc and lvs pass. revb-12: 5 at the first pass,
       none after three iterations.
   * - P14
     - The tree stage's legalization, which pads every cell by a site on
       each side, moved 68 of ``u_fe3``'s feed-through tie cells about
       120 um north, beside ``u_fe1``, out of the tie strip that the fill
       had closed round them (top-42: the same cells stood beside their
       pins after detailed placement). Their wires read up to 211.7 ps at
       ``u_fe3``'s inputs at SS, 14 of the 49 partition inputs over 160 ps
       in that database.
     - moderate
     - Once the strips are closed, their tie cells are fixed with the fill
       (``TIE_STRIPS_FIRM``, ``flow/scripts/detail_place.tcl``).
     - top-44 and revb-14 fixed all 608 tie cells beside their pins; their
       tree stages first stopped on check_placement's padding check at
       those cells, which now keep no padding (``flow/scripts/padding.tcl``).
       top-45's sign-off finds no partition input over the views' limit at
       any corner, ``u_fe3``'s tied inputs among them.
   * - P15
     - top-44's sign-off read the input port ``cand_ready``, wired straight
       to ``u_scorer``, 0.24 ps short of hold at FF, where the ECO had read
       +20.9 ps. The port budgets take as reference the register nearest
       the clock's mean arrival; the ECO read its SDC before any
       parasitics, when that was a register 21.2 ps later at FF than the
       one sign-off picks on the extracted wires. top-42's
       ``s_axi_awaddr[5]``, which sign-off read 9.3 ps worse than the ECO,
       had the same cause. No top cell stands on such a net.
     - serious
     - The ECO reads the SDC again with the parasitics
       (``ECO_SDC_WITH_PARASITICS``) and its capture-clock swaps take a
       partition's own clock branch too (``ECO_HOLD_CLOCK_PARTITIONS``);
       the final stage reads the SDC after the SPEF. A partition's branch
       buffers may also take a smaller drive, which is faster into their
       light loads, where its inputs are within a margin of hold
       (``ECO_PARTITION_HOLD_RESIZE``, revision B, whose scorer branch was
       all SLVT after the swaps).
     - top-45: the ECO read -5.2 ps before its swaps, moved ``u_scorer``
       from +8.2 to -3.3 ps from the median, and sign-off reads hold
       +3.4 ps at FF. revb-15: -1.1 ps at FF with the scorer's branch all
       SLVT. revb-16: three of the scorer's branch buffers a drive smaller
       (its inputs from -2.8 to +8.6 ps in the ECO's session, the scorer
       -19.8 ps from the median in the clock report) and three of
       ``u_fe2``'s; sign-off reads hold +10.4 ps at FF.
   * - P16
     - The top's synthesized netlist was not reproducible: five syntheses
       of the same inputs, whose frontend output
       (``1_1_yosys_canonicalize.rtlil``) was byte for byte the same, gave
       three netlists. They differ only in the order of the 123 buffers
       that ``insbuf`` puts on passed-through wires (the combiner's prefix
       carries, scan outputs, AXI response bits): ``insbuf`` follows the
       order of the module's connections, which Yosys lists differently
       from run to run, and the buffers then take other numbers and the
       netlist another order. Placement, tree and routes then differ from
       build to build, so that a clean build elsewhere failed sign-off's
       port skew on a register that this machine's build did not place on
       a port. The partitions' netlists came out the same each time.
     - moderate
     - Synthesis names each such buffer after the wire it drives
       (``rename -wire``), where ``SYNTH_NAME_BUFFERS`` is 1: the top, and
       revision B, which takes its netlist. The partitions keep their
       names and their signed-off layouts.
     - Eight syntheses of the top with the names, in four folders, gave one
       netlist; global placement run again on top-49's scan database gave
       a byte-identical database. The clean build of the top on this flow
       is ``runs/top_closure.rst``, section Reproducible top-level
       synthesis.
   * - P17
     - The release build's top-level route (revision A) ended with one
       short, between ``thru0_data[139]`` and ``u_fe0``'s east edge on M6:
       the net's global route steps down on M7 in the first column beside
       the partition, among its neighbours' M6 pins on the 288-wire
       feed-through bus from ``u_fe0`` (0.192 um apart) to ``u_fe1``
       (0.24 um apart). Routing the net again kept five violations over
       three rounds, and routing its 25 neighbours too left 41.
     - serious
     - A guide over the pins' box of each named net that joins only
       partition pins (``ECO_ROUTE_REPAIR_OPEN``) lets the router step
       down anywhere in the channel; it moved the step 2.7 um into the
       channel, where it met a VDD strap on M7 and a repair buffer's wire
       in the tie strip. Open.
     - Release build, first session: three violations after each of three
       routes with the wider guide on M4 to M7 (a fourth was running when
       the session ended); the guide on M4 to M6 (commit cea0485) is not
       run yet; open.
   * - P18
     - Tags judged by their distance from the active slot's (1 and 2 held,
       3 dropped) name the wrong slot after two overruns or late REGs: with
       slot A forwarding and A + 1 and A + 2 replaced, A + 1's REGs read as
       two ahead of A + 3 and are held, so every stream stalls and A + 3 is
       never screened; a closed slot's REGs sent two strobes late are held
       and later taken by the slot four strobes on; a slot three strobes
       ahead is dropped as an older one.
     - serious
     - The slot controller tells the front ends which tags to hold (the
       next slot, the pending one and one that has started but is not yet
       taken) and which tag is active while its slot is one of the four
       that the tags can name; an input-buffer entry whose tag has since
       passed to a newer slot is dropped. The interface gives each tag's
       window (RE streams) and the plan the mechanism (Slots).
     - Bench run ``tags,tag_start``: two overruns with REGs, late REGs of a
       closed slot, three ahead.
   * - P19
     - The front ends took a new slot's tag only at ``slot_start``, some 55
       cycles after ``STATUS`` showed the slot active, and judged tags
       against the slot before it meanwhile: a slot strobed within that
       time after the previous slot ended, or strobed twice after a slot
       that had just started on an idle block, lost its REGs.
     - serious
     - The starting slot's tag is held until the front ends take it
       (same mechanism as P18), and the interface's Slot sequence gives both
       moments.
     - Bench run ``tags,tag_start``: strobe spacings of 3 to 60 cycles after
       the previous slot's last descriptor, and of 1 to 60 cycles between a
       slot on an idle block and the next two strobes.
   * - P20
     - An AXI reset between the edge at which the slave raised ``awready``
       and the next: the master, reset too, drops its valids and drives
       other values, and the slave still performed a write of those values.
     - serious
     - The slave takes a request only at a handshake (ready and valid both
       high at the edge), on the write and the read channel.
     - Bench run ``reset_axi,axi_reset_handshake``, write and read side.
   * - P21
     - Flat timing printed its slacks with no verdict and read revision A
       alone, so ``make signoff`` passed with misses and never timed
       revision B's hierarchy flat.
     - moderate
     - ``scripts/flat_timing.tcl`` fails on negative setup or hold slack
       or on no timed path, and ``make flat`` times both revisions at every
       corner. A miss stands in the pending list with its figure.
     - Flat timing of top-48 and revb-17 at three corners, run as
       ``make flat`` runs it: FLAT FAIL on both revisions at SS and FF (at
       most -10.4 ps of setup, -7.9 ps of hold), with one pending row for
       each miss; TT passes on both.
   * - P22
     - The pending rows were keyed by whole check, so that a new failure of
       a check under a row that named other items was marked open, not
       failed.
     - moderate
     - Every row is keyed by its item (``NAME:CHECK:ITEM``), and the own
       checks' misses stand under keys without a colon (``flat-pdcch-hold-FF``,
       say).
     - Full sign-off runs of fe-22, scorer-10, top-48 and revb-17: revb-16's
       slew rows had nothing failing under them on revb-17 and failed the
       run until removed.
   * - P23
     - Repair kept every port net that reaches only partition pins
       unbuffered, the long ones too: ``u_fe3/scan_in[1]``, some 86 um of M7
       from its die pin, read 350.1 ps at SS behind a 280 ps edge on top-45,
       over the kit's 320 ps, so the top's own view held its inputs to
       160 ps.
     - moderate
     - Such a net keeps no buffer only when its pins lie within 20 um of the
       port (``PORT_DIRECT_MAX_UM``); the scan ports get port buffers.
       Sign-off's port-buffer item stays a ``tool:`` row for the short nets
       alone.
     - ``scripts/port_nets.tcl`` on top-48 and revb-17: 1,287 direct port
       nets, the farthest pin 6.1 um from its port; it fails on top-48's
       global-placement database, whose eight scan ports are not yet
       buffered (``scan_in[6]`` 142.0 um).
   * - P24
     - The plan's pause terms were wrong for a short slot: its hashing
       (five cycles per step of ``n_s``) outlasted the intake, and a slot of
       8 CCEs with four UE spaces at ``n_s`` = 127 paused the streams for
       1,112 cycles against a stated worst case of 830. The slot start was
       given as 12 cycles, where the RTL takes 59.
     - moderate
     - The plan's Pass scheduling gives the RTL's counts and a worst case
       that holds for every legal slot (1,275 cycles, for a short slot of
       three CORESETs); the interface gives the slot start's two moments.
     - Counted from the RTL and measured by simulation of the cases named
       in the plan.
