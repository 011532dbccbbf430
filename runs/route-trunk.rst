Trunk width and flavour swaps without the router
================================================

This run took the placed database of run route-grid (same synthesis netlist, floorplan and placement, whose
inputs had not changed) through the tree and every later stage again, with two fixes from commit a2f4cb1: the
clock trunk's rule at three times the width of M6 and M7 (0.096 um), and the flavour swaps applied to the
routed database in a session with no timer or router (runs/route-grid, run route-grid-keep). Every stage ran
at its committed thread count: 8, and 14 for both detailed routes and the repair between them. A first start
of this run passed ``THREADS=8`` to make, which overrides the 14 threads of the routing stages. It was stopped
in the first detailed route, and the route was started again without it.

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
   * - Tree, after repair
     - −5.8
     - −5.8
     - +28.9
     - +5.5
     - 19,132
   * - Global route, before repair
     - −39.1
     - −434
     - +25.7
     - +5.3
     - 19,132
   * - Global route, after repair
     - +19.6
     - 0
     - +31.7
     - +10.0
     - 19,141
   * - Detailed route, extracted
     - −56.0
     - −3,184
     - +24.3
     - −12.8
     - 19,141
   * - Repair on the extracted wires
     - +15.1
     - 0
     - +31.4
     - +10.0
     - –
   * - Routed again, extracted
     - −47.8
     - −224
     - +31.3
     - +3.4
     - –
   * - Flavour swaps, final extracted (finish stage)
     - +5.1
     - 0
     - +31.3
     - +3.4
     - 19,179

Global routing had no overflow and 892,239 um of wire. The first detailed route converged to no marker at pass
17 (31 min, peak 41.5 GB), and the second at pass 49 (30 min, peak 41.4 GB). The swap stage chose 27 swaps to
SLVT for setup and 6 for slew, and found no hold path to change, so it applied 33 swaps. Every signal net of two
or more pins kept its wire.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` (14 jobs) on the database of commit 9fa1be1 ended in SIGNOFF FAIL with 27
checks passed. The only failing item was the drc check's pending row, which had nothing left under it::

    FAIL  drc          3 of 4 items passed, 988 s
            fail pending/*: nothing fails under the pending row eufaula_doa:drc: remove the row
    PASS  lvs          7 of 7 items passed        opens: 0 of 112217 nets open
    PASS  routing      6 of 6 items passed        opens 0, rules 0 violations, shorts 0
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed      setup/func/SS 0.005137 ns, hold/func/FF 0.005923 ns
    PASS  electrical   13 of 13 items passed      slew/func/SS worst 0.318 ns (at most 0.32)
    PASS  clocks       10 of 10 items passed      port_skew/func/SS 0.011174 ns, slew/func/TT 35.186 ps
    PASS  ir           2 of 2 items passed        VDD 1.2566 %, VSS 1.3864 %
    PASS  power        3 of 3 items passed        79.13 mW on the run test=workload, mode func, corner TT

The deck ran its 258 rules on 76 of the die's 378 windows and found no marker outside the 22 rules that stock
blocks break too (49,705 markers in those, not judged). The run's figures were written to runs/signoff.csv:
cell area 14,766.1 um², wire length 735,949 um, power 79.13 mW. The pending row was removed, and the whole
sign-off was run again with ``--release`` on the same build (next section).

.. list-table::
   :header-rows: 1

   * - Figure
     - route-grid
     - route-trunk
   * - Setup WNS at SS, func
     - +8.2 ps
     - +5.1 ps
   * - Hold at FF
     - +2.2 ps
     - +5.9 ps
   * - Open nets (lvs)
     - 161
     - 0
   * - Router's rules on the GDS
     - 42,433 markers
     - 0
   * - Deck markers outside the stock classes
     - 25,829
     - 0
   * - IR drop VDD, VSS
     - 1.26%, 1.39%
     - 1.26%, 1.39%
   * - Power at TT
     - 79.07 mW
     - 79.13 mW

Release run
-----------

With the pending row removed, ``signoff run signoff/eufaula_doa.toml --release`` (10 jobs) on the same build
gave SIGNOFF PASS. The record check compared its figures with runs/signoff.csv as written by the run above::

    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS eufaula_doa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks ran in ``make signoff`` on the final database and all passed. The clock report, with
extracted wires, at SS in the functional mode::

    clock_report func SS: pass: insertion 307.9 ps at u_control.threshold[14]$_SDFFE_PP0P_/CLK (limit 350)
    clock_report func SS: pass: skew 27.1 ps over 11948 flops and 14 memory clock pins (limit 80)
    clock_report func SS: pass: 26 taps arrive from 173.1 to 176.5 ps, spread 3.4 ps (limit 15)
    clock_report func SS: pass: slew 55.8 ps at clock_tap_4/A, worst of 16984 clock pins, 0 over 60 ps
    clock_report func SS: pass: 349 port registers, worst -11.2 ps from the mean 271.1 ps ..., 0 beyond 47 ps

The worst clock pin read 53.1 ps at TT and 54.4 ps at FF, and the shift mode gave the same figures. SLVT is
25.5% of 112,323 cells, utilization 53.9% at the start and 57.3% final, 1,644 slice registers are displaced
0.000 um at most, all eight scan chains shifted with 0 bits wrong (SCAN PASS), and FOURSTATE PASS.

``make handoff`` wrote the views from this database and read each back (HANDOFF PASS, 24 of 24). Its netlist
is identical to the sign-off's netlist, and its SPEF to the sign-off's SS extraction except for the date line.

Not done
--------

* The build was not empty. Synthesis, floorplan and placement came from the build of run route-grid, whose
  inputs have not changed since (the last commit to the RTL, design description, synthesis settings and
  constraints is 0af251d, before that synthesis). Only the stages from the tree on were rebuilt here. A build
  from an empty folder at commit 951e795 (``make BUILD_DIR=... 3_place.odb``, 6 min 49 s) then gave the same
  synthesis netlist and byte-identical databases for the floorplan with its grid (``2_floorplan.odb``) and every
  placement stage up to ``3_place.odb``. The same folder was then taken on to the first detailed route
  (``make BUILD_DIR=... 5_2_route.odb``, 40 min 31 s), and the tree, global-route and routed databases
  (``4_1_cts.odb``, ``4_cts.odb``, ``5_1_grt.odb``, ``5_2_route.odb``) were byte-identical to this run's too.
  The stages after the first detailed route were not rebuilt from that folder. The whole ``make signoff`` from a
  clean checkout was run afterwards as run signoff-clean (commit 6ad3ddd, runs/signoff-clean.rst): it gave
  SIGNOFF PASS and this run's databases and figures.
* ``make signoff`` itself ended in SIGNOFF FAIL on the stale pending row. The passing verdict is that of the
  release run on the same build, and the own checks are those of the ``make signoff`` run.
* The deck ran on 76 of the die's 378 windows, the sign-off's sample. Other windows were not drawn.
