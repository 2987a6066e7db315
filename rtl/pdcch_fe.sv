// Antenna front end: takes one REG per cycle, correlates its DMRS against the
// locally generated pilots and stores one 64-bit word per REG in four banks.
// The gather reads three words per cycle once the slot's intake has closed.
module pdcch_fe
  import pdcch_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [FE_SCAN_CHAINS-1:0]   scan_in,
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
  input  logic [1:0]                  slot_tag,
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

endmodule
