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
is closed by ECO on copies of both databases, and release 1.1 changes the lane by a functional
ECO on the kit update's database, so that a codeword whose error list comes late after a PHY
pause leaves uncorrected and flagged. The detail of each release is in
[doc/releases.rst](doc/releases.rst).

![Routed top level](doc/betio_cap_routed.png)

*Routed tile of release 1.1 (`make r11-picture-top`): the four lanes along the south edge, the
top's own logic above and east of them, and the eight tracker SRAMs, two for each way, along
the east half of the north edge.*

## Releases

The verdicts come from release run 02, one `make signoff` from a clean checkout of commit
87397e9 that rebuilt every release below in 38 steps and 1 h 45 min on this machine's 15
cores. Every one of the project's own checks passed in the same run. `runs/signoff.csv` holds
the recorded sign-off figures.

| release | commit | release run | configurations and verdicts (checks passed) |
|---|---|---|---|
| 1.0 | 7754667 | `runs/release_01.rst`, `runs/release_02.rst` | `betio_lane` SIGNOFF PASS (28), `betio_cap` SIGNOFF PASS (29) |
| kit update | 7754667 | `runs/release_01.rst`, `runs/release_02.rst` | `betio_lane_eco` SIGNOFF PASS (29), `betio_cap_eco` SIGNOFF PASS (30) |
| 1.1 | 87397e9 | `runs/release_02.rst` | `betio_lane_r11` SIGNOFF PASS (29), `betio_cap_r11` SIGNOFF PASS (30) |

## Targets

The table gives release 1.0's figures on the released kit from release run 02. Setup is read at
the slow corner (SS, 0.63 V, 100 C) and hold at the fast corner (FF), with 5% OCV, 30 ps of setup
and 8 ps of hold uncertainty (70 and 48 ps between `clk` and `axi_clk`), on sign-off's own
extraction. Paths through the SRAMs rest on their typical-only views with a 10% derate and are
estimates. The kit update's and release 1.1's figures are in [doc/releases.rst](doc/releases.rst).

| target (specification) | limit | measured | source |
|---|---|---|---|
| core clock, lane | 941.2 ps at SS | setup +100.7 ps (SS), hold +9.8 ps (FF) | sign-off `betio_lane` |
| core clock, top | 941.2 ps at SS | setup +80.0 ps (SS), hold +5.6 ps (FF) | sign-off `betio_cap` |
| flat timing across the hierarchy | slack at least 0 | setup +80.0 ps (func SS), hold +0.04 ps (func FF, a time-bus input against the flat design's mean clock), every mode and corner met | `make flat-timing` |
| wire-bound trees at sign-off | +60 ps | syndrome +147.9, Chien +100.9, tracker compare +169.0 (hit vector) and +206.2 (registered words) ps | `make flat-timing` |
| +8% wire capacitance on M1 to M7 | slack at least 0 | lane +96.9 ps, top +69.3 ps | `make cap-margin-lane cap-margin-top` |
| lane outline | 1.5 tall:wide, 52% utilization, at most 9,100 um² | 77.76 x 116.64 um (9,069.9 um²) | `make targets-lane-final`, sign-off `goals` |
| top outline | 2:1, channels at most 12 um, at most 102,000 um² | 451.44 x 225.72 um (101,899 um²), channels 10.8 um | `make targets-top-final`, sign-off `goals` |
| routing layers | lane M1–M6, top M1–M7 with M8 and M9 for power only | as set, sign-off `routing` passes at both levels | sign-off |
| global-route overflow, top | none | 0 | top layout |
| SLVT share | at most 25% per level | lane 1.2%, top 9.1% of final cells | `make targets-*-final` |
| south pin order | PHY lanes 0 to 3, time bus, records | in order at both levels | `make targets-*-final` |
| scan | 4 chains per lane, 4 at the top (one on `axi_clk`), shift at 200 MHz | all 20 chains shift in simulation of both final netlists, `scan_en` timed in shift (setup +2.7 ns, hold +62.8 ps at the top) | `make checks-sim-layouts`, sign-off |
| static IR drop | 1% lane + 2% top, 3% together | lane 0.53%, top 0.94% (VDD) and 1.14% (VSS), together 1.47% and 1.63% | sign-off `ir`, `make ir-total` |
| no control output unknown after reset | four-state simulation | RTL and final netlists of both levels pass | `make reset-xcheck-lane reset-xcheck-top checks-sim-layouts` |
| decoder rate | at most 176 cycles a codeword | 176 | lane bench `burst` |
| sustained capture | `records` at least 1,000, `records_lost` 0 | 2,605 and 0 | top bench `workload` |
| tracker rate | `lookup_cycles` at most 2.0 | 2.00 | top bench `workload` |
| mutants | 85% of 30, 70% of 20 in control | lane 30 of 30 and 19 of 20, top 28 of 30 and 18 of 20 | sign-off `mutants` |
| coverage | 90% of lines and branches | lane 94.9% and 97.9%, top 96.4% and 98.2% | sign-off `coverage` |
| size | lane about 24,000 cells, top about 14,000 own | lane 21,461 synthesized, top 25,935 own synthesized, the difference being the storage of the merge, output queue, tracker and counters (specification, "Size") | sign-off `size` |
| power on the workload | none set | lane 31.2 mW, top 186.5 mW with the four lanes | sign-off `power` |
| hold buffers at the top | hundreds | 645 (287 after the tree, 353 at global route, 5 on the routed layout) | top layout |

## What is closed and what is open

Closed:

* Both levels are routed to GDS and signed off on the released kit, under the kit update and as
  release 1.1, in one run on one commit, with the project's own checks on each set of layouts,
  each check seen to fail on a broken input. Hand-off views of all three are written by
  `make handoff` (`doc/integration.rst`).
* Release 1.1 leaves a codeword with a late error list uncorrected and flagged. Its ECO is proved
  equal to the patched RTL and shown different from the released one, and the new cases fail on
  the released RTL and pass on the patched copy.
* Every tile GDS defines each cell once (`runs/gds_merge_01.rst`).
* Every mutant survivor of the draws at RTL freeze is answered by a proof (`make mutant-proofs`,
  `runs/mutant_proofs_02.rst`).

Open:

* The top's setup slack fell from +98.6 to +80.0 ps with the placement regions, on a tracker
  bank's registered word into the output queue. Every wire-bound tree keeps more than 60 ps.
* The top adds 645 hold buffers: band wires from the lanes' record pins (183), scan links behind
  one clock gate (124), the time-bus inputs (67, because the tree is balanced at SS only) and
  the 23 scan-in ports.
* Release 1.0 and the kit update can miscorrect a codeword unflagged after a PHY pause, so a chip
  should take release 1.1. In release 1.1 a pause of about 250 cycles or more restarts the
  descrambler and loses the rest of a codeword. Late lists are modelled for the 15-element
  build only and run at gate level only in sign-off's `gatesim` (doc/releases.rst, "Late lists
  in each release").
* One extra draw of lane mutants (`--seed 3`) leaves `~waiting_valid` stuck at 1 in
  `load_incoming`, argued unreachable but not proved.
* Release 1.1's eight renamed list flags count as 8 cells removed and 8 added, and its tile DEF
  is written again from the kit update's database for the `frozen` check.
* DRC is judged on the windows that sign-off draws (a fifth of the top's), and LVS traces metal
  to the cells' pins only, because the kit has no LVS deck.
* The feed points assume 16 um bump pads on a 50 um grid per rail, because the chip's bump map
  was not at hand. The lanes count in the top's IR drop at the 31.2 mW of the lane's own run.
* In release 1.0 and the kit update `stat_symbols_corrected` is unknown for about 2,000 cycles
  after reset. The netlist reset simulation reports the scan outputs but does not judge them.
* The ECO's replacements for banned cells that neither level holds are checked against the
  Liberty functions by hand only, and the ECO configurations' goals must be taken again after
  any new release of their level (doc/releases.rst).

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It needs the sign-off command `signoff`
(installed on the machine, read `signoff help`), the OpenROAD flow scripts in `$FLOW_HOME`,
Verilator, Yosys and Python 3. The synthesis, layout, simulation and equivalence tools and the
step each runs are listed in [tools/README.rst](tools/README.rst). `make ci` passed in a fresh
clone with an empty HOME on commit fe7360e, 17 steps in 11 min 40 s, four side by side, with
release 1.1's lane and top function checks taking 2 min 32 s and 10 min 42 s. The longest steps
are the two top function checks (11 min each, most of it mutants).

| command | what it does |
|---|---|
| `make signoff` | the release run: every release's layouts, ECOs, sign-off runs, own checks and hand-off views, as timed steps side by side with one verdict |
| `make ci` | function checks with coverage and mutants of both levels and releases, the model's self-tests, the mutant proofs, lane equivalence, targets, early sign-off and the own checks' tests on broken inputs |
| `make final-lane views-lane final-top` | synthesis, layout and GDS of the lane, its views, and the top on them |
| `make kit-update eco-lane views-lane-eco eco-top` | the kit update and the ECO of each level on a copy of its released database |
| `make r11-sources r11-eco-lane r11-views-lane r11-top-gds` | release 1.1: the patched copy, the lane's ECO with its views, and the tile GDS |
| `make r11-cases r11-cases-released r11-equiv-lane` | release 1.1's late-list cases and equivalence |
| `signoff run signoff/NAME.toml` | the whole sign-off of one configuration, named in the releases table |
| `make checks-sim flat-timing ir-total`, `make eco-checks-sim eco-checks-timing`, `make r11-checks r11-checks-sim r11-checks-timing` | scan, reset, flat timing and IR checks of each set of layouts |
| `make handoff` | hand-off views of both levels for each release |
| `make targets-lane-final targets-top-final`, `make gds-merge-top` | outline, pins, scan, layers and SLVT share, and the tile GDS written again with each cell once |
| `make mutant-proofs`, `make model` | the mutant proofs (`mutant-proofs-open` for the first attempts), and the Murphi models (needs `rumur`, not in CI) |

Build results go to `build/`, which may be a link to a cache folder. Nothing under it is
committed. A stage is redone when the content of its inputs changes, not their dates.
