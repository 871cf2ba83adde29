Top sign-off 02, the first whole run
====================================

The first whole sign-off run of the top: ``make views-lane``, ``make synth-top``
and ``make final-top`` (8 threads, 4 minutes of layout) in the main build folder
on commit 425d3d1, with the routed lane of lane_route_03, then
``signoff run signoff/betio_cap.toml`` (8 jobs, 71 minutes, of which DRC took 68).
The sign-off configuration already charged each lane with its own run's 31.2 mW,
which commit da88583 committed, and the pending list was empty.

Verdict::

   SIGNOFF FAIL betio_cap (not signed off): 23 passed; failed: gatesim, structure,
   crossings, ir, drc, levels, record

.. list-table::
   :header-rows: 1

   * - Check
     - Report line
     - Cause and fix
   * - gatesim
     - ``fails from seed1, seed2, seed3, ones: pcs_transcode.sv:151: Assertion failed``
     - The lanes run as RTL for about 12 cycles before the top's reset reaches
       them, and their assertions judged random state. The assertions are now
       armed by a mark that only a reset writes (commit 15424cf); the lane
       netlist is unchanged, and ``--only gatesim`` then passed 24 of 24.
   * - structure
     - ``4 constant outputs``, ``22 unread inputs``
     - The response codes are always OKAY, and the register map ignores the
       address's low bits, the data's high half and two strobes. Listed under
       ``[[allow]]`` with that reason (commit da88583).
   * - crossings
     - ``1316 crossings with no [[crossing]] entry``, ``other/rst_n ... matches
       no crossing``
     - ``axi_clk`` keeps a fixed phase to ``clk``: ``related_clocks`` now says so.
       The shift-mode reset entry matched nothing, since shift is not searched,
       and was removed (commit da88583).
   * - ir
     - ``drop/VSS: 2.093 % (at most 2), 14.7 mV at u_lane0``
     - With the lanes' current through the top's grid, the M8 and M9 mesh was too
       thin over the lanes. Both now stand at half the pitch (commit 002b19a):
       0.94% on VDD and 1.14% on VSS in ``--only power,ir`` on that layout.
   * - drc
     - ``V6.S.1-2-3: 71941 of 'Min. spacing between V6 : 45nm'``
     - The M2 to M7 via stacks of the top's grid had the generated cut pitch.
       They now get ``-cut_pitch 0.08`` (commit 002b19a). The deck ran on 212 of
       the die's 1,058 windows.
   * - levels
     - ``so_lane_v3/report.json says PASS, but changed since: rtl/lane/...``
     - The lane's assertion change touched its RTL after its run; the lane is run
       whole again before the next top run.
   * - record
     - ``runs/signoff.csv has no row for betio_cap``
     - The next whole run writes the top's figures with ``--record``.

Figures of the run (setup and hold from sign-off's own extraction, SS and FF)::

   setup/func/SS 0.079642 ns, u_regs...u_counter.count[2] to ...count[31]
   hold/func/FF  0.004992 ns, u_output.rec_data[81] to u_output.g_entry[1].entry[148]/SI
   power 186.4 mW on the run test=workload (TT), of which the lanes 124.8 and the trackers 28.0
   synth_cells 25935, cell area 5,879 um2, wire length 514,870 um
   port skew 11.4 ps (clk), 1.8 ps (axi_clk); mutants passed (50 minutes)

The worst setup path is now a counter's carry chain in the register block, the
cost of the core reset passing through a gate since commit d2e8205. Equivalence,
LVS (traced to the cells' pins; the kit has no LVS deck), routing, electrical,
clocks and every timing item passed.
