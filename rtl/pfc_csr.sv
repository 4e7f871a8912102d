// AXI4-Lite settings, status and event counters on the control clock.
module pfc_csr
  import pfc_pkg::*;
(
  // CORE SIDE
  input  logic              core_ck,
  input  logic              core_reset,
  input  logic [EV_N-1:0]   ev,
  input  logic [DEG_W-1:0]  stat_degree,
  input  logic              stat_walk_busy,
  input  logic [15:0]       stat_baseline,
  input  logic [15:0]       stat_windows,

  // CONTROL SIDE
  input  logic              ctl_ck,
  input  logic              ctl_reset,

  input  logic              axi_awvalid,
  output logic              axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */  // byte offset, every register is a whole word
  input  logic [11:0]       axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic              axi_wvalid,
  output logic              axi_wready,
  /* verilator lint_off UNUSEDSIGNAL */  // no setting reaches above bit 15
  input  logic [31:0]       axi_wdata,
  input  logic [3:0]        axi_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic              axi_bvalid,
  input  logic              axi_bready,
  output logic [1:0]        axi_bresp,
  input  logic              axi_arvalid,
  output logic              axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */  // byte offset
  input  logic [11:0]       axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic              axi_rvalid,
  input  logic              axi_rready,
  output logic [31:0]       axi_rdata,
  output logic [1:0]        axi_rresp,

  output logic              cfg_prefetch_en,
  output logic              cfg_bop_en,
  output logic              cfg_spp_en,
  output logic              cfg_tuner_en,
  output logic [DEG_W-1:0]  cfg_degree,
  output logic [12:0]       cfg_window,
  output logic [5:0]        cfg_explore,
  output logic [3:0]        cfg_spp_sample,
  output logic [15:0]       cfg_seed,
  output logic [4:0]        cfg_pf_limit
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // WORD ADDRESSES
  localparam logic [9:0] A_ID = 10'h000;
  localparam logic [9:0] A_CTRL = 10'h001;
  localparam logic [9:0] A_DEGREE = 10'h002;
  localparam logic [9:0] A_WINDOW = 10'h003;
  localparam logic [9:0] A_EXPLORE = 10'h004;
  localparam logic [9:0] A_SPP_SAMPLE = 10'h005;
  localparam logic [9:0] A_SEED = 10'h006;
  localparam logic [9:0] A_PF_LIMIT = 10'h007;
  localparam logic [9:0] A_STATUS = 10'h008;
  localparam logic [9:0] A_BASELINE = 10'h009;
  localparam logic [9:0] A_WINDOWS = 10'h00A;
  localparam logic [9:0] A_COUNTERS = 10'h010;

  localparam logic [31:0] ID_VALUE = 32'h5046_4302;

  // CORE SIDE EVENT PAIRS
  // ctl_phase equals the divider flop, so a control edge comes at each core
  // edge where it is low. The pair sums and the status copies are loaded only
  // at the other core edges, so every control edge reads a settled value, in
  // zero-delay simulation as well.
  // The pairs have no core reset. A core reset stops the divider before the
  // control edge that would take the last pair, so that pair is held through
  // the reset and taken by the first control edge after it.
  logic                      ctl_phase;
  logic [EV_N-1:0]           ev_first;
  logic [EV_N-1:0][1:0]      ev_pair;
  logic [DEG_W-1:0]          status_degree;
  logic                      status_walk_busy;
  logic [15:0]               status_baseline;
  logic [15:0]               status_windows;

  always_ff @(posedge core_ck) begin
    if (core_reset)
      ctl_phase <= 1'b0;
    else
      ctl_phase <= ~ctl_phase;

    if (!ctl_phase) begin
      ev_first <= ev;
    end else begin
      for (int index = 0; index < EV_N; index++)
        ev_pair[index] <= {1'b0, ev_first[index]} + {1'b0, ev[index]};
    end
  end

  always_ff @(posedge core_ck) begin
    if (core_reset) begin
      status_degree <= '0;
      status_walk_busy <= 1'b0;
      status_baseline <= '0;
      status_windows <= '0;
    end else if (ctl_phase) begin
      status_degree <= stat_degree;
      status_walk_busy <= stat_walk_busy;
      status_baseline <= stat_baseline;
      status_windows <= stat_windows;
    end
  end

  // EVENT COUNTERS
  logic [EV_N-1:0][31:0] counter;

  always_ff @(posedge ctl_ck) begin
    for (int index = 0; index < EV_N; index++) begin
      if (ctl_reset)
        counter[index] <= '0;
      else
        counter[index] <= counter[index] + 32'(ev_pair[index]);
    end
  end

  // WRITE CHANNELS
  // Address and data are taken in any order and held until the response
  // slot is free, so no response is ever dropped.
  logic        aw_full;
  logic [9:0]  aw_word;
  logic        w_full;
  logic [15:0] w_data;
  logic [1:0]  w_strb;
  logic        write_fire;
  logic        aw_full_next;
  logic        w_full_next;
  logic        write_error;

  assign write_fire = aw_full && w_full && (!axi_bvalid || axi_bready);
  assign aw_full_next = (aw_full && !write_fire) || (axi_awvalid && axi_awready);
  assign w_full_next = (w_full && !write_fire) || (axi_wvalid && axi_wready);

  always_comb begin
    case (aw_word)
      A_CTRL, A_DEGREE, A_WINDOW, A_EXPLORE, A_SPP_SAMPLE, A_SEED, A_PF_LIMIT:
        write_error = 1'b0;
      default:
        write_error = 1'b1;
    endcase
  end

  always_ff @(posedge ctl_ck) begin
    if (ctl_reset) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_bresp <= RESP_OKAY;
    end else begin
      aw_full <= aw_full_next;
      w_full <= w_full_next;
      axi_awready <= !aw_full_next;
      axi_wready <= !w_full_next;
      if (write_fire) begin
        axi_bvalid <= 1'b1;
        axi_bresp <= write_error ? RESP_SLVERR : RESP_OKAY;
      end else if (axi_bready) begin
        axi_bvalid <= 1'b0;
      end
    end

    if (axi_awvalid && axi_awready)
      aw_word <= axi_awaddr[11:2];

    if (axi_wvalid && axi_wready) begin
      w_data <= axi_wdata[15:0];
      w_strb <= axi_wstrb[1:0];
    end
  end

  // SETTINGS
  logic [3:0] ctrl;
  logic [4:0] pf_limit;

  always_ff @(posedge ctl_ck) begin
    if (ctl_reset) begin
      ctrl <= 4'hF;
      cfg_degree <= 6'd16;
      cfg_window <= 13'd512;
      cfg_explore <= 6'd8;
      cfg_spp_sample <= 4'd8;
      cfg_seed <= 16'hACE1;
      pf_limit <= 5'd24;
    end else if (write_fire) begin
      case (aw_word)
        A_CTRL: begin
          if (w_strb[0])
            ctrl <= w_data[3:0];
        end
        A_DEGREE: begin
          if (w_strb[0])
            cfg_degree <= w_data[5:0];
        end
        A_WINDOW: begin
          if (w_strb[0])
            cfg_window[7:0] <= w_data[7:0];
          if (w_strb[1])
            cfg_window[12:8] <= w_data[12:8];
        end
        A_EXPLORE: begin
          if (w_strb[0])
            cfg_explore <= w_data[5:0];
        end
        A_SPP_SAMPLE: begin
          if (w_strb[0])
            cfg_spp_sample <= w_data[3:0];
        end
        A_SEED: begin
          if (w_strb[0])
            cfg_seed[7:0] <= w_data[7:0];
          if (w_strb[1])
            cfg_seed[15:8] <= w_data[15:8];
        end
        A_PF_LIMIT: begin
          if (w_strb[0])
            pf_limit <= w_data[4:0];
        end
        default: ;
      endcase
    end
  end

  assign cfg_prefetch_en = ctrl[0];
  assign cfg_bop_en = ctrl[1];
  assign cfg_spp_en = ctrl[2];
  assign cfg_tuner_en = ctrl[3];
  assign cfg_pf_limit = pf_limit;

  // READ CHANNEL
  logic        ar_full;
  logic [9:0]  ar_word;
  logic        read_fire;
  logic        ar_full_next;
  logic [31:0] read_value;
  logic        read_error;

  assign read_fire = ar_full && (!axi_rvalid || axi_rready);
  assign ar_full_next = (ar_full && !read_fire) || (axi_arvalid && axi_arready);

  always_comb begin
    read_value = '0;
    read_error = 1'b0;
    case (ar_word)
      A_ID:
        read_value = ID_VALUE;
      A_CTRL:
        read_value[3:0] = ctrl;
      A_DEGREE:
        read_value[5:0] = cfg_degree;
      A_WINDOW:
        read_value[12:0] = cfg_window;
      A_EXPLORE:
        read_value[5:0] = cfg_explore;
      A_SPP_SAMPLE:
        read_value[3:0] = cfg_spp_sample;
      A_SEED:
        read_value[15:0] = cfg_seed;
      A_PF_LIMIT:
        read_value[4:0] = pf_limit;
      A_STATUS: begin
        read_value[5:0] = status_degree;
        read_value[8] = status_walk_busy;
      end
      A_BASELINE:
        read_value[15:0] = status_baseline;
      A_WINDOWS:
        read_value[15:0] = status_windows;
      default: begin
        if (ar_word >= A_COUNTERS && ar_word < A_COUNTERS + 10'(EV_N))
          read_value = counter[ar_word[3:0]];
        else
          read_error = 1'b1;
      end
    endcase
  end

  always_ff @(posedge ctl_ck) begin
    if (ctl_reset) begin
      ar_full <= 1'b0;
      axi_arready <= 1'b0;
      axi_rvalid <= 1'b0;
      axi_rresp <= RESP_OKAY;
      axi_rdata <= '0;
    end else begin
      ar_full <= ar_full_next;
      axi_arready <= !ar_full_next;
      if (read_fire) begin
        axi_rvalid <= 1'b1;
        axi_rdata <= read_value;
        axi_rresp <= read_error ? RESP_SLVERR : RESP_OKAY;
      end else if (axi_rready) begin
        axi_rvalid <= 1'b0;
      end
    end

    if (axi_arvalid && axi_arready)
      ar_word <= axi_araddr[11:2];
  end

endmodule
