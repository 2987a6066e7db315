# Top-level testbench

`pdcch_tb` drives the pre-screener the way the modem does: four RE streams, the slot strobe, a polar decoder that takes descriptors with backpressure, and an AXI4-Lite master on `axi_clk`. The inputs and the expected outputs come from the reference model's cases in `tests/cases/`. The bench was written from *PDCCH pre-screener interface* and *Partition interfaces*, without reference to the RTL's internals.

A run is chosen with `+test=NAME`, and random choices (REG gaps, `cand_ready`, `bready` and `rready`, reset timing) follow `+seed=N` through the bench's own generator. `+period_ns=N` sets the `clk` period, and `axi_clk` runs at twice it with aligned rising edges. A run passes only when its last line is `BENCH PASS`. The first failed check ends it with `BENCH FAIL` and the reason (`+keep_going=1` continues instead). `+verbose=1` prints every strobe and slot end.

```
verilator --binary --timing -j 3 -Wno-fatal --top-module pdcch_tb rtl/pdcch_pkg.sv rtl/*.sv \
  tb/models/fakeram_256x64.sv tb/pdcch_tb_case_pkg.sv tb/pdcch_tb.sv
obj_dir/Vpdcch_tb +test=workload +period_ns=1
```

## Checks in every run

| What | Check |
|---|---|
| Descriptors | Each equals its line of `cand.hex`, with bits 47:46 set to the slot tag that the bench counts (strobes since the core reset, modulo 4). `cand_last` marks exactly the last of each slot, every screened slot sends `LIST_DEPTH`, none arrives unexpected, and an offered descriptor holds while `cand_ready` is low. |
| Slot end | After a slot's last descriptor the bench reads `STATUS` (bits 6:2 against `status.hex`), `IRQ_STATUS` (slot done, and overrun or incomplete where the bench caused them) and compares `irq` with `IRQ_STATUS & IRQ_ENABLE`. It then clears `IRQ_STATUS` by writing ones. When no later strobe was sent, it also expects `STATUS` idle with the slot's tag, `IRQ_STATUS` 0, `irq` low, `PERF_SLOTS` equal to the slots completed, `PERF_PASS_CCES` equal to the CCEs of the highest scored CORESET, `PERF_PASS_CYCLES` at least twice that, and `PERF_LATENCY` from 4 to 11. |
| Pending strobe | A strobe sent while the previous slot runs must show in `STATUS` as pending, and a second one as overrun in `IRQ_STATUS` and `irq`. |
| Streams | No REG is taken before the first slot after a core reset starts. A REG taken before its slot can start (before its strobe, or before the previous slot's last descriptor) is allowed only twice per stream and slot, because the ingress registers `ready` behind a two-entry skid buffer. |
| AXI4-Lite | Every response is `OKAY`, except that a transfer overlapping a core reset may end with `SLVERR` and read data 0. Write address and data are accepted in one cycle. No `bvalid` or `rvalid` arrives without an outstanding transfer. |
| Resets | From the 8th `clk` edge of `rst_n` low: every `reN_ready`, `cand_valid`, `irq` and the AXI ready signals low. From the 4th `axi_clk` edge of `axi_rst_n` low: the AXI ready signals, `bvalid` and `rvalid` low. |
| Interrupt | `irq` stays low while `IRQ_ENABLE` is 0. |

## Runs

| Run | What it does | Review row or case |
|---|---|---|
| `+test=workload` | The workload case twice, REGs back to back on all antennas and `cand_ready` high, the second strobe sent during the first slot's passes. `PERF_LATENCY`, `PERF_PASS_CYCLES` and `PERF_PASS_CCES` are sampled over AXI4-Lite through the slot. Prints `FIGURE re_cycles_per_100_reg` (limit 100), `FIGURE gather_latency_cycles` (limit 11) and `FIGURE gather_cycles_per_100_cce` (limit 200). Its activity is the one for power. | R1, R2 |
| `+test=combine` | The combine case in order, then again with REG gaps, backpressure and the second strobe during the first slot's passes. | R2 |
| `+test=banks` | The banks case (120, 3 and 12 CCEs), the same two ways. Its second slot has three interleaved CORESETs with different C overlapping in pairs and in threes, so that the REGs of its L = 2 CORESETs are written between those of the others. | R7 |
| `+test=slots +seed=1` | The slots case twice over with REG gaps and backpressure. Every strobe is sent 32 cycles after the previous slot's last REG, during its passes, and the next configuration is written while it is pending. It includes the short slot, the double strobe and the slot without delivery gap, whose REGs are offered from the cycle after its strobe. | R1, R8, C1, C2, C4 |
| `+test=slots +seed=2` | As above, with REGs back to back and each strobe sent in the cycle after the previous slot's last REG was accepted, which must flag nothing. | R1, R8, C1, C2, C4 |
| `+test=empty` | Seven candidates, a slot with no enabled CORESET, and a slot in which candidates of every level end on the same CCEs, so that the walk stalls repeatedly, all both ways. | R10 |
| `+test=overlap` | Two overlapping CORESETs with different `N_ID` and a third one, both ways. | C3 |
| `+test=axi` | `ID`, `PARAMS` and reset values, field masks of every RW register, byte strobes, address bits 1:0, writes to read-only and unmapped addresses, address and data offered apart, a read and a write of one register in one cycle (the read must return the new value), W1C, every `IRQ_ENABLE` value against `irq`, and a double strobe whose skipped slot has no REGs, so that the replacing slot's REGs arrive two tags ahead of the active slot and must be held. One more slot follows. | register map |
| `+test=reset_core` | A core reset alone during REG intake, during a pass and while descriptors are held back, with AXI transfers in flight. An access in the first `axi_clk` cycle after it, every register at its reset value, then a slot. | resets |
| `+test=reset_axi` | An AXI reset alone at the same three points. The core must finish the slot unchanged, a write cut by the reset may or may not have been performed, and an access follows in the first cycle after it. | resets |
| `+test=reset_min +seed=3` | Twice in random order: `rst_n` for exactly 8 `clk` cycles, `axi_rst_n` for exactly 4 `axi_clk` cycles, and both together, each from a random time into the workload or the slots case with random gaps and backpressure. A slot follows each. | resets |
| `+test=reset_sweep` | A write and a read start in one cycle, and a minimum-length reset is asserted in each `clk` cycle from their offer to their last response, first the core reset and then the AXI reset. Each point checks the responses, the registers and one slot. | resets |

After every reset the bench runs the overlap case and checks its descriptors. Both resets are changed a quarter `clk` period after an edge, so that no edge sees them change.

## Readings of the specification

These choices are the bench's own where the specification leaves room.

- A strobe that must not close a slot comes after the slot's last REG was accepted on every stream (32 cycles after it in most runs, and in the next cycle in `+test=slots +seed=2`).
- A slot's REGs are offered once the slot two strobes before it has started, never earlier, because a tag three ahead reads as an older slot's. Where the bench needs to know that a slot started and no REG shows it, it reads `STATUS`.
- Once a slot has ended and no strobe is pending, `STATUS` bits 9:8 still hold that slot's tag.
- A read and a write offered in the same `axi_clk` cycle are taken to reach the register file in the same `clk` cycle.
- A write cut by a core reset may answer `OKAY` or `SLVERR`, since the reset clears the register either way. A cut read must return 0 with `SLVERR` or the old value with `OKAY`.
- The pass counters are sampled as (`PERF_PASS_CCES`, `PERF_PASS_CYCLES`, `PERF_LATENCY`, `PERF_PASS_CCES`), and a sample counts only when both CCE readings agree.

## Mutants

`signoff run signoff/pdcch.toml --only mutants` passes both bars. Three mutants of the drawn 50 survive (run of 20:05 on the commit that added the banks and empty slots):

| Mutant | Why it survives | What would catch it |
|---|---|---|
| `pdcch_fe_index.sv:160`, in `u_fe3` only: the 3C comparison reads the CORESET index of the REG four issues later | only REGs whose `b'` lies between the two CORESETs' 3C and that follow another interleaved CORESET within four issues go to a wrong bank, and on one antenna this did not move a listed metric | open: a slot with an L = 2, R = 6 CORESET whose listed candidates cover the REGs at such transitions on every antenna |
| `pdcch_addr_gen.sv:113`: the phase starts at 1 instead of 0 | the valid stages advance only on the second phase, so the whole pass starts one cycle earlier with the same order; no port sees a different value, only a different cycle | none without a cycle-exact reference for the pass start; listed |
| `pdcch_fe.sv:147`, in `u_fe0`: the CORESET base is loaded every cycle instead of at slot start | the top changes the front ends' configuration only while their intake is closed, so the base never differs while it is used | none at the top level, since the partition interface keeps the inputs stable for the whole slot; listed |
