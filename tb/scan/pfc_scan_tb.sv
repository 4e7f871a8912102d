`timescale 1ns / 1ps

module pfc_scan_tb;

  localparam realtime TST_PERIOD = 10.0;
  localparam int PATTERN_BITS = 96;
  localparam int CHAINS = 8;

  // PORTS
  logic tst_clk = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  // Functional inputs are held still, because shift must not depend on them.
  pfc dut (
    .core_clk(1'b0), .lnk_clk(1'b0), .tst_clk(tst_clk),
    .core_rst_n(1'b1), .ctl_rst_n(1'b1), .lnk_rst_n(1'b1),
    .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out), .ctl_clk_o(),
    .lnk_req_valid(1'b0), .lnk_req_ready(), .lnk_req_op(2'b00), .lnk_req_addr(46'd0), .lnk_req_tag(16'd0),
    .lnk_rsp_valid(), .lnk_rsp_ready(1'b0), .lnk_rsp_data(), .lnk_rsp_tag(),
    .mc_req_valid(), .mc_req_ready(1'b0), .mc_req_op(), .mc_req_addr(), .mc_req_id(), .mc_req_tag(),
    .mc_rsp_valid(1'b0), .mc_rsp_ready(), .mc_rsp_id(6'd0), .mc_rsp_data(512'd0),
    .axi_awvalid(1'b0), .axi_awready(), .axi_awaddr(12'd0),
    .axi_wvalid(1'b0), .axi_wready(), .axi_wdata(32'd0), .axi_wstrb(4'd0),
    .axi_bvalid(), .axi_bready(1'b0), .axi_bresp(),
    .axi_arvalid(1'b0), .axi_arready(), .axi_araddr(12'd0),
    .axi_rvalid(), .axi_rready(1'b0), .axi_rdata(), .axi_rresp()
  );

  always #(TST_PERIOD / 2.0) tst_clk = ~tst_clk;

  // CHAIN DESCRIPTION
  int chain_count = 0;
  int chain_index [CHAINS];
  int in_bit [CHAINS];
  int out_bit [CHAINS];
  int flops [CHAINS];
  bit inverts [CHAINS];
  int errors [CHAINS];
  int unknowns [CHAINS];
  int first_error [CHAINS];

  task automatic read_chains(input string path);
    int file;
    int fields;
    int index;
    int length;
    int invert;
    string line;
    string in_port;
    string out_port;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("cannot open %s", path);
      $finish;
    end
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() == 0 || line.substr(0, 0) == "#" || line == "\n")
        continue;
      fields = $sscanf(line, "%d %s %s %d %d", index, in_port, out_port, length, invert);
      if (fields != 5 || chain_count == CHAINS || length < 1 || invert < 0 || invert > 1
          || $sscanf(in_port, "scan_in[%d]", in_bit[chain_count]) != 1
          || $sscanf(out_port, "scan_out[%d]", out_bit[chain_count]) != 1
          || in_bit[chain_count] > 7 || out_bit[chain_count] > 7) begin
        $display("cannot read the chain line: %s", line);
        $finish;
      end
      for (int chain = 0; chain < chain_count; chain++) begin
        if (in_bit[chain] == in_bit[chain_count] || out_bit[chain] == out_bit[chain_count]) begin
          $display("two chains share a port: %s", line);
          $finish;
        end
      end
      chain_index[chain_count] = index;
      flops[chain_count] = length;
      inverts[chain_count] = invert[0];
      chain_count++;
    end
    $fclose(file);
  endtask

  // PATTERN
  // Each chain gets its own sequence from a 16-bit LFSR, so a chain read out on the wrong port
  // or a shift one flop short or long shows as a mismatch.
  bit stream [CHAINS][PATTERN_BITS];

  initial begin
    logic [15:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 16'hace1 ^ 16'(chain * 16'h1357);
      for (int position = 0; position < PATTERN_BITS; position++) begin
        state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
        stream[chain][position] = state[0];
      end
    end
  end

  function automatic bit pattern(input int chain, input int position);
    return position < PATTERN_BITS ? stream[chain][position] : 1'b0;
  endfunction

  // SHIFT
  int longest = 0;
  int total = 0;

  initial begin
    string path;
    bit expected;
    #1;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("no +chains= file given");
      $finish;
    end
    read_chains(path);
    if (chain_count == 0) begin
      $display("%s lists no chain", path);
      $finish;
    end
    for (int chain = 0; chain < chain_count; chain++) begin
      if (flops[chain] > longest)
        longest = flops[chain];
      total += flops[chain];
      first_error[chain] = -1;
    end

    for (int chain = 0; chain < chain_count; chain++)
      scan_in[in_bit[chain]] = pattern(chain, 0);
    for (int cycle = 1; cycle <= longest + PATTERN_BITS; cycle++) begin
      @(posedge tst_clk);
      @(negedge tst_clk);
      for (int chain = 0; chain < chain_count; chain++) begin
        if (cycle >= flops[chain] && cycle < flops[chain] + PATTERN_BITS) begin
          expected = pattern(chain, cycle - flops[chain]) ^ inverts[chain];
          if (scan_out[out_bit[chain]] !== expected) begin
            if ($isunknown(scan_out[out_bit[chain]]))
              unknowns[chain]++;
            else
              errors[chain]++;
            if (first_error[chain] < 0)
              first_error[chain] = cycle;
          end
        end
        scan_in[in_bit[chain]] = pattern(chain, cycle);
      end
    end

    // RESULTS
    for (int chain = 0; chain < chain_count; chain++) begin
      string sense;
      string first;
      sense = inverts[chain] ? "inverting" : "not inverting";
      first = first_error[chain] < 0 ? "" : $sformatf(", first at shift %0d", first_error[chain]);
      $display("chain %0d: scan_in[%0d] to scan_out[%0d], %0d flops, %0s, %0d of %0d bits wrong, %0d unknown%0s",
               chain_index[chain], in_bit[chain], out_bit[chain], flops[chain], sense, errors[chain], PATTERN_BITS,
               unknowns[chain], first);
      $display("METRIC scan_chain%0d_bad_bits %0d 0 %0s", chain_index[chain], errors[chain] + unknowns[chain],
               errors[chain] + unknowns[chain] == 0 ? "PASS" : "FAIL");
    end
    $display("shifted %0d chains, %0d flops in all", chain_count, total);
    $finish;
  end

endmodule
