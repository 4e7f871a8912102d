// Controller read returns, fill buffer and fill sequence, and response-FIFO writes.
module pfc_return
  import pfc_pkg::*;
#(
  parameter int DEPTH = 24
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         epoch,

  // CONTROLLER READ RETURN
  input  logic                         mc_rsp_valid,
  output logic                         mc_rsp_ready,
  input  logic [ID_W-1:0]              mc_rsp_id,
  input  logic [LINE_W-1:0]            mc_rsp_data,

  // DEMAND TABLE
  input  logic [DEPTH-1:0]             dm_valid,
  input  logic [DEPTH-1:0]             dm_sent,        // read on the controller, not returned
  input  logic [DEPTH-1:0]             dm_attached,
  input  logic [DEPTH-1:0]             dm_on_prefetch,
  input  logic [DEPTH-1:0][IDX_W-1:0]  dm_link,
  input  logic [DEPTH-1:0][HTAG_W-1:0] dm_htag,
  input  logic [DEPTH-1:0]             dm_orphan,      // answer is dropped

  // PREFETCH TABLE
  input  logic [DEPTH-1:0]             pf_sent,
  input  logic [DEPTH-1:0]             pf_voided,
  input  logic [DEPTH-1:0][ADDR_W-1:0] pf_addr,

  // TABLE UPDATES
  output logic                         move_valid,
  output logic                         move_prefetch,
  output logic                         move_fill,      // prefetch line kept in the fill buffer
  output logic [IDX_W-1:0]             move_index,
  output logic                         answer_valid,
  output logic [IDX_W-1:0]             answer_index,
  output logic                         commit_valid,
  output logic [IDX_W-1:0]             commit_index,
  output logic                         free_valid,
  output logic [IDX_W-1:0]             free_index,
  output logic                         rsp_release,
  output logic                         answer_ahead,   // answer certain next cycle unless WR holds the port

  // HIT IN WR
  input  logic                         wr_valid,
  input  logic [HTAG_W-1:0]            wr_htag,
  input  logic                         wr_epoch,
  input  logic [LINE_W-1:0]            wr_data,

  // FILL
  output logic                         fill_read_req,
  output logic                         fill_commit_req,
  output logic [ADDR_W-1:0]            fill_addr,
  input  logic                         fill_read_grant,
  input  logic                         fill_commit_grant,
  output logic                         fill_write_req,
  output logic [LINE_W-1:0]            fill_data,
  input  logic                         fill_write_grant,

  // RESPONSE FIFO
  output logic                         rsp_push,
  output logic [LINE_W-1:0]            rsp_data,
  output logic [HTAG_W-1:0]            rsp_tag,

  // EVENTS
  output logic                         ev_fill_drop,
  output logic                         ev_return_drop,
  output logic                         ev_response
);

  localparam int SLOTS = 2;

  typedef enum logic [1:0] {
    FILL_IDLE,
    FILL_READ,
    FILL_LINE,
    FILL_COMMIT
  } fill_state_t;

  // table views padded to the id space
  logic [TRACK_MAX-1:0] dm_sent_wide;
  logic [TRACK_MAX-1:0] pf_sent_wide;
  logic [TRACK_MAX-1:0] pf_voided_wide;

  logic              pin_valid;
  logic [ID_W-1:0]   pin_id;
  logic [LINE_W-1:0] pin_data;
  logic              pin_demand;
  logic [IDX_W-1:0]  pin_index;
  logic              pin_known;
  logic              pin_voided;
  logic              pin_drop;
  logic              pin_to_slot;
  logic              pin_to_ret;
  logic              pin_taken;
  logic              transfer;

  logic              ret_valid;
  logic              ret_prefetch;
  logic [IDX_W-1:0]  ret_index;
  logic [LINE_W-1:0] ret_data;
  logic              ret_done;
  logic [DEPTH-1:0]  ret_attached;
  logic              ret_last;
  logic [DEPTH-1:0]  ret_vector;

  logic [SLOTS-1:0]             slot_valid;
  logic [SLOTS-1:0]             slot_filled;
  logic [SLOTS-1:0][IDX_W-1:0]  slot_index;
  logic [SLOTS-1:0][LINE_W-1:0] slot_data;
  logic [SLOTS-1:0][DEPTH-1:0]  slot_attached;
  logic [SLOTS-1:0]             slot_has;
  logic [SLOTS-1:0]             slot_last;
  logic [SLOTS-1:0]             slot_answer;
  logic [SLOTS-1:0]             slot_done;
  logic [SLOTS-1:0]             slot_release;
  logic                         slot_free_any;
  logic                         slot_new;

  logic              ret_has;
  logic              use_ret;
  logic              use_slot0;
  logic [DEPTH-1:0]  answer_vector;
  logic [DEPTH-1:0]  answer_onehot;
  logic              answer_drop;
  logic              ret_drop;
  logic [SLOTS-1:0]  slot_drop;
  logic [LINE_W-1:0] answer_data;
  logic [HTAG_W-1:0] answer_htag;
  logic              port_free;

  fill_state_t       fill_state;
  logic              fill_slot;
  logic [IDX_W-1:0]  fill_entry;
  logic              fill_voided;
  logic              fill_finish;
  logic [SLOTS-1:0]  slot_pending;

  assign dm_sent_wide = TRACK_MAX'(dm_sent);
  assign pf_sent_wide = TRACK_MAX'(pf_sent);
  assign pf_voided_wide = TRACK_MAX'(pf_voided);

  // PIN REGISTER
  assign transfer = mc_rsp_valid && mc_rsp_ready;
  assign pin_demand = !pin_id[ID_W-1];
  assign pin_index = pin_id[IDX_W-1:0];
  assign pin_known = pin_demand ? dm_sent_wide[pin_index] : pf_sent_wide[pin_index];
  assign pin_voided = pf_voided_wide[pin_index];

  always_ff @(posedge clk) begin
    if (reset) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= transfer || (pin_valid && !pin_taken);
    end
  end

  always_ff @(posedge clk) begin
    if (!pin_valid || pin_taken) begin
      pin_id <= mc_rsp_id;
      pin_data <= mc_rsp_data;
    end
  end

  // RETURN ROUTING
  // A voided prefetch return skips the fill buffer, because only its
  // attached reads still need the line.
  assign slot_free_any = !(&slot_valid);
  assign slot_new = slot_valid[0];
  assign pin_drop = pin_valid && !pin_known;
  assign pin_to_slot = pin_valid && pin_known && !pin_demand && !pin_voided && slot_free_any;
  assign pin_to_ret = pin_valid && pin_known && !pin_to_slot && (!ret_valid || ret_done);
  assign pin_taken = pin_drop || pin_to_slot || pin_to_ret;

  assign move_valid = pin_to_slot || pin_to_ret;
  assign move_prefetch = !pin_demand;
  assign move_fill = pin_to_slot;
  assign move_index = pin_index;

  // The ready flop only promises a place for the next transfer. It is high
  // when the pin register or the return register will be empty.
  always_ff @(posedge clk) begin
    if (reset) begin
      mc_rsp_ready <= 1'b0;
    end else begin
      mc_rsp_ready <= !(transfer || (pin_valid && !pin_taken)) || !((ret_valid && !ret_done) || pin_to_ret);
    end
  end

  // RETURN REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      ret_valid <= 1'b0;
    end else if (pin_to_ret) begin
      ret_valid <= 1'b1;
    end else if (ret_done) begin
      ret_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pin_to_ret) begin
      ret_prefetch <= !pin_demand;
      ret_index <= pin_index;
      ret_data <= pin_data;
    end
  end

  // FILL BUFFER
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= '0;
      slot_filled <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (pin_to_slot && slot_new == 1'(s)) begin
          slot_valid[s] <= 1'b1;
          slot_filled[s] <= 1'b0;
        end else if (slot_release[s]) begin
          slot_valid[s] <= 1'b0;
        end else if (fill_finish && fill_slot == 1'(s)) begin
          slot_filled[s] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (pin_to_slot && slot_new == 1'(s)) begin
        slot_index[s] <= pin_index;
        slot_data[s] <= pin_data;
      end
    end
  end

  // ATTACHED ENTRIES
  for (genvar e = 0; e < DEPTH; e++) begin : g_attached
    assign ret_attached[e] = dm_valid[e] && dm_attached[e] && dm_on_prefetch[e] == ret_prefetch && dm_link[e] == ret_index;
    assign slot_attached[0][e] = dm_valid[e] && dm_attached[e] && dm_on_prefetch[e] && dm_link[e] == slot_index[0];
    assign slot_attached[1][e] = dm_valid[e] && dm_attached[e] && dm_on_prefetch[e] && dm_link[e] == slot_index[1];
  end

  // A demand return answers its own entry last, so that no attached entry
  // still names the index once it is released and reused.
  always_comb begin
    ret_vector = ret_attached;
    if (!(|ret_attached) && !ret_prefetch) begin
      ret_vector = DEPTH'(1) << ret_index;
    end
  end

  // at most one attached entry left
  assign ret_last = lowest_set(TRACK_MAX'(ret_attached)) == TRACK_MAX'(ret_attached);
  for (genvar s = 0; s < SLOTS; s++) begin : g_last
    assign slot_last[s] = lowest_set(TRACK_MAX'(slot_attached[s])) == TRACK_MAX'(slot_attached[s]);
  end

  assign ret_has = ret_valid && (!ret_prefetch || |ret_attached);
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    assign slot_has[s] = slot_valid[s] && |slot_attached[s];
  end

  // RESPONSE PORT
  // Orphaned entries of a source are answered (dropped) before its live ones,
  // so whether a cycle pushes does not wait for the pick of one entry.
  assign ret_drop = |(ret_vector & dm_orphan);
  assign slot_drop[0] = |(slot_attached[0] & dm_orphan);
  assign slot_drop[1] = |(slot_attached[1] & dm_orphan);

  assign port_free = !wr_valid;
  assign use_ret = ret_has;
  assign use_slot0 = !ret_has && slot_has[0];

  always_comb begin
    if (use_ret) begin
      answer_vector = ret_drop ? ret_vector & dm_orphan : ret_vector;
      answer_drop = ret_drop;
      answer_data = ret_data;
    end else if (use_slot0) begin
      answer_vector = slot_drop[0] ? slot_attached[0] & dm_orphan : slot_attached[0];
      answer_drop = slot_drop[0];
      answer_data = slot_data[0];
    end else begin
      answer_vector = slot_drop[1] ? slot_attached[1] & dm_orphan : slot_attached[1];
      answer_drop = slot_drop[1];
      answer_data = slot_data[1];
    end
  end

  assign answer_onehot = DEPTH'(lowest_set(TRACK_MAX'(answer_vector)));
  assign answer_valid = port_free && (ret_has || slot_has[0] || slot_has[1]);
  assign slot_answer[0] = answer_valid && use_slot0;
  assign slot_answer[1] = answer_valid && !use_ret && !use_slot0;

  always_comb begin
    answer_index = '0;
    answer_htag = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (answer_onehot[e]) begin
        answer_index = answer_index | IDX_W'(e);
        answer_htag = answer_htag | dm_htag[e];
      end
    end
  end

  // A source ends in the cycle of its last answer, which clears the entry
  // that would otherwise keep it attached for one more cycle.
  assign ret_done = ret_valid && (ret_prefetch ? ret_last && (answer_valid || !(|ret_attached)) : !(|ret_attached) && answer_valid);
  for (genvar s = 0; s < SLOTS; s++) begin : g_done
    assign slot_done[s] = slot_valid[s] && slot_filled[s] && slot_last[s] && (slot_answer[s] || !(|slot_attached[s]));
  end

  // A demand return in the pin register gives an answer in the next cycle,
  // either its own or one for the return it waits behind.
  assign answer_ahead = pin_valid && pin_demand && pin_known;

  assign rsp_push = wr_valid ? wr_epoch == epoch : answer_valid && !answer_drop;
  assign rsp_data = wr_valid ? wr_data : answer_data;
  assign rsp_tag = wr_valid ? wr_htag : answer_htag;
  assign rsp_release = wr_valid || answer_valid;

  // PREFETCH ENTRY RELEASE
  // One prefetch entry is freed per cycle. A drained fill-buffer line waits
  // while the return register frees its own entry.
  always_comb begin
    slot_release = '0;
    free_valid = 1'b0;
    free_index = ret_index;
    if (ret_prefetch && ret_done) begin
      free_valid = 1'b1;
    end else begin
      for (int s = SLOTS - 1; s >= 0; s--) begin
        if (slot_done[s]) begin
          slot_release = SLOTS'(1) << s;
          free_valid = 1'b1;
          free_index = slot_index[s];
        end
      end
    end
  end

  // FILL SEQUENCE
  for (genvar s = 0; s < SLOTS; s++) begin : g_pending
    assign slot_pending[s] = slot_valid[s] && !slot_filled[s] && !(fill_state != FILL_IDLE && fill_slot == 1'(s));
  end

  assign fill_voided = pf_voided_wide[fill_entry];
  assign fill_read_req = fill_state == FILL_READ && !fill_voided;
  assign fill_write_req = fill_state == FILL_LINE && !fill_voided;
  assign fill_commit_req = fill_state == FILL_COMMIT && !fill_voided;
  assign fill_data = slot_data[fill_slot];
  assign fill_finish = (fill_state != FILL_IDLE && fill_voided) || (fill_commit_req && fill_commit_grant);
  assign commit_valid = fill_finish;
  assign commit_index = fill_entry;

  // A fill waiting in the other line starts its tag read in the cycle after a
  // commit. Otherwise a commit held back by a read of its own line would leave
  // the next fill too late for the next read of the stream, and so on.
  always_ff @(posedge clk) begin
    if (reset) begin
      fill_state <= FILL_IDLE;
    end else if (fill_finish && |slot_pending) begin
      fill_state <= FILL_READ;
    end else if (fill_finish) begin
      fill_state <= FILL_IDLE;
    end else begin
      case (fill_state)
        FILL_IDLE: begin
          if (|slot_pending) begin
            fill_state <= FILL_READ;
          end
        end
        FILL_READ: begin
          if (fill_read_grant) begin
            fill_state <= FILL_LINE;
          end
        end
        FILL_LINE: begin
          if (fill_write_grant) begin
            fill_state <= FILL_COMMIT;
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (fill_state == FILL_IDLE || fill_finish) begin
      fill_slot <= !slot_pending[0];
      fill_entry <= slot_pending[0] ? slot_index[0] : slot_index[1];
      fill_addr <= pf_addr[slot_pending[0] ? slot_index[0] : slot_index[1]];
    end
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (reset) begin
      ev_fill_drop <= 1'b0;
      ev_return_drop <= 1'b0;
      ev_response <= 1'b0;
    end else begin
      ev_fill_drop <= pin_to_ret && !pin_demand && !pin_voided;
      ev_return_drop <= pin_drop;
      ev_response <= rsp_push;
    end
  end

endmodule
