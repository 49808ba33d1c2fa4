#!/usr/bin/env python3
# ============================================================================
# gen_cases.py
# Writes the testbench cases from fixed seeds
# ============================================================================

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import kme_model as km

BASE = 0x1000_0000
CASES_DIR = os.path.join(km.ROOT, "tests", "cases")

# ============================================================================
# Record packing
# ============================================================================


def quarter(vector):
    if vector is None:
        return None
    return 4 * vector[0], 4 * vector[1]


def pack_vector(vector):
    if vector is None:
        return km.ABSENT
    return (vector[0] & 0xFFFF) | (vector[1] & 0xFFFF) << 16


def neighbour(colocated, top):
    return pack_vector(colocated) | pack_vector(top) << 32


def temporal(vector, cost, column, row):
    return pack_vector(vector) | (cost & 0xFFFF) << 32 | column << 48 | row << 56


def geometry(width, height):
    return (height << 16) | width


def factor(value):
    return value & 0x1FFF


# ============================================================================
# Pictures
# ============================================================================


class Texture:
    """Smooth random luma over the picture and a margin around it."""

    def __init__(self, seed, width, height, margin=96, grain=4, detail=20, flat=None):
        rng = random.Random(seed)
        self.margin = margin
        self.width = width
        self.height = height
        full_width = width + 2 * margin
        full_height = height + 2 * margin
        grid_width = full_width // grain + 2
        grid_height = full_height // grain + 2
        grid = [[rng.randint(16, 239) for _ in range(grid_width)] for _ in range(grid_height)]

        self.rows = []
        for y in range(full_height):
            gy, fy = divmod(y, grain)
            row = bytearray(full_width)
            for x in range(full_width):
                gx, fx = divmod(x, grain)
                top = grid[gy][gx] * (grain - fx) + grid[gy][gx + 1] * fx
                bottom = grid[gy + 1][gx] * (grain - fx) + grid[gy + 1][gx + 1] * fx
                value = (top * (grain - fy) + bottom * fy) // (grain * grain)
                row[x] = km.clip3(0, 255, value + rng.randint(-detail, detail))
            self.rows.append(row)

        # Flat patch (x0, y0, x1, y1, value) for tie-break cases
        if flat is not None:
            x0, y0, x1, y1, value = flat
            for y in range(y0, y1):
                for x in range(x0, x1):
                    self.rows[y + margin][x + margin] = value

    def __call__(self, x, y):
        if not (-self.margin <= x < self.width + self.margin and -self.margin <= y < self.height + self.margin):
            raise km.ModelError("texture has no pixel (%d, %d)" % (x, y))
        return self.rows[y + self.margin][x + self.margin]


class Layout:
    """Memory image from BASE, built picture by picture."""

    def __init__(self):
        self.data = bytearray()
        self.errors = []

    def add_picture(self, texture, width, height, pad_rows=0, pad_words=0, mark_outside=False):
        picture_words = (width + km.WORD_BYTES - 1) // km.WORD_BYTES
        stride = (picture_words + 2 * pad_words) * km.WORD_BYTES
        start = len(self.data)
        ref_base = BASE + start + pad_rows * stride + pad_words * km.WORD_BYTES

        for line in range(-pad_rows, height + pad_rows):
            for word in range(-pad_words, picture_words + pad_words):
                inside = 0 <= line < height and 0 <= word < picture_words
                for k in range(km.WORD_BYTES):
                    x = word * km.WORD_BYTES + k
                    if 0 <= line < height and 0 <= x < width:
                        self.data.append(texture(x, line))
                    else:
                        self.data.append(0xA5)
                self.errors.append(1 if mark_outside and not inside else 0)

        return ref_base, stride

    def memory(self):
        return km.Memory(BASE, self.data, self.errors)


def block_beats(texture, column, row, motion, noise, rng, fill=None):
    beats = []
    for j in range(16):
        pixels = bytearray(16)
        for i in range(16):
            if fill is not None:
                value = fill
            else:
                value = texture(16 * column + i + motion[0], 16 * row + j + motion[1])
                if noise:
                    value += rng.randint(-noise, noise)
            pixels[i] = km.clip3(0, 255, value)
        beats.append(int.from_bytes(pixels, "little"))
    return beats


# ============================================================================
# Case container
# ============================================================================


class Case:
    def __init__(self, name, note, lanes, error_requests=False):
        self.name = name
        self.note = note
        self.error_requests = error_requests
        self.lanes = lanes
        self.layout = Layout()
        self.beats = []
        self.ops = []
        self.engine = None

    def start(self):
        self.engine = km.Engine(self.layout.memory(), self.beats, self.lanes)
        self.done = 0

    def add(self, *ops):
        self.ops.extend(ops)

    def flush(self):
        filled = self.engine.run(self.ops[self.done:])
        self.ops[self.done:] = filled
        self.done = len(self.ops)
        return self.engine.results

    def registers(self, width, height, ref_base, stride, scale=256, land_scale=256, gmv0=None, gmv1=None):
        self.add(("write", km.GEOMETRY, geometry(width, height)),
                 ("write", km.REF_BASE, ref_base),
                 ("write", km.REF_STRIDE, stride),
                 ("write", km.SCALE, factor(scale)),
                 ("write", km.LAND_SCALE, factor(land_scale)),
                 ("write", km.GMV0, pack_vector(gmv0)),
                 ("write", km.GMV1, pack_vector(gmv1)))

    def band(self, neighbours, temporals, rng):
        """Seed ops of one band: neighbours in order, temporals interleaved."""
        slots = sorted(rng.randint(0, len(neighbours)) for _ in temporals)
        records = []
        position = 0
        for index, data in enumerate(neighbours):
            while position < len(slots) and slots[position] == index:
                records.append((1, temporals[position]))
                position += 1
            records.append((0, data))
        while position < len(slots):
            records.append((1, temporals[position]))
            position += 1
        for number, (kind, data) in enumerate(records):
            self.add(("seed", kind, 1 if number == len(records) - 1 else 0, data))

    def finish(self, *extra):
        total = len(self.engine.results)
        self.add(("wait", total),
                 ("read", km.BLOCK_COUNT, None),
                 ("read", km.STATUS, None),
                 ("read", km.BAND, None),
                 *extra,
                 ("end",))
        self.flush()

    def check(self):
        """Replays the encoded ops on a fresh engine and compares."""
        ops = [km.decode_op(km.encode_op(op)) for op in self.ops]
        engine = km.Engine(self.layout.memory(), self.beats, self.lanes)
        engine.run(ops)
        if engine.results != self.engine.results:
            raise km.ModelError("%s: replay differs" % self.name)
        if 16 * len(engine.results) != len(self.beats):
            raise km.ModelError("%s: %d beats for %d results" % (self.name, len(self.beats), len(engine.results)))
        for block in engine.blocks:
            for address in km.requested_words(block, self.lanes, ("early", "reserve", "final")):
                index = (address - BASE) // km.WORD_BYTES
                if self.layout.errors[index] and not self.error_requests:
                    raise km.ModelError("%s: request at 0x%08x answers SLVERR" % (self.name, address))
        return engine

    def write(self, directory):
        path = os.path.join(directory, self.name)
        os.makedirs(path, exist_ok=True)
        results = self.engine.results
        words = len(self.layout.errors)
        encoded = [km.encode_op(op) for op in self.ops]
        meta = [BASE, words, len(encoded), len(self.beats), len(results), self.lanes]
        first = "// %s: generated by model/gen_cases.py.%s" % (self.name, " " + self.note if self.note else "")
        mem = [int.from_bytes(self.layout.data[32 * i:32 * i + 32], "little") for i in range(words)]

        reads = []
        for number, block in enumerate(self.engine.blocks):
            for group, address, kept in block_reads(block, self.lanes):
                reads.append(kept << 50 | group << 48 | number << 32 | address)

        files = {
            "meta.hex":   ["%08x" % value for value in meta],
            "mem.hex":    ["%064x" % value for value in mem],
            "err.hex":    ["%x" % value for value in self.layout.errors],
            "ops.hex":    ["%024x" % value for value in encoded],
            "cur.hex":    ["%032x" % value for value in self.beats],
            "expect.hex": ["%016x" % value for value in results],
            "reads.hex":  ["%013x" % value for value in reads],
        }
        for name, lines in files.items():
            with open(os.path.join(path, name), "w") as handle:
                handle.write(first + "\n")
                handle.write("\n".join(lines) + "\n")


def block_reads(block, lanes):
    """AXI words of one block by request group: co-located and projected
    windows, the other early-set windows, the reserve, then the windows
    that the final set adds. Kept marks the words of held windows that the
    final set keeps, which the block requests again after a HALT."""
    requested = {kind for kind, _, _ in block["early"] + block["reserve"]}
    groups = ([entry for entry in block["early"] if entry[0] in (km.COLOCATED, km.PROJECTED)],
              [entry for entry in block["early"] if entry[0] not in (km.COLOCATED, km.PROJECTED)],
              block["reserve"],
              [entry for entry in block["final"] if entry[0] not in requested])
    for group, windows in enumerate(groups):
        for entry in windows:
            held = block["column"] > 0 and group in (1, 2)
            kept = 1 if held and entry in block["final"] else 0
            for address in km.window_words(block["column"], block["settings"], entry[1], entry[2], lanes):
                yield group, address, kept


def jitter(rng, vector, amount):
    return vector[0] + rng.randint(-amount, amount), vector[1] + rng.randint(-amount, amount)


def result_vector(word):
    fields = km.unpack_result(word)
    return fields["x"], fields["y"]


# ============================================================================
# Workload and its short forms
# ============================================================================


def workload(name, seed, width, height, bands, lanes, note="", flat_column=None, object_columns=(4, 8),
             error_words=()):
    rng = random.Random(seed)
    flat = None
    if flat_column is not None:
        flat = (16 * flat_column - 16, 0, 16 * flat_column + 32, 32, 90)
    texture = Texture(seed, 16 * width, 16 * height, flat=flat)
    case = Case(name, note, lanes, error_requests=bool(error_words))
    ref_base, stride = case.layout.add_picture(texture, 16 * width, 16 * height)
    for index in error_words:
        case.layout.errors[index] = 1

    # The previous frame panned differently, so its vectors are seeds apart from the current motion
    background = (10, 3)
    moving = (-14, 6)
    previous = (-4, 12)

    def motion(column, row):
        if object_columns[0] <= column < object_columns[1] and 1 <= row <= 2:
            return moving
        return background

    for row in range(bands):
        for column in range(width):
            fill = 90 if (column, row) == (flat_column, 0) else None
            case.beats += block_beats(texture, column, row, motion(column, row), 3, rng, fill)

    case.start()
    case.registers(width, height, ref_base, stride, gmv0=quarter(background), gmv1=quarter(moving))

    above = []
    for row in range(bands):

        # Next band's GMV1, written while this band may still be searched
        if row > 0:
            gmv1 = None if row % 2 else quarter(moving)
            case.add(("write", km.GMV1, pack_vector(gmv1)))

        neighbours = []
        for column in range(width):
            colocated = None
            if rng.randrange(10):
                colocated = jitter(rng, quarter(previous), 6)
            top = above[column] if above else None
            neighbours.append(neighbour(colocated, top))

        temporals = []
        for source_row in range(max(0, row - 1), min(height, row + 2)):
            for source_column in range(width):
                vector = jitter(rng, quarter(previous), 3)
                temporals.append(temporal(vector, rng.randint(200, 4000), source_column, source_row))
        rng.shuffle(temporals)

        case.band(neighbours, temporals, rng)
        results = case.flush()
        above = [result_vector(word) for word in results[-width:]]

    if error_words:
        case.finish(("write", km.STATUS, 0x2), ("read", km.STATUS, None))
    else:
        case.finish()
    return case


# ============================================================================
# Register writes for the next frame during the last block
# ============================================================================


def regs_next_frame(lanes):
    rng = random.Random(21)
    width, height = 20, 2
    texture_a = Texture(211, 16 * width, 16 * height)
    texture_b = Texture(212, 16 * width, 16 * height)
    note = ("Two frames of 20 x 2 blocks. The second frame's REF_BASE, GMV0 and GMV1 are written while the "
            "first frame's last two blocks are searched, and its first band's seeds wait for the last block's "
            "final set, which adds the left window.")
    case = Case("regs_next_frame", note, lanes)
    base_a, stride = case.layout.add_picture(texture_a, 16 * width, 16 * height)
    base_b, _ = case.layout.add_picture(texture_b, 16 * width, 16 * height)

    global_a = (-12, 0)
    global_b = (6, 0)
    other_b = (-22, 0)
    displaced = (-30, 0)

    def motion_a(column, row):
        return displaced if (column, row) == (width - 2, 1) else global_a

    for row in range(height):
        for column in range(width):
            case.beats += block_beats(texture_a, column, row, motion_a(column, row), 2, rng)
    for row in range(height):
        for column in range(width):
            case.beats += block_beats(texture_b, column, row, global_b, 2, rng)

    case.start()

    # Reset values and field masks
    for address in (km.CTRL, km.STATUS, km.GEOMETRY, km.REF_BASE, km.REF_STRIDE, km.SCALE,
                    km.LAND_SCALE, km.GMV0, km.GMV1, km.BLOCK_COUNT, km.BAND, 0x2C, 0xFC):
        case.add(("read", address, None))
    case.add(("write", km.REF_BASE, 0xFFFF_FFFF), ("read", km.REF_BASE, None),
             ("write", km.REF_STRIDE, 0xFFFF_FFFF), ("read", km.REF_STRIDE, None),
             ("write", km.GEOMETRY, 0xFFFF_FFFF), ("read", km.GEOMETRY, None),
             ("write", km.SCALE, 0xFFFF_FFFF), ("read", km.SCALE, None),
             ("write", km.BLOCK_COUNT, 0x1234), ("read", km.BLOCK_COUNT, None),
             ("write", km.BAND, 0x7), ("read", km.BAND, None))

    # Frame 1
    case.registers(width, height, base_a, stride, gmv0=quarter(global_a))
    case.add(("read", km.GEOMETRY, None), ("read", km.GMV1, None))
    above = []
    for row in range(height):
        neighbours = []
        for column in range(width):
            if (column, row) == (width - 1, 1):
                neighbours.append(neighbour(None, None))
                continue
            colocated = jitter(rng, quarter(motion_a(column, row)), 5)
            if (column, row) == (width - 2, 1):
                colocated = quarter(displaced)
            top = above[column] if above else None
            neighbours.append(neighbour(colocated, top))
        case.band(neighbours, [], rng)
        case.add(("read", km.BAND, None))
        results = case.flush()
        above = [result_vector(word) for word in results[-width:]]

    # Frame 2 registers before frame 1's last block has its final set. The
    # first band of frame 2 has no top vectors to wait for, so its block 0
    # can be selected while the last block's left window is still requested.
    case.add(("wait", width * height - 2),
             ("write", km.REF_BASE, base_b),
             ("write", km.GMV0, pack_vector(quarter(global_b))),
             ("write", km.GMV1, pack_vector(quarter(other_b))))

    # Frame 2
    above = []
    for row in range(height):
        neighbours = []
        temporals = []
        for column in range(width):
            colocated = jitter(rng, quarter(global_b), 5)
            top = above[column] if above else None
            neighbours.append(neighbour(colocated, top))
            if row == 0:
                temporals.append(temporal(jitter(rng, quarter(global_b), 3), rng.randint(100, 900), column, 0))
        case.band(neighbours, temporals, rng)
        if row == 0:
            case.add(("read", km.REF_BASE, None),
                     ("read", km.GMV0, None),
                     ("read", km.GMV1, None))
        results = case.flush()
        above = [result_vector(word) for word in results[-width:]]

    case.finish()
    return case


# ============================================================================
# Left displacing prefetched windows
# ============================================================================


def left_displace(lanes):
    rng = random.Random(31)
    width, height = 12, 6
    texture = Texture(311, 16 * width, 16 * height)
    note = ("Left displaces one or two prefetched windows in blocks 2, 5 and 8 of bands 0 to 2, and brings "
            "two windows back from the reserve in every other block of bands 3 and 4.")
    case = Case("left_displace", note, lanes)
    ref_base, stride = case.layout.add_picture(texture, 16 * width, 16 * height)

    # Per column: (co-located, top, motion), integer pel
    def neutral():
        vector = (rng.randint(-6, 6), rng.randint(0, 3))
        return vector, None, vector

    pattern_a = [((-16, 2), None, (-16, 2)),
                 ((0, 0), (16, 0), (-15, 0)),
                 ("next", (32, 0), "next")]
    pattern_b = [((14, 1), None, (14, 1)),
                 ((-10, -10), (7, 0), (-3, 2)),
                 ("next", (-24, 8), "next")]

    bands = []
    for row in range(3):
        plan = [neutral()]
        for pattern in (pattern_a, pattern_b, pattern_a):
            for colocated, top, motion in pattern:
                if colocated == "next":
                    vector = neutral()[0]
                    plan.append((vector, top, vector))
                else:
                    plan.append((colocated, top, motion))
        while len(plan) < width:
            plan.append(neutral())
        bands.append(plan)

    # In every even column, left (12, 12) drops top and top-right (6, 6),
    # which had dropped zero, GMV0 (12, 0) and GMV1 (0, 12), so three
    # windows join the final set. Odd columns give that left.
    plan = [neutral()]
    for column in range(1, width):
        if column % 2:
            plan.append(((12, 12), (6, 6), (12, 12)))
        else:
            far = (40, 0) if column < 7 else (-40, 0)
            plan.append((far, (6, 6), far))
    bands.append(plan)

    # In every even column, left (0, 4) drops top (-8, 11), top-right
    # (8, 11) and zero, three early windows held ahead of GMV0 (-30, 0) and
    # GMV1 (0, -20), which come back from the reserve.
    plan = [neutral()]
    for column in range(1, width):
        if column % 2:
            plan.append(((0, 4), (8, 11), (0, 4)))
        else:
            far = (40, 0) if column < 7 else (-40, 0)
            plan.append((far, (-8, 11), far))
    bands.append(plan)

    for row, plan in enumerate(bands):
        for column, (_, _, motion) in enumerate(plan):
            case.beats += block_beats(texture, column, row, motion, 0, rng)

    case.start()
    case.registers(width, height, ref_base, stride, gmv0=quarter((0, 16)))

    # Band 2 gets a projected vector at column 8, landing from one row above
    for row, plan in enumerate(bands):
        if row == 3:
            case.add(("write", km.GMV0, pack_vector(quarter((12, 0)))),
                     ("write", km.GMV1, pack_vector(quarter((0, 12)))))
        if row == 4:
            case.add(("write", km.GMV0, pack_vector(quarter((-30, 0)))),
                     ("write", km.GMV1, pack_vector(quarter((0, -20)))))
        neighbours = [neighbour(quarter(colocated), quarter(top)) for colocated, top, _ in plan]
        temporals = []
        if row == 2:
            temporals.append(temporal((0, -48), 500, 8, 1))
        case.band(neighbours, temporals, rng)
        case.flush()

    displaced = {}
    for block in case.engine.blocks:
        count = len(set(block["early"]) - set(block["final"]))
        displaced[count] = displaced.get(count, 0) + 1
    if displaced.get(1, 0) < 5 or displaced.get(2, 0) < 3:
        raise km.ModelError("left_displace: too few displacing patterns %r" % displaced)

    case.finish()
    return case


# ============================================================================
# Frame without temporal vectors
# ============================================================================


def no_temporal(lanes):
    rng = random.Random(101)
    width, height, bands = 12, 4, 4
    texture = Texture(1011, 16 * width, 16 * height)
    note = ("The first inter frame after an intra frame, with no co-located or temporal records. Each block "
            "of bands 0 to 2 searches four windows from left, top, top-right, zero, GMV0 and GMV1. Band 3 "
            "brings GMV0 back from the reserve into a slot between written windows.")
    case = Case("no_temporal", note, lanes)
    ref_base, stride = case.layout.add_picture(texture, 16 * width, 16 * height)

    # Smooth pan with a faster object, and global vectors clear of both
    background = (12, 3)
    moving = (-14, 12)
    global_first = (-30, 0)
    global_second = (28, 16)

    def motion(column, row):
        if 3 <= column < 7 and 1 <= row <= 2:
            return moving
        return late_motion.get((column, row), background)

    # Band 3 has other global vectors, and the bottom edge clamps every
    # candidate to y = -3. At column 9 top (12, -3) holds top-right and
    # GMV0 (18, -5) back, and left (4, -2) drops top and zero, so GMV0
    # returns to the slot that zero had while GMV1 keeps its own.
    late_first = (18, -5)
    late_second = (-14, -14)
    late_motion = {(8, 3): (4, -2), (9, 3): late_second}

    for row in range(bands):
        for column in range(width):
            case.beats += block_beats(texture, column, row, motion(column, row), 3, rng)

    case.start()
    case.registers(width, height, ref_base, stride, gmv0=quarter(global_first), gmv1=quarter(global_second))

    above = []
    for row in range(bands):
        if row == 3:
            case.add(("write", km.GMV0, pack_vector(quarter(late_first))),
                     ("write", km.GMV1, pack_vector(quarter(late_second))))
        neighbours = []
        for column in range(width):
            top = jitter(rng, above[column], 2) if above else None
            neighbours.append(neighbour(None, top))
        case.band(neighbours, [], rng)
        results = case.flush()
        above = [result_vector(word) for word in results[-width:]]

    # Clamping at the picture edges merges candidates in the outer columns
    short = [(block["row"], block["column"]) for block in case.engine.blocks
             if 2 <= block["column"] < width - 1 and block["row"] < 3 and len(block["final"]) < 4]
    if short:
        raise km.ModelError("no_temporal: blocks %r search fewer than four windows" % short)

    case.finish()
    return case


# ============================================================================
# Projection directions, scales and collisions
# ============================================================================


def projection(lanes):
    rng = random.Random(41)
    width, height = 12, 4
    texture = Texture(411, 16 * width, 16 * height)
    note = "Projection in every direction with collisions, SCALE equal to and different from LAND_SCALE."
    case = Case("projection", note, lanes)
    ref_base, stride = case.layout.add_picture(texture, 16 * width, 16 * height)
    factors = [(512, 256), (256, 256), (-384, 128)]
    half = lanes // 2
    empty = neighbour(None, None)

    def in_window(position, centre):
        return (-half <= position[0] - centre[0] < lanes - half
                and -4 <= position[1] - centre[1] < 4)

    def settings_of(row, scale_factor, land_factor):
        return {"width": width, "height": height, "row": row,
                "scale": factor(scale_factor), "land_scale": factor(land_factor)}

    def draw_record(column, row, settings, shift):
        """A stored vector whose landing moves by shift blocks onto (column, row)."""
        scale_factor = km.signed(settings["scale"], 13)
        land_factor = km.signed(settings["land_scale"], 13)
        for _ in range(4000):
            vector = (rng.randint(-160, 160), rng.randint(-160, 160))
            ux = km.scale(vector[0], land_factor)
            uy = km.scale(vector[1], land_factor)
            source = (column - ((32 - ux) >> 6), row - ((32 - uy) >> 6))
            if (source[0] - column, source[1] - row) != shift:
                continue
            if not (0 <= source[0] < width and 0 <= source[1] < height):
                continue
            candidate = (km.scale(vector[0], scale_factor), km.scale(vector[1], scale_factor))
            rounded = (km.round_pel(candidate[0]), km.round_pel(candidate[1]))
            if km.clamp_candidate(candidate, column, settings, lanes) != rounded:
                continue
            return vector, source, rounded
        return None

    shifts = [(1, 0), (-1, 0), (0, 1), (0, -1), (1, 1), (-1, -1), (0, 0), (1, -1), (-1, 1)]
    plans = []
    directions = set()
    collisions = {"cost": 0, "index": 0}
    for row, (scale_factor, land_factor) in enumerate(factors):
        settings = settings_of(row, scale_factor, land_factor)
        records = []
        motions = []
        previous = None
        for column in range(width):
            if column % 5 == 3:
                motion = (rng.choice((-12, 12)), rng.choice((-6, 6)))
                motions.append(motion)
                previous = motion
                continue
            for _ in range(200):
                options = [s for s in shifts if 0 <= row + s[1] < height and 0 <= column + s[0] < width]
                shift = options[(column + row) % len(options)] if rng.randrange(3) else rng.choice(options)
                drawn = draw_record(column, row, settings, shift)
                if drawn is None:
                    continue
                vector, source, rounded = drawn
                edge = (rng.choice((-half, lanes - 1 - half)), rng.choice((-4, 3)))
                motion = (rounded[0] + edge[0], rounded[1] + edge[1])
                zero = km.clamp_candidate((0, 0), column, settings, lanes)
                if in_window(motion, zero):
                    continue
                if previous is not None and in_window(motion, previous):
                    continue
                break
            else:
                raise km.ModelError("projection: no motion for column %d" % column)
            directions.add(shift)
            cost = rng.randint(100, 2000)
            records.append(temporal(vector, cost, source[0], source[1]))
            motions.append(motion)
            previous = motion

            # Collision lost on cost or on source index
            if column % 3 == 1:
                by_index = column % 2 == 1
                for _ in range(200):
                    drawn = draw_record(column, row, settings, rng.choice(shifts))
                    if drawn is None:
                        continue
                    loser_vector, loser_source, loser_rounded = drawn
                    if in_window(motion, loser_rounded) or loser_source == source:
                        continue
                    index = (source[1] << 8) | source[0]
                    loser_index = (loser_source[1] << 8) | loser_source[0]
                    if by_index and loser_index > index:
                        records.append(temporal(loser_vector, cost, loser_source[0], loser_source[1]))
                        collisions["index"] += 1
                        break
                    if not by_index:
                        records.append(temporal(loser_vector, cost + rng.randint(1, 50), loser_source[0], loser_source[1]))
                        collisions["cost"] += 1
                        break

        # Records landing off the band's row or outside it, cheaper than any winner
        for column in (2, 6, 9):
            if 0 <= row + 1 < height:
                records.append(temporal((rng.randint(-31, 32), rng.randint(-31, 32)), 5, column, row + 1))
        records.append(temporal((rng.randint(33, 96), rng.randint(-31, 32)), 3, 0, row))
        records.append(temporal((rng.randint(-95, -32), rng.randint(-31, 32)), 3, width - 1, row))

        rng.shuffle(records)
        plans.append((settings, records, motions))

    if not {(1, 0), (-1, 0), (0, 1), (0, -1)} <= directions:
        raise km.ModelError("projection: directions missing %r" % directions)
    if min(collisions.values()) < 2:
        raise km.ModelError("projection: too few collisions %r" % collisions)

    for row, (_, _, motions) in enumerate(plans):
        for column, motion in enumerate(motions):
            case.beats += block_beats(texture, column, row, motion, 0, rng)

    clip_plans = clip_bands(width, height, lanes, len(factors))
    for row, (_, records, motions) in clip_plans:
        for column, motion in enumerate(motions):
            case.beats += block_beats(texture, column, row, motion, 0, rng)

    case.start()
    case.registers(width, height, ref_base, stride)
    for row, (scale_factor, land_factor) in enumerate(factors):
        case.add(("write", km.SCALE, factor(scale_factor)), ("write", km.LAND_SCALE, factor(land_factor)))
        case.band([empty] * width, plans[row][1], rng)
        case.flush()

    wins = sum(1 for word in case.engine.results if km.unpack_result(word)["kind"] == km.PROJECTED)
    if wins < 18:
        raise km.ModelError("projection: only %d projected winners" % wins)

    # Bands at the factor limits, with their own record order
    clip_rng = random.Random(42)
    first_clip = len(case.engine.results)
    for _, ((scale_factor, land_factor), records, _) in clip_plans:
        case.add(("write", km.SCALE, factor(scale_factor)), ("write", km.LAND_SCALE, factor(land_factor)))
        case.band([empty] * width, records, clip_rng)
        case.flush()

    wins = sum(1 for word in case.engine.results[first_clip:] if km.unpack_result(word)["kind"] == km.PROJECTED)
    if wins < 8:
        raise km.ModelError("projection: only %d projected winners at the factor limits" % wins)

    case.finish()
    check_clip_bands(case, clip_plans)
    return case


# ============================================================================
# Projection at the factor limits
# ============================================================================

CLIP_FACTORS = [(4095, 1), (-4096, -1), (256, 4095), (256, -4096)]


def unclipped_scale(component, factor_value):
    product = factor_value * component
    magnitude = (abs(product) + 127) >> 8
    return -magnitude if product < 0 else magnitude


def wrapped_scale(component, factor_value):
    return km.signed(unclipped_scale(component, factor_value), 16)


def clip_bands(width, height, lanes, first_row):
    """Four bands whose scaled components clip at both ends of Clip3.

    With SCALE at 4095 and -4096 and LAND_SCALE at +-1, large stored vectors
    give clipped candidates that land next to their source. With LAND_SCALE
    at 4095 and -4096, the cheapest records of the band have landing motions
    that clip, and they are dropped although a wrapped motion would land
    inside the band."""
    rng = random.Random(43)
    half = lanes // 2
    shapes = [(1, 0), (-1, 0), (0, 1), (0, -1), (1, -1), (-1, 1)]
    plans = []

    for number, (scale_factor, land_factor) in enumerate(CLIP_FACTORS):
        row = (first_row + number) % height
        settings = {"width": width, "height": height, "row": row,
                    "scale": factor(scale_factor), "land_scale": factor(land_factor)}

        def lands(vector, source, scale_function=km.scale):
            ux = scale_function(vector[0], land_factor)
            uy = scale_function(vector[1], land_factor)
            column, landed_row = km.landing(source[0], source[1], ux, uy)
            return column if landed_row == row and 0 <= column < width else None

        records = []
        if abs(land_factor) == 1:
            # Clipped candidates, one component large and one small
            for column in range(width):
                shape = shapes[column % len(shapes)]
                vector = tuple(sign * rng.randint(2100, 4000) if sign else rng.randint(-6, 6) for sign in shape)
                if lands(vector, (column, row)) != column:
                    raise km.ModelError("projection: clip record of column %d does not land" % column)
                records.append(temporal(vector, rng.randint(100, 2000), column, row))

            # Both extremes of a component, cheaper than the column's record
            for extreme, target in ((32767, 3), (-32768, 8)):
                vector = (extreme, rng.randint(-6, 6))
                sources = [sx for sx in range(width) if lands(vector, (sx, row)) == target]
                records.append(temporal(vector, 50, sources[0], row))
        else:
            # Ordinary landings up to a few columns and one row away
            for column in range(width):
                if column % 4 == 3:
                    continue
                for _ in range(4000):
                    vector = (rng.randint(-40, 40), rng.randint(-6, 6))
                    ux = km.scale(vector[0], land_factor)
                    uy = km.scale(vector[1], land_factor)
                    source = (column - ((32 - ux) >> 6), row - ((32 - uy) >> 6))
                    if 0 <= source[0] < width and 0 <= source[1] < height:
                        break
                else:
                    raise km.ModelError("projection: no landing record for column %d" % column)
                records.append(temporal(vector, rng.randint(100, 2000), source[0], source[1]))

            # Landing motions that clip, and would land inside the band if wrapped
            for axis in (0, 1):
                for extreme in (4096, -4096, 4097, -4097, 32767, -32768):
                    vector = [rng.randint(-1, 1), rng.randint(-1, 1)]
                    vector[axis] = extreme
                    vector = tuple(vector)
                    if wrapped_scale(extreme, land_factor) == km.scale(extreme, land_factor):
                        continue
                    sources = [sx for sx in range(width) if lands(vector, (sx, row), wrapped_scale) is not None]
                    if not sources:
                        continue
                    source = (rng.choice(sources), row)
                    if lands(vector, source) is not None:
                        raise km.ModelError("projection: clipped landing kept")
                    records.append(temporal(vector, 1, source[0], source[1]))

        field = km.project(records, settings)
        motions = []
        for column in range(width):
            if column in field:
                centre = km.clamp_candidate(field[column][:2], column, settings, lanes)
                edge = (rng.choice((-half, lanes - 1 - half)), rng.choice((-4, 3)))
                motion = (centre[0] + edge[0], centre[1] + edge[1])
            else:
                drawn = quarter((rng.randint(-24, 24), rng.randint(-8, 8)))
                motion = km.clamp_candidate(drawn, column, settings, lanes)
            motions.append(motion)

        rng.shuffle(records)
        plans.append((row, ((scale_factor, land_factor), records, motions)))

    return plans


def check_clip_bands(case, plans):
    """Both factor limits are used, both ends of Clip3 are reached by
    candidates and by landing motions, and a model that wraps instead of
    clipping, or that drops the factor's sign, gives other results."""
    reached = set()
    for _, ((scale_factor, land_factor), records, _) in plans:
        for data in records:
            record = km.decode_temporal(data)
            for name, factor_value in (("SCALE", scale_factor), ("LAND_SCALE", land_factor)):
                if factor_value in (4095, -4096):
                    reached.add((name, factor_value))
                for component in (record["x"], record["y"]):
                    if not -32768 <= unclipped_scale(component, factor_value) <= 32767:
                        reached.add((name, km.scale(component, factor_value)))
    wanted = {(name, value) for name in ("SCALE", "LAND_SCALE") for value in (4095, -4096, 32767, -32768)}
    if not wanted <= reached:
        raise km.ModelError("projection: clip points missing %r" % sorted(wanted - reached))

    saved = km.scale
    for name, variant in (("wrapped", wrapped_scale), ("unsigned factor", lambda c, k: saved(c, k & 0x1FFF))):
        km.scale = variant
        try:
            engine = km.Engine(case.layout.memory(), case.beats, case.lanes)
            engine.run(case.ops)
        except km.ModelError:
            engine = None
        finally:
            km.scale = saved
        if engine is not None and engine.results == case.engine.results:
            raise km.ModelError("projection: a %s projection gives the same results" % name)


# ============================================================================
# Frame edges
# ============================================================================


def edges_w256(lanes):
    rng = random.Random(51)
    width, height = 256, 2
    texture = Texture(511, 16 * width, 16 * height)
    note = "One band at W = 256 with landings at columns -1 and 256 and a 257th neighbour record."
    case = Case("edges_w256", note, lanes)
    ref_base, stride = case.layout.add_picture(texture, 16 * width, 16 * height)

    background = (2, 1)
    first = (19, 7)
    last = (-20, 0)

    def motion(column):
        return {0: first, width - 1: last}.get(column, background)

    for column in range(width):
        case.beats += block_beats(texture, column, 0, motion(column), 2, rng)

    case.start()
    case.registers(width, height, ref_base, stride, gmv0=None, gmv1=None)

    # Record 0 and the ignored record 256 carry vectors that a wrapped column would show
    neighbours = [neighbour(quarter((-30, 6)), quarter((-40, 9)))]
    for column in range(1, width - 1):
        colocated = jitter(rng, quarter(background), 5) if rng.randrange(4) else None
        top = jitter(rng, quarter((rng.randint(-20, 20), rng.randint(0, 9))), 2) if rng.randrange(3) == 0 else None
        neighbours.append(neighbour(colocated, top))
    neighbours.append(neighbour(None, None))
    neighbours.append(neighbour(quarter((50, 9)), quarter((60, 9))))

    # Landings at 0 and W-1 are kept, at -1 and W dropped although cheaper
    temporals = [temporal((64, 0), 900, 1, 0),
                 temporal((-64, 0), 900, width - 2, 0),
                 temporal((64, 0), 10, 0, 0),
                 temporal((-64, 0), 10, width - 1, 0)]
    for source in rng.sample(range(2, width - 2), 24):
        temporals.append(temporal(jitter(rng, quarter(background), 3), rng.randint(100, 3000), source, 0))
    rng.shuffle(temporals)

    case.band(neighbours, temporals, rng)
    case.flush()
    case.finish()
    return case


def edges_small(lanes):
    rng = random.Random(61)
    note = "Frames of 3 x 3 and 4 x 2 blocks with clamped candidates. SLVERR marks every word outside the picture."
    case = Case("edges_small", note, lanes)
    frames = [(3, 3, 611), (4, 2, 612)]
    textures = []
    pictures = []
    for width, height, seed in frames:
        texture = Texture(seed, 16 * width, 16 * height)
        textures.append(texture)
        pictures.append(case.layout.add_picture(texture, 16 * width, 16 * height,
                                                pad_rows=24, pad_words=1, mark_outside=True))

    far = 2000
    directions = [(-far, 0), (far, 0), (0, -far), (0, far), (-far, -far), (far, far), (far, -far), (-far, far)]
    motions = []
    for (width, height, _), texture in zip(frames, textures):
        frame_motions = {}
        for row in range(height):
            for column in range(width):
                motion = (rng.randint(-3, 3), rng.randint(-3, 3))
                frame_motions[(column, row)] = motion
                case.beats += block_beats(texture, column, row, motion, 2, rng)
        motions.append(frame_motions)

    case.start()
    gmvs = [((-far, -far), (far, far)), ((far, -far), (-far, far))]
    for number, ((width, height, _), (ref_base, stride)) in enumerate(zip(frames, pictures)):
        case.registers(width, height, ref_base, stride, gmv0=gmvs[number][0], gmv1=gmvs[number][1])
        for row in range(height):
            neighbours = []
            for column in range(width + 1):
                colocated = directions[(column + 3 * row + number) % 8]
                top = directions[(column + 5 * row + 2 * number + 3) % 8]
                if column == width:
                    colocated, top = (far, far), (-far, far)
                neighbours.append(neighbour(colocated, top))
            temporals = [temporal((64, 0), 4, 0, row),
                         temporal((-64, 0), 4, width - 1, row),
                         temporal(rng.choice(directions), 50, rng.randrange(width), row)]
            case.band(neighbours, temporals, rng)
            case.flush()

    case.finish()
    return case


# ============================================================================
# Read error
# ============================================================================


def read_error(lanes):
    note = "One picture word answers SLVERR, and STATUS.READ_ERROR is cleared at the end."
    arguments = ("read_error", 71, 6, 3, 2, lanes, note)
    base = workload(*arguments, object_columns=(2, 4))

    def dropped_words(engine):
        words = set()
        for block in engine.blocks:
            for _, cx, cy in set(block["early"] + block["reserve"]) - set(block["final"]):
                words.update(km.window_words(block["column"], block["settings"], cx, cy, lanes))
        return words

    # One word that final-set windows read and no dropped early-set window does
    final_words = []
    for block in base.engine.blocks:
        for address in km.requested_words(block, lanes):
            if address not in final_words:
                final_words.append(address)
    avoid = dropped_words(base.engine)
    for address in final_words[len(final_words) // 3:]:
        if address in avoid:
            continue
        index = (address - BASE) // km.WORD_BYTES
        case = workload(*arguments, object_columns=(2, 4), error_words=(index,))
        flagged = sum(1 for word in case.engine.results if km.unpack_result(word)["error"])
        if address in dropped_words(case.engine) or flagged == 0:
            continue
        return case
    raise km.ModelError("read_error: no suitable word")


# ============================================================================
# Dropped window errors
# ============================================================================


DROP_ERROR_WIDTH = 8
DROP_ERROR_BANDS = 4


def drop_error_frame(lanes, error_words=()):
    """Four bands of a frame of 16 bands, so that far vectors read rows that
    no other window reads. GMV0 and GMV1 point far down, to rows of each
    band's own, and in band 2 the co-located vectors do too. Motion
    alternates between two vectors from column to column, so left, the
    co-located candidate and zero fill the final set with GMV0 and keep
    GMV1 out of it."""
    rng = random.Random(101)
    width = DROP_ERROR_WIDTH
    height = 16
    note = ("Error words in held windows that the final set drops (bands 0, 1 and 3), in held windows "
            "that it keeps (band 1), in co-located windows (band 2) and in a kept and a dropped window "
            "(band 3). STATUS is read after each band. The testbench also sets CTRL.HALT with a beat held "
            "in band 1, resets the register port while DROP_ERROR is set, and ends with a core reset.")
    case = Case("drop_error", note, lanes, error_requests=True)
    texture = Texture(101, 16 * width, 16 * height)
    ref_base, stride = case.layout.add_picture(texture, 16 * width, 16 * height)
    for index in error_words:
        case.layout.errors[index] = 1

    motions = [(12, 2), (-12, 2)]
    far = [100, 124, 148, 172]
    far_colocated = 44

    for row in range(DROP_ERROR_BANDS):
        for column in range(width):
            case.beats += block_beats(texture, column, row, motions[column % 2], 3, rng)

    case.start()
    case.registers(width, height, ref_base, stride)

    # Status ops after each band. Bit 2 is cleared after bands 0 and 1, and
    # bit 1 after bands 2 and 3.
    status_ops = [
        [("read", km.STATUS, None), ("write", km.STATUS, 0x4), ("read", km.STATUS, None)],
        [("write", km.STATUS, 0x6), ("read", km.STATUS, None)],
        [("read", km.STATUS, None), ("write", km.STATUS, 0x2), ("read", km.STATUS, None)],
        [("read", km.STATUS, None), ("write", km.STATUS, 0x2), ("read", km.STATUS, None)],
    ]

    above = []
    for row in range(DROP_ERROR_BANDS):
        case.add(("write", km.GMV0, pack_vector(quarter((0, far[row] + 12)))),
                 ("write", km.GMV1, pack_vector(quarter((0, far[row])))))
        neighbours = []
        for column in range(width):
            colocated = motions[column % 2]
            if row == 2:
                colocated = (colocated[0], far_colocated)
            top = above[column] if above else None
            neighbours.append(neighbour(jitter(rng, quarter(colocated), 4), top))
        case.band(neighbours, [], rng)
        results = case.flush()
        above = [result_vector(word) for word in results[-width:]]
        case.add(("wait", len(results)), *status_ops[row])
        case.flush()

    case.finish()
    return case


def window_classes(engine, lanes):
    """Word index -> set of (block, class) over every requested window.

    The class is dropped for a held window that the final set drops, kept
    for a held window that it keeps, anchor for a co-located or projected
    window, unused for a written window that it drops, and written for any
    other."""
    classes = {}
    for number, block in enumerate(engine.blocks):
        final_kinds = {kind for kind, _, _ in block["final"]}
        windows = list(block["early"]) + list(block["reserve"])
        windows += [entry for entry in block["final"] if entry not in windows]
        for kind, cx, cy in windows:
            if kind in block["held"]:
                label = "kept" if kind in final_kinds else "dropped"
            elif kind in (km.COLOCATED, km.PROJECTED):
                label = "anchor"
            elif kind in final_kinds:
                label = "written"
            else:
                label = "unused"
            for address in km.window_words(block["column"], block["settings"], cx, cy, lanes):
                index = (address - BASE) // km.WORD_BYTES
                classes.setdefault(index, set()).add((number, label))
    return classes


def band_words(classes, labels, row):
    """Words that only windows of the given classes in blocks of one band read."""
    blocks = set(range(row * DROP_ERROR_WIDTH, (row + 1) * DROP_ERROR_WIDTH))
    return [index for index, uses in sorted(classes.items())
            if {kind for _, kind in uses} == set(labels) and {number for number, _ in uses} <= blocks]


def cover_blocks(classes, words):
    """A word for each block that some word reaches, in word order."""
    chosen = []
    covered = set()
    for index in words:
        blocks = {number for number, _ in classes[index]}
        if not blocks <= covered:
            chosen.append(index)
            covered |= blocks
    return chosen, covered


def drop_error(lanes):
    # Discarded beats change no result, so the words of bands 0 and 1 are
    # taken from the frame without errors. Band 1 gets a dropped and a kept
    # held word in every block that has them, so that whichever block is
    # held at the HALT discards an error beat of a window that it keeps.
    base = drop_error_frame(lanes)
    classes = window_classes(base.engine, lanes)
    words = band_words(classes, {"dropped"}, 0)
    if not words:
        raise km.ModelError("drop_error: no word of band 0 only in dropped windows")
    chosen = [words[len(words) // 2]]

    dropped, held_blocks = cover_blocks(classes, band_words(classes, {"dropped"}, 1))
    if len(held_blocks) < DROP_ERROR_WIDTH - 2:
        raise km.ModelError("drop_error: only %d blocks of band 1 drop an error word" % len(held_blocks))
    kept, kept_blocks = cover_blocks(classes, band_words(classes, {"kept"}, 1))
    if len(kept_blocks) < DROP_ERROR_WIDTH - 1:
        raise km.ModelError("drop_error: only %d blocks of band 1 keep an error word" % len(kept_blocks))
    chosen += dropped + kept

    # A co-located window's error changes the results of its block
    words = band_words(classes, {"anchor"}, 2)
    if not words:
        raise km.ModelError("drop_error: no word of band 2 only in co-located windows")
    chosen.append(words[len(words) // 2])
    case = drop_error_frame(lanes, chosen)

    # Band 3 follows band 2's results, which the error can change. It gets a
    # dropped word and a word of a kept and a dropped window.
    classes = window_classes(case.engine, lanes)
    picks = [({"dropped"}, 3), ({"dropped", "kept"}, 3)]
    for labels, row in picks:
        words = band_words(classes, labels, row)
        if not words:
            raise km.ModelError("drop_error: no word of band %d only in %s windows" % (row, sorted(labels)))
        chosen.append(words[len(words) // 2])
    case = drop_error_frame(lanes, chosen)

    # Each word keeps its classes in the final frame, and STATUS shows them
    classes = window_classes(case.engine, lanes)
    wanted = [{"dropped"}] * (1 + len(dropped)) + [{"kept"}] * len(kept) + [{"anchor"}]
    wanted += [labels for labels, _ in picks]
    for index, labels in zip(chosen, wanted):
        if {label for _, label in classes[index]} != labels:
            raise km.ModelError("drop_error: word %d is read by %s" % (index, sorted(classes[index])))
    reads = [op[2] for op in case.ops if op[0] == "read" and op[1] == km.STATUS]
    if reads != [0x5, 0x1, 0x1, 0x3, 0x1, 0x7, 0x5, 0x5]:
        raise km.ModelError("drop_error: STATUS reads %s" % ["%x" % value for value in reads])
    flagged = [km.unpack_result(word)["error"] for word in case.engine.results]
    if not all(flagged[number] for number in kept_blocks):
        raise km.ModelError("drop_error: a block of band 1 with a kept error word has no error flag")
    if not any(flagged[3 * DROP_ERROR_WIDTH:4 * DROP_ERROR_WIDTH]):
        raise km.ModelError("drop_error: no result of band 3 carries the error flag")
    return case


# ============================================================================
# Short band
# ============================================================================


def short_band(lanes):
    rng = random.Random(81)
    width, height = 8, 3
    texture = Texture(811, 16 * width, 16 * height)
    case = Case("short_band", "Bands with 8, 5, 3, no and one neighbour records.", lanes)
    ref_base, stride = case.layout.add_picture(texture, 16 * width, 16 * height)
    rows = [0, 1, 2, 0]
    motions = []
    for row in rows:
        band = []
        for column in range(width):
            motion = (rng.randint(-6, 6), rng.randint(-3, 3))
            band.append(motion)
            case.beats += block_beats(texture, column, row, motion, 2, rng)
        motions.append(band)

    # A last band on row 1 whose only record is column 0's neighbour record
    lone_rng = random.Random(82)
    lone_motion = (24, -8)
    for column in range(width):
        motion = lone_motion if column == 0 else (lone_rng.randint(-6, 6), lone_rng.randint(-3, 3))
        case.beats += block_beats(texture, column, 1, motion, 2, lone_rng)

    case.start()
    case.registers(width, height, ref_base, stride, gmv0=quarter((5, 0)))

    # Full band whose late columns would show if a short band kept them
    neighbours = [neighbour(quarter(motion), quarter((-30, 10))) for motion in motions[0][:5]]
    neighbours += [neighbour(quarter((40, 8)), quarter((-40, 8))) for _ in range(3)]
    temporals = [temporal(quarter(motion), 300, column, 0) for column, motion in enumerate(motions[0])]
    case.band(neighbours, temporals, rng)

    # Five neighbour records, seed_last on a temporal record
    neighbours = [neighbour(quarter(motion), None) for motion in motions[1][:5]]
    for data in neighbours:
        case.add(("seed", 0, 0, data))
    case.add(("seed", 1, 1, temporal(quarter(motions[1][6]), 300, 6, 1)))

    # Three neighbour records, seed_last on the third
    neighbours = [neighbour(quarter(motion), quarter(motions[1][column])) for column, motion in enumerate(motions[2][:3])]
    for number, data in enumerate(neighbours):
        case.add(("seed", 0, 1 if number == 2 else 0, data))

    # One temporal record alone
    case.add(("seed", 1, 1, temporal(quarter(motions[3][4]), 300, 4, 0)))

    # One neighbour record alone, which is both first and last
    case.add(("seed", 0, 1, neighbour(quarter(lone_motion), quarter((-36, 10)))))
    results = case.flush()
    if km.unpack_result(results[-width])["kind"] != km.COLOCATED:
        raise km.ModelError("short_band: the lone neighbour record does not win block 0")
    case.finish()
    return case


# ============================================================================
# Band rows at or past HEIGHT
# ============================================================================


def row_past_height(lanes):
    """HEIGHT lowered before the last band of a frame: the band takes a row
    at or past the new HEIGHT, and its candidates clamp into the picture."""
    rng = random.Random(131)
    width, height = 3, 3
    texture = Texture(1311, 16 * width, 16 * height)
    note = ("Bands at rows 0 and 1 of a picture of HEIGHT 3, then GEOMETRY is written with HEIGHT 2, so the "
            "next bands take rows 2 and 3, at and past the new HEIGHT. Every window stays inside the "
            "picture, whose memory image has no rows beyond it.")
    case = Case("row_past_height", note, lanes)
    ref_base, stride = case.layout.add_picture(texture, 16 * width, 16 * height)
    rows = [0, 1, 2, 3]
    for row in rows:
        for column in range(width):
            case.beats += block_beats(texture, column, min(row, 1), (0, 0), 2, rng)

    case.start()
    case.registers(width, height, ref_base, stride)
    neighbours = [neighbour(None, None) for _ in range(width)]
    for row in rows:
        if row == 2:
            case.add(("write", km.GEOMETRY, geometry(width, 2)),
                     ("read", km.BAND, None))
        case.band(neighbours, [], rng)
        case.flush()
    case.add(("read", km.BAND, None))
    rows_seen = [block["row"] for block in case.engine.blocks[::width]]
    if rows_seen != rows:
        raise km.ModelError("row_past_height: bands take rows %r" % rows_seen)
    case.finish()
    return case


# ============================================================================
# Left dropping the windows that an open set writes early
# ============================================================================


def left_drops(lanes):
    """Open sets whose left drops early windows in every block of a band.
    In input A (four bands of HEIGHT 4) left is the zero vector and drops
    the zero window. In input B (four bands of HEIGHT 5) left overlaps
    top-right and zero and not top. In inputs C to F (five bands each)
    every best vector lies in the range of the previous block's zero or
    GMV candidate, so left drops zero and GMV0 in turn (inputs C, E and
    F, with top-right too in input F's even columns) or zero and GMV1
    (input D). In input G (five bands) left pushes the last early window,
    GMV0, out of every open set past column 1."""
    rng = random.Random(141)
    width, height = 40, 5
    texture = Texture(1411, 16 * width, 16 * height)
    note = ("Input A: bands of HEIGHT 4 in which every best vector is zero, top is (20, 0) pixels, "
            "GMV0 (-30, 0) and GMV1 (0, 12). Input B: bands of HEIGHT 5 whose tops alternate at -L "
            "and +L pixels and whose blocks are displaced by -2L/3 and +2L/3 pixels, with GMV0 (30, 0) "
            "and GMV1 (-30, 0). Input C: two bands of any content, then three bands whose tops are (0, 12) pixels "
            "and whose blocks are displaced by 30 pixels in even columns and not in odd ones, with GMV0 "
            "(30, 0) and GMV1 (-30, 0). Input D: as input C with tops (0, -12) pixels, GMV0 (-66, 0) and GMV1 "
            "(70, 0), and blocks displaced by -2 pixels in even columns and by 74 in odd ones. Input E: as "
            "input C with GMV0 (-30, 0) and GMV1 (30, 0), tops (0, 12) pixels in even columns and (0, -12) in "
            "odd ones, and blocks displaced by -26 and -2 pixels. Input F: as input E with GMV1 (70, 0), tops "
            "(12, 0) and (-12, 0) pixels, and blocks displaced by -31 and -4 pixels. Input G: as input E "
            "with GMV0 (-55, 0) and GMV1 (-13, 0), tops (0, 12) and (11, 3) pixels, and blocks displaced "
            "by -17 and -16 pixels. No co-located or temporal record.")
    case = Case("left_drops", note, lanes)
    ref_base, stride = case.layout.add_picture(texture, 16 * width, 16 * height)
    if stride < 640:
        raise km.ModelError("left_drops: stride %d" % stride)

    top_b = lanes
    shift_b = (2 * lanes) // 3
    rows_a = [0, 1, 2, 3]
    rows_b = [0, 1, 2, 3]
    rows_c = [4, 0, 1, 2, 3]
    rows_d = [4, 0, 1, 2, 3]
    rows_e = [4, 0, 1, 2, 3]
    for row in rows_a:
        for column in range(width):
            case.beats += block_beats(texture, column, row, (0, 0), 0, rng)
    for row in rows_b:
        for column in range(width):
            motion = (0, 0) if row == 0 else ((-shift_b, 0) if column % 2 == 0 else (shift_b, 0))
            case.beats += block_beats(texture, column, row, motion, 0, rng)
    for row in rows_c:
        for column in range(width):
            shift = 30 if row in (1, 2, 3) and column % 2 == 0 and column != 38 else 0
            case.beats += block_beats(texture, column, row, (shift, 0), 0, rng)
    for row in rows_d:
        for column in range(width):
            shift = -2 if column % 2 == 0 else 74
            if row not in (1, 2, 3) or not 0 <= 16 * column + shift <= 16 * width - 16:
                shift = 0
            case.beats += block_beats(texture, column, row, (shift, 0), 0, rng)
    for shifts in ((-26, -2), (-31, -4), (-17, -16)):
        for row in rows_e:
            for column in range(width):
                shift = shifts[column % 2]
                if row not in (1, 2, 3) or not 0 <= 16 * column + shift <= 16 * width - 16:
                    shift = 0
                case.beats += block_beats(texture, column, row, (shift, 0), 0, rng)

    case.start()
    case.registers(width, 4, ref_base, stride, gmv0=quarter((-30, 0)), gmv1=quarter((0, 12)))
    for row in rows_a:
        case.band([neighbour(None, quarter((20, 0))) for _ in range(width)], [], rng)
        case.flush()

    case.add(("write", km.GEOMETRY, geometry(width, height)),
             ("write", km.GMV0, pack_vector(quarter((30, 0)))),
             ("write", km.GMV1, pack_vector(quarter((-30, 0)))))
    for row in rows_b:
        if row == 0:
            records = [neighbour(None, None) for _ in range(width)]
        else:
            records = [neighbour(None, quarter((-top_b, 0) if column % 2 == 0 else (top_b, 0)))
                       for column in range(width)]
        case.band(records, [], rng)
        case.flush()

    # Input C: a band at row 4 and one at row 0 of any content, then three
    # bands whose tops are (0, 12) pixels and whose best vectors alternate
    # between the range of GMV0 (30, 0) in even columns and that of zero in
    # odd ones (and in column 38, where 30 would leave the picture).
    for row in rows_c:
        if row in (4, 0):
            records = [neighbour(None, None) for _ in range(width)]
        else:
            records = [neighbour(None, quarter((0, 12))) for _ in range(width)]
        case.band(records, [], rng)
        case.flush()

    # Input D: as input C with tops (0, -12) pixels, GMV0 (-66, 0) and
    # GMV1 (70, 0). The best vectors alternate between (-2, 0), in the
    # range of zero, in even columns and (74, 0), in that of GMV1, in odd
    # ones (blocks whose displaced place would leave the picture stay in
    # place). Each block's left then overlaps the window of the kind whose
    # range holds it without being its vector, and every best vector lies
    # at least 64 pixels from the GMV window that it does not overlap.
    case.add(("write", km.GMV0, pack_vector(quarter((-66, 0)))),
             ("write", km.GMV1, pack_vector(quarter((70, 0)))))
    for row in rows_d:
        if row in (4, 0):
            records = [neighbour(None, None) for _ in range(width)]
        else:
            records = [neighbour(None, quarter((0, -12))) for _ in range(width)]
        case.band(records, [], rng)
        case.flush()

    # Inputs E and F: as input D with GMV0 (-30, 0) and GMV1 (30, 0) or
    # (70, 0), tops that alternate between two vectors, and best vectors
    # that alternate between the range of zero and that of GMV0, so that
    # left drops one or two early windows of every open set past column 1.
    # In input E the tops are (0, 12) and (0, -12) pixels and the blocks
    # are displaced by -26 and -2 pixels; in input F the tops are (12, 0)
    # and (-12, 0) and the displacements -31 and -4 (column 0 stays in
    # place).
    for gmv1, tops, shifts in (((30, 0), ((0, 12), (0, -12)), (-26, -2)),
                               ((70, 0), ((12, 0), (-12, 0)), (-31, -4))):
        case.add(("write", km.GMV0, pack_vector(quarter((-30, 0)))),
                 ("write", km.GMV1, pack_vector(quarter(gmv1))))
        for row in rows_e:
            if row in (4, 0):
                records = [neighbour(None, None) for _ in range(width)]
            else:
                records = [neighbour(None, quarter(tops[column % 2])) for column in range(width)]
            case.band(records, [], rng)
            case.flush()

    # Input G: GMV0 (-55, 0), GMV1 (-13, 0), tops (0, 12) pixels in even
    # columns and (11, 3) in odd ones, blocks displaced by -17 and -16
    # pixels, so that every best vector lies in the range of GMV1, which
    # goes to the reserve. The early set is then top, top-right, zero and
    # GMV0, and left, the previous block's best, overlaps none of them and
    # pushes GMV0, the last, out of the final set; the previous block's
    # left, searched last, holds that best, so a range not yet searched
    # decides whether GMV0 stays.
    case.add(("write", km.GMV0, pack_vector(quarter((-55, 0)))),
             ("write", km.GMV1, pack_vector(quarter((-13, 0)))))
    for row in rows_e:
        if row in (4, 0):
            records = [neighbour(None, None) for _ in range(width)]
        else:
            records = [neighbour(None, quarter((0, 12) if column % 2 == 0 else (11, 3))) for column in range(width)]
        case.band(records, [], rng)
        case.flush()

    rows_seen = [block["row"] for block in case.engine.blocks[::width]]
    if rows_seen != rows_a + rows_b + rows_c + rows_d + rows_e + rows_e + rows_e:
        raise km.ModelError("left_drops: bands take rows %r" % rows_seen)

    # Bands 1 and 2 of input A drop the zero window for left in every block
    # past column 0, and bands 2 and 3 of input B drop top-right and zero
    # past column 1, each keeping four windows; the last two columns clamp.
    def drops(block, kinds):
        early = {kind for kind, _, _ in block["early"]}
        final = {kind for kind, _, _ in block["final"]}
        return len(block["final"]) == 4 and all(kind in early and kind not in final for kind in kinds)

    for band, first, kinds in ((1, 1, (km.ZERO,)), (2, 1, (km.ZERO,)),
                               (6, 2, (km.TOP_RIGHT, km.ZERO)), (7, 2, (km.TOP_RIGHT, km.ZERO))):
        blocks = case.engine.blocks[band * width + first:(band + 1) * width - 2]
        missed = [block["column"] for block in blocks if not drops(block, kinds)]
        if missed:
            raise km.ModelError("left_drops: band %d, columns %r keep a window that left should drop" % (band, missed))
    # Bands 10 and 11 of input C drop zero in even columns and GMV0 in odd
    # ones past column 1, each keeping four windows.
    for band in (10, 11):
        blocks = case.engine.blocks[band * width + 2:(band + 1) * width - 2]
        missed = [block["column"] for block in blocks
                  if not drops(block, (km.ZERO,) if block["column"] % 2 == 0 else (km.GMV0_KIND,))]
        if missed:
            raise km.ModelError("left_drops: band %d, columns %r keep a window that left should drop" % (band, missed))
    # Bands 21 and 22 of input E drop zero in even columns and GMV0 in odd
    # ones past column 1, and bands 26 and 27 of input F drop zero and
    # top-right in even columns and GMV0 in odd ones, each keeping four
    # windows. Their displacements are whole pixels, not scaled by LANES:
    # at LANES 9 the best vector of an even block lies in the range of
    # GMV0, and at a LANES whose ranges do not reach it the pattern
    # differs, so these two inputs are checked at LANES 9 only.
    checked = ((21, (km.ZERO,)), (22, (km.ZERO,)),
               (26, (km.ZERO, km.TOP_RIGHT)), (27, (km.ZERO, km.TOP_RIGHT))) if lanes == 9 else ()
    for band, even_kinds in checked:
        blocks = case.engine.blocks[band * width + 2:(band + 1) * width - 2]
        missed = [block["column"] for block in blocks
                  if not drops(block, even_kinds if block["column"] % 2 == 0 else (km.GMV0_KIND,))]
        if missed:
            raise km.ModelError("left_drops: band %d, columns %r keep a window that left should drop" % (band, missed))
    # Bands 31 and 32 of input G drop GMV0 from a full early set past
    # column 1 (at LANES 9, as inputs E and F).
    for band in ((31, 32) if lanes == 9 else ()):
        blocks = case.engine.blocks[band * width + 2:(band + 1) * width - 2]
        missed = [block["column"] for block in blocks
                  if not (len(block["early"]) == 4 and drops(block, (km.GMV0_KIND,)))]
        if missed:
            raise km.ModelError("left_drops: band %d, columns %r keep GMV0" % (band, missed))
    case.finish()
    return case


# ============================================================================
# Main
# ============================================================================


def build_all(lanes):
    reset_core_note = ("The testbench stops the result and current block streams with a beat held, sets "
                       "CTRL.HALT, waits for STATUS.IDLE and resumes. It does the same again, then resets the "
                       "core alone (rst_n with its AXI model), reads a register in the first cycle after, "
                       "then sends every op and beat again from the start and expects all of these results.")
    reset_reg_note = ("The testbench resets the register port alone in mid-traffic during a register write, "
                      "repeats the write if it was not acknowledged, reads a register in the first cycle "
                      "after, and expects these results unchanged.")
    return [
        workload("workload", 11, 12, 4, 3, lanes, "Sustained motion over three bands of 12 blocks.", flat_column=10),
        regs_next_frame(lanes),
        left_displace(lanes),
        no_temporal(lanes),
        projection(lanes),
        edges_w256(lanes),
        edges_small(lanes),
        read_error(lanes),
        short_band(lanes),
        workload("reset_core", 91, 8, 3, 2, lanes, note=reset_core_note, object_columns=(3, 6)),
        workload("reset_reg", 92, 8, 3, 2, lanes, note=reset_reg_note, object_columns=(3, 6)),
        drop_error(lanes),
        row_past_height(lanes),
        left_drops(lanes),
    ]


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases.")
    parser.add_argument("--out", default=CASES_DIR)
    parser.add_argument("--lanes", type=int, default=km.default_lanes())
    args = parser.parse_args()

    for case in build_all(args.lanes):
        case.check()
        case.write(args.out)
        print("%-16s %4d blocks %5d ops %5d words" % (case.name, len(case.engine.results), len(case.ops), len(case.layout.errors)))


if __name__ == "__main__":
    main()
