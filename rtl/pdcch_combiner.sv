// Gather and combiner, one CCE every two cycles. The gather registers hold
// the read words of the two halves in cycles 4 and 5, the bundle sums follow
// in cycle 6, and one squarer per bundle takes S_I in cycle 6 and S_Q in
// cycle 7 and holds the bundle energy in cycle 9. The residual and data sums
// of each column of front ends (antennas 0 and 2, antennas 1 and 3) hold in
// cycles 6 and 7, their carry-save sum over both columns and halves in cycle
// 8, and its low and high halves in cycles 9 and 10, while the twelve bundle
// energies are in carry-save form in cycle 10. The statistic register at the
// scorer's inputs holds the CCE in cycle 11, counting from the cycle in which
// the address register holds the CCE's first read.
module pdcch_combiner
  import pdcch_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                pass_start,
  input  logic [NUM_ANTENNAS*2-1:0]           mode,
  input  logic                                addr_valid,
  input  logic                                addr_half,
  input  logic                                addr_last,
  input  logic [NUM_ANTENNAS*NUM_LANES*64-1:0] rd_data,

  output logic                                stat_valid,
  output logic [7:0]                          stat_cce,
  output logic [63:0]                         stat_data,
  output logic                                stat_last
);

  localparam int DEPTH = 9;
  localparam int BUNDLES = 3;
  localparam int COLUMNS = 2;
  localparam int PREFIX_LEVELS = 5;

  // Tag of the half that each stage holds. Stage k holds in cycle k + 1
  // what the address register held in cycle 0, so a CCE's second half is
  // in stage k in cycle k + 2. Every antenna has copies of stages 2 to 6,
  // and these are kept, so that synthesis does not replace them with one
  // antenna's copies.
  (* keep *) logic [DEPTH-1:0] tag_valid;
  (* keep *) logic [DEPTH-1:0] tag_half;
  logic [DEPTH-1:0] tag_last;
  logic [DEPTH-1:6] tag_second;

  logic [NUM_ANTENNAS*BUNDLES*14-1:0] bundle_i;
  logic [NUM_ANTENNAS*BUNDLES*14-1:0] bundle_q;
  logic [NUM_ANTENNAS*16-1:0] res_save;
  logic [NUM_ANTENNAS*16-1:0] res_carry;
  logic [NUM_ANTENNAS*16-1:0] dat_save;
  logic [NUM_ANTENNAS*16-1:0] dat_carry;
  logic [NUM_ANTENNAS*BUNDLES*28-1:0] bundle_energy;

  logic [18:0] res_column_save [COLUMNS];
  logic [18:0] res_column_carry [COLUMNS];
  logic [18:0] dat_column_save [COLUMNS];
  logic [18:0] dat_column_carry [COLUMNS];
  logic [61:0] res_cross;
  logic [61:0] dat_cross;
  logic [20:0] res_cross_save;
  logic [20:0] res_cross_carry;
  logic [20:0] dat_cross_save;
  logic [20:0] dat_cross_carry;
  logic [10:0] res_low;
  logic [10:0] dat_low;
  logic        res_low_carry;
  logic        dat_low_carry;
  logic [9:0]  res_high_save;
  logic [9:0]  res_high_carry;
  logic [9:0]  dat_high_save;
  logic [9:0]  dat_high_carry;
  logic [20:0] res_total;
  logic [20:0] dat_total;
  logic [17:0] res_stat;
  logic [17:0] dat_stat;

  logic [61:0] energy_cross;
  logic [30:0] energy_save;
  logic [30:0] energy_carry;
  logic [30:0] energy_sum;
  logic [7:0]  next_cce;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[DEPTH-2:0], addr_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag_half <= {tag_half[DEPTH-2:0], addr_half};
    tag_last <= {tag_last[DEPTH-2:0], addr_last};
  end

  assign tag_second = tag_valid[DEPTH-1:6] & tag_half[DEPTH-1:6];

  // One full-adder level, {carry, save}. The carry is shifted up by one and
  // drops bit 31, which no sum here reaches.
  function automatic logic [61:0] compress(input logic [30:0] x, input logic [30:0] y, input logic [30:0] z);
    return {((x & y) | (x & z) | (y & z)) << 1, x ^ y ^ z};
  endfunction

  function automatic logic [61:0] compress_four(input logic [30:0] v0, input logic [30:0] v1,
                                                input logic [30:0] v2, input logic [30:0] v3);
    logic [61:0] level1;
    level1 = compress(v0, v1, v2);
    return compress(level1[30:0], level1[61:31], v3);
  endfunction

  function automatic logic [61:0] compress_six(input logic [30:0] v0, input logic [30:0] v1,
                                               input logic [30:0] v2, input logic [30:0] v3,
                                               input logic [30:0] v4, input logic [30:0] v5);
    logic [61:0] left;
    logic [61:0] right;
    logic [61:0] level2;
    left = compress(v0, v1, v2);
    right = compress(v3, v4, v5);
    level2 = compress(left[30:0], left[61:31], right[30:0]);
    return compress(level2[30:0], level2[61:31], right[61:31]);
  endfunction

  // gather and squares per antenna
  for (genvar a = 0; a < NUM_ANTENNAS; a++) begin : g_antenna
    logic       capture;
    logic       first_held;
    logic       second_held;
    logic [6:4] antenna_second;
    logic       parts_load;
    logic       square_load;
    logic       select_q;

    // Tags of stages 2 to 6, one copy per antenna
    // Each antenna's gather and squarers stand beside its front end's pins,
    // along the whole spine, so they take their controls from copies of the
    // tag registers of their own. The copies equal tag_valid and tag_half.
    (* keep *) logic [6:2] antenna_valid;
    (* keep *) logic [6:3] antenna_half;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        antenna_valid <= '0;
      end else begin
        antenna_valid <= {antenna_valid[5:2], tag_valid[1]};
      end
    end

    always_ff @(posedge clk) begin
      antenna_half <= {antenna_half[5:3], tag_half[2]};
    end

    assign antenna_second = antenna_valid[6:4] & antenna_half[6:4];
    assign capture = antenna_valid[2];
    assign first_held = antenna_valid[3] && !antenna_half[3];
    assign second_held = antenna_valid[3] && antenna_half[3];
    assign select_q = antenna_second[5];
    assign parts_load = antenna_second[4] || antenna_second[5];
    assign square_load = antenna_second[5] || antenna_second[6];

    pdcch_gather u_gather (
      .clk         (clk),
      .rd_data     (rd_data[NUM_LANES*64*a +: NUM_LANES*64]),
      .capture     (capture),
      .first_held  (first_held),
      .second_held (second_held),
      .mode        (mode[2*a +: 2]),
      .bundle_i    (bundle_i[BUNDLES*14*a +: BUNDLES*14]),
      .bundle_q    (bundle_q[BUNDLES*14*a +: BUNDLES*14]),
      .res_save    (res_save[16*a +: 16]),
      .res_carry   (res_carry[16*a +: 16]),
      .dat_save    (dat_save[16*a +: 16]),
      .dat_carry   (dat_carry[16*a +: 16])
    );

    for (genvar b = 0; b < BUNDLES; b++) begin : g_bundle
      pdcch_squarer u_squarer (
        .clk         (clk),
        .load_parts  (parts_load),
        .load_square (square_load),
        .accumulate  (antenna_second[6]),
        .value       (select_q ? bundle_q[14*(BUNDLES*a+b) +: 14] : bundle_i[14*(BUNDLES*a+b) +: 14]),
        .energy      (bundle_energy[28*(BUNDLES*a+b) +: 28])
      );
    end
  end

  // Residual and data energy per column and half
  // Antennas c and c + 2 share a column of front ends, so this stage stays
  // local.
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    localparam int NEAR = c;
    localparam int FAR = c + 2;

    logic [61:0] res_sum;
    logic [61:0] dat_sum;

    assign res_sum = compress_four(31'(res_save[16*NEAR +: 16]), 31'({res_carry[16*NEAR +: 16], 1'b0}),
                                   31'(res_save[16*FAR +: 16]), 31'({res_carry[16*FAR +: 16], 1'b0}));
    assign dat_sum = compress_four(31'(dat_save[16*NEAR +: 16]), 31'({dat_carry[16*NEAR +: 16], 1'b0}),
                                   31'(dat_save[16*FAR +: 16]), 31'({dat_carry[16*FAR +: 16], 1'b0}));

    always_ff @(posedge clk) begin
      if (tag_valid[4]) begin
        res_column_save[c] <= res_sum[18:0];
        res_column_carry[c] <= res_sum[49:31];
        dat_column_save[c] <= dat_sum[18:0];
        dat_column_carry[c] <= dat_sum[49:31];
      end
    end
  end

  // Residual and data energy across the columns, over both halves
  // The columns are 228 um apart, so only three full-adder levels follow the
  // wire. The second half adds the first half's pair, and the carry-propagate
  // add takes the next two cycles in halves. The pair is kept modulo 2^21,
  // which holds every sum of 24 words.
  assign res_cross = compress_six(31'(res_column_save[0]), 31'(res_column_carry[0]),
                                  31'(res_column_save[1]), 31'(res_column_carry[1]),
                                  tag_half[5] ? 31'(res_cross_save) : 31'd0,
                                  tag_half[5] ? 31'(res_cross_carry) : 31'd0);
  assign dat_cross = compress_six(31'(dat_column_save[0]), 31'(dat_column_carry[0]),
                                  31'(dat_column_save[1]), 31'(dat_column_carry[1]),
                                  tag_half[5] ? 31'(dat_cross_save) : 31'd0,
                                  tag_half[5] ? 31'(dat_cross_carry) : 31'd0);

  always_ff @(posedge clk) begin
    if (tag_valid[5]) begin
      res_cross_save <= res_cross[20:0];
      res_cross_carry <= res_cross[51:31];
      dat_cross_save <= dat_cross[20:0];
      dat_cross_carry <= dat_cross[51:31];
    end
    if (tag_second[6]) begin
      {res_low_carry, res_low} <= 12'(res_cross_save[10:0]) + 12'(res_cross_carry[10:0]);
      {dat_low_carry, dat_low} <= 12'(dat_cross_save[10:0]) + 12'(dat_cross_carry[10:0]);
      res_high_save <= res_cross_save[20:11];
      res_high_carry <= res_cross_carry[20:11];
      dat_high_save <= dat_cross_save[20:11];
      dat_high_carry <= dat_cross_carry[20:11];
    end
    if (tag_second[7]) begin
      res_stat <= res_total[20] ? 18'h3ffff : res_total[19:2];
      dat_stat <= dat_total[20] ? 18'h3ffff : dat_total[19:2];
    end
  end

  assign res_total = {res_high_save + res_high_carry + 10'(res_low_carry), res_low};
  assign dat_total = {dat_high_save + dat_high_carry + 10'(dat_low_carry), dat_low};

  // Coherent energy
  // Each column's six bundle energies are compressed beside it, and only
  // the last two full-adder levels take both columns. The column results are
  // kept, so that synthesis cannot mix the two trees ahead of the wire.
  for (genvar c = 0; c < COLUMNS; c++) begin : g_energy_column
    (* keep *) logic [61:0] energy_pair;

    assign energy_pair = compress_six(31'(bundle_energy[28*(BUNDLES*c) +: 28]),
                                      31'(bundle_energy[28*(BUNDLES*c+1) +: 28]),
                                      31'(bundle_energy[28*(BUNDLES*c+2) +: 28]),
                                      31'(bundle_energy[28*(BUNDLES*(c+2)) +: 28]),
                                      31'(bundle_energy[28*(BUNDLES*(c+2)+1) +: 28]),
                                      31'(bundle_energy[28*(BUNDLES*(c+2)+2) +: 28]));
  end

  assign energy_cross = compress_four(g_energy_column[0].energy_pair[30:0], g_energy_column[0].energy_pair[61:31],
                                      g_energy_column[1].energy_pair[30:0], g_energy_column[1].energy_pair[61:31]);

  always_ff @(posedge clk) begin
    if (tag_second[7]) begin
      energy_save <= energy_cross[30:0];
      energy_carry <= energy_cross[61:31];
    end
  end

  // Energy add, Kogge-Stone
  // Every level of the prefix tree is kept. Left free, synthesis turns it
  // into a ripple chain wherever its own estimate shows slack, and that
  // chain then shares the cycle with the wire to the scorer. The sum needs
  // no carry out of bit 30, so the tree stops at bit 29.
  for (genvar l = 0; l <= PREFIX_LEVELS; l++) begin : g_prefix
    localparam int WIDTH = l == 0 ? 31 : 30;

    (* keep *) logic [WIDTH-1:0] carry_generate;
    (* keep *) logic [WIDTH-1:0] carry_propagate;

    if (l == 0) begin : g_bits
      assign carry_generate = energy_save & energy_carry;
      assign carry_propagate = energy_save ^ energy_carry;
    end else begin : g_span
      localparam int SPAN = 1 << (l - 1);

      for (genvar i = 0; i < WIDTH; i++) begin : g_bit
        if (i < SPAN) begin : g_done
          assign carry_generate[i] = g_prefix[l-1].carry_generate[i];
        end else begin : g_join
          assign carry_generate[i] = g_prefix[l-1].carry_generate[i]
                                     | (g_prefix[l-1].carry_propagate[i] & g_prefix[l-1].carry_generate[i-SPAN]);
        end

        // A group that reaches bit 0 needs no propagate.
        if (i < 2 * SPAN) begin : g_closed
          assign carry_propagate[i] = 1'b0;
        end else begin : g_open
          assign carry_propagate[i] = g_prefix[l-1].carry_propagate[i] & g_prefix[l-1].carry_propagate[i-SPAN];
        end
      end
    end
  end

  assign energy_sum = g_prefix[0].carry_propagate ^ {g_prefix[PREFIX_LEVELS].carry_generate[29:0], 1'b0};

  // statistic register at the scorer's inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_valid <= 1'b0;
      stat_last <= 1'b0;
      next_cce <= '0;
    end else begin
      stat_valid <= tag_second[8];
      stat_last <= tag_second[8] && tag_last[8];
      if (pass_start) begin
        next_cce <= '0;
      end else if (tag_second[8]) begin
        next_cce <= next_cce + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tag_second[8]) begin
      stat_cce <= next_cce;
      stat_data <= {dat_stat, res_stat, energy_sum[30:28] != 0 ? 28'hfffffff : energy_sum[27:0]};
    end
  end

endmodule
