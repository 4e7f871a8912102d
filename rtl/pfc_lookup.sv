// Buffer tag lookup with its valid, used and PLRU bits and the tag SRAM port.
module pfc_lookup
  import pfc_pkg::*;
(
  input  logic              clk,
  input  logic              reset,

  // RD
  input  logic              rd_pop,
  input  logic [1:0]        rd_op,
  input  logic [ADDR_W-1:0] rd_addr,
  input  logic [HTAG_W-1:0] rd_htag,
  input  logic              rd_epoch,

  // TAG
  output logic              tag_valid,
  output logic [1:0]        tag_op,
  output logic [ADDR_W-1:0] tag_addr,
  output logic [HTAG_W-1:0] tag_htag,
  output logic              tag_epoch,

  // TRK
  input  logic              trk_valid,
  input  logic              trk_write,
  output logic [WAY_N-1:0]  trk_hit_way,
  output logic              trk_hit_used,

  // CANDIDATE BUFFER CHECK
  input  logic              check_req,
  input  logic [ADDR_W-1:0] check_addr,
  output logic              check_grant,
  output logic              check_done,
  output logic              check_buffered,

  // FILL
  input  logic              fill_read_req,
  input  logic              fill_commit_req,
  input  logic [ADDR_W-1:0] fill_addr,
  output logic              fill_read_grant,
  output logic              fill_commit_grant,
  output logic [WAY_W-1:0]  fill_way,
  output logic              fill_hold
);

  localparam int SETS = 1 << SET_W;
  localparam int WAIT_W = 3;

  logic [SET_W-1:0] tag_set;
  logic [SET_W-1:0] trk_set;          // own copy, kept off the TRK compare
  logic [SET_W-1:0] fill_set;
  logic             fill_same_set;
  logic             tag_ce;
  logic             tag_we;
  logic [SET_W-1:0] tag_index;
  logic [ROW_W-1:0] tag_wdata;
  logic [ROW_W-1:0] tag_rdata;
  logic             probe_check;      // tag_rdata belongs to a buffer check
  logic             probe_fill;       // tag_rdata belongs to fill step 1
  logic [WAY_N-1:0] way_match;
  logic [WAY_N-1:0] trk_way_match;    // registered without valid bits
  logic [WAY_N-1:0] trk_row_valid;    // valid bits of the TRK set
  logic [WAY_N-1:0] trk_row_used;
  logic             trk_same_set;
  logic             tag_fill_same_set;
  logic [WAY_N-1:0][BTAG_W-1:0] fill_tags;
  logic [WAY_N-1:0] fill_row_valid;
  logic [2:0]       fill_row_plru;
  logic [WAY_N-1:0] victim;
  logic [WAY_W-1:0] victim_way;
  logic [WAY_N-1:0] fill_way_onehot;
  logic [WAY_N-1:0] trk_clear;
  logic [WAY_N-1:0] trk_touch;
  logic [WAY_W-1:0] trk_touch_way;
  logic [WAIT_W-1:0] wait_count;
  logic             fill_waiting;

  logic [SETS-1:0][WAY_N-1:0] valid_bits;
  logic [SETS-1:0][WAY_N-1:0] used_bits;
  logic [SETS-1:0][2:0]       plru_bits;
  logic [SETS-1:0][WAY_N-1:0] valid_next;
  logic [SETS-1:0][WAY_N-1:0] used_next;
  logic [SETS-1:0][2:0]       plru_next;
  logic [SETS-1:0]            trk_here;
  logic [SETS-1:0]            fill_here;

  // TREE PLRU
  function automatic logic [2:0] plru_touch(input logic [2:0] bits, input logic [WAY_W-1:0] way);
    logic [2:0] next;
    next = bits;
    next[0] = !way[1];
    if (way[1]) begin
      next[2] = !way[0];
    end else begin
      next[1] = !way[0];
    end
    return next;
  endfunction

  function automatic logic [WAY_W-1:0] plru_way(input logic [2:0] bits);
    if (bits[0]) begin
      return {1'b1, bits[2]};
    end
    return {1'b0, bits[1]};
  endfunction

  // VALID OR USED UPDATE
  function automatic logic [WAY_N-1:0] way_update(input logic [WAY_N-1:0] bits, input logic trk_in_set,
                                                  input logic [WAY_N-1:0] trk_drop, input logic fill_in_set,
                                                  input logic [WAY_N-1:0] fill_drop,
                                                  input logic [WAY_N-1:0] fill_add);
    logic [WAY_N-1:0] next;
    next = bits;
    if (trk_in_set) begin
      next = next & ~trk_drop;
    end
    if (fill_in_set) begin
      next = (next & ~fill_drop) | fill_add;
    end
    return next;
  endfunction

  // TAG PORT ARBITRATION
  // A commit waits while a request of its set is in TAG or TRK. The request in
  // TAG holds a way match from before the tag write, and the one in TRK could
  // attach to or void the entry in the commit cycle. A buffer check takes the
  // idle port while the commit waits, so the candidate queue keeps moving.
  assign fill_set = fill_addr[SET_W-1:0];
  assign fill_same_set = (tag_valid && tag_set == fill_set) || (trk_valid && trk_set == fill_set);
  assign fill_read_grant = fill_read_req && !rd_pop;
  assign fill_commit_grant = fill_commit_req && !rd_pop && !fill_same_set;
  assign check_grant = check_req && !rd_pop && !fill_read_req && !fill_commit_grant;

  assign tag_ce = rd_pop || fill_read_grant || fill_commit_grant || check_grant;
  assign tag_we = fill_commit_grant;

  always_comb begin
    if (rd_pop) begin
      tag_index = rd_addr[SET_W-1:0];
    end else if (fill_read_req || fill_commit_grant) begin
      tag_index = fill_set;
    end else begin
      tag_index = check_addr[SET_W-1:0];
    end
  end

  always_comb begin
    tag_wdata = '0;
    for (int w = 0; w < WAY_N; w++) begin
      if (fill_way == WAY_W'(w)) begin
        tag_wdata[64*w +: BTAG_W] = fill_addr[ADDR_W-1:SET_W];
      end else begin
        tag_wdata[64*w +: BTAG_W] = fill_tags[w];
      end
    end
  end

  pfc_sram_sp #(
    .WORDS(SETS),
    .BITS(ROW_W)
  ) u_tag (
    .clk(clk),
    .ce(tag_ce),
    .we(tag_we),
    .addr(tag_index),
    .wdata(tag_wdata),
    .rdata(tag_rdata)
  );

  // TAG STAGE
  always_ff @(posedge clk) begin
    if (reset) begin
      tag_valid <= 1'b0;
      probe_check <= 1'b0;
      probe_fill <= 1'b0;
    end else begin
      tag_valid <= rd_pop;
      probe_check <= check_grant;
      probe_fill <= fill_read_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_pop) begin
      tag_op <= rd_op;
      tag_htag <= rd_htag;
      tag_epoch <= rd_epoch;
      tag_addr <= rd_addr;
    end else if (check_grant) begin
      tag_addr <= check_addr;
    end
  end

  assign tag_set = tag_addr[SET_W-1:0];

  always_comb begin
    for (int w = 0; w < WAY_N; w++) begin
      way_match[w] = tag_rdata[64*w +: BTAG_W] == tag_addr[ADDR_W-1:SET_W];
    end
  end

  // Take the set's valid and used bits here and register them next to the way
  // match, so TRK does not select them out of 64 sets. They get the same update
  // as the set in this cycle, so in TRK they equal the set's bits.
  assign trk_same_set = trk_set == tag_set;
  assign tag_fill_same_set = fill_set == tag_set;

  always_ff @(posedge clk) begin
    trk_way_match <= way_match;
    trk_set <= tag_set;
    trk_row_valid <= way_update(valid_bits[tag_set], trk_same_set, trk_clear, tag_fill_same_set, victim, fill_way_onehot);
    trk_row_used <= way_update(used_bits[tag_set], trk_same_set, trk_touch, tag_fill_same_set, victim, fill_way_onehot);
  end

  always_ff @(posedge clk) begin
    if (probe_fill) begin
      for (int w = 0; w < WAY_N; w++) begin
        fill_tags[w] <= tag_rdata[64*w +: BTAG_W];
      end
    end
  end

  // CHECK RESULT
  assign check_done = probe_check;
  assign check_buffered = |(way_match & valid_bits[tag_set]);

  // TRK VIEW
  assign trk_hit_way = trk_way_match & trk_row_valid;
  assign trk_hit_used = |(trk_hit_way & trk_row_used);
  assign trk_clear = (trk_valid && trk_write) ? trk_hit_way : '0;
  assign trk_touch = (trk_valid && !trk_write) ? trk_hit_way : '0;
  assign trk_touch_way = {trk_touch[3] || trk_touch[2], trk_touch[3] || trk_touch[1]};

  // VICTIM CHOICE
  assign fill_row_valid = valid_bits[fill_set];
  assign fill_row_plru = plru_bits[fill_set];

  always_comb begin
    if (!fill_row_valid[0]) begin
      victim_way = 2'd0;
    end else if (!fill_row_valid[1]) begin
      victim_way = 2'd1;
    end else if (!fill_row_valid[2]) begin
      victim_way = 2'd2;
    end else if (!fill_row_valid[3]) begin
      victim_way = 2'd3;
    end else begin
      victim_way = plru_way(fill_row_plru);
    end
  end

  assign victim = fill_read_grant ? WAY_N'(1) << victim_way : '0;
  assign fill_way_onehot = fill_commit_grant ? WAY_N'(1) << fill_way : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_way <= '0;
    end else if (fill_read_grant) begin
      fill_way <= victim_way;
    end
  end

  // VALID, USED AND PLRU BITS
  always_comb begin
    for (int s = 0; s < SETS; s++) begin
      trk_here[s] = trk_set == SET_W'(s);
      fill_here[s] = fill_set == SET_W'(s);
      valid_next[s] = way_update(valid_bits[s], trk_here[s], trk_clear, fill_here[s], victim, fill_way_onehot);
      used_next[s] = way_update(used_bits[s], trk_here[s], trk_touch, fill_here[s], victim, fill_way_onehot);
      plru_next[s] = plru_bits[s];
      if (trk_here[s] && |trk_touch) begin
        plru_next[s] = plru_touch(plru_next[s], trk_touch_way);
      end
      if (fill_here[s] && fill_commit_grant) begin
        plru_next[s] = plru_touch(plru_next[s], fill_way);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_bits <= '0;
      used_bits <= '0;
      plru_bits <= '0;
    end else begin
      valid_bits <= valid_next;
      used_bits <= used_next;
      plru_bits <= plru_next;
    end
  end

  // FILL STARVATION
  // Requests of one set can keep a commit off the port for as long as they
  // last, so RD stops popping once a fill step has waited seven cycles.
  assign fill_waiting = (fill_read_req && !fill_read_grant) || (fill_commit_req && !fill_commit_grant);

  always_ff @(posedge clk) begin
    if (reset || !fill_waiting) begin
      wait_count <= '0;
    end else if (wait_count != '1) begin
      wait_count <= wait_count + 1'b1;
    end
  end

  assign fill_hold = wait_count == '1;

endmodule
