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

endmodule
