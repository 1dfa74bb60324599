// Clock root, sample and quarter-rate dividers, idle register and root gates. The
// divided clocks are pulse-gated copies of the root, so every S and Q edge is a core
// edge. The divider counter has no reset and only div_sync moves its phase, which keeps
// the sample edges of every instance together through a core reset.
module ddc_clocking (
  input  logic clk_core,
  input  logic ring_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic scan_en,
  input  logic div_sync,
  input  logic rst_core,
  input  logic quiet,
  output logic clk_root,
  output logic clk_core_dp,
  output logic clk_s_port,
  output logic clk_s_dp,
  output logic clk_q,
  output logic ring_root,
  output logic s_en,
  output logic q_en,
  output logic idle
);

  // Scan bypass
  ddc_clock_mux u_mux_core (
    .clk_func    (clk_core),
    .clk_test    (scan_clk),
    .select_test (scan_mode),
    .clk_out     (clk_root)
  );

  ddc_clock_mux u_mux_ring (
    .clk_func    (ring_clk),
    .clk_test    (scan_clk),
    .select_test (scan_mode),
    .clk_out     (ring_root)
  );

  // Divider
  logic       divider_sync;
  logic [1:0] divider_count;

  // A captured div_sync loads 1 and holds both enables low, so a reload can stretch a
  // divided period but never shorten one.
  always_ff @(posedge clk_root) begin
    divider_sync <= div_sync;
    if (divider_sync) begin
      divider_count <= 2'd1;
    end else begin
      divider_count <= divider_count + 2'd1;
    end
  end

  assign s_en = !divider_sync && divider_count[0];
  assign q_en = !divider_sync && divider_count == 2'd3;

  // Idle
  always_ff @(posedge clk_root) begin
    if (rst_core) begin
      idle <= 1'b0;
    end else begin
      idle <= quiet;
    end
  end

  // Root gates
  logic enable_core_dp;
  logic enable_s_dp;

  assign enable_core_dp = !idle;
  assign enable_s_dp = s_en && !idle;

  ddc_clock_gate u_gate_core_dp (
    .clk         (clk_root),
    .enable      (enable_core_dp),
    .test_enable (scan_en),
    .gclk        (clk_core_dp)
  );

  ddc_clock_gate u_gate_s_port (
    .clk         (clk_root),
    .enable      (s_en),
    .test_enable (scan_en),
    .gclk        (clk_s_port)
  );

  ddc_clock_gate u_gate_s_dp (
    .clk         (clk_root),
    .enable      (enable_s_dp),
    .test_enable (scan_en),
    .gclk        (clk_s_dp)
  );

  ddc_clock_gate u_gate_q (
    .clk         (clk_root),
    .enable      (q_en),
    .test_enable (scan_en),
    .gclk        (clk_q)
  );

endmodule
