# Reference model self-tests

import filecmp
import os
import random
import sys
import tempfile
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from betio import fc, gf, lane, merge, pcs, rs, tracker  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
CASES = os.path.join(HERE, "..", "tests", "cases")


def idle_codewords_lines(offset, count, pattern=None, errors=None, seed=7):
    encoder = lane.LineEncoder(offset, random.Random(seed).getrandbits(58) | 1)
    stream, bits = encoder.encode([], count, errors or {})
    return lane.phy_lines(stream, bits, pattern or lane.PhyPattern("smooth"))


# field and code
def test_field_is_complete():
    assert sorted(gf.EXP[:gf.FIELD_ORDER]) == list(range(1, gf.FIELD_SIZE))
    rng = random.Random(1)
    for _ in range(200):
        a = rng.randrange(1, 1024)
        b = rng.randrange(1, 1024)
        assert gf.div(gf.mul(a, b), b) == a
        assert gf.mul(a, gf.inverse(a)) == 1


def test_generator_roots():
    assert len(rs.GENERATOR) == rs.PARITY + 1 and rs.GENERATOR[-1] == 1
    for i in range(rs.PARITY):
        assert gf.poly_eval(rs.GENERATOR, gf.alpha_power(i)) == 0
    assert gf.poly_eval(rs.GENERATOR, gf.alpha_power(rs.PARITY)) != 0


def test_rs_round_trip():
    rng = random.Random(2)
    for errors in range(rs.T + 1):
        for trial in range(6):
            message = [rng.randrange(1024) for _ in range(rs.K)]
            codeword = rs.encode(message)
            assert not any(rs.syndromes(codeword))
            received = list(codeword)
            if trial == 0 and errors >= 2:
                positions = [0, rs.N - 1] + rng.sample(range(1, rs.N - 1), errors - 2)
            else:
                positions = rng.sample(range(rs.N), errors)
            for position in positions:
                received[position] ^= rng.randrange(1, 1024)
            result = rs.decode(received)
            assert result.ok, f"{errors} errors not corrected"
            assert result.corrected == codeword
            assert result.count == errors
            assert result.positions == sorted(positions)


def test_rs_eight_errors_detected():
    rng = random.Random(3)
    for _ in range(30):
        codeword = rs.encode([rng.randrange(1024) for _ in range(rs.K)])
        received = list(codeword)
        for position in rng.sample(range(rs.N), 8):
            received[position] ^= rng.randrange(1, 1024)
        result = rs.decode(received)
        assert not result.ok and result.count == 0
        assert result.corrected == received


def test_rs_parity_only_errors():
    rng = random.Random(4)
    codeword = rs.encode([rng.randrange(1024) for _ in range(rs.K)])
    received = list(codeword)
    for position in rng.sample(range(rs.K, rs.N), 8):
        received[position] ^= rng.randrange(1, 1024)
    assert not rs.decode(received).ok
    assert received[:rs.K] == codeword[:rs.K]


def test_rs_length_mismatch():
    # a parity burst that moves S_0 alone, plus 0 to 6 errors: the locator finds its roots and
    # values, but the Berlekamp-Massey length is one above its degree, so the codeword fails
    import gen_cases
    rng = random.Random(14)
    codeword = rs.encode([rng.randrange(1024) for _ in range(rs.K)])
    for count in range(7):
        received = list(codeword)
        scale = rng.randrange(1, 1024)
        for power, value in enumerate(gen_cases.S0_BURST):
            received[rs.N - 1 - power] ^= gf.mul(scale, value)
        syndrome_list = rs.syndromes(received)
        assert syndrome_list[0] != 0 and not any(syndrome_list[1:])
        positions = sorted(rng.sample(range(rs.K), count))
        for position in positions:
            received[position] ^= rng.randrange(1, 1024)
        locator, length = rs.berlekamp_massey(rs.syndromes(received))
        degree = gf.poly_degree(locator)
        assert (length, degree) == (count + 1, count)
        roots = [k for k in range(rs.N) if gf.poly_eval(locator, gf.alpha_power(-(rs.N - 1 - k))) == 0]
        assert roots == positions
        result = rs.decode(received)
        assert not result.ok and result.corrected == received


# CRC, scrambler and transcoding
def test_crc_against_zlib():
    rng = random.Random(5)
    assert fc.crc32(b"123456789") == 0xCBF43926
    for length in (0, 1, 3, 4, 24, 28, 100, 2136):
        data = rng.randbytes(length)
        assert fc.crc32(data) == zlib.crc32(data)


def test_scrambler_inverse():
    rng = random.Random(6)
    blocks = [rng.getrandbits(pcs.BLOCK_BITS) for _ in range(12)]
    start_state = rng.getrandbits(58)
    scrambler = pcs.Scrambler(start_state)
    sent = [scrambler.scramble(block) for block in blocks]
    assert all((line ^ block) & 1 == 0 for line, block in zip(sent, blocks))
    assert sent != blocks

    # same start state: exact from the first block
    receiver = pcs.Descrambler(start_state)
    assert [receiver.descramble(block) for block in sent] == blocks

    # unknown state: exact after the first block
    receiver = pcs.Descrambler(rng.getrandbits(58))
    received = [receiver.descramble(block) for block in sent]
    assert received[1:] == blocks[1:]


def test_transcode_inverse():
    rng = random.Random(7)
    controls = [pcs.idle_block(), pcs.ordered_set_block(0xBC95B5),
                pcs.control_block(pcs.TYPE_START, rng.randbytes(7))]
    controls += [pcs.control_block(block_type, rng.randbytes(k))
                 for k, block_type in enumerate(pcs.TYPE_TERMINATE)]
    for _ in range(400):
        blocks = []
        for _ in range(4):
            if rng.random() < 0.5:
                blocks.append(pcs.data_block(rng.randbytes(8)))
            else:
                blocks.append(rng.choice(controls))
        value = pcs.transcode(blocks)
        assert value >> pcs.BLOCK_BITS == 0
        assert pcs.detranscode(value) == blocks


def test_transcode_errors():
    rng = random.Random(8)
    assert all(block.error for block in pcs.detranscode(0b11110 | (rng.getrandbits(252) << 5)))
    blocks = [pcs.data_block(rng.randbytes(8)), pcs.data_block(rng.randbytes(8)),
              pcs.control_block(0x33), pcs.idle_block()]
    decoded = pcs.detranscode(pcs.transcode(blocks))
    assert [block.error for block in decoded] == [False, False, True, False]
    assert decoded[3] == pcs.idle_block()


# frames and records
def test_frame_terminates():
    rng = random.Random(9)
    for words in range(0, 12):
        frame = fc.Frame(fc.Header(r_ctl=0x06, type=0x28), rng.randbytes(4 * words))
        blocks = frame.blocks()
        assert blocks[-1].block_type == pcs.TYPE_TERMINATE[7 if words % 2 == 0 else 3]
        framer = fc.Framer()
        for index, block in enumerate(blocks):
            framer.push(block, 100 + index)
        record = framer.records[0]
        assert record.crc_error == 0 and record.frame_words == 7 + words
        assert record.duration == len(blocks) - 1
        assert record.nvme_iu == 1 and record.nvme_opcode == (frame.payload[0] if words else 0)


def test_framer_errors():
    rng = random.Random(10)
    header = fc.Header(r_ctl=0x01, d_id=0x123456, s_id=0x654321, type=0x08, ox_id=0x1234)
    cases = [(fc.Frame(header, rng.randbytes(8), bad_crc=True), 1, 0),
             (fc.Frame(header, rng.randbytes(8), eof=0x77), 1, 2),
             (fc.Frame(header, rng.randbytes(8), eof=0x49), 0, 2)]
    for frame, crc_error, eof_kind in cases:
        framer = fc.Framer()
        for block in frame.blocks():
            framer.push(block, 0)
        assert (framer.records[0].crc_error, framer.records[0].eof_kind) == (crc_error, eof_kind)

    # abort by idle after the start block: missing header bytes read as zero
    framer = fc.Framer()
    framer.push(fc.Frame(header, b"").blocks()[0], 10)
    framer.push(pcs.idle_block(), 11)
    record = framer.records[0]
    assert (record.eof_kind, record.crc_error, record.frame_words) == (2, 1, 1)
    assert record.d_id == 0x123456 and record.s_id == 0x650000 and record.ox_id == 0

    # unknown SOF: one error, nothing up to the next start
    framer = fc.Framer()
    blocks = fc.Frame(header, b"").blocks()
    framer.push(pcs.Block(True, (blocks[0].payload & ~0xFF00) | 0x9900), 0)
    for block in blocks[1:]:
        framer.push(block, 0)
    assert framer.records == [] and framer.block_errors == 1


def test_framer_short_content():
    # a content under header and CRC is a CRC error even when its last four bytes are its CRC,
    # and a content that is not whole words is one whatever terminate block ends it
    header = fc.Header(r_ctl=0x06, d_id=0x123456, s_id=0x654321, type=0x28, ox_id=0x1234).to_bytes()
    for length in (8, 12, 16, 20, 24, 28):
        head = header[:length - 4]
        content = head + fc.crc32(head).to_bytes(4, "little")
        body = content + bytes([0x42])
        blocks = [pcs.control_block(pcs.TYPE_START, bytes([0x2E]) + body[:6])]
        rest = body[6:]
        blocks += [pcs.data_block(rest[8 * i:8 * i + 8]) for i in range(len(rest) // 8)]
        tail = rest[8 * (len(rest) // 8):]
        blocks.append(pcs.control_block(pcs.TYPE_TERMINATE[len(tail)], tail))
        framer = fc.Framer()
        for block in blocks:
            framer.push(block, 0)
        record = framer.records[0]
        assert record.crc_error == int(length < 28) and record.frame_words == length // 4
        assert record.eof_kind == 0 and record.nvme_opcode == 0
    for terminate in range(8):
        framer = fc.Framer()
        framer.push(pcs.control_block(pcs.TYPE_START, bytes([0x36]) + header[:6]), 0)
        framer.push(pcs.data_block(header[6:14]), 1)
        framer.push(pcs.control_block(pcs.TYPE_TERMINATE[terminate], bytes(range(terminate))), 2)
        assert len(framer.records) == 1 and framer.records[0].crc_error == 1
    framer = fc.Framer()
    for terminate in range(8):
        framer.push(pcs.control_block(pcs.TYPE_TERMINATE[terminate], bytes(terminate)), terminate)
    assert framer.records == [] and framer.block_errors == 0


def test_framer_eof_in_header():
    # the EOF code is never a header byte: bytes from its position on read zero
    header = bytes(range(0x81, 0x81 + fc.HEADER_BYTES))
    for length in range(5, fc.HEADER_BYTES + 1):
        body = header[:length] + bytes([0x42])
        blocks = [pcs.control_block(pcs.TYPE_START, bytes([0x2E]) + body[:6])]
        rest = body[6:]
        blocks += [pcs.data_block(rest[8 * i:8 * i + 8]) for i in range(len(rest) // 8)]
        tail = rest[8 * (len(rest) // 8):]
        blocks.append(pcs.control_block(pcs.TYPE_TERMINATE[len(tail)], tail))
        framer = fc.Framer()
        for block in blocks:
            framer.push(block, 0)
        record = framer.records[0]
        carried = fc.Header.from_bytes(header[:length] + bytes(fc.HEADER_BYTES - length))
        assert (record.r_ctl, record.d_id, record.s_id, record.type, record.f_ctl, record.seq_id, record.ox_id,
                record.rx_id) == (carried.r_ctl, carried.d_id, carried.s_id, carried.type, carried.f_ctl,
                                  carried.seq_id, carried.ox_id, carried.rx_id)
        assert record.crc_error == 1 and record.eof_kind == 0 and record.frame_words == length // 4
        if length == 5:
            assert len(blocks) == 2 and blocks[1].block_type == pcs.TYPE_TERMINATE[0]
            assert record.s_id == 0


def test_record_layout():
    record = fc.Record(timestamp=0x1122334455667788, d_id=0xABCDEF, s_id=0x123456, r_ctl=0x06, type=0x28,
                       ox_id=0xBEEF, rx_id=0xCAFE, f_ctl=0x290000, seq_id=0x5A, duration=4095,
                       frame_words=535, crc_error=1, fec_uncorrectable=1, sof_kind=3, eof_kind=2,
                       nvme_iu=1, nvme_opcode=0x81, lane=3, track=3, evicted=1, latency=(1 << 21) - 1)
    value = record.pack()
    assert value & ((1 << 64) - 1) == 0x1122334455667788
    assert (value >> 64) & 0xFFFFFF == 0xABCDEF
    assert (value >> (64 + 48)) & 0xFF == 0x06
    assert (value >> (128 + 32)) & 0xFFFFFF == 0x290000
    assert (value >> (192 + 38)) & 3 == 3
    assert value >> (192 + 43) == (1 << 21) - 1
    assert fc.Record.unpack(value) == record
    assert len(record.to_hex()) == 64


# line and lock
def test_phy_patterns():
    for pattern in (lane.PhyPattern("smooth"), lane.PhyPattern("smooth", phase=17),
                    lane.PhyPattern("burst", phase=5)):
        valid = [pattern.valid(cycle) for cycle in range(5000)]
        assert sum(valid) == 3300
        assert all(sum(valid[start:start + 50]) <= 33 for start in range(len(valid) - 50))


def test_lock_emulation():
    for offset in (0, 1, 4):
        lines = idle_codewords_lines(offset, 2 * offset + 6)
        result = lane.LaneReceiver().run(lines)
        assert len(result.failed_candidates) == offset
        assert result.failed_candidates == [k * (2 * lane.CODEWORD_BITS + 1) for k in range(offset)]
        assert result.locks[0][0] == offset + 2 * offset * lane.CODEWORD_BITS
        assert result.codewords[0].start_bit == offset + (2 * offset + 2) * lane.CODEWORD_BITS
        assert result.stats["lock_losses"] == 0


def test_loss_of_lock():
    rng = random.Random(11)
    bad = {6 + k: [(position, rng.randrange(1, 1024)) for position in rng.sample(range(rs.K, rs.N), 8)]
           for k in range(3)}
    bad[5] = [(5, 1)]
    lines = idle_codewords_lines(2, 16, errors=bad)
    result = lane.LaneReceiver(relock_gap=1).run(lines)
    assert result.stats["lock_losses"] == 1
    assert result.stats["cw_uncorrectable"] == 3
    assert result.stats["cw_corrected"] == 0
    loss_bit = result.losses[0][0]
    assert loss_bit == 2 + 9 * lane.CODEWORD_BITS
    assert result.locks[1][0] == loss_bit + lane.CODEWORD_BITS
    assert len(result.failed_candidates) == 2


def test_two_uncorrectable_keep_lock():
    rng = random.Random(12)
    bad = {4 + k: [(position, rng.randrange(1, 1024)) for position in rng.sample(range(rs.K, rs.N), 8)]
           for k in (0, 1, 3, 4)}
    result = lane.LaneReceiver().run(idle_codewords_lines(0, 12, errors=bad))
    assert result.stats["lock_losses"] == 0 and result.stats["cw_uncorrectable"] == 4


def test_line_time():
    # one frame right after the dropped block of the first decoded codeword
    rng = random.Random(13)
    frame = fc.Frame(fc.Header(r_ctl=0x06, type=0x28), b"")
    blocks = [pcs.idle_block()] * (2 * lane.BLOCKS_66_PER_CODEWORD + 4) + frame.blocks()
    encoder = lane.LineEncoder(0, rng.getrandbits(58) | 1)
    stream, bits = encoder.encode(blocks, 5)
    pattern = lane.PhyPattern("burst")
    lines = lane.phy_lines(stream, bits, pattern)
    cycles = pattern.word_cycles(1000)
    record = lane.LaneReceiver().run(lines).records[0]
    end_bit = 2 * lane.CODEWORD_BITS + 2 * pcs.BLOCK_BITS - 1
    assert record.timestamp == cycles[end_bit // 40] + 3
    assert record.duration == 3
    released = lane.LaneReceiver(released=True).run(lines).records[0]
    end_bit = 2 * lane.CODEWORD_BITS + lane.ring_word_end(2 * pcs.BLOCK_BITS - 1)
    assert released.timestamp == cycles[end_bit // 40] + 3


def burst_gap(cycles, word):
    # word is the last of a burst
    return cycles[word + 1] - cycles[word] == 18


def test_line_time_before_burst_idle():
    # Codeword 3 starts on the 27th valid word of a burst, so its first 257b block ends in word 6, the
    # burst's last, and the ring word that completes the block ends in word 7, 18 cycles later. A
    # frame starts in the last 257b block of codeword 2 and is aborted by an idle in block 0 of 3.
    rng = random.Random(14)
    start_word = 3 * 132
    phase = next(phase for phase in range(lane.PATTERN_PERIOD)
                 if burst_gap(lane.PhyPattern("burst", phase=phase).word_cycles(start_word + 8), start_word + 6))
    pattern = lane.PhyPattern("burst", phase=phase)
    cycles = pattern.word_cycles(8 * 132)
    frame = fc.Frame(fc.Header(r_ctl=0x06, type=0x28), b"")
    blocks = [pcs.idle_block()] * (3 * lane.BLOCKS_66_PER_CODEWORD - 2) + frame.blocks()[:2] + [pcs.idle_block()]
    lines = lane.phy_lines(*lane.LineEncoder(0, rng.getrandbits(58) | 1).encode(blocks, 6), pattern)
    start_stamp = cycles[(2 * lane.CODEWORD_BITS + 20 * pcs.BLOCK_BITS - 1) // 40] + 2
    mended = lane.LaneReceiver().run(lines).records
    released = lane.LaneReceiver(released=True).run(lines).records
    assert len(mended) == len(released) == 1 and mended[0].eof_kind == fc.EOF_ABORT
    assert mended[0].timestamp == cycles[start_word + 6]
    assert mended[0].duration == cycles[start_word + 6] - start_stamp
    assert released[0].timestamp == cycles[start_word + 6] + 18


# late error lists and long pauses
SMOOTH_CYCLES = lane.PhyPattern("smooth").word_cycles(40 * 132)


def paused_lines(blocks, count, pauses, errors=None, seed=21):
    # codeword c occupies PMA words 132c to 132c + 131, since the stream starts on a boundary
    encoder = lane.LineEncoder(0, random.Random(seed).getrandbits(58) | 1)
    stream, bits = encoder.encode(blocks, count, errors or {})
    return lane.phy_lines(stream, bits, lane.PausedPattern("smooth", pauses))


def pause_before_word(word, cycles):
    return (SMOOTH_CYCLES[word - 1] + 1, cycles)


def codeword_info(result, codeword):
    return next(info for info in result.codewords if info.start_bit == codeword * lane.CODEWORD_BITS)


def frame_in_codeword(codeword, first_block, words, rng):
    # blocks of idles up to the frame, and the frame
    frame = fc.Frame(fc.Header(r_ctl=0x01, type=0x28, s_id=0x010203, d_id=0x040506,
                               parameter=rng.getrandbits(32)), rng.randbytes(4 * words), eof=0x46)
    return [pcs.idle_block()] * (codeword * lane.BLOCKS_66_PER_CODEWORD + first_block) + frame.blocks()


def test_ring_timing():
    for pattern in (lane.PhyPattern("smooth", phase=9), lane.PhyPattern("burst", phase=21)):
        cycles = pattern.word_cycles(8 * 132)
        timing = lane.RingTiming(cycles)
        previous = None
        for codeword in range(7):
            writes = timing.codeword(codeword * lane.CODEWORD_BITS, (codeword + 1) * lane.CODEWORD_BITS)
            assert (writes[-1] - writes[0] <= lane.READ_DELAY - lane.LIST_DELAY - 1) == (not lane.list_is_late(writes))
            assert codeword == 0 or writes[-1] - writes[0] <= 199
            for k, write in enumerate(writes):
                last_bit = codeword * lane.CODEWORD_BITS + lane.RING_WORD_BITS * (k + 1) - 1
                assert write >= cycles[last_bit // lane.WORD_BITS] + lane.WRITE_LAG
                assert previous is None or write >= previous + 2
                previous = write


def test_late_list_edges():
    # The list one cycle before the read of word 0 is in time; in that cycle or later it is late.
    errors = {6: [(rs.K + 1, 0x155), (rs.K + 5, 0x2AA), (rs.N - 1, 0x001)]}
    spans = {}
    for cycles in range(0, 30):
        pauses = [pause_before_word(6 * 132 + 66, cycles)] if cycles else []
        result = lane.LaneReceiver().run(paused_lines([], 14, pauses, errors))
        info = codeword_info(result, 6)
        spans.setdefault(info.last_write - info.first_write, (cycles, info, result.stats))
    base = lane.READ_DELAY - lane.LIST_DELAY
    for offset in (-1, 0, 1):
        cycles, info, stats = spans[base + offset]
        arrival = info.last_write + lane.LIST_DELAY
        read = info.first_write + lane.READ_DELAY
        assert arrival - read == offset, (cycles, arrival, read)
        assert info.late == (offset >= 0) and info.ok and info.corrected == 3
        assert stats["cw_corrected"] == (1 if offset < 0 else 0)
        assert stats["cw_uncorrectable"] == (0 if offset < 0 else 1)
        assert stats["symbols_corrected"] == (3 if offset < 0 else 0)
        assert stats["lock_losses"] == 0


def test_late_codeword_released_uncorrected():
    rng = random.Random(22)
    blocks = frame_in_codeword(6, 16, 60, rng)
    # two payload symbols of the frame, which lie in 257b block 6, and one parity symbol
    errors = {6: [(160, 0x0F0), (170, 0x00F), (rs.N - 2, 0x3FF)]}
    for codeword in range(7, 12):
        errors[codeword] = [(position, rng.randrange(1, 1024)) for position in rng.sample(range(rs.N), codeword - 5)]
    clean = lane.LaneReceiver().run(paused_lines(blocks, 14, [], errors))
    late = lane.LaneReceiver().run(paused_lines(blocks, 14, [pause_before_word(6 * 132 + 100, 100)], errors))
    assert not codeword_info(clean, 6).late and codeword_info(late, 6).late
    assert len(clean.records) == len(late.records) == 1
    good, bad = clean.records[0], late.records[0]
    assert (good.crc_error, good.fec_uncorrectable) == (0, 0)
    assert (bad.crc_error, bad.fec_uncorrectable) == (1, 1)
    assert bad.frame_words == good.frame_words and bad.s_id == good.s_id
    assert clean.stats["cw_corrected"] == 6 and clean.stats["cw_uncorrectable"] == 0
    assert late.stats["cw_corrected"] == 5 and late.stats["cw_uncorrectable"] == 1
    assert late.stats["symbols_corrected"] == clean.stats["symbols_corrected"] - 3


def test_late_list_lock_verdict():
    # A late codeword adds its decoder's own verdict to the lock count.
    rng = random.Random(23)

    def parity_errors():
        return [(position, rng.randrange(1, 1024)) for position in rng.sample(range(rs.K, rs.N), 8)]

    pause = [pause_before_word(6 * 132 + 66, 50)]
    good_late = lane.LaneReceiver().run(paused_lines([], 14, pause, {4: parity_errors(), 5: parity_errors(),
                                                                     7: parity_errors()}))
    assert codeword_info(good_late, 6).late
    assert good_late.stats["cw_uncorrectable"] == 4 and good_late.stats["lock_losses"] == 0
    bad_late = lane.LaneReceiver().run(paused_lines([], 14, pause, {4: parity_errors(), 5: parity_errors(),
                                                                    6: parity_errors()}))
    assert bad_late.stats["lock_losses"] == 1 and codeword_info(bad_late, 6).loses_lock


def test_burst_resume_after_pause_between_codewords():
    # The gearbox empties during a pause, and a burst that resumes mid-way writes the next codeword's
    # first word at once but its last one behind a queue, so that codeword's list can be late.
    pattern = lane.PhyPattern("burst", phase=20)
    first_word = 8 * 132
    pause = [(pattern.word_cycles(first_word)[-1] + 1, 20)]
    encoder = lane.LineEncoder(0, random.Random(26).getrandbits(58) | 1)
    stream, bits = encoder.encode([], 14, {8: [(rs.K + 3, 0x0A5)]})
    lines = lane.phy_lines(stream, bits, lane.PausedPattern("burst", pause, phase=20))
    result = lane.LaneReceiver().run(lines)
    info = codeword_info(result, 8)
    assert info.first_cycle >= pause[0][0] + 20
    assert info.late and info.last_write - info.first_write > 204
    assert [codeword_info(result, k).late for k in range(2, 14)].count(True) == 1
    assert result.stats["cw_uncorrectable"] == 1 and result.stats["cw_corrected"] == 0


def test_descrambler_restart():
    # A frame crosses the pause in codeword 6. A second frame starts in the first 257b block of 7 and ends later.
    rng = random.Random(24)
    blocks = frame_in_codeword(6, 20, 80, rng)
    blocks += [pcs.idle_block()] * (7 * lane.BLOCKS_66_PER_CODEWORD + 2 - len(blocks))
    blocks += fc.Frame(fc.Header(r_ctl=0x06, type=0x28, ox_id=0x0777), rng.randbytes(80), eof=0x46).blocks()
    start = 6 * 132 + 60
    for cycles, restarts, released in ((200, False, False), (300, False, False), (400, True, False),
                                       (300, True, True)):
        result = lane.LaneReceiver(released=released).run(paused_lines(blocks, 12, [pause_before_word(start, cycles)]))
        info = codeword_info(result, 6)
        assert info.late
        if not restarts:
            assert info.blocks_taken == lane.BLOCKS_PER_CODEWORD and len(result.records) == 2
            assert [record.ox_id for record in result.records] == [0xFFFF, 0x0777]
            continue

        # 257b blocks whose last ring word comes after the pause are lost, then the first block of 7
        taken = [n for n in range(lane.BLOCKS_PER_CODEWORD)
                 if SMOOTH_CYCLES[6 * 132 + lane.ring_word_end(pcs.BLOCK_BITS * (n + 1) - 1) // lane.WORD_BITS]
                 < SMOOTH_CYCLES[start]]
        assert info.blocks_taken == len(taken)

        # The cut frame takes the second frame's data blocks and ends at its EOF code, as one record.
        assert len(result.records) == 1
        record = result.records[0]
        assert record.ox_id == 0xFFFF and record.s_id == 0x010203
        assert record.crc_error == 1 and record.fec_uncorrectable == 1 and record.eof_kind == 1


def test_loss_releases_codewords_in_flight():
    rng = random.Random(25)
    bad = {4 + k: [(position, rng.randrange(1, 1024)) for position in rng.sample(range(rs.K, rs.N), 8)]
           for k in range(3)}
    bad[7] = [(9, 0x100)]
    plain = lane.LaneReceiver().run(paused_lines([], 16, [], bad))
    paused = lane.LaneReceiver().run(paused_lines([], 16, [pause_before_word(7 * 132 + 66, 100)], bad))

    # Without a pause, codewords 7 and 8 began before the third list. With one in 7, 8 has not.
    assert [info.start_bit // lane.CODEWORD_BITS for info in plain.codewords if not info.counted] == [7, 8]
    assert plain.locks[1][0] == 9 * lane.CODEWORD_BITS
    assert plain.stats["cw_corrected"] == 1 and plain.stats["cw_uncorrectable"] == 3
    assert [info.start_bit // lane.CODEWORD_BITS for info in paused.codewords if not info.counted] == [7]
    assert codeword_info(paused, 7).late
    assert paused.locks[1][0] == 8 * lane.CODEWORD_BITS
    assert paused.stats["cw_corrected"] == 0 and paused.stats["cw_uncorrectable"] == 4
    assert paused.stats["lock_losses"] == 1


def test_lag_bound_under_pattern():
    # Without a pause no 257b block's lag exceeds the hold, on either pattern at any phase
    worst = {}
    for kind in ("smooth", "burst"):
        for phase in range(lane.PATTERN_PERIOD):
            cycles = lane.PhyPattern(kind, phase).word_cycles(7 * 132)
            timing = lane.RingTiming(cycles)
            for codeword in range(6):
                writes = timing.codeword(codeword * lane.CODEWORD_BITS, (codeword + 1) * lane.CODEWORD_BITS)
                for n in range(lane.BLOCKS_PER_CODEWORD):
                    end = pcs.BLOCK_BITS * n + pcs.BLOCK_BITS - 1
                    lag = writes[end // lane.RING_WORD_BITS] - cycles[(codeword * lane.CODEWORD_BITS + end) // 40]
                    worst[kind] = max(worst.get(kind, 0), lag)
    assert max(worst.values()) <= lane.LAG_HOLD, worst


def test_lag_hold():
    # The first 257b block of codeword 6 ends in its PMA word 6, and the ring word with that block's
    # last bit ends in word 7. A pause between the two makes the lag longer than the hold, and the
    # block's stamps follow line time by the excess. Frame A ends in block 3 of that 257b block, and
    # frame B starts there and ends in block 2 of the next one, so its duration loses the excess.
    word = 6 * 132 + 6
    first = 6 * lane.BLOCKS_66_PER_CODEWORD
    frame_a = fc.Frame(fc.Header(r_ctl=0x06, type=0x28, ox_id=0x0A), b"")
    frame_b = fc.Frame(fc.Header(r_ctl=0x06, type=0x28, ox_id=0x0B), b"")
    ending = [pcs.idle_block()] * first + frame_a.blocks()
    starting = [pcs.idle_block()] * (first + 3) + frame_b.blocks()
    assert len(frame_a.blocks()) == len(frame_b.blocks()) == 4
    lags = []
    for length in (20, 34, 70):
        pauses = [pause_before_word(word + 1, length)]
        cycles = lane.PausedPattern("smooth", pauses).word_cycles(word + 8)
        line_time = cycles[word]
        assert line_time == SMOOTH_CYCLES[word]

        # the gearbox is empty after the pause, so the ring word leaves two cycles after word 7
        lag = cycles[word + 1] + lane.WRITE_LAG - line_time
        delay = lag - lane.LAG_HOLD
        lags.append(lag)

        # frame A ends in the paused 257b block
        lines = paused_lines(ending, 10, pauses)
        result = lane.LaneReceiver().run(lines)
        info = codeword_info(result, 6)
        assert info.first_write + 2 * 7 < info.last_write and len(result.records) == 1
        record = result.records[0]
        assert record.ox_id == 0x0A and record.fec_uncorrectable == int(info.late)
        assert record.timestamp == line_time + 3 + delay, (length, record.timestamp, line_time, lag)
        assert record.duration == 3
        released = lane.LaneReceiver(released=True).run(lines).records[0]
        assert released.timestamp == cycles[word + 1] + 3

        # frame B starts in it and ends in the next 257b block, whose last bit is in word 12
        record = lane.LaneReceiver().run(paused_lines(starting, 10, pauses)).records[0]
        assert record.ox_id == 0x0B
        assert record.timestamp == cycles[word + 6] + 2
        assert record.duration == cycles[word + 6] + 2 - (line_time + 3 + delay)

    # above the hold, above 32 and above 64, the last two beyond a 5-bit count
    assert lane.LAG_HOLD < lags[0] < 32 < lags[1] < 64 < lags[2], lags


# merge and tracker
def test_merge_order():
    lanes = [[fc.Record(timestamp=t) for t in stamps] for stamps in ([10, 20, 30], [10, 11], [], [9, 20])]
    merged = merge.merge(lanes)
    assert [(record.timestamp, record.lane) for record in merged] == [
        (9, 3), (10, 0), (10, 1), (11, 1), (20, 0), (20, 3), (30, 0)]


def frame_record(stamp, f_ctl, ox_id=0x10, s_id=0xA, d_id=0xB, lane_index=0, **extra):
    return fc.Record(timestamp=stamp, f_ctl=f_ctl, ox_id=ox_id, s_id=s_id, d_id=d_id, lane=lane_index, **extra)


OPEN = fc.F_CTL_FIRST_SEQUENCE | fc.F_CTL_END_SEQUENCE
CLOSE = fc.F_CTL_EXCHANGE_CONTEXT | fc.F_CTL_LAST_SEQUENCE | fc.F_CTL_END_SEQUENCE
SINGLE = fc.F_CTL_FIRST_SEQUENCE | fc.F_CTL_LAST_SEQUENCE | fc.F_CTL_END_SEQUENCE
RESPONDER_DATA = fc.F_CTL_EXCHANGE_CONTEXT


def outcome(table, record):
    result = table.lookup(record)
    return result.track, result.evicted, result.latency


def test_tracker_actions():
    table = tracker.Tracker()
    assert outcome(table, frame_record(100, OPEN)) == (1, 0, 0)
    assert outcome(table, frame_record(105, RESPONDER_DATA, s_id=0xB, d_id=0xA, lane_index=1)) == (2, 0, 0)
    assert outcome(table, frame_record(107, 0)) == (2, 0, 0)
    assert outcome(table, frame_record(110, OPEN)) == (1, 0, 0)
    assert outcome(table, frame_record(150, CLOSE, s_id=0xB, d_id=0xA, lane_index=1)) == (3, 0, 40)
    assert outcome(table, frame_record(160, CLOSE, s_id=0xB, d_id=0xA, lane_index=1)) == (0, 0, 0)
    assert outcome(table, frame_record(161, 0)) == (0, 0, 0)
    assert outcome(table, frame_record(170, SINGLE)) == (3, 0, 0)
    assert outcome(table, frame_record(180, OPEN, ox_id=0x20)) == (1, 0, 0)
    assert outcome(table, frame_record(190, SINGLE, ox_id=0x20)) == (3, 0, 0)
    assert table.occupancy() == 0

    # untrackable frames change nothing
    assert outcome(table, frame_record(200, OPEN, crc_error=1)) == (0, 0, 0)
    assert outcome(table, frame_record(201, OPEN, fec_uncorrectable=1)) == (0, 0, 0)
    assert table.occupancy() == 0
    disabled = tracker.Tracker(track_enable=False)
    assert outcome(disabled, frame_record(202, OPEN)) == (0, 0, 0)

    # link 1 is another exchange
    assert outcome(table, frame_record(210, OPEN, ox_id=0x30)) == (1, 0, 0)
    assert outcome(table, frame_record(211, CLOSE, ox_id=0x30, s_id=0xB, d_id=0xA, lane_index=3)) == (0, 0, 0)
    assert outcome(table, frame_record(212, CLOSE, ox_id=0x30, s_id=0xB, d_id=0xA, lane_index=1)) == (3, 0, 2)

    # latency saturates and wraps in 48 bits
    assert outcome(table, frame_record((1 << 48) - 5, OPEN, ox_id=0x40)) == (1, 0, 0)
    assert outcome(table, frame_record(1 << 48, CLOSE, ox_id=0x40, s_id=0xB, d_id=0xA)) == (3, 0, 5)
    assert outcome(table, frame_record(1000, OPEN, ox_id=0x41)) == (1, 0, 0)
    assert outcome(table, frame_record(1000 + (1 << 22), CLOSE, ox_id=0x41, s_id=0xB, d_id=0xA)) == (
        3, 0, (1 << 21) - 1)


def test_tracker_reopen_after_bad_response():
    # a response with a CRC error leaves the entry, and the next command on the key opens it again
    table = tracker.Tracker()
    assert outcome(table, frame_record(100, OPEN, ox_id=0x90)) == (1, 0, 0)
    assert outcome(table, frame_record(104, CLOSE, ox_id=0x90, s_id=0xB, d_id=0xA, lane_index=1, crc_error=1)) == (
        0, 0, 0)
    assert table.occupancy() == 1
    assert outcome(table, frame_record(120, OPEN, ox_id=0x90)) == (1, 0, 0)
    assert table.occupancy() == 1 and table.counters["evictions"] == 0
    assert outcome(table, frame_record(133, CLOSE, ox_id=0x90, s_id=0xB, d_id=0xA, lane_index=1)) == (3, 0, 13)
    assert table.occupancy() == 0


def test_record_write_port():
    # Every frame yields a record, also one that closes while the record before it is written.
    # Releases 1.0 to 1.2 drop it and count it.
    import gen_cases
    with tempfile.TemporaryDirectory() as folder:
        summary = gen_cases.case_lane_close(folder)
        records = [fc.Record.unpack(value) for value in read_hex(os.path.join(folder, "lane_close", "records.hex"))]
        gen_cases.RELEASED = True
        try:
            released = gen_cases.case_lane_close(folder)
        finally:
            gen_cases.RELEASED = False
    assert summary["stats"]["records_dropped"] == 0 and summary["stats"]["frames"] == summary["records"] == 66
    stamps = [record.timestamp for record in records]
    assert min(later - earlier for earlier, later in zip(stamps, stamps[1:])) == 2
    assert released["stats"]["records_dropped"] == 21 and released["records"] == 45
    assert released["stats"]["frames"] == summary["stats"]["frames"]


def test_pause_between_codewords_keeps_stream():
    # A pause under 255 cycles after the last PMA word of codeword 6 keeps the descrambler's stream,
    # so a frame in the first 257b block of codeword 7 is recorded, and only a gap of more than 320
    # cycles restarts it. Releases 1.0 to 1.2 count the gap from the last message word and restart
    # from 250 cycles on the smooth pattern.
    rng = random.Random(27)
    blocks = frame_in_codeword(7, 0, 0, rng)
    for cycles in (250, 252, 254, 300, 330):
        lines = paused_lines(blocks, 12, [pause_before_word(7 * 132, cycles)])
        mended = lane.LaneReceiver().run(lines)
        released = lane.LaneReceiver(released=True).run(lines)
        assert len(mended.records) == (1 if cycles < 320 else 0), cycles
        assert len(released.records) == 0, cycles
        assert not codeword_info(mended, 7).late



def test_stitched_burst_places():
    # Pauses between codewords, with the burst pattern running on, put each codeword on its own burst
    # word, keep 33 valid words in any 50 cycles and valid low under 255 cycles, and make no list late
    import gen_cases
    places = (2, 16, 7, 14, 8)
    pattern = gen_cases.StitchedPattern(2)
    gen_cases.stitch_pauses(pattern, 4, places)
    cycles = pattern.word_cycles(12 * 132)
    for index, place in enumerate(places):
        assert pattern.burst_place(cycles[(4 + index) * 132]) == place
    valid = [pattern.valid(cycle) for cycle in range(cycles[-1] + 1)]
    assert all(sum(valid[start:start + 50]) <= 33 for start in range(len(valid) - 50))
    assert max(later - earlier - 1 for earlier, later in zip(cycles, cycles[1:])) < 255
    lines = lane.phy_lines(*lane.LineEncoder(0, 5).encode([pcs.idle_block()] * 12 * 80, 12), pattern)
    result = lane.LaneReceiver().run(lines)
    assert result.stats["cw_uncorrectable"] == 0 and not any(info.late for info in result.codewords)


def test_lone_start_block_closes():
    # A start block aborts the open frame and the next block ends its own frame, so two records close
    # on consecutive blocks, the second with the start block's six bytes alone
    rng = random.Random(31)
    frame = fc.Frame(fc.Header(r_ctl=0x06, type=0x28, f_ctl=0x290000, seq_id=7, ox_id=0x1234, rx_id=0x5678),
                     rng.randbytes(16))
    lone = fc.Frame(fc.Header(r_ctl=0x01, d_id=0x0A0B0C, type=0x28), b"", sof=0x36)
    framer = fc.Framer()
    for stamp, block in enumerate(frame.blocks()[:3] + lone.blocks()[:1] + [pcs.idle_block()]):
        framer.push(block, stamp)
    first, second = framer.records
    assert (first.timestamp, first.eof_kind, first.ox_id, first.seq_id) == (3, fc.EOF_ABORT, 0x1234, 7)
    assert (second.timestamp, second.duration, second.eof_kind, second.d_id) == (4, 1, fc.EOF_ABORT, 0x0A0B0C)
    assert second.ox_id == 0 and second.frame_words == 1

def test_tracker_eviction():
    table = tracker.Tracker()
    key = tracker.exchange_key(frame_record(0, OPEN, ox_id=0x005))
    target_set = tracker.set_index(key)
    oxes = [0x005 + 0x200 * k for k in range(7)]
    assert all(tracker.set_index(tracker.exchange_key(frame_record(0, OPEN, ox_id=ox))) == target_set for ox in oxes)

    # two entries on one stamp: the lower way goes first
    assert outcome(table, frame_record(50, OPEN, ox_id=oxes[0])) == (1, 0, 0)
    assert outcome(table, frame_record(50, OPEN, ox_id=oxes[1], lane_index=1)) == (1, 0, 0)
    assert outcome(table, frame_record(60, OPEN, ox_id=oxes[2])) == (1, 0, 0)
    assert outcome(table, frame_record(40, OPEN, ox_id=oxes[3])) == (1, 0, 0)
    assert outcome(table, frame_record(70, OPEN, ox_id=oxes[4], crc_error=1)) == (0, 0, 0)
    assert outcome(table, frame_record(80, OPEN, ox_id=oxes[4])) == (1, 1, 0)
    assert [entry.key[3] for entry in table.table[target_set]] == [oxes[0], oxes[1], oxes[2], oxes[4]]
    assert outcome(table, frame_record(90, OPEN, ox_id=oxes[5])) == (1, 1, 0)
    assert outcome(table, frame_record(95, OPEN, ox_id=oxes[6])) == (1, 1, 0)
    assert [entry.key[3] for entry in table.table[target_set]] == [oxes[5], oxes[6], oxes[2], oxes[4]]
    assert table.counters["evictions"] == 3


def test_set_index():
    key = (1, 0x0A0100, 0x0B0200, 0x1234)
    assert tracker.set_index(key) == (0x1234 ^ 0x0A0100 ^ 0x0B0200 ^ 1) & 0x1FF
    responder = frame_record(0, RESPONDER_DATA, s_id=0xB, d_id=0xA, lane_index=2)
    assert tracker.exchange_key(responder) == (1, 0xA, 0xB, 0x10)


# committed cases
def test_cases_match_generator():
    import gen_cases
    if not os.path.isdir(CASES):
        raise AssertionError(f"{CASES} is missing; run gen_cases.py --out tests/cases")
    with tempfile.TemporaryDirectory() as folder:
        for name in ("lane_burst", "lane_blocks", "lane_short", "lane_close", "lane_pause", "lane_pause_long",
                     "lane_stamp_burst", "lane_pause_gap", "lane_close_burst", "lane_pause_lag", "top_tracker"):
            gen_cases.CASES[name](folder)
            committed = os.path.join(CASES, name)
            generated = os.path.join(folder, name)
            files = sorted(os.listdir(generated))
            assert files == sorted(os.listdir(committed)), f"{name}: file list differs"
            match, mismatch, errors = filecmp.cmpfiles(generated, committed, files, shallow=False)
            assert not mismatch and not errors, f"{name}: {mismatch + errors} differ from the generator"


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def read_phy(path):
    return [((value >> lane.WORD_BITS) & 1, value & lane.WORD_MASK) for value in read_hex(path)]


def test_case_files_reproduce():
    from betio import top
    folder = os.path.join(CASES, "lane_basic")
    result = lane.LaneReceiver().run(read_phy(os.path.join(folder, "phy.hex")))
    assert [record.pack() for record in result.records] == read_hex(os.path.join(folder, "records.hex"))
    assert [result.stats[name] for name in lane.STAT_NAMES] == read_hex(os.path.join(folder, "stats.hex"))

    folder = os.path.join(CASES, "top_tracker")
    lines = [read_phy(os.path.join(folder, f"phy{index}.hex")) for index in range(4)]
    assert len({len(lane_lines) for lane_lines in lines}) == 1
    result = top.run_top(lines)
    assert [record.pack() for record in result.records] == read_hex(os.path.join(folder, "records.hex"))


def main():
    tests = [(name, value) for name, value in globals().items() if name.startswith("test_") and callable(value)]
    failures = 0
    for name, test in tests:
        try:
            test()
        except Exception as error:  # report every failure, then exit nonzero
            failures += 1
            print(f"FAIL {name}: {type(error).__name__}: {error}", flush=True)
        else:
            print(f"pass {name}", flush=True)
    print(f"{len(tests) - failures} of {len(tests)} tests passed", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
