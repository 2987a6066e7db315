# Gate-level checks

Two short simulations cover what sign-off's gate-level runs leave out: a four-state reset check in Icarus and a scan shift through every chain in Verilator. Both read a level's final netlist (`build/LEVEL/6_final.v` by default). Cell models are generated at run time from the ASAP7 Liberty with Yosys (`read_liberty -ignore_miss_func`) into `build/gatesim/LEVEL/`. The Liberty gives the clock gates only a state table, so they use our own model in `tb/models/asap7_icg.v`, and the SRAMs use `tb/models/fakeram_256x64.sv`. In the top's netlist the partitions are black boxes, so at the top both scripts also take the partitions' netlists and simulate the whole hierarchy.

## Reset check

`scripts/xcheck.sh` runs `tb/xcheck_tb.sv` in Icarus (`-g2012`, four-state) on the netlist. No flop or memory is initialized. `clk` runs at 1 ns and `axi_clk` at 2 ns with aligned rising edges. `rst_n` is held low for 8 `clk` cycles and `axi_rst_n` for 4 `axi_clk` cycles, the minimum lengths in the interface specification, and every other input is 0 (`scan_en` too). The control outputs are sampled at every falling `clk` edge from the 8th edge of the reset through 32 cycles after it, and each must be 0 or 1.

| Level | Control outputs |
|---|---|
| `pdcch` | `re0_ready` to `re3_ready`, `cand_valid`, `irq`, `s_axi_awready`, `s_axi_wready`, `s_axi_bvalid`, `s_axi_arready`, `s_axi_rvalid` |
| `pdcch_fe` | `re_ready`, `thru_in_ready`, `thru_out_valid`, `intake_done`, `coreset_done` |
| `pdcch_scorer` | `bank_free`, `slot_done`, `cand_valid` |

Data outputs, including `cand_desc`, `cand_last`, `rd_data` and the AXI4-Lite responses, are qualified by these and are not checked. A partition gets the same 8 cycles as the pin, because the top's registered copy of the reset is exactly as long as the reset at the pin.

```
scripts/xcheck.sh pdcch_fe [NETLIST]
scripts/xcheck.sh pdcch [TOP FE SCORER]
```

The last line is `XCHECK LEVEL PASS`. Otherwise each unknown output is named with the first cycle in which it was unknown, and the script exits with 1, as it does when the bench cannot be built or run.

## Scan shift

`scripts/scan_shift.sh` first traces every chain with `scripts/scan_chains.py`, from `scan_in[i]` through SI pins, buffers and inverters to `scan_out[i]`, and at the top through the partitions' own chains. The trace fails on any of these:

- a chain that breaks, forks, loops or ends at another `scan_out` bit
- a scan flop or a partition chain on no chain, or a flop or latch without scan
- a chain whose flops' clocks reach different clock ports (traced back through clock buffers, inverters and clock gates)
- a flop or clock gate whose SE is not on `scan_en`, or a net with two drivers

Each chain's length L and parity are reported. The parity is the number of flops and inverters modulo 2, because the scan flops have only QN.

The shift runs in Verilator (two-state) with `scan_en` high, both clock ports on one 10 ns clock, the resets low and every other input at 0. A random pattern of L + 16 bits for the longest chain is shifted into every chain at once, and `scan_out[i]` must repeat chain i's pattern L cycles later, inverted when the parity is odd, for at least its last 16 bits. While `scan_en` is high, a flop's D and a clock gate's ENA cannot change what is shifted. The simulation therefore runs on a copy of each netlist that keeps only the fan-in of SI, SE, clock and `scan_out` pins, with the other inputs of the kept cells tied low. At the top this cut the build from 125 s to about 60 s. The partitions are verilated once each as hierarchical blocks.

```
scripts/scan_shift.sh pdcch_scorer [NETLIST]
scripts/scan_shift.sh pdcch [TOP FE SCORER]
```

Every chain prints `SCANSHIFT LEVEL chain I length L PASS`, and the last line is `SCANSHIFT LEVEL PASS`. `SEED=N` changes the pattern.

## Last results

On the final netlists of runs top-45 (revision A), revb-15 and revb-16 (revision B), and before them top-43 and revb-13, each with fe-18's and scorer-10's final netlists, both checks pass (the commands of `make signoff`'s own checks, run by hand on those databases):

| Netlist | Reset check | Scan shift |
|---|---|---|
| top-45 `6_final.v` | `XCHECK pdcch PASS` (32 s to build, 22 s to run) | `SCANSHIFT pdcch PASS` (54 s to trace and build, 1 s to shift) |
| revb-15 `6_final.v` | `XCHECK pdcch PASS` (37 s to build, 29 s to run) | `SCANSHIFT pdcch PASS` (73 s to trace and build, 1 s to shift) |
| revb-16 `6_final.v` | `XCHECK pdcch PASS` (24 s to build, 20 s to run) | `SCANSHIFT pdcch PASS` (54 s to trace and build, 1 s to shift) |
| top-43 `6_final.v` | `XCHECK pdcch PASS` (37 s to build, 31 s to run) | `SCANSHIFT pdcch PASS` (72 s to trace and build, 1 s to shift) |
| revb-13 `6_final.v` | `XCHECK pdcch PASS` (30 s to build, 27 s to run) | `SCANSHIFT pdcch PASS` (52 s to trace and build, 1 s to shift) |

The earlier results below are kept for their record.

Of the three levels only the scorer had a `6_final.v` so far. The other two netlists were written with OpenROAD's `write_verilog` from the newest usable databases, with tap cells left out. Every chain was stitched by the flow. The top ran with the two partition netlists of this table. Its reset check ran on an earlier top database whose own chains had been stitched in a copy, before the flow stitched them.

| Level | Netlist | Reset check | Scan shift |
|---|---|---|---|
| `pdcch_fe` | from `5_1_grt.odb` | PASS, 10 s | PASS, chains of 2485 and 2485 flops, 20 s |
| `pdcch_scorer` | `6_final.v` | PASS, 6 s | PASS, chains of 1837 and 1836 flops, 18 s |
| `pdcch` | from `3_2_global.odb` | PASS, 62 s | PASS, 16 chains of 93 to 2485 flops (chain 15 on `axi_clk`), 44 s |

Both checks were also run on broken copies, once each:

| Input | Result |
|---|---|
| Front end with the D pin of the `re_ready` flop tied to its own QN, so the reset no longer reaches it | `XCHECK pdcch_fe FAIL: re_ready is unknown in cycle 8` |
| Front end with one flop's SI moved to the QN of the flop two places earlier | `chain 0 ... FAIL: forks after read_enable_2[3]$_SDFF_PN0_`, 1984 flops on no chain, and the shift fails at cycle 502 |
| Top with the first flop of chain 11 clocked from `axi_clk`, traced by `scripts/scan_chains.py` alone | `chain 11 ... FAIL: mixes axi_clk and clk at u_addr_gen.addr_first$_DFFE_PP_` |
| An intact front-end chain, with the bench told that it is one flop longer or of the other parity | the shift fails on that chain |

## Limits

Both simulations are zero-delay, so shift hold timing is left to sign-off's `shift` mode. The scan bench checks shift only, not capture. In Icarus a clock edge to or from X clocks a flop, so a flop behind a clock gate whose enable is still unknown takes its D, which is optimistic. The reset check applies the reset once, with every input at 0 and no traffic.
