#!/usr/bin/env python3
"""Layer by layer XOR of two GDS layouts."""

import argparse
import concurrent.futures
import multiprocessing
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LAYER_PROPERTIES = FLOW_HOME / "platforms" / "asap7" / "KLayout" / "asap7.lyp"
TECHNOLOGY = FLOW_HOME / "platforms" / "asap7" / "KLayout" / "asap7.lyt"
GDS_HEADER = b"\x00\x06\x00\x02"
GZIP_MAGIC = b"\x1f\x8b"

# Set in the parent before the workers fork, so that each worker shares both layouts
LAYOUTS = {}


class Failure(Exception):
    pass


class Parser(argparse.ArgumentParser):
    def error(self, message):
        self.print_usage(sys.stderr)
        print(f"gds_layers: FAIL {message}")
        sys.exit(1)


def layer_pair(text):
    match = re.fullmatch(r"(\d+)/(\d+)", text.strip())
    if not match:
        raise argparse.ArgumentTypeError(f"layer {text!r} is not LAYER/DATATYPE")
    return int(match.group(1)), int(match.group(2))


def layer_names():
    """Names by (layer, datatype) from the kit's layer properties, then its technology layer map."""
    names = {}
    if LAYER_PROPERTIES.is_file():
        for entry in ElementTree.parse(LAYER_PROPERTIES).getroot().iter("properties"):
            source = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", entry.findtext("source") or "")
            name = entry.findtext("name") or ""
            if source and name.strip():
                name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", name).strip()
                names.setdefault((int(source.group(1)), int(source.group(2))), name)
    if TECHNOLOGY.is_file():
        for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", TECHNOLOGY.read_text()):
            names.setdefault((int(layer), int(datatype)), name)
    return names


def read_layout(path):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"{path} not found")
    with open(path, "rb") as handle:
        start = handle.read(4)
    if not (start.startswith(GDS_HEADER) or start.startswith(GZIP_MAGIC)):
        raise Failure(f"{path} is not a GDS file")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise Failure(f"cannot read {path}: {error}".replace("\n", " "))
    return layout


def pick_top(layout, path, name):
    """The named top cell, else the only top cell."""
    tops = layout.top_cells()
    if not tops:
        raise Failure(f"{path} has no top cell")
    if name:
        top = layout.cell(name)
        if top is None or not top.is_top():
            raise Failure(f"{path} has no top cell {name}")
    elif len(tops) == 1:
        top = tops[0]
    else:
        listed = ", ".join(sorted(cell.name for cell in tops)[:5])
        raise Failure(f"{path} has {len(tops)} top cells ({listed}), so --top must name one")
    others = sorted(cell.name for cell in tops if cell.cell_index() != top.cell_index())
    if others:
        # Unplaced cells stay out of the top cell's masks, for example masters that a swap left unused
        print(f"gds_layers: {path} has {len(others)} other top cells, not compared: {', '.join(others[:10])}")
    return top


def layer_indexes(layout):
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        found[(info.layer, info.datatype)] = index
    return found


def has_shapes(side):
    layout, top, indexes = LAYOUTS[side]
    return any(not top.bbox_per_layer(index).empty() for index in indexes.values())


def texts_of(layout, top, index):
    """Flat labels as (string, x, y), so that repeated labels at one spot count once."""
    found = set()
    if index is None:
        return found
    iterator = top.begin_shapes_rec(index)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        found.add((text.string, text.x, text.y))
        iterator.next()
    return found


def compare_layer(pair):
    """XOR area, XOR polygon count and unmatched label count of one layer."""
    begin = time.time()
    regions = []
    texts = []
    store = db.DeepShapeStore()
    for side in ("start", "final"):
        layout, top, indexes = LAYOUTS[side]
        index = indexes.get(pair)
        regions.append(db.Region(top.begin_shapes_rec(index), store) if index is not None else db.Region())
        texts.append(texts_of(layout, top, index))
    difference = regions[0] ^ regions[1]
    area = difference.area()
    polygons = difference.count()
    labels = len(texts[0] ^ texts[1])
    return pair, area, polygons, labels, time.time() - begin


def run(args):
    begin = time.time()

    # Check both files before the long read
    for path in (args.start, args.final):
        if not Path(path).is_file():
            raise Failure(f"{path} not found")

    # Read both layouts
    print(f"gds_layers: reading start layout {args.start}", flush=True)
    layout = read_layout(args.start)
    top = pick_top(layout, args.start, args.top)
    LAYOUTS["start"] = (layout, top, layer_indexes(layout))

    # Take the final top cell by the start's name, else the only one
    # Masters that a swap leaves unused become further top cells, so the final may have several.
    print(f"gds_layers: reading final layout {args.final}", flush=True)
    layout = read_layout(args.final)
    name = args.top or top.name
    if not args.top and layout.cell(name) is None:
        name = None
    top = pick_top(layout, args.final, name)
    LAYOUTS["final"] = (layout, top, layer_indexes(layout))
    for side in ("start", "final"):
        layout, top, pairs = LAYOUTS[side]
        print(f"gds_layers: {side} top cell {top.name}, {layout.cells()} cells, "
              f"{len(pairs)} layers, dbu {layout.dbu:g} um", flush=True)
    start_layout = LAYOUTS["start"][0]
    final_layout = LAYOUTS["final"][0]
    if abs(start_layout.dbu - final_layout.dbu) > 1e-12:
        raise Failure(f"database units differ ({start_layout.dbu:g} and {final_layout.dbu:g} um)")
    pairs = sorted(set(LAYOUTS["start"][2]) | set(LAYOUTS["final"][2]))
    if not pairs or not (has_shapes("start") or has_shapes("final")):
        raise Failure("neither top cell has shapes on any layer, so nothing was compared")

    # XOR every layer
    # Each worker is a process with its own deep shape store. Deep mode keeps the cell
    # hierarchy, and one process per layer scales better than the store's own threads.
    names = layer_names()
    allowed = set(args.allowed)
    workers = max(1, min(args.threads, len(pairs)))
    print(f"gds_layers: comparing {len(pairs)} layers with {workers} workers", flush=True)
    results = {}

    def note(result):
        pair, area, polygons, labels, seconds = result
        results[pair] = result
        state = "same" if area == 0 and polygons == 0 and labels == 0 else "differs"
        print(f"gds_layers: {len(results)}/{len(pairs)} {pair[0]}/{pair[1]} "
              f"{names.get(pair, '')} {state} ({seconds:.1f} s)", flush=True)

    if workers == 1:
        for pair in pairs:
            note(compare_layer(pair))
    else:
        context = multiprocessing.get_context("fork")
        with concurrent.futures.ProcessPoolExecutor(workers, mp_context=context) as pool:
            for future in concurrent.futures.as_completed([pool.submit(compare_layer, pair) for pair in pairs]):
                note(future.result())

    # Write the report
    dbu = start_layout.dbu
    lines = [f"start {args.start} (top cell {LAYOUTS['start'][1].name})",
             f"final {args.final} (top cell {LAYOUTS['final'][1].name})",
             "allowed " + (", ".join(f"{layer}/{datatype}" for layer, datatype in sorted(allowed)) or "none"),
             f"{'layer':<9} {'name':<18} {'xor um2':>14} {'polygons':>9} {'labels':>7}  result"]
    refused = []
    allowed_differences = []
    for pair in pairs:
        _, area, polygons, labels, _ = results[pair]
        if area == 0 and polygons == 0 and labels == 0:
            verdict = "same"
        elif pair in allowed:
            verdict = "differs (allowed)"
            allowed_differences.append(pair)
        else:
            verdict = "differs (not allowed)"
            refused.append(pair)
        lines.append(f"{pair[0]:>3}/{pair[1]:<5} {names.get(pair, '-'):<18} {area * dbu * dbu:>14.6f} "
                     f"{polygons:>9} {labels:>7}  {verdict}")
    for pair in sorted(allowed - set(pairs)):
        lines.append(f"allowed layer {pair[0]}/{pair[1]} has no shapes in either layout")
    seconds = time.time() - begin
    if refused:
        listed = ", ".join(f"{layer}/{datatype} ({names.get((layer, datatype), 'unnamed')})"
                           for layer, datatype in refused)
        summary = (f"gds_layers: FAIL {len(refused)} of {len(pairs)} layers differ outside the allowed ones: "
                   f"{listed} ({seconds:.0f} s)")
    else:
        summary = (f"gds_layers: PASS {len(pairs)} layers compared, {len(allowed_differences)} differ "
                   f"on allowed layers only ({seconds:.0f} s)")
    lines.append(summary)
    write_report(args.out, lines)
    for line in lines[3:]:
        print(f"gds_layers: {line}" if not line.startswith("gds_layers:") else line)
    return 1 if refused else 0


def write_report(path, lines):
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = Parser(description=__doc__)
    parser.add_argument("--start", required=True, help="GDS of the released layout")
    parser.add_argument("--final", required=True, help="GDS of the changed layout")
    parser.add_argument("--allowed", nargs="*", type=layer_pair, default=[],
                        help="layers that may differ, as LAYER/DATATYPE")
    parser.add_argument("--out", required=True, help="report")
    parser.add_argument("--top", help="top cell of both layouts, if a file has more than one")
    parser.add_argument("--threads", type=int, default=4, help="worker processes")
    args = parser.parse_args()
    try:
        return run(args)
    except Failure as error:
        message = f"gds_layers: FAIL {error}"
    except Exception as error:
        message = f"gds_layers: FAIL {type(error).__name__}: {error}".replace("\n", " ")
    try:
        write_report(args.out, [message])
    except OSError:
        pass
    print(message)
    return 1


if __name__ == "__main__":
    sys.exit(main())
