"""Bit-exact reference model of Tongatapu-NLM, written from the interface specification."""

from collections import namedtuple
from dataclasses import dataclass, field

import numpy as np

DIST_BITS = 6
PIXEL_MASK = 0xFFF
MAX_WIDTH = 1920
MIN_SIZE = 4
SEGMENTS = 16
SLICES = 4
OFFSETS_PER_SLICE = 6
REACH = 3

LATENCY = 24
BYPASS_LATENCY = 2
LINE_BLANK = 9
FLUSH_LINES = 3

FLAGS = ("gap", "width", "long", "user", "height", "blank")

OFFSETS = tuple((dx, dy) for dy in range(-2, 3) for dx in range(-2, 3) if (dx, dy) != (0, 0))


def mirror(i, n):
    if i < 0:
        return -i
    if i >= n:
        return 2 * n - 2 - i
    return i


def slice_offsets(k):
    return tuple(range(OFFSETS_PER_SLICE * k, OFFSETS_PER_SLICE * (k + 1)))


# configuration

def _byte_tuple(values, name):
    values = tuple(int(v) for v in values)
    if len(values) != SEGMENTS or not all(0 <= v <= 255 for v in values):
        raise ValueError(f"{name} needs {SEGMENTS} values of 0 to 255")
    return values


@dataclass(frozen=True)
class SliceTable:
    strength: int = 0
    start: tuple = (0,) * SEGMENTS
    slope: tuple = (0,) * SEGMENTS

    def __post_init__(self):
        if not 0 <= self.strength <= 255:
            raise ValueError("strength is 8 bits")
        object.__setattr__(self, "start", _byte_tuple(self.start, "start"))
        object.__setattr__(self, "slope", _byte_tuple(self.slope, "slope"))


@dataclass(frozen=True)
class Config:
    bypass: int = 1
    frame_height: int = 1080
    slices: tuple = (SliceTable(),) * SLICES

    def __post_init__(self):
        if self.bypass not in (0, 1):
            raise ValueError("bypass is one bit")
        if not 0 <= self.frame_height < 1 << 11:
            raise ValueError("frame_height is 11 bits")
        slices = tuple(self.slices)
        if len(slices) != SLICES or not all(isinstance(s, SliceTable) for s in slices):
            raise ValueError(f"a configuration holds {SLICES} slice tables")
        object.__setattr__(self, "slices", slices)

    @property
    def height(self):
        return max(MIN_SIZE, self.frame_height)


RESET_CONFIG = Config()


# filter function, one pixel at a time

def pixel(frame, x, y):
    return int(frame[mirror(y, len(frame))][mirror(x, len(frame[0]))]) & PIXEL_MASK


def saturated_difference(a, b, dist_bits=DIST_BITS):
    return min(abs(a - b), (1 << dist_bits) - 1)


def patch_distance(frame, x, y, dx, dy, dist_bits=DIST_BITS):
    total = 0
    for j in (-1, 0, 1):
        for i in (-1, 0, 1):
            a = pixel(frame, x + i, y + j)
            b = pixel(frame, x + dx + i, y + dy + j)
            total += saturated_difference(a, b, dist_bits) ** 2
    return total


def weight_index(distance, strength):
    return min(255, (distance * strength) >> 10)


def weight(distance, table):
    index = weight_index(distance, table.strength)
    segment = index >> 4
    fraction = index & 15
    return max(0, table.start[segment] - ((table.slope[segment] * fraction) >> 4))


Partial = namedtuple("Partial", "wsum wtot wmax")


def slice_partial(frame, x, y, config, k, dist_bits=DIST_BITS):
    """part_wsum, part_wtot and part_wmax of slice k for output pixel (x, y)."""
    table = config.slices[k]
    wsum = wtot = wmax = 0
    for o in slice_offsets(k):
        dx, dy = OFFSETS[o]
        w = weight(patch_distance(frame, x, y, dx, dy, dist_bits), table)
        wsum += w * pixel(frame, x + dx, y + dy)
        wtot += w
        wmax = max(wmax, w)
    return Partial(wsum, wtot, wmax)


def merge(partials, center):
    """Weighted sum S and weight sum T from the four partial results and the centre pixel."""
    center_weight = max(1, max(p.wmax for p in partials))
    total_sum = sum(p.wsum for p in partials) + center_weight * center
    total_weight = sum(p.wtot for p in partials) + center_weight
    return total_sum, total_weight


def rounded_divide(numerator, denominator):
    return (numerator + denominator // 2) // denominator


def filter_pixel(frame, x, y, config, dist_bits=DIST_BITS):
    partials = [slice_partial(frame, x, y, config, k, dist_bits) for k in range(SLICES)]
    return rounded_divide(*merge(partials, pixel(frame, x, y)))


# filter function, whole frame

def _padded(frame):
    frame = np.asarray(frame, dtype=np.int64) & PIXEL_MASK
    height, width = frame.shape
    if height < MIN_SIZE or width < MIN_SIZE:
        raise ValueError("a frame is at least 4 by 4 pixels")
    rows = [mirror(y, height) for y in range(-REACH, height + REACH)]
    columns = [mirror(x, width) for x in range(-REACH, width + REACH)]
    return frame[np.ix_(rows, columns)], height, width


def _weight_array(distance, table):
    index = np.minimum(255, (distance * table.strength) >> 10)
    start = np.array(table.start, dtype=np.int64)[index >> 4]
    slope = np.array(table.slope, dtype=np.int64)[index >> 4]
    return np.maximum(0, start - ((slope * (index & 15)) >> 4))


def frame_partials(frame, config, dist_bits=DIST_BITS):
    """Per-slice (wsum, wtot, wmax) arrays of shape (H, W)."""
    padded, height, width = _padded(frame)
    limit = (1 << dist_bits) - 1
    center = padded[2:height + 4, 2:width + 4]
    partials = []
    for k in range(SLICES):
        table = config.slices[k]
        wsum = np.zeros((height, width), dtype=np.int64)
        wtot = np.zeros_like(wsum)
        wmax = np.zeros_like(wsum)
        for o in slice_offsets(k):
            dx, dy = OFFSETS[o]
            shifted = padded[2 + dy:height + 4 + dy, 2 + dx:width + 4 + dx]
            square = np.minimum(np.abs(center - shifted), limit) ** 2
            distance = sum(square[j:j + height, i:i + width] for j in range(3) for i in range(3))
            w = _weight_array(distance, table)
            neighbour = padded[REACH + dy:REACH + dy + height, REACH + dx:REACH + dx + width]
            wsum += w * neighbour
            wtot += w
            wmax = np.maximum(wmax, w)
        partials.append(Partial(wsum, wtot, wmax))
    return partials


def frame_sums(frame, config, dist_bits=DIST_BITS):
    """Arrays S and T of every output pixel."""
    partials = frame_partials(frame, config, dist_bits)
    center = np.asarray(frame, dtype=np.int64) & PIXEL_MASK
    center_weight = np.maximum(1, np.maximum.reduce([p.wmax for p in partials]))
    total_sum = sum(p.wsum for p in partials) + center_weight * center
    total_weight = sum(p.wtot for p in partials) + center_weight
    return total_sum, total_weight


def filter_frame(frame, config, dist_bits=DIST_BITS):
    """Filtered frame with the slice tables of config. The bypass setting is not looked at."""
    total_sum, total_weight = frame_sums(frame, config, dist_bits)
    return (total_sum + total_weight // 2) // total_weight


def bypass_frame(frame):
    return np.asarray(frame, dtype=np.int64) & PIXEL_MASK


def process_frame(frame, config, dist_bits=DIST_BITS):
    if config.bypass:
        return bypass_frame(frame)
    return filter_frame(frame, config, dist_bits)


# register ring

RING_LENGTH = 1082
TOP_STAGES = 18
SLICE_STAGES = 266
HEIGHT_STAGE = 1
HEIGHT_BITS = 11
STATUS_STAGE = 12


def slice_stage(k, i):
    return TOP_STAGES + SLICE_STAGES * k + i


def strength_stage(k, bit):
    return slice_stage(k, 1 + bit)


def start_stage(k, j, bit):
    return slice_stage(k, 9 + 16 * j + bit)


def slope_stage(k, j, bit):
    return slice_stage(k, 17 + 16 * j + bit)


def _put(stages, first, value, bits):
    for bit in range(bits):
        stages[first + bit] = (value >> bit) & 1


def _get(stages, first, bits):
    return sum(stages[first + bit] << bit for bit in range(bits))


def ring_stages(config, status=None):
    """Contents R[0] to R[1081] that load config. The pin stages are zero."""
    stages = [0] * RING_LENGTH
    stages[0] = config.bypass
    _put(stages, HEIGHT_STAGE, config.frame_height, HEIGHT_BITS)
    for n, flag in enumerate(FLAGS):
        stages[STATUS_STAGE + n] = int(bool((status or {}).get(flag, 0)))
    for k, table in enumerate(config.slices):
        _put(stages, strength_stage(k, 0), table.strength, 8)
        for j in range(SEGMENTS):
            _put(stages, start_stage(k, j, 0), table.start[j], 8)
            _put(stages, slope_stage(k, j, 0), table.slope[j], 8)
    return stages


def pack_ring(config, status=None):
    """The 1,082 bits in shift order: the first bit shifted in ends in R[1081].

    The same order is read back on ring_dout."""
    return ring_stages(config, status)[::-1]


def unpack_ring(bits):
    """Configuration and status flags from 1,082 bits in shift order."""
    if len(bits) != RING_LENGTH or any(b not in (0, 1) for b in bits):
        raise ValueError(f"the ring image is {RING_LENGTH} bits")
    stages = list(bits)[::-1]
    slices = []
    for k in range(SLICES):
        slices.append(SliceTable(
            strength=_get(stages, strength_stage(k, 0), 8),
            start=[_get(stages, start_stage(k, j, 0), 8) for j in range(SEGMENTS)],
            slope=[_get(stages, slope_stage(k, j, 0), 8) for j in range(SEGMENTS)],
        ))
    config = Config(
        bypass=stages[0],
        frame_height=_get(stages, HEIGHT_STAGE, HEIGHT_BITS),
        slices=tuple(slices),
    )
    status = {flag: stages[STATUS_STAGE + n] for n, flag in enumerate(FLAGS)}
    return config, status


# cycle-level stream model
#
# Cycle numbers are clk_pix edges. An input beat's cycle is the edge at which
# the block accepts it, an output beat's cycle the edge at which the receiver
# takes it.

InputBeat = namedtuple("InputBeat", "cycle data user last valid", defaults=(1,))
OutputBeat = namedtuple("OutputBeat", "cycle data user last")
Load = namedtuple("Load", "cycle config status")


@dataclass
class FrameRecord:
    start: int
    config: Config
    height: int
    width: int = None
    lines: list = field(default_factory=list)
    edges: list = field(default_factory=list)
    errors: tuple = ()
    error_cycle: int = None
    rows_sent: int = 0
    end: int = None
    output: np.ndarray = None
    complete: bool = False


@dataclass
class StreamResult:
    beats: list
    status: dict
    frames: list
    loads: list
    pending: list


IDLE, LINE, BETWEEN, FLUSH, IGNORE = range(5)


class _Stream:
    def __init__(self, config, loads, dist_bits):
        self.active = config
        self.pending = sorted(loads, key=lambda load: load[0])
        self.dist_bits = dist_bits
        self.status = dict.fromkeys(FLAGS, 0)
        self.state = IDLE
        self.frame = None
        self.frames = []
        self.beats = []
        self.loads = []
        self.busy_until = None
        self.ignore_until = None
        self.row = 0
        self.pixels = []
        self.edges = []
        self.last_edge = None
        self.flush_end = None
        self.line_open = False
        self.previous_beat = None

    def horizon(self, last_input):
        end = last_input + 1
        if self.state == FLUSH:
            end = max(end, self.flush_end + 1)
        if self.pending:
            end = max(end, self.pending[0][0])
            if self.busy_until is not None:
                end = max(end, self.busy_until + 1)
            if self.ignore_until is not None:
                end = max(end, self.ignore_until)
            if self.previous_beat is not None:
                end = max(end, self.previous_beat + 2)
        return end

    def step(self, cycle, beat):
        if self.state == FLUSH and cycle > self.flush_end:
            self.finish(FLUSH_LINES)
            self.frame.complete = True
            self.state = IDLE
        if self.state == IGNORE and cycle >= self.ignore_until:
            self.state = IDLE

        if self.pending and self.pending[0][0] <= cycle and self.at_boundary(cycle):
            self.load(cycle)

        if self.active.bypass:
            self.bypass(cycle, beat)
        elif self.state == IDLE:
            if beat is not None and beat.user:
                self.start_frame(cycle, beat)
        elif self.state == LINE:
            self.in_line(cycle, beat)
        elif self.state == BETWEEN:
            self.between(cycle, beat)
        elif self.state == FLUSH:
            if beat is not None:
                self.flush_error(cycle, beat)

    # configuration load

    def at_boundary(self, cycle):
        if self.active.bypass:
            return not self.line_open and self.previous_beat != cycle - 1
        return self.state == IDLE and (self.busy_until is None or cycle > self.busy_until)

    def load(self, cycle):
        _, config = self.pending.pop(0)
        self.loads.append(Load(cycle, config, dict(self.status)))
        self.status = dict.fromkeys(FLAGS, 0)
        self.active = config
        self.line_open = False
        self.previous_beat = None

    # bypass

    def bypass(self, cycle, beat):
        if beat is None:
            return
        self.emit(OutputBeat(cycle + BYPASS_LATENCY, beat.data & PIXEL_MASK, beat.user, beat.last))
        self.line_open = not beat.last
        self.previous_beat = cycle

    # filtering

    def start_frame(self, cycle, beat):
        self.frame = FrameRecord(start=cycle, config=self.active, height=self.active.height)
        self.frames.append(self.frame)
        self.row = 0
        self.start_line(cycle, beat)

    def start_line(self, cycle, beat):
        self.pixels = []
        self.edges = []
        self.state = LINE
        self.take(cycle, beat)

    def in_line(self, cycle, beat):
        if beat is None:
            self.error_in_line(("gap",), cycle, len(self.pixels))
        elif beat.user:
            self.error_in_line(("user",), cycle, len(self.pixels))
        else:
            self.take(cycle, beat)

    def take(self, cycle, beat):
        column = len(self.pixels)
        self.pixels.append(beat.data & PIXEL_MASK)
        self.edges.append(cycle)
        width = self.frame.width

        if self.row == 0:
            if beat.last and column + 1 < MIN_SIZE:
                self.error_in_line(("width",), cycle, None)
            elif beat.last:
                self.frame.width = column + 1
                self.end_line(cycle)
            elif column == MAX_WIDTH - 1:
                self.frame.width = MAX_WIDTH
                self.error_in_line(("long",), cycle, None)
            return

        if beat.last and column + 1 < width:
            self.error_in_line(("width",), cycle, column + 1)
        elif beat.last:
            self.end_line(cycle)
        elif column == width - 1:
            self.error_in_line(("width",), cycle, None)

    def end_line(self, cycle):
        self.store_line(self.pixels, self.edges)
        self.last_edge = cycle
        if self.row == self.frame.height - 1:
            width = self.frame.width
            self.state = FLUSH
            self.flush_end = self.flush_start(FLUSH_LINES - 1) + width + REACH - 1 + LATENCY
        else:
            self.state = BETWEEN

    def flush_start(self, k):
        return self.last_edge + LINE_BLANK + k * (self.frame.width + LINE_BLANK - 1)

    def store_line(self, pixels, edges):
        edges = list(edges)
        while len(edges) < self.frame.width + REACH:
            edges.append(edges[-1] + 1)
        self.frame.lines.append(list(pixels))
        self.frame.edges.append(edges)

    def between(self, cycle, beat):
        if beat is None:
            return
        early = cycle - self.last_edge < LINE_BLANK
        if beat.user:
            flags = ("height", "blank") if early else ("height",)
            self.error(flags, cycle, 0)
        elif early:
            self.error(("blank",), cycle, 0)
        else:
            self.row += 1
            self.start_line(cycle, beat)

    def flush_error(self, cycle, beat):
        # a flush line has started when its first virtual beat is at or before the error
        flags = ("height",)
        started = sum(1 for k in range(FLUSH_LINES) if self.flush_start(k) <= cycle)
        self.error(flags, cycle, started)

    def error_in_line(self, flags, cycle, missing):
        # only output line r - 3 needs line r, so nothing is completed for r < 3
        r = self.row
        if r >= 3:
            pixels = list(self.pixels)
            edges = list(self.edges)
            if missing is not None:
                del pixels[missing:]
                del edges[missing:]
                pixels += self.frame.lines[r - 2][missing:]
            self.store_line(pixels, edges)
        self.error(flags, cycle, 0)

    def error(self, flags, cycle, flush_lines):
        for flag in flags:
            self.status[flag] = 1
        self.frame.errors = tuple(flags)
        self.frame.error_cycle = cycle
        self.finish(flush_lines)
        self.frame.complete = self.frame.rows_sent == self.frame.height
        self.state = IGNORE
        last = cycle if self.frame.end is None else max(cycle, self.frame.end)
        self.ignore_until = last + 1

    def finish(self, flush_lines):
        frame = self.frame
        height = frame.height
        for k in range(flush_lines):
            first = self.flush_start(k)
            frame.edges.append([first + x for x in range(frame.width + REACH)])

        rows = max(0, len(frame.edges) - REACH)
        frame.rows_sent = rows
        if rows == 0:
            return

        image = np.zeros((height, frame.width), dtype=np.int64)
        for y, line in enumerate(frame.lines[:height]):
            image[y] = line
        frame.output = filter_frame(image, frame.config, self.dist_bits)[:rows]
        for y in range(rows):
            for x in range(frame.width):
                cycle = frame.edges[y + REACH][x + REACH] + LATENCY
                self.emit(OutputBeat(cycle, int(frame.output[y, x]), int(x == 0 and y == 0),
                                     int(x == frame.width - 1)))
        frame.end = self.beats[-1].cycle
        self.busy_until = frame.end

    def emit(self, beat):
        if self.beats and beat.cycle <= self.beats[-1].cycle:
            raise AssertionError(f"output beats out of order at cycle {beat.cycle}")
        self.beats.append(beat)

    def close(self):
        # a frame still waiting for its next line sends what it has and stays open
        if self.state == BETWEEN:
            self.finish(0)


def _input_beats(beats):
    table = {}
    for beat in beats:
        beat = InputBeat(*beat)
        if not beat.valid:
            continue
        if beat.cycle in table:
            raise ValueError(f"two beats at cycle {beat.cycle}")
        table[beat.cycle] = beat
    return table


def run_stream(beats, config=RESET_CONFIG, loads=(), dist_bits=DIST_BITS):
    """Output beats, status flags and frame records for a sequence of input beats.

    beats holds (cycle, tdata, tuser, tlast[, tvalid]) tuples, cycles without a
    beat have tvalid low. config is active from the first cycle. loads holds
    (cycle, Config) pairs, the cycle being the first at which the pixel domain
    sees the commit request. Each is loaded at the first frame boundary at or
    after that cycle.
    """
    table = _input_beats(beats)
    stream = _Stream(config, loads, dist_bits)
    starts = list(table) + [load[0] for load in stream.pending]
    if not starts:
        return StreamResult([], stream.status, [], [], [])
    last_input = max(table) if table else min(starts)
    cycle = min(starts)
    while cycle <= stream.horizon(last_input):
        stream.step(cycle, table.get(cycle))
        cycle += 1
    stream.close()
    return StreamResult(stream.beats, dict(stream.status), stream.frames, stream.loads, stream.pending)


def frame_beats(frame, start, blank=LINE_BLANK - 1, user=True):
    """Input beats of one frame with blank cycles between lines, starting at cycle start."""
    frame = np.asarray(frame)
    height, width = frame.shape
    beats = []
    cycle = start
    for y in range(height):
        for x in range(width):
            beats.append(InputBeat(cycle, int(frame[y, x]), int(user and x == 0 and y == 0),
                                   int(x == width - 1)))
            cycle += 1
        cycle += blank
    return beats
