"""Reference model of the column calibration block (ccal_top and ccal_tile)."""

import os
import re
from pathlib import Path

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "ccal_tile_pkg.sv"


def package_columns():
    """COLUMNS as the build sets it: the CCAL_COLUMNS define if given, else the package's default."""
    if os.environ.get("CCAL_COLUMNS"):
        return int(os.environ["CCAL_COLUMNS"])
    match = re.search(r"`define\s+CCAL_COLUMNS\s+(\d+)", PACKAGE.read_text())
    if not match:
        raise RuntimeError(f"no default for CCAL_COLUMNS in {PACKAGE.name}")
    return int(match[1])


COLUMNS = package_columns()
TILES = 8
BLOCK_COLUMNS = COLUMNS * TILES

CODE_BITS = 12
WEIGHT_BITS = 16
PIXEL_BITS = 14
SUM_BITS = 20
ACC_BITS = 19
ACC_ROWS = 32

WEIGHT_MAX = (1 << WEIGHT_BITS) - 1
PIXEL_MAX = (1 << PIXEL_BITS) - 1
CODE_MIDDLE = 1 << (CODE_BITS - 1)

# Q12.4 weights of bits 8 to 11 after reset
NOMINAL = (256 << 4, 512 << 4, 1024 << 4, 2048 << 4)


def wrap(value, bits):
    """Two's complement value of the low bits of an integer."""
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def corrected_sum(code, weights, extra=0):
    """Q15.4 sum of the binary byte and the selected MSB weights, as the 20-bit adder holds it."""
    total = (code & 0xFF) << 4
    for bit in range(4):
        if code >> (8 + bit) & 1:
            total += weights[bit]
    return wrap(total + extra, SUM_BITS)


def round_to_pixel(total):
    """Q15.4 to Q12.2, rounding half up, clamped to 14 bits."""
    quarters = (total + 2) >> 2
    return min(max(quarters, 0), PIXEL_MAX)


def pixel(code, weights):
    return round_to_pixel(corrected_sum(code, weights))


def round_acc(acc):
    """round(acc / 4), half up, on the signed accumulator."""
    return (acc + 2) >> 2


def updated_weight(bit, weights, acc):
    """New W(8+bit): 255 plus the lower weights plus the averaged difference, clamped to 16 bits.

    The adder sees the code forced to ones below the measured bit and round(acc / 4) as a sixth addend.
    """
    code = (1 << (8 + bit)) - 1
    total = corrected_sum(code, weights, round_acc(wrap(acc, ACC_BITS)))
    return min(max(total, 0), WEIGHT_MAX)


class Accumulator:
    """One column's 19-bit accumulator with its add and subtract blocks."""

    def __init__(self):
        self.value = 0

    def clear(self):
        self.value = 0

    def take(self, code, subtract):
        difference = code - CODE_MIDDLE
        self.value = wrap(self.value - difference if subtract else self.value + difference, ACC_BITS)


# Signs of the die's noise by conversion index mod 32. Sixteen ones, so the noise cancels over any 32
# consecutive conversions.
NOISE_SIGNS = 0x6A3C9B51


def dithered(sum32, index):
    """Conversion index (mod 32) of a column whose 32 consecutive conversions add up to sum32 LSB."""
    base, extra = divmod(sum32, ACC_ROWS)
    return base + (1 if index % ACC_ROWS < extra else 0)


class ColumnDie:
    """The analog side of one column during calibration.

    positive[k] and negative[k] are the sums of 32 consecutive differences (raw - 2048) that the column returns
    with the positive or the negative half of capacitor 8+k swapped, so 64 m = positive - negative and
    64 o = positive + negative. Conversions are spread as evenly as integers allow over every 32 rows, and
    noise of plus or minus wobble, which cancels over any 32 of them, moves every conversion off that mean
    so that the accumulator sees both signs and irregular carries.
    """

    def __init__(self, positive, negative, wobble=0):
        self.positive = list(positive)
        self.negative = list(negative)
        self.wobble = wobble

    @classmethod
    def from_mismatch(cls, mismatch, offset):
        """Mismatch per bit and offset in LSB, each a multiple of 1/64."""
        positive = [round(32 * (m + offset)) for m in mismatch]
        negative = [round(32 * (offset - m)) for m in mismatch]
        return cls(positive, negative)

    def code(self, bit, half, index):
        """Raw code of the conversion with swap half (+1 or -1) of capacitor 8+bit, clamped to the ADC range."""
        sum32 = self.positive[bit] if half > 0 else self.negative[bit]
        noise = self.wobble if NOISE_SIGNS >> (index % ACC_ROWS) & 1 else -self.wobble
        return min(max(CODE_MIDDLE + dithered(sum32, index) + noise, 0), (1 << CODE_BITS) - 1)


def calibrate_column(codes_of, weights=NOMINAL):
    """Weights after calibrating bits 8 to 11 in order.

    codes_of(bit, half) gives the 32 codes accumulated in that block (half +1 adds, -1 subtracts).
    """
    weights = list(weights)
    for bit in range(4):
        acc = Accumulator()
        for code in codes_of(bit, +1):
            acc.take(code, subtract=False)
        for code in codes_of(bit, -1):
            acc.take(code, subtract=True)
        weights[bit] = updated_weight(bit, weights, acc.value)
    return weights


def calibrate_die(die, weights=NOMINAL):
    """Weights of a column whose die returns 32 consecutive conversions per block."""
    return calibrate_column(lambda bit, half: [die.code(bit, half, index) for index in range(ACC_ROWS)], weights)



# Tile commands and modes
OP_NONE, OP_ACC_CLEAR, OP_ACC_ADD, OP_ACC_SUB, OP_WEIGHT_UPDATE, OP_WEIGHT_WRITE, OP_WEIGHT_READ = range(7)
MODE_CORRECT, MODE_CALIBRATE, MODE_SELFTEST = range(3)
PATTERN_LOW, PATTERN_HIGH = 0x555, 0xAAA


def pattern_code(column, phase):
    return PATTERN_HIGH if (column & 1) ^ phase else PATTERN_LOW


class TileInputs:
    """Values at the tile's input pins for one edge."""

    FIELDS = dict(reset=0, raw_valid=0, mode=0, accept=0, op=0, bit=0, select=0, column=0, wdata=0,
                  swap=0, phase=0, toggle=0, advance=0, flush=0)

    def __init__(self, codes=None, **fields):
        unknown = set(fields) - set(self.FIELDS)
        if unknown:
            raise ValueError(f"unknown tile inputs {sorted(unknown)}")
        for name, value in (self.FIELDS | fields).items():
            setattr(self, name, value)
        self.codes = list(codes) if codes is not None else [0] * COLUMNS


class TileOutputs:
    FIELDS = ("pixel", "pixel_valid", "pixel_start", "status_empty", "status_busy", "status_row", "status_drop",
              "weight_rdata", "swap_ctl")

    def __init__(self, **fields):
        for name in self.FIELDS:
            setattr(self, name, fields.get(name, 0))


class Row:
    """A row in the capture or compress register."""

    def __init__(self, kind, codes, true_weights=True):
        self.kind = kind          # correct, calibrate or pattern
        self.codes = codes
        self.true_weights = true_weights
        self.sign = 0             # +1 or -1 while it belongs to an accumulation block
        self.last = False         # the 32nd row of its block
        self.pixels = None


class TileModel:
    """Cycle model of one tile. edge() applies one rising clk edge with the inputs sampled there
    and returns the outputs after it."""

    def __init__(self):
        self.weights = [list(NOMINAL) for _ in range(COLUMNS)]
        self.complemented = False
        self.acc = [0] * COLUMNS
        self.reset_history = [0, 0]
        self.advance = 0
        self.flush = 0
        self.capture = None
        self.compress = None
        self.capture_refused = False
        self.compress_refused = False
        self.holding = None
        self.held_row = None
        self.emitted = None
        self.next_column = 0
        self.block_rows = 0
        self.block_sign = 0
        self.pending_clear = False
        self.pending_start = 0
        self.pending_update = None
        self.update = None
        self.pending_read = None
        self.writes = [None, None]
        self.toggles = [False, False]
        self.out = TileOutputs(status_empty=1)

    def edge(self, inputs):
        ends_reset = bool(self.reset_history[0])
        weights_reset = bool(self.reset_history[1])
        old_weights = [list(column) for column in self.weights]
        old_acc = list(self.acc)
        old_capture, old_compress = self.capture, self.compress
        held = self.holding is not None
        out = TileOutputs(pixel=self.out.pixel)

        # weights
        if weights_reset:
            self.weights = [list(NOMINAL) for _ in range(COLUMNS)]
            self.complemented = False
        elif not ends_reset:
            if self.toggles[1]:
                self.weights = [[weight ^ WEIGHT_MAX for weight in column] for column in self.weights]
                self.complemented = not self.complemented
            if self.writes[1] is not None:
                column, bit, data = self.writes[1]
                self.weights[column][bit] = data
            if self.update is not None:
                bit, values = self.update
                for column in range(COLUMNS):
                    self.weights[column][bit] = values[column]

        if ends_reset:
            self.capture = self.compress = self.holding = self.emitted = None
            self.capture_refused = self.compress_refused = False
            self.block_rows = 0
            self.pending_clear = False
            self.pending_start = 0
            self.pending_update = self.update = self.pending_read = None
            self.writes = [None, None]
            self.toggles = [False, False]
            out = TileOutputs(status_empty=1)
            block_done = False
        else:
            # update through the compress stage
            self.update = None
            if self.pending_update is not None:
                bit = self.pending_update
                self.update = (bit, [updated_weight(bit, old_weights[c], old_acc[c]) for c in range(COLUMNS)])
            self.pending_update = None

            # accumulators
            block_done = False
            if self.pending_clear:
                self.acc = [0] * COLUMNS
            self.pending_clear = False
            if old_capture is not None and old_capture.sign:
                for column in range(COLUMNS):
                    difference = old_capture.codes[column] - CODE_MIDDLE
                    self.acc[column] = wrap(self.acc[column] + old_capture.sign * difference, ACC_BITS)
                block_done = old_capture.last

            # serializer
            emit = held and self.advance and not self.flush
            self.emitted = None
            if emit:
                self.emitted = (self.held_row, self.next_column)
                out.pixel = self.holding[self.next_column]
                out.pixel_valid = 1
                out.pixel_start = int(self.next_column == 0)
                self.next_column += 1
                if self.next_column == COLUMNS:
                    self.holding = None
            if self.flush:
                self.holding = None

            # holding register
            drop = self.compress_refused
            if old_compress is not None and old_compress.kind != "calibrate":
                free = not held or (emit and self.holding is None) or self.flush
                if old_compress.kind == "pattern" and not old_compress.true_weights:
                    pass
                elif free:
                    self.holding = old_compress.pixels
                    self.held_row = old_compress
                    self.next_column = 0
                elif old_compress.kind == "correct":
                    drop = True
            out.status_drop = int(drop)

            # compress
            self.compress = old_capture
            if old_capture is not None:
                old_capture.pixels = [pixel(old_capture.codes[c], old_weights[c]) for c in range(COLUMNS)]
            self.compress_refused = self.capture_refused
            out.status_row = int(old_capture is not None and old_capture.kind != "pattern")
            out.status_empty = int(old_capture is None and old_compress is None and not held)

            if self.pending_start:
                self.block_rows = ACC_ROWS
                self.block_sign = self.pending_start
            self.pending_start = 0

            out.weight_rdata = self.pending_read or 0
            self.pending_read = None

        # capture
        self.capture = None
        self.capture_refused = False
        if not inputs.reset:
            if inputs.mode == MODE_SELFTEST:
                codes = [pattern_code(c, inputs.phase) for c in range(COLUMNS)]
                self.capture = Row("pattern", codes, true_weights=not self.complemented)
                self.capture_refused = bool(inputs.raw_valid)
            elif inputs.raw_valid and inputs.accept:
                self.capture = Row("correct" if inputs.mode == MODE_CORRECT else "calibrate", list(inputs.codes))
                if self.block_rows:
                    self.capture.sign = self.block_sign
                    self.block_rows -= 1
                    self.capture.last = self.block_rows == 0
            elif inputs.raw_valid:
                self.capture_refused = True

        # A block also ends at an edge that samples correction or self-test, after counting that edge's row
        mode_end = bool(self.block_rows) and inputs.mode not in (MODE_CALIBRATE, 3)
        if mode_end:
            self.block_rows = 0

        busy = (bool(self.block_rows) or mode_end or (self.capture is not None and self.capture.last)
                or self.update is not None)
        out.status_busy = int(busy)
        out.swap_ctl = 0 if ends_reset else inputs.swap

        # commands
        self.writes = [None, self.writes[0]]
        self.toggles = [False, self.toggles[0]]
        taken = False
        if not inputs.reset and not busy:
            if inputs.op == OP_ACC_CLEAR:
                self.pending_clear = True
            elif inputs.op in (OP_ACC_ADD, OP_ACC_SUB):
                self.pending_start = 1 if inputs.op == OP_ACC_ADD else -1
            elif inputs.op == OP_WEIGHT_UPDATE and inputs.mode in (MODE_CALIBRATE, 3):
                self.pending_update = inputs.bit
                taken = True
            elif inputs.op == OP_WEIGHT_WRITE and inputs.select:
                taken = True
                if inputs.column < COLUMNS:
                    self.writes[0] = (inputs.column, inputs.bit, inputs.wdata)
            elif inputs.op == OP_WEIGHT_READ and inputs.select:
                self.pending_read = self.weights[inputs.column][inputs.bit] if inputs.column < COLUMNS else 0
        if not inputs.reset and inputs.toggle and not taken:
            self.toggles[0] = True

        self.advance = 0 if inputs.reset else inputs.advance
        self.flush = 0 if inputs.reset else inputs.flush
        self.reset_history = [inputs.reset, self.reset_history[0]]
        self.out = out
        return out


# Block level

BEAT_BITS = PIXEL_BITS * TILES
SIGNATURE_TAPS = (1 << 110) | (1 << 69) | (1 << 67) | 1
BEAT_MASK = (1 << BEAT_BITS) - 1


def injected(beat):
    """The beat with the even bits of each pixel in its low seven bits and the odd bits in its high seven.

    Nominal pattern pixels 5460 and 10920 are one shift apart, and injected as they are, a drain would cancel.
    """
    word = 0
    for tile in range(TILES):
        lane = beat >> (PIXEL_BITS * tile) & PIXEL_MAX
        half = PIXEL_BITS // 2
        for index in range(half):
            word |= (lane >> (2 * index) & 1) << (PIXEL_BITS * tile + index)
            word |= (lane >> (2 * index + 1) & 1) << (PIXEL_BITS * tile + half + index)
    return word


def misr_step(signature, beat):
    """S times x modulo x^112 + x^110 + x^69 + x^67 + 1, plus the injected beat."""
    shifted = (signature << 1) & BEAT_MASK
    if signature >> (BEAT_BITS - 1):
        shifted ^= SIGNATURE_TAPS
    return shifted ^ injected(beat)


def beat_of(pixels):
    """Merged beat from the eight tile pixels, tile t in bits 14t + 13 to 14t."""
    beat = 0
    for tile, value in enumerate(pixels):
        beat |= value << (PIXEL_BITS * tile)
    return beat


def selftest_pin_inputs(pairs):
    """Tile pin values from cycle 0 of a self-test run to the cycle that ends its toggling.

    Toggling starts one cycle after the first pattern row and stops one cycle after the last, so every drain
    starts on an even row and drains start exactly COLUMNS cycles apart.
    """
    cycles = 2 * pairs * COLUMNS
    for cycle in range(cycles):
        phase = (cycle & 1) ^ ((cycle // COLUMNS) & 1)
        yield TileInputs(mode=MODE_SELFTEST, accept=0, toggle=int(cycle > 0), phase=phase, advance=1)
    yield TileInputs(mode=MODE_CORRECT, accept=0, toggle=1, advance=1)


def selftest(weights, pairs):
    """Signature of a self-test of the given pairs, from the weights as they stand (weights[tile][column][bit]).

    Returns the signature, the number of beats, and the list of (block column, code, true weights) of every pixel
    that reached it. The tiles start empty, as the mode change leaves them.
    """
    tiles = []
    for tile in range(TILES):
        tile_model = TileModel()
        tile_model.weights = [list(column) for column in weights[tile]]
        tiles.append(tile_model)
    signature = 0
    beats = 0
    reached = []
    edge = 0
    drain_starts = []

    def run(inputs):
        nonlocal signature, beats, edge
        outs = [tile_model.edge(inputs) for tile_model in tiles]
        valid = {out.pixel_valid for out in outs}
        start = {out.pixel_start for out in outs}
        assert len(valid) == 1 and len(start) == 1, "tiles out of lockstep in self-test"
        if outs[0].pixel_start:
            drain_starts.append(edge)
        edge += 1
        if outs[0].pixel_valid:
            signature = misr_step(signature, beat_of([out.pixel for out in outs]))
            beats += 1
            for tile, tile_model in enumerate(tiles):
                row, column = tile_model.emitted
                reached.append((COLUMNS * tile + column, row.codes[column], row.true_weights))

    for inputs in selftest_pin_inputs(pairs):
        run(inputs)
    idle = TileInputs(mode=MODE_CORRECT, accept=0, advance=1)
    for _ in range(4 * COLUMNS):
        run(idle)
        if all(tile_model.holding is None and tile_model.capture is None and tile_model.compress is None
               for tile_model in tiles):
            break
    assert all(not tile_model.complemented for tile_model in tiles), "weights left complemented"
    assert drain_starts == [COLUMNS * drain + 3 for drain in range(2 * pairs)], "drains not COLUMNS cycles apart"
    return signature, beats, reached
