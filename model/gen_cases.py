#!/usr/bin/env python3
# Betio-CAP bench case generator

import argparse
import dataclasses
import os
import random
import sys
import textwrap

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from betio import fc, gf, lane, pcs, rs, top  # noqa: E402

CASE_LIMIT_BYTES = 3 * 1024 * 1024
TOTAL_LIMIT_BYTES = 15 * 1024 * 1024
TAIL_CODEWORDS = 5

# Releases 1.0 to 1.2 stamp a frame from the ring word that completes its 257b block, drop a record
# while the write port is busy and restart the descrambler on pauses that the interface allows.
# Their checks run on cases generated with --released, which reproduces the expectations they were
# released with from the same inputs.
RELEASED = False

NVME = fc.NVME_TYPE
FCP = 0x08
F_CTL_COMMAND = fc.F_CTL_FIRST_SEQUENCE | fc.F_CTL_END_SEQUENCE | 0x010000
F_CTL_RESPONSE = fc.F_CTL_EXCHANGE_CONTEXT | fc.F_CTL_LAST_SEQUENCE | fc.F_CTL_END_SEQUENCE
F_CTL_DATA_ORIGINATOR = fc.F_CTL_END_SEQUENCE
F_CTL_DATA_RESPONDER = fc.F_CTL_EXCHANGE_CONTEXT | fc.F_CTL_END_SEQUENCE
F_CTL_SINGLE = fc.F_CTL_FIRST_SEQUENCE | fc.F_CTL_LAST_SEQUENCE | fc.F_CTL_END_SEQUENCE


def _zero_syndrome_burst():
    # prod (x - alpha^i) for i = 1..13, lowest degree first: on the last 14 symbols it moves S_0 alone
    poly = [1]
    for i in range(1, rs.PARITY):
        poly = gf.poly_mul(poly, [gf.alpha_power(i), 1])
    return poly


S0_BURST = _zero_syndrome_burst()


def log(message):
    print(message, flush=True)


class LanePlan:
    # transmit schedule of one lane, with its blocks from codeword 0, symbol errors and forced 257b blocks
    def __init__(self, offset, pattern, seed, garbage=False):
        self.offset = offset
        self.pattern = pattern
        self.rng = random.Random(seed)
        self.scrambler_state = self.rng.getrandbits(58) | 1
        self.garbage = random.Random(seed + 1) if garbage else None
        self.blocks = []
        self.errors = {}
        self.raw = {}
        self.expected = []
        self.uncorrectable = set()
        self.corrupted = set()
        self.dropped = set()
        self._word_cycles = []
        self._writes = {}

    @property
    def lock_candidate(self):
        return 2 * self.offset

    @property
    def first_decoded(self):
        return 2 * self.offset + 2

    @property
    def cursor(self):
        return len(self.blocks)

    def word_cycle(self, word):
        if word >= len(self._word_cycles):
            self._word_cycles = self.pattern.word_cycles(max(2 * word + 1000, 4096))
        return self._word_cycles[word]

    # The schedule places frames by the ring word that completes each 257b block, as the cases were
    # first laid out, so that their PHY files stay as they are. Expected records take the line time
    # of the reading that the cases are generated with.
    def line_time(self, index, released=True):
        codeword, rest = divmod(index, lane.BLOCKS_66_PER_CODEWORD)
        inside = lane.line_time_bit(pcs.BLOCK_BITS * (rest // 4) + pcs.BLOCK_BITS - 1, released)
        last_bit = self.offset + lane.CODEWORD_BITS * codeword + inside
        return self.word_cycle(last_bit // lane.WORD_BITS)

    def stamp(self, index):
        return self.line_time(index) + index % 4

    def record_stamp(self, index):
        return self.line_time(index, RELEASED) + self.stamp_delay(index) + index % 4

    # Ring write cycles of one codeword, with the gearbox queue of the two before it
    def ring_writes(self, codeword):
        if codeword not in self._writes:
            self.word_cycle((self.offset + (codeword + 1) * lane.CODEWORD_BITS) // lane.WORD_BITS + 1)
            timing = lane.RingTiming(self._word_cycles)
            for number in range(max(codeword - 2, 0), codeword + 1):
                start = self.offset + number * lane.CODEWORD_BITS
                writes = timing.codeword(start, start + lane.CODEWORD_BITS)
            self._writes[codeword] = writes
        return self._writes[codeword]

    # cycles by which a pause inside the codeword delays the stamps of a 257b block
    def stamp_delay(self, index):
        codeword, rest = divmod(index, lane.BLOCKS_66_PER_CODEWORD)
        end = pcs.BLOCK_BITS * (rest // 4) + pcs.BLOCK_BITS - 1
        lag = self.ring_writes(codeword)[end // lane.RING_WORD_BITS] - self.line_time(index, RELEASED)
        return lane.stamp_delay(lag)

    def index_for_stamp(self, target, minimum, span=400):
        for index in range(minimum, minimum + span):
            value = self.stamp(index)
            if value == target:
                return index
            if value > target:
                return None
        return None

    # block stream
    def pad_to(self, index):
        if index < self.cursor:
            raise ValueError(f"block {index} already written (cursor {self.cursor})")
        self.blocks += [pcs.idle_block()] * (index - self.cursor)

    def pad_to_codeword(self, codeword):
        self.pad_to(codeword * lane.BLOCKS_66_PER_CODEWORD)

    def idle(self, count=1):
        self.blocks += [pcs.idle_block()] * count

    def ordered_set(self, code=0xBC95B5):
        self.blocks.append(pcs.ordered_set_block(code))

    def add_frame(self, frame):
        start = self.cursor
        self.blocks += frame.blocks()
        end = self.cursor - 1
        self._expect(frame, start, end)
        return start, end

    def add_frame_ending_at(self, frame, end):
        self.pad_to(end - len(frame.blocks()) + 1)
        start, actual = self.add_frame(frame)
        assert actual == end
        return start, end

    def earliest_end(self, frame, gap=0):
        return self.cursor + gap + len(frame.blocks()) - 1

    def add_aborted(self, frame, kept_blocks, closing_block):
        # the frame's first blocks, then an idle, ordered-set or error block in its place
        start = self.cursor
        self.blocks += frame.blocks()[:kept_blocks]
        end = self.cursor
        self.blocks.append(closing_block)
        content = frame.body()[:6 + 8 * (kept_blocks - 1)]
        self._expect_abort(frame, content, start, end)
        return start, end

    def add_bad_nibble_abort(self, frame):
        # Abort a frame with a control block whose type nibble has no entry in the table. The
        # block lands at position 2 of its 257b block behind two data blocks, so it is the first
        # control block there and only its low nibble is sent.
        blocks = frame.blocks()
        for kept in range(3, len(blocks) - 1):
            if (self.cursor + kept) % 4 == 2:
                break
        else:
            raise ValueError("frame too short for a nibble abort")
        assert not blocks[kept - 1].control and not blocks[kept - 2].control
        start = self.cursor
        self.blocks += blocks[:kept]
        end = self.cursor
        self.blocks.append(pcs.control_block(0x33))
        self.idle()
        content = frame.body()[:6 + 8 * (kept - 1)]
        self._expect_abort(frame, content, start, end)
        return start, end

    def add_content_frame(self, sof, content, eof, spacing=4):
        # A frame of any content length from 5 bytes, mapped as the framer reads it. Five bytes
        # put the EOF code in the start block's last byte, followed by a T0 block.
        body = bytes(content) + bytes([eof])
        if len(body) < 6:
            raise ValueError("the start block carries 6 body bytes, so the content needs at least 5")
        blocks = [pcs.control_block(pcs.TYPE_START, bytes([sof]) + body[:6])]
        rest = body[6:]
        whole = len(rest) // 8
        blocks += [pcs.data_block(rest[8 * i:8 * i + 8]) for i in range(whole)]
        tail = rest[8 * whole:]
        blocks.append(pcs.control_block(pcs.TYPE_TERMINATE[len(tail)], tail))

        # end at least `spacing` blocks after the frame before (four, as a frame of legal length does)
        last_end = self.expected[-1][2] if self.expected else -spacing
        self.idle(max(0, last_end + spacing - (self.cursor + len(blocks) - 1)))
        start = self.cursor
        self.blocks += blocks
        end = self.cursor - 1
        self._expect_content(sof, bytes(content), eof, start, end)
        return start, end

    def add_outside(self, block, position, before=None):
        # one block in its own 257b block of idles, with an optional control block ahead of it
        self.pad_to((self.cursor + 3) // 4 * 4)
        group = [pcs.idle_block()] * 4
        group[position] = block
        if before is not None and position > 0:
            group[position - 1] = before
        self.blocks += group

    def add_invalid_257(self):
        # send an invalid 257b block (bit 0 low, every flag high) between frames
        self.pad_to((self.cursor + 3) // 4 * 4)
        index = self.cursor // 4
        self.raw[index] = 0b11110 | (self.rng.getrandbits(252) << 5)
        self.idle(4)
        return index

    def add_unknown_sof(self, frame):
        blocks = frame.blocks()
        start_payload = blocks[0].payload & ~0xFF00 | (0x99 << 8)
        self.blocks.append(pcs.Block(True, start_payload))
        self.blocks += blocks[1:]

    # symbol errors
    def add_errors(self, codeword, count, positions=None, values=None):
        positions = positions if positions is not None else self.rng.sample(range(rs.N), count)
        if values is None:
            values = [self.rng.randrange(1, 1024) for _ in positions]
        self.errors[codeword] = list(zip(positions, values))

    def add_spread_errors(self, codeword, count, turn):
        # single-bit, all-ones-but-one and random values, so every bit of a symbol is hit in turn
        values = []
        for k in range(count):
            bit = (turn + k) % 10
            values.append((1 << bit, 0x3FF ^ (1 << bit), self.rng.randrange(1, 1024))[k % 3])
        self.add_errors(codeword, count, values=values)

    def add_length_mismatch(self, codeword, count, safe=()):
        # A burst on the parity symbols that changes S_0 alone, plus `count` errors (0 to 6). The
        # Berlekamp-Massey length then exceeds the locator degree by one, while the locator still
        # has exactly its degree roots, so only the length check finds the codeword uncorrectable.
        scale = self.rng.randrange(1, 1024)
        pairs = [(rs.N - 1 - power, gf.mul(scale, value)) for power, value in enumerate(S0_BURST)]
        in_payload = min(count, len(safe))
        positions = self.rng.sample(list(safe), in_payload) + self.rng.sample(range(rs.K, rs.N), count - in_payload)
        pairs += [(position, self.rng.randrange(1, 1024)) for position in positions]
        self.errors[codeword] = pairs
        self.uncorrectable.add(codeword)
        return in_payload

    def payload_safe_symbols(self, codeword, frame_range):
        # message symbols whose errors, and the descrambler's copies 39 and 58 bits later, stay
        # inside all-data 257b blocks of one frame
        first, last = frame_range
        safe = []
        for symbol in range(rs.K):
            bit = 10 * symbol
            block = bit // pcs.BLOCK_BITS
            inside = bit - pcs.BLOCK_BITS * block
            if inside < 1 or inside + 9 + 58 > pcs.BLOCK_BITS - 1:
                continue
            global_block = codeword * lane.BLOCKS_PER_CODEWORD + block
            indexes = range(4 * global_block, 4 * global_block + 4)
            if all(first + 8 <= index <= last - 2 and not self.blocks[index].control for index in indexes):
                safe.append(symbol)
        return safe

    # expected records from the transmit side, compared with the receive model
    def _fec(self, start, end):
        first = start // lane.BLOCKS_66_PER_CODEWORD
        last = end // lane.BLOCKS_66_PER_CODEWORD
        return int(any(codeword in self.uncorrectable for codeword in range(first, last + 1)))

    def _expect(self, frame, start, end):
        header = frame.header
        eof_known = frame.eof in fc.EOF_KINDS
        iu = fc.nvme_iu(header.r_ctl, header.type)
        record = fc.Record(
            timestamp=self.record_stamp(end), d_id=header.d_id, s_id=header.s_id, r_ctl=header.r_ctl,
            type=header.type, ox_id=header.ox_id, rx_id=header.rx_id, f_ctl=header.f_ctl,
            seq_id=header.seq_id, duration=min(self.record_stamp(end) - self.record_stamp(start), fc.DURATION_MAX),
            frame_words=7 + frame.payload_words, crc_error=int(frame.bad_crc or not eof_known),
            sof_kind=fc.SOF_KINDS[frame.sof], eof_kind=fc.EOF_KINDS.get(frame.eof, fc.EOF_ABORT),
            nvme_iu=iu, nvme_opcode=frame.payload[0] if iu == 1 and frame.payload else 0)
        self.expected.append([record, start, end])

    def _expect_abort(self, frame, content, start, end):
        header = fc.Header.from_bytes(content)
        iu = fc.nvme_iu(header.r_ctl, header.type)
        payload = content[fc.HEADER_BYTES:]
        record = fc.Record(
            timestamp=self.record_stamp(end), d_id=header.d_id, s_id=header.s_id, r_ctl=header.r_ctl,
            type=header.type, ox_id=header.ox_id, rx_id=header.rx_id, f_ctl=header.f_ctl,
            seq_id=header.seq_id, duration=min(self.record_stamp(end) - self.record_stamp(start), fc.DURATION_MAX),
            frame_words=len(content) // 4, crc_error=1, sof_kind=fc.SOF_KINDS[frame.sof],
            eof_kind=fc.EOF_ABORT, nvme_iu=iu, nvme_opcode=payload[0] if iu == 1 and payload else 0)
        self.expected.append([record, start, end])

    def _expect_content(self, sof, content, eof, start, end):
        # a content shorter than header and CRC, or not whole words, is a CRC error
        header = fc.Header.from_bytes(content)
        iu = fc.nvme_iu(header.r_ctl, header.type)
        whole = len(content) >= fc.HEADER_BYTES + fc.CRC_BYTES and len(content) % 4 == 0
        crc_ok = whole and fc.crc32(content[:-fc.CRC_BYTES]) == int.from_bytes(content[-fc.CRC_BYTES:], "little")
        payload = content[fc.HEADER_BYTES:-fc.CRC_BYTES] if len(content) >= fc.HEADER_BYTES + fc.CRC_BYTES else b""
        record = fc.Record(
            timestamp=self.record_stamp(end), d_id=header.d_id, s_id=header.s_id, r_ctl=header.r_ctl,
            type=header.type, ox_id=header.ox_id, rx_id=header.rx_id, f_ctl=header.f_ctl,
            seq_id=header.seq_id, duration=min(self.record_stamp(end) - self.record_stamp(start), fc.DURATION_MAX),
            frame_words=len(content) // 4, crc_error=int(not crc_ok or eof not in fc.EOF_KINDS),
            sof_kind=fc.SOF_KINDS[sof], eof_kind=fc.EOF_KINDS.get(eof, fc.EOF_ABORT),
            nvme_iu=iu, nvme_opcode=payload[0] if iu == 1 and payload else 0)
        self.expected.append([record, start, end])

    def expect_dropped(self):
        # the last frame closes while the record before it is still being written (releases 1.0 to 1.2)
        if RELEASED:
            self.dropped.add(len(self.expected) - 1)

    def expected_records(self, corrupted=()):
        # frames listed in corrupted carry payload errors, so only their CRC flag is predicted
        records = []
        for index, (record, start, end) in enumerate(self.expected):
            if index in self.dropped:
                continue
            record = dataclasses.replace(record, fec_uncorrectable=self._fec(start, end))
            if index in corrupted or index in self.corrupted:
                record.crc_error = 1
            records.append(record)
        return records

    def build(self, codewords):
        encoder = lane.LineEncoder(self.offset, self.scrambler_state)
        stream, bits = encoder.encode(self.blocks, codewords, self.errors, self.raw)
        return lane.phy_lines(stream, bits, self.pattern, self.garbage)


def header(rng, r_ctl=0x06, s_id=0x010101, d_id=0x020202, frame_type=NVME, f_ctl=F_CTL_COMMAND,
           ox_id=None, rx_id=0xFFFF):
    return fc.Header(r_ctl=r_ctl, d_id=d_id, cs_ctl=0, s_id=s_id, type=frame_type, f_ctl=f_ctl,
                     seq_id=rng.randrange(256), df_ctl=0, seq_cnt=rng.randrange(65536),
                     ox_id=rng.randrange(65536) if ox_id is None else ox_id, rx_id=rx_id,
                     parameter=rng.getrandbits(32))


def payload(rng, words, first=None):
    data = bytearray(rng.randbytes(4 * words))
    if first is not None and words:
        data[0] = first
    return bytes(data)


def random_frame(rng, max_words=24):
    kind = rng.randrange(6)
    words = rng.choice([0, 0, 1, 2, 3, rng.randrange(max_words + 1)])
    if kind == 0:
        hdr = header(rng, 0x06, frame_type=NVME, f_ctl=F_CTL_COMMAND)
        return fc.Frame(hdr, payload(rng, words, rng.randrange(256)), sof=0x2E)
    if kind == 1:
        hdr = header(rng, 0x07, frame_type=NVME, f_ctl=F_CTL_RESPONSE)
        return fc.Frame(hdr, payload(rng, words), sof=0x36)
    if kind == 2:
        hdr = header(rng, 0x01, frame_type=NVME, f_ctl=F_CTL_DATA_ORIGINATOR)
        return fc.Frame(hdr, payload(rng, words), sof=0x36, eof=0x46)
    if kind == 3:
        hdr = header(rng, 0x06, frame_type=FCP, f_ctl=F_CTL_COMMAND)
        return fc.Frame(hdr, payload(rng, words), sof=0x56)
    if kind == 4:
        hdr = header(rng, 0x22, frame_type=0x01, f_ctl=F_CTL_SINGLE)
        return fc.Frame(hdr, payload(rng, words), sof=0x55, eof=0x41)
    hdr = header(rng, 0x05, frame_type=NVME, f_ctl=0)
    return fc.Frame(hdr, payload(rng, words), sof=0x36)


# writers
def write_lines(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def write_phy(path, lines):
    write_lines(path, (lane.line_value(line) for line in lines), 11)


def write_records(path, records):
    write_lines(path, (record.pack() for record in records), 64)


def write_stats(path, stats):
    write_lines(path, (stats[name] for name in lane.STAT_NAMES), 8)


def write_info(path, text):
    with open(path, "w") as handle:
        handle.write(text.rstrip() + "\n")


def case_dir(out, name):
    path = os.path.join(out, name)
    os.makedirs(path, exist_ok=True)
    for entry in os.listdir(path):
        os.remove(os.path.join(path, entry))
    return path


def check_lines(name, lines):
    ok, worst = lane.check_pattern(lines)
    if not ok:
        raise AssertionError(f"{name}: {worst} valid words in 50 cycles")


def compare(name, model_records, expected_records):
    if len(model_records) != len(expected_records):
        raise AssertionError(f"{name}: model built {len(model_records)} records, schedule expects "
                             f"{len(expected_records)}")
    for index, (model, expected) in enumerate(zip(model_records, expected_records)):
        if model != expected:
            raise AssertionError(f"{name}: record {index} differs\n model    {model}\n expected {expected}")


def codeword_number(plan, info):
    return (info.start_bit - plan.offset) // lane.CODEWORD_BITS


def reading_lines():
    # The lane bench maps a stamp to its 257b block by this line. Cases without it are stamped from
    # the ring word that completes the block.
    if RELEASED:
        return []
    return [f"{'line time':<28}PMA word with the last bit of the 257b block"]


def describe_stats(stats):
    return "\n".join(f"  {name:<18} {stats[name]}" for name in lane.STAT_NAMES)


def terminate_counts(blocks):
    counts = {}
    for block in blocks:
        if block.control and block.block_type in pcs.TYPE_TERMINATE:
            name = f"T{pcs.TYPE_TERMINATE.index(block.block_type)}"
            counts[name] = counts.get(name, 0) + 1
    return counts


# frames and blocks at the edges of the framing rules
EDGE_SOFS = (0x2E, 0x36, 0x56, 0x55)
EDGE_EOFS = (0x42, 0x46, 0x49, 0x41)


def runt_content(rng, length, s_id, d_id, good_crc=True):
    # the first length - 4 header bytes followed by their own CRC
    head = header(rng, rng.choice((0x06, 0x07, 0x01)), s_id=s_id, d_id=d_id, f_ctl=fc.F_CTL_END_SEQUENCE).to_bytes()
    head = head[:length - fc.CRC_BYTES]
    crc = fc.crc32(head) ^ (0 if good_crc else 0x100)
    return head + crc.to_bytes(4, "little")


def odd_content(rng, terminate, data_blocks, s_id, d_id):
    # content that ends in a terminate block T0 to T7: 5 + 8m + k bytes. A T0 needs a data block
    # before it, so that the EOF code is not carried by the start block.
    length = 5 + 8 * max(data_blocks, int(terminate == 0)) + terminate
    head = header(rng, 0x01, s_id=s_id, d_id=d_id, f_ctl=fc.F_CTL_END_SEQUENCE).to_bytes()
    return (head + rng.randbytes(max(0, length - len(head))))[:length]


def untracked_frame(rng, s_id, d_id, max_words=24):
    # F_CTL neither opens nor closes, and the identifiers belong to no scripted exchange
    words = rng.choice([0, 0, 1, 2, 3, rng.randrange(max_words + 1)])
    r_ctl = rng.choice((0x01, 0x06, 0x07, 0x22))
    frame_type = rng.choice((NVME, NVME, FCP, 0x01))
    f_ctl = rng.choice((0, fc.F_CTL_END_SEQUENCE, fc.F_CTL_EXCHANGE_CONTEXT | fc.F_CTL_END_SEQUENCE))
    hdr = header(rng, r_ctl, s_id=s_id, d_id=d_id, frame_type=frame_type, f_ctl=f_ctl)
    return fc.Frame(hdr, payload(rng, words, rng.randrange(256)), sof=rng.choice(EDGE_SOFS),
                    eof=rng.choice(EDGE_EOFS))


class EdgeTraffic:
    # frames and blocks outside frames for one lane, cycling through every variant in turn
    def __init__(self, plan, rng, s_id, d_id):
        self.plan = plan
        self.rng = rng
        self.s_id = s_id
        self.d_id = d_id
        self.turn = 0

    def terminate_outside(self, terminate, position):
        plan = self.plan
        block = pcs.control_block(pcs.TYPE_TERMINATE[terminate], self.rng.randbytes(terminate))
        before = pcs.ordered_set_block(0xBC95B5) if position % 2 else None
        plan.add_outside(block, position, before)

    def item(self, limit):
        # add one item if it ends before block `limit`; return False when nothing fits
        plan = self.plan
        rng = self.rng
        turn = self.turn
        kind = turn % 8
        if plan.cursor + 12 > limit:
            return False
        self.turn += 1
        if kind == 1:
            length = (8, 12, 16, 20, 24)[(turn // 8) % 5]
            plan.add_content_frame(EDGE_SOFS[turn % 4], runt_content(rng, length, self.s_id, self.d_id),
                                   EDGE_EOFS[(turn // 8) % 4])
        elif kind == 3:
            terminate = (turn // 8) % 8
            plan.add_content_frame(EDGE_SOFS[turn % 4], odd_content(rng, terminate, rng.randrange(3), self.s_id,
                                                                     self.d_id), EDGE_EOFS[turn % 4])
        elif kind == 5:
            self.terminate_outside((turn // 8) % 8, (turn // 64) % 4)
        elif kind == 7 and turn % 16 == 7:
            plan.add_outside(pcs.ordered_set_block(0xBCB5B5), (turn // 16) % 4)
        else:
            frame = untracked_frame(rng, self.s_id, self.d_id)
            gap = rng.choice((0, 0, 1, 2))
            if plan.earliest_end(frame, gap) >= limit:
                return False
            plan.idle(gap)
            plan.add_frame(frame)
        return True

    def fill(self, limit):
        while self.item(limit):
            pass
        self.plan.pad_to(max(self.plan.cursor, limit))

    def long_frame(self, codeword):
        # a 60-word frame from the start of the codeword, whose payload symbols can take errors
        plan = self.plan
        plan.pad_to_codeword(codeword)
        hdr = header(self.rng, 0x01, s_id=self.s_id, d_id=self.d_id, f_ctl=fc.F_CTL_END_SEQUENCE)
        index = len(plan.expected)
        frame_range = plan.add_frame(fc.Frame(hdr, payload(self.rng, 60), sof=0x36, eof=0x46))
        return index, plan.payload_safe_symbols(codeword, frame_range)

    def uncorrectable(self, codeword, variant):
        # variant 0 to 6: length mismatch with that many errors; 7: eight errors
        plan = self.plan
        index, safe = self.long_frame(codeword)
        if variant < 7:
            in_payload = plan.add_length_mismatch(codeword, variant, safe[::7][:2])
        else:
            plan.add_errors(codeword, 8, plan.rng.sample(range(rs.K, rs.N), 6) + plan.rng.sample(safe, 2))
            plan.uncorrectable.add(codeword)
            in_payload = 2
        if in_payload:
            plan.corrupted.add(index)


def edge_coverage(traffic):
    # every terminate type outside frames at every position, ordered sets, runts with a good CRC,
    # frames that end in every terminate type, and one error block of each kind
    plan = traffic.plan
    rng = traffic.rng
    for terminate in range(8):
        for position in range(4):
            traffic.terminate_outside(terminate, position)
    for position in range(4):
        plan.add_outside(pcs.ordered_set_block(0xBC95B5), position)
    for index, length in enumerate((8, 12, 16, 20, 24)):
        plan.add_content_frame(EDGE_SOFS[index % 4], runt_content(rng, length, traffic.s_id, traffic.d_id),
                               EDGE_EOFS[index % 4])
        plan.idle(index % 2)
    plan.add_content_frame(0x2E, runt_content(rng, 16, traffic.s_id, traffic.d_id, good_crc=False), 0x42)
    for terminate in range(8):
        for data_blocks in (0, 2):
            plan.add_content_frame(EDGE_SOFS[terminate % 4],
                                   odd_content(rng, terminate, data_blocks, traffic.s_id, traffic.d_id),
                                   EDGE_EOFS[(terminate + data_blocks) % 4])
    # a frame right after a terminate block outside frames
    plan.blocks.append(pcs.control_block(pcs.TYPE_TERMINATE[4], rng.randbytes(4)))
    plan.add_frame(untracked_frame(rng, traffic.s_id, traffic.d_id))
    plan.idle()

    # error blocks: an invalid 257b block, a type nibble outside the table, an unknown SOF code
    plan.add_invalid_257()
    hdr = header(rng, 0x01, s_id=traffic.s_id, d_id=traffic.d_id, f_ctl=fc.F_CTL_END_SEQUENCE)
    plan.add_bad_nibble_abort(fc.Frame(hdr, payload(rng, 12)))
    plan.idle()
    hdr = header(rng, 0x01, s_id=traffic.s_id, d_id=traffic.d_id, f_ctl=fc.F_CTL_END_SEQUENCE)
    plan.add_unknown_sof(fc.Frame(hdr, payload(rng, 3)))
    plan.idle()


# lane cases
def finish_lane_case(name, out, plan, codewords, description, corrupted=(), receiver=None, after_loss=False):
    lines = plan.build(codewords)
    check_lines(name, lines)
    result = (receiver or lane.LaneReceiver(released=RELEASED)).run(lines)
    compare(name, result.records, plan.expected_records(corrupted))

    path = case_dir(out, name)
    write_phy(os.path.join(path, "phy.hex"), lines)
    before = [record for record, segment in zip(result.records, result.record_segments) if segment == 0]
    after = [record for record, segment in zip(result.records, result.record_segments) if segment > 0]
    if after_loss:
        write_records(os.path.join(path, "records.hex"), before)
        write_records(os.path.join(path, "records_after.hex"), after)
    else:
        if after:
            raise AssertionError(f"{name}: records after a relock in a case without loss of lock")
        write_records(os.path.join(path, "records.hex"), result.records)
    write_stats(os.path.join(path, "stats.hex"), result.stats)

    lock_bit, lock_cycle = result.locks[0]
    decoded = [info for info in result.codewords if info.counted]
    text = [f"{name}", "", description.strip(), "",
            f"phy.hex lines (cycles)      {len(lines)}",
            f"PHY pattern                 {plan.pattern.describe()}", *reading_lines(),
            f"valid words                 {sum(line[0] for line in lines)}",
            f"codewords sent              {codewords} (plus {plan.offset} leading bits)",
            f"failed hunt candidates      {len(result.failed_candidates)}",
            f"lock candidate              codeword {plan.lock_candidate}, stream bit {lock_bit}, "
            f"last word on cycle {lock_cycle}",
            f"first decoded codeword      {plan.first_decoded} (its first 257b block is dropped)",
            f"codewords decoded           {len(decoded)}",
            f"uncorrectable codewords     {[codeword_number(plan, info) for info in decoded if not info.ok]}",
            f"frames (records)            {len(result.records)}",
            f"terminate blocks sent       {terminate_counts(plan.blocks)}"]
    if after_loss:
        text += [f"records before the loss     {len(before)} (records.hex)",
                 f"records after the relock    {len(after)} (records_after.hex)",
                 f"loss of lock                after the codeword ending on cycle {result.losses[0][1]}"]
    text += [f"last record stamp           {result.records[-1].timestamp} "
             f"({len(lines) - result.records[-1].timestamp} cycles before the end of phy.hex)", "", "stats.hex:",
             describe_stats(result.stats)]
    write_info(os.path.join(path, "info.txt"), "\n".join(text))
    return dict(name=name, cycles=len(lines), records=len(result.records), codewords=codewords,
                stats=result.stats, path=path)


def case_lane_basic(out):
    rng = random.Random(101)
    plan = LanePlan(offset=3, pattern=lane.PhyPattern("smooth", lead=4), seed=1001)
    plan.pad_to_codeword(plan.first_decoded + 1)
    corrupted = []

    # ordered sets between idles
    plan.ordered_set(0xBC95B5)
    plan.idle(3)
    plan.ordered_set(0xBCB5B5)
    plan.idle()

    # sizes and SOF/EOF kinds
    sofs = (0x2E, 0x36, 0x56, 0x55)
    eofs = (0x42, 0x46, 0x41, 0x42, 0x46)
    for index, words in enumerate((0, 1, 2, 3, 4, 5, 7, 8, 13, 31, 64, 127, 255, 256)):
        hdr = header(rng, 0x01, frame_type=NVME, f_ctl=F_CTL_DATA_ORIGINATOR)
        plan.add_frame(fc.Frame(hdr, payload(rng, words), sof=sofs[index % 4], eof=eofs[index % 5]))
        plan.idle(index % 3)
        if index % 4 == 3:
            plan.ordered_set()

    # FC-NVMe command, response and other IUs
    plan.add_frame(fc.Frame(header(rng, 0x06, f_ctl=F_CTL_COMMAND, ox_id=0x0123), payload(rng, 16, 0x02)))
    plan.idle()
    plan.add_frame(fc.Frame(header(rng, 0x06, f_ctl=F_CTL_COMMAND, ox_id=0x0124), b""))
    plan.idle()
    plan.add_frame(fc.Frame(header(rng, 0x07, s_id=0x020202, d_id=0x010101, f_ctl=F_CTL_RESPONSE,
                                   ox_id=0x0123, rx_id=0x4567), payload(rng, 8), sof=0x36))
    plan.idle()
    plan.add_frame(fc.Frame(header(rng, 0x06, frame_type=FCP, f_ctl=F_CTL_COMMAND), payload(rng, 8, 0x2A)))
    plan.add_frame(fc.Frame(header(rng, 0x22, frame_type=NVME, f_ctl=0), payload(rng, 2)))
    plan.add_frame(fc.Frame(header(rng, 0x05, frame_type=NVME, f_ctl=0), payload(rng, 1)))
    plan.idle(2)

    # CRC errors, unknown EOF code, EOFa with a good CRC
    plan.add_frame(fc.Frame(header(rng, 0x01), payload(rng, 6), bad_crc=True))
    plan.idle()
    plan.add_frame(fc.Frame(header(rng, 0x06), payload(rng, 1, 0x01), bad_crc=True))
    plan.idle()
    plan.add_frame(fc.Frame(header(rng, 0x01), payload(rng, 3), eof=0x77))
    plan.idle()
    plan.add_frame(fc.Frame(header(rng, 0x01), payload(rng, 2), eof=0x49))
    plan.idle()

    # aborts by idle, ordered set and an undecodable block
    plan.add_aborted(fc.Frame(header(rng, 0x06), payload(rng, 4, 0x09)), 1, pcs.idle_block())
    plan.idle()
    plan.add_aborted(fc.Frame(header(rng, 0x06), payload(rng, 4, 0x09)), 2, pcs.idle_block())
    plan.idle()
    plan.add_aborted(fc.Frame(header(rng, 0x01), payload(rng, 20)), 7, pcs.ordered_set_block(0xBC95B5))
    plan.idle()
    plan.add_bad_nibble_abort(fc.Frame(header(rng, 0x01), payload(rng, 12)))
    plan.idle()

    # invalid 257b block and a start with an unknown SOF code
    plan.add_invalid_257()
    plan.idle()
    plan.add_unknown_sof(fc.Frame(header(rng, 0x01), payload(rng, 5)))
    plan.idle()

    # back-to-back minimum frames
    for _ in range(6):
        plan.add_frame(fc.Frame(header(rng, 0x06), b""))
    plan.idle()

    # send full-size frames, the second ending inside the uncorrectable codeword
    hdr = header(rng, 0x01, frame_type=NVME, f_ctl=F_CTL_DATA_ORIGINATOR)
    plan.add_frame(fc.Frame(hdr, payload(rng, 528), sof=0x36, eof=0x46))
    plan.idle()
    long_frame = fc.Frame(header(rng, 0x01, f_ctl=F_CTL_DATA_ORIGINATOR), payload(rng, 528), sof=0x36)
    end = plan.earliest_end(long_frame, 1)
    end += (40 - end) % lane.BLOCKS_66_PER_CODEWORD
    corrupted.append(len(plan.expected))
    long_range = plan.add_frame_ending_at(long_frame, end)
    bad_codeword = end // lane.BLOCKS_66_PER_CODEWORD
    plan.idle()
    plan.add_frame(fc.Frame(header(rng, 0x07, f_ctl=F_CTL_RESPONSE), payload(rng, 2)))
    plan.idle()
    plan.add_frame(fc.Frame(header(rng, 0x06), payload(rng, 3, 0x05)))
    plan.pad_to_codeword(bad_codeword + 1)
    plan.add_frame(fc.Frame(header(rng, 0x01), payload(rng, 528), sof=0x56, eof=0x42))

    # random traffic up to the tail
    content_end = (plan.first_decoded + 1 + 40) * lane.BLOCKS_66_PER_CODEWORD
    while True:
        frame = random_frame(rng, 40)
        gap = rng.choice((0, 1, 1, 2, 3))
        if plan.earliest_end(frame, gap) >= content_end:
            break
        plan.idle(gap)
        if rng.random() < 0.15:
            plan.ordered_set()
        plan.add_frame(frame)
    codewords = -(-plan.cursor // lane.BLOCKS_66_PER_CODEWORD) + TAIL_CODEWORDS

    # add 0 to 7 symbol errors in turn and keep the tail clean
    for codeword in range(plan.first_decoded, codewords - TAIL_CODEWORDS):
        plan.add_errors(codeword, (codeword - plan.first_decoded) % 8)
    parity = plan.rng.sample(range(rs.K, rs.N), 6)
    safe = plan.payload_safe_symbols(bad_codeword, long_range)
    plan.add_errors(bad_codeword, 8, parity + plan.rng.sample(safe, 2))
    plan.uncorrectable.add(bad_codeword)

    description = f"""
Smooth PHY pattern, offset of {plan.offset} bits, so the hunt fails three candidates before it
locks. Idle codewords up to the lock, frames from the codeword after the first decoded one:
payloads of 0 to 528 words with every SOF and EOF code, FC-NVMe command, response and other IUs,
two CRC errors, an unknown EOF code, an EOFa frame with a good CRC, aborts by idle, by ordered
set and by an undecodable control block (low nibble 3), an invalid 257b block, a start block
with an unknown SOF code, and back-to-back minimum frames. Decoded codewords carry 0 to 7
symbol errors in turn. Codeword {bad_codeword} carries 8 (6 parity, 2 payload): the full-size
frame that ends in it has crc_error and fec_uncorrectable, the two frames after it only
fec_uncorrectable. Only T3 and T7 terminate blocks occur, because a frame's length after the
start block is 23 + 4n bytes.
"""
    return finish_lane_case("lane_basic", out, plan, codewords, description, corrupted)


def case_lane_burst(out):
    rng = random.Random(202)
    plan = LanePlan(offset=2, pattern=lane.PhyPattern("burst", lead=3), seed=2002, garbage=True)
    plan.pad_to_codeword(plan.first_decoded + 1)

    # send random frames, then fill the EOF positions still missing
    content_end = (plan.first_decoded + 1 + 30) * lane.BLOCKS_66_PER_CODEWORD
    covered = set()
    while True:
        frame = random_frame(rng, 12)
        gap = rng.choice((0, 0, 1, 1, 2, 3, 5))
        if plan.earliest_end(frame, gap) >= content_end:
            break
        plan.idle(gap)
        covered.add(plan.add_frame(frame)[1] % lane.BLOCKS_66_PER_CODEWORD)
    for position in range(lane.BLOCKS_66_PER_CODEWORD):
        if position in covered:
            continue
        frame = random_frame(rng, 4)
        end = plan.earliest_end(frame)
        end += (position - end) % lane.BLOCKS_66_PER_CODEWORD
        plan.add_frame_ending_at(frame, end)
        covered.add(position)
    codewords = -(-plan.cursor // lane.BLOCKS_66_PER_CODEWORD) + TAIL_CODEWORDS
    for codeword in range(plan.first_decoded, codewords - TAIL_CODEWORDS):
        plan.add_errors(codeword, plan.rng.randrange(6))

    description = """
Burst PHY pattern: 33 valid words back to back, then 17 cycles with valid low, with random data
on the invalid cycles. Offset of 2 bits. Frames of 0 to 24 payload words with gaps of 0 to 5
idle blocks, placed so that EOF blocks fall at each of the 80 block positions of a codeword
(each 257b block position and j = 0 to 3). Decoded codewords carry 0 to 5 symbol errors.
"""
    return finish_lane_case("lane_burst", out, plan, codewords, description)


def case_lane_lock(out):
    rng = random.Random(303)
    plan = LanePlan(offset=45, pattern=lane.PhyPattern("smooth", phase=11, lead=2), seed=3003)
    first = plan.first_decoded
    plan.pad_to_codeword(first + 1)

    # frames before the loss
    while True:
        frame = random_frame(rng, 16)
        if plan.earliest_end(frame, 1) >= (first + 8) * lane.BLOCKS_66_PER_CODEWORD:
            break
        plan.idle(rng.choice((0, 1, 2)))
        plan.add_frame(frame)

    # leave three idle codewords for parity errors
    bad = first + 10
    resume = bad + 3 + 10
    plan.pad_to_codeword(resume)
    while True:
        frame = random_frame(rng, 16)
        if plan.earliest_end(frame, 1) >= (resume + 8) * lane.BLOCKS_66_PER_CODEWORD:
            break
        plan.idle(rng.choice((0, 1, 2)))
        plan.add_frame(frame)
    codewords = resume + 8 + TAIL_CODEWORDS

    for codeword in list(range(first, bad - 1)) + list(range(resume, resume + 8)):
        plan.add_errors(codeword, plan.rng.randrange(8))
    for codeword in range(bad, bad + 3):
        plan.add_errors(codeword, 8, plan.rng.sample(range(rs.K, rs.N), 8))

    # the records after the relock must not depend on where the new hunt starts
    reference = None
    lines = plan.build(codewords)
    for gap in range(0, 6):
        result = lane.LaneReceiver(relock_gap=gap, released=RELEASED).run(lines)
        summary = ([record.pack() for record in result.records], result.stats)
        if reference is None:
            reference = summary
        elif summary != reference:
            raise AssertionError(f"lane_lock: relock gap {gap} changes the records or counts")

    description = f"""
Smooth PHY pattern with an offset of {plan.offset} bits, so the hunt walks {plan.offset} failed
candidates (one bit each) before it locks. Frames follow the first decoded codeword. Codewords
{bad} to {bad + 2} hold idles and carry 8 symbol errors each, all in parity symbols, so they
are uncorrectable without touching the data and the third one loses the lock. The following
codewords are error-free idles at the same alignment, so the new hunt passes its first candidate
wherever the decoder's latency puts it. Frames resume in codeword {resume}. records.hex holds
the records before the loss, records_after.hex the records after the relock. The model checks
that a new hunt starting 0 to 5 codewords after the third uncorrectable codeword gives the same
records and counts. Codewords before {bad - 1} and from {resume} on carry 0 to 7 symbol errors.
"""
    return finish_lane_case("lane_lock", out, plan, codewords, description, after_loss=True)


def case_lane_lock_early(out):
    rng = random.Random(313)
    plan = LanePlan(offset=2, pattern=lane.PhyPattern("smooth", phase=19, lead=3), seed=3013)
    first = plan.first_decoded
    plan.pad_to_codeword(first + 1)

    # frames in the second and third decoded codewords, which are uncorrectable like the first
    while True:
        frame = random_frame(rng, 12)
        if plan.earliest_end(frame, 1) >= (first + 3) * lane.BLOCKS_66_PER_CODEWORD:
            break
        plan.idle(rng.choice((0, 1, 2)))
        plan.add_frame(frame)

    # clean idle codewords while the lane hunts again, then frames
    resume = first + 3 + 10
    plan.pad_to_codeword(resume)
    while True:
        frame = random_frame(rng, 16)
        if plan.earliest_end(frame, 1) >= (resume + 8) * lane.BLOCKS_66_PER_CODEWORD:
            break
        plan.idle(rng.choice((0, 1, 2)))
        plan.add_frame(frame)
    codewords = resume + 8 + TAIL_CODEWORDS

    for codeword in range(first, first + 3):
        plan.add_errors(codeword, 8, plan.rng.sample(range(rs.K, rs.N), 8))
        plan.uncorrectable.add(codeword)
    for codeword in range(resume, resume + 8):
        plan.add_errors(codeword, plan.rng.randrange(8))

    # the records after the relock must not depend on where the new hunt starts
    reference = None
    lines = plan.build(codewords)
    for gap in range(0, 6):
        result = lane.LaneReceiver(relock_gap=gap, released=RELEASED).run(lines)
        summary = ([record.pack() for record in result.records], result.stats)
        if reference is None:
            reference = summary
        elif summary != reference:
            raise AssertionError(f"lane_lock_early: relock gap {gap} changes the records or counts")

    description = f"""
Smooth PHY pattern with an offset of {plan.offset} bits. The first three decoded codewords ({first}
to {first + 2}) carry 8 symbol errors each, all in parity symbols, so they are uncorrectable and
the lane loses its first lock on the third verdict after it locked. Every one of these verdicts
belongs to the present lock and must count. The second and third codewords carry frames, whose
records come flagged fec_uncorrectable. Error-free idle codewords at the same alignment follow, so
the new hunt passes its first candidate, and frames resume in codeword {resume} with 0 to 7 symbol
errors a codeword. records.hex holds the records before the loss, records_after.hex those after the
relock. The model checks that a new hunt starting 0 to 5 codewords after the third uncorrectable
codeword gives the same records and counts.
"""
    return finish_lane_case("lane_lock_early", out, plan, codewords, description, after_loss=True)


def case_lane_workload(out):
    rng = random.Random(404)
    plan = LanePlan(offset=1, pattern=lane.PhyPattern("smooth", phase=23, lead=1), seed=4004)
    plan.pad_to_codeword(plan.first_decoded + 1)
    first = plan.cursor // lane.BLOCKS_66_PER_CODEWORD

    # minimum frames back to back; one idle every 50 frames moves the EOF position
    count = 0
    while True:
        frame_type = NVME if rng.random() < 0.7 else FCP
        r_ctl = rng.choice((0x06, 0x07, 0x01))
        frame = fc.Frame(header(rng, r_ctl, s_id=0x010100 + rng.randrange(4), d_id=0x020200 + rng.randrange(4),
                                frame_type=frame_type, f_ctl=rng.choice((F_CTL_COMMAND, F_CTL_RESPONSE, 0))))
        if plan.earliest_end(frame) >= (first + 60) * lane.BLOCKS_66_PER_CODEWORD:
            break
        plan.add_frame(frame)
        count += 1
        if count % 50 == 0:
            plan.idle()
    codewords = first + 60 + TAIL_CODEWORDS
    for codeword in range(plan.first_decoded, first + 60):
        plan.add_errors(codeword, plan.rng.randrange(4))

    description = """
Sustained workload: 60 codewords of minimum frames (no payload, four 66b blocks each) back to
back at line rate on the smooth PHY pattern, with one idle block after every 50 frames so that
the EOF moves through the four positions of a 257b block. Decoded codewords carry 0 to 3 symbol
errors. Offset of 1 bit.
"""
    return finish_lane_case("lane_workload", out, plan, codewords, description)


def case_lane_blocks(out):
    rng = random.Random(909)
    plan = LanePlan(offset=5, pattern=lane.PhyPattern("smooth", phase=13, lead=2), seed=9009)
    traffic = EdgeTraffic(plan, rng, 0x0E0100, 0x0F0200)
    first = plan.first_decoded
    plan.pad_to_codeword(first + 1)
    edge_coverage(traffic)

    # untracked traffic with an uncorrectable codeword every fourth one
    last = first + 36
    unfixable = {}
    codeword = plan.cursor // lane.BLOCKS_66_PER_CODEWORD + 1
    while codeword < last:
        if (codeword - first) % 4 == 2:
            traffic.fill(codeword * lane.BLOCKS_66_PER_CODEWORD)
            unfixable[codeword] = len(unfixable) % 8
            traffic.uncorrectable(codeword, unfixable[codeword])
        codeword += 1
    traffic.fill(last * lane.BLOCKS_66_PER_CODEWORD)
    codewords = last + TAIL_CODEWORDS

    # 7, then 0 to 7 symbol errors in turn, with values that hit every bit
    for codeword in range(first, last):
        if codeword not in unfixable:
            plan.add_spread_errors(codeword, (codeword - first + 7) % 8, codeword)

    description = f"""
Smooth PHY pattern, offset of {plan.offset} bits. The first decoded codeword carries 7 symbol
errors. Frames start in the codeword after it: terminate blocks T0 to T7 outside frames at each
of the four places of a 257b block (on odd places behind an ordered set, so they are sent with
their whole type byte, and on place 0 as the first control block with the low nibble only),
ordered sets at every place, runt frames of 8 to 24 content bytes that end in a correct CRC of
that content and so must be CRC errors, one runt with a wrong CRC, frames of every content length
that ends in T0 to T7 (CRC errors unless the content is whole 32-bit words), a frame right after
a terminate block, an invalid 257b block, an abort by a type nibble outside the table and a start
block with an unknown SOF code (six error blocks). Untracked frames and more of the same follow.
Correctable codewords carry 0 to 7 symbol errors in turn, with error values that set every bit of
a symbol. Every fourth codeword is uncorrectable and carries a 60-word frame from its start. Its
errors are a burst on the parity symbols that changes S_0 alone plus 0 to 6 further errors, where
the Berlekamp-Massey length is one above the locator degree although the locator has all its
roots, or 8 errors. Up to two of the errors lie in the payload of the 60-word frame, which then
has crc_error.
Uncorrectable codewords: {sorted(unfixable)}.
"""
    return finish_lane_case("lane_blocks", out, plan, codewords, description)


def case_lane_short(out):
    rng = random.Random(1111)
    plan = LanePlan(offset=4, pattern=lane.PhyPattern("smooth", phase=17, lead=2), seed=11011)
    plan.pad_to_codeword(plan.first_decoded + 1)

    # A full frame whose header bytes are all nonzero goes before each short one, so that a
    # header byte the short frame does not carry shows if it keeps the older value.
    full = fc.Header(r_ctl=0x06, d_id=0xA1B2C3, cs_ctl=0xD4, s_id=0xE5F6A7, type=NVME, f_ctl=0x29B8C9,
                     seq_id=0xDA, df_ctl=0xEB, seq_cnt=0xFC1D, ox_id=0x2E3F, rx_id=0x4A5B, parameter=0x6C7D8E9F)
    lengths = list(range(5, fc.HEADER_BYTES + 1))
    for turn in range(3):
        for length in lengths:
            plan.idle(rng.randrange(3))
            plan.add_frame(fc.Frame(full, payload(rng, rng.randrange(3), 0x5C), sof=EDGE_SOFS[length % 4]))
            content = bytes(rng.randrange(1, 256) for _ in range(length))
            eof = 0x77 if (length + turn) % 7 == 0 else EDGE_EOFS[(length + turn) % 4]
            plan.add_content_frame(EDGE_SOFS[(length + turn) % 4], content, eof)
    codewords = -(-plan.cursor // lane.BLOCKS_66_PER_CODEWORD) + TAIL_CODEWORDS
    for codeword in range(plan.first_decoded, codewords - TAIL_CODEWORDS):
        plan.add_errors(codeword, plan.rng.randrange(4))

    description = f"""
Smooth PHY pattern, offset of {plan.offset} bits. Frames whose content (the bytes between the SOF
and EOF codes) is 5 to 24 bytes long, so that the EOF code falls on every header byte position
from 5 to 23, and once just after the header. The 5-byte content puts the EOF code in the last
byte of the start block, followed by a T0 block. Header bytes at and after the EOF position must
read 0 in the record. Each short frame follows a full frame whose header bytes are all nonzero.
The contents are random nonzero bytes, and one short frame in seven has an unknown EOF code. Three
rounds place the frames at other block positions. Decoded codewords carry 0 to 3 symbol errors.
"""
    return finish_lane_case("lane_short", out, plan, codewords, description)


def case_lane_close(out):
    rng = random.Random(1212)
    plan = LanePlan(offset=6, pattern=lane.PhyPattern("smooth", phase=29, lead=2), seed=12012)
    plan.pad_to_codeword(plan.first_decoded + 1)
    s_id, d_id = 0x0C0100, 0x0D0200

    def two_block_frame(kind, closing):
        # an abort right after the start block, or an 8-byte runt that ends in a T3 block
        if kind == "abort":
            hdr = header(rng, rng.choice((0x06, 0x07, 0x01)), s_id=s_id, d_id=d_id, f_ctl=fc.F_CTL_END_SEQUENCE)
            plan.add_aborted(fc.Frame(hdr, payload(rng, 2), sof=rng.choice(EDGE_SOFS)), 1, closing)
        else:
            plan.add_content_frame(rng.choice(EDGE_SOFS), runt_content(rng, 8, s_id, d_id), rng.choice(EDGE_EOFS),
                                   spacing=2)

    # Pairs whose closing blocks lie in one 257b block, 2 cycles apart (from place 0) or 3 apart
    # (from place 3, with an idle between). The last pattern adds a third frame in the next 257b block.
    patterns = (("abort", "abort", 0, False), ("abort", "abort", 1, False), ("runt", "runt", 0, False),
                ("runt", "abort", 0, False), ("abort", "runt", 0, False), ("runt", "abort", 1, False),
                ("abort", "abort", 0, True))
    pairs = 0
    for turn in range(3):
        closing = pcs.ordered_set_block(0xBC95B5) if turn == 1 else pcs.idle_block()
        for first, second, apart, third in patterns:
            plan.pad_to((plan.cursor + 3) // 4 * 4 + 4 + 3 * apart)
            two_block_frame(first, closing)
            plan.idle(apart)
            two_block_frame(second, closing)
            plan.expect_dropped()
            if third:
                two_block_frame("abort", closing)
            pairs += 1

            # the next frame of legal length is recorded
            plan.idle(rng.randrange(2))
            hdr = header(rng, 0x01, s_id=s_id, d_id=d_id, f_ctl=fc.F_CTL_END_SEQUENCE)
            plan.add_frame(fc.Frame(hdr, payload(rng, rng.randrange(3))))
    codewords = -(-plan.cursor // lane.BLOCKS_66_PER_CODEWORD) + TAIL_CODEWORDS
    for codeword in range(plan.first_decoded, codewords - TAIL_CODEWORDS):
        plan.add_errors(codeword, plan.rng.randrange(4))

    if RELEASED:
        description = f"""
Smooth PHY pattern, offset of {plan.offset} bits. {pairs} pairs of two-block frames (aborted by an idle
or an ordered set right after the start block, or runts of 8 content bytes ending in a T3 block)
whose two closing blocks lie in one 257b block, 2 or 3 cycles apart. The second frame closes while
the first one's record is still being written, so its record is dropped and counted in
records_dropped, with no rec_stamp pulse. In three pairs a third two-block frame follows in the
next 257b block and is recorded. A frame of legal length follows every pair and is recorded.
Decoded codewords carry 0 to 3 symbol errors.
"""
    else:
        description = f"""
Smooth PHY pattern, offset of {plan.offset} bits. {pairs} pairs of two-block frames (aborted by an idle
or an ordered set right after the start block, or runts of 8 content bytes ending in a T3 block)
whose two closing blocks lie in one 257b block, 2 or 3 cycles apart. The second frame closes while
the first one's record is still being written, and the FIFO has room, so both records are written,
each with its rec_stamp pulse, and records_dropped stays 0. In three pairs a third two-block frame
follows in the next 257b block. A frame of legal length follows every pair. Decoded codewords carry
0 to 3 symbol errors.
"""
    return finish_lane_case("lane_close", out, plan, codewords, description)


# late error lists and long pauses
PAUSE_FOLLOWERS = 20
EVENT_CODEWORDS = PAUSE_FOLLOWERS + 3
LATE_SPAN = lane.READ_DELAY - lane.LIST_DELAY


def pause_word(offset, codeword, where):
    # PMA word that a pause goes before: after ring word 0 is complete, in the middle, ahead of the
    # word that completes the last ring word, or between codewords ahead of ring word 0
    start = offset + codeword * lane.CODEWORD_BITS
    if where == "start":
        return (start + lane.RING_WORD_BITS - 1) // lane.WORD_BITS + 1
    if where == "middle":
        return (start + lane.CODEWORD_BITS // 2) // lane.WORD_BITS
    if where == "end":
        return (start + lane.CODEWORD_BITS - 1) // lane.WORD_BITS
    return start // lane.WORD_BITS + (1 if start % lane.WORD_BITS else 0)


def shift_cycles(cycles, word, length):
    return cycles[:word] + [cycle + length for cycle in cycles[word:]]


def codeword_spans(cycles, offset, first, last):
    # write spans of codewords first to last - 1, with the gearbox queue of the two before
    timing = lane.RingTiming(cycles)
    spans = {}
    for codeword in range(first - 2, last):
        writes = timing.codeword(offset + codeword * lane.CODEWORD_BITS, offset + (codeword + 1) * lane.CODEWORD_BITS)
        spans[codeword] = writes[-1] - writes[0]
    return spans


class PauseEvent:
    # one paused codeword, its neighbours and the codewords that follow it
    def __init__(self, where, length=None, target=None, errors_in=False, errors_around=False, loss=False, bad=(),
                 follower_count=PAUSE_FOLLOWERS):
        self.where = where
        self.length = length
        self.target = target
        self.errors_in = errors_in
        self.errors_around = errors_around
        self.loss = loss
        self.bad = bad
        self.followers = 4 if loss else 2
        self.follower_count = follower_count
        self.codeword = None
        self.word = None
        self.start = None
        self.frame = None

    def describe(self):
        if self.where == "between":
            text = f"{self.length} cycles between codewords {self.codeword - 1} and {self.codeword}"
        else:
            place = "in the middle" if self.where == "middle" else f"at the {self.where}"
            text = f"{self.length} cycles {place} of codeword {self.codeword}"
        return f"{text}, before PMA word {self.word} (cycle {self.start})"


def lay_out_pauses(kind, phase, lead, offset, events, codewords):
    # Place the pauses in order. An event with a target span gets the pause length that gives it.
    words = (offset + codewords * lane.CODEWORD_BITS) // lane.WORD_BITS + 2
    cycles = lane.PhyPattern(kind, phase, lead).word_cycles(words)
    for event in events:
        event.word = pause_word(offset, event.codeword, event.where)
        if event.target is not None:
            for length in range(1, 100):
                trial = shift_cycles(cycles, event.word, length)
                if codeword_spans(trial, offset, event.codeword, event.codeword + 1)[event.codeword] == event.target:
                    event.length = length
                    break
            else:
                raise AssertionError(f"no pause gives codeword {event.codeword} a span of {event.target} cycles")
        event.start = cycles[event.word - 1] + 1
        cycles = shift_cycles(cycles, event.word, event.length)
    pattern = lane.PausedPattern(kind, [(event.start, event.length) for event in events], phase, lead)
    return pattern, cycles


def random_traffic(plan, rng, end_block, max_words=24):
    end_block = max(end_block, plan.cursor)
    while True:
        frame = random_frame(rng, max_words)
        gap = rng.choice((0, 1, 1, 2, 3))
        if plan.earliest_end(frame, gap) >= end_block:
            break
        plan.idle(gap)
        plan.add_frame(frame)
    plan.pad_to(end_block)


def crossing_frame(plan, rng, event):
    # traffic, then a 60-word frame across the place of the pause, whose payload can take symbol errors
    pause_bit = max(0, event.word * lane.WORD_BITS - plan.offset - event.codeword * lane.CODEWORD_BITS)
    start = event.codeword * lane.BLOCKS_66_PER_CODEWORD + pause_bit // pcs.BLOCK_BITS * 4 - 16
    random_traffic(plan, rng, start)
    hdr = header(rng, 0x01, s_id=0x0A0B0C, d_id=0x0D0E0F, f_ctl=fc.F_CTL_END_SEQUENCE)
    index = len(plan.expected)
    first, last = plan.add_frame(fc.Frame(hdr, payload(rng, 60), sof=0x36, eof=0x46))
    event.frame = (index, first, last)


def replay_expected(plan, discarded, flagged, corrupted):
    # the framer on the blocks sent, less the discarded ones, with the flags of their codewords
    framer = fc.Framer()
    starts = []
    open_start = None
    for index, block in enumerate(plan.blocks):
        if index in discarded:
            continue
        before = len(framer.records)
        framer.push(block, plan.record_stamp(index), index // lane.BLOCKS_66_PER_CODEWORD in flagged)
        starts += [open_start] * (len(framer.records) - before)
        if framer.in_frame and block.control and block.block_type == pcs.TYPE_START:
            open_start = index
    records = []
    written = None
    for record, start in zip(framer.records, starts):
        if start in corrupted:
            record = dataclasses.replace(record, crc_error=1)
        if RELEASED and written is not None and record.timestamp - written < lane.RECORD_WRITE_CYCLES:
            continue
        written = record.timestamp
        records.append(record)
    return records


def write_verdicts(path, result):
    # one line per released codeword: the cycle of its word-0 write, its number from the first
    # decoded codeword, its lock verdict, its counter pulse, the symbols counted and whether it is late
    first = result.codewords[0].start_bit
    values = []
    for info in result.codewords:
        number, rest = divmod(info.start_bit - first, lane.CODEWORD_BITS)
        if rest or info.first_write >= 1 << 20:
            raise AssertionError("a codeword off the first alignment or past the verdict file's cycle field")
        if not info.counted:
            verdict = 2
        elif info.loses_lock:
            verdict = 3
        else:
            verdict = 0 if info.ok else 1
        flagged = info.late or not info.ok
        pulse = 2 if flagged else (1 if info.corrected else 0)
        symbols = info.corrected if pulse == 1 else 0
        values.append((info.first_write << 28) | (number << 16) | (verdict << 12) | (pulse << 8) | (symbols << 4)
                      | int(info.late))
    write_lines(path, values, 12)


def finish_pause_case(name, out, plan, codewords, description, events, first_resume=None):
    lines = plan.build(codewords)
    check_lines(name, lines)
    result = lane.LaneReceiver(released=RELEASED).run(lines)

    # timing and data as the transmit side sees them
    first = plan.first_decoded
    cycles = plan.pattern.word_cycles(len(lines))
    spans = codeword_spans(cycles, plan.offset, first, codewords)
    late = {codeword for codeword, span in spans.items() if codeword >= first and span >= LATE_SPAN}
    designed = {event.codeword for event in events if event.target is None or event.target >= LATE_SPAN}
    on_time = {event.codeword for event in events if event.target is not None and event.target < LATE_SPAN}
    for event in events:
        on_time |= set(range(event.codeword + event.followers, event.codeword + event.followers + event.follower_count))
    if not designed <= late or on_time & late:
        raise AssertionError(f"{name}: late codewords {sorted(late)}, designed {sorted(designed)}")
    blocks = lane.BLOCKS_66_PER_CODEWORD
    discarded = set(range(first * blocks + 4))
    for event in events:
        if event.length >= (lane.RESTART_GAP if RELEASED else lane.RESTART_GAP_ANY_WORD):
            for block in range(event.codeword * blocks, (event.codeword + 1) * blocks, 4):
                if plan.line_time(block) >= event.start:
                    discarded |= set(range(block, block + 4))
            discarded |= set(range((event.codeword + 1) * blocks, (event.codeword + 1) * blocks + 4))
    if first_resume is not None:
        discarded |= set(range((first_resume - 2) * blocks, first_resume * blocks + 4))
    corrupted = set()
    for event in events:
        if event.frame and event.errors_in and event.codeword in late:
            corrupted.add(event.frame[1])
    expected = replay_expected(plan, discarded, late | plan.uncorrectable, corrupted)
    compare(name, result.records, expected)

    path = case_dir(out, name)
    write_phy(os.path.join(path, "phy.hex"), lines)
    before = [record for record, segment in zip(result.records, result.record_segments) if segment == 0]
    after = [record for record, segment in zip(result.records, result.record_segments) if segment > 0]
    write_records(os.path.join(path, "records.hex"), before)
    if after:
        write_records(os.path.join(path, "records_after.hex"), after)
    write_stats(os.path.join(path, "stats.hex"), result.stats)
    write_verdicts(os.path.join(path, "verdicts.hex"), result)

    infos = {codeword_number(plan, info): info for info in result.codewords}
    lock_bit, lock_cycle = result.locks[0]
    text = [f"{name}", "", description.strip(), "",
            f"phy.hex lines (cycles)      {len(lines)}",
            f"PHY pattern                 {plan.pattern.describe()}", *reading_lines(),
            f"valid words                 {sum(line[0] for line in lines)}",
            f"codewords sent              {codewords} (plus {plan.offset} leading bits)",
            f"failed hunt candidates      {len(result.failed_candidates)}",
            f"lock candidate              codeword {plan.lock_candidate}, stream bit {lock_bit}, "
            f"last word on cycle {lock_cycle}",
            f"first decoded codeword      {plan.first_decoded} (its first 257b block is dropped)",
            f"codewords released          {len(result.codewords)}",
            f"uncorrectable codewords     {sorted(codeword for codeword, info in infos.items() if not info.ok)}",
            f"late codewords              {sorted(codeword for codeword, info in infos.items() if info.late)}",
            f"frames (records)            {len(result.records)}"]
    if after:
        text += [f"records before the loss     {len(before)} (records.hex)",
                 f"records after the relock    {len(after)} (records_after.hex)",
                 f"loss of lock                after the codeword ending on cycle {result.losses[0][1]}",
                 f"released after the loss     codewords "
                 f"{[codeword for codeword, info in infos.items() if not info.counted]}"]
    text += [f"last record stamp           {result.records[-1].timestamp} "
             f"({len(lines) - result.records[-1].timestamp} cycles before the end of phy.hex)", "",
             "Pauses (span: ring write of the last word less that of word 0; list: the list's arrival less the",
             "read of word 0, late from 0):"]
    for event in events:
        info = infos[event.codeword]
        span = info.last_write - info.first_write
        text.append(f"  {event.describe()}: span {span}, list {span - LATE_SPAN:+d}, "
                    f"{'late' if info.late else 'in time'}, {info.blocks_taken} of 20 257b blocks taken, "
                    f"errors {'in it' if event.errors_in else 'not in it'} and "
                    f"{'in' if event.errors_around else 'not in'} its neighbours"
                    + (f", codewords {sorted(event.codeword + offset for offset in event.bad)} uncorrectable"
                       if event.bad else ""))
    text += ["", "stats.hex:", describe_stats(result.stats)]
    write_info(os.path.join(path, "info.txt"), "\n".join(text))
    return dict(name=name, cycles=len(lines), records=len(result.records), codewords=codewords,
                stats=result.stats, path=path)


def pause_errors(plan, event, safe):
    # errors of the paused codeword, its neighbours and the codewords after it
    codeword = event.codeword
    if event.errors_in:
        payload_symbols = plan.rng.sample(safe, min(2, len(safe)))
        plan.add_errors(codeword, len(payload_symbols) + 2, payload_symbols + plan.rng.sample(range(rs.K, rs.N), 2))
    if event.errors_around:
        for neighbour in (codeword - 1, codeword + 1):
            count = plan.rng.randrange(1, 8)
            plan.add_errors(neighbour, count, plan.rng.sample(range(rs.K, rs.N), count))
    for offset in event.bad:
        plan.add_errors(codeword + offset, 8, plan.rng.sample(range(rs.K, rs.N), 8))
        plan.uncorrectable.add(codeword + offset)
    for follower in range(codeword + event.followers, codeword + event.followers + event.follower_count):
        plan.add_errors(follower, plan.rng.randrange(1, 8))


def case_lane_pause(out):
    rng = random.Random(1414)
    offset, kind, phase, lead = 6, "smooth", 29, 2
    first = 2 * offset + 2
    events = [PauseEvent("middle", target=LATE_SPAN - 1, errors_in=True, errors_around=True),
              PauseEvent("middle", target=LATE_SPAN, errors_in=True, errors_around=True),
              PauseEvent("middle", target=LATE_SPAN + 1, errors_in=True),
              PauseEvent("start", 18),
              PauseEvent("middle", 18, errors_in=True, errors_around=True),
              PauseEvent("end", 18, errors_in=True),
              PauseEvent("start", 100, errors_around=True),
              PauseEvent("middle", 100, errors_in=True),
              PauseEvent("end", 100, errors_in=True, errors_around=True),
              PauseEvent("middle", 18, errors_in=True, bad=(-2, -1, 1))]
    for index, event in enumerate(events):
        event.codeword = first + 4 + EVENT_CODEWORDS * index
    events[-1].codeword += 1
    last = events[-1].codeword + 2 + PAUSE_FOLLOWERS
    codewords = last + TAIL_CODEWORDS
    pattern, _ = lay_out_pauses(kind, phase, lead, offset, events, codewords)
    plan = LanePlan(offset, pattern, seed=14014)

    # random frames, and one 60-word frame across every pause
    plan.pad_to_codeword(first + 1)
    safe = {}
    for event in events:
        crossing_frame(plan, rng, event)
        safe[event] = plan.payload_safe_symbols(event.codeword, event.frame[1:])
    random_traffic(plan, rng, last * lane.BLOCKS_66_PER_CODEWORD)

    for codeword in range(first, events[0].codeword - 1):
        plan.add_errors(codeword, plan.rng.randrange(4))
    for event in events:
        pause_errors(plan, event, safe[event])

    edges = ", ".join(str(event.length) for event in events[:3])
    description = f"""
Smooth PHY pattern, offset of {offset} bits, with ten pauses of phy_valid inside codewords, about
{EVENT_CODEWORDS} codewords after the one before. The first three put the list of their codeword one cycle
before, in and one cycle after the cycle in which word 0 is read: pauses of {edges} cycles in the
middle of the codeword, found from the model's ring timing. Only the first of these codewords is
corrected. Then pauses of 18 and 100 cycles at the start (after ring word 0 is written), in the
middle and at the end (ahead of the PMA word that completes the last ring word) of a codeword,
each of which makes the list late. A late codeword is released uncorrected with every block flagged
uncorrectable, and it counts once in cw_uncorrectable. Paused codewords with errors carry 2
symbol errors in the payload of a 60-word frame across the pause and 2 in parity, so a late one gives
that frame crc_error. Neighbours with errors carry 1 to 7 errors in parity. The last pause, of 18
cycles, lies in a decodable codeword with two uncorrectable codewords before it and one after it
(8 parity errors each). The late codeword counts as uncorrectable, but the lock takes its
decoder's verdict, so the lock is kept. The {PAUSE_FOLLOWERS} codewords after each neighbour carry 1 to 7
errors anywhere and must be corrected exactly. verdicts.hex gives the counter pulse expected for
every released codeword.
"""
    return finish_pause_case("lane_pause", out, plan, codewords, description, events)


def case_lane_pause_long(out):
    rng = random.Random(1515)
    offset, kind, phase, lead = 4, "burst", 30, 2
    first = 2 * offset + 2
    events = [PauseEvent("start", 300, errors_in=True),
              PauseEvent("middle", 300, errors_around=True),
              PauseEvent("end", 300, errors_in=True, errors_around=True),
              PauseEvent("start", 2000, errors_around=True),
              PauseEvent("middle", 2000, errors_in=True),
              PauseEvent("end", 2000),
              PauseEvent("between", 20, errors_in=True),
              PauseEvent("middle", 18, follower_count=0),
              PauseEvent("middle", 100, errors_in=True, loss=True)]
    for index, event in enumerate(events[:-1]):
        event.codeword = first + 4 + EVENT_CODEWORDS * index
    loss = events[-1]
    loss.codeword = events[-2].codeword + 3
    events[-2].codeword = loss.codeword - 1
    resume = loss.codeword + 3
    last = loss.codeword + loss.followers + PAUSE_FOLLOWERS
    codewords = last + TAIL_CODEWORDS
    pattern, _ = lay_out_pauses(kind, phase, lead, offset, events, codewords)
    plan = LanePlan(offset, pattern, seed=15015, garbage=True)

    # random frames, one 60-word frame across every pause, and idles while the lane hunts again
    plan.pad_to_codeword(first + 1)
    safe = {}
    for event in events:
        crossing_frame(plan, rng, event)
        safe[event] = plan.payload_safe_symbols(event.codeword, event.frame[1:])
    random_traffic(plan, rng, (loss.codeword + 1) * lane.BLOCKS_66_PER_CODEWORD)
    plan.pad_to_codeword(resume + 1)
    random_traffic(plan, rng, last * lane.BLOCKS_66_PER_CODEWORD)

    for codeword in range(first, events[0].codeword - 1):
        plan.add_errors(codeword, plan.rng.randrange(4))
    for event in events:
        pause_errors(plan, event, safe[event])
    for codeword in range(loss.codeword - 3, loss.codeword):
        plan.add_errors(codeword, 8, plan.rng.sample(range(rs.K, rs.N), 8))
        plan.uncorrectable.add(codeword)

    if RELEASED:
        restarts = f"""Each makes its codeword's list late, and each leaves the descrambler
without a message word for more than 255 cycles, so it takes the stream for restarted: the
257b blocks of the codeword whose last ring word comes after the pause and the first 257b block of
the next codeword are discarded. A 60-word frame crosses every pause. A frame cut by the restart
goes on with the blocks after the discarded ones."""
    else:
        restarts = f"""Each makes its codeword's list late. The 2,000-cycle pauses leave the
descrambler without a word for more than {lane.RESTART_GAP_ANY_WORD} cycles, so it takes the stream for restarted:
the 257b blocks of the codeword whose last ring word comes after the pause and the first 257b
block of the next codeword are discarded. The 300-cycle pauses keep the stream. A 60-word frame
crosses every pause. A frame cut by a restart goes on with the blocks after the discarded ones."""
    description = f"""
Burst PHY pattern (phase {phase}) with random data on invalid cycles, offset of {offset} bits. Pauses of
300 and 2,000 cycles at the start, in the middle and at the end of a codeword, each {EVENT_CODEWORDS}
codewords after the one before. {restarts} Then a pause of 20 cycles between two codewords:
the gearbox empties, and the burst that resumes writes the next codeword's first ring word at once
but its last one behind a queue, so that codeword's list is late although no pause lies inside it.
Last, codewords {loss.codeword - 3} to {loss.codeword - 1} are uncorrectable (8 parity errors). The third of them
pauses for 18 cycles, so its list is late and dropped, and it still loses the lock. Codeword {loss.codeword},
which began before the loss, pauses for 100 cycles in the middle: it is still released whole,
uncorrected and flagged, and its own list is dropped.
Error-free codewords follow while the lane hunts again, and frames resume in codeword {resume + 1}. Paused
codewords with errors carry 2 symbol errors in the 60-word frame's payload and 2 in parity,
neighbours with errors 1 to 7 in parity, and the {PAUSE_FOLLOWERS} codewords after each neighbour 1 to 7
anywhere, which must be corrected exactly. Late codewords beyond the paused ones, where the burst
resumes without its queue, are listed below. verdicts.hex gives the counter pulse expected for
every released codeword, records_after.hex the records after the relock.
"""
    if not RELEASED:
        description = textwrap.fill(" ".join(description.split()), 100)
    return finish_pause_case("lane_pause_long", out, plan, codewords, description, events, first_resume=resume)



# stamps on 257b blocks completed just before a burst's idle cycles
def burst_edge_phase(lead, word):
    # phase of the burst pattern on which PMA word `word` is the 27th valid word of a burst
    for phase in range(lane.PATTERN_PERIOD):
        cycles = lane.PhyPattern("burst", phase, lead).word_cycles(word + 8)
        if cycles[word + 6] - cycles[word] == 6 and cycles[word + 7] - cycles[word + 6] == 18:
            return phase
    raise AssertionError(f"no burst phase puts word {word} 27th in its burst")


def late_blocks(plan, codeword):
    # 66b indexes of the 257b blocks whose ring word ends in the next burst
    first = codeword * lane.BLOCKS_66_PER_CODEWORD
    return [first + 4 * n for n in range(lane.BLOCKS_PER_CODEWORD)
            if plan.line_time(first + 4 * n) - plan.line_time(first + 4 * n, released=False) > lane.PATTERN_PERIOD
            - lane.PATTERN_VALID]


def edge_frame(rng, kind, s_id, d_id):
    # a minimum frame, or one of 1 to 6 payload words
    hdr = header(rng, rng.choice((0x01, 0x06, 0x07)), s_id=s_id, d_id=d_id, f_ctl=fc.F_CTL_END_SEQUENCE)
    if kind == 0:
        return fc.Frame(hdr, b"", sof=rng.choice(EDGE_SOFS))
    return fc.Frame(hdr, payload(rng, rng.randrange(1, 7)), sof=rng.choice(EDGE_SOFS), eof=rng.choice(EDGE_EOFS))


def case_lane_stamp_burst(out):
    rng = random.Random(1616)
    lead = 3
    phase = burst_edge_phase(lead, 132 * 4)
    plan = LanePlan(offset=0, pattern=lane.PhyPattern("burst", phase, lead), seed=16016, garbage=True)
    first = plan.first_decoded
    plan.pad_to_codeword(first + 1)
    s_id, d_id = 0x0E0500, 0x0F0600
    blocks = lane.BLOCKS_66_PER_CODEWORD

    # In every codeword a frame ends in block j of the 257b block that the burst's last word
    # completes, j in turn, by a terminate block or an idle that aborts it. Where j leaves room, the
    # next frame starts in the same 257b block, so that its duration counts from there.
    last = first + 41
    edges = []
    for codeword in range(first + 2, last):
        late = late_blocks(plan, codeword)
        if late != [codeword * blocks]:
            raise AssertionError(f"lane_stamp_burst: codeword {codeword} has late blocks {late}")
        j = (codeword - first) % 4
        end = codeword * blocks + j
        kind = (codeword - first) // 4 % 3
        if kind == 2:
            frame = edge_frame(rng, 0, s_id, d_id)
            random_traffic(plan, rng, end - 1 - 4, max_words=6)
            plan.pad_to(end - 1)
            plan.add_aborted(frame, 1, pcs.idle_block() if codeword % 2 else pcs.ordered_set_block(0xBC95B5))
        else:
            frame = edge_frame(rng, kind, s_id, d_id)
            random_traffic(plan, rng, end - len(frame.blocks()) + 1 - 4, max_words=6)
            plan.add_frame_ending_at(frame, end)
        edges.append(end)
        if j < 3:
            plan.pad_to(end + 1)
            plan.add_frame(fc.Frame(header(rng, 0x01, s_id=s_id, d_id=d_id, f_ctl=fc.F_CTL_END_SEQUENCE),
                                    payload(rng, rng.choice((0, 1, 3, 8, 20))), sof=0x36))
    random_traffic(plan, rng, last * blocks, max_words=6)
    codewords = last + TAIL_CODEWORDS
    for codeword in range(first, last):
        plan.add_errors(codeword, plan.rng.randrange(4))

    description = f"""
Burst PHY pattern (33 valid words back to back, then 17 cycles with valid low) with random data on
the invalid cycles, offset 0. Every codeword starts on the 27th valid word of a burst, so its first
257b block ends in PMA word 6, the burst's last, while the six-symbol word that holds the block's
last bit ends in word 7, presented 18 cycles later. In each of codewords {first + 2} to {last - 1} a frame
ends in that 257b block, in block j = 0 to 3 in turn: a minimum frame, a frame of 1 to 6 payload
words or an abort by an idle or ordered set after the start block. Where j is below 3, the next
frame starts in the same 257b block. Every stamp and duration follows the PMA word with the last bit
of the 257b block. Random frames fill the rest. Decoded codewords carry 0 to 3 symbol errors.
"""
    return finish_lane_case("lane_stamp_burst", out, plan, codewords, description)


# pauses under 255 cycles between codewords
PAUSE_GAPS = (250, 252, 254)


def case_lane_pause_gap(out):
    rng = random.Random(1818)
    offset, kind, lead = 0, "smooth", 2

    # the pattern's own idle cycle follows the last word of every codeword
    phase = next(phase for phase in range(lane.PATTERN_PERIOD)
                 if not lane.PhyPattern(kind, phase, lead).valid(
                     lane.PhyPattern(kind, phase, lead).word_cycles(6 * 132)[-1] + 1))
    first = 2 * offset + 2
    events = [PauseEvent("between", length) for length in PAUSE_GAPS]
    for index, event in enumerate(events):
        event.codeword = first + 4 + 8 * index
    last = events[-1].codeword + 8
    pattern, cycles = lay_out_pauses(kind, phase, lead, offset, events, last + TAIL_CODEWORDS)
    plan = LanePlan(offset, pattern, seed=18018)
    plan.pad_to_codeword(first + 1)
    s_id, d_id = 0x0E0700, 0x0F0800

    # random frames, a frame that ends in the last 257b block before each pause, and a minimum
    # frame in the first 257b block after it
    blocks = lane.BLOCKS_66_PER_CODEWORD
    for event in events:
        start = event.codeword * blocks
        before = fc.Frame(header(rng, 0x01, s_id=s_id, d_id=d_id, f_ctl=fc.F_CTL_END_SEQUENCE), payload(rng, 2))
        random_traffic(plan, rng, start - 4 - len(before.blocks()))
        plan.add_frame_ending_at(before, start - 2)
        plan.pad_to(start)
        plan.add_frame(fc.Frame(header(rng, 0x06, s_id=s_id, d_id=d_id, f_ctl=F_CTL_COMMAND), b""))
    random_traffic(plan, rng, last * blocks)
    codewords = last + TAIL_CODEWORDS
    for codeword in range(first, last):
        plan.add_errors(codeword, plan.rng.randrange(4))

    lows = [cycles[event.word] - cycles[event.word - 1] - 1 for event in events]
    pauses = ", ".join(f"{event.length} cycles after codeword {event.codeword - 1} ({low} low in all)"
                       for event, low in zip(events, lows))
    description = f"""
Smooth PHY pattern, offset of {offset} bits, phase {phase}, so the pattern's own idle cycle follows the last
PMA word of every codeword. Pauses between codewords, which the interface allows under 255 cycles,
hold phy_valid low after the last PMA word of a codeword: {pauses}. Each pause keeps the
descrambler's stream, so a minimum frame that lies wholly in the first 257b block of the next
codeword has its record, as does a frame that ends in the last 257b block before the pause. Random
frames fill the rest. Decoded codewords carry 0 to 3 symbol errors.
"""
    description = textwrap.fill(" ".join(description.split()), 100)
    summary = finish_lane_case("lane_pause_gap", out, plan, codewords, description)
    if summary["stats"]["cw_uncorrectable"]:
        raise AssertionError("lane_pause_gap: a pause makes a codeword late")
    return summary


# lone start blocks that close on the cycle after the frame they abort, and burst edges at moving phases
class StitchedPattern(lane.PhyPattern):
    # The smooth pattern up to the first pause, then the burst pattern in its own time. During a pause
    # valid is held low while the burst pattern goes on, so the next codeword starts at another place
    # in its burst.
    def __init__(self, lead):
        super().__init__("burst", 0, lead)
        self.smooth = lane.PhyPattern("smooth", 0, lead)
        self.pauses = []

    def valid(self, cycle):
        for start, cycles in self.pauses:
            if cycle < start:
                break
            if cycle < start + cycles:
                return False
        if not self.pauses or cycle < self.pauses[0][0]:
            return self.smooth.valid(cycle)
        return super().valid(cycle)

    def burst_place(self, cycle):
        return (cycle - self.lead) % lane.PATTERN_PERIOD

    def describe(self):
        return (f"smooth pattern up to cycle {self.pauses[0][0]}, then the burst pattern, paused "
                f"{len(self.pauses)} times between codewords")


def stitch_pauses(pattern, switch, places, first_pause=60):
    # Before codeword `switch` and each one after it, hold valid low long enough that the codeword's
    # first PMA word is the burst's valid word places[n]
    words = lane.CODEWORD_BITS // lane.WORD_BITS
    cycle, word = 0, 0
    for index, place in enumerate(places):
        last = (switch + index) * words - 1
        while True:
            if pattern.valid(cycle):
                if word == last:
                    break
                word += 1
            cycle += 1
        start = cycle + 1
        minimum = first_pause if index == 0 else 1
        for length in range(minimum, minimum + lane.PATTERN_PERIOD):
            resume = start + length
            while pattern.burst_place(resume) >= lane.PATTERN_VALID:
                resume += 1
            if pattern.burst_place(resume) == place:
                break
        else:
            raise AssertionError(f"no pause puts codeword {switch + index} on burst word {place}")
        pattern.pauses.append((start, length))
        cycle, word = start, last + 1


def add_lone_pair(plan, rng, group, position, kept, kind, s_id, d_id):
    # A frame with `kept` blocks, aborted by the start block of a frame that the next block ends
    # (an idle, an ordered set or a T0 after a 5-byte content), so the two close on consecutive cycles
    frame = fc.Frame(header(rng, rng.choice((0x01, 0x06, 0x07)), s_id=s_id, d_id=d_id,
                            f_ctl=rng.choice((fc.F_CTL_END_SEQUENCE, F_CTL_COMMAND, F_CTL_DATA_RESPONDER))),
                     payload(rng, 4), sof=rng.choice(EDGE_SOFS))
    lone = 4 * group + position
    plan.pad_to(lone - kept)
    sof = rng.choice(EDGE_SOFS)
    if kind == "runt":
        content = header(rng, rng.choice((0x01, 0x06)), s_id=s_id, d_id=d_id).to_bytes()[:5]
        eof = rng.choice(EDGE_EOFS)
        plan.add_aborted(frame, kept, pcs.control_block(pcs.TYPE_START, bytes([sof]) + content + bytes([eof])))
        plan.blocks.append(pcs.control_block(pcs.TYPE_TERMINATE[0]))
        plan._expect_content(sof, content, eof, lone, lone + 1)
    else:
        second = fc.Frame(header(rng, 0x06, s_id=s_id, d_id=d_id), b"", sof=sof)
        plan.add_aborted(frame, kept, second.blocks()[0])
        plan.blocks.append(pcs.ordered_set_block(0xBC95B5) if kind == "ordered set" else pcs.idle_block())
        plan._expect_abort(second, second.body()[:6], lone, lone + 1)

    # a two-block frame closes in the next 257b block, and a minimum frame behind it
    plan.pad_to(lone + 2 + (position == 0))
    closer = fc.Frame(header(rng, 0x07, s_id=s_id, d_id=d_id, f_ctl=fc.F_CTL_END_SEQUENCE), payload(rng, 2),
                      sof=rng.choice(EDGE_SOFS))
    plan.add_aborted(closer, 1, pcs.idle_block())
    plan.add_frame(fc.Frame(header(rng, 0x01, s_id=s_id, d_id=d_id, f_ctl=fc.F_CTL_END_SEQUENCE), b"", sof=0x36))


def add_late_check(plan, rng, group, s_id, d_id):
    # A good frame ends at place 0 of a 257b block and a three-block frame closes at place 3, so the
    # good frame's status word waits two cycles past its CRC result while the next frame's CRC runs
    good = fc.Frame(header(rng, 0x01, s_id=s_id, d_id=d_id, f_ctl=fc.F_CTL_END_SEQUENCE),
                    payload(rng, rng.choice((0, 1, 3))), sof=rng.choice(EDGE_SOFS), eof=rng.choice(EDGE_EOFS))
    plan.add_frame_ending_at(good, 4 * group)
    if rng.randrange(2):
        frame = fc.Frame(header(rng, 0x06, s_id=s_id, d_id=d_id), payload(rng, 2), sof=rng.choice(EDGE_SOFS))
        plan.add_aborted(frame, 2, pcs.idle_block())
    else:
        content = header(rng, 0x07, s_id=s_id, d_id=d_id).to_bytes()[:13 + rng.randrange(8)]
        plan.add_content_frame(rng.choice(EDGE_SOFS), content, rng.choice(EDGE_EOFS), spacing=3)
    if plan.expected[-1][2] != 4 * group + 3:
        raise AssertionError(f"the frame after block {4 * group} closes at {plan.expected[-1][2]}")


# Burst word on which each burst codeword starts. These places end a 257b block (14, 3, 8, 7 and 17) in
# the burst's last word with its six-symbol word completed in the next burst. Places from 20 on do too,
# but after a pause they stretch the codeword's writes over 205 cycles, which makes its list late.
BURST_PLACES = (2, 7, 8, 14, 16, 8, 2, 16, 7, 14, 16, 14, 2, 8, 7, 14, 7, 16, 2, 8, 7, 2, 14, 8, 16)


def case_lane_close_burst(out):
    rng = random.Random(2020)
    lead = 2
    pattern = StitchedPattern(lead)
    first = 2
    switch = first + 15
    last = switch + len(BURST_PLACES)
    stitch_pauses(pattern, switch, BURST_PLACES)
    plan = LanePlan(offset=0, pattern=pattern, seed=20020, garbage=True)
    plan.pad_to_codeword(first + 1)
    s_id, d_id = 0x0E0900, 0x0F0A00
    groups = lane.BLOCKS_PER_CODEWORD
    blocks = lane.BLOCKS_66_PER_CODEWORD
    kinds = ("idle", "runt", "ordered set")
    pairs = 0

    # Smooth part: two lone pairs a codeword, at every place and kept length in turn, and a good frame
    # with a frame closing three cycles after it between them
    checks = 0
    for codeword in range(first + 1, switch):
        for offset in (3, 9, 15):
            group = codeword * groups + offset + rng.randrange(2)
            if offset == 9:
                random_traffic(plan, rng, 4 * group - 12)
                add_late_check(plan, rng, group, s_id, d_id)
                checks += 1
                continue
            kept = 2 + pairs // 3 % 4
            random_traffic(plan, rng, 4 * group - kept - 8)
            add_lone_pair(plan, rng, group, pairs % 3, kept, kinds[pairs % 3], s_id, d_id)
            pairs += 1

    # Burst part: a frame ends in every 257b block that the burst's last word completes, at j in
    # turn, and a lone pair or a good frame with a close three cycles behind it sits between two of
    # them where there is room
    edges = 0
    for codeword in range(switch, last):
        late = late_blocks(plan, codeword)
        if not late:
            raise AssertionError(f"lane_close_burst: codeword {codeword} has no late block")
        events = [("edge", index) for index in late]
        for before, after in zip(late + [(codeword + 1) * blocks], late[1:] + [(codeword + 1) * blocks + 8]):
            if after - before >= 40:
                events.append(("pair", (before + after) // 8))
                break
        for event, index in sorted(events, key=lambda item: item[1] if item[0] == "edge" else 4 * item[1]):
            if event == "pair" and codeword % 2:
                random_traffic(plan, rng, 4 * index - 12, max_words=6)
                add_late_check(plan, rng, index, s_id, d_id)
                checks += 1
                continue
            if event == "pair":
                kept = 2 + pairs // 3 % 4
                random_traffic(plan, rng, 4 * index - kept - 8, max_words=6)
                add_lone_pair(plan, rng, index, pairs % 3, kept, kinds[pairs % 3], s_id, d_id)
                pairs += 1
                continue
            j = edges % 4
            end = index + j
            kind = edges // 4 % 3
            frame = edge_frame(rng, 0 if kind == 2 else kind, s_id, d_id)
            length = 2 if kind == 2 else len(frame.blocks())
            random_traffic(plan, rng, end - length + 1 - 4, max_words=6)
            if kind == 2:
                plan.pad_to(end - 1)
                plan.add_aborted(frame, 1, pcs.idle_block() if edges % 2 else pcs.ordered_set_block(0xBC95B5))
            else:
                plan.add_frame_ending_at(frame, end)
            edges += 1
            if j < 3:
                plan.pad_to(end + 1)
                plan.add_frame(fc.Frame(header(rng, 0x01, s_id=s_id, d_id=d_id, f_ctl=fc.F_CTL_END_SEQUENCE),
                                        payload(rng, rng.choice((0, 1, 3))), sof=0x36))
    random_traffic(plan, rng, last * blocks, max_words=6)
    codewords = last + TAIL_CODEWORDS
    for codeword in range(first, last):
        plan.add_errors(codeword, plan.rng.randrange(4))

    lengths = [cycles for _, cycles in pattern.pauses]
    description = f"""
Smooth PHY pattern, offset 0, up to codeword {switch}, then the burst pattern (33 valid words back to
back, then 17 cycles with valid low) with random data on the invalid cycles. Before codeword {switch} and
every codeword after it, valid stays low between codewords for {min(lengths)} to {max(lengths)} cycles while the burst
pattern goes on, so each of codewords {switch} to {last - 1} starts on another valid word of its burst.
The five places used, five times each, end a 257b block (block 3, 7, 8, 14 or 17 of the codeword) in
the burst's last word, with its six-symbol word completed in the next burst. {pairs} frames are aborted by the start block of a frame that the next
block ends (an idle, an ordered set, or a T0 after a 5-byte content), so the two close on consecutive
cycles. The aborted frame keeps 2 to 5 blocks, its start block lies at place 0, 1 or 2 of its 257b
block, and a two-block frame and a minimum frame close in the 257b blocks behind each pair. In {checks}
places a frame of legal length ends at place 0 of a 257b block and a frame of three blocks (a runt or
an abort) closes at place 3, so the first one's status word waits while the next CRC runs. In the
burst part {edges} frames end in 257b blocks that a burst's last word completes, in block j = 0 to 3 in
turn, and where j is below 3 the next frame starts in the same 257b block. Every record is written,
with nothing counted as dropped. Random frames fill the rest. Decoded codewords carry 0 to 3 symbol
errors.
"""
    description = textwrap.fill(" ".join(description.split()), 100)
    summary = finish_lane_case("lane_close_burst", out, plan, codewords, description)
    if summary["stats"]["cw_uncorrectable"]:
        raise AssertionError("lane_close_burst: a pause makes a codeword late")
    return summary


# pauses between a 257b block's last PMA word and the word that completes its six-symbol word
LAG_TARGETS = (22, 23, 25, 27, 29, 31, 32, 33, 34, 35, 36, 37, 38, 39, 40, 41, 42, 43, 44, 45, 46, 47, 50, 53,
               54, 58, 63, 64, 65, 70, 73, 74, 78, 85, 86, 93, 94, 96, 100)


class LagEvent:
    # one pause inside the ring word that holds the last bit of 257b block `block` of a codeword
    def __init__(self, codeword, block, target, j):
        self.codeword = codeword
        self.block = block
        self.target = target
        self.j = j
        self.word = None
        self.start = None
        self.length = None

    @property
    def end_bit(self):
        return pcs.BLOCK_BITS * self.block + pcs.BLOCK_BITS - 1

    @property
    def first_index(self):
        return self.codeword * lane.BLOCKS_66_PER_CODEWORD + 4 * self.block


def split_blocks(offset):
    # 257b blocks whose last bit and six-symbol word end in different PMA words
    split = []
    for n in range(lane.BLOCKS_PER_CODEWORD):
        end = pcs.BLOCK_BITS * n + pcs.BLOCK_BITS - 1
        if (offset + end) // lane.WORD_BITS != (offset + lane.ring_word_end(end)) // lane.WORD_BITS:
            split.append(n)
    return split


def block_lag(cycles, offset, event):
    # ring write of the six-symbol word with the block's last bit, less the cycle of that bit's PMA word
    timing = lane.RingTiming(cycles)
    for codeword in range(event.codeword - 2, event.codeword + 1):
        start = offset + codeword * lane.CODEWORD_BITS
        writes = timing.codeword(start, start + lane.CODEWORD_BITS)
    bit = offset + event.codeword * lane.CODEWORD_BITS + event.end_bit
    return writes[event.end_bit // lane.RING_WORD_BITS] - cycles[bit // lane.WORD_BITS]


def lay_out_lag_pauses(kind, phase, lead, offset, events, codewords):
    # Each pause follows the PMA word with the block's last bit. The gearbox is empty when the pause
    # ends, so the lag grows by one with each cycle of pause.
    words = (offset + codewords * lane.CODEWORD_BITS) // lane.WORD_BITS + 2
    cycles = lane.PhyPattern(kind, phase, lead).word_cycles(words)
    for event in events:
        event.word = (offset + event.codeword * lane.CODEWORD_BITS + event.end_bit) // lane.WORD_BITS + 1
        shortest = block_lag(shift_cycles(cycles, event.word, 1), offset, event)
        event.length = event.target - shortest + 1
        event.start = cycles[event.word - 1] + 1
        cycles = shift_cycles(cycles, event.word, event.length)
        start = offset + event.codeword * lane.CODEWORD_BITS
        ring_end = (start + lane.ring_word_end(event.end_bit)) // lane.WORD_BITS
        lag = block_lag(cycles, offset, event)
        if lag != event.target or lag != cycles[ring_end] + lane.WRITE_LAG - cycles[event.word - 1]:
            raise AssertionError(f"lane_pause_lag: a pause of {event.length} cycles gives a lag of {lag}, "
                                 f"not {event.target}")
    pattern = lane.PausedPattern(kind, [(event.start, event.length) for event in events], phase, lead)
    return pattern, cycles


def case_lane_pause_lag(out):
    rng = random.Random(1919)
    offset, kind, phase, lead = 0, "smooth", 11, 2
    first = 2 * offset + 2
    split = split_blocks(offset)
    targets = list(LAG_TARGETS)
    random.Random(19).shuffle(targets)

    # every second codeword paused at a split block, with a frame's end at j = 0 to 3 in turn
    events = [LagEvent(first + 3 + 2 * index, split[index % len(split)], target, index % 4)
              for index, target in enumerate(targets)]
    last = events[-1].codeword + 3
    codewords = last + TAIL_CODEWORDS
    pattern, _ = lay_out_lag_pauses(kind, phase, lead, offset, events, codewords)
    plan = LanePlan(offset, pattern, seed=19019)
    s_id, d_id = 0x0E0900, 0x0F0A00

    # Minimum frames back to back, so that nearly every 257b block closes one. Ahead of each paused
    # codeword idle blocks move the frames so that one ends in block j of the paused 257b block, and
    # where j is below 3 the next one starts there.
    blocks = lane.BLOCKS_66_PER_CODEWORD
    by_codeword = {event.codeword: event for event in events}
    plan.pad_to_codeword(first + 1)
    for codeword in range(first + 1, last):
        event = by_codeword.get(codeword + 1)
        if event is not None:
            plan.idle((event.j + 1 - plan.cursor) % 4)
        while plan.cursor < (codeword + 1) * blocks:
            plan.add_frame(edge_frame(rng, 0, s_id, d_id))
    for codeword in range(first, last):
        if codeword not in by_codeword:
            plan.add_errors(codeword, plan.rng.randrange(4))

    # each paused block closes a frame at j, and the next frame starts in it where j is below 3
    ends = {end for _, _, end in plan.expected}
    starts = {start for _, start, _ in plan.expected}
    for event in events:
        end = event.first_index + event.j
        if end not in ends or (event.j < 3 and end + 1 not in starts):
            raise AssertionError(f"lane_pause_lag: no frame closes at j = {event.j} in codeword {event.codeword}")

    description = f"""
Smooth PHY pattern, offset of {offset} bits, phase {phase}, with minimum frames back to back, so that a
frame closes in every 257b block but those where 1 to 3 idle blocks move the frames ahead of a paused
codeword. In every second codeword from codeword {events[0].codeword}, phy_valid stays low
right after the PMA word with the last bit of a 257b block whose six-symbol word ends in a later
PMA word. The gearbox is empty when the pause ends, so the six-symbol word leaves 2 cycles after
its last PMA word. The lags of these blocks run from {min(LAG_TARGETS)} to {max(LAG_TARGETS)} cycles, some of them below 32
and many of them 21 or less modulo 32 (32 to 53, 64 to 85, 96 to 100). The lag is held at
{lane.LAG_HOLD}, so the stamp of the frame that ends in the paused block follows line time by the lag
less {lane.LAG_HOLD}. That frame ends in block j = 0 to 3 in turn, and where j is below 3 the next frame
starts in the same block, so its duration is shorter by the same amount. Every paused codeword
makes its list late. It is released uncorrected with its frames flagged fec_uncorrectable, and
it counts once in cw_uncorrectable. The other codewords carry 0 to 3 symbol errors.
verdicts.hex gives the counter pulse expected for every released codeword.
"""
    description = textwrap.fill(" ".join(description.split()), 100)
    return finish_lag_case("lane_pause_lag", out, plan, codewords, description, events)


def finish_lag_case(name, out, plan, codewords, description, events):
    lines = plan.build(codewords)
    check_lines(name, lines)
    result = lane.LaneReceiver(released=RELEASED).run(lines)

    # the lags and late codewords that the pauses were laid out for
    word_cycles = [cycle for cycle, line in enumerate(lines) if line[0]]
    infos = {codeword_number(plan, info): info for info in result.codewords}
    for event in events:
        lag = block_lag(word_cycles, plan.offset, event)
        if lag != event.target:
            raise AssertionError(f"{name}: codeword {event.codeword} reaches a lag of {lag}, not {event.target}")
    late = {codeword for codeword, info in infos.items() if info.late}
    if late != {event.codeword for event in events}:
        raise AssertionError(f"{name}: late codewords {sorted(late)}")

    # records from the blocks sent, with the late codewords flagged
    blocks = lane.BLOCKS_66_PER_CODEWORD
    discarded = set(range(plan.first_decoded * blocks + 4))
    compare(name, result.records, replay_expected(plan, discarded, late, set()))
    scheduled = []
    for record, start, end in plan.expected:
        flagged = any(codeword in late for codeword in range(start // blocks, end // blocks + 1))
        scheduled.append(dataclasses.replace(record, fec_uncorrectable=int(flagged)))
    compare(name, result.records, scheduled)

    # the frame that closes in each paused block, stamped after its line time by the lag less the hold
    closing = {end: number for number, (_, _, end) in enumerate(plan.expected)}
    for event in events:
        index = event.first_index + event.j
        delay = result.records[closing[index]].timestamp - plan.line_time(index, released=False) - event.j
        if delay != event.target - lane.LAG_HOLD:
            raise AssertionError(f"{name}: the frame closing in codeword {event.codeword} is stamped {delay} "
                                 f"cycles after its line time")

    path = case_dir(out, name)
    write_phy(os.path.join(path, "phy.hex"), lines)
    write_records(os.path.join(path, "records.hex"), result.records)
    write_stats(os.path.join(path, "stats.hex"), result.stats)
    write_verdicts(os.path.join(path, "verdicts.hex"), result)

    lock_bit, lock_cycle = result.locks[0]
    text = [f"{name}", "", description.strip(), "",
            f"phy.hex lines (cycles)      {len(lines)}",
            f"PHY pattern                 {plan.pattern.describe()}", *reading_lines(),
            f"valid words                 {sum(line[0] for line in lines)}",
            f"codewords sent              {codewords} (plus {plan.offset} leading bits)",
            f"failed hunt candidates      {len(result.failed_candidates)}",
            f"lock candidate              codeword {plan.lock_candidate}, stream bit {lock_bit}, "
            f"last word on cycle {lock_cycle}",
            f"first decoded codeword      {plan.first_decoded} (its first 257b block is dropped)",
            f"codewords released          {len(result.codewords)}",
            f"late codewords              {sorted(late)}",
            f"frames (records)            {len(result.records)}",
            f"last record stamp           {result.records[-1].timestamp} "
            f"({len(lines) - result.records[-1].timestamp} cycles before the end of phy.hex)", "",
            "Pauses (lag: ring write of the six-symbol word less the cycle of the block's last PMA word;",
            "stamp: cycles by which the closing frame's stamp follows its line time plus j):"]
    for event in sorted(events, key=lambda event: event.target):
        delay = event.target - lane.LAG_HOLD
        text.append(f"  lag {event.target:3d}: {event.length:2d} cycles before PMA word {event.word} (cycle "
                    f"{event.start}), 257b block {event.block:2d} of codeword {event.codeword}, frame ends at "
                    f"j = {event.j}, stamp +{delay}"
                    + (f", next frame's duration -{delay}" if event.j < 3 else ""))
    text += ["", "stats.hex:", describe_stats(result.stats)]
    write_info(os.path.join(path, "info.txt"), "\n".join(text))
    return dict(name=name, cycles=len(lines), records=len(result.records), codewords=codewords,
                stats=result.stats, path=path)


# top cases
def top_plans(specs, seed):
    return [LanePlan(offset, pattern, seed + index, garbage) for index, (offset, pattern, garbage) in enumerate(specs)]


def traffic_start(plans):
    # every lane locked and past its first decoded codeword
    return max(plan.first_decoded for plan in plans) + 2


@dataclasses.dataclass
class Span:
    lane_a: int
    stamp_a: int
    lane_b: int
    stamp_b: int


# latency of the second frame of a pair, counted from the first
DELTA = "delta"


class TopSchedule:
    # places frames on the four lanes in stamp order and keeps the tracker outcome each one should get
    def __init__(self, plans):
        self.plans = plans
        self.now = 0
        self.checks = []

    def send(self, lane_index, frame, expect=None, delay=1, gap=1):
        plan = self.plans[lane_index]
        end = plan.earliest_end(frame, gap)
        while plan.stamp(end) < self.now + delay:
            end += 1
        plan.add_frame_ending_at(frame, end)
        self.now = plan.stamp(end)
        if expect is not None:
            self.checks.append((lane_index, self.now, expect))
        return self.now

    def pair(self, lane_a, frame_a, lane_b, frame_b, delta, expect_a=None, expect_b=None, gap=1):
        plan_a = self.plans[lane_a]
        plan_b = self.plans[lane_b]
        end_a = plan_a.earliest_end(frame_a, gap)
        while plan_a.stamp(end_a) < self.now + 1 or plan_a.stamp(end_a) + delta < self.now + 1:
            end_a += 1
        while True:
            target = plan_a.stamp(end_a) + delta
            minimum = plan_b.earliest_end(frame_b, gap)
            if plan_b.stamp(minimum) <= target:
                end_b = plan_b.index_for_stamp(target, minimum)
                if end_b is not None:
                    break
            end_a += 1
        plan_a.add_frame_ending_at(frame_a, end_a)
        plan_b.add_frame_ending_at(frame_b, end_b)
        stamp_a = plan_a.stamp(end_a)
        stamp_b = plan_b.stamp(end_b)
        self.now = max(stamp_a, stamp_b)
        if expect_b is not None and expect_b[2] == DELTA:
            expect_b = (expect_b[0], expect_b[1], Span(lane_a, stamp_a, lane_b, stamp_b))
        if expect_a is not None:
            self.checks.append((lane_a, stamp_a, expect_a))
        if expect_b is not None:
            self.checks.append((lane_b, stamp_b, expect_b))
        return stamp_a, stamp_b

    def span(self, lane_a, stamp_a, lane_b, stamp_b):
        # a latency from a frame on lane_a to one on lane_b, both given by their schedule stamps
        return Span(lane_a, stamp_a, lane_b, stamp_b)

    def verify(self, name, records):
        # Checks name frames by their schedule stamps, and records carry the stamps of the reading.
        indexes = [{plan.stamp(index): index for index in range(plan.cursor)} for plan in self.plans]

        def record_stamp(lane_index, stamp):
            return self.plans[lane_index].record_stamp(indexes[lane_index][stamp])

        by_key = {(record.lane, record.timestamp): record for record in records}
        for lane_index, stamp, expect in self.checks:
            record = by_key[(lane_index, record_stamp(lane_index, stamp))]
            track, evicted, latency = expect
            if isinstance(latency, Span):
                latency = record_stamp(latency.lane_b, latency.stamp_b) - record_stamp(latency.lane_a, latency.stamp_a)
            got = (record.track, record.evicted, record.latency)
            want = (track, evicted, got[2] if latency is None else latency)
            if got != want:
                raise AssertionError(f"{name}: lane {lane_index} stamp {stamp}: tracker gave "
                                     f"{got}, schedule expects {want}")


def finish_top_case(name, out, plans, codewords, description, schedule=None, relock_check=False):
    lane_lines = [plan.build(codewords) for plan in plans]
    for index, lines in enumerate(lane_lines):
        check_lines(f"{name} lane {index}", lines)
    length = max(len(lines) for lines in lane_lines)
    lane_lines = [lines + [(0, 0)] * (length - len(lines)) for lines in lane_lines]

    result = top.run_top(lane_lines, released=RELEASED)
    for index, (plan, lane_result) in enumerate(zip(plans, result.lanes)):
        compare(f"{name} lane {index}", lane_result.records, plan.expected_records())
    if schedule is not None:
        schedule.verify(name, result.records)

    # the records and counts after a relock must not depend on where the new hunt starts
    if relock_check:
        reference = ([record.pack() for record in result.records], [lane_result.stats for lane_result in result.lanes])
        for gap in range(0, 6):
            other = top.run_top(lane_lines, relock_gap=gap, released=RELEASED)
            summary = ([record.pack() for record in other.records], [lane_result.stats for lane_result in other.lanes])
            if summary != reference:
                raise AssertionError(f"{name}: relock gap {gap} changes the records or counts")

    path = case_dir(out, name)
    for index, lines in enumerate(lane_lines):
        write_phy(os.path.join(path, f"phy{index}.hex"), lines)
    write_records(os.path.join(path, "records.hex"), result.records)
    for index, lane_result in enumerate(result.lanes):
        write_stats(os.path.join(path, f"stats{index}.hex"), lane_result.stats)

    tracks = [sum(record.track == value for record in result.records) for value in range(4)]
    stamps = [record.timestamp for record in result.records]
    ties = sum(1 for a, b in zip(result.records, result.records[1:]) if a.timestamp == b.timestamp)
    apart = sum(1 for a, b in zip(result.records, result.records[1:])
                if b.timestamp == a.timestamp + 1 and a.lane != b.lane)
    text = [name, "", description.strip(), "",
            f"phyN.hex lines (cycles)     {length}",
            f"codewords sent per lane     {codewords}", *reading_lines(),
            f"frames begin in codeword    {traffic_start(plans)}"]
    for index, (plan, lane_result) in enumerate(zip(plans, result.lanes)):
        text.append(f"lane {index}: {plan.pattern.describe()}, offset {plan.offset} bits, "
                    f"{len(lane_result.failed_candidates)} failed candidates, first decoded codeword "
                    f"{plan.first_decoded}, {len(lane_result.records)} records, "
                    f"{lane_result.stats['cw_corrected']} corrected and "
                    f"{lane_result.stats['cw_uncorrectable']} uncorrectable codewords")
    text += [f"records                     {len(result.records)}",
             f"stamps                      {stamps[0]} to {stamps[-1]} "
             f"(last one {length - stamps[-1]} cycles before the end of the files)",
             f"neighbours with equal stamp {ties}",
             f"neighbours one cycle apart  {apart} (on different lanes)",
             f"track untracked/opened/continued/closed  {tracks[0]} / {tracks[1]} / {tracks[2]} / {tracks[3]}",
             f"evictions                   {result.counters['evictions']}",
             f"crc_error records           {sum(record.crc_error for record in result.records)}",
             f"fec_uncorrectable records   {sum(record.fec_uncorrectable for record in result.records)}"]
    write_info(os.path.join(path, "info.txt"), "\n".join(text))
    return dict(name=name, cycles=length, records=len(result.records), codewords=codewords, path=path,
                tracks=tracks, evictions=result.counters["evictions"], ties=ties, apart=apart)


HOSTS = {0: (0x0A0100, 0x0A0101, 0x0A0102, 0x0A0103), 1: (0x0B0200, 0x0B0201, 0x0B0202),
         2: (0x0C0300, 0x0C0301, 0x0C0302, 0x0C0303), 3: (0x0D0400, 0x0D0401, 0x0D0402)}


# Lane 0 of top_workload_pause holds valid low for 100 cycles in the middle of one codeword
WORKLOAD_PAUSE_CODEWORD = 34
WORKLOAD_PAUSE_CYCLES = 100


def case_top_workload(out, name="top_workload", paused=False):
    rng = random.Random(505)
    lane0 = lane.PhyPattern("smooth", lead=3)
    if paused:
        word = pause_word(2, WORKLOAD_PAUSE_CODEWORD, "middle")
        lane0 = lane.PausedPattern("smooth", [(lane0.word_cycles(word)[-2] + 1, WORKLOAD_PAUSE_CYCLES)], lead=3)
        spans = codeword_spans(lane0.word_cycles(word + 400), 2, WORKLOAD_PAUSE_CODEWORD, WORKLOAD_PAUSE_CODEWORD + 2)
        if spans[WORKLOAD_PAUSE_CODEWORD] < LATE_SPAN or spans[WORKLOAD_PAUSE_CODEWORD + 1] >= LATE_SPAN:
            raise AssertionError(f"{name}: the pause does not make exactly its own codeword late")
    plans = top_plans([(2, lane0, False),
                       (0, lane.PhyPattern("smooth", phase=17, lead=3), False),
                       (3, lane.PhyPattern("burst", phase=5, lead=3), True),
                       (1, lane.PhyPattern("smooth", phase=31, lead=3), False)], 5100)
    start = traffic_start(plans)
    for plan in plans:
        plan.pad_to_codeword(start)
    end_block = (start + 48) * lane.BLOCKS_66_PER_CODEWORD
    pending = {index: [] for index in range(4)}
    next_ox = [0x0100, 0x0100]
    active = set(range(4))

    def command(lane_index):
        link = lane_index >> 1
        s_id = rng.choice(HOSTS[lane_index])
        d_id = rng.choice(HOSTS[lane_index ^ 1])
        ox_id = next_ox[link]
        next_ox[link] = (next_ox[link] + rng.randrange(1, 4)) & 0xFFFF
        nvme = rng.random() < 0.8
        frame_type = NVME if nvme else FCP
        words = rng.choice((0, 0, 0, 0, 1, 2, 16))
        frame = fc.Frame(header(rng, 0x06, s_id=s_id, d_id=d_id, frame_type=frame_type, f_ctl=F_CTL_COMMAND,
                                ox_id=ox_id), payload(rng, words, rng.randrange(256)),
                         bad_crc=rng.random() < 0.01)
        return frame, (s_id, d_id, ox_id, frame_type)

    def follow_ups(lane_index, stamp, exchange):
        s_id, d_id, ox_id, frame_type = exchange
        rx_id = rng.randrange(0xFFFF)
        partner = lane_index ^ 1
        when = stamp
        for _ in range(rng.choice((0, 0, 1, 2))):
            when += rng.randrange(1, 200)
            if rng.random() < 0.5:
                hdr = header(rng, 0x01, s_id=d_id, d_id=s_id, frame_type=frame_type, f_ctl=F_CTL_DATA_RESPONDER,
                             ox_id=ox_id, rx_id=rx_id)
                pending[partner].append([when, fc.Frame(hdr, payload(rng, rng.choice((0, 1, 2, 8))))])
            else:
                hdr = header(rng, 0x01, s_id=s_id, d_id=d_id, frame_type=frame_type, f_ctl=F_CTL_DATA_ORIGINATOR,
                             ox_id=ox_id, rx_id=rx_id)
                pending[lane_index].append([when, fc.Frame(hdr, payload(rng, rng.choice((0, 1, 2, 8))))])
        if rng.random() < 0.1:
            return
        when += rng.choice((0, 1, 2, rng.randrange(1, 600)))
        if partner < lane_index:
            when += 1
        hdr = header(rng, 0x07, s_id=d_id, d_id=s_id, frame_type=frame_type, f_ctl=F_CTL_RESPONSE,
                     ox_id=ox_id, rx_id=rx_id)
        pending[partner].append([when, fc.Frame(hdr, payload(rng, rng.choice((0, 0, 2, 4))),
                                                bad_crc=rng.random() < 0.01)])

    while active:
        lane_index = min(sorted(active), key=lambda index: plans[index].stamp(plans[index].cursor))
        plan = plans[lane_index]
        gap = rng.choices((0, 1, 2, 3), (40, 52, 6, 2))[0]
        queue = pending[lane_index]
        queue.sort(key=lambda item: item[0])
        frame = None
        exchange = None
        if queue and plan.stamp(plan.earliest_end(queue[0][1], gap)) >= queue[0][0]:
            frame = queue.pop(0)[1]
        elif rng.random() < 0.1:
            hdr = header(rng, 0x22, s_id=rng.choice(HOSTS[lane_index]), d_id=0xFFFFFD, frame_type=0x01, f_ctl=0)
            frame = fc.Frame(hdr, payload(rng, rng.choice((0, 1, 4))))
        else:
            frame, exchange = command(lane_index)
        if plan.earliest_end(frame, gap) >= end_block:
            active.discard(lane_index)
            continue
        plan.idle(gap)
        _, end = plan.add_frame(frame)
        if exchange is not None:
            follow_ups(lane_index, plan.stamp(end), exchange)
    codewords = start + 48 + TAIL_CODEWORDS + 1
    for plan in plans:
        for codeword in range(plan.first_decoded, start + 48):
            plan.add_errors(codeword, plan.rng.randrange(4))

    description = """
Both links at line rate on all four lanes for 48 codewords (smooth patterns of different phase on
lanes 0, 1 and 3, the burst pattern on lane 2). Lanes 0 and 1 carry link 0, lanes 2 and 3 link 1.
Most frames are minimum size with one idle block between them. Exchanges open with a command
(originator, F_CTL first and end sequence), may carry data frames in either direction (continued)
and close with a response on the other lane of the link (responder, last and end sequence), 0 to
600 cycles later. One exchange in ten is never closed, one frame in ten is an untracked frame
(F_CTL zero) and about one in a hundred has a CRC error. Decoded codewords carry 0 to 3 symbol
errors. Frames begin once every lane is locked and past its first decoded codeword.
"""
    if paused:
        plans[0].add_errors(WORKLOAD_PAUSE_CODEWORD, 2, plans[0].rng.sample(range(rs.K, rs.N), 2))
        plans[0].uncorrectable.add(WORKLOAD_PAUSE_CODEWORD)
        description += f"""
Lane 0 holds phy_valid low for {WORKLOAD_PAUSE_CYCLES} cycles in the middle of its codeword {WORKLOAD_PAUSE_CODEWORD}, which
makes that codeword's list late, well short of the descrambler's restart. The codeword carries 2
errors in parity only, so its data are whole, but it is released uncorrected: its frames keep
their records, flagged fec_uncorrectable, and so are not tracked. Traffic is scheduled on the
paused line, so the frames differ from those of top_workload.
"""
    return finish_top_case(name, out, plans, codewords, description)


def case_top_workload_pause(out):
    return case_top_workload(out, "top_workload_pause", paused=True)


def case_top_order(out):
    rng = random.Random(606)
    same = lane.PhyPattern("smooth", lead=2)
    plans = top_plans([(1, same, False),
                       (0, lane.PhyPattern("burst", phase=9, lead=2), True),
                       (2, lane.PhyPattern("smooth", phase=27, lead=2), False),
                       (1, same, False)], 6100)
    start = traffic_start(plans)
    for plan in plans:
        plan.pad_to_codeword(start)
    schedule = TopSchedule(plans)
    end_block = (start + 24) * lane.BLOCKS_66_PER_CODEWORD

    def small_frame(lane_index):
        hdr = header(rng, rng.choice((0x06, 0x07, 0x01)), s_id=rng.choice(HOSTS[lane_index]),
                     d_id=rng.choice(HOSTS[lane_index ^ 1]), f_ctl=rng.choice((F_CTL_COMMAND, F_CTL_RESPONSE, 0)))
        return fc.Frame(hdr, payload(rng, rng.choice((0, 0, 0, 1, 2, 3))))

    # lanes 0 and 3 share one timing, so equal block indexes give equal stamps
    while plans[0].cursor < end_block - 40 and plans[3].cursor < end_block - 40:
        delta = rng.choice((0, 0, 1, -1, 1, -1, 2))
        schedule.pair(0, small_frame(0), 3, small_frame(3), delta, gap=rng.choice((0, 1, 1)))
        if rng.random() < 0.2:
            lane_index = rng.choice((1, 2))
            plan = plans[lane_index]
            frame = small_frame(lane_index)
            target = schedule.now + rng.choice((0, 1, -1, 3))
            minimum = plan.earliest_end(frame, 1)
            if plan.stamp(minimum) <= target:
                end = plan.index_for_stamp(target, minimum)
                if end is not None:
                    plan.add_frame_ending_at(frame, end)

    # Lane 1 closes a frame in a 257b block that the last PMA word of a burst completes, where the
    # gearbox holds its longest wait, and lane 0 or 2, on evenly spaced words, closes one a few
    # cycles later on the line.
    # The two smooth lanes reach different distances from the burst ends, lane 2 from 1 to 7
    # cycles and lane 0 from 2 to 8.
    burst = plans[1]
    for plan in plans:
        while plan.stamp(plan.cursor) <= schedule.now:
            plan.idle()
    gear_end = (start + 32) * lane.BLOCKS_66_PER_CODEWORD
    gear_pairs = 0
    for partner_index, delta in ((2, 1), (0, 2), (2, 3), (0, 4), (2, 5), (0, 6), (2, 2), (0, 3), (2, 4), (0, 5),
                                 (2, 7), (0, 8)):
        partner = plans[partner_index]
        frame = small_frame(1)
        other = small_frame(partner_index)
        end = burst.earliest_end(frame, 1)
        while True:
            if end >= gear_end:
                raise AssertionError("top_order: no room for the gearbox pairs")
            if burst.stamp(end) > schedule.now and not burst.pattern.valid(burst.line_time(end) + 1):
                minimum = partner.earliest_end(other, 1)
                target = burst.stamp(end) + delta
                other_end = partner.index_for_stamp(target, minimum) if partner.stamp(minimum) <= target else None
                if other_end is not None:
                    break
            end += 1
        burst.add_frame_ending_at(frame, end)
        partner.add_frame_ending_at(other, other_end)
        schedule.now = burst.stamp(end) + delta
        gear_pairs += 1
    codewords = start + 32 + TAIL_CODEWORDS + 1

    description = f"""
Lanes 0 and 3 have the same PHY pattern and offset, so their blocks have equal line times, and
their frames are placed in pairs whose EOF stamps (line time + j) are equal, one cycle apart in
either direction, or two apart. Lanes 1 and 2 carry light traffic on other patterns, some of it
placed on stamps equal to or one away from the latest pair. Ties leave in lane order. Then
{gear_pairs} pairs follow in which lane 1 (burst pattern) closes a frame in a 257b block that the
last PMA word of a burst completes, where the gearbox wait is longest, and lane 0 or 2 (smooth
pattern) closes one 1 to 8 cycles later on the line. The record of lane 1 must leave
first. The streams are error-free.
"""
    return finish_top_case("top_order", out, plans, codewords, description, schedule)


def case_top_overflow(out):
    rng = random.Random(1313)
    plans = top_plans([(1, lane.PhyPattern("smooth", phase=5, lead=2), False),
                       (0, lane.PhyPattern("smooth", phase=19, lead=2), False),
                       (0, lane.PhyPattern("burst", phase=33, lead=2), True),
                       (1, lane.PhyPattern("smooth", phase=41, lead=2), False)], 13100)
    start = traffic_start(plans)
    for plan in plans:
        plan.pad_to_codeword(start)
    end_block = (start + 28) * lane.BLOCKS_66_PER_CODEWORD

    # Minimum frames with one and two idle blocks between them in turn, 5.5 blocks or 13.75 cycles
    # a frame. Their F_CTL neither opens nor closes an exchange, so every record is untracked and
    # a dropped record changes no other record.
    for index, plan in enumerate(plans):
        count = 0
        while True:
            hdr = header(rng, rng.choice((0x01, 0x05, 0x22)), s_id=rng.choice(HOSTS[index]),
                         d_id=rng.choice(HOSTS[index ^ 1]), frame_type=rng.choice((NVME, NVME, FCP, 0x01)),
                         f_ctl=rng.choice((0, F_CTL_DATA_ORIGINATOR, F_CTL_DATA_RESPONDER)))
            frame = fc.Frame(hdr, sof=rng.choice(EDGE_SOFS), eof=rng.choice((0x42, 0x46)))
            gap = 1 + count % 2
            if plan.earliest_end(frame, gap) >= end_block:
                break
            plan.idle(gap)
            plan.add_frame(frame)
            count += 1
    codewords = start + 28 + TAIL_CODEWORDS + 1
    for plan in plans:
        for codeword in range(plan.first_decoded, start + 28):
            plan.add_errors(codeword, plan.rng.randrange(4))

    description = """
All four lanes carry minimum frames (no payload) at line rate for 28 codewords, with one and two
idle blocks between frames in turn, so each lane closes a frame every 13.75 cycles on average
(0.29 records a cycle for the four). Lanes 0, 1 and 3 are on smooth patterns of different phase,
lane 2 on the burst pattern with random data on invalid cycles. No frame opens or closes an
exchange, so every record is untracked whatever records are dropped. A testbench holds rec_ready
low long enough to fill the lane FIFOs, and checks that the records it gets are exactly those of
this file less the ones each lane drops. Decoded codewords carry 0 to 3 symbol errors.
"""
    return finish_top_case("top_overflow", out, plans, codewords, description)


def case_top_tracker(out):
    rng = random.Random(707)
    same = lane.PhyPattern("smooth", phase=3, lead=2)
    plans = top_plans([(0, same, False), (0, same, False),
                       (1, lane.PhyPattern("smooth", phase=40, lead=2), False),
                       (2, lane.PhyPattern("burst", phase=20, lead=2), False)], 7100)
    start = traffic_start(plans)
    for plan in plans:
        plan.pad_to_codeword(start)
    schedule = TopSchedule(plans)
    host = 0x0A0100
    target = 0x0B0200

    def cmd(ox_id, lane_index=0, bad_crc=False, words=0):
        s_id, d_id = (host, target) if lane_index in (0, 2) else (target, host)
        hdr = header(rng, 0x06, s_id=s_id, d_id=d_id, f_ctl=F_CTL_COMMAND, ox_id=ox_id)
        return fc.Frame(hdr, payload(rng, words, 0x02), bad_crc=bad_crc)

    def rsp(ox_id, lane_index=1, bad_crc=False):
        s_id, d_id = (target, host) if lane_index in (1, 3) else (host, target)
        hdr = header(rng, 0x07, s_id=s_id, d_id=d_id, f_ctl=F_CTL_RESPONSE, ox_id=ox_id, rx_id=0x0200 + (ox_id & 0xFF))
        return fc.Frame(hdr, payload(rng, 2), sof=0x36, bad_crc=bad_crc)

    def data(ox_id, lane_index, responder):
        if responder:
            s_id, d_id, f_ctl = (target, host, F_CTL_DATA_RESPONDER) if lane_index in (1, 3) else (host, target, F_CTL_DATA_RESPONDER)
        else:
            s_id, d_id, f_ctl = (host, target, F_CTL_DATA_ORIGINATOR) if lane_index in (0, 2) else (target, host, F_CTL_DATA_ORIGINATOR)
        hdr = header(rng, 0x01, s_id=s_id, d_id=d_id, f_ctl=f_ctl, ox_id=ox_id)
        return fc.Frame(hdr, payload(rng, 1), sof=0x36)

    def single(ox_id):
        hdr = header(rng, 0x22, s_id=host, d_id=target, frame_type=0x01, f_ctl=F_CTL_SINGLE, ox_id=ox_id)
        return fc.Frame(hdr, payload(rng, 1))

    opened = 1, 0, 0
    continued = 2, 0, 0
    untracked = 0, 0, 0
    evicting = 1, 1, 0

    # send commands and responses back to back, 0, 1, 2 and 7 cycles apart
    for ox_id, delta in ((0x0010, 0), (0x0011, 1), (0x0012, 2), (0x0013, 7)):
        schedule.pair(0, cmd(ox_id), 1, rsp(ox_id), delta, opened, (3, 0, DELTA))

    # continued frames from both sides, then the close
    opened_at = schedule.send(0, cmd(0x0020), opened)
    schedule.send(1, data(0x0020, 1, True), continued)
    schedule.send(0, data(0x0020, 0, False), continued, delay=0)
    closed_at = schedule.send(1, rsp(0x0020), delay=30)
    schedule.checks.append((1, closed_at, (3, 0, schedule.span(0, opened_at, 1, closed_at))))

    # send a response one cycle ahead of its command, then one that closes
    early, late = schedule.pair(1, rsp(0x0030), 0, cmd(0x0030), 1, untracked, opened)
    closed_at = schedule.send(1, rsp(0x0030), delay=50)
    schedule.checks.append((1, closed_at, (3, 0, schedule.span(0, late, 1, closed_at))))

    # on equal stamps lane 0's response leaves before lane 1's command and misses
    _, opened_at = schedule.pair(0, rsp(0x0031, 0), 1, cmd(0x0031, 1), 0, untracked, opened)
    closed_at = schedule.send(0, rsp(0x0031, 0), delay=20)
    schedule.checks.append((0, closed_at, (3, 0, schedule.span(1, opened_at, 0, closed_at))))

    # fill one set and evict its two oldest entries
    set_a = [0x0155 + 0x200 * k for k in range(8)]
    stamps = {}
    for ox_id in set_a[:4]:
        stamps[ox_id] = schedule.send(0, cmd(ox_id), opened, delay=5)
    schedule.send(0, cmd(set_a[6], bad_crc=True), untracked, delay=3)
    schedule.send(1, rsp(set_a[6]), untracked, delay=3)

    # an opening frame inside an uncorrectable codeword changes nothing either
    plan = plans[0]
    codeword = -(-plan.cursor // lane.BLOCKS_66_PER_CODEWORD) + 1
    plan.pad_to_codeword(codeword)
    schedule.now = max(schedule.now, plan.stamp(plan.cursor))
    schedule.send(0, cmd(set_a[7]), untracked, delay=0)
    plan.add_errors(codeword, 8, plan.rng.sample(range(rs.K, rs.N), 8))
    plan.uncorrectable.add(codeword)
    plan.pad_to_codeword(codeword + 1)
    schedule.now = max(schedule.now, plan.stamp(plan.cursor))

    schedule.send(1, data(set_a[0], 1, True), continued, delay=3)
    stamps[set_a[4]] = schedule.send(0, cmd(set_a[4]), evicting, delay=3)
    stamps[set_a[5]] = schedule.send(0, cmd(set_a[5]), evicting, delay=3)
    schedule.send(1, rsp(set_a[0]), untracked, delay=3)
    schedule.send(1, rsp(set_a[1]), untracked, delay=3)
    closed_at = schedule.send(1, rsp(set_a[2]), delay=3)
    schedule.checks.append((1, closed_at, (3, 0, schedule.span(0, stamps[set_a[2]], 1, closed_at))))

    # re-open an open exchange so that the latency counts from the re-open
    reopened_at = schedule.send(0, cmd(set_a[3]), opened, delay=40)
    closed_at = schedule.send(1, rsp(set_a[3]), delay=25)
    schedule.checks.append((1, closed_at, (3, 0, schedule.span(0, reopened_at, 1, closed_at))))

    # evict between equal open stamps, lower way first
    set_b = [0x01AA + 0x200 * k for k in range(6)]
    tie_a, tie_b = schedule.pair(0, cmd(set_b[0], 0), 1, cmd(set_b[1], 1), 0, opened, opened)
    for ox_id in set_b[2:4]:
        stamps[ox_id] = schedule.send(0, cmd(ox_id), opened, delay=4)
    schedule.send(0, cmd(set_b[4]), evicting, delay=4)
    schedule.send(1, rsp(set_b[0]), untracked, delay=2)
    schedule.send(0, rsp(set_b[1], 0), (3, 0, None), delay=2)
    schedule.send(0, cmd(set_b[5]), opened, delay=2)
    closed_at = schedule.send(1, rsp(set_b[2]), delay=2)
    schedule.checks.append((1, closed_at, (3, 0, schedule.span(0, stamps[set_b[2]], 1, closed_at))))

    # the same exchange identifiers on the other link are another exchange
    link0_at = schedule.send(0, cmd(0x0044), opened, delay=3)
    schedule.send(3, rsp(0x0044, 3), untracked, delay=3)
    link1_at = schedule.send(2, cmd(0x0044, 2), opened, delay=3)
    closed_at = schedule.send(3, rsp(0x0044, 3), delay=3)
    schedule.checks.append((3, closed_at, (3, 0, schedule.span(2, link1_at, 3, closed_at))))
    closed_at = schedule.send(1, rsp(0x0044), delay=3)
    schedule.checks.append((1, closed_at, (3, 0, schedule.span(0, link0_at, 1, closed_at))))

    # single-frame exchanges, a close by the originator, misses and a CRC error on a response
    schedule.send(0, single(0x0050), (3, 0, 0), delay=3)
    # a single-frame exchange that hits an open entry frees it and reports no latency of its own
    schedule.send(0, cmd(0x0066), opened, delay=3)
    schedule.send(0, single(0x0066), (3, 0, 0), delay=10)
    schedule.send(1, rsp(0x0066), untracked, delay=3)
    schedule.send(1, data(0x0777, 1, True), untracked, delay=3)
    opened_at = schedule.send(0, cmd(0x0070), opened, delay=3)
    schedule.send(1, rsp(0x0070, bad_crc=True), untracked, delay=3)
    closed_at = schedule.send(1, rsp(0x0070), delay=3)
    schedule.checks.append((1, closed_at, (3, 0, schedule.span(0, opened_at, 1, closed_at))))

    # back-to-back pairs on link 1
    for ox_id, delta in ((0x0080, 0), (0x0081, 1)):
        schedule.pair(2, cmd(ox_id, 2), 3, rsp(ox_id, 3), delta, opened, (3, 0, DELTA))

    # A response with a CRC error leaves its entry open, so the next command on the same key hits
    # it, opens it again without an eviction, and the latency counts from that command. In the
    # second exchange each command and the response after it are one cycle apart.
    schedule.send(0, cmd(0x0090), opened, delay=3)
    schedule.send(1, rsp(0x0090, bad_crc=True), untracked, delay=3)
    reopened_at = schedule.send(0, cmd(0x0090), opened, delay=3)
    closed_at = schedule.send(1, rsp(0x0090), delay=10)
    schedule.checks.append((1, closed_at, (3, 0, schedule.span(0, reopened_at, 1, closed_at))))
    schedule.pair(0, cmd(0x0091), 1, rsp(0x0091, bad_crc=True), 1, opened, untracked)
    schedule.pair(0, cmd(0x0091), 1, rsp(0x0091), 1, opened, (3, 0, DELTA))

    codewords = -(-max(plan.cursor for plan in plans) // lane.BLOCKS_66_PER_CODEWORD) + TAIL_CODEWORDS

    description = f"""
Scripted exchanges on link 0 (lanes 0 and 1 share one timing) and link 1. Commands and responses
of one exchange back to back with equal stamps and 1, 2 and 7 cycles apart; continued frames from
both sides; responses that miss because they come first (one cycle ahead, or on an equal stamp
from lane 0 against a command on lane 1); six exchanges in one set (OX_ID 0x155 + 0x200k) with
the oldest two evicted, after an opening frame with a CRC error and one inside an uncorrectable
codeword (8 parity errors) went to the full set without changing it; closes of evicted exchanges
that miss; a re-open; two entries opened on an equal stamp in a full set (OX_ID 0x1AA + 0x200k),
where the lower way goes first; equal identifiers on both links; single-frame exchanges
(opening and closing); a response with a CRC error. Last, two exchanges (OX_ID 0x90 and 0x91) whose
first response has a CRC error: the next command on the same key opens the entry again (track 1,
no eviction) and the good response reports the latency from that second command. The generator
checks {len(schedule.checks)} tracker outcomes against the schedule.
"""
    return finish_top_case("top_tracker", out, plans, codewords, description, schedule)


# Lane 3 of top_lanes pauses for 242 cycles before codeword 18, between two codewords, so that the
# descrambler sees 248 cycles without a message word. At 255 it would take the stream for restarted and
# wait for the next codeword to start, and drop the first 257b block after the pause.
LANES_PAUSE_CODEWORD = 18
LANES_PAUSE_CYCLES = 242


def case_top_lanes(out):
    rng = random.Random(808)
    pause_start = lane.PhyPattern("smooth", phase=36, lead=2).word_cycles(LANES_PAUSE_CODEWORD * 132 + 1)[-1]
    plans = top_plans([(1, lane.PhyPattern("smooth", phase=7, lead=2), False),
                       (3, lane.PhyPattern("smooth", phase=21, lead=2), False),
                       (2, lane.PhyPattern("burst", phase=13, lead=2), True),
                       (0, lane.PausedPattern("smooth", [(pause_start, LANES_PAUSE_CYCLES)], phase=36, lead=2), False)],
                      8100)
    start = traffic_start(plans)
    for plan in plans:
        plan.pad_to_codeword(start)
    schedule = TopSchedule(plans)
    traffic = [EdgeTraffic(plan, random.Random(8200 + index), 0x100100 * (index + 1), 0x100100 * (index + 1) + 0x50)
               for index, plan in enumerate(plans)]

    # two losses of lock per lane, eight codewords apart, so no two lanes hunt at once
    closing = start + 88
    last = start + 98
    order = (3, 0, 2, 1)
    losses = {index: (start + 18 + 8 * turn, start + 50 + 8 * turn) for turn, index in enumerate(order)}
    quiet = {index: set(range(first, first + 13)) | set(range(second, second + 13))
             for index, (first, second) in losses.items()}
    unfixable = {index: {} for index in range(4)}
    for index in range(4):
        for step, codeword in enumerate(range(start + 6, last, 4)):
            if not quiet[index] & set(range(codeword, codeword + 3)):
                unfixable[index][codeword] = (step + 2 * index) % 8

    # exchanges opened early and closed late, so that their stamps lie on either side of the middle
    host = {0: 0x0E0100, 2: 0x0E0300}
    target = {0: 0x0F0200, 2: 0x0F0400}

    def command(lane_index, ox_id):
        return fc.Frame(header(rng, 0x06, s_id=host[lane_index], d_id=target[lane_index], f_ctl=F_CTL_COMMAND,
                               ox_id=ox_id), payload(rng, 2, 0x01))

    def response(lane_index, ox_id):
        originator = lane_index - 1
        return fc.Frame(header(rng, 0x07, s_id=target[originator], d_id=host[originator], f_ctl=F_CTL_RESPONSE,
                               ox_id=ox_id, rx_id=0x0500 + (ox_id & 0xFF)), payload(rng, 2), sof=0x36)

    def data(lane_index, ox_id):
        originator = lane_index - 1
        return fc.Frame(header(rng, 0x01, s_id=target[originator], d_id=host[originator],
                               f_ctl=F_CTL_DATA_RESPONDER, ox_id=ox_id), payload(rng, 4), sof=0x36)

    # events: (codeword, lane, frame, name, kind); a set of five exchanges whose fifth opening
    # evicts the oldest, two of them opened before the middle and three after it
    events = []
    long_ids = {0: [0x0310 + 7 * k for k in range(5)], 2: [0x0610 + 7 * k for k in range(5)]}
    set_ids = {0: [0x0177 + 0x200 * k for k in range(5)], 2: [0x01CC + 0x200 * k for k in range(5)]}
    for link_lane in (0, 2):
        for k, ox_id in enumerate(long_ids[link_lane]):
            events.append((start + 1 + 2 * k, link_lane, command(link_lane, ox_id), ("long", ox_id), "open"))
            events.append((start + 15, link_lane + 1, data(link_lane + 1, ox_id), ("long", ox_id), "data"))
            events.append((closing + 3 + k, link_lane + 1, response(link_lane + 1, ox_id), ("long", ox_id), "close"))
        ids = set_ids[link_lane]
        for k, codeword in enumerate((start + 3, start + 9, closing, closing + 1, closing + 2)):
            events.append((codeword, link_lane, command(link_lane, ids[k]), ("set", ids[k]), "evict" if k == 4 else "open"))
        for k, ox_id in enumerate(ids):
            events.append((closing + 4 + k, link_lane + 1, response(link_lane + 1, ox_id), ("set", ox_id),
                           "miss" if k == 0 else "close"))
    events.sort(key=lambda event: (event[0], event[1]))
    event_codewords = {(codeword, lane_index) for codeword, lane_index, *_ in events}
    for index in range(4):
        for codeword in list(unfixable[index]):
            if (codeword, index) in event_codewords:
                del unfixable[index][codeword]

    # lay the lanes out codeword by codeword
    stamps = {}
    for codeword in range(start, last):
        for index, plan in enumerate(plans):
            if codeword in quiet[index]:
                plan.pad_to_codeword(codeword + 1)
                continue
            if codeword in unfixable[index] and plan.cursor > codeword * lane.BLOCKS_66_PER_CODEWORD:
                del unfixable[index][codeword]
            if codeword in unfixable[index]:
                traffic[index].uncorrectable(codeword, unfixable[index][codeword])
            elif index == 0 and codeword == start:
                edge_coverage(traffic[index])
            for event in events:
                if event[0] == codeword and event[1] == index:
                    plan.idle()
                    _, end = plan.add_frame(event[2])
                    stamps[(event[3], event[4])] = (index, plan.stamp(end))
            traffic[index].fill((codeword + 1) * lane.BLOCKS_66_PER_CODEWORD)
            if index != 0 and codeword == start + 1:
                edge_coverage(traffic[index])
    codewords = last + TAIL_CODEWORDS + 1

    # tracker outcomes the schedule expects
    for (name, kind), (lane_index, stamp) in stamps.items():
        if kind == "open":
            expect = (1, 0, 0)
        elif kind == "evict":
            expect = (1, 1, 0)
        elif kind == "data":
            expect = (2, 0, 0)
        elif kind == "miss":
            expect = (0, 0, 0)
        else:
            opened = stamps.get((name, "open")) or stamps[(name, "evict")]
            expect = (3, 0, schedule.span(opened[0], opened[1], lane_index, stamp))
        schedule.checks.append((lane_index, stamp, expect))

    # symbol errors: 0 to 7 in turn, three uncorrectable idle codewords before each loss, clean
    # idle codewords while the lane hunts again
    for index, plan in enumerate(plans):
        for codeword in range(plan.first_decoded, last):
            if codeword in quiet[index]:
                step = min(codeword - bad for bad in losses[index] if codeword >= bad)
                if step == 1:
                    plan.add_length_mismatch(codeword, index + 1)
                elif step in (0, 2):
                    plan.add_errors(codeword, 8, plan.rng.sample(range(rs.K, rs.N), 8))
                    plan.uncorrectable.add(codeword)
            elif codeword not in unfixable[index]:
                count = 7 if codeword == plan.first_decoded else (codeword + 3 * index) % 8
                plan.add_spread_errors(codeword, count, codeword + index)

    middle = plans[0].word_cycle(0) + codewords * lane.CODEWORD_BITS // lane.WORD_BITS * 50 // 33 // 2
    description = f"""
Four lanes on smooth patterns of different phase (lane 2 on the burst pattern), each with its own
offset and hunt. The first decoded codeword of every lane carries 7 symbol errors, and decoded
codewords then carry 0 to 7 in turn, with error values that set every bit of a symbol. Every
fourth codeword is uncorrectable and carries a 60-word frame from its start: a burst on the
parity symbols that changes S_0 alone plus 0 to 6 further errors (the Berlekamp-Massey length is
one above the locator degree, which has all its roots), or 8 errors, up to two of them in the
60-word payload. Each lane holds the blocks at the edges of the framing rules: terminate blocks
T0 to T7 and ordered sets outside frames at every place of a 257b block, runts of 8 to 24 bytes
with a correct CRC of their content (CRC errors), frames that end in every terminate type, and
six error blocks (an invalid 257b block, a type nibble outside the table, an unknown SOF code).
Lane 3, then lanes 0, 2 and 1, eight codewords apart, get three uncorrectable idle codewords
(8 parity errors, a length mismatch, 8 parity errors) and lose the lock, then clean idle
codewords at the same alignment until frames resume 13 codewords after the first bad one.
Frames of the other lanes go on meanwhile. Each lane loses its lock a second time 32 codewords
after the first, so a loss is also judged after a relock. Lane 3 holds valid low for
{LANES_PAUSE_CYCLES} cycles before codeword {LANES_PAUSE_CODEWORD}, between two codewords, and keeps its lock, its
descrambler state and every frame across the pause. On each link five exchanges open in the
first codewords and close after codeword {closing}, with a continued frame from the responder between,
and five exchanges of one set open, two early and three late, so that the fifth evicts the
oldest and its close misses. A testbench that sets the time bus so that a high bit of the stamps
changes near the middle of the case (about cycle {middle}) sees that bit differ between the open
and close stamps of these exchanges. Random frames are untracked. The model checks that a new
hunt starting 0 to 5 codewords after the third uncorrectable codeword gives the same records and
counts, and the generator checks {len(schedule.checks)} tracker outcomes.
"""
    return finish_top_case("top_lanes", out, plans, codewords, description, schedule, relock_check=True)


def case_top_stamp_order(out):
    rng = random.Random(1919)
    lead = 2
    plans = top_plans([(0, lane.PhyPattern("burst", burst_edge_phase(lead, 132 * 4), lead), True),
                       (2, lane.PhyPattern("smooth", phase=11, lead=lead), False),
                       (1, lane.PhyPattern("smooth", phase=37, lead=lead), False),
                       (3, lane.PhyPattern("smooth", phase=24, lead=lead), False)], 19100)
    start = traffic_start(plans)
    for plan in plans:
        plan.pad_to_codeword(start)
    burst = plans[0]
    blocks = lane.BLOCKS_66_PER_CODEWORD

    def small_frame(lane_index):
        hdr = header(rng, rng.choice((0x01, 0x05, 0x22)), s_id=rng.choice(HOSTS[lane_index]),
                     d_id=rng.choice(HOSTS[lane_index ^ 1]), f_ctl=0)
        return fc.Frame(hdr, payload(rng, rng.choice((0, 0, 1, 2))))

    # Lane 0 ends a frame in block j of a 257b block that the last PMA word of a burst completes,
    # and another lane ends one on the line 1 cycle later, or 0, 2 or 3 cycles later.
    pairs = []
    codeword = start + 1
    for turn in range(36):
        partner_index = (2, 1, 3)[turn % 3]
        delta = (1, 1, 0, 1, 2, 1, 3, 1, 1)[turn % 9]
        partner = plans[partner_index]
        frame = small_frame(0)
        other = small_frame(partner_index)
        while True:
            found = None
            for j in range(4):
                end = codeword * blocks + j
                if burst.cursor > end - len(frame.blocks()) - 1:
                    continue
                target = burst.record_stamp(end) + delta
                minimum = partner.earliest_end(other, 1)
                for index in range(minimum, minimum + 400):
                    if partner.record_stamp(index) == target:
                        found = end, index
                        break
                    if partner.record_stamp(index) > target:
                        break
                if found:
                    break
            if found:
                break
            codeword += 1
        end, other_end = found
        if late_blocks(burst, codeword) != [codeword * blocks]:
            raise AssertionError(f"top_stamp_order: codeword {codeword} of lane 0 has other late blocks")
        burst.add_frame_ending_at(frame, end)
        partner.add_frame_ending_at(other, other_end)
        pairs.append((burst.record_stamp(end), partner_index, partner.record_stamp(other_end)))
        codeword += 1

    # light traffic on the lanes between the pairs
    last = codeword + 1
    for index, plan in enumerate(plans):
        while True:
            frame = small_frame(index)
            gap = rng.choice((2, 3, 5, 8))
            if plan.earliest_end(frame, gap) >= last * blocks:
                break
            plan.idle(gap)
            plan.add_frame(frame)
    codewords = last + TAIL_CODEWORDS + 1
    for plan in plans:
        for codeword_index in range(plan.first_decoded, last):
            plan.add_errors(codeword_index, plan.rng.randrange(4))

    description = f"""
Lane 0 runs the burst pattern with random data on invalid cycles, every codeword starting on the
27th valid word of a burst, so that the first 257b block of every codeword ends in the burst's last
PMA word and its six-symbol word in the first word of the next burst, 18 cycles later. Lanes 1 to 3
run smooth patterns of other phases. In {len(pairs)} pairs lane 0 ends a frame in block j of such a 257b
block, and lane 2, 1 or 3 in turn ends one 1 cycle later on the line (in some pairs 0, 2 or 3
cycles later). Each record of lane 0 must leave before its partner's, and equal stamps leave in
lane order. Every frame is untracked. Light traffic fills the lanes, and decoded codewords carry
0 to 3 symbol errors.
"""
    summary = finish_top_case("top_stamp_order", out, plans, codewords, description)
    records = [fc.Record.unpack(value) for value in read_hex(os.path.join(summary["path"], "records.hex"))]
    order = {(record.lane, record.timestamp): position for position, record in enumerate(records)}
    for stamp, partner_index, other_stamp in pairs:
        if order[(0, stamp)] > order[(partner_index, other_stamp)]:
            raise AssertionError(f"top_stamp_order: lane 0 at {stamp} leaves after lane {partner_index} at {other_stamp}")
    return summary


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


CASES = {
    "lane_basic": case_lane_basic,
    "lane_burst": case_lane_burst,
    "lane_lock": case_lane_lock,
    "lane_lock_early": case_lane_lock_early,
    "lane_workload": case_lane_workload,
    "lane_blocks": case_lane_blocks,
    "lane_short": case_lane_short,
    "lane_close": case_lane_close,
    "lane_pause": case_lane_pause,
    "lane_pause_long": case_lane_pause_long,
    "top_workload": case_top_workload,
    "top_workload_pause": case_top_workload_pause,
    "top_order": case_top_order,
    "top_tracker": case_top_tracker,
    "top_overflow": case_top_overflow,
    "top_lanes": case_top_lanes,
    "lane_stamp_burst": case_lane_stamp_burst,
    "lane_pause_gap": case_lane_pause_gap,
    "top_stamp_order": case_top_stamp_order,
    "lane_close_burst": case_lane_close_burst,
    "lane_pause_lag": case_lane_pause_lag,
}


# cases that releases 1.0 to 1.2 were never checked on
MENDED_CASES = ("lane_stamp_burst", "lane_pause_gap", "top_stamp_order", "lane_close_burst", "lane_pause_lag")


def directory_size(path):
    return sum(os.path.getsize(os.path.join(path, entry)) for entry in os.listdir(path))


def main():
    parser = argparse.ArgumentParser(description="Generate the Betio-CAP bench cases.")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    parser.add_argument("--case", action="append", choices=sorted(CASES), help="generate only this case (repeatable)")
    parser.add_argument("--released", action="store_true",
                        help="expectations as releases 1.0 to 1.2 were released with, for their cases only")
    arguments = parser.parse_args()

    global RELEASED
    RELEASED = arguments.released
    names = arguments.case or list(CASES)
    if RELEASED:
        newer = [name for name in arguments.case or () if name in MENDED_CASES]
        if newer:
            raise SystemExit(f"gen_cases: no released form of {', '.join(newer)}, which only the mended lane passes")
        names = arguments.case or [name for name in CASES if name not in MENDED_CASES]
    os.makedirs(arguments.out, exist_ok=True)
    total = 0
    for name in names:
        log(f"gen_cases: {name} ...")
        summary = CASES[name](arguments.out)
        size = directory_size(summary["path"])
        total += size
        log(f"gen_cases: {name}: {summary['cycles']} cycles, {summary['codewords']} codewords per lane, "
            f"{summary['records']} records, {size / 1024:.0f} KiB")
        if size > CASE_LIMIT_BYTES:
            raise SystemExit(f"gen_cases: {name} is {size} bytes, over the {CASE_LIMIT_BYTES} byte limit")
    if not arguments.case:
        total = sum(directory_size(os.path.join(arguments.out, name)) for name in names)
        if total > TOTAL_LIMIT_BYTES:
            raise SystemExit(f"gen_cases: cases total {total} bytes, over the {TOTAL_LIMIT_BYTES} byte limit")
    log(f"gen_cases: done, {len(names)} cases, {total / 1024:.0f} KiB")


if __name__ == "__main__":
    main()
