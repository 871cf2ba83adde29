Release run 02, releases 1.0, kit update and 1.1
================================================

``make signoff`` ran from a fresh clone of commit 87397e9 with an empty build
folder, on the machine's 15 cores with nothing else running. The clone stood
beside the locked limits, so ``lock`` was judged in every configuration. The run
rebuilt release 1.0 (both levels to GDS and the lane's views), the kit update and
its ECO of both levels, and release 1.1: the patched copy of the RTL and benches,
the late-list cases on the released and the patched RTL, the lane's functional
ECO on the kit update's database with its views and equivalence, and the tile's
GDS on the new lane. It ran the six sign-off configurations with ``--record``,
the project's own checks on each set of layouts, and the hand-off views of all
three sets. Thread counts were pinned as in release run 01: 8 for each layout, 4
for the ECOs, 6 jobs for each lane sign-off and 10 for each top sign-off, with
up to 6 steps side by side. The three top sign-offs ran one after another, and
the lane's release 1.1 ECO and sign-off ran beside the released top's.

Verdict::

   SIGNOFF PASS: 38 steps in 1 h 45 min

   SIGNOFF PASS betio_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS betio_cap: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS betio_lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS betio_cap_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS betio_lane_r11: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS betio_cap_r11: 30 passed; not applicable: antenna, rebuilt, faults, record

``record`` wrote the two new configurations' figures to ``runs/signoff.csv``,
which is committed from this run. The four earlier configurations' rows are
unchanged.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
     - Verdict and figures
   * - ``reset-lane``
     - 2 s
     - PASS
   * - ``reset-top``
     - 3 s
     - PASS
   * - ``kit-update``
     - 4 s
     - PASS
   * - ``axi-reset``
     - 5 s
     - PASS
   * - ``r11-sources``
     - 9 s
     - PASS
   * - ``r11-cases``
     - 10 s
     - PASS, the three late-list cases fail on the released RTL and pass on the patched copy
   * - ``lane-layout``
     - 1 min 40 s
     - PASS, synthesis to GDS, 21,461 cells synthesized
   * - ``targets-lane``
     - 5 s
     - PASS
   * - ``lane-views``
     - 11 s
     - PASS
   * - ``eco-lane``
     - 43 s
     - PASS, 4 banned instances replaced, cells +8, -4
   * - ``eco-lane-equiv``
     - 15 s
     - PASS
   * - ``r11-eco-lane``
     - 40 s
     - PASS, cells +24, -8 by name (16 new, 8 renamed), none resized or moved
   * - ``r11-equiv-lane``
     - 47 s
     - PASS, equal to the patched RTL, different from the released RTL
   * - ``top-layout``
     - 7 min 22 s
     - PASS, 25,935 own cells synthesized, GDS with each cell once
   * - ``targets-top``
     - 11 s
     - PASS
   * - ``layout-sims``
     - 13 s
     - PASS
   * - ``handoff-released``
     - 1 min 10 s
     - PASS
   * - ``gds-merge-tests``
     - 3 min 50 s
     - PASS, merge and comparison on broken layouts
   * - ``lane-signoff``
     - 11 min 41 s
     - PASS, setup +100.7 ps, hold +9.8 ps, 31.2 mW
   * - ``cap-margin-lane``
     - 43 s
     - PASS
   * - ``eco-top``
     - 4 min 59 s
     - PASS, 21 banned instances replaced, cells +42, -21
   * - ``eco-checks``
     - 14 s
     - PASS
   * - ``eco-layout-sims``
     - 20 s
     - PASS
   * - ``r11-checks``
     - 8 s
     - PASS, every SRAM and lane in place, no banned instance
   * - ``r11-layout-sims``
     - 20 s
     - PASS, scan flush of 20 chains (4,810 lane flops), four-state reset of both netlists
   * - ``handoff-updated``
     - 1 min 49 s
     - PASS
   * - ``r11-top-gds``
     - 5 min 36 s
     - PASS, 177 cells defined twice folded, flat XOR empty
   * - ``handoff-r11``
     - 1 min 22 s
     - PASS
   * - ``eco-lane-signoff``
     - 13 min 31 s
     - PASS, setup +96.9 ps, hold +9.8 ps
   * - ``r11-lane-signoff``
     - 14 min 30 s
     - PASS, setup +89.7 ps, hold +9.8 ps, 31.3 mW
   * - ``top-signoff``
     - 31 min 29 s
     - PASS, setup +80.0 ps, hold +5.6 ps, 186.5 mW
   * - ``ir-total``
     - 2 s
     - PASS, 1.472% (VDD) and 1.628% (VSS) of 3%
   * - ``cap-margin-top``
     - 4 min 33 s
     - PASS, +69.3 ps with 8% more wire capacitance
   * - ``flat-timing``
     - 10 min 39 s
     - PASS, setup +80.0 ps, hold +0.0 ps
   * - ``eco-top-signoff``
     - 26 min 23 s
     - PASS, setup +69.3 ps, hold +5.8 ps
   * - ``eco-timing``
     - 9 min 32 s
     - PASS, setup +69.3 ps, hold +3.0 ps, IR sum 1.628%
   * - ``r11-top-signoff``
     - 24 min 32 s
     - PASS, setup +69.3 ps, hold +5.8 ps, 186.6 mW
   * - ``r11-timing``
     - 10 min 04 s
     - PASS, setup +69.3 ps, hold +3.0 ps, IR sum 1.628%

Release 1.0 and the kit update give the figures of release run 01. The top's
layout step now also writes the tile GDS with each cell once (about 4 minutes).
The critical path ran through the three top sign-offs (31, 26 and 25 minutes)
one after another. The kit update's last step ended 1 h 21 min into the run and
release 1.1's flat timing at 1 h 46 min, so release 1.1 added 25 minutes here.
On a machine on which release run 01 takes 2 h 11 min, with top sign-offs of 50
and 46 minutes, the same plan adds one more top sign-off and flat timing, about
50 + 15 minutes, for about 3 h 15 min in all, within four hours.

Release 1.1
-----------

The ECO on the kit update's lane, from its own summary::

   Slack kit update's lane                  setup     85.6 ps (TNS       0.0) hold     9.7 ps
   Scan chain 1: u_correct.list_owed$_DFF_P_ after u_correct.waiting_value\[2\]\[6\]$_DFF_P_, 1202 to 1203 flops
   Slack edited, updated rules              setup     74.0 ps (TNS       0.0) hold     9.7 ps
   Slack after the ECO, updated rules       setup     73.3 ps (TNS       0.0) hold     9.7 ps
   Cells added 24, removed 8, resized 0, moved 0

The session's slacks come from its own extraction. Sign-off reads setup
+89.7 ps at SS against the kit update's +96.9 ps, on the session's worst path,
the word-0 decode into the list gating. Hold stays at +9.8 ps. The tile keeps
the kit update's +69.3 ps and +5.8 ps, and its ``frozen`` check finds ports,
pins, pin order, outline, netlist and placement unchanged against the kit
update's DEF. The new lane's timing views keep the kit update's boundary arcs
(clock insertion 204.0 ps and clock-to-output at most 362.7 ps at SS), and its
``levels`` check passes on the lane's own release 1.1 run.

Flat timing on the release 1.1 layouts gives setup +69.3 ps and hold +3.0 ps,
the kit update's figures, and the IR sum stays 1.628%.

Not run
-------

The two first mutant proofs that find no answer within their limit (``make
mutant-proofs-open``), which the harness proofs now replace, and the Murphi
models (``make model``) run outside sign-off. The new lane cases are not run on
gate-level netlists outside sign-off's own gatesim, and the model holds the
15-element decoder's delays only. The top-level parse of ``make signoff`` prints
``cat`` messages for stamps whose inputs a later step makes; the steps that
use them compute their stamps again once the inputs exist.
