`timescale 1ps / 1ps

module tb_ring_config;

  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ = 4'd2;
  localparam logic [3:0] OP_WRITE_REPLY = 4'd9;
  localparam logic [3:0] OP_READ_REPLY = 4'd10;

  localparam logic [21:0] DEFAULT_SET = {5'd20, 5'd20, 4'd0, 8'd128};

  logic clk;
  logic ring_clk;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  initial begin
    clk = 1'b0;
    ring_clk = 1'b0;
    ring_edge = 0;
  end

  always begin
    #445 clk = 1'b1;
    #444 clk = 1'b0;
  end

  initial begin
    #1234;
    forever begin
      #2500 ring_clk = ~ring_clk;
    end
  end

  // reset synchronizers and first tree level, as in the top
  logic core_pin_sync;
  logic ring_pin_on_core;
  logic ring_pin_sync;
  logic core_pin_on_ring;
  logic core_rst;
  logic core_xing_rst;
  logic ring_rst;
  logic ring_xing_rst;
  logic ring_core_rst;

  mae_sync core_reset_sync (.clk(clk), .d(rst_n), .q(core_pin_sync));
  mae_sync ring_reset_on_core_sync (.clk(clk), .d(ring_rst_n), .q(ring_pin_on_core));
  mae_sync ring_reset_sync (.clk(ring_clk), .d(ring_rst_n), .q(ring_pin_sync));
  mae_sync core_reset_on_ring_sync (.clk(ring_clk), .d(rst_n), .q(core_pin_on_ring));

  always_ff @(posedge clk) begin
    core_rst <= ~core_pin_sync;
    core_xing_rst <= ~core_pin_sync | ~ring_pin_on_core;
  end

  always_ff @(posedge ring_clk) begin
    ring_rst <= ~ring_pin_sync;
    ring_xing_rst <= ~ring_pin_sync | ~core_pin_on_ring;
    ring_core_rst <= ~core_pin_on_ring;
  end

  // units under test
  logic        ring_in_valid = 1'b0;
  logic [47:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [47:0] ring_out_data;
  logic        commit;
  logic [4:0]  commit_tiles_x;
  logic [4:0]  commit_tiles_y;
  logic [3:0]  commit_shift;
  logic [7:0]  commit_threshold;
  logic        status_pending;
  logic        status_ready;
  logic        status_busy;
  logic [7:0]  status_frames;
  logic        cfg_valid;
  logic [4:0]  cfg_tiles_x;
  logic [4:0]  cfg_tiles_y;
  logic [3:0]  cfg_shift;
  logic [7:0]  cfg_threshold;
  logic        frame_begin = 1'b0;
  logic        frame_end = 1'b0;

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
    .status_pending   (status_pending),
    .status_ready     (status_ready),
    .status_busy      (status_busy),
    .status_frames    (status_frames)
  );

  mae_config_sync crossing (
    .ring_clk         (ring_clk),
    .ring_xing_rst    (ring_xing_rst),
    .ring_core_rst    (ring_core_rst),
    .commit           (commit),
    .commit_tiles_x   (commit_tiles_x),
    .commit_tiles_y   (commit_tiles_y),
    .commit_shift     (commit_shift),
    .commit_threshold (commit_threshold),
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
    .frame_begin      (frame_begin),
    .frame_end        (frame_end)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  // sets the core may hold while cfg_valid is high
  logic [21:0] allowed [$];
  logic [21:0] cfg_set;

  assign cfg_set = {cfg_tiles_y, cfg_tiles_x, cfg_shift, cfg_threshold};

  // the start state is random, so checking starts once the first reset has reached the crossing
  logic checking;

  initial begin
    checking = 1'b0;
    #15000;
    checking = 1'b1;
  end

  always @(posedge clk) begin
    if (checking && cfg_valid) begin
      if (!(cfg_set inside {allowed})) begin
        fail($sformatf("core holds set %h, not one that was committed", cfg_set));
      end
    end
  end

  // READY may only rise once the core holds a configuration
  logic ready_seen;

  always @(posedge ring_clk) begin
    #1;
    if (checking && status_ready && !ready_seen && !cfg_valid) begin
      fail("READY rose while the core held no configuration");
    end
    ready_seen <= status_ready;
  end

  // ring access, one word a cycle
  task automatic ring_word(input logic [47:0] word, output logic [47:0] reply, output logic reply_valid);
    @(posedge ring_clk);
    #100;
    ring_in_valid = 1'b1;
    ring_in_data = word;
    @(posedge ring_clk);
    #100;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    reply = ring_out_data;
    reply_valid = ring_out_valid;
  endtask

  // words on consecutive edges, each reply checked one cycle after its word
  task automatic ring_burst(input logic [47:0] words [], input logic [47:0] expected []);
    @(posedge ring_clk);
    for (int i = 0; i < words.size(); i++) begin
      #100;
      ring_in_valid = 1'b1;
      ring_in_data = words[i];
      @(posedge ring_clk);
      #1;
      if (!ring_out_valid || ring_out_data !== expected[i]) begin
        fail($sformatf("burst word %0d: reply %b %h, expected %h", i, ring_out_valid, ring_out_data, expected[i]));
      end
    end
    #100;
    ring_in_valid = 1'b0;
  endtask

  task automatic reg_write(input logic [7:0] index, input logic [31:0] data);
    logic [47:0] reply;
    logic        reply_valid;
    ring_word({OP_WRITE, 4'd1, index, data}, reply, reply_valid);
    if (!reply_valid || reply !== {OP_WRITE_REPLY, 4'd1, index, data}) begin
      fail($sformatf("write %0d: reply %b %h", index, reply_valid, reply));
    end
  endtask

  task automatic reg_read(input logic [7:0] index, output logic [31:0] data);
    logic [47:0] reply;
    logic        reply_valid;
    ring_word({OP_READ, 4'd1, index, 32'hdead_beef}, reply, reply_valid);
    if (!reply_valid || reply[47:32] !== {OP_READ_REPLY, 4'd1, index}) begin
      fail($sformatf("read %0d: reply %b %h", index, reply_valid, reply));
    end
    data = reply[31:0];
  endtask

  task automatic expect_read(input logic [7:0] index, input logic [31:0] expected);
    logic [31:0] data;
    reg_read(index, data);
    if (data !== expected) begin
      fail($sformatf("register %0d reads %h, expected %h", index, data, expected));
    end
  endtask

  task automatic pass_through(input logic [47:0] word);
    logic [47:0] reply;
    logic        reply_valid;
    ring_word(word, reply, reply_valid);
    if (!reply_valid || reply !== word) begin
      fail($sformatf("word %h passed as %b %h", word, reply_valid, reply));
    end
  endtask

  task automatic write_set(input logic [21:0] set);
    reg_write(8'd1, {19'd0, set[21:17], 3'd0, set[16:12]});
    reg_write(8'd2, {28'd0, set[11:8]});
    reg_write(8'd3, {24'd0, set[7:0]});
  endtask

  task automatic wait_ring(input int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  // waits for PENDING to clear and the core to hold the set
  task automatic expect_core_set(input logic [21:0] set, input int limit);
    logic [31:0] status;
    int          cycles;
    cycles = 0;
    do begin
      reg_read(8'd4, status);
      cycles++;
    end while ((status[0] || !status[1]) && cycles < limit);
    if (status[0] || !status[1]) begin
      fail($sformatf("status %h after %0d reads", status, cycles));
    end
    if (!cfg_valid || cfg_set !== set) begin
      fail($sformatf("core holds %b %h, expected %h", cfg_valid, cfg_set, set));
    end
  endtask

  task automatic pulse_core(ref logic signal);
    @(posedge clk);
    #100;
    signal = 1'b1;
    @(posedge clk);
    #100;
    signal = 1'b0;
  endtask

  // the ring end must show the core's state within 8 ring cycles, and STATUS must read it
  task automatic expect_status(input logic busy, input logic [7:0] frames);
    logic [31:0] status;
    int          cycles;
    cycles = 0;
    while ((status_busy !== busy || status_frames !== frames) && cycles < 8) begin
      @(posedge ring_clk);
      #1;
      cycles++;
    end
    if (status_busy !== busy || status_frames !== frames) begin
      fail($sformatf("status busy %b frames %0d after 8 ring cycles, expected %b %0d",
                     status_busy, status_frames, busy, frames));
    end
    reg_read(8'd4, status);
    if (status[2] !== busy || status[15:8] !== frames) begin
      fail($sformatf("STATUS reads %h, expected busy %b frames %0d", status, busy, frames));
    end
  endtask

  task automatic release_both;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #30000;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
  endtask

  // reset at minimum length, starting a given number of core cycles after a commit
  task automatic reset_during_transfer(input int kind, input int offset, input logic [21:0] set);
    reg_write(8'd0, 32'd1);
    repeat (offset) @(posedge clk);
    #37;
    if (kind != 1) begin
      rst_n = 1'b0;
    end
    if (kind != 0) begin
      ring_rst_n = 1'b0;
    end
    if (kind == 0) begin
      repeat (24) @(posedge clk);
    end else begin
      repeat (4) @(posedge ring_clk);
    end
    #37;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_ring(12);
    expect_core_set((kind == 0) ? set : DEFAULT_SET, 40);
  endtask

  // ring words across a ring reset: taken up to E2, dropped from E3 to R2, first at R3
  int ring_edge;
  logic [31:0] seen_tags [$];

  always @(posedge ring_clk) begin
    ring_edge <= ring_edge + 1;
    #1;
    if (ring_out_valid && ring_out_data[43:40] == 4'd5) begin
      seen_tags.push_back(ring_out_data[31:0]);
    end
  end

  task automatic ring_reset_window;
    int first_low;
    int taken_last;
    int taken_first;
    logic [31:0] tag;
    seen_tags.delete();
    @(posedge ring_clk);
    first_low = ring_edge + 4;
    for (int step = 0; step < 16; step++) begin
      #100;
      ring_in_valid = 1'b1;
      ring_in_data = {4'd3, 4'd5, 8'd0, 32'(ring_edge + 1)};
      if (ring_edge + 1 == first_low) begin
        ring_rst_n = 1'b0;
      end
      if (ring_edge + 1 == first_low + 4) begin
        ring_rst_n = 1'b1;
      end
      @(posedge ring_clk);
    end
    #100;
    ring_in_valid = 1'b0;
    @(posedge ring_clk);
    #200;
    // E0 is first_low, R0 is first_low + 4
    taken_last = first_low + 2;
    taken_first = first_low + 4 + 3;
    for (int i = 0; i < seen_tags.size(); i++) begin
      tag = seen_tags[i];
      if (int'(tag) > taken_last && int'(tag) < taken_first) begin
        fail($sformatf("word of edge E%0d passed during ring reset", int'(tag) - first_low));
      end
    end
    if (!(32'(taken_last) inside {seen_tags})) begin
      fail("word at E2 was not taken");
    end
    if (!(32'(taken_first) inside {seen_tags})) begin
      fail("word at R3 was not taken");
    end
  endtask

  initial begin


    allowed.push_back(DEFAULT_SET);

    // first release sends the reset set
    #20000;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_ring(12);
    expect_core_set(DEFAULT_SET, 40);
    expect_read(8'd4, 32'h0000_0002);

    // pass-through and replies
    pass_through({4'd1, 4'd2, 8'd1, 32'h0000_0303});
    pass_through({4'd2, 4'd0, 8'd3, 32'h1234_5678});
    pass_through({OP_WRITE_REPLY, 4'd1, 8'd1, 32'h0000_0505});
    pass_through({OP_READ_REPLY, 4'd1, 8'd3, 32'h0000_0011});
    pass_through({4'd5, 4'd1, 8'd1, 32'h0000_0404});

    // registers and clamping
    expect_read(8'd1, 32'h0000_1414);
    expect_read(8'd2, 32'h0000_0000);
    expect_read(8'd3, 32'h0000_0080);
    expect_read(8'd0, 32'h0000_0000);
    expect_read(8'd5, 32'h0000_0000);
    expect_read(8'd200, 32'h0000_0000);
    reg_write(8'd1, 32'h0000_0000);
    expect_read(8'd1, 32'h0000_0101);
    reg_write(8'd1, 32'hffff_ffff);
    expect_read(8'd1, 32'h0000_1414);
    reg_write(8'd1, 32'h0000_0719);
    expect_read(8'd1, 32'h0000_0714);
    reg_write(8'd2, 32'hffff_abcd);
    expect_read(8'd2, 32'h0000_000d);
    reg_write(8'd3, 32'h0000_1234);
    expect_read(8'd3, 32'h0000_0034);
    reg_write(8'd4, 32'hffff_ffff);
    reg_write(8'd9, 32'hffff_ffff);
    expect_read(8'd4, 32'h0000_0002);

    // staged values stay out of the core until COMMIT
    wait_ring(20);
    if (cfg_set !== DEFAULT_SET) begin
      fail("staged values reached the core without a commit");
    end
    reg_write(8'd0, 32'h0000_0002);
    wait_ring(20);
    if (cfg_set !== DEFAULT_SET) begin
      fail("a write of 0 to COMMIT committed");
    end

    // commit and PENDING
    allowed.push_back({5'd7, 5'd20, 4'd13, 8'h34});
    reg_write(8'd0, 32'd1);
    expect_read(8'd4, 32'h0000_0003);
    expect_core_set({5'd7, 5'd20, 4'd13, 8'h34}, 40);

    // a commit during a transfer is sent after it
    write_set({5'd3, 5'd4, 4'd9, 8'd100});
    allowed.push_back({5'd3, 5'd4, 4'd9, 8'd100});
    reg_write(8'd0, 32'd1);
    write_set({5'd1, 5'd2, 4'd15, 8'd255});
    allowed.push_back({5'd1, 5'd2, 4'd15, 8'd255});
    reg_write(8'd0, 32'd1);
    expect_read(8'd4, 32'h0000_0003);
    expect_core_set({5'd1, 5'd2, 4'd15, 8'd255}, 40);
    allowed = '{{5'd1, 5'd2, 4'd15, 8'd255}};

    // back to back: PENDING reads 1 in the cycle after COMMIT, and a commit within a transfer is queued
    allowed.push_back({5'd9, 5'd2, 4'd15, 8'd17});
    allowed.push_back({5'd9, 5'd2, 4'd15, 8'd18});
    ring_burst('{{OP_WRITE, 4'd1, 8'd1, 32'h0000_0902},
                 {OP_WRITE, 4'd1, 8'd3, 32'h0000_0011},
                 {OP_WRITE, 4'd1, 8'd0, 32'h0000_0001},
                 {OP_WRITE, 4'd1, 8'd3, 32'h0000_0012},
                 {OP_WRITE, 4'd1, 8'd0, 32'h0000_0001},
                 {OP_READ, 4'd1, 8'd4, 32'h0000_0000},
                 {OP_READ, 4'd1, 8'd4, 32'h0000_0000}},
               '{{OP_WRITE_REPLY, 4'd1, 8'd1, 32'h0000_0902},
                 {OP_WRITE_REPLY, 4'd1, 8'd3, 32'h0000_0011},
                 {OP_WRITE_REPLY, 4'd1, 8'd0, 32'h0000_0001},
                 {OP_WRITE_REPLY, 4'd1, 8'd3, 32'h0000_0012},
                 {OP_WRITE_REPLY, 4'd1, 8'd0, 32'h0000_0001},
                 {OP_READ_REPLY, 4'd1, 8'd4, 32'h0000_0003},
                 {OP_READ_REPLY, 4'd1, 8'd4, 32'h0000_0003}});
    expect_core_set({5'd9, 5'd2, 4'd15, 8'd18}, 40);
    allowed = '{{5'd9, 5'd2, 4'd15, 8'd18}};
    write_set({5'd1, 5'd2, 4'd15, 8'd255});
    allowed.push_back({5'd1, 5'd2, 4'd15, 8'd255});
    reg_write(8'd0, 32'd1);
    expect_core_set({5'd1, 5'd2, 4'd15, 8'd255}, 40);
    allowed = '{{5'd1, 5'd2, 4'd15, 8'd255}};

    // BUSY and FRAMES, frames overlapping
    pulse_core(frame_begin);
    expect_status(1'b1, 8'd0);
    pulse_core(frame_begin);
    wait_ring(8);
    expect_status(1'b1, 8'd0);
    pulse_core(frame_end);
    expect_status(1'b1, 8'd1);
    pulse_core(frame_end);
    expect_status(1'b0, 8'd2);
    pulse_core(frame_begin);
    pulse_core(frame_end);
    expect_status(1'b0, 8'd3);

    // core reset alone: the ring keeps its registers and resends them, FRAMES restarts
    @(posedge clk);
    #37;
    rst_n = 1'b0;
    repeat (6) @(posedge clk);
    if (cfg_valid) begin
      fail("core kept its configuration through a core reset");
    end
    repeat (18) @(posedge clk);
    #37;
    rst_n = 1'b1;
    wait_ring(12);
    expect_core_set({5'd1, 5'd2, 4'd15, 8'd255}, 40);
    expect_read(8'd1, 32'h0000_0102);
    expect_read(8'd2, 32'h0000_000f);
    expect_read(8'd3, 32'h0000_00ff);
    expect_status(1'b0, 8'd0);

    // ring reset alone: registers return to reset values, the core drops and retakes them
    pulse_core(frame_begin);
    pulse_core(frame_end);
    expect_status(1'b0, 8'd1);
    allowed.push_back(DEFAULT_SET);
    @(posedge ring_clk);
    #100;
    ring_rst_n = 1'b0;
    repeat (3) @(posedge ring_clk);
    #100;
    if (cfg_valid) begin
      fail("core kept its configuration through a ring reset");
    end
    @(posedge ring_clk);
    #100;
    ring_rst_n = 1'b1;
    wait_ring(12);
    expect_core_set(DEFAULT_SET, 40);
    expect_read(8'd1, 32'h0000_1414);
    expect_read(8'd2, 32'h0000_0000);
    expect_read(8'd3, 32'h0000_0080);
    expect_status(1'b0, 8'd1);

    // ring words around a ring reset
    ring_reset_window();
    wait_ring(12);
    expect_core_set(DEFAULT_SET, 40);

    // resets at minimum length in each core cycle of a transfer, alone and together
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < 30; offset++) begin
        logic [21:0] set;
        set = {5'(1 + offset % 20), 5'(20 - offset % 20), 4'(offset), 8'(offset * 7 + kind)};
        allowed = '{cfg_set, set, DEFAULT_SET};
        write_set(set);
        reset_during_transfer(kind, offset, set);
      end
      $display("reset kind %0d done at %0t", kind, $time);
    end

    // both resets released apart
    release_both();
    wait_ring(12);
    expect_core_set(DEFAULT_SET, 40);

    if (errors == 0) begin
      $display("PASS tb_ring_config");
    end else begin
      $display("FAIL tb_ring_config: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #100_000_000;
    $display("FAIL tb_ring_config: timeout");
    $fatal(1);
  end

endmodule
