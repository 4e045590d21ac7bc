#!/usr/bin/env python3
"""IR drop under shifted chip supply stripes."""

import argparse
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor


def read_straps(def_path, layer):
    """Return {net: [(x, y_low, y_high)]} for the upright stripes of layer, in um."""
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    block = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not block:
        sys.exit(f"ir_offsets: no SPECIALNETS in {def_path}")
    straps = {}
    for entry in block.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)", entry)
        if not head:
            continue
        net = head.group(1)
        pattern = rf"(?:ROUTED|NEW)\s+{layer}\s+\d+\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)"
        for x1, y1, x2, y2 in re.findall(pattern, entry):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            if x1 != x2:
                continue
            low, high = sorted((int(y1), int(y2)))
            straps.setdefault(net, []).append((int(x1) / units, low / units, high / units))
    return straps


def feed_points(straps, layer, first_row, pitch, offset):
    """Crossings of each strap with the chip's rows at first_row + offset + k * pitch."""
    points = []
    for x, low, high in sorted(straps):
        row = (first_row + offset) % pitch
        while row <= high:
            if row >= low:
                points.append([layer, round(x, 3), round(row, 3)])
            row += pitch
    return sorted(points, key=lambda p: (p[2], p[1]))


def sources_toml(net, points):
    cells = [f'["{layer}", {x:.3f}, {y:.1f}]' for layer, x, y in points]
    lines = [f"sources.{net} = ["]
    for start in range(0, len(cells), 5):
        lines.append("    " + ", ".join(cells[start:start + 5]) + ",")
    lines.append("]")
    return "\n".join(lines)


def with_sources(config_text, blocks):
    for net, block in blocks.items():
        pattern = rf"^sources\.{net} = \[.*?^\]"
        if not re.search(pattern, config_text, re.S | re.M):
            sys.exit(f"ir_offsets: the configuration has no sources.{net} list")
        config_text = re.sub(pattern, lambda _: block, config_text, flags=re.S | re.M)
    return config_text


def drop_by_net(report_path):
    report = json.load(open(report_path))
    check = report["checks"].get("ir")
    if not check:
        sys.exit(f"ir_offsets: {report_path} has no ir check")
    drops = {}
    for item in check.get("items", []):
        net = re.fullmatch(r"drop/(\S+)", item.get("name", ""))
        value = re.match(r"\s*([0-9.]+) %.*? at (\S+) \(([-0-9.]+), ([-0-9.]+)\)", item.get("text", ""))
        if not net or not value:
            sys.exit(f"ir_offsets: unparsed ir item in {report_path}: {item}")
        drops[net.group(1)] = (float(value.group(1)), value.group(2), (float(value.group(3)), float(value.group(4))))
    if set(drops) != {"VDD", "VSS"}:
        sys.exit(f"ir_offsets: could not read both nets from {report_path}: {check.get('items')}")
    return check["status"], drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", default="signoff/currant_msu.toml")
    parser.add_argument("--sources", default="signoff/currant_msu.release.toml",
                        help="the file, included by the configuration, that holds the feed points")
    parser.add_argument("--layer", default="M7")
    parser.add_argument("--pitch", type=float, default=40.0)
    parser.add_argument("--vdd-row", type=float, default=20.0)
    parser.add_argument("--vss-row", type=float, default=40.0)
    parser.add_argument("--offsets", default="0,10,20,30")
    parser.add_argument("--out", default="build/ir_offsets")
    parser.add_argument("--flow", help="layout folder, passed to the sign-off as the variable flow")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--limit", type=float, default=3.0)
    parser.add_argument("--reuse", action="store_true", help="read the reports of an earlier run, run nothing")
    parser.add_argument("--write-offset", type=float,
                        help="rewrite the configuration's sources for this offset and run nothing")
    args = parser.parse_args()

    straps = read_straps(args.def_path, args.layer)
    for net in ("VDD", "VSS"):
        if not straps.get(net):
            sys.exit(f"ir_offsets: no upright {args.layer} stripes of {net} in {args.def_path}")
    base = open(args.config).read()
    sources_text = open(args.sources).read()
    if f'"{args.sources}"' not in base:
        sys.exit(f"ir_offsets: {args.config} does not include {args.sources}")

    def blocks(offset):
        return {
            "VDD": sources_toml("VDD", feed_points(straps["VDD"], args.layer, args.vdd_row, args.pitch, offset)),
            "VSS": sources_toml("VSS", feed_points(straps["VSS"], args.layer, args.vss_row, args.pitch, offset)),
        }

    if args.write_offset is not None:
        open(args.sources, "w").write(with_sources(sources_text, blocks(args.write_offset)))
        print(f"ir_offsets: wrote the feed at offset {args.write_offset:g} um into {args.sources}")
        return 0

    os.makedirs(args.out, exist_ok=True)
    offsets = [float(o) for o in args.offsets.split(",")]

    def run(offset):
        tag = f"offset_{offset:04.1f}".replace(".", "p")
        config = os.path.join(args.out, tag + ".toml")
        sources = os.path.join(args.out, tag + "_sources.toml")
        open(sources, "w").write(with_sources(sources_text, blocks(offset)))
        text = base.replace(f'"{args.sources}"', f'"{sources}"')
        name = f'name = "currant_msu_ir_{tag}"'
        if re.search(r"^name\s*=", text, re.M):
            text = re.sub(r"^name\s*=.*$", name, text, count=1, flags=re.M)
        else:
            text = name + "\n" + text
        open(config, "w").write(text)
        out = os.path.join(args.out, tag)
        report = os.path.join(out, "report.json")
        if args.reuse:
            if not os.path.exists(report):
                sys.exit(f"ir_offsets: --reuse, but {report} is missing")
            return offset, drop_by_net(report)
        print(f"ir_offsets: offset {offset:g} um, running the ir check into {out}", flush=True)
        with open(out + ".log", "w") as log:
            command = ["signoff", "run", config, "--only", "ir", "--out", out]
            if args.flow:
                command += ["-D", f"flow={args.flow}"]
            subprocess.run(command,
                           stdout=log, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL)
        report = os.path.join(out, "report.json")
        if not os.path.exists(report):
            sys.exit(f"ir_offsets: offset {offset:g} wrote no report, see {out}.log")
        return offset, drop_by_net(report)

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(run, offsets))

    failed = False
    worst = None
    lines = [f"{'offset_um':>9}  {'VDD_pct':>7}  {'VSS_pct':>7}  check  worst VDD point"]
    for offset, (status, drops) in results:
        where = f"{drops['VDD'][1]} {drops['VDD'][2]}"
        lines.append(f"{offset:9.1f}  {drops['VDD'][0]:7.2f}  {drops['VSS'][0]:7.2f}  {status:5}  {where}")
        top = max(drops["VDD"][0], drops["VSS"][0])
        if worst is None or top > worst[1]:
            worst = (offset, top)
        if status != "pass" or top > args.limit:
            failed = True
    lines.append(f"ir_offsets: worst drop {worst[1]:.2f}% at offset {worst[0]:g} um")
    lines.append("ir_offsets: " + ("FAIL" if failed else "PASS"))
    print("\n".join(lines))
    open(os.path.join(args.out, "summary.txt"), "w").write("\n".join(lines) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
