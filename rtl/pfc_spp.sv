// Signature-path prefetcher with its signature and pattern tables in SRAM.
module pfc_spp
  import pfc_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              cfg_spp_en,
  input  logic [3:0]        cfg_spp_sample,
  input  logic [DEG_W-1:0]  degree,

  // TRAINING
  input  logic              train_valid,
  input  logic [ADDR_W-1:0] train_addr,

  // PROPOSAL
  output logic              spp_valid,
  input  logic              spp_ready,
  output logic [ADDR_W-1:0] spp_addr,
  output logic [8:0]        spp_conf,     // path confidence, 256 = 1.0
  output logic              spp_chain,

  output logic              walk_busy
);

  localparam int QUEUE_N = 4;
  localparam int SIG_W = 12;
  localparam int ST_TAG_W = 13;
  localparam int CHAIN_N = 2;
  localparam logic [3:0] COUNT_MAX = 4'd15;

  // HASHES
  function automatic logic [7:0] pt_index(input logic [SIG_W-1:0] signature);
    return signature[7:0] ^ {4'b0000, signature[11:8]};
  endfunction

  // INPUT
  logic              in_valid;
  logic              in_confirmed;
  logic [ADDR_W-1:0] in_addr;
  logic [PAGE_W-1:0] in_page;
  logic [3:0]        in_hash;
  logic              in_sampled;
  logic [7:0]        in_index;

  // QUEUE
  logic [QUEUE_N-1:0][PAGE_W-1:0] queue_page;
  logic [QUEUE_N-1:0][5:0]        queue_offset;
  logic [QUEUE_N-1:0]             queue_resync;
  logic [QUEUE_N-1:0]             queue_confirmed;
  logic [1:0]                     queue_head;
  logic [1:0]                     queue_tail;
  logic [2:0]                     queue_count;
  logic                           push;
  logic                           drop;
  logic                           pop;
  logic [255:0]                   resync_rows;
  logic [PAGE_W-1:0]              head_page;

  // TRAINING STAGE B, signature table read data
  logic                b_valid;
  logic [PAGE_W-1:0]   b_page;
  logic [5:0]          b_offset;
  logic                b_resync;
  logic                b_confirmed;
  logic [7:0]          b_index;
  logic [31:0]         st_rdata;
  logic                st_hit;
  logic [6:0]          delta;
  logic                learn;
  logic [SIG_W-1:0]    signature_next;

  // TRAINING STAGE C, pattern table read data
  logic              c_valid;
  logic              c_learn;
  logic              c_lookahead;
  logic              c_confirmed;
  logic [6:0]        c_delta;
  logic [7:0]        c_pt_index;
  logic [SIG_W-1:0]  c_signature;
  logic [PAGE_W-1:0] c_page;
  logic [5:0]        c_offset;
  logic [63:0]       pt_rdata;
  logic [63:0]       pt_update;

  // CHAINS
  logic                           restart;
  logic                           confirm;
  logic                           train_check;
  logic [3:0]                     degree_limit;
  logic [CHAIN_N-1:0]             chain_restart;
  logic [CHAIN_N-1:0]             chain_confirm;
  logic [CHAIN_N-1:0]             chain_request;
  logic [CHAIN_N-1:0]             chain_grant;
  logic [CHAIN_N-1:0][SIG_W-1:0]  chain_signature;
  logic [CHAIN_N-1:0]             chain_valid;
  logic [CHAIN_N-1:0]             chain_ready;
  logic [CHAIN_N-1:0][ADDR_W-1:0] chain_addr;
  logic [CHAIN_N-1:0][8:0]        chain_conf;
  logic [CHAIN_N-1:0]             chain_active;
  logic [CHAIN_N-1:0][PAGE_W-1:0] chain_page;
  logic [CHAIN_N-1:0]             chain_pending;
  logic [CHAIN_N-1:0][PAGE_W-1:0] chain_pending_page;
  logic [CHAIN_N-1:0]             chain_match;
  logic [CHAIN_N-1:0]             chain_idle;
  logic                           target;
  logic                           recent;         // chain given the latest training
  logic                           step_last;      // chain granted the latest step
  logic                           step_port;
  logic                           step_pick;
  logic                           out_last;       // chain of the latest proposal taken
  logic                           out_pick;
  logic [3:0]                     best_count;
  logic [6:0]                     best_delta;

  // WALK
  logic [7:0] walk_count;

  // SRAM PORTS
  logic        st_ce;
  logic        st_we;
  logic [7:0]  st_addr;
  logic [31:0] st_wdata;
  logic        pt_ce;
  logic        pt_we;
  logic [7:0]  pt_addr;
  logic [63:0] pt_wdata;

  // CLEAR WALK
  pfc_clear_walk u_clear_walk (
    .clk   (clk),
    .reset (reset),
    .busy  (walk_busy),
    .row   (walk_count)
  );

  // INPUT
  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
      in_confirmed <= 1'b0;
    end else begin
      in_valid <= train_valid;
      in_confirmed <= confirm;
    end
  end

  // The hashes are formed here so that the queue enables start at flops.
  always_ff @(posedge clk) begin
    if (train_valid) begin
      in_addr <= train_addr;
      in_hash <= page_sample(train_addr[ADDR_W-1:PAGE_LINE_W]);
      in_index <= page_fold(train_addr[ADDR_W-1:PAGE_LINE_W]);
    end
  end

  assign in_page = in_addr[ADDR_W-1:PAGE_LINE_W];
  assign in_sampled = in_valid && cfg_spp_en && !walk_busy && in_hash < cfg_spp_sample;

  // QUEUE
  // A training that finds the queue full is dropped and marks its signature-table row, and the
  // next sampled access on that row starts its page history again, so no delta that skips an
  // access is learned. Every row is marked while SPP is off, because it sees no accesses then.
  assign push = in_sampled && queue_count != 3'(QUEUE_N);
  assign drop = in_sampled && queue_count == 3'(QUEUE_N);
  assign pop = queue_count != '0 && !b_valid && cfg_spp_en && !walk_busy;
  assign head_page = queue_page[queue_head];

  always_ff @(posedge clk) begin
    if (reset || !cfg_spp_en) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (push) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + 3'(push) - 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      resync_rows <= '0;
    end else if (!cfg_spp_en) begin
      resync_rows <= '1;
    end else if (drop) begin
      resync_rows[in_index] <= 1'b1;
    end else if (push) begin
      resync_rows[in_index] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue_page[queue_tail] <= in_page;
      queue_offset[queue_tail] <= in_addr[PAGE_LINE_W-1:0];
      queue_resync[queue_tail] <= resync_rows[in_index];
      queue_confirmed[queue_tail] <= in_confirmed;
    end
  end

  // TRAINING STAGE B
  always_ff @(posedge clk) begin
    if (reset) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      b_page <= head_page;
      b_offset <= queue_offset[queue_head];
      b_resync <= queue_resync[queue_head];
      b_confirmed <= queue_confirmed[queue_head];
      b_index <= page_fold(head_page);
    end
  end

  assign st_hit = st_rdata[31] && st_rdata[30:18] == b_page[20:8] && !b_resync;
  assign delta = {1'b0, b_offset} - {1'b0, st_rdata[17:12]};
  assign learn = st_hit && delta != '0;

  always_comb begin
    if (learn) begin
      signature_next = {st_rdata[SIG_W-4:0], 3'b000} ^ {5'b00000, delta};
    end else if (st_hit) begin
      signature_next = st_rdata[SIG_W-1:0];
    end else begin
      signature_next = '0;
    end
  end

  // TRAINING STAGE C
  always_ff @(posedge clk) begin
    if (reset) begin
      c_valid <= 1'b0;
      c_learn <= 1'b0;
      c_lookahead <= 1'b0;
    end else begin
      c_valid <= b_valid;
      c_learn <= b_valid && learn;
      c_lookahead <= b_valid && st_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (b_valid) begin
      c_delta <= delta;
      c_pt_index <= pt_index(st_rdata[SIG_W-1:0]);
      c_signature <= signature_next;
      c_page <= b_page;
      c_offset <= b_offset;
      c_confirmed <= b_confirmed;
    end
  end

  // Counters are halved when the signature count is full, before this update is counted. The
  // victim is the least counted slot before halving, which keeps the order.
  always_comb begin
    logic [3:0][3:0] raw;
    logic [3:0][3:0] counts;
    logic [3:0]      match;
    logic [1:0]      match_slot;
    logic [1:0]      low_pair;
    logic [1:0]      high_pair;
    logic [1:0]      victim;
    logic            halve;
    halve = pt_rdata[63:60] == COUNT_MAX;
    for (int i = 0; i < 4; i++) begin
      raw[i] = pt_rdata[11 * i +: 4];
      counts[i] = halve ? (raw[i] >> 1) : raw[i];
      match[i] = raw[i] != '0 && pt_rdata[11 * i + 4 +: 7] == c_delta;
    end
    if (match[0]) begin
      match_slot = 2'd0;
    end else if (match[1]) begin
      match_slot = 2'd1;
    end else if (match[2]) begin
      match_slot = 2'd2;
    end else begin
      match_slot = 2'd3;
    end
    low_pair = (raw[1] < raw[0]) ? 2'd1 : 2'd0;
    high_pair = (raw[3] < raw[2]) ? 2'd3 : 2'd2;
    victim = (raw[high_pair] < raw[low_pair]) ? high_pair : low_pair;
    pt_update = '0;
    pt_update[63:60] = (halve ? {1'b0, pt_rdata[63:61]} : pt_rdata[63:60]) + 4'd1;
    for (int i = 0; i < 4; i++) begin
      pt_update[11 * i + 4 +: 7] = pt_rdata[11 * i + 4 +: 7];
      pt_update[11 * i +: 4] = counts[i];
      if (match != '0 && match_slot == 2'(i)) begin
        pt_update[11 * i +: 4] = counts[i] + 4'd1;
      end
      if (match == '0 && victim == 2'(i)) begin
        pt_update[11 * i + 4 +: 7] = c_delta;
        pt_update[11 * i +: 4] = 4'd1;
      end
    end
  end

  // LOOKAHEAD
  // Two chains follow two streams. A training with a signature-table hit goes to the chain on its
  // page, or else to an idle chain, or else to the chain that was given a training least recently.
  // The pattern table serves training first, and the two chains' steps take its free cycles in
  // turn.
  assign restart = c_valid && c_lookahead && cfg_spp_en && degree != '0;
  assign train_check = train_valid && cfg_spp_en && !walk_busy && !c_valid;
  assign degree_limit = 4'((7'(degree) + 7'd3) >> 2);

  always_comb begin
    for (int k = 0; k < CHAIN_N; k++) begin
      chain_match[k] = (chain_active[k] && chain_page[k] == c_page)
                    || (chain_pending[k] && chain_pending_page[k] == c_page);
      chain_idle[k] = !chain_active[k] && !chain_pending[k];
    end
    if (chain_match != '0) begin
      target = !chain_match[0];
    end else if (chain_idle != '0) begin
      target = !chain_idle[0];
    end else begin
      target = !recent;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      recent <= 1'b0;
    end else if (restart) begin
      recent <= target;
    end
  end

  assign chain_restart[0] = restart && !target;
  assign chain_restart[1] = restart && target;

  // Slot choice of the row read by a step, shared by both chains.
  always_comb begin
    logic [1:0] low_pair;
    logic [1:0] high_pair;
    logic [1:0] best;
    low_pair = (pt_rdata[11 +: 4] > pt_rdata[0 +: 4]) ? 2'd1 : 2'd0;
    high_pair = (pt_rdata[33 +: 4] > pt_rdata[22 +: 4]) ? 2'd3 : 2'd2;
    best = (pt_rdata[11 * high_pair +: 4] > pt_rdata[11 * low_pair +: 4]) ? high_pair : low_pair;
    best_count = '0;
    best_delta = '0;
    for (int i = 0; i < 4; i++) begin
      if (best == 2'(i)) begin
        best_count = pt_rdata[11 * i +: 4];
        best_delta = pt_rdata[11 * i + 4 +: 7];
      end
    end
  end

  // STEP ARBITER
  assign step_port = !walk_busy && !b_valid && !c_valid;
  assign step_pick = chain_request[1] && (!chain_request[0] || !step_last);
  assign chain_grant[0] = step_port && !step_pick;
  assign chain_grant[1] = step_port && step_pick;

  always_ff @(posedge clk) begin
    if (reset) begin
      step_last <= 1'b0;
    end else if (step_port && chain_request != '0) begin
      step_last <= step_pick;
    end
  end

  for (genvar k = 0; k < CHAIN_N; k++) begin : g_chain
    pfc_spp_chain #(
      .SIG_W(SIG_W)
    ) u_chain (
      .clk            (clk),
      .reset          (reset),
      .clear          (!cfg_spp_en || degree == '0),
      .degree_limit   (degree_limit),
      .train_check    (train_check),
      .train_addr     (train_addr),
      .restart        (chain_restart[k]),
      .c_confirmed    (c_confirmed),
      .c_page         (c_page),
      .c_offset       (c_offset),
      .c_signature    (c_signature),
      .confirm        (chain_confirm[k]),
      .step_request   (chain_request[k]),
      .step_grant     (chain_grant[k]),
      .step_signature (chain_signature[k]),
      .best_count     (best_count),
      .best_delta     (best_delta),
      .row_total      (pt_rdata[63:60]),
      .prop_valid     (chain_valid[k]),
      .prop_ready     (chain_ready[k]),
      .prop_addr      (chain_addr[k]),
      .prop_conf      (chain_conf[k]),
      .active         (chain_active[k]),
      .page           (chain_page[k]),
      .pending        (chain_pending[k]),
      .pending_page   (chain_pending_page[k])
    );
  end

  assign confirm = chain_confirm != '0;

  // PROPOSAL
  assign out_pick = chain_valid[1] && (!chain_valid[0] || !out_last);
  assign spp_valid = chain_valid != '0;
  assign spp_addr = chain_addr[out_pick];
  assign spp_conf = chain_conf[out_pick];
  assign spp_chain = out_pick;
  assign chain_ready[0] = spp_ready && !out_pick;
  assign chain_ready[1] = spp_ready && out_pick;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_last <= 1'b0;
    end else if (spp_valid && spp_ready) begin
      out_last <= out_pick;
    end
  end

  // SIGNATURE TABLE
  always_comb begin
    st_ce = 1'b0;
    st_we = 1'b0;
    st_addr = b_index;
    st_wdata = {1'b1, b_page[20:8], b_offset, signature_next};
    if (walk_busy) begin
      st_ce = 1'b1;
      st_we = 1'b1;
      st_addr = walk_count;
      st_wdata = '0;
    end else if (pop) begin
      st_ce = 1'b1;
      st_addr = page_fold(head_page);
    end else if (b_valid) begin
      st_ce = 1'b1;
      st_we = 1'b1;
    end
  end

  pfc_sram_sp #(
    .WORDS(256),
    .BITS(32)
  ) u_signature (
    .clk(clk),
    .ce(st_ce),
    .we(st_we),
    .addr(st_addr),
    .wdata(st_wdata),
    .rdata(st_rdata)
  );

  // PATTERN TABLE
  always_comb begin
    pt_ce = 1'b0;
    pt_we = 1'b0;
    pt_addr = pt_index(st_rdata[SIG_W-1:0]);
    pt_wdata = pt_update;
    if (walk_busy) begin
      pt_ce = 1'b1;
      pt_we = 1'b1;
      pt_addr = walk_count;
      pt_wdata = '0;
    end else if (b_valid) begin
      pt_ce = learn;
    end else if (c_valid) begin
      pt_ce = c_learn;
      pt_we = 1'b1;
      pt_addr = c_pt_index;
    end else if (chain_request != '0) begin
      pt_ce = 1'b1;
      pt_addr = pt_index(chain_signature[step_pick]);
    end
  end

  pfc_sram_sp #(
    .WORDS(256),
    .BITS(64)
  ) u_pattern (
    .clk(clk),
    .ce(pt_ce),
    .we(pt_we),
    .addr(pt_addr),
    .wdata(pt_wdata),
    .rdata(pt_rdata)
  );

endmodule
