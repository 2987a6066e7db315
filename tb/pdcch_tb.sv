// Self-checking top-level testbench of the pre-screener
module pdcch_tb;
  import pdcch_pkg::*;
  import pdcch_tb_case_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_STROBES = 512;
  localparam int RESULT_LOST = -1;
  localparam int CORE_RESET_MIN = 8;
  localparam int AXI_RESET_MIN = 4;
  localparam int SKID_DEPTH = 2;
  localparam int STROBE_TO_INTAKE = 58;
  localparam int FINISH_TO_INTAKE = 59;
  localparam int STROBE_COUNT_EDGE = 4;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_PARAMS = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] ADDR_SLOT = 12'h014;
  localparam logic [11:0] ADDR_CS = 12'h040;
  localparam logic [11:0] ADDR_SS = 12'h100;
  localparam logic [11:0] ADDR_PERF_LATENCY = 12'h200;
  localparam logic [11:0] ADDR_PERF_PASS_CYCLES = 12'h204;
  localparam logic [11:0] ADDR_PERF_PASS_CCES = 12'h208;
  localparam logic [11:0] ADDR_PERF_SLOTS = 12'h20C;
  localparam logic [31:0] PARAMS_VALUE = 32'(LIST_DEPTH) | (32'(NUM_CORESETS - 1) << 8)
                                       | (32'(NUM_SEARCH_SPACES - 1) << 12);

  // ---------------------------------------------------------------------------
  // Run options

  string test_name = "workload";
  int seed = 1;
  real period_ns = 1.0;
  int timeout_cycles = 150000;
  bit keep_going = 0;
  bit verbose = 0;
  int gap_pct = 0;
  int cand_ready_pct = 100;
  int intake_margin = 32;
  int axi_ready_pct = 100;

  // ---------------------------------------------------------------------------
  // Clocks and resets

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  longint cycle = 0;
  longint axi_cycle = 0;
  bit axi_phase = 1'b0;
  bit checks_on = 1'b0;
  int core_reset_edges = 0;
  int axi_reset_edges = 0;
  longint last_core_reset_cycle = -1;

  // axi_clk rises with every other rising edge of clk
  initial begin
    forever begin
      #(period_ns / 2.0);
      cycle = cycle + 1;
      core_reset_edges = rst_n ? 0 : core_reset_edges + 1;
      if (!rst_n) begin
        last_core_reset_cycle = cycle;
      end
      axi_phase = ~axi_phase;
      if (axi_phase) begin
        axi_cycle = axi_cycle + 1;
        axi_reset_edges = axi_rst_n ? 0 : axi_reset_edges + 1;
      end
      clk = 1'b1;
      axi_clk = axi_phase;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Design

  logic                    re_valid [NUM_ANTENNAS];
  logic                    re_ready [NUM_ANTENNAS];
  logic [RE_DATA_BITS-1:0] re_data [NUM_ANTENNAS];
  logic [3:0]              re_symbol [NUM_ANTENNAS];
  logic [8:0]              re_prb [NUM_ANTENNAS];
  logic [1:0]              re_slot [NUM_ANTENNAS];

  logic        slot_strobe = 1'b0;
  logic        cand_valid;
  logic        cand_ready = 1'b0;
  logic [63:0] cand_desc;
  logic        cand_last;

  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;

  logic                       irq;
  logic                       scan_en = 1'b0;
  logic [TOP_SCAN_CHAINS-1:0] scan_in = '0;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  initial begin
    for (int n = 0; n < NUM_ANTENNAS; n++) begin
      re_valid[n] = 1'b0;
      re_data[n] = '0;
      re_symbol[n] = '0;
      re_prb[n] = '0;
      re_slot[n] = '0;
    end
  end

  pdcch dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .re0_valid     (re_valid[0]),
    .re0_ready     (re_ready[0]),
    .re0_data      (re_data[0]),
    .re0_symbol    (re_symbol[0]),
    .re0_prb       (re_prb[0]),
    .re0_slot      (re_slot[0]),
    .re1_valid     (re_valid[1]),
    .re1_ready     (re_ready[1]),
    .re1_data      (re_data[1]),
    .re1_symbol    (re_symbol[1]),
    .re1_prb       (re_prb[1]),
    .re1_slot      (re_slot[1]),
    .re2_valid     (re_valid[2]),
    .re2_ready     (re_ready[2]),
    .re2_data      (re_data[2]),
    .re2_symbol    (re_symbol[2]),
    .re2_prb       (re_prb[2]),
    .re2_slot      (re_slot[2]),
    .re3_valid     (re_valid[3]),
    .re3_ready     (re_ready[3]),
    .re3_data      (re_data[3]),
    .re3_symbol    (re_symbol[3]),
    .re3_prb       (re_prb[3]),
    .re3_slot      (re_slot[3]),
    .slot_strobe   (slot_strobe),
    .cand_valid    (cand_valid),
    .cand_ready    (cand_ready),
    .cand_desc     (cand_desc),
    .cand_last     (cand_last),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq           (irq),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Verdict

  int error_count = 0;
  string first_error = "";

  task automatic finish_fail(string reason);
    $display("BENCH FAIL %s", reason);
    $finish;
  endtask

  function automatic void fail(string message);
    error_count++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (first_error == "") begin
      first_error = message;
    end
    if (!keep_going) begin
      $display("BENCH FAIL %s", message);
      $finish;
    end
  endfunction

  initial begin
    wait (cycle >= longint'(timeout_cycles));
    for (int k = 0; k < strobes_sent && k < MAX_STROBES; k++) begin
      $display("slot %0d: REGs accepted %0d %0d %0d %0d of %0d %0d %0d %0d", k, reg_accepted[k][0], reg_accepted[k][1],
               reg_accepted[k][2], reg_accepted[k][3], reg_total[k][0], reg_total[k][1], reg_total[k][2], reg_total[k][3]);
    end
    $display("queued transfers %0d %0d %0d %0d, expected descriptors %0d, hold from %0d",
             re_queue[0].size(), re_queue[1].size(), re_queue[2].size(), re_queue[3].size(),
             expected_descriptors.size(), hold_from);
    finish_fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, timeout_cycles));
  end

  // Own generator, so that runs repeat on every simulator.
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  function automatic bit random_pct(int pct);
    return int'(random_word() % 100) < pct;
  endfunction

  // ---------------------------------------------------------------------------
  // Register model of the shadow and RW registers

  logic [31:0] model_value [int];
  logic [31:0] model_other [int];
  bit          model_unsure [int];

  function automatic logic [31:0] rw_mask(logic [11:0] address);
    int word;
    word = int'(address & 12'hFFC);
    if (word == int'(ADDR_IRQ_ENABLE)) return 32'h0000_0007;
    if (word == int'(ADDR_SLOT)) return 32'h0000_007F;
    if (word >= int'(ADDR_CS) && word < int'(ADDR_CS) + 32 * NUM_CORESETS) begin
      case ((word - int'(ADDR_CS)) % 32)
        0: return 32'h0000_0FFF;
        4: return 32'h01FF_01FF;
        8: return 32'h0000_01FF;
        12: return 32'h01FF_FFFF;
        16: return 32'h0000_00FF;
        default: return 32'h0;
      endcase
    end
    if (word >= int'(ADDR_SS) && word < int'(ADDR_SS) + 16 * NUM_SEARCH_SPACES) begin
      case ((word - int'(ADDR_SS)) % 16)
        0: return 32'h0000_000F;
        4: return 32'h0000_FFFF;
        8: return 32'h000F_FFFF;
        default: return 32'h0;
      endcase
    end
    return 32'h0;
  endfunction

  function automatic bit is_mapped(logic [11:0] address);
    int word;
    word = int'(address & 12'hFFC);
    if (word <= int'(ADDR_IRQ_STATUS)) return 1;
    if (word >= int'(ADDR_PERF_LATENCY) && word <= int'(ADDR_PERF_SLOTS)) return 1;
    return rw_mask(address) != 0;
  endfunction

  function automatic logic [31:0] strobe_mask(logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  function automatic logic [31:0] model_read(logic [11:0] address);
    int word;
    word = int'(address & 12'hFFC);
    if (!model_value.exists(word)) return 32'h0;
    return model_value[word];
  endfunction

  function automatic void model_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    int word;
    logic [31:0] mask;
    word = int'(address & 12'hFFC);
    mask = rw_mask(address) & strobe_mask(strobe);
    if (mask == 0) return;
    model_value[word] = (model_read(address) & ~mask) | (data & mask);
  endfunction

  // A write cut by an AXI reset may or may not have been performed.
  function automatic void model_write_unsure(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    int word;
    logic [31:0] mask;
    word = int'(address & 12'hFFC);
    mask = rw_mask(address) & strobe_mask(strobe);
    if (mask == 0) return;
    model_unsure[word] = 1;
    model_other[word] = (model_read(address) & ~mask) | (data & mask);
  endfunction

  function automatic void model_clear();
    model_value.delete();
    model_other.delete();
    model_unsure.delete();
  endfunction

  // The 28 configuration registers
  function automatic void config_addresses(ref logic [11:0] list[$]);
    list.delete();
    list.push_back(ADDR_SLOT);
    for (int c = 0; c < NUM_CORESETS; c++) begin
      for (int r = 0; r < 5; r++) begin
        list.push_back(ADDR_CS + 12'(32 * c + 4 * r));
      end
    end
    for (int s = 0; s < NUM_SEARCH_SPACES; s++) begin
      for (int r = 0; r < 3; r++) begin
        list.push_back(ADDR_SS + 12'(16 * s + 4 * r));
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // AXI4-Lite master: one engine for writes and one for reads, on axi_clk

  typedef struct packed {
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    int          id;
    int          skew;
  } axi_request_t;

  axi_request_t write_queue[$];
  axi_request_t read_queue[$];
  int           write_result [int];
  int           read_result [int];
  logic [31:0]  read_data [int];
  longint       read_done_cycle [int];
  longint       write_offered [int];
  int           next_request_id = 0;
  event         axi_done;

  typedef enum int {AXI_IDLE, AXI_ADDRESS, AXI_RESPONSE} axi_state_t;
  axi_state_t   write_state = AXI_IDLE;
  axi_state_t   read_state = AXI_IDLE;
  axi_request_t write_current;
  axi_request_t read_current;
  int           write_aw_delay = 0;
  int           write_w_delay = 0;
  longint       write_accept_cycle = 0;
  longint       read_accept_cycle = 0;

  function automatic bit axi_idle();
    return write_state == AXI_IDLE && read_state == AXI_IDLE
        && write_queue.size() == 0 && read_queue.size() == 0;
  endfunction

  // writes of IRQ_ENABLE not yet answered, during which irq may follow either value
  int irq_enable_busy = 0;

  function automatic void write_finished(axi_request_t request);
    if ((request.address & 12'hFFC) == ADDR_IRQ_ENABLE) irq_enable_busy--;
  endfunction

  function automatic void axi_flush();
    foreach (write_queue[i]) begin
      write_result[write_queue[i].id] = RESULT_LOST;
      write_finished(write_queue[i]);
    end
    foreach (read_queue[i]) read_result[read_queue[i].id] = RESULT_LOST;
    write_queue.delete();
    read_queue.delete();
  endfunction

  // A response may be SLVERR only when a core reset overlapped the transfer.
  function automatic void check_response(string kind, logic [11:0] address, logic [1:0] response,
                                         longint accepted, logic [31:0] data, bit is_read);
    bit cut;
    cut = last_core_reset_cycle >= accepted;
    if (response == 2'b10 && !cut) begin
      fail($sformatf("AXI %s of 0x%03h answered SLVERR without a core reset", kind, address));
    end else if (response != 2'b00 && response != 2'b10) begin
      fail($sformatf("AXI %s of 0x%03h answered %0d", kind, address, response));
    end else if (response == 2'b10 && is_read && data != 0) begin
      fail($sformatf("AXI read of 0x%03h answered SLVERR with data 0x%08h", address, data));
    end
  endfunction

  // No acceptance while either domain is in reset, and no response in an AXI reset
  always @(posedge axi_clk) begin : axi_reset_checks
    if (checks_on && (core_reset_edges >= CORE_RESET_MIN || axi_reset_edges >= AXI_RESET_MIN)
        && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)) begin
      fail($sformatf("AXI ready is high during the %s reset", axi_reset_edges >= AXI_RESET_MIN ? "AXI" : "core"));
    end
    if (checks_on && axi_reset_edges >= AXI_RESET_MIN && (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)) begin
      fail("s_axi_bvalid or s_axi_rvalid is high during the AXI reset");
    end
  end

  always @(posedge axi_clk) begin : write_engine
    bit aw_taken;
    bit w_taken;
    if (checks_on && s_axi_bvalid && write_state != AXI_RESPONSE
        && (axi_rst_n || axi_reset_edges >= AXI_RESET_MIN)) begin
      fail("s_axi_bvalid without an outstanding write");
    end
    if (!axi_rst_n) begin
      if (write_state != AXI_IDLE) begin
        model_write_unsure(write_current.address, write_current.data, write_current.strobe);
        write_result[write_current.id] = RESULT_LOST;
        write_finished(write_current);
        -> axi_done;
      end
      write_state = AXI_IDLE;
      s_axi_awvalid <= 1'b0;
      s_axi_wvalid <= 1'b0;
      s_axi_bready <= 1'b0;
    end else begin
      case (write_state)
        AXI_IDLE: begin
          if (write_queue.size() > 0) begin
            write_current = write_queue.pop_front();
            write_aw_delay = write_current.skew < 0 ? -write_current.skew : 0;
            write_w_delay = write_current.skew > 0 ? write_current.skew : 0;
            s_axi_awaddr <= write_current.address;
            s_axi_wdata <= write_current.data;
            s_axi_wstrb <= write_current.strobe;
            s_axi_awvalid <= write_aw_delay == 0;
            s_axi_wvalid <= write_w_delay == 0;
            write_offered[write_current.id] = cycle;
            write_state = AXI_ADDRESS;
          end
        end
        AXI_ADDRESS: begin
          aw_taken = s_axi_awvalid && s_axi_awready;
          w_taken = s_axi_wvalid && s_axi_wready;
          if (aw_taken != w_taken) begin
            fail($sformatf("write address and data of 0x%03h accepted in different cycles", write_current.address));
          end
          if (aw_taken && w_taken) begin
            s_axi_awvalid <= 1'b0;
            s_axi_wvalid <= 1'b0;
            s_axi_bready <= random_pct(axi_ready_pct);
            write_accept_cycle = cycle;
            write_state = AXI_RESPONSE;
          end else begin
            if (write_aw_delay > 0) write_aw_delay--;
            if (write_w_delay > 0) write_w_delay--;
            s_axi_awvalid <= write_aw_delay == 0;
            s_axi_wvalid <= write_w_delay == 0;
          end
        end
        AXI_RESPONSE: begin
          if (s_axi_bvalid && s_axi_bready) begin
            check_response("write", write_current.address, s_axi_bresp, write_accept_cycle, 32'h0, 0);
            if (s_axi_bresp == 2'b00 && last_core_reset_cycle < write_accept_cycle) begin
              model_write(write_current.address, write_current.data, write_current.strobe);
            end
            write_result[write_current.id] = int'(s_axi_bresp);
            write_finished(write_current);
            s_axi_bready <= 1'b0;
            write_state = AXI_IDLE;
            -> axi_done;
          end else if (!s_axi_bready) begin
            s_axi_bready <= random_pct(axi_ready_pct);
          end
        end
        default: write_state = AXI_IDLE;
      endcase
    end
  end

  always @(posedge axi_clk) begin : read_engine
    if (checks_on && s_axi_rvalid && read_state != AXI_RESPONSE
        && (axi_rst_n || axi_reset_edges >= AXI_RESET_MIN)) begin
      fail("s_axi_rvalid without an outstanding read");
    end
    if (!axi_rst_n) begin
      if (read_state != AXI_IDLE) begin
        read_result[read_current.id] = RESULT_LOST;
        -> axi_done;
      end
      read_state = AXI_IDLE;
      s_axi_arvalid <= 1'b0;
      s_axi_rready <= 1'b0;
    end else begin
      case (read_state)
        AXI_IDLE: begin
          if (read_queue.size() > 0) begin
            read_current = read_queue.pop_front();
            s_axi_araddr <= read_current.address;
            s_axi_arvalid <= 1'b1;
            read_state = AXI_ADDRESS;
          end
        end
        AXI_ADDRESS: begin
          if (s_axi_arvalid && s_axi_arready) begin
            s_axi_arvalid <= 1'b0;
            s_axi_rready <= random_pct(axi_ready_pct);
            read_accept_cycle = cycle;
            read_state = AXI_RESPONSE;
          end
        end
        AXI_RESPONSE: begin
          if (s_axi_rvalid && s_axi_rready) begin
            check_response("read", read_current.address, s_axi_rresp, read_accept_cycle, s_axi_rdata, 1);
            read_data[read_current.id] = s_axi_rdata;
            read_done_cycle[read_current.id] = cycle;
            read_result[read_current.id] = int'(s_axi_rresp);
            s_axi_rready <= 1'b0;
            read_state = AXI_IDLE;
            -> axi_done;
          end else if (!s_axi_rready) begin
            s_axi_rready <= random_pct(axi_ready_pct);
          end
        end
        default: read_state = AXI_IDLE;
      endcase
    end
  end

  function automatic int post_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, int skew,
                                    bit urgent = 0);
    axi_request_t request;
    request.address = address;
    request.data = data;
    request.strobe = strobe;
    request.id = next_request_id++;
    request.skew = skew;
    if ((address & 12'hFFC) == ADDR_IRQ_ENABLE) irq_enable_busy++;
    if (urgent) write_queue.push_front(request);
    else write_queue.push_back(request);
    return request.id;
  endfunction

  function automatic int post_read(logic [11:0] address, bit urgent = 0);
    axi_request_t request;
    request.address = address;
    request.data = 32'h0;
    request.strobe = 4'h0;
    request.id = next_request_id++;
    request.skew = 0;
    if (urgent) read_queue.push_front(request);
    else read_queue.push_back(request);
    return request.id;
  endfunction

  task automatic wait_write(int id, output int result);
    while (!write_result.exists(id)) @(axi_done);
    result = write_result[id];
    write_result.delete(id);
  endtask

  task automatic wait_read(int id, output logic [31:0] data, output int result);
    while (!read_result.exists(id)) @(axi_done);
    result = read_result[id];
    data = read_data.exists(id) ? read_data[id] : 32'h0;
    read_result.delete(id);
    read_data.delete(id);
    read_done_cycle.delete(id);
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, output int result);
    int id;
    id = post_write(address, data, strobe, 0);
    wait_write(id, result);
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data, output int result);
    int id;
    id = post_read(address);
    wait_read(id, data, result);
  endtask

  // Repeats a transfer that an AXI reset dropped; a core reset kills the caller instead.
  task automatic write_register(logic [11:0] address, logic [31:0] data);
    int result;
    do begin
      axi_write(address, data, 4'hF, result);
      if (result == RESULT_LOST) begin
        while (!axi_rst_n) @(posedge axi_clk);
      end
    end while (result == RESULT_LOST);
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    int result;
    do begin
      axi_read(address, data, result);
      if (result == RESULT_LOST) begin
        while (!axi_rst_n) @(posedge axi_clk);
      end
    end while (result == RESULT_LOST);
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected) begin
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, expected));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Slot bookkeeping, per core reset

  int     strobes_sent = 0;
  int     started_index = -1;
  int     slots_completed = 0;
  longint strobe_cycle [MAX_STROBES];
  longint finish_cycle [MAX_STROBES];
  bit     slot_screened [MAX_STROBES];
  int     reg_total [MAX_STROBES][NUM_ANTENNAS];
  int     reg_accepted [MAX_STROBES][NUM_ANTENNAS];
  int     reg_early [MAX_STROBES][NUM_ANTENNAS];
  longint first_accept [MAX_STROBES][NUM_ANTENNAS];
  longint last_accept [MAX_STROBES][NUM_ANTENNAS];
  logic [31:0] expected_status [MAX_STROBES];
  int     expected_last_cces [MAX_STROBES];
  bit     expect_overrun = 0;

  typedef struct packed {
    logic [63:0] descriptor;
    int          strobe_index;
    int          position;
  } expected_descriptor_t;

  expected_descriptor_t expected_descriptors[$];

  int finished_queue[$];
  int finished_count = 0;
  int checked_count = 0;
  // cand_ready is held low for descriptors of slots from this strobe index on
  int hold_from = MAX_STROBES;

  function automatic void clear_slots();
    strobes_sent = 0;
    started_index = -1;
    slots_completed = 0;
    for (int k = 0; k < MAX_STROBES; k++) begin
      strobe_cycle[k] = -1;
      finish_cycle[k] = -1;
      slot_screened[k] = 0;
      expected_status[k] = '0;
      expected_last_cces[k] = 0;
      for (int n = 0; n < NUM_ANTENNAS; n++) begin
        reg_total[k][n] = 0;
        reg_accepted[k][n] = 0;
        reg_early[k][n] = 0;
        first_accept[k][n] = -1;
        last_accept[k][n] = -1;
      end
    end
    expected_descriptors.delete();
    finished_queue.delete();
    finished_count = 0;
    checked_count = 0;
    expect_overrun = 0;
  endfunction

  initial clear_slots();

  function automatic void note_started(int index);
    if (index > started_index) begin
      started_index = index;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // RE stream drivers

  typedef struct packed {
    logic [303:0] line;
    int           strobe_index;
    bit           first;
    bit           no_gap;
  } re_item_t;

  re_item_t re_queue[NUM_ANTENNAS][$];
  re_item_t re_current [NUM_ANTENNAS];
  bit       re_have [NUM_ANTENNAS];
  bit       re_flush = 0;

  initial begin
    for (int n = 0; n < NUM_ANTENNAS; n++) re_have[n] = 0;
  end

  function automatic int previous_screened(int index);
    for (int k = index - 1; k >= 0; k--) begin
      if (slot_screened[k]) return k;
    end
    return -1;
  endfunction

  // The strobe is set after edge strobe_cycle and sampled at the next edge, so
  // a value set at edge strobe_cycle + 2 is offered in the second cycle after it.
  function automatic bit may_offer(re_item_t item);
    int k;
    k = item.strobe_index;
    if (item.first && k > 0 && (strobe_cycle[k - 1] < 0 || cycle < strobe_cycle[k - 1] + 2)) return 0;
    if (item.first && item.no_gap) begin
      if (strobe_cycle[k] < 0 || cycle <= strobe_cycle[k]) return 0;
    end
    return 1;
  endfunction

  // A REG is early when the front ends cannot take its slot yet: before the
  // 58th edge after the edge that samples its strobe, or before the 59th after
  // the previous screened slot's last descriptor. A replaced slot's REGs are
  // early until the replacing strobe. The ingress registers ready behind a
  // two-entry skid buffer, so it may take up to two held transfers per stream
  // before ready falls. For the first slot after a reset it may take none.
  function automatic bit check_acceptance(int antenna, re_item_t item);
    int k;
    int previous;
    int allowed;
    bit early;
    k = item.strobe_index;
    if (k + 3 < MAX_STROBES && strobe_cycle[k + 3] >= 0 && cycle > strobe_cycle[k + 3] + 2) begin
      fail($sformatf("stream %0d accepted a REG of slot %0d after its tag passed to slot %0d", antenna, k, k + 4));
    end
    previous = previous_screened(k);
    allowed = SKID_DEPTH;
    if (!slot_screened[k] && strobe_cycle[k] >= 0) begin
      early = strobe_cycle[k + 1] < 0 || cycle <= strobe_cycle[k + 1];
    end else begin
      early = strobe_cycle[k] < 0 || cycle < strobe_cycle[k] + 1 + STROBE_TO_INTAKE
           || (previous >= 0 && (finish_cycle[previous] < 0 || cycle < finish_cycle[previous] + FINISH_TO_INTAKE));
      if (previous < 0) allowed = 0;
    end
    if (!early) return 0;
    reg_early[k][antenna]++;
    if (reg_early[k][antenna] > allowed) begin
      if (allowed == 0) begin
        fail($sformatf("stream %0d accepted a REG of slot %0d before the front ends took the first slot after the reset",
                       antenna, k));
      end else begin
        fail($sformatf("stream %0d accepted %0d REGs of slot %0d before the front ends could take them", antenna,
                       reg_early[k][antenna], k));
      end
    end
    return 1;
  endfunction

  always @(posedge clk) begin : re_drivers
    for (int n = 0; n < NUM_ANTENNAS; n++) begin
      if (checks_on && core_reset_edges >= CORE_RESET_MIN && re_ready[n] !== 1'b0) begin
        fail($sformatf("re%0d_ready is not low during the core reset", n));
      end
      if (re_valid[n] && re_ready[n] && rst_n && checks_on) begin
        if (!re_have[n]) begin
          fail($sformatf("stream %0d accepted a transfer that was not offered", n));
        end else begin
          re_item_t item;
          item = re_current[n];
          reg_accepted[item.strobe_index][n]++;
          last_accept[item.strobe_index][n] = cycle;
          if (!check_acceptance(n, item) && slot_screened[item.strobe_index]) begin
            if (first_accept[item.strobe_index][n] < 0) begin
              first_accept[item.strobe_index][n] = cycle;
            end
            note_started(item.strobe_index);
          end
        end
        re_have[n] = 0;
      end
      if (re_flush) begin
        re_queue[n].delete();
        re_have[n] = 0;
      end
      if (!re_have[n] && re_queue[n].size() > 0 && rst_n && may_offer(re_queue[n][0])) begin
        if (re_queue[n][0].no_gap || !random_pct(gap_pct)) begin
          re_current[n] = re_queue[n].pop_front();
          re_have[n] = 1;
        end
      end
      re_valid[n] <= re_have[n];
      if (re_have[n]) begin
        re_slot[n] <= re_current[n].line[302:301];
        re_symbol[n] <= re_current[n].line[300:297];
        re_prb[n] <= re_current[n].line[296:288];
        re_data[n] <= re_current[n].line[287:0];
      end
    end
    re_flush = 0;
  end

  // ---------------------------------------------------------------------------
  // Candidate monitor

  bit          cand_was_waiting = 0;
  logic [63:0] cand_previous_desc = '0;
  logic        cand_previous_last = 1'b0;

  function automatic string describe(logic [63:0] d);
    return $sformatf("%016h (metric %0d, cce %0d, level %0d, coreset %0d, mask %04b, rank %0d, tag %0d, n_s %0d, energy %0d, empty %0d)",
                     d, d[23:0], d[31:24], d[34:32], d[36:35], d[40:37], d[45:41], d[47:46], d[54:48], d[62:55], d[63]);
  endfunction

  always @(posedge clk) begin : cand_monitor
    if (checks_on && core_reset_edges >= CORE_RESET_MIN && cand_valid !== 1'b0) begin
      fail("cand_valid is not low during the core reset");
    end
    if (checks_on && rst_n) begin
      if (cand_was_waiting && (!cand_valid || cand_desc !== cand_previous_desc || cand_last !== cand_previous_last)) begin
        fail("the offered descriptor changed while cand_ready was low");
      end
      if (cand_valid && expected_descriptors.size() == 0) begin
        fail($sformatf("descriptor offered when none was expected: %s", describe(cand_desc)));
      end else if (cand_valid && cand_ready) begin
        expected_descriptor_t expected;
        expected = expected_descriptors.pop_front();
        if (cand_desc !== expected.descriptor) begin
          fail($sformatf("slot %0d descriptor %0d is %s, expected %s", expected.strobe_index, expected.position,
                         describe(cand_desc), describe(expected.descriptor)));
        end
        if (cand_last !== (expected.position == LIST_DEPTH - 1)) begin
          fail($sformatf("slot %0d descriptor %0d has cand_last %b", expected.strobe_index, expected.position, cand_last));
        end
        note_started(expected.strobe_index);
        if (expected.position == LIST_DEPTH - 1) begin
          if (verbose) $display("cycle %0d: slot %0d forwarded its last descriptor", cycle, expected.strobe_index);
          finish_cycle[expected.strobe_index] = cycle;
          finished_queue.push_back(expected.strobe_index);
          finished_count++;
          slots_completed++;
        end
      end
      cand_was_waiting = cand_valid && !cand_ready;
      cand_previous_desc = cand_desc;
      cand_previous_last = cand_last;
    end else begin
      cand_was_waiting = 0;
    end
    cand_ready <= (expected_descriptors.size() == 0 || expected_descriptors[0].strobe_index < hold_from)
                  && random_pct(cand_ready_pct);
  end

  // ---------------------------------------------------------------------------
  // Interrupt line

  longint irq_enable_changed = 0;
  logic [31:0] irq_enable_seen = '0;

  always @(posedge clk) begin : irq_monitor
    if (model_read(ADDR_IRQ_ENABLE) != irq_enable_seen || irq_enable_busy > 0) begin
      irq_enable_seen = model_read(ADDR_IRQ_ENABLE);
      irq_enable_changed = cycle;
    end
    if (checks_on && core_reset_edges >= CORE_RESET_MIN && irq !== 1'b0) begin
      fail("irq is not low during the core reset");
    end
    if (checks_on && rst_n && irq_enable_seen == 0 && cycle > irq_enable_changed + 8
        && !model_unsure.exists(int'(ADDR_IRQ_ENABLE)) && irq !== 1'b0) begin
      fail("irq is high while IRQ_ENABLE is 0");
    end
  end

  // ---------------------------------------------------------------------------
  // Slot tracking over AXI. A slot without REGs gives no sign of its start at
  // the streams, so the bench asks STATUS.

  longint last_strobe_cycle = -1;

  task automatic poll_status();
    logic [31:0] status;
    int result;
    longint issued;
    int sent;
    issued = cycle;
    sent = strobes_sent;
    axi_read(ADDR_STATUS, status, result);
    if (verbose) $display("cycle %0d: STATUS 0x%08h, started %0d, strobes %0d", cycle, status, started_index, strobes_sent);
    if (result != 0 || !rst_n || sent != strobes_sent) return;
    if (status[0]) begin
      for (int k = (started_index < 0 ? 0 : started_index); k < strobes_sent; k++) begin
        if (2'(k) == status[9:8]) begin
          note_started(k);
          break;
        end
      end
    end else if (!status[1] && strobes_sent > 0 && issued > last_strobe_cycle + 8) begin
      note_started(strobes_sent - 1);
    end
  endtask

  task automatic wait_started(int index);
    longint begin_cycle;
    begin_cycle = cycle;
    while (started_index < index) begin
      poll_status();
      if (started_index < index) repeat (4) @(posedge clk);
      if (cycle > begin_cycle + 20000) begin
        fail($sformatf("slot %0d never started", index));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Case scheduling

  test_case cases [string];

  function automatic test_case get_case(string name);
    test_case c;
    if (cases.exists(name)) return cases[name];
    c = new(name);
    if (!c.load()) begin
      fail(c.error);
    end
    cases[name] = c;
    return c;
  endfunction

  // Enqueues the transfers of a case slot with the tag of strobe `index`.
  function automatic void plan_regs(test_case c, int slot, int index);
    if (index + 3 >= MAX_STROBES) begin
      fail("more strobes than the bench can track in one reset");
      return;
    end
    for (int n = 0; n < NUM_ANTENNAS; n++) begin
      reg_total[index][n] += c.transfers(slot, n);
      for (int i = 0; i < c.transfers(slot, n); i++) begin
        re_item_t item;
        item.line = c.re[n][c.re_first[n][slot] + i];
        item.line[303] = 1'b0;
        item.line[302:301] = 2'(index);
        item.strobe_index = index;
        item.first = i == 0;
        item.no_gap = c.no_gap(slot);
        re_queue[n].push_back(item);
      end
    end
  endfunction

  function automatic void plan_slot(test_case c, int slot, int index);
    slot_screened[index] = !c.skipped(slot);
    plan_regs(c, slot, index);
  endfunction

  // CCEs of the highest scored CORESET, from the configuration at the strobe
  function automatic int last_pass_cces(logic [31:0] status);
    int cces;
    cces = 0;
    for (int c = 0; c < NUM_CORESETS; c++) begin
      logic [31:0] cfg;
      logic [31:0] rb;
      cfg = model_read(ADDR_CS + 12'(32 * c));
      rb = model_read(ADDR_CS + 12'(32 * c + 4));
      if (cfg[0] && !status[4 + c]) begin
        cces = int'(rb[24:16]) * int'(cfg[6:5]) / 6;
      end
    end
    return cces;
  endfunction

  // A nonblocking assignment in an initial process runs as a blocking one
  // under this simulator and would race the design's flops, so strobes are
  // booked for the next edge and driven from an always block. A slot that is
  // to be replaced expects nothing.
  bit strobe_booked [longint];

  always @(posedge clk) begin : strobe_driver
    slot_strobe <= strobe_booked.exists(cycle);
    strobe_booked.delete(cycle);
  end

  function automatic void book_strobe(int index, bit screened);
    strobe_booked[cycle + 1] = 1;
    strobe_cycle[index] = cycle + 1;
    last_strobe_cycle = cycle + 1;
    strobes_sent = index + 1;
    slot_screened[index] = screened;
  endfunction

  function automatic void expect_descriptor(int index, int position, logic [63:0] descriptor);
    expected_descriptor_t expected;
    expected.descriptor = descriptor;
    expected.descriptor[47:46] = 2'(index);
    expected.strobe_index = index;
    expected.position = position;
    expected_descriptors.push_back(expected);
  endfunction

  task automatic pulse_strobe(test_case c, int slot, int index, bit screened);
    int line;
    if (index + 3 >= MAX_STROBES) begin
      fail("more strobes than the bench can track in one reset");
      return;
    end
    if (verbose) $display("cycle %0d: strobe %0d for slot %0d of %s", cycle + 1, index, slot, c.name);
    book_strobe(index, screened);
    if (screened) begin
      line = c.screened_index[slot];
      expected_status[index] = c.status[line];
      expected_last_cces[index] = last_pass_cces(c.status[line]);
      for (int i = 0; i < LIST_DEPTH; i++) begin
        expect_descriptor(index, i, c.cand[LIST_DEPTH * line + i]);
      end
    end
  endtask

  task automatic send_strobe(test_case c, int slot, int index);
    @(posedge clk);
    pulse_strobe(c, slot, index, !c.skipped(slot));
    @(posedge clk);
  endtask

  task automatic write_config(test_case c, int slot);
    for (int i = 0; i < c.writes(slot); i++) begin
      logic [47:0] line;
      line = c.cfg[c.cfg_first[slot] + i];
      write_register(line[43:32], line[31:0]);
    end
  endtask

  // Brings every configuration register back to 0, as after a core reset.
  task automatic clear_config();
    logic [11:0] list[$];
    config_addresses(list);
    foreach (list[i]) begin
      if (model_read(list[i]) != 0 || model_unsure.exists(int'(list[i]))) begin
        write_register(list[i], 32'h0);
        model_unsure.delete(int'(list[i]));
      end
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_intake(int index, int margin);
    longint latest;
    longint begin_cycle;
    begin_cycle = cycle;
    forever begin
      bit done;
      done = 1;
      latest = strobe_cycle[index];
      for (int n = 0; n < NUM_ANTENNAS; n++) begin
        if (reg_accepted[index][n] < reg_total[index][n]) done = 0;
        if (last_accept[index][n] > latest) latest = last_accept[index][n];
      end
      if (done && cycle >= latest + longint'(margin)) break;
      if (cycle > begin_cycle + 30000) begin
        fail($sformatf("the REGs of slot %0d were never all accepted", index));
      end
      @(posedge clk);
    end
  endtask

  task automatic wait_checked();
    longint begin_cycle;
    begin_cycle = cycle;
    while (checked_count < finished_count || finished_queue.size() > 0) begin
      @(posedge clk);
      if (cycle > begin_cycle + 20000) fail("slot-end checks never finished");
    end
  endtask

  task automatic wait_all_finished();
    longint begin_cycle;
    begin_cycle = cycle;
    while (expected_descriptors.size() > 0) begin
      @(posedge clk);
      if (cycle > begin_cycle + 30000) begin
        fail($sformatf("%0d expected descriptors of slot %0d never arrived", expected_descriptors.size(),
                       expected_descriptors[0].strobe_index));
      end
    end
    wait_checked();
  endtask

  // Reads STATUS and IRQ_STATUS after each slot's last descriptor.
  task automatic slot_end_checker();
    forever begin
      int index;
      bit quiet;
      logic [31:0] status;
      logic [31:0] flags;
      logic [31:0] expected_flags;
      logic [31:0] enable;
      logic [31:0] value;
      while (finished_queue.size() == 0) @(posedge clk);
      index = finished_queue[0];
      read_register(ADDR_STATUS, status);
      quiet = strobes_sent == index + 1;
      if (status[6:2] !== expected_status[index][6:2]) begin
        fail($sformatf("slot %0d: STATUS is 0x%08h, expected INCOMPLETE and CORESET_MISSING of 0x%08h",
                       index, status, expected_status[index]));
      end
      if (quiet && (status[1:0] !== 2'b00 || status[9:8] !== 2'(index))) begin
        fail($sformatf("slot %0d: STATUS is 0x%08h after its last descriptor, expected idle with tag %0d",
                       index, status, index % 4));
      end
      read_register(ADDR_IRQ_STATUS, flags);
      enable = model_read(ADDR_IRQ_ENABLE);
      expected_flags = {29'h0, expected_status[index][2], expect_overrun, 1'b1};
      if (flags !== expected_flags) begin
        fail($sformatf("slot %0d: IRQ_STATUS is 0x%08h, expected 0x%08h", index, flags, expected_flags));
      end
      if (irq !== ((flags & enable) != 0)) begin
        fail($sformatf("slot %0d: irq is %b with IRQ_STATUS 0x%08h and IRQ_ENABLE 0x%08h", index, irq, flags, enable));
      end
      write_register(ADDR_IRQ_STATUS, flags);
      expect_overrun = 0;
      if (quiet && strobes_sent == index + 1) begin
        read_register(ADDR_IRQ_STATUS, value);
        if (value !== 32'h0 && strobes_sent == index + 1) begin
          fail($sformatf("slot %0d: IRQ_STATUS is 0x%08h after writing ones to clear it", index, value));
        end
        wait_cycles(4);
        if (irq !== 1'b0 && strobes_sent == index + 1) begin
          fail($sformatf("slot %0d: irq stays high after IRQ_STATUS was cleared", index));
        end
        read_register(ADDR_PERF_SLOTS, value);
        if (value !== 32'(slots_completed)) begin
          fail($sformatf("PERF_SLOTS is %0d, expected %0d", value, slots_completed));
        end
        if (expected_last_cces[index] > 0) begin
          read_register(ADDR_PERF_PASS_CCES, value);
          if (value !== 32'(expected_last_cces[index]) && strobes_sent == index + 1) begin
            fail($sformatf("slot %0d: PERF_PASS_CCES is %0d, expected %0d for the last scored CORESET",
                           index, value, expected_last_cces[index]));
          end
          read_register(ADDR_PERF_PASS_CYCLES, value);
          if (value < 32'(2 * expected_last_cces[index]) && strobes_sent == index + 1) begin
            fail($sformatf("slot %0d: PERF_PASS_CYCLES is %0d, below two cycles for each of %0d CCEs",
                           index, value, expected_last_cces[index]));
          end

          // the read data reach the top in cycle 3, so the statistic comes later
          read_register(ADDR_PERF_LATENCY, value);
          if ((value < 4 || value > 11) && strobes_sent == index + 1) begin
            fail($sformatf("slot %0d: PERF_LATENCY is %0d", index, value));
          end
        end
      end
      void'(finished_queue.pop_front());
      checked_count++;
    end
  endtask

  // A slot that closes its intake at once would let the next slot overwrite
  // STATUS before the previous slot's end check, so it is never strobed early.
  function automatic bit small_slot(test_case c, int slot);
    logic [63:0] meta;
    if (c.skipped(slot)) return 0;
    meta = c.meta[c.screened_index[slot]];
    return meta[31:16] == 0 || meta[47:32] < 64;
  endfunction

  // Whether the slot at position p is strobed while the previous one still runs.
  function automatic bit strobed_early(test_case c, int total, int p, bit pipelined);
    int s;
    if (p == 0 || p >= total) return 0;
    s = p % c.num_slots;
    if (c.no_gap(s)) return 0;
    if (c.skipped((p - 1) % c.num_slots) || c.short_slot((p - 1) % c.num_slots)) return 1;
    return (pipelined || c.skipped(s)) && !small_slot(c, s);
  endfunction

  // Runs every slot of a case, repeats times over. With pipelined set, each
  // strobe is sent during the previous slot's passes, and the next slot's
  // configuration is written while it is pending. The previous slot's
  // descriptors are held back meanwhile, so that it stays pending.
  // Otherwise every slot waits until the previous one is checked.
  task automatic run_slots(test_case c, int repeats, bit pipelined);
    int base;
    int total;
    base = strobes_sent;
    total = repeats * c.num_slots;
    for (int p = 0; p < total; p++) begin
      plan_slot(c, p % c.num_slots, base + p);
    end
    write_config(c, 0);

    for (int p = 0; p < total; p++) begin
      int s;
      int index;
      bit after_skip;
      bit after_short;
      s = p % c.num_slots;
      index = base + p;
      after_skip = p > 0 && c.skipped((p - 1) % c.num_slots);
      after_short = p > 0 && c.short_slot((p - 1) % c.num_slots);

      // when to strobe
      if (p == 0 && c.skipped(s)) begin
        fail($sformatf("case %s: a skipped slot needs a running slot before it", c.name));
      end else if (strobed_early(c, total, p, pipelined)) begin
        if (!after_skip) begin
          wait_started(index - 1);
          wait_intake(index - 1, after_short ? 4 : intake_margin);
        end
      end else if (p > 0) begin
        wait_all_finished();
      end

      wait_checked();
      if (after_skip) expect_overrun = 1;
      send_strobe(c, s, index);

      // what the strobe must have done
      if (strobed_early(c, total, p, pipelined)) begin
        logic [31:0] status;
        read_register(ADDR_STATUS, status);
        if (status[1] !== 1'b1 || status[0] !== 1'b1) begin
          fail($sformatf("slot %0d: STATUS is 0x%08h after a strobe that should be pending", index, status));
        end
      end
      if (after_skip) begin
        logic [31:0] flags;
        read_register(ADDR_IRQ_STATUS, flags);
        if (flags[1] !== 1'b1) begin
          fail($sformatf("slot %0d: IRQ_STATUS is 0x%08h after a second pending strobe", index, flags));
        end
        wait_cycles(4);
        if ((model_read(ADDR_IRQ_ENABLE) & 32'h2) != 0 && irq !== 1'b1) begin
          fail("irq is low after an overrun");
        end
      end

      // next configuration, into the shadow set
      if (strobed_early(c, total, p + 1, pipelined) && hold_from > index - (after_skip ? 1 : 0)) begin
        hold_from = index - (after_skip ? 1 : 0);
      end
      if (p < total - 1) begin
        if ((p + 1) % c.num_slots == 0) clear_config();
        write_config(c, (p + 1) % c.num_slots);
      end
      if (c.skipped(s)) begin
        hold_from = index - 1;
      end else if (strobed_early(c, total, p + 1, pipelined)) begin
        hold_from = index;
      end else begin
        hold_from = MAX_STROBES;
      end
    end
    hold_from = MAX_STROBES;
    wait_all_finished();
  endtask

  task automatic run_case(string name, int repeats, bit pipelined, bit clear_first);
    test_case c;
    c = get_case(name);
    if (clear_first) clear_config();
    fork
      begin
        fork
          slot_end_checker();
        join_none
        run_slots(c, repeats, pipelined);
        disable fork;
      end
    join
  endtask

  // ---------------------------------------------------------------------------
  // Figures

  int worst_re_cycles = 0;

  task automatic report_re_cycles(int first_index, int last_index);
    for (int k = first_index; k <= last_index; k++) begin
      for (int n = 0; n < NUM_ANTENNAS; n++) begin
        if (reg_total[k][n] > 0 && slot_screened[k]) begin
          longint span;
          int value;
          int regs;
          regs = reg_total[k][n] - reg_early[k][n];
          span = last_accept[k][n] - first_accept[k][n] + 1;
          value = int'((100 * span + regs - 1) / regs);
          if (value > worst_re_cycles) worst_re_cycles = value;
        end
      end
    end
  endtask

  int worst_latency = 0;
  int worst_pass_ratio = 0;
  int perf_samples = 0;

  task automatic sample_perf();
    logic [31:0] cces_before;
    logic [31:0] cces_after;
    logic [31:0] cycles;
    logic [31:0] latency;
    read_register(ADDR_PERF_PASS_CCES, cces_before);
    read_register(ADDR_PERF_PASS_CYCLES, cycles);
    read_register(ADDR_PERF_LATENCY, latency);
    read_register(ADDR_PERF_PASS_CCES, cces_after);
    if (cces_before == cces_after && cces_before != 0) begin
      int ratio;
      ratio = int'((100 * cycles + cces_before - 1) / cces_before);
      if (ratio > worst_pass_ratio) worst_pass_ratio = ratio;
      if (int'(latency) > worst_latency) worst_latency = int'(latency);
      perf_samples++;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Resets

  task automatic quarter_after_edge(bit axi_edge);
    if (axi_edge) @(posedge axi_clk);
    else @(posedge clk);
    #(period_ns / 4.0);
  endtask

  function automatic void core_reset_begins();
    re_flush = 1;
    strobe_booked.delete();
    for (int n = 0; n < NUM_ANTENNAS; n++) re_queue[n].delete();
    axi_flush();
    clear_slots();
    model_clear();
    hold_from = MAX_STROBES;
  endfunction

  function automatic void axi_reset_begins();
    axi_flush();
  endfunction

  // Asserts the chosen resets together, each for its own number of its clock's
  // cycles, a quarter clk period after an edge so that no edge sees it change.
  longint core_release_cycle = -1;

  task automatic apply_resets(bit core, bit axi, int core_cycles, int axi_cycles, bit axi_aligned);
    quarter_after_edge(axi_aligned);
    if (core) begin
      rst_n = 1'b0;
      core_reset_begins();
    end
    if (axi) begin
      axi_rst_n = 1'b0;
      axi_reset_begins();
    end
    fork
      if (core) begin
        repeat (core_cycles) @(posedge clk);
        #(period_ns / 4.0);
        rst_n = 1'b1;
        core_release_cycle = cycle;
      end
      if (axi) begin
        repeat (axi_cycles) @(posedge axi_clk);
        #(period_ns / 4.0);
        axi_rst_n = 1'b1;
      end
    join
  endtask

  // A write and a read offered in the first axi_clk cycle after a reset ends.
  // The write has no byte strobes while a slot may still use the registers.
  task automatic first_access(bit write_value, logic [31:0] value, string what);
    int write_result_code;
    int read_result_code;
    int write_id;
    int read_id;
    logic [31:0] data;
    longint released;
    released = cycle;
    write_id = post_write(ADDR_SLOT, value, write_value ? 4'hF : 4'h0, 0, 1);
    read_id = post_read(ADDR_ID, 1);
    while (!write_offered.exists(write_id) && !write_result.exists(write_id)) @(posedge clk);
    if (write_offered.exists(write_id)) begin
      $display("note: %s, first access offered %0d clk cycles after the reset ended", what,
               write_offered[write_id] - released);
      write_offered.delete(write_id);
    end
    wait_write(write_id, write_result_code);
    wait_read(read_id, data, read_result_code);
    if (write_result_code != 0 || read_result_code != 0) begin
      fail($sformatf("%s: access in the first cycle after the reset answered %0d and %0d", what,
                     write_result_code, read_result_code));
    end
    if (data !== ID_VALUE) begin
      fail($sformatf("%s: ID read in the first cycle after the reset returned 0x%08h", what, data));
    end
    if (write_value) begin
      expect_register(ADDR_SLOT, value & rw_mask(ADDR_SLOT), what);
    end
  endtask

  // Every register at its model value; after a core reset that is 0.
  task automatic check_registers(string what, bit after_core_reset);
    logic [11:0] list[$];
    logic [31:0] data;
    expect_register(ADDR_ID, ID_VALUE, what);
    expect_register(ADDR_PARAMS, PARAMS_VALUE, what);
    config_addresses(list);
    list.push_back(ADDR_IRQ_ENABLE);
    foreach (list[i]) begin
      int word;
      word = int'(list[i]);
      read_register(list[i], data);
      if (model_unsure.exists(word)) begin
        if (data !== model_read(list[i]) && data !== model_other[word]) begin
          fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h or 0x%08h", what, list[i], data,
                         model_read(list[i]), model_other[word]));
        end
        model_value[word] = data;
        model_unsure.delete(word);
      end else if (data !== model_read(list[i])) begin
        fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, list[i], data, model_read(list[i])));
      end
    end
    if (after_core_reset) begin
      expect_register(ADDR_STATUS, 32'h0, what);
      expect_register(ADDR_IRQ_STATUS, 32'h0, what);
      expect_register(ADDR_PERF_LATENCY, 32'h0, what);
      expect_register(ADDR_PERF_PASS_CYCLES, 32'h0, what);
      expect_register(ADDR_PERF_PASS_CCES, 32'h0, what);
      expect_register(ADDR_PERF_SLOTS, 32'h0, what);
      if (irq !== 1'b0) fail($sformatf("%s: irq is high after the core reset", what));
    end
  endtask

  // Transfers that change no state: writes without byte strobes or to read-only
  // and unmapped addresses, and reads, of which only constants are compared.
  task automatic background_traffic();
    logic [11:0] list[$];
    config_addresses(list);
    list.push_back(ADDR_ID);
    list.push_back(ADDR_PARAMS);
    list.push_back(ADDR_STATUS);
    list.push_back(ADDR_PERF_PASS_CYCLES);
    list.push_back(12'h058);
    list.push_back(12'h3F0);
    forever begin
      logic [11:0] address;
      logic [31:0] data;
      int result;
      while (!axi_rst_n) @(posedge axi_clk);
      address = list[random_range(0, list.size() - 1)];
      if (random_pct(50)) begin
        axi_write(address, random_word(), rw_mask(address) != 0 ? 4'h0 : 4'(random_range(0, 15)), result);
      end else begin
        axi_read(address, data, result);
        if (result == 0 && address == ADDR_ID && data !== ID_VALUE) begin
          fail($sformatf("ID reads 0x%08h", data));
        end
        if (result == 0 && address == ADDR_PARAMS && data !== PARAMS_VALUE) begin
          fail($sformatf("PARAMS reads 0x%08h", data));
        end
      end
      wait_cycles(random_range(0, 6));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Tests

  task automatic initial_reset();
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    wait_cycles(4);
    checks_on = 1;
    apply_resets(1, 1, 16, 8, 1);
    wait_cycles(2);
  endtask

  task automatic start_run();
    write_register(ADDR_IRQ_ENABLE, 32'h7);
  endtask

  task automatic test_workload();
    int repeats;
    int base;
    if (!$value$plusargs("repeat=%d", repeats)) repeats = 2;
    start_run();
    base = strobes_sent;
    fork
      begin
        fork
          forever begin
            if (started_index >= base && expected_descriptors.size() > 0) sample_perf();
            else wait_cycles(8);
          end
        join_none
        run_case("workload", repeats, 1, 0);
        disable fork;
      end
    join
    sample_perf();
    report_re_cycles(base, strobes_sent - 1);
    $display("FIGURE re_cycles_per_100_reg %0d", worst_re_cycles);
    $display("FIGURE gather_latency_cycles %0d", worst_latency);
    $display("FIGURE gather_cycles_per_100_cce %0d", worst_pass_ratio);
    $display("note: %0d consistent samples of the pass counters", perf_samples);
    if (worst_re_cycles > 100 || worst_re_cycles == 0) begin
      fail($sformatf("re_cycles_per_100_reg is %0d, above 100", worst_re_cycles));
    end
    if (worst_latency > 11 || worst_latency == 0) begin
      fail($sformatf("gather_latency_cycles is %0d, above 11", worst_latency));
    end
    if (worst_pass_ratio > 200 || worst_pass_ratio == 0) begin
      fail($sformatf("gather_cycles_per_100_cce is %0d, above 200", worst_pass_ratio));
    end
  endtask

  // A case in order, then again with gaps, backpressure and early strobes.
  task automatic test_case_run(string name);
    start_run();
    run_case(name, 1, 0, 0);
    gap_pct = 20;
    cand_ready_pct = 60;
    run_case(name, 1, 1, 1);
  endtask

  task automatic test_slots();
    start_run();
    gap_pct = seed % 2 == 1 ? 15 : 0;
    intake_margin = seed % 2 == 1 ? 32 : 1;
    cand_ready_pct = 50;
    run_case("slots", 2, 1, 0);
  endtask

  // Register rules: ID and PARAMS, reset values, field masks, byte strobes, low
  // address bits, read-only and unmapped addresses, W1C, and a read and a write
  // of one register in one cycle.
  task automatic test_axi();
    logic [11:0] list[$];
    logic [11:0] unmapped[$];
    logic [31:0] data;
    int result;
    axi_ready_pct = 50;
    check_registers("after reset", 1);

    // field masks
    config_addresses(list);
    list.push_back(ADDR_IRQ_ENABLE);
    foreach (list[i]) begin
      write_register(list[i], 32'hFFFF_FFFF);
      expect_register(list[i], rw_mask(list[i]), "all ones");
    end
    foreach (list[i]) begin
      logic [31:0] pattern;
      pattern = random_word();
      write_register(list[i], pattern);
      expect_register(list[i], pattern & rw_mask(list[i]), "pattern");
    end

    // byte strobes
    for (int i = 0; i < 40; i++) begin
      logic [11:0] address;
      logic [31:0] pattern;
      logic [3:0] strobe;
      address = list[random_range(0, list.size() - 1)];
      pattern = random_word();
      strobe = 4'(random_range(0, 15));
      axi_write(address, pattern, strobe, result);
      if (result != 0) fail($sformatf("write with strobe %04b answered %0d", strobe, result));
      expect_register(address, model_read(address), "byte strobes");
    end

    // address bits 1:0 are ignored
    write_register(ADDR_SLOT | 12'h3, 32'h55);
    expect_register(ADDR_SLOT | 12'h1, 32'h55, "low address bits");
    write_register(ADDR_SS + 12'h4 | 12'h2, 32'hA5C3);
    expect_register(ADDR_SS + 12'h4, 32'hA5C3, "low address bits");

    // read-only registers ignore writes
    write_register(ADDR_ID, 32'h0);
    write_register(ADDR_PARAMS, 32'hFFFF_FFFF);
    write_register(ADDR_STATUS, 32'hFFFF_FFFF);
    for (int a = int'(ADDR_PERF_LATENCY); a <= int'(ADDR_PERF_SLOTS); a += 4) begin
      write_register(12'(a), 32'hFFFF_FFFF);
      expect_register(12'(a), 32'h0, "read-only PERF");
    end
    expect_register(ADDR_ID, ID_VALUE, "read-only ID");
    expect_register(ADDR_PARAMS, PARAMS_VALUE, "read-only PARAMS");
    expect_register(ADDR_STATUS, 32'h0, "read-only STATUS");

    // unmapped addresses read 0 and alias nothing
    for (int a = 0; a < 4096; a += 4) begin
      if (!is_mapped(12'(a)) && (a < 12'h220 || a >= 12'hFF0 || a % 256 == 0)) unmapped.push_back(12'(a));
    end
    foreach (unmapped[i]) begin
      write_register(unmapped[i], 32'hFFFF_FFFF);
    end
    foreach (unmapped[i]) begin
      expect_register(unmapped[i], 32'h0, "unmapped");
    end
    check_registers("after unmapped writes", 0);

    // write and read valid apart: accepted only together
    begin
      int id;
      id = post_write(ADDR_SLOT, 32'h21, 4'hF, 3);
      wait_write(id, result);
      id = post_write(ADDR_SLOT, 32'h12, 4'hF, -3);
      wait_write(id, result);
      expect_register(ADDR_SLOT, 32'h12, "address and data apart");
    end

    // a read and a write of one register in the same cycle: the write goes first
    for (int i = 0; i < 6; i++) begin
      int write_id;
      int read_id;
      logic [11:0] address;
      logic [31:0] pattern;
      address = list[random_range(0, list.size() - 2)];
      pattern = random_word();
      while (!axi_idle()) @(posedge clk);
      @(posedge axi_clk);
      write_id = post_write(address, pattern, 4'hF, 0);
      read_id = post_read(address);
      wait_write(write_id, result);
      wait_read(read_id, data, result);
      if (data !== (pattern & rw_mask(address))) begin
        fail($sformatf("read of 0x%03h in the cycle of its write returned 0x%08h, expected the new 0x%08h",
                       address, data, pattern & rw_mask(address)));
      end
    end

    // W1C and the interrupt mask, with a slot for the done bit
    clear_config();
    write_register(ADDR_IRQ_ENABLE, 32'h0);
    begin
      test_case c;
      c = get_case("overlap");
      run_slots_unchecked(c);
    end
    expect_register(ADDR_IRQ_STATUS, 32'h1, "slot done");
    write_register(ADDR_IRQ_STATUS, 32'h0);
    expect_register(ADDR_IRQ_STATUS, 32'h1, "W1C write of 0");
    axi_write(ADDR_IRQ_STATUS, 32'hFFFF_FFFF, 4'h0, result);
    expect_register(ADDR_IRQ_STATUS, 32'h1, "W1C write without strobes");
    for (int e = 0; e < 8; e++) begin
      write_register(ADDR_IRQ_ENABLE, 32'(e));
      wait_cycles(6);
      if (irq !== e[0]) fail($sformatf("irq is %b with IRQ_STATUS 1 and IRQ_ENABLE %0d", irq, e));
    end
    write_register(ADDR_IRQ_STATUS, 32'h6);
    expect_register(ADDR_IRQ_STATUS, 32'h1, "W1C of other bits");
    write_register(ADDR_IRQ_STATUS, 32'h1);
    expect_register(ADDR_IRQ_STATUS, 32'h0, "W1C");
    wait_cycles(6);
    if (irq !== 1'b0) fail("irq stays high after W1C");

    // overrun from a double strobe while a slot runs, then the remaining slot
    write_register(ADDR_IRQ_ENABLE, 32'h2);
    test_overrun();
    expect_register(ADDR_IRQ_STATUS, 32'h3, "overrun and slot done");
    if (irq !== 1'b1) fail("irq is low with the overrun bit enabled");
    write_register(ADDR_IRQ_STATUS, 32'h2);
    wait_cycles(6);
    if (irq !== 1'b0) fail("irq stays high after the overrun bit was cleared");
    write_register(ADDR_IRQ_STATUS, 32'h1);
    expect_register(ADDR_PERF_SLOTS, 32'(slots_completed), "PERF_SLOTS");

    // the strobe count went on through the replaced slot
    write_register(ADDR_IRQ_ENABLE, 32'h7);
    run_case("overlap", 1, 0, 1);
  endtask

  // One slot of a case, with its descriptors checked but no slot-end reads.
  task automatic run_slots_unchecked(test_case c);
    int index;
    index = strobes_sent;
    plan_slot(c, 0, index);
    write_config(c, 0);
    send_strobe(c, 0, index);
    wait_all_finished_quiet();
  endtask

  // Slot A runs with its descriptors held back while strobes B and C follow, so
  // that C replaces B. B has no REGs, so C's REGs, two tags ahead of A's, are
  // offered while A is still active and must be held.
  task automatic test_overrun();
    test_case c;
    int index;
    c = get_case("overlap");
    index = strobes_sent;
    plan_slot(c, 0, index);
    write_config(c, 0);
    hold_from = 0;
    send_strobe(c, 0, index);
    wait_started(index);
    wait_intake(index, intake_margin);

    @(posedge clk);
    pulse_strobe(c, 0, index + 1, 0);
    @(posedge clk);
    wait_cycles(3);
    plan_slot(c, 0, index + 2);
    send_strobe(c, 0, index + 2);
    wait_cycles(40);
    if (irq !== 1'b1) fail("irq is low after a second pending strobe");
    hold_from = MAX_STROBES;
    wait_all_finished_quiet();
  endtask

  task automatic wait_all_finished_quiet();
    longint begin_cycle;
    begin_cycle = cycle;
    while (expected_descriptors.size() > 0) begin
      @(posedge clk);
      if (cycle > begin_cycle + 20000) begin
        fail($sformatf("%0d expected descriptors of slot %0d never arrived", expected_descriptors.size(),
                       expected_descriptors[0].strobe_index));
      end
    end
    finished_queue.delete();
    checked_count = finished_count;
  endtask

  // ---------------------------------------------------------------------------
  // Reset tests

  string after_case = "overlap";

  // After every reset the block must screen a slot again.
  task automatic run_after_reset();
    start_run();
    run_case(after_case, 1, 0, 1);
  endtask

  typedef enum int {POINT_INTAKE, POINT_PASS, POINT_FORWARD, POINT_RANDOM} reset_point_t;

  // Waits for a point in the slot of strobe `index`, then for a transfer in flight.
  task automatic reach_point(reset_point_t point, int index, int delay);
    case (point)
      POINT_INTAKE: begin
        while (reg_accepted[index][0] < 200 && reg_accepted[index][3] < 200) @(posedge clk);
      end
      POINT_PASS: begin
        while (strobe_cycle[index] < 0 || reg_total[index][0] == 0
               || reg_accepted[index][0] < reg_total[index][0]) @(posedge clk);
        wait_cycles(40);
      end
      POINT_FORWARD: begin
        while (expected_descriptors.size() == 0 || expected_descriptors[0].strobe_index != index
               || expected_descriptors[0].position < 5) @(posedge clk);
        hold_from = 0;
        wait_cycles(6);
      end
      default: wait_cycles(delay);
    endcase
    while (write_state == AXI_IDLE && read_state == AXI_IDLE) @(posedge clk);
  endtask

  // Background transfers go on through the reset, so that the slave sees offers
  // while the core is in reset.
  task automatic core_reset_in_traffic(reset_point_t point, int delay, string name, bit pipelined, bit axi_too,
                                       int core_cycles, string what);
    int index;
    index = strobes_sent;
    fork
      begin
        fork
          background_traffic();
        join_none
        fork
          begin
            fork
              run_case(name, 1, pipelined, 1);
              reach_point(point, index, delay);
            join_any
            disable fork;
          end
        join
        $display("note: %s at cycle %0d, %0d REGs of antenna 0 accepted, write engine %s, read engine %s",
                 what, cycle, reg_accepted[index][0], write_state.name(), read_state.name());
        apply_resets(1, axi_too, core_cycles, AXI_RESET_MIN, 1);
        first_access(1, 32'h5A, what);
        disable fork;
      end
    join
    while (!axi_idle()) @(posedge clk);
    check_registers(what, 1);
  endtask

  // The core keeps running through an AXI reset, so the slot must still complete.
  task automatic axi_reset_in_traffic(reset_point_t point, int delay, string name, bit pipelined, int axi_cycles,
                                      string what);
    int index;
    index = strobes_sent;
    fork
      begin
        fork
          background_traffic();
        join_none
        fork
          run_case(name, 1, pipelined, 1);
          begin
            reach_point(point, index, delay);
            $display("note: %s at cycle %0d, write engine %s, read engine %s", what, cycle,
                     write_state.name(), read_state.name());
            apply_resets(0, 1, 0, axi_cycles, 0);
            first_access(0, 32'h0, what);
            if (point == POINT_FORWARD) hold_from = MAX_STROBES;
          end
        join
        disable fork;
      end
    join
    while (!axi_idle()) @(posedge clk);
    check_registers(what, 0);
  endtask

  task automatic test_reset_core();
    reset_point_t points[3];
    string names[3];
    points = '{POINT_INTAKE, POINT_PASS, POINT_FORWARD};
    names = '{"core reset during intake", "core reset during a pass", "core reset while forwarding"};
    start_run();
    foreach (points[i]) begin
      gap_pct = 10;
      cand_ready_pct = 70;
      core_reset_in_traffic(points[i], 0, "workload", 0, 0, random_range(CORE_RESET_MIN, 24), names[i]);
      gap_pct = 0;
      cand_ready_pct = 100;
      run_after_reset();
    end
    strobe_count_start();
    run_after_reset();
  endtask

  // A strobe sampled at the third clk edge after rst_n rises is lost. One
  // sampled at the fourth is strobe 0, with no CORESET enabled after the reset.
  task automatic strobe_count_start();
    for (int sample = STROBE_COUNT_EDGE - 1; sample <= STROBE_COUNT_EDGE; sample++) begin
      string what;
      bit counted;
      what = $sformatf("strobe sampled at clk edge %0d after rst_n rises", sample);
      counted = sample >= STROBE_COUNT_EDGE;
      apply_resets(1, 0, CORE_RESET_MIN, 0, 0);
      repeat (sample - 2) @(posedge clk);
      if (counted) begin
        book_strobe(0, 1);
        for (int i = 0; i < LIST_DEPTH; i++) expect_descriptor(0, i, {1'b1, 15'h0, 2'h0, 5'(i), 41'h0});
        wait_all_finished_quiet();
      end else begin
        strobe_booked[cycle + 1] = 1;
        wait_cycles(400);
      end
      expect_register(ADDR_STATUS, 32'h0, what);
      expect_register(ADDR_IRQ_STATUS, counted ? 32'h1 : 32'h0, what);
      expect_register(ADDR_PERF_SLOTS, 32'(slots_completed), what);
    end
  endtask

  task automatic test_reset_axi();
    reset_point_t points[3];
    string names[3];
    points = '{POINT_INTAKE, POINT_PASS, POINT_FORWARD};
    names = '{"AXI reset during intake", "AXI reset during a pass", "AXI reset while forwarding"};
    start_run();
    foreach (points[i]) begin
      gap_pct = 10;
      cand_ready_pct = 70;
      axi_reset_in_traffic(points[i], 0, "workload", 0, random_range(AXI_RESET_MIN, 12), names[i]);
      gap_pct = 0;
      cand_ready_pct = 100;
      run_after_reset();
    end
  endtask

  // Minimum lengths from a random state: each reset alone and both together.
  task automatic test_reset_min();
    int kinds[3];
    kinds = '{0, 1, 2};
    start_run();
    for (int round = 0; round < 2; round++) begin
      for (int i = 2; i > 0; i--) begin
        int j;
        int swap;
        j = random_range(0, i);
        swap = kinds[i];
        kinds[i] = kinds[j];
        kinds[j] = swap;
      end
      foreach (kinds[i]) begin
        string what;
        string name;
        int delay;
        bit pipelined;
        what = kinds[i] == 0 ? "minimum core reset" : kinds[i] == 1 ? "minimum AXI reset"
             : "minimum core and AXI resets together";
        pipelined = random_pct(50);
        name = pipelined ? "slots" : "workload";
        delay = random_range(50, 3000);
        gap_pct = random_range(0, 30);
        cand_ready_pct = random_range(40, 100);
        axi_ready_pct = random_range(50, 100);
        $display("note: %s, %0d cycles into %s", what, delay, name);
        if (kinds[i] == 1) begin
          axi_reset_in_traffic(POINT_RANDOM, delay, name, pipelined, AXI_RESET_MIN, what);
        end else begin
          core_reset_in_traffic(POINT_RANDOM, delay, name, pipelined, kinds[i] == 2, CORE_RESET_MIN, what);
        end
        gap_pct = 0;
        cand_ready_pct = 100;
        axi_ready_pct = 100;
        run_after_reset();
      end
    end
  endtask

  // A write and a read start in one axi_clk cycle, and a reset of minimum
  // length is asserted in each clk cycle from their offer to their responses.
  task automatic test_reset_sweep();
    int span;
    int result;
    int write_id;
    int read_id;
    logic [31:0] data;
    start_run();
    write_register(ADDR_SLOT, 32'h2A);
    write_register(ADDR_SS + 12'h4, 32'h1234);

    // length of an undisturbed transfer
    while (!axi_idle()) @(posedge clk);
    @(posedge axi_clk);
    span = int'(cycle);
    write_id = post_write(ADDR_SS + 12'h4, 32'h4321, 4'hF, 0);
    read_id = post_read(ADDR_SLOT);
    wait_write(write_id, result);
    wait_read(read_id, data, result);
    span = int'(cycle) - span + 2;
    $display("note: a write and a read take %0d clk cycles from offer to the last response", span);

    for (int core = 1; core >= 0; core--) begin
      for (int offset = 0; offset <= span; offset++) begin
        string what;
        int write_code;
        int read_code;
        longint point_start;
        logic [31:0] slot_value;
        what = $sformatf("%s reset %0d cycles into a transfer", core ? "core" : "AXI", offset);
        slot_value = 32'h40 + 32'(offset) + (core ? 32'h20 : 32'h0);
        write_register(ADDR_SLOT, slot_value);
        write_register(ADDR_SS + 12'h4, 32'h1234);
        while (!axi_idle()) @(posedge clk);
        @(posedge axi_clk);
        point_start = cycle;
        write_id = post_write(ADDR_SS + 12'h4, 32'hBEEF, 4'hF, 0);
        read_id = post_read(ADDR_SLOT);
        fork
          begin
            wait_write(write_id, write_code);
            wait_read(read_id, data, read_code);
            if (read_code == 0) begin
              logic [31:0] expected;
              expected = core && core_release_cycle > point_start && read_accept_cycle > core_release_cycle
                         ? 32'h0 : slot_value;
              if (data !== expected) begin
                fail($sformatf("%s: read of SLOT returned 0x%08h, expected 0x%08h", what, data, expected));
              end
            end
          end
          begin
            repeat (offset) @(posedge clk);
            if (core) apply_resets(1, 0, CORE_RESET_MIN, 0, 0);
            else apply_resets(0, 1, 0, AXI_RESET_MIN, 0);
            first_access(1, 32'(offset), what);
          end
        join
        while (!axi_idle()) @(posedge clk);
        check_registers(what, core);
        run_after_reset();
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Slot tags. The tags case holds slot sources: entry 0 on its own
  // configuration, entries 1 to 3 on a shared one with different data, entry 4
  // with no enabled CORESET and entry 5 on the shared configuration without REGs.

  localparam int ENTRY_FIRST = 0;
  localparam int ENTRY_SHARED = 1;
  localparam int ENTRY_LAST = 3;
  localparam int ENTRY_NOTHING = 4;
  localparam int ENTRY_EMPTY = 5;
  localparam logic [11:0] ADDR_SS0_CANDS = ADDR_SS + 12'h008;
  localparam logic [11:0] ADDR_CS1_RB = ADDR_CS + 12'h024;

  task automatic strobe_now(test_case c, int slot, int index, bit screened);
    @(posedge clk);
    pulse_strobe(c, slot, index, screened);
  endtask

  task automatic wait_until_cycle(longint target);
    while (cycle < target) @(posedge clk);
  endtask

  task automatic wait_finished(int index);
    longint begin_cycle;
    begin_cycle = cycle;
    while (finish_cycle[index] < 0) begin
      @(posedge clk);
      if (cycle > begin_cycle + 20000) fail($sformatf("slot %0d never forwarded its last descriptor", index));
    end
  endtask

  // All REGs of the slot taken and its first descriptor offered, held by cand_ready low
  task automatic wait_forwarding(int index);
    longint begin_cycle;
    begin_cycle = cycle;
    forever begin
      bit done;
      done = cand_valid === 1'b1 && expected_descriptors.size() > 0 && expected_descriptors[0].strobe_index == index;
      for (int n = 0; n < NUM_ANTENNAS; n++) begin
        if (reg_accepted[index][n] < reg_total[index][n]) done = 0;
      end
      if (done) break;
      if (cycle > begin_cycle + 5000) fail($sformatf("slot %0d never offered its first descriptor", index));
      @(posedge clk);
    end
  endtask

  task automatic hold_forwarding(test_case c, int slot, int index);
    write_config(c, slot);
    hold_from = index;
    strobe_now(c, slot, index, 1);
    plan_regs(c, slot, index);
    wait_forwarding(index);
  endtask

  function automatic void expect_dropped(int index, string what);
    for (int n = 0; n < NUM_ANTENNAS; n++) begin
      if (reg_accepted[index][n] != reg_total[index][n]) begin
        fail($sformatf("%s: stream %0d took %0d of the %0d REGs of replaced slot %0d", what, n,
                       reg_accepted[index][n], reg_total[index][n], index));
      end
    end
  endfunction

  task automatic expect_irq_status(logic [31:0] expected, string what);
    logic [31:0] flags;
    read_register(ADDR_IRQ_STATUS, flags);
    if (flags !== expected) fail($sformatf("%s: IRQ_STATUS is 0x%08h, expected 0x%08h", what, flags, expected));
    write_register(ADDR_IRQ_STATUS, flags);
  endtask

  task automatic expect_overrun_flag(string what);
    logic [31:0] flags;
    read_register(ADDR_IRQ_STATUS, flags);
    if (flags[1] !== 1'b1) fail($sformatf("%s: IRQ_STATUS is 0x%08h without the overrun bit", what, flags));
    write_register(ADDR_IRQ_STATUS, flags);
  endtask

  // Slot A holds its descriptors while A + 1 and A + 2 are strobed with their
  // REGs and each is replaced by the next strobe. Their REGs must be taken and
  // dropped, and A + 3 screened on its own.
  task automatic tags_two_overruns(test_case c);
    int a;
    a = strobes_sent;
    hold_forwarding(c, ENTRY_FIRST, a);
    write_config(c, ENTRY_LAST);
    strobe_now(c, ENTRY_SHARED, a + 1, 0);
    plan_regs(c, ENTRY_SHARED, a + 1);
    wait_until_cycle(strobe_cycle[a + 1] + 40);
    strobe_now(c, ENTRY_SHARED + 1, a + 2, 0);
    plan_regs(c, ENTRY_SHARED + 1, a + 2);
    wait_until_cycle(strobe_cycle[a + 2] + 40);
    expect_dropped(a + 1, "two overruns");
    strobe_now(c, ENTRY_LAST, a + 3, 1);
    plan_regs(c, ENTRY_LAST, a + 3);
    wait_until_cycle(strobe_cycle[a + 3] + 40);
    expect_dropped(a + 2, "two overruns");
    expect_irq_status(32'h2, "two overruns");
    hold_from = MAX_STROBES;
    wait_all_finished_quiet();
    wait_intake(a + 3, 0);
    expect_irq_status(32'h1, "two overruns, after the slots");
  endtask

  // Writes only the registers of a case slot that differ from the shadow set.
  task automatic write_config_changes(test_case c, int slot);
    for (int i = 0; i < c.writes(slot); i++) begin
      logic [47:0] line;
      line = c.cfg[c.cfg_first[slot] + i];
      if (model_read(line[43:32]) != (line[31:0] & rw_mask(line[43:32]))) write_register(line[43:32], line[31:0]);
    end
  endtask

  // Slot k is closed with nothing delivered, k + 1 has no enabled CORESET, and
  // k's REGs come only after slot k + 2 was strobed, ahead of k + 2's own. From
  // a delay of 60 cycles on, the front ends already take k + 2's REGs when k's
  // arrive. Slot k + 4 shares k's configuration and gets its REGs late, so it
  // shows whose REGs it screened.
  task automatic tags_late_regs(test_case c);
    int delays[8];
    delays = '{2, 20, 40, 60, 80, 100, 150, 200};
    fork
      begin
        fork
          slot_end_checker();
        join_none
        foreach (delays[i]) begin
          int k;
          k = strobes_sent;
          write_config(c, ENTRY_EMPTY);
          strobe_now(c, ENTRY_EMPTY, k, 1);
          write_config_changes(c, ENTRY_NOTHING);
          wait_until_cycle(strobe_cycle[k] + 100);
          strobe_now(c, ENTRY_NOTHING, k + 1, 1);
          write_config_changes(c, ENTRY_SHARED + 1);
          wait_until_cycle(strobe_cycle[k + 1] + 300);
          strobe_now(c, ENTRY_SHARED + 1, k + 2, 1);

          // slot k + 2 active on an idle block
          if (delays[i] >= 100) begin
            logic [31:0] status;
            wait_until_cycle(strobe_cycle[k + 2] + STROBE_TO_INTAKE);
            read_register(ADDR_STATUS, status);
            if (status[1:0] !== 2'b01 || status[9:8] !== 2'(k + 2)) begin
              fail($sformatf("late REGs: STATUS is 0x%08h %0d cycles after strobe %0d, expected slot %0d active",
                             status, cycle - strobe_cycle[k + 2], k + 2, k + 2));
            end
          end
          wait_until_cycle(strobe_cycle[k + 2] + delays[i]);
          if (verbose) $display("cycle %0d: REGs of slot %0d offered %0d cycles after strobe %0d", cycle, k,
                                delays[i], k + 2);
          plan_regs(c, ENTRY_SHARED, k);
          plan_regs(c, ENTRY_SHARED + 1, k + 2);
          wait_all_finished();
          wait_intake(k, 0);

          strobe_now(c, ENTRY_EMPTY, k + 3, 1);
          wait_until_cycle(strobe_cycle[k + 3] + 100);
          strobe_now(c, ENTRY_LAST, k + 4, 1);
          wait_until_cycle(strobe_cycle[k + 4] + 400);
          plan_regs(c, ENTRY_LAST, k + 4);
          wait_all_finished();
        end
        disable fork;
      end
    join
  endtask

  // Slot A holds its descriptors while A + 1 and A + 2, with no enabled
  // CORESET, are strobed and replaced. A + 3's tag is then A's minus one, and
  // its REGs must be held until A + 3 starts.
  task automatic tags_three_ahead(test_case c);
    int a;
    a = strobes_sent;
    hold_forwarding(c, ENTRY_FIRST, a);
    write_config(c, ENTRY_NOTHING);
    strobe_now(c, ENTRY_NOTHING, a + 1, 0);
    wait_until_cycle(strobe_cycle[a + 1] + 30);
    strobe_now(c, ENTRY_NOTHING, a + 2, 0);
    write_config(c, ENTRY_LAST);
    strobe_now(c, ENTRY_LAST, a + 3, 1);
    plan_regs(c, ENTRY_LAST, a + 3);
    wait_until_cycle(strobe_cycle[a + 3] + 60);
    expect_irq_status(32'h2, "three ahead");
    hold_from = MAX_STROBES;
    wait_all_finished_quiet();
    wait_intake(a + 3, 0);
    expect_irq_status(32'h1, "three ahead, after the slots");
  endtask

  task automatic test_tags();
    test_case c;
    c = get_case("tags");
    start_run();
    tags_late_regs(c);
    tags_two_overruns(c);
    tags_three_ahead(c);
    run_case("overlap", 1, 0, 1);
  endtask

  // Slot A holds its descriptors while A + 1 and A + 2, with no enabled
  // CORESET, are strobed 10 to 30 cycles apart. A ends, A + 2 runs, and A + 3
  // is strobed d cycles after A's last descriptor with its REGs at once. A + 3
  // is the next round's A.
  task automatic tag_start_after_replaced(test_case c);
    int a;
    int slot;
    a = strobes_sent;
    slot = ENTRY_FIRST;
    hold_forwarding(c, slot, a);
    for (int d = 3; d <= 60; d++) begin
      int next_slot;
      next_slot = slot == ENTRY_FIRST ? ENTRY_LAST : ENTRY_FIRST;
      write_config(c, ENTRY_NOTHING);
      strobe_now(c, ENTRY_NOTHING, a + 1, 0);
      wait_until_cycle(strobe_cycle[a + 1] + 10 + d % 21);
      strobe_now(c, ENTRY_NOTHING, a + 2, 1);
      write_config(c, next_slot);
      expect_overrun_flag($sformatf("strobe %0d cycles after the last descriptor", d));

      hold_from = a + 3;
      wait_finished(a);
      wait_until_cycle(finish_cycle[a] + d - 2);
      strobe_now(c, next_slot, a + 3, 1);
      if (strobe_cycle[a + 3] != finish_cycle[a] + d) begin
        fail($sformatf("strobe %0d came %0d cycles after the last descriptor instead of %0d", a + 3,
                       strobe_cycle[a + 3] - finish_cycle[a], d));
      end
      plan_regs(c, next_slot, a + 3);
      wait_forwarding(a + 3);
      a += 3;
      slot = next_slot;
    end
    hold_from = MAX_STROBES;
    wait_all_finished_quiet();
    write_register(ADDR_IRQ_STATUS, 32'h7);
  endtask

  // Slot B, without REGs, is strobed on an idle block and holds its
  // descriptors. Strobe C comes d cycles later, and D three cycles after C with
  // its REGs at once. On an idle block a strobe is pending for one cycle, so at
  // d = 1 C replaces B and D closes C's intake, and from d = 2 on C closes B's
  // intake and D replaces C. D must be held until it starts.
  task automatic tag_start_after_close(test_case c);
    write_config(c, ENTRY_EMPTY);
    for (int d = 1; d <= 60; d++) begin
      int b;
      bit replaced;
      b = strobes_sent;
      replaced = d == 1;
      hold_from = b;
      strobe_now(c, ENTRY_EMPTY, b, !replaced);
      repeat (d) @(posedge clk);
      pulse_strobe(c, ENTRY_EMPTY, b + 1, replaced);
      repeat (3) @(posedge clk);
      pulse_strobe(c, ENTRY_LAST, b + 2, 1);
      plan_regs(c, ENTRY_LAST, b + 2);
      wait_until_cycle(strobe_cycle[b + 2] + 60);
      expect_overrun_flag($sformatf("strobe %0d cycles after the previous one", d));
      hold_from = MAX_STROBES;
      wait_all_finished_quiet();
      wait_intake(b + 2, 0);
      expect_register(ADDR_STATUS, {22'h0, 2'(b + 2), 8'h0} | (expected_status[b + 2] & 32'h7C),
                      $sformatf("strobe %0d cycles after the previous one, after the slots", d));
      write_register(ADDR_IRQ_STATUS, 32'h7);
    end
  endtask

  task automatic test_tag_start();
    test_case c;
    c = get_case("tags");
    start_run();
    tag_start_after_replaced(c);
    tag_start_after_close(c);
    run_case("overlap", 1, 0, 1);
  endtask

  // ---------------------------------------------------------------------------
  // AXI reset at a handshake. The bench drives the write or read channel itself:
  // in the cycle after the slave raises its ready, axi_rst_n falls and the
  // master drops its valid and changes the address, as a master in reset may.

  task automatic offer_then_reset(bit write, logic [11:0] address, logic [31:0] data);
    longint begin_cycle;
    while (!axi_idle()) @(posedge clk);
    quarter_after_edge(1);
    if (write) begin
      s_axi_awaddr = address;
      s_axi_wdata = data;
      s_axi_wstrb = 4'hF;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
    end else begin
      s_axi_araddr = address;
      s_axi_arvalid = 1'b1;
    end
    begin_cycle = cycle;
    do begin
      quarter_after_edge(1);
      if (cycle > begin_cycle + 200) begin
        fail($sformatf("the slave never raised its ready for the %s of 0x%03h", write ? "write" : "read", address));
        return;
      end
    end while (write ? !(s_axi_awready === 1'b1 && s_axi_wready === 1'b1) : s_axi_arready !== 1'b1);

    axi_rst_n = 1'b0;
    axi_reset_begins();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_awaddr = ADDR_SS0_CANDS;
    s_axi_araddr = ADDR_SS0_CANDS;
    s_axi_wdata = 32'h0007_B9BC;
    s_axi_wstrb = 4'hF;
    repeat (AXI_RESET_MIN) @(posedge axi_clk);
    #(period_ns / 4.0);
    axi_rst_n = 1'b1;

    // a response to the dropped request would show here as one without a transfer
    repeat (20) @(posedge axi_clk);
  endtask

  task automatic test_axi_reset_handshake();
    start_run();
    write_register(ADDR_SS0_CANDS, 32'h0008_4643);
    write_register(ADDR_CS1_RB, 32'h0030_0060);

    offer_then_reset(1, ADDR_CS1_RB, 32'h0048_0090);
    expect_register(ADDR_SS0_CANDS, 32'h0008_4643, "write cut at its handshake");
    expect_register(ADDR_CS1_RB, 32'h0030_0060, "write cut at its handshake");
    check_registers("write cut at its handshake", 0);

    offer_then_reset(0, ADDR_CS1_RB, 32'h0);
    expect_register(ADDR_ID, ID_VALUE, "read cut at its handshake");
    expect_register(ADDR_CS1_RB, 32'h0030_0060, "read cut at its handshake");
    check_registers("read cut at its handshake", 0);
    run_after_reset();
  endtask

  // ---------------------------------------------------------------------------
  // Main

  function automatic void split_tests(string list, ref string names[$]);
    int first;
    first = 0;
    names.delete();
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        names.push_back(list.substr(first, i - 1));
        first = i + 1;
      end
    end
  endfunction

  initial begin : main
    int value;
    string names[$];
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("timeout=%d", timeout_cycles));
    if ($value$plusargs("keep_going=%d", value)) keep_going = value != 0;
    if ($value$plusargs("verbose=%d", value)) verbose = value != 0;
    if ($value$plusargs("after=%s", after_case)) begin end
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h85EB_CA6B);
    if (random_state == 0) random_state = 1;
    $display("test %s, seed %0d, clk period %0.3f ns, LIST_DEPTH %0d", test_name, seed, period_ns, LIST_DEPTH);

    initial_reset();

    // a comma-separated list runs its tests one after the other
    split_tests(test_name, names);
    foreach (names[i]) begin
      string name;
      name = names[i];
      gap_pct = 0;
      cand_ready_pct = 100;
      intake_margin = 32;
      axi_ready_pct = 100;
      if (!$test$plusargs("timeout=")) timeout_cycles = int'(cycle) + (name == "tag_start" ? 400000 : 150000);
      case (name)
        "workload": test_workload();
        "combine", "banks", "empty", "overlap": test_case_run(name);
        "slots": test_slots();
        "axi": test_axi();
        "reset_core": test_reset_core();
        "reset_axi": test_reset_axi();
        "reset_min": test_reset_min();
        "reset_sweep": test_reset_sweep();
        "tags": test_tags();
        "tag_start": test_tag_start();
        "axi_reset_handshake": test_axi_reset_handshake();
        default: fail($sformatf("unknown test %s", name));
      endcase
    end

    wait_cycles(20);
    if (expected_descriptors.size() != 0) begin
      fail($sformatf("%0d expected descriptors did not arrive", expected_descriptors.size()));
    end
    for (int n = 0; n < NUM_ANTENNAS; n++) begin
      if (re_queue[n].size() != 0 || re_have[n]) begin
        fail($sformatf("stream %0d still holds %0d transfers", n, re_queue[n].size()));
      end
    end
    if (error_count > 0) begin
      $display("BENCH FAIL %s", first_error);
    end else begin
      $display("%0d slots completed since the last core reset, %0d cycles", slots_completed, cycle);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
