#!/usr/bin/env python3
# Hand-off SDCs timed on the hand-off views against sign-off's worst setup at SS and hold at FF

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
LIMIT_PS = 1.0
TIMEOUT_S = 3600

# Tap cells have no timing view. Every other warning of the timer is taken as a fault.
ALLOWED_WARNING = re.compile(r"module TAPCELL_ASAP7_75t_R not found")
MACHINE_PATH = re.compile(r"/(opt|var|work|home|tmp|root|usr)/")


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True, type=Path)
    parser.add_argument("--signoff", required=True, type=Path, help="folder of the sign-off runs")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--levels", nargs="+", default=LEVELS)
    parser.add_argument("--modes", nargs="+", help="default: every mode of the sign-off report")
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
            for corner, check, side in CHECKS:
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

    for text, passed in lines:
        print(("PASS: " if passed else "FAIL: ") + text)
    failed = sum(1 for _, passed in lines if not passed)
    print(f"handoff-sdc-check: {len(lines) - failed} passed, {failed} failed")
    return 1 if failed or not lines else 0


if __name__ == "__main__":
    sys.exit(main())
