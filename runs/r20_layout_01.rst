Release 2.0 layouts of both levels, first runs
==============================================

Both levels were built from the release 2.0 RTL (release 1.2's copy with the
three patches in ``eco/r20``) by ``make r20-lane r20-views-lane r20-top`` at
8 threads, with the kit update's banned cells in every don't-use list, its layer
RC in placement, tree and routing estimates, and its extraction rules for every
parasitics file. The layout settings of release 1.0 apply unchanged, with three
that only release 2.0 sets: the scan chains keep each clock gate's flops
together, each clock gate is placed by its registers ahead of the tree
(``runs/r20_flow_gates_01.rst``), and the top's north pins keep release 1.2's
order. The lane was laid out on the sources of commit 01b1f01 and the top on
those of e894a0d, whose RTL is the same.

The first top layout gave SIGNOFF FAIL on ``frozen`` alone::

   fail pin_order: 16 changes: s_axi_rdata[2] (was top edge after s_axi_rdata[1],
   is top edge after scan_in[7]), ...

The top is 3.0 um narrower, and its north pins come from three rules: the lanes'
chain pins stand over each lane's own scan pins, the register port is spread
from the west end at seven tracks, and the clock pins are centred. The narrower
lanes moved their chain pins against the register port and the centre, so 16
pins changed neighbours. ``flow/betio_cap/pin_order_reference.tcl`` now puts
every north pin back into the order of release 1.2's DEF, as near its own place
as a spacing of four tracks allows (isotonic regression on the positions). It
moved 16 pins by at most 1.23 um, and the placer's track snapping kept the
order. The second layout passed ``frozen``, ``slack``, ``electrical``,
``routing`` and ``placement`` in a partial sign-off run, and release run 04
signs it off in full.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane 1.2
     - Lane 2.0
     - Top 1.2
     - Top 2.0
   * - Cells after synthesis
     - 21,203
     - 20,115
     - 25,453
     - 25,486
   * - Die (um)
     - 77.760 x 116.640
     - 76.464 x 115.020
     - 451.440 x 225.720
     - 448.416 x 224.100
   * - SLVT share of cells
     - 1.2%
     - 1.0%
     - 9.1%
     - 9.4%
   * - Clock gate cells in the layout
     - 
     - 88
     - 
     - 118
   * - Hold buffers (flow's repair, all stages)
     - 830
     - 793
     - 645
     - 248
   * - Scan chain lengths
     - 
     - 1,249 / 1,203 / 1,202 / 1,156
     - 
     - 2,627 / 2,558 / 2,697 / 107 (axi_clk)
   * - Scan links between clock gates
     - 
     - 105
     - 
     - 113
   * - Lane clock insertion in its SS view, latest and earliest (ps)
     - 204.1, 167.5
     - 221.3, 181.0
     - 
     - 
   * - Setup at SS, flow's final report (ps)
     - 
     - +100.6
     - 
     - +53.1

Hold buffers fell at both levels: in the lane mostly because the chains no
longer cross between clock gates (241 scan-link buffers to 2 on the test bed of
``runs/r20_flow_gates_01.rst``), at the top mostly because each gate sits at
its registers' centroid, which brought the gated branches' latency within 2 ps
of the ungated ones after the tree. The counts vary by up to about 100 between
nearly equal placements. The lane's insertion delay rose 17 ps with the extra
gate level; the top's tree takes it from the lane's timing views, so each lane's
clock pin is driven early by the new delay.

The tree builder sized the gates itself (ICGx2 to ICGx8DC, SLVT and LVT in the
lane, with two ICGx1 left at the top). Sizing them before the tree in their own
RVT flavour raised the lane's insertion delay by 14 ps and its hold buffers by
about 200 on the test bed, so it was left to the tree builder.

Sign-off of the lane (``signoff/betio_lane_r20.toml``) gave::

   SIGNOFF PASS betio_lane_r20: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   power_mw=15.794 setup_slack_ns=0.10432 hold_slack_ns=0.012941

Every gate enable is timed at its gate, whose clock leads its registers'. The
worst enable in the lane has +188.2 ps of setup at SS (a Chien entry's insert
gate, from the bank's slot register) and +58.1 ps of hold at FF (a header
capture gate). The first top sign-off, on the layout before the pin order fix,
read 102.03 mW, setup +60.1 ps and hold +2.6 ps, with every check but
``frozen`` passing.

Unchecked here: the wire-bound trees and flat timing, which need both final
sign-off runs and come from release run 04, and hold inside the lane when it is
timed flat, which sign-off reads with 4 to 6 ps less margin than alone.
