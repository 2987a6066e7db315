// Register file on clk: the shadow, pending and active configuration sets,
// status, interrupt and performance registers, and the core side of the
// AXI4-Lite handshake. A request is performed in the first clk cycle in which
// its toggle differs from the done toggle. A read that meets a write waits
// one cycle, so it returns the value just written. A read takes its address
// into a clk register and answers two cycles later, after a word select within
// each register group and a select between the groups.
module pdcch_regfile
  import pdcch_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_rst_n,

  // requests from the AXI4-Lite slave
  input  logic        wr_req,
  input  logic [9:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic [3:0]  wr_strb,
  output logic        wr_done,
  output logic        wr_error,
  input  logic        rd_req,
  input  logic [9:0]  rd_addr,
  output logic        rd_done,
  output logic        rd_error,
  output logic [31:0] rd_data,

  // set copies, status and events from the slot controller
  input  logic        take_pending,
  input  logic        take_active,
  input  logic        status_active,
  input  logic        status_pending,
  input  logic        status_incomplete,
  input  logic [2:0]  status_missing,
  input  logic [1:0]  status_tag,
  input  logic        event_slot_done,
  input  logic        event_overrun,
  input  logic        event_incomplete,
  input  logic [7:0]  perf_latency,
  input  logic [15:0] perf_pass_cycles,
  input  logic [7:0]  perf_pass_cces,
  input  logic [31:0] perf_slots,
  output logic        irq,

  // active configuration, register images
  output logic [6:0]                     act_slot,
  output logic [NUM_CORESETS*12-1:0]     act_cs_cfg,
  output logic [NUM_CORESETS*18-1:0]     act_cs_rb,
  output logic [NUM_CORESETS*9-1:0]      act_cs_shift,
  output logic [NUM_CORESETS*25-1:0]     act_cs_dmrs,
  output logic [NUM_CORESETS*8-1:0]      act_cs_base,
  output logic [NUM_SEARCH_SPACES*4-1:0] act_ss_cfg,
  output logic [NUM_SEARCH_SPACES*16-1:0] act_ss_rnti,
  output logic [NUM_SEARCH_SPACES*20-1:0] act_ss_cands
);

  // word addresses
  localparam logic [9:0] ID_INDEX = 10'h000;
  localparam logic [9:0] PARAMS_INDEX = 10'h001;
  localparam logic [9:0] STATUS_INDEX = 10'h002;
  localparam logic [9:0] IRQ_STATUS_INDEX = 10'h003;
  localparam logic [9:0] IRQ_ENABLE_INDEX = 10'h004;
  localparam logic [9:0] SLOT_INDEX = 10'h005;
  localparam int CS_INDEX = 16;
  localparam int CS_STRIDE = 8;
  localparam int SS_INDEX = 64;
  localparam int SS_STRIDE = 4;
  localparam logic [9:0] PERF_LATENCY_INDEX = 10'h080;
  localparam logic [9:0] PERF_PASS_CYCLES_INDEX = 10'h081;
  localparam logic [9:0] PERF_PASS_CCES_INDEX = 10'h082;
  localparam logic [9:0] PERF_SLOTS_INDEX = 10'h083;

  localparam logic [31:0] PARAMS_VALUE = {18'd0, 2'(NUM_SEARCH_SPACES - 1), 2'd0,
                                          2'(NUM_CORESETS - 1), 3'd0, 5'(LIST_DEPTH)};

  // shadow set
  logic [6:0]                      shadow_slot;
  logic [NUM_CORESETS*12-1:0]      shadow_cs_cfg;
  logic [NUM_CORESETS*18-1:0]      shadow_cs_rb;
  logic [NUM_CORESETS*9-1:0]       shadow_cs_shift;
  logic [NUM_CORESETS*25-1:0]      shadow_cs_dmrs;
  logic [NUM_CORESETS*8-1:0]       shadow_cs_base;
  logic [NUM_SEARCH_SPACES*4-1:0]  shadow_ss_cfg;
  logic [NUM_SEARCH_SPACES*16-1:0] shadow_ss_rnti;
  logic [NUM_SEARCH_SPACES*20-1:0] shadow_ss_cands;

  // pending set
  logic [6:0]                      pending_slot;
  logic [NUM_CORESETS*12-1:0]      pending_cs_cfg;
  logic [NUM_CORESETS*18-1:0]      pending_cs_rb;
  logic [NUM_CORESETS*9-1:0]       pending_cs_shift;
  logic [NUM_CORESETS*25-1:0]      pending_cs_dmrs;
  logic [NUM_CORESETS*8-1:0]       pending_cs_base;
  logic [NUM_SEARCH_SPACES*4-1:0]  pending_ss_cfg;
  logic [NUM_SEARCH_SPACES*16-1:0] pending_ss_rnti;
  logic [NUM_SEARCH_SPACES*20-1:0] pending_ss_cands;

  localparam int GROUPS = NUM_CORESETS + NUM_SEARCH_SPACES + 2;
  localparam int BASE_GROUP = NUM_CORESETS + NUM_SEARCH_SPACES;
  localparam int PERF_GROUP = BASE_GROUP + 1;

  logic [2:0]  irq_status;
  logic [2:0]  irq_enable;
  logic        write_pending;
  logic        read_pending;
  logic        write_enable;
  logic [31:0] write_mask;

  // read pipeline
  logic        read_select;
  logic        read_answer;
  logic [9:0]  read_index;
  logic        read_cut;
  logic [31:0] group_word [GROUPS];
  logic [31:0] group_word_q [GROUPS];
  logic [GROUPS-1:0] group_hit;
  logic [GROUPS-1:0] group_hit_q;
  logic [31:0] read_value;

  function automatic logic [31:0] merged(input logic [31:0] old_image);
    return (old_image & ~write_mask) | (wr_data & write_mask);
  endfunction

  // handshake
  assign write_pending = axi_rst_n && wr_req != wr_done;
  assign read_pending = axi_rst_n && rd_req != rd_done && !write_pending && !read_select && !read_answer;
  assign write_enable = write_pending && rst_n;

  always_ff @(posedge clk) begin
    if (!axi_rst_n) begin
      wr_done <= 1'b0;
      rd_done <= 1'b0;
      read_select <= 1'b0;
      read_answer <= 1'b0;
    end else begin
      if (write_pending) begin
        wr_done <= wr_req;
      end
      read_select <= read_pending;
      read_answer <= read_select;
      if (read_answer) begin
        rd_done <= rd_req;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_pending) begin
      wr_error <= !rst_n;
    end
  end

  // Read address taken on clk. A core reset in this cycle cuts the read, and
  // its data is forced to 0 by clearing the group hits.
  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_index <= rd_addr;
      read_cut <= !rst_n;
    end
  end

  // word select within each group
  for (genvar c = 0; c < NUM_CORESETS; c++) begin : g_cs_read
    always_comb begin
      case (read_index[2:0])
        3'd0: group_word[c] = {20'd0, shadow_cs_cfg[12*c +: 12]};
        3'd1: group_word[c] = {7'd0, shadow_cs_rb[18*c+9 +: 9], 7'd0, shadow_cs_rb[18*c +: 9]};
        3'd2: group_word[c] = {23'd0, shadow_cs_shift[9*c +: 9]};
        3'd3: group_word[c] = {7'd0, shadow_cs_dmrs[25*c +: 25]};
        3'd4: group_word[c] = {24'd0, shadow_cs_base[8*c +: 8]};
        default: group_word[c] = 32'd0;
      endcase
    end
    assign group_hit[c] = read_index[9:3] == 7'((CS_INDEX + CS_STRIDE * c) / 8);
  end

  for (genvar s = 0; s < NUM_SEARCH_SPACES; s++) begin : g_ss_read
    always_comb begin
      case (read_index[1:0])
        2'd0: group_word[NUM_CORESETS+s] = {28'd0, shadow_ss_cfg[4*s +: 4]};
        2'd1: group_word[NUM_CORESETS+s] = {16'd0, shadow_ss_rnti[16*s +: 16]};
        2'd2: group_word[NUM_CORESETS+s] = {12'd0, shadow_ss_cands[20*s +: 20]};
        default: group_word[NUM_CORESETS+s] = 32'd0;
      endcase
    end
    assign group_hit[NUM_CORESETS+s] = read_index[9:2] == 8'((SS_INDEX + SS_STRIDE * s) / 4);
  end

  always_comb begin
    case (read_index[2:0])
      ID_INDEX[2:0]: group_word[BASE_GROUP] = ID_VALUE;
      PARAMS_INDEX[2:0]: group_word[BASE_GROUP] = PARAMS_VALUE;
      STATUS_INDEX[2:0]: group_word[BASE_GROUP] = {22'd0, status_tag, 1'b0, status_missing, 1'b0,
                                                   status_incomplete, status_pending, status_active};
      IRQ_STATUS_INDEX[2:0]: group_word[BASE_GROUP] = {29'd0, irq_status};
      IRQ_ENABLE_INDEX[2:0]: group_word[BASE_GROUP] = {29'd0, irq_enable};
      SLOT_INDEX[2:0]: group_word[BASE_GROUP] = {25'd0, shadow_slot};
      default: group_word[BASE_GROUP] = 32'd0;
    endcase
    case (read_index[1:0])
      PERF_LATENCY_INDEX[1:0]: group_word[PERF_GROUP] = {24'd0, perf_latency};
      PERF_PASS_CYCLES_INDEX[1:0]: group_word[PERF_GROUP] = {16'd0, perf_pass_cycles};
      PERF_PASS_CCES_INDEX[1:0]: group_word[PERF_GROUP] = {24'd0, perf_pass_cces};
      PERF_SLOTS_INDEX[1:0]: group_word[PERF_GROUP] = perf_slots;
    endcase
  end

  assign group_hit[BASE_GROUP] = read_index[9:3] == ID_INDEX[9:3];
  assign group_hit[PERF_GROUP] = read_index[9:2] == PERF_LATENCY_INDEX[9:2];

  always_ff @(posedge clk) begin
    if (read_select) begin
      group_word_q <= group_word;
      group_hit_q <= read_cut ? '0 : group_hit;
    end
  end

  // select between groups
  always_comb begin
    read_value = '0;
    for (int g = 0; g < GROUPS; g++) begin
      read_value = read_value | (group_hit_q[g] ? group_word_q[g] : 32'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (read_answer) begin
      rd_error <= read_cut;
      rd_data <= read_value;
    end
  end

  // write data merged into the old image by byte
  assign write_mask = {{8{wr_strb[3]}}, {8{wr_strb[2]}}, {8{wr_strb[1]}}, {8{wr_strb[0]}}};

  // shadow set
  logic [6:0]  slot_image;

  assign slot_image = 7'(merged({25'd0, shadow_slot}));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_slot <= '0;
    end else if (write_enable && wr_addr == SLOT_INDEX) begin
      shadow_slot <= slot_image;
    end
  end

  for (genvar c = 0; c < NUM_CORESETS; c++) begin : g_cs_write
    logic [11:0] cfg_image;
    logic [17:0] rb_image;
    logic [8:0]  shift_image;
    logic [24:0] dmrs_image;
    logic [7:0]  base_image;

    assign cfg_image = 12'(merged({20'd0, shadow_cs_cfg[12*c +: 12]}));
    assign rb_image[8:0] = 9'(merged({23'd0, shadow_cs_rb[18*c +: 9]}));
    assign rb_image[17:9] = 9'(merged({7'd0, shadow_cs_rb[18*c+9 +: 9], 16'd0}) >> 16);
    assign shift_image = 9'(merged({23'd0, shadow_cs_shift[9*c +: 9]}));
    assign dmrs_image = 25'(merged({7'd0, shadow_cs_dmrs[25*c +: 25]}));
    assign base_image = 8'(merged({24'd0, shadow_cs_base[8*c +: 8]}));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        shadow_cs_cfg[12*c +: 12] <= '0;
        shadow_cs_rb[18*c +: 18] <= '0;
        shadow_cs_shift[9*c +: 9] <= '0;
        shadow_cs_dmrs[25*c +: 25] <= '0;
        shadow_cs_base[8*c +: 8] <= '0;
      end else if (write_enable) begin
        if (wr_addr == 10'(CS_INDEX + CS_STRIDE * c)) begin
          shadow_cs_cfg[12*c +: 12] <= cfg_image;
        end
        if (wr_addr == 10'(CS_INDEX + CS_STRIDE * c + 1)) begin
          shadow_cs_rb[18*c +: 18] <= rb_image;
        end
        if (wr_addr == 10'(CS_INDEX + CS_STRIDE * c + 2)) begin
          shadow_cs_shift[9*c +: 9] <= shift_image;
        end
        if (wr_addr == 10'(CS_INDEX + CS_STRIDE * c + 3)) begin
          shadow_cs_dmrs[25*c +: 25] <= dmrs_image;
        end
        if (wr_addr == 10'(CS_INDEX + CS_STRIDE * c + 4)) begin
          shadow_cs_base[8*c +: 8] <= base_image;
        end
      end
    end
  end

  for (genvar s = 0; s < NUM_SEARCH_SPACES; s++) begin : g_ss_write
    logic [3:0]  cfg_image;
    logic [15:0] rnti_image;
    logic [19:0] cands_image;

    assign cfg_image = 4'(merged({28'd0, shadow_ss_cfg[4*s +: 4]}));
    assign rnti_image = 16'(merged({16'd0, shadow_ss_rnti[16*s +: 16]}));
    assign cands_image = 20'(merged({12'd0, shadow_ss_cands[20*s +: 20]}));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        shadow_ss_cfg[4*s +: 4] <= '0;
        shadow_ss_rnti[16*s +: 16] <= '0;
        shadow_ss_cands[20*s +: 20] <= '0;
      end else if (write_enable) begin
        if (wr_addr == 10'(SS_INDEX + SS_STRIDE * s)) begin
          shadow_ss_cfg[4*s +: 4] <= cfg_image;
        end
        if (wr_addr == 10'(SS_INDEX + SS_STRIDE * s + 1)) begin
          shadow_ss_rnti[16*s +: 16] <= rnti_image;
        end
        if (wr_addr == 10'(SS_INDEX + SS_STRIDE * s + 2)) begin
          shadow_ss_cands[20*s +: 20] <= cands_image;
        end
      end
    end
  end

  // Pending copy at the strobe. A write in the same cycle reaches only the
  // shadow, because the copy takes the old shadow value.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_slot <= '0;
      pending_cs_cfg <= '0;
      pending_cs_rb <= '0;
      pending_cs_shift <= '0;
      pending_cs_dmrs <= '0;
      pending_cs_base <= '0;
      pending_ss_cfg <= '0;
      pending_ss_rnti <= '0;
      pending_ss_cands <= '0;
    end else if (take_pending) begin
      pending_slot <= shadow_slot;
      pending_cs_cfg <= shadow_cs_cfg;
      pending_cs_rb <= shadow_cs_rb;
      pending_cs_shift <= shadow_cs_shift;
      pending_cs_dmrs <= shadow_cs_dmrs;
      pending_cs_base <= shadow_cs_base;
      pending_ss_cfg <= shadow_ss_cfg;
      pending_ss_rnti <= shadow_ss_rnti;
      pending_ss_cands <= shadow_ss_cands;
    end
  end

  // active set at slot start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      act_slot <= '0;
      act_cs_cfg <= '0;
      act_cs_rb <= '0;
      act_cs_shift <= '0;
      act_cs_dmrs <= '0;
      act_cs_base <= '0;
      act_ss_cfg <= '0;
      act_ss_rnti <= '0;
      act_ss_cands <= '0;
    end else if (take_active) begin
      act_slot <= pending_slot;
      act_cs_cfg <= pending_cs_cfg;
      act_cs_rb <= pending_cs_rb;
      act_cs_shift <= pending_cs_shift;
      act_cs_dmrs <= pending_cs_dmrs;
      act_cs_base <= pending_cs_base;
      act_ss_cfg <= pending_ss_cfg;
      act_ss_rnti <= pending_ss_rnti;
      act_ss_cands <= pending_ss_cands;
    end
  end

  // Interrupt status. An event in the cycle of a clearing write sets its bit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq_enable <= '0;
      irq <= 1'b0;
    end else begin
      if (write_enable && wr_addr == IRQ_STATUS_INDEX) begin
        irq_status <= (irq_status & ~(wr_data[2:0] & write_mask[2:0]))
                      | {event_incomplete, event_overrun, event_slot_done};
      end else begin
        irq_status <= irq_status | {event_incomplete, event_overrun, event_slot_done};
      end
      if (write_enable && wr_addr == IRQ_ENABLE_INDEX && wr_strb[0]) begin
        irq_enable <= wr_data[2:0];
      end
      irq <= |(irq_status & irq_enable);
    end
  end

endmodule
