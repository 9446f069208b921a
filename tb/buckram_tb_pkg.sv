`timescale 1ns/1ps

package buckram_tb_pkg;
  import buckram_model_pkg::*;

  // HOST BUFFERS

  // Buffers are spaced by a free page, so a stray write lands outside every entry
  class host_allocator;
    longint unsigned data_next;
    longint unsigned meta_next;

    function new();
      data_next = 64'h0000_0100_0000_0000;
      meta_next = 64'h0000_0200_0000_0000;
    endfunction

    // Start at a page boundary plus offset
    function longint unsigned data(longint unsigned bytes, int offset = 0);
      longint unsigned address = ((data_next + 4095) & ~64'hFFF) + offset;
      data_next = address + bytes + 4096;
      return address;
    endfunction

    function longint unsigned meta(longint unsigned bytes, int offset = 0);
      longint unsigned address = ((meta_next + 4095) & ~64'hFFF) + offset;
      meta_next = address + bytes + 4096;
      return address;
    endfunction
  endclass

  // TRANSFERS

  class transfer_spec;
    int block_size = 4096;
    int blocks = 1;
    int pdu_bytes[$];        // data bytes per PDU, empty for one PDU
    int entry_bytes[$];      // data entry lengths, empty for one entry
    int entry_offset = 0;    // first entry start in its page
    int entry_offsets[$];    // every entry's start in its page, empty for random ones
    longint unsigned entry_addresses[$];  // fixed entry addresses, ahead of the offsets
    int meta_tuples[$];      // tuples per metadata entry, empty for one entry
    int meta_offset = 0;
    int pdo = 28;
    int pdu_pdos[$];         // PDO of each PDU, empty for pdo
    bit header_digest = 1;
    bit data_digest = 1;
    bit pdu_data_digests[$]; // DDGSTF of each PDU, empty for data_digest
    int unsigned pdu_dataos[$];  // DATAO field of each PDU, empty for the true offsets
    bit bad_last_data_digest = 0;
    int context_release = -1;  // stream bytes accepted before the context may be sent
    int entry_release = -1;    // the same for the data and metadata entries

    function int total_bytes();
      return block_size * blocks;
    endfunction
  endclass

  // One connection's descriptor lists and payload, built transfer by transfer
  class connection_plan;
    int conn;
    int next_ttag;
    logic [127:0] data_items[$];
    int data_release[$];     // stream bytes accepted before each data item may go
    logic [127:0] meta_items[$];
    int meta_release[$];
    byte_queue_t payload;

    function new(int conn);
      this.conn = conn;
      next_ttag = 16'h0100 + conn;
    endfunction

    function void add_context(int ttag, int application_tag, int unsigned reference_tag, bit block_4k,
                              int release_after = -1);
      data_items.push_back(context_descriptor(conn, ttag, application_tag, reference_tag, block_4k));
      data_release.push_back(release_after);
    endfunction

    function void add_data_entry(longint unsigned address, int length, bit last, int release_after = -1);
      data_items.push_back(entry_descriptor(KIND_DATA_ENTRY, conn, address, length, last));
      data_release.push_back(release_after);
    endfunction

    function void add_meta_entry(longint unsigned address, int length, bit last, int release_after = -1);
      meta_items.push_back(entry_descriptor(KIND_META_ENTRY, conn, address, length, last));
      meta_release.push_back(release_after);
    endfunction

    function void add_bytes(byte_queue_t bytes);
      foreach (bytes[i]) payload.push_back(bytes[i]);
    endfunction

    // Context, entries and the PDUs that carry the data
    function void add_transfer(transfer_spec spec, host_allocator hosts, random_source random);
      int total = spec.total_bytes();
      int entries[$] = spec.entry_bytes;
      int pdus[$] = spec.pdu_bytes;
      int tuples[$] = spec.meta_tuples;
      int sum;
      int ttag = next_ttag;
      byte_queue_t data;
      longint unsigned address;
      int offset;

      next_ttag = (next_ttag + 16'h0040) & 16'hFFFF;
      if (entries.size() == 0) entries.push_back(total);
      if (pdus.size() == 0) pdus.push_back(total);
      if (tuples.size() == 0) tuples.push_back(spec.blocks);

      add_context(ttag, random.range(0, 16'hFFFF), random.next(), spec.block_size == 4096,
                  spec.context_release);

      // data entries, one buffer each, the first at its page offset
      sum = 0;
      foreach (entries[i]) sum += entries[i];
      if (sum != total) $fatal(1, "transfer entries total %0d, data %0d", sum, total);
      foreach (entries[i]) begin
        if (i < spec.entry_addresses.size()) address = spec.entry_addresses[i];
        else if (i < spec.entry_offsets.size()) address = hosts.data(entries[i], spec.entry_offsets[i]);
        else address = hosts.data(entries[i], i == 0 ? spec.entry_offset : random.range(0, 4095));
        add_data_entry(address, entries[i], i == entries.size() - 1, spec.entry_release);
      end

      sum = 0;
      foreach (tuples[i]) sum += tuples[i];
      if (sum != spec.blocks) $fatal(1, "metadata entries hold %0d tuples, %0d blocks", sum, spec.blocks);
      foreach (tuples[i]) begin
        address = hosts.meta(8 * tuples[i], i == 0 ? spec.meta_offset : 8 * random.range(0, 511));
        add_meta_entry(address, 8 * tuples[i], i == tuples.size() - 1, spec.entry_release);
      end

      // PDUs in DATAO order
      sum = 0;
      foreach (pdus[i]) sum += pdus[i];
      if (sum != total) $fatal(1, "PDUs carry %0d bytes, transfer %0d", sum, total);
      offset = 0;
      foreach (pdus[i]) begin
        pdu_fields_t fields = h2c_fields(ttag, offset, i < spec.pdu_pdos.size() ? spec.pdu_pdos[i] : spec.pdo,
                                         spec.header_digest,
                                         i < spec.pdu_data_digests.size() ? spec.pdu_data_digests[i] : spec.data_digest);
        if (i < spec.pdu_dataos.size()) fields.datao = spec.pdu_dataos[i];
        fields.bad_data_digest = spec.bad_last_data_digest && i == pdus.size() - 1;
        data = random.bytes(pdus[i]);
        add_bytes(build_pdu(fields, data));
        offset += pdus[i];
      end
    endfunction

    // Plain transfer of whole 4 KiB or 512-byte blocks in PDUs of pdu_size bytes
    function void add_simple_transfer(int blocks, int block_size, int pdu_size, host_allocator hosts,
                                      random_source random, int entry_offset = 0);
      transfer_spec spec = new();
      int left;
      spec.block_size = block_size;
      spec.blocks = blocks;
      spec.entry_offset = entry_offset;
      left = spec.total_bytes();
      while (left > 0) begin
        spec.pdu_bytes.push_back(left < pdu_size ? left : pdu_size);
        left -= pdu_size;
      end
      add_transfer(spec, hosts, random);
    endfunction
  endclass

  // STREAM SEGMENTS

  class segment;
    int conn;
    byte_queue_t bytes;
    int release_cycle;       // earliest cycle for its first beat
    longint accepted_cycle;  // cycle of its first beat's handshake

    function new(int conn);
      this.conn = conn;
      release_cycle = 0;
      accepted_cycle = -1;
    endfunction
  endclass

  // Cuts a payload into segments; cuts[] gives sizes in turn, the last repeating
  function automatic void cut_segments(int conn, byte_queue_t payload, int cuts[$], ref segment result[$]);
    int position = 0;
    int index = 0;
    while (position < payload.size()) begin
      segment piece = new(conn);
      int size = cuts[index < cuts.size() ? index : cuts.size() - 1];
      for (int i = 0; i < size && position < payload.size(); i++) piece.bytes.push_back(payload[position++]);
      result.push_back(piece);
      index++;
    end
  endfunction

  // Takes one segment from each list in turn
  function automatic void interleave(ref segment lists[$][$], ref segment result[$]);
    bit more = 1;
    int index = 0;
    while (more) begin
      more = 0;
      foreach (lists[i]) begin
        if (index < lists[i].size()) begin
          result.push_back(lists[i][index]);
          more = 1;
        end
      end
      index++;
    end
  endfunction

  // RING PACKETS

  localparam logic [7:0] STATION = 8'h01;
  localparam int RING_READ = 0;
  localparam int RING_WRITE = 1;
  localparam int RING_RESPONSE = 2;
  localparam int STATUS_OK = 0;
  localparam int STATUS_NOT_READY = 1;
  localparam int STATUS_ADDRESS_ERROR = 2;

  function automatic logic [63:0] ring_packet(logic [7:0] station, int packet_type, int status, int tag,
                                              int bank, int offset, logic [31:0] data);
    return {station, 2'(packet_type), 2'(status), 4'(tag), 4'(bank), 8'(offset), 4'd0, data};
  endfunction

  // Top bank
  localparam int TOP_ID = 8'h00;
  localparam int TOP_ENGINES = 8'h01;
  localparam int TOP_STATUS = 8'h02;
  localparam int TOP_DROPPED_BEATS = 8'h03;
  localparam int TOP_DESCRIPTOR_DROPS = 8'h04;
  localparam int TOP_ERRORS = 8'h05;
  localparam int TOP_SCRATCH = 8'h06;
  localparam int TOP_REGISTERS = 7;

  // Engine banks
  localparam int ENGINE_STATUS = 8'h00;
  localparam int ENGINE_CONTROL = 8'h01;
  localparam int ENGINE_ERRORS = 8'h02;
  localparam int ENGINE_PDUS = 8'h03;
  localparam int ENGINE_SKIPPED_PDUS = 8'h04;
  localparam int ENGINE_HEADER_ERRORS = 8'h05;
  localparam int ENGINE_HEADER_DIGEST_ERRORS = 8'h06;
  localparam int ENGINE_DATA_DIGEST_ERRORS = 8'h07;
  localparam int ENGINE_DESCRIPTOR_ERRORS = 8'h08;
  localparam int ENGINE_BLOCKS = 8'h09;
  localparam int ENGINE_BIST_RESULT = 8'h0A;
  localparam int ENGINE_REGISTERS = 11;

  localparam int STATUS_READY = 0;
  localparam int STATUS_HELD = 1;
  localparam int STATUS_DRAINED = 2;
  localparam int STATUS_BIST_RUNNING = 3;
  localparam int STATUS_BIST_DONE = 4;
  localparam int STATUS_BIST_PASSED = 5;
  localparam int STATUS_LOCKED = 6;

  localparam logic [31:0] BLOCK_ID = 32'h4458_0100;

endpackage
