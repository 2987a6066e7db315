// Register file on clk: the shadow, pending and active configuration sets,
// status, interrupt and performance registers, and the core side of the
// AXI4-Lite handshake. A request is performed in the first clk cycle in which
// its toggle differs from the done toggle. A read that meets a write waits
// one cycle, so it returns the value just written.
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

  logic [2:0]  irq_status;
  logic [2:0]  irq_enable;
  logic        write_pending;
  logic        read_pending;
  logic        write_enable;
  logic [31:0] write_mask;
  logic [31:0] write_image;
  logic [31:0] old_image;
  logic [31:0] read_value;

  // Register images of the shadow set, zero for any other address
  function automatic logic [31:0] config_image(input logic [9:0] index);
    logic [31:0] image;
    image = '0;
    if (index == SLOT_INDEX) begin
      image = {25'd0, shadow_slot};
    end
    for (int c = 0; c < NUM_CORESETS; c++) begin
      if (index == 10'(CS_INDEX + CS_STRIDE * c)) begin
        image = {20'd0, shadow_cs_cfg[12*c +: 12]};
      end
      if (index == 10'(CS_INDEX + CS_STRIDE * c + 1)) begin
        image = {7'd0, shadow_cs_rb[18*c+9 +: 9], 7'd0, shadow_cs_rb[18*c +: 9]};
      end
      if (index == 10'(CS_INDEX + CS_STRIDE * c + 2)) begin
        image = {23'd0, shadow_cs_shift[9*c +: 9]};
      end
      if (index == 10'(CS_INDEX + CS_STRIDE * c + 3)) begin
        image = {7'd0, shadow_cs_dmrs[25*c +: 25]};
      end
      if (index == 10'(CS_INDEX + CS_STRIDE * c + 4)) begin
        image = {24'd0, shadow_cs_base[8*c +: 8]};
      end
    end
    for (int s = 0; s < NUM_SEARCH_SPACES; s++) begin
      if (index == 10'(SS_INDEX + SS_STRIDE * s)) begin
        image = {28'd0, shadow_ss_cfg[4*s +: 4]};
      end
      if (index == 10'(SS_INDEX + SS_STRIDE * s + 1)) begin
        image = {16'd0, shadow_ss_rnti[16*s +: 16]};
      end
      if (index == 10'(SS_INDEX + SS_STRIDE * s + 2)) begin
        image = {12'd0, shadow_ss_cands[20*s +: 20]};
      end
    end
    return image;
  endfunction

  // handshake
  assign write_pending = axi_rst_n && wr_req != wr_done;
  assign read_pending = axi_rst_n && rd_req != rd_done && !write_pending;
  assign write_enable = write_pending && rst_n;

  always_ff @(posedge clk) begin
    if (!axi_rst_n) begin
      wr_done <= 1'b0;
      rd_done <= 1'b0;
    end else begin
      if (write_pending) begin
        wr_done <= wr_req;
      end
      if (read_pending) begin
        rd_done <= rd_req;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_pending) begin
      wr_error <= !rst_n;
    end
    if (read_pending) begin
      rd_error <= !rst_n;
      rd_data <= rst_n ? read_value : 32'd0;
    end
  end

  // write data merged into the old image by byte
  assign write_mask = {{8{wr_strb[3]}}, {8{wr_strb[2]}}, {8{wr_strb[1]}}, {8{wr_strb[0]}}};
  assign old_image = config_image(wr_addr);
  assign write_image = (old_image & ~write_mask) | (wr_data & write_mask);

  // shadow set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_slot <= '0;
      shadow_cs_cfg <= '0;
      shadow_cs_rb <= '0;
      shadow_cs_shift <= '0;
      shadow_cs_dmrs <= '0;
      shadow_cs_base <= '0;
      shadow_ss_cfg <= '0;
      shadow_ss_rnti <= '0;
      shadow_ss_cands <= '0;
    end else if (write_enable) begin
      if (wr_addr == SLOT_INDEX) begin
        shadow_slot <= write_image[6:0];
      end
      for (int c = 0; c < NUM_CORESETS; c++) begin
        if (wr_addr == 10'(CS_INDEX + CS_STRIDE * c)) begin
          shadow_cs_cfg[12*c +: 12] <= write_image[11:0];
        end
        if (wr_addr == 10'(CS_INDEX + CS_STRIDE * c + 1)) begin
          shadow_cs_rb[18*c +: 18] <= {write_image[24:16], write_image[8:0]};
        end
        if (wr_addr == 10'(CS_INDEX + CS_STRIDE * c + 2)) begin
          shadow_cs_shift[9*c +: 9] <= write_image[8:0];
        end
        if (wr_addr == 10'(CS_INDEX + CS_STRIDE * c + 3)) begin
          shadow_cs_dmrs[25*c +: 25] <= write_image[24:0];
        end
        if (wr_addr == 10'(CS_INDEX + CS_STRIDE * c + 4)) begin
          shadow_cs_base[8*c +: 8] <= write_image[7:0];
        end
      end
      for (int s = 0; s < NUM_SEARCH_SPACES; s++) begin
        if (wr_addr == 10'(SS_INDEX + SS_STRIDE * s)) begin
          shadow_ss_cfg[4*s +: 4] <= write_image[3:0];
        end
        if (wr_addr == 10'(SS_INDEX + SS_STRIDE * s + 1)) begin
          shadow_ss_rnti[16*s +: 16] <= write_image[15:0];
        end
        if (wr_addr == 10'(SS_INDEX + SS_STRIDE * s + 2)) begin
          shadow_ss_cands[20*s +: 20] <= write_image[19:0];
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

  // read mux
  always_comb begin
    case (rd_addr)
      ID_INDEX: read_value = ID_VALUE;
      PARAMS_INDEX: read_value = PARAMS_VALUE;
      STATUS_INDEX: read_value = {22'd0, status_tag, 1'b0, status_missing, 1'b0,
                                  status_incomplete, status_pending, status_active};
      IRQ_STATUS_INDEX: read_value = {29'd0, irq_status};
      IRQ_ENABLE_INDEX: read_value = {29'd0, irq_enable};
      PERF_LATENCY_INDEX: read_value = {24'd0, perf_latency};
      PERF_PASS_CYCLES_INDEX: read_value = {16'd0, perf_pass_cycles};
      PERF_PASS_CCES_INDEX: read_value = {24'd0, perf_pass_cces};
      PERF_SLOTS_INDEX: read_value = perf_slots;
      default: read_value = config_image(rd_addr);
    endcase
  end

endmodule
