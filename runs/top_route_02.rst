Top routing 02
==============

The settings of top_place_02 (run t10) taken on to GDS with
``make THREADS=6 TOP_DIR=build/trial_top/t10 final-top`` on commit 3737118, with
the layout changes that commit 0e57039 later committed uncommitted in the tree, then
judged with ``signoff run signoff/betio_cap.toml -j 4 --only
slack,electrical,routing,placement`` on that folder. The baseline is the
committed settings rebuilt on the same netlist and lane views.

Global routing has no overflow, detailed routing ends with no violation, and the
routed hold repair needed 5 buffers::

   Total         10408524       1154405           11.09%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.
   Routed hold: 5 endpoints under 6.0 ps, worst 1.7 ps
   Routed hold after repair: 0 endpoints under 6.0 ps, worst 6.0 ps

The four checks passed (``SIGNOFF PARTIAL``, 4 passed), with the figures::

   PASS  placement    4 of 4 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   figures: cell_area_um2=5728.8 wire_length_um=6.3441e+05 setup_slack_ns=0.079963 hold_slack_ns=0.005555

Worst paths::

   setup/func/SS  0.0800 ns, u_tracker.g_way[3].u_bank.entry[100] to u_output.g_entry[2].entry[247]
   setup/func/SS  0.0806 ns, u_regs.g_lane[2].g_counter[4].g_symbols.u_counter.count[3] to ...count[31]
   hold/func/FF   0.0056 ns, time_bus[46] to time_bus_q[46]

.. list-table::
   :header-rows: 1

   * - Figure
     - Baseline (sign-off figures from top_signoff_03)
     - This run
   * - Global-route overflow (tracks)
     - 7, on M3 and M5
     - 0
   * - Nets across the band at x = 330 um
     - 673
     - 462
   * - Hold buffers (tree + global route + routed layout)
     - 1,020 + 1,107 + 70 = 2,197
     - 287 + 353 + 5 = 645
   * - Router violations
     - 0
     - 0
   * - Setup slack, SS, sign-off (ps)
     - +98.6
     - +80.0
   * - Hold slack, FF, sign-off (ps)
     - +5.3
     - +5.6
   * - Setup slack at global route, after repair (ps)
     - +66.6
     - +36.5
   * - Placed setup by group: compare / compare words (ps)
     - +147.9 / +179.4
     - +176.2 / +103.9
   * - Cell area, sign-off's figure (um²)
     - 5,777
     - 5,729
   * - Wire length (um)
     - not read
     - 634,410

Setup is 18.6 ps short of the baseline and about 10 ps under the +90 ps aimed at.
The worst path runs from a bank's registered words in its pair's channel through
the update logic in the middle gap to the output queue at the foot of the east
column, 80 um east or west and 150 um south, where the baseline's placement had
put the banks of ways 0 and 1 beside the update logic and the queue 40 um higher.
It is launched from the bank's gated branch at 447 ps and captured at the queue's
at 357 ps. The counters' carry chains, which this change does not move, read +80.6 ps
against +98.6 ps before, so part of the loss is the spread of repair from one
tree to the next. A tree built with ``-max_skew 30`` on the same placement (not
committed) read +66.8 ps in the flow's final report against +76.1 ps, so the
skew between the banks' branches and the queue's was not the lever.

The chains were traced by the targets check (14 of 14 passed on the placed
layout) and shifted by ``make scan-flush-top`` on the routed netlist (20 chains,
27,225 flops). Not run: DRC, LVS, antennas, IR drop, clocks, flat timing and the
+8% capacitance run, which the whole sign-off run and the project's own checks
cover, and the equivalence of the restitched chains beyond the scan shift.
