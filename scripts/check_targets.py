#!/usr/bin/env python3
"""Targets that the sign-off command does not measure: SLVT share and IR drop over both levels."""

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

LEVELS = ("dtb_thread", "dtb_top")
SLVT_LIMIT_PCT = 32.0
IR_LIMIT_PCT = 3.0

STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign",
                "parameter", "localparam", "defparam"}
TOKEN = re.compile(r"""
    (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<other>[^\sA-Za-z_\\/]+|/)
""", re.VERBOSE | re.DOTALL)


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def judge(self, ok, text):
        print(f"{'PASS' if ok else 'FAIL'}: {text}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def statements(text):
    """Statements as token lists; escaped names may hold a semicolon."""
    statement = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "comment":
            continue
        if kind == "other" and ";" in value:
            parts = value.split(";")
            for part in parts[:-1]:
                if part:
                    statement.append(part)
                yield statement
                statement = []
            if parts[-1]:
                statement.append(parts[-1])
        elif kind == "name" and value == "endmodule":
            if statement:
                yield statement
            yield ["endmodule"]
            statement = []
        else:
            statement.append(value)
    if statement:
        yield statement


def cell_counts(path, module):
    """Instances of each master in the module, or an error text."""
    counts = {}
    current = None
    found = False
    for statement in statements(path.read_text(errors="replace")):
        if statement[0] == "module":
            current = statement[1] if len(statement) > 1 else None
            found = found or current == module
            continue
        if statement[0] == "endmodule":
            current = None
            continue
        if current != module or statement[0] in DECLARATIONS:
            continue
        instance = len(statement) >= 3 and re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", statement[0]) \
            and (statement[1] == "#" or statement[2].startswith("("))
        if not instance:
            return None, f"{path}: unparsed statement in {module}: {' '.join(statement)[:120]}"
        counts[statement[0]] = counts.get(statement[0], 0) + 1
    if not found:
        return None, f"{path} holds no module {module}"
    return counts, None


def check_slvt(checks, level, path):
    if not path.is_file():
        checks.judge(False, f"SLVT share of {level}: {path} is missing")
        return
    counts, error = cell_counts(path, level)
    if error:
        checks.judge(False, f"SLVT share of {level}: {error}")
        return
    standard = {cell: count for cell, count in counts.items()
                if STANDARD_CELL.search(cell) and not cell.startswith(PHYSICAL_ONLY)}
    physical = sum(count for cell, count in counts.items() if STANDARD_CELL.search(cell) and cell.startswith(PHYSICAL_ONLY))
    others = {cell: count for cell, count in counts.items() if not STANDARD_CELL.search(cell)}
    total = sum(standard.values())
    slvt = sum(count for cell, count in standard.items() if cell.endswith("_SL"))
    if not total:
        checks.judge(False, f"SLVT share of {level}: {path} holds no standard cells")
        return
    share = 100.0 * slvt / total
    left_out = ", ".join(f"{count:,} {cell}" for cell, count in sorted(others.items()))
    left_out = f"{left_out}, {physical:,} physical-only cells" if left_out else f"{physical:,} physical-only cells"
    checks.judge(share <= SLVT_LIMIT_PCT,
                 f"SLVT share of {level} {share:.2f}% ({slvt:,} of {total:,} standard cells in {path}, "
                 f"left out {left_out}), at most {SLVT_LIMIT_PCT:g}%")


def load_report(path):
    """The report's content, or an error text."""
    if not path.is_file():
        return None, f"{path} is missing"
    try:
        return json.loads(path.read_text()), None
    except ValueError as error:
        return None, f"{path} is not JSON: {error}"


def layout_mismatch(level, path, report, build):
    """A report made from another layout than the one in the build folder."""
    recorded = report.get("inputs", {}).get(f"build/{level}/6_final.def")
    current = build / level / "6_final.def"
    if recorded is None or not current.is_file():
        return None
    if recorded != hashlib.sha256(current.read_bytes()).hexdigest():
        return f"{path} was made from another {current} than the one there now"
    return None


def ir_drops(path, report):
    """{rail: percent} from the ir check's items, or an error text."""
    items = report.get("checks", {}).get("ir", {}).get("items")
    if not items:
        return None, f"{path} has no ir items"
    drops = {}
    for item in items:
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = re.match(r"\s*([\d.]+)\s*%", item.get("text", ""))
        if not match:
            return None, f"{path}: unparsed ir item {name}: {item.get('text')!r}"
        drops[name[len("drop/"):]] = float(match.group(1))
    if not drops:
        return None, f"{path} has no drop/RAIL items"
    return drops, None


def check_ir(checks, reports, build):
    drops = {}
    errors = []
    for level, path in reports.items():
        report, error = load_report(path)
        if report:
            drops[level], parse_error = ir_drops(path, report)
            error = parse_error or layout_mismatch(level, path, report, build)
        if error:
            errors.append(error)
    rails = sorted({rail for found in drops.values() if found for rail in found} or {"VDD", "VSS"})
    for rail in rails:
        read = {level: found[rail] for level, found in drops.items() if found and rail in found}
        problems = errors + [f"{reports[level]} has no drop/{rail}" for level, found in drops.items()
                             if found and rail not in found]
        if problems:
            figures = ", ".join(f"{value:.3f}% in {level}" for level, value in read.items())
            checks.judge(False, f"static IR drop on {rail} over both levels: {'; '.join(problems)}"
                         + (f" (read {figures})" if figures else ""))
            continue
        parts = " + ".join(f"{read[level]:.3f}% ({level})" for level in reports)
        total = sum(read.values())
        checks.judge(total <= IR_LIMIT_PCT,
                     f"static IR drop on {rail} over both levels {parts} = {total:.3f}%, at most {IR_LIMIT_PCT:g}%")


def pairs(values, option):
    result = {}
    for value in values:
        level, separator, path = value.partition("=")
        if not separator or level not in LEVELS:
            sys.exit(f"{option} takes LEVEL=PATH with LEVEL one of {', '.join(LEVELS)}")
        result[level] = Path(path)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build", type=Path)
    parser.add_argument("--netlist", action="append", default=[], help="LEVEL=PATH instead of build/LEVEL/6_final.v")
    parser.add_argument("--report", action="append", default=[],
                        help="LEVEL=PATH instead of build/signoff/LEVEL/report.json")
    args = parser.parse_args()
    build = args.build

    netlists = {level: build / level / "6_final.v" for level in LEVELS}
    netlists.update(pairs(args.netlist, "--netlist"))
    reports = {level: build / "signoff" / level / "report.json" for level in LEVELS}
    reports.update(pairs(args.report, "--report"))

    checks = Checks()
    for level in LEVELS:
        check_slvt(checks, level, netlists[level])
    check_ir(checks, reports, build)
    print(f"{checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
