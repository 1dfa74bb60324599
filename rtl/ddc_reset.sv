// Reset synchronizers and registered reset trees for the core and ring domains
module ddc_reset (
  input  logic clk_root,
  input  logic ring_root,
  input  logic rst_n,
  input  logic ring_rst_n,
  output logic rst_core,
  output logic rst_ring
);

  // Core
  logic rst_n_core;
  logic core_stage;

  ddc_sync u_sync_core (
    .clk (clk_root),
    .d   (rst_n),
    .q   (rst_n_core)
  );

  always_ff @(posedge clk_root) begin
    core_stage <= !rst_n_core;
    rst_core <= core_stage;
  end

  // Ring
  logic ring_rst_n_ring;
  logic ring_stage;

  ddc_sync u_sync_ring (
    .clk (ring_root),
    .d   (ring_rst_n),
    .q   (ring_rst_n_ring)
  );

  always_ff @(posedge ring_root) begin
    ring_stage <= !ring_rst_n_ring;
    rst_ring <= ring_stage;
  end

endmodule
