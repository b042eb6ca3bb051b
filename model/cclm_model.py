from dataclasses import dataclass, field

import numpy as np

import cclm
import transform
from dispatch import dispatch_order, ctu_row_blocks
from hexfile import pack

LINE_ENTRIES = 2048
LINE_UNUSED = 0x5A5A5A5A
CHROMA_BLOCK = 16


def line_entry(luma, cb, cr, tag):
    return (int(luma) & 0x3FF) | (int(cb) & 0x3FF) << 10 | (int(cr) & 0x3FF) << 20 | (tag & 3) << 30


def split_entry(entry):
    return entry & 0x3FF, (entry >> 10) & 0x3FF, (entry >> 20) & 0x3FF, (entry >> 30) & 3


class AboveLine:
    """above-line memory as the lanes see it: 32-bit entries, tag in [31:30]"""

    def __init__(self, entries=None, poison=()):
        self.entries = list(entries) if entries is not None else [LINE_UNUSED] * LINE_ENTRIES
        self.written = [entries is not None] * LINE_ENTRIES
        self.poison = set(poison)
        self.order_errors = 0
        self.reads = []

    def copy(self, poison=()):
        other = AboveLine(self.entries, poison)
        other.written = list(self.written)
        return other

    def read(self, address, reader_tag):
        assert self.written[address], f"above line {address} read before any write"
        entry = self.entries[address]
        luma, cb, cr, tag = split_entry(entry)
        expected = (reader_tag - 1) % 4
        mismatch = tag != expected
        if mismatch:
            self.order_errors += 1
        poisoned = mismatch or address in self.poison
        self.reads.append((address, poisoned))
        return luma, cb, cr, poisoned

    def write(self, address, luma, cb, cr, tag):
        self.entries[address] = line_entry(luma, cb, cr, tag)
        self.written[address] = True


class PictureState:
    def __init__(self, luma, cb, cr, holds_rows_above=True):
        self.holds_rows_above = holds_rows_above
        self.luma = np.asarray(luma, dtype=np.int64)
        self.cb = np.asarray(cb, dtype=np.int64)
        self.cr = np.asarray(cr, dtype=np.int64)
        shape = self.cb.shape
        self.downsampled = np.full(shape, -1, dtype=np.int64)
        self.rec_cb = np.full(shape, -1, dtype=np.int64)
        self.rec_cr = np.full(shape, -1, dtype=np.int64)


@dataclass
class Template:
    luma: list = field(default_factory=lambda: [None] * 32)
    cb: list = field(default_factory=lambda: [None] * 32)
    cr: list = field(default_factory=lambda: [None] * 32)
    poison: list = field(default_factory=lambda: [False] * 32)


@dataclass
class BlockResult:
    block: object
    mode: int
    cost: int
    error: bool
    costs: list
    params: list
    picked_addresses: list
    level_cb: np.ndarray
    level_cr: np.ndarray
    rec_cb: np.ndarray
    rec_cr: np.ndarray

    def result_word(self):
        return (self.mode
                | int(self.error) << 2
                | self.block.picture_tag << 3
                | (self.cost & 0xFFFFFF) << 4
                | self.block.index << 28)

    def coeff_beats(self):
        return [pack(beat, 16) for beat in transform.coeff_stream_beats(self.level_cb, self.level_cr)]

    def recon_beats(self):
        return chroma_beats(self.rec_cb, self.rec_cr)


def luma_beats(luma_block):
    return [pack(luma_block[j // 4][8 * (j % 4):8 * (j % 4) + 8], 10) for j in range(128)]


def chroma_beats(cb_block, cr_block):
    beats = []
    for j in range(64):
        row = j // 4
        samples = []
        for k in range(4):
            samples.append(cb_block[row][4 * (j % 4) + k])
            samples.append(cr_block[row][4 * (j % 4) + k])
        beats.append(pack(samples, 10))
    return beats


def fill_from_store(template, offset, state, rows, columns):
    for position, (row, column) in enumerate(zip(rows, columns)):
        values = (state.downsampled[row, column], state.rec_cb[row, column], state.rec_cr[row, column])
        assert min(values) >= 0, "template read before its block was reconstructed"
        template.luma[offset + position] = int(values[0])
        template.cb[offset + position] = int(values[1])
        template.cr[offset + position] = int(values[2])


def top_positions_needed(block):
    positions = set()
    for mode in cclm.MODES:
        top, _ = cclm.pick_positions(mode, block.avail_top, block.avail_left,
                                     block.avail_top_right, block.avail_bottom_left)
        positions.update(top)
    return sorted(positions)


def build_templates(block, state, line):
    chroma_x = block.x // 2
    chroma_y = block.y // 2
    top = Template()
    left = Template()

    # left column and below-left
    if block.avail_left:
        count = 32 if block.avail_bottom_left else 16
        rows = range(chroma_y, chroma_y + count)
        fill_from_store(left, 0, state, rows, [chroma_x - 1] * count)

    if not block.avail_top:
        return top, left

    # above row and above-right
    count = 32 if block.avail_top_right else 16
    if block.top_from_line:
        for position in top_positions_needed(block):
            address = chroma_x + position
            luma, cb, cr, poisoned = line.read(address, block.row_tag)
            top.luma[position] = luma
            top.cb[position] = cb
            top.cr[position] = cr
            top.poison[position] = poisoned
            if not poisoned:
                check_line_value(state, block, position, (luma, cb, cr))
    else:
        fill_from_store(top, 0, state, [chroma_y - 1] * count, range(chroma_x, chroma_x + count))
    return top, left


def check_line_value(state, block, position, values):
    # the line must hold what the writer computed from the picture itself
    luma_y = block.y - 1
    luma_x = block.x + 2 * position
    left = state.luma[luma_y, luma_x - 1] if luma_x > 0 else state.luma[luma_y, luma_x]
    expected_luma = (left + 2 * state.luma[luma_y, luma_x] + state.luma[luma_y, luma_x + 1] + 2) >> 2
    chroma_x = luma_x // 2
    expected = (expected_luma, state.rec_cb[block.y // 2 - 1, chroma_x], state.rec_cr[block.y // 2 - 1, chroma_x])

    # a lane run starts from a preloaded line and holds no reconstruction of the row above
    if not state.holds_rows_above:
        expected = (expected_luma, values[1], values[2])
    assert tuple(int(v) for v in values) == tuple(int(v) for v in expected), "above line disagrees with the picture"


def process_block(block, state, line):
    x = block.x
    y = block.y
    chroma_x = x // 2
    chroma_y = y // 2
    size = CHROMA_BLOCK

    # downsampled luma
    luma = state.luma[y:y + 32, x:x + 32]
    left_luma = state.luma[y:y + 32, x - 1] if block.avail_left else None
    downsampled = cclm.downsample(luma, left_luma)
    state.downsampled[chroma_y:chroma_y + size, chroma_x:chroma_x + size] = downsampled

    original_cb = state.cb[chroma_y:chroma_y + size, chroma_x:chroma_x + size]
    original_cr = state.cr[chroma_y:chroma_y + size, chroma_x:chroma_x + size]
    top, left = build_templates(block, state, line)

    # three models
    costs = []
    params = []
    predictions = []
    picked_addresses = []
    for mode in cclm.MODES:
        top_picks, left_picks = cclm.pick_positions(mode, block.avail_top, block.avail_left,
                                                    block.avail_top_right, block.avail_bottom_left)
        sources = [(top, position) for position in top_picks] + [(left, position) for position in left_picks]
        poisoned = any(template.poison[position] for template, position in sources)
        if block.top_from_line:
            picked_addresses.append([chroma_x + position for position in top_picks])
        else:
            picked_addresses.append([])
        if poisoned:
            costs.append(cclm.POISON_COST)
            params.append(None)
            predictions.append(None)
            continue
        picked_luma = [template.luma[position] for template, position in sources]
        mode_params = []
        mode_predictions = []
        cost = 0
        for component, original in (("cb", original_cb), ("cr", original_cr)):
            picked_chroma = [getattr(template, component)[position] for template, position in sources]
            a, k, b = cclm.derive(picked_luma, picked_chroma)
            prediction = cclm.predict(downsampled, a, k, b)
            mode_params.append((a, k, b))
            mode_predictions.append(prediction)
            cost += cclm.satd(original - prediction)
        costs.append(cost)
        params.append(mode_params)
        predictions.append(mode_predictions)

    mode = cclm.decide(costs)
    error = any(cost == cclm.POISON_COST for cost in costs)

    # transform and reconstruction of the winner
    levels = []
    reconstructed = []
    for original, prediction in zip((original_cb, original_cr), predictions[mode]):
        level, inverse_residual = transform.transform_block(original - prediction, block.qp)
        levels.append(level)
        reconstructed.append(transform.reconstruct(prediction, inverse_residual))
    state.rec_cb[chroma_y:chroma_y + size, chroma_x:chroma_x + size] = reconstructed[0]
    state.rec_cr[chroma_y:chroma_y + size, chroma_x:chroma_x + size] = reconstructed[1]

    # above line for the next CTU row
    if block.write_line:
        left_sample = state.luma[y + 31, x - 1] if block.avail_left else None
        line_luma = cclm.line_filter(luma[31], left_sample)
        for i in range(size):
            line.write(chroma_x + i, line_luma[i], reconstructed[0][15][i], reconstructed[1][15][i], block.row_tag)

    return BlockResult(block=block, mode=mode, cost=costs[mode], error=error, costs=costs, params=params,
                       picked_addresses=picked_addresses, level_cb=levels[0], level_cr=levels[1],
                       rec_cb=reconstructed[0], rec_cr=reconstructed[1])


@dataclass
class Streams:
    blocks: list = field(default_factory=list)
    results: list = field(default_factory=list)
    luma: list = field(default_factory=list)
    chroma: list = field(default_factory=list)
    coeff: list = field(default_factory=list)
    recon: list = field(default_factory=list)
    result: list = field(default_factory=list)

    def add(self, block, state, outcome, first):
        x = block.x
        y = block.y
        chroma_x = x // 2
        chroma_y = y // 2
        luma = state.luma[y:y + 32, x:x + 32]
        cb = state.cb[chroma_y:chroma_y + 16, chroma_x:chroma_x + 16]
        cr = state.cr[chroma_y:chroma_y + 16, chroma_x:chroma_x + 16]
        self.blocks.append(block)
        self.results.append(outcome)
        for name, beats in (("luma", luma_beats(luma)), ("chroma", chroma_beats(cb, cr)),
                            ("coeff", outcome.coeff_beats()), ("recon", outcome.recon_beats())):
            stream = getattr(self, name)
            for j, beat in enumerate(beats):
                stream.append((first and j == 0, j == len(beats) - 1, beat))
        self.result.append((first, False, outcome.result_word()))


def run_pictures(pictures, contents, line=None, deferred=()):
    """top-level run: pictures back to back in dispatch order"""
    line = line if line is not None else AboveLine()
    states = [PictureState(*content) for content in contents]
    streams = Streams()
    seen = set()
    for block in dispatch_order(pictures, deferred):
        outcome = process_block(block, states[block.picture], line)
        first = block.picture not in seen
        seen.add(block.picture)
        streams.add(block, states[block.picture], outcome, first)
    return streams, states, line


def run_lane(picture, content, row, line):
    """one CTU row on its lane, in the lane's own order"""
    state = PictureState(*content, holds_rows_above=False)
    streams = Streams()
    for number, block in enumerate(ctu_row_blocks(picture, row)):
        outcome = process_block(block, state, line)
        streams.add(block, state, outcome, number == 0)
    return streams, state, line
