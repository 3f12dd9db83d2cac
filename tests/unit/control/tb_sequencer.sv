`timescale 1ps / 1ps

module tb_sequencer;

  localparam int LOGIT_LAST_READ = 99;
  localparam int READ_PERIOD = 4;
  localparam int BANK_COMPLETE = 112;
  localparam int UPSAMPLE_CYCLES = 128;

  logic clk;
  logic rst;
  int   cycle;

  initial begin
    clk = 1'b0;
    forever begin
      #445 clk = 1'b1;
      #444 clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // instance ingest side
  logic        frame_begin;
  logic [4:0]  frame_tiles_x;
  logic [4:0]  frame_tiles_y;
  logic [3:0]  frame_shift;
  logic [7:0]  frame_threshold;
  logic        list_done;
  logic [6:0]  record_count;
  logic        admit;
  logic        box_rd_en;
  logic [5:0]  box_rd_addr;
  logic [63:0] box_rd_data;
  logic        coef_rd_en;
  logic [5:0]  coef_rd_addr;

  // datapath side
  logic        win_loading_full;
  logic        win_swap;
  logic        logit_idle;
  logic [1:0]  prob_busy;
  logic        pass_start;
  logic        pass_bank;
  logic [3:0]  pass_shift;
  logic        desc_valid;
  logic        desc_ready;
  logic [44:0] desc_data;

  mae_sequencer sequencer (
    .clk              (clk),
    .rst              (rst),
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

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors < 30) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // box memory, one registered read a cycle
  logic [63:0] box_memory [64];
  logic        list_loading;
  logic [2:1]  box_read_q;
  logic [5:0]  box_addr_q [2:1];

  always @(posedge clk) begin
    if (box_rd_en) begin
      box_rd_data <= box_memory[box_rd_addr];
    end else begin
      box_rd_data <= 'x;
    end
    if (list_loading && (box_rd_en || coef_rd_en)) begin
      fail("memory read while the next list is loading");
    end
    box_read_q <= {box_read_q[1], box_rd_en};
    box_addr_q[1] <= box_rd_addr;
    box_addr_q[2] <= box_addr_q[1];
    if (coef_rd_en && !(box_read_q[2] && box_addr_q[2] == coef_rd_addr)) begin
      fail("coefficient read does not follow the pass's box read by two cycles");
    end
  end

  // every scan reads records 0 to N-1 in order, one read a cycle apart from pass reads,
  // which come a cycle before pass_start
  int scan_next;

  always @(posedge clk) begin
    if (rst || list_done) begin
      scan_next <= 0;
    end else if (box_read_q[1] && !pass_start) begin
      if (int'(box_addr_q[1]) != scan_next) begin
        fail($sformatf("scan read record %0d, expected %0d", box_addr_q[1], scan_next));
      end
      scan_next <= (scan_next + 1 == int'(record_count)) ? 0 : scan_next + 1;
    end
  end

  // issue waits for queue room, so a descriptor is taken as soon as it is offered
  always @(posedge clk) begin
    if (!rst && desc_valid && !desc_ready) begin
      fail($sformatf("descriptor offered to a full queue %0d %h", queue.size(), desc_data));
    end
  end

  // window buffer: the next window is complete a window time after the loading side frees
  int load_timer;
  int window_cycles;
  int swaps;

  always @(posedge clk) begin
    if (rst) begin
      win_loading_full <= 1'b0;
      load_timer <= 0;
      swaps <= 0;
    end else if (win_swap) begin
      if (!win_loading_full) begin
        fail("swap without a full loading window");
      end
      if (!logit_idle) begin
        fail("swap while the logit array reads the active window");
      end
      swaps <= swaps + 1;
      win_loading_full <= 1'b0;
      load_timer <= 0;
    end else if (!win_loading_full) begin
      if (load_timer >= window_cycles - 1) begin
        win_loading_full <= 1'b1;
      end
      load_timer <= load_timer + 1;
    end
  end

  // logit array and probability banks, idle from the last window read of a pass at 32 lanes;
  // at 16 lanes the next pass must read one read period after that read at the earliest
  int   logit_timer;
  int   last_read_cycle;
  int   complete_timer [2];
  logic [1:0] complete;

  always @(posedge clk) begin
    if (rst) begin
      logit_idle <= 1'b1;
      logit_timer <= 0;
      last_read_cycle <= -READ_PERIOD;
      prob_busy <= '0;
      complete <= '0;
    end else begin
      if (pass_start) begin
        if (!logit_idle) begin
          fail("pass_start while the logit array is busy");
        end
        if (cycle + 1 < last_read_cycle + READ_PERIOD) begin
          fail($sformatf("pass reads %0d cycles after the last read", cycle + 1 - last_read_cycle));
        end
        if (prob_busy[pass_bank]) begin
          fail($sformatf("pass_start on busy bank %0d", pass_bank));
        end
        logit_idle <= 1'b0;
        logit_timer <= LOGIT_LAST_READ - 1;
        last_read_cycle <= cycle + LOGIT_LAST_READ;
        prob_busy[pass_bank] <= 1'b1;
        complete[pass_bank] <= 1'b0;
        complete_timer[pass_bank] <= BANK_COMPLETE;
      end else if (logit_timer > 1) begin
        logit_timer <= logit_timer - 1;
      end else if (logit_timer == 1) begin
        logit_timer <= 0;
        logit_idle <= 1'b1;
      end
      for (int bank = 0; bank < 2; bank++) begin
        if (!(pass_start && pass_bank == 1'(bank)) && prob_busy[bank] && !complete[bank]) begin
          if (complete_timer[bank] == 1) begin
            complete[bank] <= 1'b1;
          end
          complete_timer[bank] <= complete_timer[bank] - 1;
        end
      end
      if (release_bank[0]) begin
        prob_busy[0] <= 1'b0;
      end
      if (release_bank[1]) begin
        prob_busy[1] <= 1'b0;
      end
    end
  end

  // upsampler: four-entry queue, one pass of 128 label words at a time
  logic [44:0] queue [$];
  logic [1:0]  release_bank;
  int          upsample_timer;
  logic        upsample_bank;
  int          upsample_starts [$];
  logic        upsample_hold;

  always @(posedge clk) begin
    if (rst) begin
      upsample_timer <= 0;
      release_bank <= '0;
      desc_ready <= 1'b1;
      queue.delete();
    end else begin
      release_bank <= '0;
      if (upsample_timer > 1) begin
        upsample_timer <= upsample_timer - 1;
      end else if (upsample_timer == 1) begin
        upsample_timer <= 0;
        release_bank[upsample_bank] <= 1'b1;
      end
      if (!upsample_hold && queue.size() > 0 && (upsample_timer == 0 || upsample_timer == 1)) begin
        if (!queue[0][0]) begin
          void'(queue.pop_front());
        end else if (complete[queue[0][41]] && !(upsample_timer == 1 && upsample_bank == queue[0][41])) begin
          upsample_bank <= queue[0][41];
          upsample_timer <= UPSAMPLE_CYCLES;
          upsample_starts.push_back(cycle);
          void'(queue.pop_front());
        end
      end
      if (desc_valid && desc_ready) begin
        queue.push_back(desc_data);
        check_descriptor(desc_data);
      end
      desc_ready <= queue.size() < 4;
    end
  end

  // expected descriptors and pass order
  logic [44:0] expected [$];
  int          coef_ids [$];
  int          pass_count;
  int          passes_in_frame;
  int          frame_passes;
  logic [3:0]  expected_shift;
  int          desc_pass_index;
  int          pass_tiles [$];
  int          tile_base;

  always @(posedge clk) begin
    if (rst) begin
      pass_count <= 0;
    end else if (pass_start) begin
      if (pass_bank !== 1'(pass_count % 2)) begin
        fail("probability banks do not alternate");
      end
      if (pass_tiles.size() == 0) begin
        fail("pass_start with no pass expected");
      end else if (swaps != pass_tiles[0] + 1) begin
        fail($sformatf("pass of tile %0d issued after %0d window swaps", pass_tiles[0], swaps));
      end
      if (pass_tiles.size() != 0) begin
        void'(pass_tiles.pop_front());
      end
      if (pass_shift !== expected_shift) begin
        fail($sformatf("pass_shift %0d, expected %0d", pass_shift, expected_shift));
      end
      pass_count <= pass_count + 1;
      passes_in_frame <= passes_in_frame + 1;
    end
  end

  logic start_q;

  always @(posedge clk) begin
    start_q <= pass_start;
    if (coef_rd_en !== start_q) begin
      fail("coefficient read is not one cycle after pass_start");
    end
    if (coef_rd_en) begin
      coef_ids.push_back(int'(coef_rd_addr) + 1);
    end
  end

  task automatic check_descriptor(input logic [44:0] got);
    logic [44:0] want;
    if (expected.size() == 0) begin
      fail($sformatf("unexpected descriptor %h", got));
      return;
    end
    want = expected.pop_front();
    if (want[0]) begin
      want[41] = 1'(desc_pass_index % 2);
      desc_pass_index++;
      if (got !== want) begin
        fail($sformatf("descriptor %h, expected %h", got, want));
      end
      if (coef_ids.size() == 0 || coef_ids.pop_front() != int'(got[8:1])) begin
        fail("coefficient read and descriptor name different records");
      end
    end else begin
      if (got[0] !== 1'b0 || got[44:42] !== want[44:42]) begin
        fail($sformatf("empty-tile descriptor %h, expected flags %b", got, want[44:42]));
      end
    end
  endtask

  function automatic logic [63:0] box(input logic [9:0] x0, input logic [9:0] y0, input logic [9:0] x1,
                                      input logic [9:0] y1, input bit present);
    return {7'd0, present, 8'd0, 8'd0, y1, x1, y0, x0};
  endfunction

  function automatic int clip(input int value, input int low, input int high);
    if (value < low) begin
      return low;
    end
    if (value > high) begin
      return high;
    end
    return value;
  endfunction

  // descriptors of a frame, in tile and index order
  task automatic expect_frame(input int tiles_x, input int tiles_y, input logic [7:0] threshold,
                              input logic [63:0] boxes [], output int passes);
    passes = 0;
    for (int ty = 0; ty < tiles_y; ty++) begin
      for (int tx = 0; tx < tiles_x; tx++) begin
        int hits [$];
        logic [3:0] edges;
        logic frame_last;
        edges = {ty == tiles_y - 1, ty == 0, tx == tiles_x - 1, tx == 0};
        frame_last = tx == tiles_x - 1 && ty == tiles_y - 1;
        for (int q = 0; q < boxes.size(); q++) begin
          int x0;
          int y0;
          int x1;
          int y1;
          x0 = int'(boxes[q][9:0]);
          y0 = int'(boxes[q][19:10]);
          x1 = int'(boxes[q][29:20]);
          y1 = int'(boxes[q][39:30]);
          if (boxes[q][56] && x0 <= x1 && y0 <= y1 && x0 <= 32 * tx + 31 && x1 >= 32 * tx
              && y0 <= 32 * ty + 31 && y1 >= 32 * ty) begin
            hits.push_back(q);
          end
        end
        if (hits.size() == 0) begin
          expected.push_back({frame_last, 2'b11, 1'b0, 8'd0, edges, 20'd0, 8'd0, 1'b0});
        end
        for (int h = 0; h < hits.size(); h++) begin
          int q;
          logic [44:0] want;
          q = hits[h];
          want = '0;
          want[0] = 1'b1;
          want[8:1] = 8'(q + 1);
          want[13:9] = 5'(clip(int'(boxes[q][9:0]) - 32 * tx, 0, 31));
          want[18:14] = 5'(clip(int'(boxes[q][29:20]) - 32 * tx, 0, 31));
          want[23:19] = 5'(clip(int'(boxes[q][19:10]) - 32 * ty, 0, 31));
          want[28:24] = 5'(clip(int'(boxes[q][39:30]) - 32 * ty, 0, 31));
          want[32:29] = edges;
          want[40:33] = threshold;
          want[42] = h == 0;
          want[43] = h == hits.size() - 1;
          want[44] = h == hits.size() - 1 && frame_last;
          expected.push_back(want);
          pass_tiles.push_back(tile_base + ty * tiles_x + tx);
          passes++;
        end
      end
    end
    tile_base += tiles_x * tiles_y;
  endtask

  // one list: waits for admit, loads at five cycles a record, then checks admission
  task automatic run_frame(input int tiles_x, input int tiles_y, input logic [3:0] shift,
                           input logic [7:0] threshold, input logic [63:0] boxes []);
    int passes;
    @(posedge clk);
    while (!admit) begin
      @(posedge clk);
    end
    #100;
    expect_frame(tiles_x, tiles_y, threshold, boxes, passes);
    frame_begin = 1'b1;
    frame_tiles_x = 5'(tiles_x);
    frame_tiles_y = 5'(tiles_y);
    frame_shift = shift;
    frame_threshold = threshold;
    list_loading = 1'b1;
    @(posedge clk);
    #100;
    frame_begin = 1'b0;
    if (admit) begin
      fail("admit high after frame_begin");
    end
    frame_passes = passes;
    passes_in_frame = 0;
    expected_shift = shift;
    for (int q = 0; q < boxes.size(); q++) begin
      box_memory[q] = boxes[q];
      repeat (5) @(posedge clk);
    end
    #100;
    list_loading = 1'b0;
    list_done = 1'b1;
    record_count = 7'(boxes.size());
    @(posedge clk);
    #100;
    list_done = 1'b0;
  endtask

  // admit rises only once every pass of the frame has been issued
  logic admit_q;

  always @(posedge clk) begin
    admit_q <= admit;
    if (!rst && admit && !admit_q && passes_in_frame != frame_passes) begin
      fail($sformatf("admit rose after %0d of %0d passes", passes_in_frame, frame_passes));
    end
  end

  task automatic wait_drained;
    int timeout;
    timeout = 0;
    while ((expected.size() != 0 || queue.size() != 0 || upsample_timer != 0) && timeout < 200000) begin
      @(posedge clk);
      timeout++;
    end
    if (expected.size() != 0) begin
      fail($sformatf("%0d descriptors never arrived", expected.size()));
    end
  endtask

  // label writes of consecutive passes start exactly one pass apart
  task automatic check_cadence(input int first, input int count);
    for (int i = first + 1; i < first + count; i++) begin
      if (upsample_starts[i] - upsample_starts[i-1] != UPSAMPLE_CYCLES) begin
        fail($sformatf("pass %0d starts %0d cycles after the previous one", i - first,
                       upsample_starts[i] - upsample_starts[i-1]));
      end
    end
    $display("FIGURE cycles_per_instance_tile %0.3f",
             real'(upsample_starts[first + count - 1] + UPSAMPLE_CYCLES - upsample_starts[first]) / count);
  endtask

  initial begin
    logic [63:0] boxes [];
    int first;

    cycle = 0;
    rst = 1'b1;
    frame_begin = 1'b0;
    list_done = 1'b0;
    list_loading = 1'b0;
    record_count = '0;
    frame_tiles_x = '0;
    frame_tiles_y = '0;
    frame_shift = '0;
    frame_threshold = '0;
    expected_shift = '0;
    desc_pass_index = 0;
    tile_base = 0;
    window_cycles = 100;
    upsample_hold = 1'b0;
    passes_in_frame = 0;
    frame_passes = 0;
    repeat (5) @(posedge clk);
    #100;
    rst = 1'b0;

    // mixed boxes on a 3 by 2 frame
    boxes = new[11];
    boxes[9] = box(20, 5, 10, 8, 1'b1);
    boxes[10] = box(40, 20, 50, 10, 1'b1);
    boxes[0] = box(0, 0, 95, 63, 1'b1);
    boxes[1] = box(40, 10, 50, 20, 1'b1);
    boxes[2] = box(5, 5, 90, 60, 1'b0);
    boxes[3] = box(70, 40, 20, 50, 1'b1);
    boxes[4] = box(63, 31, 64, 32, 1'b1);
    boxes[5] = box(90, 50, 1000, 900, 1'b1);
    boxes[6] = box(96, 0, 200, 63, 1'b1);
    boxes[7] = box(31, 0, 32, 0, 1'b1);
    boxes[8] = box(0, 63, 0, 63, 1'b1);
    run_frame(3, 2, 4'd5, 8'd77, boxes);
    wait_drained();
    $display("mixed frame done at cycle %0d", cycle);

    // full rate: 4 by 4 tiles, 8 boxes over every tile
    boxes = new[8];
    for (int q = 0; q < 8; q++) begin
      boxes[q] = box(10'(q), 10'(q), 10'(127 - q), 10'(127 - q), 1'b1);
    end
    first = upsample_starts.size();
    run_frame(4, 4, 4'd9, 8'd128, boxes);
    wait_drained();
    check_cadence(first, 128);

    // a frame with no instances, an all-outside frame, then back-to-back frames
    boxes = new[1];
    boxes[0] = box(0, 0, 10, 10, 1'b0);
    run_frame(2, 2, 4'd1, 8'd1, boxes);
    boxes = new[2];
    boxes[0] = box(200, 0, 300, 10, 1'b1);
    boxes[1] = box(0, 100, 10, 200, 1'b1);
    run_frame(2, 2, 4'd2, 8'd2, boxes);
    boxes = new[3];
    boxes[0] = box(0, 0, 31, 31, 1'b1);
    boxes[1] = box(0, 0, 0, 0, 1'b1);
    boxes[2] = box(31, 31, 31, 31, 1'b1);
    run_frame(1, 1, 4'd3, 8'd3, boxes);
    boxes = new[4];
    boxes[0] = box(10, 10, 40, 40, 1'b1);
    boxes[1] = box(0, 0, 2, 2, 1'b0);
    boxes[2] = box(33, 0, 63, 31, 1'b1);
    boxes[3] = box(0, 33, 31, 63, 1'b1);
    run_frame(2, 2, 4'd15, 8'd200, boxes);
    wait_drained();
    $display("short frames done at cycle %0d", cycle);

    // long scans overlapping pass issue
    boxes = new[64];
    for (int q = 0; q < 64; q++) begin
      boxes[q] = box(10'(q), 10'(q % 7), 10'(40 + q), 10'(50 + q % 5), q % 9 != 3);
    end
    run_frame(3, 2, 4'd8, 8'd90, boxes);
    wait_drained();
    $display("long scans done at cycle %0d", cycle);

    // slow windows, then a held descriptor queue with empty tiles and passes
    window_cycles = 700;
    boxes = new[3];
    boxes[0] = box(0, 0, 63, 63, 1'b1);
    boxes[1] = box(32, 32, 40, 40, 1'b1);
    boxes[2] = box(0, 40, 10, 50, 1'b1);
    run_frame(2, 2, 4'd6, 8'd60, boxes);
    wait_drained();
    window_cycles = 20;
    upsample_hold = 1'b1;
    boxes = new[2];
    boxes[0] = box(0, 0, 10, 10, 1'b0);
    boxes[1] = box(100, 40, 120, 60, 1'b1);
    run_frame(10, 3, 4'd7, 8'd70, boxes);
    repeat (3000) @(posedge clk);
    if (queue.size() != 4 || desc_ready) begin
      fail("descriptor queue did not fill while held");
    end
    upsample_hold = 1'b0;
    wait_drained();
    window_cycles = 100;
    $display("held queue done at cycle %0d", cycle);

    // 64 records on one tile and 20 by 1 tiles
    boxes = new[64];
    for (int q = 0; q < 64; q++) begin
      boxes[q] = box(10'(q % 32), 10'(q / 2), 31, 31, 1'b1);
    end
    run_frame(1, 1, 4'd0, 8'd0, boxes);
    boxes = new[3];
    boxes[0] = box(0, 0, 639, 31, 1'b1);
    boxes[1] = box(300, 5, 310, 6, 1'b1);
    boxes[2] = box(608, 0, 639, 0, 1'b1);
    run_frame(20, 1, 4'd4, 8'd4, boxes);
    wait_drained();

    if (errors == 0) begin
      $display("PASS tb_sequencer (%0d passes)", pass_count);
    end else begin
      $display("FAIL tb_sequencer: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #2_000_000_000;
    $display("FAIL tb_sequencer: timeout");
    $fatal(1);
  end

endmodule
