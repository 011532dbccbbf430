Sign-off from a clean checkout
==============================

This run is the whole ``make signoff`` from a clean checkout with an empty build folder, which run route-trunk
left undone (its synthesis and placement came from an earlier build). Commit 6ad3ddd was cloned into a new
folder, ``build`` was made a link to a new empty folder, and the run was::

    make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=14 CHECK_THREADS=4

No ``THREADS`` was given, so every stage ran at its committed thread count (8, and 14 for both detailed routes
and the repair between them). The run took 2 h 23 min 48 s wall time, with a peak of 42.4 GB resident, and
exited 0.

Stages
------

Times are from the dates of each stage's database.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Compared with run route-trunk
   * - Synthesis
     - 2
     - netlist identical
   * - Floorplan with the grid, taps, pins
     - 1
     - ``2_floorplan.odb`` identical; see below for the three databases before it
   * - Placement, scan stitch, repair
     - 3
     - ``3_place.odb`` identical
   * - Clock tree and repair
     - 5
     - ``4_1_cts.odb``, ``4_cts.odb`` identical
   * - Global route and repair
     - 5
     - ``5_1_grt.odb`` identical
   * - First detailed route (converged, pass 17)
     - 32
     - ``5_2_route.odb`` identical
   * - Repair on the extracted wires
     - 8
     - ``5_3_eco.odb`` identical
   * - Second detailed route (converged, pass 49)
     - 33
     - ``5_4_eco_route.odb`` identical
   * - Extraction, flavour swaps chosen and applied
     - 3
     - swap list and ``5_5_eco_vt.odb`` identical
   * - Finish, DEF, netlist, GDS
     - 4
     - ``6_final.odb``, ``.def``, ``.v`` identical; the GDS differs only in the date fields of its 198 library and
       structure headers; the SPEF only in its date line
   * - Sign-off
     - 31
     - every figure of the report identical except the RTL simulation's run time
   * - Own checks
     - 17
     - identical figures

Global routing had no overflow on any layer and 892,239 um of wire (its log, ``5_1_global_route.log``). Both
detailed routes ended with ``Number of violations = 0``.

Three intermediate databases of the floorplan, ``2_2_scan_swap.odb``, ``2_3_pins.odb`` and ``2_4_taps.odb``,
differ from the files left in route-trunk's folder, in 81 bytes each: the per-layer resistance and capacitance
of M2 to M7. Route-trunk's copies were made before the fitted per-layer values and were kept by ``make -o``,
which is the partly reused build that its record names. This run's copies are byte-identical to those of the
earlier build from an empty folder (commit 951e795), and the database that the grid stage writes from them,
``2_floorplan.odb``, holds the fitted values and is identical in both runs. The flow's rendered KLayout
technology file differs only in the relative paths to the kit's LEF files, which follow the build folder.

The comparison was made with ``cmp`` and ``md5sum`` on each file of both build folders, and for the GDS by walking its
records and comparing each one. The layout picture made from this run's GDS (``make final-image``) is byte for
byte the picture of run route-trunk, runs/route-trunk.png, so it is not committed a second time.

Sign-off
--------

The sign-off part gave SIGNOFF PASS::

    PASS  lvs          7 of 7 items passed        0 shorts, 0 of 350 ports without label
    PASS  routing      6 of 6 items passed        0 of 112215 signal nets open, 0 violations, 0 shorts
    PASS  drc          3 of 3 items passed        the deck ran on 76 of the die's 378 windows
    PASS  slack        36 of 36 items passed      setup/func/SS 0.005137 ns, hold/func/FF 0.005923 ns
    PASS  electrical   13 of 13 items passed      slew/func/SS worst 0.318 ns (at most 0.32)
    PASS  ir           2 of 2 items passed        VDD 1.2566 %, VSS 1.3864 % (at most 3)
    PASS  power        3 of 3 items passed        79.13 mW on the run test=workload, mode func, corner TT
    PASS  goals        4 of 4 items passed        die 34296 um2 (at most 34300), ratio 2 (1.99 to 2.01)
    N/A   lock         there is no ../shared/lock, so nothing was compared
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS eufaula_doa: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The figures that it wrote to runs/signoff.csv are the committed ones, so the file is unchanged.

Two checks had nothing to judge in that run. The lock check found no locked copy beside the clone, because the
clone was made in a folder of its own; ``signoff lock`` in the project's own checkout at the same commit gave
LOCK PASS, with none of the locked files missing or changed. The record check wrote the figures instead of
comparing them. Both were then run by the release run below on the same build.

Own checks, all passed::

    FOURSTATE PASS
    clock_report func SS: pass: insertion 307.9 ps at u_control.threshold[14]$_SDFFE_PP0P_/CLK (limit 350)
    clock_report func SS: pass: skew 27.1 ps over 11948 flops and 14 memory clock pins (limit 80)
    clock_report func SS: pass: 26 taps arrive from 173.1 to 176.5 ps, spread 3.4 ps (limit 15)
    clock_report func SS: pass: slew 55.8 ps at clock_tap_4/A, worst of 16984 clock pins, 0 over 60 ps
    clock_report func SS: pass: 349 port registers, worst -11.2 ps from the mean 271.1 ps ..., 0 beyond 47 ps
    vt_share: pass: SLVT is 25.5% of the cells (limit 32%)
    utilization: pass: starting utilization 53.9% (54%, within 1 point)
    slice_check: pass: 1644 registers of 2 lanes, largest displacement 0.000 um ..., 0 beyond 1 um
    SCAN PASS

The worst clock pin read 53.1 ps at TT and 54.4 ps at FF, and the shift mode gave the same figures as the
functional mode at each corner. The final utilization is 57.3% with taps. All eight scan chains (1,493 or 1,494
flops each) shifted with no bit wrong.

``make check-floorplan`` on the same build passed with 0 failed; the fullest region is the lag gather, with
2,836 um² of cells in 4,831 um² free (59%).

Release run
-----------

With a link to the locked copy placed beside the clone (outside the repository), ``signoff run
signoff/eufaula_doa.toml -j 14 --release`` on the same build gave SIGNOFF PASS in 37 min 8 s. The lock check
compared the project's copy of the locked limits, and the record check compared the figures with
runs/signoff.csv::

    PASS  lock         2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS eufaula_doa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not done
--------

* The deck ran on 76 of the die's 378 windows, the sign-off's sample. Other windows were not drawn.
* ``make handoff`` was not run on this build. Its views come from run route-trunk's database, which is
  identical to this run's ``6_final.odb``.
