#!/usr/bin/env python3
"""Flat timing of dtb_top with its partitions: runs scripts/flat_timing.tcl in sta for each mode and corner."""

import argparse
import hashlib
import json
import os
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

TOP = "dtb_top"
PARTITION = "dtb_thread"
SCRIPT = "scripts/flat_timing.tcl"

# A layout file younger than this may still be being written.
SETTLE_S = 60


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def state(paths):
    return {path: (path.stat().st_size, path.stat().st_mtime_ns) if path.is_file() else None for path in paths}


def wait_for(paths, limit):
    """Wait until every file exists and none has changed for SETTLE_S seconds."""
    start = time.time()
    while True:
        missing = [path for path in paths if not path.is_file()]
        fresh = [path for path in paths if path.is_file() and time.time() - path.stat().st_mtime < SETTLE_S]
        if not missing and not fresh:
            return []
        if time.time() - start > limit:
            return [f"{path} is missing" for path in missing] + [f"{path} is still being written" for path in fresh]
        print(f"waiting for {' '.join(str(path) for path in missing + fresh)}", flush=True)
        time.sleep(30)


def routed_stage(folder):
    """The last routed stage: the routed hold repair where a level has one."""
    return "5_hold" if (folder / "5_hold.odb").is_file() else "5_route"


def flow_spef(folder):
    """The flow's extraction: of the routed database, or of the final one where a change wrote it."""
    stage = routed_stage(folder)
    routed = folder / f"{stage}.spef"
    return routed if (folder / f"{stage}.odb").is_file() else folder / "6_final.spef"


def parasitics(folder, signoff_folder, level, corner, notes):
    """Sign-off's extraction of this very layout if there is one, else the flow's."""
    flow = flow_spef(folder)
    signoff = signoff_folder / "parasitics" / f"{corner}.spef"
    report = signoff_folder / "report.json"
    definition = folder / "6_final.def"
    if signoff.is_file() and report.is_file() and definition.is_file():
        recorded = json.loads(report.read_text()).get("inputs", {}).get(str(definition))
        if recorded == sha256(definition):
            notes.append(f"{level} {corner}: {signoff}, sign-off's extraction of this layout")
            return signoff
        notes.append(f"{level} {corner}: {flow}, since sign-off's extraction is of another {definition}")
    else:
        notes.append(f"{level} {corner}: {flow}, since sign-off has no extraction of this layout")
    return flow


def route_matches(folder):
    """The final netlist must come from the routed database that wrote the flow's SPEF. A change
    writes its netlist and SPEF in one session, which needs no such check."""
    database = folder / f"{routed_stage(folder)}.odb"
    if not database.is_file():
        return None
    stamp = folder / "stamps" / "6_final"
    if not stamp.is_file() or not database.is_file():
        return f"{stamp} or {database} is missing, so the SPEF can't be matched to the netlist"
    for line in stamp.read_text().splitlines():
        digest, _, name = line.partition("  ")
        if name == str(database):
            return None if digest == sha256(database) else f"{folder / '6_final.v'} is not from the current {database}"
    return f"{stamp} does not name {database}"


def run(session, out, environment):
    log = out / "sta.log"
    start = time.time()
    with open(log, "w") as stream:
        status = subprocess.run(["sta", "-no_splash", "-threads", "1", "-exit", SCRIPT],
                                env=environment, stdout=stream, stderr=subprocess.STDOUT).returncode
    return session, status, time.time() - start, log


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build", type=Path)
    parser.add_argument("--out", default="build/flat_timing", type=Path)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--partition-sdc", default=f"constraints/{PARTITION}.func.sdc", type=Path)
    parser.add_argument("--partition-layout", type=Path, help=f"folder of the partition's layout, default BUILD/{PARTITION}")
    parser.add_argument("--partition-signoff", type=Path,
                        help=f"folder of the partition's sign-off run, default BUILD/signoff/{PARTITION}")
    parser.add_argument("--top-signoff", type=Path,
                        help=f"folder of the top's sign-off run, default BUILD/signoff/{TOP}")
    parser.add_argument("--jobs", default=4, type=int, help="sessions at once, one thread each")
    parser.add_argument("--wait", default=900, type=int, help="seconds to wait for a layout being written")
    args = parser.parse_args()
    build = args.build
    start = time.time()

    folders = {TOP: build / TOP, PARTITION: args.partition_layout or build / PARTITION}
    signoff_folders = {TOP: args.top_signoff or build / "signoff" / TOP,
                       PARTITION: args.partition_signoff or build / "signoff" / PARTITION}
    netlists = {level: folders[level] / "6_final.v" for level in (TOP, PARTITION)}
    constraints = [Path(f"constraints/{TOP}.{mode}.sdc") for mode in args.modes] + [args.partition_sdc]
    layout = list(netlists.values()) + [folders[level] / "6_final.def" for level in (TOP, PARTITION)] \
        + [flow_spef(folders[level]) for level in (TOP, PARTITION)] \
        + [folders[level] / f"{routed_stage(folders[level])}.odb" for level in (TOP, PARTITION)
           if (folders[level] / f"{routed_stage(folders[level])}.odb").is_file()]
    problems = wait_for(layout, args.wait) + [f"{path} is missing" for path in constraints if not path.is_file()]
    problems += [problem for problem in (route_matches(folders[level]) for level in (TOP, PARTITION)) if problem]
    if problems:
        for problem in problems:
            print(f"FAIL: {problem}")
        print("flat timing: 0 passed, 1 failed (inputs)")
        return 1

    notes = []
    spefs = {(level, corner): parasitics(folders[level], signoff_folders[level], level, corner, notes)
             for level in (TOP, PARTITION) for corner in args.corners}
    inputs = sorted(set(layout + constraints + list(spefs.values())))
    before = state(inputs)
    args.out.mkdir(parents=True, exist_ok=True)

    base = dict(os.environ, FLOW_HOME=os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                TOP_NETLIST=str(netlists[TOP]), PARTITION_NETLIST=str(netlists[PARTITION]),
                PARTITION_SDC=str(args.partition_sdc), BUDGETS=str(args.out / "partition_budgets.sdc"))

    # budgets first, then every session at once
    _, status, seconds, log = run("budgets", args.out, dict(base, STEP="budgets", MODE="func", CORNER="SS",
                                                            OUT=str(args.out)))
    if status:
        print(f"FAIL: the partition's budgets could not be read from {args.partition_sdc}, see {log}")
        print("flat timing: 0 passed, 1 failed (partition budgets)")
        return 1
    os.replace(log, args.out / "budgets.log")

    jobs = []
    for mode in args.modes:
        for corner in args.corners:
            out = args.out / f"{mode}_{corner}"
            out.mkdir(parents=True, exist_ok=True)
            environment = dict(base, STEP="flat", MODE=mode, CORNER=corner, OUT=str(out),
                               TOP_SDC=f"constraints/{TOP}.{mode}.sdc",
                               TOP_SPEF=str(spefs[TOP, corner]), PARTITION_SPEF=str(spefs[PARTITION, corner]))
            jobs.append((f"{mode} {corner}", out, environment))
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda job: run(*job), jobs))

    # summary
    # On screen, each session's worst paths and least budget margins; summary.txt has every line.
    header = [f"flat timing of {TOP} with its {PARTITION} partitions from {netlists[TOP]} and {netlists[PARTITION]}",
              "parasitics:"] + [f"  {note}" for note in notes]
    lines = list(header)
    brief = list(header)
    failures = []
    passed = 0
    for session, status, seconds, log in results:
        text = log.read_text(errors="replace").splitlines()
        title = f"{session}: {'passed' if status == 0 else 'failed'} in {seconds:.0f} s"
        details = [line[len("flat: ") + len(session) + 1:] for line in text if line.startswith(f"flat: {session} ")]
        lines += [title] + [f"  {line}" for line in details]
        brief.append(title)
        crossings = set()
        for line in details:
            kind = " ".join(line.split()[:2])
            if line.startswith(("parasitics:", "worst ", "budgets:", "skew between", "scan_en ")) or (kind.startswith("crossing") and kind not in crossings):
                brief.append(f"  {line}")
                crossings.add(kind)
        failures += [line for line in text if line.startswith("FAIL: ")]
        errors = [line for line in text if line.startswith("Error")]
        if errors:
            failures.append(f"FAIL: {session} stopped at {errors[-1]}")
        elif status and not any(line.startswith("FAIL: ") for line in text):
            failures.append(f"FAIL: {session} stopped with exit status {status}, see {log}")
        passed += status == 0
    if state(inputs) != before:
        failures.append("FAIL: an input changed during the run, so run it again")
    total = time.time() - start
    at_once = min(args.jobs, len(jobs))
    verdict = (f"flat timing: {passed} passed, {len(results) - passed} failed in {total:.0f} s "
               f"({at_once} session{'s' if at_once > 1 else ''} at once, one thread each); reports in {args.out}")
    (args.out / "summary.txt").write_text("\n".join(lines + failures + [verdict]) + "\n")
    for line in brief + failures + [verdict]:
        print(line)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
