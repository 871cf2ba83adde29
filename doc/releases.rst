Betio-CAP releases
==================

Betio-CAP was signed off as release 1.0 on the released ASAP7 kit. The kit
update and releases 1.1 and 1.2 are ECOs on the databases of the release before
them, made by a script that finds its objects by query and locks every other
cell, so the outlines, pins and places of the SRAMs and lanes stay those of
release 1.0. Release 2.0 is a new layout of both levels from its RTL on the
updated kit. The RTL and bench changes of a release are patches under ``eco/``,
which make applies to a copy of the sources. The released RTL, benches and
scripts stay as they are.

Unless a table says otherwise, the figures of releases 1.0, the kit update and
1.1 below come from release run 02, one ``make signoff`` from a clean checkout
of commit 87397e9 (``runs/release_02.rst``), and release 1.2's from release run
03 on commit 78e5031 (``runs/release_03.rst``), which rebuilt all four, and
release 2.0's as first built from release run 04 (``runs/release_04.rst``) and
with its repair from release run 05 on commit 6166ca4
(``runs/release_05.rst``). Timing
is read as for the README's targets table: setup at SS, hold at FF, on
sign-off's own extraction.

Release 1.0
-----------

Release 1.0 is commit 7754667, with the RTL of both levels frozen at d2e8205.
Its ``make signoff`` from a clean checkout gave SIGNOFF PASS for ``betio_lane``
and ``betio_cap`` in release run 01 (``runs/release_01.rst``), and release run
02 rebuilt it with the same figures, which the table below gives. Setup is read
at the slow corner (SS, 0.63 V, 100 C) and hold at the fast corner (FF), with 5%
OCV, 30 ps of setup and 8 ps of hold uncertainty, on sign-off's own extraction.
``doc/design_review.rst`` holds the review table (R1 to R21 for the plan, E1 to
E4 for the ECO).

.. list-table::
   :header-rows: 1

   * - target (specification)
     - limit
     - measured
     - source
   * - core clock, lane
     - 941.2 ps at SS
     - setup +100.7 ps (SS), hold +9.8 ps (FF)
     - sign-off ``betio_lane``
   * - core clock, top
     - 941.2 ps at SS
     - setup +80.0 ps (SS), hold +5.6 ps (FF)
     - sign-off ``betio_cap``
   * - flat timing across the hierarchy
     - slack at least 0
     - setup +80.0 ps (func SS), hold +0.04 ps (func FF, a time-bus input against the flat design's mean clock), every mode and corner met
     - ``make flat-timing``
   * - wire-bound trees at sign-off
     - +60 ps
     - syndrome +147.9, Chien +100.9, tracker compare +169.0 (hit vector) and +206.2 (registered words) ps
     - ``make flat-timing``
   * - +8% wire capacitance on M1 to M7
     - slack at least 0
     - lane +96.9 ps, top +69.3 ps
     - ``make cap-margin-lane cap-margin-top``
   * - lane outline
     - 1.5 tall:wide, 52% utilization, at most 9,100 um²
     - 77.76 x 116.64 um (9,069.9 um²)
     - ``make targets-lane-final``, sign-off ``goals``
   * - top outline
     - 2:1, channels at most 12 um, at most 102,000 um²
     - 451.44 x 225.72 um (101,899 um²), channels 10.8 um
     - ``make targets-top-final``, sign-off ``goals``
   * - routing layers
     - lane M1–M6, top M1–M7 with M8 and M9 for power only
     - as set, sign-off ``routing`` passes at both levels
     - sign-off
   * - global-route overflow, top
     - none
     - 0
     - top layout
   * - SLVT share
     - at most 25% per level
     - lane 1.2%, top 9.1% of final cells
     - ``make targets-*-final``
   * - south pin order
     - PHY lanes 0 to 3, time bus, records
     - in order at both levels
     - ``make targets-*-final``
   * - scan
     - 4 chains per lane, 4 at the top (one on ``axi_clk``), shift at 200 MHz
     - all 20 chains shift in simulation of both final netlists, ``scan_en`` timed in shift (setup +2.7 ns, hold +62.8 ps at the top)
     - ``make checks-sim-layouts``, sign-off
   * - static IR drop
     - 1% lane + 2% top, 3% together
     - lane 0.53%, top 0.94% (VDD) and 1.14% (VSS), together 1.47% and 1.63%
     - sign-off ``ir``, ``make ir-total``
   * - no control output unknown after reset
     - four-state simulation
     - RTL and final netlists of both levels pass
     - ``make reset-xcheck-lane reset-xcheck-top checks-sim-layouts``
   * - decoder rate
     - at most 176 cycles a codeword
     - 176
     - lane bench ``burst``
   * - sustained capture
     - ``records`` at least 1,000, ``records_lost`` 0
     - 2,605 and 0
     - top bench ``workload``
   * - tracker rate
     - ``lookup_cycles`` at most 2.0
     - 2.00
     - top bench ``workload``
   * - mutants
     - 85% of 30, 70% of 20 in control
     - lane 30 of 30 and 19 of 20, top 28 of 30 and 18 of 20
     - sign-off ``mutants``
   * - coverage
     - 90% of lines and branches
     - lane 94.9% and 97.9%, top 96.4% and 98.2%
     - sign-off ``coverage``
   * - size
     - lane about 24,000 cells, top about 14,000 own
     - lane 21,461 synthesized, top 25,935 own synthesized, the difference being the storage of the merge, output queue, tracker and counters (specification, "Size")
     - sign-off ``size``
   * - power on the workload
     - none set
     - lane 31.2 mW, top 186.5 mW with the four lanes
     - sign-off ``power``
   * - hold buffers at the top
     - hundreds
     - 645 (287 after the tree, 353 at global route, 5 on the routed layout)
     - top layout

Global routing of the top has no overflow, because the tracker banks, the merge
and the time-bus registers stand in placement regions, which cut the nets
across the band's east end from 673 to 462 (``runs/top_route_02.rst``). The
top's hold buffers fell from 2,197 to 645, mostly by keeping each scan chain's
flops of one clock gate together, which cut the scan links across clock gates
from 1,755 to 19. ``scan_en`` is timed in the shift mode at both levels with
the 1.0 ns shift budget, so shift, capture and the enable trees are signed off
at 200 MHz (``runs/scan_enable_01.rst``).

The flow's GDS merge stacks the lane's copy of 171 standard cells and 5 vias on
the tile's own. ``scripts/gds_merge`` folds them after checking that the copies
are equal and that the flattened layout is unchanged, so every tile GDS,
released, updated and handed off, defines each cell once
(``runs/gds_merge_01.rst``).

Every mutant survivor of the draws at RTL freeze is answered. The lane's extra
read of an idle SRAM half and the top's clock gate test pin are proved
invisible at their units' outputs. The transcoder's block load (top 100) and
the Chien unit's ``root_take`` reset (top 107) are proved by harnesses of both
copies with the invariants that the specification states, in 23 s and 35 s
(``runs/mutant_proofs_02.rst``). The top's carry into a counter's bit 31 is
checked against a plain adder from every count (``make mutant-proofs``, in CI).

Kit update
----------

The kit update bans 87 cells of the kit's Liberty (the AOI and OAI cells with
three or more input groups, three compound cells and the inverters with a
fractional drive) and raises the capacitance of M1 to M7 by 8%
(specification, "Kit update"). ``make kit-update`` applies it at build time.
Both levels are closed again by ECO on copies of their released databases
(``eco/eco.tcl``, ``make eco-lane views-lane-eco eco-top``), which replaces each
banned instance in place with every other cell locked, reroutes the changed
nets and repairs timing against parasitics extracted with the updated rules.
Its configurations are ``betio_lane_eco`` and ``betio_cap_eco``, and the ECO
runs are recorded in ``runs/eco_lane_01.rst`` and ``runs/eco_top_01.rst``.
Release run 01 gave the same figures as release run 02.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top
   * - Banned instances found and replaced
     - 4 (AOI211x1)
     - 21 (19 AOI211x1, 2 AOI221x1)
   * - Cells added, removed, resized, moved
     - 8, 4, 0, 0
     - 42, 21, 0, 0
   * - Largest net, released to updated rules
     - 0.0180 to 0.0195 pF (x1.080)
     - 0.0193 to 0.0209 pF (x1.080)
   * - Setup at SS, released to updated
     - +100.7 to +96.9 ps
     - +80.0 to +69.3 ps
   * - Hold at FF, released to updated
     - +9.8 to +9.8 ps
     - +5.6 to +5.8 ps
   * - Outline, ports, pin shapes and order
     - unchanged (sign-off ``frozen``)
     - unchanged (sign-off ``frozen``)
   * - SRAM and lane places
     - unchanged (``scripts/macro_placement``)
     - unchanged
   * - Banned instances left
     - 0
     - 0
   * - Equivalence
     - sign-off ``equiv`` and ``rtl``, ``make equiv-lane-eco``
     - sign-off ``equiv`` and ``rtl``

Flat timing of the updated tile gives setup +69.3 ps and hold +3.0 ps, every
wire-bound tree keeps more than 60 ps, and the IR sum is 1.63%. The scan shift
and four-state reset simulations pass on both updated netlists.

The ECO's replacements for banned cells that neither level holds (AOI222, the
3xx cells, A2O1A1O1I and others) are checked against the Liberty functions by
hand only. The top ECO configuration's goals are the counts above and must be
taken again from ``build/eco/betio_cap/reports/eco_summary.txt`` after any new
release of the top.

Release 1.1
-----------

Release 1.1 closes the late error list as a functional ECO on the kit update's
lane. A loss of signal or a PHY retrain can stop ``phy_valid`` anywhere, and a
pause inside a codeword, or one just before it with a burst after it, delays
the codeword's error list past the read of its first word. Releases 1.0 and the
kit update then release that word with no list active, with the previous
codeword's entries still live, and load the late list in the middle of the
read-out, so a codeword without errors can leave miscorrected and unflagged.
Release 1.1 releases such a codeword uncorrected and flagged uncorrectable,
drops its own list when it arrives, and corrects every later codeword as before
(specification, "Late error lists"). The top and the register map do not
change.

The RTL and bench changes are patches in ``eco/r11``, which ``make
r11-sources`` applies to a copy. ``eco/r11_lane.tcl`` edits a copy of the kit
update's routed lane by query: 15 gates and one scan flop, placed next to the
logic that they join with every other cell locked, the changed nets rerouted,
and the result extracted and repaired under the kit update's rules
(``runs/r11_eco_lane_01.rst``). The top's netlist and layout are the kit
update's, signed off again on the new lane's views, GDS and run. Its
configurations are ``betio_lane_r11`` and ``betio_cap_r11``.

In the table, the kit update's figure is the start of the ECO.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top
   * - Cells added, removed, resized, moved (by name, as sign-off counts)
     - 24, 8, 0, 0: 15 gates and 1 scan flop, and the 8 list flags renamed in
       place to their names in the patched RTL's synthesis
     - 0, 0, 0, 0
   * - Setup at SS, kit update to release 1.1
     - +96.9 to +89.7 ps (the new word-0 decode into the list gating)
     - +69.3 to +69.3 ps
   * - Hold at FF, kit update to release 1.1
     - +9.8 to +9.8 ps
     - +5.8 to +5.8 ps
   * - Equivalence
     - ECO netlist equal to the patched RTL (sign-off ``equiv`` and ``rtl``,
       ``make r11-equiv-lane`` in 9 s), and different from the released RTL
       from reset (``stat_symbols_corrected[0]`` after 10 cycles, 19 s)
     - sign-off ``equiv`` and ``rtl``
   * - Frozen against the kit update
     - ports, pin shapes, pin order and outline unchanged
     - the same, and netlist and placement unchanged
   * - Scan
     - chain 1 of each lane grows from 1,202 to 1,203 flops, and all 20
       chains of the tile shift in simulation
     - unchanged
   * - SRAM and lane places, banned cells
     - unchanged, none (``make r11-checks``)
     - unchanged, none
   * - Flat timing of the tile, IR sum
     - setup +69.3 ps, hold +3.0 ps, 1.628%
     -
   * - Power on the workload
     - 31.3 mW
     - 186.6 mW
   * - Tile GDS
     -
     - merged on the new lane, 177 double cell definitions folded, flat XOR
       empty

The ECO session's own summary, with its own extraction::

   Slack kit update's lane                  setup     85.6 ps (TNS       0.0) hold     9.7 ps
   Scan chain 1: u_correct.list_owed$_DFF_P_ after u_correct.waiting_value\[2\]\[6\]$_DFF_P_, 1202 to 1203 flops
   Slack edited, updated rules              setup     74.0 ps (TNS       0.0) hold     9.7 ps
   Slack after the ECO, updated rules       setup     73.3 ps (TNS       0.0) hold     9.7 ps
   Cells added 24, removed 8, resized 0, moved 0

The new lane's timing views keep the kit update's boundary arcs (clock
insertion 204.0 ps and clock-to-output at most 362.7 ps at SS), and its
``levels`` check passes on the lane's own release 1.1 run.

Release 1.1 renames the eight list flags of ``rs_correct`` in the netlist, so
sign-off counts them as 8 cells removed and 8 added, and the lane
configuration's goals come from
``build/r11/betio_lane/reports/eco_summary.txt``. The tile's DEF of release 1.1
is written again from the kit update's database, because sign-off takes no
frozen start that is byte for byte the final file, and its ``frozen`` check
then finds the tile unchanged.

Late-list cases
~~~~~~~~~~~~~~~

The three new bench cases (``lane_pause``, ``lane_pause_long`` and
``top_workload_pause``) fail on the released RTL, with 9, 11 and 1 failed
assertions, wrong counters and records, and 16 records lost at the top. They
pass on the patched copy (``make r11-cases-released r11-cases``,
``runs/r11_cases_01.rst``). The top's sustained run pauses lane 0 for 100
cycles inside a codeword and gives ``records`` 2,613, ``records_lost`` 0 and
``lookup_cycles`` 2.00. Mutants and coverage keep their bars on the patched
copy: lane 30 of 30 and 19 of 20 in control, 94.9% of lines and 97.9% of
branches, and top 28 of 30 and 18 of 20, 96.4% and 98.2%.

In one extra draw of lane mutants (``--seed 3``), ``~waiting_valid`` stuck at 1
in ``load_incoming`` survived. It needs a list to arrive at a last read while
another waits, which no input can cause. Two harnesses prove it: every list
arrives exactly 228 cycles after its codeword's last write, and with that no
list arrives while another waits (``make mutant-proof-seed3``, 14 minutes,
``runs/wrapper_proofs_01.rst``). The default draw passes its bars.

Late lists in each release
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 and the kit update take only the PHY's own pattern. A pause inside
a codeword, or one between codewords with a burst after it, makes a list late
there. On the burst pattern a pause of 20 cycles stretched a codeword to 209
cycles. An assertion reports the late list, and the codeword can leave
miscorrected and unflagged. A chip should take release 1.1.

In releases 1.1 and 1.2 a pause of about 250 cycles or more also restarts the
descrambler. The rest of the codeword in flight and the next codeword's first
257b block are discarded, and a frame cut there ends at the next terminate
block with a failing CRC or is aborted (specification, "Late error lists").
Release 2.0 restarts it only after 320 cycles
without a word, which takes a pause of 313 cycles at the least. Late-list
behaviour is modelled for the 15-element key-equation build only, and the new
cases run at gate level only inside sign-off's ``gatesim``.

In release 1.0 and the kit update ``stat_symbols_corrected`` is unknown for
about 2,000 cycles after reset. It is defined only while ``stat_cw_corrected``
is high, where it is known. In release 1.1 it is 0 after reset, because the
count is gated by an active list.

Release 1.2
-----------

Release 1.2 recovers power by gating every SRAM clock pin with its port's
enable: the register files' ``rclk`` by ``read_enable`` and ``wclk`` by
``write_enable``, and each tracker SRAM's ``clk`` by ``chip_enable``
(specification, "Release 1.2"). That is six gates in each lane and eight at
the top. The SRAMs act only on an enabled edge and hold their read data, so
nothing changes at any port or register, cycle for cycle. The wrapper changes
are the patch in ``eco/r12``, which ``make r12-sources`` applies after release
1.1's. Its configurations are ``betio_lane_r12`` and ``betio_cap_r12``.

``eco/r12_gating.tcl`` edits copies of release 1.1's lane and top by query
(``runs/r12_eco_01.rst``). Each SRAM clock pin has its own ``BUFx12f`` leaf,
and the gate takes that leaf's place and nets, with its enable on the net that
the SRAM's own enable pin samples and its test input on the test net of the
nearest clock gate. The plan's RVT gate arrived 11 to 13 ps late at SS, so the
session tries the three threshold flavors of ``ICGx8DC``, which share one
footprint, on the routed wires and keeps the one nearest release 1.1's arrival.
LVT won at all 14 pins. No hold buffer was needed. The top's ECO runs on the
lane's release 1.2 views, and the top's configuration gives each lane 17.8 mW
for the IR drop.

.. list-table::
   :header-rows: 1

   * - Figure (release run 03, commit 78e5031)
     - Lane 1.1
     - Lane 1.2
     - Top 1.1
     - Top 1.2
   * - Cells added, removed, resized, moved (by name, as sign-off counts)
     - 
     - 6, 6, 0, 0
     - 
     - 8, 8, 0, 0
   * - Setup at SS (ps)
     - +89.7
     - +87.1
     - +69.3
     - +69.2
   * - Hold at FF (ps)
     - +9.8
     - +9.8
     - +5.8
     - +5.8
   * - Flat timing, setup and hold (ps)
     - 
     - 
     - +69.3, +3.0
     - +69.2, +1.1
   * - SRAM clock arrival at SS (ps)
     - 224.6 to 226.4
     - 225.8 to 226.3
     - 433.9 to 450.6
     - 434.7 to 451.5
   * - SRAM clock arrival at FF (ps)
     - 101.8 to 102.9
     - 101.6 to 102.2
     - 206.0 to 221.2
     - 204.8 to 220.9
   * - Least hold slack at an SRAM's inputs (ps)
     - 16.7
     - 19.0
     - 28.9
     - 26.3
   * - Equivalence with the patched RTL
     - 
     - equal
     - 
     - equal
   * - ``frozen`` against release 1.1 (ports, pin shapes, pin order, outline)
     - 
     - pass
     - 
     - pass
   * - IR drop, worst rail (%)
     - 0.53
     - 0.27
     - 1.14
     - 0.65

The arrivals and slacks at the SRAMs are the ECO session's (two corners, the
updated rules), one row of each SRAM in ``runs/r12_eco_01.rst``. Every SRAM
clock moved by at most 3.9 ps at SS and arrives at most 0.2 ps later at FF,
against a hold window of 14.7 ps or more. The flat design's hold fell from
+3.0 to +1.1 ps at a time-bus input, because that input is timed against the
flat design's mean clock insertion, which the gates moved 1.9 ps earlier. The
equivalence runs (``make r12-equiv-lane r12-equiv-top``) and sign-off's
``equiv`` and ``rtl`` checks compare the SRAMs at their pins, so they cannot
tell a gate on the wrong enable. Each of the three wrappers is therefore proved
equal to the ungated one with its SRAM's model from any equal start, and each
proof fails with the enables swapped (``make r12-wrapper-proofs
test-r12-wrapper-proofs``, ``runs/wrapper_proofs_01.rst``).

Power on the workload at TT, by part (``make r12-power``, ``scripts/power_parts``),
in mW. The SRAM clock pins' energy is the Liberty's 1.345 pJ on every edge, so
each pin now costs its enable's duty: 0.178 and 0.173 for the buffer halves,
0.289 for the record FIFO and 0.093 to 0.164 for the tracker SRAMs.

.. list-table::
   :header-rows: 1

   * - Part
     - Lane 1.1
     - Lane 1.2
     - Top's own 1.1
     - Top's own 1.2
   * - SRAM clock pins, from the kit's Liberty
     - 17.134
     - 3.659
     - 22.845
     - 2.644
   * - SRAM leakage and other pins, from the kit's Liberty
     - 0.431
     - 0.431
     - 1.083
     - 1.083
   * - SRAM power that the specification states
     - 5.200
     - 5.200
     - 28.000
     - 28.000
   * - Clock network
     - 2.036
     - 1.963
     - 3.733
     - 3.623
   * - Registers
     - 4.552
     - 4.552
     - 4.841
     - 4.841
   * - Other logic
     - 1.926
     - 1.927
     - 1.308
     - 1.309
   * - Total
     - 31.279
     - 17.732
     - 61.810
     - 41.500
   * - Tile, with four lanes at the configuration's lane power
     - 
     - 
     - 186.610
     - 112.700

The figures rest on the kit's SRAM models, whose power is a clock-pin estimate,
and on activity without cell delays, so they are estimates. The gate enables
are shown to matter with ``scripts/r12_gate_mutants``: each enable tied to 0 is
caught by the benches, and each tied to 1 passes, since the SRAM's own enable
still selects the access (``runs/r12_function_01.rst``). The benches, coverage
and mutant draws of release 1.1 give the same figures and survivors on the
patched copy.

Release 2.0
-----------

Release 2.0 gates the clocks of registers that are written rarely, and is a new
layout of both levels from its RTL on the updated kit rather than an ECO
(specification, "Release 2.0"). Every register group that shares its write
conditions, is written in under half of the workload's cycles and has at least
8 flops takes a ``clock_gate`` whose enable covers every condition under which
release 1.2 writes it, its synchronous reset and any clear included. An event
counter, for example, is enabled on a step, the counter clear or the core
reset. The gated registers lose their load multiplexers, no register is added
or removed, and every port and register holds release 1.2's value in every
cycle. The RTL changes are the three gating patches in ``eco/r20``, which
``make r20-sources`` applies after release 1.2's, and the configurations are
``betio_lane_r20`` and ``betio_cap_r20``. Release 2.0 contains releases 1.1 and
1.2, which keep their own run (``make signoff-r12``) with release run 03 as
their record. The figures below, up to "Repair", are those of release 2.0 as
first built, from release run 04. Its repair, at the end of this section,
changes function and gives the figures of release 2.0 as it stands.

.. list-table::
   :header-rows: 1

   * - Level
     - Gates added
     - Flops behind them
     - Enable duty on the workload
     - Saving, predicted and measured (uW)
   * - Lane, FEC units
     - 38
     - 548
     - 0 to 0.37
     - 680, 617
   * - Lane, PCS, frame and record units
     - 18
     - 825
     - 0 to 0.34
     - 874, 665
   * - Top
     - 51
     - 1,757
     - 0 to 0.16
     - 2,129, 1,962

Each gate, its registers, enable, duty and saving are listed in
``runs/r20_gating_lane_fec_01.rst``, ``runs/r20_gating_lane_pcs_01.rst`` and
``runs/r20_gating_top_01.rst``, with every ungated register that changes in
under 5% of cycles and the reason it stays ungated. Registers that load every
cycle stay ungated however rarely their value changes: the band stages, the
time-bus copies, the merge's time-bus delay line and the tracker banks' compare
keys. The prediction is the flops' clock-pin power at the gate's off duty; the
measurement (``make r20-gate-savings``) compares each gate's flops between the
two releases' sign-off runs and charges the gate and the buffers below it.

Arrays that release 2.0 writes on one gated clock per word, the Chien lists and
the merge's landed stamps, are declared packed, in the unpacked arrays' word
order. As unpacked arrays they read in as memories with one write clock per
word, which sign-off's RTL reader cannot map to registers.

Both levels are laid out again from synthesis to GDS with the kit update's
banned cells in every don't-use list, its layer RC at every estimate and its
extraction rules for every parasitics file (``runs/r20_layout_01.rst``). The
outlines come from the new netlists by release 1.0's rules, so as first built
the lane was 76.464 x 115.020 um and the top 448.416 x 224.100 um. The ports and their order are release
1.2's, which ``frozen`` checks against release 1.2's DEF. On the narrower top the
north pins are put back into release 1.2's order, moving 16 of them by at most
1.23 um. Each clock gate is placed at its registers' centroid before the tree,
the tree builder sizes it and balances the gated branches with the ungated ones,
and the scan chains keep each gate's flops together (``runs/r20_flow_gates_01.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane 1.2
     - Lane 2.0
     - Top 1.2
     - Top 2.0
   * - Setup at SS (ps)
     - +87.1
     - +104.3
     - +69.2
     - +59.5
   * - Hold at FF (ps)
     - +9.8
     - +12.9
     - +5.8
     - +3.6
   * - Flat timing, setup and hold (ps)
     - 
     - 
     - +69.2, +1.1
     - +59.5, +4.8
   * - Hold buffers
     - 830
     - 793
     - 645
     - 248
   * - Cells after synthesis
     - 21,203
     - 20,115
     - 25,453
     - 25,486
   * - Die area (um²)
     - 9,069.9
     - 8,794.9
     - 101,899
     - 100,490
   * - Power on the workload (mW)
     - 17.73
     - 15.79
     - 112.70 (tile)
     - 101.85 (tile)
   * - IR drop, worst rail (%)
     - 0.27
     - 0.23
     - 0.65
     - 0.60

Hold buffers fell at both levels, because the chains no longer cross between
clock gates and the gates sit by their registers. The lane's clock insertion
rose from 204 to 221 ps at SS with the extra gate level, and the top drives each
lane's clock pin early by that delay, which it takes from the lane's views.
Every enable is timed at its gate. The worst enable in the lane has +188.2 ps
of setup at SS and +58.1 ps of hold at FF, and at the top +75.2 ps of setup (an
output queue gate of release 1.0) and +7.3 ps of hold (the AXI read address
gate). The top's worst setup path is an event counter's carry from its low bits
into bit 31, and its worst hold a lane's PHY input.

Power on the workload at TT, by part, in mW (``make r20-power``):

.. list-table::
   :header-rows: 1

   * - Part
     - Lane 1.2
     - Lane 2.0
     - Top's own 1.2
     - Top's own 2.0
   * - SRAM clock pins, leakage and other pins, from the kit's Liberty
     - 4.090
     - 4.090
     - 3.727
     - 3.736
   * - SRAM power that the specification states
     - 5.200
     - 5.200
     - 28.000
     - 28.000
   * - Clock network
     - 1.963
     - 1.598
     - 3.623
     - 2.816
   * - Registers
     - 4.552
     - 3.091
     - 4.841
     - 2.820
   * - Other logic
     - 1.927
     - 1.816
     - 1.309
     - 1.277
   * - Total
     - 17.732
     - 15.794
     - 41.500
     - 38.649
   * - Tile, with four lanes at the configuration's lane power
     - 
     - 
     - 112.700
     - 101.85

The lane's 15.79 mW is under its bound of 16.2 mW, and the tile, with each lane
counted at 15.8 mW, is under its 105 mW. Both are estimates, on the kit's SRAM
models and without glitches.

The release 2.0 RTL is proved equal to release 1.2's at every port and
register, register by register, at both levels, with each clock gate taken as
its registers' load enable and the resets and the counter clear free
(``make r20-rtl-proof``, 25 s, ``runs/r20_rtl_proof_01.rst``). The proof fails,
naming the register, on copies where a gate's enable drops a write condition or
a reset or clear term (``make test-r20-rtl-proof``). Each routed netlist is
proved equal to its own RTL (``make r20-equiv-lane r20-equiv-top``, and
sign-off's ``equiv`` and ``rtl``). The locked benches pass on the release 2.0
RTL with release 1.2's figures and in sign-off's gate-level simulation, and
mutants and coverage keep their bars.

With the multiplexers gone, an enable stuck at 1 can change function (review
finding C3). ``make r20-gate-mutants`` ties each of the 107 new enables to 1 and
to 0 in a copy of its own and runs the locked benches and two added benches
(``tests/r20``) on it (``runs/r20_gate_mutants_01.rst``). Every tie to 0 is
caught. Of the ties to 1, 60 are caught, 45 are proved harmless, because the
registers load their own value or the extra load is never read
(``make r20-gate-proofs``). The Chien list load gates of both banks stay open:
held open, they change a released list only if two codewords end 192 cycles
apart or less, which the PHY's limit of 33 words in any 50 cycles appears to
prevent, but no proof or bench case shows it.

Repair
~~~~~~

Directed tests at the ports after release run 04 found three faults on legal
input that release 2.0 as first built shared with every earlier release. Three
more patches, ``eco/r20/lane_repair.patch``, ``eco/r20/top_repair.patch`` and
``eco/r20/lane_lag_hold.patch``, mend them on release 2.0's sources after the
gating patches, and both levels were laid out again and signed off
(``runs/r20_repair_01.rst``, ``runs/r20_lag_hold_01.rst``). Releases 1.0
to 1.2 keep the faults, and their checks run on the expectations that they
were released with (``make cases-released``).

.. list-table::
   :header-rows: 1

   * - Fault in releases 1.0 to 1.2 and release 2.0 as first built
     - Repair
   * - The lag, and so the stamp and the duration, counts from the PMA word
       that completes the 257b block's six-symbol word. About half the
       records on the smooth pattern are 1 or 2 cycles late, records on the
       burst pattern up to 18, and at the top a record can leave before one
       of another lane that ended earlier on the line.
     - The lag counts from the PMA word with the block's own last bit. It is
       5 bits wide and held at 21 cycles after a pause of any length inside
       a codeword, its fifth bit is held beside the ring for each block end,
       and the merge waits for T + 22 in place of T + 16.
   * - A frame that closes while the previous record's four words are being
       written leaves no record and is counted as dropped, although the FIFO
       has room (21 records in ``lane_close``).
     - The builder writes each record's header words on the close and the
       next cycle and fills the free cycles with the others, holding up to
       three records. Only a run of frames that each consist of a start block
       which the next block ends can outpace the write port.
   * - The descrambler counts its restart gap from the last message word, so
       a pause of 250 to 254 cycles between codewords restarts it and loses
       the first 257b block of the next codeword.
     - The gap counts from any word, parity included, and a restart takes 320
       cycles without one. A legal pause leaves at most 272.

The first repair held two whole records in the builder and made the lane
synthesize to 4,065 um² against 3,857 um² with the gates alone. Its outline,
sized at 52% utilization, came to 9,298 um² against the lane's bound of
9,100 um², and the top to 103,416 um² against 102,000. The builder was
rewritten to hold only what waits, and the lane came to 3,961 um², with the
same records on every case. The outlines are then release 1.2's. Every lane
pin and 629 of the tile's 640 pins stand at release 1.2's places, and the other
11 are within 0.1 um of them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane 2.0 first built
     - Lane 2.0 repaired
     - Top 2.0 first built
     - Top 2.0 repaired
   * - Sign-off
     - PASS (29)
     - PASS (29)
     - PASS (30)
     - PASS (30)
   * - Setup at SS (ps)
     - +104.3
     - +109.9
     - +59.5
     - +45.3
   * - Hold at FF (ps)
     - +12.9
     - +5.2
     - +3.6
     - +3.1
   * - Flat timing, setup and hold (ps)
     - 
     - 
     - +59.5, +4.8
     - +45.3, +3.5
   * - Cells after synthesis
     - 20,115
     - 21,029
     - 25,486
     - 25,447
   * - Registers
     - 4,810
     - 4,990
     - 
     - 
   * - Die area (um²)
     - 8,794.9
     - 9,069.9
     - 100,490
     - 101,899
   * - Hold buffers
     - 793
     - 615
     - 248
     - 464
   * - Power on the workload (mW)
     - 15.79
     - 16.04
     - 101.85 (tile)
     - 102.96 (tile)
   * - IR drop, worst rail (%)
     - 0.23
     - 0.23
     - 0.60
     - 0.65

The repaired lane's 16.04 mW is under its bound of 16.2 mW, and the tile, with
each lane counted at 16.04 mW, under its 105 mW. Both are estimates, as before.

Three cases in ``tests/cases`` fail on release 2.0 as first built and pass on
the repair: ``lane_stamp_burst`` (stamps 18 cycles late), ``lane_pause_gap``
(the three frames after the pauses lost) and ``top_stamp_order`` (records
overtaken). ``lane_close`` now expects every record and no drop, and
``lane_close_burst`` closes 37 pairs of frames on consecutive cycles and ends
frames just before a burst's idle cycles at five block positions.
``lane_pause_lag`` pauses inside the six-symbol words that complete 39 257b
blocks, for lags of 22 to 100 cycles, and checks every stamp and duration
against the lag held at 21. Every other case's expectations were written again from the mended model, and every
``phy*.hex``, ``verdicts.hex`` and locked ``stats*.hex`` came out unchanged.
The sustained run keeps its figures: 176 cycles a codeword, ``records`` 2,613,
``records_lost`` 0 and ``lookup_cycles`` 2.00. Each routed netlist is proved
equal to its RTL, and the gating proofs against release 1.2 now run on a copy
with the gating patches alone (``build/r20/src_gating``).

The repair's 15 new clock gates were tied to 0 and 1 on the lane benches, and
every tie is caught. The top's ties were not run again. Mutants and coverage
keep their bars: lane 29 of 30 and 19 of 20 in control, top 28 of 30 and 16 of
20. The lane's survivor 1 (the FIFO slot offset's high bit) and the top's
survivor 90 (the CRC slot flags cleared out of reset) are caught by the
builder's own bench (``make r20-builder-bench test-r20-builder-bench``). The
lane's 91 and the top's 13, 23, 108 and 109 are proved as before, and the
top's 99 (the accept term of the builder's exchange write stuck at 1) is proved
invisible at the builder's outputs with its inputs free, as is the top's
mutant 14 (the builder's ``stamp_done`` flags without their reset), which the
benches also catch (``make r20-mutant-proofs``).
