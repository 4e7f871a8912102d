// Merges the prefetchers' proposals and issues candidates at the tuner's degree.
module pfc_cand
  import pfc_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic [DEG_W-1:0]  degree,
  input  logic              cfg_spp_en,
  input  logic [3:0]        cfg_spp_sample,
  input  logic              train_valid,

  // BEST-OFFSET
  input  logic              bop_valid,
  input  logic [ADDR_W-1:0] bop_addr,
  input  logic [6:0]        bop_offset,
  input  logic [4:0]        bop_score,

  // SIGNATURE-PATH
  input  logic              spp_valid,
  output logic              spp_ready,
  input  logic [ADDR_W-1:0] spp_addr,
  input  logic [8:0]        spp_conf,
  input  logic              spp_chain,

  // CANDIDATE PORT
  output logic              cand_valid,
  input  logic              cand_ready,
  output logic [ADDR_W-1:0] cand_addr
);

  localparam logic [3:0] TOKENS_MAX = 4'd8;

  // DEGREE BUDGET
  logic [1:0] fraction;
  logic [3:0] tokens;
  logic [6:0] grant_sum;
  logic [4:0] grant;
  logic [5:0] tokens_sum;

  // BEST-OFFSET STREAM
  logic              stream_active;
  logic [PAGE_W-1:0] stream_page;
  logic [5:0]        stream_line;
  logic [6:0]        stream_step;
  logic [8:0]        stream_conf;
  logic [7:0]        stream_next;
  logic [7:0]        trigger_next;
  logic              spp_owned;
  logic [1:0][8:0]        spp_last_conf;   // per SPP chain
  logic [1:0][PAGE_W-1:0] spp_last_page;
  logic [1:0]             spp_owner;

  // CHOICE
  logic can_load;
  logic take_spp;
  logic take_bop;
  logic load;

  // DEGREE BUDGET
  assign grant_sum = 7'(fraction) + 7'(degree);
  assign grant = train_valid ? grant_sum[6:2] : 5'd0;
  assign tokens_sum = 6'(tokens) + 6'(grant) - 6'(load);

  always_ff @(posedge clk) begin
    if (reset || degree == '0) begin
      fraction <= '0;
      tokens <= '0;
    end else begin
      if (train_valid) begin
        fraction <= grant_sum[1:0];
      end
      tokens <= (tokens_sum > 6'(TOKENS_MAX)) ? TOKENS_MAX : tokens_sum[3:0];
    end
  end

  // CHOICE
  assign can_load = (!cand_valid || cand_ready) && tokens != '0;
  assign take_spp = spp_valid && (!stream_active || spp_conf >= stream_conf);
  assign take_bop = stream_active && !take_spp;
  assign load = can_load && (take_spp || take_bop);

  // A proposal that finds no budget is dropped, because it would be stale by the next trigger.
  assign spp_ready = (can_load && take_spp) || (spp_valid && tokens == '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      spp_last_conf <= '0;
    end else if (spp_valid && spp_ready) begin
      spp_last_conf[spp_chain] <= spp_conf;
    end
  end

  always_ff @(posedge clk) begin
    if (spp_valid && spp_ready) begin
      spp_last_page[spp_chain] <= spp_addr[ADDR_W-1:PAGE_LINE_W];
    end
  end

  // BEST-OFFSET STREAM
  // A trigger on a page that SPP samples is left to SPP once one of SPP's chains has proposed a line
  // of that page, while that chain's last path confidence is at least the best offset's score.
  // Best-offset covers the first reads of a page while SPP's chain there is still getting ahead.
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      spp_owner[k] = bop_addr[ADDR_W-1:PAGE_LINE_W] == spp_last_page[k]
                  && spp_last_conf[k] >= {1'b0, bop_score, 3'b000};
    end
  end

  assign spp_owned = cfg_spp_en && page_sample(bop_addr[ADDR_W-1:PAGE_LINE_W]) < cfg_spp_sample
                  && spp_owner != '0;
  assign trigger_next = {2'b00, bop_addr[PAGE_LINE_W-1:0]} + {bop_offset[6], bop_offset};
  assign stream_next = {2'b00, stream_line} + {stream_step[6], stream_step};

  always_ff @(posedge clk) begin
    if (reset || degree == '0) begin
      stream_active <= 1'b0;
    end else if (bop_valid) begin
      stream_active <= !spp_owned && trigger_next[7:6] == 2'b00;
    end else if (load && take_bop) begin
      stream_active <= stream_next[7:6] == 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (bop_valid) begin
      stream_page <= bop_addr[ADDR_W-1:PAGE_LINE_W];
      stream_line <= trigger_next[5:0];
      stream_step <= bop_offset;
      stream_conf <= {1'b0, bop_score, 3'b000};
    end else if (load && take_bop) begin
      stream_line <= stream_next[5:0];
    end
  end

  // CANDIDATE PORT
  always_ff @(posedge clk) begin
    if (reset) begin
      cand_valid <= 1'b0;
    end else if (load) begin
      cand_valid <= 1'b1;
    end else if (cand_ready) begin
      cand_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      cand_addr <= take_spp ? spp_addr : {stream_page, stream_line};
    end
  end

endmodule
