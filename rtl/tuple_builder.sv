// T10 protection tuple in host byte order: guard, application tag, reference tag, each big-endian.
module tuple_builder (
  input  logic [15:0] guard,
  input  logic [15:0] application,
  input  logic [31:0] reference,
  output logic [63:0] tuple
);

  // byte k of the tuple sits at [8k+7:8k]
  assign tuple = {reference[7:0], reference[15:8], reference[23:16], reference[31:24],
                  application[7:0], application[15:8],
                  guard[7:0], guard[15:8]};

endmodule
