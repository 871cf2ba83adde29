# Betio-CAP

Betio-CAP is the capture tile of a SAN protocol analyzer. It takes both directions of two
32GFC links as four streams of 40-bit PMA words, decodes the RS(528,514) FEC, reverses the
256b/257b transcoding and the scrambler, delineates FC frames, checks their CRC and builds one
256-bit record per frame, stamped from the chip's 64-bit time bus. The top merges the four
record streams in timestamp order, looks every frame up in an exchange tracker of 2,048 entries
and sends the records to the capture writer on a 256-bit valid/ready port. Filters and counters
sit behind an AXI4-Lite port. The kit is ASAP7 and the core clock is 1.0625 GHz (941.2 ps).

The design has two levels: the lane partition `betio_lane`, hardened once and placed four
times, and the top `betio_cap` with its own logic and eight tracker SRAMs.

![Routed top level](doc/betio_cap_routed.png)

*Routed top (`make final-top picture-top-routed`): four lanes along the south edge, the band of
top rows above them, the tracker SRAMs along the north edge and the east column.*

## Targets and results

Both levels are routed to GDS and have a whole sign-off run each, and both are **signed
off**. The lane `betio_lane`: SIGNOFF PASS, 28 checks, on commit da88583 (its RTL of 15424cf,
whose netlist is byte-identical to that of its layout from cb73762; `runs/lane_route_03.rst`).
The top `betio_cap`: SIGNOFF PASS, 29 checks, on commit cf7e31e with the layout of 2d4759f
(`runs/top_signoff_03.rst`), its `levels` check passing against the lane's run. Both runs wrote
their figures to `runs/signoff.csv`. The RTL froze at commit d2e8205 (see the specification);
the one later RTL change, commit 15424cf, only arms the lane's assertions and leaves the lane
netlist byte-identical. The figures below come from those commits.

Figures come from the whole sign-off runs at the slow corner (SS, 0.63 V, 100 C) for setup and
the fast corner (FF) for hold, with 5% OCV, 30 ps of setup and 8 ps of hold uncertainty (70 and
48 ps between `clk` and `axi_clk`), on sign-off's own extraction. Paths through the SRAMs rest on
their typical-only views with a 10% derate and are estimates.

| target (specification) | limit | measured | source |
|---|---|---|---|
| core clock, lane | 941.2 ps at SS | setup slack +100.7 ps (SS), hold +9.8 ps (FF) | `lane_route_03` |
| core clock, top | 941.2 ps at SS | setup slack +98.6 ps (SS), hold +5.3 ps (FF) | `top_signoff_03` |
| flat timing across the hierarchy | slack at least 0 | setup +98.6 ps (func SS), hold +5.3 ps (func FF), every mode and corner met | `flat_timing_01` |
| wire-bound trees at sign-off | +60 ps | syndrome +147.9, Chien +100.9, tracker compare +153.6 (hit vector) and +219.2 (registered words) ps | `cap_margin_01`, `flat_timing_01` |
| +8% wire capacitance on M1 to M7 (kit update) | slack at least 0 | lane +96.9 ps (syndrome +140.6, Chien +96.9); top +96.3 ps (tracker compare +146.7 and +196.6) | `cap_margin_01` |
| lane outline | 1.5 tall:wide, 52% utilization | 77.76 x 116.64 um (1.50), 53.3% on the final layout | `make targets-lane-final` |
| top outline | 2:1, channels at most 12 um | 451.44 x 225.72 um (2.00), channels 10.8 um | `make targets-top-final` |
| routing layers | lane M1–M6; top M1–M7, M8 and M9 power only | as set; sign-off `routing` passes at both levels | sign-off |
| SLVT share | at most 25% per level | lane 1.2%, top 7.6% of final cells | `make targets-*-final` |
| south pin order | PHY lanes 0 to 3, time bus, records | in order at both levels | `make targets-*-final` |
| scan | 4 chains per lane, 4 at the top (one on `axi_clk`) | 20 chains, every one shifts a pattern through in simulation of the final netlists | `make scan-flush-top scan-flush-lane` |
| static IR drop | 1% lane + 2% top, 3% together | lane 0.53%; top 0.94% (VDD) and 1.14% (VSS); together 1.47% and 1.63% | sign-off `ir`, `make ir-total` |
| no control output unknown after reset | four-state simulation | both levels pass | `make reset-xcheck-lane reset-xcheck-top` |
| decoder rate | at most 176 cycles a codeword | 176 | lane bench `burst` |
| sustained capture | `records` at least 1,000, `records_lost` 0 | 2,605 and 0 | top bench `workload` |
| tracker rate | `lookup_cycles` at most 2.0 | 2.00 | top bench `workload` |
| mutants | 26 of 30, 14 of 20 in control | pass at both levels | sign-off `mutants` |
| coverage | 90% of lines and branches | lane 94.8% and 97.8%, top 96.4% and 98.2% | sign-off `coverage`, in CI since freeze |
| size | lane about 24,000 cells, top about 14,000 own | lane 21,461 synthesized, top 25,935 own synthesized | sign-off `size` |
| power on the workload | none set | lane 31.2 mW; top 186.4 mW with the four lanes | sign-off `power` |

## What is closed and what is open

Closed:

* RTL of both levels at full size, frozen at d2e8205, with the reference model, the Murphi
  models (`make model`) and the review table (`doc/design_review.rst`, R1 to R21). The second
  reading of the plan (R16 to R21) brought two fixes, the AXI port stopping before the core
  enters reset and the 40 ps bound on the skew between `clk` and `axi_clk`, and directed runs
  for the four cases that already held.
* The lane: routed, GDS, SIGNOFF PASS, with its figures recorded.
* The top: clock tree with the floorplan's own settings on the routed lane's views, routing
  with no router violation, hold repair on the routed layout, GDS, and a whole sign-off run
  (SIGNOFF PASS, figures recorded in `runs/signoff.csv`).
* The project's own checks on the final layouts, each seen to fail on a broken input: scan
  shift simulation, four-state reset simulation, AXI handshakes against the core reset, flat
  timing, the +8% capacitance run, the IR sum and the targets check.

Open:

* Global routing of the top ends with 7 tracks of overflow (70 in `top_route_01`) around the
  band's east end, where about 820 wires cross a band sized for 336; detailed routing still
  finishes clean, but the band's height was not revisited.
* The top's hold repair adds 2,197 buffers (1,020 at the tree, 1,107 at global route, 70 on the
  routed layout) for scan-in ports, time-bus inputs and scan links behind different clock
  gates, against the hundreds aimed for.
* The top's own synthesized cells are 25,935 against the 14,000 estimate. The worst setup path
  of the top is a register counter's carry chain, slower since the core reset passes a gate.
* DRC was judged on 212 of the top's 1,058 windows and 36 of the lane's 96, as sign-off draws
  them. LVS traces metal to the cells' pins only, because the kit has no LVS deck.
* The feed points assume 16 um bump pads on a 50 um grid per rail; the chip's bump map was not
  at hand. With one point per bump the first grid read 2.72% and 2.97% (`top_signoff_01`).
* The lanes' power counts in the top's IR drop as the 31.2 mW of the lane's own run, spread by
  sign-off as it spreads a macro's; the lane's own drop (0.53%) is added by `make ir-total`.
* Mutant survivors: a clock gate's test pin, an extra read of an idle SRAM half, a carry into a
  counter's high bit, and control mutants in the descrambler, transcoder and Chien unit that
  are probably invisible at the ports but not proved.
* `stat_symbols_corrected` is unknown for about 2,000 cycles after reset; it is defined only
  while `stat_cw_corrected` is high, where it is known.
* The hand-off views (routed abstracts and timing models of the top, SPEF, the pin-order file)
  and the kit-update ECO are not built yet.

`make ci` passed in a fresh clone with an empty HOME on commit 4202569, 14 steps in 27 min 48
s. Later commits change documents, run records and the routed picture's width only.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It needs the sign-off command
`signoff` (installed on the machine, read `signoff help`), the OpenROAD flow scripts in
`$FLOW_HOME`, Verilator and Python 3. The synthesis, layout, simulation and equivalence tools
and the step each runs are listed in [tools/README.rst](tools/README.rst).

| command | what it does |
|---|---|
| `make ci` | function checks with coverage and mutants of both levels, the model's self-tests, both levels placed, equivalence of the lane, targets checks, early sign-off of both levels, and the own checks' tests on broken inputs |
| `make final-lane` | synthesis, layout and GDS of the lane |
| `make views-lane` | the routed lane's abstract and timing views, one corner a session (`views-lane-placed` for a placed lane) |
| `make final-top` | synthesis, layout and GDS of the top on the routed lane's views |
| `make supply-points-top` | the top's feed points under the bumps, for the sign-off configuration's `[power]` table |
| `signoff run signoff/betio_lane.toml`, then `signoff/betio_cap.toml` | the whole sign-off of each level, the lane first |
| `make checks-sim` | scan shift simulation of both levels' final netlists, four-state reset simulation, AXI handshakes against the core reset |
| `make flat-timing`, `make cap-margin-lane cap-margin-top`, `make ir-total` | flat timing across the hierarchy, setup with 8% more wire capacitance, lane and top IR drop together (read the sign-off runs under `build/signoff/`) |
| `make targets-lane-final targets-top-final` | outline, channels, pins, scan, layers and SLVT share of the final layouts |
| `make equiv-lane` | equivalence of the synthesized and placed lane netlists with the RTL |
| `make model` | the Murphi models of the exchange messages and of the merge feeding the tracker (needs the `rumur` package; not in CI) |
| `python3 model/gen_cases.py --out tests/cases` | regenerates the benches' cases from the reference model |

Build results go to `build/`, which may be a link to a cache folder. Nothing under it is
committed.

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
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `designs/`, `signoff/` | design descriptions and sign-off configurations, with the locked limits |
| `scripts/`, `mk/`, `tests/checks/` | the project's own checks (targets, scan shift, reset, flat timing, capacitance margin, IR sum), their make targets and their tests |
| `doc/` | specification, interface, integration notes and the review table |
| `runs/` | the run table and run records |
