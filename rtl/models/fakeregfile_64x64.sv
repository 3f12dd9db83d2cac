module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [64];
  logic        write_known;
  logic        read_known;

  initial write_known = 1'b0;
  initial read_known = 1'b0;

  // an unknown enable is ignored until the enable is first known, which is
  // the power-up interval before the controlling logic is reset
  always @(posedge wclk) begin
    if ($isunknown(wen_in)) begin
      if (write_known) begin
        $error("fakeregfile_64x64 %m: unknown wen_in");
      end
    end else begin
      write_known <= 1'b1;
    end
    if (wen_in === 1'b1) begin
      if ($isunknown(waddr_in)) begin
        $error("fakeregfile_64x64 %m: unknown waddr_in");
      end
      for (int bit_index = 0; bit_index < 64; bit_index++) begin
        if (wmask_in[bit_index]) begin
          memory[waddr_in][bit_index] <= wdata_in[bit_index];
        end
      end
    end
  end

  // a read of the word being written returns unknown data
  always @(posedge rclk) begin
    if ($isunknown(ren_in)) begin
      if (read_known) begin
        $error("fakeregfile_64x64 %m: unknown ren_in");
      end
    end else begin
      read_known <= 1'b1;
    end
    if (ren_in === 1'b1) begin
      if ($isunknown(raddr_in)) begin
        $error("fakeregfile_64x64 %m: unknown raddr_in");
      end
      if (wen_in === 1'b1 && raddr_in == waddr_in) begin
        $error("fakeregfile_64x64 %m: read and write of word %0d in one cycle", raddr_in);
        rdata_out <= 'x;
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

endmodule
