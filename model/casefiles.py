"""Reading and writing the test case files of the testbench."""

import os
from fractions import Fraction

from .engine import Intake, REPLAY_WINDOW
from .pipeline import Record
from .tables import INIT, STORE_WORDS
from .syntax import decode

ENGINES = 2
META_LINES = 12
RAW_MB_BITS = 3072
ERROR_OVERSIZE = 1
ERROR_REPLAY_ORDER = 4


def init_table_lines():
    lines = []
    for init_set, pairs in enumerate(INIT):
        for word in range(STORE_WORDS):
            value = 0
            for lane in range(8):
                m, n = pairs[8 * word + lane]
                value |= ((m & 0xFF) << 8 | (n & 0xFF)) << (16 * lane)
            lines.append(f"{value:032x}")
    return lines


def nal_beats(unit):
    beats = []
    for first in range(0, len(unit), 8):
        chunk = unit[first:first + 8]
        data = int.from_bytes(chunk, "little")
        keep = (1 << len(chunk)) - 1
        last = first + 8 >= len(unit)
        beats.append(int(last) << 72 | keep << 64 | data)
    return beats


def record_lines(record):
    tag = record.tag_offset if record.stray else record.final_tag
    word = (tag | int(record.restart) << 13 | int(record.mismatch) << 14
            | int(record.stray) << 15 | len(record.final) << 16 | len(record.alternative) << 23)
    return [word] + record.final + record.alternative


def coded_records(records):
    return [record for record in records if not record.stray]


def replay_order(records):
    """ERROR.replay_order of the records as the testbench sends them.

    The testbench resends at once after a report, but the engine's input
    buffer can still hold one header sent before it, so a stray send must
    come at least two headers past the window.
    """
    intake = Intake()
    tag = 0
    for record in records:
        form = decode(record.final)
        if record.stray:
            if intake.decisions is not None and intake.decisions < REPLAY_WINDOW + 1:
                raise ValueError(f"stray send of macroblock {form.mb_addr} too close to a restart")
            if intake.offer(form.mb_addr, tag + record.tag_offset, form.picture_end):
                raise ValueError(f"stray send of macroblock {form.mb_addr} would be taken")
            continue
        if form.picture_start:
            tag = 0
        if not intake.offer(form.mb_addr, tag, form.picture_end):
            raise ValueError(f"macroblock {form.mb_addr} would be dropped")
        if record.restart:
            intake.report(form.mb_addr, record.mismatch, form.picture_end)
            tag = form.mb_addr
            if record.mismatch and not intake.offer(form.mb_addr, tag, form.picture_end):
                raise ValueError(f"macroblock {form.mb_addr} resent and dropped")
    return intake.replay_order


def expected_error(stream):
    """ERROR bits of the stream at its end: oversize and replay_order."""
    engine = stream.engine
    budgets = [picture.config.stored_budget() for picture in stream.pictures]
    oversize = any(len(unit) > budgets[picture]
                   for unit, picture in zip(engine.nal_units, engine.unit_pictures))
    return ERROR_OVERSIZE * oversize + ERROR_REPLAY_ORDER * replay_order(stream.records)


def bin_bounds(stream):
    """(bins, bound) of each coded picture: its DecodeBin calls, end_of_slice_flag
    included, and (32/3) NumBytesInVclNALunits + RawMbBits PicSizeInMbs / 32
    (ITU-T H.264, 7.4.2.10)."""
    engine = stream.engine
    sizes = [0] * len(stream.pictures)
    for unit, picture in zip(engine.nal_units, engine.unit_pictures):
        sizes[picture] += len(unit)
    macroblocks = stream.width * stream.height
    return [(bins, Fraction(32, 3) * size + Fraction(RAW_MB_BITS * macroblocks, 32))
            for bins, size in zip(stream.picture_bins, sizes)]


def check_bin_bounds(stream):
    for picture, (bins, bound) in enumerate(bin_bounds(stream)):
        if bins > bound:
            raise AssertionError(f"picture {picture} codes {bins} bins, over the bound of "
                                 f"{float(bound):.1f} (ITU-T H.264, 7.4.2.10)")


def write_case(folder, seed, streams, period_ps=0):
    """streams: one Stream per engine, each already run."""
    for stream in streams:
        check_bin_bounds(stream)
    os.makedirs(folder, exist_ok=True)
    meta = [seed & 0xFFFFFFFF]
    for stream in streams:
        engine = stream.engine
        beats = [beat for unit in engine.nal_units for beat in nal_beats(unit)]
        meta += [len(coded_records(stream.records)), len(beats), len(engine.restarts),
                 len(stream.pictures)]
    meta.append(period_ps)
    meta += [expected_error(stream) for stream in streams]
    _write(folder, "meta.hex", [f"{value:08x}" for value in meta])
    _write(folder, "init_table.hex", init_table_lines())
    for number, stream in enumerate(streams):
        engine = stream.engine
        sets = [value for picture in stream.pictures for value in picture.config.registers()]
        _write(folder, f"eng{number}_sets.hex", [f"{value:08x}" for value in sets])
        words = [line for record in stream.records for line in record_lines(record)]
        _write(folder, f"eng{number}_mbs.hex", [f"{value:016x}" for value in words])
        beats = [beat for unit in engine.nal_units for beat in nal_beats(unit)]
        _write(folder, f"eng{number}_nal.hex", [f"{value:020x}" for value in beats])
        restarts = [int(mismatch) << 13 | mb for mb, mismatch in engine.restarts]
        _write(folder, f"eng{number}_restarts.hex", [f"{value:04x}" for value in restarts])


def _write(folder, name, lines):
    with open(os.path.join(folder, name), "w") as handle:
        handle.write("".join(line + "\n" for line in lines))


def read_hex(folder, name):
    with open(os.path.join(folder, name)) as handle:
        return [int(line, 16) for line in handle.read().split()]


def read_case(folder):
    """The case as the testbench sees it: per engine its sets, records, units, restarts."""
    meta = read_hex(folder, "meta.hex")
    if len(meta) != META_LINES:
        raise ValueError(f"{folder}: meta.hex has {len(meta)} lines, not {META_LINES}")
    engines = []
    for number in range(ENGINES):
        count, beat_count, restart_count, pictures = meta[1 + 4 * number:5 + 4 * number]
        sets = read_hex(folder, f"eng{number}_sets.hex")
        words = read_hex(folder, f"eng{number}_mbs.hex")
        beats = read_hex(folder, f"eng{number}_nal.hex")
        restarts = read_hex(folder, f"eng{number}_restarts.hex")
        if len(sets) != 8 * pictures or len(beats) != beat_count or len(restarts) != restart_count:
            raise ValueError(f"{folder}: engine {number} files disagree with meta.hex")
        records = []
        position = 0
        while position < len(words):
            word = words[position]
            final_count, alternative_count = word >> 16 & 0x7F, word >> 23 & 0x7F
            final = words[position + 1:position + 1 + final_count]
            alternative = words[position + 1 + final_count:
                                position + 1 + final_count + alternative_count]
            stray = bool(word >> 15 & 1)
            records.append(Record(0 if stray else word & 0x1FFF, bool(word >> 13 & 1),
                                  bool(word >> 14 & 1), final, alternative, stray,
                                  word & 0x1FFF if stray else 0))
            position += 1 + final_count + alternative_count
        if len(coded_records(records)) != count:
            raise ValueError(f"{folder}: engine {number} has {len(coded_records(records))} "
                             f"coded records, not {count}")
        units = []
        current = b""
        for beat in beats:
            keep = beat >> 64 & 0xFF
            size = keep.bit_length()
            if keep != (1 << size) - 1:
                raise ValueError(f"{folder}: beat with tkeep {keep:02x}")
            current += (beat & ((1 << 64) - 1)).to_bytes(8, "little")[:size]
            if beat >> 72 & 1:
                units.append(current)
                current = b""
        if current:
            raise ValueError(f"{folder}: engine {number} ends inside a NAL unit")
        engines.append({"sets": [sets[8 * i:8 * i + 8] for i in range(pictures)],
                        "records": records, "units": units,
                        "restarts": [(value & 0x1FFF, bool(value >> 13 & 1)) for value in restarts],
                        "error": meta[10 + number]})
    return {"seed": meta[0], "period_ps": meta[9], "engines": engines}
