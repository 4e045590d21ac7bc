Run 17: the flow's timing against the sign-off's on the fast grade
===================================================================

The fast grade's layout (release 1.2, ``build/fast/6_final.def``, sha256 ``aa6e566b...``) was
timed endpoint by endpoint in function mode, setup at SS and hold at FF, by three timers:

* the sign-off, whose ``timing/func/SS/sta.tsv`` and ``timing/func/FF/sta.tsv`` list the worst
  slack and start point of every endpoint;
* the flow, as its final report reads the layout: the place-and-route tool with SS, FF and TT
  loaded, the constraints read before its own extraction (``TIMER=flow`` in
  ``scripts/endpoint_slacks.tcl``);
* the session of the leakage recovery stage, ``flow/recovery_session.tcl``, in OpenROAD on the
  DEF, its own extraction with the platform's via resistances, and the specification's
  constraints read between two reads of the SPEF (``TIMER=stage``), once with SS and FF loaded
  together and once with one corner a session, as the sign-off has it.

Each endpoint is put in a class by the sign-off's start point of its worst path.
``make recovery-correlation FLOW_DIR=build/fast`` reruns the comparison, and
``scripts/correlate.py`` writes the table below (gap is the timer's slack less the sign-off's,
in ps; negative reads worse than the sign-off). The stage rows are those of one session with SS
and FF together (``scripts/endpoint_slacks.tcl`` with ``TIMING_CORNERS='ss ff'``).
``make recovery-correlation`` runs the stage one corner a session, and there every class agrees
with the sign-off to 0.0 ps, setup and hold.

.. code-block:: text

   setup at SS: 24193 endpoints in the sign-off
   class                  timer    ends    worst  sign-off  mean gap  largest gap
   reset to port          flow        5    -27.8       8.2     -36.4        -37.3
   reset to register      flow        1    425.9     437.5     -11.6        -11.6
   input port             flow      626     31.3      44.2     -13.8        -23.0
   output port            flow       72     79.8     102.2     -20.8        -24.9
   register, 200 worst    flow      200      5.4      11.3      -7.0        -16.4
   register, all          flow    23489      5.4      11.3      -5.8        -29.6
   reset to port          stage       5      8.2       8.2      +0.0         +0.0
   reset to register      stage       1    438.7     437.5      +1.2         +1.2
   input port             stage     626     45.4      44.2      +1.2         +1.2
   output port            stage      72    101.0     102.2      -1.2         -1.2
   register, 200 worst    stage     200     11.3      11.3      +0.0         +0.0
   register, all          stage   23489     11.3      11.3      +0.0         +0.0

   hold at FF: 24193 endpoints in the sign-off
   reset to port          flow        4     10.7      32.4     -22.4        -23.1
   reset to register      flow        1     38.3      28.2     +10.1        +10.1
   input port             flow      505     18.0       8.4      +8.2        +12.8
   output port            flow       73     28.4      56.1     -27.3        -29.9
   register, 200 worst    flow      200     10.3      10.2      +0.5         +1.6
   register, all          flow    23610     10.3      10.2      -0.2        -12.6
   reset to port          stage       4     32.4      32.4      -0.0         -0.0
   reset to register      stage       1     27.2      28.2      -1.1         -1.1
   input port             stage     505      7.4       8.4      -1.1         -1.1
   output port            stage      73     57.1      56.1      +1.1         +1.1
   register, 200 worst    stage     200     10.2      10.2      -0.0         -0.0
   register, all          stage   23610     10.2      10.2      +0.0         +9.0

Causes of the flow's gaps
-------------------------

The worst path of each class was reported by both the flow and the stage, and the stage's
reports of ``rst_n`` to ``src_ready`` and of the worst register path were set against the
sign-off's ``setup.rpt``, which they equal to 0.1 ps.

Reset to port (``rst_n`` to ``src_ready``, -26.0 against +8.2 ps). The data delays agree within
1 ps (143.8 against 144.8 ps). The flow takes the budgets' reference register
``u_rank.res_data_q[45]``, chosen on unextracted arrivals with three corners loaded, and times
its clock path late for the launch (246.8 ps) and early for the capture (211.6 ps), with no
reconvergence credit although both edges pass the same pin. The sign-off takes
``u_rank.record_q[0][69]``, chosen on extracted arrivals at SS alone, and counts its arrival
once, 249.0 ps, for both edges. The 35.2 ps between the late and early reference is the gap.
With the sign-off's own SPEF the flow still read -27.7 ps, so the cause is the timer, not the
extraction.

Input ports (worst ``inter_valid`` in the flow, ``wb_valid`` in the sign-off). The flow's
reference register ``u_lane0.blend_q[1][0]`` arrives 258.2 ps late at SS, where the sign-off's
``u_decoder.slot_rates[201]`` arrives at 247.7 ps, so every input path launches 10.5 ps later
in the flow. The flow's extraction adds the rest (below). At FF the same choice makes the
flow's input hold 10 ps better than the sign-off's (140.4 against 130.6 ps at the reference).

Output ports (``u_masks.pin2_word_q[197]`` to ``scan_out[5]``, 79.8 against 101.0 ps). The
capture counts from the reference register's early arrival in the flow (221.2 ps, with 7.2 ps of
reconvergence credit) and from its single arrival in the sign-off (247.7 ps).

Registers (``u_neighbor.owner_dc_use[6]`` to ``u_neighbor.dc_part_q[75]``, 5.4 against 11.3 ps).
The clock paths, the reconvergence credit (12.5 and 12.6 ps) and the setup time agree; the data
path is 5.5 ps longer in the flow, spread over its 20 cells. The flow's SPEF of this layout has
12% more wire capacitance (mean ratio 1.120 over 83,702 nets, 90.3 against 82.1 pF in all) and
2% less resistance than the sign-off's, from the same rules file. With the sign-off's SPEF
read into the flow's timer, the path reads 11.3 ps, as in the sign-off.

What stands in
--------------

The place-and-route tool's timer can't read the port paths as the sign-off does, and its
extraction differs, so the leakage recovery times and decides in OpenROAD, which the sign-off
also uses. Its extraction of the DEF with the platform's via resistances gave a SPEF equal to
the sign-off's byte for byte but for the date line. The place-and-route tool then applies the
stage's swaps to its own database and writes the layout, so the earlier stages and the three
released layouts are unchanged.

With one corner loaded, the stage reads every endpoint as the sign-off does, setup at SS and
hold at FF, so the swaps are chosen in a session of SS alone and the rounds that check the
swapped layout run one session a corner (run 18). Two gaps appear when SS and FF are loaded
together:

* Port paths read 1.1 to 1.2 ps apart, because the budgets' reference register is the one
  nearest the mean at both corners, not at each alone. Input setup reads 1.2 ps better than
  the sign-off, so the input floor carries 1.3 ps on top. Output and reset setup read 1.2 ps
  worse, which only adds margin.
* Hold at FF agrees within 1.1 ps at every endpoint under 60 ps of hold (20,997 endpoints).
  Above that, up to 9.0 ps apart (``u_neighbor.dc_part_q[79]``, 67.7 ps in the sign-off),
  because the FF library's XOR and XNOR cells have timing groups that the SS cells they are
  linked to lack (STA-1111), so the session passes those arcs by. No floor is near these
  endpoints.

The stage's floors in ``flow/recovery.mk`` follow from this run: 5 ps plus 0.1 ps for register,
reset and output paths, 5 plus 1.3 plus the grade's 6.2 ps clock lead for input paths, and 6 plus
0.1 ps for hold at FF.
