Workload power by part 01
=========================

``make power-parts`` (``scripts/power_parts``) on release run 02's sign-off
folders of ``betio_lane_r11`` and ``betio_cap_r11`` (commit 87397e9), which
measure power on the workload at TT. This is the release 1.1 figure that
release 1.2's SRAM clock gating starts from. The report states::

   betio_lane_r11: 31.28 mW on the run test=workload, mode func, corner TT
   betio_cap_r11: 186.6 mW on the run test=workload,case=top_workload_pause, mode func, corner TT

The script reads the run's instance table (``power/instances.tsv``), the macro
Liberty that sign-off used (``power/macro*.lib``), the workload's activity
(``activity/activity.tcl``) and the configuration's ``macro_mw``. The SRAM
clock pins are the toggle density of each pin times its Liberty energy, which is
1.345 pJ on every edge, enabled or not. At the workload's 0.942 ns period that
is 2.856 mW for each pin. The rest of each SRAM instance's Liberty power is its
leakage (0.129 mW a macro), its data and enable pins and its output nets. The
logic is split by sign-off's own groups, and the script fails unless those
groups add up to the instance table's non-macro power, the SRAMs and lanes to
``macro_power_mw``, and all parts to ``power_mw``, each within 0.01 mW. Run
``make test-power-parts`` to see it fail on a missing file or column, a
mangled line and a total that does not add up.

Before: release 1.1
-------------------

.. list-table:: Power on the workload at TT (mW)
   :header-rows: 1

   * - Part
     - Lane
     - Top's own
   * - SRAM clock pins, from the kit's Liberty
     - 17.134 (6 pins)
     - 22.845 (8 pins)
   * - SRAM leakage and other pins, from the kit's Liberty
     - 0.431
     - 1.083
   * - SRAM power stated by the specification, added by sign-off
     - 5.200
     - 28.000
   * - Clock network
     - 2.036
     - 3.733
   * - Registers
     - 4.552
     - 4.841
   * - Other logic
     - 1.926
     - 1.308
   * - Total
     - 31.279
     - 61.810
   * - Four lanes, at 31.2 mW each in the top's configuration
     -
     - 124.800
   * - Tile
     -
     - 186.610

The first two rows together are the SRAMs' whole Liberty power, 17.565 mW in
the lane and 23.928 mW at the top. Note that the top's configuration adds
31.2 mW for each lane against the lane's own 31.279 mW, so the tile reads
0.3 mW low.

Enable duty on the workload
---------------------------

The duty is the share of the workload's time that the macro's enable pin is
high, from the same activity file that sign-off's power check read. The enables
come from registers and change only at clock edges, so the duty is also the
share of clock pulses that a gate on that enable lets through.

.. list-table:: Enable duty of each SRAM port
   :header-rows: 1

   * - Macro
     - Enable
     - Duty
     - Assumed
   * - Lane, ``u_buffer.u_lower.u_macro``
     - ``ren_in``, ``wen_in``
     - 0.178, 0.178
     - about 0.18
   * - Lane, ``u_buffer.u_upper.u_macro``
     - ``ren_in``, ``wen_in``
     - 0.173, 0.173
     - about 0.18
   * - Lane, ``u_fifo.u_records.u_macro``
     - ``ren_in``, ``wen_in``
     - 0.289, 0.289
     - about 0.29
   * - Top, tracker way 0, halves 0 and 1
     - ``ce_in``
     - 0.164, 0.149
     - 0.09 to 0.17
   * - Top, tracker way 1, halves 0 and 1
     - ``ce_in``
     - 0.116, 0.105
     - 0.09 to 0.17
   * - Top, tracker way 2, halves 0 and 1
     - ``ce_in``
     - 0.104, 0.094
     - 0.09 to 0.17
   * - Top, tracker way 3, halves 0 and 1
     - ``ce_in``
     - 0.102, 0.093
     - 0.09 to 0.17

The last column holds the duties that release 1.2's power estimate assumed.
Every measured duty agrees with them, and the upper buffer half reads 0.173,
slightly under the 18% assumed for both halves.

Predicted after: release 1.2
----------------------------

Each gated clock pin keeps its enable's duty of the 2.856 mW, which the script
prints as the "at duty" column. The clock network loses the six leaf buffers of
the lane and the eight of the top (BUFx12f, 0.114 and 0.151 mW in the instance
tables) and gains the gates. The gates were estimated with OpenSTA's power
report on one ICGx8DC_ASAP7_75t_R at TT driving the macro's 25 fF pin at each
enable's density and duty, 6.0 to 7.0 uW each in the lane and 3.8 to 4.9 uW at
the top. Each gate's clock pin also adds 3.5 fF to its tree net (5.9 against
2.3 fF in the TT Liberty), which is 1.8 uW a gate.

.. list-table:: Predicted power on the same workloads (mW)
   :header-rows: 1

   * - Part
     - Lane before
     - Lane after
     - Top's own before
     - Top's own after
   * - SRAM clock pins
     - 17.134
     - 3.659
     - 22.845
     - 2.644
   * - SRAM leakage and other pins
     - 0.431
     - 0.431
     - 1.083
     - 1.083
   * - SRAM power stated by the specification
     - 5.200
     - 5.200
     - 28.000
     - 28.000
   * - Registers, clock network and other logic
     - 8.514
     - 8.449
     - 9.883
     - 9.780
   * - Total
     - 31.279
     - 17.739
     - 61.810
     - 41.507

With four lanes at 17.739 mW the tile comes to about 112.5 mW (112.7 mW if the
top's configuration rounds the lane up to 17.8 mW). The lane then stays
1.8 mW under its limit of 19.5 mW, and the tile 9.5 mW under its 122 mW. Like
every figure here, these are estimates that rest on the kit's SRAM models, whose
only dynamic power is the clock pins' energy.

Not covered
-----------

The prediction leaves out any hold buffers that the ECO adds on macro inputs,
which cost a few microwatts each, and the changed wires of the rerouted nets.
The gate figures come from a session outside the project on the TT Liberty,
not from a routed layout. The lane duties are those of the lane's own workload
run, which is also the run that sets the lane's power at the top. Glitch power
is not counted, because the workload runs without cell delays.
