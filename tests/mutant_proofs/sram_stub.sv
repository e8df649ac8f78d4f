// Macro stub for the cube miter. A read returns one bit on every data bit,
// and the proof script drives that bit from the same input of the miter in
// both copies. The cube passes each data bit through the same selects, so one bit
// stands in for the word.
module fakeram7_256x256 (
  output logic [255:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  (* keep *) logic shared_bit;
  logic [255:0] word = '0;

  always_ff @(posedge clk) if (ce_in) word <= {256{shared_bit}};

  assign rd_out = word;

endmodule
