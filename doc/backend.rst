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
--------------------------------

The routed database is extracted with the platform's rules, which gave the sign-off's slack to 0.1 ps on run
route-tracks, and slew, setup and hold are repaired against those wires, setup with 15 ps of margin and hold
with 10 ps in both modes. Placement estimates are set first, so that repair estimates the nets that it changes
while every other net keeps its extracted wires. The cells that were not changed are locked while the new and
resized ones are legalised. Every signal wire is then removed, the block is routed globally again, and a
stage of its own routes it in detail from those guides (``flow/scripts/eco_route.tcl``, ``5_4_eco_route.odb``).
The margins cover the change of the wires that this brings.

Routing only the nets of the changed cells failed three ways. On run route-tracks, detailed routing stopped on
an untouched neighbour's pin (DRT-1231). On run route-grid, incremental global routing stopped inside the setup
repair (GRT-0703, no segment at a pin), and with the changed nets routed globally after the repair, detailed
routing broke the connectivity of 13,108 nets whose guides missed a pin.

The GDS is streamed by KLayout with the platform's layer map, and the standard-cell GDS of the three flavours is
merged in. The memories have no GDS and stay as empty cells (``GDS_ALLOW_EMPTY = fake.*``). KLayout reads the
LEFs by paths relative to the DEF, so the technology file is generated next to the DEF in ``build/flow``.
