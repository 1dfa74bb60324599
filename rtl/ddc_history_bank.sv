// One copy of the sample history, serving an even and an odd delay bin.
// In every four S edges the SRAM writes the packer's word and reads one word for each bin.
// Each bin keeps the last two words it read as a window and loads one sample of it into its
// bin register at every S edge, or zero when the bin is disabled or the sample predates reset.
module ddc_history_bank (
  input  logic        clk_s_dp,
  input  logic        rst_core,
  input  logic [95:0] write_word,
  input  logic [1:0]  lane,
  input  logic [7:0]  word_count,
  input  logic [10:0] fill,
  input  logic        enable_even,
  input  logic        enable_odd,
  input  logic [9:0]  delay_even,
  input  logic [9:0]  delay_odd,
  output logic [23:0] sample_even,
  output logic [23:0] sample_odd
);

  // Slot schedule
  logic       sram_enable;
  logic       sram_write;
  logic [7:0] sram_address;

  always_ff @(posedge clk_s_dp) begin
    sram_enable <= !rst_core && lane != 2'd2;
    sram_write  <= lane == 2'd3;
    case (lane)
      2'd0:    sram_address <= word_count - 8'd1 - delay_even[9:2];
      2'd1:    sram_address <= word_count - 8'd1 - delay_odd[9:2];
      default: sram_address <= word_count;
    endcase
  end

  // Bits 127:96 are written as zero and never read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  ddc_sram_256x128 u_sram (
    .clk        (clk_s_dp),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data ({32'd0, write_word}),
    .read_data  (read_data)
  );

  // Windows
  // A window holds positions 1 to 7 (position 0 is never selected), the older word below.
  // The low delay bits are sampled with the read and follow the word into the window, which
  // limits the outputs that a delay change disturbs to three.
  logic [167:0] window_even;
  logic [167:0] window_odd;
  logic [1:0]   offset_even_read;
  logic [1:0]   offset_odd_read;
  logic [1:0]   offset_even;
  logic [1:0]   offset_odd;

  always_ff @(posedge clk_s_dp) begin
    if (lane == 2'd0) begin
      offset_even_read <= delay_even[1:0];
    end
    if (lane == 2'd1) begin
      offset_odd_read <= delay_odd[1:0];
    end
    if (lane == 2'd2) begin
      window_even <= {read_data[95:0], window_even[167:96]};
      offset_even <= offset_even_read;
    end
    if (lane == 2'd3) begin
      window_odd <= {read_data[95:0], window_odd[167:96]};
      offset_odd <= offset_odd_read;
    end
  end

  // Sample selection
  logic [2:0] index_even;
  logic [2:0] index_odd;
  logic       written_even;
  logic       written_odd;

  assign index_even   = 3'd3 + {1'b0, lane + 2'd1} - {1'b0, offset_even};
  assign index_odd    = 3'd3 + {1'b0, lane} - {1'b0, offset_odd};
  assign written_even = fill >= {1'b0, delay_even} + 11'd8;
  assign written_odd  = fill >= {1'b0, delay_odd} + 11'd9;

  // Bin registers
  always_ff @(posedge clk_s_dp) begin
    sample_even <= enable_even && written_even ? window_even[24*index_even +: 24] : 24'd0;
    sample_odd  <= enable_odd && written_odd ? window_odd[24*index_odd +: 24] : 24'd0;
  end

endmodule
