Lane views from the routed lane 01
==================================

``make views-lane`` on the routed lane of run lane_route_02 (its ``6_final.odb``
and ``6_final.spef``), into a private folder, one session for each corner. Each
session reads the lane with one corner's cells, the lane SDC without
``set_driving_cell``, the lane's extracted parasitics and propagated clocks, and
writes one Liberty view. The abstract comes from the same database. The views
from placement are kept as ``make views-lane-placed`` in their own folder, for a
top placed before the lane is routed.

The placed views had no clock tree: their ``clk`` pin carried the whole
unbuffered clock net (1,261.8 fF) and a clock tree path of 0 ps. In the top's
routing trial the leaf driving a lane pin then read a 1,743 ps slew, and the tree
builder padded every other branch with chains of 22 buffers to match it, so the
top's registers were clocked 920 to 1,028 ps late.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Clock insertion, min / max (ps)
     - 172.2 / 206.1
     - 123.8 / 148.5
     - 96.3 / 117.8
   * - Mean clock arrival at the lane's registers (ps)
     - 187.4
     - 134.3
     - 104.6
   * - Largest input setup (ps)
     - 456.7
     - 311.1
     - 229.2
   * - Largest input hold (ps)
     - 118.8
     - 91.2
     - 75.0
   * - Clock to output, smallest / largest (ps)
     - 290.0 / 339.8
     - 202.9 / 234.2
     - 152.9 / 174.9
   * - Worst internal slack, setup / hold (ps)
     - +105.2 / +29.6
     - +206.8 / +17.8
     - +246.2 / +10.2

The figures are each arc's first table entry (smallest slew and load). The
``clk`` pin now loads 2.4 fF. The hold figure of up to 118.8 ps at SS is met at
the top only because the tree drives each lane pin early by its insertion delay.

Decided: the top and ``signoff/betio_cap.toml`` take the routed views. CI keeps
the placed views, which need no routed lane.

Not checked: the views against flat timing of the top with the lane's own
netlist and SPEF.

The run was made on commit 07ce6af (the top RTL before the core reset change, the lane of lane_route_02), with the layout changes that commit 425d3d1 later committed still uncommitted in the tree.
