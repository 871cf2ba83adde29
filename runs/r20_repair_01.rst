Release 2.0 repair, layouts and sign-off of both levels
=======================================================

The repair of release 2.0 (``eco/r20/lane_repair.patch`` and
``eco/r20/top_repair.patch`` after the three gating patches) was laid out with
``make r20-sources r20-lane r20-views-lane r20-top`` at 8 threads in the
working checkout, with the same settings as ``runs/r20_layout_01.rst``, and
each level was then signed off with ``signoff run`` (6 jobs for the lane, 10
for the top, ``--record``). No whole release run was made on these commits.
The top's pin-order reference is release 1.2's routed top, rebuilt in the same
build folder by release 1.2's ECO chain.

First repair
------------

The first repair (commits 639f6cc and c2f1682) held two whole records in the
record builder and the fifth lag bit of 64 block ends beside the ring. The
lane synthesized to 21,292 cells and 4,065 um² of cell area against 20,118 and
3,857 um² with the gating patches alone, and its outline, sized by release
1.0's rules at 52% utilization, came out 78.624 x 118.260 um. The top, whose
height follows the lane's, came out 454.896 x 227.340 um. Its lane sign-off
(run on 639f6cc's layout) failed three checks::

   FAIL  rtl     read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2
   FAIL  goals   fail die_area_um2: 9298.1 (at most 9100)
   FAIL  record  fail power_mw: 16.138, recorded as 15.794 (within 0.316), ...

The ``rtl`` check read the builder's two held records, written per slot on
gated clocks, as a memory. The lane drew 16.14 mW against its bound of
16.2 mW, and the top's die (103,416 um²) was over its 102,000 um² as well.

By unit, the builder had grown by 137 um² (378 flops) and the ring buffer by
42 um². The builder was rewritten (fa7c3cd) to write each record's words 1 and
2 on the close and the next cycle from the header fields, as before the
repair, and to hold only what waits: up to three records' timestamp bits and
flags, the status fields of two, and one exchange word. The fifth lag bit is
held for 56 block ends. The lane then synthesized to 20,781 cells and
3,961 um², and its records, stamps and stats are the same on every case.

.. list-table::
   :header-rows: 1

   * - Figure
     - Gating patches alone
     - First repair
     - Repair
   * - Lane cells after synthesis
     - 20,118
     - 21,292
     - 20,781
   * - Lane cell area after synthesis (um²)
     - 3,857
     - 4,065
     - 3,961
   * - Record builder, cell area (um², hierarchy kept)
     - 81
     - 218
     - 131
   * - Lane die (um)
     - 76.464 x 115.020
     - 78.624 x 118.260
     - 77.760 x 116.640
   * - Top die (um)
     - 448.416 x 224.100
     - 454.896 x 227.340
     - 451.440 x 225.720
   * - Lane power on the workload (mW)
     - 15.79
     - 16.14
     - 16.00

The gating-only figures of the dies and the power are release run 04's.

Layouts and sign-off
--------------------

The first top sign-off on the lean repair (fa7c3cd) passed every check but
``gatesim``, which failed all 24 runs on cycle 0::

   fail synth/test=order: fails from seed1: %Error: rec_builder.sv:348:
   Assertion failed in betio_cap_tb.dut.u_u_lane3.u_builder

In the top's gate-level runs the lanes are their RTL, which starts from random
values before its first reset, and the builder's two new checks were not armed
by a reset as every other lane check is. Commit b80680b arms them. Synthesis
and layout were then run again: both levels' netlists and DEF files came out
byte for byte the same, and both sign-offs were run again on the new GDS, with
the sources of commit aef9cdc, whose tile configuration counts each lane at its
measured 16.0 mW in place of 15.8.

::

   SIGNOFF PASS betio_lane_r20: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: bench_cycles_per_codeword=176 synth_cells=20778 die_area_um2=9069.9 cell_area_um2=3777.6
            power_mw=15.998 setup_slack_ns=0.13506 hold_slack_ns=0.012193

   SIGNOFF PASS betio_cap_r20: 30 passed; not applicable: antenna, rebuilt, faults, record
   figures: bench_records=2613 bench_records_lost=0 bench_lookup_cycles=2 synth_cells=25447
            die_area_um2=1.019e+05 cell_area_um2=5705.3 power_mw=102.58 setup_slack_ns=0.062584 hold_slack_ns=0.005847

The lane's outline and all its 206 pins are release 1.2's. The tile's outline
is release 1.2's too, and 629 of its 640 pins stand at release 1.2's places;
the other 11 are moved by at most 0.096 um. The lane's chains hold
1,321/1,245/1,230/1,182 flops and the top's own 2,627/2,627/2,628/107. The
flow inserted 722 hold buffers in the lane (793 as first built) and 528 at the
top (248), 23 of them in the top's routed repair.

Own checks on the layouts (``make r20-equiv-lane r20-equiv-top r20-checks
r20-checks-sim r20-checks-timing``)::

   r20-equiv-lane  EQUIVALENT, 12 s       r20-equiv-top  EQUIVALENT, 13 s
   TARGETS PASS lane: 13 checks (utilization 53.3%, SLVT 2.7%)
   TARGETS PASS cap: 14 checks (channels 10.80 um, SLVT 8.0%)
   SCAN FLUSH PASS: betio_lane, 4 chains, 4978 flops; betio_cap, 20 chains, 27901 flops
   RESET XCHECK PASS: betio_lane netlist; betio_cap netlist
   FLAT TIMING PASS: setup +63.2 ps (func SS), hold +5.8 ps (func FF), 8 sessions
   IR TOTAL PASS: VDD drops 0.947% of VDD in the lane and the top together (at most 3.0%)

The top's mutant draw changed with the lane's RTL. Its survivors 13, 14, 23,
90, 99, 108 and 109 are answered: 90 by the record builder's own bench, which
also catches the lane's survivor 1 (``make test-r20-builder-bench``), and the
others by proofs (``make r20-mutant-proofs``, all seven release 2.0 proofs in
5 minutes). Survivors 14 and 99 are new, in the builder, and both proofs hold
with the builder's inputs free.

CI
--

``make ci`` in a fresh clone of aef9cdc with an empty HOME (``.ci/run``) failed
one step of 25 in 21 min 50 s::

   frame data read outside the frame path    exit 1, NOT AS EXPECTED
     R20 GATE PROOFS CANNOT RUN: word_valid is read in .../broken_src/rtl/lane/rec_fifo.sv by [...],
     not by the 3 statements listed

The gate check's own test built its frame-path refusal from the repaired copy,
where the proof stops earlier on the record FIFO's new readers, and not from
the gating-only copy that the gate proofs take. Commit a6b3d2e builds it from
the gating-only copy. The second run, on
a6b3d2e, passed::

   CI PASS: 25 steps in 26 min 37 s

Not run
-------

- A whole release run (``make signoff``) on these commits.
- The gate ties of the top (``make r20-gate-mutants`` for the top); the lane's
  were run on the repaired copy, and every tie of the repair's 15 gates is
  caught.
