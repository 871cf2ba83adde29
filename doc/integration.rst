Betio-CAP integration notes
===========================

The analyzer chip carries four Betio-CAP tiles. Each tile is a hard macro on
ASAP7 that holds four hardened lane partitions and uses metal up to M9, with M8
and M9 for power only. The tile of every release is 451.44 x 225.72 um. The tile takes its PHY lanes,
the time bus and the record port on its south edge and its clocks, resets, test
controls and AXI4-Lite port on its north edge. The ports are listed in the
interface description.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Scan shift
     - Drives
   * - ``clk``
     - 1.0625 GHz (941.2 ps), the lane rate over 26.4
     - 200 MHz
     - the lanes, the merge, the tracker, the output queue and the counters
   * - ``axi_clk``
     - 531.25 MHz (1,882.4 ps)
     - 200 MHz
     - the AXI4-Lite port and the configuration registers

You must derive ``axi_clk`` from ``clk`` by dividing by two, so that every
rising edge of ``axi_clk`` coincides with a rising edge of ``clk``. The two
clocks are timed together as synchronous clocks, and no crossing between them
is synchronized inside the tile. The rising edge of ``axi_clk`` must reach its
pin within 40 ps of the ``clk`` edge that it coincides with, early or late,
in operation and in scan shift. The tile's constraints add these 40 ps to the
30 ps of setup and 8 ps of hold uncertainty on every path between the two
clocks, and chip-level timing of the boundary cannot see those paths, so a
larger skew at the pins is not covered by the tile's sign-off.

The tile's timing views give the insertion delay of each clock pin. Inside,
each lane has its own clock tree, and the top's tree drives each lane's clock
pin early by the lane's insertion delay.

The PHY words must be retimed to ``clk`` by the PHY before they reach the
tile. The time bus must count up by one on every ``clk`` cycle and be the same
value at every tile on a cycle, or records of different tiles cannot be
ordered against each other.

Resets
------

``rst_n`` resets the ``clk`` domain and ``axi_rst_n`` the ``axi_clk`` domain.
Both are active low and may be asserted and released at any time, without
regard to the clocks, because each passes a two-flop synchronizer of its own
clock. The flops have no asynchronous reset, so the tile enters reset only
after two edges of the clock, and the clock must run during reset. Hold each
reset low for at least 20 cycles of its clock. The resets are independent: you
may reset one domain while the other runs, and the specification states what
each does alone.

After ``rst_n`` is released the tracker clears its table for 256 cycles, and
the lanes must then lock to the line before any record appears.

Pins
----

The pins of the south edge lie on M5 and run, west to east:

#. Lane 0, ``phy0_data[0]`` to ``phy0_data[39]`` and then ``phy0_valid``.
#. Lanes 1, 2 and 3 in the same way.
#. ``time_bus[0]`` to ``time_bus[63]``.
#. ``rec_data[0]`` to ``rec_data[255]``, ``rec_valid`` and ``rec_ready``.

Each lane's 41 pins lie directly under that lane's partition, so their spacing
follows the lane's own pins. The 322 pins of the time bus and the record port
are spread east of the lanes at 0.288 um. This order follows the PHY's lane
map, lanes 0 to 3 west to east, least significant bit first. The pin placement
script fails if a pin is missing, on the wrong edge or out of this order.

On the north edge each lane's four chains stand directly above that lane's own
scan pins. The AXI4-Lite group, with ``axi_clk``, ``axi_rst_n`` and scan chain
3, starts 20 um east of the core's west edge, over lane 0. Lane 0's chains 4
and 5 lie west of it, and its chains 6 and 7 stand among the group's pins. Scan
chain 0, ``rst_n``, ``scan_en``, ``clk`` and ``test_mode`` form one group
centred on ``clk`` at the middle of the die, which is over lane 2 (about
x = 226 um), and lane 2's chain 15 stands among them. Chains 1
and 2 stand over the gaps between the tracker macro pairs, east of lane 3's
chains.

Release 2.0 keeps every signal pin of release 1.2 on its edge, in the same
order and on M5, and places the pins by the same rules. Its outlines equal
release 1.2's. Every lane pin and 629 of the tile's 640 pins stand where
release 1.2 has them, and the other 11 tile pins are moved by at most
0.096 um, so take the positions from release 2.0's own views and pin file.

Budgets at the pins
-------------------

The tile's timing assumes the delays outside it below, counted from the mean
clock arrival, with a BUFx2 driving every input and 10 fF on every output.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Delay outside (max)
   * - ``phy*_data``, ``phy*_valid``
     - ``clk``
     - 330 ps in
   * - ``time_bus``
     - ``clk``
     - 520 ps in
   * - ``rec_data``, ``rec_valid`` out, ``rec_ready`` in
     - ``clk``
     - 425 ps
   * - ``s_axi_*``
     - ``axi_clk``
     - 940 ps in and out
   * - every port in scan shift
     - both
     - 1.0 ns

The minimum delay outside is 0 on every port. The resets are bounded by a
maximum delay of one ``clk`` period from their pins to the first flop of their
synchronizer.

Views handed off
----------------

``make handoff`` writes the views of both levels, for the released kit, for
the kit update and for releases 1.1, 1.2 and 2.0, into
``build/handoff/KIT/LEVEL/``, where KIT is ``released``, ``updated``, ``r11``,
``r12`` or ``r20`` and LEVEL is ``betio_lane`` or ``betio_cap``. Every step is a
session on one thread, so run it as ``make -j 2 handoff``. ``make
handoff-released``, ``make handoff-updated``, ``make handoff-r11``, ``make
handoff-r12`` and ``make handoff-r20`` build one set, and ``make
handoff-KIT-LEVEL`` (for example ``handoff-updated-betio_lane``) one level of
it. The released views come from
each level's routed layout (``6_final.odb``, ``6_final.def`` and ``6_final.gds``
of its flow). The kit update's views come from the ECO's layouts in
``build/eco/LEVEL/`` and the extraction rules that ``make kit-update`` writes.
Release 1.1 takes the kit update's rules and top, the lane of its own ECO in
``build/r11/betio_lane/`` and the tile GDS merged on that lane in
``build/r11/betio_cap/``. Its lane has the same ports, pins and outline as the
kit update's, so a chip that holds the kit update's tile takes release 1.1's
views in their place.

Release 1.2 also takes the kit update's rules, with both levels from its own
ECO: the lane in ``build/r12/betio_lane/`` and the top, whose tile GDS holds
that lane, in ``build/r12/betio_cap/``. Each level gains the clock gates of
its SRAMs and keeps release 1.1's ports, pin shapes, pin order and outline, so
a chip that holds release 1.1's tile takes release 1.2's views in their place.
The tile behaves at its ports exactly as in release 1.1, cycle for cycle.

Release 2.0 takes the kit update's rules too, with both levels from its own
layouts in ``build/r20/flow/LEVEL/``, built again from the release 2.0 RTL
(``make r20-lane r20-views-lane r20-top``). That RTL is the copy that ``make
r20-sources`` writes to ``build/r20/src``. The tile has release 1.2's outline
and pins, as above, but it is a new layout, so its timing models, parasitics
and pin file replace release 1.2's as a new macro's would. At its ports it
differs from release 1.2 only where its repair mends three faults that every
earlier release keeps: stamps and durations follow the 257b block's own last
PMA word, no record is lost while the lane's record port is busy, and pauses
under 255 cycles between codewords keep the descrambler's stream
(``doc/releases.rst``).

Release 2.0 contains the changes of releases 1.1 and 1.2, mends those faults
and draws less power, so it is the release to take. ``doc/releases.rst`` gives the sign-off of each release.

Once both levels are routed and their ECO is done, each set takes about 70 s.
The views are built and never committed.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Made by
   * - GDS
     - ``LEVEL.gds``
     - the routed layout's GDS. The tile's holds the lanes' layout, merged in
       by its flow, and defines each cell once (see below).
   * - LEF
     - ``LEVEL.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on the routed database.
       The signal pins are on M5, and every layer in use is blocked over the
       whole outline (M1 to M6 in the lane, M1 to M9 in the tile). The supply
       pins are the lane's M6 straps and the tile's M9 straps.
   * - Liberty
     - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - ``write_timing_model``, one session for each corner
   * - Netlist
     - ``LEVEL.v``
     - the routed database's netlist without taps and fill. The tile's netlist
       holds the four lanes as instances of ``betio_lane``.
   * - SPEF
     - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - ``extract_parasitics`` on the routed database
   * - SDC
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - ``write_sdc`` after the mode's committed constraints are read
   * - Pin order
     - ``LEVEL.pins``
     - ``scripts/pin_order`` from the routed DEF

GDS
~~~

The tile's flow reads the kit's cells and then the lane's GDS into one layout,
which adds the lane's copy of each cell that both hold to the tile's own. Each
standard cell of the lane and five vias that both levels name would then hold
their shapes twice. ``scripts/gds_merge`` writes the tile's GDS again with one
copy of each, after it has checked that the copies are equal to each other and
that every standard cell equals the kit's. ``scripts/gds_compare`` then checks
the flattened layout against the flow's, with an XOR of every layer and the
position of every label, and the merge fails unless both are unchanged. The
hand-off step runs the merge once more on the tile's GDS with the lane's GDS of
the same kit and writes its counts to ``work/betio_cap_gds_merge.txt``.

Every standard cell in the tile's GDS is the kit's own cell under its own
name. When you merge the tile into the chip, keep one definition of each cell
name. A reader that adds the shapes of a second definition to the first, as
KLayout does by default (``AddToCell``), stacks them again. ``scripts/gds_merge
FILE.gds --lane betio_lane.gds --kit KIT.gds --check`` counts the cells of a
merged GDS and fails unless each stands once.

Timing models
~~~~~~~~~~~~~

Each model is written in a session that holds one corner's cells, the level's
SPEF and its main constraints (``constraints/LEVEL.sdc``) without the
``set_driving_cell`` lines, with every clock propagated. Two things are
avoided this way. With several corners loaded, every model would take the
slow corner's clock-to-output. An input driver would be counted into every
arc, and the chip adds its own. The lane's models are written by
``flow/betio_lane/views.tcl``, the same script that writes the lane's views
for the tile's layout, and they are identical to those views. The tile's model
is written by ``flow/betio_cap/views.tcl``. It is one model of the whole tile,
in which each lane is timed through the lane's hand-off model of the same
corner and kit.

The main constraints hold no case analysis, so the models also contain the
arcs of ``scan_en``, ``test_mode`` and the scan ports, timed against the
functional clocks. The largest input setup of the tile is that of ``scan_en``,
whose buffer tree reaches every scan flop. Hold ``scan_en`` and ``test_mode``
at 0 by case analysis in functional timing. The tile's released models of
release 1.0 (``runs/release_01.rst``) give these figures (ps).

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Clock insertion, largest
     - 445.8
     - 311.9
     - 252.0
   * - Clock insertion, smallest
     - 340.1
     - 242.8
     - 187.6
   * - Input setup, largest
     - 1,130.7
     - 738.8
     - 530.8
   * - Input hold, largest
     - 333.6
     - 241.6
     - 190.7
   * - Clock to output, largest
     - 718.9
     - 504.5
     - 391.5
   * - Clock to output, smallest
     - 474.7
     - 338.2
     - 260.3

The SRAMs (``fakeram_256x128`` at the top, ``fakeregfile_128x64`` and
``fakeregfile_64x64`` in each lane) have typical Liberty only. Every session
takes that view at all three corners, with the 10% derate of the constraints.
No port path of either level starts or ends at an SRAM pin, so no arc of the
models rests on an SRAM view. The tile's model session counts these paths at
every corner, and the lane's were counted once in a session of their own.
Every figure of timing inside a level that passes an SRAM is an estimate. This
includes the worst slacks that the constraints step prints, the tracker's
read and compare, and the paths through the codeword buffer and the record
FIFO.

Parasitics
~~~~~~~~~~

Each SPEF is extracted from the level's routed database by
``scripts/handoff_spef.tcl``, which runs ``extract_parasitics`` with model 0
of the rules and keeps the coupling capacitances. The released kit uses the
platform's rules, ``$FLOW_HOME/platforms/asap7/rcx_patterns.rules``. The kit
update uses ``build/kit_update/rcx_patterns.rules``, a copy of them with every
capacitance of M1 to M7 raised by 8%. The ASAP7 rules hold one model and no
separate minimum or maximum RC, so one extraction serves every corner. It is
written three times, and the SS, TT and FF files of one kit are identical.
Sign-off extracts with the same rules at every corner, and the ECO's
configurations with the updated ones. The released extraction gives the same
total capacitance as the flow's own ``6_final.spef``.

.. list-table::
   :header-rows: 1

   * - Level
     - Nets, released
     - Capacitance, released
     - Nets, updated
     - Capacitance, updated
   * - ``betio_lane``
     - 23,843
     - 18.582 pF
     - 23,847
     - 20.069 pF (+8.0%)
   * - ``betio_cap``
     - 36,989
     - 82.895 pF
     - 37,065
     - 89.837 pF (+8.6%)

The tile's updated SPEF also holds the 76 nets of the cells that its ECO
added, which is why its capacitance rises by more than 8%. The tile's SPEF
holds the tile's own nets, which end at the lanes' pins. For
flat timing, read the lane's SPEF once for each lane with ``read_spef -path
u_laneN``.

Constraints
~~~~~~~~~~~

The committed constraints set the port delays from the mean clock arrival
through a procedure of the sign-off tool, which is not handed off. The mode's
files, as ``signoff/LEVEL.toml`` lists them (``LEVEL_func.sdc`` and then
``LEVEL.sdc`` for ``func``, ``LEVEL_shift.sdc`` for ``shift``), are therefore
read on the routed level with all three corners loaded, and
``scripts/handoff_sdc.tcl`` writes them back with ``write_sdc``. Each port
delay then names one register clock pin (``-reference_pin``), the one nearest
the mean clock arrival over all three corners, and each driving cell is named
by cell alone, so that the libraries of any corner can take it. A second
session reads the written file alone, and the step fails unless it gives the
same worst setup and hold slack at every corner and the same slack at every
port. Sign-off picks the reference
pin of each corner alone. Against that, the written files give the same hold
slack at every corner, and setup slack up to 1.4 ps smaller (the tile's
``func`` mode at FF). The reasons for the exceptions are given in the
committed files only.

Pin order
~~~~~~~~~

``scripts/pin_order`` reads the routed DEF and writes one line for each
signal pin: edge, index along the edge, name, position of the shape's centre
in um, layer and direction. The south and north edges run west to east, and
the east and west edges south to north. The supply pins follow, with their
layers. The script fails on a pin statement that it cannot read, a pin that
is not placed, and a pin that does not touch exactly one edge of the die.
``make test-pin-order`` runs it on broken files of each kind and on the
placed lane's DEF. The kit update keeps every pin, so the lane's two pin
files are identical but for their first line. Release 2.0's pin files list the
same pins in the same order as release 1.2's, at release 2.0's own positions.

Power
-----

The tile has one supply pair, VDD and VSS, with its pins on M9. Feed each rail
through bumps on a 50 um grid, the ground bumps offset by half a pitch, each
a pad of at least 16 um over the tile's M9 straps of its rail. The tile's
analysis assumes exactly that; a bump map with fewer or smaller pads must be
analysed again, because a single feed point a bump read 2.7% to 3.0% on the
first grid. The tile keeps static IR drop within 2.0% of the supply in
its own grid and 1.0% in each lane, 3% in all from the feed points. Drops in
the chip's grid above the feed points come on top of that. The SRAM figures
used for the analysis are 3.5 mW per 256x128 macro (eight at the top), 2.0 mW
per 128x64 and 1.2 mW per 64x64 (three in each lane). The activity for the
logic comes from the sustained-workload bench run.

Release 1.2 gates every SRAM clock by its port's enable, which brings the
tile's power on the workload at TT from 186.6 mW in release 1.1 to
112.7 mW (release run 03). The tile's analysis takes each lane at 17.8 mW, its own release 1.2
figure of 17.73 mW rounded up, where release 1.1 took 31.2 mW. These figures
are estimates, because the kit's SRAM models give their dynamic power only as
an energy for each clock edge.

Release 2.0 also gates the clocks of registers that are written rarely. Its
power on the workload is bounded at 16.2 mW for each lane and 105 mW for the
tile, and its tile's analysis takes each lane at 16.04 mW, the release 2.0
lane's own figure. The grid, the bump rule and the shares of the IR
drop are those above. The tile's measured power and IR drop are given in
``doc/releases.rst``.

Scan
----

The tile has 20 scan chains with full scan and clock gating. ``scan_en``
selects shift and ``test_mode`` forces every clock gate on and must stay high
throughout test. Chains 4k + 4 to 4k + 7 run through lane k, and chains 0 to
3 through the top, chain 3 on ``axi_clk`` and the others on ``clk``. No chain
mixes clocks. Chains are stitched by placement, so their lengths and order
come from the layout. Each lane's chains hold 1,202, 1,202, 1,202 and 1,203
flops in release 1.0 and the kit update, and 1,202, 1,203, 1,202 and 1,203 in
release 1.1, whose owed flag joins chain 1. Release 1.2 adds no register, so
its chains are those of release 1.1. The chain lists are ``scan_chains.txt``
beside each level's final layout. The SRAM clock gates of release 1.2 are
forced on by ``test_mode`` like every other gate, so in test each SRAM is
clocked on every edge, as before.

Release 2.0 keeps the 20 chains and their clocks, but stitches them again on
its own layouts with the flops behind each clock gate kept together, so the
chains of a level differ in length:

.. list-table::
   :header-rows: 1

   * - Level
     - Chain 0
     - Chain 1
     - Chain 2
     - Chain 3
   * - ``betio_lane`` (chains 4k + 4 to 4k + 7 of the tile)
     - 1,271
     - 1,248
     - 1,356
     - 1,115
   * - ``betio_cap``, own flops
     - 2,627
     - 2,627
     - 2,628
     - 107 (``axi_clk``)

Its new clock gates are forced on by ``test_mode`` as well. A gated register
of release 2.0 has no hold multiplexer, so in test it loads its D input on
every capture edge where release 1.2's register held its value. Because both
the chains and the capture differ, test patterns made for release 1.2 do not
apply, and you must generate them again from release 2.0's netlists and chain
lists.

In shift timing, hold ``test_mode`` high by case analysis and time ``scan_en``
like the other inputs, with at most 1.0 ns outside the tile and 0 as the
minimum. The tile's own ``shift`` mode does the same, so the shift paths, the
capture paths and the ``scan_en`` tree to every scan flop are signed off at
200 MHz. ``scan_en`` may therefore fall between the last shift edge and the
capture edge at the shift rate.
