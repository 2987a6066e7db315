// Slot and pass controller. A registered strobe copies the shadow set into the
// pending set. A pending slot starts once the block is idle, derives the
// per-CORESET values and then pulses slot_start. When every front end shows
// intake_done it runs one gather pass per scored CORESET in index order, each
// on a free scorer bank, then closes the slot and waits for slot_done.
//
// Tags at the streams: with n strobes counted, the tag of slot k names it
// from n = k (the next slot) to n = k + 3, so the four tags name the slots
// n - 3 to n. The front ends get the next tag, the tags to hold (the next
// slot, the registered strobe's, the pending slot and the starting slot until
// they have taken it) and the active slot's tag while it lies in that window.
module pdcch_slot_ctrl
  import pdcch_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          slot_strobe,

  // register file
  output logic                          take_pending,
  output logic                          take_active,
  output logic                          status_active,
  output logic                          status_pending,
  output logic                          status_incomplete,
  output logic [NUM_CORESETS-1:0]       status_missing,
  output logic [1:0]                    status_tag,
  output logic                          event_slot_done,
  output logic                          event_overrun,
  output logic                          event_incomplete,

  // active configuration and its derived values
  input  logic [NUM_CORESETS-1:0]       cfg_enable,
  input  logic [NUM_CORESETS*2-1:0]     cfg_duration,
  input  logic [NUM_CORESETS-1:0]       cfg_interleaved,
  input  logic [NUM_CORESETS*2-1:0]     cfg_bundle,
  input  logic [NUM_CORESETS*2-1:0]     cfg_rows,
  input  logic [NUM_CORESETS*9-1:0]     cfg_rb_count,
  input  logic [NUM_CORESETS*9-1:0]     cfg_shift_raw,
  output logic [NUM_CORESETS*10-1:0]    cfg_reg_count,
  output logic [NUM_CORESETS*9-1:0]     cfg_bundles,
  output logic [NUM_CORESETS*9-1:0]     cfg_columns,
  output logic [NUM_CORESETS*9-1:0]     cfg_shift,
  output logic [NUM_CORESETS*8-1:0]     cfg_cces,

  // front ends
  output logic                          slot_start,
  output logic [1:0]                    slot_tag,
  output logic [1:0]                    slot_next,
  output logic [3:0]                    slot_hold,
  output logic [3:0]                    slot_active,
  output logic                          intake_close,
  input  logic [NUM_ANTENNAS-1:0]       intake_done,
  input  logic [NUM_ANTENNAS*NUM_CORESETS-1:0] coreset_done,

  // scorer and address generator
  output logic                          pass_start,
  output logic [1:0]                    pass_coreset,
  output logic                          slot_close,
  input  logic                          bank_free,
  input  logic                          slot_done,
  input  logic                          stat_last
);

  typedef enum logic [3:0] {
    PHASE_IDLE,
    PHASE_LOAD,
    PHASE_DERIVE,
    PHASE_START,
    PHASE_SETTLE,
    PHASE_INTAKE,
    PHASE_PASS_SELECT,
    PHASE_PASS_WAIT,
    PHASE_PASS_RUN,
    PHASE_CLOSE,
    PHASE_DONE_WAIT
  } phase_t;

  phase_t phase;
  logic strobe_q;
  logic pending;
  logic [2:0] pending_tag;
  logic [2:0] strobe_count;
  logic [2:0] next_count;
  logic [2:0] slot_count;
  logic [2:0] slot_age;
  logic in_window;
  logic start_now;
  logic taking;
  logic close_request;
  logic close_sent;
  logic settle;
  logic [NUM_ANTENNAS-1:0] intake_done_q;
  logic [NUM_ANTENNAS*NUM_CORESETS-1:0] coreset_done_q;
  logic bank_free_q;
  logic slot_done_q;
  logic [NUM_CORESETS-1:0] complete;
  logic [NUM_CORESETS-1:0] scored;
  logic [NUM_CORESETS-1:0] runnable;
  logic [NUM_CORESETS-1:0] derive_done;

  // per-CORESET derived values
  for (genvar c = 0; c < NUM_CORESETS; c++) begin : g_derive
    pdcch_cfg_derive u_derive (
      .clk         (clk),
      .rst_n       (rst_n),
      .start       (phase == PHASE_LOAD),
      .interleaved (cfg_interleaved[c]),
      .duration    (cfg_duration[2*c +: 2]),
      .bundle_code (cfg_bundle[2*c +: 2]),
      .rows_code   (cfg_rows[2*c +: 2]),
      .rb_count    (cfg_rb_count[9*c +: 9]),
      .shift       (cfg_shift_raw[9*c +: 9]),
      .done        (derive_done[c]),
      .reg_count   (cfg_reg_count[10*c +: 10]),
      .bundles     (cfg_bundles[9*c +: 9]),
      .columns     (cfg_columns[9*c +: 9]),
      .shift_mod   (cfg_shift[9*c +: 9]),
      .cces        (cfg_cces[8*c +: 8])
    );

    assign complete[c] = coreset_done_q[c] && coreset_done_q[NUM_CORESETS+c]
                         && coreset_done_q[2*NUM_CORESETS+c] && coreset_done_q[3*NUM_CORESETS+c];
    assign runnable[c] = scored[c] && cfg_cces[8*c +: 8] != 8'd0;
  end

  // A strobe in the cycle in which a slot would start replaces the pending
  // one first, so the newer configuration is the one that starts.
  assign start_now = phase == PHASE_IDLE && pending && !strobe_q;
  assign taking = phase == PHASE_LOAD || phase == PHASE_DERIVE || phase == PHASE_START
                  || phase == PHASE_SETTLE || phase == PHASE_INTAKE;
  assign take_pending = strobe_q;
  assign take_active = start_now;
  assign event_overrun = strobe_q && pending;

  // partition outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      intake_done_q <= '0;
      coreset_done_q <= '0;
      bank_free_q <= 1'b0;
      slot_done_q <= 1'b0;
    end else begin
      intake_done_q <= intake_done;
      coreset_done_q <= coreset_done;
      bank_free_q <= bank_free;
      slot_done_q <= slot_done;
    end
  end

  // strobe and pending slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strobe_q <= 1'b0;
      pending <= 1'b0;
      pending_tag <= '0;
      strobe_count <= '0;
    end else begin
      strobe_q <= slot_strobe;
      if (strobe_q) begin
        pending <= 1'b1;
        pending_tag <= strobe_count;
        strobe_count <= strobe_count + 1'b1;
      end else if (start_now) begin
        pending <= 1'b0;
      end
    end
  end

  // phases
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      slot_count <= '0;
      in_window <= 1'b0;
      settle <= 1'b0;
      close_request <= 1'b0;
      close_sent <= 1'b0;
      scored <= '0;
      status_missing <= '0;
      status_incomplete <= 1'b0;
      event_incomplete <= 1'b0;
      event_slot_done <= 1'b0;
      slot_start <= 1'b0;
      intake_close <= 1'b0;
      pass_start <= 1'b0;
      pass_coreset <= '0;
      slot_close <= 1'b0;
    end else begin
      slot_start <= 1'b0;
      intake_close <= 1'b0;
      pass_start <= 1'b0;
      slot_close <= 1'b0;
      event_incomplete <= 1'b0;
      event_slot_done <= 1'b0;

      if (strobe_q && taking) begin
        close_request <= 1'b1;
      end

      // The active slot leaves the window once the next tag moves onto its
      // own, and stays out of it until the next slot starts.
      if (slot_age[2]) begin
        in_window <= 1'b0;
      end

      if ((phase == PHASE_SETTLE || phase == PHASE_INTAKE) && close_request && !close_sent) begin
        intake_close <= 1'b1;
        close_sent <= 1'b1;
      end

      case (phase)
        PHASE_IDLE: begin
          if (start_now) begin
            phase <= PHASE_LOAD;
            slot_count <= pending_tag;
            in_window <= 1'b1;
            close_request <= 1'b0;
            close_sent <= 1'b0;
          end
        end

        PHASE_LOAD: begin
          phase <= PHASE_DERIVE;
        end

        PHASE_DERIVE: begin
          if (&derive_done) begin
            phase <= PHASE_START;
          end
        end

        PHASE_START: begin
          slot_start <= 1'b1;
          settle <= 1'b0;
          phase <= PHASE_SETTLE;
        end

        // The captured intake_done still shows the previous slot until two
        // cycles after slot_start.
        PHASE_SETTLE: begin
          settle <= 1'b1;
          if (settle) begin
            phase <= PHASE_INTAKE;
          end
        end

        PHASE_INTAKE: begin
          if (&intake_done_q) begin
            scored <= cfg_enable & complete;
            status_missing <= cfg_enable & ~complete;
            status_incomplete <= |(cfg_enable & ~complete);
            event_incomplete <= |(cfg_enable & ~complete);
            pass_coreset <= '0;
            phase <= PHASE_PASS_SELECT;
          end
        end

        PHASE_PASS_SELECT: begin
          if (pass_coreset == 2'(NUM_CORESETS)) begin
            phase <= PHASE_CLOSE;
          end else if (runnable[pass_coreset]) begin
            phase <= PHASE_PASS_WAIT;
          end else begin
            pass_coreset <= pass_coreset + 1'b1;
          end
        end

        PHASE_PASS_WAIT: begin
          if (bank_free_q) begin
            pass_start <= 1'b1;
            phase <= PHASE_PASS_RUN;
          end
        end

        PHASE_PASS_RUN: begin
          if (stat_last) begin
            pass_coreset <= pass_coreset + 1'b1;
            phase <= PHASE_PASS_SELECT;
          end
        end

        PHASE_CLOSE: begin
          slot_close <= 1'b1;
          phase <= PHASE_DONE_WAIT;
        end

        PHASE_DONE_WAIT: begin
          if (slot_done_q) begin
            event_slot_done <= 1'b1;
            phase <= PHASE_IDLE;
          end
        end

        default: phase <= PHASE_IDLE;
      endcase
    end
  end

  assign slot_tag = slot_count[1:0];

  // Tags for the front ends, which register them once. A strobe counts at
  // once, so that a REG of the slot after it, taken from the second edge
  // after the strobe's, meets its tag held.
  assign next_count = strobe_count + {2'b0, strobe_q};
  assign slot_age = next_count - slot_count;
  assign slot_next = next_count[1:0];

  always_comb begin
    slot_hold = '0;
    slot_hold[next_count[1:0]] = 1'b1;
    if (strobe_q) begin
      slot_hold[strobe_count[1:0]] = 1'b1;
    end
    if (pending) begin
      slot_hold[pending_tag[1:0]] = 1'b1;
    end
    // The front ends take the slot two cycles after slot_start, the last
    // cycle of PHASE_SETTLE.
    if (phase == PHASE_LOAD || phase == PHASE_DERIVE || phase == PHASE_START || phase == PHASE_SETTLE) begin
      slot_hold[slot_count[1:0]] = 1'b1;
    end
  end

  always_comb begin
    slot_active = '0;
    if (status_active && in_window && !slot_hold[slot_count[1:0]]) begin
      slot_active[slot_count[1:0]] = 1'b1;
    end
  end

  assign status_active = phase != PHASE_IDLE;
  assign status_pending = pending;
  assign status_tag = slot_tag;

endmodule
