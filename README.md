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

No release has been made: release 1.0 is open (see Status). The record of
this layout is one run of `make -j3 signoff` on a clean checkout of commit
9194019 with an empty `build/`, from committed files alone. In it the front end (fe-23)
and the scorer (scorer-11) are signed off, revision A (top-52) gave
SIGNOFF OPEN, 27 checks passed, open on ir, slack and electrical, each on its pending rows (`runs/pdcch_signoff.txt`), and revision B (revb-20) has no layout: its detailed
route was stopped by hand at its third iteration so that revision A's ECO
and sign-off could end within the session, and the target's own checks,
which follow every level's sign-off, did not run. The own checks were run
by hand with the target's recipes on top-52 and the partitions. Revision
B's last sign-off is revb-17's, of a netlist that a clean build no longer
makes. The run's records are in `runs/` (`runs/top_closure.rst`, section
Clean build of the repaired commit).

![Revision A routed, run top-52 (the same picture as top-51's, byte for byte): the four front ends and the scorer (blue), the top's own cells in the spine, the tie strips in the column channel and the scorer's clock band east of the keep-out](runs/pdcch_6_final.png)

![Revision B routed, run revb-17: the same partitions at the same coordinates on a die 11.07 um shorter](runs/pdcch_revb_6_final.png)

![Front end routed, run fe-23 (the same picture as fe-22's, byte for byte): four SRAMs (blue) along the north edge, the feed-through chain's columns (green) and the logic below](runs/pdcch_fe_6_final.png)

The RTL judges the RE streams' slot tags by window (the front end's
`slot_next`, `slot_hold` and `slot_active` in place of `slot_tag`), lets
the front ends take a new slot's tag only when they start it, and takes
AXI4-Lite requests only at a handshake (commit c7e3d3e, review rows P18 to
P20), and the top buffers its long port nets to the partitions (P23). This
layout is of that RTL: fe-23, scorer-11 and top-52 of the clean build;
revision B's last layout, revb-17, is of an earlier netlist
(`runs/front_end_closure.rst`, `runs/top_closure.rst`).

The outline is 444.1 x 221.4 um (2.006 to 1, 98,323 um2 against the goal of
100,000 um2) on top-52; revision B's is 444.1 x 210.3 um (2.111 to 1) on revb-17.

Sign-off (`signoff run`, the installed command, version 1.6d):

| Level | Run | Verdict | Open |
|---|---|---|---|
| `pdcch_fe` | fe-23 (clean build of 9194019) | SIGNOFF PASS, 28 checks | none |
| `pdcch_scorer` | scorer-11 (clean build of 9194019) | SIGNOFF PASS, 28 checks | none |
| `pdcch` (revision A) | top-52 (clean build of 9194019) | SIGNOFF OPEN, 27 checks passed; `clocks` passed 16 of 16 items | slack (hold at SS, 2.2 ps short on one path, pending), electrical (two slew pins at SS, pending; the `tool:` port-buffer item), ir (`tool:` row, VDD 2.62%) |
| `pdcch_revb` (revision B) | revb-20 (clean build of 9194019) | no verdict: its detailed route was stopped by hand (see Status); the last verdict is revb-17's (earlier netlist), SIGNOFF OPEN, 29 checks passed | revb-17: ir and port buffers (`tool:` rows) |

The final stage read revision A's setup at +13.9 ps and hold at -2.2 ps
(top-52), as sign-off did. Flat timing across the hierarchy, the project's
own check, run by hand on top-52 with `make flat`'s recipe, misses hold at
every corner (`runs/flat_timing.txt`: -20.8 ps at SS on `u_fe3/rd_data[164]`
into the gather of antenna 3, -7.3 ps at TT, -5.5 ps at FF on a port wired
straight to a partition) and meets setup (+0.1 ps at SS), each miss on a
pending row with its paths. Revision B was not timed flat (no layout).

## Targets and results

Measured figures are those of the clean build of commit 9194019 (fe-23,
scorer-11, top-52) where the row names them; revision B was not measured
in it, and rows that give revision B name revb-17 (an earlier netlist),
revb-16 or top-45 for the layout that they come from. Coverage is this
commit's (`scripts/coverage.sh`, run by hand beside the clean build, and in
CI).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, slow corner | 1.0 GHz, WNS >= 0 | front end +0.7 ps (fe-23), scorer +42.8 ps (scorer-11); top +13.9 ps (revision A, top-52, sign-off as the final stage); revision B not measured (revb-17: +6.6 ps at its final stage); sign-off, extracted, every mode | sign-off of fe-23, scorer-11 and top-52 |
| Hold, every corner | WNS >= 0 | front end +3.4 ps (fe-23), scorer +15.0 ps; top -2.2 ps at SS, one path (pending) (A, top-52); B not measured | same |
| REG intake | 100 cycles per 100 REGs per antenna | 100 | bench `workload`, sign-off of scorer-11 and top-52 |
| Gather throughput | 200 cycles per 100 CCEs | 200 | same |
| Gather latency | at most 11 cycles | 11 | same |
| Ranked list | one compare and insert per cycle | single cycle, with RTL assertions | `rtl/pdcch_rank_list.sv` |
| Line and branch coverage | 90% at every level | front end 100% / 100%, scorer 100% / 100%, top 99.5% / 98.7% | `scripts/coverage.sh`, in CI |
| SLVT share | at most 32% of cells | front end 13.9% of 41,099, scorer 10.8% of 23,266, top 9.2% of 45,350 (A); B not measured (revb-17: 9.4%) | `scripts/check_floorplan.tcl` on the final databases of fe-23, scorer-11 and top-52 |
| Utilization | front end 54%, scorer 52% at the start | 54.0% and 52.0% at floorplan; 61.2% and 58.0% routed, fill aside | floorplan check of fe-23 and scorer-11; routed figures of fe-18 and scorer-10 |
| Channels between partitions | at most 12 um | 11.8 um between columns, 11.9 um west of the scorer, 5.1 um between rows, in both revisions | floorplan of top-36 on |
| Outline | about twice as wide as tall | 444.1 x 221.4 um, 2.006 to 1, 98,323 um2 (goal 100,000 um2; top-52); revision B 444.1 x 210.3 um, 2.111 to 1 (revb-17) | `scripts/check_floorplan.tcl` on top-52 and revb-17 |
| Cells | 21,000 / 19,000 / 13,000 (estimates) | as the floorplan check counts them: front end 41,099, scorer 23,266, top 45,350 (A); within sign-off's size bar | floorplan check and sign-off `size` of fe-23, scorer-11 and top-52 |
| Static IR drop | 3% per rail (1% in each partition, 2% in the top) | partitions pass sign-off's `ir` (fe-23, scorer-11); top A: sign-off 2.62% on VDD with each partition's current drawn at its centre (`tool:` row); the project's check with it spread over the partitions' pins 1.39% / 1.32% (VDD / VSS); B not measured (revb-16: sign-off 2.68% on VDD, the project's check 1.25% / 1.44%) | sign-off of fe-23, scorer-11 and top-52; `make ir-check`'s recipe on top-52 |
| Slew and capacitance | the cells' and views' limits | partitions pass; A: two pins over at SS, `u_fe2/rd_lane[1]` at 286.5 ps and `u_scorer/cfg_cs_cces[5]` at 282.0 ps against the views' 280 ps (pending); B not measured (revb-17 passed) | sign-off of fe-23, scorer-11 and top-52 |
| Clock budget (*PDCCH pre-screener timing*) | latest register 720 ps, spread 45 ps, partitions within 20 ps of the median | partitions met (front end spread 32.4 ps, scorer 20.2 ps); A: latest register 721.3 ps, spread 51.7 ps and u_fe2 +29.6 ps from the median, all three missed (pending); the other partitions within 17.1 ps; B not measured (revb-17 missed u_fe2 and u_fe3 at +35.2 and +36.9 ps) | `scripts/clock_report.tcl` on the final, extracted databases of fe-23, scorer-11 and top-52 |
| Layers | partitions M1 to M6, top M1 to M7, M8 and M9 power | partitions within M6, top within M7, supplies within M9 | sign-off `routing` and floorplan check of fe-23, scorer-11 and top-52 |
| Revision B | strip ceded, pins, partitions and keep-out unchanged, logic proven against revision A | strip free of cells, pins and partitions; sign-off's `frozen` keeps revision A's logic, ports, pins and pin order; `equiv` against revision A's synthesized netlist | sign-off of revb-16 and revb-17; not measured in the clean build |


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

* `make signoff` from a clean checkout of the head has not finished as one
  command. The run of commit 9194019 (`make -j3 signoff`, empty `build/`)
  built both partitions and revision A and ran their sign-off, and revision B's
  detailed route was stopped by hand at its third iteration (2,017
  violations after the second) so that revision A's ECO, final stage and
  sign-off could end within the session; the target's own checks, which
  follow every level's sign-off, therefore did not run in it, and were run
  by hand with its recipes on top-52 and the partitions
  (`runs/own_checks.txt`). Revision B has no database of the repaired
  commit beyond global route (setup +0.9 ps, hold -9.2 ps, as revb-19), no
  sign-off and no own checks; its last sign-off is revb-17's (SIGNOFF OPEN,
  `runs/pdcch_revb_signoff.txt`), of a netlist that a clean build no longer
  makes, and its pending rows still name revb-17;
* the port registers' window (sign-off's `clocks`, at most 50 ps from
  their clock's mean): a clean build of commit 3d8c275 on two other
  machines read `u_slot_ctrl.g_derive[0].u_derive.columns[7]` 70.3 ps
  after the mean at SS (66.1 at TT, 64.1 at FF). The cause, a top-level
  synthesis that gave another netlist from run to run (review row P16), is
  mended. In the clean build, top-52's ECO left every port register within
  30 ps of its clock's mean (worst -25.9 ps in its session), and sign-off's
  `clocks` check passed 16 of 16 items. Revision B's port registers were not measured (no
  layout). The ECO's last resort, moving a late register's clock pin up
  past its leaf buffers, did not act in top-52; it ran only in a trial on a
  register made 77 ps late (to +13.2 ps, route clean, `clocks` passed);
* revision A (top-52) is not signed off: it misses hold at SS by 2.2 ps
  on one path, `u_fe3/rd_data[110]` into the gather of antenna 3, which
  the ECO's session read above its 12 ps margin for delay cells (the cause
  of the difference was not found), and two slew pins at SS, both partition
  inputs driven by top cells, 286.5 and 282.0 ps against the views' 280 ps;
  each on a pending row, not yet mended. It rests besides on the `tool:`
  rows of `ir` (sign-off draws each partition's current at its centre:
  VDD 2.62% against 2%; `make ir-check`'s recipe, which spreads it over
  the partitions' pins, reads 1.39% / 1.32%) and of the port-buffer item (1,287
  port nets wired straight to a partition pin within 6.1 um of the port;
  `scripts/port_buffers.py` and `scripts/port_nets.tcl` pass on top-52);
* the own checks on top-52, run by hand: the floorplan check, scan shift,
  four-state reset, port buffers and port nets pass; flat timing misses
  hold at every corner (-20.8, -7.3 and -5.5 ps) and the clock budget
  misses the latest register (721.3 ps against 720), the spread (51.7 ps
  against 45) and u_fe2's window (+29.6 ps against 20), each on a pending
  row; on the partitions every own check passes (`runs/own_checks.txt`);
* the views check holds partition pins to the cells' 320 ps rather than
  their views' 280 ps (a weakness of the check); the top's own views now
  allow 240 ps at its inputs, not yet written on a new layout;
* P17, revision A's short on the feed-through bus at `u_fe0`'s east edge in
  an earlier release build: the ECO's route repair with a guide on M4 to
  M6 is set; top-52's route ended with no violation;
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
sign-off of every level (with `-k`, so that one level's failure does not
stop the others) and then the project's own checks. With `make -j3`, the
partitions and the top's synthesis run side by side, then both revisions;
every OpenROAD stage, GDS writing and sign-off run takes a lock
(`/tmp/pdcch-route.lock`) shared and each ECO exclusively, since an ECO's
route takes up to 38 GB of the machine's 48. The own checks are: the floorplan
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
