// Line SRAM pair of the prefetch buffer, read by hits and written by fills.
module pfc_buffer
  import pfc_pkg::*;
(
  input  logic              clk,
  input  logic              reset,

  // TRK
  input  logic              trk_hit,
  input  logic [WAY_W-1:0]  trk_hit_way,
  input  logic [SET_W-1:0]  trk_set,
  input  logic [HTAG_W-1:0] trk_htag,
  input  logic              trk_epoch,

  // FILL
  input  logic              fill_write_req,
  input  logic [WAY_W-1:0]  fill_way,
  input  logic [SET_W-1:0]  fill_set,
  input  logic [LINE_W-1:0] fill_data,
  output logic              fill_write_grant,

  // WR
  output logic              wr_valid,
  output logic [HTAG_W-1:0] wr_htag,
  output logic              wr_epoch,
  output logic [LINE_W-1:0] wr_data
);

  localparam int HALF_W = LINE_W / 2;
  localparam int LINE_WORDS = WAY_N << SET_W;
  localparam int LINE_AW = WAY_W + SET_W;

  logic              dat_valid;
  logic [WAY_W-1:0]  dat_way;
  logic [SET_W-1:0]  dat_set;
  logic [HTAG_W-1:0] dat_htag;
  logic              dat_epoch;
  logic              line_ce;
  logic              line_we;
  logic [LINE_AW-1:0] line_addr;

  // DAT STAGE
  always_ff @(posedge clk) begin
    if (reset) begin
      dat_valid <= 1'b0;
    end else begin
      dat_valid <= trk_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (trk_hit) begin
      dat_way <= trk_hit_way;
      dat_set <= trk_set;
      dat_htag <= trk_htag;
      dat_epoch <= trk_epoch;
    end
  end

  // LINE PORT
  assign fill_write_grant = fill_write_req && !dat_valid;
  assign line_ce = dat_valid || fill_write_req;
  assign line_we = !dat_valid;
  assign line_addr = dat_valid ? {dat_way, dat_set} : {fill_way, fill_set};

  pfc_sram_sp #(
    .WORDS(LINE_WORDS),
    .BITS(HALF_W)
  ) u_line_low (
    .clk(clk),
    .ce(line_ce),
    .we(line_we),
    .addr(line_addr),
    .wdata(fill_data[HALF_W-1:0]),
    .rdata(wr_data[HALF_W-1:0])
  );

  pfc_sram_sp #(
    .WORDS(LINE_WORDS),
    .BITS(HALF_W)
  ) u_line_high (
    .clk(clk),
    .ce(line_ce),
    .we(line_we),
    .addr(line_addr),
    .wdata(fill_data[LINE_W-1:HALF_W]),
    .rdata(wr_data[LINE_W-1:HALF_W])
  );

  // WR STAGE
  always_ff @(posedge clk) begin
    if (reset) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= dat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (dat_valid) begin
      wr_htag <= dat_htag;
      wr_epoch <= dat_epoch;
    end
  end

endmodule
