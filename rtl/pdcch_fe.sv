// Antenna front end: takes one REG per cycle, correlates its DMRS against the
// locally generated pilots and stores one 64-bit word per REG in four banks.
// The gather reads three words per cycle once the slot's intake has closed.
module pdcch_fe
  import pdcch_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                        scan_en,
  input  logic [FE_SCAN_CHAINS-1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [FE_SCAN_CHAINS-1:0]   scan_out,

  // own RE stream
  input  logic                        re_valid,
  output logic                        re_ready,
  input  logic [RE_DATA_BITS-1:0]     re_data,
  input  logic [3:0]                  re_symbol,
  input  logic [8:0]                  re_prb,
  input  logic [1:0]                  re_slot,

  // feed-through of the east neighbour's stream
  input  logic                        thru_in_valid,
  output logic                        thru_in_ready,
  input  logic [RE_DATA_BITS-1:0]     thru_in_data,
  input  logic [3:0]                  thru_in_symbol,
  input  logic [8:0]                  thru_in_prb,
  input  logic [1:0]                  thru_in_slot,
  output logic                        thru_out_valid,
  input  logic                        thru_out_ready,
  output logic [RE_DATA_BITS-1:0]     thru_out_data,
  output logic [3:0]                  thru_out_symbol,
  output logic [8:0]                  thru_out_prb,
  output logic [1:0]                  thru_out_slot,

  // slot control
  input  logic                        slot_start,
  input  logic [1:0]                  slot_next,
  input  logic [3:0]                  slot_hold,
  input  logic [3:0]                  slot_active,
  input  logic                        intake_close,
  output logic                        intake_done,
  output logic [NUM_CORESETS-1:0]     coreset_done,

  // active configuration, CORESET c in the c-th field
  input  logic [6:0]                  cfg_slot_number,
  input  logic [NUM_CORESETS-1:0]     cfg_enable,
  input  logic [NUM_CORESETS*4-1:0]   cfg_first_symbol,
  input  logic [NUM_CORESETS*2-1:0]   cfg_duration,
  input  logic [NUM_CORESETS-1:0]     cfg_interleaved,
  input  logic [NUM_CORESETS*2-1:0]   cfg_bundle,
  input  logic [NUM_CORESETS*2-1:0]   cfg_rows,
  input  logic [NUM_CORESETS*9-1:0]   cfg_rb_start,
  input  logic [NUM_CORESETS*9-1:0]   cfg_rb_count,
  input  logic [NUM_CORESETS*10-1:0]  cfg_reg_count,
  input  logic [NUM_CORESETS*9-1:0]   cfg_bundles,
  input  logic [NUM_CORESETS*9-1:0]   cfg_columns,
  input  logic [NUM_CORESETS*9-1:0]   cfg_shift,
  input  logic [NUM_CORESETS*16-1:0]  cfg_nid,
  input  logic [NUM_CORESETS*9-1:0]   cfg_dmrs_rb,
  input  logic [NUM_CORESETS*8-1:0]   cfg_base,

  // gather reads
  input  logic [NUM_BANKS-1:0]        rd_enable,
  input  logic [NUM_BANKS*8-1:0]      rd_addr,
  input  logic [NUM_LANES*2-1:0]      rd_lane,
  output logic [NUM_LANES*64-1:0]     rd_data

);

  localparam int LATENCY_INDEX  = 8;
  localparam int LATENCY_ENERGY = 5;
  localparam int LATENCY_GOLD   = 13;
  localparam int LATENCY_WRITE  = 19;

  // Feed-through
  assign thru_out_valid  = thru_in_valid;
  assign thru_out_data   = thru_in_data;
  assign thru_out_symbol = thru_in_symbol;
  assign thru_out_prb    = thru_in_prb;
  assign thru_out_slot   = thru_in_slot;
  assign thru_in_ready   = thru_out_ready;

  // Scan chains are stitched in the flow, so scan_en and scan_in have no
  // load here.
  assign scan_out = '0;

  // Slot control
  logic                         start;
  logic                         prepare;
  logic                         live;
  logic                         closed;
  logic [1:0]                   next_tag;
  logic                         next_moved;
  logic [3:0]                   held_tags;
  logic [3:0]                   active_tags;
  logic                         backlog;
  logic                         issue_valid;
  logic                         write_valid;
  logic [1:0]                   write_coreset;

  logic [NUM_CORESETS-1:0]      enable_q;
  logic [NUM_CORESETS-1:0][9:0] reg_count_q;

  pdcch_fe_slot u_slot (
    .clk           (clk),
    .rst_n         (rst_n),
    .slot_start    (slot_start),
    .slot_next     (slot_next),
    .slot_hold     (slot_hold),
    .slot_active   (slot_active),
    .intake_close  (intake_close),
    .enable        (enable_q),
    .reg_count     (reg_count_q),
    .backlog       (backlog),
    .issue_valid   (issue_valid),
    .write_valid   (write_valid),
    .write_coreset (write_coreset),
    .start         (start),
    .prepare       (prepare),
    .live          (live),
    .closed        (closed),
    .next_tag      (next_tag),
    .next_moved    (next_moved),
    .held_tags     (held_tags),
    .active_tags   (active_tags),
    .intake_done   (intake_done),
    .coreset_done  (coreset_done)
  );

  // Active configuration, taken in the cycle after slot_start
  logic [6:0]                   slot_number_q;
  logic [NUM_CORESETS-1:0][3:0] first_symbol_q;
  logic [NUM_CORESETS-1:0][1:0] duration_q;
  logic [NUM_CORESETS-1:0]      interleaved_q;
  logic [NUM_CORESETS-1:0][1:0] bundle_q;
  logic [NUM_CORESETS-1:0][1:0] rows_q;
  logic [NUM_CORESETS-1:0][8:0] rb_start_q;
  logic [NUM_CORESETS-1:0][8:0] rb_count_q;
  logic [NUM_CORESETS-1:0][8:0] bundles_q;
  logic [NUM_CORESETS-1:0][8:0] columns_q;
  logic [NUM_CORESETS-1:0][8:0] shift_q;
  logic [NUM_CORESETS-1:0][15:0] nid_q;
  logic [NUM_CORESETS-1:0][8:0] dmrs_rb_q;
  logic [NUM_CORESETS-1:0][7:0] base_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= '0;
    end else if (start) begin
      enable_q <= cfg_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      slot_number_q  <= cfg_slot_number;
      first_symbol_q <= cfg_first_symbol;
      duration_q     <= cfg_duration;
      interleaved_q  <= cfg_interleaved;
      bundle_q       <= cfg_bundle;
      rows_q         <= cfg_rows;
      rb_start_q     <= cfg_rb_start;
      rb_count_q     <= cfg_rb_count;
      reg_count_q    <= cfg_reg_count;
      bundles_q      <= cfg_bundles;
      columns_q      <= cfg_columns;
      shift_q        <= cfg_shift;
      nid_q          <= cfg_nid;
      dmrs_rb_q      <= cfg_dmrs_rb;
      base_q         <= cfg_base;
    end
  end

  // Derived configuration, one cycle later
  logic [10:0]                  slot_term;
  logic [NUM_CORESETS-1:0][4:0] symbol_end;
  logic [NUM_CORESETS-1:0][9:0] rb_end;

  always_ff @(posedge clk) begin
    if (prepare) begin
      slot_term <= {slot_number_q, 4'b0} - {3'b0, slot_number_q, 1'b0};
      for (int c = 0; c < NUM_CORESETS; c++) begin
        symbol_end[c] <= 5'(first_symbol_q[c]) + 5'(duration_q[c]);
        rb_end[c]     <= 10'(rb_start_q[c]) + 10'(rb_count_q[c]);
      end
    end
  end

  // Ingress
  logic [1:0]              issue_coreset;
  logic [3:0]              issue_symbol;
  logic [8:0]              issue_prb;
  logic [2:0][23:0]        issue_dmrs;
  logic [8:0][23:0]        issue_data;

  pdcch_fe_ingress u_ingress (
    .clk           (clk),
    .rst_n         (rst_n),
    .re_valid      (re_valid),
    .re_ready      (re_ready),
    .re_data       (re_data),
    .re_symbol     (re_symbol),
    .re_prb        (re_prb),
    .re_slot       (re_slot),
    .start         (start),
    .live          (live),
    .closed        (closed),
    .next_tag      (next_tag),
    .next_moved    (next_moved),
    .held_tags     (held_tags),
    .active_tags   (active_tags),
    .enable        (enable_q),
    .first_symbol  (first_symbol_q),
    .symbol_end    (symbol_end),
    .rb_start      (rb_start_q),
    .rb_end        (rb_end),
    .issue_valid   (issue_valid),
    .issue_coreset (issue_coreset),
    .issue_symbol  (issue_symbol),
    .issue_prb     (issue_prb),
    .issue_dmrs    (issue_dmrs),
    .issue_data    (issue_data),
    .backlog       (backlog)
  );

  // Data-RE energy
  logic        dat_valid;
  logic [15:0] dat;

  pdcch_fe_energy u_energy (
    .clk         (clk),
    .rst_n       (rst_n),
    .issue_valid (issue_valid),
    .res         (issue_data),
    .dat_valid   (dat_valid),
    .dat         (dat)
  );

  // Bank and word
  logic       index_valid;
  logic [1:0] index_coreset;
  logic [1:0] index_bank;
  logic [7:0] index_word;

  pdcch_fe_index u_index (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (issue_valid),
    .in_coreset   (issue_coreset),
    .in_symbol    (issue_symbol),
    .in_prb       (issue_prb),
    .first_symbol (first_symbol_q),
    .duration     (duration_q),
    .interleaved  (interleaved_q),
    .bundle       (bundle_q),
    .rows         (rows_q),
    .rb_start     (rb_start_q),
    .bundles      (bundles_q),
    .columns      (columns_q),
    .shift        (shift_q),
    .base         (base_q),
    .out_valid    (index_valid),
    .out_coreset  (index_coreset),
    .out_bank     (index_bank),
    .out_word     (index_word)
  );

  // Pilots
  logic       pilot_valid;
  logic [5:0] pilot;

  pdcch_fe_gold u_gold (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (issue_valid),
    .in_coreset  (issue_coreset),
    .in_symbol   (issue_symbol),
    .in_prb      (issue_prb),
    .slot_term   (slot_term),
    .nid         (nid_q),
    .dmrs_rb     (dmrs_rb_q),
    .pilot_valid (pilot_valid),
    .pilot       (pilot)
  );

  // DMRS REs wait for their pilots
  logic        dmrs_valid;
  logic [71:0] dmrs;

  pdcch_fe_delay #(
    .WIDTH (72),
    .DEPTH (LATENCY_GOLD)
  ) u_dmrs_delay (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (issue_valid),
    .in_data   (issue_dmrs),
    .out_valid (dmrs_valid),
    .out_data  (dmrs)
  );

  // Correlator
  logic [15:0] est_i;
  logic [15:0] est_q;
  logic [15:0] res;

  pdcch_fe_correlate u_correlate (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (pilot_valid),
    .pilot     (pilot),
    .dmrs      (dmrs),
    .out_valid (write_valid),
    .est_i     (est_i),
    .est_q     (est_q),
    .res       (res)
  );

  // Energy and address wait for the estimate
  logic        dat_late_valid;
  logic [15:0] dat_late;
  logic        index_late_valid;
  logic [1:0]  write_bank;
  logic [7:0]  write_word;
  logic [63:0] write_data;

  pdcch_fe_delay #(
    .WIDTH (16),
    .DEPTH (LATENCY_WRITE - LATENCY_ENERGY)
  ) u_dat_delay (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (dat_valid),
    .in_data   (dat),
    .out_valid (dat_late_valid),
    .out_data  (dat_late)
  );

  pdcch_fe_delay #(
    .WIDTH (12),
    .DEPTH (LATENCY_WRITE - LATENCY_INDEX)
  ) u_index_delay (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (index_valid),
    .in_data   ({index_coreset, index_bank, index_word}),
    .out_valid (index_late_valid),
    .out_data  ({write_coreset, write_bank, write_word})
  );

  assign write_data = {dat_late, res, est_q, est_i};

  // Gather read registers, cycle 1 after the top's address register
  logic [NUM_BANKS-1:0]      read_enable_1;
  logic [NUM_BANKS-1:0]      read_enable_2;
  logic [NUM_BANKS-1:0][7:0] read_addr_1;
  logic [NUM_LANES-1:0][1:0] read_lane_1;
  logic [NUM_LANES-1:0][1:0] read_lane_2;
  logic                      read_data_live;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable_1 <= '0;
      read_enable_2 <= '0;
    end else begin
      read_enable_1 <= rd_enable;
      read_enable_2 <= read_enable_1;
    end
  end

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_read_addr
    always_ff @(posedge clk) begin
      if (rd_enable[b]) begin
        read_addr_1[b] <= rd_addr[8*b +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    read_lane_1 <= rd_lane;
  end

  always_ff @(posedge clk) begin
    if (read_enable_1 != '0) begin
      read_lane_2 <= read_lane_1;
    end
  end

  // Banks: one REG write or one gather read per bank and cycle
  logic [NUM_BANKS-1:0]       bank_write;
  logic [NUM_BANKS-1:0]       bank_enable;
  logic [NUM_BANKS-1:0][7:0]  bank_addr;
  logic [NUM_BANKS-1:0][63:0] bank_rdata;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_write[b]  = write_valid && write_bank == 2'(b) && !read_enable_1[b];
      bank_enable[b] = bank_write[b] || read_enable_1[b];
      bank_addr[b]   = read_enable_1[b] ? read_addr_1[b] : write_word;
    end
  end

  pdcch_sram u_bank0 (
    .clk   (clk),
    .enable(bank_enable[0]),
    .write (bank_write[0]),
    .addr  (bank_addr[0]),
    .wdata (write_data),
    .rdata (bank_rdata[0])
  );

  pdcch_sram u_bank1 (
    .clk   (clk),
    .enable(bank_enable[1]),
    .write (bank_write[1]),
    .addr  (bank_addr[1]),
    .wdata (write_data),
    .rdata (bank_rdata[1])
  );

  pdcch_sram u_bank2 (
    .clk   (clk),
    .enable(bank_enable[2]),
    .write (bank_write[2]),
    .addr  (bank_addr[2]),
    .wdata (write_data),
    .rdata (bank_rdata[2])
  );

  pdcch_sram u_bank3 (
    .clk   (clk),
    .enable(bank_enable[3]),
    .write (bank_write[3]),
    .addr  (bank_addr[3]),
    .wdata (write_data),
    .rdata (bank_rdata[3])
  );

  // Lane select and read-data register, cycle 3. A bank that was not read
  // drives an unknown word, so each lane is masked with the delayed enable.
  // The register loads once more after the last read so that it returns to
  // zero, and its reset value of one clears it during reset.
  logic [NUM_LANES-1:0][63:0] lane_data;

  always_comb begin
    for (int t = 0; t < NUM_LANES; t++) begin
      lane_data[t] = '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (read_lane_2[t] == 2'(b) && read_enable_2[b]) begin
          lane_data[t] = lane_data[t] | bank_rdata[b];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_data_live <= 1'b1;
    end else begin
      read_data_live <= read_enable_2 != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable_2 != '0 || read_data_live) begin
      rd_data <= lane_data;
    end
  end

  // Checks
  // They run from the first reset on, since a simulation may start from
  // any state.
  bit checks_on = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst_n && checks_on) begin
      a_write_apart_from_reads: assert (!(write_valid && read_enable_1 != '0));
      a_pilot_aligned: assert (pilot_valid == dmrs_valid);
      a_word_aligned: assert (write_valid == dat_late_valid && write_valid == index_late_valid);
    end
  end

endmodule
