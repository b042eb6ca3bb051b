import numpy as np

MODE_LT = 0
MODE_L = 1
MODE_T = 2
MODES = (MODE_LT, MODE_L, MODE_T)

POISON_COST = 0xFFFFFF
SAMPLE_MAX = 1023
DIV_SIG_TABLE = (0, 7, 6, 5, 5, 4, 4, 3, 3, 2, 2, 1, 1, 1, 1, 0)

HADAMARD4 = np.array([[1, 1, 1, 1], [1, -1, 1, -1], [1, 1, -1, -1], [1, -1, -1, 1]], dtype=np.int64)


def downsample(luma, left_column=None):
    """6-tap filter of a 32x32 luma block, left_column is luma x = -1 or None to pad"""
    luma = np.asarray(luma, dtype=np.int64)
    if left_column is None:
        left_column = luma[:, 0]
    padded = np.concatenate([np.asarray(left_column, dtype=np.int64)[:, None], luma], axis=1)
    even = padded[0::2]
    odd = padded[1::2]
    pair = even + odd
    centre = pair[:, 1::2]
    left = pair[:, 0:-1:2]
    right = pair[:, 2::2]
    return (left + 2 * centre + right + 4) >> 3


def line_filter(luma_row, left_sample=None):
    """1-2-1 filter of one luma row of 32 samples, as used across a CTU row edge"""
    luma_row = np.asarray(luma_row, dtype=np.int64)
    if left_sample is None:
        left_sample = luma_row[0]
    padded = np.concatenate([[left_sample], luma_row])
    centre = padded[1::2]
    left = padded[0:-1:2]
    right = padded[2::2]
    return (left + 2 * centre + right + 2) >> 2


def sample_counts(mode, avail_top, avail_left, avail_top_right, avail_bottom_left, size=16):
    if mode == MODE_LT:
        return (size if avail_top else 0), (size if avail_left else 0)
    if mode == MODE_T:
        return (size + (size if avail_top_right else 0) if avail_top else 0), 0
    return 0, (size + (size if avail_bottom_left else 0) if avail_left else 0)


def pick_positions(mode, avail_top, avail_left, avail_top_right, avail_bottom_left, size=16):
    """(top positions, left positions), top picks come first in the sample order"""
    count_top, count_left = sample_counts(mode, avail_top, avail_left, avail_top_right, avail_bottom_left, size)
    is_4n = 0 if (mode == MODE_LT and avail_top and avail_left) else 1
    picks = []
    for count in (count_top, count_left):
        if count == 0:
            picks.append([])
            continue
        start = count >> (2 + is_4n)
        step = max(1, count >> (1 + is_4n))
        total = min(count, (1 + is_4n) << 1)
        picks.append([start + i * step for i in range(total)])
    return picks[0], picks[1]


def min_max(luma, chroma):
    """two smaller and two larger of four picked pairs, averaged"""
    min_index = [0, 2]
    max_index = [1, 3]
    if luma[min_index[0]] > luma[min_index[1]]:
        min_index[0], min_index[1] = min_index[1], min_index[0]
    if luma[max_index[0]] > luma[max_index[1]]:
        max_index[0], max_index[1] = max_index[1], max_index[0]
    if luma[min_index[0]] > luma[max_index[1]]:
        min_index, max_index = max_index, min_index
    if luma[min_index[1]] > luma[max_index[0]]:
        min_index[1], max_index[0] = max_index[0], min_index[1]
    max_y = (luma[max_index[0]] + luma[max_index[1]] + 1) >> 1
    max_c = (chroma[max_index[0]] + chroma[max_index[1]] + 1) >> 1
    min_y = (luma[min_index[0]] + luma[min_index[1]] + 1) >> 1
    min_c = (chroma[min_index[0]] + chroma[min_index[1]] + 1) >> 1
    return min_y, max_y, min_c, max_c


def floor_log2(value):
    return value.bit_length() - 1


def sign(value):
    return (value > 0) - (value < 0)


def divide(min_y, max_y, min_c, max_c):
    """slope a, shift k and offset b by the normalized division"""
    diff = max_y - min_y
    if diff == 0:
        return 0, 0, min_c
    diff_c = max_c - min_c
    x = floor_log2(diff)
    norm_diff = ((diff << 4) >> x) & 15
    x += 1 if norm_diff != 0 else 0
    y = floor_log2(abs(diff_c)) + 1 if diff_c != 0 else 0
    a = (diff_c * (DIV_SIG_TABLE[norm_diff] | 8) + ((1 << y) >> 1)) >> y
    if 3 + x - y < 1:
        k = 1
        a = sign(a) * 15
    else:
        k = 3 + x - y
    b = min_c - ((a * min_y) >> k)
    return a, k, b


def derive(picked_luma, picked_chroma):
    if len(picked_luma) == 0:
        return 0, 0, 1 << 9
    assert len(picked_luma) == 4
    return divide(*min_max([int(v) for v in picked_luma], [int(v) for v in picked_chroma]))


def predict(downsampled, a, k, b):
    downsampled = np.asarray(downsampled, dtype=np.int64)
    return np.clip(((downsampled * a) >> k) + b, 0, SAMPLE_MAX)


def satd(residual):
    residual = np.asarray(residual, dtype=np.int64)
    blocks = residual.reshape(4, 4, 4, 4).transpose(0, 2, 1, 3)
    transformed = HADAMARD4 @ blocks @ HADAMARD4.T
    sums = np.abs(transformed).sum(axis=(2, 3))
    return int(((sums + 1) >> 1).sum())


def decide(costs):
    return min(MODES, key=lambda mode: (costs[mode], mode))
