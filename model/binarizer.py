"""Macroblock layer binarization and context selection (ITU-T H.264, 7.3.5 and 9.3).

We form mb_skip_flag, mb_qp_delta, the motion vector differences and the
intra mode flags ourselves from absolute values, the neighbour words and the
engine's own availability, as the binarizer unit does.
"""

from dataclasses import dataclass, field

from . import tables as t
from .syntax import (I_16X16, I_4X4, I_8X8, INTER_KINDS, INTRA_REF, P_16X16, P_16X8,
                     P_8X16, P_8X8, P_SKIP, PARTITIONS, block_at, block_xy)

CONTEXT, BYPASS, TERMINATE = "ctx", "bypass", "term"


@dataclass
class MbState:
    """What later macroblocks of the picture may read of a coded macroblock."""
    skip: bool = False
    intra: bool = False
    i_nxn: bool = False
    i16: bool = False
    transform_8x8: bool = False
    cbp_luma: int = 0
    cbp_chroma: int = 0
    chroma_mode: int = 0
    cbf_luma: list = field(default_factory=lambda: [0] * 16)
    cbf_dc: int = 0
    cbf_chroma_dc: list = field(default_factory=lambda: [0, 0])
    cbf_chroma_ac: list = field(default_factory=lambda: [[0] * 4, [0] * 4])
    mvd: list = field(default_factory=lambda: [(0, 0)] * 4)
    ref: list = field(default_factory=lambda: [0] * 4)
    qp: int = 0
    delta_zero_context: bool = True


@dataclass
class Coded:
    bins: list
    state: MbState
    kind: int
    vectors: list


def availability(mb_addr, width, first):
    """Neighbours A, B, C and D available in the slice that starts at first."""
    column = mb_addr % width
    return {
        "A": column != 0 and mb_addr - 1 >= first,
        "B": mb_addr - width >= first,
        "C": column != width - 1 and mb_addr - width + 1 >= first,
        "D": column != 0 and mb_addr - width - 1 >= first,
    }


def median(a, b, c):
    return max(min(a, b), min(max(a, b), c))


def predict_vector(partition_index, kind, ref, own, neighbours, avail):
    """mvpL0 of ITU-T H.264, 8.4.1.3, for partitions of 8x8 and up.

    own holds (mvx, mvy, ref) of the partitions coded so far; neighbours the
    six neighbour words; avail the macroblock availability.
    """
    x, y, width, height = PARTITIONS[kind][partition_index]

    def lookup(px, py):
        # None: not available; otherwise (mvx, mvy, ref) with ref -1 for intra
        if 0 <= px < 16 and 0 <= py < 16:
            for index, (qx, qy, qw, qh) in enumerate(PARTITIONS[kind]):
                if qx <= px < qx + qw and qy <= py < qy + qh:
                    return own[index] if index < partition_index else None
        if px > 15:
            if py >= 0 or not avail["C"]:
                return None
            return neighbours["C"]
        if px < 0 and py < 0:
            return neighbours["D"] if avail["D"] else None
        if px < 0:
            return (neighbours["A0"] if py < 8 else neighbours["A1"]) if avail["A"] else None
        return (neighbours["B0"] if px < 8 else neighbours["B1"]) if avail["B"] else None

    a = lookup(x - 1, y)
    b = lookup(x, y - 1)
    c = lookup(x + width, y - 1)
    if c is None:
        c = lookup(x - 1, y - 1)

    def value(entry):
        return (0, 0, -1) if entry is None or entry[2] == INTRA_REF else entry

    va, vb, vc = value(a), value(b), value(c)
    if kind == P_16X8:
        if partition_index == 0 and vb[2] == ref:
            return vb[:2]
        if partition_index == 1 and va[2] == ref:
            return va[:2]
    if kind == P_8X16:
        if partition_index == 0 and va[2] == ref:
            return va[:2]
        if partition_index == 1 and vc[2] == ref:
            return vc[:2]
    if b is None and c is None and a is not None:
        vb = vc = va
    matches = [v for v in (va, vb, vc) if v[2] == ref]
    if len(matches) == 1:
        return matches[0][:2]
    return median(va[0], vb[0], vc[0]), median(va[1], vb[1], vc[1])


def skip_vector(neighbours, avail):
    """mvL0 of a P_Skip macroblock, ITU-T H.264, 8.4.1.1."""
    if not avail["A"] or not avail["B"]:
        return 0, 0
    a, b = neighbours["A0"], neighbours["B0"]
    if a[2] == 0 and a[0] == 0 and a[1] == 0:
        return 0, 0
    if b[2] == 0 and b[0] == 0 and b[1] == 0:
        return 0, 0
    return predict_vector(0, P_16X16, 0, [], neighbours, avail)


def predicted_mode(block, eight, modes, left_modes, above_modes, avail):
    """predIntra4x4PredMode or predIntra8x8PredMode (8.3.1.1, 8.3.2.1)."""
    if eight:
        bx, by = (block & 1) * 2, (block >> 1) * 2
    else:
        x, y = block_xy(block)
        bx, by = x // 4, y // 4
    step = 2 if eight else 1
    if bx > 0:
        left = modes[block - 1] if eight else modes[block_at(4 * (bx - 1), 4 * by)]
    elif avail["A"]:
        left = left_modes[by]
    else:
        return 2
    if by > 0:
        above = modes[block - 2] if eight else modes[block_at(4 * bx, 4 * (by - step))]
    elif avail["B"]:
        above = above_modes[bx]
    else:
        return 2
    return min(left, above)


class Binarizer:
    """Bins of one macroblock, with the engine's neighbour state."""

    def __init__(self, form, avail, left, top, previous, slice_qp, num_ref_minus1):
        self.form = form
        self.avail = avail
        self.left = left if avail["A"] else None
        self.top = top if avail["B"] else None
        self.previous = previous
        self.slice_qp = slice_qp
        self.num_ref_minus1 = num_ref_minus1
        self.bins = []
        self.state = MbState()

    # Bin output
    def ctx(self, ctx, value):
        self.bins.append((CONTEXT, t.ctx_to_store(ctx), int(value)))

    def bypass(self, value):
        self.bins.append((BYPASS, None, int(value)))

    def terminate(self, value):
        self.bins.append((TERMINATE, None, int(value)))

    def unary(self, value, first_ctx, next_ctx, limit=None):
        for index in range(value if limit is None else min(value, limit)):
            self.ctx(first_ctx if index == 0 else next_ctx(index), 1)
        if limit is None or value < limit:
            self.ctx(first_ctx if value == 0 else next_ctx(value), 0)

    def exp_golomb_bypass(self, value, k):
        while value >= 1 << k:
            self.bypass(1)
            value -= 1 << k
            k += 1
        self.bypass(0)
        while k:
            k -= 1
            self.bypass(value >> k & 1)

    # Macroblock
    def run(self):
        form, state = self.form, self.state
        kind = form.kind
        vectors = []
        if form.p_picture:
            skip_term = sum(1 for mb in (self.left, self.top) if mb is not None and not mb.skip)
            if kind == P_SKIP:
                mvx, mvy, _ = form.partitions[0]
                if (mvx, mvy) == skip_vector(form.neighbours, self.avail):
                    self.ctx(11 + skip_term, 1)
                    state.skip = True
                    state.qp = self.previous_qp()
                    state.delta_zero_context = True
                    return Coded(self.bins, state, P_SKIP, [(mvx, mvy, 0)])
                kind = P_16X16
                form = form.copy(kind=P_16X16, partitions=[(mvx, mvy, 0)], cbp_luma=0,
                                 cbp_chroma=0, transform_8x8=False)
                self.form = form
            self.ctx(11 + skip_term, 0)
        state.intra = form.intra
        state.i_nxn = kind in (I_4X4, I_8X8)
        state.i16 = kind == I_16X16
        state.cbp_luma = 15 if kind == I_16X16 and form.cbp_luma else form.cbp_luma
        state.cbp_chroma = form.cbp_chroma

        self.mb_type(kind)
        if kind in (I_4X4, I_8X8):
            state.transform_8x8 = kind == I_8X8
            self.transform_flag(state.transform_8x8)
            self.intra_modes(kind == I_8X8)
        if form.intra:
            self.chroma_mode()
        else:
            vectors = self.inter_prediction(kind)
        if kind != I_16X16:
            self.coded_block_pattern()
            if kind in INTER_KINDS and state.cbp_luma:
                state.transform_8x8 = form.transform_8x8
                self.transform_flag(form.transform_8x8)
        if form.has_residual:
            self.qp_delta()
            self.residual()
        else:
            state.qp = self.previous_qp()
            state.delta_zero_context = True
        return Coded(self.bins, state, kind, vectors)

    def previous_qp(self):
        return self.slice_qp if self.previous is None else self.previous.qp

    def mb_type(self, kind):
        form = self.form
        if not form.p_picture:
            term = sum(1 for mb in (self.left, self.top) if mb is not None and not mb.i_nxn)
            if kind != I_16X16:
                self.ctx(3 + term, 0)
                return
            self.ctx(3 + term, 1)
            self.i16_suffix(6, 7, 8, 9, 10)
            return
        if kind in INTER_KINDS:
            first, second = {P_16X16: (0, 0), P_8X8: (0, 1), P_16X8: (1, 1), P_8X16: (1, 0)}[kind]
            self.ctx(14, 0)
            self.ctx(15, first)
            self.ctx(16 if first != 1 else 17, second)
            return
        self.ctx(14, 1)
        if kind != I_16X16:
            self.ctx(17, 0)
            return
        self.ctx(17, 1)
        self.i16_suffix(18, 19, 19, 20, 20)

    def i16_suffix(self, luma_ctx, chroma_ctx, chroma2_ctx, mode_ctx, mode2_ctx):
        form = self.form
        self.terminate(0)
        self.ctx(luma_ctx, form.cbp_luma != 0)
        self.ctx(chroma_ctx, form.cbp_chroma != 0)
        if form.cbp_chroma:
            self.ctx(chroma2_ctx, form.cbp_chroma == 2)
            self.ctx(mode_ctx, form.i16_mode >> 1)
            self.ctx(mode2_ctx, form.i16_mode & 1)
        else:
            self.ctx(mode_ctx, form.i16_mode >> 1)
            self.ctx(mode2_ctx, form.i16_mode & 1)

    def transform_flag(self, value):
        term = sum(1 for mb in (self.left, self.top) if mb is not None and mb.transform_8x8)
        self.ctx(399 + term, value)

    def intra_modes(self, eight):
        form = self.form
        for block in range(4 if eight else 16):
            predicted = predicted_mode(block, eight, form.modes, form.left_modes,
                                       form.above_modes, self.avail)
            mode = form.modes[block]
            if mode == predicted:
                self.ctx(68, 1)
            else:
                self.ctx(68, 0)
                remaining = mode if mode < predicted else mode - 1
                for bit in range(3):
                    self.ctx(69, remaining >> bit & 1)

    def chroma_mode(self):
        form, state = self.form, self.state
        term = sum(1 for mb in (self.left, self.top)
                   if mb is not None and mb.intra and mb.chroma_mode != 0)
        state.chroma_mode = form.chroma_mode
        self.unary(form.chroma_mode, 64 + term, lambda index: 67, limit=3)

    # Inter prediction
    def _neighbour_block(self, px, py, current):
        """(state, 8x8 block) of the block holding sample (px, py), or None."""
        if px >= 0 and py >= 0:
            return current, (py >> 3) * 2 + (px >> 3)
        mb = self.left if px < 0 else self.top
        if mb is None:
            return None
        return mb, (((py + 16) % 16) >> 3) * 2 + (((px + 16) % 16) >> 3)

    def inter_prediction(self, kind):
        form, state = self.form, self.state
        partitions = PARTITIONS[kind]
        if kind == P_8X8:
            for _ in range(4):
                self.ctx(21, 1)
        current = MbState()
        current.mvd = [(0, 0)] * 4
        current.ref = [0] * 4

        def blocks_of(index):
            x, y, width, height = partitions[index]
            return [(by * 2 + bx) for by in range(y >> 3, (y + height) >> 3)
                    for bx in range(x >> 3, (x + width) >> 3)]

        if self.num_ref_minus1 > 0:
            for index, (x, y, _, _) in enumerate(partitions):
                ref = form.partitions[index][2]
                term = 0
                for weight, (px, py) in ((1, (x - 1, y)), (2, (x, y - 1))):
                    found = self._neighbour_block(px, py, current)
                    if found is None:
                        continue
                    mb, block = found
                    if mb is not current and (mb.skip or mb.intra):
                        continue
                    if mb.ref[block] > 0:
                        term += weight
                self.unary(ref, 54 + term, lambda i: 58 if i == 1 else 59)
                for block in blocks_of(index):
                    current.ref[block] = ref
        own = []
        vectors = []
        for index, (x, y, _, _) in enumerate(partitions):
            mvx, mvy, ref = form.partitions[index]
            prediction = predict_vector(index, kind, ref, own, form.neighbours, self.avail)
            difference = (mvx - prediction[0], mvy - prediction[1])
            for component, offset in ((0, 40), (1, 47)):
                total = 0
                for px, py in ((x - 1, y), (x, y - 1)):
                    found = self._neighbour_block(px, py, current)
                    if found is None:
                        continue
                    mb, block = found
                    if mb is not current and (mb.skip or mb.intra):
                        continue
                    total += mb.mvd[block][component]
                increment = 0 if total < 3 else (1 if total <= 32 else 2)
                self.mvd(difference[component], offset, increment)
            for block in blocks_of(index):
                current.mvd[block] = (abs(difference[0]), abs(difference[1]))
            own.append((mvx, mvy, ref))
            vectors.append((mvx, mvy, ref))
        state.mvd = current.mvd
        state.ref = current.ref
        return vectors

    def mvd(self, value, offset, increment):
        magnitude = abs(value)
        prefix = min(magnitude, 9)
        for index in range(prefix):
            self.ctx(offset + (increment if index == 0 else min(index + 2, 6)), 1)
        if magnitude < 9:
            self.ctx(offset + (increment if prefix == 0 else min(prefix + 2, 6)), 0)
        else:
            self.exp_golomb_bypass(magnitude - 9, 3)
        if magnitude:
            self.bypass(value < 0)

    # Coded block pattern and QP
    def coded_block_pattern(self):
        form = self.form
        for quadrant in range(4):
            bit = form.cbp_luma >> quadrant & 1
            term = 0
            for weight, neighbour in ((1, "A"), (2, "B")):
                inside = quadrant & 1 if neighbour == "A" else quadrant >> 1
                if inside:
                    other = quadrant - (1 if neighbour == "A" else 2)
                    coded = form.cbp_luma >> other & 1
                    term += weight * (0 if coded else 1)
                    continue
                mb = self.left if neighbour == "A" else self.top
                if mb is None:
                    continue
                other = quadrant + (1 if neighbour == "A" else 2)
                if mb.skip or not (mb.cbp_luma >> other & 1):
                    term += weight
            self.ctx(73 + term, bit)
        for index in range(2 if form.cbp_chroma else 1):
            term = 0
            for weight, mb in ((1, self.left), (2, self.top)):
                if mb is None or mb.skip:
                    continue
                if (mb.cbp_chroma != 0) if index == 0 else (mb.cbp_chroma == 2):
                    term += weight
            self.ctx(77 + term + 4 * index, form.cbp_chroma > index)

    def qp_delta(self):
        form, state = self.form, self.state
        predicted = self.previous_qp()
        delta = (form.qp - predicted + 26) % 52 - 26
        if form.qp != (predicted + delta) % 52:
            raise AssertionError("qp outside 0 to 51")
        state.qp = form.qp
        state.delta_zero_context = delta == 0
        previous_zero = self.previous is None or self.previous.delta_zero_context
        mapped = 2 * delta - 1 if delta > 0 else -2 * delta
        self.unary(mapped, 60 + (0 if previous_zero else 1), lambda i: 62 if i == 1 else 63)

    # Residual
    def residual(self):
        form, state = self.form, self.state
        residual = form.residual
        if form.kind == I_16X16:
            term = self._cbf_term_mb(lambda mb: mb.cbf_dc if mb.i16 else 0)
            state.cbf_dc = self.block(0, residual.luma_dc, term)
            for block in range(16):
                if state.cbp_luma:
                    term = self._cbf_term_luma(block)
                    state.cbf_luma[block] = self.block(1, residual.luma_ac[block], term)
        else:
            for quadrant in range(4):
                if not state.cbp_luma >> quadrant & 1:
                    continue
                if state.transform_8x8:
                    levels = residual.luma_8x8[quadrant]
                    if not any(levels):
                        raise ValueError(f"macroblock {form.mb_addr}: coded 8x8 block of zeros")
                    self.block(5, levels, None)
                    for sub in range(4):
                        state.cbf_luma[quadrant * 4 + sub] = 1
                else:
                    for sub in range(4):
                        block = quadrant * 4 + sub
                        term = self._cbf_term_luma(block)
                        state.cbf_luma[block] = self.block(2, residual.luma_4x4[block], term)
        if state.cbp_chroma:
            for component in range(2):
                term = self._cbf_term_mb(
                    lambda mb: mb.cbf_chroma_dc[component] if mb.cbp_chroma else 0)
                state.cbf_chroma_dc[component] = self.block(
                    3, residual.chroma_dc[component], term)
        if state.cbp_chroma == 2:
            for component in range(2):
                for block in range(4):
                    term = self._cbf_term_chroma_ac(component, block)
                    state.cbf_chroma_ac[component][block] = self.block(
                        4, residual.chroma_ac[component][block], term)

    def _unavailable_term(self):
        return 1 if self.form.intra else 0

    def _cbf_term_mb(self, value):
        term = 0
        for weight, mb in ((1, self.left), (2, self.top)):
            if mb is None:
                term += weight * self._unavailable_term()
            elif not mb.skip:
                term += weight * value(mb)
        return term

    def _cbf_term_luma(self, block):
        x, y = block_xy(block)
        term = 0
        for weight, (px, py) in ((1, (x - 1, y)), (2, (x, y - 1))):
            if px >= 0 and py >= 0:
                mb = self.state
            else:
                mb = self.left if px < 0 else self.top
                if mb is None:
                    term += weight * self._unavailable_term()
                    continue
            other = block_at(px % 16, py % 16)
            if mb.skip or not (mb.cbp_luma >> (other >> 2) & 1):
                continue
            term += weight * mb.cbf_luma[other]
        return term

    def _cbf_term_chroma_ac(self, component, block):
        bx, by = block & 1, block >> 1
        term = 0
        for weight, inside, other, mb in ((1, bx == 1, block ^ 1, self.left),
                                          (2, by == 1, block ^ 2, self.top)):
            if inside:
                term += weight * self.state.cbf_chroma_ac[component][other]
            elif mb is None:
                term += weight * self._unavailable_term()
            elif not mb.skip and mb.cbp_chroma == 2:
                term += weight * mb.cbf_chroma_ac[component][other]
        return term

    def block(self, category, levels, cbf_increment):
        """residual_block_cabac of one block; returns its coded_block_flag."""
        coded = int(any(levels))
        if category != 5:
            self.ctx(t.CBF_OFFSET + t.CBF_CAT_OFFSET[category] + cbf_increment, coded)
        if not coded:
            return 0
        count = len(levels)
        last = max(i for i, level in enumerate(levels) if level)
        for index in range(count - 1):
            significant = levels[index] != 0
            if category == 5:
                sig_ctx = t.SIG_8X8_OFFSET + t.SIG_8X8_FRAME[index]
                last_ctx = t.LAST_8X8_OFFSET + t.LAST_8X8[index]
            else:
                increment = min(index, 2) if category == 3 else index
                sig_ctx = t.SIG_OFFSET + t.SIG_CAT_OFFSET[category] + increment
                last_ctx = t.LAST_OFFSET + t.SIG_CAT_OFFSET[category] + increment
            self.ctx(sig_ctx, significant)
            if significant:
                self.ctx(last_ctx, index == last)
                if index == last:
                    break
        base = t.ABS_8X8_OFFSET if category == 5 else t.ABS_OFFSET + t.ABS_CAT_OFFSET[category]
        equal_one = greater_one = 0
        for index in range(last, -1, -1):
            level = levels[index]
            if not level:
                continue
            value = abs(level) - 1
            first = base + (0 if greater_one else min(4, 1 + equal_one))
            rest = base + 5 + min(4 - (category == 3), greater_one)
            for bin_index in range(min(value, 14)):
                self.ctx(first if bin_index == 0 else rest, 1)
            if value < 14:
                self.ctx(first if value == 0 else rest, 0)
            else:
                self.exp_golomb_bypass(value - 14, 0)
            self.bypass(level < 0)
            if value == 0:
                equal_one += 1
            else:
                greater_one += 1
        return 1
