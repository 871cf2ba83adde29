Betio-CAP design review
=======================

Each finding below is a concrete case in which the plan, as first written,
fails. The plan was changed for every finding except where the table gives a
reason, and every finding names the bench run, model or layout check that
covers it. R1 to R12 came from the review of the plan before design work. R13
came up in the sustained-workload bench run, R14 and R15 in the model of the
exchange messages, and R16 to R21 in a second reading of the plan, each then
shown with a directed test on the design as it stood. E1 to E4 came from the
review of the kit-update ECO before its scripts were written, and P1 to P5
from the review of release 1.1's late-list change before its RTL was patched.
G1 to G3 came from the review of release 1.2's SRAM clock gating before its ECO
was written, and C1 to C4 from the review of release 2.0's register clock
gating before its RTL was patched.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 27 23

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The capture writer stalls. Lane 0 has a record stamped 1000 at its
       head and one stamped 1014 behind it, lane 1 a record stamped 1020.
       The 1000 record leaves, lane 0's head takes four or more cycles to
       refill, and by then the delayed time bus is past 1020, so the 1020
       record leaves before the 1014 one. Waiting for every lane FIFO to
       empty instead cuts the merge to 0.2 records a cycle, below the 0.40
       needed.
     - serious
     - The merge keeps more than one record register per lane, and a lane
       with no head blocks the others until every record it has reported on
       ``rec_stamp`` is in the merge.
     - top bench runs ``backpressure`` and ``order`` with the order checked
       record by record, and ``merge_tracker.m``
   * - R2
     - The merge takes the last word of a record and lowers its ready on the
       next cycle, but the lane still sees the old ready across the
       registered boundary, sends the first word of the next record into
       nothing and repeats a word later. Sending one word per round trip
       instead costs 12 cycles a record.
     - serious
     - Credit flow control on ``rec_credit``, one credit per free word of the
       merge's record registers.
     - top bench runs ``workload`` and ``backpressure``, every record checked
       whole and once, and ``merge_tracker.m``
   * - R3
     - Stamps are taken when frames leave the decoder. Read-out runs three
       symbols a cycle and then idles 24 cycles each codeword, so the delay
       from line to framer varies by 24 cycles with the frame's place in the
       codeword. A minimum frame then measures 9.6 or 33.6 cycles long, stamps
       are off by up to 22.6 ns, and the two directions of a link can swap.
     - serious
     - Every symbol leaves the ring exactly L cycles after its write, in the
       pattern it was written, and the framer subtracts the lag of the 257b
       block, so the stamp is line time plus the constant C_STAMP.
     - lane bench runs ``basic`` and ``workload``, every stamp checked against
       line time plus C_STAMP
   * - R4
     - The PHY sends 33 valid words back to back, which its pattern allows.
       1,320 bits arrive while 990 leave, so 330 bits wait, and a gearbox of
       three words overflows at the 13th word and loses the codeword.
     - serious
     - The gearbox holds 11 words. The specification states the PHY's
       pattern and the lane port asserts it.
     - lane bench run ``burst``: 33 valid words, then 17 idle, repeated
   * - R5
     - Lane 0's pins lie about 300 um from the merge and lane 3's about
       50 um. One extra register stage for lane 0 delays its records by two
       cycles, and stamps one apart on lanes 0 and 3 leave in the wrong order.
     - serious
     - Every lane has the same number of stages on ``time_bus``,
       ``rec_stamp`` and the record words, set by one parameter, and the
       merge delays its time bus by the same path.
     - top bench run ``order``: equal stamps and stamps one apart on lanes
       0 and 3, and ``merge_tracker.m``
   * - R6
     - A command misses and allocates way 2, written three cycles after its
       read. Its response reads the set two cycles after the command and hits
       way 2 through the bypass, but only the hit vector is registered, so
       the update takes the old word from the macro output, computes the
       latency from a stale stamp and overwrites the command's entry.
     - serious
     - The compare stage registers the four words, bypass applied, beside the
       hit vector, and the update uses only those registers.
     - ``merge_tracker.m``, and top bench run ``tracker`` with a command and
       its response on back-to-back slots and the latency checked
   * - R7
     - The tracker macros are never initialized. After power-up, a core reset
       alone or scan shift, lookups read undefined words: one set in 16 looks
       full and evicts exchanges that never existed, and the hit vector and
       counters are unknown in four-state simulation.
     - serious
     - All eight macros are cleared in parallel for 256 cycles after every
       core reset while the merge holds.
     - top bench run ``core_reset``: core reset alone in mid-traffic,
       eviction count checked
   * - R8
     - The core reset is asserted in mid-traffic while the register domain
       runs. A counter-clear write gets OKAY and is lost, and reads return
       reset values.
     - serious
     - The core reset is registered into the ``axi_clk`` domain, the AXI
       ready outputs stay low while either domain is in reset, and the first
       cycle after each release is specified.
     - top bench runs ``core_reset``, ``axi_reset`` and ``axi``, with an
       access in the first cycle after each reset
   * - R9
     - The kit update costs more than the 40 ps first kept on the wire-bound
       trees. A tree with 436 ps of wire delay loses 0.08 x 436 x 1.05 =
       37 ps to the added capacitance and 15 to 30 ps for each remapped AOI or
       OAI stage, 52 to 67 ps in all.
     - serious
     - The syndrome, Chien and compare trees keep at least 60 ps at sign-off.
       Banning the cells from the first synthesis was not taken, because the
       released kit allows them and replacing them is the ECO's job.
     - timing run with 8% more wire capacitance
   * - R10
     - Freezing at "within 5% of the period" lets a tree freeze at -47 ps,
       and the 107 ps that must then come back cannot come from upsizing on
       a wire-bound path with the RTL frozen.
     - serious
     - Before freeze the three trees must reach +60 ps of placed setup slack
       at the slow corner, and the rest must come within 5% of the period.
     - placed timing report by path group at freeze
   * - R11
     - A frame in an uncorrectable codeword fails its CRC, but its corrupted
       F_CTL opens an exchange and evicts a live one.
     - minor
     - Only frames with a good CRC and no uncorrectable codeword change the
       table. Other frames pass with ``track`` 0.
     - top bench run ``tracker`` with a corrupted frame into a full set, and
       ``exchange.m``
   * - R12
     - Two 33.6 um register files stacked need 67.2 um, but the middle third
       of a 108 um lane is 36 um.
     - minor
     - The register files stand stacked at the west edge from about y = 20
       to 88 um.
     - floorplan check script
   * - R13
     - With two record registers per lane, a lane that issues twice in a row
       has no known stamp for four cycles, because the path from a credit to
       a word in the lane takes four cycles. The time rule then blocks every
       lane and the tracker idles: a lookup every 2.10 cycles in the
       sustained workload instead of every 2.
     - minor
     - Three record registers per lane (12 credits), and three of the four
       output entries reserved for lookups in flight.
     - top bench run ``workload``, lookup interval
   * - R14
     - Exchange A's command opens an entry and its response is lost to a CRC
       error, so the entry stays. A single-frame exchange reusing A's key hits
       that entry, frees it and reports the time since A's command as its
       latency.
     - minor
     - A frame that opens and closes its exchange reports latency 0 whether
       or not it hits an entry.
     - ``exchange.m`` and top bench run ``tracker``
   * - R15
     - As in R14, an entry stays behind. A later exchange with the same key
       loses its command, and its data frames and response continue and
       close the old entry, with the latency counted from A's command.
     - minor
     - None. Nothing in the later exchange's frames separates it from A once
       its opening frame is lost. The specification states the outcome.
     - ``exchange.m``
   * - R16
     - Every lane carries minimum frames and the capture writer holds
       ``rec_ready`` low for 300 cycles, longer than the lane FIFOs and the
       merge can hold. If a record is dropped after its ``rec_stamp``, the
       merge waits for it for good and all four streams stop until reset.
     - serious
     - Already so in the design: a record is built only when the FIFO has
       room for all four words, and a dropped record sends no ``rec_stamp``
       and is counted. The specification now says so, and that capture
       resumes by itself.
     - top bench run ``overflow`` (300-cycle stall, drops counted, every
       later record delivered)
   * - R17
     - ``rec_ready`` is low for 100 cycles under minimum frames and every
       lane has a backlog. A time rule that also waits on lanes whose head
       record is already in the merge deadlocks once those lanes' record
       registers are full.
     - serious
     - Already so in the design: a lane with a head record takes part only
       through the (timestamp, lane) comparison, and the time rule applies
       only to lanes without one.
     - top bench run ``overflow`` (its 100-cycle phase, backlog cleared within
       2B + 16 cycles), ``merge_tracker.m``
   * - R18
     - A command leaves an entry behind because its response had a CRC
       error, and the initiator then reuses the OX_ID. The plan did not say
       whether the new command overwrites the hit way or allocates another,
       which would put one key in two ways.
     - minor
     - Already so in the design and the model: an opening frame that hits
       overwrites that way with its own stamp, and only a miss allocates.
       The specification's action table states it.
     - top bench run ``tracker`` (a command, its response with a bad CRC,
       the command again and its response, latency from the second command)
   * - R19
     - The core reset reaches the core logic one ``clk`` edge before its
       copy in the ``axi_clk`` domain lowers the AXI readies, so a transfer
       can be accepted while the logic behind the port is in reset.
     - serious
     - Fixed. The synchronized core reset is a request that lowers the
       readies and ``rec_valid`` at once, and the core logic enters reset 8
       cycles later.
     - top bench run ``core_reset_axi`` and ``scripts/axi_reset_check``
       (a checker bound to the core reset, which failed on every reset of
       the previous RTL), an assertion in ``axi_regs``
   * - R20
     - The chip delivers ``axi_clk`` 40 ps after ``clk``. A path from a
       ``clk`` register to an ``axi_clk`` register signed off with no hold
       slack then fails by 32 ps, and chip-level timing of the boundary
       cannot see it.
     - serious
     - Fixed. The integration notes bound the skew at the pins to 40 ps
       either way, and the constraints of both modes add it to the setup
       and hold uncertainty of every path between the two clocks.
     - sign-off timing of the top in both modes
   * - R21
     - A burst of 33 valid PMA words leaves up to 330 bits waiting in the
       gearbox, so the last word reaches the ring about 11 cycles late. If
       the release delay counted from the ring write alone, stamps would
       vary by up to 11 cycles with the PHY's valid pattern and two lanes
       could leave in the wrong order.
     - serious
     - Each ring word that ends a 257b block carries the wait since the PMA
       word with the block's last bit, the stamp subtracts it, and the
       merge's margin covers the largest wait, 21 cycles. Releases 1.0 to
       1.2 count the wait from the PMA word that completes the six-symbol
       word, up to 18 cycles late on the burst pattern, which release 2.0's
       repair mends.
     - lane bench runs ``burst`` and ``lane_stamp_burst`` (every stamp
       against line time) and ``lane_pause_lag`` (lags of 22 to 100 cycles
       held at 21), top bench runs ``order`` (a bursty lane against an
       evenly fed one) and ``top_stamp_order``
   * - E1
     - The ECO keeps every unchanged cell in place, but a cell that repair
       upsizes no longer fits its site and moves, a buffer that repair
       removes counts as removed, and an AND2x2 with a NOR3x1 (0.918 um)
       needs more room than the AOI211x1 (0.648 um) that it replaces. A
       frozen placement therefore fails, and a list of exceptions taken
       from one failing run is out of date on the next.
     - serious
     - The ECO configurations freeze the ports, pin shapes, pin order and
       outline only. Their goals bound the cells added, removed, resized
       and moved from the ECO's own count, and ``scripts/macro_placement``
       holds every SRAM and lane instance to its released place and
       orientation.
     - ``frozen`` and ``goals`` of both ECO configurations;
       ``scripts/macro_placement`` at both levels, and its test that fails
       on a moved macro (``make test-eco-checks``)
   * - E2
     - The kit's layer RC file ends with ``set_wire_rc`` estimates for
       signal and clock wires that a per-layer change leaves as released,
       and it gives M1 almost no capacitance. Unrouted ECO nets use the
       estimates and nets annotated from the released SPEF ignore the layer
       RC, so repair sees the released capacitance and the 8% first shows
       at sign-off.
     - serious
     - The generated layer RC scales the per-layer values and both wire
       estimates, and the generated extraction rules carry every M1 to M7
       capacitance, M1 included. Each ECO session extracts its copy with
       the updated rules, repairs against that, and extracts again after
       rerouting.
     - ``eco_lane_01``: the largest lane net 0.0180 to 0.0195 pF and all
       nets 18.582 to 20.069 pF (x1.080), the session's setup 11 ps under
       sign-off's; ``eco_top_01`` likewise
   * - E3
     - The trees are not rebuilt, so a leaf buffer with 57.9 ps of clock-pin
       slew at TT would meet the 60 ps limit on the released kit and break
       it with 8% more wire load.
     - minor
     - None needed: the released top's worst clock-pin slew at TT is well
       under the limit, so 8% more wire leaves room.
     - ``clocks`` of both ECO configurations: worst clock-pin slew at TT
       28.7 ps in the lane and 28.1 ps at the top
   * - E4
     - The plan gave the merge two record registers per lane in one place
       and three in another, a difference of 1,024 flops on which the
       top's size correction rests.
     - minor
     - Both places give three registers per lane, as built. The
       specification's size table counts the merge's 3,424 registers.
     - ``size`` of both levels' configurations, released and ECO
   * - P1
     - A 100-cycle pause in codeword n. Its word 0 is read with no list, the
       owed mark drops n's list, and ``active_valid`` stays 0, so n+1's list,
       arriving about 5 cycles before n's last read, loads at once and is
       cleared by that read. n+1 is then read without a list, its mark drops
       n+2's list, and so on until reset, with the lock never lost.
     - serious
     - A word-0 read with no list active loads an empty list that cannot be
       decoded, so the codeword holds the active slot and the next list waits
       and loads at the last read (specification, "Late error lists").
     - lane cases ``lane_pause`` and ``lane_pause_long``: pauses of 18, 100,
       300 and 2,000 cycles at the start, middle and end of a codeword, each
       followed by 20 or more codewords corrected exactly
   * - P2
     - A pause of 254 cycles or more also reaches the descrambler's restart
       gap, so the rest of the codeword and the next codeword's first 257b
       block are discarded, not released and marked.
     - serious
     - Release 2.0 counts the restart gap from any word and restarts after
       320 cycles without one, so every pause under 255 cycles between
       codewords keeps the stream. The specification states the restart
       bounds and how a cut frame ends, and the model predicts it. Releases
       1.0 to 1.2 keep the gap from the last message word. The top's
       sustained run pauses 100 cycles.
     - ``lane_pause_gap`` (pauses of 250, 252 and 254 cycles),
       ``lane_pause_long`` (three restarts), top case
       ``top_workload_pause`` with ``records_lost`` 0
   * - P3
     - Clearing the owed mark on a loss of lock lets a late list load in the
       middle of a read-out, since a begun codeword is always decoded whole
       and its list always arrives.
     - serious
     - The mark is cleared only by the dropped list and by reset.
     - ``lane_pause_long``: a loss of lock on a late third list with a
       paused codeword in flight
   * - P4
     - At the word-0 read of a late codeword the counters take the previous
       codeword's flag and count, so it counts as corrected with the wrong
       symbols and as uncorrectable.
     - minor
     - Both counters and the symbol count read the flag gated by an active
       list, so a late codeword counts once, as uncorrectable.
     - every counter pulse of the lane cases matched to the case's
       ``verdicts.hex``
   * - P5
     - The list is late from about 5 added cycles on, not from the PHY's
       17-cycle gap, so an 18-cycle test misses the edge.
     - minor
     - The rule is stated by the list's arrival, with the lane's write,
       read and list times, and the cases put the list one cycle before, in
       and after the word-0 read.
     - ``lane_pause``: the three edges, checked at the ports against the
       model
   * - G1
     - The repairs left the SRAM inputs little hold slack: the lane's hold
       repair stops at 10 ps and the top's at 6 ps, and the tracker SRAM
       inputs were the top's hold misses after its clock tree. A window of
       10 ps for the gated SRAM clock at FF takes a tracker address pin at
       +6 ps to -4 ps and a record FIFO data pin at +10 ps to about 0.
     - serious
     - At FF an SRAM's clock may arrive later than in release 1.1 only by
       less than the least hold slack of that SRAM's inputs, less 2 ps, and
       otherwise those inputs get hold buffers, counted in the goals. At SS
       the arrival stays within 10 ps of release 1.1's. The registers on the
       tree nets that the gates join are timed again.
     - ``r12_eco_01``: each SRAM's clock arrival at SS and FF and its inputs'
       least hold slack, before and after (at most 0.2 ps later at FF against
       windows of 14.7 ps and more, no hold buffer); hold at FF of both
       release 1.2 configurations (+9.8 ps in the lane, +5.8 ps at the top)
   * - G2
     - Each SRAM clock pin (25 fF) has its own BUFx12f leaf, whose input
       arrives 47 ps (SS) and 24 ps (FF) before the pin, so the tree has no
       point 30 ps ahead of the pin at which to tap a gate. The wrapper's ICGx1 takes
       about 200 ps at SS on that pin with a 400 ps edge, beyond the slew
       tables of the SRAM and the cells. Tapped at the leaf's input, it puts
       the SRAM clock about 156 ps late and breaks the tracker compare.
     - serious
     - The gate takes the leaf's place, at its site and on its input and
       output nets, and the leaf is removed. The gate is an ICGx8DC, about
       51 ps at SS and 25 ps at FF, and its threshold voltage is chosen among
       SLVT, LVT and RVT so that the SRAM clock arrives nearest release 1.1's.
       LVT was chosen at all 14 pins.
     - ``r12_eco_01``: 6 cells added and 6 removed in the lane, 8 and 8 at
       the top, none resized or moved, the three flavor trials and every
       arrival; ``slack``, ``clocks`` and ``electrical`` of both release 1.2
       configurations
   * - G3
     - An equivalence check compares the SRAMs at their pins, so a patch that
       gates ``rclk`` by ``write_enable`` and ``wclk`` by ``read_enable``
       passes it, and the ECO netlist proves equal to that patch.
     - minor
     - Each of the three wrappers is proved, gated against ungated, with its
       macro's simulation model, from any state that both copies share.
     - ``make r12-wrapper-proofs``, and ``make test-r12-wrapper-proofs``, in
       which every wrapper's proof fails with the enables swapped (the
       tracker SRAM's gate on ``write_enable``)
   * - C1
     - Software writes COUNTER_CLEAR while lane 0's frame counter reads 1,000.
       The clear lasts one cycle, and a frame ends at most once in 10
       cycles, so a counter whose gate opens on its step alone sees no enable
       in that cycle and keeps 1,000 where release 1.2 reads 0. A core reset
       alone in mid-traffic leaves all 39 counters at their counts in the same
       way, because no events arrive during reset.
     - serious
     - Every enable covers each condition under which release 1.2 writes the
       register, its synchronous reset and any clear included, so a counter is
       enabled on a step, the clear or the core reset. The RTL proof leaves
       the resets and the clear free.
     - ``make r20-rtl-proof``, both levels proved register by register, and
       ``make test-r20-rtl-proof``, in which copies that drop a write term
       (a Chien bank's load, the configuration's AXI write), a reset term (the
       buffer's write address, the counters) or the clear fail and name their
       registers, and top bench runs ``axi`` (counter clear), ``core_reset`` and
       ``core_reset_axi``, which fail on copies whose counter enable drops the
       clear or the reset
   * - C2
     - Top sign-offs take up to 36 GB each and run one after another. Four of
       them already bring the release run near the four hours allowed on the
       slower machine, which is 1.51 times slower than the one on which
       release run 03 took 2 h 20 min. A fifth top sign-off with its flat
       timing adds 46 to 65 minutes there.
     - serious
     - ``make signoff`` rebuilds and signs off release 1.0, the kit update and
       release 2.0, whose chain starts from its RTL beside the kit update's
       ECOs. Release 1.2's ECO databases are rebuilt in it only as the
       reference for release 2.0's pins. Release 2.0 contains releases 1.1 and
       1.2, which keep their sources, scripts and configurations.
       ``make signoff-r12`` rebuilds and signs them off with release 1.0 and
       the kit update, and release run 03 stays their record.
     - the steps of ``make signoff`` and ``make signoff-r12``, and the release
       run's wall time in ``runs/release_04.rst``
   * - C3
     - A Chien entry loads only on a fill that inserts into it. With a gate in
       place of its multiplexer, its D input is the insert position, which is
       0 in every cycle without a root. With that enable stuck at 1, every
       stored error position becomes 0 and codewords are miscorrected, so such
       a fault is no longer one that costs power alone.
     - minor
     - Every enable that release 2.0 adds is tied to 1 and to 0 in a copy of
       its own. A tie to 1 that changes a port gets a bench that catches it. A
       proof answers only a gate whose registers take their own value when it
       is held open, whose extra loads no register reads, or whose extra loads
       reach no output of the units that read them.
     - ``make r20-gate-mutants`` (``runs/r20_gate_mutants_01.rst``): every tie
       to 0 caught, ties to 1 caught by the locked runs or the two added
       benches in ``tests/r20``, or proved by ``make r20-gate-proofs``, with
       the Chien search's two load gates open and the reason in
       ``formal/r20_gates/answers.txt``
   * - C4
     - The band stages (608 flops), the time-bus copy (64) and the merge's
       time-bus delay line load in every cycle without a condition. They count
       among the rarely changing flops only because the upper time bits and
       idle record words seldom change, and no gate can save their power.
       They hold at least 0.87 mW of the top's 4.10 mW of ungated register
       power, so the top's own power stays at 38.3 mW or more, and four lanes
       at 16.5 mW each would put the tile at its 105 mW bound.
     - minor
     - Registers are chosen by their write conditions, and those written in
       every cycle are listed as excluded with their reason. The lane's bound
       is 16.2 mW, which leaves the tile's 105 mW a margin at the expected
       15.8 mW a lane and about 39 mW for the top's own.
     - the ungated registers and their reasons in
       ``runs/r20_gating_lane_fec_01.rst``, ``runs/r20_gating_lane_pcs_01.rst``
       and ``runs/r20_gating_top_01.rst``, the measured saving of each gate
       (``make r20-gate-savings``) and the power by part of both levels in
       ``doc/releases.rst``, the lane at 16.04 mW
