Top routing 01
==============

``make cts-top``, ``grt-top``, ``route-top`` and ``final-top`` on the top of
commit 07ce6af with the routed lane's views (top_views_01), 8 threads, in a
private build folder, each stage restarted from the saved database of the stage
before. This record covers global routing, detailed routing and the hold repair
on the routed layout; the tree is in top_cts_01.

Global routing
--------------

The trial's overflow (3,160 tracks) and this top's first global route (4,248
tracks) sat in one place: the tracker row between x 300 and 370 um, from the
band up to y 200 um, 95% of it on horizontal layers, 2,711 tracks on M6. The
placer puts the banks' compare and update logic of ways 1 and 2 in the 21.6 um
gap between the middle macro pairs, while the macros' pins face the pairs' own
channels, so their read and write data cross a macro. Over a macro M6 is the
only horizontal signal layer, and the platform's global-route settings reserve
25% of every layer, although the top puts no power on M4 or M6. Usage over the
whole die was 12%.

``flow/betio_cap/global_route_pre.tcl`` now reserves 10% of M2, 5% of M3, M5 and
M7, and nothing on M4 and M6. The remaining overflow is local: 69 tracks on M2
and M3 at the band's east end (x 320 to 340 um), where 400 repair buffers and
the band's last stages meet lane 3's record pins, and the router reports free
tracks on every one of those edges. Cells fill only 17% of that spot;
the wires crossing x = 330 um number about 1,360, about 820 of them in the band
rows, against the 336 the band was sized for.

The routing step's own repair is skipped (``SKIP_INCREMENTAL_REPAIR``). Its
design repair buffered 10,345 nets for sharper edges because they run into or
over a lane, though no limit asked for it::

   [INFO RSZ-0038] Inserted 11802 buffers in 9949 nets.

after which setup read -321 ps and the timing repair resized 12,000 cells and
added 4,455 hold buffers. ``global_route_post.tcl`` repairs timing alone on the
global routes and reports the limits that design repair would have kept (no
slew, capacitance or fanout violation).

Detailed routing and hold on the routed layout
----------------------------------------------

Detailed routing went from 4,584 violations to 0 in six iterations (3 min 28 s).
Sign-off on that layout found hold at FF short by 2.8 ps on 3 of 17,603
endpoints (AXI inputs into the register clock's first flops), where the flow's
own final report read +1.3 ps. ``flow/betio_cap/route_post.tcl`` now extracts
the routed layout, puts one BUFx2 in front of every endpoint under 6 ps of hold
slack that has 60 ps of setup slack, reroutes the touched nets, and extracts
again::

   Routed hold: 59 endpoints under 6.0 ps, worst -1.0 ps
   Routed hold: 59 buffers, 119 nets rerouted
   Routed hold after repair: 0 endpoints under 6.0 ps, worst 6.0 ps

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Hold buffers
     - Overflow (tracks)
     - Router violations
     - Time
   * - Placement (ideal clocks)
     - +81.3
     - -49.3
     - 0
     - 
     - 
     - 2 min
   * - Clock tree, after repair
     - +37.0
     - +3.7
     - 1,072
     - 
     - 
     - 40 s
   * - Global route, before / after repair
     - -32.4 / +82.7
     - -22.5 / +2.5
     - 877
     - 69 / 70
     - 
     - 43 s
   * - Detailed route and routed hold repair
     - +94.0
     - +6.0
     - 59
     - 
     - 0
     - 3 min 31 s
   * - Final report (extracted, flow's view)
     - +93.8
     - +6.0
     - 
     - 
     - 
     - 50 s

Against routing trial 01: hold buffers 8,140 to 2,008, repair buffers at global
route 12,418 to 0, overflow 3,160 to 70, router violations 18 to 0, and the
final report now extracts the layout (the trial stopped at RCX-0577).

Not done: the local overflow at the band's east end was not brought to zero by
placement, and the band's height was not revisited against the 820 wires that
cross its east end. The top's GDS merges the canonical lane GDS; DRC and LVS
were left to the whole sign-off run.

The run was made on commit 07ce6af (the top RTL before the core reset change, the lane of lane_route_02), with the layout changes that commit 425d3d1 later committed still uncommitted in the tree.
