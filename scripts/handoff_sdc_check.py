#!/usr/bin/env python3
# Hand-off SDCs timed on the hand-off views against sign-off's worst setup at SS and hold at FF,
# and against sign-off's constraints by port group and clock at SS

import argparse
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

LEVELS = ["dtb_thread", "dtb_top"]
CHECKS = [("SS", "setup", "max"), ("FF", "hold", "min")]
SIDES = {"max": "setup", "min": "hold"}
GROUP_CORNER = "SS"
LIMIT_PS = 1.0
TIMEOUT_S = 3600

# Tap cells have no timing view. Every other warning of the timer is taken as a fault.
ALLOWED_WARNING = re.compile(r"module TAPCELL_ASAP7_75t_R not found")
MACHINE_PATH = re.compile(r"/(opt|var|work|home|tmp|root|usr)/")


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True, type=Path)
    parser.add_argument("--signoff", required=True, type=Path, help="folder of the sign-off runs")
    parser.add_argument("--reference", required=True, type=Path,
                        help="folder of LEVEL.MODE.groups, sign-off's constraints by group")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--levels", nargs="+", default=LEVELS)
    parser.add_argument("--modes", nargs="+", help="default: every mode of the sign-off report")
    parser.add_argument("--corners", nargs="+", default=[corner for corner, *_ in CHECKS])
    parser.add_argument("--jobs", type=int, default=3)
    return parser.parse_args()


def read_sdc_faults(sdc):
    faults = []
    for number, line in enumerate(sdc.read_text().splitlines(), 1):
        if re.match(r"\s*(source|read_sdc|include)\b", line):
            faults.append(f"{sdc.name}:{number} reads another file")
        if MACHINE_PATH.search(line):
            faults.append(f"{sdc.name}:{number} names a path of this machine")
    return faults


def run_session(arguments, level, mode, corner):
    log = arguments.out / f"{level}.{mode}.{corner}.log"
    environment = dict(os.environ, LEVEL=level, MODE=mode, CORNER=corner, HANDOFF=str(arguments.handoff))
    if corner == GROUP_CORNER:
        groups = arguments.out / f"{level}.{mode}.groups"
        groups.unlink(missing_ok=True)
        environment["TIMING_GROUPS"] = str(groups)
    command = ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", "scripts/handoff_sdc_check.tcl"]
    try:
        with open(log, "w") as output:
            status = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=TIMEOUT_S).returncode
    except subprocess.TimeoutExpired:
        return None, [f"sta timed out after {TIMEOUT_S} s ({log})"]
    text = log.read_text()
    faults = [] if status == 0 else [f"sta exit {status} ({log})"]
    slacks = {}
    for line in text.splitlines():
        found = re.match(r"handoff-sdc: worst (max|min) (\S+)$", line)
        if found:
            slacks[found.group(1)] = float(found.group(2)) * 1000
        elif re.match(r"(Error|Warning)", line) and not ALLOWED_WARNING.search(line):
            faults.append(f"{line.strip()} ({log})")
    return slacks, faults


def read_groups(path):
    """{(group, clock, check): (worst slack in ps, failing endpoints)} and the unconstrained endpoints"""
    groups = {}
    unconstrained = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) == 6 and fields[0] == "group" and fields[3] in SIDES:
            groups[(fields[1], fields[2], SIDES[fields[3]])] = (float(fields[4]), int(fields[5]))
        elif len(fields) >= 2 and fields[0] == "unconstrained" and fields[1].isdigit():
            unconstrained = (int(fields[1]), fields[2:])
        else:
            raise ValueError(f"{path}:{number}: unparsed line")
    if unconstrained is None:
        raise ValueError(f"{path} gives no unconstrained endpoints")
    if not groups:
        raise ValueError(f"{path} gives no group")
    return groups, unconstrained


def slack_text(figure):
    return "none" if figure is None else f"{figure[0]:+.3f} ps, {figure[1]} failing"


def compare_groups(label, handoff_file, reference_file):
    """One report line: every group's worst slack within the limit, and the same endpoint counts"""
    try:
        handoff, handoff_open = read_groups(handoff_file)
        reference, reference_open = read_groups(reference_file)
    except (OSError, ValueError) as error:
        return f"{label} groups: {error}", False
    differences = []
    largest = 0.0
    for key in sorted(set(handoff) | set(reference)):
        measured = handoff.get(key)
        signed = reference.get(key)
        if measured is not None and signed is not None:
            largest = max(largest, abs(measured[0] - signed[0]))
            if abs(measured[0] - signed[0]) <= LIMIT_PS and measured[1] == signed[1]:
                continue
        differences.append(f"{' '.join(key)}: hand-off {slack_text(measured)}, sign-off {slack_text(signed)}")
    if handoff_open[0] != reference_open[0]:
        counts = [f"{side} {count}" + (f" ({' '.join(names[:4])})" if names else "")
                  for side, (count, names) in (("hand-off", handoff_open), ("sign-off", reference_open))]
        differences.append(f"unconstrained endpoints: {', '.join(counts)}")
    count = len(set(handoff) | set(reference))
    if differences:
        shown = "; ".join(differences[:6])
        more = f"; and {len(differences) - 6} more" if len(differences) > 6 else ""
        return (f"{label} groups: {len(differences)} of {count} setup and hold figures by port group "
                f"and clock differ from sign-off's constraints: {shown}{more}"), False
    failing = sum(figure[1] for figure in handoff.values())
    return (f"{label} groups: {count} setup and hold figures by port group and clock as with "
            f"sign-off's constraints, within {largest:.3f} ps; failing endpoints {failing}, "
            f"unconstrained endpoints {handoff_open[0]}"), True


def main():
    arguments = parse_arguments()
    arguments.out.mkdir(parents=True, exist_ok=True)
    lines = []
    jobs = []
    for level in arguments.levels:
        report_file = arguments.signoff / f"{level}.eco" / "report.json"
        if not report_file.is_file():
            lines.append((f"{level}: no sign-off report {report_file}", False))
            continue
        figures = json.loads(report_file.read_text()).get("figures", {})
        modes = arguments.modes or sorted({found.group(1) for key in figures
                                           if (found := re.match(r"setup_slack_(\w+)_SS_ns$", key))})
        if not modes:
            lines.append((f"{level}: {report_file} gives no slack by mode", False))
        for mode in modes:
            sdc = arguments.handoff / "sdc" / f"{level}.{mode}.sdc"
            if not sdc.is_file():
                lines.append((f"{level} {mode}: no hand-off SDC {sdc}", False))
                continue
            faults = read_sdc_faults(sdc)
            for corner, check, side in [entry for entry in CHECKS if entry[0] in arguments.corners]:
                key = f"{check}_slack_{mode}_{corner}_ns"
                signed = figures.get(key)
                jobs.append((level, mode, corner, check, side, signed, key, faults))

    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        sessions = [pool.submit(run_session, arguments, level, mode, corner)
                    for level, mode, corner, *_ in jobs]
        for (level, mode, corner, check, side, signed, key, faults), session in zip(jobs, sessions):
            slacks, session_faults = session.result()
            faults = faults + session_faults
            measured = (slacks or {}).get(side)
            label = f"{level} {mode} {corner} {check}"
            if signed is None:
                faults.append(f"the sign-off report has no {key}")
            if measured is None:
                faults.append(f"no worst {check} slack from sta")
            if signed is not None and measured is not None:
                difference = measured - signed * 1000
                text = (f"{label}: hand-off {measured:+.3f} ps, sign-off {signed * 1000:+.3f} ps, "
                        f"difference {difference:+.3f} ps")
                if abs(difference) > LIMIT_PS:
                    faults.append(f"more than {LIMIT_PS:.0f} ps apart")
            else:
                text = (f"{label}: hand-off {'none' if measured is None else f'{measured:+.3f} ps'}, "
                        f"sign-off {'none' if signed is None else f'{signed * 1000:+.3f} ps'}")
            lines.append((text + "".join(f"; {fault}" for fault in faults), not faults))
            if corner == GROUP_CORNER:
                lines.append(compare_groups(f"{level} {mode} {corner}",
                                            arguments.out / f"{level}.{mode}.groups",
                                            arguments.reference / f"{level}.{mode}.groups"))

    for text, passed in lines:
        print(("PASS: " if passed else "FAIL: ") + text)
    failed = sum(1 for _, passed in lines if not passed)
    print(f"handoff-sdc-check: {len(lines) - failed} passed, {failed} failed")
    return 1 if failed or not lines else 0


if __name__ == "__main__":
    sys.exit(main())
