Release 1.2 ECO 01: SRAM clock gates at both levels
===================================================

``make r12-eco-lane r12-views-lane r12-equiv-lane`` and then ``make r12-eco-top
r12-equiv-top`` (``mk/r12_eco.mk``, 8 and 6 threads) on copies of release 1.1's
lane and top databases, followed by ``signoff run signoff/betio_lane_r12.toml -j 6
--record`` and ``signoff run signoff/betio_cap_r12.toml -j 10 --record``. The ECO
session (``eco/r12_gating.tcl``) takes 13 seconds on the lane and 21 on the top,
and each level's final report and GDS under a minute. The lane's sign-off took
11 minutes 25 seconds and the top's 27 minutes 25 seconds.

Change
------

The session finds every SRAM clock pin by query (``wclk`` and ``rclk`` of the
register files, ``clk`` of the tracker SRAMs), checks that each is driven alone
by its own ``BUFx12f`` leaf, and takes the enable net from the SRAM's own enable
pin (``wen_in``, ``ren_in`` or ``ce_in``). That net already carries the SRAM's hold
buffers, so the gate samples exactly what the SRAM samples. Each gate is created
at its leaf's origin and orientation, its clock input joins the leaf's input net,
its output drives the leaf's output net, its test input takes the test net of
the nearest existing clock gate, and the leaf is removed. Every other cell is
locked while the gates are legalized, and only the touched nets are routed again
(17 in the lane, 24 at the top). The gate instances carry the names that the
patched RTL's synthesis gives them (``u_buffer.u_lower.u_read_gate.u_icg``,
``u_tracker.g_way[0].u_bank.g_half[0].u_sram.u_clock_gate.u_icg``).

The gate is wider than the leaf (2.59 um against 0.97 um), so legalization moved
some gates off the leaf's origin: by 0 to 2.7 um at the top and 2.7 to 7.6 um in
the lane, where the codeword buffer's upper-half leaves stood in a full row.

Gate flavor
-----------

Three attempts decided the gate's threshold flavor. In each, the SRAM clock's
arrival was read at both corners after the edits were routed and extracted.

.. list-table::
   :header-rows: 1

   * - Gate
     - SS arrival change
     - FF arrival change
     - Result
   * - ICGx8DC_ASAP7_75t_R (the plan's cell), lane
     - +11.4 to +12.9 ps
     - +2.2 to +3.1 ps
     - outside the 10 ps bound at SS
   * - ICGx8DC_ASAP7_75t_SL, lane
     - −5.8 to −7.8 ps
     - −2.2 to −3.1 ps
     - inside; the lane's own gates are SLVT too
   * - ICGx8DC_ASAP7_75t_SL, top
     - −5.1 to −11.4 ps
     - −1.9 to −4.5 ps
     - way 3, half 1 outside the bound
   * - ICGx8DC_ASAP7_75t_L, chosen for every gate
     - −3.9 to +2.6 ps
     - −2.3 to +0.2 ps
     - inside at every SRAM of both levels

The RVT gate is slower than the leaf it replaces by about 9 ps at SS, and its
larger clock pin (5.6 fF against 2.2 fF) slows the tree net by another 3.6 ps. The
session therefore tries the three flavors of ICGx8DC, which share one footprint
and pin layout, on the routed wires, and keeps the one whose slow-corner arrival
lies nearest release 1.1's among those that keep the fast-corner arrival inside
the hold window. LVT won at all 14 SRAM clock pins.

Clock arrivals and hold windows
-------------------------------

From ``build/r12/*/reports/clock_arrivals.txt``, timed in the ECO session with the
updated extraction rules. Arrivals are in ps from the clock port. "Hold" is the
least hold slack over the SRAM's address, data and enable pins, and the window
is that slack less 2 ps.

.. list-table::
   :header-rows: 1

   * - Clock pin
     - SS 1.1
     - SS 1.2
     - FF 1.1
     - FF 1.2
     - Hold 1.1
     - Hold 1.2
   * - lane ``u_buffer.u_lower`` ``wclk`` / ``rclk``
     - 224.6 / 225.1
     - 225.8 / 226.1
     - 101.8 / 102.1
     - 101.6 / 101.8
     - 19.2
     - 21.6
   * - lane ``u_buffer.u_upper`` ``wclk`` / ``rclk``
     - 226.3 / 225.8
     - 226.1 / 225.9
     - 102.8 / 102.5
     - 101.9 / 101.7
     - 18.8
     - 19.5
   * - lane ``u_fifo.u_records`` ``wclk`` / ``rclk``
     - 226.4 / 226.3
     - 226.3 / 225.8
     - 102.9 / 102.8
     - 102.2 / 101.7
     - 16.7
     - 19.0
   * - top way 0, half 0 / 1
     - 437.6 / 437.2
     - 436.0 / 436.8
     - 206.3 / 206.0
     - 204.8 / 205.3
     - 30.2 / 29.7
     - 30.4 / 29.1
   * - top way 1, half 0 / 1
     - 433.9 / 434.2
     - 434.7 / 435.4
     - 206.9 / 207.1
     - 206.4 / 206.8
     - 32.5 / 30.6
     - 31.3 / 29.1
   * - top way 2, half 0 / 1
     - 449.5 / 448.7
     - 451.5 / 451.3
     - 221.2 / 220.6
     - 220.9 / 220.8
     - 28.9 / 31.0
     - 26.3 / 27.9
   * - top way 3, half 0 / 1
     - 448.6 / 450.6
     - 450.6 / 446.7
     - 220.5 / 221.0
     - 220.4 / 218.7
     - 49.7 / 43.9
     - 49.2 / 46.2

No SRAM clock arrives later at FF by more than 0.2 ps, against windows of 14.7 ps
and more, so no hold buffer was needed, and the hold repair added none. At SS
every arrival stays within 3.9 ps of release 1.1's. The registers and leaves on
the tree nets that the gates joined moved by 5.0 ps at most in the lane and 4.3
ps at the top.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane 1.1
     - Lane 1.2
     - Top 1.1
     - Top 1.2
   * - Cells added / removed / resized / moved
     - 
     - 6 / 6 / 0 / 0
     - 
     - 8 / 8 / 0 / 0
   * - Setup, ECO session (ps)
     - +73.3
     - +70.7
     - +66.0
     - +66.0
   * - Hold, ECO session (ps)
     - +9.7
     - +9.7
     - +5.4
     - +5.4
   * - Setup, sign-off SS (ps)
     - +89.7
     - +87.1
     - +69.3
     - +69.2
   * - Hold, sign-off FF (ps)
     - +9.8
     - +9.8
     - +5.8
     - +5.8
   * - Power on the workload, TT (mW)
     - 31.28
     - 17.73
     - 186.61
     - 112.70
   * - Sign-off
     - PASS
     - PASS (29 checks)
     - PASS
     - PASS (30 checks)

Release 1.1's sign-off figures are release run 02's (87397e9). The equivalence
runs proved both ECO netlists equal to the patched RTL: the lane in 11 s and the
top in 11 s, with both clocks, the lanes and SRAMs compared at their pins (12
boxes). Sign-off's ``equiv``, ``rtl`` and ``frozen`` (ports, pin shapes, pin
order and outline against release 1.1's DEF) passed at both levels.

The lane's power by part (``make power-parts POWER_RUN=build/r12/so_lane
POWER_LEVEL=lane``) gives 3.659 mW on the six SRAM clock pins, against 17.134 in
release 1.1, which equals each pin's energy at its enable's duty (0.178, 0.173 and
0.289). The logic falls from 8.514 to 8.442 mW, the leaf buffers' share. At the
top (``POWER_LEVEL=top``) the eight tracker SRAM clock pins fall from 22.845 to
2.644 mW at chip-enable duties of 0.093 to 0.164, the top's own power from 61.81
to 41.50 mW, and the tile, with each lane at 17.8 mW, from 186.61 to 112.70 mW.

Not checked here
----------------

- The ECO's own timing reads both corners in one session. Sign-off, one corner at
  a time, gives the figures above.
- The arrivals are the ECO session's, not sign-off's, which reports no arrival
  at a pin.
- The first two attempts were not signed off, and their layouts are not kept.
