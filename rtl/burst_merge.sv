// Round-robin merge of the engines' write bursts onto one AXI4 write master.
module burst_merge #(
  parameter int ENGINES = 4,
  parameter int DATA_W = 512,
  parameter int ID_W = (ENGINES > 1) ? $clog2(ENGINES) : 1
) (
  input  logic                              clk,
  input  logic                              reset,

  // ENGINE BURSTS
  input  logic [ENGINES-1:0]                burst_valid,
  input  logic [ENGINES-1:0][63:0]          burst_address,
  input  logic [ENGINES-1:0][7:0]           burst_length,
  input  logic [ENGINES-1:0][DATA_W-1:0]    beat_data,
  input  logic [ENGINES-1:0][DATA_W/8-1:0]  beat_strobe,
  output logic [ENGINES-1:0]                burst_start,
  output logic [ENGINES-1:0]                beat_pop,
  output logic [ENGINES-1:0]                write_response,
  output logic [ENGINES-1:0]                write_response_error,

  // WRITE MASTER
  output logic                              awvalid,
  input  logic                              awready,
  output logic [63:0]                       awaddr,
  output logic [7:0]                        awlen,
  output logic [ID_W-1:0]                   awid,
  output logic                              wvalid,
  input  logic                              wready,
  output logic [DATA_W-1:0]                 wdata,
  output logic [DATA_W/8-1:0]               wstrb,
  output logic                              wlast,
  input  logic                              bvalid,
  output logic                              bready,
  input  logic [ID_W-1:0]                   bid,
  input  logic [1:0]                        bresp,

  output logic                              busy
);

  localparam int STROBE_W = DATA_W / 8;

  // BURST STATE
  logic [ENGINES-1:0] grant;
  logic [ENGINES-1:0] last_winner;
  logic               active;
  logic [7:0]         remaining;

  // SKID REGISTER
  // The skid entry keeps wready out of the engines' pop logic: an engine beat is
  // taken only while the skid entry is empty, a flag from a register.
  logic               skid_valid;
  logic [DATA_W-1:0]  skid_data;
  logic [STROBE_W-1:0] skid_strobe;
  logic               skid_last;
  logic               skid_first;
  logic [63:0]        skid_address;
  logic [7:0]         skid_length;
  logic [ID_W-1:0]    skid_id;

  // ROUND ROBIN
  logic [ENGINES-1:0] after_winner;
  logic [ENGINES-1:0] upper_request;
  logic [ENGINES-1:0] pick;
  logic [ENGINES-1:0] pick_upper;
  logic [ENGINES-1:0] pick_any;

  always_comb begin
    after_winner = '0;
    for (int e = 1; e < ENGINES; e++) begin
      after_winner[e] = after_winner[e - 1] || last_winner[e - 1];
    end
    upper_request = burst_valid & after_winner;
    pick_upper = upper_request & ~(upper_request - ENGINES'(1));
    pick_any = burst_valid & ~(burst_valid - ENGINES'(1));
    pick = (upper_request != '0) ? pick_upper : pick_any;
  end

  // BEAT SELECT
  logic [ENGINES-1:0]  select;
  logic                take;
  logic                starting;
  logic [DATA_W-1:0]   in_data;
  logic [STROBE_W-1:0] in_strobe;
  logic [63:0]         in_address;
  logic [7:0]          in_length;
  logic [ID_W-1:0]     in_id;
  logic                in_last;

  assign select = active ? grant : pick;
  assign take = !skid_valid && (active || (burst_valid != '0));
  assign starting = take && !active;
  assign beat_pop = take ? select : '0;
  assign burst_start = starting ? select : '0;

  always_comb begin
    in_data = '0;
    in_strobe = '0;
    in_address = '0;
    in_length = '0;
    in_id = '0;
    for (int e = 0; e < ENGINES; e++) begin
      if (select[e]) begin
        in_data = in_data | beat_data[e];
        in_strobe = in_strobe | beat_strobe[e];
        in_id = in_id | ID_W'(e);
      end
      if (pick[e]) begin
        in_address = in_address | burst_address[e];
        in_length = in_length | burst_length[e];
      end
    end
    in_last = active ? (remaining == 8'd1) : (in_length == 8'd0);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      grant <= '0;
      last_winner <= '0;
      active <= 1'b0;
      remaining <= 8'd0;
    end else if (starting) begin
      grant <= pick;
      last_winner <= pick;
      active <= in_length != 8'd0;
      remaining <= in_length;
    end else if (take) begin
      active <= remaining != 8'd1;
      remaining <= remaining - 8'd1;
    end
  end

  // OUTPUT REGISTERS
  // A first beat that finds the previous AW still waiting is loaded with wvalid low
  // and its AW held aside; both go out together once awready frees the AW register.
  // The W register enable then depends on wready alone, and awready reaches only
  // the AW register.
  logic               main_waiting;
  logic [63:0]        held_address;
  logic [7:0]         held_length;
  logic [ID_W-1:0]    held_id;
  logic               candidate_valid;
  logic               candidate_first;
  logic [63:0]        candidate_address;
  logic [7:0]         candidate_length;
  logic [ID_W-1:0]    candidate_id;
  logic               main_free;
  logic               address_free;
  logic               load_main;
  logic               issue_candidate;
  logic               hold_candidate;
  logic               issue_held;

  assign main_free = !main_waiting && (!wvalid || wready);
  assign address_free = !awvalid || awready;
  assign candidate_valid = skid_valid || take;
  assign candidate_first = skid_valid ? skid_first : starting;
  assign candidate_address = skid_valid ? skid_address : in_address;
  assign candidate_length = skid_valid ? skid_length : in_length;
  assign candidate_id = skid_valid ? skid_id : in_id;
  assign load_main = candidate_valid && main_free;
  assign issue_candidate = load_main && candidate_first && address_free;
  assign hold_candidate = load_main && candidate_first && !address_free;
  assign issue_held = main_waiting && address_free;

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_valid <= 1'b0;
      wvalid <= 1'b0;
      awvalid <= 1'b0;
      main_waiting <= 1'b0;
    end else begin
      if (skid_valid) begin
        skid_valid <= !load_main;
      end else begin
        skid_valid <= take && !load_main;
      end
      if (load_main) begin
        wvalid <= !hold_candidate;
      end else if (issue_held) begin
        wvalid <= 1'b1;
      end else if (wready) begin
        wvalid <= 1'b0;
      end
      main_waiting <= hold_candidate || (main_waiting && !address_free);
      if (issue_candidate || issue_held) begin
        awvalid <= 1'b1;
      end else if (awready) begin
        awvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid && take && !load_main) begin
      skid_data <= in_data;
      skid_strobe <= in_strobe;
      skid_last <= in_last;
      skid_first <= starting;
      skid_address <= in_address;
      skid_length <= in_length;
      skid_id <= in_id;
    end
    if (load_main) begin
      wdata <= skid_valid ? skid_data : in_data;
      wstrb <= skid_valid ? skid_strobe : in_strobe;
      wlast <= skid_valid ? skid_last : in_last;
    end
    if (hold_candidate) begin
      held_address <= candidate_address;
      held_length <= candidate_length;
      held_id <= candidate_id;
    end
    if (issue_held) begin
      awaddr <= held_address;
      awlen <= held_length;
      awid <= held_id;
    end else if (issue_candidate) begin
      awaddr <= candidate_address;
      awlen <= candidate_length;
      awid <= candidate_id;
    end
  end

  // WRITE RESPONSES
  always_ff @(posedge clk) begin
    if (reset) begin
      bready <= 1'b0;
      write_response <= '0;
      write_response_error <= '0;
    end else begin
      bready <= 1'b1;
      for (int e = 0; e < ENGINES; e++) begin
        write_response[e] <= bvalid && bready && (bid == ID_W'(e));
        write_response_error[e] <= bvalid && bready && (bid == ID_W'(e)) && (bresp != 2'b00);
      end
    end
  end

  assign busy = active || skid_valid || wvalid || awvalid || main_waiting || (write_response != '0);

endmodule
