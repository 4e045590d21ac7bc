Currant-MSU release notes
=========================

Release 1.0
-----------

Release 1.0 is the first Currant-MSU hard macro for chip integration. It is built from
commit ``9d77efb`` and signed off by run 09 in ``runs/``: in a clean checkout the layout, the
views and the project's own checks were rebuilt and passed, and the sign-off run under
``--release`` gave SIGNOFF PASS.

It contains:

- the RTL, frozen at commit ``1711451``, with eight blend lanes and eight SRAM macros;
- the layout on ASAP7 at 1.0 GHz, 248.670 x 165.780 um, with full scan in eight chains,
  clock gates on every event-loaded register group and 1,054 spare cells;
- the hand-off views: GDS, DEF, abstract LEF, timing models of function mode at SS, TT
  and FF, netlist, SPEF, self-contained SDCs of both modes and the scan description, as
  the integration notes list them;
- the hand-off test, which times two instances on the views in a small top.

Known limits
------------

- The kit gives the fakeram macros a typical timing view only. Every path through a RAM
  is timed on that view with a 10% derate, so its slack is an estimate.
- The drop of 2.87% (limit 3%) assumes the chip's M8 stripes every 40 um, one ``VDD``
  and one ``VSS`` 20 um apart, at any offset. A sparser chip grid needs the drop computed
  again.
- The sign-off's ``rtl`` check proves every register next state but those of the lane
  blend registers (``u_lane*.blend_q``, about 1,280 compare points), which it checks on
  20,000 random cycles instead, as its note says.
- One mutant of the sign-off's default draw survives: a block command taken into slot 1
  also writes its ``have_left`` bit into slot 0 of the decoder. It is argued to change no
  output, and ``make mutant-proof`` tries to prove that, but the proof ends undecided.
- Hold slack at FF is the smallest margin of the block (see the targets table in the
  README). Flat timing at the chip typically costs a block 4 to 6 ps of hold.
- The RAMs are empty cells in the GDS, because the kit has no layout for them.

Rebuilding
----------

Clone the repository, make ``build/`` a link to a roomy folder, and run::

    make signoff THREADS=4 SIGNOFF_ARGS=--release

The flow is deterministic at a fixed thread count: the DEF comes out byte for byte with
the sha256 in run 09, and the GDS differs only in the dates that its library and cell
records carry. ``make ir-offsets`` repeats the drop at the six
feed offsets (about 30 minutes), and ``make handoff-test`` repeats the test of the
committed views in under a minute.
