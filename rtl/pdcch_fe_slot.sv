// Slot control. The configuration is taken in the cycle after slot_start and
// its derived values in the cycle after that, and the stream is held until
// both are in place. The intake then runs until every enabled CORESET has all
// its REGs written, or intake_close arrives, and intake_done follows once the
// last accepted REG has left the pipeline. The slot controller's view of the
// tags (the next strobe's tag, the tags whose REGs are held and the active
// slot's tag) is registered here once.
module pdcch_fe_slot
  import pdcch_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         slot_start,
  input  logic [1:0]                   slot_next,
  input  logic [3:0]                   slot_hold,
  input  logic [3:0]                   slot_active,
  input  logic                         intake_close,
  input  logic [NUM_CORESETS-1:0]      enable,
  input  logic [NUM_CORESETS-1:0][9:0] reg_count,

  input  logic                         backlog,
  input  logic                         issue_valid,
  input  logic                         write_valid,
  input  logic [1:0]                   write_coreset,

  output logic                         start,
  output logic                         prepare,
  output logic                         live,
  output logic                         closed,
  output logic [1:0]                   next_tag,
  output logic                         next_moved,
  output logic [3:0]                   held_tags,
  output logic [3:0]                   active_tags,
  output logic                         intake_done,
  output logic [NUM_CORESETS-1:0]      coreset_done
);

  logic                         started;
  logic                         close_request;
  logic [4:0]                   in_flight;
  logic                         busy;
  logic                         clear;
  logic [NUM_CORESETS-1:0]      count;
  logic [NUM_CORESETS-1:0][9:0] written;
  logic [NUM_CORESETS-1:0]      complete;
  logic                         all_complete;
  logic                         starting;
  logic [1:0]                   next_tag_q;

  // Start sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start         <= 1'b0;
      prepare       <= 1'b0;
      started       <= 1'b0;
      live          <= 1'b0;
      close_request <= 1'b0;
    end else begin
      start         <= slot_start;
      prepare       <= start;
      started       <= started || start;
      live          <= !start && (live || prepare);
      close_request <= intake_close;
    end
  end

  // Tags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_tag    <= '0;
      next_tag_q  <= '0;
      held_tags   <= '0;
      active_tags <= '0;
    end else begin
      next_tag    <= slot_next;
      next_tag_q  <= next_tag;
      held_tags   <= slot_hold;
      active_tags <= slot_active;
    end
  end

  // A strobe has moved the next tag on: from now on that tag names a new slot.
  assign next_moved = next_tag != next_tag_q;

  // REG counts
  // The clear and the count both enable the counter, so that synthesis gates
  // its clock with them. With the clear first and the count as an enable
  // below it, the compare ended up at the head of a ripple carry, five OR3
  // cells long, and missed setup by 137 ps.
  assign clear = !rst_n || start;

  for (genvar c = 0; c < NUM_CORESETS; c++) begin : g_count
    assign count[c] = write_valid && write_coreset == 2'(c) && written[c] != reg_count[c];

    always_ff @(posedge clk) begin
      if (clear || count[c]) begin
        written[c] <= clear ? '0 : written[c] + 1'b1;
      end
    end

    assign complete[c] = enable[c] && written[c] == reg_count[c];
  end

  assign all_complete = (complete | ~enable) == '1;

  // Items between issue and write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + {4'b0, issue_valid} - {4'b0, write_valid};
    end
  end

  assign busy = backlog || issue_valid || in_flight != '0;

  // Intake state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closed <= 1'b1;
    end else if (start) begin
      closed <= 1'b0;
    end else if (close_request || (live && all_complete)) begin
      closed <= 1'b1;
    end
  end

  // slot_start clears both outputs in the very next cycle, as the partition
  // interface requires, so it reaches their registers through one gate.
  assign starting = slot_start || start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      intake_done  <= 1'b1;
      coreset_done <= '0;
    end else begin
      intake_done  <= !starting && (live ? closed && !busy : !started);
      coreset_done <= starting ? '0 : complete;
    end
  end

  // Protocol checks
  // They run from the first reset on, since a simulation may start from
  // any state.
  bit checks_on = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst_n && checks_on) begin
      a_start_when_done: assert (!slot_start || intake_done);
      a_flight_bound: assert (!(in_flight == '0 && write_valid));
    end
  end

endmodule
