// Alignment search. Each valid input carries the unscaled Hadamard rows of one
// read, tagged with its offset, transceiver and local RX. We take the four rows
// of that transceiver's own TX, add up I^2 + Q^2 over them and over its four
// RX, and keep per transceiver the offset with the largest energy. The tags
// travel with the data, so valid inputs may come with gaps.
// Latency: done is high four cycles after the cycle of the last valid input.
module mdec_search (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic         valid,
  input  logic [639:0] rows_in,
  input  logic [1:0]   xcvr,
  input  logic [1:0]   rx,
  input  logic [3:0]   offset,
  output logic         done,
  output logic [11:0]  found
);

  // code rows of TX 4t to 4t + 3
  localparam int CODE_ROW [16] = '{0, 5, 9, 14, 1, 6, 11, 12, 2, 4, 8, 15, 3, 7, 10, 13};

  logic [39:0] own [4];
  logic        own_valid;
  logic [1:0]  own_xcvr;
  logic [1:0]  own_rx;
  logic [3:0]  own_offset;

  logic [39:0] power [4];
  logic        power_valid;
  logic [1:0]  power_xcvr;
  logic [1:0]  power_rx;
  logic [3:0]  power_offset;

  logic [43:0] energy;
  logic        energy_valid;
  logic [1:0]  energy_xcvr;
  logic [3:0]  energy_offset;

  logic [43:0] best [4];
  logic [43:0] best_now;
  logic        take;

  // own rows of the transceiver
  for (genvar m = 0; m < 4; m++) begin : g_own
    always_ff @(posedge clk) begin
      case (xcvr)
        2'd0: own[m] <= rows_in[40*CODE_ROW[m] +: 40];
        2'd1: own[m] <= rows_in[40*CODE_ROW[4+m] +: 40];
        2'd2: own[m] <= rows_in[40*CODE_ROW[8+m] +: 40];
        default: own[m] <= rows_in[40*CODE_ROW[12+m] +: 40];
      endcase
    end
  end

  // I^2 + Q^2 per TX
  for (genvar m = 0; m < 4; m++) begin : g_power
    logic [39:0] square_sum;

    mdec_square_sum u_square_sum (
      .in_i (own[m][19:0]),
      .in_q (own[m][39:20]),
      .sum  (square_sum)
    );

    always_ff @(posedge clk) begin
      power[m] <= square_sum;
    end
  end

  // energy over the four RX
  always_ff @(posedge clk) begin
    if (power_valid) begin
      energy <= (power_rx == 2'd0 ? 44'd0 : energy) + 44'(power[0]) + 44'(power[1]) + 44'(power[2]) + 44'(power[3]);
    end
  end

  // best offset, the first offset always taken
  assign best_now = best[energy_xcvr];
  assign take = energy_valid & (energy_offset == 4'd0 | energy > best_now);

  for (genvar t = 0; t < 4; t++) begin : g_best
    always_ff @(posedge clk) begin
      if (take && energy_xcvr == t) begin
        best[t] <= energy;
        found[3*t +: 3] <= energy_offset[2:0];
      end
    end
  end

  // tags
  always_ff @(posedge clk) begin
    own_xcvr <= xcvr;
    own_rx <= rx;
    own_offset <= offset;
    power_xcvr <= own_xcvr;
    power_rx <= own_rx;
    power_offset <= own_offset;
    energy_xcvr <= power_xcvr;
    energy_offset <= power_offset;
  end

  // energy_valid marks a finished sum, after RX 3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_valid <= 1'b0;
      power_valid <= 1'b0;
      energy_valid <= 1'b0;
    end else begin
      own_valid <= valid;
      power_valid <= own_valid;
      energy_valid <= power_valid & power_rx == 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      done <= 1'b0;
    end else if (energy_valid && energy_xcvr == 2'd3 && energy_offset == 4'd15) begin
      done <= 1'b1;
    end
  end

endmodule
