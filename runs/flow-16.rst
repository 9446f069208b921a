Run flow-16: the last free slot for an item at the intake head
==============================================================

The bench's intake head case (``+test=starvation +intake_head_case``) stopped the RTL of
flow-15 on seeds 1 to 4 with 216 bytes outstanding. An item sent against a credit whose
reservation the pool had given back waited at the head of the descriptor intake with one
pool slot free, because an unreserved item is admitted only while the pool has room for
two. The running connection's entry, whose slot was reserved, waited behind it, and the
connection's lane held the engine.

Commit f93320f lets an unreserved item take the last free slot while the waiting lane's
list already holds a slot, and only when nothing else can take a slot before the item
lands. The pool registers the offer (``room_last``) beside the existing room answer, from
the same free count and one more input, and masks it with the registered reserving grant.
The intake masks it with its own item register and adds it to the admission OR, one gate
on that path. The pool gains a simulation-only check that every landing item finds a slot.
The intake head case and the pool stall case pass on seeds 1 to 4, the twelve runs on
seeds 1 to 3, and the other cases run only when asked on seed 1 (tb/README.rst). A stall
is still possible if the lane's own reservation takes the last slot while an unreserved
item waits ahead of its item (doc/plan.rst, pool section).

Flow-16 takes commit 30e607b from synthesis (four threads) through the layout stages (eight
threads, 12 minutes) to GDS.

.. list-table::
   :header-rows: 1

   * - figure
     - flow-15 (5cf167f)
     - flow-16 (30e607b)
   * - cells and registers after synthesis
     - 188,211 and 44,337
     - 187,227 and 44,341
   * - synthesis estimate of the clock miss (before layout)
     - 108 ps
     - 184 ps
   * - setup slack placed, SS
     - +10.3 ps
     - +0.9 ps
   * - setup and hold after global-route repair
     - -7.7 ps and +4.6 ps
     - +4.4 ps and +10.3 ps
   * - final setup and hold by the flow's extraction
     - +2.6 ps and +8.9 ps
     - +5.1 ps and +12.5 ps
   * - hold buffers, summed from the flow's repair logs
     - 24,044
     - 22,883
   * - cells, taps and macros over the core at the end
     - 72.9%
     - 73.4%
   * - routing violations after the ECO's reroute
     - 0
     - 0

The worst placed path runs from the staging SRAM of engine 0 into the memory BIST's fail
map (+0.9 ps), then the PDU parser's state paths (+4.0 ps), as on earlier runs; no new
pool or intake path is among the twenty worst.

On flow-16, the routed netlist is proved equal to the RTL with scan held off (``make
equivalence-final``, EQUIVALENT) and the floorplan and scan target script passes on the
routed layout (0 failed checks, 16 chains). The sign-off command's mutants check alone on
this commit (mutants-12, three at a time, 36 minutes) passes with 26 of 30 caught (86.7%)
and 17 of 20 control (85%), the same survivors as mutants-11. No whole sign-off run has
been made on flow-16.
