// Register ring host: the bench stands for the rest of the ring

  always @(posedge ring_clk)
    ring_cycle++;

  ring_frame ring_received[$];
  ring_frame ring_assembly;
  logic ring_monitor_on = 0;
  logic ring_reset_low = 1;
  longint ring_fall_cycle = 0;
  longint ring_release_cycle = 0;
  longint last_accepted_status = -1000;
  logic stray_frames_allowed = 0;

  // S edge count at each ring cycle
  longint ring_s_count [1024];

  // frames leaving ring_out, and the ring reset seen from outside
  always @(negedge ring_clk) begin
    ring_s_count[ring_cycle & 1023] = s_count;
    if (ring_monitor_on && ring_out_valid) begin
      if (ring_assembly == null) begin
        ring_assembly = new;
        ring_assembly.start = ring_cycle;
      end
      ring_assembly.words.push_back(ring_out_data);
    end else if (ring_assembly != null) begin
      ring_received.push_back(ring_assembly);
      ring_assembly = null;
    end

    // the reset passes a synchronizer and a registered tree, so the first cycles after the fall are free
    if (ring_monitor_on && ring_reset_low && ring_cycle >= ring_fall_cycle + 5 && ring_out_valid)
      fail($sformatf("ring_out_valid high %0d ring cycles after ring_rst_n fell", ring_cycle - ring_fall_cycle));
  end

  // frame builders
  function automatic logic [15:0] ring_header(int hop, bit taken, int op, int length);
    return {4'(hop), taken, 2'(op), 5'b0, 4'(length)};
  endfunction

  function automatic ring_frame write_frame(int hop, logic [15:0] address, logic [127:0] data, int length);
    ring_frame frame = new;
    frame.words.push_back(ring_header(hop, 0, OP_WRITE, length));
    frame.words.push_back(address);
    for (int i = 0; i < length; i++)
      frame.words.push_back((i < 8) ? data[16 * i +: 16] : 16'($urandom));
    frame.words.push_back(16'h0000);
    return frame;
  endfunction

  function automatic ring_frame read_frame(int hop, logic [15:0] address);
    ring_frame frame = new;
    frame.words.push_back(ring_header(hop, 0, OP_READ, 0));
    frame.words.push_back(address);
    frame.words.push_back(16'h0000);
    return frame;
  endfunction

  function automatic ring_frame fetch_frame(int hop);
    ring_frame frame = new;
    frame.words.push_back(ring_header(hop, 0, OP_FETCH, 0));
    for (int i = 0; i < 9; i++)
      frame.words.push_back(16'($urandom));
    frame.words.push_back(16'h0000);
    return frame;
  endfunction

  function automatic int status_position(logic [15:0] header);
    case (header[10:9])
      OP_WRITE: return 2 + int'(header[3:0]);
      OP_FETCH: return 10;
      default: return 2;
    endcase
  endfunction

  function automatic string status_text(logic [15:0] status);
    return $sformatf("%h (accepted %0d refused %0d busy %0d done %0d aborted %0d read valid %0d core ready %0d)",
                     status, status[ST_ACCEPTED], status[ST_REFUSED], status[ST_BUSY], status[ST_DONE],
                     status[ST_ABORTED], status[ST_READ_VALID], status[ST_CORE_READY]);
  endfunction

  // one word a cycle, then at least one idle cycle
  task automatic server_send(ring_frame frame);
    foreach (frame.words[i]) begin
      @(negedge ring_clk);
      if (i == 0)
        frame.start = ring_cycle;
      ring_in_valid = 1;
      ring_in_data = frame.words[i];
    end
    @(negedge ring_clk);
    ring_in_valid = 0;
    ring_in_data = 16'($urandom);
  endtask

  // the frame that left ring_out one cycle after it was sent, or null
  task automatic server_receive(ring_frame sent, output ring_frame back);
    longint deadline = sent.start + sent.words.size() + 4;
    back = null;
    forever begin
      while (ring_received.size() > 0) begin
        if (ring_received[0].start > sent.start + 1)
          return;
        back = ring_received.pop_front();
        if (back.start == sent.start + 1)
          return;
        if (!stray_frames_allowed)
          fail($sformatf("unexpected frame of %0d words on ring_out in ring cycle %0d", back.words.size(),
                         back.start));
        back = null;
      end
      if (ring_cycle > deadline)
        return;
      @(negedge ring_clk);
    end
  endtask

  // first word at once, for a frame that must meet a given ring cycle
  task automatic server_send_now(ring_frame frame);
    foreach (frame.words[i]) begin
      if (i > 0)
        @(negedge ring_clk);
      else
        frame.start = ring_cycle;
      ring_in_valid = 1;
      ring_in_data = frame.words[i];
    end
    @(negedge ring_clk);
    ring_in_valid = 0;
    ring_in_data = 16'($urandom);
  endtask

  task automatic drop_stray_frames();
    wait_ring(6);
    ring_received.delete();
    stray_frames_allowed = 0;
  endtask

  task automatic wait_ring(int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  // The node set taken and the status word, and passed every other word.
  function automatic logic [15:0] target_status(ring_frame sent, ring_frame back, string what);
    int position = status_position(sent.words[0]);
    logic fetch = sent.words[0][10:9] == OP_FETCH;
    logic [15:0] status;

    if (back == null) begin
      fail({what, ": the frame did not come back on ring_out"});
      return 16'h0002;
    end
    if (back.start != sent.start + 1)
      fail($sformatf("%s: frame left ring_out %0d ring cycles after it entered, expected 1", what,
                     back.start - sent.start));
    if (back.words.size() != sent.words.size()) begin
      fail($sformatf("%s: %0d words came back of %0d", what, back.words.size(), sent.words.size()));
      return 16'h0002;
    end
    if (back.words[0] != (sent.words[0] | 16'h0800))
      fail($sformatf("%s: header %h came back as %h, expected %h", what, sent.words[0], back.words[0],
                     sent.words[0] | 16'h0800));
    for (int i = 1; i < sent.words.size(); i++) begin
      if (i == position || (fetch && i >= 2 && i <= 9))
        continue;
      if (back.words[i] != sent.words[i])
        fail($sformatf("%s: word %0d changed from %h to %h", what, i, sent.words[i], back.words[i]));
    end
    status = back.words[position];
    if (status[ST_ACCEPTED] == status[ST_REFUSED])
      fail($sformatf("%s: status %s is not either accepted or refused", what, status_text(status)));
    return status;
  endfunction

  // A frame for another node, or already taken, passes with only its hop count reduced.
  function automatic void check_passed(ring_frame sent, ring_frame back, string what);
    logic [15:0] header = sent.words[0];
    logic [15:0] expected = header[TAKEN_BIT] ? header : {header[15:12] - 4'd1, header[11:0]};

    if (back == null) begin
      fail({what, ": the frame did not come back on ring_out"});
      return;
    end
    if (back.start != sent.start + 1)
      fail($sformatf("%s: frame left ring_out %0d ring cycles after it entered, expected 1", what,
                     back.start - sent.start));
    if (back.words.size() != sent.words.size()) begin
      fail($sformatf("%s: %0d words came back of %0d", what, back.words.size(), sent.words.size()));
      return;
    end
    if (back.words[0] != expected)
      fail($sformatf("%s: header %h passed as %h, expected %h", what, header, back.words[0], expected));
    for (int i = 1; i < sent.words.size(); i++)
      if (back.words[i] != sent.words[i])
        fail($sformatf("%s: word %0d of a passing frame changed from %h to %h", what, i, sent.words[i],
                       back.words[i]));
  endfunction

  // The next header leaves 16 ring periods after the last accepted status word and after core reset.
  task automatic server_spacing();
    longint earliest = last_accepted_status + 16;
    if (core_release_ring + 17 > earliest)
      earliest = core_release_ring + 17;
    if (ring_release_cycle + 6 > earliest)
      earliest = ring_release_cycle + 6;
    @(negedge ring_clk);
    while (ring_cycle + 1 < earliest)
      @(negedge ring_clk);
  endtask

  longint last_fetch_start = 0;

  task automatic server_fetch(string what, output logic [15:0] status, output logic [127:0] data);
    ring_frame frame = fetch_frame(0);
    ring_frame back;
    server_send(frame);
    last_fetch_start = frame.start;
    server_receive(frame, back);
    status = target_status(frame, back, what);
    data = 0;
    if (back != null && back.words.size() == 11)
      for (int i = 0; i < 8; i++)
        data[16 * i +: 16] = back.words[2 + i];
    if (!status[ST_ACCEPTED])
      fail($sformatf("%s: fetch refused, status %s", what, status_text(status)));
  endtask

  // a write or read, sent again while refused
  task automatic server_transfer(ring_frame frame, string what, output logic [15:0] status);
    ring_frame back;
    for (int attempt = 0; attempt < 8; attempt++) begin
      server_spacing();
      server_send(frame);
      server_receive(frame, back);
      status = target_status(frame, back, what);
      if (status[ST_ACCEPTED]) begin
        last_accepted_status = frame.start + status_position(frame.words[0]);
        if (status[ST_BUSY] || status[ST_DONE] || status[ST_ABORTED] || status[ST_READ_VALID] ||
            !status[ST_CORE_READY])
          fail($sformatf("%s: accepted with status %s", what, status_text(status)));
        return;
      end
      fail($sformatf("%s: refused with the spacing kept, status %s", what, status_text(status)));
      wait_ring(16);
    end
    fail($sformatf("%s: refused 8 times", what));
  endtask

  // fetches until the last transfer is done or aborted
  task automatic server_wait_done(string what, logic abort_allowed, output logic [15:0] status,
                                  output logic [127:0] data);
    for (int poll = 0; poll < 6; poll++) begin
      server_fetch(what, status, data);
      if (status[ST_DONE] && status[ST_ABORTED])
        fail($sformatf("%s: both done and aborted, status %s", what, status_text(status)));
      if (status[ST_ABORTED] && !abort_allowed)
        fail($sformatf("%s: aborted, status %s", what, status_text(status)));
      if (status[ST_DONE] || status[ST_ABORTED])
        return;
      if (last_fetch_start >= last_accepted_status + 11)
        fail($sformatf("%s: not done %0d ring periods after its status word, status %s", what,
                       last_fetch_start - last_accepted_status, status_text(status)));
    end
    fail($sformatf("%s: not done after 6 fetches, status %s", what, status_text(status)));
  endtask

  task automatic server_write(logic [15:0] address, logic [127:0] data, int length, string what);
    logic [15:0] status;
    logic [127:0] unused;
    string name = (what == "") ? $sformatf("write %h to %h", data, address) : what;
    server_transfer(write_frame(0, address, data, length), name, status);
    if (status[ST_ACCEPTED])
      server_wait_done(name, 0, status, unused);
  endtask

  task automatic server_read(logic [15:0] address, output logic [127:0] data, input string what);
    logic [15:0] status;
    string name = (what == "") ? $sformatf("read of %h", address) : what;
    data = 0;
    server_transfer(read_frame(0, address), name, status);
    if (!status[ST_ACCEPTED])
      return;
    server_wait_done(name, 0, status, data);
    if (status[ST_DONE] && !status[ST_READ_VALID])
      fail($sformatf("%s: done without read valid, status %s", name, status_text(status)));
  endtask

  // One process runs every ring operation. Verilator copies a task with delays into each caller,
  // so the callers below only post a request and wait for it.
  localparam int REQUEST_SEND = 0;
  localparam int REQUEST_SEND_NOW = 1;
  localparam int REQUEST_RECEIVE = 2;
  localparam int REQUEST_EXCHANGE = 3;
  localparam int REQUEST_SPACING = 4;
  localparam int REQUEST_FETCH = 5;
  localparam int REQUEST_TRANSFER = 6;
  localparam int REQUEST_WAIT_DONE = 7;
  localparam int REQUEST_WRITE = 8;
  localparam int REQUEST_READ = 9;

  class ring_request;
    int kind;
    ring_frame frame;
    ring_frame back;
    logic [15:0] address;
    logic [127:0] data;
    int length;
    string what;
    logic abort_allowed;
    logic [15:0] status;
    logic finished;
  endclass

  ring_request ring_requests[$];
  event ring_request_posted;
  event ring_request_finished;

  initial begin : ring_server
    ring_request request;
    forever begin
      if (ring_requests.size() == 0)
        @(ring_request_posted);
      if (ring_requests.size() == 0)
        continue;
      request = ring_requests.pop_front();
      case (request.kind)
        REQUEST_SEND: server_send(request.frame);
        REQUEST_SEND_NOW: server_send_now(request.frame);
        REQUEST_RECEIVE: server_receive(request.frame, request.back);
        REQUEST_EXCHANGE: begin
          server_send(request.frame);
          server_receive(request.frame, request.back);
        end
        REQUEST_SPACING: server_spacing();
        REQUEST_FETCH: server_fetch(request.what, request.status, request.data);
        REQUEST_TRANSFER: server_transfer(request.frame, request.what, request.status);
        REQUEST_WAIT_DONE: server_wait_done(request.what, request.abort_allowed, request.status, request.data);
        REQUEST_WRITE: server_write(request.address, request.data, request.length, request.what);
        REQUEST_READ: server_read(request.address, request.data, request.what);
        default: ;
      endcase
      request.finished = 1;
      ->ring_request_finished;
    end
  end

  task automatic ring_run(ring_request request);
    request.finished = 0;
    ring_requests.push_back(request);
    ->ring_request_posted;
    while (!request.finished)
      @(ring_request_finished);
  endtask

  task automatic ring_send(ring_frame frame);
    ring_request request = new;
    request.kind = REQUEST_SEND;
    request.frame = frame;
    ring_run(request);
  endtask

  task automatic ring_send_now(ring_frame frame);
    ring_request request = new;
    request.kind = REQUEST_SEND_NOW;
    request.frame = frame;
    ring_run(request);
  endtask

  task automatic ring_receive(ring_frame sent, output ring_frame back);
    ring_request request = new;
    request.kind = REQUEST_RECEIVE;
    request.frame = sent;
    ring_run(request);
    back = request.back;
  endtask

  task automatic ring_exchange(ring_frame frame, output ring_frame back);
    ring_request request = new;
    request.kind = REQUEST_EXCHANGE;
    request.frame = frame;
    ring_run(request);
    back = request.back;
  endtask

  task automatic wait_spacing();
    ring_request request = new;
    request.kind = REQUEST_SPACING;
    ring_run(request);
  endtask

  task automatic host_fetch(string what, output logic [15:0] status, output logic [127:0] data);
    ring_request request = new;
    request.kind = REQUEST_FETCH;
    request.what = what;
    ring_run(request);
    status = request.status;
    data = request.data;
  endtask

  task automatic host_transfer(ring_frame frame, string what, output logic [15:0] status);
    ring_request request = new;
    request.kind = REQUEST_TRANSFER;
    request.frame = frame;
    request.what = what;
    ring_run(request);
    status = request.status;
  endtask

  task automatic host_wait_done(string what, logic abort_allowed, output logic [15:0] status,
                                output logic [127:0] data);
    ring_request request = new;
    request.kind = REQUEST_WAIT_DONE;
    request.what = what;
    request.abort_allowed = abort_allowed;
    ring_run(request);
    status = request.status;
    data = request.data;
  endtask

  task automatic host_write(logic [15:0] address, logic [127:0] data, int length, string what = "");
    ring_request request = new;
    request.kind = REQUEST_WRITE;
    request.address = address;
    request.data = data;
    request.length = length;
    request.what = what;
    ring_run(request);
  endtask

  task automatic host_read(logic [15:0] address, output logic [127:0] data, input string what = "");
    ring_request request = new;
    request.kind = REQUEST_READ;
    request.address = address;
    request.what = what;
    ring_run(request);
    data = request.data;
  endtask

  // readable bits of each register, zero for unmapped and read-only addresses
  function automatic logic [31:0] register_mask(logic [15:0] address);
    if (address == ADDRESS_CONTROL)
      return 32'h0000_00f1;
    if (address >= 16'h0100 && address < 16'h0100 + 16 * NUM_BINS)
      case (address[3:0])
        BIN_CONTROL: return 32'h0000_0001;
        BIN_DELAY: return 32'h0000_03ff;
        BIN_INCREMENT: return 32'hffff_ffff;
        BIN_START: return 32'hffff_ffff;
        BIN_REGION: return 32'h0000_0fff;
        default: return 32'h0;
      endcase
    return 32'h0;
  endfunction

  function automatic logic [127:0] written_words(logic [127:0] data, int length);
    logic [127:0] kept = 0;
    for (int i = 0; i < length && i < 8; i++)
      kept[16 * i +: 16] = data[16 * i +: 16];
    return kept;
  endfunction

  task automatic check_register(logic [15:0] address, logic [127:0] expected, string what);
    logic [127:0] data;
    logic coefficient = address[15];
    host_read(address, data, what);
    if (!coefficient)
      data[127:32] = 0;
    if (data != expected)
      fail($sformatf("%s: read %h from %h, expected %h", what, coefficient ? data : data[31:0], address,
                     coefficient ? expected : expected[31:0]));
    else
      comparisons++;
  endtask

  // own configuration: one region of eight points, each bin at f = 0 on its own point
  // The input stays quiet, so the enable lands on invalid samples only.
  task automatic configure_own();
    logic [127:0] even_word;
    logic [127:0] odd_word;
    stream_source = SOURCE_QUIET;
    for (int lane = 0; lane < 4; lane++) begin
      even_word[32 * lane +: 32] = own_point_value[2 * lane];
      odd_word[32 * lane +: 32] = own_point_value[2 * lane + 1];
    end
    host_write(ADDRESS_COEF_EVEN, even_word, 8);
    host_write(ADDRESS_COEF_ODD, odd_word, 8);
    for (int k = 0; k < OWN_BINS; k++) begin
      host_write(bin_address(own_bin[k], BIN_REGION), 128'h300, 2);
      if (own_delay[k] != 0)
        host_write(bin_address(own_bin[k], BIN_DELAY), 128'(own_delay[k]), 2);
      if (own_point[k] != 0)
        host_write(bin_address(own_bin[k], BIN_START), 128'(own_point[k]) << 21, 2);
      host_write(bin_address(own_bin[k], BIN_CONTROL), 128'h1, 2);
    end
    host_write(ADDRESS_CONTROL, 128'(1 + (own_scale << 4)), 2);
  endtask

  // A mark restarts every bin on its start phase, then random traffic is checked against the model.
  task automatic own_start();
    stream_source = SOURCE_QUIET;
    wait_s(4);
    model_enable = 1;
    stream_source = SOURCE_MARK;
    wait_s(48);
    model_data_on = 1;
    stream_source = SOURCE_RANDOM;
  endtask

  task automatic ring_reset_assert();
    ring_rst_n = 0;
    ring_reset_low = 1;
    ring_fall_cycle = ring_cycle;
  endtask

  task automatic ring_reset_release();
    ring_rst_n = 1;
    ring_reset_low = 0;
    ring_release_cycle = ring_cycle;
    last_accepted_status = -1000;
  endtask
