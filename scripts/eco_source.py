#!/usr/bin/env python3
"""Patched copy of the sources for an ECO revision."""

import argparse
import json
import pathlib
import shutil
import subprocess
import sys

COPIED = ["rtl", "tb", "model", "design.json"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patch", required=True, action="append",
                        help="patch against the repository root (patch -p1), applied in the order given")
    parser.add_argument("--out", required=True, help="folder of the copy, below the repository root")
    parser.add_argument("--period-ns", type=float, help="clock period of a faster grade, into the design description")
    parser.add_argument("--sdc", help="function-mode constraints of that grade, into the design description")
    args = parser.parse_args()
    root = pathlib.Path.cwd()
    out = pathlib.Path(args.out)

    # Copy the frozen sources
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for name in COPIED:
        source = root / name
        if source.is_dir():
            shutil.copytree(source, out / name, ignore=shutil.ignore_patterns("__pycache__"))
        else:
            shutil.copy2(source, out / name)
    print(f"eco_source: copied {', '.join(COPIED)} into {out}")

    # Apply the patches
    for patch in args.patch:
        result = subprocess.run(["patch", "-p1", "--no-backup-if-mismatch", "-d", str(out), "-i", str(root / patch)],
                                capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0:
            print(result.stderr, end="")
            print(f"eco_source: FAIL {patch} does not apply")
            return 1

    # Point the file list and the design description at the copy
    prefix = out.as_posix() + "/"
    for listing in sorted((out / "rtl").glob("*.f")) + sorted((out / "tb").glob("*.f")):
        lines = listing.read_text().splitlines()
        listing.write_text("".join(prefix + line + "\n" if line.startswith(("rtl/", "tb/")) else line + "\n"
                                   for line in lines))
    design = json.loads((root / "design.json").read_text())
    design["files"] = [prefix + name for name in design["files"]]
    design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]
    design["model"] = prefix + design["model"]
    if args.period_ns:
        for clock in design["clocks"]:
            clock["period_ns"] = args.period_ns
            clock["target_ns"] = args.period_ns
    if args.sdc:
        design["flow"]["sdc"] = [args.sdc]
    (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco_source: the file lists and {out}/design.json point at the copy")
    return 0


if __name__ == "__main__":
    sys.exit(main())
