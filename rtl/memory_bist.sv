// March C- memory test of one engine's six register files and its staging RAM.
module memory_bist (
  input  logic         clk,
  input  logic         reset,
  input  logic         start,
  output logic         running,
  output logic         done,
  output logic         pass,
  output logic [6:0]   fail_map,

  // REGISTER FILE BIST PORT
  // Shared by the six register files, which are tested in parallel. Read data
  // of register file i is regfile_read_data[64*i +: 64], in the order residue
  // low and high, data cursor low and high, metadata cursor low and high.
  output logic         regfile_bist_select,
  output logic         regfile_bist_read_enable,
  output logic [6:0]   regfile_bist_read_address,
  output logic         regfile_bist_write_enable,
  output logic [6:0]   regfile_bist_write_address,
  output logic [63:0]  regfile_bist_write_data,
  input  logic [383:0] regfile_read_data,

  // STAGING RAM BIST PORT
  output logic         ram_bist_select,
  output logic         ram_bist_enable,
  output logic         ram_bist_write_enable,
  output logic [5:0]   ram_bist_address,
  output logic [255:0] ram_bist_write_data,
  input  logic [255:0] ram_read_data
);

  localparam int         REGFILES     = 6;
  localparam logic [6:0] REGFILE_LAST = 7'd127;
  localparam logic [6:0] RAM_LAST     = 7'd63;
  localparam logic [2:0] ELEMENT_LAST = 3'd5;

  logic                testing_ram;
  logic [2:0]          element;
  logic [6:0]          address;
  logic                read_step;
  logic                finishing;
  logic                draining;

  logic                active;            // running, and not finishing or draining
  logic                stepping;          // a copy of active for the sequence registers
  logic                operation_read;
  logic                operation_write;
  logic                address_complete;
  logic                element_complete;
  logic                at_end;            // the address is the element's last

  // decoded from the element and memory type, one register each
  typedef struct packed {
    logic       single_operation;
    logic       descending;
    logic       next_descending;
    logic       last;
    logic       background;
    logic [6:0] last_address;
    logic [6:0] before_end;
  } element_flags_t;

  element_flags_t      flags;
  element_flags_t      flags_next;
  logic                testing_ram_next;
  logic [2:0]          element_next;

  logic [6:0]          port_address;
  logic [3:0]          regfile_pattern;   // copies, each driving 16 write data bits
  logic [7:0]          ram_pattern;       // copies, each driving 32 write data bits
  logic                port_expected;
  logic                regfile_compare;
  logic                ram_compare;
  logic                expected;
  logic [REGFILES-1:0] regfile_mismatch;
  logic                ram_mismatch;

  // MARCH C- SEQUENCE
  // Elements 0 to 5: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0.
  // Every read and every write takes its own cycle, on both macro types.
  function automatic element_flags_t element_flags(input logic [2:0] element, input logic testing_ram);
    element_flags.single_operation = (element == 3'd0) | (element == ELEMENT_LAST);
    element_flags.descending = (element == 3'd3) | (element == 3'd4);
    element_flags.next_descending = (element == 3'd2) | (element == 3'd3);
    element_flags.last = (element == ELEMENT_LAST);
    element_flags.background = element[0];
    element_flags.last_address = testing_ram ? RAM_LAST : REGFILE_LAST;
    element_flags.before_end = element_flags.descending ? 7'd1 : element_flags.last_address - 7'd1;
  endfunction

  assign operation_read   = active & (flags.last | ((element != 3'd0) & read_step));
  assign operation_write  = active & ((element == 3'd0) | (!flags.last & !read_step));
  assign address_complete = flags.single_operation | !read_step;
  assign element_complete = address_complete & at_end;

  // The last operation reaches the macro one cycle after it is issued and its
  // read data is checked one cycle later, so done waits two cycles.
  always_ff @(posedge clk) begin
    if (reset) begin
      running   <= 1'b0;
      active    <= 1'b0;
      stepping  <= 1'b0;
      finishing <= 1'b0;
      draining  <= 1'b0;
      done      <= 1'b0;
    end else if (start & !running & !done) begin
      running  <= 1'b1;
      active   <= 1'b1;
      stepping <= 1'b1;
    end else if (active & element_complete & flags.last & testing_ram) begin
      active    <= 1'b0;
      stepping  <= 1'b0;
      finishing <= 1'b1;
    end else if (finishing) begin
      finishing <= 1'b0;
      draining  <= 1'b1;
    end else if (draining) begin
      running  <= 1'b0;
      draining <= 1'b0;
      done     <= 1'b1;
    end
  end

  // The next element and its flags depend on registers only, and are taken when the
  // element completes.
  logic element_step;

  assign element_next = flags.last ? 3'd0 : element + 3'd1;
  assign testing_ram_next = testing_ram | flags.last;
  assign flags_next = element_flags(element_next, testing_ram_next);
  assign element_step = element_complete & !(flags.last & testing_ram);

  always_ff @(posedge clk) begin
    if (reset) begin
      testing_ram <= 1'b0;
      element     <= 3'd0;
      flags       <= element_flags(3'd0, 1'b0);
      address     <= 7'd0;
      at_end      <= 1'b0;
      read_step   <= 1'b1;
    end else if (stepping) begin
      if (element_step) begin
        testing_ram <= testing_ram_next;
        element     <= element_next;
        flags       <= flags_next;
      end
      if (!address_complete) begin
        read_step <= 1'b0;
      end else if (!element_complete) begin
        read_step <= 1'b1;
        at_end    <= (address == flags.before_end);
        if (flags.descending) begin
          address <= address - 7'd1;
        end else begin
          address <= address + 7'd1;
        end
      end else if (!flags.last) begin
        read_step <= 1'b1;
        at_end    <= 1'b0;
        address   <= flags.next_descending ? flags.last_address : 7'd0;
      end else if (!testing_ram) begin
        read_step <= 1'b1;
        at_end    <= 1'b0;
        address   <= 7'd0;
      end
    end
  end

  // MACRO PORTS
  // Registered, because the seven macros are spread along the engine.
  always_ff @(posedge clk) begin
    if (reset) begin
      regfile_bist_select       <= 1'b0;
      regfile_bist_read_enable  <= 1'b0;
      regfile_bist_write_enable <= 1'b0;
      ram_bist_select           <= 1'b0;
      ram_bist_enable           <= 1'b0;
      ram_bist_write_enable     <= 1'b0;
    end else begin
      regfile_bist_select       <= running & !draining;
      regfile_bist_read_enable  <= operation_read & !testing_ram;
      regfile_bist_write_enable <= operation_write & !testing_ram;
      ram_bist_select           <= running & !draining;
      ram_bist_enable           <= (operation_read | operation_write) & testing_ram;
      ram_bist_write_enable     <= operation_write & testing_ram;
    end
  end

  always_ff @(posedge clk) begin
    if (active) begin
      port_address    <= address;
      regfile_pattern <= {4{flags.background}};
      ram_pattern     <= {8{flags.background}};
      port_expected   <= !flags.background;
    end
  end

  assign regfile_bist_read_address  = port_address;
  assign regfile_bist_write_address = port_address;
  assign ram_bist_address           = port_address[5:0];

  for (genvar i = 0; i < 4; i++) begin : g_regfile_pattern
    assign regfile_bist_write_data[16*i +: 16] = {16{regfile_pattern[i]}};
  end

  for (genvar i = 0; i < 8; i++) begin : g_ram_pattern
    assign ram_bist_write_data[32*i +: 32] = {32{ram_pattern[i]}};
  end

  // COMPARE
  // Read data is checked in the cycle after the macro read, against the
  // background that the element expects.
  always_ff @(posedge clk) begin
    if (reset) begin
      regfile_compare <= 1'b0;
      ram_compare     <= 1'b0;
    end else begin
      regfile_compare <= regfile_bist_read_enable;
      ram_compare     <= ram_bist_enable & !ram_bist_write_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (regfile_bist_read_enable | ram_bist_enable) begin
      expected <= port_expected;
    end
  end

  // Each word is reduced both ways and the expected bit only picks one, so that it drives
  // seven selects instead of every compared bit.
  for (genvar i = 0; i < REGFILES; i++) begin : g_regfile_compare
    assign regfile_mismatch[i] = expected ? ~(&regfile_read_data[64*i +: 64]) : (|regfile_read_data[64*i +: 64]);
  end

  assign ram_mismatch = expected ? ~(&ram_read_data) : (|ram_read_data);

  always_ff @(posedge clk) begin
    if (reset) begin
      fail_map <= '0;
    end else begin
      fail_map <= fail_map | {ram_compare & ram_mismatch, {REGFILES{regfile_compare}} & regfile_mismatch};
    end
  end

  assign pass = done & !(|fail_map);

endmodule
