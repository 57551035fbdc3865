"""Decoder check: python3 -m model.decode_check CASES_FOLDER [--work FOLDER] [--only NAME ...]

For each case and engine, replays the macroblock records through the model as
the testbench would send them and requires the case's NAL beats and restart
reports back. It then writes an SPS and PPSs that match the stream, joins
them with the NAL units behind start codes, and decodes the stream with
ffmpeg. Any error line, a frame count other than the pictures', or a
macroblock type or QP that differs from the model's fails the case.
"""

import argparse
import os
import re
import shutil
import subprocess
import sys

from .casefiles import ERROR_REPLAY_ORDER, coded_records, read_case, replay_order
from .engine import ConfigSet, Engine
from .headers import StreamFormat, annex_b
from .syntax import I_16X16, I_4X4, I_8X8, P_16X16, P_16X8, P_8X16, P_8X8, P_SKIP, decode

TYPE_TEXT = {P_SKIP: "S ", P_16X16: "> ", P_16X8: ">-", P_8X16: ">|", P_8X8: ">+",
             I_16X16: "I ", I_4X4: "i ", I_8X8: "i "}


class CheckFailed(Exception):
    pass


def config_from_registers(values):
    budget, params, lengths, a0, a1, a2, a3, b = values
    return ConfigSet(
        budget=budget & 0x7FF, slice_qp=params & 0x3F, pic_init_qp=params >> 8 & 0x3F,
        init_set=params >> 16 & 3, num_ref_minus1=params >> 20 & 15, nal_header=params >> 24,
        a_bits=lengths & 0xFF, template_a=a0 << 96 | a1 << 64 | a2 << 32 | a3,
        b_bits=lengths >> 8 & 0x3F, template_b=b)


def read_ue(bits, position):
    zeros = 0
    while bits[position + zeros] == 0:
        zeros += 1
    value = 0
    for bit in bits[position + zeros:position + 2 * zeros + 1]:
        value = value << 1 | bit
    return value - 1, position + 2 * zeros + 1


def template_pps_id(config):
    bits = [config.template_a >> (127 - i) & 1 for i in range(config.a_bits)]
    _, position = read_ue(bits, 0)
    pps_id, _ = read_ue(bits, position)
    return pps_id


def replay(engine_case):
    """Code the records as the testbench sends them; returns the engine and, per
    picture, the coded (kind, QP) of each macroblock."""
    engine = Engine()
    configs = [config_from_registers(values) for values in engine_case["sets"]]
    pictures = []
    replay_bit = ERROR_REPLAY_ORDER * replay_order(engine_case["records"])
    if engine_case["error"] & ERROR_REPLAY_ORDER != replay_bit:
        raise CheckFailed("the stray sends disagree with the expected replay_order bit")
    for record in coded_records(engine_case["records"]):
        form = decode(record.final)
        if form.picture_start:
            if len(pictures) >= len(configs):
                raise CheckFailed("more pictures than configuration sets")
            engine.start_picture(configs[len(pictures)])
            pictures.append([])
        if record.restart:
            fits, mismatch = engine.code(record.alternative)
            if fits or mismatch != record.mismatch:
                raise CheckFailed(f"macroblock {form.mb_addr}: restart not reproduced")
            fits, _ = engine.code(record.final if mismatch else record.alternative)
        else:
            fits, _ = engine.code(record.final)
        if not fits:
            raise CheckFailed(f"macroblock {form.mb_addr}: unexpected overflow")
        pictures[-1].append((engine.last_coded.kind, engine.last_coded.state.qp))
    if engine.nal_units != engine_case["units"]:
        raise CheckFailed("the records do not code to the case's NAL beats")
    if engine.restarts != engine_case["restarts"]:
        raise CheckFailed("the records do not give the case's restart reports")
    return engine, configs, pictures


def stream_format(engine_case, configs, pictures):
    width = decode(engine_case["records"][0].final).width_mbs
    counts = {len(picture) for picture in pictures}
    if len(counts) != 1 or next(iter(counts)) % width:
        raise CheckFailed("pictures of different sizes")
    height = next(iter(counts)) // width
    qps = {}
    for config in configs:
        pps_id = template_pps_id(config)
        if qps.setdefault(pps_id, config.pic_init_qp) != config.pic_init_qp:
            raise CheckFailed(f"PPS {pps_id} used with two pic_init_qp values")
    return StreamFormat(width, height, tuple(qps.get(i, 26) for i in range(max(qps) + 1)))


def run_ffmpeg(arguments):
    try:
        result = subprocess.run(arguments, capture_output=True, text=True, timeout=300)
    except FileNotFoundError:
        raise CheckFailed("ffmpeg is not installed (apt-get install -y ffmpeg)")
    except subprocess.TimeoutExpired:
        raise CheckFailed("ffmpeg timed out")
    return result


def debug_pictures(stderr, width):
    """Per picture, the (type text, QP) of each macroblock from -debug mb_type+qp."""
    lines = [line for line in stderr.splitlines() if line.startswith("[h264 @")]
    frames = [i for i, line in enumerate(lines) if "New frame, type:" in line]
    if not frames:
        return []
    owner = lines[frames[-1]].split("]")[0]
    pictures = []
    current = None
    for line in lines:
        if not line.startswith(owner + "]"):
            continue
        text = line[len(owner) + 2:]
        if "New frame, type:" in text:
            current = []
            pictures.append(current)
            continue
        match = re.match(r"\s*(\d+) (.*)$", text)
        if current is None or not match:
            continue
        row = match.group(2)
        if len(row) < 5 * width or not re.match(r"[ \d]\d", row):
            continue
        for column in range(width):
            cell = row[5 * column:5 * column + 5]
            current.append((cell[2:4], int(cell[0:2])))
    return pictures


def check_engine(name, number, engine_case, work):
    engine, configs, pictures = replay(engine_case)
    fmt = stream_format(engine_case, configs, pictures)
    path = os.path.join(work, f"{name}_eng{number}.264")
    with open(path, "wb") as handle:
        handle.write(annex_b(fmt.parameter_sets() + engine.nal_units))

    result = run_ffmpeg(["ffmpeg", "-hide_banner", "-nostdin", "-v", "error",
                         "-err_detect", "explode", "-threads", "1", "-i", path,
                         "-f", "framecrc", "-"])
    errors = [line for line in result.stderr.splitlines() if line.strip()]
    if result.returncode != 0 or errors:
        raise CheckFailed("ffmpeg: " + ("; ".join(errors[:5]) or f"exit {result.returncode}"))
    frames = [line for line in result.stdout.splitlines() if line and not line.startswith("#")]
    if len(frames) != len(pictures):
        raise CheckFailed(f"{len(frames)} frames decoded, {len(pictures)} coded")

    result = run_ffmpeg(["ffmpeg", "-hide_banner", "-nostdin", "-v", "debug", "-threads", "1",
                         "-debug", "mb_type+qp", "-i", path, "-f", "null", "-"])
    # The probe that opens the input may decode pictures first, so we compare
    # the last ones shown.
    decoded = debug_pictures(result.stderr, fmt.width)[-len(pictures):]
    if len(decoded) != len(pictures):
        raise CheckFailed(f"debug output shows {len(decoded)} pictures, not {len(pictures)}")
    for index, (expected, seen) in enumerate(zip(pictures, decoded)):
        if len(seen) != len(expected):
            raise CheckFailed(f"picture {index}: {len(seen)} macroblocks in the debug output")
        for mb_addr, ((kind, qp), (text, decoded_qp)) in enumerate(zip(expected, seen)):
            if TYPE_TEXT[kind] != text or qp != decoded_qp:
                raise CheckFailed(f"picture {index} macroblock {mb_addr}: model "
                                  f"{TYPE_TEXT[kind]!r} QP {qp}, decoder {text!r} QP {decoded_qp}")
    macroblocks = sum(len(picture) for picture in pictures)
    return f"{len(pictures)} pictures, {macroblocks} macroblocks, {len(engine.nal_units)} NAL units"


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("cases")
    parser.add_argument("--work", default=os.environ.get("TMPDIR", "/tmp"))
    parser.add_argument("--only", nargs="*")
    args = parser.parse_args(argv)
    if shutil.which("ffmpeg") is None:
        print("DECODE FAIL: ffmpeg is not installed (apt-get install -y ffmpeg)")
        return 1
    names = args.only or sorted(entry for entry in os.listdir(args.cases)
                                if os.path.isdir(os.path.join(args.cases, entry)))
    if not names:
        print(f"DECODE FAIL: no case folders in {args.cases}")
        return 1
    os.makedirs(args.work, exist_ok=True)
    failed = 0
    for name in names:
        try:
            case = read_case(os.path.join(args.cases, name))
        except (OSError, ValueError) as error:
            print(f"{name}: FAIL {error}")
            failed += 2
            continue
        for number, engine_case in enumerate(case["engines"]):
            try:
                print(f"{name} eng{number}: pass, {check_engine(name, number, engine_case, args.work)}")
            except (CheckFailed, ValueError, AssertionError) as error:
                print(f"{name} eng{number}: FAIL {error}")
                failed += 1
    total = 2 * len(names)
    print(f"{total - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
