# coupeville-pdcch

The PDCCH candidate pre-screener of a 5G handset modem, in ASAP7 at 1.0 GHz.
In every slot it takes the REGs of up to three CORESETs from four receive
antennas, estimates the channel on each REG's DMRS, combines the estimates per
CCE over REG bundles and antennas, scores every hashed search-space candidate
and forwards the best `LIST_DEPTH` (8) candidates to the polar decoder. It is
one top level (`pdcch`) with two hardened partitions: the antenna front end
`pdcch_fe`, placed four times, with four 256x64 SRAMs each, and the scorer
`pdcch_scorer` with two.

![Placed top level, run top-4: spine along the north edge with the keep-out, four front ends, scorer on the east](runs/pdcch_place.png)

The design is not signed off. It is at the trial-netlist stage: every level
is synthesized at full size and placed, and no level is routed yet.

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, slow corner | 1.0 GHz, WNS >= 0 | front end +1.4 ps, scorer +130 ps, top -4.8 ps, at placement with ideal clocks | runs fe-4, scorer-3, top-5 |
| REG intake | 100 cycles per 100 REGs per antenna | 100 | bench `workload`, commit fadf315 |
| Gather throughput | 200 cycles per 100 CCEs | 200 | bench `workload`, commit fadf315 |
| Gather latency | at most 11 cycles | 11 | bench `workload`, commit fadf315 |
| Ranked list | one compare and insert per cycle | single cycle, with RTL assertions | `rtl/pdcch_rank_list.sv` |
| SLVT share | at most 32% of cells | 13.1%, 15.0%, 11.0% | runs fe-3, scorer-2, top-5 |
| Starting utilization | front end 54%, scorer 52% | 54%, 52% at floorplan | runs fe-3, scorer-2 |
| Channels between partitions | at most 12 um | 5.2 and 2.0 um | run top-4 |
| Outline | about twice as wide as tall | 535.7 x 172.8 um, 3.1 to 1 | run top-4 (open) |
| Cells | 21,000 / 19,000 / 13,000 (estimates) | 33,737 / 19,738 / 36,451 at synthesis | runs fe-4, scorer-3, top-5 |
| Static IR drop | 3% per rail (2% top, 1% partitions) | not run | |
| Layers | partitions M1 to M6, top M1 to M7, M8 and M9 power | set in the flow, not routed yet | |
| Hold, fast corner | WNS >= 0 | -11.2, -12.5, -10.0 ps before any hold repair | runs fe-4, scorer-3, top-5 |

Runs fe-4, scorer-3 and top-5 were made on the RTL of commit dc0edf9; the
cell counts, SLVT shares and channel widths come from the earlier runs fe-3,
scorer-2 and top-4. top-5 used an exploratory SDC (see its run record). The
SRAM view is typical only, so every SRAM-bound figure is an estimate.

## Status

Closed:

* the specification (*PDCCH candidate pre-screener*, *PDCCH pre-screener
  interface*, *Partition interfaces*, *PDCCH pre-screener timing*) and the
  review table (*Design review*), including the four cases of the second reading
  (slot tags on the RE streams, a pending configuration set, overlapping
  CORESETs, CORESETs scored only when complete);
* the bit-exact reference model, its cases and the exhaustive bank-map check;
* the RTL of every level at full size, and the self-checking testbench with
  twelve runs that pass, with mutants passing both bars (three survivors,
  listed in the testbench's notes, section Mutants);
* constraints by mode for every level, and early sign-off passing on the
  front end's placed database and the scorer's netlist;
* the flow of every level through placement, and the floorplan check.

Open:

* the top's congestion: run top-5 placed at -4.8 ps, but its global route
  was still removing overflow when this was written (as was top-4's), it
  warns of VSS wires outside the die, and it ran with an exploratory SDC because the flow's check stops on ten
  unconstrained `scan_out` ports until the chains are stitched and on the two
  reset synchronizers' first stages, which the constraints bound only by
  `set_max_delay`;
* every level is well above its size estimate, so the outline is about three
  times as wide as tall;
* clock trees, scan stitching, routing, GDS, IR drop and the full sign-off
  run of every level; coverage is not measured yet;
* early sign-off of the top needs the partitions' typical timing views, which
  the flow does not write yet;
* revision B.

## Use

The tools the project needs, as installed on the machine: `signoff` (the
project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys (with
`read_slang`), Verilator, and Python 3. The test command is

    make ci

which `.ci/run` calls. It runs the model's tests and the exhaustive bank-map
check, `signoff run --only lock,design,bench` on every level (and mutants on
the top), the front end through global placement with
`scripts/check_floorplan.tcl`, and `signoff run --early` on every level, and
ends with a line `N passed, N failed`.

Other targets: `make <level>-synth`, `<level>-floorplan`, `<level>-place`,
`<level>-check` and `<level>-abstract` for `pdcch_fe`, `pdcch_scorer` and
`pdcch`, and `make images`. Build results go to `build/`, which a stage
reuses only while the hash of its inputs is unchanged. Test cases are
regenerated with `python3 model/gen_cases.py`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `pdcch_fe_gold_pkg.sv` is generated by `scripts/gen_gold_pkg.py` |
| `tb/` | the testbench, its test plan and the SRAM's simulation model |
| `model/` | reference model, case generator and model checks |
| `tests/cases/` | generated test inputs and expected outputs |
| `flow/` | synthesis and stage scripts, settings per level, pin order, constraints |
| `signoff/`, `designs/` | sign-off configurations and design descriptions |
| `doc/` | specification, interfaces, timing, review table |
| `runs/` | run table, run records and layout pictures |
