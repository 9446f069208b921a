Runs
====

Each row is one run on the commit named. Figures at placement are at SS with scan
flip-flops, clock gates, 5% OCV and 22 ps of setup uncertainty, with ideal clocks.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - function-1
     - first landing, before the engine existed
     - sign-off lock and design checks; design failed
     - 
     - 
     - 
     - 
     - 
     - 
   * - function-2
     - the engine's credit and done fixes (this landing)
     - sign-off lock, design, bench, mutants; bench passed, mutants failed
     - 
     - 
     - 
     - 
     - 
     - 
   * - place-1
     - RTL of this landing, before the last two pool fixes
     - synthesis, floorplan, scan swap, placement
     - -1,448.6
     - -20,320
     - +14.2 (ideal clocks)
     - not routed
     - not routed
     - 70,259 after synthesis (12,674 of it macros)

Records: function-2.rst, place-1.rst.
