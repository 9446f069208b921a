Run flow-13: four pool and cursor faults fixed
==============================================

Four directed cases added to the ``starvation`` run reach states of the cursor stage and
the descriptor pool that had been worked out by hand, and all four failed on the RTL of
0f85156 (tb/README.rst, Pool cases on the RTL of 0f85156):

- Context retry: a start lane that took a context from the pool and then waited for its
  first entry read the regfile words again on its retry, which lack the context, so the
  connection turned fatal and 4,160 bytes were never written.
- Queued clears: clears took pool slots while the first of them waited for its
  connection's beats, and a credited entry stayed behind the last clear in the intake. The
  engine never moved again.
- Early metadata: an unreserved metadata item took the last room, and the data item whose
  slot was already reserved could not enter. The engine never moved again.
- Fatal items: items of four fatal connections held 12 slots until their clears, and a
  healthy connection got no credit until then.

The RTL changes are in the cursor (a register per engine marks that the waiting lane's
context is in the cursor state), the pool (a pending-clear bit per connection in place of
clear slots, a fatal bit per connection that drops held and arriving items, and a report
of reserved slots to the intake) and the intake (an item whose list holds a reserved slot
is admitted without free room). doc/plan.rst (Descriptors, pool and credits) describes
them, and doc/interface.rst gives the two rules seen at the ports: a clear takes no place,
and items of a fatal connection are dropped with no credit. The scan stitching now ends
chain 15 on u_reset_control.u_ring_sync.stage2 by name.

Flow-13 takes that RTL (commit 66b10b3 and later, RTL unchanged since) through the whole
flow on eight threads in 22 minutes, with the scripts of flow-12.

.. list-table::
   :header-rows: 1

   * - figure
     - flow-12 (7695393)
     - flow-13
   * - cells and registers after synthesis
     - 182,265 and 43,217
     - 187,238 and 44,261
   * - setup slack placed, SS
     - +5.5 ps
     - +2.9 ps
   * - setup slack after the scan stitch, SS
     - -130.7 ps
     - -134.3 ps
   * - setup and hold after global-route repair
     - +2.0 ps and +9.0 ps
     - +1.7 ps and +9.9 ps
   * - final setup and hold by the flow's extraction
     - +1.1 ps and +9.0 ps
     - -0.4 ps (TNS -0.9 ps) and +9.7 ps
   * - routing violations after the ECO's reroute
     - 0
     - 0

The 4,973 more cells are mostly the pool's new state: 128 pending-clear and 128 fatal bits
an engine with their row search and lookups. The worst path at the flow's final report is
the input desc_data[66] into the intake's queue, through the hold buffers that the port's
FF budget needs; it reads -0.4 ps there.
