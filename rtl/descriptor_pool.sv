// Descriptor pool of one engine: held items, list credits, cursor word fills and connection clears.
module descriptor_pool
  import engine_pkg::*;
#(
  parameter int ENGINES = 4,
  parameter int SLOTS = 14,
  parameter int PREFETCH_SLOTS = 10
) (
  input  logic          clk,
  input  logic          reset,
  input  logic          test_enable,

  // ITEMS FROM THE INTAKE
  input  logic          item_write,
  input  logic [127:0]  item_data,
  output logic          item_room,
  output logic          item_last_room,     // the last free slot, while nothing else is on its way
  input  logic [1:0][31:0] queued_data,     // bits [127:96] of the intake's two entries
  input  logic [1:0]    queued_valid,
  output logic [1:0]    queued_reserved,    // the entry's list holds a reserved slot

  // NEXT ITEMS OF THE CONNECTION AT THE PARSER, FOR THE CURSOR STAGE
  input  logic [6:0]    lookup_index,
  output logic          data_item_valid,
  output item_t         data_item,
  output logic          meta_item_valid,
  output item_t         meta_item,
  input  logic          consume_data,       // the cursor stage took the items looked up last cycle
  input  logic          consume_meta,
  input  logic [6:0]    consume_index,
  input  logic          cursor_data_empty,  // the cursor stage used up its data entry
  input  logic          cursor_meta_empty,
  input  logic          transfer_ended,     // the cursor stage ended the connection's transfer
  input  logic          data_wanted,        // the lane at the cursor stage waits for an item of the list
  input  logic          meta_wanted,

  // CONNECTIONS WHOSE WORDS THE PIPELINE OWNS
  input  logic          beat_arrival,       // a beat enters the ingress buffer
  input  logic [6:0]    beat_arrival_index,
  input  logic [6:0]    busy_index [8],
  input  logic [7:0]    busy_valid,
  input  logic [7:0]    fill_stop,          // entries of busy_index whose words a fill may not write

  // WORD WRITES FOR FILLS AND CLEARS
  output logic          word_write,
  output logic [6:0]    word_index,
  output logic [383:0]  word_data,          // residue, data cursor, metadata cursor
  output logic [383:0]  word_mask,
  input  logic          word_grant,

  // CONNECTION TURNING FATAL
  input  logic          fatal_valid,        // a run closes with its connection fatal
  input  logic [6:0]    fatal_index,

  // CONNECTION CLEAR
  output logic          clear_waiting,
  output logic [6:0]    clear_index,
  input  logic          clear_allowed,      // no beat of clear_index in the engine, write side idle
  input  logic [6:0]    clear_probe_index,
  output logic          clear_probe_pending, // a clear of clear_probe_index is queued or under way

  // CREDITS AND EVENTS
  input  logic          event_valid,        // transfer done from the completion tracker
  input  logic [6:0]    event_index,
  input  logic [2:0]    event_kind,
  output logic          event_ready,
  output logic          credit_valid,
  output logic [6:0]    credit_index,
  output logic [2:0]    credit_kind,
  input  logic          credit_taken,

  output logic          descriptor_error,   // item without a credit
  output logic          holding,            // an item is held
  output logic          busy
);

  localparam int WORD_W = 87;

  // ARRIVING ITEM
  logic              arrival_meta;
  logic              arrival_clear;
  logic              arrival_context;
  logic [6:0]        arrival_index;
  logic [WORD_W-1:0] arrival_word;

  assign arrival_index = 7'(item_data[111:96] / 16'(ENGINES));
  assign arrival_meta = item_data[127:124] == KIND_META;
  assign arrival_clear = item_data[127:124] == KIND_CLEAR;
  assign arrival_context = item_data[127:124] == KIND_CONTEXT;

  // A context keeps TTAG[15:5] in entry address bits [11:1], which it does not use, so that
  // every item fits the 87 bits of a slot.
  assign arrival_word = {arrival_context, item_data[123], item_data[84:12],
                         arrival_context ? item_data[95:85] : item_data[11:1], item_data[0]};

  // SLOTS
  logic [SLOTS-1:0]        slot_used;       // reserved or full
  logic [SLOTS-1:0]        slot_full;
  logic [SLOTS-1:0]        slot_meta;       // list: 0 data, 1 metadata
  logic [SLOTS-1:0][6:0]   slot_index;
  logic [SLOTS-1:0][6:0]   lookup_key;      // copies of slot_index for the lookup and arrivals alone
  logic [SLOTS-1:0][7:0]   arrival_key;     // list and index
  logic [SLOTS-1:0][1:0]   slot_rank;       // order among the held items of one list
  logic [WORD_W-1:0]       slot_word [SLOTS];
  logic [SLOTS-1:0]        slot_freed;
  logic [SLOTS-1:0]        rank_down;
  logic                    slots_changed;   // a slot was taken or freed last cycle

  // PER-LIST STATE
  // Bit {index, list} of each array, kept in 16 rows of eight connections.
  logic [255:0] credit_bits;                // the source holds the list's credit
  logic [255:0] cursor_bits;                // the cursor word holds an entry
  logic         credit_at_arrival;
  logic         credit_at_candidate;
  logic         cursor_at_candidate;
  logic         fatal_at_candidate;
  logic         pipe_event;
  logic [6:0]   pipe_index;
  logic         pipe_valid;     // a lane was at P1 last cycle, so pipe_index holds its connection
  logic         pipe_data_set;
  logic         pipe_data_clear;
  logic         pipe_meta_set;
  logic         pipe_meta_clear;
  logic         arrival_item;
  logic [3:0]   credit_row_index;           // row written this cycle
  logic [15:0]  credit_change;              // bits of that row written
  logic [15:0]  credit_value;
  logic         credit_row_write;
  logic [3:0]   cursor_row_index;
  logic [15:0]  cursor_change;
  logic [15:0]  cursor_value;
  logic         cursor_row_write;

  // LOOKUP PORT WORDS, FILL AND CLEAR PROGRESS
  logic [WORD_W-1:0] data_word;
  logic [85:3]       meta_word;
  logic              fill_valid;
  logic              fill_pending;          // the entry's cursor bit waits for its port
  logic              fill_with_pipe;        // and is written with a pipeline event of its row
  logic              clearing;
  logic [6:0]        clearing_index;
  logic              clear_written;
  logic              clear_done;
  logic              clear_push;
  logic              clear_allowed_last;
  logic              clear_parked;          // the clear waits, and leaves the ports to fills

  // FREE SLOTS
  // Counts are kept as thermometer codes, summed as trees: bit k is set for k or more.
  // Fewer than PREFETCH_SLOTS slots are reserved or full when free slots number ROOM_W or more.
  localparam int ROOM_W = SLOTS - PREFETCH_SLOTS + 1;

  function automatic logic [ROOM_W:1] at_least(input logic [SLOTS-1:0] bits);
    logic [ROOM_W:1] least [SLOTS];
    logic [ROOM_W:1] merged;
    for (int slot = 0; slot < SLOTS; slot++) begin
      least[slot] = ROOM_W'(bits[slot]);
    end
    for (int step = 1; step < SLOTS; step = step * 2) begin
      for (int slot = 0; slot + step < SLOTS; slot = slot + 2 * step) begin
        merged = least[slot] | least[slot+step];
        for (int count = 2; count <= ROOM_W; count++) begin
          for (int part = 1; part < count; part++) begin
            merged[count] = merged[count] | (least[slot][part] & least[slot+step][count-part]);
          end
        end
        least[slot] = merged;
      end
    end
    return least[0];
  endfunction

  // at most two items are ahead of another of the same list
  function automatic logic [1:0] rank_of(input logic [ROOM_W:1] ahead);
    return ahead[2] ? 2'd2 : {1'b0, ahead[1]};
  endfunction

  logic [SLOTS-1:0]  first_free;
  logic [SLOTS-1:0]  count_used;            // copies of slot_used for the counts and arrivals
  logic [SLOTS-1:0]  arrival_used;
  logic [ROOM_W:1]   free_count;

  assign first_free = ~slot_used & (slot_used + SLOTS'(1));
  assign free_count = at_least(~count_used);

  // CONNECTIONS OWNED BY THE PIPELINE
  // Entries 1 and 2 are the first two beats of the ingress buffer, which only wait.
  localparam logic [7:0] WAITING = 8'b0000_0110;

  function automatic logic is_busy(input logic [6:0] index, input logic [7:0] entries);
    is_busy = 1'b0;
    for (int entry = 0; entry < 8; entry++) begin
      if (busy_valid[entry] && entries[entry] && (busy_index[entry] == index)) begin
        is_busy = 1'b1;
      end
    end
  endfunction

  // A connection that only waits in the ingress buffer is filled until its start reads
  // the words, so that its items never hold the slots that the open run needs.
  function automatic logic fill_stopped(input logic [6:0] index);
    fill_stopped = 1'b0;
    for (int entry = 0; entry < 8; entry++) begin
      if (fill_stop[entry] && (busy_index[entry] == index)) begin
        fill_stopped = 1'b1;
      end
    end
  endfunction

  // CURSOR STAGE EVENTS
  // The cursor stage decides late in its cycle, so its events are registered here and
  // applied to the slots and list state one cycle later, all on the same edge.
  logic             pipe_data_take;
  logic             pipe_meta_take;
  logic [SLOTS-1:0] pipe_data_slot;         // slot of the item taken
  logic [SLOTS-1:0] pipe_meta_slot;
  logic             pipe_ended;

  // LOOKUP OF THE NEXT HELD ITEMS OF EACH LIST
  // An item taken last cycle still holds its slot and rank 0, so the lookup starts behind it.
  // For the data list the next two items are read, and a take by the cursor stage in this
  // cycle picks between them at the output, not at the slot multiplexers.
  logic             data_skip;
  logic             meta_skip;
  logic [SLOTS-1:0] data_first;
  logic [SLOTS-1:0] data_second;
  logic [SLOTS-1:0] meta_first;
  logic             data_found;
  logic             data_second_found;
  logic             meta_found;
  logic [SLOTS-1:0] data_taken;             // slots presented to the cursor stage
  logic [SLOTS-1:0] meta_taken;
  logic             lookup_match;
  logic             pick_data;
  logic             pick_meta;

  assign data_skip = pipe_data_take & (pipe_index == lookup_index);
  assign meta_skip = pipe_meta_take & (pipe_index == lookup_index);
  assign lookup_match = consume_index == lookup_index;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      data_first[slot] = slot_full[slot] & ~slot_meta[slot] & (lookup_key[slot] == lookup_index)
                       & (slot_rank[slot] == {1'b0, data_skip});
      data_second[slot] = slot_full[slot] & ~slot_meta[slot] & (lookup_key[slot] == lookup_index)
                        & (slot_rank[slot] == {data_skip, ~data_skip});
      meta_first[slot] = slot_full[slot] & slot_meta[slot] & (lookup_key[slot] == lookup_index)
                       & (slot_rank[slot] == {1'b0, meta_skip});
    end
  end

  // Whether an item is found is taken from each rank apart, so that the skip comes last.
  always_comb begin
    logic [2:0] data_rank_held;
    logic [1:0] meta_rank_held;
    data_rank_held = '0;
    meta_rank_held = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int rank = 0; rank < 3; rank++) begin
        data_rank_held[rank] = data_rank_held[rank] | (slot_full[slot] & ~slot_meta[slot]
                             & (lookup_key[slot] == lookup_index) & (slot_rank[slot] == 2'(rank)));
      end
      for (int rank = 0; rank < 2; rank++) begin
        meta_rank_held[rank] = meta_rank_held[rank] | (slot_full[slot] & slot_meta[slot]
                             & (lookup_key[slot] == lookup_index) & (slot_rank[slot] == 2'(rank)));
      end
    end
    data_found = data_skip ? data_rank_held[1] : data_rank_held[0];
    data_second_found = data_skip ? data_rank_held[2] : data_rank_held[1];
    meta_found = meta_skip ? meta_rank_held[1] : meta_rank_held[0];
  end

  // FILL CANDIDATE UNDER THE POINTER
  logic [SLOTS-1:0] fill_pointer;           // one-hot, walks the slots
  logic             pointer_full;
  logic             pointer_used;
  logic             pointer_first;
  logic             pointer_meta;
  logic             pointer_context;
  logic [6:0]       pointer_index;
  logic [15:0]      pointer_row;            // decoded list state row and bit of the pointer's list
  logic [15:0]      pointer_bit;
  logic             pointer_cursor;
  logic [SLOTS-1:0] pointer_slot;
  logic             pointer_ready;
  logic             fill_ready;             // the slot looked at last cycle may be filled
  logic [SLOTS-1:0] fill_ready_slot;
  logic [6:0]       fill_ready_index;
  logic             fill_ready_meta;
  logic             fill_ready_context;
  logic             fill_ready_cursor;      // the list's cursor word holds an entry
  logic             fill_ready_stopped;     // the pipeline owned its words last cycle
  logic             fill_ready_fatal;
  logic             drop_ready;             // the slot looked at last cycle may be dropped
  logic             drop_go;
  logic             drop_queued;            // an item of the connection under the pointer is queued
  logic             pointer_fatal;
  logic             pointer_fatal_now;
  logic             fatal_arrived;
  logic [6:0]       fatal_arrived_index;
  logic [15:0][7:0] fatal_bits;             // the connection is fatal until its clear
  logic             fill_try;
  logic             fill_steal;
  logic             clear_steal;

  // The slot under the pointer is copied first; a copy taken while slots changed is not used.
  always_ff @(posedge clk) begin
    pointer_full <= 1'b0;
    pointer_used <= 1'b0;
    pointer_first <= 1'b0;
    pointer_meta <= 1'b0;
    pointer_context <= 1'b0;
    pointer_index <= '0;
    pointer_row <= '0;
    pointer_bit <= '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (fill_pointer[slot]) begin
        pointer_full <= slot_full[slot];
        pointer_used <= slot_used[slot];
        pointer_first <= slot_rank[slot] == 2'd0;
        pointer_meta <= slot_meta[slot];
        pointer_context <= slot_word[slot][WORD_W-1];
        pointer_index <= slot_index[slot];
        pointer_row <= 16'(1) << slot_index[slot][6:3];
        pointer_bit <= 16'(1) << {slot_index[slot][2:0], slot_meta[slot]};
      end
    end
    pointer_slot <= fill_pointer;
  end

  // A context needs an empty data cursor too: in list order it follows the last entry of the
  // transfer before it, so the transfer has ended when that entry is used up. The cursor bit
  // is read a cycle later, after a cycle in which only a clear could write it, and the
  // clearing connection is not filled.
  assign pointer_ready = pointer_full & pointer_first & ~slots_changed & ~pipe_event & ~fill_pending;

  always_comb begin
    pointer_cursor = 1'b0;
    pointer_fatal = 1'b0;
    for (int row = 0; row < 16; row++) begin
      pointer_cursor = pointer_cursor | (pointer_row[row] & (|(pointer_bit & cursor_bits[16*row +: 16])));
      for (int connection = 0; connection < 8; connection++) begin
        pointer_fatal = pointer_fatal | (pointer_row[row] & fatal_bits[row][connection]
                                         & (pointer_bit[2*connection] | pointer_bit[2*connection+1]));
      end
    end
  end

  // A fatal write-back sets the connection's bit two cycles later, and the pipeline owns the
  // words until the write-back, so the one pointer cycle in between takes the arriving index.
  assign pointer_fatal_now = pointer_fatal | (fatal_arrived & (fatal_arrived_index == pointer_index));

  // A slot of a fatal connection is dropped, reserved or full, unless the pipeline owns the
  // connection's words and may still look its items up. Beats that only wait in the ingress
  // buffer do not keep its slots, and the drop checks the owners again, as a fill does.
  always_ff @(posedge clk) begin
    if (reset) begin
      fill_ready <= 1'b0;
      drop_ready <= 1'b0;
    end else begin
      fill_ready <= pointer_ready;
      drop_ready <= pointer_used & pointer_fatal_now & ~slots_changed & ~fill_stopped(pointer_index);
    end
  end

  always_ff @(posedge clk) begin
    fill_ready_slot <= pointer_slot;
    fill_ready_index <= pointer_index;
    fill_ready_meta <= pointer_meta;
    fill_ready_context <= pointer_context;
    fill_ready_cursor <= pointer_cursor;
    fill_ready_stopped <= fill_stopped(pointer_index);
    fill_ready_fatal <= pointer_fatal_now;
  end

  // One fill at a time, none while the cursor bits of a pipeline event are written, none
  // while a clear is under way. A clear that waits for its connection to leave the engine
  // stops no fill, not even of that connection: its beats ahead of the clear may still use
  // its items, and items kept in slots could take the last free ones while another lane
  // waits. A fill let through while the clear waits writes before the clear takes the ports.
  // The slot is checked again: it may have been freed. The stop is taken from the cycle
  // before, which keeps it off the port select; the write checks it again.
  assign fill_try = fill_ready & ~fill_ready_cursor & (|(fill_ready_slot & slot_full)) & ~fill_ready_stopped
                  & ~fill_ready_fatal & ~fill_valid & ~fill_pending & ~pipe_event
                  & ~(clearing & ~clear_parked);
  assign fill_steal = fill_try;

  always_comb begin
    drop_go = drop_ready & ~drop_queued & (|(fill_ready_slot & slot_used)) & ~fill_stopped(fill_ready_index);
  end

  // READ PORTS
  // The data list has a first and a second read port. A fill or a clear borrows the second
  // data port, or the metadata port, for one cycle, so the cursor stage may then wait a
  // cycle. A clear loads zero words.
  // A metadata item is taken only where a block closes, and blocks are 512 bytes or more,
  // so one list never has takes in consecutive cycles. The metadata list has one port, and
  // the lookup after a take shows no item.
  logic              data_steal;
  logic              meta_steal;
  logic [SLOTS-1:0]  data_select;
  logic [SLOTS-1:0]  meta_select;
  logic [WORD_W-1:0] data_read;
  logic [WORD_W-1:0] data_read_second;
  logic [WORD_W-1:0] meta_read;
  logic              data_valid_first;
  logic              data_valid_second;
  logic              meta_valid_first;
  logic [WORD_W-1:0] data_word_first;
  logic [WORD_W-1:0] data_word_second;
  logic [85:3]       meta_word_first;
  logic [SLOTS-1:0]  data_taken_first;
  logic [SLOTS-1:0]  data_taken_second;
  logic [SLOTS-1:0]  meta_taken_first;

  assign data_steal = clear_steal | (fill_steal & ~fill_ready_meta);
  assign meta_steal = clear_steal | (fill_steal & fill_ready_meta);

  always_comb begin
    data_select = (fill_steal & ~fill_ready_meta) ? fill_ready_slot : data_second;
    meta_select = (fill_steal & fill_ready_meta) ? fill_ready_slot : meta_first;
    data_read = '0;
    data_read_second = '0;
    meta_read = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      data_read = data_read | ({WORD_W{data_first[slot]}} & slot_word[slot]);
      data_read_second = data_read_second | ({WORD_W{data_select[slot]}} & slot_word[slot]);
      meta_read = meta_read | ({WORD_W{meta_select[slot]}} & slot_word[slot]);
    end
  end

  // Items that arrive in this cycle are seen by the next lookup. A take of the looked-up
  // list in this cycle, known only late, picks the second item.
  always_ff @(posedge clk) begin
    if (reset) begin
      pick_data <= 1'b0;
      pick_meta <= 1'b0;
    end else begin
      pick_data <= consume_data & lookup_match;
      pick_meta <= consume_meta & lookup_match;
    end
  end

  always_ff @(posedge clk) begin
    data_valid_first <= data_found;
    data_valid_second <= data_second_found & ~data_steal;
    meta_valid_first <= meta_found & ~meta_steal;
    data_taken_first <= data_first;
    data_taken_second <= data_second;
    meta_taken_first <= meta_first;
    data_word_first <= data_read;
    data_word_second <= clear_steal ? '0 : data_read_second;
    meta_word_first <= clear_steal ? '0 : meta_read[85:3];
  end

  assign data_item_valid = pick_data ? data_valid_second : data_valid_first;
  assign meta_item_valid = meta_valid_first & ~pick_meta;
  assign data_word = pick_data ? data_word_second : data_word_first;
  assign meta_word = meta_word_first;
  assign data_taken = pick_data ? data_taken_second : data_taken_first;
  assign meta_taken = meta_taken_first;

  assign data_item.last = data_word[85];
  assign data_item.kind = data_word[86] ? KIND_CONTEXT : KIND_DATA;
  assign data_item.payload = {data_word[11:1], data_word[84:0]};
  assign meta_item.last = meta_word[85];
  assign meta_item.kind = KIND_META;
  assign meta_item.payload = {11'h000, meta_word[84:3], 3'b000};

  // FILL WRITE
  logic [SLOTS-1:0] fill_slot;
  logic [6:0]       fill_index;
  logic             fill_meta;
  logic             fill_context;
  logic             fill_write;
  logic             fill_go;

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_valid <= 1'b0;
      fill_pending <= 1'b0;
      fill_pointer <= SLOTS'(1);
    end else begin
      fill_valid <= fill_steal;
      if (fill_go && !fill_context) begin
        fill_pending <= 1'b1;
      end else if ((!pipe_event || fill_with_pipe) && !clear_done) begin
        fill_pending <= 1'b0;
      end else if (clear_done && (clearing_index == fill_index)) begin
        fill_pending <= 1'b0;
      end
      fill_pointer <= {fill_pointer[SLOTS-2:0], fill_pointer[SLOTS-1]};
    end
  end

  always_ff @(posedge clk) begin
    if (fill_steal) begin
      fill_slot <= fill_ready_slot;
      fill_index <= fill_ready_index;
      fill_meta <= fill_ready_meta;
      fill_context <= fill_ready_context;
    end
  end

  // the slot is checked again: a clear may have freed it
  // always_comb, not assign, because fill_stopped reads fill_stop and busy_index directly
  always_comb begin
    fill_write = fill_valid & (|(fill_slot & slot_full)) & ~fill_stopped(fill_index);
  end

  // CLEAR MACHINE
  logic              clear_loaded;
  logic              clear_write;
  logic              clear_event;            // the clear's event waits for the queue
  logic [6:0]        clear_pick_index;

  // PENDING CLEARS
  // An arriving clear sets its connection's bit here and takes no slot, so that no number of
  // clears can keep an item out. The machine takes one at a time, looking at one row of
  // eight connections a cycle. The bit taken is removed a cycle later through the registered
  // index, which keeps the row search off the bits' inputs.
  logic [15:0][7:0] clear_queued;
  logic [3:0]       clear_row;
  logic [7:0]       clear_row_bits;
  logic [7:0]       clear_row_first;
  logic             clear_found;
  logic             clear_take;
  logic             clear_taken;
  logic             clear_any;

  assign clear_row_bits = clear_queued[clear_row];
  assign clear_row_first = clear_row_bits & (~clear_row_bits + 8'd1);
  assign clear_found = |clear_row_bits;
  assign clear_take = ~clearing & clear_found;
  assign clear_any = |clear_queued;
  assign clear_probe_pending = clear_queued[clear_probe_index[6:3]][clear_probe_index[2:0]]
                             | (clearing & (clearing_index == clear_probe_index));

  always_comb begin
    clear_pick_index = {clear_row, 3'd0};
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (clear_row_first[bit_index]) begin
        clear_pick_index[2:0] = 3'(bit_index);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_queued <= '0;
      clear_row <= '0;
      clear_taken <= 1'b0;
    end else begin
      clear_taken <= clear_take;
      if (!clearing && !clear_found && clear_any) begin
        clear_row <= clear_row + 4'd1;
      end
      if (clear_taken) begin
        clear_queued[clearing_index[6:3]][clearing_index[2:0]] <= 1'b0;
      end
      if (item_write && arrival_clear) begin
        clear_queued[arrival_index[6:3]][arrival_index[2:0]] <= 1'b1;
      end
    end
  end

  // Once the words are written, the clear frees the connection's slots and restores its
  // credits when the list state ports are free, then sends its event.
  // The clear takes the ports only once it was allowed in the cycle before as well, so that
  // a fill let through while it waited never meets it.
  always_ff @(posedge clk) begin
    if (reset) begin
      clear_allowed_last <= 1'b0;
    end else begin
      clear_allowed_last <= clear_allowed;
    end
  end

  assign clear_parked = ~clear_allowed_last & ~clear_loaded & ~clear_written & ~clear_event;
  assign clear_steal = clearing & ~clear_written & ~clear_event & clear_allowed & clear_allowed_last;
  assign clear_write = clear_loaded & clear_allowed;
  assign clear_done = clear_written & ~item_write & ~pipe_event;
  assign fill_go = fill_write & ~clear_write & word_grant;
  assign clear_waiting = clearing;
  assign clear_index = clearing_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      clearing <= 1'b0;
      clear_loaded <= 1'b0;
      clear_written <= 1'b0;
      clear_event <= 1'b0;
    end else begin
      clear_loaded <= clear_steal & ~(clear_write & word_grant);
      if (clear_write && word_grant) begin
        clear_written <= 1'b1;
      end
      if (clear_done) begin
        clear_written <= 1'b0;
        clear_event <= 1'b1;
      end
      if (clear_push) begin
        clearing <= 1'b0;
        clear_event <= 1'b0;
      end else if (clear_take) begin
        clearing <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!clearing) begin
      clearing_index <= clear_pick_index;
    end
  end

  // FATAL CONNECTIONS
  always_ff @(posedge clk) begin
    if (reset) begin
      fatal_arrived <= 1'b0;
      fatal_bits <= '0;
    end else begin
      fatal_arrived <= fatal_valid;
      if (clear_done) begin
        fatal_bits[clearing_index[6:3]][clearing_index[2:0]] <= 1'b0;
      end
      if (fatal_arrived) begin
        fatal_bits[fatal_arrived_index[6:3]][fatal_arrived_index[2:0]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    fatal_arrived_index <= fatal_index;
  end

  // WORD WRITE REQUEST
  // The mask groups are registered when the ports are taken, so that the wide mask leaves
  // flops of its own: all of them for a clear, one group for a fill.
  data_word_t    write_data_word;
  data_word_t    write_data_mask;
  meta_word_t    write_meta_word;
  meta_word_t    write_meta_mask;
  residue_word_t write_residue_word;
  residue_word_t write_residue_mask;
  logic          mask_data_entry;
  logic          mask_meta_entry;
  logic          mask_context;
  logic          mask_clear;
  logic [11:0]   mask_clear_part;           // copies of mask_clear, one for each 32 mask bits
  logic [383:0]  clear_mask;

  always_ff @(posedge clk) begin
    mask_clear <= clear_steal;
    mask_clear_part <= {12{clear_steal}};
    mask_data_entry <= clear_steal | (fill_steal & ~fill_ready_meta & ~fill_ready_context);
    mask_meta_entry <= clear_steal | (fill_steal & fill_ready_meta);
    mask_context <= clear_steal | (fill_steal & fill_ready_context);
  end

  always_comb begin
    write_data_word = '0;
    write_data_mask = '0;
    write_meta_word = '0;
    write_meta_mask = '0;
    write_residue_word = '0;
    write_residue_mask = '0;

    write_data_word.address = data_word_second[63:0];
    write_data_word.entry_left = data_word_second[84:64];
    write_data_word.entry_last = data_word_second[85];
    write_data_word.entry_valid = mask_data_entry & ~mask_clear;
    write_data_word.active = mask_context & ~mask_clear;
    write_data_word.block_4k = data_word_second[0];
    write_data_word.application_tag = data_word_second[79:64];
    write_meta_word.address = meta_word[63:3];
    write_meta_word.entry_left = meta_word[84:67];
    write_meta_word.entry_last = meta_word[85];
    write_meta_word.entry_valid = mask_meta_entry & ~mask_clear;
    write_meta_word.reference_tag = data_word_second[63:32];
    write_residue_word.ttag = {data_word_second[11:1], data_word_second[84:80]};

    write_data_mask.address = {64{mask_data_entry}};
    write_data_mask.entry_left = {21{mask_data_entry}};
    write_data_mask.entry_last = mask_data_entry;
    write_data_mask.entry_valid = mask_data_entry;
    write_meta_mask.address = {61{mask_meta_entry}};
    write_meta_mask.entry_left = {18{mask_meta_entry}};
    write_meta_mask.entry_last = mask_meta_entry;
    write_meta_mask.entry_valid = mask_meta_entry;
    // the previous transfer's done may still wait for its PDU end: leave its flags
    write_data_mask.active = mask_context;
    write_data_mask.transfer_offset = {21{mask_context}};
    write_data_mask.block_4k = mask_context;
    write_data_mask.application_tag = {16{mask_context}};
    write_meta_mask.reference_tag = {32{mask_context}};
    write_residue_mask.ttag = {16{mask_context}};
  end

  // A clear and a fill never hold the ports in the same cycle.
  assign word_write = clear_write | fill_write;
  assign word_index = clear_loaded ? clearing_index : fill_index;
  assign word_data = {write_meta_word, write_data_word, write_residue_word};

  always_comb begin
    for (int part = 0; part < 12; part++) begin
      clear_mask[32*part +: 32] = {32{mask_clear_part[part]}};
    end
  end

  // a clear writes every bit of the three words
  assign word_mask = {write_meta_mask, write_data_mask, write_residue_mask} | clear_mask;

  // CREDIT CANDIDATES
  // A list is looked at when an item of it arrives or is filled, when its cursor stage
  // takes or uses up an item, and when its connection reaches the cursor stage, from one
  // register each. A data list is also looked at when a beat of its connection enters the
  // ingress buffer behind another connection's, so that the entry after a prefetched context
  // is credited while the beats wait, not once the lane waits for it. Otherwise every other turn goes to a list of the connection at the
  // cursor stage, the one its lane waits for or else data and metadata in turn, and the
  // list of the slot under the fill pointer and the next list of a scan over all of them
  // share the others. A list whose change was written over, or that found no slot for a
  // reservation, is met again by these turns.
  logic                       fill_change;
  logic [7:0]                 fill_change_list;
  logic                       arrival_change;
  logic [7:0]                 arrival_change_list;
  logic                       pipe_change_data;
  logic                       pipe_change_meta;
  logic [6:0]                 pipe_change_index;
  logic                       pipe_same;      // the pipeline event is of the connection still queued
  logic                       start_change_data;
  logic                       start_change_meta;
  logic [6:0]                 start_change_index;
  logic                       beat_change;    // a beat of another connection entered the buffer
  logic [6:0]                 beat_change_index;
  logic [6:0]                 beat_seen_index;
  logic                       scan_turn;
  logic                       run_turn;
  logic                       run_turn_last;  // the last free turn went to the cursor stage's connection
  logic                       run_meta_turn;
  logic                       run_list_meta;
  logic                       pointer_turn;
  logic                       candidate_queued;
  logic [7:0]                 candidate_now;
  logic [7:0]                 next_list;      // taken at the last pop, looked at after the candidate
  logic [6:0]                 candidate_index;
  logic [6:0]                 candidate_key;  // copy of candidate_index for the busy checks
  logic                       candidate_meta;
  logic [7:0]                 scan_list;
  logic [ROOM_W:1]            held_in_slots;
  logic                       held_none;
  logic                       held_under;
  logic                       candidate_ports;
  logic                       candidate_open;
  logic                       candidate_reservable;
  logic                       candidate_grant;
  logic                       candidate_reserve;
  logic                       candidate_pop;
  logic [15:0]                candidate_row;  // decoded list state row and bit of the candidate
  logic [15:0]                candidate_bit;
  logic [15:0]                credit_row_select;  // copies of the two for the credit bits
  logic [15:0]                credit_bit_select;
  logic                       grant_pending;  // a grant decided last cycle
  logic                       grant_reserve;
  logic [6:0]                 grant_index;
  logic                       grant_meta;

  assign candidate_queued = fill_change | pipe_change_data | pipe_change_meta | arrival_change
                          | start_change_data | start_change_meta | beat_change;
  assign candidate_ports = ~item_write & ~clear_done & ~pipe_event & ~fill_pending & ~grant_pending;
  assign run_turn = ~candidate_queued & ~run_turn_last & pipe_valid;
  assign run_list_meta = lane_meta_wait | (~lane_data_wait & run_meta_turn);
  assign pointer_turn = ~candidate_queued & ~run_turn & ~scan_turn & pointer_full;

  always_comb begin
    if (fill_change) begin
      candidate_now = fill_change_list;
    end else if (pipe_change_data) begin
      candidate_now = {1'b0, pipe_change_index};
    end else if (pipe_change_meta) begin
      candidate_now = {1'b1, pipe_change_index};
    end else if (arrival_change) begin
      candidate_now = arrival_change_list;
    end else if (start_change_data) begin
      candidate_now = {1'b0, start_change_index};
    end else if (start_change_meta) begin
      candidate_now = {1'b1, start_change_index};
    end else if (beat_change) begin
      candidate_now = {1'b0, beat_change_index};
    end else if (run_turn) begin
      candidate_now = {run_list_meta, pipe_index};
    end else if (pointer_turn) begin
      candidate_now = {pointer_meta, pointer_index};
    end else begin
      candidate_now = scan_list;
    end
  end

  // Candidates pass through two registers, so that the slots and list bits of the next one
  // are found from a register. Both move on, on a clock of their own, when the current one
  // is looked at.
  logic candidate_clk;

  clock_gate u_candidate_gate (
    .clk         (clk),
    .enable      (candidate_pop | reset),
    .test_enable (test_enable),
    .gated_clk   (candidate_clk)
  );

  always_ff @(posedge candidate_clk) begin
    if (reset) begin
      next_list <= '0;
      candidate_index <= '0;
      candidate_key <= '0;
      candidate_meta <= 1'b0;
      candidate_row <= 16'h0001;
      candidate_bit <= 16'h0001;
      credit_row_select <= 16'h0001;
      credit_bit_select <= 16'h0001;
    end else begin
      next_list <= candidate_now;
      candidate_index <= next_list[6:0];
      candidate_key <= next_list[6:0];
      candidate_meta <= next_list[7];
      candidate_row <= 16'(1) << next_list[6:3];
      candidate_bit <= 16'(1) << {next_list[2:0], next_list[7]};
      credit_row_select <= 16'(1) << next_list[6:3];
      credit_bit_select <= 16'(1) << {next_list[2:0], next_list[7]};
    end
  end

  // A connection in the pipeline may reserve past the prefetch limit while two slots stay
  // free for unreserved arrivals: its lane may need the item to use up the entry it holds,
  // and items held for waiting connections must not keep it from its credit. A connection
  // that only waits in the buffer leaves three: the open run may then still need a metadata
  // and a data item before it can take either, and the intake has two items in flight.
  // A grant waits while an item arrives, so that the item may take the first free slot and a
  // second item of its list in the next cycle still finds no credit. It also waits for the
  // list state ports.
  // The slots held for the candidate and the free slot counts are found a cycle ahead, and
  // are not used when slots changed. The candidate's list bits are read through its decoded
  // row and bit.
  logic [SLOTS-1:0] held_slots;
  logic [SLOTS-1:0] held_now;
  logic [SLOTS-1:0] held_kept;
  logic             prefetch_room;
  logic             spare_room;
  logic             wait_room;
  logic             lane_data_wait;
  logic             lane_meta_wait;
  logic             lane_need;              // the waiting lane needs the candidate's next item
  logic             meta_second;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      held_now[slot] = slot_used[slot] & (slot_index[slot] == next_list[6:0])
                     & (slot_meta[slot] == next_list[7]);
      held_kept[slot] = slot_used[slot] & (slot_index[slot] == candidate_index)
                      & (slot_meta[slot] == candidate_meta);
    end
  end

  always_ff @(posedge clk) begin
    held_slots <= candidate_pop ? held_now : held_kept;
    prefetch_room <= free_count[ROOM_W];
    spare_room <= free_count[3];
    wait_room <= free_count[4];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_data_wait <= 1'b0;
      lane_meta_wait <= 1'b0;
    end else begin
      lane_data_wait <= data_wanted;
      lane_meta_wait <= meta_wanted;
    end
  end

  always_comb begin
    cursor_at_candidate = 1'b0;
    credit_at_candidate = 1'b0;
    fatal_at_candidate = 1'b0;
    for (int row = 0; row < 16; row++) begin
      cursor_at_candidate = cursor_at_candidate | (candidate_row[row] & (|(candidate_bit & cursor_bits[16*row +: 16])));
      credit_at_candidate = credit_at_candidate | (credit_row_select[row] & (|(credit_bit_select & credit_bits[16*row +: 16])));
      for (int connection = 0; connection < 8; connection++) begin
        fatal_at_candidate = fatal_at_candidate | (candidate_row[row] & fatal_bits[row][connection]
                                                   & (candidate_bit[2*connection] | candidate_bit[2*connection+1]));
      end
    end
  end

  always_comb begin
    held_in_slots = at_least(held_slots);
    held_none = ~cursor_at_candidate & ~held_in_slots[1];
    // held items and the cursor word stay under the limit: three for data, two for metadata
    if (candidate_meta) begin
      held_under = cursor_at_candidate ? ~held_in_slots[1] : ~held_in_slots[2];
    end else begin
      held_under = cursor_at_candidate ? ~held_in_slots[2] : ~held_in_slots[3];
    end
    // A second metadata item ahead of an empty cursor word reserves only below the prefetch
    // limit. The slots past it are left to the next data entry, which the lane needs one
    // cycle after its context, while that metadata item is needed a block later.
    meta_second = candidate_meta & ~cursor_at_candidate & held_in_slots[1];
    candidate_reservable = prefetch_room
                         | (~meta_second & ((is_busy(candidate_key, ~WAITING) & spare_room)
                                            | (is_busy(candidate_key, WAITING) & wait_room)));
    candidate_open = candidate_ports & ~slots_changed & ~(clearing & (clearing_index == candidate_key))
                   & ~credit_at_candidate & ~fatal_at_candidate;
    // The list whose item the lane at the cursor stage waits for gets its credit without a
    // reservation when none can be made. Its item then lands in a free slot, which the
    // reservation limits leave to it. Reserving the last slot instead could shut out an
    // unreserved item queued ahead of the lane's.
    lane_need = (candidate_key == pipe_index) & (candidate_meta ? lane_meta_wait : lane_data_wait)
              & ~held_in_slots[1];
    candidate_grant = 1'b0;
    candidate_reserve = 1'b0;
    if (candidate_open) begin
      if (held_none) begin
        candidate_grant = 1'b1;
      end else if (held_under && candidate_reservable) begin
        candidate_grant = 1'b1;
        candidate_reserve = 1'b1;
      end else if (lane_need) begin
        candidate_grant = 1'b1;
      end
    end
  end

  assign candidate_pop = candidate_ports & ~slots_changed;

  always_ff @(posedge clk) begin
    if (reset) begin
      grant_pending <= 1'b0;
    end else begin
      grant_pending <= candidate_grant;
    end
  end

  always_ff @(posedge clk) begin
    grant_reserve <= candidate_reserve;
    grant_index <= candidate_index;
    grant_meta <= candidate_meta;
  end

  // CREDIT OUTPUT QUEUE
  localparam int QUEUE = 4;
  logic [QUEUE-1:0][9:0]    queue_entry;
  logic [$clog2(QUEUE):0]   queue_count;
  logic [$clog2(QUEUE)-1:0] queue_write;
  logic [$clog2(QUEUE)-1:0] queue_read;
  logic                     queue_room;
  logic                     queue_push;
  logic [9:0]               queue_value;
  logic                     credit_push;
  logic                     event_push;
  logic [$clog2(QUEUE):0]   queue_count_next;

  assign queue_count_next = queue_count + ($clog2(QUEUE)+1)'(queue_push)
                          - ($clog2(QUEUE)+1)'(credit_valid & credit_taken);

  always_ff @(posedge clk) begin
    if (queue_push && !(credit_valid && credit_taken)) begin
      queue_room <= reset | (queue_count < ($clog2(QUEUE)+1)'(QUEUE - 2));
    end else if (!queue_push && credit_valid && credit_taken) begin
      queue_room <= 1'b1;
    end else begin
      queue_room <= reset | (queue_count < ($clog2(QUEUE)+1)'(QUEUE - 1));
    end
  end

  // A clear event goes first, then events, then credits.
  assign event_ready = queue_room & ~clear_event;
  assign event_push = event_valid & event_ready;
  assign clear_push = clear_event & queue_room;

  // A grant is decided in one cycle and made in the next, unless something has changed the
  // lists since; the list is then met again later.
  assign credit_push = grant_pending & queue_room & ~event_push & ~clear_push & ~clear_done & ~item_write
                     & ~pipe_event;
  assign queue_push = credit_push | clear_push | event_push;

  always_comb begin
    queue_value = {grant_meta ? CREDIT_META : CREDIT_DATA, grant_index};
    if (clear_push) begin
      queue_value = {EVENT_CLEAR, clearing_index};
    end else if (event_push) begin
      queue_value = {event_kind, event_index};
    end
  end

  assign credit_valid = queue_count != 0;
  assign credit_index = queue_entry[queue_read][6:0];
  assign credit_kind = queue_entry[queue_read][9:7];

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_entry[queue_write] <= queue_value;
    end
  end

  // LANDING OF AN ARRIVING ITEM
  logic             arrival_credit;
  logic             arrival_land;
  logic [SLOTS-1:0] arrival_list;           // slots of the item's list
  logic [SLOTS-1:0] arrival_reserved;
  logic [SLOTS-1:0] arrival_slot;
  logic [1:0]       arrival_rank;
  logic [SLOTS-1:0] arrival_ahead;          // before a fill of this cycle
  logic [SLOTS-1:0] arrival_after_fill;

  always_comb begin
    arrival_credit = credit_at_arrival;
    arrival_land = arrival_item & arrival_credit;
    for (int slot = 0; slot < SLOTS; slot++) begin
      arrival_list[slot] = arrival_used[slot] & (arrival_key[slot] == {arrival_meta, arrival_index});
    end
    arrival_reserved = arrival_list & ~slot_full;
    arrival_slot = (|arrival_reserved) ? arrival_reserved : first_free;
    // items of the list that stay after this cycle, at most two ahead of the new one
    arrival_ahead = arrival_list & slot_full & ~(pipe_data_slot & {SLOTS{pipe_data_take}})
                  & ~(pipe_meta_slot & {SLOTS{pipe_meta_take}});
    arrival_after_fill = arrival_ahead & ~fill_slot;
    arrival_rank = fill_go ? rank_of(at_least(arrival_after_fill)) : rank_of(at_least(arrival_ahead));
  end

`ifndef SYNTHESIS
  // a landing item finds its reserved slot or a free one
  assert property (@(posedge clk) disable iff (reset) arrival_land |-> (|arrival_reserved) || (|first_free))
    else $error("item of list %0d, index %0d, landed with no slot", arrival_meta, arrival_index);
`endif

  // ROOM FOR ONE MORE UNRESERVED ARRIVAL AFTER THE ONE IN FLIGHT
  // Taken from a low bound of the next cycle's free count: an arrival and a reservation never
  // fall in the same cycle, so the count drops by one a cycle at most.
  logic room_taken;

  assign room_taken = item_write | (credit_push & grant_reserve);

  always_ff @(posedge clk) begin
    item_room <= ~reset & (room_taken ? free_count[3] : free_count[2]);
  end

  // RESERVED SLOTS OF THE QUEUED ITEMS
  // The intake lets in an item whose list holds a reserved slot without room. The answer is
  // withheld for a cycle after an item lands or a reservation is dropped, since a grant may
  // then take the last free slot before the item arrives.
  logic [1:0][7:0] queued_key;
  logic [1:0]      queued_listed;           // an entry or a context
  logic [1:0]      queued_found;
  logic            pipe_queued;             // an item of the connection at the cursor stage is queued

  always_comb begin
    for (int entry = 0; entry < 2; entry++) begin
      queued_key[entry] = {queued_data[entry][31:28] == KIND_META, 7'(queued_data[entry][15:0] / 16'(ENGINES))};
      queued_listed[entry] = queued_data[entry][31:28] == KIND_DATA || queued_data[entry][31:28] == KIND_META
                           || queued_data[entry][31:28] == KIND_CONTEXT;
      queued_found[entry] = 1'b0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        queued_found[entry] = queued_found[entry] | (arrival_used[slot] & ~slot_full[slot]
                                                     & (arrival_key[slot] == queued_key[entry]));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queued_reserved <= '0;
    end else begin
      queued_reserved <= queued_found & queued_listed & {2{~item_write & ~drop_go}};
    end
  end

  // A reservation is kept while an item of its connection waits in the intake, which may
  // have let it in on that reservation. The entries are compared a cycle ahead, with the
  // index of the next pipeline event and the connection under the fill pointer.
  always_ff @(posedge clk) begin
    pipe_queued <= 1'b0;
    drop_queued <= 1'b0;
    for (int entry = 0; entry < 2; entry++) begin
      if (queued_valid[entry] && queued_listed[entry]) begin
        if (queued_key[entry][6:0] == consume_index) begin
          pipe_queued <= 1'b1;
        end
        if (queued_key[entry][6:0] == pointer_index) begin
          drop_queued <= 1'b1;
        end
      end
    end
  end

  // ITEM STORAGE
  // Each slot's word is written on a clock of its own by every arriving item while the slot
  // is not full, so that the gate's enable stays short. Only the item that lands makes the
  // slot full, and the word of a slot that is not full is never read.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic              slot_clk;
    logic [WORD_W-1:0] word;

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (item_write & ~slot_full[slot]),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      word <= arrival_word;
    end

    assign slot_word[slot] = word;
  end

  // SLOT MATCHES
  // The slots of the connection or list of a pipeline event, a clear and a fill are found a
  // cycle ahead, from each slot's list in the next cycle: a free slot takes the list of the
  // arrival or else of the grant. The clear's slots are used three cycles after its index
  // is taken at the earliest, so they are found from the index of the cycle before.
  logic [SLOTS-1:0] pipe_match;
  logic [SLOTS-1:0] clear_match;
  logic [SLOTS-1:0] fill_match;
  logic free_pipe_match;                    // the list a free slot takes matches
  logic free_clear_match;
  logic free_fill_match;

  assign free_pipe_match = item_write ? (arrival_index == consume_index) : (grant_index == consume_index);
  assign free_clear_match = item_write ? (arrival_index == clearing_index) : (grant_index == clearing_index);
  assign free_fill_match = item_write ? ({arrival_meta, arrival_index} == {fill_ready_meta, fill_ready_index})
                                      : ({grant_meta, grant_index} == {fill_ready_meta, fill_ready_index});

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      pipe_match[slot] <= slot_used[slot] ? (slot_index[slot] == consume_index) : free_pipe_match;
      clear_match[slot] <= slot_used[slot] ? (slot_index[slot] == clearing_index) : free_clear_match;
      if (fill_steal) begin
        fill_match[slot] <= slot_used[slot] ? ({slot_meta[slot], slot_index[slot]} == {fill_ready_meta, fill_ready_index})
                                            : free_fill_match;
      end
    end
  end

  // SLOT UPDATES
  // A reservation is given back when the cursor word of its list empties with no item of the
  // list held: the credit stays with the source, now backed by the cursor word, so that lists
  // with nothing more to send keep no slot.
  logic [SLOTS-1:0] consume_match;
  logic [SLOTS-1:0] consume_left;           // items of the list still held after this cycle
  logic             data_left;
  logic             meta_left;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      consume_match[slot] = slot_used[slot] & pipe_match[slot];
    end
    consume_left = consume_match & slot_full & ~(pipe_data_slot & {SLOTS{pipe_data_take}})
                 & ~(pipe_meta_slot & {SLOTS{pipe_meta_take}});
    data_left = |(consume_left & ~slot_meta);
    meta_left = |(consume_left & slot_meta);
  end

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_freed[slot] = (pipe_data_take & pipe_data_slot[slot]) | (pipe_meta_take & pipe_meta_slot[slot])
                       | (fill_go & fill_slot[slot]) | (drop_go & fill_ready_slot[slot])
                       | (clear_done & clear_match[slot])
                       | (consume_match[slot] & ~slot_full[slot] & ~pipe_queued
                          & (slot_meta[slot] ? (pipe_meta_clear & ~meta_left) : (pipe_data_clear & ~data_left)));
      rank_down[slot] = slot_full[slot] & (slot_rank[slot] != 2'd0)
                      & ((consume_match[slot] & (slot_meta[slot] ? pipe_meta_take : pipe_data_take))
                         | (fill_go & fill_match[slot]));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_used <= '0;
      count_used <= '0;
      arrival_used <= '0;
      slot_full <= '0;
      slot_rank <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (rank_down[slot]) begin
          slot_rank[slot] <= slot_rank[slot] - 2'd1;
        end
        if (slot_freed[slot]) begin
          slot_used[slot] <= 1'b0;
          count_used[slot] <= 1'b0;
          arrival_used[slot] <= 1'b0;
          slot_full[slot] <= 1'b0;
          slot_rank[slot] <= 2'd0;
        end
        if (arrival_land && arrival_slot[slot]) begin
          slot_used[slot] <= 1'b1;
          count_used[slot] <= 1'b1;
          arrival_used[slot] <= 1'b1;
          slot_full[slot] <= 1'b1;
          slot_rank[slot] <= arrival_rank;
        end
        if (credit_push && grant_reserve && first_free[slot]) begin
          slot_used[slot] <= 1'b1;
          count_used[slot] <= 1'b1;
          arrival_used[slot] <= 1'b1;
          slot_full[slot] <= 1'b0;
        end
      end
    end
  end

  // The list of a free slot follows the arrival, or else the grant, on every cycle of its
  // own clock: whichever lands there brings its own list, and an item that lands in its
  // reservation has the same list. The list of a free slot is never read.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot_list
    logic       list_clk;
    logic       meta;
    logic [6:0] index;
    logic [6:0] lookup;
    logic [7:0] arrival;

    clock_gate u_list_gate (
      .clk         (clk),
      .enable      (~slot_used[slot]),
      .test_enable (test_enable),
      .gated_clk   (list_clk)
    );

    always_ff @(posedge list_clk) begin
      meta <= item_write ? arrival_meta : grant_meta;
      index <= item_write ? arrival_index : grant_index;
      lookup <= item_write ? arrival_index : grant_index;
      arrival <= item_write ? {arrival_meta, arrival_index} : {grant_meta, grant_index};
    end

    assign slot_meta[slot] = meta;
    assign slot_index[slot] = index;
    assign lookup_key[slot] = lookup;
    assign arrival_key[slot] = arrival;
  end

  always_ff @(posedge clk) begin
    slots_changed <= reset | arrival_land | (credit_push & grant_reserve) | (|slot_freed);
  end

  // LAST FREE SLOT FOR THE INTAKE'S HEAD
  // An unreserved item may take the last free slot when nothing else can take one before it
  // lands. No slot is taken in the cycle of the answer, the answer is withheld while a
  // reserving grant is pending, and the intake withholds it while an item is on its way.
  logic room_last;

  always_ff @(posedge clk) begin
    room_last <= ~reset & (room_taken ? free_count[2] : free_count[1]);
  end

  assign item_last_room = room_last & ~grant_reserve;

  // CURSOR STAGE EVENT REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      pipe_event <= 1'b0;
      pipe_data_take <= 1'b0;
      pipe_meta_take <= 1'b0;
      pipe_data_clear <= 1'b0;
      pipe_meta_clear <= 1'b0;
      pipe_ended <= 1'b0;
    end else begin
      pipe_event <= consume_data | consume_meta | cursor_data_empty | cursor_meta_empty;
      pipe_data_take <= consume_data;
      pipe_meta_take <= consume_meta;
      pipe_data_clear <= cursor_data_empty;
      pipe_meta_clear <= cursor_meta_empty;
      pipe_ended <= transfer_ended;
    end
  end

  // The lane's index is known only while a lane is at P1, so the run's turns and the look at
  // a new connection wait for one; after rst_n the index flops hold no value yet.
  always_ff @(posedge clk) begin
    if (reset) begin
      pipe_valid <= 1'b0;
    end else begin
      pipe_valid <= busy_valid[3];
    end
  end

  // a context taken by the cursor stage leaves the entry empty
  always_ff @(posedge clk) begin
    pipe_index <= consume_index;
    pipe_data_slot <= data_taken;
    pipe_meta_slot <= meta_taken;
    pipe_data_set <= consume_data & ~data_word[86];
    pipe_meta_set <= consume_meta;
  end

  assign arrival_item = item_write & ~arrival_clear;
  assign credit_at_arrival = credit_bits[{arrival_index, arrival_meta}];

  // LIST STATE WRITES
  // Each row is written on a clock of its own, from its own bits and a shared pattern of
  // the bits to change, so that no row is read for a write; reset opens every row's clock.
  // Arrivals and pipeline events take the ports first; a clear, a fill and a grant wait for
  // them.
  always_comb begin
    credit_change = '0;
    credit_value = '0;
    credit_row_index = grant_index[6:3];
    if (item_write) begin
      credit_row_index = arrival_index[6:3];
      credit_change[{arrival_index[2:0], arrival_meta}] = arrival_item;
    end else if (clear_done) begin
      credit_row_index = clearing_index[6:3];
      credit_change[{clearing_index[2:0], 1'b0}] = 1'b1;
      credit_change[{clearing_index[2:0], 1'b1}] = 1'b1;
      credit_value = '1;
    end else if (credit_push) begin
      credit_change[{grant_index[2:0], grant_meta}] = 1'b1;
      credit_value = '1;
    end
    if (reset) begin
      credit_change = '1;
      credit_value = '1;
    end
    credit_row_write = arrival_item | clear_done | credit_push;
  end

  always_comb begin
    cursor_change = '0;
    cursor_value = '0;
    cursor_row_index = fill_index[6:3];
    if (pipe_event) begin
      cursor_row_index = pipe_index[6:3];
      if (fill_with_pipe) begin
        cursor_change[{fill_index[2:0], fill_meta}] = 1'b1;
        cursor_value[{fill_index[2:0], fill_meta}] = 1'b1;
      end
      if (pipe_data_clear || pipe_data_set) begin
        cursor_change[{pipe_index[2:0], 1'b0}] = 1'b1;
        cursor_value[{pipe_index[2:0], 1'b0}] = ~pipe_data_clear;
      end
      if (pipe_meta_clear || pipe_meta_set) begin
        cursor_change[{pipe_index[2:0], 1'b1}] = 1'b1;
        cursor_value[{pipe_index[2:0], 1'b1}] = ~pipe_meta_clear;
      end
    end else if (clear_done) begin
      cursor_row_index = clearing_index[6:3];
      cursor_change[{clearing_index[2:0], 1'b0}] = 1'b1;
      cursor_change[{clearing_index[2:0], 1'b1}] = 1'b1;
    end else if (fill_pending) begin
      cursor_change[{fill_index[2:0], fill_meta}] = 1'b1;
      cursor_value[{fill_index[2:0], fill_meta}] = 1'b1;
    end
    if (reset) begin
      cursor_change = '1;
      cursor_value = '0;
    end
    cursor_row_write = pipe_event | clear_done | fill_pending;
  end

  // A fill's cursor bit goes with a pipeline event of its row rather than wait behind it.
  // The connection's own run may start right after the fill, and its events must come last.
  assign fill_with_pipe = fill_pending & (fill_index[6:3] == pipe_index[6:3]);

  for (genvar row = 0; row < 16; row++) begin : g_list_row
    logic        credit_clk;
    logic        cursor_clk;
    logic [15:0] credit_held;
    logic [15:0] cursor_held;

    clock_gate u_credit_gate (
      .clk         (clk),
      .enable      (reset | (credit_row_write & (credit_row_index == 4'(row)))),
      .test_enable (test_enable),
      .gated_clk   (credit_clk)
    );

    clock_gate u_cursor_gate (
      .clk         (clk),
      .enable      (reset | (cursor_row_write & (cursor_row_index == 4'(row)))),
      .test_enable (test_enable),
      .gated_clk   (cursor_clk)
    );

    always_ff @(posedge credit_clk) begin
      credit_held <= (credit_held & ~credit_change) | (credit_value & credit_change);
    end

    always_ff @(posedge cursor_clk) begin
      cursor_held <= (cursor_held & ~cursor_change) | (cursor_value & cursor_change);
    end

    assign credit_bits[16*row +: 16] = credit_held;
    assign cursor_bits[16*row +: 16] = cursor_held;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      descriptor_error <= 1'b0;
    end else begin
      descriptor_error <= arrival_item & ~arrival_credit;
    end
  end

  // CANDIDATE CHANGES
  always_ff @(posedge clk) begin
    if (reset) begin
      fill_change <= 1'b0;
      arrival_change <= 1'b0;
      pipe_change_data <= 1'b0;
      pipe_change_meta <= 1'b0;
      start_change_data <= 1'b0;
      start_change_meta <= 1'b0;
      beat_change <= 1'b0;
      beat_seen_index <= 7'd0;
      scan_turn <= 1'b0;
      run_turn_last <= 1'b0;
      run_meta_turn <= 1'b0;
      queue_count <= '0;
      queue_write <= '0;
      queue_read <= '0;
    end else begin
      if (fill_go) begin
        fill_change <= 1'b1;
      end else if (candidate_pop && fill_change) begin
        fill_change <= 1'b0;
      end
      if (pipe_event) begin
        pipe_change_data <= pipe_data_take | pipe_data_clear | (pipe_change_data & pipe_same);
        pipe_change_meta <= pipe_meta_take | pipe_meta_clear | (pipe_change_meta & pipe_same);
      end else if (candidate_pop && !fill_change) begin
        if (pipe_change_data) begin
          pipe_change_data <= 1'b0;
        end else begin
          pipe_change_meta <= 1'b0;
        end
      end
      if (item_write && !arrival_clear) begin
        arrival_change <= 1'b1;
      end else if (candidate_pop && !fill_change && !pipe_change_data && !pipe_change_meta) begin
        arrival_change <= 1'b0;
      end
      if (busy_valid[3] && (consume_index != pipe_index)) begin
        start_change_data <= 1'b1;
        start_change_meta <= 1'b1;
      end else if (candidate_pop && !fill_change && !pipe_change_data && !pipe_change_meta && !arrival_change) begin
        if (start_change_data) begin
          start_change_data <= 1'b0;
        end else begin
          start_change_meta <= 1'b0;
        end
      end
      if (beat_arrival && (beat_arrival_index != beat_seen_index)) begin
        beat_change <= 1'b1;
      end else if (candidate_pop && !fill_change && !pipe_change_data && !pipe_change_meta && !arrival_change
                   && !start_change_data && !start_change_meta) begin
        beat_change <= 1'b0;
      end
      if (beat_arrival) begin
        beat_seen_index <= beat_arrival_index;
      end
      if (candidate_pop && !candidate_queued) begin
        run_turn_last <= run_turn;
      end
      if (candidate_pop && run_turn) begin
        run_meta_turn <= ~run_meta_turn;
      end
      if (candidate_pop && !candidate_queued && !run_turn) begin
        scan_turn <= ~scan_turn;
      end

      // credit queue
      queue_count <= queue_count_next;
      if (queue_push) begin
        queue_write <= queue_write + 1'b1;
      end
      if (credit_valid && credit_taken) begin
        queue_read <= queue_read + 1'b1;
      end
    end
  end

  // SCAN OF EVERY LIST
  // The scan keeps the clock for one pass after the last change or pipeline activity, which
  // also leaves time for the fill of a connection that has just left the pipeline.
  logic [8:0] scan_left;

  always_ff @(posedge clk) begin
    if (reset) begin
      scan_left <= 9'd256;
    end else if (item_write || pipe_event || fill_valid || grant_pending || pipe_ended || (|busy_valid)) begin
      scan_left <= 9'd256;
    end else if (scan_left != 9'd0) begin
      scan_left <= scan_left - 9'd1;
    end
  end

  logic [7:0] scan_next;
  logic       scan_step;

  assign scan_next = scan_list + 8'd1;
  assign scan_step = candidate_pop & ~candidate_queued & ~run_turn & ~pointer_turn;

  always_ff @(posedge clk) begin
    if (reset) begin
      scan_list <= 8'd0;
    end else if (scan_step) begin
      scan_list <= scan_next;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_go) begin
      fill_change_list <= {fill_meta, fill_index};
    end
    if (item_write) begin
      arrival_change_list <= {arrival_meta, arrival_index};
    end
    if (pipe_event) begin
      pipe_change_index <= pipe_index;
    end
    if (busy_valid[3] && (consume_index != pipe_index)) begin
      start_change_index <= consume_index;
    end
    if (beat_arrival && (beat_arrival_index != beat_seen_index)) begin
      beat_change_index <= beat_arrival_index;
    end
  end

  assign pipe_same = pipe_index == pipe_change_index;

  assign holding = |slot_full;
  assign busy = clearing | clear_any | (queue_count != 0) | candidate_queued | fill_valid | fill_pending | pipe_event
              | (scan_left != 9'd0);

endmodule
