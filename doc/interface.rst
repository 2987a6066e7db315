PDCCH pre-screener interface
============================

This document specifies what is seen at the ports and registers of the
pre-screener (module ``pdcch``). It is written to be verified from: the
reference model in ``model/`` follows it bit for bit, and every number that
the testbench needs is given here once.

In each slot the block takes the resource element groups (REGs) of up to three
CORESETs from four receive antennas, estimates the channel on the DMRS of every
REG, combines the estimates per CCE over REG bundles and antennas, scores every
hashed PDCCH candidate and forwards the best ``LIST_DEPTH`` candidates to the
polar decoder. ``LIST_DEPTH`` is 8.

Clocks and resets
-----------------

=============  ==========  ========================================================
Port           Period      Notes
=============  ==========  ========================================================
``clk``        1.0 ns      core clock, every register except the AXI4-Lite slave
``axi_clk``    2.0 ns      ``clk`` divided by two, rising edges aligned with ``clk``
``rst_n``      n/a         core reset, active low, asynchronous at the pin
``axi_rst_n``  n/a         AXI4-Lite reset, active low, asynchronous at the pin
=============  ==========  ========================================================

Each reset passes a two-flop synchronizer on its own clock, and every register
uses a synchronous reset. ``rst_n`` must be held low for at least 8 ``clk``
cycles and ``axi_rst_n`` for at least 4 ``axi_clk`` cycles. Both minimums cover
the synchronizer, the registered copy that the partitions receive and the
handshake between the two clocks.

A core reset alone clears the whole core domain: the shadow, pending and active
configuration, the slot state, the ranked list, the counters and the status.
SRAM contents are not cleared, which is safe because a pass reads only words
written in its own slot. While the core domain is in reset, every ``reN_ready``
is low, ``cand_valid`` is low, and the AXI4-Lite slave accepts no address or
write data (``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are low).
An AXI4-Lite transfer that was accepted before the core reset took effect and
not yet performed is completed with ``SLVERR`` (read data 0); the write is not
performed.
A core reset restarts the strobe count, so the RE sources withdraw every offer
made before it and restart their tags at 0.

An AXI reset alone clears the AXI4-Lite slave and its side of the handshake to
the register file; the core keeps running. A request that the register file has
not yet performed when the AXI reset takes effect is dropped. A write that was
performed stays performed, and its response is lost with the reset. While the
AXI domain is in reset the slave accepts nothing and drives ``s_axi_bvalid`` and
``s_axi_rvalid`` low.

A slot strobe counts from the fourth rising edge of ``clk`` after ``rst_n``
rises. An earlier one is lost and not counted. After the core reset the RE
streams hold ready low until the first slot's front ends take its REGs (Slot
sequence, step 1). An AXI4-Lite transfer may be offered in the first
``axi_clk`` cycle after either reset ends. It is accepted once both domains are
out of reset.

Ports
-----

RE streams
~~~~~~~~~~

There are four streams, one per receive antenna, ``N`` from 0 to 3. A transfer
is one REG: the twelve REs of one PRB in one OFDM symbol.

=================  ====  =====  ============================================================
Port               Dir   Width  Description
=================  ====  =====  ============================================================
``reN_valid``      in    1      transfer offered
``reN_ready``      out   1      transfer accepted in a cycle with both high
``reN_data``       in    288    RE ``k`` (subcarrier ``k`` of the PRB) in bits ``24k+23:24k``,
                                I in the low 12 bits, Q in the high 12, two's complement
``reN_symbol``     in    4      OFDM symbol ``l`` within the slot, 0 to 13
``reN_prb``        in    9      PRB index (common resource block), 0 to 274
``reN_slot``       in    2      slot tag: the slot strobe count, modulo 4, of the slot
                                to which the REG belongs
=================  ====  =====  ============================================================

The streams are independent. ``reN_ready`` is registered. A transfer that was
offered stays offered, unchanged, until it is accepted. Within a slot the REGs
may arrive in any order; the RE demapper usually sends them symbol by symbol
with PRBs ascending. Each REG of a CORESET must arrive once per slot, because
a CORESET is complete when its count of written REGs reaches ``N_REG``.

A REG is written for every enabled CORESET of the active slot that contains it
(symbol and PRB inside the CORESET), one CORESET per cycle, so a REG in two
overlapping CORESETs holds the stream for one extra cycle. A REG that lies in no
enabled CORESET is accepted and dropped.

The slot tag names the slot of a transfer. Slot ``k`` (tag ``k mod 4``) is
named by its tag from the strobe before its own until the third strobe after
it: a transfer with that tag that is accepted at or before the first rising
edge of ``clk`` after the edge that samples strobe ``k + 3`` belongs to slot
``k``, and one accepted at a later edge belongs to slot ``k + 4``. The RE
source therefore offers the REGs of slot ``k``

* from the second cycle after the edge that samples strobe ``k - 1`` (for the
  first slot after a core reset, at any time), so a slot's REGs may come before
  its own strobe, and
* so that they are accepted by the first edge after the one that samples
  strobe ``k + 3``, so they may still come after later slots were strobed,
  started or closed.

What happens to a transfer depends on the state of its slot:

==============================================  ================================================
Slot of the transfer                            Outcome
==============================================  ================================================
not yet strobed, pending, or started but not    held with ready low until the front ends take
yet taking REGs (Slot sequence, step 1)         the slot's REGs; if the slot is replaced,
                                                accepted and dropped
active                                          processed; once the slot's intake is closed
                                                (every CORESET complete, or closed by the next
                                                strobe) accepted and dropped
replaced, or closed and ended                   accepted and dropped
==============================================  ================================================

Because ``reN_ready`` is registered, a stream can take up to two REGs of a
held slot into its input buffer before ready falls. They are held there, not
processed, until the front ends take their slot's REGs. A REG that is still in the input buffer
when its tag passes to slot ``k + 4`` is dropped.

Before the first slot after a core reset has started, every stream holds its
first transfer with ready low.

Slot strobe
~~~~~~~~~~~

================  ====  =====  ===============================================
Port              Dir   Width  Description
================  ====  =====  ===============================================
``slot_strobe``   in    1      one-cycle pulse: the shadow configuration is
                               complete and the next slot may begin
================  ====  =====  ===============================================

The strobe count starts at 0 after a core reset and increases by one at every
strobe. The slot announced by strobe ``k`` has tag ``k mod 4``. The first
strobe after a core reset is strobe 0, so its slot has tag 0.

When the strobe is registered, the shadow configuration is copied into the
pending set, in the same cycle. A register write that takes effect in that cycle
goes to the shadow set only. The strobe is then pending. A pending strobe
starts its slot when the block is idle, that is when the previous slot's last
walk has ended and its last descriptor has been accepted. On an idle block the
strobe is pending for one cycle, so a second strobe at the next edge replaces
it, and a later one closes the first slot's intake. Starting a slot copies the
pending set into the active set.

A strobe that arrives while another is pending replaces it: the pending set is
loaded again from the shadow, the pending tag becomes the new one, and the
overrun bit of ``IRQ_STATUS`` is set. The replaced slot is never screened and its
REGs are dropped as older ones.

A strobe that arrives while a slot is still taking REGs closes that slot's
intake. REGs already accepted are still written. A REG accepted at one of the
four rising edges of ``clk`` after the one that samples the strobe still
counts for the closing slot, and a later one is dropped. The slot is scored on the
CORESETs whose REGs all arrived on all four antennas. A CORESET that is not
complete on every antenna is not scored, and its bit is set in
``STATUS.CORESET_MISSING``. ``STATUS.INCOMPLETE`` and the incomplete bit of
``IRQ_STATUS`` are set when any bit of ``CORESET_MISSING`` is set, so a strobe
that arrives just after a slot's last REG was accepted flags nothing.

Candidate port
~~~~~~~~~~~~~~

===============  ====  =====  ===================================================
Port             Dir   Width  Description
===============  ====  =====  ===================================================
``cand_valid``   out   1      descriptor offered
``cand_ready``   in    1      descriptor accepted in a cycle with both high
``cand_desc``    out   64     candidate descriptor (below)
``cand_last``    out   1      the offered descriptor is the last of its slot
===============  ====  =====  ===================================================

Every slot that starts forwards exactly ``LIST_DEPTH`` descriptors, in rank order
(best first), the last one with ``cand_last``. While ``cand_ready`` is low the
offered descriptor holds, and the next slot cannot start, so its REGs wait.

=========  ===================================================================
Bits       Field
=========  ===================================================================
23:0       metric
31:24      first CCE of the candidate, ``kL``
34:32      aggregation level code, ``log2 L`` (0 to 4)
36:35      CORESET index
40:37      search-space mask: bit ``s`` set when search space ``s`` hashes to
           this candidate
45:41      rank, 0 for the best
47:46      slot tag
54:48      slot number ``n_s``
62:55      data energy: ``floor(D / (L 2^10))``, with ``D`` the sum of ``dat``
           over the candidate's CCEs; it never exceeds 255
63         empty: no candidate filled this rank; bits 40:0 and 62:55 are
           then zero
=========  ===================================================================

AXI4-Lite slave
~~~~~~~~~~~~~~~

The usual AXI4-Lite ports with the prefix ``s_axi_``: ``awvalid``,
``awready``, ``awaddr[11:0]``, ``wvalid``, ``wready``, ``wdata[31:0]``,
``wstrb[3:0]``, ``bvalid``, ``bready``, ``bresp[1:0]``, ``arvalid``,
``arready``, ``araddr[11:0]``, ``rvalid``, ``rready``, ``rdata[31:0]`` and
``rresp[1:0]``, all on ``axi_clk``. There is no ``prot``.

The slave takes one write and one read at a time. It accepts a write when both
address and data are valid, raising ``awready`` and ``wready`` together for one
cycle. Addresses are byte addresses of 32-bit registers, and bits 1:0 are
ignored. ``wstrb`` enables each byte. Writes to read-only or unmapped addresses
are ignored, and reads of unmapped addresses return 0; both answer ``OKAY``.
``SLVERR`` is given only to a transfer cut by a core reset.

A read and a write that reach the register file in the same ``clk`` cycle are
performed write first, so the read returns the value just written.

Interrupt and test
~~~~~~~~~~~~~~~~~~

=============  ====  =====  ===============================================
Port           Dir   Width  Description
=============  ====  =====  ===============================================
``irq``        out   1      level, high while ``IRQ_STATUS & IRQ_ENABLE``
                            is not zero; registered on ``clk``
``scan_en``    in    1      scan shift enable; 0 in functional use
``scan_in``    in    16     scan chain inputs
``scan_out``   out   16     scan chain outputs
=============  ====  =====  ===============================================

Register map
------------

The configuration registers are ``SLOT`` and every ``CS_`` and ``SS_``
register, and each of them is a shadow register. Software writes the shadow
set for the next slot at any time and then the strobe arrives. Reads of a
configuration register return the shadow value.

==========  ======================  ====  ============================================
Address     Name                    Type  Fields
==========  ======================  ====  ============================================
0x000       ``ID``                  RO    0x50444343
0x004       ``PARAMS``              RO    [4:0] ``LIST_DEPTH``, [9:8] CORESETs - 1,
                                          [13:12] search spaces - 1
0x008       ``STATUS``              RO    [0] slot active, [1] strobe pending,
                                          [2] ``INCOMPLETE`` (last closed slot),
                                          [6:4] ``CORESET_MISSING`` (last closed slot),
                                          [9:8] tag of the active slot, or of the
                                          last one while none is active (0 after
                                          reset)
0x00C       ``IRQ_STATUS``          W1C   [0] slot done (last descriptor accepted),
                                          [1] overrun, [2] incomplete slot
0x010       ``IRQ_ENABLE``          RW    [2:0] as ``IRQ_STATUS``, not a shadow
                                          register, it acts at once
0x014       ``SLOT``                RW    [6:0] slot number ``n_s`` (shadow)
0x040+32c   ``CS_CFG``              RW    CORESET ``c`` (0 to 2): [0] enable,
                                          [4:1] first symbol, [6:5] duration (1 to 3),
                                          [7] interleaved, [9:8] bundle size code
                                          (0: 2, 1: 3, 2: 6), [11:10] interleaver
                                          rows code (0: 2, 1: 3, 2: 6)
0x044+32c   ``CS_RB``               RW    [8:0] first PRB, [24:16] PRB count
0x048+32c   ``CS_SHIFT``            RW    [8:0] ``n_shift``
0x04C+32c   ``CS_DMRS``             RW    [15:0] scrambling identity ``N_ID``,
                                          [24:16] DMRS reference PRB
0x050+32c   ``CS_BASE``             RW    [7:0] first word in the banks
0x100+16s   ``SS_CFG``              RW    search space ``s`` (0 to 3): [0] enable,
                                          [2:1] CORESET, [3] UE-specific
0x104+16s   ``SS_RNTI``             RW    [15:0] ``n_RNTI``
0x108+16s   ``SS_CANDS``            RW    [3:0] ``M_1``, [7:4] ``M_2``, [11:8] ``M_4``,
                                          [15:12] ``M_8``, [19:16] ``M_16`` (0 to 8)
0x200       ``PERF_LATENCY``        RO    gather latency of the last pass, in cycles
0x204       ``PERF_PASS_CYCLES``    RO    length of the last pass, in cycles
0x208       ``PERF_PASS_CCES``      RO    CCEs of the last pass
0x20C       ``PERF_SLOTS``          RO    slots completed since reset
==========  ======================  ====  ============================================

Fields not listed read 0 and ignore writes. All registers reset to 0.

``PERF_LATENCY`` counts from the cycle in which the address generator's register
holds a pass's first read address (cycle 0) to the cycle in which that CCE's
statistic is registered at the scorer's inputs. ``PERF_PASS_CYCLES`` counts from
cycle 0 to the cycle in which the last CCE's second read address is held,
inclusive, so a pass without stalls gives ``2 N_CCE``.

Configuration rules
-------------------

Software must keep to these rules. The outcome of breaking one is not
specified, except that the block does not hang. The rules apply to enabled
CORESETs and search spaces, and disabled ones may hold any value.

* The PRB count is a multiple of 6, and first PRB plus count is at most 275.
* First symbol plus duration is at most 14.
* A CORESET holds ``N_REG = count * duration`` REGs, at most 810, and
  ``N_CCE = N_REG / 6`` CCEs.
* A non-interleaved CORESET uses bundles of 6, and its bundle size and rows
  codes are ignored. An interleaved one has
  ``L`` in {2, 6} for durations 1 and 2, and {3, 6} for duration 3, and its
  bundle count ``N = N_REG / L`` is a multiple of ``R``.
* The DMRS reference PRB is at most the first PRB.
* CORESET ``c`` occupies words ``base`` to ``base + ceil(N_REG / 4) - 1`` of every
  bank, and the enabled CORESETs do not overlap and end below word 256.
* A search space names an enabled CORESET.

Processing
----------

Channel estimate of a REG
~~~~~~~~~~~~~~~~~~~~~~~~~

The DMRS occupies REs 1, 5 and 9 of every PRB (``k = 4k' + 1``). The other nine
REs are data REs. The pilot of DMRS RE ``k'`` in PRB ``prb`` and symbol ``l`` of
CORESET ``c`` is taken from the Gold sequence of TS 38.211, section 5.2.1, with

``c_init = (2^17 (14 n_s + l + 1)(2 N_ID + 1) + 2 N_ID) mod 2^31``

as in TS 38.211, section 7.4.1.3.1. With ``n = prb - ref`` (``ref`` the DMRS
reference PRB) and ``m = 3n + k'``, the pilot is ``a + jb`` with
``a = 1 - 2c(2m)`` and ``b = 1 - 2c(2m + 1)``, so the usual factor of
``1/sqrt(2)`` is left out.

For each DMRS RE with received value ``y = yI + j yQ`` the estimate is
``h = y (a - jb)``, that is ``hI = a yI + b yQ`` and ``hQ = a yQ - b yI``. The
stored word of the REG is:

=======  ===================================================================
Bits     Field
=======  ===================================================================
15:0     ``est_i``, the sum of the three ``hI``, signed
31:16    ``est_q``, the sum of the three ``hQ``, signed
47:32    ``res``, ``min(65535, floor(P / 64))`` with
         ``P = 3 sum |h_k|^2 - |sum h_k|^2``
63:48    ``dat``, ``min(65535, floor(D / 64))`` with ``D`` the sum of
         ``yI^2 + yQ^2`` over the nine data REs
=======  ===================================================================

``P`` equals the sum of ``|h_k - h_l|^2`` over the three pairs, so it is never
negative.

REG index and bank map
~~~~~~~~~~~~~~~~~~~~~~

In CORESET ``c`` the REG in PRB ``prb`` and symbol ``l`` has index
``n = (prb - first PRB) * duration + (l - first symbol)``, time first, as in
TS 38.211, section 7.3.2.2. It belongs to bundle ``b = n div L`` as REG
``i = n mod L``. For an interleaved CORESET with ``N`` bundles, ``R`` rows and
``C = N / R`` columns, the interleaver coordinate is
``b' = (b - n_shift) mod N``, with row ``b' div C`` and column ``b' mod C``.
For a non-interleaved CORESET ``b' = b``.

======================  ================================  ===========================
Bundle size             Bank                              Word
======================  ================================  ===========================
6, non-interleaved      ``(6b' + i) mod 4``               ``base + (6b' + i) div 4``
3                       ``(3b' + i) mod 4``               ``base + (3b' + i) div 4``
2                       ``2 ((row + column) mod 2) + i``  ``base + b' div 2``
======================  ================================  ===========================

CCE ``j`` consists of the bundles ``x = 6j / L + t``, ``t < 6 / L``, each at
``b' = (x mod R) C + x div R`` (``b' = j`` when non-interleaved). This is the
interleaver of TS 38.211, section 7.3.2.2, read backwards.

Gather order
~~~~~~~~~~~~

A CCE is read in two cycles, three REGs in each, from three different banks.

* ``L = 6``: slots ``6b'`` to ``6b' + 2``, then ``6b' + 3`` to ``6b' + 5``.
* ``L = 3``: bundle ``x = 2j``, then bundle ``2j + 1``.
* ``L = 2``: of the three bundles, the one whose ``(row + column) mod 2``
  differs from the other two is the middle bundle ``M``; the other two, in
  order of ``x``, are ``A`` and ``B``. The first cycle reads both REGs of ``A``
  and REG 0 of ``M``, the second REG 1 of ``M`` and both REGs of ``B``.

The plan works through why no cycle reads one bank twice.

CCE statistic
~~~~~~~~~~~~~

For each antenna ``a`` and each bundle ``beta`` of CCE ``j``, let ``H`` be the sum of
``est_i`` and of ``est_q`` over the bundle's REGs, and ``S`` each part shifted
right arithmetically by 4 and saturated to the range -8192 to 8191. Then

* ``coh = min(2^28 - 1, sum over a and beta of (S_I^2 + S_Q^2))``
* ``res = min(2^18 - 1, floor(sum of res over the CCE's 24 REG words / 4))``
* ``dat = min(2^18 - 1, floor(sum of dat over the CCE's 24 REG words / 4))``

The division by 4 keeps both sums in range down to an SNR of about 0 dB at an
RE level of 2^8 per component, so that ``q`` is not biased by saturation.

and the 64-bit statistic is ``{dat, res, coh}`` (``coh`` in bits 27:0).

Noise, metric and candidates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For a scored CORESET with ``N_CCE`` CCEs, ``R_sum`` is the sum of ``res`` over
its CCEs and ``q = min(2^24 - 1, floor(2^32 N_CCE / max(R_sum, 1)))``.

A node of aggregation level ``L`` (1, 2, 4, 8 or 16) with index ``k`` covers CCEs
``kL`` to ``kL + L - 1``, for ``k < floor(N_CCE / L)``. With ``E`` the sum of
``coh`` over those CCEs, its metric is
``min(2^24 - 1, floor(E q / 2^(24 + log2 L)))``.

Search space ``s``, when enabled and linked to a scored CORESET ``p``, hashes
``M_L`` candidates at each level, as in TS 38.213, section 10.1, with
``n_CI = 0``:

``k = (Y + floor(m N_CCE / (L M_L))) mod floor(N_CCE / L)`` for ``m < M_L``.

``Y`` is 0 for a common search space. For a UE-specific one,
``Y = Y_{p,n_s}`` with ``Y_{p,-1} = n_RNTI`` and
``Y_{p,n} = (A_p Y_{p,n-1}) mod 65537``, where ``A_p`` is 39827, 39829 or 39839
for ``p mod 3`` equal to 0, 1 or 2. ``p`` is the block's CORESET index. A level
whose ``M_L`` is 0, or whose ``floor(N_CCE / L)`` is 0, has no candidates.

A node that several search spaces, or several ``m``, hash to is one candidate,
whose search-space mask is the union.

Ranked list
~~~~~~~~~~~

Every candidate of the slot is offered to the ranked list in this order: by
CORESET index, then by the node's last CCE ``kL + L - 1``, then by level,
lowest first. The list keeps the ``LIST_DEPTH`` candidates of highest metric. A
candidate whose metric equals that of a listed one ranks below it, so among
equal metrics the one offered first ranks higher.

Slot sequence
-------------

1. A strobe is pending and the block is idle. The slot starts: the active set is
   loaded and ``STATUS`` shows the slot active with the strobe's tag, from the
   third rising edge after the one that accepts the previous slot's last
   descriptor, or from the second after the one that samples the strobe on an
   idle block. The derived values of every CORESET are computed next, in four
   divisions of 12 cycles, and only then do the front ends begin to take the
   slot's REGs. Each stream accepts them at full rate from the 56th rising
   edge after the slot shows active (the 58th after the strobe on an idle
   block). Until then the slot's REGs are held, at most two in each input
   buffer.
2. Each antenna writes its REGs. The intake ends when every enabled CORESET is
   complete on all four antennas, or when the next strobe closes it.
3. The gather passes run, one per scored CORESET in index order, each when the
   scorer has a free bank. A pass reads one CCE every two cycles.
4. The scorer walks each CORESET once its pass has ended, offering its
   candidates to the list. The walk of one CORESET may overlap the next pass.
5. After the last walk the list is forwarded, and the block is idle again.

A slot with no enabled CORESET, or none complete, forwards ``LIST_DEPTH`` empty
descriptors.
