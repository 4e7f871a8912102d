// One SPP lookahead chain with its step pipeline and two proposal places.
module pfc_spp_chain
  import pfc_pkg::*;
#(
  parameter int SIG_W = 12
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              clear,
  input  logic [3:0]        degree_limit,

  // TRAINING
  input  logic              train_check,    // a read that may confirm the path in its flop cycle
  input  logic [ADDR_W-1:0] train_addr,
  input  logic              restart,        // a stage C training with a signature-table hit for this chain
  input  logic              c_confirmed,
  input  logic [PAGE_W-1:0] c_page,
  input  logic [5:0]        c_offset,
  input  logic [SIG_W-1:0]  c_signature,
  output logic              confirm,

  // PATTERN TABLE
  output logic              step_request,
  input  logic              step_grant,
  output logic [SIG_W-1:0]  step_signature,
  input  logic [3:0]        best_count,
  input  logic [6:0]        best_delta,
  input  logic [3:0]        row_total,

  // PROPOSAL
  output logic              prop_valid,
  input  logic              prop_ready,
  output logic [ADDR_W-1:0] prop_addr,
  output logic [8:0]        prop_conf,

  // STATE
  output logic              active,
  output logic [PAGE_W-1:0] page,
  output logic              pending,
  output logic [PAGE_W-1:0] pending_page
);

  localparam logic [8:0] CONF_ONE = 9'd256;
  localparam logic [8:0] CONF_MIN = 9'd64;   // prefetch threshold 0.25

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
  logic [SIG_W-1:0]  read_signature;  // signature after the step in its read cycle
  logic [8:0]        la_conf;
  logic [8:0]        conf_base;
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
  logic [7:0]        reach_next;
  logic [12:0]       conf_product;
  logic [8:0]        conf_next;
  logic [7:0]        offset_next;
  logic              la_emit;
  logic              same_page;
  logic              advance;
  logic              step_back;       // a training in stage C moves la_base
  logic              keep;
  logic              renew;
  logic              load_chain;
  logic              load_from_c;
  logic              la_superseded;   // a diverging training on the chain's page waits in the pending slot

  // SECOND PROPOSAL PLACE
  logic              skid_valid;
  logic [ADDR_W-1:0] skid_addr;
  logic [8:0]        skid_conf;

  // PATH, offsets proposed ahead of la_base
  logic [15:0][5:0]  path_offset;     // holds la_limit plus one, so nine at the largest degree
  logic [3:0]        path_head;
  logic [3:0]        path_tail;
  logic [3:0]        path_count;

  assign active = la_active;
  assign page = la_page;
  assign pending = pend_valid;
  assign pending_page = pend_page;

  // LOOKAHEAD
  // A step takes five cycles: pattern-table read, slot choice, ratio, confidence product, decision.
  // A step can be issued in the read cycle of the one before it, from the signature formed from the
  // read data, and the confidence product of a step takes the decision register of the step ahead.
  // Steps in flight plus waiting proposals are at most three, so a step that finds both proposal
  // places full is the last one in flight and waits in its decision cycle.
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
  // in its own stage C instead. Any other training given to this chain starts a new chain, from
  // the pending slot once the steps in flight are done.
  assign confirm = train_check && la_active && !pend_valid
                && train_addr[ADDR_W-1:PAGE_LINE_W] == la_page && path_count != '0
                && train_addr[PAGE_LINE_W-1:0] == path_offset[path_head];
  assign same_page = c_page == la_page;
  assign advance = !c_confirmed && path_count != '0 && c_offset == path_offset[path_head];
  assign keep = restart && la_active && !pend_valid && same_page && (c_confirmed || advance || c_offset == la_base);
  assign step_back = keep && advance;
  assign renew = restart && !keep;
  assign la_pass = conf_next >= CONF_MIN && offset_next[7:6] == 2'b00;
  assign la_wait = confirm ? 5'(la_depth) > 5'(la_limit) + 5'd1 : la_depth > la_limit;
  assign out_space = !(prop_valid && skid_valid);
  assign la_hold = la_eval && !la_superseded && la_pass && (la_wait ? !pend_valid : !out_space);
  assign la_drained = !la_read && !la_lookup && !la_scale && !la_hold;
  assign load_chain = (renew || pend_valid) && la_drained;
  assign load_from_c = renew;
  assign la_load = 3'(la_read) + 3'(la_lookup) + 3'(la_scale) + 3'(la_eval) + 3'(prop_valid) + 3'(skid_valid);
  assign la_room = la_load <= 3'd2;
  assign step_request = la_active && !pend_valid && la_depth <= la_limit && la_room
                     && (la_depth != la_limit || !(la_read || la_lookup || la_scale));
  assign la_issue = step_request && step_grant;
  assign read_signature = {la_signature[SIG_W-4:0], 3'b000} ^ {5'b00000, best_delta};
  assign step_signature = la_read ? read_signature : la_signature;

  // A lower degree takes effect down to one line below the newest step when more than one is in flight.
  assign la_flight = 3'(la_read) + 3'(la_lookup) + 3'(la_scale) + 3'(la_eval) + 3'(la_issue);
  assign limit_floor = (la_flight > 3'd1 && la_depth + 4'(la_issue) != '0) ? la_depth + 4'(la_issue) - 4'd1 : '0;
  assign limit_next = (degree_limit > limit_floor) ? degree_limit : limit_floor;

  assign reach_next = {2'b00, la_reach} + {best_delta[6], best_delta};

  // An empty slot gives a ratio of zero, so the step ends the chain in its decision.
  assign conf_base = la_eval ? conf_next : la_conf;
  assign conf_product = (la_ratio[0] ? 13'(conf_base) : 13'd0)
                      + (la_ratio[1] ? 13'({conf_base, 1'b0}) : 13'd0)
                      + (la_ratio[2] ? 13'({conf_base, 2'b00}) : 13'd0)
                      + (la_ratio[3] ? 13'({conf_base, 3'b000}) : 13'd0)
                      + (la_ratio[4] ? 13'({conf_base, 4'b0000}) : 13'd0);
  assign la_emit = la_eval && !la_superseded && !la_wait && la_pass && out_space;
  assign la_end = la_eval && !la_superseded && !la_pass;

  always_ff @(posedge clk) begin
    if (reset || clear) begin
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
        la_signature <= read_signature;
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
      la_total <= row_total;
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
      prop_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      prop_valid <= prop_valid ? !prop_ready : (skid_valid || la_emit);
      skid_valid <= (skid_valid && prop_valid) || (la_emit && (prop_valid || skid_valid));
    end
  end

  always_ff @(posedge clk) begin
    if (!prop_valid) begin
      prop_addr <= skid_valid ? skid_addr : {la_page, offset_next[5:0]};
      prop_conf <= skid_valid ? skid_conf : conf_next;
    end
    if (la_emit && (prop_valid || skid_valid)) begin
      skid_addr <= {la_page, offset_next[5:0]};
      skid_conf <= conf_next;
    end
  end

endmodule
