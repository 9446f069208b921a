Buckram-DIX plan
================

Buckram-DIX is the NVMe/TCP receive engine of a storage-target NIC. It sits between the TCP
offload on its west edge and the DMA fabric on its east and north edges, parses H2CData
PDUs for up to 512 connections, checks their CRC32C digests, writes the data to host
buffers and writes a T10 tuple for every protection block to a separate buffer. The block
is flat, on ASAP7, with a 1.351 GHz core clock (740 ps) and a 100 MHz register ring.

What is seen at the ports and registers is specified in the interface specification
(doc/interface.rst). This plan gives the design: the pipeline, the memories, clocking and
resets, the floorplan, and the sizes and margins behind them.

Status
------

This plan is the design's specification. The README says what has been run and what is
open. Figures marked estimate come from hand calculation, not from a run.

Size
----

The requirements plan about 80,000 cells. Trial synthesis of the first RTL at ENGINES = 4
gave 421,873 cells with 73,689 registers (run place-1). ENGINES of 2 and 3 cannot carry
the stream rate, and 5 is larger still, so ENGINES stays at 4. The units were then rebuilt
without removing any function, and the RTL as laid out in run flow-14 synthesizes to
188,802 cells with 44,325 registers, 41,488 um2 of which 12,966 um2 are macros. The
planned size is corrected here to that figure. It is still more than twice the plan. A
whole sign-off run of it fits the build machine's 48 GB only with its checks run four at a
time (``make signoff``, SIGNOFF_JOBS).

An engine is now 44,734 cells and 9,844 registers in out-of-context synthesis (commit
84d1559): the descriptor pool 10,774, the cursor 5,783, the parser 4,754, the engine's own
stages 4,593, the packer 3,998, the digest and guard units 6,202, the ingress buffer 2,696,
the metadata stage and completion tracker 2,384, the register bank 1,512, the BIST 682 and
the memory wrappers 1,149 (runs/restructure-1.rst). A register with a load enable costs about three cells on ASAP7 (the
flip-flop has only QN, so an inverter follows, and the enable becomes a hold multiplexer),
and a register behind a clock gate about 1.6, so registers that load together sit behind
a gate wherever the gate's enable can be early. What remains to take out, in order of
size: the pool's slot storage and two read ports (about 1,900 registers), the parser's
lane record, and the 384-bit write-port multiplexer of the state words.

Data flow
---------

One 64-byte stream beat a cycle enters at the west edge. Connection ``c`` belongs to
engine ``c mod ENGINES`` and uses index ``c / ENGINES`` in that engine's memories, so
consecutive IDs spread over the engines. Each engine consumes one 16-byte lane a cycle, so
four engines match the stream.

- ``dispatcher`` registers the beat, decodes its engine and writes it into that engine's
  ingress buffer one cycle later. Its ready outputs come from flops.
- Each ``engine`` is a horizontal band from the dispatcher strip to the merge strip.
- ``data_merge`` and ``metadata_merge`` (east) arbitrate complete bursts of the engines
  onto the two write masters and route write responses back by ID.
- ``descriptor_intake`` (north) checks and steers descriptors and merges the credit and
  event returns.
- ``ring_stop`` and ``ring_bridge`` (north) carry register accesses from the ring clock
  into a core-clock register chain through the top bank and every engine bank.

Engine pipeline
---------------

An engine works on connection runs: consecutive beats of one connection. The connection's
three state words (residue, data cursor, metadata cursor, 128 bits each, one regfile pair
each) are read for the first beat of a run and written back once, when the run ends. A run
ends when the next beat belongs to another connection, or after 8 idle cycles, by an empty
close lane that carries the run's final state to the write-back. Consecutive beats of one
connection therefore never wait for a write-back.

A run's words are read only once no run of the same connection is open and no close lane
of it is in P1 to P4, so a read never meets a write of its own index and nothing is
forwarded. The A-B-A case waits for A's close lane to leave P4, which costs a few cycles
once per such pattern. The data and metadata cursor words are final at P1 and are written
back from P2; the residue word is written back from P4. The two writes go to different
macros. A write-back is repeated with the same words while the pipeline is stalled.

.. list-table:: Stages of one lane
   :header-rows: 1

   * - stage
     - unit
     - work
   * - beat
     - ``ingress_buffer``
     - 3-beat buffer, each entry behind its own clock gate; the oldest beat is read in
       place, lane by lane, and the state words of a run's first beat are read while its
       first lane is offered to P0
   * - P0
     - ``lane_slicer``, ``pdu_parser``
     - selects the lane, classifies every byte (header, header digest, pad, data, data
       digest, next PDU), captures header fields, tracks the PDU boundary; loop on the
       parse state
   * - P1
     - ``digest_crc`` loop, ``cursor``
     - CRC32C loop; header field checks (TTAG, DATAO, DATAL, lengths); data and metadata
       entries, contexts, transfer offset, block boundaries, destination runs; loop on the
       cursor state
   * - P2
     - ``digest_crc`` close tree, ``guard_crc`` loop
     - closed digest ranges reduced; guard loop; cursor words written back
   * - P3
     - ``guard_crc`` close tree, digest compare
     - guard values made true; header and data digest verdicts
   * - P4
     - ``tuple_builder``, write-back
     - tuples to ``metadata_stage``; runs to ``packer``, gated by the run's fatal state and
       verdicts; state words written back for a close lane

A lane may hold the end of one PDU and the start of the next. Every header is checked
before its PLEN is used, so a lane never holds two PDU boundaries.

A lane closes at most one digest range. The only lanes that would close two (a header
digest range and a data digest range) belong to PDUs with one or two data bytes; such a
lane is parsed in two cycles.

CRC loops
---------

Both CRC loops are one cycle by requirement, and each keeps a fixed 16-byte update tree
inside it. The digest loop folds its state (the register or a seed) into the first bytes of
the lane by XOR and shifts the range's bytes to the end of the tree (four levels of 2:1
selects) ahead of the update, so the register always holds the true CRC32C of the range so
far and needs no correction afterwards. A 32-bit copy of the register feeds everything
outside the loop. The guard loop has only the update and a seed select; its register keeps
the range's trailing zero bytes, and the value is made true a stage later, by a second tree
that is byte-aligned, with one fixed step of ``x^(-128)`` for a lane that stops the range
without any of its bytes.

Each CRC unit has a second path, so one lane can end one range and start the next: a block
boundary for the guard, and the end of one PDU's data with the start of the next header for
the digest unit. The closing range's bytes are shifted in the loop stage and reduced by its
tree in the next stage, where the closed value is loaded anyway. A digest range that closes
in a split lane lies in bytes 0 to 11, since four digest bytes and at least one byte of the
next range follow it, so that tree spans 12 bytes. A guard range is never paused in a split
lane. A guard range that resumes at byte ``a`` after a PDU boundary is seeded with
``R * x^(-8(d+a))`` from its stored value, one 16-bit factor chosen by the byte count.

A resumed range needs the corrected value two cycles after the lane that stopped it. When
a resuming lane follows its stopping lane directly (a segment that ended mid-lane, followed
at once by the next segment of the same connection), P0 waits one cycle. This happens once
per such segment end.

Header checks and fatal connections
-----------------------------------

P0 captures type, flags, HLEN, PDO and PLEN and passes TTAG, DATAO and DATAL bytes with
their field position. P1 compares them byte by byte with the active transfer's TTAG, its
transfer offset, and PLEN - PDO - 4 x DDGSTF. A failure there, or a header digest mismatch
at P3, is a late fatal: it gates the lane's own data at P4, is kept in a sticky flag of the
run until the write-back, and enters the parse state at P0 one cycle later. Lanes of the run
that are already past P0 are dropped at P1 as soon as the failure is known there (a header
digest verdict one cycle after P3), so that none of them waits for or takes a list item. No
data of the PDU is written before its header has passed every check and its header digest
has been compared, because data lanes reach P4 after the verdict of any earlier lane of the
run.

A lane that holds the end of a PDU holds no header bytes of that PDU, so a length failure in
it belongs to the next header. Such a lane still passes P4 with the data, tuple, done event
and PDUS count of the PDU that ends in it, and only a header digest failure of its own or of
the lane ahead of it in the run drops it. The run's sticky flag is set as for any failure.

Data beyond the transfer's last entry fails at P1 in the lane that holds it. The cursor
keeps the transfer-ending flag from the last entry's end to the PDU end, so data after an
entry that ended at a lane end is found as well as an entry that ends inside the lane. That
lane passes P4 with the bytes up to the entry's end and the tuple of a block that closes
within them, but without a done event or PDUS count.

Descriptors, pool and credits
-----------------------------

Items land in a 4-entry landing buffer per engine. An item whose list cursor word is empty
is written into the cursor word with a bit mask (a context sets the transfer fields of all
three words) unless the pipeline owns the connection's words: an open run, a lane at P1, a
close lane in P1 to P4, or its start offered at P0. While a start is offered the words are
read every cycle and the run uses the last read, and a context that lands in the residue
word after the read makes the engine read again. A connection whose beats only wait in the
ingress buffer is therefore filled, and its items never hold the slots that the open run
needs. Otherwise it goes into the
engine's pool of 14 slots, each 87 bits wide and written on its own gated clock (a context
keeps TTAG[15:5] in address bits that a context does not use). A running connection takes
its next items from the pool at P1, looked up one cycle ahead by index and list. A fill or
a clear borrows the lookup port for one cycle, so the cursor stage may wait a cycle.

The pool keeps one credit bit and one cursor-occupancy bit per list, in 16 rows of 16
lists, each row on its own gated clock. Credit decisions come from one register each for
arrivals, fills, pipeline events and a connection reaching the cursor stage, and otherwise
from turns shared by the lists of the connection at the cursor stage, a walk of the slots
and a scan of all 256 lists. A grant is decided in one cycle and made in the next.

Every credit is backed by a reserved place when it is returned (the empty cursor word or a
reserved pool slot), except one for the list that the waiting lane needs, described below.
A list has at most one credit outstanding. When an item arrives and a pool slot can be
reserved, the credit for the next item goes out at once, so a data list holds up to two
items ahead of its cursor (the next context and its first entry) and a metadata list one.
A metadata list whose cursor word is empty reserves for a second item only below the
prefetch limit, because the next data entry is needed a cycle after its context and a
metadata entry only at a block end. At most 10 of the 14 slots are reserved ahead for
lists whose connection is not in the pipeline. Beyond that, a running connection may
reserve while three slots are free and a waiting one while four are, so that three stay
free: the open run may need a metadata and a data item before it can take either, and the
intake has two items in flight. A reservation is given back when its cursor word empties
with nothing of that list held, unless an item of the connection waits in the intake,
which may have let it in on that reservation. When no slot can be reserved the credit
waits until the cursor word empties. This keeps a transfer boundary from waiting for the
credit loop.

Reservations are kept past the prefetch limit. A reservation given back while its list
still holds an entry leaves a credit whose item must stay in the pool, and such items could
fill every free slot while the lane at the cursor stage held the engine, with the items
prefetched for the connections queued behind it. Every reservation leaves at least two
slots free, so reserved slots and the items that landed in them never number more than 12.

The cursor stage tells the pool which list its waiting lane needs an item of. When that
list can reserve no slot, its credit goes out without one, and the item lands in a free
slot. Any unreserved item may take the last free slot when nothing else can take a slot
before it lands. No item or reservation takes a slot in the cycle in which the offer is
made, no reservation is made between its use and the item's landing, and the intake holds
the offer back while another item is on its way to the engine.

These rules keep one invariant. Every credit with the source has a reserved slot, or its
list holds nothing (empty cursor word, no held item), or it is the waiting lane's list, or
its connection is fatal. While the lane waits, the close lanes ahead of it leave and its
own connection is the only one whose words the pipeline owns. The slots that then stay
used are the 12 at most taken through reservations and one unreserved item of the lane's
other list, so at least one slot is free or about to be freed. An unreserved item of
another connection lands there and is filled into its empty cursor word or dropped, and
the lane's own item lands there or in its reservation. The intake head therefore always
moves, and no order of items sent against the credits keeps the lane's item out. A
connection whose clear waits for its beats behind the lane is filled like any waiting
connection, since items held unfilled until the clear could take the last free slots
(``starvation +prefetched_lists_case`` stopped such a form of the pool). Earlier forms of
the pool gave back reservations at the prefetch limit and let the waiting lane's list
reserve the last free slot, and the testbench stopped them with legal traffic (its
last-slot and own-unreserved cases).

The intake admits an item whose list holds a reserved slot without free room, since its
place is already set aside. Without this, an unreserved item that took the last free
places could keep a reserved one out of the pool for good.

A connection-clear descriptor takes no slot. It sets a pending bit for its connection (128
an engine), and the clear machine takes one pending clear at a time, searching a row of
eight connections a cycle. The clear waits until no beat of the connection is in the
engine and the packer, the metadata stage and the completion tracker are idle, so that
every write has its response. Fills go on while it waits, for its own connection too,
because its beats ahead of the clear may use the items. It then stops fills, writes the
connection's three words to their reset value, frees its pool slots and reservations,
restores one credit per list, and returns event 4. Clears held in slots could fill the
pool while the first of them waited for its connection's beats, with a credited item stuck
behind them in the intake.

A lane that has waited at the cursor stage for eight cycles while a clear of its connection
is queued or under way is cut, since the source sends no item after a clear. It passes the
cursor stage as dropped and the rest of its run is parsed as fatal, without a count, so the
write-back marks the connection fatal until the clear.

When a run closes on a fatal connection the pool marks the connection fatal. Its held
items are dropped and their slots freed, items that arrive for it later are dropped at
once, and its lists get no credit until the clear, which ends the mark. A drop waits only
while the pipeline owns the connection's words, not while its beats wait in the ingress
buffer.

Write side
----------

``packer`` realigns each destination run to 64-byte host lines with strobes. A lane joins
the open line only if it belongs to the same connection and line and starts at the byte
after the line's last byte, so a line's strobes are always one contiguous range; otherwise
the open line is pushed first. The open line can hold one complete line while the output
register is busy, so at most two complete lines wait, and every burst is one beat. A
complete line goes straight to an empty output register. A partial line is pushed when the
connection changes, at an entry end, on a flush, or after 8 idle cycles. A lane whose data
entry changes takes two steps, except where the first entry ends at a line end and the
next starts a line. That lane is taken in one step, as a lane that straddles two lines is,
so that entries on 64-byte boundaries cost no cycle.

``metadata_stage`` builds 16-byte lines of two tuples and passes every line through the
staging RAM (64 lines), whose output register drives the metadata merge; the engine stalls
when the staging RAM is nearly full. It accepts a tuple at most every other cycle. A line or
burst holds the tuples of one transfer only.
``completion_tracker`` keeps two entries per master, each with one countdown of lines and
bursts, and releases a transfer-done event once the write responses cover every line and
tuple of the transfer.

Every burst carries a tag of its connection and a transfer parity, which flips with each
done request of the connection. The tracker queues the tags of the open bursts, up to 128
data and 16 metadata bursts an engine, and a burst starts only while its queue has room.
At 16 bytes a cycle an engine a one-beat data burst starts every four cycles, so 128 tags
carry the rate while a burst's response comes within about 500 cycles of its start. With
512-byte blocks and one tuple a line, a metadata burst starts at most every 32 cycles, and
16 tags give the same bound. The interface states the rate for responses 256 cycles after
the last W beat.
An error response marks the waiting entry with its tag, or else the connection's open
transfer, which keeps the mark until its done request or a clear of the connection. Only
that transfer ends with kind 3.

Memories
--------

.. list-table::
   :header-rows: 1

   * - per engine
     - macro
     - count
     - word
   * - residue
     - ``fakeregfile_128x64``
     - 2
     - parse state (PDU offset, bytes left, PDO, flags), digest range value, guard value,
       TTAG of the active transfer
   * - data cursor
     - ``fakeregfile_128x64``
     - 2
     - entry address and bytes left, transfer offset, block size, application tag, flags
   * - metadata cursor
     - ``fakeregfile_128x64``
     - 2
     - entry address and bytes left, reference tag, flags
   * - metadata staging
     - ``fakeram7_64x256``
     - 1
     - one 16-byte metadata line with its address and strobes

Entries are at most 1 MiB and transfers at most 2 MiB, so byte counts fit in 21 bits.
After ``rst_n`` each engine writes every regfile word to zero in a 128-cycle sweep. SRAM
enables are asserted only on an access.

Clocks and resets
-----------------

``clk`` drives everything but the ring stop and the ring half of the bridge, which run on
``ring_clk``. Every flip-flop is a scan flip-flop without an asynchronous reset, so each
reset passes a two-stage synchronizer in its own domain and only control state is reset.

Clock gating is hierarchical: one gate per engine near the clock root, one per unit in an
engine, one per register bank. The engine gate's enable is registered beside the gate on
the ungated clock. It is the OR, a cycle ahead, of reset, sweep or BIST, a beat for the
engine arriving at the port or in the dispatcher, work in the engine (ingress buffer,
pipeline, pool, packer, staging, completion tracker with writes waiting for B), an item
for the engine in the intake, credits waiting to go out, and a register-chain access for
the engine's bank. Every gate is open while its reset is asserted, and in ``shift`` every
gate passes the clock (test enable is ``scan_en``).

Latency
-------

The latency case (64-byte aligned buffer, PDO 28, a PDU starting at a beat, the engine
gated off) counted cycle by cycle, cycle 0 being the handshake of beat 0 at the port:

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - 0
     - beat 0 accepted; the engine gate's enable register sees it at the port
   * - 1
     - beat 0 in the dispatcher register, written into the ingress buffer; state read issued
   * - 2
     - state words at the regfile outputs, taken into the current beat
   * - 3 to 6
     - beat 0, lanes 0 to 3, at P0 (data bytes 0 to 35 of the PDU)
   * - 7, 8
     - beat 1, lanes 0 and 1, at P0 (data bytes 36 to 67; the first line is complete)
   * - 12
     - beat 1 lane 1 at P4, into the packer
   * - 13
     - the lane in the packer's stage register, its line steps decoded
   * - 14
     - first line in the packer's beat register, offered to the data merge
   * - 15
     - first W beat at the port register, handshake at the end of the cycle

That is 15 cycles against the limit of 16. One more register stage on this path would
meet the limit exactly.

Timing budget
-------------

740 ps less 22 ps of uncertainty, about 40 ps of skew, a scan flip-flop's clock-to-Q
(about 105 ps) and setup with the scan mux (about 40 ps), and 5% OCV on clock and logic,
leave about 490 ps of logic and wire per stage at SS, about 14 RVT gate levels. The loops
are held to that: the digest loop is an XOR tree of 6 levels behind the seed select, the
fold and four levels of byte shift; the guard loop is shorter. The close trees sit in the
stage after their loop. LVT is allowed on the loops.

Floorplan
---------

The outline is 1.5:1, from a starting utilization of 66%. The engines are horizontal
bands, engine 0 southmost, sized by area. Macros sit in two rows flush with the south and
north core edges (engines 0 and 1 south, engines 2 and 3 north, mirrored), west to east
residues, data cursors, metadata cursors, staging, each facing the unit that uses it, pins
on the west edge on M4 facing a channel sized by macro type. The stream enters on the west
edge (M4, M6), the masters leave on the east edge, and descriptors, ring, resets and test
sit on the north edge (M5, M7). Signals use M1 to M7; M8 and M9 carry the grid, fed from
bumps at a 50 um pitch in a VDD and VSS checkerboard. The floorplan scripts derive the
outline and channels from the synthesized netlist and print the derivation.

For the RTL of flow-24 the derivation gives 36,896 um2 of cells with scan flip-flops and
12,966 um2 of macros, so a core of 337.50 by 223.56 um (75,452 um2) and a die of 341.82 by
227.88 um (77,894 um2), with a 2.16 um margin on every side, the outline of flow-23. The frozen RTL of c88fa32 gave
a die of 322.38 by 214.92 um. The changes since the freeze added 18% to the cell area, most
of it with the eighth change and the burst tags of the ninth.

Power and IR
------------

Full load is the sustained workload. Idle (link up, no PDUs) and one engine at full rate
are runs of the same testbench; their standard-cell power ratios are measured at TT from
activity on the routed netlist. For static IR the macros count 3 mW (regfile) and 5 mW
(staging RAM) at full load, 92 mW in all. The limit of 3% at 1.25 times full-load power is
2.4% at full load, since static drop is linear in current.

The grid has M1 and M2 rails on every row, M5 and M6 straps at a 5.4 um pitch, M7 straps at
10.8 um, and an M8 and M9 mesh of 1.9 um straps whose VDD and VSS pair repeats every 6 um.
M8 and M9 allow 2 um at most, so the mesh gives each supply almost a third of both layers.
Seven columns and five rows of bumps fit the die at the 50 um pitch with the whole 16 um pad
inside it, 35 bumps in all. Each bump feeds the M9 straps of its supply that lie wholly under
its pad, at points 2 um apart along each strap. The sign-off configuration gives the SRAMs a
copy of the kit's Liberty without its placeholder power tables, so that the 92 mW above is
their whole power in the analysis.

RTL freeze
----------

The RTL is frozen as of commit c88fa32. Synthesis of it gives the netlist of run flow-4
unchanged. A later RTL change needs a reason from a report, a review case or a failing
test, and the commit that makes it names that reason.

Since the freeze, ten changes have been made. The first, in commit dc35eec, is for three
failing cases of the testbench: the pool gives back an idle list's unused reservation at the prefetch limit
(``errors +crowded_splits`` and a header sweep of 64 or 96 connections stalled the
descriptor port for every engine), and the engine counts a skipped PDU and a data digest by
the drop of the lane before a failing header (``errors +length_cases``). A second change
keeps the data of an H2CData PDU that ends in the lane where the next header fails its
length check, which was dropped with the lane (``errors +tail_cases``). The third is for the
four pool cases of the ``starvation`` run, which failed: a start lane that has taken a
context and waits reads the cursor state on its retry, not the regfile words that lack the
context (the connection turned fatal); clears are held as pending bits instead of in pool
slots (a deadlock behind queued clears); an item whose list holds a reserved slot is
admitted without free room (a deadlock after an unreserved metadata item took the last
room); and the items of a fatal connection are dropped (they held slots until the clear
and stalled a healthy connection). The fourth keeps the guard that a run started from in
the cursor state, because a block resumed after a cut header could reach its data after
the next start's residue word had been taken, and seeded its guard from another
connection (the resume cases of ``splits``). The fifth lets the list that the waiting lane
needs reserve the last free pool slot, because items sent against given-back reservations
filled the pool while idle connections streamed, and the first of them waited for its last
entry for good (``starvation +pool_stall_case``). The sixth lets an unreserved item take the
last free slot while the waiting lane's list holds a slot, because such an item at the
intake head kept the lane's reserved item out and the lane held the engine for good
(``starvation +intake_head_case``). The seventh stops the give-back of the first change,
gives the waiting lane's list its credit without a reservation when none can be made,
offers the last free slot to any unreserved item, keeps a reservation while an item of its
connection is queued, and drops a fatal connection's slots while its beats wait in the
ingress buffer. Items sent against given-back credits still filled the pool while the lane
held the engine, and the last-slot reservation could shut out an unreserved item queued
ahead of the lane's (``starvation +last_reserve_case`` and ``+own_unreserved_case``). The
eighth mends eight faults seen at the ports (runs ``entry_ends``, ``clears``, ``transfers``,
``errors``, ``ring_bist`` and ``metadata_pairs``): data beyond the last entry is found
wherever the entry ends and keeps its valid bytes and tuples; an entry where a context is
due fails also from the cursor word; lanes behind a fatal lane take no items; a pending
clear ends a wait for an item and waits for the whole write side; drained counts the items
in cursor words; an error response marks only the transfer whose bytes its burst carried;
the residue offset saturates at 256, so that PDO 255 keeps its data digest; and the pool
looks at the running connection's lists in every other turn and at a connection's data
list when its beat enters the ingress buffer, so that a transfer boundary and a run start do
not wait for the credit loop. With those turns the running connection's data list reserved
while it streamed, and the order that the plan had left open stopped the pool
(``starvation +prefetched_lists_case``), so a waiting clear no longer stops the fills of
its connection. The ninth gives the completion tracker 128 data and 16 metadata burst tags
an engine, because the 8 and 2 of the eighth held the stream to 8 bytes a cycle with write
responses 256 cycles after the last W beat (``workload`` and ``pdo32``), and lets the pool's
fill and drop see a fatal write-back in the cycle before the connection's fatal bit is set,
because an entry filled in that cycle held STATUS.drained at 0 until a clear
(``ring_bist``). The tenth lets the packer take a lane whose data entry changes at a line
end in one step, as it takes a lane that straddles two lines, because the second step
that it took for every such lane cost the engine a cycle at each further data entry of a
PDU, and the stream fell to 62.15 bytes a cycle with eight page-aligned entries a 4 KiB
transfer (the data entry rate cases of ``pdo32``).
