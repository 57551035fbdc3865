#!/usr/bin/env python3
"""Content stamps for the flow's stages.

ORFS decides by file dates, and a fresh checkout dates every source after the kept build.
`restore` dates the results of each stage whose inputs still hash to its stamp in stage order,
so that ORFS starts at the first stage whose inputs changed. `record STAGE` stamps that stage
and those before it, after a make run that built it. `current STAGE` exits 0 only if that stage
and those before it are unchanged, for targets that ORFS would remake regardless of dates.
"""
import hashlib
import os
import sys
import time
from pathlib import Path

STAGES = [
    # clock_period.txt and mem.json are synthesis results too: ORFS writes the first again when the
    # checkout dates the SDC after it, and synthesis follows it by date.
    ("synth", ["1_", "clock_period.txt", "mem.json"], ["flow/config.mk", "flow/flow.sdc", "constraints/func.sdc",
                       "constraints/boundary.sdc", "rtl/files.f", "rtl/lint.vlt", "@rtl/files.f"]),
    ("floorplan", ["2_"], ["flow/outline.tcl", "flow/floorplan.tcl", "flow/scan_replace.tcl",
                           "flow/macros.tcl", "flow/macro_check.tcl", "flow/rows_check.tcl",
                           "flow/pdn.tcl", "flow/pdn_check.tcl"]),
    ("place", ["3_"], ["flow/scan_stitch.tcl", "flow/pins.tcl", "flow/place_check.tcl"]),
    # The spreading step (flow/spread.tcl) and its reserve; its parameters are in config_back.mk,
    # or on make's command line.
    ("cts", ["4_"], ["flow/config_back.mk", "flow/cts_pre.tcl", "flow/cts_post.tcl",
                   "flow/scan_reorder.tcl", "flow/spread.tcl", "flow/spread_reserve.txt",
                   "$CABAC_TAP_CLOCK_RC", "$CABAC_TAP_TOLERANCE_PS", "$CABAC_TAP_LOOK_TOLERANCE_PS", "$CABAC_TAP_LOOKS", "$CABAC_SRAM_AIM_PS", "$CABAC_TAP_SLEW_PS", "$CABAC_GATED_TREE_BUFFER", "$CABAC_GATED_ROOT_BUFFER",
                   "$CABAC_MATCH_TRIM_MASTERS", "$CABAC_SRAM_TRIM_MASTERS", "$CABAC_SPREAD_WHERE", "$CABAC_SPREAD_PCT", "$CABAC_SPREAD_GOAL",
                   "$CABAC_SPREAD_FRACTION", "$CABAC_SPREAD_ROUNDS", "$CABAC_SPREAD_REPAIR_ROUNDS",
                   "$CABAC_SPREAD_TREE", "$CABAC_SPREAD_RESERVE", "$CABAC_CLOCK_CENTER_UM"]),
    ("grt", ["5_1_", "route.guide"], ["flow/grt_pre.tcl", "flow/grt_post.tcl"]),
    ("route", ["5_2_", "5_3_", "5_route"], []),
    ("finish", ["6_"], ["flow/final_pre.tcl"]),
]


def inputs(names):
    files = []
    for name in names:
        if name.startswith("@"):
            for line in Path(name[1:]).read_text().splitlines():
                line = line.split("//")[0].split("#")[0].strip()
                if line:
                    files.append(line)
        else:
            files.append(name)
    return files


def content(path):
    """A file's bytes as a stage's input: in Tcl, SDC and make files the full-line comments and blank
    lines change no result, so they are left out, and a stage is not redone for a comment."""
    data = path.read_bytes()
    if path.suffix in (".tcl", ".sdc", ".mk"):
        data = b"\n".join(line for line in data.splitlines()
                          if line.strip() and not line.lstrip().startswith(b"#"))
    return data


def stage_hashes():
    previous = b""
    for stage, prefixes, names in STAGES:
        digest = hashlib.sha256(previous)
        for name in inputs(names):
            digest.update(name.encode())
            if name.startswith("$"):
                # A make variable that a stage's scripts read, as given on make's command line
                digest.update(os.environ.get(name[1:], "").encode())
                continue
            path = Path(name)
            digest.update(content(path) if path.exists() else b"<absent>")
        previous = digest.hexdigest().encode()
        yield stage, prefixes, previous.decode()


def results(folder, prefixes):
    found = sorted(path for path in folder.iterdir()
                   if path.is_file() and any(path.name.startswith(prefix) for prefix in prefixes))
    # The final report's target is its log, which ORFS keeps beside the other logs.
    if found and "6_" in prefixes:
        logs = Path(str(folder).replace("/results/", "/logs/"))
        found += sorted(logs.glob("6_*.log"))
    return found


def main():
    action, folder = sys.argv[1], Path(sys.argv[2])
    last = sys.argv[3] if len(sys.argv) > 3 else None
    stamps = folder / "stamps"
    if not folder.is_dir():
        print(f"flow_stamps: {folder} holds no results yet")
        return 1 if action == "current" else 0
    stamps.mkdir(exist_ok=True)
    now = time.time() - 10
    for stage, prefixes, digest in stage_hashes():
        stamp = stamps / f"{stage}.sha256"
        found = results(folder, prefixes)
        if action == "record":
            if found:
                stamp.write_text(digest + "\n")
            if stage == last:
                return 0
            continue
        unchanged = found and stamp.exists() and stamp.read_text().strip() == digest
        if action == "current":
            if not unchanged:
                return 1
            if stage == last:
                return 0
            continue
        if not unchanged:
            print(f"flow_stamps: {stage} and later stages follow ORFS's dates")
            return 0
        now += 1
        for path in found:
            os.utime(path, (now, now))
        print(f"flow_stamps: {stage} unchanged, {len(found)} results kept")
    return 0


if __name__ == "__main__":
    sys.exit(main())
