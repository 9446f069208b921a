// Collects an engine's tuples into 16-byte metadata lines, stages them in the RAM and offers bursts.
module metadata_stage (
  input  logic         clk,
  input  logic         reset,

  // TUPLE INPUT
  input  logic         tuple_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  tuple_address,    // 8-byte aligned, low bits unused
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [63:0]  tuple,
  input  logic         tuple_close,
  output logic         tuple_ready,
  input  logic         flush_request,
  output logic         staging_room,     // at least four lines free

  // STAGING RAM
  output logic         ram_enable,
  output logic         ram_write_enable,
  output logic [5:0]   ram_address,
  output logic [255:0] ram_write_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0] ram_read_data,    // spare bits and close flag unused on read
  /* verilator lint_on UNUSEDSIGNAL */

  // BURST OUTPUT
  output logic         burst_valid,
  output logic [63:0]  burst_address,
  output logic [7:0]   burst_length,     // beats minus one
  output logic [127:0] beat_data,
  output logic [15:0]  beat_strobe,
  input  logic         burst_start,
  input  logic         beat_pop,

  // COMPLETION TRACKING
  output logic         line_pushed,
  output logic         flush_done,
  output logic         busy
);

  localparam int IDLE_LIMIT = 8;
  localparam int ROOM_LIMIT = 60;

  // BUILD LINE
  logic         build_valid;
  logic         build_force;
  logic         build_close;
  logic [59:0]  build_line;
  logic [127:0] build_data;
  logic [15:0]  build_strobe;
  logic [3:0]   idle_count;
  logic         flush_pending;

  // PENDING LINE
  logic         pend_valid;
  logic         pend_close;
  logic         pend_link;
  logic [59:0]  pend_line;
  logic [127:0] pend_data;
  logic [15:0]  pend_strobe;
  logic [59:0]  tail_next_line;
  logic         tail_close;

  // RAM QUEUE
  logic [6:0]   ram_count;
  logic [5:0]   write_pointer;
  logic [5:0]   read_pointer;
  logic [63:0]  link_shadow;
  logic         ram_out_valid;

  // OUTPUT QUEUE
  logic         head_valid;
  logic [59:0]  head_line;
  logic         next_valid;
  logic         next_link;
  logic [59:0]  next_line;
  logic [127:0] next_data;
  logic [15:0]  next_strobe;
  logic         burst_active;
  logic [1:0]   burst_remaining;

  // TUPLE MERGE
  logic [59:0]  tuple_line;
  logic [15:0]  tuple_mask;
  logic [127:0] tuple_data;
  logic         tuple_same_line;
  logic [15:0]  merged_strobe;
  logic [127:0] merged_data;
  logic         idle_expired;

  assign tuple_line = tuple_address[63:4];
  assign tuple_mask = tuple_address[3] ? 16'hFF00 : 16'h00FF;
  assign tuple_data = {tuple, tuple};
  assign tuple_same_line = build_valid && (build_line == tuple_line) && ((build_strobe & tuple_mask) == 16'h0000);
  assign merged_strobe = (tuple_same_line ? build_strobe : 16'h0000) | tuple_mask;
  assign idle_expired = idle_count == 4'(IDLE_LIMIT);

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      merged_data[8*i +: 8] = tuple_mask[i] ? tuple_data[8*i +: 8] : build_data[8*i +: 8];
    end
  end

  // RAM PORT
  // Reads have the port whenever the RAM output register is free, so that the lines
  // of an offered burst keep pace with the pops. A pending line goes straight to the
  // output queue when the RAM holds nothing.
  logic fifo_room;
  logic read_now;
  logic bypass_now;
  logic write_now;
  logic pend_go;

  assign fifo_room = !(head_valid && next_valid);
  assign read_now = (ram_count != 7'd0) && !ram_out_valid;
  assign bypass_now = pend_valid && (ram_count == 7'd0) && !ram_out_valid && fifo_room;
  assign write_now = pend_valid && !bypass_now && !read_now && (ram_count != 7'd64);
  assign pend_go = bypass_now || write_now;

  assign ram_enable = read_now || write_now;
  assign ram_write_enable = write_now;
  assign ram_address = write_now ? write_pointer : read_pointer;
  assign ram_write_data = {50'd0, pend_link, pend_close, pend_line, pend_strobe, pend_data};

  // BUILD AND PUSH
  logic         push;
  logic         push_from_build;
  logic [59:0]  push_line;
  logic [127:0] push_data;
  logic [15:0]  push_strobe;
  logic         push_close;
  logic         push_link;
  logic         build_next_valid;
  logic         build_next_force;
  logic         build_load_tuple;

  always_comb begin
    push = 1'b0;
    push_from_build = 1'b0;
    build_next_valid = build_valid;
    build_next_force = build_force;
    build_load_tuple = 1'b0;
    if (tuple_valid) begin
      if (build_valid && !tuple_same_line) begin
        push = 1'b1;
        push_from_build = 1'b1;
        build_next_valid = 1'b1;
        build_next_force = tuple_close;
        build_load_tuple = 1'b1;
      end else if ((merged_strobe == 16'hFFFF) || tuple_close) begin
        push = 1'b1;
        build_next_valid = 1'b0;
        build_next_force = 1'b0;
      end else begin
        build_next_valid = 1'b1;
        build_next_force = 1'b0;
        build_load_tuple = 1'b1;
      end
    end else if (build_valid && (build_force || flush_pending || idle_expired) && (!pend_valid || pend_go)) begin
      push = 1'b1;
      push_from_build = 1'b1;
      build_next_valid = 1'b0;
      build_next_force = 1'b0;
    end
  end

  assign push_line = push_from_build ? build_line : tuple_line;
  assign push_data = push_from_build ? build_data : merged_data;
  assign push_strobe = push_from_build ? build_strobe : merged_strobe;
  assign push_close = push_from_build ? build_close : tuple_close;
  assign push_link = !tail_close && (push_line == tail_next_line) && (push_line[7:0] != 8'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      build_valid <= 1'b0;
      build_force <= 1'b0;
      build_strobe <= 16'h0000;
      pend_valid <= 1'b0;
      tail_close <= 1'b1;
      idle_count <= 4'd0;
      flush_pending <= 1'b0;
      flush_done <= 1'b0;
      line_pushed <= 1'b0;
      tuple_ready <= 1'b0;
    end else begin
      build_valid <= build_next_valid;
      build_force <= build_next_force;
      if (build_load_tuple) begin
        build_strobe <= merged_strobe;
      end else if (!build_next_valid) begin
        build_strobe <= 16'h0000;
      end
      pend_valid <= push || (pend_valid && !pend_go);
      if (push) begin
        tail_close <= push_close;
      end
      if (tuple_valid) begin
        idle_count <= 4'd0;
      end else if (!idle_expired) begin
        idle_count <= idle_count + 4'd1;
      end
      flush_pending <= flush_request || (flush_pending && build_valid);
      flush_done <= flush_pending && !flush_request && !build_valid;
      line_pushed <= push;
      tuple_ready <= !(push || (pend_valid && !pend_go)) && !(build_next_valid && (build_next_force || flush_pending
                     || flush_request));
    end
  end

  always_ff @(posedge clk) begin
    if (build_load_tuple) begin
      build_line <= tuple_line;
      build_data <= merged_data;
      build_close <= tuple_close;
    end
    if (push) begin
      pend_line <= push_line;
      pend_data <= push_data;
      pend_strobe <= push_strobe;
      pend_close <= push_close;
      pend_link <= push_link;
      tail_next_line <= push_line + 60'd1;
    end
  end

  // RAM QUEUE UPDATE
  logic ram_out_link;
  logic ram_out_taken;

  assign ram_out_link = ram_read_data[205];

  always_ff @(posedge clk) begin
    if (reset) begin
      ram_count <= 7'd0;
      write_pointer <= 6'd0;
      read_pointer <= 6'd0;
      ram_out_valid <= 1'b0;
    end else begin
      ram_count <= ram_count + 7'(write_now) - 7'(read_now);
      if (write_now) begin
        write_pointer <= write_pointer + 6'd1;
      end
      if (read_now) begin
        read_pointer <= read_pointer + 6'd1;
      end
      ram_out_valid <= read_now || (ram_out_valid && !ram_out_taken);
    end
  end

  always_ff @(posedge clk) begin
    if (write_now) begin
      link_shadow[write_pointer] <= pend_link;
    end
  end

  // OUTPUT QUEUE UPDATE
  // The head register drives the beat; the next register and the RAM output hold
  // the following lines. A line enters at the first free place after a pop.
  logic         source_valid;
  logic [59:0]  source_line;
  logic [127:0] source_data;
  logic [15:0]  source_strobe;
  logic         source_link;
  logic         head_after_pop;
  logic         next_after_pop;
  logic         source_to_head;
  logic         source_to_next;

  always_comb begin
    if (ram_out_valid) begin
      source_valid = 1'b1;
      source_line = ram_read_data[203:144];
      source_data = ram_read_data[127:0];
      source_strobe = ram_read_data[143:128];
      source_link = ram_out_link;
    end else begin
      source_valid = bypass_now;
      source_line = pend_line;
      source_data = pend_data;
      source_strobe = pend_strobe;
      source_link = pend_link;
    end
    head_after_pop = beat_pop ? next_valid : head_valid;
    next_after_pop = beat_pop ? 1'b0 : next_valid;
    source_to_head = source_valid && !head_after_pop;
    source_to_next = source_valid && head_after_pop && !next_after_pop;
    ram_out_taken = ram_out_valid && (source_to_head || source_to_next);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      head_valid <= head_after_pop || source_to_head;
      next_valid <= next_after_pop || source_to_next;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_pop && next_valid) begin
      head_line <= next_line;
      beat_data <= next_data;
      beat_strobe <= next_strobe;
    end else if (source_to_head) begin
      head_line <= source_line;
      beat_data <= source_data;
      beat_strobe <= source_strobe;
    end
    if (source_to_next) begin
      next_line <= source_line;
      next_data <= source_data;
      next_strobe <= source_strobe;
      next_link <= source_link;
    end
  end

  // BURSTS
  // The offer is formed from the registered queue one cycle after the head settles,
  // so a burst only counts lines that can follow it without a gap: the next
  // register, the RAM output and the one line that the freed RAM output reads.
  logic [1:0] chain;

  always_comb begin
    if (!(next_valid && next_link)) begin
      chain = 2'd0;
    end else if (!(ram_out_valid && ram_out_link)) begin
      chain = 2'd1;
    end else if (!((ram_count != 7'd0) && link_shadow[read_pointer])) begin
      chain = 2'd2;
    end else begin
      chain = 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      burst_active <= 1'b0;
      burst_remaining <= 2'd0;
      burst_valid <= 1'b0;
      burst_length <= 8'd0;
    end else begin
      if (burst_start) begin
        burst_active <= burst_length[1:0] != 2'd0;
        burst_remaining <= burst_length[1:0];
      end else if (beat_pop && burst_active) begin
        burst_active <= burst_remaining != 2'd1;
        burst_remaining <= burst_remaining - 2'd1;
      end
      burst_valid <= head_valid && !burst_active && !burst_start && !beat_pop;
      burst_length <= {6'd0, chain};
    end
  end

  assign burst_address = {head_line, 4'd0};

  // ROOM
  always_ff @(posedge clk) begin
    if (reset) begin
      staging_room <= 1'b0;
    end else begin
      staging_room <= (ram_count + 7'(write_now) + 7'(pend_valid && !pend_go) + 7'(push)) <= 7'(ROOM_LIMIT);
    end
  end

  assign busy = build_valid || pend_valid || (ram_count != 7'd0) || ram_out_valid || head_valid || next_valid
              || flush_pending || burst_active || line_pushed || flush_done;

endmodule
