module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] memory [64];
  logic         enable_known;

  initial enable_known = 1'b0;

  // an unknown enable is ignored until the enable is first known, which is
  // the power-up interval before the controlling logic is reset
  always @(posedge clk) begin
    if ($isunknown(ce_in)) begin
      if (enable_known) begin
        $error("fakeram7_64x256 %m: unknown ce_in");
      end
    end else begin
      enable_known <= 1'b1;
    end
    if (ce_in === 1'b1) begin
      if ($isunknown(we_in) || $isunknown(addr_in)) begin
        $error("fakeram7_64x256 %m: unknown we_in or addr_in");
      end
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
