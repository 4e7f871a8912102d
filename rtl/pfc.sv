// Prefetch and request-tracking slice of the CXL memory expander.
module pfc
  import pfc_pkg::*;
#(
  parameter int TRACK_DEPTH = 24
) (
  // CLOCKS, RESETS AND TEST
  input  logic              core_clk,
  input  logic              lnk_clk,
  input  logic              tst_clk,
  input  logic              core_rst_n,
  input  logic              ctl_rst_n,
  input  logic              lnk_rst_n,
  input  logic              test_mode,
  /* verilator lint_off UNUSEDSIGNAL */  // read by the chains stitched after placement
  input  logic              scan_en,
  input  logic [7:0]        scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]        scan_out,
  output logic              ctl_clk_o,

  // CXL.MEM REQUESTS
  input  logic              lnk_req_valid,
  output logic              lnk_req_ready,
  input  logic [1:0]        lnk_req_op,
  input  logic [ADDR_W-1:0] lnk_req_addr,
  input  logic [HTAG_W-1:0] lnk_req_tag,

  // CXL.MEM RESPONSES
  output logic              lnk_rsp_valid,
  input  logic              lnk_rsp_ready,
  output logic [LINE_W-1:0] lnk_rsp_data,
  output logic [HTAG_W-1:0] lnk_rsp_tag,

  // CONTROLLER REQUESTS
  output logic              mc_req_valid,
  input  logic              mc_req_ready,
  output logic [1:0]        mc_req_op,
  output logic [ADDR_W-1:0] mc_req_addr,
  output logic [ID_W-1:0]   mc_req_id,
  output logic [HTAG_W-1:0] mc_req_tag,

  // CONTROLLER READ RETURN
  input  logic              mc_rsp_valid,
  output logic              mc_rsp_ready,
  input  logic [ID_W-1:0]   mc_rsp_id,
  input  logic [LINE_W-1:0] mc_rsp_data,

  // AXI4-LITE
  input  logic              axi_awvalid,
  output logic              axi_awready,
  input  logic [11:0]       axi_awaddr,
  input  logic              axi_wvalid,
  output logic              axi_wready,
  input  logic [31:0]       axi_wdata,
  input  logic [3:0]        axi_wstrb,
  output logic              axi_bvalid,
  input  logic              axi_bready,
  output logic [1:0]        axi_bresp,
  input  logic              axi_arvalid,
  output logic              axi_arready,
  input  logic [11:0]       axi_araddr,
  output logic              axi_rvalid,
  input  logic              axi_rready,
  output logic [31:0]       axi_rdata,
  output logic [1:0]        axi_rresp
);

  if (TRACK_DEPTH < 16 || TRACK_DEPTH > 32) begin : g_depth_check
    $error("pfc: TRACK_DEPTH %0d is outside 16 to 32", TRACK_DEPTH);
  end

  localparam int DEPTH = TRACK_DEPTH;

  // CLOCKS AND RESETS
  logic core_ck;
  logic ctl_ck;
  logic lnk_ck;
  logic core_reset;
  logic ctl_reset;
  logic lnk_reset;
  logic lnk_reset_core;
  logic core_reset_lnk;

  pfc_clk_rst u_clk_rst (
    .core_clk       (core_clk),
    .lnk_clk        (lnk_clk),
    .tst_clk        (tst_clk),
    .test_mode      (test_mode),
    .core_rst_n     (core_rst_n),
    .ctl_rst_n      (ctl_rst_n),
    .lnk_rst_n      (lnk_rst_n),
    .core_ck        (core_ck),
    .ctl_ck         (ctl_ck),
    .lnk_ck         (lnk_ck),
    .ctl_clk_o      (ctl_clk_o),
    .core_reset     (core_reset),
    .ctl_reset      (ctl_reset),
    .lnk_reset      (lnk_reset),
    .lnk_reset_core (lnk_reset_core),
    .core_reset_lnk (core_reset_lnk)
  );

  assign scan_out = '0;

  // REQUEST FIFO
  logic              req_valid;
  logic              req_pop;
  logic [1:0]        req_op;
  logic [ADDR_W-1:0] req_addr;
  logic [HTAG_W-1:0] req_tag;

  pfc_req_cdc #(
    .DEPTH(8)
  ) u_req_cdc (
    .lnk_ck         (lnk_ck),
    .lnk_reset      (lnk_reset),
    .core_reset_lnk (core_reset_lnk),
    .lnk_req_valid  (lnk_req_valid),
    .lnk_req_ready  (lnk_req_ready),
    .lnk_req_op     (lnk_req_op),
    .lnk_req_addr   (lnk_req_addr),
    .lnk_req_tag    (lnk_req_tag),
    .core_ck        (core_ck),
    .core_reset     (core_reset),
    .lnk_reset_core (lnk_reset_core),
    .req_valid      (req_valid),
    .req_pop        (req_pop),
    .req_op         (req_op),
    .req_addr       (req_addr),
    .req_tag        (req_tag)
  );

  // RESPONSE FIFO
  logic               rsp_push;
  logic [LINE_W-1:0]  rsp_data;
  logic [HTAG_W-1:0]  rsp_tag;
  logic [SPACE_W-1:0] rsp_space;

  pfc_rsp_cdc u_rsp_cdc (
    .core_ck        (core_ck),
    .core_reset     (core_reset),
    .lnk_reset_core (lnk_reset_core),
    .rsp_push       (rsp_push),
    .rsp_data       (rsp_data),
    .rsp_tag        (rsp_tag),
    .rsp_space      (rsp_space),
    /* verilator lint_off PINCONNECTEMPTY */  // reservations are returned one by one, never rebuilt
    .rsp_flush      (),
    /* verilator lint_on PINCONNECTEMPTY */
    .lnk_ck         (lnk_ck),
    .lnk_reset      (lnk_reset),
    .core_reset_lnk (core_reset_lnk),
    .lnk_rsp_valid  (lnk_rsp_valid),
    .lnk_rsp_ready  (lnk_rsp_ready),
    .lnk_rsp_data   (lnk_rsp_data),
    .lnk_rsp_tag    (lnk_rsp_tag)
  );

  // TAG LOOKUP
  logic              epoch;
  logic              tag_valid;
  logic [1:0]        tag_op;
  logic [ADDR_W-1:0] tag_addr;
  logic [HTAG_W-1:0] tag_htag;
  logic              tag_epoch;
  logic              trk_valid;
  logic              trk_write;
  logic [SET_W-1:0]  trk_set;
  logic [WAY_N-1:0]  trk_hit_way;
  logic              trk_hit_used;
  logic              check_req;
  logic [ADDR_W-1:0] check_addr;
  logic              check_grant;
  logic              check_done;
  logic              check_buffered;
  logic              fill_read_req;
  logic              fill_commit_req;
  logic [ADDR_W-1:0] fill_addr;
  logic              fill_read_grant;
  logic              fill_commit_grant;
  logic [WAY_W-1:0]  fill_way;
  logic              fill_hold;

  pfc_lookup u_lookup (
    .clk               (core_ck),
    .reset             (core_reset),
    .rd_pop            (req_pop),
    .rd_op             (req_op),
    .rd_addr           (req_addr),
    .rd_htag           (req_tag),
    .rd_epoch          (epoch),
    .tag_valid         (tag_valid),
    .tag_op            (tag_op),
    .tag_addr          (tag_addr),
    .tag_htag          (tag_htag),
    .tag_epoch         (tag_epoch),
    .trk_valid         (trk_valid),
    .trk_write         (trk_write),
    .trk_hit_way       (trk_hit_way),
    .trk_hit_used      (trk_hit_used),
    .check_req         (check_req),
    .check_addr        (check_addr),
    .check_grant       (check_grant),
    .check_done        (check_done),
    .check_buffered    (check_buffered),
    .fill_read_req     (fill_read_req),
    .fill_commit_req   (fill_commit_req),
    .fill_addr         (fill_addr),
    .fill_read_grant   (fill_read_grant),
    .fill_commit_grant (fill_commit_grant),
    .fill_way          (fill_way),
    .fill_hold         (fill_hold)
  );

  // TRACKING
  logic                         trk_hit;
  logic [WAY_W-1:0]             trk_hit_index;
  logic [HTAG_W-1:0]            trk_htag;
  logic                         trk_epoch;
  logic                         cand_valid;
  logic                         cand_ready;
  logic [ADDR_W-1:0]            cand_addr;
  logic                         dq_push;
  logic [IDX_W-1:0]             dq_push_index;
  logic                         dq_push_write;
  logic [IDX_W-1:0]             dq_head_index;
  logic                         dq_head_write;
  logic [ADDR_W-1:0]            dq_head_addr;
  logic [HTAG_W-1:0]            dq_head_htag;
  logic                         cq_head_ready;
  logic [ADDR_W-1:0]            cq_head_addr;
  logic                         pf_free_any;
  logic [IDX_W-1:0]             pf_free_index;
  logic                         trk_busy;
  logic [4:0]                   cfg_pf_limit;
  logic                         cap_open;
  logic                         send_demand;
  logic                         send_prefetch;
  logic [DEPTH-1:0]             dm_valid;
  logic [DEPTH-1:0]             dm_sent;
  logic [DEPTH-1:0]             dm_attached;
  logic [DEPTH-1:0]             dm_on_prefetch;
  logic [DEPTH-1:0][IDX_W-1:0]  dm_link;
  logic [DEPTH-1:0][HTAG_W-1:0] dm_htag;
  logic [DEPTH-1:0]             dm_orphan;
  logic [DEPTH-1:0]             pf_sent;
  logic [DEPTH-1:0]             pf_voided;
  logic [DEPTH-1:0][ADDR_W-1:0] pf_addr;
  logic                         move_valid;
  logic                         move_prefetch;
  logic                         move_fill;
  logic [IDX_W-1:0]             move_index;
  logic                         answer_valid;
  logic [IDX_W-1:0]             answer_index;
  logic                         commit_valid;
  logic [IDX_W-1:0]             commit_index;
  logic                         free_valid;
  logic [IDX_W-1:0]             free_index;
  logic                         rsp_release;
  logic                         answer_ahead;
  logic                         train_valid;
  logic [ADDR_W-1:0]            train_addr;
  logic                         st_demand_read;
  logic                         st_write;
  logic                         st_useful_hit;
  logic                         st_useful_late;
  logic                         st_pf_sent;
  logic                         st_mc_line;
  logic                         st_mc_stall;
  logic                         st_mc_read;
  logic [5:0]                   st_outstanding;
  logic                         ev_buffer_hit;
  logic                         ev_dm_attach;
  logic                         ev_cand_cancel;
  logic                         ev_pf_void;
  logic                         ev_fill_drop;
  logic                         ev_return_drop;
  logic                         ev_response;

  pfc_track #(
    .DEPTH(DEPTH)
  ) u_track (
    .clk            (core_ck),
    .reset          (core_reset),
    .lnk_reset_core (lnk_reset_core),
    .epoch          (epoch),
    .cfg_pf_limit   (cfg_pf_limit),
    .req_valid      (req_valid),
    .req_pop        (req_pop),
    .req_op         (req_op),
    .rsp_space      (rsp_space),
    .rsp_release    (rsp_release),
    .answer_ahead   (answer_ahead),
    .fill_hold      (fill_hold),
    .tag_valid      (tag_valid),
    .tag_op         (tag_op),
    .tag_addr       (tag_addr),
    .tag_htag       (tag_htag),
    .tag_epoch      (tag_epoch),
    .trk_valid      (trk_valid),
    .trk_write      (trk_write),
    .trk_set        (trk_set),
    .trk_hit_way    (trk_hit_way),
    .trk_hit_used   (trk_hit_used),
    .trk_hit        (trk_hit),
    .trk_hit_index  (trk_hit_index),
    .trk_htag       (trk_htag),
    .trk_epoch      (trk_epoch),
    .cand_valid     (cand_valid),
    .cand_ready     (cand_ready),
    .cand_addr      (cand_addr),
    .check_req      (check_req),
    .check_addr     (check_addr),
    .check_grant    (check_grant),
    .check_done     (check_done),
    .check_buffered (check_buffered),
    .dq_push        (dq_push),
    .dq_push_index  (dq_push_index),
    .dq_push_write  (dq_push_write),
    .dq_head_index  (dq_head_index),
    .dq_head_write  (dq_head_write),
    .dq_head_addr   (dq_head_addr),
    .dq_head_htag   (dq_head_htag),
    .cq_head_ready  (cq_head_ready),
    .cq_head_addr   (cq_head_addr),
    .pf_free_any    (pf_free_any),
    .pf_free_index  (pf_free_index),
    .trk_busy       (trk_busy),
    .cap_open       (cap_open),
    .send_demand    (send_demand),
    .send_prefetch  (send_prefetch),
    .dm_valid       (dm_valid),
    .dm_sent        (dm_sent),
    .dm_attached    (dm_attached),
    .dm_on_prefetch (dm_on_prefetch),
    .dm_link        (dm_link),
    .dm_htag        (dm_htag),
    .dm_orphan       (dm_orphan),
    .pf_sent        (pf_sent),
    .pf_voided      (pf_voided),
    .pf_addr        (pf_addr),
    .move_valid     (move_valid),
    .move_prefetch  (move_prefetch),
    .move_fill      (move_fill),
    .move_index     (move_index),
    .answer_valid   (answer_valid),
    .answer_index   (answer_index),
    .commit_valid   (commit_valid),
    .commit_index   (commit_index),
    .free_valid     (free_valid),
    .free_index     (free_index),
    .train_valid    (train_valid),
    .train_addr     (train_addr),
    .st_demand_read (st_demand_read),
    .st_write       (st_write),
    .st_useful_hit  (st_useful_hit),
    .st_useful_late (st_useful_late),
    .st_outstanding (st_outstanding),
    .ev_buffer_hit  (ev_buffer_hit),
    .ev_dm_attach   (ev_dm_attach),
    .ev_cand_cancel (ev_cand_cancel),
    .ev_pf_void     (ev_pf_void)
  );

  // LINE BUFFER
  logic              wr_valid;
  logic [HTAG_W-1:0] wr_htag;
  logic              wr_epoch;
  logic [LINE_W-1:0] wr_data;
  logic              fill_write_req;
  logic [LINE_W-1:0] fill_data;
  logic              fill_write_grant;

  pfc_buffer u_buffer (
    .clk              (core_ck),
    .reset            (core_reset),
    .trk_hit          (trk_hit),
    .trk_hit_way      (trk_hit_index),
    .trk_set          (trk_set),
    .trk_htag         (trk_htag),
    .trk_epoch        (trk_epoch),
    .fill_write_req   (fill_write_req),
    .fill_way         (fill_way),
    .fill_set         (fill_addr[SET_W-1:0]),
    .fill_data        (fill_data),
    .fill_write_grant (fill_write_grant),
    .wr_valid         (wr_valid),
    .wr_htag          (wr_htag),
    .wr_epoch         (wr_epoch),
    .wr_data          (wr_data)
  );

  // RETURN PATH
  pfc_return #(
    .DEPTH(DEPTH)
  ) u_return (
    .clk               (core_ck),
    .reset             (core_reset),
    .epoch             (epoch),
    .mc_rsp_valid      (mc_rsp_valid),
    .mc_rsp_ready      (mc_rsp_ready),
    .mc_rsp_id         (mc_rsp_id),
    .mc_rsp_data       (mc_rsp_data),
    .dm_valid          (dm_valid),
    .dm_sent           (dm_sent),
    .dm_attached       (dm_attached),
    .dm_on_prefetch    (dm_on_prefetch),
    .dm_link           (dm_link),
    .dm_htag           (dm_htag),
    .dm_orphan          (dm_orphan),
    .pf_sent           (pf_sent),
    .pf_voided         (pf_voided),
    .pf_addr           (pf_addr),
    .move_valid        (move_valid),
    .move_prefetch     (move_prefetch),
    .move_fill         (move_fill),
    .move_index        (move_index),
    .answer_valid      (answer_valid),
    .answer_index      (answer_index),
    .commit_valid      (commit_valid),
    .commit_index      (commit_index),
    .free_valid        (free_valid),
    .free_index        (free_index),
    .rsp_release       (rsp_release),
    .answer_ahead      (answer_ahead),
    .wr_valid          (wr_valid),
    .wr_htag           (wr_htag),
    .wr_epoch          (wr_epoch),
    .wr_data           (wr_data),
    .fill_read_req     (fill_read_req),
    .fill_commit_req   (fill_commit_req),
    .fill_addr         (fill_addr),
    .fill_read_grant   (fill_read_grant),
    .fill_commit_grant (fill_commit_grant),
    .fill_write_req    (fill_write_req),
    .fill_data         (fill_data),
    .fill_write_grant  (fill_write_grant),
    .rsp_push          (rsp_push),
    .rsp_data          (rsp_data),
    .rsp_tag           (rsp_tag),
    .ev_fill_drop      (ev_fill_drop),
    .ev_return_drop    (ev_return_drop),
    .ev_response       (ev_response)
  );

  // SCHEDULER
  pfc_sched #(
    .DEPTH(DEPTH)
  ) u_sched (
    .clk           (core_ck),
    .reset         (core_reset),
    .dq_push       (dq_push),
    .dq_push_index (dq_push_index),
    .dq_push_write (dq_push_write),
    .dq_head_index (dq_head_index),
    .dq_head_write (dq_head_write),
    .dq_head_addr  (dq_head_addr),
    .dq_head_htag  (dq_head_htag),
    .cq_head_ready (cq_head_ready),
    .cq_head_addr  (cq_head_addr),
    .pf_free_any   (pf_free_any),
    .pf_free_index (pf_free_index),
    .trk_busy      (trk_busy),
    .cap_open      (cap_open),
    .send_demand   (send_demand),
    .send_prefetch (send_prefetch),
    .mc_req_valid  (mc_req_valid),
    .mc_req_ready  (mc_req_ready),
    .mc_req_op     (mc_req_op),
    .mc_req_addr   (mc_req_addr),
    .mc_req_id     (mc_req_id),
    .mc_req_tag    (mc_req_tag),
    .st_pf_sent    (st_pf_sent),
    .st_mc_line    (st_mc_line),
    .st_mc_stall   (st_mc_stall),
    .st_mc_read    (st_mc_read)
  );

  // SETTINGS AND COUNTERS
  logic [EV_N-1:0] ev;
  logic            cfg_prefetch_en;
  logic            cfg_bop_en;
  logic            cfg_spp_en;
  logic            cfg_tuner_en;
  logic [DEG_W-1:0] cfg_degree;
  logic [12:0]     cfg_window;
  logic [5:0]      cfg_explore;
  logic [3:0]      cfg_spp_sample;
  logic [15:0]     cfg_seed;
  logic [DEG_W-1:0] stat_degree;
  logic [15:0]     stat_baseline;
  logic [15:0]     stat_windows;
  logic            tuner_walk_busy;
  logic            spp_walk_busy;

  assign ev[EV_DEMAND_READ] = st_demand_read;
  assign ev[EV_WRITE] = st_write;
  assign ev[EV_BUFFER_HIT] = ev_buffer_hit;
  assign ev[EV_PF_ATTACH] = st_useful_late;
  assign ev[EV_DM_ATTACH] = ev_dm_attach;
  assign ev[EV_PF_SENT] = st_pf_sent;
  assign ev[EV_PF_USEFUL] = st_useful_hit;
  assign ev[EV_CAND_CANCEL] = ev_cand_cancel;
  assign ev[EV_PF_VOID] = ev_pf_void;
  assign ev[EV_FILL_DROP] = ev_fill_drop;
  assign ev[EV_RETURN_DROP] = ev_return_drop;
  assign ev[EV_MC_STALL] = st_mc_stall;
  assign ev[EV_RESPONSE] = ev_response;
  assign ev[EV_MC_READ] = st_mc_read;

  pfc_csr u_csr (
    .core_ck         (core_ck),
    .core_reset      (core_reset),
    .ctl_ck          (ctl_ck),
    .ctl_reset       (ctl_reset),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .ev              (ev),
    .stat_degree     (stat_degree),
    .stat_walk_busy  (tuner_walk_busy || spp_walk_busy),
    .stat_baseline   (stat_baseline),
    .stat_windows    (stat_windows),
    .cfg_prefetch_en (cfg_prefetch_en),
    .cfg_bop_en      (cfg_bop_en),
    .cfg_spp_en      (cfg_spp_en),
    .cfg_tuner_en    (cfg_tuner_en),
    .cfg_degree      (cfg_degree),
    .cfg_window      (cfg_window),
    .cfg_explore     (cfg_explore),
    .cfg_spp_sample  (cfg_spp_sample),
    .cfg_seed        (cfg_seed),
    .cfg_pf_limit    (cfg_pf_limit)
  );

  // PREFETCHERS
  logic              bop_valid;
  logic [ADDR_W-1:0] bop_addr;
  logic [6:0]        bop_offset;
  logic [4:0]        bop_score;
  logic              spp_valid;
  logic              spp_ready;
  logic [ADDR_W-1:0] spp_addr;
  logic [8:0]        spp_conf;
  logic              spp_chain;
  logic [DEG_W-1:0]  degree;

  pfc_bop u_bop (
    .clk         (core_ck),
    .reset       (core_reset),
    .cfg_bop_en  (cfg_bop_en),
    .train_valid (train_valid),
    .train_addr  (train_addr),
    .bop_valid   (bop_valid),
    .bop_addr    (bop_addr),
    .bop_offset  (bop_offset),
    .bop_score   (bop_score)
  );

  pfc_spp u_spp (
    .clk            (core_ck),
    .reset          (core_reset),
    .cfg_spp_en     (cfg_spp_en),
    .cfg_spp_sample (cfg_spp_sample),
    .degree         (degree),
    .train_valid    (train_valid),
    .train_addr     (train_addr),
    .spp_valid      (spp_valid),
    .spp_ready      (spp_ready),
    .spp_addr       (spp_addr),
    .spp_conf       (spp_conf),
    .spp_chain      (spp_chain),
    .walk_busy      (spp_walk_busy)
  );

  pfc_cand u_cand (
    .clk            (core_ck),
    .reset          (core_reset),
    .degree         (degree),
    .cfg_spp_en     (cfg_spp_en),
    .cfg_spp_sample (cfg_spp_sample),
    .train_valid    (train_valid),
    .bop_valid      (bop_valid),
    .bop_addr       (bop_addr),
    .bop_offset     (bop_offset),
    .bop_score      (bop_score),
    .spp_valid      (spp_valid),
    .spp_ready      (spp_ready),
    .spp_addr       (spp_addr),
    .spp_conf       (spp_conf),
    .spp_chain      (spp_chain),
    .cand_valid     (cand_valid),
    .cand_ready     (cand_ready),
    .cand_addr      (cand_addr)
  );

  // TUNER
  pfc_tuner u_tuner (
    .clk             (core_ck),
    .reset           (core_reset),
    .st_demand_read  (st_demand_read),
    .st_write        (st_write),
    .st_useful_hit   (st_useful_hit),
    .st_useful_late  (st_useful_late),
    .st_pf_sent      (st_pf_sent),
    .st_mc_line      (st_mc_line),
    .st_mc_stall     (st_mc_stall),
    .st_outstanding  (st_outstanding),
    .cfg_prefetch_en (cfg_prefetch_en),
    .cfg_tuner_en    (cfg_tuner_en),
    .cfg_degree      (cfg_degree),
    .cfg_window      (cfg_window),
    .cfg_explore     (cfg_explore),
    .cfg_seed        (cfg_seed),
    .degree          (degree),
    .stat_degree     (stat_degree),
    .stat_baseline   (stat_baseline),
    .stat_windows    (stat_windows),
    .walk_busy       (tuner_walk_busy)
  );

endmodule
