# coupeville-pdcch

The PDCCH candidate pre-screener of a 5G handset modem, in ASAP7 at 1.0 GHz.
In every slot it takes the REGs of up to three CORESETs from four receive
antennas, estimates the channel on each REG's DMRS, combines the estimates per
CCE over REG bundles and antennas, scores every hashed search-space candidate
and forwards the best `LIST_DEPTH` (8) candidates to the polar decoder. It is
one top level (`pdcch`) with two hardened partitions: the antenna front end
`pdcch_fe`, placed four times, with four 256x64 SRAMs each, and the scorer
`pdcch_scorer` with two. Revision B (`pdcch_revb`) is the same block with
the southern 11.07 um ceded to the PDSCH channel estimator.

No release has been made: release 1.0 is open (see Status).

![Revision A routed, run top-45: the four front ends and the scorer (blue), the top's own cells in the spine, the tie strips in the column channel and the scorer's clock band east of the keep-out](runs/pdcch_6_final.png)

![Revision B routed, run revb-16: the same partitions at the same coordinates on a die 11.07 um shorter](runs/pdcch_revb_6_final.png)

![Front end routed, run fe-18: four SRAMs (blue) along the north edge, the feed-through chain's columns (green) and the logic below](runs/pdcch_fe_6_final.png)

Figures below come from the runs they name, on databases built by the
committed flow as it stood at those runs. The partitions' (fe-18,
scorer-10) come from the flow as it stood at their runs; the release
build from an empty `build/` (below) rebuilt both byte for byte (final
netlists, DEF, LEF and views). Revision A's top, run top-45, was built by
the flow of commit 6c25546 through detailed routing (top-44) and by that
of commit 33179cb in its ECO and final stages; revision B's run revb-16 is
revb-14's route (flow of commit 6c25546) with the ECO of commit 4a6dba5.
The flow has since gained ECO steps (route repair with widened guides for
nets between partitions, both revisions; revision B's moves of the cells
behind the partitions' outputs), and the top's synthesis gives other net
names at every run, so a build of this commit does not give top-45 or
revb-16 again: the release build of both tops is in progress and not yet
signed off (Status, release 1.0). The outline is 444.5 x 221.4 um (2.008 to 1, 98,418 um2
against the goal of 100,000 um2); revision B's is 444.5 x 210.3 um (2.113
to 1).

Sign-off (`signoff run`, the installed command, version 1.6d):

| Level | Run | Verdict | Open |
|---|---|---|---|
| `pdcch_fe` | fe-18 | SIGNOFF PASS, 28 checks | none |
| `pdcch_scorer` | scorer-10 | SIGNOFF PASS, 28 checks | none |
| `pdcch` (revision A) | top-45 | SIGNOFF OPEN, 27 checks passed (drc, lvs, routing, slack, clocks, equiv, gatesim, mutants among them) | ir and electrical, each on a `tool:` row |
| `pdcch_revb` (revision B) | revb-16 | SIGNOFF OPEN, 28 checks passed (drc, lvs, routing, slack, clocks, frozen, equiv, gatesim among them) | electrical (four top inputs over 320 ps at SS behind the lower front ends' read-data outputs, pending; and the `tool:` item), ir (`tool:`) |

Revision A's top meets setup by +9.75 ps and hold by +3.4 ps at every
corner and mode (top-45's sign-off). Its two open checks are on rows whose
reason starts with `tool:`: IR, where sign-off draws each partition's whole
current at its centre and reads VDD 2.61% (the project's check with that
current spread over the partitions' pins reads 1.45% and 1.19% against the
top's 2%), and electrical's port-buffer item, which sign-off cannot judge
through a partition; slew and capacitance pass at every corner now that
the views carry arcs over the input edge and a 280 ps input limit, and the
strips' tie cells stay beside their pins. Revision B meets setup by
+0.19 ps and hold by +10.4 ps (revb-16); its electrical row lists four top
cells' inputs over their 320 ps limit at SS (worst 348.6 ps), each the
first buffer behind a lower front end's read-data output, which neither a
flavour swap nor sizing up can reach, since the drivers are the frozen
partitions' outputs. Flat timing across the
hierarchy, the project's own check, still misses on top-45 (setup -16.6 ps
at SS, hold -7.7 ps at FF).

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, slow corner | 1.0 GHz, WNS >= 0 | front end +0.5 ps, scorer +42.8 ps; top +9.75 ps (revision A, top-45), +0.19 ps (revision B, revb-16); sign-off, extracted, every mode | sign-off of fe-18, scorer-10, top-45 and revb-16 |
| Hold, every corner | WNS >= 0 | front end +1.2 ps, scorer +15.0 ps; top +3.4 ps (A), +10.4 ps (B; revb-15 missed by 1.1 ps at FF on one port path into the scorer) | same |
| REG intake | 100 cycles per 100 REGs per antenna | 100 | bench `workload`, sign-off of scorer-10 and top-45 |
| Gather throughput | 200 cycles per 100 CCEs | 200 | same |
| Gather latency | at most 11 cycles | 11 | same |
| Ranked list | one compare and insert per cycle | single cycle, with RTL assertions | `rtl/pdcch_rank_list.sv` |
| Line and branch coverage | 90% at every level | front end 100% / 100%, scorer 100% / 100%, top 99.5% / 98.7% | `scripts/coverage.sh`, in CI |
| SLVT share | at most 32% of cells | front end 13.7%, scorer 10.8%, top 10.3% (A), 10.2% (B) | `scripts/check_floorplan.tcl` on fe-18, scorer-10, top-45 and revb-16 |
| Utilization | front end 54%, scorer 52% at the start | 54.0% and 52.0% at floorplan; 61.2% and 58.0% routed, fill aside | runs fe-18, scorer-10 |
| Channels between partitions | at most 12 um | 11.8 um between columns, 11.9 um west of the scorer, 5.1 um between rows, in both revisions | floorplan of top-36 on |
| Outline | about twice as wide as tall | 444.5 x 221.4 um, 2.008 to 1, 98,418 um2 (goal 100,000 um2); revision B 444.5 x 210.3 um, 2.113 to 1 | `scripts/check_floorplan.tcl` on top-45 and revb-16 |
| Cells | 21,000 / 19,000 / 13,000 (estimates) | front end 43,701 placed (fill aside), scorer 24,932; top 47,643 placed (A), 47,532 (B), 37,672 synthesized, within sign-off's size bar | `runs/cell_counts.rst`, `runs/own_measurements.rst`, sign-off of top-45 |
| Static IR drop | 3% per rail (1% in each partition, 2% in the top) | partitions pass sign-off's `ir`; top: sign-off 2.61% (A) and 2.68% (B) on VDD, VSS within 2%, with each partition's current drawn at its centre (`tool:` row); the project's check with it spread over the partitions' pins 1.45% / 1.19% (A) and 1.25% / 1.44% (B) | sign-off of fe-18, scorer-10, top-45 and revb-16; `make ir-check`'s recipe on top-45 and revb-16 |
| Slew and capacitance | the cells' and views' limits | partitions pass; top: pass at every corner (A); B: four top inputs over 320 ps at SS, worst 348.6 ps, behind the lower front ends' outputs (pending) | sign-off of top-45 and revb-16 |
| Clock budget (*PDCCH pre-screener timing*) | latest register 720 ps, spread 45 ps, partitions within 20 ps of the median | spread and partitions met in both revisions (A 43.3 ps, -7.9 to +12.2 ps; B 39.8 ps, -19.8 to +16.5 ps); latest register missed: A 734.8 ps (two registers), B 776.5 ps | `scripts/clock_report.tcl` on top-45 and revb-16 |
| Layers | partitions M1 to M6, top M1 to M7, M8 and M9 power | partitions within M6, top within M7, supplies within M9 (sign-off `routing`, floorplan check) | fe-18, scorer-10, top-45, revb-16 |
| Revision B | strip ceded, pins, partitions and keep-out unchanged, logic proven against revision A | strip free of cells, pins and partitions; sign-off's `frozen` keeps revision A's logic, ports, pins and pin order; `equiv` against revision A's synthesized netlist | sign-off of revb-16 |

The SRAM view is typical only, so every SRAM-bound figure is an estimate.

## Status

Closed:

* the specification (*PDCCH candidate pre-screener*, *PDCCH pre-screener
  interface*, *Partition interfaces*, *PDCCH pre-screener timing*) and the
  review table (*Design review*, rows R1 to R16, C1 to C4 and P1 to P17);
* the bit-exact reference model, its cases and the exhaustive bank-map check;
* the RTL of every level at full size, the self-checking testbench, mutants
  passing both bars, and line and branch coverage above 90% at every level,
  all in CI; after the freeze, the top takes a copy of the address
  generator's mode and read registers and of the tag pipeline's controls for
  every antenna, and of the core reset for every partition, each with its
  run as the reason (the plan, section *RTL freeze*);
* constraints by mode for every level;
* the outline at 2.008 to 1 within the die-area goal (444.5 x 221.4 um),
  checked by the top's floorplan script and by `scripts/check_floorplan.tcl`
  (both seen failing on a 1.7 to 1 scratch floorplan), with rows only in
  the top's spine, tie strips for the tied feed-through inputs of `u_fe1`
  and `u_fe3` whose tie cells are fixed beside their pins (P14), a band for
  the scorer's clock branch, a 5 um row channel and revision B's tracks
  kept on revision A's grid;
* both partitions signed off on the outline from the committed flow: the
  front end (fe-18) and the scorer (scorer-10), SIGNOFF PASS, with views
  whose arcs follow the input edge and whose inputs carry a 280 ps limit
  (160 ps at the clock pin), written one corner to a session;
* the top's global route without overflow and its detailed route without
  violation, and ECO routes that end clean (P13);
* revision A's top, top-45 (SIGNOFF OPEN, 27 passed, open only on two
  `tool:` rows): drc, routing, lvs, slack (setup +9.75 ps, hold +3.4 ps,
  every corner and mode), clocks, size, structure, equiv, rtl, crossings,
  gatesim, power, parasitics, placement, grid, macros, sdc, constrained,
  exceptions, corners, coverage, mutants, bench, levels and goals; in
  electrical, slew, capacitance and fanout at every corner (top-43 had 56
  partition inputs over the views' old 160 ps); the hold miss that
  top-44's sign-off found on `cand_ready` (-0.24 ps at FF) came from the
  ECO's port-budget reference register, picked before the parasitics were
  read (P15), and is mended;
* revision B's top, revb-16 (SIGNOFF OPEN, 28 passed): slack (setup
  +0.19 ps, hold +10.4 ps), drc, lvs, routing, clocks, frozen, equiv,
  gatesim and every other check but electrical and ir, which are on their
  pending rows; revb-15's hold miss on `cand_ready` (-1.1 ps at FF, the
  scorer's branch all SLVT) is mended by the branch buffers' smaller
  drives (P15), and its two partition inputs over 280 ps by sizing up
  their drivers;
* revision B's frozen logic, ports, pins and pin order (P10): sign-off's
  `frozen` passes on revb-15 and revb-16 against top-45's final netlist and database,
  one `[frozen]` start serving all four, so the project's own revision
  check (`scripts/compare_revisions.tcl`, pins, partitions, keep-out and
  outline) only stands beside it, and passes on both final databases;
* the top's grid (P8): M7 pairs over the upper front ends' pin columns, M8
  of 2.0 um every 10.8 um, M9 as two 2 um straps under each bump column;
* the project's own checks that sign-off does not make, run by `make signoff`
  after the tool's own run of every level: the floorplan, outline, scan chain,
  SLVT and layer check (`scripts/check_floorplan.tcl`), the four-state reset
  check and the scan-shift simulation of the final netlists
  (`tb/gate_level.md`), flat timing across the hierarchy
  (`scripts/flat_timing.tcl`), coverage (`scripts/coverage.sh`), the clock
  budget report (`scripts/clock_report.tcl`), cell counts by kind
  (`scripts/cell_kinds.tcl`), the IR check with the partitions' current
  spread over their pins (`scripts/ir_partitions.tcl`), revision B against
  revision A (`scripts/compare_revisions.tcl`) and the bump sources of
  sign-off (`scripts/bump_sources.py`, in CI); on top-45 and revb-16 all
  pass but flat timing (A) and the clock budget's latest register (both),
  and their figures for both revisions are in `runs/own_measurements.rst`;
* the clock budget's spread and partition window (P11) on both
  revisions: top-45 43.3 ps with every partition within -7.9 to +12.2 ps
  of the median, revb-16 39.8 ps and -19.8 to +16.5 ps.

Open:

* revision B's electrical row: revb-16's sign-off reads four top cells'
  inputs over 320 ps at SS (348.6, 332.0, 328.3 and 324.0 ps), each the
  first buffer behind a lower front end's read-data output, placed up to
  123 um from the partition's pin near the north edge; the drivers are the
  partitions' own outputs, so the ECO's swaps (revb-15) and sizing up
  (revb-16) cannot reach them. The third attempt is in the flow (commit
  70e1a04): revision B's ECO moves each such cell within 10% of the limit
  to a row near the middle of its input's route, measured along the route
  (on revb-16's database it picks all four and eight more, up to 75 um
  nearer the pins, most of them into the tie strips of the column
  channel); its first run is the release build's revision B, not yet
  finished;
* the `tool:` rows, on both revisions: IR, where sign-off draws each
  partition's whole current at its centre and reads VDD 2.61% (A) and
  2.68% (B), tried again with signoff 1.6d on top-45, revb-15 and revb-16,
  while the project's check with that current spread over the partitions'
  pins reads 1.45% and 1.19% (top-45) and 1.25% and 1.44% (revb-16) against the top's
  2%; and electrical's port-buffer item, the 1,295 ports wired straight to
  partition pins, whose buffers lie inside the partitions
  (`scripts/port_buffers.py`, in `make signoff`);
* flat timing across the hierarchy (P12): top-45 reads -16.6 ps of setup at
  SS (into `u_fe2`'s `enable_q[0]`, through the partition's hold buffer at
  its input, which takes 251.8 ps behind the top's slow edge) and hold
  +0.1 ps (SS), +9.3 ps (TT) and -7.7 ps (FF, `re2_data[32]`, wired
  straight to `u_fe2`, into its ingress registers), where sign-off on the
  views passes: the views with arcs over the input edge did not close it.
  Flat timing now counts the port budgets from the register that sign-off
  takes on the top with the views (commit 724b8af): read flat, the SDC
  took the mean over the partitions' registers too and a register inside
  `u_fe3` 7.9 ps earlier at FF, against which top-45 had read -5.5 ps (TT)
  and -15.6 ps (FF);
* the clock budget's latest register (P11): top-45 734.8 ps (two
  registers behind a leaf buffer 60 to 85 um away), revb-16 776.5 ps
  (the combiner's statistics registers), against 720 ps: the tree stage's
  leaf clustering;
* hand-off views: `make views`'s script wrote every level's views from
  fe-18, scorer-10, top-45 and revb-16 at commit 03a0d00 (manifest in
  `runs/views_manifest.txt`, 48 files); the top's own views carry a 160 ps
  input limit, since at 280 ps the view check refused them (its first pins
  behind the scan inputs read 350.1 ps at SS); that check holds partition
  pins to the cells' 320 ps rather than their views' 280 ps, so revision
  B's view passed with `u_fe3/scan_in[1]` at 315.5 ps, a weakness of the
  check; the release build's views are open with the release;
* release 1.0: not released, no `signoff run --release`, no tag; release
  notes are drafted in `CHANGELOG.md`. The release build (`make -j2` from
  an empty `build/` at the checkout's own path, started on commit 8255bca,
  `runs/top_closure.rst`, section Release build, first session) rebuilt
  both partitions byte for byte as fe-18 and scorer-10 (final netlists,
  DEF, LEF, views), and placed and routed both tops: global route without
  overflow on both, detailed route clean on revision B and with one short
  on revision A (`thru0_data[139]` at `u_fe0`'s east edge, on the
  feed-through bus to `u_fe1`). Revision A's ECO did not clear that short
  in three tries (routing the net again, routing its 25 neighbours too,
  and a guide over its pins' box on M4 to M7, which left three
  violations); a fourth, the guide on M4 to M6, is set and not run.
  Revision B's ECO, the first run of its slew moves, and `make signoff`
  have not run. The top's synthesized netlist is not reproducible byte for byte:
  every synthesis of it so far, at any path, has differed from the others
  in about 170 lines of net names, which Yosys picks among a net's aliases
  differently from run to run, so the top's later stages differ between
  builds too (`runs/top_closure.rst`, section Partitions rebuilt from a
  clean clone).

## Use

The tools the project needs, as installed on the machine: `signoff` (the
project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys (with
`read_slang`), KLayout, Verilator, Icarus Verilog, OpenSTA and Python 3. The
test command is

    make ci

which `.ci/run` calls. It runs the model's tests and the exhaustive bank-map
check, `signoff run --only lock,design,bench` on every level (and mutants on
the top), the coverage script, the front end through global placement with
`scripts/check_floorplan.tcl`, and `signoff run --early` on every level, and
ends with a line `N passed, N failed`.

`make` builds every level to GDS, and `make signoff` runs the tool's full
sign-off of every level and then the project's own checks: the floorplan
check, the clock budget report, the scan-shift and four-state reset
simulations, the port-buffer check, revision B against revision A
(`scripts/compare_revisions.tcl`), flat timing (`make flat`), coverage, and
`make ir-check`: the top's IR drop with each partition's power spread over
its pins (`scripts/ir_partitions.tcl`), which stands in for sign-off's `ir`
on the top, where sign-off draws a partition's current at its centre. `make views`
writes the hand-off views of every level (GDS, LEF, Liberty at SS, TT and FF,
netlist, DEF, SPEF, the SDC of each mode) to `build/views`, with a manifest
of their hashes, and `make pin-tables` writes the top's pin tables of both
revisions (*Top-level pins, revision A* and *revision B*) from their
floorplans. Stage targets are
`make <level>-<stage>` for the levels `pdcch_fe`, `pdcch_scorer`, `pdcch` and
`pdcch_revb` (revision B)
and the stages `synth`, `floorplan`, `global`, `place`, `cts`, `grt`, `route`,
`final` and `gds`, and `<level>-abstract` writes a partition's views. Build
results go to `build/`, and a stage is redone only when the hash of its inputs
changes. Test cases are regenerated with `python3 model/gen_cases.py`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `pdcch_fe_gold_pkg.sv` is generated by `scripts/gen_gold_pkg.py` |
| `tb/` | the testbench, its test plan, the gate-level checks and the simulation models |
| `model/` | reference model, case generator and model checks |
| `tests/cases/` | generated test inputs and expected outputs, and hand-written inputs of the flow's own scripts |
| `flow/` | synthesis and stage scripts, settings per level, pin order, constraints |
| `scripts/` | CI, coverage, layout and gate-level checks, flat timing |
| `signoff/`, `designs/` | sign-off configurations and design descriptions |
| `doc/` | specification, interfaces, timing, review table |
| `runs/` | run table, run records, sign-off excerpts and layout pictures |
