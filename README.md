# coupeville-pdcch

The PDCCH candidate pre-screener of a 5G handset modem, in ASAP7 at 1.0 GHz.
In every slot it takes the REGs of up to three CORESETs from four receive
antennas, estimates the channel on each REG's DMRS, combines the estimates per
CCE over REG bundles and antennas, scores every hashed search-space candidate
and forwards the best `LIST_DEPTH` (8) candidates to the polar decoder. It is
one top level (`pdcch`) with two hardened partitions: the antenna front end
`pdcch_fe`, placed four times, with four 256x64 SRAMs each, and the scorer
`pdcch_scorer` with two.

![Top placed, run top-31: the four front ends and the scorer (blue) and the top's own cells in the spine west of the keep-out (flops orange, buffers green, other logic grey)](runs/pdcch_3_place.png)

![Front end routed, run fe-18: four SRAMs (blue) along the north edge, the feed-through chain's columns (green) and the logic below](runs/pdcch_fe_6_final.png)

Figures below come from the runs they name. The partitions' signed-off
databases are those that the flow of commit 513d4ac builds: their stage
hashes are current there. The outline was reshaped this round to about two to one (444.5 x 216 um,
2.06 to 1, 96,018 um2; it was 547.3 x 172.8 um, 3.2 to 1), and every level
was built again on it. The scorer is signed off (run scorer-10, SIGNOFF
PASS). The front end (run fe-18) is routed with no router violation and
is signed off (run fe-18, SIGNOFF PASS, 28 checks). The top (runs top-21 to top-31) has been placed, its clock tree
built and globally routed on the new outline: its best global route (run top-27) read -84.0 ps of setup and -96.6 ps of hold with 723 overflow, and the latest (top-31) -166.5 ps and -41.0 ps with 1,190, all of it at the column channel's top corner, so it was not routed in detail. Revision B is placed on the new outline (revb-3) and passes the
revision check against revision A's placement.

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, slow corner | 1.0 GHz, WNS >= 0 | front end +0.5 ps, scorer +42.8 ps (sign-off, extracted); top -84.0 ps at global route (not extracted) | sign-off of fe-18 and scorer-10, run top-27 |
| Hold, both corners | WNS >= 0 | front end +1.2 ps; scorer +15.0 ps; top -96.6 ps at global route (cand_ready into the scorer) | same |
| REG intake | 100 cycles per 100 REGs per antenna | 100 | bench `workload`, sign-off of scorer-10 |
| Gather throughput | 200 cycles per 100 CCEs | 200 | same |
| Gather latency | at most 11 cycles | 11 | same |
| Ranked list | one compare and insert per cycle | single cycle, with RTL assertions | `rtl/pdcch_rank_list.sv` |
| Line and branch coverage | 90% at every level | front end 100% / 100%, scorer 100% / 100%, top 99.5% / 98.7% | `scripts/coverage.sh`, commit c3ead04 |
| SLVT share | at most 32% of cells | front end 13.7% (fe-18 final), scorer 10.8% (scorer-10 final), top 10.5% (top-23 placed) | `scripts/check_floorplan.tcl`, placement report |
| Utilization | front end 54%, scorer 52% at the start | 54.0% and 52.0% at floorplan; 61% and 58% routed, fill aside | runs fe-18, scorer-10 |
| Channels between partitions | at most 12 um | 11.8 um between columns, 11.9 um west of the scorer, 5.0 um between rows | floorplan of top-28 |
| Outline | about twice as wide as tall | 444.5 x 216 um, 2.06 to 1, 96,018 um2 (goal 100,000 um2); revision B 444.5 x 205.2 um, 2.17 to 1 | floorplan of top-28 and of revision B |
| Cells | 21,000 / 19,000 / 13,000 (estimates) | front end 43,701 placed (fill aside), scorer 24,932; top 37,677 synthesized, above the ceiling of 26,000 (pending) | fe-18 and scorer-10 final, top-28 synthesis |
| Static IR drop | 3% per rail (1% in each partition) | partitions pass sign-off's `ir`; top not run on the new outline | sign-off of fe-18 and scorer-10 |
| Layers | partitions M1 to M6, top M1 to M7, M8 and M9 power | partitions routed within M6 (sign-off `routing`) | fe-18, scorer-10 |

The SRAM view is typical only, so every SRAM-bound figure is an estimate.

## Status

Closed:

* the specification (*PDCCH candidate pre-screener*, *PDCCH pre-screener
  interface*, *Partition interfaces*, *PDCCH pre-screener timing*) and the
  review table (*Design review*, rows R1 to R16, C1 to C4 and P1 to P9);
* the bit-exact reference model, its cases and the exhaustive bank-map check;
* the RTL of every level at full size, the self-checking testbench, mutants
  passing both bars, and line and branch coverage above 90% at every level,
  all in CI; after the freeze, the top takes a copy of the address
  generator's mode and read registers and of the tag pipeline's controls for
  every antenna, and of the core reset for every partition, each with its
  run as the reason (the plan, section *RTL freeze*);
* constraints by mode for every level;
* the outline at 2.06 to 1 within the die-area goal, checked by the top's
  floorplan script and by `scripts/check_floorplan.tcl` (both seen failing
  on a 1.7 to 1 scratch floorplan), with rows only in the top's spine, a
  5 um row channel and revision B's tracks kept on revision A's grid;
* the scorer, signed off on the new outline from the committed flow (run
  scorer-10, SIGNOFF PASS);
* the front end on the new outline (run fe-18): no global-route overflow,
  +0.1 ps at global route, no router violation after 60 iterations, and an
  ECO stage of flavour swaps on extracted parasitics (`runs/outline_reshape.rst`);
* the project's own checks that sign-off does not make, run by `make signoff`
  after the tool's own run of every level: the floorplan, outline, scan chain,
  SLVT and layer check (`scripts/check_floorplan.tcl`), the four-state reset
  check and the scan-shift simulation of the final netlists
  (`tb/gate_level.md`), flat timing across the hierarchy
  (`scripts/flat_timing.tcl`), coverage (`scripts/coverage.sh`), the clock
  budget report (`scripts/clock_report.tcl`), cell counts by kind
  (`scripts/cell_kinds.tcl`) and the bump sources of sign-off
  (`scripts/bump_sources.py`, in CI). On both partitions' final databases
  and netlists the floorplan check, the scan-shift simulation and the
  four-state reset check pass, and their trees meet the clock budget of
  *PDCCH pre-screener timing* (front end 277.7 to 349.1 ps, scorer 245.4 to
  290.2 ps at SS, extracted).

Open:

* the top: not routed in detail on the new outline. Its tree stage came to
  -2.1 ps of setup (top-27) and top-31's tree meets the clock budget, but
  global route left 723 (top-27) and 1,190 (top-31) overflow at the
  north-west corner of `u_fe1`, where `u_fe1`'s first north pins meet the
  column channel, and -84.0 to -166.5 ps on a gather's mode copy. Three
  attempts at the corner did not close it, nor did a trial with the front
  end's pins moved off the corner. The route guides show spine nets that
  cross from the spine's west half to its east half dropping into the
  partitions' top edge there, so the spine's horizontal tracks at that cut
  are what is short (`runs/outline_reshape.rst`). `cand_ready` misses hold by
  96.6 ps at FF into the scorer, whose pin wants 83 ps of hold time, and a
  delay cell for it could stand only in the spine, 200 um away (top-28).
  IR drop of the top is not judged on the new outline (`signoff/pending`)
* revision B: placed on the new outline (revb-3, -2.6 ps with ideal clocks),
  with revision A's track positions and the revision check passing against
  top-31; no tree, route or sign-off on it;
* the top's cell count is above the specification's ceiling of 26,000 (the
  estimate of 13,000 left out the register file, the copies and the
  squarers' adders), a pending row;
* hand-off views of the top (the target runs on both partitions), the
  integration notes and release 1.0.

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
sign-off of every level and then the project's own checks. `make views`
writes the hand-off views of every level (GDS, LEF, Liberty at SS, TT and FF,
netlist, DEF, SPEF, the SDC of each mode) to `build/views`, with a manifest
of their hashes. Stage targets are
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
| `tests/cases/` | generated test inputs and expected outputs |
| `flow/` | synthesis and stage scripts, settings per level, pin order, constraints |
| `scripts/` | CI, coverage, layout and gate-level checks, flat timing |
| `signoff/`, `designs/` | sign-off configurations and design descriptions |
| `doc/` | specification, interfaces, timing, review table |
| `runs/` | run table, run records, sign-off excerpts and layout pictures |
