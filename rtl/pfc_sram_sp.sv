// Single-port SRAM wrapper over the ASAP7 fakeram macros.
module pfc_sram_sp #(
  parameter int WORDS = 256,
  parameter int BITS = 256,
  localparam int ADDR_W = $clog2(WORDS)
) (
  input  logic              clk,
  input  logic              ce,
  input  logic              we,
  input  logic [ADDR_W-1:0] addr,
  input  logic [BITS-1:0]   wdata,
  output logic [BITS-1:0]   rdata
);

  // MACRO BY SIZE
  if (WORDS == 256 && BITS == 256) begin : g_256x256
    fakeram7_256x256 u_macro (
      .clk     (clk),
      .ce_in   (ce),
      .we_in   (we),
      .addr_in (addr),
      .wd_in   (wdata),
      .rd_out  (rdata)
    );
  end else if (WORDS == 64 && BITS == 256) begin : g_64x256
    fakeram7_64x256 u_macro (
      .clk     (clk),
      .ce_in   (ce),
      .we_in   (we),
      .addr_in (addr),
      .wd_in   (wdata),
      .rd_out  (rdata)
    );
  end else if (WORDS == 256 && BITS == 32) begin : g_256x32
    fakeram7_256x32 u_macro (
      .clk     (clk),
      .ce_in   (ce),
      .we_in   (we),
      .addr_in (addr),
      .wd_in   (wdata),
      .rd_out  (rdata)
    );
  end else if (WORDS == 256 && BITS == 64) begin : g_256x64
    fakeram_256x64 u_macro (
      .clk     (clk),
      .ce_in   (ce),
      .we_in   (we),
      .addr_in (addr),
      .wd_in   (wdata),
      .rd_out  (rdata)
    );
  end else if (WORDS == 128 && BITS == 64) begin : g_128x64
    fakeram7_128x64 u_macro (
      .clk     (clk),
      .ce_in   (ce),
      .we_in   (we),
      .addr_in (addr),
      .wd_in   (wdata),
      .rd_out  (rdata)
    );
  end else begin : g_no_macro
    $error("pfc_sram_sp: no macro of %0d words by %0d bits", WORDS, BITS);
  end

endmodule
