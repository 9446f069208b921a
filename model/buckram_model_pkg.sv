`timescale 1ns/1ps

package buckram_model_pkg;

  localparam int ENGINES = 4;
  localparam int CONNECTIONS = 128 * ENGINES;

  typedef byte unsigned byte_queue_t[$];

  // CHECKSUMS

  // CRC32C, reflected polynomial 0x82F63B78, one byte at a time
  function automatic logic [31:0] crc32c_update(logic [31:0] crc, logic [7:0] data);
    crc = crc ^ {24'd0, data};
    for (int bit_index = 0; bit_index < 8; bit_index++)
      crc = crc[0] ? ((crc >> 1) ^ 32'h82F63B78) : (crc >> 1);
    return crc;
  endfunction

  function automatic logic [31:0] crc32c(byte_queue_t bytes);
    logic [31:0] crc = 32'hFFFFFFFF;
    foreach (bytes[i]) crc = crc32c_update(crc, bytes[i]);
    return crc ^ 32'hFFFFFFFF;
  endfunction

  // CRC-16/T10-DIF, polynomial 0x8BB7, initial 0, no reflection, no final XOR
  function automatic logic [15:0] crc16_update(logic [15:0] crc, logic [7:0] data);
    crc = crc ^ {data, 8'd0};
    for (int bit_index = 0; bit_index < 8; bit_index++)
      crc = crc[15] ? ((crc << 1) ^ 16'h8BB7) : (crc << 1);
    return crc;
  endfunction

  function automatic logic [15:0] crc16_t10dif(byte_queue_t bytes);
    logic [15:0] crc = 16'h0000;
    foreach (bytes[i]) crc = crc16_update(crc, bytes[i]);
    return crc;
  endfunction

  function automatic byte_queue_t ascii_bytes(string text);
    byte_queue_t bytes;
    for (int i = 0; i < text.len(); i++) bytes.push_back(text[i]);
    return bytes;
  endfunction

  // DESCRIPTORS

  localparam int KIND_DATA_ENTRY = 0;
  localparam int KIND_META_ENTRY = 1;
  localparam int KIND_CONTEXT = 2;
  localparam int KIND_CLEAR = 3;

  localparam int LIST_DATA = 0;
  localparam int LIST_META = 1;

  localparam int EVENT_DATA_CREDIT = 0;
  localparam int EVENT_META_CREDIT = 1;
  localparam int EVENT_DONE = 2;
  localparam int EVENT_DONE_ERROR = 3;
  localparam int EVENT_CLEAR_DONE = 4;

  function automatic logic [127:0] entry_descriptor(int kind, int conn, longint unsigned address,
                                                    int unsigned length, bit last);
    logic [127:0] word = '0;
    word[127:124] = kind[3:0];
    word[123] = last;
    word[111:96] = conn[15:0];
    word[95:64] = length;
    word[63:0] = address;
    return word;
  endfunction

  function automatic logic [127:0] context_descriptor(int conn, int ttag, int application_tag,
                                                      int unsigned reference_tag, bit block_4k);
    logic [127:0] word = '0;
    word[127:124] = KIND_CONTEXT[3:0];
    word[111:96] = conn[15:0];
    word[95:80] = ttag[15:0];
    word[79:64] = application_tag[15:0];
    word[63:32] = reference_tag;
    word[0] = block_4k;
    return word;
  endfunction

  function automatic logic [127:0] clear_descriptor(int conn);
    logic [127:0] word = '0;
    word[127:124] = KIND_CLEAR[3:0];
    word[111:96] = conn[15:0];
    return word;
  endfunction

  function automatic int descriptor_kind(logic [127:0] word);
    return int'(word[127:124]);
  endfunction

  function automatic int descriptor_conn(logic [127:0] word);
    return int'(word[111:96]);
  endfunction

  // List a descriptor is credited against, or -1 for none
  function automatic int descriptor_list(logic [127:0] word);
    case (descriptor_kind(word))
      KIND_DATA_ENTRY, KIND_CONTEXT: return LIST_DATA;
      KIND_META_ENTRY: return LIST_META;
      default: return -1;
    endcase
  endfunction

  function automatic bit descriptor_malformed(logic [127:0] word);
    int kind = descriptor_kind(word);
    longint unsigned length = word[95:64];
    if (kind > KIND_CLEAR) return 1;
    if (descriptor_conn(word) >= CONNECTIONS) return 1;
    if (kind == KIND_DATA_ENTRY && (length < 16 || length > (1 << 20))) return 1;
    if (kind == KIND_META_ENTRY && (length < 8 || length > (1 << 20) || length % 8 != 0 || word[2:0] != 0))
      return 1;
    return 0;
  endfunction

  // PDU BUILDER

  localparam byte unsigned PDU_H2C_DATA = 8'h06;

  typedef struct {
    byte unsigned pdu_type;
    bit header_digest;
    bit data_digest;
    int hlen;            // HLEN field
    int pdo;             // PDO field, -1 for the smallest legal one
    longint plen;        // PLEN field, -1 for the emitted length
    int cccid;
    int ttag;
    int unsigned datao;
    longint datal;       // DATAL field, -1 for the data length
    bit bad_header_digest;
    bit bad_data_digest;
  } pdu_fields_t;

  function automatic pdu_fields_t h2c_fields(int ttag, int unsigned datao, int pdo = 28,
                                             bit header_digest = 1, bit data_digest = 1);
    pdu_fields_t fields;
    fields.pdu_type = PDU_H2C_DATA;
    fields.header_digest = header_digest;
    fields.data_digest = data_digest;
    fields.hlen = 24;
    fields.pdo = pdo;
    fields.plen = -1;
    fields.cccid = ttag + 16'h0100;
    fields.ttag = ttag;
    fields.datao = datao;
    fields.datal = -1;
    fields.bad_header_digest = 0;
    fields.bad_data_digest = 0;
    return fields;
  endfunction

  // Emits HLEN header bytes (24 at least), the header digest, padding up to PDO, the payload
  // and the data digest. A PDU of another type carries its body as payload, with no digest.
  function automatic byte_queue_t build_pdu(pdu_fields_t fields, byte_queue_t payload);
    byte_queue_t header;
    byte_queue_t pdu;
    logic [31:0] digest;
    int header_bytes = fields.hlen < 24 ? 24 : fields.hlen;
    int pdo = fields.pdo;
    longint datal = fields.datal < 0 ? payload.size() : fields.datal;
    longint plen;
    bit is_data = fields.pdu_type == PDU_H2C_DATA;

    if (pdo < 0) pdo = header_bytes + (fields.header_digest ? 4 : 0);
    plen = header_bytes + (fields.header_digest ? 4 : 0);
    if (is_data) begin
      if (pdo > plen) plen = pdo;
      plen += payload.size() + (fields.data_digest ? 4 : 0);
    end else begin
      plen += payload.size();
    end
    if (fields.plen >= 0) plen = fields.plen;

    for (int i = 0; i < header_bytes; i++) header.push_back(8'h00);
    header[0] = fields.pdu_type;
    header[1] = {6'd0, fields.data_digest, fields.header_digest};
    header[2] = fields.hlen[7:0];
    header[3] = is_data ? pdo[7:0] : 8'd0;
    for (int i = 0; i < 4; i++) header[4 + i] = plen[8 * i +: 8];
    header[8] = fields.cccid[7:0];
    header[9] = fields.cccid[15:8];
    header[10] = fields.ttag[7:0];
    header[11] = fields.ttag[15:8];
    for (int i = 0; i < 4; i++) header[12 + i] = fields.datao[8 * i +: 8];
    for (int i = 0; i < 4; i++) header[16 + i] = datal[8 * i +: 8];

    foreach (header[i]) pdu.push_back(header[i]);
    if (fields.header_digest) begin
      byte_queue_t covered;
      foreach (header[i]) covered.push_back(header[i]);
      digest = crc32c(covered);
      if (fields.bad_header_digest) digest ^= 32'h0000_0100;
      for (int i = 0; i < 4; i++) pdu.push_back(digest[8 * i +: 8]);
    end
    if (is_data) begin
      while (pdu.size() < pdo) pdu.push_back(8'hA5);
      foreach (payload[i]) pdu.push_back(payload[i]);
      if (fields.data_digest) begin
        digest = crc32c(payload);
        if (fields.bad_data_digest) digest ^= 32'h8000_0000;
        for (int i = 0; i < 4; i++) pdu.push_back(digest[8 * i +: 8]);
      end
    end else begin
      foreach (payload[i]) pdu.push_back(payload[i]);
    end
    return pdu;
  endfunction

  function automatic byte_queue_t build_h2c(int ttag, int unsigned datao, byte_queue_t payload,
                                            int pdo = 28, bit header_digest = 1, bit data_digest = 1);
    return build_pdu(h2c_fields(ttag, datao, pdo, header_digest, data_digest), payload);
  endfunction

  // PSEUDO-RANDOM SOURCE

  // Own generator so that every simulator gives the same sequence for a seed
  class random_source;
    logic [63:0] state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 64'h1;
      void'(next());
    endfunction

    function logic [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int unsigned below(int unsigned limit);
      if (limit == 0) return 0;
      return int'(next() % limit);
    endfunction

    function int range(int low, int high);
      return low + int'(below(high - low + 1));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function byte_queue_t bytes(int count);
      byte_queue_t result;
      logic [63:0] word;
      for (int i = 0; i < count; i++) begin
        if (i % 8 == 0) word = next();
        result.push_back(word[8 * (i % 8) +: 8]);
      end
      return result;
    endfunction
  endclass

  // EXPECTED OUTCOME

  typedef struct {
    byte unsigned value;
    int conn;
    int transfer;        // model-wide transfer number
    int entry;           // model-wide entry number
    bit meta;
    int offset;          // data byte of the transfer, or tuple byte of the transfer
    bit optional;        // may or may not be written (work cut by a reset)
  } expected_byte_t;

  typedef struct {
    int conn;
    int kind;
    int transfer;        // -1 for a clear
    bit optional;
  } expected_event_t;

  typedef struct {
    int conn;
    int data_bytes;
    int meta_bytes;
    int waiting_tuples;  // tuples with no metadata entry yet
    bit optional;
  } transfer_info_t;

  typedef struct {
    longint unsigned pdus;
    longint unsigned skipped_pdus;
    longint unsigned header_errors;
    longint unsigned header_digest_errors;
    longint unsigned data_digest_errors;
    longint unsigned descriptor_errors;
    longint unsigned blocks;
  } engine_counters_t;

  typedef struct {
    int kind;
    longint unsigned address;
    longint unsigned length;
    bit last;
    int ttag;
    int application_tag;
    int unsigned reference_tag;
    int block_size;
    int number;
  } list_item_t;

  typedef struct {
    logic [63:0] tuple;
    int transfer;
  } tuple_t;

  typedef enum int {PARSE_HEADER, PARSE_PAD, PARSE_DATA, PARSE_DATA_DIGEST, PARSE_SKIP} parse_phase_t;

  // Follows the block from what it accepted: descriptors in intake order and each
  // connection's payload in stream order. A connection waits where the block would wait
  // for a list item, so the model can be fed as the ports accept.
  class buckram_model;

    // expected outcome
    expected_byte_t memory[longint unsigned];
    transfer_info_t transfers[int];
    expected_event_t events[int][$];
    engine_counters_t engine_counters[ENGINES];
    longint unsigned dropped_beats;
    longint unsigned descriptor_drops;
    bit [6:0] engine_error_bits[ENGINES];
    bit [2:0] top_error_bits;
    string problems[$];         // scenarios the model cannot resolve: test bugs
    expected_byte_t tolerated[longint unsigned];  // may be written once or not at all

    // descriptor lists
    list_item_t data_list[int][$];
    list_item_t meta_list[int][$];
    bit engine_locked[ENGINES];

    // parse state, one per connection
    byte unsigned waiting[int][$];
    int waiting_lane[int][$];   // lane byte of each waiting byte
    longint unsigned lane_data[int][$];  // data bytes taken in the current lane
    parse_phase_t phase[int];
    byte unsigned header[int][$];
    longint pdu_position[int];
    longint pdu_length[int];
    int pdu_pdo[int];
    longint pdu_datal[int];
    bit pdu_data_digest[int];
    logic [31:0] data_crc[int];
    int digest_index[int];
    logic [31:0] digest_received[int];
    bit fatal[int];

    // transfer state, one per connection
    bit active[int];
    list_item_t transfer_context[int];
    int transfer_number[int];
    longint unsigned received[int];
    bit transfer_error[int];
    bit data_complete[int];
    list_item_t data_entry[int];
    bit have_data_entry[int];
    longint unsigned data_offset[int];
    list_item_t meta_entry[int];
    bit have_meta_entry[int];
    longint unsigned meta_offset[int];
    tuple_t tuples[int][$];
    logic [15:0] guard[int];
    int block_fill[int];
    int unsigned block_index[int];

    int next_transfer;
    int next_entry;
    bit optional_mode;          // expectations made now may be cut by a reset
    bit log_bytes;              // list new expected bytes in order, for a behavioural stand-in
    longint unsigned byte_log[$];

    function new();
      next_transfer = 0;
      next_entry = 0;
      optional_mode = 0;
      log_bytes = 0;
      reset();
    endfunction

    // rst_n: every connection, list and counter starts again
    function void reset();
      data_list.delete();
      meta_list.delete();
      waiting.delete();
      waiting_lane.delete();
      lane_data.delete();
      tolerated.delete();
      phase.delete();
      header.delete();
      fatal.delete();
      active.delete();
      tuples.delete();
      have_data_entry.delete();
      have_meta_entry.delete();
      foreach (engine_counters[e]) engine_counters[e] = '{default: 0};
      foreach (engine_error_bits[e]) engine_error_bits[e] = '0;
      foreach (engine_locked[e]) engine_locked[e] = 0;
      dropped_beats = 0;
      descriptor_drops = 0;
      top_error_bits = '0;
    endfunction

    // Everything expected so far becomes optional, because a reset may cut it short
    function void make_outstanding_optional();
      foreach (memory[address]) memory[address].optional = 1;
      foreach (transfers[number]) transfers[number].optional = 1;
      foreach (events[conn]) begin
        expected_event_t pending[$] = events[conn];
        foreach (pending[i]) pending[i].optional = 1;
        events[conn] = pending;
      end
    endfunction

    function void note(string text);
      problems.push_back(text);
    endfunction

    function int engine_of(int conn);
      return conn % ENGINES;
    endfunction

    function void start_connection(int conn);
      waiting[conn] = {};
      waiting_lane[conn] = {};
      lane_data[conn] = {};
      phase[conn] = PARSE_HEADER;
      header[conn] = {};
      pdu_position[conn] = 0;
      fatal[conn] = 0;
      active[conn] = 0;
      have_data_entry[conn] = 0;
      have_meta_entry[conn] = 0;
      data_complete[conn] = 0;
      tuples[conn] = {};
    endfunction

    function void ensure_connection(int conn);
      if (!phase.exists(conn)) start_connection(conn);
      if (!data_list.exists(conn)) data_list[conn] = {};
      if (!meta_list.exists(conn)) meta_list[conn] = {};
      if (!events.exists(conn)) events[conn] = {};
    endfunction

    // DESCRIPTORS

    // Descriptor accepted at the intake; with_credit is 0 for an item sent without one.
    // Returns 1 when the block owes a credit back for a dropped malformed item.
    function bit post(logic [127:0] word, bit with_credit = 1);
      int kind = descriptor_kind(word);
      int conn = descriptor_conn(word);
      list_item_t item;
      if (descriptor_malformed(word)) begin
        descriptor_drops++;
        top_error_bits[1] = 1;
        return descriptor_list(word) >= 0 && conn < CONNECTIONS;
      end
      if (engine_locked[engine_of(conn)]) begin
        descriptor_drops++;
        top_error_bits[2] = 1;
        return 0;
      end
      if (kind == KIND_CLEAR) begin
        clear(conn);
        return 0;
      end
      if (!with_credit) begin
        engine_counters[engine_of(conn)].descriptor_errors++;
        engine_error_bits[engine_of(conn)][3] = 1;
        return 0;
      end
      ensure_connection(conn);
      item.kind = kind;
      item.address = word[63:0];
      item.length = word[95:64];
      item.last = word[123];
      item.ttag = word[95:80];
      item.application_tag = word[79:64];
      item.reference_tag = word[63:32];
      item.block_size = word[0] ? 4096 : 512;
      item.number = next_entry++;
      if (kind == KIND_META_ENTRY) begin
        meta_list[conn].push_back(item);
        place_tuples(conn);
      end else begin
        data_list[conn].push_back(item);
        run(conn);
      end
      return 0;
    endfunction

    function void clear(int conn);
      expected_event_t event_item;
      ensure_connection(conn);
      // The block waits by lanes, so the bytes of the waiting lane ahead of the wait may be
      // written or dropped with it
      if (!fatal[conn] && waiting[conn].size() != 0 && waiting_lane[conn][0] != 0) tolerate_lane(conn);
      start_connection(conn);
      data_list[conn] = {};
      meta_list[conn] = {};
      event_item.conn = conn;
      event_item.kind = EVENT_CLEAR_DONE;
      event_item.transfer = -1;
      event_item.optional = optional_mode;
      events[conn].push_back(event_item);
    endfunction

    function void tolerate_lane(int conn);
      longint unsigned addresses[$] = lane_data[conn];
      foreach (addresses[i]) begin
        longint unsigned address = addresses[i];
        int transfer;
        if (!memory.exists(address)) continue;
        transfer = memory[address].transfer;
        tolerated[address] = memory[address];
        transfers[transfer].data_bytes = transfers[transfer].data_bytes - 1;
        memory.delete(address);
      end
    endfunction

    // PAYLOAD

    // Beat with an out-of-range connection ID
    function void drop_beat();
      dropped_beats++;
      top_error_bits[0] = 1;
    endfunction

    // Payload bytes of one connection, in stream order
    function void stream(int conn, byte_queue_t bytes);
      ensure_connection(conn);
      if (fatal[conn]) return;
      foreach (bytes[i]) begin
        waiting[conn].push_back(bytes[i]);
        waiting_lane[conn].push_back(i % 16);
      end
      run(conn);
    endfunction

    function void run(int conn);
      while (waiting[conn].size() != 0 && !fatal[conn]) begin
        if (waiting_lane[conn][0] == 0) lane_data[conn] = {};
        if (!stream_byte(conn, waiting[conn][0])) break;
        void'(waiting[conn].pop_front());
        void'(waiting_lane[conn].pop_front());
      end
      if (fatal[conn]) begin
        waiting[conn] = {};
        waiting_lane[conn] = {};
      end
    endfunction

    // Connection holds payload that waits for a list item
    function bit stalled(int conn);
      return waiting.exists(conn) && waiting[conn].size() != 0;
    endfunction

    function longint field(int conn, int offset, int size);
      longint value = 0;
      for (int i = 0; i < size; i++) value |= longint'(header[conn][offset + i]) << (8 * i);
      return value;
    endfunction

    // Returns 0, with nothing changed, where the byte must wait for a list item
    function bit stream_byte(int conn, byte unsigned value);
      int engine = engine_of(conn);
      case (phase[conn])
        PARSE_HEADER: return header_byte(conn, value);
        PARSE_SKIP: begin
          pdu_position[conn]++;
          if (pdu_position[conn] == pdu_length[conn]) end_pdu(conn);
        end
        PARSE_PAD: begin
          pdu_position[conn]++;
          if (pdu_position[conn] == pdu_pdo[conn]) phase[conn] = PARSE_DATA;
        end
        PARSE_DATA: return data_byte(conn, value);
        PARSE_DATA_DIGEST: begin
          pdu_position[conn]++;
          digest_received[conn][8 * digest_index[conn] +: 8] = value;
          digest_index[conn]++;
          if (digest_index[conn] == 4) begin
            if (digest_received[conn] != (data_crc[conn] ^ 32'hFFFFFFFF)) begin
              engine_counters[engine].data_digest_errors++;
              engine_error_bits[engine][2] = 1;
              transfer_error[conn] = 1;
            end
            finish_data_pdu(conn);
          end
        end
      endcase
      return 1;
    endfunction

    function void make_fatal(int conn, bit digest);
      int engine = engine_of(conn);
      fatal[conn] = 1;
      if (digest) begin
        engine_counters[engine].header_digest_errors++;
        engine_error_bits[engine][1] = 1;
      end else begin
        engine_counters[engine].header_errors++;
        engine_error_bits[engine][0] = 1;
      end
    endfunction

    function bit header_byte(int conn, byte unsigned value);
      int hlen;
      bit header_digest;
      longint plen;
      header[conn].push_back(value);
      pdu_position[conn]++;

      // common header checks, from the first 8 bytes
      if (header[conn].size() == 8) begin
        hlen = header[conn][2];
        header_digest = header[conn][1][0];
        plen = field(conn, 4, 4);
        pdu_length[conn] = plen;
        if (plen < hlen + 4 * header_digest || hlen < 24 || plen >= (1 << 20)) begin
          make_fatal(conn, 0);
          return 1;
        end
        if (header[conn][0] != PDU_H2C_DATA) begin
          engine_counters[engine_of(conn)].skipped_pdus++;
          phase[conn] = PARSE_SKIP;
          if (pdu_position[conn] == plen) end_pdu(conn);
          return 1;
        end
        if (hlen != 24) begin
          make_fatal(conn, 0);
          return 1;
        end
      end

      // H2CData header complete with its digest
      if (header[conn].size() >= 8 && header[conn].size() == 24 + 4 * header[conn][1][0]) begin
        byte_queue_t covered;
        logic [31:0] digest;
        int pdo = header[conn][3];
        longint datal = field(conn, 16, 4);
        bit data_digest = header[conn][1][1];
        int ttag = field(conn, 10, 2);
        longint unsigned datao = field(conn, 12, 4);
        header_digest = header[conn][1][0];
        plen = pdu_length[conn];
        if (header_digest) begin
          for (int i = 0; i < 24; i++) covered.push_back(header[conn][i]);
          digest = field(conn, 24, 4);
          if (digest != crc32c(covered)) begin
            make_fatal(conn, 1);
            return 1;
          end
        end
        if (pdo < 24 + 4 * header_digest || datal < 1 || plen != pdo + datal + 4 * data_digest) begin
          make_fatal(conn, 0);
          return 1;
        end
        if (!active[conn]) begin
          if (data_list[conn].size() == 0) begin
            void'(header[conn].pop_back());
            pdu_position[conn]--;
            return 0;
          end
          if (data_list[conn][0].kind != KIND_CONTEXT) begin
            make_fatal(conn, 0);
            return 1;
          end
          begin_transfer(conn);
        end
        if (ttag != transfer_context[conn].ttag || datao != received[conn]) begin
          make_fatal(conn, 0);
          return 1;
        end
        pdu_pdo[conn] = pdo;
        pdu_datal[conn] = datal;
        pdu_data_digest[conn] = data_digest;
        data_crc[conn] = 32'hFFFFFFFF;
        phase[conn] = pdu_position[conn] == pdo ? PARSE_DATA : PARSE_PAD;
      end
      return 1;
    endfunction

    function void begin_transfer(int conn);
      transfer_context[conn] = data_list[conn].pop_front();
      active[conn] = 1;
      transfer_number[conn] = next_transfer++;
      transfers[transfer_number[conn]] = '{conn: conn, data_bytes: 0, meta_bytes: 0, waiting_tuples: 0,
                                           optional: optional_mode};
      received[conn] = 0;
      transfer_error[conn] = 0;
      data_complete[conn] = 0;
      have_data_entry[conn] = 0;
      guard[conn] = 16'h0000;
      block_fill[conn] = 0;
      block_index[conn] = 0;
    endfunction

    function void expect_byte(longint unsigned address, byte unsigned value, int conn, int transfer,
                              int entry, bit meta);
      expected_byte_t slot;
      slot.offset = meta ? transfers[transfer].meta_bytes : transfers[transfer].data_bytes;
      if (memory.exists(address)) note($sformatf("address %h expected twice", address));
      slot.value = value;
      slot.conn = conn;
      slot.transfer = transfer;
      slot.entry = entry;
      slot.meta = meta;
      slot.optional = optional_mode;
      memory[address] = slot;
      if (log_bytes) byte_log.push_back(address);
      if (meta) transfers[transfer].meta_bytes++;
      else transfers[transfer].data_bytes++;
    endfunction

    function bit data_byte(int conn, byte unsigned value);
      // data beyond the transfer's last entry
      if (data_complete[conn]) begin
        make_fatal(conn, 0);
        return 1;
      end
      if (!have_data_entry[conn]) begin
        if (data_list[conn].size() == 0) return 0;
        if (data_list[conn][0].kind != KIND_DATA_ENTRY) begin
          note($sformatf("connection %0d: context where a data entry was due", conn));
          make_fatal(conn, 0);
          return 1;
        end
        data_entry[conn] = data_list[conn].pop_front();
        data_offset[conn] = 0;
        have_data_entry[conn] = 1;
      end

      pdu_position[conn]++;
      expect_byte(data_entry[conn].address + data_offset[conn], value, conn, transfer_number[conn],
                  data_entry[conn].number, 0);
      lane_data[conn].push_back(data_entry[conn].address + data_offset[conn]);
      data_offset[conn]++;
      received[conn]++;
      data_crc[conn] = crc32c_update(data_crc[conn], value);
      guard[conn] = crc16_update(guard[conn], value);
      block_fill[conn]++;
      if (block_fill[conn] == transfer_context[conn].block_size) close_block(conn);
      if (data_offset[conn] == data_entry[conn].length) begin
        have_data_entry[conn] = 0;
        if (data_entry[conn].last) data_complete[conn] = 1;
      end

      if (pdu_position[conn] == pdu_pdo[conn] + pdu_datal[conn]) begin
        if (pdu_data_digest[conn]) begin
          phase[conn] = PARSE_DATA_DIGEST;
          digest_index[conn] = 0;
        end else begin
          finish_data_pdu(conn);
        end
      end
      return 1;
    endfunction

    // TUPLES

    function void close_block(int conn);
      tuple_t tuple;
      tuple.tuple = {guard[conn], transfer_context[conn].application_tag[15:0],
                     transfer_context[conn].reference_tag + block_index[conn]};
      tuple.transfer = transfer_number[conn];
      tuples[conn].push_back(tuple);
      transfers[tuple.transfer].waiting_tuples++;
      engine_counters[engine_of(conn)].blocks++;
      guard[conn] = 16'h0000;
      block_fill[conn] = 0;
      block_index[conn]++;
      place_tuples(conn);
    endfunction

    // Tuples go to the metadata list as its entries arrive; data runs on meanwhile
    function void place_tuples(int conn);
      while (tuples[conn].size() != 0) begin
        tuple_t tuple = tuples[conn][0];
        if (!have_meta_entry[conn]) begin
          if (meta_list[conn].size() == 0) return;
          meta_entry[conn] = meta_list[conn].pop_front();
          meta_offset[conn] = 0;
          have_meta_entry[conn] = 1;
        end
        for (int i = 0; i < 8; i++)
          expect_byte(meta_entry[conn].address + meta_offset[conn] + i, tuple.tuple[63 - 8 * i -: 8], conn,
                      tuple.transfer, meta_entry[conn].number, 1);
        meta_offset[conn] += 8;
        if (meta_offset[conn] == meta_entry[conn].length) have_meta_entry[conn] = 0;
        transfers[tuple.transfer].waiting_tuples--;
        void'(tuples[conn].pop_front());
      end
    endfunction

    // PDU END

    function void finish_data_pdu(int conn);
      expected_event_t event_item;
      engine_counters[engine_of(conn)].pdus++;
      if (data_complete[conn]) begin
        event_item.conn = conn;
        event_item.kind = transfer_error[conn] ? EVENT_DONE_ERROR : EVENT_DONE;
        event_item.transfer = transfer_number[conn];
        event_item.optional = optional_mode;
        events[conn].push_back(event_item);
        active[conn] = 0;
        data_complete[conn] = 0;
      end
      end_pdu(conn);
    endfunction

    function void end_pdu(int conn);
      phase[conn] = PARSE_HEADER;
      header[conn] = {};
      pdu_position[conn] = 0;
    endfunction

    // QUERIES

    function bit connection_fatal(int conn);
      return fatal.exists(conn) && fatal[conn];
    endfunction

    // Connection is between PDUs with nothing waiting
    function bit connection_idle(int conn);
      return !phase.exists(conn) ||
             (phase[conn] == PARSE_HEADER && header[conn].size() == 0 && waiting[conn].size() == 0);
    endfunction

    function int events_expected();
      int count = 0;
      foreach (events[conn]) count += events[conn].size();
      return count;
    endfunction

  endclass

endpackage
