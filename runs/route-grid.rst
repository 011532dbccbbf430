New grid, fitted estimates and the repair on the routed database
================================================================

This run took the frozen RTL (0af251d) from the synthesis netlist of run route-tracks through every later stage
again, with the grid of runs/grid-stacks, a tie cell beside every tie load, wire estimates fitted to
extraction, twin tap buffers on crowded taps, and the new repair stage on the routed database. Placement, the
tree, global route and the flavour swaps used 8 threads, detailed routing, the repair on the routed database and
the second detailed route 14. The stages are those of commit bfb0398.

.. image:: route-grid.png
   :width: 600

The picture shows M3 to M7 of the final GDS (``make final-image``).

Cause and fix
-------------

Tie cells. Synthesis left one TIEHIx1 for 268 pins across the die (1.203 ns of slew in route-tracks) and one
TIELOx1 for 12. The placement repair now gives each load its own tie cell (267 and 12 added).

Estimates. ``scripts/rc_correlation.tcl`` compared the estimates of the flow with the sign-off's extraction of
route-tracks on the same nets. The platform's per-layer values put wire capacitance 4 to 20% low (M7 20%), and
M2's resistance 50% high. The values fitted over 45,891 signal nets now stand in ``set_parasitics``:

.. list-table:: Estimate minus extraction on the extraction's 50 worst endpoints, route-tracks, mean in ps
   :header-rows: 1

   * - Estimate
     - Platform values
     - Fitted values
   * - Placement
     - +81.9
     - +16.4
   * - Global route
     - +59.4
     - +52.7

The global-route estimate keeps its gap, because those paths run on nets routed well beyond their guides (the
worst path's five nets carry 2 to 25% more capacitance than their guides give), which no per-layer value
carries. Global-route repair therefore aims at 20 ps.

Clock tree. Tap 6's BUFx16f drove 18 gate copies and a free-clock buffer (46 to 60 fF), so its gate pins read
64.1 ps at SS once routed. Tap nets with more than 12 loads, or more than 200 um of reach, are now split onto
twin buffers at the tap (10 twins in this run).

Placement trial, not kept. With the matrix build fenced into its region as well, so that its lag select and
operand factor stand together, placement ended at +5.6 ps with 235 um² more cell area, against +15.3 ps without
the fence, and the matrix build's path no longer led the list. The fence was left out.

Repair on the routed database. Three ways of routing only the changed nets failed: on route-tracks, detailed
routing stopped on an untouched neighbour's pin (DRT-1231); here, incremental global routing stopped inside the
setup repair (GRT-0703, also with pin swaps turned off and with global routing opened after the estimate), and
after a global route of the changed nets alone, detailed routing broke the connectivity of 13,108 nets (twice,
once with every net routed globally and once with the changed nets marked by hand). The repair stage therefore
removes every signal wire after its repair and the block is routed again from a new global route. Repair on the
extracted wires reached +15.0 ps, but routed again the block read -55.4 ps at SS, on other paths (the worst
into a register file's write data). Routing moves these paths by 50 to 70 ps, which no repair before routing
can foresee.

Flavour swaps. A cell swapped for another flavour of its size keeps its outline and pins, so the last stage
swaps flavours only, on the routed and extracted block: 49 swaps took setup at SS from -55.4 to +5.2 ps in a
trial on 4 threads, and the drivers of the nets over the slew limit went to SLVT. In that trial the hold step
found no endpoint, because its pattern did not match the report's lines; the committed stage reads them.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS SS
     - Setup TNS SS
     - Hold SS
     - Hold FF
     - Design area (um²)
   * - Placement
     - +15.3
     - 0
     - +18.0
     - −13.7
     - 18,373
   * - Tree, before repair
     - −920.9
     - −68,621
     - −30.7
     - −29.2
     - –
   * - Tree, after repair
     - −5.8
     - −5.8
     - +28.9
     - +5.5
     - 19,132
   * - Global route, before repair
     - −37.6
     - −422
     - +25.3
     - +5.3
     - 19,132
   * - Global route, after repair
     - +19.0
     - 0
     - +31.7
     - +10.0
     - 19,141
   * - Detailed route, extracted
     - −48.3
     - −2,025
     - +25.1
     - −10.8
     - 19,141
   * - Repair on the extracted wires
     - +15.0
     - 0
     - +30.9
     - +10.0
     - –
   * - Routed again, extracted (finish stage before the swaps)
     - −55.4
     - −536
     - +24.5
     - −4.3
     - 19,171
   * - Flavour swaps, final extracted (finish stage)
     - +8.2
     - 0
     - +23.0
     - −4.3
     - 19,171

Global routing had no overflow (M2 45.7%, M3 43.2%, M4 26.8% used) and 892,190 um of wire. Detailed routing
converged to no marker at pass 27, after 37 min (peak 34.5 GB), and the second detailed route at pass 33,
after 33 min (peak 37.3 GB). The markers left after the tenth pass were M3 wires against the rail stacks under
the M9 straps, which the later passes cleared.

.. list-table:: Markers by pass
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 3
     - 5
     - 10
     - 15
     - 20
     - 25
     - last
   * - First route
     - 34,055
     - 7,330
     - 554
     - 82
     - 12
     - 9
     - 6
     - 2
     - 0 (27)
   * - Second route
     - 34,167
     - 7,364
     - 538
     - 106
     - 56
     - 14
     - 3
     - 11
     - 0 (33)

The clock report on the global-route database (placement parasitics) passed at every corner in both modes:
insertion 332.5 ps at SS, skew 27.2 ps, 26 taps within 3.1 ps, worst clock pin 54.1 ps at ``clock_tap_4_1/A``,
port registers +9.5 ps.

Sign-off
--------

The whole run (``make signoff SIGNOFF_ARGS=--record``, 14 jobs) on the database of commit bfb0398 met timing,
slew, clocks, IR drop and power, and failed LVS, parasitics and DRC::

    setup/func/SS    0.0082 ns (MET)     hold/func/SS    0.0230 ns (MET)
    setup/func/FF    0.2276 ns (MET)     hold/func/FF    0.0022 ns (MET)
    setup/shift/SS   1.1748 ns (MET)     hold/shift/FF   0.0022 ns (MET)
    OPEN  lvs          5 of 7 items passed
            fail gds/wires: 22 wires, vias or pins of the database are missing from the GDS: on M2 at 190.374 11.835 um ...
            fail opens: 161 of 112150 nets open: _083289_ (_157493_/B on M1 at 146.313 38.997 um does not reach _157105_/A) ...
    FAIL  parasitics   0 of 3 items passed
    OPEN  drc          2 of 9 items passed
            V1.M2.EN.2 23390, M3.S.6 2051, M2.S.6 366, V1.S.3 10, M6.W.3 10, M7.W.3 2
    OPEN  routing      4 of 25 items passed
            opens 161, Min_Area M2 26435, M3 1498, M4 1812, M5 866, M6 71, Corner_Spacing M2 1072, M3 8210,
            M4 1921, M5 487, M6 17, M7 9, end-of-line and spacing 35
    PASS  ir           VDD 1.26 %, VSS 1.39 % (17.4 mV and 2.48 % on VSS in route-tracks)
    PASS  clocks, power, electrical, corners, equiv, gatesim, crossings, mutants, coverage, bench

The electrical and slack checks failed only because their pending rows had nothing left under them. The
22 missing wires were the router's patches: the flavour-swap stage wrote its database after an extraction,
which drops them. The router's patches are what meets minimum area and V1 enclosure, so the minimum-area,
V1 enclosure and corner-spacing markers of the routing and drc checks are likely the same cause, which was not
checked again. The run's figures were written to runs/signoff.csv (``--record``): cell area 14,757.9 um², power
79.07 mW at TT, wire length 729,832 um. The M6.W.3 and M7.W.3 markers sit on the clock trunk, whose
double-width rule (0.064 um) is an even multiple of the layers' width.

The project's own checks ran on the final database after the sign-off. The clock report passed at every
corner in both modes, with extracted wires::

    clock_report func SS: pass: insertion 307.1 ps at u_jacobi.u_mat1.u_macro/wclk (limit 350)
    clock_report func SS: pass: skew 35.6 ps over 11948 flops and 14 memory clock pins (limit 80)
    clock_report func SS: pass: 26 taps arrive from 164.8 to 175.2 ps, spread 10.4 ps (limit 15)
    clock_report func SS: pass: slew 54.5 ps at clock_tap_4/A, worst of 16984 clock pins, 0 over 60 ps
    clock_report func SS: pass: 349 port registers, worst -14.3 ps from the mean 265.6 ps, 0 beyond 47 ps

At TT and FF the worst clock pin read 51.4 and 52.4 ps (64.1 ps at SS in route-tracks). The other own checks
passed too: SLVT 25.5% of 112,256 cells, starting utilization 53.9% and 57.3% final, 1,644 slice registers
displaced 0.000 um at most, all eight scan chains flushed with 0 bits wrong (SCAN PASS), and FOURSTATE PASS.

Run route-grid-fix took the same routed database through the corrected stage (commit c82ace3, the SPEF from a
session of its own, hold swaps read from the report text) and a partial sign-off (``--only
parasitics,slack,electrical,clocks,lvs``): the GDS now holds every wire of the database, setup at SS stays at
+8.2 ps, hold at FF is +4.0 ps after 4 swaps to RVT, and the 161 open nets remain, so they come from the second
detailed route. Such a net (``_083289_``, four pins within 2 um) carries no wire at all in the final DEF, so
the router left it unrouted without a marker. The cause was not traced before the session ended.

Run route-grid-keep: the open nets traced
------------------------------------------

The reading above, that the 161 nets came from the second detailed route, was wrong. A probe of the databases of
route-grid-fix counted the signal nets of two or more pins that have no wire: none in the first detailed route
(5_2), none in the second (5_4), and 161 in the flavour-swap database (5_5). ``_083289_`` has its wire in 5_4
and none in 5_5; its pin ``_191827_/A1`` belongs to a cell that the stage swapped from RVT to SLVT. Four probes
on 5_4 swapped that one cell:

.. list-table::
   :header-rows: 1

   * - Swap
     - Wire of ``_083289_`` after it
   * - ``swapMaster`` of the database, no timer or router open
     - kept
   * - ``replace_cell`` with placement estimates
     - kept
   * - ``replace_cell`` with the global router open (``global_route -start_incremental``)
     - kept until the router updates its dirty nets; ``global_route -end_incremental`` removes it

The stage's repair updates the global router after its moves, which takes the wire off every net of a swapped
cell: 60 swaps, 161 nets. The stage now chooses the swaps as before and writes them as a list, and
``eco_vt_apply.tcl`` applies that list to the routed database in a session with no timer or router (commit
a2f4cb1). It stops on a swap that changes a cell's outline or pin shapes, and on any net of two or more pins
left without wire. Both stops were seen to fail once: on the final database of route-grid-fix with no swap,
``eco_vt_apply: 161 nets have no wire``; and on ``tests/cases/eco_vt_swap_resize.txt`` (an INVx1 to INVx2),
``INVx2_ASAP7_75t_SL does not share the footprint and pins of INVx1_ASAP7_75t_SL``.

Run route-grid-keep took the 5_4 database and SPEF of route-grid-fix through the new stages (60 swaps, the
same list as before, 0 nets without wire) and gave its GDS to ``signoff run --only lvs,parasitics,routing``,
and the GDS of route-grid-fix to ``--only drc,routing``::

    lvs          7 of 8 items passed   (the only miss: the pending row has nothing left under it)
    parasitics   3 of 4 items passed   (the same)
    routing      6 of 7 items passed   (the same)
    drc          3 of 5 items passed   (route-grid-fix GDS)
            fail rule/M6.W.3: 10 ... fail rule/M7.W.3: 2
    routing      5 of 6 items passed   (route-grid-fix GDS: the 161 opens only)

So the minimum-area, corner-spacing, V1 enclosure and M2/M3 spacing markers of route-grid came from the lost
patches, as supposed, and the deck now marks only the clock trunk's double width, which commit a2f4cb1 sets
to three times the layers' width (0.096 um). The deck was not run on the route-grid-keep GDS, which differs
from that of route-grid-fix by the wires of the 161 nets and the 60 swapped cells.

Not done
--------

* The clock trunk's new width is not in this run: it needs the tree and every later stage again.
* ``make handoff`` and the integration notes were not rebuilt from this run; their figures are those of
  route-tracks.
