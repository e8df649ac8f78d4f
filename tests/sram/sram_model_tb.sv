// Unit check of the SRAM macro's simulation model
`timescale 1ns / 1ps
module sram_model_tb;

  logic [255:0] rd_out;
  logic [7:0]   addr_in = '0;
  logic         we_in = 1'b0;
  logic [255:0] wd_in = '0;
  logic         clk = 1'b0;
  logic         ce_in = 1'b0;
  int           errors = 0;

  fakeram7_256x256 dut (.*);

  always #0.5 clk = ~clk;

  task automatic cycle(input logic ce, input logic we, input logic [7:0] addr, input logic [255:0] data);
    @(negedge clk);
    ce_in = ce;
    we_in = we;
    addr_in = addr;
    wd_in = data;
    @(posedge clk);
    #0.1;
  endtask

  task automatic expect_word(input logic [255:0] expected, input string what);
    if (rd_out !== expected) begin
      $display("%s: read %h, expected %h", what, rd_out, expected);
      errors++;
    end
  endtask

  localparam logic [255:0] First = {8{32'hf0f0_1234}};
  localparam logic [255:0] Second = {8{32'h0f0f_8421}};

  initial begin
    // a word never written reads as unknown
    cycle(1'b1, 1'b0, 8'd7, '0);
    if (!$isunknown(rd_out)) begin
      $display("unwritten word: read %h, expected unknown bits", rd_out);
      errors++;
    end

    // a second write replaces the first, with no OR of the two
    cycle(1'b1, 1'b1, 8'd7, First);
    cycle(1'b1, 1'b1, 8'd7, Second);
    cycle(1'b1, 1'b0, 8'd7, '0);
    expect_word(Second, "word written twice");

    // a read in the cycle of a write returns the old word
    cycle(1'b1, 1'b1, 8'd7, First);
    expect_word(Second, "read during a write");
    cycle(1'b1, 1'b0, 8'd7, '0);
    expect_word(First, "read after that write");

    // neighbours keep their words
    cycle(1'b1, 1'b1, 8'd8, Second);
    cycle(1'b1, 1'b0, 8'd7, '0);
    expect_word(First, "neighbour after a write to address 8");

    // the output is unknown after an edge with ce_in low
    cycle(1'b0, 1'b0, 8'd7, '0);
    if (!$isunknown(rd_out)) begin
      $display("edge with ce_in low: read %h, expected unknown bits", rd_out);
      errors++;
    end

    // a write with ce_in low changes nothing
    cycle(1'b0, 1'b1, 8'd7, Second);
    cycle(1'b1, 1'b0, 8'd7, '0);
    expect_word(First, "write with ce_in low");

    if (errors == 0) $display("SRAM MODEL PASS");
    else $display("SRAM MODEL FAIL: %0d errors", errors);
    $finish;
  end

endmodule
