// Delay line that holds a result until a longer parallel path catches up
module pdcch_fe_delay #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  logic             valid [DEPTH];
  logic [WIDTH-1:0] data  [DEPTH];

  for (genvar s = 0; s < DEPTH; s++) begin : g_stage
    logic             valid_in;
    logic [WIDTH-1:0] data_in;

    if (s == 0) begin : g_first
      assign valid_in = in_valid;
      assign data_in  = in_data;
    end else begin : g_next
      assign valid_in = valid[s-1];
      assign data_in  = data[s-1];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[s] <= 1'b0;
      end else begin
        valid[s] <= valid_in;
      end
    end

    always_ff @(posedge clk) begin
      if (valid_in) begin
        data[s] <= data_in;
      end
    end
  end

  assign out_valid = valid[DEPTH-1];
  assign out_data  = data[DEPTH-1];

endmodule
