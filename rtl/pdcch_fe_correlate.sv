// DMRS correlator. Each DMRS RE is multiplied by its conjugate pilot, giving
// h_k, and the estimate is the sum of the three. For the residual we use
// |h_k|^2 = 2 |y_k|^2, which holds for every QPSK pilot without the
// 1/sqrt(2), so P = 6 sum |y_k|^2 - |sum h_k|^2 needs only the squares of the
// estimate. The estimate never exceeds 3 * 4096 in magnitude, so its bit 14
// carries nothing but the sign.
module pdcch_fe_correlate (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic [5:0]         pilot,
  input  logic [2:0][23:0]   dmrs,
  output logic               out_valid,
  output logic [15:0]        est_i,
  output logic [15:0]        est_q,
  output logic [15:0]        res
);

  logic [4:0]         valid;

  logic signed [13:0] h_i         [3];
  logic signed [13:0] h_q         [3];
  logic [10:0]        high        [3];
  logic [12:0]        middle      [3];
  logic [13:0]        low         [3];
  logic [10:0]        high_q      [3];
  logic [12:0]        middle_q    [3];
  logic [13:0]        low_q       [3];

  logic signed [15:0] sum_i;
  logic signed [15:0] sum_q;
  logic [12:0]        pilot_high;
  logic [13:0]        pilot_middle;
  logic [14:0]        pilot_low;

  logic [1:0][12:0]   square_high;
  logic [1:0][15:0]   square_middle;
  logic [1:0][17:0]   square_low;
  logic [1:0][12:0]   square_high_3;
  logic [1:0][15:0]   square_middle_3;
  logic [1:0][17:0]   square_low_3;
  logic [15:0]        sum_i_3;
  logic [15:0]        sum_q_3;
  logic [24:0]        pilot_energy;

  logic [15:0]        sum_i_4;
  logic [15:0]        sum_q_4;
  logic [12:0]        coherent_high;
  logic [15:0]        coherent_middle;
  logic [17:0]        coherent_low;
  logic [27:0]        pilot_energy_6x;

  logic [15:0]        sum_i_5;
  logic [15:0]        sum_q_5;
  logic [28:0]        coherent;
  logic [27:0]        pilot_energy_6x_5;

  // The low six bits of P go with the floor by 64
  /* verilator lint_off UNUSEDSIGNAL */
  logic [28:0]        residual;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid     <= '0;
      out_valid <= 1'b0;
    end else begin
      valid     <= {valid[3:0], in_valid};
      out_valid <= valid[4];
    end
  end

  // h = y (a - jb) with a = 1 - 2 c(2m) and b = 1 - 2 c(2m + 1)
  for (genvar k = 0; k < 3; k++) begin : g_re
    logic signed [13:0] y_i;
    logic signed [13:0] y_q;
    logic               negate_a;
    logic               negate_b;

    assign y_i      = 14'($signed(dmrs[k][11:0]));
    assign y_q      = 14'($signed(dmrs[k][23:12]));
    assign negate_a = pilot[2*k];
    assign negate_b = pilot[2*k+1];

    pdcch_fe_power_parts u_parts (
      .value  (dmrs[k]),
      .high   (high[k]),
      .middle (middle[k]),
      .low    (low[k])
    );

    always_ff @(posedge clk) begin
      if (in_valid) begin
        h_i[k]      <= (negate_a ? -y_i : y_i) + (negate_b ? -y_q : y_q);
        h_q[k]      <= (negate_a ? -y_q : y_q) - (negate_b ? -y_i : y_i);
        high_q[k]   <= high[k];
        middle_q[k] <= middle[k];
        low_q[k]    <= low[k];
      end
    end
  end

  // Estimate and pilot-RE energy parts
  always_ff @(posedge clk) begin
    if (valid[0]) begin
      sum_i        <= 16'(h_i[0]) + 16'(h_i[1]) + 16'(h_i[2]);
      sum_q        <= 16'(h_q[0]) + 16'(h_q[1]) + 16'(h_q[2]);
      pilot_high   <= 13'(high_q[0]) + 13'(high_q[1]) + 13'(high_q[2]);
      pilot_middle <= 14'(middle_q[0]) + 14'(middle_q[1]) + 14'(middle_q[2]);
      pilot_low    <= 15'(low_q[0]) + 15'(low_q[1]) + 15'(low_q[2]);
    end
  end

  // Parts of |sum h|^2, one value per tree to keep the stage short, and the
  // pilot-RE energy
  pdcch_fe_power_parts #(
    .WIDTH (15),
    .SPLIT (8)
  ) u_square_i (
    .value  ({15'b0, sum_i[15], sum_i[13:0]}),
    .high   (square_high[0]),
    .middle (square_middle[0]),
    .low    (square_low[0])
  );

  pdcch_fe_power_parts #(
    .WIDTH (15),
    .SPLIT (8)
  ) u_square_q (
    .value  ({15'b0, sum_q[15], sum_q[13:0]}),
    .high   (square_high[1]),
    .middle (square_middle[1]),
    .low    (square_low[1])
  );

  always_ff @(posedge clk) begin
    if (valid[1]) begin
      sum_i_3         <= sum_i;
      sum_q_3         <= sum_q;
      square_high_3   <= square_high;
      square_middle_3 <= square_middle;
      square_low_3    <= square_low;
      pilot_energy    <= {pilot_high, 12'b0} + {4'b0, pilot_middle, 7'b0} + 25'(pilot_low);
    end
  end

  always_ff @(posedge clk) begin
    if (valid[2]) begin
      sum_i_4         <= sum_i_3;
      sum_q_4         <= sum_q_3;
      coherent_high   <= square_high_3[0] + square_high_3[1];
      coherent_middle <= square_middle_3[0] + square_middle_3[1];
      coherent_low    <= square_low_3[0] + square_low_3[1];
      pilot_energy_6x <= {1'b0, pilot_energy, 2'b0} + {2'b0, pilot_energy, 1'b0};
    end
  end

  // |sum h|^2
  always_ff @(posedge clk) begin
    if (valid[3]) begin
      sum_i_5           <= sum_i_4;
      sum_q_5           <= sum_q_4;
      pilot_energy_6x_5 <= pilot_energy_6x;
      coherent          <= {coherent_high, 16'b0} + {4'b0, coherent_middle, 9'b0} + 29'(coherent_low);
    end
  end

  // P = 6 sum |y_k|^2 - |sum h_k|^2, never negative
  assign residual = {1'b0, pilot_energy_6x_5} - coherent;

  always_ff @(posedge clk) begin
    if (valid[4]) begin
      est_i <= sum_i_5;
      est_q <= sum_q_5;
      res   <= residual[28:22] != '0 ? 16'hffff : residual[21:6];
    end
  end

endmodule
