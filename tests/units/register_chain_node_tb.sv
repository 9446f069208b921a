// Unit test of the register chain with three nodes and model banks.
module register_chain_node_tb;

  localparam int NODES = 3;

  logic        clk = 1'b0;
  logic        reset = 1'b1;

  // request and response chains, index i is the input of node i
  logic        request_valid [NODES+1];
  logic        request_write [NODES+1];
  logic [3:0]  request_bank [NODES+1];
  logic [7:0]  request_offset [NODES+1];
  logic [31:0] request_write_data [NODES+1];
  logic        response_valid [NODES+1];
  logic [1:0]  response_status [NODES+1];
  logic [31:0] response_read_data [NODES+1];

  logic        access_valid [NODES];
  logic        access_write [NODES];
  logic [7:0]  access_offset [NODES];
  logic [31:0] access_write_data [NODES];
  logic        access_done [NODES];
  logic [31:0] access_read_data [NODES];
  logic        access_error [NODES];
  logic        wake [NODES];

  int          accesses [NODES];
  int          passed = 0;
  int          failed = 0;

  always #5 clk = !clk;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s at %0t", what, $time);
    end
  endtask

  // NODES
  for (genvar i = 0; i < NODES; i++) begin : g_node
    register_chain_node #(
      .BANK (4'(i)),
      .LAST (i == NODES - 1)
    ) dut (
      .clk                    (clk),
      .reset                  (reset),
      .request_in_valid       (request_valid[i]),
      .request_in_write       (request_write[i]),
      .request_in_bank        (request_bank[i]),
      .request_in_offset      (request_offset[i]),
      .request_in_write_data  (request_write_data[i]),
      .request_out_valid      (request_valid[i+1]),
      .request_out_write      (request_write[i+1]),
      .request_out_bank       (request_bank[i+1]),
      .request_out_offset     (request_offset[i+1]),
      .request_out_write_data (request_write_data[i+1]),
      .response_in_valid      (response_valid[i]),
      .response_in_status     (response_status[i]),
      .response_in_read_data  (response_read_data[i]),
      .response_out_valid     (response_valid[i+1]),
      .response_out_status    (response_status[i+1]),
      .response_out_read_data (response_read_data[i+1]),
      .access_valid           (access_valid[i]),
      .access_write           (access_write[i]),
      .access_offset          (access_offset[i]),
      .access_write_data      (access_write_data[i]),
      .access_done            (access_done[i]),
      .access_read_data       (access_read_data[i]),
      .access_error           (access_error[i]),
      .wake                   (wake[i])
    );

    // MODEL BANK
    // Answers after a random number of cycles. Offsets 0x80 and above are errors.
    initial begin
      access_done[i] = 1'b0;
      accesses[i]    = 0;
      forever begin
        @(posedge clk);
        #1;
        if (access_valid[i] && !access_done[i]) begin
          accesses[i]++;
          repeat ($urandom_range(0, 4)) begin
            @(posedge clk);
            #1;
            check(access_valid[i] && wake[i], "access held until done");
          end
          access_done[i]      = 1'b1;
          access_read_data[i] = {4'(i), 4'h0, access_offset[i], access_write_data[i][15:0]};
          access_error[i]     = access_offset[i][7];
          @(posedge clk);
          #1;
          access_done[i]      = 1'b0;
        end
      end
    end
  end

  assign response_valid[0]     = 1'b0;
  assign response_status[0]    = 2'b00;
  assign response_read_data[0] = '0;

  // One request into node 0, then wait for its response at the end.
  task automatic transfer(input logic [3:0] bank, input logic [7:0] offset, input logic write);
    logic [31:0] data;
    int          accesses_before [NODES];
    int          cycles;
    bit          in_range;
    data     = $urandom;
    in_range = (int'(bank) < NODES);
    for (int i = 0; i < NODES; i++) begin
      accesses_before[i] = accesses[i];
    end
    @(posedge clk);
    #2;
    request_valid[0]      = 1'b1;
    request_write[0]      = write;
    request_bank[0]       = bank;
    request_offset[0]     = offset;
    request_write_data[0] = data;
    @(posedge clk);
    #2;
    request_valid[0] = 1'b0;
    cycles = 0;
    while (!response_valid[NODES] && cycles < 40) begin
      @(posedge clk);
      #2;
      cycles++;
    end
    check(response_valid[NODES], "response arrives");
    if (in_range && !offset[7]) begin
      check(response_status[NODES] == 2'b00, "status ok");
      check(response_read_data[NODES] == {bank, 4'h0, offset, data[15:0]}, "read data");
    end else begin
      check(response_status[NODES] == 2'b10, "status address error");
    end
    if (!in_range) begin
      check(response_read_data[NODES] == '0, "no data on unclaimed request");
    end
    for (int i = 0; i < NODES; i++) begin
      check(accesses[i] - accesses_before[i] == ((4'(i) == bank) ? 1 : 0), "only the addressed bank is accessed");
    end
    @(posedge clk);
    #2;
    check(!response_valid[NODES], "one response only");
    for (int i = 0; i < NODES; i++) begin
      check(!access_valid[i], "no access left");
    end
  endtask

  initial begin
    request_valid[0] = 1'b0;
    repeat (3) @(posedge clk);
    #2;
    reset = 1'b0;
    repeat (2) @(posedge clk);

    for (int bank = 0; bank < NODES; bank++) begin
      transfer(4'(bank), 8'h05, 1'b0);
      transfer(4'(bank), 8'h81, 1'b1);
    end
    transfer(4'd3, 8'h00, 1'b0);
    transfer(4'd15, 8'h00, 1'b1);
    repeat (200) begin
      transfer(4'($urandom_range(0, 4)), 8'($urandom), 1'($urandom));
    end

    if (failed != 0) begin
      $fatal(1, "%0d passed, %0d failed", passed, failed);
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
