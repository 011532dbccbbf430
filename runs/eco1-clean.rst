ECO 1 from a clean checkout
===========================

This run built release 1.0 and ECO 1 on it from a clean checkout with an empty build folder, and signed off
the ECO block. It is the run of record for release 1.1.

Release 1.0 stages
------------------

Commit ee9174b was cloned into a new folder, ``build`` was made a link to a new empty folder, and ``make gds``
was started. The first detailed route (``5_2``) was stopped by the kernel when the machine ran out of memory:
the route had reached 41.8 GB in its stubborn-tiles passes while a development route of the ECO held 18 GB
beside it. ``make gds`` was started again in the same folder, and make took the stages up from the first
detailed route (1 h 16 min, 42.4 GB peak, alone on the machine). The final database, DEF and netlist of release
1.0, and both routed databases, are byte-identical to those of run signoff-clean. The release flow's files did
not change in the later commits, so make rebuilt none of its stages when the clone was moved forward.

ECO stages
----------

The clone was then moved to commit 4ce7ea5, and ``make eco-signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8
CHECK_THREADS=4`` ran every ECO stage on 8 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Result
   * - Copy, patches, synthesis of the changed RTL, cones
     - 4
     - 21 new registers, 79 new gates, 8 gates of release 1.0 reused, 25 old pins read, 3 tied ports
   * - Edit, legalization, incremental global route (``1_edit``)
     - 4
     - 124 cells added, 3 tie cells removed, 173 nets with changed pins, each globally routed
   * - Pin access (``1_access``)
     - 3
     - no pin without an access point
   * - Detailed route (``2_route``)
     - 15
     - one attempt, no pin stopped the router, converged with no marker at pass 9
   * - Extraction, flavour fix, finish, GDS
     - 3
     - one driver to SLVT (added at commit ab787c6, see below)

Two sign-off runs failed before the one of record:

- At commit 4ce7ea5, SIGNOFF FAIL with 26 checks passed and ``electrical`` failed:
  ``fail slew/func/SS: 1 pins over; worst u_source_select.state[1]$_SDFFE_PP0P_/SI 0.3222 ns (at most 0.32)``.
  The net (``_004397_``, 8 pins, driven by ``u_scan.steer_low[97]``) kept its pins but was ripped up and laid
  anew by the router beside a marker, and came out longer than in release 1.0 (318 ps was the block's worst
  then). ``eco/fix.tcl`` (commit ab787c6) sends the driver of each net over the slew limit to SLVT, a cell of
  the same outline and pins, on the routed database. It found that one flop. Make rebuilt the extraction, the
  fix, the finish and the GDS.
- At commit ab787c6, SIGNOFF FAIL with 26 checks passed and ``power`` and ``ir`` stopped: the workload run on
  the final netlist, which gives their activity, ended ``ERROR edge 444498: no clock gate model is in the
  design``. The bench's idle-gate check lived in a model of ICGx1 only, while the final netlist's gates are
  176 ICGx4_SL cells, and the bench exempted only runs started from random states. Commit b5c54cb adds the
  same checking model for ICGx4_SL and drops the exemption, so every run on every netlist checks its gates.
  The ECO's synthesis was made to follow the RTL patch alone, and ``make -q`` confirmed that no stage of the
  layout had to be rebuilt.

The clone was moved to commit b5c54cb, and the sign-off ran again on the same databases (``signoff run
signoff/eufaula_doa-eco1.toml -j 8 --out build/signoff-eco1 --record``), with the project's own checks run
beside it on the ECO's final database.

Verdict
-------

.. image:: eco1-clean.png
   :alt: Routed layout of the ECO block, M2 to M7 and the memory outlines


::

    SIGNOFF PASS eufaula_doa-eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    frozen pass {'cells_added': 124, 'cells_removed': 3, 'cells_resized': 1, 'cells_moved': 0, 'nets_rerouted': 485}

The lock check had nothing to compare, because the clone had no locked copy beside it. The sign-off took
26 min on 8 jobs. The record check wrote the ECO block's 16 figures to runs/signoff.csv, which is committed.
Every own check passed on the ECO's final database: FOURSTATE PASS on the changed RTL, the clock report at SS,
TT and FF in both modes, SLVT 25.5% of the cells, starting utilization 53.9%, 1,644 slice registers with a
largest displacement of 0.000 um, and SCAN PASS on all 8 chains at their new lengths (1,493 to 1,505 flops,
11,969 in all).

.. list-table:: Release 1.0 (run signoff-clean) against the ECO block (this run)
   :header-rows: 1

   * - Figure
     - Release 1.0
     - ECO block
   * - Setup at SS, func
     - +5.1 ps
     - +4.0 ps
   * - Hold at FF, func
     - +5.9 ps
     - +6.3 ps
   * - Hold at SS, func
     - +31.3 ps
     - +30.9 ps
   * - Registers
     - 11,948
     - 11,969
   * - Cell area
     - 14,766.1 um²
     - 14,782.1 um²
   * - Wire length
     - 735,949 um
     - 738,419 um
   * - Power at TT on the workload
     - 79.13 mW
     - 79.14 mW
   * - Static IR drop, worst rail
     - 1.39%
     - 1.39%
   * - Clock insertion, skew at SS
     - 307.9 ps, 27.1 ps
     - 308.1 ps, 27.4 ps
   * - Clock-pin slew at SS, TT, FF
     - 55.8, 53.1, 54.4 ps
     - 55.7, 53.0, 54.3 ps
   * - Port registers from the mean arrival at SS
     - −11.2 ps
     - −11.1 ps
   * - DRC and routing
     - 0 router violations, no marker outside the stock classes
     - the same

The frozen check held pins, pin order, outline and placement of release 1.0. The only removed cells are the
three tie cells named in ``[frozen].except``. The one resized cell is ``u_scan.steer_low[97]``, taken to SLVT
by the fix stage. Of the 485 rerouted nets, 173 changed their pins, 212 are the scan enable nets routed anew
for the router (runs/eco1-route), and the rest are old nets that the router laid again beside its markers.

``make eco-handoff`` then wrote the ECO block's views from the same database and loaded each back: HANDOFF
PASS, 24 of 24 passed, the latest clock to output 373.0 ps at FF against 607.1 ps at SS. Not done in this run:
the deck covers the sign-off's sample of windows, as for release 1.0.
