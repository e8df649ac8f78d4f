`timescale 1ns/1ps

// Stability of the crossing's hold words, bound into mdec_config_cdc
//
// The hold words cross between the clocks unsynchronized, and the functional
// constraints bound each hold word's paths by one period of the clock that
// loads it (one ring period for status, one core period for the
// configuration). The specification,
// section Clocks, resets and modes, has each hold register change only when
// it captures, so that the other side never loads a word that is still
// changing. This check holds the rule in time:
//   - the status hold word (hold_tlast_error, hold_frame_offsets) does not
//     change within one ring period before a ring_clk edge that loads it into
//     the ring's copy (ring_rst_n high, status_req and the synchronized
//     status ack both high)
//   - the configuration hold word (hold_search_enable, hold_shift,
//     hold_frame_last, hold_offsets) does not change within one core period
//     before a clk edge that loads the core's copy (rst_n high, config_req
//     and the synchronized config ack both high)
// A change at the loading edge itself counts as a change 0 ns before it. The
// periods are measured from the previous edge of the same clock, so the check
// follows whatever periods the bench runs. It prints one line at the end with
// the loads that it judged and the least time before each kind of load, and
// fails the run at the first breach.
module cdc_hold_check (
  input logic        clk,
  input logic        rst_n,
  input logic        ring_clk,
  input logic        ring_rst_n,
  input logic        config_load,
  input logic        status_load,
  input logic [28:0] config_word,
  input logic [19:0] status_word
);

  realtime status_change = -1.0e9;
  realtime config_change = -1.0e9;
  realtime ring_edge = -1.0;
  realtime ring_period = 0.0;
  realtime core_edge = -1.0;
  realtime core_period = 0.0;
  realtime status_load_time = -1.0;
  realtime config_load_time = -1.0;
  realtime status_least = 1.0e9;
  realtime config_least = 1.0e9;
  longint status_loads = 0;
  longint config_loads = 0;

  task automatic breach(input string what, input realtime ahead, input realtime bound);
    $display("CDC HOLD FAIL: the %s hold word changed %0.3f ns before the edge at %0.3f ns that loads it, bound %0.3f ns (%m)",
             what, ahead, $realtime, bound);
    $fatal(1, "cdc_hold_check: %s hold word changed %0.3f ns before its load", what, ahead);
  endtask

  // changes of the hold words, and a change at the instant of a load
  always @(status_word) begin
    status_change = $realtime;
    if (status_load_time == $realtime) breach("status", 0.0, ring_period);
  end

  always @(config_word) begin
    config_change = $realtime;
    if (config_load_time == $realtime) breach("configuration", 0.0, core_period);
  end

  // loads: the values that the clock edge samples decide whether it loads
  always @(posedge ring_clk) begin
    if (ring_edge >= 0.0) ring_period = $realtime - ring_edge;
    ring_edge = $realtime;
    if (ring_rst_n === 1'b1 && status_load === 1'b1 && ring_period > 0.0) begin
      status_loads++;
      status_load_time = $realtime;
      if ($realtime - status_change < status_least) status_least = $realtime - status_change;
      if ($realtime - status_change < ring_period) breach("status", $realtime - status_change, ring_period);
    end
  end

  always @(posedge clk) begin
    if (core_edge >= 0.0) core_period = $realtime - core_edge;
    core_edge = $realtime;
    if (rst_n === 1'b1 && config_load === 1'b1 && core_period > 0.0) begin
      config_loads++;
      config_load_time = $realtime;
      if ($realtime - config_change < config_least) config_least = $realtime - config_change;
      if ($realtime - config_change < core_period) breach("configuration", $realtime - config_change, core_period);
    end
  end

  final
    $display("cdc hold: %0d status loads, least %0.3f ns after a change (ring period %0.3f ns); %0d configuration loads, least %0.3f ns after a change (core period %0.3f ns)",
             status_loads, status_least, ring_period, config_loads, config_least, core_period);

endmodule

bind mdec_config_cdc cdc_hold_check u_cdc_hold_check (
  .clk         (clk),
  .rst_n       (rst_n),
  .ring_clk    (ring_clk),
  .ring_rst_n  (ring_rst_n),
  .config_load (config_load),
  .status_load (status_load),
  .config_word ({hold_search_enable, hold_shift, hold_frame_last, hold_offsets}),
  .status_word ({hold_tlast_error, hold_frame_offsets})
);
