// Scan shift through every chain of a gate-level netlist
`timescale 1ns/1ps

module scan_shift_tb;

`ifdef LEVEL_PDCCH
  localparam int CHAINS = 16;
`else
  localparam int CHAINS = 2;
`endif
  localparam int MAX_LENGTH = 16384;
  localparam int MARGIN = 16;

  // Shift mode: both clocks at 100 MHz from one source, scan_en high
  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #5 clk = ~clk;

`ifdef LEVEL_PDCCH
  pdcch dut (
    .clk            (clk),
    .axi_clk        (clk),
    .rst_n          (1'b0),
    .axi_rst_n      (1'b0),
    .re0_valid      (1'b0),
    .re0_ready      (),
    .re0_data       ('0),
    .re0_symbol     ('0),
    .re0_prb        ('0),
    .re0_slot       ('0),
    .re1_valid      (1'b0),
    .re1_ready      (),
    .re1_data       ('0),
    .re1_symbol     ('0),
    .re1_prb        ('0),
    .re1_slot       ('0),
    .re2_valid      (1'b0),
    .re2_ready      (),
    .re2_data       ('0),
    .re2_symbol     ('0),
    .re2_prb        ('0),
    .re2_slot       ('0),
    .re3_valid      (1'b0),
    .re3_ready      (),
    .re3_data       ('0),
    .re3_symbol     ('0),
    .re3_prb        ('0),
    .re3_slot       ('0),
    .slot_strobe    (1'b0),
    .cand_valid     (),
    .cand_ready     (1'b0),
    .cand_desc      (),
    .cand_last      (),
    .s_axi_awvalid  (1'b0),
    .s_axi_awready  (),
    .s_axi_awaddr   ('0),
    .s_axi_wvalid   (1'b0),
    .s_axi_wready   (),
    .s_axi_wdata    ('0),
    .s_axi_wstrb    ('0),
    .s_axi_bvalid   (),
    .s_axi_bready   (1'b0),
    .s_axi_bresp    (),
    .s_axi_arvalid  (1'b0),
    .s_axi_arready  (),
    .s_axi_araddr   ('0),
    .s_axi_rvalid   (),
    .s_axi_rready   (1'b0),
    .s_axi_rdata    (),
    .s_axi_rresp    (),
    .irq            (),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`elsif LEVEL_PDCCH_FE
  pdcch_fe dut (
    .clk              (clk),
    .rst_n            (1'b0),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .re_valid         (1'b0),
    .re_ready         (),
    .re_data          ('0),
    .re_symbol        ('0),
    .re_prb           ('0),
    .re_slot          ('0),
    .thru_in_valid    (1'b0),
    .thru_in_ready    (),
    .thru_in_data     ('0),
    .thru_in_symbol   ('0),
    .thru_in_prb      ('0),
    .thru_in_slot     ('0),
    .thru_out_valid   (),
    .thru_out_ready   (1'b0),
    .thru_out_data    (),
    .thru_out_symbol  (),
    .thru_out_prb     (),
    .thru_out_slot    (),
    .slot_start       (1'b0),
    .slot_next        (2'b0),
    .slot_hold        (4'b0),
    .slot_active      (4'b0),
    .intake_close     (1'b0),
    .intake_done      (),
    .coreset_done     (),
    .cfg_slot_number  ('0),
    .cfg_enable       ('0),
    .cfg_first_symbol ('0),
    .cfg_duration     ('0),
    .cfg_interleaved  ('0),
    .cfg_bundle       ('0),
    .cfg_rows         ('0),
    .cfg_rb_start     ('0),
    .cfg_rb_count     ('0),
    .cfg_reg_count    ('0),
    .cfg_bundles      ('0),
    .cfg_columns      ('0),
    .cfg_shift        ('0),
    .cfg_nid          ('0),
    .cfg_dmrs_rb      ('0),
    .cfg_base         ('0),
    .rd_enable        ('0),
    .rd_addr          ('0),
    .rd_lane          ('0),
    .rd_data          ()
  );
`elsif LEVEL_PDCCH_SCORER
  pdcch_scorer dut (
    .clk              (clk),
    .rst_n            (1'b0),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .stat_valid       (1'b0),
    .stat_cce         ('0),
    .stat_data        ('0),
    .stat_last        (1'b0),
    .pass_start       (1'b0),
    .pass_coreset     ('0),
    .bank_free        (),
    .slot_start       (1'b0),
    .slot_close       (1'b0),
    .slot_done        (),
    .cfg_slot_number  ('0),
    .cfg_slot_tag     ('0),
    .cfg_cs_cces      ('0),
    .cfg_ss_enable    ('0),
    .cfg_ss_coreset   ('0),
    .cfg_ss_ue        ('0),
    .cfg_ss_rnti      ('0),
    .cfg_ss_cands     ('0),
    .cand_valid       (),
    .cand_ready       (1'b0),
    .cand_desc        (),
    .cand_last        ()
  );
`endif

  // Chains as traced: index, length, parity per line
  int     length [CHAINS];
  bit     parity [CHAINS];
  bit     pattern [CHAINS][MAX_LENGTH + MARGIN];
  int     first_error [CHAINS];
  int     compared [CHAINS];
  string  level;
  string  chain_file;
  int     seed;
  int     longest;

  initial begin
    int file;
    int index;
    int chain_length;
    int chain_parity;
    int failures;

    if (!$value$plusargs("level=%s", level))
      level = "?";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("chains=%s", chain_file))
      $fatal(1, "SCANSHIFT %s FAIL: no +chains file", level);
    file = $fopen(chain_file, "r");
    if (file == 0)
      $fatal(1, "SCANSHIFT %s FAIL: cannot read %s", level, chain_file);
    for (int i = 0; i < CHAINS; i++)
      length[i] = 0;
    while ($fscanf(file, "%d %d %d", index, chain_length, chain_parity) == 3) begin
      if (index >= CHAINS || chain_length > MAX_LENGTH)
        $fatal(1, "SCANSHIFT %s FAIL: chain %0d of length %0d is out of the bench's range", level, index, chain_length);
      length[index] = chain_length;
      parity[index] = chain_parity[0];
    end
    $fclose(file);

    // Random pattern on every chain
    void'($urandom(seed));
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (length[i] > longest)
        longest = length[i];
      first_error[i] = -1;
      compared[i] = 0;
    end
    for (int i = 0; i < CHAINS; i++)
      for (int t = 0; t < longest + MARGIN; t++)
        pattern[i][t] = 1'($urandom);

    // Shift
    // Inputs change and outputs are sampled at the falling edge. In cycle c,
    // scan_in carries bit c and scan_out shows bit c - L of its chain.
    for (int i = 0; i < CHAINS; i++)
      scan_in[i] = pattern[i][0];
    for (int cycle = 1; cycle < longest + MARGIN; cycle++) begin
      @(negedge clk);
      for (int i = 0; i < CHAINS; i++) begin
        if (length[i] > 0 && cycle >= length[i]) begin
          compared[i]++;
          if (scan_out[i] !== (pattern[i][cycle - length[i]] ^ parity[i]) && first_error[i] < 0)
            first_error[i] = cycle;
        end
        scan_in[i] = pattern[i][cycle];
      end
    end

    // Report
    failures = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (length[i] == 0) begin
        $display("SCANSHIFT %s chain %0d FAIL: not traced", level, i);
        failures++;
      end else if (first_error[i] >= 0 || compared[i] < MARGIN) begin
        $display("SCANSHIFT %s chain %0d length %0d FAIL: first mismatch in cycle %0d of %0d",
                 level, i, length[i], first_error[i], longest + MARGIN);
        failures++;
      end else begin
        $display("SCANSHIFT %s chain %0d length %0d PASS", level, i, length[i]);
      end
    end
    $display("SCANSHIFT %s bench %s: %0d cycles, %0d chains failed", level,
             failures == 0 ? "PASS" : "FAIL", longest + MARGIN, failures);
    $finish;
  end

endmodule
