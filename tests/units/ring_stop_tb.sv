// Unit test of the ring stop with a model of the bridge.
module ring_stop_tb;

  localparam logic [7:0] STATION = 8'h01;

  logic        ring_clk = 1'b0;
  logic        ring_reset = 1'b1;
  logic        ring_in_valid = 1'b0;
  logic [63:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [63:0] ring_out_data;

  logic        bridge_request_ready = 1'b0;
  logic        bridge_request_valid;
  logic        bridge_request_write;
  logic [3:0]  bridge_request_tag;
  logic [3:0]  bridge_request_bank;
  logic [7:0]  bridge_request_offset;
  logic [31:0] bridge_request_write_data;
  logic        bridge_response_valid = 1'b0;
  logic [1:0]  bridge_response_status = '0;
  logic [3:0]  bridge_response_tag = '0;
  logic [3:0]  bridge_response_bank = '0;
  logic [7:0]  bridge_response_offset = '0;
  logic [31:0] bridge_response_data = '0;

  int          passed = 0;
  int          failed = 0;

  // bridge model
  bit          bridge_busy = 1'b0;
  int          bridge_delay = 0;
  logic [63:0] bridge_request;
  int          ready_percent = 75;

  // reference of the output
  logic [63:0] response_queue [$];
  bit          expected_valid = 1'b0;
  logic [63:0] expected_data;
  int          forwarded = 0;
  int          accepted = 0;
  int          refused = 0;
  int          responses = 0;
  int          largest_queue = 0;

  ring_stop #(
    .STATION (STATION)
  ) dut (
    .ring_clk                  (ring_clk),
    .ring_reset                (ring_reset),
    .ring_in_valid             (ring_in_valid),
    .ring_in_data              (ring_in_data),
    .ring_out_valid            (ring_out_valid),
    .ring_out_data             (ring_out_data),
    .bridge_request_ready      (bridge_request_ready),
    .bridge_request_valid      (bridge_request_valid),
    .bridge_request_write      (bridge_request_write),
    .bridge_request_tag        (bridge_request_tag),
    .bridge_request_bank       (bridge_request_bank),
    .bridge_request_offset     (bridge_request_offset),
    .bridge_request_write_data (bridge_request_write_data),
    .bridge_response_valid     (bridge_response_valid),
    .bridge_response_status    (bridge_response_status),
    .bridge_response_tag       (bridge_response_tag),
    .bridge_response_bank      (bridge_response_bank),
    .bridge_response_offset    (bridge_response_offset),
    .bridge_response_data      (bridge_response_data)
  );

  always #5 ring_clk = !ring_clk;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s at %0t", what, $time);
    end
  endtask

  function automatic logic [63:0] response_packet(input logic [1:0] status, input logic [63:0] request,
                                                  input logic [31:0] data);
    return {STATION, 2'b10, status, request[51:36], 4'b0000, data};
  endfunction

  // REFERENCE
  // Sampled mid-cycle: the ring stop takes these values on the next edge.
  // Responses queue in the order bridge then refusal, and a free slot takes
  // the oldest.
  always @(negedge ring_clk) begin
    logic local_request;
    logic forward;
    local_request = ring_in_valid && ring_in_data[63:56] == STATION && !ring_in_data[55];
    forward       = ring_in_valid && !local_request;
    check(bridge_request_valid == (local_request && bridge_request_ready && !ring_reset)
          || ring_reset, "request handed to the bridge only when ready");
    if (ring_reset) begin
      response_queue.delete();
      expected_valid = 1'b0;
    end else begin
      if (bridge_request_valid) begin
        check(bridge_request_write == (ring_in_data[55:54] == 2'b01)
              && bridge_request_tag == ring_in_data[51:48]
              && bridge_request_bank == ring_in_data[47:44]
              && bridge_request_offset == ring_in_data[43:36]
              && bridge_request_write_data == ring_in_data[31:0], "request fields");
        accepted++;
      end
      if (bridge_response_valid) begin
        response_queue.push_back({STATION, 2'b10, bridge_response_status, bridge_response_tag,
                                  bridge_response_bank, bridge_response_offset, 4'b0000,
                                  bridge_response_data});
      end
      if (local_request && !bridge_request_ready) begin
        response_queue.push_back(response_packet(2'b01, ring_in_data,
                                 (ring_in_data[55:54] == 2'b01) ? ring_in_data[31:0] : 32'h0));
        refused++;
      end
      if (forward) begin
        expected_valid = 1'b1;
        expected_data  = ring_in_data;
        forwarded++;
      end else if (response_queue.size() != 0) begin
        expected_valid = 1'b1;
        expected_data  = response_queue.pop_front();
        responses++;
      end else begin
        expected_valid = 1'b0;
      end
      if (response_queue.size() > largest_queue) begin
        largest_queue = response_queue.size();
      end
    end
  end

  always @(posedge ring_clk) begin
    #1;
    check(ring_out_valid == expected_valid, "output valid");
    if (expected_valid) begin
      check(ring_out_data == expected_data, "output packet");
    end
  end

  // BRIDGE MODEL
  // Holds one request and answers it after a few cycles.
  always @(posedge ring_clk) begin
    logic accept;
    accept = bridge_request_valid;
    #1;
    bridge_response_valid = 1'b0;
    if (ring_reset) begin
      bridge_busy = 1'b0;
    end else if (accept) begin
      bridge_busy    = 1'b1;
      bridge_delay   = $urandom_range(0, 6);
      bridge_request = ring_in_data;
    end else if (bridge_busy && bridge_delay == 0) begin
      bridge_response_valid  = 1'b1;
      bridge_response_status = 2'($urandom_range(0, 2));
      bridge_response_tag    = bridge_request[51:48];
      bridge_response_bank   = bridge_request[47:44];
      bridge_response_offset = bridge_request[43:36];
      bridge_response_data   = ~bridge_request[31:0];
      bridge_busy            = 1'b0;
    end else if (bridge_busy) begin
      bridge_delay--;
    end
    bridge_request_ready = !ring_reset && !bridge_busy && ($urandom_range(1, 100) <= ready_percent);
  end

  // TRAFFIC
  task automatic drive(input int cycles, input int idle_percent, input int local_percent);
    repeat (cycles) begin
      @(posedge ring_clk);
      #1;
      ring_in_valid = ($urandom_range(1, 100) > idle_percent);
      ring_in_data  = {$urandom, $urandom};
      ring_in_data[35:32] = 4'b0000;
      if ($urandom_range(1, 100) <= local_percent) begin
        ring_in_data[63:56] = STATION;
      end else if ($urandom_range(0, 3) == 0) begin
        // a response or reserved packet naming this station
        ring_in_data[63:56] = STATION;
        ring_in_data[55]    = 1'b1;
      end
    end
  endtask

  initial begin
    repeat (3) @(posedge ring_clk);
    #1;
    ring_reset = 1'b0;

    drive(3000, 30, 30);
    drive(3000, 0, 20);
    drive(3000, 0, 90);
    ready_percent = 100;
    drive(2000, 0, 10);
    drive(2000, 50, 50);

    // ring reset drops queued responses and idles the output
    repeat (20) begin
      drive($urandom_range(5, 60), 0, 40);
      @(posedge ring_clk);
      #1;
      ring_reset = 1'b1;
      drive($urandom_range(1, 3), 0, 40);
      @(posedge ring_clk);
      #1;
      ring_reset = 1'b0;
    end

    // drain
    drive(20, 100, 0);
    check(response_queue.size() == 0, "every response sent");
    check(largest_queue <= 1, "one response held at most");
    $display("forwarded %0d, accepted %0d, refused %0d, responses %0d", forwarded, accepted, refused, responses);

    if (failed != 0) begin
      $fatal(1, "%0d passed, %0d failed", passed, failed);
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
