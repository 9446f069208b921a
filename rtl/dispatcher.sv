// Stream register that steers each beat into its engine's ingress buffer.
module dispatcher #(
  parameter int ENGINES = 4,
  localparam int USER_W = $clog2(128 * ENGINES)
) (
  input  logic                    clk,
  input  logic                    reset,

  // STREAM PORT
  input  logic                    s_axis_tvalid,
  output logic                    s_axis_tready,
  input  logic [511:0]            s_axis_tdata,
  input  logic [63:0]             s_axis_tkeep,
  input  logic                    s_axis_tlast,
  input  logic [USER_W-1:0]       s_axis_tuser,
  output logic [ENGINES-1:0]      s_axis_engine_ready,

  // CONTROL
  input  logic                    ports_enable,
  input  logic [ENGINES-1:0]      engine_hold,

  // TOWARD THE ENGINES
  output logic [511:0]            beat_data,
  output logic [6:0]              beat_bytes,
  output logic                    beat_last,
  output logic [6:0]              beat_index,
  output logic [ENGINES-1:0]      beat_write,
  input  logic [ENGINES-1:0][2:0] ingress_free,     // registered free entries
  output logic [ENGINES-1:0]      beat_arriving,    // gate look-ahead
  output logic [ENGINES-1:0]      beat_pending,     // gate look-ahead
  output logic                    dropped_beat
);

  localparam int CONNECTIONS = 128 * ENGINES;

  // PORT DECODE
  logic                   port_accept;
  logic                   port_in_range;
  logic [USER_W-1:0]      port_engine_number;
  logic [ENGINES-1:0]     port_engine;
  logic [6:0]             port_index;
  logic [6:0]             port_bytes;

  assign port_accept = s_axis_tvalid & s_axis_tready;
  assign port_in_range = 32'(s_axis_tuser) < CONNECTIONS;
  assign port_engine_number = s_axis_tuser % USER_W'(ENGINES);
  assign port_index = 7'(s_axis_tuser / USER_W'(ENGINES));

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      port_engine[e] = port_engine_number == USER_W'(e);
    end
  end

  assign beat_arriving = {ENGINES{port_accept & port_in_range}} & port_engine;

  // TKEEP is contiguous from byte 0, so its last set bit gives the count.
  logic [64:0] keep_extended;

  assign keep_extended = {1'b0, s_axis_tkeep};

  always_comb begin
    port_bytes = '0;
    for (int k = 1; k <= 64; k++) begin
      if (keep_extended[k-1] & ~keep_extended[k]) begin
        port_bytes = port_bytes | 7'(k);
      end
    end
  end

  // ROOM AND READINESS
  // A beat for engine e needs room after the write already in the stream
  // register. Readiness also counts the beat arriving now, so that a beat
  // sent in the next cycle still finds room when it reaches the register.
  logic [ENGINES-1:0] held;
  logic [ENGINES-1:0] next_pending;
  logic [ENGINES-1:0] next_write;
  logic [ENGINES-1:0] next_engine_ready;
  logic               next_tready;

  // A beat sent against the contract to a full engine is held here, with
  // s_axis_tready low, until that engine frees an entry.
  assign held = beat_pending & ~beat_write;
  assign next_pending = beat_arriving | held;

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      next_write[e] = next_pending[e] & (ingress_free[e] > {2'b00, beat_write[e]});
      next_engine_ready[e] = ports_enable & ~engine_hold[e]
                             & (ingress_free[e] > ({2'b00, beat_write[e]} + {2'b00, next_pending[e]}));
    end
  end

  assign next_tready = ports_enable & ~|(next_pending & ~next_write);

  // CONTROL REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      s_axis_tready <= 1'b0;
      s_axis_engine_ready <= '0;
      beat_pending <= '0;
      beat_write <= '0;
      dropped_beat <= 1'b0;
    end else begin
      s_axis_tready <= next_tready;
      s_axis_engine_ready <= next_engine_ready;
      beat_pending <= next_pending;
      beat_write <= next_write;
      dropped_beat <= port_accept & ~port_in_range;
    end
  end

  // STREAM REGISTER
  always_ff @(posedge clk) begin
    if (port_accept) begin
      beat_data <= s_axis_tdata;
      beat_bytes <= port_bytes;
      beat_last <= s_axis_tlast;
      beat_index <= port_index;
    end
  end

endmodule
