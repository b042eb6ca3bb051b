import itertools
import subprocess
import sys
from collections import Counter
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import cclm  # noqa: E402
import transform  # noqa: E402
from cclm_model import AboveLine, build_templates, run_lane, run_pictures  # noqa: E402
from dispatch import Picture, block_x, block_y, dispatch_order, inside, row_schedule  # noqa: E402
from gen_cases import PICTURES, PICTURES_DEFERRED, WORKLOAD, make_content  # noqa: E402

SEQUENCES = [
    [Picture(512, 512, 32)],
    [Picture(352, 288, 30)],
    [Picture(256, 512, 27), Picture(256, 512, 37)],
    [Picture(3840, 256, 20), Picture(128, 640, 40), Picture(96, 96, 10)],
    [Picture(160, 1024, 22), Picture(1024, 160, 33)],
    [Picture(1024, 512, 30), Picture(384, 256, 31), Picture(128, 128, 32), Picture(640, 512, 33)],
]


def test_matrix_is_the_standard_one():
    assert list(transform.T16[1]) == [90, 87, 80, 70, 57, 43, 25, 9, -9, -25, -43, -57, -70, -80, -87, -90]
    assert list(transform.T16[2][:4]) == [89, 75, 50, 18]
    assert list(transform.T16[4][:2]) == [83, 36]
    gram = transform.T16 @ transform.T16.T
    assert np.abs(np.diag(gram) - 65536).max() <= 64
    assert np.abs(gram - np.diag(np.diag(gram))).max() <= 200


def test_round_trip_at_qp4():
    # one quantizer step at qp 4, plus the integer matrix's small departure from orthogonality
    rng = np.random.default_rng(4)
    errors = []
    for _ in range(200):
        residual = rng.integers(-255, 256, (16, 16))
        level, inverse_residual = transform.transform_block(residual, 4)
        errors.append(np.abs(inverse_residual - residual))
    errors = np.array(errors)
    assert errors.max() <= 4
    assert errors.mean() < 0.75


def test_flat_block_is_exact_through_dc():
    for value in (-1023, -1, 0, 1, 700, 1023):
        residual = np.full((16, 16), value)
        level, inverse_residual = transform.transform_block(residual, 4)
        assert np.count_nonzero(level) == (1 if value else 0)
        assert np.array_equal(inverse_residual, residual)


def test_division_matches_slope():
    for diff in range(1, 1024):
        x = diff.bit_length() - 1
        x += 1 if ((diff << 4) >> x) & 15 else 0
        for diff_c in range(-1023, 1024, 7):
            a, k, b = cclm.divide(100, 100 + diff, 300, 300 + diff_c)
            slope = diff_c / diff
            assert -15 <= a <= 15 and 0 <= k <= 13
            if 3 + x - abs(diff_c).bit_length() < 1:
                # the shift would drop below one, so the slope saturates
                assert k == 1 and a == 15 * cclm.sign(diff_c) and abs(slope) > 3.75
            else:
                # rounding of a plus the 4-bit reciprocal table
                assert abs(a - slope * (1 << k)) < 1.5
            assert b == 300 - ((a * 100) >> k)


def test_min_max_takes_two_smallest_and_two_largest():
    for luma in itertools.product(range(5), repeat=4):
        min_y, max_y, _, _ = cclm.min_max(list(luma), list(luma))
        ordered = sorted(luma)
        assert min_y == (ordered[0] + ordered[1] + 1) >> 1
        assert max_y == (ordered[2] + ordered[3] + 1) >> 1


@pytest.mark.parametrize("pictures", SEQUENCES)
def test_every_block_sent_once(pictures):
    sent = Counter((b.picture, b.row, b.column, b.index) for b in dispatch_order(pictures))
    expected = set()
    for number, picture in enumerate(pictures):
        for row in range(picture.ctu_rows):
            for column in range(picture.ctu_columns):
                for index in range(16):
                    if inside(picture, row, column, block_x(index), block_y(index)):
                        expected.add((number, row, column, index))
    assert set(sent) == expected
    assert max(sent.values()) == 1


@pytest.mark.parametrize("pictures", SEQUENCES)
def test_rows_lag_and_lanes_hold_one_row(pictures):
    order = dispatch_order(pictures)
    rows = []
    for number, picture in enumerate(pictures):
        rows += [(number, row) for row in range(picture.ctu_rows)]
    global_row = {row: g for g, row in enumerate(rows)}

    done = Counter()
    finished_columns = {}
    lane_row = {}
    closed = set()
    for block in order:
        g = global_row[(block.picture, block.row)]
        picture = pictures[block.picture]

        # the row above has finished CTU c + 1, or all of its CTUs
        if g > 0:
            above_number, above_row = rows[g - 1]
            above = pictures[above_number]
            needed = min(block.column + 1, above.ctu_columns - 1)
            assert finished_columns.get(g - 1, -1) >= needed

        # one row at a time on each lane
        lane = block.row % 4
        if lane_row.get(lane) != g:
            assert lane_row.get(lane) is None or lane_row[lane] in closed
            assert g not in closed
            lane_row[lane] = g

        done[(g, block.column)] += 1
        blocks_in_ctu = sum(inside(picture, block.row, block.column, block_x(i), block_y(i)) for i in range(16))
        if done[(g, block.column)] == blocks_in_ctu:
            assert finished_columns.get(g, -1) == block.column - 1
            finished_columns[g] = block.column
            if block.column == picture.ctu_columns - 1:
                closed.add(g)
    assert len(closed) == len(rows)


def test_worked_schedules():
    starts = [start for _, _, start in row_schedule([Picture(640, 512, 32), Picture(640, 512, 32)])]
    assert starts[:5] == [0, 2, 4, 6, 8]

    uhd = row_schedule([Picture(3840, 2176, 32), Picture(3840, 2176, 32)])
    assert [uhd[row][2] for row in (0, 1, 2, 3, 4, 16)] == [0, 2, 4, 6, 30, 120]
    assert uhd[17] == (1, 0, 150)

    narrow = row_schedule([Picture(128, 512, 32)])
    assert [start for _, _, start in narrow] == [0, 2, 4, 6]


@pytest.mark.parametrize("pictures", SEQUENCES)
def test_at_most_two_pictures_per_step(pictures):
    schedule = row_schedule(pictures)
    last = max(start + pictures[number].ctu_columns for number, _, start in schedule)
    for step in range(last):
        active = {number for number, _, start in schedule if start <= step < start + pictures[number].ctu_columns}
        assert len(active) <= 2


def test_deferred_picture_follows_the_whole_previous_one():
    pictures = [Picture(1024, 512, 30), Picture(384, 256, 31)]
    joined = dispatch_order(pictures)
    assert any(block.picture == 0 for block in joined[[b.picture for b in joined].index(1):])
    deferred = dispatch_order(pictures, deferred={1})
    first = [b.picture for b in deferred].index(1)
    assert all(block.picture == 0 for block in deferred[:first])
    assert all(block.picture == 1 for block in deferred[first:])


def last_steps(pictures, schedule):
    last = {}
    for number, _, start in schedule:
        last[number] = max(last.get(number, 0), start + pictures[number].ctu_columns - 1)
    return last


def test_top_cases_reach_the_picture_rules():
    # top_workload: the second picture joins the first, and the third would join it but for the two-picture rule
    schedule = row_schedule(WORKLOAD)
    last = last_steps(WORKLOAD, schedule)
    starts = {number: start for number, row, start in reversed(schedule) if row == 0}
    assert starts[1] <= last[0]
    previous = max(start for number, _, start in schedule if number == 1)
    assert previous + 2 <= last[0] and starts[2] == last[0] + 1
    final = [(row, last[0] - start) for number, row, start in schedule
             if number == 0 and start + WORKLOAD[0].ctu_columns - 1 == last[0]]
    assert sum(inside(WORKLOAD[0], row, column, block_x(k), block_y(k)) for row, column in final for k in range(16)) > 1

    # A dispatcher without the rule tries the third picture at the row lag, meets a block of the first picture and
    # defers the third behind the whole second, so the second must outlast the rule's step and the orders differ.
    join = max(previous + 2, starts[1] + WORKLOAD[1].ctu_columns)
    assert join < starts[2] <= last[1]
    assert dispatch_order(WORKLOAD) != dispatch_order(WORKLOAD, deferred={2})

    # top_pictures: the second joins the first, and the third is deferred where it would join the second
    joined = row_schedule(PICTURES)
    last = last_steps(PICTURES, joined)
    starts = {number: start for number, row, start in reversed(joined) if row == 0}
    assert starts[1] <= last[0] and PICTURES[1].ctu_rows > 1
    assert starts[2] <= last[1]
    order = dispatch_order(PICTURES, PICTURES_DEFERRED)
    third = [b.picture for b in order].index(2)
    assert all(block.picture == 2 for block in order[third:])
    assert order != dispatch_order(PICTURES)
    assert PICTURES[0].width != PICTURES[1].width and len({p.qp for p in PICTURES}) == 3


def small_picture(seed, width, height, qp=32):
    picture = Picture(width, height, qp)
    return picture, make_content(np.random.default_rng(seed), width, height)


def test_templates_across_ctu_edge_use_the_line_filter():
    picture, content = small_picture(7, 256, 256)
    streams, states, line = run_pictures([picture], [content])
    state = states[0]
    checked = 0
    for block in streams.blocks:
        if not block.top_from_line:
            continue
        top, _ = build_templates(block, state, line.copy())
        for position, value in enumerate(top.luma):
            if value is None:
                continue
            luma_x = block.x + 2 * position
            row = state.luma[block.y - 1]
            left = row[luma_x - 1] if luma_x > 0 else row[luma_x]
            assert value == (left + 2 * row[luma_x] + row[luma_x + 1] + 2) >> 2
            six_tap = state.downsampled[block.y // 2 - 1, luma_x // 2]
            checked += value != six_tap
    assert checked > 0


def test_templates_inside_ctu_use_the_six_tap_filter():
    picture, content = small_picture(8, 128, 128)
    streams, states, line = run_pictures([picture], [content])
    state = states[0]
    for block in streams.blocks:
        if not block.avail_top or block.top_from_line:
            continue
        top, _ = build_templates(block, state, line)
        for position, value in enumerate(top.luma):
            if value is not None:
                assert value == state.downsampled[block.y // 2 - 1, block.x // 2 + position]


def test_lane_run_agrees_with_picture_run():
    picture, content = small_picture(9, 384, 384)
    top_streams, _, _ = run_pictures([picture], [content])
    line = AboveLine()
    for row in range(picture.ctu_rows):
        lane_streams, _, line = run_lane(picture, content, row, line.copy())
        expected = [w for b, (_, _, w) in zip(top_streams.blocks, top_streams.result) if b.row == row]
        assert [w for _, _, w in lane_streams.result] == expected


def test_poison_disqualifies_only_the_models_that_pick_it():
    picture, content = small_picture(10, 256, 256)
    clean, _, line = run_pictures([picture], [content])
    target = next(o for o in clean.results if o.block.top_from_line and o.block.avail_left)
    address = target.picked_addresses[cclm.MODE_LT][0]
    poisoned, _, _ = run_pictures([picture], [content], AboveLine(poison=[address]))
    outcome = next(o for o in poisoned.results if o.block == target.block)
    assert outcome.costs[cclm.MODE_LT] == cclm.POISON_COST
    assert outcome.costs[cclm.MODE_L] == target.costs[cclm.MODE_L]
    assert outcome.error and outcome.mode != cclm.MODE_LT


def test_all_three_models_win_in_the_workload():
    picture, content = small_picture(201, 512, 512)
    streams, _, _ = run_pictures([picture], [content])
    wins = Counter(outcome.mode for outcome in streams.results)
    assert all(wins[mode] >= 20 for mode in cclm.MODES)


def test_committed_cases_match_the_model(tmp_path):
    root = Path(__file__).resolve().parent.parent
    cases = root / "tests" / "cases"
    for script in ("gen_cases.py", "gen_transform_cases.py"):
        out = tmp_path / "transform" if script == "gen_transform_cases.py" else tmp_path
        subprocess.run([sys.executable, str(root / "model" / script), "--out", str(out)],
                       check=True, capture_output=True)
    generated = sorted(path.relative_to(tmp_path) for path in tmp_path.rglob("*") if path.is_file())
    committed = sorted(path.relative_to(cases) for path in cases.rglob("*") if path.is_file() and path.name != "README")
    assert [p for p in generated if p.name != "README"] == committed
    for relative in generated:
        assert (tmp_path / relative).read_bytes() == (cases / relative).read_bytes(), str(relative)
