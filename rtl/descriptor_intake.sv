// Descriptor port, format checks, steering to the engines and credit return merge.
module descriptor_intake #(
  parameter int ENGINES = 4,
  localparam int USER_W = $clog2(128 * ENGINES)
) (
  input  logic                    clk,
  input  logic                    reset,

  // CONTROL
  input  logic                    ports_enable,
  input  logic [ENGINES-1:0]      engine_bist_lock,

  // DESCRIPTOR PORT
  input  logic                    desc_valid,
  output logic                    desc_ready,
  input  logic [127:0]            desc_data,

  // CREDIT PORT
  output logic                    desc_credit_valid,
  input  logic                    desc_credit_ready,
  output logic [USER_W-1:0]       desc_credit_conn,
  output logic [2:0]              desc_credit_kind,

  // TOWARD THE ENGINES
  output logic [127:0]            item_data,
  output logic [ENGINES-1:0]      item_write,
  input  logic [ENGINES-1:0]      item_room,        // room for two more items
  input  logic [ENGINES-1:0]      item_last_room,   // room for one, with no other item on its way
  output logic [ENGINES-1:0]      item_pending,     // gate look-ahead
  output logic [1:0][31:0]        queued_data,      // bits [127:96] of each queue entry
  output logic [1:0]              queued_valid,
  input  logic [ENGINES-1:0][1:0] queued_reserved,  // the entry's list holds a reserved slot

  // RETURNS FROM THE ENGINES
  input  logic [ENGINES-1:0]      credit_valid,
  input  logic [ENGINES-1:0][6:0] credit_index,
  input  logic [ENGINES-1:0][2:0] credit_kind,
  output logic [ENGINES-1:0]      credit_taken,

  // EVENTS
  output logic                    descriptor_format_error,
  output logic                    descriptor_bist_drop
);

  localparam int CONNECTIONS = 128 * ENGINES;
  localparam int SOURCES = ENGINES + 1;
  localparam int SOURCE_W = $clog2(SOURCES);
  localparam int OWN_SOURCE = ENGINES;
  localparam logic [31:0] LARGEST_LENGTH = 32'h0010_0000;

  localparam logic [3:0] KIND_DATA = 4'd0;
  localparam logic [3:0] KIND_METADATA = 4'd1;
  localparam logic [3:0] KIND_CLEAR = 4'd3;

  // INPUT QUEUE
  // Two entries written in turn. A stalled head changes only the pointers,
  // so the checks drive a handful of flops and desc_ready can come from a flop.
  logic [1:0][127:0]  entry_data;
  logic               write_pointer;
  logic               read_pointer;
  logic [1:0]         entry_count;
  logic [1:0]         next_entry_count;
  logic [1:0]         entry_valid;
  logic               port_accept;
  logic               head_valid;
  logic [127:0]       head_data;
  logic               head_move;
  logic [1:0]         entry_written;    // in the last cycle
  logic [1:0]         entry_written_before;

  assign port_accept = desc_valid & desc_ready;
  assign head_valid = entry_count != 2'd0;
  assign head_data = entry_data[read_pointer];
  assign next_entry_count = entry_count + {1'b0, port_accept} - {1'b0, head_move};

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      entry_valid[i] = entry_count == 2'd2 || (head_valid && read_pointer == 1'(i));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      entry_count <= 2'd0;
      desc_ready <= 1'b0;
    end else begin
      write_pointer <= write_pointer ^ port_accept;
      read_pointer <= read_pointer ^ head_move;
      entry_count <= next_entry_count;
      desc_ready <= ports_enable & (next_entry_count != 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (port_accept && write_pointer == 1'(i)) begin
        entry_data[i] <= desc_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_written <= '0;
      entry_written_before <= '0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        entry_written[i] <= port_accept & (write_pointer == 1'(i));
      end
      entry_written_before <= entry_written;
    end
  end

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      queued_data[i] = entry_data[i][127:96];
    end
  end

  assign queued_valid = entry_valid;

  // FORMAT CHECKS
  logic [3:0]              head_kind;
  logic [15:0]             head_conn;
  logic [31:0]             head_length;
  logic [2:0]              head_address_low;
  logic [1:0][ENGINES-1:0] entry_engine;
  logic [ENGINES-1:0]      head_engine;
  logic                    kind_reserved;
  logic                    conn_out_of_range;
  logic                    data_length_bad;
  logic                    metadata_length_bad;
  logic                    length_bad;
  logic                    engine_locked;
  logic                    engine_room;
  logic                    head_settled;
  logic [ENGINES-1:0]      head_reserved;
  logic [ENGINES-1:0]      head_last;

  assign head_kind = head_data[127:124];
  assign head_conn = head_data[111:96];
  assign head_length = head_data[95:64];
  assign head_address_low = head_data[2:0];

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      for (int e = 0; e < ENGINES; e++) begin
        entry_engine[i][e] = entry_data[i][96+:USER_W] % USER_W'(ENGINES) == USER_W'(e);
      end
    end
  end

  assign head_engine = entry_engine[read_pointer];

  assign kind_reserved = head_kind[3] | head_kind[2];
  assign conn_out_of_range = 32'(head_conn) >= CONNECTIONS;
  assign data_length_bad = head_length < 32'd16 || head_length > LARGEST_LENGTH;
  assign metadata_length_bad = head_length < 32'd8 || head_length > LARGEST_LENGTH
                               || head_length[2:0] != 3'd0 || head_address_low != 3'd0;
  assign length_bad = (head_kind == KIND_DATA & data_length_bad)
                      | (head_kind == KIND_METADATA & metadata_length_bad);
  assign engine_locked = |(head_engine & engine_bist_lock);

  // A clear takes no slot, and an item whose list holds a reserved slot needs no free one.
  // The engines answer for each entry from its words of two cycles ago, since an engine's
  // clock may start a cycle after the entry arrives, and the answer counts only while no
  // other item is on its way to that engine.
  assign head_settled = ~entry_written[read_pointer] & ~entry_written_before[read_pointer];

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      head_reserved[e] = queued_reserved[e][read_pointer] & head_settled & ~item_write[e];
      head_last[e] = item_last_room[e] & ~item_write[e];
    end
  end

  assign engine_room = (head_kind == KIND_CLEAR) | (|(head_engine & (item_room | head_reserved | head_last)));

  // HEAD ACTION
  // Checks run in this order: kind and connection range, engine lock, length.
  logic drop_format;
  logic drop_locked;
  logic drop_with_credit;
  logic steer;
  logic own_credit_valid;

  assign drop_format = kind_reserved | conn_out_of_range;
  assign drop_locked = ~drop_format & engine_locked;
  assign drop_with_credit = ~drop_format & ~engine_locked & length_bad;
  assign steer = ~drop_format & ~engine_locked & ~length_bad;

  assign head_move = head_valid & (drop_format
                                   | drop_locked
                                   | (drop_with_credit & ~own_credit_valid)
                                   | (steer & engine_room));

  // ITEM REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      item_write <= '0;
      descriptor_format_error <= 1'b0;
      descriptor_bist_drop <= 1'b0;
    end else begin
      item_write <= {ENGINES{head_move & steer}} & head_engine;
      descriptor_format_error <= head_move & (drop_format | drop_with_credit);
      descriptor_bist_drop <= head_move & drop_locked;
    end
  end

  // Loading on every valid head is harmless: item_write qualifies it.
  always_ff @(posedge clk) begin
    if (head_valid) begin
      item_data <= head_data;
    end
  end

  assign item_pending = ({ENGINES{entry_valid[0]}} & entry_engine[0])
                        | ({ENGINES{entry_valid[1]}} & entry_engine[1])
                        | item_write;

  // OWN CREDIT RETURN
  logic [USER_W-1:0] own_credit_conn;
  logic [2:0]        own_credit_kind;
  logic [SOURCES-1:0] grant;

  always_ff @(posedge clk) begin
    if (reset) begin
      own_credit_valid <= 1'b0;
    end else if (head_move & drop_with_credit) begin
      own_credit_valid <= 1'b1;
    end else if (grant[OWN_SOURCE]) begin
      own_credit_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (head_move & drop_with_credit) begin
      own_credit_conn <= head_conn[USER_W-1:0];
      own_credit_kind <= {2'b00, head_kind[0]};
    end
  end

  // ENGINE RETURN QUEUES
  // Two entries an engine, so that credit_taken comes from a flop and one
  // engine alone can still return an event every cycle.
  logic [ENGINES-1:0]             first_valid;
  logic [ENGINES-1:0]             second_valid;
  logic [ENGINES-1:0][USER_W-1:0] first_conn;
  logic [ENGINES-1:0][USER_W-1:0] second_conn;
  logic [ENGINES-1:0][2:0]        first_kind;
  logic [ENGINES-1:0][2:0]        second_kind;
  logic [ENGINES-1:0]             return_push;
  logic [ENGINES-1:0][USER_W-1:0] return_conn;
  logic [ENGINES-1:0]             kept_valid;
  logic [ENGINES-1:0]             next_first_valid;
  logic [ENGINES-1:0]             next_second_valid;

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      return_push[e] = credit_valid[e] & credit_taken[e];
      return_conn[e] = USER_W'(credit_index[e]) * USER_W'(ENGINES) + USER_W'(e);
      kept_valid[e] = grant[e] ? second_valid[e] : first_valid[e];
      next_first_valid[e] = kept_valid[e] | return_push[e];
      next_second_valid[e] = (first_valid[e] & second_valid[e] & ~grant[e])
                             | (kept_valid[e] & return_push[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      first_valid <= '0;
      second_valid <= '0;
      credit_taken <= '0;
    end else begin
      first_valid <= next_first_valid;
      second_valid <= next_second_valid;
      credit_taken <= ~next_second_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (grant[e] & second_valid[e]) begin
        first_conn[e] <= second_conn[e];
        first_kind[e] <= second_kind[e];
      end else if (return_push[e] & ~kept_valid[e]) begin
        first_conn[e] <= return_conn[e];
        first_kind[e] <= credit_kind[e];
      end
      if (return_push[e] & kept_valid[e]) begin
        second_conn[e] <= return_conn[e];
        second_kind[e] <= credit_kind[e];
      end
    end
  end

  // ROUND-ROBIN MERGE
  // The arbiter only runs while the skid register is empty, so the port's
  // ready input reaches no further than the two output registers.
  logic [SOURCES-1:0]  request;
  logic [SOURCES-1:0]  after_last;
  logic [SOURCES-1:0]  masked_request;
  logic [SOURCES-1:0]  chosen_request;
  logic [SOURCE_W-1:0] last_grant;
  logic [USER_W-1:0]   grant_conn;
  logic [2:0]          grant_kind;
  logic                skid_valid;
  logic [USER_W-1:0]   skid_conn;
  logic [2:0]          skid_kind;

  assign request = {SOURCES{~skid_valid}} & {own_credit_valid, first_valid};

  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      after_last[s] = SOURCE_W'(s) > last_grant;
    end
  end

  assign masked_request = request & after_last;
  assign chosen_request = |masked_request ? masked_request : request;
  assign grant = chosen_request & (~chosen_request + SOURCES'(1));

  always_comb begin
    grant_conn = '0;
    grant_kind = '0;
    for (int e = 0; e < ENGINES; e++) begin
      grant_conn = grant_conn | ({USER_W{grant[e]}} & first_conn[e]);
      grant_kind = grant_kind | ({3{grant[e]}} & first_kind[e]);
    end
    grant_conn = grant_conn | ({USER_W{grant[OWN_SOURCE]}} & own_credit_conn);
    grant_kind = grant_kind | ({3{grant[OWN_SOURCE]}} & own_credit_kind);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      last_grant <= SOURCE_W'(OWN_SOURCE);
    end else begin
      for (int s = 0; s < SOURCES; s++) begin
        if (grant[s]) begin
          last_grant <= SOURCE_W'(s);
        end
      end
    end
  end

  // CREDIT OUTPUT AND SKID
  logic output_free;
  logic any_grant;

  assign output_free = ~desc_credit_valid | desc_credit_ready;
  assign any_grant = |grant;

  always_ff @(posedge clk) begin
    if (reset) begin
      desc_credit_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (output_free) begin
        desc_credit_valid <= skid_valid | any_grant;
        skid_valid <= 1'b0;
      end else if (any_grant) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      desc_credit_conn <= skid_valid ? skid_conn : grant_conn;
      desc_credit_kind <= skid_valid ? skid_kind : grant_kind;
    end
    if (any_grant) begin
      skid_conn <= grant_conn;
      skid_kind <= grant_kind;
    end
  end

endmodule
