M4 tracks through the memory pins, and the first whole sign-off
================================================================

This run took the frozen RTL (0af251d) from synthesis to GDS with the stages of commits ed5c22e to eecc7b7 and
ran the whole sign-off on it. Placement used 6 threads, the tree and global route 8, detailed routing 14.

.. image:: route-tracks.png
   :width: 600

The picture shows M3 to M7 of the final GDS (``make final-image``). The memories have no GDS, so the row at the
north edge shows only the wires over it.

Cause and fix
-------------

Every memory pin lay 30 nm off the M4 tracks. The pins sit at 60 nm plus a multiple of 48 nm from the memory's
origin, the memories stand flush with the north edge, and the platform lays M4 at 12 nm plus multiples of
48 nm. M4 is on-grid only, so the router could reach no pin along M4 and came down from M5 or up from M3 beside
each pin. At the register files, with pins 0.144 um apart, those vias broke the end-of-line rules against each
other (1,368 markers in route-channels). The floorplan now lays the M4 tracks again through the pins::

    floorplan: M4 tracks at 42 nm plus multiples of 48 nm, 30 nm from the platform's

Global routing also keeps M3 and M5 clear for 1 um beside each register-file pin column. A trial with these
keep-outs and the old tracks (not committed) reached 5,683 markers at pass 4, with 840 M5 shorts against the
keep-outs and 740 M4 rectangle-only markers, because the pins still had no on-grid M4 access.

.. list-table:: Markers after pass 2
   :header-rows: 1

   * - Rule and layer
     - route-channels
     - this run
   * - M5 end-of-line keep-out
     - 673
     - 42
   * - M5 end-of-line spacing
     - 158
     - 16
   * - M4 rectangle only
     - 248
     - 0
   * - M4 metal spacing
     - 307
     - 33

At pass 15 no marker stood within 2.5 um of a register-file pin column (1,367 in route-channels).

The tree's gate copies now stand at 0.35 of the way from their tap to their registers (0.5 before), and the
script's buffers drive nets named ``NAME_out``, because the sign-off could not read a Verilog netlist in which a
net and a cell shared a name (found by a partial sign-off run on the earlier global-route database).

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
     - +19.7
     - 0
     - +17.6
     - −14.2
     - 18,290
   * - Tree, before repair
     - −789.9
     - −55,256
     - −35.9
     - −32.1
     - 18,817
   * - Tree, after repair
     - +0.4
     - 0
     - +28.6
     - +8.3
     - 19,043
   * - Global route, before repair
     - −161.9
     - −16,869
     - +24.5
     - +4.5
     - 19,043
   * - Global route, after repair
     - −13.7
     - −43.5
     - +31.3
     - +10.0
     - 19,066
   * - Final, extracted (finish stage)
     - −72.0
     - −7,243
     - +29.0
     - −0.5
     - 19,066
   * - Sign-off
     - −72.0
     - −7,243
     - –
     - +1.9 (worst of all)
     - 19,066

Global routing had no overflow (M2 45.7%, M3 45.2%, M4 28.3% used) and 909,149 um of wire. Detailed routing
stopped at pass 24 (the stage's limit for this run), after 1 h 21 min, with 146 markers:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 3
     - 5
     - 10
     - 15
     - 17
     - 20
     - 24
   * - Markers
     - 44,528
     - 11,534
     - 2,450
     - 1,308
     - 632
     - 326
     - 652
     - 204
     - 146

Of those, 128 are M3 wires against the VDD and VSS via stacks under the M9 straps (90 spacing, 36 shorts, 2
end-of-line), most of them between x = 140 and 180 um, east of the memory row. The finish stage's hold figure
at FF (−0.5 ps) comes from one extraction read for both corners; the sign-off, which times each corner on its
own, reads +1.9 ps.

Sign-off
--------

The whole run (``signoff run signoff/eufaula_doa.toml --record``) gave SIGNOFF FAIL with 23 checks passed and
five failed::

    FAIL  slack        setup/func/SS: -0.071968 ns, u_matrix_build.select_lag[1] to u_matrix_build.operand_factor[10]; 328 of 24720 endpoints miss, by 7.243 ns in all
    FAIL  electrical   slew/func/SS: 40 pins over; worst g_lane[0].u_lane.product_sum_q[130]$_DFF_P_/D 1.203 ns (at most 0.32)
    FAIL  routing      rules/Metal_Spacing/M3: 90, rules/Short/M3: 36, rules/Lef58EolKeepOut/M3: 2; 35 shorts, VSS or VDD to signal nets on M3
    FAIL  drc          V6.S.1-2-3 25239, V8.S.1-2 5095, V8.W.1 3484, M7.W.2 1819, M6.W.3 8, M7.W.3 2 (76 of 378 windows)
    FAIL  lvs          1 shorts: VDD to VSS to _004173_ to _004329_ (the database has no metal on V8 at 142.497 125.934 um)
    PASS  ir           drop/VDD 1.1117 %, drop/VSS 2.4793 % (at most 3), 17.4 mV at output341
    PASS  power        78.89 mW on the run test=workload, mode func, corner TT
    PASS  clocks       port skew 15.2 ps at SS, clock-pin slew 31.87 ps at TT

Equivalence, RTL match, gate simulation of the synthesized and final netlists, structure, crossings, grid,
macros, placement, parasitics, corners, constraints, coverage, mutants and goals passed. Each miss stands in
signoff/pending.

* The slew misses come from the two tie cells that synthesis leaves for the whole block (TIEHIx1 with 268
  loads, TIELOx1 with 12). The rest, up to 465 ps, are on small drivers with long nets (an INVx1 that drives
  five pins reads 448 ps), which were not examined further.
* The worst setup path launches at tap 3 and is captured at tap 9, 33 ps apart after derates, through the
  matrix build's lag select.
* The DRC markers all lie in the power grid's via stacks, which pdngen draws at the default cut pitch and with
  M7 pads as wide as the 1.6 um M9 straps.
* The LVS short is a V8 cut in the GDS that the database does not hold, in a memory's M4-to-M9 via stack.

Own checks on the final database (``scripts/checks.mk``, extracted parasitics):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Clock report, SS
     - insertion 313.5 ps, skew 35.0 ps, taps 167.4 to 172.0 ps (4.6 ps), port registers +15.2 ps; FAIL on
       slew, 64.1 ps at u_jacobi_clock_gate.u_icg_tap6/CLK with 7 pins of tap 6 over 60 ps
   * - Clock report, TT and FF
     - slew 54.8 ps and 52.3 ps, skew 26.1 ps and 23.3 ps
   * - SLVT share
     - 25.5% of 111,438 cells
   * - Utilization
     - 53.9% at the floorplan, 57.0% final
   * - Slice registers
     - 1,644, largest displacement 0.000 um
   * - Scan shift
     - all eight chains flushed, 0 bits wrong
   * - Four-state
     - no control output unknown after reset

The clock report's first reading of this database gave insertion 214.6 ps and all 16 taps at 102.3 ps, because
it extracted the wires without reading them back, so the tree was timed with ideal wires. The script now writes
and reads the SPEF, and the figures above come from the corrected script.

Not done
--------

* A scripted ECO on the routed database (tie cells split beside their loads, then hold and setup repair with
  incremental routing) stopped with signal 8 inside ``repair_tie_fanout`` (``dpl::Opendp::pointOffMacro``), so
  it is not committed. The tie cells can be split at the placement repair stage instead.
* The power-grid via arrays need a wider cut pitch and narrower pads, and the V8 cut behind the LVS short needs
  to be traced to its via definition. Both require the flow to run again from the floorplan.
* Detailed routing was stopped by its pass limit, not by convergence.
