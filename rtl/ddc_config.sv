// Configuration registers and the core side of the ring handshake. A request from the
// ring node is synchronized, and its address and write flag are captured. A register
// access then takes one cycle, and a coefficient access waits for the gain engine. The
// acknowledge stays high with the read data held until the request falls.
module ddc_config #(
  parameter int NUM_BINS = 8
) (
  input  logic                   clk_root,
  input  logic                   rst_core,
  input  logic                   xfer_request,
  input  logic                   xfer_write,
  input  logic [15:0]            xfer_address,
  input  logic [127:0]           xfer_data,
  output logic                   xfer_ack,
  output logic [127:0]           xfer_read_data,
  output logic                   core_ready,
  input  logic                   idle,
  input  logic                   filled,
  output logic                   block_enable,
  output logic [3:0]             scale,
  output logic [NUM_BINS-1:0]    bin_enable,
  output logic [NUM_BINS*10-1:0] bin_delay,
  output logic [NUM_BINS*32-1:0] bin_increment,
  output logic [NUM_BINS*32-1:0] bin_start,
  output logic [NUM_BINS*8-1:0]  bin_base,
  output logic [NUM_BINS*4-1:0]  bin_length,
  output logic                   coef_request,
  output logic                   coef_write,
  output logic                   coef_odd,
  output logic [7:0]             coef_word,
  output logic [127:0]           coef_write_data,
  input  logic                   coef_done,
  input  logic [127:0]           coef_read_data
);

  // Request synchronizer
  logic request_sync;

  ddc_sync u_sync_request (
    .clk (clk_root),
    .d   (xfer_request),
    .q   (request_sync)
  );

  // Handshake
  typedef enum logic [2:0] {
    WAIT_LOW,
    IDLE,
    ACCESS,
    COEF,
    ACK
  } state_t;

  state_t      state;
  logic [15:0] access_address;
  logic        access_write;
  logic        coef_hit;

  always_ff @(posedge clk_root) begin
    if (state == IDLE && request_sync) begin
      access_address <= xfer_address;
      access_write <= xfer_write;
    end
  end

  // After a core reset the request may still be high from a transfer that the reset cut,
  // so a new access waits until it has fallen.
  always_ff @(posedge clk_root) begin
    if (rst_core) begin
      state <= WAIT_LOW;
      xfer_ack <= 1'b0;
      coef_request <= 1'b0;
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
      case (state)
        WAIT_LOW: begin
          if (!request_sync) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (request_sync) begin
            state <= ACCESS;
          end
        end
        ACCESS: begin
          if (coef_hit) begin
            coef_request <= 1'b1;
            state <= COEF;
          end else begin
            xfer_ack <= 1'b1;
            state <= ACK;
          end
        end
        COEF: begin
          if (coef_done) begin
            coef_request <= 1'b0;
            xfer_ack <= 1'b1;
            state <= ACK;
          end
        end
        ACK: begin
          if (!request_sync) begin
            xfer_ack <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
          state <= WAIT_LOW;
        end
      endcase
    end
  end

  // Address decode
  logic       control_hit;
  logic       status_hit;
  logic       bin_hit;
  logic [3:0] bin_index;
  logic [3:0] bin_field;
  logic       register_write;
  logic       register_read;

  assign control_hit = access_address == 16'h0000;
  assign status_hit = access_address == 16'h0001;
  assign bin_index = access_address[7:4];
  assign bin_field = access_address[3:0];
  assign bin_hit = access_address[15:8] == 8'h01 && 32'(bin_index) < NUM_BINS && bin_field <= 4'd4;
  assign coef_hit = access_address[15:9] == 7'b1000000;
  assign register_write = state == ACCESS && !coef_hit && access_write;
  assign register_read = state == ACCESS && !coef_hit && !access_write;

  // Coefficient access
  assign coef_write = access_write;
  assign coef_odd = access_address[8];
  assign coef_word = access_address[7:0];
  assign coef_write_data = xfer_data;

  // Control register
  always_ff @(posedge clk_root) begin
    if (rst_core) begin
      block_enable <= 1'b0;
      scale <= '0;
    end else if (register_write && control_hit) begin
      block_enable <= xfer_data[0];
      scale <= xfer_data[7:4];
    end
  end

  // Bin registers
  for (genvar b = 0; b < NUM_BINS; b++) begin : g_bin
    logic bin_write;

    assign bin_write = register_write && bin_hit && bin_index == 4'(b);

    always_ff @(posedge clk_root) begin
      if (rst_core) begin
        bin_enable[b] <= 1'b0;
      end else if (bin_write && bin_field == 4'd0) begin
        bin_enable[b] <= xfer_data[0];
      end
    end

    always_ff @(posedge clk_root) begin
      if (rst_core) begin
        bin_delay[10*b +: 10] <= '0;
      end else if (bin_write && bin_field == 4'd1) begin
        bin_delay[10*b +: 10] <= xfer_data[9:0];
      end
    end

    always_ff @(posedge clk_root) begin
      if (rst_core) begin
        bin_increment[32*b +: 32] <= '0;
      end else if (bin_write && bin_field == 4'd2) begin
        bin_increment[32*b +: 32] <= xfer_data[31:0];
      end
    end

    always_ff @(posedge clk_root) begin
      if (rst_core) begin
        bin_start[32*b +: 32] <= '0;
      end else if (bin_write && bin_field == 4'd3) begin
        bin_start[32*b +: 32] <= xfer_data[31:0];
      end
    end

    always_ff @(posedge clk_root) begin
      if (rst_core) begin
        bin_base[8*b +: 8] <= '0;
        bin_length[4*b +: 4] <= '0;
      end else if (bin_write && bin_field == 4'd4) begin
        bin_base[8*b +: 8] <= xfer_data[7:0];
        bin_length[4*b +: 4] <= xfer_data[11:8];
      end
    end
  end

  // Register read
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (control_hit) begin
      read_value[0] = block_enable;
      read_value[7:4] = scale;
    end
    if (status_hit) begin
      read_value[0] = idle;
      read_value[1] = filled;
      read_value[15:8] = 8'(NUM_BINS);
    end
    for (int b = 0; b < NUM_BINS; b++) begin
      if (bin_hit && bin_index == 4'(b)) begin
        case (bin_field)
          4'd0: read_value[0] = bin_enable[b];
          4'd1: read_value[9:0] = bin_delay[10*b +: 10];
          4'd2: read_value = bin_increment[32*b +: 32];
          4'd3: read_value = bin_start[32*b +: 32];
          default: read_value[11:0] = {bin_length[4*b +: 4], bin_base[8*b +: 8]};
        endcase
      end
    end
  end

  // The read data is left out of the reset, so that it stays as acknowledged when a core
  // reset meets a read that the ring node is still collecting.
  logic [31:0] read_register;
  logic        read_coef;

  always_ff @(posedge clk_root) begin
    if (register_read) begin
      read_register <= read_value;
    end
  end

  always_ff @(posedge clk_root) begin
    if (state == ACCESS) begin
      read_coef <= coef_hit;
    end
  end

  assign xfer_read_data = read_coef ? coef_read_data : {96'd0, read_register};

endmodule
