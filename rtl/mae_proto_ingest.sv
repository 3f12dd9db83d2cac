module mae_proto_ingest (
  input  logic         clk,
  input  logic         rst,
  input  logic         proto_valid,
  input  logic [255:0] proto_data,
  output logic         proto_ready,
  output logic         win_wr_en,
  output logic [5:0]   win_wr_addr,
  output logic [255:0] win_wr_data_lo,
  output logic [255:0] win_wr_data_hi,
  output logic         win_wr_last,
  input  logic         win_loading_full
);

  localparam logic [6:0] LAST_BEAT = 7'd99;

  logic         rst_q;
  logic         ready_q;
  logic         accept;

  logic         head_valid;
  logic [255:0] head_data;
  logic         skid_valid;
  logic [255:0] skid_data;
  logic [255:0] even_data;
  logic [6:0]   beat;
  logic         first_beat;
  logic         consume;
  logic         head_free;
  logic         skid_valid_next;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  assign proto_ready = ready_q & ~rst_q;
  assign accept = proto_valid & proto_ready;

  // beat 0 of the next window waits until the loading window has been swapped
  assign consume = head_valid & ~(first_beat & win_loading_full);
  assign head_free = ~head_valid | consume;

  // head register and skid, the skid taking a beat only while empty because ready is low when full
  assign skid_valid_next = ~head_free & (skid_valid | accept);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= skid_valid | accept;
      end
      skid_valid <= skid_valid_next;
      ready_q <= ~skid_valid_next;
    end
  end

  // the data registers load whenever they may, so the port valid stays off their enables
  always_ff @(posedge clk) begin
    if (head_free) begin
      head_data <= skid_valid ? skid_data : proto_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!head_free && !skid_valid) begin
      skid_data <= proto_data;
    end
  end

  // pixel pairing
  always_ff @(posedge clk) begin
    if (rst_q) begin
      beat <= '0;
      first_beat <= 1'b1;
    end else if (consume) begin
      if (beat == LAST_BEAT) begin
        beat <= '0;
        first_beat <= 1'b1;
      end else begin
        beat <= beat + 7'd1;
        first_beat <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (consume && !beat[0]) begin
      even_data <= head_data;
    end
  end

  assign win_wr_en = consume & beat[0];
  assign win_wr_addr = beat[6:1];
  assign win_wr_last = beat == LAST_BEAT;
  assign win_wr_data_lo = {head_data[127:0], even_data[127:0]};
  assign win_wr_data_hi = {head_data[255:128], even_data[255:128]};

endmodule
