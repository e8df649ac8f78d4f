// I^2 + Q^2 of one signed 20-bit sample, exact in 40 bits. We lay out the
// partial products of both squares ourselves, each cross product once at
// twice its weight, and reduce them with rows of full adders written as gates
// until two rows are left for one adder. Synthesis keeps a tree written this
// way, so the netlist can be matched with the RTL node by node.
module mdec_square_sum (
  input  logic [19:0] in_i,
  input  logic [19:0] in_q,
  output logic [39:0] sum
);

  // Partial products of x^2 in column k, for x = -2^19 x[19] + x[18:0]:
  // x[i] & x[j] for i < j <= 18 and i + j + 1 = k, then ~(x[k-20] & x[19])
  // for the negative products, then x[k/2] in even columns. Each negative
  // product -p 2^k is written as ~p 2^k - 2^k. Those constants come to
  // 2^39 + 2^20 per square, so 2^21 for both, modulo 2^40.
  function automatic int cross_first(int column);
    return column > 19 ? column - 19 : 0;
  endfunction

  function automatic int cross_count(int column);
    int count = 0;
    for (int low = cross_first(column); 2 * low + 2 <= column; low++) count++;
    return count;
  endfunction

  function automatic int negative_count(int column);
    return column >= 20 && column <= 38 ? 1 : 0;
  endfunction

  function automatic int height(int column);
    return cross_count(column) + negative_count(column) + (column % 2 == 0 && column <= 38 ? 1 : 0);
  endfunction

  // both squares and the constant
  function automatic int column_bits(int column);
    return 2 * height(column) + (column == 21 ? 1 : 0);
  endfunction

  // rows left after each level of carry-save adders
  function automatic int rows_after(int level);
    int rows = 0;
    for (int column = 0; column < 40; column++) begin
      if (column_bits(column) > rows) rows = column_bits(column);
    end
    for (int done = 0; done < level; done++) begin
      rows = rows - rows / 3;
    end
    return rows;
  endfunction

  function automatic int levels();
    int level = 0;
    while (rows_after(level) > 2) level++;
    return level;
  endfunction

  localparam int LEVELS = levels();
  localparam int ROWS = rows_after(0);

  logic [19:0] value [2];
  logic [39:0] partial [ROWS];

  assign value[0] = in_i;
  assign value[1] = in_q;

  // partial products, both squares in each column, then the constant
  for (genvar k = 0; k < 40; k++) begin : g_column
    for (genvar place = 0; place < ROWS; place++) begin : g_place
      localparam int SQUARE = place < height(k) ? 0 : 1;
      localparam int ITEM = place - SQUARE * height(k);
      localparam int LOW = cross_first(k) + ITEM;

      if (place >= 2 * height(k)) begin : g_spare
        assign partial[place][k] = k == 21 && place == 2 * height(k);
      end else if (ITEM < cross_count(k)) begin : g_cross
        assign partial[place][k] = value[SQUARE][LOW] & value[SQUARE][k-1-LOW];
      end else if (ITEM == cross_count(k) && negative_count(k) == 1) begin : g_negative
        assign partial[place][k] = ~(value[SQUARE][k-20] & value[SQUARE][19]);
      end else begin : g_diagonal
        assign partial[place][k] = value[SQUARE][k/2];
      end
    end
  end

  // carry-save levels: three rows in, a sum and a carry row out
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int IN = rows_after(level);

    logic [39:0] in [IN];
    logic [39:0] out [IN-IN/3];

    if (level == 0) begin : g_first
      assign in = partial;
    end else begin : g_next
      assign in = g_level[level-1].out;
    end

    for (genvar t = 0; t < IN / 3; t++) begin : g_adder
      logic [39:0] x, y, z;

      assign x = in[3*t];
      assign y = in[3*t+1];
      assign z = in[3*t+2];
      assign out[2*t] = x ^ y ^ z;
      assign out[2*t+1] = {(x[38:0] & y[38:0]) | (x[38:0] & z[38:0]) | (y[38:0] & z[38:0]), 1'b0};
    end

    for (genvar row = 3 * (IN / 3); row < IN; row++) begin : g_pass
      assign out[row-IN/3] = in[row];
    end
  end

  assign sum = g_level[LEVELS-1].out[0] + g_level[LEVELS-1].out[1];

endmodule
