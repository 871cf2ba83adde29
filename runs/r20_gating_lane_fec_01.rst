Release 2.0 gating 01: lane FEC units
=====================================

The patch ``eco/r20/lane_fec_gating.patch`` gates the registers of the lane's
Chien search, key equation, codeword buffer and gearbox that share their write
conditions, are written in under half of the workload's cycles and hold at least
8 flops. It applies to release 1.2's patched copy (``make r12-sources``, then
``patch -p1`` in a copy of ``build/r12/src``) and changes four files:
``rs_chien.sv``, ``rs_keyeq.sv``, ``rs_buffer.sv`` and ``lane_gearbox.sv``. All
four already take ``test_mode``. The correction (``rs_correct``) and the
syndromes (``rs_syndrome``) are left as they are, because every register group of
theirs that is written on a condition is either behind a release 1.2 gate or
under 8 flops, and the rest load in every cycle.

Each gated block assigns on every edge of its gated clock, so the register's
hold multiplexer is gone. Where a register has a synchronous reset, the enable
carries ``!rst_n`` and the reset branch stays first in the block. The key
equation's three groups sit in one if-else chain in release 1.2, so each enable is
the exact condition under which that chain reaches the group's assignment (for
example ``scale_write = !syn_valid && (scaling || (!(passing && last_pass) &&
(finishing || (evaluating && round != 6))))``), and ``length_change``, a single
flop, keeps its own ungated block with the same priority. Two groups keep a choice
between two sources: a Chien entry's value takes the inserted root's evaluator or
the divider's result, and a bank's slot pointer takes the start slot on a load or
the fill's next slot.

Gated groups
------------

Duty is the share of the workload's cycles out of reset with the enable high
(``scripts/gate_duty --level lane --source-root COPY`` on a copy with this patch,
16,503 cycles). The predicted saving is flops x (1 - duty) x 1.29 uW. The removed
multiplexers are not counted. Neither is each new gate's own power, which
release 1.2's lane gates show at 0.8 to 0.9 uW for a gate that is almost never
enabled and 3 to 9 uW for a busy one, so about 45 uW for these 38 gates. Flop counts are
those of the synthesized lane, where the upper 5 bits of ``norm`` have no load and
are removed.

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
   * - ``u_chien``
     - ``g_bank[0..1].g_entry[0..6].u_insert_gate``
     - ``entry_position``, ``entry_derivative`` of one entry
     - 14 x 20
     - ``fill && insert[e]``
     - 0 to 0.0015
     - 361.1
     - 338.5
   * - ``u_chien``
     - ``g_bank[0..1].g_entry[0..6].u_value_gate``
     - ``entry_value`` of one entry
     - 14 x 10
     - ``fill && insert[e]``, or the divider writing this entry
     - 0 to 0.0030
     - 180.5
     - 163.1
   * - ``u_chien``
     - ``g_bank[0..1].u_load_gate``
     - ``bank_degree``, ``bank_used``, ``bank_fail``
     - 2 x 11
     - ``load``
     - 0.0020
     - 28.3
     - 25.7
   * - ``u_chien``
     - ``g_bank[0..1].u_fill_gate``
     - ``bank_slot``, ``bank_bad``
     - 2 x 8
     - ``load || fill``
     - 0.0047
     - 20.5
     - 18.8
   * - ``u_keyeq``
     - ``u_scale_gate``
     - ``scale``
     - 10
     - ``scale_write``, above
     - 0.084
     - 11.8
     - 10.3
   * - ``u_keyeq``
     - ``u_norm_gate``
     - ``conjugate``, ``norm``
     - 15
     - ``!syn_valid && scaling``
     - 0.056
     - 18.3
     - 17.0
   * - ``u_keyeq``
     - ``u_reference_gate``
     - ``reference_inverse``, ``length``
     - 14
     - ``syn_valid || (!scaling && passing && last_pass && length_change)``
     - 0.0095
     - 17.9
     - 15.8
   * - ``u_buffer``
     - ``u_write_address_gate``
     - ``write_address``
     - 8
     - ``!rst_n || write_strobe``
     - 0.352
     - 6.7
     - 3.7
   * - ``u_buffer``
     - ``u_read_address_gate``
     - ``read_address``, ``read_upper``
     - 9
     - ``!rst_n || read_enable``
     - 0.352
     - 7.5
     - 3.6
   * - ``u_gearbox``
     - ``u_step_gate``
     - ``read_slot``, ``offset``, ``shift``, ``need_three``, ``below_twenty``,
       ``below_nineteen``, ``last_word``, ``word_index``
     - 34
     - ``!rst_n || emit``
     - 0.373
     - 27.5
     - 20.0
   * - total
     - 38 gates
     -
     - 548
     -
     -
     - 680.1
     - 616.6

These 548 flops drew 698.1 uW in release 1.2's sign-off power on the workload
(``build/r12/so_lane``, by instance), 570.7 uW of it in the Chien search. Once the
new gates' own power is counted, about 635 uW a lane is predicted. The workload
never carries more than three errors in a codeword, so entries 3 to 6 of both
banks are not written in it at all. The burst run writes entries 0 to 4 and the
basic run all seven.

Each enable comes from flops through a few gates: ``fill`` and ``insert`` from
``root_take``, ``root_bank`` and the bank's slot pointer, the divider's write from
its last stage, ``load`` from ``kes_valid`` and ``search_bank``, the key
equation's from its sequence flops and ``syn_valid``, the buffer's from
``sw_valid``, ``sw_locked`` and the correction's read delay line, and ``emit``
from ``fill`` and ``need_three``. None passes the syndrome or Chien search trees.
Static timing of the synthesized lane (SS, the lane's constraints, ideal clocks)
gives every new gate at least +304.6 ps at its enable pin, the least at the
entry 3 gates.

Measured saving
---------------

The measured column comes from ``make r20-gate-savings`` (``scripts/gate_savings``),
which compares the signed-off release 2.0 lane (``build/r20/so_lane``,
``betio_lane_r20``, 15.79 mW) with release 1.2's (``build/r12/so_lane``, 17.73 mW),
both on the workload at TT, instance by instance. Each new gate's flops are found
by tracing its output through the clock tree's buffers and inverters to flop clock
pins. The saving is their power in release 1.2, less their power in release 2.0,
less the gate and the buffers below it. Release 1.2's tree buffers that drove
these flops are not credited. All 4,810 flops of the lane pair with release 1.2's,
4,356 by name and the 454 bits of the Chien search's bank fields and entries,
which release 2.0 packs into vectors, by their bit in the packed vector. Every
bit that a bank or entry gate reaches pairs with that bank's or entry's word.

.. list-table:: The 38 gates of this record (uW)
   :header-rows: 1

   * - Flops in release 1.2
     - Flops in release 2.0
     - Gates and their buffers
     - Saving
     - Predicted
   * - 698.1
     - 42.0
     - 39.6
     - 616.6
     - 680.1

The gates save 616.6 uW, 9% under the 680.1 uW predicted and 3% under the
635 uW left once their own power is counted. The flops fell by 656.2 uW, which
is 96% of the prediction, and the gates took 39.6 uW against the 45 uW estimated.
None of these gates needed a buffer below it. The Chien search's 32 gates save
546.1 against 590.4 uW and the key equation's 43.0 against 48.0 uW. The gates
that are enabled in about a third of the cycles fall furthest short: the
gearbox's step gate saves 20.0 against 27.5 uW and the buffer's address gates 3.7
and 3.6 against 6.7 and 7.5 uW, because each of them draws 2 to 8 uW itself.
Every gate saves more than it costs.

Ungated registers
-----------------

The table lists the ungated registers of the six units, after this patch, with
the flops among them whose output changed in under 5% of the workload's cycles in
release 1.2 (toggle rate from that sign-off run's activity). It leaves out the
assertion marks (``check_mark``, 16 flops in every unit) and the buffer's
``occupancy``, which feed only assertions and are not in the netlist. Of the 830
ungated Chien flops named in the task, 458 are now gated and 372 stay. 153 of
those 372 change in under 1% of cycles.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Flops (under 5%)
     - Reason
   * - ``u_chien``
     - ``sum_*``, ``root_*``, ``sum_valid``, ``sum_bank``, ``sum_position``,
       ``root_bank``
     - 229 (55)
     - search stages, written every cycle
   * - ``u_chien``
     - ``divide_bank``, ``divide_entry``, ``divide_derivative``,
       ``divide_conjugate``, ``divide_evaluator``, ``divide_inverse``,
       ``divide_scaled``, ``divide_value``
     - 84 (84)
     - divider stages, written every cycle
   * - ``u_chien``
     - ``divide_valid``
     - 3 (3)
     - written every cycle
   * - ``u_chien``
     - ``group``, ``search_position``
     - 18 (7)
     - step in every cycle, searching or not
   * - ``u_chien``
     - ``bank_timer``
     - 16 (6)
     - counts in every cycle
   * - ``u_chien``
     - ``bank_next``
     - 14 (14)
     - 7 flops a bank, written on a load or a serve
   * - ``u_chien``
     - ``bank_active``, ``bank_finish``, ``search_active``, ``search_bank``,
       ``oldest_bank``, ``err_valid``
     - 8 (8)
     - single flops, each on its own condition
   * - ``u_correct``
     - ``flush_count``
     - 7 (7)
     - under 8 flops
   * - ``u_correct``
     - ``word_index``
     - 7 (4)
     - under 8 flops
   * - ``u_correct``
     - ``active_valid``, ``waiting_valid``, ``list_owed``
     - 3 (3)
     - single flops, each on its own condition
   * - ``u_correct``
     - ``stat_cw_corrected``, ``stat_cw_uncorrectable``,
       ``stat_symbols_corrected``
     - 5 (5)
     - written every cycle
   * - ``u_keyeq``
     - ``scaling``, ``passing``, ``finishing``, ``evaluating``, ``kes_valid``,
       ``round``, ``pass``
     - 10 (7)
     - sequence flops on different conditions, ``kes_valid`` every cycle
   * - ``u_keyeq``
     - ``length_change``
     - 1 (1)
     - a single flop
   * - ``u_syndrome``
     - ``first_half``, ``second_half``, ``codeword_start``,
       ``last_first_half``, ``last_second_half``, ``capture``, ``syn_valid``
     - 7 (5)
     - written every cycle
   * - ``u_syndrome``
     - ``codeword_locked``
     - 1 (1)
     - a single flop
   * - ``u_gearbox``
     - ``codeword_decode``
     - 1 (1)
     - a single flop
   * - ``u_gearbox``
     - ``fill``, ``fill_low``, ``now``, ``sw_valid``
     - 13 (3)
     - written every cycle
   * - ``u_gearbox``
     - ``write_slot``
     - 11 (0)
     - written on ``phy_valid``, 0.56 of the workload's cycles

Duty probe on release 1.2
-------------------------

``make gate-duty GATE_DUTY_LEVEL=lane GATE_DUTY_SOURCES=build/r12/src`` runs the
lane's workload on release 1.2's copy in about 2 s and lists its 32 gates. The
SRAM gates agree with the duties in ``runs/power_parts_01.rst``, which come from
the activity file of sign-off's power check:

.. list-table::
   :header-rows: 1

   * - Gate
     - Probe
     - Power split
   * - ``u_buffer.u_lower`` read and write
     - 0.178 (2,944 of 16,503)
     - 0.178
   * - ``u_buffer.u_upper`` read and write
     - 0.174 (2,864 of 16,503)
     - 0.173
   * - ``u_fifo.u_records`` read and write
     - 0.289 (4,776 of 16,503)
     - 0.289
   * - top, tracker way 0, halves 0 and 1
     - 0.163, 0.148
     - 0.164, 0.149
   * - top, tracker way 1, halves 0 and 1
     - 0.114, 0.104
     - 0.116, 0.105

The probe counts ``clk`` edges after the reset is released, and the power split
takes the share of time over the activity file's window, so the two differ in the
third decimal. The top's workload (``GATE_DUTY_LEVEL=top``) lists 195 gates in
about 3 s. ``make test-gate-duty`` checks the probe on release 1.2's lane: every
gate counted over the same cycles and none always open or shut, exactly 1 for the
128-word SRAMs' read gates tied open, and no table for their write gates tied shut
(the bench fails) or for a missing copy. It was seen to fail once with the probe
counting every cycle as enabled.

Checks
------

The lane benches pass on a copy of release 1.2's patched sources with this patch
alone, through ``signoff run CONFIG --only design,bench,coverage,mutants -j 2``
with a configuration and design description that differ from ``betio_lane_r20``
only in pointing at that copy. All 12 runs pass, and the burst and long pause
runs give ``FIGURE cycles_per_codeword 176.0``, as in release 1.2. The top
benches pass on the same copy the same way (``--only design,bench``, 12 runs),
with ``records`` 2,613, ``records_lost`` 0 and ``lookup_cycles`` 2.00. The lane
benches also pass, in the simulator, on a copy with this patch and
``lane_pcs_gating.patch`` together.

.. list-table::
   :header-rows: 1

   * - Lane, sign-off's function checks
     - Release 1.2
     - With this patch
   * - lines covered
     - 94.93% (1,142 of 1,203)
     - 94.98% (1,154 of 1,215)
   * - branches covered
     - 97.93% (474 of 484)
     - 97.92% (471 of 481)
   * - mutants caught, all
     - 30 of 30
     - 30 of 30
   * - mutants caught, control
     - 19 of 20
     - 19 of 20

The one control survivor is release 1.2's own, ``read_address[7]`` stuck at 1 in
the upper buffer half's read enable. Sign-off could not try survivors for
equivalence on the patched lane, as it could on release 1.2's: its prover stops
on a memory cell (``$mem_v2``), because the Chien search's bank and entry arrays
are now written on several gated clocks and are read in as memories. The bars
were met without those proofs.

Each changed unit was proved equal to release 1.2's, register by register, in
Yosys (``read_slang --no-implicit-memories``, ``equiv_make``, ``equiv_simple -seq
2``, ``equiv_induct -seq 2``, ``equiv_status -assert``), with each gate of both
copies rewritten as a load enable of its registers as ``scripts/mutant_proof``
does, ``test_mode`` left out of the enables, every input and the reset free and
the buffer's SRAM wrappers as black boxes. All four prove, with 1,816 matched
signals in the Chien search, 962 in the key equation, 214 in the buffer and 1,046
in the gearbox, in 10 s together. The proof fails on copies where one enable
misses one term: 140 unproven signals in the Chien search with the value gates on
the insert alone, 14 in the key equation with the reference gate without
``syn_valid``, 8 in the buffer with the write address gate without ``!rst_n`` and
34 in the gearbox with the step gate without ``!rst_n``. Without
``--no-implicit-memories`` the Chien search's arrays become memories whose read
ports are paired by number and not by register, and the proof fails on
``divide_entry`` and ``entry_value``, which this patch does not write
differently. This proof was run before the patch was taken and is not a make
target. The level's proof against release 1.2 was not run here.

The lane was synthesized with the project's synthesis script and the updated
kit's don't-use list, once from release 1.2's copy and once with this patch alone:

.. list-table::
   :header-rows: 1

   * - Lane synthesis
     - Release 1.2 copy
     - With this patch
   * - cells
     - 21,171
     - 20,868
   * - registers
     - 4,810
     - 4,810
   * - clock gates
     - 32
     - 70
   * - area (um²)
     - 3,973.1
     - 3,922.4
   * - worst slack (ps)
     - −37.5
     - −48.5
   * - total negative slack (ps)
     - −153
     - −3,580

The slacks come from ideal clocks and fan-out wires before any buffering. The
worst paths of the patched netlist are in the descrambler's assembly
(−48.5 ps), which this patch does not touch, and in the Chien search's release
copy (``err_val``, −40.0 ps against the unit's 80 ps synthesis margin), which
starts at ``bank_finish[1]`` driving 79 loads with 256 ps of slew and is the same
logic as in release 1.2. The layout's repair decides both, and the placed lane's
slack is the figure to judge.

Stuck enables
-------------

Each new gate's enable was tied to 0 and to 1 in turn (every copy of a gate in a
generate loop at once), and the lane benches were run in the simulator until the
first failure. Every tie to 0 is caught by the burst run, and so are the ties to 1
of the insert, value and fill gates, the reference gate, both buffer gates and
the gearbox's step gate. Three ties to 1 pass all 12 runs:

- ``u_norm_gate``: ``conjugate`` and ``norm`` are read only by the reference
  update in the pass that follows each scale cycle, in which both copies hold the
  value loaded on that scale cycle. The extra loads are overwritten before the
  next read, so no output should change.
- ``u_scale_gate``: ``scale`` then also loads in the pass cycle and on the last
  evaluator step. The finishing cycle after the last pass reads it, but only into
  the slots that the evaluator steps shift out, and after the last step nothing
  reads it until the next scale cycle writes it. No output should change, but
  this is argued, not proved.
- ``u_load_gate``: ``bank_degree``, ``bank_used`` and ``bank_fail`` then follow
  the key equation's current locator. A bank is released 187 cycles after its
  load, and the next codeword's locator appears 8 cycles before its own load, so
  the released list changes whenever two codewords finish less than about 195
  cycles apart with different degrees or verdicts. The PHY pattern allows at most
  33 words in 50 cycles, so codewords arrive at least 200 cycles apart, and only
  the gearbox's backlog after a burst can bring two of them closer at the decoder.
  A probe bound to the Chien search in every lane and top run (12 lane runs and
  the top's 12 runs with four lanes each) counted no release whose locator had
  changed since its load, and the earliest change came 193 cycles after a load in
  every run that decodes two codewords in a row, 6 cycles after the release. A
  bench case would need two codewords closer than that at the decoder, which the
  PHY's pattern appears not to allow, so this tie is unobservable on every tested
  input but unproved.

A proof that the key equation's outputs stay the same with ``u_norm_gate`` tied
open (SBY with ABC's PDR on a miter of both copies from a zero start, inputs and
reset free) had not finished after 20 minutes and was stopped. None of these
three ties is among sign-off's drawn mutants of this lane.

Not run
-------

Not run here: sign-off's gate-level simulation, coverage and mutants at the top,
the level's RTL proof against release 1.2, the enable timing after clock tree
synthesis and layout. The three ties above that survive have neither a bench
case nor a proof.
