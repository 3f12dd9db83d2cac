module tb_datapath;

  parameter int MULT_LANES = 32;

  localparam int PHASES = 32 / MULT_LANES;
  localparam int READ_PERIOD = 2 * PHASES;
  localparam int TILES = 10;
  localparam int PASSES_PER_TILE = 6;

  // window kinds
  localparam int WIN_LOW = 0;
  localparam int WIN_HIGH = 1;
  localparam int WIN_HALVES = 2;
  localparam int WIN_EXTREME = 3;
  localparam int WIN_RANDOM = 4;
  localparam int WIN_SIGNS = 5;

  // coefficient kinds
  localparam int COEF_LOW = 0;
  localparam int COEF_HIGH = 1;
  localparam int COEF_HALVES = 2;
  localparam int COEF_EXTREME = 3;
  localparam int COEF_RANDOM = 4;
  localparam int COEF_UNIT = 5;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;

  always #0.5 clk = !clk;

  logic         win_wr_en = 1'b0;
  logic [5:0]   win_wr_addr = '0;
  logic [255:0] win_wr_data_lo = '0;
  logic [255:0] win_wr_data_hi = '0;
  logic         win_wr_last = 1'b0;
  logic         win_loading_full;
  logic         win_swap = 1'b0;
  logic         win_rd_en;
  logic [5:0]   win_rd_addr;
  logic [255:0] win_rd_data_lo;
  logic [255:0] win_rd_data_hi;

  logic         pass_start = 1'b0;
  logic         pass_bank = 1'b0;
  logic [3:0]   pass_shift = '0;
  logic [255:0] coef_rd_data;
  logic [255:0] coef_pass = '0;
  logic [255:0] coef_noise = '0;
  logic         logit_idle;

  logic         logit_valid;
  logic [7:0]   logit_code;
  logic [6:0]   logit_index;
  logic         logit_bank;

  logic         prob_wr_en;
  logic [7:0]   prob_wr_data;
  logic [6:0]   prob_wr_index;
  logic         prob_wr_bank;
  logic [1:0]   prob_release = '0;
  logic [1:0]   prob_busy;
  logic [1:0]   prob_complete;
  logic [799:0] prob_bank0;
  logic [799:0] prob_bank1;

  mae_window_buffer window_buffer (
    .clk              (clk),
    .rst              (rst),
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

  mae_logit_array #(
    .MULT_LANES (MULT_LANES)
  ) logit_array (
    .clk            (clk),
    .rst            (rst),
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
    .rst           (rst),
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
    .rst           (rst),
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

  // stimulus and reference

  byte window_data [TILES][100][32];
  int  window_kind [TILES];
  int  pass_coef_kind [TILES][PASSES_PER_TILE];
  int  pass_shift_value [TILES][PASSES_PER_TILE];

  byte coef [32];
  byte expected [2][100];
  int  expected_pass [2];
  int  errors = 0;
  int  passes_checked = 0;
  int  cycle = 0;

  // coverage of the rounding and saturation corners, by shift
  int  seen_high [16];
  int  seen_low [16];
  int  seen_inside [16];
  int  seen_half_up [16];
  int  seen_half_down [16];
  int  seen_max_sum [16];
  int  seen_min_sum [16];

  function automatic byte extreme_byte();
    case ($urandom_range(6))
      0: return -8'sd128;
      1: return -8'sd127;
      2: return -8'sd1;
      3: return 8'sd0;
      4: return 8'sd1;
      5: return 8'sd126;
      default: return 8'sd127;
    endcase
  endfunction

  function automatic byte sign_byte();
    return ($urandom_range(1) == 0) ? -8'sd128 : 8'sd127;
  endfunction

  function automatic byte window_byte(input int kind, input int pixel, input int plane);
    byte value;
    value = byte'($urandom);
    case (kind)
      WIN_LOW: value = -8'sd128;
      WIN_HIGH: value = 8'sd127;
      WIN_EXTREME: value = extreme_byte();
      WIN_SIGNS: value = sign_byte();
      default: ;
    endcase
    return value;
  endfunction

  // planes 0 and 1 carry sums that sit exactly on rounding halves at shifts 7
  // and 15 for the halves coefficients {1, -128, 0, ...}
  task automatic fill_window(input int tile);
    for (int pixel = 0; pixel < 100; pixel++) begin
      for (int plane = 0; plane < 32; plane++) begin
        window_data[tile][pixel][plane] = window_byte(window_kind[tile], pixel, plane);
      end
      if (window_kind[tile] == WIN_HALVES) begin
        case ($urandom_range(4))
          0: begin
            window_data[tile][pixel][0] = 8'sd64;
          end
          1: begin
            window_data[tile][pixel][0] = -8'sd64;
          end
          2: begin
            window_data[tile][pixel][0] = 8'sd0;
            window_data[tile][pixel][1] = -8'sd128;
          end
          3: begin
            window_data[tile][pixel][0] = -8'sd128;
            window_data[tile][pixel][1] = 8'sd127;
          end
          default: ;
        endcase
      end
    end
  endtask

  function automatic byte coef_byte(input int kind, input int plane);
    byte value;
    value = byte'($urandom);
    case (kind)
      COEF_LOW: value = -8'sd128;
      COEF_HIGH: value = 8'sd127;
      COEF_HALVES: value = (plane == 0) ? 8'sd1 : (plane == 1) ? -8'sd128 : 8'sd0;
      COEF_EXTREME: value = extreme_byte();
      COEF_UNIT: value = (plane < 2) ? (($urandom_range(1) == 0) ? -8'sd1 : 8'sd1) : 8'sd0;
      default: ;
    endcase
    return value;
  endfunction

  function automatic int sigmoid_code(input int logit);
    real scaled;
    int  rounded;
    scaled = 256.0 / (1.0 + $exp(-real'(logit) / 16.0));
    rounded = int'($floor(scaled + 0.5));
    return (rounded > 255) ? 255 : rounded;
  endfunction

  task automatic predict(input int tile, input int shift, input int bank, input int pass);
    longint sum;
    longint half;
    longint logit;
    for (int pixel = 0; pixel < 100; pixel++) begin
      sum = 0;
      for (int plane = 0; plane < 32; plane++) begin
        sum += longint'(coef[plane]) * longint'(window_data[tile][pixel][plane]);
      end
      half = (shift == 0) ? 0 : (longint'(1) <<< (shift - 1));
      logit = (sum + half) >>> shift;
      if (shift > 0 && ((sum + half) % (longint'(1) <<< shift)) == 0) begin
        if (sum > 0) seen_half_up[shift]++;
        if (sum < 0) seen_half_down[shift]++;
      end
      if (sum == 524288) seen_max_sum[shift]++;
      if (sum == -520192) seen_min_sum[shift]++;
      if (logit > 127) begin
        logit = 127;
        seen_high[shift]++;
      end else if (logit < -128) begin
        logit = -128;
        seen_low[shift]++;
      end else begin
        seen_inside[shift]++;
      end
      expected[bank][pixel] = byte'(sigmoid_code(int'(logit)));
    end
    expected_pass[bank] = pass;
  endtask

  // test plan

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    window_kind[0] = WIN_LOW;
    window_kind[1] = WIN_HIGH;
    window_kind[2] = WIN_HALVES;
    window_kind[3] = WIN_EXTREME;
    window_kind[4] = WIN_RANDOM;
    window_kind[5] = WIN_SIGNS;
    for (int tile = 6; tile < TILES; tile++) begin
      window_kind[tile] = $urandom_range(WIN_SIGNS);
    end

    for (int tile = 0; tile < TILES; tile++) begin
      fill_window(tile);
      for (int pass = 0; pass < PASSES_PER_TILE; pass++) begin
        pass_shift_value[tile][pass] = (pass % 3 == 0) ? 0 : (pass % 3 == 1) ? 7 : 15;
        pass_coef_kind[tile][pass] = $urandom_range(COEF_UNIT);
      end
    end

    for (int pass = 0; pass < PASSES_PER_TILE; pass++) begin
      pass_coef_kind[0][pass] = (pass < 3) ? COEF_LOW : COEF_HIGH;
      pass_coef_kind[1][pass] = (pass < 3) ? COEF_LOW : COEF_HIGH;
      pass_coef_kind[2][pass] = (pass < 3) ? COEF_HALVES : COEF_RANDOM;
      pass_coef_kind[3][pass] = (pass < 3) ? COEF_EXTREME : COEF_UNIT;
      pass_coef_kind[5][pass] = COEF_EXTREME;
    end
    pass_shift_value[4][1] = 3;
    pass_shift_value[4][2] = 11;
    pass_shift_value[4][4] = 1;
    pass_shift_value[4][5] = 14;
  end

  // window loader

  initial begin
    wait (rst == 1'b0);
    for (int tile = 0; tile < TILES; tile++) begin
      @(negedge clk);
      while (win_loading_full) begin
        @(negedge clk);
      end
      for (int word = 0; word < 50; word++) begin
        if ($urandom_range(3) == 0) begin
          win_wr_en = 1'b0;
          @(negedge clk);
        end
        win_wr_en = 1'b1;
        win_wr_addr = 6'(word);
        win_wr_last = word == 49;
        for (int plane = 0; plane < 16; plane++) begin
          win_wr_data_lo[8*plane +: 8] = window_data[tile][2*word][plane];
          win_wr_data_lo[128 + 8*plane +: 8] = window_data[tile][2*word + 1][plane];
          win_wr_data_hi[8*plane +: 8] = window_data[tile][2*word][16 + plane];
          win_wr_data_hi[128 + 8*plane +: 8] = window_data[tile][2*word + 1][16 + plane];
        end
        @(negedge clk);
      end
      win_wr_en = 1'b0;
      win_wr_last = 1'b0;
      win_wr_data_lo = {8{$urandom}};
      win_wr_data_hi = {8{$urandom}};
    end
  end

  // pass issue, acting as the sequencer, which starts a pass three cycles after
  // logit_idle rises at the earliest

  int passes_issued = 0;
  logic [3:1] idle_delay = '0;
  logic [2:1] start_delay = '0;

  always @(posedge clk) begin
    idle_delay <= pass_start ? '0 : {idle_delay[2:1], logit_idle};
    start_delay <= {start_delay[1], pass_start};
  end

  initial begin
    int bank;
    repeat (6) @(negedge clk);
    rst = 1'b0;

    for (int tile = 0; tile < TILES; tile++) begin
      @(negedge clk);
      while (!(win_loading_full && logit_idle)) begin
        @(negedge clk);
      end
      win_swap = 1'b1;
      @(negedge clk);
      win_swap = 1'b0;

      for (int pass = 0; pass < PASSES_PER_TILE; pass++) begin
        bank = passes_issued % 2;
        for (int plane = 0; plane < 32; plane++) begin
          coef[plane] = coef_byte(pass_coef_kind[tile][pass], plane);
        end
        while (!(idle_delay[3] && !prob_busy[bank])) begin
          @(negedge clk);
        end
        if ($urandom_range(3) == 0) begin
          repeat ($urandom_range(1, 4)) @(negedge clk);
        end
        predict(tile, pass_shift_value[tile][pass], bank, passes_issued);
        pass_start = 1'b1;
        pass_bank = 1'(bank);
        pass_shift = 4'(pass_shift_value[tile][pass]);
        for (int plane = 0; plane < 32; plane++) begin
          coef_pass[8*plane +: 8] = coef[plane];
        end
        @(negedge clk);
        pass_start = 1'b0;
        pass_bank = 1'($urandom);
        pass_shift = 4'($urandom);
        passes_issued++;
      end
    end
  end

  // coefficient macro output is only valid two cycles after pass_start
  always @(posedge clk) begin
    coef_noise <= {8{$urandom}};
  end

  assign coef_rd_data = start_delay[2] ? coef_pass : coef_noise;

  // bank check and release

  int   release_wait [2] = '{-1, -1};
  logic [1:0] complete_seen = '0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    prob_release <= '0;
    for (int bank = 0; bank < 2; bank++) begin
      complete_seen[bank] <= prob_complete[bank];
      if (prob_complete[bank] && !complete_seen[bank]) begin
        for (int pixel = 0; pixel < 100; pixel++) begin
          logic [7:0] actual;
          actual = (bank == 0) ? prob_bank0[8*pixel +: 8] : prob_bank1[8*pixel +: 8];
          if (actual != 8'(expected[bank][pixel])) begin
            errors++;
            if (errors < 20) begin
              $display("MISMATCH pass %0d bank %0d pixel %0d: got %0d, expected %0d",
                       expected_pass[bank], bank, pixel, actual, 8'(expected[bank][pixel]));
            end
          end
        end
        passes_checked++;
        release_wait[bank] = $urandom_range(6);
      end else if (release_wait[bank] == 0) begin
        prob_release[bank] <= 1'b1;
        release_wait[bank] = -1;
      end else if (release_wait[bank] > 0) begin
        release_wait[bank]--;
      end
    end
  end

  // read schedule and latency

  int read_cycle [50];
  int start_cycle = 0;
  int start_spacing = 1 << 30;
  int next_index [2] = '{0, 0};
  int latency_checked = 0;

  always @(posedge clk) begin
    if (!rst && pass_start) begin
      if (start_cycle > 0 && cycle - start_cycle < start_spacing) begin
        start_spacing = cycle - start_cycle;
      end
      start_cycle = cycle;
    end
    if (win_rd_en) begin
      read_cycle[win_rd_addr] = cycle;
      if (cycle != start_cycle + 1 + READ_PERIOD * int'(win_rd_addr)) begin
        errors++;
        $display("READ word %0d at cycle %0d, pass started at %0d", win_rd_addr, cycle, start_cycle);
      end
    end
    if (prob_wr_en) begin
      int delay;
      int wanted;
      delay = cycle - read_cycle[prob_wr_index / 2];
      wanted = (prob_wr_index % 2 == 0) ? 10 + PHASES : 10 + 2 * PHASES;
      latency_checked++;
      if (delay != wanted) begin
        errors++;
        $display("LATENCY pixel %0d: %0d cycles from window read, expected %0d", prob_wr_index, delay, wanted);
      end
      if (int'(prob_wr_index) != next_index[prob_wr_bank]) begin
        errors++;
        $display("ORDER bank %0d: pixel %0d written, expected %0d", prob_wr_bank, prob_wr_index, next_index[prob_wr_bank]);
      end
      next_index[prob_wr_bank] = (prob_wr_index == 99) ? 0 : int'(prob_wr_index) + 1;
    end
  end

  // reset reaches the unit registers after two edges, and control outputs are
  // known from then on
  logic [8:0] control_outputs;

  assign control_outputs = {logit_idle, win_rd_en, logit_valid, prob_wr_en, prob_busy, prob_complete, win_loading_full};

  always @(posedge clk) begin
    if (cycle >= 2 && (^control_outputs === 1'bx)) begin
      errors++;
      $display("UNKNOWN control output at cycle %0d: %b", cycle, control_outputs);
    end
  end

  // end of test

  initial begin
    int missing;
    fork
      begin
        wait (passes_checked == TILES * PASSES_PER_TILE);
      end
      begin
        repeat (TILES * PASSES_PER_TILE * 300 + 2000) @(posedge clk);
        errors++;
        $display("TIMEOUT after %0d passes checked", passes_checked);
      end
    join_any
    repeat (20) @(posedge clk);

    missing = 0;
    foreach (seen_high[shift]) begin
      if (shift == 0 || shift == 7 || shift == 15) begin
        $display("shift %2d: high %0d, low %0d, inside %0d, half up %0d, half down %0d, max sum %0d, min sum %0d",
                 shift, seen_high[shift], seen_low[shift], seen_inside[shift], seen_half_up[shift],
                 seen_half_down[shift], seen_max_sum[shift], seen_min_sum[shift]);
      end
    end
    // no code saturates at shift 15, where the sum range maps to -16..16
    if (seen_high[0] == 0 || seen_low[0] == 0 || seen_inside[0] == 0) missing++;
    if (seen_high[7] == 0 || seen_low[7] == 0 || seen_inside[7] == 0) missing++;
    if (seen_half_up[7] == 0 || seen_half_down[7] == 0) missing++;
    if (seen_half_up[15] == 0 || seen_half_down[15] == 0) missing++;
    foreach (seen_max_sum[shift]) begin
      if ((shift == 0 || shift == 7 || shift == 15) && (seen_max_sum[shift] == 0 || seen_min_sum[shift] == 0)) begin
        missing++;
      end
    end
    if (missing != 0) begin
      errors++;
      $display("COVERAGE %0d corner groups not reached", missing);
    end

    // the earliest start is three cycles after the last read of the pass before
    if (start_spacing != 49 * READ_PERIOD + 4) begin
      errors++;
      $display("SPACING closest pass starts %0d cycles apart, expected %0d", start_spacing, 49 * READ_PERIOD + 4);
    end

    $display("MULT_LANES %0d: %0d passes checked, %0d probability writes timed, closest pass starts %0d cycles apart, %0d errors",
             MULT_LANES, passes_checked, latency_checked, start_spacing, errors);
    if (errors == 0 && passes_checked == TILES * PASSES_PER_TILE) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
