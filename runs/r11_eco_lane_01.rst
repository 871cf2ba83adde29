Release 1.1 lane ECO 01
=======================

``make r11-eco-lane r11-views-lane r11-equiv-lane r11-top-gds`` (``mk/r11_eco.mk``,
4 threads) on a copy of the kit update's lane database, with the patched RTL
from ``make r11-sources`` and its synthesis from ``make r11-synth-lane`` as the
equivalence reference, then ``signoff run signoff/betio_lane_r11.toml --only
slack,electrical,drc -j 4``. The ECO session (``eco/r11_lane.tcl``) took 13
seconds, the flow's final report and GDS merge about 17, the three timing views
and the abstract 22, the three equivalence runs 46, the tile's GDS 4 minutes 8
seconds and the partial sign-off 9 minutes 25 seconds. The same four targets
on an empty folder took 5 minutes 29 seconds, the patched synthesis included,
and gave byte-identical GDS files of the lane and the tile.

Change
------

Every cell and net that the change joins was found by query in the database.
The read enable is the output of an inverter on the QN of ``u_correct.tail``
(``_05400_``). The D of ``u_correct.first_held`` is an AND tree over the QN of
all seven ``word_index`` registers, so it serves as ``word_index == 0``
(``_22905_``). The reset reaches ``active_valid``'s D as ``net756``, which is
the QN of ``reset_n`` (the register behind ``rst_n``) inverted once more. Of the
QN of ``u_chien.err_valid``, three pins reach only registers of ``u_correct``:
``_23557_/A1`` and ``_23557_/B1`` through an inverter (``load_incoming``) and
``_23562_/A`` directly (``store_waiting`` and the waiting list's clock gate). Its
other loads feed ``u_lock`` and stay where they are.

The session added 16 cells, each placed at the mean of the cells on its nets and
then legalized with every other cell locked (``build/r11/betio_lane/reports/changed_cells.txt``):

.. list-table::
   :header-rows: 1

   * - Cell
     - Master
     - Place (um)
     - Function
   * - ``r11_live_ok``
     - OR2x2_ASAP7_75t_R
     - 25.218, 74.520
     - ``~live_ok`` from the QN of ``active_ok`` and ``active_valid``
   * - ``r11_live_used_0`` to ``_6``
     - OR2x2_ASAP7_75t_R
     - 25.0 to 26.2, 72.4 to 74.0
     - ``~live_used[e]``, one for each entry
   * - ``r11_late_read_gate``
     - AND3x1_ASAP7_75t_R
     - 23.004, 72.360
     - ``late_read``
   * - ``r11_late_read_n_gate``
     - NAND3x1_ASAP7_75t_R
     - 22.410, 72.360
     - ``~late_read``
   * - ``r11_active_valid_set``
     - AO21x1_ASAP7_75t_R
     - 32.940, 66.960
     - ``active_valid``'s D, old D or ``late_read & reset_n``
   * - ``r11_owed_or_late_gate``
     - NAND2x1_ASAP7_75t_R
     - 26.676, 65.340
     - ``list_owed | late_read``
   * - ``r11_list_owed_next_gate``
     - AND3x1_ASAP7_75t_R
     - 31.212, 64.260
     - ``list_owed``'s D
   * - ``u_correct.list_owed$_DFF_P_``
     - SDFHx1_ASAP7_75t_R
     - 28.458, 64.800
     - the owed mark, on ``active_valid``'s clock net ``clknet_leaf_13_clk``
   * - ``r11_list_taken_gate``
     - NOR2x1_ASAP7_75t_R
     - 26.352, 62.100
     - ``list_taken`` for ``_23557_``
   * - ``r11_list_taken_n_gate``
     - OR2x2_ASAP7_75t_R
     - 26.190, 61.560
     - ``~list_taken`` for ``_23562_``

Every load of the eight flags' QN nets moved onto its gate except the scan
input of the next flop in the chain (4 loads of ``active_ok`` and 1 to 3 of
each ``active_used``), which includes each flag's own hold path. The eight flags
were renamed from ``$_DFFE_PP_`` to ``$_DFF_P_``, since every branch of the
patched RTL now loads them and its synthesis names them so. Under the old names
the equivalence check found no partner for them (below).

Scan
----

The owed mark went into the chain link that passes nearest to it, between
``u_correct.waiting_value[2][6]`` and the next flop of chain 1, with that flop's
scan enable net. Chain 1 grew from 1,202 to 1,203 flops, and the chain list
(``build/r11/betio_lane/scan_chains.txt``) carries the new flop and the eight
new names. ``make checks-sim-layouts`` with the new lane and the kit update's
top passed: the scan shift of the lane's four chains (1,202, 1,203, 1,202 and
1,203 flops) and of the tile's 20 chains, each lane's chain 1 among them at
1,203, and the four-state reset simulation of both netlists. With the kit
update's chain list the lane's shift stops, because ``active_ok$_DFFE_PP_`` is
no longer in the netlist. The ECO session run on its own result stops at once,
for the same reason.

Routing and timing
------------------

The 34 nets whose pins changed were rerouted, among them the clock net
``clknet_leaf_13_clk`` for the new flop. The router's first pass left 2
violations and its second none, and the repair's round found nothing to
repair, so no cell was resized or moved::

   Slack kit update's lane                  setup     85.6 ps (TNS       0.0) hold     9.7 ps
   Scan chain 1: u_correct.list_owed$_DFF_P_ after u_correct.waiting_value\[2\]\[6\]$_DFF_P_, 1202 to 1203 flops
   Slack edited, updated rules              setup     74.0 ps (TNS       0.0) hold     9.7 ps
   Slack after the ECO, updated rules       setup     73.3 ps (TNS       0.0) hold     9.7 ps
   Cells added 16, removed 0, resized 0, moved 0

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup at SS, session
     - Hold at FF, session
     - Setup at SS, sign-off
     - Hold at FF, sign-off
   * - Kit update's lane
     - +85.6 ps
     - +9.7 ps
     - +96.9 ps (eco_lane_01)
     - +9.8 ps
   * - Release 1.1 lane
     - +73.3 ps
     - +9.7 ps
     - +96.9 ps
     - +9.8 ps

In the session the worst path now runs from ``word_index[5]`` through the
``word_index == 0`` tree, ``r11_late_read_n``, ``r11_owed_or_late``,
``r11_list_taken`` and ``load_incoming`` into ``active_value[4][2]``, three
gates longer than before. Every path through the other new cells keeps more than
150 ps of setup and 45 ps of hold. ``active_valid``'s QN now drives 13 pins, with
a slew of 124 ps at SS, which no limit breaks. Sign-off's worst paths are those
of the kit update's lane, in ``u_chien``, so its setup and hold figures are
unchanged.

The partial sign-off passed ``slack`` (36 items), ``electrical`` (13) and ``drc``
(3) on 36 of the lane's 96 windows, whose shapes cover the rows of the new
cells. The views' boundary arcs are those of the kit update's lane at every
corner, for example a clock insertion of 204.0 ps and a clock-to-output of at
most 362.7 ps at SS. Only the internal setup slack of the slow view changed,
from 85.6 to 73.3 ps.

Equivalence
-----------

The written netlist (``scan_en`` held at 0, scan outputs left out) was compared
three times:

.. list-table::
   :header-rows: 1

   * - Reference
     - Start
     - Result
     - Time
   * - Patched RTL
     - any state of the RTL that matches the netlist
     - equivalent
     - 9 s
   * - Patched RTL
     - from the reset, registers without a reset powering up alike
     - equivalent
     - 9 s
   * - Released RTL
     - from the reset, registers without a reset powering up alike
     - not equivalent, ``stat_symbols_corrected[0]`` differs after 10 ticks
     - 20 s

The third run is the one that must differ. It can only give that answer from
the reset, because in the first mode the RTL may start in any state. The second
run shows that those settings find no difference where there is none, and an
expected-difference run on the patched RTL fails as it should. The difference
is the counter gating of the plan's P4: after reset ``active_valid`` is 0, so
the new lane counts no symbols, while the released RTL counts whatever
``active_count`` powered up with.

Before the flags were renamed, the first run ended without an answer after 534
s with the released synthesis as hints and after 533 s with the patched one,
and with the reset named its search used up its budget at 687 s. The released
RTL gave no answer in the first mode either (413 s). Compared register by
register with the patched synthesis netlist, the ECO netlist under the old
names was equal in 2 seconds.

Tile
----

The top's netlist and layout do not change. Its GDS was written again by the
flow's merge from the kit update's DEF, on the new lane's abstract and GDS, and
then with each cell defined once (``scripts/gds_merge``): 177 cells that stood
twice were folded, and the flattened layout's 43 layers and 2,279,841 labels are
unchanged. The sign-off configuration reads the top's DEF, netlist and
parasitics from ``build/eco/betio_cap``.

Open
----

* The whole sign-off of ``betio_lane_r11`` and of the tile was not run here, and
  the drc windows that a whole run draws may differ.
* The configuration's goals bound added, removed, resized and moved cells by
  name, so the eight renamed flags count as 8 removed and 8 of the 24 added (see
  below).
* Every ``make`` call hashes the kit update's lane database and the top's DEF
  for the stamps, about 0.3 s.

Whole sign-off of the lane
--------------------------

A whole ``signoff run signoff/betio_lane_r11.toml -j 4`` on this database
stopped every check that reads the written netlist (gatesim, equiv, rtl,
structure, crossings, frozen, power and ir)::

   ERROR: Cannot add cell `\r11_late_read' because a signal with the same name was already created

Six new gates had the names of their output nets, which a Verilog netlist cannot
hold, and the same six nets had no parasitics in that run, so the partial
sign-off above timed them without wires. The gates now end in ``_gate``, and the
script stops if a new cell or net would take the other's name. On the renamed
database the whole run passed every check but ``goals`` and ``record`` (28 of
30), with setup +89.7 ps at SS and hold +9.8 ps at FF. The worst setup path is
now the session's worst one above, so the change costs 7.2 ps of sign-off setup
against the kit update's lane. ``goals`` counted cells by name, 24 added and 8
removed, so the session now counts the same way, and the configuration's goals
are those counts. ``record`` wants the release run's row in ``runs/signoff.csv``.

