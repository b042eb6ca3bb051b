from dataclasses import dataclass

CTU_LUMA = 128
BLOCK_LUMA = 32
LANES = 4
LAG = 2


@dataclass(frozen=True)
class Picture:
    width: int
    height: int
    qp: int

    @property
    def ctu_columns(self):
        return -(-self.width // CTU_LUMA)

    @property
    def ctu_rows(self):
        return -(-self.height // CTU_LUMA)


@dataclass(frozen=True)
class Block:
    picture: int
    row: int
    column: int
    index: int
    avail_left: bool
    avail_top: bool
    avail_top_right: bool
    avail_bottom_left: bool
    top_from_line: bool
    write_line: bool
    qp: int

    @property
    def bx(self):
        return block_x(self.index)

    @property
    def by(self):
        return block_y(self.index)

    @property
    def x(self):
        return CTU_LUMA * self.column + BLOCK_LUMA * self.bx

    @property
    def y(self):
        return CTU_LUMA * self.row + BLOCK_LUMA * self.by

    @property
    def picture_tag(self):
        return self.picture & 1

    @property
    def row_tag(self):
        return self.row % 4

    def descriptor(self):
        return (self.index
                | self.column << 4
                | int(self.avail_left) << 9
                | int(self.avail_top) << 10
                | int(self.avail_top_right) << 11
                | int(self.avail_bottom_left) << 12
                | int(self.top_from_line) << 13
                | int(self.write_line) << 14
                | self.picture_tag << 15
                | self.row_tag << 16
                | self.qp << 18)


def block_x(index):
    return (index & 1) | ((index >> 2) & 1) << 1


def block_y(index):
    return ((index >> 1) & 1) | ((index >> 3) & 1) << 1


def z_index(bx, by):
    return (bx & 1) | (by & 1) << 1 | (bx >> 1) << 2 | (by >> 1) << 3


def inside(picture, row, column, bx, by):
    x = CTU_LUMA * column + BLOCK_LUMA * bx
    y = CTU_LUMA * row + BLOCK_LUMA * by
    return 0 <= x < picture.width and 0 <= y < picture.height


def top_right_available(picture, row, column, bx, by):
    if by == 0:
        if row == 0:
            return False
        if bx < 3:
            return inside(picture, row - 1, column, bx + 1, 3)
        return inside(picture, row - 1, column + 1, 0, 3)
    if bx == 3:
        return False
    return inside(picture, row, column, bx + 1, by - 1) and z_index(bx + 1, by - 1) < z_index(bx, by)


def bottom_left_available(picture, row, column, bx, by):
    if by == 3:
        return False
    if bx == 0:
        return column > 0 and inside(picture, row, column - 1, 3, by + 1)
    return inside(picture, row, column, bx - 1, by + 1) and z_index(bx - 1, by + 1) < z_index(bx, by)


def make_block(picture_number, picture, row, column, index):
    bx = block_x(index)
    by = block_y(index)
    x = CTU_LUMA * column + BLOCK_LUMA * bx
    y = CTU_LUMA * row + BLOCK_LUMA * by
    avail_top = y > 0
    return Block(
        picture=picture_number,
        row=row,
        column=column,
        index=index,
        avail_left=x > 0,
        avail_top=avail_top,
        avail_top_right=top_right_available(picture, row, column, bx, by),
        avail_bottom_left=bottom_left_available(picture, row, column, bx, by),
        top_from_line=by == 0 and avail_top,
        write_line=by == 3 and row + 1 < picture.ctu_rows,
        qp=picture.qp,
    )


def row_schedule(pictures, deferred=()):
    """(picture number, row, start step) for every CTU row, in global row order"""
    rows = []
    lane_end = {}
    last_step = []
    previous_start = None
    for number, picture in enumerate(pictures):
        last = 0
        for row in range(picture.ctu_rows):
            lane = row % LANES
            start = 0 if previous_start is None else previous_start + LAG
            if lane in lane_end:
                start = max(start, lane_end[lane])

            # two pictures at most in the schedule, and a deferred picture waits for the whole previous one
            if row == 0 and number >= 2:
                start = max(start, last_step[number - 2] + 1)
            if row == 0 and number in deferred:
                start = max(start, last_step[number - 1] + 1)

            rows.append((number, row, start))
            lane_end[lane] = start + picture.ctu_columns
            last = max(last, start + picture.ctu_columns - 1)
            previous_start = start
        last_step.append(last)
    return rows


def dispatch_order(pictures, deferred=()):
    schedule = row_schedule(pictures, deferred)
    last_step = max(start + pictures[number].ctu_columns for number, _, start in schedule)
    blocks = []
    for step in range(last_step):
        active = [(number, row, start) for number, row, start in schedule
                  if start <= step < start + pictures[number].ctu_columns]
        for index in range(16):
            for number, row, start in active:
                picture = pictures[number]
                column = step - start
                if inside(picture, row, column, block_x(index), block_y(index)):
                    blocks.append(make_block(number, picture, row, column, index))
    return blocks


def ctu_row_blocks(picture, row, picture_number=0):
    """blocks of one CTU row in lane order"""
    blocks = []
    for column in range(picture.ctu_columns):
        for index in range(16):
            if inside(picture, row, column, block_x(index), block_y(index)):
                blocks.append(make_block(picture_number, picture, row, column, index))
    return blocks
