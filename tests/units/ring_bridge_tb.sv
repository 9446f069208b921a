// Unit test of the ring bridge with the reset synchronizers, under resets of either clock domain.
module ring_bridge_tb;

  // delays computed at run time can be zero
  /* verilator lint_off ZERODLY */

  localparam realtime CLK_HALF  = 0.37;
  localparam realtime RING_HALF = 5.0;
  localparam realtime RST_N_MINIMUM      = 3 * 2 * CLK_HALF;
  localparam realtime RING_RST_N_MINIMUM = 2 * 2 * RING_HALF;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        core_reset;
  logic        ring_reset;

  logic        request_ready;
  logic        request_valid = 1'b0;
  logic        request_write = 1'b0;
  logic [3:0]  request_tag = '0;
  logic [3:0]  request_bank = '0;
  logic [7:0]  request_offset = '0;
  logic [31:0] request_write_data = '0;
  logic        response_valid;
  logic [1:0]  response_status;
  logic [3:0]  response_tag;
  logic [3:0]  response_bank;
  logic [7:0]  response_offset;
  logic [31:0] response_data;

  logic        chain_request_valid;
  logic        chain_request_write;
  logic [3:0]  chain_request_bank;
  logic [7:0]  chain_request_offset;
  logic [31:0] chain_request_write_data;
  logic        chain_response_valid = 1'b0;
  logic [1:0]  chain_response_status = '0;
  logic [31:0] chain_response_read_data = '0;

  int          passed = 0;
  int          failed = 0;

  // ring-side record of the outstanding request
  bit          pending = 1'b0;
  logic [31:0] pending_id;
  logic        pending_write;
  logic [3:0]  pending_tag;
  logic [3:0]  pending_bank;
  logic [7:0]  pending_offset;
  realtime     pending_time;
  realtime     last_core_reset = -1000.0;
  logic [31:0] next_id = 32'h1000_0000;
  int          responses_ok = 0;
  int          responses_not_ready = 0;
  int          abandoned = 0;

  // core-side record
  int          executions [logic [31:0]];
  realtime     refused_time [logic [31:0]];
  bit          issued [logic [31:0]];
  int          chain_delay = -1;
  logic [31:0] chain_id;
  logic [3:0]  chain_bank;
  logic        chain_write;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s at %0t", what, $time);
    end
  endtask

  reset_control u_reset_control (
    .clk        (clk),
    .rst_n      (rst_n),
    .core_reset (core_reset),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_reset (ring_reset)
  );

  ring_bridge dut (
    .ring_clk                 (ring_clk),
    .ring_reset               (ring_reset),
    .request_ready            (request_ready),
    .request_valid            (request_valid),
    .request_write            (request_write),
    .request_tag              (request_tag),
    .request_bank             (request_bank),
    .request_offset           (request_offset),
    .request_write_data       (request_write_data),
    .response_valid           (response_valid),
    .response_status          (response_status),
    .response_tag             (response_tag),
    .response_bank            (response_bank),
    .response_offset          (response_offset),
    .response_data            (response_data),
    .clk                      (clk),
    .core_reset               (core_reset),
    .chain_request_valid      (chain_request_valid),
    .chain_request_write      (chain_request_write),
    .chain_request_bank       (chain_request_bank),
    .chain_request_offset     (chain_request_offset),
    .chain_request_write_data (chain_request_write_data),
    .chain_response_valid     (chain_response_valid),
    .chain_response_status    (chain_response_status),
    .chain_response_read_data (chain_response_read_data)
  );

  // CLOCKS
  initial begin
    #($urandom_range(0, 9999) * 0.001);
    forever #RING_HALF ring_clk = !ring_clk;
  end

  always #CLK_HALF clk = !clk;

  // CHAIN MODEL
  // One transfer at a time, answered after a random delay. Banks above 4 give
  // an address error. Read data is the inverted request word.
  always @(negedge clk) begin
    chain_response_valid <= 1'b0;
    if (core_reset) begin
      chain_delay <= -1;
    end else if (chain_request_valid) begin
      check(chain_delay < 0, "one chain transfer at a time");
      check(issued.exists(chain_request_write_data), "chain request was issued on the ring");
      if (executions.exists(chain_request_write_data)) begin
        executions[chain_request_write_data]++;
      end else begin
        executions[chain_request_write_data] = 1;
      end
      check(executions[chain_request_write_data] == 1, "request executed once");
      check(!refused_time.exists(chain_request_write_data), "no execution after a not-ready answer");
      chain_delay <= $urandom_range(0, 30);
      chain_id    <= chain_request_write_data;
      chain_bank  <= chain_request_bank;
      chain_write <= chain_request_write;
    end else if (chain_delay == 0) begin
      chain_response_valid     <= 1'b1;
      chain_response_status    <= (chain_bank <= 4) ? 2'b00 : 2'b10;
      chain_response_read_data <= (chain_bank <= 4) ? ~chain_id : '0;
      chain_delay              <= -1;
    end else if (chain_delay > 0) begin
      chain_delay <= chain_delay - 1;
    end
  end

  // RESPONSE MONITOR
  // Sampled mid-cycle, so a response seen here is taken on the next ring edge.
  always @(negedge ring_clk) begin
    if (response_valid) begin
      check(pending, "response only for a held request");
      check(response_tag == pending_tag && response_bank == pending_bank
            && response_offset == pending_offset, "response names the request");
      if (response_status == 2'b01) begin
        check($realtime - last_core_reset < 300.0, "not ready only after a core reset");
        check(response_data == (pending_write ? pending_id : 32'h0), "not-ready data");
        refused_time[pending_id] = $realtime;
        responses_not_ready++;
      end else if (pending_bank <= 4) begin
        check(response_status == 2'b00, "status ok");
        check(response_data == (pending_write ? pending_id : ~pending_id), "response data");
        responses_ok++;
      end else begin
        check(response_status == 2'b10, "status address error");
        check(response_data == (pending_write ? pending_id : 32'h0), "address error data");
        responses_ok++;
      end
      pending = 1'b0;
    end else if (pending && ring_reset) begin
      pending = 1'b0;
      abandoned++;
    end
    if (ring_reset) begin
      check(!request_ready, "not ready in ring reset");
    end
  end

  // RING DRIVER
  task automatic send_request();
    int cycles;
    cycles = 0;
    do begin
      @(negedge ring_clk);
      cycles++;
    end while (!request_ready && cycles < 200);
    check(request_ready, "bridge becomes ready");
    if (request_ready) begin
      request_valid      = 1'b1;
      request_write      = 1'($urandom);
      request_tag        = next_id[3:0];
      request_bank       = 4'($urandom_range(0, 5));
      request_offset     = 8'($urandom);
      request_write_data = next_id;
      issued[next_id]    = 1'b1;
      pending_id         = next_id;
      pending_write      = request_write;
      pending_tag        = request_tag;
      pending_bank       = request_bank;
      pending_offset     = request_offset;
      pending_time       = $realtime;
      pending            = 1'b1;
      next_id++;
      @(negedge ring_clk);
      request_valid = 1'b0;
    end
  endtask

  task automatic wait_response();
    int cycles;
    cycles = 0;
    while (pending && cycles < 200) begin
      @(negedge ring_clk);
      cycles++;
    end
    check(!pending, "request answered or dropped by a ring reset");
    pending = 1'b0;
  endtask

  // RESETS
  // kind 0 core, 1 ring, 2 both, at minimum length; kind 3 ring and kind 4
  // core, below minimum length, so that the synchronized reset lasts one cycle
  // or is missed
  task automatic pulse_reset(input int kind);
    if (kind == 0 || kind == 2 || kind == 4) begin
      last_core_reset = $realtime;
      rst_n = 1'b0;
    end
    if (kind == 1 || kind == 2 || kind == 3) begin
      ring_rst_n = 1'b0;
    end
    case (kind)
      0:       #RST_N_MINIMUM;
      3:       #(2 * RING_HALF + 1.0);
      4:       #(2 * CLK_HALF + 0.1);
      default: #RING_RST_N_MINIMUM;
    endcase
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
  endtask

  initial begin
    #30;
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;

    // TRANSFERS
    repeat (100) begin
      send_request();
      wait_response();
    end
    check(responses_not_ready == 0 && abandoned == 0, "no refusals without resets");

    // RESET IN EACH CORE CYCLE OF A TRANSFER
    for (int kind = 0; kind < 5; kind++) begin
      for (int step = 0; step < 90; step++) begin
        send_request();
        #(step * 2 * CLK_HALF);
        pulse_reset(kind);
        wait_response();
        send_request();
        wait_response();
      end
    end

    // RANDOM RESETS IN TRAFFIC
    fork
      begin
        repeat (400) begin
          send_request();
          wait_response();
          repeat ($urandom_range(0, 2)) @(negedge ring_clk);
        end
      end
      begin
        repeat (60) begin
          #($urandom_range(20, 400) * 1.0);
          pulse_reset($urandom_range(0, 4));
        end
      end
    join

    // RECOVERY
    begin
      int ok_before;
      int refused_before;
      ok_before      = responses_ok;
      refused_before = responses_not_ready;
      repeat (50) begin
        send_request();
        wait_response();
      end
      check(responses_ok - ok_before == 50 && responses_not_ready == refused_before, "clean transfers after resets");
    end
    $display("ok %0d, not ready %0d, dropped %0d", responses_ok, responses_not_ready, abandoned);

    if (failed != 0) begin
      $fatal(1, "%0d passed, %0d failed", passed, failed);
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
