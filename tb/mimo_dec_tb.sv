`timescale 1ns/1ps

// Self-checking testbench of mimo_dec against the model's vectors in tests/cases/<test>/
module mimo_dec_tb;

  localparam int RangeBinBeats = 512;
  localparam int IngressLines = 16 * RangeBinBeats;
  localparam int EgressLines = 16 * RangeBinBeats;
  localparam int PlanWords = 8 * 128;
  localparam int MaxConfigs = 16;
  localparam int MaxSegments = 8;
  localparam int MaxCandidates = 64;
  localparam int MaxOverrides = 16;
  localparam int MaxEvents = 32;
  localparam int MaxLive = 4;
  localparam int MaxRangeBins = 16;
  localparam int MaxRingFrames = 4096;
  localparam real RingPeriod = 10.0;
  localparam real WatchdogNs = 100000.0;

  // The join checks a beat two edges after the last of the four ports has
  // transferred it, when a cube half is free, and the error stop lets at most
  // 8 beats leave after that check, 9 after that transfer (Interface of
  // mimo_dec, section tlast errors). The tlast run's erroneous beats meet a
  // free half, so the drain is counted from that transfer; +drain_beats=N
  // sets another limit.
  // After a core reset the copy takes the core's request flop, the load and the
  // tready flop, so tready cannot be seen high before the third cycle, nor
  // later than two cycles after the copy's 200-cycle limit. That limit holds
  // at both grades' core periods with the ring at 10 ns.
  localparam int ConfigReachCycles = 200;
  localparam int ConfigWaitMinCycles = 3;
  localparam int ConfigWaitMaxCycles = ConfigReachCycles + 2;
  localparam int DrainBeats = 9;
  localparam int StartMarginCycles = 16;

  // The slow port idles 1 to SlowGapMax cycles after each beat. A port counts
  // as starved once it has been idle for StarveIdleCycles, enough for its own
  // buffer to drain into the join, while it is behind and the others are full.
  localparam int SlowGapMax = 8;
  localparam int StarveIdleCycles = 4;
  localparam int StarveMinCycles = 200;

  // FRAME_OFFSETS reads across a frame start, one a ring cycle
  localparam int StartReads = 56;

  // ring registers
  localparam logic [5:0] NodeId = 6'd1;
  localparam logic [7:0] AddrId = 8'h00;
  localparam logic [7:0] AddrControl = 8'h01;
  localparam logic [7:0] AddrFrameLast = 8'h02;
  localparam logic [7:0] AddrOffsets = 8'h03;
  localparam logic [7:0] AddrStatus = 8'h04;
  localparam logic [7:0] AddrFrameOffsets = 8'h05;
  localparam logic [31:0] IdValue = 32'h4D44_0001;
  localparam logic [31:0] ControlReset = 32'h0000_0001;
  localparam logic [31:0] FrameLastReset = 32'h0000_01FF;
  localparam logic [31:0] OffsetsReset = 32'h0000_0000;

  // clocks
  // The core clock's phases are whole picoseconds that add up to period_ns
  // exactly. Halving 0.909 ns would round both phases to 455 ps and run the
  // clock at 0.910 ns.
  real period_ns = 1.0;
  int period_ps;
  int clk_low_ps;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    clk_low_ps = (period_ps + 1) / 2;
    if (period_ps < 2 || period_ns * 1000.0 - period_ps > 0.001 || period_ps - period_ns * 1000.0 > 0.001)
      fail($sformatf("bench: period_ns %f is not a whole number of picoseconds", period_ns));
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
  logic m_tready = 1'b1;
  logic ring_in_valid = 1'b0;
  logic [47:0] ring_in_data = '0;
  wire ring_out_valid;
  wire [47:0] ring_out_data;
  wire [7:0] scan_out;

  initial for (int t = 0; t < 4; t++) s_tdata[t] = '0;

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
    .m_axis_tready(m_tready),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // verdict
  task automatic fail(input string reason);
    $display("BENCH FAIL: %s (at %0.3f ns)", reason, $realtime);
    $fatal(1, "mimo_dec_tb: %s", reason);
  endtask

  initial begin
    #(WatchdogNs);
    fail($sformatf("watchdog: the run did not end within %0.0f ns", WatchdogNs));
  end

  // case files
  string test_name;
  string case_folder;
  logic [515:0] ingress_mem [IngressLines];
  logic [511:0] egress_mem [EgressLines];
  logic [31:0] plan [PlanWords];

  logic [31:0] config_control [MaxConfigs];
  logic [31:0] config_frame_last [MaxConfigs];
  logic [31:0] config_offsets [MaxConfigs];
  int segment_in_start [MaxSegments];
  int segment_in_beats [MaxSegments];
  int segment_out_beats [MaxSegments];
  int candidate_segment [MaxCandidates];
  int candidate_frame [MaxCandidates];
  int candidate_config [MaxCandidates];
  int candidate_start [MaxCandidates];
  int candidate_beats [MaxCandidates];
  logic [15:0] candidate_tuser [MaxCandidates];
  int candidate_count = 0;
  int override_segment [MaxOverrides];
  int override_port [MaxOverrides];
  int override_beat [MaxOverrides];
  logic override_value [MaxOverrides];
  int override_count = 0;

  task automatic load_case();
    int word;
    case_folder = {"tests/cases/", test_name, "/"};
    for (int i = 0; i < PlanWords; i++) plan[i] = '0;
    $readmemh({case_folder, "ingress.hex"}, ingress_mem);
    $readmemh({case_folder, "egress.hex"}, egress_mem);
    $readmemh({case_folder, "plan.hex"}, plan);
    word = 0;
    while (word < PlanWords && plan[word] != 0) begin
      case (plan[word])
        1: begin
          config_control[plan[word + 1]] = plan[word + 2];
          config_frame_last[plan[word + 1]] = plan[word + 3];
          config_offsets[plan[word + 1]] = plan[word + 4];
        end
        2: begin
          segment_in_start[plan[word + 1]] = plan[word + 2];
          segment_in_beats[plan[word + 1]] = plan[word + 3];
          segment_out_beats[plan[word + 1]] = plan[word + 4];
        end
        3: begin
          candidate_segment[candidate_count] = plan[word + 1];
          candidate_frame[candidate_count] = plan[word + 2];
          candidate_config[candidate_count] = plan[word + 3];
          candidate_start[candidate_count] = plan[word + 4];
          candidate_beats[candidate_count] = plan[word + 5];
          candidate_tuser[candidate_count] = plan[word + 6][15:0];
          candidate_count++;
        end
        4: begin
          override_segment[override_count] = plan[word + 1];
          override_port[override_count] = plan[word + 2];
          override_beat[override_count] = plan[word + 3];
          override_value[override_count] = plan[word + 4][0];
          override_count++;
        end
        default: fail($sformatf("%splan.hex: unknown record kind %0d", case_folder, plan[word]));
      endcase
      word += 8;
    end
    if (candidate_count == 0) fail($sformatf("%splan.hex: no expected frames", case_folder));
  endtask

  // configuration history: a frame may use any configuration that had been
  // written before its first beat and was not replaced by one that had
  // reached the core before the frame could start
  int event_config [MaxEvents];
  realtime event_start [MaxEvents];
  realtime event_reach [MaxEvents];
  int event_count = 0;

  task automatic note_config(input int number, input realtime start, input realtime reach);
    event_config[event_count] = number;
    event_start[event_count] = start;
    event_reach[event_count] = reach;
    event_count++;
  endtask

  function automatic int allowed_event(input int number, input realtime upper, input realtime lower,
                                       input int first);
    for (int e = first; e < event_count; e++) begin
      bit replaced = 0;
      if (event_config[e] != number || event_start[e] >= upper) continue;
      for (int later = e + 1; later < event_count; later++)
        if (event_reach[later] <= lower) replaced = 1;
      if (!replaced) return e;
    end
    return -1;
  endfunction

  // core-side view of the reset synchronizer
  logic core_sync1 = 1'b1;
  logic core_sync2 = 1'b1;
  bit core_seen = 0;
  bit core_reset_prev = 0;
  int core_free_edges = 0;
  realtime core_reset_end = 0.0;
  bit config_wait = 0;
  int config_wait_edges = 0;
  logic [3:0] first_cycle_valid = '0;

  // ingress drivers
  int in_segment = -1;
  int in_base = 0;
  int in_count = 0;
  int in_next [4] = '{0, 0, 0, 0};
  int in_valid_percent [4] = '{100, 100, 100, 100};
  bit in_slow_rotation = 0;
  int in_gap [4] = '{0, 0, 0, 0};
  int in_idle_cycles [4] = '{0, 0, 0, 0};
  int in_starved [4] = '{0, 0, 0, 0};
  bit in_taken [4] = '{0, 0, 0, 0};
  bit in_restart = 0;
  int in_error_beat = -1;
  logic [3:0] in_error_ports = '0;
  realtime in_error_time = 0.0;
  int in_error_out_beats = 0;

  function automatic logic tlast_of(input int port, input int beat, input logic from_file);
    for (int i = 0; i < override_count; i++)
      if (override_segment[i] == in_segment && override_port[i] == port && override_beat[i] == beat)
        return override_value[i];
    return from_file;
  endfunction

  // with the slow rotation, port t is slow on range bins t, t + 4, ...
  task automatic drive_port(input int port);
    bit idle = in_gap[port] > 0;
    if (idle) in_gap[port]--;
    if (!idle && in_segment >= 0 && in_next[port] < in_count && $urandom_range(99) < in_valid_percent[port]) begin
      logic [515:0] line = ingress_mem[in_base + in_next[port]];
      s_tdata[port] = line[128 * port +: 128];
      s_tlast[port] = tlast_of(port, in_next[port], line[512 + port]);
      s_tvalid[port] = 1'b1;
      if (in_slow_rotation && (in_next[port] / RangeBinBeats) % 4 == port)
        in_gap[port] = $urandom_range(SlowGapMax, 1);
    end else begin
      s_tdata[port] = {$urandom, $urandom, $urandom, $urandom};
      s_tlast[port] = 1'($urandom_range(1));
      s_tvalid[port] = 1'b0;
    end
  endtask

  always @(negedge clk) begin
    for (int t = 0; t < 4; t++)
      if (in_restart || !s_tvalid[t] || in_taken[t]) drive_port(t);
    in_restart = 0;
  end

  // egress ready: 0 always ready, 1 the stall schedule of the backpressure run,
  // 2 short stalls at the frame ends of the config run
  int out_mode = 0;
  int out_stall = 0;

  function automatic int stall_after(input int beat);
    int window = beat % 256;
    if (out_mode == 2) begin
      case (beat)
        1019, 2044: return 3;
        1021, 2046: return 2;
        1022, 2047: return 4;
        default: return 0;
      endcase
    end
    // Two beats wait at the first two frame ends, so each search starts with
    // the decoder stalled, for 39 cycles. An odd count shows a search read
    // counter that moves while it is stalled, so m_tready is not random near
    // the second frame end.
    if (beat == 1021) return 41;
    if (beat == 2045) return 41;
    if (beat == 1023) return 300;
    if (beat == 508) return 3;
    if (beat == 510) return 2;
    if (beat == 511) return 1;
    if (beat == 1535 || beat == 2047) return 2;
    if (beat < 768 && window % 17 == 0) return beat / 256 + 1;
    if (beat >= 2048 && $urandom_range(7) == 0) return 1 + $urandom_range(7);
    return 0;
  endfunction

  // egress checker state
  int check_segment = -1;
  int check_beat = 0;
  int check_frame = 0;
  int check_frame_beat = 0;
  int check_first_event = 0;
  int live [MaxLive];
  int live_event [MaxLive];
  int live_count = 0;
  realtime frame_lower = 0.0;
  bit beat_offered = 0;
  realtime beat_offer_time = 0.0;
  int out_beats_total = 0;
  longint clk_cycles = 0;
  realtime range_bin_time [MaxRangeBins];
  longint range_bin_cycle [MaxRangeBins];
  bit range_bin_starts_frame [MaxRangeBins];
  int frame_used_config [MaxRangeBins];

  always @(negedge clk) begin
    if (out_stall > 0) begin
      m_tready = 1'b0;
      out_stall--;
    end else if (out_mode == 1 && check_beat >= 1024 && check_beat < 2040) begin
      m_tready = ($urandom_range(99) < 60);
    end else begin
      m_tready = 1'b1;
    end
  end

  function automatic string lane_diff(input logic [511:0] expected, input logic [511:0] got);
    string text = "";
    int shown = 0;
    for (int j = 0; j < 16 && shown < 3; j++) begin
      if (got[32 * j +: 32] !== expected[32 * j +: 32]) begin
        text = {text, $sformatf(" TX %0d expected I %0d Q %0d got I %0d Q %0d;", j,
                                $signed(expected[32 * j +: 16]), $signed(expected[32 * j + 16 +: 16]),
                                $signed(got[32 * j +: 16]), $signed(got[32 * j + 16 +: 16]))};
        shown++;
      end
    end
    return text;
  endfunction

  task automatic open_frame();
    realtime lower = (check_frame == 0) ? core_reset_end : frame_lower;
    live_count = 0;
    for (int c = 0; c < candidate_count; c++) begin
      int e;
      if (candidate_segment[c] != check_segment || candidate_frame[c] != check_frame) continue;
      e = allowed_event(candidate_config[c], beat_offer_time, lower, check_first_event);
      if (e >= 0 && live_count < MaxLive) begin
        live[live_count] = c;
        live_event[live_count] = e;
        live_count++;
      end
    end
    if (live_count == 0)
      fail($sformatf("segment %0d frame %0d: no expected data for a configuration allowed at its start",
                     check_segment, check_frame));
  endtask

  task automatic egress_beat();
    int kept = 0;
    int first_bad = -1;
    int index;
    if (check_segment < 0) fail("egress beat while no stream is expected");
    if (check_beat >= segment_out_beats[check_segment])
      fail($sformatf("segment %0d: egress beat after the %0d expected", check_segment,
                     segment_out_beats[check_segment]));
    if (check_frame_beat == 0) open_frame();
    for (int i = 0; i < live_count; i++) begin
      int c = live[i];
      logic [511:0] expected = egress_mem[candidate_start[c] + check_frame_beat];
      logic expected_last = (check_frame_beat % RangeBinBeats) == RangeBinBeats - 1;
      if (m_tdata === expected && m_tuser === candidate_tuser[c] && m_tlast === expected_last) begin
        live[kept] = c;
        live_event[kept] = live_event[i];
        kept++;
      end else if (first_bad < 0) begin
        first_bad = c;
      end
    end
    if (kept == 0) begin
      logic [511:0] expected = egress_mem[candidate_start[first_bad] + check_frame_beat];
      int m = check_frame_beat % RangeBinBeats;
      string place = $sformatf("segment %0d frame %0d range bin %0d beat %0d (RX %0d, Doppler %0d, segment beat %0d)",
                               check_segment, check_frame, check_frame_beat / RangeBinBeats, m, m / 32, m % 32,
                               check_beat);
      fail($sformatf("%s: expected tuser %h tlast %0d tdata %h, got tuser %h tlast %b tdata %h;%s", place,
                     candidate_tuser[first_bad], m == RangeBinBeats - 1, expected, m_tuser, m_tlast, m_tdata,
                     lane_diff(expected, m_tdata)));
    end
    live_count = kept;

    // timing of range bins for the figures
    index = check_beat / RangeBinBeats;
    if (check_beat % RangeBinBeats == 0 && index < MaxRangeBins) begin
      range_bin_time[index] = $realtime;
      range_bin_cycle[index] = clk_cycles;
      range_bin_starts_frame[index] = (check_frame_beat == 0);
    end
    if (out_mode != 0) out_stall = stall_after(check_beat);

    check_beat++;
    check_frame_beat++;
    if (check_frame_beat == candidate_beats[live[0]]) begin
      int first = live_event[0];
      for (int i = 1; i < live_count; i++) if (live_event[i] < first) first = live_event[i];
      if (check_frame < MaxRangeBins) frame_used_config[check_frame] = candidate_config[live[0]];
      check_first_event = first;
      frame_lower = beat_offer_time - StartMarginCycles * period_ns;
      check_frame++;
      check_frame_beat = 0;
    end
    out_beats_total++;
  endtask

  // error stop: no egress beat and every port ready
  bit stop_check = 0;
  realtime stop_from = 0.0;

  // m_axis_tuser while no beat is offered, up to four values between beats
  localparam int MaxIdleTuser = 4;
  logic [15:0] idle_tuser [MaxIdleTuser];
  int idle_tuser_count = 0;
  logic [15:0] last_beat_tuser = '0;

  // AXI hold rule
  bit hold_pending = 0;
  logic [511:0] hold_tdata;
  logic [15:0] hold_tuser;
  logic hold_tlast;

  always @(posedge clk) begin : core_monitor
    bit reset_edge;

    clk_cycles++;

    // A random start may fill the monitor's own state too, so nothing is
    // judged before the reset pin has been sampled low on two edges, and
    // the monitor starts afresh at the first edge.
    if ($realtime < period_ns) begin
      core_seen = 0;
      core_reset_prev = 0;
      core_sync1 = 1'b1;
      core_sync2 = 1'b1;
      hold_pending = 0;
      beat_offered = 0;
    end

    // outputs set by an edge that reset the core
    if (core_reset_prev) begin
      if (s_tready !== 4'b0000) fail($sformatf("s_axis_tready %b while the core is in reset", s_tready));
      if (m_tvalid !== 1'b0) fail("m_axis_tvalid high while the core is in reset");
    end else if (core_seen) begin
      if ($isunknown(s_tready)) fail($sformatf("s_axis_tready unknown: %b", s_tready));
      if ($isunknown(m_tvalid)) fail("m_axis_tvalid unknown");
    end

    // configuration copy after a core reset
    if (config_wait && !core_reset_prev) begin
      if (s_tready !== 4'b0000) begin
        if (core_free_edges < ConfigWaitMinCycles)
          fail($sformatf("s_axis_tready rose %0d cycles after the core reset, before a configuration copy can arrive",
                         core_free_edges));
        config_wait = 0;
        config_wait_edges = core_free_edges;
      end else if (core_free_edges > ConfigWaitMaxCycles) begin
        fail($sformatf("s_axis_tready still low %0d cycles after the core reset", core_free_edges));
      end
    end
    if (core_free_edges == 1) first_cycle_valid = s_tvalid;

    // AXI hold rule on the egress
    if (hold_pending && !core_reset_prev) begin
      if (m_tvalid !== 1'b1) fail("m_axis_tvalid fell while a beat waited");
      if (m_tdata !== hold_tdata || m_tuser !== hold_tuser || m_tlast !== hold_tlast)
        fail("m_axis_tdata, tuser or tlast changed while a beat waited");
    end

    // Without a beat, m_axis_tuser shows the core's frame offsets one cycle
    // late, so it must show the offsets of the beats before it (0 after a
    // core reset) or of the beats after it.
    if (core_seen && !core_reset_prev && core_free_edges >= 1 && m_tvalid === 1'b0) begin
      bit known;
      known = 0;
      for (int i = 0; i < idle_tuser_count; i++) if (idle_tuser[i] === m_tuser) known = 1;
      if (!known) begin
        if (idle_tuser_count == MaxIdleTuser)
          fail($sformatf("m_axis_tuser took more than %0d values between two beats", MaxIdleTuser));
        idle_tuser[idle_tuser_count++] = m_tuser;
      end
    end

    // egress transfer, judged once the reset has acted
    if (core_seen && m_tvalid === 1'b1) begin
      if (!beat_offered) begin
        beat_offered = 1;
        beat_offer_time = $realtime;
      end
      if (m_tready) begin
        for (int i = 0; i < idle_tuser_count; i++)
          if (idle_tuser[i] !== last_beat_tuser && idle_tuser[i] !== m_tuser)
            fail($sformatf("m_axis_tuser %h before segment %0d beat %0d, neither the offsets %h before it nor %h of the beat",
                           idle_tuser[i], check_segment, check_beat, last_beat_tuser, m_tuser));
        idle_tuser_count = 0;
        last_beat_tuser = m_tuser;
        egress_beat();
        beat_offered = 0;
      end
    end else begin
      beat_offered = 0;
    end
    hold_pending = core_seen && (m_tvalid === 1'b1) && !m_tready;
    hold_tdata = m_tdata;
    hold_tuser = m_tuser;
    hold_tlast = m_tlast;

    // error stop
    if (stop_check && $realtime >= stop_from) begin
      if (m_tvalid !== 1'b0) fail("m_axis_tvalid high in the error stop");
      if (s_tready !== 4'b1111) fail($sformatf("s_axis_tready %b in the error stop, not all high", s_tready));
    end

    // starved ports
    for (int t = 0; t < 4; t++) begin
      bit starved;
      starved = core_seen && !core_reset_prev && in_idle_cycles[t] >= StarveIdleCycles;
      for (int u = 0; u < 4; u++)
        if (u != t && (in_next[u] <= in_next[t] || s_tready[u] !== 1'b0)) starved = 0;
      if (starved) in_starved[t]++;
      in_idle_cycles[t] = s_tvalid[t] ? 0 : in_idle_cycles[t] + 1;
    end

    // ingress transfers and the tlast rule
    for (int t = 0; t < 4; t++) begin
      in_taken[t] = core_seen && s_tvalid[t] && (s_tready[t] === 1'b1);
      if (in_taken[t]) begin
        if (s_tlast[t] != ((in_next[t] % RangeBinBeats) == RangeBinBeats - 1)) begin
          if (in_error_beat < 0) begin
            in_error_beat = in_next[t];
            in_error_time = $realtime;
          end
          if (in_next[t] == in_error_beat) in_error_ports[t] = 1'b1;
        end
        // the last of the four ports to transfer the erroneous beat
        if (in_next[t] == in_error_beat) in_error_out_beats = out_beats_total;
        in_next[t]++;
      end
    end

    // reset synchronizer
    reset_edge = !core_sync2;
    core_sync2 = core_sync1;
    core_sync1 = rst_n;
    if (reset_edge) begin
      core_seen = 1;
      config_wait = 1;
      core_free_edges = 0;
      hold_pending = 0;
      idle_tuser_count = 0;
      last_beat_tuser = '0;
    end else begin
      if (core_reset_prev) core_reset_end = $realtime;
      core_free_edges++;
    end
    core_reset_prev = reset_edge;
  end

  // ring driver: frames leave the queue on consecutive ring_clk edges
  logic [47:0] ring_queue [$];
  int ring_pushed = 0;
  int ring_taken = 0;
  int ring_answered = 0;
  logic [47:0] ring_answer [MaxRingFrames];
  bit ring_answer_valid [MaxRingFrames];
  realtime ring_take_time [MaxRingFrames];

  always @(negedge ring_clk) begin
    if (ring_queue.size() != 0) begin
      ring_in_valid = 1'b1;
      ring_in_data = ring_queue.pop_front();
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data = 48'({$urandom, $urandom});
    end
  end

  // ring monitor with its own copy of the registers
  logic ring_sync1 = 1'b1;
  logic ring_sync2 = 1'b1;
  bit ring_seen = 0;
  bit ring_reset_prev = 0;
  bit ring_expect = 0;
  bit ring_expect_valid = 0;
  bit ring_expect_data = 0;
  logic [47:0] ring_expected;
  int ring_expect_seq = -1;
  realtime ring_reset_start = 0.0;
  realtime ring_reset_end = 0.0;
  int ring_first_free_seq = -1;
  logic [31:0] shadow_control = ControlReset;
  logic [31:0] shadow_frame_last = FrameLastReset;
  logic [31:0] shadow_offsets = OffsetsReset;

  always @(posedge ring_clk) begin : ring_monitor
    bit reset_edge;

    // output of the previous edge
    if (ring_expect) begin
      if (!ring_expect_valid) begin
        if (ring_out_valid !== 1'b0) fail("ring_out_valid high without a frame to pass on");
      end else if (ring_out_valid !== 1'b1) begin
        fail($sformatf("ring frame %h lost: ring_out_valid low", ring_expected));
      end else if (ring_out_data[47:32] !== ring_expected[47:32]) begin
        fail($sformatf("ring_out_data %h: write, response, node or address differ from %h", ring_out_data,
                       ring_expected));
      end else if (ring_expect_data && ring_out_data[31:0] !== ring_expected[31:0]) begin
        fail($sformatf("ring_out_data %h, expected %h", ring_out_data, ring_expected));
      end
    end else if (ring_seen && $isunknown(ring_out_valid)) begin
      fail("ring_out_valid unknown");
    end
    if (ring_expect_seq >= 0) begin
      ring_answer[ring_expect_seq] = ring_out_data;
      ring_answer_valid[ring_expect_seq] = (ring_out_valid === 1'b1);
      ring_answered = ring_expect_seq + 1;
    end

    // frame taken at this edge
    reset_edge = !ring_sync2;
    ring_sync2 = ring_sync1;
    ring_sync1 = ring_rst_n;
    ring_expect_seq = -1;
    if (ring_in_valid) begin
      ring_expect_seq = ring_taken;
      ring_take_time[ring_taken] = $realtime;
      ring_taken++;
    end
    if (reset_edge) begin
      if (!ring_reset_prev) ring_reset_start = $realtime;
      shadow_control = ControlReset;
      shadow_frame_last = FrameLastReset;
      shadow_offsets = OffsetsReset;
      ring_seen = 1;
      ring_expect = 1;
      ring_expect_valid = 0;
    end else begin
      if (ring_reset_prev) begin
        ring_reset_end = $realtime;
        ring_first_free_seq = ring_in_valid ? ring_expect_seq : -1;
      end
      ring_expect = ring_seen;
      ring_expect_valid = ring_in_valid;
      ring_expected = ring_in_data;
      ring_expect_data = 1;
      if (ring_in_valid && ring_in_data[45:40] == NodeId && !ring_in_data[46]) begin
        logic [31:0] data;
        logic write;
        logic [31:0] value;
        data = ring_in_data[31:0];
        write = ring_in_data[47];
        case (ring_in_data[39:32])
          AddrId: value = IdValue;
          AddrControl: begin
            if (write) shadow_control = data & 32'h71;
            value = shadow_control;
          end
          AddrFrameLast: begin
            if (write) shadow_frame_last = data & 32'h1FF;
            value = shadow_frame_last;
          end
          AddrOffsets: begin
            if (write) shadow_offsets = data & 32'hFFFF;
            value = shadow_offsets;
          end
          AddrStatus, AddrFrameOffsets: begin
            value = '0;
            ring_expect_data = 0;
          end
          default: value = '0;
        endcase
        ring_expected = {write, 1'b1, NodeId, ring_in_data[39:32], value};
      end
    end
    ring_reset_prev = reset_edge;
  end

  // ring access
  task automatic ring_push(input logic [47:0] frame, output int seq);
    seq = ring_pushed;
    ring_pushed++;
    ring_queue.push_back(frame);
  endtask

  task automatic ring_wait(input int seq);
    while (ring_answered <= seq) @(posedge ring_clk);
  endtask

  task automatic ring_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                             output logic [31:0] value, output realtime taken);
    int seq;
    ring_push({write, 1'b0, NodeId, address, data}, seq);
    ring_wait(seq);
    if (!ring_answer_valid[seq]) fail($sformatf("ring frame to address %h dropped", address));
    value = ring_answer[seq][31:0];
    taken = ring_take_time[seq];
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] value);
    realtime taken;
    ring_access(1'b0, address, '0, value, taken);
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data, output realtime taken);
    logic [31:0] value;
    ring_access(1'b1, address, data, value, taken);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    ring_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
  endtask

  // run steps
  task automatic configure(input int number);
    realtime taken;
    ring_write(AddrFrameLast, config_frame_last[number], taken);
    ring_write(AddrControl, config_control[number], taken);
    ring_write(AddrOffsets, config_offsets[number], taken);
    note_config(number, taken, taken + ConfigReachCycles * period_ns);
  endtask

  task automatic change_register(input logic [7:0] address, input int number);
    realtime taken;
    logic [31:0] data = address == AddrControl ? config_control[number] :
                        address == AddrFrameLast ? config_frame_last[number] : config_offsets[number];
    ring_write(address, data, taken);
    note_config(number, taken, taken + ConfigReachCycles * period_ns);
    $display("configuration %0d written at %0.3f ns (egress beat %0d)", number, taken, check_beat);
  endtask

  task automatic start_segment(input int number);
    @(posedge clk);
    #(period_ns / 4.0);
    check_segment = number;
    check_beat = 0;
    check_frame = 0;
    check_frame_beat = 0;
    check_first_event = 0;
    live_count = 0;
    in_segment = number;
    in_base = segment_in_start[number];
    in_count = segment_in_beats[number];
    for (int t = 0; t < 4; t++) begin
      in_next[t] = 0;
      in_gap[t] = 0;
      in_idle_cycles[t] = 0;
      in_starved[t] = 0;
    end
    in_error_beat = -1;
    in_error_ports = '0;
    in_restart = 1;
  endtask

  task automatic release_ring_reset();
    repeat (4) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
  endtask

  task automatic release_core_reset();
    @(negedge clk);
    rst_n = 1'b1;
    wait (core_seen && !core_reset_prev);
  endtask

  task automatic wait_config_copy();
    while (config_wait) @(posedge clk);
  endtask

  task automatic power_up(input int number);
    release_ring_reset();
    configure(number);
    release_core_reset();
  endtask

  // core reset in mid-traffic: ingress and checker move to the next segment
  // once the reset has acted, and every port offers beat 0 from then on
  task automatic core_reset(input int low_cycles, input int next_segment);
    @(negedge clk);
    rst_n = 1'b0;
    stop_check = 0;
    repeat (3) @(posedge clk);
    start_segment(next_segment);
    repeat (low_cycles) @(negedge clk);
    rst_n = 1'b1;
    wait (!core_reset_prev);
    repeat (2) @(posedge clk);
    if (first_cycle_valid !== 4'b1111)
      fail($sformatf("bench: tvalid %b in the first cycle after the core reset", first_cycle_valid));
  endtask

  task automatic wait_beats(input int count, input int limit_cycles, input string what);
    int cycles = 0;
    while (check_beat < count) begin
      @(posedge clk);
      cycles++;
      if (cycles > limit_cycles)
        fail($sformatf("%s: %0d of %0d egress beats after %0d cycles", what, check_beat, count, cycles));
    end
  endtask

  task automatic wait_segment(input int limit_cycles);
    wait_beats(segment_out_beats[check_segment], limit_cycles,
               $sformatf("segment %0d", check_segment));
    $display("segment %0d: %0d egress beats checked", check_segment, check_beat);
  endtask

  task automatic check_frame_offsets(input string what);
    logic [31:0] value;
    if (live_count == 0) fail("bench: no frame in progress");
    ring_read(AddrFrameOffsets, value);
    if (value !== {16'h0, candidate_tuser[live[0]]})
      fail($sformatf("%s: FRAME_OFFSETS reads %h, the frame's tuser is %h", what, value,
                     candidate_tuser[live[0]]));
  endtask

  // Checks the specification's Search schedule: with every port valid and
  // m_axis_tready high, a frame lasts, first egress beat to first egress beat,
  // exactly its range bins' 512 cycles each plus the frame start and search of
  // the next frame (274 cycles with the search enabled, 8 without it).
  task automatic measure_frames(input string run, input int expected, input int least_frames, output int longest,
                                output string problem);
    int range_bins = check_beat / RangeBinBeats;
    int frame = 0;
    int measured = 0;
    longest = 0;
    problem = "";
    if (range_bins > MaxRangeBins)
      fail($sformatf("bench: %0d range bins, only %0d are timed", range_bins, MaxRangeBins));
    for (int k = 0; k < range_bins; k++) begin
      int next = k + 1;
      int cycles;
      if (!range_bin_starts_frame[k]) continue;
      while (next < range_bins && !range_bin_starts_frame[next]) next++;
      if (next < range_bins) begin
        cycles = int'(range_bin_cycle[next] - range_bin_cycle[k]) - RangeBinBeats * (next - k);
        $display("%s: frame %0d (%0d range bins) took %0d cycles beyond 512 a range bin", run, frame, next - k,
                 cycles);
        if (cycles > longest) longest = cycles;
        if (cycles != expected && problem == "")
          problem = $sformatf("%s: frame %0d took %0d cycles beyond its range bins, expected exactly %0d", run,
                              frame, cycles, expected);
        measured++;
      end
      frame++;
    end
    if (measured < least_frames)
      problem = $sformatf("%s: %0d frame boundaries crossed, at least %0d needed", run, measured, least_frames);
  endtask

  task automatic check_frame_lengths(input string run, input int expected, input int least_frames);
    int longest;
    string problem;
    measure_frames(run, expected, least_frames, longest, problem);
    if (problem != "") fail(problem);
  endtask

  // expected tuser of a frame, which must not depend on the configuration history
  task automatic frame_tuser(input int segment, input int frame, output logic [15:0] tuser);
    int found = 0;
    tuser = '0;
    for (int c = 0; c < candidate_count; c++) begin
      if (candidate_segment[c] != segment || candidate_frame[c] != frame) continue;
      if (found > 0 && candidate_tuser[c] !== tuser)
        fail($sformatf("bench: frame %0d has more than one expected tuser", frame));
      tuser = candidate_tuser[c];
      found++;
    end
    if (found == 0) fail($sformatf("bench: no expected data for frame %0d", frame));
  endtask

  // Checks the specification's Search schedule against the interface's
  // Configuration latency. FRAME_OFFSETS takes the found offsets at E + 274,
  // 8 or 9 cycles before the bench sees the frame's first egress beat, and the
  // ring's copy is at most 200 cycles old. Reads taken while the search runs
  // must show the previous frame's offsets, reads from 200 cycles after the
  // change the new ones. Two ring cycles of margin cover the edge at which the
  // answer takes its value.
  task automatic check_offsets_across_start(input int frame, input int first_seq, input int last_seq);
    logic [15:0] previous;
    logic [15:0] current;
    realtime first_beat = range_bin_time[frame];
    realtime search_end = first_beat - 9 * period_ns - 2 * RingPeriod;
    realtime settled = first_beat - 8 * period_ns + ConfigReachCycles * period_ns + 2 * RingPeriod;
    int previous_reads = 0;
    int current_reads = 0;
    realtime first_current = 0.0;
    bit current_seen = 0;
    frame_tuser(check_segment, frame - 1, previous);
    frame_tuser(check_segment, frame, current);
    if (previous == current) fail($sformatf("bench: frames %0d and %0d have the same offsets", frame - 1, frame));
    if (!range_bin_starts_frame[frame]) fail($sformatf("bench: range bin %0d does not start a frame", frame));
    for (int seq = first_seq; seq <= last_seq; seq++) begin
      logic [31:0] value = ring_answer[seq][31:0];
      realtime taken = ring_take_time[seq];
      realtime offset = taken - first_beat;
      if (!ring_answer_valid[seq]) fail("FRAME_OFFSETS read dropped");
      if (!current_seen && value === {16'h0, current}) begin
        current_seen = 1;
        first_current = offset;
      end
      if (taken < search_end) begin
        previous_reads++;
        if (value !== {16'h0, previous})
          fail($sformatf("frame %0d: FRAME_OFFSETS reads %h during the search (%0.0f ns from the first egress beat), expected the previous frame's %h",
                         frame, value, offset, previous));
      end else if (taken >= settled) begin
        current_reads++;
        if (value !== {16'h0, current})
          fail($sformatf("frame %0d: FRAME_OFFSETS reads %h after the change (%0.0f ns from the first egress beat), expected %h",
                         frame, value, offset, current));
      end else if (value !== {16'h0, previous} && value !== {16'h0, current}) begin
        fail($sformatf("frame %0d: FRAME_OFFSETS reads %h during its change from %h to %h", frame, value, previous,
                       current));
      end
    end
    if (previous_reads == 0 || current_reads == 0)
      fail($sformatf("bench: FRAME_OFFSETS reads around frame %0d: %0d before the change, %0d after it", frame,
                     previous_reads, current_reads));
    $display("frame %0d: FRAME_OFFSETS %h to %h, %0d reads before the change and %0d after it, first new read %0.0f ns after the first egress beat",
             frame, previous, current, previous_reads, current_reads, first_current);
  endtask

  task automatic pass();
    repeat (100) @(posedge clk);
    $display("BENCH PASS");
    $finish;
  endtask

  // runs
  task automatic run_workload();
    longint gaps = 0;
    int gap_count = 0;
    int rangebin_cycles;
    int search_cycles;
    string schedule_problem;
    int range_bins;
    longint span_cycles;
    realtime span_ns;
    power_up(0);
    start_segment(0);
    wait_segment(20000);
    range_bins = check_beat / RangeBinBeats;
    for (int k = 1; k < range_bins; k++) begin
      if (!range_bin_starts_frame[k]) begin
        gaps += range_bin_cycle[k] - range_bin_cycle[k - 1];
        gap_count++;
      end
    end
    if (gap_count == 0) fail("workload: no range bin gap to measure");
    rangebin_cycles = int'((gaps + gap_count - 1) / gap_count);

    // the bench's conversions between time and cycles hold only if clk runs at period_ns
    span_cycles = range_bin_cycle[range_bins - 1] - range_bin_cycle[0];
    span_ns = range_bin_time[range_bins - 1] - range_bin_time[0];
    $display("clk: %0d cycles in %0.3f ns, %0.6f ns each", span_cycles, span_ns, span_ns / span_cycles);
    if (span_ns - span_cycles * period_ns > 0.0005 || span_cycles * period_ns - span_ns > 0.0005)
      fail($sformatf("bench: clk ran %0d cycles in %0.3f ns, not at period_ns %0.3f", span_cycles, span_ns,
                     period_ns));

    // Frame lengths of the specification's Search schedule. search_cycles is
    // the longest frame's figure, and every frame must show exactly 274.
    measure_frames("workload", 274, 2, search_cycles, schedule_problem);
    $display("FIGURE rangebin_cycles %0d", rangebin_cycles);
    $display("FIGURE search_cycles %0d", search_cycles);
    if (rangebin_cycles > 512) fail($sformatf("rangebin_cycles %0d exceeds 512", rangebin_cycles));
    if (search_cycles > 512) fail($sformatf("search_cycles %0d exceeds 512", search_cycles));
    if (schedule_problem != "") fail(schedule_problem);
    expect_register(AddrStatus, 32'h0, "after the workload");
    pass();
  endtask

  task automatic run_backpressure();
    power_up(0);
    out_mode = 1;
    start_segment(0);
    wait_segment(40000);
    pass();
  endtask

  // Each port in turn is the slow one for a whole range bin, so that its buffer
  // runs empty while the other three are full.
  task automatic run_slow_port();
    power_up(0);
    in_slow_rotation = 1;
    start_segment(0);
    wait_segment(60000);
    $display("starved cycles by port: %0d %0d %0d %0d", in_starved[0], in_starved[1], in_starved[2],
             in_starved[3]);
    for (int t = 0; t < 4; t++)
      if (in_starved[t] < StarveMinCycles)
        fail($sformatf("bench: port %0d was starved for %0d cycles, fewer than %0d", t, in_starved[t],
                       StarveMinCycles));
    expect_register(AddrStatus, 32'h0, "after the slow ports");
    pass();
  endtask

  task automatic run_core_reset();
    int low;
    int high;
    power_up(0);
    in_valid_percent = '{40, 70, 100, 90};
    start_segment(0);
    wait_beats(300, 20000, "before the core reset");

    // reset while the ports have offered different numbers of beats
    for (int cycles = 0; cycles <= 1000; cycles++) begin
      @(negedge clk);
      low = in_next[0];
      high = in_next[0];
      for (int t = 1; t < 4; t++) begin
        if (in_next[t] < low) low = in_next[t];
        if (in_next[t] > high) high = in_next[t];
      end
      if (high - low >= 3) break;
    end
    if (high - low < 3) fail("bench: the ports never reached different fill levels");
    // A beat waits on the egress when the reset pin falls, so the AXI hold
    // rule shows whether the core takes the reset on the edge that the
    // synchronizer gives.
    out_stall = 1000;
    while (m_tvalid !== 1'b1) @(posedge clk);
    repeat (2) @(posedge clk);
    $display("core reset at ingress beats %0d %0d %0d %0d, tready %b", in_next[0], in_next[1], in_next[2],
             in_next[3], s_tready);
    in_valid_percent = '{100, 100, 100, 100};
    core_reset(12, 1);
    out_stall = 0;
    repeat (250) @(posedge clk);
    expect_register(AddrFrameOffsets, 32'h0, "after the core reset");
    expect_register(AddrStatus, 32'h0, "after the core reset");
    expect_register(AddrControl, config_control[0], "ring register kept");
    expect_register(AddrFrameLast, config_frame_last[0], "ring register kept");
    expect_register(AddrOffsets, config_offsets[0], "ring register kept");
    wait_config_copy();
    $display("tready rose %0d cycles after the core reset", config_wait_edges);
    wait_segment(20000);
    pass();
  endtask

  task automatic run_tlast();
    power_up(0);
    for (int segment = 0; segment < 4; segment++) begin
      int cycles = 0;
      int drained;
      int drain_limit = DrainBeats;
      logic [31:0] status;
      if (segment == 0) start_segment(0);
      else core_reset(8, segment);
      while (in_error_beat < 0) begin
        @(posedge clk);
        if (++cycles > 20000) fail($sformatf("segment %0d: the tlast error was never offered", segment));
      end
      stop_from = in_error_time + 64 * period_ns;
      stop_check = 1;
      repeat (64) @(posedge clk);
      cycles = 0;
      while (in_next[0] < in_count || in_next[1] < in_count || in_next[2] < in_count || in_next[3] < in_count) begin
        @(posedge clk);
        if (++cycles > 5000) fail("error stop: the ports did not take every beat");
      end
      repeat (300) @(posedge clk);
      void'($value$plusargs("drain_beats=%d", drain_limit));
      drained = out_beats_total - in_error_out_beats;
      $display("segment %0d: tlast error on beat %0d of ports %b; %0d egress beats after its transfer on every port",
               segment, in_error_beat, in_error_ports, drained);
      if (drained > drain_limit)
        fail($sformatf("%0d egress beats after the tlast error's transfer, limit %0d", drained, drain_limit));
      ring_read(AddrStatus, status);
      if (status !== {28'h0, in_error_ports})
        fail($sformatf("STATUS %h after the tlast error on ports %b", status, in_error_ports));
    end
    core_reset(8, 4);
    repeat (250) @(posedge clk);
    expect_register(AddrStatus, 32'h0, "after the core reset");
    wait_segment(20000);
    pass();
  endtask

  task automatic run_ring_reset();
    int burst [24];
    int beats_before;
    realtime taken;
    power_up(0);
    start_segment(0);
    wait_beats(40, 20000, "before the ring reset");
    beats_before = check_beat;

    // frames on every edge across the reset; those near its end read FRAME_OFFSETS
    for (int i = 0; i < 24; i++) begin
      logic [47:0] frame;
      case (i)
        0: frame = {1'b0, 1'b0, NodeId, AddrControl, 32'h0};
        1: frame = {1'b1, 1'b0, 6'd2, AddrControl, 32'($urandom)};
        2: frame = {1'b1, 1'b1, NodeId, AddrOffsets, 32'($urandom)};
        3: frame = {1'b0, 1'b0, NodeId, AddrStatus, 32'h0};
        default: frame = {1'b0, 1'b0, NodeId, AddrFrameOffsets, 32'h0};
      endcase
      ring_push(frame, burst[i]);
    end
    repeat (2) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (6) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_wait(burst[23]);
    if (ring_first_free_seq < 0) fail("bench: no ring frame in the first cycle after the ring reset");
    if (ring_answer[ring_first_free_seq] !== {2'b01, NodeId, AddrFrameOffsets, 32'h0})
      fail($sformatf("first frame after the ring reset answered %h, expected FRAME_OFFSETS 0",
                     ring_answer[ring_first_free_seq]));
    note_config(1, ring_reset_start, ring_reset_end + ConfigReachCycles * period_ns);
    expect_register(AddrControl, ControlReset, "after the ring reset");
    expect_register(AddrFrameLast, FrameLastReset, "after the ring reset");
    expect_register(AddrOffsets, OffsetsReset, "after the ring reset");
    ring_write(AddrFrameLast, config_frame_last[0], taken);
    ring_write(AddrControl, config_control[0], taken);
    ring_write(AddrOffsets, config_offsets[0], taken);
    note_config(0, taken, taken + ConfigReachCycles * period_ns);
    $display("ring reset from %0.3f to %0.3f ns; configuration rewritten at %0.3f ns (egress beat %0d)",
             ring_reset_start, ring_reset_end, taken, check_beat);
    if (check_beat < beats_before + 50) fail("the core stopped during the ring reset");
    wait_beats(700, 20000, "after the ring reset");
    check_frame_offsets("after the ring reset");
    wait_segment(20000);
    expect_register(AddrStatus, 32'h0, "after the run");
    pass();
  endtask

  task automatic run_lags();
    power_up(0);
    start_segment(0);
    wait_beats(1, 20000, "first frame");
    change_register(AddrOffsets, 1);
    wait_beats(500, 20000, "first frame");
    check_frame_offsets("frame 0");
    wait_beats(1024 + 300, 20000, "second frame");
    check_frame_offsets("frame 1");
    wait_segment(20000);

    // frame lengths of the specification's Search schedule
    check_frame_lengths("lags", 274, 1);
    pass();
  endtask

  task automatic run_config();
    power_up(0);
    out_mode = 2;
    start_segment(0);
    wait_beats(100, 20000, "frame 0");
    change_register(AddrControl, 1);
    wait_beats(1024 + 964, 20000, "frame 1");
    change_register(AddrOffsets, 2);
    wait_segment(20000);
    for (int f = 0; f < check_frame; f++)
      $display("frame %0d used configuration %0d", f, frame_used_config[f]);
    pass();
  endtask

  // One range bin per frame, each with a close search decision. Back-to-back
  // FRAME_OFFSETS reads span each frame start, from the previous frame's last
  // beats to well past the 200-cycle copy latency.
  task automatic run_search();
    int frames = segment_out_beats[0] / RangeBinBeats;
    power_up(0);
    start_segment(0);
    for (int f = 0; f < frames; f++) begin
      int first_seq;
      int last_seq;
      if (f > 0) begin
        wait_beats(RangeBinBeats * f - 16, 20000, $sformatf("frame %0d", f - 1));
        ring_push({1'b0, 1'b0, NodeId, AddrFrameOffsets, 32'h0}, first_seq);
        for (int i = 1; i < StartReads; i++) ring_push({1'b0, 1'b0, NodeId, AddrFrameOffsets, 32'h0}, last_seq);
        ring_wait(last_seq);
        check_offsets_across_start(f, first_seq, last_seq);
      end
      wait_beats(RangeBinBeats * f + 300, 20000, $sformatf("frame %0d", f));
      check_frame_offsets($sformatf("frame %0d", f));
    end
    wait_segment(20000);

    // frame lengths of the specification's Search schedule
    check_frame_lengths("search", 274, frames - 1);
    pass();
  endtask

  task automatic run_scale();
    power_up(0);
    start_segment(0);
    for (int f = 0; f < 7; f++) begin
      wait_beats(RangeBinBeats * f + 1, 20000, $sformatf("frame %0d", f));
      change_register(AddrControl, f + 1);
    end
    wait_segment(20000);

    // frame lengths of the specification's Search schedule
    check_frame_lengths("scale", 274, 7);
    pass();
  endtask

  task automatic run_ring();
    int seq;
    int burst [32];
    logic [31:0] value;
    logic [31:0] patterns [4];
    realtime taken;
    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
    release_ring_reset();

    // reset values
    expect_register(AddrId, IdValue, "reset value");
    expect_register(AddrControl, ControlReset, "reset value");
    expect_register(AddrFrameLast, FrameLastReset, "reset value");
    expect_register(AddrOffsets, OffsetsReset, "reset value");
    expect_register(AddrStatus, 32'h0, "reset value");
    expect_register(AddrFrameOffsets, 32'h0, "reset value");

    // unused addresses read 0 and ignore writes
    for (int a = 6; a < 256; a += 37) begin
      ring_access(1'b1, 8'(a), 32'hFFFF_FFFF, value, taken);
      if (value !== 32'h0) fail($sformatf("write to unused address %h answered %h", a, value));
      expect_register(8'(a), 32'h0, "unused address");
    end
    ring_access(1'b1, 8'hFF, 32'hFFFF_FFFF, value, taken);
    expect_register(8'hFF, 32'h0, "unused address");

    // each writable address with one of bits 3 to 7 set is unused, and a
    // write there of the register's inverted reset value changes nothing
    for (int a = 1; a <= 3; a++) begin
      logic [31:0] inverted = a == 1 ? ~ControlReset : a == 2 ? ~FrameLastReset : ~OffsetsReset;
      for (int b = 3; b < 8; b++) begin
        ring_access(1'b1, 8'(a | (1 << b)), inverted, value, taken);
        if (value !== 32'h0) fail($sformatf("write to unused address %h answered %h", a | (1 << b), value));
      end
    end
    expect_register(AddrControl, ControlReset, "after writes to unused addresses");
    expect_register(AddrFrameLast, FrameLastReset, "after writes to unused addresses");
    expect_register(AddrOffsets, OffsetsReset, "after writes to unused addresses");

    // read-only registers ignore writes
    ring_access(1'b1, AddrId, 32'h1234_5678, value, taken);
    if (value !== IdValue) fail($sformatf("write to ID answered %h", value));
    ring_access(1'b1, AddrStatus, 32'hFFFF_FFFF, value, taken);
    if (value !== 32'h0) fail($sformatf("write to STATUS answered %h", value));
    ring_access(1'b1, AddrFrameOffsets, 32'hFFFF_FFFF, value, taken);
    if (value !== 32'h0) fail($sformatf("write to FRAME_OFFSETS answered %h", value));
    expect_register(AddrId, IdValue, "after a write");

    // writable fields, each write followed at once by a read
    for (int a = 1; a <= 3; a++) begin
      for (int p = 0; p < 4; p++) begin
        ring_push({1'b1, 1'b0, NodeId, 8'(a), patterns[p]}, seq);
        ring_push({1'b0, 1'b0, NodeId, 8'(a), 32'h0}, seq);
        ring_wait(seq);
      end
    end

    // frames for other nodes and responses pass unchanged
    ring_push({1'b1, 1'b0, 6'd0, AddrControl, 32'h0000_0070}, seq);
    ring_push({1'b1, 1'b0, 6'd2, AddrFrameLast, 32'h0000_0000}, seq);
    ring_push({1'b0, 1'b0, 6'd63, AddrId, 32'hDEAD_BEEF}, seq);
    ring_push({1'b1, 1'b1, NodeId, AddrOffsets, 32'h0000_1234}, seq);
    ring_push({1'b0, 1'b1, NodeId, AddrControl, 32'hCAFE_F00D}, seq);
    ring_wait(seq);
    expect_register(AddrControl, 32'h0000_0050, "after foreign frames");
    expect_register(AddrFrameLast, 32'h0000_005A, "after foreign frames");
    expect_register(AddrOffsets, 32'h0000_5A5A, "after foreign frames");

    // a long back-to-back burst
    for (int i = 0; i < 32; i++) begin
      logic [47:0] frame = {1'($urandom), 1'($urandom_range(3) == 0), 6'($urandom_range(3)),
                            8'($urandom_range(7)), 32'($urandom)};
      ring_push(frame, burst[i]);
    end
    ring_wait(burst[31]);

    // configuration, then one frame of traffic
    configure(0);
    release_core_reset();
    wait_config_copy();
    expect_register(AddrStatus, 32'h0, "core idle");
    expect_register(AddrFrameOffsets, 32'h0, "core idle");
    start_segment(0);
    wait_beats(600, 20000, "frame 0");
    check_frame_offsets("frame 0");
    wait_segment(20000);
    expect_register(AddrStatus, 32'h0, "after the frame");
    pass();
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) fail("no +test=NAME given");
    load_case();
    $display("run %s: %0d frame candidates, %0d tlast overrides, clk period %0.3f ns", test_name,
             candidate_count, override_count, period_ns);
    case (test_name)
      "workload": run_workload();
      "backpressure": run_backpressure();
      "slow_port": run_slow_port();
      "core_reset": run_core_reset();
      "tlast": run_tlast();
      "ring_reset": run_ring_reset();
      "lags": run_lags();
      "config": run_config();
      "scale": run_scale();
      "search": run_search();
      "ring": run_ring();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  end

endmodule
