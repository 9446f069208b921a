Run flow-2 and its follow-up
============================

Flow-2 was the first layout with SLVT open to synthesis and repair, buffers on every port, the
scan-enable tree repaired at every stage and hold repair aimed 10 ps past zero. Setup moved from
-175.6 ps to -58.5 ps at the end of the flow, and hold met at both corners. Routing got worse.

Threshold voltages
------------------

Two trial syntheses of the same RTL were placed side by side (runs place-8 and place-9):

.. list-table::
   :header-rows: 1

   * - synthesis
     - cells
     - placed WNS (ps)
     - placed TNS (ns)
   * - RVT and LVT (flow-1)
     - 188,471
     - -159.7
     - -456.0
   * - RVT, LVT and SLVT (place-8)
     - 182,348
     - -20.1
     - -2.1
   * - RVT and LVT, clock gates inferred (place-9)
     - 177,933
     - -92.0
     - -25.1

SLVT went into the flow. It held 18.4% of the cells at the end of flow-2, against the
specification's ceiling of 32%. The inferred clock gates are not adopted yet: their test enables
would have to be tied to scan_en in the layout, and the equivalence job would need the gating
hints.

Routing
-------

Detailed routing left 1,792 violations, against 506 in flow-1. Nearly all were on M4 at the left
edges of the register files of engines 1 and 3, and none at engines 0 and 2::

    [WARNING DRT-9910] 1792 violations are left after 4 rounds; this layout does not close.

The engine slot had become 159.03 um wide with the smaller SLVT core, and engine 1's macros then
met the vertical tracks with another offset than engine 0's. The slot is now a whole number of
1.728 um, the least common multiple of the site (54 nm) and the pitches of M1, M3, M5 and M7
(36, 48 and 64 nm), so that every engine's pins see the tracks as engine 0's do. The next layout
(flow-3) routed with 6 violations before the ECO.

Clock tree
----------

The worst path after global routing ran between two branches under one engine gate, launched at
676.8 ps and captured at 556.9 ps. The tree below an engine gate had twelve RVT stages at about
70 to 90 ps each, so 5% OCV on each side of a 600 ps insertion cost about 60 ps, of which
reconvergence pessimism removal gave back 38 ps. The tree now uses SLVT buffers. In flow-3 the
insertion at SS fell from 417 to 629 ps to 293 to 451 ps, and TNS after global routing from
-216.6 ns to -37.3 ns.

Unchecked
---------

The GDS of flow-2 was not written: the merge had only the RVT and LVT cell layouts, and the
make target left a broken file behind. Both are fixed.
