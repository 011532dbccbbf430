Power-grid via stacks checked alone
===================================

This run rebuilt the power grid on the floorplan of run route-tracks and gave the grid alone to the sign-off's
deck before any placement (``make grid-drc``). The floorplan database keeps only its placed cells (memories, tap
and end cells) and its grid, is streamed as the final GDS is, and is read by ``signoff run --only drc`` with the
layout's database and GDS given as ``layout_odb`` and ``layout_gds``. The grid stage took 15 s on 4 threads and
each deck run 3 to 6 minutes.

.. image:: grid-stacks.png
   :width: 600

The picture shows M3, M5 and M7 with M8 and M9 as outlines, at x = 153 to 169 um and y = 27 to 35 um: two east
M9 straps with their five-cut stacks on every rail of their net, and one narrow M8 strap across them. The same
window of the old grid is ``grid-stacks-before.png``, where every stack is as wide as its strap.

Cause and fix
-------------

The old grid's markers all came from pdngen's default via arrays. Each stack from a rail to M9 was as wide as
its strap (1.6 um, or 0.8 um over the memory row), with V6 cuts at a 66 nm pitch (34 nm apart, 45 nm needed)
and an M7 pad as wide as the strap (640 nm at most). Where a stack met an M8 strap of its own net, its V8 cuts
fell inside the strap's own M8 to M9 array at another pitch, so that cuts overlapped (the V8 width and spacing
markers). A probe of the database's shapes also found 2,520 stack pads of one net inside the 1.6 um M8 straps
of the other, which are shorts between VDD and VSS that the sign-off's trace reported as a single short.

The new grid keeps the layer plan and changes the stacks:

* every stack is five cuts wide at a 116 nm pitch, which gives V6 and V8 their spacing and keeps the M7 pad at
  496 nm. At 114 nm the M5 pads were 480 nm wide and at 120 nm the M7 pads 512 nm, both even multiples of the
  layer's width, which the deck forbids (M5.W.3 and M7.W.3, 3,589 markers each in the two trial runs);
* the M8 straps are 0.4 um wide and centred on a rail of their own net, every 10.8 um, so that no stack of the
  other net crosses them and the rail's own stack joins them to M9. Inside each M8 to M9 array the rail stack's
  V8 cuts give way (168 a net);
* a VDD and VSS pair of M9 straps stands 3 um from the east edge, where the last VSS strap had stood 17.7 um
  away. That cantilever is where the sign-off read the worst VSS drop of route-tracks (17.4 mV at x = 260.5 um,
  against 5 to 8 mV at x = 224 to 240 um and about 1 mV over the rest of the core).

A stack carries about 25 uA (79 mW over some 4,500 stacks a net), so five cuts in place of up to 44 add no
drop of note. The drop is checked again on the routed block.

Results
-------

Deck markers outside the rules that stock blocks break too, on the deck's default 76 of the die's 378 windows:

.. list-table::
   :header-rows: 1

   * - Rule
     - Old grid
     - New grid
   * - V6.S.1-2-3 (V6 spacing)
     - 24,804
     - 0
   * - V8.S.1-2 (V8 spacing)
     - 4,251
     - 0
   * - V8.W.1 (V8 width)
     - 2,752
     - 0
   * - M7.W.2 (M7 maximum width)
     - 1,833
     - 0
   * - Overlaps of one net's M8 strap with the other's pads (own probe)
     - 2,520
     - 0

The deck's lines on the new grid::

    OPEN  drc          3 of 4 items passed, 158 s
            fail pending/*: nothing fails under the pending row eufaula_doa:drc: remove the row
            note: 34012 markers lie in 10 rules that stock blocks break too, and are not judged

Runs with ``--seed 2`` and ``--seed 3`` drew other windows, and both passed::

    PASS  drc          3 of 3 items passed, 421 s
            note: 38356 markers lie in 10 rules that stock blocks break too, and are not judged
    PASS  drc          3 of 3 items passed, 424 s
            note: 39188 markers lie in 10 rules that stock blocks break too, and are not judged

The deck's windows cover part of the die in each run, so the three runs together are not a check of every
window. The grid's drop was not analysed here, because the floorplan has no cell power yet.
