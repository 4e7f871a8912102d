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

  output logic              walk_busy
);

  localparam int QUEUE_N = 4;
  localparam int SIG_W = 12;
  localparam int ST_TAG_W = 13;
  localparam logic [8:0] CONF_ONE = 9'd256;
  localparam logic [8:0] CONF_MIN = 9'd64;   // prefetch threshold 0.25
  localparam logic [3:0] COUNT_MAX = 4'd15;

  // HASHES
  function automatic logic [7:0] pt_index(input logic [SIG_W-1:0] signature);
    return signature[7:0] ^ {4'b0000, signature[11:8]};
  endfunction

  // Step confidence c_delta / c_sig in sixteenths, written as a table over constant indices.
  function automatic logic [4:0] ratio_of(input logic [3:0] total, input logic [3:0] count);
    logic [4:0] value;
    value = 5'd0;
    for (int t = 1; t < 16; t++) begin
      for (int c = 1; c <= t; c++) begin
        if (total == 4'(t) && count == 4'(c)) begin
          value = 5'((16 * c) / t);
        end
      end
    end
    return value;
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
  logic              restart;

  // PENDING CHAIN
  logic              pend_valid;
  logic [PAGE_W-1:0] pend_page;
  logic [5:0]        pend_offset;
  logic [SIG_W-1:0]  pend_signature;
  logic [3:0]        pend_limit;

  // LOOKAHEAD
  logic              la_active;
  logic [PAGE_W-1:0] la_page;
  logic [5:0]        la_base;         // last offset of the stream that the chain follows
  logic [5:0]        la_reach;        // offset reached by the steps read so far
  logic [SIG_W-1:0]  la_signature;    // signature of the next step to issue
  logic [8:0]        la_conf;
  logic [3:0]        la_depth;        // steps issued ahead of la_base, up to one more than la_limit
  logic [3:0]        la_limit;
  logic [2:0]        la_load;
  logic              la_room;         // at most two steps in flight or proposals waiting before an issue
  logic [2:0]        la_flight;
  logic [3:0]        limit_floor;
  logic [3:0]        limit_next;
  logic              out_space;
  logic              la_issue;
  logic              la_read;
  logic              la_lookup;
  logic              la_scale;
  logic              la_eval;
  logic              la_pass;
  logic              la_wait;
  logic              la_hold;
  logic              la_end;
  logic              la_drained;
  logic [4:0]        la_ratio;
  logic [3:0]        la_count;
  logic [3:0]        la_total;
  logic [7:0]        lookup_offset;
  logic [7:0]        scale_offset;
  logic [3:0]        best_count;
  logic [6:0]        best_delta;
  logic [7:0]        reach_next;
  logic [12:0]       conf_product;
  logic [8:0]        conf_next;
  logic [7:0]        offset_next;
  logic              la_emit;
  logic              same_page;
  logic              confirm;         // a read of the chain's page reads the first offset on the path
  logic              advance;
  logic              step_back;       // a training in stage C moves la_base
  logic              keep;
  logic              renew;
  logic              load_chain;
  logic              load_from_c;
  logic              la_superseded;   // a diverging training on the chain's page waits in the pending slot
  logic [3:0]        degree_limit;

  // SECOND PROPOSAL PLACE
  logic              skid_valid;
  logic [ADDR_W-1:0] skid_addr;
  logic [8:0]        skid_conf;

  // PATH, offsets proposed ahead of la_base
  logic [15:0][5:0]  path_offset;     // holds la_limit plus one, so nine at the largest degree
  logic [3:0]        path_head;
  logic [3:0]        path_tail;
  logic [3:0]        path_count;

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
  // A step takes five cycles: pattern-table read, slot choice, ratio, confidence product, decision.
  // The next step is issued two cycles after the last, from the signature and offset formed in the
  // read cycle, and the decision of each step sees the confidence of the step before it. Steps in
  // flight plus waiting proposals are at most three, so a step that finds both proposal places
  // full is the last one in flight and waits in its decision cycle.
  //
  // The chain runs one step beyond la_limit and holds that step's proposal in its decision cycle
  // until the stream moves la_base, because a step started by the stream's read would reach TRK
  // five cycles after a best-offset candidate and come late at one read every 4 link cycles. The
  // step beyond la_limit is issued only when no earlier step is before its decision, and la_limit
  // falls no lower than the steps in flight allow, so the held step is always the last in flight.
  // A new chain waiting in the pending slot drops the held step.
  //
  // A read that reads the first offset on the path moves la_base in its training flop cycle and
  // releases the held step in the same cycle, so that its proposal reaches TRK with a best-offset
  // candidate. Its training then keeps the chain. A read beside a training in stage C is checked
  // in its own stage C instead. Any other training starts a new chain, from the pending slot once
  // the steps in flight are done.
  assign restart = c_valid && c_lookahead && cfg_spp_en && degree != '0;
  assign confirm = train_valid && cfg_spp_en && !walk_busy && !c_valid && la_active && !pend_valid
                && train_addr[ADDR_W-1:PAGE_LINE_W] == la_page && path_count != '0
                && train_addr[PAGE_LINE_W-1:0] == path_offset[path_head];
  assign same_page = c_page == la_page;
  assign advance = !c_confirmed && path_count != '0 && c_offset == path_offset[path_head];
  assign keep = restart && la_active && !pend_valid && same_page && (c_confirmed || advance || c_offset == la_base);
  assign step_back = keep && advance;
  assign renew = restart && !keep;
  assign la_pass = conf_next >= CONF_MIN && offset_next[7:6] == 2'b00;
  assign la_wait = confirm ? 5'(la_depth) > 5'(la_limit) + 5'd1 : la_depth > la_limit;
  assign out_space = !(spp_valid && skid_valid);
  assign la_hold = la_eval && !la_superseded && la_pass && (la_wait ? !pend_valid : !out_space);
  assign la_drained = !la_read && !la_lookup && !la_scale && !la_hold;
  assign load_chain = (renew || pend_valid) && la_drained;
  assign load_from_c = renew;
  assign degree_limit = 4'((7'(degree) + 7'd3) >> 2);
  assign la_load = 3'(la_lookup) + 3'(la_scale) + 3'(la_eval) + 3'(spp_valid) + 3'(skid_valid);
  assign la_room = la_load <= 3'd2;
  assign la_issue = la_active && !pend_valid && !b_valid && !c_valid && !la_read && la_depth <= la_limit && la_room
                 && (la_depth != la_limit || !(la_lookup || la_scale));

  // A lower degree takes effect down to one line below the newest step when more than one is in flight.
  assign la_flight = 3'(la_read) + 3'(la_lookup) + 3'(la_scale) + 3'(la_eval) + 3'(la_issue);
  assign limit_floor = (la_flight > 3'd1 && la_depth + 4'(la_issue) != '0) ? la_depth + 4'(la_issue) - 4'd1 : '0;
  assign limit_next = (degree_limit > limit_floor) ? degree_limit : limit_floor;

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

  assign reach_next = {2'b00, la_reach} + {best_delta[6], best_delta};

  // An empty slot gives a ratio of zero, so the step ends the chain in its decision.
  assign conf_product = (la_ratio[0] ? 13'(la_conf) : 13'd0)
                      + (la_ratio[1] ? 13'({la_conf, 1'b0}) : 13'd0)
                      + (la_ratio[2] ? 13'({la_conf, 2'b00}) : 13'd0)
                      + (la_ratio[3] ? 13'({la_conf, 3'b000}) : 13'd0)
                      + (la_ratio[4] ? 13'({la_conf, 4'b0000}) : 13'd0);
  assign la_emit = la_eval && !la_superseded && !la_wait && la_pass && out_space;
  assign la_end = la_eval && !la_superseded && !la_pass;

  always_ff @(posedge clk) begin
    if (reset || !cfg_spp_en || degree == '0) begin
      la_active <= 1'b0;
      la_read <= 1'b0;
      la_lookup <= 1'b0;
      la_scale <= 1'b0;
      la_eval <= 1'b0;
      la_superseded <= 1'b0;
      pend_valid <= 1'b0;
    end else begin
      la_read <= la_issue && !la_end;
      la_lookup <= la_read && !la_end;
      la_scale <= la_lookup && !la_end;
      la_eval <= (la_scale && !la_end) || la_hold;
      if (load_chain) begin
        la_active <= 1'b1;
      end else if (la_end) begin
        la_active <= 1'b0;
      end
      if (load_chain) begin
        la_superseded <= 1'b0;
      end else if (renew && same_page) begin
        la_superseded <= 1'b1;
      end
      if (renew && !load_chain) begin
        pend_valid <= 1'b1;
      end else if (load_chain) begin
        pend_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (renew && !load_chain) begin
      pend_page <= c_page;
      pend_offset <= c_offset;
      pend_signature <= c_signature;
      pend_limit <= degree_limit;
    end
  end

  // CHAIN
  always_ff @(posedge clk) begin
    if (load_chain) begin
      la_page <= load_from_c ? c_page : pend_page;
      la_base <= load_from_c ? c_offset : pend_offset;
      la_reach <= load_from_c ? c_offset : pend_offset;
      la_signature <= load_from_c ? c_signature : pend_signature;
      la_limit <= load_from_c ? degree_limit : pend_limit;
      la_conf <= CONF_ONE;
      la_depth <= '0;
    end else begin
      if (la_read) begin
        la_reach <= reach_next[5:0];
        la_signature <= {la_signature[SIG_W-4:0], 3'b000} ^ {5'b00000, best_delta};
      end
      if (la_emit || la_hold) begin
        la_conf <= conf_next;
      end
      if (confirm) begin
        la_base <= train_addr[PAGE_LINE_W-1:0];
      end else if (step_back) begin
        la_base <= c_offset;
      end
      if (keep) begin
        la_limit <= limit_next;
      end
      la_depth <= la_depth + 4'(la_issue) - 4'(confirm || step_back);
    end
  end

  // PATH
  always_ff @(posedge clk) begin
    if (reset || load_chain) begin
      path_head <= '0;
      path_tail <= '0;
      path_count <= '0;
    end else begin
      if (la_read) begin
        path_tail <= path_tail + 4'd1;
      end
      if (confirm || step_back) begin
        path_head <= path_head + 4'd1;
      end
      path_count <= path_count + 4'(la_read) - 4'(confirm || step_back);
    end
  end

  always_ff @(posedge clk) begin
    if (la_read) begin
      path_offset[path_tail] <= reach_next[5:0];
    end
  end

  // STEP STAGES
  always_ff @(posedge clk) begin
    if (la_read) begin
      la_count <= best_count;
      la_total <= pt_rdata[63:60];
      lookup_offset <= reach_next;
    end
    if (la_lookup) begin
      la_ratio <= ratio_of(la_total, la_count);
      scale_offset <= lookup_offset;
    end
    if (la_scale) begin
      conf_next <= 9'(conf_product >> 4);
      offset_next <= scale_offset;
    end
  end

  // PROPOSAL
  // The output register loads only when empty, so its enables come from flops and la_emit. A
  // proposal behind a full output register waits in the second place.
  always_ff @(posedge clk) begin
    if (reset) begin
      spp_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      spp_valid <= spp_valid ? !spp_ready : (skid_valid || la_emit);
      skid_valid <= (skid_valid && spp_valid) || (la_emit && (spp_valid || skid_valid));
    end
  end

  always_ff @(posedge clk) begin
    if (!spp_valid) begin
      spp_addr <= skid_valid ? skid_addr : {la_page, offset_next[5:0]};
      spp_conf <= skid_valid ? skid_conf : conf_next;
    end
    if (la_emit && (spp_valid || skid_valid)) begin
      skid_addr <= {la_page, offset_next[5:0]};
      skid_conf <= conf_next;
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
    end else if (la_issue) begin
      pt_ce = 1'b1;
      pt_addr = pt_index(la_signature);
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
