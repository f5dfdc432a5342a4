// Dolerite-DPD: three-tap lookup-table predistorter with its own adaptation.
// The forward path runs on core_clk without a gate. The adaptation units run on gated
// copies of core_clk, observation samples arrive on obs_clk, and the registers sit on apb_clk.
module dolerite_dpd #(
  parameter int CORR_LAGS = 2
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        obs_clk,
  input  logic        obs_rst_n,
  input  logic        apb_clk,
  input  logic        apb_rst_n,

  input  logic [31:0] tx_in_tdata,
  input  logic        tx_in_tvalid,
  input  logic        frame_strobe,
  output logic [31:0] tx_out_tdata,
  output logic        tx_out_tvalid,

  input  logic [31:0] obs_tdata,
  input  logic        obs_tvalid,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,

  input  logic        scan_en,
  input  logic [31:0] scan_in,
  output logic [31:0] scan_out
);

  localparam int REF_WORDS = (CORR_LAGS > 2) ? 3 : 2;

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // Resets
  logic core_rst_sync_n;
  logic obs_rst_sync_n;
  logic apb_rst_sync_n;

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_rst_sync_n)
  );

  reset_sync u_obs_reset_sync (
    .clk       (obs_clk),
    .rst_n_in  (obs_rst_n),
    .rst_n_out (obs_rst_sync_n)
  );

  reset_sync u_apb_reset_sync (
    .clk       (apb_clk),
    .rst_n_in  (apb_rst_n),
    .rst_n_out (apb_rst_sync_n)
  );

  // Core configuration copies
  logic        cfg_enable;
  logic [4:0]  cfg_env_shift;
  logic [7:0]  cfg_obs_delay;
  logic [15:0] cfg_alpha;
  logic [15:0] cfg_mu;
  logic [31:0] cfg_secant_thresh;
  logic [31:0] cfg_energy_floor;
  logic [31:0] cfg_corr_floor;
  logic [15:0] cfg_gain_min;
  logic [15:0] cfg_gain_max;

  // Forward path
  logic [31:0] fwd_sample_s1;
  logic        fwd_valid_s1;
  logic        fwd_strobe_s1;
  logic [17:0] fwd_addr_s6;
  logic        fwd_strobe_s7;
  logic [95:0] tt_coef_s8;
  logic [95:0] tt_active_s8;
  logic [5:0]  tt_bin_s8;
  logic        tt_swapped;
  logic        tt_tbl_done;
  logic        tt_init_done;

  // Table access from the APB side
  logic        sync_tbl_req;
  logic [1:0]  sync_tbl_tap;
  logic [5:0]  sync_tbl_bin;
  logic [31:0] sync_tbl_data;
  logic        sync_start_req;
  logic        sync_discard;

  // Adaptation control
  logic        ctrl_start_ack;
  logic        ctrl_start_refused;
  logic        ctrl_busy;
  logic        ctrl_update_ready;
  logic        ctrl_ev_ready;
  logic        ctrl_ev_swapped;
  logic        ctrl_ev_error;
  logic [3:0]  ctrl_error_code;
  logic [5:0]  ctrl_result_lag;
  logic [3:0]  ctrl_result_phase;
  logic [31:0] ctrl_result_gain;
  logic [31:0] ctrl_result_peak;
  logic        ctrl_en_align;
  logic        ctrl_en_gain;
  logic        ctrl_en_residual;
  logic        ctrl_en_update;
  logic        ctrl_capture_arm;
  logic        ctrl_obs_start;
  logic        ctrl_obs_abort;
  logic        ctrl_snap_we;
  logic [5:0]  ctrl_snap_bin;
  logic [95:0] ctrl_snap_data;
  logic        ctrl_search_start;
  logic        ctrl_gain_start;
  logic        ctrl_stream_start;
  logic        ctrl_residual_start;
  logic        ctrl_update_start;

  // Capture
  logic        ref_capture_start;
  logic        ref_capture_done;
  logic        ref_capture_gap;
  logic [128*REF_WORDS-1:0] ref_words;
  logic [95:0] ref_snap_data;
  logic        front_wr_en;
  logic [28:0] front_wr_data;
  logic        fifo_rd_valid;
  logic [28:0] fifo_rd_data;
  logic        fifo_rd_en;
  logic        obs_in_reset;
  logic        obs_capture_done;
  logic        obs_capture_error;
  logic        obs_capture_gap;
  logic [27:0] obs_sample;

  // Alignment and gain
  logic        align_search_done;
  logic [5:0]  align_lag;
  logic [3:0]  align_phase;
  logic [41:0] align_corr_i;
  logic [41:0] align_corr_q;
  logic [41:0] align_energy;
  logic [51:0] align_peak;
  logic        align_stream_valid;
  logic        align_stream_last;
  logic [1:0]  align_stream_tap;
  logic [27:0] align_stream_y;
  logic [31:0] align_stream_xi;
  logic [31:0] align_stream_x;
  logic        align_ref_re;
  logic [10:0] align_ref_word;
  logic        align_obs_re;
  logic [9:0]  align_obs_index;
  logic        gain_done;
  logic        gain_error;
  logic [3:0]  gain_error_code;
  logic [15:0] gain_g_i;
  logic [15:0] gain_g_q;
  logic [15:0] gain_big_i;
  logic [15:0] gain_big_q;

  // Residual and update
  logic        residual_done;
  logic [63:0] residual_acc_word;
  logic        upd_acc_re;
  logic [1:0]  upd_acc_tap;
  logic [5:0]  upd_acc_bin;
  logic        upd_snap_re;
  logic [5:0]  upd_snap_bin;
  logic        upd_we;
  logic [1:0]  upd_tap;
  logic [5:0]  upd_bin;
  logic [31:0] upd_data;
  logic        update_done;

  // Clock gates of the adaptation units. Each enable is forced on during reset,
  // so that the gated flops see the synchronous reset.
  logic align_clk;
  logic gain_clk;
  logic residual_clk;
  logic update_clk;

  clock_gate u_align_cg (
    .clk         (core_clk),
    .enable      (ctrl_en_align | ~core_rst_sync_n),
    .test_enable (scan_en),
    .gated_clk   (align_clk)
  );

  clock_gate u_gain_cg (
    .clk         (core_clk),
    .enable      (ctrl_en_gain | ~core_rst_sync_n),
    .test_enable (scan_en),
    .gated_clk   (gain_clk)
  );

  clock_gate u_residual_cg (
    .clk         (core_clk),
    .enable      (ctrl_en_residual | ~core_rst_sync_n),
    .test_enable (scan_en),
    .gated_clk   (residual_clk)
  );

  clock_gate u_update_cg (
    .clk         (core_clk),
    .enable      (ctrl_en_update | ~core_rst_sync_n),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
  );

  // Forward path and tables
  fwd_path u_fwd_path (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .tx_in_tdata   (tx_in_tdata),
    .tx_in_tvalid  (tx_in_tvalid),
    .frame_strobe  (frame_strobe),
    .cfg_env_shift (cfg_env_shift),
    .tx_out_tdata  (tx_out_tdata),
    .tx_out_tvalid (tx_out_tvalid),
    .fwd_sample_s1 (fwd_sample_s1),
    .fwd_valid_s1  (fwd_valid_s1),
    .fwd_strobe_s1 (fwd_strobe_s1),
    .fwd_addr_s6   (fwd_addr_s6),
    .fwd_strobe_s7 (fwd_strobe_s7),
    .tt_coef_s8    (tt_coef_s8)
  );

  tap_tables u_tap_tables (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .fwd_addr_s6       (fwd_addr_s6),
    .fwd_strobe_s7     (fwd_strobe_s7),
    .cfg_enable        (cfg_enable),
    .tt_coef_s8        (tt_coef_s8),
    .tt_active_s8      (tt_active_s8),
    .tt_bin_s8         (tt_bin_s8),
    .ctrl_swap_pending (ctrl_update_ready),
    .tt_swapped        (tt_swapped),
    .upd_we            (upd_we),
    .upd_tap           (upd_tap),
    .upd_bin           (upd_bin),
    .upd_data          (upd_data),
    .sync_tbl_req      (sync_tbl_req),
    .sync_tbl_tap      (sync_tbl_tap),
    .sync_tbl_bin      (sync_tbl_bin),
    .sync_tbl_data     (sync_tbl_data),
    .tt_tbl_done       (tt_tbl_done),
    .tt_init_done      (tt_init_done)
  );

  // Reference capture and snapshot store
  ref_capture #(
    .REF_WORDS (REF_WORDS)
  ) u_ref_capture (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .fwd_sample_s1     (fwd_sample_s1),
    .fwd_valid_s1      (fwd_valid_s1),
    .fwd_strobe_s1     (fwd_strobe_s1),
    .ctrl_capture_arm  (ctrl_capture_arm),
    .ref_capture_start (ref_capture_start),
    .ref_capture_done  (ref_capture_done),
    .ref_capture_gap   (ref_capture_gap),
    .ctrl_snap_we      (ctrl_snap_we),
    .ctrl_snap_bin     (ctrl_snap_bin),
    .ctrl_snap_data    (ctrl_snap_data),
    .align_ref_re      (align_ref_re),
    .align_ref_word    (align_ref_word),
    .ref_words         (ref_words),
    .upd_snap_re       (upd_snap_re),
    .upd_snap_bin      (upd_snap_bin),
    .ref_snap_data     (ref_snap_data)
  );

  // Observation input, crossing and capture
  obs_front u_obs_front (
    .clk           (obs_clk),
    .rst_n         (obs_rst_sync_n),
    .obs_tdata     (obs_tdata),
    .obs_tvalid    (obs_tvalid),
    .front_wr_en   (front_wr_en),
    .front_wr_data (front_wr_data)
  );

  obs_fifo u_obs_fifo (
    .wr_clk        (obs_clk),
    .wr_rst_n      (obs_rst_sync_n),
    .wr_en         (front_wr_en),
    .wr_data       (front_wr_data),
    .rd_clk        (core_clk),
    .rd_rst_n      (core_rst_sync_n),
    .rd_en         (fifo_rd_en),
    .rd_valid      (fifo_rd_valid),
    .rd_data       (fifo_rd_data),
    .rd_wr_in_reset (obs_in_reset)
  );

  obs_capture u_obs_capture (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .fifo_rd_valid     (fifo_rd_valid),
    .fifo_rd_data      (fifo_rd_data),
    .fifo_rd_en        (fifo_rd_en),
    .obs_in_reset      (obs_in_reset),
    .ctrl_obs_start    (ctrl_obs_start),
    .ctrl_obs_abort    (ctrl_obs_abort),
    .cfg_obs_delay     (cfg_obs_delay),
    .obs_capture_done  (obs_capture_done),
    .obs_capture_error (obs_capture_error),
    .obs_capture_gap   (obs_capture_gap),
    .align_obs_re      (align_obs_re),
    .align_obs_index   (align_obs_index),
    .obs_sample        (obs_sample)
  );

  // Alignment, gain, residual and update on gated clocks
  align #(
    .CORR_LAGS (CORR_LAGS),
    .REF_WORDS (REF_WORDS)
  ) u_align (
    .clk                (align_clk),
    .rst_n              (core_rst_sync_n),
    .ctrl_search_start  (ctrl_search_start),
    .align_search_done  (align_search_done),
    .align_lag          (align_lag),
    .align_phase        (align_phase),
    .align_corr_i       (align_corr_i),
    .align_corr_q       (align_corr_q),
    .align_energy       (align_energy),
    .align_peak         (align_peak),
    .ctrl_stream_start  (ctrl_stream_start),
    .align_stream_valid (align_stream_valid),
    .align_stream_last  (align_stream_last),
    .align_stream_tap   (align_stream_tap),
    .align_stream_y     (align_stream_y),
    .align_stream_xi    (align_stream_xi),
    .align_stream_x     (align_stream_x),
    .align_ref_re       (align_ref_re),
    .align_ref_word     (align_ref_word),
    .ref_words          (ref_words),
    .align_obs_re       (align_obs_re),
    .align_obs_index    (align_obs_index),
    .obs_sample         (obs_sample)
  );

  gain u_gain (
    .clk              (gain_clk),
    .rst_n            (core_rst_sync_n),
    .ctrl_gain_start  (ctrl_gain_start),
    .align_corr_i     (align_corr_i),
    .align_corr_q     (align_corr_q),
    .align_energy     (align_energy),
    .align_peak       (align_peak),
    .cfg_energy_floor (cfg_energy_floor),
    .cfg_corr_floor   (cfg_corr_floor),
    .cfg_gain_min     (cfg_gain_min),
    .cfg_gain_max     (cfg_gain_max),
    .gain_done        (gain_done),
    .gain_error       (gain_error),
    .gain_error_code  (gain_error_code),
    .gain_g_i         (gain_g_i),
    .gain_g_q         (gain_g_q),
    .gain_big_i       (gain_big_i),
    .gain_big_q       (gain_big_q)
  );

  residual u_residual (
    .clk                 (residual_clk),
    .rst_n               (core_rst_sync_n),
    .ctrl_residual_start (ctrl_residual_start),
    .gain_g_i            (gain_g_i),
    .gain_g_q            (gain_g_q),
    .cfg_env_shift       (cfg_env_shift),
    .align_stream_valid  (align_stream_valid),
    .align_stream_last   (align_stream_last),
    .align_stream_tap    (align_stream_tap),
    .align_stream_y      (align_stream_y),
    .align_stream_xi     (align_stream_xi),
    .align_stream_x      (align_stream_x),
    .residual_done       (residual_done),
    .upd_acc_re          (upd_acc_re),
    .upd_acc_tap         (upd_acc_tap),
    .upd_acc_bin         (upd_acc_bin),
    .residual_acc_word   (residual_acc_word)
  );

  update u_update (
    .clk               (update_clk),
    .rst_n             (core_rst_sync_n),
    .ctrl_update_start (ctrl_update_start),
    .update_done       (update_done),
    .cfg_alpha         (cfg_alpha),
    .cfg_mu            (cfg_mu),
    .cfg_secant_thresh (cfg_secant_thresh),
    .upd_acc_re        (upd_acc_re),
    .upd_acc_tap       (upd_acc_tap),
    .upd_acc_bin       (upd_acc_bin),
    .residual_acc_word (residual_acc_word),
    .upd_snap_re       (upd_snap_re),
    .upd_snap_bin      (upd_snap_bin),
    .ref_snap_data     (ref_snap_data),
    .upd_we            (upd_we),
    .upd_tap           (upd_tap),
    .upd_bin           (upd_bin),
    .upd_data          (upd_data)
  );

  // Iteration sequence, snapshot and swap
  adapt_ctrl u_adapt_ctrl (
    .clk                 (core_clk),
    .rst_n               (core_rst_sync_n),
    .sync_start_req      (sync_start_req),
    .sync_discard        (sync_discard),
    .ctrl_start_ack      (ctrl_start_ack),
    .ctrl_start_refused  (ctrl_start_refused),
    .ctrl_busy           (ctrl_busy),
    .ctrl_update_ready   (ctrl_update_ready),
    .ctrl_ev_ready       (ctrl_ev_ready),
    .ctrl_ev_swapped     (ctrl_ev_swapped),
    .ctrl_ev_error       (ctrl_ev_error),
    .ctrl_error_code     (ctrl_error_code),
    .ctrl_result_lag     (ctrl_result_lag),
    .ctrl_result_phase   (ctrl_result_phase),
    .ctrl_result_gain    (ctrl_result_gain),
    .ctrl_result_peak    (ctrl_result_peak),
    .ctrl_en_align       (ctrl_en_align),
    .ctrl_en_gain        (ctrl_en_gain),
    .ctrl_en_residual    (ctrl_en_residual),
    .ctrl_en_update      (ctrl_en_update),
    .ctrl_capture_arm    (ctrl_capture_arm),
    .ctrl_obs_start      (ctrl_obs_start),
    .ctrl_obs_abort      (ctrl_obs_abort),
    .ctrl_snap_we        (ctrl_snap_we),
    .ctrl_snap_bin       (ctrl_snap_bin),
    .ctrl_snap_data      (ctrl_snap_data),
    .ctrl_search_start   (ctrl_search_start),
    .ctrl_gain_start     (ctrl_gain_start),
    .ctrl_stream_start   (ctrl_stream_start),
    .ctrl_residual_start (ctrl_residual_start),
    .ctrl_update_start   (ctrl_update_start),
    .cfg_enable          (cfg_enable),
    .tt_init_done        (tt_init_done),
    .tt_swapped          (tt_swapped),
    .tt_active_s8        (tt_active_s8),
    .tt_bin_s8           (tt_bin_s8),
    .fwd_strobe_s1       (fwd_strobe_s1),
    .ref_capture_start   (ref_capture_start),
    .ref_capture_done    (ref_capture_done),
    .ref_capture_gap     (ref_capture_gap),
    .obs_capture_done    (obs_capture_done),
    .obs_capture_error   (obs_capture_error),
    .obs_capture_gap     (obs_capture_gap),
    .align_search_done   (align_search_done),
    .align_lag           (align_lag),
    .align_phase         (align_phase),
    .align_peak          (align_peak),
    .gain_done           (gain_done),
    .gain_error          (gain_error),
    .gain_error_code     (gain_error_code),
    .gain_big_i          (gain_big_i),
    .gain_big_q          (gain_big_q),
    .residual_done       (residual_done),
    .update_done         (update_done)
  );

  // Registers and the apb_clk to core_clk handshakes
  logic        regs_req;
  logic [1:0]  regs_req_kind;
  logic [9:0]  regs_req_index;
  logic [31:0] regs_req_data;
  logic        sync_req_done;
  logic        sync_req_error;
  logic        sync_ev_valid;
  logic [2:0]  sync_ev_flags;
  logic [3:0]  sync_ev_error_code;
  logic [5:0]  sync_ev_lag;
  logic [3:0]  sync_ev_phase;
  logic [31:0] sync_ev_gain;
  logic [31:0] sync_ev_peak;
  logic        sync_busy;
  logic        sync_update_ready;
  logic        sync_init_done;
  logic        sync_core_in_reset;

  apb_regs u_apb_regs (
    .clk                (apb_clk),
    .rst_n              (apb_rst_sync_n),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_pstrb          (apb_pstrb),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .irq                (irq),
    .regs_req           (regs_req),
    .regs_req_kind      (regs_req_kind),
    .regs_req_index     (regs_req_index),
    .regs_req_data      (regs_req_data),
    .sync_req_done      (sync_req_done),
    .sync_req_error     (sync_req_error),
    .sync_ev_valid      (sync_ev_valid),
    .sync_ev_flags      (sync_ev_flags),
    .sync_ev_error_code (sync_ev_error_code),
    .sync_ev_lag        (sync_ev_lag),
    .sync_ev_phase      (sync_ev_phase),
    .sync_ev_gain       (sync_ev_gain),
    .sync_ev_peak       (sync_ev_peak),
    .sync_busy          (sync_busy),
    .sync_update_ready  (sync_update_ready),
    .sync_init_done     (sync_init_done),
    .sync_core_in_reset (sync_core_in_reset)
  );

  cfg_sync u_cfg_sync (
    .apb_clk            (apb_clk),
    .apb_rst_n          (apb_rst_sync_n),
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_sync_n),
    .regs_req           (regs_req),
    .regs_req_kind      (regs_req_kind),
    .regs_req_index     (regs_req_index),
    .regs_req_data      (regs_req_data),
    .sync_req_done      (sync_req_done),
    .sync_req_error     (sync_req_error),
    .sync_ev_valid      (sync_ev_valid),
    .sync_ev_flags      (sync_ev_flags),
    .sync_ev_error_code (sync_ev_error_code),
    .sync_ev_lag        (sync_ev_lag),
    .sync_ev_phase      (sync_ev_phase),
    .sync_ev_gain       (sync_ev_gain),
    .sync_ev_peak       (sync_ev_peak),
    .sync_busy          (sync_busy),
    .sync_update_ready  (sync_update_ready),
    .sync_init_done     (sync_init_done),
    .sync_core_in_reset (sync_core_in_reset),
    .cfg_enable         (cfg_enable),
    .cfg_env_shift      (cfg_env_shift),
    .cfg_obs_delay      (cfg_obs_delay),
    .cfg_alpha          (cfg_alpha),
    .cfg_mu             (cfg_mu),
    .cfg_secant_thresh  (cfg_secant_thresh),
    .cfg_energy_floor   (cfg_energy_floor),
    .cfg_corr_floor     (cfg_corr_floor),
    .cfg_gain_min       (cfg_gain_min),
    .cfg_gain_max       (cfg_gain_max),
    .sync_start_req     (sync_start_req),
    .sync_discard       (sync_discard),
    .ctrl_start_ack     (ctrl_start_ack),
    .ctrl_start_refused (ctrl_start_refused),
    .sync_tbl_req       (sync_tbl_req),
    .sync_tbl_tap       (sync_tbl_tap),
    .sync_tbl_bin       (sync_tbl_bin),
    .sync_tbl_data      (sync_tbl_data),
    .tt_tbl_done        (tt_tbl_done),
    .tt_init_done       (tt_init_done),
    .ctrl_busy          (ctrl_busy),
    .ctrl_update_ready  (ctrl_update_ready),
    .ctrl_ev_ready      (ctrl_ev_ready),
    .ctrl_ev_swapped    (ctrl_ev_swapped),
    .ctrl_ev_error      (ctrl_ev_error),
    .ctrl_error_code    (ctrl_error_code),
    .ctrl_result_lag    (ctrl_result_lag),
    .ctrl_result_phase  (ctrl_result_phase),
    .ctrl_result_gain   (ctrl_result_gain),
    .ctrl_result_peak   (ctrl_result_peak)
  );

endmodule
