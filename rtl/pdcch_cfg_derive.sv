// Derived values of one CORESET, computed at slot start by one shared divider
module pdcch_cfg_derive (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  input  logic       interleaved,
  input  logic [1:0] duration,
  input  logic [1:0] bundle_code,
  input  logic [1:0] rows_code,
  input  logic [8:0] rb_count,
  input  logic [8:0] shift,
  output logic       done,
  output logic [9:0] reg_count,
  output logic [8:0] bundles,
  output logic [8:0] columns,
  output logic [8:0] shift_mod,
  output logic [7:0] cces
);

  typedef enum logic [2:0] {
    STEP_IDLE,
    STEP_CCES,
    STEP_BUNDLES,
    STEP_COLUMNS,
    STEP_SHIFT
  } step_t;

  step_t step;
  logic issue;
  logic divider_busy;
  logic [9:0] dividend;
  logic [9:0] divisor;
  logic [9:0] quotient;
  logic [9:0] remainder;
  logic [9:0] bundle_size;
  logic [9:0] rows;
  logic [10:0] product;

  // A non-interleaved CORESET counts as bundles of 6 in one row with no shift.
  always_comb begin
    bundle_size = 10'd6;
    rows = 10'd1;
    if (interleaved) begin
      case (bundle_code)
        2'd0: bundle_size = 10'd2;
        2'd1: bundle_size = 10'd3;
        default: bundle_size = 10'd6;
      endcase
      case (rows_code)
        2'd0: rows = 10'd2;
        2'd1: rows = 10'd3;
        default: rows = 10'd6;
      endcase
    end
  end

  always_comb begin
    dividend = reg_count;
    divisor = 10'd6;
    case (step)
      STEP_BUNDLES: divisor = bundle_size;
      STEP_COLUMNS: begin
        dividend = {1'b0, bundles};
        divisor = rows;
      end
      STEP_SHIFT: begin
        dividend = interleaved ? {1'b0, shift} : 10'd0;
        divisor = {1'b0, bundles};
      end
      default: ;
    endcase
  end

  pdcch_divider #(
    .WIDTH (10)
  ) u_divider (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (issue),
    .dividend  (dividend),
    .divisor   (divisor),
    .busy      (divider_busy),
    .quotient  (quotient),
    .remainder (remainder)
  );

  // N_REG from the PRB count and the duration
  assign product = ({2'b00, rb_count} & {11{duration[0]}}) + ({1'b0, rb_count, 1'b0} & {11{duration[1]}});

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= STEP_IDLE;
      issue <= 1'b0;
    end else if (start) begin
      step <= STEP_CCES;
      issue <= 1'b1;
    end else if (issue) begin
      issue <= 1'b0;
    end else if (step != STEP_IDLE && !divider_busy) begin
      case (step)
        STEP_CCES: step <= STEP_BUNDLES;
        STEP_BUNDLES: step <= STEP_COLUMNS;
        STEP_COLUMNS: step <= STEP_SHIFT;
        default: step <= STEP_IDLE;
      endcase
      issue <= step != STEP_SHIFT;
    end
  end

  // results
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_count <= '0;
      bundles <= '0;
      columns <= '0;
      shift_mod <= '0;
      cces <= '0;
    end else if (start) begin
      reg_count <= product[9:0];
    end else if (!issue && !divider_busy) begin
      case (step)
        STEP_CCES: cces <= quotient[7:0];
        STEP_BUNDLES: bundles <= quotient[8:0];
        STEP_COLUMNS: columns <= quotient[8:0];
        STEP_SHIFT: shift_mod <= remainder[8:0];
        default: ;
      endcase
    end
  end

  assign done = step == STEP_IDLE && !issue;

endmodule
