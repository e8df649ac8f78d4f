`timescale 1ns/1ps

// Search clock gate against the offset search's schedule in mimo_dec_tb's runs

package search_gate_census;
  int gates = 0;
endpackage

// Bound into every instance of the gate's cell. The one whose path names
// the search's gate checks, so the same check serves the RTL and any
// netlist that keeps the gate's instance name.
module search_gate_check (
  input logic search_clk
);

  localparam string GateName = "u_gate_search.u_icg";
  localparam int RangeBinBeats = 512;

  // The search's clock runs from the edge after the frame start to the edge
  // at which the offsets found become the frame's, E + 9 to E + 274 of the
  // Search schedule, and beat 0 of range bin 0 is taken at E + 283 at the
  // earliest. A stalled egress only lengthens both.
  localparam int SearchEdges = 266;
  localparam int StopEdges = 9;

  // The search may start once beat 511 is in the egress skid entry, while
  // beat 510 waits on the port, so a range bin counts as decoding from the
  // edge that takes its beat 0 until the edge that takes its beat 509.
  localparam int LastBusyBeat = 509;

  bit active = 0;
  string path;

  function automatic bit names_gate(input string text);
    for (int i = 0; i + GateName.len() <= text.len(); i++)
      if (text.substr(i, i + GateName.len() - 1) == GateName) return 1;
    return 0;
  endfunction

  initial begin
    path = $sformatf("%m");
    active = names_gate(path);
    if (active) begin
      search_gate_census::gates++;
      $display("search gate: checking the clock of %s", path);
    end
  end

  int search_edges = 0;

  always @(posedge search_clk) if (active) search_edges++;

  bit decoding = 0;
  longint edge_count = 0;
  int gap_edges = 0;
  longint gap_first = -1;
  longint gap_last = -1;

  function automatic int frame_search();
    int on = 0;
    int off = 0;
    for (int i = 0; i < mimo_dec_tb.live_count; i++) begin
      if (mimo_dec_tb.config_control[mimo_dec_tb.candidate_config[mimo_dec_tb.live[i]]][0]) on++;
      else off++;
    end
    if (on == 0 && off == 0) return -1;
    if (off == 0) return 1;
    if (on == 0) return 0;
    return 2;
  endfunction

  task automatic judge_gap();
    bit frame_start = mimo_dec_tb.check_frame_beat == 1;
    int expected = frame_start ? frame_search() : 0;
    longint taken = edge_count;
    string where = $sformatf("segment %0d beat %0d", mimo_dec_tb.check_segment, mimo_dec_tb.check_beat - 1);

    if (expected == -1) mimo_dec_tb.fail($sformatf("search gate: %s starts a frame with no configuration", where));
    if (expected == 2)
      mimo_dec_tb.fail($sformatf("search gate: %s: the frame's configurations differ in search_enable", where));

    if (expected == 0) begin
      if (gap_edges != 0)
        mimo_dec_tb.fail($sformatf("search gate: %0d search clock edges before %s, where no search is due (%s)",
                                   gap_edges, where, frame_start ? "search disabled" : "not a frame start"));
      if (frame_start) $display("search gate: frame start at %s with the search disabled, search clock stopped", where);
    end else begin
      if (gap_edges < SearchEdges)
        mimo_dec_tb.fail($sformatf("search gate: %0d search clock edges before %s, at least %0d due", gap_edges,
                                   where, SearchEdges));
      if (gap_last - gap_first + 1 != gap_edges)
        mimo_dec_tb.fail($sformatf("search gate: the search clock paused within the search before %s (%0d edges over %0d cycles)",
                                   where, gap_edges, gap_last - gap_first + 1));
      if (taken - gap_last < StopEdges)
        mimo_dec_tb.fail($sformatf("search gate: the search clock last ran %0d edges before %s was taken, at least %0d due",
                                   taken - gap_last, where, StopEdges));
      $display("search gate: frame start at %s, search clock ran %0d edges, stopped %0d edges before beat 0",
               where, gap_edges, taken - gap_last);
    end
  endtask

  // Each edge is judged at the falling edge that follows it, by the state
  // of the range bin before that edge.
  always @(negedge mimo_dec_tb.clk) begin
    int edges;
    int position;
    bit now_decoding;
    if (active) begin
      edges = search_edges;
      position = mimo_dec_tb.check_beat % RangeBinBeats;
      now_decoding = mimo_dec_tb.check_segment >= 0 && position >= 1 && position <= LastBusyBeat;
      search_edges = 0;
      edge_count++;

      // the clock runs in reset, for the search's synchronous reset
      if (!mimo_dec_tb.core_seen || mimo_dec_tb.core_reset_prev) begin
        decoding = 0;
        gap_edges = 0;
        gap_first = -1;
        gap_last = -1;
      end else begin
        if (edges != 0 && decoding)
          mimo_dec_tb.fail($sformatf("search gate: search clock edge while segment %0d decodes beat %0d of a range bin",
                                     mimo_dec_tb.check_segment, position));
        if (edges != 0 && !decoding) begin
          if (gap_first < 0) gap_first = edge_count;
          gap_last = edge_count;
          gap_edges++;
        end
        if (now_decoding && !decoding) begin
          judge_gap();
          gap_edges = 0;
          gap_first = -1;
          gap_last = -1;
        end
        decoding = now_decoding;
      end
    end
  end

endmodule

// exactly one gate checked, seen before the core's reset ends
module search_gate_count;

  initial begin
    wait (mimo_dec_tb.core_seen);
    if (search_gate_census::gates != 1)
      mimo_dec_tb.fail($sformatf("search gate: %0d instances named u_gate_search.u_icg checked, expected exactly one",
                                 search_gate_census::gates));
  end

endmodule

bind mimo_dec_tb search_gate_count u_search_gate_count ();
