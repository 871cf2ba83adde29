# Betio-CAP

Betio-CAP is the capture tile of a SAN protocol analyzer. It takes both directions of two
32GFC links as four streams of 40-bit PMA words, decodes the RS(528,514) FEC, reverses the
256b/257b transcoding and the scrambler, delineates FC frames, checks their CRC and builds one
256-bit record per frame, stamped from the chip's 64-bit time bus. The top merges the four
record streams in timestamp order, looks every frame up in an exchange tracker of 2,048 entries
and sends the records to the capture writer on a 256-bit valid/ready port. Filters and counters
sit behind an AXI4-Lite port. The kit is ASAP7 and the core clock is 1.0625 GHz (941.2 ps).

The design has two levels: the lane partition `betio_lane`, hardened once and placed four
times, and the top `betio_cap` with its own logic and eight tracker SRAMs. Release 1.0 was
signed off on the released kit. A kit update that bans some cells and raises wire capacitance
is closed by ECO on copies of both databases. Release 1.1 flags a codeword whose error list
comes late after a PHY pause, and release 1.2 gates every SRAM clock pin by its port's enable,
both by ECO. Release 2.0, the current one, also gates the clocks of registers that are written
rarely, and is a new layout of both levels from its RTL on the updated kit. It contains
releases 1.1 and 1.2, and its repair mends three faults that every earlier release keeps:
stamps taken from the six-symbol word instead of the 257b block, records lost while a lane's
record port is busy, and descrambler restarts on legal pauses. Its tile draws 102.96 mW on
the workload. The detail of each release is in [doc/releases.rst](doc/releases.rst).

![Routed top level](doc/betio_cap_routed.png)

*Routed tile of release 2.0 with its repair (`make r20-picture-top`, commit 6166ca4): the four
lanes along the south edge, the top's own logic above and east of them, and the eight tracker
SRAMs, two for each way, along the east half of the north edge.*

## Releases

Releases 1.0, the kit update and 2.0 with its repair come from release run 05, one
`make signoff` from a clean checkout of commit 6166ca4 on this machine's 15 cores
(`runs/release_05.rst`), which passed all 46 steps in 2 h 51 min, every own check among them.
Release 2.0's layouts in that run are byte for byte those of `runs/r20_lag_hold_01.rst`.
Releases 1.1 and 1.2, which release 2.0 supersedes, come from release run 03 on commit 78e5031
(`runs/release_03.rst`), and `make signoff-r12` runs them again. `runs/signoff.csv` holds the
recorded sign-off figures.

| release | commit | configurations and verdicts (checks passed) |
|---|---|---|
| 1.0 | 7754667 | `betio_lane` SIGNOFF PASS (28), `betio_cap` SIGNOFF PASS (29) |
| kit update | 7754667 | `betio_lane_eco` SIGNOFF PASS (29), `betio_cap_eco` SIGNOFF PASS (30) |
| 1.1 | 87397e9 | `betio_lane_r11` SIGNOFF PASS (29), `betio_cap_r11` SIGNOFF PASS (30) |
| 1.2 | 78e5031 | `betio_lane_r12` SIGNOFF PASS (29), `betio_cap_r12` SIGNOFF PASS (30) |
| 2.0 | 6166ca4 | `betio_lane_r20` SIGNOFF PASS (29), `betio_cap_r20` SIGNOFF PASS (30) |

## Targets

The table gives the figures of release 2.0 with its repair from release run 05 (commit
6166ca4, `runs/release_05.rst`), under the kit update's rules at every corner. Setup
is read at the slow corner (SS, 0.63 V, 100 C) and hold at the fast corner (FF),
with 5% OCV, 30 ps of setup and 8 ps of hold uncertainty (70 and 48 ps between `clk` and
`axi_clk`), on sign-off's own extraction. Paths through the SRAMs rest on their typical-only
views with a 10% derate, and power on the kit's SRAM models, which charge a fixed energy on each
clock edge, so both are estimates. Earlier releases' figures are in
[doc/releases.rst](doc/releases.rst).

| target (specification) | limit | release 2.0 | source |
|---|---|---|---|
| core clock, lane | 941.2 ps at SS | setup +109.9 ps, hold +5.2 ps | sign-off `betio_lane_r20` |
| core clock, top | 941.2 ps at SS | setup +45.3 ps, hold +3.1 ps | sign-off `betio_cap_r20` |
| flat timing across the hierarchy | slack at least 0 | setup +45.3 ps (func SS), hold +3.5 ps (func FF), every mode and corner met | `make r20-checks-timing` |
| wire-bound trees | +60 ps | syndrome +142.3, Chien +117.7, tracker compare +153.8 (hit vector) and +204.3 (registered words) ps | `make r20-checks-timing` |
| power on the workload (TT) | lane 16.2 mW, tile 105 mW | lane 16.04 mW, tile 102.96 mW (estimates) | sign-off `power`, `make r20-power-parts` |
| RTL of the clock gates against release 1.2 | every port and register equal, cycle for cycle | proved at both levels on the gating patches alone, each clock gate as a load enable, resets and clear free | `make r20-rtl-proof` |
| lane outline | 1.5 tall:wide, 52% utilization, at most 9,100 um² | 77.760 x 116.640 um (9,069.9 um²), 53.4%, release 1.2's outline | sign-off `goals`, `scripts/check_targets` |
| top outline | 2:1, channels at most 12 um, at most 102,000 um² | 451.440 x 225.720 um (101,899 um²), channels 10.8 um, release 1.2's outline | sign-off `goals`, `scripts/check_targets` |
| ports and pin order | release 1.2's | kept at both levels | sign-off `frozen` |
| routing layers | lane M1–M6, top M1–M7 with M8 and M9 for power only | as set, sign-off `routing` passes at both levels | sign-off |
| SLVT share | at most 25% per level | lane 1.5%, top 8.6% of final cells | `scripts/check_targets` on the release 2.0 DEFs |
| scan | 4 chains per lane, 4 at the top (one on `axi_clk`), shift at 200 MHz | chains of 1,271/1,248/1,356/1,115 flops in each lane and 2,627/2,627/2,628/107 at the top, all 20 shifting in simulation of both final netlists | `make r20-checks-sim` |
| static IR drop | 1% lane + 2% top, 3% together | lane 0.23%, top 0.65% (VDD), together 0.88% | sign-off `ir`, `make r20-checks-timing` |
| no control output unknown after reset | four-state simulation | both final netlists pass | `make r20-checks-sim` |
| decoder rate | at most 176 cycles a codeword | 176 | lane bench `burst` |
| sustained capture | `records` at least 1,000, `records_lost` 0 | 2,613 and 0 | top bench `workload`, case `top_workload_pause` |
| tracker rate | `lookup_cycles` at most 2.0 | 2.00 | top bench `workload` |
| mutants | 85% of 30, 70% of 20 in control | lane 29 of 30 and 19 of 20, top 28 of 30 and 16 of 20 | sign-off `mutants` |
| coverage | 90% of lines and branches | lane 95.4% and 98.3%, top 96.2% and 98.0% | sign-off `coverage` |
| hold buffers | hundreds at the top | lane 615 (830 in release 1.2), top 464 (645) | final layouts, `runs/r20_lag_hold_01.rst` |

## What is closed and what is open

Closed:

* Both levels are routed to GDS and signed off on the released kit, under the kit update and as
  release 2.0 with its repair, in one run on one commit (release run 05), with the project's own
  checks on each set of layouts, each check seen to fail on a broken input. Releases 1.1 and 1.2 were
  signed off the same way in release run 03. Hand-off views of every release are written by
  `make handoff` (`doc/integration.rst`).
* Release 2.0's repair mends the three faults of the earlier releases: each frame's stamp and
  duration follow the PMA word with its 257b block's last bit, with the lag held at 21 cycles
  after a pause of any length inside a codeword, a frame that closes while the previous record
  is being written still yields its record, and every pause under 255 cycles between codewords
  keeps the descrambler's stream. Four cases fail on release 2.0 as first built and pass on the
  repair (`lane_stamp_burst`, `top_stamp_order`, `lane_pause_gap` and `lane_close`),
  `lane_pause_lag` (lags of 22 to 100 cycles) fails on the repair without the lag hold and
  passes with it, and the repaired tile keeps release 1.2's outlines.
* Release 2.0's clock gates are proved equal to release 1.2's registers at every port and
  register of both levels, on the gating patches alone, and the proof fails on a gate enable
  that drops a write, reset or clear term (`runs/r20_rtl_proof_01.rst`). Each release 2.0
  netlist is proved equal to its RTL.
* Each of the 107 gate enables of the gating step, and each of the repair's 15 gates on the
  lane, is tied to 0 and to 1 in a copy of its own: every tie of the repair's gates, every tie
  to 0 and 60 ties to 1 of the gating step are caught by the benches, and 45 ties to 1 are proved
  harmless (`runs/r20_gate_mutants_01.rst`).
* Release 1.1 leaves a codeword with a late error list uncorrected and flagged, and release 2.0
  keeps that.
* Every tile GDS defines each cell once. Every mutant survivor of the draws at RTL freeze and of
  release 2.0's repaired draws is answered, by a proof (`make mutant-proofs r20-mutant-proofs`)
  or by the record builder's own bench (`make r20-builder-bench test-r20-builder-bench`), and so
  is the survivor of the extra lane draw `--seed 3` of release 1.2 (`make mutant-proof-seed3`,
  14 min, not in CI).

Open:

* `make signoff-r12`, which holds release run 03's steps, has not been run as a target of its
  own.
* The gate ties of the top were not run again on the repaired release, whose top RTL differs
  from the first build only in the merge's margin.
* `lane_pause_lag` takes the smooth pattern at one offset only, so it splits 9 of the 20 block
  positions, each one PMA word before its six-symbol word ends, and every held stamp is on a
  record whose codeword's error list came late. No top case holds a lag, so the merge's T + 22
  rule is not run under a held lag. The lane bench keeps its count of verdict lines from `+case`
  to `+then`, so `lane_pause_lag` must run ahead of `lane_pause` (`runs/r20_lag_hold_01.rst`).
* A run of frames that each consist of a start block which the next block ends closes one frame
  a cycle, faster than a lane's record port can write them, so the lane then drops records
  although its FIFO has room (specification, "Lane record port").
* The top's setup slack is +45.3 ps and its hold slack +3.1 ps, and the lane's hold slack
  +5.2 ps. All are met, with less margin than release 1.2's +69.2 and +5.8 ps at the top.
* Two ties to 1 of release 2.0's enables, the Chien list load gate of each bank, are neither
  caught nor proved. An open gate changes a released list only if two codewords end 192 cycles
  apart or less, which the PHY's word rule appears to rule out (`runs/r20_gate_mutants_01.rst`).
* Three ties to 1 (the key equation's norm gate, the tracker's clear gate and the merge's flight
  queue gate) load registers with new values that no reader takes, which a proof shows. The
  review's rule asks a proof only where the registers keep their own value, so these three are
  answered more weakly than that rule.
* Release 2.0's mutant survivors are proved with `test_mode` at 0 only. Two of them (lane 91 and
  top 108) show at a unit's outputs with `test_mode` high. Sign-off's own mutant prover judged two
  descrambler mutants equivalent that the lane bench catches in a hand-made copy, so its
  equivalence verdicts on gated registers are not relied on.
* Power is an estimate on the kit's SRAM models, and leaves out glitches.
* Release 1.0 and the kit update can miscorrect a codeword after a PHY pause, so a chip should
  take release 1.1 or later. Releases 1.0 to 1.2 keep the three faults that release 2.0's
  repair mends: their stamps can be up to 18 cycles late, they drop a record that closes while
  the record port is busy, and a pause of about 250 cycles or more restarts their descrambler.
  In release 2.0 a restart takes a pause of 313 to 330 cycles or more (doc/releases.rst, "Late
  lists in each release").
* DRC is judged on the windows that sign-off draws (a fifth of the top's), and LVS traces metal
  to the cells' pins only, because the kit has no LVS deck.
* The feed points assume 16 um bump pads on a 50 um grid per rail, because the chip's bump map
  was not at hand. The netlist reset simulation reports the scan outputs but does not judge them.
* The kit update's replacements for banned cells that neither level holds are checked by hand
  only, and each ECO configuration's goals are its own release's counts (doc/releases.rst).
* CI runs past its aim of about 20 minutes: 26 min 6 s on commit 68614c4, after the function
  checks of releases 1.1 and 1.2 left it. No step of a superseded release remains to move out.
  CI does not run release 2.0's frozen pin-order check against release 1.2, which only the
  release run judges.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It needs the sign-off command `signoff`
(installed on the machine, read `signoff help`), the OpenROAD flow scripts in `$FLOW_HOME`,
Verilator, Yosys, SymbiYosys with Yices, and Python 3. The synthesis, layout, simulation and
equivalence tools and the step each runs are listed in [tools/README.rst](tools/README.rst).
`make ci` passed in a fresh clone with an empty HOME on commit 68614c4, 25 steps in
26 min 6 s, four side by side, its first 13 minutes beside the last step of release run 05.
The longest steps are the top function checks of releases 1.0 and 2.0 (13 and 14 min, most
of it mutants). The function checks of releases
1.1 and 1.2, which release 2.0 supersedes, run under `make ci-superseded`.

| command | what it does |
|---|---|
| `make signoff` | the release run of releases 1.0, the kit update and 2.0: the released cases, layouts, ECOs, sign-off runs, own checks and hand-off views, as timed steps side by side with one verdict |
| `make signoff-r12` | the same for releases 1.0, the kit update, 1.1 and 1.2, as release run 03 ran it |
| `make ci` | at the lane: function checks with coverage and mutants of releases 1.0 and 2.0, and placement of both (release 2.0 under the updated kit) with early sign-off; release 2.0's placed lane is held to its targets and its synthesized and placed netlists are proved equal to its RTL. At the top: function checks of releases 1.0 and 2.0, and synthesis and placement of both on the lane's placed views, each held to its targets and early-signed off, release 2.0's with release 1.0's north pin order as its reference. Also release 2.0's RTL, gate and mutant proofs and its record builder bench, the mutant and SRAM wrapper proofs, the model's self-tests and the own checks' tests on broken inputs. The function checks of releases 1.1 and 1.2 run under `make ci-superseded` |
| `make cases-released` | the expectations that releases 1.0 to 1.2 are checked on, from the reference model's released reading, into `build/cases_released` |
| `make final-lane views-lane final-top` | synthesis, layout and GDS of the lane, its views, and the top on them |
| `make kit-update eco-lane views-lane-eco eco-top` | the kit update's ECO of each level |
| `make r11-sources r11-eco-lane r11-views-lane r11-top-gds` | release 1.1's patched copy, lane ECO, views and tile GDS |
| `make r12-sources r12-eco-lane r12-views-lane r12-eco-top` | release 1.2's patched copy and the ECO of both levels, with the lane's views and the tile GDS |
| `make r12-equiv-lane r12-equiv-top r12-wrapper-proofs r12-power` | release 1.2's equivalence, wrapper proofs and power by part |
| `make r20-sources r20-lane r20-views-lane r20-top` | release 2.0's patched copy, and both levels from synthesis to GDS under the updated kit |
| `make r20-rtl-proof r20-equiv-lane r20-equiv-top r20-power r20-gate-savings` | release 2.0's clock gates against release 1.2 at RTL, each netlist against its RTL, power by part and each gate's saving |
| `make r20-gate-mutants r20-gate-proofs r20-mutant-proofs r20-builder-bench` | every gate enable tied to 0 and 1 on the benches (about 30 min), the proofs for the ties and the survivors, and the record builder's own bench |
| `signoff run signoff/NAME.toml` | the whole sign-off of one configuration, named in the releases table |
| `make r20-checks r20-checks-sim r20-checks-timing` (and the `eco-`, `r11-` and `r12-` forms) | macro places, banned cells, scan, reset, flat timing and IR of one set of layouts |
| `make handoff` | hand-off views of both levels for each release |

Build results go to `build/`, which may be a link to a cache folder. Nothing under it is
committed. A layout or synthesis stage is redone when the content of its inputs changes, not
their dates. The ECO stages of the kit update and releases 1.1 and 1.2 name their scripts as
inputs by date, so a new checkout redoes them (a few minutes each).
