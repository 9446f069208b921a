// Four-beat ingress buffer of one engine, with fall-through when empty.
module ingress_buffer (
  input  logic         clk,
  input  logic         reset,

  // BEAT FROM THE DISPATCHER
  input  logic         write,
  input  logic [511:0] write_data,
  input  logic [6:0]   write_bytes,
  input  logic         write_last,
  input  logic [6:0]   write_index,
  output logic [2:0]   free,         // registered count of free entries

  // OLDEST BEAT
  output logic         head_valid,
  output logic [511:0] head_data,
  output logic [6:0]   head_bytes,
  output logic         head_last,
  output logic [6:0]   head_index,
  input  logic         take,

  // INDICES HELD, FOR CONNECTION CLEARS
  output logic [3:0]   held_valid,
  output logic [6:0]   held_index [4]
);

  logic [3:0][511:0] entry_data;
  logic [3:0][6:0]   entry_bytes;
  logic [3:0]        entry_last;
  logic [3:0][6:0]   entry_index;
  logic [2:0]        count;
  logic              through;
  logic              push;
  logic              pop;

  // An empty buffer passes the beat on in the cycle it is written.
  assign through = (count == 3'd0) & write;
  assign head_valid = (count != 3'd0) | write;
  assign head_data = through ? write_data : entry_data[0];
  assign head_bytes = through ? write_bytes : entry_bytes[0];
  assign head_last = through ? write_last : entry_last[0];
  assign head_index = through ? write_index : entry_index[0];

  assign push = write & ~(through & take);
  assign pop = take & ~through;

  always_comb begin
    for (int entry = 0; entry < 4; entry++) begin
      held_valid[entry] = 3'(entry) < count;
      held_index[entry] = entry_index[entry];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= 3'd0;
    end else begin
      count <= count + 3'(push) - 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 4; entry++) begin
      if (pop) begin
        if (push && (3'(entry) == count - 3'd1)) begin
          entry_data[entry] <= write_data;
          entry_bytes[entry] <= write_bytes;
          entry_last[entry] <= write_last;
          entry_index[entry] <= write_index;
        end else if (entry < 3) begin
          entry_data[entry] <= entry_data[entry+1];
          entry_bytes[entry] <= entry_bytes[entry+1];
          entry_last[entry] <= entry_last[entry+1];
          entry_index[entry] <= entry_index[entry+1];
        end
      end else if (push && (3'(entry) == count)) begin
        entry_data[entry] <= write_data;
        entry_bytes[entry] <= write_bytes;
        entry_last[entry] <= write_last;
        entry_index[entry] <= write_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      free <= 3'd4;
    end else begin
      free <= 3'd4 - (count + 3'(push) - 3'(pop));
    end
  end

endmodule
