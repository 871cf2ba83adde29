Top sign-off checks 01
======================

``signoff run signoff/betio_cap.toml --only timing,routing,grid,placement,macros``
and ``--only power,ir``, each with ``-D top_dir=`` and ``-D lane_views=`` pointing
at the private build of top_route_01, 4 jobs. Layout 1 is the routed top before
the hold repair on the routed layout, layout 2 the one after it.

Every item of the layout and timing checks passed on layout 2. The only
failures printed are the pending rows of these checks, which no longer have a
miss under them::

   fail pending/*: nothing fails under the pending row betio_cap:slack: remove the row

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout 1
     - Layout 2
   * - Setup slack, SS (ps)
     - +100.1
     - +100.1
   * - Hold slack, FF (ps)
     - -2.8 (3 of 17,603 endpoints)
     - +4.7
   * - Hold slack, SS / TT (ps)
     - not noted
     - +12.3 / +9.1
   * - Clock skew / latency (ps)
     - 56.7 / 381.3
     - 56.7 / 381.3
   * - Port skew (ps)
     - 14.1
     - 14.1
   * - Clock slew (ps)
     - 28.3
     - 28.3
   * - Router violations, opens, shorts
     - 0
     - 0
   * - Checks passed (items, pending rows aside)
     - all but hold at FF
     - all

The register clock's registers arrive at 381 ps (SS) and the core clock's at
370 ps, so the 13 buffers at the register clock's root hold the crossings to
about 11 ps of skew.

Static IR drop
--------------

The first run fed each bump at a single point on the nearest strap of its rail
and read a drop over the specification's 2.0% on both rails::

   fail drop/VDD: 2.7197 % (at most 2), 19 mV at clkbuf_leaf_153_clk (424.818, 223.83)
   fail drop/VSS: 2.9734 % (at most 2), 20.8 mV at u_tracker.g_way[3].u_bank.g_half[1].u_sram.u_macro (441.624, 182.544)

The drop rises from under 3 mV in the west half to 12 to 20 mV over the
tracker, the band's east end and the east column, and is 12 to 17 mV even next
to a feed point there. M9 is thin (0.4 ohm a square in the sign-off rules), so
a single point per bump leaves each strap to carry the bump's current along
its length. A pad of 16 um feeds its rail's strap over the pad's whole width,
so the feed points now lie every 4 um along the strap under each pad (180 on
VDD, 160 on VSS). The bump model (50 um grid, ground bumps offset by half a pitch,
16 um pads) is an assumption of this run; the chip's bump map was not at hand.

.. list-table::
   :header-rows: 1

   * - Feed points
     - VDD drop
     - VSS drop
     - Verdict (limit 2.0%)
   * - One point per bump (36 and 32)
     - 19.0 mV, 2.72%
     - 20.8 mV, 2.97%
     - fail
   * - Straps under each 16 um pad (180 and 160)
     - 7.9 mV, 1.13%
     - 11.3 mV, 1.61%
     - pass

The worst points stay in the north-east corner, at the last tracker macro
(VSS) and at a clock buffer on the north edge (VDD).

Power on the workload was 61.7 mW, of which the eight tracker macros take
28 mW by the specification's 3.5 mW each. The lanes' own power counts only as
their Liberty views state it, which is far below the 31.2 mW a lane drew in its
own sign-off run, so the drop over the lanes is underestimated.

Not run: drc, lvs, the function and logic checks, and a whole run; the
``levels`` check needs a whole run at both levels.

The run was made on commit 07ce6af (the top RTL before the core reset change, the lane of lane_route_02), with the layout changes that commit 425d3d1 later committed still uncommitted in the tree.
