package vgc_env_pkg;

  import vgc_model_pkg::*;
  import vgc_tb_pkg::*;

  localparam int RESET_CYCLES = 16;
  localparam int AXIL_TIMEOUT = 2000;
  // edges of a domain's clock, counted from the reset port's fall or rise:
  // readies are low from the fifth edge after the fall and output registers
  // clear at the sixth; after the rise readies stay low up to the sixth edge
  localparam int READY_CLOSE_EDGES = 5;
  localparam int OUTPUT_CLEAR_EDGES = 6;
  localparam int READY_OPEN_EDGES = 7;
  localparam int ERROR_LIMIT = 20;

  // checked accesses; the model follows every write that the block performed
  localparam int ALLOW_MODEL = 0;
  localparam int ALLOW_OKAY_OR_SLVERR = 1;

  class vgc_env;

    virtual vgc_tb_if vif;
    vgc_model model;
    string test_name;
    int unsigned seed;
    int errors;
    longint watchdog_cycles;

    function new(virtual vgc_tb_if vif, string test_name, int unsigned seed);
      this.vif = vif;
      this.test_name = test_name;
      this.seed = seed;
      errors = 0;
      watchdog_cycles = 3_000_000;
      model = new();
      // every counter and flag starts cleared, also where a run fills variables at random
      core_reset_active = 1;
      axil_reset_active = 1;
      core_reset_assert_cycle = 0;
      core_reset_release_cycle = 0;
      axil_reset_assert_cycle = 0;
      axil_reset_release_cycle = 0;
      x_checks_armed = 1;
      outputs_armed = 0;
      beats_in = 0;
      beats_out = 0;
      beats_lost = 0;
      beats_changed = 0;
      reads_checked = 0;
      read_bits_checked = 0;
      mready_low_cycle = -1000;
      mready_low_since_reset = 0;
      latency_max = 0;
      latency_fixed = 0;
      latency_beats = 0;
      stall_cycles = 0;
      out_held = 0;
      aw_handshakes = 0;
      w_handshakes = 0;
      b_handshakes = 0;
      ar_handshakes = 0;
      r_handshakes = 0;
      b_held = 0;
      r_held = 0;
      core_edge_cycle = -1;
      write_channel_busy = 0;
      read_channel_busy = 0;
      last_write_accept_cycle = 0;
      last_read_accept_cycle = 0;
      write_accepts = 0;
      read_accepts = 0;
      last_response_cycle = 0;
      stream_line = 0;
      model_held = 0;
      scope = "";
    endfunction

    // reporting; a sweep names its case in every error
    string scope;

    function automatic void fail(string message);
      errors++;
      if (scope != "")
        $display("[core %0d] ERROR %s: %s: %s", vif.core_cycle, test_name, scope, message);
      else
        $display("[core %0d] ERROR %s: %s", vif.core_cycle, test_name, message);
      if (errors >= ERROR_LIMIT) begin
        $display("BENCH FAIL %s: %0d errors", test_name, errors);
        $error("error limit reached");
        $finish;
      end
    endfunction

    function automatic void note(string message);
      $display("[core %0d] %s", vif.core_cycle, message);
    endfunction

    function automatic void watchdog_edge();
      if (vif.core_cycle > watchdog_cycles) begin
        $display("BENCH FAIL %s: watchdog after %0d core cycles", test_name, vif.core_cycle);
        $error("watchdog");
        $finish;
      end
    endfunction

    // one process for each clock, which also drives the readies and the
    // watchdog. Verilator wakes every class process that waits on an interface
    // signal at each evaluation, so every further process slows each cycle
    task automatic start();
      fork
        core_monitor();
        axil_monitor();
      join_none
    endtask

    // reset state as driven by the bench
    bit core_reset_active;
    bit axil_reset_active;
    longint core_reset_assert_cycle;
    longint core_reset_release_cycle;
    longint axil_reset_assert_cycle;
    longint axil_reset_release_cycle;
    bit x_checks_armed;
    bit outputs_armed;

    // stream scoreboard
    typedef struct {
      logic [95:0] data;
      logic last;
      logic user;
      longint accepted;
    } beat_t;

    beat_t expected_beats [$];
    longint beats_in;
    longint beats_out;
    longint beats_lost;
    longint beats_changed;
    longint reads_checked;
    longint read_bits_checked;
    longint mready_low_cycle;
    bit mready_low_since_reset;
    int latency_max;
    int latency_fixed;
    longint latency_beats;
    longint stall_cycles;
    bit out_held;
    logic [97:0] out_held_beat;

    // beats kept while the model is held
    typedef struct {
      logic [95:0] data;
      logic last;
      logic user;
      longint cycle;
      longint ready_low_cycle;
    } port_beat_t;

    bit model_held;
    port_beat_t held_inputs [$];
    port_beat_t held_outputs [$];

    // AXI4-Lite scoreboard
    longint aw_handshakes;
    longint w_handshakes;
    longint b_handshakes;
    longint ar_handshakes;
    longint r_handshakes;
    bit b_held;
    logic [1:0] b_held_response;
    bit r_held;
    logic [33:0] r_held_response;

    // edges since the reset was asserted, the first edge after it counting one
    function automatic longint core_edges_in_reset();
      return vif.core_cycle - core_reset_assert_cycle;
    endfunction

    function automatic longint axil_edges_in_reset();
      return vif.axil_cycle - axil_reset_assert_cycle;
    endfunction

    function automatic void clear_stream_history();
      mready_low_since_reset = 0;
      out_held = 0;
    endfunction

    // the stream driver waits for the monitor, which feeds the model, at each beat
    event core_edge_done;
    longint core_edge_cycle;

    task automatic core_monitor();
      forever begin
        @(posedge vif.core_clk);
        core_edge();
        core_edge_cycle = vif.core_cycle;
        ->core_edge_done;
        stream_ready_edge();
        watchdog_edge();
      end
    endtask

    function automatic void core_edge();
      bit in_reset;
      bit ready_closed;
      bit reset_settled;
      bit reopening;
      in_reset = core_reset_active;
      reopening = !in_reset && vif.core_cycle - core_reset_release_cycle < READY_OPEN_EDGES;
      ready_closed = (in_reset && core_edges_in_reset() >= READY_CLOSE_EDGES) || reopening;
      reset_settled = in_reset && core_edges_in_reset() >= OUTPUT_CLEAR_EDGES;
      if (reset_settled)
        outputs_armed = 1;

      if (x_checks_armed && (!in_reset || reset_settled)) begin
        if ($isunknown({vif.s_axis_tready, vif.m_axis_tvalid}))
          fail($sformatf("unknown stream handshake output: s_axis_tready %b m_axis_tvalid %b", vif.s_axis_tready, vif.m_axis_tvalid));
        else if (vif.m_axis_tvalid && $isunknown({vif.m_axis_tdata, vif.m_axis_tlast, vif.m_axis_tuser}))
          fail("unknown m_axis payload while m_axis_tvalid is high");
      end

      if (vif.m_axis_tready !== 1'b1) begin
        mready_low_cycle = vif.core_cycle;
        mready_low_since_reset = 1;
      end

      // readies close and output registers clear a few edges into a reset
      if (ready_closed && vif.s_axis_tready === 1'b1) begin
        if (reopening)
          fail($sformatf("s_axis_tready high %0d edges after a core reset's release", vif.core_cycle - core_reset_release_cycle));
        else
          fail($sformatf("s_axis_tready high %0d edges into a core reset", core_edges_in_reset()));
      end
      if (reset_settled) begin
        if (vif.m_axis_tvalid === 1'b1)
          fail($sformatf("m_axis_tvalid high %0d edges into a core reset", core_edges_in_reset()));
      end

      // accepted beat
      if (vif.s_axis_tvalid === 1'b1 && vif.s_axis_tready === 1'b1) begin
        if (in_reset)
          beats_lost++;
        else if (model_held)
          held_inputs.push_back('{vif.s_axis_tdata, vif.s_axis_tlast, vif.s_axis_tuser, vif.core_cycle, mready_low_cycle});
        else
          take_beat(vif.s_axis_tdata, vif.s_axis_tlast, vif.s_axis_tuser, vif.core_cycle);
      end

      // leaving beat
      if (outputs_armed && vif.m_axis_tvalid === 1'b1 && vif.m_axis_tready === 1'b1) begin
        if (model_held)
          held_outputs.push_back('{vif.m_axis_tdata, vif.m_axis_tlast, vif.m_axis_tuser, vif.core_cycle, mready_low_cycle});
        else
          leave_beat(vif.m_axis_tdata, vif.m_axis_tlast, vif.m_axis_tuser, vif.core_cycle, mready_low_cycle);
      end

      // a held beat stays until it leaves
      if (!in_reset && out_held && (vif.m_axis_tvalid !== 1'b1 || {vif.m_axis_tdata, vif.m_axis_tlast, vif.m_axis_tuser} !== out_held_beat))
        fail("m_axis beat changed or withdrawn while m_axis_tready was low");
      out_held = !in_reset && vif.m_axis_tvalid === 1'b1 && vif.m_axis_tready !== 1'b1;
      out_held_beat = {vif.m_axis_tdata, vif.m_axis_tlast, vif.m_axis_tuser};

      // stalls without back-pressure
      if (!in_reset && !reopening && !mready_low_since_reset &&
          vif.s_axis_tvalid === 1'b1 && vif.s_axis_tready !== 1'b1) begin
        stall_cycles++;
        fail("s_axis_tready low although m_axis_tready has been high since the reset");
      end
    endfunction

    function automatic void take_beat(logic [95:0] data, logic last, logic user, longint cycle);
      beat_t beat;
      beat.data = model.stream_beat(data, last, user);
      beat.last = last;
      beat.user = user;
      beat.accepted = cycle;
      expected_beats.push_back(beat);
      beats_in++;
      if (beat.data !== data)
        beats_changed++;
    endfunction

    function automatic void leave_beat(logic [95:0] data, logic last, logic user, longint cycle, longint ready_low_cycle);
      beat_t beat;
      longint latency;
      if (expected_beats.size() == 0) begin
        fail($sformatf("a beat left with none expected: %h", data));
        return;
      end
      beat = expected_beats.pop_front();
      beats_out++;
      if (data !== beat.data || last !== beat.last || user !== beat.user)
        fail($sformatf("beat accepted at %0d: seen %h last %b user %b, expected %h last %b user %b (%s)",
                       beat.accepted, data, last, user, beat.data, beat.last, beat.user,
                       pixel_difference(data, beat.data)));
      latency = cycle - beat.accepted;
      if (ready_low_cycle < beat.accepted - 8) begin
        if (latency_beats == 0)
          latency_fixed = int'(latency);
        latency_beats++;
        if (latency > latency_max)
          latency_max = int'(latency);
        if (latency > 8)
          fail($sformatf("beat accepted at %0d left after %0d cycles without back-pressure", beat.accepted, latency));
        else if (latency != latency_fixed)
          fail($sformatf("beat accepted at %0d left after %0d cycles, others without back-pressure after %0d",
                         beat.accepted, latency, latency_fixed));
      end
    endfunction

    // while the outcome of two requests that meet is open, the model waits:
    // accepted and leaving beats are kept, and the test releases them once it
    // has told the model what the block did
    function automatic void hold_model();
      model_held = 1;
    endfunction

    function automatic void release_model();
      model_held = 0;
      foreach (held_inputs[i])
        take_beat(held_inputs[i].data, held_inputs[i].last, held_inputs[i].user, held_inputs[i].cycle);
      foreach (held_outputs[i])
        leave_beat(held_outputs[i].data, held_outputs[i].last, held_outputs[i].user, held_outputs[i].cycle,
                   held_outputs[i].ready_low_cycle);
      held_inputs.delete();
      held_outputs.delete();
    endfunction

    function automatic string pixel_difference(logic [95:0] seen, logic [95:0] expected);
      string text;
      text = "";
      for (int p = 0; p < 2; p++)
        for (int c = 0; c < 3; c++)
          if (seen[48 * p + 16 * c +: 16] !== expected[48 * p + 16 * c +: 16])
            text = {text, $sformatf("pixel %0d channel %0d %0d/%0d ", p, c,
                                    seen[48 * p + 16 * c +: 16], expected[48 * p + 16 * c +: 16])};
      return text;
    endfunction

    task automatic axil_monitor();
      forever begin
        @(posedge vif.axil_clk);
        axil_edge();
        response_ready_edge();
      end
    endtask

    function automatic void axil_edge();
      bit in_reset;
      bit ready_closed;
      bit reset_settled;
      bit reopening;
      int writes_outstanding;
      in_reset = axil_reset_active;
      reopening = !in_reset && vif.axil_cycle - axil_reset_release_cycle < READY_OPEN_EDGES;
      ready_closed = (in_reset && axil_edges_in_reset() >= READY_CLOSE_EDGES) || reopening;
      reset_settled = in_reset && axil_edges_in_reset() >= OUTPUT_CLEAR_EDGES;

      if (x_checks_armed && (!in_reset || reset_settled)) begin
        if ($isunknown({vif.s_axil_awready, vif.s_axil_wready, vif.s_axil_bvalid, vif.s_axil_arready, vif.s_axil_rvalid}))
          fail($sformatf("unknown AXI4-Lite handshake output: awready %b wready %b bvalid %b arready %b rvalid %b",
                         vif.s_axil_awready, vif.s_axil_wready, vif.s_axil_bvalid, vif.s_axil_arready, vif.s_axil_rvalid));
        else begin
          if (vif.s_axil_bvalid && $isunknown(vif.s_axil_bresp))
            fail("unknown bresp");
          if (vif.s_axil_rvalid && $isunknown(vif.s_axil_rresp))
            fail("unknown rresp");
        end
      end

      if (ready_closed && (vif.s_axil_awready === 1'b1 || vif.s_axil_wready === 1'b1 || vif.s_axil_arready === 1'b1)) begin
        if (reopening)
          fail($sformatf("AXI4-Lite ready high %0d edges after its reset's release", vif.axil_cycle - axil_reset_release_cycle));
        else
          fail($sformatf("AXI4-Lite ready high %0d edges into its reset", axil_edges_in_reset()));
      end
      if (reset_settled && (vif.s_axil_bvalid === 1'b1 || vif.s_axil_rvalid === 1'b1))
        fail($sformatf("AXI4-Lite response valid high %0d edges into its reset", axil_edges_in_reset()));

      if (!in_reset) begin
        if (vif.s_axil_awvalid === 1'b1 && vif.s_axil_awready === 1'b1)
          aw_handshakes++;
        if (vif.s_axil_wvalid === 1'b1 && vif.s_axil_wready === 1'b1)
          w_handshakes++;
        if (vif.s_axil_arvalid === 1'b1 && vif.s_axil_arready === 1'b1)
          ar_handshakes++;
        writes_outstanding = int'(((aw_handshakes < w_handshakes) ? aw_handshakes : w_handshakes) - b_handshakes);
        if (vif.s_axil_bvalid === 1'b1 && vif.s_axil_bready === 1'b1) begin
          if (writes_outstanding <= 0)
            fail("write response with no write outstanding");
          b_handshakes++;
        end
        if (vif.s_axil_rvalid === 1'b1 && vif.s_axil_rready === 1'b1) begin
          if (ar_handshakes <= r_handshakes)
            fail("read response with no read outstanding");
          r_handshakes++;
        end
        if (b_held && (vif.s_axil_bvalid !== 1'b1 || vif.s_axil_bresp !== b_held_response))
          fail("write response changed or withdrawn before bready");
        if (r_held && (vif.s_axil_rvalid !== 1'b1 || {vif.s_axil_rresp, vif.s_axil_rdata} !== r_held_response))
          fail("read response changed or withdrawn before rready");
      end
      b_held = !in_reset && vif.s_axil_bvalid === 1'b1 && vif.s_axil_bready !== 1'b1;
      b_held_response = vif.s_axil_bresp;
      r_held = !in_reset && vif.s_axil_rvalid === 1'b1 && vif.s_axil_rready !== 1'b1;
      r_held_response = {vif.s_axil_rresp, vif.s_axil_rdata};
    endfunction

    // the responses still owed at an AXI4-Lite reset are dropped with it
    function automatic void clear_axil_history();
      aw_handshakes = 0;
      w_handshakes = 0;
      b_handshakes = 0;
      ar_handshakes = 0;
      r_handshakes = 0;
      b_held = 0;
      r_held = 0;
    endfunction

    // resets are asserted and released between clock edges
    task automatic assert_resets(bit core, bit axil);
      @(negedge vif.core_clk);
      if (core) begin
        vif.core_rst_n = 1'b0;
        core_reset_active = 1;
        core_reset_assert_cycle = vif.core_cycle;
        model.core_reset_begin();
      end
      if (axil) begin
        vif.axil_rst_n = 1'b0;
        axil_reset_active = 1;
        axil_reset_assert_cycle = vif.axil_cycle;
        model.axil_reset();
        axil_abort();
      end
    endtask

    task automatic release_resets(bit core, bit axil);
      if (core) begin
        vif.core_rst_n = 1'b1;
        core_reset_active = 0;
        core_reset_release_cycle = vif.core_cycle;
        beats_lost += expected_beats.size();
        expected_beats.delete();
        clear_stream_history();
        model.core_reset_end();
      end
      if (axil) begin
        vif.axil_rst_n = 1'b1;
        axil_reset_active = 0;
        axil_reset_release_cycle = vif.axil_cycle;
        clear_axil_history();
      end
    endtask

    // a reset of exactly the minimum length, from one falling edge to another
    task automatic pulse_resets(bit core, bit axil, int cycles = RESET_CYCLES);
      @(posedge vif.core_clk);
      assert_resets(core, axil);
      repeat (cycles) @(posedge vif.core_clk);
      @(negedge vif.core_clk);
      release_resets(core, axil);
    endtask

    // master settings
    int axil_valid_delay_max;
    int axil_ready_percent;
    longint last_write_accept_cycle;
    longint last_read_accept_cycle;
    longint last_response_cycle;
    longint write_accepts;
    longint read_accepts;

    function automatic void response_ready_edge();
      vif.s_axil_bready_next = ($urandom % 100) < axil_ready_percent;
      vif.s_axil_rready_next = ($urandom % 100) < axil_ready_percent;
    endfunction

    function automatic int axil_delay();
      return (axil_valid_delay_max == 0) ? 0 : int'($urandom % (axil_valid_delay_max + 1));
    endfunction

    function automatic void axil_abort();
      vif.s_axil_awvalid_next = 1'b0;
      vif.s_axil_wvalid_next = 1'b0;
      vif.s_axil_arvalid_next = 1'b0;
    endfunction

    // one user of each channel at a time
    bit write_channel_busy;
    bit read_channel_busy;

    // one write; done stays low when an AXI4-Lite reset ends it
    task automatic axil_write(input logic [16:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              output logic [1:0] response, output bit done);
      while (write_channel_busy)
        @(posedge vif.axil_clk);
      write_channel_busy = 1;
      axil_write_channel(address, data, strobe, response, done);
      write_channel_busy = 0;
    endtask

    task automatic axil_read(input logic [16:0] address, output logic [31:0] data, output logic [1:0] response,
                             output bit done);
      while (read_channel_busy)
        @(posedge vif.axil_clk);
      read_channel_busy = 1;
      axil_read_channel(address, data, response, done);
      read_channel_busy = 0;
    endtask

    task automatic axil_write_channel(input logic [16:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              output logic [1:0] response, output bit done);
      int address_delay;
      int data_delay;
      bit address_taken;
      bit data_taken;
      int waited;
      address_delay = axil_delay();
      data_delay = axil_delay();
      address_taken = 0;
      data_taken = 0;
      waited = 0;
      done = 0;
      response = 2'bxx;
      vif.s_axil_awaddr_next = address;
      vif.s_axil_wdata_next = data;
      vif.s_axil_wstrb_next = strobe;
      while (!(address_taken && data_taken)) begin
        vif.s_axil_awvalid_next = !address_taken && address_delay == 0;
        vif.s_axil_wvalid_next = !data_taken && data_delay == 0;
        @(posedge vif.axil_clk);
        if (axil_reset_active) begin
          axil_abort();
          return;
        end
        if (vif.s_axil_awvalid === 1'b1 && vif.s_axil_awready === 1'b1)
          address_taken = 1;
        if (vif.s_axil_wvalid === 1'b1 && vif.s_axil_wready === 1'b1)
          data_taken = 1;
        if (address_delay > 0)
          address_delay--;
        if (data_delay > 0)
          data_delay--;
        if (++waited > AXIL_TIMEOUT) begin
          fail($sformatf("write to %h not accepted: the slave hangs", address));
          axil_abort();
          return;
        end
      end
      vif.s_axil_awvalid_next = 1'b0;
      vif.s_axil_wvalid_next = 1'b0;
      last_write_accept_cycle = vif.core_cycle;
      write_accepts++;
      waited = 0;
      forever begin
        @(posedge vif.axil_clk);
        if (axil_reset_active)
          return;
        if (vif.s_axil_bvalid === 1'b1 && vif.s_axil_bready === 1'b1)
          break;
        if (++waited > AXIL_TIMEOUT) begin
          fail($sformatf("no response to the write to %h: the slave hangs", address));
          return;
        end
      end
      response = vif.s_axil_bresp;
      last_response_cycle = vif.core_cycle;
      done = 1;
    endtask

    task automatic axil_read_channel(input logic [16:0] address, output logic [31:0] data, output logic [1:0] response,
                                     output bit done);
      int address_delay;
      int waited;
      address_delay = axil_delay();
      waited = 0;
      done = 0;
      data = 'x;
      response = 2'bxx;
      vif.s_axil_araddr_next = address;
      forever begin
        vif.s_axil_arvalid_next = address_delay == 0;
        @(posedge vif.axil_clk);
        if (axil_reset_active) begin
          axil_abort();
          return;
        end
        if (vif.s_axil_arvalid === 1'b1 && vif.s_axil_arready === 1'b1)
          break;
        if (address_delay > 0)
          address_delay--;
        if (++waited > AXIL_TIMEOUT) begin
          fail($sformatf("read of %h not accepted: the slave hangs", address));
          axil_abort();
          return;
        end
      end
      vif.s_axil_arvalid_next = 1'b0;
      last_read_accept_cycle = vif.core_cycle;
      read_accepts++;
      waited = 0;
      forever begin
        @(posedge vif.axil_clk);
        if (axil_reset_active)
          return;
        if (vif.s_axil_rvalid === 1'b1 && vif.s_axil_rready === 1'b1)
          break;
        if (++waited > AXIL_TIMEOUT) begin
          fail($sformatf("no response to the read of %h: the slave hangs", address));
          return;
        end
      end
      data = vif.s_axil_rdata;
      response = vif.s_axil_rresp;
      last_response_cycle = vif.core_cycle;
      done = 1;
    endtask

    function automatic string response_name(logic [1:0] response);
      case (response)
        RESP_OKAY: return "OKAY";
        RESP_SLVERR: return "SLVERR";
        RESP_DECERR: return "DECERR";
        default: return $sformatf("%b", response);
      endcase
    endfunction

    task automatic write_check(logic [16:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF,
                               int allow = ALLOW_MODEL);
      logic [1:0] response;
      logic [1:0] expected;
      bit done;
      axil_write(address, data, strobe, response, done);
      if (!done)
        return;
      expected = model.write_response(address, data, strobe);
      if (allow == ALLOW_OKAY_OR_SLVERR) begin
        if (response !== RESP_OKAY && response !== RESP_SLVERR)
          fail($sformatf("write %h to %h: %s, expected OKAY or SLVERR", data, address, response_name(response)));
      end
      else if (response !== expected)
        fail($sformatf("write %h strobe %b to %h: %s, expected %s", data, strobe, address,
                       response_name(response), response_name(expected)));
      if (response === RESP_OKAY)
        model.write_commit(address, data, strobe);
    endtask

    task automatic read_check(input logic [16:0] address, output logic [31:0] data, input int allow = ALLOW_MODEL,
                              input logic [31:0] ignore = '0);
      logic [1:0] response;
      logic [1:0] expected;
      logic [31:0] expected_data;
      logic [31:0] known;
      bit done;
      axil_read(address, data, response, done);
      if (!done)
        return;
      model.read(address, expected, expected_data, known);
      known &= ~ignore;
      if (allow == ALLOW_OKAY_OR_SLVERR) begin
        if (response !== RESP_OKAY && response !== RESP_SLVERR)
          fail($sformatf("read of %h: %s, expected OKAY or SLVERR", address, response_name(response)));
        if (response === RESP_OKAY && expected !== RESP_OKAY)
          model.read(address, expected, expected_data, known);
      end
      else if (response !== expected) begin
        fail($sformatf("read of %h: %s, expected %s", address, response_name(response), response_name(expected)));
        return;
      end
      if (response === RESP_OKAY) begin
        reads_checked++;
        read_bits_checked += $countones(known);
      end
      if (response === RESP_OKAY && ((data ^ expected_data) & known) !== 32'h0)
        fail($sformatf("read of %h: %h, expected %h (known bits %h)", address, data, expected_data, known));
      if (response === RESP_DECERR && data !== 32'h0)
        fail($sformatf("read of unoccupied %h returned %h", address, data));
    endtask

    task automatic write_register(logic [16:0] address, logic [31:0] data);
      write_check(address, data, 4'hF);
    endtask

    task automatic read_status(output logic [31:0] status);
      logic [1:0] response;
      bit done;
      axil_read(REG_STATUS, status, response, done);
      if (done && response !== RESP_OKAY)
        fail($sformatf("STATUS read: %s", response_name(response)));
    endtask

    // STATUS against the model at a quiet moment
    task automatic check_status(logic [31:0] mask = 32'h0000_0307);
      logic [31:0] status;
      logic [31:0] expected;
      read_status(status);
      expected = model.register_value(REG_STATUS);
      if (((status ^ expected) & mask) !== 0 || $isunknown(status & mask))
        fail($sformatf("STATUS %h, expected %h (mask %h)", status, expected, mask));
    endtask

    task automatic configure(int width, int height, int alpha, logic [24:0] thresholds [4], bit enable = 1);
      write_register(REG_FRAME_SIZE, {3'b0, 13'(height), 3'b0, 13'(width)});
      write_register(REG_ALPHA, 32'(alpha));
      for (int i = 0; i < 4; i++)
        write_register(REG_ZONE_THRESHOLD0 + 17'(4 * i), 32'(thresholds[i]));
      write_register(REG_CTRL, 32'(enable));
    endtask

    task automatic configure_zone0(int width, int height, int alpha, bit enable = 1);
      logic [24:0] thresholds [4];
      for (int i = 0; i < 4; i++)
        thresholds[i] = 25'h1FF_FFFF;
      configure(width, height, alpha, thresholds, enable);
    endtask

    // thresholds at fractions of the squared corner radius
    function automatic void radial_thresholds(int width, int height, output logic [24:0] thresholds [4]);
      longint corner;
      corner = longint'(width / 2) * (width / 2) + longint'(height / 2) * (height / 2);
      thresholds[0] = 25'(corner * 4 / 100);
      thresholds[1] = 25'(corner * 16 / 100);
      thresholds[2] = 25'(corner * 36 / 100);
      thresholds[3] = 25'(corner * 64 / 100);
    endfunction

    // kernels of the given levels and zones
    task automatic program_kernels(kernel_kind_e kind, int unsigned kernel_seed, int levels = 4'hF, int zones = 5'h1F);
      for (int l = 0; l < LEVELS; l++)
        if (levels[l])
          for (int z = 0; z < ZONES; z++)
            if (zones[z])
              for (int w = 0; w < KERNEL_WORDS; w++)
                for (int q = 0; q < 4; q++) begin
                  int tap;
                  logic [29:0] entry;
                  tap = 4 * w + q;
                  entry = (tap < TAPS * TAPS) ? kernel_tap(kind, kernel_seed, l, z, tap / TAPS, tap % TAPS) : 30'h0;
                  write_check(WINDOW_KERNEL + 17'(4096 * l + 16 * (KERNEL_WORDS * z + w) + 4 * q), {2'b0, entry});
                end
    endtask

    task automatic preload_level0(scene grid, int columns, int rows);
      for (int y = 0; y < rows; y++)
        for (int x = 0; x < columns; x++) begin
          logic [38:0] word;
          word = pack_rgb13(grid.mean(x, y, 0), grid.mean(x, y, 1), grid.mean(x, y, 2));
          write_check(WINDOW_LEVEL0 + 17'(8 * level0_address(x, y)), word[31:0]);
          write_check(WINDOW_LEVEL0 + 17'(8 * level0_address(x, y) + 4), {25'b0, word[38:32]});
        end
    endtask

    // the first byte of a store's last word
    function automatic logic [16:0] last_store_word(logic [16:0] window);
      return window + 17'(8 * (layout.store_words - 1));
    endfunction

    // both parts of one 39-bit word; the model must know it
    task automatic check_word39(logic [16:0] base, int word, string what);
      logic [31:0] data;
      logic [1:0] response;
      logic [31:0] expected_data;
      logic [31:0] known;
      model.read(base + 17'(8 * word), response, expected_data, known);
      if (response === RESP_OKAY && known !== 32'hFFFF_FFFF)
        fail($sformatf("bench: the model does not know %s word %0d", what, word));
      read_check(base + 17'(8 * word), data);
      read_check(base + 17'(8 * word + 4), data);
    endtask

    task automatic check_pyramid();
      for (int l = 1; l < LEVELS; l++)
        for (int y = 0; y < model.grid_rows[l]; y++)
          for (int x = 0; x < model.grid_columns[l]; x++) begin
            check_word39(WINDOW_PYRAMID, pyramid_address(l, x, y), $sformatf("level %0d", l));
            check_word39(WINDOW_PYRAMID, sum_address(l, x, y), $sformatf("sum R%0d", l));
          end
    endtask

    task automatic check_map();
      for (int y = 0; y < model.map_rows; y++)
        for (int x = 0; x < model.map_columns; x++)
          check_word39(WINDOW_MAP, map_address(x, y), "map");
    endtask

    task automatic check_level0(int columns, int rows);
      for (int y = 0; y < rows; y++)
        for (int x = 0; x < columns; x++)
          check_word39(WINDOW_LEVEL0, level0_address(x, y), "level-0");
    endtask

    task automatic check_rowcache();
      logic [31:0] data;
      for (int s = 0; s < 2; s++)
        for (int x = 0; x < model.map_columns; x++) begin
          read_check(WINDOW_ROWCACHE + 17'(8 * rowcache_address(s, x)), data);
          read_check(WINDOW_ROWCACHE + 17'(8 * rowcache_address(s, x) + 4), data);
        end
    endtask

    task automatic check_columns(int columns);
      logic [31:0] data;
      for (int w = 0; w < 2 * columns; w++) begin
        read_check(WINDOW_COLUMN + 17'(8 * w), data);
        read_check(WINDOW_COLUMN + 17'(8 * w + 4), data);
      end
    endtask

    // results of the last work
    task automatic check_work_results(bit pyramid = 1);
      if (pyramid)
        check_pyramid();
      check_map();
      check_rowcache();
    endtask

    // polls STATUS until the work has ended; returns the cycle of the answer that shows it
    task automatic wait_work(output longint end_cycle, input int poll_gap = 0);
      logic [31:0] status;
      int polls;
      polls = 0;
      // the last beat or the command needs a few cycles to reach STATUS
      repeat (32) @(posedge vif.core_clk);
      if (!model.work_running)
        fail("bench: waiting for a work that the model does not run");
      forever begin
        read_status(status);
        polls++;
        if (status[STATUS_BUSY] !== 1'b1)
          break;
        if (polls > 100000) begin
          fail("the work does not end");
          return;
        end
        repeat (poll_gap) @(posedge vif.axil_clk);
      end
      end_cycle = last_response_cycle;
      if (polls == 1)
        fail("STATUS showed BUSY low at the first poll after the work started");
      model.finish_work();
      if (status[STATUS_FRAME] !== 1'b0 || status[STATUS_MAP_VALID] !== model.map_valid ||
          status[STATUS_OVERRUN] !== model.status_overrun || status[STATUS_CUT] !== model.status_cut)
        fail($sformatf("STATUS %h at the end of the work, expected %h", status, model.register_value(REG_STATUS)));
    endtask

    task automatic finish_work();
      longint end_cycle;
      wait_work(end_cycle);
    endtask

    // the ID and CAPS registers
    task automatic check_identity();
      logic [31:0] data;
      read_check(REG_ID, data);
      read_check(REG_CAPS, data);
      if (data[3:0] < 3 || data[3:0] > 6 || data[31:4] !== 0)
        fail($sformatf("CAPS %h: LANES outside 3 to 6", data));
    endtask

    // stream settings
    int stream_gap_percent;
    int mready_fall_percent;
    int mready_rise_percent;
    int stream_line;
    bit tlast_random;

    // m_axis_tready stays high or low for runs of cycles
    function automatic void stream_ready_edge();
      if (mready_fall_percent == 0)
        vif.m_axis_tready_next = 1'b1;
      else if (vif.m_axis_tready_next === 1'b1)
        vif.m_axis_tready_next = ($urandom % 100) >= mready_fall_percent;
      else
        vif.m_axis_tready_next = ($urandom % 100) < mready_rise_percent;
    endfunction

    task automatic set_backpressure(bit on);
      mready_fall_percent = on ? 6 : 0;
      mready_rise_percent = on ? 35 : 100;
    endtask

    task automatic drive_idle();
      vif.core_rst_n = 1'b0;
      vif.axil_rst_n = 1'b0;
      core_reset_active = 1;
      axil_reset_active = 1;
      core_reset_assert_cycle = 0;
      axil_reset_assert_cycle = 0;
      core_reset_release_cycle = 0;
      axil_reset_release_cycle = 0;
      x_checks_armed = 1;
      vif.s_axis_tdata = '0;
      vif.s_axis_tdata_next = '0;
      vif.s_axis_tvalid = 1'b0;
      vif.s_axis_tvalid_next = 1'b0;
      vif.s_axis_tlast = 1'b0;
      vif.s_axis_tlast_next = 1'b0;
      vif.s_axis_tuser = 1'b0;
      vif.s_axis_tuser_next = 1'b0;
      vif.m_axis_tready = 1'b1;
      vif.m_axis_tready_next = 1'b1;
      vif.s_axil_awaddr = '0;
      vif.s_axil_awaddr_next = '0;
      vif.s_axil_awvalid = 1'b0;
      vif.s_axil_awvalid_next = 1'b0;
      vif.s_axil_wdata = '0;
      vif.s_axil_wdata_next = '0;
      vif.s_axil_wstrb = '0;
      vif.s_axil_wstrb_next = '0;
      vif.s_axil_wvalid = 1'b0;
      vif.s_axil_wvalid_next = 1'b0;
      vif.s_axil_bready = 1'b1;
      vif.s_axil_bready_next = 1'b1;
      vif.s_axil_araddr = '0;
      vif.s_axil_araddr_next = '0;
      vif.s_axil_arvalid = 1'b0;
      vif.s_axil_arvalid_next = 1'b0;
      vif.s_axil_rready = 1'b1;
      vif.s_axil_rready_next = 1'b1;
      vif.scan_en = 1'b0;
      vif.scan_en_next = 1'b0;
      vif.scan_mode = 1'b0;
      vif.scan_mode_next = 1'b0;
      vif.scan_in = '0;
      vif.scan_in_next = '0;
      axil_valid_delay_max = 0;
      axil_ready_percent = 100;
      stream_gap_percent = 0;
      mready_fall_percent = 0;
      mready_rise_percent = 100;
      tlast_random = 0;
      mready_low_cycle = -1000;
      latency_max = 0;
      stall_cycles = 0;
    endtask

    task automatic send_beat(logic [95:0] data, logic last, logic user);
      while (stream_gap_percent > 0 && ($urandom % 100) < stream_gap_percent) begin
        vif.s_axis_tvalid_next = 1'b0;
        @(posedge vif.core_clk);
      end
      vif.s_axis_tdata_next = data;
      vif.s_axis_tlast_next = last;
      vif.s_axis_tuser_next = user;
      vif.s_axis_tvalid_next = 1'b1;
      do
        @(posedge vif.core_clk);
      while (vif.s_axis_tready !== 1'b1);
      while (core_edge_cycle != vif.core_cycle)
        @(core_edge_done);
    endtask

    function automatic void stream_stop();
      vif.s_axis_tvalid_next = 1'b0;
      vif.s_axis_tuser_next = 1'b0;
    endfunction

    // returns at the core edge before the given one, so that a value driven
    // now is sampled at that edge
    task automatic wait_before_edge(longint target, string what);
      while (vif.core_cycle < target - 1)
        @(posedge vif.core_clk);
      if (vif.core_cycle != target - 1)
        fail($sformatf("bench: %s planned for edge %0d comes too late", what, target));
    endtask

    // one beat accepted at exactly the given edge; the stream is idle around it
    task automatic send_beat_at(longint target, logic [95:0] data, logic last, logic user, string what);
      wait_before_edge(target, what);
      send_beat(data, last, user);
      stream_stop();
      if (vif.core_cycle != target)
        fail($sformatf("bench: %s planned for edge %0d was accepted at %0d", what, target, vif.core_cycle));
    endtask

    // the first edge from the given one at which the idle read channel, or
    // the idle write channel, will take an access; its readies are high at
    // every second AXI4-Lite edge
    task automatic next_accept_edge(bit write, longint earliest, output longint target);
      bit ready_before;
      @(posedge vif.axil_clk);
      ready_before = (write ? vif.s_axil_awready & vif.s_axil_wready : vif.s_axil_arready) === 1'b1;
      @(posedge vif.axil_clk);
      if (((write ? vif.s_axil_awready & vif.s_axil_wready : vif.s_axil_arready) === 1'b1) == ready_before)
        fail($sformatf("bench: the %s channel's ready does not alternate while it is idle", write ? "write" : "read"));
      target = (ready_before == 1'b0) ? vif.core_cycle : vif.core_cycle + 2;
      while (target < earliest)
        target += 4;
    endtask

    task automatic next_read_edge(longint earliest, output longint target);
      next_accept_edge(1'b0, earliest, target);
    endtask

    // a STATUS read whose address is taken at the given AXI4-Lite edge
    task automatic status_read_at(longint target, output logic [31:0] status);
      int waited;
      while (read_channel_busy)
        @(posedge vif.axil_clk);
      read_channel_busy = 1;
      status = 'x;
      wait_before_edge(target, "a STATUS read");
      vif.s_axil_araddr_next = REG_STATUS;
      vif.s_axil_arvalid_next = 1'b1;
      @(posedge vif.axil_clk);
      if (vif.core_cycle != target || vif.s_axil_arready !== 1'b1)
        fail($sformatf("bench: a STATUS read planned for edge %0d was not taken there", target));
      while (vif.s_axil_arready !== 1'b1)
        @(posedge vif.axil_clk);
      vif.s_axil_arvalid_next = 1'b0;
      last_read_accept_cycle = vif.core_cycle;
      waited = 0;
      do begin
        @(posedge vif.axil_clk);
        if (++waited > AXIL_TIMEOUT) begin
          fail("no response to a STATUS read: the slave hangs");
          read_channel_busy = 0;
          return;
        end
      end while (!(vif.s_axil_rvalid === 1'b1 && vif.s_axil_rready === 1'b1));
      if (vif.s_axil_rresp !== RESP_OKAY)
        fail($sformatf("STATUS read: %s", response_name(vif.s_axil_rresp)));
      status = vif.s_axil_rdata;
      last_response_cycle = vif.core_cycle;
      read_channel_busy = 0;
    endtask

    // a write whose response is checked by the caller and not yet given to the model
    task automatic write_raw(logic [16:0] address, logic [31:0] data, logic [3:0] strobe, output logic [1:0] response);
      bit done;
      axil_write(address, data, strobe, response, done);
      if (!done)
        fail($sformatf("write %h to %h did not complete", data, address));
    endtask

    task automatic read_raw(logic [16:0] address, output logic [31:0] data, output logic [1:0] response);
      bit done;
      axil_read(address, data, response, done);
      if (!done)
        fail($sformatf("read of %h did not complete", address));
    endtask

    // beats first to first + count - 1 of a frame, in the order of the stream
    task automatic stream_beats(scene picture, int width, int first, int count, bit start_of_frame = 1);
      int per_line;
      per_line = width / 2;
      for (int i = first; i < first + count; i++) begin
        int line;
        int beat;
        logic last;
        line = i / per_line;
        beat = i % per_line;
        stream_line = line;
        last = tlast_random ? logic'($urandom % 2) : logic'(beat == per_line - 1);
        send_beat(picture.beat(beat, line), last, start_of_frame && i == 0);
      end
      stream_stop();
    endtask

    task automatic stream_frame(scene picture, int width, int height);
      stream_beats(picture, width, 0, width / 2 * height);
    endtask

    // beats outside any frame
    task automatic stream_loose(int count);
      for (int i = 0; i < count; i++)
        send_beat({$urandom, $urandom, $urandom}, logic'($urandom % 2), 1'b0);
      stream_stop();
    endtask

    // a whole frame, corrected (1) or not (0) as the test intends, or either (2)
    task automatic frame_expect(scene picture, int width, int height, int corrected);
      int corrected_before;
      longint changed_before;
      corrected_before = model.frames_corrected;
      changed_before = beats_changed;
      stream_frame(picture, width, height);
      if (corrected == 1 && beats_changed == changed_before)
        fail($sformatf("bench: the correction of a %0dx%0d frame changed no beat", width, height));
      if (corrected == 1 && model.frames_corrected == corrected_before)
        fail($sformatf("bench: the model did not correct a %0dx%0d frame", width, height));
      if (corrected == 0 && model.frames_corrected != corrected_before)
        fail($sformatf("bench: the model corrected a %0dx%0d frame", width, height));
    endtask

  endclass

endpackage
