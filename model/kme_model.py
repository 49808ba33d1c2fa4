# ============================================================================
# kme_model.py
# Bit-exact reference model of Kyanite-ME
# ============================================================================

import os
import re

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# ============================================================================
# Constants
# ============================================================================

ABSENT = 0x8000

COLOCATED = 0
PROJECTED = 1
LEFT      = 2
TOP       = 3
TOP_RIGHT = 4
ZERO      = 5
GMV0_KIND = 6
GMV1_KIND = 7

CTRL        = 0x00
STATUS      = 0x04
GEOMETRY    = 0x08
REF_BASE    = 0x0C
REF_STRIDE  = 0x10
SCALE       = 0x14
LAND_SCALE  = 0x18
GMV0        = 0x1C
GMV1        = 0x20
BLOCK_COUNT = 0x24
BAND        = 0x28

RESET_VALUES = {
    CTRL:       0x0000_0000,
    GEOMETRY:   0x0087_00F0,
    REF_BASE:   0x0000_0000,
    REF_STRIDE: 0x0000_0F00,
    SCALE:      0x0000_0100,
    LAND_SCALE: 0x0000_0100,
    GMV0:       0x0000_8000,
    GMV1:       0x0000_8000,
}

WRITE_MASKS = {
    CTRL:       0x0000_0001,
    GEOMETRY:   0x01FF_01FF,
    REF_BASE:   0xFFFF_FFE0,
    REF_STRIDE: 0x0000_FFE0,
    SCALE:      0x0000_1FFF,
    LAND_SCALE: 0x0000_1FFF,
    GMV0:       0xFFFF_FFFF,
    GMV1:       0xFFFF_FFFF,
}

WINDOW_ROWS = 23
WORD_BYTES  = 32

OP_END   = 0x00
OP_WRITE = 0x01
OP_SEED  = 0x02
OP_WAIT  = 0x03
OP_READ  = 0x04


class ModelError(Exception):
    pass


def default_lanes(root=ROOT):
    path = os.path.join(root, "rtl", "kyanite_me.sv")
    if not os.path.exists(path):
        return 8
    with open(path) as handle:
        match = re.search(r"parameter\s+int\s+LANES\s*=\s*(\d+)", handle.read())
    if match is None:
        return 8
    return int(match.group(1))


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def clip3(low, high, value):
    return max(low, min(high, value))


def sticky(value, set_bit, clear_bit):
    """Next value of a rw1c status bit. A set in the cycle of a clear wins."""
    if set_bit:
        return 1
    if clear_bit:
        return 0
    return value


# ============================================================================
# Projection
# ============================================================================

def scale(component, factor):
    product = factor * component
    magnitude = (abs(product) + 127) >> 8
    if product < 0:
        magnitude = -magnitude
    return clip3(-32768, 32767, magnitude)


def landing(source_column, source_row, ux, uy):
    # Python's >> on a negative number floors, as >>> does in the RTL.
    return (64 * source_column + 32 - ux) >> 6, (64 * source_row + 32 - uy) >> 6


def decode_temporal(data):
    return {
        "x":      signed(data, 16),
        "y":      signed(data >> 16, 16),
        "cost":   (data >> 32) & 0xFFFF,
        "column": (data >> 48) & 0xFF,
        "row":    (data >> 56) & 0xFF,
    }


def project(records, settings):
    """Projected field of a band: column -> (x, y, cost, source index)."""
    factor = signed(settings["scale"], 13)
    land_factor = signed(settings["land_scale"], 13)
    field = {}

    for data in records:
        record = decode_temporal(data)
        candidate_x = scale(record["x"], factor)
        candidate_y = scale(record["y"], factor)
        ux = scale(record["x"], land_factor)
        uy = scale(record["y"], land_factor)
        column, row = landing(record["column"], record["row"], ux, uy)
        if row != settings["row"] or not 0 <= column < settings["width"]:
            continue

        # A later record replaces the stored one only when strictly lower,
        # so a duplicate of cost and source index keeps the earlier record.
        index = (record["row"] << 8) | record["column"]
        stored = field.get(column)
        if stored is None or (record["cost"], index) < (stored[2], stored[3]):
            field[column] = (candidate_x, candidate_y, record["cost"], index)

    return field


# ============================================================================
# Selection
# ============================================================================

def round_pel(component):
    magnitude = (abs(component) + 2) >> 2
    return -magnitude if component < 0 else magnitude


def vector_of(word):
    if word & 0xFFFF == ABSENT:
        return None
    return signed(word, 16), signed(word >> 16, 16)


def candidate_list(column, settings, neighbours, field, left):
    width = settings["width"]
    record = neighbours[column] if column < len(neighbours) else None
    right = neighbours[column + 1] if column + 1 < min(width, len(neighbours)) else None

    listed = []
    if record is not None:
        listed.append((COLOCATED, vector_of(record)))
    if column in field:
        listed.append((PROJECTED, field[column][:2]))
    if column > 0 and left is not None:
        listed.append((LEFT, left))
    if record is not None:
        listed.append((TOP, vector_of(record >> 32)))
    if right is not None:
        listed.append((TOP_RIGHT, vector_of(right >> 32)))
    listed.append((ZERO, (0, 0)))
    listed.append((GMV0_KIND, vector_of(settings["gmv0"])))
    listed.append((GMV1_KIND, vector_of(settings["gmv1"])))

    return [(kind, vector) for kind, vector in listed if vector is not None]


def clamp_candidate(vector, column, settings, lanes):
    half = lanes // 2
    width = settings["width"]
    height = settings["height"]
    row = settings["row"]
    cx = clip3(half - 16 * column, 16 * (width - 1 - column) - (lanes - 1 - half), round_pel(vector[0]))
    cy = clip3(4 - 16 * row, 16 * (height - 1 - row) - 3, round_pel(vector[1]))
    return cx, cy


def overlaps(a, b, lanes):
    return abs(a[0] - b[0]) < lanes and abs(a[1] - b[1]) < 8


def select(listed, column, settings, lanes):
    kept = []
    for kind, vector in listed:
        cx, cy = clamp_candidate(vector, column, settings, lanes)
        if any(overlaps((cx, cy), (kx, ky), lanes) for _, kx, ky in kept):
            continue
        kept.append((kind, cx, cy))
        if len(kept) == 4:
            break
    return kept


def reserve(listed, early, column, settings, lanes):
    """Candidates besides left that the final set can add to the early set.

    Left can drop early windows and so bring back what they had dropped, so
    the reserve is every candidate other than left, outside the early set,
    whose range is clear of a kept co-located or projected candidate.
    Column 0 has no left and no reserve."""
    if column == 0:
        return []
    anchors = [(cx, cy) for kind, cx, cy in early if kind in (COLOCATED, PROJECTED)]
    early_kinds = {kind for kind, _, _ in early}
    windows = []
    for kind, vector in listed:
        if kind in (COLOCATED, PROJECTED, LEFT) or kind in early_kinds:
            continue
        position = clamp_candidate(vector, column, settings, lanes)
        if any(overlaps(position, anchor, lanes) for anchor in anchors):
            continue
        windows.append((kind,) + position)
    return windows


def held_kinds(column, early, spare):
    """Kinds whose beats wait for the final set, which writes or discards them.

    Column 0 writes every early window as it arrives. A block with a
    co-located or projected window holds its other early windows and the
    reserve. An open set writes its early windows too, except the first and,
    when it has four, the last."""
    if column == 0:
        return set()
    held = {kind for kind, _, _ in spare}
    early_kinds = [kind for kind, _, _ in early]
    if COLOCATED in early_kinds or PROJECTED in early_kinds:
        return held | {kind for kind in early_kinds if kind not in (COLOCATED, PROJECTED)}
    held.add(early_kinds[0])
    if len(early_kinds) == 4:
        held.add(early_kinds[-1])
    return held


# ============================================================================
# Memory and fetch
# ============================================================================

class Memory:
    def __init__(self, base, data, errors=None):
        if base % WORD_BYTES or len(data) % WORD_BYTES:
            raise ModelError("memory must be whole 32-byte words")
        self.base = base
        self.data = bytes(data)
        self.errors = list(errors) if errors is not None else [0] * (len(data) // WORD_BYTES)

    def word_index(self, address):
        index = (address - self.base) // WORD_BYTES
        if address < self.base or index >= len(self.errors):
            raise ModelError("address 0x%08x is outside the memory image" % address)
        return index

    def pixel(self, address):
        index = self.word_index(address)
        if self.errors[index]:
            return 0
        return self.data[address - self.base]


def window_origin(column, settings, cx, cy, lanes):
    first_x = 16 * column + cx - lanes // 2
    first_y = 16 * settings["row"] + cy - 4
    return first_x, first_y


def window_words(column, settings, cx, cy, lanes):
    """Byte addresses of the AXI words of one window, in request order."""
    first_x, first_y = window_origin(column, settings, cx, cy, lanes)
    last_x = first_x + 14 + lanes
    words = []
    for r in range(WINDOW_ROWS):
        row_address = settings["ref_base"] + (first_y + r) * settings["ref_stride"]
        first_word = (row_address + first_x) // WORD_BYTES
        last_word = (row_address + last_x) // WORD_BYTES
        for word in range(first_word, last_word + 1):
            words.append(word * WORD_BYTES)
    return words


def fetch_window(memory, column, settings, cx, cy, lanes):
    first_x, first_y = window_origin(column, settings, cx, cy, lanes)
    error = any(memory.errors[memory.word_index(address)]
                for address in window_words(column, settings, cx, cy, lanes))
    rows = []
    for r in range(WINDOW_ROWS):
        row_address = settings["ref_base"] + (first_y + r) * settings["ref_stride"] + first_x
        rows.append([memory.pixel(row_address + i) for i in range(15 + lanes)])
    return rows, error


# ============================================================================
# Search and result
# ============================================================================

def search_positions(lanes):
    half = lanes // 2
    return [(dx, dy) for dy in range(-4, 4) for dx in range(-half, lanes - half)]


def order_key(sad, x, y):
    return sad, abs(x) + abs(y), y, x


def search_block(current, candidates, windows, lanes):
    """Best (key, kind) over the searched candidates of one block."""
    half = lanes // 2
    best = None
    for (kind, cx, cy), rows in zip(candidates, windows):
        for dx, dy in search_positions(lanes):
            start = dx + half
            sad = 0
            for j in range(16):
                reference = rows[dy + 4 + j][start:start + 16]
                sad += sum(map(abs, map(int.__sub__, current[j], reference)))
            key = order_key(sad, 4 * (cx + dx), 4 * (cy + dy))
            if best is None or key < best[0]:
                best = (key, kind)
    return best


def pack_result(x, y, sad, column, kind, searched, error):
    return ((x & 0xFFFF)
            | (y & 0xFFFF) << 16
            | (sad & 0xFFFF) << 32
            | (column & 0xFF) << 48
            | (kind & 0x7) << 56
            | (searched & 0x7) << 59
            | (1 if error else 0) << 62)


def unpack_result(word):
    return {
        "x":        signed(word, 16),
        "y":        signed(word >> 16, 16),
        "sad":      (word >> 32) & 0xFFFF,
        "column":   (word >> 48) & 0xFF,
        "kind":     (word >> 56) & 0x7,
        "searched": (word >> 59) & 0x7,
        "error":    (word >> 62) & 0x1,
    }


def current_block(beats):
    return [[(beat >> (8 * i)) & 0xFF for i in range(16)] for beat in beats]


# ============================================================================
# Ops
# ============================================================================

def encode_op(op):
    name = op[0]
    if name == "write":
        return OP_WRITE << 88 | (op[1] & 0xFF) << 32 | (op[2] & 0xFFFF_FFFF)
    if name == "seed":
        return OP_SEED << 88 | (op[2] & 1) << 65 | (op[1] & 1) << 64 | (op[3] & (2**64 - 1))
    if name == "wait":
        return OP_WAIT << 88 | (op[1] & 0xFFFF_FFFF)
    if name == "read":
        return OP_READ << 88 | (op[1] & 0xFF) << 32 | (op[2] & 0xFFFF_FFFF)
    if name == "end":
        return OP_END << 88
    raise ModelError("unknown op %r" % (name,))


def decode_op(word):
    code = word >> 88
    if code == OP_WRITE:
        return ("write", (word >> 32) & 0xFF, word & 0xFFFF_FFFF)
    if code == OP_SEED:
        return ("seed", (word >> 64) & 1, (word >> 65) & 1, word & (2**64 - 1))
    if code == OP_WAIT:
        return ("wait", word & 0xFFFF_FFFF)
    if code == OP_READ:
        return ("read", (word >> 32) & 0xFF, word & 0xFFFF_FFFF)
    if code == OP_END:
        return ("end",)
    raise ModelError("unknown opcode 0x%02x" % code)


# ============================================================================
# Engine
# ============================================================================

class Engine:
    """The engine from a core reset, driven op by op."""

    def __init__(self, memory, current_beats, lanes=None):
        self.memory = memory
        self.beats = list(current_beats)
        self.lanes = default_lanes() if lanes is None else lanes
        self.results = []
        self.blocks = []
        self.waited = 0
        self.core_reset()

    # Resets

    def core_reset(self):
        """Registers, status, band row and block count to their reset values.

        The frame starts again from its first current block."""
        self.registers = dict(RESET_VALUES)
        self.read_error = 0
        self.drop_error = 0
        self.next_row = 0
        self.band = None
        self.blocks_used = 0
        self.counted_from = len(self.results)

    def register_port_reset(self):
        """Only the handshake is reset, so every register keeps its value."""

    # Registers

    def status_cycle(self, read_error_set=0, drop_error_set=0, clear=0):
        """One core cycle of the status bits, with the write data of a STATUS write."""
        self.read_error = sticky(self.read_error, read_error_set, clear & 0x2)
        self.drop_error = sticky(self.drop_error, drop_error_set, clear & 0x4)

    def write(self, address, data):
        if address == STATUS:
            self.require_quiet("STATUS write")
            self.status_cycle(clear=data)
            return
        if address in WRITE_MASKS:
            self.registers[address] = data & WRITE_MASKS[address]

    def read(self, address):
        if address == STATUS:
            self.require_quiet("STATUS read")
            return 0x1 | self.read_error << 1 | self.drop_error << 2
        if address == BLOCK_COUNT:
            self.require_quiet("BLOCK_COUNT read")
            return (len(self.results) - self.counted_from) & 0xFFFF_FFFF
        if address == BAND:
            return self.next_row
        return self.registers.get(address, 0)

    def require_quiet(self, what):
        # Counters and status are exact only when every closed band has left.
        if self.waited != len(self.results):
            raise ModelError("%s depends on timing: waited for %d of %d results"
                             % (what, self.waited, len(self.results)))

    def settings(self):
        geometry = self.registers[GEOMETRY]
        return {
            "width":      geometry & 0x1FF,
            "height":     (geometry >> 16) & 0x1FF,
            "ref_base":   self.registers[REF_BASE],
            "ref_stride": self.registers[REF_STRIDE],
            "scale":      self.registers[SCALE],
            "land_scale": self.registers[LAND_SCALE],
            "gmv0":       self.registers[GMV0],
            "gmv1":       self.registers[GMV1],
        }

    # Seeds and bands

    def seed(self, kind, last, data):
        if self.band is None:
            settings = self.settings()
            if not 2 <= settings["width"] <= 256 or not 2 <= settings["height"] <= 256:
                raise ModelError("GEOMETRY out of range")
            settings["row"] = self.next_row
            if self.next_row == settings["height"] - 1:
                self.next_row = 0
            else:
                self.next_row = (self.next_row + 1) & 0xFF
            self.band = {"settings": settings, "neighbours": [], "temporal": []}

        if kind:
            self.band["temporal"].append(data)
        else:
            self.band["neighbours"].append(data)

        if last:
            self.process_band(self.band)
            self.band = None

    def process_band(self, band):
        settings = band["settings"]
        width = settings["width"]
        neighbours = band["neighbours"][:width]
        field = project(band["temporal"], settings)
        lanes = self.lanes
        left = None

        for column in range(width):
            first = 16 * self.blocks_used
            if first + 16 > len(self.beats):
                raise ModelError("current beats run out at block %d" % self.blocks_used)
            current = current_block(self.beats[first:first + 16])
            self.blocks_used += 1

            listed = candidate_list(column, settings, neighbours, field, left)
            early = select([item for item in listed if item[0] != LEFT], column, settings, lanes)
            spare = reserve(listed, early, column, settings, lanes)
            final = select(listed, column, settings, lanes)

            windows = []
            error = False
            for _, cx, cy in final:
                rows, window_error = fetch_window(self.memory, column, settings, cx, cy, lanes)
                windows.append(rows)
                error = error or window_error

            # Early-set and reserve windows outside the final set are
            # requested too. Held ones are discarded, and the written early
            # windows of an open set still set READ_ERROR.
            held = held_kinds(column, early, spare)
            final_kinds = {kind for kind, _, _ in final}
            written_error = error
            dropped_error = False
            for kind, cx, cy in early + spare:
                window_error = any(self.memory.errors[self.memory.word_index(address)]
                                   for address in window_words(column, settings, cx, cy, lanes))
                if kind in final_kinds:
                    continue
                if kind in held:
                    dropped_error = dropped_error or window_error
                else:
                    written_error = written_error or window_error

            key, kind = search_block(current, final, windows, lanes)
            sad, _, y, x = key
            self.results.append(pack_result(x, y, sad, column, kind, len(final), error))
            self.status_cycle(read_error_set=written_error, drop_error_set=dropped_error)
            left = (x, y)

            self.blocks.append({
                "row": settings["row"], "column": column, "settings": settings,
                "early": early, "reserve": spare, "final": final, "held": held, "error": error,
            })

    # Ops

    def run(self, ops):
        """Executes ops; returns them with every read's expected value filled in."""
        filled = []
        for op in ops:
            name = op[0]
            if name == "write":
                self.write(op[1], op[2])
            elif name == "seed":
                self.seed(op[1], op[2], op[3])
            elif name == "wait":
                if op[1] > len(self.results):
                    raise ModelError("wait for %d results, only %d can arrive" % (op[1], len(self.results)))
                self.waited = max(self.waited, op[1])
            elif name == "read":
                value = self.read(op[1])
                if op[2] is not None and op[2] != value:
                    raise ModelError("read 0x%02x gives 0x%08x, not 0x%08x" % (op[1], value, op[2]))
                op = ("read", op[1], value)
            elif name == "end":
                filled.append(op)
                break
            else:
                raise ModelError("unknown op %r" % (name,))
            filled.append(op)
        return filled


# ============================================================================
# Requests
# ============================================================================

def requested_words(block, lanes, sets=("final",)):
    """AXI word addresses of one logged block's windows, per candidate."""
    words = []
    for name in sets:
        for _, cx, cy in block[name]:
            words.extend(window_words(block["column"], block["settings"], cx, cy, lanes))
    return words


# ============================================================================
# Case files
# ============================================================================

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


def load_case(directory):
    meta = read_hex(os.path.join(directory, "meta.hex"))
    base, words, op_count, beat_count, result_count, lanes = meta[:6]
    mem = read_hex(os.path.join(directory, "mem.hex"))
    errors = read_hex(os.path.join(directory, "err.hex"))
    ops = [decode_op(word) for word in read_hex(os.path.join(directory, "ops.hex"))]
    beats = read_hex(os.path.join(directory, "cur.hex"))
    expected = read_hex(os.path.join(directory, "expect.hex"))
    counts = (len(mem), len(errors), len(ops), len(beats), len(expected))
    if counts != (words, words, op_count, beat_count, result_count):
        raise ModelError("%s: file lengths %r disagree with meta.hex" % (directory, counts))
    data = b"".join(word.to_bytes(WORD_BYTES, "little") for word in mem)
    return {
        "memory":   Memory(base, data, errors),
        "ops":      ops,
        "beats":    beats,
        "expected": expected,
        "lanes":    lanes,
    }


def check_case(directory):
    """Recomputes a case; returns a list of differences."""
    case = load_case(directory)
    engine = Engine(case["memory"], case["beats"], case["lanes"])
    problems = []
    for op in case["ops"]:
        if op[0] == "read":
            try:
                engine.run([op])
            except ModelError as error:
                problems.append(str(error))
        else:
            engine.run([op])
    if engine.results != case["expected"]:
        first = next((i for i, (a, b) in enumerate(zip(engine.results, case["expected"])) if a != b),
                     min(len(engine.results), len(case["expected"])))
        problems.append("results differ from result %d (%d computed, %d expected)"
                        % (first, len(engine.results), len(case["expected"])))
    return problems


if __name__ == "__main__":
    import sys
    failed = False
    for directory in sys.argv[1:]:
        problems = check_case(directory)
        print("%s: %s" % (directory, "; ".join(problems) if problems else "matches"))
        failed = failed or bool(problems)
    sys.exit(1 if failed else 0)
