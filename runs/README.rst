Runs
====

.. list-table:: Runs
   :header-rows: 1

   * - run
     - date
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - function-1
     - 2026-12-24
     - first landing
     - sign-off lock and design checks only
     - 
     - 
     - 
     - 
     - 
     - 

function-1
----------

``signoff run signoff/buckram_dix.toml --only lock,design,bench`` on the first landing.
The lock check passed. The design check failed because ``rtl/buckram_dix.sv`` does not
exist yet, and the bench could not be built for the same reason::

    PASS  lock         2 of 2 items passed, 0 s
    FAIL  design       2 of 4 items passed, 0 s
            fail files: 2 named files do not exist: rtl/buckram_dix.sv, Makefile.flow
    ERROR bench        0 of 1 items passed, 0 s

No synthesis, placement or timing of the real design has been run. The engine's
connection context, descriptor pool, tuple stage and the engine and top integration are
the next work; both rows stand in signoff/pending.
