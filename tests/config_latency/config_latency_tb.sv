`timescale 1ns/1ps

// Configuration and status latency across the clock crossing, seen at the ports
module config_latency_tb;

  localparam real RingPeriod = 10.0;
  localparam int RangeBinBeats = 512;
  localparam int MaxWrites = 1 << 18;
  localparam int SettleFrames = 4;
  localparam logic [5:0] NodeId = 6'd1;
  localparam logic [7:0] AddrControl = 8'h01;
  localparam logic [7:0] AddrFrameLast = 8'h02;
  localparam logic [7:0] AddrOffsets = 8'h03;
  localparam logic [7:0] AddrFrameOffsets = 8'h05;

  // Search off and one range bin a frame: every frame takes OFFSETS whole as
  // its tuser at frame start, which the specification's Search schedule puts
  // 9 clk edges before the frame's first egress transfer.
  localparam int StartToBeat = 9;

  string mode = "config";
  int frames = 200;
  real period_ns = 1.0;
  real limit_ns = 0.0;
  int period_ps;
  int clk_low_ps;

  // clocks
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    void'($value$plusargs("mode=%s", mode));
    void'($value$plusargs("frames=%d", frames));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("limit_ns=%f", limit_ns));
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

  // ports
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [127:0] s_tdata [4];
  logic [3:0] s_tvalid = '0;
  logic [3:0] s_tlast = '0;
  wire [3:0] s_tready;
  wire [511:0] m_tdata;
  wire [15:0] m_tuser;
  wire m_tvalid;
  wire m_tlast;
  logic ring_in_valid = 1'b0;
  logic [47:0] ring_in_data = '0;
  wire ring_out_valid;
  wire [47:0] ring_out_data;
  wire [7:0] scan_out;

  mimo_dec dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .s0_axis_tdata(s_tdata[0]),
    .s0_axis_tvalid(s_tvalid[0]),
    .s0_axis_tlast(s_tlast[0]),
    .s0_axis_tready(s_tready[0]),
    .s1_axis_tdata(s_tdata[1]),
    .s1_axis_tvalid(s_tvalid[1]),
    .s1_axis_tlast(s_tlast[1]),
    .s1_axis_tready(s_tready[1]),
    .s2_axis_tdata(s_tdata[2]),
    .s2_axis_tvalid(s_tvalid[2]),
    .s2_axis_tlast(s_tlast[2]),
    .s2_axis_tready(s_tready[2]),
    .s3_axis_tdata(s_tdata[3]),
    .s3_axis_tvalid(s_tvalid[3]),
    .s3_axis_tlast(s_tlast[3]),
    .s3_axis_tready(s_tready[3]),
    .m_axis_tdata(m_tdata),
    .m_axis_tuser(m_tuser),
    .m_axis_tvalid(m_tvalid),
    .m_axis_tlast(m_tlast),
    .m_axis_tready(1'b1),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  task automatic fail(input string reason);
    $display("CONFIG LATENCY FAIL: %s", reason);
    $fatal(1, "config_latency_tb: %s", reason);
  endtask

  // ingress: every port valid, tlast on beat 511
  int beat [4] = '{0, 0, 0, 0};

  always @(posedge clk)
    for (int t = 0; t < 4; t++)
      if (s_tvalid[t] && s_tready[t] === 1'b1) beat[t] = (beat[t] + 1) % RangeBinBeats;

  // A pause of all ports, now and then, moves each frame start against the
  // ring clock, so that the frames meet the handshake in every phase.
  int pause = 0;

  always @(negedge clk) begin
    if (pause > 0) pause--;
    else if ($urandom_range(255) == 0) pause = $urandom_range(13, 1);
    for (int t = 0; t < 4; t++) begin
      s_tdata[t] = {4{32'(beat[t] * 2654435761)}};
      s_tlast[t] = (beat[t] == RangeBinBeats - 1);
      s_tvalid[t] = rst_n && pause == 0;
    end
  end

  // ring: one frame on every edge from the queue, answers kept by sequence
  logic [47:0] ring_queue [$];
  int ring_taken = 0;
  int ring_answered = 0;
  realtime take_time [MaxWrites];
  logic [47:0] take_frame [MaxWrites];
  logic [31:0] answer [MaxWrites];
  bit pending = 0;
  int pending_seq;

  always @(negedge ring_clk) begin
    ring_in_valid = ring_queue.size() != 0;
    ring_in_data = ring_in_valid ? ring_queue.pop_front() : '0;
  end

  always @(posedge ring_clk) begin
    if (pending) begin
      if (ring_out_valid !== 1'b1) fail($sformatf("ring frame %0d not answered", pending_seq));
      answer[pending_seq % MaxWrites] = ring_out_data[31:0];
      ring_answered = pending_seq + 1;
    end
    pending = ring_in_valid;
    if (ring_in_valid) begin
      pending_seq = ring_taken;
      take_time[ring_taken % MaxWrites] = $realtime;
      take_frame[ring_taken % MaxWrites] = ring_in_data;
      ring_taken++;
    end
  end

  task automatic ring_send(input logic write, input logic [7:0] address, input logic [31:0] data);
    ring_queue.push_back({write, 1'b0, NodeId, address, data});
  endtask

  // egress: each frame's first transfer
  int out_beat = 0;
  int frame_count = 0;
  realtime frame_beat_time [$];
  logic [15:0] frame_tuser [$];

  always @(posedge clk)
    if (m_tvalid === 1'b1) begin
      if (out_beat == 0) begin
        frame_beat_time.push_back($realtime);
        frame_tuser.push_back(m_tuser);
        frame_count++;
      end
      out_beat = (out_beat + 1) % RangeBinBeats;
    end

  initial begin
    #(200000.0 * period_ns + 2000.0 * frames * period_ns);
    fail("watchdog");
  end

  // Config mode: OFFSETS is written on every ring edge with a new value. A
  // frame whose tuser is the value of write k took write k and not write
  // k + 1, so the latency exceeds the time from write k + 1 to that frame
  // start. Status mode: FRAME_OFFSETS is read on every ring edge and OFFSETS
  // written about once a microsecond, and each change of tuser is timed from
  // its frame start to the first read that returns it.
  initial begin
    realtime longest = 0.0;
    realtime shortest = 1.0e9;
    repeat (4) @(posedge ring_clk);
    @(negedge ring_clk) ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    ring_send(1, AddrControl, 32'h0);
    ring_send(1, AddrFrameLast, 32'h0);
    ring_send(1, AddrOffsets, 32'h0);
    repeat (30) @(posedge ring_clk);
    @(negedge clk) rst_n = 1'b1;

    if (mode != "config" && mode != "status") fail($sformatf("unknown mode %s", mode));
    if (mode == "config") begin
      logic [15:0] value = 16'h0;
      while (frame_count < frames + SettleFrames) begin
        @(posedge ring_clk);
        if (ring_queue.size() == 0) begin
          value++;
          ring_send(1, AddrOffsets, {16'h0, value});
        end
      end
      if (ring_taken > MaxWrites) fail("more ring frames than the bench keeps");
      for (int f = SettleFrames; f < frame_count; f++) begin
        automatic realtime start = frame_beat_time[f] - StartToBeat * period_ns;
        automatic int k = -1;
        for (int n = ring_taken - 1; n >= 3; n--)
          if (take_frame[n][15:0] == frame_tuser[f] && take_time[n] < start) begin
            k = n;
            break;
          end
        if (k < 0 || k + 1 >= ring_taken) fail($sformatf("frame %0d: tuser %h matches no write", f, frame_tuser[f]));
        if (start - take_time[k + 1] > longest) longest = start - take_time[k + 1];
        if (start - take_time[k] < shortest) shortest = start - take_time[k];
      end
      $display("config: %0d frames, clk %0.3f ns: a write was in use %0.1f ns after its edge, and one was missing %0.1f ns (%0.1f clk cycles) after it",
               frame_count - SettleFrames, period_ns, shortest, longest, longest / period_ns);
    end else begin
      int reads = 0;
      int changes = 0;
      logic [15:0] value = 16'h0;
      while (frame_count < frames + SettleFrames) begin
        @(posedge ring_clk);
        if (ring_queue.size() == 0) begin
          if (reads % 97 == 0) begin
            value = value + 16'h1111;
            ring_send(1, AddrOffsets, {16'h0, value});
          end
          ring_send(0, AddrFrameOffsets, 32'h0);
          reads++;
        end
      end
      repeat (4) @(posedge ring_clk);
      if (ring_taken > MaxWrites) fail("more ring frames than the bench keeps");
      for (int f = SettleFrames; f < frame_count; f++) begin
        automatic realtime start = frame_beat_time[f] - StartToBeat * period_ns;
        automatic int seen = changes;
        if (frame_tuser[f] == frame_tuser[f - 1]) continue;
        for (int n = 0; n < ring_answered; n++)
          if (take_frame[n][47] == 1'b0 && take_time[n] > start && answer[n] === {16'h0, frame_tuser[f]}) begin
            if (take_time[n] - start > longest) longest = take_time[n] - start;
            if (take_time[n] - start < shortest) shortest = take_time[n] - start;
            changes++;
            break;
          end
        if (changes == seen && f < frame_count - 2)
          fail($sformatf("frame %0d: FRAME_OFFSETS never read %h", f, frame_tuser[f]));
      end
      if (changes == 0) fail("no change of FRAME_OFFSETS seen");
      $display("status: %0d changes, clk %0.3f ns: a new FRAME_OFFSETS was first read %0.1f to %0.1f ns (%0.1f clk cycles) after its frame start",
               changes, period_ns, shortest, longest, longest / period_ns);
    end
    if (limit_ns > 0.0 && longest > limit_ns)
      fail($sformatf("%s: %0.1f ns, over the bound of %0.1f ns", mode, longest, limit_ns));
    $display("CONFIG LATENCY PASS");
    $finish;
  end

endmodule
