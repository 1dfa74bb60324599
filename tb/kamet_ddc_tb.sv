// Top-level testbench of kamet_ddc, tests chosen by +test

module kamet_ddc_tb;

  logic clk_core;
  logic ring_clk;
  logic scan_clk;
  logic rst_n;
  logic ring_rst_n;
  logic div_sync;
  logic s_axis_tvalid;
  logic [23:0] s_axis_tdata;
  logic s_axis_tuser;
  logic m_axis_tvalid;
  logic [31:0] m_axis_tdata;
  logic m_axis_tuser;
  logic ring_in_valid;
  logic [15:0] ring_in_data;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic scan_mode;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  kamet_ddc dut (
    .clk_core      (clk_core),
    .ring_clk      (ring_clk),
    .scan_clk      (scan_clk),
    .rst_n         (rst_n),
    .ring_rst_n    (ring_rst_n),
    .div_sync      (div_sync),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  `include "kamet_ddc_tb_defs.svh"
  `include "kamet_ddc_tb_stream.svh"
  `include "kamet_ddc_tb_ring.svh"
  `include "kamet_ddc_tb_runs.svh"

  string test_parts[$];

  initial begin
    scan_clk = 0;
    scan_mode = 0;
    scan_en = 0;
    scan_in = 0;
    rst_n = 0;
    ring_rst_n = 0;
    div_sync = 0;
    s_axis_tvalid = 0;
    s_axis_tdata = 0;
    s_axis_tuser = 0;
    ring_in_valid = 0;
    ring_in_data = 0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";

    // Sign-off takes twelve runs at most, so one run may chain tests, as in +test=frame_sync+close_marks.
    test_parts.push_back("");
    foreach (test_name[i])
      if (test_name[i] == "+")
        test_parts.push_back("");
      else
        test_parts[test_parts.size() - 1] = {test_parts[test_parts.size() - 1], test_name.substr(i, i)};

    foreach (test_parts[i])
      case (test_parts[i])
        "workload": run_workload();
        "idle": run_idle();
        "idle_exit": run_case("idle_exit");
        "delays": run_two_cases("delays", "delays_far");
        "saturation": run_saturation();
        "regions": run_two_cases("regions", "regions_long");
        "frame_sync": run_frame_sync();
        "close_marks": run_close_marks();
        "ring": run_ring();
        "reset_core": run_reset_core();
        "reset_ring": run_reset_ring();
        "reset_both": run_reset_both();
        "div_sync": run_div_sync();
        default: fail({"unknown test ", test_parts[i], " in +test=", test_name});
      endcase
    finish_run();
  end

  // A hung run ends here rather than at the sign-off time limit.
  initial begin
    #500_000;
    fail($sformatf("watchdog: %s still running at %0.0f ns", test_name, $realtime));
    finish_run();
  end

endmodule
