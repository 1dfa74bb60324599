// Quarter-rate gain engine. A round of NUM_BINS + 2 clk_q slots serves a pending
// coefficient write, a pending coefficient read and then each bin, whose phase
// accumulator steps and addresses two neighbouring points in the even and odd coefficient
// banks. The interpolated and rounded gain moves into the bin's gain register on
// clk_s_port. A frame mark restarts the round, and the gain registers then load at the
// first or second S edge after each result, so that a restarted gain arrives at the same
// S edge whichever clk_q phase the mark fell on.
module ddc_gain_engine #(
  parameter int NUM_BINS = 8
) (
  input  logic                   clk_q,
  input  logic                   clk_s_port,
  input  logic                   rst_core,
  input  logic                   q_en,
  input  logic                   mark,
  input  logic [NUM_BINS*32-1:0] bin_increment,
  input  logic [NUM_BINS*32-1:0] bin_start,
  input  logic [NUM_BINS*8-1:0]  bin_base,
  input  logic [NUM_BINS*4-1:0]  bin_length,
  input  logic                   coef_request,
  input  logic                   coef_write,
  input  logic                   coef_odd,
  input  logic [7:0]             coef_word,
  input  logic [127:0]           coef_write_data,
  output logic                   coef_done,
  output logic [127:0]           coef_read_data,
  output logic [NUM_BINS*28-1:0] gain
);

  localparam int SLOTS = NUM_BINS + 2;
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int BIN_BITS = $clog2(NUM_BINS);

  // Frame mark
  logic mark_delayed;
  logic restart_round;
  logic load_late;

  always_ff @(posedge clk_s_port) begin
    if (rst_core) begin
      mark_delayed <= 1'b0;
    end else begin
      mark_delayed <= mark;
    end
  end

  // A mark captured at a Q edge is seen one S edge late through mark_delayed, so its
  // round starts one S edge later and the gains load one S edge earlier.
  assign restart_round = mark || mark_delayed;

  logic load_late_next;

  always_comb begin
    load_late_next = load_late;
    if (mark) begin
      load_late_next = 1'b1;
    end else if (mark_delayed) begin
      load_late_next = 1'b0;
    end
  end

  always_ff @(posedge clk_q) begin
    if (rst_core) begin
      load_late <= 1'b0;
    end else begin
      load_late <= load_late_next;
    end
  end

  // Slot counter
  logic [SLOT_BITS-1:0] slot;
  logic [SLOT_BITS-1:0] slot_next;

  always_comb begin
    if (restart_round || slot == SLOT_BITS'(SLOTS - 1)) begin
      slot_next = '0;
    end else begin
      slot_next = slot + 1'b1;
    end
  end

  always_ff @(posedge clk_q) begin
    if (rst_core) begin
      slot <= '0;
    end else begin
      slot <= slot_next;
    end
  end

  // Bin operands, taken at the start of the slot
  logic [NUM_BINS-1:0] restart_pending;
  logic [NUM_BINS-1:0] next_bin_select;
  logic                next_is_bin;
  logic                next_restart;
  logic [31:0]         next_step;
  logic [7:0]          next_base;
  logic [3:0]          next_length;
  logic [BIN_BITS-1:0] next_bin;

  always_comb begin
    next_is_bin = 1'b0;
    next_restart = 1'b0;
    next_step = '0;
    next_base = '0;
    next_length = '0;
    next_bin = '0;
    for (int b = 0; b < NUM_BINS; b++) begin
      next_bin_select[b] = slot_next == SLOT_BITS'(b + 2);
      if (next_bin_select[b]) begin
        next_is_bin = 1'b1;
        next_bin = BIN_BITS'(b);
      end
      next_restart |= next_bin_select[b] && restart_pending[b];
      next_base |= next_bin_select[b] ? bin_base[8*b +: 8] : 8'd0;
      next_length |= next_bin_select[b] ? bin_length[4*b +: 4] : 4'd0;
      if (next_bin_select[b]) begin
        next_step |= restart_pending[b] ? bin_start[32*b +: 32] : bin_increment[32*b +: 32];
      end
    end
  end

  logic                operand_valid;
  logic                operand_restart;
  logic [31:0]         operand_step;
  logic [7:0]          operand_base;
  logic [3:0]          operand_length;
  logic [BIN_BITS-1:0] operand_bin;
  logic                operand_late;

  always_ff @(posedge clk_q) begin
    if (rst_core) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= next_is_bin;
    end
  end

  always_ff @(posedge clk_q) begin
    if (next_is_bin) begin
      operand_restart <= next_restart;
      operand_step <= next_step;
      operand_base <= next_base;
      operand_length <= next_length;
      operand_bin <= next_bin;
      operand_late <= load_late_next;
    end
  end

  // Phase step
  logic [NUM_BINS*32-1:0] phase;
  logic [31:0]            phase_current;
  logic [31:0]            phase_next;

  always_comb begin
    phase_current = '0;
    for (int b = 0; b < NUM_BINS; b++) begin
      phase_current |= operand_bin == BIN_BITS'(b) ? phase[32*b +: 32] : 32'd0;
    end
  end

  assign phase_next = operand_restart ? operand_step : phase_current + operand_step;

  always_ff @(posedge clk_q) begin
    for (int b = 0; b < NUM_BINS; b++) begin
      if (rst_core) begin
        phase[32*b +: 32] <= '0;
      end else if (operand_valid && operand_bin == BIN_BITS'(b)) begin
        phase[32*b +: 32] <= phase_next;
      end
    end
  end

  // A restart in the same edge as a bin's step wins, so that bin restarts in the new round.
  always_ff @(posedge clk_q) begin
    for (int b = 0; b < NUM_BINS; b++) begin
      if (rst_core || restart_round) begin
        restart_pending[b] <= 1'b1;
      end else if (operand_valid && operand_bin == BIN_BITS'(b)) begin
        restart_pending[b] <= 1'b0;
      end
    end
  end

  // Point addresses
  logic [3:0]  length_capped;
  logic [10:0] region_mask;
  logic [10:0] point_this;
  logic [10:0] point_next;
  logic [9:0]  index_even;
  logic [9:0]  index_odd;
  logic [7:0]  word_even;
  logic [7:0]  word_odd;

  assign length_capped = operand_length > 4'd11 ? 4'd11 : operand_length;
  assign region_mask = 11'((12'd1 << length_capped) - 12'd1);
  assign point_this = phase_next[31:21] & region_mask;
  assign point_next = (point_this + 11'd1) & region_mask;
  assign index_even = point_this[0] ? point_next[10:1] : point_this[10:1];
  assign index_odd = point_this[0] ? point_this[10:1] : point_next[10:1];
  assign word_even = operand_base + index_even[9:2];
  assign word_odd = operand_base + index_odd[9:2];

  // Coefficient access slots
  logic write_pending;
  logic read_pending;
  logic odd_pending;
  logic coef_taken;
  logic write_slot;
  logic read_slot;

  // The request comes from a root register with a single core cycle to reach clk_q, so
  // it is registered here before it fans out to the bank inputs.
  always_ff @(posedge clk_q) begin
    if (rst_core) begin
      write_pending <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      write_pending <= coef_request && coef_write;
      read_pending <= coef_request && !coef_write;
    end
  end

  always_ff @(posedge clk_q) begin
    if (coef_request) begin
      odd_pending <= coef_odd;
    end
  end

  assign write_slot = slot == SLOT_BITS'(0) && write_pending && !coef_taken;
  assign read_slot = slot == SLOT_BITS'(1) && read_pending && !coef_taken;

  always_ff @(posedge clk_q) begin
    if (rst_core || !(write_pending || read_pending)) begin
      coef_taken <= 1'b0;
    end else if (write_slot || read_slot) begin
      coef_taken <= 1'b1;
    end
  end

  // Bank inputs
  logic         bank_enable_even;
  logic         bank_enable_odd;
  logic         bank_write;
  logic [7:0]   bank_address_even;
  logic [7:0]   bank_address_odd;
  logic [127:0] bank_write_data;

  always_ff @(posedge clk_q) begin
    if (rst_core) begin
      bank_enable_even <= 1'b0;
      bank_enable_odd <= 1'b0;
      bank_write <= 1'b0;
    end else begin
      bank_enable_even <= operand_valid || ((write_slot || read_slot) && !odd_pending);
      bank_enable_odd <= operand_valid || ((write_slot || read_slot) && odd_pending);
      bank_write <= write_slot;
    end
  end

  always_ff @(posedge clk_q) begin
    if (operand_valid) begin
      bank_address_even <= word_even;
      bank_address_odd <= word_odd;
    end else if (write_slot || read_slot) begin
      bank_address_even <= coef_word;
      bank_address_odd <= coef_word;
    end
  end

  always_ff @(posedge clk_q) begin
    if (write_slot) begin
      bank_write_data <= coef_write_data;
    end
  end

  // Coefficient banks
  logic [127:0] read_even;
  logic [127:0] read_odd;

  ddc_sram_256x128 u_coef_even (
    .clk        (clk_q),
    .enable     (bank_enable_even),
    .write      (bank_write),
    .address    (bank_address_even),
    .write_data (bank_write_data),
    .read_data  (read_even)
  );

  ddc_sram_256x128 u_coef_odd (
    .clk        (clk_q),
    .enable     (bank_enable_odd),
    .write      (bank_write),
    .address    (bank_address_odd),
    .write_data (bank_write_data),
    .read_data  (read_odd)
  );

  // Slot tags to the bank read
  logic                address_valid;
  logic                address_write;
  logic                address_read;
  logic                address_odd;
  logic [BIN_BITS-1:0] address_bin;
  logic                address_this_odd;
  logic                address_next_odd;
  logic [1:0]          address_lane_even;
  logic [1:0]          address_lane_odd;
  logic [7:0]          address_fraction;
  logic                address_late;

  always_ff @(posedge clk_q) begin
    if (rst_core) begin
      address_valid <= 1'b0;
      address_write <= 1'b0;
      address_read <= 1'b0;
    end else begin
      address_valid <= operand_valid;
      address_write <= write_slot;
      address_read <= read_slot;
    end
  end

  always_ff @(posedge clk_q) begin
    if (write_slot || read_slot) begin
      address_odd <= odd_pending;
    end
    if (operand_valid) begin
      address_bin <= operand_bin;
      address_this_odd <= point_this[0];
      address_next_odd <= point_next[0];
      address_lane_even <= index_even[1:0];
      address_lane_odd <= index_odd[1:0];
      address_fraction <= phase_next[20:13];
      address_late <= operand_late;
    end
  end

  logic                read_valid;
  logic                read_coef;
  logic                read_coef_odd;
  logic [BIN_BITS-1:0] read_bin;
  logic                read_this_odd;
  logic                read_next_odd;
  logic [1:0]          read_lane_even;
  logic [1:0]          read_lane_odd;
  logic [7:0]          read_fraction;
  logic                read_late;

  always_ff @(posedge clk_q) begin
    if (rst_core) begin
      read_valid <= 1'b0;
      read_coef <= 1'b0;
    end else begin
      read_valid <= address_valid;
      read_coef <= address_read;
    end
  end

  always_ff @(posedge clk_q) begin
    if (address_read) begin
      read_coef_odd <= address_odd;
    end
    if (address_valid) begin
      read_bin <= address_bin;
      read_this_odd <= address_this_odd;
      read_next_odd <= address_next_odd;
      read_lane_even <= address_lane_even;
      read_lane_odd <= address_lane_odd;
      read_fraction <= address_fraction;
      read_late <= address_late;
    end
  end

  // Point capture
  logic [31:0]         lane_even;
  logic [31:0]         lane_odd;
  logic                point_valid;
  logic [BIN_BITS-1:0] point_bin;
  logic [31:0]         point_low;
  logic [31:0]         point_high;
  logic [7:0]          point_fraction;
  logic                point_late;

  assign lane_even = read_even[32*read_lane_even +: 32];
  assign lane_odd = read_odd[32*read_lane_odd +: 32];

  always_ff @(posedge clk_q) begin
    if (rst_core) begin
      point_valid <= 1'b0;
      coef_done <= 1'b0;
    end else begin
      point_valid <= read_valid;
      coef_done <= address_write || read_coef;
    end
  end

  always_ff @(posedge clk_q) begin
    if (read_valid) begin
      point_bin <= read_bin;
      point_low <= read_this_odd ? lane_odd : lane_even;
      point_high <= read_next_odd ? lane_odd : lane_even;
      point_fraction <= read_fraction;
      point_late <= read_late;
    end
  end

  always_ff @(posedge clk_q) begin
    if (read_coef) begin
      coef_read_data <= read_coef_odd ? read_odd : read_even;
    end
  end

  // Interpolation, I in the low half
  logic [27:0] result_next;

  for (genvar part = 0; part < 2; part++) begin : g_part
    logic signed [15:0] low;
    logic signed [15:0] high;
    logic signed [16:0] difference;
    logic signed [24:0] weighted;
    logic signed [14:0] rounded;

    assign low = point_low[16*part +: 16];
    assign high = point_high[16*part +: 16];
    assign difference = 17'(high) - 17'(low);
    assign weighted = 25'(low) * 25'sd256 + 25'(difference) * $signed({17'd0, point_fraction});
    assign rounded = 15'((weighted + 25'sd512) >>> 10);

    // The weighted sum lies between the two points, so only +8192 can overflow.
    assign result_next[14*part +: 14] = rounded > 15'sd8191 ? 14'h1fff : rounded[13:0];
  end

  // The result carries its bin decoded, to keep q_en, a root signal with one core cycle
  // to the gain registers, off the decode.
  logic [NUM_BINS-1:0] result_select;
  logic [27:0]         result_gain;
  logic                result_late;

  always_ff @(posedge clk_q) begin
    for (int b = 0; b < NUM_BINS; b++) begin
      if (rst_core) begin
        result_select[b] <= 1'b0;
      end else begin
        result_select[b] <= point_valid && point_bin == BIN_BITS'(b);
      end
    end
  end

  always_ff @(posedge clk_q) begin
    if (point_valid) begin
      result_gain <= result_next;
      result_late <= point_late;
    end
  end

  // Gain registers
  logic load_now;

  // A slot in flight across a restart loads with the choice of the round that issued it.
  assign load_now = result_late ? q_en : !q_en;

  always_ff @(posedge clk_s_port) begin
    for (int b = 0; b < NUM_BINS; b++) begin
      if (rst_core) begin
        gain[28*b +: 28] <= '0;
      end else if (load_now && result_select[b]) begin
        gain[28*b +: 28] <= result_gain;
      end
    end
  end

endmodule
