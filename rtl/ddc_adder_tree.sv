// Sum of the MAC units, output scaling with rounding and saturation, and output registers.
// The sums are captured and added on the sample datapath clock, and the scaled result is
// rounded half up and clipped to 16 bits. Valid and user run on the sample port clock, so
// that they fall in idle while the data registers hold.
module ddc_adder_tree #(
  parameter int NUM_MACS = 4
) (
  input  logic                   clk_s_dp,
  input  logic                   clk_s_port,
  input  logic                   rst_core,
  input  logic                   idle,
  input  logic                   mark,
  input  logic [3:0]             scale,
  input  logic [NUM_MACS*56-1:0] mac_sum,
  output logic                   m_axis_tvalid,
  output logic [31:0]            m_axis_tdata,
  output logic                   m_axis_tuser
);

  localparam int MARK_STAGES = 13;
  localparam logic [4:0] FLUSH_COUNT = 5'd16;

  // Capture
  logic [NUM_MACS*56-1:0] captured;

  always_ff @(posedge clk_s_dp) begin
    captured <= mac_sum;
  end

  // MAC sum
  logic signed [30:0] sum_i;
  logic signed [30:0] sum_q;
  logic signed [30:0] next_sum_i;
  logic signed [30:0] next_sum_q;

  always_comb begin
    next_sum_i = '0;
    next_sum_q = '0;
    for (int k = 0; k < NUM_MACS; k++) begin
      next_sum_i = next_sum_i + 31'(signed'(captured[56*k +: 28]));
      next_sum_q = next_sum_q + 31'(signed'(captured[56*k+28 +: 28]));
    end
  end

  always_ff @(posedge clk_s_dp) begin
    sum_i <= next_sum_i;
    sum_q <= next_sum_q;
  end

  // Scale, round and saturate
  // The scale comes from a core-clock register, so it is copied onto clk_s first to give
  // the rounding and saturation a whole sample period.
  logic [3:0] scale_sample;

  always_ff @(posedge clk_s_dp) begin
    scale_sample <= scale;
  end

  function automatic logic [15:0] scale_round(input logic signed [30:0] value,
                                              input logic [3:0] shift);
    logic signed [31:0] rounding;
    logic signed [31:0] shifted;
    rounding = (32'sd1 <<< shift) >>> 1;
    shifted  = (32'(value) + rounding) >>> shift;
    if (shifted > 32'sd32767) begin
      return 16'h7fff;
    end
    if (shifted < -32'sd32768) begin
      return 16'h8000;
    end
    return shifted[15:0];
  endfunction

  always_ff @(posedge clk_s_dp) begin
    m_axis_tdata <= {scale_round(sum_q, scale_sample), scale_round(sum_i, scale_sample)};
  end

  // Mark delay
  logic [MARK_STAGES-1:0] mark_delay;

  always_ff @(posedge clk_s_dp) begin
    mark_delay <= {mark_delay[MARK_STAGES-2:0], mark};
  end

  // Valid and user
  logic [4:0] flush;
  logic       flushed;

  assign flushed = !rst_core && !idle && flush == FLUSH_COUNT;

  always_ff @(posedge clk_s_port) begin
    if (rst_core) begin
      flush <= 5'd0;
    end else if (flush != FLUSH_COUNT) begin
      flush <= flush + 5'd1;
    end
    m_axis_tvalid <= flushed;
    m_axis_tuser  <= flushed && mark_delay[MARK_STAGES-1];
  end

endmodule
