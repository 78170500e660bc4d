// a stand-in for the block with two faults that the four-state reset check
// must name: a response valid whose register has no reset, and stream data
// left unknown while its valid is high
module vgc_top (
  input  logic core_clk,
  input  logic axil_clk,
  input  logic core_rst_n,
  input  logic axil_rst_n,
  input  logic [95:0] s_axis_tdata,
  input  logic s_axis_tvalid,
  input  logic s_axis_tlast,
  input  logic s_axis_tuser,
  output logic s_axis_tready,
  output logic [95:0] m_axis_tdata,
  output logic m_axis_tvalid,
  output logic m_axis_tlast,
  output logic m_axis_tuser,
  input  logic m_axis_tready,
  input  logic [16:0] s_axil_awaddr,
  input  logic s_axil_awvalid,
  output logic s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0] s_axil_wstrb,
  input  logic s_axil_wvalid,
  output logic s_axil_wready,
  output logic [1:0] s_axil_bresp,
  output logic s_axil_bvalid,
  input  logic s_axil_bready,
  input  logic [16:0] s_axil_araddr,
  input  logic s_axil_arvalid,
  output logic s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0] s_axil_rresp,
  output logic s_axil_rvalid,
  input  logic s_axil_rready,
  input  logic scan_en,
  input  logic scan_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  logic [95:0] pixels;
  logic response_valid;

  always_ff @(posedge core_clk) begin
    m_axis_tvalid <= core_rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (s_axis_tvalid) begin
      pixels <= s_axis_tdata;
    end
  end

  always_ff @(posedge axil_clk) begin
    if (s_axil_bready) begin
      response_valid <= response_valid;
    end
  end

  assign s_axis_tready = core_rst_n;
  assign m_axis_tdata = pixels;
  assign m_axis_tlast = 1'b0;
  assign m_axis_tuser = 1'b0;
  assign s_axil_awready = axil_rst_n;
  assign s_axil_wready = axil_rst_n;
  assign s_axil_bresp = 2'b00;
  assign s_axil_bvalid = response_valid;
  assign s_axil_arready = axil_rst_n;
  assign s_axil_rdata = 32'h0;
  assign s_axil_rresp = 2'b00;
  assign s_axil_rvalid = 1'b0;
  assign scan_out = 16'h0;

endmodule
