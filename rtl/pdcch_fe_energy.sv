// Data-RE energy D of a REG, stored as floor(D / 64) saturated to 16 bits. The
// partial products of the nine squares are taken in the first stage after
// issue and summed over the next three.
module pdcch_fe_energy (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             issue_valid,
  input  logic [8:0][23:0] res,
  output logic             dat_valid,
  output logic [15:0]      dat
);

  logic [10:0]        high        [9];
  logic [12:0]        middle      [9];
  logic [13:0]        low         [9];
  logic [10:0]        high_q      [9];
  logic [12:0]        middle_q    [9];
  logic [13:0]        low_q       [9];

  logic [3:0]         valid;
  logic [12:0]        high_group   [3];
  logic [13:0]        middle_group [3];
  logic [14:0]        low_group    [3];
  logic [14:0]        high_total;
  logic [15:0]        middle_total;
  logic [16:0]        low_total;

  // The low six bits of D go with the floor by 64
  /* verilator lint_off UNUSEDSIGNAL */
  logic [27:0]        energy;
  /* verilator lint_on UNUSEDSIGNAL */

  // Partial products
  for (genvar r = 0; r < 9; r++) begin : g_parts
    pdcch_fe_power_parts u_parts (
      .value  (res[r]),
      .high   (high[r]),
      .middle (middle[r]),
      .low    (low[r])
    );

    always_ff @(posedge clk) begin
      if (issue_valid) begin
        high_q[r]   <= high[r];
        middle_q[r] <= middle[r];
        low_q[r]    <= low[r];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid     <= '0;
      dat_valid <= 1'b0;
    end else begin
      valid     <= {valid[2:0], issue_valid};
      dat_valid <= valid[3];
    end
  end

  // Sums over groups of three REs
  for (genvar g = 0; g < 3; g++) begin : g_group
    always_ff @(posedge clk) begin
      if (valid[0]) begin
        high_group[g]   <= 13'(high_q[3*g]) + 13'(high_q[3*g+1]) + 13'(high_q[3*g+2]);
        middle_group[g] <= 14'(middle_q[3*g]) + 14'(middle_q[3*g+1]) + 14'(middle_q[3*g+2]);
        low_group[g]    <= 15'(low_q[3*g]) + 15'(low_q[3*g+1]) + 15'(low_q[3*g+2]);
      end
    end
  end

  // Totals
  always_ff @(posedge clk) begin
    if (valid[1]) begin
      high_total   <= 15'(high_group[0]) + 15'(high_group[1]) + 15'(high_group[2]);
      middle_total <= 16'(middle_group[0]) + 16'(middle_group[1]) + 16'(middle_group[2]);
      low_total    <= 17'(low_group[0]) + 17'(low_group[1]) + 17'(low_group[2]);
    end
  end

  // Energy
  always_ff @(posedge clk) begin
    if (valid[2]) begin
      energy <= {1'b0, high_total, 12'b0} + {5'b0, middle_total, 7'b0} + 28'(low_total);
    end
  end

  // Scale and saturate
  always_ff @(posedge clk) begin
    if (valid[3]) begin
      dat <= energy[27:22] != '0 ? 16'hffff : energy[21:6];
    end
  end

endmodule
