#!/usr/bin/env python3
# =============================================================================
# efg_model.py : cycle-level reference model of the efg core
# =============================================================================

import argparse
import os
import sys
from collections import deque
from dataclasses import dataclass, field

# =============================================================================
# Sizes
# =============================================================================

LANES           = 8
MIRRORS         = 1920
BAND_ROWS       = 24
WORDS           = MIRRORS // LANES
COLUMNS         = 2048
RESIDENT_ROWS   = 32
ROW_BANKS       = 4
MACROS          = 8
TILE_WIDTH      = 32
TILE_HEIGHT     = 8
TILES_PER_ROW   = MIRRORS // TILE_WIDTH
SET_WORDS       = 360
FIFO_DEPTH      = 16
STOP_FREE       = 6
RESUME_FREE     = 8
BUFFER_WORDS    = 4
BEATS_PER_ROW   = 256
RECORD_DELAY    = 6
BLOCK_DELAY     = 3
PIPELINE_DELAY  = 5
MAX_X           = (COLUMNS - 1) * 16
MAX_Y           = (RESIDENT_ROWS - 1) * 16
READY_TAPS      = 0xB400


class ModelError(Exception):
    pass


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# =============================================================================
# Tile records and mirror coordinates
# =============================================================================

@dataclass(frozen=True)
class Tile:
    x0: int
    ax: int
    bx: int
    threshold: int
    y0: int
    ay: int
    by: int


@dataclass(frozen=True)
class Mirror:
    x0: int
    x1: int
    fx: int
    y0: int
    y1: int
    fy: int
    threshold: int
    ay_negative: bool
    clamp_x: bool
    clamp_y: bool


def decode_tiles(words):
    tiles = []
    for t in range(SET_WORDS // 2):
        x_word = words[2 * t]
        y_word = words[2 * t + 1]
        tiles.append(Tile(x0=to_signed(x_word >> 48, 16),
                          ax=to_signed(x_word >> 32, 16),
                          bx=to_signed(x_word >> 16, 16),
                          threshold=x_word & 0xFFF,
                          y0=to_signed(y_word >> 48, 16),
                          ay=to_signed(y_word >> 32, 16),
                          by=to_signed(y_word >> 16, 16)))
    return tiles


def encode_tile(x0, ax, bx, threshold, y0, ay, by):
    x_word = ((x0 & 0xFFFF) << 48) | ((ax & 0xFFFF) << 32) | ((bx & 0xFFFF) << 16) | (threshold & 0xFFF)
    y_word = ((y0 & 0xFFFF) << 48) | ((ay & 0xFFFF) << 32) | ((by & 0xFFFF) << 16)
    return x_word, y_word


def mirror_coordinate(tile, u, v):
    xs = tile.x0 * 256 + tile.ax * u + tile.bx * v
    ys = tile.y0 * 256 + tile.ay * u + tile.by * v
    xq = xs >> 8
    yq = ys >> 8
    xc = min(max(xq, 0), MAX_X)
    yc = min(max(yq, 0), MAX_Y)
    x0 = xc >> 4
    y0 = yc >> 4
    return Mirror(x0=x0,
                  x1=x0 if x0 == COLUMNS - 1 else x0 + 1,
                  fx=xc & 15,
                  y0=y0,
                  y1=y0 if y0 == RESIDENT_ROWS - 1 else y0 + 1,
                  fy=yc & 15,
                  threshold=tile.threshold,
                  ay_negative=tile.ay < 0,
                  clamp_x=xc != xq,
                  clamp_y=yc != yq)


def mirror_table(tiles):
    table = []
    for r in range(BAND_ROWS):
        row = []
        for c in range(MIRRORS):
            tile = tiles[TILES_PER_ROW * (r // TILE_HEIGHT) + c // TILE_WIDTH]
            row.append(mirror_coordinate(tile, c % TILE_WIDTH, r % TILE_HEIGHT))
        table.append(row)
    return table


def mirror_state(mirror, p00, p10, p01, p11):
    fx = mirror.fx
    fy = mirror.fy
    value = (p00 * (16 - fx) * (16 - fy) + p10 * fx * (16 - fy)
             + p01 * (16 - fx) * fy + p11 * fx * fy)
    return 1 if value >= mirror.threshold else 0


# =============================================================================
# Line buffer
# =============================================================================

def macro_index(row_bank, column_bank):
    return 2 * row_bank + column_bank


def line_buffer_target(row, word):
    slot = row % RESIDENT_ROWS
    macro = macro_index(slot % ROW_BANKS, word % 2)
    address = ((slot // ROW_BANKS) << 6) | ((word // 2) & 63)
    return macro, address


class LineBuffer:
    def __init__(self):
        self.macros = [[0] * 512 for _ in range(MACROS)]

    def access(self, enables, addresses, write):
        data = {}
        for macro in range(MACROS):
            if enables >> macro & 1:
                data[macro] = self.macros[macro][addresses[macro]]
        if write is not None:
            if enables >> write.macro & 1:
                raise ModelError("read and write on one macro")
            self.macros[write.macro][write.address] = write.data
        return data


# =============================================================================
# Bitmap writer
# =============================================================================

@dataclass
class Beat:
    data: int
    first: bool
    last: bool
    index: int


@dataclass
class WriteWord:
    row: int
    word: int
    data: int
    macro: int
    address: int


class BitmapWriter:
    def __init__(self):
        self.input_beat = None
        self.ready = True
        self.row = 0
        self.beat = 0
        self.half_word = None
        self.buffer = deque()
        self.rows_done = 0
        self.base = 0
        self.frame_error = False
        self.bitmap_start = 0

    def can_move(self, control):
        beat = self.input_beat
        if beat is None:
            return False
        if beat.first:
            return (not control.band_active and control.strobe is None and control.held is None
                    and self.half_word is None and not self.buffer)
        if self.row >= self.base + RESIDENT_ROWS:
            return False
        if self.beat % 2:
            return len(self.buffer) < BUFFER_WORDS
        return True

    def head(self):
        return self.buffer[0] if self.buffer else None

    def forced(self):
        return len(self.buffer) == BUFFER_WORDS

    def clock(self, accepted, move, granted):
        # write grant
        if granted:
            word = self.buffer.popleft()
            if word.word == BEATS_PER_ROW // 2 - 1:
                self.rows_done = word.row + 1

        # input register moves on
        if move:
            beat = self.input_beat
            if beat.first:
                self.row = 0
                self.beat = 0
                self.base = 0
                self.rows_done = 0
                self.bitmap_start = beat.index
            if (self.beat == BEATS_PER_ROW - 1) != beat.last:
                self.frame_error = True
            if self.beat % 2 == 0:
                self.half_word = beat.data
            else:
                word = self.beat // 2
                macro, address = line_buffer_target(self.row, word)
                self.buffer.append(WriteWord(self.row, word, (beat.data << 32) | self.half_word,
                                             macro, address))
                self.half_word = None
            self.beat += 1
            if self.beat == BEATS_PER_ROW:
                self.beat = 0
                self.row += 1
            self.input_beat = None

        # accept
        if accepted is not None:
            if self.input_beat is not None:
                raise ModelError("beat accepted into a full input register")
            self.input_beat = accepted


# =============================================================================
# Control: strobe register, hold and band state
# =============================================================================

@dataclass
class Band:
    number: int
    strobe_cycle: int
    base: int
    start: int
    end: int = -1
    first_output: int = -1
    first_pop: int = -1
    last_pop: int = -1


class Control:
    def __init__(self):
        self.strobe = None
        self.held = None
        self.band_active = False
        self.band = None
        self.refill_edge = -RECORD_DELAY
        self.overrun = False
        self.bands = []

    def start_decision(self, n):
        can_start = not self.band_active and n >= self.refill_edge + RECORD_DELAY
        if self.held is not None:
            return self.held if can_start else None
        if self.strobe is not None:
            return self.strobe if can_start else None
        return None

    def clock(self, n, strobe_in, started, band_end):
        # band end and refill
        if band_end:
            self.band.end = n
            self.band_active = False
            self.refill_edge = n

        # band start, hold and overrun
        if started is not None:
            self.band = Band(number=len(self.bands), strobe_cycle=started[1], base=started[0], start=n)
            self.bands.append(self.band)
            self.band_active = True
            self.held = self.strobe if started is self.held else None
        elif self.strobe is not None:
            if self.held is None:
                self.held = self.strobe
            else:
                self.overrun = True

        # strobe register
        self.strobe = strobe_in


# =============================================================================
# Displacement timing
# =============================================================================

class Displacement:
    def __init__(self, tiles):
        self.mirrors = mirror_table(tiles)
        self.clamp_x = False
        self.clamp_y = False
        self.band_clamp_x = any(m.clamp_x for row in self.mirrors for m in row)
        self.band_clamp_y = any(m.clamp_y for row in self.mirrors for m in row)

    def group_ready(self, n, band, row, start):
        last = min(start + LANES - 1, MIRRORS - 1)
        block = WORDS * row + last // LANES
        return n >= band.start + BLOCK_DELAY + 1 + block

    def band_started(self):
        self.clamp_x |= self.band_clamp_x
        self.clamp_y |= self.band_clamp_y


# =============================================================================
# Issue decision (stage D0)
# =============================================================================

@dataclass
class Decision:
    valid: bool = False
    row: int = 0
    start: int = 0
    k: int = 0
    anchor: int = 0
    first_row: int = 0
    base: int = 0
    band: int = 0
    granted: bool = False
    write: WriteWord = None
    enables: int = 0
    addresses: list = field(default_factory=lambda: [0] * MACROS)
    stop: bool = False
    band_end: bool = False

    def trace_word(self):
        value = 0
        if self.valid:
            value |= 1 << 127
            value |= self.row << 122
            value |= self.start << 111
            value |= self.k << 107
            value |= self.anchor << 100
            value |= self.first_row << 95
        if self.granted:
            value |= 1 << 94
            value |= (self.write.macro >> 1) << 92
            value |= (self.write.macro & 1) << 91
            value |= self.write.address << 82
        value |= self.enables << 74
        for macro in range(MACROS):
            value |= self.addresses[macro] << (9 * macro)
        return value


class Issue:
    def __init__(self, displacement, hysteresis):
        self.displacement = displacement
        self.hysteresis = hysteresis
        self.row = 0
        self.start = 0
        self.loaded = False
        self.stopped = False

    def stop_rule(self, fifo_count):
        free = FIFO_DEPTH - fifo_count
        if self.hysteresis:
            return free < STOP_FREE or (self.stopped and free < RESUME_FREE)
        return free < STOP_FREE

    def decide(self, control, writer, fifo_count):
        decision = Decision()
        decision.stop = self.stop_rule(fifo_count)
        head = writer.head()
        forced = writer.forced()
        window_banks = set()

        # window and fit
        if control.band_active and self.loaded:
            band = control.band
            base = band.base
            mirrors = self.displacement.mirrors[self.row]
            lane0 = mirrors[self.start]
            anchor = lane0.x0 // 16
            first_row = lane0.y0 - 1 if lane0.ay_negative else lane0.y0
            first_row = min(max(first_row, 0), RESIDENT_ROWS - 3)
            window_banks = {(base + first_row + j) % ROW_BANKS for j in range(3)}
            decision.valid = True
            decision.row = self.row
            decision.start = self.start
            decision.anchor = anchor
            decision.first_row = first_row
            decision.base = base
            decision.band = band.number
            k = 0
            if not decision.stop:
                for i in range(LANES):
                    c = self.start + i
                    if c >= MIRRORS:
                        break
                    m = mirrors[c]
                    if not (anchor <= m.x0 // 16 <= anchor + 1 and m.x1 // 16 <= anchor + 1):
                        break
                    if not (first_row <= m.y0 and m.y1 <= first_row + 2):
                        break
                    if writer.rows_done <= base + m.y1:
                        break
                    if forced:
                        needed = {macro_index((base + y) % ROW_BANKS, (x // 16) % 2)
                                  for y in (m.y0, m.y1) for x in (m.x0, m.x1)}
                        if head.macro in needed:
                            break
                    k += 1
            decision.k = k

        # write grant
        if head is not None:
            if forced or decision.k == 0 or (head.macro >> 1) not in window_banks:
                decision.granted = True
                decision.write = head

        # read enables and addresses
        if decision.k > 0:
            for j in range(3):
                slot = (decision.base + decision.first_row + j) % RESIDENT_ROWS
                for word in (decision.anchor, decision.anchor + 1):
                    macro = macro_index(slot % ROW_BANKS, word % 2)
                    if decision.granted and macro == head.macro:
                        continue
                    decision.enables |= 1 << macro
                    decision.addresses[macro] = ((slot // ROW_BANKS) << 6) | ((word // 2) & 63)
        if decision.granted:
            decision.addresses[head.macro] = head.address

        # next group
        if decision.k > 0:
            if self.start + decision.k == MIRRORS:
                decision.band_end = self.row == BAND_ROWS - 1
        return decision

    def clock(self, n, decision, control):
        self.stopped = decision.stop
        if decision.k > 0:
            self.start += decision.k
            if self.start == MIRRORS:
                self.start = 0
                self.row += 1
        if control.band_active and control.band.start == n:
            self.row = 0
            self.start = 0
        self.loaded = control.band_active and self.displacement.group_ready(n, control.band, self.row, self.start)


# =============================================================================
# Pipeline D1 to D5 and packer
# =============================================================================

@dataclass
class OutputWord:
    states: int
    row_end: bool
    band_end: bool
    band: int


class Pipeline:
    def __init__(self, displacement, line_buffer, pixel_check):
        self.displacement = displacement
        self.line_buffer = line_buffer
        self.pixel_check = pixel_check
        self.stage_d1 = None
        self.delay = deque([None] * (PIPELINE_DELAY - 1))
        self.states = 0

    def empty(self):
        last = self.stage_d1
        quiet = last is None or (last.k == 0 and not last.granted)
        return quiet and all(word is None for word in self.delay)

    def access(self, decision):
        if decision is None:
            return None
        data = self.line_buffer.access(decision.enables, decision.addresses,
                                       decision.write if decision.granted else None)
        if decision.k == 0:
            return None

        # lane select and threshold
        mirrors = self.displacement.mirrors[decision.row]
        base = decision.base
        word_out = None
        for i in range(decision.k):
            c = decision.start + i
            m = mirrors[c]
            pixels = []
            for y in (m.y0, m.y1):
                for x in (m.x0, m.x1):
                    macro = macro_index((base + y) % ROW_BANKS, (x // 16) % 2)
                    if macro not in data:
                        raise ModelError("lane reads a macro outside the enabled window")
                    pixel = (data[macro] >> (4 * (x % 16))) & 15
                    if pixel != self.pixel_check(base + y, x):
                        raise ModelError(f"line buffer holds a stale pixel at row {base + y} column {x}")
                    pixels.append(pixel)
            p00, p10, p01, p11 = pixels
            self.states |= mirror_state(m, p00, p10, p01, p11) << (c % LANES)
            if c % LANES == LANES - 1:
                row_end = c == MIRRORS - 1
                word_out = OutputWord(self.states, row_end, row_end and decision.row == BAND_ROWS - 1,
                                      decision.band)
                self.states = 0
        return word_out

    def clock(self, decision):
        pushed = self.delay.popleft()
        self.delay.append(self.access(self.stage_d1))
        self.stage_d1 = decision
        return pushed


# =============================================================================
# Output FIFO
# =============================================================================

class OutputFifo:
    def __init__(self):
        self.store = deque()
        self.output = None

    def count(self):
        return len(self.store) + (self.output is not None)

    def clock(self, ready, pushed):
        popped = self.output if (self.output is not None and ready) else None
        loaded = None
        if self.output is None or popped is not None:
            self.output = self.store.popleft() if self.store else None
            loaded = self.output
        if pushed is not None:
            self.store.append(pushed)
        if self.count() > FIFO_DEPTH:
            raise ModelError("output FIFO overflow")
        return popped, loaded


# =============================================================================
# Case and result
# =============================================================================

@dataclass
class Case:
    tiles: list
    beats: list
    strobes: list = field(default_factory=list)
    ready_mode: int = 0
    ready_a: int = 0
    ready_b: int = 0
    restart_beat: int = 0
    hysteresis: bool = False


@dataclass
class Result:
    words: list
    trace: list
    bands: list
    last_cycle: int
    trace_end: int
    clamp_x: bool
    clamp_y: bool
    overrun: bool
    frame_error: bool
    rows_done_edges: list
    max_fifo_count: int


def ready_pattern(case, cycles):
    if case.ready_mode == 0:
        return [True] * cycles
    if case.ready_mode == 1:
        return [not (case.ready_a <= n < case.ready_b) for n in range(cycles)]
    state = case.ready_a & 0xFFFF
    if state == 0:
        raise ModelError("ready mode 2 needs a nonzero seed")
    pattern = []
    for n in range(cycles):
        pattern.append(bool(state & 1) or n >= case.ready_b)
        state = (state >> 1) ^ (READY_TAPS if state & 1 else 0)
    return pattern


# =============================================================================
# Top level
# =============================================================================

class Efg:
    def __init__(self, case):
        self.case = case
        self.displacement = Displacement(decode_tiles(case.tiles))
        self.control = Control()
        self.writer = BitmapWriter()
        self.fifo = OutputFifo()
        self.issue = Issue(self.displacement, case.hysteresis)
        self.line_buffer = LineBuffer()
        self.pipeline = Pipeline(self.displacement, self.line_buffer, self.bitmap_pixel)

    def bitmap_pixel(self, row, x):
        beats = self.case.beats
        index = self.writer.bitmap_start + row * BEATS_PER_ROW + x // 8
        if index >= len(beats):
            return -1
        return (beats[index] >> (4 * (x % 8))) & 15

    def idle(self):
        return (not self.control.band_active and self.control.strobe is None and self.control.held is None
                and self.pipeline.empty() and self.fifo.count() == 0
                and self.writer.input_beat is None and not self.writer.buffer)

    def clock(self, n, beat, strobe, ready):
        # decisions from registered state
        started = self.control.start_decision(n)
        decision = self.issue.decide(self.control, self.writer, self.fifo.count())
        move = self.writer.can_move(self.control)
        accepted = beat if (beat is not None and self.writer.ready) else None

        # pipeline and FIFO
        pushed = self.pipeline.clock(decision)
        popped, loaded = self.fifo.clock(ready, pushed)

        # register updates
        self.writer.clock(accepted, move, decision.granted)
        self.control.clock(n, strobe, started, decision.band_end)
        if started is not None:
            self.writer.base = started[0]
            self.displacement.band_started()
        self.issue.clock(n, decision, self.control)
        self.writer.ready = self.writer.input_beat is None or self.writer.can_move(self.control)
        return accepted is not None, decision, popped, loaded


def run_case(case, limit=400000, observe=None):
    efg = Efg(case)
    strobes = {cycle: index for cycle, index in case.strobes}
    last_strobe = max(strobes) if strobes else -1
    ready = ready_pattern(case, limit)
    beat_index = 0
    words = []
    trace = []
    rows_done_edges = []
    rows_done = 0
    trace_end = -1
    max_count = 0
    n = 0
    while True:
        if n >= limit:
            raise ModelError(f"case does not finish within {limit} cycles")

        # stimulus
        beat = None
        if beat_index < len(case.beats):
            first = beat_index == 0 or (case.restart_beat and beat_index == case.restart_beat)
            beat = Beat(case.beats[beat_index], first, beat_index % BEATS_PER_ROW == BEATS_PER_ROW - 1,
                        beat_index)
        strobe = (strobes[n], n) if n in strobes else None

        # registered state before edge n, for unit-level benches
        if observe is not None:
            observe(n, efg)

        accepted, decision, popped, loaded = efg.clock(n, beat, strobe, ready[n])

        # records
        if accepted:
            beat_index += 1
        trace.append(decision.trace_word())
        if decision.band_end:
            trace_end = n
        if efg.writer.rows_done != rows_done:
            rows_done = efg.writer.rows_done
            rows_done_edges.append((n, rows_done))
        if loaded is not None:
            band = efg.control.bands[loaded.band]
            if band.first_output < 0:
                band.first_output = n
        if popped is not None:
            words.append((n, popped))
            band = efg.control.bands[popped.band]
            if band.first_pop < 0:
                band.first_pop = n
            band.last_pop = n
        max_count = max(max_count, efg.fifo.count())

        if n > last_strobe + 1 and efg.idle() and beat_index == len(case.beats):
            break
        n += 1

    if trace_end < 0:
        trace_end = n
    return Result(words=words,
                  trace=trace[:trace_end + 1],
                  bands=efg.control.bands,
                  last_cycle=n,
                  trace_end=trace_end,
                  clamp_x=efg.displacement.clamp_x,
                  clamp_y=efg.displacement.clamp_y,
                  overrun=efg.control.overrun,
                  frame_error=efg.writer.frame_error,
                  rows_done_edges=rows_done_edges,
                  max_fifo_count=max_count)


# =============================================================================
# Figures
# =============================================================================

def band_figures(band):
    span = band.last_pop - band.first_pop + 1
    ideal = BAND_ROWS * WORDS
    return {
        "strobe_cycle": band.strobe_cycle,
        "step_index": band.base,
        "band_start": band.start,
        "band_end": band.end,
        "first_word_taken": band.first_pop,
        "last_word_taken": band.last_pop,
        "row_overhead_pct": round((span / ideal - 1) * 100, 2),
        "conflict_free_extra_cycles": span - ideal,
        "first_state_cycles": band.first_output - band.strobe_cycle,
    }


def figures_text(result, header):
    names = list(band_figures(result.bands[0]).keys()) if result.bands else []
    columns = [band_figures(band) for band in result.bands]
    lines = [header]
    lines.append(f"{'band':<28}" + "".join(f"{band.number:>10}" for band in result.bands))
    for name in names:
        lines.append(f"{name:<28}" + "".join(f"{column[name]:>10}" for column in columns))
    lines.append(f"{'status_clamp_x':<28}{int(result.clamp_x):>10}")
    lines.append(f"{'status_clamp_y':<28}{int(result.clamp_y):>10}")
    lines.append(f"{'status_overrun':<28}{int(result.overrun):>10}")
    lines.append(f"{'status_frame_err':<28}{int(result.frame_error):>10}")
    lines.append(f"{'max_fifo_count':<28}{result.max_fifo_count:>10}")
    return "\n".join(lines) + "\n"


# =============================================================================
# Case files
# =============================================================================

def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def write_hex(path, values, digits, header):
    with open(path, "w") as handle:
        handle.write(header + "\n")
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def read_case(folder):
    stim = read_hex(os.path.join(folder, "stim.hex"))
    strobe_count = stim[1]
    case = Case(tiles=read_hex(os.path.join(folder, "tiles.hex")),
                beats=read_hex(os.path.join(folder, "bitmap.hex")),
                strobes=[(stim[2 + 2 * i], stim[3 + 2 * i]) for i in range(strobe_count)],
                ready_mode=stim[10],
                ready_a=stim[11],
                ready_b=stim[12],
                restart_beat=stim[15] if len(stim) > 15 else 0)
    if len(case.beats) != stim[0] * BEATS_PER_ROW:
        raise ModelError("bitmap.hex length disagrees with the row count in stim.hex")
    return case, stim


def stimulus_words(case, result, margin=20):
    pairs = list(case.strobes) + [(0, 0)] * (4 - len(case.strobes))
    end_cycle = max(result.last_cycle, result.words[-1][0] if result.words else 0) + margin
    stim = [len(case.beats) // BEATS_PER_ROW, len(case.strobes)]
    for cycle, index in pairs:
        stim += [cycle, index]
    stim += [case.ready_mode, case.ready_a, case.ready_b, end_cycle, len(result.words), case.restart_beat]
    return stim


def expect_words(result):
    return [(n << 32) | (int(word.band_end) << 13) | (int(word.row_end) << 12) | word.states
            for n, word in result.words]


def write_results(folder, result, header):
    write_hex(os.path.join(folder, "expect.hex"), expect_words(result), 16, header)
    write_hex(os.path.join(folder, "trace.hex"), result.trace, 32, header)
    with open(os.path.join(folder, "figures.txt"), "w") as handle:
        handle.write(figures_text(result, "# " + header.lstrip("/ ")))


def main():
    parser = argparse.ArgumentParser(description="Run one efg case folder through the model.")
    parser.add_argument("folder")
    parser.add_argument("--late-change", action="store_true", help="stop rule with the resume level of eight")
    arguments = parser.parse_args()

    case, stim = read_case(arguments.folder)
    case.hysteresis = arguments.late_change
    result = run_case(case)
    write_results(arguments.folder, result, "// generated by model/efg_model.py")
    if stim[14] != len(result.words):
        print(f"warning: stim.hex expects {stim[14]} words, the model gives {len(result.words)}")
    sys.stdout.write(figures_text(result, f"# {arguments.folder}"))


if __name__ == "__main__":
    main()
