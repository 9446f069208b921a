// Three-beat ingress buffer of one engine; the oldest beat stays in place until its lanes are issued.
module ingress_buffer (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,

  // BEAT FROM THE DISPATCHER
  input  logic         write,
  input  logic [511:0] write_data,
  input  logic [6:0]   write_bytes,
  input  logic         write_last,
  input  logic [6:0]   write_index,
  output logic [2:0]   free,         // registered count of free entries

  // LANES OF THE OLDEST BEAT
  input  logic [1:0]   next_lane,    // lane of the oldest beat offered in the next cycle
  output logic [127:0] lane_data,
  output logic [6:0]   head_bytes,
  output logic [6:0]   second_bytes, // the beat after the oldest
  input  logic         pop,          // the oldest beat's last lane is issued

  // INDICES HELD, OLDEST FIRST
  output logic [2:0]   held_valid,
  output logic [6:0]   held_index [3]
);

  localparam int ENTRIES = 3;

  logic [3:0][127:0]      entry_data [ENTRIES];
  logic [6:0]             queue_bytes [ENTRIES];
  logic [6:0]             queue_index [ENTRIES];
  logic [1:0]             head;
  logic [1:0]             next_head;
  logic [1:0]             tail;
  logic [2:0]             count;
  logic                   push;
  logic [ENTRIES-1:0]     entry_clk;

  function automatic logic [1:0] slot_after(input logic [1:0] slot, input logic [2:0] steps);
    slot_after = 2'((3'(slot) + steps) % 3'(ENTRIES));
  endfunction

  // The dispatcher writes only against the registered free count, never into a full buffer.
  assign push = write;
  assign tail = slot_after(head, count);
  assign next_head = slot_after(head, 3'(pop));

  // ENTRY STORAGE
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((push & (tail == 2'(entry))) | reset),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[entry])
    );

    logic [3:0][127:0] data;

    always_ff @(posedge entry_clk[entry]) begin
      data <= write_data;
    end

    assign entry_data[entry] = data;
  end

  // SIZES AND INDICES, OLDEST FIRST
  // These few bits move down a queue, so the oldest beat's index and size come from
  // registers rather than through the head pointer.
  always_ff @(posedge clk) begin
    for (int position = 0; position < ENTRIES; position++) begin
      if (push && (3'(position) == (count - 3'(pop)))) begin
        queue_bytes[position] <= write_bytes;
        queue_index[position] <= write_index;
      end else if (pop && (position < ENTRIES - 1)) begin
        queue_bytes[position] <= queue_bytes[position+1];
        queue_index[position] <= queue_index[position+1];
      end
    end
  end

  assign head_bytes = queue_bytes[0];
  assign second_bytes = queue_bytes[1];

  always_comb begin
    for (int position = 0; position < ENTRIES; position++) begin
      held_valid[position] = 3'(position) < count;
      held_index[position] = queue_index[position];
    end
  end

  // OLDEST BEAT
  // The lane is picked by a registered one-hot select, kept once for each quarter of the
  // lane, which takes the select decode and most of its fan-out off the parser's paths.
  logic [3:0][4*ENTRIES-1:0] pick;

  always_ff @(posedge clk) begin
    for (int quarter = 0; quarter < 4; quarter++) begin
      if (reset) begin
        pick[quarter] <= (4*ENTRIES)'(1);
      end else begin
        pick[quarter] <= (4*ENTRIES)'(1) << {next_head, next_lane};
      end
    end
  end

  always_comb begin
    lane_data = '0;
    for (int quarter = 0; quarter < 4; quarter++) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (pick[quarter][4*entry+lane]) begin
            lane_data[32*quarter+:32] = lane_data[32*quarter+:32] | entry_data[entry][lane][32*quarter+:32];
          end
        end
      end
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      head <= 2'd0;
      count <= 3'd0;
      free <= 3'(ENTRIES);
    end else begin
      head <= next_head;
      count <= count + 3'(push) - 3'(pop);
      free <= 3'(ENTRIES) - (count + 3'(push) - 3'(pop));
    end
  end

endmodule
