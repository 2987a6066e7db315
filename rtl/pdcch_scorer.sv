// Scorer of the CCE statistics.
// Each pass is written into a free one of two banks while its residual sum
// builds up. Once the pass has ended and its noise scale is known, the bank is
// walked and every hashed node of the CORESET is scored into the ranked list.
// After the slot's last walk the list goes out on the candidate port, best first.
module pdcch_scorer
  import pdcch_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic [SCORER_SCAN_CHAINS-1:0]    scan_in,
  output logic [SCORER_SCAN_CHAINS-1:0]    scan_out,

  // statistics from the combiner
  input  logic                             stat_valid,
  input  logic [7:0]                       stat_cce,
  input  logic [63:0]                      stat_data,
  input  logic                             stat_last,

  // pass and slot control
  input  logic                             pass_start,
  input  logic [1:0]                       pass_coreset,
  output logic                             bank_free,
  input  logic                             slot_start,
  input  logic                             slot_close,
  output logic                             slot_done,

  // active configuration
  input  logic [6:0]                       cfg_slot_number,
  input  logic [1:0]                       cfg_slot_tag,
  input  logic [NUM_CORESETS*8-1:0]        cfg_cs_cces,
  input  logic [NUM_SEARCH_SPACES-1:0]     cfg_ss_enable,
  input  logic [NUM_SEARCH_SPACES*2-1:0]   cfg_ss_coreset,
  input  logic [NUM_SEARCH_SPACES-1:0]     cfg_ss_ue,
  input  logic [NUM_SEARCH_SPACES*16-1:0]  cfg_ss_rnti,
  input  logic [NUM_SEARCH_SPACES*20-1:0]  cfg_ss_cands,

  // candidate port
  output logic                             cand_valid,
  input  logic                             cand_ready,
  output logic [63:0]                      cand_desc,
  output logic                             cand_last
);

  localparam int PAYLOAD_BITS = 25;
  localparam int BANK_BITS = COH_BITS + DAT_BITS;

  // Input registers
  logic                    stat_valid_q;
  logic [7:0]              stat_cce_q;
  logic [COH_BITS-1:0]     stat_coh_q;
  logic [RES_BITS-1:0]     stat_res_q;
  logic [DAT_BITS-1:0]     stat_dat_q;
  logic                    stat_last_q;
  logic                    pass_start_q;
  logic [1:0]              pass_coreset_q;
  logic                    slot_start_q;
  logic                    slot_close_q;

  logic [6:0]                      slot_number_q;
  logic [1:0]                      slot_tag_q;
  logic [NUM_CORESETS*8-1:0]       cs_cces_q;
  logic [NUM_SEARCH_SPACES-1:0]    ss_enable_q;
  logic [NUM_SEARCH_SPACES*2-1:0]  ss_coreset_q;
  logic [NUM_SEARCH_SPACES-1:0]    ss_ue_q;
  logic [NUM_SEARCH_SPACES*16-1:0] ss_rnti_q;
  logic [NUM_SEARCH_SPACES*20-1:0] ss_cands_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_valid_q <= 1'b0;
      pass_start_q <= 1'b0;
      slot_start_q <= 1'b0;
      slot_close_q <= 1'b0;
    end else begin
      stat_valid_q <= stat_valid;
      pass_start_q <= pass_start;
      slot_start_q <= slot_start;
      slot_close_q <= slot_close;
    end
  end

  always_ff @(posedge clk) begin
    if (stat_valid) begin
      stat_cce_q <= stat_cce;
      stat_coh_q <= stat_data[COH_BITS-1:0];
      stat_res_q <= stat_data[COH_BITS +: RES_BITS];
      stat_dat_q <= stat_data[COH_BITS + RES_BITS +: DAT_BITS];
      stat_last_q <= stat_last;
    end
    if (pass_start) begin
      pass_coreset_q <= pass_coreset;
    end
  end

  // The configuration holds from slot_start to the next one, so it is
  // captured once.
  always_ff @(posedge clk) begin
    if (slot_start) begin
      slot_number_q <= cfg_slot_number;
      slot_tag_q <= cfg_slot_tag;
      cs_cces_q <= cfg_cs_cces;
      ss_enable_q <= cfg_ss_enable;
      ss_coreset_q <= cfg_ss_coreset;
      ss_ue_q <= cfg_ss_ue;
      ss_rnti_q <= cfg_ss_rnti;
      ss_cands_q <= cfg_ss_cands;
    end
  end

  // Bank state
  // Passes take the banks in turn, and noise and walk serve them in the same
  // turn, so each of the three keeps a pointer of its own.
  logic [1:0]            bank_busy;
  logic [1:0]            bank_ended;
  logic [1:0]            bank_scaled;
  logic [1:0][1:0]       bank_coreset;
  logic [1:0][25:0]      bank_residual;
  logic [1:0][23:0]      bank_scale;
  logic                  take_bank;
  logic                  noise_bank;
  logic                  walk_bank;
  logic                  ingress_active;
  logic                  ingress_bank;
  logic                  stat_accept;

  logic                  noise_start;
  logic                  noise_busy;
  logic                  noise_done;
  logic [23:0]           noise_scale;
  logic                  noise_target;

  logic                  walk_start;
  logic                  walk_done;
  logic                  walk_busy;
  logic                  walk_read;
  logic [7:0]            walk_addr;
  logic [BANK_BITS-1:0]  walk_word;
  logic [1:0]            walk_coreset;
  logic [23:0]           walk_scale;
  logic [7:0]            walk_check;
  logic [4:0][NUM_SEARCH_SPACES-1:0] walk_hit;

  logic [1:0]            busy_next;
  logic                  take_next;

  assign stat_accept = stat_valid_q && ingress_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_busy <= '0;
      bank_ended <= '0;
      bank_scaled <= '0;
      take_bank <= 1'b0;
      noise_bank <= 1'b0;
      walk_bank <= 1'b0;
      ingress_active <= 1'b0;
    end else begin
      if (pass_start_q) begin
        bank_busy[take_bank] <= 1'b1;
        bank_ended[take_bank] <= 1'b0;
        bank_scaled[take_bank] <= 1'b0;
        take_bank <= !take_bank;
        ingress_active <= 1'b1;
      end
      if (stat_accept && stat_last_q) begin
        bank_ended[ingress_bank] <= 1'b1;
        ingress_active <= 1'b0;
      end
      if (noise_start) begin
        noise_bank <= !noise_bank;
      end
      if (noise_done) begin
        bank_scaled[noise_target] <= 1'b1;
      end
      if (walk_done) begin
        bank_busy[walk_bank] <= 1'b0;
        walk_bank <= !walk_bank;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start_q) begin
      ingress_bank <= take_bank;
      bank_coreset[take_bank] <= pass_coreset_q;
      bank_residual[take_bank] <= '0;
    end
    if (stat_accept) begin
      bank_residual[ingress_bank] <= bank_residual[ingress_bank] + {8'd0, stat_res_q};
    end
    if (noise_start) begin
      noise_target <= noise_bank;
    end
    if (noise_done) begin
      bank_scale[noise_target] <= noise_scale;
    end
  end

  // bank_free is taken from the state after this cycle, so that it has
  // fallen by the time the next pass_start may arrive.
  always_comb begin
    busy_next = bank_busy;
    take_next = take_bank;
    if (pass_start_q) begin
      busy_next[take_bank] = 1'b1;
      take_next = !take_bank;
    end
    if (walk_done) begin
      busy_next[walk_bank] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_free <= 1'b0;
    end else begin
      bank_free <= !busy_next[take_next];
    end
  end

  // Noise scale
  assign noise_start = !noise_busy && bank_busy[noise_bank] && bank_ended[noise_bank] && !bank_scaled[noise_bank];

  pdcch_scorer_noise u_noise (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (noise_start),
    .residual_sum (bank_residual[noise_bank]),
    .cces         (cs_cces_q[8*bank_coreset[noise_bank] +: 8]),
    .busy         (noise_busy),
    .done         (noise_done),
    .scale        (noise_scale)
  );

  // Banks
  // Every macro input comes straight from a register. A bank is written by
  // its pass and read by its walk, never both at once. A word holds dat above
  // coh, and res is not stored because only the noise scale needs it.
  logic [1:0]           sram_enable;
  logic [1:0]           sram_write;
  logic [1:0][7:0]      sram_addr;
  logic [BANK_BITS-1:0] sram_wdata;
  logic [1:0][63:0]     sram_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_enable <= '0;
      sram_write <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        sram_write[bank] <= stat_accept && ingress_bank == 1'(bank);
        sram_enable[bank] <= (stat_accept && ingress_bank == 1'(bank)) || (walk_read && walk_bank == 1'(bank));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (stat_accept && ingress_bank == 1'(bank)) begin
        sram_addr[bank] <= stat_cce_q;
      end else if (walk_read && walk_bank == 1'(bank)) begin
        sram_addr[bank] <= walk_addr;
      end
    end
    if (stat_accept) begin
      sram_wdata <= {stat_dat_q, stat_coh_q};
    end
  end

  pdcch_sram u_bank0 (
    .clk    (clk),
    .enable (sram_enable[0]),
    .write  (sram_write[0]),
    .addr   (sram_addr[0]),
    .wdata  ({{(64-BANK_BITS){1'b0}}, sram_wdata}),
    .rdata  (sram_rdata[0])
  );

  pdcch_sram u_bank1 (
    .clk    (clk),
    .enable (sram_enable[1]),
    .write  (sram_write[1]),
    .addr   (sram_addr[1]),
    .wdata  ({{(64-BANK_BITS){1'b0}}, sram_wdata}),
    .rdata  (sram_rdata[1])
  );

  // Hashing
  logic  hash_done;

  pdcch_scorer_hash u_hash (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (slot_start_q),
    .slot_number  (slot_number_q),
    .cs_cces      (cs_cces_q),
    .ss_enable    (ss_enable_q),
    .ss_coreset   (ss_coreset_q),
    .ss_ue        (ss_ue_q),
    .ss_rnti      (ss_rnti_q),
    .ss_cands     (ss_cands_q),
    .done         (hash_done),
    .walk_coreset (walk_coreset),
    .walk_cce     (walk_check),
    .hit          (walk_hit)
  );

  // Walk
  // A walk starts once the metric pipe has drained, so that the scale and
  // CORESET of the previous walk can be held in one register each.
  logic                     node_valid;
  logic [31:0]              node_energy;
  logic                     node_carry;
  logic [11:0]              node_data;
  logic                     node_data_carry;
  logic [2:0]               node_level;
  logic [7:0]               node_first;
  logic [NUM_SEARCH_SPACES-1:0] node_mask;
  logic                     metric_valid;
  logic [METRIC_BITS-1:0]   metric;
  logic [2:0]               metric_level;
  logic [7:0]               metric_data;
  logic [PAYLOAD_BITS-12:0] metric_payload;
  logic                     metric_busy;
  logic                     list_busy;

  assign walk_start = !walk_busy && !metric_busy && hash_done
                   && bank_busy[walk_bank] && bank_scaled[walk_bank];

  always_ff @(posedge clk) begin
    if (walk_start) begin
      walk_coreset <= bank_coreset[walk_bank];
      walk_scale <= bank_scale[walk_bank];
    end
  end

  assign walk_word = sram_rdata[walk_bank][BANK_BITS-1:0];

  pdcch_scorer_walk u_walk (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (walk_start),
    .cces            (cs_cces_q[8*bank_coreset[walk_bank] +: 8]),
    .read_enable     (walk_read),
    .read_addr       (walk_addr),
    .read_word       (walk_word),
    .check_cce       (walk_check),
    .hit             (walk_hit),
    .node_valid      (node_valid),
    .node_energy     (node_energy),
    .node_carry      (node_carry),
    .node_data       (node_data),
    .node_data_carry (node_data_carry),
    .node_level      (node_level),
    .node_first      (node_first),
    .node_mask       (node_mask),
    .done            (walk_done),
    .busy            (walk_busy)
  );

  // Metric and ranked list
  pdcch_scorer_metric #(
    .PAYLOAD_BITS (PAYLOAD_BITS - 11)
  ) u_metric (
    .clk             (clk),
    .rst_n           (rst_n),
    .scale           (walk_scale),
    .node_valid      (node_valid),
    .node_energy     (node_energy),
    .node_carry      (node_carry),
    .node_data       (node_data),
    .node_data_carry (node_data_carry),
    .node_level      (node_level),
    .node_payload    ({node_mask, walk_coreset, node_first}),
    .metric_valid    (metric_valid),
    .metric          (metric),
    .metric_level    (metric_level),
    .metric_data     (metric_data),
    .metric_payload  (metric_payload),
    .busy            (metric_busy)
  );

  logic                     rank_valid;
  logic [METRIC_BITS-1:0]   rank_metric;
  logic [PAYLOAD_BITS-1:0]  rank_payload;
  logic [RANK_BITS-1:0]     out_rank;

  pdcch_rank_list #(
    .DEPTH        (LIST_DEPTH),
    .PAYLOAD_BITS (PAYLOAD_BITS)
  ) u_list (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (slot_start_q),
    .offer_valid   (metric_valid),
    .offer_metric  (metric),
    .offer_payload ({metric_data, metric_payload[13:8], metric_level, metric_payload[7:0]}),
    .busy          (list_busy),
    .read_rank     (out_rank),
    .read_valid    (rank_valid),
    .read_metric   (rank_metric),
    .read_payload  (rank_payload)
  );

  // Candidate port
  // cand_ready only enables the port registers, because the next descriptor
  // is already waiting at the list read port.
  logic  slot_closed;
  logic  out_start;
  logic  out_accept;
  logic [63:0] out_desc;

  assign out_start = slot_closed && !cand_valid && bank_busy == 2'b00 && !pass_start_q
                  && !walk_busy && !metric_busy && !list_busy;
  assign out_accept = cand_valid && cand_ready;

  assign out_desc[23:0] = rank_valid ? rank_metric : '0;
  assign out_desc[40:24] = rank_valid ? rank_payload[16:0] : '0;
  assign out_desc[45:41] = out_rank;
  assign out_desc[47:46] = slot_tag_q;
  assign out_desc[54:48] = slot_number_q;
  assign out_desc[62:55] = rank_valid ? rank_payload[24:17] : '0;
  assign out_desc[63] = !rank_valid;

  always_ff @(posedge clk) begin
    if (!rst_n || slot_start_q) begin
      slot_closed <= 1'b0;
      cand_valid <= 1'b0;
      slot_done <= 1'b0;
      out_rank <= '0;
    end else begin
      slot_done <= 1'b0;
      if (slot_close_q) begin
        slot_closed <= 1'b1;
      end
      if (out_start) begin
        cand_valid <= 1'b1;
        out_rank <= out_rank + RANK_BITS'(1);
      end else if (out_accept) begin
        if (cand_last) begin
          slot_closed <= 1'b0;
          cand_valid <= 1'b0;
          slot_done <= 1'b1;
          out_rank <= '0;
        end else begin
          out_rank <= out_rank + RANK_BITS'(1);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_start || (out_accept && !cand_last)) begin
      cand_desc <= out_desc;
      cand_last <= out_rank == RANK_BITS'(LIST_DEPTH - 1);
    end
  end

  // Scan chains are stitched in the flow
  assign scan_out = '0;

endmodule
