"""Macroblock forms and their syntax words on the engine's syntax link."""

from dataclasses import dataclass, field, replace

P_SKIP, P_16X16, P_16X8, P_8X16, P_8X8, I_16X16, I_4X4, I_8X8 = range(8)
INTER_KINDS = (P_SKIP, P_16X16, P_16X8, P_8X16, P_8X8)
INTRA_KINDS = (I_16X16, I_4X4, I_8X8)
PARTITION_COUNT = {P_SKIP: 1, P_16X16: 1, P_16X8: 2, P_8X16: 2, P_8X8: 4}

# Partition rectangles (x, y, width, height) in samples
PARTITIONS = {
    P_SKIP: ((0, 0, 16, 16),),
    P_16X16: ((0, 0, 16, 16),),
    P_16X8: ((0, 0, 16, 8), (0, 8, 16, 8)),
    P_8X16: ((0, 0, 8, 16), (8, 0, 8, 16)),
    P_8X8: ((0, 0, 8, 8), (8, 0, 8, 8), (0, 8, 8, 8), (8, 8, 8, 8)),
}

NEIGHBOUR_NAMES = ("A0", "A1", "B0", "B1", "C", "D")
INTRA_REF = -1


def block_xy(block):
    """Sample position of luma 4x4 block luma4x4BlkIdx."""
    quadrant, sub = block >> 2, block & 3
    return (quadrant & 1) * 8 + (sub & 1) * 4, (quadrant >> 1) * 8 + (sub >> 1) * 4


def block_at(x, y):
    """luma4x4BlkIdx of the 4x4 block holding sample (x, y), 0 <= x, y < 16."""
    return ((y >> 3) << 3) + ((x >> 3) << 2) + (((y >> 2) & 1) << 1) + ((x >> 2) & 1)


@dataclass
class Residual:
    luma_dc: list = field(default_factory=lambda: [0] * 16)
    luma_ac: list = field(default_factory=lambda: [[0] * 15 for _ in range(16)])
    luma_4x4: list = field(default_factory=lambda: [[0] * 16 for _ in range(16)])
    luma_8x8: list = field(default_factory=lambda: [[0] * 64 for _ in range(4)])
    chroma_dc: list = field(default_factory=lambda: [[0] * 4 for _ in range(2)])
    chroma_ac: list = field(default_factory=lambda: [[[0] * 15 for _ in range(4)] for _ in range(2)])


@dataclass
class Form:
    """One macroblock as the pipeline sends it."""
    mb_addr: int
    tag: int
    width_mbs: int
    qp: int
    kind: int
    picture_start: bool = False
    picture_end: bool = False
    p_picture: bool = False
    cbp_luma: int = 0
    cbp_chroma: int = 0
    transform_8x8: bool = False
    i16_mode: int = 0
    chroma_mode: int = 0
    modes: list = field(default_factory=list)
    left_modes: list = field(default_factory=lambda: [2] * 4)
    above_modes: list = field(default_factory=lambda: [2] * 4)
    partitions: list = field(default_factory=list)
    neighbours: dict = field(default_factory=dict)
    residual: Residual = field(default_factory=Residual)

    @property
    def intra(self):
        return self.kind in INTRA_KINDS

    @property
    def has_residual(self):
        return self.kind == I_16X16 or self.cbp_luma != 0 or self.cbp_chroma != 0

    def copy(self, **changes):
        return replace(self, **changes)


def _signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def _vector_word(mvx, mvy, ref, ref_bits):
    return (mvx & 0xFFFF) | ((mvy & 0xFFFF) << 16) | ((ref & ((1 << ref_bits) - 1)) << 32)


def _level_words(levels):
    words = []
    for first in range(0, len(levels), 4):
        word = 0
        for lane, level in enumerate(levels[first:first + 4]):
            if not -32768 <= level <= 32767:
                raise ValueError(f"level {level} does not fit 16 bits")
            word |= (level & 0xFFFF) << (16 * lane)
        words.append(word)
    return words


def _word_levels(words, count):
    levels = []
    for word in words:
        levels.extend(_signed(word >> (16 * lane), 16) for lane in range(4))
    return levels[:count]


def residual_layout(form):
    """Residual blocks in link order: (name, index, level count, word count)."""
    blocks = []
    if form.kind == I_16X16:
        blocks.append(("luma_dc", None, 16, 4))
        if form.cbp_luma == 15:
            blocks.extend(("luma_ac", b, 15, 4) for b in range(16))
    else:
        for quadrant in range(4):
            if form.cbp_luma >> quadrant & 1:
                if form.kind == I_8X8 or (form.kind in INTER_KINDS and form.transform_8x8):
                    blocks.append(("luma_8x8", quadrant, 64, 16))
                else:
                    blocks.extend(("luma_4x4", quadrant * 4 + sub, 16, 4) for sub in range(4))
    if form.cbp_chroma >= 1:
        blocks.extend(("chroma_dc", c, 4, 1) for c in range(2))
    if form.cbp_chroma == 2:
        blocks.extend(("chroma_ac", (c, b), 15, 4) for c in range(2) for b in range(4))
    return blocks


def word_count(form):
    count = 1
    if form.kind in (I_4X4, I_8X8):
        count += 2
    if form.kind in INTER_KINDS:
        count += PARTITION_COUNT[form.kind] + 6
    if form.has_residual:
        count += sum(words for _, _, _, words in residual_layout(form))
    return count


def _block(residual, name, index):
    if name == "luma_dc":
        return residual.luma_dc
    if name == "chroma_ac":
        return residual.chroma_ac[index[0]][index[1]]
    return getattr(residual, name)[index]


def encode(form):
    """Syntax words of a form, header first."""
    header = (
        (form.mb_addr & 0x1FFF)
        | (form.tag & 0x1FFF) << 13
        | (form.width_mbs & 0x7F) << 26
        | word_count(form) << 33
        | (form.qp & 0x3F) << 40
        | int(form.picture_start) << 46
        | int(form.picture_end) << 47
        | int(form.p_picture) << 48
        | form.kind << 49
        | form.cbp_luma << 52
        | form.cbp_chroma << 56
        | int(form.transform_8x8) << 58
        | form.i16_mode << 59
        | form.chroma_mode << 61
    )
    words = [header]
    if form.kind in (I_4X4, I_8X8):
        words.append(sum(mode << (4 * b) for b, mode in enumerate(form.modes)))
        neighbour = sum(mode << (4 * r) for r, mode in enumerate(form.left_modes))
        neighbour |= sum(mode << (16 + 4 * c) for c, mode in enumerate(form.above_modes))
        words.append(neighbour)
    if form.kind in INTER_KINDS:
        words.extend(_vector_word(mvx, mvy, ref, 4) for mvx, mvy, ref in form.partitions)
        for name in NEIGHBOUR_NAMES:
            value = form.neighbours.get(name)
            if value is None:
                words.append(0)
            else:
                mvx, mvy, ref = value
                words.append(_vector_word(mvx, mvy, 0xFF if ref == INTRA_REF else ref, 8))
    if form.has_residual:
        for name, index, count, _ in residual_layout(form):
            words.extend(_level_words(_block(form.residual, name, index)[:count]))
    if len(words) != word_count(form):
        raise AssertionError("word count does not match the layout")
    return words


def decode(words):
    """Form from syntax words, as the engine reads them."""
    header = words[0]
    form = Form(
        mb_addr=header & 0x1FFF,
        tag=header >> 13 & 0x1FFF,
        width_mbs=header >> 26 & 0x7F,
        qp=header >> 40 & 0x3F,
        picture_start=bool(header >> 46 & 1),
        picture_end=bool(header >> 47 & 1),
        p_picture=bool(header >> 48 & 1),
        kind=header >> 49 & 7,
        cbp_luma=header >> 52 & 15,
        cbp_chroma=header >> 56 & 3,
        transform_8x8=bool(header >> 58 & 1),
        i16_mode=header >> 59 & 3,
        chroma_mode=header >> 61 & 3,
    )
    if header >> 33 & 0x7F != len(words) or word_count(form) != len(words):
        raise ValueError(f"macroblock {form.mb_addr}: word count does not match its fields")
    position = 1
    if form.kind in (I_4X4, I_8X8):
        count = 16 if form.kind == I_4X4 else 4
        form.modes = [words[1] >> (4 * b) & 15 for b in range(count)]
        form.left_modes = [words[2] >> (4 * r) & 15 for r in range(4)]
        form.above_modes = [words[2] >> (16 + 4 * c) & 15 for c in range(4)]
        position = 3
    if form.kind in INTER_KINDS:
        for _ in range(PARTITION_COUNT[form.kind]):
            word = words[position]
            form.partitions.append((_signed(word, 16), _signed(word >> 16, 16), word >> 32 & 15))
            position += 1
        for name in NEIGHBOUR_NAMES:
            word = words[position]
            ref = word >> 32 & 0xFF
            form.neighbours[name] = (_signed(word, 16), _signed(word >> 16, 16),
                                     INTRA_REF if ref == 0xFF else ref)
            position += 1
    if form.has_residual:
        for name, index, count, size in residual_layout(form):
            levels = _word_levels(words[position:position + size], count)
            target = _block(form.residual, name, index)
            target[:count] = levels
            position += size
    return form
