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

No release has been made: release 1.0 is open (see Status). The record of this layout is one run of `make -j3 signoff` on a clean checkout of commit 9194019 with an empty `build/`. In it the front end (fe-23) and the scorer (scorer-11) are signed off (SIGNOFF PASS, `runs/pdcch_fe_signoff.txt`, `runs/pdcch_scorer_signoff.txt`). Its tops (top-52 and revb-20) had not finished when this was written: revision A's last finished sign-off is top-50's (`runs/pdcch_signoff.txt`, an earlier netlist, SIGNOFF OPEN), and revision B's revb-17's (`runs/pdcch_revb_signoff.txt`, an earlier netlist, SIGNOFF OPEN); top-51's sign-off (the reproducible netlist, ECO of commit 009d625's flow) was stopped by the out-of-memory killer in its drc check and gave no verdict. Neither earlier netlist is what a clean build makes now.

![Revision A routed, run top-51: the four front ends and the scorer (blue), the top's own cells in the spine, the tie strips in the column channel and the scorer's clock band east of the keep-out](runs/pdcch_6_final.png)

![Revision B routed, run revb-17: the same partitions at the same coordinates on a die 11.07 um shorter](runs/pdcch_revb_6_final.png)

![Front end routed, run fe-22: four SRAMs (blue) along the north edge, the feed-through chain's columns (green) and the logic below](runs/pdcch_fe_6_final.png)

The RTL judges the RE streams' slot tags by window (the front end's
`slot_next`, `slot_hold` and `slot_active` in place of `slot_tag`), lets
the front ends take a new slot's tag only when they start it, and takes
AXI4-Lite requests only at a handshake (commit c7e3d3e, review rows P18 to
P20), and the top buffers its long port nets to the partitions (P23). This
layout is of that RTL: fe-22, scorer-10 (whose netlist did not change and
whose layout came out byte for byte the same), top-48 and revb-17
(`runs/front_end_closure.rst`, `runs/top_closure.rst`, section Tops on the
mended RTL).

The outline is 444.1 x 221.4 um (2.006 to 1, 98,323 um2 against the goal of
100,000 um2); revision B's is 444.1 x 210.3 um (2.111 to 1), on top-48 and revb-17.

Sign-off (`signoff run`, the installed command, version 1.6d):

| Level | Run | Verdict | Open |
|---|---|---|---|
| `pdcch_fe` | fe-23 (clean build of 9194019) | SIGNOFF PASS, 28 checks | none |
| `pdcch_scorer` | scorer-11 (clean build of 9194019) | SIGNOFF PASS, 28 checks | none |
| `pdcch` (revision A) | top-52 (clean build of 9194019) | not finished when this was written; the last verdict, top-50 (earlier netlist), SIGNOFF OPEN | top-50: ir and port buffers (`tool:` rows), two slew pins at SS |
| `pdcch_revb` (revision B) | revb-20 (clean build of 9194019) | not finished when this was written; the last verdict, revb-17 (earlier netlist), SIGNOFF OPEN | revb-17: ir and port buffers (`tool:` rows) |

The final stage read revision A's setup at +13.9 ps and hold at -2.2 ps
(top-51; top-50 read +0.4 and +7.2 ps at sign-off). Flat timing across the hierarchy, the
project's own check, misses on both revisions by a few picoseconds
(`runs/flat_timing.txt`: A setup -10.4 ps and hold -7.1 ps at SS, hold
-6.9 ps at FF; B setup -4.4 ps at SS, hold -7.9 ps at FF), each on a
pending row with its paths.

## Targets and results

Measured figures are those of fe-22, scorer-10, top-48 and revb-17 where
the row names them; rows that name fe-18, top-45 or revb-16 are of the
previous layout (RTL of commit 90cbb29) and were not measured again. Coverage is this commit's.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, slow corner | 1.0 GHz, WNS >= 0 | front end +0.7 ps (fe-22), scorer +42.8 ps; top +5.6 ps (revision A, top-48), revision B see `runs/pdcch_revb_signoff.txt` (revb-17; +6.6 ps at its final stage); sign-off, extracted, every mode | sign-off of fe-22, scorer-10, top-48 and revb-17 |
| Hold, every corner | WNS >= 0 | front end +3.4 ps (fe-22), scorer +15.0 ps; top +4.0 ps (A, top-48); B see `runs/pdcch_revb_signoff.txt` (+4.5 ps at its final stage) | same |
| REG intake | 100 cycles per 100 REGs per antenna | 100 | bench `workload`, sign-off of scorer-10 and top-45 |
| Gather throughput | 200 cycles per 100 CCEs | 200 | same |
| Gather latency | at most 11 cycles | 11 | same |
| Ranked list | one compare and insert per cycle | single cycle, with RTL assertions | `rtl/pdcch_rank_list.sv` |
| Line and branch coverage | 90% at every level | front end 100% / 100%, scorer 100% / 100%, top 99.5% / 98.7% | `scripts/coverage.sh`, in CI |
| SLVT share | at most 32% of cells | front end 13.1% (fe-22, the ECO's count), scorer 10.8%, top 9.2% (A), 9.4% (B) | `scripts/check_floorplan.tcl` on top-48 and revb-17; the ECO's log for fe-22; scorer-10 |
| Utilization | front end 54%, scorer 52% at the start | 54.0% and 52.0% at floorplan; 61.2% and 58.0% routed, fill aside | runs fe-18, scorer-10 |
| Channels between partitions | at most 12 um | 11.8 um between columns, 11.9 um west of the scorer, 5.1 um between rows, in both revisions | floorplan of top-36 on |
| Outline | about twice as wide as tall | 444.1 x 221.4 um, 2.006 to 1, 98,323 um2 (goal 100,000 um2); revision B 444.1 x 210.3 um, 2.111 to 1 | `scripts/check_floorplan.tcl` on top-48 and revb-17 |
| Cells | 21,000 / 19,000 / 13,000 (estimates) | front end 43,701 placed (fill aside), scorer 24,932; top 47,643 placed (A), 47,532 (B), 37,672 synthesized, within sign-off's size bar | `runs/cell_counts.rst`, `runs/own_measurements.rst`, sign-off of top-45 |
| Static IR drop | 3% per rail (1% in each partition, 2% in the top) | partitions pass sign-off's `ir`; top: sign-off 2.61% (A) and 2.68% (B) on VDD, VSS within 2%, with each partition's current drawn at its centre (`tool:` row); the project's check with it spread over the partitions' pins 1.45% / 1.19% (A) and 1.25% / 1.44% (B) | sign-off of fe-18, scorer-10, top-45 and revb-16; `make ir-check`'s recipe on top-45 and revb-16 |
| Slew and capacitance | the cells' and views' limits | partitions pass; B passes (the ECO's slew moves); A: three pins over at SS, worst `_59918_/B` at 343.5 ps behind a hold delay cell in the column channel (pending) | sign-off of fe-22, top-48 and revb-17 |
| Clock budget (*PDCCH pre-screener timing*) | latest register 720 ps, spread 45 ps, partitions within 20 ps of the median | latest register met (A 719.9 ps, B 679.6 ps); A: partitions -16.2 to +16.3 ps, spread 48.6 ps (missed); B: spread 41.8 ps, u_fe2 and u_fe3 +35.2 and +36.9 ps (missed); both misses pending | `scripts/clock_report.tcl` on top-48 and revb-17 (final, extracted) |
| Layers | partitions M1 to M6, top M1 to M7, M8 and M9 power | partitions within M6, top within M7, supplies within M9 (sign-off `routing`, floorplan check) | fe-18, scorer-10, top-45, revb-16 |
| Revision B | strip ceded, pins, partitions and keep-out unchanged, logic proven against revision A | strip free of cells, pins and partitions; sign-off's `frozen` keeps revision A's logic, ports, pins and pin order; `equiv` against revision A's synthesized netlist | sign-off of revb-16 |

The SRAM view is typical only, so every SRAM-bound figure is an estimate.

## Status

Closed:

* the specification (*PDCCH candidate pre-screener*, *PDCCH pre-screener
  interface*, *Partition interfaces*, *PDCCH pre-screener timing*) and the
  review table (*Design review*, rows R1 to R16, C1 to C4 and P1 to P24);
  the interface gives each slot tag's window, the slot start's two moments
  (`STATUS` active, then the front ends taking REGs 56 cycles later), the
  first strobe after a reset, the REGs that still count for a closing slot
  and which registers are shadow registers; the plan's pause terms are the
  RTL's counts, with a worst case of 1,275 cycles for a short slot of three
  CORESETs (P24);
* the bit-exact reference model, its cases and the exhaustive bank-map check;
* the RTL of every level at full size with the mends of P18 to P20: tags
  judged by window, with stale entries dropped, the starting slot's tag held
  until the front ends take it, and AXI4-Lite requests taken only at a
  handshake;
* the self-checking testbench in twelve runs, with tests of every mended
  fault (`tags,tag_start`: two overruns, late REGs of a closed slot sent
  before and after the later slot takes REGs, three ahead, strobe spacings
  of 3 to 60 cycles after the last descriptor and of 1 to 60 cycles on an
  idle block; `reset_axi,axi_reset_handshake`: an AXI reset at the write and
  the read handshake). Each fails on the RTL of commit 90cbb29 and passes
  now; the late-REG test fails there only once the later slot takes REGs.
  Mutants pass both bars (29 of 30 caught, 19 of 20 in control logic; the
  two survivors are listed in `tb/README.md`), and line and branch
  coverage is above 90% at every level, all in CI;
* port nets that reach only partition pins keep no buffer only within
  20 um of their port (`PORT_DIRECT_MAX_UM`); the partitions' scan ports
  get port buffers, and `scripts/port_nets.tcl` checks the bound on the
  final databases (seen failing on a front-end database, which has no such
  net);
* flat timing fails on any negative setup or hold slack and times both
  revisions (`make flat`);
* the pending rows are keyed by item (`NAME:CHECK:ITEM`), and the own
  checks' misses stand under keys without a colon, with their figures;
* the front end of the mended RTL: fe-22 SIGNOFF PASS (28 checks, +0.7 ps
  of setup and +3.4 ps of hold at the worst corner), with no hold waiver.
  fe-20's configuration waiver was refused by sign-off and reverted; fe-21
  took synthesis without widened memory ports (the `rtl` item's unmatched
  registers), early capture leaves for every spine input, the ECO's port
  budgets on the extracted wires and clock pins split again after repair,
  and missed only two slew items, which fe-22 closed
  (`runs/front_end_closure.rst`);
* the scorer on this commit's flow: rebuilt byte for byte as scorer-10 and
  SIGNOFF PASS;
* the tree and route stages leave a bounded overflow to the detailed
  router (commits 70f9652 and 9a1ec15), and the views check a clock pin at
  its own limit (commits ad16218 and 67ab009).

Open:

* the port registers' window (sign-off's `clocks`, at most 50 ps from
  their clock's mean): a clean build of commit 3d8c275 on two other
  machines read `u_slot_ctrl.g_derive[0].u_derive.columns[7]` 70.3 ps
  after the mean at SS (66.1 at TT, 64.1 at FF). Each clean build of the
  top was another layout, because Yosys ordered the buffers on
  passed-through wires differently from run to run (review row P16); the
  top's synthesis now names them after their wires and gave one netlist
  in eight runs. On that netlist (top-51) the ECO's port-register pass
  left every port register within 30 ps of its clock's mean, and
  sign-off's `clocks` check passed, in a run that the kernel's
  out-of-memory killer stopped in its drc check, with no verdict; no
  whole sign-off of top-51 is recorded. The pass's last resort, moving a late register's clock pin
  up past its leaf buffers, ran in a trial on a register made 77 ps late
  (to +13.2 ps, route clean, `clocks` passed) and on revb-19, whose ECO was
  stopped in its route;
* revision A (top-51) misses hold at SS by 2.2 ps on one path,
  `u_fe3/rd_data[110]` into the gather of antenna 3, which the ECO's
  session read above its 12 ps margin for delay cells; the cause of the
  difference was not found (pending row, not yet mended);
* revision B on the reproducible netlist (revb-19) routed clean, and its
  ECO was stopped twice (once for the ECO script's change, once for memory
  beside revision A's sign-off): it has no final database, and its row in
  the sign-off table is revb-17's, an earlier netlist;
* the tops' sign-off is not PASS (A: see above; B: revb-17 SIGNOFF OPEN). Both rest on the `tool:`
  rows of `ir` (sign-off draws each partition's current at its centre:
  top-48 VDD 2.62% against 2%; the project's `make ir-check` spreads it
  over the partitions' pins and was not run on this layout) and of the
  port-buffer item (1,287 port nets wired straight to a partition pin
  within 6.1 um of the port, checked by `scripts/port_buffers.py` and
  `scripts/port_nets.tcl`, which pass on both final databases, and
  `scripts/port_nets.tcl` fails on revision A's global-placement database,
  whose scan ports are not yet buffered). Revision A (top-51) also has two
  slew pins over at SS, both partition inputs driven by top cells, 286.5
  and 282.0 ps against the views' 280 ps (pending, not yet attempted);
* the own checks were not run on top-51 and revb-19, and their pending
  rows still name top-48 and revb-17; on those, each run by hand with its
  recipe in an earlier session: floorplan check, clock report, port buffers,
  port nets and the revision check pass on both tops; scan shift and
  four-state reset pass on both (`runs/own_checks.txt`); flat timing misses on both revisions by up to 10.4 ps and
  the clock budget misses A's spread (48.6 ps) and B's u_fe2 and u_fe3
  windows (+35.2 and +36.9 ps), each on a pending row; `make ir-check` was
  not run; `make signoff` as one command has not run on this layout;
* P17, revision A's short on the feed-through bus at `u_fe0`'s east edge in
  the previous release build: the ECO's route repair with a guide on M4 to
  M6 is set and not yet run;
* the views check holds partition pins to the cells' 320 ps rather than
  their views' 280 ps (a weakness of the check); the top's own views now
  allow 240 ps at its inputs, not yet written on a new layout;
* release 1.0: not released, no `signoff run --release`, no tag.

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
simulations, the port-buffer check and the port nets' distance to their
partition pins (`scripts/port_nets.tcl`), revision B against revision A
(`scripts/compare_revisions.tcl`), flat timing of both revisions
(`make flat`), coverage, and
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
