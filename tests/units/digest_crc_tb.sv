// Unit test of the digest CRC unit against a bytewise CRC32C model, with stalls, splits and pauses.
module digest_crc_tb;

  localparam int MAX_ERRORS_SHOWN = 20;
  localparam int LANES = 40000;
  localparam logic [31:0] POLY = 32'h1EDC6F41;
  localparam logic [31:0] INIT = 32'hFFFFFFFF;

  logic         clk = 1'b0;
  logic         advance = 1'b1;
  logic         lane_valid = 1'b0;
  logic [127:0] lane_data = '0;
  logic [15:0]  loop_mask = '0;
  logic [4:0]   loop_end = '0;
  logic         loop_seed = 1'b0;
  logic [31:0]  seed_value = '0;
  logic [15:0]  close_mask = '0;
  logic [4:0]   close_end = '0;
  logic         close_split = 1'b0;
  logic         close_seed = 1'b0;
  logic [31:0]  close_seed_value = '0;
  logic         close_loop = 1'b0;
  logic         pause_loop = 1'b0;
  logic         closed_valid;
  logic [31:0]  closed_value;
  logic         paused_valid;
  logic [31:0]  paused_value;
  logic [31:0]  state;
  logic [3:0]   deficit;

  digest_crc dut (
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
  int both_sent = 0;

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
  // Normal form, each byte taken LSB first, as the unit keeps its state.
  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] value);
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      crc = {crc[30:0], 1'b0} ^ ((crc[31] ^ value[bit_index]) ? POLY : 32'h0);
    end
    return crc;
  endfunction

  function automatic logic [31:0] crc_bytes(input logic [31:0] crc, input logic [127:0] data, input int first,
                                            input int last);
    for (int position = first; position < last; position++) begin
      crc = crc_byte(crc, data[8*position+:8]);
    end
    return crc;
  endfunction

  // seed of a range that opens at byte position: INIT taken back over that many zero bytes
  function automatic logic [31:0] seed_at(input int position);
    logic [31:0] crc;
    crc = INIT;
    for (int step = 0; step < 8 * position; step++) begin
      crc = crc[0] ? {1'b1, 31'((crc ^ POLY) >> 1)} : {1'b0, crc[31:1]};
    end
    return crc;
  endfunction

  function automatic logic [31:0] reflected(input logic [31:0] value);
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      reflected[bit_index] = value[31-bit_index];
    end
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
    logic [31:0] closed_value;
    logic        paused;
    logic [31:0] paused_value;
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
    seed_value = $urandom;
    close_mask = 16'($urandom);
    close_end = 5'($urandom_range(0, 16));
    close_split = 1'($urandom);
    close_seed = 1'($urandom);
    close_seed_value = $urandom;
    close_loop = 1'($urandom);
    pause_loop = 1'($urandom);
  endtask

  task automatic quiet_lane();
    lane_valid = 1'b1;
    lane_data = {$urandom, $urandom, $urandom, $urandom};
    loop_mask = '0;
    loop_end = 5'd16;
    loop_seed = 1'b0;
    seed_value = $urandom;
    close_mask = '0;
    close_end = 5'd16;
    close_split = 1'b0;
    close_seed = 1'b0;
    close_seed_value = $urandom;
    close_loop = 1'b0;
    pause_loop = 1'b0;
  endtask

  // RANGE IN THE LOOP
  bit          range_open = 1'b0;   // a range is held in the loop or paused
  bit          range_full = 1'b0;   // it ran to the end of the last lane, so it continues unseeded
  logic [31:0] range_state;         // its true state after its last byte

  // one lane of the range in the loop, which may open, resume, close or pause in it
  task automatic loop_lane(input bit stalls);
    expect_t outcome;
    int      first;
    int      last;
    int      ending;
    logic [31:0] start;
    quiet_lane();
    outcome = '0;
    if (!range_open) begin
      first = $urandom_range(0, 15);
      start = INIT;
      loop_seed = 1'b1;
      seed_value = seed_at(first);
    end else begin
      first = 0;
      start = range_state;
      loop_seed = !range_full;
      seed_value = range_state;
    end
    last = ($urandom_range(0, 2) == 0) ? $urandom_range(first + 1, 16) : 16;
    ending = (last < 16) ? $urandom_range(0, 1) : $urandom_range(0, 2);
    loop_mask = span(first, last);
    loop_end = 5'(last);
    range_state = crc_bytes(start, lane_data, first, last);
    range_open = 1'b1;
    range_full = (last == 16);
    if (ending == 0) begin
      close_loop = 1'b1;
      outcome.closed = 1'b1;
      outcome.closed_value = range_state;
      range_open = 1'b0;
    end else if (ending == 1) begin
      pause_loop = 1'b1;
      outcome.paused = 1'b1;
      outcome.paused_value = range_state;
      range_full = 1'b0;
    end
    send(outcome, stalls);
  endtask

  // A range closes and the next opens in one lane, with four digest bytes between them.
  task automatic split_lane(input bit stalls);
    expect_t outcome;
    int      close_first;
    int      close_last;
    int      open_first;
    int      open_last;
    logic [31:0] start;
    quiet_lane();
    outcome = '0;
    close_last = $urandom_range(1, 11);
    open_first = $urandom_range(close_last + 4, 15);
    if (!range_open) begin
      close_first = $urandom_range(0, close_last - 1);
      start = INIT;
      close_seed = 1'b1;
      close_seed_value = seed_at(close_first);
    end else begin
      close_first = 0;
      start = range_state;
      close_seed = !range_full;
      close_seed_value = range_state;
    end
    open_last = ($urandom_range(0, 2) == 0) ? $urandom_range(open_first + 1, 16) : 16;
    close_split = 1'b1;
    close_mask = span(close_first, close_last);
    close_end = 5'(close_last);
    outcome.closed = 1'b1;
    outcome.closed_value = crc_bytes(start, lane_data, close_first, close_last);
    loop_seed = 1'b1;
    seed_value = seed_at(open_first);
    loop_mask = span(open_first, open_last);
    loop_end = 5'(open_last);
    range_state = crc_bytes(INIT, lane_data, open_first, open_last);
    range_open = 1'b1;
    range_full = (open_last == 16);
    if (open_last < 16) begin
      pause_loop = 1'b1;
      outcome.paused = 1'b1;
      outcome.paused_value = range_state;
      both_sent++;
    end
    splits_sent++;
    send(outcome, stalls);
  endtask

  // the end of a run pauses the open range from a lane without its bytes
  task automatic closing_lane(input bit stalls);
    expect_t outcome;
    quiet_lane();
    outcome = '0;
    pause_loop = 1'b1;
    outcome.paused = 1'b1;
    outcome.paused_value = range_state;
    range_full = 1'b0;
    send(outcome, stalls);
  endtask

  task automatic idle_lane(input bit stalls);
    clear_lane();
    send('0, stalls);
  endtask

  // two idle lanes bring a lane's results to the outputs
  task automatic flush();
    idle_lane(1'b0);
    idle_lane(1'b0);
  endtask

  // KNOWN ANSWER: CRC32C OF "123456789" IS E3069283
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
    seed_value = seed_at(first);
    loop_mask = span(first, first + head);
    loop_end = 5'(first + head);
    if (head == 9) begin
      close_loop = 1'b1;
      outcome.closed = 1'b1;
      outcome.closed_value = reflected(32'hE3069283 ^ INIT);
    end
    send(outcome, 1'b0);
    if (head < 9) begin
      quiet_lane();
      lane_data = text_at(0, head, 9 - head);
      loop_mask = span(0, 9 - head);
      loop_end = 5'(9 - head);
      close_loop = 1'b1;
      outcome.closed = 1'b1;
      outcome.closed_value = reflected(32'hE3069283 ^ INIT);
      send(outcome, 1'b0);
    end
    flush();
    check((reflected(closed_value) ^ INIT) == 32'hE3069283,
          $sformatf("CRC32C of 123456789 from byte %0d is %h", first, reflected(closed_value) ^ INIT));
    if (split_at > 0) begin
      quiet_lane();
      lane_data = text_at(split_at - 9, 0, 9);
      close_split = 1'b1;
      close_seed = 1'b1;
      close_seed_value = seed_at(split_at - 9);
      close_mask = span(split_at - 9, split_at);
      close_end = 5'(split_at);
      loop_seed = 1'b1;
      seed_value = seed_at(15);
      loop_mask = span(15, 16);
      loop_end = 5'd16;
      close_loop = 1'b0;
      outcome = '0;
      outcome.closed = 1'b1;
      outcome.closed_value = reflected(32'hE3069283 ^ INIT);
      send(outcome, 1'b0);
      flush();
      check((reflected(closed_value) ^ INIT) == 32'hE3069283,
            $sformatf("CRC32C of 123456789 closing at byte %0d in a split lane is %h", split_at,
                      reflected(closed_value) ^ INIT));
    end
  endtask

  // SEQUENCE
  initial begin
    int choice;
    flush();
    idle_lane(1'b0);
    checking = 1'b1;

    known_answer(0, 9);
    known_answer(3, 11);
    known_answer(7, 0);
    known_answer(12, 0);
    range_open = 1'b0;

    for (int lane = 0; lane < LANES; lane++) begin
      choice = $urandom_range(0, 9);
      if (choice < 5) begin
        loop_lane(1'b1);
      end else if (choice < 7) begin
        split_lane(1'b1);
      end else if ((choice == 7) && range_open) begin
        closing_lane(1'b1);
      end else begin
        idle_lane(1'b1);
      end
    end
    flush();

    check(both_sent > 100, $sformatf("only %0d split lanes that also pause", both_sent));
    $display("digest_crc: %0d lanes, %0d splits (%0d also pausing), %0d closes and %0d pauses checked", LANES,
             splits_sent, both_sent, closes_seen, pauses_seen);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
