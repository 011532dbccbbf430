Release 1.2: spare cells, development builds
============================================

These builds ran the stages of ``spares/`` on the final database of release 1.1 from run eco1-clean, at 8
threads, while the stages were written. The first ran in the project's build folder and the second in a copy
of it with its own ``build/spares``. Their figures come from the stages' logs, the flow's timing at the fix
stage (release 1.1's per-layer estimates on the stage's own extraction) and partial sign-offs
(``signoff run signoff/eufaula_doa-spares.toml --only ...``). Run spares-clean gives the sign-off figures.

First build
-----------

The edit stage planned 72 clusters on its 12 x 6 grid, every cell within 22.0 um of a centre, and added 1,688
cells: 112 half clusters (1,120 gates), 120 registers, 120 scan input buffers and 328 tie cells. Legalization
moved the spares by 4.8 um at most and 0.61 um on average, and no cell of release 1.1. The first planning had
stopped on the cell at 5.0, 129.0 um, in the 5 um strip west of ``snap0``, because free bins of 4 um counted
from the origin and kept 2 um from the memories found no bin in that strip or in the channels between
memories. Bins of 2 um, counted from the core's corner and kept 0.5 um from the memories, cover every channel.

Routing stopped once on a scan input of an untouched register::

    [ERROR DRT-1231] Pin u_covariance.current\[217\]$_DFFE_PP_/SI does not have access point

and the second attempt, with that pin's net routed anew, converged. 137 scan enable nets lost their wires
under the narrower rule (a pin within 10 um of a changed net's global route), against all 212 in ECO 1.

The sign-off of this build failed, and every failure had one of three causes:

.. list-table::
   :header-rows: 1

   * - Sign-off lines
     - Cause
     - Fix
   * - grid: 3376 supply pins are on no net of their kind
     - The spares were made dont_touch before ``global_connect``, which then left all 1,688 unconnected
     - Supplies are connected before the spares become dont_touch
   * - rtl, structure, crossings, equiv, frozen, gatesim, power, ir: ``Cannot add cell `\spare_c00_tie_0'
       because a signal with the same name was already created``; parasitics: 328 tie nets without parasitics
     - Each tie net had its tie cell's name, which the Verilog netlist cannot hold
     - Tie nets are named ``<tie cell>_out``
   * - slack: hold at FF -0.3 ps in both modes, ``spare_c58_flop_0/QN`` to ``u_cordic.last_y[0]$_DFF_P_/SI``
     - The spare took the leaf of the register before it, clocked 31 ps ahead of the next register, and its
       output drives only that scan input
     - A spare takes the leaf of the register after it, so the old link's skew falls on the buffered scan input

DRC, LVS, routing, placement, electrical, timing apart from that hold path, and corners passed on this build.

Second build
------------

With those fixes the edit, pin access and routing repeated the first build's figures (DRT-1231 on the same
pin, then convergence in 14 passes, 18.6 GB at peak, 16 minutes). 872 nets had changed pins: 328 tie nets,
the 240 new nets of the registers and their scan buffers, and the chain, scan enable and leaf nets that gained
or lost a pin. The fix stage found no slew to mend and gave setup +2.2 ps at SS and hold +3.4 ps at FF (flow
timing, func mode).

Every spare register took a gated leaf (cordic 20, jacobi 20, scan 18, lane 14, lag gather 13, covariance 12,
matrix build 8, ingest 6, result 5, source select 4), with at most 33 ps of slew at SS on the leaf.

``signoff run --only frozen,equiv,structure,parasitics,grid`` then passed structure, equiv, grid and
parasitics, and failed frozen on ``logic``::

    120 changes: _193321_ (its logic differs from spare_c22_flop_0.QN on), _193355_ (its logic differs from
    spare_c22_flop_1.QN on), g_lane[0].u_lane.product_carry_q[93] (its logic differs from spare_c62_flop_0.QN
    on), ... and 115 more

These are the registers that follow a spare in their chains, whose scan input now comes from the spare. The
functional comparison holds ``scan_en`` low, where that input is not read. ``[frozen].except`` lists the 120
registers with that reason, and ``--only frozen`` then passed 8 of 8.

Spare map
---------

``make spare-map`` on the second build gave SPARE MAP PASS, with the largest distances from any cell to the
nearest spare of a kind between 21.2 um (NAND2) and 22.4 um (NOR2). With one cluster left out of the map
(``--drop-cluster``), each of the 72 was tried: the check failed for 21 of them, those at the core's edges
and corners, up to 43.4 um for cluster 71 in the north-east corner, and passed for the 51 inside, whose
neighbours cover their cells. With the four clusters 20, 21, 26 and 27 left out, it failed at 36.3 to 37.6 um
for every kind. ``make spare-map-case`` fails the check on ``tests/cases/spare_map`` as it must.

Not run on the development builds: the full sign-off of the second build, its own checks (clock report, scan
shift, four-state, SLVT, utilization, slices) and power. Run spares-clean runs them all.

Trunk builds
------------

Run spares-clean failed its sign-off on one marker: M6 spacing between ``_087317_``, an old net that the router
laid again, and the H-tree net ``clock_h2_0_out``. The trunk wire is 0.096 um wide (the rule ``clock_trunk``),
the net's wire lay 0.064 um from it, and the layers' spacing table asks 0.072 um beside a wire wider than
0.033 um. These builds ran the spares route and the stages after it again in a copy of that run's build folder
(releases 1.0 and 1.1, and the spares' edit and pin access stages, as built there), each route given the pin of
the first attempt's DRT-1231 from the start, at 8 threads.

*Rule spacing* (commit 3cacd33). The rule's spacing on M6 and M7 was 0.064 um, twice the layers' minimum, below
the table's 0.072 for its width; the route stage raised it to 0.072 before routing. The route converged in the
same 14 passes with the same violation counts as spares-clean's (8,246 after the first, 1 from the eighth to the
thirteenth), 16 minutes, 18.7 GB, and ``_087317_`` came out with the same wire, byte for byte in the DEF. The
router's own check (``drt::check_drc``) in a box of 4 x 3 um around the marker found nothing on that database;
on the same database with the ten rule nets' M6 and M7 wires read back with a RECT at the rule's width, as the
sign-off's routing check reads them, it found the marker, at the sign-off's place::

    violation type: Metal Spacing
        srcs: net:_087317_ net:clock_h2_0_out
        bbox = (56.3410, 33.4080) - (56.7480, 33.4720) on Layer M6

So the router reads a rule net's wire from the database narrower than the rule and holds the trunk to the
layer's spacing for a narrow wire; the rule's spacing does not enter. The raise was taken out again. Writing the
rule nets to DEF, reading them back with the RECTs and back again without them gave the same wires as release
1.1's final DEF for all ten nets.

*RECTs* (commit 1a02d33). The stage gives the trunk's wires RECTs at the rule's width for the route, compares
the rule nets after it and reads their wires back as they were (``spares/trunk_def.py``). The route converged
in 14 passes (8,237 violations after the first), but the stage stopped on its compare: the router had laid
``clock_trunk_1_out`` and ``clock_trunk_2_out`` again with the same paths and RECTs, and wrote the RECTs with
the mark TAPER, which the compare counted as a change.

*RECTs, TAPER not compared* (commit 05c79ef). The compare leaves out a RECT's TAPER mark, whose size is drawn.
The route converged in 14 passes (8,237, 1,799, 1,396, 242, 35, 15, 15, then 1 until the thirteenth and 0),
18 minutes beside other runs, 18.9 GB at peak; the compare passed and the rule nets were read back with their
old wires. ``drt::check_drc`` with the RECTs in the same box found no marker.

``make`` then built the extraction, fix, finish and GDS stages on that route. The fix stage found no slew to
mend (flow timing: setup +2.5 ps at SS, hold +3.4 ps at FF, func), the ten rule nets have the same wires in the
final DEF as in release 1.1's, and ``_087317_`` has a wire other than both spares-clean's and release 1.1's.
``signoff run signoff/eufaula_doa-spares.toml --only routing`` on this build found no marker; it failed only on
the pending row of spares-clean's marker, which had nothing left under it::

    FAIL  routing      6 of 7 items passed, 476 s
            fail pending/rules/Metal_Spacing/M6: nothing fails under the pending row eufaula_doa-spares:routing:rules/Metal_Spacing/M6: remove the row

The row was removed (commit c7594fb).
