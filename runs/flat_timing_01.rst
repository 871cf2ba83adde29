Flat timing across the hierarchy 01
===================================

``make flat-timing`` (``scripts/flat_timing``, OpenSTA, 2 threads, about 20
minutes) on the final layouts of both levels: the lane's whole sign-off run and
the top's final whole run under ``build/signoff/``, commit 4202569 (top layout
of commit 2d4759f, lane layout of cb73762). Each session loads one corner and one
mode, reads the top's netlist with the four lanes linked from the lane's netlist,
the lane's SPEF under each instance path, the top's SPEF, and one joined SPEF for
the nets that cross a lane's edge.

The first runs of the script, on the top of commit 425d3d1, read hold -9.8 ps at
FF on the lanes' record outputs::

   -9.8 ps  u_lane3/u_fifo.rec_data[15]$_DFFE_PP_/QN -> g_band[3].u_band.data_pipe[0][15]$_DFF_P_/D

The path showed the top-level part of that net with no wire at all. OpenSTA keeps
a net's parasitics under its highest-level net, so the lane's inner part (read
under its instance path) and the top's part (which ends at the lane's pin) never
formed one network: 814 drivers were only partly annotated, the two clock leaves
that feed the lanes among them. The script now joins those nets into one SPEF per
corner and stops on any driver that is left unannotated without a reason. The
5,624 drivers it reports as unannotated are all outputs with no load (unused
carry outputs of full adders and the unused AXI inputs). On the same layouts the
boundary hold then read +11.1 ps, against +12.1 ps in the top's timing with the
lane's view.

Results on the final layouts (ps, TNS 0 everywhere, 0 unexplained drivers):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Hold WNS
   * - func
     - SS
     - +98.6
     - +17.5
   * - func
     - FF
     - +268.9
     - +5.3
   * - shift
     - SS
     - +868.6
     - +17.5
   * - shift
     - FF
     - +907.2
     - +5.3

Across a lane's edge the worst hold is +11.5 ps at FF
(``u_lane2/u_fifo.rec_data[19]`` into the band), and the worst setup +175.7 ps at
SS (``u_tracker.clearing`` into ``u_lane0/rec_credit_q``). Inside the lanes flat
and lane-alone figures agree to 0.0 ps (hold +9.8 ps at FF), so the 4 to 6 ps
that other hierarchies lost inside a block did not appear here. The wire-bound
groups read syndrome +147.9, Chien +100.9, tracker compare +153.6 and its
registered words +219.2 ps.

Not checked: whether each no-load driver's net really has no wire in the SPEF.
