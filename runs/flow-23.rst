Run flow-23: the layout of the ninth RTL change
================================================

The ninth change (commit c185dcd) gives the completion tracker 128 data and 16 metadata burst
tags an engine and lets the pool's fill and drop see a fatal write-back one cycle earlier
(doc/plan.rst, RTL freeze). Both faults have bench cases that fail on the RTL of e8f92f8:

.. code-block:: text

   ERROR 9079.430 ns cycle 12269: workload stream rate 8.00 bytes per cycle, below 63.7
   ERROR 16696.990 ns cycle 22563: 32 KiB transfers stream rate 8.00 bytes per cycle, below 63.7
   ERROR 7078.300 ns cycle 9565: entries 3 cycles into a fatal PDU 24 cycles after the
   context, engine 3: STATUS 00000001 3024 cycles after the last beat, expected drained

The failures on the old RTL are described in tb/README.rst. On the ninth change the three
runs pass (``workload``, ``pdo32`` and ``ring_bist``, seed 1, bench built at -O0), and
``workload`` reads 63.85 bytes a cycle with every write response 256 cycles after its last W
beat.

Flow-23 takes commit c185dcd from synthesis through the layout stages to GDS with eight
threads (``make gds THREADS=8``), in 35 minutes. The outline follows the larger netlist, so
the bump array of the sign-off configuration was written again from its placed DEF (commit
df0306f, ``make power-sources``).

.. list-table::
   :header-rows: 1

   * - figure
     - flow-22 (2ffecfa)
     - flow-23 (c185dcd)
   * - cells and registers after synthesis
     - 200,908 and 46,629
     - 219,730 and 50,977
   * - die (um)
     - 332.10 by 221.40
     - 341.82 by 227.88
   * - setup slack placed, SS, ideal clocks
     - -27.2 ps
     - -1.8 ps
   * - overflow after global-route repair
     - 843
     - 1,638
   * - setup and hold after global-route repair, SS
     - 
     - -3.1 and +13.0 ps
   * - final setup (SS) and hold (FF) by the flow's extraction
     - +4.7 and +9.4 ps
     - +2.1 and +8.7 ps
   * - hold buffers, summed from the repair logs
     - 27,434
     - 30,500
   * - placed cells, taps and macros over the core
     - 73.3%
     - 73.3%
   * - routing violations and unrouted nets after the ECO's reroute
     - 0 and 0
     - 0 and 0

The worst placed paths ran from the tracker's tag read pointer through the 128-entry tag
multiplexer into the error flags of the waiting entries. After the tree and the repairs the
worst final path runs from a regfile read of engine 3 into the PDU parser's state (+2.1 ps).
The first global route overflowed more than flow-22's, with the tightest spot at (271.3, 99.2)
um at 111%, and detailed routing still ended clean.

The whole sign-off on this layout is run whole-9.
