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

  localparam int WORD_W = 87;
  localparam int COUNT_W = $clog2(SLOTS + 1);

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
  logic [SLOTS-1:0]        slot_clear;      // holds a connection clear
  logic [SLOTS-1:0]        slot_meta;       // list: 0 data, 1 metadata
  logic [SLOTS-1:0][6:0]   slot_index;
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
  logic         pipe_event;
  logic [6:0]   pipe_index;
  logic         pipe_data_set;
  logic         pipe_data_clear;
  logic         pipe_meta_set;
  logic         pipe_meta_clear;
  logic         arrival_item;

  // LOOKUP PORT WORDS, FILL AND CLEAR PROGRESS
  logic [WORD_W-1:0] data_word;
  logic [85:3]       meta_word;
  logic              fill_valid;
  logic              fill_pending;          // the entry's cursor bit waits for its port
  logic              clearing;
  logic [6:0]        clearing_index;
  logic              clear_written;
  logic              clear_done;
  logic              clear_push;

  // FREE SLOTS
  logic [SLOTS-1:0]   first_free;
  logic [COUNT_W-1:0] free_count;
  logic [COUNT_W-1:0] reserved_count;

  assign first_free = ~slot_used & (slot_used + SLOTS'(1));

  always_comb begin
    free_count = '0;
    reserved_count = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (!slot_used[slot]) begin
        free_count = free_count + 1'b1;
      end
      if (slot_used[slot] && !slot_clear[slot]) begin
        reserved_count = reserved_count + 1'b1;
      end
    end
  end

  // CONNECTIONS OWNED BY THE PIPELINE
  function automatic logic is_busy(input logic [6:0] index);
    is_busy = 1'b0;
    for (int entry = 0; entry < 8; entry++) begin
      if (busy_valid[entry] && (busy_index[entry] == index)) begin
        is_busy = 1'b1;
      end
    end
  endfunction

  // LOOKUP OF THE FIRST HELD ITEM OF EACH LIST
  // The first item's slot is freed this cycle when the cursor stage takes it: its successor
  // becomes first.
  logic [SLOTS-1:0] data_first;
  logic [SLOTS-1:0] meta_first;
  logic             data_found;
  logic             meta_found;
  logic [SLOTS-1:0] data_taken;             // slots presented to the cursor stage
  logic [SLOTS-1:0] meta_taken;
  logic             promote_data;
  logic             promote_meta;

  assign promote_data = consume_data & (consume_index == lookup_index);
  assign promote_meta = consume_meta & (consume_index == lookup_index);

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      data_first[slot] = slot_full[slot] & ~slot_clear[slot] & ~slot_meta[slot] & (slot_index[slot] == lookup_index)
                       & (slot_rank[slot] == {1'b0, promote_data});
      meta_first[slot] = slot_full[slot] & ~slot_clear[slot] & slot_meta[slot] & (slot_index[slot] == lookup_index)
                       & (slot_rank[slot] == {1'b0, promote_meta});
    end
  end

  assign data_found = |data_first;
  assign meta_found = |meta_first;

  // FILL CANDIDATE UNDER THE POINTER
  logic [SLOTS-1:0] fill_pointer;           // one-hot, walks the slots
  logic             pointer_full;
  logic             pointer_clear;
  logic             pointer_first;
  logic             pointer_meta;
  logic             pointer_context;
  logic [6:0]       pointer_index;
  logic [SLOTS-1:0] pointer_slot;
  logic             pointer_ready;
  logic             fill_ready;             // the slot looked at last cycle may be filled
  logic [SLOTS-1:0] fill_ready_slot;
  logic [6:0]       fill_ready_index;
  logic             fill_ready_meta;
  logic             fill_ready_context;
  logic [2:0]       fill_denied;
  logic             fill_force;
  logic             fill_try;
  logic             fill_steal;
  logic             clear_steal;

  // The slot under the pointer is copied first; a copy taken while slots changed is not used.
  always_ff @(posedge clk) begin
    pointer_full <= 1'b0;
    pointer_clear <= 1'b0;
    pointer_first <= 1'b0;
    pointer_meta <= 1'b0;
    pointer_context <= 1'b0;
    pointer_index <= '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (fill_pointer[slot]) begin
        pointer_full <= slot_full[slot];
        pointer_clear <= slot_clear[slot];
        pointer_first <= slot_rank[slot] == 2'd0;
        pointer_meta <= slot_meta[slot];
        pointer_context <= slot_word[slot][WORD_W-1];
        pointer_index <= slot_index[slot];
      end
    end
    pointer_slot <= fill_pointer;
  end

  // A context needs an empty data cursor too: in list order it follows the last entry of the
  // transfer before it, so the transfer has ended when that entry is used up. The cursor bit
  // is read only when no update of it is on its way.
  assign pointer_ready = pointer_full & ~pointer_clear & pointer_first & ~slots_changed
                       & ~cursor_bits[{pointer_index, pointer_meta}] & ~pipe_event & ~fill_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_ready <= 1'b0;
    end else begin
      fill_ready <= pointer_ready;
    end
  end

  always_ff @(posedge clk) begin
    fill_ready_slot <= pointer_slot;
    fill_ready_index <= pointer_index;
    fill_ready_meta <= pointer_meta;
    fill_ready_context <= pointer_context;
  end

  // One fill at a time, none while the cursor bits of a pipeline event are written, none for a
  // connection being cleared. The slot is checked again: it may have been freed.
  assign fill_force = fill_denied == 3'd7;
  assign fill_try = fill_ready & (|(fill_ready_slot & slot_full)) & ~is_busy(fill_ready_index) & ~fill_valid
                  & ~fill_pending & ~pipe_event & ~clear_steal & ~clear_written
                  & ~(clearing & (fill_ready_index == clearing_index));
  assign fill_steal = fill_try & (fill_force | (fill_ready_meta ? ~meta_found : ~data_found));

  // READ PORTS
  // A fill or a clear borrows the lookup port of its list for one cycle; the lookup then
  // shows no item and the cursor stage waits a cycle at most. A clear selects no slot, so
  // its word data is zero.
  logic [SLOTS-1:0]  data_select;
  logic [SLOTS-1:0]  meta_select;
  logic [WORD_W-1:0] data_read;
  logic [WORD_W-1:0] meta_read;
  logic              data_present;
  logic              meta_present;

  assign data_present = data_found & ~clear_steal & ~(fill_steal & ~fill_ready_meta);
  assign meta_present = meta_found & ~clear_steal & ~(fill_steal & fill_ready_meta);

  always_comb begin
    data_select = data_present ? data_first : ((fill_steal & ~fill_ready_meta) ? fill_ready_slot : '0);
    meta_select = meta_present ? meta_first : ((fill_steal & fill_ready_meta) ? fill_ready_slot : '0);
    data_read = '0;
    meta_read = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      data_read = data_read | ({WORD_W{data_select[slot]}} & slot_word[slot]);
      meta_read = meta_read | ({WORD_W{meta_select[slot]}} & slot_word[slot]);
    end
  end

  // Items that arrive in this cycle are seen by the next lookup.
  always_ff @(posedge clk) begin
    data_item_valid <= data_present;
    meta_item_valid <= meta_present;
    data_taken <= data_first;
    meta_taken <= meta_first;
    data_word <= data_read;
    meta_word <= meta_read[85:3];
  end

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
      fill_denied <= '0;
    end else begin
      fill_valid <= fill_steal;
      if (fill_go && !fill_context) begin
        fill_pending <= 1'b1;
      end else if (!pipe_event && !clear_done) begin
        fill_pending <= 1'b0;
      end
      fill_pointer <= {fill_pointer[SLOTS-2:0], fill_pointer[SLOTS-1]};
      if (fill_steal) begin
        fill_denied <= '0;
      end else if (fill_try) begin
        fill_denied <= fill_denied + 3'd1;
      end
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
  assign fill_write = fill_valid & (|(fill_slot & slot_full)) & ~is_busy(fill_index);

  // CLEAR MACHINE
  logic              clear_loaded;
  logic              clear_write;
  logic              clear_event;            // the clear's event waits for the queue
  logic [SLOTS-1:0]  clear_pick;
  logic [SLOTS-1:0]  clear_held;
  logic [6:0]        clear_pick_index;

  assign clear_held = slot_full & slot_clear;
  assign clear_pick = clear_held & (~clear_held + SLOTS'(1));

  always_comb begin
    clear_pick_index = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      clear_pick_index = clear_pick_index | ({7{clear_pick[slot]}} & slot_index[slot]);
    end
  end

  // Once the words are written, the clear frees the connection's slots and restores its
  // credits when the list state ports are free, then sends its event.
  assign clear_steal = clearing & ~clear_written & ~clear_event & clear_allowed;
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
      end else if (!clearing && (|clear_held)) begin
        clearing <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!clearing) begin
      clearing_index <= clear_pick_index;
    end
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

  always_ff @(posedge clk) begin
    mask_clear <= clear_steal;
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

    write_data_word.address = data_word[63:0];
    write_data_word.entry_left = data_word[84:64];
    write_data_word.entry_last = data_word[85];
    write_data_word.entry_valid = mask_data_entry & ~mask_clear;
    write_data_word.active = mask_context & ~mask_clear;
    write_data_word.block_4k = data_word[0];
    write_data_word.application_tag = data_word[79:64];
    write_meta_word.address = meta_word[63:3];
    write_meta_word.entry_left = meta_word[84:67];
    write_meta_word.entry_last = meta_word[85];
    write_meta_word.entry_valid = mask_meta_entry & ~mask_clear;
    write_meta_word.reference_tag = data_word[63:32];
    write_residue_word.ttag = {data_word[11:1], data_word[84:80]};

    write_data_mask = {$bits(data_word_t){mask_clear}};
    write_meta_mask = {$bits(meta_word_t){mask_clear}};
    write_residue_mask = {$bits(residue_word_t){mask_clear}};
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
  assign word_mask = {write_meta_mask, write_data_mask, write_residue_mask};

  // CREDIT CANDIDATES
  // A list is looked at when an item of it arrives or is filled, or when its cursor stage
  // takes or uses up an item, from one register each. Otherwise the list of the slot under the fill pointer
  // and the next list of a scan over all of them take turns. A list whose change was written
  // over, or that found no slot for a reservation, is met again by the pointer or the scan.
  logic                       fill_change;
  logic [7:0]                 fill_change_list;
  logic                       arrival_change;
  logic [7:0]                 arrival_change_list;
  logic                       pipe_change_data;
  logic                       pipe_change_meta;
  logic [6:0]                 pipe_change_index;
  logic                       scan_turn;
  logic                       pointer_turn;
  logic                       candidate_queued;
  logic [7:0]                 candidate_now;
  logic [6:0]                 candidate_index;
  logic                       candidate_meta;
  logic [7:0]                 scan_list;
  logic [2:0]                 held_count;
  logic [2:0]                 held_limit;
  logic                       candidate_ports;
  logic                       candidate_open;
  logic                       candidate_reservable;
  logic                       candidate_grant;
  logic                       candidate_reserve;
  logic                       candidate_pop;
  logic                       grant_pending;  // a grant decided last cycle
  logic                       grant_reserve;
  logic [6:0]                 grant_index;
  logic                       grant_meta;

  assign candidate_queued = fill_change | pipe_change_data | pipe_change_meta | arrival_change;
  assign candidate_ports = ~item_write & ~clear_done & ~pipe_event & ~fill_pending & ~grant_pending;
  assign pointer_turn = ~candidate_queued & ~scan_turn & pointer_full & ~pointer_clear;

  always_comb begin
    if (fill_change) begin
      candidate_now = fill_change_list;
    end else if (pipe_change_data) begin
      candidate_now = {1'b0, pipe_change_index};
    end else if (pipe_change_meta) begin
      candidate_now = {1'b1, pipe_change_index};
    end else if (arrival_change) begin
      candidate_now = arrival_change_list;
    end else if (pointer_turn) begin
      candidate_now = {pointer_meta, pointer_index};
    end else begin
      candidate_now = scan_list;
    end
  end

  // the next candidate is taken when the current one is looked at
  always_ff @(posedge clk) begin
    if (reset) begin
      candidate_index <= '0;
      candidate_meta <= 1'b0;
    end else if (candidate_pop) begin
      candidate_index <= candidate_now[6:0];
      candidate_meta <= candidate_now[7];
    end
  end

  // A connection in the pipeline may reserve past the prefetch limit while two slots stay
  // free for unreserved arrivals: its lane may need the item to use up the entry it holds,
  // and items held for waiting connections must not keep it from its credit.
  // A grant waits while an item arrives, so that the item may take the first free slot and a
  // second item of its list in the next cycle still finds no credit. It also waits for the
  // list state ports.
  // The slots held for the candidate are found a cycle ahead; a count taken while slots
  // changed is not used.
  logic [7:0]       held_list;
  logic [SLOTS-1:0] held_slots;

  assign held_list = candidate_pop ? candidate_now : {candidate_meta, candidate_index};

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      held_slots[slot] <= slot_used[slot] & ~slot_clear[slot] & (slot_index[slot] == held_list[6:0])
                        & (slot_meta[slot] == held_list[7]);
    end
  end

  always_comb begin
    held_count = {2'b00, cursor_at_candidate};
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (held_slots[slot]) begin
        held_count = held_count + 3'd1;
      end
    end
    held_limit = candidate_meta ? 3'd2 : 3'd3;
    candidate_reservable = ((32'(reserved_count) < PREFETCH_SLOTS) & (free_count >= COUNT_W'(2)))
                         | (is_busy(candidate_index) & (free_count >= COUNT_W'(3)));
    candidate_open = candidate_ports & ~slots_changed & ~(clearing & (clearing_index == candidate_index))
                   & ~credit_at_candidate;
    candidate_grant = 1'b0;
    candidate_reserve = 1'b0;
    if (candidate_open) begin
      if (held_count == 3'd0) begin
        candidate_grant = 1'b1;
      end else if ((held_count < held_limit) && candidate_reservable) begin
        candidate_grant = 1'b1;
        candidate_reserve = 1'b1;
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
  logic                     queue_room;
  logic                     queue_push;
  logic [9:0]               queue_value;
  logic                     credit_push;
  logic                     event_push;
  logic [$clog2(QUEUE):0]   queue_count_next;

  assign queue_count_next = queue_count + ($clog2(QUEUE)+1)'(queue_push)
                          - ($clog2(QUEUE)+1)'(credit_valid & credit_taken);

  always_ff @(posedge clk) begin
    queue_room <= reset | (queue_count_next < ($clog2(QUEUE)+1)'(QUEUE - 1));
  end

  // A clear event goes first, then events, then credits.
  assign event_ready = queue_room & ~clear_event;
  assign event_push = event_valid & event_ready;
  assign clear_push = clear_event & queue_room;

  // A grant is decided in one cycle and made in the next, unless something has changed the
  // lists since; the list is then met again later.
  assign credit_push = grant_pending & queue_room & ~event_push & ~clear_push & ~clear_done & ~item_write
                     & ~(consume_data | consume_meta | cursor_data_empty | cursor_meta_empty);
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
  assign credit_index = queue_entry[0][6:0];
  assign credit_kind = queue_entry[0][9:7];

  // LANDING OF AN ARRIVING ITEM
  logic             arrival_credit;
  logic             arrival_land;
  logic [SLOTS-1:0] arrival_list;           // slots of the item's list
  logic [SLOTS-1:0] arrival_reserved;
  logic [SLOTS-1:0] arrival_slot;
  logic [1:0]       arrival_rank;
  logic [SLOTS-1:0] arrival_ahead;
  logic             arrival_first;
  logic             arrival_second;

  always_comb begin
    arrival_credit = credit_at_arrival;
    arrival_land = item_write & (arrival_clear | arrival_credit);
    for (int slot = 0; slot < SLOTS; slot++) begin
      arrival_list[slot] = slot_used[slot] & ~slot_clear[slot] & (slot_index[slot] == arrival_index)
                         & (slot_meta[slot] == arrival_meta);
    end
    arrival_reserved = arrival_list & ~slot_full;
    arrival_slot = (!arrival_clear && (|arrival_reserved)) ? arrival_reserved : first_free;
    // items of the list that stay after this cycle, at most two ahead of the new one
    arrival_ahead = arrival_list & slot_full & ~(data_taken & {SLOTS{consume_data}})
                  & ~(meta_taken & {SLOTS{consume_meta}}) & ~(fill_slot & {SLOTS{fill_go}});
    arrival_second = 1'b0;
    arrival_first = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      arrival_second = arrival_second | (arrival_ahead[slot] & arrival_first);
      arrival_first = arrival_first | arrival_ahead[slot];
    end
    arrival_rank = arrival_second ? 2'd2 : {1'b0, arrival_first};
  end

  // ROOM FOR ONE MORE UNRESERVED ARRIVAL AFTER THE ONE IN FLIGHT
  // Taken from a low bound of the next cycle's free count: an arrival and a reservation never
  // fall in the same cycle, so the count drops by one a cycle at most.
  logic room_taken;

  assign room_taken = item_write | (credit_push & grant_reserve);

  always_ff @(posedge clk) begin
    item_room <= ~reset & (free_count >= (room_taken ? COUNT_W'(3) : COUNT_W'(2)));
  end

  // ITEM STORAGE
  // Each slot's word is written only by an arrival, on a clock of its own.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic              slot_clk;
    logic [WORD_W-1:0] word;

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (arrival_land & arrival_slot[slot]),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      word <= arrival_word;
    end

    assign slot_word[slot] = word;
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
      consume_match[slot] = slot_used[slot] & ~slot_clear[slot] & (slot_index[slot] == consume_index);
    end
    consume_left = consume_match & slot_full & ~(data_taken & {SLOTS{consume_data}})
                 & ~(meta_taken & {SLOTS{consume_meta}});
    data_left = |(consume_left & ~slot_meta);
    meta_left = |(consume_left & slot_meta);
  end

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_freed[slot] = (consume_data & data_taken[slot]) | (consume_meta & meta_taken[slot])
                       | (fill_go & fill_slot[slot]) | (!clearing && clear_pick[slot])
                       | (clear_done & ~slot_clear[slot] & (slot_index[slot] == clearing_index))
                       | (consume_match[slot] & ~slot_full[slot]
                          & (slot_meta[slot] ? (cursor_meta_empty & ~meta_left) : (cursor_data_empty & ~data_left)));
      rank_down[slot] = slot_full[slot] & (slot_rank[slot] != 2'd0)
                      & ((consume_match[slot] & (slot_meta[slot] ? consume_meta : consume_data))
                         | (fill_go & (fill_index == slot_index[slot]) & (fill_meta == slot_meta[slot])));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_used <= '0;
      slot_full <= '0;
      slot_rank <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (rank_down[slot]) begin
          slot_rank[slot] <= slot_rank[slot] - 2'd1;
        end
        if (slot_freed[slot]) begin
          slot_used[slot] <= 1'b0;
          slot_full[slot] <= 1'b0;
          slot_rank[slot] <= 2'd0;
        end
        if (arrival_land && arrival_slot[slot]) begin
          slot_used[slot] <= 1'b1;
          slot_full[slot] <= 1'b1;
          slot_clear[slot] <= arrival_clear;
          slot_meta[slot] <= arrival_meta;
          slot_index[slot] <= arrival_index;
          slot_rank[slot] <= arrival_clear ? 2'd0 : arrival_rank;
        end
        if (credit_push && grant_reserve && first_free[slot]) begin
          slot_used[slot] <= 1'b1;
          slot_full[slot] <= 1'b0;
          slot_clear[slot] <= 1'b0;
          slot_meta[slot] <= grant_meta;
          slot_index[slot] <= grant_index;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    slots_changed <= reset | arrival_land | (credit_push & grant_reserve) | (|slot_freed);
  end

  // LIST STATE UPDATES
  // One row of each array is read and written back a cycle, on a clock of its own; reset
  // opens every row's clock and writes the reset value to all of them. Arrivals and
  // pipeline events take the ports first; a clear, a fill and a grant wait for them. The
  // cursor bits of a pipeline event are written a cycle late.
  always_ff @(posedge clk) begin
    if (reset) begin
      pipe_event <= 1'b0;
    end else begin
      pipe_event <= consume_data | consume_meta | cursor_data_empty | cursor_meta_empty;
    end
  end

  // a context taken by the cursor stage leaves the entry empty
  always_ff @(posedge clk) begin
    pipe_index <= consume_index;
    pipe_data_set <= consume_data & ~data_word[86];
    pipe_data_clear <= cursor_data_empty;
    pipe_meta_set <= consume_meta;
    pipe_meta_clear <= cursor_meta_empty;
  end

  logic [6:0]  credit_port_index;
  logic [15:0] credit_row;
  logic [15:0] credit_row_next;
  logic        credit_row_write;
  logic [6:0]  cursor_port_index;
  logic [15:0] cursor_row;
  logic [15:0] cursor_row_next;
  logic        cursor_row_write;

  assign arrival_item = item_write & ~arrival_clear;

  assign credit_port_index = item_write ? arrival_index
                           : (clear_done ? clearing_index : (grant_pending ? grant_index : candidate_index));
  assign credit_row = credit_bits[16*credit_port_index[6:3] +: 16];
  assign credit_at_arrival = credit_row[{arrival_index[2:0], arrival_meta}];
  assign credit_at_candidate = credit_row[{candidate_index[2:0], candidate_meta}];

  always_comb begin
    credit_row_next = credit_row;
    if (item_write) begin
      credit_row_next[{arrival_index[2:0], arrival_meta}] = ~arrival_item & credit_at_arrival;
    end else if (clear_done) begin
      credit_row_next[{clearing_index[2:0], 1'b0}] = 1'b1;
      credit_row_next[{clearing_index[2:0], 1'b1}] = 1'b1;
    end else if (credit_push) begin
      credit_row_next[{grant_index[2:0], grant_meta}] = 1'b1;
    end
    if (reset) begin
      credit_row_next = 16'hFFFF;
    end
    credit_row_write = item_write | clear_done | credit_push;
  end

  assign cursor_port_index = pipe_event ? pipe_index
                           : (clear_done ? clearing_index : (fill_pending ? fill_index : candidate_index));
  assign cursor_row = cursor_bits[16*cursor_port_index[6:3] +: 16];
  assign cursor_at_candidate = cursor_row[{candidate_index[2:0], candidate_meta}];

  always_comb begin
    cursor_row_next = cursor_row;
    if (pipe_event) begin
      if (pipe_data_clear) begin
        cursor_row_next[{pipe_index[2:0], 1'b0}] = 1'b0;
      end else if (pipe_data_set) begin
        cursor_row_next[{pipe_index[2:0], 1'b0}] = 1'b1;
      end
      if (pipe_meta_clear) begin
        cursor_row_next[{pipe_index[2:0], 1'b1}] = 1'b0;
      end else if (pipe_meta_set) begin
        cursor_row_next[{pipe_index[2:0], 1'b1}] = 1'b1;
      end
    end else if (clear_done) begin
      cursor_row_next[{clearing_index[2:0], 1'b0}] = 1'b0;
      cursor_row_next[{clearing_index[2:0], 1'b1}] = 1'b0;
    end else if (fill_pending) begin
      cursor_row_next[{fill_index[2:0], fill_meta}] = 1'b1;
    end
    if (reset) begin
      cursor_row_next = 16'h0000;
    end
    cursor_row_write = pipe_event | clear_done | fill_pending;
  end

  for (genvar row = 0; row < 16; row++) begin : g_list_row
    logic        credit_clk;
    logic        cursor_clk;
    logic [15:0] credit_held;
    logic [15:0] cursor_held;

    clock_gate u_credit_gate (
      .clk         (clk),
      .enable      (reset | (credit_row_write & (credit_port_index[6:3] == 4'(row)))),
      .test_enable (test_enable),
      .gated_clk   (credit_clk)
    );

    clock_gate u_cursor_gate (
      .clk         (clk),
      .enable      (reset | (cursor_row_write & (cursor_port_index[6:3] == 4'(row)))),
      .test_enable (test_enable),
      .gated_clk   (cursor_clk)
    );

    always_ff @(posedge credit_clk) begin
      credit_held <= credit_row_next;
    end

    always_ff @(posedge cursor_clk) begin
      cursor_held <= cursor_row_next;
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
      scan_turn <= 1'b0;
      queue_count <= '0;
    end else begin
      if (fill_go) begin
        fill_change <= 1'b1;
      end else if (candidate_pop && fill_change) begin
        fill_change <= 1'b0;
      end
      if (consume_data || consume_meta || cursor_data_empty || cursor_meta_empty) begin
        pipe_change_data <= consume_data | cursor_data_empty;
        pipe_change_meta <= consume_meta | cursor_meta_empty;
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
      if (candidate_pop && !candidate_queued) begin
        scan_turn <= ~scan_turn;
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

  // SCAN OF EVERY LIST
  // The scan keeps the clock for one pass after the last change or pipeline activity, which
  // also leaves time for the fill of a connection that has just left the pipeline.
  logic [8:0] scan_left;

  always_ff @(posedge clk) begin
    if (reset) begin
      scan_left <= 9'd256;
    end else if (item_write || consume_data || consume_meta || cursor_data_empty || cursor_meta_empty
                 || fill_go || credit_push || transfer_ended || (|busy_valid)) begin
      scan_left <= 9'd256;
    end else if (scan_left != 9'd0) begin
      scan_left <= scan_left - 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      scan_list <= 8'd0;
    end else if (candidate_pop && !candidate_queued && !pointer_turn) begin
      scan_list <= scan_list + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_go) begin
      fill_change_list <= {fill_meta, fill_index};
    end
    if (item_write) begin
      arrival_change_list <= {arrival_meta, arrival_index};
    end
    if (consume_data || consume_meta || cursor_data_empty || cursor_meta_empty) begin
      pipe_change_index <= consume_index;
    end
  end

  assign holding = |slot_full;
  assign busy = clearing | (queue_count != 0) | candidate_queued | fill_valid | fill_pending | pipe_event
              | (scan_left != 9'd0);

endmodule
