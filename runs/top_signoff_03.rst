Top sign-off 03, the final whole run
====================================

The lane was first run whole again on commit da88583 (its RTL of 15424cf, whose
netlist is byte-identical to that of its layout from cb73762), with ``--record``:
SIGNOFF PASS, 28 checks, figures unchanged. The top was then laid out with
``make final-top`` (6 threads, 6 minutes 36 seconds) from the settings of commit
2d4759f, and ``signoff run signoff/betio_cap.toml --record`` (8 jobs, 75 minutes,
of which DRC took 56) ran on commit cf7e31e. The pending list was empty.

Verdict::

   SIGNOFF PASS betio_cap: 29 passed; not applicable: frozen, antenna, rebuilt,
   faults, record
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   PASS  levels       1 of 1 items passed

Against the first whole run (top_signoff_02), the M8 and M9 mesh stands at half
the pitch, the M2 to M7 via stacks have a cut pitch of 0.08 um, the lanes'
assertions wait for a reset, and the configuration lists the unused AXI bits and
relates ``axi_clk`` to ``clk``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Whole run 01
     - Whole run 02 (this)
   * - Checks failed
     - gatesim, structure, crossings, ir, drc, levels, record
     - none
   * - Setup slack, SS (ps)
     - +79.6
     - +98.6 (register counter carry chain)
   * - Hold slack, FF (ps)
     - +5.0
     - +5.3 (band into the merge, scan input)
   * - Static IR drop, VDD / VSS (limit 2.0%)
     - not read / 2.093%
     - 0.942% / 1.136%
   * - DRC markers judged (212 of 1,058 windows)
     - 71,941 of V6.S.1-2-3
     - 0
   * - Power on the workload, TT (mW)
     - 186.4
     - 186.4 (lanes 124.8, trackers 28.0)
   * - Cell area without macros (um²)
     - 5,879
     - 5,777
   * - Global-route overflow (tracks)
     - not read
     - 7, on M3 and M5
   * - Hold buffers (tree, global route, routed layout)
     - not read
     - 1,020 + 1,107 + 70
   * - Router violations
     - 0
     - 0
   * - Mutants, all / control
     - passed
     - 28 of 30 / 17 of 20

Report lines::

   setup/func/SS  0.098562 ns, u_regs.g_lane[0].g_counter[4].g_symbols.u_counter.count[3] to ...count[31]
   hold/func/FF   0.005331 ns, g_band[0].u_band.data_pipe[0][16] to u_merge.g_lane[0].g_slot[1].g_word[2].bank[19]/SI
   drop/VDD 0.942 % (at most 2), 6.59 mV at u_lane3
   drop/VSS 1.1361 % (at most 2), 7.95 mV at u_lane1
   port_skew/func/SS/clk 0.014744 ns (at most 0.04706)
   slew/func/TT 37.288 ps (at most 60), 0 of 7989 pins over

The project's own checks on these layouts: ``make flat-timing`` passes (setup
+98.6 ps, hold +5.3 ps, flat_timing_01), ``make ir-total`` reads 1.473% on VDD
and 1.627% on VSS for lane and top together (limit 3.0%), ``make scan-flush-top``
shifts all 20 chains (27,225 flops), ``make targets-top-final`` and
``make targets-lane-final`` pass (SLVT 7.6% and 1.2%), and the +8% capacitance
run keeps +96.3 ps (cap_margin_01).

Not judged: DRC ran on a fifth of the die's windows, as sign-off draws them; LVS
traced metal to the cells' pins, since the kit has no LVS deck, and did not look
inside the lanes or the tracker macros, which have no layout.
