# Release notes

## 1.0 (not yet released)

Release 1.0 is not tagged: its clean-checkout build and sign-off
(`make -j3 signoff` from an empty `build/`, on commit 9194019) did not
finish, since revision B's detailed route was stopped by hand to let
revision A's ECO and sign-off end within a session, and
`signoff run --release` has not passed on the top, whose pending rows are
listed in the README (Status). This section lists what the release
candidate holds at the commit the README names.

### Design

- RTL of every level at full size: the top `pdcch` (reset synchronizers,
  AXI4-Lite slave, register file with shadow, pending and active sets, slot
  and pass controller, address generator, four gathers, combiner with
  twelve squarers, register copies per antenna gather), the antenna front
  end `pdcch_fe` (RE ingress with a skid buffer, DMRS correlation, four
  256x64 SRAM banks, feed-through of the neighbouring stream) and the
  scorer `pdcch_scorer` (CCE store, noise estimate, CCE tree walk, ranked
  list of `LIST_DEPTH` = 8 with one compare and insert per cycle).
- The specification (*PDCCH candidate pre-screener*, *PDCCH pre-screener
  interface*, *Partition interfaces* with the hand-off notes, *PDCCH
  pre-screener timing*) and the review table (*Design review*, rows R1 to
  R16, C1 to C4 and P1 to P24).
- A bit-exact reference model in Python with its generated cases, and the
  exhaustive bank-map check.

### Verification

- The self-checking testbench of every level against the model's cases,
  mutants at both bars, line and branch coverage above 90% at every level,
  all in `make ci`.
- Gate-level checks of the final netlists: scan-shift simulation of every
  chain and four-state reset, both revisions (`tb/gate_level.md`).

### Implementation

- A flow per level on OpenROAD-flow-scripts' stages (`flow/level.mk`):
  synthesis with inferred clock gates, floorplan, macro placement, taps,
  power grid to M9, scan insertion and stitching by location, placement,
  clock tree with partition-branch balancing, global route with repair,
  detailed route, a scripted ECO stage on the routed database, fill, GDS and
  each partition's views at SS, TT and FF written one corner to a session,
  with arcs tabled over the input edge.
- Constraints by mode (`func`, `shift`) for every level, each exception with
  its reason.
- Revision B (`pdcch_revb`): the southern strip of 11.07 um ceded, the
  partitions' files frozen, pins, partitions and keep-out at revision A's
  coordinates, logic kept by sign-off's `frozen` and `equiv`.
- The project's own checks that sign-off does not make, in `make signoff`:
  floorplan and outline, clock budget, scan shift, reset, port buffers, IR
  with spread partition currents, revision check and flat timing.
- `make views`: the hand-off views of every level with a manifest of their
  hashes.
- A parallel build (`make -j2`): each level is built by one make at a time,
  detailed routes share a lock and an ECO's route holds it alone, so that
  the top's two revisions build side by side within the machine's memory.
- Revision B's ECO moves the top cells behind the partitions' outputs
  along their input's route, out of reach of swaps and sizing otherwise.
- Flat timing counts the port budgets from the reference register that
  sign-off takes on the top with the partitions' views.

- Slot tags are judged by window: the slot controller gives the front ends
  the next tag, the tags to hold and the active tag, and an input-buffer
  entry whose tag has passed to a newer slot is dropped. A new slot's tag is
  held until the front ends take it. The AXI4-Lite slave takes a request
  only at a handshake.
- The top buffers every port net whose partition pins lie more than 20 um
  from its port; flat timing times both revisions and fails on any miss;
  the pending rows are keyed by item, and the own checks' misses by keys
  without a colon.
- Synthesis keeps every register array's elements apart (no widened memory
  ports), so that each register has its RTL name; the front end's clock
  tree aims the capture leaves of every spine input early, its ECO measures
  the port budgets on the extracted wires, and its clock pins are split at
  50 ps of estimated slew, again after the tree stage's repairs. The front
  end of the mended RTL is signed off without a hold waiver (fe-22).
- The top places each partition's reset copy beside that partition's reset
  pin, and a clock gate's copy serves at most a leaf's span.
- The pause bound between slots counts the third pass behind the hashing
  whenever three CORESETs are scored; the worst case is 1,275 cycles.
- The top's ECO measures its port registers again after every other move,
  and one more than 30 ps from its clock's mean gets faster (or slower)
  flavours of up to three clock cells above it, then, if still late, its
  clock pin moved up past its leaf buffers where slew and slack allow
  (`ECO_PORT_SKEW_FINAL`).
- The top's synthesis gives one netlist from run to run: the buffers that
  Yosys puts on passed-through wires are named after the wires they drive
  (`SYNTH_NAME_BUFFERS`), where their order used to change between runs and
  with it the whole layout (review row P16).
- The top's ECO places delay cells on hold paths again once every clock
  move is done (`ECO_HOLD_INSERT_AFTER_CLOCKS`).
- A parallel `make signoff` runs every ECO alone: every OpenROAD stage,
  GDS writing and sign-off run takes a lock shared and an ECO exclusively.
  The own checks follow every level's sign-off, which runs with `-k`, and
  the top's synthesis runs beside the partitions.

### Known limits

The README's Status and the hand-off notes (*Partition interfaces*, section
Hand-off, Known limits) list every pending row, listed miss and surviving
mutant.
