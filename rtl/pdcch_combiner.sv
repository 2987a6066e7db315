// Gather and combiner. The read words of all four antennas reach the gather
// registers in cycle 4 (first half of a CCE) and 5 (second half), and the
// bundle sums follow in cycle 6. One squarer per bundle takes S_I in cycle 6
// and S_Q in cycle 7, the squares are summed per antenna and then over the
// antennas, and the statistic register at the scorer's inputs holds the CCE
// in cycle 11, counting from the cycle in which the address register holds
// the CCE's first read.
module pdcch_combiner
  import pdcch_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                pass_start,
  input  logic [1:0]                          mode,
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

  // Tag of the half that each stage holds. Stage k holds in cycle k + 1
  // what the address register held in cycle 0, so a CCE's second half is
  // in stage k in cycle k + 2.
  logic [DEPTH-1:0] tag_valid;
  logic [DEPTH-1:0] tag_half;
  logic [DEPTH-1:0] tag_last;
  logic [DEPTH-1:3] tag_second;

  logic [NUM_ANTENNAS*BUNDLES*14-1:0] bundle_i;
  logic [NUM_ANTENNAS*BUNDLES*14-1:0] bundle_q;
  logic [NUM_ANTENNAS*18-1:0] res_half;
  logic [NUM_ANTENNAS*18-1:0] dat_half;
  logic [NUM_ANTENNAS*BUNDLES*27-1:0] square;
  logic [28:0] antenna_energy [NUM_ANTENNAS];
  logic [30:0] energy_i;
  logic [19:0] res_all;
  logic [19:0] dat_all;
  logic [19:0] res_first;
  logic [19:0] dat_first;
  logic [20:0] res_total;
  logic [20:0] dat_total;
  logic [17:0] res_stat;
  logic [17:0] dat_stat;
  logic [31:0] coherent;
  logic [7:0] next_cce;

  logic capture;
  logic first_held;
  logic second_held;
  logic parts_load;
  logic square_load;
  logic antenna_load;
  logic select_q;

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

  assign tag_second = tag_valid[DEPTH-1:3] & tag_half[DEPTH-1:3];
  assign capture = tag_valid[2];
  assign first_held = tag_valid[3] && !tag_half[3];
  assign second_held = tag_second[3];
  assign select_q = tag_second[5];
  assign parts_load = tag_second[4] || tag_second[5];
  assign square_load = tag_second[5] || tag_second[6];
  assign antenna_load = tag_second[6] || tag_second[7];

  // gather and squares per antenna
  for (genvar a = 0; a < NUM_ANTENNAS; a++) begin : g_antenna
    pdcch_gather u_gather (
      .clk         (clk),
      .rd_data     (rd_data[NUM_LANES*64*a +: NUM_LANES*64]),
      .capture     (capture),
      .first_held  (first_held),
      .second_held (second_held),
      .mode        (mode),
      .bundle_i    (bundle_i[BUNDLES*14*a +: BUNDLES*14]),
      .bundle_q    (bundle_q[BUNDLES*14*a +: BUNDLES*14]),
      .res_sum     (res_half[18*a +: 18]),
      .dat_sum     (dat_half[18*a +: 18])
    );

    for (genvar b = 0; b < BUNDLES; b++) begin : g_bundle
      pdcch_squarer u_squarer (
        .clk         (clk),
        .load_parts  (parts_load),
        .load_square (square_load),
        .value       (select_q ? bundle_q[14*(BUNDLES*a+b) +: 14] : bundle_i[14*(BUNDLES*a+b) +: 14]),
        .square      (square[27*(BUNDLES*a+b) +: 27])
      );
    end

    always_ff @(posedge clk) begin
      if (antenna_load) begin
        antenna_energy[a] <= 29'(square[27*BUNDLES*a +: 27]) + 29'(square[27*(BUNDLES*a+1) +: 27])
                             + 29'(square[27*(BUNDLES*a+2) +: 27]);
      end
    end
  end

  // sum over antennas, I first
  always_ff @(posedge clk) begin
    if (tag_second[7]) begin
      energy_i <= 31'(antenna_energy[0]) + 31'(antenna_energy[1]) + 31'(antenna_energy[2])
                  + 31'(antenna_energy[3]);
    end
  end

  assign coherent = 32'(energy_i) + 32'(antenna_energy[0]) + 32'(antenna_energy[1])
                    + 32'(antenna_energy[2]) + 32'(antenna_energy[3]);

  // residual and data energy over the 24 words
  always_ff @(posedge clk) begin
    if (tag_valid[4]) begin
      res_all <= 20'(res_half[17:0]) + 20'(res_half[35:18]) + 20'(res_half[53:36]) + 20'(res_half[71:54]);
      dat_all <= 20'(dat_half[17:0]) + 20'(dat_half[35:18]) + 20'(dat_half[53:36]) + 20'(dat_half[71:54]);
    end
    if (tag_valid[5] && !tag_half[5]) begin
      res_first <= res_all;
      dat_first <= dat_all;
    end
    if (tag_second[5]) begin
      res_total <= {1'b0, res_all} + {1'b0, res_first};
      dat_total <= {1'b0, dat_all} + {1'b0, dat_first};
    end
    if (tag_second[7]) begin
      res_stat <= res_total[20] ? 18'h3ffff : res_total[19:2];
      dat_stat <= dat_total[20] ? 18'h3ffff : dat_total[19:2];
    end
  end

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
      stat_data <= {dat_stat, res_stat, coherent[31:28] != 0 ? 28'hfffffff : coherent[27:0]};
    end
  end

endmodule
