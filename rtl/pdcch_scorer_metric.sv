// Node metric E q / 2^(24 + log2 L), saturated to 24 bits.
// The twelve byte products of E and q are registered, then reduced by a
// carry-save tree to a sum and a carry word, and the final addition is split
// at bits 24 and 40 over three stages so that no carry chain passes 24 bits.
// The node's data energy finishes alongside in the first stage.
module pdcch_scorer_metric
  import pdcch_pkg::*;
#(
  parameter int PAYLOAD_BITS = 14
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic [23:0]              scale,
  input  logic                     node_valid,
  input  logic [31:0]              node_energy,
  input  logic                     node_carry,
  input  logic [11:0]              node_data,
  input  logic                     node_data_carry,
  input  logic [2:0]               node_level,
  input  logic [PAYLOAD_BITS-1:0]  node_payload,

  output logic                     metric_valid,
  output logic [METRIC_BITS-1:0]   metric,
  output logic [2:0]               metric_level,
  output logic [7:0]               metric_data,
  output logic [PAYLOAD_BITS-1:0]  metric_payload,
  output logic                     busy
);

  localparam int STAGES = 5;
  localparam int OPERANDS = 13;

  typedef logic [55:0] wide_t;

  logic [STAGES-1:0]                     stage_valid;
  logic [STAGES-1:0][2:0]                stage_level;
  logic [STAGES-1:0][7:0]                stage_data;
  logic [STAGES-1:0][PAYLOAD_BITS-1:0]   stage_payload;

  logic [3:0][2:0][15:0]  byte_product;
  logic [23:0]            carry_term;
  wide_t [OPERANDS-1:0]   operand;
  wide_t                  tree_sum;
  wide_t                  tree_carry;
  wide_t                  save_sum;
  wide_t                  save_carry;
  logic                   low_carry;
  logic [31:0]            upper_sum;
  logic [31:0]            upper_carry;
  logic                   carry_24;
  logic [16:0]            middle_add;
  logic [15:0]            middle;
  logic [15:0]            high_sum;
  logic [15:0]            high_carry;
  logic                   carry_40;
  logic [31:0]            product;

  logic [31:0]  shifted;
  logic         saturated;
  logic [11:0]  data_sum;
  logic [7:0]   data_energy;

  function automatic logic [111:0] compress(input wide_t a, input wide_t b, input wide_t c);
    wide_t sum;
    wide_t carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    compress = {carry, sum};
  endfunction

  // Data energy
  // The walk's high half of the dat sum is already floor(D / 2^10) but for
  // its last carry, and dividing by L leaves at most 8 bits.
  assign data_sum = node_data + {11'd0, node_data_carry};

  always_comb begin
    case (node_level)
      3'd1: data_energy = data_sum[8:1];
      3'd2: data_energy = data_sum[9:2];
      3'd3: data_energy = data_sum[10:3];
      3'd4: data_energy = data_sum[11:4];
      default: data_energy = data_sum[7:0];
    endcase
  end

  // Valid and side band
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], node_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (node_valid) begin
      stage_level[0] <= node_level;
      stage_data[0] <= data_energy;
      stage_payload[0] <= node_payload;
    end
    for (int stage = 1; stage < STAGES; stage++) begin
      if (stage_valid[stage-1]) begin
        stage_level[stage] <= stage_level[stage-1];
        stage_data[stage] <= stage_data[stage-1];
        stage_payload[stage] <= stage_payload[stage-1];
      end
    end
  end

  // Stage 1: byte products
  // The walk hands over E less a carry into bit 16, which comes back here as
  // one more operand, q shifted by 16.
  always_ff @(posedge clk) begin
    if (node_valid) begin
      for (int e = 0; e < 4; e++) begin
        for (int d = 0; d < 3; d++) begin
          byte_product[e][d] <= node_energy[8*e +: 8] * scale[8*d +: 8];
        end
      end
      carry_term <= node_carry ? scale : '0;
    end
  end

  // Stage 2: carry-save tree, five full-adder levels
  always_comb begin
    logic [111:0] level_1 [4];
    logic [111:0] level_2 [3];
    logic [111:0] level_3 [2];
    logic [111:0] level_4;
    logic [111:0] level_5;

    for (int e = 0; e < 4; e++) begin
      for (int d = 0; d < 3; d++) begin
        operand[3*e + d] = wide_t'(byte_product[e][d]) << (8 * (e + d));
      end
    end
    operand[12] = wide_t'(carry_term) << 16;

    for (int group = 0; group < 4; group++) begin
      level_1[group] = compress(operand[3*group], operand[3*group + 1], operand[3*group + 2]);
    end
    level_2[0] = compress(level_1[0][55:0], level_1[0][111:56], level_1[1][55:0]);
    level_2[1] = compress(level_1[1][111:56], level_1[2][55:0], level_1[2][111:56]);
    level_2[2] = compress(level_1[3][55:0], level_1[3][111:56], operand[12]);
    level_3[0] = compress(level_2[0][55:0], level_2[0][111:56], level_2[1][55:0]);
    level_3[1] = compress(level_2[1][111:56], level_2[2][55:0], level_2[2][111:56]);
    level_4 = compress(level_3[0][55:0], level_3[0][111:56], level_3[1][55:0]);
    level_5 = compress(level_4[55:0], level_4[111:56], level_3[1][111:56]);
    tree_sum = level_5[55:0];
    tree_carry = level_5[111:56];
  end

  always_ff @(posedge clk) begin
    if (stage_valid[0]) begin
      save_sum <= tree_sum;
      save_carry <= tree_carry;
    end
  end

  // Stage 3: bits 23 to 0, kept only for their carry
  assign low_carry = 1'(({1'b0, save_sum[23:0]} + {1'b0, save_carry[23:0]}) >> 24);

  always_ff @(posedge clk) begin
    if (stage_valid[1]) begin
      carry_24 <= low_carry;
      upper_sum <= save_sum[55:24];
      upper_carry <= save_carry[55:24];
    end
  end

  // Stage 4: bits 39 to 24
  assign middle_add = {1'b0, upper_sum[15:0]} + {1'b0, upper_carry[15:0]} + {16'd0, carry_24};

  always_ff @(posedge clk) begin
    if (stage_valid[2]) begin
      middle <= middle_add[15:0];
      carry_40 <= middle_add[16];
      high_sum <= upper_sum[31:16];
      high_carry <= upper_carry[31:16];
    end
  end

  // Stage 5: bits 55 to 40
  always_ff @(posedge clk) begin
    if (stage_valid[3]) begin
      product <= {high_sum + high_carry + {15'd0, carry_40}, middle};
    end
  end

  // Scale by the level and saturate
  always_comb begin
    case (stage_level[STAGES-1])
      3'd1: shifted = {1'b0, product[31:1]};
      3'd2: shifted = {2'b0, product[31:2]};
      3'd3: shifted = {3'b0, product[31:3]};
      3'd4: shifted = {4'b0, product[31:4]};
      default: shifted = product;
    endcase
  end

  assign saturated = |shifted[31:METRIC_BITS];
  assign metric = saturated ? {METRIC_BITS{1'b1}} : shifted[METRIC_BITS-1:0];
  assign metric_valid = stage_valid[STAGES-1];
  assign metric_level = stage_level[STAGES-1];
  assign metric_data = stage_data[STAGES-1];
  assign metric_payload = stage_payload[STAGES-1];
  assign busy = |stage_valid;

endmodule
