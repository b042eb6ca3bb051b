import numpy as np

SIZE = 16

# 64 * sqrt(2) * cos(m * pi / 32) as integerized in the standard, m = 0..16
_COSINE = (64, 90, 89, 87, 83, 80, 75, 70, 64, 57, 50, 43, 36, 25, 18, 9, 0)


def _matrix_entry(u, n):
    if u == 0:
        return 64
    m = ((2 * n + 1) * u) % 64
    if m > 32:
        m = 64 - m
    if m > 16:
        return -_COSINE[32 - m]
    return _COSINE[m]


T16 = np.array([[_matrix_entry(u, n) for n in range(SIZE)] for u in range(SIZE)], dtype=np.int64)

QUANT_SCALE = (26214, 23302, 20560, 18396, 16384, 14564)
DEQUANT_SCALE = (40, 45, 51, 57, 64, 72)

COEFF_MIN = -32768
COEFF_MAX = 32767
SAMPLE_MAX = 1023


def clip16(values):
    return np.clip(values, COEFF_MIN, COEFF_MAX)


def forward(residual):
    """residual[y][x] -> coefficients[v][u]"""
    residual = np.asarray(residual, dtype=np.int64)
    horizontal = (residual @ T16.T + 16) >> 5
    vertical = (T16 @ horizontal + 512) >> 10
    return clip16(vertical)


def quantize(coeff, qp):
    coeff = np.asarray(coeff, dtype=np.int64)
    scale = QUANT_SCALE[qp % 6]
    qbits = 15 + qp // 6
    add = (171 << qbits) >> 9
    magnitude = np.minimum(COEFF_MAX, (np.abs(coeff) * scale + add) >> qbits)
    return np.sign(coeff) * magnitude


def dequantize(level, qp):
    level = np.asarray(level, dtype=np.int64)
    scale = (16 * DEQUANT_SCALE[qp % 6]) << (qp // 6)
    return clip16((level * scale + 256) >> 9)


def inverse(dequant):
    """dequantized[v][u] -> residual[y][x]"""
    dequant = np.asarray(dequant, dtype=np.int64)
    vertical = clip16((T16.T @ dequant + 64) >> 7)
    return (vertical @ T16 + 512) >> 10


def reconstruct(pred, inverse_residual):
    return np.clip(np.asarray(pred, dtype=np.int64) + inverse_residual, 0, SAMPLE_MAX)


def transform_block(residual, qp):
    """returns (level, inverse residual) for one 16x16 component"""
    level = quantize(forward(residual), qp)
    return level, inverse(dequantize(level, qp))


# transform beats, four values each

def residual_beats(residual):
    residual = np.asarray(residual)
    return [[int(residual[j // 4][4 * (j % 4) + i]) for i in range(4)] for j in range(64)]


def level_beats(level):
    level = np.asarray(level)
    return [[int(level[4 * (j % 4) + i][j // 4]) for i in range(4)] for j in range(64)]


def final_pass_rows(order_bottom):
    if order_bottom:
        return [15] + list(range(15))
    first = [2, 4, 6, 10, 12, 14]
    return first + [row for row in range(SIZE) if row not in first]


def inverse_beats(inverse_residual, order_bottom):
    inverse_residual = np.asarray(inverse_residual)
    beats = []
    for row in final_pass_rows(order_bottom):
        for quad in range(4):
            beats.append([int(inverse_residual[row][4 * quad + i]) for i in range(4)])
    return beats


# coefficient stream beats, eight values each, Cb then Cr

def coeff_stream_beats(level_cb, level_cr):
    beats = []
    for level in (np.asarray(level_cb), np.asarray(level_cr)):
        for j in range(32):
            beats.append([int(level[8 * (j % 2) + i][j // 2]) for i in range(8)])
    return beats
