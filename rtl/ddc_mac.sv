// Complex multiply-accumulate for two delay bins on the core clock.
// The operand registers take the even bin at each S edge and the odd bin one core cycle
// later, and a parity tag follows each operand down the pipeline. Every 12 x 14 product is
// split into three partial products on 5, 5 and 4 bits of the gain, which the second stage
// adds. The third stage forms the complex sum, and the accumulator loads the even bin and
// adds the odd.
module ddc_mac (
  input  logic        clk_core_dp,
  input  logic        s_en,
  input  logic [23:0] sample_even,
  input  logic [23:0] sample_odd,
  input  logic [27:0] gain_even,
  input  logic [27:0] gain_odd,
  output logic [55:0] sum
);

  // Operand capture
  logic [23:0] sample;
  logic [27:0] gain;
  logic        even_operand;

  always_ff @(posedge clk_core_dp) begin
    sample       <= s_en ? sample_even : sample_odd;
    gain         <= s_en ? gain_even : gain_odd;
    even_operand <= s_en;
  end

  // Operand fields
  logic signed [11:0] x_i;
  logic signed [11:0] x_q;
  logic signed [5:0]  gain_i_low;
  logic signed [5:0]  gain_i_mid;
  logic signed [3:0]  gain_i_high;
  logic signed [5:0]  gain_q_low;
  logic signed [5:0]  gain_q_mid;
  logic signed [3:0]  gain_q_high;

  assign x_i         = sample[11:0];
  assign x_q         = sample[23:12];
  assign gain_i_low  = {1'b0, gain[4:0]};
  assign gain_i_mid  = {1'b0, gain[9:5]};
  assign gain_i_high = gain[13:10];
  assign gain_q_low  = {1'b0, gain[18:14]};
  assign gain_q_mid  = {1'b0, gain[23:19]};
  assign gain_q_high = gain[27:24];

  // Stage 1: partial products
  logic signed [16:0] ii_low;
  logic signed [16:0] ii_mid;
  logic signed [15:0] ii_high;
  logic signed [16:0] qq_low;
  logic signed [16:0] qq_mid;
  logic signed [15:0] qq_high;
  logic signed [16:0] iq_low;
  logic signed [16:0] iq_mid;
  logic signed [15:0] iq_high;
  logic signed [16:0] qi_low;
  logic signed [16:0] qi_mid;
  logic signed [15:0] qi_high;
  logic               even_partial;

  always_ff @(posedge clk_core_dp) begin
    ii_low       <= 17'(x_i) * 17'(gain_i_low);
    ii_mid       <= 17'(x_i) * 17'(gain_i_mid);
    ii_high      <= 16'(x_i) * 16'(gain_i_high);
    qq_low       <= 17'(x_q) * 17'(gain_q_low);
    qq_mid       <= 17'(x_q) * 17'(gain_q_mid);
    qq_high      <= 16'(x_q) * 16'(gain_q_high);
    iq_low       <= 17'(x_i) * 17'(gain_q_low);
    iq_mid       <= 17'(x_i) * 17'(gain_q_mid);
    iq_high      <= 16'(x_i) * 16'(gain_q_high);
    qi_low       <= 17'(x_q) * 17'(gain_i_low);
    qi_mid       <= 17'(x_q) * 17'(gain_i_mid);
    qi_high      <= 16'(x_q) * 16'(gain_i_high);
    even_partial <= even_operand;
  end

  // Stage 2: full products
  logic signed [25:0] ii;
  logic signed [25:0] qq;
  logic signed [25:0] iq;
  logic signed [25:0] qi;
  logic               even_product;

  always_ff @(posedge clk_core_dp) begin
    ii           <= (26'(ii_high) <<< 10) + (26'(ii_mid) <<< 5) + 26'(ii_low);
    qq           <= (26'(qq_high) <<< 10) + (26'(qq_mid) <<< 5) + 26'(qq_low);
    iq           <= (26'(iq_high) <<< 10) + (26'(iq_mid) <<< 5) + 26'(iq_low);
    qi           <= (26'(qi_high) <<< 10) + (26'(qi_mid) <<< 5) + 26'(qi_low);
    even_product <= even_partial;
  end

  // Stage 3: complex sum
  logic signed [26:0] product_i;
  logic signed [26:0] product_q;
  logic               even_sum;

  always_ff @(posedge clk_core_dp) begin
    product_i <= 27'(ii) - 27'(qq);
    product_q <= 27'(iq) + 27'(qi);
    even_sum  <= even_product;
  end

  // Two-bin accumulate
  logic signed [27:0] sum_i;
  logic signed [27:0] sum_q;

  always_ff @(posedge clk_core_dp) begin
    if (even_sum) begin
      sum_i <= 28'(product_i);
      sum_q <= 28'(product_q);
    end else begin
      sum_i <= sum_i + 28'(product_i);
      sum_q <= sum_q + 28'(product_q);
    end
  end

  assign sum = {sum_q, sum_i};

endmodule
