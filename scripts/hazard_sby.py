#!/usr/bin/env python3
"""Write the job file of the mutant 108 hazard proof (make mutant-hazard).

The job reads the unit's RTL from ROOT, the formal harness from tb/formal, and proves or
covers the properties of tb/formal/mutant108_check.v in SymbiYosys. The model is the unit
with the units below made free, and with the signals below cut, so that the proof is about
the block slots, the neighbor's ownership and the sequencer's slot order alone.

Every free output and every cut turns a signal into an unconstrained input, which can only
add behaviors. A property that holds on this model therefore holds on the unit itself; a
failure can be spurious and is read from its trace.
"""

import argparse
from pathlib import Path

# Units whose outputs are left free: the datapath, which the slots and the ownership do not
# depend on except through the free signals they drive, and the RAM models.
BLACKBOXES = [
    "msu_pixel_buffer",
    "msu_predictor",
    "msu_masks",
    "msu_lane",
    "msu_rank",
    "fakeram_256x128",
    "fakeram7_128x64",
    "fakeram7_256x256",
]

# Signals cut to free inputs. Each only drives the timing of a handshake that the proof keeps:
# when the neighbor reports its groups and the awaited record in (ready_next keeps own_q and
# release), when a pass or the wedge passes end (block_end stays in SEQ_WEDGE), when the
# previous block's scoring frees a start, and when mask data may be taken or ends.
CUTS = [
    "dut.u_neighbor.group_done_d",
    "dut.u_neighbor.record_valid_d",
    "dut.u_neighbor.record_d",
    "dut.u_sequencer.pass_end",
    "dut.u_sequencer.wedge_pass_q",
    "dut.u_sequencer.start_pending_q",
    "dut.u_decoder.outstanding_q",
    "dut.u_decoder.mask_words_q",
]

HARNESS = ["tb/formal/icg_model.sv", "tb/formal/mutant108_hazard.sv"]
CHECK = "tb/formal/mutant108_check.v"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--root", required=True, help="folder that holds rtl/ of the unit")
    parser.add_argument("--mode", choices=["prove", "cover"], required=True)
    parser.add_argument("--timeout", type=int, default=600, help="seconds before the job fails")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    project = Path(__file__).resolve().parent.parent
    root = Path(args.root).resolve()
    rtl = []
    for listing in ("rtl/files.f", "rtl/models.f"):
        for line in (project / listing).read_text().split():
            rtl.append(root / line)
    for path in rtl:
        if not path.is_file():
            parser.error(f"missing RTL file {path}")
    harness = [project / name for name in HARNESS]
    check = project / CHECK

    blackboxes = " ".join(f"--blackboxed-module {name}" for name in BLACKBOXES)
    sources = " ".join(path.name for path in rtl + harness)
    cuts = " ".join(f"mutant108_hazard/w:{name}" for name in CUTS)
    cells = " ".join(f"t:{name}" for name in BLACKBOXES)
    define = " -DCOVER" if args.mode == "cover" else ""
    engine = "abc pdr" if args.mode == "prove" else "smtbmc"
    depth = "depth 40\n" if args.mode == "cover" else ""

    text = f"""# Written by scripts/hazard_sby.py (make mutant-hazard); mode {args.mode}, RTL from {root}
[options]
mode {args.mode}
{depth}multiclock on
timeout {args.timeout}

[engines]
{engine}

[script]
read_slang --ignore-assertions {blackboxes} {sources} --top mutant108_hazard
read_verilog -formal{define} {check.name}
hierarchy -top mutant108_check
delete {cells}
proc
cutpoint {cuts}
setundef -undriven -anyseq
prep -top mutant108_check

[files]
"""
    text += "".join(f"{path}\n" for path in rtl + harness + [check])
    Path(args.out).write_text(text)


if __name__ == "__main__":
    main()
