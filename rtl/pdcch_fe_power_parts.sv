// Partial products of |x|^2 + |y|^2 for a pair of two's complement values,
// split at bit SPLIT of the magnitude: |v| = 2^SPLIT a + b + s, where a and b
// come from the ones' complement and s is the sign. Then
// |v|^2 = 2^(2 SPLIT) a^2 + 2^(SPLIT+1) (a b + s a) + b^2 + s (2b + 1),
// and the squares use symmetric rows, so no product is wider than a by b.
module pdcch_fe_power_parts #(
  parameter int WIDTH = 12,
  parameter int SPLIT = 6
) (
  input  logic [1:0][WIDTH-1:0]        value,
  output logic [2*(WIDTH-1-SPLIT):0]   high,
  output logic [WIDTH:0]               middle,
  output logic [2*SPLIT+1:0]           low
);

  localparam int A_BITS      = WIDTH - 1 - SPLIT;
  localparam int HIGH_BITS   = 2 * A_BITS + 1;
  localparam int MIDDLE_BITS = WIDTH + 1;
  localparam int LOW_BITS    = 2 * SPLIT + 2;

  logic [1:0]            sign;
  logic [2*A_BITS-1:0]   a;
  logic [2*SPLIT-1:0]    b;

  for (genvar v = 0; v < 2; v++) begin : g_value
    assign sign[v]                = value[v][WIDTH-1];
    assign a[A_BITS*v +: A_BITS]  = value[v][WIDTH-2:SPLIT] ^ {A_BITS{sign[v]}};
    assign b[SPLIT*v +: SPLIT]    = value[v][SPLIT-1:0] ^ {SPLIT{sign[v]}};
  end

  // Each sum is one adder tree over the rows of both values
  always_comb begin
    high   = '0;
    middle = '0;
    low    = '0;
    for (int v = 0; v < 2; v++) begin
      for (int i = 0; i < A_BITS; i++) begin
        high = high + (a[A_BITS*v+i] ? HIGH_BITS'({a[A_BITS*v +: A_BITS] >> (i + 1), 2'b01}) << (2 * i) : '0);
      end
      for (int i = 0; i < A_BITS; i++) begin
        middle = middle + (a[A_BITS*v+i] ? MIDDLE_BITS'(b[SPLIT*v +: SPLIT]) << i : '0);
      end
      middle = middle + (sign[v] ? MIDDLE_BITS'(a[A_BITS*v +: A_BITS]) : '0);
      for (int i = 0; i < SPLIT; i++) begin
        low = low + (b[SPLIT*v+i] ? LOW_BITS'({b[SPLIT*v +: SPLIT] >> (i + 1), 2'b01}) << (2 * i) : '0);
      end
      low = low + (sign[v] ? LOW_BITS'({b[SPLIT*v +: SPLIT], 1'b1}) : '0);
    end
  end

endmodule
