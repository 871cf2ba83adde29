Release 2.0 RTL proof 01
========================

Release 2.0 adds clock gates to registers that release 1.2 loads through a
multiplexer, and it must not change any port or register in any cycle. This run
proves that for both levels: ``betio_lane``, and ``betio_cap``'s own logic with
the four lane instances and the SRAMs as black boxes compared at their pins. The
reference is release 1.2's patched copy (``make r12-sources``) and the candidate
is release 2.0's (``make r20-sources``) with all three patches of ``eco/r20``
(FEC and PCS gating of the lane, top gating) as of 01b1f01. The proof scripts are
those of 7d88597, run with Yosys 0.69 and its SystemVerilog reader. Earlier
versions of the patches were proved too, as described below.
``mk/r20_proofs.mk`` holds the two targets, ``make r20-rtl-proof`` and
``make test-r20-rtl-proof``.

How the proof works
-------------------

``formal/r20_equiv/rtl_proof LEVEL --reference DIR --candidate DIR --work DIR``
reads each tree's level, flattens it and writes it as a netlist of word-level
cells. Unpacked arrays are read as plain registers, so that an array is one
register under its own name. Every register of the RTL is kept, also the 172
lane bits and 16 top bits that nothing reads and that synthesis removes. Then
it changes each netlist in three ways:

* Every ``clock_gate`` instance, release 1.2's own included, becomes a load
  enable. A register on a gated clock moves to the gate's input clock and loads
  only when the gate's ``enable`` or ``test_mode`` was high, which is what the
  gate's latch does at zero delay. A gate behind another gate gives the AND of
  both. A gated clock that reaches anything other than a register, or a
  register whose clock does not come from an input port, stops the proof.
* Every register is cut. Its current value becomes an input ``reg.NAME`` and
  its next value, with the load enable applied, becomes an output
  ``next.NAME``. The register's name is the one that the RTL gives it.
* Every black box is cut. Its input pins become outputs ``pin_in.INSTANCE.PIN``
  and its output pins become inputs ``pin_out.INSTANCE.PIN``. The black boxes
  are the SRAM wrappers of ``rtl/common`` in the lane and at the top, and the
  four ``betio_lane`` instances at the top. ``rtl/common`` must be byte for byte
  the same in both trees, or the proof stops.

The registers are then paired by name. Each pair must have the same width and
the same clock port, and both netlists must have the same ports and black boxes.
Any register left without a partner fails the proof and is named. In a one-off
run with ``bank_bad`` renamed in a copy of ``rs_chien.sv``, the proof stopped
before the solver with::

   lane: register u_chien.bank_bad of the reference has no register of its name in the candidate
   lane: register u_chien.bank_broken of the candidate has no register of its name in the reference
   lane: FAILED, 2 registers, ports or black boxes do not pair, 5 s

Both cut netlists are now a single cycle of the level with the same inputs and
outputs. Yosys's ``equiv_make`` pairs their outputs by name. ``opt_merge``
merges the logic that both releases share, and ``equiv_simple -undef`` proves
each remaining output with a SAT solver. That solver also lets a register hold
an undefined value, which no flop does, and can then leave an output open
through pessimism alone: an undefined enable makes a held register undefined in
one release, where the other's multiplexer gives a defined value. Each output
left open is therefore proved again by ``sat -enable_undef -set-def-inputs`` on
a miter of the two netlists, with every register and input defined and only
the output's own cone imported. The proof passes only when every output is
proved by one of the two runs. Both steps are complete: a SAT answer is a proof
for all values of the inputs and of the cut registers, and it has no depth
bound.

When an output is not proved, the proof names each register, output or black
box pin that is left open, with its bit count. For the first one, it prints the
second run's model as one cycle that tells the two apart: the values of the
registers and inputs that the output depends on, and the next value in each
release.

The result is an induction over clock edges. If every register pair holds
equal values, then after the next edge, for any inputs, every pair is still
equal, and every output and black box pin was equal in the meantime. Two copies
that start with equal registers therefore stay equal at every port and register
for every input sequence. The invariant is only that registers pair by name, and
no other invariant was needed. Each register pair was proved in one step.

Resets, clear and clocks
------------------------

``rst_n`` and ``axi_rst_n`` are primary inputs and take any value in any cycle.
The registered resets are cut registers like any other, so their values are
free apart from being equal in both copies. These are the lane's ``reset_n``,
the top's ``u_core_reset_sync`` and ``u_axi_reset_sync``, the band's
``reset_pipe`` and ``core_reset_delay``. The counter clear
(``u_regs.clear_at_counters``) and the toggle and synchronizer in front of it are
handled the same way. No assumption is made on when a reset or a clear comes, or
on how long it lasts.

At the top, 8,210 register bits are on ``clk`` and 125 on ``axi_clk``. Each
register is compared at its own clock's edge: its next value is a function of
the current values of all registers and of the inputs, whichever clock those
belong to. Since both copies of a register share its clock, an edge of ``clk``
updates the same registers in both copies, and so does an edge of ``axi_clk``.
The step holds for any order, ratio or phase of the two clocks, edges at the
same instant included, and every crossing is covered because its source is a
cut register.

``test_mode`` and ``scan_en`` are held at 0. When ``test_mode`` is high every
gate opens, and a gated register whose multiplexer was removed loads its D input
where release 1.2 holds. That changes what scan capture loads, by design, and
it does not affect function.

Most undefined values come from an array read whose index can point past the
array's end. Examples are ``locator`` in ``rs_keyeq`` and ``slot_word`` in
``rec_merge``, read with an index register that the cut leaves free. Release
1.2's lane has 5,911 undefined bits in 499 multiplexers and its top 19,939 in 242.
An undefined value of release 1.2 may be any value in release 2.0, but not the
other way round. In a one-off run with every undefined bit taken as 0 in both
copies and no undefined modelling, both levels were proved as well.

Results
-------

``make r20-rtl-proof`` took 22 s on two threads. Each level took 9 to 10 s:
both elaborations run side by side on one thread each, and the proof runs on
two. Neither level needed the second run.

.. list-table::
   :header-rows: 1

   * - Level
     - Registers (bits)
     - Clock gates, 1.2 to 2.0
     - Gated bits, 1.2 to 2.0
     - Black boxes
     - Bits compared
     - Bits proved by SAT
     - Result
   * - ``betio_lane``
     - 298 (4,987, all on ``clk``)
     - 26 to 82
     - 2,452 to 3,832
     - 3 SRAM wrappers
     - 5,196
     - 888, in 34 outputs
     - proved, 10 s
   * - ``betio_cap``
     - 287 (8,335: 8,210 on ``clk``, 125 on ``axi_clk``)
     - 59 to 110
     - 5,143 to 6,918
     - 4 lanes, 8 SRAM wrappers
     - 8,818
     - 1,562, in 52 outputs
     - proved, 9 s

The bits compared are the next values of all registers, every output port and
every black box input pin. The other bits came out structurally equal after the
merge. From the log::

   lane: every register pairs by name with its width and clock, ports and black boxes alike
   lane: PROVED, 5196 bits equal: the next value of all 298 registers, every output and every black box pin, from any equal register values, 10 s
   top: every register pairs by name with its width and clock, ports and black boxes alike
   top: PROVED, 8818 bits equal: the next value of all 287 registers, every output and every black box pin, from any equal register values, 9 s

The gated bits by unit follow. They are RTL bits, so they count registers that
nothing reads, which synthesis drops. The patches' own counts come from
synthesis and are a few bits lower.

.. list-table::
   :header-rows: 1

   * - Unit
     - Register bits
     - Gated bits, 1.2 to 2.0
     - Gates, 1.2 to 2.0
   * - lane ``u_chien``
     - 1,140
     - 294 to 752
     - 3 to 35
   * - lane ``u_descramble``
     - 505
     - 0 to 401
     - 0 to 8
   * - lane ``u_header``
     - 139
     - 0 to 136
     - 0 to 4
   * - lane ``u_builder``
     - 126
     - 0 to 103
     - 0 to 1
   * - lane ``u_transcode``
     - 93
     - 0 to 73
     - 0 to 1
   * - lane ``u_fifo``
     - 104
     - 0 to 64
     - 0 to 1
   * - lane ``u_keyeq``
     - 522
     - 451 to 495
     - 3 to 6
   * - lane ``u_gearbox``
     - 741
     - 666 to 700
     - 13 to 14
   * - lane ``u_crc``
     - 143
     - 0 to 32
     - 0 to 1
   * - lane ``u_framer``
     - 112
     - 0 to 18
     - 0 to 2
   * - lane ``u_buffer``
     - 42
     - 0 to 17
     - 0 to 2
   * - top ``u_regs``
     - 1,426
     - 0 to 1,361
     - 0 to 44
   * - top ``u_merge``
     - 3,704
     - 3,072 to 3,352
     - 48 to 53
   * - top ``u_tracker``
     - 1,202
     - 791 to 925
     - 6 to 8

``u_correct``, ``u_syndrome`` and the top's ``u_output`` keep their release 1.2
gates. ``u_lock``, the lane's input registers, the bands and the top's own
registers have no gate in either release.

Failure tests
-------------

``make test-r20-rtl-proof`` runs ``formal/r20_equiv/failure_tests``. The script
copies ``rtl/`` of ``build/r20/src`` once for each case, replaces one line that
must occur exactly once, and runs the proof on the copy. A case passes only if
the proof fails with unproven bits and names the registers that the case
expects. The target took 1 min 30 s.

.. list-table::
   :header-rows: 1

   * - Case
     - Edit
     - Named by the proof
   * - ``lane_write``
     - ``rs_chien.sv``: the bank fill gate's ``(load | fill)`` becomes ``(fill)``
     - ``u_chien.bank_bad`` (2 bits), ``u_chien.bank_slot`` (14 bits)
   * - ``lane_reset``
     - ``rs_buffer.sv``: the write address gate's ``(write_strobe | ~rst_n)``
       becomes ``(write_strobe)``
     - ``u_buffer.write_address`` (8 bits)
   * - ``top_write``
     - ``axi_regs.sv``: ``config_enable`` loses ``|| write_now``, the AXI write
     - the 8 configuration registers on ``axi_clk``, 25 bits
   * - ``top_clear``
     - ``event_counter.sv``: ``count_enable`` loses ``|| clear``
     - all 39 counters, 1,248 bits
   * - ``top_reset``
     - ``event_counter.sv``: ``count_enable`` loses ``!rst_n ||``
     - all 39 counters, 1,248 bits

From the log, with the registers of the counter cases left out::

   lane_write:   unproven register u_chien.bank_bad, 2 bits
   lane_write:   unproven register u_chien.bank_slot, 14 bits
   lane_write: fails as it must, 16 of 5196 bits unproven in 2 registers, 15 s
   lane_reset:   unproven register u_buffer.write_address, 8 bits
   lane_reset: fails as it must, 8 of 5196 bits unproven in 1 registers, 16 s
   top_write:   unproven register u_regs.capture_enable, 1 bits
   top_write:   unproven register u_regs.drop_crc_error, 1 bits
   top_write:   unproven register u_regs.drop_untracked, 1 bits
   top_write:   unproven register u_regs.lane_enable, 4 bits
   top_write:   unproven register u_regs.nvme_type, 8 bits
   top_write:   unproven register u_regs.track_enable, 1 bits
   top_write:   unproven register u_regs.type_match_enable, 1 bits
   top_write:   unproven register u_regs.type_value, 8 bits
   top_write: fails as it must, 25 of 8818 bits unproven in 8 registers, 13 s
   top_clear: fails as it must, 1248 of 8818 bits unproven in 39 registers, 23 s
   top_reset: fails as it must, 1248 of 8818 bits unproven in 39 registers, 23 s
   failure_tests: 5 of 5 copies fail the proof as they must

Each failure comes with the cycle that shows it. For ``lane_reset``, with the
registered reset low and no write, release 1.2 clears the write address and the
copy holds it. For ``top_clear``, with the clear high and no event, release 1.2
clears the counter and the copy holds it::

   lane: next.u_buffer.write_address is 0 in the reference and ba in the candidate (hexadecimal) after one edge from
   lane:   reg.reset_n = 0
   lane:   reg.u_buffer.write_address = ba
   lane:   reg.u_gearbox.sw_locked = 1
   lane:   reg.u_gearbox.sw_valid = 0

   top: next.u_regs.g_lane[0].g_counter[0].g_events.u_counter.count is 0 in the reference and 1 in the candidate (hexadecimal) after one edge from
   top:   reg.core_reset_delay = 0
   top:   reg.u_core_reset_sync.sync_rst_n = 1
   top:   reg.u_regs.clear_at_counters = 1
   top:   reg.u_regs.frame_event = 0
   top:   reg.u_regs.g_lane[0].g_counter[0].g_events.u_counter.count = 1

Before the patches were in, the harness was tried on release 1.2 against
itself and on scratch copies of release 1.2 with a gate added by hand. Both
levels proved against themselves. A copy that gated ``fc_header``'s start-block
and first-block captures on ``frame_open | capture_first``, and every event
counter on a step, the clear or the reset, also proved. With the header gate on
``frame_open`` alone, the proof named ``u_header.f_ctl``, ``s_id_low``,
``seq_id`` and ``type_raw`` (56 bits). With the counters' gate missing the
clear, it named all 39 counters.

Patch revisions
---------------

The patches changed twice while this run was made, and the proof was run on
each version of ``eco/r20`` as it was committed.

.. list-table::
   :header-rows: 1

   * - ``eco/r20`` at
     - Change
     - Lane
     - Top
   * - 3107cea
     - first version of all three patches, one stamp gate for each lane
     - proved, 11 s
     - proved, 10 s
   * - cd0c271
     - the four landed stamps share one gate on any lane's load
     - proved, 11 s
     - proved, 22 s, with ``u_merge.landed_stamp`` (256 bits) proved by the
       second run
   * - 01b1f01
     - arrays written on a gated clock for each word packed, one stamp gate for
       each lane again
     - proved, 10 s
     - proved, 9 s

In cd0c271 the shared gate leaves each lane's own load condition inside the
block. With an undefined valid bit in the band, the first run found the
candidate's stamp undefined where release 1.2's was defined, which a real flop
cannot produce. The second run proved it with defined values.

Run time and CI
---------------

The proof and its failure tests take about 22 s and 1 min 30 s, with at most
two threads. Both fit in CI's 20 minutes. The work folders are
``build/r20/proofs/rtl_lane``, ``rtl_top`` and ``failures``, about 145 MB in all.

What failed on the way
----------------------

* The first harness mapped unpacked arrays to memories and their words to
  registers. The lane's self proof then had 118,000 cells, and ``equiv_struct``
  with ``equiv_simple`` took 8 min 39 s. Merging the shared logic with
  ``opt_merge`` brought it to 68 s. The merge is sound: it joins only cells of
  the same type with the same inputs.
* Release 2.0's ``rs_chien`` writes ``bank_bad[0]`` and ``bank_bad[1]`` on two
  gated clocks, so that memory could not be mapped. Reading arrays as registers
  removed both the memories and the 10,086 undriven bits of array words beyond
  the last, and brought each level to about 10 s.
* The cleanup after elaboration dropped registers that nothing reads (4 bits of
  ``u_merge.snap_ahead`` at the top, 172 bits in the lane). They are now kept so
  that every register of the RTL is compared.
* On cd0c271 the first run left ``u_merge.landed_stamp`` open, and the witness
  run then found no cycle that tells it apart. The cause was that the first run
  allows undefined register values. The second run was added for that case. It
  first imported the whole miter for each open output and took 6 to 8 minutes
  for the counter failure cases. Importing only the output's cone brought the
  whole failure target from 16 minutes to 2.

Not proved
----------

* Nothing is claimed for two copies that start with different register values,
  such as after power-up before a reset reaches every register. From the first
  common state on, the proof covers every cycle, resets and clear included.
* Scan mode (``test_mode`` or ``scan_en`` high) is not covered. It is left to
  the scan shift simulation of the netlists.
* The gate is taken at zero delay. Whether each enable meets its setup at the
  gate, and what the gate cell does beyond that, is left to sign-off's timing.
* The black boxes are compared at their pins only. The SRAM wrappers are the
  same files in both releases, and release 1.2's wrapper proofs cover their
  gating. Each lane instance at the top is covered by the lane level proof.
* The proof is between RTL trees. Each netlist is proved equal to its own RTL
  by the equivalence checker.
* The five failure cases show that the proof detects a write term, a reset term
  and a clear term taken out of a gate's enable. They are not a mutation run over
  every gate.
