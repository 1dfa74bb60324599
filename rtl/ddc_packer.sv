// Staging word, lane and word counters, and fill counter for the history banks
module ddc_packer (
  input  logic        clk_s_dp,
  input  logic        rst_core,
  input  logic [23:0] sample,
  output logic [95:0] write_word,
  output logic [1:0]  lane,
  output logic [7:0]  word_count,
  output logic [10:0] fill
);

  // Counters
  // The lane counter leaves reset at 3, so the first edge after reset closes a dummy
  // word 255 and sample 0 lands in lane 0. The dummy word is never read unmasked.
  always_ff @(posedge clk_s_dp) begin
    if (rst_core) begin
      lane       <= 2'd3;
      word_count <= 8'd255;
      fill       <= 11'd0;
    end else begin
      lane <= lane + 2'd1;
      if (lane == 2'd3) begin
        word_count <= word_count + 8'd1;
      end
      if (fill != 11'd2047) begin
        fill <= fill + 11'd1;
      end
    end
  end

  // Staging word
  logic [71:0] staging;

  always_ff @(posedge clk_s_dp) begin
    case (lane)
      2'd0:    staging[23:0]  <= sample;
      2'd1:    staging[47:24] <= sample;
      2'd2:    staging[71:48] <= sample;
      default: write_word     <= {sample, staging};
    endcase
  end

endmodule
