PDCCH candidate pre-screener
============================

The pre-screener sits between the RE demapper and the polar decoder of the
modem. In each slot it takes the REGs of up to three CORESETs from four receive
antennas, estimates the channel on the DMRS of every REG, combines the
estimates per CCE over REG bundles and antennas, and scores every hashed PDCCH
candidate by its pilot likelihood. Only the best ``LIST_DEPTH`` candidates of
the slot go on to the decoder. The modem has one instance, which it shares
between its component carriers, so a slot's work has to finish quickly to make
room for the next carrier's slot.

The data flow is short. Each antenna's stream enters its own front end, which
correlates the three DMRS REs of a REG against locally generated pilots and
writes one 64-bit word per REG into four SRAM banks. Once the slot's REGs are
all written, the top reads one CCE every two cycles from all 16 banks at once,
sums each REG bundle coherently, squares the bundle sums and adds them over
bundles and antennas. The scorer stores the CCE statistics of a CORESET,
estimates its noise, walks the CCE tree and offers every hashed candidate to a
list kept in rank order. After the slot's last CORESET the list is sent to the
decoder.

What is seen at the ports and registers, and every bit of the processing, is
specified in *PDCCH pre-screener interface*. The ports between the levels and
their cycle timing are in *Partition interfaces*.

Levels and units
----------------

The design is one top level with two hardened partitions. The front end is
hardened once and placed four times, one copy per antenna.

.. list-table::
   :header-rows: 1
   :widths: 12 16 22 16 20

   * - Level
     - Module
     - Instances
     - Own cells
     - SRAMs (``fakeram_256x64``)
   * - top
     - ``pdcch``
     - 1
     - 13,000
     - none of its own
   * - front end
     - ``pdcch_fe``
     - ``u_fe0`` to ``u_fe3``
     - 21,000 each
     - 4 each
   * - scorer
     - ``pdcch_scorer``
     - ``u_scorer``
     - 19,000
     - 2
   * - total
     -
     -
     - 116,000
     - 18

The cell counts are first estimates and are replaced after the trial
synthesis. Unique logic comes to 53,000 cells, and the four copies of the front
end bring the placed total to 4 x 21,000 + 19,000 + 13,000 = 116,000 standard
cells. Counting each SRAM as one placed instance adds 18, which is lost in the
rounding. In the area figures of the floorplan the SRAMs count with their own
area.

The units of each level, in the order of the data flow:

* Front end: ingress register with a two-entry skid buffer and the slot-tag
  check, CORESET match and REG index, Gold sequence generator, DMRS
  correlator, word packer, bank writer and four SRAM wrappers. A feed-through
  carries the east neighbour's stream across the partition.
* Top: clock and reset wrappers, AXI4-Lite slave on ``axi_clk``, register file
  with its shadow, pending and active configuration sets, slot and pass
  controller, CCE address generator, gather registers for the 16 banks,
  bundle and antenna combiner, CCE accumulator and performance counters.
* Scorer: statistic ingress into two ping-pong SRAM banks, noise estimate,
  CCE-tree walk for aggregation levels 1 to 16, search-space hashing,
  likelihood metric, ranked list and candidate port.

The ranked list holds ``LIST_DEPTH`` entries, a package parameter. We planned
16, and the requirements accept 8 to 24. Every entry carries its own register,
comparator and shift multiplexer, so the depth is the parameter that moves the
size most. It is set after the first synthesis to bring the design nearest
116,000 placed cells. The first synthesis came out well above that at every
depth (about 33,000 cells per front end, 20,000 for the scorer and 30,000 for
the top's own logic, see the run record *First synthesis of every level*), so
``LIST_DEPTH`` is 8, the smallest accepted depth, and the remaining excess is
recorded there with its cause. Every slot forwards exactly ``LIST_DEPTH``
descriptors.

The top's own estimate of 13,000 cells counted only the four gathers and the
twelve squarers. Synthesis gives 37,677 cells (commit c3ead04): the register
file and the AXI slave hold about 1,500 registers with their decoders, the
address generator, slot controller and performance counters come on top,
and the squarers' and gathers' adders are larger than estimated. A corrected
estimate for the top is about 38,000 synthesized cells. The sign-off limits
keep their ceiling of 26,000 cells (twice the old estimate), which the top
misses, and the counts by kind are in the run record *Cell counts by kind*.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Clock
     - Period
     - Shift mode
     - Registers
   * - ``clk``
     - 1.0 ns
     - 10 ns
     - everything except the AXI4-Lite slave, including all partition logic
   * - ``axi_clk``
     - 2.0 ns
     - 10 ns
     - the AXI4-Lite slave only, a few hundred flops

Both clocks come from the modem's clock controller. ``axi_clk`` is ``clk``
divided by two, with rising edges aligned at our pins, so the constraints time
the two together and a path between them is an ordinary synchronous path with
no synchronizer. The register file itself is on ``clk``, which keeps the
``axi_clk`` tree small. Both trees are balanced to the same insertion delay,
because every path between the domains is checked against the skew between
them. The constraints are derived in *PDCCH pre-screener timing*, section
Clocks.

There is one reset per clock, ``rst_n`` and ``axi_rst_n``. Each is
asynchronous at its pin and passes a two-flop synchronizer wrapper on its own
clock. Every flop has a synchronous reset, since no ASAP7 scan flop has an
asynchronous one, and the partitions receive a registered copy of the core
reset from the top. The minimum lengths in the interface specification follow
from that chain. The 8 ``clk`` cycles of ``rst_n`` cover the two synchronizer
stages, the registered copy for the partitions and two ``axi_clk`` cycles (four
``clk`` cycles) for the AXI side to see the core in reset and end its
transfer, with one cycle to spare. The 4 ``axi_clk`` cycles of ``axi_rst_n``
cover its two synchronizer stages and the register between the slave and the
register file, again with one to spare.

Sign-off has two modes, ``func`` and ``shift``. In ``shift`` both clock ports
run at 100 MHz, ``scan_en`` is 1 and every clock gate is open. Clock gating is
inferred throughout, and every gate is an ICG cell behind a wrapper with its
test enable (``SE``) on ``scan_en``. There are 16 scan chains, allotted as
*Partition interfaces*, section Scan, states. A chain never mixes ``clk`` and
``axi_clk`` flops, so no chain needs a lockup latch between the domains.

Front-end banks and the gather
------------------------------

Each front end stores one 64-bit word per REG in four single-port banks of 256
words, 1,024 REGs in all. The gather must read a whole CCE (six REGs) from
every antenna in two cycles, three REGs a cycle, and a single-port bank gives
one word a cycle. Every read cycle therefore has to find its three REGs in
three different banks. The interleaver scatters a CCE's bundles across the
CORESET, so no fixed placement of REGs can do this. Instead the front end
chooses the bank of each REG when it writes it, from the bundle's interleaver
coordinate ``b' = (b - n_shift) mod N``. The bank map itself is specified in
*PDCCH pre-screener interface*, section REG index and bank map. Because the
address generator works in the same ``b'`` coordinates, it never needs
``n_shift``, and the read address is the same for all four antennas. Each
front end takes it from its own copy of the address register, which stands
near that front end's pins.

Bundles of 6 and 3
~~~~~~~~~~~~~~~~~~

For ``L = 6`` and ``L = 3``, and for non-interleaved CORESETs, the REG goes to
slot ``s = L b' + i``, with bank ``s mod 4`` and word ``s div 4``. Distinct slots never share a bank and word.
A read cycle takes three consecutive slots, either half of a six-REG bundle or
a whole three-REG bundle, and any three consecutive integers fall in three
different banks. This holds wherever the interleaver put the bundle, so these
bundle sizes need no further care.

Bundles of 2
~~~~~~~~~~~~

A two-REG bundle has no room for that trick, since a CCE's three bundles come
from three unrelated places. The bank is ``2p + i`` with the parity
``p = (row + column) mod 2`` of the bundle's interleaver position, and the word
is ``b' div 2``.

Two claims make this work. First, the bundles ``b' = 2k`` and ``2k + 1`` share
word ``k``, so they must differ in ``p``. Stepping ``b'`` by one either moves
one column along, which flips ``p``, or wraps from the last column to the next
row. A wrap flips ``p`` when ``C`` is odd. When ``C`` is even, the wrap falls
between ``b' = mC - 1`` and ``mC``, an odd and the following even coordinate,
never inside a pair. So the pair always uses both bank pairs.

Second, the three bundles of a CCE never all have the same parity. CCE ``j``
holds bundles ``x = 3j + t`` for ``t`` = 0, 1 and 2, at row ``x mod R`` and
column ``x div R``. The three cases:

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - ``R``
     - Parities of ``x = 3j, 3j + 1, 3j + 2``
     - Odd bundle
   * - 2
     - ``p`` runs 0, 1, 1, 0 and repeats every four bundles, so no three in a
       row are equal
     - the first when ``j`` is even, the last when ``j`` is odd
   * - 3
     - row ``t``, column ``j``, so ``p`` is ``j``, ``j + 1``, ``j`` (mod 2)
     - the middle one
   * - 6
     - for ``j = 2m`` row ``t`` and column ``m``, for ``j = 2m + 1`` row
       ``3 + t`` and column ``m``, so the middle parity always differs
     - the middle one

The bundle whose parity differs from the other two is the middle bundle ``M``
of the gather order, and the other two, ``A`` and ``B``, keep their order of
``x``. The first cycle reads both REGs of ``A`` (banks ``2p_A`` and
``2p_A + 1``) and REG 0 of ``M`` (bank ``2p_M``). The second reads REG 1 of
``M`` (bank ``2p_M + 1``) and both REGs of ``B`` (banks ``2p_A`` and
``2p_A + 1``). Since ``p_M`` differs from ``p_A``, each cycle uses three
different banks. Note that for ``R = 2`` the address generator must move the
odd bundle into the middle, whereas for ``R = 3`` and 6 the natural order is
already right.

As an example, take ``L = 2``, ``R = 3`` and 24 REGs, so ``N = 12`` and
``C = 4``. CCE 1 holds bundles ``x = 3, 4, 5`` at ``b' = 1, 5, 9`` with
parities 1, 0, 1. The first cycle reads ``b' = 1`` from banks 2 and 3 (word 0)
and REG 0 of ``b' = 5`` from bank 0 (word 2). The second reads REG 1 of
``b' = 5`` from bank 1 and ``b' = 9`` from banks 2 and 3 (word 4). Bundle
``b' = 0`` shares word 0 with ``b' = 1`` and sits in banks 0 and 1.

The model's bank-map check runs every bundle size, row count, shift and
CORESET size, and an RTL assertion flags any bank that is read twice in one
cycle.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

The requirements allow 11 cycles from the CCE's address issue to its combined
statistic at the scorer port. We count from the cycle in which the address
generator's register holds the CCE's first read address (cycle 0) to the
cycle in which the statistic is registered at the scorer's inputs.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - Cycle
     - Stage
     - Place
   * - 0
     - first read address register (the second half follows one cycle later)
     - top spine
   * - 1
     - address register at the partition pins
     - front end
   * - 2
     - SRAM clock edge, data out about 240 ps later
     - front end
   * - 3
     - read-data register with the bank-to-lane select
     - front end
   * - 4
     - gather register, first half
     - top spine
   * - 5
     - gather register, second half, with the first half's partial bundle sums
       held
     - top spine
   * - 6
     - complete bundle sums, shifted and saturated, and the first half's
       residual and data words summed per column of front ends
     - top spine
   * - 7
     - partial-product rows of S_I, and the second half's column sums
     - top spine
   * - 8
     - S_I squared and the rows of S_Q, and the residual and data sums over
       both columns and halves in carry-save form
     - top spine
   * - 9
     - bundle energies, and the low 11 bits of the residual and data sums
     - top spine
   * - 10
     - the twelve energies in carry-save form, each column's six compressed
       beside it, and the high bits of the residual and data sums, saturated
     - top spine
   * - 11
     - statistic register at the scorer's pins, after the energy's final add
       and saturation
     - top spine

A bundle is squared only once its sum is complete. A six-REG bundle, and the
middle bundle for ``L = 2``, is read over both cycles, and squaring the halves
separately would lose the cross term (for six estimates of 100 + 0j, 180,000
instead of 360,000). The statistic arrives in cycle 11, the specification's
limit, so no cycle is spare. The front ends' gather pins meet the spine in two
groups about 190 um apart, one for each column, so the sums are formed per
column and the columns meet only in stages with little logic, where the wire
between them fits the cycle.
``PERF_LATENCY`` reports the figure that the testbench checks.

The gather reads one CCE every two cycles, so a pass over ``N_CCE`` CCEs holds
its addresses for ``2 N_CCE`` cycles without stalls (``PERF_PASS_CYCLES``). The
intake takes one REG per cycle per antenna. A REG that lies in two CORESETs is
written once for each of them, one per cycle, and holds its stream for the
extra cycle.

Pass scheduling
---------------

Four single-port banks cannot give three reads and one write in every cycle
for arbitrary REGs, so intake and gather never overlap. The enabled CORESETs of
a slot fit in the 1,024 words together, and the slot's passes start only once
all four front ends have written its last CORESET REG (``intake_done``). The
intake therefore runs at one REG per cycle through the whole delivery of a
slot, with no pause for a pass. Passes run one per scored CORESET in index
order. The scorer has two statistic banks, and a bank becomes free only when
the walk that reads it has ended, so the controller starts a pass only while
the scorer shows ``bank_free``. Without that rule a large CORESET followed by
two small ones (120, 3 and 12 CCEs) would have the third pass write the bank
that the first walk is still reading.

The price is a pause between slots. From the slot's last REG until the next
slot starts, every stream takes at most two of the next slot's REGs into its
input buffer and then holds ``reN_ready`` low, because the next slot starts
only when the previous one is idle. We count the pause from the edge
that accepts the slot's last REG at the port to the edge that accepts the next
slot's first REG beyond the two that the input buffer may already hold. It
covers the last REG's way through the front end, the passes, the noise
division and walk of every CORESET, the forwarding of the list and the start
of the next slot, and in a short slot the hashing as well. The terms are the
RTL's own counts, with ``cand_ready`` high.

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Term
     - Cycles
     - Basis
   * - last REG to the first pass ``A``
     - 27
     - 21 from accepting a REG at the port to writing it into its bank (skid
       buffer, REG register and the 19 stages of pilot generation and
       correlation), then 6 for ``intake_done`` to reach the controller and
       start the pass. Each CORESET that is not scored adds one cycle.
   * - pass of CORESET ``c``
     - ``2 N_c + F``, ``F = 20``
     - two cycles per CCE, 17 from the pass start to the last statistic at the
       controller (the 11-cycle gather latency and the registers around it),
       and 3 to start the next pass
   * - noise division ``D``
     - 29
     - 2 to the scorer's noise start, 26 for the division (a range check, 24
       quotient bits and the result) and 1 to the walk
   * - walk of CORESET ``c``
     - ``N_c + K_c + W``, ``W = 12``
     - one CCE per cycle, one more cycle for each further candidate that ends
       on the same CCE, and 12 cycles of bank read, metric and list insertion
   * - forwarding
     - ``LIST_DEPTH``
     - one descriptor per cycle
   * - slot start ``S``
     - 59
     - from accepting the last descriptor to accepting the next slot's first
       REG, 3 cycles until
       ``STATUS`` shows the next slot active and 56 until the front ends take
       its REGs (four divisions of 12 cycles for the derived values of every
       CORESET, and 8 cycles of registers)
   * - hashing ``H``
     - ``5 n_s + 30 + sum (17 + M_L)``
     - from the scorer's copy of ``slot_start``, 3 cycles before the front
       ends take the first REG. The sum runs over every enabled search space
       and level with candidates (``M_L`` and ``floor(N_CCE / L)`` not 0).

The hashing first steps ``Y`` of all four search spaces ``n_s + 1`` times
through a five-stage modular multiplier, the spaces taking turns, which takes
``5 (n_s + 2)`` cycles. Each of the 20 pairs of search space and level then
takes one cycle to set up, and a pair with candidates takes 17 more for its two
bit-serial divisions and one per candidate. A level gets its ``M_L`` cycles
even when it has fewer nodes. The walks cannot start before the hashing ends,
at most 1,165 cycles after it starts (``n_s = 127`` and four search spaces
with 8 candidates at every level).

Two chains therefore lead to the first walk. The intake chain runs from the
last REG through the passes to the last noise scale,
``T_I = A + sum over c of (2 N_c + F) + D``, since each noise division
overlaps the next pass. The hashing chain ends ``H - 2`` cycles after the
front ends take the slot's first REG. At full rate, and with the input buffer
full when the slot starts, that is ``T_H = H + 1 - R`` cycles after the last
REG, where ``R`` is the slot's REG count per antenna (the sum of ``N_REG`` over
its CORESETs).

With three scored CORESETs the third pass needs the first CORESET's bank,
which is free only when the first walk has ended. The first walk cannot start
before the hashing ends, and the third pass starts 3 cycles after that walk
takes its last CCE, well within the walk's term. The third pass and its noise
division, ``P = 2 N_2 + F + D``, can therefore follow the hashing chain and the
first walk. With one or two scored CORESETs ``P`` is 0. The walks, the
forwarding and the next start follow the later chain:

``T_pause <= max(T_I, T_H + P) + sum over c of (N_c + K_c + W) + LIST_DEPTH + S``

``P`` is added to ``T_H`` even when ``T_I`` is the larger, because the hashing
can still end after the first noise scale and hold back the first walk. As an
example, take CORESETs of 2, 2 and 60 CCEs (384 REGs) with four UE-specific
search spaces on the last, 8 candidates at every level and ``n_s = 19``. Then
``H = 625``, ``T_I = 244`` and ``T_H = 242``, but the first walk starts only
with the hashing and the third pass follows it, giving ``T_H + P = 411``. For
RNTIs that give ``K_2 = 34`` the bound is 612 cycles and the slot pauses 589.
When the first noise scale comes after the hashing instead, the first walk
starts as soon as its division ends, and the third pass waits less than that
walk's term, which the bound counts after ``T_I``.

For a slot of one CCE with its hashing done, the bound gives 159 cycles, and
such a slot pauses 155, 96 of them to its last descriptor. A short slot is limited
by the hashing. For one CORESET of 8 CCEs (48 PRBs in one symbol) and four
UE-specific search spaces with 8 candidates at every level, ``H`` is 1,065
for ``n_s = 127`` and the streams pause 1,112 cycles (``T_H = 1,018``, then the
walk, forwarding and start). With ``n_s = 0`` the same slot pauses 477 cycles.

The worst case depends on the length of the slot. A long slot fills the banks.
With 1,024 REGs per antenna and CORESETs of whole CCEs, a slot has at most 170
CCEs (1,020 REGs, for example CORESETs of 810, 102 and 108 REGs in 203, 26 and
27 words), and four search spaces of at most 8 candidates at each of 5 levels
give at most 160 candidates. ``T_I`` is then ``27 + 2 x 170 + 3 x 20 + 29 =
456``. ``T_H`` is at most ``1,165 + 1 - 1,020 = 146``, and with the third pass
and its division (``2 x 135 + 20 + 29`` at most) 465, so

``T_pause <= 465 + 170 + 160 + 3 x 12 + 8 + 59 = 898 cycles``.

In practice each walk runs behind the next pass, and the slot above with all
four search spaces on its largest CORESET pauses 697 cycles. The longest
pause comes from a short slot. A CORESET of 16 CCEs (96 REGs) is the smallest
with candidates at level 16, so four UE-specific search spaces on it with 8
candidates at every level and ``n_s = 127`` give the full ``H = 1,165``. It has
31 nodes (16 + 8 + 4 + 2 + 1), and its walk takes at most one cycle per node,
which holds ``N_c + K_c`` to 31. On its own this CORESET gives
``T_H = 1,165 + 1 - 96 = 1,070`` and a bound of
``1,070 + 31 + 12 + 8 + 59 = 1,180`` cycles, which a slot whose candidates
cover every node reaches.

Two CORESETs of one CCE (6 REGs each) ahead of it make the pause longer. They
shorten ``T_H`` by 12 cycles but add two walks of 13 cycles, and they make the
16-CCE CORESET the third, whose pass and noise division
(``P = 2 x 16 + 20 + 29 = 81``) then wait for the first walk. With
``T_H = 1,165 + 1 - 108 = 1,058``,

``T_pause <= 1,058 + 81 + 13 + 13 + 43 + 8 + 59 = 1,275 cycles``,

or 1.3 us. Such a slot pauses 1,253 cycles. The bound counts both short walks
in full, whereas the second runs beside the third pass and the third pass
starts 7 cycles after the first walk does. No slot pauses longer. Each further
CCE costs 6 cycles of intake and adds at most 2 cycles of pass, 1 of walk and,
on average, less than 1 for nodes above level 1. A CORESET of fewer than 16
CCEs has no node at level 16, which costs each of its search spaces 25 cycles
of hashing. With the search spaces on the first or second CORESET, the third
pass is a short one. Each further entry of the list adds one cycle.

Slots
-----

A slot is announced by ``slot_strobe``, and its REGs may be offered from the
second cycle after the previous slot's strobe, before its own. On an idle
block the front ends take the slot's REGs 58 cycles after the strobe (its input
register, the controller, the derived values of the CORESETs and the
registered ``slot_start``), and the strobe may wait longer, because a slot
starts only when the previous one is idle. Every RE transfer therefore carries
a two-bit slot tag (``reN_slot``), the strobe count modulo 4.

With ``n`` strobes counted, the four tags name the slots ``n - 3`` to ``n``:
the tag of slot ``k`` passes to slot ``k + 4`` at strobe ``k + 3``. The slot
controller knows the state of each of them and gives the front ends, through
one register at their inputs, the next strobe's tag, the tags to hold (the
next slot, a strobe just registered, the pending slot, and a slot that has
started until the front ends have taken it) and the active slot's tag while
that slot is still one of the four. A front end holds a REG whose tag is held,
processes one whose tag is active, and accepts and drops every other. A REG
waiting in a front end's input buffer when the next tag moves onto its own is
marked stale and dropped, since its tag now names a later slot. So every REG
of a replaced or closed slot is dropped and every REG of a slot that has not
started is held, whatever the order of strobes, overruns and closes, as long
as each REG comes within its tag's window (*PDCCH pre-screener interface*,
RE streams).

The configuration exists three times in the register file:

* the shadow set, which software writes at any time for the next slot,
* the pending set, loaded from the shadow set in the cycle the strobe is
  registered,
* the active set, loaded from the pending set when the slot starts, which is
  what the partitions see.

The pending set is what makes a waiting strobe safe. Without it, software
writing the following slot's shadow registers while a strobe waits would
change the slot that is about to start.

A strobe is held pending until the previous slot's last walk has ended and its
last descriptor has been accepted. While it waits, the streams hold the new
slot's REGs. A second strobe while one is pending replaces it. The pending set
is loaded again, the pending tag moves on, and ``IRQ_STATUS`` flags an overrun.
The replacing slot's REGs are held, and the replaced slot's REGs are dropped
from then on. An overrun is a fault of the software's schedule.

A strobe that arrives while a slot is still taking REGs closes that slot's
intake. Each front end counts the REGs that it has written for every CORESET
(``coreset_done``), and a pass runs only for a CORESET that is complete on all
four antennas. Scoring a partial CORESET would read words left from an earlier
slot. The CORESETs left out are reported in ``STATUS.CORESET_MISSING``, and
``STATUS.INCOMPLETE`` is set whenever one is left out. The order of events, and each outcome, are
specified in *PDCCH pre-screener interface*, sections Slot strobe and Slot
sequence.

Processing
----------

Pilots
~~~~~~

The pilots are the QPSK symbols of the Gold sequence of TS 38.211, section
5.2.1, initialized as section 7.4.1.3.1 gives for the PDCCH DMRS, and the REG
numbering and interleaver follow section 7.3.2.2. The interface leaves the
order of REGs within a slot free. The demapper sends them symbol by symbol with
PRBs ascending, but we make the generator compute each REG's six sequence bits
from its own symbol and PRB tags, so that any order gives the same words. At
slot start the generator forms, for every CORESET and symbol, the sequence
state at the DMRS reference PRB, and each REG then advances that state by
6 (``prb`` - reference PRB) steps through a pipelined jump, one stage per bit
of the offset. A REG in two CORESETs uses each CORESET's own state in its own
cycle.

Metric and scaling
~~~~~~~~~~~~~~~~~~

The shifts and saturations of the interface specification keep the values that
a handset sees inside their fields. As an example, take 12-bit REs at an RMS
of 256 per component (18 dB below full scale), at 10 dB SNR, with ``L = 6`` and
four antennas. The received pilot is ``y = g (a + jb)``, so each conjugate
product is ``2g`` and its magnitude about 490.

.. list-table::
   :header-rows: 1
   :widths: 24 22 20 34

   * - Value
     - Typical
     - Field limit
     - Note
   * - ``est``, magnitude of the sum of three products
     - about 1,460
     - 32,767
     - at most 12,288 even at full scale, so it never saturates
   * - ``res`` per REG
     - about 2,230
     - 65,535
     - 12 times the noise power, divided by 64
   * - ``dat`` per REG
     - about 18,400
     - 65,535
     - nine data REs, divided by 64
   * - bundle sum ``S``, magnitude (six REGs, shifted by 4)
     - about 550
     - 8,191
     - at most 4,608 at full scale
   * - ``coh`` per CCE
     - about 1.21 million
     - 2^28 - 1
     - at most about 85 million at full scale
   * - ``res`` per CCE (24 words)
     - about 53,600
     - 2^18 - 1
     - saturates once the noise alone exceeds an RMS of about 171 per
       component
   * - ``q`` for the CORESET
     - about 80,100
     - 2^24 - 1
     - ``2^32`` over the mean ``res`` per CCE
   * - metric of any level
     - about 5,790
     - 2^24 - 1
     - saturates only above about 45 dB SNR

The metric divides ``E`` by ``2^log2 L``, so a node is scored by its mean
coherent energy per CCE over the CORESET's mean residual. With six-REG
bundles on four antennas it comes to about 576 times the linear SNR, so an
L = 8 candidate and an L = 1 candidate on the same channel score alike, and a
weak candidate at -10 dB still has a metric near 58. Two limits are worth
knowing. The residual sum of a CCE saturates below about 1 dB SNR at this
input level, which raises ``q`` for the whole CORESET and moves its candidates
against other CORESETs', though not against each other. The data-RE sum of a
CCE (``dat``) saturates above an RMS of about 197 per component, so it is
already at its limit in this example. It takes no part in the metric.

CCE tree and hashing
~~~~~~~~~~~~~~~~~~~~

The scorer walks a CORESET's CCEs in order, one per cycle, and keeps the
partial sums of ``coh`` for levels 2 to 16 in registers. A node of level ``L``
is complete at CCE ``kL + L - 1``, so the walk produces nodes in the offer
order that the interface specifies (by last CCE, then by level). The candidate
node indices come from the hashing function of TS 38.213, section 10.1, with
``Y`` formed per search space at slot start. They depend on the configuration
alone, so the scorer forms them while the slot's REGs arrive, and the walk only
compares each completed node against them and merges the masks of search
spaces that hash to the same node. The first walk waits for the hashing, which
in a short slot ends well after the last REG (section Pass scheduling).

Ranked list
~~~~~~~~~~~

The list compares and inserts one candidate per cycle, in a single cycle. The
new metric is compared against every entry at once, and the comparisons form a
thermometer code that shifts the entries from the insertion point down by one
and writes the candidate into the gap. The last entry falls off. An equal
metric ranks below the listed one, so the comparison is a strict greater-than.
A second pipeline stage would not help, because each candidate is pruned
against the tail that the previous insertion left, and the bypass needed to
see that tail is the single-cycle insert again. The path is one 24-bit
comparison, the shift select and the entry register, well inside 1 ns. RTL
assertions hold the list sorted and check that an insert completes in its own
cycle.

Floorplan
---------

The outline is a rectangle about twice as wide as tall. A top-level spine runs
along the whole north edge. Below it the four front ends form a 2 x 2 block on
the west, all in R0, and the scorer stands against the east edge. A strip of
5% of the height along the south edge holds no partition, pin or bump, so that
revision B can cede it with everything else in place. The top's own cells
stand only in the spine, west of the keep-out and below it. The strip and the
channels between the partitions hold no cell, so in revision A the top
already closes in the space that revision B leaves.

::

   north: AXI4-Lite, irq, test, clocks       keep-out 30 x 30 um at 0.6 W
     +------------------------------------------[XXXXX]--------------------------+
     | spine: AXI slave, registers, controller, [XXXXX]  no rows east of         | east:
     |        address generator, gather,        [XXXXX]  the keep-out            | strobe
     |        combiner                                                           |
     +-----------------------------+--+----------------------------+--+----------+
     | u_fe0                       |  | u_fe1                      |  |          |
   ->| streams 0, 1   thru ---------->| stream 1                   |  | u_scorer | east:
     |                             |  |                            |  |          | candidates
     +-----------------------------+  +----------------------------+  |          |
     | u_fe2                       |  | u_fe3                      |  |          |
   ->| streams 2, 3   thru ---------->| stream 3                   |  |          |
     |                             |  |                            |  |          |
     +-----------------------------+--+----------------------------+--+----------+
     | strip, 5% of the height, empty (revision A only)                          |
     +---------------------------------------------------------------------------+
   south: no pins (PDSCH channel estimator)

Sizes
~~~~~

Each partition has a fixed height, and its width follows from its area at the
starting utilization of the requirements. The cell areas are those of the
synthesized netlists under run top-21, every flop counted as its scan
version, and each SRAM counts with its own area of 16.72 x 42 um. The core
sits 0.54 um inside each outline.

.. list-table::
   :header-rows: 1
   :widths: 16 14 18 14 18 20

   * - Partition
     - Cells
     - SRAMs
     - Starting utilization
     - Core (um)
     - Outline (um)
   * - front end
     - 4,870 um2
     - 4 x 702.24 = 2,809 um2
     - 54%
     - 176.80 x 80.46
     - 177.876 x 81.54
   * - scorer
     - 3,022 um2
     - 2 x 702.24 = 1,404 um2
     - 52%
     - 51.89 x 164.16
     - 52.974 x 165.24

The front end is 302 cell rows of 0.27 um high, and the scorer 612 rows, which
span both rows of front ends and the channel between them.

The die is 221.4 um high, so that revision B's strip of 5% is 11.07 um, a
whole number of rows (41), and the rows do not move when the strip is cut
off. A height whose 5% is a whole number of rows is a multiple of 5.4 um, and
221.4 um is the tallest such height within the die-area goal at this width.
The strip is not a whole number of the horizontal layers' track pitches,
which section Revision B deals with. The die was 216 um high up to run top-31,
whose spine ran short of horizontal tracks (section Spine and rows).

Upward, the die holds the strip, the lower row of front ends, a row channel of
5.052 um, the upper row and the spine. The lower row starts at y = 11.136 um,
the strip's top rounded up to the 0.192 um grid of the partitions' horizontal
pins. Across, it holds a west gap of 6.048 um, the two columns of front ends
with an 11.772 um channel between them, an 11.916 um channel, the scorer and
an east gap of 6.066 um. The floorplan script adds up the partitions with
channels of 11.664 um and rounds the width up to 0.432 um, a whole number of
sites and pin tracks. Partition origins then go on the 0.144 um grid of the
vertical pins, which widens the channels a little. Every plain channel stays
under the 12 um that the requirements allow. The partitions stand at these
coordinates from run top-32 on (top-24 to top-31 had them 0.192 um lower on
the 216 um die, and top-21 to top-23 a row channel of 2.172 um):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Region
     - x (um)
     - y (um, revision A)
   * - ``u_fe0``
     - 6.048 to 183.924
     - 97.728 to 179.268
   * - ``u_fe1``
     - 195.696 to 373.572
     - 97.728 to 179.268
   * - ``u_fe2``
     - 6.048 to 183.924
     - 11.136 to 92.676
   * - ``u_fe3``
     - 195.696 to 373.572
     - 11.136 to 92.676
   * - ``u_scorer``
     - 385.488 to 438.462
     - 11.136 to 176.376
   * - spine
     - 0 to 444.528
     - 179.268 to 221.4
   * - keep-out
     - 251.717 to 281.717
     - 191.4 to 221.4
   * - strip
     - 0 to 444.528
     - 0 to 11.07

The die is thus 444.528 x 221.4 um, 2.008 to 1 and 98,418 um2. The top's
sign-off limits carry the die area as a goal of at most 100,000 um2. The
floorplan script reports both figures and stops with an error when the aspect
ratio falls outside 1.8 to 2.2 or the area exceeds the goal.

Runs top-17 to top-20 placed an outline of 547.344 x 172.8 um (3.2 to 1),
because the front end's height had been held at 64.8 um while its area grew.
The outline was reshaped for run top-21.

Spine and rows
~~~~~~~~~~~~~~

The spine is 42.1 um high, more than the 32 um that the keep-out alone needs.
After synthesis and placement repair the top's own cells take about
6,500 um2 (run top-32's global placement). They have rows only in the spine
west of the keep-out and in the 12.1 um of spine below it, about 10,600 um2
of free area in all, so global placement runs at a uniform density of 0.67
(it raises the configured 0.62 to that). At 216 um the spine was 36.9 um high
and about 72% full, and every global route of runs top-27 to top-31
overflowed where the traffic between the spine's west and east halves passes
the column channel: in top-31 the spine's gcells at x = 170 to 200 um were a
track over capacity from its bottom to its top, and the rest of the overflow
lay in gcells inside ``u_fe1``'s north-west corner, where the router pushed
what the spine could not carry. The taller die gives the spine 14% more
horizontal tracks. Above the column channel's top corner
the spine's lowest 4 um (from 2 um west of the channel to 8 um into
``u_fe1``) keep no row: the spine's own cells there shared the gcells with
``u_fe1``'s first north pins and the rising buses, and clearing them took
the placement route's overflow from 569 to 358 (runs top-28 and top-31).
The spine was 39.8 um high until the
row channel widened from 2.2 to 5.1 um (run top-24): at 2.2 um the lower
front ends' pin escapes found no room beside their pins and ran inside the
partitions to the west gap and the column channel. The front ends pay for it, at 81.54 um
instead of about 85 um high, and the outline stays near 2 to 1.

Most of that corner's traffic, it turned out, was not the spine's own. The
feed-through inputs of ``u_fe1`` and ``u_fe3`` are tied off at the top, 304
pins on each one's west edge, and repair put one tie cell a pin in the spine,
so 608 wires ran from the spine down the column channel, all of them through
its top corner (runs top-27 to top-32). The channel's east 7.56 um beside
those two front ends therefore has rows for their tie cells (the tie strips).
Global placement leaves the strips empty, and the placement stage then puts
each such tie cell next to its pin, so that its wire is a few microns long.
The strips are an exclusive region for those tie cells alone: open to every
cell, they took 109 repair buffers of long nets in run top-36, whose wires
shorted against ``u_fe0``'s east pins.

East of the keep-out the spine has no rows, with two exceptions. The register file, address
generator, controller and gather all drive or read the front ends' north
pins, which lie west of the keep-out. Left free, the placer put the register
file and the address generator next to the scorer, and their buses crossed
the keep-out (runs top-9 and top-10, run record *Top floorplan, front-end pins
and clock leaves*). The exceptions serve the scorer's clock and its
``cand_ready`` input. Seven of the spine's lowest rows run on east of the
keep-out to 8 um past the scorer's clock pin, so that the clock branch and
the repeaters of the long nets to the scorer stand on their way and not 170 um
back in the spine (in top-31 the scorer's clock pin was fed over 126 ps of
wire at FF, which left its registers late at FF against the top's). The east
gap has rows 5 um above and below ``cand_ready``'s pin for its hold delay
cells. Global placement leaves both empty. The band is free for the tree's
and repair's cells from the placement on, the gap rows only from the tree
stage's hold repair, which alone may add cells on ``cand_ready``'s net (its
pin needs 83 ps of hold at FF inside the scorer).

The west gap and the channels have no rows either, the tie strips aside, and
carry only wires. The
gap and the column channel are wide because the lower front ends' buses that find no M7
track over the upper row turn through them (run record *Top through routing*,
top-12 and top-16). In run top-21 they still had rows, and global placement
pulled about 1,100 cells of the lower gathers down beside the lower front
ends' read pins. Their buses then overflowed M6 in the channels by 1,474.
Without those rows the lower front ends' north pins rise on M7 straight into
the spine.

SRAMs in the front end
~~~~~~~~~~~~~~~~~~~~~~

``fakeram_256x64`` is 16.72 um wide and 42 um tall, with every pin on its west
edge (M4, which runs east and west). Turned so that its pins faced north, four
of them would fill 168 um of the front end's 177.9 um north edge, and the M4
pins would run across M4's direction. So the SRAMs are never rotated. Each
front end places its four SRAMs along its north edge as two pairs, an MY macro
to the west and an R0 macro to the east, so that the two face a shared pin
channel of 10.8 um. The pairs are centred at 30% and 70% of the width and span
about 17 to 43% and 57 to 83% of it. The channels hold the read-data registers
and the lane select, and the read data leave on north-edge pins. Below the
SRAMs the logic has about 38 um of rows across the whole width, against about
22 um before the outline was reshaped.

Feed-through
~~~~~~~~~~~~

The partitions use M1 to M6 and the top adds only M7, which runs vertically.
The top can therefore route east and west only in its own regions, the spine
and the channels. The streams of ``u_fe1`` and ``u_fe3`` enter on the west
edge and must cross the west column. A stream of 305 signals on every M4 and
M6 track (20.8 and 15.6 tracks per um) needs a channel of 8.4 um, and about
12 um at a routable 70% of the tracks. Two such channels would take 24 um of a
height that the rows, the strip and the spine already fill, and the spine
carries the gather and the configuration. So each front end carries a
feed-through for the stream of its east neighbour, from west pins to east
pins, and the stream crosses the column channel straight from pin to pin. The
feed-through is wire with a fixed chain of five buffers per bit (*PDCCH
pre-screener timing*, section Feed-through), and it is unused in ``u_fe1`` and
``u_fe3``. The buffers stand in columns at 0.5, 15, 50, 85 and 99.5% of the
front end's width, clear of both SRAM pairs, so no wire of the chain is longer
than about 62 um. For the same reason the spine reaches the east edge above
the scorer, which carries ``slot_strobe`` to the controller.

Pins
~~~~

A stream is 305 signals: 288 data, 4 symbol, 9 PRB, 2 slot tag, valid and
ready.

.. list-table::
   :header-rows: 1
   :widths: 18 12 40 30

   * - Level
     - Edge
     - Ports
     - Signals
   * - ``pdcch``
     - west
     - four RE streams
     - 1,220, in two groups of 610 level with ``u_fe0`` and ``u_fe2``
   * - ``pdcch``
     - north
     - AXI4-Lite (106), ``irq``, scan (33), clocks and resets (4)
     - 144, between 10% and 54% of the width
   * - ``pdcch``
     - east
     - candidate port (67), ``slot_strobe``
     - 68
   * - ``pdcch``
     - south
     - none
     - 0
   * - ``pdcch_fe``
     - west
     - own stream and feed-through input
     - 610
   * - ``pdcch_fe``
     - east
     - feed-through output
     - 305
   * - ``pdcch_fe``
     - north
     - gather reads (234), configuration (307), slot control (8), clock,
       reset and scan (7)
     - 556, all on M5 in the western 30% of the edge
   * - ``pdcch_scorer``
     - east
     - candidate port
     - 67
   * - ``pdcch_scorer``
     - north
     - statistics (74), pass and slot control (7), configuration (193), clock,
       reset and scan (7)
     - 281

A front end's 610 west pins stand between 5% and 98% of its 81.54 um edge,
305 on M4 and 305 on M6, on about one M4 track in five and one M6 track in
four. The 556 north pins stand on M5 alone, from 0.9 to 53.4 um along the
front end's edge, where the SRAMs leave M5 free. M5 lets the top take the
lower row's pins straight up to M7 in the row channel. The top's north pins
all lie west of the keep-out, with ``clk`` and ``axi_clk`` first, at about
x = 45.6 um. The candidate port is level with the scorer's own pins, and
``slot_strobe`` stands at about y = 200.9 um, within the spine's height. No
pin sits in the southern 10.8 um of the west or east edge, nor under the
keep-out. The lowest are the west pins level with ``u_fe2``, from about
y = 15 um.

Every top port that is wired straight to a partition pin, and to nothing
else, has no port buffer of its own, because the partition buffers its pin.
That covers the four RE streams, the candidate port and the scan ports
(1,293 nets). With a buffer on each, about 1,200 buffers crowded the west
margin, then 2 um wide, and global routing of run top-6 failed there.

Keep-out
~~~~~~~~

The keep-out (30 x 30 um, no cells and nothing below M5) is centred at 60% of
the width. Its west edge lies above ``u_fe1``, 31.5% of the way across that
front end, and 6.9 um of spine separate it from the upper row. Over the keep-out only M6
runs east and west, about 468 tracks (30 um at 0.064 um), and the spine below
it adds about 200 tracks on M4 and 150 on M6. One column's gather buses are
two front ends' read data and their own copies of the read address,
enables and lane selects, 2 x (192 + 42) = 468 signals, which would fill
every M6 track over the keep-out. We keep the gather off the keep-out altogether. Every north pin
of the front end lies in its western 30%, so ``u_fe1`` and ``u_fe3`` meet the
spine at x = 196.6 to 249.1 um, west of the keep-out, as ``u_fe0`` and
``u_fe2`` do at x = 6.9 to 59.4 um. Only the scorer's interface (281 signals,
60% of the M6 tracks over the keep-out) and the strobe need to cross it. An
earlier pin order spread the north pins over the whole edge, and the quick
global route of run top-7 found a quarter of its congested gcells at the
keep-out, on the read data and configuration of ``u_fe1``.

The lower row reaches the spine on M7 over the upper row. Its 556 north
signals rising within 52.5 um take about two thirds of the 820 M7 tracks there
(0.064 um), before the grid's straps take their share. This is the densest
spot of the top, and the top's global-route congestion map decides it.

Power and IR drop
-----------------

M8 and M9 carry the top's grid, fed from flip-chip bumps, and reach the
partitions' M6 grids through M7 vias. Signal routing never uses M8 or M9. The
top's M5 and M6 straps serve its own rows, and keep half the tap halo
(0.54 um) from the partitions, so that they reach the lowest rows' rails
(with the full halo the first rail above the upper front ends had no via,
21% of VSS drop in run top-36). M6 stops at the partitions' west
and east edges, because the west and east pins on M6 lie between the die's
edge and the partitions, where the straps ran over 611 of them in run top-35
(sign-off's routing check counted the shorts). The bump rows are placed on revision B's outline, so that no pad reaches into the
southern strip and the sites stay put when the strip is ceded:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Rail
     - Columns (um east of the west edge)
     - Rows (um north of revision A's south edge)
   * - ``VDD``
     - 17.84, then every 50 um to 417.84 (9 columns)
     - 41.2, 91.2, 141.2, 191.2
   * - ``VSS``
     - 42.84, then every 50 um to 392.84 (8 columns)
     - 41.2, 91.2, 141.2, 191.2

Each rail thus has a site every 50 um along a row, and the two rails are
staggered by 25 um. An M9 strap of 1.6 um runs under every column. The
sign-off sources are five points of the rail's strap under each 16 um pad,
3 um apart, because M9 is thin and a single point per bump would overstate
the drop. The rows are centred between the strip and the north edge, so the
pads of the lowest row end 22.1 um above the strip. Sign-off's bump sources
are generated from the flow's bump settings (``scripts/bump_sources.py``), so
that sign-off feeds the grid where the grid script puts the bumps.

The requirements allow a static drop of 3% per rail. The drops of the levels
add, because a partition's grid sits on the top's grid at its pins, so we
split the 3% as 2% for the top and 1% inside each partition.

Every SRAM is taken at 3 mW, its full activity. Sign-off adds
``power.macro_mw`` to the power that the SRAM's Liberty gives at the
workload's activity. That Liberty charges the clock pin on every edge whether
or not the macro is accessed, and the SRAM wrapper does not gate the clock, so
every SRAM already counts about 2.8 mW at 1 GHz. Each partition's configuration
therefore sets ``power.macro_mw`` to 0.2 mW for ``fakeram_256x64``, which
brings every SRAM to at least 3 mW and not much more. The derivation is in
*PDCCH pre-screener timing*, section SRAM power for IR drop. The top has no
SRAM of its own and takes each partition's power from that partition's own
run. If the SRAM clock is ever gated, the figure has to be derived again.

Timing, Vt and layers
---------------------

Timing is signed off at SS (0.63 V, 100 C) with 5% OCV, setup uncertainty
30 ps and hold uncertainty 8 ps, and hold also at FF. The SRAM has only a
typical view, so its arcs carry a 10% derate and figures that rest on it are
estimates. The port budgets of the partitions follow from flat timing and are
derived in *PDCCH pre-screener timing*, section Partition budgets.

SLVT cells are at most 32% of each level's cells, and LVT cells are
unrestricted. The partitions route signals and supply on M1 to M6. The top
routes signals on M1 to M7, and M8 and M9 carry only its power grid.

Revision B
----------

Revision B gives the PDSCH channel estimator the southern strip. The die's
south edge moves up by 11.07 um, so the die becomes 444.528 x 210.33 um
(2.11 to 1) and, in revision A's coordinates, runs from y = 11.07 to 221.4 um.
The north edge, every partition's origin, every west, north and east pin and
every bump keep their coordinates. The cut is a whole number of rows, but
not of the horizontal layers' track pitches. The flow therefore
counts every layer's track offsets from y = 0 instead of from the die's south
edge, so each track of revision B lies where revision A has it, under the
partitions' pins too.

Both partitions are frozen, and their netlists and abstracts are reused as
they are. The top netlist is proven equivalent to revision A's, and only the
top is placed and routed again in the smaller outline. The keep-out stays
where it is, and every target holds in both revisions, the 12 um channel
limit included.

In the flow revision B is a level of its own (``flow/pdcch_revb``). It takes
revision A's synthesized netlist as it is, so the two netlists are the same
file before placement, and sign-off's ``equiv`` check holds each revision's
final netlist to the RTL. It runs revision A's floorplan, macro and grid
scripts with ``REVISION`` set to B. The die then starts at the strip's top,
the horizontal supply stripes keep their heights, and the slot strobe takes
the fractions of the shorter east edge that give revision A's coordinates.
The floorplan script checks revision B's outline against the same aspect
ratio range and area goal. ``scripts/compare_revisions.tcl`` holds revision
B's pins, partitions, keep-out and outline to revision A's. Revision B's only
run so far, revb-1, placed an earlier outline.

RTL freeze
----------

The RTL is frozen at commit 16c4adf, the last commit that changed ``rtl/``.
From here on an RTL change needs a reason from a report, a review finding or
a failing test, named in its commit. The front end's ``u_slot.written``
count was changed for such a reason: sign-off of run fe-13 read -137.0 ps on
it, through an OR3 chain that synthesis built from the count's enable. It
now takes its clear and its count as one enable (run record *Front-end
closure*, run fe-17). One reason is still open, the top's own cell count
(39,960 placed, above the specification's ceiling of 26,000). The die outline
follows from the partitions' sizes as section Sizes derives it. The top's synthesis now maps register arrays one register per element (run
record *Top through routing*), which changes no RTL.

The top's RTL changed after the freeze to copy registers that drove the
whole spine. At global route, run top-20's worst setup paths (-937.7 ps at
the slow corner) ran from ``u_addr_gen.mode[1]`` into the bundle registers of
every antenna's gather. That one register drove all four gathers, which stand
beside their front ends' read pins along about 250 um of spine, and hold
repair had put delay cells on the shared net. The read enables, addresses and
lane selects drove the pins of all four front ends in the same way. Now each
gather takes its own copy of the mode (``gather_mode``) and each front end its
own copy of ``rd_enable``, ``rd_addr`` and ``rd_lane``. The combiner's tags of
stages 2 to 6, which enable every gather and squarer register, also have a
copy per antenna (``antenna_valid`` and ``antenna_half``). Every copy is
loaded exactly as the register that it copies, so the function, the ports and
the latency are unchanged. The address-valid controls (``addr_valid``,
``addr_half``, ``addr_first`` and ``addr_last``) stay single, because each
feeds only the head of the tag pipeline or the performance counters. The RTL
marks every copy keep, and the top's synthesis keeps each register whose
output is so marked, since synthesis would otherwise merge the copies again.
In the synthesized netlist ``u_addr_gen.mode[1]`` drove 911 load pins
through its buffers, and each gather's copy now drives about 205. The top's
netlist grew from 36,759 to 37,468 cells, 170 of them the copies' flip-flops.
