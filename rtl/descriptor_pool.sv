// Descriptor pool of one engine: held items, list credits, cursor word fills and connection clears.
module descriptor_pool
  import engine_pkg::*;
#(
  parameter int ENGINES = 4,
  parameter int SLOTS = 20,
  parameter int PREFETCH_SLOTS = 14
) (
  input  logic          clk,
  input  logic          reset,

  // ITEMS FROM THE INTAKE
  input  logic          item_write,
  input  logic [127:0]  item_data,
  output logic          item_room,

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

  // CONNECTIONS WHOSE WORDS THE PIPELINE OWNS
  input  logic [6:0]    busy_index [8],
  input  logic [7:0]    busy_valid,

  // WORD WRITES FOR FILLS AND CLEARS
  output logic          word_write,
  output logic [6:0]    word_index,
  output logic [383:0]  word_data,          // residue, data cursor, metadata cursor
  output logic [383:0]  word_mask,
  input  logic          word_grant,

  // CONNECTION CLEAR
  output logic          clear_waiting,
  output logic [6:0]    clear_index,
  input  logic          clear_allowed,      // no beat of clear_index in the engine, tracker idle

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

  localparam int SLOT_W = $clog2(SLOTS);

  // SLOTS
  typedef enum logic [1:0] {FREE, RESERVED, FULL} slot_state_t;

  slot_state_t [SLOTS-1:0] slot_state;
  logic [SLOTS-1:0][6:0]   slot_index;
  logic [SLOTS-1:0]        slot_meta;       // list: 0 data, 1 metadata
  logic [SLOTS-1:0][1:0]   slot_rank;       // order among the held items of one list
  item_t [SLOTS-1:0]       slot_item;

  // PER-CONNECTION LIST STATE
  logic [127:0] credit_out_data;
  logic [127:0] credit_out_meta;
  logic [127:0] cursor_full_data;
  logic [127:0] cursor_full_meta;
  logic [127:0] transfer_active;

  // INCOMING ITEM
  logic [127:0] arrival;
  logic         arrival_valid;
  logic [6:0]   arrival_index;
  logic         arrival_meta;
  logic         arrival_clear;
  item_t        arrival_item;

  always_comb begin
    arrival = item_data;
    arrival_index = 7'(arrival[111:96] / 16'(ENGINES));
    arrival_meta = arrival[127:124] == KIND_META;
    arrival_clear = arrival[127:124] == KIND_CLEAR;
    arrival_item.last = arrival[123];
    arrival_item.kind = arrival[127:124];
    arrival_item.payload = arrival[95:0];
  end

  // FREE AND RESERVABLE SLOTS
  logic [SLOT_W:0] free_count;
  logic [SLOT_W:0] reserved_count;
  logic [SLOT_W-1:0] first_free;
  logic            any_free;

  always_comb begin
    free_count = '0;
    reserved_count = '0;
    any_free = 1'b0;
    first_free = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (slot_state[slot] == FREE) begin
        any_free = 1'b1;
        first_free = SLOT_W'(slot);
      end
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slot_state[slot] == FREE) begin
        free_count = free_count + 1'b1;
      end
      if ((slot_state[slot] == RESERVED) || ((slot_state[slot] == FULL) && slot_item[slot].kind != KIND_CLEAR)) begin
        reserved_count = reserved_count + 1'b1;
      end
    end
  end

  // A LOOKUP FINDS THE FIRST HELD ITEM OF EACH LIST
  logic [SLOT_W-1:0] data_slot_now;
  logic [SLOT_W-1:0] meta_slot_now;
  logic              data_found_now;
  logic              meta_found_now;
  logic [SLOT_W-1:0] data_slot;
  logic [SLOT_W-1:0] meta_slot;

  always_comb begin
    data_found_now = 1'b0;
    meta_found_now = 1'b0;
    data_slot_now = '0;
    meta_slot_now = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if ((slot_state[slot] == FULL) && (slot_index[slot] == lookup_index) && (slot_rank[slot] == 2'd0)
          && (slot_item[slot].kind != KIND_CLEAR)) begin
        // the first item's slot is freed this cycle: its successor becomes first
        if (!slot_meta[slot] && !(consume_data && (SLOT_W'(slot) == data_slot))) begin
          data_found_now = 1'b1;
          data_slot_now = SLOT_W'(slot);
        end
        if (slot_meta[slot] && !(consume_meta && (SLOT_W'(slot) == meta_slot))) begin
          meta_found_now = 1'b1;
          meta_slot_now = SLOT_W'(slot);
        end
      end
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      if ((slot_state[slot] == FULL) && (slot_index[slot] == lookup_index) && (slot_rank[slot] == 2'd1)) begin
        if (!slot_meta[slot] && consume_data && (slot_index[data_slot] == lookup_index) && !data_found_now) begin
          data_found_now = 1'b1;
          data_slot_now = SLOT_W'(slot);
        end
        if (slot_meta[slot] && consume_meta && (slot_index[meta_slot] == lookup_index) && !meta_found_now) begin
          meta_found_now = 1'b1;
          meta_slot_now = SLOT_W'(slot);
        end
      end
    end
  end

  // Items that arrive in this cycle are seen by the next lookup.
  always_ff @(posedge clk) begin
    data_item_valid <= data_found_now;
    meta_item_valid <= meta_found_now;
    data_slot <= data_slot_now;
    meta_slot <= meta_slot_now;
    data_item <= slot_item[data_slot_now];
    meta_item <= slot_item[meta_slot_now];
  end

  // A LIST WHOSE FIRST ITEM LEAVES IN THIS CYCLE
  function automatic logic removed(input logic [6:0] index, input logic meta);
    removed = (consume_data && !meta && (slot_index[data_slot] == index))
            || (consume_meta && meta && (slot_index[meta_slot] == index))
            || (fill_go && (fill_index == index) && (slot_meta[fill_slot] == meta));
  endfunction

  // CONNECTIONS OWNED BY THE PIPELINE
  function automatic logic is_busy(input logic [6:0] index);
    is_busy = 1'b0;
    for (int entry = 0; entry < 8; entry++) begin
      if (busy_valid[entry] && (busy_index[entry] == index)) begin
        is_busy = 1'b1;
      end
    end
  endfunction

  // FILL OF AN EMPTY CURSOR WORD FROM A HELD ITEM
  logic              fill_found;
  logic [SLOT_W-1:0] fill_slot;
  logic              fill_go;
  item_t             fill_item;
  logic [6:0]        fill_index;

  always_comb begin
    fill_found = 1'b0;
    fill_slot = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if ((slot_state[slot] == FULL) && (slot_rank[slot] == 2'd0) && !is_busy(slot_index[slot])) begin
        if (slot_item[slot].kind == KIND_META) begin
          if (!cursor_full_meta[slot_index[slot]]) begin
            fill_found = 1'b1;
            fill_slot = SLOT_W'(slot);
          end
        end else if (slot_item[slot].kind == KIND_DATA) begin
          if (!cursor_full_data[slot_index[slot]]) begin
            fill_found = 1'b1;
            fill_slot = SLOT_W'(slot);
          end
        end else if (slot_item[slot].kind == KIND_CONTEXT) begin
          if (!cursor_full_data[slot_index[slot]] && !transfer_active[slot_index[slot]]) begin
            fill_found = 1'b1;
            fill_slot = SLOT_W'(slot);
          end
        end
      end
    end
    fill_item = slot_item[fill_slot];
    fill_index = slot_index[fill_slot];
  end

  // CLEAR MACHINE
  logic              clearing;
  logic [6:0]        clearing_index;
  logic              clear_write;
  logic              clear_done;

  logic              clear_found;
  logic [SLOT_W-1:0] clear_slot;

  always_comb begin
    clear_found = 1'b0;
    clear_slot = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if ((slot_state[slot] == FULL) && (slot_item[slot].kind == KIND_CLEAR)) begin
        clear_found = 1'b1;
        clear_slot = SLOT_W'(slot);
      end
    end
  end

  assign clear_waiting = clearing;
  assign clear_index = clearing_index;
  assign clear_write = clearing & clear_allowed;

  // WORD WRITE REQUEST
  data_word_t    fill_data_word;
  data_word_t    fill_data_mask;
  meta_word_t    fill_meta_word;
  meta_word_t    fill_meta_mask;
  residue_word_t fill_residue_word;
  residue_word_t fill_residue_mask;

  always_comb begin
    fill_data_word = '0;
    fill_data_mask = '0;
    fill_meta_word = '0;
    fill_meta_mask = '0;
    fill_residue_word = '0;
    fill_residue_mask = '0;
    if (fill_item.kind == KIND_DATA) begin
      fill_data_word.address = fill_item.payload[63:0];
      fill_data_word.entry_left = fill_item.payload[84:64];
      fill_data_word.entry_last = fill_item.last;
      fill_data_word.entry_valid = 1'b1;
      fill_data_mask.address = '1;
      fill_data_mask.entry_left = '1;
      fill_data_mask.entry_last = 1'b1;
      fill_data_mask.entry_valid = 1'b1;
    end
    if (fill_item.kind == KIND_META) begin
      fill_meta_word.address = fill_item.payload[63:3];
      fill_meta_word.entry_left = fill_item.payload[84:67];
      fill_meta_word.entry_last = fill_item.last;
      fill_meta_word.entry_valid = 1'b1;
      fill_meta_mask.address = '1;
      fill_meta_mask.entry_left = '1;
      fill_meta_mask.entry_last = 1'b1;
      fill_meta_mask.entry_valid = 1'b1;
    end
    if (fill_item.kind == KIND_CONTEXT) begin
      fill_data_word.active = 1'b1;
      fill_data_word.transfer_offset = '0;
      fill_data_word.block_4k = fill_item.payload[0];
      fill_data_word.application_tag = fill_item.payload[79:64];
      fill_data_mask.active = 1'b1;
      fill_data_mask.transfer_offset = '1;
      fill_data_mask.block_4k = 1'b1;
      fill_data_mask.application_tag = '1;
      fill_meta_word.reference_tag = fill_item.payload[63:32];
      fill_meta_mask.reference_tag = '1;
      // the previous transfer's done may still wait for its PDU end: leave its flags
      fill_residue_word.ttag = fill_item.payload[95:80];
      fill_residue_mask.ttag = '1;
    end
    word_write = clear_write | fill_found;
    word_index = clear_write ? clearing_index : fill_index;
    word_data = clear_write ? 384'h0 : {fill_meta_word, fill_data_word, fill_residue_word};
    word_mask = clear_write ? {384{1'b1}} : {fill_meta_mask, fill_data_mask, fill_residue_mask};
  end

  assign fill_go = fill_found & ~clear_write & word_grant;
  assign clear_done = clear_write & word_grant;

  // CREDIT CANDIDATES
  // A list is looked at when something changes what it holds; one candidate a cycle from a
  // circular queue. A list that found no credit is looked at again on its next change.
  localparam int CANDIDATES = 32;
  localparam int CANDIDATE_W = $clog2(CANDIDATES);
  logic [CANDIDATES-1:0][7:0] candidate;
  logic [CANDIDATE_W-1:0]     candidate_head;
  logic [CANDIDATE_W-1:0]     candidate_tail;
  logic [CANDIDATE_W:0]       candidate_count;
  logic [7:0]  candidate_now;
  logic        candidate_present;
  logic [6:0]  candidate_index;
  logic        candidate_meta;
  logic [2:0]  held_count;
  logic        candidate_reservable;
  logic        candidate_grant;
  logic        candidate_reserve;
  logic [2:0]  held_limit;
  logic        candidate_pop;

  // With no change to look at, every list is looked at in turn, so a list that found no
  // slot for a reservation gets its credit once one frees.
  logic [7:0]  scan_list;
  logic        candidate_queued;

  assign candidate_queued = candidate_count != 0;
  assign candidate_present = 1'b1;
  assign candidate_now = candidate_queued ? candidate[candidate_head] : scan_list;
  assign candidate_index = candidate_now[6:0];
  assign candidate_meta = candidate_now[7];

  always_comb begin
    held_count = {2'b00, candidate_meta ? cursor_full_meta[candidate_index] : cursor_full_data[candidate_index]};
    for (int slot = 0; slot < SLOTS; slot++) begin
      if ((slot_state[slot] != FREE) && (slot_index[slot] == candidate_index) && (slot_meta[slot] == candidate_meta)) begin
        held_count = held_count + 3'd1;
      end
    end
    held_limit = candidate_meta ? 3'd2 : 3'd3;
    // an arrival may take a free slot in the same cycle
    candidate_reservable = (32'(reserved_count) < PREFETCH_SLOTS) & (free_count >= (SLOT_W+1)'(2));
    candidate_grant = 1'b0;
    candidate_reserve = 1'b0;
    if (candidate_present && !clearing_matches(candidate_index)) begin
      if (!(candidate_meta ? credit_out_meta[candidate_index] : credit_out_data[candidate_index])) begin
        if (held_count == 3'd0) begin
          candidate_grant = 1'b1;
        end else if ((held_count < held_limit) && candidate_reservable) begin
          candidate_grant = 1'b1;
          candidate_reserve = 1'b1;
        end
      end
    end
  end

  function automatic logic clearing_matches(input logic [6:0] index);
    clearing_matches = clearing & (clearing_index == index);
  endfunction

  // CREDIT OUTPUT QUEUE
  localparam int QUEUE = 4;
  logic [QUEUE-1:0][9:0]    queue_entry;
  logic [$clog2(QUEUE):0]   queue_count;
  logic                     queue_room;
  logic                     queue_push;
  logic [9:0]               queue_value;
  logic                     credit_push;
  logic                     event_push;
  logic                     clear_push;

  assign queue_room = queue_count < ($clog2(QUEUE)+1)'(QUEUE - 1);
  assign credit_push = candidate_grant & queue_room;
  assign clear_push = clear_done & queue_room & ~credit_push;
  assign event_push = event_valid & queue_room & ~credit_push & ~clear_push;
  assign event_ready = queue_room & ~credit_push & ~clear_push;
  assign queue_push = credit_push | clear_push | event_push;

  always_comb begin
    queue_value = {candidate_meta ? CREDIT_META : CREDIT_DATA, candidate_index};
    if (clear_push) begin
      queue_value = {EVENT_CLEAR, clearing_index};
    end else if (event_push) begin
      queue_value = {event_kind, event_index};
    end
  end

  assign credit_valid = queue_count != 0;
  assign credit_index = queue_entry[0][6:0];
  assign credit_kind = queue_entry[0][9:7];

  // LANDING DECISION FOR AN ARRIVING ITEM
  logic              arrival_credit;
  logic [SLOT_W-1:0] arrival_slot;
  logic              arrival_reserved;
  logic [1:0]        arrival_rank;

  always_comb begin
    arrival_valid = item_write & ~arrival_clear;
    arrival_credit = arrival_meta ? credit_out_meta[arrival_index] : credit_out_data[arrival_index];
    arrival_reserved = 1'b0;
    arrival_slot = first_free;
    arrival_rank = 2'd0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if ((slot_state[slot] == RESERVED) && (slot_index[slot] == arrival_index) && (slot_meta[slot] == arrival_meta)) begin
        arrival_reserved = 1'b1;
        arrival_slot = SLOT_W'(slot);
      end
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      if ((slot_state[slot] == FULL) && (slot_index[slot] == arrival_index) && (slot_meta[slot] == arrival_meta)) begin
        arrival_rank = arrival_rank + 2'd1;
      end
    end
    if (removed(arrival_index, arrival_meta) && (arrival_rank != 2'd0)) begin
      arrival_rank = arrival_rank - 2'd1;
    end
  end

  // ROOM FOR TWO MORE UNRESERVED ARRIVALS
  always_ff @(posedge clk) begin
    item_room <= ~reset & (free_count >= (SLOT_W+1)'(3));
  end

  // SLOT AND LIST UPDATES
  logic [SLOT_W-1:0] reserve_slot;

  always_comb begin
    reserve_slot = first_free;
    if ((arrival_valid && arrival_credit && !arrival_reserved) || (item_write && arrival_clear)) begin
      // the arrival takes the first free slot: reserve the next one
      for (int slot = SLOTS - 1; slot >= 0; slot--) begin
        if ((slot_state[slot] == FREE) && (SLOT_W'(slot) != first_free)) begin
          reserve_slot = SLOT_W'(slot);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        slot_state[slot] <= FREE;
        slot_rank[slot] <= 2'd0;
      end
      credit_out_data <= '1;
      credit_out_meta <= '1;
      cursor_full_data <= '0;
      cursor_full_meta <= '0;
      transfer_active <= '0;
      clearing <= 1'b0;
      candidate_count <= '0;
      candidate_head <= '0;
      candidate_tail <= '0;
      queue_count <= '0;
      descriptor_error <= 1'b0;
    end else begin
      descriptor_error <= 1'b0;

      // the items behind a removed one move up
      for (int slot = 0; slot < SLOTS; slot++) begin
        if ((slot_state[slot] == FULL) && (slot_rank[slot] != 2'd0) && removed(slot_index[slot], slot_meta[slot])) begin
          slot_rank[slot] <= slot_rank[slot] - 2'd1;
        end
      end

      // consumption by the cursor stage
      if (consume_data) begin
        slot_state[data_slot] <= FREE;
        if (slot_item[data_slot].kind == KIND_DATA) begin
          cursor_full_data[consume_index] <= 1'b1;
        end
        if (slot_item[data_slot].kind == KIND_CONTEXT) begin
          transfer_active[consume_index] <= 1'b1;
        end
      end
      if (consume_meta) begin
        slot_state[meta_slot] <= FREE;
        cursor_full_meta[consume_index] <= 1'b1;
      end
      if (cursor_data_empty) begin
        cursor_full_data[consume_index] <= 1'b0;
      end
      if (transfer_ended) begin
        transfer_active[consume_index] <= 1'b0;
      end
      if (cursor_meta_empty) begin
        cursor_full_meta[consume_index] <= 1'b0;
      end

      // fills of cursor words
      if (fill_go) begin
        slot_state[fill_slot] <= FREE;
        if (fill_item.kind == KIND_DATA) begin
          cursor_full_data[fill_index] <= 1'b1;
        end
        if (fill_item.kind == KIND_META) begin
          cursor_full_meta[fill_index] <= 1'b1;
        end
        if (fill_item.kind == KIND_CONTEXT) begin
          transfer_active[fill_index] <= 1'b1;
        end
      end

      // arrivals
      // a clear waits in a slot until the one before it is done
      if (item_write && arrival_clear) begin
        slot_state[first_free] <= FULL;
        slot_index[first_free] <= arrival_index;
        slot_meta[first_free] <= 1'b0;
        slot_rank[first_free] <= 2'd0;
        slot_item[first_free] <= arrival_item;
      end else if (arrival_valid) begin
        if (!arrival_credit) begin
          descriptor_error <= 1'b1;
        end else begin
          if (arrival_meta) begin
            credit_out_meta[arrival_index] <= 1'b0;
          end else begin
            credit_out_data[arrival_index] <= 1'b0;
          end
          slot_state[arrival_slot] <= FULL;
          slot_index[arrival_slot] <= arrival_index;
          slot_meta[arrival_slot] <= arrival_meta;
          slot_rank[arrival_slot] <= arrival_rank;
          slot_item[arrival_slot] <= arrival_item;
        end
      end

      // credit grants
      if (credit_push) begin
        if (candidate_meta) begin
          credit_out_meta[candidate_index] <= 1'b1;
        end else begin
          credit_out_data[candidate_index] <= 1'b1;
        end
        if (candidate_reserve) begin
          slot_state[reserve_slot] <= RESERVED;
          slot_index[reserve_slot] <= candidate_index;
          slot_meta[reserve_slot] <= candidate_meta;
        end
      end

      // clear: start the oldest waiting one, then free the connection's slots and restore its credits
      if (!clearing && clear_found) begin
        clearing <= 1'b1;
        clearing_index <= slot_index[clear_slot];
        slot_state[clear_slot] <= FREE;
      end
      if (clear_done) begin
        clearing <= 1'b0;
        credit_out_data[clearing_index] <= 1'b1;
        credit_out_meta[clearing_index] <= 1'b1;
        cursor_full_data[clearing_index] <= 1'b0;
        cursor_full_meta[clearing_index] <= 1'b0;
        transfer_active[clearing_index] <= 1'b0;
        for (int slot = 0; slot < SLOTS; slot++) begin
          if ((slot_index[slot] == clearing_index) && (slot_item[slot].kind != KIND_CLEAR)) begin
            slot_state[slot] <= FREE;
            slot_rank[slot] <= 2'd0;
          end
        end
      end

      // candidates
      candidate_head <= candidate_head + CANDIDATE_W'(candidate_pop);
      candidate_tail <= candidate_tail + CANDIDATE_W'(push_total);
      candidate_count <= candidate_count - (CANDIDATE_W+1)'(candidate_pop) + (CANDIDATE_W+1)'(push_total);
      for (int source = 0; source < 4; source++) begin
        if (push_valid[source]) begin
          candidate[candidate_tail + CANDIDATE_W'(push_offset[source])] <= new_candidate[source];
        end
      end

      // credit queue
      if (queue_push && !(credit_valid && credit_taken)) begin
        queue_entry[queue_count[$clog2(QUEUE)-1:0]] <= queue_value;
        queue_count <= queue_count + 1'b1;
      end else if (!queue_push && credit_valid && credit_taken) begin
        for (int entry = 0; entry < QUEUE - 1; entry++) begin
          queue_entry[entry] <= queue_entry[entry+1];
        end
        queue_count <= queue_count - 1'b1;
      end else if (queue_push && credit_valid && credit_taken) begin
        for (int entry = 0; entry < QUEUE - 1; entry++) begin
          queue_entry[entry] <= queue_entry[entry+1];
        end
        queue_entry[queue_count[$clog2(QUEUE)-1:0] - 1'b1] <= queue_value;
      end
    end
  end

  // CANDIDATE QUEUE CONTENT
  // New candidates: an arrival's list, a consumed or emptied cursor list, a filled list.
  logic [3:0][7:0] new_candidate;
  logic [3:0]      new_candidate_valid;

  always_comb begin
    new_candidate[0] = {arrival_meta, arrival_index};
    new_candidate_valid[0] = arrival_valid & arrival_credit;
    new_candidate[1] = {1'b0, consume_index};
    new_candidate_valid[1] = consume_data | cursor_data_empty;
    new_candidate[2] = {1'b1, consume_index};
    new_candidate_valid[2] = consume_meta | cursor_meta_empty;
    new_candidate[3] = {fill_item.kind == KIND_META, fill_index};
    new_candidate_valid[3] = fill_go;
  end

  // pushes fit while the queue has room for all three; a list lost here comes back on its
  // next change, and a list with nothing held is also looked at when its cursor empties
  logic [3:0]      push_valid;
  logic [3:0][2:0] push_offset;
  logic [2:0]      push_total;

  always_comb begin
    push_total = 3'd0;
    for (int source = 0; source < 4; source++) begin
      push_valid[source] = new_candidate_valid[source] & ((32'(candidate_count) + 4) <= CANDIDATES);
      push_offset[source] = push_total;
      if (push_valid[source]) begin
        push_total = push_total + 3'd1;
      end
    end
  end

  assign candidate_pop = candidate_queued & (credit_push | ~candidate_grant);

  // the scan keeps the clock for one pass after the last change
  logic [8:0] scan_left;

  always_ff @(posedge clk) begin
    if (reset) begin
      scan_left <= 9'd256;
    end else if (item_write || consume_data || consume_meta || cursor_data_empty || cursor_meta_empty || fill_go || credit_push || transfer_ended) begin
      scan_left <= 9'd256;
    end else if (scan_left != 9'd0) begin
      scan_left <= scan_left - 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      scan_list <= 8'd0;
    end else if (!candidate_queued && (credit_push || !candidate_grant)) begin
      scan_list <= scan_list + 8'd1;
    end
  end

  always_comb begin
    holding = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slot_state[slot] == FULL) begin
        holding = 1'b1;
      end
    end
  end

  assign busy = clearing | (queue_count != 0) | (candidate_count != 0) | fill_found | (scan_left != 9'd0);

endmodule
