module mae_prob_tile (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         prob_wr_en,
  input  logic         prob_wr_bank,
  input  logic [6:0]   prob_wr_index,
  input  logic [7:0]   prob_wr_data,

  input  logic         pass_start,
  input  logic         pass_bank,
  input  logic [1:0]   prob_release,
  output logic [1:0]   prob_busy,
  output logic [1:0]   prob_complete,

  output logic [799:0] prob_bank0,
  output logic [799:0] prob_bank1
);

  localparam int ROWS = 10;
  localparam int COLUMNS = 10;
  localparam int LAST_INDEX = ROWS * COLUMNS - 1;

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // bank flags

  logic [1:0] busy_q;
  logic [1:0] complete_q;

  for (genvar bank = 0; bank < 2; bank++) begin : g_flags
    logic claim;
    logic finish;

    assign claim = pass_start && pass_bank == 1'(bank);
    assign finish = prob_wr_en && prob_wr_bank == 1'(bank) && prob_wr_index == 7'(LAST_INDEX);

    always_ff @(posedge clk) begin
      if (rst_q) begin
        busy_q[bank] <= 1'b0;
        complete_q[bank] <= 1'b0;
      end else begin
        if (claim) begin
          busy_q[bank] <= 1'b1;
        end else if (prob_release[bank]) begin
          busy_q[bank] <= 1'b0;
        end
        if (claim || prob_release[bank]) begin
          complete_q[bank] <= 1'b0;
        end else if (finish) begin
          complete_q[bank] <= 1'b1;
        end
      end
    end
  end

  assign prob_busy = busy_q;
  assign prob_complete = complete_q;

  // entries, one clock gate a row

  logic [3:0] write_row;

  always_comb begin
    write_row = '0;
    for (int row = 1; row < ROWS; row++) begin
      if (prob_wr_index >= 7'(row * COLUMNS)) begin
        write_row = 4'(row);
      end
    end
  end

  wire [799:0] bank_bits [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar row = 0; row < ROWS; row++) begin : g_row
      logic row_write;
      logic row_clk;
      logic [7:0] entry_q [COLUMNS];

      assign row_write = prob_wr_en && prob_wr_bank == 1'(bank) && write_row == 4'(row);

      mae_clock_gate row_gate (
        .clk         (clk),
        .enable      (row_write || rst_q),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
      );

      for (genvar column = 0; column < COLUMNS; column++) begin : g_entry
        localparam int INDEX = row * COLUMNS + column;

        always_ff @(posedge row_clk) begin
          if (row_write && prob_wr_index == 7'(INDEX)) begin
            entry_q[column] <= prob_wr_data;
          end
        end

        assign bank_bits[bank][8*INDEX +: 8] = entry_q[column];
      end
    end
  end

  assign prob_bank0 = bank_bits[0];
  assign prob_bank1 = bank_bits[1];

  // checks

  always @(posedge clk) begin
    if (!rst_q) begin
      assert (!(pass_start && busy_q[pass_bank])) else $error("pass_start on a busy probability bank");
      assert (!(prob_wr_en && !busy_q[prob_wr_bank])) else $error("probability write to an unclaimed bank");
    end
  end

endmodule
