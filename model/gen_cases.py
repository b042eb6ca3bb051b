#!/usr/bin/env python3
import argparse
from pathlib import Path

import numpy as np

import cclm
import hexfile
from cclm_model import AboveLine, LINE_ENTRIES, PictureState, Streams, process_block, run_lane, run_pictures
from dispatch import Picture, ctu_row_blocks

ROOT = Path(__file__).resolve().parent.parent

# lane_poison plants: (address, kind), kind "ecc" is an uncorrectable read and "tag" a wrong writer tag
POISON_PLANTS = ((4, "ecc"), (6, "ecc"), (92, "ecc"), (167, "ecc"), (191, "ecc"), (192, "ecc"),
                 (228, "tag"), (250, "ecc"))

# top_narrow plants in the 39-bit stored word, both read by blocks 0 and 1 of CTU row 1
ECC_SINGLE = (28, (5,))
ECC_DOUBLE = (20, (11, 30))

# top_workload: the first picture has four CTU rows and seven CTU columns, so that row 3 starts in step 6 while
# row 0 is in its last CTU and all four lanes are busy at once. The second picture joins the first, and the third
# picture's row 0 waits for the end of the first. Width 832 puts two blocks into the first picture's last step, so
# a third picture started in that step would change the order.
# The second picture is four CTUs wide and two rows high, so it is still in the schedule when the third starts, and
# the last step of its row 1 holds two blocks. A dispatcher that lets the third picture try to join in step 12
# finds a block of the first picture there and defers the third behind the whole second, which moves one block.
WORKLOAD = (Picture(832, 416, 32), Picture(448, 160, 22), Picture(32, 32, 42))

# top_pictures: the second picture joins the first and rewrites its above line, the third is deferred. The last CTU
# of the second picture's row 1 holds two blocks, so the deferral puts the third picture's block behind the second of
# them, where a join would put it in between.
PICTURES = (Picture(288, 160, 27), Picture(320, 160, 37), Picture(32, 32, 22))
PICTURES_DEFERRED = {2}

# top_hold: one picture, whose order reaches the place of a possible next picture's first block in step 4, right
# after block 0 of CTU 2 in row 1, while block 1 of that CTU remains. No picture of fewer blocks has such a place.
HOLD = (Picture(320, 160, 30),)

# top_join: the second picture joins the first in step 4 at the same place, and its row 1 starts in step 6, after
# step 5, which holds nothing but the first picture's last block. No pair of fewer blocks has both.
JOIN = (Picture(416, 160, 26), Picture(32, 160, 36))

# lane_pictures: lane 0 on CTU row 0 of two pictures. The first ends on a CTU one block wide, so its last block
# writes the above line from line slot 0 while the second picture's first block, also in slot 0, is downsampled.
LANE_PICTURES = (Picture(160, 256, 30), Picture(64, 64, 34))


def make_content(rng, width, height):
    """reconstructed luma and original Cb, Cr with a few local linear relations"""
    rows, columns = np.mgrid[0:height, 0:width].astype(np.float64)

    # luma: gradient, texture, objects, noise
    luma = 512 + rng.uniform(-0.6, 0.6) * (columns - width / 2) + rng.uniform(-0.6, 0.6) * (rows - height / 2)
    for _ in range(4):
        frequency = rng.uniform(0.01, 0.25, 2)
        luma += rng.uniform(10, 60) * np.sin(frequency[0] * columns + frequency[1] * rows + rng.uniform(0, 6.3))
    for _ in range(width * height // 6000):
        x0, y0 = rng.integers(0, width), rng.integers(0, height)
        size_x, size_y = rng.integers(8, 96, 2)
        luma[y0:y0 + size_y, x0:x0 + size_x] += rng.uniform(-220, 220)
    luma += rng.normal(0, 5, luma.shape)
    luma = np.clip(np.rint(luma), 0, 1023).astype(np.int64)

    # chroma: local linear models of the downsampled luma
    chroma_height, chroma_width = height // 2, width // 2
    mean_luma = luma.reshape(chroma_height, 2, chroma_width, 2).mean(axis=(1, 3))
    chroma_rows, chroma_columns = np.mgrid[0:chroma_height, 0:chroma_width].astype(np.float64)
    components = []
    for _ in range(2):
        slope = np.full((chroma_height, chroma_width), rng.uniform(-0.5, 0.5))
        slope += rng.uniform(-0.002, 0.002) * chroma_columns + rng.uniform(-0.002, 0.002) * chroma_rows
        offset = np.full((chroma_height, chroma_width), rng.uniform(-60, 60))
        for _ in range(chroma_width * chroma_height // 500):
            x0, y0 = rng.integers(0, chroma_width), rng.integers(0, chroma_height)
            size_x, size_y = rng.integers(6, 48, 2)
            slope[y0:y0 + size_y, x0:x0 + size_x] = rng.uniform(-1.3, 1.3)
            offset[y0:y0 + size_y, x0:x0 + size_x] = rng.uniform(-150, 150)
        chroma = 512 + slope * (mean_luma - 512) + offset + rng.normal(0, 4, slope.shape)
        components.append(np.clip(np.rint(chroma), 0, 1023).astype(np.int64))
    return luma, components[0], components[1]


def beat_lines(stream, data_bits):
    return [hexfile.beat_line(first, last, data, data_bits) for first, last, data in stream]


def result_lines(stream):
    return [f"{int(first) << 1:x}{word:08x}" for first, _, word in stream]


def write_streams(directory, streams, pictures, lane, first_row):
    hexfile.write_lines(directory / "luma.hex", beat_lines(streams.luma, 80))
    hexfile.write_lines(directory / "chroma.hex", beat_lines(streams.chroma, 80))
    hexfile.write_lines(directory / "coeff.hex", beat_lines(streams.coeff, 128))
    hexfile.write_lines(directory / "recon.hex", beat_lines(streams.recon, 80))
    hexfile.write_lines(directory / "result.hex", result_lines(streams.result))
    counts = (len(streams.luma), len(streams.chroma), len(streams.coeff), len(streams.recon),
              len(streams.result), len(streams.blocks), len(pictures), lane, first_row)
    hexfile.write_lines(directory / "meta.hex", [hexfile.word_line(count, 8) for count in counts])


def write_top_case(out, name, pictures, contents, poison=(), deferred=()):
    streams, _, line = run_pictures(pictures, contents, AboveLine(poison=poison), deferred)
    directory = out / name
    write_streams(directory, streams, pictures, 0, 0)
    hexfile.write_lines(directory / "pictures.hex",
                        [f"{p.width // 32:02x}{p.height // 32:02x}{p.qp:02x}" for p in pictures])
    return streams, line


def run_lane_pictures(pictures, contents, row, line):
    """one CTU row of each picture on its lane, one picture after the other"""
    streams = Streams()
    for number, (picture, content) in enumerate(zip(pictures, contents)):
        state = PictureState(*content, holds_rows_above=False)
        for index, block in enumerate(ctu_row_blocks(picture, row, number)):
            outcome = process_block(block, state, line)
            streams.add(block, state, outcome, index == 0)
    return streams, line


def write_lane_case(out, name, pictures, contents, row, line_init, poison=()):
    line = line_init.copy(poison)
    streams, line = run_lane_pictures(pictures, contents, row, line)
    directory = out / name
    write_streams(directory, streams, pictures, row % 4, row)
    hexfile.write_lines(directory / "info.hex", [hexfile.word_line(block.descriptor(), 6) for block in streams.blocks])
    hexfile.write_lines(directory / "line_init.hex", [hexfile.word_line(entry, 8) for entry in line_init.entries])
    hexfile.write_lines(directory / "line_final.hex", [hexfile.word_line(entry, 8) for entry in line.entries])
    hexfile.write_lines(directory / "line_poison.hex",
                        ["1" if address in line.poison else "0" for address in range(LINE_ENTRIES)])
    return streams, line


def line_after_row(picture, content, row):
    """the above line as a CTU row leaves it, for the row below to read"""
    line = AboveLine()
    if row > 0:
        line = line_after_row(picture, content, row - 1)
    _, _, line = run_lane(picture, content, row, line.copy())
    return line


def same_outputs(lane_streams, top_streams, row):
    top_words = [word for block, (_, _, word) in zip(top_streams.blocks, top_streams.result) if block.row == row]
    lane_words = [word for _, _, word in lane_streams.result]
    return top_words == lane_words


def winner_counts(streams):
    counts = [0, 0, 0]
    for outcome in streams.results:
        counts[outcome.mode] += 1
    return counts


def describe_picks(streams, addresses):
    lines = []
    for outcome in streams.results:
        block = outcome.block
        for mode, picked in zip(cclm.MODES, outcome.picked_addresses):
            hits = sorted(set(picked) & set(addresses))
            if hits:
                name = ("LT", "L", "T")[mode]
                lines.append(f"CTU row {block.row}, column {block.column}, block {block.index}: {name} picks "
                             f"{', '.join(str(a) for a in hits)}, result mode {outcome.mode}, error {int(outcome.error)}")
    return lines


def write_poison_readme(directory, notes):
    ecc = ", ".join(str(address) for address, kind in POISON_PLANTS if kind == "ecc")
    tag = ", ".join(str(address) for address, kind in POISON_PLANTS if kind == "tag")
    text = f"""lane_poison is lane 1 on CTU row 1 of a 512x384 picture at qp 32, with poisoned above-line entries.

Reads of addresses {ecc} return above_rsp_poison high as an uncorrectable
error. The entry at address {tag} holds row tag 2 in line_init.hex where a reader in CTU row 1
expects 0, so its read also returns poison (an order error). line_poison.hex marks all of them.
Addresses 167, 191 and 192 are never picked, so they must change nothing.

The picks that meet a planted address (mode numbers as in the result word):

""" + "\n".join(notes) + "\n"
    (directory / "README").write_text(text)


def write_ecc_readme(directory, notes, counts):
    text = f"""top_narrow is one 128x512 picture at qp 30, one CTU wide, with two faults planted in the
above-line memory.

| address | bits of the 39-bit stored word | expected |
|---|---|---|
| {ECC_SINGLE[0]} | {", ".join(str(bit) for bit in ECC_SINGLE[1])} | corrected, outputs unchanged |
| {ECC_DOUBLE[0]} | {", ".join(str(bit) for bit in ECC_DOUBLE[1])} | uncorrectable, every read returns poison |

The faults are permanent: every read of the address returns the stored word with these bits
inverted, whichever CTU row wrote it last, so CTU rows 1, 2 and 3 meet them.
The expected outputs treat every read of address {ECC_DOUBLE[0]} as poisoned. A block reads each
entry that one of its models can pick once, so after the picture ECC_CORRECTED reads {counts[0]},
ECC_UNCORRECTED reads {counts[1]}, ECC_FIRST reads 0x{(1 << 31) | ECC_DOUBLE[0]:08x} and ORDER_ERRORS reads {counts[2]}.

The picks that meet a planted address (mode numbers as in the result word):

""" + "\n".join(notes) + "\n"
    (directory / "README").write_text(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases"))
    args = parser.parse_args()
    out = Path(args.out)
    summary = []

    # lane cases: lane_row on CTU row 2, so that both bits of the row tag are 1 somewhere in the lane cases
    row_picture = Picture(384, 512, 32)
    row_content = make_content(np.random.default_rng(104), row_picture.width, row_picture.height)
    row_line = line_after_row(row_picture, row_content, 1)
    lane_row, _ = write_lane_case(out, "lane_row", [row_picture], [row_content], 2, row_line)
    top_check, _, _ = run_pictures([row_picture], [row_content])
    assert same_outputs(lane_row, top_check, 2), "lane run and picture run disagree"
    summary.append(("lane_row", winner_counts(lane_row)))

    # qp 8 puts quantizer products within 256 of a rounding step for coefficients of a few hundred
    edge_picture = Picture(352, 288, 8)
    edge_content = make_content(np.random.default_rng(102), edge_picture.width, edge_picture.height)
    lane_top, _ = write_lane_case(out, "lane_top", [edge_picture], [edge_content], 0, AboveLine())
    summary.append(("lane_top", winner_counts(lane_top)))

    poison_picture = Picture(512, 384, 32)
    poison_content = make_content(np.random.default_rng(101), poison_picture.width, poison_picture.height)
    poison_line = line_after_row(poison_picture, poison_content, 0)

    poisoned_line = poison_line.copy()
    # the top checks the row tag, so a wrong tag also comes back as poison
    ecc_addresses = [address for address, _ in POISON_PLANTS]
    for address, kind in POISON_PLANTS:
        if kind == "tag":
            entry = poisoned_line.entries[address]
            poisoned_line.entries[address] = (entry & 0x3FFFFFFF) | (((entry >> 30) + 2) % 4) << 30
    lane_poison, line = write_lane_case(out, "lane_poison", [poison_picture], [poison_content], 1, poisoned_line,
                                        ecc_addresses)
    plants = [address for address, _ in POISON_PLANTS]
    poison_notes = describe_picks(lane_poison, plants)
    summary.append(("lane_poison", winner_counts(lane_poison)))

    lane_pictures, _ = write_lane_case(out, "lane_pictures", list(LANE_PICTURES),
                                       [make_content(np.random.default_rng(106 + 5 * n), p.width, p.height)
                                        for n, p in enumerate(LANE_PICTURES)], 0, AboveLine())
    summary.append(("lane_pictures", winner_counts(lane_pictures)))

    # top cases
    streams, _ = write_top_case(out, "top_workload", WORKLOAD,
                                [make_content(np.random.default_rng(201 + 5 * n), p.width, p.height)
                                 for n, p in enumerate(WORKLOAD)])
    summary.append(("top_workload", winner_counts(streams)))

    streams, _ = write_top_case(out, "top_pictures", PICTURES,
                                [make_content(np.random.default_rng(202 + 5 * n), p.width, p.height)
                                 for n, p in enumerate(PICTURES)], deferred=PICTURES_DEFERRED)
    summary.append(("top_pictures", winner_counts(streams)))

    narrow = Picture(128, 512, 30)
    narrow_content = make_content(np.random.default_rng(203), narrow.width, narrow.height)
    narrow_streams, narrow_line = write_top_case(out, "top_narrow", [narrow], [narrow_content], poison=[ECC_DOUBLE[0]])
    ecc_notes = describe_picks(narrow_streams, [ECC_SINGLE[0], ECC_DOUBLE[0]])
    ecc_counts = [sum(address == planted for address, _ in narrow_line.reads) for planted in (ECC_SINGLE[0], ECC_DOUBLE[0])]
    ecc_counts.append(narrow_line.order_errors)
    summary.append(("top_narrow", winner_counts(narrow_streams)))

    reset_picture = Picture(256, 256, 32)
    streams, _ = write_top_case(out, "top_reset", [reset_picture],
                                [make_content(np.random.default_rng(205), reset_picture.width, reset_picture.height)])
    summary.append(("top_reset", winner_counts(streams)))

    for name, pictures, seed in (("top_hold", HOLD, 221), ("top_join", JOIN, 222)):
        streams, _ = write_top_case(out, name, pictures,
                                    [make_content(np.random.default_rng(seed + 5 * n), p.width, p.height)
                                     for n, p in enumerate(pictures)])
        summary.append((name, winner_counts(streams)))

    write_poison_readme(out / "lane_poison", poison_notes)
    write_ecc_readme(out / "top_narrow", ecc_notes, ecc_counts)
    for name, counts in summary:
        print(f"{name}: wins LT {counts[0]}, L {counts[1]}, T {counts[2]}")


if __name__ == "__main__":
    main()
