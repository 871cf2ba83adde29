Release 2.0 mutant proofs 01
============================

Sign-off's mutant check passes its bars on release 2.0 at both levels, but
leaves five survivors: four of the top's draw and one of the lane's. Each one is
answered here by a proof that no output of its unit shows it, run on release
2.0's patched copy of the sources (``make r20-sources``, ``eco/r20`` as of
01b1f01). The scripts are those of d20e206, run with Yosys 0.69 and its
SystemVerilog reader, SBY 0.68, Yices 2.7.0 and ABC, one solver at a time.
``mk/r20_mutant_proofs.mk`` holds the two targets. Until the Makefile includes
it, you can run them with ``make -f Makefile -f mk/r20_mutant_proofs.mk TARGET``.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Place
     - Change
   * - ``betio_cap_r20`` 12 (all)
     - ``clock_gate.sv`` line 10, ``u_lane1.u_header.u_second_gate``
     - the gate's clock inverted, so ``ox_id`` and ``rx_id`` load on the
       falling edge
   * - ``betio_cap_r20`` 23 (all)
     - ``event_counter.sv`` line 25, ``u_regs``, lane 0, counter 5
     - ``count[30]`` stuck at 0 in the carry into the top bits
   * - ``betio_cap_r20`` 105 (control)
     - ``pcs_transcode.sv`` line 43, ``u_lane0.u_transcode``
     - the reset no longer clears ``step``
   * - ``betio_cap_r20`` 106 (control)
     - ``rs_chien.sv`` line 238, ``u_lane3.u_chien``
     - ``root_take`` set instead of cleared by the reset
   * - ``betio_lane_r20`` 91 (control)
     - ``rs_buffer.sv`` line 75, ``u_buffer``
     - ``read_address[7]`` stuck at 1 in the upper half's read enable

How the proofs work
-------------------

``scripts/mutant_proof`` now has release 2.0 entries, which read their RTL and
bench files from ``build/r20/src`` (``--r20-sources`` names another copy). As
for release 1.0, each proof compares the RTL with a copy that carries the
mutant, both starting from zeros, with every clock gate taken as a load enable
of its registers. Two things are new:

* A gate whose gated clock drives a register file's ``wclk`` or ``rclk``
  instead of a register block is dropped, and the pin takes the plain clock.
  This is allowed only when the macro's ``wen_in`` or ``ren_in`` takes the
  gate's own enable, since the model loads only with that pin. The script stops
  otherwise. The gated wrappers were proved equal to the ungated ones in
  ``wrapper_proofs_01``.
* An edit can replace several lines at once, for mutants that touch one
  register of a block (survivor 105) or a clock (survivor 12).

Survivors 91, 23 and 105 are compared on their own unit, 106 in release 1.0's
Chien harness (``tb/mutant_pair_chien.sv`` from the patched copy, unchanged,
which still names every register it needs after the packing of 01b1f01), and 12
on the lane with the framer's inputs and the FIFO's room flag cut free.

Survivor 12: a gate on the falling edge
---------------------------------------

The mutant inverts the clock at the ``CLK`` pin of one lane's second header
gate. The gate's latch then opens while the clock is high, and ``ox_id`` and
``rx_id`` load at the falling edge. They take the ``frame_data`` and
``capture_second`` that the rising edge launched half a cycle before, so they
hold the same values as the RTL's registers, half a cycle early. A reader on
the rising edge therefore sees the new value already in the cycle that loads
it. A one-edge proof cannot model the falling edge directly, so the answer has
two parts.

``formal/r20_survivors/header_falling_pair.sv`` puts ``fc_header`` beside a
copy whose second gate takes ``~clk``, both with the gate cell modelled as its
latch (``formal/sram_gating/ICGx1_ASAP7_75t_R.sv``). The clock is a free input
and each solver step a point in time, and the inputs are launched by rising-edge
registers, as the framer's are. K-induction proves in 1 s that while the clock
is high both copies' fields are equal, and that while it is low the copy's
fields equal what the next rising edge loads into the RTL's, that is
``capture_second ? frame_data field : held value``.

The lane proof (``r20_header_second_falling``) then uses exactly that model: in
the copy, ``ox_id`` and ``rx_id`` are rising-edge registers under new names,
and the loaded value passes on in the loading cycle. The record builder is the
only reader of both fields outside the header, and the proof stops unless every
reader lies in ``fc_header.sv`` or ``rec_builder.sv``. The builder's outputs
(the words into the record FIFO, ``rec_stamp`` and ``stat_rec_drop``) are equal
in every cycle, and the rest of the lane and the top is the same in both
copies. The builder reads ``ox_id`` and ``rx_id`` only in word 2, one cycle
after it accepts a record, and the framer can't report a frame's second data
block in that cycle, because the next frame needs its start block and its first
data block before it.

With the layout's delays, the mutant makes three half-cycle paths. The table
gives their slack on the signed-off release 2.0 lane at SS (OpenSTA on
``final.odb`` and ``SS.spef`` with the lane's constraints and propagated
clocks, the same figures as sign-off's). The half-cycle column takes off 470.6
ps and leaves out the delay that an inverter in front of the gate would add.

.. list-table::
   :header-rows: 1

   * - Path
     - Worst slack (ps)
     - With half a cycle (ps)
   * - ``u_framer.frame_data`` to ``ox_id`` and ``rx_id``
     - +566.6
     - +96.0
   * - ``u_framer.capture_second`` to the gate's ``ENA``
     - +628.1
     - +157.5
   * - ``rx_id[12]`` to the record FIFO's ``wdata_in``
     - +471.1
     - +0.5

The last path is timed here for every cycle, but the lane proof shows that word
2 never leaves in a cycle that loads the fields. The FIFO therefore takes them
at least a cycle and a half after they change. Hold gains half a cycle on both
sides. So the mutant is answered with the layout's delays too, except for the
clock tree that an inverted gate would need, which was not built.

A copy with the first gate on the falling edge instead
(``r20_header_first_falling``) must fail, because ``f_ctl`` and ``seq_id`` go
into word 2 in the cycle after a record is accepted, and a frame's first data
block can arrive in that cycle. It fails in frame 5. The edge-by-edge harness
with the second gate on the plain clock fails at step 2 on the low-phase
assertion.

The other survivors
-------------------

* 23: The counter is compared, register by register, with a plain 32-bit adder
  (``formal/r20_survivors/event_counter_reference.sv``, release 1.0's reference
  with a ``test_mode`` port), for a step of 1 and of 3 bits. The RTL equals the
  adder from every count, whatever ``test_mode`` does, so the carry into bit 30
  is tested from the counts where it matters rather than after 2^30 events. The
  mutant differs in frame 0 at both widths, which is this proof's own failing
  case.
* 105: ``step`` chooses the block position only while ``active`` is set, and
  only a new block sets ``active``, which loads ``step`` as well. The
  transcoder's outputs are proved equal in under a second. The same proof with
  ``active`` kept through a reset fails in frame 3.
* 106: The mutant takes a false root on a reset only while both lists are idle.
  Release 1.0's harness proves the outputs equal by k-induction of depth 2 in
  18 s. With roots taken even when no search is running, the same harness fails
  in step 1 at its invariant on ``root_take``.
* 91: The upper half also reads on the lower half's reads, but its word is used
  only when the last read was in the upper half. The ring buffer's outputs are
  proved equal, both register files as their models, in 29 s. A copy that never
  reads the lower half fails in frame 3.

Release 1.2's answer to 91 combined the proof on release 1.0's ``rs_buffer``
with the wrapper proofs. It does not carry over alone, because release 2.0 also
gates ``rs_buffer``'s own write and read address registers, which neither proof
covers. The direct proof above replaces it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Proof
     - Engine
     - State bits
     - Result
   * - ``r20_buffer_upper_read`` (91)
     - correspondence, then reachability
     - 33,058, 16,593 after merging
     - proved, 24 s to build and 5 s to prove
   * - ``r20_counter_high_carry`` (23)
     - combinational, registers paired
     - none after pairing
     - equal to the adder at both widths, under 1 s
   * - ``r20_transcode_step_reset`` (105)
     - correspondence, then reachability
     - 154
     - proved, under 1 s
   * - ``r20_chien_root_reset_pair`` (106)
     - k-induction of depth 2, Yices
     - harness
     - proved, 18 s
   * - ``r20_header_second_falling`` (12)
     - correspondence, then reachability
     - 875, 460 after merging
     - proved, 13 s to build
   * - ``header_falling`` (12, both edges)
     - k-induction of depth 4, Yices
     - 2 copies of ``fc_header``
     - proved, 1 s

From the logs of ``make r20-mutant-proofs``, which took 68 s, and 82 s at a
load average of about 20::

   r20_header_second_falling: PROVED, equal at the record builder's outputs (the words into the record FIFO, rec_stamp and stat_rec_drop), with every reader of ox_id and rx_id in the header and the builder, and the framer's inputs free, from an all-zero start under every input sequence
   mutant_proof: 5 of 5 passed
   header_falling: the inverted gate's fields equal the RTL's while the clock is high and the loaded value while it is low, by k-induction, 1 s

``make test-r20-mutant-proofs`` runs the four variants, each of which must
differ, the ring buffer on a wrapper whose read gate takes the write enable,
which the script must refuse to take off the macro, survivor 12's lane proof
told that only the header reads the fields, which must stop, and the
edge-by-edge harness on the plain clock, which must fail. It took 54 s::

   r20_header_first_falling: the outputs differ in frame 5
   r20_buffer_lower_unread: the outputs differ in frame 3
   r20_transcode_active_reset: the outputs differ in frame 3
   r20_chien_idle_take_pair: mutant_pair_chien.sv:107 fails in step 1 from the start, 5 s
   mutant_proof: 4 of 4 passed
   mutant_proof: the gated clock read_clk in rtl/common/sram_2p_128x64.sv drives a rclk pin whose ren_in is not the gate's enable write_enable
   ERROR: Assertion failed: selection is not empty: w:u_header.ox_id w:u_header.rx_id %u %a %co1 c:* %i a:src=*fc_header.sv:* %d
   header_falling: fails as it must, at header_falling_pair.sv:100.13-100.112 step 2, 0 s

Both targets together take about 2 to 2.5 min, so they fit in CI. Release 1.0's
``make test-mutant-proofs mutant-proofs`` still passes on the changed script
(8 of 8, 1 min 45 s).

What failed on the way
----------------------

* With ``test_mode`` free, survivors 91 and 105 are not invisible. In test mode
  every gate is open, so release 2.0's read address steps on every cycle. The
  word select can then turn to the upper half after a lower read, and the
  mutant's upper half shows that read's word. The miter found this in frame 640
  after 223 s. The transcoder's block registers likewise load in idle cycles,
  and its ``blk_pos``, which the lane leaves open, shows the stale ``step`` in
  frame 2. Both proofs now hold ``test_mode`` at 0, as the locked benches and
  the functional constraints do.
* Survivor 12 compared at every output of the lane instead of the builder's
  gave a miter of 13,833 state bits, 3,171 after merging, and reachability
  found no answer in 900 s (frame 74). The builder's outputs with the check on
  the fields' readers replaced it.
* The first failing variant for 91 wrote the upper half on every write.
  Reachability needs about 130 frames to reach the overwritten word, and the
  run was stopped after about three minutes without an answer. The copy that
  never reads the lower half replaced it.

Not checked
-----------

* Survivors 12, 91, 105 and 106 are proved with ``test_mode`` at 0 only. In
  test mode, 91 shows at the ring buffer's outputs, and 105 at the
  transcoder's ``blk_pos``, which the lane leaves open. Whether 105 reaches a
  port of the lane in test mode was not tried. Sign-off's configuration holds
  only ``scan_en`` under ``[[inserted]]``, so ``test_mode`` is an input like
  any other to sign-off's own prover.
* The half-cycle slacks leave out the inverted clock's own tree and any glitch
  on the FIFO's write data while another word is selected.
* Every proof starts from zeros, and the Chien harness names the RTL's internal
  registers, so a renamed register stops its elaboration.
