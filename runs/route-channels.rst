Wider regfile channels and a second route
=========================================

The first route (route-first) left 2,924 markers at its ninth pass, 1,445 of them at the pin columns of the
four register files and most of the rest as M3 shorts east of the memory row. A register file puts 210 pins
at 0.144 um on its pin edge (the RAMs have 75 at 0.528 um and 139 at 0.288 um), and the floorplan faced
mat0 against mat1 and vec0 against vec1 across channels of 6 um, so 420 pins shared each channel. Commit
a0d5851 widens those two channels to 12 um and centres every memory's pin column between two M5 tracks at
the floorplan, which ``route.tcl`` used to do just before detailed routing. The row now ends at x = 150.8 um.
After this run, commit 0286376 widened the west channel from 5.0 to 5.05 um, because snap0's centring left it
at 4.99 um, and moved the boundary between the jacobi and scan regions west, because the scan region's cells
came to 61% of its free area. The floorplan check in CI caught both.

The run took the current RTL (frozen at 0af251d, 105,770 synthesized cells) through the floorplan, placement,
the clock tree of commit c2db2e2, post-tree repair, global routing and detailed routing on 7 threads. A second
run, not committed, added one site of padding on each side of every cell in global and detailed placement
(density 0.70 with the padding) and a global-routing adjustment of 0.5 on M2 and M3.

.. image:: place-channels.png
   :width: 600

Results
-------

Slack in ps at SS for setup and at SS and FF for hold, with placement parasitics up to the tree and the
router's estimate at global route. Area is the design area that the stages report, memories included.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS SS
     - Setup TNS SS
     - Hold SS
     - Hold FF
     - Area (um²)
   * - Placement
     - +20.0
     - 0
     - +17.2
     - −14.5
     - 18,289
   * - Tree, before repair
     - −690.8
     - −18,278
     - −41.4
     - −49.0
     - 18,765
   * - Tree, after repair
     - +3.4
     - 0
     - +30.0
     - +7.8
     - 19,024
   * - Global route
     - −102.7
     - −3,542
     - +27.4
     - +5.2
     - 19,024

Global routing had no overflow, with 46% of M2, 46% of M3, 29% of M4 and at most 19% above in use, for
913,574 um of wire. Detailed routing was stopped after its nineteenth pass (3 h 40 min), because the markers
no longer fell:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 3
     - 5
     - 9
     - 10
     - 15
     - 16
     - 17
     - 18
   * - This run
     - 43,800
     - 4,302
     - 3,138
     - 2,685
     - 2,154
     - 1,733
     - 1,693
     - 2,182
     - 1,871
   * - With padding
     - 37,207
     - 4,220
     - 3,157
     - 2,764
     - 2,182
     - 1,763
     - 1,728
     - 1,964
     - 1,776
   * - route-first
     - 46,946
     - 4,837
     - 3,350
     - 2,924
     - –
     - –
     - –
     - –
     - –

Diagnosis
---------

The east half is now nearly clean: at pass 15, 365 markers lay outside the memory row, against about 1,300
M3 shorts there in route-first. The other 1,368 stand at the four register-file pin columns (x = 45.5, 57.5,
74.2 and 86.2 um, y = 90 to 120 um), on the write and read data nets::

    violation type: Short
        srcs: net:u_jacobi.mat_write_data\[18\] net:u_jacobi.mat_write_data\[19\]
        bbox = (45.5520, 108.4510) - (45.5760, 108.5350) on Layer M5

    Viol/Layer          M2     M3     M4     V4     M5     V5     M6
    Short                0     87      4     18    109      8     12
    eolKeepOut           3      5    126      0    828      0     36

The router reaches each pin with a via to M5 right beside the column, and the vias of neighbouring pins,
0.144 um apart, break the M5 end-of-line rules against each other. A wider channel does not change that, and
neither did padding, which only lowered the first pass. The fix still to be made is to keep M5 clear for
about a micron along each register-file pin column (a routing blockage on M5), so that every pin leaves on M4
first and the vias spread over the channel.

The worst path at global route runs from the scan unit's slot register to a lane operand register, with a
long net on an AO21x1 (283 ps of slew) and 89 ps of clock skew between launch and capture.

The global route stage now repairs slew, setup and hold on the router's estimate and routes the changes
incrementally. On this run's tree database it took setup at SS from −102.7 to −24.0 ps (one endpoint), with
hold at +30.2 ps at SS and +9.7 ps at FF and no overflow.

The clock tree was rebuilt after this run (commit f4bd45c). It cuts each gate's registers under a tap into
groups of at most 96, one gate copy each, places every copy halfway to its tap, levels early branches with
delay buffers, and gives each memory a gate copy of its own. On the same placement the clock report measures
on its tree stage, with placement parasitics:

.. list-table::
   :header-rows: 1

   * - Figure (func and shift alike)
     - SS before
     - SS after
     - TT after
     - FF after
   * - Insertion (limit 350 ps at SS)
     - 377.1
     - 333.4
     - 266.0
     - 233.9
   * - Skew (limit 80 ps)
     - 97.5
     - 23.9
     - 19.2
     - 19.0
   * - Tap spread (limit 15 ps)
     - 0.5
     - 3.6
     - 2.8
     - 2.3
   * - Worst clock-pin slew (limit 60 ps)
     - 76.8, 67 pins over
     - 61.4, 3 pins over
     - 51.4
     - 49.0
   * - Worst port register from the mean (limit 47 ps)
     - −25.3
     - +8.8
     - +9.9
     - +10.5

The three pins over 60 ps at SS are gate clock inputs on tap 6, whose net drives 18 gate copies. Post-tree
repair on the new tree gave setup −1.9 ps at SS (TNS −3.8 ps), hold +28.8 ps at SS and +7.1 ps at FF, with
1,832 hold buffers and 19,044 um² of design area. Global routing of that database, with the new repair,
had no overflow and ended at setup +0.2 ps at SS (TNS 0), hold +29.5 ps at SS and +9.6 ps at FF, for
908,656 um of wire and 19,062 um² of design area. The worst remaining setup check is a clock gate enable: a
jacobi register clocked at 299.6 ps launches into a CORDIC gate copy clocked at 184.6 ps.

Not checked
-----------

Detailed routing did not finish, so fill, the final database, extraction, GDS and sign-off were not reached,
and no routed timing, DRC, antenna, LVS or IR figure exists. The new clock tree has been globally routed but
not detailed routed, and the clock figures above rest on placement parasitics and on the memories' typical-only timing view, so they are
estimates. The padding run is not committed, since it did not move the markers.
