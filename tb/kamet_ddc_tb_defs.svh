// Constants, reporting and arithmetic of the kamet_ddc testbench

  localparam int NUM_BINS = 8;
  localparam int LATENCY = 14;
  localparam int QUIET_LIMIT = 1040;
  localparam real RING_PERIOD_NS = 20.0;
  localparam real SCAN_PERIOD_NS = 10.0;
  localparam real RESET_NS = 200.0;

  // ring frame fields
  localparam int OP_WRITE = 0;
  localparam int OP_READ = 1;
  localparam int OP_FETCH = 2;
  localparam int OP_RESERVED = 3;
  localparam int TAKEN_BIT = 11;

  // status word bits
  localparam int ST_ACCEPTED = 0;
  localparam int ST_REFUSED = 1;
  localparam int ST_BUSY = 2;
  localparam int ST_DONE = 3;
  localparam int ST_ABORTED = 4;
  localparam int ST_READ_VALID = 5;
  localparam int ST_CORE_READY = 6;

  // register map
  localparam logic [15:0] ADDRESS_CONTROL = 16'h0000;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0001;
  localparam logic [15:0] ADDRESS_COEF_EVEN = 16'h8000;
  localparam logic [15:0] ADDRESS_COEF_ODD = 16'h8100;
  localparam int BIN_CONTROL = 0;
  localparam int BIN_DELAY = 1;
  localparam int BIN_INCREMENT = 2;
  localparam int BIN_START = 3;
  localparam int BIN_REGION = 4;

  function automatic logic [15:0] bin_address(int bin, int register);
    return 16'h0100 + 16'(16 * bin + register);
  endfunction

  class ring_frame;
    logic [15:0] words[$];
    longint start;
  endclass

  // ring time, shared by the sample and ring sides
  longint ring_cycle = 0;
  longint core_release_ring = 0;

  // reporting
  int failures = 0;
  int comparisons = 0;
  string test_name = "";

  function automatic void finish_run();
    check_sram_schedule();
    $display("%s: %0d comparisons, %0d failed checks, at %0.1f ns", test_name, comparisons, failures, $realtime);
    if (failures == 0 && comparisons > 0)
      $display("BENCH PASS");
    else if (failures == 0)
      $display("BENCH FAIL: %s made no comparison", test_name);
    else
      $display("BENCH FAIL: %s, %0d checks failed", test_name, failures);
    $finish;
  endfunction

  function automatic void fail(string message);
    failures++;
    $display("[%0.3f ns] error: %s", $realtime, message);
    if (failures >= 12)
      finish_run();
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  // The SRAM model checks the history banks' schedule at its pins and leaves its findings here.
  function automatic void check_sram_schedule();
    while (kamet_ddc_tb_sram::messages.size() > 0) begin
      failures++;
      $display("[%0.3f ns] error: %s", $realtime, kamet_ddc_tb_sram::messages.pop_front());
    end
    if (kamet_ddc_tb_sram::banks != NUM_BINS / 2 || kamet_ddc_tb_sram::checked_edges == 0) begin
      failures++;
      $display("[%0.3f ns] error: the SRAM schedule check found %0d history banks (expected %0d) and checked %0d edges",
               $realtime, kamet_ddc_tb_sram::banks, NUM_BINS / 2, kamet_ddc_tb_sram::checked_edges);
    end else begin
      note($sformatf("history SRAM schedule: %0d edges checked in %0d banks", kamet_ddc_tb_sram::checked_edges,
                     kamet_ddc_tb_sram::banks));
    end
  endfunction

  // arithmetic
  function automatic longint saturate(longint value, int bits);
    longint high = (longint'(1) <<< (bits - 1)) - 1;
    if (value > high)
      return high;
    if (value < -high - 1)
      return -high - 1;
    return value;
  endfunction

  function automatic longint gain_of_point(logic [15:0] point);
    longint scaled = longint'($signed(point)) * 256;
    return saturate((scaled + 512) >>> 10, 14);
  endfunction

  function automatic longint round_output(longint sum, int scale);
    longint rounding = (scale == 0) ? 0 : (longint'(1) <<< (scale - 1));
    return saturate((sum + rounding) >>> scale, 16);
  endfunction

  function automatic longint low12(logic [23:0] sample);
    return longint'($signed(sample[11:0]));
  endfunction

  function automatic longint high12(logic [23:0] sample);
    return longint'($signed(sample[23:12]));
  endfunction
