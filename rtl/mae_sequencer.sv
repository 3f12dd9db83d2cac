module mae_sequencer (
  input  logic        clk,
  input  logic        rst,

  input  logic        frame_begin,
  input  logic [4:0]  frame_tiles_x,
  input  logic [4:0]  frame_tiles_y,
  input  logic [3:0]  frame_shift,
  input  logic [7:0]  frame_threshold,
  input  logic        list_done,
  input  logic [6:0]  record_count,
  output logic        admit,

  output logic        box_rd_en,
  output logic [5:0]  box_rd_addr,
  // class and score are stored with the box but take no part in the scan or the crop
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] box_rd_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        coef_rd_en,
  output logic [5:0]  coef_rd_addr,

  input  logic        win_loading_full,
  output logic        win_swap,

  input  logic        logit_idle,
  input  logic [1:0]  prob_busy,
  output logic        pass_start,
  output logic        pass_bank,
  output logic [3:0]  pass_shift,

  output logic        desc_valid,
  input  logic        desc_ready,
  output logic [44:0] desc_data
);

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // frame admission
  logic frame_open;
  logic list_ready;
  logic frame_scanned;
  logic frame_issued;

  // overlap scan
  logic       scan_active;
  logic [6:0] scan_index;
  logic [4:0] scan_tx;
  logic [4:0] scan_ty;
  logic       scan_start;
  logic       scan_read;
  logic       scan_reads_done;
  logic       scan_end;
  logic       scan_tile_last;

  // next tile, built by the scan
  logic        next_valid;
  logic [63:0] next_mask;
  logic [4:0]  next_tx;
  logic [4:0]  next_ty;
  logic [3:0]  next_edges;
  logic        next_last;

  // current tile, issuing passes
  logic        cur_valid;
  logic [63:0] cur_mask;
  logic [4:0]  cur_tx;
  logic [4:0]  cur_ty;
  logic [3:0]  cur_edges;
  logic        cur_last;
  logic        cur_window;
  logic        cur_first;
  logic        cur_empty;
  logic        cur_empty_sent;
  logic        cur_load;
  logic        cur_release;

  // lowest pending record of the current tile
  logic       pick_any;
  logic [5:0] pick_index;

  // issue
  logic       bank_next;
  logic       desc_room;
  logic       issue_busy;
  logic       pass_go;
  logic       empty_go;
  logic       swap_go;
  logic       logit_idle_q;

  // box read pipeline: read, raw data, registered data
  logic        read_scan;
  logic        read_pass;
  logic        read_first;
  logic        read_bank;
  logic        raw_scan;
  logic        raw_pass;
  logic [5:0]  raw_index;
  logic        raw_first;
  logic        raw_last;
  logic        raw_bank;
  logic [40:0] box_q;
  logic        box_scan;
  logic        box_pass;
  logic [5:0]  box_index;
  logic        box_first;
  logic        box_last;
  logic        box_bank;

  logic        box_present;
  logic [9:0]  box_x0;
  logic [9:0]  box_y0;
  logic [9:0]  box_x1;
  logic [9:0]  box_y1;
  logic        box_hit;
  logic [4:0]  crop_x_lo;
  logic [4:0]  crop_x_hi;
  logic [4:0]  crop_y_lo;
  logic [4:0]  crop_y_hi;

  function automatic logic [5:0] lowest_set(input logic [63:0] mask);
    logic [7:0] group_any;
    logic [2:0] group;
    logic [7:0] group_bits;
    logic [2:0] bit_index;
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |mask[8*g +: 8];
    end
    group = '0;
    for (int g = 7; g >= 0; g--) begin
      if (group_any[g]) begin
        group = 3'(g);
      end
    end
    group_bits = mask[8*group +: 8];
    bit_index = '0;
    for (int b = 7; b >= 0; b--) begin
      if (group_bits[b]) begin
        bit_index = 3'(b);
      end
    end
    return {group, bit_index};
  endfunction

  // tile walk of the scan, raster order
  assign scan_start = list_ready & ~scan_active & ~next_valid;
  assign scan_tile_last = (scan_tx == frame_tiles_x - 5'd1) & (scan_ty == frame_tiles_y - 5'd1);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      scan_tx <= '0;
      scan_ty <= '0;
    end else if (scan_start) begin
      if (scan_tx == frame_tiles_x - 5'd1) begin
        scan_tx <= '0;
        if (scan_ty == frame_tiles_y - 5'd1) begin
          scan_ty <= '0;
        end else begin
          scan_ty <= scan_ty + 5'd1;
        end
      end else begin
        scan_tx <= scan_tx + 5'd1;
      end
    end
  end

  // one record a cycle, yielding the box memory to pass issue
  assign scan_reads_done = scan_index == record_count;
  assign scan_read = scan_active & ~scan_reads_done & ~pass_go;
  assign scan_end = scan_active & scan_reads_done & ~read_scan & ~raw_scan;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      scan_active <= 1'b0;
      scan_index <= '0;
    end else if (scan_start) begin
      scan_active <= 1'b1;
      scan_index <= '0;
    end else begin
      if (scan_read) begin
        scan_index <= scan_index + 7'd1;
      end
      if (scan_end) begin
        scan_active <= 1'b0;
      end
    end
  end

  // hit test and crop, from the registered box word
  assign box_x0 = box_q[9:0];
  assign box_y0 = box_q[19:10];
  assign box_x1 = box_q[29:20];
  assign box_y1 = box_q[39:30];
  assign box_present = box_q[40];

  assign box_hit = box_present
                 & (box_x0 <= box_x1)
                 & (box_y0 <= box_y1)
                 & (box_x0[9:5] <= next_tx)
                 & (box_x1[9:5] >= next_tx)
                 & (box_y0[9:5] <= next_ty)
                 & (box_y1[9:5] >= next_ty);

  assign crop_x_lo = (box_x0[9:5] < cur_tx) ? 5'd0 : box_x0[4:0];
  assign crop_x_hi = (box_x1[9:5] > cur_tx) ? 5'd31 : box_x1[4:0];
  assign crop_y_lo = (box_y0[9:5] < cur_ty) ? 5'd0 : box_y0[4:0];
  assign crop_y_hi = (box_y1[9:5] > cur_ty) ? 5'd31 : box_y1[4:0];

  // next tile
  always_ff @(posedge clk) begin
    if (rst_q) begin
      next_valid <= 1'b0;
    end else if (scan_end) begin
      next_valid <= 1'b1;
    end else if (cur_load) begin
      next_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (scan_start) begin
      next_mask <= '0;
      next_tx <= scan_tx;
      next_ty <= scan_ty;
      next_edges[0] <= scan_tx == 5'd0;
      next_edges[1] <= scan_tx == frame_tiles_x - 5'd1;
      next_edges[2] <= scan_ty == 5'd0;
      next_edges[3] <= scan_ty == frame_tiles_y - 5'd1;
      next_last <= scan_tile_last;
    end else if (box_scan) begin
      next_mask[box_index] <= box_hit;
    end
  end

  // current tile, released once its last pass is issued, while that pass may still read the window
  assign cur_release = cur_valid
                     & cur_window
                     & ~pick_any
                     & (~cur_empty | cur_empty_sent)
                     & ~issue_busy;
  assign cur_load = next_valid & (~cur_valid | cur_release);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      cur_valid <= 1'b0;
      cur_window <= 1'b0;
      cur_empty_sent <= 1'b0;
    end else begin
      if (cur_load) begin
        cur_valid <= 1'b1;
        cur_window <= 1'b0;
        cur_empty_sent <= 1'b0;
      end else begin
        if (cur_release) begin
          cur_valid <= 1'b0;
        end
        if (swap_go) begin
          cur_window <= 1'b1;
        end
        if (empty_go) begin
          cur_empty_sent <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cur_load) begin
      cur_mask <= next_mask;
      cur_tx <= next_tx;
      cur_ty <= next_ty;
      cur_edges <= next_edges;
      cur_last <= next_last;
      cur_first <= 1'b1;
      cur_empty <= ~(|next_mask);
    end else if (pass_go) begin
      cur_mask[pick_index] <= 1'b0;
      cur_first <= 1'b0;
    end
  end

  // the pick trails the mask by a cycle, which the window swap after a tile load and the
  // issue pipeline after a pass always cover, so neither issue nor release sees it stale
  always_ff @(posedge clk) begin
    pick_any <= |cur_mask;
    pick_index <= lowest_set(cur_mask);
  end

  // window swap, once per tile, from the cycle of the previous pass's last window read
  assign swap_go = cur_valid & ~cur_window & win_loading_full & logit_idle;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      win_swap <= 1'b0;
    end else begin
      win_swap <= swap_go;
    end
  end

  // issue conditions
  assign desc_room = desc_ready & ~desc_valid;
  assign issue_busy = read_pass | raw_pass | box_pass;

  // logit_idle rises in the cycle of the last window read, and issue waits a cycle more, so
  // that at 16 lanes the next pass reads its first word one read period after that read. The
  // copy is low from the second cycle after pass_start and prob_busy from the first, and the
  // issue pipeline covers the cycles before.
  always_ff @(posedge clk) begin
    logit_idle_q <= logit_idle;
  end

  assign pass_go = cur_valid
                 & cur_window
                 & pick_any
                 & logit_idle_q
                 & ~prob_busy[bank_next]
                 & desc_room
                 & ~issue_busy;

  assign empty_go = cur_valid
                  & cur_empty
                  & ~cur_empty_sent
                  & desc_room
                  & ~issue_busy;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      bank_next <= 1'b0;
    end else if (pass_go) begin
      bank_next <= ~bank_next;
    end
  end

  // memory reads, registered, so that the macros see flop outputs
  always_ff @(posedge clk) begin
    if (rst_q) begin
      box_rd_en <= 1'b0;
      coef_rd_en <= 1'b0;
      read_scan <= 1'b0;
      read_pass <= 1'b0;
    end else begin
      box_rd_en <= pass_go | scan_read;
      coef_rd_en <= raw_pass;
      read_scan <= scan_read;
      read_pass <= pass_go;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_go) begin
      box_rd_addr <= pick_index;
      coef_rd_addr <= pick_index;
      read_first <= cur_first;
      read_bank <= bank_next;
    end else if (scan_read) begin
      box_rd_addr <= scan_index[5:0];
    end
  end

  // pass start, then the coefficient read, which the logit array takes a cycle later
  always_ff @(posedge clk) begin
    if (rst_q) begin
      pass_start <= 1'b0;
      raw_scan <= 1'b0;
      raw_pass <= 1'b0;
    end else begin
      pass_start <= read_pass;
      raw_scan <= read_scan;
      raw_pass <= read_pass;
    end
  end

  always_ff @(posedge clk) begin
    raw_index <= box_rd_addr;
    raw_first <= read_first;
    raw_last <= ~(|cur_mask);
    raw_bank <= read_bank;
    if (read_pass) begin
      pass_bank <= read_bank;
      pass_shift <= frame_shift;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      box_scan <= 1'b0;
      box_pass <= 1'b0;
    end else begin
      box_scan <= raw_scan;
      box_pass <= raw_pass;
    end
  end

  always_ff @(posedge clk) begin
    box_q <= {box_rd_data[56], box_rd_data[39:0]};
    box_index <= raw_index;
    box_first <= raw_first;
    box_last <= raw_last;
    box_bank <= raw_bank;
  end

  // descriptor, held until the queue takes it
  always_ff @(posedge clk) begin
    if (rst_q) begin
      desc_valid <= 1'b0;
    end else if (box_pass || empty_go) begin
      desc_valid <= 1'b1;
    end else if (desc_ready) begin
      desc_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (box_pass) begin
      desc_data[0] <= 1'b1;
      desc_data[8:1] <= {2'b00, box_index} + 8'd1;
      desc_data[13:9] <= crop_x_lo;
      desc_data[18:14] <= crop_x_hi;
      desc_data[23:19] <= crop_y_lo;
      desc_data[28:24] <= crop_y_hi;
      desc_data[32:29] <= cur_edges;
      desc_data[40:33] <= frame_threshold;
      desc_data[41] <= box_bank;
      desc_data[42] <= box_first;
      desc_data[43] <= box_last;
      desc_data[44] <= box_last & cur_last;
    end else if (empty_go) begin
      desc_data <= '0;
      desc_data[32:29] <= cur_edges;
      desc_data[40:33] <= frame_threshold;
      desc_data[42] <= 1'b1;
      desc_data[43] <= 1'b1;
      desc_data[44] <= cur_last;
    end
  end

  // admission: a new list may start once every pass of the open frame has its descriptor registered
  assign frame_issued = frame_scanned
                      & ~(cur_valid & (|cur_mask))
                      & ~(next_valid & (|next_mask))
                      & ~issue_busy;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      frame_open <= 1'b0;
      list_ready <= 1'b0;
      frame_scanned <= 1'b0;
      admit <= 1'b0;
    end else begin
      if (frame_begin) begin
        frame_open <= 1'b1;
        frame_scanned <= 1'b0;
      end else if (frame_open && frame_issued) begin
        frame_open <= 1'b0;
      end
      if (list_done) begin
        list_ready <= 1'b1;
      end else if (scan_start && scan_tile_last) begin
        list_ready <= 1'b0;
      end
      if (scan_end && next_last) begin
        frame_scanned <= 1'b1;
      end
      admit <= ~frame_open & ~frame_begin;
    end
  end

endmodule
