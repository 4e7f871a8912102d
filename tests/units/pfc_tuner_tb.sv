// Unit testbench of the tuner against the reference-model vectors.
`timescale 1ns/1ps
module pfc_tuner_tb;

  localparam int POLICY = 2;
  localparam int WALK_CYCLES = 256;
  localparam int CHECK_AT = 60;
  localparam int SHOW_MAX = 12;

  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic        st_demand_read = 1'b0;
  logic        st_write = 1'b0;
  logic        st_useful_hit = 1'b0;
  logic        st_useful_late = 1'b0;
  logic        st_pf_sent = 1'b0;
  logic        st_mc_line = 1'b0;
  logic        st_mc_stall = 1'b0;
  logic [5:0]  st_outstanding = '0;
  logic        cfg_prefetch_en = 1'b1;
  logic        cfg_tuner_en = 1'b1;
  logic [5:0]  cfg_degree = 6'd16;
  logic [12:0] cfg_window = 13'd512;
  logic [5:0]  cfg_explore = 6'd8;
  logic [15:0] cfg_seed = 16'hACE1;
  logic [5:0]  degree;
  logic [5:0]  stat_degree;
  logic [15:0] stat_baseline;
  logic [15:0] stat_windows;
  logic        walk_busy;

  pfc_tuner dut (.*);

  always #0.588 clk = ~clk;

  // Q-TABLE WRITE MONITOR
  int          write_count;
  logic [6:0]  write_addr;
  logic [63:0] write_data;

  always @(posedge clk) begin
    if (!reset && !dut.walk_busy && dut.ram_ce && dut.ram_we) begin
      write_count <= write_count + 1;
      write_addr <= dut.ram_addr;
      write_data <= dut.ram_wdata;
    end
  end

  // EXPECTED VALUES OF ONE WINDOW
  typedef struct {
    int reads;
    int cycles;
    int writes;
    int hits;
    int late;
    int sent;
    int lines;
    int stalls;
    int integral;
    int kind;
    int state;
    int action;
    int q_low;
    int q_moderate;
    int q_aggressive;
    int updated;
    int q_new;
    int baseline;
    int degree;
    int windows;
  } window_t;

  int passed = 0;
  int failed = 0;
  int shown = 0;
  int chain_state = 0;
  int chain_action = 0;

  function automatic int signed16(input logic [15:0] value);
    return int'($signed(value));
  endfunction

  task automatic report(input string name, input int index, input string what, input int got, input int want);
    if (shown < SHOW_MAX) begin
      $display("FAIL %s window %0d: %s is %0d, expected %0d", name, index, what, got, want);
    end
    shown++;
  endtask

  task automatic check(input string name, input int index, input window_t w);
    int errors;
    int field;
    errors = 0;
    if (int'(degree) != w.degree) begin
      report(name, index, "degree", int'(degree), w.degree);
      errors++;
    end
    if (int'(stat_baseline) != w.baseline) begin
      report(name, index, "baseline", int'(stat_baseline), w.baseline);
      errors++;
    end
    if (int'(stat_windows) != w.windows) begin
      report(name, index, "windows", int'(stat_windows), w.windows);
      errors++;
    end
    if (w.kind == POLICY) begin
      if (int'(dut.state) != w.state) begin
        report(name, index, "state", int'(dut.state), w.state);
        errors++;
      end
      if (int'(dut.action) != w.action) begin
        report(name, index, "action", int'(dut.action), w.action);
        errors++;
      end
      if (signed16(dut.q_low) != w.q_low || signed16(dut.q_moderate) != w.q_moderate
          || signed16(dut.q_aggressive) != w.q_aggressive) begin
        report(name, index, "Q(state, Low)", signed16(dut.q_low), w.q_low);
        errors++;
      end
    end
    if (write_count != w.updated) begin
      report(name, index, "Q-table writes", write_count, w.updated);
      errors++;
    end else if (w.updated != 0) begin
      field = signed16(write_data[16 * chain_action +: 16]);
      if (int'(write_addr) != chain_state) begin
        report(name, index, "written row", int'(write_addr), chain_state);
        errors++;
      end
      if (field != w.q_new) begin
        report(name, index, "written Q-value", field, w.q_new);
        errors++;
      end
    end
    if (w.kind == POLICY) begin
      chain_state = w.state;
      chain_action = w.action;
    end
    write_count = 0;
    if (errors == 0) begin
      passed++;
    end else begin
      failed++;
    end
  endtask

  // STIMULUS
  task automatic drive(input window_t w, input int k);
    st_demand_read = k >= w.cycles - w.reads;
    st_write = k < w.writes;
    st_useful_hit = k < w.hits;
    st_useful_late = k < w.late;
    st_pf_sent = k < w.sent;
    st_mc_line = k < w.lines;
    st_mc_stall = k >= w.lines && k < w.lines + w.stalls;
    st_outstanding = 6'(w.integral / w.cycles + ((k < w.integral % w.cycles) ? 1 : 0));
  endtask

  task automatic idle();
    st_demand_read = 1'b0;
    st_write = 1'b0;
    st_useful_hit = 1'b0;
    st_useful_late = 1'b0;
    st_pf_sent = 1'b0;
    st_mc_line = 1'b0;
    st_mc_stall = 1'b0;
    st_outstanding = '0;
  endtask

  task automatic run_case(input string path);
    int file;
    int index;
    int count;
    int walk;
    int cfg[6];
    bit have_previous;
    string line;
    window_t w;
    window_t previous;

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL cannot open %s", path);
      failed++;
      return;
    end

    // Settings come first in every file.
    while (!$feof(file)) begin
      void'($fgets(line, file));
      if (line.len() > 3 && line.substr(0, 2) == "cfg") begin
        count = $sscanf(line, "cfg %d %d %d %d %d %d", cfg[0], cfg[1], cfg[2], cfg[3], cfg[4], cfg[5]);
        break;
      end
    end
    cfg_window = 13'(cfg[0]);
    cfg_explore = 6'(cfg[1]);
    cfg_seed = 16'(cfg[2]);
    cfg_degree = 6'(cfg[3]);
    cfg_tuner_en = cfg[4] != 0;
    cfg_prefetch_en = cfg[5] != 0;

    // RESET AND WALK
    idle();
    @(negedge clk);
    reset = 1'b1;
    repeat (4) @(negedge clk);
    reset = 1'b0;
    write_count = 0;
    chain_state = 0;
    chain_action = 0;
    walk = 0;
    while (walk_busy) begin
      walk++;
      @(negedge clk);
    end
    if (walk == WALK_CYCLES) begin
      passed++;
    end else begin
      report(path, -1, "walk cycles", walk, WALK_CYCLES);
      failed++;
    end

    // WINDOWS
    index = 0;
    have_previous = 0;
    while (!$feof(file)) begin
      void'($fgets(line, file));
      if (line.len() < 4 || line.substr(0, 2) != "win") begin
        continue;
      end
      count = $sscanf(line, "win %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d",
                      w.reads, w.cycles, w.writes, w.hits, w.late, w.sent, w.lines, w.stalls, w.integral,
                      w.kind, w.state, w.action, w.q_low, w.q_moderate, w.q_aggressive, w.updated, w.q_new,
                      w.baseline, w.degree, w.windows);
      if (count != 20) begin
        $display("FAIL %s: unreadable line %s", path, line);
        failed++;
        continue;
      end
      for (int k = 0; k < w.cycles; k++) begin
        if (have_previous && k == CHECK_AT) begin
          check(path, index - 1, previous);
        end
        drive(w, k);
        @(negedge clk);
      end
      previous = w;
      have_previous = 1;
      index++;
    end
    idle();
    repeat (CHECK_AT) @(negedge clk);
    if (have_previous) begin
      check(path, index - 1, previous);
    end
    $fclose(file);
  endtask

  // CASES
  initial begin
    string path;
    int cases;
    cases = 0;
    while ($value$plusargs($sformatf("case%0d=%%s", cases), path)) begin
      run_case(path);
      cases++;
    end
    if (cases == 0) begin
      $display("FAIL no +caseN=FILE given");
      failed++;
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
