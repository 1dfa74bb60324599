// Register ring node. Every ring word passes through one register stage, and a frame
// addressed to this node is marked taken and carries the node's status in its last word.
// An accepted write or read is loaded into the transfer register and handed to the core
// side by a request and acknowledge handshake, and a later fetch returns the read data.
module ddc_ring_node (
  input  logic         ring_root,
  input  logic         rst_ring,
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,
  output logic         xfer_request,
  output logic         xfer_write,
  output logic [15:0]  xfer_address,
  output logic [127:0] xfer_data,
  input  logic         xfer_ack,
  input  logic [127:0] xfer_read_data,
  input  logic         core_ready
);

  localparam logic [1:0] OP_WRITE = 2'd0;
  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] OP_FETCH = 2'd2;

  // Handshake synchronizers
  logic ack_sync;
  logic ready_sync;

  ddc_sync u_sync_ack (
    .clk (ring_root),
    .d   (xfer_ack),
    .q   (ack_sync)
  );

  ddc_sync u_sync_ready (
    .clk (ring_root),
    .d   (core_ready),
    .q   (ready_sync)
  );

  // Word position in the frame
  logic       dropping;
  logic [4:0] word_index;

  // Words of a frame that a ring reset cut are dropped up to its end, so that its tail
  // is never parsed or passed on as a frame of its own.
  always_ff @(posedge ring_root) begin
    if (rst_ring) begin
      dropping <= ring_in_valid;
    end else if (!ring_in_valid) begin
      dropping <= 1'b0;
    end
  end

  always_ff @(posedge ring_root) begin
    if (rst_ring || !ring_in_valid) begin
      word_index <= '0;
    end else if (word_index != 5'd31) begin
      word_index <= word_index + 5'd1;
    end
  end

  // Header
  logic       word_valid;
  logic       header;
  logic [3:0] header_hop;
  logic       header_taken;
  logic [1:0] header_op;
  logic [3:0] header_length;
  logic       header_target;
  logic       header_valid_op;
  logic [4:0] header_last;
  logic       transfer_free;
  logic       header_accept;

  assign word_valid = ring_in_valid && !dropping && !rst_ring;
  assign header = word_valid && word_index == 5'd0;
  assign header_hop = ring_in_data[15:12];
  assign header_taken = ring_in_data[11];
  assign header_op = ring_in_data[10:9];
  assign header_length = ring_in_data[3:0];
  assign header_target = header && !header_taken && header_hop == 4'd0;

  always_comb begin
    case (header_op)
      OP_WRITE: begin
        header_valid_op = header_length >= 4'd1 && header_length <= 4'd8;
        header_last = 5'd2 + 5'(header_length);
      end
      OP_READ: begin
        header_valid_op = 1'b1;
        header_last = 5'd2;
      end
      OP_FETCH: begin
        header_valid_op = 1'b0;
        header_last = 5'd10;
      end
      default: begin
        header_valid_op = 1'b0;
        header_last = 5'd2;
      end
    endcase
  end

  assign header_accept = header_target && header_valid_op && transfer_free && ready_sync;

  // Frame state
  logic       frame_target;
  logic       frame_accept;
  logic [1:0] frame_op;
  logic [4:0] frame_last;
  logic       frame_busy;
  logic       frame_done;
  logic       frame_aborted;
  logic       frame_read_valid;
  logic       status_done;
  logic       status_aborted;
  logic       status_read_valid;

  always_ff @(posedge ring_root) begin
    if (rst_ring || !ring_in_valid) begin
      frame_target <= 1'b0;
      frame_accept <= 1'b0;
    end else if (header) begin
      frame_target <= header_target;
      frame_accept <= header_accept;
    end
  end

  // Completion bits are taken at the header, so that the read data that a fetch returns
  // is never newer than the read valid in its status word.
  always_ff @(posedge ring_root) begin
    if (header_target) begin
      frame_op <= header_op;
      frame_last <= header_last;
      frame_busy <= !transfer_free;
      frame_done <= status_done;
      frame_aborted <= status_aborted;
      frame_read_valid <= status_read_valid;
    end
  end

  logic frame_word;
  logic status_word;
  logic fetch_word;
  logic transfer_start;
  logic accepted;

  assign frame_word = word_valid && frame_target;
  assign status_word = frame_word && word_index == frame_last;
  assign fetch_word = frame_word && frame_op == OP_FETCH && word_index >= 5'd2 && word_index <= 5'd9;
  assign transfer_start = status_word && frame_accept && ready_sync;
  assign accepted = frame_op == OP_FETCH || (frame_accept && ready_sync);

  // Transfer register
  always_ff @(posedge ring_root) begin
    if (header_accept) begin
      xfer_write <= header_op == OP_WRITE;
      xfer_data <= '0;
    end else if (word_valid && frame_accept) begin
      if (word_index == 5'd1) begin
        xfer_address <= ring_in_data;
      end
      for (int j = 0; j < 8; j++) begin
        if (xfer_write && word_index == 5'(j + 2) && word_index < frame_last) begin
          xfer_data[16*j +: 16] <= ring_in_data;
        end
      end
    end
  end

  // Handshake and status
  logic         draining;
  logic [127:0] read_data;

  assign transfer_free = !xfer_request && !draining;

  // A ring reset drops the request and drains while the acknowledge is high, so a core
  // side that has already taken the request finishes on an unchanged transfer register.
  always_ff @(posedge ring_root) begin
    if (rst_ring) begin
      xfer_request <= 1'b0;
      draining <= ack_sync;
      status_done <= 1'b0;
      status_aborted <= 1'b0;
      status_read_valid <= 1'b0;
    end else if (xfer_request) begin
      if (ack_sync) begin
        xfer_request <= 1'b0;
        draining <= 1'b1;
        status_done <= 1'b1;
        status_read_valid <= !xfer_write;
      end else if (!ready_sync) begin
        xfer_request <= 1'b0;
        draining <= 1'b1;
        status_aborted <= 1'b1;
      end
    end else if (draining) begin
      if (!ack_sync) begin
        draining <= 1'b0;
      end
    end else if (transfer_start) begin
      xfer_request <= 1'b1;
      status_done <= 1'b0;
      status_aborted <= 1'b0;
      status_read_valid <= 1'b0;
    end
  end

  always_ff @(posedge ring_root) begin
    if (rst_ring) begin
      read_data <= '0;
    end else if (xfer_request && ack_sync && !xfer_write) begin
      read_data <= xfer_read_data;
    end
  end

  // Output word
  logic [15:0] status_value;
  logic        cleared;
  logic [2:0]  fetch_lane;
  logic [15:0] out_next;

  assign cleared = frame_accept && ready_sync;
  assign status_value = {9'd0, ready_sync, frame_read_valid && !cleared, frame_aborted && !cleared,
                         frame_done && !cleared, frame_busy, !accepted, accepted};

  assign fetch_lane = 3'(word_index - 5'd2);

  always_comb begin
    out_next = ring_in_data;
    if (header && !header_taken && header_hop != 4'd0) begin
      out_next[15:12] = header_hop - 4'd1;
    end else if (header_target) begin
      out_next[11] = 1'b1;
    end else if (status_word) begin
      out_next = status_value;
    end else if (fetch_word) begin
      out_next = read_data[16*fetch_lane +: 16];
    end
  end

  always_ff @(posedge ring_root) begin
    if (rst_ring) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid && !dropping;
    end
  end

  always_ff @(posedge ring_root) begin
    ring_out_data <= out_next;
  end

endmodule
