Release run 01, release 1.0
===========================

``make signoff`` ran from a fresh clone of commit 7754667 with an empty build
folder, on the machine's 15 cores with nothing else running. It rebuilt both
levels to GDS, the lane's views, the kit update and both ECOs, ran the four
sign-off configurations with ``--record``, every one of the project's own checks
on the released and the updated layouts, and the hand-off views of both kits.
Thread counts were pinned: 8 for each layout, 4 for the ECOs, 6 jobs for each
lane sign-off and 10 for each top sign-off, with up to 6 steps side by side.
The two top sign-offs ran one after the other.

Verdict::

   SIGNOFF PASS: 26 steps in 1 h 27 min

   SIGNOFF PASS betio_lane: 27 passed; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults, record
   SIGNOFF PASS betio_cap: 28 passed; not applicable: lock, frozen, antenna,
   rebuilt, faults, record
   SIGNOFF PASS betio_lane_eco: 28 passed; not applicable: lock, antenna,
   rebuilt, levels, faults, record
   SIGNOFF PASS betio_cap_eco: 29 passed; not applicable: lock, antenna,
   rebuilt, faults, record

``lock`` was not applicable in this run because the clone stood in a folder
without the locked limits beside it, so sign-off had nothing to compare. The
same commit, cloned beside them, passed ``signoff run --only lock`` for all four
configurations (2, 2, 1 and 1 items). ``record`` wrote each configuration's
figures to ``runs/signoff.csv``, which is committed from this run.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
     - Verdict and figures
   * - ``lane-layout``
     - 1 min 29 s
     - PASS, synthesis to GDS, 21,461 cells synthesized
   * - ``lane-views``
     - 8 s
     - PASS, abstract and SS, TT and FF models
   * - ``top-layout``
     - 3 min 03 s
     - PASS, 25,935 own cells synthesized, no global-route overflow, no router
       violation
   * - ``lane-signoff``
     - 11 min 02 s
     - PASS, setup +100.7 ps, hold +9.8 ps, IR 0.53%, 31.2 mW
   * - ``top-signoff``
     - 32 min 26 s
     - PASS, setup +80.0 ps, hold +5.6 ps, IR 0.94% and 1.14%, 186.5 mW
   * - ``reset-lane``, ``reset-top``, ``axi-reset``
     - 2 to 3 s each
     - PASS, RTL
   * - ``layout-sims``
     - 11 s
     - PASS, scan flush of all 20 chains (27,225 flops at the top, 4,809 in
       the lane), four-state reset of both final netlists
   * - ``targets-lane``, ``targets-top``
     - 3 s, 9 s
     - PASS, 13 and 14 checks; SLVT 1.2% and 9.1%; channels 10.8 um
   * - ``flat-timing``
     - 10 min 45 s
     - PASS, setup +80.0 ps (func SS), hold +0.0 ps (func FF)
   * - ``cap-margin-lane``, ``cap-margin-top``
     - 41 s, 5 min 18 s
     - PASS, +96.9 ps and +69.3 ps with 8% more wire capacitance
   * - ``ir-total``
     - 1 s
     - PASS, 1.472% (VDD) and 1.628% (VSS) of 3%
   * - ``handoff-released``
     - 38 s
     - PASS
   * - ``kit-update``
     - 3 s
     - PASS, 87 banned cells
   * - ``eco-lane``
     - 37 s
     - PASS, 4 banned instances replaced, cells +8, -4, none resized or moved
   * - ``eco-lane-equiv``
     - 13 s
     - PASS, ECO netlist equivalent to the RTL
   * - ``eco-lane-signoff``
     - 12 min 49 s
     - PASS, setup +96.9 ps, hold +9.8 ps
   * - ``eco-top``
     - 57 s
     - PASS, 21 banned instances replaced, cells +42, -21, none resized or
       moved
   * - ``eco-top-signoff``
     - 31 min 59 s
     - PASS, setup +69.3 ps, hold +5.8 ps, IR 0.94% and 1.14%, 186.6 mW
   * - ``eco-checks``
     - 7 s
     - PASS, every SRAM and lane in place, no banned instance, and the two
       scripts' and the kit update's tests on broken inputs
   * - ``eco-layout-sims``
     - 12 s
     - PASS, scan flush and four-state reset of both updated netlists
   * - ``eco-timing``
     - 10 min 19 s
     - PASS, flat setup +69.3 ps, hold +3.0 ps; IR sum 1.628%
   * - ``handoff-updated``
     - 35 s
     - PASS

Against the README before this run, the lane's figures are unchanged. The top
gives +80.0 ps of setup against +98.6 ps, because of the placement regions
that removed the global-route overflow (top_route_02), and the same figures as
top_signoff_04. The worst hold of flat timing is +0.04 ps, from ``time_bus[46]``
into its register at FF. Flat timing refers the port's budget to the mean clock
arrival of the whole flat design, where the top's sign-off refers it to the
top's own mean and reads +17.9 ps at SS and more than +5.6 ps at FF on that
path.

Under the kit update, the lane's setup falls by 3.8 ps and the top's by
10.7 ps. Every wire-bound tree keeps its 60 ps at sign-off and after the
update: syndrome +140.6, Chien +96.9, tracker compare +158.6 and its
registered words +190.6 ps.

Not run in this step list: the two mutant proofs that find no answer within
their limit (``make mutant-proofs-open``) and the Murphi models (``make
model``), which run outside sign-off.
