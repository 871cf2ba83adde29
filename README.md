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
comes late after a PHY pause, by a functional ECO of the lane. Release 1.2, the current one,
gates every SRAM clock pin by its port's enable, by an ECO of both levels, and brings the
tile's power on the workload from 186.6 to 112.7 mW. The detail of each release is in
[doc/releases.rst](doc/releases.rst).

![Routed top level](doc/betio_cap_routed.png)

*Routed tile of release 1.2 (`make r12-picture-top`): the four lanes along the south edge, the
top's own logic above and east of them, and the eight tracker SRAMs, two for each way, along
the east half of the north edge.*

## Releases

The verdicts come from release run 03, one `make signoff` from a clean checkout of commit
78e5031 that rebuilt every release below in 50 steps and 2 h 20 min on this machine's 15
cores, with every one of the project's own checks passing (`runs/release_03.rst`). Later
commits change no step of that run. `runs/signoff.csv` holds the recorded sign-off figures.

| release | commit | configurations and verdicts (checks passed) |
|---|---|---|
| 1.0 | 7754667 | `betio_lane` SIGNOFF PASS (28), `betio_cap` SIGNOFF PASS (29) |
| kit update | 7754667 | `betio_lane_eco` SIGNOFF PASS (29), `betio_cap_eco` SIGNOFF PASS (30) |
| 1.1 | 87397e9 | `betio_lane_r11` SIGNOFF PASS (29), `betio_cap_r11` SIGNOFF PASS (30) |
| 1.2 | 78e5031 | `betio_lane_r12` SIGNOFF PASS (29), `betio_cap_r12` SIGNOFF PASS (30) |

## Targets

The table gives release 1.2's figures from release run 03, under the kit update's rules at every
corner. Setup is read at the slow corner (SS, 0.63 V, 100 C) and hold at the fast corner (FF),
with 5% OCV, 30 ps of setup and 8 ps of hold uncertainty (70 and 48 ps between `clk` and
`axi_clk`), on sign-off's own extraction. Paths through the SRAMs rest on their typical-only
views with a 10% derate, and power on the kit's SRAM models, which charge a fixed energy on each
clock edge, so both are estimates. Earlier releases' figures are in
[doc/releases.rst](doc/releases.rst).

| target (specification) | limit | release 1.2 | source |
|---|---|---|---|
| core clock, lane | 941.2 ps at SS | setup +87.1 ps, hold +9.8 ps | sign-off `betio_lane_r12` |
| core clock, top | 941.2 ps at SS | setup +69.2 ps, hold +5.8 ps | sign-off `betio_cap_r12` |
| flat timing across the hierarchy | slack at least 0 | setup +69.2 ps (func SS), hold +1.1 ps (func FF, a time-bus input against the flat design's mean clock), every mode and corner met | `make r12-checks-timing` |
| wire-bound trees | +60 ps | syndrome +140.6, Chien +96.9, tracker compare +158.0 (hit vector) and +190.5 (registered words) ps | `make r12-checks-timing` |
| power on the workload (TT) | lane 19.5 mW, tile 122 mW | lane 17.73 mW, tile 112.7 mW (estimates) | sign-off `power`, `make r12-power` |
| SRAM clock arrival against release 1.1 | within 10 ps at SS, inside the inputs' hold window at FF | within 3.9 ps at SS, at most 0.2 ps later at FF | `runs/r12_eco_01.rst` |
| lane outline | 1.5 tall:wide, 52% utilization, at most 9,100 um² | 77.76 x 116.64 um (9,069.9 um²) | sign-off `goals`, `frozen` |
| top outline | 2:1, channels at most 12 um, at most 102,000 um² | 451.44 x 225.72 um (101,899 um²), channels 10.8 um | sign-off `goals`, `frozen` |
| routing layers | lane M1–M6, top M1–M7 with M8 and M9 for power only | as set, sign-off `routing` passes at both levels | sign-off |
| SLVT share | at most 25% per level | lane 1.2%, top 9.1% of final cells | `scripts/check_targets` on the release 1.2 DEFs |
| scan | 4 chains per lane, 4 at the top (one on `axi_clk`), shift at 200 MHz | all 20 chains shift in simulation of both final netlists | `make r12-checks-sim` |
| static IR drop | 1% lane + 2% top, 3% together | lane 0.27%, top 0.65% (VSS), together 0.92% | sign-off `ir`, `make r12-checks-timing` |
| no control output unknown after reset | four-state simulation | both final netlists pass | `make r12-checks-sim` |
| decoder rate | at most 176 cycles a codeword | 176 | lane bench `burst` |
| sustained capture | `records` at least 1,000, `records_lost` 0 | 2,613 and 0 | top bench `workload`, case `top_workload_pause` |
| tracker rate | `lookup_cycles` at most 2.0 | 2.00 | top bench `workload` |
| mutants | 85% of 30, 70% of 20 in control | lane 30 of 30 and 19 of 20, top 28 of 30 and 18 of 20 | sign-off `mutants` |
| coverage | 90% of lines and branches | lane 94.9% and 97.9%, top 96.4% and 98.2% | sign-off `coverage` |
| hold buffers at the top | hundreds | 645, none added since release 1.0 | top layout, ECO counts |

## What is closed and what is open

Closed:

* Both levels are routed to GDS and signed off on the released kit, under the kit update, as
  release 1.1 and as release 1.2, in one run on one commit, with the project's own checks on
  each set of layouts, each check seen to fail on a broken input. Hand-off views of all four
  are written by `make handoff` (`doc/integration.rst`).
* Release 1.2's ECO netlists are proved equal to the patched RTL at both levels, and each gated
  SRAM wrapper is proved equal to the ungated one with its macro's model, failing when the
  enables are swapped (`runs/r12_eco_01.rst`, `runs/wrapper_proofs_01.rst`).
* Release 1.1 leaves a codeword with a late error list uncorrected and flagged.
* Every tile GDS defines each cell once, and every mutant survivor of the draws at RTL freeze is
  answered by a proof (`make mutant-proofs`). So is the survivor of the extra lane draw
  `--seed 3` (`make mutant-proof-seed3`, 14 min, not in CI, `runs/wrapper_proofs_01.rst`).

Open:

* The top's setup slack is +69.2 ps, on a tracker bank's registered word into the output queue.
  Every wire-bound tree keeps more than 60 ps.
* The top holds 645 hold buffers: band wires from the lanes' record pins, scan links behind one
  clock gate, the time-bus inputs and the 23 scan-in ports.
* Power is an estimate on the kit's SRAM models, and leaves out glitches. The rest of each
  level's power is its logic (8.4 mW a lane, 9.8 mW at the top), three quarters of it registers
  and clock network.
* Release 1.0 and the kit update can miscorrect a codeword after a PHY pause, so a chip should
  take release 1.1 or later. A pause of about 250 cycles or more restarts the descrambler and
  loses the rest of a codeword (doc/releases.rst, "Late lists in each release").
* DRC is judged on the windows that sign-off draws (a fifth of the top's), and LVS traces metal
  to the cells' pins only, because the kit has no LVS deck.
* The feed points assume 16 um bump pads on a 50 um grid per rail, because the chip's bump map
  was not at hand. The netlist reset simulation reports the scan outputs but does not judge them.
* The kit update's replacements for banned cells that neither level holds are checked by hand
  only, and each ECO configuration's goals are its own release's counts (doc/releases.rst).

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It needs the sign-off command `signoff`
(installed on the machine, read `signoff help`), the OpenROAD flow scripts in `$FLOW_HOME`,
Verilator, Yosys, SymbiYosys with Yices, and Python 3. The synthesis, layout, simulation and
equivalence tools and the step each runs are listed in [tools/README.rst](tools/README.rst).
`make ci` passed in a fresh clone with an empty HOME on commit a895dbf, 20 steps in 14 min 20 s,
four side by side. The longest steps are the three top function checks (11 to 12 min each, most
of it mutants).

| command | what it does |
|---|---|
| `make signoff` | the release run: every release's layouts, ECOs, sign-off runs, own checks and hand-off views, as timed steps side by side with one verdict |
| `make ci` | function checks with coverage and mutants of both levels and releases, the model's self-tests, the mutant and wrapper proofs, lane equivalence, targets, early sign-off and the own checks' tests on broken inputs |
| `make final-lane views-lane final-top` | synthesis, layout and GDS of the lane, its views, and the top on them |
| `make kit-update eco-lane views-lane-eco eco-top` | the kit update's ECO of each level |
| `make r11-sources r11-eco-lane r11-views-lane r11-top-gds` | release 1.1's patched copy, lane ECO, views and tile GDS |
| `make r12-sources r12-eco-lane r12-views-lane r12-eco-top` | release 1.2's patched copy and the ECO of both levels, with the lane's views and the tile GDS |
| `make r12-equiv-lane r12-equiv-top r12-wrapper-proofs r12-power` | release 1.2's equivalence, wrapper proofs and power by part |
| `signoff run signoff/NAME.toml` | the whole sign-off of one configuration, named in the releases table |
| `make r12-checks r12-checks-sim r12-checks-timing` (and the `eco-` and `r11-` forms) | macro places, banned cells, scan, reset, flat timing and IR of one set of layouts |
| `make handoff` | hand-off views of both levels for each release |

Build results go to `build/`, which may be a link to a cache folder. Nothing under it is
committed. A stage is redone when the content of its inputs changes, not their dates.
