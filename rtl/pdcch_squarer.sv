// Squares of a 14-bit signed value over two register stages, I and Q summed
module pdcch_squarer (
  input  logic        clk,
  input  logic        load_parts,
  input  logic        load_square,
  input  logic        accumulate,
  input  logic [13:0] value,
  output logic [27:0] energy
);

  // The square is taken of the one's complement magnitude m, and a negative
  // value adds 2m + 1, which avoids an incrementer in front of the rows.
  // Row i of m^2 is m_i * (2^2i + (m >> (i + 1)) * 2^(2i + 2)), and the rows
  // are summed in two groups in the first stage.
  logic [12:0] magnitude;
  logic [26:0] low_rows;
  logic [26:0] high_rows;
  logic [26:0] low_rows_q;
  logic [26:0] high_rows_q;

  assign magnitude = value[13] ? ~value[12:0] : value[12:0];

  always_comb begin
    low_rows = '0;
    high_rows = value[13] ? 27'({magnitude, 1'b1}) : 27'd0;
    for (int i = 0; i < 13; i++) begin
      logic [26:0] row;
      row = magnitude[i] ? 27'({magnitude >> (i + 1), 2'b01}) << (2 * i) : 27'd0;
      if (i < 7) begin
        low_rows = low_rows + row;
      end else begin
        high_rows = high_rows + row;
      end
    end
  end

  // row groups
  always_ff @(posedge clk) begin
    if (load_parts) begin
      low_rows_q <= low_rows;
      high_rows_q <= high_rows;
    end
  end

  // square, added to the one held when accumulating
  always_ff @(posedge clk) begin
    if (load_square) begin
      energy <= 28'(low_rows_q) + 28'(high_rows_q) + (accumulate ? energy : 28'd0);
    end
  end

endmodule
