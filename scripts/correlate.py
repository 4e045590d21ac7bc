#!/usr/bin/env python3
"""Endpoint slacks of a timing session against the sign-off's, by path class."""

import argparse
import re
import sys

END_LINE = re.compile(r"^(\S+)\s+\((?:input|output|[\w.]+)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\((?:MET|VIOLATED)\)")
BINS = [-1e9, 0, 10, 20, 50, 100, 200, 1e10]
CLASSES = ["reset to port", "reset to register", "input port", "output port", "register, 200 worst", "register, all"]


def read_session(path):
    """{endpoint: slack in ps} from a report_checks -format end listing."""
    slacks = {}
    with open(path) as handle:
        for line in handle:
            match = END_LINE.match(line)
            if match:
                name, slack = match.group(1), float(match.group(4))
                slacks[name] = min(slack, slacks.get(name, slack))
    if not slacks:
        raise ValueError(f"{path} lists no endpoint")
    return slacks


def read_signoff(path, side):
    """{endpoint: (slack in ps, startpoint, endpoint is a port)} from the sign-off's sta.tsv."""
    found = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != side:
                continue
            if len(fields) != 7:
                raise ValueError(f"{path}: unparsed slack line: {line.strip()}")
            slack = float(fields[4]) * 1000.0
            end, start = fields[5], fields[6]
            if end not in found or slack < found[end][0]:
                found[end] = (slack, start, fields[3] == "1")
    if not found:
        raise ValueError(f"{path} has no {side} slack")
    return found


def classify(signoff, inputs):
    """Endpoint lists by path class, taken from the sign-off's worst path of each endpoint."""
    classes = {name: [] for name in CLASSES}
    registers = []
    for end, (slack, start, is_port) in signoff.items():
        start_port = "/" not in start
        if start == "rst_n":
            classes["reset to port" if is_port else "reset to register"].append(end)
        elif start_port and start in inputs:
            classes["input port"].append(end)
        elif is_port:
            classes["output port"].append(end)
        elif not start_port:
            registers.append(end)
    registers.sort(key=lambda end: signoff[end][0])
    classes["register, all"] = registers
    classes["register, 200 worst"] = registers[:200]
    return classes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--session", nargs=2, action="append", required=True, metavar=("NAME", "DIR"),
                        help="a timer's name and the folder of its endpoint listings")
    parser.add_argument("--signoff", required=True, help="the sign-off's timing folder of the mode")
    parser.add_argument("--limit", type=float, default=3.0, help="largest gap in ps that counts as agreeing")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = []
    worst_gap = {}
    for side, corner, check in (("max", "ss", "setup"), ("min", "ff", "hold")):
        signoff = read_signoff(f"{args.signoff}/{corner.upper()}/sta.tsv", side)
        inputs = {start for slack, start, port in signoff.values() if "/" not in start}
        classes = classify(signoff, inputs)
        lines.append(f"{check} at {corner.upper()}: {len(signoff)} endpoints in the sign-off")
        counts = [sum(1 for slack, start, port in signoff.values() if low <= slack < high)
                  for low, high in zip(BINS, BINS[1:])]
        lines.append("sign-off endpoints by slack: " + ", ".join(
            ("under 0 ps" if low < -1e8 else f"{low:g} to {high:g} ps" if high < 1e9 else f"{low:g} ps and over") + f" {count}"
            for (low, high), count in zip(zip(BINS, BINS[1:]), counts)))
        lines.append(f"{'class':22} {'timer':6} {'ends':>6} {'worst':>8} {'sign-off':>9} {'mean gap':>9} {'largest gap':>12}  at")
        for name, folder in args.session:
            session = read_session(f"{folder}/{name}_{side}_{corner}.txt")
            missing = [end for end in signoff if end not in session]
            if missing:
                raise ValueError(f"{name} has no {check} slack for {len(missing)} endpoints, such as {missing[0]}")
            for label in CLASSES:
                ends = classes[label]
                if not ends:
                    lines.append(f"{label:22} {name:6} {0:6}")
                    continue
                gaps = [(session[end] - signoff[end][0], end) for end in ends]
                largest = max(gaps, key=lambda gap: abs(gap[0]))
                worst_session = min(session[end] for end in ends)
                worst_signoff = min(signoff[end][0] for end in ends)
                mean = sum(gap for gap, end in gaps) / len(gaps)
                lines.append(f"{label:22} {name:6} {len(ends):6} {worst_session:8.1f} {worst_signoff:9.1f} "
                             f"{mean:+9.1f} {largest[0]:+12.1f}  {largest[1]}")
                key = (name, check, label)
                worst_gap[key] = abs(largest[0])
        lines.append("")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    for name, folder in args.session:
        over = [f"{check} {label} {gap:.1f} ps" for (timer, check, label), gap in worst_gap.items()
                if timer == name and gap > args.limit]
        verdict = "within" if not over else "NOT within"
        print(f"correlate: {name} {verdict} {args.limit:g} ps of the sign-off" + (f": {', '.join(over)}" if over else ""))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"correlate: FAIL {error}")
        sys.exit(1)
