import random
import re
from dataclasses import dataclass, field
from pathlib import Path

PACKAGE_PATH = Path(__file__).resolve().parents[1] / "rtl" / "pkg" / "quenda_pkg.sv"


def _parse_literal(text):
    text = text.strip().replace("_", "")
    sized = re.fullmatch(r"(\d+)'([hbd])([0-9a-fA-F]+)", text)
    if sized:
        base = {"h": 16, "b": 2, "d": 10}[sized.group(2)]
        return int(sized.group(3), base)
    return int(text)


def read_package(path=PACKAGE_PATH):
    source = Path(path).read_text()
    source = re.sub(r"//[^\n]*", "", source)
    values = {}
    scalar = re.compile(r"localparam\s+(?:int|logic\s*\[[^\]]*\])\s+(\w+)\s*=\s*([^;{]+);")
    for name, text in scalar.findall(source):
        values[name] = _parse_literal(text)
    array = re.compile(r"localparam\s+logic\s*\[[^\]]*\]\s+(\w+)\s*\[\w+\]\s*=\s*'\{([^}]*)\};")
    for name, body in array.findall(source):
        values[name] = [_parse_literal(item) for item in body.split(",")]
    return values


PACKAGE = read_package()


def _constant(name):
    if name not in PACKAGE:
        raise KeyError(f"{name} missing from {PACKAGE_PATH}")
    return PACKAGE[name]


LANES = _constant("LANES")
WORD_BITS = _constant("WORD_BITS")
SYMBOL_BITS = _constant("SYMBOL_BITS")
BLOCK_BITS = _constant("BLOCK_BITS")
ENTRY_BITS = _constant("ENTRY_BITS")
GROUP_WORDS = _constant("GROUP_WORDS")
GROUP_BLOCKS = _constant("GROUP_BLOCKS")
MARKER_BLOCKS = _constant("MARKER_BLOCKS")
SEQ_BITS = _constant("SEQ_BITS")
READ_MARGIN = _constant("READ_MARGIN")
ENTRY_SEQ_LSB = _constant("ENTRY_SEQ_LSB")
ENTRY_LANE_LSB = _constant("ENTRY_LANE_LSB")
ENTRY_ERROR_BIT = _constant("ENTRY_ERROR_BIT")
ENTRY_FIRST_BIT = _constant("ENTRY_FIRST_BIT")
MARKER_CM_LOW = _constant("MARKER_CM_LOW")
MARKER_CM_HIGH = _constant("MARKER_CM_HIGH")
MARKER_UM = _constant("MARKER_UM")
MARKER_UP0 = _constant("MARKER_UP0")
MARKER_UP1 = _constant("MARKER_UP1")
SYNC_DATA = _constant("SYNC_DATA")
SYNC_CONTROL = _constant("SYNC_CONTROL")
SYNC_ERROR = _constant("SYNC_ERROR")

SYMBOLS_PER_WORD = WORD_BITS // SYMBOL_BITS
BEAT_SYMBOLS = LANES * SYMBOLS_PER_WORD
GROUP_POSITIONS = GROUP_WORDS * BEAT_SYMBOLS
CODEWORDS = 4
CODEWORD_SYMBOLS = GROUP_POSITIONS // CODEWORDS
MESSAGE_BITS = GROUP_BLOCKS * BLOCK_BITS
MESSAGE_POSITIONS = MESSAGE_BITS // SYMBOL_BITS
MESSAGE_SYMBOLS_PER_CODEWORD = MESSAGE_POSITIONS // CODEWORDS
MARKER_BITS = 120
MARKER_SYMBOLS = MARKER_BITS // SYMBOL_BITS
MARKER_REGION_BITS = MARKER_BLOCKS * BLOCK_BITS
BLOCK66_BITS = 66
PAYLOAD_BITS = 64
VALID_PER_PATTERN = 425
PATTERN_CYCLES = 472
PATTERN_BOUND = 3 * PATTERN_CYCLES // 2
SCRAMBLER_TAP_NEAR = 39
SCRAMBLER_TAP_FAR = 58

WORD_MASK = (1 << WORD_BITS) - 1
SYMBOL_MASK = (1 << SYMBOL_BITS) - 1
PAYLOAD_MASK = (1 << PAYLOAD_BITS) - 1
BLOCK_MASK = (1 << BLOCK_BITS) - 1

# kept low nibble -> full block type, the Clause 82 types that 256b/257b transcoding accepts
BLOCK_TYPES = {
    0xE: 0x1E, 0x8: 0x78, 0xB: 0x4B, 0x7: 0x87, 0x9: 0x99, 0xA: 0xAA,
    0x4: 0xB4, 0xC: 0xCC, 0x2: 0xD2, 0x1: 0xE1, 0xF: 0xFF,
}


def bit_mask(width):
    return (1 << width) - 1


# 66-bit blocks

def data_block(payload):
    return SYNC_DATA | ((payload & PAYLOAD_MASK) << 2)


def control_block(block_type, rest):
    payload = (block_type & 0xFF) | ((rest & bit_mask(56)) << 8)
    return SYNC_CONTROL | (payload << 2)


def block_sync(block):
    return block & 3


def block_payload(block):
    return (block >> 2) & PAYLOAD_MASK


def random_block(rng, control_share=0.3):
    if rng.random() < control_share:
        block_type = rng.choice(sorted(BLOCK_TYPES.values()))
        return control_block(block_type, rng.getrandbits(56))
    return data_block(rng.getrandbits(PAYLOAD_BITS))


# 256b/257b transcoding, Clause 119 form

def transcode(blocks):
    if len(blocks) != 4:
        raise ValueError("transcoding takes four 66-bit blocks")
    syncs = [block_sync(block) for block in blocks]
    for sync in syncs:
        if sync not in (SYNC_DATA, SYNC_CONTROL):
            raise ValueError(f"sync header {sync:02b} cannot be transcoded")
    payloads = [block_payload(block) for block in blocks]

    if all(sync == SYNC_DATA for sync in syncs):
        x = 1
        for j, payload in enumerate(payloads):
            x |= payload << (64 * j + 1)
        return x

    mask = 0
    for j, sync in enumerate(syncs):
        if sync == SYNC_DATA:
            mask |= 1 << j
    first_control = syncs.index(SYNC_CONTROL)
    stream = 0
    for j, payload in enumerate(payloads):
        stream |= payload << (64 * j)
    block_type = (stream >> (64 * first_control)) & 0xFF
    if BLOCK_TYPES.get(block_type & 0xF) != block_type:
        raise ValueError(f"block type {block_type:02X} has no 257-bit form")

    kept_width = 64 * first_control + 4
    kept = stream & bit_mask(kept_width)
    upper = stream >> (64 * first_control + 8)
    return (mask << 1) | (kept << 5) | (upper << (64 * first_control + 9))


def reverse_transcode(x):
    if x & 1:
        blocks = [data_block(x >> (64 * j + 1)) for j in range(4)]
        return blocks, False

    mask = (x >> 1) & 0xF
    first_control = 0
    for j in range(4):
        if not (mask >> j) & 1:
            first_control = j
            break
    nibble = (x >> (64 * first_control + 5)) & 0xF
    full_type = BLOCK_TYPES.get(nibble)
    error = mask == 0xF or full_type is None
    high_nibble = (full_type >> 4) if full_type is not None else 0

    kept = (x >> 5) & bit_mask(64 * first_control + 4)
    upper = (x & BLOCK_MASK) >> (64 * first_control + 9)
    stream = kept | (high_nibble << (64 * first_control + 4)) | (upper << (64 * first_control + 8))

    blocks = []
    for j in range(4):
        if error:
            sync = SYNC_ERROR
        elif (mask >> j) & 1:
            sync = SYNC_DATA
        else:
            sync = SYNC_CONTROL
        payload = (stream >> (64 * j)) & PAYLOAD_MASK
        blocks.append(sync | (payload << 2))
    return blocks, error


# scrambler x^58 + x^39 + 1

class Scrambler:
    # history bit k holds line bit s[n-58+k] ahead of bit n; 39 bits are done per step
    # because no bit of a step depends on another bit of the same step

    def __init__(self, history=0):
        self.history = history & bit_mask(SCRAMBLER_TAP_FAR)

    def _step(self, value, width, descramble):
        out = 0
        done = 0
        shift = SCRAMBLER_TAP_FAR - SCRAMBLER_TAP_NEAR
        while done < width:
            chunk = min(SCRAMBLER_TAP_NEAR, width - done)
            chunk_mask = bit_mask(chunk)
            data = (value >> done) & chunk_mask
            taps = ((self.history >> shift) ^ self.history) & chunk_mask
            result = data ^ taps
            line = data if descramble else result
            self.history = ((self.history | (line << SCRAMBLER_TAP_FAR)) >> chunk) & bit_mask(SCRAMBLER_TAP_FAR)
            out |= result << done
            done += chunk
        return out

    def scramble(self, value, width):
        return self._step(value, width, descramble=False)

    def descramble(self, value, width):
        return self._step(value, width, descramble=True)


class Descrambler(Scrambler):
    pass


def scramble_serial(bits, history=None):
    line = list(history) if history else [0] * SCRAMBLER_TAP_FAR
    out = []
    for bit in bits:
        s = bit ^ line[-SCRAMBLER_TAP_NEAR] ^ line[-SCRAMBLER_TAP_FAR]
        line.append(s)
        out.append(s)
    return out


def descramble_serial(bits, history=None):
    line = list(history) if history else [0] * SCRAMBLER_TAP_FAR
    out = []
    for bit in bits:
        out.append(bit ^ line[-SCRAMBLER_TAP_NEAR] ^ line[-SCRAMBLER_TAP_FAR])
        line.append(bit)
    return out


# alignment markers

def marker_bytes(lane):
    um = [(MARKER_UM[lane] >> (8 * k)) & 0xFF for k in range(3)]
    cm_low = [(MARKER_CM_LOW >> (8 * k)) & 0xFF for k in range(3)]
    cm_high = [(MARKER_CM_HIGH >> (8 * k)) & 0xFF for k in range(3)]
    up0 = MARKER_UP0[lane]
    up1 = MARKER_UP1[lane]
    up2 = up1 ^ 0xFF
    inverted = [value ^ 0xFF for value in um]
    return cm_low + [up0] + cm_high + [up1] + um + [up2] + inverted


def marker_bits(lane):
    value = 0
    for index, byte in enumerate(marker_bytes(lane)):
        value |= byte << (8 * index)
    return value


def check_marker(marker, lane):
    """Raise ValueError unless marker carries the fields of the given logical lane."""
    def field_bits(first, width):
        return (marker >> first) & bit_mask(width)

    if field_bits(0, 24) != MARKER_CM_LOW or field_bits(32, 24) != MARKER_CM_HIGH:
        raise ValueError("common marker bytes wrong")
    if field_bits(64, 24) != MARKER_UM[lane]:
        raise ValueError(f"UM0..UM2 are not those of lane {lane}")
    if field_bits(96, 24) != field_bits(64, 24) ^ bit_mask(24):
        raise ValueError("UM3..UM5 are not the complement of UM0..UM2")
    if field_bits(24, 8) != MARKER_UP0[lane] or field_bits(56, 8) != MARKER_UP1[lane]:
        raise ValueError("UP0 or UP1 wrong")
    if field_bits(88, 8) != MARKER_UP1[lane] ^ 0xFF:
        raise ValueError("UP2 is not the complement of UP1")


def marker_code(marker):
    """Logical lane whose UM bytes the marker carries, or None."""
    um_low = (marker >> 64) & bit_mask(24)
    um_high = (marker >> 96) & bit_mask(24)
    if um_high != um_low ^ bit_mask(24):
        return None
    for lane in range(LANES):
        if MARKER_UM[lane] == um_low:
            return lane
    return None


def marker_region():
    message = 0
    for lane in range(LANES):
        marker = marker_bits(lane)
        for j in range(MARKER_SYMBOLS):
            symbol = (marker >> (SYMBOL_BITS * j)) & SYMBOL_MASK
            message |= symbol << (SYMBOL_BITS * (LANES * j + lane))
    return message


# codeword interleave and lane distribution

def codewords_from_message(message, rng):
    """Four codewords of 544 symbols, message symbol p at codeword p mod 4, symbol p div 4."""
    codewords = []
    for c in range(CODEWORDS):
        symbols = []
        for k in range(CODEWORD_SYMBOLS):
            if k < MESSAGE_SYMBOLS_PER_CODEWORD:
                position = CODEWORDS * k + c
                symbols.append((message >> (SYMBOL_BITS * position)) & SYMBOL_MASK)
            else:
                symbols.append(rng.getrandbits(SYMBOL_BITS))
        codewords.append(symbols)
    return codewords


def interleave(codewords):
    positions = [0] * GROUP_POSITIONS
    for c, symbols in enumerate(codewords):
        for k, symbol in enumerate(symbols):
            positions[CODEWORDS * k + c] = symbol
    return positions


def distribute(positions):
    """Aligned lane words of a group: words[L][t] for logical lane L."""
    words = [[0] * GROUP_WORDS for _ in range(LANES)]
    for position, symbol in enumerate(positions):
        lane = position % LANES
        number = position // LANES
        t, j = divmod(number, SYMBOLS_PER_WORD)
        words[lane][t] |= symbol << (SYMBOL_BITS * j)
    return words


def block_start_position(index):
    return (BLOCK_BITS * index) // SYMBOL_BITS


def block_end_beat(index):
    last_position = (BLOCK_BITS * index + BLOCK_BITS - 1) // SYMBOL_BITS
    return last_position // BEAT_SYMBOLS


def lane_tag(index, permutation):
    """Physical lane that carries the first bit of block index of a group."""
    return permutation[block_start_position(index) % LANES]


# capture entries

def pack_entry(blocks, seq, lane, error, first):
    entry = 0
    for j, block in enumerate(blocks):
        entry |= (block & bit_mask(BLOCK66_BITS)) << (BLOCK66_BITS * j)
    entry |= (seq & bit_mask(SEQ_BITS)) << ENTRY_SEQ_LSB
    entry |= (lane & 0xF) << ENTRY_LANE_LSB
    entry |= int(bool(error)) << ENTRY_ERROR_BIT
    entry |= int(bool(first)) << ENTRY_FIRST_BIT
    return entry


def unpack_entry(entry):
    return {
        "blocks": [(entry >> (BLOCK66_BITS * j)) & bit_mask(BLOCK66_BITS) for j in range(4)],
        "seq": (entry >> ENTRY_SEQ_LSB) & bit_mask(SEQ_BITS),
        "lane": (entry >> ENTRY_LANE_LSB) & 0xF,
        "error": (entry >> ENTRY_ERROR_BIT) & 1,
        "first": (entry >> ENTRY_FIRST_BIT) & 1,
    }


def capture_entries(scrambled_blocks, tags, seq_start=0, history=0):
    """Expected entries for the blocks leaving marker removal after a start.

    The descrambler history is zero at a start. A nonzero history continues an earlier stream,
    and then no entry is flagged first.
    """
    descrambler = Descrambler(history)
    entries = []
    for n, (scrambled, tag) in enumerate(zip(scrambled_blocks, tags)):
        x = descrambler.descramble(scrambled, BLOCK_BITS)
        blocks, error = reverse_transcode(x)
        first = n == 0 and history == 0
        seq = (seq_start + n) & bit_mask(SEQ_BITS)
        entries.append(pack_entry(blocks, seq, tag, error, first))
    return entries


# gearbox valid pattern

class Gearbox:
    """Per-lane valid pattern, 425 valid cycles in 472.

    accumulator: a fractional accumulator started at phase, never two invalid cycles in a row.
    bunched: puts invalid cycles five apart and then a long valid run, keeping the running
    surplus inside the 1.5-word band of the bound, to load the deskew margins harder.
    """

    def __init__(self, phase=0, pattern="accumulator"):
        if pattern not in ("accumulator", "bunched"):
            raise ValueError(f"unknown valid pattern {pattern}")
        self.pattern = pattern
        self.total = phase % PATTERN_CYCLES
        self.surplus = -(phase % 400)
        self.draining = True

    def step(self):
        if self.pattern == "accumulator":
            self.total += VALID_PER_PATTERN
            if self.total >= PATTERN_CYCLES:
                self.total -= PATTERN_CYCLES
                return True
            return False

        invalid_step = -VALID_PER_PATTERN
        valid_step = PATTERN_CYCLES - VALID_PER_PATTERN
        if self.draining:
            if self.surplus + invalid_step >= -PATTERN_BOUND:
                self.surplus += invalid_step
                if self.surplus < -PATTERN_CYCLES:
                    self.draining = False
                return False
            self.surplus += valid_step
            return True
        self.surplus += valid_step
        if self.surplus + valid_step > 0:
            self.draining = True
        return True


def check_valid_pattern(valids):
    """Raise ValueError if the pattern breaks the gearbox bound.

    The bound is at most two invalid cycles in a row, and in every window of n cycles the
    valid count within 1.5 of n * 425 / 472.
    """
    run = 0
    for cycle, valid in enumerate(valids):
        run = 0 if valid else run + 1
        if run > 2:
            raise ValueError(f"three invalid cycles in a row ending at cycle {cycle}")

    # every window is the difference of two prefix sums, so the bound holds exactly when the
    # spread of the scaled prefix sums is within 1.5 * 472
    surplus = 0
    highest = 0
    lowest = 0
    highest_cycle = 0
    lowest_cycle = 0
    for cycle, valid in enumerate(valids):
        surplus += PATTERN_CYCLES * int(bool(valid)) - VALID_PER_PATTERN
        if surplus > highest:
            highest = surplus
            highest_cycle = cycle + 1
        if surplus < lowest:
            lowest = surplus
            lowest_cycle = cycle + 1
    if highest - lowest > PATTERN_BOUND:
        first, last = sorted((highest_cycle, lowest_cycle))
        raise ValueError(f"window of cycles {first}..{last - 1} is {(highest - lowest) / PATTERN_CYCLES:.3f} "
                         "words away from the average rate")


# line generator

@dataclass
class TransmitBlock:
    group: int
    index: int
    blocks: list
    plain: int
    scrambled: int


@dataclass
class Group:
    number: int
    marker: bool
    message: int
    positions: list
    words: list
    blocks: list = field(default_factory=list)


class LineGenerator:
    """Lane words of a 1.6TBASE-R line as the receiver's 16 physical lanes see them.

    permutation[L] is the physical lane that carries logical lane L. skews (words) and offsets
    (bits) are per physical lane. Each physical lane starts with skew * 80 + offset random
    filler bits. The stream starts at group first_group, and group g is a marker group when
    g mod marker_period is 0.
    """

    def __init__(self, seed=1, marker_period=16, permutation=None, skews=None, offsets=None,
                 phases=None, patterns=None, first_group=None, control_share=0.3):
        self.rng = random.Random(seed)
        self.marker_period = marker_period
        self.permutation = list(permutation) if permutation is not None else list(range(LANES))
        if sorted(self.permutation) != list(range(LANES)):
            raise ValueError("permutation must hold every lane once")
        self.skews = list(skews) if skews is not None else [0] * LANES
        self.offsets = list(offsets) if offsets is not None else [0] * LANES
        phases = list(phases) if phases is not None else [0] * LANES
        patterns = list(patterns) if patterns is not None else ["accumulator"] * LANES
        self.gearboxes = [Gearbox(phase, pattern) for phase, pattern in zip(phases, patterns)]
        self.control_share = control_share
        self.first_group = marker_period - 2 if first_group is None else first_group
        self.next_group = self.first_group
        self.scrambler = Scrambler(self.rng.getrandbits(SCRAMBLER_TAP_FAR))
        self.groups = []
        self.delays = [skew * WORD_BITS + offset for skew, offset in zip(self.skews, self.offsets)]
        self.buffers = [self.rng.getrandbits(delay) if delay else 0 for delay in self.delays]
        self.lengths = list(self.delays)
        self.words_sent = [0] * LANES

    def group_index(self, number):
        return number - self.first_group

    def make_group(self):
        number = self.next_group
        self.next_group += 1
        marker = number % self.marker_period == 0
        message = marker_region() if marker else 0
        group = Group(number, marker, 0, [], [])
        first = MARKER_BLOCKS if marker else 0
        for index in range(first, GROUP_BLOCKS):
            blocks = [random_block(self.rng, self.control_share) for _ in range(4)]
            plain = transcode(blocks)
            scrambled = self.scrambler.scramble(plain, BLOCK_BITS)
            message |= scrambled << (BLOCK_BITS * index)
            group.blocks.append(TransmitBlock(number, index, blocks, plain, scrambled))
        group.message = message
        group.positions = interleave(codewords_from_message(message, self.rng))
        group.words = distribute(group.positions)
        self.groups.append(group)

        for logical in range(LANES):
            physical = self.permutation[logical]
            for word in group.words[logical]:
                self.buffers[physical] |= word << self.lengths[physical]
                self.lengths[physical] += WORD_BITS
        return group

    def cycle(self):
        words = []
        valids = []
        for lane in range(LANES):
            valid = self.gearboxes[lane].step()
            if valid:
                while self.lengths[lane] < WORD_BITS:
                    self.make_group()
                word = self.buffers[lane] & WORD_MASK
                self.buffers[lane] >>= WORD_BITS
                self.lengths[lane] -= WORD_BITS
                self.words_sent[lane] += 1
            else:
                word = self.rng.getrandbits(WORD_BITS)
            words.append(word)
            valids.append(valid)
        return words, valids

    def cycles(self, count):
        return [self.cycle() for _ in range(count)]

    def stream_words_delivered(self):
        """Per physical lane, aligned stream words that have fully left the generator."""
        return [max(0, (WORD_BITS * sent - delay) // WORD_BITS)
                for sent, delay in zip(self.words_sent, self.delays)]

    def blocks_from(self, group_number, index):
        for group in self.groups:
            for block in group.blocks:
                if (block.group, block.index) >= (group_number, index):
                    yield block

    def tags(self, blocks):
        return [lane_tag(block.index, self.permutation) for block in blocks]

    def expected_entries(self, release_group, count=None):
        """Entries after a release on marker group release_group, up to count blocks."""
        blocks = list(self.blocks_from(release_group, MARKER_BLOCKS))
        if count is not None:
            blocks = blocks[:count]
        return capture_entries([block.scrambled for block in blocks], self.tags(blocks))


# receive side, from the lane words alone

def _bit_string(value, length):
    return format(value, f"0{length}b")[::-1] if length else ""


def _bits_value(text):
    return int(text[::-1], 2)


def find_markers(value, length):
    """Bit positions in a lane bit stream where the 48 common marker bits match."""
    low = _bit_string(MARKER_CM_LOW, 24)
    high = _bit_string(MARKER_CM_HIGH, 24)
    text = _bit_string(value, length)
    pattern = re.compile(f"(?=({low}[01]{{8}}{high}))")
    return [match.start() for match in pattern.finditer(text)]


def receive(cycles, marker_period, release_marker=1):
    """Entries that a receiver captures from per-cycle (words, valids) of the 16 physical lanes.

    Lock, bit alignment and deskew are done by content: every lane is aligned on its
    (release_marker + 1)-th marker. Returns (entries, lane_map, offsets) where lane_map[L] is
    the physical lane of logical lane L and offsets are the word offsets of the markers.
    """
    streams = [0] * LANES
    lengths = [0] * LANES
    for words, valids in cycles:
        for lane in range(LANES):
            if valids[lane]:
                streams[lane] |= words[lane] << lengths[lane]
                lengths[lane] += WORD_BITS

    starts = []
    lane_map = [None] * LANES
    offsets = []
    period_bits = marker_period * GROUP_WORDS * WORD_BITS
    for lane in range(LANES):
        found = find_markers(streams[lane], lengths[lane])
        if len(found) <= release_marker:
            raise ValueError(f"lane {lane} has only {len(found)} markers")
        for earlier, later in zip(found, found[1:]):
            if later - earlier != period_bits:
                raise ValueError(f"lane {lane} markers {earlier} and {later} are not one period apart")
        start = found[release_marker]
        marker = (streams[lane] >> start) & bit_mask(MARKER_BITS)
        code = marker_code(marker)
        if code is None or lane_map[code] is not None:
            raise ValueError(f"lane {lane} marker code unusable")
        check_marker(marker, code)
        lane_map[code] = lane
        starts.append(start)
        offsets.append(found[0] % WORD_BITS)

    beats = min((lengths[lane] - starts[lane]) // WORD_BITS for lane in range(LANES))

    scrambled = []
    tags = []
    for group_start in range(0, beats, GROUP_WORDS):
        group_beats = min(GROUP_WORDS, beats - group_start)
        message = 0
        for t in range(group_beats):
            for logical in range(LANES):
                physical = lane_map[logical]
                word = (streams[physical] >> (starts[physical] + WORD_BITS * (group_start + t))) & WORD_MASK
                for j in range(SYMBOLS_PER_WORD):
                    position = BEAT_SYMBOLS * t + LANES * j + logical
                    if position < MESSAGE_POSITIONS:
                        message |= ((word >> (SYMBOL_BITS * j)) & SYMBOL_MASK) << (SYMBOL_BITS * position)

        marker_group = (group_start // GROUP_WORDS) % marker_period == 0
        if marker_group and group_beats == GROUP_WORDS:
            expected = marker_region()
            if message & bit_mask(MARKER_REGION_BITS) != expected:
                raise ValueError(f"marker group at beat {group_start} has wrong markers or pad")
        for index in range(GROUP_BLOCKS):
            if block_end_beat(index) >= group_beats:
                break
            if marker_group and index < MARKER_BLOCKS:
                continue
            scrambled.append((message >> (BLOCK_BITS * index)) & BLOCK_MASK)
            tags.append(lane_tag(index, lane_map))

    return capture_entries(scrambled, tags), lane_map, offsets


# vector file lines

LANE_LINE_BITS = LANES * (WORD_BITS + 1)
BLOCK_LINE_BITS = 4 * BLOCK66_BITS + 4


def lanes_line(words, valids):
    value = 0
    for lane in range(LANES):
        value |= (words[lane] & WORD_MASK) << ((WORD_BITS + 1) * lane)
        value |= int(bool(valids[lane])) << ((WORD_BITS + 1) * lane + WORD_BITS)
    return format(value, f"0{LANE_LINE_BITS // 4}x")


def parse_lanes_line(text):
    value = int(text, 16)
    words = [(value >> ((WORD_BITS + 1) * lane)) & WORD_MASK for lane in range(LANES)]
    valids = [bool((value >> ((WORD_BITS + 1) * lane + WORD_BITS)) & 1) for lane in range(LANES)]
    return words, valids


def block_line(entry):
    value = entry & bit_mask(4 * BLOCK66_BITS)
    value |= ((entry >> ENTRY_LANE_LSB) & 0xF) << (4 * BLOCK66_BITS)
    return format(value, f"0{(BLOCK_LINE_BITS + 3) // 4}x")
