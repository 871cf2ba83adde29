Betio-CAP specification
=======================

Betio-CAP is the capture tile of a SAN protocol analyzer. It watches both
directions of two 32GFC links and turns every Fibre Channel frame it sees into
one 256-bit record with a timestamp, the frame's FC and FC-NVMe header fields
and its place in an exchange. Four identical lane partitions each decode one
link direction from the PHY's 40-bit PMA words. The top merges the four record
streams in timestamp order, looks every record up in an exchange tracker that
pairs commands with their responses, filters the result and hands it to the
capture writer over one valid/ready port. Registers for control, filters and
counters sit behind an AXI4-Lite port.

The design is written for ASAP7 and targets 1.0625 GHz at the slow corner
(SS, 0.63 V, 100 C). The ports and registers are specified in the interface
description, and chip integration in the integration notes.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Contents
     - Metal
   * - Lane partition, hardened
     - ``betio_lane``
     - ``u_lane0`` to ``u_lane3``
     - about 22,400 cells, two 128x64 two-port register files, one 64x64
       two-port register file
     - M1 to M6
   * - Top
     - ``betio_cap``
     - one
     - about 19,800 cells of its own, eight 256x128 single-port SRAMs, the
       four lanes
     - M1 to M7, with M8 and M9 for power only

Lanes 0 and 1 carry the two directions of link 0, and lanes 2 and 3 those of
link 1.

Line input
----------

The PHY delivers one 40-bit PMA word on ``phy_data`` with ``phy_valid``,
already retimed to the core clock. Bit 0 of a word is the earliest bit on the
line, and the bits of valid words form one continuous stream.

The line runs at 26.4 times the core clock, so on average 33 of every 50
cycles carry a valid word. The PHY must never present more than 33 valid words
in any window of 50 consecutive cycles, and its long-term average must be the
line rate. The lane asserts this pattern at its port. A burst of 33 valid words
back to back is legal, and it leaves up to 360 bits waiting for the decoder,
which reads three 10-bit symbols a cycle. The gearbox between the port and the
decoder therefore holds 11 PMA words: the 9 that a burst leaves behind, one
more for the bits held from before the burst and one for the word being read.

Under that pattern ``phy_valid`` is never low for more than 17 cycles in a row.
A loss of signal or a PHY retrain can hold it low for longer, anywhere in the
stream. The descrambler takes the stream for restarted, as after a loss of
lock, when it receives no six-symbol word, message or parity, for 320 cycles,
and it then drops the 257b block in flight. A pause of up to 254 cycles between
codewords leaves at most 272 cycles without a word, so it keeps the stream. A
pause can also make a codeword's error list late, inside the codeword or just
before it when a burst follows, and such a codeword is released uncorrected and
flagged (see "Late error lists"). Release 1.0 and the kit update do not handle
a late list and support only the PHY's own pattern, with no pause added. The
top bench pauses lane 3 for 242 cycles between codewords, and one lane for 100
cycles inside a codeword.

Each six-symbol word leaving the gearbox carries its lag. For a word that holds
the last bit of a 257b block, the lag is the number of cycles since the PMA
word with that bit was presented, and for any other word the number since the
PMA word with the word's own last bit. A word leaves at most 13 cycles after
its own last PMA word. A block's last bit comes at most 19 cycles before that
word, across a burst's idle cycles, and the gearbox is then empty, so the word
leaves 2 cycles after its last PMA word. Under the PHY pattern the lag
therefore never exceeds 21 cycles. It is held at 21, which only a pause inside
a codeword can reach.

Codeword lock
-------------

The line is protected by the 32GFC FEC, an RS(528,514) code over GF(2^10)
with primitive polynomial x^10 + x^3 + 1 and alpha = 0x002. A codeword is
5,280 bits, or 132 PMA words, and arrives every 200 cycles at line rate.
Symbol k of a codeword is stream bits 10k to 10k + 9 counted from the
codeword's start, with the earliest bit as the symbol's least significant
bit. Symbol 0 is the coefficient of x^527, symbols 0 to 513 are the message
and symbols 514 to 527 the parity. The generator is the product of
(x - alpha^i) for i from 0 to 13, and the 14 syndromes are the received word
evaluated at alpha^0 to alpha^13.

The lane finds the codeword boundary by trial:

#. After reset the first candidate starts at bit 0 of the first valid PMA word.
#. A candidate is 5,280 consecutive bits. It passes when all 14 syndromes are
   zero.
#. While a candidate's syndromes are computed, the next 5,280 bits are
   skipped. After a failed candidate one more bit is skipped, so the next
   candidate starts 10,561 bits after the failed one.
#. A passing candidate declares lock (``stat_lock`` rises). The first decoded
   codeword starts 10,560 bits after the passing candidate, and from then on
   every codeword is decoded, back to back.
#. Three uncorrectable codewords in a row lose the lock: ``stat_lock`` falls,
   ``stat_lock_loss`` pulses once, the ring still releases what it holds, and
   the hunt restarts at the old alignment, with the first codeword boundary
   whose bits have not yet left the gearbox.

Only verdicts of codewords decoded under the present lock count towards a
loss. A frame open at a loss of lock goes on after the next lock, as after a
descrambler restart.

Decoding
--------

The decoder takes three symbols a cycle, one codeword every 176 cycles against
one every 200 at line rate. Syndromes are computed 3-parallel. The key equation
is solved by ``KES_PE_COUNT`` processing elements (8 to 15, default 15).
Chien search and Forney run three positions a cycle into a list of up to seven
errors with a decodable flag. A codeword is decodable when the key equation
succeeds, the locator has degree 7 or less, exactly that many roots fall on
positions 0 to 527 and every error value is nonzero. An uncorrectable codeword
is passed on unchanged and flagged.

The codeword is held in a ring of 256 six-symbol words spread over the two
128x64 register files. Every word leaves the ring exactly L cycles after it
was written, in the pattern in which it was written, so that the delay from
the line to the framer is a constant. L covers the longest decode:

  L = 204 + 4 + key-equation latency + 187 + 3

where 204 cycles is the span of one codeword at the gearbox output (199 for
any pattern the PHY may send, plus 5), 4 the syndrome latency, 187 the Chien
and Forney latency and 3 the cycles to take the error list and read the ring.
The key equation takes 14 x (passes + 1) + 9 cycles, with one pass over its
15 slots for 15 elements and two passes for 8 to 14. Within L cycles at most
one word is written every second cycle, so the ring holds at most 218 words
(1,308 of its 1,536 symbols) with 15 elements and 225 words with 8.

Late error lists
~~~~~~~~~~~~~~~~

A word is written into the ring when it leaves the gearbox, which is its lag
(at least 2 cycles) after the PMA word that holds its last bit is presented.
Word 0 of a codeword is read L - 2 cycles after it was written (433 cycles with
15 elements, 447 with 8), and the codeword's error list is taken
4 + key-equation latency + 187 cycles after its last word was written (228 and
242). The list is therefore in time when the codeword spans at most 204 cycles
from the write of its first word to the write of its last. At line rate it
spans 198 to 199 cycles, and the densest legal pattern is line rate itself, so
the PHY cannot catch up after a stall. From a stall of about 6 cycles inside a
codeword, its list may be late. A pause between codewords can make the next
codeword late as well: the gearbox empties during the pause, so the first word
is written at once, while the last waits behind the words of a burst that
follows. On the burst pattern a 20-cycle pause between codewords gave a span of
up to 209 cycles.

The rule is set by when the list arrives, not by the pause's length. When word
0 of a codeword is read and no list is active, the codeword is late:

* Word 0 is released uncorrected and flagged uncorrectable, and in the same
  cycle an empty list is made active. It has no entry and cannot be decoded,
  so every later word of the codeword is also released uncorrected and
  flagged, and the transcoder treats the codeword as any uncorrectable one.
* The codeword's own list is owed. It is dropped when it arrives, which is
  during the codeword's read-out. A list that arrives in the very cycle of the
  word-0 read is the owed one and is dropped too. A list one cycle before that
  read is in time.
* The next codeword's list waits and becomes active at the late codeword's
  last read, as for any codeword, so the codewords after it are corrected as
  usual, without a reset or a loss of lock.
* The late codeword pulses ``stat_cw_uncorrectable`` once, at its word-0 read,
  and never ``stat_cw_corrected``, so it adds nothing to the symbol count.
* The lock counts the decoder's own verdict on the codeword, carried by the
  dropped list, so a late codeword with a decodable list does not count
  towards a loss of lock.

A codeword that has begun is always written and decoded whole, even across a
loss of lock, so its list always arrives. The owed mark is therefore cleared
only by the dropped list and by reset.

A pause that leaves the descrambler 320 cycles without a word also restarts it,
as between codewords. On the smooth pattern every pause of 320 cycles or more
does so, and a shorter one can too, down to 318 cycles. On the burst pattern
the bounds are 330 and 313 cycles. The 257b blocks of the codeword that end
after the pause and the first 257b block of the next codeword are then
discarded, as after a loss of lock. No error block marks the cut, so a frame
cut by the restart goes on with the next block that the framer receives. It
ends at the next terminate block, with the ``eof_kind`` of that block's EOF
code and a CRC that no longer matches, or it is aborted by the next start
block, idle or ordered set (``eof_kind`` 2 and ``crc_error`` set). Frames that
lie wholly in the discarded blocks leave no record.

Transcoding and descrambling
----------------------------

Each codeword's message carries 20 transcoded blocks of 257 bits. Message bit
m is bit m mod 10 of symbol m / 10, and bit x of block n is message bit
257n + x.

On transmit, four 64b/66b blocks are transcoded into one 257-bit block, and
bits 1 to 256 of every 257-bit block are scrambled by the self-synchronous
scrambler x^58 + x^39 + 1, continuously from block to block. Bit 0 is never
scrambled and never enters the scrambler. The receiver descrambles each bit as
the received bit XOR the received bits 39 and 58 places earlier. Because the
scrambler state is unknown after reset and after every lock, the first 257-bit
block after a lock only fills the descrambler. It is discarded without a block
or an error count.

A 257-bit block with bit 0 = 1 holds four data blocks, whose payloads fill
bits 1 to 256 in order. With bit 0 = 0, bits 1 to 4 flag each of the four
blocks as data (1) or control (0), and bits 5 to 256 hold the four payloads
with the high nibble of the first control block's type byte left out. The
receiver restores that nibble from the low nibble:

.. list-table::
   :header-rows: 1

   * - Low nibble
     - E
     - 8
     - B
     - 7
     - 9
     - A
     - 4
     - C
     - 2
     - 1
     - F
   * - Block type
     - 0x1E
     - 0x78
     - 0x4B
     - 0x87
     - 0x99
     - 0xAA
     - 0xB4
     - 0xCC
     - 0xD2
     - 0xE1
     - 0xFF

Any other low nibble makes that control block an error block. A 257-bit block
with bit 0 = 0 and all four flags set is invalid and yields four error blocks.
Every block the receiver cannot decode pulses ``stat_block_error`` once. A
block from an uncorrectable codeword is not invalid by itself, but carries the
codeword's flag instead.

Frames
------

The framer reads one 64b/66b block a cycle. Payload byte i of a block is
payload bits 8i to 8i + 7, byte 0 first, and byte 0 of a control block is its
type.

.. list-table::
   :header-rows: 1

   * - Block type
     - Meaning
   * - 0x1E
     - idle, seven zero bytes
   * - 0x4B
     - ordered set, code in bytes 1 to 3
   * - 0x78
     - start: byte 1 is the SOF code, bytes 2 to 7 are header bytes 0 to 5
   * - 0x87, 0x99, 0xAA, 0xB4, 0xCC, 0xD2, 0xE1, 0xFF
     - terminate T0 to T7: bytes 1 to k are the last k bytes of the frame

A control block of any other type is an error block.

A frame is the SOF code, a 24-byte header, a payload of 4n bytes (n up to
528), the 4-byte CRC and the EOF code. After the start block, data blocks carry
the frame eight bytes each, and the terminate block carries the remainder, the
last byte being the EOF code. A frame may start in the block right after a
terminate block.

.. list-table::
   :header-rows: 1

   * - SOF code
     - Name
     - ``sof_kind``
   * - 0x2E
     - SOFi3
     - 0
   * - 0x36
     - SOFn3
     - 1
   * - 0x56
     - SOFi2
     - 2
   * - 0x55
     - SOFn2
     - 3

.. list-table::
   :header-rows: 1

   * - EOF code
     - Name
     - ``eof_kind``
   * - 0x42
     - EOFn
     - 0
   * - 0x46
     - EOFt
     - 1
   * - 0x49
     - EOFa
     - 2
   * - 0x41
     - EOFni
     - 3

The framer handles the exceptions as follows:

* A start block with an unknown SOF code starts no frame and builds no record.
  It pulses ``stat_block_error`` once, and blocks up to the next start are
  ignored.
* An unknown EOF code closes the frame with ``eof_kind`` 2 and ``crc_error``
  set.
* An error block, a start block, an idle or an ordered set inside a frame
  aborts it. The record is built with ``eof_kind`` 2 and ``crc_error`` set.
* A frame longer than 24 + 2,112 + 4 bytes is closed the same way by the data
  block that brings the bytes after the SOF code past 2,141, and the rest up
  to its terminate is ignored.
* A frame whose content between the SOF and EOF codes is shorter than 28
  bytes (header and CRC) or not a whole number of 32-bit words is built with
  ``crc_error`` set.
* Ordered sets, terminate blocks and data blocks outside frames build no
  record and are not counted. None of them is an error block.

The CRC is CRC-32 with polynomial 0x04C11DB7, reflected as in IEEE 802.3,
initial value and final XOR 0xFFFFFFFF, over the header and payload. It is
sent least significant byte first.

The header is read in FC byte order, big-endian within each field: R_CTL,
D_ID, CS_CTL, S_ID, TYPE, F_CTL, SEQ_ID, DF_CTL, SEQ_CNT, OX_ID, RX_ID and
Parameter. The tracker uses four F_CTL bits: 23 (exchange context, 0 on frames
from the originator), 21 (first sequence), 20 (last sequence) and 19 (end
sequence).

Header bytes that a frame does not carry are 0 in its record, whether the
frame was aborted early or is a runt. The EOF code is never taken as a header
byte. When it falls inside the 24 header bytes, that byte and every later one
are 0. For example, a frame of five content bytes has its EOF code as the last
byte of the start block, followed by a T0 block. Its record keeps R_CTL and
D_ID, and S_ID, TYPE, F_CTL, SEQ_ID, OX_ID and RX_ID are 0. Because the start
block always carries six bytes after the SOF code, the earliest header byte
that the EOF code can take is byte 5.

A frame is FC-NVMe when its TYPE equals the configured NVMe type (0x28 after
reset). A TYPE that the frame does not carry counts as 0. Its information unit
is then taken from R_CTL:

.. list-table::
   :header-rows: 1

   * - R_CTL
     - ``nvme_iu``
   * - 0x06
     - 1, command
   * - 0x07
     - 2, response
   * - 0x01, 0x05 or any other
     - 3, data or other

Frames of any other TYPE have ``nvme_iu`` 0. ``nvme_opcode`` is payload byte 0
of a command frame, and 0 otherwise or when the command has no payload. For a
command that is aborted or not a whole number of words, it is content byte 24
when at least 29 content bytes were seen, and 0 otherwise.

Record
------

Each frame, good or bad, yields one record of four 64-bit words. In
``rec_data[255:0]`` word w occupies bits 64w + 63 to 64w, and on the lane
port word 0 is sent first.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
     - Meaning
   * - 0
     - 63:0
     - ``timestamp``
     - time-bus value at the frame's end, defined below
   * - 1
     - 23:0
     - ``d_id``
     - D_ID
   * - 1
     - 47:24
     - ``s_id``
     - S_ID
   * - 1
     - 55:48
     - ``r_ctl``
     - R_CTL
   * - 1
     - 63:56
     - ``type``
     - TYPE
   * - 2
     - 15:0
     - ``ox_id``
     - OX_ID
   * - 2
     - 31:16
     - ``rx_id``
     - RX_ID
   * - 2
     - 55:32
     - ``f_ctl``
     - F_CTL
   * - 2
     - 63:56
     - ``seq_id``
     - SEQ_ID
   * - 3
     - 11:0
     - ``duration``
     - time from the start block to the end, in cycles, saturating at 4,095
   * - 3
     - 21:12
     - ``frame_words``
     - header, payload and CRC in 32-bit words (7 + n), or, for a truncated
       frame, the content bytes seen divided by 4 and rounded down,
       saturating at 1,023
   * - 3
     - 22
     - ``crc_error``
     - CRC mismatch, abort or unknown EOF code
   * - 3
     - 23
     - ``fec_uncorrectable``
     - a 257-bit block of the frame, the one with its terminate or aborting
       block included, came from an uncorrectable codeword
   * - 3
     - 25:24
     - ``sof_kind``
     - SOF code, table above
   * - 3
     - 27:26
     - ``eof_kind``
     - EOF code, table above
   * - 3
     - 29:28
     - ``nvme_iu``
     - FC-NVMe information unit
   * - 3
     - 37:30
     - ``nvme_opcode``
     - FC-NVMe command opcode
   * - 3
     - 39:38
     - ``lane``
     - lane number, set by the top
   * - 3
     - 41:40
     - ``track``
     - 0 untracked, 1 opened, 2 continued, 3 closed, set by the top
   * - 3
     - 42
     - ``evicted``
     - this frame's new entry replaced a live one, set by the top
   * - 3
     - 63:43
     - ``latency``
     - command-to-response time on a closing frame, in time-bus units,
       saturating at 2^21 - 1, set by the top

Bits 63:38 of word 3 are 0 at the lane port.

Timestamp
---------

The time bus counts core clock cycles. A frame's line time is the cycle on
which the PMA word holding the last bit of the 257-bit block that contains the
frame's terminate (or aborting) block is presented with ``phy_valid`` high.
Let j (0 to 3) be the position of that 64b/66b block within its 257-bit
block. The record's timestamp is the value on the time-bus port on cycle
line time + C_STAMP + j.

Inside the lane the framer samples the time bus when it registers the
terminate block and subtracts the lag that the block's 257b block carried (see
"Line input"). Since
every symbol leaves the ring exactly L cycles after its write, the timestamp
is the line time plus a constant, whatever the codeword position or the valid
pattern. Two frames whose ends are one cycle apart on the line get stamps one
apart, and the two directions of a link are stamped on one scale.

The duration field is the difference of the same quantity, line time plus j,
between the frame's end and its start block.

.. list-table::
   :header-rows: 1

   * - Constant
     - Meaning
     - 15 elements (default)
     - 8 to 14 elements
   * - L
     - cycles from a ring write to its release
     - 435
     - 449
   * - C_STAMP at the lane ports
     - cycles from line time to the time-bus sample
     - 439
     - 453
   * - C_STAMP at the top ports
     - the same, with the time bus entering through the top's register and
       one band stage
     - 437
     - 451 (derived, not measured)

The 15-element values are measured by the lane and top benches, which learn
C_STAMP from the first record and check every later record against it. The lane
value for 8 elements was measured the same way on the lane cases; the top value
for 8 elements follows from it and has not been simulated.

Lane record port
----------------

The record builder writes each record into a 64x64 two-port FIFO of 16
records through one write port, one 64-bit word a cycle, and pulses
``rec_stamp`` for each record that it takes. Word 1 is written on the cycle
the frame closes and word 2 on the next cycle, both from the header fields.
Words 3 and 0 take the free cycles after that, word 3 not before the CRC
result is in, three cycles after the close. Each word goes to its own
record's place in the FIFO, and a record counts as stored when its last word
is written. The builder holds up to three records whose words are not all
written, at most two of them still waiting for their status word, and one
exchange word of a record whose word 2 could not be written on time.

A frame yields no record, no ``rec_stamp`` and a ``stat_rec_drop`` pulse,
which the top counts in the lane's LANEk_RECORDS_DROPPED register, when the
FIFO has no room (16 records, counted from each record's close to the read of
its last word) or the builder is full. With ``cfg_enable`` low no records are
built and none are counted as dropped. Frames that close at least two cycles
apart never fill the builder, because the framer closes at most two of them
in a 257b block's four 66b blocks and 257b blocks arrive at least 8 cycles
apart. Two frames close on consecutive cycles only when the second is a start
block that the next block ends. A run of such frames can outpace the write
port's four cycles a record, and a record is then refused only after two
frames have closed on consecutive cycles since the builder was last empty.

Capture resumes by itself once the top takes records again. The merge counts
only stamped records, so it never waits for a dropped one.

Records leave the FIFO in order, one 64-bit word a cycle at most, under credit
flow control. The lane keeps a credit count that starts at 0 after reset, adds
one for every ``rec_credit`` pulse and subtracts one for every word sent. It
sends a word only with credit in hand, so it never overruns the top. Words of
different records never interleave.

Merge
-----

The merge holds three 256-bit record registers per lane, filled one word a
cycle from the band. After its reset it grants each lane 12 credits, one word
of room per credit, and it returns four credits, one a cycle, for every record
it issues. Records of one lane keep their order.

The merge issues at most one record every second cycle, on the tracker's read
slot, and only while the output queue has an entry reserved for every lookup
in flight. Three of the four queue entries are reserved this way. Among the
four lanes' oldest records (the heads) it issues the head of the lowest
(timestamp, lane). Equal timestamps go in lane order, lane 0 first.

A head of lane i with timestamp T may issue only when every other lane j
satisfies one of two conditions:

* lane j has a head, and (T_j, j) is above (T, i), or
* lane j has no head, every ``rec_stamp`` pulse of lane j has been matched by
  a record whose words have reached the merge, and the merge's delayed time
  bus has passed T + 22.

The merge's copy of the time bus is delayed by as many cycles as the stamp
path: one band stage out to the lane, the lane's own two cycles from a
time-bus value to the ``rec_stamp`` pulse of a record stamped with it, and one
band stage back. When it has passed T + 22, every record that lane j has
stamped but not yet reported carries a timestamp above T, because a record's
timestamp trails the time-bus value of its stamping cycle by at most its lag
of 21 cycles. With this form of the rule at most one head is eligible. A
head counts as present from the cycle its first word, which holds the
timestamp, arrives, so other lanes compare against it while its other words
are still on the way.

Every lane has the same number of register stages on ``time_bus``,
``rec_stamp`` and the record words (one band stage each way), whatever its
distance from the merge. The rule rests on this: one extra stage on one lane's
pulse path lets a later record of another lane leave first.

Exchange tracker
----------------

The tracker keeps open exchanges in a table of 512 sets of 4 ways, 2,048
entries of 128 bits. Way w lives in bank w, two 256x128 single-port SRAMs
selected by bit 8 of the set index, so a lookup reads four macros in
parallel.

Both directions of an exchange share one entry. The key is 65 bits: the link,
the originator ID, the responder ID and OX_ID. On a frame from the originator
(F_CTL bit 23 clear) the originator ID is S_ID and the responder ID is D_ID.
On a frame from the responder the two are swapped. The set index is
OX_ID[8:0] XOR originator_id[8:0] XOR responder_id[8:0] XOR the link in bit 0.

.. list-table::
   :header-rows: 1

   * - Entry bits
     - Field
   * - 0
     - valid
   * - 65:1
     - key: link in bit 65, originator ID in 64:41, responder ID in 40:17,
       OX_ID in 16:1
   * - 113:66
     - ``open_stamp``, timestamp bits 47:0 of the opening frame
   * - 121:114
     - ``frame_count``, tracked frames of the exchange including the opening
       one, saturating at 255
   * - 127:122
     - zero

The tracker runs on fixed slots and never stalls. A lookup reads its set on an
even cycle. One cycle later each bank compares its word with the key, and the
compare stage registers the 4-bit hit vector together with the four words.
The next stage computes the update from those registers only, never from the
macro outputs, and the write-back lands on the following odd cycle, three
cycles after the read. The next lookup reads its set two cycles after the
first, before that write-back lands, so its compare stage takes the entry
being written in place of the macro word of that way when the sets match.
This is the only bypass, and it is why a command and its response can hit one
entry on back-to-back slots. One lookup every two cycles serves four lanes of
minimum frames. Such a frame fills a start block, two data blocks and a T7
block, and a 200-cycle codeword carries 80 blocks, so each lane can end a frame
every 10 cycles and the four need 0.40 lookups a cycle.

A frame is trackable when its CRC is good, none of its blocks came from an
uncorrectable codeword and tracking is enabled. It opens when F_CTL bit 23 is
clear and bit 21 is set, and it closes when bits 20 and 19 are both set. The
table below gives the action for every frame kind in every state of its key's
entry. T is the frame's timestamp.

.. list-table::
   :header-rows: 1
   :widths: 18 27 27 28

   * - Frame
     - No entry, a way free
     - No entry, set full
     - Entry of its key
   * - not trackable
     - no change, ``track`` 0
     - no change, ``track`` 0
     - no change, ``track`` 0
   * - opens, does not close
     - new entry in the lowest free way, ``track`` 1
     - new entry in the way with the smallest ``open_stamp`` (lowest way on a
       tie), ``evicted`` 1, ``track`` 1
     - ``open_stamp`` = T, ``frame_count`` = 1, ``track`` 1
   * - opens and closes
     - no change, ``track`` 3, latency 0
     - no change, ``track`` 3, latency 0
     - entry freed, ``track`` 3, latency 0
   * - closes, does not open
     - no change, ``track`` 0
     - no change, ``track`` 0
     - entry freed, ``track`` 3, latency = T - ``open_stamp`` modulo 2^48,
       saturating at 2^21 - 1
   * - neither
     - no change, ``track`` 0
     - no change, ``track`` 0
     - ``frame_count`` + 1, ``track`` 2

Note that the tracker cannot tell two exchanges with the same key apart. When
an exchange's closing frame is lost to a CRC error, its entry stays until it
is evicted or its key opens again. If a later exchange reuses the key and its
opening frame is lost too, that exchange's frames continue and close the old
entry, and the reported latency runs from the old opening frame.

After every core reset the tracker clears all eight macros in parallel, one
address a cycle for 256 cycles, while the merge holds.

Output
------

A 4-entry queue sits between the tracker and the record port. The capture
filter is applied as records enter it, after the tracker, so the tracker sees
every frame. A record is dropped when capture is disabled, when the filter
drops frames with a CRC error or an uncorrectable codeword and the record has
one, when the filter drops untracked records and ``track`` is 0, or when type
matching is on and TYPE differs from the configured value.

Release 1.1
-----------

Release 1.1 adds the late-list rule of "Late error lists" to the lane as a
functional ECO on the kit update's lane database, which is the database of
record. The released RTL, benches and scripts stay as they are. The RTL and
bench changes are patches in ``eco/r11``, which ``make r11-sources`` applies to
a copy under ``build/r11/src``, and ``designs/betio_lane_r11.json`` and
``designs/betio_cap_r11.json`` name that copy.

The change is 15 gates and one flop in ``rs_correct`` (``eco/r11_lane.tcl``,
``make r11-eco-lane``). The script finds every net that it joins by query in
the routed database: the flags' outputs, the read enable, the word-0 decode, the
reset at ``active_valid`` and the error-list valid where it reaches only
``rs_correct``. It adds one gate on each of the eight list flags, which every
functional load then reads, the late-read decode, the set term of
``active_valid`` and the owed flag with its next-state and list gating. Each new
cell is placed at the middle of the cells that it joins and legalized with
every other cell locked. Only the changed nets are rerouted, and timing is
repaired against parasitics extracted with the kit update's rules, with the
banned cells barred. The owed flag is a scan flop, stitched into the link of
chain 1 that passes nearest to it, so chain 1 of each lane grows from 1,202 to
1,203 flops. The eight flags keep their cells but take the names that synthesis
gives them in the patched RTL, so that the equivalence check pairs them.

The ECO's netlist is proved equal to the patched RTL, and the same check from
reset shows it different from the released RTL (``make r11-equiv-lane``). The
top's netlist and layout do not change. Its tile GDS is merged again with the
new lane's GDS, and its sign-off reads the new lane's views and run.

Release 1.2
-----------

Release 1.2 gates the clock of every SRAM by its port's enable, to save power.
The kit's SRAM models charge the same energy on every edge of a clock pin,
whether the port is enabled or not, and on the workload the enables are high
in only 9% to 29% of cycles. Each SRAM wrapper therefore drives each clock pin
of its macro through a clock gate of its own:

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Instances
     - Clock pin
     - Gate
     - Enable
   * - ``sram_2p_128x64``
     - two in each lane (``rs_buffer``)
     - ``wclk``, ``rclk``
     - ``u_write_gate``, ``u_read_gate``
     - ``write_enable``, ``read_enable``
   * - ``sram_2p_64x64``
     - one in each lane (``rec_fifo``)
     - ``wclk``, ``rclk``
     - ``u_write_gate``, ``u_read_gate``
     - ``write_enable``, ``read_enable``
   * - ``sram_1p_256x128``
     - eight at the top (``xt_bank``)
     - ``clk``
     - ``u_clock_gate``
     - ``chip_enable``

That makes six gates in each lane and eight at the top. Each is a
``clock_gate`` like every other gate of the design, with ``test_mode`` on its
test input, which ``rs_buffer``, ``rec_fifo`` and ``xt_bank`` now pass down.
In test every gate is therefore open and each SRAM is clocked on every edge,
as before. No register is added, so the scan chains do not change.

A macro acts only on a clock edge with its enable high and holds its read data
otherwise, so a gate removes only edges on which the SRAM does nothing. Every
port and every register behaves exactly as in release 1.1, cycle for cycle,
and release 1.2 is tested with release 1.1's benches and cases. An equivalence
check compares the SRAMs at their pins and cannot tell a gate on the wrong
enable. Each wrapper is therefore also proved equal to its ungated form, with
its macro's simulation model, from any state that both copies share
(``make r12-wrapper-proofs``). With the enables swapped, so that the read gate
takes ``write_enable``, every one of these proofs must fail
(``make test-r12-wrapper-proofs``).

As in release 1.1, the RTL change is a patch (``eco/r12``) that
``make r12-sources`` applies after release 1.1's patches to a copy under
``build/r12/src``. The layout change is an ECO on release 1.1's databases of
both levels, the lane first and then the top with the new lane's views
(``eco/r12_gating.tcl``, ``make r12-eco-lane r12-eco-top``). Each SRAM clock
pin is driven alone by a BUFx12f leaf of its tree. The script finds each leaf
by query and replaces it in place by an ICGx8DC gate, sized for the SRAM's
25 fF pin. The gate's clock input joins the leaf's input net and its output
drives the leaf's output net. Its enable is the net on the SRAM's own enable
pin, and its test input is the test net of the nearest existing clock gate.
The gate's threshold voltage is chosen to keep the SRAM clock's arrival at the
slow corner nearest release 1.1's, while its arrival at the fast corner stays
inside the hold slack of the SRAM's inputs. LVT was chosen at all 14 pins.
The ECO adds 6 cells and removes 6 in each lane, and adds 8 and removes 8 at
the top. No other cell is resized or moved and no hold buffer is needed
(``runs/r12_eco_01.rst``). The netlists of both levels are proved equal to the
patched RTL.

On the workload at TT the lane's power falls from 31.3 to 17.7 mW and the
tile's from 186.6 to 112.7 mW, almost all of it at the SRAM clock pins.
These figures are estimates, because the kit's SRAM models give their dynamic
power only as an energy for each clock edge.

Release 2.0
-----------

Release 2.0 gates the clocks of registers that are written rarely, to save
power. Most of the logic's power in release 1.2 is drawn at the clock pins of
registers that are clocked in every cycle and seldom take a new value. Because
gating changes the clock trees and the cell area, release 2.0 is a new
implementation of both levels from its RTL on the updated kit, not an ECO.

A register group is gated when its registers share their write conditions, it
is written in under half of the workload's cycles and it holds at least 8
flops. Its gate is a ``clock_gate`` whose enable is high in every cycle in which
release 1.2 writes any register of the group, synchronous reset and clear
included. The gated block then assigns on every edge of its gated clock, and
the hold multiplexer is gone. An event counter, for example, is enabled on a
step, the counter clear or the core reset. A clear lasts one cycle and seldom
meets a step, so a counter enabled on its step alone would keep its count. Where
a block has a synchronous reset, its reset branch stays first. No register is
added or removed and every register keeps release 1.2's name, so every port and
every register holds release 1.2's value in every cycle. Only the repair
described below changes function.

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Gates
     - Flops
     - Enabled on
   * - Lane
     - ``u_chien``
     - 32
     - 458
     - Each entry on a fill that inserts into it, and its value also on the
       divider's write. Each bank's fields on a load, its slot pointer on a
       load or a fill.
   * - Lane
     - ``u_keyeq``
     - 3
     - 39
     - Each group on the step of the sequence that writes it
   * - Lane
     - ``u_buffer``, ``u_gearbox``
     - 3
     - 51
     - An address step or an emitted word, or the reset
   * - Lane
     - ``u_descramble``
     - 8
     - 401
     - A word taken or valid, with the reset for the fill and distance. A
       word for its own assembly lane. A complete block.
   * - Lane
     - ``u_transcode``, ``u_framer``, ``u_crc``
     - 4
     - 121
     - An emitted block, a valid block, a frame's opening or continuing
       block, a CRC feed
   * - Lane
     - ``u_header``, ``u_builder``, ``u_fifo``
     - 6
     - 303
     - A frame's opening and each header capture, an accepted record, a word
       sent
   * - Top
     - ``u_regs``
     - 44
     - 1,343
     - Each of the 39 counters on its step, the clear or the core reset. The
       configuration on the AXI reset or a write, and the AXI address, data
       and read data registers on their handshakes.
   * - Top
     - ``u_merge``
     - 5
     - 280
     - Each lane's landed stamp when its head issues or its stamp lands at
       the head. The queue of records in the tracker on an issue.
   * - Top
     - ``u_tracker``
     - 2
     - 134
     - The request on a lookup, the clear state in reset and while clearing

That makes 56 gates over 1,373 flops in each lane and 51 over 1,757 at the top.
The configuration and AXI registers are on ``axi_clk``, all others on ``clk``.
Registers that load in every cycle stay ungated however rarely their value
changes, because their gate would be open in every cycle. These are the band
stages, the time-bus copies, the merge's time-bus delay line, the tracker
banks' compare keys, and in the lane the search, divider and fold stages.
Groups of fewer than 8 flops and single flops on their own conditions stay
ungated too. The gating records list every ungated register that changes in
under 5% of the workload's cycles, with the reason it stays
(``runs/r20_gating_lane_fec_01.rst``, ``runs/r20_gating_lane_pcs_01.rst`` and
``runs/r20_gating_top_01.rst``).

The Chien search's bank fields and entries and the merge's landed stamps are
written on one gated clock for each word. They are declared as packed vectors
in the word order of the former arrays, so that every RTL reader takes them as
registers, and their flops are named by their bit in the vector.

Each new gate takes ``test_mode`` on its test input, like every other gate.
``betio_lane`` now passes ``test_mode`` down to its PCS, frame and record units,
and ``betio_cap`` to its register block. In test every gate is open, so a gated
register loads its D input on every capture edge, where release 1.2 held it
through its multiplexer. Scan capture therefore differs from release 1.2's by
design, and function does not, because ``test_mode`` is low in operation.

Layout
~~~~~~

Both levels are built from synthesis to GDS with the kit update's banned cells
in the don't-use list of synthesis and of every repair, and with its layer RC
and extraction rules at every step. The floorplan scripts compute each outline
from the new netlist by the rules of "Floorplan". For the lane:

.. list-table::
   :header-rows: 1

   * - Term
     - Area (um²)
   * - Standard cells, each of the 4,978 flops at its scan size
     - 3,544
   * - Growth for placement repair, 2%
     - 71
   * - Register files
     - 796
   * - About 1,464 tap cells
     - 43
   * - Core at 52% utilization
     - 8,565

With the same aspect, margin and grid as before, the lane is 77.760 x 116.640
um. The top's stack of rows with the new lane's height comes to 225.60 um and
snaps to 225.720 um, and the die is twice as wide, 451.440 um. Both outlines
equal release 1.2's. The lanes stand 10.8 um apart as before, and the macros
keep their rules relative to the new outlines. The metal layers and the power
grid's pitches do not change.

The ports and the order of the pins on each edge stay release 1.2's, which
sign-off checks against release 1.2's layout of the level. The pins move with
the outline. On the narrower top, placing the north pins by release 1.0's rules
would reorder 16 of them, so they are put back into release 1.2's order as near
their own places as a spacing of four tracks allows.

Each gate is placed at the centroid of its registers before the clock tree is
built. The tree builder then sizes the gate for its subtree and balances the
gated sinks against the ungated ones. Each enable is timed at its gate, whose
clock arrives ahead of its registers' by the subtree below it. No enable passes
the syndrome, Chien or compare trees. The top drives each lane's clock pin early
by the new lane's insertion delay, which it takes from the lane's timing views
as before. The scan chains are stitched again by location with the flops behind
each gate kept together, so the chains of a level are no longer of equal length
(the integration notes list them).

Verification
~~~~~~~~~~~~

Release 2.0's RTL is proved equal to release 1.2's at both levels, register by
register (``make r20-rtl-proof``). Each clock gate of both releases is taken as
a load enable of its registers, as in the mutant proofs, and the resets and the
counter clear are free inputs in every cycle. ``test_mode`` and ``scan_en`` are
held at 0. Registers pair by name, width and clock, so a register that is
renamed, added or removed stops the proof. ``make test-r20-rtl-proof`` runs the
proof on copies in which one enable drops a write condition, a reset term or
the clear, and each copy must fail and name its registers. Each routed netlist
is proved equal to its own RTL (``make r20-equiv-lane r20-equiv-top``, and
sign-off's ``equiv`` and ``rtl`` checks).

The benches pass on the release 2.0 RTL of both levels and in sign-off's
gate-level simulation, on the cases of "Repair" below, with release 1.2's
figures, and mutants and coverage keep their bars.

Without the multiplexer, an enable stuck at 1 reloads its registers in every
cycle and can change function. ``make r20-gate-mutants`` therefore ties each
enable that release 2.0 adds to 1 and then to 0, one copy for each gate
instance, and runs the level's locked runs on each copy and then the level's
added bench in ``tests/r20``:

.. list-table::
   :header-rows: 1

   * - Bench
     - What it checks
   * - ``betio_lane_rec_hold_tb``
     - The lane is reset as each of four records starts to leave, and
       ``rec_data`` may change only at an edge after which ``rec_valid`` is
       high, or at the record FIFO's first reset edge.
   * - ``betio_cap_axi_hold_tb``
     - The AXI address and data buses move after each handshake and a read
       response is left waiting. Every write must reach its own register, and
       ``s_axi_rdata`` must hold while the response waits.

The two benches stand outside the level's bench description, which holds the
most runs that a description may have, so the gate check runs them itself. A
tie that no run catches is answered by a proof (``make r20-gate-proofs``) that
its registers load their own value when the gate is held open, that no
register reads the extra loads, or that the units reading them give the same
outputs with the gate held open, or it is listed as open with its reason in
``formal/r20_gates/answers.txt``. The check fails on any other survivor.

Release 2.0's power on the workload at TT, from the same runs as release 1.2,
must be at most 16.2 mW in the lane and 105 mW in the tile. The measured power,
by part and by gate, is given in ``doc/releases.rst``. As for release 1.2, these
figures are estimates.

Repair
~~~~~~

Release 2.0 as first built kept three faults of the earlier releases, which
its repair (``eco/r20/lane_repair.patch``, ``eco/r20/top_repair.patch`` and
``eco/r20/lane_lag_hold.patch``, applied after the gating patches) removes
before the layout:

* The lag counted from the PMA word that completed a 257b block's six-symbol
  word, so a record's timestamp and duration could be up to 2 cycles late on
  the smooth pattern and 18 on the burst pattern. The lag now counts from the
  PMA word with the block's own last bit ("Line input", "Timestamp"), which
  widens it to 5 bits and its bound to 21 cycles, and the merge's margin
  grows from 16 to 22 cycles to match ("Merge").
* The builder dropped a frame that closed while the previous record's words
  were still being written. It now holds the records that wait for the write
  port ("Lane record port").
* The descrambler counted its restart gap from the last message word, so the
  parity words at a codeword's end counted into a pause between codewords and
  a legal pause of 250 cycles or more restarted it. It now counts from any
  word, up to 320 cycles ("Line input").

Releases 1.0 to 1.2 keep these faults. The reference model's released reading
(``model/gen_cases.py --released``, ``make cases-released``) writes the
expectations that their checks run on. The cases in ``tests/cases`` follow this
specification. Three cases fail on release 2.0 as first built and pass on the
repair. ``lane_stamp_burst`` ends frames in 257b blocks completed just before a
burst's idle cycles and checks every stamp and duration. ``top_stamp_order``
ends such a frame one cycle before a frame of another lane, which must leave
after it. ``lane_pause_gap`` pauses for 250, 252 and 254 cycles between
codewords, each followed by a frame in the next codeword's first 257b block.
``lane_close`` now expects a record for every frame and no drop, and
``lane_close_burst`` closes 37 pairs of frames on consecutive cycles and ends
frames just before a burst's idle cycles at five block positions.
``lane_pause_lag`` pauses inside the six-symbol words that complete 39 257b
blocks, for lags of 22 to 100 cycles, and checks every stamp and duration
against the lag held at 21. The record builder's own bench
(``make r20-builder-bench``) fills its third held record, which no lane case
does.

Resets
------

The core reset ``rst_n`` and the register reset ``axi_rst_n`` each pass a
two-flop synchronizer of their own clock. The synchronized register reset acts
at once. The synchronized core reset is a request that acts in two steps, so
that the ports stop before the logic behind them:

#. On the next ``axi_clk`` edge the request lowers ``s_axi_awready``,
   ``s_axi_wready`` and ``s_axi_arready``, and on the next ``clk`` edge it
   lowers ``rec_valid``. Records that reach the record port from then on are
   lost.
#. Exactly 8 ``clk`` cycles after the request, and only if the request has
   stayed low all that time, the ``clk``-domain logic enters reset. This
   reset (``core_rst_n`` in ``betio_cap``) drives the counters, the merge, the
   tracker and the output queue, and reaches the lanes through two more
   register stages, the same for every lane.

The core leaves reset together with the request, two ``clk`` edges after the
port is released, and the lanes leave it four cycles after the port. The ready
outputs stay low until both the request and the core reset have been released.

No AXI transfer is therefore accepted while the core is in reset, and the core
enters reset at least 6 ``clk`` cycles after the last accepted transfer. That
is enough for every access accepted before the readies fell to finish its core
side: a counter-clear write reaches the counters and a read takes its value
before they reset. Note that an access accepted while the response of an
earlier one still waits takes effect only once that response is taken. If the
master holds ``s_axi_bready`` or ``s_axi_rready`` low into the core reset,
such an access acts on the counters as they are when that response is taken.
During the core reset a counter clear has no effect and a counter read returns
0, and after it they act on the counts made since.

Hold each reset low for at least 20 cycles of its clock, the length the
benches use, so that the core stays in reset for at least 12 cycles. A core
reset request shorter than 8 cycles does not reset the core. It only stops
both ports while it lasts, and the records that reach the record port
meanwhile are lost.

A core reset alone has these effects:

* Everything in the ``clk`` domain stops and empties: lane decoders, FIFOs,
  merge, tracker pipeline and output queue. Records in flight are lost, and
  ``rec_valid`` stays low.
* Every counter is cleared to 0.
* Every lane restarts its codeword hunt and locks afresh.
* The tracker clears its table for 256 cycles after the release. STATUS
  shows the clear, and no record is issued during it.
* The configuration registers keep their values, because they live in the
  ``axi_clk`` domain.
* The AXI ready outputs fall before the core enters reset and stay low until
  it is out of reset. Every transfer accepted before completes with OKAY.

A register reset alone has these effects:

* Every configuration register returns to its reset value, and the core
  applies the new values a few cycles later (capture and tracking on, all
  lanes enabled, no filter, NVMe type 0x28).
* Any AXI transfer in progress is dropped without a response, and the ready
  and response-valid outputs stay low.
* The counters, the lanes, the tracker table and the record stream keep
  running.

Floorplan
---------

Data enters on the south edge and records leave there too, so every wide
interface meets one edge. The lanes stand in a row above a strip of top rows,
the band of top rows above them carries all horizontal traffic, and the
tracker macros fill the north edge.

Lane
~~~~

Inside a lane, data flows from the PHY pins on the south edge to the record
and time-bus pins on the north edge. The two codeword-ring register files
stand stacked and flush with the west edge over the middle of the lane, pins
facing east, from about y = 20 to 88 um. The record FIFO stands flush with the
east edge near the north, pins facing west.

The outline is computed from the netlist by the floorplan script. The
figures below are those of the present netlist:

.. list-table::
   :header-rows: 1

   * - Term
     - Area (um²)
   * - Standard cells, 22,402, each flop at its scan size
     - 3,555
   * - Growth for placement repair, 2%
     - 71
   * - Two 128x64 register files (8.36 x 33.6 um) and one 64x64 (8.36 x 28.0 um)
     - 796
   * - About 1,466 tap cells, two per row and one every 25 um
     - 43
   * - Core at 52% utilization
     - 8,586

A core 1.5 times taller than wide with a 1.08 um margin on each side gives a
die 77.46 um wide. Snapped to the common grid of sites and M5 tracks
(0.432 um) and to a pair of rows (0.54 um), the lane is 77.76 x 116.64 um. The
first estimate from 24,000 cells was 72 x 108 um. The lane's power grid has
M1 and M2 rails, M5 straps at a 4.32 um pitch (denser over the register
files) and M6 straps at a 4.32 um pitch, which are the lane's supply pins.

Top
~~~

The height of the top is the stack of its rows:

.. list-table::
   :header-rows: 1

   * - Row
     - Height (um)
   * - Strip of top rows along the south edge
     - 4.32
   * - Lanes
     - 116.64
   * - Band
     - 18.43
   * - Tracker macros, plus one M4 pitch to put their pins on track
     - 84.05
   * - Margins
     - 2.16

The sum, 225.60 um, snaps to 225.72 um, and the die is twice as wide, 451.44
um. The first estimate, with 108 um lanes and a 22 um band, was 440 x 220 um.

The band was sized for 336 wires across the cut east of lane 3: the four
lanes' record words with valid and stamp (4 x 66), one copy of the time bus
towards the lanes' band stages (64), and the credits and resets (8). At half
use of the M4 and M6 tracks (0.048 and 0.064 um pitch, 36.5 tracks per micron
together) they need 18.43 um.

The routed top carries more than that, because tracker buses and clock nets
cross the band too. Counted from the global routes at x = 330 um, the band
carries 462 nets:

.. list-table::
   :header-rows: 1

   * - Class
     - Nets
   * - Record words, valid, stamp and credit
     - 239
   * - Tracker buses
     - 136
   * - Time bus
     - 66
   * - Registers and counters
     - 12
   * - Clock
     - 6
   * - Scan links
     - 2
   * - Merge and output queue
     - 1

At x = 340 um it carries 400, of which 237 are record words and 64 the time
bus. To keep the band to this count, the tracker banks are placed in regions
in their macro pairs' channels, the merge in the east column above a 32 um
strip at its foot, and the time-bus input registers 90 to 100 um up a column
just east of lane 3. A soft blockage keeps cells out of the band's corner east
of lane 3, where every band wire turns and the supply via stacks leave three
to five vertical tracks per routing cell. Before these regions, 673 nets
crossed at x = 330 um and global routing overflowed by 7 tracks there
(``runs/top_route_02.rst``).

The four lanes stand in a row 10.8 um apart, within the 12 um that channels
may take, so the row is 343.44 um wide. The east column, about 105 um wide,
holds the time-bus register, the merge, the output queue and the record pins.
The eight tracker macros (16.72 x 84 um) stand in one row flush with the north
edge and the east end of the core, as four mirrored pairs whose pin edges face
each other across a 10.8 um channel. The gaps between pairs are 8.64, 21.6 and
8.64 um, the widest in the middle for the update logic that all four ways
feed. The row spans 215.84 um and starts right of the centre. The macros block
only M1 to M4, so M5 and M6 pass over them. The AXI block sits in the
north-west under its pins.

Each PHY pin sits directly under the lane pin it feeds. The 322 pins of the
time bus and the record port are spread east of the lanes at 0.288 um, six M5
tracks.

The top's power grid has M1 and M2 rails, M7 straps at a 5.4 um pitch that
join each lane's M6 pins and carry power over the lanes, and M8 and M9 straps
(5.4 and 6.25 um pitch, 1.6 um wide) that form the mesh. M7 also runs vertical
signals. The top is fed through the chip's bumps, one for each rail every
50 um, the ground bumps offset by half a pitch. Each bump is taken as a 16 um
pad over the M9 straps of its rail, which it feeds along the pad's width. The
mesh is twice as dense as the first plan because each lane draws its current
(31.2 mW on the workload) through it: at the first plan's pitch the top read
2.09% on VSS.
Releases 1.2 and 2.0 keep this mesh, although each lane then draws only about
17.8 mW in release 1.2 and 16.04 mW in release 2.0.

Static IR drop may reach 3% of the supply on each rail. Because the drops of
the two levels add, 1.0% is given to the lane and 2.0% to the top. The SRAM
figures used are 2.0 mW per 128x64, 1.2 mW per 64x64 and 3.5 mW per 256x128
macro.

Clocks and timing budgets
-------------------------

``clk`` runs at 1.0625 GHz (941.2 ps). ``axi_clk`` runs at 531.25 MHz,
divided from ``clk`` outside the tile, with its rising edge on every other
rising edge of ``clk``. It is timed as a clock of twice the period, so no
crossing between the two is asynchronous. In scan shift both clocks run at
200 MHz.

Each lane builds its own clock tree. At the top, the tree drives each lane's
clock pin early by the lane's insertion delay, taken from its timing view, and
the SRAM clock pins hang on the register tree. From release 1.2 each SRAM
clock pin is driven by its own clock gate, which stands in place of the
tree's leaf buffer. Release 2.0 builds its trees below these gates and its
register gates alike.

Port budgets count from the mean clock arrival, with a BUFx2 driver and a
10 fF load, 30 ps of setup uncertainty and 5% derate:

.. list-table::
   :header-rows: 1

   * - Path
     - Outside
     - Left inside (ps)
   * - PHY input to the first lane flop, through one top buffer
     - 330 ps
     - 941 - 330 - 30 = 581
   * - Time bus to its register in the east column
     - 520 ps
     - 941 - 520 - 30 = 391
   * - Output queue register to the ``rec_*`` pins, and ``rec_ready`` in
     - 425 ps
     - 941 - 425 - 30 = 486
   * - AXI4-Lite ports on ``axi_clk``
     - 940 ps
     - 1,882 - 940 - 30 = 912

Every lane output leaves a flop and every lane input enters one. The lane's
constraints therefore take 60% of the period as input and output delay on its
north-edge ports and 390 ps on its PHY ports. Signals between the lanes and
the top run flop to flop over at most about 300 um.

The tracker's compare reads four macros (240 ps with the 10% derate that the
typical-only SRAM view carries) and compares 65 bits at each bank into the hit
register, about 540 ps of the 911 ps available.

The syndrome, Chien and compare trees are wire-bound. A late kit update raises
wire capacitance by 8% and bans some AOI and OAI cells, which costs these
trees about 8% of their wire delay plus one stage for each banned cell. They
must therefore reach +60 ps of placed setup slack at the slow corner before the
RTL is frozen and keep 60 ps at sign-off. The rest of the design must come
within 5% of the period at placement before freeze, and each level keeps room
for replacement cells.

Scan
----

Scan has 20 chains: four in each lane (``scan_in[4k+7:4k+4]`` of lane k) and
four at the top, of which chain 3 runs on ``axi_clk``. No chain mixes clocks.
Chains are stitched by placement. ``test_mode`` is high throughout test and
forces every clock gate on. ``scan_en`` is high while the chains shift and low
in each capture cycle.

The ``shift`` timing mode runs both clocks at 200 MHz. It holds ``test_mode``
high by case analysis and times ``scan_en`` as an input with the 1.0 ns port
budget of the mode, so shift, capture and the ``scan_en`` buffer tree to every
scan flop are all timed at that rate. The ``func`` mode holds both controls
low.

Kit update
----------

After sign-off the kit is updated, and both levels are closed again by ECO on
copies of their released databases, with outlines, pins and macro places kept.
The update bans, in all three threshold voltages, every AOI and OAI cell with
three or more input groups (211, 221, 222, 311, 321, 322, 331, 332 and 333, at
any drive), the compound cells A2O1A1I, A2O1A1O1I and O2A1O1I, and every
inverter with a fractional drive (INVxp33, INVxp67, CKINVDCx5p33, CKINVDCx6p67
and CKINVDCx9p33). That is 87 cells of the kit's Liberty. Two-group AOI and OAI
cells and all AO and OA cells stay allowed. The update also raises the
capacitance of M1 to M7 by 8%, both in the layer RC values with the signal and
clock wire estimates and in every coupling and fringe capacitance of the
extraction rules for Metal 1 to 7. Resistances, vias and M8 and M9 are
unchanged. The kit's layer RC gives M1 almost no capacitance, so M1's change
shows only in extraction.

``scripts/kit_update`` applies the update at build time (``make kit-update``)
and prints the banned cells and every value that it changed. Each banned
instance is replaced in place by allowed cells of the same function, for
example an AOI211 by an AND2 into a NOR3 and an AOI221 by an AO22 into a NOR2,
and a banned clock cell by an allowed one of equal or higher drive. The new
cells are placed with every other cell locked, timing is repaired against
parasitics extracted with the updated rules, and only the changed nets are
rerouted (``eco/eco.tcl``, ``make eco-lane eco-top``). The released lane holds
4 banned instances and the released top 21 (``runs/eco_lane_01.rst``,
``runs/eco_top_01.rst``).

Model checking
--------------

Two Murphi models check the tracker's message rules and the merge feeding the
tracker pipeline. Their scope and sizes are given with the models.

The message model found one fault in the table as first planned. A frame that
opens and closes its exchange at once, hitting an entry that an earlier
exchange with the same key left behind, freed that entry and reported the time
since the old opening frame as its latency. The trace, with both exchanges
between the same two ports and OX_ID:

#. The command of exchange A is trackable. The tracker allocates an entry
   with ``open_stamp`` t0 and reports ``track`` 1.
#. A's response has a CRC error. The table is unchanged and A's entry stays.
#. A single-frame exchange B reuses the key at t0 + 1 and hits A's entry. It
   was freed with latency 1 where 0 is right.

Such a frame now reports latency 0, as the action table shows. This sequence is
a required case of the top bench's tracker run. The same model shows that a
response whose own command was lost can close a stale entry, which is the
limitation stated with the action table.

The pipeline model found no fault in the rule or the slots. It confirms that
records leave in (timestamp, lane) order, that every update works from the
entry as last written, that no record is lost or repeated and that the merge
and tracker cannot deadlock. Without the bypass, with an update taken from the
macro output, without the check of outstanding records, with one lane's pulse
path three cycles longer, with a lag margin below the largest lag or without
the output reservation, the model fails.

Size
----

The plan estimated about 24,000 cells for each lane and about 14,000 for the
top's own logic. The lane synthesizes to 21,461 cells. The top's own logic
synthesizes to 25,935 standard cells, besides its four lanes and eight
tracker macros, so it is 85% over its estimate. The difference is storage
that the estimate left out: three 256-bit record registers per lane in the
merge, the 4-entry output queue of 256-bit records, four registered 128-bit
tracker words and 39 32-bit event counters. Nothing was added to reach a size,
and the sign-off size check allows twice each estimate.

The table counts the top's synthesized netlist by unit with
``scripts/cells_by_unit``. Registers and clock gates carry their unit's name.
A combinational cell is counted with the unit whose registers its output
reaches first, and with "ports and lanes" when it drives only output ports
and lane inputs.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers and clock gates
     - Main storage
   * - AXI registers and counters (``u_regs``)
     - 7,864
     - 1,408
     - 39 32-bit counters, filters and configuration
   * - Merge (``u_merge``)
     - 7,509
     - 3,424
     - three 256-bit record registers per lane
   * - Exchange tracker logic (``u_tracker``)
     - 4,753
     - 1,208
     - four registered 128-bit words, lookup pipeline
   * - Output queue (``u_output``)
     - 4,189
     - 1,298
     - four 256-bit entries
   * - Band stages (``g_band``)
     - 734
     - 608
     - record and time-bus stages between lanes and merge
   * - Top registers (time bus, configuration copies, core reset)
     - 118
     - 98
     -
   * - Reset synchronizers
     - 6
     - 4
     -
   * - Logic into output ports and lane inputs
     - 762
     - 0
     -
   * - Total
     - 25,935
     - 8,048
     -

Test plan
---------

The lane and top benches drive the ports from the cases in ``tests/cases``,
which ``model/gen_cases.py`` generates with the reference model, and check
every record, counter and status output against them. Sign-off's mutants check
draws mutants from the RTL of each level and runs the benches against them. A
mutant that no run catches gets a run that does, or a proof that no port can
show it. You run the proofs with ``make mutant-proofs``
(``scripts/mutant_proof``), and ``make test-mutant-proofs`` shows the same
script finding a caught mutant different.

Each proof reads the original RTL and a copy with the one mutant, joins them in
a miter with shared inputs, and proves with Yosys and ABC (signal
correspondence, then property-directed reachability) that the compared outputs
never differ. Both copies start from all zeros, memories included, and every
input sequence is covered, with reset at any time. A clock gate is taken as a
load enable of the registers behind it, high when the gate's enable or test
input is high before the clock edge, which is what the gate's latch does. The
inputs named in the table are held, and x values of the RTL are taken as 0. A
proof whose scope stops inside a level also gives equality at the level's
ports, because the rest of the level is the same in both copies and sees only
the compared outputs. A net that a scope cuts is a free input shared by both
copies, which covers every value it can take. The flow's equivalence tool
compares macros at their pins, and on the ring buffer it gave no answer within
530 s, so these proofs run on the open tools.

The table lists the survivors of the draws at RTL freeze, by level and mutant
number of the sign-off report.

.. list-table::
   :header-rows: 1

   * - Level, mutant
     - Change
     - Answer
   * - ``betio_lane`` 91
     - ``rs_buffer.sv`` line 61: the upper macro's read enable ignores
       ``read_address[7]``, so the idle half is read with every read
     - Proof ``buffer_upper_read``: the outputs of ``rs_buffer`` are equal,
       with both macros as their models. An extra read only reloads the upper
       macro's output register, which the output multiplexer selects again
       only after a read of that half.
   * - ``betio_lane`` 109
     - ``rs_lock.sv`` line 55: the count of decoded codewords that still owe
       a verdict grows on every cycle, so a fresh lock passes over up to seven
       of its own verdicts
     - Lane bench run ``lock`` on case ``lane_lock_early``: the first three
       decoded codewords are uncorrectable, and the lock must be lost at the
       third verdict.
   * - ``betio_cap`` 22
     - ``event_counter.sv`` line 22: bit 30 of a 32-bit counter stuck at 0 in
       the carry into the high bits
     - Check ``counter_high_carry``: the counter, with steps of 1 and 3 bits,
       equals a plain 32-bit adder register by register from every count, and
       the mutant does not. No bench reaches it, because it needs 2^30 events
       (1.0 s of traffic at one event a cycle), so it stays a survivor of the
       draw.
   * - ``betio_cap`` 24
     - ``rs_correct.sv`` line 193: the test input of the waiting list's clock
       gate stuck at 1, so the waiting list loads on every cycle
     - Proof ``correct_waiting_gate``, with ``test_mode`` at 0: the outputs of
       ``rs_correct`` are equal behind an error-list register like
       ``rs_chien``'s, for any list released at any time and reads at any
       time (the replay line's register is cut). The list register changes
       only when a release also stores it, so the extra loads rewrite the
       value that the waiting list already holds.
   * - ``betio_cap`` 90
     - ``pcs_descramble.sv`` line 76: the gap count restarts at 16 after a
       message word, so the descrambler takes the stream for restarted after
       239 cycles without a word instead of 255
     - Top bench runs ``lanes``: in case ``top_lanes`` lane 3 holds
       ``phy3_valid`` low for 242 cycles between two codewords, which leaves
       248 cycles without a message word. No frame may be lost, and the first
       257b block after the pause must be kept.
   * - ``betio_cap`` 100
     - ``pcs_transcode.sv`` line 140: the 66b block registers load on every
       cycle, also when no block is valid
     - Proof ``transcode_emit_pair``, with the transcoder's inputs free: the
       lane's ``rec_valid``, ``rec_stamp`` and four status outputs are equal,
       and so are the writes into the record FIFO's macro, which takes data
       only with its write enable, so the records that leave it are equal
       too. Both copies run side by side in ``tb/mutant_pair_transcode.sv``,
       whose assertions say that a 66b block agrees whenever ``blk_valid`` is
       high, the framer's fields after every frame event, each CRC stage
       where its feed or close flag takes it, and every other register
       always. Property-directed reachability proves all of them in 23 s.
       The miter of the outputs alone (``transcode_emit``,
       ``make mutant-proofs-open``) found no answer in 10 minutes, also with
       its cut of the transcoder's inputs in effect.
   * - ``betio_cap`` 107
     - ``rs_chien.sv`` line 234: ``root_take`` resets to 1, so a false root is
       filed into an idle error list during reset and in the cycle after it
     - Proof ``chien_root_reset_pair``: the outputs of ``rs_chien`` are equal
       for every input. Both copies run side by side in
       ``tb/mutant_pair_chien.sv``, whose assertions say that a false root is
       taken only while both lists are idle, that an active list agrees in its
       slot pointer, its overflow flag and every entry filled since its load,
       that each stage of the error-value pipeline agrees while it holds a
       read, and that every other register agrees always. They hold by
       k-induction of depth 2, in 35 s. The miter of the outputs alone
       (``chien_root_reset``, ``make mutant-proofs-open``) found no answer in
       10 minutes.

Sign-off counts only what a bench catches, so the lane's draw keeps survivor
91 and the top's draw keeps 22, 24, 100 and 107.

Release 1.1 adds three cases for late error lists. In ``lane_pause`` pauses of
6, 7 and 8 cycles, which the model's ring timing gives, put the lists of three
codewords one cycle before, in and one cycle after the read of word 0, and
pauses of 18 and 100 cycles lie at the start, in the middle and at the end of
six more codewords. A last pause makes a decodable codeword late between
uncorrectable ones, which must not lose the lock. ``lane_pause_long`` pauses
for 300 and 2,000 cycles at the same places, of which the 2,000-cycle pauses
restart the descrambler (all six in releases 1.0 to 1.2), and for 20 cycles
between two codewords on the burst pattern, which makes the second one late. It
then loses the lock on a third uncorrectable codeword whose list is late, while
the codeword in flight pauses for 100 cycles. Each paused codeword is followed
by 20 codewords with 1 to 7 errors that must be corrected exactly, and the lane
bench matches every counter pulse to the case's ``verdicts.hex``.
``top_workload_pause`` is the top's sustained workload with lane 0 paused for
100 cycles inside a codeword, and its run must still lose no record. ``make
r11-cases`` runs the three cases on the patched RTL, where all must pass, and
``make r11-cases-released`` runs them on the released RTL, where all must fail.

Release 1.2 adds no case, because no port or register behaves differently.
Its wrapper proofs are given under "Release 1.2". Release 2.0's proofs, its two
added benches and the cases of its repair are given under "Release 2.0".

RTL freeze
----------

The RTL of both levels froze at commit d2e8205, after the last changes that
the first full pass called for (the core reset order at the AXI port and the
header bytes of runt frames). From then on an RTL change needs a reason from a
report, a review finding or a failing test, named in its commit, and the
coverage check (90% of lines and branches) runs in CI with the benches and the
mutants. At freeze the benches reach 94.8% of lines and 97.8% of branches in
the lane and 96.4% and 98.2% at the top.
