import random
import subprocess
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import quenda_model as model

ROOT = Path(__file__).resolve().parents[1]


def random_quad(rng, control_share):
    return [model.random_block(rng, control_share) for _ in range(4)]


def clause91_transcode(blocks):
    x = model.transcode(blocks)
    if x & 1:
        return x
    return x ^ ((x >> 8) & 0x1F)


# transcoding

def test_transcode_round_trip():
    rng = random.Random(11)
    masks = set()
    for count in range(3000):
        share = [0.0, 0.2, 0.5, 1.0][count % 4]
        blocks = random_quad(rng, share)
        x = model.transcode(blocks)
        assert x >> model.BLOCK_BITS == 0
        if not x & 1:
            masks.add((x >> 1) & 0xF)
        back, error = model.reverse_transcode(x)
        assert not error
        assert back == blocks
    assert masks == set(range(15))


def test_hand_worked_block():
    # blocks 0, 2, 3 data, block 1 a control block of type 0x1E
    payload0 = 0x0123456789ABCDEF
    payload1 = 0xAABBCCDDEEFF111E
    payload2 = 0xFEDCBA9876543210
    payload3 = 0x0F0F0F0F0F0F0F0F
    blocks = [
        model.data_block(payload0),
        model.control_block(0x1E, 0xAABBCCDDEEFF11),
        model.data_block(payload2),
        model.data_block(payload3),
    ]
    assert blocks[1] >> 2 == payload1
    assert [block & 3 for block in blocks] == [0b10, 0b01, 0b10, 0b10]

    x = model.transcode(blocks)

    # x[0] = 0 because one block is a control block
    assert x & 1 == 0

    # mask[j] = 1 for a data block: mask = 4'b1101, so x[4:0] = 5'b11010 = 0x1A
    assert (x >> 1) & 0xF == 0b1101
    assert x & 0x1F == 0x1A

    # c = 1, P = {payload3, payload2, payload1, payload0}, block 1's type is P[71:64] = 0x1E.
    # x[72:5] = P[67:0]: payload0 whole at x[68:5], then the kept low nibble 0xE at x[72:69].
    # The high nibble 0x1 (P[71:68]) is not sent.
    assert (x >> 5) & model.PAYLOAD_MASK == payload0
    assert (x >> 69) & 0xF == 0xE
    assert (x >> 5) & 1 == 1
    assert (x >> 68) & 1 == 0

    # x[256:73] = P[255:72]: payload1 bits 63:8 at x[128:73], payload2 at x[192:129],
    # payload3 at x[256:193]
    assert (x >> 73) & ((1 << 56) - 1) == 0xAABBCCDDEEFF11
    assert (x >> 129) & model.PAYLOAD_MASK == payload2
    assert (x >> 193) == payload3

    expected = (0x1A | (payload0 << 5) | (0xE << 69) | (0xAABBCCDDEEFF11 << 73)
                | (payload2 << 129) | (payload3 << 193))
    assert x == expected

    # Clause 91 would go on to XOR x[4:0] with x[12:8] = payload0[7:3] = 5'b11101 (0xEF >> 3),
    # giving 0x1A ^ 0x1D = 0x07. The model keeps 0x1A.
    assert (x >> 8) & 0x1F == 0b11101
    assert clause91_transcode(blocks) & 0x1F == 0x07
    assert clause91_transcode(blocks) != x

    # reversal restores the 0x1E type from the kept nibble 0xE
    back, error = model.reverse_transcode(x)
    assert not error
    assert back == blocks

    # the Clause 91 form read by these rules has x[0] = 1 and decodes as four data blocks
    wrong, error = model.reverse_transcode(clause91_transcode(blocks))
    assert not error
    assert wrong != blocks
    assert all(block & 3 == model.SYNC_DATA for block in wrong)


def test_reverse_error_rules():
    rng = random.Random(12)
    for nibble in range(16):
        for mask in range(16):
            x = (mask << 1) | (rng.getrandbits(model.BLOCK_BITS) & ~0x1F & model.BLOCK_MASK)
            first = 0 if mask == 0xF else min(j for j in range(4) if not (mask >> j) & 1)
            x &= ~(0xF << (64 * first + 5))
            x |= nibble << (64 * first + 5)
            blocks, error = model.reverse_transcode(x)
            assert error == (mask == 0xF or nibble not in model.BLOCK_TYPES)
            if error:
                assert all(block & 3 == model.SYNC_ERROR for block in blocks)
            else:
                for j, block in enumerate(blocks):
                    data = (mask >> j) & 1
                    assert block & 3 == (model.SYNC_DATA if data else model.SYNC_CONTROL)

            # payloads follow the normal rules even on error, high nibble 0 when unknown
            high = model.BLOCK_TYPES.get(nibble, 0) >> 4
            block_type = (blocks[first] >> 2) & 0xFF
            assert block_type == (high << 4) | nibble


def test_transcode_refuses_bad_blocks():
    data = model.data_block(5)
    with pytest.raises(ValueError):
        model.transcode([data, data, data, data | 3])
    with pytest.raises(ValueError):
        model.transcode([data, model.control_block(0x33, 0), data, data])


# scrambler

def test_scrambler_matches_serial_and_round_trips():
    rng = random.Random(13)
    history = [rng.getrandbits(1) for _ in range(58)]
    history_value = sum(bit << k for k, bit in enumerate(history))
    bits = [rng.getrandbits(1) for _ in range(5 * model.BLOCK_BITS)]

    serial = model.scramble_serial(bits, history)
    scrambler = model.Scrambler(history_value)
    fast = []
    for start in range(0, len(bits), model.BLOCK_BITS):
        value = sum(bit << k for k, bit in enumerate(bits[start:start + model.BLOCK_BITS]))
        out = scrambler.scramble(value, model.BLOCK_BITS)
        fast += [(out >> k) & 1 for k in range(model.BLOCK_BITS)]
    assert fast == serial
    assert model.descramble_serial(serial, history) == bits

    descrambler = model.Descrambler(history_value)
    plain = []
    for start in range(0, len(serial), 100):
        chunk = serial[start:start + 100]
        out = descrambler.descramble(sum(bit << k for k, bit in enumerate(chunk)), len(chunk))
        plain += [(out >> k) & 1 for k in range(len(chunk))]
    assert plain == bits


def test_descrambler_synchronizes_after_58_bits():
    rng = random.Random(14)
    sent_history = [rng.getrandbits(1) for _ in range(58)]
    bits = [rng.getrandbits(1) for _ in range(400)]
    line = model.scramble_serial(bits, sent_history)

    received = model.descramble_serial(line)
    assert received[58:] == bits[58:]
    assert received[:58] != bits[:58]

    # wrong bits only where a tap reaches into the unknown history
    for n in range(58):
        expected = bits[n] ^ (sent_history[n - 39] if n < 39 else 0) ^ sent_history[n - 58]
        assert received[n] == expected


def test_scrambler_bit_rule():
    line = model.scramble_serial([1] + [0] * 100)
    ones = [n for n, bit in enumerate(line) if bit]
    assert ones[:4] == [0, 39, 58, 78]


# markers

def test_marker_fields():
    assert len(model.MARKER_UM) == model.LANES
    for lane in range(model.LANES):
        marker = model.marker_bits(lane)
        model.check_marker(marker, lane)
        assert marker >> model.MARKER_BITS == 0
        assert marker & 0xFFFFFF == 0x264A9A
        assert (marker >> 32) & 0xFFFFFF == 0xD9B565
        um = (marker >> 64) & 0xFFFFFF
        assert (marker >> 96) & 0xFFFFFF == um ^ 0xFFFFFF
        assert (marker >> 88) & 0xFF == ((marker >> 56) & 0xFF) ^ 0xFF
        assert model.marker_code(marker) == lane

    # the 48 common bits are equal on every lane, and nothing else is
    common = (0xFFFFFF << 0) | (0xFFFFFF << 32)
    markers = [model.marker_bits(lane) for lane in range(model.LANES)]
    assert len({marker & common for marker in markers}) == 1
    assert len({marker & ~common for marker in markers}) == model.LANES

    # lane 0 of Table 119-2
    lane0 = [0x9A, 0x4A, 0x26, 0xB6, 0x65, 0xB5, 0xD9, 0xD9, 0x01, 0x71, 0xF3, 0x26, 0xFE, 0x8E, 0x0C]
    assert model.marker_bytes(0) == lane0


@pytest.mark.parametrize("bit", [0, 30, 40, 60, 70, 90, 100])
def test_marker_check_rejects_corruption(bit):
    marker = model.marker_bits(3) ^ (1 << bit)
    with pytest.raises(ValueError):
        model.check_marker(marker, 3)


def test_marker_check_rejects_other_lane():
    with pytest.raises(ValueError):
        model.check_marker(model.marker_bits(4), 5)


# group structure

def make_generator(seed=21, **settings):
    rng = random.Random(seed)
    permutation = list(range(model.LANES))
    rng.shuffle(permutation)
    defaults = {
        "permutation": permutation,
        "skews": [rng.randint(0, 107) for _ in range(model.LANES)],
        "offsets": [rng.randint(0, 79) for _ in range(model.LANES)],
        "phases": [rng.randrange(472) for _ in range(model.LANES)],
    }
    defaults.update(settings)
    return model.LineGenerator(seed=seed, marker_period=16, **defaults)


def test_group_sizes():
    generator = make_generator()
    for _ in range(3):
        generator.make_group()
    for group in generator.groups:
        first = model.MARKER_BLOCKS if group.marker else 0
        assert [block.index for block in group.blocks] == list(range(first, 80))
        assert group.message >> (80 * 257) == 0
        assert len(group.positions) == 2176
        assert len(group.words) == 16
        assert all(len(words) == 17 for words in group.words)
    assert [group.marker for group in generator.groups] == [False, False, True]
    assert model.MESSAGE_BITS == 20560 == 80 * 257 == 2056 * 10


def test_interleave_positions():
    codewords = [[(c << 12) | k for k in range(544)] for c in range(4)]
    positions = model.interleave(codewords)
    for p, symbol in enumerate(positions):
        assert symbol == ((p % 4) << 12) | (p // 4)

    rng = random.Random(22)
    message = rng.getrandbits(model.MESSAGE_BITS)
    positions = model.interleave(model.codewords_from_message(message, rng))
    for p in range(2056):
        assert positions[p] == (message >> (10 * p)) & 0x3FF


def test_lane_words_hold_positions():
    # two passes, low and high bits of the position number, since a symbol holds 10 bits
    low = model.distribute([p & 0x3FF for p in range(2176)])
    high = model.distribute([p >> 10 for p in range(2176)])
    for lane in range(16):
        for t in range(17):
            for j in range(8):
                symbol = ((high[lane][t] >> (10 * j)) & 0x3FF) << 10 | ((low[lane][t] >> (10 * j)) & 0x3FF)
                assert symbol == 128 * t + 16 * j + lane


def test_marker_group_carries_markers():
    generator = make_generator()
    while not generator.groups or not generator.groups[-1].marker:
        generator.make_group()
    group = generator.groups[-1]
    for lane in range(16):
        words = group.words[lane]
        first_twelve = words[0] | ((words[1] & ((1 << 40) - 1)) << 80)
        assert first_twelve == model.marker_bits(lane)
    assert (group.message >> 1920) & ((1 << 136) - 1) == 0


def test_lane_tag_formula():
    rng = random.Random(23)
    permutation = list(range(16))
    rng.shuffle(permutation)
    for index in range(80):
        # a single one at the block's first bit shows which physical lane carries it
        words = model.distribute(model.interleave(
            model.codewords_from_message(1 << (257 * index), random.Random(0))))
        message_words = [lane_words[:16] for lane_words in words]
        carriers = [permutation[lane] for lane in range(16) if any(message_words[lane])]
        assert carriers == [model.lane_tag(index, permutation)]
        assert model.lane_tag(index, permutation) == permutation[(257 * index // 10) % 16]
    assert [model.lane_tag(i, list(range(16))) for i in range(6)] == [0, 9, 3, 13, 6, 0]


# gearbox

@pytest.mark.parametrize("pattern", ["accumulator", "bunched"])
def test_gearbox_bound(pattern):
    for phase in range(0, 472, 37):
        gearbox = model.Gearbox(phase, pattern)
        valids = [gearbox.step() for _ in range(472 * 6)]
        model.check_valid_pattern(valids)
        assert abs(sum(valids) - 425 * 6) <= 1


def test_accumulator_rate():
    gearbox = model.Gearbox(100)
    valids = [gearbox.step() for _ in range(472)]
    assert sum(valids) == 425
    assert "00" not in "".join("1" if valid else "0" for valid in valids)


def test_pattern_check_rejects_three_invalid():
    gearbox = model.Gearbox(0)
    valids = [gearbox.step() for _ in range(1000)]
    valids[500:503] = [False, False, False]
    with pytest.raises(ValueError, match="three invalid"):
        model.check_valid_pattern(valids)


def test_pattern_check_rejects_bunching():
    gearbox = model.Gearbox(0)
    valids = [gearbox.step() for _ in range(1000)]
    invalid = [n for n, valid in enumerate(valids) if not valid]
    valids[invalid[40] + 1] = False
    with pytest.raises(ValueError, match="average rate"):
        model.check_valid_pattern(valids)

    # one more invalid cycle in each 472, never next to another, drifts away from the average
    gearbox = model.Gearbox(0)
    slow = [gearbox.step() for _ in range(472 * 3)]
    for period in range(3):
        cycle = 472 * period + 1
        while not all(slow[cycle - 1:cycle + 2]):
            cycle += 1
        slow[cycle] = False
    assert "00" not in "".join("1" if valid else "0" for valid in slow)
    with pytest.raises(ValueError, match="average rate"):
        model.check_valid_pattern(slow)


# capture entries

def test_entry_layout():
    blocks = [model.data_block(1), model.control_block(0x87, 2), model.data_block(3), model.data_block(4)]
    entry = model.pack_entry(blocks, 0x1234, 9, True, False)
    assert entry >> 288 == 0
    assert (entry >> 264) & 0xFFFF == 0x1234
    assert (entry >> 280) & 0xF == 9
    assert (entry >> 284) & 1 == 1
    assert (entry >> 285) & 1 == 0
    assert (entry >> 66) & 0x3FFFFFFFFFFFFFFFF == blocks[1]
    line = model.block_line(entry)
    assert len(line) == 67
    assert int(line, 16) == (9 << 264) | (entry & ((1 << 264) - 1))
    assert model.unpack_entry(entry)["blocks"] == blocks


def test_lanes_line_layout():
    words = [lane * 0x0101 for lane in range(16)]
    valids = [lane % 3 == 0 for lane in range(16)]
    line = model.lanes_line(words, valids)
    assert len(line) == 324
    value = int(line, 16)
    assert (value >> (81 * 5)) & ((1 << 80) - 1) == 5 * 0x0101
    assert (value >> (81 * 6 + 80)) & 1 == 1
    assert (value >> (81 * 7 + 80)) & 1 == 0
    assert model.parse_lanes_line(line) == (words, valids)


def test_capture_flags_and_sequence():
    generator = make_generator()
    generator.cycles(800)
    blocks = list(generator.blocks_from(32, 8))[:100]
    entries = model.capture_entries([block.scrambled for block in blocks], generator.tags(blocks),
                                    seq_start=65530)
    fields = [model.unpack_entry(entry) for entry in entries]
    assert [field["first"] for field in fields] == [1] + [0] * 99
    assert [field["seq"] for field in fields[:8]] == [65530, 65531, 65532, 65533, 65534, 65535, 0, 1]
    for field, block in zip(fields[1:], blocks[1:]):
        assert field["blocks"] == block.blocks
        assert field["error"] == 0
        assert field["lane"] == model.lane_tag(block.index, generator.permutation)


def test_receive_matches_generator():
    generator = make_generator(seed=31)
    cycles = generator.cycles(900)
    entries, lane_map, offsets = model.receive(cycles, 16)
    assert lane_map == generator.permutation
    assert offsets == generator.offsets
    expected = generator.expected_entries(32, len(entries))
    assert len(entries) > 100
    assert entries == expected
    for lane in range(16):
        model.check_valid_pattern([valids[lane] for _, valids in cycles])


def test_receive_rejects_broken_marker():
    generator = make_generator(seed=32)
    cycles = generator.cycles(700)
    lane = generator.permutation[5]
    damaged = []
    for words, valids in cycles:
        words = list(words)
        if valids[lane]:
            words[lane] = words[lane] ^ 0xFFFF
        damaged.append((words, valids))
    with pytest.raises(ValueError):
        model.receive(damaged, 16)


def test_package_is_read():
    assert model.LANES == 16
    assert model.SYNC_DATA == 0b10
    assert model.SYNC_CONTROL == 0b01
    assert model.ENTRY_LANE_LSB == 280
    with pytest.raises(KeyError):
        model._constant("NO_SUCH_CONSTANT")


def test_committed_vectors_are_current():
    cases = ROOT / "tests" / "cases"
    result = subprocess.run([sys.executable, str(ROOT / "model" / "gen_vectors.py"), "--check",
                             "--out", str(cases)], capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr


def test_vector_check_rejects_stale_files(tmp_path):
    generator = [sys.executable, str(ROOT / "model" / "gen_vectors.py"), "--cycles", "700", "--out", str(tmp_path)]
    subprocess.run(generator, check=True, capture_output=True)
    assert subprocess.run(generator + ["--check"], capture_output=True).returncode == 0

    blocks = tmp_path / "model_blocks.hex"
    lines = blocks.read_text().splitlines()
    lines[5] = lines[5][:-1] + ("0" if lines[5][-1] != "0" else "1")
    blocks.write_text("\n".join(lines) + "\n")
    result = subprocess.run(generator + ["--check"], capture_output=True, text=True)
    assert result.returncode != 0
    assert "model_blocks.hex" in result.stdout + result.stderr
