Runs
====

This folder keeps the layout runs of Betio-CAP that decided something, failed
ones included. Each run has one row in the table below and a record of its own
beside this file, with what was run, lines from its reports, what it decided and
what went unchecked.

Setup slack (WNS and TNS) is in picoseconds at the slow corner (SS, 0.63 V,
100 C) with the constraints' 5% derate and 30 ps of setup uncertainty. Hold is
the worst hold slack over the slow and fast corners, with 8 ps of uncertainty.
Until the clock tree is built the clocks are ideal and the wires are estimated
from placement, so slacks before routing are estimates. Overflow is the global
router's and the DRC count the detailed router's, so a run that stops before
routing has neither. Area is the placed area of standard cells and taps, without
the macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um²)
   * - `lane_place_01 <lane_place_01.rst>`_
     - ``betio_lane``
     - a4f443b
     - detailed placement
     - +31.4
     - 0.0
     - −8.3
     - not routed
     - not routed
     - 3,649
   * - `lane_place_02 <lane_place_02.rst>`_
     - ``betio_lane``
     - b20b3c8
     - detailed placement
     - +69.5
     - 0.0
     - −9.3
     - not routed
     - not routed
     - 3,687
   * - `top_place_01 <top_place_01.rst>`_
     - ``betio_cap``
     - 8c82833
     - detailed placement, global route
     - +58.1
     - 0.0
     - −12.5
     - 870
     - not routed
     - about 5,510 (11.0% of its 50,080 um² of rows)
   * - `lane_route_01 <lane_route_01.rst>`_
     - ``betio_lane``
     - c788735
     - GDS, whole sign-off
     - +79.6
     - 0.0
     - see record
     - 0
     - 0
     - see record
   * - `lane_route_02 <lane_route_02.rst>`_
     - ``betio_lane``
     - 0434b57
     - GDS, whole sign-off: SIGNOFF PASS
     - +114.3
     - 0.0
     - +10.5
     - 0
     - 0
     - 3,779
   * - `top_route_trial_01 <top_route_trial_01.rst>`_
     - ``betio_cap``
     - 1b0d4ba
     - detailed route, 18 violations; extraction refused
     - not read
     - not read
     - not read
     - 3,160
     - 18
     - not read
   * - `lane_route_03 <lane_route_03.rst>`_
     - ``betio_lane``
     - d2e8205, then cb73762
     - GDS, whole sign-off: SIGNOFF PASS (second run)
     - +100.7
     - 0.0
     - +9.8
     - 0
     - 0
     - 3,777
   * - `top_views_01 <top_views_01.rst>`_
     - ``betio_lane`` views
     - 07ce6af
     - timing views of the routed lane
     - +105.2 (inside the lane)
     - 0.0
     - +10.2 (inside the lane, FF)
     - not a layout run
     - not a layout run
     - not a layout run
   * - `top_cts_01 <top_cts_01.rst>`_
     - ``betio_cap``
     - 07ce6af
     - clock tree and its repair
     - +37.0
     - 0.0
     - +3.7
     - not routed
     - not routed
     - not read
   * - `top_route_01 <top_route_01.rst>`_
     - ``betio_cap``
     - 07ce6af
     - GDS, hold repair on the routed layout
     - +93.8 (flow), +100.1 (sign-off)
     - 0.0
     - +6.0 (flow), +4.7 (sign-off, FF)
     - 70
     - 0
     - not read
   * - `top_signoff_01 <top_signoff_01.rst>`_
     - ``betio_cap``
     - 07ce6af
     - sign-off timing, layout, power and IR checks of top_route_01
     - +100.1
     - 0.0
     - +4.7
     - 70
     - 0
     - not read
   * - `top_signoff_02 <top_signoff_02.rst>`_
     - ``betio_cap``
     - 425d3d1
     - GDS, whole sign-off: FAIL (gatesim, structure, crossings, ir, drc, levels, record)
     - +79.6
     - 0.0
     - +5.0
     - not read
     - 0
     - 5,879
   * - `flat_timing_01 <flat_timing_01.rst>`_
     - both, flat
     - 4202569
     - flat timing of the final layouts
     - +98.6
     - 0.0
     - +5.3
     - see the levels' runs
     - see the levels' runs
     - see the levels' runs
   * - `cap_margin_01 <cap_margin_01.rst>`_
     - both
     - 4202569
     - setup at SS with 8% more wire capacitance
     - +96.3 (top), +96.9 (lane)
     - 0.0
     - not timed
     - see the levels' runs
     - see the levels' runs
     - see the levels' runs
   * - `top_signoff_03 <top_signoff_03.rst>`_
     - ``betio_cap``
     - cf7e31e (layout of 2d4759f)
     - GDS, whole sign-off: SIGNOFF PASS
     - +98.6
     - 0.0
     - +5.3
     - 7
     - 0
     - 5,777
   * - `scan_enable_01 <scan_enable_01.rst>`_
     - both
     - c934fcb, cc0037f (layouts of 9e9c2b4)
     - sign-off timing checks with ``scan_en`` timed in shift
     - +98.6 (top), +100.7 (lane); ``scan_en`` +2,717.3 and +3,402.7 in shift
     - 0.0
     - +5.3 (top), +9.8 (lane); ``scan_en`` +62.8 and +18.3 in shift
     - see the levels' runs
     - see the levels' runs
     - see the levels' runs
   * - `top_place_02 <top_place_02.rst>`_
     - ``betio_cap``
     - 3737118 (layout of 0e57039)
     - global route, series of trials
     - +36.5
     - 0.0
     - +4.6
     - 0
     - not routed
     - see record
   * - `top_route_02 <top_route_02.rst>`_
     - ``betio_cap``
     - 3737118 (layout of 0e57039)
     - GDS; sign-off ``--only`` slack, electrical, routing, placement: 4 passed
     - +80.0
     - 0.0
     - +5.6
     - 0
     - 0
     - 5,729
   * - `eco_lane_01 <eco_lane_01.rst>`_
     - ``betio_lane``
     - 9d66245 (released lane of 3737118)
     - kit update ECO, GDS, whole sign-off: SIGNOFF PASS
     - +96.9
     - 0.0
     - +9.8
     - 0
     - 0
     - 3,777
   * - `eco_top_01 <eco_top_01.rst>`_
     - ``betio_cap``
     - 9d66245 (released top from the layout of 0e57039)
     - kit update ECO, GDS, sign-off ``--only`` all but drc, coverage, mutants: 27 passed
     - +69.3
     - 0.0
     - +5.8
     - 0
     - 0
     - 5,730
   * - `top_signoff_04 <top_signoff_04.rst>`_
     - ``betio_cap``
     - 06f7b7f (layout of 0e57039 and e034327)
     - GDS, whole sign-off: SIGNOFF PASS
     - +80.0
     - 0.0
     - +5.6
     - 0
     - 0
     - 5,729
   * - `release_01 <release_01.rst>`_
     - both, released and ECO
     - 7754667
     - ``make signoff`` from a clean checkout: four SIGNOFF PASS, every own check PASS
     - +80.0 (top), +100.7 (lane); ECO +69.3 and +96.9
     - 0.0
     - +5.6 (top), +9.8 (lane); ECO +5.8 and +9.8
     - 0
     - 0
     - 5,729 (top), 3,777 (lane)
   * - `r11_cases_01 <r11_cases_01.rst>`_
     - both, release 1.1
     - cfb97c2 (RTL patch of 71b9091)
     - late-list cases on the released and the patched RTL, sign-off's function checks
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
   * - `gds_merge_01 <gds_merge_01.rst>`_
     - ``betio_cap``, released and ECO
     - b479497 to 9f4198d with the merge uncommitted (layouts of release_01)
     - tile GDS written again with each cell once; sign-off ``--only`` drc, lvs, levels on the released top: passed
     - not timed
     - not timed
     - not timed
     - unchanged
     - 0
     - unchanged
   * - `r11_eco_lane_01 <r11_eco_lane_01.rst>`_
     - ``betio_lane``, release 1.1
     - 9f4198d (kit update's lane of release_01, RTL patch of 71b9091)
     - functional ECO, GDS, views, equivalence, tile GDS; sign-off ``--only`` slack, electrical, drc: passed
     - +96.9 (six new nets without parasitics; +89.7 in the whole run)
     - 0.0
     - +9.8
     - 0
     - 0
     - 3,779
   * - `release_02 <release_02.rst>`_
     - both, released, ECO and release 1.1
     - 87397e9
     - ``make signoff`` from a clean checkout: six SIGNOFF PASS, every own check PASS, 38 steps in 1 h 45 min
     - +80.0 (top), +100.7 (lane); ECO +69.3 and +96.9; 1.1 +69.3 and +89.7
     - 0.0
     - +5.6 (top), +9.8 (lane); ECO +5.8 and +9.8; 1.1 +5.8 and +9.8
     - 0
     - 0
     - 5,729 (top), 3,777 (lane); 1.1 lane 3,779
   * - `r12_eco_01 <r12_eco_01.rst>`_
     - both, release 1.2
     - d70b352 (release 1.1's lane and top of release_02)
     - SRAM clock gate ECO, GDS, views, equivalence; whole sign-off of both levels: PASS
     - +87.1 (lane), +69.2 (top)
     - 0.0
     - +9.8 (lane), +5.8 (top)
     - 0
     - 0
     - 3,781 (lane), 5,734 (top)
   * - `release_03 <release_03.rst>`_
     - both, releases 1.0 to 1.2
     - 78e5031
     - ``make signoff`` from a clean checkout: eight SIGNOFF PASS, every own check PASS, 50 steps in 2 h 20 min
     - +80.0 (top), +100.7 (lane); 1.2 +69.2 and +87.1
     - 0.0
     - +5.6 (top), +9.8 (lane); 1.2 +5.8 and +9.8
     - 0
     - 0
     - 5,729 (top), 3,777 (lane); 1.2 top 5,734, lane 3,781
   * - `release_04 <release_04.rst>`_
     - both, releases 1.0, kit update and 2.0
     - 878934a, rerun steps on f985a84
     - ``make signoff`` from a clean checkout: 42 of 45 steps PASS in 1 h 41 min, release 2.0's top failing ``levels`` on a lane GDS written anew; after the fix its lane and top sign-offs, flat timing, IR and power PASS
     - +59.5 (top 2.0), +104.3 (lane 2.0)
     - 0.0
     - +3.6 (top 2.0), +12.9 (lane 2.0)
     - 0
     - 0
     - 5,736 (top 2.0), 3,654 (lane 2.0)
   * - `r12_function_01 <r12_function_01.rst>`_
     - both, release 1.2
     - c9ec7cf
     - sign-off's function checks on the patched RTL, each SRAM clock gate's enable tied to 0 and to 1, a probe with the read gate on the write enable
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
   * - `r20_rtl_proof_01 <r20_rtl_proof_01.rst>`_
     - both, release 2.0
     - 7d88597 (eco/r20 of 01b1f01)
     - release 2.0's RTL proved equal to release 1.2's register by register, every clock gate as a load enable; five copies with a write, reset or clear term taken out of one gate fail
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
   * - `r20_gate_mutants_01 <r20_gate_mutants_01.rst>`_
     - both, release 2.0
     - 9dcb629 (eco/r20 of 01b1f01)
     - every gate release 2.0 adds tied to 1 and to 0, 214 copies on the locked benches: every tie to 0 caught, ties to 1 caught by two added benches or proved harmless, five open
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run

   * - `r20_layout_01 <r20_layout_01.rst>`_
     - both, release 2.0
     - 01b1f01 (lane), e894a0d (top)
     - both levels to GDS from the release 2.0 RTL under the updated kit; lane signed off, the top's first layout failing only ``frozen`` on 16 north pins, mended by keeping release 1.2's pin order
     - +104.3 (lane), +53.1 (top, flow)
     - 0
     - +12.9 (lane)
     - 0
     - 0
     - 3,654 (lane, sign-off's cell area)
   * - `r20_mutant_proofs_01 <r20_mutant_proofs_01.rst>`_
     - both, release 2.0
     - d20e206 (eco/r20 of 01b1f01)
     - the five mutant survivors of both levels proved invisible on the patched sources, survivor 12's falling-edge gate also edge by edge and against the lane's half-cycle slacks; four variants and the plain-clock harness fail
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
   * - `r20_repair_01 <r20_repair_01.rst>`_
     - both, release 2.0 with its repair
     - 639f6cc, fa7c3cd, b80680b (sign-off on aef9cdc)
     - both levels to GDS three times: the first repair over the lane's and top's die bounds (9,298 and 103,416 um²), the lean repair signed off but for the top's ``gatesim`` on unarmed builder checks, and with those armed (same netlists and DEF files) both SIGNOFF PASS (29 and 30)
     - +135.1 (lane), +62.6 (top)
     - 0
     - +12.2 (lane), +5.8 (top)
     - 0
     - 0
     - 3,778 (lane, sign-off's cell area)

A new record is named after its level, its last stage and a running number, and
gives the commit that the run was made on. When the tree held changes that were
not committed, the record says which files they were.
