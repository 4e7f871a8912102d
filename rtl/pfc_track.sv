// Demand table, prefetch table and candidate queue with their single-cycle match and merge.
module pfc_track
  import pfc_pkg::*;
#(
  parameter int DEPTH = 24
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         lnk_reset_core,
  output logic                         epoch,
  input  logic [4:0]                   cfg_pf_limit,

  // RD
  input  logic                         req_valid,
  output logic                         req_pop,
  input  logic [1:0]                   req_op,
  input  logic [SPACE_W-1:0]           rsp_space,
  input  logic                         rsp_release,
  input  logic                         answer_ahead,
  input  logic                         fill_hold,

  // TAG
  input  logic                         tag_valid,
  input  logic [1:0]                   tag_op,
  input  logic [ADDR_W-1:0]            tag_addr,
  input  logic [HTAG_W-1:0]            tag_htag,
  input  logic                         tag_epoch,

  // TRK
  output logic                         trk_valid,
  output logic                         trk_write,
  output logic [SET_W-1:0]             trk_set,
  input  logic [WAY_N-1:0]             trk_hit_way,
  input  logic                         trk_hit_used,
  output logic                         trk_hit,
  output logic [WAY_W-1:0]             trk_hit_index,
  output logic [HTAG_W-1:0]            trk_htag,
  output logic                         trk_epoch,

  // CANDIDATES
  input  logic                         cand_valid,
  output logic                         cand_ready,
  input  logic [ADDR_W-1:0]            cand_addr,
  output logic                         check_req,
  output logic [ADDR_W-1:0]            check_addr,
  input  logic                         check_grant,
  input  logic                         check_done,
  input  logic                         check_buffered,

  // SCHEDULER
  output logic                         dq_push,
  output logic [IDX_W-1:0]             dq_push_index,
  output logic                         dq_push_write,
  input  logic [IDX_W-1:0]             dq_head_index,
  input  logic                         dq_head_write,
  output logic [ADDR_W-1:0]            dq_head_addr,
  output logic [HTAG_W-1:0]            dq_head_htag,
  output logic                         cq_head_ready,
  output logic [ADDR_W-1:0]            cq_head_addr,
  output logic                         pf_free_any,
  output logic [IDX_W-1:0]             pf_free_index,
  output logic                         trk_busy,
  output logic                         cap_open,
  input  logic                         send_demand,
  input  logic                         send_prefetch,

  // DEMAND TABLE
  output logic [DEPTH-1:0]             dm_valid,
  output logic [DEPTH-1:0]             dm_sent,
  output logic [DEPTH-1:0]             dm_attached,
  output logic [DEPTH-1:0]             dm_on_prefetch,
  output logic [DEPTH-1:0][IDX_W-1:0]  dm_link,
  output logic [DEPTH-1:0][HTAG_W-1:0] dm_htag,
  output logic [DEPTH-1:0]             dm_orphan,

  // PREFETCH TABLE
  output logic [DEPTH-1:0]             pf_sent,
  output logic [DEPTH-1:0]             pf_voided,
  output logic [DEPTH-1:0][ADDR_W-1:0] pf_addr,

  // RETURN PATH UPDATES
  input  logic                         move_valid,
  input  logic                         move_prefetch,
  input  logic                         move_fill,
  input  logic [IDX_W-1:0]             move_index,
  input  logic                         answer_valid,
  input  logic [IDX_W-1:0]             answer_index,
  input  logic                         commit_valid,
  input  logic [IDX_W-1:0]             commit_index,
  input  logic                         free_valid,
  input  logic [IDX_W-1:0]             free_index,

  // TRAINING AND STATISTICS
  output logic                         train_valid,
  output logic [ADDR_W-1:0]            train_addr,
  output logic                         st_demand_read,
  output logic                         st_write,
  output logic                         st_useful_hit,
  output logic                         st_useful_late,
  output logic [5:0]                   st_outstanding,
  output logic                         ev_buffer_hit,
  output logic                         ev_dm_attach,
  output logic                         ev_cand_cancel,
  output logic                         ev_pf_void
);

  localparam int COUNT_W = 6;
  localparam int SENT_W = $clog2(DEPTH + 1);

  // LINK EPOCH
  logic lnk_reset_last;
  logic link_reset_edge;

  assign link_reset_edge = lnk_reset_core && !lnk_reset_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      lnk_reset_last <= 1'b0;
      epoch <= 1'b0;
    end else begin
      lnk_reset_last <= lnk_reset_core;
      if (link_reset_edge) begin
        epoch <= !epoch;
      end
    end
  end

  // TABLE STATE
  logic [DEPTH-1:0]              dm_write;
  logic [DEPTH-1:0]              dm_queued;
  logic [DEPTH-1:0]              dm_closed;    // a later write stops attaches
  logic [DEPTH-1:0][ADDR_W-1:0]  dm_addr;
  logic [DEPTH-1:0]              pf_filling;
  logic [DEPTH-1:0]              pf_released;
  logic [CAND_N-1:0]             cq_valid;
  logic [CAND_N-1:0]             cq_checked;
  logic [CAND_N-1:0][ADDR_W-1:0] cq_addr;
  logic [CAND_W-1:0]             cq_head;
  logic [CAND_W-1:0]             cq_tail;
  logic [CAND_W:0]               cq_count;     // head to tail, holes included

  // RD ADMISSION
  // Every request in TAG or TRK may still take a demand entry, and every read
  // holds a response-FIFO place from here until it is written or dropped.
  // A request popped now allocates in TRK two cycles later, so an answer
  // that is certain in this cycle or the next has freed its entry by then.
  // Both come from flops and one table lookup, and the later one only
  // selects between two compares.
  logic [COUNT_W-1:0] dm_used;
  logic [SPACE_W-1:0] reserved;
  logic               trk_req;
  logic               answer_next;    // certain answer in the next cycle
  logic               answer_now;     // certain answer in this cycle
  logic [COUNT_W-1:0] dm_claimed;
  logic               entries_free;
  logic               place_free;
  logic               req_write;
  logic               pop_read;

  // ev_buffer_hit is the registered TRK hit, so it marks a line in DAT that
  // takes the response port in the next cycle.
  assign answer_next = answer_ahead && !ev_buffer_hit;

  always_ff @(posedge clk) begin
    if (reset) begin
      answer_now <= 1'b0;
    end else begin
      answer_now <= answer_next;
    end
  end

  assign dm_claimed = COUNT_W'(dm_used) + COUNT_W'(tag_valid) + COUNT_W'(trk_req) - COUNT_W'(answer_now);
  assign entries_free = dm_claimed < COUNT_W'(DEPTH) || (answer_next && dm_claimed == COUNT_W'(DEPTH));
  assign place_free = reserved < rsp_space;
  assign req_write = req_op == OP_WRITE || req_op == OP_WRITE_NT;
  assign req_pop = req_valid && !fill_hold && entries_free && (req_write || place_free);
  assign pop_read = req_pop && !req_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      reserved <= '0;
    end else if (pop_read && !rsp_release) begin
      reserved <= reserved + 1'b1;
    end else if (rsp_release && !pop_read) begin
      reserved <= reserved - 1'b1;
    end
  end

  // TRK STAGE
  logic              trk_insert;
  logic [1:0]        trk_op;
  logic [ADDR_W-1:0] trk_addr;
  logic              cq_room;

  assign cq_room = (cq_count + (CAND_W + 1)'(trk_insert)) < (CAND_W + 1)'(CAND_N);
  assign cand_ready = !tag_valid && cq_room;

  always_ff @(posedge clk) begin
    if (reset) begin
      trk_req <= 1'b0;
      trk_insert <= 1'b0;
    end else begin
      trk_req <= tag_valid;
      trk_insert <= cand_valid && cand_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (tag_valid) begin
      trk_op <= tag_op;
      trk_addr <= tag_addr;
      trk_htag <= tag_htag;
      trk_epoch <= tag_epoch;
    end else begin
      trk_addr <= cand_addr;
    end
  end

  assign trk_write = trk_op == OP_WRITE || trk_op == OP_WRITE_NT;
  assign trk_valid = trk_req;
  assign trk_set = trk_addr[SET_W-1:0];
  assign trk_busy = trk_req;

  // LINE COMPARE
  // One flat equality per entry against the TRK address. The qualifiers
  // below come from flops only, so they are ready before the compare ends.
  logic [DEPTH-1:0]  dm_match;
  logic [DEPTH-1:0]  pf_match;
  logic [CAND_N-1:0] cq_match;

  always_comb begin
    for (int d = 0; d < DEPTH; d++) begin
      dm_match[d] = dm_addr[d] == trk_addr;
      pf_match[d] = pf_addr[d] == trk_addr;
    end
    for (int c = 0; c < CAND_N; c++) begin
      cq_match[c] = cq_addr[c] == trk_addr;
    end
  end

  logic [DEPTH-1:0] dm_open;       // root read that a new read may join
  logic [DEPTH-1:0] pf_live;
  logic [DEPTH-1:0] pf_open;
  logic [DEPTH-1:0] pf_busy;

  assign dm_open = dm_valid & ~dm_write & ~dm_attached & ~dm_closed & (dm_queued | dm_sent);
  assign pf_live = pf_sent | pf_filling;
  assign pf_open = pf_live & ~pf_voided;
  assign pf_busy = pf_live | pf_released;

  // MATCH AND MERGE
  logic              is_read;
  logic              is_write;
  logic              buffer_hit;
  logic [DEPTH-1:0]  pf_hits;
  logic [DEPTH-1:0]  dm_hits;
  logic [CAND_N-1:0] cq_hits;
  logic              pf_any;
  logic              dm_any;
  logic              read_hit;
  logic              read_on_prefetch;
  logic              read_on_demand;
  logic              read_new;
  logic              allocate;
  logic              enqueue;
  logic [CAND_N-1:0] cancel;
  logic [DEPTH-1:0]  void_hits;
  logic [DEPTH-1:0]  close;
  logic [IDX_W-1:0]  link_index;
  logic              duplicate;
  logic              insert;

  assign is_read = trk_req && (trk_op == OP_READ || trk_op == OP_READ_NT);
  assign is_write = trk_req && trk_write;
  assign buffer_hit = |trk_hit_way;
  assign pf_hits = pf_match & pf_open;
  assign dm_hits = dm_match & dm_open;
  assign cq_hits = cq_match & cq_valid;
  assign pf_any = |pf_hits;
  assign dm_any = |dm_hits;

  assign read_hit = is_read && buffer_hit;
  assign read_on_prefetch = is_read && !buffer_hit && pf_any;
  assign read_on_demand = is_read && !buffer_hit && !pf_any && dm_any;
  assign read_new = is_read && !buffer_hit && !pf_any && !dm_any;
  assign allocate = is_write || (is_read && !buffer_hit);
  assign enqueue = is_write || read_new;
  assign cancel = enqueue ? cq_hits : '0;
  assign void_hits = is_write ? pf_match & pf_live : '0;
  assign close = is_write ? dm_hits : '0;
  assign link_index = pf_any ? index_of(TRACK_MAX'(pf_hits)) : index_of(TRACK_MAX'(dm_hits));

  // Released prefetch entries count as duplicates too, so a line never has
  // two prefetch entries while one still answers its attached reads.
  assign duplicate = |(dm_match & dm_valid) || |(pf_match & pf_busy) || |cq_hits;
  assign insert = trk_insert && !duplicate;

  // BUFFER HIT
  assign trk_hit = read_hit;
  assign trk_hit_index = {trk_hit_way[3] || trk_hit_way[2], trk_hit_way[3] || trk_hit_way[1]};

  // FREE ENTRIES
  logic [DEPTH-1:0] alloc_onehot;
  logic [IDX_W-1:0] alloc_index;
  logic [DEPTH-1:0] pf_free_onehot;

  assign alloc_onehot = DEPTH'(lowest_set(TRACK_MAX'(~dm_valid)));
  assign alloc_index = index_of(TRACK_MAX'(alloc_onehot));
  assign pf_free_onehot = DEPTH'(lowest_set(TRACK_MAX'(~pf_busy)));
  assign pf_free_any = |pf_free_onehot;
  assign pf_free_index = index_of(TRACK_MAX'(pf_free_onehot));

  assign dq_push = enqueue;
  assign dq_push_index = alloc_index;
  assign dq_push_write = trk_write;
  assign dq_head_addr = dm_addr[dq_head_index];
  assign dq_head_htag = dm_htag[dq_head_index];

  // DEMAND TABLE
  // A link reset marks every entry as orphaned, and an entry allocated for a
  // read from before the reset starts orphaned. A one-bit epoch alone would
  // alias after two link resets while a return is still out.
  logic send_write;
  logic send_read;

  assign send_write = send_demand && dq_head_write;
  assign send_read = send_demand && !dq_head_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      dm_valid <= '0;
      dm_queued <= '0;
      dm_sent <= '0;
      dm_attached <= '0;
      dm_closed <= '0;
      dm_orphan <= '0;
    end else begin
      for (int d = 0; d < DEPTH; d++) begin
        if (trk_req && alloc_onehot[d]) begin
          dm_valid[d] <= allocate;
          dm_queued[d] <= enqueue;
          dm_sent[d] <= 1'b0;
          dm_attached[d] <= read_on_prefetch || read_on_demand;
          dm_closed[d] <= 1'b0;
          dm_orphan[d] <= trk_epoch != epoch || link_reset_edge;
        end else begin
          if (answer_valid && answer_index == IDX_W'(d)) begin
            dm_valid[d] <= 1'b0;
          end
          if (send_demand && dq_head_index == IDX_W'(d)) begin
            dm_queued[d] <= 1'b0;
            dm_sent[d] <= !dm_write[d];
            if (dm_write[d]) begin
              dm_valid[d] <= 1'b0;
            end
          end
          if (move_valid && !move_prefetch && move_index == IDX_W'(d)) begin
            dm_sent[d] <= 1'b0;
          end
          if (close[d]) begin
            dm_closed[d] <= 1'b1;
          end
          if (link_reset_edge) begin
            dm_orphan[d] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < DEPTH; d++) begin
      if (trk_req && alloc_onehot[d]) begin
        dm_write[d] <= trk_write;
        dm_on_prefetch[d] <= pf_any;
        dm_link[d] <= link_index;
        dm_addr[d] <= trk_addr;
        dm_htag[d] <= trk_htag;
      end
    end
  end

  // DEMAND ENTRY AND RESERVATION COUNTS
  logic [1:0] dm_released;
  logic [5:0] outstanding;

  assign dm_released = 2'(answer_valid) + 2'(send_write);

  always_ff @(posedge clk) begin
    if (reset) begin
      dm_used <= '0;
      outstanding <= '0;
    end else begin
      dm_used <= dm_used + COUNT_W'(allocate) - COUNT_W'(dm_released);
      outstanding <= outstanding + 6'(send_read) - 6'(move_valid && !move_prefetch);
    end
  end

  assign st_outstanding = outstanding;

  // PREFETCH TABLE
  always_ff @(posedge clk) begin
    if (reset) begin
      pf_sent <= '0;
      pf_filling <= '0;
      pf_released <= '0;
      pf_voided <= '0;
    end else begin
      for (int p = 0; p < DEPTH; p++) begin
        if (send_prefetch && pf_free_onehot[p]) begin
          pf_sent[p] <= 1'b1;
          pf_voided[p] <= 1'b0;
        end
        if (void_hits[p]) begin
          pf_voided[p] <= 1'b1;
        end
        if (move_valid && move_prefetch && move_index == IDX_W'(p)) begin
          pf_sent[p] <= 1'b0;
          pf_filling[p] <= move_fill;
          pf_released[p] <= !move_fill;
        end
        if (commit_valid && commit_index == IDX_W'(p)) begin
          pf_filling[p] <= 1'b0;
          pf_released[p] <= 1'b1;
        end
        if (free_valid && free_index == IDX_W'(p)) begin
          pf_released[p] <= 1'b0;
        end
      end
    end
  end

  // A free entry takes the head candidate's address every cycle, so the late
  // mc_req_ready only reaches the state bits.
  always_ff @(posedge clk) begin
    for (int p = 0; p < DEPTH; p++) begin
      if (pf_free_onehot[p]) begin
        pf_addr[p] <= cq_head_addr;
      end
    end
  end

  // PREFETCH CAP
  // The cap is decided one cycle ahead from the count after this edge, so the
  // load condition takes a flop and no compare. send_prefetch arrives late, so
  // it only selects between two compares made without it.
  logic [SENT_W-1:0] sent_count;    // entries in state sent
  logic              sent_leave;
  logic [SENT_W-1:0] sent_kept;
  logic              open_after_load;
  logic              open_after_idle;

  // A prefetch return is routed only while its entry is sent, so a move
  // always clears one pf_sent bit.
  assign sent_leave = move_valid && move_prefetch;
  assign sent_kept = sent_count - SENT_W'(sent_leave);
  assign open_after_load = COUNT_W'(sent_kept) + 1'b1 < COUNT_W'(cfg_pf_limit);
  assign open_after_idle = COUNT_W'(sent_kept) < COUNT_W'(cfg_pf_limit);

  always_ff @(posedge clk) begin
    if (reset) begin
      sent_count <= '0;
      cap_open <= 1'b0;
    end else if (send_prefetch) begin
      sent_count <= sent_kept + 1'b1;
      cap_open <= open_after_load;
    end else begin
      sent_count <= sent_kept;
      cap_open <= open_after_idle;
    end
  end

  // CANDIDATE QUEUE
  logic             head_valid;
  logic             head_advance;
  logic             check_busy;
  logic [CAND_W-1:0] check_slot;
  logic [CAND_W-1:0] second;
  logic             head_unchecked;
  logic             second_unchecked;
  logic [1:0]       send_recent;

  assign head_valid = cq_valid[cq_head];
  assign head_advance = send_prefetch || (cq_count != '0 && !head_valid);
  assign cq_head_ready = head_valid && cq_checked[cq_head] && !(|send_recent);
  assign cq_head_addr = cq_addr[cq_head];

  // Loads stay at least three cycles apart, the pace of one fill, so a burst
  // of prefetch returns does not overrun the two fill lines.
  always_ff @(posedge clk) begin
    if (reset) begin
      send_recent <= '0;
    end else begin
      send_recent <= {send_recent[0], send_prefetch};
    end
  end

  // The candidate behind the head is checked while the head waits for the port
  // or for its own result, so a check and a load can overlap on a fast stream.
  assign second = cq_head + 1'b1;
  assign head_unchecked = head_valid && !cq_checked[cq_head] && !(check_busy && check_slot == cq_head);
  assign second_unchecked = cq_valid[second] && !cq_checked[second] && !(check_busy && check_slot == second);
  assign check_req = head_unchecked || second_unchecked;
  assign check_addr = head_unchecked ? cq_addr[cq_head] : cq_addr[second];

  always_ff @(posedge clk) begin
    if (reset) begin
      check_busy <= 1'b0;
    end else begin
      check_busy <= check_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (check_grant) begin
      check_slot <= head_unchecked ? cq_head : second;
    end
  end

  // An insert overrides a check result for the same slot, which can only be
  // a stale one for a candidate that has just left.
  logic [CAND_N-1:0] cq_valid_next;
  logic [CAND_N-1:0] cq_checked_next;

  always_comb begin
    cq_valid_next = cq_valid & ~cancel;
    cq_checked_next = cq_checked;
    if (check_done) begin
      cq_checked_next[check_slot] = 1'b1;
      if (check_buffered) begin
        cq_valid_next[check_slot] = 1'b0;
      end
    end
    if (send_prefetch) begin
      cq_valid_next[cq_head] = 1'b0;
    end
    if (insert) begin
      cq_valid_next[cq_tail] = 1'b1;
      cq_checked_next[cq_tail] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cq_valid <= '0;
      cq_checked <= '0;
      cq_head <= '0;
      cq_tail <= '0;
      cq_count <= '0;
    end else begin
      cq_valid <= cq_valid_next;
      cq_checked <= cq_checked_next;
      cq_head <= cq_head + CAND_W'(head_advance);
      cq_tail <= cq_tail + CAND_W'(insert);
      cq_count <= cq_count + (CAND_W + 1)'(insert) - (CAND_W + 1)'(head_advance);
    end
  end

  always_ff @(posedge clk) begin
    if (trk_insert) begin
      cq_addr[cq_tail] <= trk_addr;
    end
  end

  // EVENTS AND TRAINING
  always_ff @(posedge clk) begin
    if (reset) begin
      train_valid <= 1'b0;
      st_demand_read <= 1'b0;
      st_write <= 1'b0;
      st_useful_hit <= 1'b0;
      st_useful_late <= 1'b0;
      ev_buffer_hit <= 1'b0;
      ev_dm_attach <= 1'b0;
      ev_cand_cancel <= 1'b0;
      ev_pf_void <= 1'b0;
    end else begin
      train_valid <= is_read && trk_op == OP_READ;
      st_demand_read <= is_read;
      st_write <= is_write;
      st_useful_hit <= read_hit && trk_hit_used;
      st_useful_late <= read_on_prefetch;
      ev_buffer_hit <= read_hit;
      ev_dm_attach <= read_on_demand;
      ev_cand_cancel <= |cancel;
      ev_pf_void <= |(void_hits & ~pf_voided);
    end
  end

  always_ff @(posedge clk) begin
    train_addr <= trk_addr;
  end

endmodule
