module mae_sync #(
  parameter int STAGES = 2,
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [STAGES-1:0][WIDTH-1:0] sync_q;

  always_ff @(posedge clk) begin
    sync_q[0] <= d;
    for (int stage = 1; stage < STAGES; stage++) begin
      sync_q[stage] <= sync_q[stage-1];
    end
  end

  assign q = sync_q[STAGES-1];

endmodule
