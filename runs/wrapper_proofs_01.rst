Wrapper proofs 01
=================

Release 1.2 gates each SRAM clock pin by its port's enable inside the three
SRAM wrappers. The equivalence of the ECO netlists with the patched RTL compares
the macros at their pins, so it cannot tell a gate on the right enable from one
on the wrong enable. These proofs compare each patched wrapper with the released
one, both around their macro's simulation model from ``sim/macros``. The same
round also closes the seed-3 lane mutant survivor, which release 1.1 had listed
as argued but not proved.

Both were run with the files of 0eb5fc8 on the patched copy of release 1.2
(``make r12-sources`` at 03a2fd1), with Yosys 0.69 and its SystemVerilog reader,
SBY 0.68 and Yices 2.7.0, at most three solver processes at a time. ``mk/r12_proofs.mk`` holds the targets
and can be tried before it is included with
``make -f Makefile -f mk/r12_proofs.mk TARGET``.

Wrapper proofs
--------------

``make r12-wrapper-proofs`` puts the released wrapper (renamed) and the patched
one side by side in a harness under ``formal/sram_gating``. Both copies get the
same inputs on every cycle, ``test_mode`` included, and start from one arbitrary
state: the memory words and the read data of the two copies are equal and
otherwise free. The clock gate is a small model of the cell, a latch that is
transparent while the clock is low, with ``GCLK = CLK & latch(ENA | SE)``.

The clock is a free input of the proof, and every solver step is a point in
time. The gate's latch and both edges of every clock are therefore evaluated as
the cells do (``multiclock on`` with ``clk2fflogic -nopeepopt``, so that the
latch is not rewritten into a clock enable).

The memories keep their full size and stay arrays in the solver. The harness
compares them at one address that is free at the start and then held, and
compares the read data after every read of that address. The proof holds for
every such address, so it covers every word and every read. The tracker SRAM's
model leaves its read data unknown after a write. Each copy then holds a free
value of its own, and the read data are compared only after a read.

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Memory bits, both copies
     - Result
     - Time
   * - ``sram_2p_128x64``
     - 16,384
     - equal by k-induction of depth 2
     - 1 s
   * - ``sram_2p_64x64``
     - 8,192
     - equal by k-induction of depth 2
     - 1 s
   * - ``sram_1p_256x128``
     - 65,536
     - equal by k-induction of depth 2
     - 1 s

The whole target, staging included, takes about 5 s, and so does the test
target below.

Swapped enables
---------------

``make test-r12-wrapper-proofs`` runs the same proofs on copies of the patched
wrappers with each gate on the wrong enable. In the register files the read
gate takes ``write_enable`` and the write gate ``read_enable``, and the tracker
SRAM's gate takes ``write_enable`` instead of ``chip_enable``. The target checks
that exactly the gate lines changed and requires every proof to fail. Each one
fails at step 1, a write that the gated register file misses and a read that
the gated tracker SRAM misses::

   sram_2p_128x64: fails as it must, at sram_2p_128x64_pair.sv:59.9-59.77 step 1, 0 s
   sram_2p_64x64: fails as it must, at sram_2p_64x64_pair.sv:59.9-59.77 step 1, 1 s
   sram_1p_256x128: fails as it must, at sram_1p_256x128_pair.sv:60.13-60.59 step 1, 1 s

In a one-off run the gate model without its latch (``GCLK = CLK & (ENA | SE)``)
failed the 64 x 64 and the tracker proofs at step 1 too, since an enable that
changes while the clock is high then makes an extra edge. The clock model is
therefore not blind to the latch.

Seed-3 mutant survivor
----------------------

In one extra draw of lane mutants (``--seed 3``, ``runs/r11_cases_01.rst``),
``~waiting_valid`` stuck at 1 in ``rs_correct``'s ``load_incoming`` survived.
It changes the lane only in a cycle that takes a list while a list is active
and another waits, at the active codeword's last read. The argument was that
such a list belongs to the codeword after next, which arrives far later.

``make mutant-proof-seed3`` proves that this cycle never comes, with two
harnesses under ``formal/mutant_seed3`` that share ``list_timing.sv``. That
module counts the words at the ring's writes, ages the last three codeword
ends, and states the contract between the two proofs: no writes on consecutive
cycles, and ``err_valid`` exactly when a codeword's last write is 228 cycles old
(syndromes 4, key equation 37, search and release 187).

* ``decoder_lists.sv`` asserts the contract on the whole ``betio_lane``. The
  lock's ``decode`` and ``skip_bit`` are cut and left free, so any codeword may
  be decoded or skipped at any time and the data paths drop out. Assertions on
  the gearbox's word count, the syndrome stages, the key equation's rounds and
  the search banks' timers make it inductive (33 with the contract's).
* ``correct_lists.sv`` assumes the contract for ``rs_correct`` alone and
  asserts that no list arrives while one waits. A ghost copy of the last 433
  cycles of writes, each with its word count, is tied to the release line's
  codes, to the read count and to the ends' ages. The list state follows: a
  list waits exactly while two codewords whose lists have arrived are still
  unread, which lasts at most 29 cycles, while lists come at least 176 cycles
  apart.

Both start from any state and hold from the first reset on, with ``test_mode``
and ``scan_en`` at 0. The clock gates of the lane are taken as load enables on
the plain clock, as in ``scripts/mutant_proof``, by ``proof_copy.py``, which
also drops the RTL's own assertions from the copy. Since the survivor's
``load_incoming`` differs from the RTL's only in that cycle, the mutant's state
and outputs equal the RTL's in every run after a reset.

.. list-table::
   :header-rows: 1

   * - Proof
     - Register cells
     - Assertions
     - Result
     - Time
   * - ``decoder``
     - 40 (after the cut)
     - 33
     - holds by k-induction of depth 2
     - 3 s
   * - ``correction``
     - 450, the ghost history included
     - 3,484
     - holds by k-induction of depth 1
     - 13 min 50 s

From the logs::

   SBY  1:17:41 [lists_decoder] engine_0.induction: ##   0:00:00  Temporal induction successful.
   SBY  1:31:29 [lists_correction] engine_0.induction: ##   0:13:21  Temporal induction successful.
   mutant-proof-seed3: no list arrives at a last read while another waits, so the survivor equals the RTL

The whole target took 13 min 55 s.

``make test-mutant-proof-seed3`` moves the contract's lists 200 cycles earlier,
where a third list can arrive while two are held. The decoder's proof then finds
the contract broken and the correction's proof does not close (2 min 2 s)::

   decoder: not proved, as it must not be (UNKNOWN at list_timing.sv:73.17-73.38), 3 s
   correction: not proved, as it must not be (UNKNOWN at correct_lists.sv:145.9-145.89), 117 s

The correction proof is too long for CI and belongs with ``make signoff``.

What failed on the way
----------------------

* A first wrapper harness compared the whole memories, which the reader then
  expanded into registers. The 64 x 64 proof passed, but took 23 min 17 s, and a
  reachability run was stopped after two minutes without an answer. The probed
  address replaced it.
* The correction harness first kept its ghost history in unpacked arrays, which
  became memories with 1,855 write ports, and indexed it by the line's phase.
  The solver then found no answer in 30 minutes. Packed vectors and one branch
  for each phase brought it to 23 to 28 minutes at depth 2, and a bound on the
  oldest word count to 14 minutes at depth 1.
* The first correction harness took both clock edges as solver steps, and its
  induction step needed 7 minutes to fail. It moved to load enables, as the
  project's other mutant proofs do, so that one step is one cycle.
* Reachability on the correction harness had timed out on more than 500 of its
  outputs after six minutes and was stopped.

Not proved
----------

* The wrapper proofs use the macros' simulation models and a zero-delay gate.
  Whether the gate's enable meets its setup at the cell, and what the kit's
  macros do beyond their models, is left to sign-off's timing and to the
  benches.
* The seed-3 proofs cover the lane built with 15 key-equation elements only. The
  harnesses name its internal registers, so a renamed register stops the
  elaboration. ``rs_correct`` and the decoder are the same files in release 1.1
  and release 1.2, so the proof holds for both.
* Nothing is claimed before the first reset, nor with ``test_mode`` high.
* The early-list test shows that the correction proof does not close on that
  input. It does not produce a trace of the survivor, which would need more than
  600 cycles of search.
