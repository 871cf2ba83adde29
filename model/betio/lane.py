# Lane model

from dataclasses import dataclass, field

from . import fc, pcs, rs

WORD_BITS = 40
RING_WORD_BITS = 60
CODEWORD_BITS = rs.N * 10
MESSAGE_BITS = rs.K * 10
BLOCKS_PER_CODEWORD = MESSAGE_BITS // pcs.BLOCK_BITS
BLOCKS_66_PER_CODEWORD = 4 * BLOCKS_PER_CODEWORD
CODEWORD_MASK = (1 << CODEWORD_BITS) - 1
MESSAGE_MASK = (1 << MESSAGE_BITS) - 1
WORD_MASK = (1 << WORD_BITS) - 1
LOSS_THRESHOLD = 3
RECORD_WRITE_CYCLES = 4

STAT_NAMES = ("frames", "crc_errors", "cw_corrected", "cw_uncorrectable", "symbols_corrected",
              "block_errors", "lock_losses", "records_dropped")

# at most 33 valid words in any 50 cycles
PATTERN_VALID = 33
PATTERN_PERIOD = 50

# ring timing with 15 key-equation elements
RING_WORDS = CODEWORD_BITS // RING_WORD_BITS
MESSAGE_RING_WORDS = -(-MESSAGE_BITS // RING_WORD_BITS)
WRITE_LAG = 2
LIST_DELAY = 228
READ_DELAY = 433

# Cycles without a word after which the descrambler takes the stream for restarted. Releases 1.0 to
# 1.2 count from the last message word. The mended lane counts from the last word of any kind, and
# its limit lies well above the largest gap that a pause under 255 cycles between codewords leaves
# in the word stream, 261 cycles (254 cycles low, then one valid word and the burst pattern's 17
# idle cycles).
RESTART_GAP = 255
RESTART_GAP_ANY_WORD = 320

# Largest lag that a ring word carries. The PHY pattern never gives more, and a longer lag is held
# here, so the merge can bound how far a stamp lies behind the time bus.
LAG_HOLD = 21


class PhyPattern:
    # The smooth pattern spreads 33 valid words evenly over 50 cycles, and the burst pattern
    # sends 33 back to back and then holds valid low for 17.
    def __init__(self, kind="smooth", phase=0, lead=0):
        if kind not in ("smooth", "burst"):
            raise ValueError(f"unknown pattern {kind}")
        self.kind = kind
        self.phase = phase
        self.lead = lead

    def valid(self, cycle):
        if cycle < self.lead:
            return False
        n = cycle - self.lead + self.phase
        if self.kind == "smooth":
            return (n + 1) * PATTERN_VALID // PATTERN_PERIOD > n * PATTERN_VALID // PATTERN_PERIOD
        return n % PATTERN_PERIOD < PATTERN_VALID

    def word_cycles(self, count):
        cycles = []
        cycle = 0
        while len(cycles) < count:
            if self.valid(cycle):
                cycles.append(cycle)
            cycle += 1
        return cycles

    def describe(self):
        text = f"{self.kind} pattern"
        if self.phase:
            text += f", phase {self.phase}"
        if self.lead:
            text += f", valid low for the first {self.lead} cycles"
        return text


class PausedPattern(PhyPattern):
    # The PHY holds valid low for stretches of cycles and then goes on with its pattern, so no bit is
    # lost. Each pause is (first cycle, cycles), counted on the paused line.
    def __init__(self, kind, pauses, phase=0, lead=0):
        super().__init__(kind, phase, lead)
        self.pauses = sorted(pauses)

    def valid(self, cycle):
        shift = 0
        for start, cycles in self.pauses:
            if cycle < start:
                break
            if cycle < start + cycles:
                return False
            shift += cycles
        return super().valid(cycle - shift)

    def describe(self):
        if len(self.pauses) == 1:
            start, cycles = self.pauses[0]
            return f"{super().describe()}, paused for {cycles} cycles from cycle {start}"
        return f"{super().describe()}, paused {len(self.pauses)} times"


def ring_word_end(bit):
    """Last bit of the six-symbol ring word that holds codeword bit `bit`."""
    return (bit // RING_WORD_BITS) * RING_WORD_BITS + RING_WORD_BITS - 1


def line_time_bit(bit, released=False):
    """Codeword bit whose PMA word gives the line time of a 257b block that ends on bit `bit`.

    Releases 1.0 to 1.2 take the PMA word that completes the block's six-symbol ring word.
    """
    return ring_word_end(bit) if released else bit


class RingTiming:
    # The gearbox writes a ring word WRITE_LAG cycles after the PMA word with its last bit, or two
    # cycles after the word before it, whichever is later. Every codeword that leaves the gearbox
    # is passed in order from reset, hunt candidates and skipped ones too.
    def __init__(self, word_cycles):
        self.word_cycles = word_cycles
        self.last_write = None

    def codeword(self, start, end):
        """Write cycles of the ring words of the codeword at bit start, whose last word ends before bit end."""
        writes = []
        for k in range(RING_WORDS):
            last_bit = end - 1 if k == RING_WORDS - 1 else start + RING_WORD_BITS * (k + 1) - 1
            if last_bit // WORD_BITS >= len(self.word_cycles):
                return None
            write = self.word_cycles[last_bit // WORD_BITS] + WRITE_LAG
            if self.last_write is not None:
                write = max(write, self.last_write + 2)
            writes.append(write)
            self.last_write = write
        return writes


def stamp_delay(lag):
    """Cycles by which a stamp follows line time when its 257b block carries `lag`."""
    return max(0, lag - LAG_HOLD)


def list_is_late(writes):
    # word 0 is read with no list active when the list comes in that cycle or later
    return writes[-1] + LIST_DELAY >= writes[0] + READ_DELAY


class DescramblerGate:
    # Which message words the descrambler takes. After a gap in the word stream longer than its
    # limit it takes the stream for restarted, waits for the first word of a codeword and drops the
    # first 257b block from there.
    def __init__(self, released=False):
        self.released = released
        self.limit = RESTART_GAP if released else RESTART_GAP_ANY_WORD
        self.synced = False
        self.last_write = None

    def codeword(self, writes):
        """Return (taken, fresh): a flag per message word, and whether word 0 restarts the stream."""
        taken = []
        fresh = False
        for k in range(MESSAGE_RING_WORDS if self.released else RING_WORDS):
            write = writes[k]
            gap = None if self.last_write is None else write - self.last_write - 1
            if gap is not None and gap > self.limit:
                self.synced = False
            if k < MESSAGE_RING_WORDS:
                taken.append(self.synced or k == 0)
            if k == 0:
                fresh = not self.synced
                self.synced = True
            elif gap == self.limit:
                self.synced = False
            self.last_write = write
        return taken, fresh


def check_pattern(lines):
    # every window of 50 cycles holds at most 33 valid words
    valid = [line[0] for line in lines]
    running = sum(valid[:PATTERN_PERIOD])
    worst = running
    for n in range(PATTERN_PERIOD, len(valid)):
        running += valid[n] - valid[n - PATTERN_PERIOD]
        worst = max(worst, running)
    return worst <= PATTERN_VALID, worst


class LineEncoder:
    # transmit side, from 66b blocks to line bits
    def __init__(self, offset_bits=0, scrambler_state=0x2AAAAAAAAAAAAAA):
        if not 0 <= offset_bits < CODEWORD_BITS:
            raise ValueError("offset must lie inside one codeword")
        self.offset_bits = offset_bits
        self.scrambler = pcs.Scrambler(scrambler_state)

    def _codeword(self, plain_blocks, errors):
        message = 0
        for n, value in enumerate(plain_blocks):
            message |= self.scrambler.scramble(value) << (pcs.BLOCK_BITS * n)
        symbols = rs.encode(rs.symbols_from_bits(message, rs.K))
        for position, value in errors:
            symbols[position] ^= value
        return rs.bits_from_symbols(symbols)

    def encode(self, blocks, codeword_count, errors=None, raw_blocks=None):
        errors = errors or {}
        raw_blocks = raw_blocks or {}
        blocks = list(blocks)
        if len(blocks) > codeword_count * BLOCKS_66_PER_CODEWORD:
            raise ValueError("more blocks than the codewords hold")
        blocks += [pcs.idle_block()] * (codeword_count * BLOCKS_66_PER_CODEWORD - len(blocks))

        # take the stream's first bits from the tail of one idle codeword
        idle = pcs.transcode([pcs.idle_block()] * 4)
        head = self._codeword([idle] * BLOCKS_PER_CODEWORD, [])
        stream = head >> (CODEWORD_BITS - self.offset_bits)

        pieces = []
        for index in range(codeword_count):
            plain = []
            for n in range(BLOCKS_PER_CODEWORD):
                global_index = index * BLOCKS_PER_CODEWORD + n
                if global_index in raw_blocks:
                    plain.append(raw_blocks[global_index] & pcs.BLOCK_MASK)
                else:
                    first = 4 * global_index
                    plain.append(pcs.transcode(blocks[first:first + 4]))
            pieces.append(self._codeword(plain, errors.get(index, [])))
        body = 0
        for index in range(codeword_count - 1, -1, -1):
            body = (body << CODEWORD_BITS) | pieces[index]
        stream |= body << self.offset_bits
        return stream, self.offset_bits + codeword_count * CODEWORD_BITS


def phy_lines(stream, total_bits, pattern, garbage=None):
    # one (valid, data) pair per cycle from cycle 0, with zero or random data on invalid cycles
    word_count = (total_bits + WORD_BITS - 1) // WORD_BITS
    lines = []
    word = 0
    cycle = 0
    while word < word_count:
        if pattern.valid(cycle):
            lines.append((1, (stream >> (WORD_BITS * word)) & WORD_MASK))
            word += 1
        else:
            lines.append((0, garbage.getrandbits(WORD_BITS) if garbage else 0))
        cycle += 1
    return lines


def line_value(line):
    return (line[0] << WORD_BITS) | line[1]


@dataclass
class CodewordInfo:
    start_bit: int
    first_cycle: int
    last_cycle: int
    ok: bool
    corrected: int
    segment: int
    first_write: int = 0
    last_write: int = 0
    late: bool = False
    counted: bool = True
    loses_lock: bool = False
    blocks_taken: int = BLOCKS_PER_CODEWORD


@dataclass
class LaneResult:
    records: list
    stats: dict
    codewords: list = field(default_factory=list)
    locks: list = field(default_factory=list)
    losses: list = field(default_factory=list)
    failed_candidates: list = field(default_factory=list)
    record_segments: list = field(default_factory=list)
    dropped: list = field(default_factory=list)


class LaneReceiver:
    # After a loss of lock, every codeword whose first ring word was written by the cycle after the
    # third uncorrectable codeword's list is still decoded and released, and the hunt starts on the
    # codeword after them. relock_gap, when given, instead skips that many whole codewords without
    # releasing them, as a check that a case does not depend on where the hunt starts.
    def __init__(self, nvme_type=fc.NVME_TYPE, relock_gap=None, released=False):
        self.nvme_type = nvme_type
        self.relock_gap = relock_gap
        self.released = released

    def run(self, lines):
        word_cycles = []
        stream = 0
        for cycle, (valid, data) in enumerate(lines):
            if valid:
                stream |= (data & WORD_MASK) << (WORD_BITS * len(word_cycles))
                word_cycles.append(cycle)
        total_bits = WORD_BITS * len(word_cycles)

        framer = fc.Framer(self.nvme_type)
        stats = dict.fromkeys(STAT_NAMES, 0)
        result = LaneResult([], stats)
        position = 0
        locked = False
        bad_run = 0
        segment = -1
        loss_cycle = None
        timing = RingTiming(word_cycles)
        gate = DescramblerGate(self.released)
        descrambler = pcs.Descrambler()

        while position + CODEWORD_BITS <= total_bits:
            window = (stream >> position) & CODEWORD_MASK
            symbols = rs.symbols_from_bits(window)
            writes = timing.codeword(position, position + CODEWORD_BITS)

            # codewords that began before the loss of lock are released, but their verdicts do not count
            counted = True
            if loss_cycle is not None:
                if writes[0] <= loss_cycle + 1:
                    counted = False
                else:
                    loss_cycle = None

            # hunt, one bit further after a failed candidate
            if not locked and counted:
                if any(rs.syndromes(symbols)):
                    result.failed_candidates.append(position)
                    timing.codeword(position + CODEWORD_BITS, position + 2 * CODEWORD_BITS + 1)
                    position += 2 * CODEWORD_BITS + 1
                    continue
                locked = True
                segment += 1
                result.locks.append((position, word_cycles[(position + CODEWORD_BITS - 1) // WORD_BITS]))
                timing.codeword(position + CODEWORD_BITS, position + 2 * CODEWORD_BITS)
                position += 2 * CODEWORD_BITS
                continue

            # A codeword whose list is late is released uncorrected and flagged, and counts as
            # uncorrectable, while the lock still takes the decoder's verdict.
            decoded = rs.decode(symbols)
            late = list_is_late(writes)
            flagged = late or not decoded.ok
            if flagged:
                stats["cw_uncorrectable"] += 1
            elif decoded.count:
                stats["cw_corrected"] += 1
                stats["symbols_corrected"] += decoded.count
            released = symbols if late else decoded.corrected
            message = rs.bits_from_symbols(released[:rs.K])

            # blocks whose words the descrambler takes, less the first one after a restart
            taken, fresh = gate.codeword(writes)
            blocks_taken = 0
            for n in range(BLOCKS_PER_CODEWORD):
                if not taken[(pcs.BLOCK_BITS * n + pcs.BLOCK_BITS - 1) // RING_WORD_BITS]:
                    break
                blocks_taken += 1
                plain = descrambler.descramble((message >> (pcs.BLOCK_BITS * n)) & pcs.BLOCK_MASK)
                if fresh and n == 0:
                    continue
                block_end = pcs.BLOCK_BITS * n + pcs.BLOCK_BITS - 1
                line_time = word_cycles[(position + line_time_bit(block_end, self.released)) // WORD_BITS]

                # The lag counts to the write of the ring word with the block's last bit. Only a
                # pause inside the codeword takes it past the hold, which then delays the stamps.
                lag = writes[block_end // RING_WORD_BITS] - line_time
                stamp_time = line_time + stamp_delay(lag)
                for j, block in enumerate(pcs.detranscode(plain)):
                    before = len(framer.records)
                    framer.push(block, stamp_time + j, flagged)
                    result.record_segments.extend([segment] * (len(framer.records) - before))

            info = CodewordInfo(
                position, word_cycles[position // WORD_BITS],
                word_cycles[(position + CODEWORD_BITS - 1) // WORD_BITS], decoded.ok, decoded.count, segment,
                writes[0], writes[-1], late, counted, False, blocks_taken)
            result.codewords.append(info)
            position += CODEWORD_BITS
            if not counted:
                continue

            # loss of lock after three uncorrectable codewords in a row
            bad_run = 0 if decoded.ok else bad_run + 1
            if bad_run == LOSS_THRESHOLD:
                info.loses_lock = True
                stats["lock_losses"] += 1
                result.losses.append((position, word_cycles[(position - 1) // WORD_BITS]))
                locked = False
                bad_run = 0
                if self.relock_gap is None:
                    loss_cycle = writes[-1] + LIST_DELAY
                else:
                    for _ in range(self.relock_gap):
                        timing.codeword(position, position + CODEWORD_BITS)
                        position += CODEWORD_BITS

        stats["frames"] = len(framer.records)
        stats["crc_errors"] = sum(record.crc_error for record in framer.records)
        stats["block_errors"] = framer.block_errors

        # Releases 1.0 to 1.2 drop a frame that closes while the previous record is still being
        # written. Two closes that near each other lie in one 257b block, where stamps differ as
        # closes do.
        segments = result.record_segments
        result.record_segments = []
        written = None
        for record, segment in zip(framer.records, segments):
            if self.released and written is not None and record.timestamp - written < RECORD_WRITE_CYCLES:
                result.dropped.append(record)
                continue
            written = record.timestamp
            result.records.append(record)
            result.record_segments.append(segment)
        stats["records_dropped"] = len(result.dropped)
        return result
