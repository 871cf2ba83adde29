Betio-CAP releases
==================

Betio-CAP was signed off as release 1.0 on the released ASAP7 kit. Every later
release is an ECO on the databases of the release before it, made by a script
that finds its objects by query and locks every other cell, so the outlines,
pins and places of the SRAMs and lanes stay those of release 1.0. The RTL and
bench changes of a release are patches under ``eco/``, which make applies to a
copy of the sources. The released RTL, benches and scripts stay as they are.

Unless a table says otherwise, the figures below come from release run 02, one
``make signoff`` from a clean checkout of commit 87397e9
(``runs/release_02.rst``). Timing is read as for the README's targets table:
setup at SS, hold at FF, on sign-off's own extraction.

Release 1.0
-----------

Release 1.0 is commit 7754667, with the RTL of both levels frozen at d2e8205.
Its ``make signoff`` from a clean checkout gave SIGNOFF PASS for ``betio_lane``
and ``betio_cap`` in release run 01 (``runs/release_01.rst``), and release run
02 rebuilt it with the same figures. The README's targets table gives them, and
``doc/design_review.rst`` holds the review table (R1 to R21 for the plan, E1 to
E4 for the ECO).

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
another waits, which no input can cause by the argument in
``runs/r11_cases_01.rst``, but that is not proved. The default draw passes its
bars.

Late lists in each release
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 and the kit update take only the PHY's own pattern. A pause inside
a codeword, or one between codewords with a burst after it, makes a list late
there. On the burst pattern a pause of 20 cycles stretched a codeword to 209
cycles. An assertion reports the late list, and the codeword can leave
miscorrected and unflagged. A chip should take release 1.1.

In release 1.1 a pause of about 250 cycles or more also restarts the
descrambler. The rest of the codeword in flight and the next codeword's first
257b block are discarded, and a frame cut there ends at the next terminate
block with a failing CRC or is aborted (specification, "Late error lists").
Late-list behaviour is modelled for the 15-element key-equation build only, and
the new cases run at gate level only inside sign-off's ``gatesim``.

In release 1.0 and the kit update ``stat_symbols_corrected`` is unknown for
about 2,000 cycles after reset. It is defined only while ``stat_cw_corrected``
is high, where it is known. In release 1.1 it is 0 after reset, because the
count is gated by an active list.
