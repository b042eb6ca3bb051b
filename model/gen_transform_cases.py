#!/usr/bin/env python3
import argparse
from pathlib import Path

import numpy as np

import hexfile
import transform

QPS = (0, 1, 27, 51, 63)
SEED = 20160


def basis_sign(u, v):
    return np.sign(np.outer(transform.T16[v], transform.T16[u]))


def structured_residuals():
    index = np.arange(16)
    rows, columns = np.meshgrid(index, index, indexing="ij")
    blocks = [
        np.zeros((16, 16), dtype=np.int64),
        np.full((16, 16), 1023),
        np.full((16, 16), -1023),
        np.where((rows + columns) % 2 == 0, 1023, -1023),
        np.where(rows % 2 == 0, 1023, -1023),
        np.where(columns % 2 == 0, -1023, 1023),
        np.where(columns < 8, 1023, -1023),
        np.where(rows < 8, -1023, 1023),
        (columns - 8) * 127 + 1,
        (rows - 8) * 127 + 1,
        (rows + columns - 15) * 68,
    ]

    # energy in one coefficient, at the extremes of the range
    for u, v in ((0, 0), (1, 0), (0, 1), (15, 15), (1, 15), (15, 1), (7, 8), (4, 4)):
        blocks.append(1023 * basis_sign(u, v))
        blocks.append(-1023 * basis_sign(u, v))

    for row, column in ((0, 0), (0, 15), (15, 0), (15, 15), (7, 8)):
        impulse = np.zeros((16, 16), dtype=np.int64)
        impulse[row][column] = 1023
        blocks.append(impulse)
        blocks.append(-impulse)
    return blocks


def random_residuals(rng, count):
    blocks = []
    for number in range(count):
        kind = number % 4
        if kind == 0:
            blocks.append(rng.integers(-1023, 1024, (16, 16)))
        elif kind == 1:
            blocks.append(rng.integers(-12, 13, (16, 16)))
        elif kind == 2:
            gradient = np.add.outer(np.arange(16) * rng.integers(-40, 41), np.arange(16) * rng.integers(-40, 41))
            noise = rng.integers(-20, 21, (16, 16))
            blocks.append(np.clip(gradient - gradient.mean().astype(np.int64) + noise, -1023, 1023))
        else:
            blocks.append(rng.choice([-1023, 1023], (16, 16)))
    return blocks


def build(rng):
    cases = []
    structured = structured_residuals()
    for number, residual in enumerate(structured):
        qp = QPS[number % len(QPS)]
        cases.append((residual, qp, number % 2))

    for number, residual in enumerate(random_residuals(rng, 120)):
        if number % 2 == 0:
            qp = QPS[(number // 2) % len(QPS)]
        else:
            qp = int(rng.integers(0, 64))
        cases.append((residual, qp, int(rng.integers(0, 2))))
    return cases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(Path(__file__).resolve().parent.parent / "tests" / "cases" / "transform"))
    args = parser.parse_args()

    rng = np.random.default_rng(SEED)
    residual_lines = []
    level_lines = []
    inverse_lines = []
    block_lines = []

    for residual, qp, order_bottom in build(rng):
        residual = np.asarray(residual, dtype=np.int64)
        level, inverse_residual = transform.transform_block(residual, qp)
        assert np.abs(inverse_residual).max() <= 32767

        streams = (
            (residual_lines, transform.residual_beats(residual)),
            (level_lines, transform.level_beats(level)),
            (inverse_lines, transform.inverse_beats(inverse_residual, order_bottom)),
        )
        for lines, beats in streams:
            for j, beat in enumerate(beats):
                lines.append(hexfile.beat_line(j == 0, j == 63, hexfile.pack(beat, 16), 64))
        block_lines.append(hexfile.word_line(qp | (order_bottom << 6), 2))

    out = Path(args.out)
    hexfile.write_lines(out / "residual.hex", residual_lines)
    hexfile.write_lines(out / "level.hex", level_lines)
    hexfile.write_lines(out / "inverse.hex", inverse_lines)
    hexfile.write_lines(out / "block.hex", block_lines)
    hexfile.write_lines(out / "meta.hex", [hexfile.word_line(len(block_lines), 8), hexfile.word_line(64 * len(block_lines), 8)])


if __name__ == "__main__":
    main()
