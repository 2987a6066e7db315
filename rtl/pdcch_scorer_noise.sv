// Noise scale q = min(2^24 - 1, floor(2^32 N_CCE / max(R_sum, 1))), one quotient bit a cycle
module pdcch_scorer_noise (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         start,
  input  logic [25:0]  residual_sum,
  input  logic [7:0]   cces,

  output logic         busy,
  output logic         done,
  output logic [23:0]  scale
);

  typedef enum logic [1:0] {
    IDLE,
    CHECK,
    DIVIDE
  } state_t;

  state_t       state;
  logic [4:0]   step;
  logic [25:0]  divisor;
  logic [25:0]  remainder;
  logic [26:0]  trial;
  logic [26:0]  difference;
  logic         fits;

  // The quotient reaches 2^24 exactly when 256 N_CCE >= R_sum, so that case
  // saturates at once and the division starts from 256 N_CCE < R_sum. A pass
  // has at least one CCE, so R_sum = 0 always saturates. The remainder stays
  // below the divisor, so bit 26 of the difference is its sign.
  assign trial = {remainder, 1'b0};
  assign difference = trial - {1'b0, divisor};
  assign fits = !difference[26];

  // Control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= CHECK;
          end
        end
        CHECK: begin
          if (remainder >= divisor) begin
            state <= IDLE;
            done <= 1'b1;
          end else begin
            state <= DIVIDE;
          end
        end
        default: begin
          if (step == 5'd0) begin
            state <= IDLE;
            done <= 1'b1;
          end
        end
      endcase
    end
  end

  assign busy = state != IDLE;

  // Datapath
  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        if (start) begin
          divisor <= residual_sum;
          remainder <= {10'd0, cces, 8'd0};
        end
      end
      CHECK: begin
        step <= 5'd23;
        scale <= '1;
      end
      default: begin
        step <= step - 5'd1;
        remainder <= fits ? difference[25:0] : trial[25:0];
        scale <= {scale[22:0], fits};
      end
    endcase
  end

endmodule
