ECO 1: routing the changed nets
===============================

These runs built the stages of ECO 1 (the seven-bit detection number) on the final database of release 1.0
from run signoff-clean, in one build folder, while the stages were written. Each ran on 8 threads, and each
decided a step of ``eco/edit.tcl`` or ``eco/route.tcl``. The figures come from the stages' own logs and from
the project's timing script (``eco/timing.tcl``) on the SPEF that ``eco/extract.tcl`` wrote, not from the
sign-off. Run eco1-clean gives the signed-off figures.

Netlist and edit
----------------

``eco/cones.py`` found 21 new registers in the synthesis of the changed RTL. The first patch widened
``bank_number`` and ``header_number`` in place, and the edit stage stopped at once::

    Error: edit.tcl, 134 eco_edit: cannot create u_ingest.bank_number\[4\]$_DFFE_PP_ (SDFHx1_ASAP7_75t_L)

Flattened, the widened array renumbers its bits, so the new bit 4 of bank 0 took the name of the old bit 0 of
bank 1. The RTL patch was rewritten so that the upper bits live in arrays of their own, and every register of
release 1.0 keeps its name. The cones then came to 79 new gates, with 8 gates of release 1.0 reused, 25 old
pins read and 3 ports taken from tie cells. The first placement put the new registers at the mean of their
pins, up to 45 um from the registers of their arrays (``u_control.detection_number[4]`` at x = 167.9 um
against 121 to 122 um for bits 0 to 3), so each new register now stands among its array's registers.

Incremental detailed routing
----------------------------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Set-up
     - Result
   * - 1
     - router's own pin access, every old wire kept
     - ``[ERROR DRT-1231] Pin g_lane\[1\].u_lane.product_carry_q\[47\]$_DFF_P_/SE does not have access point``
       at 20% of the first pass
   * - 2
     - pin access stored beforehand, that pin's net routed anew
     - first pass done with 879 markers, then DRT-1231 on
       ``u_lag_gather.g_accumulator\[9\].u_accumulator.sum_re\[32\]$_DFF_P_/SE`` in the second
   * - 3
     - stored pin access for the old cells only (``-no_pin_access`` on the edited database)
     - signal 6 in ``GuideProcessor::coverPins``: the new cells had no access points
   * - 4
     - stored pin access for every cell, all 212 scan enable nets routed anew
     - converged at pass 8 with no marker, 15 min, 24.8 GB peak; the database was lost because the script was
       edited while the router ran, and the session read the rest of the file from the changed text
   * - 5
     - as attempt 4
     - converged at pass 8 with no marker, 16 min
   * - 6
     - as attempt 4, after the timing fixes below
     - converged at pass 9 with no marker, 21 min, on a loaded machine

Both stops were on the scan enable pin of an untouched scan flop, on a net that the ECO had not changed. In the
router's source the first three passes keep every net that has wires, but they still take in each pin that
such a net's wire touches inside the pass's window, and they stop when none of that pin's access points lies
inside the window. The SDFH scan enable pin is an M2 bar of 1.018 um, the longest M2 pin of any cell in the
block, so an old wire can touch it well away from its access points. Routing every scan enable net anew from
its guides removed the stops. ``route_unblock.txt`` and six attempts in the make rule stand for any other pin.

Timing of the new paths
-----------------------

.. list-table:: Timing script on the extracted database, ps
   :header-rows: 1

   * - Check
     - Attempt 5
     - Attempt 6
   * - Setup at SS, worst of the block
     - −11.5 (``m_axis_tdata[15]`` output)
     - +4.0
   * - Setup at SS, result outputs 13 to 15
     - −11.5, +16.5, +22.1
     - +92.0, +97.1, +86.2
   * - Hold at FF, worst new path
     - +3.4 (scan input of ``m_axis_tdata[15]``)
     - +18.1
   * - Hold at FF, worst of the block
     - +3.4
     - +3.5

The output miss came from the old buffers of the tied bits, which release 1.0 left where their tie cells were,
at x = 188 to 198 um and y = 31 um, some 150 um from the pins. The path ran from the new register beside the
pins to that buffer and back, with an x1 inverter and the x2 buffer driving the two long wires (slew 277 ps at
the buffer's input). Moving the register beside the old buffer was tried at global route and made things
worse (−42.6 ps on the register's data input and −10.4 ps of hold at FF on its scan input), so the register
stays beside the pins, its inverter is an x3, and a new x4 buffer beside the old one drives the pin. Each new
register also takes its scan input through a buffer.

The dev runs' figures of the frozen check were 124 cells added, 3 removed (the tie cells), none resized or
moved and 485 nets rerouted: 173 nets with changed pins, the 212 scan enable nets and about 100 old nets that
the router ripped up beside markers.

Not checked here: the sign-off's own timing, DRC and LVS of these databases, which run eco1-clean covers.
