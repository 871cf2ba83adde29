Release 2.0 gating 01: top units
================================

The patch ``eco/r20/top_gating.patch`` gates the top's register groups that
share their write conditions, are written in under half of the workload's
cycles and hold at least 8 flops. It applies to release 1.2's patched copy
(``make r12-sources``, then ``patch -p1`` in a copy of ``build/r12/src``) and
changes five files: ``event_counter``, ``axi_regs``, ``rec_merge``,
``xt_tracker`` and ``betio_cap.sv``, which now passes ``test_mode`` to the
register block. ``rec_output``, ``xt_bank`` and ``lane_band`` are unchanged,
because every register group of theirs that is not gated already is either
written every cycle or smaller than 8 flops.

Each gated block assigns on every edge of its gated clock, so the load
multiplexer is gone where the gate now provides it. Where a register has a
synchronous reset, the enable carries the reset and the reset branch stays
first in the block. The enables are:

- Each of the 39 event counters gets its own gate, enabled on a step, the
  clear or the core reset (``!rst_n || clear || step != '0``). Without any of
  the three the counter's sum equals its count, so the held value is the one
  release 1.2 loads. The counter's adder is unchanged.
- The configuration registers share one gate on ``axi_clk``, enabled by the
  AXI reset or a write (``!axi_rst_n || write_now``). The address and byte
  strobe still choose which field takes the data.
- The AXI write address, write data and strobes, read address and read data
  registers are clocked on their own handshakes (``aw_take``, ``w_take``,
  ``ar_take``, ``read_now``), on ``axi_clk``.
- Each lane's ``landed_stamp`` in the merge is clocked when the head issues or
  its stamp word lands at the head. The block then only chooses between the
  following slot's word and the incoming word. The array is declared packed
  (``logic [0:3][63:0]``), indexed as before.
- The merge's queue of records in the tracker (``flight_lane``,
  ``flight_slot``) is clocked on ``issue_valid``. The write pointer still
  selects the entry, since one entry alone holds 6 flops.
- The tracker's request registers (key, set, stamp and frame class) are
  clocked on ``lookup_valid``. Its clear state (``clearing``,
  ``clear_address``) is clocked in reset and while clearing.

The stamp array was first left unpacked. Its four words on four clocks then
made a memory with four write clocks, which Yosys's ``memory_map`` refuses, and
sign-off reads the RTL through it for the mutant proofs and the ``rtl`` check.
The mutant run could not model the top (``Not mapping memory
\u_merge.landed_stamp ... write clock 2 is incompatible with other clocks``),
tried no survivor for equivalence, and release 1.2's proved control mutant 105
fell back to a survivor. A single shared gate for the four lanes was tried next.
It keeps the array on one clock but saves 262 uW where four gates save 313 uW,
so the four gates stay with the packed array, which every reader takes as
registers. In the netlist these flops are now named by the packed bit
(``landed_stamp[0]`` to ``landed_stamp[255]``, lane 3 in the lowest bits)
instead of ``landed_stamp[lane][bit]``.

Splitting each counter's upper bits onto a second gate driven by the carry was
not done. The busiest counters (lookups and sent records) step in 16% of
cycles, so a carry gate on bits 31 to 8 would save at most 24 x 0.16 x 1.29 =
5 uW per counter, about what the extra gate draws itself.

Gated groups
------------

Duty is the share of the workload's cycles out of reset with the enable high
(``scripts/gate_duty --level top --source-root COPY`` on the patched copy,
16,254 ``clk`` cycles and 8,127 ``axi_clk`` cycles). The predicted saving is
flops x (1 - duty) x 1.29 uW, the clock-pin power of an idle scan flop at TT.
An ``axi_clk`` flop is clocked at half the rate, so 0.645 uW is used for those
groups, which matches their flops' power in release 1.2. The multiplexers that
go away are not counted, and neither is the gate's own power. Release 1.2's
merge word-bank gates, at 1.3% duty, draw 0.7 to 1.9 uW each, so the 51 new
gates are expected to add 50 to 100 uW. The flop counts are those of the
synthesized top, where ``w_data[31:16]`` is removed (no field reads it).

.. list-table::
   :header-rows: 1

   * - Unit
     - Gate
     - Registers
     - Flops
     - Enable
     - Duty
     - Predicted (uW)
     - Measured (uW)
   * - ``u_regs``
     - ``g_lane[0..3].g_counter[0]...u_count_gate``
     - frame counters
     - 4 x 32
     - step, clear or reset
     - 0.040 to 0.041
     - 158.4
     - 144.8
   * - ``u_regs``
     - ``g_lane[0..3].g_counter[1]``
     - CRC error counters
     - 4 x 32
     - step, clear or reset
     - 0.000 to 0.001
     - 165.2
     - 156.3
   * - ``u_regs``
     - ``g_lane[0..3].g_counter[2]``
     - corrected codeword counters
     - 4 x 32
     - step, clear or reset
     - 0.002 to 0.003
     - 164.8
     - 156.6
   * - ``u_regs``
     - ``g_lane[0..3].g_counter[3]``
     - uncorrectable codeword counters
     - 4 x 32
     - step, clear or reset
     - 0.000
     - 165.2
     - 161.9
   * - ``u_regs``
     - ``g_lane[0..3].g_counter[4]``
     - corrected symbol counters (3-bit step)
     - 4 x 32
     - ``step != 0``, clear or reset
     - 0.002 to 0.003
     - 164.8
     - 154.1
   * - ``u_regs``
     - ``g_lane[0..3].g_counter[5..7]``
     - block error, lock loss and record drop counters
     - 12 x 32
     - step, clear or reset
     - 0.000
     - 495.6
     - 472.9
   * - ``u_regs``
     - ``g_trk[0].u_counter.u_count_gate``
     - lookup counter
     - 32
     - step, clear or reset
     - 0.161
     - 34.6
     - 28.5
   * - ``u_regs``
     - ``g_trk[1..4]``
     - opened, closed, evicted and untracked counters
     - 4 x 32
     - step, clear or reset
     - 0.059, 0.050, 0.000, 0.014
     - 160.1
     - 146.7
   * - ``u_regs``
     - ``u_out_records``, ``u_out_filtered``
     - sent and filtered record counters
     - 2 x 32
     - step, clear or reset
     - 0.161, 0.000
     - 75.9
     - 68.3
   * - ``u_regs``
     - ``u_config_gate``
     - ``capture_enable``, ``track_enable``, ``lane_enable``,
       ``drop_crc_error``, ``drop_untracked``, ``type_match_enable``,
       ``type_value``, ``nvme_type``
     - 25
     - ``!axi_rst_n || write_now``
     - 0.017
     - 15.9
     - 14.9
   * - ``u_regs``
     - ``u_aw_gate``
     - ``aw_word``
     - 10
     - ``aw_take``
     - 0.016
     - 6.3
     - 5.9
   * - ``u_regs``
     - ``u_w_gate``
     - ``w_data``, ``w_strb``
     - 18
     - ``w_take``
     - 0.016
     - 11.4
     - 10.8
   * - ``u_regs``
     - ``u_ar_gate``
     - ``ar_word``
     - 10
     - ``ar_take``
     - 0.060
     - 6.1
     - 5.3
   * - ``u_regs``
     - ``u_rdata_gate``
     - ``s_axi_rdata``
     - 32
     - ``read_now``
     - 0.060
     - 19.4
     - 17.6
   * - ``u_merge``
     - ``g_lane[0..3].u_stamp_gate``
     - ``landed_stamp``, 64 bits each
     - 4 x 64
     - ``(issue_now && eligible[lane]) || (stamp_landing[lane] && write_at_head[lane])``
     - 0.049 to 0.057
     - 313.0
     - 273.1
   * - ``u_merge``
     - ``u_flight_gate``
     - ``flight_lane``, ``flight_slot``
     - 24
     - ``issue_valid``
     - 0.161
     - 26.0
     - 22.5
   * - ``u_tracker``
     - ``u_request_gate``
     - ``request_key``, ``request_index``, ``request_stamp``,
       ``request_trackable``, ``request_opening``, ``request_closing``
     - 125
     - ``lookup_valid``
     - 0.161
     - 135.3
     - 110.9
   * - ``u_tracker``
     - ``u_clear_gate``
     - ``clearing``, ``clear_address``
     - 9
     - ``!rst_n || clearing``
     - 0.016
     - 11.4
     - 10.8
   * - total
     - 51 gates
     -
     - 1,757
     -
     -
     - 2,128.8
     - 1,961.7

These flops drew 2,188.7 uW in release 1.2's sign-off power on the workload
(``build/r12/so_cap``, by instance), of which the 1,248 counter flops drew
1,597.1 uW. The prediction leaves about 60 uW on them, so about 2.05 mW is
saved once the new gates are counted. Release 1.2's top draws 41.50 mW of its
own (``scripts/power_parts build/r12/so_cap --level top``: registers 4.84 mW,
clock network 3.62 mW, other logic 1.31 mW, SRAMs 31.73 mW), which puts the top's
own power near 39.4 mW before any saving in the clock tree's buffers.

Every enable comes from registers through a few gates, or from an AXI valid and
its ready on ``axi_clk``. The counters' steps and clear are the register
block's own event flops, and the core reset is the delayed reset request. The
merge's stamp enable is the deepest: ``issue_now`` combines the snapshot flops,
``head_whole``, the tracker's ``phase`` and ``clearing`` and the output queue's
room. None passes the syndrome, Chien or tracker compare trees. Synthesis gives
each enable pin these setup slacks with ideal clocks:

.. list-table::
   :header-rows: 1

   * - Gates
     - Worst enable slack (ps)
     - From
   * - counters
     - +271.8
     - ``core_reset_delay``
   * - merge stamps
     - +284.0
     - the band's ``valid_pipe``
   * - clear
     - +495.7
     - ``core_reset_delay``
   * - flight queue, request
     - +580.8
     - ``u_merge.issue_lane``
   * - AXI address and data
     - +814.8
     - the AXI valid inputs
   * - configuration, read data
     - +1,396.1
     - the AXI reset synchronizer, ``s_axi_rvalid``

Measured saving
---------------

The measured column comes from ``make r20-gate-savings`` (``scripts/gate_savings``),
which compares the release 2.0 top's sign-off run (``build/r20/so_cap``,
``betio_cap_r20``, 102.03 mW) with release 1.2's (``build/r12/so_cap``,
112.70 mW), both on the workload at TT, instance by instance. Each new gate's
flops are found by tracing its output through the clock tree's buffers and
inverters to flop clock pins. The saving is their power in release 1.2, less
their power in release 2.0, less the gate and the buffers below it. Release 1.2's
tree buffers that drove these flops are not credited. The netlist of that run has
one stamp gate for each lane, as in the table. All 7,989 of the top's own flops
pair with release 1.2's, 7,733 by name and the 256 bits of the merge's landed
stamps, which release 2.0 packs into one vector, by their bit in it. Each stamp
gate reaches exactly its own lane's 64 bits.

.. list-table:: The 51 gates of this record (uW)
   :header-rows: 1

   * - Gates
     - Flops in release 1.2
     - Flops in release 2.0
     - Gates and their buffers
     - Saving
     - Predicted
   * - 39 event counters
     - 1,596.9
     - 31.3
     - 75.7 (8 buffers)
     - 1,490.0
     - 1,584.6
   * - 5 configuration and AXI
     - 61.3
     - 2.8
     - 3.9 (6 buffers)
     - 54.5
     - 59.1
   * - 7 merge and tracker
     - 530.5
     - 69.8
     - 43.5 (29 buffers)
     - 417.2
     - 485.7
   * - all 51
     - 2,188.7
     - 103.9
     - 123.1 (43 buffers)
     - 1,961.7
     - 2,128.8

The gates save 1,961.7 uW, 8% under the 2,128.8 uW predicted before their own
power and 4% under the 2.05 mW expected after it. The flops fell by 2,084.8 uW,
98% of the prediction, so the duties hold. The gates and the 43 buffers below
them take 123.1 uW, above the 50 to 100 uW expected for the gates alone. Of the
167 uW shortfall, 94.6 uW is in the counters, whose flops fell as predicted and
whose gates draw 0.7 to 5.0 uW each, 1.9 uW on average. The merge and the
tracker account for 68.5 uW. The four stamp gates save 273.1 against 313.0 uW,
each driving its 64 flops through six buffers, with 5.4 to 6.8 uW in each gate
and its buffers. The request gate saves 110.9 against 135.3 uW, its flops
keeping 37.1 uW at a duty of 0.161. Every gate saves more than it costs.

At the level, sign-off's registers part falls from 4.841 to 2.788 mW and its
clock network part from 3.623 to 3.018 mW. The gated flops fell by 2.085 mW,
and the other flops rose by 0.031 mW. The clock network falls by 0.605 mW with the
new gates and their buffers in it (0.123 mW), and this measure credits none of
that fall to the gates, although 1,757 fewer flops on the free-running tree are
likely part of it.

Ungated registers
-----------------

The table lists the top's ungated registers, grouped by unit, with the flops
whose output changes in under 5% of the workload's ``clk`` cycles in release
1.2 (toggle rate from the sign-off run's activity) in parentheses. Registers
behind release 1.2's gates (the merge's word banks, the output queue and port,
the tracker's update and write-back stages and the banks' entries) are not
listed. The top has 1,401 ungated flops left, 1,018 of them under 5%.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Flops (under 5%)
     - Reason
   * - ``u_band`` (4 lanes)
     - ``time_pipe``, ``data_pipe``, ``valid_pipe``, ``stamp_pipe``
     - 520 (331)
     - band stages, written every cycle
   * - ``u_band`` (4 lanes)
     - ``lane_cfg_enable``, ``lane_cfg_nvme_type``, the ``stat_*`` flags,
       ``reset_pipe``
     - 88 (84)
     - written every cycle (copies of configuration and status, the reset
       stages)
   * - ``betio_cap``
     - ``time_bus_q``
     - 64 (59)
     - time-bus copy, written every cycle
   * - ``betio_cap``
     - ``config_copy``, ``core_*`` configuration copies, ``core_reset_delay``
     - 34 (34)
     - written every cycle, being the ``clk`` domain's copies of the
       configuration and the reset delay line
   * - ``u_merge``
     - ``time_pipe``, ``time_floor``, ``time_floor_valid``
     - 193 (178)
     - time-bus delay line and its floor, written every cycle
   * - ``u_merge``
     - ``word_count``, ``write_slot``, ``head_slot``, ``write_at_head``,
       ``stamp_due``, ``outstanding``, ``credit_pending``, ``slot_full``
     - 84 (64)
     - per lane, each group 2 to 6 flops; written every cycle or on its own
       condition
   * - ``u_merge``
     - ``snap_*``, ``issue_lane``, ``issue_from_slot``, ``issue_select``,
       ``room``
     - 55 (36)
     - written every cycle
   * - ``u_merge``
     - ``flight_write``, ``flight_read``
     - 4 (0)
     - 2 flops each, on different conditions
   * - ``u_tracker``
     - ``g_way[0..3].u_bank.compare_key``, ``read_half``
     - 264 (168)
     - written every cycle. A gate on the request's load would leave them
       different from release 1.2 until the first lookup after power-up,
       because neither they nor the request have a reset.
   * - ``u_tracker``
     - ``phase``, ``request_valid``, ``compare_valid``, ``update_valid``,
       ``write_valid``, the ``event_*`` flags
     - 13 (2)
     - written every cycle
   * - ``u_output``
     - pointers, ``queue_count``, the ``*_seen`` copies, ``rec_valid``,
       ``event_sent``, ``event_filtered``
     - 13 (4)
     - written every cycle
   * - ``u_regs``
     - event flops (``frame_event`` to ``rec_drop_event``, ``lane_symbols``,
       ``trk_event``, ``out_event``), ``clear_at_counters``
     - 48 (40)
     - written every cycle beside the counters
   * - ``u_regs``
     - ``clear_sync``, ``clear_seen``, ``lock_seen``, ``clearing_seen``
     - 7 (7)
     - written every cycle
   * - ``u_regs`` (``axi_clk``)
     - handshake flops, ``core_in_reset``, ``clear_toggle``
     - 10 (7)
     - single flops, written every cycle or on their own conditions
   * - reset synchronizers
     - ``u_core_reset_sync``, ``u_axi_reset_sync``
     - 4 (4)
     - written every cycle

Checks
------

The top benches were run on a copy of release 1.2's patched sources with this
patch alone, in the simulator with the same build and run lines as sign-off's
bench, and then on a copy with all three release 2.0 patches. All 12 runs pass
in both, and the workload run gives ``FIGURE records 2613``, ``FIGURE
records_lost 0`` and ``FIGURE lookup_cycles 2.00``, as in release 1.2. The
counter clear and the core reset in mid-traffic are checked by ``+test=axi``,
``+test=core_reset`` and ``+test=core_reset_axi``. A copy whose counter enable
drops the clear fails ``+test=axi``, one that drops the reset fails
``+test=core_reset`` and ``+test=core_reset_axi``, and one whose stamp enable
drops the landing term fails all 12 runs on the merge's assertion that the
landed stamp equals the head slot's stamp word.

``signoff run CONFIG --only bench,coverage,mutants -j 2`` was also run with a
configuration and design description that differ from ``betio_cap_r20`` only in
pointing at the copy with this patch alone (28 minutes). All three pass with
release 1.2's figures:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.2
     - With this patch
   * - coverage, lines
     - 96.43%
     - 96.42%
   * - coverage, branches
     - 98.24%
     - 98.19%
   * - mutants caught, all (bar 26 of 30)
     - 28
     - 28
   * - mutants caught, control (bar 14 of 20)
     - 18
     - 18

No top line is left uncovered in either. The survivors are release 1.2's four
(22, a counter's bit 30 that no bench reaches, 24, ``test_mode`` stuck at 1 on a
lane gate, and the lane's 100 and 107), and mutant 105 is again proved
equivalent. No mutant of the draw falls on a new gate's enable.

Each kind of gate was also tied open (enable 1'b1) in a copy and run on the 12
locked cases and on the AXI bench ``tests/r20/betio_cap_axi_hold_tb.sv``, whose
buses move after each handshake and whose read response is left waiting:

.. list-table::
   :header-rows: 1

   * - Gate tied open
     - Locked cases failing
     - AXI bench
   * - the 39 counters
     - none
     - not run
   * - configuration
     - ``axi_reset``
     - fails
   * - write address, write data, read address, read data
     - none
     - fails
   * - merge stamps
     - all 12
     - not run
   * - flight queue
     - none
     - not run
   * - tracker request
     - 9 of 12
     - not run
   * - tracker clear
     - none
     - not run

The counters, the flight queue and the clear state pass every bench when tied
open. The counters then load their own value, the queue writes only its free
entry, and the clear address counts on where the banks read it only while
clearing. These three are answered by the proofs listed in
``formal/r20_gates/answers.txt``. The AXI bench passes on
the patch itself.

Each changed unit was proved equal to release 1.2's, register by register, in
Yosys (``read_slang``, ``equiv_make``, ``equiv_simple -seq 2``,
``equiv_induct -seq 2``, ``equiv_status -assert``), with each gate rewritten as
a load enable of its registers as ``scripts/mutant_proof`` does, ``test_mode``
held low, and every input, reset and the clear free. The tracker's banks were
cut out, their outputs free inputs in both copies. All three proofs pass:
``axi_regs`` with its 39 counters (5,500 matched signals), ``rec_merge``
(8,616) and ``xt_tracker`` (1,254). For ``rec_merge`` the release 1.2 copy's
``landed_stamp`` is declared packed alike, so that its 256 bits pair by name.
The proof fails with 2,496 unproven signals
when the counter enable drops the clear, and again when it drops the reset, with
256 when the stamp enable drops the landing term, with 9 when the clear gate
drops ``!rst_n``, and with 25 when the configuration gate drops ``!axi_rst_n``.
This proof was run on unit copies of each version of the patch and is not a
make target. The level's proof against release 1.2 is the release's check and was not
run here.

The top was synthesized with the project's synthesis script, the release 1.2
don't-use list and the lane as a black box, once from release 1.2's copy and
once with this patch alone:

.. list-table::
   :header-rows: 1

   * - Top synthesis
     - Release 1.2 copy
     - With this patch
   * - cells
     - 25,453
     - 25,466
   * - registers
     - 7,989
     - 7,989
   * - clock gates kept
     - 67
     - 118
   * - area (um², SRAMs included)
     - 15,135.7
     - 15,115.6
   * - worst slack (ps)
     - −66.8
     - −62.2
   * - total negative slack (ps)
     - −3,592
     - −2,024

The register count is unchanged and all 51 gates are kept. The slacks are taken
with ideal clocks before any repair. The worst paths in both netlists are the
counters' 31-bit carry (``count[1]`` to ``count[31]``) and the merge's snapshot
compare, as in release 1.2. The logic area falls by only 20 um², because the
counters had no load multiplexer to remove.

Not run here: sign-off's gate-level simulation, the level proof and the
layout.
