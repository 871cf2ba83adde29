Release 2.0 gating 01: lane PCS, frame and record units
=======================================================

The patch ``eco/r20/lane_pcs_gating.patch`` gates the registers of the lane's
descrambler, transcoder, framer, CRC, header fields, record builder and record
FIFO that share their write conditions, are written in under half of the
workload's cycles and hold at least 8 flops. It applies to release 1.2's patched
copy (``make r12-sources``, then ``patch -p1`` in a copy of ``build/r12/src``) and
changes eight files: the seven units and ``betio_lane.sv``, which passes
``test_mode`` down to the six units that lacked it. ``rec_fifo`` already had it.
The codeword lock (``rs_lock``) is left as it is, because none of its register
groups reaches 8 flops.

Each gated block now assigns on every edge of its gated clock, so the load
multiplexer of the register is gone. Where a register has a synchronous reset,
the enable carries ``!rst_n`` and the reset branch stays first in the block, so
the reset value is written exactly as before. Two groups keep part of their
multiplexer. The descrambler's assembly gets one gate per 64-bit lane, enabled
when a word is written into that lane, either as the fill lane or as the one
after it, and the bits of the fill lane below the fill position still keep their
value. The framer's block count and the frame's uncorrectable flag
(``frame_fec``) share one gate on ``opening || continuing``, and each keeps its
choice between a new frame and the next block.

The descrambler's ``complete`` is now taken as the carry of ``fill`` plus the
word length, gated off by ``word_first``, rather than the carry of the shifted
base. A first word never ends a block (the longest word is 60 bits), so the
function is the same, and the held lane's gate enable no longer passes the
shifter's select net, which fans out to about 110 loads before any buffering. In
synthesis this moved that enable's slack from +28.6 to +287.1 ps.

Gated groups
------------

Duty is the share of the workload's cycles out of reset with the enable high
(``scripts/gate_duty --level lane --source-root COPY`` on the patched copy, 16,503
cycles). The predicted saving is flops x (1 - duty) x 1.29 uW, the clock-pin power
of an idle scan flop at TT. The multiplexers that go away are not counted, and
neither is the gate's own clock pin, which release 1.2's lane gates show at 0.8 to
1.2 uW when their enable is low, so about 18 uW for these 18 gates. The flop
counts are those of the synthesized lane, where the transcoder's unconnected
``blk_pos`` (2 flops) is removed.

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
   * - ``u_descramble``
     - ``u_history_gate``
     - ``history``
     - 58
     - ``take``
     - 0.344
     - 49.1
     - 28.4
   * - ``u_descramble``
     - ``u_distance_gate``
     - ``header_distance``
     - 9
     - ``!rst_n || take``
     - 0.344
     - 7.6
     - 3.9
   * - ``u_descramble``
     - ``u_fill_gate``
     - ``fill``
     - 8
     - ``!rst_n || word_valid``
     - 0.344
     - 6.8
     - 3.9
   * - ``u_descramble``
     - ``g_lane[0..3].u_lane_gate``
     - ``assembly``, 64 bits each
     - 4 x 64
     - ``word_valid`` and the lane is ``lane`` or ``lane_next``
     - 0.172 each
     - 4 x 68.4
     - 194.4 (47.6 to 49.7 each)
   * - ``u_descramble``
     - ``u_held_gate``
     - ``held_lane``, ``block_header``, ``block_uncorrectable``, ``block_lag``
     - 70
     - ``word_valid && complete``
     - 0.080
     - 83.1
     - 71.3
   * - ``u_transcode``
     - ``u_emit_gate``
     - ``blk_ctrl``, ``blk_data``, ``blk_error``, ``blk_uncorrectable``, ``blk_lag``
     - 71
     - ``emit``
     - 0.320
     - 62.3
     - 36.2
   * - ``u_framer``
     - ``u_count_gate``
     - ``data_blocks``, ``frame_fec``
     - 10
     - ``opening || continuing``
     - 0.217
     - 10.1
     - 8.0
   * - ``u_framer``
     - ``u_byte_gate``
     - ``last_byte``
     - 8
     - ``blk_valid``
     - 0.320
     - 7.0
     - 4.3
   * - ``u_crc``
     - ``u_state_gate``
     - ``state``
     - 32
     - ``data_feed``
     - 0.289
     - 29.3
     - 20.2
   * - ``u_header``
     - ``u_open_gate``
     - ``r_ctl``, ``d_id``, ``s_id_high``
     - 40
     - ``frame_open``
     - 0.072
     - 47.9
     - 41.5
   * - ``u_header``
     - ``u_first_gate``
     - ``s_id_low``, ``type_raw``, ``f_ctl``, ``seq_id``
     - 56
     - ``capture_first``
     - 0.072
     - 67.0
     - 58.2
   * - ``u_header``
     - ``u_second_gate``
     - ``ox_id``, ``rx_id``
     - 32
     - ``capture_second``
     - 0.072
     - 38.3
     - 31.9
   * - ``u_header``
     - ``u_third_gate``
     - ``opcode_raw``
     - 8
     - ``capture_third``
     - 0.000
     - 10.3
     - 8.9
   * - ``u_builder``
     - ``u_accept_gate``
     - ``timestamp``, ``duration``, ``words``, ``uncorrectable``,
       ``closing_sof_kind``, ``eof_kind``, ``iu``, ``opcode``, ``kept_first``,
       ``kept_second``
     - 103
     - ``accept``
     - 0.072
     - 123.3
     - 112.5
   * - ``u_fifo``
     - ``u_send_gate``
     - ``rec_data``
     - 64
     - ``issued``
     - 0.289
     - 58.7
     - 41.3
   * - total
     - 18 gates
     -
     - 825
     -
     -
     - 874.2
     - 665.0

These flops drew 1,113.6 uW in release 1.2's sign-off power on the workload
(``build/r12/so_lane``, by instance), so the prediction leaves about 240 uW on
them, and about 856 uW is saved once the gates' own clock pins are counted. The
workload holds no FC-NVMe command long enough for a third data block, so
``capture_third`` never rises in it and ``opcode_raw`` is clocked only in the
benches that carry one.

Every enable comes from registers through a few gates: ``take`` and
``word_valid`` from the codeword stream's flops, ``emit`` from ``block_valid``
and ``active``, ``opening`` and ``continuing`` from the 66b block's type and the
framer's count, ``data_feed``, ``frame_open``, the capture strobes, ``accept`` and
``issued`` straight from flops or one gate behind them. None passes the syndrome,
Chien or tracker trees.

Measured saving
---------------

The measured column comes from ``make r20-gate-savings`` (``scripts/gate_savings``),
which compares the signed-off release 2.0 lane (``build/r20/so_lane``,
``betio_lane_r20``, 15.79 mW) with release 1.2's (``build/r12/so_lane``, 17.73 mW),
both on the workload at TT, instance by instance. Each new gate's flops are found
by tracing its output through the clock tree's buffers and inverters to flop clock
pins. The saving is their power in release 1.2, less their power in release 2.0,
less the gate and the buffers below it. Release 1.2's tree buffers that drove
these flops are not credited. Every flop of these groups pairs with release 1.2's
by name.

.. list-table:: The 18 gates of this record (uW)
   :header-rows: 1

   * - Gates
     - Flops in release 1.2
     - Flops in release 2.0
     - Gates and their buffers
     - Saving
     - Predicted
   * - 6 enabled in at most 8% of cycles
     - 389.7
     - 45.8
     - 19.5 (9 buffers)
     - 324.4
     - 369.9
   * - 12 enabled in 17% to 34% of cycles
     - 723.8
     - 291.1
     - 92.0 (18 buffers)
     - 340.7
     - 504.5
   * - all 18
     - 1,113.5
     - 336.9
     - 111.5 (27 buffers)
     - 665.0
     - 874.2

The gates save 665.0 uW, 24% under the prediction and about 190 uW under the
856 uW left once the gates' clock pins are counted. The rarely enabled groups
(the held lane, the header fields and the record builder) reach 88% of their
prediction. The busier ones fall short in two ways. Their flops lost
432.7 uW, 86% of the prediction, and their gates and buffers take 92.0 uW,
because such a gate switches its output and its buffers on every enabled cycle.
The estimate of about 1 uW a gate came from release 1.2's gates with their enable
low, so it holds only for the rare groups. The descrambler's fill and distance
gates and the framer's byte gate save 3.9 to 4.3 uW each, a half to two thirds
of their prediction, and every gate still saves more than it costs.

Ungated registers
-----------------

The table lists the ungated registers of these units that change in under 5% of
the workload's cycles in release 1.2 (output toggle rate from the sign-off run's
activity), and those of the named groups that stay. The assertion marks
(``check_mark``, 16 flops in the descrambler, transcoder, FIFO and lock) and the
lock's ``awaiting_before`` feed only assertions and are not in the netlist.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Flops (under 5%)
     - Reason
   * - ``betio_lane``
     - ``time_q``, ``cfg_nvme_type_q``, ``cfg_enable_q``, ``reset_n``
     - 74 (69)
     - written every cycle
   * - ``u_descramble``
     - ``word_clear``, ``word_length``, ``word_lag``, ``word_first``,
       ``word_fresh``, ``word_uncorrectable``, ``word_has_header``,
       ``word_header_bit``, ``word_valid``, ``block_valid``
     - 77 (9)
     - written every cycle
   * - ``u_descramble``
     - ``gap``
     - 8 (6)
     - written in every cycle while the gap is under 255, which is every cycle
       of traffic
   * - ``u_descramble``
     - ``synced``, ``discard``, ``header_current``
     - 3 (3)
     - each has its own condition, groups under 8 flops
   * - ``u_transcode``
     - ``active``, ``step``, ``blk_valid``
     - 4 (0)
     - under 8 flops, ``blk_valid`` written every cycle
   * - ``u_framer``
     - ``frame_data``, ``frame_words``, ``frame_lag``, ``frame_sof_kind``,
       ``frame_eof_kind``, ``frame_uncorrectable``, ``frame_force_error``,
       ``crc_long``
     - 85 (17)
     - written every cycle
   * - ``u_framer``
     - ``in_frame``, the event flags (``frame_open`` to ``stat_block_error``)
     - 9 (3)
     - the flags written every cycle, ``in_frame`` a single flop
   * - ``u_crc``
     - every register but ``state``
     - 111 (4)
     - written every cycle (the two fold stages and their flags, the status)
   * - ``u_header``
     - ``first_seen``, ``second_seen``, ``third_seen``
     - 3 (1)
     - written every cycle
   * - ``u_builder``
     - ``age``
     - 13 (9)
     - counts in every cycle until it holds at 8,191, which a workload frame
       never reaches, so it is written in every cycle
   * - ``u_builder``
     - ``sof_kind``, ``sof_lag``
     - 6 (6)
     - written on ``frame_open``, a group under 8 flops
   * - ``u_builder``
     - ``sequence_step``, ``rec_stamp``, ``stat_rec_drop``
     - 4 (1)
     - under 8 flops, the flags written every cycle
   * - ``u_fifo``
     - ``write_record``, ``read_word``
     - 10 (6)
     - each on its own condition, 4 and 6 flops
   * - ``u_fifo``
     - ``held``, ``stored``, ``fifo_room``, ``credits``, ``credited``,
       ``issued``, ``rec_valid``
     - 14 (6)
     - written every cycle
   * - ``u_lock``
     - all 16 flops
     - 16 (16)
     - ``outstanding`` and the status written every cycle, the rest in groups of
       1 to 3 flops on different conditions

Checks
------

The lane benches pass on a copy of release 1.2's patched sources with this patch
alone, through ``signoff run CONFIG --only bench -j 2`` with a configuration and
design description that differ from ``betio_lane_r20`` only in pointing at that
copy: all 12 runs pass and the burst run gives ``FIGURE cycles_per_codeword
176.0``, as in release 1.2.

Each unit was also proved equal to release 1.2's, register by register, in
Yosys (``equiv_make``, ``equiv_simple -seq 2``, ``equiv_induct -seq 2``,
``equiv_status -assert``), with each gate rewritten as a load enable of its
registers as ``scripts/mutant_proof`` does, ``test_mode`` held low, every input
and the reset free and the record SRAM's read data free in both copies. All
seven units prove (1,164 matched signals in the descrambler, 234 in the
transcoder, 232 in the framer, 305 in the CRC, 215 in the header, 401 in the
builder, 96 in the FIFO). The same proof fails with 10 unproven signals when the
framer's count gate loses ``continuing``, and with 8 when the fill gate loses
``!rst_n``. This proof was run on the unit copies before the patch was taken and
is not a make target. The level's proof against release 1.2 is the release's
check and was not run here.

The lane was synthesized with the project's synthesis script and the updated
kit's don't-use list, once from release 1.2's copy and once with this patch alone,
for a comparison before any layout:

.. list-table::
   :header-rows: 1

   * - Lane synthesis
     - Release 1.2 copy
     - With this patch
   * - cells
     - 21,171
     - 20,506
   * - registers
     - 4,810
     - 4,810
   * - area (um²)
     - 3,973.1
     - 3,908.9
   * - worst slack (ps)
     - −37.5
     - −63.0
   * - total negative slack (ps)
     - −153
     - −3,359

The register count is unchanged and the 18 gates are kept. The slacks are taken
with ideal clocks and fan-out wires before any buffering, and both netlists fail
on the same structure: the descrambler's shifter select (``base``) drives about
110 loads from one gate, with 400 ps of slew in the patched netlist. The new
netlist's 207 failing descrambler endpoints (``fill``, ``assembly``) all start at
``word_first`` or ``fill`` and run through the select, so the layout's repair
decides them, and the placed lane's slack is the figure to judge. The worst path
outside the descrambler is the transcoder's ``blk_error`` (−40.9 ps, against
−37.5 ps in release 1.2's netlist). Every gate enable of this patch has at least
+287 ps in synthesis.

Coverage and mutants were run the same way (``--only bench,coverage,mutants -j
2``, 6 minutes 40 seconds). Coverage is 94.9% of lines and 97.8% of branches,
and mutants 30 of 30 and 19 of 20 in control, as in release 1.2. The one
survivor is release 1.2's (``rs_buffer.sv`` line 64, ``read_address[7]`` stuck at
1 in the upper half's read enable). Two mutants of the draw fell in the
descrambler's gated assembly block (``lane_next == 2'(l)`` stuck at 1 and at 0)
and were replaced as proved to change no output. A copy with each of them fails
all 12 bench runs, so the check's verdict on these two is wrong. The bars are
met either way.

Enables stuck
-------------

With the multiplexers gone, an enable stuck at 1 reloads its registers in every
cycle, so each gate was tied to 1 and to 0 in turn in a copy of the patched
sources (each assembly lane alone), and the lane benches were run on each copy:
33 of the 36 copies fail. Every enable tied to 0 is caught. Three tied to 1 pass
every run:

.. list-table::
   :header-rows: 1

   * - Gate tied to 1
     - What changes
   * - ``u_transcode.u_emit_gate``
     - The 66b block registers take the next payload in cycles without
       ``blk_valid``. The framer reads them only into registers that it writes
       every cycle and whose values the CRC, header and record builder take only
       in cycles that follow a valid block, so no port should change.
   * - ``u_framer.u_byte_gate``
     - ``last_byte`` is reloaded from ``blk_data``, which holds between valid
       blocks, so it takes its own value in every cycle except around a reset,
       when ``blk_data`` can load while ``blk_valid`` is held low. A frame must
       open after a reset before ``last_byte`` is read, and the opening block
       loads it.
   * - ``u_fifo.u_send_gate``
     - ``rec_data`` is reloaded from the macro's read port, which holds between
       reads, so it takes its own value except after a read in the first cycle
       of a reset, when ``issued`` is cleared. ``rec_data`` then shows the word
       that was read while ``rec_valid`` stays low.

A proof that the outputs do not change was tried in ABC (``pdr``) on the
transcoder, framer, CRC, header and record builder from a zero start, with their
inputs free. It did not decide within 500 seconds for the first two, and bounded
checks found no difference in the first 8 cycles. For the record FIFO, with the
macro's read port taken as a register loaded on ``issue``, it fails in three
cycles on the reset case above, which changes the lane's ``rec_data`` port in
cycles where ``rec_valid`` is low. No bench case covers these three yet.

Sign-off's gate-level simulation (``--only gatesim -j 1``, with ``synth`` set to
the patched lane's synthesized netlist) passes all 12 runs from three random
starts and from all ones, in 6 minutes 19 seconds.

Not run here: the level proof and the layout.
