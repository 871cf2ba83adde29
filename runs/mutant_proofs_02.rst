Mutant proofs 02
================

Second attempt at the two survivors of the top's mutant draw that the first
proofs left open: 100 (``pcs_transcode.sv`` line 140, the 66b block registers
load on every cycle) and 107 (``rs_chien.sv`` line 234, ``root_take`` resets
to 1). ``make test-mutant-proofs mutant-proofs`` (``scripts/mutant_proof`` at
2851de4) ran on Yosys 0.69 with its SystemVerilog reader, SBY 0.68, Yices and
ABC, at most 4 threads, and passed all 8 checks in 1 min 46 s.

Cause
-----

The first attempt compared only the outputs, in a miter of both copies, with
signal correspondence and then property-directed reachability. Both mutants
leave registers that differ in states which no output reads: the 66b block
between two blocks, and an idle error list's slot pointer, overflow flag and
entries. Signal correspondence merges only registers that agree in every
state, so the search had to find these conditional invariants by itself, and
found none within 600 s.

The transcoder miter also ran on far more than its scope. Its cut named the
lane's nets ``block_valid`` to ``block_lag``, but after flattening the
transcoder reads the same nets under the descrambler's names, and
``expose -input`` on one name leaves the readers on the old driver. The miter
therefore held the whole lane, ring buffer included, with 17,165 state bits of
``u_buffer`` per copy, 1,529 of ``u_chien`` and 1,316 of ``u_keyeq``::

   miter                         : i/o =  385/    1  lat =42320  and = 303418  lev = 48

Fix
---

Each mutant now has a harness in ``tb/`` that elaborates both copies side by
side, the mutant's modules renamed, and asserts what must agree. The outputs
are among the assertions, and so are the invariants that make them inductive:

* Chien: a false root is taken only while both lists are idle. An active list
  agrees in its slot pointer, its overflow flag and every entry filled since
  its load. Each error-value stage agrees while it holds a read, every other
  register always. One-hot pointers, lists used from entry 0 up and a next
  pointer never below the slot complete the set (143 assertions).
* Transcoder: a block agrees whenever ``blk_valid`` is high, the framer's
  fields after a frame event, each CRC stage under its feed or close flag, and
  every other register always. The status word leaves three cycles after its
  frame closes, when the CRC's close flag has reached its last stage (94
  assertions).

The transcoder's inputs are cut in the source, where the lane's copy gains
free ports that feed them, so the decoder and descrambler drop out. The miter
proofs now cut every name of a net and stop when no reader was cut. A cut of a
missing net was seen to stop the build::

   ERROR: Assertion failed: selection contains 0 elements, less than the minimum number 1: @cut %co1 c:* %i

Results
-------

.. list-table::
   :header-rows: 1

   * - Proof
     - Engine
     - State bits
     - Result
   * - ``chien_root_reset`` (first attempt)
     - correspondence, then reachability
     - 1,761
     - no answer in 600 s
   * - ``chien_root_reset_pair``
     - k-induction of depth 2, Yices
     - 2,470
     - proved in 35 s (29 to 36 s in five runs)
   * - ``transcode_emit`` (first attempt, cut not in effect)
     - correspondence, then reachability
     - 42,320
     - no answer in 600 s
   * - ``transcode_emit`` (cut in effect)
     - correspondence, then reachability
     - 1,272
     - no answer in 600 s (frame 7)
   * - ``transcode_emit_pair``
     - reachability
     - 1,313
     - proved in 23 s (23 to 26 s in three runs)

From the logs of ``chien_root_reset_pair`` and ``transcode_emit_pair``::

   SBY 17:36:26 [sby] engine_0.induction: ##   0:00:24  Temporal induction successful.
   SBY 17:36:26 [sby] summary: successful proof by k-induction.

   SBY 17:35:51 [sby] engine_0: Proved output 82 in frame 17.
   SBY 17:35:51 [sby] engine_0: Property proved.  Time =    12.31 sec

The Chien proof needs no cut, so it covers every input of ``rs_chien``, the
search terms included.

What failed on the way
----------------------

* The transcoder harness under k-induction of depth 2 found no answer for the
  induction step in 600 s with Yices, and the earlier harness below none in
  1,200 s with Z3. The base case passed each time. The CRC's XOR trees are the
  likely cause, not a confirmed one.
* An earlier transcoder harness also compared the record FIFO's 64 macro words
  and its read path. Reachability proved it once in 455 s and stopped at the
  600 s limit in a second run, at a load average of about 10, with 149 of 153
  properties proved and the record data, the macro's read data and two macro
  words left. The harness now compares the writes into the macro instead.
* A cross-check of the Chien harness under reachability did not start,
  because the model kept x bits after the preparation for it.

Seen to fail
------------

The harness proofs stop when an assertion of the RTL is left in a copy. With
the stripping turned off for all but the Chien and correction units, the
transcoder proof stopped before the engine ran::

   ERROR: Assertion failed: selection is not empty: t:$check t:$print %u a:src=*mutant_pair_transcode.sv:* %d

The first form of this guard matched on the work folder, which the reader does
not record, and passed such a copy. It was mended at 2851de4.

``make test-mutant-proofs`` runs the lock mutant (``betio_lane`` 109), which
the lane bench catches, through the miter and through its harness under both
engines. Each finds the outputs different from the start: the miter in frame
5, k-induction's base case in step 5 and reachability in frame 7. In a
one-off run, the transcoder harness with the type check of line 143 removed
also failed, in step 2 at the assertion on ``blk_error``.

Not checked
-----------

Both copies start from all zeros, as in the first attempt. The records read
out of the FIFO follow from equal writes and equal FIFO pointers, which the
harness asserts, and from the macro model, which writes only with its write
enable under a full mask. Their read path is not compared. The harnesses name
the RTL's internal registers, so a renamed register stops the elaboration. The
RTL's own assertions are dropped from both copies.
