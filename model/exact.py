"""The exact_budget case: a checkpoint whose projection equals the budget while
the known bytes end in 00 00, and whose flush then brings an emulation
prevention byte, so that the closed unit is exactly its budget.

Zero bytes come only from a stretch in which the coder's low register stays
0. We reach low = 0 by choosing the signs of an 8x8 block of +-1 levels (the
block ends the macroblock, and its level count sets where the zero run ends), searching the reachable low values sign by sign,
and then leave every later sign positive so that only zero bits follow.
"""

import copy
import random

from . import content
from .binarizer import BYPASS, CONTEXT, Binarizer, availability
from .engine import BUDGET_MAX, BUDGET_MIN
from .pipeline import Intent, Stream
from .syntax import I_16X16, I_8X8, P_16X16, decode, encode
from .tables import RANGE_LPS, TRANS_LPS, TRANS_MPS

TRAILING = 24


def steering_intent(rng, p_picture, count):
    kind = P_16X16 if p_picture else I_8X8
    intent = Intent(kind=kind, qp=0, cbp_luma=8, transform_8x8=True,
                    seed=rng.randrange(1 << 30), vectors=[(4, -2, 0)])
    intent.residual.luma_8x8[3] = [1] * count + [0] * (64 - count)
    return intent


def level_phase(plan, picture_index, target, seed, count):
    """Slice state before the level bins of the target macroblock, and the
    (low increment, range, shift count) of each level's context-coded bin."""
    picture = plan.pictures[picture_index]
    stream = Stream(plan.width, plan.height, plan.pictures[:picture_index], seed)
    stream.run()
    engine = stream.engine
    engine.start_picture(picture.config)
    coded = {}
    for mb_addr in range(target):
        form = stream.pipeline.form(picture, mb_addr, 0, coded)
        fits, _ = engine.code(encode(form))
        if not fits:
            return None
        coded[mb_addr] = stream._coded_form(form)
    form = decode(encode(stream.pipeline.form(picture, target, 0, coded)))
    avail = availability(target, plan.width, engine.slice_first)
    bins = Binarizer(form, avail, engine.states_by_addr.get(target - 1),
                     engine.states_by_addr.get(target - plan.width), engine.previous,
                     engine.slice_qp, picture.config.num_ref_minus1).run().bins
    split = len(bins) - 2 * count
    state = copy.deepcopy(engine.slice)
    for kind, index, value in bins[:split]:
        if kind == CONTEXT:
            state.decision(index, value)
        elif kind == BYPASS:
            state.bypass(value)
        else:
            state.terminate(value)
    steps = []
    states = list(state.states)
    range_ = state.range
    for kind, index, value in bins[split::2]:
        if kind != CONTEXT or value != 0:
            raise AssertionError("the level bins are not those of +-1 levels")
        mps, p_state = states[index] >> 6, states[index] & 63
        lps = RANGE_LPS[p_state][(range_ >> 6) & 3]
        if value == mps:
            add, range_ = 0, range_ - lps
            states[index] = mps << 6 | TRANS_MPS[p_state]
        else:
            add, range_ = range_ - lps, lps
            mps = 1 - mps if p_state == 0 else mps
            states[index] = mps << 6 | TRANS_LPS[p_state]
        shifts = 0
        while range_ < 256:
            range_ <<= 1
            shifts += 1
        steps.append((add, range_, shifts))
    return state, steps


def _shift(low, outstanding):
    if low < 256:
        return low << 1, 0
    if low >= 512:
        return (low - 512) << 1, 0
    return (low - 256) << 1, outstanding + 1


def _sign(low, outstanding, range_, value):
    low = 2 * low + value * range_
    if low >= 1024:
        return low - 1024, 0
    if low < 512:
        return low, 0
    return low - 512, outstanding + 1


def zero_paths(state, steps):
    """Sign choices that leave low = 0 with nothing outstanding, by level count."""
    frontier = {(state.low, min(state.outstanding, 2)): []}
    found = []
    for step, (add, range_, shifts) in enumerate(steps[:len(steps) - TRAILING]):
        following = {}
        for (low, outstanding), path in frontier.items():
            low += add
            for _ in range(shifts):
                low, outstanding = _shift(low, outstanding)
            for value in (0, 1):
                new_low, new_outstanding = _sign(low, outstanding, range_, value)
                key = (new_low, min(new_outstanding, 2))
                if key not in following:
                    following[key] = path + [value]
        frontier = following
        if (0, 0) in frontier:
            found.append(frontier[(0, 0)])
    return found


def build_engine_stream(rng, seed, p_end):
    """One engine's stream: an IDR picture whose first slice ends at the exact
    budget, closed by an overflow (p_end False) or by the picture end."""
    from .cases import StreamPlan, random_picture
    for attempt in range(60):
        plan = StreamPlan(4, 3)
        count = rng.randint(40, 64)
        intents = random_picture(rng, plan, False, density=1.0, weights={I_8X8: 2, I_16X16: 1})
        target = 11 if p_end else rng.randint(7, 10)
        intents[target] = steering_intent(rng, False, count)
        if not p_end:
            intents[target + 1] = content.heavy_intent(rng, False, 1, 1200, long_maps=True)
        content.assign_qps(rng, intents, 26, step=1)
        plan.add_picture(False, intents, BUDGET_MAX, 26)
        phase = level_phase(plan, 0, target, seed, count)
        if phase is None:
            continue
        levels = intents[target].residual.luma_8x8[3]
        for path in zero_paths(*phase):
            signs = path + [0] * (count - len(path))
            for index, sign in enumerate(signs):
                levels[count - 1 - index] = -1 if sign else 1
            plan.pictures[0].config.budget = BUDGET_MAX
            probe = Stream(plan.width, plan.height, plan.pictures, seed)
            probe.engine.track = True
            probe.run()
            entry = next(a for a in probe.engine.attempts if a["mb"] == target)
            if entry["zero_run"] != 2 or not BUDGET_MIN <= entry["projection"] <= BUDGET_MAX:
                continue
            plan.pictures[0].config.budget = entry["projection"]
            stream = Stream(plan.width, plan.height, plan.pictures, seed)
            stream.engine.track = True
            stream.run()
            closing = [mb for mb, _ in stream.engine.restarts[:1]] == [target + 1] or (
                p_end and not stream.engine.restarts)
            # the flush must bring an emulation prevention byte that only the
            # reserve pays for, so that the unit ends exactly at its budget
            if closing and len(stream.engine.nal_units[0]) == entry["projection"]:
                stream.exact = (target, entry["projection"], len(stream.engine.nal_units[0]))
                return plan, stream
    raise LookupError("no exact-budget checkpoint found")


def case_exact_budget(seed):
    streams = []
    for number in range(2):
        rng = random.Random(seed + number)
        plan, stream = build_engine_stream(rng, seed + number, p_end=number == 1)
        streams.append(stream)
    return streams
