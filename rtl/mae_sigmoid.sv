module mae_sigmoid (
  input  logic       clk,
  input  logic       rst,

  input  logic       logit_valid,
  input  logic [7:0] logit_code,
  input  logic [6:0] logit_index,
  input  logic       logit_bank,

  output logic       prob_wr_en,
  output logic [7:0] prob_wr_data,
  output logic [6:0] prob_wr_index,
  output logic       prob_wr_bank
);

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  logic [7:0] probability;

  always_comb begin
    case (logit_code)
`include "mae_sigmoid_table.svh"
      default: probability = 8'd0;
    endcase
  end

  logic       valid_q;
  logic [7:0] data_q;
  logic [6:0] index_q;
  logic       bank_q;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= logit_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (logit_valid) begin
      data_q <= probability;
      index_q <= logit_index;
      bank_q <= logit_bank;
    end
  end

  assign prob_wr_en = valid_q;
  assign prob_wr_data = data_q;
  assign prob_wr_index = index_q;
  assign prob_wr_bank = bank_q;

endmodule
