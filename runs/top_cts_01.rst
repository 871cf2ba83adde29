Top clock tree 01
=================

``make cts-top`` on a fresh placement of the top with the routed lane's views
(run top_views_01), 8 threads, in a private build folder. Each idea below was
first judged on the placed database in a scratch session, by the arrival at
every register's clock pin and the hold misses before repair.

Causes
------

* Lane clock pins. With the placed views the tree balanced every branch
  against a lane pin that loaded 1.26 pF (see top_views_01). With the routed
  views the tree builder balances each lane pin by the view's clock tree path,
  so the pins are driven early without further settings.
* Register clock. The tree builder builds ``clk`` and ``axi_clk`` apart and
  does not balance one against the other. ``axi_clk`` reached its registers at
  140 ps and ``clk`` at 410 ps, so every crossing carried 270 ps of skew on top
  of its own 48 ps of uncertainty (hold -220 ps at ``config_copy``).
* Tracker macros. Taken off the net during the tree and hung on the nearest
  register's leaf afterwards, they were clocked 436 to 569 ps, up to 160 ps
  after the registers, and 461 hold misses were at their inputs. A graft onto an
  earlier tree node was tried and dropped: the macros' clock pins sit on their
  north edge, 80 to 100 um from the nearest tree node, and the long feed wire
  slowed every register below the node. Left on the net, the macros are
  balanced with the registers as ordinary sinks (406 to 413 ps).
* Hold margin. After the tree about 1,600 scan links between neighbouring
  flops met hold by 0 to 10 ps. A margin of 10 ps padded all of them (2,252
  hold buffers), and even a margin of 0 let the repair go on padding ends that
  already met (1,700 buffers after the last miss, at global route).

Fixes
-----

``flow/betio_cap/cts_pre.tcl`` keeps the macros on the clock net.
``flow/betio_cap/cts_post.tcl`` inserts buffers at the ``axi_clk`` root until
its registers' mean latency is within ``CLOCK_ALIGN_STEP`` (12 ps) of the core
clock's (13 buffers), and reports every macro and lane clock pin against the
registers. ``HOLD_SLACK_MARGIN`` is -1 ps, which mends misses only.

Report lines::

   Core clock registers: mean late latency 409.9 ps
   Register clock: 13 delay buffers at its root, mean late latency 419.4 ps
   Clock pin of u_lane1: 195.9 ps, 214.0 ps ahead of the core registers
   [INFO RSZ-0046] Found 315 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1072 hold buffers.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure (SS, placement estimate)
     - Routing trial 01
     - This run
   * - Core registers, latency (ps)
     - 920 to 1,028
     - 396 to 427 (mean 410)
   * - Register clock's registers (ps)
     - 140 to 142
     - 419 (mean)
   * - Lane clock pins (ps)
     - 697 (u_lane0)
     - 193 to 210
   * - Lane registers ahead of the core registers (ps)
     - not known (no insertion in the views)
     - 10 to 27 (pin lead 200 to 217 less the view's 187 ps mean)
   * - Tracker macro clock pins (ps)
     - not reported
     - 406 to 413
   * - Hold endpoints / hold buffers at the tree
     - 2,968 / 7,744
     - 315 / 1,072
   * - Setup / hold WNS after the tree's repair (ps)
     - -346.9 (repair taken back) / not reported
     - +37.0 / +3.7

The remaining misses before repair are mostly real: ``scan_in`` ports into the
first flop of each chain (up to -129 ps, their minimum input delay of 0 counts
from a reference flop behind a clock gate), the time bus into its first flops
(-15 ps each), and scan links between flops behind different clock gates, whose
branches the builder balances to about 30 ps at placement and 80 ps on global
routes.

Not done: the clock gates' branches are not balanced by a graft of their own,
which would cut the scan-link misses further.

The run was made on commit 07ce6af (the top RTL before the core reset change, the lane of lane_route_02), with the layout changes that commit 425d3d1 later committed still uncommitted in the tree.
