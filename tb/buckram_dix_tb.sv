`timescale 1ns/1ps

module buckram_dix_tb;
  import buckram_model_pkg::*;
  import buckram_tb_pkg::*;

  localparam int USER_W = 9;
  localparam int ID_W = 2;

  // CLOCKS AND RESETS

  real period_ns = 0.74;
  real ring_period_ns = 10.0;
  real drive_delay_ns = 0.15;
  logic clk = 0;
  logic ring_clk = 0;
  logic rst_n = 0;
  logic ring_rst_n = 0;

  // PORTS

  logic s_axis_tvalid = 0;
  logic s_axis_tready;
  logic [511:0] s_axis_tdata = '0;
  logic [63:0] s_axis_tkeep = '0;
  logic s_axis_tlast = 0;
  logic [USER_W-1:0] s_axis_tuser = '0;
  logic [ENGINES-1:0] s_axis_engine_ready;

  logic m_data_awvalid;
  logic m_data_awready;
  logic [63:0] m_data_awaddr;
  logic [7:0] m_data_awlen;
  logic [ID_W-1:0] m_data_awid;
  logic m_data_wvalid;
  logic m_data_wready;
  logic [511:0] m_data_wdata;
  logic [63:0] m_data_wstrb;
  logic m_data_wlast;
  logic m_data_bvalid;
  logic m_data_bready;
  logic [ID_W-1:0] m_data_bid;
  logic [1:0] m_data_bresp;

  logic m_meta_awvalid;
  logic m_meta_awready;
  logic [63:0] m_meta_awaddr;
  logic [7:0] m_meta_awlen;
  logic [ID_W-1:0] m_meta_awid;
  logic m_meta_wvalid;
  logic m_meta_wready;
  logic [127:0] m_meta_wdata;
  logic [15:0] m_meta_wstrb;
  logic m_meta_wlast;
  logic m_meta_bvalid;
  logic m_meta_bready;
  logic [ID_W-1:0] m_meta_bid;
  logic [1:0] m_meta_bresp;

  logic desc_valid = 0;
  logic desc_ready;
  logic [127:0] desc_data = '0;
  logic desc_credit_valid;
  logic desc_credit_ready = 0;
  logic [USER_W-1:0] desc_credit_conn;
  logic [2:0] desc_credit_kind;

  logic ring_in_valid = 0;
  logic [63:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [63:0] ring_out_data;

  logic scan_en = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  buckram_dix dut (.*);

  // AXI slave side, index 0 data and 1 metadata
  logic aw_ready[2] = '{0, 0};
  logic w_ready[2] = '{0, 0};
  logic b_valid[2] = '{0, 0};
  logic [ID_W-1:0] b_id[2] = '{0, 0};
  logic [1:0] b_resp[2] = '{0, 0};
  assign m_data_awready = aw_ready[0];
  assign m_data_wready = w_ready[0];
  assign m_data_bvalid = b_valid[0];
  assign m_data_bid = b_id[0];
  assign m_data_bresp = b_resp[0];
  assign m_meta_awready = aw_ready[1];
  assign m_meta_wready = w_ready[1];
  assign m_meta_bvalid = b_valid[1];
  assign m_meta_bid = b_id[1];
  assign m_meta_bresp = b_resp[1];

  // RUN STATE

  buckram_model model;
  random_source random;
  host_allocator hosts;
  string test_name = "workload";
  bit run_started = 0;
  bit run_finished = 0;
  int seed = 1;
  int errors = 0;
  longint cycle = 0;
  longint max_cycles = 100000;
  bit finished = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40) $display("ERROR %0.3f ns cycle %0d: %s", $realtime, cycle, text);
    if (errors == 40) $display("ERROR further errors not printed");
  endfunction

  function automatic void info(string text);
    $display("%0.3f ns cycle %0d: %s", $realtime, cycle, text);
  endfunction

  // STREAM SOURCE

  segment engine_queue[ENGINES][$];
  int engine_position[ENGINES] = '{default: 0};
  bit stream_enable = 1;
  int stream_gap_percent = 0;
  bit [ENGINES-1:0] engine_mask = '1;
  int last_engine = ENGINES - 1;
  int beat_engine = 0;
  bit beat_pending = 0;
  longint stream_bytes = 0;
  longint stream_beats = 0;
  longint conn_stream_bytes[int];
  longint first_beat_cycle = -1;
  longint engine_idle_cycle[ENGINES] = '{default: -1};
  longint bytes_by_cycle[longint];      // stream bytes accepted up to each cycle, while recording
  bit record_rate = 0;

  function automatic void queue_segments(segment pieces[$]);
    foreach (pieces[i]) engine_queue[pieces[i].conn % ENGINES].push_back(pieces[i]);
  endfunction

  function automatic int stream_segments_left();
    int count = 0;
    foreach (engine_queue[e]) count += engine_queue[e].size();
    return count;
  endfunction

  function automatic void drive_stream();
    if (beat_pending) return;
    s_axis_tvalid = 0;
    if (!stream_enable) return;
    if (stream_gap_percent != 0 && random.chance(stream_gap_percent)) return;
    for (int i = 1; i <= ENGINES; i++) begin
      int engine = (last_engine + i) % ENGINES;
      segment piece;
      int count;
      if (!engine_mask[engine] || !s_axis_engine_ready[engine] || engine_queue[engine].size() == 0) continue;
      piece = engine_queue[engine][0];
      if (piece.release_cycle > cycle) continue;
      count = piece.bytes.size() - engine_position[engine];
      if (count > 64) count = 64;
      s_axis_tdata = '0;
      for (int b = 0; b < count; b++) s_axis_tdata[8 * b +: 8] = piece.bytes[engine_position[engine] + b];
      s_axis_tkeep = count == 64 ? '1 : (64'd1 << count) - 1;
      s_axis_tlast = engine_position[engine] + count == piece.bytes.size();
      s_axis_tuser = piece.conn[USER_W-1:0];
      s_axis_tvalid = 1;
      beat_engine = engine;
      last_engine = engine;
      return;
    end
  endfunction

  // DESCRIPTOR SOURCE

  logic [127:0] source_items[int][$];   // by conn * 2 + list
  longint source_release[int][$];
  int source_order[$];                  // key of every unsent item, in posting order
  int credits[int];
  int credits_sent[int];
  int credits_returned[int];
  logic [127:0] direct_items[$];
  bit direct_with_credit[$];
  longint direct_release[$];            // earliest cycle to offer each direct item
  bit conn_blocked[int];
  logic [127:0] desc_item = '0;
  bit desc_item_credit = 0;
  bit desc_pending = 0;
  bit desc_enable = 1;
  int desc_gap_percent = 0;
  int source_window = 256;              // unsent items that the source looks through
  int credit_ready_percent = 100;
  longint descriptors_accepted = 0;
  longint kind_accepted_cycle[16] = '{default: -1};  // last handshake of each descriptor kind

  function automatic int key_of(int conn, int list);
    return conn * 2 + list;
  endfunction

  function automatic int credit_of(int key);
    return credits.exists(key) ? credits[key] : 1;
  endfunction

  function automatic void post_item(logic [127:0] item, longint release_after = -1);
    int key = key_of(descriptor_conn(item), descriptor_list(item));
    source_items[key].push_back(item);
    source_release[key].push_back(release_after);
    source_order.push_back(key);
  endfunction

  function automatic void post_plan(connection_plan plan);
    foreach (plan.data_items[i]) post_item(plan.data_items[i], plan.data_release[i]);
    foreach (plan.meta_items[i]) post_item(plan.meta_items[i], plan.meta_release[i]);
  endfunction

  // Sent ahead of the credited items, whatever the credits, and offered no earlier than the
  // drive after release_cycle, so that its handshake comes in cycle release_cycle + 1 at the
  // soonest
  function automatic void post_direct(logic [127:0] item, bit with_credit, longint release_cycle = -1);
    int key;
    direct_items.push_back(item);
    direct_with_credit.push_back(with_credit);
    direct_release.push_back(release_cycle);
    if (with_credit) begin
      key = key_of(descriptor_conn(item), descriptor_list(item));
      credits[key] = credit_of(key) - 1;
      credits_sent[key] = (credits_sent.exists(key) ? credits_sent[key] : 0) + 1;
    end
  endfunction

  // The source drops what it held for the connection
  function automatic void post_clear(int conn);
    int kept[$];
    conn_blocked[conn] = 1;
    for (int list = 0; list < 2; list++) begin
      source_items.delete(key_of(conn, list));
      source_release.delete(key_of(conn, list));
    end
    foreach (source_order[i]) if (source_order[i] / 2 != conn) kept.push_back(source_order[i]);
    source_order = kept;
    post_direct(clear_descriptor(conn), 0);
  endfunction

  function automatic int source_items_left();
    return source_order.size() + direct_items.size();
  endfunction

  // The oldest item whose list holds a credit goes first, as software posts in the order
  // of need
  function automatic void drive_descriptors();
    bit skipped[int];
    int scan;
    if (desc_pending) return;
    desc_valid = 0;
    if (!desc_enable) return;
    if (direct_items.size() != 0) begin
      if (direct_release[0] > cycle) return;
      void'(direct_release.pop_front());
      desc_item = direct_items.pop_front();
      desc_item_credit = direct_with_credit.pop_front();
      desc_data = desc_item;
      desc_valid = 1;
      return;
    end
    if (desc_gap_percent != 0 && random.chance(desc_gap_percent)) return;
    scan = source_order.size() < source_window ? source_order.size() : source_window;
    for (int i = 0; i < scan; i++) begin
      int key = source_order[i];
      int conn = key / 2;
      if (skipped.exists(key)) continue;
      if (credit_of(key) <= 0 || (conn_blocked.exists(conn) && conn_blocked[conn]) ||
          (source_release[key][0] >= 0 &&
           (conn_stream_bytes.exists(conn) ? conn_stream_bytes[conn] : 0) < source_release[key][0])) begin
        skipped[key] = 1;
        continue;
      end
      desc_item = source_items[key].pop_front();
      void'(source_release[key].pop_front());
      source_order.delete(i);
      desc_item_credit = 1;
      desc_data = desc_item;
      desc_valid = 1;
      credits[key] = credit_of(key) - 1;
      credits_sent[key] = (credits_sent.exists(key) ? credits_sent[key] : 0) + 1;
      return;
    end
  endfunction

  // After rst_n, or a clear for one connection (conn >= 0)
  function automatic void restore_credits(int conn);
    if (conn < 0) begin
      credits.delete();
      credits_sent.delete();
      credits_returned.delete();
      return;
    end
    for (int list = 0; list < 2; list++) begin
      int key = key_of(conn, list);
      credits.delete(key);
      credits_sent.delete(key);
      credits_returned.delete(key);
    end
  endfunction

  function automatic void flush_source();
    source_items.delete();
    source_release.delete();
    source_order = {};
    direct_items = {};
    direct_with_credit = {};
    direct_release = {};
    conn_blocked.delete();
  endfunction

  // AXI SLAVES

  class burst_record;
    longint unsigned address;
    int length;
    int id;
    longint presented;
    bit address_done;
    int beats_done;
    int entry = -1;
    int bytes_of_transfer[int];
    longint due;
    logic [1:0] response = 2'b00;
    int extra_delay = 0;
  endclass

  burst_record bursts[2][$];
  burst_record responses[2][ENGINES][$];
  bit aw_pending[2] = '{0, 0};
  bit w_pending[2] = '{0, 0};
  bit b_pending[2] = '{0, 0};
  logic [63:0] held_awaddr[2];
  logic [7:0] held_awlen[2];
  logic [ID_W-1:0] held_awid[2];
  logic [511:0] held_wdata[2];
  logic [63:0] held_wstrb[2];
  logic held_wlast[2];
  int aw_ready_percent = 100;
  int w_ready_percent = 100;
  int b_delay_max = 4;
  int b_delay_fixed = -1;               // cycles from the last W beat to its response, -1 for random
  int error_response_countdown = -1;    // bursts until an SLVERR, -1 for none
  int error_response_master = 0;
  logic [1:0] planned_response[longint unsigned];   // by a byte that the burst writes
  int planned_delay[longint unsigned];
  bit transfer_response_error[int];
  longint w_beats[2] = '{0, 0};
  longint first_w_cycle = -1;
  bit written[longint unsigned];
  int transfer_acked[int];
  bit [6:0] bench_error_bits[ENGINES] = '{default: 0};
  int bursts_started[2][ENGINES] = '{default: '{default: 0}};
  bit meta_stall = 0;                   // metadata AW and W closed for 100 to 300 cycles at a time
  int meta_closed_left = 0;
  int meta_open_left = 0;

  function automatic int bursts_in_flight();
    int count = bursts[0].size() + bursts[1].size();
    for (int m = 0; m < 2; m++) for (int id = 0; id < ENGINES; id++) count += responses[m][id].size();
    return count;
  endfunction

  function automatic void flush_axi();
    for (int m = 0; m < 2; m++) begin
      bursts[m] = {};
      for (int id = 0; id < ENGINES; id++) responses[m][id] = {};
      aw_pending[m] = 0;
      w_pending[m] = 0;
      b_pending[m] = 0;
      b_valid[m] = 0;
    end
  endfunction

  function automatic void drive_axi();
    for (int m = 0; m < 2; m++) begin
      aw_ready[m] = aw_ready_percent >= 100 || random.chance(aw_ready_percent);
      w_ready[m] = w_ready_percent >= 100 || random.chance(w_ready_percent);
      if (!b_pending[m]) begin
        int choices[$];
        b_valid[m] = 0;
        for (int id = 0; id < ENGINES; id++)
          if (responses[m][id].size() != 0 && responses[m][id][0].due <= cycle) choices.push_back(id);
        if (choices.size() != 0) begin
          int id = choices[random.below(choices.size())];
          b_valid[m] = 1;
          b_id[m] = id;
          b_resp[m] = responses[m][id][0].response;
          if (error_response_countdown == 0 && m == error_response_master) begin
            b_resp[m] = 2'b10;
            error_response_countdown = -1;
          end else if (error_response_countdown > 0 && m == error_response_master) begin
            error_response_countdown--;
          end
        end
      end
    end
    if (meta_stall) begin
      if (meta_closed_left == 0 && meta_open_left == 0) meta_closed_left = random.range(100, 300);
      if (meta_closed_left > 0) begin
        meta_closed_left--;
        if (meta_closed_left == 0) meta_open_left = random.range(1, 6);
      end else begin
        meta_open_left--;
      end
      aw_ready[1] = meta_closed_left == 0;
      w_ready[1] = meta_closed_left == 0;
    end
    desc_credit_ready = credit_ready_percent >= 100 || random.chance(credit_ready_percent);
  endfunction

  function automatic void write_byte(int master, burst_record burst, longint unsigned address, byte unsigned value);
    expected_byte_t slot;
    if (!model.memory.exists(address)) begin
      if (model.tolerated.exists(address)) begin
        slot = model.tolerated[address];
        if (slot.value != value)
          fail($sformatf("byte %h (connection %0d transfer %0d, data byte %0d of a cleared lane) is %h, expected %h",
                         address, slot.conn, slot.transfer, slot.offset, value, slot.value));
        model.tolerated.delete(address);
        return;
      end
      fail($sformatf("%s write of byte %h outside every posted entry", master ? "metadata" : "data", address));
      return;
    end
    slot = model.memory[address];
    if (slot.meta != master) fail($sformatf("byte %h written on the wrong master", address));
    if (written.exists(address)) begin
      fail($sformatf("byte %h written twice", address));
      return;
    end
    if (slot.value != value)
      fail($sformatf("byte %h (connection %0d transfer %0d, %s byte %0d) is %h, expected %h", address, slot.conn,
                     slot.transfer, slot.meta ? "tuple" : "data", slot.offset, value, slot.value));
    written[address] = 1;
    if (planned_response.size() != 0 && planned_response.exists(address)) burst.response = planned_response[address];
    if (planned_delay.size() != 0 && planned_delay.exists(address)) burst.extra_delay = planned_delay[address];
    burst.bytes_of_transfer[slot.transfer] =
        (burst.bytes_of_transfer.exists(slot.transfer) ? burst.bytes_of_transfer[slot.transfer] : 0) + 1;
    if (burst.entry < 0) burst.entry = slot.entry;
    else if (burst.entry != slot.entry)
      fail($sformatf("burst at %h crosses from one list entry into another at %h", burst.address, address));
    if (slot.conn % ENGINES != burst.id)
      fail($sformatf("burst at %h has AWID %0d for connection %0d", burst.address, burst.id, slot.conn));
  endfunction

  function automatic void monitor_master(int m, logic awvalid, logic awready, logic [63:0] awaddr, logic [7:0] awlen,
                                         logic [ID_W-1:0] awid, logic wvalid, logic wready, logic [511:0] wdata,
                                         logic [63:0] wstrb, logic wlast, logic bvalid, logic bready,
                                         logic [ID_W-1:0] bid, logic [1:0] bresp);
    string name = m ? "m_meta" : "m_data";
    int width = m ? 16 : 64;
    bit aw_new;
    bit w_new;
    burst_record current;

    // handshake stability
    if (aw_pending[m] && (!awvalid || awaddr != held_awaddr[m] || awlen != held_awlen[m] || awid != held_awid[m]))
      fail($sformatf("%s AW changed or dropped before awready", name));
    if (w_pending[m] && (!wvalid || wdata != held_wdata[m] || wstrb != held_wstrb[m] || wlast != held_wlast[m]))
      fail($sformatf("%s W changed or dropped before wready", name));
    aw_new = awvalid && !aw_pending[m];
    w_new = wvalid && !w_pending[m];

    // new burst
    if (aw_new) begin
      burst_record burst = new();
      burst.address = awaddr;
      burst.length = awlen;
      burst.id = awid;
      burst.presented = cycle;
      if (awid < ENGINES) bursts_started[m][awid]++;
      if (awlen > 3) fail($sformatf("%s burst of %0d beats", name, awlen + 1));
      if (awaddr % width != 0) fail($sformatf("%s AWADDR %h not %0d-byte aligned", name, awaddr, width));
      if ((awaddr & 64'hFFF) + width * (awlen + 1) > 4096)
        fail($sformatf("%s burst at %h of %0d beats crosses 4 KiB", name, awaddr, awlen + 1));
      bursts[m].push_back(burst);
    end

    // current W burst: the oldest without all its beats
    current = null;
    for (int i = 0; i < bursts[m].size(); i++)
      if (bursts[m][i].beats_done <= bursts[m][i].length) begin
        current = bursts[m][i];
        break;
      end
    if (w_new) begin
      if (current == null) fail($sformatf("%s W beat with no burst address", name));
      else if (current.beats_done == 0 && current.presented != cycle)
        fail($sformatf("%s first W beat of the burst at %h came after its awvalid", name, current.address));
    end
    if (aw_new && (!w_new || current == null || current.presented != cycle || current.beats_done != 0))
      fail($sformatf("%s awvalid at %h rose without the burst's first wvalid", name, awaddr));

    // address handshake
    if (awvalid && awready) begin
      bit found = 0;
      for (int i = 0; i < bursts[m].size(); i++)
        if (!bursts[m][i].address_done) begin
          bursts[m][i].address_done = 1;
          found = 1;
          break;
        end
      if (!found) fail($sformatf("%s AW handshake with no burst", name));
    end

    // data handshake
    if (wvalid && wready && current != null) begin
      longint unsigned address = current.address + width * current.beats_done;
      if (wlast != (current.beats_done == current.length))
        fail($sformatf("%s wlast %0d on beat %0d of a %0d-beat burst", name, wlast, current.beats_done,
                       current.length + 1));
      for (int b = 0; b < width; b++)
        if (wstrb[b]) write_byte(m, current, address + b, wdata[8 * b +: 8]);
      current.beats_done++;
      w_beats[m]++;
      if (m == 0 && first_w_cycle < 0) first_w_cycle = cycle;
    end

    // complete bursts wait for their response
    while (bursts[m].size() != 0 && bursts[m][0].address_done && bursts[m][0].beats_done > bursts[m][0].length) begin
      burst_record done = bursts[m].pop_front();
      // A response due in cycle N is offered after edge N and taken at edge N + 1.
      done.due = cycle + done.extra_delay +
                 (b_delay_fixed >= 0 ? b_delay_fixed - 1 : 1 + random.below(b_delay_max + 1));
      responses[m][done.id].push_back(done);
    end

    // write response
    if (bvalid && bready) begin
      if (responses[m][bid].size() == 0) begin
        fail($sformatf("%s B handshake for ID %0d with no burst", name, bid));
      end else begin
        burst_record done = responses[m][bid].pop_front();
        foreach (done.bytes_of_transfer[t])
          transfer_acked[t] = (transfer_acked.exists(t) ? transfer_acked[t] : 0) + done.bytes_of_transfer[t];
        if (bresp != 0) begin
          bench_error_bits[bid][5] = 1;
          foreach (done.bytes_of_transfer[t]) transfer_response_error[t] = 1;
        end
      end
    end

    aw_pending[m] = awvalid && !awready;
    held_awaddr[m] = awaddr;
    held_awlen[m] = awlen;
    held_awid[m] = awid;
    w_pending[m] = wvalid && !wready;
    held_wdata[m] = wdata;
    held_wstrb[m] = wstrb;
    held_wlast[m] = wlast;
    b_pending[m] = bvalid && !bready;
  endfunction

  // Bytes of a cleared lane that were written already leave the count of written bytes
  function automatic void settle_tolerated();
    longint unsigned addresses[$];
    foreach (model.tolerated[address]) if (written.exists(address)) addresses.push_back(address);
    foreach (addresses[i]) begin
      written.delete(addresses[i]);
      model.tolerated.delete(addresses[i]);
    end
  endfunction

  // CREDITS AND EVENTS

  bit model_live = 0;
  int reset_low_cycles = 0;

  int events_received = 0;
  bit credit_pending = 0;
  logic [USER_W-1:0] held_credit_conn;
  logic [2:0] held_credit_kind;

  int early_clears = 0;

  // A clear is how a cut transfer ends, so its event must follow the response of every
  // write of the connection on both masters, as a transfer-done event does
  function automatic void check_clear_writes(int conn);
    bit early = 0;
    foreach (model.transfers[t]) begin
      transfer_info_t info = model.transfers[t];
      int total = info.data_bytes + info.meta_bytes;
      int acked = transfer_acked.exists(t) ? transfer_acked[t] : 0;
      if (info.conn != conn || info.optional || acked >= total) continue;
      fail($sformatf("connection %0d clear done with %0d of %0d bytes of transfer %0d acknowledged", conn, acked,
                     total, t));
      early = 1;
    end
    for (int m = 0; m < 2; m++) begin
      string name = "m_data";
      if (m) name = "m_meta";
      foreach (bursts[m][i])
        if (burst_of_connection(bursts[m][i], conn)) begin
          fail($sformatf("connection %0d clear done with the %s burst at %h unfinished", conn, name,
                         bursts[m][i].address));
          early = 1;
        end
      foreach (responses[m][conn % ENGINES][i])
        if (burst_of_connection(responses[m][conn % ENGINES][i], conn)) begin
          fail($sformatf("connection %0d clear done before the response of the %s burst at %h", conn, name,
                         responses[m][conn % ENGINES][i].address));
          early = 1;
        end
    end
    if (early) early_clears++;
  endfunction

  function automatic bit burst_of_connection(burst_record burst, int conn);
    foreach (burst.bytes_of_transfer[t])
      if (model.transfers.exists(t) && model.transfers[t].conn == conn) return 1;
    return 0;
  endfunction

  function automatic void check_event(int conn, int kind);
    expected_event_t expected[$];
    expected_event_t item;
    int total;
    if (model.events.exists(conn)) expected = model.events[conn];
    while (expected.size() != 0 && expected[0].optional && expected[0].kind != kind) void'(expected.pop_front());
    if (expected.size() == 0) begin
      fail($sformatf("unexpected event kind %0d for connection %0d", kind, conn));
      return;
    end
    item = expected.pop_front();
    model.events[conn] = expected;
    if (kind == EVENT_DONE || kind == EVENT_DONE_ERROR) begin
      int want = item.kind;
      if (transfer_response_error.exists(item.transfer)) want = EVENT_DONE_ERROR;
      if (want != kind)
        fail($sformatf("connection %0d transfer %0d ended with event kind %0d, expected %0d", conn, item.transfer,
                       kind, want));
      if (!item.optional) begin
        transfer_info_t info = model.transfers[item.transfer];
        total = info.data_bytes + info.meta_bytes;
        if (info.waiting_tuples != 0 || (transfer_acked.exists(item.transfer) ? transfer_acked[item.transfer] : 0) != total)
          fail($sformatf("connection %0d transfer %0d done with %0d of %0d bytes acknowledged", conn, item.transfer,
                         transfer_acked.exists(item.transfer) ? transfer_acked[item.transfer] : 0, total));
      end
    end else if (item.kind != kind) begin
      fail($sformatf("connection %0d event kind %0d, expected %0d", conn, kind, item.kind));
    end
    if (kind == EVENT_CLEAR_DONE) begin
      check_clear_writes(conn);
      conn_blocked[conn] = 0;
      restore_credits(conn);
    end
  endfunction

  function automatic void monitor_credits();
    int conn = desc_credit_conn;
    int kind = desc_credit_kind;
    if (credit_pending && (!desc_credit_valid || desc_credit_conn != held_credit_conn || desc_credit_kind != held_credit_kind))
      fail("credit or event changed or dropped before desc_credit_ready");
    if (desc_credit_valid && desc_credit_ready) begin
      if (!model_live) begin
        if (rst_n || reset_low_cycles > 5) fail($sformatf("credit or event kind %0d during reset", kind));
      end else if (conn >= CONNECTIONS) fail($sformatf("credit for connection %0d", conn));
      else if (kind == EVENT_DATA_CREDIT || kind == EVENT_META_CREDIT) begin
        int key = key_of(conn, kind);
        credits[key] = credit_of(key) + 1;
        credits_returned[key] = (credits_returned.exists(key) ? credits_returned[key] : 0) + 1;
        if (credits_returned[key] > (credits_sent.exists(key) ? credits_sent[key] : 0) + 1)
          fail($sformatf("connection %0d list %0d: %0d credits returned for %0d items sent", conn, kind,
                         credits_returned[key], credits_sent.exists(key) ? credits_sent[key] : 0));
      end else if (kind <= EVENT_CLEAR_DONE) begin
        events_received++;
        check_event(conn, kind);
      end else begin
        fail($sformatf("credit kind %0d", kind));
      end
    end
    credit_pending = desc_credit_valid && !desc_credit_ready;
    held_credit_conn = desc_credit_conn;
    held_credit_kind = desc_credit_kind;
  endfunction

  // RESET OBSERVATION

  longint release_cycle = -1;         // first edge with rst_n high
  longint first_ready_cycle[3];       // tready, every engine_ready, desc_ready
  longint first_accept_cycle[2];      // stream beat, descriptor
  bit sweep_watch = 0;
  bit [ENGINES-1:0] engines_locked = '0;
  bit [ENGINES-1:0] engines_held = '0;
  bit contract_watch = 0;
  bit reset_acted = 0;                // the first reset has reached every register

  function automatic void monitor_resets();
    if (!rst_n) begin
      reset_low_cycles++;
      // two synchronizer stages and the reset register itself
      if (reset_low_cycles > 5) begin
        reset_acted = 1;
        if (s_axis_tready || s_axis_engine_ready != 0 || desc_ready)
          fail("a port is ready while rst_n is low");
        if (m_data_awvalid || m_data_wvalid || m_meta_awvalid || m_meta_wvalid || desc_credit_valid)
          fail("an output is valid while rst_n is low");
      end
      return;
    end
    if (reset_low_cycles != 0) begin
      release_cycle = cycle;
      sweep_watch = 1;
      first_ready_cycle = '{-1, -1, -1};
      first_accept_cycle = '{-1, -1};
    end
    reset_low_cycles = 0;
    if (!sweep_watch) return;
    if (s_axis_tready && first_ready_cycle[0] < 0) first_ready_cycle[0] = cycle;
    if (&s_axis_engine_ready && first_ready_cycle[1] < 0) first_ready_cycle[1] = cycle;
    if (desc_ready && first_ready_cycle[2] < 0) first_ready_cycle[2] = cycle;
    if (s_axis_tvalid && s_axis_tready && first_accept_cycle[0] < 0) first_accept_cycle[0] = cycle;
    if (desc_valid && desc_ready && first_accept_cycle[1] < 0) first_accept_cycle[1] = cycle;
    if (first_ready_cycle[0] < 0 || first_ready_cycle[1] < 0 || first_ready_cycle[2] < 0) begin
      if (m_data_awvalid || m_data_wvalid || m_meta_awvalid || m_meta_wvalid || desc_credit_valid)
        fail("an output is valid during the memory sweep");
      if (cycle - release_cycle >= 141) begin
        fail($sformatf("ports not ready %0d cycles after rst_n rose (tready %0d, engine_ready %b, desc_ready %0d)",
                       cycle - release_cycle, s_axis_tready, s_axis_engine_ready, desc_ready));
        sweep_watch = 0;
      end
    end else begin
      info($sformatf("sweep over: tready after %0d, engine_ready after %0d, desc_ready after %0d cycles",
                     first_ready_cycle[0] - release_cycle, first_ready_cycle[1] - release_cycle,
                     first_ready_cycle[2] - release_cycle));
      sweep_watch = 0;
    end
  endfunction

  // CORE-CLOCK MONITOR

  always @(posedge clk) begin
    longint accepted;
    accepted = 0;
    cycle++;
    if (!finished) begin
      monitor_resets();

      // stream
      if (s_axis_tvalid && s_axis_tready) begin
        automatic segment piece = engine_queue[beat_engine][0];
        automatic int count = $countones(s_axis_tkeep);
        automatic byte_queue_t bytes = {};
        if (!s_axis_engine_ready[beat_engine]) fail("bench sent a beat against the traffic contract");
        for (int b = 0; b < count; b++) bytes.push_back(s_axis_tdata[8 * b +: 8]);
        if (model_live) begin
          model.stream(piece.conn, bytes);
          conn_stream_bytes[piece.conn] = (conn_stream_bytes.exists(piece.conn) ? conn_stream_bytes[piece.conn] : 0) + count;
        end
        if (first_beat_cycle < 0) first_beat_cycle = cycle;
        if (engine_position[beat_engine] == 0) piece.accepted_cycle = cycle;
        accepted = count;
        stream_bytes += count;
        stream_beats++;
        engine_position[beat_engine] += count;
        if (engine_position[beat_engine] == piece.bytes.size()) begin
          void'(engine_queue[beat_engine].pop_front());
          engine_position[beat_engine] = 0;
          if (engine_queue[beat_engine].size() == 0) engine_idle_cycle[beat_engine] = cycle;
        end
      end
      if (contract_watch && model_live && s_axis_tvalid && !s_axis_tready && s_axis_engine_ready[beat_engine] &&
          sweep_watch == 0)
        fail($sformatf("s_axis_tready low for a beat to ready engine %0d", beat_engine));
      beat_pending = s_axis_tvalid && !s_axis_tready;
      if (record_rate) bytes_by_cycle[cycle] = stream_bytes;
      if ((s_axis_engine_ready & (engines_locked | engines_held)) != 0 && rst_n)
        fail($sformatf("engine_ready %b for a held or locked engine", s_axis_engine_ready));

      // descriptors
      if (desc_valid && desc_ready) begin
        descriptors_accepted++;
        kind_accepted_cycle[descriptor_kind(desc_item)] = cycle;
        if (model_live) begin
          void'(model.post(desc_item, desc_item_credit));
          if (descriptor_kind(desc_item) == KIND_CLEAR) settle_tolerated();
        end
      end
      desc_pending = desc_valid && !desc_ready;

      // Outputs are judged once the first reset has acted: a netlist starts in any state.
      if (reset_acted) begin
        monitor_master(0, m_data_awvalid, m_data_awready, m_data_awaddr, m_data_awlen, m_data_awid, m_data_wvalid,
                       m_data_wready, m_data_wdata, m_data_wstrb, m_data_wlast, m_data_bvalid, m_data_bready,
                       m_data_bid, m_data_bresp);
        monitor_master(1, m_meta_awvalid, m_meta_awready, m_meta_awaddr, m_meta_awlen, m_meta_awid, m_meta_wvalid,
                       m_meta_wready, {384'd0, m_meta_wdata}, {48'd0, m_meta_wstrb}, m_meta_wlast, m_meta_bvalid,
                       m_meta_bready, m_meta_bid, m_meta_bresp);
        monitor_credits();
      end

      if (cycle >= max_cycles) begin
        fail($sformatf("watchdog: %0d cycles", cycle));
        finish_run();
      end
    end
  end

  // Inputs change a fixed time after the edge, once the outputs have settled
  initial begin
    forever begin
      @(posedge clk);
      #(drive_delay_ns);
      if (!finished && model != null) begin
        drive_stream();
        drive_descriptors();
        drive_axi();
      end
    end
  end

  // RING

  longint ring_cycle = 0;
  bit ring_live = 0;
  int ring_reset_cycles = 0;
  bit forward_expected = 0;
  logic [63:0] forward_packet;
  bit ring_open[16] = '{default: 0};
  bit ring_answered[16] = '{default: 0};
  logic [63:0] ring_response[16];
  longint ring_response_cycle[16];
  int ring_tag = 0;
  int ring_forwarded = 0;
  bit ring_reset_acted = 0;

  always @(posedge ring_clk) begin
    ring_cycle++;
    if (!finished) begin
      if (!ring_rst_n) begin
        ring_reset_cycles++;
        if (ring_reset_cycles > 4) ring_reset_acted = 1;
        if (ring_reset_cycles > 4 && ring_out_valid) fail("ring output valid during ring_rst_n");
      end else begin
        ring_reset_cycles = 0;
      end

      // As on the core side, the ring output is judged once the first ring reset has acted.
      if (ring_out_valid && ring_reset_acted) begin
        logic [63:0] packet;
        packet = ring_out_data;
        if (forward_expected && packet == forward_packet) begin
          ring_forwarded++;
        end else if (packet[63:56] == STATION && packet[55:54] == RING_RESPONSE) begin
          int tag;
          tag = packet[51:48];
          if (!ring_open[tag]) begin
            fail($sformatf("ring response %h with no open request", packet));
          end else begin
            ring_open[tag] = 0;
            ring_answered[tag] = 1;
            ring_response[tag] = packet;
            ring_response_cycle[tag] = ring_cycle;
          end
        end else begin
          fail($sformatf("ring packet %h came out unexpected", packet));
        end
        if (forward_expected && packet != forward_packet && ring_live)
          fail($sformatf("ring packet %h not forwarded in the next cycle", forward_packet));
      end else if (forward_expected && ring_live) begin
        fail($sformatf("ring packet %h not forwarded in the next cycle", forward_packet));
      end

      forward_expected = ring_in_valid &&
                         !(ring_in_data[63:56] == STATION && ring_in_data[55:54] inside {RING_READ, RING_WRITE});
      forward_packet = ring_in_data;
    end
  end

  task automatic ring_send(logic [63:0] packet);
    @(posedge ring_clk);
    #(1.0);
    ring_in_valid = 1;
    ring_in_data = packet;
    @(posedge ring_clk);
    #(1.0);
    ring_in_valid = 0;
    ring_in_data = '0;
  endtask

  // One request and its response; status -1 when none came
  task automatic ring_access(input int packet_type, input int bank, input int offset, input logic [31:0] data,
                             output int status, output logic [31:0] value, input int timeout = 300);
    int tag = ring_tag;
    ring_tag = (ring_tag + 1) % 16;
    if (ring_open[tag]) fail($sformatf("ring tag %0d reused while open", tag));
    ring_open[tag] = 1;
    ring_answered[tag] = 0;
    ring_send(ring_packet(STATION, packet_type, 0, tag, bank, offset, data));
    for (int i = 0; i < timeout && !ring_answered[tag]; i++) @(posedge ring_clk);
    if (!ring_answered[tag]) begin
      status = -1;
      value = '0;
      ring_open[tag] = 0;
      return;
    end
    status = ring_response[tag][53:52];
    value = ring_response[tag][31:0];
    if (packet_type == RING_WRITE && status == STATUS_OK && value != data)
      fail($sformatf("ring write response echoes %h, written %h", value, data));
  endtask

  task automatic read_register(input int bank, input int offset, output logic [31:0] value);
    int status;
    ring_access(RING_READ, bank, offset, 0, status, value);
    if (status != STATUS_OK) fail($sformatf("ring read of bank %0d offset %h: status %0d", bank, offset, status));
  endtask

  task automatic write_register(input int bank, input int offset, input logic [31:0] value);
    int status;
    logic [31:0] echo;
    ring_access(RING_WRITE, bank, offset, value, status, echo);
    if (status != STATUS_OK) fail($sformatf("ring write of bank %0d offset %h: status %0d", bank, offset, status));
  endtask

  task automatic expect_register(input int bank, input int offset, input logic [31:0] expected, input string name,
                                 input logic [31:0] mask = '1);
    logic [31:0] value;
    read_register(bank, offset, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("bank %0d %s is %h, expected %h (mask %h)", bank, name, value, expected, mask));
  endtask

  // Requests and pass-through packets back to back, so that responses meet busy slots and
  // refusals; every request must get one response with its own tag
  task automatic ring_burst(int packets);
    bit sent[16] = '{default: 0};
    int refused = 0;
    int served = 0;
    int status;

    for (int i = 0; i < packets + 400; i++) begin
      int free_tag = -1;
      @(posedge ring_clk);

      // responses seen at this edge
      for (int tag = 0; tag < 16; tag++) begin
        if (sent[tag] && ring_answered[tag]) begin
          sent[tag] = 0;
          status = ring_response[tag][53:52];
          if (status == STATUS_OK) begin
            served++;
            if (ring_response[tag][31:0] != BLOCK_ID)
              fail($sformatf("ring burst: ID read with tag %0d returned %h", tag, ring_response[tag][31:0]));
          end else if (status == STATUS_NOT_READY) begin
            refused++;
          end else begin
            fail($sformatf("ring burst: tag %0d answered with status %0d", tag, status));
          end
        end
        if (!sent[tag] && !ring_open[tag] && free_tag < 0 && tag != ring_tag) free_tag = tag;
      end

      #(1.0);
      ring_in_valid = 0;
      ring_in_data = '0;
      if (i < packets) begin
        ring_in_valid = 1;
        if (free_tag >= 0 && random.chance(60)) begin
          ring_open[free_tag] = 1;
          ring_answered[free_tag] = 0;
          sent[free_tag] = 1;
          ring_in_data = ring_packet(STATION, RING_READ, 0, free_tag, 0, TOP_ID, 0);
        end else begin
          ring_in_data = ring_packet(8'h20 + 8'(i % 16), RING_READ, 0, i % 16, 1, 2, 32'(i));
        end
      end else begin
        bit open = 0;
        foreach (sent[tag]) open |= sent[tag];
        if (!open) break;
      end
    end

    foreach (sent[tag]) if (sent[tag]) begin
      fail($sformatf("ring burst: request with tag %0d never answered", tag));
      ring_open[tag] = 0;
    end
    info($sformatf("ring burst: %0d requests served, %0d refused", served, refused));
    if (served == 0 || refused == 0) fail("ring burst: no refusal or no served request");
  endtask

  // Counters and error bits against the model, for the engines in the mask
  task automatic check_counters(bit [ENGINES-1:0] engines = '1, bit full = 1);
    for (int e = 0; e < ENGINES; e++) begin
      engine_counters_t expected = model.engine_counters[e];
      if (!engines[e]) continue;
      expect_register(1 + e, ENGINE_PDUS, expected.pdus, "PDUS");
      expect_register(1 + e, ENGINE_BLOCKS, expected.blocks, "BLOCKS");
      if (full) begin
        expect_register(1 + e, ENGINE_SKIPPED_PDUS, expected.skipped_pdus, "SKIPPED_PDUS");
        expect_register(1 + e, ENGINE_HEADER_ERRORS, expected.header_errors, "HEADER_ERRORS");
        expect_register(1 + e, ENGINE_HEADER_DIGEST_ERRORS, expected.header_digest_errors, "HEADER_DIGEST_ERRORS");
        expect_register(1 + e, ENGINE_DATA_DIGEST_ERRORS, expected.data_digest_errors, "DATA_DIGEST_ERRORS");
        expect_register(1 + e, ENGINE_DESCRIPTOR_ERRORS, expected.descriptor_errors, "DESCRIPTOR_ERRORS");
        expect_register(1 + e, ENGINE_ERRORS, model.engine_error_bits[e] | bench_error_bits[e], "ERRORS", 32'h7F);
      end
    end
    if (full) begin
      expect_register(0, TOP_DROPPED_BEATS, model.dropped_beats, "DROPPED_BEATS");
      expect_register(0, TOP_DESCRIPTOR_DROPS, model.descriptor_drops, "DESCRIPTOR_DROPS");
      expect_register(0, TOP_ERRORS, model.top_error_bits, "ERRORS", 32'h7);
    end
  endtask

  // WAITING

  function automatic int events_outstanding();
    int count = 0;
    foreach (model.events[conn]) foreach (model.events[conn][i]) if (!model.events[conn][i].optional) count++;
    return count;
  endfunction

  function automatic int bytes_outstanding();
    return model.memory.num() - written.num();
  endfunction

  function automatic int stalled_connections();
    int count = 0;
    foreach (model.waiting[conn]) if (model.waiting[conn].size() != 0) count++;
    return count;
  endfunction

  // Whether any segment, burst, expected byte or event, or waiting connection is left.
  // The waits call it every cycle, and it stops at the first thing found.
  function automatic bit work_left();
    if (beat_pending || stream_segments_left() != 0 || bursts_in_flight() != 0 || bytes_outstanding() != 0 ||
        stalled_connections() != 0) return 1;
    foreach (model.events[conn]) foreach (model.events[conn][i]) if (!model.events[conn][i].optional) return 1;
    return 0;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Until the stream is sent, every expected byte is written and acknowledged and every
  // expected event is seen
  task automatic wait_idle(int timeout, string what);
    int quiet = 0;
    for (int i = 0; i < timeout; i++) begin
      @(posedge clk);
      if (!work_left() && direct_items.size() == 0) quiet++;
      else quiet = 0;
      if (quiet == 20) return;
    end
    fail($sformatf("%s not finished after %0d cycles: %0d segments, %0d bursts, %0d events, %0d bytes outstanding, %0d connections waiting for items, %0d items unsent",
                   what, timeout, stream_segments_left(), bursts_in_flight(), events_outstanding(), bytes_outstanding(),
                   stalled_connections(), source_items_left()));
    report_outstanding();
  endtask

  function automatic void report_outstanding();
    int shown = 0;
    int sent[2] = '{0, 0};
    int returned[2] = '{0, 0};
    foreach (credits_sent[key]) sent[key % 2] += credits_sent[key];
    foreach (credits_returned[key]) returned[key % 2] += credits_returned[key];
    $display("  credited items sent: %0d data list, %0d metadata list; credits returned: %0d data list, %0d metadata list",
             sent[0], sent[1], returned[0], returned[1]);
    if (desc_valid && !desc_ready)
      $display("  descriptor kind %0d for connection %0d offered and not accepted", descriptor_kind(desc_data),
               descriptor_conn(desc_data));
    $display("  s_axis_engine_ready %b, s_axis_tvalid %0d", s_axis_engine_ready, s_axis_tvalid);
    foreach (engine_queue[e]) if (engine_queue[e].size() != 0) begin
      string text = "";
      foreach (engine_queue[e][i]) if (i < 8) text = {text, $sformatf(" %0d", engine_queue[e][i].conn)};
      $display("  engine %0d: byte %0d of a %0d-byte segment, segments of connections%s", e, engine_position[e],
               engine_queue[e][0].bytes.size(), text);
    end
    for (int m = 0; m < 2; m++) begin
      foreach (bursts[m][i])
        $display("  %s burst at %h, ID %0d: address %s, %0d of %0d beats", m ? "metadata" : "data",
                 bursts[m][i].address, bursts[m][i].id, bursts[m][i].address_done ? "taken" : "waiting",
                 bursts[m][i].beats_done, bursts[m][i].length + 1);
      for (int id = 0; id < ENGINES; id++)
        foreach (responses[m][id][i])
          $display("  %s burst at %h, ID %0d: response %0d due in cycle %0d", m ? "metadata" : "data",
                   responses[m][id][i].address, id, responses[m][id][i].response, responses[m][id][i].due);
    end
    foreach (model.memory[address]) begin
      if (!written.exists(address) && shown < 5) begin
        $display("  byte %h of connection %0d transfer %0d not written", address, model.memory[address].conn,
                 model.memory[address].transfer);
        shown++;
      end
    end
    foreach (model.events[conn]) if (model.events[conn].size() != 0 && shown < 10) begin
      $display("  connection %0d still expects %0d events, first kind %0d", conn, model.events[conn].size(),
               model.events[conn][0].kind);
      shown++;
    end
    foreach (model.waiting[conn]) if (model.waiting[conn].size() != 0 && shown < 15) begin
      $display("  connection %0d has %0d payload bytes waiting for a list item", conn, model.waiting[conn].size());
      for (int list = 0; list < 2; list++) begin
        int key = key_of(conn, list);
        int place = -1;
        foreach (source_order[i]) if (source_order[i] == key && place < 0) place = i;
        $display("    list %0d: %0d credits held, %0d items unsent, the first at place %0d of %0d in posting order",
                 list, credit_of(key), source_items.exists(key) ? source_items[key].size() : 0, place,
                 source_order.size());
      end
      shown++;
    end
  endfunction

  // RESETS

  task automatic drop_optional_expectations();
    longint unsigned addresses[$];
    foreach (model.memory[address]) if (model.memory[address].optional) addresses.push_back(address);
    foreach (addresses[i]) begin
      model.memory.delete(addresses[i]);
      written.delete(addresses[i]);
    end
    foreach (model.events[conn]) begin
      expected_event_t pending[$] = model.events[conn];
      expected_event_t kept[$];
      foreach (pending[i]) if (!pending[i].optional) kept.push_back(pending[i]);
      model.events[conn] = kept;
    end
  endtask

  // rst_n for length_ns, from the current time; the ring reset too if both is set
  task automatic core_reset(real length_ns, bit both = 0, bit keep_source = 0);
    stream_enable = 0;
    if (!keep_source) desc_enable = 0;
    model.make_outstanding_optional();
    rst_n = 0;
    if (both) begin
      ring_rst_n = 0;
      ring_live = 0;
    end
    model_live = 0;
    #(length_ns);
    rst_n = 1;
    if (both) ring_rst_n = 1;
  endtask

  // Bench state that a core reset ends, once the block is seen in reset
  task automatic settle_core_reset();
    wait (reset_low_cycles > 6 || rst_n);
    foreach (engine_queue[e]) engine_queue[e] = {};
    foreach (engine_position[e]) engine_position[e] = 0;
    beat_pending = 0;
    s_axis_tvalid = 0;
    flush_axi();
    bench_error_bits = '{default: 0};
    engines_locked = '0;
    engines_held = '0;
    drop_optional_expectations();
    model.reset();
    conn_stream_bytes.delete();
    flush_source();
    desc_valid = 0;
    desc_pending = 0;
    restore_credits(-1);
  endtask

  task automatic wait_ready(int timeout = 400);
    for (int i = 0; i < timeout; i++) begin
      @(posedge clk);
      if (s_axis_tready && desc_ready && (&(s_axis_engine_ready | engines_locked))) return;
    end
    fail("ports not ready after reset");
  endtask

  // Power-on reset of both domains
  task automatic start_up();
    model_live = 0;
    #(ring_period_ns * 6);
    @(posedge clk);
    #(drive_delay_ns);
    ring_rst_n = 1;
    rst_n = 1;
    model_live = 1;
    wait_ready();
    #(ring_period_ns * 4);
    ring_live = 1;
    contract_watch = 1;
  endtask

  // END OF RUN

  task automatic final_checks();
    int shown = 0;
    if (bytes_outstanding() != 0) begin
      fail($sformatf("%0d expected bytes never written", bytes_outstanding()));
      report_outstanding();
    end
    if (events_outstanding() != 0) fail($sformatf("%0d expected events never seen", events_outstanding()));
    if (stalled_connections() != 0) begin
      fail($sformatf("%0d connections hold payload that waits for a list item", stalled_connections()));
      report_outstanding();
    end
    foreach (model.problems[i]) fail($sformatf("scenario problem: %s", model.problems[i]));
    foreach (source_items[key]) begin
      int conn = key / 2;
      if (source_items[key].size() != 0 && !model.connection_fatal(conn) && !engines_locked[conn % ENGINES] &&
          shown < 5) begin
        fail($sformatf("connection %0d list %0d: %0d items never sent for want of a credit", conn, key % 2,
                       source_items[key].size()));
        shown++;
      end
    end
    foreach (credits[key]) begin
      int conn = key / 2;
      if (credits[key] < 1 && !model.connection_fatal(conn) && !engines_locked[conn % ENGINES] && shown < 10) begin
        fail($sformatf("connection %0d list %0d holds no credit at the end", conn, key % 2));
        shown++;
      end
    end
    if (m_data_awvalid || m_data_wvalid || m_meta_awvalid || m_meta_wvalid) fail("write master still valid at the end");
  endtask

  task automatic finish_run();
    finished = 1;
    for (int e = 0; e < ENGINES; e++)
      $display("engine %0d model: %0d PDUs, %0d blocks, %0d skipped, %0d header errors, %0d header digest errors, %0d data digest errors, %0d descriptor errors",
               e, model.engine_counters[e].pdus, model.engine_counters[e].blocks, model.engine_counters[e].skipped_pdus,
               model.engine_counters[e].header_errors, model.engine_counters[e].header_digest_errors,
               model.engine_counters[e].data_digest_errors, model.engine_counters[e].descriptor_errors);
    $display("run %s seed %0d: %0d cycles, %0d stream beats, %0d data W beats, %0d metadata W beats, %0d events",
             test_name, seed, cycle, stream_beats, w_beats[0], w_beats[1], events_received);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // RUNS

  // TRAFFIC HELPERS

  // Posts every plan's lists and queues its payload, cut by cuts[] and taken in turn
  // among the connections of each engine
  task automatic send_plans(connection_plan plans[$], int cuts[$], bit post = 1);
    segment lists[ENGINES][$][$];
    for (int i = 0; i < plans.size(); i++) begin
      segment pieces[$];
      if (post) post_plan(plans[i]);
      cut_segments(plans[i].conn, plans[i].payload, cuts, pieces);
      lists[plans[i].conn % ENGINES].push_back(pieces);
    end
    for (int e = 0; e < ENGINES; e++) begin
      segment merged[$];
      interleave(lists[e], merged);
      queue_segments(merged);
    end
  endtask

  // PDUs of other types at the shortest legal PLEN (HLEN plus the header digest), each
  // starting at one of lane bytes 6 to 13 behind the end of a padding PDU, for segments
  // that start at a lane boundary
  function automatic void add_skipped_pdus(connection_plan plan);
    pdu_fields_t fields = h2c_fields(0, 0);
    byte_queue_t none = {};
    for (int start = 6; start <= 13; start++) begin
      int body = (start - int'(plan.payload.size()) - 24) & 15;
      fields.pdu_type = 8'h04;
      fields.hlen = 24;
      fields.header_digest = 0;
      plan.add_bytes(build_pdu(fields, random.bytes(body)));
      fields.pdu_type = 8'h05 + 8'(start);
      fields.hlen = start % 2 ? 32 : 24;
      fields.header_digest = !(start % 2);
      plan.add_bytes(build_pdu(fields, none));
    end
  endfunction

  function automatic connection_plan jumbo_plan(int conn, int transfers);
    connection_plan plan = new(conn);
    repeat (transfers) plan.add_simple_transfer(1, 4096, 4096, hosts, random);
    return plan;
  endfunction

  // Random split of total into parts of at least least bytes
  typedef int size_queue_t[$];

  function automatic size_queue_t split(int total, int parts, int least);
    size_queue_t result;
    int left = total;
    if (parts * least > total) parts = total / least;
    if (parts < 1) parts = 1;
    for (int i = 0; i < parts - 1; i++) begin
      int room = left - least * (parts - i);
      int size = least + (room > 0 ? random.range(0, room) : 0);
      result.push_back(size);
      left -= size;
    end
    result.push_back(left);
    return result;
  endfunction

  function automatic transfer_spec random_spec(int most_blocks_512 = 8);
    transfer_spec spec = new();
    spec.block_size = random.chance(50) ? 512 : 4096;
    spec.blocks = spec.block_size == 512 ? random.range(1, most_blocks_512) : random.range(1, 2);
    spec.pdu_bytes = split(spec.total_bytes(), random.range(1, 3), 1);
    spec.entry_bytes = split(spec.total_bytes(), random.range(1, 3), 16);
    spec.meta_tuples = split(spec.blocks, random.range(1, 2), 1);
    spec.entry_offset = random.range(0, 4095);
    spec.meta_offset = 8 * random.range(0, 511);
    spec.header_digest = random.chance(75);
    spec.data_digest = random.chance(75);
    spec.pdo = (spec.header_digest ? 28 : 24) + 4 * random.range(0, 3) * random.range(0, 1);
    return spec;
  endfunction

  function automatic void print_rate(string name, longint beats_before, longint w_before);
    longint beats = stream_beats - beats_before;
    longint w = w_beats[0] - w_before;
    if (beats > 0) info($sformatf("%s: %0d stream beats, %0d data W beats, %0.3f W beats per stream beat",
                                  name, beats, w, real'(w) / real'(beats)));
  endfunction

  // Stream bytes per cycle between two recorded cycles
  function automatic real window_rate(longint start, longint stop);
    if (!bytes_by_cycle.exists(start) || !bytes_by_cycle.exists(stop) || stop <= start) return 0.0;
    return real'(bytes_by_cycle[stop] - bytes_by_cycle[start]) / real'(stop - start);
  endfunction

  task automatic wait_stream_done(int timeout);
    for (int i = 0; i < timeout && stream_segments_left() != 0; i++) @(posedge clk);
    if (stream_segments_left() != 0) fail($sformatf("stream not sent after %0d cycles", timeout));
  endtask

  // Steady state: from 200 cycles after the first beat to 20 cycles before the first engine
  // runs dry. An engine that is still streaming ends it at the current cycle, so that a slow
  // block still gets a figure.
  function automatic void steady_window(output longint start, output longint stop);
    start = first_beat_cycle + 200;
    stop = cycle;
    foreach (engine_idle_cycle[e])
      if (engine_idle_cycle[e] >= 0 && engine_idle_cycle[e] < stop) stop = engine_idle_cycle[e];
    stop -= 20;
  endfunction

  // WORKLOAD

  // Write responses come 256 cycles after the last W beat, as from a fabric whose answers
  // take hundreds of cycles. The rate requirement sets no bound on them.
  task automatic run_workload();
    connection_plan plans[$];
    longint start;
    longint stop;
    real rate;
    max_cycles = 20000;
    b_delay_fixed = 256;
    for (int conn = 0; conn < 4 * ENGINES; conn++) plans.push_back(jumbo_plan(conn, 4));
    record_rate = 1;
    send_plans(plans, '{8960});
    wait_stream_done(12000);
    record_rate = 0;

    steady_window(start, stop);
    rate = window_rate(start, stop);
    if (stop - start < 2000) fail($sformatf("steady-state window only %0d cycles", stop - start));
    info($sformatf("steady-state window cycles %0d to %0d", start, stop));
    $display("FIGURE window_start_ns %0.1f", start * period_ns);
    $display("FIGURE window_end_ns %0.1f", stop * period_ns);
    $display("FIGURE stream_bytes_per_cycle %0.2f", rate);
    if (rate < 63.7) fail($sformatf("workload stream rate %0.2f bytes per cycle, below 63.7", rate));
    print_rate("workload", 0, 0);

    wait_idle(3000, "workload");
    b_delay_fixed = -1;
    check_counters('1, 0);
  endtask

  // The workload with PDO 32. The data of every fourth PDU then starts at a lane start and
  // a page start, so that every fourth lane fills its host line exactly. The rate figure of
  // the interface names no PDO, so it must still reach 63.7 bytes a cycle.
  task automatic run_pdo32();
    connection_plan plans[$];
    longint start;
    longint stop;
    real rate;
    max_cycles = 20000;
    plans = {};
    for (int conn = 0; conn < 4 * ENGINES; conn++) begin
      connection_plan plan = new(conn);
      repeat (4) begin
        transfer_spec spec = new();
        spec.pdo = 32;
        plan.add_transfer(spec, hosts, random);
      end
      plans.push_back(plan);
    end
    record_rate = 1;
    send_plans(plans, '{8960});
    wait_stream_done(8000);
    record_rate = 0;
    steady_window(start, stop);
    rate = window_rate(start, stop);
    info($sformatf("PDO 32: %0.2f stream bytes per cycle over cycles %0d to %0d", rate, start, stop));
    if (stop - start < 1000) fail($sformatf("PDO 32 window only %0d cycles", stop - start));
    if (rate < 63.7) fail($sformatf("PDO 32 stream rate %0.2f bytes per cycle, below 63.7", rate));
    wait_idle(3000, "PDO 32");
    check_counters('1, 0);
  endtask

  // The workload with each 4 KiB PDU a transfer of eight 512-byte blocks, whose tuples go
  // to two metadata entries. Write responses come two cycles after the last W beat. The rate
  // figure leaves transfer size and entry counts free, so it must reach 63.7 bytes a cycle.
  task automatic run_metadata_pairs();
    connection_plan plans[$];
    longint start;
    longint stop;
    real rate;
    max_cycles = cycle + 20000;
    b_delay_fixed = 2;
    for (int conn = 0; conn < 4 * ENGINES; conn++) begin
      connection_plan plan = new(conn);
      repeat (4) begin
        transfer_spec spec = new();
        spec.block_size = 512;
        spec.blocks = 8;
        // The second entry holds one tuple, so that it reaches the cursor only one block
        // ahead of the next transfer's first tuple.
        spec.meta_tuples = '{7, 1};
        plan.add_transfer(spec, hosts, random);
      end
      plans.push_back(plan);
    end
    record_rate = 1;
    send_plans(plans, '{8960});
    wait_stream_done(12000);
    record_rate = 0;
    steady_window(start, stop);
    rate = window_rate(start, stop);
    info($sformatf("metadata pairs: %0.2f stream bytes per cycle over cycles %0d to %0d", rate, start, stop));
    if (stop - start < 2000) fail($sformatf("metadata pairs window only %0d cycles", stop - start));
    if (rate < 63.7) fail($sformatf("metadata pairs stream rate %0.2f bytes per cycle, below 63.7", rate));
    wait_idle(3000, "metadata pairs");
    b_delay_fixed = -1;
    check_counters('1, 0);
  endtask

  // Adds a transfer of spec to every plan in turn, count times over, and posts each
  // transfer's items as it is added, so that the source sends them in the order of need
  function automatic void add_in_order_of_need(connection_plan plans[$], transfer_spec spec, int count);
    for (int t = 0; t < count; t++) begin
      foreach (plans[p]) begin
        int data_before = plans[p].data_items.size();
        int meta_before = plans[p].meta_items.size();
        plans[p].add_transfer(spec, hosts, random);
        for (int i = data_before; i < plans[p].data_items.size(); i++)
          post_item(plans[p].data_items[i], plans[p].data_release[i]);
        for (int i = meta_before; i < plans[p].meta_items.size(); i++)
          post_item(plans[p].meta_items[i], plans[p].meta_release[i]);
      end
    end
  endfunction

  // The workload's traffic (8,960-byte segments of back-to-back PDUs of 4 KiB data, PDO 28,
  // both digests, four connections an engine, write responses 256 cycles after the last W
  // beat) with every PDU a transfer of spec, four a connection. The rate figure leaves
  // transfer size and entry counts free, so it must reach 63.7 bytes a cycle.
  task automatic rate_case(string name, transfer_spec spec);
    connection_plan plans[$];
    longint start;
    longint stop;
    real rate;
    max_cycles = cycle + 20000;
    b_delay_fixed = 256;
    source_window = 1024;
    for (int conn = 0; conn < 4 * ENGINES; conn++) begin
      connection_plan plan = new(conn);
      plans.push_back(plan);
    end
    add_in_order_of_need(plans, spec, 4);
    record_rate = 1;
    send_plans(plans, '{8960}, 0);
    wait_stream_done(12000);
    record_rate = 0;
    steady_window(start, stop);
    rate = window_rate(start, stop);
    info($sformatf("%s: %0.2f stream bytes per cycle over cycles %0d to %0d", name, rate, start, stop));
    if (stop - start < 2000) fail($sformatf("%s window only %0d cycles", name, stop - start));
    if (rate < 63.7) fail($sformatf("%s stream rate %0.2f bytes per cycle, below 63.7", name, rate));
    wait_idle(3000, name);
    b_delay_fixed = -1;
    source_window = 256;
    check_counters('1, 0);
  endtask

  // Eight 512-byte blocks a transfer, each tuple in a metadata entry of its own
  task automatic run_metadata_singles();
    transfer_spec spec = new();
    spec.block_size = 512;
    spec.blocks = 8;
    spec.meta_tuples = '{1, 1, 1, 1, 1, 1, 1, 1};
    rate_case("metadata singles", spec);
  endtask

  // A transfer's 4 KiB of data in page-aligned data entries of equal length
  task automatic data_entry_rate(int entries);
    transfer_spec spec = new();
    for (int i = 0; i < entries; i++) begin
      spec.entry_bytes.push_back(4096 / entries);
      spec.entry_offsets.push_back(0);
    end
    rate_case($sformatf("%0d data entries", entries), spec);
  endtask

  // Transfers of 32 KiB, eight 4 KiB PDUs into eight page-aligned 4 KiB entries, one a
  // connection. Half the connections of each engine put the eight tuples in one metadata
  // entry and half in two. Write responses come 256 cycles after the last W beat.
  task automatic run_long_transfers();
    connection_plan plans[$];
    longint start;
    longint stop;
    real rate;
    max_cycles = cycle + 20000;
    b_delay_fixed = 256;
    for (int conn = 0; conn < 4 * ENGINES; conn++) begin
      connection_plan plan = new(conn);
      transfer_spec spec = new();
      spec.blocks = 8;
      for (int i = 0; i < 8; i++) begin
        spec.pdu_bytes.push_back(4096);
        spec.entry_bytes.push_back(4096);
        spec.entry_offsets.push_back(0);
      end
      if (conn / ENGINES % 2) spec.meta_tuples = split(8, 2, 1);
      plan.add_transfer(spec, hosts, random);
      plans.push_back(plan);
    end
    record_rate = 1;
    send_plans(plans, '{8960});
    wait_stream_done(12000);
    record_rate = 0;
    steady_window(start, stop);
    rate = window_rate(start, stop);
    info($sformatf("32 KiB transfers: %0.2f stream bytes per cycle over cycles %0d to %0d", rate, start, stop));
    if (stop - start < 2000) fail($sformatf("32 KiB transfers window only %0d cycles", stop - start));
    if (rate < 63.7) fail($sformatf("32 KiB transfers stream rate %0.2f bytes per cycle, below 63.7", rate));
    wait_idle(3000, "32 KiB transfers");
    b_delay_fixed = -1;
    check_counters('1, 0);
  endtask

  // LATENCY

  task automatic run_latency();
    connection_plan plan = new(0);
    segment pieces[$];
    max_cycles = 3000;
    plan.add_simple_transfer(1, 512, 512, hosts, random, 64);
    post_plan(plan);
    wait_cycles(300);
    if (source_items_left() != 0) fail("latency descriptors not taken");
    first_beat_cycle = -1;
    first_w_cycle = -1;
    cut_segments(0, plan.payload, '{plan.payload.size()}, pieces);
    queue_segments(pieces);
    wait_idle(1000, "latency transfer");
    if (first_w_cycle < 0 || first_beat_cycle < 0) fail("latency: no beat or no W beat");
    else $display("FIGURE first_write_latency %0d", first_w_cycle - first_beat_cycle);
    check_counters(4'b0001, 0);
  endtask

  // IDLE

  task automatic read_every_register();
    logic [31:0] value;
    int status;
    expect_register(0, TOP_ID, BLOCK_ID, "ID");
    expect_register(0, TOP_ENGINES, ENGINES, "ENGINES");
    expect_register(0, TOP_STATUS, 1, "STATUS", 32'h1);
    expect_register(0, TOP_DROPPED_BEATS, 0, "DROPPED_BEATS");
    expect_register(0, TOP_DESCRIPTOR_DROPS, 0, "DESCRIPTOR_DROPS");
    expect_register(0, TOP_ERRORS, 0, "ERRORS", 32'h7);
    read_register(0, TOP_SCRATCH, value);
    ring_access(RING_READ, 0, TOP_REGISTERS, 0, status, value);
    if (status != STATUS_ADDRESS_ERROR) fail($sformatf("top offset %h: status %0d, expected address error", TOP_REGISTERS, status));
    for (int e = 0; e < ENGINES; e++) begin
      expect_register(1 + e, ENGINE_STATUS, 32'h01, "STATUS", 32'h7B);
      expect_register(1 + e, ENGINE_CONTROL, 0, "CONTROL", 32'h3);
      expect_register(1 + e, ENGINE_ERRORS, 0, "ERRORS", 32'h7F);
      for (int offset = ENGINE_PDUS; offset <= ENGINE_BLOCKS; offset++)
        expect_register(1 + e, offset, 0, $sformatf("counter %h", offset));
      read_register(1 + e, ENGINE_BIST_RESULT, value);
      ring_access(RING_READ, 1 + e, ENGINE_REGISTERS, 0, status, value);
      if (status != STATUS_ADDRESS_ERROR)
        fail($sformatf("engine %0d offset %h: status %0d, expected address error", e, ENGINE_REGISTERS, status));
    end
  endtask

  task automatic run_idle();
    connection_plan plans[$];
    longint start;
    max_cycles = 20000;
    for (int conn = 0; conn < 2 * ENGINES; conn++) plans.push_back(jumbo_plan(conn, 1));
    foreach (plans[i]) post_plan(plans[i]);
    wait_cycles(100);
    read_every_register();

    // link up, no PDUs
    start = cycle;
    $display("FIGURE window_start_ns %0.1f", start * period_ns);
    wait_cycles(2500);
    $display("FIGURE window_end_ns %0.1f", cycle * period_ns);
    if (stream_beats != 0 || w_beats[0] != 0 || w_beats[1] != 0) fail("traffic during the idle window");

    send_plans(plans, '{8960}, 0);
    wait_idle(3000, "idle run traffic");
    check_counters('1, 0);
  endtask

  // ONE ENGINE

  task automatic run_one_engine();
    connection_plan plans[$];
    longint start;
    longint stop;
    max_cycles = 40000;
    for (int i = 0; i < 4; i++) plans.push_back(jumbo_plan(ENGINES * i, 3));
    record_rate = 1;
    send_plans(plans, '{8960});
    wait_stream_done(8000);
    record_rate = 0;
    start = first_beat_cycle + 100;
    stop = engine_idle_cycle[0] - 20;
    $display("FIGURE window_start_ns %0.1f", start * period_ns);
    $display("FIGURE window_end_ns %0.1f", stop * period_ns);
    info($sformatf("one engine: %0.2f stream bytes per cycle", window_rate(start, stop)));
    wait_idle(2000, "one engine");

    // each engine alone at full rate, with short segments of random length
    for (int e = 0; e < ENGINES; e++) begin
      int cuts[$];
      plans = {};
      for (int i = 0; i < 4; i++) plans.push_back(jumbo_plan(ENGINES * (8 + i) + e, 1));
      repeat (200) cuts.push_back(random.range(1, 200));
      send_plans(plans, cuts);
      wait_idle(8000, $sformatf("engine %0d alone", e));

      // one connection in beats of 1 to 40 bytes, which the engine takes faster than whole beats
      cuts = {};
      repeat (300) cuts.push_back(random.range(1, 40));
      send_plans('{jumbo_plan(ENGINES * 12 + e, 1)}, cuts);
      wait_idle(8000, $sformatf("engine %0d in short beats", e));
    end
    check_counters('1, 1);
  endtask

  // SPLITS

  task automatic run_splits();
    connection_plan plans[$];
    connection_plan plan;
    transfer_spec spec;
    segment lists[$][$];
    segment pieces[$];
    segment merged[$];
    int cuts[$];
    longint beats_before;
    longint w_before;
    max_cycles = 60000;

    // engine 0, A-B-A: odd entries, blocks across pages and entries, 512-byte blocks
    plan = new(0);
    spec = new();
    spec.block_size = 512;
    spec.blocks = 8;
    spec.entry_bytes = '{1000, 24, 2000, 1072};
    spec.entry_offset = 12'hF10;
    spec.pdu_bytes = '{1500, 2596};
    spec.meta_tuples = '{3, 5};
    plan.add_transfer(spec, hosts, random);
    spec = new();
    spec.block_size = 4096;
    spec.blocks = 2;
    spec.entry_bytes = '{3000, 17, 5175};
    spec.entry_offset = 12'h123;
    spec.pdu_bytes = '{4096, 4096};
    spec.meta_tuples = '{1, 1};
    plan.add_transfer(spec, hosts, random);
    plans.push_back(plan);
    plan = new(4);
    spec = new();
    spec.block_size = 512;
    spec.blocks = 4;
    spec.entry_offset = 12'h7C1;
    spec.pdu_bytes = '{700, 1348};
    plan.add_transfer(spec, hosts, random);
    plan.add_simple_transfer(2, 4096, 3000, hosts, random, 12'hFF0);
    plans.push_back(plan);

    // engine 1, A-B-C-A
    for (int i = 0; i < 3; i++) begin
      plan = new(1 + ENGINES * i);
      repeat (2) begin
        spec = random_spec();
        plan.add_transfer(spec, hosts, random);
      end
      plans.push_back(plan);
    end

    // short random segments, taken in turn on engines 0 and 1
    foreach (plans[i]) begin
      pieces = {};
      cuts = {};
      repeat (200) cuts.push_back(random.range(1, 130));
      post_plan(plans[i]);
      cut_segments(plans[i].conn, plans[i].payload, cuts, pieces);
      lists.push_back(pieces);
    end
    for (int e = 0; e < 2; e++) begin
      segment engine_lists[$][$];
      merged = {};
      foreach (plans[i]) if (plans[i].conn % ENGINES == e) engine_lists.push_back(lists[i]);
      interleave(engine_lists, merged);
      queue_segments(merged);
    end

    // engine 2: a block over two PDUs, the second header cut between segments with
    // connection 6 in between
    plan = new(2);
    spec = new();
    spec.block_size = 4096;
    spec.pdu_bytes = '{2000, 2096};
    plan.add_transfer(spec, hosts, random);
    post_plan(plan);
    pieces = {};
    cut_segments(2, plan.payload, '{28 + 2000 + 4 + 10, 8960}, pieces);
    begin
      connection_plan other = new(6);
      segment other_pieces[$];
      other.add_simple_transfer(4, 512, 2048, hosts, random);
      post_plan(other);
      cut_segments(6, other.payload, '{1460}, other_pieces);
      queue_segments('{pieces[0], other_pieces[0], pieces[1]});
      other_pieces.delete(0);
      queue_segments(other_pieces);
    end

    // engine 3: an entry ends just before the beat with a PDU boundary, so its
    // successor is needed at once; the next context goes out mid-transfer
    plan = new(3);
    spec = new();
    spec.block_size = 512;
    spec.blocks = 8;
    spec.pdu_bytes = '{2048, 2048};
    spec.entry_bytes = '{2048 - 28, 4096 - 2020};
    plan.add_transfer(spec, hosts, random);
    spec = new();
    spec.context_release = 1000;
    plan.add_transfer(spec, hosts, random);
    send_plans('{plan}, '{8960});
    send_plans('{jumbo_plan(7, 2)}, '{8960});

    wait_idle(12000, "splits");

    // entries and contexts that arrive while their connection streams, one tuple an entry
    plans = {};
    for (int conn = 20; conn < 20 + ENGINES; conn++) begin
      plan = new(conn);
      repeat (2) begin
        spec = new();
        spec.block_size = 512;
        spec.blocks = 12;
        spec.entry_bytes = '{1024, 512, 1536, 512, 1024, 1536};
        spec.meta_tuples = '{1, 1, 2, 1, 1, 1, 1, 1, 1, 1, 1};
        spec.context_release = plan.payload.size() + 64;
        spec.entry_release = plan.payload.size() + 64;
        plan.add_transfer(spec, hosts, random);
      end
      plans.push_back(plan);
    end
    cuts = {};
    repeat (200) cuts.push_back(random.range(1, 120));
    send_plans(plans, cuts);
    wait_idle(12000, "late entries");

    // host lines whose next line number carries through every bit below 2^(60+e) or
    // 2^(56+e): a second run of a lane (new entry) and a first run crossing the boundary
    plans = {};
    for (int e = 0; e < ENGINES; e++) begin
      longint unsigned high = 64'd1 << (60 + e);
      longint unsigned low = 64'd1 << (56 + e);
      plan = new(24 + e);
      spec = new();
      spec.block_size = 512;
      spec.blocks = 2;
      spec.entry_bytes = '{40, 984};
      spec.entry_addresses = '{high - 256, high - 8};
      plan.add_transfer(spec, hosts, random);
      spec = new();
      spec.block_size = 512;
      spec.blocks = 2;
      spec.entry_addresses = '{low - 256};
      plan.add_transfer(spec, hosts, random);
      plans.push_back(plan);
    end
    send_plans(plans, '{8960});
    wait_idle(4000, "entries across address carries");

    // 1,460-byte segments on every engine
    plans = {};
    for (int conn = 8; conn < 8 + 2 * ENGINES; conn++) plans.push_back(jumbo_plan(conn, 2));
    beats_before = stream_beats;
    w_before = w_beats[0];
    send_plans(plans, '{1460});
    wait_idle(8000, "1460-byte segments");
    print_rate("1460-byte segments", beats_before, w_before);

    // one beat a connection, engines in turn
    plans = {};
    for (int conn = 16; conn < 16 + ENGINES; conn++) begin
      plan = new(conn);
      plan.add_simple_transfer(2, 512, 1024, hosts, random, 12'h1C);
      plans.push_back(plan);
    end
    beats_before = stream_beats;
    w_before = w_beats[0];
    send_plans(plans, '{64});
    wait_idle(4000, "engines alternating by beat");
    print_rate("engines alternating by beat", beats_before, w_before);

    // LANE CORNERS ON EVERY ENGINE
    for (int e = 0; e < ENGINES; e++) begin
      connection_plan other;
      segment other_pieces[$];
      longint unsigned base;
      pdu_fields_t skip = h2c_fields(0, 0);

      // a block resumed across a header cut with another connection between, then one
      // stopped mid-lane by a segment end and resumed by the next segment at once
      plan = new(32 + e);
      spec = new();
      spec.block_size = 4096;
      spec.pdu_bytes = '{2000, 2096};
      plan.add_transfer(spec, hosts, random);
      spec = new();
      spec.block_size = 512;
      spec.blocks = 4;
      spec.pdu_bytes = '{700, 1348};
      plan.add_transfer(spec, hosts, random);
      post_plan(plan);
      pieces = {};
      cut_segments(plan.conn, plan.payload, '{2032 + 10, 2128 - 10 + 28 + 307, 8960}, pieces);
      other = new(36 + e);
      other.add_simple_transfer(4, 512, 2048, hosts, random);
      post_plan(other);
      other_pieces = {};
      cut_segments(other.conn, other.payload, '{1460}, other_pieces);
      queue_segments('{pieces[0], other_pieces[0]});
      pieces.delete(0);
      other_pieces.delete(0);
      queue_segments(pieces);
      queue_segments(other_pieces);

      // Contiguous data entries, each ending at the last byte of a lane and inside a host
      // line. The next entry's first lane must start a new beat, never join the line.
      plan = new(40 + e);
      spec = new();
      spec.block_size = 512;
      spec.blocks = 8;
      spec.entry_bytes = '{100, 208, 704, 3084};
      base = hosts.data(4096, 17 * e);
      spec.entry_addresses = '{base, base + 100, base + 308, base + 1012};
      plan.add_transfer(spec, hosts, random);
      send_plans('{plan}, '{8960});

      // PLEN 0x10004, so that its low bits borrow from bit 16 once a lane's bytes are taken
      // off. PLEN byte 7 lies in the lane after byte 6: the first header's by a segment
      // end, the second's by a start at lane byte 9 behind a 25-byte PDU of another type.
      plan = new(44 + e);
      spec = new();
      spec.blocks = 16;
      spec.pdu_bytes = '{65508, 28};
      plan.add_transfer(spec, hosts, random);
      cuts = '{7};
      repeat (7) cuts.push_back(8960);
      cuts.push_back(plan.payload.size() - 7 - 7 * 8960);
      cuts.push_back(8960);
      skip.pdu_type = 8'h04;
      skip.header_digest = 0;
      plan.add_bytes(build_pdu(skip, random.bytes(1)));
      plan.add_transfer(spec, hosts, random);
      send_plans('{plan}, cuts);

      // PDUs without a data digest whose data ends at lane byte 1, 2 and 3, so that the next
      // header's DATAO bytes 0 to 2, 0 and 1, or 0 share the lane. The expected offset
      // carries into bit 16, into bit 8, and not at all.
      plan = new(48 + e);
      spec = new();
      spec.blocks = 17;
      spec.pdu_bytes = '{65536, 256, 1040, 2800};
      spec.pdu_pdos = '{33, 33, 33, 28};
      spec.pdu_data_digests = '{0, 0, 0, 1};
      plan.add_transfer(spec, hosts, random);
      send_plans('{plan}, '{8960});
    end
    wait_idle(20000, "lane corners");
    run_resume_cases();

    check_counters('1, 1);
  endtask

  // HEADER CHECKS AT EVERY LANE POSITION

  localparam int FIELD_CASES = 160;     // ten checked header bytes at sixteen header starts
  localparam int LENGTH_CASES = 18;
  localparam int TAIL_CASES = 2 * LENGTH_CASES;

  // Other-type PDU of 24 to 39 bytes, so that the bytes after it start at lane byte start
  function automatic void add_lane_shift(connection_plan plan, int start);
    pdu_fields_t fields = h2c_fields(0, 0);
    fields.pdu_type = 8'h04;
    fields.header_digest = 0;
    plan.add_bytes(build_pdu(fields, random.bytes((start + 8) % 16)));
  endfunction

  // Below FIELD_CASES: a good PDU of 16 data bytes, then a PDU that differs in one checked
  // header byte (TTAG 0 to 1, DATAO 0 to 3, DATAL 0 to 3), both headers starting at lane
  // byte number % 16. From FIELD_CASES on: PLEN 16 to 23 for another type and for
  // H2CData, then HLEN 20 and PLEN 2^20. The TAIL_CASES after them repeat the length cases
  // behind a good PDU of 16 data bytes that ends where the failing header starts, first
  // with a data digest and then without one.
  function automatic connection_plan header_case(int conn, int number);
    connection_plan plan = new(conn);
    pdu_fields_t fields;
    int ttag = plan.next_ttag;
    int length_case = (number - FIELD_CASES) % LENGTH_CASES;
    int tail = (number - FIELD_CASES) / LENGTH_CASES;
    int start = (5 * length_case + 3) % 16;
    plan.add_context(ttag, random.range(0, 16'hFFFF), random.next(), 0);
    plan.add_data_entry(hosts.data(512), 512, 1);
    plan.add_meta_entry(hosts.meta(8), 8, 1);
    if (number < FIELD_CASES) begin
      int field = number / 16;
      add_lane_shift(plan, number % 16);
      plan.add_bytes(build_h2c(ttag, 0, random.bytes(16)));
      fields = h2c_fields(ttag, 16);
      if (field < 2) fields.ttag ^= 1 << (8 * field + 1);
      else if (field < 6) fields.datao ^= 1 << (8 * (field - 2) + 2);
      else fields.datal = 16 ^ (1 << (8 * (field - 6) + 2));
      plan.add_bytes(build_pdu(fields, random.bytes(16)));
    end else begin
      if (tail == 0) begin
        add_lane_shift(plan, start);
      end else begin
        // the good PDU is 48 bytes long with its data digest and 44 without
        add_lane_shift(plan, tail == 1 ? start : (start + 4) % 16);
        plan.add_bytes(build_h2c(ttag, 0, random.bytes(16), 28, 1, tail == 1));
      end
      fields = h2c_fields(ttag, tail ? 16 : 0, 28, length_case % 2);
      if (length_case < 8 || length_case == 16) fields.pdu_type = 8'h04;
      fields.plen = 16 + length_case % 8;
      if (length_case == 16) begin
        fields.hlen = 20;
        fields.plen = 48;
      end
      if (length_case == 17) fields.plen = 1 << 20;
      plan.add_bytes(build_pdu(fields, random.bytes(16)));
    end
    return plan;
  endfunction

  // Cases first to last - 1 on every engine, 32 at a time (+sweep_batch=N, up to 96), on
  // connections of index 32 to 127. Every connection must turn fatal, and the batch is
  // cleared once it has streamed.
  task automatic run_header_cases(int first, int last);
    int batch = 32;
    void'($value$plusargs("sweep_batch=%d", batch));
    if (batch < 1 || batch > 96) begin
      fail($sformatf("sweep_batch %0d outside 1 to 96", batch));
      batch = 32;
    end
    while (first < last) begin
      connection_plan plans[$];
      int count = last - first;
      if (count > batch) count = batch;
      for (int i = 0; i < count; i++)
        for (int e = 0; e < ENGINES; e++)
          plans.push_back(header_case(e + ENGINES * (32 + (first + i) % 96), first + i));
      send_plans(plans, '{8960});
      wait_idle(4000 * ((count + 31) / 32), $sformatf("header cases %0d to %0d", first, first + count - 1));
      foreach (plans[i]) begin
        if (!model.connection_fatal(plans[i].conn))
          fail($sformatf("header case %0d on connection %0d not fatal", first + i / ENGINES, plans[i].conn));
        post_clear(plans[i].conn);
      end
      wait_idle(4000 * ((count + 31) / 32), $sformatf("clears after header cases %0d to %0d", first, first + count - 1));
      first += count;
    end
  endtask

  // SPLIT DIGESTS AND OFFSETS AFTER A DATA END

  // On every engine, digests whose wrong byte 0 lies ahead of a segment end after digest
  // byte 1, with another connection's segment between: a header digest on connection
  // 32 + e, the data digest of a transfer's last PDU on connection 36 + e. Then a PDU
  // without a data digest whose data ends at lane byte 2, with the next header's DATAO
  // bytes 0 and 1 in that lane: byte 1 wrong where the expected offset carries into bit 8
  // (connection 44 + e), byte 0 wrong (connection 48 + e).
  function automatic void add_split_cases(ref connection_plan plans[$], ref int fatal_conns[$]);
    connection_plan plan;
    transfer_spec spec;
    for (int e = 0; e < ENGINES; e++) begin
      connection_plan between = new(40 + e);
      segment header_pieces[$];
      segment data_pieces[$];
      segment between_pieces[$];
      between.add_simple_transfer(2, 512, 512, hosts, random);
      post_plan(between);
      cut_segments(between.conn, between.payload, '{544}, between_pieces);

      plan = new(32 + e);
      plan.add_simple_transfer(1, 4096, 4096, hosts, random);
      plan.payload[24] ^= 8'h01;
      post_plan(plan);
      cut_segments(plan.conn, plan.payload, '{26, 8960}, header_pieces);
      fatal_conns.push_back(plan.conn);

      plan = new(36 + e);
      plan.add_simple_transfer(1, 512, 512, hosts, random);
      plan.payload[540] ^= 8'h01;
      post_plan(plan);
      cut_segments(plan.conn, plan.payload, '{542, 8960}, data_pieces);

      queue_segments('{header_pieces[0], between_pieces[0], header_pieces[1], data_pieces[0], between_pieces[1],
                       data_pieces[1]});

      for (int wrong = 0; wrong < 2; wrong++) begin
        spec = new();
        spec.block_size = 512;
        spec.pdu_bytes = '{256, 256};
        spec.pdu_pdos = '{34, 28};
        spec.pdu_data_digests = '{0, 1};
        spec.pdu_dataos = '{0, wrong ? 32'h101 : 32'h000};
        plan = new(44 + 4 * wrong + e);
        plan.add_transfer(spec, hosts, random);
        plans.push_back(plan);
        fatal_conns.push_back(plan.conn);
      end
    end
  endfunction

  // ERRORS

  task automatic run_errors();
    connection_plan plans[$];
    connection_plan plan;
    pdu_fields_t fields;
    int fatal_conns[$] = '{0, 4, 8, 12, 1, 9, 2, 6};
    byte_queue_t data;
    bit crowded = $test$plusargs("crowded_splits");   // the split cases beside the full-rate traffic
    max_cycles = 60000;

    // malformed descriptors, before any credited item
    post_direct(entry_descriptor(5, 3, 64'h1000, 64, 0), 0);
    post_direct(entry_descriptor(KIND_DATA_ENTRY, CONNECTIONS + 88, 64'h1000, 64, 1), 0);
    post_direct(entry_descriptor(KIND_DATA_ENTRY, 3, 64'h1000, 8, 1), 1);
    post_direct(entry_descriptor(KIND_META_ENTRY, 7, 64'h2004, 8, 1), 1);
    post_direct(entry_descriptor(KIND_META_ENTRY, 11, 64'h2000, 12, 1), 1);
    post_direct(entry_descriptor(KIND_DATA_ENTRY, 15, 64'h1000, (1 << 20) + 16, 1), 1);
    wait_cycles(40);

    // an item without a credit, while no credit can come back
    plan = new(10);
    plan.add_simple_transfer(1, 4096, 4096, hosts, random);
    credit_ready_percent = 0;
    wait_cycles(2);
    post_direct(plan.data_items[0], 1);
    post_direct(context_descriptor(10, 16'h7777, 0, 0, 1), 0);
    wait_cycles(30);
    credit_ready_percent = 100;
    plan.data_items.delete(0);
    plan.data_release.delete(0);
    plans.push_back(plan);

    // full-rate connections on every engine
    for (int conn = 16; conn < 32; conn++) begin
      plan = new(conn);
      if (conn < 16 + ENGINES) add_skipped_pdus(plan);
      repeat (3) plan.add_simple_transfer(1, 4096, 4096, hosts, random);
      plans.push_back(plan);
    end
    plans.push_back(jumbo_plan(3, 2));
    plans.push_back(jumbo_plan(7, 2));
    plans.push_back(jumbo_plan(11, 2));
    plans.push_back(jumbo_plan(15, 2));

    // header checks
    foreach (fatal_conns[i]) begin
      int conn = fatal_conns[i];
      plan = new(conn);
      plan.add_simple_transfer(2, 4096, 4096, hosts, random);
      plans.push_back(plan);
      fields = h2c_fields(plan.next_ttag - 16'h0040, 0);
      data = random.bytes(4096);
      plan.payload = {};
      case (conn)
        0: fields.plen = 0;
        4: fields.plen = 8;
        8: fields.plen = 23;
        12: fields.pdo = 16;
        1: fields.datal = 4000;
        9: fields.bad_header_digest = 1;
        2: begin
          plan.add_bytes(build_pdu(fields, data));
          fields.ttag = fields.ttag + 16'h0040;
          data = random.bytes(4096);
        end
        6: begin
          plan.add_bytes(build_pdu(fields, data));
          fields.datao = 8192;
          data = random.bytes(4096);
        end
      endcase
      plan.add_bytes(build_pdu(fields, data));
      fields = h2c_fields(fields.ttag, 4096);
      plan.add_bytes(build_pdu(fields, random.bytes(4096)));
    end

    // another type, skipped with its header digest unchecked, then a good transfer
    plan = new(5);
    fields = h2c_fields(0, 0);
    fields.pdu_type = 8'h7F;
    fields.hlen = 32;
    fields.bad_header_digest = 1;
    plan.add_bytes(build_pdu(fields, random.bytes(300)));
    plan.add_simple_transfer(1, 4096, 4096, hosts, random);
    plans.push_back(plan);

    // data digest error ends the transfer with an error event; the next is good
    plan = new(13);
    begin
      transfer_spec spec = new();
      spec.block_size = 512;
      spec.blocks = 4;
      spec.bad_last_data_digest = 1;
      plan.add_transfer(spec, hosts, random);
    end
    plan.add_simple_transfer(1, 4096, 4096, hosts, random);
    plans.push_back(plan);

    if (crowded) add_split_cases(plans, fatal_conns);
    send_plans(plans, '{8960});
    wait_idle(20000, "error traffic");
    check_counters('1, 1);

    if (!crowded) begin
      plans = {};
      add_split_cases(plans, fatal_conns);
      send_plans(plans, '{8960});
      wait_idle(4000, "split digests and offsets after a data end");
      check_counters('1, 1);
    end

    // clear every fatal connection and use it again
    foreach (fatal_conns[i]) begin
      if (!model.connection_fatal(fatal_conns[i])) fail($sformatf("connection %0d should be fatal", fatal_conns[i]));
      post_clear(fatal_conns[i]);
    end
    wait_idle(2000, "connection clears");
    plans = {};
    foreach (fatal_conns[i]) plans.push_back(jumbo_plan(fatal_conns[i], 1));
    send_plans(plans, '{8960});
    wait_idle(6000, "traffic after clears");
    foreach (fatal_conns[i])
      if (model.connection_fatal(fatal_conns[i])) fail($sformatf("connection %0d still fatal", fatal_conns[i]));
    check_counters('1, 1);

    // The length cases run only with +length_cases, and behind a good PDU only with
    // +tail_cases (see tb/README.rst).
    run_header_cases(0, FIELD_CASES);
    if ($test$plusargs("length_cases")) run_header_cases(FIELD_CASES, FIELD_CASES + LENGTH_CASES);
    if ($test$plusargs("tail_cases"))
      run_header_cases(FIELD_CASES + LENGTH_CASES, FIELD_CASES + LENGTH_CASES + TAIL_CASES);
    check_counters('1, 1);

    // error bits clear by writing ones
    for (int e = 0; e < ENGINES; e++) begin
      write_register(1 + e, ENGINE_ERRORS, 32'h7F);
      model.engine_error_bits[e] = '0;
      bench_error_bits[e] = '0;
      expect_register(1 + e, ENGINE_ERRORS, 0, "ERRORS after clearing", 32'h7F);
    end
    write_register(0, TOP_ERRORS, 32'h7);
    model.top_error_bits = '0;
    expect_register(0, TOP_ERRORS, 0, "ERRORS after clearing", 32'h7);

    pdo255_cases();
  endtask

  // PDO 255 WITH A DATA DIGEST

  // One 512-byte block in a PDU of 495 data bytes with a data digest, then a PDU of 17 data
  // bytes at PDO 255. With lead_pdo 30 the first PDU is 529 bytes long, so the second starts
  // at lane byte 1 and its data at a lane start. With lead_pdo 34 its data starts at lane
  // byte 4.
  function automatic connection_plan pdo255_plan(int conn, bit header_digest, int lead_pdo, bit bad_digest);
    connection_plan plan = new(conn);
    transfer_spec spec = new();
    spec.block_size = 512;
    spec.pdu_bytes = '{495, 17};
    spec.pdu_pdos = '{lead_pdo, 255};
    spec.header_digest = header_digest;
    spec.bad_last_data_digest = bad_digest;
    plan.add_transfer(spec, hosts, random);
    return plan;
  endfunction

  // The connection's payload cut after cut_at bytes, with a segment of another connection
  // of the engine between
  task automatic send_cut_with_between(connection_plan plan, int cut_at, int between_conn);
    connection_plan between = new(between_conn);
    segment pieces[$];
    segment between_pieces[$];
    between.add_simple_transfer(1, 512, 512, hosts, random);
    post_plan(plan);
    post_plan(between);
    cut_segments(plan.conn, plan.payload, '{cut_at, 8960}, pieces);
    cut_segments(between.conn, between.payload, '{8960}, between_pieces);
    queue_segments('{pieces[0], between_pieces[0], pieces[1]});
  endtask

  task automatic pdo255_cases();
    // whole on engines 0 and 1, cut in the pad (engine 2) and in the data (engine 3)
    send_plans('{pdo255_plan(56, 0, 30, 0), pdo255_plan(57, 1, 30, 0)}, '{8960});
    send_cut_with_between(pdo255_plan(58, 1, 30, 0), 529 + 95, 62);
    send_cut_with_between(pdo255_plan(59, 0, 34, 0), 533 + 255 + 12, 63);
    wait_idle(4000, "PDO 255 with a data digest");
    check_counters('1, 1);

    // a wrong data digest still counts
    send_plans('{pdo255_plan(64, 1, 30, 1)}, '{8960});
    wait_idle(3000, "PDO 255 with a wrong data digest");
    check_counters('1, 1);
  endtask

  // RESETS

  task automatic reset_and_reopen(bit both);
    settle_core_reset();
    wait (rst_n);
    model_live = 1;
    if (both) begin
      #(ring_period_ns * 4);
      ring_live = 1;
    end
    stream_enable = 1;
    desc_enable = 1;
  endtask

  task automatic check_first_cycle_access();
    wait_ready();
    wait_cycles(4);
    if (first_accept_cycle[1] != first_ready_cycle[2])
      fail($sformatf("descriptor offered in the sweep accepted in cycle %0d, desc_ready rose in %0d",
                     first_accept_cycle[1], first_ready_cycle[2]));
    if (first_accept_cycle[0] != first_ready_cycle[1] && first_accept_cycle[0] != first_ready_cycle[0])
      fail($sformatf("first stream beat accepted in cycle %0d, engines ready in %0d",
                     first_accept_cycle[0], first_ready_cycle[1]));
  endtask

  // rst_n at a given ring cycle of a ring write of CONTROL.hold; the write must take
  // effect at most once, and the reset clears it
  task automatic reset_during_ring_write(int delay, int engine);
    int status = -2;
    logic [31:0] echo;
    fork
      ring_access(RING_WRITE, 1 + engine, ENGINE_CONTROL, 32'h1, status, echo, 200);
      begin
        @(posedge ring_clk);
        repeat (delay) @(posedge ring_clk);
        #(2.0);
        core_reset(4 * ring_period_ns);
      end
    join
    if (status != STATUS_OK && status != STATUS_NOT_READY)
      fail($sformatf("ring write with rst_n %0d ring cycles in: status %0d", delay, status));
    reset_and_reopen(0);
    wait_ready();
  endtask

  task automatic run_resets();
    connection_plan plans[$];
    connection_plan plan;
    logic [31:0] value;
    int status;
    int duration;
    longint start;
    max_cycles = 60000;

    // rst_n alone in mid-traffic
    for (int conn = 0; conn < 4 * ENGINES; conn++) plans.push_back(jumbo_plan(conn, 2));
    send_plans(plans, '{8960});
    wait_cycles(700);
    core_reset(4 * ring_period_ns);
    reset_and_reopen(0);

    // every connection, offered from the sweep on
    plans = {};
    for (int conn = 0; conn < CONNECTIONS; conn++) begin
      plan = new(conn);
      plan.add_simple_transfer(1, 512, 512, hosts, random, 64 * random.range(0, 63));
      plans.push_back(plan);
    end
    send_plans(plans, '{8960});
    check_first_cycle_access();
    wait_idle(15000, "traffic on every connection after rst_n");
    check_counters('1, 0);

    // ring_rst_n alone in mid-traffic: traffic and memory undisturbed
    plans = {};
    for (int conn = 32; conn < 32 + 4 * ENGINES; conn++) plans.push_back(jumbo_plan(conn, 1));
    send_plans(plans, '{8960});
    wait_cycles(300);
    ring_live = 0;
    ring_rst_n = 0;
    #(4 * ring_period_ns);
    ring_rst_n = 1;
    for (int i = 0; i < 6; i++) begin
      int tag = ring_tag;
      ring_tag = (ring_tag + 1) % 16;
      ring_open[tag] = 1;
      ring_answered[tag] = 0;
      @(posedge ring_clk);
      #(1.0);
      ring_in_valid = 1;
      ring_in_data = ring_packet(STATION, RING_READ, 0, tag, 0, TOP_ID, 0);
    end
    @(posedge ring_clk);
    #(1.0);
    ring_in_valid = 0;
    repeat (60) @(posedge ring_clk);
    for (int i = 0; i < 6; i++) begin
      int tag = (ring_tag + 10 + i) % 16;
      if (i >= 3 && !ring_answered[tag]) fail($sformatf("request %0d ring cycles after ring_rst_n not answered", i));
      if (ring_answered[tag] && ring_response[tag][53:52] == STATUS_OK && ring_response[tag][31:0] != BLOCK_ID)
        fail("ID read after ring_rst_n gave a wrong value");
      ring_open[tag] = 0;
    end
    ring_live = 1;
    expect_register(0, TOP_ID, BLOCK_ID, "ID after ring_rst_n");
    wait_idle(6000, "traffic across ring_rst_n");

    // both together in mid-traffic, then an access on each port at once
    plans = {};
    for (int conn = 48; conn < 48 + 4 * ENGINES; conn++) plans.push_back(jumbo_plan(conn, 1));
    send_plans(plans, '{8960});
    wait_cycles(400);
    core_reset(4 * ring_period_ns, 1);
    reset_and_reopen(1);
    plans = {};
    for (int conn = 64; conn < 64 + ENGINES; conn++) plans.push_back(jumbo_plan(conn, 1));
    send_plans(plans, '{8960});
    check_first_cycle_access();
    expect_register(0, TOP_ID, BLOCK_ID, "ID after both resets");
    wait_idle(4000, "traffic after both resets");

    // ring requests during rst_n are answered not ready
    fork
      core_reset(30 * ring_period_ns, 0, 1);
      begin
        #(8 * ring_period_ns);
        ring_access(RING_READ, 0, TOP_ID, 0, status, value);
        if (status != STATUS_NOT_READY) fail($sformatf("ring read during rst_n: status %0d", status));
      end
    join
    reset_and_reopen(0);
    wait_ready();

    // rst_n in each ring cycle of a ring transfer
    start = ring_cycle;
    write_register(0, TOP_SCRATCH, 32'h5A5A_0001);
    duration = ring_cycle - start;
    info($sformatf("a ring write takes %0d ring cycles", duration));
    if (duration > 16) duration = 16;
    for (int delay = 0; delay <= duration; delay++) begin
      reset_during_ring_write(delay, delay % ENGINES);
      if (delay % 2 == 0) read_register(0, TOP_ID, value);
    end

    // after an odd and an even number of ring transfers
    read_register(0, TOP_ID, value);
    core_reset(4 * ring_period_ns);
    reset_and_reopen(0);
    wait_ready();
    expect_register(0, TOP_ID, BLOCK_ID, "ID after an odd transfer count");
    expect_register(0, TOP_ID, BLOCK_ID, "ID");
    core_reset(4 * ring_period_ns);
    reset_and_reopen(0);
    wait_ready();
    expect_register(0, TOP_ID, BLOCK_ID, "ID after an even transfer count");
    for (int e = 0; e < ENGINES; e++) expect_register(1 + e, ENGINE_STATUS, 32'h01, "STATUS", 32'h03);

    plans = {};
    for (int conn = 100; conn < 100 + ENGINES; conn++) plans.push_back(jumbo_plan(conn, 1));
    send_plans(plans, '{8960});
    wait_idle(4000, "traffic after the ring sweep");
    check_counters('1, 1);
  endtask

  // RING AND MEMORY BIST

  task automatic run_ring_bist();
    connection_plan plans[$];
    connection_plan plan;
    logic [31:0] value;
    int status;
    int polls;
    int forwarded;
    max_cycles = 80000;

    // packets for other stations, responses and reserved types pass unchanged
    forwarded = ring_forwarded;
    @(posedge ring_clk);
    #(1.0);
    ring_in_valid = 1;
    ring_in_data = ring_packet(8'h05, RING_READ, 0, 3, 0, 0, 32'h1111_2222);
    @(posedge ring_clk);
    #(1.0);
    ring_in_data = ring_packet(STATION, RING_RESPONSE, 0, 4, 1, 2, 32'h3333_4444);
    @(posedge ring_clk);
    #(1.0);
    ring_in_data = ring_packet(STATION, 3, 0, 5, 0, 6, 32'h5555_6666);
    @(posedge ring_clk);
    #(1.0);
    ring_in_data = ring_packet(8'hFF, RING_WRITE, 0, 6, 2, 1, 32'h7777_8888);
    @(posedge ring_clk);
    #(1.0);
    ring_in_valid = 0;
    repeat (3) @(posedge ring_clk);
    if (ring_forwarded - forwarded != 4) fail($sformatf("%0d of 4 packets forwarded", ring_forwarded - forwarded));

    // registers
    expect_register(0, TOP_ID, BLOCK_ID, "ID");
    expect_register(0, TOP_ENGINES, ENGINES, "ENGINES");
    write_register(0, TOP_SCRATCH, 32'hA5A5_5A5A);
    expect_register(0, TOP_SCRATCH, 32'hA5A5_5A5A, "SCRATCH");
    write_register(0, TOP_SCRATCH, 32'h0123_4567);
    expect_register(0, TOP_SCRATCH, 32'h0123_4567, "SCRATCH");
    ring_access(RING_WRITE, 0, 8'h40, 32'h1, status, value);
    if (status != STATUS_ADDRESS_ERROR) fail($sformatf("write to top offset 40: status %0d", status));
    ring_access(RING_READ, 2, 8'hFF, 0, status, value);
    if (status != STATUS_ADDRESS_ERROR) fail($sformatf("read of engine 1 offset FF: status %0d", status));
    ring_burst(120);

    // hold an engine
    write_register(3, ENGINE_CONTROL, 32'h1);
    engines_held[2] = 1;
    expect_register(3, ENGINE_CONTROL, 32'h1, "CONTROL", 32'h3);
    expect_register(3, ENGINE_STATUS, 32'h06, "STATUS held and drained", 32'h07);
    engines_held[2] = 0;
    write_register(3, ENGINE_CONTROL, 32'h0);
    expect_register(3, ENGINE_STATUS, 32'h01, "STATUS", 32'h03);

    drained_cases();
    fatal_drained_cases();

    // traffic on engines 0 to 2
    for (int conn = 0; conn < 4 * ENGINES; conn++)
      if (conn % ENGINES != 3) plans.push_back(jumbo_plan(conn, 3));
    send_plans(plans, '{8960});
    wait_cycles(300);

    // a start without hold is refused in mid-traffic
    write_register(2, ENGINE_CONTROL, 32'h2);
    bench_error_bits[1][4] = 1;
    expect_register(2, ENGINE_ERRORS, 32'h10, "ERRORS after a refused start", 32'h10);
    expect_register(2, ENGINE_STATUS, 32'h01, "STATUS after a refused start", 32'h79);

    // BIST on engine 3
    write_register(4, ENGINE_CONTROL, 32'h1);
    engines_held[3] = 1;
    polls = 0;
    do begin
      read_register(4, ENGINE_STATUS, value);
      polls++;
    end while (!value[STATUS_DRAINED] && polls < 50);
    if (!value[STATUS_DRAINED]) fail("engine 3 never drained");
    write_register(4, ENGINE_CONTROL, 32'h3);
    engines_locked[3] = 1;
    model.engine_locked[3] = 1;
    read_register(4, ENGINE_STATUS, value);
    if (!value[STATUS_LOCKED] || !(value[STATUS_BIST_RUNNING] || value[STATUS_BIST_DONE]))
      fail($sformatf("engine 3 STATUS %h after BIST start", value));
    expect_register(4, ENGINE_CONTROL, 32'h1, "CONTROL reads start as 0", 32'h3);

    // descriptors for the engine under test are dropped without credit
    post_direct(context_descriptor(3, 16'h0303, 0, 0, 1), 1);
    post_direct(entry_descriptor(KIND_DATA_ENTRY, 7, 64'h0000_0300_0000_0000, 4096, 1), 1);
    post_direct(entry_descriptor(KIND_META_ENTRY, 11, 64'h0000_0300_0001_0000, 8, 1), 1);

    polls = 0;
    do begin
      repeat (20) @(posedge ring_clk);
      read_register(4, ENGINE_STATUS, value);
      polls++;
    end while (!value[STATUS_BIST_DONE] && polls < 400);
    info($sformatf("engine 3 BIST status %h after %0d polls", value, polls));
    if (!value[STATUS_BIST_DONE] || !value[STATUS_BIST_PASSED] || !value[STATUS_LOCKED] || value[STATUS_READY])
      fail($sformatf("engine 3 STATUS %h after BIST", value));
    expect_register(4, ENGINE_BIST_RESULT, 0, "BIST_RESULT");
    wait_idle(20000, "traffic beside BIST");
    check_counters(4'b0111, 1);
    expect_register(0, TOP_DESCRIPTOR_DROPS, 3, "DESCRIPTOR_DROPS");
    expect_register(0, TOP_ERRORS, 32'h4, "ERRORS", 32'h7);
    expect_register(4, ENGINE_ERRORS, 32'h0, "ERRORS", 32'h40);

    // BIST on the other engines at once, after their traffic
    for (int e = 0; e < 3; e++) begin
      write_register(1 + e, ENGINE_CONTROL, 32'h1);
      engines_held[e] = 1;
    end
    for (int e = 0; e < 3; e++) begin
      polls = 0;
      do begin
        read_register(1 + e, ENGINE_STATUS, value);
        polls++;
      end while (!value[STATUS_DRAINED] && polls < 50);
      if (value[STATUS_READY] || !value[STATUS_HELD] || !value[STATUS_DRAINED])
        fail($sformatf("engine %0d STATUS %h when held after its traffic", e, value));
    end
    for (int e = 0; e < 3; e++) begin
      write_register(1 + e, ENGINE_CONTROL, 32'h3);
      engines_locked[e] = 1;
      model.engine_locked[e] = 1;
    end
    for (int e = 0; e < 3; e++) begin
      polls = 0;
      do begin
        repeat (20) @(posedge ring_clk);
        read_register(1 + e, ENGINE_STATUS, value);
        polls++;
      end while (!value[STATUS_BIST_DONE] && polls < 400);
      if (!value[STATUS_BIST_DONE] || !value[STATUS_BIST_PASSED] || !value[STATUS_LOCKED] || value[STATUS_READY])
        fail($sformatf("engine %0d STATUS %h after BIST", e, value));
      expect_register(1 + e, ENGINE_BIST_RESULT, 0, "BIST_RESULT");
      expect_register(1 + e, ENGINE_ERRORS, model.engine_error_bits[e] | bench_error_bits[e], "ERRORS after BIST",
                      32'h7F);
    end

    // rst_n ends the lock
    core_reset(4 * ring_period_ns);
    reset_and_reopen(0);
    wait_ready();
    plans = {};
    for (int conn = 3; conn < 3 + 2 * ENGINES; conn++) plans.push_back(jumbo_plan(conn, 1));
    send_plans(plans, '{8960});
    wait_idle(4000, "every engine after rst_n");
    check_counters('1, 1);
  endtask

  // DRAINED WITH ITEMS HELD

  // Items data_skip and meta_skip onwards of a plan's lists
  function automatic void post_rest(connection_plan plan, int data_skip, int meta_skip);
    for (int i = data_skip; i < plan.data_items.size(); i++) post_item(plan.data_items[i], plan.data_release[i]);
    for (int i = meta_skip; i < plan.meta_items.size(); i++) post_item(plan.meta_items[i], plan.meta_release[i]);
  endfunction

  // One idle connection an engine posts part of a 4 KiB transfer and sends no beat:
  // only the context (connection 17, engine 1), only the metadata entry (18, engine 2), the
  // context and the data entry (19, engine 3), only the context and then its clear (20,
  // engine 0). STATUS.drained must read 0 some 500 cycles later, and 1 once the items have
  // been used by the rest of the transfer or dropped by the clear.
  task automatic drained_cases();
    connection_plan plans[$];
    logic [31:0] value;
    int polls;
    for (int conn = 17; conn <= 20; conn++) plans.push_back(jumbo_plan(conn, 1));
    post_item(plans[0].data_items[0]);
    post_item(plans[1].meta_items[0]);
    post_item(plans[2].data_items[0]);
    post_item(plans[2].data_items[1]);
    post_item(plans[3].data_items[0]);
    for (int i = 0; i < 2000 && source_items_left() != 0; i++) @(posedge clk);
    if (source_items_left() != 0) fail("items of the drained cases not sent");
    wait_cycles(500);
    foreach (plans[i]) begin
      int engine = plans[i].conn % ENGINES;
      read_register(1 + engine, ENGINE_STATUS, value);
      if (value[2:0] != 3'b001)
        fail($sformatf("engine %0d STATUS %h with items of connection %0d held, expected ready and not drained",
                       engine, value, plans[i].conn));
    end

    post_rest(plans[0], 1, 0);
    post_rest(plans[1], 0, 1);
    post_rest(plans[2], 2, 0);
    send_plans(plans[0:2], '{8960}, 0);
    post_clear(20);
    wait_idle(6000, "transfers of the drained cases");
    foreach (plans[i]) begin
      int engine = plans[i].conn % ENGINES;
      polls = 0;
      do begin
        read_register(1 + engine, ENGINE_STATUS, value);
        polls++;
      end while (!value[STATUS_DRAINED] && polls < 10);
      if (value[2:0] != 3'b101)
        fail($sformatf("engine %0d STATUS %h once connection %0d has no items left, expected ready and drained",
                       engine, value, plans[i].conn));
    end
  endtask

  // LATE ENTRIES OF A FATAL CONNECTION

  // A connection fresh from rst_n or a clear gets its context (512-byte blocks) and then one
  // H2CData PDU with DATAO 8 where 0 is due: PDO 24, DDGSTF set, 512 data bytes, in beats of
  // 2, eight of 64 and 26 bytes. The first beat is offered lead cycles after the context's
  // credit comes back. The data entry is accepted k cycles after the first beat and the
  // metadata entry one cycle later. The PDU turns the connection fatal, so both entries are
  // dropped, and STATUS.drained must read 1 within 3,000 cycles of the last beat.
  task automatic fatal_late_entries_case(int k, int lead);
    int engine = k % ENGINES;
    connection_plan plan = new(engine + ENGINES * 6);
    segment pieces[$];
    string what = $sformatf("entries %0d cycles into a fatal PDU %0d cycles after the context, engine %0d", k,
                            lead, engine);
    int ttag = plan.next_ttag;
    int errors_before = errors;
    int wait_count = 0;
    longint start;
    longint last_beat;
    longint data_at;
    longint meta_at;
    logic [31:0] value;

    plan.add_context(ttag, random.range(0, 16'hFFFF), random.next(), 0);
    plan.add_data_entry(hosts.data(512), 512, 1);
    plan.add_meta_entry(hosts.meta(8), 8, 1);
    plan.add_bytes(build_h2c(ttag, 8, random.bytes(512), 24, 0, 1));
    post_item(plan.data_items[0]);
    wait_items_sent(plan.conn, 1, 0, 1000, what);
    while (credit_of(key_of(plan.conn, LIST_DATA)) < 1 && wait_count < 1000) begin
      wait_cycles(1);
      wait_count++;
    end
    if (credit_of(key_of(plan.conn, LIST_DATA)) < 1)
      fail($sformatf("%s: no data credit %0d cycles after the context", what, wait_count));

    // stream and entries on a fixed schedule
    start = cycle + lead;
    cut_segments(plan.conn, plan.payload, '{2, 538}, pieces);
    pieces[0].release_cycle = start;
    queue_segments(pieces);
    post_direct(plan.data_items[1], 1, start + k);
    post_direct(plan.meta_items[0], 1, start + k + 1);
    wait_stream_done(1000);
    last_beat = cycle;
    wait_count = 0;
    while (kind_accepted_cycle[KIND_META_ENTRY] <= start && wait_count < 1000) begin
      wait_cycles(1);
      wait_count++;
    end
    data_at = kind_accepted_cycle[KIND_DATA_ENTRY] - pieces[0].accepted_cycle;
    meta_at = kind_accepted_cycle[KIND_META_ENTRY] - pieces[0].accepted_cycle;
    if (data_at != k || meta_at != k + 1)
      fail($sformatf("%s: entries accepted in cycles %0d and %0d counted from the first beat", what, data_at,
                     meta_at));
    if (!model.connection_fatal(plan.conn)) fail($sformatf("%s: connection %0d not fatal", what, plan.conn));

    do read_register(1 + engine, ENGINE_STATUS, value);
    while (!value[STATUS_DRAINED] && cycle - last_beat < 3000);
    if (!value[STATUS_DRAINED])
      fail($sformatf("%s: STATUS %h %0d cycles after the last beat, expected drained", what, value,
                     cycle - last_beat));

    post_clear(plan.conn);
    wait_idle(2000, $sformatf("%s, clear", what));
    if (errors != errors_before) reset_after_failure(engine, what);
  endtask

  // Every k from 0 to 40, each on the next engine in turn, once with the stream 24 cycles
  // behind the context's credit and once 4 cycles behind it. Each case counts one header
  // error, checked on every engine after each sweep.
  task automatic fatal_drained_cases();
    int leads[2] = '{24, 4};
    // a failing case takes up to 4,500 cycles with its poll and rst_n
    max_cycles += 2 * 41 * 4500;
    foreach (leads[i]) begin
      for (int k = 0; k <= 40; k++) fatal_late_entries_case(k, leads[i]);
      for (int e = 0; e < ENGINES; e++)
        expect_register(1 + e, ENGINE_HEADER_ERRORS, model.engine_counters[e].header_errors, "HEADER_ERRORS");
    end
  endtask

  // BACKPRESSURE

  task automatic run_backpressure();
    connection_plan plans[$];
    int cuts[$];
    max_cycles = 60000;
    aw_ready_percent = 60;
    w_ready_percent = 70;
    b_delay_max = 40;
    credit_ready_percent = 50;
    desc_gap_percent = 20;
    stream_gap_percent = 10;
    for (int batch = 0; batch < 2; batch++) begin
      plans = {};
      cuts = {};
      for (int conn = 0; conn < 4 * ENGINES; conn++) begin
        connection_plan plan = new((conn * 5 + batch * 7) % CONNECTIONS);
        repeat (3) plan.add_transfer(random_spec(), hosts, random);
        plans.push_back(plan);
      end
      repeat (100) cuts.push_back(random.range(64, 4000));
      send_plans(plans, cuts);
      wait_idle(20000, "backpressure traffic");
    end
    aw_ready_percent = 100;
    w_ready_percent = 100;
    credit_ready_percent = 100;
    check_counters('1, 1);
    metadata_stall_case();
  endtask

  // Four connections an engine in 512-byte blocks while the metadata master stays closed
  // for 100 to 300 cycles at a time with windows of 1 to 6 cycles, the data master open.
  // Metadata entries start at random 8-byte offsets, so lines are shared by two tuples or
  // left half used.
  task automatic metadata_stall_case();
    connection_plan plans[$];
    int cuts[$];
    longint start = cycle;
    max_cycles = cycle + 30000;
    b_delay_max = 8;
    desc_gap_percent = 0;
    stream_gap_percent = 0;
    for (int i = 0; i < 4 * ENGINES; i++) begin
      connection_plan plan = new(400 + i);
      repeat (2) begin
        transfer_spec spec = new();
        spec.block_size = 512;
        spec.blocks = 4;
        spec.pdu_bytes = split(2048, random.range(1, 2), 1);
        spec.entry_bytes = split(2048, random.range(1, 2), 16);
        spec.meta_tuples = split(4, random.range(1, 3), 1);
        spec.entry_offset = random.range(0, 4095);
        spec.meta_offset = 8 * random.range(0, 511);
        spec.header_digest = random.chance(50);
        spec.data_digest = random.chance(50);
        spec.pdo = spec.header_digest ? 28 : 24;
        plan.add_transfer(spec, hosts, random);
      end
      plans.push_back(plan);
    end
    repeat (50) cuts.push_back(random.range(64, 2000));
    meta_stall = 1;
    send_plans(plans, cuts);
    wait_idle(25000, "traffic with the metadata master stalled");
    info($sformatf("traffic with the metadata master stalled: %0d cycles", cycle - start));
    meta_stall = 0;
    meta_closed_left = 0;
    meta_open_left = 0;
    check_counters('1, 1);
  endtask

  // TRANSFERS

  task automatic run_transfers();
    connection_plan plans[$];
    connection_plan plan;
    int cuts[$];
    max_cycles = 50000;
    for (int i = 0; i < 2 * ENGINES; i++) begin
      plan = new(200 + i);
      repeat (8) plan.add_transfer(random_spec(4), hosts, random);
      plans.push_back(plan);
    end
    repeat (100) cuts.push_back(random.range(16, 3000));
    send_plans(plans, cuts);
    wait_idle(20000, "many transfers");
    check_counters('1, 1);

    // the same connections under write backpressure and in short segments: PDUs whose data
    // ends a few bytes into a new entry that starts just short of a line end, and metadata
    // entries of several tuples that runs leave part used
    aw_ready_percent = 40;
    w_ready_percent = 60;
    b_delay_max = 40;
    credit_ready_percent = 50;
    plans = {};
    for (int i = 0; i < 2 * ENGINES; i++) begin
      plan = new(200 + i);
      repeat (2) begin
        transfer_spec spec = new();
        spec.block_size = 512;
        spec.blocks = 2;
        spec.pdu_bytes = '{512, 512};
        spec.entry_bytes = '{512 - 3 - i, 512 + 3 + i};
        spec.entry_offsets = '{64 * i, 64 - 1 - i % 3};
        spec.meta_tuples = '{2};
        plan.add_transfer(spec, hosts, random);
        spec = new();
        spec.block_size = 512;
        spec.blocks = 8;
        spec.pdu_bytes = split(4096, random.range(1, 3), 1);
        spec.entry_bytes = split(4096, random.range(1, 3), 16);
        spec.meta_tuples = i % 2 ? '{3, 5} : '{8};
        plan.add_transfer(spec, hosts, random);
      end
      plans.push_back(plan);
    end
    cuts = {};
    repeat (200) cuts.push_back(random.range(16, 600));
    send_plans(plans, cuts);
    wait_idle(20000, "transfers under backpressure");
    aw_ready_percent = 100;
    w_ready_percent = 100;
    b_delay_max = 4;
    credit_ready_percent = 100;
    check_counters('1, 1);

    // an error response ends its own transfer with an error event, and the next one is good
    plan = new(2);
    plan.add_simple_transfer(1, 4096, 4096, hosts, random);
    error_response_master = 0;
    error_response_countdown = 10;
    send_plans('{plan}, '{8960});
    wait_idle(3000, "transfer with an error response");
    if (error_response_countdown != -1) fail("error response never sent");
    if (transfer_response_error.num() == 0) fail("error response not given to a transfer's burst");
    plan = new(2);
    plan.add_simple_transfer(1, 4096, 4096, hosts, random);
    send_plans('{plan}, '{8960});
    wait_idle(3000, "transfer after the error response");
    check_counters(4'b0100, 1);
    expect_response_error(2);

    write_error_cases();
    tag_position_cases(127, 0);
    tag_position_cases(0, 1);
  endtask

  // WRITE ERROR RESPONSES

  // ERRORS.write_response_error must be set, and is cleared for the next case
  task automatic expect_response_error(int engine);
    expect_register(1 + engine, ENGINE_ERRORS, 32'h20, "ERRORS after an error response", 32'h20);
    write_register(1 + engine, ENGINE_ERRORS, 32'h20);
    bench_error_bits[engine][5] = 0;
    expect_register(1 + engine, ENGINE_ERRORS, 32'h00, "ERRORS after clearing", 32'h20);
  endtask

  // Transfer 1 of one 512-byte block and transfer 2 of two blocks in PDUs of 600 and 424
  // bytes, without digests
  function automatic connection_plan response_pair_plan(int conn);
    connection_plan plan = new(conn);
    transfer_spec spec = new();
    spec.block_size = 512;
    spec.header_digest = 0;
    spec.data_digest = 0;
    spec.pdo = 24;
    plan.add_transfer(spec, hosts, random);
    spec.blocks = 2;
    spec.pdu_bytes = '{600, 424};
    plan.add_transfer(spec, hosts, random);
    return plan;
  endfunction

  // Two blocks of 512 bytes in two PDUs without digests
  function automatic connection_plan response_cut_plan(int conn);
    connection_plan plan = new(conn);
    transfer_spec spec = new();
    spec.block_size = 512;
    spec.blocks = 2;
    spec.pdu_bytes = '{512, 512};
    spec.header_digest = 0;
    spec.data_digest = 0;
    spec.pdo = 24;
    plan.add_transfer(spec, hosts, random);
    return plan;
  endfunction

  task automatic write_error_cases();
    connection_plan plan;
    connection_plan other;
    int cut_length = 24 + 512;
    max_cycles = cycle + 40000;

    // metadata of transfer 1 answered late, transfer 2's first data write DECERR
    plan = response_pair_plan(301);
    planned_delay[plan.meta_items[0][63:0]] = 3000;
    planned_response[plan.data_items[3][63:0]] = 2'b11;
    send_plans('{plan}, '{8960});
    wait_idle(6000, "DECERR on the second transfer behind a late response");
    check_counters(4'b0010, 1);
    expect_response_error(1);

    // data of transfer 1 answered late, transfer 2's first metadata write SLVERR
    plan = response_pair_plan(302);
    planned_delay[plan.data_items[1][63:0]] = 3000;
    planned_response[plan.meta_items[1][63:0]] = 2'b10;
    send_plans('{plan}, '{8960});
    wait_idle(6000, "metadata SLVERR on the second transfer behind a late response");
    check_counters(4'b0100, 1);
    expect_response_error(2);

    // SLVERR on a transfer that then turns fatal at a DATAO mismatch, then another
    // connection of the engine
    plan = new(303);
    begin
      transfer_spec spec = new();
      spec.block_size = 512;
      spec.blocks = 2;
      spec.pdu_bytes = '{512, 512};
      spec.pdu_dataos = '{0, 520};
      spec.header_digest = 0;
      spec.data_digest = 0;
      spec.pdo = 24;
      plan.add_transfer(spec, hosts, random);
    end
    planned_response[plan.data_items[1][63:0]] = 2'b10;
    send_plans('{plan}, '{8960});
    wait_idle(3000, "SLVERR on a transfer that turns fatal");
    if (!model.connection_fatal(303)) fail("connection 303 should be fatal");
    other = response_cut_plan(307);
    send_plans('{other}, '{8960});
    wait_idle(3000, "transfer behind a fatal one with an error response");
    check_counters(4'b1000, 1);
    expect_response_error(3);
    post_clear(303);
    wait_idle(2000, "clear of connection 303");

    // SLVERR on a transfer whose second PDU never comes, cut by a clear, then another
    // connection of the engine
    plan = response_cut_plan(304);
    planned_response[plan.data_items[1][63:0]] = 2'b10;
    plan.payload = plan.payload[0:cut_length-1];
    send_plans('{plan}, '{8960});
    wait_idle(3000, "first PDU of a transfer with an error response");
    post_clear(304);
    wait_idle(2000, "clear of a transfer with an error response");
    other = response_cut_plan(308);
    send_plans('{other}, '{8960});
    wait_idle(3000, "transfer behind a cleared one with an error response");
    check_counters(4'b0001, 1);
    expect_response_error(0);
  endtask

  // ERROR RESPONSE ON EVERY TAG POSITION

  function automatic int error_transfers(int conn);
    int count = 0;
    foreach (transfer_response_error[t])
      if (model.transfers.exists(t) && model.transfers[t].conn == conn) count++;
    return count;
  endfunction

  // One connection an engine, alone on it, sends 128 transfers of one 512-byte block in
  // eight one-beat data bursts. Transfer i gets SLVERR or DECERR on burst (i / 16 + shift)
  // mod 8, so its error bursts take tag positions base + 8 * (i mod 16) + (i / 16 + shift)
  // mod 8 and cover all 128 of the data tag queue. Every transfer must end with kind 3.
  task automatic tag_position_cases(int local_index, int shift);
    connection_plan plans[$];
    int errors_before[ENGINES];
    int bursts_before[ENGINES];
    longint start = cycle;
    max_cycles = cycle + 20000;
    for (int e = 0; e < ENGINES; e++) begin
      connection_plan plan = new(local_index * ENGINES + e);
      for (int i = 0; i < 128; i++) begin
        int burst = (i / 16 + shift) % 8;
        plan.add_simple_transfer(1, 512, 512, hosts, random, 64 * random.range(0, 56));
        planned_response[plan.data_items[2 * i + 1][63:0] + 64 * burst] = random.chance(50) ? 2'b10 : 2'b11;
      end
      errors_before[e] = error_transfers(plan.conn);
      bursts_before[e] = bursts_started[0][e];
      plans.push_back(plan);
    end
    // Items posted transfer by transfer across the engines, so that no engine waits for an
    // item beyond the source's scan window, and segments of 16 whole PDUs. Either wait
    // would leave a line partial and write it in two bursts.
    for (int i = 0; i < 128; i++)
      foreach (plans[e]) begin
        post_item(plans[e].data_items[2 * i]);
        post_item(plans[e].data_items[2 * i + 1]);
        post_item(plans[e].meta_items[i]);
      end
    send_plans(plans, '{16 * plans[0].payload.size() / 128}, 0);
    wait_idle(15000, $sformatf("error responses on every tag position, local index %0d", local_index));
    info($sformatf("error responses on every tag position, local index %0d: %0d cycles", local_index, cycle - start));

    for (int e = 0; e < ENGINES; e++) begin
      int conn = local_index * ENGINES + e;
      if (bursts_started[0][e] - bursts_before[e] != 8 * 128)
        fail($sformatf("engine %0d wrote %0d data bursts for 128 blocks of 512 bytes, the case needs 1024", e,
                       bursts_started[0][e] - bursts_before[e]));
      if (error_transfers(conn) - errors_before[e] != 128)
        fail($sformatf("connection %0d: %0d of 128 transfers got an error response", conn,
                       error_transfers(conn) - errors_before[e]));
    end
    check_counters('1, 1);
    for (int e = 0; e < ENGINES; e++) expect_response_error(e);
  endtask

  // POOL STARVATION

  function automatic int items_sent(int conn, int list);
    int key = key_of(conn, list);
    return credits_sent.exists(key) ? credits_sent[key] : 0;
  endfunction

  function automatic longint bytes_accepted(int conn);
    return conn_stream_bytes.exists(conn) ? conn_stream_bytes[conn] : 0;
  endfunction

  // One engine: five idle connections fill their data lists ahead, a running connection
  // exhausts its posted data entry mid-PDU with two connections queued behind it, and the
  // items of those two go out before the running connection's next entry
  task automatic starve_engine(int engine);
    connection_plan idle[$];
    connection_plan running;
    connection_plan head;
    connection_plan following;
    connection_plan plan;
    transfer_spec spec;
    segment pieces[$];
    segment head_pieces[$];
    segment following_pieces[$];
    logic [127:0] running_entry;
    longint accepted_before;
    string held;
    int wait_count;

    // idle connections post two transfers of data items and no metadata yet
    for (int i = 0; i < 5; i++) begin
      plan = new(engine + ENGINES * (3 + i));
      spec = new();
      spec.block_size = 512;
      spec.blocks = 4;
      spec.entry_bytes = '{1024, 1024};
      plan.add_transfer(spec, hosts, random);
      plan.add_simple_transfer(2, 512, 1024, hosts, random);
      foreach (plan.data_items[j]) post_item(plan.data_items[j]);
      idle.push_back(plan);
    end

    // until the block stops returning credits to them
    wait_count = 0;
    accepted_before = -1;
    while (wait_count < 200) begin
      wait_cycles(1);
      if (descriptors_accepted == accepted_before) wait_count++;
      else wait_count = 0;
      accepted_before = descriptors_accepted;
    end
    held = "";
    foreach (idle[i]) held = {held, $sformatf(" %0d", items_sent(idle[i].conn, LIST_DATA))};
    info($sformatf("data items held by the idle connections:%s", held));

    // the running connection's PDU outruns its first data entry
    running = new(engine);
    spec = new();
    spec.block_size = 512;
    spec.blocks = 8;
    spec.entry_bytes = '{1000, 3096};
    running.add_transfer(spec, hosts, random);
    running_entry = running.data_items[2];
    post_item(running.data_items[0]);
    post_item(running.data_items[1]);
    post_item(running.meta_items[0]);

    head = new(engine + ENGINES);
    head.add_simple_transfer(1, 512, 512, hosts, random);
    following = new(engine + 2 * ENGINES);
    following.add_simple_transfer(1, 512, 512, hosts, random);

    // the stream breaks just past the entry end, so that one beat of each waiting
    // connection can follow the stalled lane into the engine
    cut_segments(running.conn, running.payload, '{28 + 1000 + 20, 8960}, pieces);
    cut_segments(head.conn, head.payload, '{64, 8960}, head_pieces);
    cut_segments(following.conn, following.payload, '{64, 8960}, following_pieces);
    queue_segments('{pieces[0], head_pieces[0], following_pieces[0], pieces[1], head_pieces[1], following_pieces[1]});

    // the items the source may send for the waiting connections, once their beats are in
    wait_count = 0;
    while (bytes_accepted(head.conn) == 0 && wait_count < 4000) begin
      wait_cycles(1);
      wait_count++;
    end
    if (bytes_accepted(head.conn) == 0) fail("the running connection stopped before its entry ran out");
    wait_count = 0;
    while (bytes_accepted(following.conn) == 0 && wait_count < 300) begin
      wait_cycles(1);
      wait_count++;
    end
    info($sformatf("stream bytes accepted: connection %0d %0d, connection %0d %0d, connection %0d %0d", running.conn,
                   bytes_accepted(running.conn), head.conn, bytes_accepted(head.conn), following.conn,
                   bytes_accepted(following.conn)));
    wait_cycles(random.range(0, 20));
    post_item(head.data_items[0]);
    post_item(head.meta_items[0]);
    post_item(following.data_items[0]);
    wait_count = 0;
    while ((items_sent(head.conn, LIST_DATA) == 0 || items_sent(head.conn, LIST_META) == 0 ||
            items_sent(following.conn, LIST_DATA) == 0) && wait_count < 2000) begin
      wait_cycles(1);
      wait_count++;
    end
    if (wait_count == 2000) fail("the waiting connections' items were not accepted");
    else info($sformatf("waiting connections' items sent after %0d cycles", wait_count));

    // then the running connection's next entry, and the rest of every list and stream
    post_item(running_entry);
    post_item(head.data_items[1]);
    post_item(following.data_items[1]);
    post_item(following.meta_items[0]);
    foreach (idle[i]) foreach (idle[i].meta_items[j]) post_item(idle[i].meta_items[j]);
    pieces = {};
    foreach (idle[i]) cut_segments(idle[i].conn, idle[i].payload, '{8960}, pieces);
    queue_segments(pieces);

    wait_idle(6000, $sformatf("pool starvation on engine %0d", engine));

    // Eight idle connections post both lists ahead until the block returns no further
    // credit. Each list may hold its cursor word's items and the places ahead (two data
    // items, one metadata item), and at most 10 pool slots hold items of idle connections.
    // Their indices lie in every other group of eight, so that each odd row of the list
    // state is used.
    idle = {};
    for (int i = 0; i < 8; i++) begin
      plan = new(engine + ENGINES * (16 * i + 8 + i));
      repeat (3) plan.add_simple_transfer(2, 512, 1024, hosts, random);
      post_plan(plan);
      idle.push_back(plan);
    end
    wait_count = 0;
    accepted_before = -1;
    while (wait_count < 200) begin
      wait_cycles(1);
      if (descriptors_accepted == accepted_before) wait_count++;
      else wait_count = 0;
      accepted_before = descriptors_accepted;
    end
    held = "";
    begin
      int ahead = 0;
      foreach (idle[i]) begin
        int data_held = items_sent(idle[i].conn, LIST_DATA);
        int meta_held = items_sent(idle[i].conn, LIST_META);
        held = {held, $sformatf(" %0d/%0d", data_held, meta_held)};
        if (data_held > 4 || meta_held > 2)
          fail($sformatf("idle connection %0d holds %0d data and %0d metadata items", idle[i].conn, data_held,
                         meta_held));
        ahead += (data_held > 2 ? data_held - 2 : 0) + (meta_held > 1 ? meta_held - 1 : 0);
      end
      info($sformatf("engine %0d, data/metadata items held by eight idle connections:%s", engine, held));
      if (ahead > 10) fail($sformatf("idle connections on engine %0d hold %0d items in the pool", engine, ahead));
    end
    pieces = {};
    foreach (idle[i]) cut_segments(idle[i].conn, idle[i].payload, '{1460}, pieces);
    queue_segments(pieces);
    wait_idle(8000, $sformatf("idle lists on engine %0d", engine));
  endtask

  task automatic run_starvation();
    int order[ENGINES] = '{1, 0, 2, 3};
    max_cycles = 40000;
    foreach (order[i]) starve_engine(order[i]);
    check_counters('1, 1);
    run_pool_cases(1);
    run_cleared_items_cases();
  endtask

  // POOL CASES

  // A running engine frees a buffer entry every four or five cycles, so 16 cycles of
  // engine_ready low with a beat waiting show a stopped one
  localparam int STOPPED_CYCLES = 16;

  task automatic wait_engine_stopped(int engine, string what);
    int low = 0;
    for (int i = 0; i < 3000 && low < STOPPED_CYCLES; i++) begin
      wait_cycles(1);
      low = s_axis_engine_ready[engine] || engine_queue[engine].size() == 0 ? 0 : low + 1;
    end
    if (low < STOPPED_CYCLES) fail($sformatf("%s: engine %0d never stopped", what, engine));
  endtask

  // Until the block returns no further credit
  task automatic wait_descriptors_quiet();
    longint accepted_before = -1;
    int quiet = 0;
    while (quiet < 700) begin
      wait_cycles(1);
      quiet = descriptors_accepted == accepted_before ? quiet + 1 : 0;
      accepted_before = descriptors_accepted;
    end
  endtask

  // A case that leaves work behind has failed already. rst_n then clears the block, so
  // that the next case starts from an idle one.
  task automatic end_pool_case(int engine, int timeout, string what);
    wait_idle(timeout, what);
    check_counters(1 << engine, 1);
    if (!work_left() && source_items_left() == 0) return;
    info($sformatf("%s: rst_n after the failure", what));
    core_reset(4 * ring_period_ns);
    reset_and_reopen(0);
    wait_ready();
  endtask

  // H2CData without a header digest at PDO 24, so that a run that resumes at header byte
  // 9 or 10 starts with a lane that holds TTAG and data. The connection's items go out
  // only once that lane waits for them.
  task automatic context_retry_case(int engine);
    connection_plan late = new(engine + ENGINES * 40);
    connection_plan other = new(engine + ENGINES * 41);
    transfer_spec spec = new();
    segment late_pieces[$];
    segment other_pieces[$];
    int cut = random.range(9, 10);
    int wait_count = 0;

    spec.block_size = 512;
    spec.blocks = 8;
    spec.pdo = 24;
    spec.header_digest = 0;
    late.add_transfer(spec, hosts, random);
    other.add_simple_transfer(1, 512, 512, hosts, random);
    post_plan(other);
    while (source_items_left() != 0 && wait_count < 1000) begin
      wait_cycles(1);
      wait_count++;
    end
    cut_segments(late.conn, late.payload, '{cut, 8960}, late_pieces);
    cut_segments(other.conn, other.payload, '{8960}, other_pieces);
    queue_segments('{late_pieces[0], other_pieces[0], late_pieces[1]});

    wait_count = 0;
    while (bytes_accepted(late.conn) <= cut && wait_count < 3000) begin
      wait_cycles(1);
      wait_count++;
    end
    wait_engine_stopped(engine, "context retry");
    info($sformatf("context retry: connection %0d waits at header byte %0d with %0d bytes accepted", late.conn,
                   cut, bytes_accepted(late.conn)));
    wait_cycles(random.range(0, 20));
    post_plan(late);
    end_pool_case(engine, 3000, "context retry");
  endtask

  // The running connection's PDU outruns its first entry, with one beat of another
  // connection behind it, a PDU of another type that needs no item. That connection's clear
  // waits for its beat, and 13 clears of idle connections follow it ahead of the running
  // connection's next entry.
  task automatic queued_clears_case(int engine);
    connection_plan running = new(engine + ENGINES * 42);
    connection_plan skipped = new(engine + ENGINES * 43);
    transfer_spec spec = new();
    pdu_fields_t fields = h2c_fields(0, 0);
    segment pieces[$];
    segment skipped_pieces[$];
    logic [127:0] running_entry;
    int wait_count = 0;

    spec.block_size = 512;
    spec.blocks = 8;
    spec.entry_bytes = '{1000, 3096};
    running.add_transfer(spec, hosts, random);
    running_entry = running.data_items[2];
    post_item(running.data_items[0]);
    post_item(running.data_items[1]);
    post_item(running.meta_items[0]);

    fields.pdu_type = 8'h04;
    fields.header_digest = 0;
    skipped.add_bytes(build_pdu(fields, random.bytes(16)));
    cut_segments(running.conn, running.payload, '{28 + 1000 + 20, 8960}, pieces);
    cut_segments(skipped.conn, skipped.payload, '{8960}, skipped_pieces);
    queue_segments('{pieces[0], skipped_pieces[0], pieces[1]});

    while (bytes_accepted(skipped.conn) == 0 && wait_count < 3000) begin
      wait_cycles(1);
      wait_count++;
    end
    if (bytes_accepted(skipped.conn) == 0) fail("queued clears: the beat of another type was not accepted");
    wait_cycles(random.range(0, 20));
    post_clear(skipped.conn);
    for (int i = 0; i < 13; i++) post_clear(engine + ENGINES * (44 + i));
    post_item(running_entry);
    end_pool_case(engine, 3000, "queued clears");
  endtask

  // Idle connections hold nine pool slots. A holder connection takes its first entry while
  // it streams, gets two more past it and stops inside the first. A running connection
  // takes its first entry the same way, and its credit for the second comes with a slot
  // past the prefetch limit. Its metadata entry, sent against the credit held since reset,
  // goes out a few cycles ahead of that entry, although it is needed only at the end of the
  // first block.
  task automatic early_metadata_case(int engine);
    connection_plan idle[$];
    connection_plan holder = new(engine + ENGINES * 57);
    connection_plan running = new(engine + ENGINES * 58);
    transfer_spec spec;
    segment holder_pieces[$];
    segment pieces[$];
    int data_key = key_of(running.conn, LIST_DATA);
    int wait_count = 0;

    // the last idle connection holds back its second transfer
    for (int i = 0; i < 5; i++) begin
      connection_plan plan = new(engine + ENGINES * (59 + i));
      spec = new();
      spec.block_size = 512;
      spec.blocks = 4;
      spec.entry_bytes = '{1024, 1024};
      plan.add_transfer(spec, hosts, random);
      plan.add_simple_transfer(2, 512, 1024, hosts, random);
      foreach (plan.data_items[j]) if (i < 4 || j < 3) post_item(plan.data_items[j]);
      idle.push_back(plan);
    end
    wait_descriptors_quiet();

    spec = new();
    spec.blocks = 1;
    spec.entry_bytes = '{2048, 1024, 1024};
    holder.add_transfer(spec, hosts, random);
    post_item(holder.data_items[0]);
    post_item(holder.data_items[1], 1);
    post_item(holder.data_items[2]);
    post_item(holder.data_items[3]);
    cut_segments(holder.conn, holder.payload, '{28 + 1000, 8960}, holder_pieces);
    queue_segments('{holder_pieces[0]});
    while (items_sent(holder.conn, LIST_DATA) < 4 && wait_count < 3000) begin
      wait_cycles(1);
      wait_count++;
    end
    if (items_sent(holder.conn, LIST_DATA) < 4) fail("early metadata: the holder's entries were not sent");
    wait_descriptors_quiet();

    spec = new();
    spec.block_size = 512;
    spec.blocks = 8;
    spec.entry_bytes = '{300, 3796};
    running.add_transfer(spec, hosts, random);
    post_item(running.data_items[0]);
    post_item(running.data_items[1], 1);
    cut_segments(running.conn, running.payload, '{8960}, pieces);
    queue_segments(pieces);
    wait_count = 0;
    while ((items_sent(running.conn, LIST_DATA) < 2 || credit_of(data_key) < 1) && wait_count < 3000) begin
      wait_cycles(1);
      wait_count++;
    end
    wait_engine_stopped(engine, "early metadata");
    info($sformatf("early metadata: connection %0d waits after %0d bytes, holding %0d data credits", running.conn,
                   bytes_accepted(running.conn), credit_of(data_key)));
    post_item(running.meta_items[0]);
    wait_count = 0;
    while (items_sent(running.conn, LIST_META) == 0 && wait_count < 1000) begin
      wait_cycles(1);
      wait_count++;
    end
    wait_cycles(random.range(3, 20));
    post_item(running.data_items[2]);

    foreach (idle[4].data_items[j]) if (j >= 3) post_item(idle[4].data_items[j]);
    foreach (idle[i]) foreach (idle[i].meta_items[j]) post_item(idle[i].meta_items[j]);
    post_item(holder.meta_items[0]);
    pieces = {holder_pieces[1]};
    foreach (idle[i]) cut_segments(idle[i].conn, idle[i].payload, '{8960}, pieces);
    queue_segments(pieces);
    end_pool_case(engine, 4000, "early metadata");
  endtask

  // Four connections turn fatal at their first header and post three transfers each,
  // whose items the block holds until the clears. A running connection then posts its
  // items and streams a PDU that outruns its first entry. Last, the fatal connections are
  // cleared and used again.
  task automatic fatal_items_case(int engine);
    connection_plan fatal[$];
    connection_plan running = new(engine + ENGINES * 68);
    transfer_spec spec = new();
    segment lists[$][$];
    segment merged[$];
    segment pieces[$];
    string held = "";

    for (int i = 0; i < 4; i++) begin
      connection_plan plan = new(engine + ENGINES * (64 + i));
      pdu_fields_t fields = h2c_fields(plan.next_ttag, 0);
      repeat (3) plan.add_simple_transfer(1, 4096, 4096, hosts, random);

      // a DATAL mismatch, then two more PDUs that are dropped
      plan.payload = {};
      fields.datal = 4000;
      plan.add_bytes(build_pdu(fields, random.bytes(4096)));
      repeat (2) plan.add_bytes(build_pdu(h2c_fields(plan.next_ttag, 4096), random.bytes(4096)));
      post_plan(plan);
      pieces = {};
      cut_segments(plan.conn, plan.payload, '{1460}, pieces);
      lists.push_back(pieces);
      fatal.push_back(plan);
    end
    interleave(lists, merged);
    queue_segments(merged);
    wait_stream_done(8000);
    wait_descriptors_quiet();
    foreach (fatal[i]) begin
      if (!model.connection_fatal(fatal[i].conn)) fail($sformatf("connection %0d should be fatal", fatal[i].conn));
      held = {held, $sformatf(" %0d/%0d", items_sent(fatal[i].conn, LIST_DATA), items_sent(fatal[i].conn, LIST_META))};
    end
    info($sformatf("fatal items: data/metadata items sent to four fatal connections:%s", held));

    spec.block_size = 512;
    spec.blocks = 8;
    spec.entry_bytes = '{1000, 3096};
    running.add_transfer(spec, hosts, random);
    post_plan(running);
    wait_descriptors_quiet();
    cut_segments(running.conn, running.payload, '{8960}, pieces);
    queue_segments(pieces);
    wait_idle(3000, "running connection beside fatal items");

    foreach (fatal[i]) post_clear(fatal[i].conn);
    wait_idle(3000, "clears of the fatal connections");
    foreach (fatal[i]) fatal[i] = jumbo_plan(fatal[i].conn, 1);
    send_plans(fatal, '{8960});
    end_pool_case(engine, 4000, "fatal connections used again");
  endtask

  // Five idle connections hold ten pool slots with their second transfers, while a skipped
  // PDU keeps the engine running until the reserved slots of their second metadata entries
  // are given back at the prefetch limit. A running connection then holds a reserved slot on
  // both lists while it streams a 64 KiB PDU. Five times, the items of a transfer of a
  // connection of another engine with the running connection's index pass the intake, and a
  // few cycles later one of those metadata entries comes for the full engine, always into the
  // same intake entry. Once the free slots are taken, each must wait for room, which the
  // running connection gives back when it has left the engine.
  task automatic reserved_alias_case(int engine, int entry);
    connection_plan idle[$];
    connection_plan keeper = new(engine + ENGINES * 86);
    connection_plan running = new(engine + ENGINES * 80);
    connection_plan others[$];
    transfer_spec spec = new();
    pdu_fields_t fields = h2c_fields(0, 0);
    segment pieces[$];
    string held = "";
    int wait_count = 0;
    longint first_accepted;
    int posted = 0;
    logic [127:0] held_back[$];

    // from rst_n, so that the pool holds only what the case sends and the intake writes
    // its entry 0 first
    core_reset(4 * ring_period_ns);
    reset_and_reopen(0);
    wait_ready();
    first_accepted = descriptors_accepted;

    for (int i = 0; i < 5; i++) begin
      connection_plan plan = new(engine + ENGINES * (81 + i));
      repeat (2) plan.add_simple_transfer(2, 512, 1024, hosts, random);
      post_item(plan.meta_items[0]);
      idle.push_back(plan);
    end
    wait_descriptors_quiet();
    fields.pdu_type = 8'h04;
    fields.header_digest = 0;
    keeper.add_bytes(build_pdu(fields, random.bytes(16384)));
    cut_segments(keeper.conn, keeper.payload, '{8960}, pieces);
    queue_segments(pieces);
    foreach (idle[i]) foreach (idle[i].data_items[j]) post_item(idle[i].data_items[j]);
    wait_stream_done(6000);
    wait_descriptors_quiet();
    foreach (idle[i]) held = {held, $sformatf(" %0d/%0d", items_sent(idle[i].conn, LIST_DATA),
                                              credit_of(key_of(idle[i].conn, LIST_META)))};
    info($sformatf("reserved alias: data items sent and metadata credits held by five idle connections:%s", held));

    // the running connection's credits come back while it streams
    spec.block_size = 4096;
    spec.blocks = 16;
    running.add_transfer(spec, hosts, random);
    post_plan(running);
    pieces = {};
    cut_segments(running.conn, running.payload, '{8960}, pieces);
    queue_segments(pieces);
    while ((items_sent(running.conn, LIST_DATA) < 2 || credit_of(key_of(running.conn, LIST_DATA)) < 1 ||
            items_sent(running.conn, LIST_META) < 1 || credit_of(key_of(running.conn, LIST_META)) < 1) &&
           wait_count < 600) begin
      wait_cycles(1);
      wait_count++;
    end
    info($sformatf("reserved alias: connection %0d streams with %0d bytes accepted, holding %0d data and %0d metadata credits",
                   running.conn, bytes_accepted(running.conn), credit_of(key_of(running.conn, LIST_DATA)),
                   credit_of(key_of(running.conn, LIST_META))));
    pieces = {};
    foreach (idle[i]) cut_segments(idle[i].conn, idle[i].payload, '{8960}, pieces);
    queue_segments(pieces);

    // the other engines' connections share the running connection's index
    for (int e = 1; e < ENGINES; e++) begin
      connection_plan plan = new((engine + e) % ENGINES + ENGINES * 80);
      others.push_back(plan);
    end
    posted = descriptors_accepted - first_accepted;
    for (int round = 0; round < 5; round++) begin
      connection_plan other = others[round % 3];
      int transfer = round / 3;
      other.add_simple_transfer(1, 512, 512, hosts, random);
      post_item(other.data_items[2 * transfer]);
      post_item(other.data_items[2 * transfer + 1]);
      posted += 2;

      // the metadata entry goes out here only where it puts the next item into the entry
      if (posted % 2 != entry) begin
        post_item(other.meta_items[transfer]);
        posted++;
      end else begin
        held_back.push_back(other.meta_items[transfer]);
      end
      wait_count = 0;
      while (descriptors_accepted - first_accepted < posted && wait_count < 4000) begin
        wait_cycles(1);
        wait_count++;
      end
      wait_cycles(random.range(2, 6));
      post_item(idle[round].meta_items[1]);
      posted++;
    end
    foreach (held_back[i]) post_item(held_back[i]);

    pieces = {};
    foreach (others[i]) cut_segments(others[i].conn, others[i].payload, '{8960}, pieces);
    queue_segments(pieces);
    end_pool_case(engine, 8000, "reserved alias");
  endtask

  // The first form of the reserved alias case, kept as a listed miss. Each idle connection
  // posts six data items for two transfers, so that it still needs two of them while it
  // streams. Their second metadata entries go out, against credits whose reserved slots were
  // given back at the prefetch limit, before any idle connection streams.
  task automatic reserve_limit_case(int engine);
    connection_plan idle[$];
    connection_plan keeper = new(engine + ENGINES * 86);
    connection_plan running = new(engine + ENGINES * 80);
    connection_plan others[$];
    transfer_spec spec = new();
    pdu_fields_t fields = h2c_fields(0, 0);
    segment pieces[$];
    string held = "";
    int wait_count = 0;

    core_reset(4 * ring_period_ns);
    reset_and_reopen(0);
    wait_ready();
    max_cycles = cycle + 20000;

    // idle connections, two entries a transfer
    for (int i = 0; i < 5; i++) begin
      connection_plan plan = new(engine + ENGINES * (81 + i));
      repeat (2) begin
        transfer_spec idle_spec = new();
        idle_spec.block_size = 512;
        idle_spec.blocks = 3;
        idle_spec.entry_bytes = '{1024, 512};
        plan.add_transfer(idle_spec, hosts, random);
      end
      post_item(plan.meta_items[0]);
      idle.push_back(plan);
    end
    wait_descriptors_quiet();

    // a skipped PDU keeps the engine running while the data items go out
    fields.pdu_type = 8'h04;
    fields.header_digest = 0;
    keeper.add_bytes(build_pdu(fields, random.bytes(16384)));
    cut_segments(keeper.conn, keeper.payload, '{8960}, pieces);
    queue_segments(pieces);
    foreach (idle[i]) foreach (idle[i].data_items[j]) post_item(idle[i].data_items[j]);
    wait_stream_done(6000);
    wait_descriptors_quiet();
    foreach (idle[i]) held = {held, $sformatf(" %0d/%0d", items_sent(idle[i].conn, LIST_DATA),
                                              credit_of(key_of(idle[i].conn, LIST_META)))};
    info($sformatf("reserve limit: data items sent and metadata credits held by five idle connections:%s", held));

    // running connection
    spec.block_size = 4096;
    spec.blocks = 16;
    running.add_transfer(spec, hosts, random);
    post_plan(running);
    pieces = {};
    cut_segments(running.conn, running.payload, '{8960}, pieces);
    queue_segments(pieces);
    while ((items_sent(running.conn, LIST_DATA) < 2 || credit_of(key_of(running.conn, LIST_DATA)) < 1 ||
            items_sent(running.conn, LIST_META) < 1 || credit_of(key_of(running.conn, LIST_META)) < 1) &&
           wait_count < 600) begin
      wait_cycles(1);
      wait_count++;
    end
    info($sformatf("reserve limit: connection %0d streams with %0d bytes accepted, holding %0d data and %0d metadata credits",
                   running.conn, bytes_accepted(running.conn), credit_of(key_of(running.conn, LIST_DATA)),
                   credit_of(key_of(running.conn, LIST_META))));
    pieces = {};
    foreach (idle[i]) cut_segments(idle[i].conn, idle[i].payload, '{8960}, pieces);
    queue_segments(pieces);

    // other engines' connections with the running connection's index
    for (int e = 1; e < ENGINES; e++) begin
      connection_plan plan = new((engine + e) % ENGINES + ENGINES * 80);
      others.push_back(plan);
    end
    for (int round = 0; round < 5; round++) begin
      connection_plan other = others[round % 3];
      int transfer = round / 3;
      other.add_simple_transfer(1, 512, 512, hosts, random);
      post_item(other.data_items[2 * transfer]);
      post_item(other.data_items[2 * transfer + 1]);
      post_item(other.meta_items[transfer]);
      wait_count = 0;
      while ((items_sent(other.conn, LIST_DATA) < 2 * transfer + 2 || items_sent(other.conn, LIST_META) <= transfer) &&
             wait_count < 4000) begin
        wait_cycles(1);
        wait_count++;
      end
      wait_cycles(random.range(2, 6));
      post_item(idle[round].meta_items[1]);
    end

    pieces = {};
    foreach (others[i]) cut_segments(others[i].conn, others[i].payload, '{8960}, pieces);
    queue_segments(pieces);
    end_pool_case(engine, 6000, "reserve limit");
  endtask

  // The traffic of the first form of the reserved alias case, with three items held back by
  // the source: the first idle connection's last data entry and the second metadata entries
  // of the last two idle connections, whose reservations the pool gives back. Once the first
  // idle connection holds the credit for its entry, the two metadata entries go out two
  // cycles apart, and the entry right behind the second.
  task automatic intake_head_case(int engine);
    connection_plan idle[$];
    connection_plan keeper = new(engine + ENGINES * 86);
    connection_plan running = new(engine + ENGINES * 80);
    connection_plan others[$];
    transfer_spec spec = new();
    pdu_fields_t fields = h2c_fields(0, 0);
    segment pieces[$];
    string held = "";
    int wait_count = 0;
    logic [127:0] last_entry;
    logic [127:0] held_back[$];

    core_reset(4 * ring_period_ns);
    reset_and_reopen(0);
    wait_ready();
    max_cycles = cycle + 20000;

    // idle connections, two entries a transfer
    for (int i = 0; i < 5; i++) begin
      connection_plan plan = new(engine + ENGINES * (81 + i));
      repeat (2) begin
        transfer_spec idle_spec = new();
        idle_spec.block_size = 512;
        idle_spec.blocks = 3;
        idle_spec.entry_bytes = '{1024, 512};
        plan.add_transfer(idle_spec, hosts, random);
      end
      post_item(plan.meta_items[0]);
      idle.push_back(plan);
    end
    wait_descriptors_quiet();

    // a skipped PDU keeps the engine running while the data items go out
    fields.pdu_type = 8'h04;
    fields.header_digest = 0;
    keeper.add_bytes(build_pdu(fields, random.bytes(16384)));
    cut_segments(keeper.conn, keeper.payload, '{8960}, pieces);
    queue_segments(pieces);
    last_entry = idle[0].data_items.pop_back();
    foreach (idle[i]) foreach (idle[i].data_items[j]) post_item(idle[i].data_items[j]);
    wait_stream_done(6000);
    wait_descriptors_quiet();
    foreach (idle[i]) held = {held, $sformatf(" %0d/%0d", items_sent(idle[i].conn, LIST_DATA),
                                              credit_of(key_of(idle[i].conn, LIST_META)))};
    info($sformatf("intake head: data items sent and metadata credits held by five idle connections:%s", held));

    // running connection
    spec.block_size = 4096;
    spec.blocks = 16;
    running.add_transfer(spec, hosts, random);
    post_plan(running);
    pieces = {};
    cut_segments(running.conn, running.payload, '{8960}, pieces);
    queue_segments(pieces);
    while ((items_sent(running.conn, LIST_DATA) < 2 || credit_of(key_of(running.conn, LIST_DATA)) < 1 ||
            items_sent(running.conn, LIST_META) < 1 || credit_of(key_of(running.conn, LIST_META)) < 1) &&
           wait_count < 600) begin
      wait_cycles(1);
      wait_count++;
    end
    pieces = {};
    foreach (idle[i]) cut_segments(idle[i].conn, idle[i].payload, '{8960}, pieces);
    queue_segments(pieces);

    // other engines' connections with the running connection's index
    for (int e = 1; e < ENGINES; e++) begin
      connection_plan plan = new((engine + e) % ENGINES + ENGINES * 80);
      others.push_back(plan);
    end
    for (int round = 0; round < 5; round++) begin
      connection_plan other = others[round % 3];
      int transfer = round / 3;
      other.add_simple_transfer(1, 512, 512, hosts, random);
      post_item(other.data_items[2 * transfer]);
      post_item(other.data_items[2 * transfer + 1]);
      post_item(other.meta_items[transfer]);
      wait_count = 0;
      while ((items_sent(other.conn, LIST_DATA) < 2 * transfer + 2 || items_sent(other.conn, LIST_META) <= transfer) &&
             wait_count < 4000) begin
        wait_cycles(1);
        wait_count++;
      end
      wait_cycles(random.range(2, 6));
      if (round < 3) post_item(idle[round].meta_items[1]);
      else held_back.push_back(idle[round].meta_items[1]);
    end
    pieces = {};
    foreach (others[i]) cut_segments(others[i].conn, others[i].payload, '{8960}, pieces);
    queue_segments(pieces);

    // the held items, once the credit for the last entry is back
    wait_count = 0;
    while ((items_sent(idle[0].conn, LIST_DATA) < idle[0].data_items.size() ||
            credit_of(key_of(idle[0].conn, LIST_DATA)) < 1) && wait_count < 8000) begin
      wait_cycles(1);
      wait_count++;
    end
    info($sformatf("intake head: connection %0d holds the credit for its last entry after %0d bytes", idle[0].conn,
                   bytes_accepted(idle[0].conn)));
    post_item(held_back[0]);
    wait_cycles(2);
    post_item(held_back[1]);
    post_item(last_entry);
    end_pool_case(engine, 6000, "intake head");
  endtask

  // The traffic of the intake head case up to the other engines' items. The source keeps
  // back the first idle connection's last data entry and the second metadata entries of the
  // idle connections marked in held. Those marked in early go out one round ahead.
  task automatic given_back_traffic(input int engine, input bit [4:0] held, input bit [4:0] early,
                                    input string what, ref connection_plan idle[$],
                                    ref connection_plan running, ref logic [127:0] last_entry);
    connection_plan keeper = new(engine + ENGINES * 86);
    connection_plan others[$];
    transfer_spec spec = new();
    pdu_fields_t fields = h2c_fields(0, 0);
    segment pieces[$];
    string held_text = "";
    int wait_count = 0;

    core_reset(4 * ring_period_ns);
    reset_and_reopen(0);
    wait_ready();
    max_cycles = cycle + 20000;

    // idle connections, two entries a transfer
    for (int i = 0; i < 5; i++) begin
      connection_plan plan = new(engine + ENGINES * (81 + i));
      repeat (2) begin
        transfer_spec idle_spec = new();
        idle_spec.block_size = 512;
        idle_spec.blocks = 3;
        idle_spec.entry_bytes = '{1024, 512};
        plan.add_transfer(idle_spec, hosts, random);
      end
      post_item(plan.meta_items[0]);
      idle.push_back(plan);
    end
    wait_descriptors_quiet();

    // a skipped PDU keeps the engine running while the data items go out
    fields.pdu_type = 8'h04;
    fields.header_digest = 0;
    keeper.add_bytes(build_pdu(fields, random.bytes(16384)));
    cut_segments(keeper.conn, keeper.payload, '{8960}, pieces);
    queue_segments(pieces);
    last_entry = idle[0].data_items.pop_back();
    foreach (idle[i]) foreach (idle[i].data_items[j]) post_item(idle[i].data_items[j]);
    wait_stream_done(6000);
    wait_descriptors_quiet();
    foreach (idle[i]) held_text = {held_text, $sformatf(" %0d/%0d", items_sent(idle[i].conn, LIST_DATA),
                                                        credit_of(key_of(idle[i].conn, LIST_META)))};
    info($sformatf("%s: data items sent and metadata credits held by five idle connections:%s", what, held_text));

    // running connection
    running = new(engine + ENGINES * 80);
    spec.block_size = 4096;
    spec.blocks = 16;
    running.add_transfer(spec, hosts, random);
    post_plan(running);
    pieces = {};
    cut_segments(running.conn, running.payload, '{8960}, pieces);
    queue_segments(pieces);
    while ((items_sent(running.conn, LIST_DATA) < 2 || credit_of(key_of(running.conn, LIST_DATA)) < 1 ||
            items_sent(running.conn, LIST_META) < 1 || credit_of(key_of(running.conn, LIST_META)) < 1) &&
           wait_count < 600) begin
      wait_cycles(1);
      wait_count++;
    end
    pieces = {};
    foreach (idle[i]) cut_segments(idle[i].conn, idle[i].payload, '{8960}, pieces);
    queue_segments(pieces);

    // other engines' connections with the running connection's index
    for (int e = 1; e < ENGINES; e++) begin
      connection_plan plan = new((engine + e) % ENGINES + ENGINES * 80);
      others.push_back(plan);
    end
    for (int round = 0; round < 5; round++) begin
      connection_plan other = others[round % 3];
      int transfer = round / 3;
      other.add_simple_transfer(1, 512, 512, hosts, random);
      post_item(other.data_items[2 * transfer]);
      post_item(other.data_items[2 * transfer + 1]);
      post_item(other.meta_items[transfer]);
      wait_count = 0;
      while ((items_sent(other.conn, LIST_DATA) < 2 * transfer + 2 || items_sent(other.conn, LIST_META) <= transfer) &&
             wait_count < 4000) begin
        wait_cycles(1);
        wait_count++;
      end
      wait_cycles(random.range(2, 6));
      if (!held[round]) post_item(idle[round].meta_items[1]);
      if (round < 4 && early[round + 1]) post_item(idle[round + 1].meta_items[1]);
    end
    pieces = {};
    foreach (others[i]) cut_segments(others[i].conn, others[i].payload, '{8960}, pieces);
    queue_segments(pieces);
  endtask

  // Until the source holds a credit for the list with the given number of its items sent
  task automatic wait_list_credit(int conn, int list, int items, int timeout);
    int wait_count = 0;
    while ((items_sent(conn, list) < items || credit_of(key_of(conn, list)) < 1) && wait_count < timeout) begin
      wait_cycles(1);
      wait_count++;
    end
  endtask

  // The waiting lane's list reserves the last free slot. The fourth idle connection's
  // metadata entry goes out right behind the third's, and the fifth's once the first idle
  // connection holds a metadata credit again. Once the credit for the first idle
  // connection's last entry is back, the running connection's next context goes out just
  // ahead of that entry. The running connection's reserved slots were given back when its
  // transfer ended.
  task automatic last_reserve_case(int engine);
    connection_plan idle[$];
    connection_plan running;
    logic [127:0] last_entry;
    segment pieces[$];
    byte_queue_t added;
    int context_index;
    int payload_start;

    given_back_traffic(engine, 5'b11000, 5'b01000, "last reserve", idle, running, last_entry);
    context_index = running.data_items.size();
    payload_start = running.payload.size();
    running.add_simple_transfer(1, 512, 512, hosts, random);

    wait_list_credit(idle[0].conn, LIST_META, 2, 8000);
    info($sformatf("last reserve: connection %0d holds a metadata credit after %0d bytes", idle[0].conn,
                   bytes_accepted(idle[0].conn)));
    post_item(idle[4].meta_items[1]);

    wait_list_credit(idle[0].conn, LIST_DATA, idle[0].data_items.size(), 8000);
    info($sformatf("last reserve: connection %0d holds the credit for its last entry after %0d bytes", idle[0].conn,
                   bytes_accepted(idle[0].conn)));
    post_item(running.data_items[context_index]);
    post_item(last_entry);

    // the rest of the running connection's next transfer
    for (int i = context_index + 1; i < running.data_items.size(); i++) post_item(running.data_items[i]);
    post_item(running.meta_items[running.meta_items.size() - 1]);
    for (int i = payload_start; i < running.payload.size(); i++) added.push_back(running.payload[i]);
    cut_segments(running.conn, added, '{8960}, pieces);
    queue_segments(pieces);
    end_pool_case(engine, 6000, "last reserve");
  endtask

  // The waiting lane's own item is sent against a given-back credit. The source keeps back
  // the first idle connection's second metadata entry with those of the last two idle
  // connections. Once the credit for the first idle connection's last entry is back, the
  // last two go out, then the first idle connection's metadata entry and its last entry.
  // Each of the first two is followed by three cycles after it is accepted, so that the room
  // answer seen by the next one counts it.
  task automatic own_unreserved_case(int engine);
    connection_plan idle[$];
    connection_plan running;
    logic [127:0] last_entry;
    int order[3] = '{3, 4, 0};

    given_back_traffic(engine, 5'b11001, 5'b00000, "own unreserved", idle, running, last_entry);
    wait_list_credit(idle[0].conn, LIST_DATA, idle[0].data_items.size(), 8000);
    info($sformatf("own unreserved: connection %0d holds the credit for its last entry after %0d bytes", idle[0].conn,
                   bytes_accepted(idle[0].conn)));
    foreach (order[i]) begin
      int wait_count = 0;
      post_item(idle[order[i]].meta_items[1]);
      while (i < 2 && items_sent(idle[order[i]].conn, LIST_META) < 2 && wait_count < 4000) begin
        wait_cycles(1);
        wait_count++;
      end
      if (i < 2) wait_cycles(3);
    end
    post_item(last_entry);
    end_pool_case(engine, 6000, "own unreserved");
  endtask

  task automatic run_pool_cases(int engine);
    max_cycles = cycle + 60000;
    context_retry_case(engine);
    queued_clears_case(engine);
    early_metadata_case(engine);
    fatal_items_case(engine);
    for (int entry = 0; entry < 2; entry++) reserved_alias_case(engine, entry);
    if ($test$plusargs("pool_stall_case")) reserve_limit_case(engine);
    if ($test$plusargs("intake_head_case")) intake_head_case(engine);
    if ($test$plusargs("last_reserve_case")) last_reserve_case(engine);
    if ($test$plusargs("own_unreserved_case")) own_unreserved_case(engine);
  endtask

  // ITEMS HELD FOR A WAITING CLEAR

  // Eight connections run one transfer each, with every item sent while the engine is idle,
  // so that their lists end with credits for items that never come. A running connection's
  // PDU then outruns its first entry, with one beat of a PDU of another type behind it. The
  // connection of that beat sends a metadata entry and a context against the credits held
  // since rst_n, then its clear, and the running connection's next entry follows.
  task automatic finished_lists_case(int engine);
    connection_plan finished[$];
    connection_plan running = new(engine + ENGINES * 96);
    connection_plan cleared = new(engine + ENGINES);    // in the first row of pending clears
    connection_plan cleared_items = new(engine + ENGINES);
    transfer_spec spec = new();
    pdu_fields_t fields = h2c_fields(0, 0);
    segment pieces[$];
    segment cleared_pieces[$];
    logic [127:0] running_entry;
    int wait_count = 0;

    core_reset(4 * ring_period_ns);
    reset_and_reopen(0);
    wait_ready();

    for (int i = 0; i < 8; i++) begin
      connection_plan plan = new(engine + ENGINES * (88 + i));
      plan.add_simple_transfer(1, 512, 512, hosts, random);
      post_plan(plan);
      finished.push_back(plan);
    end
    wait_descriptors_quiet();
    foreach (finished[i]) cut_segments(finished[i].conn, finished[i].payload, '{8960}, pieces);
    queue_segments(pieces);
    wait_idle(3000, "finished lists, first transfers");

    spec.block_size = 512;
    spec.blocks = 8;
    spec.entry_bytes = '{1000, 3096};
    running.add_transfer(spec, hosts, random);
    running_entry = running.data_items[2];
    post_item(running.data_items[0]);
    post_item(running.data_items[1]);
    post_item(running.meta_items[0]);
    fields.pdu_type = 8'h04;
    fields.header_digest = 0;
    cleared.add_bytes(build_pdu(fields, random.bytes(16)));
    cleared_items.add_simple_transfer(1, 512, 512, hosts, random);
    pieces = {};
    cut_segments(running.conn, running.payload, '{28 + 1000 + 20, 8960}, pieces);
    cut_segments(cleared.conn, cleared.payload, '{8960}, cleared_pieces);
    queue_segments('{pieces[0], cleared_pieces[0], pieces[1]});

    while (bytes_accepted(cleared.conn) == 0 && wait_count < 4000) begin
      wait_cycles(1);
      wait_count++;
    end
    if (bytes_accepted(cleared.conn) == 0) fail("finished lists: the beat of another type was not accepted");
    post_item(cleared_items.meta_items[0]);
    post_item(cleared_items.data_items[0]);
    wait_count = 0;
    while ((items_sent(cleared.conn, LIST_DATA) == 0 || items_sent(cleared.conn, LIST_META) == 0) &&
           wait_count < 2000) begin
      wait_cycles(1);
      wait_count++;
    end
    post_clear(cleared.conn);
    post_item(running_entry);
    end_pool_case(engine, 3000, "finished lists");
  endtask

  // Five idle connections hold ten pool slots with the data items of two transfers, and
  // the running connection reserves two more while it streams. Its PDU outruns its first
  // entry with one beat of a PDU of another type behind it. The connection of that beat
  // sends a metadata entry and a context, then its clear. An idle connection's context and
  // the running connection's next entry follow.
  task automatic prefetched_lists_case(int engine);
    connection_plan idle[$];
    connection_plan running = new(engine + ENGINES * 96);
    connection_plan cleared = new(engine + ENGINES);
    connection_plan cleared_items = new(engine + ENGINES);
    connection_plan late = new(engine + ENGINES * 97);
    transfer_spec spec;
    pdu_fields_t fields = h2c_fields(0, 0);
    segment pieces[$];
    segment cleared_pieces[$];
    logic [127:0] running_entry;
    int wait_count = 0;

    core_reset(4 * ring_period_ns);
    reset_and_reopen(0);
    wait_ready();

    for (int i = 0; i < 5; i++) begin
      connection_plan plan = new(engine + ENGINES * (88 + i));
      spec = new();
      spec.block_size = 512;
      spec.blocks = 4;
      spec.entry_bytes = '{1024, 1024};
      plan.add_transfer(spec, hosts, random);
      plan.add_simple_transfer(2, 512, 1024, hosts, random);
      foreach (plan.data_items[j]) post_item(plan.data_items[j]);
      idle.push_back(plan);
    end
    wait_descriptors_quiet();

    spec = new();
    spec.block_size = 512;
    spec.blocks = 8;
    spec.entry_bytes = '{1000, 3096};
    running.add_transfer(spec, hosts, random);
    running_entry = running.data_items[2];
    post_item(running.data_items[0]);
    post_item(running.data_items[1]);
    post_item(running.meta_items[0]);
    fields.pdu_type = 8'h04;
    fields.header_digest = 0;
    cleared.add_bytes(build_pdu(fields, random.bytes(16)));
    cleared_items.add_simple_transfer(1, 512, 512, hosts, random);
    late.add_simple_transfer(1, 512, 512, hosts, random);
    cut_segments(running.conn, running.payload, '{28 + 1000 + 20, 8960}, pieces);
    cut_segments(cleared.conn, cleared.payload, '{8960}, cleared_pieces);
    queue_segments('{pieces[0], cleared_pieces[0], pieces[1]});

    while (bytes_accepted(cleared.conn) == 0 && wait_count < 4000) begin
      wait_cycles(1);
      wait_count++;
    end
    if (bytes_accepted(cleared.conn) == 0) fail("prefetched lists: the beat of another type was not accepted");
    info($sformatf("prefetched lists: connection %0d waits after %0d bytes, holding %0d data and %0d metadata credits",
                   running.conn, bytes_accepted(running.conn), credit_of(key_of(running.conn, LIST_DATA)),
                   credit_of(key_of(running.conn, LIST_META))));
    post_item(cleared_items.meta_items[0]);
    post_item(cleared_items.data_items[0]);
    wait_count = 0;
    while ((items_sent(cleared.conn, LIST_DATA) == 0 || items_sent(cleared.conn, LIST_META) == 0) &&
           wait_count < 2000) begin
      wait_cycles(1);
      wait_count++;
    end
    post_clear(cleared.conn);
    post_item(late.data_items[0]);
    post_item(running_entry);

    for (int i = 1; i < late.data_items.size(); i++) post_item(late.data_items[i]);
    post_item(late.meta_items[0]);
    foreach (idle[i]) foreach (idle[i].meta_items[j]) post_item(idle[i].meta_items[j]);
    pieces = {};
    cut_segments(late.conn, late.payload, '{8960}, pieces);
    foreach (idle[i]) cut_segments(idle[i].conn, idle[i].payload, '{8960}, pieces);
    queue_segments(pieces);
    end_pool_case(engine, 4000, "prefetched lists");
  endtask

  task automatic run_cleared_items_cases();
    max_cycles = cycle + 30000;
    finished_lists_case(2);
    if ($test$plusargs("prefetched_lists_case")) prefetched_lists_case(1);
  endtask

  // BLOCKS RESUMED BEHIND A HEADER

  // Engine by engine, so that beats arrive back to back: a 4 KiB block over two PDUs whose
  // second header is cut after byte 10, with another connection's segment between. The run
  // that resumes it is one beat long and ends 14 bytes into the data, and a third
  // connection's segment follows at once. PDO 28 to 60 puts the first data byte of that run
  // in its second to fourth lane, so the block resumes after the third connection's words
  // are read.
  task automatic run_resume_cases();
    for (int e = 0; e < ENGINES; e++) begin
      for (int pdo = 28; pdo <= 60; pdo += 4) begin
        int number = (pdo - 28) / 4;
        connection_plan plan = new(e + ENGINES * (16 + 3 * number));
        connection_plan between = new(e + ENGINES * (17 + 3 * number));
        connection_plan behind = new(e + ENGINES * (18 + 3 * number));
        transfer_spec spec = new();
        segment pieces[$];
        segment between_pieces[$];
        segment behind_pieces[$];
        spec.block_size = 4096;
        spec.pdu_bytes = '{2000, 2096};
        spec.pdu_pdos = '{28, pdo};
        plan.add_transfer(spec, hosts, random);
        post_plan(plan);
        cut_segments(plan.conn, plan.payload, '{28 + 2000 + 4 + 10, pdo + 4, 8960}, pieces);
        between.add_simple_transfer(1, 512, 512, hosts, random);
        post_plan(between);
        cut_segments(between.conn, between.payload, '{8960}, between_pieces);
        behind.add_simple_transfer(1, 512, 512, hosts, random);
        post_plan(behind);
        cut_segments(behind.conn, behind.payload, '{8960}, behind_pieces);
        queue_segments('{pieces[0], between_pieces[0], pieces[1], behind_pieces[0], pieces[2]});
      end
      wait_idle(6000, $sformatf("blocks resumed behind a header on engine %0d", e));
    end
  endtask

  // ENTRY ENDS

  task automatic wait_items_sent(int conn, int data_items, int meta_items, int timeout, string what);
    int wait_count = 0;
    while ((items_sent(conn, LIST_DATA) < data_items || items_sent(conn, LIST_META) < meta_items) &&
           wait_count < timeout) begin
      wait_cycles(1);
      wait_count++;
    end
    if (wait_count == timeout)
      fail($sformatf("%s: items of connection %0d not sent after %0d cycles", what, conn, timeout));
  endtask

  // Until bytes more of the connection's stream than start are accepted
  task automatic wait_bytes_accepted(int conn, longint start, longint bytes, int timeout, string what);
    int wait_count = 0;
    while (bytes_accepted(conn) - start < bytes && wait_count < timeout) begin
      wait_cycles(1);
      wait_count++;
    end
    if (bytes_accepted(conn) - start < bytes)
      fail($sformatf("%s: %0d of %0d bytes of connection %0d accepted after %0d cycles", what,
                     bytes_accepted(conn) - start, bytes, conn, timeout));
  endtask

  // Bytes of a fatal connection go at the engine's full rate of 16 bytes a cycle, so an engine
  // that needs more than 300 cycles beyond that for its queued segments counts as stopped
  task automatic wait_engine_drained(int engine, int bytes, string what);
    int timeout = bytes / 16 + 300;
    int wait_count = 0;
    while (engine_queue[engine].size() != 0 && wait_count < timeout) begin
      wait_cycles(1);
      wait_count++;
    end
    if (engine_queue[engine].size() != 0)
      fail($sformatf("%s: engine %0d has not taken its %0d queued bytes after %0d cycles (engine_ready %b)", what,
                     engine, bytes, timeout, s_axis_engine_ready));
  endtask

  // A case that has failed is ended by rst_n, so that the next one starts from an idle block
  task automatic reset_after_failure(int engine, string what);
    check_counters(1 << engine, 1);
    info($sformatf("%s: rst_n after the failure", what));
    core_reset(4 * ring_period_ns);
    reset_and_reopen(0);
    wait_ready();
  endtask

  function automatic int queued_bytes(segment pieces[$]);
    int count = 0;
    foreach (pieces[i]) count += pieces[i].bytes.size();
    return count;
  endfunction

  // One PDU of 1,124 data bytes, no digests, for a transfer of one 1,024-byte entry in
  // 512-byte blocks. PDO 32 ends the entry at a lane end and PDO 24 eight bytes into a lane.
  // Two more transfers of the connection follow in the stream, and with next_posted their
  // items go out ahead of it. A neighbour connection streams beside and behind.
  task automatic beyond_entry_case(int engine, int pdo, bit next_posted);
    connection_plan plan = new(engine + ENGINES * 20);
    connection_plan next = new(plan.conn);
    connection_plan neighbour = new(engine + ENGINES * 21);
    connection_plan reuse = new(plan.conn);
    segment pieces[$];
    segment neighbour_pieces[$];
    segment queued[$];
    string what = $sformatf("data beyond the last entry, PDO %0d", pdo);
    int ttag = plan.next_ttag;
    int errors_before = errors;

    if (next_posted) what = {what, ", next transfer posted"};
    plan.add_context(ttag, random.range(0, 16'hFFFF), random.next(), 0);
    plan.add_data_entry(hosts.data(1024), 1024, 1);
    plan.add_meta_entry(hosts.meta(16), 16, 1);
    plan.add_bytes(build_h2c(ttag, 0, random.bytes(1124), pdo, 0, 0));
    next.next_ttag = ttag + 16'h0040;
    next.add_simple_transfer(1, 512, 512, hosts, random);
    next.add_simple_transfer(1, 4096, 4096, hosts, random);
    plan.add_bytes(next.payload);
    post_plan(plan);
    if (next_posted) begin
      post_plan(next);
      wait_items_sent(plan.conn, 4, 2, 1000, what);
    end else begin
      wait_items_sent(plan.conn, 2, 1, 1000, what);
    end
    wait_cycles(20);

    neighbour.add_simple_transfer(2, 4096, 4096, hosts, random);
    post_plan(neighbour);
    cut_segments(plan.conn, plan.payload, '{pdo + 1124 + 544, 8960}, pieces);
    cut_segments(neighbour.conn, neighbour.payload, '{4128}, neighbour_pieces);
    queued = '{pieces[0], neighbour_pieces[0], pieces[1], neighbour_pieces[1]};
    queue_segments(queued);
    wait_engine_drained(engine, queued_bytes(queued), what);
    if (errors == errors_before) wait_idle(3000, what);
    if (!model.connection_fatal(plan.conn)) fail($sformatf("%s: connection %0d not fatal", what, plan.conn));
    if (errors != errors_before) begin
      reset_after_failure(engine, what);
      return;
    end

    // cleared and used again
    post_clear(plan.conn);
    wait_idle(2000, $sformatf("%s, clear", what));
    reuse.add_simple_transfer(2, 512, 1024, hosts, random);
    send_plans('{reuse}, '{8960});
    end_pool_case(engine, 3000, what);
  endtask

  // An entry where the first context of a fresh connection is due. The data and metadata
  // entries go out while the connection has no beat in the engine, so that the entry is
  // filled into the empty cursor word, or once its first header is in the engine.
  task automatic entry_first_case(int engine, int conn, bit cleared, bit after_header);
    connection_plan plan = new(conn);
    connection_plan neighbour = new(engine + ENGINES * 26);
    connection_plan reuse = new(conn);
    segment pieces[$];
    segment neighbour_pieces[$];
    string what = "entry for a connection fresh from ";
    int errors_before = errors;
    longint start;

    if (cleared) what = {what, "a clear"};
    else what = {what, "rst_n"};
    if (after_header) what = {what, ", sent after its header"};
    else what = {what, ", sent before its stream"};

    if (cleared) begin
      connection_plan earlier = new(conn);
      earlier.add_simple_transfer(1, 512, 512, hosts, random);
      send_plans('{earlier}, '{8960});
      wait_idle(2000, $sformatf("%s, transfer before the clear", what));
      post_clear(conn);
      wait_idle(2000, $sformatf("%s, clear", what));
      plan.next_ttag = earlier.next_ttag;
    end

    plan.add_simple_transfer(1, 512, 512, hosts, random);
    plan.add_simple_transfer(1, 4096, 4096, hosts, random);
    plan.data_items.delete(0);
    plan.data_release.delete(0);
    neighbour.add_simple_transfer(1, 4096, 4096, hosts, random);
    post_plan(neighbour);
    cut_segments(conn, plan.payload, '{28 + 512 + 4, 8960}, pieces);
    cut_segments(neighbour.conn, neighbour.payload, '{8960}, neighbour_pieces);

    if (!after_header) begin
      post_item(plan.data_items[0]);
      post_item(plan.meta_items[0]);
      wait_items_sent(conn, 1, 1, 1000, what);
      wait_cycles(20);
      queue_segments('{pieces[0], neighbour_pieces[0], pieces[1]});
    end else begin
      start = bytes_accepted(conn);
      queue_segments('{pieces[0], neighbour_pieces[0], pieces[1]});
      wait_bytes_accepted(conn, start, 28, 1000, what);
      wait_cycles(30);
      post_item(plan.data_items[0]);
      post_item(plan.meta_items[0]);
    end
    wait_idle(3000, what);
    if (!model.connection_fatal(conn)) fail($sformatf("%s: connection %0d not fatal", what, conn));
    if (errors != errors_before) begin
      reset_after_failure(engine, what);
      return;
    end

    post_clear(conn);
    wait_idle(2000, $sformatf("%s, clear", what));
    reuse.next_ttag = plan.next_ttag;
    reuse.add_simple_transfer(1, 4096, 4096, hosts, random);
    send_plans('{reuse}, '{8960});
    end_pool_case(engine, 3000, what);
  endtask

  // +case=N runs case N alone
  function automatic bit case_selected(int number);
    int only = -1;
    void'($value$plusargs("case=%d", only));
    return only < 0 || only == number;
  endfunction

  // A run that goes on with a second set of cases starts it from rst_n, with the rate window
  // and the counters of the first set left behind
  task automatic restart_run(string what);
    info($sformatf("rst_n before the %s cases", what));
    core_reset(4 * ring_period_ns);
    reset_and_reopen(0);
    wait_ready();
    first_beat_cycle = -1;
    engine_idle_cycle = '{default: -1};
    bytes_by_cycle.delete();
  endtask

  task automatic run_entry_ends();
    max_cycles = cycle + 150000;
    for (int variant = 0; variant < 4; variant++)
      if (case_selected(variant)) beyond_entry_case(variant, variant % 2 ? 24 : 32, variant / 2);
    for (int variant = 0; variant < 4; variant++)
      if (case_selected(4 + variant)) entry_first_case(variant, variant + ENGINES * (22 + variant), variant / 2, variant % 2);
    check_counters('1, 1);
  endtask

  // CLEARS

  // The cleared connection's new transfer and the four PDUs of its next one alternate with
  // the four PDUs of a neighbour's transfer, one PDU a segment, so that the engine starts
  // nine runs after the clear.
  // Read the counters here only on a failure, before its rst_n, because reading one
  // engine's counters takes about 1,000 cycles. The check at the end of the clear cases
  // covers them otherwise.
  task automatic traffic_after_clear(int engine, connection_plan reuse, connection_plan neighbour, string what);
    connection_plan other = new(neighbour.conn);
    segment lists[$][$];
    segment merged[$];
    segment pieces[$];
    segment other_pieces[$];
    int first_pdu = reuse.payload.size();

    other.next_ttag = neighbour.next_ttag;
    reuse.add_simple_transfer(1, 512, 128, hosts, random);
    other.add_simple_transfer(1, 512, 128, hosts, random);
    post_plan(reuse);
    post_plan(other);
    cut_segments(reuse.conn, reuse.payload, '{first_pdu, 28 + 128 + 4}, pieces);
    cut_segments(other.conn, other.payload, '{28 + 128 + 4}, other_pieces);
    lists.push_back(pieces);
    lists.push_back(other_pieces);
    interleave(lists, merged);
    queue_segments(merged);
    what = {what, ", nine PDUs after the clear"};
    wait_idle(3000, what);
    if (!work_left() && source_items_left() == 0) return;
    if (source_items_left() != 0) fail($sformatf("%s: %0d items unsent", what, source_items_left()));
    reset_after_failure(engine, what);
  endtask

  // Data entries of 400 and 624 bytes. Once the context and the first entry are sent,
  // desc_credit_ready is held low, so the second entry's credit stays in the block. The
  // connection drops after 500 data bytes of a PDU of 1,024, and its clear goes out while
  // its lane waits for the second entry. A neighbour connection's segment waits behind.
  task automatic cleared_entry_wait_case(int engine);
    connection_plan plan = new(engine + ENGINES * 30);
    connection_plan neighbour = new(engine + ENGINES * 31);
    connection_plan reuse = new(plan.conn);
    transfer_spec spec = new();
    segment pieces[$];
    segment neighbour_pieces[$];
    string what = $sformatf("clear of a connection waiting for its second entry, engine %0d", engine);
    int errors_before = errors;
    int wait_count = 0;

    neighbour.add_simple_transfer(1, 4096, 4096, hosts, random);
    post_plan(neighbour);
    wait_items_sent(neighbour.conn, 2, 1, 1000, what);

    spec.block_size = 512;
    spec.blocks = 2;
    spec.entry_bytes = '{400, 624};
    spec.pdo = 24;
    spec.header_digest = 0;
    spec.data_digest = 0;
    plan.add_transfer(spec, hosts, random);
    post_item(plan.data_items[0]);
    post_item(plan.data_items[1]);
    post_item(plan.meta_items[0]);
    wait_items_sent(plan.conn, 2, 1, 1000, what);
    credit_ready_percent = 0;

    cut_segments(plan.conn, plan.payload, '{24 + 500}, pieces);
    cut_segments(neighbour.conn, neighbour.payload, '{8960}, neighbour_pieces);
    queue_segments('{pieces[0], neighbour_pieces[0]});
    wait_bytes_accepted(plan.conn, 0, 24 + 500, 1000, what);
    wait_cycles(40);
    if (desc_credit_valid && desc_credit_conn == plan.conn && desc_credit_kind == EVENT_DATA_CREDIT)
      info($sformatf("%s: clear of connection %0d with a data credit offered", what, plan.conn));
    else
      info($sformatf("%s: clear of connection %0d with no data credit offered", what, plan.conn));
    post_clear(plan.conn);
    while ((direct_items.size() != 0 || desc_pending) && wait_count < 1000) begin
      wait_cycles(1);
      wait_count++;
    end
    wait_cycles(4);
    credit_ready_percent = 100;
    wait_idle(3000, what);
    if (errors != errors_before) begin
      reset_after_failure(engine, what);
      return;
    end

    reuse.next_ttag = plan.next_ttag;
    reuse.add_simple_transfer(2, 512, 1024, hosts, random);
    traffic_after_clear(engine, reuse, neighbour, what);
  endtask

  // The stream ends inside an H2CData header after its TTAG bytes, with no next context
  // posted, and the clear follows. A neighbour connection's segment waits behind.
  task automatic cleared_context_wait_case(int engine);
    connection_plan plan = new(engine + ENGINES * 32);
    connection_plan next = new(plan.conn);
    connection_plan neighbour = new(engine + ENGINES * 33);
    connection_plan reuse = new(plan.conn);
    segment pieces[$];
    segment neighbour_pieces[$];
    string what = $sformatf("clear of a connection waiting for its next context, engine %0d", engine);
    int header_bytes = random.range(12, 23);
    int errors_before = errors;

    plan.add_simple_transfer(1, 512, 512, hosts, random);
    post_plan(plan);
    next.next_ttag = plan.next_ttag;
    next.add_simple_transfer(1, 512, 512, hosts, random);
    plan.add_bytes(next.payload);
    neighbour.add_simple_transfer(1, 4096, 4096, hosts, random);
    post_plan(neighbour);
    cut_segments(plan.conn, plan.payload, '{28 + 512 + 4 + header_bytes}, pieces);
    cut_segments(neighbour.conn, neighbour.payload, '{8960}, neighbour_pieces);
    queue_segments('{pieces[0], neighbour_pieces[0]});
    wait_bytes_accepted(plan.conn, 0, 28 + 512 + 4 + header_bytes, 1000, what);
    wait_cycles(40);
    info($sformatf("%s: clear of connection %0d after %0d header bytes", what, plan.conn, header_bytes));
    post_clear(plan.conn);
    wait_idle(3000, what);
    if (errors != errors_before) begin
      reset_after_failure(engine, what);
      return;
    end

    reuse.next_ttag = next.next_ttag;
    reuse.add_simple_transfer(1, 512, 512, hosts, random);
    traffic_after_clear(engine, reuse, neighbour, what);
  endtask

  // A transfer of one or two 512-byte blocks, every item posted, its stream cut after a
  // data byte inside a host line, and the clear sent delay cycles after the last beat
  task automatic cut_transfer_clear(int conn, int delay);
    connection_plan plan = new(conn);
    int blocks = random.range(1, 2);
    int cut = random.range(1, 512 * blocks - 1);
    segment pieces[$];
    string what = $sformatf("clear %0d cycles after a cut on connection %0d", delay, conn);
    longint start = bytes_accepted(conn);

    if (cut % 64 == 0) cut += random.range(1, 63);
    if (cut >= 512 * blocks) cut = 512 * blocks - 1;
    plan.next_ttag = plan.next_ttag + 16'h0040 * delay;
    plan.add_simple_transfer(blocks, 512, 512 * blocks, hosts, random);
    post_plan(plan);
    wait_items_sent(conn, 1 + 1, 1, 1000, what);
    cut_segments(conn, plan.payload, '{28 + cut}, pieces);
    queue_segments('{pieces[0]});
    wait_bytes_accepted(conn, start, 28 + cut, 1000, what);
    wait_cycles(delay);
    post_clear(conn);
    wait_idle(2000, what);
  endtask

  task automatic run_clears();
    int clears = 0;
    max_cycles = cycle + 100000;
    for (int e = 0; e < ENGINES; e++) begin
      if (case_selected(0)) cleared_entry_wait_case(e);
      if (case_selected(1)) cleared_context_wait_case(e);
    end

    if (case_selected(2)) begin
      b_delay_max = 7;
      for (int delay = 1; delay <= 24; delay++)
        for (int e = 0; e < ENGINES; e++) begin
          cut_transfer_clear(e + ENGINES * (40 + delay % 4), delay);
          clears++;
        end
      b_delay_max = 4;
      info($sformatf("clears after a cut: %0d of %0d came before their writes were acknowledged", early_clears,
                     clears));
    end
    check_counters('1, 1);
  endtask

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.74;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    drive_delay_ns = period_ns * 0.2;
    random = new(seed);
    hosts = new();
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(3.3);
        forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
      end
    join_none
    model = new();
    info($sformatf("run %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns));
    start_up();
    if (!(test_name inside {"workload", "latency", "idle", "one_engine", "splits", "errors", "resets", "ring_bist", "backpressure", "transfers", "starvation", "pdo32"})) begin
      fail($sformatf("no run named %s", test_name));
      run_finished = 1;
    end
    run_started = 1;
    wait (run_finished);
    final_checks();
    finish_run();
  end

  // RUNS
  // Each run starts from an initial block of its own. With every run in one block, Verilator
  // inlined all tasks into one C++ function of 350,000 lines, which took the compiler over 90
  // minutes at -O1.
  initial begin
    wait (run_started);
    if (test_name == "workload") begin
      run_workload();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "latency") begin
      run_latency();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "idle") begin
      run_idle();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "one_engine") begin
      run_one_engine();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "splits") begin
      run_splits();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "errors") begin
      run_errors();
      restart_run("entry ends");
      run_entry_ends();
      restart_run("clears");
      run_clears();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "resets") begin
      run_resets();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "ring_bist") begin
      run_ring_bist();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "backpressure") begin
      run_backpressure();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "transfers") begin
      run_transfers();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "starvation") begin
      run_starvation();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "pdo32") begin
      run_pdo32();
      restart_run("metadata pairs");
      run_metadata_pairs();
      restart_run("32 KiB transfer");
      run_long_transfers();
      restart_run("metadata singles");
      run_metadata_singles();
      restart_run("8 data entries");
      data_entry_rate(8);
      if ($test$plusargs("data_entry_rate_cases")) begin
        restart_run("2 data entries");
        data_entry_rate(2);
        restart_run("4 data entries");
        data_entry_rate(4);
        restart_run("16 data entries");
        data_entry_rate(16);
      end
      run_finished = 1;
    end
  end

endmodule
