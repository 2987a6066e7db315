// Restoring divider, one quotient bit per cycle
module pdcch_divider #(
  parameter int WIDTH = 10
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic [WIDTH-1:0] dividend,
  input  logic [WIDTH-1:0] divisor,
  output logic             busy,
  output logic [WIDTH-1:0] quotient,
  output logic [WIDTH-1:0] remainder
);

  localparam int COUNT_BITS = $clog2(WIDTH + 1);

  logic [COUNT_BITS-1:0] count;
  logic [WIDTH-1:0] divisor_q;
  logic [WIDTH+1:0] trial;

  assign trial = {1'b0, remainder, quotient[WIDTH-1]} - {2'b00, divisor_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      count <= '0;
    end else if (start) begin
      busy <= 1'b1;
      count <= COUNT_BITS'(WIDTH);
    end else if (busy) begin
      count <= count - 1'b1;
      busy <= count != 1;
    end
  end

  // The quotient register first holds the dividend and shifts it out as
  // the quotient bits come in.
  always_ff @(posedge clk) begin
    if (start) begin
      divisor_q <= divisor;
      remainder <= '0;
      quotient <= dividend;
    end else if (busy) begin
      if (trial[WIDTH+1]) begin
        remainder <= {remainder[WIDTH-2:0], quotient[WIDTH-1]};
        quotient <= {quotient[WIDTH-2:0], 1'b0};
      end else begin
        remainder <= trial[WIDTH-1:0];
        quotient <= {quotient[WIDTH-2:0], 1'b1};
      end
    end
  end

endmodule
