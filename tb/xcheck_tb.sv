// Four-state check that no control output is unknown after a minimum-length reset
`timescale 1ns/1ps

module xcheck_tb;

  localparam int CORE_RESET_CYCLES = 8;
  localparam int AXI_RESET_CYCLES = 4;
  localparam int CHECK_CYCLES = 32;

  // Clocks with aligned rising edges
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  int   cycle = 0;

  initial forever begin
    #0.5 clk = 1'b1;
    #0.5 clk = 1'b0;
  end

  initial forever begin
    #0.5 axi_clk = 1'b1;
    #1.0 axi_clk = 1'b0;
    #0.5;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Resets released a quarter clk period after their last edge
  initial begin
    repeat (AXI_RESET_CYCLES) @(posedge axi_clk);
    #0.25 axi_rst_n = 1'b1;
  end

  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #0.25 rst_n = 1'b1;
  end

`ifdef LEVEL_PDCCH
  wire        re0_ready;
  wire        re1_ready;
  wire        re2_ready;
  wire        re3_ready;
  wire        cand_valid;
  wire [63:0] cand_desc;
  wire        cand_last;
  wire        s_axi_awready;
  wire        s_axi_wready;
  wire        s_axi_bvalid;
  wire [1:0]  s_axi_bresp;
  wire        s_axi_arready;
  wire        s_axi_rvalid;
  wire [31:0] s_axi_rdata;
  wire [1:0]  s_axi_rresp;
  wire        irq;
  wire [15:0] scan_out;

  pdcch dut (
    .clk            (clk),
    .axi_clk        (axi_clk),
    .rst_n          (rst_n),
    .axi_rst_n      (axi_rst_n),
    .re0_valid      (1'b0),
    .re0_ready      (re0_ready),
    .re0_data       ('0),
    .re0_symbol     ('0),
    .re0_prb        ('0),
    .re0_slot       ('0),
    .re1_valid      (1'b0),
    .re1_ready      (re1_ready),
    .re1_data       ('0),
    .re1_symbol     ('0),
    .re1_prb        ('0),
    .re1_slot       ('0),
    .re2_valid      (1'b0),
    .re2_ready      (re2_ready),
    .re2_data       ('0),
    .re2_symbol     ('0),
    .re2_prb        ('0),
    .re2_slot       ('0),
    .re3_valid      (1'b0),
    .re3_ready      (re3_ready),
    .re3_data       ('0),
    .re3_symbol     ('0),
    .re3_prb        ('0),
    .re3_slot       ('0),
    .slot_strobe    (1'b0),
    .cand_valid     (cand_valid),
    .cand_ready     (1'b0),
    .cand_desc      (cand_desc),
    .cand_last      (cand_last),
    .s_axi_awvalid  (1'b0),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   ('0),
    .s_axi_wvalid   (1'b0),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    ('0),
    .s_axi_wstrb    ('0),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (1'b0),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (1'b0),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   ('0),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (1'b0),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .irq            (irq),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );
`elsif LEVEL_PDCCH_FE
  wire         re_ready;
  wire         thru_in_ready;
  wire         thru_out_valid;
  wire [287:0] thru_out_data;
  wire [3:0]   thru_out_symbol;
  wire [8:0]   thru_out_prb;
  wire [1:0]   thru_out_slot;
  wire         intake_done;
  wire [2:0]   coreset_done;
  wire [191:0] rd_data;
  wire [1:0]   scan_out;

  pdcch_fe dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .scan_in          ('0),
    .scan_out         (scan_out),
    .re_valid         (1'b0),
    .re_ready         (re_ready),
    .re_data          ('0),
    .re_symbol        ('0),
    .re_prb           ('0),
    .re_slot          ('0),
    .thru_in_valid    (1'b0),
    .thru_in_ready    (thru_in_ready),
    .thru_in_data     ('0),
    .thru_in_symbol   ('0),
    .thru_in_prb      ('0),
    .thru_in_slot     ('0),
    .thru_out_valid   (thru_out_valid),
    .thru_out_ready   (1'b0),
    .thru_out_data    (thru_out_data),
    .thru_out_symbol  (thru_out_symbol),
    .thru_out_prb     (thru_out_prb),
    .thru_out_slot    (thru_out_slot),
    .slot_start       (1'b0),
    .slot_next        (2'b0),
    .slot_hold        (4'b0),
    .slot_active      (4'b0),
    .intake_close     (1'b0),
    .intake_done      (intake_done),
    .coreset_done     (coreset_done),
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
    .rd_data          (rd_data)
  );
`elsif LEVEL_PDCCH_SCORER
  wire        bank_free;
  wire        slot_done;
  wire        cand_valid;
  wire [63:0] cand_desc;
  wire        cand_last;
  wire [1:0]  scan_out;

  pdcch_scorer dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .scan_in          ('0),
    .scan_out         (scan_out),
    .stat_valid       (1'b0),
    .stat_cce         ('0),
    .stat_data        ('0),
    .stat_last        (1'b0),
    .pass_start       (1'b0),
    .pass_coreset     ('0),
    .bank_free        (bank_free),
    .slot_start       (1'b0),
    .slot_close       (1'b0),
    .slot_done        (slot_done),
    .cfg_slot_number  ('0),
    .cfg_slot_tag     ('0),
    .cfg_cs_cces      ('0),
    .cfg_ss_enable    ('0),
    .cfg_ss_coreset   ('0),
    .cfg_ss_ue        ('0),
    .cfg_ss_rnti      ('0),
    .cfg_ss_cands     ('0),
    .cand_valid       (cand_valid),
    .cand_ready       (1'b0),
    .cand_desc        (cand_desc),
    .cand_last        (cand_last)
  );
`endif

  // Checks
  // The script writes one check() line per control output into
  // xcheck_controls.svh. Outputs are sampled at the falling edge, from the
  // last clk edge of the minimum reset on.
  int    failures = 0;
  string level;
  bit    reported [64];

  task automatic check(input int index, input string name, input logic folded);
    if (folded === 1'bx) begin
      if (!reported[index])
        $display("XCHECK %s FAIL: %s is unknown in cycle %0d", level, name, cycle);
      reported[index] = 1'b1;
      failures++;
    end
  endtask

  initial begin
    if (!$value$plusargs("level=%s", level))
      level = "?";
    wait (cycle == CORE_RESET_CYCLES);
    repeat (CHECK_CYCLES + 1) begin
      @(negedge clk);
      `include "xcheck_controls.svh"
    end
    $display("XCHECK %s bench %s: cycles %0d to %0d, %0d unknown samples",
             level, failures == 0 ? "PASS" : "FAIL", CORE_RESET_CYCLES, CORE_RESET_CYCLES + CHECK_CYCLES, failures);
    $finish;
  end

endmodule
