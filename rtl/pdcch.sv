// PDCCH candidate pre-screener: four antenna front ends, the gather and
// combiner on the spine, and the scorer that ranks the hashed candidates.
module pdcch
  import pdcch_pkg::*;
(
  input  logic                         clk,
  input  logic                         axi_clk,
  input  logic                         rst_n,
  input  logic                         axi_rst_n,

  // RE stream 0
  input  logic                         re0_valid,
  output logic                         re0_ready,
  input  logic [RE_DATA_BITS-1:0]      re0_data,
  input  logic [3:0]                   re0_symbol,
  input  logic [8:0]                   re0_prb,
  input  logic [1:0]                   re0_slot,

  // RE stream 1
  input  logic                         re1_valid,
  output logic                         re1_ready,
  input  logic [RE_DATA_BITS-1:0]      re1_data,
  input  logic [3:0]                   re1_symbol,
  input  logic [8:0]                   re1_prb,
  input  logic [1:0]                   re1_slot,

  // RE stream 2
  input  logic                         re2_valid,
  output logic                         re2_ready,
  input  logic [RE_DATA_BITS-1:0]      re2_data,
  input  logic [3:0]                   re2_symbol,
  input  logic [8:0]                   re2_prb,
  input  logic [1:0]                   re2_slot,

  // RE stream 3
  input  logic                         re3_valid,
  output logic                         re3_ready,
  input  logic [RE_DATA_BITS-1:0]      re3_data,
  input  logic [3:0]                   re3_symbol,
  input  logic [8:0]                   re3_prb,
  input  logic [1:0]                   re3_slot,

  // slot strobe and candidate port
  input  logic                         slot_strobe,
  output logic                         cand_valid,
  input  logic                         cand_ready,
  output logic [63:0]                  cand_desc,
  output logic                         cand_last,

  // AXI4-Lite slave
  input  logic                         s_axi_awvalid,
  output logic                         s_axi_awready,
  input  logic [11:0]                  s_axi_awaddr,
  input  logic                         s_axi_wvalid,
  output logic                         s_axi_wready,
  input  logic [31:0]                  s_axi_wdata,
  input  logic [3:0]                   s_axi_wstrb,
  output logic                         s_axi_bvalid,
  input  logic                         s_axi_bready,
  output logic [1:0]                   s_axi_bresp,
  input  logic                         s_axi_arvalid,
  output logic                         s_axi_arready,
  input  logic [11:0]                  s_axi_araddr,
  output logic                         s_axi_rvalid,
  input  logic                         s_axi_rready,
  output logic [31:0]                  s_axi_rdata,
  output logic [1:0]                   s_axi_rresp,

  // interrupt and test
  output logic                         irq,
  input  logic                         scan_en,
  input  logic [TOP_SCAN_CHAINS-1:0]   scan_in,
  output logic [TOP_SCAN_CHAINS-1:0]   scan_out
);

  localparam int LANE_BITS = NUM_LANES * 64;

  // resets
  logic core_sync_n;
  logic axi_sync_n;
  (* keep *) logic core_rst_n;

  // AXI4-Lite requests
  logic        wr_req;
  logic [9:0]  wr_addr;
  logic [31:0] wr_data;
  logic [3:0]  wr_strb;
  logic        wr_done;
  logic        wr_error;
  logic        rd_req;
  logic [9:0]  rd_addr;
  logic        rd_done;
  logic        rd_error;
  logic [31:0] rd_data;

  // register file and controller
  logic        take_pending;
  logic        take_active;
  logic        status_active;
  logic        status_pending;
  logic        status_incomplete;
  logic [NUM_CORESETS-1:0] status_missing;
  logic [1:0]  status_tag;
  logic        event_slot_done;
  logic        event_overrun;
  logic        event_incomplete;
  logic [7:0]  perf_latency;
  logic [15:0] perf_pass_cycles;
  logic [7:0]  perf_pass_cces;
  logic [31:0] perf_slots;

  // active configuration
  logic [6:0]                       act_slot;
  logic [NUM_CORESETS*12-1:0]       act_cs_cfg;
  logic [NUM_CORESETS*18-1:0]       act_cs_rb;
  logic [NUM_CORESETS*9-1:0]        act_cs_shift;
  logic [NUM_CORESETS*25-1:0]       act_cs_dmrs;
  logic [NUM_CORESETS*8-1:0]        act_cs_base;
  logic [NUM_SEARCH_SPACES*4-1:0]   act_ss_cfg;
  logic [NUM_SEARCH_SPACES*16-1:0]  act_ss_rnti;
  logic [NUM_SEARCH_SPACES*20-1:0]  act_ss_cands;
  logic [NUM_CORESETS*10-1:0]       cfg_reg_count;
  logic [NUM_CORESETS*9-1:0]        cfg_bundles;
  logic [NUM_CORESETS*9-1:0]        cfg_columns;
  logic [NUM_CORESETS*9-1:0]        cfg_shift;
  logic [NUM_CORESETS*8-1:0]        cfg_cces;

  // configuration fields for the front ends
  logic [NUM_CORESETS-1:0]          cfg_enable;
  logic [NUM_CORESETS*4-1:0]        cfg_first_symbol;
  logic [NUM_CORESETS*2-1:0]        cfg_duration;
  logic [NUM_CORESETS-1:0]          cfg_interleaved;
  logic [NUM_CORESETS*2-1:0]        cfg_bundle;
  logic [NUM_CORESETS*2-1:0]        cfg_rows;
  logic [NUM_CORESETS*9-1:0]        cfg_rb_start;
  logic [NUM_CORESETS*9-1:0]        cfg_rb_count;
  logic [NUM_CORESETS*16-1:0]       cfg_nid;
  logic [NUM_CORESETS*9-1:0]        cfg_dmrs_rb;
  logic [NUM_SEARCH_SPACES-1:0]     cfg_ss_enable;
  logic [NUM_SEARCH_SPACES*2-1:0]   cfg_ss_coreset;
  logic [NUM_SEARCH_SPACES-1:0]     cfg_ss_ue;

  // slot control
  logic        slot_start;
  logic [1:0]  slot_tag;
  logic [1:0]  slot_next;
  logic [3:0]  slot_hold;
  logic [3:0]  slot_active;
  logic        intake_close;
  logic [NUM_ANTENNAS-1:0] intake_done;
  logic [NUM_ANTENNAS*NUM_CORESETS-1:0] coreset_done;
  logic        pass_start;
  logic [1:0]  pass_coreset;
  logic        slot_close;
  logic        bank_free;
  logic        slot_done;

  // gather, with a copy of the mode and read registers for every antenna
  logic [NUM_ANTENNAS*2-1:0]           gather_mode;
  logic [NUM_ANTENNAS*NUM_BANKS-1:0]   rd_enable;
  logic [NUM_ANTENNAS*NUM_BANKS*8-1:0] rd_addr_bus;
  logic [NUM_ANTENNAS*NUM_LANES*2-1:0] rd_lane;
  logic        addr_valid;
  logic        addr_half;
  logic        addr_first;
  logic        addr_last;
  logic [NUM_ANTENNAS*LANE_BITS-1:0] gather_data;
  logic        stat_valid;
  logic [7:0]  stat_cce;
  logic [63:0] stat_data;
  logic        stat_last;

  // feed-through between the front ends of a row
  logic                    thru0_valid;
  logic                    thru0_ready;
  logic [RE_DATA_BITS-1:0] thru0_data;
  logic [3:0]              thru0_symbol;
  logic [8:0]              thru0_prb;
  logic [1:0]              thru0_slot;
  logic                    thru2_valid;
  logic                    thru2_ready;
  logic [RE_DATA_BITS-1:0] thru2_data;
  logic [3:0]              thru2_symbol;
  logic [8:0]              thru2_prb;
  logic [1:0]              thru2_slot;

  // Reset synchronizers, and the registered core reset that the top's own
  // logic and the partitions share.
  pdcch_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (core_sync_n)
  );

  pdcch_reset_sync u_axi_reset (
    .clk       (axi_clk),
    .rst_in_n  (axi_rst_n),
    .rst_out_n (axi_sync_n)
  );

  // The top's own logic and each partition take their own copy of the core
  // reset, registered beside its loads, since one register could not reach
  // all five partitions' pins along the spine in a cycle. keep, and a
  // process for each copy, stop synthesis from merging the equal copies.
  (* keep *) logic [NUM_ANTENNAS:0] partition_rst_n;

  always_ff @(posedge clk) begin
    core_rst_n <= core_sync_n;
  end

  for (genvar p = 0; p <= NUM_ANTENNAS; p++) begin : g_partition_reset
    always_ff @(posedge clk) begin
      partition_rst_n[p] <= core_sync_n;
    end
  end

  // AXI4-Lite slave and register file
  pdcch_axi_slave u_axi_slave (
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_sync_n),
    .core_rst_n    (core_rst_n),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .wr_req        (wr_req),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .wr_strb       (wr_strb),
    .wr_done       (wr_done),
    .wr_error      (wr_error),
    .rd_req        (rd_req),
    .rd_addr       (rd_addr),
    .rd_done       (rd_done),
    .rd_error      (rd_error),
    .rd_data       (rd_data)
  );

  pdcch_regfile u_regfile (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .axi_rst_n         (axi_sync_n),
    .wr_req            (wr_req),
    .wr_addr           (wr_addr),
    .wr_data           (wr_data),
    .wr_strb           (wr_strb),
    .wr_done           (wr_done),
    .wr_error          (wr_error),
    .rd_req            (rd_req),
    .rd_addr           (rd_addr),
    .rd_done           (rd_done),
    .rd_error          (rd_error),
    .rd_data           (rd_data),
    .take_pending      (take_pending),
    .take_active       (take_active),
    .status_active     (status_active),
    .status_pending    (status_pending),
    .status_incomplete (status_incomplete),
    .status_missing    (status_missing),
    .status_tag        (status_tag),
    .event_slot_done   (event_slot_done),
    .event_overrun     (event_overrun),
    .event_incomplete  (event_incomplete),
    .perf_latency      (perf_latency),
    .perf_pass_cycles  (perf_pass_cycles),
    .perf_pass_cces    (perf_pass_cces),
    .perf_slots        (perf_slots),
    .irq               (irq),
    .act_slot          (act_slot),
    .act_cs_cfg        (act_cs_cfg),
    .act_cs_rb         (act_cs_rb),
    .act_cs_shift      (act_cs_shift),
    .act_cs_dmrs       (act_cs_dmrs),
    .act_cs_base       (act_cs_base),
    .act_ss_cfg        (act_ss_cfg),
    .act_ss_rnti       (act_ss_rnti),
    .act_ss_cands      (act_ss_cands)
  );

  // slot and pass controller
  pdcch_slot_ctrl u_slot_ctrl (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .slot_strobe       (slot_strobe),
    .take_pending      (take_pending),
    .take_active       (take_active),
    .status_active     (status_active),
    .status_pending    (status_pending),
    .status_incomplete (status_incomplete),
    .status_missing    (status_missing),
    .status_tag        (status_tag),
    .event_slot_done   (event_slot_done),
    .event_overrun     (event_overrun),
    .event_incomplete  (event_incomplete),
    .cfg_enable        (cfg_enable),
    .cfg_duration      (cfg_duration),
    .cfg_interleaved   (cfg_interleaved),
    .cfg_bundle        (cfg_bundle),
    .cfg_rows          (cfg_rows),
    .cfg_rb_count      (cfg_rb_count),
    .cfg_shift_raw     (act_cs_shift),
    .cfg_reg_count     (cfg_reg_count),
    .cfg_bundles       (cfg_bundles),
    .cfg_columns       (cfg_columns),
    .cfg_shift         (cfg_shift),
    .cfg_cces          (cfg_cces),
    .slot_start        (slot_start),
    .slot_tag          (slot_tag),
    .slot_next         (slot_next),
    .slot_hold         (slot_hold),
    .slot_active       (slot_active),
    .intake_close      (intake_close),
    .intake_done       (intake_done),
    .coreset_done      (coreset_done),
    .pass_start        (pass_start),
    .pass_coreset      (pass_coreset),
    .slot_close        (slot_close),
    .bank_free         (bank_free),
    .slot_done         (slot_done),
    .stat_last         (stat_last)
  );

  // configuration fields
  for (genvar c = 0; c < NUM_CORESETS; c++) begin : g_coreset
    assign cfg_enable[c] = act_cs_cfg[12*c];
    assign cfg_first_symbol[4*c +: 4] = act_cs_cfg[12*c+1 +: 4];
    assign cfg_duration[2*c +: 2] = act_cs_cfg[12*c+5 +: 2];
    assign cfg_interleaved[c] = act_cs_cfg[12*c+7];
    assign cfg_bundle[2*c +: 2] = act_cs_cfg[12*c+8 +: 2];
    assign cfg_rows[2*c +: 2] = act_cs_cfg[12*c+10 +: 2];
    assign cfg_rb_start[9*c +: 9] = act_cs_rb[18*c +: 9];
    assign cfg_rb_count[9*c +: 9] = act_cs_rb[18*c+9 +: 9];
    assign cfg_nid[16*c +: 16] = act_cs_dmrs[25*c +: 16];
    assign cfg_dmrs_rb[9*c +: 9] = act_cs_dmrs[25*c+16 +: 9];
  end

  for (genvar s = 0; s < NUM_SEARCH_SPACES; s++) begin : g_search_space
    assign cfg_ss_enable[s] = act_ss_cfg[4*s];
    assign cfg_ss_coreset[2*s +: 2] = act_ss_cfg[4*s+1 +: 2];
    assign cfg_ss_ue[s] = act_ss_cfg[4*s+3];
  end

  // address generator, started with the scorer's pass_start
  pdcch_addr_gen u_addr_gen (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .start       (pass_start),
    .interleaved (cfg_interleaved[pass_coreset]),
    .bundle_code (cfg_bundle[2*pass_coreset +: 2]),
    .rows_code   (cfg_rows[2*pass_coreset +: 2]),
    .bundles     (cfg_bundles[9*pass_coreset +: 9]),
    .columns     (cfg_columns[9*pass_coreset +: 9]),
    .base        (act_cs_base[8*pass_coreset +: 8]),
    .cces        (cfg_cces[8*pass_coreset +: 8]),
    .gather_mode (gather_mode),
    .rd_enable   (rd_enable),
    .rd_addr     (rd_addr_bus),
    .rd_lane     (rd_lane),
    .addr_valid  (addr_valid),
    .addr_half   (addr_half),
    .addr_first  (addr_first),
    .addr_last   (addr_last)
  );

  // gather and combiner
  pdcch_combiner u_combiner (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .pass_start (pass_start),
    .mode       (gather_mode),
    .addr_valid (addr_valid),
    .addr_half  (addr_half),
    .addr_last  (addr_last),
    .rd_data    (gather_data),
    .stat_valid (stat_valid),
    .stat_cce   (stat_cce),
    .stat_data  (stat_data),
    .stat_last  (stat_last)
  );

  pdcch_perf u_perf (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .addr_valid       (addr_valid),
    .addr_half        (addr_half),
    .addr_first       (addr_first),
    .addr_last        (addr_last),
    .stat_valid       (stat_valid),
    .stat_cce         (stat_cce),
    .slot_done        (event_slot_done),
    .perf_latency     (perf_latency),
    .perf_pass_cycles (perf_pass_cycles),
    .perf_pass_cces   (perf_pass_cces),
    .perf_slots       (perf_slots)
  );

  // front ends
  pdcch_fe u_fe0 (
    .clk              (clk),
    .rst_n            (partition_rst_n[0]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[1:0]),
    .scan_out         (scan_out[1:0]),
    .re_valid         (re0_valid),
    .re_ready         (re0_ready),
    .re_data          (re0_data),
    .re_symbol        (re0_symbol),
    .re_prb           (re0_prb),
    .re_slot          (re0_slot),
    .thru_in_valid    (re1_valid),
    .thru_in_ready    (re1_ready),
    .thru_in_data     (re1_data),
    .thru_in_symbol   (re1_symbol),
    .thru_in_prb      (re1_prb),
    .thru_in_slot     (re1_slot),
    .thru_out_valid   (thru0_valid),
    .thru_out_ready   (thru0_ready),
    .thru_out_data    (thru0_data),
    .thru_out_symbol  (thru0_symbol),
    .thru_out_prb     (thru0_prb),
    .thru_out_slot    (thru0_slot),
    .slot_start       (slot_start),
    .slot_next        (slot_next),
    .slot_hold        (slot_hold),
    .slot_active      (slot_active),
    .intake_close     (intake_close),
    .intake_done      (intake_done[0]),
    .coreset_done     (coreset_done[0 +: NUM_CORESETS]),
    .cfg_slot_number  (act_slot),
    .cfg_enable       (cfg_enable),
    .cfg_first_symbol (cfg_first_symbol),
    .cfg_duration     (cfg_duration),
    .cfg_interleaved  (cfg_interleaved),
    .cfg_bundle       (cfg_bundle),
    .cfg_rows         (cfg_rows),
    .cfg_rb_start     (cfg_rb_start),
    .cfg_rb_count     (cfg_rb_count),
    .cfg_reg_count    (cfg_reg_count),
    .cfg_bundles      (cfg_bundles),
    .cfg_columns      (cfg_columns),
    .cfg_shift        (cfg_shift),
    .cfg_nid          (cfg_nid),
    .cfg_dmrs_rb      (cfg_dmrs_rb),
    .cfg_base         (act_cs_base),
    .rd_enable        (rd_enable[0 +: NUM_BANKS]),
    .rd_addr          (rd_addr_bus[0 +: NUM_BANKS*8]),
    .rd_lane          (rd_lane[0 +: NUM_LANES*2]),
    .rd_data          (gather_data[0 +: LANE_BITS])
  );

  pdcch_fe u_fe1 (
    .clk              (clk),
    .rst_n            (partition_rst_n[1]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3:2]),
    .scan_out         (scan_out[3:2]),
    .re_valid         (thru0_valid),
    .re_ready         (thru0_ready),
    .re_data          (thru0_data),
    .re_symbol        (thru0_symbol),
    .re_prb           (thru0_prb),
    .re_slot          (thru0_slot),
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
    .slot_start       (slot_start),
    .slot_next        (slot_next),
    .slot_hold        (slot_hold),
    .slot_active      (slot_active),
    .intake_close     (intake_close),
    .intake_done      (intake_done[1]),
    .coreset_done     (coreset_done[NUM_CORESETS +: NUM_CORESETS]),
    .cfg_slot_number  (act_slot),
    .cfg_enable       (cfg_enable),
    .cfg_first_symbol (cfg_first_symbol),
    .cfg_duration     (cfg_duration),
    .cfg_interleaved  (cfg_interleaved),
    .cfg_bundle       (cfg_bundle),
    .cfg_rows         (cfg_rows),
    .cfg_rb_start     (cfg_rb_start),
    .cfg_rb_count     (cfg_rb_count),
    .cfg_reg_count    (cfg_reg_count),
    .cfg_bundles      (cfg_bundles),
    .cfg_columns      (cfg_columns),
    .cfg_shift        (cfg_shift),
    .cfg_nid          (cfg_nid),
    .cfg_dmrs_rb      (cfg_dmrs_rb),
    .cfg_base         (act_cs_base),
    .rd_enable        (rd_enable[NUM_BANKS +: NUM_BANKS]),
    .rd_addr          (rd_addr_bus[NUM_BANKS*8 +: NUM_BANKS*8]),
    .rd_lane          (rd_lane[NUM_LANES*2 +: NUM_LANES*2]),
    .rd_data          (gather_data[LANE_BITS +: LANE_BITS])
  );

  pdcch_fe u_fe2 (
    .clk              (clk),
    .rst_n            (partition_rst_n[2]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[5:4]),
    .scan_out         (scan_out[5:4]),
    .re_valid         (re2_valid),
    .re_ready         (re2_ready),
    .re_data          (re2_data),
    .re_symbol        (re2_symbol),
    .re_prb           (re2_prb),
    .re_slot          (re2_slot),
    .thru_in_valid    (re3_valid),
    .thru_in_ready    (re3_ready),
    .thru_in_data     (re3_data),
    .thru_in_symbol   (re3_symbol),
    .thru_in_prb      (re3_prb),
    .thru_in_slot     (re3_slot),
    .thru_out_valid   (thru2_valid),
    .thru_out_ready   (thru2_ready),
    .thru_out_data    (thru2_data),
    .thru_out_symbol  (thru2_symbol),
    .thru_out_prb     (thru2_prb),
    .thru_out_slot    (thru2_slot),
    .slot_start       (slot_start),
    .slot_next        (slot_next),
    .slot_hold        (slot_hold),
    .slot_active      (slot_active),
    .intake_close     (intake_close),
    .intake_done      (intake_done[2]),
    .coreset_done     (coreset_done[2*NUM_CORESETS +: NUM_CORESETS]),
    .cfg_slot_number  (act_slot),
    .cfg_enable       (cfg_enable),
    .cfg_first_symbol (cfg_first_symbol),
    .cfg_duration     (cfg_duration),
    .cfg_interleaved  (cfg_interleaved),
    .cfg_bundle       (cfg_bundle),
    .cfg_rows         (cfg_rows),
    .cfg_rb_start     (cfg_rb_start),
    .cfg_rb_count     (cfg_rb_count),
    .cfg_reg_count    (cfg_reg_count),
    .cfg_bundles      (cfg_bundles),
    .cfg_columns      (cfg_columns),
    .cfg_shift        (cfg_shift),
    .cfg_nid          (cfg_nid),
    .cfg_dmrs_rb      (cfg_dmrs_rb),
    .cfg_base         (act_cs_base),
    .rd_enable        (rd_enable[2*NUM_BANKS +: NUM_BANKS]),
    .rd_addr          (rd_addr_bus[2*NUM_BANKS*8 +: NUM_BANKS*8]),
    .rd_lane          (rd_lane[2*NUM_LANES*2 +: NUM_LANES*2]),
    .rd_data          (gather_data[2*LANE_BITS +: LANE_BITS])
  );

  pdcch_fe u_fe3 (
    .clk              (clk),
    .rst_n            (partition_rst_n[3]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:6]),
    .scan_out         (scan_out[7:6]),
    .re_valid         (thru2_valid),
    .re_ready         (thru2_ready),
    .re_data          (thru2_data),
    .re_symbol        (thru2_symbol),
    .re_prb           (thru2_prb),
    .re_slot          (thru2_slot),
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
    .slot_start       (slot_start),
    .slot_next        (slot_next),
    .slot_hold        (slot_hold),
    .slot_active      (slot_active),
    .intake_close     (intake_close),
    .intake_done      (intake_done[3]),
    .coreset_done     (coreset_done[3*NUM_CORESETS +: NUM_CORESETS]),
    .cfg_slot_number  (act_slot),
    .cfg_enable       (cfg_enable),
    .cfg_first_symbol (cfg_first_symbol),
    .cfg_duration     (cfg_duration),
    .cfg_interleaved  (cfg_interleaved),
    .cfg_bundle       (cfg_bundle),
    .cfg_rows         (cfg_rows),
    .cfg_rb_start     (cfg_rb_start),
    .cfg_rb_count     (cfg_rb_count),
    .cfg_reg_count    (cfg_reg_count),
    .cfg_bundles      (cfg_bundles),
    .cfg_columns      (cfg_columns),
    .cfg_shift        (cfg_shift),
    .cfg_nid          (cfg_nid),
    .cfg_dmrs_rb      (cfg_dmrs_rb),
    .cfg_base         (act_cs_base),
    .rd_enable        (rd_enable[3*NUM_BANKS +: NUM_BANKS]),
    .rd_addr          (rd_addr_bus[3*NUM_BANKS*8 +: NUM_BANKS*8]),
    .rd_lane          (rd_lane[3*NUM_LANES*2 +: NUM_LANES*2]),
    .rd_data          (gather_data[3*LANE_BITS +: LANE_BITS])
  );

  // scorer
  pdcch_scorer u_scorer (
    .clk             (clk),
    .rst_n           (partition_rst_n[NUM_ANTENNAS]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[9:8]),
    .scan_out        (scan_out[9:8]),
    .stat_valid      (stat_valid),
    .stat_cce        (stat_cce),
    .stat_data       (stat_data),
    .stat_last       (stat_last),
    .pass_start      (pass_start),
    .pass_coreset    (pass_coreset),
    .bank_free       (bank_free),
    .slot_start      (slot_start),
    .slot_close      (slot_close),
    .slot_done       (slot_done),
    .cfg_slot_number (act_slot),
    .cfg_slot_tag    (slot_tag),
    .cfg_cs_cces     (cfg_cces),
    .cfg_ss_enable   (cfg_ss_enable),
    .cfg_ss_coreset  (cfg_ss_coreset),
    .cfg_ss_ue       (cfg_ss_ue),
    .cfg_ss_rnti     (act_ss_rnti),
    .cfg_ss_cands    (act_ss_cands),
    .cand_valid      (cand_valid),
    .cand_ready      (cand_ready),
    .cand_desc       (cand_desc),
    .cand_last       (cand_last)
  );

  // The top's own chains are inserted in the flow.
  assign scan_out[TOP_SCAN_CHAINS-1:10] = '0;

endmodule

