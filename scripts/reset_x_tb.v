// Four-state reset of the final netlist: no control output unknown after the minimum reset
`timescale 1ns/10fs

module reset_x_tb;
  parameter real CORE_PERIOD = 0.9412;
  parameter real RING_PERIOD = 20.0;
  parameter real RESET_LENGTH = 200.0;
  parameter real WATCH = 1000.0;

  reg clk_core = 1'b0;
  reg ring_clk = 1'b0;
  reg rst_n = 1'b0;
  reg ring_rst_n = 1'b0;
  reg div_sync = 1'b0;
  wire [7:0] scan_out;
  wire m_axis_tvalid;
  wire m_axis_tuser;
  wire [31:0] m_axis_tdata;
  wire ring_out_valid;
  wire [15:0] ring_out_data;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  kamet_ddc dut (
    .clk_core(clk_core), .ring_clk(ring_clk), .scan_clk(1'b0),
    .rst_n(rst_n), .ring_rst_n(ring_rst_n), .div_sync(div_sync),
    .s_axis_tvalid(1'b0), .s_axis_tdata(24'd0), .s_axis_tuser(1'b0),
    .m_axis_tvalid(m_axis_tvalid), .m_axis_tdata(m_axis_tdata), .m_axis_tuser(m_axis_tuser),
    .ring_in_valid(1'b0), .ring_in_data(16'd0),
    .ring_out_valid(ring_out_valid), .ring_out_data(ring_out_data),
    .scan_mode(1'b0), .scan_en(1'b0), .scan_in(8'd0), .scan_out(scan_out));

  // scan_out is left out: it shows the last flop of each chain, which may be a data
  // register that has no reset.
  wire [2:0] control = {m_axis_tvalid, m_axis_tuser, ring_out_valid};
  reg watching = 1'b0;
  integer samples = 0;
  integer unknown = 0;

  always @(negedge clk_core or negedge ring_clk)
    if (watching) begin
      samples = samples + 1;
      if (^control === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 5)
          $display("at %0.3f ns: m_axis_tvalid %b, m_axis_tuser %b, ring_out_valid %b",
                   $realtime, m_axis_tvalid, m_axis_tuser, ring_out_valid);
      end
    end

  // Both resets from power-up, div_sync in the third core cycle, then the minimum
  // length with every clock defined, so that it is counted from div_sync.
  initial begin
    repeat (2) @(negedge clk_core);
    div_sync = 1'b1;
    @(negedge clk_core);
    div_sync = 1'b0;
    #(RESET_LENGTH);
    watching = 1'b1;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #(WATCH);
    watching = 1'b0;
    $display("data outputs at the end: m_axis_tdata %h, ring_out_data %h", m_axis_tdata, ring_out_data);
    $display("reset released at %0.1f ns, watched %0.1f ns: %0d samples, %0d with an unknown control output",
             $realtime - WATCH, WATCH, samples, unknown);
    $finish;
  end
endmodule
