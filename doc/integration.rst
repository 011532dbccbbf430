Eufaula-DOA integration notes
=============================

Eufaula-DOA is delivered as one hard block for the radar processor's top level. This note gives what chip
integration needs to place, connect, clock, power and time it. The ports and their protocol are given in the
interface document (Eufaula-DOA interface), and the design in the specification (Eufaula-DOA specification).

The figures in this note come from run route-trunk, the signed-off run, and its views from that run's final
database.

Release 1.1 (ECO 1) changes only the result beat: bits 15 to 13 of ``m_axis_tdata`` carry bits 6 to 4 of the
detection number, driven by new registers. Their x4 output buffers stand beside the old buffers of the tied
bits, about 150 um from the pins, so the SS view gives those three outputs 15.9 to 17.4 fF of pin capacitance
(the wire to the pin), against 0.2 fF on ``m_axis_tdata[12]``, and clock-to-output arcs that include that wire. Its
block keeps release 1.0's outline, pins, pin order and placement. The frozen check of run eco1-clean gave 124
cells added, 3 removed (the tie cells of those bits), 1 resized (a flop to SLVT), none moved and 485 nets
rerouted, and its sign-off gave setup +4.0 ps at SS and hold +6.3 ps at FF. ``make eco-handoff`` writes its
views into ``build/eco1/handoff``. Every other figure of this note holds for both releases within the
differences listed in runs/eco1-clean.rst.

Views
-----

``make handoff`` writes the hand-off views from the final routed database into one folder and then loads each
view back into the tool that consumes it. The database and the folder can be given, and default to
``build/flow/6_final.odb`` and ``build/handoff``. The GDS is taken from beside the database.

.. code-block:: sh

   make handoff FINAL_DB=/path/to/6_final.odb HANDOFF_DIR=/path/to/views THREADS=2

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - File
     - Contents
     - Read back by
   * - ``eufaula_doa.gds``
     - Layout of the block, streamed by the flow
     - KLayout
   * - ``eufaula_doa.lef``
     - Abstract with the outline, pins and obstructions
     - OpenROAD, against the netlist's ports
   * - ``eufaula_doa.v``
     - Sign-off netlist with the scan chains, without taps and fillers
     - OpenROAD with the cells' LEFs, and OpenSTA
   * - ``eufaula_doa.spef``
     - Parasitics extracted from the final database
     - OpenSTA, with the netlist
   * - ``eufaula_doa_func.sdc``, ``eufaula_doa_shift.sdc``
     - Flat constraints of each mode
     - OpenSTA, with the netlist and SPEF
   * - ``eufaula_doa_ss.lib``, ``eufaula_doa_ff.lib``
     - Timing views at SS and FF in the functional mode
     - OpenSTA, through a wrapper of the block's ports

The abstract, the netlist and the SPEF are written in one OpenROAD session. Each timing view and each flat SDC
is written in a session of its own with one corner's cell views loaded, because with several corners loaded the
fast view takes the slow clock-to-output and hides hold at the top level. The read-back
(``scripts/handoff_check.py``, run again alone by ``make handoff-check``) fails on a missing or empty file, a
tool that does not load a view or exits with an error, any warning or error in a tool's log, a pin that is not
on its edge and layer, a loaded net without parasitics, a port of the timing view without an arc, and a fast
view whose latest clock-to-output is not below the slow view's. Its findings go to ``readback.txt`` and the
tools' logs to ``logs/`` in the same folder. Any view can be pointed at another file (``HANDOFF_LEF`` and so on),
and ``tests/cases/handoff_truncated.lef``, the abstract cut off in the middle of a pin, makes it fail:

.. code-block:: sh

   make handoff-check HANDOFF_DIR=/path/to/views HANDOFF_LEF=$PWD/tests/cases/handoff_truncated.lef

.. list-table:: Read-back of the views, ``scripts/handoff_check.py`` on run route-trunk
   :header-rows: 1
   :widths: 20 8 72

   * - Check
     - Result
     - Findings
   * - netlist
     - pass
     - 112333 instances, 10 memories. 348 ports. No warning or error.
   * - lef
     - pass
     - Class BLOCK. 348 signal pins on their edges, M4 or M6, 0 misplaced, 0 ports without a pin. VDD has 21 shapes on M9. VSS has 21 shapes on M9. Obstructions on M1 to M9, outline 261.900 x 130.950 um. No warning or error.
   * - timing func
     - pass
     - 0 loaded nets without parasitics (933 drivers with no load), 0 partly annotated. Clock period 938.0 ps, worst setup slack 5.1 ps, worst hold slack 31.3 ps. No warning or error.
   * - timing shift
     - pass
     - 0 loaded nets without parasitics (933 drivers with no load), 0 partly annotated. Clock period 10000.0 ps, worst setup slack 1327.4 ps, worst hold slack 27.7 ps. No warning or error.
   * - model SS
     - pass
     - 72 outputs and 271 inputs with arcs, 0 without. No warning or error.
   * - model FF
     - pass
     - 72 outputs and 271 inputs with arcs, 0 without. No warning or error.
   * - model SS and FF
     - pass
     - Latest clock to output 373.2 ps at FF against 607.4 ps at SS.
   * - gds
     - pass
     - Top cells eufaula_doa. Extent 0.000 0.000 to 261.900 130.950 um, outline 261.900 x 130.950 um. Memories 3 fakeram7_256x32, 4 fakeregfile_128x64, 3 fakeram_256x64 as references. 196 standard cell types placed, 1860854 references.

The netlist of run route-trunk is identical to the sign-off's own netlist, and its SPEF to the sign-off's
extraction at SS except for the date line. Read back with the func SDC, they give the sign-off's worst slack at
SS (+5.1 ps setup and +31.3 ps hold).

GDS
~~~

The GDS holds the ten memories as references to the cells ``fakeram7_256x32``, ``fakeregfile_128x64`` and
``fakeram_256x64``, and these cells are empty, because the kit has no layout for the memories. Their layout must
be merged from the memories' own GDS before the chip is streamed out. The block's DRC and LVS in the
sign-off ran without it. The read-back writes this note with the empty cells' names to ``eufaula_doa_gds.txt``.

Abstract
~~~~~~~~

The abstract is written by ``write_abstract_lef -bloat_occupied_layers``. Every layer that the block uses, M1 to
M9, is obstructed over the whole width of the block and from y = 0.751 to 130.541 um, so the top level cannot
route across the block, not even on M8 and M9 between the supply straps. An abstract that obstructs M8 and M9 only
at the straps would have to be written by other means. The abstract carries no antenna data, so antenna
violations on nets into the block are not seen by the top level's antenna check.

Timing views
~~~~~~~~~~~~

The views are written by ``write_timing_model`` from the extracted database with the functional constraints
loaded. That command counts an input's driver into the arcs that start there and the clock port's driver into
every arc, so the block's ``set_driving_cell`` (a BUFx4 on every input) is skipped while the SDC is read, and
every input gets an ideal edge. The top level's own drivers then count once, at the top. Output arcs are tables
over the load. Every arc is referred to the ``clk`` pin with the block's clock tree included, which the view
gives as clock tree paths at ``clk``, so the top level must time the block with a propagated clock.

``scan_en`` has no arc, because the functional mode holds it at 0. In the views of release 1.0,
``m_axis_tdata[15:13]`` have no arc, because they are tied to zero. In those of release 1.1 (``make
eco-handoff``) they carry bits 6 to 4 of the detection number and have clock-to-output arcs like the other result
bits. VDD and VSS appear in the views as input pins without arcs. Whether OpenSTA folds the
block's clock uncertainty into the check arcs was not checked.

.. list-table:: Timing views, read back in OpenSTA, run route-trunk (ps, estimate)
   :header-rows: 1
   :widths: 10 22 22 18 18

   * - Corner
     - Clock tree path at ``clk``
     - Clock to output
     - Largest input setup
     - Largest input hold
   * - SS
     - 244.3 to 284.7
     - 366.9 to 607.4
     - 87.3
     - 181.9
   * - FF
     - 173.2 to 203.1
     - 242.0 to 373.2
     - -13.9
     - 146.7

The figures are those of the read-back, with the clock propagated, 0 ps of delay at every port and no load on
the outputs.

Flat SDC
~~~~~~~~

Each mode's SDC is the block's constraints written out flat by OpenSTA with the tree built. Times are in ps and
capacitances in fF. The port budgets count from the clock pin of the register nearest the mean arrival, which
the SDC names (``u_scan.eigenvector[187]$_SDFFE_PP0P_/CLK`` in run route-trunk), so the SDCs serve the block's
own netlist and SPEF, for example in flat timing of the chip, and not the timing views.

Placement and pins
------------------

The outline is a rectangle of 261.900 x 130.950 um, twice as wide as it is tall. The input stream's pins are
centred on the west edge in bit order, so the block should face the stream switch that feeds it. The result
stream, ``rst_n`` and the scan ports are on the east edge, and ``clk`` is the northmost pin of that edge, where the
SoC's clock spine ends. The ten SRAM macros stand in one row along the north edge. Consecutive pins alternate
between M4 and M6. Signal routing inside the block uses M1 to M7, and M8 and M9 carry the supply straps.

.. list-table:: Signal pins (generated by ``scripts/pin_table.py`` from the abstract of run route-trunk, locations in um)
   :header-rows: 1
   :widths: 22 10 8 24 36

   * - Pin
     - Direction
     - Edge
     - Layer
     - Location
   * - ``s_axis_tdata[255:0]``
     - input
     - west
     - M4 (even bits), M6 (odd bits)
     - y = 52.938 (bit 0) to 77.456 (bit 255)
   * - ``s_axis_tuser[2:0]``
     - input
     - west
     - M4 (even bits), M6 (odd bits)
     - y = 77.514 (bit 0) to 77.706 (bit 2)
   * - ``s_axis_tlast``
     - input
     - west
     - M6
     - y = 77.840
   * - ``s_axis_tvalid``
     - input
     - west
     - M4
     - y = 77.898
   * - ``s_axis_tready``
     - output
     - west
     - M6
     - y = 78.032
   * - ``clk``
     - input
     - east
     - M4
     - y = 128.874
   * - ``rst_n``
     - input
     - east
     - M6
     - y = 128.784
   * - ``m_axis_tready``
     - input
     - east
     - M4
     - y = 128.682
   * - ``m_axis_tvalid``
     - output
     - east
     - M6
     - y = 128.592
   * - ``m_axis_tlast``
     - output
     - east
     - M4
     - y = 128.490
   * - ``m_axis_tdata[63:0]``
     - output
     - east
     - M4 (even bits), M6 (odd bits)
     - y = 122.346 (bit 0) to 128.400 (bit 63)
   * - ``scan_en``
     - input
     - east
     - M6
     - y = 122.256
   * - ``scan_in[7:0]``
     - input
     - east
     - M4
     - y = 112.842 (bit 0) to 8.538 (bit 7)
   * - ``scan_out[7:0]``
     - output
     - east
     - M6
     - y = 112.784 (bit 0) to 8.464 (bit 7)

``python3 scripts/pin_table.py eufaula_doa.lef RUN --csv pins.csv`` writes the same table, and with ``--csv``
one row for every pin.

Clock and reset
---------------

The block has one clock, ``clk``, at 938 ps in functional mode and 10 ns (100 MHz) in scan shift. No input is
asynchronous, and no synchronizer is needed at the boundary. ``rst_n`` is synchronous and active low. It must
stay low for at least eight rising edges of ``clk``. The block keeps ``s_axis_tready`` low from the second edge
of reset until at least the fourth edge after it ends, and ``m_axis_tvalid`` low from the third edge of reset.
``rst_n`` drives the ``s_axis_tready`` register beside the west pins as well as the reset pipeline at the east
pins, and both paths are timed against its 470 ps input budget.

The figures below are those of the project's clock report, with the extracted parasitics of the final database.
Insertion is the latest arrival at a register or memory clock pin after the edge at ``clk``. The mean arrival is
that over all flops, and the port registers' offset is the largest of the flops on a port path from that mean.

.. list-table:: Clock tree, ``scripts/clock_report.tcl`` on run route-trunk (ps)
   :header-rows: 1
   :widths: 8 8 10 8 9 22 10 14

   * - Mode
     - Corner
     - Insertion
     - Skew
     - Tap spread
     - Largest clock-pin slew
     - Mean arrival
     - Port registers from the mean
   * - func
     - SS
     - 307.9
     - 27.1
     - 3.4
     - 55.8
     - 271.1
     - -11.2
   * - func
     - TT
     - 247.6
     - 22.5
     - 4.1
     - 53.1
     - 217.6
     - +9.9
   * - func
     - FF
     - 217.7
     - 20.8
     - 5.0
     - 54.4
     - 190.5
     - +9.6
   * - shift
     - SS
     - 307.9
     - 27.1
     - 3.4
     - 55.8
     - 271.1
     - -11.2
   * - shift
     - TT
     - 247.6
     - 22.5
     - 4.1
     - 53.1
     - 217.6
     - +9.9
   * - shift
     - FF
     - 217.7
     - 20.8
     - 5.0
     - 54.4
     - 190.5
     - +9.6

Every clock pin meets the 60 ps slew limit at every corner, the worst at 55.8 ps at SS.

Port budgets
------------

The port budgets count from the mean clock arrival at the block's registers (271.1 ps after the edge at ``clk``
at SS, 217.6 ps at TT and 190.5 ps at FF in run route-trunk). The top level must therefore balance its own
tree so that the registers on the other side of each port are clocked at that mean arrival, taking the block's
insertion delay into account.

.. list-table:: Port budgets from the mean clock arrival (ps), from the sign-off limits
   :header-rows: 1
   :widths: 20 8 8 16 24 24

   * - Ports
     - Mode
     - Period
     - Inputs reach the pin
     - Outputs leave to the capturing register
     - Driver and load
   * - ``m_axis_*``, ``rst_n``
     - func
     - 938
     - 0 to 470
     - 470, no hold after 0
     - BUFx4_ASAP7_75t_L, 5 fF
   * - ``s_axis_*``
     - func
     - 938
     - 0 to 375
     - 375, no hold after 0
     - BUFx4_ASAP7_75t_L, 5 fF
   * - ``scan_*``
     - func
     - 938
     - 0 to 375.2
     - 375.2, no hold after 0
     - BUFx4_ASAP7_75t_L, 5 fF
   * - ``m_axis_*``, ``rst_n``
     - shift
     - 10000
     - 0 to 470
     - 470, no hold after 0
     - BUFx4_ASAP7_75t_L, 5 fF
   * - ``s_axis_*``
     - shift
     - 10000
     - 0 to 375
     - 375, no hold after 0
     - BUFx4_ASAP7_75t_L, 5 fF
   * - ``scan_*``
     - shift
     - 10000
     - 0 to 4000
     - 4000, no hold after 0
     - BUFx4_ASAP7_75t_L, 5 fF

An input must reach its pin within the budget after the mean arrival, at most the late value at the top
level's slow corner and no earlier than the early value at its fast corner. For an output, the late value is
what the block leaves for the top level's path from the pin to its capturing register, setup included, and the
capturing register must need no hold time beyond the early value. The budgets hold for a driver no weaker than
a BUFx4 and a load of at most 5 fF at every pin, with the block's own clock uncertainty of 30 ps for setup and
8 ps for hold. The scan ports get 40% of the period in either mode. ``scan_en`` is held at 0 in the functional
mode, so its budget applies in shift only.

.. list-table:: Worst slack, sign-off of run route-trunk (ps)
   :header-rows: 1
   :widths: 15 15 20 20

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - SS
     - +5.1
     - +31.3
   * - func
     - TT
     - +168.6
     - +16.6
   * - func
     - FF
     - +230.8
     - +5.9
   * - shift
     - SS
     - +1327.4
     - +27.7
   * - shift
     - TT
     - +2220.4
     - +16.6
   * - shift
     - FF
     - +2752.0
     - +5.9

Setup and hold are met at every corner in both modes. The worst setup path at SS in the functional mode has
5.1 ps to spare, and the outputs meet setup at SS with 179.0 ps to spare.

Power
-----

VDD and VSS are fed at the block's M9 straps, which are its supply pins. The static drop inside the block must
stay within 3% of the supply with 2.0 mW drawn by each SRAM, and the top level's own drop adds to it. The
sign-off analysed the drop with ideal supplies on every M9 pin shape, so the top level must feed every strap.

.. list-table:: Supply pins and static IR drop, sign-off of run route-trunk (estimate)
   :header-rows: 1
   :widths: 8 8 26 18 8 32

   * - Rail
     - Layer
     - Pins
     - Drop
     - Limit
     - Worst instance (um)
   * - VDD
     - M9
     - 21 straps, 0.8 and 1.6 um wide
     - 1.26% (8.8 mV)
     - 3%
     - _192763_ at 240.516, 49.41
   * - VSS
     - M9
     - 21 straps, 0.8 and 1.6 um wide
     - 1.39% (9.71 mV)
     - 3%
     - clock_memory_10 at 84.51, 127.98

.. list-table:: Power at TT in mode func on the bench run ``+test=workload``, sign-off of run route-trunk (mW, estimate)
   :header-rows: 1
   :widths: 20 40 20

   * - Split
     - Part
     - Power
   * - By group
     - Clock network
     - 10.51
   * - By group
     - Registers
     - 10.37
   * - By group
     - Logic
     - 14.30
   * - By group
     - Memories
     - 43.94
   * - By kind
     - Internal
     - 43.87
   * - By kind
     - Switching
     - 13.52
   * - By kind
     - Leakage
     - 1.73
   * - By kind
     - Stated for the memories
     - 20.00
   * - Total
     -
     - 79.13

The activity is that of the bench's workload test without cell delays, so glitch power is left out. The
memories count with their Liberty power and, on top of it, the 2.0 mW that the sign-off configuration states
for each of them.

Test
----

Scan is full, in eight chains between ``scan_in[7:0]`` and ``scan_out[7:0]``, shifted at 10 ns (100 MHz).
``scan_en`` selects shift and also forces every clock gate open. It must be held at 0 in functional mode. The
kit's scan flop has only an inverted output, so every flop inverts, and the tester's expected data alternates
in polarity along a chain. A chain of odd length therefore inverts from ``scan_in`` to ``scan_out``, and a chain
of even length does not. The chain order follows placement and is fixed by the netlist.

.. list-table:: Scan chains, ``scripts/scan_chains.tcl`` and ``scripts/scan_shift.sh`` on run route-trunk
   :header-rows: 1
   :widths: 36 12 18 34

   * - Chain
     - Flops
     - Polarity
     - Shift simulation
   * - ``scan_in[0]`` to ``scan_out[0]``
     - 1493
     - inverting
     - 201 bits, 0 wrong
   * - ``scan_in[1]`` to ``scan_out[1]``
     - 1494
     - not inverting
     - 200 bits, 0 wrong
   * - ``scan_in[2]`` to ``scan_out[2]``
     - 1493
     - inverting
     - 201 bits, 0 wrong
   * - ``scan_in[3]`` to ``scan_out[3]``
     - 1494
     - not inverting
     - 200 bits, 0 wrong
   * - ``scan_in[4]`` to ``scan_out[4]``
     - 1493
     - inverting
     - 201 bits, 0 wrong
   * - ``scan_in[5]`` to ``scan_out[5]``
     - 1494
     - not inverting
     - 200 bits, 0 wrong
   * - ``scan_in[6]`` to ``scan_out[6]``
     - 1493
     - inverting
     - 201 bits, 0 wrong
   * - ``scan_in[7]`` to ``scan_out[7]``
     - 1494
     - not inverting
     - 200 bits, 0 wrong

Bit-slice array
---------------

The lane result registers and the lag accumulators stand in a locked array of one column a bit (Eufaula-DOA
specification, Bit-slice array). Each lane and accumulator bank is one row of the array.

.. list-table:: Bit-slice registers, ``scripts/slice_table.tcl`` on run route-trunk
   :header-rows: 1
   :widths: 30 14 14 20 22

   * - Row
     - Registers
     - Columns
     - Registers a column
     - Largest displacement (um)
   * - Lane 0
     - 66
     - 66
     - 1
     - 0.000
   * - Lane 1
     - 66
     - 66
     - 1
     - 0.000
   * - Accumulator bank 0
     - 84
     - 84
     - 1
     - 0.000
   * - Accumulator bank 1
     - 84
     - 84
     - 1
     - 0.000
   * - Accumulator bank 2
     - 84
     - 84
     - 1
     - 0.000
   * - Accumulator bank 3
     - 84
     - 84
     - 1
     - 0.000
   * - Accumulator bank 4
     - 84
     - 84
     - 1
     - 0.000
   * - Accumulator bank 5
     - 84
     - 84
     - 1
     - 0.000
   * - Accumulator bank 6
     - 84
     - 84
     - 1
     - 0.000
   * - Accumulator bank 7
     - 84
     - 84
     - 1
     - 0.000
   * - Accumulator bank 8
     - 84
     - 84
     - 1
     - 0.000
   * - Accumulator bank 9
     - 84
     - 84
     - 1
     - 0.000
   * - Accumulator bank 10
     - 84
     - 84
     - 1
     - 0.000
   * - Accumulator bank 11
     - 84
     - 84
     - 1
     - 0.000
   * - Accumulator bank 12
     - 84
     - 84
     - 1
     - 0.000
   * - Accumulator bank 13
     - 84
     - 84
     - 1
     - 0.000
   * - Accumulator bank 14
     - 84
     - 84
     - 1
     - 0.000
   * - Accumulator bank 15
     - 84
     - 84
     - 1
     - 0.000
   * - Accumulator bank 16
     - 84
     - 84
     - 1
     - 0.000
   * - Accumulator bank 17
     - 84
     - 84
     - 1
     - 0.000
   * - Whole array
     - 1644
     - 84
     - 18 to 20
     - 0.000

Estimates
---------

The memories' Liberty is typical only, and it serves at every corner with a derate of 10% on their delays. The
figures that rest on it are therefore estimates:

- the timing views, the worst slack and the port figures of the read-back, wherever a path starts or ends at a
  memory
- the clock insertion, whose latest pin is a memory clock pin at SS and TT, and the memories' share of the
  skew
- power, where the memories count with their Liberty power and 2.0 mW each
- the IR drop, which takes the same 2.0 mW a memory

Rebuilding the tables
---------------------

The figure tables of this note are written by ``scripts/integration_tables.py`` from one run's outputs: the
sign-off's ``report.json``, the logs of ``scripts/checks.mk`` (``clock-report``, ``scan-shift``) and of
``scripts/slice_table.tcl``, and the folder of ``make handoff`` with its read-back. With ``--update`` it
replaces each table of this note by its title.

.. code-block:: sh

   make clock-report scan-shift FINAL_DB=$DB CHECKS_DIR=$CHECKS CHECK_THREADS=2
   env PROJECT_ROOT=$PWD SLICE_DB=$DB openroad -no_init -no_splash -exit scripts/slice_table.tcl \
     > $CHECKS/slice_table.log
   python3 scripts/integration_tables.py --run NAME --report build/signoff-full/report.json \
     --checks $CHECKS --handoff build/handoff --update doc/integration.rst
