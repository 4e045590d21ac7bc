#!/usr/bin/env python3
# Scan chain description

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import parse_netlist, trace_chains  # noqa: E402

GENERATOR = "scripts/scan_description.py (make views)"


def say(message):
    print(f"scan_description: {message}", flush=True)


def describe(chains, enable, design):
    """Write the chains as JSON, one flop a line so that a change reads as a short diff."""
    lines = [f"{{\"generator\": {json.dumps(GENERATOR)},",
             f" \"design\": {json.dumps(design)},",
             f" \"scan_enable\": {json.dumps(enable)},",
             " \"shift_enable_value\": 1,",
             " \"flop_output\": \"QN\",",
             " \"chains\": ["]
    for number, (chain, flops, parity) in enumerate(chains):
        head = {"chain": chain, "scan_in": f"scan_in[{chain}]", "scan_out": f"scan_out[{chain}]",
                "length": len(flops), "inverting": bool(parity)}
        lines.append(f"  {json.dumps(head)[:-1]},")
        lines.append("   \"flops\": [")
        lines += [f"    {json.dumps(flop)}{',' if index < len(flops) - 1 else ''}" for index, flop in enumerate(flops)]
        lines.append(f"   ]}}{',' if number < len(chains) - 1 else ''}")
    lines += [" ]", "}"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Describe the scan chains of a netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--enable", required=True, help="scan enable port")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Trace the chains
    if not Path(args.netlist).is_file():
        say(f"FAIL: no netlist {args.netlist}")
        sys.exit(1)
    say(f"reading {args.netlist}")
    try:
        instances, aliases = parse_netlist(args.netlist)
        chains, unchained = trace_chains(instances, aliases, args.chains)
    except RuntimeError as error:
        say(f"FAIL: {error}")
        sys.exit(1)
    if unchained:
        say(f"FAIL: {len(unchained)} scan flops are on no chain, such as {sorted(unchained)[0]}")
        sys.exit(1)
    design = re.search(r"^\s*module\s+(\w+)", Path(args.netlist).read_text(), re.M).group(1)

    # Write the description
    text = describe(chains, args.enable, design)
    if json.loads(text)["chains"][-1]["length"] != len(chains[-1][1]):
        say("FAIL: the description does not read back")
        sys.exit(1)
    Path(args.out).write_text(text)
    for chain, flops, parity in chains:
        say(f"chain {chain}: {len(flops)} flops, {'inverting' if parity else 'not inverting'}")
    say(f"wrote {args.out}")


if __name__ == "__main__":
    main()
