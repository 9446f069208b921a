// Per-connection word layouts and lane records of one engine.
package engine_pkg;

  // RESIDUE WORD (two 128x64 regfiles)
  typedef struct packed {
    logic [18:0] spare;
    logic [15:0] ttag;            // TTAG of the active transfer's context
    logic [15:0] guard;           // guard of the open block, true form
    logic [31:0] digest;          // open digest range, or the expected digest
    logic        transfer_ending; // last data entry used up, done at PDU end
    logic        transfer_error;  // a data digest failed in this transfer
    logic        digest_mismatch; // digest bytes compared so far differ
    logic        fatal;
    logic        plen_known;
    logic        ddgst;
    logic        hdgst;
    logic        h2c;
    logic [7:0]  pdo;             // PDO, or HLEN for other PDU types
    logic [19:0] bytes_left;      // PDU bytes after this point; raw PLEN before byte 8
    logic [8:0]  offset;          // PDU bytes seen, saturating at 256
  } residue_word_t;

  // DATA CURSOR WORD
  typedef struct packed {
    logic [1:0]  spare;
    logic [15:0] application_tag;
    logic [20:0] transfer_offset;
    logic        block_4k;
    logic        active;
    logic        entry_last;
    logic        entry_valid;
    logic [20:0] entry_left;
    logic [63:0] address;
  } data_word_t;

  // METADATA CURSOR WORD
  typedef struct packed {
    logic [14:0] spare;
    logic [31:0] reference_tag;
    logic        entry_last;
    logic        entry_valid;
    logic [17:0] entry_left;      // in 8-byte units
    logic [60:0] address;         // address[63:3]
  } meta_word_t;

  // DESCRIPTOR KINDS
  localparam logic [3:0] KIND_DATA = 4'd0;
  localparam logic [3:0] KIND_META = 4'd1;
  localparam logic [3:0] KIND_CONTEXT = 4'd2;
  localparam logic [3:0] KIND_CLEAR = 4'd3;

  // CREDIT PORT KINDS
  localparam logic [2:0] CREDIT_DATA = 3'd0;
  localparam logic [2:0] CREDIT_META = 3'd1;
  localparam logic [2:0] EVENT_DONE = 3'd2;
  localparam logic [2:0] EVENT_DONE_ERROR = 3'd3;
  localparam logic [2:0] EVENT_CLEAR = 3'd4;

  // HEADER FIELD BYTES CHECKED AFTER THE PARSER
  localparam logic [3:0] FIELD_NONE = 4'd0;
  localparam logic [3:0] FIELD_TTAG0 = 4'd1;
  localparam logic [3:0] FIELD_DATAO0 = 4'd3;
  localparam logic [3:0] FIELD_DATAL0 = 4'd7;

  // ITEM HELD FOR A LIST
  typedef struct packed {
    logic        last;
    logic [3:0]  kind;
    logic [95:0] payload;         // descriptor bits [95:0]
  } item_t;


  // LANE FROM THE PARSER TO THE CURSOR STAGE
  typedef struct packed {
    logic         valid;
    logic         run_start;        // first lane of a connection run: stages load their slices
    logic         run_close;        // no bytes: the run ends and its state is written back
    logic [6:0]   index;
    logic [127:0] data;
    logic [4:0]   lane_end;         // one past the last byte of this lane
    logic         drop;             // connection fatal at the lane start
    // header digest range
    logic [15:0]  header_mask;
    logic         header_open;
    logic [3:0]   header_open_position;
    logic         header_close;
    logic [4:0]   header_close_end;
    // data digest range and data bytes
    logic [15:0]  data_mask;
    logic         data_open;
    logic [3:0]   data_open_position;
    logic         data_close;
    logic [4:0]   data_first;
    logic [4:0]   data_end;
    // digest bytes, their index 0..3
    logic [15:0]  header_digest_mask;
    logic [15:0]  data_digest_mask;
    logic [31:0]  digest_index;
    // range open after the lane, stopping here for now
    logic         digest_pause;
    logic         digest_resume;    // the open range continues from its paused value
    logic         guard_pause;
    // header bytes for the checks after the parser
    logic [63:0]  field_code;
    logic         type_seen;
    logic         hlen_seen;
    logic [7:0]   hlen_value;
    logic         pdo_seen;
    logic         plen_done;
    logic         plen_high;        // PLEN has bits above 19
    logic [19:0]  plen;
    // PDU ends in this lane
    logic         pdu_end;
    logic         pdu_end_h2c;
    logic [4:0]   pdu_end_position;
    // parser state after the lane
    residue_word_t state;
  } parse_lane_t;

  // DIGEST RANGES OF A LANE, FOUND AT P0 FOR THE DIGEST UNIT AT P1
  typedef struct packed {
    logic        loop_header;         // the loop takes the header bytes
    logic        loop_data;           // the loop takes the data bytes
    logic        close_header;        // the closing range is the header
    logic        close_data;
    logic [4:0]  loop_end;
    logic [4:0]  close_end;
    logic        split;
    logic        close_loop;
    logic        loop_seed;
    logic        loop_seed_fixed;     // a table seed rather than the resumed value
    logic [3:0]  loop_seed_position;
    logic        close_seed;
    logic        close_seed_fixed;
    logic [3:0]  close_seed_position;
  } digest_ranges_t;

  // SEED SELECTS OF A LANE, ONE COPY FOR EACH BYTE OF THE DIGEST SEEDS
  typedef struct packed {
    logic        run_start;
    logic        loop_fixed;
    logic [3:0]  loop_position;
    logic        close_fixed;
    logic [3:0]  close_position;
  } seed_select_t;

endpackage
