Eufaula-DOA clock tree and routing
==================================

The stages after detailed placement build the clock tree, repair timing against the built tree, route, fill the
rows and stream the GDS. Each stage reads the database of the one before it from ``build/flow`` and writes its own,
so a change restarts the flow at the stage that it touches.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Database
   * - Clock tree
     - ``flow/scripts/cts.tcl``
     - ``4_1_cts.odb``
   * - Post-tree repair
     - ``flow/scripts/post_cts_repair.tcl``
     - ``4_cts.odb``
   * - Global route
     - ``flow/scripts/global_route.tcl``
     - ``5_1_grt.odb``
   * - Detailed route
     - ``flow/scripts/route.tcl``
     - ``5_2_route.odb``
   * - Repair on the extracted database
     - ``flow/scripts/eco.tcl``
     - ``5_3_eco.odb``
   * - Detailed route after repair
     - ``flow/scripts/eco_route.tcl``
     - ``5_4_eco_route.odb``
   * - Extraction of the routed block
     - ``flow/scripts/extract.tcl``
     - ``5_4_eco_route.spef``
   * - Flavour swaps chosen on the extracted block
     - ``flow/scripts/eco_vt.tcl``
     - ``5_5_eco_vt_swaps.txt``
   * - Flavour swaps applied to the routed database
     - ``flow/scripts/eco_vt_apply.tcl``
     - ``5_5_eco_vt.odb``
   * - Fill and final database
     - ``flow/scripts/finish.tcl``
     - ``6_1_fill.odb``, ``6_final.odb``, ``6_final.def``, ``6_final.v``
   * - GDS
     - ``flow/backend.mk``
     - ``6_final.gds``

The make targets are ``cts``, ``route``, ``eco``, ``final``, ``gds`` and ``signoff``. Synthesis and every stage
up to the second detailed route run on 14 threads, and the later stages on ``THREADS`` (8 by default), since a
stage repeats exactly only at the thread count that it ran with. Each stage names its count as a private
target variable. A plain target variable is passed on to every prerequisite that the target builds, and before
release 1.2 that gave the stages ahead of the first detailed route its 14 threads whenever the GDS was built
(``make place`` alone ran them on 8). Every build of record ran them on 14, so their databases do not change.

A stage depends on the database of the stage before it and on a stamp in ``build/stamps`` that holds the
checksums of its own scripts, constraints and settings (``scripts/stamp.sh``). Make writes the stamps when it
reads the makefiles and rewrites one only when a checksum changes, so a checkout laid anew over a finished
build, which gives every file a new date, leaves the build as it is, and a change to one script rebuilds its
stage and the stages after it. A changed file that is changed back still counts as a change. ``make grid-drc`` streams the floorplan's grid alone,
with the memories, tap and end cells, and gives it to the sign-off's deck (runs/grid-stacks). ``make signoff`` builds every stage
that is out of date, runs the sign-off configuration into ``build/signoff-full`` and then the checks of
``scripts/checks.mk`` on the final database. All of them run before the verdict, and any failure fails the target.

Clock tree
----------

The tree has three parts: a trunk from the ``clk`` pin to the core centre, an H-tree from the centre to 16 taps,
and leaf trees that the tree builder makes below the taps. Trunk and H-tree are placed by the script on
BUFx16f (SLVT), and the leaf trees use BUFx4, BUFx8 and BUFx12f (SLVT).

The trunk runs about 195 um from the pin to the centre. Its first buffer stands at the pin, because the port's
driver (a BUFx4) cannot drive a long wire within the 60 ps slew limit. The others divide the way into steps of
about 65 um. Shorter steps of 45 um cost a buffer delay each and put the taps at 230 ps, too late for the
350 ps insertion limit.

The H-tree splits four times, in x by a quarter of the core width, in y by a quarter of its height, and again by
an eighth of each. The 16 taps then stand at the centres of a 4 x 4 grid over the core, and every path from
the centre has the same length. The third level has no buffers, so each second-level buffer drives four taps
over 32 um and 16 um branches. This takes one buffer delay off every sink. A buffer that would fall on a memory
or its keep-out is moved south of the memory row, which shortens a few branches in the north-west by a few
ps of tap spread.

Every register and clock gate is assigned to its nearest tap. The registers of one gate under one tap are cut
into strips of at most 96 across the longer side of their box, and the gate is copied once for every strip,
with the enables of the original. The tree builder gives up to about 100 registers two levels of buffers and
more of them three, which clocked the larger groups 30 to 40 ps later. This gives 166 gates, each of them an
ICGx4 (SLVT) at 0.35 of the way from its tap to the centre of its registers. Placed at the centre, the gates
loaded the tap nets with enough wire to reach 72 ps of slew, and halfway, tap 6 with 18 gate copies still reached
61.4 ps at SS. At 0.35 the worst clock pin reads 60.0 ps at SS with placement parasitics (run route-keepout), and routed, tap
6, whose BUFx16f drove 18 gate copies and a free-clock buffer, reached 64.1 ps (run route-tracks). The
registers on the free clock hang on a BUFx4 at their tap for each strip, which stands in for the delay of a
gate.

Once the leaf trees are built and legalised, a tap net with more than 12 loads, or more than 200 um from its
buffer to its loads in all, is cut into strips across the longer side of its box, and each strip gets a twin of
the tap buffer at the same spot. The reach is taken on the final placement, because gate copies placed in the
pockets under the register files end 20 to 35 um up the channels between them. The tree builder is given the gated nets and the
free-clock nets only, so that it does not buffer the trunk again.

The tree builder balances each net on its own, so a gate copy with a few registers still ends ahead of the
others. After the tree is built, every branch whose mean arrival at SS lies more than 10 ps before the mean
over all registers gets a BUFx4 behind its gate, and this is repeated until no branch does (three rounds on
the current placement).

The memory clock pins (rclk and wclk on each register file, clk on each RAM) are taken off the gated nets before
the tree is built. Afterwards each memory gets a copy of its unit gate halfway from the nearest tap to the
memory's south end, and each clock pin a BUFx8 of its own in the channel beside it. A copy that arrives more
than 10 ps before the registers' mean would get delay buffers like the branches above. The memories are kept off
the tree builder because it builds a separate tree for macros and clocks them well before the registers.

Each buffer that the script adds drives a net of its own name with ``_out`` appended, because a net and a cell
of one name cannot both be read from the Verilog netlist.

The trunk and H-tree nets carry the rule ``clock_trunk``, at three times the width of M6 and M7 (0.096 um) and
twice their spacing (0.064 um). The width is an odd multiple of the layers' width, since the deck marks an even
multiple (M6.W.3 and M7.W.3: 12 markers on the double-width trunk of run route-grid). Every clock net above the leaves is routed on M6 and M7.
The layers' spacing table asks 0.072 um beside a wire of that width. The sign-offs of releases 1.0 and 1.1
found no gap below it; an incremental route on a routed database does not see the trunk at its width, which
release 1.2's route stage allows for (Spare cells on the routed block, below).

Repair
------

After the tree, ``::clock_tree_built`` is set and the constraints are read again, so the port budgets count
from the mean arrival at the built tree. Clock wires are estimated with M5's resistance and capacitance, since
the platform's clock default (51 ohm/um) lies far above the layers that the tree uses.

Every stage estimates wires with per-layer values fitted to the sign-off's extraction of run route-tracks
(``scripts/rc_correlation.tcl``, 45,891 signal nets). The platform's values put wire capacitance 4 to 20% low,
and its Steiner estimate left out the routing detour, so placement estimates read the extraction's 50 worst
paths 82 ps better than extraction, and 16 ps with the fitted values. The global-route estimate kept a gap of
53 ps on those paths, because they run on nets routed well beyond their guides, which no per-layer value
carries. The repair at global route therefore aims at 20 ps of setup slack.

.. list-table::
   :header-rows: 1

   * - Step
     - Setting
   * - Electrical repair
     - 10% slew and capacitance margin
   * - Setup, at SS
     - no margin, 3 passes, utilization at most 70%
   * - Hold, at FF
     - 10 ps margin
   * - Shift mode
     - electrical repair and hold repair with 10 ps margin

In ``func`` the scan enable is held at 0 by case analysis. This hides its fanout of about 12,000 pins from
electrical repair and removes every scan path from hold repair, so both are repaired once more with the
``shift`` constraints. With the scan enable unbuffered, global routing had not ended after ten minutes. Once it
was buffered, it took 68 s.

Routing
-------

Signals are routed on M2 to M7, with M1 used for pins only. M8 and M9 carry the supply mesh alone. Global
routing derates M2 to M7 by 25%. After the first global route, the stage repairs slew, capacitance, setup and
hold on the router's estimate, and routes each repair again incrementally. The technology LEF has no antenna
rules, so no diodes are inserted and ``check_antennas`` only confirms that none apply. Every row is filled with
fillers of all three flavours after detailed routing. No decap is placed, because the kit's decaps carry M1
inside the cell and could land beside a wire's M1 end.

Each memory's signal pins stand in one column, 24 nm wide, on the edge that faces its channel. Where an M5 track
crossed that column, detailed routing found no path to the pins and stopped (DRT-0255). The floorplan therefore
places every memory with its column midway between two M5 tracks. The supply pins are M4 stripes across the
memory, so the grid's vias stay on them.

The pins themselves lie at 60 nm plus a multiple of 48 nm from the memory's origin, which left them 30 nm off
the platform's M4 tracks. M4 allows on-grid wires only, so the router reached each pin by a via from M5 or M3,
and the vias of neighbouring register-file pins, 0.144 um apart, broke the end-of-line rules against each other
(1,368 of 1,871 markers at the nineteenth pass in runs/route-channels). The floorplan therefore lays the M4
tracks again with the pins' offset (42 nm), and global routing keeps M3 and M5 clear for 1 um beside each
register-file pin column, so that every pin leaves on M4. With both, no marker stood at the pin columns after
the fifteenth pass, and detailed routing ended at its pass limit of 24 with 146 markers, 128 of them M3 wires
against the supply via stacks under the M9 straps (runs/route-tracks).

Detailed routing runs until it converges, with the router's own limit of 64 passes. In run route-trunk the first
detailed route converged to no marker at pass 17, and the route after the repair at pass 49. Run signoff-clean,
the whole ``make signoff`` from an empty build folder, converged at the same passes with the same databases.

Repair on the extracted database
--------------------------------

The routed database is extracted with the platform's rules, which gave the sign-off's slack to 0.1 ps on run
route-tracks, and slew, setup and hold are repaired against those wires, setup with 15 ps of margin and hold
with 10 ps in both modes. Placement estimates are set first, so that repair estimates the nets that it changes
while every other net keeps its extracted wires. The cells that were not changed are locked while the new and
resized ones are legalised. Every signal wire is then removed, the block is routed globally again, and a
stage of its own routes it in detail from those guides (``flow/scripts/eco_route.tcl``, ``5_4_eco_route.odb``).

Routing only the nets of the changed cells failed three ways. On run route-tracks, detailed routing stopped on
an untouched neighbour's pin (DRT-1231). On run route-grid, incremental global routing stopped inside the setup
repair (GRT-0703, no segment at a pin), and with the changed nets routed globally after the repair, detailed
routing broke the connectivity of 13,108 nets whose guides missed a pin.

The block routed again still moved its worst paths by 50 to 70 ps (run route-grid: +15.0 ps before, -55.4 ps
after), so the last repair changes only the cells' flavours, which keep their outlines and pins and leave every
wire in place. Setup repair at SS may swap flavours only (``-sequence vt_swap -match_cell_footprint``), the
driver of each net over the slew limit goes to SLVT, and the last cell before each hold miss at FF goes to RVT
where its endpoint keeps 30 ps of setup slack. The global router is opened while the swaps are chosen, because its
callback on a swapped cell crashed without it (signal 11 in ``addDirtyNet``). The stage reads a SPEF that a
session of its own extracts from the routed database (``flow/scripts/extract.tcl``), because extraction drops
the router's patches from the database in memory (22 wires missing from the GDS of run route-grid).

The stage does not write its database. When the repair updates the open global router, the router takes the
wire off every net of a swapped cell (60 swaps left 161 nets without wire in run route-grid-fix). The stage
writes its swaps as a list, and ``flow/scripts/eco_vt_apply.tcl`` applies the list to the routed database in a
session with no timer or router, so every wire stays as the second detailed route left it. That stage stops on
a swap that changes a cell's outline or pin shapes (``tests/cases/eco_vt_swap_resize.txt``) and on any net of
two or more pins without wire (runs/route-grid, run route-grid-keep).

The GDS is streamed by KLayout with the platform's layer map, and the standard-cell GDS of the three flavours is
merged in. The memories have no GDS and stay as empty cells (``GDS_ALLOW_EMPTY = fake.*``). KLayout reads the
LEFs by paths relative to the DEF, so the technology file is generated next to the DEF in ``build/flow``.

ECO 1 on the routed block
-------------------------

Release 1.1 widens the detection number from 4 to 7 bits (Specification, Releases). The change is made on
the final database of release 1.0, which make rebuilds from the committed release flow, and the stages of the
ECO live in ``eco/`` with their own targets (``make eco``, ``make eco-signoff``). Their databases are written to
``build/eco1/flow``.

The RTL change is ``eco/detection_number.patch``, which make applies to a copy of the RTL in
``build/eco1/source``. The upper three bits of each stored number are held in arrays of their own
(``bank_number_upper``, ``header_number_upper``), so that every register of release 1.0 keeps its flattened
name. Widened in place, ``bank_number[4]`` would have named bit 4 of bank 0 instead of bit 0 of bank 1. The
copy is synthesized with the settings of release 1.0 (``build/eco1/1_synth.v``), and ``eco/cones.py``
compares the two synthesized netlists. A register without a twin of its name is new (21 of them), and the
gates between its inputs and the nearest old register, port or memory form its cone. Synthesis buffers in a
cone are bypassed, and a cone gate with the function and input nets of a gate of release 1.0 that survived
into its layout is taken from that gate instead of being copied. The three result bits 15 to 13, tied low by
release 1.0, are roots too.

The edit stage (``eco/edit.tcl``) copies the cones into the database under the prefix ``eco1_``, with the
registers' names from synthesis, and removes the three tie cells. Each new register is swapped for the SDFH
of its drive and flavour and stands among the old registers of its array, nearest in bit index, where global
placement put those, and each new gate settles at the mean of the pins that it joins. Old signals are taken
from the buffered copy nearest the new load. Each new register hangs on the leaf net of the nearest old
register on the same clock gate, or on the free clock, and joins a scan chain right after the nearest old
scan register, through a buffer. Only the new cells are legalized, with every old cell locked. The fillers
come out for the legalization and go back, except where a new cell stands, and the sites that a new cell
leaves free inside a removed filler get fillers of the same flavour.

The old buffers of the three tied ports stand where their tie cells were, about 150 um from the pins, and
they stay there. In the first route the path from the new register beside the pins out to that buffer and
back to the pin missed the output budget by 11.5 ps at SS, so the inverter that drives the buffer is an x3
and a new x4 buffer beside the old one drives the pin.

The wires of every net whose pins changed are removed, and the global router, opened before the first edit,
routes those nets alone. A stage of its own stores the pin access of every cell in the database
(``eco/access.tcl``), and the detailed router runs from it. Its first three passes keep every wire that it
did not lay, and the next ones rip up only nets near a marker. Three ways of routing changed nets alone had
failed on the release flow (Repair on the extracted database), and none recurs here:

- GRT-0703 stopped an incremental global route inside setup repair. The ECO runs no repair with the global
  router open.
- Detailed routing broke nets whose guides missed a pin, after the repair had moved thousands of cells. The
  ECO moves no old cell, so the old guides still meet their pins, and every changed net is routed globally
  anew.
- DRT-1231 stopped detailed routing on an untouched neighbour's pin. The router's first passes take in every
  pin that an old wire touches inside their window, and they stop on a pin whose access points all lie
  outside it. The scan enable pin of the SDFH flops is an M2 bar of 1.018 um, which an old wire can touch
  anywhere along its length. In the first ECO route two such pins stopped the router, one on the first pass
  and one on the second, both scan enable pins of untouched flops. Every scan enable net therefore loses its
  wires and is routed again from its guides (212 nets). Any other pin that stops an attempt is written to
  ``route_unblock.txt``, and make tries again with that pin's net routed anew, up to six attempts.

Spare cells on the routed block
-------------------------------

Release 1.2 adds spare cells to the final database of release 1.1 (Specification, Spare cells), so that a
later change can be made in the metal layers alone. The stages live in ``spares/`` with the targets ``make
spares``, ``make spare-map``, ``make spares-signoff`` and ``make spares-handoff``, and write
``build/spares/flow``. No cell of release 1.1 moves. The edit, routing and map stages are new, and pin access,
extraction, the slew fix and the finish reuse the scripts of ECO 1.

The edit stage (``spares/edit.tcl``) takes the fillers out and plans the clusters on bins of 2 um. A bin is
free when it lies 0.5 um clear of every memory and a third of its area is not taken by cells. The first
centres lie on a 12 x 6 grid over the core, each moved to the nearest free bin, and a further centre is added
beside the cell farthest from any centre until every cell lies within 22 um (Manhattan) of one, which leaves 8
um of the 30 um bar for the spread of a cluster. Every cluster gets one half cluster of ten gates and one spare
register, and the rest of about 1% of the cells and 1% of the registers is shared out by the cells and
registers nearest each centre (largest remainder). The dense units of the south half therefore get two half
clusters, and the pockets under the memory row one.

The cells of a cluster are laid out in rows of about 3 um around its centre, with a tie cell ahead of every
few gates, and only they are legalized, with every old cell locked. Each input of a spare gate and the D pin of
each spare register then go to the nearest TIELOx1 of the same cluster that has fewer than eight loads, so
the tie nets stay a few microns long. The outputs are left open. Every spare, tie cell and tie net is
dont_touch, and all of them, with the buffers on the spare registers' scan inputs, carry the prefix
``spare_``, which ``[frozen].except`` names.

A spare register goes into the chain link of the nearest old scan register, between it and the next register
of its chain, and takes the clock leaf of that next register when the leaf hangs on a unit's gate and has room
in its slew (57 ps at SS or less, read from release 1.1's extraction). It is then clocked only while that unit
works, and its clock pin lies a few microns from a sink that the tree already balances. On the leaf of the
register before it, a spare whose next register was clocked 31 ps later missed hold by 0.3 ps at FF in the
first build, since the spare's output drives nothing but that scan input. On the next register's leaf the old
link's skew falls on the spare's scan input instead, which comes through a BUFx2 as in ECO 1. The spare's scan
enable pin joins the enable net of the register before it. The chains grow by
the spare registers near them, and the scan check shifts each at its new length. ``spare_leaves.txt`` in the
stage folder names each register's leaf, gate, pins and slew, and its neighbours in the chain.

Fillers go back as in ECO 1, and the global router, opened before the first edit, routes the nets whose pins
changed. These two steps repeat the code of ``eco/edit.tcl`` rather than share it, since a change to that
script would rebuild release 1.1. Detailed routing (``spares/route.tcl``) narrows ECO 1's rule for DRT-1231: only the scan enable nets
with a pin within 10 um of a changed net's global route lose their wires, and the retry on any other pin that
stops an attempt stays.

In run spares-clean the router laid one old net 0.064 um beside the M6 trunk, where the layers' spacing table
asks 0.072 um for the trunk's 0.096 um width: the one marker of that sign-off. The router's own check, run on
that database, finds nothing there; run on the same database with the trunk's wires given RECTs at the rule's
width, it finds the marker (runs/spares-dev.rst, Trunk builds). So the router reads a rule
net's wire from the database narrower than the rule, and takes 0.064 um for enough. Raising the rule's spacing
to 0.072 um did not change that wire. The route stage therefore writes the ten rule
nets (trunk and H-tree) to a small DEF, gives each of their M6 and M7 wires a RECT at the rule's width, as the
sign-off's routing check reads them, and reads them back before ``detailed_route``; the router reads a RECT at
its drawn size. After the route it compares the rule nets with that file and stops if the router changed one,
then reads their wires back as they were (``spares/trunk_def.py``; ``make trunk-def-case`` shows the compare
failing on a moved trunk wire). Release 1.2's trunk keeps the wires of release 1.1.

``make spare-map`` writes the spare list from the final database (``spares/map.tcl``) and gives it to
``spares/map.py``, which finds for each standard cell the nearest spare of every kind, writes the report
(``build/spares/spare_map.rst``) and fails when a kind lies beyond 30 um of some cell. ``make spare-map-case``
runs it on ``tests/cases/spare_map``, a map whose second cluster has no scan flop, and passes only when the
check fails there on that kind.

Metal-only changes on release 1.2
---------------------------------

The next change to the block is made on the final database of release 1.2 in the metal layers alone. Its
sign-off configuration takes that database as ``[frozen].start`` with ``keep = ["ports", "base_layers",
"pins", "pin_order", "outline"]``, so that every cell, fill included, stays of the same master in the same
place. The change script therefore creates, removes, resizes and swaps no cell (a flavour swap changes the
implant layers), runs no placer or repair command, and leaves the fillers in the database.

To take a spare gate into use, the script disconnects each input that the change needs from its tie net and
connects it to the signal, and connects the open output to its loads. Inputs that the new function does not
use stay tied low. A logic 1, which an OAI21 used as a NOR2 needs on B, is taken from the output of an unused
spare with tied inputs (an inverter, NAND2, NOR2 or AND-OR-invert), since a cluster holds no TIEHI. The
spares of the nearest cluster are taken first, and the spare map gives their names and places.

A spare register is taken into use the same way: D leaves its tie net, and QN drives the new loads besides
the next register's scan input, so the chains keep their length and order. If it must be clocked by another
unit, its CLK pin leaves its leaf for a leaf of that unit's gate. The old leaf then loses one sink, and the new
one gains a clock pin of about 0.6 fF and the wire from the leaf's nearest point, which at 20 um of M2 and M3
adds about 4 fF, a few ps of slew on that leaf and 1 to 2 ps of arrival at its sinks. The clock report is run
again at every corner (clock-pin slew, skew, port registers), the chosen leaf needs room under the 60 ps clock
slew limit, and ``[frozen].except`` names that register for ``clock_tree``.

The wires of every net whose pins change (the signal nets, the tie nets that lose a load, the leaf nets) are
removed, and the nets are routed as in release 1.2: ``global_route -start_incremental`` before the edits and
``-end_incremental`` after them, pin access, then ``detailed_route``, whose first passes keep every other
wire, with the trunk's wires read as RECTs at the rule's width during the route and read back after it, as in
``spares/route.tcl``. Hold buffers can come only from the spare buffers, so a hold miss on a changed path is mended with the
BUFx2 or inverter pairs of the nearest cluster.

ECO 2 on release 1.2
--------------------

ECO 2 is the first change made as above. ``eco2/edit.tcl`` finds the ``s_axis_tready`` register and the
``rst_n`` port on the final database of release 1.2 and takes a NAND2 and an inverter from the cluster nearest
the register (cluster 9). The pin is about 280 um of wire from them, so the script places a stage every 90 um
or so: it takes the BUFx2 nearest the pin and those nearest the points a third and two thirds of the way to the
gate pair (clusters 71, 53 and 34). The chosen spares lose their dont_touch, their inputs leave their tie nets,
``rst_n`` passes through the three buffers to the NAND2, whose other input is the register's old next state,
and the inverter drives the register's D. The tie nets keep their dont_touch. The route, extraction and final
stages are those of release 1.2 (``spares/route.tcl``, ``eco/extract.tcl``, ``eco/finish.tcl``), and no flavour
swap follows, since a swap changes the implant layers. ``make eco2-timing`` reports the paths from ``rst_n``
and into the register at both corners in both modes.
