"""Self-test of the reference model: python3 -m model.selftest, or pytest model/selftest.py."""

import io
import json
import os
import random
import sys
import tempfile
import traceback
from contextlib import redirect_stdout

from .crc import AAL5_GOOD, CRC16_GOOD, CRC32_GOOD, aal5_crc, crc16, crc32, fcs16, fcs32, hec
from .framing import (FLAG_BITS, aal5_pdu, atm_cells, bit_frame, bits_of, cell_header, idle_cell,
                      octet_frame, pack_bits, to_words)
from .resequencer import FMT_MLFR, Fragment, Resequencer
from .rla_model import RlaModel, main

CHECK = b"123456789"


# Stimulus helpers

def cfg(mode, crc32_select=0, member=0, bundle=0):
    return mode | (crc32_select << 2) | (member << 3) | (bundle << 4)


def lane_steps(chan, words, lane=0, start=True):
    return [{"lanes": [{"lane": lane, "chan": chan, "data": word, "start": start and index == 0}]}
            for index, word in enumerate(words)]


def run(steps, **options):
    model = RlaModel(**options)
    model.run(steps)
    return model


def stream(model, chan, bundle=False):
    """Beats of one channel or bundle as (sop, eop, err, bytes) and the data bytes."""
    beats = [beat for burst in model.bursts if burst.chan == chan and burst.bundle == bundle
             for beat in burst.beats]
    return [(int(b.sop), int(b.eop), int(b.err), b.bytes) for b in beats], b"".join(b.data for b in beats)


def payload(length, seed=1):
    """Test bytes without flag or escape values, so frame lengths are exact."""
    data = bytes((seed * 37 + i * 11) & 0xFF for i in range(length))
    return data.replace(b"\x7e", b"\x3e").replace(b"\x7d", b"\x3d")


# CRCs

def test_crc_check_values():
    assert crc16(CHECK) ^ 0xFFFF == 0x906E
    assert crc32(CHECK) ^ 0xFFFFFFFF == 0xCBF43926
    assert aal5_crc(CHECK) ^ 0xFFFFFFFF == 0xFC891918
    assert hec([0, 0, 0, 1]) == 0x52
    assert crc16(CHECK + fcs16(CHECK)) == CRC16_GOOD
    assert crc32(CHECK + fcs32(CHECK)) == CRC32_GOOD
    pdu = aal5_pdu(CHECK)
    assert aal5_crc(pdu) == AAL5_GOOD
    reversed_bytes = bytes(int("{:08b}".format(byte)[::-1], 2) for byte in pdu)
    assert crc32(reversed_bytes) == CRC32_GOOD


# HDLC

def test_octet_frame_with_escapes():
    data = payload(40) + bytes([0x7E, 0x7D, 0x11])
    steps = [{"write": 5, "data": cfg(2)}] + lane_steps(5, to_words(octet_frame(data)))
    model = run(steps)
    beats, got = stream(model, 5)
    assert got == data + fcs16(data)
    assert beats == [(1, 0, 0, 16), (0, 0, 0, 16), (0, 1, 0, 13)]
    assert model.counters["FRAMES_OK"] == 1


def test_octet_crc32_and_crc_error():
    good = payload(30, 2)
    bad = bytearray(octet_frame(payload(30, 3), use_crc32=True))
    bad[10] ^= 0x01
    steps = [{"write": 6, "data": cfg(2, crc32_select=1)}]
    steps += lane_steps(6, to_words(octet_frame(good, use_crc32=True) + bytes(bad)))
    model = run(steps)
    beats, got = stream(model, 6)
    assert got[:34] == good + fcs32(good)
    assert [beat[2] for beat in beats if beat[1]] == [0, 1]
    assert model.counters["CRC_ERR"] == 1 and model.counters["FRAMES_ERR"] == 1


def test_abort_and_runt():
    aborted = bytes([0x7E]) + payload(20) + bytes([0x7D, 0x7E])
    runt = bytes([0x7E, 0x41, 0x42, 0x7E])
    short_abort = bytes([0x7E, 0x43, 0x7D, 0x7E, 0x7E, 0x7D, 0x7E])
    steps = [{"write": 9, "data": cfg(2)}] + lane_steps(9, to_words(aborted + runt + short_abort + bytes([0x7E])))
    model = run(steps)
    beats, got = stream(model, 9)
    assert beats == [(1, 0, 0, 16), (0, 1, 1, 4), (1, 1, 1, 1)]
    assert got[-1:] == b"\x43"
    assert model.counters["ABORTS"] == 2 and model.counters["RUNTS"] == 1
    assert model.counters["FRAMES_OK"] == 0 and model.counters["FRAMES_ERR"] == 2


def test_bit_stuffed_frames():
    data = bytes([0xFF] * 12) + payload(25, 4) + bytes([0x7E, 0x3F])
    bits = FLAG_BITS + bit_frame(data) + FLAG_BITS + FLAG_BITS
    misaligned = bit_frame(payload(20, 5), extra_bits=[1, 0, 1]) + FLAG_BITS
    steps = [{"write": 12, "data": cfg(1)}] + lane_steps(12, to_words(pack_bits(bits + misaligned + FLAG_BITS * 4)))
    model = run(steps)
    beats, got = stream(model, 12)
    assert got[:len(data) + 2] == data + fcs16(data)
    assert [beat[2] for beat in beats if beat[1]] == [0, 1]
    assert model.counters["FRAMES_OK"] == 1 and model.counters["FRAMES_ERR"] == 1
    assert model.counters["CRC_ERR"] == 0


def test_bit_flag_split_across_words():
    # The closing flag's first four bits end a word. They are emitted as data at
    # the word end and taken back when the next word completes the flag.
    data = payload(18, 6)
    body = bit_frame(data)
    lead = (-(len(FLAG_BITS) + len(body) + 4)) % 32
    bits = [1] * lead + FLAG_BITS + body + FLAG_BITS + FLAG_BITS
    model = run([{"write": 13, "data": cfg(1)}] + lane_steps(13, to_words(pack_bits(bits))))
    beats, got = stream(model, 13)
    assert got == data + fcs16(data)
    assert beats[-1][1:3] == (1, 0)
    assert model.counters["FRAMES_OK"] == 1


def random_frames(generator, count):
    """Frames rich in 1s and flag values, with lengths from 4 to 90 bytes."""
    frames = []
    for _ in range(count):
        length = generator.randrange(2, 88)
        frames.append(bytes(generator.choice([0xFF, 0x7E, 0x7D, 0xFE, 0x3F, generator.randrange(256)])
                            for _ in range(length)))
    return frames


def delivered_frames(model, chan):
    frames, current = [], b""
    for burst in model.bursts:
        if burst.chan != chan or burst.bundle:
            continue
        for beat in burst.beats:
            current += beat.data
            if beat.eop:
                frames.append((current, beat.err))
                current = b""
    return frames


def test_random_bit_and_octet_streams():
    generator = random.Random(7)
    frames = random_frames(generator, 60)
    bits = [1] * generator.randrange(32)
    octets = b""
    for data in frames:
        # flags between frames, sometimes sharing a zero
        bits += FLAG_BITS if generator.random() < 0.5 else FLAG_BITS + FLAG_BITS[1:]
        bits += bit_frame(data)
        octets += octet_frame(data)[:-1] + bytes([0x7E] * generator.randrange(1, 3))
    bits += FLAG_BITS * 2
    steps = [{"write": 50, "data": cfg(1)}, {"write": 51, "data": cfg(2)}]
    steps += lane_steps(50, to_words(pack_bits(bits, fill=1)), lane=0)
    steps += lane_steps(51, to_words(octets + bytes([0x7E])), lane=1)
    model = run(steps)
    expected = [(data + fcs16(data), 0) for data in frames]
    assert delivered_frames(model, 50) == expected
    assert delivered_frames(model, 51) == expected
    assert model.counters["FRAMES_OK"] == 2 * len(frames)


# Pages and bursts

def page_boundary_steps(chan, flag_in_next_word):
    data = payload(62, 7)
    frame = data + fcs16(data)
    assert 0x7E not in frame and 0x7D not in frame
    lead = bytes([0x7E] * (4 if flag_in_next_word else 1))
    return [{"write": chan, "data": cfg(2)}] + lane_steps(chan, to_words(lead + frame + bytes([0x7E] * 4))), frame


def test_end_only_burst():
    steps, frame = page_boundary_steps(16, True)
    model = run(steps)
    beats, got = stream(model, 16)
    assert beats == [(1, 0, 0, 16), (0, 0, 0, 16), (0, 0, 0, 16), (0, 0, 0, 16), (0, 1, 0, 0)]
    assert got == frame
    assert [len(burst.beats) for burst in model.bursts] == [4, 1]


def test_eop_on_full_page_when_flag_in_same_word():
    steps, frame = page_boundary_steps(16, False)
    model = run(steps)
    beats, got = stream(model, 16)
    assert beats == [(1, 0, 0, 16), (0, 0, 0, 16), (0, 0, 0, 16), (0, 1, 0, 16)]
    assert got == frame


def test_low_watermark_closes_after_line():
    data = payload(40, 8)
    steps = [{"write": 20, "data": cfg(2)}] + lane_steps(20, to_words(octet_frame(data)))
    model = run(steps, watermark=[{"chan": 20, "frame": 0, "line": 0}])
    assert [len(burst.beats) for burst in model.bursts] == [1, 2]
    beats, got = stream(model, 20)
    assert got == data + fcs16(data)
    assert beats == [(1, 0, 0, 16), (0, 0, 0, 16), (0, 1, 0, 10)]


def test_no_page_for_a_line():
    data = payload(50, 9)
    steps = [{"write": 21, "data": cfg(2)}] + lane_steps(21, to_words(octet_frame(data)))
    model = run(steps, watermark=[{"chan": 21, "frame": 0, "line": 0}],
                refused=[{"chan": 21, "frame": 0, "line": 1}])
    beats, got = stream(model, 21)
    full = data + fcs16(data)
    assert got == full[:16] + full[32:]
    assert beats == [(1, 0, 0, 16), (0, 0, 0, 16), (0, 1, 1, 4)]
    assert model.counters["NO_PAGE"] == 1 and model.counters["FRAMES_ERR"] == 1


def test_no_page_at_end_then_next_frame_starts():
    steps, frame = page_boundary_steps(22, True)
    steps += lane_steps(22, to_words(octet_frame(payload(10, 1))), start=False)
    model = run(steps, refused=[{"chan": 22, "frame": 0, "line": "end"}])
    beats, _ = stream(model, 22)
    assert beats == [(1, 0, 0, 16), (0, 0, 0, 16), (0, 0, 0, 16), (0, 0, 0, 16), (1, 1, 0, 12)]
    assert model.counters["NO_PAGE"] == 0 and model.counters["FRAMES_ERR"] == 1


def test_context_sweep_closes_idle_page():
    data = payload(40, 10)
    words = to_words(octet_frame(data))
    steps = [{"write": 24, "data": cfg(2)}] + lane_steps(24, words[:-2])
    steps += [{"ctx_sweep": 1}, {"ctx_sweep": 1}] + lane_steps(24, words[-2:], start=False)
    model = run(steps)
    beats, got = stream(model, 24)
    assert got == data + fcs16(data)
    assert beats == [(1, 0, 0, 16), (0, 0, 0, 16), (0, 1, 0, 10)]
    assert [len(burst.beats) for burst in model.bursts] == [2, 1]
    assert model.counters["SWEEP_CLOSE"] == 1


# ATM

def atm_steps(chan, cells):
    return [{"write": chan, "data": cfg(3)}] + lane_steps(chan, to_words(bytes([0x12, 0x34, 0x56]) + cells, 0x6A))


def test_atm_delineation_and_aal5():
    pdu = aal5_pdu(payload(100, 11))
    model = run(atm_steps(30, idle_cell() * 8 + atm_cells(pdu)))
    beats, got = stream(model, 30)
    assert got == pdu
    assert [len(burst.beats) for burst in model.bursts] == [4, 4, 1]
    assert beats[0][0] == 1 and beats[-1][1:3] == (1, 0)
    assert model.counters["CELLS_IDLE"] == 2 and model.counters["FRAMES_OK"] == 1


def test_atm_hec_error_marks_sdu():
    pdu = aal5_pdu(payload(100, 12))
    cells = bytearray(atm_cells(pdu))
    cells[53 + 4] ^= 0xFF
    bad_crc = bytearray(aal5_pdu(payload(20, 13)))
    bad_crc[3] ^= 1
    model = run(atm_steps(31, idle_cell() * 8 + bytes(cells) + atm_cells(bytes(bad_crc))))
    beats, got = stream(model, 31)
    assert got[:96] == pdu[:48] + pdu[96:]
    assert [beat[2] for beat in beats if beat[1]] == [1, 1]
    assert model.counters["HEC_ERR"] == 1 and model.counters["CRC_ERR"] == 1
    assert model.counters["FRAMES_ERR"] == 2


def test_atm_oam_cell_dropped():
    oam = cell_header(1, 32, pti=4) + bytes(48)
    pdu = aal5_pdu(payload(40, 14))
    model = run(atm_steps(32, idle_cell() * 7 + oam + atm_cells(pdu)))
    _, got = stream(model, 32)
    assert got == pdu
    assert model.counters["CELLS_IDLE"] == 2


# Multilink

def mlppp_frame(seq, body, begin=1, end=1):
    header = bytes([0xFF, 0x03, 0x00, 0x3D, (begin << 7) | (end << 6), seq >> 16, (seq >> 8) & 0xFF, seq & 0xFF])
    return header + body


def member_steps(bundle, channels, fmt=0):
    steps = [{"write": 0x400 + bundle, "data": 4 | fmt}]
    steps += [{"write": chan, "data": cfg(2, member=1, bundle=bundle)} for chan in channels]
    for chan in channels:
        steps += lane_steps(chan, [0x7E7E7E7E])
    return steps


def fragment_words(seq, size, seed):
    return to_words(octet_frame(mlppp_frame(seq, payload(size, seed)))[1:])


def test_multilink_released_in_order():
    # 10 registers with its first line, 11 completes on the other link first
    slow = fragment_words(10, 70, 2)
    steps = member_steps(3, [1, 2])
    steps += lane_steps(1, slow[:5], start=False)
    steps += lane_steps(2, fragment_words(11, 40, 1), start=False)
    steps += lane_steps(1, slow[5:], start=False)
    steps += lane_steps(1, fragment_words(12, 5, 3), start=False)
    model = run(steps)
    bursts = [burst for burst in model.bursts if burst.bundle]
    assert [burst.chan for burst in bursts] == [3, 3, 3]
    seqs = [burst.beats[0].data[7] for burst in bursts]
    assert seqs == [10, 11, 12]
    beats, got = stream(model, 3, bundle=True)
    assert beats[:5] == [(1, 0, 0, 16), (0, 0, 0, 16), (0, 0, 0, 16), (0, 0, 0, 16), (0, 1, 0, 16)]
    first = mlppp_frame(10, payload(70, 2))
    assert got[:80] == first + fcs16(first)
    assert not any(burst.chan in (1, 2) for burst in model.bursts if not burst.bundle)


def test_multilink_window_rules():
    steps = member_steps(4, [1, 2])
    steps += lane_steps(1, fragment_words(100, 20, 1), start=False)
    steps += lane_steps(1, fragment_words(99, 20, 2), start=False)
    steps += lane_steps(1, fragment_words(100, 20, 3), start=False)
    steps += lane_steps(1, fragment_words(105, 20, 4), start=False)
    model = run(steps)
    assert model.counters["ML_LATE"] == 2
    assert model.counters["ML_LOST"] == 1
    seqs = [burst.beats[0].data[7] for burst in model.bursts if burst.bundle]
    assert seqs == [100]

    open_slot = fragment_words(110, 40, 5)
    steps = member_steps(4, [1, 2])
    steps += lane_steps(1, open_slot[:6], start=False)
    steps += lane_steps(2, fragment_words(114, 20, 6), start=False)
    steps += lane_steps(1, open_slot[6:], start=False)
    model = run(steps)
    assert model.counters["ML_WINDOW"] == 1
    assert [burst.beats[0].data[7] for burst in model.bursts if burst.bundle] == [110]


def test_multilink_error_and_bundle_sweep():
    bad = bytearray(octet_frame(mlppp_frame(50, payload(20, 1))))
    bad[12] ^= 0x01
    steps = member_steps(5, [1, 2])
    steps += lane_steps(1, to_words(bytes(bad[1:])), start=False)
    steps += lane_steps(2, fragment_words(51, 20, 2), start=False)
    steps += lane_steps(2, fragment_words(53, 20, 3), start=False)
    steps += [{"bundle_sweep": 1}, {"bundle_sweep": 1}]
    model = run(steps)
    assert [burst.beats[0].data[7] for burst in model.bursts if burst.bundle] == [51, 53]
    assert model.counters["ML_DROP_ERR"] == 1 and model.counters["ML_LOST"] == 2
    assert model.counters["CRC_ERR"] == 1


def test_bundle_register_write_drops_held_fragments():
    open_fragment = fragment_words(21, 40, 1)
    steps = member_steps(7, [1, 2])
    steps += lane_steps(1, open_fragment[:5], start=False)
    steps += lane_steps(2, fragment_words(22, 20, 2), start=False)
    steps += [{"write": 0x407, "data": 4}]
    steps += lane_steps(1, open_fragment[5:], start=False)
    steps += lane_steps(2, fragment_words(30, 20, 3), start=False)
    model = run(steps)
    assert model.counters["ML_DROP_ERR"] == 2
    assert [burst.beats[0].data[7] for burst in model.bursts if burst.bundle] == [30]


def test_multilink_quota_and_disabled_bundle():
    steps = member_steps(6, [1])
    steps += lane_steps(1, fragment_words(7, 40, 1), start=False)
    steps += lane_steps(1, fragment_words(8, 10, 2), start=False)
    steps += [{"write": 0x406, "data": 0}]
    steps += lane_steps(1, fragment_words(9, 10, 3), start=False)
    model = run(steps, refused=[{"chan": 1, "frame": 0, "line": 0}])
    assert model.counters["ML_QUOTA"] == 1 and model.counters["ML_DROP_ERR"] == 1
    assert [burst.beats[0].data[7] for burst in model.bursts if burst.bundle] == [8]


def test_member_crc32():
    # An octet member and a bit member of one bundle, both on CRC-32. Fragment 41
    # is corrupted after its header, so it fails its FCS and is declared lost.
    steps = [{"write": 0x408, "data": 4},
             {"write": 1, "data": cfg(2, crc32_select=1, member=1, bundle=8)},
             {"write": 2, "data": cfg(1, crc32_select=1, member=1, bundle=8)}]
    steps += lane_steps(1, [0x7E7E7E7E]) + lane_steps(2, [0xFFFFFFFF])
    first = mlppp_frame(40, payload(70, 21))
    second = bytearray(mlppp_frame(41, payload(30, 22)))
    second_words = to_words(octet_frame(bytes(second), use_crc32=True)[1:])
    second_words[3] ^= 0x00010000
    third = mlppp_frame(42, payload(20, 23))
    steps += lane_steps(1, to_words(octet_frame(first, use_crc32=True)[1:]), start=False)
    steps += lane_steps(1, second_words, start=False)
    bits = FLAG_BITS + bit_frame(third, use_crc32=True) + FLAG_BITS * 3
    steps += lane_steps(2, to_words(pack_bits(bits)), start=False)
    model = run(steps)
    assert [burst.beats[0].data[7] for burst in model.bursts if burst.bundle] == [40, 42]
    _, got = stream(model, 8, bundle=True)
    assert got[:len(first) + 4] == first + fcs32(first)
    assert model.counters["CRC_ERR"] == 1 and model.counters["ML_LOST"] == 1
    assert model.counters["FRAMES_OK"] == 2


def test_resequencer_random_links():
    # Two links, numbers lost on the wire, errored fragments and sweeps: the
    # released numbers rise, and after a drain no complete fragment waits.
    generator = random.Random(3)
    released, counts = [], {}
    reseq = Resequencer(released.append, lambda name, n: counts.__setitem__(name, counts.get(name, 0) + n))
    reseq.configure(0, FMT_MLFR, True)
    pending = [[], []]
    seq = 4090
    for _ in range(3000):
        action = generator.random()
        link = generator.randrange(2)
        if action < 0.3 and len(pending[link]) < 2:
            if generator.random() < 0.15:
                seq += 1
            fragment = Fragment(link, 0, seq % 4096, 1, 1)
            seq += 1
            pending[link].append(["register", fragment])
        elif action < 0.85 and pending[link]:
            step = pending[link][0]
            if step[0] == "register":
                reseq.register(step[1])
                step[0] = "end"
            else:
                pending[link].pop(0)
                step[1].data = bytes([step[1].seq & 0xFF])
                reseq.end(step[1], generator.random() < 0.1)
        elif action > 0.97:
            reseq.sweep()
    for link in range(2):
        for step in pending[link]:
            if step[0] == "register":
                reseq.register(step[1])
            step[1].data = b"x"
            reseq.end(step[1], False)
    for _ in range(8):
        reseq.sweep()
    numbers = [(fragment.seq - 4090) % 4096 for fragment in released]
    assert numbers == sorted(set(numbers)) and len(numbers) > 500
    state = reseq.bundles[0]
    assert not any(slot is not None and slot != "dead" and slot.done for slot in state.window)
    assert counts["ML_LOST"] > 0 and counts["ML_DROP_ERR"] > 0


# Lanes, registers and slices

def test_lane_loss_marker_ends_frame():
    data = payload(40, 15)
    words = to_words(octet_frame(data) + octet_frame(payload(10, 16)))
    steps = [{"write": 40, "data": cfg(2)}] + lane_steps(40, words[:5])
    steps += [{"lanes": [{"lane": 0, "chan": 40, "data": words[5], "dropped": True}]},
              {"lanes": [{"lane": 0, "chan": 40, "data": words[6], "dropped": True}]}]
    steps += lane_steps(40, words[7:], start=False)
    model = run(steps)
    beats, _ = stream(model, 40)
    assert beats[0] == (1, 0, 0, 16) and beats[1] == (0, 1, 1, 3)
    assert beats[2] == (1, 1, 0, 12)
    assert model.counters["LANE_LOST0"] == 2 and model.counters["FRAMES_ERR"] == 1


def test_config_change_ends_frame():
    words = to_words(octet_frame(payload(30, 17)))
    steps = [{"write": 44, "data": cfg(2)}] + lane_steps(44, words[:6])
    steps += [{"write": 44, "data": cfg(2)}, {"write": 44, "data": cfg(2, crc32_select=1)}]
    steps += lane_steps(44, words[6:], start=False)
    steps += lane_steps(44, to_words(octet_frame(payload(8, 18), use_crc32=True)), start=False)
    model = run(steps)
    beats, _ = stream(model, 44)
    assert beats == [(1, 0, 0, 16), (0, 1, 1, 7), (1, 1, 0, 12)]
    assert model.counters["FRAMES_ERR"] == 1 and model.counters["FRAMES_OK"] == 1


def test_registers_and_counters():
    steps = [{"write": 2, "data": cfg(2)}] + lane_steps(2, to_words(octet_frame(payload(12, 19)) * 2))
    steps += [{"read": 0x0816}, {"read": 0x0816}, {"write": 0x0816, "data": 0}, {"read": 0x0816},
              {"read": 0x0002}, {"read": 0x0800}, {"read": 0x0801}, {"read": 0x0803}, {"read": 0x0807},
              {"read": 0x0900}]
    model = run(steps)
    assert [value for _, value in model.reads] == [2, 2, 0, 2, 0x6008, 1024, 0x3F, 127, 0]


def test_three_slices():
    words = to_words(octet_frame(payload(12, 20)))
    steps = [{"write": 3, "data": cfg(2)}, {"read": 3}] + lane_steps(3, words) + [{"read": 0x0803}]
    model = run(steps, num_slices=3)
    assert model.bursts == []
    assert [value for _, value in model.reads] == [0, 0x37]
    assert model.counters["NO_SLICE"] == len(words)


def test_command_line():
    stimulus = {"steps": [{"write": "0x0007", "data": "0x2"}] + lane_steps(7, to_words(octet_frame(b"ABCDEFGH")))}
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "stimulus.json")
        with open(path, "w") as handle:
            json.dump(stimulus, handle)
        out = io.StringIO()
        with redirect_stdout(out):
            main(["--json", path])
    result = json.loads(out.getvalue())
    assert result["bursts"] == [{"chan": 7, "bundle": 0, "beats": [
        {"sop": 1, "eop": 1, "err": 0, "bytes": 10,
         "data": (b"ABCDEFGH" + fcs16(b"ABCDEFGH")).ljust(16, b"\0").hex()}]}]
    assert result["counters"]["FRAMES_OK"] == 1


def run_all():
    tests = [(name, value) for name, value in sorted(globals().items())
             if name.startswith("test_") and callable(value)]
    failed = 0
    for name, test in tests:
        try:
            test()
        except Exception:
            failed += 1
            print("FAIL %s" % name)
            traceback.print_exc()
        else:
            print("pass %s" % name)
    print("%d tests, %d failed" % (len(tests), failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(run_all())
