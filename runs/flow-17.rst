Run flow-17: the pool keeps one slot cycling while the lane waits
=================================================================

The bench's last-slot and own-unreserved cases (``+test=starvation +last_reserve_case`` and
``+own_unreserved_case``) stopped the RTL of flow-16 on seeds 1 to 4 with 216 bytes
outstanding. Items sent against credits whose reservations the pool had given back filled
engine 1's pool while connection 325's lane held the engine, with the items prefetched for
the connections queued behind it. In the first case the waiting lane's reservation took the
last free slot while an unreserved context waited at the intake head in front of the lane's
entry. In the second the lane waited for its own unreserved entry, which needed room for two
with one slot free.

Commits 4a039ab and 97c367f change the pool (doc/plan.rst, Descriptors, pool and credits,
and the RTL freeze's seventh change). Reservations are no longer given back at the prefetch
limit. The waiting lane's list gets its credit without a reservation when none can be made,
and any unreserved item may take the last free slot when nothing else can take one before
it lands. A reservation is kept while an item of its connection is queued in the intake,
which now tells the pool which of its two entries are valid. A fatal connection's slots are
dropped also while its beats wait in the ingress buffer. The plan argues that one slot then
always cycles while the lane waits, and names one order left open, a connection whose clear
waits behind the lane.

The four pool cases of ``starvation`` pass on seeds 1 to 4, the twelve runs on seeds 1 to
3, and the other cases run only when asked on seed 1, on a build of the bench at -O0
(tb/README.rst). On seed 1, ``splits`` takes 2.9% more cycles and ``errors`` 0.9% more.

Flow-17 takes commit 90fd8fe from synthesis (four threads) through the layout stages (eight
threads) to GDS, while the last hour of whole-6 and a function check shared the machine.

.. list-table::
   :header-rows: 1

   * - figure
     - flow-16 (30e607b)
     - flow-17 (90fd8fe)
   * - cells and registers after synthesis
     - 187,227 and 44,341
     - 187,691 and 44,285
   * - synthesis estimate of the clock miss (before layout)
     - 184 ps
     - 188 ps
   * - setup slack placed, SS
     - +0.9 ps
     - +9.3 ps
   * - setup and hold after global-route repair
     - +4.4 ps and +10.3 ps
     - +3.9 ps and +9.1 ps
   * - final setup and hold by the flow's extraction
     - +5.1 ps and +12.5 ps
     - +15.6 ps and +9.2 ps
   * - hold buffers, summed from the flow's repair logs
     - 22,883
     - 30,127
   * - design area after the ECO, by the flow's report
     - 50,203 um2, 73%
     - 50,932 um2, 75%
   * - routing violations after the ECO's reroute
     - 0
     - 0

The worst placed paths run from the PDU parser into the data digest's loop (+9.3 ps) and
within the parser, as on earlier runs. No pool or intake path is among the twenty worst.
The hold buffers rose by 7,244, and the cause was not looked into here.

On flow-17, the routed netlist is proved equal to the RTL with scan held off (``make
equivalence-final``, EQUIVALENT) and the floorplan and scan target script passes on the
routed layout (0 failed checks, 16 chains). The sign-off command's lock, design, bench,
coverage and mutants checks pass on this commit (function-14): 63.27 bytes a cycle against
63.36 before, 98.9% of lines and 98.5% of branches, 26 of 30 mutants and 17 of 20 control.
One control survivor is new. Inverting the hold that keeps a reservation while an item of
its connection is queued (``pipe_queued`` in the pool's slot release) changes no result of
the twelve runs, so no run yet depends on that hold, and it needs a test of its own. No
whole sign-off run has been made on flow-17.
