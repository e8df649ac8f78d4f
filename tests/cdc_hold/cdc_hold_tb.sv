`timescale 1ns/1ps

// The configuration and status crossing alone, under random short core
// resets, for tests/cdc_hold/cdc_hold_check.sv
//
// mdec_config_cdc runs with its four synchronizers, the core at +period_ns
// and the ring at 10 ns. Its rst_n stands for the core reset synchronizer's
// output, so it changes just after a clk edge, and ring_rst_n likewise on
// ring_clk. Every data input changes at random in every cycle of its clock:
// the core's status after each clk edge, the ring's registers after each
// ring_clk edge. The core reset pulses for 1 to 40 cycles at random, on
// average every +reset_gap core cycles, and the ring reset for 1 to 3 ring
// cycles about every +ring_reset_gap ring cycles. The run ends after
// +status_loads loads of the ring's status copy, with CDC HOLD PASS unless
// the check has failed it.
module cdc_hold_tb;

  real period_ns = 1.0;
  int period_ps;
  int clk_low_ps;
  localparam real RingPeriod = 10.0;
  int reset_gap = 300;
  int ring_reset_gap = 500;
  int status_loads = 12000;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("reset_gap=%d", reset_gap));
    void'($value$plusargs("ring_reset_gap=%d", ring_reset_gap));
    void'($value$plusargs("status_loads=%d", status_loads));
    period_ps = int'(period_ns * 1000.0);
    clk_low_ps = (period_ps + 1) / 2;
    forever begin
      #(clk_low_ps / 1000.0) clk = 1'b1;
      #((period_ps - clk_low_ps) / 1000.0) clk = 1'b0;
    end
  end

  initial begin
    #3.3;
    forever #(RingPeriod / 2.0) ring_clk = ~ring_clk;
  end

  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        ring_search_enable = 1'b0;
  logic [2:0]  ring_shift = '0;
  logic [8:0]  ring_frame_last = '0;
  logic [15:0] ring_offsets = '0;
  logic [3:0]  core_tlast_error = '0;
  logic [15:0] core_frame_offsets = '0;
  wire         cfg_valid;
  wire         cfg_search_enable;
  wire [2:0]   cfg_shift;
  wire [8:0]   cfg_frame_last;
  wire [15:0]  cfg_offsets;
  wire [3:0]   ring_tlast_error;
  wire [15:0]  ring_frame_offsets;

  mdec_config_cdc dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .ring_search_enable (ring_search_enable),
    .ring_shift         (ring_shift),
    .ring_frame_last    (ring_frame_last),
    .ring_offsets       (ring_offsets),
    .cfg_valid          (cfg_valid),
    .cfg_search_enable  (cfg_search_enable),
    .cfg_shift          (cfg_shift),
    .cfg_frame_last     (cfg_frame_last),
    .cfg_offsets        (cfg_offsets),
    .core_tlast_error   (core_tlast_error),
    .core_frame_offsets (core_frame_offsets),
    .ring_tlast_error   (ring_tlast_error),
    .ring_frame_offsets (ring_frame_offsets)
  );

  // core side: status and reset, just after each clk edge
  int core_reset_left = 0;
  int core_resets = 0;

  always @(posedge clk) begin
    #0.001;
    core_tlast_error = 4'($urandom);
    core_frame_offsets = 16'($urandom);
    if (core_reset_left > 0) begin
      core_reset_left--;
      rst_n = core_reset_left == 0;
    end else if (ring_rst_n && $urandom_range(reset_gap - 1) == 0) begin
      core_reset_left = $urandom_range(40, 1);
      core_resets++;
      rst_n = 1'b0;
    end
  end

  // ring side: registers and reset, just after each ring_clk edge
  int ring_reset_left = 0;
  int ring_resets = 0;
  longint ring_edges = 0;

  always @(posedge ring_clk) begin
    #0.001;
    ring_edges++;
    ring_search_enable = 1'($urandom);
    ring_shift = 3'($urandom);
    ring_frame_last = 9'($urandom);
    ring_offsets = 16'($urandom);
    if (ring_edges == 4) ring_rst_n = 1'b1;
    if (ring_edges > 4) begin
      if (ring_reset_left > 0) begin
        ring_reset_left--;
        ring_rst_n = ring_reset_left == 0;
      end else if ($urandom_range(ring_reset_gap - 1) == 0) begin
        ring_reset_left = $urandom_range(3, 1);
        ring_resets++;
        ring_rst_n = 1'b0;
      end
    end
  end

  // the core leaves its first reset once the ring has left its own
  initial begin
    wait (ring_rst_n === 1'b1);
    repeat (30) @(posedge clk);
    #0.001 rst_n = 1'b1;
  end

  initial begin
    while (dut.u_cdc_hold_check.status_loads < status_loads) @(posedge ring_clk);
    $display("cdc hold bench: clk %0.3f ns, %0d core resets, %0d ring resets", period_ns, core_resets, ring_resets);
    $display("CDC HOLD PASS");
    $finish;
  end

  initial begin
    #(1.0e3 * status_loads);
    $display("CDC HOLD FAIL: watchdog, %0d status loads", dut.u_cdc_hold_check.status_loads);
    $fatal(1, "cdc_hold_tb: watchdog");
  end

endmodule
