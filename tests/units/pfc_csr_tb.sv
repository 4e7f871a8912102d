`timescale 1ps/1ps
module pfc_csr_tb;
  import pfc_pkg::*;

  `include "pfc_unit.svh"

  int seed = 1;

  logic core_clk = 0;
  logic core_rst_n = 0;
  logic ctl_rst_n = 0;
  logic core_ck, ctl_ck, lnk_ck, ctl_clk_o;
  logic core_reset, ctl_reset, lnk_reset, lnk_reset_core, core_reset_lnk;

  pfc_clk_rst u_clk_rst (
    .core_clk (core_clk), .lnk_clk (1'b0), .tst_clk (1'b0), .test_mode (1'b0),
    .core_rst_n (core_rst_n), .ctl_rst_n (ctl_rst_n), .lnk_rst_n (1'b1),
    .core_ck, .ctl_ck, .lnk_ck, .ctl_clk_o,
    .core_reset, .ctl_reset, .lnk_reset, .lnk_reset_core, .core_reset_lnk
  );

  logic [EV_N-1:0]  ev = '0;
  logic [DEG_W-1:0] stat_degree = '0;
  logic             stat_walk_busy = 0;
  logic [15:0]      stat_baseline = '0;
  logic [15:0]      stat_windows = '0;

  logic        axi_awvalid = 0, axi_awready;
  logic [11:0] axi_awaddr = 0;
  logic        axi_wvalid = 0, axi_wready;
  logic [31:0] axi_wdata = 0;
  logic [3:0]  axi_wstrb = 0;
  logic        axi_bvalid, axi_bready = 0;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid = 0, axi_arready;
  logic [11:0] axi_araddr = 0;
  logic        axi_rvalid, axi_rready = 0;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;

  logic cfg_prefetch_en, cfg_bop_en, cfg_spp_en, cfg_tuner_en;
  logic [DEG_W-1:0] cfg_degree;
  logic [12:0] cfg_window;
  logic [5:0] cfg_explore;
  logic [3:0] cfg_spp_sample;
  logic [15:0] cfg_seed;
  logic [4:0] cfg_pf_limit;

  pfc_csr dut (.*);

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    #($urandom_range(1, 1176));
    forever #588 core_clk = ~core_clk;
  end

  // EVENT SOURCE
  // The bench drives on falling edges, because in Verilator a task's
  // nonblocking drive at a rising edge reaches the design's flops on that edge.
  // No event is sent while core_reset is asserted, as the core's event flops
  // are cleared by it.
  longint expected[EV_N];
  int     event_percent = 0;
  bit     burst = 0;

  always @(negedge core_ck) begin
    for (int index = 0; index < EV_N; index++)
      ev[index] = $urandom_range(99) < event_percent && !core_reset;
    if (burst) begin
      ev[EV_DEMAND_READ] = 1;
      ev[EV_RESPONSE] = 1;
    end
    for (int index = 0; index < EV_N; index++)
      if (ev[index])
        expected[index]++;
  end

  // AXI MASTER
  task automatic ctl_cycles(int count);
    repeat (count) @(negedge ctl_clk_o);
  endtask

  task automatic axi_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb, int order, output logic [1:0] resp);
    int guard;
    bit aw_done, w_done;
    aw_done = 0;
    w_done = 0;
    @(negedge ctl_clk_o);
    if (order != 2) begin
      axi_awvalid = 1;
      axi_awaddr = addr;
    end
    if (order != 1) begin
      axi_wvalid = 1;
      axi_wdata = data;
      axi_wstrb = strb;
    end
    guard = 0;
    while (!(aw_done && w_done) && guard < 100) begin
      axi_bready = $urandom_range(1);
      if (axi_awvalid && axi_awready)
        aw_done = 1;
      if (axi_wvalid && axi_wready)
        w_done = 1;
      if (axi_bvalid && axi_bready)
        fail("write response before the write");
      @(negedge ctl_clk_o);
      if (aw_done)
        axi_awvalid = 0;
      if (w_done)
        axi_wvalid = 0;
      if (!aw_done && !axi_awvalid && (w_done || guard > 2)) begin
        axi_awvalid = 1;
        axi_awaddr = addr;
      end
      if (!w_done && !axi_wvalid && (aw_done || guard > 2)) begin
        axi_wvalid = 1;
        axi_wdata = data;
        axi_wstrb = strb;
      end
      guard++;
    end
    guard = 0;
    while (guard < 100) begin
      axi_bready = $urandom_range(1);
      if (axi_bvalid && axi_bready)
        break;
      @(negedge ctl_clk_o);
      guard++;
    end
    if (guard >= 100)
      fail("no write response");
    resp = axi_bresp;
    @(negedge ctl_clk_o);
    axi_bready = 0;
  endtask

  task automatic axi_read(logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    int guard;
    @(negedge ctl_clk_o);
    axi_arvalid = 1;
    axi_araddr = addr;
    guard = 0;
    while (!axi_arready && guard < 100) begin
      @(negedge ctl_clk_o);
      guard++;
    end
    @(negedge ctl_clk_o);
    axi_arvalid = 0;
    guard = 0;
    while (guard < 100) begin
      axi_rready = $urandom_range(1);
      if (axi_rvalid && axi_rready)
        break;
      @(negedge ctl_clk_o);
      guard++;
    end
    if (guard >= 100)
      fail("no read response");
    data = axi_rdata;
    resp = axi_rresp;
    @(negedge ctl_clk_o);
    axi_rready = 0;
  endtask

  task automatic expect_read(logic [11:0] addr, logic [31:0] value, logic [1:0] resp_expected);
    logic [31:0] data;
    logic [1:0] resp;
    axi_read(addr, data, resp);
    if (data !== value || resp !== resp_expected)
      fail($sformatf("read %03h: %08h/%0d, expected %08h/%0d", addr, data, resp, value, resp_expected));
  endtask

  task automatic expect_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb, logic [1:0] resp_expected);
    logic [1:0] resp;
    axi_write(addr, data, strb, $urandom_range(2), resp);
    if (resp !== resp_expected)
      fail($sformatf("write %03h: resp %0d, expected %0d", addr, resp, resp_expected));
  endtask

  task automatic check_defaults();
    expect_read(12'h000, 32'h5046_4302, 2'b00);
    expect_read(12'h004, 32'hF, 2'b00);
    expect_read(12'h008, 32'd16, 2'b00);
    expect_read(12'h00C, 32'd512, 2'b00);
    expect_read(12'h010, 32'd8, 2'b00);
    expect_read(12'h014, 32'd8, 2'b00);
    expect_read(12'h018, 32'hACE1, 2'b00);
    expect_read(12'h01C, 32'd24, 2'b00);
    if (cfg_pf_limit !== 5'd24)
      fail("cfg_pf_limit after reset");
    for (int index = 0; index < EV_N; index++)
      expect_read(12'h040 + 12'(4 * index), 32'd0, 2'b00);
  endtask

  task automatic check_counters(string label);
    logic [31:0] data;
    logic [1:0] resp;
    for (int index = 0; index < EV_N; index++) begin
      axi_read(12'h040 + 12'(4 * index), data, resp);
      if (data != 32'(expected[index]) || resp != 2'b00)
        fail($sformatf("%s: counter %0d reads %0d, %0d events sent", label, index, data, expected[index]));
    end
    $display("%s: counters match (%0d demand reads)", label, expected[EV_DEMAND_READ]);
  endtask

  task automatic quiet_and_clear();
    event_percent = 0;
    burst = 0;
    repeat (10) @(posedge core_ck);
    for (int index = 0; index < EV_N; index++)
      expected[index] = 0;
  endtask

  task automatic back_to_back();
    int responses;
    int guard;
    logic [1:0] resp;
    logic [11:0] addrs[6] = '{12'h008, 12'h000, 12'h010, 12'h01C, 12'h014, 12'h008};
    logic [1:0] resps[6] = '{2'b00, 2'b10, 2'b00, 2'b00, 2'b00, 2'b00};
    logic [31:0] datas[6] = '{32'd5, 32'd1, 32'd9, 32'd3, 32'd4, 32'd40};
    int aw_index, w_index;
    aw_index = 0;
    w_index = 0;
    responses = 0;
    guard = 0;
    @(negedge ctl_clk_o);
    axi_awvalid = 1;
    axi_awaddr = addrs[0];
    axi_wvalid = 1;
    axi_wdata = datas[0];
    axi_wstrb = 4'hF;
    while (responses < 6 && guard < 200) begin
      bit aw_taken, w_taken;
      axi_bready = guard > 6 && $urandom_range(3) != 0;
      aw_taken = axi_awvalid && axi_awready;
      w_taken = axi_wvalid && axi_wready;
      if (axi_bvalid && axi_bready) begin
        if (axi_bresp != resps[responses])
          fail($sformatf("back-to-back write %0d: resp %0d", responses, axi_bresp));
        responses++;
      end
      @(negedge ctl_clk_o);
      guard++;
      if (aw_taken) begin
        aw_index++;
        if (aw_index < 6)
          axi_awaddr = addrs[aw_index];
        else
          axi_awvalid = 0;
      end
      if (w_taken) begin
        w_index++;
        if (w_index < 6)
          axi_wdata = datas[w_index];
        else
          axi_wvalid = 0;
      end
    end
    axi_bready = 0;
    if (responses != 6)
      fail("back-to-back writes lost a response");
    expect_read(12'h008, 32'd40, 2'b00);
    expect_read(12'h010, 32'd9, 2'b00);
    expect_read(12'h014, 32'd4, 2'b00);
    expect_read(12'h01C, 32'd3, 2'b00);
    $display("back-to-back: 6 writes, %0d ctl cycles", guard);
  endtask

  initial begin
    logic [31:0] data;
    logic [1:0] resp;
    #1;
    #50000;
    core_rst_n = 1;
    ctl_rst_n = 1;
    ctl_cycles(2);

    // RESET VALUES AND ACCESS RULES
    check_defaults();
    expect_write(12'h004, 32'h5, 4'hF, 2'b00);
    expect_read(12'h004, 32'h5, 2'b00);
    if (cfg_prefetch_en !== 1 || cfg_bop_en !== 0 || cfg_spp_en !== 1 || cfg_tuner_en !== 0)
      fail("CTRL outputs");
    expect_write(12'h008, 32'd40, 4'hF, 2'b00);
    expect_read(12'h008, 32'd40, 2'b00);
    if (cfg_degree !== 6'd40)
      fail("cfg_degree");
    expect_write(12'h00C, 32'h0000_1234, 4'h2, 2'b00);
    expect_read(12'h00C, 32'h0000_1200, 2'b00);
    expect_write(12'h00C, 32'hFFFF_FF80, 4'h1, 2'b00);
    expect_read(12'h00C, 32'h0000_1280, 2'b00);
    expect_write(12'h018, 32'h0000_BEEF, 4'h0, 2'b00);
    expect_read(12'h018, 32'h0000_ACE1, 2'b00);
    expect_write(12'h018, 32'hFFFF_BEEF, 4'hC, 2'b00);
    expect_read(12'h018, 32'h0000_ACE1, 2'b00);
    expect_write(12'h018, 32'h0000_BEEF, 4'h3, 2'b00);
    expect_read(12'h018, 32'h0000_BEEF, 2'b00);
    if (cfg_seed !== 16'hBEEF || cfg_window !== 13'h1280)
      fail("cfg_seed or cfg_window");
    expect_write(12'h010, 32'hFF, 4'hF, 2'b00);
    expect_read(12'h010, 32'h3F, 2'b00);
    expect_write(12'h014, 32'hFF, 4'hF, 2'b00);
    expect_read(12'h014, 32'hF, 2'b00);
    expect_write(12'h000, 32'h0, 4'hF, 2'b10);
    expect_read(12'h000, 32'h5046_4302, 2'b00);
    expect_write(12'h040, 32'h7, 4'hF, 2'b10);
    expect_write(12'h020, 32'h7, 4'hF, 2'b10);
    expect_write(12'h01C, 32'hFFFF_FFE7, 4'hF, 2'b00);
    expect_write(12'hFFC, 32'h7, 4'hF, 2'b10);
    expect_read(12'h01C, 32'h7, 2'b00);
    if (cfg_pf_limit !== 5'd7)
      fail("cfg_pf_limit");
    expect_write(12'h01C, 32'h1F, 4'hE, 2'b00);
    expect_read(12'h01C, 32'h7, 2'b00);
    expect_read(12'h02C, 32'h0, 2'b10);
    expect_read(12'h078, 32'h0, 2'b10);
    expect_read(12'h07C, 32'h0, 2'b10);
    expect_read(12'hFFC, 32'h0, 2'b10);
    expect_read(12'h004, 32'h5, 2'b00);
    back_to_back();

    // STATUS
    stat_degree = 6'd29;
    stat_walk_busy = 1;
    stat_baseline = 16'h3A5C;
    stat_windows = 16'd777;
    ctl_cycles(3);
    expect_read(12'h020, 32'h0000_011D, 2'b00);
    expect_read(12'h024, 32'h0000_3A5C, 2'b00);
    expect_read(12'h028, 32'd777, 2'b00);

    // DR-10 EVENT COUNTERS
    quiet_and_clear();
    for (int start = 0; start < 2; start++) begin
      @(posedge core_ck);
      repeat (start) @(posedge core_ck);
      burst = 1;
      repeat (8) @(posedge core_ck);
      burst = 0;
      repeat (10) @(posedge core_ck);
    end
    repeat (10) @(posedge core_ck);
    if (expected[EV_DEMAND_READ] != 16)
      fail($sformatf("burst sent %0d", expected[EV_DEMAND_READ]));
    check_counters("burst");
    event_percent = 60;
    repeat (3000) @(posedge core_ck);
    event_percent = 0;
    repeat (10) @(posedge core_ck);
    check_counters("random events");
    event_percent = 100;
    repeat (500) @(posedge core_ck);
    event_percent = 0;
    repeat (10) @(posedge core_ck);
    check_counters("every event every cycle");

    // CORE RESET ALONE
    expect_write(12'h004, 32'h6, 4'hF, 2'b00);
    expect_write(12'h01C, 32'h5, 4'hF, 2'b00);
    core_rst_n = 0;
    #40000;
    if (ctl_reset !== 0)
      fail("ctl_reset during a core reset");
    core_rst_n = 1;
    expect_read(12'h004, 32'h6, 2'b00);
    expect_read(12'h01C, 32'h5, 2'b00);
    check_counters("after core reset");

    // EVENTS UP TO A CORE RESET
    // core_rst_n falls in the first and then in the second core cycle of a
    // ctl cycle, with every event in every core cycle until core_reset rises.
    for (int phase = 0; phase < 2; phase++) begin
      event_percent = 100;
      repeat (40) @(negedge core_ck);
      while (ctl_clk_o !== (phase == 0))
        @(negedge core_ck);
      core_rst_n = 0;
      #40000;
      event_percent = 0;
      core_rst_n = 1;
      ctl_cycles(20);
      check_counters(phase == 0 ? "core reset just after a ctl edge" : "core reset one core cycle after a ctl edge");
    end

    // CTL RESET ALONE IN MID TRAFFIC
    event_percent = 50;
    repeat (100) @(posedge core_ck);
    ctl_rst_n = 0;
    #40000;
    event_percent = 0;
    fork
      begin
        @(posedge ctl_clk_o);
        ctl_rst_n = 1;
      end
      begin
        expect_read(12'h004, 32'hF, 2'b00);
      end
    join
    quiet_and_clear();
    check_defaults();
    event_percent = 40;
    repeat (1000) @(posedge core_ck);
    event_percent = 0;
    repeat (10) @(posedge core_ck);
    check_counters("after ctl reset");

    // CTL RESET THAT ENDS INSIDE A CORE RESET
    expect_write(12'h004, 32'h3, 4'hF, 2'b00);
    event_percent = 30;
    repeat (200) @(posedge core_ck);
    event_percent = 0;
    core_rst_n = 0;
    #5000;
    ctl_rst_n = 0;
    #40000;
    ctl_rst_n = 1;
    #20000;
    core_rst_n = 1;
    quiet_and_clear();
    check_defaults();

    finish_run();
  end

  initial
    watchdog(20_000_000);

endmodule
