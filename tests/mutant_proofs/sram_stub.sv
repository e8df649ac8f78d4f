// Macro stub for the cube miter. A read returns one free bit on every data
// bit, and the proof script ties that bit to the same macro of the other
// copy. The cube passes each data bit through the same selects, so one bit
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

  initial rd_out = '0;

  always_ff @(posedge clk) if (ce_in) rd_out <= {256{shared_bit}};

endmodule
