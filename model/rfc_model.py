# ============================================================================
# rfc_model.py : BREDA-RFC reference coder, decoder and maps
# ============================================================================

from dataclasses import dataclass, field

# ----------------------------------------------------------------------------
# Parameters
# ----------------------------------------------------------------------------

SLOT_BITS     = 1920
SLOT_BYTES    = 240
SUBBLOCK_BITS = 80
K_START       = 2
K_MAX         = 7
MID           = 512
SAMPLE_MAX    = 1023
XMAX          = (1023, 512, 256, 128)
MODE_OF_SPC   = {1: 0, 2: 1, 4: 2}
SPC_OF_MODE   = {0: 1, 1: 2, 2: 4}

# Directions in tenths of a degree
DIR_45    = 450
DIR_67    = 675
DIR_90    = 900
DIR_112   = 1125
DIR_135   = 1350
DIR_157   = 1575
DIR_180   = 1800

COMPONENTS = (("Y", 16, 16), ("Cb", 8, 8), ("Cr", 8, 8))

MAP_WORDS  = 2048
WORD_ONES  = 0xFFFFFFFF
PAGE_BYTES = 4096
BEAT_BYTES = 16


# ----------------------------------------------------------------------------
# Edge vectors and direction
# ----------------------------------------------------------------------------

def edge_vector(p00, p01, p10, p11):
    gx = (p00 + p10) - (p01 + p11)
    gy = (p00 + p01) - (p10 + p11)
    return gx, gy


def direction_of(gx, gy):
    a = abs(gx)
    b = abs(gy)
    negative = gx != 0 and gy != 0 and (gx < 0) != (gy < 0)
    if b == 0 and a == 0:
        return DIR_180
    if b == 0:
        return DIR_90
    if a == 0:
        return DIR_180
    if a > 4 * b:
        return DIR_90
    if not negative:
        if a > 2 * b:
            return DIR_67
        if 2 * a > b:
            return DIR_45
        return DIR_180
    if a >= 2 * b:
        return DIR_112
    if a >= b:
        return DIR_135
    if 4 * a >= b:
        return DIR_157
    return DIR_180


def unit_direction(rec, y, x0, width):
    left = None
    top = None
    if y >= 1 and x0 >= 2:
        left = edge_vector(rec[y - 1][x0 - 2], rec[y - 1][x0 - 1],
                           rec[y][x0 - 2], rec[y][x0 - 1])
    if y >= 2:
        t = min(x0, width - 2)
        top = edge_vector(rec[y - 2][t], rec[y - 2][t + 1],
                          rec[y - 1][t], rec[y - 1][t + 1])
    if left is None and top is None:
        return DIR_180
    if left is None:
        chosen = top
    elif top is None:
        chosen = left
    elif abs(left[0]) + abs(left[1]) > abs(top[0]) + abs(top[1]):
        chosen = left
    else:
        chosen = top
    return direction_of(*chosen)


def direction_text(direction):
    if direction is None:
        return "-"
    if direction % 10:
        return "%d.%d" % (direction // 10, direction % 10)
    return str(direction // 10)


# ----------------------------------------------------------------------------
# Prediction
# ----------------------------------------------------------------------------

def predict(rec, y, x, x0, width, direction):
    if y == 0:
        return rec[y][x0 - 1] if x0 > 0 else MID
    if x0 == 0:
        return rec[y - 1][x]
    a = rec[y][x0 - 1]
    b = rec[y - 1][x]
    if direction in (DIR_45, DIR_67) and x == width - 1:
        return b
    c = rec[y - 1][x - 1]
    if direction == DIR_45:
        return rec[y - 1][x + 1]
    if direction == DIR_67:
        return (b + rec[y - 1][x + 1] + 1) >> 1
    if direction == DIR_90:
        return b
    if direction == DIR_112:
        return (b + c + 1) >> 1
    if direction == DIR_135:
        return c
    if direction == DIR_157:
        return (a + c + 1) >> 1
    return a


def uses_direction(y, x0):
    return y > 0 and x0 > 0


# ----------------------------------------------------------------------------
# Quantizer
# ----------------------------------------------------------------------------

def half_step(step):
    return (1 << step) >> 1


def quantize(source, prediction, step):
    q = (source - prediction + half_step(step)) >> step
    return q, reconstruct(prediction, q, step)


def reconstruct(prediction, q, step):
    return min(max(prediction + (q << step), 0), SAMPLE_MAX)


# ----------------------------------------------------------------------------
# Code words
# ----------------------------------------------------------------------------

def code_length(x, k):
    x = abs(x)
    quotient = x >> k
    if quotient < 3:
        prefix = quotient + 1
    else:
        prefix = 2 * ((quotient - 2).bit_length() - 1) + 4
    return prefix + k + (1 if x else 0)


def code_word(value, k):
    x = abs(value)
    quotient = x >> k
    if quotient < 3:
        bits = "1" * quotient + "0"
    else:
        v = quotient - 3
        n = (v + 1).bit_length() - 1
        bits = "111" + "0" * n + format(v + 1, "b")
    if k:
        bits += format(x & ((1 << k) - 1), "0%db" % k)
    if x:
        bits += "1" if value < 0 else "0"
    return bits


def next_order(k, largest):
    if (largest >> k) >= 2 and k < K_MAX:
        return k + 1
    if k > 0 and 2 * largest < (1 << k):
        return k - 1
    return k


class BitReader:
    def __init__(self, bits):
        self.bits = bits
        self.position = 0

    def bit(self):
        if self.position >= len(self.bits):
            raise ValueError("stream ends at bit %d" % self.position)
        value = self.bits[self.position]
        self.position += 1
        return 1 if value == "1" else 0

    def field(self, width):
        value = 0
        for _ in range(width):
            value = (value << 1) | self.bit()
        return value

    def value(self, k):
        quotient = 0
        while quotient < 3 and self.bit():
            quotient += 1
        if quotient == 3:
            n = 0
            while not self.bit():
                n += 1
                if n > 16:
                    raise ValueError("Exp-Golomb prefix too long")
            quotient = 3 + ((1 << n) | self.field(n)) - 1
        x = (quotient << k) | self.field(k)
        if x and self.bit():
            return -x
        return x


# ----------------------------------------------------------------------------
# Unit trace
# ----------------------------------------------------------------------------

@dataclass
class UnitTrace:
    path: str
    component: str
    y: int
    x0: int
    direction: object
    predictions: list
    values: list
    reconstructions: list
    order_in: int
    order_out: int
    coded: int
    position: int
    used: object
    bits: str

    def line(self):
        def join(values):
            return ",".join(str(v) for v in values)
        used = "-" if self.used is None else str(self.used)
        return "%-8s %-2s %2d %2d %-5s %-23s %-23s %-23s %d %d %d %4d %2s %s" % (
            self.path, self.component, self.y, self.x0,
            direction_text(self.direction), join(self.predictions),
            join(self.values), join(self.reconstructions),
            self.order_in, self.order_out, self.coded, self.position, used,
            self.bits or "-")


# ----------------------------------------------------------------------------
# Path coder
# ----------------------------------------------------------------------------

@dataclass
class Stream:
    bits: str
    step: int
    capped: bool
    reconstruction: list
    coded: list
    units: list = field(default_factory=list)

    @property
    def length(self):
        return len(self.bits)


class BitWriter:
    def __init__(self):
        self.parts = []
        self.length = 0

    def write(self, bits):
        self.parts.append(bits)
        self.length += len(bits)

    def text(self):
        return "".join(self.parts)


def code_component(samples, width, height, spc, step, capped, path, name,
                   writer, units):
    rec = [[0] * width for _ in range(height)]
    coded_map = [[False] * width for _ in range(height)]
    used = [0] * ((height // 4) * (width // 4))
    k = K_START
    for y in range(height):
        for x0 in range(0, width, spc):
            direction = unit_direction(rec, y, x0, width)
            predictions = [predict(rec, y, x, x0, width, direction)
                           for x in range(x0, x0 + spc)]
            subblock = (y // 4) * (width // 4) + x0 // 4
            count = spc
            if capped:
                bound = code_length(XMAX[step], k)
                count = 0
                while count < spc and used[subblock] + (count + 1) * bound <= SUBBLOCK_BITS:
                    count += 1
            used_before = used[subblock]
            position = writer.length
            values = []
            words = []
            results = []
            for i in range(spc):
                x = x0 + i
                if i < count:
                    q, r = quantize(samples[y][x], predictions[i], step)
                    words.append(code_word(q, k))
                    coded_map[y][x] = True
                else:
                    q, r = 0, predictions[i]
                values.append(q)
                results.append(r)
            for i in range(spc):
                rec[y][x0 + i] = results[i]
            unit_bits = "".join(words)
            writer.write(unit_bits)
            used[subblock] += len(unit_bits)
            order_in = k
            if count:
                k = next_order(k, max(abs(v) for v in values[:count]))
            if units is not None:
                units.append(UnitTrace(
                    path, name, y, x0,
                    direction if uses_direction(y, x0) else None,
                    predictions, values, results, order_in, k, count,
                    position, used_before if capped else None, unit_bits))
    return rec, coded_map


def code_path(block, spc, step, capped, trace=False):
    path = "lossy" if capped else "lossless"
    writer = BitWriter()
    units = [] if trace else None
    reconstruction = []
    coded = []
    for (name, width, height), samples in zip(COMPONENTS, block.components):
        rec, coded_map = code_component(samples, width, height, spc, step,
                                        capped, path, name, writer, units)
        reconstruction.append(rec)
        coded.append(coded_map)
    return Stream(writer.text(), step, capped, reconstruction, coded, units or [])


# ----------------------------------------------------------------------------
# Decoder
# ----------------------------------------------------------------------------

@dataclass
class Decoded:
    reconstruction: list
    predictions: list
    coded: list
    length: int


def decode_stream(bits, spc, step, capped):
    reader = BitReader(bits)
    reconstruction = []
    predictions_all = []
    coded_all = []
    for name, width, height in COMPONENTS:
        rec = [[0] * width for _ in range(height)]
        predictions_map = [[0] * width for _ in range(height)]
        coded_map = [[False] * width for _ in range(height)]
        used = [0] * ((height // 4) * (width // 4))
        k = K_START
        for y in range(height):
            for x0 in range(0, width, spc):
                direction = unit_direction(rec, y, x0, width)
                predictions = [predict(rec, y, x, x0, width, direction)
                               for x in range(x0, x0 + spc)]
                subblock = (y // 4) * (width // 4) + x0 // 4
                count = spc
                if capped:
                    bound = code_length(XMAX[step], k)
                    count = 0
                    while count < spc and used[subblock] + (count + 1) * bound <= SUBBLOCK_BITS:
                        count += 1
                start = reader.position
                values = []
                for i in range(count):
                    values.append(reader.value(k))
                used[subblock] += reader.position - start
                for i in range(spc):
                    x = x0 + i
                    predictions_map[y][x] = predictions[i]
                    if i < count:
                        rec[y][x] = reconstruct(predictions[i], values[i], step)
                        coded_map[y][x] = True
                    else:
                        rec[y][x] = predictions[i]
                if count:
                    k = next_order(k, max(abs(v) for v in values))
        reconstruction.append(rec)
        predictions_all.append(predictions_map)
        coded_all.append(coded_map)
    return Decoded(reconstruction, predictions_all, coded_all, reader.position)


def slot_bits(slot, length):
    bits = "".join(format(byte, "08b") for byte in slot)
    return bits[:length]


def decode_slot(header, slot):
    fields = header_fields(header)
    bits = slot_bits(slot, fields["length"])
    spc = SPC_OF_MODE[fields["mode"]]
    step = fields["step"] if fields["lossy"] else 0
    return decode_stream(bits, spc, step, bool(fields["lossy"]))


def check_decode(block, header, slot):
    """Return a list of faults, empty when the slot decodes correctly."""
    faults = []
    fields = header_fields(header)
    if not fields["written"]:
        faults.append("written bit clear")
    if not 1 <= fields["length"] <= SLOT_BITS:
        faults.append("length %d out of range" % fields["length"])
        return faults
    pad_start = fields["length"]
    written = beats_of(fields["length"]) * BEAT_BYTES
    tail = slot_bits(slot, written * 8)[pad_start:]
    if "1" in tail or any(slot[written:]):
        faults.append("bits after the payload are not zero")
    try:
        decoded = decode_slot(header, slot)
    except ValueError as error:
        return faults + ["decode: %s" % error]
    if decoded.length != fields["length"]:
        faults.append("decoder used %d bits of %d" % (decoded.length, fields["length"]))
    step = fields["step"] if fields["lossy"] else 0
    tolerance = half_step(step)
    for index, (name, width, height) in enumerate(COMPONENTS):
        source = block.components[index]
        for y in range(height):
            for x in range(width):
                r = decoded.reconstruction[index][y][x]
                s = source[y][x]
                if not fields["lossy"]:
                    if r != s:
                        faults.append("%s(%d,%d) lossless %d != %d" % (name, y, x, r, s))
                elif decoded.coded[index][y][x]:
                    if abs(r - s) > tolerance:
                        faults.append("%s(%d,%d) error %d over %d" % (name, y, x, r - s, tolerance))
                elif r != decoded.predictions[index][y][x]:
                    faults.append("%s(%d,%d) uncoded %d is not the prediction" % (name, y, x, r))
    return faults


# ----------------------------------------------------------------------------
# Edge estimator and step
# ----------------------------------------------------------------------------

def motion_weight(component):
    magnitude = abs(component)
    return magnitude * magnitude * (2 if magnitude > 8 else 1)


def edge_energy(luma, mv_x, mv_y):
    sum_x = 0
    sum_y = 0
    for i in range(8):
        for j in range(8):
            gx, gy = edge_vector(luma[2 * i][2 * j], luma[2 * i][2 * j + 1],
                                 luma[2 * i + 1][2 * j], luma[2 * i + 1][2 * j + 1])
            sum_x += gx * gx
            sum_y += gy * gy
    energy = (sum_x * motion_weight(mv_x) + sum_y * motion_weight(mv_y)) >> 10
    return sum_x, sum_y, min(energy, (1 << 32) - 1)


def step_of(energy, thresholds):
    return sum(1 for t in thresholds if energy >= t)


# ----------------------------------------------------------------------------
# Block, header and slot
# ----------------------------------------------------------------------------

@dataclass
class Block:
    components: list
    col: int = 0
    row: int = 0
    mv_x: int = 0
    mv_y: int = 0
    start: bool = False


def make_header(length, lossy, step, mode, limited):
    return (length | (int(lossy) << 11) | (step << 12) | (mode << 14)
            | (int(limited) << 16) | (1 << 31))


def header_fields(header):
    return {
        "length":  header & 0x7FF,
        "lossy":   (header >> 11) & 1,
        "step":    (header >> 12) & 3,
        "mode":    (header >> 14) & 3,
        "limited": (header >> 16) & 1,
        "zero":    (header >> 17) & 0x3FFF,
        "written": (header >> 31) & 1,
    }


def beats_of(length):
    return (length + 127) // 128


def slot_of(bits):
    written = beats_of(len(bits)) * BEAT_BYTES
    padded = bits + "0" * (written * 8 - len(bits))
    data = [int(padded[i:i + 8], 2) for i in range(0, len(padded), 8)]
    return data + [0] * (SLOT_BYTES - written)


@dataclass
class Coded:
    header: int
    slot: list
    lossless: Stream
    lossy: Stream
    selected: Stream
    energy: tuple
    step: int
    limited: bool


def encode_block(block, spc, thresholds, limited=False, trace=False):
    sum_x, sum_y, energy = edge_energy(block.components[0], block.mv_x, block.mv_y)
    step = 0 if limited else step_of(energy, thresholds)
    lossless = code_path(block, spc, 0, False, trace)
    lossy = code_path(block, spc, step, True, trace)
    chose_lossy = lossless.length > SLOT_BITS
    selected = lossy if chose_lossy else lossless
    header = make_header(selected.length, chose_lossy, step if chose_lossy else 0,
                         MODE_OF_SPC[spc], limited)
    return Coded(header, slot_of(selected.bits), lossless, lossy, selected,
                 (sum_x, sum_y, energy), step, limited)


# ----------------------------------------------------------------------------
# Addresses and bursts
# ----------------------------------------------------------------------------

def block_index(col, row, row_blocks):
    return row * row_blocks + col


def slot_address(slot_base, index):
    return slot_base + SLOT_BYTES * index


def header_address(header_base, index):
    return header_base + 4 * index


def split_bursts(address, beats):
    bursts = []
    while beats:
        room = (PAGE_BYTES - address % PAGE_BYTES) // BEAT_BYTES
        length = min(beats, room)
        bursts.append((address, length))
        address += length * BEAT_BYTES
        beats -= length
    return bursts


# ----------------------------------------------------------------------------
# Drift maps
# ----------------------------------------------------------------------------

class MapWord:
    """Data bits 31:0 and check bits 38:32, with the flipped positions kept."""

    def __init__(self, data=0):
        self.stored = data
        self.flips = set()

    def write(self, data, inject=()):
        self.flips = {position for position in inject if position <= 38}
        self.stored = data
        for position in self.flips:
            if position < 32:
                self.stored ^= 1 << position

    def read(self):
        if not self.flips:
            return self.stored, "clean"
        if len(self.flips) == 1:
            position = next(iter(self.flips))
            data = self.stored ^ (1 << position) if position < 32 else self.stored
            return data, "fixed"
        return WORD_ONES, "fatal"


def region_of(col, row, row_blocks):
    region_cols = (row_blocks + 1) >> 1
    return (row >> 1) * region_cols + (col >> 1)


class DriftMaps:
    def __init__(self):
        self.previous = [MapWord() for _ in range(MAP_WORDS)]
        self.current = [MapWord() for _ in range(MAP_WORDS)]
        self.events = []

    def start_picture(self):
        self.previous, self.current = self.current, self.previous
        for word in self.current:
            word.write(0)

    def limit(self, col, row, row_blocks):
        region = region_of(col, row, row_blocks)
        data, state = self.previous[region >> 5].read()
        if state != "clean":
            self.events.append(("previous", region >> 5, state))
        return bool((data >> (region & 31)) & 1)

    def update(self, col, row, row_blocks, lossy, inject=()):
        # Every block makes a read-modify-write, lossless ones write back the
        # word unchanged, so an injection lands on the first block's update.
        region = region_of(col, row, row_blocks)
        word = self.current[region >> 5]
        data, state = word.read()
        if state != "clean":
            self.events.append(("current", region >> 5, state))
        if lossy:
            data |= 1 << (region & 31)
        word.write(data, inject)


def inject_bits(value):
    if not value >> 31 & 1:
        return ()
    return (value & 0x3F, (value >> 8) & 0x3F)


# ----------------------------------------------------------------------------
# Compressor
# ----------------------------------------------------------------------------

@dataclass
class Config:
    row_blocks: int
    slot_base: int
    header_base: int
    thresholds: tuple
    spc: int = 2
    ecc_inject: int = 0


@dataclass
class Written:
    block: Block
    coded: Coded
    index: int
    slot_address: int
    header_address: int
    bursts: list


class Compressor:
    """Blocks in input order after a reset, with both maps cleared."""

    def __init__(self, config):
        self.config = config
        self.maps = DriftMaps()
        self.first = True
        self.inject = config.ecc_inject

    def process(self, block, trace=False):
        config = self.config
        if self.first or block.start:
            self.maps.start_picture()
            self.first = False
        limited = self.maps.limit(block.col, block.row, config.row_blocks)
        coded = encode_block(block, config.spc, config.thresholds, limited, trace)
        lossy = bool(header_fields(coded.header)["lossy"])
        self.maps.update(block.col, block.row, config.row_blocks, lossy,
                         inject_bits(self.inject))
        self.inject = 0
        index = block_index(block.col, block.row, config.row_blocks)
        address = slot_address(config.slot_base, index)
        beats = beats_of(coded.selected.length)
        return Written(block, coded, index, address,
                       header_address(config.header_base, index),
                       split_bursts(address, beats))
