// Configuration and status crossing against its mutant, from a reset start
module config_cdc_miter #(
  parameter int RING_HALF_STEPS = 4
) (
  input logic        ring_toggle,
  input logic        core_reset_request,
  input logic        ring_reset_request,
  input logic        ring_search_enable,
  input logic [2:0]  ring_shift,
  input logic [8:0]  ring_frame_last,
  input logic [15:0] ring_offsets,
  input logic [3:0]  core_tlast_error,
  input logic [15:0] core_frame_offsets
);

  // Clocks
  // One step is half a core period. The ring clock may change at any step
  // once it has been steady for RING_HALF_STEPS, so every slower, jittered
  // or phase-shifted ring clock is covered as well.
  logic       clk = 1'b0;
  logic       ring_clk = 1'b0;
  logic [7:0] ring_steady = 8'd0;

  always @($global_clock) begin
    clk <= !clk;
    if (ring_toggle && ring_steady >= RING_HALF_STEPS - 1) begin
      ring_clk <= !ring_clk;
      ring_steady <= 8'd0;
    end else if (ring_steady != 8'hff) begin
      ring_steady <= ring_steady + 8'd1;
    end
  end

  // Reset start
  // Both resets are held until three rising edges of their own clock have
  // passed, and are free after that.
  logic [1:0] core_edges = 2'd0;
  logic [1:0] ring_edges = 2'd0;
  logic       rst_n;
  logic       ring_rst_n;

  always @(posedge clk) if (core_edges != 2'd3) core_edges <= core_edges + 2'd1;
  always @(posedge ring_clk) if (ring_edges != 2'd3) ring_edges <= ring_edges + 2'd1;

  assign rst_n = core_edges == 2'd3 && !core_reset_request;
  assign ring_rst_n = ring_edges == 2'd3 && !ring_reset_request;

  // Design and mutant
  logic        cfg_valid [2];
  logic        cfg_search_enable [2];
  logic [2:0]  cfg_shift [2];
  logic [8:0]  cfg_frame_last [2];
  logic [15:0] cfg_offsets [2];
  logic [3:0]  ring_tlast_error [2];
  logic [15:0] ring_frame_offsets [2];

  mdec_config_cdc u_design (
    .clk                (clk),
    .rst_n              (rst_n),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .ring_search_enable (ring_search_enable),
    .ring_shift         (ring_shift),
    .ring_frame_last    (ring_frame_last),
    .ring_offsets       (ring_offsets),
    .cfg_valid          (cfg_valid[0]),
    .cfg_search_enable  (cfg_search_enable[0]),
    .cfg_shift          (cfg_shift[0]),
    .cfg_frame_last     (cfg_frame_last[0]),
    .cfg_offsets        (cfg_offsets[0]),
    .core_tlast_error   (core_tlast_error),
    .core_frame_offsets (core_frame_offsets),
    .ring_tlast_error   (ring_tlast_error[0]),
    .ring_frame_offsets (ring_frame_offsets[0])
  );

  mdec_config_cdc_mutant u_mutant (
    .clk                (clk),
    .rst_n              (rst_n),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .ring_search_enable (ring_search_enable),
    .ring_shift         (ring_shift),
    .ring_frame_last    (ring_frame_last),
    .ring_offsets       (ring_offsets),
    .cfg_valid          (cfg_valid[1]),
    .cfg_search_enable  (cfg_search_enable[1]),
    .cfg_shift          (cfg_shift[1]),
    .cfg_frame_last     (cfg_frame_last[1]),
    .cfg_offsets        (cfg_offsets[1]),
    .core_tlast_error   (core_tlast_error),
    .core_frame_offsets (core_frame_offsets),
    .ring_tlast_error   (ring_tlast_error[1]),
    .ring_frame_offsets (ring_frame_offsets[1])
  );

  // Outputs agree
  // Registers start unknown and differ between the two until the first
  // reset edges, so the outputs are compared from the end of the reset.
  always @($global_clock) if (core_edges == 2'd3 && ring_edges == 2'd3) begin
    assert (cfg_valid[0] == cfg_valid[1]);
    assert (cfg_search_enable[0] == cfg_search_enable[1]);
    assert (cfg_shift[0] == cfg_shift[1]);
    assert (cfg_frame_last[0] == cfg_frame_last[1]);
    assert (cfg_offsets[0] == cfg_offsets[1]);
    assert (ring_tlast_error[0] == ring_tlast_error[1]);
    assert (ring_frame_offsets[0] == ring_frame_offsets[1]);
  end

endmodule
