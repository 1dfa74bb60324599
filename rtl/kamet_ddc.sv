// kamet-ddc delay-Doppler channel convolver, top level
module kamet_ddc #(
  parameter int NUM_BINS = 8
) (
  input  logic        clk_core,
  input  logic        ring_clk,
  input  logic        scan_clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,
  input  logic        div_sync,
  input  logic        s_axis_tvalid,
  input  logic [23:0] s_axis_tdata,
  input  logic        s_axis_tuser,
  output logic        m_axis_tvalid,
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tuser,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  input  logic        scan_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  localparam int NUM_MACS = NUM_BINS / 2;

  // Scan chains are stitched after synthesis.
  assign scan_out = 8'd0;

  // Clocks and resets
  logic clk_root;
  logic clk_core_dp;
  logic clk_s_port;
  logic clk_s_dp;
  logic clk_q;
  logic ring_root;
  logic s_en;
  logic q_en;
  logic idle;
  logic quiet;
  logic rst_core;
  logic rst_ring;

  ddc_clocking u_clocking (
    .clk_core    (clk_core),
    .ring_clk    (ring_clk),
    .scan_clk    (scan_clk),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .div_sync    (div_sync),
    .rst_core    (rst_core),
    .quiet       (quiet),
    .clk_root    (clk_root),
    .clk_core_dp (clk_core_dp),
    .clk_s_port  (clk_s_port),
    .clk_s_dp    (clk_s_dp),
    .clk_q       (clk_q),
    .ring_root   (ring_root),
    .s_en        (s_en),
    .q_en        (q_en),
    .idle        (idle)
  );

  ddc_reset u_reset (
    .clk_root   (clk_root),
    .ring_root  (ring_root),
    .rst_n      (rst_n),
    .ring_rst_n (ring_rst_n),
    .rst_core   (rst_core),
    .rst_ring   (rst_ring)
  );

  // Configuration
  logic                   block_enable;
  logic [3:0]             scale;
  logic [NUM_BINS-1:0]    bin_enable;
  logic [NUM_BINS*10-1:0] bin_delay;
  logic [NUM_BINS*32-1:0] bin_increment;
  logic [NUM_BINS*32-1:0] bin_start;
  logic [NUM_BINS*8-1:0]  bin_base;
  logic [NUM_BINS*4-1:0]  bin_length;
  logic                   coef_request;
  logic                   coef_write;
  logic                   coef_odd;
  logic [7:0]             coef_word;
  logic [127:0]           coef_write_data;
  logic                   coef_done;
  logic [127:0]           coef_read_data;
  logic                   xfer_request;
  logic                   xfer_write;
  logic [15:0]            xfer_address;
  logic [127:0]           xfer_data;
  logic                   xfer_ack;
  logic [127:0]           xfer_read_data;
  logic                   core_ready;
  logic                   filled;

  ddc_ring_node u_ring_node (
    .ring_root      (ring_root),
    .rst_ring       (rst_ring),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .xfer_request   (xfer_request),
    .xfer_write     (xfer_write),
    .xfer_address   (xfer_address),
    .xfer_data      (xfer_data),
    .xfer_ack       (xfer_ack),
    .xfer_read_data (xfer_read_data),
    .core_ready     (core_ready)
  );

  ddc_config #(
    .NUM_BINS (NUM_BINS)
  ) u_config (
    .clk_root        (clk_root),
    .rst_core        (rst_core),
    .xfer_request    (xfer_request),
    .xfer_write      (xfer_write),
    .xfer_address    (xfer_address),
    .xfer_data       (xfer_data),
    .xfer_ack        (xfer_ack),
    .xfer_read_data  (xfer_read_data),
    .core_ready      (core_ready),
    .idle            (idle),
    .filled          (filled),
    .block_enable    (block_enable),
    .scale           (scale),
    .bin_enable      (bin_enable),
    .bin_delay       (bin_delay),
    .bin_increment   (bin_increment),
    .bin_start       (bin_start),
    .bin_base        (bin_base),
    .bin_length      (bin_length),
    .coef_request    (coef_request),
    .coef_write      (coef_write),
    .coef_odd        (coef_odd),
    .coef_word       (coef_word),
    .coef_write_data (coef_write_data),
    .coef_done       (coef_done),
    .coef_read_data  (coef_read_data)
  );

  // Gains
  logic                   mark;
  logic [NUM_BINS*28-1:0] gain;

  ddc_gain_engine #(
    .NUM_BINS (NUM_BINS)
  ) u_gain_engine (
    .clk_q           (clk_q),
    .clk_s_port      (clk_s_port),
    .rst_core        (rst_core),
    .q_en            (q_en),
    .mark            (mark),
    .bin_increment   (bin_increment),
    .bin_start       (bin_start),
    .bin_base        (bin_base),
    .bin_length      (bin_length),
    .coef_request    (coef_request),
    .coef_write      (coef_write),
    .coef_odd        (coef_odd),
    .coef_word       (coef_word),
    .coef_write_data (coef_write_data),
    .coef_done       (coef_done),
    .coef_read_data  (coef_read_data),
    .gain            (gain)
  );

  // Input and history
  logic [23:0] sample;
  logic [95:0] write_word;
  logic [1:0]  lane;
  logic [7:0]  word_count;
  logic [10:0] fill;

  ddc_input u_input (
    .clk_s_port    (clk_s_port),
    .rst_core      (rst_core),
    .block_enable  (block_enable),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .sample        (sample),
    .mark          (mark),
    .quiet         (quiet)
  );

  ddc_packer u_packer (
    .clk_s_dp   (clk_s_dp),
    .rst_core   (rst_core),
    .sample     (sample),
    .write_word (write_word),
    .lane       (lane),
    .word_count (word_count),
    .fill       (fill)
  );

  assign filled = fill >= 11'd1024;

  // Bin lanes
  logic [NUM_BINS*24-1:0] bin_sample;
  logic [NUM_MACS*56-1:0] mac_sum;

  for (genvar k = 0; k < NUM_MACS; k++) begin : g_lane
    ddc_history_bank u_bank (
      .clk_s_dp    (clk_s_dp),
      .rst_core    (rst_core),
      .write_word  (write_word),
      .lane        (lane),
      .word_count  (word_count),
      .fill        (fill),
      .enable_even (bin_enable[2*k]),
      .enable_odd  (bin_enable[2*k+1]),
      .delay_even  (bin_delay[20*k +: 10]),
      .delay_odd   (bin_delay[20*k+10 +: 10]),
      .sample_even (bin_sample[48*k +: 24]),
      .sample_odd  (bin_sample[48*k+24 +: 24])
    );

    ddc_mac u_mac (
      .clk_core_dp (clk_core_dp),
      .s_en        (s_en),
      .sample_even (bin_sample[48*k +: 24]),
      .sample_odd  (bin_sample[48*k+24 +: 24]),
      .gain_even   (gain[56*k +: 28]),
      .gain_odd    (gain[56*k+28 +: 28]),
      .sum         (mac_sum[56*k +: 56])
    );
  end

  // Output
  ddc_adder_tree #(
    .NUM_MACS (NUM_MACS)
  ) u_adder_tree (
    .clk_s_dp      (clk_s_dp),
    .clk_s_port    (clk_s_port),
    .rst_core      (rst_core),
    .idle          (idle),
    .mark          (mark),
    .scale         (scale),
    .mac_sum       (mac_sum),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser)
  );

endmodule
