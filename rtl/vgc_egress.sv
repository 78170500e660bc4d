module vgc_egress
  import vgc_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic in_valid,
  input  logic [STREAM_BITS-1:0] in_data,
  input  logic in_last,
  input  logic in_user,

  output logic [STREAM_BITS-1:0] m_axis_tdata,
  output logic m_axis_tvalid,
  output logic m_axis_tlast,
  output logic m_axis_tuser,
  input  logic m_axis_tready,

  output logic accept_allow
);

  // one entry for each beat that can be in flight from the input registers
  // when back-pressure reaches s_axis_tready two edges later
  localparam int DEPTH = 8;
  localparam int ENTRY_BITS = STREAM_BITS + 2;

  logic [ENTRY_BITS-1:0] entries [DEPTH];
  logic [2:0] head;
  logic [2:0] tail;
  logic [3:0] count;
  logic empty;
  logic load;

  // m_axis_tready arrives late, so every next state is prepared for both of
  // its values and the port only selects
  logic taken_push;
  logic [3:0] taken_count;
  logic taken_allow;
  logic [ENTRY_BITS-1:0] taken_beat;
  logic held_push;

  assign load = m_axis_tready | ~m_axis_tvalid;

  assign taken_push = in_valid & ~empty;
  assign taken_count = empty ? '0 : count - 1'b1 + in_valid;
  assign taken_allow = empty | (count == 4'd1 && !in_valid);
  assign taken_beat = empty ? {in_last, in_user, in_data} : entries[head];
  assign held_push = in_valid;

  // skid entries, each on its own gated clock; the entry at the tail is
  // written whenever a beat arrives, and kept only if the tail moves on
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic [ENTRY_BITS-1:0] entry;

    vgc_clock_gate u_gate (
      .clk(clk),
      .enable(in_valid && tail == i),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {in_last, in_user, in_data};
    end

    assign entries[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      empty <= 1'b1;
      accept_allow <= 1'b0;
    end else if (load) begin
      head <= head + !empty;
      tail <= tail + taken_push;
      count <= taken_count;
      empty <= taken_count == '0;
      accept_allow <= taken_allow;
    end else begin
      tail <= tail + held_push;
      count <= count + held_push;
      empty <= empty & ~held_push;
      accept_allow <= 1'b0;
    end
  end

  // the assertions hold once a reset of the specified 16 cycles has been
  // seen, since a random start state can hold any request before it. The
  // count and flag start low by their initial values, and only the
  // assertions read them
  localparam int RESET_CYCLES = 16;

  logic [4:0] reset_count = '0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst) begin
      reset_count <= '0;
    end else if (reset_count != 5'(RESET_CYCLES)) begin
      reset_count <= reset_count + 5'd1;
    end
    if (rst && reset_count == 5'(RESET_CYCLES - 1)) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !rst) begin
      assert (load || !in_valid || count != 4'(DEPTH));
    end
  end

  // output registers; m_axis_tready reaches them through the enable of
  // their clock gate, which keeps its fan-out small
  logic output_clk;

  vgc_clock_gate u_output_gate (
    .clk(clk),
    .enable(load | rst),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      m_axis_tvalid <= 1'b0;
    end else if (load) begin
      m_axis_tvalid <= ~empty | in_valid;
    end
  end

  always_ff @(posedge output_clk) begin
    if (rst) begin
      m_axis_tlast <= 1'b0;
      m_axis_tuser <= 1'b0;
    end else begin
      {m_axis_tlast, m_axis_tuser} <= taken_beat[ENTRY_BITS-1 -: 2];
    end
  end

  always_ff @(posedge output_clk) begin
    m_axis_tdata <= taken_beat[STREAM_BITS-1:0];
  end

endmodule
