`timescale 1ps / 1ps

module reset_x_tb;

  localparam int RESET_CYCLES = 16;
  localparam int CHECK_CYCLES = 400;

  logic core_clk;
  logic axil_clk;
  logic core_rst_n;
  logic axil_rst_n;

  logic [95:0] s_axis_tdata;
  logic s_axis_tvalid;
  logic s_axis_tlast;
  logic s_axis_tuser;
  logic s_axis_tready;
  logic [95:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic m_axis_tuser;
  logic m_axis_tready;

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

  logic scan_en;
  logic scan_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  // the check binds the layout's top into this module as dut, so that the
  // bench serves every layout

  // core_clk 909 ps, axil_clk divided by two with rising edges aligned; both
  // are driven here rather than one from the other, so their edges fall in
  // one time step ahead of every register update
  initial begin
    core_clk = 1'b0;
    #454;
    forever begin
      core_clk = 1'b1;
      #455;
      core_clk = 1'b0;
      #454;
    end
  end

  initial begin
    axil_clk = 1'b0;
    #454;
    forever begin
      axil_clk = 1'b1;
      #909;
      axil_clk = 1'b0;
      #909;
    end
  end

  // idle ports: no valid, every ready high, data at zero
  initial begin
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tlast = 1'b0;
    s_axis_tuser = 1'b0;
    m_axis_tready = 1'b1;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr = '0;
    s_axil_wvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_bready = 1'b1;
    s_axil_arvalid = 1'b0;
    s_axil_araddr = '0;
    s_axil_rready = 1'b1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
  end

  // control outputs by name; the data buses count only while their valid is high
  // scan_out carries the chains' last flops, which hold data, so it is left out
  function automatic string unknown_outputs();
    string names = "";
    if ($isunknown(s_axis_tready)) names = {names, " s_axis_tready"};
    if ($isunknown(m_axis_tvalid)) names = {names, " m_axis_tvalid"};
    if ($isunknown(m_axis_tlast)) names = {names, " m_axis_tlast"};
    if ($isunknown(m_axis_tuser)) names = {names, " m_axis_tuser"};
    if ($isunknown(s_axil_awready)) names = {names, " s_axil_awready"};
    if ($isunknown(s_axil_wready)) names = {names, " s_axil_wready"};
    if ($isunknown(s_axil_bresp)) names = {names, " s_axil_bresp"};
    if ($isunknown(s_axil_bvalid)) names = {names, " s_axil_bvalid"};
    if ($isunknown(s_axil_arready)) names = {names, " s_axil_arready"};
    if ($isunknown(s_axil_rresp)) names = {names, " s_axil_rresp"};
    if ($isunknown(s_axil_rvalid)) names = {names, " s_axil_rvalid"};
    if (m_axis_tvalid !== 1'b0 && $isunknown(m_axis_tdata)) names = {names, " m_axis_tdata"};
    if (s_axil_rvalid !== 1'b0 && $isunknown(s_axil_rdata)) names = {names, " s_axil_rdata"};
    return names;
  endfunction

  // both resets from time zero for the minimum length, released together
  // between edges, then every output sampled between edges
  int faults = 0;
  initial begin
    string names;
    core_rst_n = 1'b0;
    axil_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    axil_rst_n = 1'b1;
    $display("resets released at %0t ps after %0d core_clk cycles", $time, RESET_CYCLES);
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      names = unknown_outputs();
      if (names != "") begin
        faults++;
        if (faults <= 10) begin
          $display("cycle %0d after release, unknown:%s", cycle, names);
        end
      end
      @(negedge core_clk);
    end
    if (faults > 0) begin
      $display("FAIL reset_x: unknown outputs in %0d of %0d cycles after release", faults, CHECK_CYCLES);
      $error("unknown outputs after reset");
    end else begin
      $display("PASS reset_x: every control output known for %0d cycles after release", CHECK_CYCLES);
    end
    $finish;
  end

endmodule
