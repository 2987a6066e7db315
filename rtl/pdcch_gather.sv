// Gather register of one antenna and its bundle sums. The register takes
// the front end's three read words with no logic in front, since they
// cross the spine. The first half's partial bundle sums are held, and every
// bundle is completed from them and the second half, shifted and saturated.
module pdcch_gather
  import pdcch_pkg::*;
(
  input  logic                       clk,
  input  logic [NUM_LANES*64-1:0]    rd_data,
  input  logic                       capture,
  input  logic                       first_held,
  input  logic                       second_held,
  input  logic [1:0]                 mode,
  output logic [3*14-1:0]            bundle_i,
  output logic [3*14-1:0]            bundle_q,
  output logic [15:0]                res_save,
  output logic [15:0]                res_carry,
  output logic [15:0]                dat_save,
  output logic [15:0]                dat_carry
);

  localparam logic [1:0] MODE_L2 = 2'd0;
  localparam logic [1:0] MODE_L3 = 2'd1;

  logic [NUM_LANES*64-1:0] words;
  logic signed [17:0] third_i;
  logic signed [17:0] third_q;
  logic signed [17:0] head_i;
  logic signed [17:0] head_q;
  logic signed [15:0] tail_i;
  logic signed [15:0] tail_q;

  function automatic logic signed [15:0] est_i(input logic [NUM_LANES*64-1:0] data, input int lane);
    return data[64*lane +: 16];
  endfunction

  function automatic logic signed [15:0] est_q(input logic [NUM_LANES*64-1:0] data, input int lane);
    return data[64*lane+16 +: 16];
  endfunction

  // Shift right by 4 and saturate to 14 bits.
  function automatic logic [13:0] scale(input logic signed [18:0] sum);
    if (sum[18] != sum[17]) begin
      return sum[18] ? 14'h2000 : 14'h1fff;
    end
    return sum[17:4];
  endfunction

  // Bundle sums of one component. Bundle 0 is the whole CCE for L = 6 and
  // the first bundle otherwise, bundle 1 is the second bundle for L = 3 and
  // the middle one for L = 2, and bundle 2 is the last one for L = 2. The
  // mode gates the operands, so each sum is one multi-operand addition with a
  // single carry chain.
  function automatic logic [3*14-1:0] bundles(input logic [1:0] bundle_mode,
                                              input logic signed [17:0] head,
                                              input logic signed [15:0] tail,
                                              input logic signed [15:0] y0,
                                              input logic signed [15:0] y1,
                                              input logic signed [15:0] y2);
    logic whole;
    logic signed [18:0] sum0;
    logic signed [18:0] sum1;
    logic signed [18:0] sum2;
    whole = bundle_mode != MODE_L2 && bundle_mode != MODE_L3;
    sum0 = 19'(head) + (whole ? 19'(y0) : 19'sd0) + (whole ? 19'(y1) : 19'sd0) + (whole ? 19'(y2) : 19'sd0);
    sum1 = (bundle_mode == MODE_L2 ? 19'(tail) : 19'sd0) + (bundle_mode == MODE_L3 ? 19'(y1) : 19'sd0)
           + (bundle_mode == MODE_L3 ? 19'(y2) : 19'sd0)
           + (bundle_mode == MODE_L2 || bundle_mode == MODE_L3 ? 19'(y0) : 19'sd0);
    sum2 = bundle_mode == MODE_L2 ? 19'(y1) + 19'(y2) : 19'sd0;
    return {scale(sum2), scale(sum1), scale(sum0)};
  endfunction

  // gather register
  always_ff @(posedge clk) begin
    if (capture) begin
      words <= rd_data;
    end
  end

  // first half held as partial bundle sums
  assign third_i = mode == MODE_L2 ? 18'sd0 : 18'(est_i(words, 2));
  assign third_q = mode == MODE_L2 ? 18'sd0 : 18'(est_q(words, 2));

  always_ff @(posedge clk) begin
    if (first_held) begin
      head_i <= 18'(est_i(words, 0)) + 18'(est_i(words, 1)) + third_i;
      head_q <= 18'(est_q(words, 0)) + 18'(est_q(words, 1)) + third_q;
      tail_i <= est_i(words, 2);
      tail_q <= est_q(words, 2);
    end
  end

  // complete bundles
  always_ff @(posedge clk) begin
    if (second_held) begin
      bundle_i <= bundles(mode, head_i, tail_i, est_i(words, 0), est_i(words, 1), est_i(words, 2));
      bundle_q <= bundles(mode, head_q, tail_q, est_q(words, 0), est_q(words, 1), est_q(words, 2));
    end
  end

  // Residual and data energy of the half held, in carry-save form. The
  // carry has twice the weight of the save word. The words cross the spine,
  // so only one full-adder level follows them here.
  always_ff @(posedge clk) begin
    if (first_held || second_held) begin
      res_save <= words[47:32] ^ words[64+32 +: 16] ^ words[128+32 +: 16];
      res_carry <= (words[47:32] & words[64+32 +: 16]) | (words[47:32] & words[128+32 +: 16])
                   | (words[64+32 +: 16] & words[128+32 +: 16]);
      dat_save <= words[63:48] ^ words[64+48 +: 16] ^ words[128+48 +: 16];
      dat_carry <= (words[63:48] & words[64+48 +: 16]) | (words[63:48] & words[128+48 +: 16])
                   | (words[64+48 +: 16] & words[128+48 +: 16]);
    end
  end

endmodule
