module mae_logit_array #(
  parameter int MULT_LANES = 32
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         pass_start,
  input  logic         pass_bank,
  input  logic [3:0]   pass_shift,
  input  logic [255:0] coef_rd_data,
  output logic         logit_idle,

  output logic         win_rd_en,
  output logic [5:0]   win_rd_addr,
  input  logic [255:0] win_rd_data_lo,
  input  logic [255:0] win_rd_data_hi,

  output logic         logit_valid,
  output logic [7:0]   logit_code,
  output logic [6:0]   logit_index,
  output logic         logit_bank
);

  localparam int SLICES = 32;
  localparam int PHASES = SLICES / MULT_LANES;
  localparam int READ_PERIOD = 2 * PHASES;
  localparam int TIMER_BITS = (PHASES == 1) ? 1 : 2;
  localparam int LAST_WORD = 49;

  if (MULT_LANES != 32 && MULT_LANES != 16) begin : g_lanes_check
    $error("MULT_LANES must be 32 or 16");
  end

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // window read sequence

  logic                  reading_q;
  logic [TIMER_BITS-1:0] read_timer_q;
  logic                  read_q;
  logic [5:0]            read_word_q;
  logic                  idle_q;
  logic                  read_next;
  logic                  last_read;

  assign read_next = reading_q && read_timer_q == TIMER_BITS'(READ_PERIOD - 1);
  assign last_read = read_q && read_word_q == 6'(LAST_WORD);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      reading_q <= 1'b0;
      read_timer_q <= '0;
      read_q <= 1'b0;
      read_word_q <= '0;
    end else if (pass_start) begin
      reading_q <= 1'b1;
      read_timer_q <= '0;
      read_q <= 1'b1;
      read_word_q <= '0;
    end else begin
      read_timer_q <= read_timer_q + 1'b1;
      read_q <= read_next;
      if (last_read) begin
        reading_q <= 1'b0;
      end
      if (read_q && !last_read) begin
        read_word_q <= read_word_q + 1'b1;
      end
    end
  end

  // idle rises in the cycle of the last window read, so the sequencer can swap
  // the window there and start the next pass one read period after it
  always_ff @(posedge clk) begin
    if (rst_q) begin
      idle_q <= 1'b1;
    end else if (pass_start) begin
      idle_q <= 1'b0;
    end else if (read_next && read_word_q == 6'(LAST_WORD)) begin
      idle_q <= 1'b1;
    end
  end

  assign win_rd_en = read_q;
  assign win_rd_addr = read_word_q;
  assign logit_idle = idle_q;

  // coefficient load, two cycles after pass_start

  // the sequencer reads the coefficient word in the cycle after pass_start, and
  // the registers take it a cycle later, so that a pass started back to back
  // leaves the last products of the pass before it their coefficients
  logic [2:1] start_delay_q;
  logic       coef_load;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      start_delay_q <= '0;
    end else begin
      start_delay_q <= {start_delay_q[1], pass_start};
    end
  end

  assign coef_load = start_delay_q[2];

  // pass parameters

  logic [3:0] pass_shift_q;
  logic       pass_bank_q;

  always_ff @(posedge clk) begin
    if (pass_start) begin
      pass_shift_q <= pass_shift;
      pass_bank_q <= pass_bank;
    end
  end

  // read delay line and operand steps

  logic [READ_PERIOD+1:1] read_delay_q;
  logic                   operand_load;
  logic                   operand_pixel;
  logic                   operand_closing;
  logic                   awaiting_first_q;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      read_delay_q <= '0;
    end else begin
      read_delay_q <= {read_delay_q[READ_PERIOD:1], read_q};
    end
  end

  // step s of a word takes pixel s / PHASES in phase s % PHASES, and the last
  // phase closes the pixel
  always_comb begin
    operand_load = 1'b0;
    operand_pixel = 1'b0;
    operand_closing = 1'b0;
    for (int step = 0; step < READ_PERIOD; step++) begin
      if (read_delay_q[step + 2]) begin
        operand_load = 1'b1;
        operand_pixel = step >= PHASES;
        operand_closing = (step % PHASES) == PHASES - 1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      awaiting_first_q <= 1'b0;
    end else if (coef_load) begin
      awaiting_first_q <= 1'b1;
    end else if (operand_load && operand_closing) begin
      awaiting_first_q <= 1'b0;
    end
  end

  // pipeline tracking, index 0 is the operand stage and 5 the last tree level
  // below the root

  localparam int TRACK_STAGES = 6;

  logic [TRACK_STAGES-1:0] track_valid_q;
  logic [TRACK_STAGES-1:0] track_first_q;
  logic [TRACK_STAGES-1:0] track_closing_q;
  logic                    dot_valid_q;
  logic                    dot_first_q;
  logic                    dot_load;

  assign dot_load = track_valid_q[TRACK_STAGES-1] && track_closing_q[TRACK_STAGES-1];

  always_ff @(posedge clk) begin
    if (rst_q) begin
      track_valid_q <= '0;
      dot_valid_q <= 1'b0;
    end else begin
      track_valid_q <= {track_valid_q[TRACK_STAGES-2:0], operand_load};
      dot_valid_q <= dot_load;
    end
  end

  always_ff @(posedge clk) begin
    track_first_q <= {track_first_q[TRACK_STAGES-2:0], awaiting_first_q};
    track_closing_q <= {track_closing_q[TRACK_STAGES-2:0], operand_closing};
    dot_first_q <= track_first_q[TRACK_STAGES-1];
  end

  // clock gates

  logic stage_enable;
  logic coef_enable;
  logic lane_enable;
  logic stage_clk;
  logic coef_clk;
  logic lane_clk;

  assign stage_enable = read_delay_q[1] || rst_q;
  assign coef_enable = coef_load || rst_q;
  assign lane_enable = operand_load || (|track_valid_q) || dot_valid_q || rst_q;

  mae_clock_gate stage_gate (
    .clk         (clk),
    .enable      (stage_enable),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  mae_clock_gate coef_gate (
    .clk         (clk),
    .enable      (coef_enable),
    .test_enable (scan_en),
    .gated_clk   (coef_clk)
  );

  mae_clock_gate lane_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // byte slices, with the registers named per slice for placement

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    localparam int BYTE = slice % 16;

    logic        [7:0]  even_byte;
    logic        [7:0]  odd_byte;
    logic        [15:0] stage_q;
    logic signed [7:0]  coef_q;

    assign even_byte = (slice < 16) ? win_rd_data_lo[8*BYTE +: 8] : win_rd_data_hi[8*BYTE +: 8];
    assign odd_byte = (slice < 16) ? win_rd_data_lo[128 + 8*BYTE +: 8] : win_rd_data_hi[128 + 8*BYTE +: 8];

    always_ff @(posedge stage_clk) begin
      stage_q <= {odd_byte, even_byte};
    end

    always_ff @(posedge coef_clk) begin
      coef_q <= coef_rd_data[8*slice +: 8];
    end
  end

  // multiplier lanes, one a slice or one a slice pair

  for (genvar lane = 0; lane < MULT_LANES; lane++) begin : g_lane
    logic        [15:0] stage_pick;
    logic signed [7:0]  coef_pick;
    logic signed [7:0]  operand_q;
    logic signed [15:0] product_q;

    if (PHASES == 1) begin : g_direct
      assign stage_pick = g_slice[lane].stage_q;
      assign coef_pick = g_slice[lane].coef_q;
    end else begin : g_shared
      // with two phases the closing phase is the odd slice of the pair, and
      // its coefficient is registered beside the operand to keep the select
      // out of the multiplier path
      logic signed [7:0] weight_q;

      assign stage_pick = operand_closing ? g_slice[2*lane + 1].stage_q : g_slice[2*lane].stage_q;

      always_ff @(posedge lane_clk) begin
        weight_q <= operand_closing ? g_slice[2*lane + 1].coef_q : g_slice[2*lane].coef_q;
      end

      assign coef_pick = weight_q;
    end

    always_ff @(posedge lane_clk) begin
      operand_q <= operand_pixel ? stage_pick[15:8] : stage_pick[7:0];
      product_q <= operand_q * coef_pick;
    end
  end

  // adder tree

  for (genvar pair = 0; pair < MULT_LANES/2; pair++) begin : g_pair
    logic signed [16:0] pair_sum_q;

    always_ff @(posedge lane_clk) begin
      pair_sum_q <= g_lane[2*pair].product_q + g_lane[2*pair + 1].product_q;
    end
  end

  for (genvar quad = 0; quad < MULT_LANES/4; quad++) begin : g_quad
    logic signed [17:0] quad_sum_q;

    always_ff @(posedge lane_clk) begin
      quad_sum_q <= g_pair[2*quad].pair_sum_q + g_pair[2*quad + 1].pair_sum_q;
    end
  end

  for (genvar octet = 0; octet < MULT_LANES/8; octet++) begin : g_octet
    logic signed [18:0] octet_sum_q;

    always_ff @(posedge lane_clk) begin
      octet_sum_q <= g_quad[2*octet].quad_sum_q + g_quad[2*octet + 1].quad_sum_q;
    end
  end

  for (genvar half = 0; half < MULT_LANES/16; half++) begin : g_half
    logic signed [19:0] half_sum_q;

    always_ff @(posedge lane_clk) begin
      half_sum_q <= g_octet[2*half].octet_sum_q + g_octet[2*half + 1].octet_sum_q;
    end
  end

  logic signed [20:0] dot_q;

  if (PHASES == 1) begin : g_root
    always_ff @(posedge lane_clk) begin
      dot_q <= g_half[0].half_sum_q + g_half[1].half_sum_q;
    end
  end else begin : g_accumulate
    // with 16 lanes the root adds the two phases of one pixel
    logic signed [19:0] phase_sum_q;

    always_ff @(posedge lane_clk) begin
      phase_sum_q <= g_half[0].half_sum_q;
      dot_q <= g_half[0].half_sum_q + phase_sum_q;
    end
  end

  // shift, round and saturate

  logic [3:0] coarse_select_q;
  logic [3:0] fine_select_q;
  logic       round_bank_q;

  // the shift is held as two one-hot selects, by 4 * (n / 4) and by n % 4
  always_ff @(posedge clk) begin
    if (dot_load && track_first_q[TRACK_STAGES-1]) begin
      coarse_select_q <= 4'b0001 << pass_shift_q[3:2];
      fine_select_q <= 4'b0001 << pass_shift_q[1:0];
      round_bank_q <= pass_bank_q;
    end
  end

  // the guard bit below the sum shifts down to s[n-1], which is the rounding
  // increment, and is zero for a shift of 0
  logic signed [22:0] guarded;
  logic signed [22:0] coarse;
  logic signed [22:0] scaled;
  logic signed [21:0] quotient;
  logic               increment;

  assign guarded = {dot_q[20], dot_q, 1'b0};

  always_comb begin
    coarse = '0;
    scaled = '0;
    for (int step = 0; step < 4; step++) begin
      if (coarse_select_q[step]) begin
        coarse = coarse | (guarded >>> (4 * step));
      end
    end
    for (int step = 0; step < 4; step++) begin
      if (fine_select_q[step]) begin
        scaled = scaled | (coarse >>> step);
      end
    end
  end

  assign quotient = scaled[22:1];
  assign increment = scaled[0];

  // saturation of quotient + increment is decided from the quotient alone, so
  // that it runs beside the 8-bit increment in place of after a 22-bit one
  // (a quotient of -129 rounded up gives -128, the saturated value itself)
  logic       at_top;
  logic       over_high;
  logic       over_low;
  logic [7:0] saturated;

  assign at_top = quotient == 22'sd127;
  assign over_high = (!quotient[21] && (|quotient[20:7])) || (at_top && increment);
  assign over_low = quotient[21] && !(&quotient[20:7]);

  assign saturated = over_high ? 8'h7f : over_low ? 8'h80 : quotient[7:0] + 8'(increment);

  logic [7:0] logit_code_q;
  logic       logit_valid_q;
  logic [6:0] logit_index_q;
  logic       logit_bank_q;

  always_ff @(posedge lane_clk) begin
    logit_code_q <= saturated;
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      logit_valid_q <= 1'b0;
    end else begin
      logit_valid_q <= dot_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (dot_valid_q) begin
      logit_index_q <= dot_first_q ? 7'd0 : logit_index_q + 1'b1;
      logit_bank_q <= round_bank_q;
    end
  end

  assign logit_valid = logit_valid_q;
  assign logit_code = logit_code_q;
  assign logit_index = logit_index_q;
  assign logit_bank = logit_bank_q;

  // checks

  always @(posedge clk) begin
    if (!rst_q && pass_start) begin
      assert (idle_q && !reading_q) else $error("pass_start while the logit array reads the window");
    end
  end

  // back-to-back passes overlap in the operand steps, so every step checks that
  // the staging and coefficient registers still hold its own pass
  logic                   pass_tag_q;
  logic [READ_PERIOD+1:1] read_tag_q;
  logic                   stage_tag_q;
  logic                   coef_tag_q;
  logic                   operand_tag_q;
  logic                   operand_tag;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      pass_tag_q <= 1'b0;
    end else if (pass_start) begin
      pass_tag_q <= !pass_tag_q;
    end
    read_tag_q <= {read_tag_q[READ_PERIOD:1], pass_tag_q};
    if (stage_enable) begin
      stage_tag_q <= read_tag_q[1];
    end
    if (coef_enable) begin
      coef_tag_q <= pass_tag_q;
    end
    operand_tag_q <= operand_tag;
  end

  always_comb begin
    operand_tag = 1'b0;
    for (int step = 0; step < READ_PERIOD; step++) begin
      if (read_delay_q[step + 2]) begin
        operand_tag = read_tag_q[step + 2];
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_q && operand_load) begin
      assert (stage_tag_q == operand_tag) else $error("staging register overwritten by the next pass");
      if (PHASES != 1) begin
        assert (coef_tag_q == operand_tag) else $error("coefficients of the next pass taken by this one");
      end
    end
    if (!rst_q && PHASES == 1 && track_valid_q[0]) begin
      assert (coef_tag_q == operand_tag_q) else $error("coefficients of the next pass taken by this one");
    end
    if (!rst_q && coef_load) begin
      assert (!pass_start && !start_delay_q[1]) else $error("pass_start within two cycles of the last");
    end
  end

endmodule
