# Betio-CAP

Betio-CAP is the capture tile of a SAN protocol analyzer. It takes both directions of two
32GFC links as four streams of 40-bit PMA words, decodes the RS(528,514) FEC, reverses the
256b/257b transcoding and the scrambler, delineates FC frames, checks their CRC and builds one
256-bit record per frame, stamped from the chip's 64-bit time bus. The top merges the four
record streams in timestamp order, looks every frame up in an exchange tracker of 2,048 entries
and sends the records to the capture writer on a 256-bit valid/ready port. Filters and counters
sit behind an AXI4-Lite port. The kit is ASAP7 and the core clock is 1.0625 GHz (941.2 ps).

The design has two levels: the lane partition `betio_lane`, hardened once and placed four
times, and the top `betio_cap` with its own logic and eight tracker SRAMs. After sign-off, a
kit update (banned AOI, OAI and fractional-drive cells, 8% more capacitance on M1 to M7) is
closed by ECO on copies of both released databases. Release 1.1 then changes the lane by a
functional ECO on the kit update's database, so that a codeword whose error list comes late,
after a long PHY pause, leaves uncorrected and flagged instead of miscorrected.

![Routed top level](doc/betio_cap_routed.png)

*Routed top (`make final-top picture-top-routed`): four lanes along the south edge, the band of
top rows above them, the tracker SRAMs along the north edge and the east column.*

## Release 1.0

Release 1.0 is commit 7754667, whose `make signoff` from a clean checkout gave SIGNOFF PASS for
the released and the updated configurations (`runs/release_01.rst`). The figures in this README
come from the release run of commit 87397e9 (`runs/release_02.rst`), one `make signoff` from a
clean checkout beside the locked limits that rebuilt release 1.0, the kit update and release 1.1
and gave **SIGNOFF PASS for all six sign-off configurations**: `betio_lane` (28 checks),
`betio_cap` (29), `betio_lane_eco` (29), `betio_cap_eco` (30), `betio_lane_r11` (29) and
`betio_cap_r11` (30). Every one of the project's own checks passed in the same run, and all 38
steps took 1 h 45 min on this machine's 15 cores. Release 1.0's and the kit update's figures are
those of release run 01. Both levels are **signed off** on the released kit, under the kit update
and as release 1.1. `runs/signoff.csv` holds the recorded sign-off figures. Commits after 87397e9
change documents, run records and the figures' table, and make CI build the kit update's
extraction rules before release 1.1's function checks (fe7360e), which the release run does in
its own order.

Setup is read at the slow corner (SS, 0.63 V, 100 C) and hold at the fast corner (FF), with 5%
OCV, 30 ps of setup and 8 ps of hold uncertainty (70 and 48 ps between `clk` and `axi_clk`), on
sign-off's own extraction. Paths through the SRAMs rest on their typical-only views with a 10%
derate and are estimates.

| target (specification) | limit | measured | source |
|---|---|---|---|
| core clock, lane | 941.2 ps at SS | setup slack +100.7 ps (SS), hold +9.8 ps (FF) | sign-off `betio_lane` |
| core clock, top | 941.2 ps at SS | setup slack +80.0 ps (SS), hold +5.6 ps (FF) | sign-off `betio_cap` |
| flat timing across the hierarchy | slack at least 0 | setup +80.0 ps (func SS), hold +0.04 ps (func FF, a time-bus input against the flat design's mean clock), every mode and corner met | `make flat-timing` |
| wire-bound trees at sign-off | +60 ps | syndrome +147.9, Chien +100.9, tracker compare +169.0 (hit vector) and +206.2 (registered words) ps | `make flat-timing` |
| +8% wire capacitance on M1 to M7 | slack at least 0 | lane +96.9 ps, top +69.3 ps | `make cap-margin-lane cap-margin-top` |
| lane outline | 1.5 tall:wide, 52% utilization, at most 9,100 um² | 77.76 x 116.64 um (9,069.9 um²) | `make targets-lane-final`, sign-off `goals` |
| top outline | 2:1, channels at most 12 um, at most 102,000 um² | 451.44 x 225.72 um (101,899 um²), channels 10.8 um | `make targets-top-final`, sign-off `goals` |
| routing layers | lane M1–M6; top M1–M7, M8 and M9 power only | as set; sign-off `routing` passes at both levels | sign-off |
| global-route overflow, top | none | 0 | top layout |
| SLVT share | at most 25% per level | lane 1.2%, top 9.1% of final cells | `make targets-*-final` |
| south pin order | PHY lanes 0 to 3, time bus, records | in order at both levels | `make targets-*-final` |
| scan | 4 chains per lane, 4 at the top (one on `axi_clk`), shift at 200 MHz | 20 chains shift a pattern through in simulation of both final netlists; `scan_en` timed in shift (setup +2.7 ns, hold +62.8 ps at the top) | `make checks-sim-layouts`, sign-off |
| static IR drop | 1% lane + 2% top, 3% together | lane 0.53%; top 0.94% (VDD) and 1.14% (VSS); together 1.47% and 1.63% | sign-off `ir`, `make ir-total` |
| no control output unknown after reset | four-state simulation | RTL and final netlists of both levels pass | `make reset-xcheck-lane reset-xcheck-top checks-sim-layouts` |
| decoder rate | at most 176 cycles a codeword | 176 | lane bench `burst` |
| sustained capture | `records` at least 1,000, `records_lost` 0 | 2,605 and 0 | top bench `workload` |
| tracker rate | `lookup_cycles` at most 2.0 | 2.00 | top bench `workload` |
| mutants | 85% of 30, 70% of 20 in control | lane 30 of 30 and 19 of 20, top 28 of 30 and 18 of 20 | sign-off `mutants` |
| coverage | 90% of lines and branches | lane 94.9% and 97.9%, top 96.4% and 98.2% | sign-off `coverage` |
| size | lane about 24,000 cells, top about 14,000 own | lane 21,461 synthesized; top 25,935 own synthesized, the difference being the merge's, output queue's, tracker's and counters' storage (specification, "Size") | sign-off `size` |
| power on the workload | none set | lane 31.2 mW; top 186.5 mW with the four lanes | sign-off `power` |
| hold buffers at the top | hundreds | 645 (287 after the tree, 353 at global route, 5 on the routed layout) | top layout |

The kit update's ECO, from the same run:

| figure | lane | top |
|---|---|---|
| banned instances found and replaced | 4 (AOI211x1) | 21 (19 AOI211x1, 2 AOI221x1) |
| cells added, removed, resized, moved | 8, 4, 0, 0 | 42, 21, 0, 0 |
| largest net, released to updated rules | 0.0180 to 0.0195 pF (x1.080) | 0.0193 to 0.0209 pF (x1.080) |
| setup at SS, before and after the update | +100.7 to +96.9 ps | +80.0 to +69.3 ps |
| hold at FF, before and after the update | +9.8 to +9.8 ps | +5.6 to +5.8 ps |
| outline, ports, pin shapes and order | unchanged (sign-off `frozen`) | unchanged (sign-off `frozen`) |
| SRAM and lane places | unchanged (`scripts/macro_placement`) | unchanged |
| banned instances left | 0 | 0 |
| equivalence | sign-off `equiv` and `rtl`; `make equiv-lane-eco` | sign-off `equiv` and `rtl` |

Flat timing of the updated tile gives setup +69.3 ps and hold +3.0 ps, every wire-bound tree keeps
more than 60 ps, and the IR sum is 1.63%. The scan shift and four-state reset simulations pass on
both updated netlists.

## Release 1.1

Release 1.1 closes the late error list as a functional ECO on the kit update's lane. A loss of
signal or a PHY retrain can stop `phy_valid` anywhere, and a pause inside a codeword, or one
just before it with a burst after it, delays the codeword's error list past the read of its
first word. Releases 1.0 and the kit update then release that word with no list active, with
the previous codeword's entries still live, and load the late list in the middle of the
read-out, so a codeword without errors can leave miscorrected and unflagged. Release 1.1
releases such a codeword uncorrected and flagged uncorrectable, drops its own list when it
arrives, and corrects every later codeword as before (specification, "Late error lists").
The top and the register map do not change.

The RTL and bench changes are patches in `eco/r11`, which `make r11-sources` applies to a
copy, and the released RTL, benches and scripts stay as they are. `eco/r11_lane.tcl` edits a
copy of the kit update's routed lane by query: 15 gates and one scan flop, placed next to the
logic that they join with every other cell locked, the changed nets rerouted, and the result
extracted and repaired under the kit update's rules. The top's netlist and layout are the kit
update's, signed off again on the new lane's views, GDS and run.

The figures below come from release run 02. The kit update's column is the start of the ECO.

| figure | lane | top |
|---|---|---|
| cells added, removed, resized, moved (by name, as sign-off counts) | 24, 8, 0, 0: 15 gates and 1 scan flop, and the 8 list flags renamed in place to their names in the patched RTL's synthesis | 0, 0, 0, 0 |
| setup at SS, kit update to release 1.1 | +96.9 to +89.7 ps (the new word-0 decode into the list gating) | +69.3 to +69.3 ps |
| hold at FF, kit update to release 1.1 | +9.8 to +9.8 ps | +5.8 to +5.8 ps |
| equivalence | ECO netlist equal to the patched RTL (sign-off `equiv` and `rtl`; `make r11-equiv-lane`, 9 s), and different from the released RTL from reset (`stat_symbols_corrected[0]` after 10 cycles, 19 s) | sign-off `equiv` and `rtl` |
| frozen against the kit update | ports, pin shapes, pin order and outline unchanged | the same, and netlist and placement unchanged |
| scan | chain 1 of each lane grows from 1,202 to 1,203 flops; all 20 chains of the tile shift in simulation | unchanged |
| SRAM and lane places, banned cells | unchanged, none (`make r11-checks`) | unchanged, none |
| flat timing of the tile, IR sum | setup +69.3 ps, hold +3.0 ps; 1.628% | |
| power on the workload | 31.3 mW | 186.6 mW |
| tile GDS | | merged on the new lane, 177 double cell definitions folded, flat XOR empty |

The three new bench cases (`lane_pause`, `lane_pause_long` and `top_workload_pause`) fail on
the released RTL (9, 11 and 1 assertions, with wrong counters and records, and 16 records lost
at the top) and pass on the patched copy (`make r11-cases-released r11-cases`,
`runs/r11_cases_01.rst`). The top's sustained run pauses lane 0 for 100 cycles inside a
codeword and gives `records` 2,613, `records_lost` 0 and `lookup_cycles` 2.00.

## What is closed and what is open

Closed:

* RTL of both levels at full size, frozen at d2e8205, with the reference model, the Murphi
  models (`make model`) and the review table (`doc/design_review.rst`: R1 to R21 for the
  plan, E1 to E4 for the ECO).
* Both levels routed to GDS and signed off, on the released kit and under the kit update, in
  one run on one commit. Global routing of the top has no overflow: the tracker banks, the
  merge and the time-bus registers stand in placement regions of the plan, which cut the nets
  across the band's east end from 673 to 462 (`runs/top_route_02.rst`).
* The top's hold buffers fell from 2,197 to 645, mostly by keeping each scan chain's flops of
  one clock gate together (scan links across clock gates 1,755 to 19).
* `scan_en` is timed in the shift mode at both levels with the 1.0 ns shift budget, so shift,
  capture and the enable trees are signed off at 200 MHz (`runs/scan_enable_01.rst`).
* The kit update is applied by script at build time, and each banned instance is replaced in
  place with every other cell locked. Outlines, pins and the places of every SRAM and lane are
  those of the released layouts.
* The project's own checks, each seen to fail on a broken input, on the released and the
  updated layouts: scan shift simulation of all 20 chains, four-state reset simulation of the
  RTL and of both final netlists, AXI handshakes against the core reset, flat timing, the
  +8% capacitance run, the IR sum, the targets, macro places and banned cells.
* Hand-off views of both levels for the released kit, the kit update and release 1.1
  (`make handoff`, listed in `doc/integration.rst`).
* Release 1.1: a codeword whose error list comes late, after a PHY pause anywhere, leaves
  uncorrected and flagged and counts once as uncorrectable, and every later codeword is
  corrected as before. The change is a functional ECO of 15 gates and one scan flop on the
  kit update's lane, found by query with every other cell locked, proved equal to the patched
  RTL and shown different from the released one, and signed off at both levels. The new
  cases fail on the released RTL and pass on the patched copy, and mutants and coverage keep
  their bars on it (lane 30 of 30 and 19 of 20, 94.9% and 97.9%; top 28 of 30 and 18 of 20).
* After reset `stat_symbols_corrected` is 0 in release 1.1, because the count is gated by
  an active list.
* Each tile GDS, released, updated and handed off, defines every cell once. The flow's GDS
  merge stacks the lane's copy of 171 standard cells and 5 vias on the tile's own, and
  `scripts/gds_merge` folds them after checking that the copies are equal and that the
  flattened layout is unchanged (`runs/gds_merge_01.rst`).
* Every mutant survivor of the draws at RTL freeze is answered: the lane's extra read of an
  idle SRAM half and the top's clock gate test pin are proved invisible at their units'
  outputs, the transcoder's block load (top 100) and the Chien unit's `root_take` reset
  (top 107) are proved by harnesses of both copies with the invariants that the specification
  states (23 s and 35 s, `runs/mutant_proofs_02.rst`), and the top's carry into a counter's
  bit 31 is checked against a plain adder from every count (`make mutant-proofs`, in CI).
* `make ci` passes in a fresh clone with an empty HOME: 17 steps in 11 min 40 s on commit
  fe7360e, four side by side on an otherwise idle machine, release 1.1's lane and top function
  checks among them (2 min 32 s and 10 min 42 s). The longest steps are the two top function
  checks (11 min each, most of it mutants).

Open:

* The top's setup slack fell from +98.6 to +80.0 ps with the placement regions: a tracker
  bank's registered word runs through the update logic in the middle gap to the output queue
  at the foot of the east column. Every wire-bound tree keeps more than 60 ps, and the update
  leaves +69.3 ps.
* The top still adds 645 hold buffers. Most are short band wires from each lane's record
  pins into their band register at the fast corner (183), scan links behind one clock gate
  (124), the time-bus inputs (67, about one a bit, because the tree is balanced at SS only)
  and the 23 scan-in ports.
* Release 1.0 and the kit update take only the PHY's own pattern. A pause inside a codeword,
  or one between codewords with a burst after it (20 cycles on the burst pattern stretched a
  codeword to 209 cycles), makes a list late there, which an assertion reports and which can
  miscorrect a codeword unflagged. Release 1.1 closes it, and a chip should take release 1.1.
* In release 1.1 a pause of about 250 cycles or more also restarts the descrambler: the rest
  of the codeword in flight and the next codeword's first 257b block are discarded, and a frame
  cut there ends at the next terminate block with a failing CRC or is aborted (specification,
  "Late error lists"). Late-list behaviour is modelled for the 15-element key-equation build
  only, and the new cases run at gate level only inside sign-off's `gatesim`.
* In one extra draw of lane mutants (`--seed 3`), `~waiting_valid` stuck at 1 in
  `load_incoming` survived. It needs a list to arrive at a last read while another waits,
  which no input can cause by the argument in `runs/r11_cases_01.rst`, but that is not proved.
  The default draw passes its bars.
* Release 1.1 renames the eight list flags of `rs_correct` in the netlist, so sign-off counts
  them as 8 cells removed and 8 added. The tile's DEF of release 1.1 is written again from the
  kit update's database, because sign-off takes no frozen start that is byte for byte the
  final file, and its `frozen` check then finds the tile unchanged.
* DRC is judged on the windows that sign-off draws (a fifth of the top's), and LVS traces
  metal to the cells' pins only, because the kit has no LVS deck.
* The feed points assume 16 um bump pads on a 50 um grid per rail; the chip's bump map was
  not at hand. The lanes' power counts in the top's IR drop as the 31.2 mW of the lane's own
  run, and the lane's own drop is added by `make ir-total`.
* In release 1.0 and the kit update `stat_symbols_corrected` is unknown for about 2,000
  cycles after reset; it is defined only while `stat_cw_corrected` is high, where it is known. In the netlist reset simulation the
  scan outputs are reported but not judged: with `scan_en` low they show a chain's last flop,
  a data register without reset.
* The ECO's replacements for banned cells that neither level holds (AOI222, the 3xx cells,
  A2O1A1O1I and others) are checked against the Liberty functions by hand only. The top ECO
  configuration's goals are the counts of this release and must be taken again from
  `build/eco/betio_cap/reports/eco_summary.txt` after any new release of the top, as release
  1.1's lane goals from `build/r11/betio_lane/reports/eco_summary.txt`.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It needs the sign-off command
`signoff` (installed on the machine, read `signoff help`), the OpenROAD flow scripts in
`$FLOW_HOME`, Verilator, Yosys and Python 3. The synthesis, layout, simulation and
equivalence tools and the step each runs are listed in [tools/README.rst](tools/README.rst).

| command | what it does |
|---|---|
| `make signoff` | the release run: both levels to GDS, the kit update and both ECOs, release 1.1's ECO, the six sign-off runs, every own check and the hand-off views, as timed steps side by side with one verdict (1 h 45 min here, about 3 h 15 min where the top's sign-off takes 50 minutes) |
| `make ci` | function checks with coverage and mutants of both levels, released and as release 1.1's patched copy, the model's self-tests and the mutant proofs, both levels placed, equivalence of the lane, targets checks, early sign-off of both levels, and the own checks' tests on broken inputs |
| `make final-lane`, `make views-lane`, `make final-top` | synthesis, layout and GDS of the lane, its views (one corner a session), and the top on them |
| `make kit-update`, `make eco-lane views-lane-eco eco-top` | the kit update under `build/kit_update/`, and the ECO of each level on a copy of its released database |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode and the pin order of both levels and both kits |
| `make gds-merge-top`, `make gds-merge-eco-top` | the tile's GDS written again with each cell once, with its counts; `final-top` and `eco-top` run them |
| `make r11-sources`, `make r11-eco-lane r11-views-lane r11-top-gds`, `make r11-equiv-lane` | release 1.1: the patched copy of the RTL and benches, the lane's ECO on the kit update's database with its views and the tile GDS, and its equivalence with the patched and the released RTL |
| `make r11-cases r11-cases-released`, `make r11-checks r11-checks-sim r11-checks-timing` | the late-list cases on the patched and the released RTL; macro places, banned cells, scan, reset, flat timing and IR on release 1.1's layouts |
| `signoff run signoff/NAME.toml` | the whole sign-off of one configuration: `betio_lane`, `betio_cap`, `betio_lane_eco`, `betio_cap_eco`, `betio_lane_r11`, `betio_cap_r11`, in that order |
| `make checks-sim`, `make eco-checks-sim` | scan shift and four-state reset simulations, AXI handshakes against the core reset |
| `make flat-timing cap-margin-lane cap-margin-top ir-total`, `make eco-checks-timing` | flat timing across the hierarchy, setup with 8% more wire capacitance, lane and top IR drop together |
| `make targets-lane-final targets-top-final`, `make eco-checks` | outline, channels, pins, scan, layers and SLVT share; macro places and banned cells after the ECO |
| `make equiv-lane`, `make equiv-lane-eco` | equivalence of the lane's netlists with the RTL |
| `make mutant-proofs` | the proofs for mutants that no port shows (`mutant-proofs-open` for the first attempts at 100 and 107, which find no answer) |
| `make model` | the Murphi models of the exchange messages and of the merge feeding the tracker (needs the `rumur` package; not in CI) |
| `python3 model/gen_cases.py --out tests/cases` | regenerates the benches' cases from the reference model |

Build results go to `build/`, which may be a link to a cache folder. Nothing under it is
committed. A stage is redone when the content of its inputs changes, not their dates.

## Where things are

| folder | content |
|---|---|
| `rtl/` | SystemVerilog: `lane/`, `top/` and the SRAM, clock-gate and synchronizer wrappers in `common/` |
| `sim/macros/` | simulation models of the kit's SRAM macros |
| `tb/` | the self-checking lane and top testbenches |
| `model/`, `tests/cases/` | the Python reference model and the cases it generates |
| `formal/` | Murphi models |
| `constraints/` | SDC of each level and mode |
| `flow/` | layout settings and scripts of each level |
| `eco/` | the kit update's ECO session, and release 1.1's patches (`eco/r11`) and ECO session |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `designs/`, `signoff/` | design descriptions and sign-off configurations (released, kit update and release 1.1), with the locked limits |
| `scripts/`, `mk/`, `tests/checks/` | the project's own checks, the kit update, the hand-off writers, the release run, their make targets and their tests |
| `runs/` | run records and the table of runs |
