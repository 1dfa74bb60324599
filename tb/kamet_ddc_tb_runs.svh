// Tests, each chosen by its +test name

  logic brought_up = 0;

  // power-up: div_sync while both resets are low, then both released
  task automatic bring_up();
    brought_up = 1;
    wait_core(8);
    div_sync_edge = core_cycle + 2;
    wait_core(8);
    while ($realtime < 250.0 || s_edge)
      @(core_tick);
    ring_reset_release();
    core_reset_release();
    output_checks_on = 1;
    ring_monitor_on = 1;
    wait_ring(4);
  endtask

  task automatic load_case(string name);
    string prefix = {"tests/cases/", name};
    for (int i = 0; i < 1024; i++)
      case_config[i] = 0;
    for (int i = 0; i < 16384; i++) begin
      case_input[i] = 0;
      case_output[i] = 0;
    end
    $readmemh({prefix, ".cfg.hex"}, case_config);
    $readmemh({prefix, ".in.hex"}, case_input);
    $readmemh({prefix, ".out.hex"}, case_output);

    case_config_count = -1;
    for (int i = 0; i < 1024 && case_config_count < 0; i++)
      if (case_config[i][147:132] == 16'hffff)
        case_config_count = i;
    case_input_count = -1;
    for (int i = 0; i < 16384 && case_input_count < 0; i++)
      if (case_input[i][26])
        case_input_count = i + 1;
    case_output_count = -1;
    for (int i = 0; i < 16384 && case_output_count < 0; i++)
      if (case_output[i][34])
        case_output_count = i + 1;
    if (case_config_count <= 0 || case_input_count <= 0 || case_output_count <= 0) begin
      fail($sformatf("%s.cfg.hex, .in.hex or .out.hex missing, empty or without its end mark", prefix));
      finish_run();
    end
    note($sformatf("case %s: %0d writes, %0d samples, %0d outputs", name, case_config_count,
                   case_input_count, case_output_count));
  endtask

  task automatic configure_case(string name);
    logic [147:0] entry;
    for (int i = 0; i < case_config_count; i++) begin
      entry = case_config[i];
      host_write(entry[147:132], entry[127:0], int'(entry[131:128]),
                 $sformatf("%s write %0d to %h", name, i, entry[147:132]));
    end
    entry = case_config[case_config_count - 1];
    if (entry[147:132] != ADDRESS_CONTROL || !entry[0])
      fail($sformatf("%s.cfg.hex does not end with CONTROL.enable", name));
    model_enable = 1;
  endtask

  // coefficient transfers keep their ring slots while marks come faster than a round
  logic ring_traffic_on = 0;
  logic ring_traffic_busy = 0;

  task automatic coefficient_traffic(string name);
    logic [147:0] entry = 0;
    logic [127:0] data;
    int transfers = 0;
    int close_mark = -1;
    int previous_mark = -1;

    for (int i = 0; i < case_config_count; i++)
      if (case_config[i][147] && entry == 0)
        entry = case_config[i];
    for (int i = 0; i < case_input_count && close_mark < 0; i++)
      if (case_input[i][25] && case_input[i][24]) begin
        if (previous_mark >= 0 && i - previous_mark < 2 * (NUM_BINS + 2))
          close_mark = previous_mark;
        previous_mark = i;
      end
    ring_traffic_busy = 1;

    // The status word lands about 110 samples after the header, so this write meets the close marks.
    if (close_mark >= 0 && entry != 0) begin
      while (ring_traffic_on && case_input_index < close_mark - 100)
        @(s_tick);
      host_write(entry[147:132], entry[127:0], int'(entry[131:128]),
                 {name, " coefficient write while marks come faster than a round"});
      note($sformatf("%s: coefficient write with its status word near sample %0d, marks closer than a round from %0d",
                     name, case_input_index - int'(real'(ring_cycle - last_accepted_status) * RING_PERIOD_NS /
                                                   (2 * core_period)), close_mark));
      transfers++;
    end

    while (ring_traffic_on) begin
      if (entry == 0) begin
        host_read(ADDRESS_COEF_EVEN, data, {name, " coefficient read during the stream"});
      end else begin
        check_register(entry[147:132], written_words(entry[127:0], int'(entry[131:128])),
                       {name, " coefficient read during the stream"});
        host_write(entry[147:132], entry[127:0], int'(entry[131:128]),
                   {name, " coefficient write during the stream"});
      end
      transfers++;
    end
    note($sformatf("%s: %0d coefficient transfers during the stream", name, transfers));
    ring_traffic_busy = 0;
  endtask

  // one pass of a vector case, from an idle block
  task automatic stream_case(string name, int extra_wait, logic ring_traffic);
    longint deadline;

    while (count_low < QUIET_LIMIT || s_count < core_release_s + 1100)
      @(s_tick);
    wait_s(extra_wait);
    do
      @(s_tick);
    while (!q_edge);

    case_input_index = 0;
    case_output_index = 0;
    case_checked = 0;
    case_aligned = 0;
    first_mark_s = -1;
    case_compare_on = 1;
    stream_source = SOURCE_CASE;
    if (ring_traffic) begin
      ring_traffic_on = 1;
      fork
        coefficient_traffic(name);
      join_none
    end

    while (stream_source == SOURCE_CASE)
      @(s_tick);
    ring_traffic_on = 0;
    deadline = s_count + QUIET_LIMIT + 64;
    while (case_output_index < case_output_count && s_count < deadline)
      @(s_tick);
    case_compare_on = 0;
    wait (!ring_traffic_busy);

    if (case_output_index < case_output_count)
      fail($sformatf("%s: %0d of %0d outputs came", name, case_output_index, case_output_count));
    if (case_checked == 0)
      fail($sformatf("%s: no output was checked", name));
    note($sformatf("case %s: %0d outputs, %0d checked", name, case_output_index, case_checked));
  endtask

  task automatic run_case(string name);
    load_case(name);
    bring_up();
    configure_case(name);
    stream_case(name, 0, 0);
  endtask

  task automatic run_workload();
    real cycles_per_output;
    run_case("workload");
    cycles_per_output = real'(last_compare_cycle - first_compare_cycle) / real'(case_output_index - 1);
    $display("FIGURE core_cycles_per_output %0.3f", cycles_per_output);
    $display("FIGURE latency_samples %0d", latency_samples);
    // Full load for power lies between the first and the last output of the stream.
    $display("FIGURE load_from_ns %0.1f", first_compare_time);
    $display("FIGURE load_to_ns %0.1f", last_compare_time);
    if (cycles_per_output > 2.0)
      fail($sformatf("%0.3f core cycles per output, more than 2", cycles_per_output));
  endtask

  // The case runs twice, around a core reset released one core cycle later in the divider phase.
  task automatic run_frame_sync();
    load_case("frame_sync");
    bring_up();
    configure_case("frame_sync");
    stream_case("frame_sync", 0, 1);
    core_reset_pulse(1);
    configure_case("frame_sync");
    stream_case("frame_sync", 14, 1);
  endtask

  // marks every spacing samples, the first at the next Q edge or at the S edge after it
  task automatic start_marks(int spacing, logic at_q_edge);
    do
      @(s_tick);
    while (!q_edge);
    mark_spacing = spacing;
    mark_countdown = at_q_edge ? 0 : 1;
    stream_source = SOURCE_MARKS;
  endtask

  // Marks one or two samples apart hold a coefficient read back and leave the node busy, while a
  // coefficient write still completes as usual. Once they stop or come at least three apart, the
  // transfer bounds count from the last close mark.
  localparam int HOLD_RING_PERIODS = 80;

  task automatic held_read(int close_spacing, logic at_q_edge, int after_spacing);
    logic [15:0] address = (close_spacing == 1 ? ADDRESS_COEF_EVEN : ADDRESS_COEF_ODD) + 16'(1 + $urandom % 255);
    logic [127:0] word = {$urandom, $urandom, $urandom, $urandom};
    string marks = $sformatf("marks %0d samples apart", close_spacing);
    string what;
    ring_frame frame;
    ring_frame back;
    logic [15:0] status;
    logic [127:0] data;
    longint held_to;
    longint status_cycle;
    longint held_marks;
    int fetches = 0;

    if (close_spacing == 2)
      marks = {marks, at_q_edge ? " at Q edges" : " between Q edges"};
    what = {"coefficient read with ", marks};
    start_marks(close_spacing, at_q_edge);
    wait_s(8);
    host_write(address, word, 8, {"coefficient write with ", marks});
    host_transfer(read_frame(0, address), what, status);
    if (!status[ST_ACCEPTED])
      return;
    status_cycle = last_accepted_status;
    held_marks = marks_captured;

    // held
    held_to = status_cycle + HOLD_RING_PERIODS;
    while (ring_cycle < held_to) begin
      host_fetch(what, status, data);
      fetches++;
      if (status[ST_DONE] || status[ST_ABORTED] || status[ST_READ_VALID] || !status[ST_BUSY])
        fail($sformatf("%s: fetch %0d ring periods after the status word shows %s, expected busy and not done",
                       what, last_fetch_start - status_cycle, status_text(status)));
      else
        comparisons++;
      if (fetches == 2) begin
        frame = write_frame(0, bin_address(1, BIN_INCREMENT), 128'($urandom | 1), 2);
        ring_exchange(frame, back);
        status = target_status(frame, back, {"write while a read is held by ", marks});
        if (!status[ST_REFUSED] || !status[ST_BUSY])
          fail($sformatf("write while a read is held by %s: status %s, expected refused and busy", marks,
                         status_text(status)));
        else
          comparisons++;
      end
    end

    // spaced out or stopped: the read is done when the bound from the last close mark has passed
    if (after_spacing == 0)
      stream_source = SOURCE_DENSE;
    else
      mark_spacing = after_spacing;
    held_marks = marks_captured - held_marks;
    wait_s(4);
    note($sformatf("%s: not done in %0d fetches over %0d ring periods and %0d marks after the status word; last close mark at S edge %0d, then %s",
                   what, fetches, ring_cycle - status_cycle, held_marks, close_mark_s,
                   (after_spacing == 0) ? "no marks" : $sformatf("marks %0d samples apart", after_spacing)));
    if (close_mark_ring > last_accepted_status)
      last_accepted_status = close_mark_ring;

    // with no marks, the next read goes in 16 ring periods after the last close mark
    if (after_spacing == 0) begin
      check_register(address, word, {what, ", read again 16 ring periods after the last close mark"});
      note($sformatf("%s: next read accepted %0d ring periods after the last close mark", what,
                     last_accepted_status - 2 - close_mark_ring));
      return;
    end

    // with spaced marks, the held read is done 11 ring periods after the last close mark, and the
    // next read keeps the usual bounds
    while (ring_cycle + 1 < last_accepted_status + 11)
      @(negedge ring_clk);
    host_fetch(what, status, data);
    if (!status[ST_DONE] || !status[ST_READ_VALID] || status[ST_BUSY] || status[ST_ABORTED])
      fail($sformatf("%s: fetch %0d ring periods after the last close mark shows %s, expected done with read valid",
                     what, last_fetch_start - close_mark_ring, status_text(status)));
    else if (data != word)
      fail($sformatf("%s: read %h from %h, expected %h", what, data, address, word));
    else
      comparisons++;
    note($sformatf("%s: done with the data in the fetch %0d ring periods after the last close mark", what,
                   last_fetch_start - close_mark_ring));
    check_register(address, word, $sformatf("coefficient read with marks %0d samples apart", after_spacing));
  endtask

  task automatic run_close_marks();
    if (brought_up)
      core_reset_pulse(0);
    else
      bring_up();
    configure_own();
    own_start();
    wait_s(100);
    held_read(1, 0, 3);
    held_read(2, 1, 4);
    held_read(2, 0, 0);
    wait_s(100);
    check_register(bin_address(1, BIN_INCREMENT), 128'h0, "bin 1 increment after writes refused as busy");
  endtask

  // a second configuration written while the block is still flushing the first case
  task automatic run_two_cases(string first, string second);
    run_case(first);
    load_case(second);
    configure_case(second);
    stream_case(second, 0, 0);
  endtask

  // saturation, then rounding after a core reset
  task automatic run_saturation();
    run_case("saturation");
    load_case("rounding");
    core_reset_pulse(0);
    configure_case("rounding");
    stream_case("rounding", 0, 0);
  endtask

  // STATUS read about 1,030 samples after rst_n, with the release moved 8 ns a step: filled must come
  // about 17 samples before idle, which a read shows as filled without idle
  task automatic status_bits_sweep();
    ring_frame frame;
    ring_frame back;
    logic [15:0] status;
    logic [127:0] data;
    longint start;
    int filled_only = 0;
    logic [1:0] previous = 2'b11;

    for (int step = 0; step < 12; step++) begin
      @(negedge ring_clk);
      start = ring_cycle;
      fork
        begin
          #(8 * step);
          core_reset_assert();
          #(RESET_NS);
          core_reset_release();
        end
      join_none
      while (ring_cycle < start + 105)
        @(negedge ring_clk);
      frame = read_frame(0, ADDRESS_STATUS);
      ring_exchange(frame, back);
      status = target_status(frame, back, "STATUS read near the fill");
      if (!status[ST_ACCEPTED])
        continue;
      last_accepted_status = frame.start + 2;
      host_wait_done("STATUS read near the fill", 0, status, data);
      if (data[1:0] == 2'b01 || (data[1:0] > previous))
        fail($sformatf("STATUS %h at step %0d after %b: idle without filled, or a bit fell as the read came earlier",
                       data[31:0], step, previous));
      if (data[1:0] == 2'b10)
        filled_only++;
      previous = data[1:0];
      comparisons++;
    end
    note($sformatf("%0d of 12 STATUS reads show filled without idle", filled_only));
    if (filled_only < 2 || previous != 2'b00)
      fail($sformatf("STATUS.filled does not lead STATUS.idle by about 17 samples (%0d reads between, last %b)",
                     filled_only, previous));
  endtask

  // CONTROL written with a new scale and enable low, in dense traffic. The first output at the new
  // scale is set against the first sample that the same write dropped, and against the ring.
  task automatic scale_change_trials();
    longint earliest_s;
    longint latest_s;
    longint status_cycle;
    longint offset;
    int new_scale;
    int offsets_seen [int];
    string unclear;

    for (int trial = 0; trial < 8; trial++) begin
      new_scale = (own_scale == 11) ? 12 : 11;
      stream_source = SOURCE_DENSE;
      wait_s(20 + 7 * trial);
      trial_old_scale = own_scale;
      trial_new_scale = new_scale;
      trial_switch_s = -1;
      trial_cut = -1;
      trial_previous_distinct = 0;
      trial_switch_clear = 0;
      trial_previous_cut_distinct = 0;
      trial_cut_clear = 0;
      trial_state = TRIAL_BEFORE;
      host_write(ADDRESS_CONTROL, 128'(new_scale << 4), 2, "CONTROL with a new scale and enable low");
      status_cycle = last_accepted_status;
      while (ring_cycle < status_cycle + 13)
        @(negedge ring_clk);
      earliest_s = ring_s_count[status_cycle & 1023];
      latest_s = ring_s_count[(status_cycle + 12) & 1023];
      while (trial_state != TRIAL_CUT && s_count < latest_s + 2 * LATENCY)
        @(s_tick);
      wait_s(20);

      // the block took no sample from the cut on
      stream_source = SOURCE_QUIET;
      model_enable = 0;
      if (trial_cut >= 0)
        for (longint index = trial_cut; index <= s_count; index++) begin
          history_data[index & 4095] = 0;
          history_mark[index & 4095] = 0;
        end

      if (trial_state != TRIAL_CUT) begin
        fail($sformatf("scale change %0d: no output at the new scale without the dropped samples", trial));
      end else begin
        offset = trial_switch_s - trial_cut;
        unclear = "";
        if (!trial_switch_clear)
          unclear = {unclear, ", switch unclear"};
        if (!trial_cut_clear)
          unclear = {unclear, ", cut unclear"};
        note($sformatf("scale change %0d to %0d: first output at the new scale after S edge %0d, first sample dropped by enable low at S edge %0d (offset %0d%s), %0d S edges after the status word",
                       trial, new_scale, trial_switch_s, trial_cut, offset, unclear, trial_switch_s - earliest_s));
        if (trial_switch_clear && trial_cut_clear)
          offsets_seen[int'(offset)] = 1;
        if (trial_switch_s < earliest_s || trial_switch_s > latest_s + 2)
          fail($sformatf("scale change %0d: first output at the new scale after S edge %0d, outside the transfer (S edges %0d to %0d)",
                         trial, trial_switch_s, earliest_s, latest_s + 2));
        // The enable applies at the first S edge after the write or the one after, and the scale from
        // the output of the first or the second, so the two may differ by one either way.
        if (trial_switch_clear && trial_cut_clear && (offset < -1 || offset > 1))
          fail($sformatf("scale change %0d: first output at the new scale %0d S edges after the first sample dropped by the same write, expected -1 to 1",
                         trial, offset));
      end
      trial_state = TRIAL_OFF;
      own_scale = new_scale;

      host_write(ADDRESS_CONTROL, 128'(1 + (own_scale << 4)), 2);
      own_start();
    end
    foreach (offsets_seen[offset])
      note($sformatf("scale change: offset %0d seen", offset));
    if (offsets_seen.size() == 0)
      fail("scale change: no trial showed a clear switch");
  endtask

  task automatic run_idle();
    longint last_valid_s;
    longint fall_s = -1;
    logic [127:0] data;
    realtime idle_from;

    bring_up();
    status_bits_sweep();
    configure_own();
    own_start();
    wait_s(100);
    host_read(ADDRESS_STATUS, data, "STATUS in traffic");
    if (data[1:0] != 2'b10 || data[15:8] != NUM_BINS)
      fail($sformatf("STATUS %h in traffic, expected filled, not idle, %0d bins", data[31:0], NUM_BINS));
    scale_change_trials();
    wait_s(200);

    // random traffic can end on an invalid sample, so the last two are valid
    stream_source = SOURCE_DENSE;
    wait_s(2);
    stream_source = SOURCE_QUIET;
    @(s_tick);
    last_valid_s = s_count;
    while (s_count < last_valid_s + QUIET_LIMIT + 40) begin
      @(s_tick);
      if (!m_axis_tvalid && fall_s < 0)
        fall_s = s_count;
    end
    note($sformatf("m_axis_tvalid fell at the %0dth S edge after the last valid sample", fall_s - last_valid_s));
    if (fall_s - last_valid_s != QUIET_LIMIT + 2)
      fail($sformatf("m_axis_tvalid fell %0d S edges after the last valid sample, expected %0d",
                     fall_s - last_valid_s, QUIET_LIMIT + 2));
    else
      comparisons++;

    idle_from = $realtime;
    wait_s(60000);
    $display("FIGURE idle_from_ns %0.1f", idle_from);
    $display("FIGURE idle_to_ns %0.1f", $realtime);
    host_read(ADDRESS_STATUS, data, "STATUS in idle");
    if (data[1:0] != 2'b11)
      fail($sformatf("STATUS %h in idle, expected idle and filled", data[31:0]));
  endtask

  // register file through the ring
  task automatic ring_registers();
    logic [127:0] value;
    logic [15:0] address;
    logic [15:0] unmapped [6] = '{16'h0002, 16'h00ff, 16'h0105, 16'h0100 + 16 * NUM_BINS, 16'h4000, 16'h8200};
    logic [31:0] bin_values [NUM_BINS][5];

    host_write(ADDRESS_CONTROL, 128'hffff_ffff, 2);
    check_register(ADDRESS_CONTROL, 128'h0000_00f1, "CONTROL reserved bits");
    host_write(ADDRESS_CONTROL, 128'h0, 2);
    host_write(ADDRESS_STATUS, 128'hffff_ffff, 2, "write to STATUS");
    host_read(ADDRESS_STATUS, value, "STATUS");
    if (value[15:8] != NUM_BINS || value[31:16] != 0 || value[7:2] != 0)
      fail($sformatf("STATUS reads %h, expected %0d bins in [15:8]", value[31:0], NUM_BINS));
    else
      comparisons++;

    // reset values
    check_register(ADDRESS_CONTROL, 128'h0, "CONTROL after reset");
    for (int bin = 0; bin < NUM_BINS; bin++)
      for (int register = 0; register < 5; register++)
        check_register(bin_address(bin, register), 128'h0, $sformatf("bin %0d register %0d after reset", bin, register));

    // every bin register a distinct value, written upwards and then downwards, and all read back after
    // each pass, which shows aliasing and reserved bits
    for (int pass = 0; pass < 2; pass++) begin
      for (int bin = 0; bin < NUM_BINS; bin++)
        for (int step = 0; step < 5; step++) begin
          int register = (pass == 0) ? step : 4 - step;
          bin_values[bin][register] = {$urandom} | 32'h8000_0000;
          host_write(bin_address(bin, register), 128'(bin_values[bin][register]), 2);
        end
      for (int bin = 0; bin < NUM_BINS; bin++)
        for (int register = 0; register < 5; register++) begin
          address = bin_address(bin, register);
          check_register(address, 128'(bin_values[bin][register] & register_mask(address)),
                         $sformatf("bin %0d register %0d", bin, register));
        end
    end

    // short writes fill the rest with zero
    host_write(bin_address(4, BIN_INCREMENT), 128'h1234, 1, "one-word write");
    check_register(bin_address(4, BIN_INCREMENT), 128'h1234, "one-word write");
    host_write(ADDRESS_COEF_ODD + 16'd17, {4{32'hdead_beef}}, 8);
    host_write(ADDRESS_COEF_ODD + 16'd17, 128'h0123_4567_89ab_cdef, 3, "three-word coefficient write");
    check_register(ADDRESS_COEF_ODD + 16'd17, 128'h4567_89ab_cdef, "three-word coefficient write");

    // coefficient words
    value = {$urandom, $urandom, $urandom, $urandom};
    host_write(ADDRESS_COEF_EVEN + 16'd7, value, 8);
    host_write(ADDRESS_COEF_ODD + 16'd200, ~value, 8);
    check_register(ADDRESS_COEF_EVEN + 16'd7, value, "COEF_EVEN 7");
    check_register(ADDRESS_COEF_ODD + 16'd200, ~value, "COEF_ODD 200");

    // unmapped addresses complete, change nothing and read zero
    host_write(ADDRESS_COEF_EVEN, ~value, 8);
    foreach (unmapped[i]) begin
      host_write(unmapped[i], 128'hffff_ffff, 2, $sformatf("write to unmapped %h", unmapped[i]));
      check_register(unmapped[i], 128'h0, $sformatf("unmapped %h", unmapped[i]));
    end
    check_register(ADDRESS_CONTROL, 128'h0, "CONTROL after unmapped writes");
    check_register(ADDRESS_COEF_EVEN, ~value, "COEF_EVEN 0 after unmapped writes");
    for (int register = 0; register < 5; register++) begin
      address = bin_address(0, register);
      check_register(address, 128'(bin_values[0][register] & register_mask(address)), "bin 0 after unmapped writes");
    end
  endtask

  // frame handling of the node
  task automatic ring_protocol();
    ring_frame frame;
    ring_frame second;
    ring_frame back;
    ring_frame second_back;
    logic [15:0] status;
    logic [127:0] data;
    logic [127:0] fetched;
    logic [15:0] target = bin_address(2, BIN_INCREMENT);
    int hops [6] = '{1, 2, 3, 7, 11, 15};

    host_write(target, 128'h1111_1111, 2);

    // frames for other nodes, and taken frames, pass untouched
    foreach (hops[i]) begin
      frame = write_frame(hops[i], target, 128'h2222_2222, 2);
      frame.words[4] = 16'($urandom);
      ring_exchange(frame, back);
      check_passed(frame, back, $sformatf("write for hop %0d", hops[i]));
      frame = read_frame(hops[i], target);
      ring_exchange(frame, back);
      check_passed(frame, back, $sformatf("read for hop %0d", hops[i]));
      frame = fetch_frame(hops[i]);
      ring_exchange(frame, back);
      check_passed(frame, back, $sformatf("fetch for hop %0d", hops[i]));
    end
    frame = write_frame(0, target, 128'h3333_3333, 2);
    frame.words[0][TAKEN_BIT] = 1;
    ring_exchange(frame, back);
    check_passed(frame, back, "taken write for hop 0");
    frame = fetch_frame(4);
    frame.words[0][TAKEN_BIT] = 1;
    ring_exchange(frame, back);
    check_passed(frame, back, "taken fetch for hop 4");
    check_register(target, 128'h1111_1111, "after frames for other nodes");

    // back to back: the second is refused while the first is in flight
    wait_spacing();
    frame = write_frame(0, target, 128'h4444_4444, 2);
    second = write_frame(0, target, 128'h5555_5555, 2);
    ring_send(frame);
    ring_send(second);
    ring_receive(frame, back);
    ring_receive(second, second_back);
    status = target_status(frame, back, "first of two back-to-back writes");
    if (!status[ST_ACCEPTED])
      fail($sformatf("first of two back-to-back writes refused, status %s", status_text(status)));
    last_accepted_status = frame.start + 4;
    status = target_status(second, second_back, "second of two back-to-back writes");
    if (!status[ST_REFUSED] || !status[ST_BUSY])
      fail($sformatf("second of two back-to-back writes: status %s, expected refused and busy",
                     status_text(status)));
    host_wait_done("back-to-back writes", 0, status, data);
    check_register(target, 128'h4444_4444, "after back-to-back writes");

    // a refused write right behind a coefficient write leaves the transfer in flight intact
    host_write(ADDRESS_COEF_EVEN + 16'd40, 128'h0, 8);
    for (int i = 0; i < 6; i++) begin
      data = {$urandom, $urandom, $urandom, $urandom};
      wait_spacing();
      frame = write_frame(0, ADDRESS_COEF_ODD + 16'(30 + i), data, 8);
      second = write_frame(0, ADDRESS_COEF_EVEN + 16'd40, ~data, 8);
      ring_send(frame);
      ring_send(second);
      ring_receive(frame, back);
      ring_receive(second, second_back);
      status = target_status(frame, back, "coefficient write before a second write");
      last_accepted_status = frame.start + 10;
      status = target_status(second, second_back, "write right behind a coefficient write");
      if (!status[ST_REFUSED])
        fail($sformatf("write right behind a coefficient write: status %s, expected refused", status_text(status)));
      host_wait_done("coefficient write before a second write", 0, status, fetched);
      check_register(ADDRESS_COEF_ODD + 16'(30 + i), data, "coefficient write with a frame right behind it");
    end
    check_register(ADDRESS_COEF_EVEN + 16'd40, 128'h0, "coefficient word of the refused writes");

    // a read right behind a write is refused, a fetch is answered with busy
    wait_spacing();
    frame = write_frame(0, target, 128'h6666_6666, 2);
    second = read_frame(0, target);
    ring_send(frame);
    ring_send(second);
    ring_receive(frame, back);
    ring_receive(second, second_back);
    status = target_status(frame, back, "write before a read");
    last_accepted_status = frame.start + 4;
    status = target_status(second, second_back, "read right behind a write");
    if (!status[ST_REFUSED] || !status[ST_BUSY])
      fail($sformatf("read right behind a write: status %s, expected refused and busy", status_text(status)));
    wait_spacing();
    frame = write_frame(0, target, 128'h7777_7777, 2);
    second = fetch_frame(0);
    ring_send(frame);
    ring_send(second);
    ring_receive(frame, back);
    ring_receive(second, second_back);
    status = target_status(frame, back, "write before a fetch");
    last_accepted_status = frame.start + 4;
    status = target_status(second, second_back, "fetch right behind a write");
    if (!status[ST_ACCEPTED] || !status[ST_BUSY])
      fail($sformatf("fetch right behind a write: status %s, expected accepted and busy", status_text(status)));
    host_wait_done("write before a fetch", 0, status, data);
    check_register(target, 128'h7777_7777, "after a write and a fetch");

    // 16 ring periods after the last status word is always enough, for coefficients too
    for (int i = 0; i < 8; i++) begin
      if (i % 2)
        host_transfer(write_frame(0, ADDRESS_COEF_EVEN + 16'd9, {4{32'(i)}}, 8),
                      $sformatf("coefficient write %0d at the minimum spacing", i), status);
      else
        host_transfer(write_frame(0, target, 128'(i), 2), $sformatf("write %0d at the minimum spacing", i),
                      status);
    end
    host_transfer(read_frame(0, ADDRESS_COEF_EVEN + 16'd9), "read at the minimum spacing", status);
    host_wait_done("read at the minimum spacing", 0, status, data);
    if (data != {4{32'd7}})
      fail($sformatf("coefficient read at the minimum spacing returned %h", data));
    check_register(target, 128'd6, "after writes at the minimum spacing");

    // read valid holds until the next accepted write
    host_read(target, data, "read before a write");
    host_transfer(write_frame(0, target, 128'h8888_8888, 2), "write after a read", status);
    host_wait_done("write after a read", 0, status, data);
    if (status[ST_READ_VALID])
      fail($sformatf("write after a read: status %s keeps read valid", status_text(status)));

    // reserved op and bad lengths are refused
    frame = read_frame(0, target);
    frame.words[0][10:9] = 2'(OP_RESERVED);
    ring_exchange(frame, back);
    status = target_status(frame, back, "reserved op");
    if (!status[ST_REFUSED])
      fail($sformatf("reserved op: status %s, expected refused", status_text(status)));
    frame.words[0][3:0] = 4'd2;
    ring_exchange(frame, back);
    status = target_status(frame, back, "reserved op with a length");
    if (!status[ST_REFUSED])
      fail($sformatf("reserved op with a length: status %s, expected refused", status_text(status)));
    foreach (hops[i]) begin
      int length = (i == 0) ? 0 : (i < 3) ? 9 : 15;
      if (i > 3)
        break;
      frame = write_frame(0, target, 128'h9999_9999, length);
      ring_exchange(frame, back);
      status = target_status(frame, back, $sformatf("write of length %0d", length));
      if (!status[ST_REFUSED])
        fail($sformatf("write of length %0d: status %s, expected refused", length, status_text(status)));
    end
    check_register(target, 128'h8888_8888, "after refused frames");

    // a fetch is answered whatever its length field holds
    for (int length = 1; length < 16; length += 7) begin
      frame = fetch_frame(0);
      frame.words[0][3:0] = 4'(length);
      ring_exchange(frame, back);
      status = target_status(frame, back, $sformatf("fetch with length field %0d", length));
      if (!status[ST_ACCEPTED] || status[ST_BUSY])
        fail($sformatf("fetch with length field %0d: status %s, expected accepted and not busy", length,
                       status_text(status)));
    end

    // frames cut short are ignored
    for (int words = 1; words <= 4; words++) begin
      frame = write_frame(0, target, 128'haaaa_aaaa, 2);
      while (frame.words.size() > words)
        void'(frame.words.pop_back());
      ring_exchange(frame, back);
      if (back == null || back.words.size() != words)
        fail($sformatf("write cut to %0d words did not pass as %0d words", words, words));
      else
        for (int i = 1; i < words; i++)
          if (back.words[i] != frame.words[i])
            fail($sformatf("write cut to %0d words: word %0d changed", words, i));
    end
    check_register(target, 128'h8888_8888, "after frames cut short");

    // words after a frame's length pass unchanged
    frame = write_frame(0, target, 128'hbbbb_bbbb, 2);
    frame.words.push_back(16'h1234);
    frame.words.push_back(16'h5678);
    host_transfer(frame, "write with two words after its status", status);
    host_wait_done("write with two words after its status", 0, status, data);
    frame = read_frame(0, target);
    frame.words.push_back(16'h4321);
    host_transfer(frame, "read with a word after its status", status);
    host_wait_done("read with a word after its status", 0, status, data);
    if (data[31:0] != 32'hbbbb_bbbb)
      fail($sformatf("read with a word after its status returned %h", data[31:0]));
    frame = fetch_frame(0);
    frame.words[10] = 16'hffff;
    frame.words.push_back(16'h8765);
    ring_exchange(frame, back);
    status = target_status(frame, back, "fetch with a filled status word and a word after it");
    if (!status[ST_DONE] || !status[ST_READ_VALID] || status[ST_BUSY] || status[ST_ABORTED])
      fail($sformatf("fetch long after a read: status %s", status_text(status)));
    comparisons++;
  endtask

  task automatic run_ring();
    bring_up();
    ring_registers();
    ring_protocol();
  endtask

  // The history still holds the traffic from before rst_n. The last bin, set to delay 1,023 soon
  // after the release, reads only those samples, so every output stays zero while CONTROL.enable is low.
  task automatic fill_mask_after_reset();
    int bin = NUM_BINS - 1;
    longint enabled_s;
    logic [127:0] data;

    zero_check_on = 1;
    host_write(bin_address(bin, BIN_DELAY), 128'd1023, 2);
    host_write(bin_address(bin, BIN_CONTROL), 128'h1, 2);
    enabled_s = s_count;
    host_read(ADDRESS_STATUS, data, "STATUS after rst_n");
    if (data[1:0] != 2'b00)
      fail($sformatf("STATUS %h soon after rst_n, expected neither idle nor filled", data[31:0]));
    note($sformatf("bin %0d at delay 1023 enabled %0d S edges after rst_n was released", bin, enabled_s - core_release_s));
    if (enabled_s > core_release_s + 900)
      fail($sformatf("bench: bin %0d enabled %0d S edges after rst_n, too late to meet the samples from before it",
                     bin, enabled_s - core_release_s));
    while (s_count < core_release_s + 1100)
      @(s_tick);
    zero_check_on = 0;
  endtask

  // rst_n in mid-traffic: frames pass, transfers are refused
  task automatic core_reset_during_traffic(int phase, logic [127:0] coefficient);
    ring_frame pass;
    ring_frame write;
    ring_frame back;
    logic [15:0] status;
    logic [127:0] data;
    longint fall_ring;
    logic [15:0] address = ADDRESS_COEF_EVEN + 16'd100;

    fork
      core_reset_pulse(phase);
      begin
        wait (core_reset_low);
        fall_ring = ring_cycle;
        pass = read_frame(1, ADDRESS_CONTROL);
        pass.words[2] = 16'($urandom);
        ring_exchange(pass, back);
        check_passed(pass, back, "frame for the next node during rst_n");
        while (ring_cycle < fall_ring + 4)
          @(negedge ring_clk);
        write = write_frame(0, address, 128'h5a5a, 1);
        ring_exchange(write, back);
        status = target_status(write, back, "write during rst_n");
        if (!status[ST_REFUSED] || status[ST_CORE_READY])
          fail($sformatf("write during rst_n: status %s, expected refused without core ready",
                         status_text(status)));
      end
    join

    fill_mask_after_reset();
    check_register(address, coefficient, "coefficient write refused during rst_n");
    check_register(ADDRESS_CONTROL, 128'h0, "CONTROL after rst_n");
    for (int register = 0; register < 5; register++)
      check_register(bin_address(own_bin[1], register), 128'h0, $sformatf("bin %0d register %0d after rst_n",
                                                                         own_bin[1], register));
  endtask

  // rst_n around the status word of a coefficient write, in steps of a quarter ring cycle: refused, done
  // or aborted, never torn. From the first ring cycle after the release the host fetches, then writes
  // until accepted.
  task automatic core_abort_sweep();
    logic [15:0] address = ADDRESS_COEF_ODD + 16'd100;
    logic [15:0] next_address = ADDRESS_COEF_EVEN + 16'd101;
    logic [127:0] old_value = {$urandom, $urandom, $urandom, $urandom};
    logic [127:0] new_value;
    logic [127:0] next_value;
    logic [127:0] data;
    logic [15:0] status;
    logic [15:0] write_status;
    ring_frame frame;
    ring_frame back;
    int aborted = 0;
    int attempts;
    string outcome;

    host_write(address, old_value, 8);
    for (int step = -8; step <= 35; step++) begin
      int offset = step >>> 2;
      int late_ns = 2 + 5 * (step & 3);
      new_value = {$urandom, $urandom, $urandom, $urandom};
      next_value = {$urandom, $urandom, $urandom, $urandom};
      frame = write_frame(0, address, new_value, 8);
      wait_spacing();
      fork
        begin
          longint fall_at = ring_cycle + 11 + offset;
          while (ring_cycle < fall_at)
            @(negedge ring_clk);
          #(late_ns);
          core_reset_assert();
          #(RESET_NS);
          core_reset_release();
        end
        ring_exchange(frame, back);
      join
      write_status = target_status(frame, back, $sformatf("coefficient write with rst_n %0d ring cycles and %0d ns after its status",
                                                          offset, late_ns));
      outcome = "refused";
      if (write_status[ST_ACCEPTED]) begin
        last_accepted_status = frame.start + 10;
        host_wait_done("coefficient write cut by rst_n", 1, status, data);
        outcome = status[ST_DONE] ? "done" : "aborted";
      end else if (write_status[ST_CORE_READY]) begin
        fail($sformatf("rst_n %0d ring cycles and %0d ns after the status: refused with core ready, status %s", offset,
                       late_ns, status_text(write_status)));
      end

      attempts = 0;
      status = 0;
      while (!status[ST_ACCEPTED] && attempts < 40) begin
        frame = write_frame(0, next_address, next_value, 8);
        ring_exchange(frame, back);
        status = target_status(frame, back, "write right after rst_n");
        attempts++;
      end
      if (status[ST_ACCEPTED]) begin
        last_accepted_status = frame.start + 10;
        host_wait_done("write right after rst_n", 0, status, data);
        check_register(next_address, next_value, "write right after rst_n");
      end else begin
        fail("a write sent again and again after rst_n was never accepted");
      end

      host_read(address, data, "coefficient after rst_n");
      if (outcome == "done" && data != new_value)
        fail($sformatf("rst_n %0d ring cycles and %0d ns after the status: done, but the word reads %h, expected %h", offset, late_ns,
                       data, new_value));
      if (outcome == "aborted" && data != new_value && data != old_value)
        fail($sformatf("rst_n %0d ring cycles and %0d ns after the status: aborted, and the word reads %h, neither %h nor %h",
                       offset, late_ns, data, old_value, new_value));
      if (outcome == "refused" && data != old_value)
        fail($sformatf("rst_n %0d ring cycles and %0d ns after the status: refused, and the word reads %h, expected %h", offset,
                       late_ns, data, old_value));
      if (outcome == "aborted")
        aborted++;
      note($sformatf("rst_n %0d ring cycles and %0d ns after the status word of a coefficient write: %s; next write accepted %0d ring cycles after the release",
                     offset, late_ns, outcome, frame.start - core_release_ring));
      old_value = data;
      comparisons++;
    end
    if (aborted == 0)
      fail("no coefficient write was reported aborted by rst_n");
  endtask

  task automatic run_reset_core();
    logic [127:0] coefficient = {$urandom, $urandom, $urandom, $urandom};
    bring_up();
    host_write(ADDRESS_COEF_EVEN + 16'd100, coefficient, 8);
    configure_own();
    own_start();
    wait_s(400);
    for (int phase = 0; phase < 2; phase++) begin
      core_reset_during_traffic(phase, coefficient);
      configure_own();
      own_start();
      wait_s(500);
    end
    core_abort_sweep();
  endtask

  // ring_rst_n in mid-traffic, with a frame in flight, then one sent inside the reset
  task automatic ring_reset_mid_frame();
    ring_frame frame = fetch_frame(0);
    ring_frame back;
    logic [15:0] status;
    logic [127:0] data;

    stray_frames_allowed = 1;
    fork
      ring_send(frame);
      begin
        wait_ring(4);
        ring_reset_assert();
        #(RESET_NS);
        ring_reset_release();
      end
    join
    drop_stray_frames();
    host_fetch("fetch after ring_rst_n", status, data);
    if (status[5:2] != 0 || !status[ST_CORE_READY])
      fail($sformatf("fetch after ring_rst_n: status %s, expected cleared with core ready", status_text(status)));

    stray_frames_allowed = 1;
    @(negedge ring_clk);
    ring_reset_assert();
    fork
      begin
        #(RESET_NS);
        ring_reset_release();
      end
      begin
        wait_ring(4);
        frame = read_frame(2, ADDRESS_CONTROL);
        ring_exchange(frame, back);
        if (back != null)
          fail("a frame sent during ring_rst_n came out of ring_out");
      end
    join
    drop_stray_frames();
  endtask

  // ring_rst_n in each ring cycle around a coefficient write: done once or not at all
  task automatic ring_reset_sweep();
    logic [15:0] address = ADDRESS_COEF_EVEN + 16'd60;
    logic [127:0] old_value = {$urandom, $urandom, $urandom, $urandom};
    logic [127:0] new_value;
    logic [127:0] data;
    logic [15:0] status;
    ring_frame frame;
    ring_frame back;
    int performed = 0;

    host_write(address, old_value, 8);
    for (int offset = -6; offset <= 14; offset++) begin
      new_value = {$urandom, $urandom, $urandom, $urandom};
      frame = write_frame(0, address, new_value, 8);
      wait_spacing();
      stray_frames_allowed = 1;
      fork
        begin
          longint fall_at = ring_cycle + 11 + offset;
          while (ring_cycle < fall_at)
            @(negedge ring_clk);
          ring_reset_assert();
          #(RESET_NS);
          ring_reset_release();
        end
        ring_exchange(frame, back);
      join
      drop_stray_frames();
      host_fetch($sformatf("fetch after ring_rst_n %0d cycles after the status", offset), status, data);
      if (status[5:2] != 0 || !status[ST_CORE_READY])
        fail($sformatf("ring_rst_n %0d cycles after the status: fetch status %s, expected cleared with core ready",
                       offset, status_text(status)));
      host_read(address, data, "coefficient after ring_rst_n");
      if (data == new_value)
        performed++;
      else if (data != old_value)
        fail($sformatf("ring_rst_n %0d cycles after the status: the word reads %h, neither %h nor %h", offset,
                       data, old_value, new_value));
      note($sformatf("ring_rst_n %0d ring cycles after the status word of a coefficient write: %s", offset,
                     (data == new_value) ? "written" : "not written"));
      old_value = {$urandom, $urandom, $urandom, $urandom};
      host_write(address, old_value, 8);
      comparisons++;
    end
    check_register(address, old_value, "coefficient after the ring_rst_n sweep");
    if (performed == 0)
      fail("no coefficient write survived a ring_rst_n after its status word");
  endtask

  // the earliest frame after ring_rst_n, and every later one, works
  task automatic ring_first_frame();
    ring_frame frame;
    ring_frame back;
    logic [15:0] status;
    logic [127:0] data;
    logic [15:0] address = bin_address(5, BIN_INCREMENT);
    int first_working = -1;

    for (int delay = 0; delay <= 5; delay++) begin
      @(negedge ring_clk);
      ring_reset_assert();
      wait_ring(10);
      ring_reset_release();
      stray_frames_allowed = 1;
      frame = write_frame(0, address, 128'(32'h100 + delay), 2);
      if (delay > 0)
        wait_ring(delay);
      ring_send_now(frame);
      ring_receive(frame, back);
      drop_stray_frames();
      if (back != null && back.words.size() == frame.words.size()) begin
        status = target_status(frame, back, $sformatf("write %0d ring cycles after ring_rst_n", delay));
        if (!status[ST_ACCEPTED])
          fail($sformatf("write %0d ring cycles after ring_rst_n: status %s", delay, status_text(status)));
        last_accepted_status = frame.start + 4;
        host_wait_done("write after ring_rst_n", 0, status, data);
        check_register(address, 128'(32'h100 + delay), "write after ring_rst_n");
        if (first_working < 0)
          first_working = delay;
      end else if (first_working >= 0) begin
        fail($sformatf("write %0d ring cycles after ring_rst_n was dropped, one at %0d worked", delay,
                       first_working));
      end
    end
    note($sformatf("the first frame that works after ring_rst_n starts %0d ring cycles after the release",
                   first_working));
    if (first_working < 0 || first_working > 4)
      fail($sformatf("no frame within 4 ring cycles after ring_rst_n works (first at %0d)", first_working));
  endtask

  task automatic run_reset_ring();
    bring_up();
    configure_own();
    own_start();
    wait_s(200);
    ring_reset_mid_frame();
    ring_reset_sweep();
    ring_first_frame();
    check_register(ADDRESS_CONTROL, 128'(1 + (own_scale << 4)), "CONTROL after ring resets");
    check_register(bin_address(own_bin[1], BIN_DELAY), 128'(own_delay[1]), "BIN_DELAY after ring resets");
    wait_s(200);
  endtask

  // both resets together, at random points of a transfer and of the stream
  task automatic run_reset_both();
    logic [15:0] address = ADDRESS_COEF_ODD + 16'd50;
    logic [127:0] old_value = {$urandom, $urandom, $urandom, $urandom};
    logic [127:0] new_value;
    logic [127:0] data;
    logic [15:0] status;
    ring_frame frame;
    ring_frame back;

    bring_up();
    configure_own();
    own_start();
    wait_s(200);
    host_write(address, old_value, 8);
    for (int offset = -2; offset <= 9; offset++) begin
      wait_s($urandom % 300);
      new_value = {$urandom, $urandom, $urandom, $urandom};
      frame = write_frame(0, address, new_value, 8);
      wait_spacing();
      stray_frames_allowed = 1;
      fork
        begin
          longint fall_at = ring_cycle + 11 + offset;
          while (ring_cycle < fall_at)
            @(negedge ring_clk);
          #($urandom % 20);
          core_reset_assert();
          ring_reset_assert();
          #(RESET_NS);
          ring_reset_release();
          core_reset_release();
        end
        ring_exchange(frame, back);
      join
      drop_stray_frames();
      host_fetch($sformatf("fetch after both resets %0d cycles after the status", offset), status, data);
      if (status[5:2] != 0 || !status[ST_CORE_READY])
        fail($sformatf("both resets %0d cycles after the status: fetch status %s, expected cleared with core ready",
                       offset, status_text(status)));
      host_read(address, data, "coefficient after both resets");
      if (data != new_value && data != old_value)
        fail($sformatf("both resets %0d cycles after the status: the word reads %h, neither %h nor %h", offset,
                       data, old_value, new_value));
      note($sformatf("both resets %0d ring cycles after the status word of a coefficient write: %s", offset,
                     (data == new_value) ? "written" : "not written"));
      old_value = data;
      comparisons++;
    end
    configure_own();
    own_start();
    wait_s(500);
  endtask

  // Scan mode with scan_en low puts every flop on scan_clk. With clk_core and ring_clk stopped, the
  // outputs still move at scan_clk edges and a passing frame leaves one scan_clk cycle later.
  task automatic scan_clock_capture();
    ring_frame frame = read_frame(3, ADDRESS_CONTROL);
    logic [33:0] previous;
    logic [15:0] expected;
    int changes = 0;
    int words = 0;
    int first = 6;

    stream_source = SOURCE_DENSE;
    wait_s(40);
    output_checks_on = 0;
    @(negedge clk_core);
    core_clock_on = 0;
    @(negedge ring_clk);
    ring_clock_on = 0;
    #(SCAN_PERIOD_NS);
    scan_mode = 1;
    scan_clock_on = 1;

    previous = {m_axis_tvalid, m_axis_tuser, m_axis_tdata};
    for (int cycle = 0; cycle < 48; cycle++) begin
      @(negedge scan_clk);
      if ({m_axis_tvalid, m_axis_tuser, m_axis_tdata} != previous)
        changes++;
      previous = {m_axis_tvalid, m_axis_tuser, m_axis_tdata};

      // ring_out shows the word that ring_in held one scan_clk cycle before
      if (cycle > first && cycle <= first + frame.words.size()) begin
        expected = frame.words[cycle - first - 1];
        if (cycle == first + 1)
          expected[15:12] = expected[15:12] - 4'd1;
        if (!ring_out_valid || ring_out_data != expected)
          fail($sformatf("scan mode: ring_out valid %0d data %h in scan_clk cycle %0d, expected word %0d (%h)",
                         ring_out_valid, ring_out_data, cycle, cycle - first - 1, expected));
        else
          words++;
      end else if (ring_out_valid) begin
        fail($sformatf("scan mode: ring_out_valid high in scan_clk cycle %0d, outside the frame", cycle));
      end
      ring_in_valid = cycle >= first && cycle < first + frame.words.size();
      ring_in_data = ring_in_valid ? frame.words[cycle - first] : 16'($urandom);
    end
    scan_clock_on = 0;

    note($sformatf("scan mode: m_axis changed at %0d of 48 scan_clk cycles, %0d ring words passed", changes, words));
    if (changes < 16)
      fail($sformatf("scan mode: m_axis changed at only %0d of 48 scan_clk cycles in dense traffic", changes));
    else
      comparisons++;
  endtask

  // div_sync pulses in and out of phase during traffic
  task automatic run_div_sync();
    bring_up();
    configure_own();
    own_start();
    wait_s(100);

    // captured at a Q edge: nothing changes
    do
      @(core_tick);
    while (!q_edge);
    div_sync_edge = core_cycle + 4;
    stretched_periods = 0;
    wait_s(60);

    // captured at an S edge that is not a Q edge: the sample phase stays
    do
      @(core_tick);
    while (!q_edge);
    div_sync_edge = core_cycle + 2;
    wait_s(60);
    if (stretched_periods != 0)
      fail("bench: an in-phase div_sync stretched a sample period");

    // one core cycle after a Q edge, then after a plain S edge: one period of three core cycles
    for (int variant = 0; variant < 2; variant++) begin
      do
        @(core_tick);
      while (!(s_edge && q_edge == (variant == 1)));
      div_sync_edge = core_cycle + 3;
      stretched_periods = 0;
      open_unspecified_window(s_count + 1, s_count + 40);
      wait_s(60);
      close_unspecified_window("out-of-phase div_sync", 8);
      if (stretched_periods != 1)
        fail($sformatf("bench: an out-of-phase div_sync gave %0d stretched periods", stretched_periods));
    end
    wait_s(100);
    scan_clock_capture();
  endtask
