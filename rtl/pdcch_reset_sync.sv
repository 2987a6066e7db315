// Two-flop reset synchronizer on its own clock
module pdcch_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic meta_n;

  always_ff @(posedge clk) begin
    meta_n <= rst_in_n;
    rst_out_n <= meta_n;
  end

endmodule
