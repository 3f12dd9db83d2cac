module tisza_mae #(
  parameter int MULT_LANES = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         proto_valid,
  output logic         proto_ready,
  input  logic [255:0] proto_data,
  input  logic         inst_valid,
  output logic         inst_ready,
  input  logic [63:0]  inst_data,
  input  logic         inst_last,
  output logic         label_valid,
  input  logic         label_ready,
  output logic [63:0]  label_data,
  output logic         label_last,
  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_data,
  input  logic         scan_en,
  // chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  assign scan_out = '0;

  // reset synchronizers, each pin in both domains
  logic core_pin_sync;
  logic ring_pin_on_core;
  logic ring_pin_sync;
  logic core_pin_on_ring;

  mae_sync core_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_pin_sync)
  );

  mae_sync ring_reset_on_core_sync (
    .clk (clk),
    .d   (ring_rst_n),
    .q   (ring_pin_on_core)
  );

  mae_sync ring_reset_sync (
    .clk (ring_clk),
    .d   (ring_rst_n),
    .q   (ring_pin_sync)
  );

  mae_sync core_reset_on_ring_sync (
    .clk (ring_clk),
    .d   (rst_n),
    .q   (core_pin_on_ring)
  );

  // first level of the reset trees
  logic core_rst;
  logic core_xing_rst;
  logic ring_rst;
  logic ring_xing_rst;
  logic ring_core_rst;

  always_ff @(posedge clk) begin
    core_rst <= ~core_pin_sync;
    core_xing_rst <= ~core_pin_sync | ~ring_pin_on_core;
  end

  always_ff @(posedge ring_clk) begin
    ring_rst <= ~ring_pin_sync;
    ring_xing_rst <= ~ring_pin_sync | ~core_pin_on_ring;
    ring_core_rst <= ~core_pin_on_ring;
  end

  // configuration
  logic       commit;
  logic [4:0] commit_tiles_x;
  logic [4:0] commit_tiles_y;
  logic [3:0] commit_shift;
  logic [7:0] commit_threshold;
  logic [7:0] commit_min_score;
  logic       status_pending;
  logic       status_ready;
  logic       status_busy;
  logic [7:0] status_frames;
  logic       cfg_valid;
  logic [4:0] cfg_tiles_x;
  logic [4:0] cfg_tiles_y;
  logic [3:0] cfg_shift;
  logic [7:0] cfg_threshold;
  logic [7:0] cfg_min_score;

  // instances and frames
  logic         admit;
  logic         frame_begin;
  logic         frame_end;
  logic [4:0]   frame_tiles_x;
  logic [4:0]   frame_tiles_y;
  logic [3:0]   frame_shift;
  logic [7:0]   frame_threshold;
  logic         list_done;
  logic [6:0]   record_count;
  logic         coef_rd_en;
  logic [5:0]   coef_rd_addr;
  logic [255:0] coef_rd_data;
  logic         box_rd_en;
  logic [5:0]   box_rd_addr;
  logic [63:0]  box_rd_data;

  // windows
  logic         win_wr_en;
  logic [5:0]   win_wr_addr;
  logic [255:0] win_wr_data_lo;
  logic [255:0] win_wr_data_hi;
  logic         win_wr_last;
  logic         win_loading_full;
  logic         win_swap;
  logic         win_rd_en;
  logic [5:0]   win_rd_addr;
  logic [255:0] win_rd_data_lo;
  logic [255:0] win_rd_data_hi;

  // passes and logits
  logic         pass_start;
  logic         pass_bank;
  logic [3:0]   pass_shift;
  logic         logit_idle;
  logic         logit_valid;
  logic [7:0]   logit_code;
  logic [6:0]   logit_index;
  logic         logit_bank;
  logic         prob_wr_en;
  logic [7:0]   prob_wr_data;
  logic [6:0]   prob_wr_index;
  logic         prob_wr_bank;
  logic [1:0]   prob_busy;
  logic [1:0]   prob_complete;
  logic [1:0]   prob_release;
  logic [799:0] prob_bank0;
  logic [799:0] prob_bank1;

  // descriptors, candidates and label tiles
  logic         desc_valid;
  logic         desc_ready;
  logic [44:0]  desc_data;
  logic         cand_valid;
  logic [6:0]   cand_word;
  logic [7:0]   cand_id;
  logic [63:0]  cand_prob;
  logic [7:0]   cand_hit;
  logic         cand_first;
  logic         cand_bank;
  logic         tile_end_valid;
  logic         tile_end_bank;
  logic         tile_end_empty;
  logic         tile_end_last;
  logic         drain_tile_valid;
  logic         drain_tile_bank;
  logic         drain_tile_empty;
  logic         drain_tile_last;
  logic         drain_rd_en;
  logic         drain_rd_bank;
  logic [6:0]   drain_rd_addr;
  logic [63:0]  drain_rd_data;
  logic [1:0]   drain_release;
  logic         drain_active;
  logic         drain_bank;
  logic [6:0]   drain_word;

  mae_ring_node ring_node (
    .ring_clk         (ring_clk),
    .rst              (ring_rst),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .commit           (commit),
    .commit_tiles_x   (commit_tiles_x),
    .commit_tiles_y   (commit_tiles_y),
    .commit_shift     (commit_shift),
    .commit_threshold (commit_threshold),
    .commit_min_score (commit_min_score),
    .status_pending   (status_pending),
    .status_ready     (status_ready),
    .status_busy      (status_busy),
    .status_frames    (status_frames)
  );

  mae_config_sync config_sync (
    .ring_clk         (ring_clk),
    .ring_xing_rst    (ring_xing_rst),
    .ring_core_rst    (ring_core_rst),
    .commit           (commit),
    .commit_tiles_x   (commit_tiles_x),
    .commit_tiles_y   (commit_tiles_y),
    .commit_shift     (commit_shift),
    .commit_threshold (commit_threshold),
    .commit_min_score (commit_min_score),
    .status_pending   (status_pending),
    .status_ready     (status_ready),
    .status_busy      (status_busy),
    .status_frames    (status_frames),
    .clk              (clk),
    .core_xing_rst    (core_xing_rst),
    .core_rst         (core_rst),
    .cfg_valid        (cfg_valid),
    .cfg_tiles_x      (cfg_tiles_x),
    .cfg_tiles_y      (cfg_tiles_y),
    .cfg_shift        (cfg_shift),
    .cfg_threshold    (cfg_threshold),
    .cfg_min_score    (cfg_min_score),
    .frame_begin      (frame_begin),
    .frame_end        (frame_end)
  );

  mae_proto_ingest proto_ingest (
    .clk              (clk),
    .rst              (core_rst),
    .proto_valid      (proto_valid),
    .proto_data       (proto_data),
    .proto_ready      (proto_ready),
    .win_wr_en        (win_wr_en),
    .win_wr_addr      (win_wr_addr),
    .win_wr_data_lo   (win_wr_data_lo),
    .win_wr_data_hi   (win_wr_data_hi),
    .win_wr_last      (win_wr_last),
    .win_loading_full (win_loading_full)
  );

  mae_window_buffer window_buffer (
    .clk              (clk),
    .rst              (core_rst),
    .win_wr_en        (win_wr_en),
    .win_wr_addr      (win_wr_addr),
    .win_wr_data_lo   (win_wr_data_lo),
    .win_wr_data_hi   (win_wr_data_hi),
    .win_wr_last      (win_wr_last),
    .win_loading_full (win_loading_full),
    .win_swap         (win_swap),
    .win_rd_en        (win_rd_en),
    .win_rd_addr      (win_rd_addr),
    .win_rd_data_lo   (win_rd_data_lo),
    .win_rd_data_hi   (win_rd_data_hi)
  );

  mae_inst_ingest inst_ingest (
    .clk             (clk),
    .rst             (core_rst),
    .inst_valid      (inst_valid),
    .inst_data       (inst_data),
    .inst_last       (inst_last),
    .inst_ready      (inst_ready),
    .cfg_valid       (cfg_valid),
    .cfg_tiles_x     (cfg_tiles_x),
    .cfg_tiles_y     (cfg_tiles_y),
    .cfg_shift       (cfg_shift),
    .cfg_threshold   (cfg_threshold),
    .cfg_min_score   (cfg_min_score),
    .admit           (admit),
    .frame_begin     (frame_begin),
    .frame_tiles_x   (frame_tiles_x),
    .frame_tiles_y   (frame_tiles_y),
    .frame_shift     (frame_shift),
    .frame_threshold (frame_threshold),
    .list_done       (list_done),
    .record_count    (record_count),
    .coef_rd_en      (coef_rd_en),
    .coef_rd_addr    (coef_rd_addr),
    .coef_rd_data    (coef_rd_data),
    .box_rd_en       (box_rd_en),
    .box_rd_addr     (box_rd_addr),
    .box_rd_data     (box_rd_data)
  );

  mae_sequencer sequencer (
    .clk              (clk),
    .rst              (core_rst),
    .frame_begin      (frame_begin),
    .frame_tiles_x    (frame_tiles_x),
    .frame_tiles_y    (frame_tiles_y),
    .frame_shift      (frame_shift),
    .frame_threshold  (frame_threshold),
    .list_done        (list_done),
    .record_count     (record_count),
    .admit            (admit),
    .box_rd_en        (box_rd_en),
    .box_rd_addr      (box_rd_addr),
    .box_rd_data      (box_rd_data),
    .coef_rd_en       (coef_rd_en),
    .coef_rd_addr     (coef_rd_addr),
    .win_loading_full (win_loading_full),
    .win_swap         (win_swap),
    .logit_idle       (logit_idle),
    .prob_busy        (prob_busy),
    .pass_start       (pass_start),
    .pass_bank        (pass_bank),
    .pass_shift       (pass_shift),
    .desc_valid       (desc_valid),
    .desc_ready       (desc_ready),
    .desc_data        (desc_data)
  );

  mae_logit_array #(
    .MULT_LANES (MULT_LANES)
  ) logit_array (
    .clk            (clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .pass_start     (pass_start),
    .pass_bank      (pass_bank),
    .pass_shift     (pass_shift),
    .coef_rd_data   (coef_rd_data),
    .logit_idle     (logit_idle),
    .win_rd_en      (win_rd_en),
    .win_rd_addr    (win_rd_addr),
    .win_rd_data_lo (win_rd_data_lo),
    .win_rd_data_hi (win_rd_data_hi),
    .logit_valid    (logit_valid),
    .logit_code     (logit_code),
    .logit_index    (logit_index),
    .logit_bank     (logit_bank)
  );

  mae_sigmoid sigmoid (
    .clk           (clk),
    .rst           (core_rst),
    .logit_valid   (logit_valid),
    .logit_code    (logit_code),
    .logit_index   (logit_index),
    .logit_bank    (logit_bank),
    .prob_wr_en    (prob_wr_en),
    .prob_wr_data  (prob_wr_data),
    .prob_wr_index (prob_wr_index),
    .prob_wr_bank  (prob_wr_bank)
  );

  mae_prob_tile prob_tile (
    .clk           (clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .prob_wr_en    (prob_wr_en),
    .prob_wr_bank  (prob_wr_bank),
    .prob_wr_index (prob_wr_index),
    .prob_wr_data  (prob_wr_data),
    .pass_start    (pass_start),
    .pass_bank     (pass_bank),
    .prob_release  (prob_release),
    .prob_busy     (prob_busy),
    .prob_complete (prob_complete),
    .prob_bank0    (prob_bank0),
    .prob_bank1    (prob_bank1)
  );

  mae_upsampler upsampler (
    .clk            (clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_data      (desc_data),
    .prob_bank0     (prob_bank0),
    .prob_bank1     (prob_bank1),
    .prob_complete  (prob_complete),
    .prob_release   (prob_release),
    .drain_active   (drain_active),
    .drain_bank     (drain_bank),
    .drain_word     (drain_word),
    .drain_release  (drain_release),
    .cand_valid     (cand_valid),
    .cand_word      (cand_word),
    .cand_id        (cand_id),
    .cand_prob      (cand_prob),
    .cand_hit       (cand_hit),
    .cand_first     (cand_first),
    .cand_bank      (cand_bank),
    .tile_end_valid (tile_end_valid),
    .tile_end_bank  (tile_end_bank),
    .tile_end_empty (tile_end_empty),
    .tile_end_last  (tile_end_last)
  );

  mae_label_arbiter label_arbiter (
    .clk              (clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .cand_valid       (cand_valid),
    .cand_word        (cand_word),
    .cand_id          (cand_id),
    .cand_prob        (cand_prob),
    .cand_hit         (cand_hit),
    .cand_first       (cand_first),
    .cand_bank        (cand_bank),
    .tile_end_valid   (tile_end_valid),
    .tile_end_bank    (tile_end_bank),
    .tile_end_empty   (tile_end_empty),
    .tile_end_last    (tile_end_last),
    .drain_tile_valid (drain_tile_valid),
    .drain_tile_bank  (drain_tile_bank),
    .drain_tile_empty (drain_tile_empty),
    .drain_tile_last  (drain_tile_last),
    .drain_rd_en      (drain_rd_en),
    .drain_rd_bank    (drain_rd_bank),
    .drain_rd_addr    (drain_rd_addr),
    .drain_rd_data    (drain_rd_data)
  );

  mae_label_drain label_drain (
    .clk              (clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .label_valid      (label_valid),
    .label_ready      (label_ready),
    .label_data       (label_data),
    .label_last       (label_last),
    .drain_tile_valid (drain_tile_valid),
    .drain_tile_bank  (drain_tile_bank),
    .drain_tile_empty (drain_tile_empty),
    .drain_tile_last  (drain_tile_last),
    .drain_rd_en      (drain_rd_en),
    .drain_rd_bank    (drain_rd_bank),
    .drain_rd_addr    (drain_rd_addr),
    .drain_rd_data    (drain_rd_data),
    .drain_release    (drain_release),
    .drain_active     (drain_active),
    .drain_bank       (drain_bank),
    .drain_word       (drain_word),
    .frame_end        (frame_end)
  );

  // logit latency: the earlier pixel of a window word is written 11 cycles after the read, the later one 12.
  // A reset within the window cancels the read, and the state before the first reset is arbitrary, so the
  // check waits for 13 cycles out of reset.
  if (MULT_LANES == 32) begin : g_latency_check
    /* verilator lint_off TICKCOUNT */
    window_to_even_pixel : assert property (
      @(posedge clk) disable iff (core_rst || !rst_n)
      !$past(win_rd_en, 11) ||
        $past(core_rst, 1) ||
        $past(core_rst, 2) ||
        $past(core_rst, 3) ||
        $past(core_rst, 4) ||
        $past(core_rst, 5) ||
        $past(core_rst, 6) ||
        $past(core_rst, 7) ||
        $past(core_rst, 8) ||
        $past(core_rst, 9) ||
        $past(core_rst, 10) ||
        $past(core_rst, 11) ||
        $past(core_rst, 12) ||
        $past(core_rst, 13) ||
        (prob_wr_en && prob_wr_index == {$past(win_rd_addr, 11), 1'b0})
    );

    window_to_odd_pixel : assert property (
      @(posedge clk) disable iff (core_rst || !rst_n)
      !$past(win_rd_en, 12) ||
        $past(core_rst, 1) ||
        $past(core_rst, 2) ||
        $past(core_rst, 3) ||
        $past(core_rst, 4) ||
        $past(core_rst, 5) ||
        $past(core_rst, 6) ||
        $past(core_rst, 7) ||
        $past(core_rst, 8) ||
        $past(core_rst, 9) ||
        $past(core_rst, 10) ||
        $past(core_rst, 11) ||
        $past(core_rst, 12) ||
        $past(core_rst, 13) ||
        (prob_wr_en && prob_wr_index == {$past(win_rd_addr, 12), 1'b1})
    );
    /* verilator lint_on TICKCOUNT */
  end

endmodule
