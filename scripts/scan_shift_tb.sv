`timescale 1ps / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int SHIFT_PERIOD = 5000;
  localparam int MARGIN = 8;

  // both clock ports carry the tester's shift clock
  logic shift_clk;
  logic core_clk;
  logic axil_clk;
  assign core_clk = shift_clk;
  assign axil_clk = shift_clk;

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

  initial begin
    shift_clk = 1'b0;
    forever begin
      #(SHIFT_PERIOD / 2);
      shift_clk = ~shift_clk;
    end
  end

  // shift mode, resets held off, functional ports idle
  initial begin
    scan_en = 1'b1;
    scan_mode = 1'b1;
    core_rst_n = 1'b1;
    axil_rst_n = 1'b1;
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
    scan_in = '0;
  end

  // chain lengths and inversions, as traced from the netlist
  int length [CHAINS];
  bit inverted [CHAINS];
  int longest = 0;
  int flops = 0;

  task automatic read_chains();
    string path;
    int file;
    int index;
    int chain_length;
    int chain_inverted;
    bit seen [CHAINS];
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "FAIL scan_shift: no +chains= file");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "FAIL scan_shift: cannot read %s", path);
    end
    while ($fscanf(file, "%d %d %d\n", index, chain_length, chain_inverted) == 3) begin
      if (index < 0 || index >= CHAINS || seen[index] || chain_length < 1) begin
        $fatal(1, "FAIL scan_shift: bad line for chain %0d in %s", index, path);
      end
      seen[index] = 1'b1;
      length[index] = chain_length;
      inverted[index] = chain_inverted[0];
      flops += chain_length;
      if (chain_length > longest) begin
        longest = chain_length;
      end
    end
    if (!$feof(file)) begin
      $fatal(1, "FAIL scan_shift: a line of %s is not understood", path);
    end
    $fclose(file);
    foreach (seen[i]) begin
      if (!seen[i]) begin
        $fatal(1, "FAIL scan_shift: %s gives no length for chain %0d", path, i);
      end
    end
  endtask

  // flush with zeros then ones, then a pseudo-random pattern, then zeros that
  // carry it out; scan_in is set and scan_out read between edges
  logic [CHAINS-1:0] shifted [$];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int first_one [CHAINS];

  function automatic logic [31:0] next_random(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  initial begin
    int ones_start;
    int random_start;
    int random_end;
    int cycles;
    int faults;
    logic [31:0] random;
    logic expected;

    read_chains();
    ones_start = longest + MARGIN;
    random_start = 2 * ones_start;
    random_end = random_start + 2 * longest;
    cycles = random_end + longest + MARGIN;
    random = 32'h1d872b41;
    foreach (first_one[i]) begin
      first_one[i] = -1;
      first_mismatch[i] = -1;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge shift_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          expected = shifted[cycle - length[chain]][chain] ^ inverted[chain];
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] == 0) begin
              first_mismatch[chain] = cycle;
            end
            mismatches[chain]++;
          end
        end
        if (cycle >= ones_start && first_one[chain] < 0 && scan_out[chain] === !inverted[chain]) begin
          first_one[chain] = cycle;
        end
      end
      if (cycle < ones_start) begin
        scan_in = '0;
      end else if (cycle < random_start) begin
        scan_in = '1;
      end else if (cycle < random_end) begin
        random = next_random(random);
        scan_in = random[CHAINS-1:0];
      end else begin
        scan_in = '0;
      end
      shifted.push_back(scan_in);
    end

    faults = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d: %4d flops, %s, first one out %0d cycles after it went in, %0d wrong bits",
        chain, length[chain], inverted[chain] ? "inverting" : "not inverting",
        first_one[chain] - ones_start, mismatches[chain]);
      if (mismatches[chain] > 0) begin
        faults++;
        $display("chain %2d: first wrong bit at cycle %0d", chain, first_mismatch[chain]);
      end
    end
    if (faults > 0) begin
      $display("FAIL scan_shift: %0d of %0d chains lose or change bits", faults, CHAINS);
      $error("scan chains broken");
    end else begin
      $display("PASS scan_shift: %0d chains of %0d flops, flush and %0d pseudo-random bits a chain arrive intact after each chain's length",
        CHAINS, flops, random_end - random_start);
    end
    $finish;
  end

endmodule
