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



def ring_word_end(bit):
    """Last bit of the six-symbol ring word that holds codeword bit `bit`.

    The lane measures a block's line time from the ring word that completes
    it, because the ring stores one lag per word.
    """
    return (bit // RING_WORD_BITS) * RING_WORD_BITS + RING_WORD_BITS - 1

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
    # relock_gap counts the whole codewords between the third uncorrectable codeword and the
    # first candidate of the new hunt. It depends on the decoder's latency, so a testbench
    # aligns after a relock instead of trusting it.
    def __init__(self, nvme_type=fc.NVME_TYPE, relock_gap=2):
        self.nvme_type = nvme_type
        self.relock_gap = relock_gap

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
        drop_block = False
        descrambler = pcs.Descrambler()

        while position + CODEWORD_BITS <= total_bits:
            window = (stream >> position) & CODEWORD_MASK
            symbols = rs.symbols_from_bits(window)

            # hunt, one bit further after a failed candidate
            if not locked:
                if any(rs.syndromes(symbols)):
                    result.failed_candidates.append(position)
                    position += 2 * CODEWORD_BITS + 1
                    continue
                locked = True
                segment += 1
                result.locks.append((position, word_cycles[(position + CODEWORD_BITS - 1) // WORD_BITS]))
                position += 2 * CODEWORD_BITS
                drop_block = True
                continue

            # decode and release one codeword
            decoded = rs.decode(symbols)
            result.codewords.append(CodewordInfo(
                position, word_cycles[position // WORD_BITS],
                word_cycles[(position + CODEWORD_BITS - 1) // WORD_BITS], decoded.ok, decoded.count, segment))
            if decoded.ok and decoded.count:
                stats["cw_corrected"] += 1
                stats["symbols_corrected"] += decoded.count
            if not decoded.ok:
                stats["cw_uncorrectable"] += 1
            message = rs.bits_from_symbols(decoded.corrected[:rs.K])
            for n in range(BLOCKS_PER_CODEWORD):
                plain = descrambler.descramble((message >> (pcs.BLOCK_BITS * n)) & pcs.BLOCK_MASK)
                if drop_block:
                    drop_block = False
                    continue
                line_time = word_cycles[(position + ring_word_end(pcs.BLOCK_BITS * n + pcs.BLOCK_BITS - 1)) // WORD_BITS]
                for j, block in enumerate(pcs.detranscode(plain)):
                    before = len(framer.records)
                    framer.push(block, line_time + j, not decoded.ok)
                    result.record_segments.extend([segment] * (len(framer.records) - before))

            # loss of lock after three uncorrectable codewords in a row
            bad_run = 0 if decoded.ok else bad_run + 1
            position += CODEWORD_BITS
            if bad_run == LOSS_THRESHOLD:
                stats["lock_losses"] += 1
                result.losses.append((position, word_cycles[(position - 1) // WORD_BITS]))
                locked = False
                bad_run = 0
                position += self.relock_gap * CODEWORD_BITS

        stats["frames"] = len(framer.records)
        stats["crc_errors"] = sum(record.crc_error for record in framer.records)
        stats["block_errors"] = framer.block_errors

        # A frame that closes while the previous record is still being written is dropped. Two
        # closes that near each other lie in one 257b block, where stamps differ as closes do.
        segments = result.record_segments
        result.record_segments = []
        written = None
        for record, segment in zip(framer.records, segments):
            if written is not None and record.timestamp - written < RECORD_WRITE_CYCLES:
                result.dropped.append(record)
                continue
            written = record.timestamp
            result.records.append(record)
            result.record_segments.append(segment)
        stats["records_dropped"] = len(result.dropped)
        return result
