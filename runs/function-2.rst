Bench and mutants on the whole design
=====================================

``signoff run signoff/buckram_dix.toml --only lock,design,bench,mutants`` on the RTL with
every engine unit in place. The bench built in Verilator and all ten runs passed::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 9 s
    PASS  bench        14 of 14 items passed, 176 s
    FAIL  mutants      0 of 2 items passed, 455 s
            fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent)
            fail control: 50 % (at least 70), 10 of 20 caught (0 others proved equivalent)
            note: survivors were not tried for differences that no output uses: the design is too large
    figures: bench_stream_bytes_per_cycle=64 bench_first_write_latency=15

The two goals of the specification's limits are met on RTL: 64 stream bytes a cycle
against at least 63, and a first write after 15 cycles against at most 16.

Getting there took these fixes of the engine, each found by a failing run:

.. list-table::
   :header-rows: 1

   * - run that failed
     - cause
     - fix
   * - idle, splits
     - the guard resumed from its own loop register a cycle too early, and from the wrong
       run's loaded value when two runs overlapped in the pipeline
     - the cursor stage tracks where its last data lane ended; the loaded guard travels
       with each lane
   * - splits
     - a block that ends in the lane where its run resumes was closed from the loop register
     - the closing tree takes the resume seed
   * - one_engine, workload
     - a lane that needed a context and its first entry could take neither; the pool never
       learnt that a transfer had ended
     - a context is applied even when the lane then waits; the pool is told of transfer ends
   * - splits
     - four data digest bytes were taken as data when a lane held only the digest
     - the data range ends at the lane start when only the digest is left
   * - errors, backpressure
     - one digest compare served both digests in a lane; a second clear was lost; a short
       PDU's data range that opens and closes in one lane used a stale seed
     - separate compares, clears queued in pool slots, the closing tree seeded
   * - splits, transfers
     - a context filled into the words cleared the previous transfer's pending done
     - the fill leaves those flags alone
   * - transfers
     - three held items of one list could not be ordered by a first-or-second flag
     - a rank within the list, and a background pass over every list for credits

What failed or went unchecked: the mutant bars. Among the survivors listed in mutants.csv
are the PDUS count of a PDU of another type, which no run reads right after such a PDU,
and the pool's exclusion of connections in the pipeline, which no run provokes with an
item arriving for the running connection. They need better tests. Coverage and gate-level
simulation were not run.
