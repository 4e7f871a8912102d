// Best-offset prefetcher with its recent-request table and offset scores in flops.
module pfc_bop
  import pfc_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              cfg_bop_en,

  // TRAINING
  input  logic              train_valid,
  input  logic [ADDR_W-1:0] train_addr,

  // PROPOSAL
  output logic              bop_valid,
  output logic [ADDR_W-1:0] bop_addr,
  output logic [6:0]        bop_offset,   // signed lines
  output logic [4:0]        bop_score
);

  localparam int OFFSET_N = 52;
  localparam int RR_N = 64;
  localparam int KEY_W = 18;
  localparam int RR_TAG_W = 12;
  localparam logic [4:0] SCORE_MAX = 5'd31;
  localparam logic [6:0] ROUND_MAX = 7'd100;
  localparam logic [4:0] BAD_SCORE = 5'd1;

  // Offsets with no prime factor above 5, below 64 so that a prefetch can stay in its page,
  // interleaved as +d, -d.
  function automatic logic [6:0] offset_of(input logic [5:0] index);
    logic [5:0] magnitude;
    case (index[5:1])
      5'd0: magnitude = 6'd1;
      5'd1: magnitude = 6'd2;
      5'd2: magnitude = 6'd3;
      5'd3: magnitude = 6'd4;
      5'd4: magnitude = 6'd5;
      5'd5: magnitude = 6'd6;
      5'd6: magnitude = 6'd8;
      5'd7: magnitude = 6'd9;
      5'd8: magnitude = 6'd10;
      5'd9: magnitude = 6'd12;
      5'd10: magnitude = 6'd15;
      5'd11: magnitude = 6'd16;
      5'd12: magnitude = 6'd18;
      5'd13: magnitude = 6'd20;
      5'd14: magnitude = 6'd24;
      5'd15: magnitude = 6'd25;
      5'd16: magnitude = 6'd27;
      5'd17: magnitude = 6'd30;
      5'd18: magnitude = 6'd32;
      5'd19: magnitude = 6'd36;
      5'd20: magnitude = 6'd40;
      5'd21: magnitude = 6'd45;
      5'd22: magnitude = 6'd48;
      5'd23: magnitude = 6'd50;
      5'd24: magnitude = 6'd54;
      default: magnitude = 6'd60;
    endcase
    return index[0] ? -{1'b0, magnitude} : {1'b0, magnitude};
  endfunction

  // The index folds the low page bits into the line offset, and the tag keeps enough
  // bits that index and tag together give the whole 18-bit key back.
  function automatic logic [5:0] rr_index(input logic [11:0] key);
    return key[5:0] ^ key[11:6];
  endfunction

  // TRIGGER STAGE
  logic              t_valid;
  logic [ADDR_W-1:0] t_addr;
  logic [5:0]        t_index;
  logic [6:0]        t_offset;
  logic [5:0]        test_index;    // next offset to test

  // LOOKUP STAGE
  logic                l_valid;
  logic [5:0]          l_index;
  logic [5:0]          l_rr_index;
  logic [RR_TAG_W-1:0] l_rr_tag;
  logic [5:0]          l_insert_index;
  logic [RR_TAG_W-1:0] l_insert_tag;
  logic [KEY_W-1:0]    test_key;

  // SCORE STAGE
  logic       s_valid;
  logic       s_hit;
  logic [5:0] s_index;
  logic [4:0] s_score;
  logic       s_after_clear;  // the score was read before a phase-end clear

  // TABLES
  logic [RR_N-1:0]                rr_valid;
  logic [RR_N-1:0][RR_TAG_W-1:0] rr_tag;
  logic [OFFSET_N-1:0][4:0]       scores;

  // LEARNING PHASE
  logic [6:0] round;
  logic [5:0] best_index;
  logic [4:0] best_score;
  logic [4:0] score_next;
  logic       score_better;
  logic       last_in_round;
  logic       phase_end;
  logic [5:0] final_index;
  logic [4:0] final_score;
  logic       prefetch_on;

  // TRIGGER STAGE
  always_ff @(posedge clk) begin
    if (reset) begin
      t_valid <= 1'b0;
      test_index <= '0;
    end else begin
      t_valid <= train_valid;
      if (train_valid) begin
        test_index <= (test_index == 6'(OFFSET_N - 1)) ? 6'd0 : test_index + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (train_valid) begin
      t_addr <= train_addr;
      t_index <= test_index;
      t_offset <= offset_of(test_index);
    end
  end

  // LOOKUP STAGE
  assign test_key = t_addr[KEY_W-1:0] - {{(KEY_W - 7){t_offset[6]}}, t_offset};

  always_ff @(posedge clk) begin
    if (reset) begin
      l_valid <= 1'b0;
    end else begin
      l_valid <= t_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (t_valid) begin
      l_index <= t_index;
      l_rr_index <= rr_index(test_key[11:0]);
      l_rr_tag <= test_key[KEY_W-1:6];
      l_insert_index <= rr_index(t_addr[11:0]);
      l_insert_tag <= t_addr[KEY_W-1:6];
    end
  end

  // The lookup reads the table before this access is inserted at the same edge.
  always_ff @(posedge clk) begin
    if (reset) begin
      rr_valid <= '0;
    end else if (l_valid) begin
      rr_valid[l_insert_index] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (l_valid) begin
      rr_tag[l_insert_index] <= l_insert_tag;
    end
  end

  // SCORE STAGE
  always_ff @(posedge clk) begin
    if (reset) begin
      s_valid <= 1'b0;
      s_after_clear <= 1'b0;
    end else begin
      s_valid <= l_valid;
      s_after_clear <= phase_end;
    end
  end

  always_ff @(posedge clk) begin
    if (l_valid) begin
      s_hit <= rr_valid[l_rr_index] && rr_tag[l_rr_index] == l_rr_tag;
      s_index <= l_index;
      s_score <= scores[l_index];
    end
  end

  assign score_next = (s_after_clear ? 5'd0 : s_score) + 5'd1;
  assign score_better = s_hit && score_next > best_score;
  assign last_in_round = s_index == 6'(OFFSET_N - 1);
  assign phase_end = s_valid && ((s_hit && score_next == SCORE_MAX) || (last_in_round && round == ROUND_MAX - 7'd1));
  assign final_index = score_better ? s_index : best_index;
  assign final_score = score_better ? score_next : best_score;

  always_ff @(posedge clk) begin
    if (reset) begin
      scores <= '0;
      round <= '0;
      best_index <= '0;
      best_score <= '0;
      prefetch_on <= 1'b0;
      bop_offset <= '0;
      bop_score <= '0;
    end else if (phase_end) begin
      scores <= '0;
      round <= '0;
      best_index <= '0;
      best_score <= '0;
      prefetch_on <= final_score > BAD_SCORE;
      bop_offset <= offset_of(final_index);
      bop_score <= final_score;
    end else if (s_valid) begin
      if (s_hit) begin
        scores[s_index] <= score_next;
      end
      if (score_better) begin
        best_index <= s_index;
        best_score <= score_next;
      end
      if (last_in_round) begin
        round <= round + 7'd1;
      end
    end
  end

  // PROPOSAL
  assign bop_valid = t_valid && cfg_bop_en && prefetch_on;
  assign bop_addr = t_addr;

endmodule
