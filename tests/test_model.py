import random
import sys
import zlib
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import lanark_atx_model as atx


# independent gf(2^8) arithmetic for the syndrome check

def slow_mul(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a <<= 1
        if a & 0x100:
            a ^= 0x11D
        b >>= 1
    return product


ROOT_TABLES = []
_root = 1
for _ in range(16):
    ROOT_TABLES.append([slow_mul(value, _root) for value in range(256)])
    _root = slow_mul(_root, 2)


def syndromes(codeword_words):
    symbols = atx.word_bytes(codeword_words)
    result = []
    for table in ROOT_TABLES:
        value = 0
        for symbol in symbols:
            value = table[value] ^ symbol
        result.append(value)
    return result


def random_words(rng, count):
    return [rng.randrange(0x10000) for _ in range(count)]


def opened_model(**options):
    model = atx.Model(**options)
    model.null_last_beats()
    return model


def enable_lane(model, lane, line_length, frame_lines=1, data_type=0x2B):
    base = 0x100 + 0x20 * lane
    model.write(base + 1, line_length)
    model.write(base + 3, data_type)
    model.write(base + 4, frame_lines)
    model.write(base + 0, 1)


def send_lines(model, lane, count, line_length, rng):
    lines = [random_words(rng, line_length) for _ in range(count)]
    for line in lines:
        model.send_words(lane, line)
    return lines


def seqs(packets):
    return [words[0] & 0xFF for words in packets]


# known answers

def test_crc32_known_answer():
    assert atx.crc32_bytes(b"123456789") == 0xCBF43926
    rng = random.Random(1)
    words = random_words(rng, 50)
    assert atx.crc32_words(words) == zlib.crc32(atx.word_bytes(words))


def test_crc16_known_answer():
    assert atx.crc16_bytes(b"123456789") == 0x29B1
    assert atx.crc16_frame(int.from_bytes(b"123456", "big")) == atx.crc16_bytes(b"123456")


def test_rs_syndromes_zero():
    rng = random.Random(2)
    for length in range(7, 119):
        message = random_words(rng, length)
        assert syndromes(message + atx.rs_parity(message)) == [0] * 16, length


def test_rs_single_symbol_error_detected():
    rng = random.Random(3)
    for length in (7, 60, 118):
        message = random_words(rng, length)
        codeword = message + atx.rs_parity(message)
        for _ in range(20):
            damaged = list(codeword)
            position = rng.randrange(len(damaged))
            damaged[position] ^= rng.randrange(1, 256) << rng.choice((0, 8))
            assert any(syndromes(damaged))


def test_syndrome_check_fails_on_wrong_parity():
    message = random_words(random.Random(4), 40)
    swapped = [(word >> 8) | (word & 0xFF) << 8 for word in atx.rs_parity(message)]
    assert any(syndromes(message + swapped))


def test_packet_format():
    payload = [0x1234, 0xABCD, 0x0001]
    packet = atx.build_packet(0x2B, 0x17, 5, 2, payload)
    assert packet[:4] == [0x2B17, 3, 5, 2]
    assert packet[4:7] == payload
    crc = zlib.crc32(atx.word_bytes(packet[:7]))
    assert packet[7:9] == [crc & 0xFFFF, crc >> 16]
    assert len(packet) == 3 + 6 + 8
    assert atx.rs_parity(packet[:9]) == packet[9:]


def test_up_frame_layout():
    nibbles = atx.up_frame(0x2, 0x15, 0xDEADBEEF)
    frame = atx.decode_frame(nibbles)
    assert len(nibbles) == 16
    assert frame >> 16 == 0x2015DEADBEEF
    assert frame & 0xFFFF == atx.crc16_bytes(bytes.fromhex("2015DEADBEEF"))


# lane data and packets

def test_odd_bytes_pad_and_lines_ignore_tlast():
    model = opened_model()
    enable_lane(model, 0, 4, frame_lines=3)
    model.beat(0, b"\x01\x02\x03", last=True)
    model.beat(0, b"\x04\x05\x06\x07\x08", last=False)
    model.beat(0, b"", 0, True)
    model.beat(0, b"\x09\x0a", last=True)
    assert model.packets(0) == [atx.build_packet(0x2B, 0, 0, 0, [0x0201, 0x0003, 0x0504, 0x0706])]
    assert model.lanes[0].current[0][4:] == [0x0008, 0x0A09]


def test_lines_frames_and_frame_count():
    rng = random.Random(5)
    model = opened_model()
    enable_lane(model, 2, 8, frame_lines=3, data_type=0x30)
    lines = send_lines(model, 2, 7, 8, rng)
    expected = [atx.build_packet(0x30, n, n // 3, n % 3, lines[n]) for n in range(7)]
    assert model.packets(2) == expected
    model.read(0x100 + 0x20 * 2 + 0x10)
    model.read(0x100 + 0x20 * 2 + 0x13)
    assert model.readback_pairs() == [(0x0150 << 16, 3), (0x0153 << 16, 7)]


def test_settings_applied_at_frame_start():
    rng = random.Random(6)
    model = opened_model()
    enable_lane(model, 1, 4, frame_lines=2)
    base = 0x120
    first = send_lines(model, 1, 1, 4, rng)[0]
    model.write(base + 1, 6)
    model.write(base + 3, 0x24)
    model.read(base + 0x09)
    second = send_lines(model, 1, 1, 4, rng)[0]
    third = send_lines(model, 1, 1, 6, rng)[0]
    model.read(base + 0x09)
    assert model.packets(1) == [
        atx.build_packet(0x2B, 0, 0, 0, first),
        atx.build_packet(0x2B, 1, 0, 1, second),
        atx.build_packet(0x24, 2, 1, 0, third),
    ]
    assert model.readback == [(base + 9) << 16, 4, (base + 9) << 16, 6]


def test_line_length_out_of_range_stores_112():
    model = opened_model()
    model.write(0x101, 0)
    model.read(0x101)
    model.write(0x101, 113)
    model.read(0x101)
    assert model.readback[1::2] == [112, 112]


def test_enable_applied_at_packet_boundary():
    rng = random.Random(7)
    model = opened_model()
    enable_lane(model, 3, 10)
    line = random_words(rng, 10)
    model.send_words(3, line[:4], last=False)
    model.write(0x160, 0)
    model.send_words(3, line[4:])
    send_lines(model, 3, 1, 10, rng)
    assert model.packets(3) == [atx.build_packet(0x2B, 0, 0, 0, line)]
    assert len(model.lanes[3].words) == 10


def test_control_packets_sent_while_disabled():
    model = opened_model()
    model.write(0x1000 + 0x40 * 4 + 9, 0x89ABCDEF)
    model.up_message(4, atx.MESSAGE_SHADOW_READ, 9)
    model.up_message(4, atx.MESSAGE_SHADOW_WRITE, 9, 0x00C0FFEE)
    model.read(0x1000 + 0x40 * 4 + 9)
    assert model.packets(4) == [atx.build_packet(0xF0, 0, 0, 0, [9, 0xCDEF, 0x89AB, 0])]
    assert model.readback == [(0x1109 << 16), 0x00C0FFEE]


# retransmission

def test_replay_oldest_entry_mid_row():
    rng = random.Random(8)
    model = opened_model(lut_depth=16)
    enable_lane(model, 5, 93)
    send_lines(model, 5, 13, 93, rng)
    originals = model.packets(5)
    lane = model.lanes[5]
    assert lane.table_seqs() == list(range(3, 13))
    assert lane.entries()[0][2] == 3 * 99 and (3 * 99) % 4 == 1
    model.request(5, 3)
    assert model.packets(5, ("replay",)) == originals[3:13]
    model.request(5, 2)
    miss = model.packets(5)[-1]
    assert miss == atx.build_packet(0xF1, 13, 0, 0, [2, 0, 0, 0])


def test_go_back_n_then_new_packets():
    rng = random.Random(9)
    model = opened_model()
    enable_lane(model, 0, 5)
    send_lines(model, 0, 6, 5, rng)
    model.request(0, 2)
    send_lines(model, 0, 1, 5, rng)
    sent = model.sent[0]
    assert [s.kind for s in sent] == ["video"] * 6 + ["replay"] * 4 + ["video"]
    assert seqs(model.packets(0)) == [0, 1, 2, 3, 4, 5, 2, 3, 4, 5, 6]
    assert model.packets(0)[6:10] == model.packets(0)[2:6]
    model.read(0x114)
    model.read(0x113)
    assert model.readback[1::2] == [1, 7]


def test_request_waits_for_packet_in_progress():
    rng = random.Random(10)
    model = opened_model()
    enable_lane(model, 0, 6)
    send_lines(model, 0, 2, 6, rng)
    line = random_words(rng, 6)
    model.send_words(0, line[:3], last=False)
    model.request(0, 0)
    model.up_message(0, atx.MESSAGE_GPIO, 0, 0x5A)
    model.read(0x118)
    model.send_words(0, line[3:])
    assert seqs(model.packets(0)) == [0, 1, 2, 0, 1, 2]
    assert model.packets(0)[2] == atx.build_packet(0x2B, 2, 2, 0, line)
    model.read(0x118)
    assert model.readback[1::2] == [0, 0x5A]


def test_miss():
    rng = random.Random(11)
    model = opened_model()
    enable_lane(model, 6, 3)
    send_lines(model, 6, 2, 3, rng)
    model.request(6, 0x40)
    model.read(0x1D5)
    model.read(0x1D3)
    assert model.packets(6)[-1] == atx.build_packet(0xF1, 2, 0, 0, [0x40, 0, 0, 0])
    assert model.lanes[6].table_seqs() == [0, 1, 2]
    assert model.readback[1::2] == [1, 3]


def test_request_during_replay_restarts():
    rng = random.Random(12)
    model = opened_model(eager=False)
    enable_lane(model, 1, 4)
    send_lines(model, 1, 5, 4, rng)
    model.run(1)
    model.request(1, 1)
    model.step(1)
    model.step(1)
    model.read(0x131)
    model.request(1, 3)
    model.run(1)
    assert seqs(model.packets(1)) == [0, 1, 2, 3, 4, 1, 3, 4]
    assert model.readback[1] == 0b111


def test_second_request_waits_for_first_replay():
    rng = random.Random(14)
    model = opened_model(eager=False)
    enable_lane(model, 0, 4)
    send_lines(model, 0, 5, 4, rng)
    model.run(0)
    model.request(0, 1)
    model.request(0, 2)
    model.run(0)
    assert seqs(model.packets(0)) == [0, 1, 2, 3, 4, 1, 2, 3, 4]


def test_window_wrap_invalidates_oldest():
    rng = random.Random(13)
    model = opened_model(lut_depth=16)
    enable_lane(model, 7, 112)
    send_lines(model, 7, 8, 112, rng)
    lane = model.lanes[7]
    line = random_words(rng, 112)
    model.send_words(7, line[:80 - 4], last=False)
    assert lane.written == 1024
    assert lane.table_seqs() == list(range(9))
    model.send_words(7, line[76:77], last=False)
    assert lane.table_seqs() == list(range(1, 9))
    model.send_words(7, line[77:])
    model.request(7, 0)
    model.request(7, 1)
    miss = atx.build_packet(0xF1, 9, 0, 0, [0, 0, 0, 0])
    assert model.packets(7, ("control",)) == [miss]
    assert model.packets(7, ("replay",)) == model.packets(7, ("video",))[1:9] + [miss]


def test_table_ring_keeps_last_entries():
    rng = random.Random(14)
    model = opened_model(lut_depth=16)
    enable_lane(model, 2, 1)
    send_lines(model, 2, 20, 1, rng)
    assert model.lanes[2].table_seqs() == list(range(4, 20))
    model.request(2, 3)
    assert model.packets(2, ("control",))[-1] == atx.build_packet(0xF1, 20, 0, 0, [3, 0, 0, 0])


def test_sequence_numbers_wrap():
    rng = random.Random(15)
    model = opened_model()
    enable_lane(model, 0, 1, frame_lines=0)
    send_lines(model, 0, 258, 1, rng)
    packets = model.packets(0)
    assert seqs(packets)[254:] == [254, 255, 0, 1]
    assert [p[2] for p in packets[254:]] == [254, 255, 256, 257]
    model.request(0, 255)
    assert seqs(model.packets(0, ("replay",))) == [255, 0, 1]


# ingest checks and clears

def test_ingest_beat_checks():
    model = opened_model()
    enable_lane(model, 0, 2)
    model.beat(9, b"\x01\x02")
    model.beat(0, b"\x01\x02\x03\x04", keep=0b1011, last=False)
    model.beat(0, b"", 0, False)
    model.beat(0, b"\x05\x06\x07\x08", last=True)
    model.command(0x07, 0x0005, 1)
    model.beat(15, b"\x01" * 8, last=True)
    model.read(0x0003)
    model.read(0x0004)
    assert model.readback[1::2] == [1, 4]
    assert model.packets(0) == [atx.build_packet(0x2B, 0, 0, 0, [0x0605, 0x0807])]


def test_register_map_reads():
    model = opened_model()
    model.write(0x0005, 0x12345678)
    model.write(0x0000, 7)
    for address in (0x0000, 0x0001, 0x0005, 0x0006, 0x010F, 0x0119, 0x0200, 0x1200):
        model.read(address)
    assert model.readback_pairs() == [
        (0x00000000, atx.ID_VALUE), (0x00010000, 8), (0x00050000, 0x12345678),
        (0x00060001, 0), (0x010F0001, 0), (0x01190001, 0), (0x02000001, 0), (0x12000001, 0),
    ]


def test_drop_after_core_reset():
    model = opened_model()
    model.send(0, bytes(range(20)), last=False)
    model.send(1, bytes(range(4)))
    model.core_reset()
    enable_lane(model, 0, 2)
    enable_lane(model, 1, 2)
    model.send(0, bytes(range(40, 60)))
    model.send(0, bytes([1, 2, 3, 4]))
    model.send(1, bytes([5, 6, 7, 8]))
    model.read(0x0002)
    assert model.packets(0) == [atx.build_packet(0x2B, 0, 0, 0, [0x0201, 0x0403])]
    assert model.packets(1) == [atx.build_packet(0x2B, 0, 0, 0, [0x0605, 0x0807])]
    assert model.readback[1] == 9 + 2


def test_drop_after_fab_reset_and_power_up():
    model = atx.Model()
    model.write(0x0005, 1)
    model.send(0, bytes(4))
    model.null_last_beats()
    enable_lane(model, 0, 2)
    model.send(0, bytes([1, 2, 3, 4]))
    model.fab_reset()
    model.write(0x0005, 2)
    model.send(0, bytes([9, 9, 9, 9]))
    model.send(0, bytes([5, 6, 7, 8]))
    model.read(0x0005)
    model.read(0x0002)
    assert model.packets(0) == [
        atx.build_packet(0x2B, 0, 0, 0, [0x0201, 0x0403]),
        atx.build_packet(0x2B, 1, 1, 0, [0x0605, 0x0807]),
    ]
    assert model.readback[1::2] == [0, 2]


def test_core_reset_keeps_shadow_and_cuts_packet():
    rng = random.Random(16)
    model = opened_model()
    model.up_message(3, atx.MESSAGE_SHADOW_WRITE, 0x3F, 0xFEEDF00D)
    enable_lane(model, 3, 8)
    model.send_words(3, random_words(rng, 3))
    model.core_reset()
    model.read(0x1000 + 0x40 * 3 + 0x3F)
    model.read(0x0163)
    assert [s.kind for s in model.sent[3]] == ["cut"]
    assert model.readback[1::2] == [0xFEEDF00D, 0x2B]


def test_upstream_frame_faults():
    model = opened_model()
    good = atx.up_frame(atx.MESSAGE_GPIO, 0, 0x1234)
    bad_crc = atx.up_frame(atx.MESSAGE_GPIO, 0, 0x77, crc=0)
    unknown = atx.up_frame(0x9, 0, 0x77)
    reserved = atx.up_frame(atx.MESSAGE_GPIO, 0, 0x77, reserved=1)
    model.up_burst(2, good + bad_crc + unknown + reserved + good[:7])
    model.up_burst(2, good[:5], cut_by_reset=True)
    for offset in (0x16, 0x17, 0x18):
        model.read(0x140 + offset)
    assert model.readback[1::2] == [1, 3, 0x34]


def test_unwritten_shadow_read_is_unknown():
    model = opened_model()
    model.read(0x1000)
    assert model.readback == [0x10000000, None]
    with pytest.raises(ValueError):
        model.up_message(0, atx.MESSAGE_SHADOW_READ, 0)
