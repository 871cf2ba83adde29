Top placement 02
================

A series of top layouts, each taken through global routing with
``make THREADS=6 TOP_DIR=build/trial_top/NAME grt-top`` (the last ones with 4
threads) on commit 3737118, with the layout changes that commit 0e57039 later
committed still uncommitted in the tree, the lane's routed views and the
baseline's netlist. Each run was judged by its global-route overflow, the hold buffers of the tree and
global-route repairs, and its placement, drawn by unit. The baseline (the
committed settings, rebuilt) gave the same figures with 6 and 8 threads.

Global-route overflow
---------------------

The baseline's 7 tracks of overflow lay at the band's east end, on M3 and M5,
between x 324 and 351 um and around the north-east corner of ``u_lane3``. Counted
from the global routes, 673 nets cross the band rows (y 122.0 to 140.6 um) at
x = 330 um, where the outline assumed 336:

.. list-table::
   :header-rows: 1

   * - Class, nets crossing the band at x = 330 um
     - Baseline
     - Settings of this record (run t10)
   * - Record words, valid, stamp and credit
     - 200
     - 239
   * - Time bus
     - 85
     - 66
   * - Tracker buses (bank words, key, write data, result fields)
     - 253
     - 136
   * - Merge and output queue
     - 64
     - 1
   * - Registers and counters
     - 1
     - 12
   * - Scan links
     - 4
     - 2
   * - Clock
     - 66
     - 6
   * - All
     - 673
     - 462

A net is put in a class by the registers, macros and ports at the ends of its
logic cone. The picture of the baseline's placement explains the tracker's
share: the merge's slot registers had spread into the band and into the tracker
macros' channels, and the compare logic of ways 0 and 1 stood in the middle gap,
80 um east of its macros, so that both banks' read and write words crossed the
east end of the band beside the record words. Only the record words belong there.

``flow/betio_cap/macros.tcl`` now gives the units placement regions: each bank in
its pair's channel, the merge in the east column over a foot left to the output
queue and the port buffers, and the time bus's first registers in a column east
of ``u_lane3``. A cell of logic joins a region when its fan-out, or else its
fan-in, ends only at that unit's registers. The placer keeps every other cell out
of a region, so the regions bind global placement only, and
``global_place.tcl`` removes them before legalization. A soft blockage keeps cells
out of the corner east of ``u_lane3``, where every band wire turns into or out of
the east column and where the supply straps' via stacks leave 3 to 5 vertical
tracks in a gcell.

The runs of the series:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow
     - Hold buffers (tree + global route)
     - Setup / hold at global route (ps)
   * - baseline
     - committed settings
     - 7
     - 1,020 + 1,107
     - +66.6 / +4.2
   * - t1
     - regions for the banks with the band under each pair, the update logic and
       the merge; named registers only
     - stopped at placement: setup -1,694 ps before repair, the merge's logic
       and the output queue pushed out of the east column
     - 
     - 
   * - t3
     - logic joins regions by its cone, regions removed after global placement
     - 6,035, global route failed: the banks' band regions pushed lane 3's band
       stages and the port buffers under ``u_lane3``
     - 303 + not run
     - 
   * - t4
     - banks in their channels only, update logic in the middle gap, merge region
     - 5,170, failed: the update logic packed into the 19 um gap between macros
     - 475 + not run
     - 
   * - t5
     - banks in their channels only
     - 15, every lane's record-word stage at the corner of ``u_lane3``
     - 343 + 337
     - +31.4 / +4.4
   * - t6
     - band stages held over their lanes, merge region
     - 2
     - 334 + 175
     - +86.7 / +5.2
   * - t7
     - time bus's first registers 90 um up the east column
     - 4
     - 306 + 164
     - +72.4 / +3.6
   * - t8
     - soft blockage over the corner
     - 1, at the corner
     - 243 + 316
     - +38.3 / +5.4
   * - t10
     - t8 without the band-stage strips
     - 0
     - 287 + 353
     - +36.5 / +4.6

Holding the band stages over their lanes (t6 to t8) moved the record-word stage
next to each lane's pins, whose short wires then missed hold at FF, and left the
corner's last track of overflow. Without the strips the merge's region alone
keeps the stages out of the corner, and they settle along the band.

Hold buffers
------------

Sorted by the endpoint of each buffer chain (all stages: tree, global route and
routed layout):

.. list-table::
   :header-rows: 1

   * - Class
     - Baseline
     - t10
   * - Scan links between flops behind different clock gates
     - 1,755
     - 19
   * - Scan links behind one gate
     - 42
     - 124
   * - Scan-in ports
     - 23
     - 23
   * - Time-bus inputs
     - 148
     - 67
   * - Lane record words into their band stage
     - 1
     - 183
   * - Others (AXI, clock crossings, tracker, ports)
     - 228
     - 229
   * - All
     - 2,197
     - 645

Scan links. The chains were ordered by place alone, so consecutive flops often
hung on different clock gates (4,272 of 7,985 links), and each such link met
hold only by the skew between the two branches. ``scan_stitch.tcl`` now keeps the
flops of one gate together within each chain's placement order, the gates in
the order in which their first flop comes, and starts each chain with the whole
group of its first flop's gate. Chain lengths and ends are as before.

Time bus. The port's hold budget counts from the mean clock arrival, which the
gated branches set at FF, while the ungated ``time_bus_q`` flops are clocked 35
to 50 ps later there (early and late arrivals, uncertainty and hold time
included). They stood 38 um from their pins and took two to four buffers a bit.
They now stand 90 to 100 um up the east column, on the way that the time bus
takes to the band anyway, and the wire gives most of that delay within the
port's 391 ps setup budget.

Scan-in ports. A first flop behind a clock gate was tried (t5 and t6) and kept
the same four to eight buffers a port (22 in all against 23), since the early and
late arrivals alone differ by about 20 ps at FF. The chains start at the nearest
flop as before.

Lane record words. With the band stages close to the lane pins, the lanes' record
outputs (144 ps clock to output at FF) reach the stage in a few picoseconds, and
the ungated stage flop is clocked late at FF. This class grew with every layout
that shortened those wires.

Not done: the scan-in ports and the record-word stages are not placed for their
hold budget, the tree is balanced at SS only, so ungated flops stay 30 to 50 ps
late against gated ones at FF, and each run's tracker and AXI classes move by
tens of buffers from one tree to the next.
