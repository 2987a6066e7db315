# Top-level testbench

`pdcch_tb` drives the pre-screener the way the modem does: four RE streams, the slot strobe, a polar decoder that takes descriptors with backpressure, and an AXI4-Lite master on `axi_clk`. The inputs and the expected outputs come from the reference model's cases in `tests/cases/`. The bench was written from *PDCCH pre-screener interface* and *Partition interfaces*, without reference to the RTL's internals.

A run is chosen with `+test=NAME`, or with a comma-separated list of names that run one after the other, and random choices (REG gaps, `cand_ready`, `bready` and `rready`, reset timing) follow `+seed=N` through the bench's own generator. `+period_ns=N` sets the `clk` period, and `axi_clk` runs at twice it with aligned rising edges. A run passes only when its last line is `BENCH PASS`. The first failed check ends it with `BENCH FAIL` and the reason (`+keep_going=1` continues instead). `+verbose=1` prints every strobe and slot end.

```
verilator --binary --timing -j 3 -Wno-fatal --top-module pdcch_tb rtl/pdcch_pkg.sv rtl/*.sv \
  tb/models/fakeram_256x64.sv tb/pdcch_tb_case_pkg.sv tb/pdcch_tb.sv
obj_dir/Vpdcch_tb +test=workload +period_ns=1
```

## Checks in every run

| What | Check |
|---|---|
| Descriptors | Each equals its line of `cand.hex`, with bits 47:46 set to the slot tag that the bench counts (strobes from the fourth `clk` edge after `rst_n` rises, modulo 4). `cand_last` marks exactly the last of each slot, every screened slot sends `LIST_DEPTH`, none arrives unexpected, and an offered descriptor holds while `cand_ready` is low. |
| Slot end | After a slot's last descriptor the bench reads `STATUS` (bits 6:2 against `status.hex`), `IRQ_STATUS` (slot done, and overrun or incomplete where the bench caused them) and compares `irq` with `IRQ_STATUS & IRQ_ENABLE`. It then clears `IRQ_STATUS` by writing ones. When no later strobe was sent, it also expects `STATUS` idle with the slot's tag, `IRQ_STATUS` 0, `irq` low, `PERF_SLOTS` equal to the slots completed, `PERF_PASS_CCES` equal to the CCEs of the highest scored CORESET, `PERF_PASS_CYCLES` at least twice that, and `PERF_LATENCY` from 4 to 11. |
| Pending strobe | A strobe sent while the previous slot runs must show in `STATUS` as pending, and a second one as overrun in `IRQ_STATUS` and `irq`. |
| Streams | No REG is taken before the front ends take the first slot after a core reset. A REG taken before the front ends can take its slot (before the 58th edge after the one that samples its strobe, or before the 59th after the previous screened slot's last descriptor) is allowed only twice per stream and slot, because the ingress registers `ready` behind a two-entry skid buffer. The same limit holds for a replaced slot's REGs taken before the replacing strobe, and after that strobe they may be taken at any time. No REG of slot k is taken later than the first edge after the one that samples strobe k + 3. |
| AXI4-Lite | Every response is `OKAY`, except that a transfer overlapping a core reset may end with `SLVERR` and read data 0. Write address and data are accepted in one cycle. No `bvalid` or `rvalid` arrives without an outstanding transfer. |
| Resets | From the 8th `clk` edge of `rst_n` low: every `reN_ready`, `cand_valid`, `irq` and the AXI ready signals low. From the 4th `axi_clk` edge of `axi_rst_n` low: the AXI ready signals, `bvalid` and `rvalid` low. |
| Interrupt | `irq` stays low while `IRQ_ENABLE` is 0. |

## Runs

| Run | What it does | Review row or case |
|---|---|---|
| `+test=workload` | The workload case twice, REGs back to back on all antennas and `cand_ready` high, the second strobe sent during the first slot's passes. `PERF_LATENCY`, `PERF_PASS_CYCLES` and `PERF_PASS_CCES` are sampled over AXI4-Lite through the slot. Prints `FIGURE re_cycles_per_100_reg` (limit 100), `FIGURE gather_latency_cycles` (limit 11) and `FIGURE gather_cycles_per_100_cce` (limit 200). Its activity is the one for power. | R1, R2 |
| `+test=combine` | The combine case in order, then again with REG gaps, backpressure and the second strobe during the first slot's passes. Its third slot saturates every metric of one CORESET, so that the list must order equal metrics, and the residual sum of every CCE of the other. | R2 |
| `+test=banks` | The banks case (120, 3 and 12 CCEs), the same two ways. Its second slot has three interleaved CORESETs with different C overlapping in pairs and in threes, so that the REGs of its L = 2 CORESETs are written between those of the others. In its third slot two L = 2, R = 6 CORESETs hand over to a CORESET of another C three times, the last four REGs before each handover lie between the two CORESETs' 3C, and every CCE that holds one of them is in the list. Its fourth slot repeats the third with the middle CORESET interleaved at R = 3, so that the same REGs would change their row parity if they took that CORESET's R. | R7 |
| `+test=slots +seed=1` | The slots case twice over with REG gaps and backpressure. Every strobe is sent 32 cycles after the previous slot's last REG, during its passes, and the next configuration is written while it is pending. It includes the short slot, the double strobe and the slot without delivery gap, whose REGs are offered from the cycle after its strobe. | R1, R8, C1, C2, C4 |
| `+test=slots +seed=2` | As above, with REGs back to back and each strobe sent in the cycle after the previous slot's last REG was accepted, which must flag nothing. | R1, R8, C1, C2, C4 |
| `+test=empty,overlap` | Seven candidates, a slot with no enabled CORESET, and a slot in which candidates of every level end on the same CCEs, so that the walk stalls repeatedly, all both ways. Then two overlapping CORESETs with different `N_ID` and a third one, both ways. | R10, C3 |
| `+test=axi` | `ID`, `PARAMS` and reset values, field masks of every RW register, byte strobes, address bits 1:0, writes to read-only and unmapped addresses, address and data offered apart, a read and a write of one register in one cycle (the read must return the new value), W1C, every `IRQ_ENABLE` value against `irq`, and a double strobe whose skipped slot has no REGs, so that the replacing slot's REGs arrive two tags ahead of the active slot and must be held. One more slot follows. | register map |
| `+test=reset_core` | A core reset alone during REG intake, during a pass and while descriptors are held back, with AXI transfers in flight. An access in the first `axi_clk` cycle after it, every register at its reset value, then a slot. Then a strobe sampled at the third `clk` edge after `rst_n` rises, which must be lost, and after another reset one sampled at the fourth, which must be strobe 0 and forward empty descriptors. | resets |
| `+test=reset_axi,axi_reset_handshake` | An AXI reset alone at the same three points. The core must finish the slot unchanged, a write cut by the reset may or may not have been performed, and an access follows in the first cycle after it. Then, with `SS0_CANDS` at 0x00084643, a write to `CS1_RB` is offered and `axi_rst_n` falls in the cycle after `awready` and `wready` rise, while the master drops both valids and drives address 0x108, data 0x0007b9bc and all byte strobes. Neither register may change and no response may follow. A read is cut the same way after `arready` rises. | resets |
| `+test=reset_min +seed=3` | Twice in random order: `rst_n` for exactly 8 `clk` cycles, `axi_rst_n` for exactly 4 `axi_clk` cycles, and both together, each from a random time into the workload or the slots case with random gaps and backpressure. A slot follows each. | resets |
| `+test=reset_sweep` | A write and a read start in one cycle, and a minimum-length reset is asserted in each `clk` cycle from their offer to their last response, first the core reset and then the AXI reset. Each point checks the responses, the registers and one slot. | resets |
| `+test=tags,tag_start` | Slot sources from the tags case under strobes of the bench's choice. First a slot closed with nothing delivered, whose REGs come 2, 20, 40, 60, 80, 100, 150 or 200 cycles after the strobe two later and must be dropped. From 60 cycles on, that later slot already takes REGs, and from 100 on the bench first reads `STATUS` to see it active. A slot with the same tag and configuration follows and must be screened on its own late REGs. Then a slot that holds its descriptors while the next two are strobed with REGs and each is replaced, so that both sets of REGs must be taken and dropped. Then the same with two replaced slots without REGs, so that the third slot's tag is one behind the active slot's and its REGs must be held. Then the start of a slot whose tag follows a replaced one, strobed 3 to 60 cycles after the previous slot's last descriptor. Last, a slot without REGs is strobed on an idle block, a second strobe follows 1 to 60 cycles later and a third one three cycles after that with its REGs at once. At 1 cycle the second strobe must replace the first, and from 2 on it must close the first slot's intake and be replaced by the third. The third slot's REGs must be held until it starts, and it must be screened. | slot tags |

After every reset the bench runs the overlap case and checks its descriptors. Both resets are changed a quarter `clk` period after an edge, so that no edge sees them change.

## Readings of the specification

These choices are the bench's own where the specification leaves room.

- A strobe that must not close a slot comes after the slot's last REG was accepted on every stream (32 cycles after it in most runs, and in the next cycle in `+test=slots +seed=2`).
- The REGs of slot k are offered from the second cycle after the edge that samples strobe k - 1, and so that they are taken before strobe k + 3. Where the bench needs to know that a slot started and no REG shows it, it reads `STATUS`.
- A read and a write offered in the same `axi_clk` cycle are taken to reach the register file in the same `clk` cycle.
- A write cut by a core reset may answer `OKAY` or `SLVERR`, since the reset clears the register either way. A cut read must return 0 with `SLVERR` or the old value with `OKAY`.
- The pass counters are sampled as (`PERF_PASS_CCES`, `PERF_PASS_CYCLES`, `PERF_LATENCY`, `PERF_PASS_CCES`), and a sample counts only when both CCE readings agree.

## Coverage

`scripts/coverage.sh`, run from the project root, builds the bench with Verilator's line coverage, runs the twelve runs of `designs/pdcch.json` with their plusargs and `+period_ns=1`, merges their data with `verilator_coverage --write` and reports each level. Verilator's line coverage also counts both arms of every `if` and `?:` and every `case` item, and these are reported as branches. A module counts once however many copies it has, so the four front ends make one `pdcch_fe`. The top's figure (`pdcch`) is all RTL outside `u_fe*` and `u_scorer`, and the bench and the SRAM model in `tb/models` are left out.

```
scripts/coverage.sh                 # about 70 s with 3 threads
scripts/coverage.sh --report FILE   # report on a .dat that already exists
```

The script fails when a level is below 90% of its lines or branches, when a run does not end with `BENCH PASS`, and when a tool, a file or a level's points are missing or a line of the data cannot be read. Its output goes to `build/coverage/`: `merged.dat`, the annotated sources of every module with a point not reached (`annotated/`) and the list of those points (`uncovered.txt`). Toggle coverage is left out, because it made the build take 92 s instead of 50 s and the 288-bit data paths would dominate its figure.

The figures below are from `scripts/coverage.sh` over the twelve runs of `designs/pdcch.json`.

| Level | Lines | Branches |
|---|---|---|
| `pdcch_fe` | 100.0% (99 of 99) | 100.0% (140 of 140) |
| `pdcch_scorer` | 100.0% (109 of 109) | 100.0% (190 of 190) |
| `pdcch` | 99.5% (184 of 185) | 98.7% (235 of 238) |

Nothing is excluded. An exclusion would go in `scripts/coverage_exclusions.txt` as `file:line reason`, and one that matches no point fails the script. These points are not reached:

| Point | Why |
|---|---|
| `pdcch_gather.sv:43` and `44`, saturation in `scale` | A bundle sum stays below 2^17 in size, because an estimate is at most 4,096 per RE, so 12,288 per REG and 73,728 for a bundle of six. The saturation cannot be reached with 12-bit REs. |
| `pdcch_slot_ctrl.sv:294`, `default` of the phase | The phase register only ever holds one of its 11 named codes. |

Sign-off's own coverage check (`signoff run signoff/pdcch.toml --only coverage`) passes with 99.9% of lines and 99.6% of branches over the whole RTL, and names the same points.

## Mutants

`signoff run signoff/pdcch.toml --only mutants` passes both bars with the default draw: 29 of 30 mutants over all modules are caught, and 19 of 20 in control logic (five more were proved equivalent and replaced).

The mutant at `pdcch_fe_index.sv:160` in `u_fe3`, which takes 3C from the CORESET of the REG four issues later, survived earlier draws and is now caught by `+test=banks`. The banks case's third slot was added for it, from the structure of the index pipeline rather than from the specification. In a scratch copy of the RTL with the same change in one front end at a time (`u_fe0` to `u_fe3` in turn), `+test=banks` ends with `BENCH FAIL slot 2 descriptor 0`, and with `+keep_going=1` all eight descriptors of the third slot differ in both passes. The unchanged RTL passes.

The mutant at `pdcch_fe_index.sv:183` in `u_fe3`, which takes R for the row parity from the CORESET of the REG four issues later, survived the draw after the copies of the address generator's registers were added. The banks case's fourth slot was added for it in the same way, and `+test=banks` now ends with `BENCH FAIL slot 3 descriptor 0` under that mutant.

Two mutants survive:

| Mutant | Why it survives | What would catch it |
|---|---|---|
| `pdcch_addr_gen.sv:120`: the phase starts at 1 instead of 0 | Every pass starts one cycle earlier in the same order, and the pass counters start with it. In a scratch copy the workload's slots forwarded the same descriptors at cycles 1622 and 2929 instead of 1625 and 2935, and every figure was unchanged. | A cycle-exact reference for the start of a pass, which the specification does not give. Listed. |
| `pdcch_fe.sv:157`, in `u_fe0`: the configuration is loaded every cycle instead of at slot start | The top changes the front ends' configuration only at a slot start, so the loaded values never differ while they are used. | Nothing at the top level, since the partition interface keeps these inputs stable for the whole slot. Listed. |
