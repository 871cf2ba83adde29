Release 2.0 flow: scan chains by clock gate and clock gate placement 01
=======================================================================

Release 1.2's RTL was run through both levels' layout rules under the updated
kit (banned cells, updated layer RC and extraction rules), as ``mk/r20.mk``
runs release 2.0, once without and once with ``SCAN_GROUP_BY_GATE=1
CLOCK_GATE_SIZING=1``, each in a build folder of its own at 2 to 4 threads:
``final-lane views-lane`` and then ``place-top cts-top grt-top final-top``.
Release 1.2's RTL has 32 clock gates in the lane (2,458 of its 4,816 clock
sinks) and 67 at the top (4,839 sinks, the eight tracker SRAM clock pins among
them). Gated and free latencies below come from a session on each stage's
database at the slow corner, the flow's placement estimate after the tree and
the extracted wires after routing.

Causes
------

* Scan links between clock gates. Stitched by location alone, the lane's chains
  changed between a gate's flops and another's 988 times, and 241 of the lane's
  896 hold buffers sat on such links. Each of these links meets hold only by the
  skew that the tree leaves between two subtrees. The top already gathered each
  gate's flops within a chain, but a gate could still be split between two
  chains (123 changes).
* Clock gates away from their registers. The placer leaves a gate between its
  enable logic and its registers, up to 27 um from their centroid in the lane
  and 112 um at the top. The tree builder starts each gate's subtree from there.
  Gated registers were clocked 5.2 ps later than the free ones in the lane and
  9.1 ps later at the top, and the tracker SRAM clock pins 4.9 to 13.0 ps after
  the top's registers.
* Gate sizes. Synthesis gives every gate ``ICGx1_ASAP7_75t_R``. A tree built on
  the placed lane alone, with no repair after it, turned all 32 into ``ICGx4``
  to ``ICGx8DC`` in the SL and L flavours. The tree builder builds a subtree
  below each gate (the gate then drives 2 to 9 cluster buffers), sizes the gate
  for that subtree and balances the gated branches against the free ones. No
  option is needed for that. ``-no_insertion_delay`` must stay off, since it
  ignores the time behind the design's own gates.
* A trial that sized each gate itself, in its own R flavour by the number and
  spread of its registers (``ICGx1`` to ``ICGx8DC``), and kept the sizes
  through the tree, raised the lane's insertion delay by 14 ps and its hold
  buffers from 896 to 1,107 with the chains unchanged. Sizing is therefore left
  to the tree builder.

Fixes
-----

``flow/common/scan_stitch.tcl`` and ``flow/betio_cap/scan_stitch.tcl`` find a
flop's gate by tracing its CLK net back through buffers and inverters to an
``ICG`` output at global placement, where no tree stands yet. Under
``SCAN_GROUP_BY_GATE`` each gate's flops go to the chain whose column holds the
mean x of those flops, and the free flops then fill each column up to its equal
share from the west, so the lengths stay exactly even wherever the gates fall.
In the serpentine order a gate's flops are taken together where its first flop
comes. The flop moved to the end of a chain (never a synchronizer's first stage,
and at the top the one nearest ``scan_out``) brings its gate's other flops
along. Each chain reports its links between gates. Without the setting both
scripts write the same chains and the same DEF as before (checked on a placed
database of each level, byte for byte).

``flow/common/clock_gates.tcl``, sourced from both ``cts_pre.tcl`` under
``CLOCK_GATE_SIZING``, moves each gate to the centroid of the clock pins that it
drives and legalizes it, and writes ``reports/.../clock_gates.txt`` (sinks,
centroid, span, move). ``flow/betio_cap/cts_pre.tcl`` now accepts a tracker
SRAM clock pin whose net is driven by a clock gate whose clock is the clk port's
net. A copy with one such gate moved to another net fails the check::

   Tracker macro clock pins on the core clock tree: 8, 8 of them behind clock gates
   Tracker macro u_tracker.g_way\[0\].u_bank.g_half\[0\].u_sram.u_macro is clocked neither from the clk port nor by a clock gate on it

Report lines of the run with the settings::

   Scan chain 0: 1202 flops, 20 links between clock gates
   Scan chain 2 on clk: 2628 flops, 38 links between clock gates
   Clock gates placed by their registers: 32 of 32
   [INFO CTS-0901]  Latency 216.7 - 237.1 ps, skew 20.3 ps, largest slew at a register 45.0 ps, wire 7200 um

Lane
----

.. list-table::
   :header-rows: 1

   * - Figure
     - Without the settings
     - With the settings
   * - Chain lengths
     - 1,202, 1,203, 1,202, 1,203
     - 1,202, 1,203, 1,202, 1,203
   * - Links between clock gates
     - 358, 375, 158, 97
     - 20, 3, 8, 5
   * - Gate moves before the tree (um)
     - none
     - mean 15.8, largest 27.3
   * - Gate cells after the tree
     - x8DC SL 12, x5 SL 11, x8DC L 5, x4 SL 3, x5 L 1
     - x5 SL 25, x8DC SL 7
   * - Tree builder's latency and skew (ps)
     - 226.1 to 248.7, 22.6
     - 216.7 to 237.1, 20.3
   * - Free / gated registers after the tree (ps, mean and range)
     - 245.8 (237.4 to 259.2) / 251.0 (237.4 to 261.2)
     - 238.4 (234.3 to 248.9) / 237.2 (227.6 to 246.4)
   * - Free / gated registers routed (ps)
     - 229.6 (219.5 to 245.0) / 235.3 (221.8 to 246.2)
     - 221.4 (216.1 to 232.9) / 220.1 (209.9 to 227.4)
   * - Setup / hold WNS placed (ps)
     - 32.4 / -8.9
     - 36.2 / -8.8
   * - Setup / hold WNS after the tree's repair (ps)
     - 93.0 / 10.0
     - 100.5 / 10.0
   * - Setup / hold WNS at global route (ps)
     - 90.3 / 10.1
     - 97.5 / 11.5
   * - Setup / hold WNS routed (ps)
     - 101.7 / 10.0
     - 112.9 / 12.0
   * - Hold buffers after the tree / at global route
     - 661 / 235 (896)
     - 539 / 123 (662)
   * - Of these on scan links between gates
     - 241
     - 2

Top
---

.. list-table::
   :header-rows: 1

   * - Figure
     - Without the settings
     - With the settings
   * - Chain lengths (chain 3 on ``axi_clk``)
     - 2,627, 2,627, 2,628, 107
     - 2,627, 2,627, 2,628, 107
   * - Links between clock gates
     - 10, 57, 56, 0
     - 5, 19, 38, 0
   * - Gate moves before the tree (um)
     - none
     - mean 35.1, largest 112.5
   * - Gate cells after the tree
     - x8DC SL 31, x8DC L 15, x5 SL 17, x4 SL 4
     - x8DC SL 22, x5 SL 33, x5 L 2, x6p67DC L 2, x4 L 1, x3 SL 1, x2 SL 1, x2 L 2, x2 R 3
   * - Tree builder's ``clk`` latency and skew, lane pins included (ps)
     - 219.3 to 460.7, 241.4
     - 226.6 to 453.0, 226.4
   * - Free / gated registers after the tree (ps)
     - 458.6 (451.2 to 466.8) / 467.7 (451.2 to 483.7)
     - 459.2 (450.1 to 475.4) / 460.7 (449.4 to 475.7)
   * - Tracker SRAM clock pins against the registers' mean (ps)
     - 4.9 to 13.0 later
     - 10.0 earlier to 6.1 later
   * - Free / gated registers routed (ps)
     - 434.3 (422.7 to 448.1) / 446.6 (429.1 to 461.8)
     - 434.2 (420.4 to 462.0) / 444.6 (426.2 to 461.8)
   * - Setup / hold WNS placed (ps)
     - 39.3 / -48.7
     - 51.0 / -48.8
   * - Setup / hold WNS after the tree's repair (ps)
     - 34.9 / 4.5
     - 31.1 / 4.8
   * - Setup / hold WNS at global route (ps)
     - 32.7 / 2.0
     - 31.1 / 2.2
   * - Setup / hold WNS routed (ps)
     - 30.3 / 8.1
     - 65.4 / 6.2
   * - Hold buffers after the tree / at global route / routed
     - 263 / 246 / 4 (513)
     - 227 / 0 / 72 (299)

A third top run took ``SCAN_GROUP_BY_GATE=1`` alone, on a lane with the
same setting, to part the two effects up to global route. The lane had the
same split: 593 and 71 hold buffers with the chains alone (664), 539 and 123
with both settings (662).

.. list-table::
   :header-rows: 1

   * - Top, up to global route
     - Neither
     - Chains only
     - Both
   * - Gated minus free registers after the tree (ps, mean)
     - 9.1
     - 6.5
     - 1.5
   * - Latest tracker SRAM clock pin after the registers' mean (ps)
     - 13.0
     - 21.6
     - 6.1
   * - Hold buffers after the tree / at global route
     - 263 / 246
     - 360 / 183
     - 227 / 0
   * - Of these on scan links between gates / elsewhere but scan
     - 14 / 383
     - 15 / 449
     - 1 / 145
   * - Setup WNS at global route (ps)
     - 32.7
     - 18.8
     - 31.1

In the lane the chains removed the buffers, while at the top the gates placed by
their registers did. There the hold buffers away from the scan links follow the
lateness of the gated branches and of the SRAM clock pins.

Of the 72 routed hold buffers with the settings, 70 stand at the D pins of
``u_regs`` registers on ``axi_clk``. The register clock's root took 14 delay
buffers instead of 13 to follow the core clock's new latency (460.1 ps), and
its input paths lost the difference. This comes from the root alignment step,
not from the gates or the chains.

What failed or is unchecked
---------------------------

* At the top, routing still leaves the gated registers about 10 ps after the
  free ones (12 ps without the settings). The tree was balanced on placement
  estimates, and the gates of ``u_merge`` and ``u_output`` span 150 to 180 um.
  Nothing balances the routed tree again.
* The tree builder picks SL and L gates, where synthesis gave R. The extra
  leakage of 99 gates was not measured.
* Hold buffer counts moved by up to 100 between trials whose placement differed
  only slightly. Only the scan links between gates (241 to 2) and the top's
  global-route count (246 to 0) stand out beyond that.
* Sign-off was not run on these test layouts. Release 1.0's own layouts were
  not rebuilt. Without the settings the changed scripts take the old path,
  except the tracker SRAM check, which passes each pin driven straight from
  ``clk`` as before and prints one more count.

Checks
------

The scan shift simulation (``make scan-flush-lane`` and ``scan-flush-top`` on
the routed layouts with the settings) passed on all 20 chains::

   SCAN FLUSH PASS: betio_lane, 4 chains, 4810 flops, 1275 shift cycles, 1 s
   SCAN FLUSH PASS: betio_cap, 20 chains, 27229 flops, 2700 shift cycles, 3 s

No chain ends on a synchronizer's first stage. The lane run again with the
changed scripts and no settings gave a ``6_final.def``, netlist and chain list
byte-identical to a run of the same rules on the scripts before this change
(4 and 8 threads give the same layout).
