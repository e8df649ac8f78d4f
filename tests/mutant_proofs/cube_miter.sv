// Cube buffer against its mutant, both read by one sequencer. Each macro
// returns its bit of macro_bits in both copies when both read it at one edge,
// and holds its word otherwise, so a read that only the mutant makes leaves
// that macro's word different until both read it again.
module cube_miter (
  input logic        rst_n,
  input logic        cfg_search_enable,
  input logic [2:0]  cfg_shift,
  input logic [8:0]  cfg_frame_last,
  input logic [15:0] cfg_offsets,
  input logic [1:0]  half_full,
  input logic        error_stop,
  input logic        search_done,
  input logic [11:0] search_found,
  input logic        ready_out,
  input logic [1:0]  write_half,
  input logic [7:0]  write_address_west,
  input logic [7:0]  write_address_east,
  input logic [7:0]  macro_bits
);

  // Core clock
  logic clk = 1'b0;

  always @($global_clock) clk <= !clk;

  // Reset start
  logic [1:0] edges = 2'd0;
  logic       core_rst_n;

  always @(posedge clk) if (edges != 2'd3) edges <= edges + 2'd1;

  assign core_rst_n = edges == 2'd3 && rst_n;

  // Sequencer and decoder clock
  logic       release_valid;
  logic       release_half;
  logic       read_valid;
  logic       read_half;
  logic       read_group;
  logic [7:0] read_address;
  logic       select_half;
  logic       select_group;
  logic       decoder_enable;
  logic       decoder_clk;

  mdec_sequencer u_sequencer (
    .clk                 (clk),
    .decoder_clk         (decoder_clk),
    .rst_n               (core_rst_n),
    .cfg_search_enable   (cfg_search_enable),
    .cfg_shift           (cfg_shift),
    .cfg_frame_last      (cfg_frame_last),
    .cfg_offsets         (cfg_offsets),
    .half_full           (half_full),
    .error_stop          (error_stop),
    .release_valid       (release_valid),
    .release_half        (release_half),
    .read_valid          (read_valid),
    .read_half           (read_half),
    .read_group          (read_group),
    .read_address        (read_address),
    .select_half         (select_half),
    .select_group        (select_group),
    .decoder_enable      (decoder_enable),
    .rotate_amount       (),
    .shift               (),
    .search_clock_enable (),
    .search_start        (),
    .search_valid        (),
    .search_xcvr         (),
    .search_rx           (),
    .search_offset       (),
    .search_done         (search_done),
    .search_found        (search_found),
    .ready_out           (ready_out),
    .egress_valid        (),
    .egress_last         (),
    .frame_offsets       ()
  );

  mdec_clock_gate u_gate_decoder (
    .clk         (clk),
    .enable      (decoder_enable),
    .test_enable (1'b0),
    .gclk        (decoder_clk)
  );

  // Design and mutant
  logic [511:0] read_lanes [2];

  mdec_cube u_design (
    .clk                (clk),
    .decoder_clk        (decoder_clk),
    .test_enable        (1'b0),
    .write_half         (write_half),
    .write_address_west (write_address_west),
    .write_address_east (write_address_east),
    .write_a_west       ('0),
    .write_a_east       ('0),
    .write_b_west       ('0),
    .write_b_east       ('0),
    .read_valid         (read_valid),
    .read_half          (read_half),
    .read_group         (read_group),
    .read_address       (read_address),
    .select_half        (select_half),
    .select_group       (select_group),
    .read_lanes         (read_lanes[0])
  );

  mdec_cube_mutant u_mutant (
    .clk                (clk),
    .decoder_clk        (decoder_clk),
    .test_enable        (1'b0),
    .write_half         (write_half),
    .write_address_west (write_address_west),
    .write_address_east (write_address_east),
    .write_a_west       ('0),
    .write_a_east       ('0),
    .write_b_west       ('0),
    .write_b_east       ('0),
    .read_valid         (read_valid),
    .read_half          (read_half),
    .read_group         (read_group),
    .read_address       (read_address),
    .select_half        (select_half),
    .select_group       (select_group),
    .read_lanes         (read_lanes[1])
  );

  // Read lanes agree when they carry a read
  // The sequencer tags each word with the valid of its read, and only tagged
  // words reach the search and the egress, so the words taken while no read
  // is in the read stage are not compared. These two flops follow the
  // sequencer's read stage and its first side-band valid.
  logic read_stage = 1'b0;
  logic lanes_valid = 1'b0;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      read_stage <= 1'b0;
      lanes_valid <= 1'b0;
    end else if (ready_out) begin
      read_stage <= read_valid;
      lanes_valid <= read_stage;
    end
  end

  always @($global_clock) if (lanes_valid) assert (read_lanes[0] == read_lanes[1]);

endmodule
