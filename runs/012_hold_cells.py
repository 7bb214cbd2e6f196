#!/usr/bin/env python3
"""Hold cells of a routed dtb_top DEF, by the endpoints that they pad."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

HOLD_CELL = re.compile(r"^hold\d+$")
COUNTER_FLOP = re.compile(r"^u_counters\.g_thread\\\[(\d+)\\\]\.g_kind\\\[(\d+)\\\]\.value")

CLASSES = (
    ("decode", "Decode register inputs"),
    ("flush", "Flush and retirement registers"),
    ("scan", "Scan inputs (SI)"),
    ("scan_counters", "of which in the status counters"),
    ("replay", "Replay outputs and return registers"),
    ("stall", "Stall unit"),
    ("other", "Others"),
)


def read_directions(lef_files):
    """Output pins of every macro in the LEF files."""
    outputs = defaultdict(set)
    for path in lef_files:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                if words[1].upper().startswith("OUTPUT"):
                    outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return outputs


def read_def(path):
    masters = {}
    nets = {}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("NETS "):
                section = "nets"
                continue
            if stripped.startswith("END "):
                section = None
                continue
            if section == "components" and stripped.startswith("- "):
                words = stripped.split()
                masters[words[1]] = words[2]
            elif section == "nets":
                if stripped.startswith("- "):
                    statement = stripped
                elif statement:
                    statement += " " + stripped
                if statement and ("+" in stripped or stripped.endswith(";")):
                    head = statement.split("+", 1)[0]
                    words = head.split()
                    name = words[1]
                    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                    nets[name] = pins
                    statement = ""
    if not masters or not nets:
        raise SystemExit(f"{path}: no components or nets read")
    return masters, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    outputs = read_directions(args.lef)
    masters, nets = read_def(args.def_file)

    net_of = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net

    def is_output(inst, pin):
        if inst == "PIN":
            return False
        master = masters.get(inst)
        if master is None:
            raise SystemExit(f"net pin on unknown instance {inst}")
        if master not in outputs:
            raise SystemExit(f"no LEF pins for {master}")
        return pin in outputs[master]

    def driver(net):
        for inst, pin in nets[net]:
            if inst == "PIN":
                # a top input port drives its net; outputs never drive
                continue
            if is_output(inst, pin):
                return inst, pin
        for inst, pin in nets[net]:
            if inst == "PIN":
                return inst, pin
        return None

    hold_cells = [name for name in masters if HOLD_CELL.match(name)]
    hold_set = set(hold_cells)

    # Buffers and inverters are followed to the registers or ports behind them.
    def passes(inst):
        return inst != "PIN" and masters[inst].startswith(("BUF", "INV", "HB")) \
            and (inst, "Y") in net_of

    # Each hold cell pads the loads that its chain of hold cells ends at.
    def endpoints(cell):
        found = []
        stack = [cell]
        while stack:
            current = stack.pop()
            for inst, pin in nets[net_of[(current, "Y")]]:
                if inst == current:
                    continue
                if inst in hold_set or passes(inst):
                    stack.append(inst)
                else:
                    found.append((inst, pin))
        return found

    # The source of a hold chain, through hold cells and other buffers
    def source(cell):
        current = cell
        while True:
            net = net_of[(current, "A")]
            found = driver(net)
            if found is None:
                return None
            inst, pin = found
            if inst in hold_set or passes(inst):
                current = inst
                continue
            return inst, pin

    def scan_endpoint(inst, pin):
        return pin == "SI" or (inst.endswith("_scan_mux") and pin == "A2")

    def class_of(inst, pin):
        if scan_endpoint(inst, pin):
            return "scan"
        if inst == "PIN":
            return "replay" if pin.startswith("rpl_") else "other"
        for prefix, name in (("u_decode_in", "decode"), ("u_flush_dist", "flush"),
                             ("u_replay_return", "replay"), ("u_stall", "stall")):
            if inst.startswith(prefix):
                return name
        return "other"

    # the counter's clock-gated group, or the ungated event register
    def group_of(inst):
        match = COUNTER_FLOP.match(inst)
        return match.groups() if match else "events"

    counts = Counter()
    links = Counter()
    padded = {}
    for cell in hold_cells:
        ends = endpoints(cell)
        if not ends:
            raise SystemExit(f"{cell} drives nothing")
        classes = Counter(class_of(inst, pin) for inst, pin in ends)
        kind = classes.most_common(1)[0][0]
        counts[kind] += 1
        if kind != "scan":
            continue
        counter_ends = [inst for inst, pin in ends if scan_endpoint(inst, pin) and inst.startswith("u_counters.")]
        if not counter_ends:
            continue
        counts["scan_counters"] += 1
        end_group = group_of(counter_ends[0])
        start = source(cell)
        if start is None or start[0] == "PIN":
            origin = "from a port"
        elif not start[0].startswith("u_counters."):
            origin = "from a flop outside the counters"
        elif group_of(start[0]) == end_group:
            origin = "from a flop of the same group"
        else:
            origin = "from a flop of another group"
        links[origin] += 1
        padded[counter_ends[0]] = origin

    print(f"hold cells: {args.def_file}")
    for key, label in CLASSES:
        print(f"  {label:40s} {counts[key]:6d}")
    print(f"  {'All':40s} {len(hold_cells):6d}")
    print("scan links into the counters, by the link's source: hold cells, links padded")
    padded_links = Counter(padded.values())
    for label, number in sorted(links.items()):
        print(f"  {label:40s} {number:6d} {padded_links[label]:6d}")
    print(f"  {'All':40s} {sum(links.values()):6d} {len(padded):6d}")

    # Scan links whose two flops sit on different branches: another clock gate, or the ungated
    # clock of another port
    def branch(inst):
        current = inst
        pin = "CLK"
        while True:
            net = net_of.get((current, pin))
            if net is None:
                return None
            found = driver(net)
            if found is None:
                return None
            current, output = found
            if current == "PIN":
                return "port " + output
            master = masters[current]
            if master.startswith("ICG"):
                return current
            if not master.startswith(("BUF", "INV", "CKINV")):
                return None
            pin = "A"

    crossing = Counter()
    for inst, master in masters.items():
        if (inst, "SI") in net_of:
            start = driver(net_of[(inst, "SI")])
        elif master.startswith("DFFASR"):
            start = driver(net_of[(inst + "_scan_mux", "A2")])
        else:
            continue
        while start and start[0] != "PIN" and (start[0] in hold_set or passes(start[0])):
            start = driver(net_of[(start[0], "A")])
        if start is None:
            raise SystemExit(f"no scan data source traced for {inst}")
        if start[0] == "PIN" or masters[start[0]].startswith("DLL"):
            continue
        ends, starts = branch(inst), branch(start[0])
        if ends is None or starts is None:
            raise SystemExit(f"no clock branch traced for the link {start[0]} to {inst}")
        crossing["links" if ends == starts else "crossing"] += 1
    print(f"scan links between flops: {crossing['links'] + crossing['crossing']}, "
          f"{crossing['crossing']} of them between clock branches (lockup latch links not counted)")

    # own cells after routing: every component but fill, taps and the partitions
    own = sum(1 for name, master in masters.items()
              if not master.startswith(("FILLER", "TAPCELL", "dtb_thread")))
    print(f"own cells: {own}")


if __name__ == "__main__":
    sys.exit(main())
