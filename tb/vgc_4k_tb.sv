`timescale 1ns / 1ps

module vgc_4k_tb;

  import vgc_model_pkg::*;
  import vgc_model_4k_pkg::*;
  import vgc_4k_tests_pkg::*;

  vgc_tb_if bus ();

  vgc_4k_top dut (
    .core_clk(bus.core_clk),
    .axil_clk(bus.axil_clk),
    .core_rst_n(bus.core_rst_n),
    .axil_rst_n(bus.axil_rst_n),
    .s_axis_tdata(bus.s_axis_tdata),
    .s_axis_tvalid(bus.s_axis_tvalid),
    .s_axis_tready(bus.s_axis_tready),
    .s_axis_tlast(bus.s_axis_tlast),
    .s_axis_tuser(bus.s_axis_tuser),
    .m_axis_tdata(bus.m_axis_tdata),
    .m_axis_tvalid(bus.m_axis_tvalid),
    .m_axis_tready(bus.m_axis_tready),
    .m_axis_tlast(bus.m_axis_tlast),
    .m_axis_tuser(bus.m_axis_tuser),
    .s_axil_awaddr(bus.s_axil_awaddr),
    .s_axil_awvalid(bus.s_axil_awvalid),
    .s_axil_awready(bus.s_axil_awready),
    .s_axil_wdata(bus.s_axil_wdata),
    .s_axil_wstrb(bus.s_axil_wstrb),
    .s_axil_wvalid(bus.s_axil_wvalid),
    .s_axil_wready(bus.s_axil_wready),
    .s_axil_bresp(bus.s_axil_bresp),
    .s_axil_bvalid(bus.s_axil_bvalid),
    .s_axil_bready(bus.s_axil_bready),
    .s_axil_araddr(bus.s_axil_araddr),
    .s_axil_arvalid(bus.s_axil_arvalid),
    .s_axil_arready(bus.s_axil_arready),
    .s_axil_rdata(bus.s_axil_rdata),
    .s_axil_rresp(bus.s_axil_rresp),
    .s_axil_rvalid(bus.s_axil_rvalid),
    .s_axil_rready(bus.s_axil_rready),
    .scan_en(bus.scan_en),
    .scan_mode(bus.scan_mode),
    .scan_in(bus.scan_in),
    .scan_out(bus.scan_out)
  );

  vgc_4k_tests bench;

  // axil_clk toggles at every rising core_clk edge
  initial begin
    real period_ns;
    int period_ps;
    int high_ps;
    int low_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    low_ps = period_ps - high_ps;
    bus.core_clk = 1'b0;
    bus.axil_clk = 1'b0;
    bus.core_cycle = 0;
    bus.axil_cycle = 0;
    forever begin
      #(low_ps * 1ps);
      bus.core_cycle++;
      if (!bus.axil_clk)
        bus.axil_cycle++;
      bus.core_clk = 1'b1;
      bus.axil_clk = ~bus.axil_clk;
      #(high_ps * 1ps);
      bus.core_clk = 1'b0;
    end
  end

  // the model takes the derivative's layout before the bench builds it
  initial begin
    string test_name;
    int unsigned seed;
    layout = LAYOUT_4K;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    bench = new(bus, test_name, seed);
    bench.drive_idle();
    bench.start();
    bench.run();
  end

endmodule
