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

  logic                active;
  logic                single_operation;
  logic                descending;
  logic                operation_read;
  logic                operation_write;
  logic                address_complete;
  logic [6:0]          last_address;
  logic [6:0]          end_address;
  logic                element_complete;
  logic                next_descending;
  logic                background;

  logic [6:0]          port_address;
  logic                regfile_pattern;
  logic                ram_pattern;
  logic                port_expected;
  logic                regfile_compare;
  logic                ram_compare;
  logic                expected;
  logic [REGFILES-1:0] regfile_mismatch;
  logic                ram_mismatch;

  // MARCH C- SEQUENCE
  // Elements 0 to 5: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0.
  // Every read and every write takes its own cycle, on both macro types.
  assign active           = running & !finishing & !draining;
  assign single_operation = (element == 3'd0) | (element == ELEMENT_LAST);
  assign descending       = (element == 3'd3) | (element == 3'd4);
  assign next_descending  = (element == 3'd2) | (element == 3'd3);
  assign operation_read   = active & ((element == ELEMENT_LAST) | ((element != 3'd0) & read_step));
  assign operation_write  = active & ((element == 3'd0) | ((element != ELEMENT_LAST) & !read_step));
  assign address_complete = single_operation | !read_step;
  assign last_address     = testing_ram ? RAM_LAST : REGFILE_LAST;
  assign end_address      = descending ? 7'd0 : last_address;
  assign element_complete = address_complete & (address == end_address);
  assign background       = element[0];

  // The last operation reaches the macro one cycle after it is issued and its
  // read data is checked one cycle later, so done waits two cycles.
  always_ff @(posedge clk) begin
    if (reset) begin
      running   <= 1'b0;
      finishing <= 1'b0;
      draining  <= 1'b0;
      done      <= 1'b0;
    end else if (start & !running & !done) begin
      running <= 1'b1;
    end else if (active & element_complete & (element == ELEMENT_LAST) & testing_ram) begin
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

  always_ff @(posedge clk) begin
    if (reset) begin
      testing_ram <= 1'b0;
      element     <= 3'd0;
      address     <= 7'd0;
      read_step   <= 1'b1;
    end else if (active) begin
      if (!address_complete) begin
        read_step <= 1'b0;
      end else if (!element_complete) begin
        read_step <= 1'b1;
        if (descending) begin
          address <= address - 7'd1;
        end else begin
          address <= address + 7'd1;
        end
      end else if (element != ELEMENT_LAST) begin
        read_step <= 1'b1;
        element   <= element + 3'd1;
        address   <= next_descending ? last_address : 7'd0;
      end else if (!testing_ram) begin
        read_step   <= 1'b1;
        testing_ram <= 1'b1;
        element     <= 3'd0;
        address     <= 7'd0;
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
      regfile_pattern <= background;
      ram_pattern     <= background;
      port_expected   <= !background;
    end
  end

  assign regfile_bist_read_address  = port_address;
  assign regfile_bist_write_address = port_address;
  assign regfile_bist_write_data    = {64{regfile_pattern}};
  assign ram_bist_address           = port_address[5:0];
  assign ram_bist_write_data        = {256{ram_pattern}};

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

  for (genvar i = 0; i < REGFILES; i++) begin : g_regfile_compare
    assign regfile_mismatch[i] = (regfile_read_data[64*i +: 64] != {64{expected}});
  end

  assign ram_mismatch = (ram_read_data != {256{expected}});

  always_ff @(posedge clk) begin
    if (reset) begin
      fail_map <= '0;
    end else begin
      fail_map <= fail_map | {ram_compare & ram_mismatch, {REGFILES{regfile_compare}} & regfile_mismatch};
    end
  end

  assign pass = done & !(|fail_map);

endmodule
