"""Macroblock content of the test cases: kinds, residual levels, vectors and QPs."""

from .binarizer import Binarizer
from .pipeline import Intent
from .syntax import (I_16X16, I_4X4, I_8X8, INTER_KINDS, P_16X16, P_16X8, P_8X16, P_8X8,
                     P_SKIP, PARTITION_COUNT, Form, Residual)

NO_NEIGHBOURS = {"A": False, "B": False, "C": False, "D": False}
MV_X_LIMIT = 8191
MV_Y_LIMIT = 2047


def random_level(rng, big=0.02):
    roll = rng.random()
    if roll < big:
        magnitude = rng.choice([15, 16, 17, 30, 64, 200, 1000])
    elif roll < 0.65:
        magnitude = 1
    elif roll < 0.85:
        magnitude = 2
    else:
        magnitude = rng.randint(3, 14)
    return magnitude if rng.random() < 0.5 else -magnitude


def random_block(rng, count, density, big=0.02, require=False):
    levels = [0] * count
    for index in range(count):
        # denser towards the low frequencies, as a quantizer leaves them
        weight = density * (1.6 - 1.2 * index / max(count - 1, 1))
        if rng.random() < weight:
            levels[index] = random_level(rng, big)
    if require and not any(levels):
        levels[rng.randrange(min(count, 4))] = random_level(rng, big)
    return levels


def fill_residual(rng, intent, density, big=0.02):
    residual = Residual()
    if intent.kind == I_16X16:
        residual.luma_dc = random_block(rng, 16, density, big)
        if intent.cbp_luma:
            residual.luma_ac = [random_block(rng, 15, density * 0.6, big) for _ in range(16)]
    else:
        eight = intent.kind == I_8X8 or (intent.kind in INTER_KINDS and intent.transform_8x8)
        for quadrant in range(4):
            if not intent.cbp_luma >> quadrant & 1:
                continue
            if eight:
                residual.luma_8x8[quadrant] = random_block(rng, 64, density * 0.5, big, True)
            else:
                for sub in range(4):
                    residual.luma_4x4[quadrant * 4 + sub] = random_block(
                        rng, 16, density, big, require=sub == 0)
    if intent.cbp_chroma:
        residual.chroma_dc = [random_block(rng, 4, density, big, require=c == 0)
                              for c in range(2)]
    if intent.cbp_chroma == 2:
        residual.chroma_ac = [[random_block(rng, 15, density * 0.5, big, require=b == 0)
                               for b in range(4)] for _ in range(2)]
    intent.residual = residual
    return intent


def random_vector(rng, base, spread=12, far=0.05):
    if rng.random() < far:
        return (max(-MV_X_LIMIT, min(MV_X_LIMIT, base[0] + rng.randint(-600, 600))),
                max(-MV_Y_LIMIT, min(MV_Y_LIMIT, base[1] + rng.randint(-300, 300))))
    return base[0] + rng.randint(-spread, spread), base[1] + rng.randint(-spread, spread)


def random_intent(rng, p_picture, refs, weights=None, density=0.35, big=0.02):
    if p_picture:
        kinds = weights or {P_SKIP: 3, P_16X16: 3, P_16X8: 2, P_8X16: 2, P_8X8: 2,
                            I_16X16: 1, I_4X4: 1, I_8X8: 1}
    else:
        kinds = weights or {I_16X16: 1, I_4X4: 1, I_8X8: 1}
    kind = rng.choices(list(kinds), weights=list(kinds.values()))[0]
    intent = Intent(kind=kind, qp=0, seed=rng.randrange(1 << 30))
    if kind == P_SKIP:
        return intent
    if kind == I_16X16:
        intent.cbp_luma = rng.choice([0, 15])
    else:
        intent.cbp_luma = rng.choice([0, rng.randrange(16), 15])
    intent.cbp_chroma = rng.choice([0, 1, 2])
    if kind in INTER_KINDS:
        intent.transform_8x8 = bool(intent.cbp_luma) and rng.random() < 0.5
        base = (rng.randint(-40, 40), rng.randint(-20, 20))
        intent.vectors = [random_vector(rng, base) + (rng.randrange(refs),)
                          for _ in range(PARTITION_COUNT[kind])]
    else:
        intent.i16_mode = rng.randrange(4)
        intent.chroma_mode = rng.randrange(4)
    return fill_residual(rng, intent, density, big)


def assign_qps(rng, intents, slice_qp, step=3, wrap=False):
    """QPs of a picture: a macroblock without mb_qp_delta keeps the QP before it."""
    qp = slice_qp
    for intent in intents:
        carries_delta = intent.kind == I_16X16 or (
            intent.kind != P_SKIP and (intent.cbp_luma or intent.cbp_chroma))
        if carries_delta:
            if wrap and rng.random() < 0.1:
                qp = (qp + 26 + rng.randint(-26, 25)) % 52
            else:
                qp = min(51, max(0, qp + rng.randint(-step, step)))
        intent.qp = qp
    return intents


def count_bins(intent, p_picture, num_ref_minus1):
    """Bins of an intent coded with no neighbours, end_of_slice_flag included."""
    form = Form(mb_addr=0, tag=0, width_mbs=1, qp=intent.qp, kind=intent.kind,
                p_picture=p_picture, cbp_luma=intent.cbp_luma, cbp_chroma=intent.cbp_chroma,
                transform_8x8=intent.transform_8x8, i16_mode=intent.i16_mode,
                chroma_mode=intent.chroma_mode, residual=intent.residual)
    if intent.kind in (I_4X4, I_8X8):
        form.modes = list(intent.modes or [2] * (16 if intent.kind == I_4X4 else 4))
    if intent.kind in INTER_KINDS:
        form.partitions = list(intent.vectors) or [(0, 0, 0)]
        form.neighbours = {name: (0, 0, 0) for name in ("A0", "A1", "B0", "B1", "C", "D")}
    return len(Binarizer(form, NO_NEIGHBOURS, None, None, None, intent.qp,
                         num_ref_minus1).run().bins) + 1


def heavy_intent(rng, p_picture, refs, target, long_maps):
    """A macroblock of about target bins.

    With long_maps every 8x8 block holds 64 levels of +-1, so that its
    significance map and level prefixes give an unbroken run of context-coded
    bins with each sign bin riding behind one of them.
    """
    if p_picture:
        kind = rng.choice([P_16X16, P_8X8, P_16X8]) if long_maps else rng.choice(
            [P_16X16, P_8X16, P_8X8, I_4X4])
    else:
        kind = I_8X8 if long_maps else rng.choice([I_4X4, I_16X16])
    intent = Intent(kind=kind, qp=0, cbp_luma=15, cbp_chroma=2, seed=rng.randrange(1 << 30))
    if kind in INTER_KINDS:
        intent.transform_8x8 = long_maps
        base = (rng.randint(-30, 30), rng.randint(-15, 15))
        intent.vectors = [random_vector(rng, base, far=0.0) + (rng.randrange(refs),)
                          for _ in range(PARTITION_COUNT[kind])]
    else:
        intent.i16_mode = 2
        intent.chroma_mode = 0
    residual = Residual()
    if long_maps:
        residual.luma_8x8 = [[rng.choice((1, -1)) for _ in range(64)] for _ in range(4)]
    elif kind == I_16X16:
        residual.luma_dc = [rng.choice((1, -1, 2, -3)) for _ in range(16)]
        residual.luma_ac = [random_block(rng, 15, 1.0, 0.0) for _ in range(16)]
    else:
        residual.luma_4x4 = [random_block(rng, 16, 1.0, 0.0) for _ in range(16)]
    residual.chroma_dc = [[rng.choice((1, -1, 2, -2)) for _ in range(4)] for _ in range(2)]
    residual.chroma_ac = [[[0] * 15 for _ in range(4)] for _ in range(2)]
    intent.residual = residual
    slots = [(c, b, i) for i in range(15) for c in range(2) for b in range(4)]
    used = 0
    while count_bins(intent, p_picture, 0) < target - 12 and used < len(slots):
        component, block, index = slots[used]
        residual.chroma_ac[component][block][index] = rng.choice((1, -1))
        used += 1
    luma = residual.luma_8x8 if long_maps else (
        residual.luma_ac if kind == I_16X16 else residual.luma_4x4)
    while count_bins(intent, p_picture, 0) < target - 1:
        block = rng.choice(luma)
        index = rng.randrange(len(block))
        if block[index] and abs(block[index]) < 14:
            block[index] += 1 if block[index] > 0 else -1
    while count_bins(intent, p_picture, 0) > target:
        larger = [(block, index) for block in luma for index, level in enumerate(block)
                  if abs(level) > 1]
        if larger:
            block, index = rng.choice(larger)
            block[index] -= 1 if block[index] > 0 else -1
            continue
        block = max(luma, key=lambda levels: sum(1 for level in levels if level))
        last = max(index for index, level in enumerate(block) if level)
        if last == 0:
            break
        block[last] = 0
    return intent


def adjust_bins(rng, intent, change):
    """Grow (change > 0) or shrink a macroblock's luma levels by about change bins."""
    residual = intent.residual
    blocks = [block for block in residual.luma_8x8 + residual.luma_4x4 + residual.luma_ac
              if any(block)]
    for _ in range(abs(change)):
        if change > 0:
            choices = [(block, index) for block in blocks for index, level in enumerate(block)
                       if 0 < abs(level) < 14]
            block, index = rng.choice(choices)
            block[index] += 1 if block[index] > 0 else -1
            continue
        choices = [(block, index) for block in blocks for index, level in enumerate(block)
                   if abs(level) > 1]
        if choices:
            block, index = rng.choice(choices)
            block[index] -= 1 if block[index] > 0 else -1
            continue
        block = max(blocks, key=lambda levels: sum(1 for level in levels if level))
        block[max(index for index, level in enumerate(block) if level)] = 0


def sparse_block(rng, count):
    levels = [0] * count
    for index in rng.sample(range(min(count, 6)), rng.randint(1, 2)):
        levels[index] = rng.choice((1, -1, 2, -2))
    return levels


def largest_intent(rng, kind, eight=False):
    """A macroblock with every block coded: 109 words for P_8x8, 101 for I_NxN."""
    intent = Intent(kind=kind, qp=0, cbp_luma=15, cbp_chroma=2, seed=rng.randrange(1 << 30))
    residual = Residual()
    if kind in INTER_KINDS:
        intent.transform_8x8 = eight
        intent.vectors = [random_vector(rng, (8, -4)) + (0,)
                          for _ in range(PARTITION_COUNT[kind])]
    if kind == I_16X16:
        residual.luma_dc = sparse_block(rng, 16)
        residual.luma_ac = [sparse_block(rng, 15) for _ in range(16)]
    elif kind == I_8X8 or (kind in INTER_KINDS and eight):
        residual.luma_8x8 = [sparse_block(rng, 64) for _ in range(4)]
    else:
        residual.luma_4x4 = [sparse_block(rng, 16) for _ in range(16)]
    residual.chroma_dc = [sparse_block(rng, 4) for _ in range(2)]
    residual.chroma_ac = [[sparse_block(rng, 15) for _ in range(4)] for _ in range(2)]
    intent.residual = residual
    return intent


def dense_intent(rng, kind, eight, cbp_luma):
    """An inter macroblock whose coded blocks hold +-1 in every position, with
    cbp_chroma 2. Such blocks give many bins that the coder packs into few
    bits, which is where the bin bound of ITU-T H.264, 7.4.2.10, binds."""
    intent = Intent(kind=kind, qp=0, cbp_luma=cbp_luma, cbp_chroma=2, transform_8x8=eight,
                    seed=rng.randrange(1 << 30))
    base = (rng.randint(-30, 30), rng.randint(-15, 15))
    intent.vectors = [random_vector(rng, base, far=0.0) + (0,)
                      for _ in range(PARTITION_COUNT[kind])]

    def signs(count):
        return [rng.choice((1, -1)) for _ in range(count)]

    residual = Residual()
    for quadrant in range(4):
        if not cbp_luma >> quadrant & 1:
            continue
        if eight:
            residual.luma_8x8[quadrant] = signs(64)
        else:
            for sub in range(4):
                residual.luma_4x4[4 * quadrant + sub] = signs(16)
    residual.chroma_dc = [signs(4) for _ in range(2)]
    residual.chroma_ac = [[signs(15) for _ in range(4)] for _ in range(2)]
    intent.residual = residual
    return intent
