Release run 03, releases 1.0, kit update, 1.1 and 1.2
=====================================================

``make signoff`` ran from a fresh clone of commit 78e5031 with an empty build
folder, on the machine's 15 cores. The clone stood beside the locked limits, so
``lock`` was judged in every configuration. The run rebuilt release 1.0 (both
levels to GDS and the lane's views), the kit update and its ECO of both levels,
release 1.1 (the patched copy, the late-list cases, the lane's ECO and the tile
GDS) and release 1.2: the patched copy with both levels' synthesis as the
equivalence reference, the ECO of the lane on release 1.1's lane with its views
and equivalence, the ECO of the top on release 1.1's top and the new lane's
views with its equivalence and tile GDS, the sign-off of both levels, the own
checks on both layouts, power by part and the hand-off views. Thread counts were
pinned as in the earlier runs: 8 for each layout, 4 for the ECOs, 6 jobs for
each lane sign-off and 10 for each top sign-off, with up to 6 steps side by side.
The four top sign-offs ran one after another.

Verdict::

   SIGNOFF PASS: 50 steps in 2 h 20 min

   SIGNOFF PASS betio_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS betio_cap: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS betio_lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS betio_cap_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS betio_lane_r11: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS betio_cap_r11: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS betio_lane_r12: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS betio_cap_r12: 30 passed; not applicable: antenna, rebuilt, faults, record

``record`` wrote every configuration's figures to the clone's
``runs/signoff.csv``, which then equalled the committed file line for line, so
releases 1.0 to 1.1 gave release run 02's figures again and release 1.2 those of
``runs/r12_eco_01.rst``. The release 1.2 lane and tile GDS and both ECOs' clock
arrival tables are byte-identical to that record's.

Release 1.2 steps
-----------------

The 38 steps of releases 1.0 to 1.1 passed as in release run 02, with the times
of the step log below. Release 1.2 added twelve:

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
     - Verdict and figures
   * - ``r12-sources``
     - 9 s
     - PASS, patched copy and synthesis of both levels
   * - ``r12-eco-lane``
     - 37 s
     - PASS, 6 gates (LVT), cells +6, −6, none resized or moved, no repair cell
   * - ``r12-equiv-lane``
     - 13 s
     - PASS, equal to the patched RTL
   * - ``r12-eco-top``
     - 7 min 48 s
     - PASS, 8 gates (LVT), cells +8, −8, none resized or moved; tile GDS with each cell once
   * - ``r12-equiv-top``
     - 27 s
     - PASS, equal to the patched RTL, lanes and SRAMs compared at their pins
   * - ``r12-lane-signoff``
     - 14 min 30 s
     - PASS, setup +87.1 ps, hold +9.8 ps, 17.73 mW
   * - ``r12-top-signoff``
     - 26 min 24 s
     - PASS, setup +69.2 ps, hold +5.8 ps, 112.7 mW; records 2,613, lost 0, 2.00 lookup cycles
   * - ``r12-checks``
     - 9 s
     - PASS, every SRAM and lane in place, no banned instance
   * - ``r12-layout-sims``
     - 23 s
     - PASS, scan flush of 20 chains, four-state reset of both netlists
   * - ``r12-timing``
     - 10 min 51 s
     - PASS, flat setup +69.2 ps and hold +1.1 ps, IR 0.92% together (VSS)
   * - ``r12-power``
     - 6 s
     - PASS, lane 31.279 to 17.732 mW, tile 186.610 to 112.700 mW
   * - ``handoff-r12``
     - 1 min 28 s
     - PASS

Step log of the whole run (wall time of each step)::

   lane-layout 1:29   lane-views 0:09   top-layout 7:38   lane-signoff 11:13
   top-signoff 34:51  reset-lane 0:02   reset-top 0:03   axi-reset 0:04
   layout-sims 0:15   targets-lane 0:05 targets-top 0:13 flat-timing 13:24
   cap-margin-lane 0:55  cap-margin-top 6:38  ir-total 0:02  gds-merge-tests 3:48
   handoff-released 1:11  kit-update 0:04  eco-lane 0:39  eco-lane-equiv 0:16
   eco-lane-signoff 16:32  eco-top 6:14  eco-top-signoff 29:16  eco-checks 0:18
   eco-layout-sims 0:25  eco-timing 10:22  handoff-updated 2:39  r11-sources 0:07
   r11-cases 0:10  r11-eco-lane 0:44  r11-equiv-lane 0:47  r11-top-gds 6:43
   r11-lane-signoff 14:25  r11-top-signoff 26:31  r11-checks 0:10
   r11-layout-sims 0:25  r11-timing 10:49  handoff-r11 1:46

Run time
--------

The run is bound by the chain of top sign-offs, which run one at a time because
each takes up to 36 GB: the layouts to the released top (13 minutes with the
lane's sign-off), then the four top sign-offs (35, 29, 27 and 26 minutes) and
release 1.2's flat timing (11 minutes). Everything of release 1.2 but its top
sign-off and flat timing runs beside the earlier releases' sign-offs, so
release 1.2 added 35 minutes to release run 02's 1 h 45 min. On the slower
machine, whose top sign-offs took 50 and 46 minutes in release run 01, one more
top sign-off in the chain takes release run 02's estimate of 3 h 15 min to about
4 hours. The estimate is scaled from the times of both machines and was not
measured on the slower one.

Not in the run
--------------

- The wrapper proofs (``make r12-wrapper-proofs test-r12-wrapper-proofs``, 10 s)
  run in CI, not in ``make signoff``.
- The proof of the seed-3 lane mutant (``make mutant-proof-seed3``, 14 minutes,
  and its failure test, 2 minutes) is in neither; it was run once for
  ``runs/wrapper_proofs_01.rst``.
- The gate-enable ties of ``scripts/r12_gate_mutants`` (``make r12-gate-mutants``,
  about 30 minutes) were run once for ``runs/r12_function_01.rst``.
