Release 1.3, ECO 2 in the metal layers of release 1.2
=====================================================

Commit 41544bf was cloned at 15:57 into a new folder, ``build`` was made a link to a new empty folder, and the
run was::

    make spares
    make eco2
    make eco2-signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=14 CHECK_THREADS=4

with no ``THREADS``. While release 1.0 was built, the clone was fast-forwarded to bb2fd04 at 16:12 and to
ad9d76a at 17:02. The commits between change documents, the model and its vectors, the ECO 2 files and the make
recipes of the layer map and the GDS stream, whose commands stayed the same, so no input of a stage of releases
1.0 to 1.2 changed and make was not stopped. ``make eco2-synth`` (16:12) and ``make eco-synth`` (17:03) ran in
the same folder beside ``make spares``, which then found both netlists built. ``make spares`` took 2 h 39 min
38 s at 42.4 GB, ``make eco2`` 24 min 44 s at 19.0 GB, and ``make eco2-timing`` ran beside the sign-off.

``eco2-clean.png`` shows the change over the dimmed routing of M3 to M7 (``eco2/change_image.py`` on the final
GDS and DEF): the wires of ``rst_n``, the three buffered ``rst_n`` nets, the gate pair's two nets and the
register's old next-state net in white, and the five spares and the ``s_axis_tready`` register as yellow marks.

.. image:: eco2-clean.png

Edit and route
--------------

``eco2/edit.tcl`` takes the spares nearest to the register and, for the buffers, nearest to points spaced
evenly from the pin to the gate pair, clears their dont_touch and that of the tie nets they leave, and rewires
them. From ``logs/1_edit.log``::

    eco2_edit: register u_ingest.s_axis_tready$_SDFF_PP0_ (SDFHx1_ASAP7_75t_L) at 28.5 84.6 um, D on _017149_
    eco2_edit: rst_n net rst_n: hold3881/A rst_n
    eco2_edit: spare spare_c71_buf_1 (BUFx2_ASAP7_75t_L) at 249.6 119.7 um
    eco2_edit: spare spare_c53_buf_2 (BUFx2_ASAP7_75t_L) at 184.7 119.5 um
    eco2_edit: spare spare_c34_buf_0 (BUFx2_ASAP7_75t_L) at 113.0 97.6 um
    eco2_edit: spare spare_c09_nand2_3 (NAND2x1_ASAP7_75t_L) at 35.0 76.5 um
    eco2_edit: spare spare_c09_inv_3 (INVx2_ASAP7_75t_L) at 33.6 76.5 um
    eco2_edit: 12 nets with changed pins: ...
    eco2_edit: changed nets without a global route: 0

Its estimate on the global routes gave +73.8 ps of setup at SS on the path from ``rst_n``. The route
(``spares/route.tcl``, as in release 1.2) laid again 74 scan enable nets within 10 um of a changed net's route.
The first attempt stopped at once on ``[ERROR DRT-1231] Pin u_scan.eigenvector\[666\]$_SDFFE_PP0P_/SE does not
have access point``, and the second, with that pin's net laid again too, converged at its seventh pass with
0 violations in 14 min 21 s. The compare found the ten clock trunk nets unchanged (``trunk_def: 10 rule nets
have the same wires``), and their wires were read back as they were.

Sign-off
--------

``signoff run signoff/eufaula_doa-eco2.toml``::

    PASS  frozen       7 of 7 items passed, 542 s
    PASS  gatesim      24 of 24 items passed, 717 s
    PASS  equiv        6 of 6 items passed, 780 s
    PASS  slack        36 of 36 items passed, 1093 s
    PASS  routing      6 of 6 items passed, 1691 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS eufaula_doa-eco2: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The lock had nothing to compare, because the clone had no locked copy beside it; ``signoff lock`` in the
project gave LOCK PASS. The frozen check kept ports, base layers, placement, clock tree, pins, pin order and
outline with 0 changes each, and counted 0 cells added, removed, resized or moved and 75 nets rerouted. A
compare of the NETS sections of the two final DEFs as text finds 79 old nets with other lines: the 7 whose pins
changed, 71 of the 75 that the route laid again, and ``net668``, which the router laid again of its own accord. Equiv
proved 12,143 register next states and 67 outputs equal to the synthesized netlist of the changed RTL, and
the gate-level runs passed all twelve bench runs on both netlists from four starts each.

Every own check then passed on the final database::

    FOURSTATE PASS
    clock_report func SS: pass: insertion 308.3 ps at u_control.threshold[6]$_SDFFE_PP0P_/CLK (limit 350)
    clock_report func SS: pass: skew 27.5 ps over 12089 flops and 14 memory clock pins (limit 80)
    clock_report func SS: pass: slew 55.7 ps at clock_tap_4/A, worst of 17125 clock pins, 0 over 60 ps
    clock_report func SS: pass: 352 port registers, worst -11.2 ps from the mean 271.2 ps at u_result.m_axis_tdata[32]$_SDFFCE_PP0P_/CLK, 0 beyond 47 ps
    vt_share: pass: SLVT is 25.1% of the cells (limit 32%)
    utilization: pass: starting utilization 53.9% (54%, within 1 point)
    slice_check: pass: 1644 registers of 2 lanes, largest displacement 0.000 um (g_lane\[0\].u_lane.result_im\[0\]$_DFF_P_), 0 beyond 1 um
    scan_shift: chain 6, 1500 flops, 219 bits compared, 0 wrong
    SCAN PASS

The clock report passed in both modes at SS, TT and FF (clock-pin slew 55.7, 53.0 and 54.3 ps). The chains hold
1,500 to 1,519 registers, 12,089 in all, as in release 1.2. ``make eco2-signoff`` took 42 min 3 s. ``make
eco2-handoff`` then wrote the views of release 1.3 and loaded each back in 6 min 41 s: ``HANDOFF PASS: 24 of
24 passed``.

.. list-table:: Release 1.2 (run spares-trunk) against release 1.3 (this run)
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Setup WNS at SS, func and shift
     - +2.5 ps, +1,211.3 ps
     - +2.5 ps, +1,212.5 ps
   * - Hold at FF and SS
     - +5.9 ps, +29.0 ps
     - +6.0 ps, +29.0 ps
   * - ``rst_n`` to ``s_axis_tready``, setup at SS and hold at FF
     - –
     - +90.3 ps, +88.3 ps
   * - Power at TT
     - 79.26 mW
     - 79.26 mW
   * - IR drop, VDD and VSS
     - 1.26%, 1.39%
     - 1.26%, 1.39%
   * - Wire length
     - 740,878 um
     - 741,200 um
   * - Insertion and skew at SS
     - 308.2 ps, 27.4 ps
     - 308.3 ps, 27.5 ps

The path from ``rst_n`` in the functional mode, from ``make eco2-timing`` on the extracted route (ps)::

    289.7  289.7   clock network delay (propagated)
    470.0  759.7 ^ input external delay
      8.2  767.9 ^ rst_n (in)
     45.5  813.4 ^ spare_c71_buf_1/Y (BUFx2_ASAP7_75t_L)
     70.0  883.4 ^ spare_c53_buf_2/Y (BUFx2_ASAP7_75t_L)
     93.2  976.5 ^ spare_c34_buf_0/Y (BUFx2_ASAP7_75t_L)
     48.2 1024.7 v spare_c09_nand2_3/Y (NAND2x1_ASAP7_75t_L)
     20.6 1045.3 ^ spare_c09_inv_3/Y (INVx2_ASAP7_75t_L)
      1.0 1046.3 ^ u_ingest.s_axis_tready$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
          1136.6   data required time
            90.3   slack (MET)

Not checked or open
-------------------

- Releases 1.0 to 1.2 were built again on a new machine, and their databases were not compared with those of
  run spares-trunk, which are not on it. Their sign-offs were not run again in this run.
- ``make eco2-timing`` loads both corners with one SPEF and read the worst hold at FF as +3.4 ps, where the
  sign-off, one corner at a time, gives +6.0 ps. Its figures for the ``rst_n`` path stand beside the sign-off's,
  which passes every path.
- The spare map was not made again for release 1.3. Five spares are now in use, and each of their clusters
  keeps other spares of the same kind.
