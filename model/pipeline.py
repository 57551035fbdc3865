"""The encoder pipeline as the model plays it: macroblocks formed for their slice.

An intent fixes what the pipeline decided for a macroblock (kind, residual,
vectors, QP). The form adds what depends on the slice that the pipeline
predicted for: its tag, intra modes that use only neighbours available in
that slice, the P_Skip vector, and the neighbour words.
"""

import random
from dataclasses import dataclass, field

from .binarizer import availability, predicted_mode, skip_vector
from .engine import Engine
from .syntax import (I_16X16, I_4X4, I_8X8, INTER_KINDS, INTRA_REF, P_SKIP, PARTITIONS, Form,
                     Residual, block_at, block_xy, encode)


@dataclass
class Intent:
    kind: int
    qp: int
    cbp_luma: int = 0
    cbp_chroma: int = 0
    transform_8x8: bool = False
    residual: Residual = field(default_factory=Residual)
    vectors: list = field(default_factory=list)
    i16_mode: int = 2
    chroma_mode: int = 0
    modes: list = None
    seed: int = 0


@dataclass
class Picture:
    config: object
    p_picture: bool
    intents: list


@dataclass
class Record:
    final_tag: int
    restart: bool
    mismatch: bool
    final: list
    alternative: list
    stray: bool = False
    tag_offset: int = 0


def legal_modes(left, top, top_left):
    """Intra 4x4 and 8x8 modes whose reference samples are available."""
    modes = [2]
    if top:
        modes += [0, 3, 7]
    if left:
        modes += [1, 8]
    if top and left and top_left:
        modes += [4, 5, 6]
    return sorted(modes)


def legal_16x16(avail):
    modes = [2]
    if avail["B"]:
        modes.append(0)
    if avail["A"]:
        modes.append(1)
    if avail["A"] and avail["B"] and avail["D"]:
        modes.append(3)
    return modes


def legal_chroma(avail):
    modes = [0]
    if avail["A"]:
        modes.append(1)
    if avail["B"]:
        modes.append(2)
    if avail["A"] and avail["B"] and avail["D"]:
        modes.append(3)
    return modes


def block_vector(form, block8):
    """(mvx, mvy, ref) of a coded macroblock's 8x8 block."""
    if form.intra:
        return 0, 0, INTRA_REF
    x, y = (block8 & 1) * 8, (block8 >> 1) * 8
    for index, (px, py, width, height) in enumerate(PARTITIONS[form.kind]):
        if px <= x < px + width and py <= y < py + height:
            return form.partitions[index]
    raise AssertionError("block outside the partitions")


def block_mode(form, x, y):
    if form.kind == I_4X4:
        return form.modes[block_at(x, y)]
    if form.kind == I_8X8:
        return form.modes[(y >> 3) * 2 + (x >> 3)]
    return 2


class Pipeline:
    def __init__(self, width, height, seed):
        self.width = width
        self.height = height
        self.seed = seed

    def form(self, picture, mb_addr, tag, coded):
        intent = picture.intents[mb_addr]
        width = self.width
        count = len(picture.intents)
        avail = availability(mb_addr, width, tag)
        column = mb_addr % width
        form = Form(
            mb_addr=mb_addr, tag=tag, width_mbs=width, qp=intent.qp, kind=intent.kind,
            picture_start=mb_addr == 0, picture_end=mb_addr == count - 1,
            p_picture=picture.p_picture, cbp_luma=intent.cbp_luma,
            cbp_chroma=intent.cbp_chroma, transform_8x8=intent.transform_8x8,
            residual=intent.residual)
        rng = random.Random(f"{self.seed}/{mb_addr}/{tag}/{intent.seed}")

        # Neighbour macroblocks in the picture
        left = coded.get(mb_addr - 1) if column != 0 else None
        top = coded.get(mb_addr - width) if mb_addr >= width else None
        top_right = coded.get(mb_addr - width + 1) if mb_addr >= width and column != width - 1 else None
        top_left = coded.get(mb_addr - width - 1) if mb_addr >= width and column != 0 else None

        if intent.kind in INTER_KINDS:
            words = {}
            for name, mb, block8 in (("A0", left, 1), ("A1", left, 3), ("B0", top, 2),
                                     ("B1", top, 3), ("C", top_right, 2), ("D", top_left, 3)):
                words[name] = None if mb is None else block_vector(mb, block8)
            form.neighbours = words
            engine_view = {name: (0, 0, 0) if value is None else value
                           for name, value in words.items()}
            if intent.kind == P_SKIP:
                mvx, mvy = skip_vector(engine_view, avail)
                form.partitions = [(mvx, mvy, 0)]
            else:
                form.partitions = list(intent.vectors)
            return form

        form.left_modes = [block_mode(left, 12, 4 * r) if left else 2 for r in range(4)]
        form.above_modes = [block_mode(top, 4 * c, 12) if top else 2 for c in range(4)]
        if intent.kind == I_16X16:
            legal = legal_16x16(avail)
            form.i16_mode = intent.i16_mode if intent.i16_mode in legal else rng.choice(legal)
        legal = legal_chroma(avail)
        form.chroma_mode = intent.chroma_mode if intent.chroma_mode in legal else rng.choice(legal)
        if intent.kind in (I_4X4, I_8X8):
            eight = intent.kind == I_8X8
            modes = []
            for block in range(4 if eight else 16):
                if eight:
                    bx, by = block & 1, block >> 1
                else:
                    x, y = block_xy(block)
                    bx, by = x // 4, y // 4
                left_ok = bx > 0 or avail["A"]
                top_ok = by > 0 or avail["B"]
                corner_ok = ((bx > 0 and by > 0) or (bx == 0 and by > 0 and avail["A"])
                             or (by == 0 and bx > 0 and avail["B"])
                             or (bx == 0 and by == 0 and avail["D"]))
                legal = legal_modes(left_ok, top_ok, corner_ok)
                predicted = predicted_mode(block, eight, modes + [2] * 16, form.left_modes,
                                           form.above_modes, avail)
                wanted = intent.modes[block] if intent.modes else None
                if wanted in legal:
                    mode = wanted
                elif predicted in legal and rng.random() < 0.4:
                    mode = predicted
                else:
                    mode = rng.choice(legal)
                modes.append(mode)
            form.modes = modes
        return form


class Stream:
    """One engine's stream: pictures coded with restarts, and the records."""

    def __init__(self, width, height, pictures, seed):
        self.width = width
        self.height = height
        self.pictures = pictures
        self.pipeline = Pipeline(width, height, seed)
        self.records = []
        self.engine = Engine()
        self.bins_per_mb = []
        self.picture_bins = []

    def run(self):
        engine = self.engine
        for picture in self.pictures:
            if len(picture.intents) != self.width * self.height:
                raise ValueError("picture size does not match its macroblocks")
            engine.start_picture(picture.config)
            self.picture_bins.append(0)
            coded = {}
            tag = 0
            mb_addr = 0
            while mb_addr < len(picture.intents):
                form = self.pipeline.form(picture, mb_addr, tag, coded)
                fits, mismatch = engine.code(encode(form))
                if fits:
                    self.records.append(Record(tag, False, False, encode(form), encode(form)))
                    coded[mb_addr] = self._coded_form(form)
                    self._count_bins()
                    mb_addr += 1
                    continue
                tag = mb_addr
                if mismatch:
                    final = self.pipeline.form(picture, mb_addr, tag, coded)
                    words = encode(final)
                else:
                    final = form.copy(tag=tag)
                    words = encode(form)
                fits, _ = engine.code(words)
                if not fits:
                    raise AssertionError("the first macroblock of a slice overflowed")
                self.records.append(Record(tag, True, mismatch, encode(final), encode(form)))
                coded[mb_addr] = self._coded_form(final)
                self._count_bins()
                mb_addr += 1
        return self

    def _count_bins(self):
        bins = len(self.engine.last_coded.bins) + 1
        self.bins_per_mb.append(bins)
        self.picture_bins[-1] += bins

    def send_stray(self, before, source, tag_offset=0):
        """Send the record of coded macroblock `source` once more, whole, just
        ahead of coded macroblock `before`, with the tag that the pipeline
        holds there raised by tag_offset. The engine must drop it, and the
        NAL units stay as they are."""
        coded = [index for index, record in enumerate(self.records) if not record.stray]
        position = coded[before]
        if self.records[position].restart:
            raise ValueError("a stray send in front of a restarting macroblock")
        words = list(self.records[coded[source]].final)
        tag = self.records[position].final_tag + tag_offset
        words[0] = words[0] & ~(0x1FFF << 13) | tag << 13
        self.records.insert(position, Record(tag, False, False, words, words, True, tag_offset))

    def _coded_form(self, form):
        coded = self.engine.last_coded
        if form.kind == P_SKIP and coded.kind != P_SKIP:
            return form.copy(kind=coded.kind)
        return form
