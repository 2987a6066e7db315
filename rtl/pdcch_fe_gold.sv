// DMRS pilot generator. Every issued REG gets its own c_init from the slot
// number, its symbol and the CORESET's N_ID, and both Gold registers are then
// moved straight to position 1600 + 6n by constant GF(2) jump matrices, one
// bit of n = prb - ref per stage, so the PRB order is free and nothing stalls.
// The six bits c(6n) to c(6n + 5) are the three QPSK pilots of the PRB.
module pdcch_fe_gold
  import pdcch_pkg::*;
  import pdcch_fe_gold_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          in_valid,
  input  logic [1:0]                    in_coreset,
  input  logic [3:0]                    in_symbol,
  input  logic [8:0]                    in_prb,

  input  logic [10:0]                   slot_term,
  input  logic [NUM_CORESETS-1:0][15:0] nid,
  input  logic [NUM_CORESETS-1:0][8:0]  dmrs_rb,

  output logic                          pilot_valid,
  output logic [5:0]                    pilot
);

  function automatic logic [30:0] advance(input logic [MATRIX_BITS-1:0] matrix, input logic [30:0] state);
    logic [30:0] result;
    for (int r = 0; r < GOLD_BITS; r++) begin
      result[r] = ^(matrix[GOLD_BITS*r +: GOLD_BITS] & state);
    end
    return result;
  endfunction

  logic [4:1]  valid;
  logic [10:0] factor;
  logic [15:0] nid_1;
  logic [15:0] nid_2;
  logic [8:0]  offset_1;
  logic [8:0]  offset_2;
  logic [8:0]  offset_3;
  logic [8:0]  offset_4;
  logic [13:0] multiplicand;
  logic [13:0] product_row [11];
  logic [13:0] product_part [3];
  logic [30:0] c_init;
  logic [30:0] x2_start;

  logic        jump_valid  [JUMP_BITS];
  logic [8:0]  jump_offset [JUMP_BITS];
  logic [30:0] x1_state    [JUMP_BITS];
  logic [30:0] x2_state    [JUMP_BITS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[3:1], in_valid};
    end
  end

  // Factor 14 n_s + l + 1 and offset from the DMRS reference PRB
  always_ff @(posedge clk) begin
    if (in_valid) begin
      factor   <= slot_term + 11'(in_symbol) + 11'd1;
      nid_1    <= nid[in_coreset];
      offset_1 <= in_prb - dmrs_rb[in_coreset];
    end
  end

  // (14 n_s + l + 1)(2 N_ID + 1) mod 2^14, rows summed in two stages
  assign multiplicand = {nid_1[12:0], 1'b1};

  always_comb begin
    for (int j = 0; j < 11; j++) begin
      product_row[j] = factor[j] ? multiplicand << j : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (valid[1]) begin
      nid_2           <= nid_1;
      offset_2        <= offset_1;
      product_part[0] <= product_row[0] + product_row[1] + product_row[2] + product_row[3];
      product_part[1] <= product_row[4] + product_row[5] + product_row[6] + product_row[7];
      product_part[2] <= product_row[8] + product_row[9] + product_row[10];
    end
  end

  // c_init = 2^17 X + 2 N_ID, where only X mod 2^14 reaches the 31 bits
  always_ff @(posedge clk) begin
    if (valid[2]) begin
      offset_3 <= offset_2;
      c_init   <= {product_part[0] + product_part[1] + product_part[2], nid_2, 1'b0};
    end
  end

  // x2 to position 1600
  always_ff @(posedge clk) begin
    if (valid[3]) begin
      offset_4 <= offset_3;
      x2_start <= advance(X2_OFFSET, c_init);
    end
  end

  // Jumps of 6 * 2^k positions; x1 starts from its fixed state at 1600
  for (genvar k = 0; k < JUMP_BITS; k++) begin : g_jump
    logic        valid_in;
    logic [8:0]  offset_in;
    logic [30:0] x1_in;
    logic [30:0] x2_in;

    if (k == 0) begin : g_first
      assign valid_in  = valid[4];
      assign offset_in = offset_4;
      assign x1_in     = X1_START;
      assign x2_in     = x2_start;
    end else begin : g_next
      assign valid_in  = jump_valid[k-1];
      assign offset_in = jump_offset[k-1];
      assign x1_in     = x1_state[k-1];
      assign x2_in     = x2_state[k-1];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        jump_valid[k] <= 1'b0;
      end else begin
        jump_valid[k] <= valid_in;
      end
    end

    always_ff @(posedge clk) begin
      if (valid_in) begin
        jump_offset[k] <= offset_in;
        x1_state[k]    <= offset_in[k] ? advance(X1_JUMP[MATRIX_BITS*k +: MATRIX_BITS], x1_in) : x1_in;
        x2_state[k]    <= offset_in[k] ? advance(X2_JUMP[MATRIX_BITS*k +: MATRIX_BITS], x2_in) : x2_in;
      end
    end
  end

  assign pilot_valid = jump_valid[JUMP_BITS-1];
  assign pilot       = x1_state[JUMP_BITS-1][5:0] ^ x2_state[JUMP_BITS-1][5:0];

endmodule
