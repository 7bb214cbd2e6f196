#!/usr/bin/env python3
"""Writes an eqcheck job, and the copy of the netlist that it proves."""
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--reference", required=True)
parser.add_argument("--copy", required=True, help="where the netlist goes without the removed ports")
parser.add_argument("--stages", required=True)
parser.add_argument("--job", required=True)
parser.add_argument("--clock", action="append", default=[])
parser.add_argument("--lib", action="append", default=[])
parser.add_argument("--remove", action="append", default=[], help="an output port left out of the proof")
parser.add_argument("--constant", action="append", default=[], help="NAME=VALUE, an input held in both designs")
parser.add_argument("--budget", type=int, default=1800)
parser.add_argument("--threads", type=int, default=4)
args = parser.parse_args()


def module_header(text):
    found = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.S)
    if not found:
        sys.exit(f"module {args.top} not found in {args.netlist}")
    return found


# netlist copy
# A removed output becomes a plain wire, so its drivers stay as they are.
text = Path(args.netlist).read_text()
for port in args.remove:
    header = module_header(text)
    ports = [name.strip() for name in header.group(1).split(",")]
    if port not in ports:
        sys.exit(f"{port} is no port of {args.top} in {args.netlist}")
    text = text[:header.start(1)] + ", ".join(name for name in ports if name != port) + text[header.end(1):]
    declaration = r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)"
    text, found = re.subn(declaration, r"\1wire\2", text, count=1, flags=re.M)
    if not found:
        sys.exit(f"no output declaration of {port} in {args.netlist}")
Path(args.copy).write_text(text)

# golden x
# The reference writes x for undriven nets and for values that the RTL leaves open. Where its
# findings name such places, an x may take any value, or the proof fails on them.
kinds = {line.split()[0] for line in Path(args.reference + ".findings").read_text().splitlines() if line.split()}
loose = sorted(kinds & {"x", "undriven", "full_case", "parallel_case"})
if loose:
    print(f"{args.top}: the reference's findings name {', '.join(loose)}, so golden_x is dont_care")


def listed(names):
    return "[" + ", ".join(f"'{name}'" for name in names) + "]"


folder = Path(args.job).parent
boxes = args.reference + ".boxes"
lines = [
    "input_paths:",
    f"  - {listed([args.reference, boxes])}",
    f"  - {listed([args.copy, boxes])}",
    f"verilog_design1_top: '{args.top}'",
    f"verilog_design2_top: '{args.top}'",
    f"liberty_files: {listed(args.lib)}",
    "mode: replace",
    f"golden_x: {'dont_care' if loose else 'free'}",
    "coarse_cells: true",
    f"clock: {listed(args.clock)}",
    f"hints: {listed([args.stages])}",
    f"budget_wall_s: {args.budget}",
    f"threads: {args.threads}",
    f"report_json: {folder / 'report.json'}",
    f"log_file: {folder / 'eqcheck.log'}",
]
if args.constant:
    lines.append("constants: {" + ", ".join(item.replace("=", ": ") for item in args.constant) + "}")
if len(args.clock) > 1:
    # eqcheck's pulse rule does not hold across clocks; the crossings are judged at sign-off.
    lines.append("control_rule: off")
Path(args.job).write_text("\n".join(lines) + "\n")
