Release 1.2 function checks 01
==============================

Sign-off's function checks ran on the patched copy of release 1.2 at both levels
(``make r12-sources`` at c9ec7cf: release 1.1's patches, then
``eco/r12/sram_clock_gating.patch``), with the locked benches and cases as they
are. Each level ran ``lock``, ``design``, ``bench``, ``coverage`` and ``mutants``
with ``-j 4`` in a folder of its own, the lane in ``build/r12/function/lane``
and the top in ``build/r12/function/cap``. The commits after c9ec7cf up to
6eb01d3 change no RTL, bench, case or design description, so the results hold
for them too. Release 1.1's figures are those of release run 02
(``build/r11/so_lane`` and ``build/r11/so_cap``).

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Lane, release 1.1
     - Lane, release 1.2
     - Top, release 1.1
     - Top, release 1.2
   * - bench
     - 12 runs pass, 176 cycles a codeword
     - 12 runs pass, 176 cycles a codeword
     - 12 runs pass, ``records`` 2,613, ``records_lost`` 0, ``lookup_cycles`` 2.00
     - 12 runs pass, ``records`` 2,613, ``records_lost`` 0, ``lookup_cycles`` 2.00
   * - lines covered
     - 94.9% (1,142 of 1,203)
     - 94.9% (1,142 of 1,203)
     - 96.4% (1,650 of 1,711)
     - 96.4% (1,650 of 1,711)
   * - branches covered
     - 97.9% (474 of 484)
     - 97.9% (474 of 484)
     - 98.2% (669 of 681)
     - 98.2% (669 of 681)
   * - mutants caught, all (bar 26 of 30)
     - 30 of 30
     - 30 of 30
     - 28 of 30
     - 28 of 30
   * - mutants caught, control (bar 14 of 20)
     - 19 of 20
     - 19 of 20
     - 18 of 20, one more proved equivalent
     - 18 of 20, one more proved equivalent
   * - survivors
     - 92
     - 92
     - 22, 24, 100, 107
     - 22, 24, 100, 107
   * - wall time of the five checks
     - 2 min 32 s in CI on fe7360e
     - 2 min 48 s
     - 10 min 42 s in CI on fe7360e
     - 11 min 1 s

The top's figures are those of ``+test=workload +case=top_workload_pause``, whose
run ends with::

   [edge 15936] 2613 records received, 0 filtered, 0 lost
   FIGURE records 2613
   FIGURE records_lost 0
   FIGURE lookup_cycles 2.00

The bench runs took 2.6 s of simulation in the lane and 12.7 s at the top. The
lists of what coverage did not reach are the same line for line as release
1.1's (26 entries in the lane, 28 at the top). The wrappers and the clock gate
have no procedure or branch, so the gating adds none to count.

Mutants
-------

Both draws are release 1.1's: the same 50 mutants in the lane and 51 at the top,
at the same places, with line numbers moved by the patch. A mutant on a macro
pin (``ren_in``, ``wen_in``) now carries the gate's enable in its net name,
because that net also feeds the gate. Lane mutant 18 (the upper half's
``ren_in`` stuck at 0) and top mutant 28 (a lower half's ``wen_in`` stuck at 0)
are caught as before. No mutant of either default draw lies on a new gate's
enable, so each gate enable was also tied by hand (below).

Lane survivor 92 holds the upper half's read enable high on every read. With
the gating this also opens the upper half's read gate on every read, so that
macro reads on each lower-half read as well. Its output changes, but
``read_upper`` selects the lower half's word until the next upper-half read,
and that read loads the upper word on the same edge that sets ``read_upper``.
The mutant therefore costs power only. The proof ``buffer_upper_read`` shows it
on release 1.1's ``rs_buffer``, whose wrappers are ungated. The wrapper proofs
of ``formal/sram_gating`` show each gated wrapper equal to its ungated one under
every input from an equal start, and together the two cover the patched
``rs_buffer``. The proof was not run on the patched copy itself, because
``scripts/mutant_proof`` turns a clock gate into a load enable of the registers
in its own file, and a wrapper's gated clock goes to a macro model instead.

Top survivor 24 is the same pin as in release 1.1, ``SE`` of
``u_lane1.u_correct.u_waiting_gate``. Its net is the tile's ``test_mode``, which
now also reaches the tracker SRAMs' gates, and sign-off names it after one of
them. Survivors 22, 100 and 107 are in logic that release 1.2 does not touch.
All four are answered as in release 1.1, by the proofs of ``make
mutant-proofs``.

Two more lane draws were taken on both patched copies, as for release 1.1
(``--seed 2`` and ``--seed 3``, ``build/r12/function/lane_seed*`` and
``r11_lane_seed*``). Release 1.2 gave the same figures and the same survivors as
release 1.1 in each draw: 29 and 18 with survivors 25, 91 and 98, and 28 and 18
with survivors 27, 95, 105 (``~waiting_valid`` in ``load_incoming``) and the
gearbox's word gate enable stuck at 1 (10 in release 1.1, 11 in release 1.2).
The draws differ in one mutant only. In place of release 1.1's inverted enable
of ``u_correct.u_release_gate``, the seed-2 draw of release 1.2 inverts the
enable of ``u_fifo.u_records.u_write_gate``, the only drawn mutant on a new
gate's enable pin, and ``test=close`` catches it.

Gate enables tied
-----------------

``scripts/r12_gate_mutants`` ties one gate's enable to 0 or to 1 in a copy of
the patched RTL and runs the level's bench on it through sign-off
(``--only design,bench``). It ran from the tree before its commit with this
record, and only its help text changed since. Only the gate's ``ENA`` input
changes. The macro's own enable pin keeps its net, and only one instance takes
the changed wrapper.
A gate tied to 0 never clocks its port, so every write or read through it is
lost and the bench must fail. A gate tied to 1 passes every edge, which is
release 1.1's clock with the access still chosen by the macro's enable pin, so
it changes power only and the bench must pass. The wrapper proofs show that
equivalence for every input.

.. list-table::
   :header-rows: 1

   * - Gate
     - Tied to 0
     - Tied to 1
   * - lane ``u_buffer.u_lower``, write
     - caught, 12 of 12 runs fail
     - passes
   * - lane ``u_buffer.u_lower``, read
     - caught, 12 of 12 runs fail
     - passes
   * - lane ``u_buffer.u_upper``, write
     - caught, 12 of 12 runs fail
     - passes
   * - lane ``u_buffer.u_upper``, read
     - caught, 12 of 12 runs fail
     - passes
   * - lane ``u_fifo.u_records``, write
     - caught, 12 of 12 runs fail
     - passes
   * - lane ``u_fifo.u_records``, read
     - caught, 12 of 12 runs fail
     - passes
   * - top ``u_tracker.g_way[0].u_bank``, half 0 and half 1
     - caught, 8 of 12 runs fail for each, the workload first
     - passes
   * - top ``g_way[1]``, half 0 and half 1
     - caught, 8 and 5 of 12, the workload first
     - passes
   * - top ``g_way[2]``, half 0 and half 1
     - caught, 8 and 5 of 12, the workload first
     - passes
   * - top ``g_way[3]``, half 0 and half 1
     - caught, 7 of 12 (``test=tracker`` first) and 4 of 12 (``test=backpressure`` first)
     - passes

The lane's twelve took 7 min 46 s (``build/r12/function/gates_lane``) and the
top's sixteen 20 min 52 s (``build/r12/function/gates_top``). At the top a lost
tracker half shows as records whose track fields differ::

   ERROR: [edge 2915] record 25 differs in track
   ERROR: [edge 2919] record 26 differs in evicted

The script was seen to fail. With ``--expect-inverted`` on ``lower_read_0`` and
``lower_read_1`` it reported both as unexpected and ended with ``GATE MUTANTS
FAIL`` and exit status 1, and with no patched copy it ended with ``GATE MUTANTS
CANNOT RUN`` and exit status 2. Its 28 runs take about 29 minutes, which is too
long for CI.

Probe
-----

A wrong copy was checked to show that the lane bench sees a misplaced gate. In
``build/r12/function/probe`` the read gate of ``sram_2p_128x64`` takes
``write_enable``, in both halves of the ring, with a design description and a
configuration of its own. ``design`` passed and all 12 lane runs failed, the
workload with::

   ERROR: [edge 16520] 0 records stamped or dropped, the case has 1194
   ERROR: [edge 16520] 0 of 1194 expected records received
   ERROR: [edge 16520] frames: 0 pulses, the case expects 1194
   ERROR: [edge 16520] block_errors: 1219 pulses, the case expects 0

Open points
-----------

* Netlist simulation (``gatesim``) was not part of this run. It needs the ECO's
  netlists and runs in each level's whole sign-off.
* Survivor 92 rests on ``buffer_upper_read`` and the wrapper proofs together.
  No single proof covers the patched ``rs_buffer``.
* ``scripts/r12_gate_mutants`` has no make target yet and is not part of CI.
