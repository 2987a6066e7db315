// REG index and bank map. From the symbol and PRB of an issued REG this finds
// its index n in the CORESET, its bundle b and place i in the bundle, the
// interleaver coordinate b' and from that the bank and word it is stored in.
// Division by the bundle size uses n div 3 = (683 n) >> 11, exact below 2048,
// and the interleaver row for L = 2 is found by comparing b' with C to 5C.
module pdcch_fe_index
  import pdcch_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         in_valid,
  input  logic [1:0]                   in_coreset,
  input  logic [3:0]                   in_symbol,
  input  logic [8:0]                   in_prb,

  input  logic [NUM_CORESETS-1:0][3:0] first_symbol,
  input  logic [NUM_CORESETS-1:0][1:0] duration,
  input  logic [NUM_CORESETS-1:0]      interleaved,
  input  logic [NUM_CORESETS-1:0][1:0] bundle,
  input  logic [NUM_CORESETS-1:0][1:0] rows,
  input  logic [NUM_CORESETS-1:0][8:0] rb_start,
  input  logic [NUM_CORESETS-1:0][8:0] bundles,
  input  logic [NUM_CORESETS-1:0][8:0] columns,
  input  logic [NUM_CORESETS-1:0][8:0] shift,
  input  logic [NUM_CORESETS-1:0][7:0] base,

  output logic                         out_valid,
  output logic [1:0]                   out_coreset,
  output logic [1:0]                   out_bank,
  output logic [7:0]                   out_word
);

  localparam logic [1:0] SIZE_2 = 2'd0;
  localparam logic [1:0] SIZE_3 = 2'd1;
  localparam logic [1:0] SIZE_6 = 2'd2;

  logic [7:1]  valid;
  logic [1:0]  coreset [1:7];

  logic [8:0]  prb_offset;
  logic [1:0]  symbol_offset;
  logic [1:0]  symbols;
  logic [10:0] index_2;
  logic [10:0] index_3;
  logic [10:0] index_4;
  logic [20:0] third_high;
  logic [14:0] third_low;
  logic [9:0]  third;

  logic [1:0]  size_4;
  logic [1:0]  size_5;
  logic [1:0]  size_6;
  logic [1:0]  size_7;
  logic [1:0]  remainder_4;
  logic [9:0]  bundle_5;
  logic [2:0]  place_5;
  logic [2:0]  place_6;
  logic        place_7;

  logic [10:0] shifted;
  logic [9:0]  wrapped;
  logic [9:0]  coordinate_6;
  logic [7:0]  pair_7;
  logic [10:0] columns_3x;
  logic [11:0] columns_5x;
  logic [11:0] column_step;
  logic [5:1]  past_row;
  logic        row_odd;
  logic        parity_7;
  logic [9:0]  position_7;

  // Stage valids and CORESET
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid     <= '0;
      out_valid <= 1'b0;
    end else begin
      valid     <= {valid[6:1], in_valid};
      out_valid <= valid[7];
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      coreset[1] <= in_coreset;
    end
  end

  for (genvar s = 2; s <= 7; s++) begin : g_coreset
    always_ff @(posedge clk) begin
      if (valid[s-1]) begin
        coreset[s] <= coreset[s-1];
      end
    end
  end

  // Offsets in the CORESET
  always_ff @(posedge clk) begin
    if (in_valid) begin
      prb_offset    <= in_prb - rb_start[in_coreset];
      symbol_offset <= 2'(in_symbol - first_symbol[in_coreset]);
    end
  end

  // REG index, time first
  assign symbols = duration[coreset[1]];

  always_ff @(posedge clk) begin
    if (valid[1]) begin
      index_2 <= (symbols[0] ? 11'(prb_offset) : 11'd0)
               + (symbols[1] ? {1'b0, prb_offset, 1'b0} : 11'd0)
               + 11'(symbol_offset);
    end
  end

  // n div 3 as (683 n) >> 11, summed over two stages
  always_ff @(posedge clk) begin
    if (valid[2]) begin
      index_3    <= index_2;
      third_high <= {1'b0, index_2, 9'b0} + {3'b0, index_2, 7'b0} + {5'b0, index_2, 5'b0};
      third_low  <= {1'b0, index_2, 3'b0} + {3'b0, index_2, 1'b0} + {4'b0, index_2};
    end
  end

  always_ff @(posedge clk) begin
    if (valid[3]) begin
      index_4 <= index_3;
      third   <= 10'((third_high + 21'(third_low)) >> 11);
    end
  end

  // Bundle and place in the bundle; a non-interleaved CORESET has L = 6
  assign size_4      = interleaved[coreset[4]] ? bundle[coreset[4]] : SIZE_6;
  assign remainder_4 = index_4[1:0] + third[1:0];

  always_ff @(posedge clk) begin
    if (valid[4]) begin
      size_5 <= size_4;
      if (size_4 == SIZE_2) begin
        bundle_5 <= index_4[10:1];
        place_5  <= {2'b0, index_4[0]};
      end else if (size_4 == SIZE_3) begin
        bundle_5 <= third;
        place_5  <= {1'b0, remainder_4};
      end else begin
        bundle_5 <= {1'b0, third[9:1]};
        place_5  <= {1'b0, remainder_4} + (third[0] ? 3'd3 : 3'd0);
      end
    end
  end

  // Interleaver coordinate b' = (b - n_shift) mod N
  assign shifted = {1'b0, bundle_5} - {2'b0, shift[coreset[5]]};
  assign wrapped = shifted[9:0] + {1'b0, bundles[coreset[5]]};

  always_ff @(posedge clk) begin
    if (valid[5]) begin
      size_6     <= size_5;
      place_6    <= place_5;
      columns_3x <= {1'b0, columns[coreset[5]], 1'b0} + 11'(columns[coreset[5]]);
      columns_5x <= {1'b0, columns[coreset[5]], 2'b0} + 12'(columns[coreset[5]]);
      if (!interleaved[coreset[5]]) begin
        coordinate_6 <= bundle_5;
      end else if (shifted[10]) begin
        coordinate_6 <= wrapped;
      end else begin
        coordinate_6 <= shifted[9:0];
      end
    end
  end

  // Row parity for L = 2, slot position for L = 3 and 6
  assign column_step = 12'(columns[coreset[6]]);
  assign past_row[1] = 12'(coordinate_6) >= column_step;
  assign past_row[2] = 12'(coordinate_6) >= {column_step[10:0], 1'b0};
  assign past_row[3] = 12'(coordinate_6) >= 12'(columns_3x);
  assign past_row[4] = 12'(coordinate_6) >= {column_step[9:0], 2'b0};
  assign past_row[5] = 12'(coordinate_6) >= columns_5x;

  always_comb begin
    if (rows[coreset[6]] == 2'd0) begin
      row_odd = past_row[1];
    end else if (rows[coreset[6]] == 2'd1) begin
      row_odd = past_row[1] ^ past_row[2];
    end else begin
      row_odd = ^past_row;
    end
  end

  always_ff @(posedge clk) begin
    if (valid[6]) begin
      size_7       <= size_6;
      place_7      <= place_6[0];
      pair_7       <= coordinate_6[8:1];
      parity_7     <= coordinate_6[0] ^ (row_odd && !column_step[0]);
      position_7   <= (size_6 == SIZE_3 ? coordinate_6 : {coordinate_6[7:0], 2'b0})
                    + {coordinate_6[8:0], 1'b0}
                    + 10'(place_6);
    end
  end

  // Bank and word
  always_ff @(posedge clk) begin
    if (valid[7]) begin
      out_coreset <= coreset[7];
      if (size_7 == SIZE_2) begin
        out_bank <= {parity_7, place_7};
        out_word <= base[coreset[7]] + pair_7;
      end else begin
        out_bank <= position_7[1:0];
        out_word <= base[coreset[7]] + position_7[9:2];
      end
    end
  end

endmodule
