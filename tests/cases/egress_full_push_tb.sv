module egress_full_push_tb;
  import vgc_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b0;
  logic in_valid = 1'b0;
  logic [STREAM_BITS-1:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic m_axis_tuser;
  logic accept_allow;

  vgc_egress dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .in_valid(in_valid),
    .in_data('0),
    .in_last(1'b0),
    .in_user(1'b0),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tready(1'b0),
    .accept_allow(accept_allow)
  );

  always #1 clk = ~clk;

  // beats keep coming with m_axis_tready low, past the buffer's eight
  // entries, against the back-pressure that the buffer asks for
  task automatic overfill();
    @(negedge clk);
    in_valid = 1'b1;
    repeat (12) @(negedge clk);
    in_valid = 1'b0;
    repeat (2) @(negedge clk);
  endtask

  task automatic reset_for(input int cycles);
    @(negedge clk);
    rst = 1'b1;
    repeat (cycles) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);
  endtask

  // the same overfill after a reset one cycle short of the specified 16,
  // which must not arm the assertion, and after a full one
  initial begin
    $display("CASE short reset");
    reset_for(15);
    $display("CASE overfill after the short reset");
    overfill();
    $display("CASE full reset");
    reset_for(16);
    $display("CASE overfill after the full reset");
    overfill();
    $display("CASE DONE");
    $finish;
  end

endmodule
