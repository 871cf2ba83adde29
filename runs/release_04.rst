Release run 04, releases 1.0, kit update and 2.0
================================================

``make signoff`` ran from a fresh clone of commit 878934a with an empty build
folder, on the machine's 15 cores, beside the locked limits, so ``lock`` was
judged in every configuration. It is the first run of the new step list: release
1.0 (both levels to GDS and the lane's views), the kit update and its ECO of both
levels, and release 2.0 built from its RTL beside the ECO chain, with release
1.2's ECO databases rebuilt as its pin reference. Thread counts were pinned as in
the earlier runs: 8 for each layout, 4 for the ECOs, 6 jobs for each lane
sign-off and 10 for each top sign-off, with up to 6 steps side by side. The three
top sign-offs ran one after another.

Verdict::

   SIGNOFF FAIL: 3 of 45 steps did not pass in 1 h 41 min (r20-top-signoff, r20-timing, r20-power)

   SIGNOFF PASS betio_lane: 28 passed
   SIGNOFF PASS betio_cap: 29 passed
   SIGNOFF PASS betio_lane_eco: 29 passed
   SIGNOFF PASS betio_cap_eco: 30 passed
   SIGNOFF PASS betio_lane_r20: 29 passed
   SIGNOFF FAIL betio_cap_r20 (not signed off): 29 passed; failed: levels

The top's ``levels`` check found that no lane run had judged the lane GDS it
merges::

   fail betio_lane: no run of its own has judged this GDS; see 'signoff help levels'

The step ``r20-top-layout`` called ``make r20-top``, whose prerequisite
``r20-views-lane`` called the lane's flow again. The flow wrote the lane's GDS
anew at 05:18, with a new date inside, after the lane's sign-off had judged the
copy of 04:55. Only the bytes of the date changed, but ``levels`` compares whole
files. ``r20-timing`` and ``r20-power`` wait on the top's sign-off, so they did
not run. Release 1.0's ``top-layout`` step calls only the top's flow, which is
why its chain was not affected.

Commit f985a84 lets ``make r20-top`` take the lane's views and GDS as they stand,
and changes no layout. On that commit, in the same clone and build folder, the
lane's sign-off, the top's sign-off, ``make r20-checks-timing`` and
``make r20-power-parts`` were run again one after another, as the release run's
steps would run them::

   r20-lane-signoff (again)  SIGNOFF PASS betio_lane_r20: 29 passed, 11 min 16 s
   r20-top-signoff (again)   SIGNOFF PASS betio_cap_r20: 30 passed, 29 min 0 s
   r20-timing (again)        FLAT TIMING PASS: setup +59.5 ps (func SS), hold +4.8 ps (func FF)
                             IR TOTAL PASS: VDD drops 0.830%, 10 min 18 s
   r20-power (again)         POWER PARTS PASS: lane 15.794 mW, tile 101.849 mW

The lane's rerun gave the recorded figures of its first run again, and
``--record`` left every other configuration's rows of ``runs/signoff.csv``
unchanged. The top's figures::

   power_mw=101.85 setup_slack_ns=0.059517 hold_slack_ns=0.003632
   synth_cells=25486 die_area_um2=1.0049e+05 cell_area_um2=5735.9

Wire-bound trees in the flat design at SS: syndrome +159.7 ps, Chien +104.3 ps,
tracker compare +110.8 ps (hit vector) and +179.8 ps (registered words).

A whole release run on f985a84 or later, which the session had no time left for,
is still owed. Its step list and rules are those of this run but for the one
prerequisite, so it is expected to give the same verdicts.

Steps
-----

Step log of the release run (wall time of each step)::

   reset-lane 0:02  reset-top 0:03  kit-update 0:03  axi-reset 0:05  r20-sources 0:02
   r11-sources 0:08  r12-sources 0:10  lane-layout 1:37  targets-lane 0:04
   r20-rtl-proof 1:32  lane-views 0:16  r20-lane-layout 1:55  r20-equiv-lane 0:09
   eco-lane 0:37  eco-lane-equiv 0:14  r11-eco-lane 0:38  r12-eco-lane 0:35
   top-layout 8:30  targets-top 0:14  layout-sims 0:17  handoff-released 1:58
   lane-signoff 12:33  gds-merge-tests 4:31  cap-margin-lane 0:59  eco-top 6:52
   r20-lane-signoff 14:07  eco-checks 0:16  eco-layout-sims 0:20  handoff-updated 1:35
   r12-eco-top 6:25  eco-lane-signoff 15:08  r20-top-layout 9:21  r20-equiv-top 0:19
   r20-layout-sims 0:19  r20-checks 0:19  handoff-r20 0:56  top-signoff 31:29
   ir-total 0:02  cap-margin-top 5:38  flat-timing 12:46  eco-top-signoff 28:41
   eco-timing 11:15  r20-top-signoff 26:55 (FAIL)

The release 2.0 lane and top DEF files of the run are byte-identical to those of
``runs/r20_layout_01.rst``'s second top layout, built in the working checkout at
the same thread count.

Run time
--------

The run is bound by the chain of top sign-offs: the layouts to the released top
(13 minutes with the lane's sign-off), then the three top sign-offs (31, 29 and
27 minutes) and release 2.0's flat timing (about 11 minutes). Release 2.0's
layouts, ECO references, lane sign-off and checks all ran beside the earlier
releases' sign-offs. The whole run would take about 1 h 52 min here with the
last flat timing and power split, against release run 03's 2 h 20 min for four
releases. On the slower machine, whose top sign-offs took 1.51 times as long in
release run 01, that is about 2 h 50 min, within the four hours allowed. The
estimate is scaled and was not measured there.

Not in the run
--------------

- ``make signoff-r12`` (releases 1.1 and 1.2), whose record is release run 03.
- The gate ties (``make r20-gate-mutants``, about 30 minutes), the gate and
  survivor proofs and the release 2.0 function checks, which CI runs
  (``make r20-gate-proofs r20-mutant-proofs``).
- The measured saving of each gate (``make r20-gate-savings``), which needs
  release 1.2's sign-off runs.
