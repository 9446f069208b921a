Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and
the plan. Each finding below gives the failing case, its severity, the fix now in the plan
and the interface specification, and the test or run that covers it. A second reading of
the plan found cases 16 to 21. Case 22 was found by working through the rebuilt pool's
reservation rule. Runs are the testbench runs named in tb/README.rst. Whether
a run has passed on the RTL is recorded in runs/, not here.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Two connections alternating beat by beat on one engine make every stream beat cost
       two W beats, about 32 bytes a cycle.
     - high
     - Traffic contract: an engine receives a connection's segment whole; engines may
       interleave. Two CRC32C trees, so a lane can close one range and open another.
     - ``workload``; ``splits`` prints W beats per stream beat for per-beat alternation
       across engines and for 1,460-byte segments
   * - 2
     - A state read at the buffer head costs a cycle a beat; an earlier read is stale for
       A-B-A.
     - high
     - State read for a run's first beat while its first lane is offered; consecutive
       beats of one connection continue the run without a write-back; a run's words are
       read only once no run of the connection is open and no close lane of it is in P1
       to P4, so a read never meets a write of its own index and nothing is forwarded.
     - ``splits`` (A-B-A, A-B-C-A at full rate, every byte and tuple compared)
   * - 3
     - A second writer to a cursor word loses an entry.
     - high
     - Only the engine writes cursor words. Items land in a buffer and a pool; an item is
       written into a cursor word only while its connection is out of the pipeline, and a
       run's words are read only after every write of that connection has completed.
     - ``splits`` (one-cycle descriptor source, entry ending just before a PDU-boundary
       beat); scoreboard: every credited item used exactly once
   * - 4
     - First-write latency has no margin with extra stages.
     - medium
     - State read with the first lane, gate enable from the port, a complete line goes
       straight to an empty output register, AW with the first W; the latency case
       counted in the plan (15 cycles, as the latency run measures).
     - ``latency`` on RTL and the final netlist
   * - 5
     - ``c / 128`` puts low connection IDs on one engine.
     - medium
     - Engine ``c mod ENGINES``, index ``c / ENGINES``.
     - ``workload`` on consecutive low IDs
   * - 6
     - An engine gate that opens only for beats never lets the engine leave reset.
     - high
     - Gate enable is the OR of reset, sweep, BIST, beats, internal work, B waits, intake
       items, credits and chain accesses, a cycle ahead; every gate open in reset.
     - four-state reset check; gate-level runs from all ones; ``idle``
   * - 7
     - Credits lost during the sweep, after ``rst_n`` alone, and for contexts.
     - high
     - Ports not ready until the sweep ends; ``rst_n`` restores one credit per list at both
       ends; the context is a credited item of the data list.
     - ``resets`` (descriptor in the sweep and in the first ready cycle, ``rst_n`` alone in
       mid-traffic, then all 512 connections); ``splits`` (context mid-transfer)
   * - 8
     - A reset of one domain, or BIST, clears state the other side still uses.
     - high
     - ``ring_rst_n`` clears only the ring stop and bridge; the core half stays in reset
       until the ring half is clear; a held request is answered not ready; BIST start
       refused unless drained and held, engine locked until ``rst_n``.
     - ``resets`` (each cycle of a ring transfer, odd transfer count); ``ring_bist``
       (refused start)
   * - 9
     - An unknown PDU with an unchecked PLEN stops an engine.
     - high
     - PLEN, HLEN, PDO, DATAL and DATAO checked before PLEN is used; a failure or a header
       digest mismatch makes the connection fatal.
     - ``errors`` (PLEN 0, 8, 23, PDO 16, DATAL mismatch, unknown type)
   * - 10
     - Engine counts other than four.
     - medium
     - Throughput goal at four; out-of-range TUSER dropped and counted; a five-engine
       floorplan needs a third macro row.
     - elaboration at ENGINES 2, 3 and 5; ``errors`` (out-of-range TUSER)
   * - 11
     - Latency exactly 16 with single-stage units.
     - high
     - As 4.
     - As 4
   * - 12
     - Engine gate enable deadlocks after reset.
     - high
     - As 6.
     - As 6
   * - 13
     - The stage budget was 40 ps too generous and the CRC loops did not fit.
     - medium
     - Budget restated (about 490 ps of logic); only a fixed 16-byte update and a seed
       select in each loop; length correction by a multiplication in the next stage.
     - placed timing at SS with scan flip-flops; loop slacks in the run record
   * - 14
     - Equal bands cannot hold the macro rows.
     - medium
     - Bands sized by area; channels sized by macro type; regfiles stacked if a row
       overruns.
     - floorplan check script (utilization per engine band); global-route overflow map;
       ``signoff run --early``
   * - 15
     - The throughput goal of 62 bytes a cycle was looser than 86 GB/s.
     - low
     - Goal 63.7 bytes a cycle (86 GB/s) on the jumbo-segment workload, with transfer size
       and entry counts free.
     - ``workload``
   * - 16
     - A block that spans two PDUs loses its guard when the second header is split across
       segments, because the header-phase residue word had no room for it.
     - high
     - The residue word keeps the guard in every phase. TTAG and DATAO are compared byte by
       byte on arrival, DATAL against PLEN - PDO - digest, so none of them is stored, and
       the transfer offset lives in the data cursor word.
     - ``splits`` (PDUs ending mid-block, second header split across segments)
   * - 17
     - H2CData of another command is written to the active transfer's buffer.
     - high
     - The context carries the TTAG; a TTAG or DATAO mismatch is a header error before any
       write. One R2T at a time per connection is part of the software contract.
     - ``errors`` (H2CData of a second command while the first is active)
   * - 18
     - A closed or fatal connection ID cannot be reused without ``rst_n``.
     - high
     - Connection-clear descriptor, no credit needed, acknowledged by event 4.
     - ``errors`` (clear and reuse of each fatal connection)
   * - 19
     - The target cannot tell that a transfer is complete or that its data digest failed.
     - high
     - Transfer-done events 2 and 3 after the last digest check and the last write
       responses of the transfer.
     - ``errors`` (data digest error), ``backpressure`` (events after delayed B)
   * - 20
     - One prefetched item a list stalls the engine at every transfer boundary.
     - medium
     - A data list may hold the next context and its first entry ahead of the cursor, each
       with its own credit and reserved pool slot; the sustained workload makes every PDU
       its own transfer.
     - ``workload``
   * - 21
     - BIST on one engine blocks descriptors for all engines.
     - high
     - From a BIST start until ``rst_n``, the intake drops and counts descriptors for that
       engine.
     - ``ring_bist`` (descriptors to the engine under test while the others carry traffic)
   * - 22
     - Items for connections that wait behind a stalled run fill the pool, and the running
       connection's next item finds no room. Five idle connections each hold a full data
       cursor word and two prefetched items (10 of 14 slots). The running connection uses up
       its last data entry, and before its next entry the source posts, against credits
       backed by empty cursor words, a data and a metadata item for the connection at the
       buffer head and a data item for the next one. Those cannot go into cursor words
       while their beats are in the engine, so they take three of the four free slots,
       ``desc_ready`` drops with the running connection's item in the intake, and the
       engine never moves again. Clears for the waiting connections do the same.
     - high
     - An item whose cursor word is empty is written into it unless the pipeline owns the
       connection's words (an open run, a lane at P1, a close lane in P1 to P4, or its start
       offered at P0, while the words are read every cycle). A context that lands after the
       read makes the engine read again. A waiting connection reserves only while four
       slots are free, a running one while three are. Two variants remain open, worked out
       by hand and not simulated: clears queued behind a clear that waits for its
       connection's beats can take the last free slots, and a running connection that
       reserved past the limit can see its unreserved metadata item land before its
       reserved data item.
     - ``starvation`` (the sequence above, engine 1); the pool's unit bench
