// Sample port registers, block enable mask and activity counter
module ddc_input (
  input  logic        clk_s_port,
  input  logic        rst_core,
  input  logic        block_enable,
  input  logic        s_axis_tvalid,
  input  logic [23:0] s_axis_tdata,
  input  logic        s_axis_tuser,
  output logic [23:0] sample,
  output logic        mark,
  output logic        quiet
);

  localparam logic [10:0] QUIET_COUNT = 11'd1040;

  // Port registers
  logic        valid;
  logic        user;
  logic [23:0] data;

  always_ff @(posedge clk_s_port) begin
    if (rst_core) begin
      valid <= 1'b0;
      user  <= 1'b0;
    end else begin
      valid <= s_axis_tvalid & block_enable;
      user  <= s_axis_tuser;
    end
    data <= s_axis_tdata;
  end

  assign sample = valid ? data : 24'd0;
  assign mark   = valid & user;

  // Samples since the last valid one
  logic [10:0] count;

  always_ff @(posedge clk_s_port) begin
    if (rst_core || valid) begin
      count <= 11'd0;
    end else if (count != QUIET_COUNT) begin
      count <= count + 11'd1;
    end
  end

  assign quiet = (count == QUIET_COUNT) & !valid;

endmodule
