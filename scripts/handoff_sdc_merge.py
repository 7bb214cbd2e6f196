#!/usr/bin/env python3
# Hand-off SDC of one level and mode from the slow and fast corners' sessions

import re
import sys
from pathlib import Path

MINIMUM = re.compile(r"^set_(input|output)_delay .* -min ")
REFERENCE = re.compile(r" -reference_pin \[get_pins \{[^}]*\}\]")


def unreferenced(line):
    return REFERENCE.sub("", line)


def main():
    slow, fast, out, level, mode = sys.argv[1:6]
    slow_lines = Path(slow).read_text().splitlines()
    fast_lines = Path(fast).read_text().splitlines()

    # Both sessions sourced the same SDC, so only the reference registers may differ.
    if [unreferenced(line) for line in slow_lines] != [unreferenced(line) for line in fast_lines]:
        sys.exit(f"{slow} and {fast} differ in more than their reference registers")

    # Setup reads the maximum delays and hold the minimum ones, so each side keeps the
    # register that sign-off counts from at the corner where that check is signed off.
    lines = [fast_line if MINIMUM.match(slow_line) else slow_line
             for slow_line, fast_line in zip(slow_lines, fast_lines)]
    title = (f"# {level}, {mode} mode, after routing. Maximum port delays count from the register"
             " nearest the mean clock arrival at SS, minimum ones from the nearest at FF. The DTB"
             " hand-off notes give the reason of each exception.")
    Path(out).write_text("\n".join([title] + lines) + "\n")


if __name__ == "__main__":
    main()
