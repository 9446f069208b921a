// Collects an engine's tuples into 16-byte metadata lines, stages them in the RAM and offers bursts.
module metadata_stage (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,

  // TUPLE INPUT
  input  logic         tuple_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  tuple_address,    // 8-byte aligned, low bits unused
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [63:0]  tuple,
  input  logic         tuple_close,
  input  logic [7:0]   tuple_tag,        // transfer parity and connection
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
  output logic [7:0]   burst_tag,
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
  localparam int TUPLE_LIMIT = 61;

  // BUILD LINE
  // A line waiting for its second tuple holds one half: a full line is pushed at once.
  logic         build_valid;
  logic         build_force;
  logic         build_close;
  logic         build_high;      // the tuple held is the upper half of the line
  logic [59:0]  build_line;
  logic [63:0]  build_data;
  logic [7:0]   build_tag;
  logic [3:0]   idle_count;
  logic         flush_pending;

  // TUPLE REGISTER
  // Every tuple is taken into this register and merged from it in a later cycle. It
  // stays here while its push would meet a burst's read of the RAM.
  logic         held_valid;
  logic         held_close;
  logic         held_high;
  logic [59:0]  held_line;
  logic [63:0]  held_data;
  logic [7:0]   held_tag;

  // LAST LINE PUSHED
  logic [59:0]  tail_line;
  logic [7:0]   tail_tag;
  logic         tail_close;

  // RAM QUEUE
  // Every line passes through the RAM, and the RAM output register is the head line
  // of the queue, so the beat and burst address are read straight from it.
  logic [6:0]   ram_count;       // lines written and not yet read
  logic [5:0]   write_pointer;
  logic [5:0]   read_pointer;
  logic [5:0]   read_second;     // read_pointer + 1
  logic [5:0]   read_third;      // read_pointer + 2
  logic [63:0]  link_flags;      // link flag of each line in the RAM, by RAM address
  logic         ram_out_valid;

  // BURSTS
  logic         burst_active;
  logic [1:0]   burst_remaining;

  // TUPLE MERGE
  // Lines and bursts hold the tuples of one transfer, so that a write response
  // belongs to one transfer.
  logic         tuple_same_line;
  logic         idle_expired;

  assign tuple_same_line = build_valid && (build_line == held_line) && (build_high != held_high)
                         && (build_tag == held_tag);
  assign idle_expired = idle_count == 4'(IDLE_LIMIT);

  // PUSH DECISION
  // A tuple's push takes the RAM port unless a burst goes on after this cycle's pop and
  // needs its next line read now; the tuple then waits. A line pushed from the build
  // alone waits until no read wants the port.
  logic         read_wanted;
  logic         read_needed;
  logic         held_next;
  logic         push;
  logic         line_from_build;
  logic [59:0]  push_line;
  logic [7:0]   push_tag;
  logic [1:0]   push_halves;
  logic         push_close;
  logic         push_link;
  logic         build_next_valid;
  logic         build_next_force;
  logic         build_load_tuple;

  assign read_wanted = (ram_count != 7'd0) && (!ram_out_valid || beat_pop);
  assign read_needed = (ram_count != 7'd0) && beat_pop
                     && (burst_start ? (burst_length[1:0] != 2'd0) : (burst_active && (burst_remaining != 2'd1)));

  always_comb begin
    push = 1'b0;
    build_next_valid = build_valid;
    build_next_force = build_force;
    build_load_tuple = 1'b0;
    held_next = tuple_valid;
    if (held_valid && (read_needed || (ram_count == 7'd64))
        && ((build_valid && !tuple_same_line) || tuple_same_line || held_close)) begin
      held_next = 1'b1;
    end else if (held_valid) begin
      if (build_valid && !tuple_same_line) begin
        push = 1'b1;
        build_next_valid = 1'b1;
        build_next_force = held_close;
        build_load_tuple = 1'b1;
      end else if (tuple_same_line || held_close) begin
        push = 1'b1;
        build_next_valid = 1'b0;
        build_next_force = 1'b0;
      end else begin
        build_next_valid = 1'b1;
        build_next_force = 1'b0;
        build_load_tuple = 1'b1;
      end
    end else if (build_valid && (build_force || flush_pending || idle_expired) && !read_wanted
                 && (ram_count != 7'd64)) begin
      push = 1'b1;
      build_next_valid = 1'b0;
      build_next_force = 1'b0;
    end
  end

  // The line that a push would write is known before the port decision is made.
  assign line_from_build = !held_valid || (build_valid && !tuple_same_line);
  assign push_line = line_from_build ? build_line : held_line;
  assign push_close = line_from_build ? build_close : held_close;
  assign push_tag = line_from_build ? build_tag : held_tag;
  // a linked line never starts a 4 KiB page, so only the low byte of the line number steps
  assign push_link = !tail_close && (push_tag == tail_tag) && (push_line[59:8] == tail_line[59:8])
                   && (push_line[7:0] == tail_line[7:0] + 8'd1) && (push_line[7:0] != 8'd0);

  always_comb begin
    if (line_from_build) begin
      push_halves = build_high ? 2'b10 : 2'b01;
    end else begin
      push_halves = held_high ? 2'b10 : 2'b01;
      if (tuple_same_line) begin
        push_halves = 2'b11;
      end
    end
  end

  // RAM PORT
  logic read_now;
  logic write_now;

  assign write_now = push;
  assign read_now = read_wanted && !push;

  assign ram_enable = read_now || write_now;
  assign ram_write_enable = write_now;
  assign ram_address = write_now ? write_pointer : read_pointer;
  assign ram_write_data[255:214] = '0;
  assign ram_write_data[213:206] = push_tag;
  assign ram_write_data[205] = push_link;
  assign ram_write_data[204] = push_close;
  assign ram_write_data[203:144] = push_line;
  assign ram_write_data[143:128] = {{8{push_halves[1]}}, {8{push_halves[0]}}};
  assign ram_write_data[127:64] = (line_from_build || !held_high) ? build_data : held_data;
  assign ram_write_data[63:0] = (line_from_build || held_high) ? build_data : held_data;

  // CONTROL REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      build_valid <= 1'b0;
      build_force <= 1'b0;
      held_valid <= 1'b0;
      tail_close <= 1'b1;
      idle_count <= 4'd0;
      flush_pending <= 1'b0;
      flush_done <= 1'b0;
      line_pushed <= 1'b0;
    end else begin
      build_valid <= build_next_valid;
      build_force <= build_next_force;
      held_valid <= held_next;
      if (push) begin
        tail_close <= push_close;
      end
      if (held_valid) begin
        idle_count <= 4'd0;
      end else if (!idle_expired) begin
        idle_count <= idle_count + 4'd1;
      end
      flush_pending <= flush_request || (flush_pending && (build_valid || held_valid));
      flush_done <= flush_pending && !flush_request && !build_valid && !held_valid;
      line_pushed <= push;
    end
  end

  // The wide registers load rarely, so each group has a clock gate rather than an
  // enable on every bit.
  logic build_clk;
  logic tuple_clk;
  logic tail_clk;

  clock_gate u_build_gate (
    .clk         (clk),
    .enable      (build_load_tuple | reset),
    .test_enable (test_enable),
    .gated_clk   (build_clk)
  );

  clock_gate u_tuple_gate (
    .clk         (clk),
    .enable      (tuple_valid | reset),
    .test_enable (test_enable),
    .gated_clk   (tuple_clk)
  );

  clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (push | reset),
    .test_enable (test_enable),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge build_clk) begin
    build_line <= held_line;
    build_data <= held_data;
    build_high <= held_high;
    build_close <= held_close;
    build_tag <= held_tag;
  end

  always_ff @(posedge tuple_clk) begin
    held_line <= tuple_address[63:4];
    held_data <= tuple;
    held_high <= tuple_address[3];
    held_close <= tuple_close;
    held_tag <= tuple_tag;
  end

  always_ff @(posedge tail_clk) begin
    tail_line <= push_line;
    tail_tag <= push_tag;
  end

  // RAM QUEUE UPDATE
  // Both neighbours of the count are formed ahead of the late port decision.
  logic [6:0] ram_count_up;
  logic [6:0] ram_count_down;

  assign ram_count_up = ram_count + 7'd1;
  assign ram_count_down = ram_count - 7'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      ram_count <= 7'd0;
      write_pointer <= 6'd0;
      read_pointer <= 6'd0;
      read_second <= 6'd1;
      read_third <= 6'd2;
      ram_out_valid <= 1'b0;
    end else begin
      ram_count <= write_now ? ram_count_up : (read_now ? ram_count_down : ram_count);
      if (write_now) begin
        write_pointer <= write_pointer + 6'd1;
      end
      if (read_now) begin
        read_pointer <= read_second;
        read_second <= read_third;
        read_third <= read_third + 6'd1;
      end
      ram_out_valid <= read_now || (ram_out_valid && !beat_pop);
    end
  end

  // The free place at the write pointer takes the link flag of every cycle, which only
  // a write makes valid, so the late port decision does not reach these registers.
  always_ff @(posedge clk) begin
    if (ram_count != 7'd64) begin
      link_flags[write_pointer] <= push_link;
    end
  end

  assign beat_data = ram_read_data[127:0];
  assign beat_strobe = ram_read_data[143:128];
  assign burst_address = {ram_read_data[203:144], 4'd0};
  assign burst_tag = ram_read_data[213:206];

  // BURSTS
  // The offer is formed one cycle after the head settles and counts only linked lines
  // already in the RAM. Each pop of a burst reads the next of them on the same edge,
  // so the beats follow without a gap.
  logic [1:0] chain;
  logic       next_burst_valid;
  logic       next_burst_active;
  logic [1:0] next_burst_remaining;

  always_comb begin
    if (!((ram_count != 7'd0) && link_flags[read_pointer])) begin
      chain = 2'd0;
    end else if (!((ram_count > 7'd1) && link_flags[read_second])) begin
      chain = 2'd1;
    end else if (!((ram_count > 7'd2) && link_flags[read_third])) begin
      chain = 2'd2;
    end else begin
      chain = 2'd3;
    end
    next_burst_active = burst_active;
    next_burst_remaining = burst_remaining;
    if (burst_start) begin
      next_burst_active = burst_length[1:0] != 2'd0;
      next_burst_remaining = burst_length[1:0];
    end else if (beat_pop && burst_active) begin
      next_burst_active = burst_remaining != 2'd1;
      next_burst_remaining = burst_remaining - 2'd1;
    end
    next_burst_valid = ram_out_valid && !burst_active && !burst_start && !beat_pop;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      burst_active <= 1'b0;
      burst_remaining <= 2'd0;
      burst_valid <= 1'b0;
      burst_length <= 8'd0;
      tuple_ready <= 1'b0;
      staging_room <= 1'b0;
    end else begin
      burst_active <= next_burst_active;
      burst_remaining <= next_burst_remaining;
      burst_valid <= next_burst_valid;
      burst_length <= {6'd0, chain};
      tuple_ready <= !tuple_valid && !(held_valid && (beat_pop || (ram_count > 7'(TUPLE_LIMIT))))
                     && (ram_count < 7'(TUPLE_LIMIT))
                     && !((build_valid || held_valid) && (flush_pending || flush_request))
                     && !(build_valid && build_force) && !(held_valid && held_close);
      staging_room <= (ram_count + 7'(held_valid) + 7'(tuple_valid)) <= 7'(ROOM_LIMIT);
    end
  end

  assign busy = build_valid || held_valid || (ram_count != 7'd0) || ram_out_valid || flush_pending || burst_active
              || line_pushed || flush_done;

endmodule
