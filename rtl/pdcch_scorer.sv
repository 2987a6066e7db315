// Scorer: stores the CCE statistics of each pass in a free ping-pong bank,
// walks the CCE tree, scores the hashed candidates and keeps the ranked list.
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

endmodule
