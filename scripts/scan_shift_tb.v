// Scan shift through the eight chains of the final netlist
`timescale 1ns/1ps

module scan_shift_tb;
  parameter [8*32-1:0] LENGTHS = 0;
  parameter [7:0] INVERTED = 0;
  parameter EXTRA = 300;
  parameter SEED = 7;

  reg scan_clk = 1'b0;
  reg [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;
  wire m_axis_tvalid;
  wire m_axis_tuser;
  wire [31:0] m_axis_tdata;
  wire ring_out_valid;
  wire [15:0] ring_out_data;

  kamet_ddc dut (
    .clk_core(1'b0), .ring_clk(1'b0), .scan_clk(scan_clk),
    .rst_n(1'b1), .ring_rst_n(1'b1), .div_sync(1'b0),
    .s_axis_tvalid(1'b0), .s_axis_tdata(24'd0), .s_axis_tuser(1'b0),
    .m_axis_tvalid(m_axis_tvalid), .m_axis_tdata(m_axis_tdata), .m_axis_tuser(m_axis_tuser),
    .ring_in_valid(1'b0), .ring_in_data(16'd0),
    .ring_out_valid(ring_out_valid), .ring_out_data(ring_out_data),
    .scan_mode(1'b1), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out));

  reg [7:0] pushed [0:65535];
  integer compared [0:7];
  integer wrong [0:7];
  integer seed;
  integer longest;
  integer cycle;
  integer chain;
  integer length;
  reg expected;

  initial begin
    seed = SEED;
    longest = 0;
    for (chain = 0; chain < 8; chain = chain + 1) begin
      compared[chain] = 0;
      wrong[chain] = 0;
      if (LENGTHS[32 * chain +: 32] > longest)
        longest = LENGTHS[32 * chain +: 32];
    end

    // One bit into every chain at each rising edge. After edge k a chain of n flops
    // shows at scan_out the bit pushed at edge k - n + 1.
    for (cycle = 0; cycle < longest + EXTRA; cycle = cycle + 1) begin
      scan_in = $random(seed);
      pushed[cycle] = scan_in;
      #5 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
      for (chain = 0; chain < 8; chain = chain + 1) begin
        length = LENGTHS[32 * chain +: 32];
        if (cycle >= length - 1) begin
          expected = pushed[cycle - length + 1][chain] ^ INVERTED[chain];
          compared[chain] = compared[chain] + 1;
          if (scan_out[chain] !== expected) begin
            wrong[chain] = wrong[chain] + 1;
            if (wrong[chain] <= 3)
              $display("chain %0d edge %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
          end
        end
      end
    end

    for (chain = 0; chain < 8; chain = chain + 1)
      $display("chain %0d compared %0d bits, %0d wrong", chain, compared[chain], wrong[chain]);
    $finish;
  end
endmodule
