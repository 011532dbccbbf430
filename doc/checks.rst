Eufaula-DOA implementation checks
=================================

The sign-off command judges timing, layout and function against its own rules. A few targets of the block are
not among them: the shape of the clock tree, the share of SLVT cells, the starting utilization, the bit-slice
placement, reset behaviour in four-state simulation and the scan chains. Each has a short script under
``scripts/`` and a make target in ``scripts/checks.mk``. Every script prints one line for each figure it
measures, with ``pass`` or ``FAIL``, and exits with a non-zero status on any miss. A database, tool or report
that cannot be read, or a simulation that times out, is a failure.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Target
     - Reads
     - Limit
   * - ``fourstate``
     - RTL
     - No unknown value on ``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tlast`` or ``scan_out`` at any clock
       edge after an eight-cycle reset
   * - ``clock-report``
     - ``CLOCK_DB``
     - At the slow corner: insertion at most 350 ps, skew at most 80 ps, trunk taps within 15 ps of each other.
       At every corner: clock slew at most 60 ps, port registers within 47 ps of the mean arrival
   * - ``vt-share``
     - ``FINAL_DB``
     - SLVT at most 32% of the cells
   * - ``utilization``
     - ``STARTING_DB``, ``FINAL_DB``
     - Starting utilization 54%, within 1 point
   * - ``slice-check``
     - ``SLICE_DB``
     - Every slice register within 1 um of its site
   * - ``scan-shift``
     - ``SCAN_DB``
     - Every chain shifts a pattern from ``scan_in`` to ``scan_out`` in exactly its length
   * - ``spare-map``
     - release 1.2's final database
     - Every standard cell within 30 um (Manhattan) of a spare of each kind: inverter, buffer, NAND2, NOR2,
       AND-OR-invert, OR-AND-invert, XOR or XNOR, scan register
   * - ``checks``
     -
     - All of the above except ``spare-map``, which ``make spares-signoff`` runs

The database variables default to the flow's own databases in ``build/flow``: ``2_floorplan.odb`` for
``STARTING_DB`` and ``6_final.odb`` for the others. ``CLOCK_DB`` can name the database after clock tree
synthesis as well. Logs and simulation files go to ``build/checks``. The OpenROAD sessions take
``CHECK_THREADS`` threads (3 by default).

Four-state simulation
---------------------

Icarus cannot read the RTL's packed array parameters, so ``scripts/fourstate.sh`` first elaborates the RTL of
``design.json`` with Yosys (``read_slang``, ``proc``) into flat Verilog. The memories keep their models from
``tb/models`` and the clock gate cell gets the latch model in ``tests/fourstate``. The testbench
``tests/fourstate/fourstate_tb.sv`` starts every register and memory unknown, holds ``rst_n`` low for the first
eight edges, leaves the inputs idle for 100 cycles with unknown data, and then offers the beats of
``tests/cases/workload.in.hex`` with random stalls for 400 cycles while ``m_axis_tready`` toggles at random.
A beat stays on the port until it is taken. The control outputs are sampled at every rising and falling edge
from the first edge that samples ``rst_n`` high, and an unknown or floating bit fails the run, as does any
assertion of the RTL that fails on unknown values.

In the active phase the engine takes the table packets and the first snapshot packets, but no detection
completes, so no result beat is sent. ``FOURSTATE_PLUSARGS=+active_cycles=N`` runs longer. Data outputs such as
``m_axis_tdata`` are not checked. Because ``proc`` turns every ``if`` into a multiplexer, an unknown condition
gives an unknown result wherever the two branches differ. This is more pessimistic than the RTL's own
semantics, where an unknown condition takes the ``else`` branch, and closer to the netlist.

To see it fail, copy ``rtl/`` into ``build/``, take ``m_axis_tvalid`` out of the ``port_reset`` branch of
``doa_result.sv`` and run ``scripts/fourstate.sh`` with that copy as its argument.

Clock tree
----------

``scripts/clock_report.tcl`` runs once for each mode (``func`` at 938 ps, ``shift`` at 10 ns) and corner (SS,
TT, FF) in a session of its own. It reads the corner's cell views, the memories' typical views and the project
SDC with ``clock_tree_built`` set, and propagates the clock. A routed database is extracted with the platform's
rules, and the parasitics are written and read back as SPEF, because timing does not see them otherwise. Before routing, parasitics are estimated from placement, with clock wires on M5.

The tree is traced from the ``clk`` port through buffers, inverters and clock gates. Its sinks are the clock
pins of the flops and the memories (two on each register file). Arrivals are those of the rising edge.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Figure
     - Measured as
   * - Insertion
     - Largest late arrival at a sink
   * - Skew
     - Spread of the sinks' arrivals, each the mean of its early and late arrival
   * - Taps
     - Spread of the arrivals at the input pins of the instances that match ``CLOCK_TAPS`` (``clock_tap*`` by
       default) on the tree. No match is a failure.
   * - Slew
     - Worst slew at every input and output pin of the tree, sinks included
   * - Port registers
     - Offset of each flop on a path from or to a stream, reset or scan chain port from the mean arrival over
       all flops

``scan_en`` reaches every scan flop, so its fanout is left to the skew figure rather than the port window.
The report does not judge the routing layers or rules of the trunk, and the TT and FF figures for insertion,
skew and taps are printed without a limit.

SLVT share and utilization
--------------------------

``scripts/vt_share.tcl`` counts the standard cells of the final database by the flavour in their names (L, R,
SL), leaving out taps, fill and decap cells, and fails when SLVT cells exceed 32% of the count. Area shares are
printed too.

``scripts/utilization.tcl`` measures the floorplan database as its sizing rule does, cells and memories over
the core area with taps left out, and fails outside 53 to 55%. The final utilization counts taps as well, and
is printed without a limit together with the growth of cell area since the floorplan. Because it reads two
databases, it has no case file: a copy of the floorplan database with every flop swapped for SDFHx4 (56.2%)
shows it failing.

Slice placement
---------------

The slice stage records each register's site in the integer properties ``slice_x`` and ``slice_y`` of the
instance. ``scripts/slice_check.tcl`` compares every such register's location with its record and fails on any
displacement beyond 1 um. It also fails when the number of records differs from the count that the flow
settings give, 2 (lanes × ``slice_product_bits`` + ``slice_accumulators`` × ``slice_sum_bits``), which is 1,710
at three lanes. A register that lost its record is caught this way.

Scan shift
----------

``scripts/scan_chains.tcl`` traces every chain in the database from ``scan_in[c]``, through buffers and
inverters, from each flop's ``QN`` to the next ``SI`` and on to ``scan_out[c]``. It fails on an open or branched
chain, on a chain that ends at another chain's port, and on a scan flop on no chain. It records each chain's
length and whether it inverts, which it does once for each SDFH flop and each inverter, and writes the netlist
without physical cells.

``scripts/scan_shift.sh`` then simulates that netlist in Icarus with cell models that Yosys builds from the
typical Liberty views, a latch model for each clock gate, and the memory models. The testbench
``scripts/scan_shift_tb.sv`` holds ``scan_en`` high, clocks at 10 ns with no cell delays and drives random bits
into all eight chains for the length of the longest chain and 200 cycles more. Every bit seen at ``scan_out``
must equal the bit shifted in a chain length earlier, inverted when the chain inverts, so each chain compares at
least 200 bits. Capture, the clock gates' functional enables and any timing are not checked.

Spare map
---------

``spares/map.tcl`` writes every spare of the final database with its kind, cell, place, cluster, region and tie
net, and the centre and region of every other standard cell, taps and fill left out. ``spares/map.py`` takes
for each cell the nearest spare of each kind, fails when one lies beyond 30 um, and writes the report with the
largest distance of each kind, the spares of each region and the list of spares. A region is that of the
nearest cell of release 1.1 in the spare's row. ``--drop-cluster N`` leaves a cluster out of the map, to see the
check fail, and an unreadable input, a missing column or an unknown kind fails it too.

Clock trunk in the spares route
-------------------------------

The spares route stage (``spares/route.tcl``) gives the rule nets' M6 and M7 wires RECTs at the rule's width
for the router and reads their old wires back after it (doc/backend.rst, Spare cells on the routed block).
``spares/trunk_def.py compare`` stops the stage when the rule nets' wires after the route differ from those it
gave the router, as sorted lines in one spelling; a RECT's TAPER mark is not compared, since its size is drawn.
A DEF without a rule net, DESIGN or UNITS line fails it too.

Test cases
----------

Each Tcl file below is sourced right after its check reads the database, through ``CHECK_CASE``, and must make
the check fail.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Change
   * - ``tests/cases/clock_report_weak_root.tcl``
     - The buffers on the ``clk`` port's net swapped for the smallest buffer
   * - ``tests/cases/vt_share_slvt.tcl``
     - Every RVT cell swapped for its SLVT twin
   * - ``tests/cases/slice_check_moved.tcl``
     - Two slice registers moved by 0.54 um and 1.08 um, of which only the second is reported
   * - ``tests/cases/scan_shift_cut_chain.tcl``
     - One flop's ``SI`` opened, which the trace finds
   * - ``tests/cases/scan_shift_held_enable.tcl``
     - One flop's ``SE`` tied low, which only the simulation finds
   * - ``tests/cases/spare_map`` (``make spare-map-case``)
     - A map of two clusters whose second has no scan register, given to ``spares/map.py`` directly; the target
       passes only when the check fails on the scan register
   * - ``tests/cases/trunk_def`` (``make trunk-def-case``)
     - ``moved.def``: the trunk net of ``reference.def`` with its long M6 wire and RECT 0.064 um higher; the
       target passes only when the compare fails on that net, and only when ``write`` gives ``wires.def`` the
       RECTs of ``reference.def``
