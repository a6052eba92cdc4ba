#!/usr/bin/env python3
# ============================================================================
# gen_cases.py : testbench cases and unit traces from the model
# ============================================================================

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import rfc_model as model

COMMAND = "python3 model/gen_cases.py"
DEFAULT_THRESHOLDS = (0x00100000, 0x00800000, 0x04000000)


# ----------------------------------------------------------------------------
# Content
# ----------------------------------------------------------------------------

def clamp(value):
    return min(max(int(round(value)), 0), model.SAMPLE_MAX)


def plane(width, height, function):
    return [[clamp(function(y, x)) for x in range(width)] for y in range(height)]


def uniform_block(value_y, value_cb=None, value_cr=None):
    value_cb = value_y if value_cb is None else value_cb
    value_cr = value_y if value_cr is None else value_cr
    return [plane(16, 16, lambda y, x: value_y),
            plane(8, 8, lambda y, x: value_cb),
            plane(8, 8, lambda y, x: value_cr)]


def noise_components(rng, low=0, high=model.SAMPLE_MAX):
    return [plane(width, height, lambda y, x: rng.randint(low, high))
            for _, width, height in model.COMPONENTS]


def textured_components(rng, base, amplitude, sigma, period=5.0):
    def texture(scale):
        phase = rng.uniform(0, 2 * math.pi)
        return lambda y, x: (base + amplitude * math.sin(phase + x * scale / period)
                             * math.cos(y * scale / (period * 0.7))
                             + rng.gauss(0, sigma))
    return [plane(16, 16, texture(1.0)), plane(8, 8, texture(2.0)),
            plane(8, 8, texture(2.0))]


def alternating(spc, phase=0):
    # Units alternate between the range ends, so A, B and C all sit at the
    # opposite end and most residuals are +-1023.
    return lambda y, x: model.SAMPLE_MAX * ((x // spc + y + phase) & 1)


def maximum_residual_components(spc):
    return [plane(width, height, alternating(spc))
            for _, width, height in model.COMPONENTS]


def front_loaded_components(spc, rows, flat=300):
    pattern = alternating(spc)
    luma = plane(16, 16, lambda y, x: pattern(y, x) if y < rows else flat)
    return [luma, plane(8, 8, lambda y, x: flat), plane(8, 8, lambda y, x: flat)]


def striped_components(noise, amplitude, vertical):
    # Rows (or columns) alternate about mid-range, so the stripes feed one
    # edge sum alone, and the noise keeps the lossless stream out of the slot
    def luma(y, x):
        side = (x if vertical else y) & 1
        return 512 + (amplitude if side else -amplitude) + noise[0][y][x]
    return [plane(16, 16, luma), plane(8, 8, lambda y, x: 512 + noise[1][y][x]),
            plane(8, 8, lambda y, x: 512 + noise[2][y][x])]


def doubling_decides(block, thresholds):
    # True where the step changes when the motion weight of the nonzero
    # component is doubled (at most 8) or not doubled (above 8)
    sum_x, sum_y, energy = model.edge_energy(block.components[0], block.mv_x, block.mv_y)
    weight = [model.motion_weight(block.mv_x), model.motion_weight(block.mv_y)]
    for index, component in enumerate((block.mv_x, block.mv_y)):
        if component != 0:
            weight[index] = component * component * (1 if abs(component) > 8 else 2)
    other = min((sum_x * weight[0] + sum_y * weight[1]) >> 10, (1 << 32) - 1)
    return model.step_of(energy, thresholds) != model.step_of(other, thresholds)


def near_doubling_components(rng, mv_x, mv_y, thresholds, spc):
    noise = [[[rng.gauss(0, 24) for _ in range(width)] for _ in range(height)]
             for _, width, height in model.COMPONENTS]
    for amplitude in range(512):
        components = striped_components(noise, amplitude, mv_x != 0)
        block = model.Block(components, 0, 0, mv_x, mv_y)
        if (doubling_decides(block, thresholds)
                and model.code_path(block, spc, 0, False).length > model.SLOT_BITS):
            return components
    raise SystemExit("no stripe amplitude puts motion %d %d at a threshold" % (mv_x, mv_y))


def paused_unit(beat, spc):
    # The sample SRAM holds six samples a word, so a pass that waits for a
    # beat resumes at the first unit of the word that the beat completes.
    sample = 6 * (8 * beat // 6)
    sample -= sample % spc
    for name, width, height in model.COMPONENTS:
        if sample < width * height:
            return name, sample // width, sample % width
        sample -= width * height


def top_left_decides(samples, width, height, spc, step, unit):
    # True where setting bit 1 of the top 2x2 block's top-left reconstruction
    # changes the unit's direction and one of its coded values
    name, y, x0 = unit
    if not model.uses_direction(y, x0) or y < 2:
        return False
    units = []
    rec, _ = model.code_component(samples, width, height, spc, step, True, "lossy", name,
                                  model.BitWriter(), units)
    trace = next(item for item in units if (item.y, item.x0) == (y, x0))
    changed = [line[:] for line in rec]
    changed[y - 2][min(x0, width - 2)] |= 2
    direction = model.unit_direction(rec, y, x0, width)
    other = model.unit_direction(changed, y, x0, width)
    if other == direction:
        return False
    for x in range(x0, x0 + trace.coded):
        value, _ = model.quantize(samples[y][x], model.predict(rec, y, x, x0, width, direction), step)
        moved, _ = model.quantize(samples[y][x], model.predict(changed, y, x, x0, width, other), step)
        if value != moved:
            return True
    return False


def paused_chroma_components(rng, spc, mv_x, mv_y, thresholds):
    # Noise keeps the lossless stream out of the slot. Each chroma plane is
    # drawn until the unit after the pause before its row 3 turns on bit 1.
    luma = noise_components(rng)[0]
    step = model.step_of(model.edge_energy(luma, mv_x, mv_y)[2], thresholds)
    chroma = []
    for number, (name, width, height) in enumerate(model.COMPONENTS[1:]):
        unit = paused_unit(32 + 8 * number + 3, spc)
        for _ in range(4000):
            phase = rng.uniform(0, 2 * math.pi)
            samples = plane(width, height, lambda y, x: 512 + 100 * math.sin(phase + 0.4 * x)
                            * math.cos(0.57 * y) + rng.gauss(0, 10))
            if top_left_decides(samples, width, height, spc, step, unit):
                chroma.append(samples)
                break
        else:
            raise SystemExit("no %s plane turns on its top-left sample at %s" % (name, unit))
    return [luma] + chroma


def cut_block(planes, col, row):
    luma, cb, cr = planes
    return [[line[16 * col:16 * col + 16] for line in luma[16 * row:16 * row + 16]],
            [line[8 * col:8 * col + 8] for line in cb[8 * row:8 * row + 8]],
            [line[8 * col:8 * col + 8] for line in cr[8 * row:8 * row + 8]]]


def natural_picture(rng, cols, rows):
    width = 16 * cols
    height = 16 * rows

    def grain(y, x):
        # Grain varies smoothly across the picture, from clean areas to
        # heavy grain, so the picture holds both kinds of block
        s = 0.5 + 0.5 * math.sin(2 * math.pi * (x / 140.0 + y / 190.0))
        t = 0.5 + 0.5 * math.cos(2 * math.pi * (x / 95.0 - y / 60.0))
        return 0.3 + 30.0 * (s * t) ** 2

    def shade(y, x):
        return (470 + 230 * math.sin(2 * math.pi * (x / 173.0 + y / 241.0))
                + 110 * math.cos(2 * math.pi * (x / 61.0 - y / 97.0)))

    def texture(y, x):
        amplitude = 25.0 * (0.5 + 0.5 * math.sin(2 * math.pi * x / 150.0)) \
            * (0.5 + 0.5 * math.cos(2 * math.pi * y / 90.0))
        return amplitude * math.sin(x / 1.3) * math.sin(y / 1.9)

    luma = plane(width, height,
                 lambda y, x: shade(y, x) + texture(y, x) + rng.gauss(0, grain(y, x)))
    cb = plane(width // 2, height // 2,
               lambda y, x: 512 + 90 * math.sin(x / 23.0) + rng.gauss(0, grain(2 * y, 2 * x) / 3))
    cr = plane(width // 2, height // 2,
               lambda y, x: 540 - 70 * math.cos(y / 17.0) + rng.gauss(0, grain(2 * y, 2 * x) / 3))
    return luma, cb, cr


def motion_field(col, row):
    mv_x = int(round(90 * math.sin(col / 2.1) * math.cos(row / 3.0)))
    mv_y = int(round(40 * math.cos(col / 3.3 + row / 1.7)))
    if (col + 2 * row) % 11 == 0:
        mv_x, mv_y = 0, 0
    if (3 * col + row) % 13 == 5:
        mv_x, mv_y = -700, 380
    return mv_x, mv_y


def round_threshold(value):
    digits = max(int(math.log10(max(value, 1))) - 1, 0)
    return int(round(value / 10 ** digits)) * 10 ** digits


def spread_thresholds(energies):
    ordered = sorted(energies)
    picks = [ordered[len(ordered) * share // 4] for share in (1, 2, 3)]
    thresholds = [max(round_threshold(value), 1) for value in picks]
    for i in (1, 2):
        thresholds[i] = max(thresholds[i], thresholds[i - 1] + 1)
    return tuple(thresholds)


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

class Case:
    def __init__(self, name, config, blocks, title, reserved_random=False):
        self.name = name
        self.config = config
        self.blocks = blocks
        self.title = title
        self.reserved_random = reserved_random


# Samples a lane cycle of the design, which the main cases are made for
DESIGN_SPC = 1


def workload_case(spc):
    rng = random.Random(1001)
    cols, rows = 12, 7
    planes = natural_picture(rng, cols, rows)
    blocks = []
    for row in range(rows):
        for col in range(cols):
            mv_x, mv_y = motion_field(col, row)
            blocks.append(model.Block(cut_block(planes, col, row), col, row, mv_x, mv_y,
                                      start=(row == 0 and col == 0)))

    # Thresholds split the lossy blocks into four equal step groups
    lossy_energies = []
    for block in blocks:
        if model.code_path(block, spc, 0, False).length > model.SLOT_BITS:
            lossy_energies.append(model.edge_energy(block.components[0],
                                                    block.mv_x, block.mv_y)[2])
    thresholds = spread_thresholds(lossy_energies)
    config = model.Config(cols, 0x0010_0000, 0x0000_8000, thresholds, spc)
    return Case("workload", config, blocks, "natural picture, one picture start")


def stress_case(spc=DESIGN_SPC):
    rng = random.Random(2002)
    blocks = []

    def add(components, mv_x=0, mv_y=0):
        index = len(blocks)
        blocks.append(model.Block(components, index % 8, index // 8, mv_x, mv_y,
                                  start=(index == 0)))

    add(noise_components(rng))
    add(noise_components(rng), 900, -900)
    add(front_loaded_components(spc, 2))
    add(front_loaded_components(spc, 4), 40, 40)
    add(front_loaded_components(spc, 8), -2048, 2047)
    add(maximum_residual_components(spc))
    add(maximum_residual_components(spc), -2048, -2048)
    add(textured_components(rng, 500, 300, 40), -2048, -2048)
    add(textured_components(rng, 500, 300, 40), 2047, 2047)
    add(uniform_block(0))
    add(uniform_block(1023))
    add(uniform_block(512, 0, 1023))
    add(textured_components(rng, 200, 150, 20), 8, 9)
    add(noise_components(rng, 1000, 1023), 30, 0)

    # Motion components of 8 and 9 of either sign, each on a block whose step
    # turns on the doubling above 8. Four blocks in a row reach every lane.
    for value in (8, -8, 9, -9):
        for mv_x, mv_y in [(0, value)] * 4 + [(value, 0)] * 4:
            add(near_doubling_components(rng, mv_x, mv_y, DEFAULT_THRESHOLDS, spc), mv_x, mv_y)
    config = model.Config(8, 0x0040_0000, 0x0001_0000, DEFAULT_THRESHOLDS, spc)
    return Case("stress", config, blocks, "incompressible, front-loaded, flat, "
                "maximum residual, maximum motion and motion at the doubling limit")


def pictures_case(spc=DESIGN_SPC):
    rng = random.Random(3003)
    row_blocks = 6
    positions = [(0, 0), (1, 0), (2, 0), (3, 0), (4, 0), (5, 0), (0, 1), (1, 1)]

    def smooth():
        return textured_components(rng, rng.randint(300, 700), 6, 0.6)

    def noisy():
        return textured_components(rng, 500, 120, 45)

    # Region 0 is cols 0-1, region 1 cols 2-3 and region 2 cols 4-5
    noisy_sets = [
        {(1, 0), (4, 0), (5, 0)},
        {(0, 0), (1, 1), (3, 0)},
        {(0, 1), (2, 0), (4, 0)},
    ]
    blocks = []
    for picture, noisy_set in enumerate(noisy_sets):
        for order, (col, row) in enumerate(positions):
            components = noisy() if (col, row) in noisy_set else smooth()
            blocks.append(model.Block(components, col, row, 300, -200,
                                      start=(order == 0)))
    config = model.Config(row_blocks, 0x0020_0000, 0x0002_0000,
                          (0x1000, 0x80000, 0x800000), spc)
    return Case("pictures", config, blocks, "three pictures over the same regions")


def slots4k_case(spc=DESIGN_SPC):
    rng = random.Random(4004)
    row_blocks = 480
    slot_base = 0xF0_0000_0000
    contents = [
        (uniform_block(400), 0),
        (noise_components(rng), 0),
        (uniform_block(700), 0),
        (noise_components(rng), 600),
        (maximum_residual_components(spc), -2048),
        (textured_components(rng, 500, 40, 2.0), 0),
        (noise_components(rng), 0),
        (noise_components(rng), 0),
    ]

    # Byte distance from the slot start to the next 4 KB boundary
    distances = [16, 16, 128, 128, 224, 224, 240, 4096]
    blocks = []
    for order, ((components, mv), distance) in enumerate(zip(contents, distances)):
        residue = (-distance // model.BEAT_BYTES) % 256
        index = (residue * 239) % 256 + 256 * (order + 1)
        blocks.append(model.Block(components, index % row_blocks, index // row_blocks,
                                  mv, -mv, start=(order == 0)))
    config = model.Config(row_blocks, slot_base, 0xF0_1000_0000, DEFAULT_THRESHOLDS, spc)
    return Case("slots4k", config, blocks, "slots that cross a 4 KB boundary")


def ecc_case(spc=DESIGN_SPC):
    rng = random.Random(5005)
    row_blocks = 6

    def smooth():
        return textured_components(rng, rng.randint(300, 700), 6, 0.6)

    def noisy():
        return textured_components(rng, 500, 160, 45)

    # The injection clears region 0's bit and sets region 4's in the word
    # that block 0 writes. Block 3 is lossy, so its update meets the
    # double-bit error even where lossless blocks make no update.
    first_picture = [((0, 0), noisy), ((2, 0), smooth), ((4, 0), smooth), ((0, 2), noisy)]
    second_picture = [((1, 1), noisy), ((3, 0), noisy), ((5, 1), noisy), ((1, 2), noisy),
                      ((3, 3), noisy), ((4, 4), noisy)]
    third_picture = [((0, 0), noisy), ((2, 1), noisy), ((0, 4), noisy), ((4, 4), smooth)]

    # The fourth picture reads the map that the third one cleared
    fourth_picture = [((4, 0), noisy), ((0, 2), noisy), ((2, 2), noisy)]
    blocks = []
    for picture in (first_picture, second_picture, third_picture, fourth_picture):
        for order, ((col, row), content) in enumerate(picture):
            blocks.append(model.Block(content(), col, row, 500, 500, start=(order == 0)))
    inject = (1 << 31) | (4 << 8) | 0
    config = model.Config(row_blocks, 0x0030_0000, 0x0003_0000,
                          (0x1000, 0x80000, 0x800000), spc, inject)
    return Case("ecc", config, blocks, "double-bit map error on the first update")


def mixed_case(spc):
    rng = random.Random(6006)
    row_blocks = 40
    makers = [
        lambda: textured_components(rng, 512, 8, 1.0),
        lambda: noise_components(rng),
        lambda: uniform_block(rng.randint(0, 1023)),
        lambda: textured_components(rng, 400, 90, 12),
        lambda: front_loaded_components(spc, 3),
        lambda: textured_components(rng, 600, 30, 3.5),
        lambda: maximum_residual_components(spc),
        lambda: textured_components(rng, 300, 200, 25),
    ]
    motions = [(0, 0), (12, -4), (-2048, 2047), (300, 300), (-9, 9), (64, -128)]
    thresholds = (0x20000, 0x400000, 0x10000000)
    blocks = []
    for index in range(24):
        components = makers[(index * 5) % len(makers)]()
        mv_x, mv_y = motions[(index * 7) % len(motions)]

        # Blocks 8 and 16 go to lane 0 after every reset. At two samples a
        # cycle they are stored lossy, and the unit at which the stalls run's
        # pause before chroma row 3 stops the pass turns on bit 1 of its top
        # block's top-left sample, which the lossy path reads from a tap of
        # its own when no unit is ahead.
        if spc == 2 and index in (8, 16):
            components = paused_chroma_components(random.Random(6006 + index), spc,
                                                  mv_x, mv_y, thresholds)
        position = (index * 37) % (row_blocks * 6)
        blocks.append(model.Block(components, position % row_blocks, position // row_blocks,
                                  mv_x, mv_y, start=(index == 0)))
    config = model.Config(row_blocks, 0x0050_0040, 0x0005_0010, thresholds, spc)
    return Case("mixed", config, blocks, "varied blocks for resets and stalls",
                reserved_random=True)


# ----------------------------------------------------------------------------
# Writers
# ----------------------------------------------------------------------------

def tag_of(block, reserved):
    return (block.col | (block.row << 9) | ((block.mv_x & 0xFFF) << 18)
            | ((block.mv_y & 0xFFF) << 30) | (int(block.start) << 42) | (reserved << 43))


def beat_rows(block):
    luma, cb, cr = block.components
    rows = []
    for line in luma:
        rows.append(line[:8])
        rows.append(line[8:])
    rows.extend(cb)
    rows.extend(cr)
    return rows


def run_case(case, trace_blocks=()):
    compressor = model.Compressor(case.config)
    written = []
    for number, block in enumerate(case.blocks):
        result = compressor.process(block, trace=number in trace_blocks)
        faults = model.check_decode(block, result.coded.header, result.coded.slot)
        if faults:
            raise SystemExit("%s block %d: %s" % (case.name, number, "; ".join(faults[:4])))
        written.append(result)
    return written, compressor


def write_case(directory, case):
    os.makedirs(directory, exist_ok=True)
    written, _ = run_case(case)
    config = case.config
    rng = random.Random("fill-" + case.name + str(config.spc))
    banner = "// generated by %s, do not edit\n" % COMMAND

    values = [len(case.blocks), config.row_blocks, config.slot_base, config.header_base,
              config.thresholds[0], config.thresholds[1], config.thresholds[2],
              config.spc, config.ecc_inject] + [0] * 7
    with open(os.path.join(directory, case.name + ".cfg.hex"), "w") as out:
        out.write(banner)
        out.write("// %s\n" % case.title)
        for value in values:
            out.write("%016x\n" % value)

    with open(os.path.join(directory, case.name + ".beats.hex"), "w") as out:
        out.write(banner)
        for number, block in enumerate(case.blocks):
            out.write("// block %d col %d row %d mv %d %d%s\n" % (
                number, block.col, block.row, block.mv_x, block.mv_y,
                " start" if block.start else ""))
            reserved = rng.getrandbits(21) if case.reserved_random else 0
            for beat, samples in enumerate(beat_rows(block)):
                tag = tag_of(block, reserved) if beat == 0 else 0
                data = 0
                for i, sample in enumerate(samples):
                    data |= ((rng.getrandbits(6) << 10) | sample) << (16 * i)
                out.write("%016x%032x\n" % (tag, data))

    with open(os.path.join(directory, case.name + ".expect.hex"), "w") as out:
        out.write(banner)
        for number, result in enumerate(written):
            fields = model.header_fields(result.coded.header)
            out.write("// block %d index %d slot %010x length %d %s step %d%s bursts %s\n" % (
                number, result.index, result.slot_address, fields["length"],
                "lossy" if fields["lossy"] else "lossless", fields["step"],
                " limited" if fields["limited"] else "",
                " ".join("%010x+%d" % burst for burst in result.bursts)))
            out.write("%08x%s\n" % (result.coded.header,
                                    "".join("%02x" % byte for byte in result.coded.slot)))
    return written


def write_trace(path, case, numbers):
    written, _ = run_case(case, trace_blocks=set(numbers))
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as out:
        out.write("// generated by %s, do not edit\n" % COMMAND)
        out.write("// case %s, samples per cycle %d, thresholds %d %d %d\n" % (
            case.name, case.config.spc, *case.config.thresholds))
        out.write("// path comp y x0 dir pred q rec k_in k_out coded pos used bits\n")
        for number in numbers:
            result = written[number]
            coded = result.coded
            block = result.block
            fields = model.header_fields(coded.header)
            out.write("// block %d col %d row %d mv %d %d EX %d EY %d E %d step %d limited %d\n" % (
                number, block.col, block.row, block.mv_x, block.mv_y,
                *coded.energy, coded.step, int(coded.limited)))
            out.write("// lossless %d bits, lossy %d bits, %s stored, header %08x\n" % (
                coded.lossless.length, coded.lossy.length,
                "lossy" if fields["lossy"] else "lossless", coded.header))
            for unit in coded.lossless.units + coded.lossy.units:
                out.write(unit.line().rstrip() + "\n")


def summary(case, written):
    counts = {}
    for result in written:
        fields = model.header_fields(result.coded.header)
        key = ("lossy %d" % fields["step"]) if fields["lossy"] else "lossless"
        counts[key] = counts.get(key, 0) + 1
    limited = sum(model.header_fields(r.coded.header)["limited"] for r in written)
    two_bursts = sum(len(r.bursts) == 2 for r in written)
    steps = sorted({r.coded.step for r in written})
    return "%-9s spc %d blocks %3d  %s  limited %d  split %d  steps %s" % (
        case.name, case.config.spc, len(written),
        ", ".join("%s: %d" % item for item in sorted(counts.items())),
        limited, two_bursts, steps)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def bench_cases(spc):
    return [workload_case(spc), stress_case(spc), pictures_case(spc), slots4k_case(spc),
            ecc_case(spc), mixed_case(spc)]


# Bench cases at the design's SPC and at two, throughput cases at four
def all_cases():
    cases = [("", case) for case in bench_cases(DESIGN_SPC)]
    cases += [("spc2", case) for case in bench_cases(2)]
    cases += [("spc4", workload_case(4)), ("spc4", mixed_case(4))]
    return cases


def pick_trace_blocks(case):
    written, _ = run_case(case)
    picks = []
    wanted = [lambda f: not f["lossy"], lambda f: f["lossy"] and f["step"] == 0,
              lambda f: f["lossy"] and f["step"] == 3]
    for test in wanted:
        for number, result in enumerate(written):
            if test(model.header_fields(result.coded.header)) and number not in picks:
                picks.append(number)
                break
    return sorted(picks)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the case files and traces.")
    parser.add_argument("--out", default=os.path.join(
        os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases"))
    parser.add_argument("--trace-only", action="store_true")
    arguments = parser.parse_args(argv)

    traces = [("workload", workload_case(DESIGN_SPC)), ("stress", stress_case()),
              ("workload_spc2", workload_case(2)), ("workload_spc4", workload_case(4))]
    for name, case in traces:
        write_trace(os.path.join(arguments.out, "trace", name + ".trace"), case,
                    pick_trace_blocks(case))
    if arguments.trace_only:
        return

    for folder, case in all_cases():
        written = write_case(os.path.join(arguments.out, folder), case)
        print(summary(case, written))


if __name__ == "__main__":
    main()
