Run flow-15: a free slot for the item a waiting lane needs
==========================================================

The bench's pool stall case (``+test=starvation +pool_stall_case``) stopped the RTL of
ce7b7d6 on seeds 1 to 4. Once ten slots are used, the pool gives back the reservation of
a list whose connection is out of the pipeline while the source keeps the credit. Items
sent against such credits are admitted unreserved and can take every free slot, and a
connection in the pipeline reserves only while three slots are free. Its next item then
has no place, and the connections queued behind it hold the rest.

Commit 4fbc251 passes the cursor's wait flags for the data and metadata lists to the
pool, registered, and lets the list that the waiting lane needs reserve the last free slot,
also with an empty cursor word. The new terms work from flops (a 7-bit index compare and a
list select) and add about one gate level beside the existing reservable term of the
grant. The stall case passes on seeds 1 to 4, and the twelve runs pass. An item of that
list can still wait behind unreserved items at the head of the in-order intake when no
slot is free at all (doc/plan.rst, pool section).

Flow-15 takes commit 5cf167f through the whole flow on eight threads in 20 minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - flow-14 (a226d03)
     - flow-15 (5cf167f)
   * - cells and registers after synthesis
     - 188,802 and 44,325
     - 188,211 and 44,337
   * - setup slack placed, SS
     - +8.9 ps
     - +10.3 ps
   * - setup and hold after global-route repair
     - +3.1 ps and +9.8 ps
     - -7.7 ps and +4.6 ps
   * - final setup and hold by the flow's extraction
     - +5.7 ps and +9.8 ps
     - +2.6 ps and +8.9 ps
   * - hold buffers
     - 28,180
     - 24,034
   * - cells, taps and macros over the core at the end
     - 73.9%
     - 72.9%
   * - routing violations after the ECO's reroute
     - 0
     - 0

On flow-15, the routed netlist is proved equal to the RTL with scan held off (``make
equivalence-final``, EQUIVALENT), the scan target script passes on the routed layout (16
chains, one clock change), and the sign-off command's mutants check alone (mutants-11)
catches 26 of 30 and 17 of 20 with the same survivors as before. No whole sign-off run has
been made on flow-15.
