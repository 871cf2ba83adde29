Scan enable timed in shift mode 01
==================================

Sign-off's timing, constraint, clock and electrical checks
(``--only slack,sdc,clocks,constrained,exceptions,electrical``, 2 jobs) on the
baseline layouts of both levels, rebuilt on commit 9e9c2b4 with the figures of
lane_route_03 and top_signoff_03. The constraints were those of 9e9c2b4 before
and of c934fcb (lane) and cc0037f (top) after. The top's run before the change
read a copy of the old shift constraints from a configuration in the build
folder. ``scripts/flat_timing --modes shift`` then timed both levels flat, and
``--early`` ran on both placed layouts as CI runs it, the top's with the routed
lane's views in place of the placed ones.

Both ``shift`` modes held ``scan_en`` at 1 by case analysis, like ``func`` at
0, so no sign-off mode timed its tree from the port to the SE pin of any scan
flop. Only the flows bounded it: the lane's by the core clock with no delay
outside, the top's by a maximum delay of 4 ns. A tree that missed at 200 MHz,
or a short branch that broke hold at an SE pin, would have passed sign-off.

The ``shift`` modes now hold only ``test_mode`` by case analysis and give
``scan_en`` the 1.0 ns input budget of the mode, like the other inputs. Both
inputs of every scan flop are then live in that mode, so shift, capture and the
enable tree are all timed at 200 MHz. Nothing else in the mode changed:
OpenSTA had already timed the D pins and the SI pins in both modes, since a
constant on SE removes no check at either pin.

Sign-off's report lines of the new paths::

   lane  setup/shift/SS: 3.4027 ns (at least 0), scan_en to u_chien.sum_odd[1][6]$_DFF_P_/SE
   lane  port_skew/shift/SS/clk: 0.0098259 ns (at most 0.25), ... 0 of 4809 port registers over
   top   port_skew/shift/SS/clk: 0.025803 ns (at most 0.25), ... 0 of 7882 port registers over

The worst slack at the enable pins, from sign-off's endpoint lists and from
``report_checks -from scan_en`` on its netlists and parasitics::

   lane  hold FF   +18.3 ps  scan_en to u_correct.active_distance[5][5]$_DFF_P_/SE
   top   setup SS  +2822.0 ps  scan_en to u_output.g_entry[2].entry[211]$_DFF_P_/SE
   top   hold FF   +62.8 ps  scan_en to u_tracker.write_entry[125]$_DFF_P_/SE
   top   hold FF   +167.2 ps  scan_en to u_lane2/scan_en (the view's hold arc, 66.9 ps)

.. list-table::
   :header-rows: 1

   * - Figure, shift mode (ps)
     - Lane before
     - Lane after
     - Top before
     - Top after
   * - SE pins timed
     - 0
     - 4,809
     - 0
     - 7,989, and the 4 lanes' ``scan_en`` pins
   * - Setup at SE pins, SS
     - not timed
     - +3,402.7
     - not timed
     - +2,822.0 (lane pins +2,717.3)
   * - Setup at SE pins, FF
     - not timed
     - +3,669.8
     - not timed
     - +3,408.4 (lane pins +3,336.6)
   * - Hold at SE pins, SS
     - not timed
     - +40.0
     - not timed
     - +150.7 (lane pins +339.9)
   * - Hold at SE pins, FF
     - not timed
     - +18.3
     - not timed
     - +62.8 (lane pins +167.2)
   * - Worst setup of the mode, SS
     - +3,744.2
     - +3,402.7
     - +868.6
     - +868.6 (``rst_n`` to its synchronizer)
   * - Worst hold of the mode, FF
     - +9.8
     - +9.8
     - +5.3
     - +5.3
   * - Timed endpoints, both modes
     - 19,918
     - 24,727
     - 35,870
     - 43,863
   * - Exceptions
     - 4
     - 3
     - 8
     - 7
   * - Port skew of ``clk``, SS (limit 250)
     - 7.9 over 195 registers
     - 9.8 over 4,809
     - 14.7 over 328
     - 25.8 over 7,882

The ``func`` mode is unchanged at both levels (lane setup +100.7, hold +9.8;
top setup +98.6, hold +5.3).

The lane's tree is the input buffer and a chain of repair buffers, up to seven
stages and 241 ps at FF (450 ps at SS) to the farthest SE pin, and two stages
(50 ps) to the nearest. The top's tree reaches the lanes' pins in 154 to 266 ps
at FF. Both trees were built and hold-repaired against the flows' own bounds,
and they meet the shift budget with room, so the layout needs no change.

The lane's timing view, written from ``constraints/betio_lane.sdc`` with no
case analysis, gives ``scan_en`` a setup and a hold arc against ``clk`` that
stand for its whole tree: setup 358 to 363 ps at SS and 177 to 187 ps at FF,
hold 92 to 115 ps at SS and 55 to 66 ps at FF, at the smallest slews. Under
the old case analysis the top disabled these arcs, and its ``shift`` mode now
checks them. Flat timing agrees with them to within 6 ps: hold into the
lanes' SE pins reads +166.8 ps at FF (u_lane2) and setup +2,722.9 ps at SS
(u_lane3), against +167.2 and +2,717.3 ps through the view. Flat ``shift``
timing passes with setup +868.6 ps and hold +5.3 ps. Both early runs pass,
with the same timed endpoints and exceptions as above.

The record check will fail on both levels' next whole runs until they are
recorded again, because the timed endpoints and exceptions counted in
``runs/signoff.csv`` change as above.

Not run: whole sign-off at either level, flat timing of ``func``, and the kit
update's configurations, whose lane shift mode reads the same constraints.
