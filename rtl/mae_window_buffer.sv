module mae_window_buffer (
  input  logic         clk,
  input  logic         rst,

  input  logic         win_wr_en,
  input  logic [5:0]   win_wr_addr,
  input  logic [255:0] win_wr_data_lo,
  input  logic [255:0] win_wr_data_hi,
  input  logic         win_wr_last,
  output logic         win_loading_full,

  input  logic         win_swap,

  input  logic         win_rd_en,
  input  logic [5:0]   win_rd_addr,
  output logic [255:0] win_rd_data_lo,
  output logic [255:0] win_rd_data_hi
);

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // window state

  logic active_q;
  logic loading_full_q;
  logic read_select_q;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      active_q <= 1'b0;
      loading_full_q <= 1'b0;
    end else begin
      if (win_swap) begin
        active_q <= !active_q;
      end
      if (win_swap) begin
        loading_full_q <= 1'b0;
      end else if (win_wr_en && win_wr_last) begin
        loading_full_q <= 1'b1;
      end
    end
  end

  // the output select follows the window that was active for the read, so a
  // swap right after a read still returns that read's data
  always_ff @(posedge clk) begin
    read_select_q <= active_q;
  end

  assign win_loading_full = loading_full_q;

  // macros, a low and a high half per window

  logic [255:0] read_lo [2];
  logic [255:0] read_hi [2];

  for (genvar window = 0; window < 2; window++) begin : g_window
    logic active;
    logic select;
    logic write;

    assign active = active_q == 1'(window);
    assign write = !active && win_wr_en;
    assign select = active ? win_rd_en : write;

    mae_sram_64x256 low (
      .clk     (clk),
      .ce_in   (select),
      .we_in   (write),
      .addr_in (active ? win_rd_addr : win_wr_addr),
      .wd_in   (win_wr_data_lo),
      .rd_out  (read_lo[window])
    );

    mae_sram_64x256 high (
      .clk     (clk),
      .ce_in   (select),
      .we_in   (write),
      .addr_in (active ? win_rd_addr : win_wr_addr),
      .wd_in   (win_wr_data_hi),
      .rd_out  (read_hi[window])
    );
  end

  assign win_rd_data_lo = read_select_q ? read_lo[1] : read_lo[0];
  assign win_rd_data_hi = read_select_q ? read_hi[1] : read_hi[0];

  // checks

  always @(posedge clk) begin
    if (!rst_q) begin
      assert (!(win_swap && !loading_full_q)) else $error("window swap without a full loading window");
      assert (!(win_wr_en && loading_full_q)) else $error("window write while the loading window is full");
    end
  end

endmodule
