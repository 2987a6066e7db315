// AXI4-Lite slave on axi_clk. An accepted transfer flips a request toggle,
// and the register file answers by copying it into its done toggle, so every
// request is performed once however the edges of the two clocks fall. The
// register file answers with an error while the core is in reset.
module pdcch_axi_slave (
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        core_rst_n,

  // AXI4-Lite
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // requests to the register file
  output logic        wr_req,
  output logic [9:0]  wr_addr,
  output logic [31:0] wr_data,
  output logic [3:0]  wr_strb,
  input  logic        wr_done,
  input  logic        wr_error,
  output logic        rd_req,
  output logic [9:0]  rd_addr,
  input  logic        rd_done,
  input  logic        rd_error,
  input  logic [31:0] rd_data
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic write_accept;
  logic write_take;
  logic write_wait;
  logic read_take;
  logic read_wait;

  // write channel
  assign s_axi_wready = s_axi_awready;
  assign write_accept = s_axi_awvalid && s_axi_wvalid && core_rst_n;
  // A request is taken only at a handshake: a master in reset drops its
  // valids while the registered ready may still be high.
  assign write_take = s_axi_awready && s_axi_awvalid && s_axi_wvalid;
  assign read_take = s_axi_arready && s_axi_arvalid;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      s_axi_awready <= 1'b0;
      write_wait <= 1'b0;
      wr_req <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
    end else begin
      s_axi_awready <= write_accept && !s_axi_awready && !write_wait && !s_axi_bvalid;
      if (write_take) begin
        wr_req <= !wr_req;
        write_wait <= 1'b1;
      end
      if (write_wait && wr_req == wr_done) begin
        write_wait <= 1'b0;
        s_axi_bvalid <= 1'b1;
        s_axi_bresp <= wr_error ? RESP_SLVERR : RESP_OKAY;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (write_take) begin
      wr_addr <= s_axi_awaddr[11:2];
      wr_data <= s_axi_wdata;
      wr_strb <= s_axi_wstrb;
    end
  end

  // read channel
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      s_axi_arready <= 1'b0;
      read_wait <= 1'b0;
      rd_req <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= RESP_OKAY;
    end else begin
      s_axi_arready <= s_axi_arvalid && core_rst_n && !s_axi_arready && !read_wait && !s_axi_rvalid;
      if (read_take) begin
        rd_req <= !rd_req;
        read_wait <= 1'b1;
      end
      if (read_wait && rd_req == rd_done) begin
        read_wait <= 1'b0;
        s_axi_rvalid <= 1'b1;
        s_axi_rresp <= rd_error ? RESP_SLVERR : RESP_OKAY;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (read_take) begin
      rd_addr <= s_axi_araddr[11:2];
    end
    if (read_wait && rd_req == rd_done) begin
      s_axi_rdata <= rd_data;
    end
  end

endmodule
