Runs
====

One row for each run that decided something. Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% derates and
30 ps of setup uncertainty, in ps. Synthesis rows are timed with ideal clocks and no wires, and placement rows with
ideal clocks and placement parasitics at the last stage that the run reached. Area is the standard cell area in
um², macros and taps excluded. A dash means that the run did not reach the stage that gives the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - synth-lanes2
     - synthesis
     - −1707
     - −1,587,956
     - –
     - –
     - –
     - 12,464
     - synth-trial
   * - synth-lanes3
     - synthesis
     - −1727
     - −1,901,449
     - –
     - –
     - –
     - 14,963
     - synth-trial
   * - synth-lanes2-abc-area
     - synthesis
     - −1346
     - −884,066
     - –
     - –
     - –
     - 12,934
     - synth-trial
   * - place-first-rtl
     - detailed placement
     - −1288
     - −588,780
     - +16
     - –
     - –
     - 13,759
     - place-first-rtl
   * - place-abc-area
     - detailed placement
     - −180
     - −12,474
     - +16
     - –
     - –
     - 13,889
     - place-abc-area
   * - place-fence-all
     - setup repair
     - +10
     - 0
     - +20
     - –
     - –
     - 14,270
     - place-fence-trials
   * - place-fence-east
     - repair_design
     - −233
     - −48,933
     - +18
     - –
     - –
     - –
     - place-fence-trials
   * - place-fence-result
     - detailed placement
     - +9
     - 0
     - +17
     - –
     - –
     - 13,879
     - place-fence-trials
   * - place-floorplan
     - detailed placement
     - +14
     - 0
     - +17
     - 0
     - –
     - 13,873
     - place-floorplan
   * - cts-first
     - post-tree repair
     - −0
     - −0
     - +25
     - –
     - –
     - 14,620
     - route-first
   * - grt-first
     - global route
     - −82
     - −7,436
     - +21
     - 0
     - –
     - 14,620
     - route-first
   * - route-first
     - detailed route, stopped at pass 10
     - –
     - –
     - –
     - 0
     - 2,924
     - 14,620
     - route-first
   * - place-channels
     - detailed placement
     - +20
     - 0
     - +17
     - –
     - –
     - 13,876
     - route-channels
   * - cts-channels
     - post-tree repair
     - +3
     - 0
     - +30
     - –
     - –
     - 14,610
     - route-channels
   * - grt-channels
     - global route
     - −103
     - −3,542
     - +27
     - 0
     - –
     - 14,610
     - route-channels
   * - route-channels
     - detailed route, stopped at pass 19
     - –
     - –
     - –
     - 0
     - 1,871
     - 14,610
     - route-channels
   * - route-padding
     - detailed route, stopped at pass 19
     - –
     - –
     - –
     - 0
     - 1,776
     - –
     - route-channels
   * - cts-new-tree
     - post-tree repair
     - −2
     - −4
     - +29
     - –
     - –
     - 14,630
     - route-channels
   * - grt-new-tree
     - global route with repair
     - +0
     - 0
     - +30
     - 0
     - –
     - 14,648
     - route-channels
   * - place-tracks
     - detailed placement
     - +20
     - 0
     - +18
     - –
     - –
     - 13,876
     - route-tracks
   * - cts-tracks
     - post-tree repair
     - +0
     - 0
     - +29
     - –
     - –
     - 14,629
     - route-tracks
   * - grt-tracks
     - global route with repair
     - −14
     - −44
     - +31
     - 0
     - –
     - 14,652
     - route-tracks
   * - route-tracks
     - sign-off on the GDS, detailed route stopped at pass 24
     - −72
     - −7,243
     - +29
     - 0
     - 146
     - 14,652
     - route-tracks
   * - grid-stacks
     - floorplan grid alone, deck
     - –
     - –
     - –
     - –
     - 0
     - –
     - grid-stacks
   * - place-grid
     - placement with tie cells and fitted estimates
     - +15
     - 0
     - +18
     - –
     - –
     - –
     - route-grid
   * - grt-grid
     - global route with repair
     - +19
     - 0
     - +32
     - 0
     - –
     - –
     - route-grid
   * - route-grid
     - sign-off on the GDS after repair, second route and flavour swaps
     - +8
     - 0
     - +2
     - 0
     - 0 (router), 161 opens
     - –
     - route-grid
   * - route-grid-fix
     - partial sign-off, patches kept, hold swaps
     - +8
     - 0
     - +4
     - 0
     - 161 opens
     - –
     - route-grid
   * - route-grid-keep
     - partial sign-off, swaps applied without the router
     - –
     - –
     - –
     - 0
     - 12 (trunk width), 0 opens
     - –
     - route-grid
   * - route-trunk
     - whole sign-off on the GDS, trunk at three widths, swaps without the router
     - +5
     - 0
     - +6
     - 0
     - 0
     - 14,766
     - route-trunk
   * - signoff-clean
     - whole ``make signoff`` from a clean checkout and an empty build (commit 6ad3ddd)
     - +5
     - 0
     - +6
     - 0
     - 0
     - 14,766
     - signoff-clean
   * - eco1-route
     - ECO 1 stages on release 1.0's final database, development runs
     - +4
     - 0
     - +4
     - 0
     - 0
     - –
     - eco1-route
   * - eco1-clean
     - release 1.0 and ECO 1 from a clean checkout, whole sign-off of the ECO block
     - +4
     - 0
     - +6
     - 0
     - 0
     - 14,782
     - eco1-clean
   * - spares-dev
     - release 1.2 spare stages on release 1.1's final database, development builds, partial sign-offs
     - +2
     - 0
     - +6
     - 0
     - –
     - 14,956
     - spares-dev
   * - spares-clean
     - releases 1.0, 1.1 and 1.2 from a clean checkout, whole sign-off of 1.1 (pass) and 1.2 (one M6 marker)
     - +2
     - 0
     - +6
     - 0
     - 1
     - 14,956
     - spares-clean
   * - spares-trunk
     - releases 1.0, 1.1 and 1.2 from a clean checkout, the trunk read at its width in the spares route, whole sign-off of 1.1 and 1.2 (both pass)
     - +2
     - 0
     - +6
     - 0
     - 0
     - 14,956
     - spares-trunk
   * - eco2-clean
     - releases 1.0, 1.1 and 1.2 from a clean checkout, ECO 2 from five spares in the metal layers, whole sign-off of 1.3 (pass)
     - +2
     - 0
     - +6
     - 0
     - 0
     - 14,956
     - eco2-clean
