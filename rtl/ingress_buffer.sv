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
  input  logic         advance,      // the next lane of the oldest beat is offered next
  output logic [127:0] lane_data,
  output logic [6:0]   head_bytes,
  output logic [6:0]   second_bytes, // the beat after the oldest
  input  logic         pop,          // the oldest beat's last lane is issued

  // INDICES HELD, OLDEST FIRST
  output logic [2:0]   held_valid,   // registered, a thermometer of the count
  output logic [6:0]   held_index [3]
);

  localparam int ENTRIES = 3;

  logic [3:0][127:0]      entry_data [ENTRIES];
  logic [6:0]             queue_bytes [ENTRIES];
  logic [6:0]             queue_index [ENTRIES];
  logic [1:0]             head;
  logic [1:0]             tail;
  logic [2:0]             count;
  logic [2:0]             count_kept;
  logic [2:0]             count_popped;
  logic                   push;
  logic [ENTRIES-1:0]     entry_clk;

  function automatic logic [1:0] slot_after(input logic [1:0] slot, input logic [2:0] steps);
    slot_after = 2'((3'(slot) + steps) % 3'(ENTRIES));
  endfunction

  // The dispatcher writes only against the registered free count, never into a full buffer.
  assign push = write;
  assign tail = slot_after(head, count);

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
  // registers rather than through the head pointer. Both outcomes of the pop are found
  // from registers, and the pop, which is late, only picks one.
  logic [6:0] bytes_kept [ENTRIES];
  logic [6:0] bytes_popped [ENTRIES];
  logic [6:0] index_kept [ENTRIES];
  logic [6:0] index_popped [ENTRIES];

  always_comb begin
    for (int position = 0; position < ENTRIES; position++) begin
      bytes_kept[position] = queue_bytes[position];
      index_kept[position] = queue_index[position];
      if (push && (3'(position) == count)) begin
        bytes_kept[position] = write_bytes;
        index_kept[position] = write_index;
      end
      bytes_popped[position] = queue_bytes[(position < ENTRIES - 1) ? position + 1 : position];
      index_popped[position] = queue_index[(position < ENTRIES - 1) ? position + 1 : position];
      if (push && (3'(position + 1) == count)) begin
        bytes_popped[position] = write_bytes;
        index_popped[position] = write_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int position = 0; position < ENTRIES; position++) begin
      queue_bytes[position] <= pop ? bytes_popped[position] : bytes_kept[position];
      queue_index[position] <= pop ? index_popped[position] : index_kept[position];
    end
  end

  assign head_bytes = queue_bytes[0];
  assign second_bytes = queue_bytes[1];

  always_comb begin
    for (int position = 0; position < ENTRIES; position++) begin
      held_index[position] = queue_index[position];
    end
  end

  // OLDEST BEAT
  // The lane is picked by a registered one-hot select, kept once for each quarter of the
  // lane, which takes the select decode and most of its fan-out off the parser's paths.
  // The next select is the same one, the next lane or the first lane of the next entry.
  logic [3:0][4*ENTRIES-1:0] pick;
  logic [3:0][4*ENTRIES-1:0] pick_next_lane;
  logic [3:0][4*ENTRIES-1:0] pick_next_entry;

  always_comb begin
    for (int quarter = 0; quarter < 4; quarter++) begin
      pick_next_lane[quarter] = '0;
      pick_next_entry[quarter] = '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        pick_next_lane[quarter][4*entry+1+:3] = pick[quarter][4*entry+:3];
        pick_next_entry[quarter][4*((entry + 1) % ENTRIES)] = |pick[quarter][4*entry+:4];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int quarter = 0; quarter < 4; quarter++) begin
      if (reset) begin
        pick[quarter] <= (4*ENTRIES)'(1);
      end else if (pop) begin
        pick[quarter] <= pick_next_entry[quarter];
      end else if (advance) begin
        pick[quarter] <= pick_next_lane[quarter];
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
  always_comb begin
    count_kept = count + 3'(push);
    count_popped = count + 3'(push) - 3'd1;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= 2'd0;
      count <= 3'd0;
      free <= 3'(ENTRIES);
      held_valid <= '0;
    end else if (pop) begin
      head <= slot_after(head, 3'd1);
      count <= count_popped;
      free <= 3'(ENTRIES) - count_popped;
      held_valid <= {push & held_valid[2], held_valid[2] | (push & held_valid[1]), held_valid[1] | push};
    end else begin
      count <= count_kept;
      free <= 3'(ENTRIES) - count_kept;
      held_valid <= {held_valid[2] | (push & held_valid[1]), held_valid[1] | (push & held_valid[0]), held_valid[0] | push};
    end
  end

endmodule
