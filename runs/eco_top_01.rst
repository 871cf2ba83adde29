Top kit update ECO 01
=====================

``make eco-top`` (``mk/eco.mk``, 4 threads) on a copy of the released top
database, with the updated lane's views and GDS from eco_lane_01, then ``signoff
run signoff/betio_cap_eco.toml -j 4 --only`` with every check but ``drc``,
``coverage`` and ``mutants``. The ECO ran on two releases of the top: first on
that of commit 3737118, then on the release from the layout of 0e57039 (unit
regions and chain order by clock gate, top_route_02), which is the one recorded
below. The ECO's own files are those of commit 9d66245. The ECO session took
about a minute, the flow's final report and GDS merge 15 seconds, and the
sign-off run 23 minutes.

First release: design repair
----------------------------

The first release held 3,543 banned instances, 3,467 of them ``INVxp33`` and
``INVxp67`` cells, which were swapped in place for ``INVx1`` (same width, other
pin shapes, so 7,263 nets were rerouted). Limits were then repaired with the
placer's design repair, which reported 80 slew violations and buffered 594 nets
that run into or over the lanes for sharper edges, 745 buffers that no limit
asks for. Their rerouting overflowed, and the flow's setup slack fell from +75.0
to −27.1 ps. The ECO now upsizes the driver of each net that breaks a limit, a
size at a time, and on that layout found none. The run then ended at +74.9 ps in
the flow and +80.7 ps at sign-off.

Replacement
-----------

The release from 0e57039 holds no fractional-drive inverter and 21 banned
instances (``build/eco/betio_cap/reports/replaced.txt``), each replaced at its
own place by two allowed cells of its threshold voltage:

.. list-table::
   :header-rows: 1

   * - Banned cell
     - Instances
     - Replacement
   * - ``AOI211x1``
     - 19
     - ``AND2x2`` into ``NOR3x1``
   * - ``AOI221x1``
     - 2
     - ``AO22x1`` into ``NOR2x1``

The 42 new cells were legalized with every other cell locked, and their 125 nets
rerouted, with no router violation left. Extracted with the updated rules, the
top broke no slew, capacitance or fanout limit and had no setup or hold miss, so
repair changed nothing. The ECO's count and the sign-off's ``frozen`` figures
agree: 42 cells added, 21 removed, none resized or moved, 125 nets rerouted.
These counts are the configuration's goals.

Capacitance and slack
---------------------

The largest signal net of the released top, extracted with both rule sets, and
all nets together::

   Capacitance of net net7929: 0.0193 pF released, 0.0209 pF updated (x1.0800)
   Capacitance of all 36587 nets: 96.690 pF released, 104.425 pF updated (x1.0800)

Setup at SS and hold at FF in functional mode (ps):

.. list-table::
   :header-rows: 1

   * - Layout and rules
     - Setup, flow
     - Hold, flow
     - Setup, sign-off
     - Hold, sign-off
   * - Released top, released rules
     - +76.1
     - +5.3
     - +80.0 (top_route_02)
     - +5.6
   * - Released top, updated rules
     - +66.0
     - +5.4
     - not run
     - not run
   * - ECO top, updated rules
     - +66.0
     - +5.4
     - +69.3
     - +5.8

The flow's session reads 3 to 4 ps less setup slack than the sign-off, and 0.4
ps less hold slack. The capacitance costs 10 ps on the worst path, a tracker word
into the output queue, and the replacements cost nothing there::

   setup/func/SS 0.069276 ns, u_tracker.g_way[3].u_bank.entry[100]$_DFF_P_/QN
   to u_output.g_entry[2].entry[247]$_DFF_P_/D
   hold/func/FF 0.005843 ns, u_output.g_entry[3].entry[54]$_DFF_P_/QN
   to u_output.g_entry[3].entry[186]$_DFF_P_/SI

Sign-off and own checks
-----------------------

::

   SIGNOFF PARTIAL betio_cap_eco (not signed off): 27 passed; not applicable:
   antenna; not run: coverage, mutants, drc, rebuilt, faults, record
   drop/VDD 0.941 %, drop/VSS 1.137 % (at most 2); power 186.6 mW
   clock pin slew at TT 28.1 ps (at most 60)
   levels: build/eco/so_lane/report.json says PASS

``equiv`` proved the top's ECO netlist equal to the released synthesized
netlist, and ``rtl`` equal to the RTL. ``frozen`` passed on ports, pin shapes,
pin order and outline, ``goals`` on the counts above and the bench figures (2,605
records, none lost). ``crossings`` passed once the configuration listed the reset
pins' synchronizers for the shift mode too, whose constraints began to time the
reset pins during the day (the released configuration has the same entry).

``scripts/macro_placement`` found the eight tracker SRAMs and the four lanes at
their released places and orientations, and ``scripts/banned_cells`` found no
banned instance in either ECO netlist (and the 21 above in the released top's).

``make eco-checks-timing`` ran flat timing and the IR sum on both ECO sign-off
runs::

   FLAT TIMING PASS: setup +69.3 ps (func SS), hold +3.0 ps (func FF), 8 sessions
   group             alone     flat
   syndrome         +140.6   +140.6
   chien             +96.9    +96.9
   compare               -   +158.6
   compare_words         -   +190.6
   IR TOTAL PASS: VSS drops 1.628% of VDD in the lane and the top together (at most 3.0%)

``make eco-checks-sim`` ran the scan shift simulation and the four-state reset
simulation on the ECO top's netlist, with the ECO lane's netlist in each lane::

   SCAN FLUSH PASS: betio_cap, 20 chains, 27225 flops, 2700 shift cycles, 2 s
   RESET XCHECK PASS: betio_cap netlist, 19 signals known from the release and 2 while valid, 5594 cycles, 3 s

``levels``, run again after the lane's last sign-off run, passed against it.

Every wire-bound tree keeps more than 60 ps under the update. Hold inside the
lanes is the same flat as alone (+9.8 ps at FF).

Not run here: ``drc`` of the top, which the whole sign-off run of the top
configuration covers, and ``coverage`` and ``mutants``, which judge only the
RTL. Each new release of the top changes the goals' counts, which the ECO's
summary then gives.
