Release run 05, releases 1.0, kit update and 2.0 with its repair
================================================================

``make signoff`` ran from a fresh clone of commit 6166ca4 with an empty build
folder, on the machine's 15 cores, beside the locked limits, so ``lock`` was
judged in every configuration. The step list is release run 04's, with release
2.0 built from its repaired sources (``eco/r20/lane_repair.patch``,
``top_repair.patch`` and ``lane_lag_hold.patch`` after the gating patches).
Thread counts were pinned as before: 8 for each layout, 4 for the ECOs, 6 jobs
for each lane sign-off and 10 for each top sign-off, with up to 6 steps side by
side. The three top sign-offs ran one after another.

Verdict::

   SIGNOFF PASS: 46 steps in 2 h 51 min

   SIGNOFF PASS betio_lane: 28 passed
   SIGNOFF PASS betio_cap: 29 passed
   SIGNOFF PASS betio_lane_eco: 29 passed
   SIGNOFF PASS betio_cap_eco: 30 passed
   SIGNOFF PASS betio_lane_r20: 29 passed
   SIGNOFF PASS betio_cap_r20: 30 passed

Release 2.0's figures::

   betio_lane_r20  power_mw=16.038 setup_slack_ns=0.10988 hold_slack_ns=0.005195
                   bench_cycles_per_codeword=176 synth_cells=21029 die_area_um2=9069.9
   betio_cap_r20   power_mw=102.96 setup_slack_ns=0.045263 hold_slack_ns=0.00307
                   bench_records=2613 bench_records_lost=0 bench_lookup_cycles=2 die_area_um2=1.019e+05

   r20-timing  FLAT TIMING PASS: setup +45.3 ps (func SS), hold +3.5 ps (func FF), 8 sessions
               IR TOTAL PASS: VDD drops 0.877% of VDD in the lane and the top together (at most 3.0%)
   r20-power   POWER PARTS PASS: 16.038 mW, of which SRAMs 9.290 mW and logic 6.747 mW
               POWER PARTS PASS: 102.956 mW, of which SRAMs 31.727 mW and logic 7.069 mW, lanes 64.160 mW

The release 2.0 lane and top DEF files are byte for byte those of
``runs/r20_lag_hold_01.rst``, built in the working checkout at the same thread
count. ``--record`` changed only the release 2.0 rows of ``runs/signoff.csv``;
every row of release 1.0 and the kit update came out as release run 04 wrote it.
Release 1.0 and the kit update also gave release run 04's flat timing (setup
+80.0 and +69.3 ps, hold +0.04 and +3.0 ps) and IR.

Steps
-----

Step log (wall time of each step)::

   cases-released 1:38  lane-layout 2:07  lane-views 0:16  top-layout 16:04  lane-signoff 22:49
   top-signoff 46:35  reset-lane 0:02  reset-top 0:03  axi-reset 0:04  layout-sims 0:36
   targets-lane 0:06  targets-top 0:27  flat-timing 16:17  cap-margin-lane 1:38  cap-margin-top 7:55
   ir-total 0:03  gds-merge-tests 8:23  handoff-released 3:27  kit-update 0:05  eco-lane 0:54
   eco-lane-equiv 0:19  eco-lane-signoff 24:25  eco-top 12:20  eco-top-signoff 40:17  eco-checks 0:26
   eco-layout-sims 0:33  eco-timing 18:18  handoff-updated 2:38  r11-sources 0:10  r11-eco-lane 0:49
   r12-sources 0:13  r12-eco-lane 0:59  r12-eco-top 10:32  r20-sources 0:01  r20-rtl-proof 1:50
   r20-lane-layout 2:34  r20-top-layout 14:41  r20-equiv-lane 0:13  r20-equiv-top 0:26  r20-lane-signoff 25:12
   r20-top-signoff 42:43  r20-checks 0:28  r20-layout-sims 0:32  r20-timing 17:05  r20-power 0:07
   handoff-r20 1:33

Run time
--------

The run is bound by the chain of top sign-offs (47, 40 and 43 minutes) and
release 2.0's flat timing (17 minutes). With six steps side by side, every long
step took longer than in release run 04, whose top sign-offs took 31, 29 and 27
minutes: the first top sign-off ran beside the three lane sign-offs and the ECO
layouts. The whole run took 2 h 51 min against release run 04's 1 h 41 min to
its failure.

Not in the run
--------------

- ``make signoff-r12`` (releases 1.1 and 1.2), whose record is release run 03.
  It has not been run as a target of its own.
- The gate ties (``make r20-gate-mutants``), the gate and survivor proofs, the
  record builder's bench and the release 2.0 function checks, which CI runs.
- The measured saving of each gate (``make r20-gate-savings``).
