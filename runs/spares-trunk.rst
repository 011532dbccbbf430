Release 1.2 from a clean checkout, with the trunk read at its width
===================================================================

Commit 05c79ef was cloned at 05:33 into a new folder, ``build`` was made a link to a new empty folder, and the run was::

    make spares-signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=14 CHECK_THREADS=4

with an empty ``HOME`` and no ``THREADS``. At 07:28, while ECO 1 was routed, the clone was fast-forwarded to
c7594fb, which changes only ``signoff/pending``: it removes the row of run spares-clean's M6 marker, which the
routing check of the trunk builds (runs/spares-dev.rst) no longer found, and which the sign-off would otherwise
have failed as a row with nothing under it. No stage reads that file, make had read its makefiles before, and
the make was not stopped. ``make eco-signoff`` ran in the same folder from 07:33, once release 1.1's final
database was built (``SIGNOFF_JOBS=4 CHECK_THREADS=2``).

Two earlier starts of this run were stopped by hand and gave no figures: one at commit 3cacd33 (the rule
spacing raise) in ECO 1's route, once the trunk builds had shown that the raise left the marked wire as it was,
and one at commit 1a02d33 after 23 minutes, once the development route had shown that its compare would stop on
the TAPER marks.

``spares-trunk.png`` is the picture of run spares-clean's layout (``runs/spares-clean.png``) made again from this
run's GDS by ``spares/map_image.py``: gates white, registers yellow, tie cells cyan, on M3 to M7.

.. image:: spares-trunk.png

Builds
------

Every database of release 1.0 (synthesis netlist, 2_1_floorplan to 6_final, DEF and netlist) and of release
1.1 (synthesis of the changed RTL, cones, 1_edit to 6_final, DEF and netlist) is byte-identical to run
spares-clean's, and so to run eco1-clean's; the SPEF files differ only in their date lines. The spares' edit
and pin access stages are byte-identical to spares-clean's too. The spares route wrote the ten rule nets with
RECTs (140 wires on M6 and M7), stopped once on DRT-1231 at ``u_covariance.current\[217\]$_DFFE_PP_/SI`` as in
spares-clean, and converged on the second attempt in 14 passes; the compare found the rule nets unchanged, and
their wires were read back as they were. The route, fix and final databases, DEF and netlist of release 1.2
are byte-identical to those of the last trunk build (runs/spares-dev.rst); the GDS files were not compared. In the final DEF
the ten rule nets have the wires of release 1.1. The GDS of release 1.0 was not built, since no target of the
run needs it.

Sign-off of release 1.1
-----------------------

Two copies of the ``make eco-signoff`` watcher started at the same moment, 07:33: one left over from the
stopped start at 1a02d33 and the one of this run. Both built release 1.1's GDS and ran the own checks in the
same folders; one stopped on the sign-off's lock of its output folder (``another run is using ...``) and exited
2 after 836 s, and the other ran the whole sign-off: SIGNOFF PASS, 29 passed (lock, antenna, rebuilt, levels
and faults not applicable), and FOURSTATE, clock report, SLVT, utilization, slices and SCAN PASS. Setup +4.0 ps
at SS, hold +6.3 ps at FF and +30.9 ps at SS, 79.14 mW, IR 1.39%, 124 cells added and 485 nets rerouted: the
figures of the README for release 1.1 (run eco1-clean), every one repeated.

Sign-off of release 1.2
-----------------------

``make spare-map`` gave SPARE MAP PASS, every kind within 21.2 to 22.4 um of every cell, the figures of run
spares-clean. The places of the spares are the same; the layers of the tie nets of 41 spares changed with the
route (``doc/spare_map.rst``, generated again from this run).

``signoff run signoff/eufaula_doa-spares.toml``::

    PASS  frozen       8 of 8 items passed, 393 s
    PASS  routing      6 of 6 items passed, 1660 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS eufaula_doa-spares: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The record check wrote the run's figures to ``runs/signoff.csv`` (committed with this record).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (this run, eco-signoff)
     - Release 1.2 (this run)
   * - Setup at SS, func
     - +4.0 ps
     - +2.5 ps
   * - Setup at SS, shift
     - +1,294.2 ps
     - +1,211.3 ps
   * - Hold at FF, at SS
     - +6.3 ps, +30.9 ps
     - +5.9 ps, +29.0 ps
   * - Power at TT (clock, registers, logic, leakage)
     - 79.14 mW (10.51, 10.38, 14.30, 1.733)
     - 79.26 mW (10.54, 10.46, 14.32, 1.735)
   * - IR drop, worst rail
     - 1.39%
     - 1.39%
   * - Cell area, final utilization
     - 14,782.1 um², 57.4%
     - 14,956.4 um², 57.9%
   * - Routing markers, router violations
     - 0, 0
     - 0, 0

The spares cost 0.12 mW on the workload: 0.07 mW in the registers, 0.02 mW in the clock, 0.02 mW in logic and
2 uW of leakage.

Frozen figures: cells_added 1,688, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 1,692. Of
those nets, 872 had changed pins, 137 were scan enable nets within 10 um of a change, one was the net of the
scan input that stopped the first attempt, and the router laid the other 682 again beside its markers (683 in
spares-clean). The rule nets are not among them: their wires are those of release 1.1.

Own checks on release 1.2: FOURSTATE PASS; clock report at SS, TT and FF in both modes (insertion 308.2 ps,
skew 27.4 ps over 12,089 registers, taps within 3.4 ps, worst clock pin 55.7, 53.0 and 54.3 ps, port registers
-11.2 ps at SS); SLVT 25.1% of 114,132 cells; utilization 53.9% at the start and 57.9% final; slices 0.000 um
(1,644 registers); SCAN PASS on all 8 chains at their new lengths, 1,500 to 1,519 registers (12,089 in all).

The make exited 0 after 11,992 s (3 h 19 min 52 s), with a peak of 42.4 GB resident (release 1.0's detailed
routes).

Hand-off
--------

``make spares-handoff`` ran on the last trunk build (runs/spares-dev.rst), whose final database is
byte-identical to this run's, while this run was building: HANDOFF PASS, 24 of 24, in 408 s. It was not run
in this run's folder.

Not run: the deck on windows beyond the sign-off's sample; a GDS of release 1.0.
