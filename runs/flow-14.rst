Run flow-14: guard of a resumed block, and setup margin in the ECO
==================================================================

A set of ``splits`` cases resumes a 4 KiB block after a header cut behind byte 10, with a
one-beat run and a third connection's segment right behind it. With PDO 44 and above the
resumed run reaches data only in its third or fourth lane, and on the RTL of flow-13 the
block's tuple then had a wrong guard on every engine (20 of 36 cases, only guard bytes 0
and 1). The residue word of a run start is held only while the start lane waits at P1, and
the next start's word had replaced it when the still fresh run seeded its guard. Commit
ce7b7d6 keeps that guard in the cursor state (16 registers an engine, one 2:1 multiplexer
in front of the seed select), and the cases now run in every ``splits`` run.

Flow-13 ended at -0.4 ps of setup by the flow's own extraction, on the input desc_data[66]
into the intake queue. Sign-off has read the worst path between 0.7 ps (flow-11) and 7.8 ps
(flow-12) better than the flow, so the ECO's sizing pass now aims 5 ps past zero.

Flow-14 takes commit a226d03 through the whole flow on eight threads in 15 minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - flow-13 (66b10b3)
     - flow-14 (a226d03)
   * - cells and registers after synthesis
     - 187,238 and 44,261
     - 188,802 and 44,325
   * - setup slack placed, SS
     - +2.9 ps
     - +8.9 ps
   * - setup and hold after global-route repair
     - +1.7 ps and +9.9 ps
     - +3.1 ps and +9.8 ps
   * - setup and hold before the ECO
     - -13.4 ps and -2.5 ps
     - +2.7 ps and -3.3 ps
   * - final setup and hold by the flow's extraction
     - -0.4 ps and +9.7 ps
     - +5.7 ps and +9.8 ps
   * - hold buffers
     - 30,444
     - 28,180
   * - cells, taps and macros over the core at the end
     - 74.5% (the target script's bar is 74%)
     - 73.9%
   * - routing violations after the ECO's reroute
     - 0
     - 0

The 64 guard registers do not explain the other 1,500 cells; synthesis of nearly equal
RTL has moved by about 2,400 cells between runs. Placement came out 6 ps better, so the
route started with margin and the ECO had little to mend. Flow-13 failed the floorplan and
scan target script at the end (74.5% of the core against 74%), mostly through its 30,444
hold buffers; flow-14 passes it. Flow-13 was not signed off: its whole run (whole-2) was
stopped after six checks for this change.
