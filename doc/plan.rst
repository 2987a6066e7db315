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
groups 228 um apart, one for each column, so the sums are formed per column
and the columns meet only in stages with little logic, where the wire between
them fits the cycle.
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
slot starts, every stream holds ``reN_ready`` low, because the next slot
starts only when the previous one is idle. The pause covers the passes, the
noise division and walk of every CORESET, the candidates' insertions, the
forwarding of the list and the start of the next slot. The terms are
planning allowances, first estimates until the RTL's own counts replace them.

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - Term
     - Cycles
     - Basis
   * - pass of CORESET ``c``
     - ``2 N_c + F``, ``F = 12``
     - two cycles per CCE, plus the 11-cycle latency and the scorer's bank
       write
   * - noise division ``D``
     - 26 per CORESET
     - a bit-serial division with 24 quotient bits, plus its set-up and
       saturation
   * - walk of CORESET ``c``
     - ``N_c + K_c + W``, ``W = 8``
     - one CCE per cycle, stalled while the queue to the list is full, with
       ``K_c`` candidates inserted one per cycle and ``W`` cycles of metric,
       queue and insert pipeline
   * - forwarding
     - ``LIST_DEPTH + 2``
     - one descriptor per cycle while ``cand_ready`` is high
   * - slot start ``S``
     - 12
     - pending to active, the derived values (``N_REG``, ``N``, ``C`` and
       ``n_shift mod N`` by a nine-step division) and their registers at the
       partitions
   * - hashing ``H``
     - up to 300 after slot start
     - ``Y`` of every search space (up to 128 products modulo 65537) and the
       candidates' node indices, formed from the configuration alone while
       REGs arrive

Counting every walk as if no pass overlapped it gives an upper bound:

``T_pause <= sum over c of (2 N_c + F + D + N_c + K_c + W) + LIST_DEPTH + 2 + S + max(0, H - T_intake)``

The worst case fills the banks. With 1,024 REGs per antenna and CORESETs of
whole CCEs, a slot has at most 170 CCEs (1,020 REGs, for example CORESETs of
810, 102 and 108 REGs in 203, 26 and 27 words). Four search spaces of at most
8 candidates at each of 5 levels give at most 160 candidates. The intake of
1,020 REGs takes at least 1,020 cycles, so the hashing ends long before the
first walk and adds nothing. The bound is then

``3 x 170 + 3 (12 + 26 + 8) + 160 + 18 + 12 = 838 cycles``

with ``LIST_DEPTH = 16``, or 0.84 us (830 cycles at the chosen depth of 8). Each further entry of the list adds one
cycle. In practice each walk runs behind the next pass, and the pause is
shorter. For a short slot the hashing can outlast the intake and delay the
first walk, which the last term counts.

Slots
-----

A slot is announced by ``slot_strobe``, and its REGs may be offered from the
very next cycle. The strobe needs a few cycles to reach the front ends (its
input register, the controller and the registered ``slot_start``), and it may
wait longer, because a slot starts only when the previous one is idle. Every
RE transfer therefore carries a two-bit slot tag (``reN_slot``), the strobe
count modulo 4. The front end processes only the active slot's tag, holds the
next slot's REGs with ``ready`` low, and accepts and drops older ones. Two bits
are enough, since at any time only the active slot, one pending slot and
slots already closed can appear at a stream.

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
The replacing slot's tag is then two ahead of the active one. The front ends
hold a tag one or two ahead and drop only a tag one behind, so the replacing
slot's REGs wait for it, while the skipped slot's REGs are dropped once the
replacing slot starts. An overrun is a fault of the software's schedule.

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
spaces that hash to the same node.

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
revision B can cede it with everything else in place. In revision A we keep
the top's cells out of the strip too, so that the top already closes in the
space that revision B leaves.

::

   north: AXI4-Lite, irq, test, clocks       keep-out 30 x 30 um at 0.6 W
     +-------------------------------------------[XXXX]--------------------+
     | spine: AXI slave, registers, controller,  [XXXX]        scorer port | east:
     |        address generator, gather, combiner              registers   | strobe
     +-----------------------+---+-----------------------+---+-------------+
     | u_fe0                 |   | u_fe1                 |   |             |
   ->| streams 0, 1   thru ----->| stream 1              |   |  u_scorer   | east:
     +-----------------------+   +-----------------------+   |             | candidates
     | u_fe2                 |   | u_fe3                 |   |             |
   ->| streams 2, 3   thru ----->| stream 3              |   |             |
     +-----------------------+---+-----------------------+---+-------------+
     | strip, 5% of the height, empty (revision A only)                    |
     +---------------------------------------------------------------------+
   south: no pins (PDSCH channel estimator)

Sizes
~~~~~

We size the partitions from the cell estimates at 0.1 um2 per ASAP7 cell and
702 um2 per SRAM (16.72 x 42 um), with the SRAMs counted in the utilization.

.. list-table::
   :header-rows: 1
   :widths: 16 20 18 14 16 16

   * - Partition
     - Cells and SRAMs
     - Area used
     - Starting utilization
     - Area
     - Size (um)
   * - front end
     - 21,000 + 4 x 702 um2
     - 2,100 + 2,808 = 4,908 um2
     - 54%
     - 9,089 um2
     - 142 x 64
   * - scorer
     - 19,000 + 2 x 702 um2
     - 1,900 + 1,404 = 3,304 um2
     - 52%
     - 6,354 um2
     - 48 x 132

The chosen sizes give 54.0% and 52.1%. They are first estimates and are
recomputed from the trial synthesis.

The die height is 172.8 um, picked so that revision B's strip of 5% is
8.64 um, a whole number of rows and tracks:

* 32 rows of 0.27 um,
* 180 M4 tracks of 0.048 um,
* 135 M6 tracks of 0.064 um,
* 240 tracks of 0.036 um on M1 to M3 and 108 of 0.08 um on M8 and M9.

Vertically the die is the strip (8.64 um), the lower row of front ends (64),
a channel (4.16), the upper row (64) and the spine (32), which adds up to
172.8 um. The spine is 32 um because the keep-out (30 um) lies inside it. The
scorer is 132 um tall and spans both rows and the channel between them.
Across, the die is a 2 um margin for the west pins, two front ends of 142 um
with a 5 um channel between them, a 5 um channel, the scorer (48 um) and a
2 um margin, 346 um in all, twice the height. Every plain channel is well
inside the 12 um that the requirements allow.

The trial synthesis replaced these sizes (run records *First synthesis of
every level* and *Top through placement*). At the same utilizations and
heights the front end became 224.9 x 64.8 um and the scorer 71.5 x 131.76 um,
so the die of run top-4 is 535.68 x 172.8 um with channels of 5.2 and 2.0 um.
Its height, and with it the strip, stays on the grid above, but the outline is
now about three times as wide as tall instead of twice. That miss is open. It
follows from the cell counts, and the outline is settled once the sizes are.

The outline now placed (runs top-17 on) is 547.344 x 172.8 um. The front ends
are 222.696 x 64.8 um and the scorer 66.258 x 131.76 um. Across, the west gap
is 6.048 um, the column channel 11.736 um, the channel west of the scorer
11.736 um and the east gap 6.174 um (origins on the 0.144 um grid of the
partitions' pins). The gap and the column channel
carry the lower front ends' read buses where they turn towards the spine
(run record *Top through routing*, top-12 and top-16). Upright, the row
channel is 2.016 um and the spine 32.4 um. Runs top-13 to top-16 had 7.848 um
channels and a die of 539.568 um. Revision B's die is 547.344 x 164.16 um,
from y = 8.64 um to the same north edge.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Region
     - x (um)
     - y (um, revision A)
   * - ``u_fe0``
     - 2 to 144
     - 76.8 to 140.8
   * - ``u_fe1``
     - 149 to 291
     - 76.8 to 140.8
   * - ``u_fe2``
     - 2 to 144
     - 8.64 to 72.64
   * - ``u_fe3``
     - 149 to 291
     - 8.64 to 72.64
   * - ``u_scorer``
     - 296 to 344
     - 8.64 to 140.64
   * - spine
     - 0 to 346
     - 140.8 to 172.8
   * - keep-out
     - 192.6 to 222.6
     - 142.8 to 172.8
   * - strip
     - 0 to 346
     - 0 to 8.64

These coordinates follow from the first size estimates and move with them.

SRAMs in the front end
~~~~~~~~~~~~~~~~~~~~~~

``fakeram_256x64`` is 16.72 um wide and 42 um tall, with every pin on its west
edge (M4, which runs east and west). Turned so that its pins faced north,
four of them would need 168 um of a 142 um edge, and the M4 pins would run
across M4's direction. So the SRAMs are never rotated. Each front end places
its four SRAMs along its north edge as two pairs, an MY macro to the west and
an R0 macro to the east, so that the two face a shared pin channel. The
channels hold the read-data registers and the lane select, and the read data
leave on north-edge pins.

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
pins, and the stream crosses the 5 um channel between the columns straight
from pin to pin. The feed-through is wire with a fixed chain of five buffers
per bit (*PDCCH pre-screener timing*, section Feed-through), and it is
unused in ``u_fe1`` and ``u_fe3``. For the same reason the
spine reaches the east edge above the scorer, which carries ``slot_strobe`` to
the controller.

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
     - 144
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
     - 556, all on M5 in the western 31% of the edge
   * - ``pdcch_scorer``
     - east
     - candidate port
     - 67
   * - ``pdcch_scorer``
     - north
     - statistics (74), pass and slot control (7), configuration (193), clock,
       reset and scan (7)
     - 281

The 610 west pins of a front end fit on alternate M4 and M6 tracks of its
64 um edge. The 556 north pins stand on M5 alone, in the western 31% of the
edge (1.3 to 69 um of the 222.7 um front end), on the M5 tracks that the west
SRAM of the first pair leaves free. M5 lets the top take the lower row's pins
straight up to M7 in the 2 um channel between the rows. No pin sits in the
southern 8.64 um of the west or east edge, nor under the keep-out.

Every top port that is wired straight to a partition pin, and to nothing
else, has no port buffer of its own, because the partition buffers its pin.
That covers the four RE streams, the candidate port and the scan ports
(1,293 nets). With a buffer on each, about 1,200 buffers crowded the 2 um
west margin and global routing of run top-6 failed there.

Keep-out
~~~~~~~~

The keep-out (30 x 30 um, no cells and nothing below M5) is centred at 60% of
the width, at x = 207.6 um, which puts it over the upper row's east front end,
43.6 um in from its west edge. Over the keep-out only M6 runs east and west,
about 468 tracks (30 um at 0.064 um), and the 2 um of spine below it add about
a hundred on M2, M4 and M6. One column's gather buses are two front ends' read
data and their read addresses, enables and lane selects, 2 x (192 + 42) = 468
signals, which would fill every one of those tracks. We keep the gather off
the keep-out altogether. Every north pin of the front end lies in its western
31%, so ``u_fe1`` and ``u_fe3`` meet the spine at x = 231 to 299 um, west of
the keep-out (300.7 to 330.7 um on the present die), as ``u_fe0`` and
``u_fe2`` do at x = 3 to 71 um. Only the scorer's interface (281 signals, 60%
of the M6 tracks) and the strobe need to cross it. An earlier pin order spread
the north pins over the whole edge, and the quick global route of run top-7
found a quarter of its congested gcells at the keep-out, on the read data and
configuration of ``u_fe1``.

The lower row reaches the spine on M7 over the upper row. Its 556 north
signals rising within 69 um take about 60% of the M7 tracks there (1,078 at
0.064 um, less the grid's straps). This is the densest spot of the top, and
the top's global-route congestion map decides it.

Power and IR drop
-----------------

M8 and M9 carry the top's grid, fed from flip-chip bumps, and reach the
partitions' M6 grids through M7 vias. Signal routing never uses M8 or M9. The
bump rows are placed on revision B's outline, so that no pad reaches into the
southern strip and the sites stay put when the strip is ceded:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Rail
     - Columns (um east of the west edge)
     - Rows (um north of the south edge)
   * - ``VDD``
     - 17.84, then every 50 um to 517.84 (11 columns)
     - 40.72, 90.72, 140.72
   * - ``VSS``
     - 42.84, then every 50 um to 492.84 (10 columns)
     - 40.72, 90.72, 140.72

Each rail thus has a site every 50 um along a row, and the two rails are
staggered by 25 um. An M9 strap of 1.6 um runs under every column. The
sign-off sources are five points of the rail's strap under each 16 um pad,
3 um apart, because M9 is thin and a single point per bump would overstate
the drop. The lowest row's pads end 24.08 um above revision B's south edge.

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
south edge moves up by 8.64 um, so the die becomes 346 x 164.16 um and, in
revision A's coordinates, runs from y = 8.64 to 172.8 um. The north edge, every
partition's origin, every west, north and east pin and every bump keep their
coordinates. Since the cut is 32 rows and a whole number of tracks on every
layer, the rows and tracks under the pins do not move either.

Both partitions are frozen, and their netlists and abstracts are reused as
they are. The top netlist is proven equivalent to revision A's, and only the
top is placed and routed again in the smaller outline. The keep-out stays
where it is, and every target holds in both revisions, the 12 um channel
limit included.

In the flow revision B is a level of its own (``flow/pdcch_revb``). It takes
revision A's synthesized netlist as it is, so the two netlists are the same
file before placement, and sign-off's ``equiv`` check holds each revision's
final netlist to the RTL. It runs revision A's floorplan, macro and grid
scripts with ``REVISION`` set to B: the die starts at y = 8.64 um, the
horizontal supply stripes keep their heights, and the slot strobe takes the
fractions of the shorter east edge that give revision A's coordinates.
``scripts/compare_revisions.tcl`` holds revision B's pins, partitions,
keep-out and outline to revision A's. With the outline of run top-17 on,
revision B's die is 547.344 x 164.16 um.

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
that the partitions' sizes give is the one above, 547.344 x 172.8 um. The
top's synthesis now maps register arrays one register per element (run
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
