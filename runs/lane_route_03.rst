Lane routing and whole sign-off 03
==================================

``make final-lane`` and whole sign-off runs of the lane after the last RTL
changes of the lane (commit d2e8205: a runt frame no longer puts its EOF code
into S_ID[23:16]), each in a private build folder judged with
``-D lane_dir=FOLDER``, 4 threads. Layout took about 2 minutes a run and each
sign-off run about 30 minutes.

The first run (flow settings unchanged) passed every check but ``record``, whose
figures differ from run 02. Its setup slack had fallen from +114.3 to +57.7 ps,
on a path inside the Chien unit::

   setup/func/SS  0.057681 ns (at least 0),
   u_chien.divide_conjugate[6]$_DFF_P_/QN to u_chien.divide_inverse[9]$_DFF_P_/D

That meets the period but not the 60 ps that the syndrome and Chien trees must
keep at sign-off for the kit update (review rows R9 and R10). The framer change
does not touch that path. Placement simply fell differently, and the flow's
repair stopped at zero slack, so the margin had been luck. The layout now
repairs setup to 70 ps (``SETUP_SLACK_MARGIN`` in ``flow/betio_lane/config.mk``),
and the second run, with ``--record``, passed whole::

   SIGNOFF PASS betio_lane: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record
   setup/func/SS  0.1007 ns (at least 0),
   u_framer.frame_lag[1]$_DFF_P_/QN to u_builder.duration[9]$_DFFE_PP_/D
   hold/func/FF   0.0098 ns (at least 0),
   u_correct.group_code[31][0]$_DFF_P_/QN to u_chien.divide_inverse[6]$_DFF_P_/SI
   drop/VDD 0.531 % (at most 1), 3.72 mV at u_fifo.u_records.u_macro

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 02 (0434b57)
     - First run, margin 0
     - Second run, margin 70 ps
   * - Setup slack, SS (ps)
     - +114.3
     - +57.7 (Chien)
     - +100.7 (record builder)
   * - Chien group after placement (ps)
     - +121.9
     - +56.2
     - +56.2 (the margin acts from the tree's repair on)
   * - Hold slack, FF (ps)
     - +10.5
     - +10.1
     - +9.8
   * - Cell area (um²)
     - 3,778.9
     - 3,779.4
     - 3,776.7
   * - Synthesized cells
     - 21,327
     - 21,461
     - 21,461
   * - Power on the workload (mW)
     - 31.2
     - 31.2
     - 31.2
   * - Static IR drop, VDD (limit 1.0%)
     - 0.53%
     - not read
     - 0.53%
   * - Verdict
     - SIGNOFF PASS
     - FAIL (record only)
     - SIGNOFF PASS, figures recorded

The lane's mutant survivors are unchanged (rs_buffer read address bit 7 stuck
in an idle read enable, rs_lock's outstanding count on the first word). The
repair to 70 ps cost no measurable area. The hold slack of 9.8 ps leaves the
4 to 6 ps that flat timing of a hierarchy is known to lose inside a block.
