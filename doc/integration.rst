Partition interfaces
====================

The top level ``pdcch`` holds four copies of the front end (``u_fe0`` to
``u_fe3``, one per antenna, ``u_feN`` taking stream ``N``) and one scorer
(``u_scorer``). Every partition port is driven from a register on one side and
captured by a register on the other, unless this page says otherwise, and every
partition port is on ``clk``. The partitions' ``rst_n`` is a synchronous,
active-low reset from a register in the top.

Front end ``pdcch_fe``
----------------------

RE stream and feed-through
~~~~~~~~~~~~~~~~~~~~~~~~~~

``re_*`` is the antenna's own stream with the protocol of the top's ``reN_*``
ports. ``u_fe0`` takes stream 0 on ``re_*`` and carries stream 1 on
``thru_in_*`` to ``thru_out_*``, which feed ``u_fe1``'s ``re_*``. ``u_fe2``
does the same for streams 2 and 3. The feed-through is wire:
``thru_out_* = thru_in_*`` and ``thru_in_ready = thru_out_ready``, with
buffers only where slew and timing need them. In ``u_fe1`` and ``u_fe3`` the
feed-through inputs are tied to 0 and its outputs are left open.

``re_ready`` comes from a register, so the ingress holds a two-entry skid
buffer.

Slot control
~~~~~~~~~~~~

==================  ====  ====================================================
Port                Dir   Meaning
==================  ====  ====================================================
``slot_start``      in    one-cycle pulse: a slot starts; ``slot_tag`` and every
                          ``cfg_*`` input are valid from this cycle and stay
                          unchanged until the next ``slot_start``
``slot_tag``        in    tag of the active slot
``intake_close``    in    one-cycle pulse: close the slot's intake now
``intake_done``     out   the intake is closed (every enabled CORESET complete,
                          or ``intake_close`` seen) and every accepted REG of
                          the slot has been written; low from the cycle after
                          ``slot_start``
``coreset_done``    out   bit ``c``: CORESET ``c`` is enabled and all its
                          ``N_REG`` REGs were written in this slot; cleared by
                          ``slot_start``
==================  ====  ====================================================

After a reset no slot is active, ``intake_done`` is 1 and ``coreset_done`` is 0.

Configuration
~~~~~~~~~~~~~

CORESET ``c`` occupies field ``c`` of each ``cfg_*`` bus (bits ``w*c+w-1:w*c``).
Besides the register fields the top supplies four derived values, computed
at slot start: ``cfg_reg_count`` (``N_REG``), ``cfg_bundles`` (``N = N_REG / L``),
``cfg_columns`` (``C = N / R``) and ``cfg_shift`` (``n_shift mod N``). For a
non-interleaved CORESET the last three hold ``N_REG / 6``, ``N_REG / 6`` and 0.
``cfg_bundle`` and ``cfg_rows`` use the register codes (0: 2, 1: 3, 2: 6).

Gather reads
~~~~~~~~~~~~

The top drives ``rd_enable``, ``rd_addr`` (bank ``b`` in bits ``8b+7:8b``) and
``rd_lane`` (lane ``t`` selects the bank in bits ``2t+1:2t``) from its address
register in cycle 0. Every front end has its own copy of that register, so
the four see the same values from four registers. The front end registers
them (cycle 1), the SRAMs sample the address at the start of cycle 2, and the
read data are registered with the lane select applied, so ``rd_data`` (lane
``t`` in bits ``64t+63:64t``) holds the words in cycle 3. Lanes whose bank was
not enabled read 0. The top reads only while every front end shows
``intake_done``, so reads and writes never meet.

Scorer ``pdcch_scorer``
-----------------------

==================  ====  ====================================================
Port                Dir   Meaning
==================  ====  ====================================================
``stat_valid``      in    a CCE statistic: ``stat_cce`` is the CCE index and
                          ``stat_data`` the statistic of the interface
                          specification; ``stat_last`` marks the pass's last CCE
``pass_start``      in    one-cycle pulse before a pass's first statistic, with
                          ``pass_coreset``; the scorer takes a free bank for it
``bank_free``       out   a bank is free for a new pass
``slot_start``      in    one-cycle pulse: a slot starts; the ``cfg_*`` inputs
                          are valid from this cycle until the next one; the list
                          is cleared
``slot_close``      in    one-cycle pulse: the slot's last pass has been sent
                          (or it has none); once the last walk has ended the list
                          is forwarded
``slot_done``       out   one-cycle pulse when the last descriptor is accepted
==================  ====  ====================================================

The top raises ``pass_start`` only while ``bank_free`` is high, at least two
cycles after the previous ``pass_start`` and after the previous pass's
``stat_last``. Statistics of one pass arrive in CCE order, at most one per
cycle. ``cfg_cs_cces`` holds ``N_CCE`` of each CORESET. The search-space fields
hold, for space ``s``, the ``SS_CFG``, ``SS_RNTI`` and ``SS_CANDS`` fields of the
register map (``cfg_ss_cands`` bits ``20s+19:20s``).

The candidate port ``cand_*`` is the top's own, driven by the scorer from
registers.

Scan
----

In the RTL every ``scan_out`` is 0. Chains are inserted in the flow. The top's
``scan_in`` and ``scan_out`` bits ``2N+1:2N`` belong to ``u_feN``, bits 9:8 to
``u_scorer``, bits 14:10 to the top's ``clk`` registers and bit 15 to its
``axi_clk`` registers.
