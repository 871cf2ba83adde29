Release 2.0 lag hold, layouts and sign-off of both levels
=========================================================

Directed tests at the lane ports of release 2.0 as repaired showed stamps up to
32 cycles later than the specification allows after a pause inside a codeword.
The gearbox kept its time in 5 bits (``now``, each slot's stamp and
``block_arrival``), so the block age ``now + 1 - block_arrival`` was taken
modulo 32: a lag of 32 + k read as k, and only a remainder above 21 was held.

Fix
---

``eco/r20/lane_lag_hold.patch``, applied after the repair, marks each gearbox
slot stale 24 cycles after its write, on an ungated flop that the slot's next
write clears. The stale mark of the PMA word that holds the lag bit is taken
into the read window beside its arrival, and a stale word's lag is held at 21.
The mark reaches the lag 27 cycles after the write, after every lag up to 26
has been read exactly and before the 5-bit age wraps at 32, so the hold holds
for a pause of any length. The gearbox's own lag check skips a stale word.

The reference model (``model/betio/lane.py``) took the exact line time with no
hold, and now holds the lag at 21 too (``LAG_HOLD``). Every committed case came
out byte for byte the same from it, and ``make cases-released`` as well.

Tests
-----

The new case ``lane_pause_lag`` has 39 pauses inside the six-symbol word that
completes a 257b block, for lags of 22 to 100 cycles, with minimum frames so
that a frame closes in each paused block. It runs in the lane bench as
``+test=pause +case=lane_pause_lag +then=lane_pause``. On release 2.0 as
repaired, before the patch, it failed::

   FAIL  bench  fail run/test=pause,case=lane_pause_lag,then=lane_pause: BENCH FAIL: 42 errors
   ERROR: [edge 1982] record 80 differs in timestamp duration
      got  ts=a5c3e0007a9 ... dur=40
      want ts=a5c3e00079e ... dur=29

The 42 mismatches come from 25 of the 39 pauses: lags of 32 to 47 and 50 came
out 32 cycles late where the hold gives 11 to 29, lags of 64 to 78 came out 64
late where it gives 43 to 57, and 96 and 100 came out 96 late. With the patch
every lane bench run passes, the new one included.

A gearbox probe, not kept in the repository, compared the patched gearbox with
a copy of the repaired one whose time is 16 bits wide, word for word and lag
for lag, for 400,000 cycles of the smooth pattern with random pauses:

.. list-table::
   :header-rows: 1

   * - Pauses
     - Lags reached
     - Words
     - Patched gearbox
     - Repaired gearbox
   * - 1 to 130 cycles
     - up to 132
     - 123,024
     - 0 differences
     - not run
   * - 1 to 40 cycles
     - 19 to 43
     - 131,464
     - 0 differences
     - 68 words differ

Layouts
-------

Both levels were laid out again with ``make THREADS=8 r20-sources r20-views-lane
r20-top`` in the working checkout, with the settings of
``runs/r20_repair_01.rst``. The outlines, pin places and chain count are those
of the repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - Repair
     - With the lag hold
   * - Lane cells after synthesis
     - 20,778
     - 21,029
   * - Lane registers
     - 4,978
     - 4,990
   * - Lane cell area (um²)
     - 3,777.6
     - 3,788.4
   * - Lane utilization
     - 53.3%
     - 53.4%
   * - Lane hold buffers
     - 722
     - 615
   * - Top hold buffers (routed repair among them)
     - 528 (23)
     - 464 (14)
   * - Lane setup / hold (ps)
     - +135.1 / +12.2
     - +109.9 / +5.2
   * - Top setup / hold (ps)
     - +62.6 / +5.8
     - +45.3 / +3.1
   * - Flat setup / hold (ps)
     - +63.2 / +5.8
     - +45.3 / +3.5
   * - Lane power on the workload (mW)
     - 16.00
     - 16.04

The lane's worst hold path runs from ``u_fifo.write_record[1]`` into the record
FIFO macro's ``waddr_in[3]`` at FF. Flat timing reads the same +5.2 ps inside
every lane, so no margin is lost between the lane alone and the tile. The top's
worst setup path is in the top's own logic, and the wire-bound trees keep their
margin at SS: syndrome +142.3, Chien +117.7, tracker compare +153.8 (hit
vector) and +204.3 ps (registered words).

Sign-off
--------

The lane's sign-off passed::

   SIGNOFF PASS betio_lane_r20: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: bench_cycles_per_codeword=176 synth_cells=21029 die_area_um2=9069.9 cell_area_um2=3788.4
            power_mw=16.038 setup_slack_ns=0.10988 hold_slack_ns=0.005195

The top's sign-off was started beside the lane's, which empties its folder as
it starts, and its ``power``, ``ir``, ``levels`` and ``goals`` checks failed
on the missing lane report::

   SIGNOFF FAIL betio_cap_r20 (not signed off): 26 passed; failed: power, ir, levels, goals
   run error macro.report: there is no file build/r20/so_lane/report.json

Run alone afterwards (``--only power,ir,levels,goals``), power and IR passed
with 102.8 mW and 0.65% on VDD, with each lane still counted at 16.0 mW, and
``goals`` failed only on the figures of checks left out of that run. The tile
configuration now counts each lane at its measured 16.04 mW. The whole
sign-off of both levels on this layout is release run 05
(``runs/release_05.rst``), which passed both, with the tile at 102.96 mW and
IR of 0.88% on VDD with the lane and the top together.

Own checks on the layouts::

   r20-equiv-lane  EQUIVALENT, 14 s       r20-equiv-top  EQUIVALENT, 14 s
   TARGETS PASS lane: 13 checks (utilization 53.4%, SLVT 1.5%)
   TARGETS PASS cap: 14 checks (channels 10.80 um, SLVT 8.6%)
   SCAN FLUSH PASS: betio_lane, 4 chains, 4990 flops; betio_cap, 20 chains, 27949 flops
   RESET XCHECK PASS: betio_lane netlist; betio_cap netlist
   FLAT TIMING PASS: setup +45.3 ps (func SS), hold +3.5 ps (func FF), 8 sessions

Mutants
-------

The lane's draw is the same 30 mutants as the repair's, with survivors 1 and
91. The top's survivors are 13, 23, 90, 99, 108 and 109; 14 is now caught.
Every one is answered as before: ``make r20-mutant-proofs`` proved all seven
release 2.0 survivors again (14 included), and the record builder's own bench
passes and fails on both of its mutant copies.

Weaknesses
----------

- The lane bench does not clear its count of verdict lines between ``+case``
  and ``+then``, so a case with fewer lines than the one before it fails, and
  ``lane_pause_lag`` must run ahead of ``lane_pause``.
- ``lane_pause_lag`` uses the smooth pattern at one offset only: 9 of the 20
  block positions, each split one PMA word before its six-symbol word ends,
  never two, and no burst pattern. Lags stop at 100.
- Every paused codeword has a late error list, so every held stamp is on a
  record flagged ``fec_uncorrectable``.
- No top case holds a lag, so the merge's T + 22 rule is not run under a held
  lag at the top.
- The case's expected stamps come from the model's own ring timing. The
  generator checks them against an empty-gearbox formula, and the RTL against
  both.

Not run
-------

- The gate ties (``make r20-gate-mutants``); the patch adds no clock gate.
