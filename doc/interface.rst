Buckram-DIX interface specification
===================================

Buckram-DIX is the receive engine of an NVMe/TCP storage target. It takes in-order TCP
payload for up to 512 connections from the TCP offload, finds the H2CData PDUs in it,
checks their header and data digests, writes the data to host buffers through a 512-bit
AXI4 write master and writes one 8-byte T10 protection tuple per block to a separate
metadata buffer through a 128-bit AXI4 write master. Host buffers are given as scatter
lists on a descriptor port. A register ring carries configuration and status.

This document gives what is seen at the ports and registers. The plan (the specification
of the design) gives the pipeline, floorplan and clocking. Every figure below is at
ENGINES = 4 unless a formula is given.

Ports
-----

``USER_W`` is ``$clog2(128 * ENGINES)`` (9 at four engines, 10 at five) and ``ID_W`` is
``$clog2(ENGINES)`` (2 at four, at least 1). All ports are synchronous to ``clk`` except
the ring ports, which are synchronous to ``ring_clk``, and the two resets.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 1.351 GHz (740 ps)
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous to both clocks
   * - ``ring_clk``
     - in
     - 1
     - ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, active low
   * - ``s_axis_tvalid``, ``s_axis_tready``
     - in, out
     - 1, 1
     - AXI4-Stream handshake
   * - ``s_axis_tdata``
     - in
     - 512
     - stream bytes; byte i is ``[8i+7:8i]`` and byte 0 comes first
   * - ``s_axis_tkeep``
     - in
     - 64
     - byte enables, contiguous from byte 0, partial only with ``s_axis_tlast``
   * - ``s_axis_tlast``
     - in
     - 1
     - last beat of a TCP segment
   * - ``s_axis_tuser``
     - in
     - ``USER_W``
     - connection ID of the beat; may change on any beat
   * - ``s_axis_engine_ready``
     - out
     - ENGINES
     - engine e can take a beat in this cycle (traffic contract)
   * - ``m_data_awvalid``, ``m_data_awready``
     - out, in
     - 1, 1
     - data write address handshake
   * - ``m_data_awaddr``
     - out
     - 64
     - burst address, 64-byte aligned
   * - ``m_data_awlen``
     - out
     - 8
     - beats minus one, 0 to 3
   * - ``m_data_awid``
     - out
     - ``ID_W``
     - engine index
   * - ``m_data_wvalid``, ``m_data_wready``
     - out, in
     - 1, 1
     - data write handshake
   * - ``m_data_wdata``, ``m_data_wstrb``
     - out
     - 512, 64
     - one 64-byte host line and its byte strobes
   * - ``m_data_wlast``
     - out
     - 1
     - last beat of a burst
   * - ``m_data_bvalid``, ``m_data_bready``
     - in, out
     - 1, 1
     - write response handshake
   * - ``m_data_bid``, ``m_data_bresp``
     - in
     - ``ID_W``, 2
     - response ID (engine) and status
   * - ``m_meta_*``
     - 
     - 
     - as ``m_data_*``, with ``m_meta_wdata[127:0]``, ``m_meta_wstrb[15:0]`` and
       16-byte aligned ``m_meta_awaddr``
   * - ``desc_valid``, ``desc_ready``
     - in, out
     - 1, 1
     - descriptor handshake
   * - ``desc_data``
     - in
     - 128
     - descriptor
   * - ``desc_credit_valid``, ``desc_credit_ready``
     - out, in
     - 1, 1
     - credit and event handshake
   * - ``desc_credit_conn``
     - out
     - ``USER_W``
     - connection ID of the credit or event
   * - ``desc_credit_kind``
     - out
     - 3
     - kind of the credit or event
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 64
     - ring packet in (``ring_clk``)
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 64
     - ring packet out (``ring_clk``)
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 16, 16
     - scan shift; ``scan_en`` is 0 in functional mode

AWSIZE and AWBURST are not ports: every burst is full width and INCR.

Stream and traffic contract
---------------------------

Each connection's TCP payload arrives in order as a sequence of segments, each a run of
beats ending with ``s_axis_tlast``. A beat carries 1 to 64 bytes. Connection ``c`` belongs
to engine ``c mod ENGINES``. The offload must keep this contract:

- It sends a beat for engine e only in a cycle in which ``s_axis_engine_ready[e]`` is 1.
- Each engine receives a connection's segment whole, from its first beat to its
  ``s_axis_tlast``, before a beat of another connection of the same engine. Beats of
  different engines may interleave beat by beat.

``s_axis_tready`` follows AXI4-Stream. It is 0 during reset and the memory sweep, and
otherwise 1 as long as the offload keeps the contract. A beat sent against the contract is
not lost: ``s_axis_tready`` drops instead. A beat whose TUSER is ``128 * ENGINES`` or more
belongs to no engine: it may be sent in any cycle, also within another connection's segment,
and is accepted, dropped and counted in the top bank.

The block does not read ``s_axis_tlast``. Each beat's TUSER names its connection and its
TKEEP gives its length, and each connection's context tracks PDU boundaries by length, so
a segment's end needs no marker. The port stays for the AXI4-Stream interface.

A segment boundary is invisible to PDU parsing: PDUs, headers, digests and blocks may be
split across segments anywhere, with other connections' segments in between.

PDUs
----

The block parses the NVMe/TCP common header of every PDU and the H2CData PDU header
(NVMe/TCP Transport Specification, PDU formats). Multi-byte header fields are
little-endian.

.. list-table::
   :header-rows: 1

   * - bytes
     - field
     - use
   * - 0
     - PDU-Type
     - 0x06 is H2CData; every other type is skipped
   * - 1
     - FLAGS
     - bit 0 HDGSTF (header digest present), bit 1 DDGSTF (data digest present)
   * - 2
     - HLEN
     - header length; 24 for H2CData
   * - 3
     - PDO
     - offset of the data from the PDU start
   * - 4-7
     - PLEN
     - PDU length, header to the end of the data digest
   * - 8-9
     - CCCID
     - not used
   * - 10-11
     - TTAG
     - transfer tag, compared with the transfer context
   * - 12-15
     - DATAO
     - offset of the PDU's data in the transfer
   * - 16-19
     - DATAL
     - data length
   * - 20-23
     - reserved
     - not checked

When HDGSTF is set, a 4-byte header digest follows the HLEN header bytes. Padding fills
the bytes up to PDO. DATAL data bytes start at PDO, which may be any byte value from
24 + 4 x HDGSTF to 255, followed by a 4-byte data digest when DDGSTF is set. Both digests are
CRC32C (reflected polynomial 0x82F63B78, initial value 0xFFFFFFFF, final XOR 0xFFFFFFFF;
"123456789" gives 0xE3069283), stored little-endian; the header digest covers the HLEN
header bytes and the data digest the DATAL data bytes.

Every header is checked before its PLEN is used, so one 16-byte lane never holds two PDU
boundaries.

.. list-table:: Header checks
   :header-rows: 1

   * - check
     - applies to
   * - PLEN at least HLEN + 4 x HDGSTF, HLEN at least 24, PLEN below 2^20
     - every PDU
   * - HLEN = 24
     - H2CData
   * - PDO at least 24 + 4 x HDGSTF
     - H2CData
   * - DATAL at least 1 and PLEN = PDO + DATAL + 4 x DDGSTF
     - H2CData
   * - a transfer is active on the connection and TTAG equals its context's TTAG
     - H2CData
   * - DATAO equals the number of data bytes already received for the transfer
     - H2CData

A PDU of another type that passes the checks for every PDU is skipped by its PLEN and
counted. Its header digest is not checked.

Errors
------

A connection is made fatal by a failed header check, a header digest mismatch, or data
beyond the last entry of its transfer. The bytes of a fatal connection are consumed at the
full rate and dropped, nothing more is written for it, and no transfer-done event follows
for its open transfer. It stays fatal until a connection-clear descriptor or ``rst_n``.
Other connections are not affected. Every error is flagged in the engine's ERRORS register
and counted. A PDU that fails a header check has no data digest check. A PDU that ends in
front of a failing header is whole: H2CData is written, its tuples are built and it is
counted in PDUS, and a PDU of another type is counted in SKIPPED_PDUS.

The items held for a fatal connection, and those sent for it later, are dropped without a
count. Their places return no credit. Once no beat of the connection is left in the engine,
its lists get no further credit until the clear, after which the source holds one credit
for each list again.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - PLEN 0, 8 or 23, HLEN below 24, PLEN of 2^20 or more
     - fatal, HEADER_ERRORS
   * - H2CData with HLEN other than 24, PDO 16 (or any PDO too small), DATAL 0, or PLEN
       not PDO + DATAL + digest
     - fatal, HEADER_ERRORS
   * - H2CData whose data list offers an entry where a context is due (posted before the
       connection's beats or after), TTAG mismatch or DATAO mismatch
     - fatal, HEADER_ERRORS
   * - header digest mismatch
     - fatal, HEADER_DIGEST_ERRORS; nothing of the PDU's data is written
   * - data digest mismatch
     - DATA_DIGEST_ERRORS; the data is already written; the transfer ends with an error
       event
   * - data beyond the transfer's last data entry, wherever the entry ends in the stream
     - fatal, HEADER_ERRORS; the bytes up to the end of the entry are written with the tuple
       of every block that closes within the entries, a block that they leave incomplete
       gets no tuple, and the PDU that carries the excess has no transfer-done event and no
       PDUS count
   * - PDU of another type
     - skipped, SKIPPED_PDUS
   * - TUSER of ``128 * ENGINES`` or more
     - beat dropped, top bank DROPPED_BEATS
   * - malformed descriptor (see Descriptors)
     - dropped, top bank DESCRIPTOR_DROPS, credit returned where the connection and list
       are valid
   * - descriptor for an engine that has started memory BIST
     - dropped, top bank DESCRIPTOR_DROPS, no credit returned
   * - item without a credit
     - dropped, engine DESCRIPTOR_ERRORS
   * - item for a fatal connection
     - dropped, not counted, no credit returned
   * - BRESP other than OKAY
     - ERRORS.write_response_error; the transfer whose data or tuples the burst carried
       ends with kind 3, and no event carries the error when that transfer turns fatal or is
       cut by a clear

Descriptors
-----------

A descriptor is 128 bits.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [127:124]
     - kind: 0 data entry, 1 metadata entry, 2 transfer context, 3 connection clear;
       4 to 15 reserved
   * - [123]
     - last: the entry is the last of its transfer's list
   * - [122:112]
     - reserved, 0
   * - [111:96]
     - connection ID
   * - [95:64]
     - entry: byte length
   * - [63:0]
     - entry: byte address
   * - [95:80]
     - context: TTAG
   * - [79:64]
     - context: application tag
   * - [63:32]
     - context: initial reference tag
   * - [0]
     - context: block size, 0 for 512 bytes and 1 for 4,096 bytes

Each connection has two lists. The data list holds transfer contexts and data entries; the
metadata list holds metadata entries. A transfer is a context followed by its data
entries, the last of them flagged, and it has metadata entries of its own, the last of them
flagged. The data entries of a transfer total a whole number of blocks, and its metadata
entries hold exactly 8 bytes per block. A context takes effect when the data list reaches
it, after the previous transfer's last entry, so a context posted early never changes the
transfer in progress.

A data entry is 16 bytes to 1 MiB long at any byte address. A metadata entry is 8 bytes to
1 MiB long, a multiple of 8 bytes, at an 8-byte aligned address. A descriptor with a
reserved kind, a connection ID of ``128 * ENGINES`` or more, or an entry outside these
rules is malformed.

Credits. After ``rst_n`` the source holds one credit for each (connection, list), and
sends an item of a list only against a credit of that list. The block returns a credit on
``desc_credit_*`` whenever it frees or reserves a place for a further item of that list,
so a source may at times hold more than one. A connection-clear descriptor needs no credit
and takes no place, so clears that wait for their connections never hold back the items
behind them.

.. list-table:: ``desc_credit_kind``
   :header-rows: 1

   * - kind
     - meaning
   * - 0
     - one credit for the connection's data list
   * - 1
     - one credit for the connection's metadata list
   * - 2
     - transfer done: its last data byte and tuple are written and acknowledged on both
       masters, its data digests matched, and every write of the transfer was answered OKAY
   * - 3
     - transfer done with an error: a data digest mismatch, or an error response (BRESP
       other than OKAY) to one of the transfer's own writes on either master
   * - 4
     - connection clear done

A transfer-done event follows the data digest check of the PDU that carried the
transfer's last byte and the last write response of the transfer on both masters, so the
target may take it as the completion of the write. Error responses to the writes of other
transfers, of the same connection or another, do not change a transfer's kind.

The engine waits when a list's next item is needed and has not arrived, which holds the
engine's other connections too. An H2CData header that finds no active transfer waits in
the same way for the next context of the connection's data list; if the list offers a data
entry instead, the connection is made fatal (see Errors). Software posts a transfer's
entries as credits allow, and sends one R2T at a time for each connection, so that H2CData
PDUs of one connection arrive for the active transfer in DATAO order.

Connection clear. A clear descriptor takes effect once every beat of that connection
already accepted has been processed, every pending transfer-done event of the engine has
been sent, and every write of the engine has its write response on both masters. A beat
accepted in the same cycle as the clear counts as already accepted. When the connection's
beats wait for a list item (an entry, or the next context for a header) while its clear is
pending, the clear ends the wait: from the 16-byte lane that needs the item on, the
connection's bytes are dropped without a count, nothing more is written for them, and no
transfer-done event follows for the open transfer. The clear then resets the connection's
parse state, both cursors and any items held for it, ends its fatal state, and returns
event kind 4, so event 4 follows the write response of every write of the connection and
the target may then free a cut transfer's buffers. The source then holds one
credit for each of the connection's lists again. Between sending the clear and receiving
its event, the source sends no item and no second clear, and the offload no beat, for that
connection. A clear is the way to reuse a connection ID after a disconnection or a fatal
error, without disturbing the other 511 connections.

Data and metadata placement
---------------------------

The data bytes of a transfer go, in DATAO order, to consecutive addresses of its data
entries in list order. Block k of a transfer covers its data bytes ``k * bs`` to
``(k + 1) * bs - 1``, where bs is the context's block size. Its tuple is written to the
next 8 bytes of the transfer's metadata entries, in list order.

.. list-table:: T10 tuple in host memory (type 1 protection)
   :header-rows: 1

   * - bytes
     - field
   * - 0-1
     - guard: CRC-16/T10-DIF of the block (polynomial 0x8BB7, initial value 0, no
       reflection, no final XOR; "123456789" gives 0xD0DB), big-endian
   * - 2-3
     - application tag of the context, big-endian
   * - 4-7
     - reference tag: the context's initial reference tag plus k, modulo 2^32, big-endian

AXI rules on both masters:

- Each burst is INCR, full width, 1 to 4 beats, and never crosses a 4 KiB boundary or the
  end of a list entry.
- ``awvalid`` rises together with the burst's first ``wvalid``; W beats follow AW order
  and are not interleaved between bursts.
- Every byte written lies inside a posted entry of the connection, and every data byte and
  tuple byte is written exactly once. A host line may be written by two beats with
  disjoint strobes, where a connection switch or an idle engine left it partial.
- AWID is the engine index. Write responses of different engines may return in any order,
  and the block routes them by BID. Responses of one ID return in order, as AXI4 requires.

Register ring
-------------

The ring is a daisy chain of 64-bit packets on ``ring_clk``, one per cycle while valid.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [63:56]
     - station: destination of a request, source of a response; this block is station 0x01
   * - [55:54]
     - type: 0 read request, 1 write request, 2 response, 3 reserved
   * - [53:52]
     - status of a response: 0 ok, 1 not ready, 2 address error
   * - [51:48]
     - tag, echoed in the response
   * - [47:44]
     - bank: 0 top bank, 1 to ENGINES the engine banks 0 to ENGINES-1
   * - [43:36]
     - register offset (word index)
   * - [35:32]
     - reserved, 0
   * - [31:0]
     - write data; read data in a read response; write data echoed in a write response

Packets for other stations, responses and reserved types pass the block unchanged, one
``ring_clk`` cycle later. A request for station 0x01 is taken off the ring and answered by
exactly one response, placed in a later free slot. The block serves one request at a time.
A request is served until its answer is made, so one arriving in that cycle is answered
not ready. A request that arrives while another is being served, or while the core is in
reset, is answered at once with status not ready, as is a request that the block held when
``rst_n`` came. During ``ring_rst_n`` the ring output is idle and arriving packets are
lost.

.. list-table:: Top bank (bank 0)
   :header-rows: 1

   * - offset
     - name
     - access
     - content
   * - 0x00
     - ID
     - ro
     - 0x44580100
   * - 0x01
     - ENGINES
     - ro
     - number of engines
   * - 0x02
     - STATUS
     - ro
     - bit 0: every engine has ended its memory sweep
   * - 0x03
     - DROPPED_BEATS
     - ro
     - beats dropped for an out-of-range TUSER
   * - 0x04
     - DESCRIPTOR_DROPS
     - ro
     - descriptors dropped at the intake
   * - 0x05
     - ERRORS
     - rw1c
     - bit 0 TUSER out of range, bit 1 malformed descriptor, bit 2 descriptor for an
       engine under BIST
   * - 0x06
     - SCRATCH
     - rw
     - no function

.. list-table:: Engine bank (banks 1 to ENGINES)
   :header-rows: 1

   * - offset
     - name
     - access
     - content
   * - 0x00
     - STATUS
     - ro
     - bit 0 ready (sweep over, not held, not locked), bit 1 held, bit 2 drained, bit 3
       BIST running, bit 4 BIST done, bit 5 BIST passed, bit 6 locked until ``rst_n``
   * - 0x01
     - CONTROL
     - rw
     - bit 0 hold: the engine's ``s_axis_engine_ready`` is 0; bit 1 BIST start (write 1,
       reads 0)
   * - 0x02
     - ERRORS
     - rw1c
     - bit 0 header error, bit 1 header digest error, bit 2 data digest error, bit 3
       descriptor error, bit 4 BIST start refused, bit 5 write response error, bit 6 BIST
       failed
   * - 0x03
     - PDUS
     - ro
     - H2CData PDUs completed, those with a data digest mismatch included
   * - 0x04
     - SKIPPED_PDUS
     - ro
     - PDUs of other types
   * - 0x05
     - HEADER_ERRORS
     - ro
     - header check failures and data beyond a transfer
   * - 0x06
     - HEADER_DIGEST_ERRORS
     - ro
     - 
   * - 0x07
     - DATA_DIGEST_ERRORS
     - ro
     - 
   * - 0x08
     - DESCRIPTOR_ERRORS
     - ro
     - items without a credit
   * - 0x09
     - BLOCKS
     - ro
     - tuples written
   * - 0x0A
     - BIST_RESULT
     - ro
     - a bit per failing macro: residue low and high, data cursor low and high, metadata
       cursor low and high, staging RAM

Counters are 32 bits, saturate, and clear with ``rst_n``. An offset that names no register
is answered with status address error. A write to a read-only register is answered ok and
changes nothing.

Memory BIST. STATUS.drained is 1 only when the engine holds no beat, no pending write and
no item, neither in the pool nor in a connection's cursor words. A context counts while
its transfer is active and an entry while bytes of it are left, so a finished transfer
leaves nothing held, and the items of a fatal connection count as dropped, also those that
arrive after it turned fatal. Writing
CONTROL.bist_start while CONTROL.hold is set and STATUS.drained is 1 starts a March C-
test of the engine's seven macros. A start without both is refused:
ERRORS.bist_start_refused is set and traffic goes on undisturbed. From the start until the
next ``rst_n`` the engine is locked: its ``s_axis_engine_ready`` stays 0 and the intake
drops descriptors for it, since the test leaves its memories in a pattern. STATUS shows
running, then done and passed, and BIST_RESULT names failing macros. The registers answer
the ring during the test.

Resets
------

Both resets are asynchronous inputs, synchronized inside; every flip-flop is reset
synchronously.

- ``rst_n`` alone resets the core: engines, memories (by the sweep), descriptor credits,
  counters, and the core half of the ring bridge, which then also clears the ring half.
  The ring keeps forwarding packets and answers requests for this block with not ready.
  The source must restore one credit per (connection, list).
- ``ring_rst_n`` alone resets the ring stop and both halves of the bridge. Engines,
  memories, counters and traffic go on.
- Both together reset everything.

After ``rst_n`` rises, every engine clears its residue and cursor words by a sweep of 128
cycles. ``s_axis_tready``, every ``s_axis_engine_ready`` and ``desc_ready`` stay 0 until the
sweep ends, at most 140 ``clk`` cycles after the first rising edge of ``clk`` at which
``rst_n`` is high. A port accepts a transfer in its first ready cycle.

Minimum lengths: ``rst_n`` must stay low for at least 4 ``ring_clk`` periods and 8 ``clk``
periods, so that the ring half of the bridge sees it; ``ring_rst_n`` for at least 4
``ring_clk`` periods and 8 ``clk`` periods. Both clocks run during either reset.

Since the resets pass synchronizers, the block's outputs follow them a few cycles late.
From the sixth ``clk`` cycle of ``rst_n`` low, no valid output of the ``clk`` domain is
asserted; from the fifth ``ring_clk`` cycle of ``ring_rst_n`` low the ring output is idle.
A ring request sent in the first three ``ring_clk`` cycles after ``ring_rst_n`` rises may be
lost, one sent in the next two may be answered not ready, and every later one is answered.

Meeting requests
----------------

- Beats of one connection, back to back or with other connections between (A-A, A-B-A,
  A-B-C-A), are processed as if each waited for the one before.
- An item that arrives while its connection's beats are in the engine is used in list
  order, exactly once.
- A descriptor offered during reset or the sweep waits (``desc_ready`` is 0); one offered in
  the first ready cycle is accepted.
- A ring request during memory BIST is served normally; during ``rst_n`` it is answered
  with not ready; during ``ring_rst_n`` it is lost.
- Write responses of different engines may come back in any order.
- Credits and events of different connections come out in any order; those of one engine
  keep their order.

Latency and rate
----------------

With every output ready, a 64-byte aligned buffer, PDO 28 and a PDU that starts at a beat
and arrives in one segment of full beats, the first W beat leaves at most 16 ``clk`` cycles
after the first stream beat with payload is accepted, from an idle engine whose clock is
gated off.

Under the traffic contract, with 8,960-byte segments of back-to-back PDUs carrying 4 KiB of
data with both digests, on page-aligned buffers, four connections an engine, and each write
response up to 256 cycles after the last W beat of its burst, the block accepts at least
63.7 bytes a cycle on the stream (86 GB/s at 1.35 GHz), whatever the transfer size and the
number of entries in a transfer's lists.
