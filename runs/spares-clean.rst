Release 1.2 from a clean checkout
=================================

Commit ab8ae19 was cloned at 23:26 into a new folder, ``build`` was made a link to a new empty folder, and the run was::

    make spares-signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=14 CHECK_THREADS=4

with an empty ``HOME`` and no ``THREADS``. Nineteen minutes in, while release 1.0 was routed globally, the clone
was fast-forwarded to 17e21a6, which changes only ``signoff/eufaula_doa-spares.toml`` (the 120 registers of
``[frozen].except``, found by a partial sign-off of run spares-dev). No stage reads that file, make had read its
makefiles before, and the make was not stopped. ``make eco-signoff`` ran in the same folder from 01:32, once
release 1.1's final database was built (``SIGNOFF_JOBS=4 CHECK_THREADS=2``), and exited 0 after 3,814 s.

``spares-clean.png`` shows the spares over the routed layout of this run (``spares/map_image.py``): gates
white, registers yellow, tie cells cyan, on M3 to M7.

.. image:: spares-clean.png

Builds
------

Every database of release 1.0 (synthesis netlist, 2_floorplan to 6_final, DEF and netlist) and of release 1.1
(synthesis of the changed RTL, cones, 1_edit to 6_final, DEF and netlist) is byte-identical to run eco1-clean's,
and the databases of release 1.2 (1_edit, 2_route, 3_fix, 6_final, DEF, netlist) to the second build of run
spares-dev. The spares route stopped once on DRT-1231 at ``u_covariance.current\[217\]$_DFFE_PP_/SI`` and
converged on the second attempt, as in spares-dev. The GDS of release 1.0 was not built, since no target of the
run needs it.

Sign-off of release 1.1
-----------------------

``make eco-signoff``: SIGNOFF PASS, 29 passed (lock, antenna, rebuilt, levels and faults not applicable), and
FOURSTATE, clock report, SLVT, utilization, slices and SCAN PASS. Setup +4.0 ps at SS, hold +6.3 ps at FF and
+30.9 ps at SS, 79.14 mW, IR 1.39%, 124 cells added and 485 nets rerouted: the figures of the README for
release 1.1 (run eco1-clean), every one repeated.

Sign-off of release 1.2
-----------------------

``make spare-map`` gave SPARE MAP PASS, every kind within 21.2 to 22.4 um of every cell. With cluster 71 in the
north-east corner left out of the same map it fails, up to 42.0 um::

    spare_map: XOR or XNOR: 111 spares, largest distance 42.0 um from the cell at 260.6 129.7 um, beyond the bar of 30 um
    SPARE MAP FAIL

``signoff run signoff/eufaula_doa-spares.toml`` failed on one item::

    FAIL  routing      5 of 6 items passed, 2048 s
            fail rules/Metal_Spacing/M6: 1 in .../routing/violations.txt: _087317_ and clock_h2_0_out at 56.544 33.440 um
    SIGNOFF FAIL eufaula_doa-spares (not signed off): 27 passed; failed: routing; not applicable: lock, antenna, rebuilt, levels, faults, record

``_087317_`` joins three AO21 cells of release 1.1 and is not among the 872 nets whose pins changed. The
router ripped it up beside a marker and laid it again next to the M6 trunk of the H-tree, whose wires are three
times the layer's width, and its own check found no violation there. The sign-off holds nets with a non-default
rule to the LEF's spacing, and finds this one too close. It stands in ``signoff/pending``; a stage on the routed
database that lays this net again with the trunk held is the next step. Every other check passed, frozen 8 of 8
among them, and goals 5 of 5 with cells_moved 0.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (this run, eco-signoff)
     - Release 1.2 (this run)
   * - Setup at SS, func
     - +4.0 ps
     - +2.2 ps
   * - Setup at SS, shift
     - +1,294.2 ps
     - +1,251.4 ps
   * - Hold at FF, at SS
     - +6.3 ps, +30.9 ps
     - +6.0 ps, +29.0 ps
   * - Power at TT (clock, registers, logic, leakage)
     - 79.14 mW (10.51, 10.38, 14.30, 1.733)
     - 79.26 mW (10.54, 10.46, 14.32, 1.735)
   * - IR drop, worst rail
     - 1.39%
     - 1.39%
   * - Cell area, final utilization
     - 14,782.1 um², 57.4%
     - 14,956.4 um², 57.9%
   * - Routing markers
     - 0
     - 1 (M6 spacing)

The spares cost 0.12 mW on the workload: 0.08 mW in the registers, 0.02 mW in the clock, 0.02 mW in logic and
2 uW of leakage.

Frozen figures: cells_added 1,688, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 1,693. Of
those nets, 872 had changed pins (328 tie nets, 240 new nets of the spare registers and their scan buffers, and
the chain, scan enable and leaf nets that gained or lost a pin), 137 were scan enable nets within 10 um of a
change, one was the net of the scan input that stopped the first attempt, and the router laid the other 683
again beside its markers.

Own checks on release 1.2: FOURSTATE PASS; clock report at SS, TT and FF in both modes (insertion 308.2 ps,
skew 27.4 ps over 12,089 registers, taps within 3.4 ps, worst clock pin 55.7, 53.0 and 54.3 ps, port registers
-11.2 ps at SS); SLVT 25.1% of 114,132 cells; utilization 53.9% at the start and 57.9% final; slices 0.000 um
(1,644 registers); SCAN PASS on all 8 chains at their new lengths, 1,500 to 1,519 registers (12,089 in all).

The make exited 2, because the sign-off of release 1.2 failed, after 3 h 22 min 57 s, with a peak of 42.4 GB
resident (release 1.0's detailed routes).

Not run: ``make spares-handoff``, and the deck on windows beyond the sign-off's sample.
