"""Test case generator: python3 -m model.cases OUTPUT [--traces FOLDER] [--only NAME ...]

Writes every case of the testbench into OUTPUT/NAME/ from fixed seeds, so two
runs give the same files. Prints a summary line per case and engine.
"""

import argparse
import os
import random
import sys

from . import content
from .casefiles import bin_bounds, coded_records, expected_error, write_case
from .coder import Slice, init_states
from .engine import BUDGET_MIN, ConfigSet
from .headers import LOG2_MAX_FRAME_NUM, Bits, StreamFormat, template_a, template_b
from .exact import case_exact_budget
from .pipeline import Intent, Picture, Stream
from .syntax import I_16X16, I_4X4, I_8X8, P_16X16, P_16X8, P_8X16, P_8X8, P_SKIP, Residual

IDR_HEADER = 0x65
NON_IDR_HEADER = 0x41


class StreamPlan:
    """Pictures of one engine's stream before they are coded."""

    def __init__(self, width, height, pic_init_qps=(26, 30)):
        self.format = StreamFormat(width, height, tuple(pic_init_qps))
        self.width = width
        self.height = height
        self.pictures = []

    def add_picture(self, p_picture, intents, budget, slice_qp, pps_id=0, num_ref_minus1=0,
                    cabac_init_idc=0, deblock=(0, 0, 0), all_same_type=True):
        index = len(self.pictures)
        idr = index == 0
        if p_picture and idr:
            raise ValueError("the first picture must be an IDR picture")
        if p_picture and num_ref_minus1 >= min(index, 4):
            raise ValueError("more reference indices than decoded pictures")
        a_bits, a_value = template_a(p_picture, idr, pps_id, index % 16, num_ref_minus1,
                                     cabac_init_idc, all_same_type)
        b_bits, b_value = template_b(*deblock)
        config = ConfigSet(
            budget=budget, slice_qp=slice_qp, pic_init_qp=self.format.pic_init_qps[pps_id],
            init_set=1 + cabac_init_idc if p_picture else 0,
            num_ref_minus1=num_ref_minus1 if p_picture else 0,
            nal_header=IDR_HEADER if idr else NON_IDR_HEADER,
            a_bits=a_bits, template_a=a_value, b_bits=b_bits, template_b=b_value)
        self.pictures.append(Picture(config, p_picture, intents))
        return config

    def refs(self):
        return min(len(self.pictures), 4)

    def run(self, seed):
        return Stream(self.width, self.height, self.pictures, seed).run()


def random_picture(rng, plan, p_picture, count=None, density=0.35, weights=None, big=0.02,
                   qp_step=3, wrap=False, slice_qp=28, num_ref_minus1=0):
    count = count or plan.width * plan.height
    refs = max(1, min(num_ref_minus1 + 1, plan.refs())) if p_picture else 1
    intents = [content.random_intent(rng, p_picture, refs, weights, density, big)
               for _ in range(count)]
    return content.assign_qps(rng, intents, slice_qp, qp_step, wrap)


# Directed searches
def run_plans(plans, seed, track=False):
    streams = []
    for number, plan in enumerate(plans):
        stream = Stream(plan.width, plan.height, plan.pictures, seed + number)
        stream.engine.track = track
        streams.append(stream.run())
    return streams


def attempts_of(stream, picture):
    return [entry for entry in stream.engine.attempts if entry["picture"] == picture]


def find_budget(plan, picture, seed, predicate, candidates):
    """First budget of the candidates for which the picture meets the predicate.

    A picture codes the same alone as after the pictures before it, so we
    search on the picture alone.
    """
    config = plan.pictures[picture].config
    for budget in candidates:
        config.budget = budget
        stream = Stream(plan.width, plan.height, plan.pictures[picture:picture + 1], seed)
        stream.engine.track = True
        stream.run()
        if predicate(attempts_of(stream, 0), stream):
            return budget
    raise LookupError(f"picture {picture}: no budget meets the directed condition")


def checkpoint_budgets(plan, picture, seed, chooser):
    """Budgets taken from the picture coded as one slice: chooser(attempts) -> list."""
    config = plan.pictures[picture].config
    config.budget = 1500
    stream = Stream(plan.width, plan.height, plan.pictures[picture:picture + 1], seed)
    stream.engine.track = True
    stream.run()
    return sorted({budget for budget in chooser(attempts_of(stream, 0))
                   if BUDGET_MIN <= budget <= 1500})


def restarts_in(attempts):
    return [entry for entry in attempts if entry["overflow"]]


def long_then_early(attempts):
    """An overflow on the first bins of a macroblock that follows a long one."""
    kept = {entry["mb"]: entry for entry in attempts if not entry["overflow"]}
    for entry in restarts_in(attempts):
        before = kept.get(entry["mb"] - 1)
        over = [i for i, (_, lower) in enumerate(entry["trajectory"]) if lower > entry["budget"]]
        if before and before["bits"] >= 700 and over and over[0] < max(4, entry["bins"] // 10):
            return True
    return False


def long_picture_end(attempts):
    last = max(entry["mb"] for entry in attempts)
    final = [entry for entry in attempts if entry["mb"] == last and not entry["overflow"]]
    return bool(final) and final[-1]["bits"] >= 700


def crossing_on_last_bin(attempts):
    for entry in restarts_in(attempts):
        trajectory = entry["trajectory"]
        if len(trajectory) >= 2 and trajectory[-2][0] <= entry["budget"] < trajectory[-1][0]:
            return True
    return False


def skip_across_qp(attempts):
    for index, entry in enumerate(attempts):
        if entry["overflow"] and entry["form_kind"] == P_SKIP:
            again = attempts[index + 1]
            if again["kind"] == P_16X16 and again["slice_qp"] != entry["slice_qp"]:
                return True
    return False


def mid_row_restart(width, count):
    def predicate(attempts, stream):
        for entry in restarts_in(attempts):
            column = entry["mb"] % width
            if 0 < column < width - 1 and entry["mb"] + width < count:
                below = [a for a in attempts if a["mb"] in range(entry["mb"] + width - 1,
                                                                 entry["mb"] + width + 2)
                         and a["kind"] in (P_16X16, P_16X8, P_8X16, P_8X8)]
                if below:
                    return True
        return False
    return predicate


def intra_mismatch(attempts, stream):
    return any(mismatch for mb, mismatch in stream.engine.restarts if mb in
               {entry["mb"] for entry in restarts_in(attempts) if entry["intra"]})


# Outstanding bits at a terminating bin
class _PutRecorder(Slice):
    """The coder with the bin position of every bit it puts."""

    def __init__(self, states):
        super().__init__([], states)
        self.position = 0
        self.puts = []

    def _put(self, bit):
        self.puts.append(self.position)
        super()._put(bit)


def _first_slice_bins(engine, last_mb):
    """Bins of a picture's first slice up to the last bin of last_mb."""
    bins = []
    for line in engine.trace_bins[1:]:
        if line.startswith("# slice"):
            break
        if line.startswith("#"):
            continue
        mb, kind, index, value = line.split()
        if kind == "term" and int(mb) == last_mb:
            break
        bins.append((kind, None if index == "-" else int(index), int(value)))
    return bins


def _replay(bins, config):
    coder = _PutRecorder(init_states(config.init_set, config.slice_qp))
    for position, (kind, index, value) in enumerate(bins):
        coder.position = position
        if kind == "ctx":
            coder.decision(index, value)
        elif kind == "bypass":
            coder.bypass(value)
        else:
            coder.terminate(value)
    return coder.puts, coder.outstanding


def add_outstanding_picture(plan, seed, restart, levels_shaped=64, least=40):
    """An I picture whose slice closes with at least `least` outstanding bits in the coder.

    Its macroblock `target` is I_8x8 with a full last 8x8 block. Every bin of a level can
    take either value, so we pick each level, in coding order, so that its bins keep the
    coder's interval around the point where the run of outstanding bits began. The slice
    closes after target at the picture end, or, with restart, at the overflow of the heavy
    macroblock after it.
    """
    rng = random.Random(f"outstanding/{seed}")
    count = plan.width * plan.height
    if restart:
        target = count // 2
        heavy = [content.heavy_intent(rng, False, 1, 1300, long_maps=False)
                 for _ in range(target + 1)]
        intents = heavy[:target] + [None] + heavy[target:]
        intents += random_picture(rng, plan, False, count - target - 2, density=0.5)
    else:
        target = count - 1
        intents = random_picture(rng, plan, False, count - 1, density=0.5) + [None]
    intent = Intent(kind=I_8X8, qp=0, cbp_luma=15, cbp_chroma=0, seed=rng.randrange(1 << 30))
    intent.residual = Residual()
    intent.residual.luma_8x8 = [content.sparse_block(rng, 64) for _ in range(3)]
    intent.residual.luma_8x8.append([rng.choice((1, -1)) for _ in range(64)])
    intents[target] = intent
    content.assign_qps(rng, intents, 30)
    config = plan.add_picture(False, intents, 1500, 30)
    picture = len(plan.pictures) - 1
    pictures = plan.pictures[picture:]

    block = intent.residual.luma_8x8[3]
    candidates = [sign * magnitude for magnitude in range(1, 6) for sign in (1, -1)]
    for index in range(levels_shaped - 1, -1, -1):
        runs = []
        for level in candidates:
            block[index] = level
            runs.append(_first_slice_bins(Stream(plan.width, plan.height, pictures, seed).run().engine,
                                          target))
        common = min(len(bins) for bins in runs)
        while any(bins[:common] != runs[0][:common] for bins in runs):
            common -= 1
        scored = []
        for level, bins in zip(candidates, runs):
            puts, outstanding = _replay(bins, config)
            later = [position for position in puts if position >= common]
            scored.append((later[0] if later else len(bins), outstanding, -abs(level), level))
        block[index] = max(scored)[3]

    stream = Stream(plan.width, plan.height, pictures, seed).run()
    _, outstanding = _replay(_first_slice_bins(stream.engine, target), config)
    if restart:
        config.budget = next(entry["projection"] for entry in stream.engine.attempts
                             if entry["mb"] == target)
        stream = Stream(plan.width, plan.height, pictures, seed).run()
        if not BUDGET_MIN <= config.budget <= 1500 or [mb for mb, _ in stream.engine.restarts[:1]] != [target + 1]:
            raise LookupError(f"no restart after the outstanding bits at budget {config.budget}")
    if outstanding < least:
        raise LookupError(f"{outstanding} outstanding bits at the terminating bin")
    return outstanding


# Cases
def case_workload(seed):
    rng = random.Random(seed)
    plans = []
    for number in range(2):
        intent_rng = random.Random(seed + number)
        plan = StreamPlan(8, 2)
        for p_picture in (False, True):
            intents = [content.heavy_intent(intent_rng, p_picture, 1, 1392,
                                            long_maps=index % 2 == 0) for index in range(16)]
            content.assign_qps(intent_rng, intents, 30, step=2)
            plan.add_picture(p_picture, intents, 1500, 30, pps_id=number,
                             cabac_init_idc=0 if number == 0 else 2)
        plans.append(plan)
    # we pick the budget that gives slices of about ten macroblocks
    best = None
    for budget in range(900, 1501, 50):
        for plan in plans:
            for picture in plan.pictures:
                picture.config.budget = budget
        streams = run_plans(plans, seed)
        slices = sum(len(stream.engine.nal_units) for stream in streams)
        length = 64 / slices
        if best is None or abs(length - 10) < abs(best[1] - 10):
            best = (budget, length)
    for plan in plans:
        for picture in plan.pictures:
            picture.config.budget = best[0]

    # Prediction flags and mvd depend on the neighbours, so we trim each
    # macroblock against its bins as coded, end_of_slice_flag included.
    for _ in range(30):
        streams = run_plans(plans, seed)
        changed = False
        for plan, stream in zip(plans, streams):
            intents = [intent for picture in plan.pictures for intent in picture.intents]
            for intent, bins in zip(intents, stream.bins_per_mb):
                if not 1380 <= bins <= 1400:
                    content.adjust_bins(rng, intent, (1392 - bins) // 2 or 1)
                    changed = True
        if not changed:
            return streams
    raise AssertionError("workload macroblocks do not settle at 1,400 bins")


def case_small_budget(seed):
    plans = []
    for number in range(2):
        rng = random.Random(seed + number)
        plan = StreamPlan(5, 3)
        plan.add_picture(False, random_picture(rng, plan, False, density=1.4, big=0.05), 704, 32)
        plan.add_picture(True, random_picture(rng, plan, True, density=1.4, big=0.05, wrap=True,
                                              slice_qp=27), 704, 27, pps_id=1,
                         cabac_init_idc=number * 2, deblock=(2, -1, 2))
        plan.add_picture(True, random_picture(rng, plan, True, density=1.4, big=0.05,
                                              slice_qp=35, num_ref_minus1=1), 704, 35,
                         num_ref_minus1=1, cabac_init_idc=2 - 2 * number, deblock=(1,),
                         all_same_type=False)
        plans.append(plan)
    return run_plans(plans, seed)


def case_review(seed):
    plans = []
    for number in range(2):
        rng = random.Random(seed + number)
        plan = StreamPlan(5, 3)
        width, count = 5, 15

        # restart after a long macroblock, and a long macroblock at the picture end
        intents = random_picture(rng, plan, False, density=1.0)
        for index in (3, 6, 9, 12, 14):
            intents[index] = content.heavy_intent(rng, False, 1, 1300, long_maps=False)
        content.assign_qps(rng, intents, 30)
        plan.add_picture(False, intents, 1500, 30)
        plan.pictures[0].config.budget = find_budget(
            plan, 0, seed + number,
            lambda attempts, stream: long_then_early(attempts) and long_picture_end(attempts),
            checkpoint_budgets(plan, 0, seed + number, lambda attempts: [
                entry["projection"] + extra for entry in attempts for extra in (0, 1)]))

        # restart in mid-row with P macroblocks below; mvd right after each checkpoint
        for attempt in range(40):
            weights = {P_SKIP: 1, P_16X16: 4, P_16X8: 2, P_8X16: 2, P_8X8: 2, I_4X4: 1}
            intents = random_picture(rng, plan, True, density=1.3, weights=weights, slice_qp=29)
            plan.add_picture(True, intents, 1500, 29, pps_id=1, cabac_init_idc=1 + number,
                             deblock=(0, 2, -2))
            try:
                plan.pictures[1].config.budget = find_budget(
                    plan, 1, seed + number, mid_row_restart(width, count), range(704, 1501, 4))
                break
            except LookupError:
                plan.pictures.pop()
        else:
            raise LookupError("no restart in mid-row")

        # P_Skip across a QP change at a restart, turned into P_L0_16x16
        for attempt in range(40):
            weights = {P_SKIP: 3, P_16X16: 3, P_8X8: 1, P_16X8: 1}
            intents = random_picture(rng, plan, True, density=0.9, weights=weights,
                                     slice_qp=33, qp_step=4)
            plan.add_picture(True, intents, 1500, 33, num_ref_minus1=1,
                             cabac_init_idc=2 - number, deblock=(1,))
            picture = len(plan.pictures) - 1
            try:
                plan.pictures[picture].config.budget = find_budget(
                    plan, picture, seed + number, lambda attempts, stream: skip_across_qp(attempts),
                    checkpoint_budgets(plan, picture, seed + number, lambda attempts: [
                        entry["projection"] + extra for entry in attempts
                        for extra in (0, 1, 2)]))
                break
            except LookupError:
                plan.pictures.pop()
        else:
            raise LookupError("no P_Skip restart across a QP change")

        # crossing of the budget on a macroblock's last bin, and intra restarts
        for attempt in range(40):
            p_picture = number == 0
            intents = random_picture(rng, plan, p_picture, density=0.8,
                                     weights={I_4X4: 2, I_8X8: 2, I_16X16: 1, P_16X16: 1}
                                     if p_picture else None, slice_qp=25)
            plan.add_picture(p_picture, intents, 1500, 25, pps_id=number,
                             cabac_init_idc=0, deblock=(2, 1, 1))
            picture = len(plan.pictures) - 1
            try:
                plan.pictures[picture].config.budget = find_budget(
                    plan, picture, seed + number,
                    lambda attempts, stream: crossing_on_last_bin(attempts),
                    checkpoint_budgets(plan, picture, seed + number, lambda attempts: [
                        entry["trajectory"][-2][0] for entry in attempts
                        if len(entry["trajectory"]) >= 2]))
                break
            except LookupError:
                plan.pictures.pop()
        else:
            raise LookupError("no crossing on a last bin")
        add_outstanding_picture(plan, seed + number, restart=number == 1)
        plans.append(plan)
    return run_plans(plans, seed)


def add_transform_8x8_pictures(plan, seed, number):
    """P pictures with 8x8 transforms and large levels, one at each cabac_init_idc."""
    rng = random.Random(f"transform_8x8/{seed}")
    weights = {P_SKIP: 1, P_16X16: 3, P_16X8: 2, P_8X16: 2, P_8X8: 2, I_8X8: 2}
    for index, slice_qp in enumerate((18, 30, 42)):
        intents = random_picture(rng, plan, True, density=1.0, weights=weights, big=0.05,
                                 slice_qp=slice_qp)
        for intent in intents:
            if intent.kind in (P_16X16, P_16X8, P_8X16, P_8X8) and intent.cbp_luma:
                intent.transform_8x8 = True
                content.fill_residual(rng, intent, 1.0, 0.05)
        plan.add_picture(True, intents, 1500, slice_qp, cabac_init_idc=(index + number) % 3)


def case_replay(seed):
    plans = []
    for number in range(2):
        rng = random.Random(seed + number)
        plan = StreamPlan(4, 3)
        count = 12

        def last_mb_mismatch(attempts, stream):
            return any(entry["mb"] == count - 1 and entry["overflow"] and entry["intra"]
                       for entry in attempts) and intra_mismatch(attempts, stream)

        for index in range(3):
            p_picture = index == 1
            for attempt in range(20):
                weights = {I_4X4: 2, I_8X8: 2, I_16X16: 1, P_16X16: 1} if p_picture else None
                intents = random_picture(rng, plan, p_picture, density=1.2, weights=weights,
                                         slice_qp=24 + 3 * index)
                # a long intra macroblock last, so that the picture's end can overflow
                intents[-1] = content.heavy_intent(rng, False, 1, 1300, long_maps=False)
                content.assign_qps(rng, intents, 24 + 3 * index)
                plan.add_picture(p_picture, intents, 1500, 24 + 3 * index,
                                 pps_id=index % 2, cabac_init_idc=number)
                picture = len(plan.pictures) - 1
                predicate = last_mb_mismatch if index != 1 or number == 0 else (
                    lambda attempts, stream: len([mb for mb, mismatch in stream.engine.restarts
                                                  if mismatch]) >= 2)
                try:
                    plan.pictures[picture].config.budget = find_budget(
                        plan, picture, seed + number, predicate, range(704, 1501, 2))
                    break
                except LookupError:
                    plan.pictures.pop()
            else:
                raise LookupError("no intra restart at the picture end")
        add_transform_8x8_pictures(plan, seed + number, number)
        plans.append(plan)
    return run_plans(plans, seed)


def case_largest(seed):
    plans = []
    for number in range(2):
        rng = random.Random(seed + number)
        plan = StreamPlan(3, 2)
        for index, kinds in enumerate(([I_4X4, I_8X8, I_16X16], [P_8X8], [P_8X8, I_4X4])):
            p_picture = index > 0
            intents = []
            for mb in range(6):
                kind = kinds[mb % len(kinds)]
                intent = content.largest_intent(rng, kind, eight=(mb % 2 == 1) ^ (number == 1))
                intents.append(intent)
            content.assign_qps(rng, intents, 30)
            plan.add_picture(p_picture, intents, 1500, 30, cabac_init_idc=2 * number)
        plans.append(plan)
    return run_plans(plans, seed)


def long_idr_header(config, pps_id, idr_pic_id):
    """Template A of an IDR I picture with the given idr_pic_id."""
    bits = Bits().ue(7).ue(pps_id).u(LOG2_MAX_FRAME_NUM, 0).ue(idr_pic_id).u(1, 0).u(1, 0).bits
    value = 0
    for bit in bits:
        value = value << 1 | bit
    config.a_bits, config.template_a = len(bits), value << (128 - len(bits))


def case_contention(seed):
    rng = random.Random(seed)
    plan = StreamPlan(4, 3, pic_init_qps=(26, 42))

    # An idr_pic_id of 65535 and a slice_qp_delta of -12 give the header bytes 00 00 01 where
    # the last byte is completed by the slice_qp_delta chunk, so an emulation prevention byte
    # goes in front of it. Part B takes 17 bits.
    config = plan.add_picture(False, random_picture(rng, plan, False, density=1.3), 704, 30,
                              pps_id=1, deblock=(2, -6, -6))
    long_idr_header(config, 1, 65535)
    plan.add_picture(True, random_picture(rng, plan, True, density=1.4, slice_qp=28), 704, 28,
                     cabac_init_idc=2)

    # reference indices up to 2
    plan.add_picture(True, random_picture(rng, plan, True, slice_qp=31,
                                          num_ref_minus1=1), 1500, 31, num_ref_minus1=1)
    plan.add_picture(True, random_picture(rng, plan, True, slice_qp=33, num_ref_minus1=2),
                     1500, 33, num_ref_minus1=2, cabac_init_idc=1)
    return [plan.run(seed), plan.run(seed)]


def case_reset(seed):
    streams = []
    for number in range(2):
        rng = random.Random(seed + number)
        plan = StreamPlan(4, 3)
        plan.add_picture(False, random_picture(rng, plan, False), 1500, 28)
        plan.add_picture(True, random_picture(rng, plan, True), 1500, 30, pps_id=1,
                         cabac_init_idc=0)
        streams.append(plan.run(seed + number))
    return streams


def case_stray(seed):
    """An early copy of a macroblock, sent whole ahead of its turn, on a picture
    without restarts (engine 0), and after restarts and at a picture's last
    macroblock (engine 1)."""
    rng = random.Random(seed)
    plan = StreamPlan(3, 3)
    plan.add_picture(False, random_picture(rng, plan, False, density=1.0), 1500, 28)
    first = plan.run(seed)
    if first.engine.restarts:
        raise LookupError("the stray picture of engine 0 restarts")
    first.send_stray(4, 5)

    rng = random.Random(seed + 1)
    plan = StreamPlan(4, 3)
    plan.add_picture(False, random_picture(rng, plan, False, density=1.4), 704, 30)
    plan.add_picture(True, random_picture(rng, plan, True, density=0.6, slice_qp=28), 1500, 28,
                     pps_id=1, cabac_init_idc=1)
    second = plan.run(seed + 1)
    if not second.engine.restarts or second.engine.unit_pictures.count(1) != 1:
        raise LookupError("engine 1 needs restarts in its first picture alone")
    count = plan.width * plan.height
    second.send_stray(count + 9, count + 10)
    second.send_stray(count + 7, count + 11)
    return [first, second]


def case_repeat(seed):
    """Pictures without restarts in which the pipeline sends macroblock m-1 again
    ahead of every m, or every m first with its tag raised by 1 to 5."""
    streams = []
    for number in range(2):
        rng = random.Random(seed + number)
        plan = StreamPlan(4, 3)
        plan.add_picture(False, random_picture(rng, plan, False, density=0.8), 1500, 27)
        plan.add_picture(True, random_picture(rng, plan, True, density=0.6, slice_qp=29), 1500,
                         29, cabac_init_idc=number)
        plan.add_picture(True, random_picture(rng, plan, True, density=0.6, slice_qp=31,
                                              num_ref_minus1=1), 1500, 31, num_ref_minus1=1,
                         cabac_init_idc=2)
        stream = plan.run(seed + number)
        if stream.engine.restarts:
            raise LookupError(f"the repeat stream of engine {number} restarts")
        count = plan.width * plan.height
        repeats, raised = (0, 1) if number == 0 else (1, 0)
        for mb in range(count - 1, 0, -1):
            stream.send_stray(repeats * count + mb, repeats * count + mb - 1)
        for mb in range(count - 1, 0, -1):
            stream.send_stray(raised * count + mb, raised * count + mb, 1 + (mb - 1) % 5)
        streams.append(stream)
    return streams


def dense_picture(rng, plan):
    """P macroblocks of P_L0_16x16 and P_L0_L0_16x8, three luma quadrants coded
    with the 4x4 or the 8x8 transform, cbp_chroma 2, every level +-1."""
    intents = []
    patterns = (7, 11, 13, 14)
    for mb in range(plan.width * plan.height):
        kind = (P_16X16, P_16X8)[mb % 2]
        intents.append(content.dense_intent(rng, kind, mb // 2 % 2 == 1, patterns[mb % 4]))
    return content.assign_qps(rng, intents, 24, step=0)


def case_zero_words(seed):
    """Slices that need cabac_zero_words: a 3x2 P picture coded as one slice
    (engine 0) and a 5x4 picture of the same content, whose projection of the
    zero words closes its first slice early (engine 1)."""
    plans = []
    for number, (width, height) in enumerate(((3, 2), (5, 4))):
        rng = random.Random(seed + number)
        plan = StreamPlan(width, height)
        plan.add_picture(False, random_picture(rng, plan, False, density=0.3), 1500, 26)
        plan.add_picture(True, dense_picture(rng, plan), 1500, 24)
        plans.append(plan)
    streams = run_plans(plans, seed)
    if not all(stream.engine.stats["zero_words"] for stream in streams):
        raise LookupError("a dense picture needs no cabac_zero_words")
    if len(streams[0].engine.nal_units) != 2 or not streams[1].engine.restarts:
        raise LookupError("the zero-word pictures do not slice as planned")
    return streams


CASES = {
    "workload": (case_workload, 101),
    "small_budget": (case_small_budget, 201),
    "review": (case_review, 301),
    "exact_budget": (case_exact_budget, 401),
    "replay": (case_replay, 501),
    "largest": (case_largest, 601),
    "contention": (case_contention, 701),
    "reset": (case_reset, 11),
    "stray": (case_stray, 801),
    "repeat": (case_repeat, 901),
    "zero_words": (case_zero_words, 1001),
}


PURPOSES = {
    "workload": "1,400-bin macroblocks on both engines at budgets that give slices of about eight "
                "macroblocks, with long significance maps of +-1 levels for the peak figure",
    "small_budget": "budgets of 704 bytes with every macroblock kind in I and P pictures",
    "review": "the design review's findings in directed form: a restart after a long "
              "macroblock, a long macroblock at a picture end, mvd bins right after each "
              "checkpoint, a restart in mid-row with P macroblocks below, a P_Skip across a QP "
              "change at a restart, intra restarts with mismatch, a set per picture, and a "
              "crossing of the budget on a macroblock's last bin, and a slice closed with 40 or "
              "more outstanding bits in the coder, at the picture end (engine 0) and at a "
              "restart (engine 1)",
    "exact_budget": "a checkpoint whose projection equals the budget while the known bytes end "
                    "in 00 00, closed by an overflow (engine 0) and by the picture end (engine 1)",
    "replay": "intra restarts with mismatch, among them one at a picture's last macroblock "
              "with the next picture following, then three P pictures with 8x8 transforms and "
              "large levels at slice QPs of 18, 30 and 42, one at each cabac_init_idc",
    "largest": "macroblocks of 109 words (P_8x8) and 101 words (I_NxN), every block coded",
    "contention": "the same stream on both engines, so that both reinitialize together, opened "
                  "by an IDR slice header (idr_pic_id 65535) in which the slice_qp_delta bits "
                  "complete the byte that needs an emulation prevention byte, with a 17-bit part "
                  "B, and with reference indices up to 2 in its last picture",
    "reset": "a plain two-picture stream per engine for the reset and backpressure runs",
    "stray": "an early copy of macroblock 5 sent whole ahead of macroblock 4 in a 3x3 picture "
             "without restarts (engine 0), and early copies after restarts and of a picture's "
             "last macroblock (engine 1), each to be dropped with replay_order set",
    "repeat": "pictures without restarts in which macroblock m-1 is sent again ahead of every "
              "m, or every m is sent first with its tag raised by 1 to 5, each copy to be "
              "dropped with replay_order set",
    "zero_words": "dense P pictures whose slices need cabac_zero_words, 3x2 as one slice "
                  "(engine 0) and 5x4, where the projection of the zero words closes a slice "
                  "early (engine 1)",
}


def summary(name, number, stream):
    engine = stream.engine
    stats = engine.stats
    size = sum(len(unit) for unit in engine.nal_units)
    strays = len(stream.records) - len(coded_records(stream.records))
    bound = max(bins / bound for bins, bound in bin_bounds(stream))
    line = (f"{name} eng{number}: macroblocks {len(coded_records(stream.records))}"
            f" bins {stats['bins']} ctx_bins {stats['ctx_bins']} slices {len(engine.nal_units)}"
            f" restarts {len(engine.restarts)}"
            f" mismatches {sum(1 for _, mismatch in engine.restarts if mismatch)}"
            f" bytes {size} largest_unit {max(len(unit) for unit in engine.nal_units)}"
            f" zero_words {stats['zero_words']} bin_bound {float(bound):.3f}"
            f" mb_bins {min(stream.bins_per_mb)}..{max(stream.bins_per_mb)}"
            f" max_mb_bits {stats['max_mb_bits']} strays {strays} error {expected_error(stream):x}")
    if hasattr(stream, "exact"):
        target, budget, unit = stream.exact
        line += f" exact: mb {target} projection = budget {budget}, closed unit {unit} bytes"
    return line


def write_readme(folder, rows):
    lines = [
        ".. Generated by model/cases.py (make cases) from fixed seeds. Do not edit.",
        "",
        "Test cases",
        "==========",
        "",
        "Each folder holds one testbench case in the file format of the specification's "
        "Verification section. The reference model in ``model/`` writes them, and "
        "``make decode-check`` decodes every NAL unit in them with an independent decoder.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Case",
        "     - Contents",
        "     - Macroblocks",
        "     - Restarts",
        "     - NAL units",
    ]
    for name, streams in rows:
        lines += [f"   * - ``{name}``", f"     - {PURPOSES[name][0].upper()}{PURPOSES[name][1:]}",
                  "     - " + ", ".join(str(len(coded_records(stream.records)))
                                        for stream in streams),
                  "     - " + ", ".join(str(len(stream.engine.restarts)) for stream in streams),
                  "     - " + ", ".join(str(len(stream.engine.nal_units)) for stream in streams)]
    lines += ["", "Figures are given for engine 0, then engine 1."]
    with open(os.path.join(folder, "README.rst"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_traces(folder, streams):
    os.makedirs(folder, exist_ok=True)
    for number, stream in enumerate(streams):
        with open(os.path.join(folder, f"eng{number}_bins.txt"), "w") as handle:
            handle.write("# macroblock kind store_index value\n")
            handle.write("".join(line + "\n" for line in stream.engine.trace_bins))
        with open(os.path.join(folder, f"eng{number}_bytes.txt"), "w") as handle:
            handle.write("# nal_unit byte_index value (after emulation prevention)\n")
            for unit_index, unit in enumerate(stream.engine.nal_units):
                handle.write("".join(f"{unit_index} {i} {byte:02x}\n"
                                     for i, byte in enumerate(unit)))


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("output")
    parser.add_argument("--traces")
    parser.add_argument("--only", nargs="*")
    args = parser.parse_args(argv)
    names = args.only or list(CASES)
    rows = []
    for name in names:
        build, seed = CASES[name]
        streams = build(seed)
        write_case(os.path.join(args.output, name), seed, streams)
        for number, stream in enumerate(streams):
            print(summary(name, number, stream))
        if args.traces:
            write_traces(os.path.join(args.traces, name), streams)
        rows.append((name, streams))
    if not args.only:
        write_readme(args.output, rows)
    return 0


if __name__ == "__main__":
    sys.exit(main())
