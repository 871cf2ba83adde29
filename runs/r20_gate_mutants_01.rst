Release 2.0 gate mutants 01
===========================

Release 2.0 takes out the hold multiplexer of every register group that it puts
behind a clock gate, so an enable stuck at 1 reloads its registers in every cycle
and changes function wherever the loaded value differs from the held one. This
run ties each of the gates that ``eco/r20`` adds (patches as of 01b1f01) to 1 and
then to 0, one gate instance at a time, and runs the level's benches on each
copy. A tie that no bench catches is a survivor. A tie-to-1 survivor is answered
by a new bench, or by a proof that it changes no output, or is left open with its
reason.

How the check runs
------------------

``make r20-gate-mutants`` runs ``scripts/r20_gate_proofs`` and then
``scripts/r20_gate_mutants``. The second script finds the gates by comparing the
``clock_gate`` instances of ``build/r20/src`` with those of release 1.2's copy,
unit by unit: 56 in the lane (38 in the FEC units and 18 in the PCS, frame and
record units) and 51 at the top. Every copy of a gate in a generate loop is tied
alone, with the tie conditioned on the loop indices, and each of the 39 event
counters at the top takes a stuck copy of ``event_counter`` that only its own
instance uses. The flops behind each gate are counted on the RTL read into
Yosys, by the gated clock of each register: 1,378 in the lane and 1,775 at the
top.

Each copy runs the level's 12 locked runs, the plusargs of
``designs/betio_lane_r20.json`` or ``designs/betio_cap_r20.json`` in their order,
in the simulator (two threads a run, three copies at a time), and stops at the
first run that fails. A copy that passes them all then runs its level's added
bench. Before any tie, the patched copy itself must pass every run and its
level's added bench, or the check cannot run. The script exits 1 for a survivor that
``formal/r20_gates/answers.txt`` does not answer, and prints OPEN, exit 0, when
only survivors listed there as open remain. ``make test-r20-gate-mutants`` (2 min
27 s) sees the check pass on the FIFO's send gate held open, fail on the norm
gate held open with no answers, refuse a copy whose own RTL fails the added
bench, refuse the frame path proofs when the lane reads ``frame_data`` outside
the units that they hold, and refuse a missing copy. It also runs each proof on
a copy where it must fail.

.. list-table::
   :header-rows: 1

   * - Level
     - Copies
     - Tie to 1 caught
     - Answered by a proof
     - Open
     - Tie to 0 caught
     - Wall time
   * - lane
     - 112
     - 50 of 56
     - 4
     - 2
     - 56 of 56
     - 1 min 47 s
   * - top
     - 102
     - 10 of 51
     - 41
     - 0
     - 51 of 51
     - 27 min 20 s

No tie to 0 survives. The workload run catches 87 of the 107, the basic run
14 Chien entry gates and the header's third gate, the block run two Chien entry
gates and the framer's byte gate, and the core reset run the AXI address and
data gates. Almost all the run time goes to the top's 41 tie-to-1 survivors,
which pass all 12 runs at about 7 s each.

The lane's ties ran with the scripts of 9dcb629, and again once the frame path and
scale proofs were added, on 2 threads (one copy at a time) in 5 min 3 s. Every
tie ended as before, caught by the same run, and the three survivors that the
new proofs answer now count as proved. The top's come from the first
whole run, made before that commit with the same tie logic and the same top
bench. Its lane half was run again once the lane's added bench had become a
bench of the whole lane.

Every gate
----------

Copies of a gate in a loop share a row where every copy ends alike. Run time is
the sum over both ties and all copies of the row. The full list, copy by copy,
is the script's ``summary.csv``.

.. list-table::
   :header-rows: 1

   * - Level
     - Gate
     - Copies
     - Flops each
     - Tie to 1
     - Tie to 0
     - Run time (s)
   * - lane
     - ``u_buffer.u_read_address_gate``
     - 1
     - 9
     - workload
     - workload
     - 2
   * - lane
     - ``u_buffer.u_write_address_gate``
     - 1
     - 8
     - workload
     - workload
     - 2
   * - lane
     - ``u_builder.u_accept_gate``
     - 1
     - 103
     - workload
     - workload
     - 2
   * - lane
     - ``u_chien.g_bank[*].g_entry[*].u_insert_gate``
     - 7
     - 20
     - basic
     - basic
     - 25
   * - lane
     - ``u_chien.g_bank[*].g_entry[*].u_insert_gate``
     - 1
     - 20
     - lock
     - blocks
     - 11
   * - lane
     - ``u_chien.g_bank[*].g_entry[*].u_insert_gate``
     - 6
     - 20
     - workload
     - workload
     - 12
   * - lane
     - ``u_chien.g_bank[*].g_entry[*].u_value_gate``
     - 7
     - 10
     - basic
     - basic
     - 26
   * - lane
     - ``u_chien.g_bank[*].g_entry[*].u_value_gate``
     - 1
     - 10
     - blocks
     - blocks
     - 12
   * - lane
     - ``u_chien.g_bank[*].g_entry[*].u_value_gate``
     - 6
     - 10
     - workload
     - workload
     - 12
   * - lane
     - ``u_chien.g_bank[*].u_fill_gate``
     - 2
     - 8
     - workload
     - workload
     - 4
   * - lane
     - ``u_chien.g_bank[*].u_load_gate``
     - 2
     - 11
     - open (list timing)
     - workload
     - 29
   * - lane
     - ``u_crc.u_state_gate``
     - 1
     - 32
     - workload
     - workload
     - 2
   * - lane
     - ``u_descramble.g_lane[*].u_lane_gate``
     - 4
     - 64
     - workload
     - workload
     - 8
   * - lane
     - ``u_descramble.u_distance_gate``
     - 1
     - 9
     - workload
     - workload
     - 2
   * - lane
     - ``u_descramble.u_fill_gate``
     - 1
     - 8
     - workload
     - workload
     - 2
   * - lane
     - ``u_descramble.u_held_gate``
     - 1
     - 70
     - workload
     - workload
     - 2
   * - lane
     - ``u_descramble.u_history_gate``
     - 1
     - 58
     - workload
     - workload
     - 2
   * - lane
     - ``u_fifo.u_send_gate``
     - 1
     - 64
     - ``rec_hold`` (added)
     - workload
     - 14
   * - lane
     - ``u_framer.u_byte_gate``
     - 1
     - 8
     - proof ``framer_byte``
     - blocks
     - 18
   * - lane
     - ``u_framer.u_count_gate``
     - 1
     - 10
     - workload
     - workload
     - 2
   * - lane
     - ``u_gearbox.u_step_gate``
     - 1
     - 34
     - workload
     - workload
     - 2
   * - lane
     - ``u_header.u_first_gate``
     - 1
     - 56
     - workload
     - workload
     - 2
   * - lane
     - ``u_header.u_open_gate``
     - 1
     - 40
     - workload
     - workload
     - 2
   * - lane
     - ``u_header.u_second_gate``
     - 1
     - 32
     - workload
     - workload
     - 2
   * - lane
     - ``u_header.u_third_gate``
     - 1
     - 8
     - basic
     - basic
     - 4
   * - lane
     - ``u_keyeq.u_norm_gate``
     - 1
     - 20
     - proof ``keyeq_norm``
     - workload
     - 13
   * - lane
     - ``u_keyeq.u_reference_gate``
     - 1
     - 14
     - workload
     - workload
     - 2
   * - lane
     - ``u_keyeq.u_scale_gate``
     - 1
     - 10
     - proof ``keyeq_scale``
     - workload
     - 14
   * - lane
     - ``u_transcode.u_emit_gate``
     - 1
     - 71
     - proof ``transcode_emit``
     - workload
     - 14
   * - top
     - ``u_merge.g_lane[*].u_stamp_gate``
     - 4
     - 64
     - workload
     - workload
     - 57
   * - top
     - ``u_merge.u_flight_gate``
     - 1
     - 24
     - proof ``merge_flight``
     - workload
     - 79
   * - top
     - ``u_regs.g_lane[*].g_counter[*].g_events.u_counter.u_count_gate``
     - 28
     - 32
     - proof ``counter_step1``
     - workload
     - 2533
   * - top
     - ``u_regs.g_lane[*].g_counter[*].g_symbols.u_counter.u_count_gate``
     - 4
     - 32
     - proof ``counter_step3``
     - workload
     - 382
   * - top
     - ``u_regs.g_trk[*].u_counter.u_count_gate``
     - 5
     - 32
     - proof ``counter_step1``
     - workload
     - 396
   * - top
     - ``u_regs.u_ar_gate``
     - 1
     - 10
     - ``axi_hold`` (added)
     - workload
     - 86
   * - top
     - ``u_regs.u_aw_gate``
     - 1
     - 10
     - ``axi_hold`` (added)
     - core_reset
     - 98
   * - top
     - ``u_regs.u_config_gate``
     - 1
     - 25
     - axi_reset
     - workload
     - 38
   * - top
     - ``u_regs.u_out_filtered.u_count_gate``
     - 1
     - 32
     - proof ``counter_step1``
     - workload
     - 74
   * - top
     - ``u_regs.u_out_records.u_count_gate``
     - 1
     - 32
     - proof ``counter_step1``
     - workload
     - 73
   * - top
     - ``u_regs.u_rdata_gate``
     - 1
     - 32
     - ``axi_hold`` (added)
     - workload
     - 88
   * - top
     - ``u_regs.u_w_gate``
     - 1
     - 36
     - ``axi_hold`` (added)
     - core_reset
     - 103
   * - top
     - ``u_tracker.u_clear_gate``
     - 1
     - 9
     - proof ``tracker_clear``
     - workload
     - 72
   * - top
     - ``u_tracker.u_request_gate``
     - 1
     - 125
     - workload
     - workload
     - 11

Added benches
-------------

Two tie-to-1 survivors of the locked benches change a port, and each has a new
bench in ``tests/r20``. Both pass on release 2.0 and fail on the tied copy.

.. list-table::
   :header-rows: 1

   * - Bench (run name)
     - Gates it catches
     - What it does
   * - ``betio_lane_rec_hold_tb`` (``rec_hold``)
     - ``u_fifo.u_send_gate``
     - Streams the lane's workload and resets the lane for 24 cycles as each of
       four records starts to leave, starting the PMA words again after each
       reset. It checks that ``rec_data`` changes only at an edge after which
       ``rec_valid`` is high, or at the FIFO's first reset edge (the second one
       at the port, since the lane registers its reset). With the gate tied
       open, the word read at that edge reaches ``rec_data`` one edge later
       with ``rec_valid`` low, at every one of the four resets.
   * - ``betio_cap_axi_hold_tb`` (``axi_hold``)
     - ``u_regs.u_aw_gate``, ``u_w_gate``, ``u_ar_gate``, ``u_rdata_gate``
     - Writes the filter register with its address taken three cycles ahead of
       its data, and the NVMe type with its data ahead of its address, moving
       the idle bus to another address or value after each handshake, then
       reads both back. It leaves a read response waiting for ``rready``,
       takes a second read address behind it, moves the address bus, and
       checks that ``rdata`` holds while it waits and that both reads return
       their own registers. The locked bench holds its buses until the next
       transfer, so it cannot see these ties.

Lines from the tied copies::

   ERROR: [edge 3043] rec_data changed from 6d290000ffff0f2f to 0000000020007003 with rec_valid low and no reset starting
   ERROR: read of 014 gave 00000005, expected 00000028
   ERROR: read of 014 gave 000000c7, expected 00000031
   ERROR: the read taken behind a waiting response gave 000000f3, expected 00000031
   ERROR: s_axi_rdata moved from be7c0100 to 00000031 while rvalid waited for rready

Each design description already lists 12 runs, the most a bench may have, and
names one bench top, so neither bench can go into it. The gate check runs them
itself, after the locked runs. In sign-off they would need an ``[[extra_bench]]``
entry in each release 2.0 configuration, which counts for coverage and mutants
but not at a release.

Proofs
------

``scripts/r20_gate_proofs`` stages each unit from ``build/r20/src`` with every
clock gate rewritten as its registers' load enable and the RTL's assertions left
out, and runs SymbiYosys on a harness in ``formal/r20_gates``, two proofs at a
time. The single-copy harnesses assert the reset at the first edge and leave
every input free after it, and are proved by k-induction with Yices (depth 6).
The three side-by-side harnesses (``framer_byte``, ``transcode_emit`` and
``keyeq_scale``) start from any pair of states that agree as their invariants
say, and are proved by reachability (ABC's ``pdr``). ``make
test-r20-gate-mutants`` runs each proof again on a copy where it must fail, and
each does.

.. list-table::
   :header-rows: 1

   * - Proof
     - Gates
     - What is proved
     - Copy on which it fails
   * - ``counter_step1``, ``counter_step3``
     - the 39 event counters (``STEP_WIDTH`` 1 and 3)
     - A counter with its gate and one with the gate tied open, from any equal
       count, keep equal counts under any step, clear and reset. Without a step,
       a clear or a reset the count loads its own value.
     - the gated counter's enable without the clear
   * - ``keyeq_norm``
     - ``u_keyeq.u_norm_gate``
     - The norm and conjugate are read only by the reference register, in a pass
       cycle without new syndromes, and every such cycle follows an edge on
       which the gate was enabled (``pass`` stays 0)
     - the norm gate enabled in the pass instead of the scale cycle
   * - ``tracker_clear``
     - ``u_tracker.u_clear_gate``
     - Every clearing cycle follows an edge on which the gate was enabled, and
       with the gate off ``clearing`` is low, so the open copy's block only
       counts ``clear_address`` on
     - the clear gate enabled in every other clearing cycle
   * - ``merge_flight``
     - ``u_merge.u_flight_gate``
     - The queued count equals the tracker's request, compare and update valid
       flags, so it is at most 3 and the write pointer is never a queued entry.
       Every result reads a queued entry.
     - the queue's write pointer without its reset
   * - ``framer_byte``
     - ``u_framer.u_byte_gate``
     - The transcoder, framer, CRC, header and record builder, once as built and
       once with the byte gate held open, write the same record words
       (``word_valid``, ``word_index``, and ``word_data`` whenever
       ``word_valid`` is high) and give the same ``rec_stamp`` and status
       outputs. ``last_byte`` agrees inside a frame, and held open it equals the
       block register's top byte in every invalid cycle of a frame.
     - the transcoder's emit gate held open in both paths
   * - ``transcode_emit``
     - ``u_transcode.u_emit_gate``
     - The same outputs, with the transcoder's gate held open. The block
       registers agree whenever ``blk_valid`` is high, and the frame fields
       after every cycle that feeds the CRC or closes a frame.
     - the framer's byte gate held open in both paths
   * - ``keyeq_scale``
     - ``u_keyeq.u_scale_gate``
     - The key equation as built and with the scale gate held open give the
       same ``kes_valid``, ``kes_lambda`` and ``kes_fail`` in every cycle and
       the same ``kes_omega`` with ``kes_valid``. The scale agrees in every
       pass and evaluator step, every slot agrees up to the finishing cycle,
       and after evaluator step k slots 7 - k to 6 agree.
     - the evaluator's slot 6 taking the carry from slot 7

The counters' registers take their own value when gated, so the two copies are
compared directly. The other three gates load different values when held open
(the free queue entry, the clear address after the clear, and the norm between
scale cycles), so those proofs show that no register reads the difference. Each
proof is paired with a check of the RTL text, which fails the proof if the
registers are read anywhere but in the listed statements: the reference update
for ``norm`` and ``conjugate``; the banks' address multiplexer under
``clear_enable`` for ``clear_address``; the release mask under ``result_valid``
and ``result_record`` for ``result_lane`` and ``result_slot``, where
``rec_output`` reads ``in_record`` only through ``keep`` and into entries gated by
``store``, both qualified by ``in_valid``.

The three side-by-side proofs compare two copies, because their registers load a
different value when held open and the value is read. The byte gate's
``last_byte`` differs after a reset that loads the block register while
``blk_valid`` is low, and the frame fields that read it differ in cycles that
neither feed the CRC nor close a frame. The emit gate's block registers take the
payloads between valid blocks, and the framer's output registers follow them in
those cycles. The held scale gate loads the scale in the last pass, so that the
finishing cycle writes other values into every slot. These proofs make the
following assumptions, each stated in the harness:

* ``test_mode`` is low, as the specification states for operation. In test
  every gate is open and both copies are the same design.
* The copies start from any pair of states in which their invariants hold, so
  the registers without a reset start equal, as in the counter proof.
* The record FIFO's ``fifo_room`` is a free input shared by both paths. It
  follows from the words written, which the proof shows equal.
* The key equation has 15 processing elements, the lane's value, so each round
  has one pass (``pass`` stays 0). With fewer elements the held gate also
  reloads the scale between the passes of a round, which the proof does not
  cover.

The frame path proofs are paired with a check of ``betio_lane.sv``: each of the
37 nets from ``blk_valid`` to ``word_data`` must appear only in the port lists of
the transcoder, framer, CRC, header, record builder and record FIFO, and the
FIFO must take ``word_data`` only into its macro's write data, whose write enable
is ``word_valid``. The scale proof is paired with a check that the Chien search
reads ``kes_omega`` only in its ``kes_valid`` loads and that the lane connects it
only to the key equation and the Chien search.

Each side-by-side proof is seen to fail on a copy that must fail. The frame
path's two gates are each harmless alone and harmful together: with both held
open, ``last_byte`` takes the block register's changing top byte in a pause
inside a frame, and a T0 terminate block after the pause reads it as its EOF
code. For each failure copy a bounded search of 12 cycles (ABC's ``bmc3``) with
only the outputs checked, the CRC result left out, shows the status word of the
record differing in its EOF kind, in 13 s for the byte gate and 8 s for the emit
gate::

   framer_byte            FAIL           8 s at frame_path_pair.sv:305.13-305.28
   framer_byte_outputs    FAIL          13 s at frame_path_pair.sv:305.13-305.28
   transcode_emit         FAIL           8 s at frame_path_pair.sv:305.13-305.28
   transcode_emit_outputs FAIL           8 s at frame_path_pair.sv:305.13-305.28
   keyeq_scale            FAIL          21 s at keyeq_scale_pair.sv:112.13-112.28

.. list-table::
   :header-rows: 1

   * - Target
     - Before
     - After (two at a time)
   * - ``make r20-gate-proofs``
     - 6 s (five proofs)
     - 41 s (eight proofs, ``keyeq_scale`` 34 s, the frame paths 16 and 18 s)
   * - ``make test-r20-gate-mutants``
     - 1 min 40 s
     - 2 min 27 s

The times were taken while a release run loaded the machine (load average 7 to
12), and vary by about 20 s between runs. Each side-by-side harness checks all
its agreements as one property. With each
agreement as a property of its own, reachability took 182 s for the key
equation and 30 s for each frame path.

What failed on the way:

* k-induction with Yices on the frame path harness at depth 4 found a
  counterexample to induction in 2 s, where reachability proves it. The
  release 1.2 mutant proof of the same path found no answer for the induction
  step in 600 s.
* k-induction with Yices on the key equation pair, with the invariants above,
  gave no answer for the base case's second step in 2 minutes and was stopped.
  An earlier proof of two whole copies with every register compared, without
  these invariants, ran out its 15 minutes with the gate cells as latches and
  was stopped after 4 minutes with the gates as load enables.
* The aiger model that reachability needs refused the key equation for its
  undefined bits until the design was mapped to gates and those bits made free
  (``techmap``, ``setundef -anyseq``), which can only add behaviour. The likely
  source is the pass select, a one-bit index into a one-entry array.
* The first frame path run with ``test_mode`` free failed at its second step:
  in test the record builder's gate loads every cycle, which copies a frame
  field that the invariants leave free into the record.

Open survivors
--------------

The Chien search's two load gates stay open. Each changes registers that are
read, and neither a bench case nor a proof was made.

.. list-table::
   :header-rows: 1

   * - Gate
     - Flops
     - What changes, and why no output should
   * - ``u_chien.g_bank[0..1].u_load_gate``
     - 11 each
     - Held open, ``bank_degree``, ``bank_used`` and ``bank_fail`` follow the
       key equation's current locator. They are read up to the bank's release,
       186 cycles after its load, and the next codeword's locator reaches them
       6 cycles before its ``kes_valid``. A released list therefore changes
       only if two ``kes_valid`` pulses come 192 cycles apart or less.

The specification's PHY pattern (at most 33 valid words in any 50 cycles) puts
the last words of two codewords at least 200 cycles apart, because the 133
words from one last word to the next need 201 cycles. The gearbox can leave up to
360 bits (12 decoder cycles) waiting after a burst, which delays a codeword's end
at the decoder, but a codeword whose last word comes exactly 200 cycles after a
burst-ended one ends in a full burst as well and waits about as long. No legal pattern was found that brings the decoder's codewords within
192 cycles, which is why no bench case was made. A proof would need the PHY
pattern as an assumption on the gearbox, syndrome, key equation and Chien
search together, which is a larger model than any proof here and was not tried.

Not run
-------

The ties ran in the simulator, in four states, so a run that fails on an
unknown value counts as caught. The added benches were also run through
sign-off's design and bench checks (``--only design,bench -j 2``) on scratch
configurations that differ from the release 2.0 ones only in naming the added
bench as the design's bench. Both pass on release 2.0 (4 and 5 items), and fail
on the five tied copies that they catch, each with the errors above.

Not run: the locked benches' ties through sign-off's bench, a tie of more than
one gate at a time on the benches (the frame path proofs show that the byte and
emit gates held open together change the record), gate-level simulation of any
tied copy, the side-by-side proofs with ``test_mode`` free or with fewer than 15
key equation elements, and any case or proof for the Chien load gates. The flop counts are from the RTL before synthesis, which
removes the five unloaded bits of ``norm``.
