Betio-CAP integration notes
===========================

The analyzer chip carries four Betio-CAP tiles. Each tile is a hard macro of
451.44 x 225.72 um on ASAP7 that holds four hardened lane partitions and uses
metal up to M9, with M8 and M9 for power only. It takes its PHY lanes, the
time bus and the record port on its south edge and its clocks, resets, test
controls and AXI4-Lite port on its north edge. The ports are listed in the
interface description.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Scan shift
     - Drives
   * - ``clk``
     - 1.0625 GHz (941.2 ps), the lane rate over 26.4
     - 200 MHz
     - the lanes, the merge, the tracker, the output queue and the counters
   * - ``axi_clk``
     - 531.25 MHz (1,882.4 ps)
     - 200 MHz
     - the AXI4-Lite port and the configuration registers

You must derive ``axi_clk`` from ``clk`` by dividing by two, so that every
rising edge of ``axi_clk`` coincides with a rising edge of ``clk``. The two
clocks are timed together as synchronous clocks, and no crossing between them
is synchronized inside the tile. The rising edge of ``axi_clk`` must reach its
pin within 40 ps of the ``clk`` edge that it coincides with, early or late,
in operation and in scan shift. The tile's constraints add these 40 ps to the
30 ps of setup and 8 ps of hold uncertainty on every path between the two
clocks, and chip-level timing of the boundary cannot see those paths, so a
larger skew at the pins is not covered by the tile's sign-off.

The tile's timing views give the insertion delay of each clock pin. Inside,
each lane has its own clock tree, and the top's tree drives each lane's clock
pin early by the lane's insertion delay.

The PHY words must be retimed to ``clk`` by the PHY before they reach the
tile. The time bus must count up by one on every ``clk`` cycle and be the same
value at every tile on a cycle, or records of different tiles cannot be
ordered against each other.

Resets
------

``rst_n`` resets the ``clk`` domain and ``axi_rst_n`` the ``axi_clk`` domain.
Both are active low and may be asserted and released at any time, without
regard to the clocks, because each passes a two-flop synchronizer of its own
clock. The flops have no asynchronous reset, so the tile enters reset only
after two edges of the clock, and the clock must run during reset. Hold each
reset low for at least 20 cycles of its clock. The resets are independent: you
may reset one domain while the other runs, and the specification states what
each does alone.

After ``rst_n`` is released the tracker clears its table for 256 cycles, and
the lanes must then lock to the line before any record appears.

Pins
----

The pins of the south edge lie on M5 and run, west to east:

#. Lane 0, ``phy0_data[0]`` to ``phy0_data[39]`` and then ``phy0_valid``.
#. Lanes 1, 2 and 3 in the same way.
#. ``time_bus[0]`` to ``time_bus[63]``.
#. ``rec_data[0]`` to ``rec_data[255]``, ``rec_valid`` and ``rec_ready``.

Each lane's 41 pins lie directly under that lane's partition, so their spacing
follows the lane's own pins. The 322 pins of the time bus and the record port
are spread east of the lanes at 0.288 um. This order follows the PHY's lane
map, lanes 0 to 3 west to east, least significant bit first. The pin placement
script fails if a pin is missing, on the wrong edge or out of this order.

The north edge holds, west to east, the AXI4-Lite group with ``axi_clk``,
``axi_rst_n`` and scan chain 3, each lane's four chains directly above that
lane, ``scan_en`` and ``test_mode`` over the channel between lanes 1 and 2, the
group of ``clk``, ``rst_n`` and scan chain 0 in the middle of the edge, and
chains 1 and 2 over the tracker macros.

Budgets at the pins
-------------------

The tile's timing assumes the delays outside it below, counted from the mean
clock arrival, with a BUFx2 driving every input and 10 fF on every output.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Delay outside (max)
   * - ``phy*_data``, ``phy*_valid``
     - ``clk``
     - 330 ps in
   * - ``time_bus``
     - ``clk``
     - 520 ps in
   * - ``rec_data``, ``rec_valid`` out, ``rec_ready`` in
     - ``clk``
     - 425 ps
   * - ``s_axi_*``
     - ``axi_clk``
     - 940 ps in and out
   * - every port in scan shift
     - both
     - 1.0 ns

The minimum delay outside is 0 on every port. The resets are bounded by a
maximum delay of one ``clk`` period from their pins to the first flop of their
synchronizer.

Views handed off
----------------

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - the tile's layout with the lanes merged in
   * - LEF
     - abstract of the tile: outline, pins, blockages on M1 to M7, power pins
       on M9
   * - Liberty, slow and fast
     - timing model of the tile at SS 0.63 V 100 C and FF, with the clock
       insertion delays
   * - Verilog netlist
     - the routed netlist of the top, with the lanes as instances of
       ``betio_lane``, and the lane's own netlist
   * - SPEF
     - extracted parasitics of the top and of the lane
   * - SDC
     - constraints of each mode (``func`` and ``shift``) at both levels
   * - Pin order
     - the south and north pin lists above, written by the pin placement
       script

The timing of the tracker SRAMs rests on a typical-only model with a 10%
derate, so every figure through them is an estimate.

Power
-----

The tile has one supply pair, VDD and VSS, with its pins on M9. Feed each rail
through bumps on a 50 um grid, the ground bumps offset by half a pitch, each
a pad of at least 16 um over the tile's M9 straps of its rail. The tile's
analysis assumes exactly that; a bump map with fewer or smaller pads must be
analysed again, because a single feed point a bump read 2.7% to 3.0% on the
first grid. The tile keeps static IR drop within 2.0% of the supply in
its own grid and 1.0% in each lane, 3% in all from the feed points. Drops in
the chip's grid above the feed points come on top of that. The SRAM figures
used for the analysis are 3.5 mW per 256x128 macro (eight at the top), 2.0 mW
per 128x64 and 1.2 mW per 64x64 (three in each lane). The activity for the
logic comes from the sustained-workload bench run.

Scan
----

The tile has 20 scan chains with full scan and clock gating. ``scan_en``
selects shift and ``test_mode`` forces every clock gate on and must stay high
throughout test. Chains 4k + 4 to 4k + 7 run through lane k, and chains 0 to
3 through the top, chain 3 on ``axi_clk`` and the others on ``clk``. No chain
mixes clocks. Chains are stitched by placement, so their lengths and order
come from the layout.
