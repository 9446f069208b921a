// Unit test of the guard CRC unit against a bytewise CRC-16/T10-DIF model, with stalls, block splits and resumes.
module guard_crc_tb;

  localparam int MAX_ERRORS_SHOWN = 20;
  localparam int LANES = 40000;
  localparam logic [15:0] POLY = 16'h8BB7;

  logic         clk = 1'b0;
  logic         advance = 1'b1;
  logic         lane_valid = 1'b0;
  logic [127:0] lane_data = '0;
  logic [15:0]  loop_mask = '0;
  logic [4:0]   loop_end = '0;
  logic         loop_seed = 1'b0;
  logic [15:0]  seed_value = '0;
  logic [15:0]  close_mask = '0;
  logic [4:0]   close_end = '0;
  logic         close_split = 1'b0;
  logic         close_seed = 1'b0;
  logic [15:0]  close_seed_value = '0;
  logic         close_loop = 1'b0;
  logic         pause_loop = 1'b0;
  logic         closed_valid;
  logic [15:0]  closed_value;
  logic         paused_valid;
  logic [15:0]  paused_value;
  logic [15:0]  state;
  logic [3:0]   deficit;

  guard_crc dut (
    .clk              (clk),
    .advance          (advance),
    .lane_valid       (lane_valid),
    .lane_data        (lane_data),
    .loop_mask        (loop_mask),
    .loop_end         (loop_end),
    .loop_seed        (loop_seed),
    .seed_value       (seed_value),
    .close_mask       (close_mask),
    .close_end        (close_end),
    .close_split      (close_split),
    .close_seed       (close_seed),
    .close_seed_value (close_seed_value),
    .close_loop       (close_loop),
    .pause_loop       (pause_loop),
    .closed_valid     (closed_valid),
    .closed_value     (closed_value),
    .paused_valid     (paused_valid),
    .paused_value     (paused_value),
    .state            (state),
    .deficit          (deficit)
  );

  always #5 clk = !clk;

  // BOOKKEEPING
  int passed = 0;
  int failed = 0;
  int closes_seen = 0;
  int pauses_seen = 0;
  int splits_sent = 0;
  int resumes_sent = 0;
  int short_resumes_sent = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= MAX_ERRORS_SHOWN) begin
        $display("FAIL %s", what);
      end
    end
  endtask

  // BYTEWISE MODEL
  // Each byte MSB first, from a zero state.
  function automatic logic [15:0] crc_byte(input logic [15:0] crc, input logic [7:0] value);
    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
      crc = {crc[14:0], 1'b0} ^ ((crc[15] ^ value[bit_index]) ? POLY : 16'h0);
    end
    return crc;
  endfunction

  function automatic logic [15:0] crc_bytes(input logic [15:0] crc, input logic [127:0] data, input int first,
                                            input int last);
    for (int position = first; position < last; position++) begin
      crc = crc_byte(crc, data[8*position+:8]);
    end
    return crc;
  endfunction

  // a state taken back over zero bytes, as the cursor seeds a resumed block
  function automatic logic [15:0] back_bytes(input logic [15:0] crc, input int count);
    for (int step = 0; step < 8 * count; step++) begin
      crc = crc[0] ? {1'b1, 15'((crc ^ POLY) >> 1)} : {1'b0, crc[15:1]};
    end
    return crc;
  endfunction

  function automatic logic [15:0] span(input int first, input int last);
    span = '0;
    for (int position = first; position < last; position++) begin
      span[position] = 1'b1;
    end
  endfunction

  // EXPECTED OUTPUTS, TWO ADVANCING EDGES AFTER THE LANE
  typedef struct packed {
    logic        closed;
    logic [15:0] closed_value;
    logic        paused;
    logic [15:0] paused_value;
  } expect_t;

  expect_t stage_one = '0;
  expect_t stage_two = '0;
  bit      checking = 1'b0;

  task automatic compare();
    if (!checking) begin
      return;
    end
    check(closed_valid === stage_two.closed, $sformatf("closed_valid %b, expected %b", closed_valid, stage_two.closed));
    check(paused_valid === stage_two.paused, $sformatf("paused_valid %b, expected %b", paused_valid, stage_two.paused));
    if (stage_two.closed) begin
      closes_seen++;
      check(closed_value === stage_two.closed_value,
            $sformatf("closed_value %h, expected %h", closed_value, stage_two.closed_value));
    end
    if (stage_two.paused) begin
      pauses_seen++;
      check(paused_value === stage_two.paused_value,
            $sformatf("paused_value %h, expected %h", paused_value, stage_two.paused_value));
    end
  endtask

  // A stalled lane stays on the inputs and must not be taken twice.
  task automatic send(input expect_t outcome, input bit stalls);
    while (stalls && ($urandom_range(0, 4) == 0)) begin
      advance = 1'b0;
      @(posedge clk);
      #1 compare();
      @(negedge clk);
    end
    advance = 1'b1;
    @(posedge clk);
    stage_two = stage_one;
    stage_one = outcome;
    #1 compare();
    @(negedge clk);
  endtask

  task automatic clear_lane();
    lane_valid = 1'b0;
    lane_data = {$urandom, $urandom, $urandom, $urandom};
    loop_mask = 16'($urandom);
    loop_end = 5'($urandom_range(0, 16));
    loop_seed = 1'($urandom);
    seed_value = 16'($urandom);
    close_mask = 16'($urandom);
    close_end = 5'($urandom_range(0, 16));
    close_split = 1'($urandom);
    close_seed = 1'($urandom);
    close_seed_value = 16'($urandom);
    close_loop = 1'($urandom);
    pause_loop = 1'($urandom);
  endtask

  task automatic quiet_lane();
    lane_valid = 1'b1;
    lane_data = {$urandom, $urandom, $urandom, $urandom};
    loop_mask = '0;
    loop_end = 5'd16;
    loop_seed = 1'b0;
    seed_value = 16'($urandom);
    close_mask = '0;
    close_end = 5'd16;
    close_split = 1'b0;
    close_seed = 1'b0;
    close_seed_value = 16'($urandom);
    close_loop = 1'b0;
    pause_loop = 1'b0;
  endtask

  task automatic idle_lane(input bit stalls);
    clear_lane();
    send('0, stalls);
  endtask

  task automatic flush();
    idle_lane(1'b0);
    idle_lane(1'b0);
  endtask

  // BLOCK IN THE LOOP
  bit          block_open = 1'b0;     // a block has started and not closed
  bit          block_paused = 1'b0;   // its true state went to the residue, and it resumes from there
  logic [15:0] block_state;           // its true state after its last byte
  int          register_end = 16;     // one past the last byte of the lane that last wrote the loop register

  // Seed of a block that continues at byte first, as the cursor forms it: from the paused
  // value, or from the loop register and its trailing zero bytes. None when it runs on.
  task automatic continue_seed(input int first, output bit seeded, output logic [15:0] seed);
    seeded = 1'b1;
    if (block_paused) begin
      seed = back_bytes(block_state, first);
    end else if ((first != 0) || (register_end != 16)) begin
      seed = back_bytes(state, first + 16 - register_end);
      short_resumes_sent++;
    end else begin
      seeded = 1'b0;
      seed = 16'($urandom);
    end
    if (seeded) begin
      resumes_sent++;
    end
  endtask

  // a lane of data bytes of the open block, or of a block that starts in it
  task automatic data_lane(input bit stalls);
    expect_t outcome;
    int      first;
    int      last;
    int      ending;
    bit      seeded;
    logic [15:0] seed;
    logic [15:0] start;
    quiet_lane();
    outcome = '0;
    first = ($urandom_range(0, 2) == 0) ? $urandom_range(0, 15) : 0;
    last = ($urandom_range(0, 2) == 0) ? $urandom_range(first + 1, 16) : 16;
    if (!block_open) begin
      seeded = 1'b1;
      seed = 16'h0;
      start = 16'h0;
    end else begin
      continue_seed(first, seeded, seed);
      start = block_state;
    end
    loop_seed = seeded;
    seed_value = seed;
    loop_mask = span(first, last);
    loop_end = 5'(last);
    block_state = crc_bytes(start, lane_data, first, last);
    block_open = 1'b1;
    block_paused = 1'b0;
    register_end = last;
    // close, pause, or run on (into the next lane, or past a PDU boundary)
    ending = $urandom_range(0, 2);
    if (ending == 0) begin
      close_loop = 1'b1;
      outcome.closed = 1'b1;
      outcome.closed_value = block_state;
      block_open = 1'b0;
    end else if ((ending == 1) && (last < 16)) begin
      pause_loop = 1'b1;
      outcome.paused = 1'b1;
      outcome.paused_value = block_state;
      block_paused = 1'b1;
    end
    send(outcome, stalls);
  endtask

  // a block ends and the next starts at the same byte
  task automatic split_lane(input bit stalls);
    expect_t outcome;
    int      first;
    int      boundary;
    int      last;
    bit      seeded;
    logic [15:0] seed;
    logic [15:0] start;
    quiet_lane();
    outcome = '0;
    first = ($urandom_range(0, 2) == 0) ? $urandom_range(0, 14) : 0;
    boundary = $urandom_range(first + 1, 15);
    last = ($urandom_range(0, 2) == 0) ? $urandom_range(boundary + 1, 16) : 16;
    if (!block_open) begin
      seeded = 1'b1;
      seed = 16'h0;
      start = 16'h0;
    end else begin
      continue_seed(first, seeded, seed);
      start = block_state;
    end
    close_split = 1'b1;
    close_seed = seeded;
    close_seed_value = seed;
    close_mask = span(first, boundary);
    close_end = 5'(boundary);
    outcome.closed = 1'b1;
    outcome.closed_value = crc_bytes(start, lane_data, first, boundary);
    loop_seed = 1'b1;
    seed_value = 16'h0;
    loop_mask = span(boundary, last);
    loop_end = 5'(last);
    block_state = crc_bytes(16'h0, lane_data, boundary, last);
    block_open = 1'b1;
    block_paused = 1'b0;
    register_end = last;
    splits_sent++;
    send(outcome, stalls);
  endtask

  // the end of a run pauses the open block from a lane without data
  task automatic closing_lane(input bit stalls);
    expect_t outcome;
    quiet_lane();
    outcome = '0;
    pause_loop = 1'b1;
    outcome.paused = 1'b1;
    outcome.paused_value = block_state;
    block_paused = 1'b1;
    send(outcome, stalls);
  endtask

  // KNOWN ANSWER: CRC-16/T10-DIF OF "123456789" IS D0DB
  localparam logic [71:0] CHECK_TEXT = "123456789";

  function automatic logic [127:0] text_at(input int first, input int from, input int count);
    text_at = {$urandom, $urandom, $urandom, $urandom};
    for (int index = 0; index < count; index++) begin
      text_at[8*(first+index)+:8] = CHECK_TEXT[8*(8-from-index)+:8];
    end
  endfunction

  task automatic known_answer(input int first, input int split_at);
    expect_t outcome;
    int      head;
    head = (first + 9 > 16) ? 16 - first : 9;
    quiet_lane();
    outcome = '0;
    lane_data = text_at(first, 0, head);
    loop_seed = 1'b1;
    seed_value = 16'h0;
    loop_mask = span(first, first + head);
    loop_end = 5'(first + head);
    if (head == 9) begin
      close_loop = 1'b1;
      outcome.closed = 1'b1;
      outcome.closed_value = 16'hD0DB;
    end
    send(outcome, 1'b0);
    if (head < 9) begin
      quiet_lane();
      lane_data = text_at(0, head, 9 - head);
      loop_mask = span(0, 9 - head);
      loop_end = 5'(9 - head);
      close_loop = 1'b1;
      outcome.closed = 1'b1;
      outcome.closed_value = 16'hD0DB;
      send(outcome, 1'b0);
    end
    flush();
    check(closed_value == 16'hD0DB, $sformatf("CRC-16/T10-DIF of 123456789 from byte %0d is %h", first, closed_value));
    if (split_at > 0) begin
      quiet_lane();
      lane_data = text_at(split_at - 9, 0, 9);
      close_split = 1'b1;
      close_seed = 1'b1;
      close_seed_value = 16'h0;
      close_mask = span(split_at - 9, split_at);
      close_end = 5'(split_at);
      loop_seed = 1'b1;
      seed_value = 16'h0;
      loop_mask = span(split_at, 16);
      loop_end = 5'd16;
      outcome = '0;
      outcome.closed = 1'b1;
      outcome.closed_value = 16'hD0DB;
      send(outcome, 1'b0);
      flush();
      check(closed_value == 16'hD0DB,
            $sformatf("CRC-16/T10-DIF of 123456789 closing at byte %0d in a split lane is %h", split_at, closed_value));
    end
  endtask

  // SEQUENCE
  initial begin
    int choice;
    flush();
    idle_lane(1'b0);
    checking = 1'b1;

    known_answer(0, 9);
    known_answer(5, 15);
    known_answer(7, 0);
    known_answer(11, 0);

    for (int lane = 0; lane < LANES; lane++) begin
      choice = $urandom_range(0, 9);
      if (choice < 5) begin
        data_lane(1'b1);
      end else if (choice < 7) begin
        split_lane(1'b1);
      end else if ((choice == 7) && block_open) begin
        closing_lane(1'b1);
      end else begin
        idle_lane(1'b1);
      end
    end
    flush();

    check(short_resumes_sent > 1000, $sformatf("only %0d blocks resumed from the loop register", short_resumes_sent));
    $display("guard_crc: %0d lanes, %0d splits, %0d resumes (%0d from the loop register), %0d closes and %0d pauses checked",
             LANES, splits_sent, resumes_sent, short_resumes_sent, closes_seen, pauses_seen);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
