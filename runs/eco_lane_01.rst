Lane kit update ECO 01
======================

``make kit-update eco-lane views-lane-eco`` (``mk/eco.mk``, 4 threads) on a copy
of the released lane database of commit 3737118, then ``signoff run
signoff/betio_lane_eco.toml -j 4``, whole, three times. The ECO session took 25
seconds, the flow's final report and GDS merge 7 seconds, the three timing views
and the abstract 15 seconds, and each whole sign-off run about 20 minutes.

Kit update
----------

``scripts/kit_update`` read the 15 slow-corner Liberty files of the kit and
banned 87 cells by name: 60 AOI and OAI cells with three input groups or more,
12 compound and-or-invert cells (A2O1A1I, A2O1A1O1I, O2A1O1I) and 15
fractional-drive inverters, each in R, L and SL. It wrote a layer RC file that
sources the kit's and raises the capacitance of M1 to M7 and of both wire
estimates by 8%, and a copy of the extraction rules with 3,050 capacitance
values of Metal 1 to Metal 7 raised by 8%::

   Layer RC layer M2               capacitance 1.84542E-01 -> 0.199305
   Layer RC wire estimate signal   capacitance 1.73323E-01 -> 0.187189
   Layer RC wire estimate clock    capacitance 1.44549E-01 -> 0.156113
   Extraction rules Metal 1: 185 capacitance values raised by 8%

Replacement
-----------

The released lane held four banned instances, all ``AOI211x1_ASAP7_75t_R``. Each
was replaced at its own place by an ``AND2x2`` into a ``NOR3x1`` of the same
threshold voltage (``build/eco/betio_lane/reports/replaced.txt``)::

   _28799_ AOI211x1_ASAP7_75t_R -> eco_0_0 AND2x2_ASAP7_75t_R, eco_0_1 NOR3x1_ASAP7_75t_R
   _28815_ AOI211x1_ASAP7_75t_R -> eco_1_0 AND2x2_ASAP7_75t_R, eco_1_1 NOR3x1_ASAP7_75t_R
   _28828_ AOI211x1_ASAP7_75t_R -> eco_2_0 AND2x2_ASAP7_75t_R, eco_2_1 NOR3x1_ASAP7_75t_R
   _39315_ AOI211x1_ASAP7_75t_R -> eco_3_0 AND2x2_ASAP7_75t_R, eco_3_1 NOR3x1_ASAP7_75t_R

The eight new cells were legalized with every other cell locked, and their 23
nets rerouted without a router violation. Extracted with the updated rules, the
lane then broke no slew, capacitance or fanout limit and had no setup or hold
miss at the repair's margins (setup 10 ps, hold just under 0), so repair changed
nothing. The ECO's own count and the sign-off's ``frozen`` figures agree: 8 cells
added, 4 removed, none resized or moved, 21 nets rerouted. These counts are the
configuration's goals.

A first run repaired hold to a margin of 5 ps and added 34 buffers at endpoints
that already met hold by 9.7 ps. The margin was then set just under zero, so
that only real misses get buffers.

Capacitance and slack
---------------------

The largest signal net of the released lane, extracted with both rule sets, and
all nets together (ECO session, ``build/eco/betio_lane/reports/eco_summary.txt``)::

   Capacitance of net net760: 0.0180 pF released, 0.0195 pF updated (x1.0800)
   Capacitance of all 23843 nets: 18.582 pF released, 20.069 pF updated (x1.0800)

Setup at SS and hold at FF in functional mode (ps). The flow columns are the ECO
session's own timing on its extraction, the sign-off columns the whole runs.

.. list-table::
   :header-rows: 1

   * - Layout and rules
     - Setup, flow
     - Hold, flow
     - Setup, sign-off
     - Hold, sign-off
   * - Released lane, released rules
     - +90.2
     - +9.7
     - +100.7 (lane_route_03)
     - +9.8
   * - Released lane, updated rules
     - +85.6
     - +9.7
     - not run
     - not run
   * - ECO lane, updated rules
     - +85.6
     - +9.7
     - +96.9
     - +9.8

The flow's session reads 11 ps less setup slack than the sign-off, and the same
hold slack. The update costs 4.6 ps of setup in the flow and 3.8 ps at sign-off,
as the earlier estimate with 8% more wire capacitance found (cap_margin_01); the
four replacements cost nothing on the worst paths. Every path keeps more than the
60 ps that the syndrome and Chien trees must keep.

Sign-off
--------

The first whole run failed ``exceptions`` on a ``set_case_analysis`` in
``constraints/betio_lane_shift.sdc``, which was being changed while the run read
it, and ``record``, for want of a row of ``betio_lane_eco`` in
``runs/signoff.csv``. The ECO was then run again with the final scripts (same
cells, same slacks) and the second whole run, with ``--record``, passed with 29
checks. The GDS files are now written without write times, so that a rebuilt
ECO gives the same files and the top's ``levels`` check keeps matching this run.
The third whole run, on that GDS, passed with the recorded figures::

   SIGNOFF PASS betio_lane_eco: 30 passed; not applicable: antenna, rebuilt,
   levels, faults
   setup/func/SS 0.096915 ns (at least 0),
   u_chien.divide_conjugate[6]$_DFF_P_/QN to u_chien.divide_inverse[1]$_DFF_P_/D
   hold/func/FF 0.009766 ns (at least 0),
   u_correct.group_code[31][0]$_DFF_P_/QN to u_chien.divide_inverse[6]$_DFF_P_/SI
   power 31.28 mW, drop/VDD 0.531 % (at most 1), clock pin slew at TT 28.7 ps

``equiv`` proved the ECO netlist equal to the released synthesized netlist and
``rtl`` proved it equal to the RTL, both with ``scan_en`` held at 0. The
equivalence checker (``make equiv-lane-eco``) also proved the ECO netlist equal
to the RTL, in 11 seconds. ``frozen`` passed on ports, pin shapes, pin order and
outline against the released DEF, and ``goals`` on the counts above.
``scripts/macro_placement`` found the three register files at their released
places and orientations, and ``scripts/banned_cells`` found no banned instance
in the ECO netlist (and the four above in the released one).

``make eco-checks-sim`` ran the scan shift simulation and the four-state reset
simulation on the ECO lane's netlist::

   SCAN FLUSH PASS: betio_lane, 4 chains, 4809 flops, 1275 shift cycles, 1 s
   RESET XCHECK PASS: betio_lane netlist, 10 signals known from the release and 1 while valid, 3000 cycles, 1 s

Flat timing and the IR sum ran with the top's ECO (eco_top_01).
