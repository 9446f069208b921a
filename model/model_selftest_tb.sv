`timescale 1ns/1ps

module model_selftest_tb;
  import buckram_model_pkg::*;

  int passed = 0;
  int failed = 0;

  task automatic check(string name, longint unsigned actual, longint unsigned expected);
    if (actual == expected) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s: got %h, expected %h", name, actual, expected);
    end
  endtask

  function automatic longint unsigned little_endian(byte_queue_t bytes, int offset, int size);
    longint unsigned value = 0;
    for (int i = 0; i < size; i++) value |= longint'(bytes[offset + i]) << (8 * i);
    return value;
  endfunction

  function automatic longint unsigned big_endian(buckram_model model, longint unsigned address, int size);
    longint unsigned value = 0;
    for (int i = 0; i < size; i++) value = (value << 8) | model.memory[address + i].value;
    return value;
  endfunction

  function automatic byte_queue_t pattern(int count);
    byte_queue_t bytes;
    for (int i = 0; i < count; i++) bytes.push_back(byte'((i * i + 1) % 251));
    return bytes;
  endfunction

  initial begin
    byte_queue_t bytes;
    byte_queue_t pdu;
    pdu_fields_t fields;
    buckram_model model;
    int mismatches;

    // CHECK VALUES
    check("crc32c 123456789", crc32c(ascii_bytes("123456789")), 32'hE3069283);
    check("crc16 t10dif 123456789", crc16_t10dif(ascii_bytes("123456789")), 16'hD0DB);
    bytes = {};
    for (int i = 0; i < 32; i++) bytes.push_back(8'h00);
    check("crc32c 32 zeros", crc32c(bytes), 32'h8A9136AA);
    bytes = {};
    for (int i = 0; i < 32; i++) bytes.push_back(8'hFF);
    check("crc32c 32 ones", crc32c(bytes), 32'h62A8AB43);
    bytes = {};
    for (int i = 0; i < 32; i++) bytes.push_back(byte'(i));
    check("crc32c 32 ascending", crc32c(bytes), 32'h46DD794E);
    bytes = pattern(1024);
    check("crc16 block 0", crc16_t10dif(bytes[0:511]), 16'h1658);
    check("crc16 block 1", crc16_t10dif(bytes[512:1023]), 16'h0F21);

    // H2CDATA PDU
    bytes = {};
    for (int i = 0; i < 100; i++) bytes.push_back(byte'((7 * i + 3) % 256));
    fields = h2c_fields(16'h1234, 32'h1000);
    fields.cccid = 16'h1334;
    pdu = build_pdu(fields, bytes);
    check("pdu length", pdu.size(), 132);
    check("pdu type", pdu[0], 8'h06);
    check("pdu flags", pdu[1], 8'h03);
    check("pdu hlen", pdu[2], 24);
    check("pdu pdo", pdu[3], 28);
    check("pdu plen", little_endian(pdu, 4, 4), 132);
    check("pdu ttag", little_endian(pdu, 10, 2), 16'h1234);
    check("pdu datao", little_endian(pdu, 12, 4), 32'h1000);
    check("pdu datal", little_endian(pdu, 16, 4), 100);
    check("pdu header digest", little_endian(pdu, 24, 4), 32'hA41B537A);
    check("pdu first data byte", pdu[28], 8'h03);
    check("pdu data digest", little_endian(pdu, 128, 4), 32'h594B1B65);

    // padding up to PDO, no digests
    pdu = build_h2c(7, 0, bytes, 40, 0, 0);
    check("padded pdu length", pdu.size(), 140);
    check("padded pdu flags", pdu[1], 8'h00);
    check("padded pdu plen", little_endian(pdu, 4, 4), 140);
    check("padded pdu data start", pdu[40], 8'h03);

    // other PDU type is PLEN long
    fields = h2c_fields(0, 0);
    fields.pdu_type = 8'h09;
    pdu = build_pdu(fields, pattern(20));
    check("other pdu length", pdu.size(), 48);
    check("other pdu plen", little_endian(pdu, 4, 4), 48);

    // DESCRIPTORS
    check("data entry valid", descriptor_malformed(entry_descriptor(KIND_DATA_ENTRY, 5, 64'h1003, 16, 1)), 0);
    check("data entry short", descriptor_malformed(entry_descriptor(KIND_DATA_ENTRY, 5, 64'h1000, 15, 0)), 1);
    check("data entry long", descriptor_malformed(entry_descriptor(KIND_DATA_ENTRY, 5, 64'h1000, (1 << 20) + 1, 0)), 1);
    check("metadata entry unaligned", descriptor_malformed(entry_descriptor(KIND_META_ENTRY, 5, 64'h1004, 8, 1)), 1);
    check("metadata entry odd length", descriptor_malformed(entry_descriptor(KIND_META_ENTRY, 5, 64'h1000, 12, 1)), 1);
    check("connection out of range", descriptor_malformed(entry_descriptor(KIND_DATA_ENTRY, 512, 64'h1000, 64, 1)), 1);
    check("reserved kind", descriptor_malformed(entry_descriptor(4, 5, 64'h1000, 64, 1)), 1);
    check("context field", context_descriptor(3, 16'hAAAA, 16'hBEEF, 32'h100, 1) >> 80, 128'h2000_0003_AAAA);

    // EXPECTED OUTCOME OF ONE TRANSFER
    model = new();
    void'(model.post(context_descriptor(5, 16'h0005, 16'hBEEF, 32'h0000_0100, 0)));
    void'(model.post(entry_descriptor(KIND_DATA_ENTRY, 5, 64'h1_0000_1000, 1000, 0)));
    void'(model.post(entry_descriptor(KIND_DATA_ENTRY, 5, 64'h1_0000_5000, 24, 1)));
    void'(model.post(entry_descriptor(KIND_META_ENTRY, 5, 64'h2_0000_0008, 16, 1)));
    bytes = pattern(1024);
    fields = h2c_fields(16'h0005, 0);
    fields.cccid = 16'h0105;
    pdu = build_pdu(fields, bytes);
    check("transfer header digest", little_endian(pdu, 24, 4), 32'hD1000038);
    check("transfer data digest", little_endian(pdu, 28 + 1024, 4), 32'hFFC6DA78);
    model.stream(5, pdu);
    mismatches = 0;
    for (int i = 0; i < 1000; i++)
      if (!model.memory.exists(64'h1_0000_1000 + i) || model.memory[64'h1_0000_1000 + i].value != bytes[i]) mismatches++;
    for (int i = 0; i < 24; i++)
      if (!model.memory.exists(64'h1_0000_5000 + i) || model.memory[64'h1_0000_5000 + i].value != bytes[1000 + i]) mismatches++;
    check("transfer data bytes", mismatches, 0);
    check("expected bytes", model.memory.size(), 1024 + 16);
    check("tuple 0 guard", big_endian(model, 64'h2_0000_0008, 2), 16'h1658);
    check("tuple 0 tags", big_endian(model, 64'h2_0000_000A, 6), 48'hBEEF_0000_0100);
    check("tuple 1", big_endian(model, 64'h2_0000_0010, 8), 64'h0F21_BEEF_0000_0101);
    check("transfer events", model.events[5].size(), 1);
    check("transfer event kind", model.events[5][0].kind, EVENT_DONE);
    check("pdu count", model.engine_counters[1].pdus, 1);
    check("block count", model.engine_counters[1].blocks, 2);

    // PAYLOAD BEFORE ITS DESCRIPTORS WAITS
    model = new();
    bytes = pattern(512);
    model.stream(6, build_h2c(16'h0009, 0, bytes));
    check("waits for a context", model.stalled(6), 1);
    check("nothing expected yet", model.memory.size(), 0);
    void'(model.post(context_descriptor(6, 16'h0009, 16'h0001, 32'h0, 0)));
    check("waits for a data entry", model.stalled(6), 1);
    void'(model.post(entry_descriptor(KIND_DATA_ENTRY, 6, 64'h4000, 512, 1)));
    check("data placed", model.memory.size(), 512);
    check("tuple waits for its entry", model.transfers[0].waiting_tuples, 1);
    void'(model.post(entry_descriptor(KIND_META_ENTRY, 6, 64'h9000, 8, 1)));
    check("tuple placed", model.memory.size(), 520);
    check("no longer waiting", model.stalled(6), 0);
    check("done after all items", model.events[6].size(), 1);

    // ERRORS
    model = new();
    void'(model.post(context_descriptor(8, 16'h0001, 16'h0, 32'h0, 0)));
    void'(model.post(entry_descriptor(KIND_DATA_ENTRY, 8, 64'h1000, 512, 1)));
    void'(model.post(entry_descriptor(KIND_META_ENTRY, 8, 64'h8000, 8, 1)));
    fields = h2c_fields(16'h0001, 0);
    fields.plen = 8;
    model.stream(8, build_pdu(fields, pattern(512)));
    check("plen 8 fatal", model.connection_fatal(8), 1);
    check("plen 8 header error", model.engine_counters[0].header_errors, 1);
    check("plen 8 writes nothing", model.memory.size(), 0);

    model = new();
    void'(model.post(context_descriptor(9, 16'h0001, 16'h0, 32'h0, 0)));
    void'(model.post(entry_descriptor(KIND_DATA_ENTRY, 9, 64'h1000, 512, 1)));
    void'(model.post(entry_descriptor(KIND_META_ENTRY, 9, 64'h8000, 8, 1)));
    fields = h2c_fields(16'h0001, 0);
    fields.bad_data_digest = 1;
    model.stream(9, build_pdu(fields, pattern(512)));
    check("data digest error count", model.engine_counters[1].data_digest_errors, 1);
    check("data digest error event", model.events[9][0].kind, EVENT_DONE_ERROR);
    check("data digest error writes", model.memory.size(), 520);

    model = new();
    fields = h2c_fields(16'h0001, 0);
    fields.pdu_type = 8'h05;
    fields.bad_header_digest = 1;
    model.stream(10, build_pdu(fields, pattern(40)));
    check("other type skipped", model.engine_counters[2].skipped_pdus, 1);
    check("other type digest unchecked", model.connection_fatal(10), 0);
    check("other type returns to header", model.connection_idle(10), 1);

    check("malformed descriptor credit", model.post(entry_descriptor(KIND_DATA_ENTRY, 3, 64'h1000, 8, 0)), 1);
    check("reserved kind no credit", model.post(entry_descriptor(9, 3, 64'h1000, 64, 0)), 0);
    check("descriptor drops", model.descriptor_drops, 2);
    check("model problems", model.problems.size(), 0);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "model self-test failed");
    $finish;
  end
endmodule
