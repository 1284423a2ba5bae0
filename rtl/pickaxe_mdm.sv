module pickaxe_mdm
  import mdm_pkg::*;
#(
  parameter int FIFO_DEPTH = 7,
  parameter int SCAN_CHAINS = 28
)
(
  input  logic ck_dev,
  input  logic ck_bs,
  input  logic pclk,
  input  logic scan_clk,
  input  logic rst_dev_n,
  input  logic rst_bs_n,
  input  logic presetn,
  input  logic test_mode,
  input  logic scan_en,
  input  logic test_occ_sel,
  // scan_in reaches the chains when they are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out,

  input  logic [23:0]            phy_cmd,
  input  logic [127:0]           phy_wdata,
  input  logic [15:0]            phy_wcrc,
  output logic [127:0]           phy_rdata,
  output logic [15:0]            phy_rcrc,
  output logic [1:0]             phy_rsev,

  output logic                   bl_req_valid,
  output logic                   bl_req_write,
  output logic [31:0]            bl_req_row,
  input  logic                   bl_req_ready,
  output logic                   bl_wb_valid,
  output logic [255:0]           bl_wb_data,
  output logic [1:0]             bl_wb_sev,
  input  logic                   bl_wb_ready,
  input  logic                   bl_fill_valid,
  input  logic [255:0]           bl_fill_data,
  input  logic [1:0]             bl_fill_sev,
  output logic                   bl_fill_ready,

  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  input  logic [3:0]             apb_pstrb,
  input  logic [2:0]             apb_pprot,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr
);

  logic         clk_dev;
  logic         clk_bs;
  logic         clk_p;
  logic         occ_dev_rst;
  logic         occ_bs_rst;
  logic         rst_dev;
  logic         rst_bs;
  logic         rst_p;
  logic         bs_rst_dev;
  logic         dev_rst_bs;

  logic [3:0]   cfg_rl;
  logic [3:0]   cfg_wl;
  logic [7:0]   cfg_trcd;
  logic [7:0]   cfg_trp;
  logic [7:0]   cfg_tras;
  logic [7:0]   cfg_twtr;
  logic [7:0]   cfg_tfill;
  logic [7:0]   cfg_twb;
  logic [11:0]  cfg_row_base;
  logic         inj_arm;
  logic         inj_two;
  logic [8:0]   inj_pos0;
  logic [8:0]   inj_pos1;
  logic         inj_taken;
  logic         ev_corr;
  logic         ev_uncorr;
  logic         ev_poison;
  logic         ev_wcrc;
  logic         ev_viol;
  logic [10:0]  viol_set;
  logic [15:0]  status_open;
  logic [15:0]  status_filling;

  logic         dec_act;
  logic         dec_pre;
  logic         dec_read;
  logic         dec_write;
  logic         dec_poison;
  logic         dec_illegal;
  logic         dec_ccd;
  logic [3:0]   dec_bank;
  logic [15:0]  dec_row;
  logic [5:0]   dec_col;

  logic         rd_valid;
  logic         rd_force_ue;
  logic         wr_valid;
  logic         wr_store;
  logic         col_poison;
  logic [3:0]   col_bank;
  logic [5:0]   col_col;

  logic         commit_valid;
  logic [3:0]   commit_bank;
  logic [5:0]   commit_col;
  logic [255:0] commit_data;
  logic [15:0]  commit_check;

  logic         fill_pending;
  logic [3:0]   fill_bank;
  logic         fill_advance;
  logic         fill_done;
  logic         wb_pending;
  logic         wb_hold;
  logic [3:0]   wb_bank;
  logic         wb_done;
  logic [1:0]   epoch;

  logic         cw_valid;
  logic         cw_host;
  logic         cw_force_ue;
  logic [255:0] cw_data;
  logic [15:0]  cw_check;
  logic         wb_valid;
  logic [255:0] wb_data;
  logic [1:0]   wb_sev;

  // only the write-back fifo's fill level is used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] req_dev_count;
  logic [3:0] fill_bs_count;
  /* verilator lint_on UNUSEDSIGNAL */

  logic         req_dev_valid;
  logic         req_dev_ready;
  logic [34:0]  req_dev_data;
  logic         req_bs_valid;
  logic         req_bs_ready;
  logic [34:0]  req_bs_data;

  logic         fill_bs_valid;
  logic         fill_bs_ready;
  logic [259:0] fill_bs_data;
  logic         fill_dev_valid;
  logic         fill_dev_ready;
  logic [259:0] fill_dev_data;

  logic         wb_dev_ready;
  logic [3:0]   wb_dev_count;
  logic         wb_bs_valid;
  logic         wb_bs_ready;
  logic [259:0] wb_bs_data;

  // clock controllers
  // each controller has its own reset synchroniser on the raw clock, because its output clock is not running before reset
  mdm_reset_sync u_occ_dev_reset (
    .clk      (ck_dev),
    .rst_n_in (rst_dev_n),
    .rst_out  (occ_dev_rst)
  );

  mdm_reset_sync u_occ_bs_reset (
    .clk      (ck_bs),
    .rst_n_in (rst_bs_n),
    .rst_out  (occ_bs_rst)
  );

  mdm_occ u_occ_dev (
    .fast_clk  (ck_dev),
    .scan_clk  (scan_clk),
    .rst_fast  (occ_dev_rst),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .select    (~test_occ_sel),
    .clk_out   (clk_dev)
  );

  mdm_occ u_occ_bs (
    .fast_clk  (ck_bs),
    .scan_clk  (scan_clk),
    .rst_fast  (occ_bs_rst),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .select    (test_occ_sel),
    .clk_out   (clk_bs)
  );

  mdm_clock_mux u_pclk_mux (
    .clk_a   (pclk),
    .clk_b   (scan_clk),
    .sel     (test_mode),
    .clk_out (clk_p)
  );

  // domain resets
  mdm_reset_sync u_dev_reset (
    .clk      (clk_dev),
    .rst_n_in (rst_dev_n),
    .rst_out  (rst_dev)
  );

  mdm_reset_sync u_bs_reset (
    .clk      (clk_bs),
    .rst_n_in (rst_bs_n),
    .rst_out  (rst_bs)
  );

  mdm_reset_sync u_p_reset (
    .clk      (clk_p),
    .rst_n_in (presetn),
    .rst_out  (rst_p)
  );

  // the other fast domain's reset, which neither domain's own reset may clear
  mdm_sync u_bs_rst_dev (
    .clk (clk_dev),
    .rst (1'b0),
    .d   (rst_bs),
    .q   (bs_rst_dev)
  );

  mdm_sync u_dev_rst_bs (
    .clk (clk_bs),
    .rst (1'b0),
    .d   (rst_dev),
    .q   (dev_rst_bs)
  );

  // configuration and counters
  mdm_apb_regs u_apb_regs (
    .pclk           (clk_p),
    .rst_p          (rst_p),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_pstrb      (apb_pstrb),
    .apb_pprot      (apb_pprot),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .dev_clk        (clk_dev),
    .dev_rst        (rst_dev),
    .cfg_rl         (cfg_rl),
    .cfg_wl         (cfg_wl),
    .cfg_trcd       (cfg_trcd),
    .cfg_trp        (cfg_trp),
    .cfg_tras       (cfg_tras),
    .cfg_twtr       (cfg_twtr),
    .cfg_tfill      (cfg_tfill),
    .cfg_twb        (cfg_twb),
    .cfg_row_base   (cfg_row_base),
    .inj_arm        (inj_arm),
    .inj_two        (inj_two),
    .inj_pos0       (inj_pos0),
    .inj_pos1       (inj_pos1),
    .inj_taken      (inj_taken),
    .ev_corr        (ev_corr),
    .ev_uncorr      (ev_uncorr),
    .ev_poison      (ev_poison),
    .ev_wcrc        (ev_wcrc),
    .ev_viol        (ev_viol),
    .viol_set       (viol_set),
    .status_filling (status_filling),
    .status_open    (status_open)
  );

  // command decode and bank state
  mdm_cmd_decode u_cmd_decode (
    .clk         (clk_dev),
    .rst         (rst_dev),
    .phy_cmd     (phy_cmd),
    .dec_act     (dec_act),
    .dec_pre     (dec_pre),
    .dec_read    (dec_read),
    .dec_write   (dec_write),
    .dec_poison  (dec_poison),
    .dec_illegal (dec_illegal),
    .dec_ccd     (dec_ccd),
    .dec_bank    (dec_bank),
    .dec_row     (dec_row),
    .dec_col     (dec_col)
  );

  mdm_bank_state u_bank_state (
    .clk            (clk_dev),
    .rst            (rst_dev),
    .bs_rst         (bs_rst_dev),
    .dec_act        (dec_act),
    .dec_pre        (dec_pre),
    .dec_read       (dec_read),
    .dec_write      (dec_write),
    .dec_poison     (dec_poison),
    .dec_illegal    (dec_illegal),
    .dec_ccd        (dec_ccd),
    .dec_bank       (dec_bank),
    .dec_row        (dec_row),
    .dec_col        (dec_col),
    .cfg_trcd       (cfg_trcd),
    .cfg_trp        (cfg_trp),
    .cfg_tras       (cfg_tras),
    .cfg_twtr       (cfg_twtr),
    .cfg_tfill      (cfg_tfill),
    .cfg_twb        (cfg_twb),
    .cfg_row_base   (cfg_row_base),
    .commit_valid   (commit_valid),
    .commit_bank    (commit_bank),
    .rd_valid       (rd_valid),
    .rd_force_ue    (rd_force_ue),
    .wr_valid       (wr_valid),
    .wr_store       (wr_store),
    .col_poison     (col_poison),
    .col_bank       (col_bank),
    .col_col        (col_col),
    .viol_set       (viol_set),
    .ev_viol        (ev_viol),
    .status_open    (status_open),
    .status_filling (status_filling),
    .req_valid      (req_dev_valid),
    .req_ready      (req_dev_ready),
    .req_data       (req_dev_data),
    .fill_pending   (fill_pending),
    .fill_bank      (fill_bank),
    .fill_advance   (fill_advance),
    .fill_done      (fill_done),
    .wb_pending     (wb_pending),
    .wb_hold        (wb_hold),
    .wb_bank        (wb_bank),
    .wb_done        (wb_done),
    .epoch          (epoch)
  );

  // write path
  mdm_write_path u_write_path (
    .clk           (clk_dev),
    .rst           (rst_dev),
    .wr_cmd_valid  (wr_valid),
    .wr_cmd_bank   (col_bank),
    .wr_cmd_col    (col_col),
    .wr_cmd_poison (col_poison),
    .wr_cmd_store  (wr_store),
    .cfg_wl        (cfg_wl),
    .phy_wdata     (phy_wdata),
    .phy_wcrc      (phy_wcrc),
    .inj_arm       (inj_arm),
    .inj_two       (inj_two),
    .inj_pos0      (inj_pos0),
    .inj_pos1      (inj_pos1),
    .inj_taken     (inj_taken),
    .ev_wcrc       (ev_wcrc),
    .commit_valid  (commit_valid),
    .commit_bank   (commit_bank),
    .commit_col    (commit_col),
    .commit_data   (commit_data),
    .commit_check  (commit_check)
  );

  // row buffer
  mdm_row_buffer #(
    .FIFO_DEPTH (FIFO_DEPTH)
  ) u_row_buffer (
    .clk          (clk_dev),
    .rst          (rst_dev),
    .bs_rst       (bs_rst_dev),
    .scan_en      (scan_en),
    .rd_valid     (rd_valid),
    .rd_force_ue  (rd_force_ue),
    .rd_bank      (col_bank),
    .rd_col       (col_col),
    .commit_valid (commit_valid),
    .commit_bank  (commit_bank),
    .commit_col   (commit_col),
    .commit_data  (commit_data),
    .commit_check (commit_check),
    .fill_valid   (fill_dev_valid),
    .fill_ready   (fill_dev_ready),
    .fill_data    (fill_dev_data),
    .epoch        (epoch),
    .fill_pending (fill_pending),
    .fill_bank    (fill_bank),
    .fill_advance (fill_advance),
    .fill_done    (fill_done),
    .wb_pending   (wb_pending),
    .wb_hold      (wb_hold),
    .wb_bank      (wb_bank),
    .wb_done      (wb_done),
    .wb_count     (wb_dev_count),
    .wb_push      (wb_valid),
    .cw_valid     (cw_valid),
    .cw_host      (cw_host),
    .cw_force_ue  (cw_force_ue),
    .cw_data      (cw_data),
    .cw_check     (cw_check)
  );

  // read path
  mdm_read_path u_read_path (
    .clk         (clk_dev),
    .rst         (rst_dev),
    .cfg_rl      (cfg_rl),
    .cw_valid    (cw_valid),
    .cw_host     (cw_host),
    .cw_force_ue (cw_force_ue),
    .cw_data     (cw_data),
    .cw_check    (cw_check),
    .phy_rdata   (phy_rdata),
    .phy_rcrc    (phy_rcrc),
    .phy_rsev    (phy_rsev),
    .ev_corr     (ev_corr),
    .ev_uncorr   (ev_uncorr),
    .ev_poison   (ev_poison),
    .wb_valid    (wb_valid),
    .wb_data     (wb_data),
    .wb_sev      (wb_sev)
  );

  // fifos between ck_dev and ck_bs
  mdm_async_fifo #(
    .WIDTH (35),
    .DEPTH (4)
  ) u_request_fifo (
    .wr_clk   (clk_dev),
    .wr_rst   (rst_dev),
    .wr_valid (req_dev_valid),
    .wr_ready (req_dev_ready),
    .wr_data  (req_dev_data),
    .wr_count (req_dev_count),
    .rd_clk   (clk_bs),
    .rd_rst   (rst_bs),
    .rd_valid (req_bs_valid),
    .rd_ready (req_bs_ready),
    .rd_data  (req_bs_data)
  );

  mdm_async_fifo #(
    .WIDTH (260),
    .DEPTH (FIFO_DEPTH)
  ) u_fill_fifo (
    .wr_clk   (clk_bs),
    .wr_rst   (rst_bs),
    .wr_valid (fill_bs_valid),
    .wr_ready (fill_bs_ready),
    .wr_data  (fill_bs_data),
    .wr_count (fill_bs_count),
    .rd_clk   (clk_dev),
    .rd_rst   (rst_dev),
    .rd_valid (fill_dev_valid),
    .rd_ready (fill_dev_ready),
    .rd_data  (fill_dev_data)
  );

  // the row buffer has reserved a slot for every write-back codeword, so wb_dev_ready is not consulted
  mdm_async_fifo #(
    .WIDTH (260),
    .DEPTH (FIFO_DEPTH)
  ) u_wb_fifo (
    .wr_clk   (clk_dev),
    .wr_rst   (rst_dev),
    .wr_valid (wb_valid),
    .wr_ready (wb_dev_ready),
    .wr_data  ({epoch, wb_sev, wb_data}),
    .wr_count (wb_dev_count),
    .rd_clk   (clk_bs),
    .rd_rst   (rst_bs),
    .rd_valid (wb_bs_valid),
    .rd_ready (wb_bs_ready),
    .rd_data  (wb_bs_data)
  );

  // fill and write-back engine
  mdm_fill_engine u_fill_engine (
    .clk           (clk_bs),
    .rst           (rst_bs),
    .dev_rst       (dev_rst_bs),
    .req_valid     (req_bs_valid),
    .req_ready     (req_bs_ready),
    .req_data      (req_bs_data),
    .fill_valid    (fill_bs_valid),
    .fill_ready    (fill_bs_ready),
    .fill_data     (fill_bs_data),
    .wb_valid      (wb_bs_valid),
    .wb_ready      (wb_bs_ready),
    .wb_data       (wb_bs_data),
    .bl_req_valid  (bl_req_valid),
    .bl_req_ready  (bl_req_ready),
    .bl_req_write  (bl_req_write),
    .bl_req_row    (bl_req_row),
    .bl_wb_valid   (bl_wb_valid),
    .bl_wb_ready   (bl_wb_ready),
    .bl_wb_data    (bl_wb_data),
    .bl_wb_sev     (bl_wb_sev),
    .bl_fill_valid (bl_fill_valid),
    .bl_fill_ready (bl_fill_ready),
    .bl_fill_data  (bl_fill_data),
    .bl_fill_sev   (bl_fill_sev)
  );

  // chains are stitched after synthesis
  assign scan_out = '0;

  // the fifo refuses pushes while either side is in reset, which is the only time a push may meet a full fifo
  always_ff @(posedge clk_dev) begin
    if (!rst_dev && !bs_rst_dev)
      wb_credit_kept: assert (!(wb_valid && !wb_dev_ready));
  end

endmodule
