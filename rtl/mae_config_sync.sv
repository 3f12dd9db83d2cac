module mae_config_sync (
  input  logic       ring_clk,
  input  logic       ring_xing_rst,
  input  logic       ring_core_rst,
  input  logic       commit,
  input  logic [4:0] commit_tiles_x,
  input  logic [4:0] commit_tiles_y,
  input  logic [3:0] commit_shift,
  input  logic [7:0] commit_threshold,
  input  logic [7:0] commit_min_score,
  output logic       status_pending,
  output logic       status_ready,
  output logic       status_busy,
  output logic [7:0] status_frames,

  input  logic       clk,
  input  logic       core_xing_rst,
  input  logic       core_rst,
  output logic       cfg_valid,
  output logic [4:0] cfg_tiles_x,
  output logic [4:0] cfg_tiles_y,
  output logic [3:0] cfg_shift,
  output logic [7:0] cfg_threshold,
  output logic [7:0] cfg_min_score,
  input  logic       frame_begin,
  input  logic       frame_end
);

  logic        config_req;
  logic        config_ack;
  logic        config_req_sync;
  logic        config_ack_sync;
  logic [29:0] config_hold;
  logic        config_busy;
  logic        resend;
  logic        queued;
  logic        carries_commit;

  logic        core_xing_rst_q;
  logic        core_rst_q;

  logic        status_req;
  logic        status_ack;
  logic        status_req_sync;
  logic        status_ack_sync;
  logic [9:0]  status_hold;
  logic [9:0]  status_now;
  logic        status_fresh;
  logic [7:0]  frames;
  logic [3:0]  frames_open;

  // crossings
  mae_sync config_req_sync_stage (
    .clk (clk),
    .d   (config_req),
    .q   (config_req_sync)
  );

  mae_sync config_ack_sync_stage (
    .clk (ring_clk),
    .d   (config_ack),
    .q   (config_ack_sync)
  );

  mae_sync status_req_sync_stage (
    .clk (ring_clk),
    .d   (status_req),
    .q   (status_req_sync)
  );

  mae_sync status_ack_sync_stage (
    .clk (clk),
    .d   (status_ack),
    .q   (status_ack_sync)
  );

  // configuration source, ring end
  assign config_busy = config_req ^ config_ack_sync;

  // a stale acknowledge left over from before a reset reads as a transfer in flight, so the
  // resend waits until the core end has been reset as well
  always_ff @(posedge ring_clk) begin
    if (ring_xing_rst) begin
      config_req <= 1'b0;
      resend <= 1'b1;
      queued <= 1'b0;
      carries_commit <= 1'b0;
    end else if (!config_busy && (resend || queued || commit)) begin
      config_req <= ~config_req;
      resend <= 1'b0;
      queued <= 1'b0;
      carries_commit <= queued | commit;
    end else begin
      if (commit) begin
        queued <= 1'b1;
      end

      // the core end's reset returns its acknowledge to 0, which reads as a transfer
      // reopened, so a finished commit must not stay marked
      if (!config_busy) begin
        carries_commit <= 1'b0;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_xing_rst && !config_busy && (resend || queued || commit)) begin
      config_hold <= {commit_min_score, commit_tiles_y, commit_tiles_x, commit_shift, commit_threshold};
    end
  end

  assign status_pending = commit | queued | (config_busy & carries_commit);

  // configuration sink, core end
  always_ff @(posedge clk) begin
    core_xing_rst_q <= core_xing_rst;
    core_rst_q <= core_rst;
  end

  always_ff @(posedge clk) begin
    if (core_xing_rst_q) begin
      config_ack <= 1'b0;
      cfg_valid <= 1'b0;
    end else if (config_req_sync != config_ack) begin
      config_ack <= config_req_sync;
      cfg_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_xing_rst_q && config_req_sync != config_ack) begin
      {cfg_min_score, cfg_tiles_y, cfg_tiles_x, cfg_shift, cfg_threshold} <= config_hold;
    end
  end

  // frame counters, cleared by the core reset only
  always_ff @(posedge clk) begin
    if (core_rst_q) begin
      frames <= '0;
      frames_open <= '0;
    end else begin
      if (frame_end) begin
        frames <= frames + 8'd1;
      end
      if (frame_begin && !frame_end) begin
        frames_open <= frames_open + 4'd1;
      end else if (frame_end && !frame_begin) begin
        frames_open <= frames_open - 4'd1;
      end
    end
  end

  // status source, core end
  assign status_now = {frames, frames_open != 4'd0, cfg_valid};

  // only the core reset resets the status crossing, since a ring reset leaves the core's status
  // as it is; the held set changes only with a new request, so a request withdrawn by the reset
  // still carries a settled snapshot
  always_ff @(posedge clk) begin
    if (core_rst_q) begin
      status_req <= 1'b0;
      status_fresh <= 1'b1;
    end else if (status_req == status_ack_sync && (status_fresh || status_now != status_hold)) begin
      status_req <= ~status_req;
      status_fresh <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_q && status_req == status_ack_sync && (status_fresh || status_now != status_hold)) begin
      status_hold <= status_now;
    end
  end

  // status sink, ring end
  always_ff @(posedge ring_clk) begin
    if (ring_core_rst) begin
      status_ack <= 1'b0;
      status_ready <= 1'b0;
      status_busy <= 1'b0;
      status_frames <= '0;
    end else if (status_req_sync != status_ack) begin
      status_ack <= status_req_sync;
      {status_frames, status_busy, status_ready} <= status_hold;
    end
  end

endmodule
