#!/usr/bin/env python3
# ================================================================
# stages.py - redo a flow stage when its inputs' content changes
# ================================================================
#
# The flow underneath decides by file dates. A fresh checkout dates every
# source anew, while the build folder keeps results from the same content,
# so dates alone would redo everything; and a changed hook script is not a
# date dependency at all. This script keeps, per level and stage, a hash of
# the stage's own inputs chained with the previous stage's hash.
#
#   stages.py prepare LEVEL STAGE   before the flow's make: stages up to
#                                   STAGE whose hash matches are dated
#                                   fresh in order; from the first that
#                                   doesn't, results are removed
#   stages.py done LEVEL STAGE      after a successful make: records the
#                                   hashes of every stage up to STAGE
#   stages.py show LEVEL            prints each stage's state
#
# Environment: BFC_BUILD (the build folder), BFC_PART_VIEWS (the partition's
# views that the top reads), BFC_VERILOG (the RTL files of the
# level) and BFC_KEY (flow settings given on make's command line), both hashed
# into the first stage.

import glob
import hashlib
import os
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Stage name, the prefixes of its results, and its own input files.
STAGES = {
    "bfc_part": [
        ("synth", ["1_"], ["$VERILOG", "constraints/bfc_part.*.sdc", "flow/bfc_part/config.mk"]),
        ("floorplan", ["2_"], ["flow/bfc_part/setup.tcl", "flow/bfc_part/pins.tcl",
                               "flow/bfc_part/floorplan.tcl", "flow/bfc_part/pdn.tcl", "flow/common/fences.tcl",
                               "flow/common/scan.tcl", "flow/common/pins.tcl",
                               "flow/common/macros.tcl"]),
        ("place", ["3_"], ["flow/bfc_part/global_place.tcl", "flow/bfc_part/place.tcl", "flow/common/legalize.tcl",
                           "flow/bfc_part/legalize.tcl",
                           "flow/common/place_repair.tcl"]),
        ("cts", ["4_"], ["flow/bfc_part/clock.tcl", "flow/common/clock.tcl", "flow/bfc_part/legalize.tcl"]),
        ("grt", ["5_1_"], ["flow/common/legalize.tcl", "flow/bfc_part/legalize.tcl", "flow/common/route.tcl",
                           "flow/bfc_part/route.tcl"]),
        ("route", ["5_2_", "5_3_", "5_route"], []),
        ("eco", ["5_4_"], ["scripts/eco.tcl"]),
        ("finish", ["6_"], ["flow/common/final.tcl"]),
    ],
    "bfc_top": [
        ("synth", ["1_"], ["$VERILOG", "constraints/bfc_top.*.sdc", "flow/bfc_top/config.mk"]),
        ("floorplan", ["2_"], ["$VIEWS/bfc_part.lef", "$VIEWS/bfc_part_*.lib",
                               "flow/bfc_top/setup.tcl", "flow/bfc_top/pins.tcl",
                               "flow/bfc_top/floorplan.tcl", "flow/bfc_top/rows.tcl", "flow/bfc_top/pdn.tcl",
                               "flow/common/fences.tcl", "flow/common/top_fences.tcl",
                               "flow/common/scan.tcl", "flow/common/pins.tcl",
                               "flow/common/macros.tcl"]),
        ("place", ["3_"], ["flow/bfc_top/place.tcl", "flow/bfc_top/parasitics.tcl", "flow/bfc_top/repeaters.tcl", "flow/bfc_top/detail_place.tcl",
                           "flow/common/legalize.tcl", "flow/common/place_repair.tcl"]),
        ("cts", ["4_"], ["$VIEWS/bfc_part_slow.latency", "flow/bfc_top/clock.tcl", "flow/bfc_top/trunk.tcl",
                         "flow/common/clock.tcl"]),
        ("grt", ["5_1_"], ["flow/common/legalize.tcl", "flow/common/route.tcl", "flow/bfc_top/route.tcl"]),
        ("route", ["5_2_", "5_3_", "5_route"], []),
        ("eco", ["5_4_"], ["scripts/eco.tcl"]),
        ("finish", ["6_"], ["flow/bfc_top/final.tcl"]),
    ],
}


def build_dir():
    return os.path.abspath(os.environ.get("BFC_BUILD", os.path.join(ROOT, "build")))


def stage_hashes(level):
    """Chained hash of each stage's inputs, in stage order."""
    previous = hashlib.sha256(os.environ.get("BFC_KEY", "").encode()).hexdigest()
    result = []
    for name, prefixes, patterns in STAGES[level]:
        h = hashlib.sha256(previous.encode())
        for pattern in patterns:
            if pattern == "$VERILOG":
                for path in os.environ.get("BFC_VERILOG", "").split():
                    h.update(path.encode())
                    with open(os.path.join(ROOT, path), "rb") as f:
                        h.update(hashlib.sha256(f.read()).digest())
                continue
            if pattern.startswith("$VIEWS/"):
                full = os.path.join(os.environ.get("BFC_PART_VIEWS", os.path.join(build_dir(), "bfc_part")),
                                    pattern[len("$VIEWS/"):])
                for path in sorted(glob.glob(full)):
                    h.update(os.path.basename(path).encode())
                    with open(path, "rb") as f:
                        h.update(hashlib.sha256(f.read()).digest())
                if not glob.glob(full):
                    h.update(("absent:" + pattern).encode())
                continue
            if pattern.startswith("build/"):
                full = os.path.join(build_dir(), pattern[len("build/"):])
            else:
                full = os.path.join(ROOT, pattern)
            files = sorted(glob.glob(full))
            for path in files:
                h.update(os.path.relpath(path, ROOT).encode())
                with open(path, "rb") as f:
                    h.update(hashlib.sha256(f.read()).digest())
            if not files:
                h.update(("absent:" + pattern).encode())
        previous = h.hexdigest()
        result.append((name, prefixes, previous))
    return result


def results(level, prefixes):
    folder = os.path.join(build_dir(), level)
    found = []
    for prefix in prefixes:
        found += glob.glob(os.path.join(folder, prefix + "*"))
        found += glob.glob(os.path.join(folder, "logs", prefix + "*"))
    return sorted(set(p for p in found if os.path.isfile(p)), key=os.path.basename)


def stamp_path(level, name):
    return os.path.join(build_dir(), level, "stamps", name + ".sha")


def read_stamp(level, name):
    try:
        with open(stamp_path(level, name)) as f:
            return f.read().strip()
    except OSError:
        return None


def index_of(level, stage):
    names = [s[0] for s in STAGES[level]]
    if stage not in names:
        sys.exit("stages.py: unknown stage %s of %s" % (stage, level))
    return names.index(stage)


def newest_source():
    newest = 0.0
    for folder in ("rtl", "constraints", "flow", "scripts", "signoff", "designs"):
        for path in glob.glob(os.path.join(ROOT, folder, "**"), recursive=True):
            if os.path.isfile(path):
                newest = max(newest, os.path.getmtime(path))
    views = os.environ.get("BFC_PART_VIEWS", os.path.join(build_dir(), "bfc_part"))
    for path in glob.glob(os.path.join(views, "bfc_part*.l*")):
        newest = max(newest, os.path.getmtime(path))
    return newest


def prepare(level, stage):
    last = index_of(level, stage)
    hashes = stage_hashes(level)
    # Results are dated a minute back, but never before the newest source,
    # since a checkout made within that minute would otherwise look newer
    # than its results to the flow.
    moment = max(time.time() - 60.0, newest_source() + 1.0)
    # The flow's own objects (library copies) come before every stage.
    objects = sorted(glob.glob(os.path.join(build_dir(), level, "objects", "**"), recursive=True))
    fresh = True
    for i, (name, prefixes, digest) in enumerate(hashes):
        files = results(level, prefixes)
        if fresh and i > last:
            # Later stages stay as they are while everything up to the
            # target is current.
            continue
        if fresh and read_stamp(level, name) == digest and files:
            if i == 0:
                for path in objects + [os.path.join(build_dir(), level, "clock_period.txt"),
                                       os.path.join(build_dir(), level, "mem.json")]:
                    if os.path.isfile(path):
                        moment += 0.01
                        os.utime(path, (moment, moment))
            for path in files:
                moment += 0.01
                os.utime(path, (moment, moment))
            print("stages: %s %s unchanged, kept" % (level, name))
            continue
        if fresh:
            print("stages: %s %s inputs changed or not built, redone from here" % (level, name))
        fresh = False
        # This stage and every later one are stale.
        for path in files:
            os.remove(path)
        if os.path.exists(stamp_path(level, name)):
            os.remove(stamp_path(level, name))


def done(level, stage):
    last = index_of(level, stage)
    os.makedirs(os.path.dirname(stamp_path(level, "x")), exist_ok=True)
    for i, (name, prefixes, digest) in enumerate(stage_hashes(level)):
        if i > last:
            break
        if not results(level, prefixes):
            sys.exit("stages.py: %s %s has no results to record" % (level, name))
        with open(stamp_path(level, name), "w") as f:
            f.write(digest + "\n")


def show(level):
    for name, prefixes, digest in stage_hashes(level):
        state = "fresh" if read_stamp(level, name) == digest else "stale"
        print("%-10s %-6s %d files" % (name, state, len(results(level, prefixes))))


if __name__ == "__main__":
    if len(sys.argv) < 3 or sys.argv[1] not in ("prepare", "done", "show"):
        sys.exit("usage: stages.py prepare|done|show LEVEL [STAGE]")
    if sys.argv[1] == "show":
        show(sys.argv[2])
    elif len(sys.argv) != 4:
        sys.exit("usage: stages.py prepare|done LEVEL STAGE")
    elif sys.argv[1] == "prepare":
        prepare(sys.argv[2], sys.argv[3])
    else:
        done(sys.argv[2], sys.argv[3])
