#!/usr/bin/env python3
"""Four-state run from an all-X start: no control output may be unknown after reset."""

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

OUTPUTS = {
    "dtb_thread": ["occ_rows", "rpl_req", "rpl_more", "rpl_first_new", "rpl_empty", "fl_nomatch", "ret_empty"],
    "dtb_top": ["dec_ready", "dec_stall", "rpl_valid", "ahb_hreadyout", "ahb_hresp"],
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(OUTPUTS))
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--partition", type=Path, help="partition netlist, at the top")
    parser.add_argument("--cells", required=True, type=Path, help="cell models")
    parser.add_argument("--models", nargs="*", default=[], type=Path, help="macro models")
    parser.add_argument("--bench", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--simulate", required=True, help="simulator command line that runs OUT/files.f")
    parser.add_argument("--timeout", type=int, default=900, help="seconds")
    options = parser.parse_args()
    label = f"x after reset {options.level}"

    netlists = [options.netlist]
    if options.level == "dtb_top":
        if options.partition is None:
            sys.exit(f"{label}: the top needs the partition netlist (--partition)")
        netlists.insert(0, options.partition)
    missing = [str(path) for path in netlists + [options.cells, options.bench] + options.models if not path.is_file()]
    if missing:
        print(f"{label}: failed, missing {' '.join(missing)}")
        sys.exit(2)

    options.out.mkdir(parents=True, exist_ok=True)
    with open(options.out / "files.f", "w") as files:
        for path in [options.bench] + options.models + [options.cells] + netlists:
            files.write(f"{path.resolve()}\n")

    print(f"{label}: {' '.join(map(str, netlists))}")
    start = time.monotonic()
    log_path = options.out / "sim.log"
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(options.simulate, shell=True, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=options.timeout).returncode
        except subprocess.TimeoutExpired:
            status = f"a timeout after {options.timeout} s"
    seconds = time.monotonic() - start
    log_text = log_path.read_text(errors="replace")

    results = {}
    for line in log_text.splitlines():
        match = re.match(r"(\w+): (passed|failed)", line)
        if match:
            results[match.group(1)] = line
    passed = failed = 0
    for output in OUTPUTS[options.level]:
        line = results.get(output, f"{output}: failed, no result from the simulation")
        if ": passed" in line:
            passed += 1
        else:
            failed += 1
        print(line)

    # A start that is already known would let every output pass, so the run must show the unknowns.
    problems = []
    start_line = re.search(r"^x after reset: (\d+) of (\d+) outputs unknown before the first clock edge", log_text,
                           re.MULTILINE)
    if start_line is None:
        problems.append("the simulation gave no count of unknowns at the start")
    elif start_line.group(1) == "0":
        problems.append("no output was unknown at the start, so the simulation did not start from X")
    else:
        print(start_line.group(0))
    if status != 0:
        problems.append(f"the simulation ended with {status}")
    if not re.search(r"^x after reset: \d+ passed", log_text, re.MULTILINE):
        problems.append("the simulation gave no summary")
        print("\n".join(log_text.splitlines()[-10:]))
    print(f"{label}: simulation took {seconds:.0f} s, log in {log_path}")
    for problem in problems:
        print(f"{label}: {problem}")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed or problems else 0)


if __name__ == "__main__":
    main()
