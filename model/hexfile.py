from pathlib import Path


def pack(values, width):
    mask = (1 << width) - 1
    word = 0
    for index, value in enumerate(values):
        word |= (int(value) & mask) << (width * index)
    return word


def beat_line(first, last, data, data_bits):
    flags = (int(bool(first)) << 1) | int(bool(last))
    return f"{flags:x}{data:0{data_bits // 4}x}"


def word_line(value, digits):
    return f"{value:0{digits}x}"


def write_lines(path, lines):
    path = Path(path)
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("".join(line + "\n" for line in lines))

