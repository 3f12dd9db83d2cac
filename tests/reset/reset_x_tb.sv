`timescale 1ps/1ps

module reset_x_tb;

  // minimum reset lengths of the interface manual, Reset
  localparam int CORE_RESET_CYCLES = 24;
  localparam int RING_RESET_CYCLES = 4;
  localparam int CORE_PERIOD = 889;
  localparam int RING_PERIOD = 5000;
  localparam int RUN_CYCLES = 600;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'bx;
  logic         ring_rst_n = 1'bx;
  logic         proto_ready;
  logic         inst_ready;
  logic         label_valid;
  logic [63:0]  label_data;
  logic         label_last;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;
  logic [15:0]  scan_out;

  // inputs idle throughout
  tisza_mae dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .proto_valid    (1'b0),
    .proto_ready    (proto_ready),
    .proto_data     (256'd0),
    .inst_valid     (1'b0),
    .inst_ready     (inst_ready),
    .inst_data      (64'd0),
    .inst_last      (1'b0),
    .label_valid    (label_valid),
    .label_ready    (1'b1),
    .label_data     (label_data),
    .label_last     (label_last),
    .ring_in_valid  (1'b0),
    .ring_in_data   (48'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  always begin
    #444 clk = 1'b1;
    #445 clk = 1'b0;
  end

  always begin
    #(RING_PERIOD / 2) ring_clk = 1'b1;
    #(RING_PERIOD / 2) ring_clk = 1'b0;
  end

  // both pins fall away from any edge and are held for exactly their minimum
  int ring_offset = 0;
  int core_fall = 3 * CORE_PERIOD + 300;

  initial begin
    void'($value$plusargs("ring_offset=%d", ring_offset));
    fork
      begin
        #(core_fall) rst_n = 1'b0;
        #(CORE_RESET_CYCLES * CORE_PERIOD) rst_n = 1'b1;
      end
      begin
        #(core_fall + ring_offset) ring_rst_n = 1'b0;
        #(RING_RESET_CYCLES * RING_PERIOD) ring_rst_n = 1'b1;
      end
    join_none
  end

  // a pin that moves close to an edge would shift the edge count by one
  always @(rst_n) begin
    if (($time % CORE_PERIOD) > 444 - 50 && ($time % CORE_PERIOD) < 444 + 50) begin
      $fatal(1, "reset-x: bench error, rst_n moves within 50 ps of a clk edge");
    end
  end

  always @(ring_rst_n) begin
    if (($time % RING_PERIOD) > RING_PERIOD / 2 - 50 && ($time % RING_PERIOD) < RING_PERIOD / 2 + 50) begin
      $fatal(1, "reset-x: bench error, ring_rst_n moves within 50 ps of a ring_clk edge");
    end
  end

  int errors = 0;
  string first_error;

  task automatic report(input string message);
    if (errors == 0) begin
      first_error = message;
    end
    errors++;
    if (errors <= 10) begin
      $display("reset-x: %s, at %0t ps", message, $time);
    end
  endtask

  // core: E0 is the first edge that samples rst_n low, R0 the first that samples it high again
  int core_edge = -1;
  int core_release = -1;
  bit core_armed = 0;
  int proto_rise = -1;
  int inst_rise = -1;

  always @(posedge clk) begin
    if (core_edge < 0 && rst_n === 1'b0) begin
      core_edge = 0;
    end else if (core_edge >= 0) begin
      core_edge++;
    end
    if (core_edge >= 0 && core_release < 0 && rst_n === 1'b1) begin
      core_release = 0;
    end else if (core_release >= 0) begin
      core_release++;
    end

    if (core_edge >= 4 && (core_release < 0 || core_release <= 4)) begin
      if (proto_ready === 1'b1 || inst_ready === 1'b1 || label_valid === 1'b1 || label_last === 1'b1) begin
        report($sformatf("core port high in reset at edge E%0d: proto_ready %b inst_ready %b label_valid %b label_last %b",
          core_edge, proto_ready, inst_ready, label_valid, label_last));
      end
    end
    if (core_release >= 0 && proto_rise < 0 && proto_ready === 1'b1) begin
      proto_rise = core_release;
    end
    if (core_release >= 0 && inst_rise < 0 && inst_ready === 1'b1) begin
      inst_rise = core_release;
    end
    if (core_edge == 3) begin
      #1 core_armed = 1;
    end
  end

  function automatic string core_when();
    if (core_release < 0) begin
      return $sformatf("after edge E%0d", core_edge);
    end
    return $sformatf("after edge R%0d", core_release);
  endfunction

  // each output is reported the first time it turns unknown
  logic [3:0] core_outputs;
  logic [3:0] core_unknown = '0;
  string core_names [4] = '{"proto_ready", "inst_ready", "label_valid", "label_last"};

  assign core_outputs = {label_last, label_valid, inst_ready, proto_ready};

  always @(core_outputs, core_armed) begin
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      if (core_armed && $isunknown(core_outputs[bit_index]) && !core_unknown[bit_index]) begin
        core_unknown[bit_index] = 1'b1;
        report($sformatf("%s is %b %s", core_names[bit_index], core_outputs[bit_index], core_when()));
      end
    end
  end

  // ring: E3 to R2 transfer nothing
  int ring_edge = -1;
  int ring_release = -1;
  bit ring_armed = 0;

  always @(posedge ring_clk) begin
    if (ring_edge < 0 && ring_rst_n === 1'b0) begin
      ring_edge = 0;
    end else if (ring_edge >= 0) begin
      ring_edge++;
    end
    if (ring_edge >= 0 && ring_release < 0 && ring_rst_n === 1'b1) begin
      ring_release = 0;
    end else if (ring_release >= 0) begin
      ring_release++;
    end

    if (ring_edge >= 3 && (ring_release < 0 || ring_release <= 2) && ring_out_valid === 1'b1) begin
      report($sformatf("ring_out_valid high in reset at ring edge E%0d", ring_edge));
    end
    if (ring_edge == 2) begin
      #1 ring_armed = 1;
    end
  end

  bit ring_unknown = 0;

  always @(ring_out_valid, ring_armed) begin
    if (ring_armed && $isunknown(ring_out_valid) && !ring_unknown) begin
      ring_unknown = 1;
      report($sformatf("ring_out_valid is %b after ring edge E%0d", ring_out_valid, ring_edge));
    end
  end

  initial begin
    #(core_fall + ring_offset + RING_RESET_CYCLES * RING_PERIOD + CORE_RESET_CYCLES * CORE_PERIOD + RUN_CYCLES * CORE_PERIOD);
    $display("reset-x: ring reset %0d ps after the core reset, proto_ready rose at R%0d, inst_ready at R%0d",
      ring_offset, proto_rise, inst_rise);
    if (proto_rise < 0 || inst_rise < 0) begin
      report("a ready never rose after reset, so the run shows nothing");
    end
    if (errors > 0) begin
      $display("reset-x: FAIL: %s (problems: %0d)", first_error, errors);
      $fatal(1);
    end
    $display("reset-x: pass");
    $finish;
  end

endmodule
