`timescale 1ns / 1ps

interface vgc_tb_if;

  // clocks and resets
  logic core_clk;
  logic axil_clk;
  logic core_rst_n;
  logic axil_rst_n;
  longint core_cycle;
  longint axil_cycle;

  // stream ports
  logic [95:0] s_axis_tdata;
  logic s_axis_tvalid;
  logic s_axis_tready;
  logic s_axis_tlast;
  logic s_axis_tuser;
  logic [95:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tready;
  logic m_axis_tlast;
  logic m_axis_tuser;

  // AXI4-Lite ports
  logic [16:0] s_axil_awaddr;
  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [16:0] s_axil_araddr;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready;

  // scan ports
  logic scan_en;
  logic scan_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  // the bench's inputs change just after a falling core_clk edge, away from
  // every rising edge, so that no register on a derived clock sees them early.
  // The classes write these next values with blocking assignments, since for
  // each nonblocking write from a class Verilator starts a process of its own
  logic [95:0] s_axis_tdata_next;
  logic s_axis_tvalid_next;
  logic s_axis_tlast_next;
  logic s_axis_tuser_next;
  logic m_axis_tready_next;
  logic [16:0] s_axil_awaddr_next;
  logic s_axil_awvalid_next;
  logic [31:0] s_axil_wdata_next;
  logic [3:0] s_axil_wstrb_next;
  logic s_axil_wvalid_next;
  logic s_axil_bready_next;
  logic [16:0] s_axil_araddr_next;
  logic s_axil_arvalid_next;
  logic s_axil_rready_next;
  logic scan_en_next;
  logic scan_mode_next;
  logic [15:0] scan_in_next;

  // a zero delay copies them after every write made at the falling edge
  // itself, such as an access in the first cycle after a reset. A delay of
  // its own would add a third evaluation of the block to every cycle
  always @(negedge core_clk) begin
    #0;
    s_axis_tdata = s_axis_tdata_next;
    s_axis_tvalid = s_axis_tvalid_next;
    s_axis_tlast = s_axis_tlast_next;
    s_axis_tuser = s_axis_tuser_next;
    m_axis_tready = m_axis_tready_next;
    s_axil_awaddr = s_axil_awaddr_next;
    s_axil_awvalid = s_axil_awvalid_next;
    s_axil_wdata = s_axil_wdata_next;
    s_axil_wstrb = s_axil_wstrb_next;
    s_axil_wvalid = s_axil_wvalid_next;
    s_axil_bready = s_axil_bready_next;
    s_axil_araddr = s_axil_araddr_next;
    s_axil_arvalid = s_axil_arvalid_next;
    s_axil_rready = s_axil_rready_next;
    scan_en = scan_en_next;
    scan_mode = scan_mode_next;
    scan_in = scan_in_next;
  end

endinterface
