Top sign-off 04, the top with unit regions
==========================================

The top was laid out again in the main build folder with ``make THREADS=8
final-top`` from the settings of commit 0e57039 (unit regions, chains kept by
clock gate) and e034327 (the don't-use cells barred before the repair after
detailed placement), on the lane of the same session. The lane was signed off
whole first, with ``signoff run signoff/betio_lane.toml -j 5 --record`` on
commit 06f7b7f (SIGNOFF PASS, 28 checks, 18 minutes), because ``scan_en`` is
now timed in the shift mode and the timed endpoints changed. The top's whole
run, ``signoff run signoff/betio_cap.toml -j 10 --record`` on the same commit,
took 39 minutes and peaked at about 36 GB of the machine's memory with the
other work of the session.

Verdict::

   SIGNOFF PASS betio_cap: 29 passed; not applicable: frozen, antenna, rebuilt,
   faults, record
   setup/func/SS 0.079963 ns, u_tracker.g_way[3].u_bank.entry[100] to u_output.g_entry[2].entry[247]
   hold/func/FF  0.005555 ns, u_merge.g_lane[3].g_slot[1].g_word[0].bank[37] to u_merge.g_lane[1].g_slot[0].g_word[0].bank[47]/SI
   drop/VDD 0.94114 % (at most 2), drop/VSS 1.137 % (at most 2)
   clocks slew/func/TT 27.064 ps (at most 60)

.. list-table::
   :header-rows: 1

   * - Figure
     - top_signoff_03
     - This run
   * - Setup slack, SS (ps)
     - +98.6
     - +80.0 (bank word into the output queue)
   * - Hold slack, FF (ps)
     - +5.3
     - +5.6
   * - Global-route overflow (tracks)
     - 7
     - 0
   * - Hold buffers (tree, global route, routed layout)
     - 1,020 + 1,107 + 70
     - 287 + 353 + 5
   * - Fractional-drive cells in the final netlist
     - 4,690 (counted on this session's rebuild of its settings)
     - 0
   * - Cell area without macros (um²)
     - 5,777
     - 5,729
   * - Power on the workload, TT (mW)
     - 186.4
     - 186.5
   * - Timed endpoints / exceptions
     - 35,870 / 8
     - 43,863 / 7 (``scan_en`` timed in shift)

The setup loss of 18.6 ps is the price of the regions: the worst path now runs
from a tracker bank's registered word through the update logic in the middle
gap to the output queue at the foot of the east column, and the register
counters' carry chains fell to +80.6 ps as well (top_route_02). Every
wire-bound tree keeps more than 60 ps. The fractional-drive inverters came from
the repair after detailed placement, which ran without the don't-use list; with
them gone, the kit update's ECO has 21 banned cells to replace instead of 3,543.
