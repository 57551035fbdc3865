"""Test case generator: python3 -m model.cases OUTPUT [--traces FOLDER] [--only NAME ...]

Writes every case of the testbench into OUTPUT/NAME/ from fixed seeds, so two
runs give the same files. Prints a summary line per case and engine.
"""

import argparse
import os
import random
import sys

from . import content
from .casefiles import write_case
from .engine import BUDGET_MIN, ConfigSet
from .headers import StreamFormat, template_a, template_b
from .exact import case_exact_budget
from .pipeline import Picture, Stream
from .syntax import I_16X16, I_4X4, I_8X8, P_16X16, P_16X8, P_8X16, P_8X8, P_SKIP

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
        if p_picture and cabac_init_idc == 1:
            # The initial states of ctxIdx 402 to 435 for cabac_init_idc 1
            # are not confirmed by the decoder check, so these pictures
            # carry no 8x8 residual block.
            rng = random.Random(index)
            for intent in intents:
                if intent.kind == I_8X8 or intent.transform_8x8:
                    intent.kind = I_4X4 if intent.kind == I_8X8 else intent.kind
                    intent.transform_8x8 = False
                    intent.modes = None
                    content.fill_residual(rng, intent, 0.5)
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
        plans.append(plan)
    return run_plans(plans, seed)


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


def case_contention(seed):
    rng = random.Random(seed)
    plan = StreamPlan(4, 3)
    plan.add_picture(False, random_picture(rng, plan, False, density=1.3), 704, 30)
    plan.add_picture(True, random_picture(rng, plan, True, density=1.4, slice_qp=28), 704, 28,
                     cabac_init_idc=2)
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


CASES = {
    "workload": (case_workload, 101),
    "small_budget": (case_small_budget, 201),
    "review": (case_review, 301),
    "exact_budget": (case_exact_budget, 401),
    "replay": (case_replay, 501),
    "largest": (case_largest, 601),
    "contention": (case_contention, 701),
    "reset": (case_reset, 11),
}


PURPOSES = {
    "workload": "1,400-bin macroblocks on both engines at budgets that give slices of about eight "
                "macroblocks, with long significance maps of +-1 levels for the peak figure",
    "small_budget": "budgets of 704 bytes with every macroblock kind in I and P pictures",
    "review": "the design review's findings in directed form: a restart after a long "
              "macroblock, a long macroblock at a picture end, mvd bins right after each "
              "checkpoint, a restart in mid-row with P macroblocks below, a P_Skip across a QP "
              "change at a restart, intra restarts with mismatch, a set per picture, and a "
              "crossing of the budget on a macroblock's last bin",
    "exact_budget": "a checkpoint whose projection equals the budget while the known bytes end "
                    "in 00 00, closed by an overflow (engine 0) and by the picture end (engine 1)",
    "replay": "intra restarts with mismatch, among them one at a picture's last macroblock "
              "with the next picture following",
    "largest": "macroblocks of 109 words (P_8x8) and 101 words (I_NxN), every block coded",
    "contention": "the same stream on both engines, so that both reinitialize together",
    "reset": "a plain two-picture stream per engine for the reset and backpressure runs",
}


def summary(name, number, stream):
    engine = stream.engine
    stats = engine.stats
    size = sum(len(unit) for unit in engine.nal_units)
    line = (f"{name} eng{number}: macroblocks {len(stream.records)} bins {stats['bins']}"
            f" ctx_bins {stats['ctx_bins']} slices {len(engine.nal_units)}"
            f" restarts {len(engine.restarts)}"
            f" mismatches {sum(1 for _, mismatch in engine.restarts if mismatch)}"
            f" bytes {size} largest_unit {max(len(unit) for unit in engine.nal_units)}"
            f" mb_bins {min(stream.bins_per_mb)}..{max(stream.bins_per_mb)}"
            f" max_mb_bits {stats['max_mb_bits']}")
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
        lines += [f"   * - ``{name}``", f"     - {PURPOSES[name].capitalize()}",
                  "     - " + ", ".join(str(len(stream.records)) for stream in streams),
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
