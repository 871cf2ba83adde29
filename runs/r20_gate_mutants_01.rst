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
only survivors listed there as open remain. ``make test-r20-gate-mutants`` (1 min
40 s) sees the check pass on the FIFO's send gate held open, fail on the norm
gate held open with no answers, refuse a copy whose own RTL fails the added
bench and refuse a missing copy, and runs each proof on a copy where it must
fail.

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
     - 1
     - 5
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

The lane's ties ran with the scripts of 9dcb629. The top's come from the first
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
     - open (reset)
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
     - open (finishing cycle)
     - workload
     - 14
   * - lane
     - ``u_transcode.u_emit_gate``
     - 1
     - 71
     - open (reset)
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
out, and runs SymbiYosys with Yices (k-induction, depth 6) on a harness in
``formal/r20_gates``. Each harness asserts the reset at the first edge and leaves
every input free after it. ``make test-r20-gate-mutants`` runs each proof again
on a copy where it must fail, and each does.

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
``store``, both qualified by ``in_valid``. All five proofs take 6 s together and
the five failure copies 5 s.

A proof of the key equation as two whole copies side by side, with every output
and register compared, did not finish: it ran out its 15 minutes with the gate
cells as latches, and was stopped after 4 minutes with the gates as load
enables. The gf multipliers of both copies were in the solver's cone, so the
proofs above keep to one copy and to its control registers.

Open survivors
--------------

Five ties to 1 are not caught and have no proof. Each changes registers, and
each needs a proof of port equivalence, which was not made.

.. list-table::
   :header-rows: 1

   * - Gate
     - Flops
     - What changes, and why no output should
   * - ``u_chien.g_bank[0..1].u_load_gate``
     - 11 each
     - ``bank_degree``, ``bank_used`` and ``bank_fail`` follow the key
       equation's current locator. A released list changes only if two
       codewords finish less than about 195 cycles apart, and the PHY pattern
       brings them at least 200 cycles apart. A case would need a PHY pattern
       faster than the line rate. The proof would need that pattern as an
       assumption on the whole decoder.
   * - ``u_keyeq.u_scale_gate``
     - 10
     - ``scale`` also loads in the last pass, and the finishing cycle reads it
       into every slot. The evaluator steps shift slots 0 to 6 out before
       ``kes_valid``, and the higher slots are reloaded by the next syndromes.
       The slots differ between the copies until then, so a proof needs a
       slot-by-slot invariant over the seven evaluator steps.
   * - ``u_framer.u_byte_gate``
     - 8
     - ``last_byte`` takes ``blk_data`` in every cycle, which holds between
       valid blocks except around a reset. A frame must open before
       ``last_byte`` is read, and the opening block loads it.
   * - ``u_transcode.u_emit_gate``
     - 71
     - The block registers take payloads between valid blocks. The framer reads
       them only into registers that it writes again before the CRC, header and
       record builder use them.

Not run
-------

The ties ran in the simulator, in four states, so a run that fails on an
unknown value counts as caught. The added benches were also run through
sign-off's design and bench checks (``--only design,bench -j 2``) on scratch
configurations that differ from the release 2.0 ones only in naming the added
bench as the design's bench. Both pass on release 2.0 (4 and 5 items), and fail
on the five tied copies that they catch, each with the errors above.

Not run: the locked benches' ties through sign-off's bench, a tie of more than
one gate at a time, gate-level simulation of any tied copy, and proofs for the
five open survivors. The flop counts are from the RTL before synthesis, which
removes the five unloaded bits of ``norm``.
