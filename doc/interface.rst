Betio-CAP interface
===================

``betio_cap`` takes four PHY lanes and the chip's time bus on its south edge,
sends timestamped frame records to the capture writer on the same edge, and
is controlled over an AXI4-Lite port on its north edge. This page gives every
port, the record port protocol, the register map and the outcome wherever two
requests can meet. The record format, the timestamp and the tracker's actions
are defined in the specification.

Ports of betio_cap
------------------

All inputs are sampled and all outputs driven on the rising edge of the clock
in the last column.

.. list-table::
   :header-rows: 1
   :widths: 24 6 7 8 10 45

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     - north
     -
     - core clock, 1.0625 GHz
   * - ``axi_clk``
     - in
     - 1
     - north
     -
     - register clock, 531.25 MHz, rising with every other rising edge of
       ``clk`` and at most 40 ps before or after it
   * - ``rst_n``
     - in
     - 1
     - north
     - ``clk``
     - core reset, active low, synchronized inside
   * - ``axi_rst_n``
     - in
     - 1
     - north
     - ``axi_clk``
     - register reset, active low, synchronized inside
   * - ``scan_en``
     - in
     - 1
     - north
     -
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - north
     -
     - test mode, forces every clock gate on
   * - ``scan_in[19:0]``
     - in
     - 20
     - north
     -
     - scan chain inputs, bits 4k+7 to 4k+4 for lane k
   * - ``scan_out[19:0]``
     - out
     - 20
     - north
     -
     - scan chain outputs, in the same order
   * - ``phy0_data[39:0]`` to ``phy3_data[39:0]``
     - in
     - 40 each
     - south
     - ``clk``
     - PMA word of lane k, bit 0 earliest on the line
   * - ``phy0_valid`` to ``phy3_valid``
     - in
     - 1 each
     - south
     - ``clk``
     - PMA word of lane k is valid
   * - ``time_bus[63:0]``
     - in
     - 64
     - south
     - ``clk``
     - chip time, one count per ``clk`` cycle
   * - ``rec_data[255:0]``
     - out
     - 256
     - south
     - ``clk``
     - record, word w in bits 64w + 63 to 64w
   * - ``rec_valid``
     - out
     - 1
     - south
     - ``clk``
     - ``rec_data`` holds a record
   * - ``rec_ready``
     - in
     - 1
     - south
     - ``clk``
     - the capture writer takes the record
   * - ``s_axi_awaddr[11:0]``, ``s_axi_awvalid``, ``s_axi_awready``
     - in, in, out
     - 12, 1, 1
     - north
     - ``axi_clk``
     - write address channel
   * - ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``, ``s_axi_wvalid``,
       ``s_axi_wready``
     - in, in, in, out
     - 32, 4, 1, 1
     - north
     - ``axi_clk``
     - write data channel
   * - ``s_axi_bresp[1:0]``, ``s_axi_bvalid``, ``s_axi_bready``
     - out, out, in
     - 2, 1, 1
     - north
     - ``axi_clk``
     - write response channel, always OKAY
   * - ``s_axi_araddr[11:0]``, ``s_axi_arvalid``, ``s_axi_arready``
     - in, in, out
     - 12, 1, 1
     - north
     - ``axi_clk``
     - read address channel
   * - ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``, ``s_axi_rvalid``,
       ``s_axi_rready``
     - out, out, out, in
     - 32, 2, 1, 1
     - north
     - ``axi_clk``
     - read data channel, always OKAY

Lanes 0 and 1 are the two directions of link 0, and lanes 2 and 3 those of
link 1. The PHY must never present more than 33 valid words on one lane in any
50 consecutive cycles, and the time bus must count up by one every ``clk``
cycle. Pauses longer than the pattern's 17 cycles are allowed only between
codewords and under 255 cycles. A gap that leaves the descrambler 320 cycles
without a word restarts it (specification, line input), and the lock is kept. A pause inside a codeword
releases that codeword uncorrected and flagged (specification, late error
lists).

Record port
-----------

``rec_valid``, ``rec_data`` and ``rec_ready`` form a valid/ready port. A record
is transferred on every rising edge of ``clk`` at which ``rec_valid`` and
``rec_ready`` are both high. While ``rec_valid`` is high and ``rec_ready`` is
low, ``rec_data`` and ``rec_valid`` hold. The writer may hold ``rec_ready``
low for as long as it needs. Holding it low fills the output queue, then the
merge's registers and then each lane's FIFO of 16 records. A lane whose FIFO
is full drops the records of new frames and counts them in
LANEk_RECORDS_DROPPED. At line rate on both links with ``rec_ready`` held
high, no record is dropped.

Records leave in timestamp order. Records with equal timestamps leave in lane
order, lane 0 first, and the records of one lane keep their order. Every frame
that a locked lane delineates yields one record, unless its lane is disabled,
its lane's FIFO is full or the capture filter drops it. The one exception is a
run of frames that each consist of a start block which the next block ends.
Such frames close on consecutive cycles, faster than a lane can write records,
and the lane drops some of them (specification, lane record port).

``rec_valid`` is low while the core is in reset and during the 256 cycles of
the tracker clear that follow.

Register access
---------------

The AXI4-Lite port takes 12-bit byte addresses of 32-bit registers. Address
bits 1:0 are ignored. Every access gets an OKAY response: reads of unmapped
addresses return 0, and writes to unmapped or read-only addresses are ignored.
``s_axi_wstrb`` selects the bytes written in read-write registers.

The write address and write data channels are independent. Each takes one
transfer and then holds its ready low until the write is done, so the address
may come before, with or after the data. The write takes effect on the
``axi_clk`` edge after both are held and no earlier response is waiting, and
``s_axi_bvalid`` rises on that same edge. The next address and data may be
accepted while a response waits, but the next write waits until the response
has been taken. The read channel works alike: one address is held, the data
is registered on the next edge with no read data waiting, and ``s_axi_rvalid``
rises with it. A read and a write run independently of each other.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 14 26 10 16 34

   * - Offset
     - Name
     - Access
     - Reset value
     - Content
   * - 0x000
     - ID
     - RO
     - 0xBE7C_0100
     - design and version
   * - 0x004
     - CTRL
     - RW
     - 0x0000_00F3
     - enables, below
   * - 0x008
     - STATUS
     - RO
     - see below
     - lock and reset state
   * - 0x00C
     - COUNTER_CLEAR
     - WO, reads 0
     - none
     - writing bit 0 = 1 clears every counter
   * - 0x010
     - FILTER
     - RW
     - 0x0000_0000
     - capture filter, below
   * - 0x014
     - NVME_TYPE
     - RW
     - 0x0000_0028
     - bits 7:0, the FC TYPE of FC-NVMe frames
   * - 0x100 + 0x20k
     - LANEk_FRAMES
     - RO
     - 0
     - frames delineated by lane k, good or bad
   * - 0x104 + 0x20k
     - LANEk_CRC_ERRORS
     - RO
     - 0
     - frames of lane k with ``crc_error``
   * - 0x108 + 0x20k
     - LANEk_CW_CORRECTED
     - RO
     - 0
     - codewords with at least one corrected symbol
   * - 0x10C + 0x20k
     - LANEk_CW_UNCORRECTABLE
     - RO
     - 0
     - uncorrectable codewords
   * - 0x110 + 0x20k
     - LANEk_SYMBOLS_CORRECTED
     - RO
     - 0
     - sum of the symbols corrected
   * - 0x114 + 0x20k
     - LANEk_BLOCK_ERRORS
     - RO
     - 0
     - blocks that could not be decoded
   * - 0x118 + 0x20k
     - LANEk_LOCK_LOSSES
     - RO
     - 0
     - losses of codeword lock
   * - 0x11C + 0x20k
     - LANEk_RECORDS_DROPPED
     - RO
     - 0
     - records dropped at a full lane FIFO or record builder
   * - 0x200
     - TRK_LOOKUPS
     - RO
     - 0
     - records looked up in the tracker
   * - 0x204
     - TRK_OPENED
     - RO
     - 0
     - records with ``track`` 1 (allocations and re-opens)
   * - 0x208
     - TRK_CLOSED
     - RO
     - 0
     - entries freed by a closing frame
   * - 0x20C
     - TRK_EVICTIONS
     - RO
     - 0
     - live entries replaced
   * - 0x210
     - TRK_UNTRACKED
     - RO
     - 0
     - records with ``track`` 0
   * - 0x220
     - OUT_RECORDS
     - RO
     - 0
     - records transferred on the record port
   * - 0x224
     - OUT_FILTERED
     - RO
     - 0
     - records dropped by the filter or with capture disabled

k runs from 0 to 3. Offsets 0x214 to 0x21C read 0. Counters are 32 bits wide
and wrap.

.. list-table:: CTRL
   :header-rows: 1

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 0
     - ``capture_enable``
     - 1
     - 0 drops every record at the output. Records still pass the tracker,
       and the drops count in OUT_FILTERED.
   * - 1
     - ``track_enable``
     - 1
     - 0 makes every frame untrackable, so the table is left as it is
   * - 3:2
     -
     - 0
     - read as 0
   * - 7:4
     - ``lane_enable``
     - 0xF
     - bit 4 + k enables record building in lane k
   * - 31:8
     -
     - 0
     - read as 0

.. list-table:: STATUS
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - ``lane_lock``
     - bit k: lane k holds codeword lock
   * - 7:4
     -
     - read as 0
   * - 8
     - ``tracker_clearing``
     - the tracker is clearing its table after a core reset
   * - 9
     - ``core_in_reset``
     - the core is in reset. No access is accepted while it is, so only a
       read held behind an earlier response into the core reset
       (specification, resets) can return 1 here
   * - 31:10
     -
     - read as 0

.. list-table:: FILTER
   :header-rows: 1

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 0
     - ``drop_crc_error``
     - 0
     - drop records with ``crc_error`` or ``fec_uncorrectable``
   * - 1
     - ``drop_untracked``
     - 0
     - drop records with ``track`` 0
   * - 2
     - ``type_match_enable``
     - 0
     - keep only records whose TYPE equals ``type_value``
   * - 7:3
     -
     - 0
     - read as 0
   * - 15:8
     - ``type_value``
     - 0x00
     - TYPE to keep
   * - 31:16
     -
     - 0
     - read as 0

COUNTER_CLEAR takes effect when ``s_axi_wstrb[0]`` is set and
``s_axi_wdata[0]`` is 1.

Configuration registers live in the ``axi_clk`` domain and are reset by
``axi_rst_n`` only. Counters live in the ``clk`` domain and are reset by
``rst_n`` only.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - A read and a write of one register take effect on the same ``axi_clk``
       edge
     - The read returns the value from before the write.
   * - Write address before write data, or data before address
     - Both orders work. The first channel is taken and held until the
       other arrives.
   * - A counter clear and a counter event reach the counter in the same
       ``clk`` cycle
     - The counter holds that cycle's step after the clear: 1 for an event
       counter, the symbols corrected for LANEk_SYMBOLS_CORRECTED.
   * - A counter read after a clear
     - A read whose address is taken after the clear's response returns the
       cleared count plus the events counted since.
   * - A counter read near an event
     - Events reach the counters a few cycles after the frame, codeword or
       transfer that causes them, so whether a read taken near an event
       includes it is not specified.
   * - A configuration write while records flow
     - Records looked up, filtered or built within 3 ``clk`` cycles after
       the ``axi_clk`` edge that raises ``s_axi_bvalid`` may see either
       value. Every later one sees the new value.
   * - Two frames of one exchange on consecutive tracker slots (for example
       a command and its response, two cycles apart)
     - The second frame sees the entry as the first left it. A response
       closes the entry that its command opened on the slot before and
       reports the difference of their timestamps.
   * - Records of two lanes with equal timestamps
     - The lower lane's record leaves first.
   * - Two ways with equal ``open_stamp`` when a full set must evict
     - The lower way is replaced.
   * - ``rec_valid`` high and ``rec_ready`` low
     - The record holds until it is taken.

First cycle after a reset
-------------------------

Both resets are synchronized by two flops of their own clock. Count the
first rising edge of the clock that samples the reset high as edge 1.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset released
     - What follows
   * - ``rst_n``
     - The core leaves reset after ``clk`` edge 2 and the lanes after edge 4.
       ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` rise on the
       first ``axi_clk`` edge after ``clk`` edge 2, so an access presented
       in the first cycle after the release is taken on ``clk`` edge 5 or 6,
       whichever is an ``axi_clk`` edge. STATUS then reads ``core_in_reset`` 0,
       ``tracker_clearing`` 1 and no lane locked. The tracker clears for 256
       cycles. Records follow once the lanes have locked, which takes at
       least two codewords.
   * - ``axi_rst_n``
     - The ready outputs rise on ``axi_clk`` edge 3 if the core is out of
       reset, so an access presented in the first cycle after the release is
       taken on edge 4. Every configuration register reads its reset value.

When ``rst_n`` is asserted, ``s_axi_awready``, ``s_axi_wready`` and
``s_axi_arready`` fall on the first ``axi_clk`` edge after ``clk`` edge 2 and
``rec_valid`` after ``clk`` edge 3, counting the first edge that samples the
reset low as edge 1. The core logic enters reset 8 cycles later, on ``clk``
edge 11, so every access taken before the readies fell reaches the counters.
While either domain is in reset, ``s_axi_awready``, ``s_axi_wready`` and
``s_axi_arready`` are low, and while the register domain is in reset
``s_axi_bvalid`` and ``s_axi_rvalid`` are low too. The specification gives
what a reset of each domain alone does to the design behind the ports.

When ``axi_rst_n`` is asserted, ``s_axi_awready``, ``s_axi_wready``,
``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid`` fall on ``axi_clk``
edge 3, counting the first edge that samples the reset low as edge 1.

Ports of betio_lane
-------------------

The lane is a hardened partition with ``clk`` as its only clock. Every output
leaves a flop and every input enters one before any logic. The PHY pins are
on the south edge and all others on the north edge.

.. list-table::
   :header-rows: 1
   :widths: 28 6 7 59

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, registered in the top
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - scan shift enable, test mode
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - 4 each
     - the lane's four scan chains
   * - ``phy_data[39:0]``, ``phy_valid``
     - in
     - 40, 1
     - PMA word and its valid, south edge
   * - ``time_bus[63:0]``
     - in
     - 64
     - time bus, after the top's register and band stage
   * - ``rec_data[63:0]``
     - out
     - 64
     - record word
   * - ``rec_valid``
     - out
     - 1
     - ``rec_data`` holds a word
   * - ``rec_credit``
     - in
     - 1
     - one pulse for each word of room freed at the top
   * - ``rec_stamp``
     - out
     - 1
     - one-cycle pulse when a record is written into the lane's FIFO
   * - ``cfg_enable``
     - in
     - 1
     - 1 builds records
   * - ``cfg_nvme_type[7:0]``
     - in
     - 8
     - FC TYPE of FC-NVMe frames
   * - ``stat_lock``
     - out
     - 1
     - codeword lock
   * - ``stat_lock_loss``
     - out
     - 1
     - pulse when the lock is lost
   * - ``stat_cw_corrected``
     - out
     - 1
     - pulse for each decoded codeword with a corrected symbol
   * - ``stat_cw_uncorrectable``
     - out
     - 1
     - pulse for each uncorrectable codeword
   * - ``stat_symbols_corrected[2:0]``
     - out
     - 3
     - symbols corrected (1 to 7), valid with ``stat_cw_corrected``
   * - ``stat_frame``
     - out
     - 1
     - pulse for each frame delineated
   * - ``stat_crc_error``
     - out
     - 1
     - pulse for each frame with ``crc_error``
   * - ``stat_block_error``
     - out
     - 1
     - pulse for each block that could not be decoded
   * - ``stat_rec_drop``
     - out
     - 1
     - pulse for each record dropped at a full FIFO or record builder

The lane's record port works by credit. The lane's credit count is 0 after
reset, rises by one on every ``rec_credit`` pulse and falls by one on every
word sent, and the lane sends a word only with credit in hand. A record is
four words, word 0 (the timestamp) first, on consecutive or separate cycles.
Words of two records never interleave. ``rec_stamp`` pulses exactly once for
every record that enters the FIFO, on the cycle of its write, and never for a
dropped record or while ``cfg_enable`` is low. The top grants 12 credits after
its reset, one a cycle once the tracker clear is done, and returns four, one a
cycle, for every record it issues.
