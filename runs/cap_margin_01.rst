Setup with 8% more wire capacitance 01
======================================

``make cap-margin-lane cap-margin-top`` (``scripts/cap_margin``, OpenSTA, 2
threads) on the final layouts of both levels, from their whole sign-off runs
under ``build/signoff/`` (commit 4202569; lane layout of cb73762, top layout of
2d4759f). The run stands for the kit update, which raises the unit capacitance
of M1 to M7 by 8% (review row R9).

Signal routing uses only M1 to M7 at both levels, and the SPEF of each level
holds only signal nets, so every capacitance in it belongs to those layers.
The script checks that against the DEF before it scales every ground and
coupling capacitance by 1.08; pin capacitances come from Liberty and are not
scaled::

   lane: 23789 nets in the parasitics; signal routing on M1 M2 M3 M4 M5 M6;
   supply nets VDD VSS, none of them in the parasitics

Setup slack at SS in functional mode (ps):

.. list-table::
   :header-rows: 1

   * - Paths
     - Before
     - After
     - Change
   * - Lane, every endpoint
     - +100.7
     - +96.9
     - −3.8
   * - Syndrome
     - +147.9
     - +140.6
     - −7.3
   * - Chien
     - +100.9
     - +96.9
     - −4.0
   * - Top flat, every endpoint
     - +98.6
     - +96.3
     - −2.2
   * - Tracker compare (hit vector)
     - +153.6
     - +146.7
     - −6.9
   * - Tracker compare (registered words)
     - +219.2
     - +196.6
     - −22.6

Every wire-bound tree keeps more than the 60 ps that the review asked for after
the update, and the losses are well below the 37 ps that R9 estimated for a
tree with 436 ps of wire delay, because these trees are short after placement.
The top's worst path, a register counter's carry chain, loses 2.2 ps.

Not covered: the remapping of AOI and OAI cells that the update also brings (15
to 30 ps a stage in R9), which only the ECO can measure. The top's session here
reads the two levels' SPEFs without the joined nets of the flat timing script,
so the top-level part of the 814 nets that cross a lane's edge carries no wire;
those paths are not among the worst.
