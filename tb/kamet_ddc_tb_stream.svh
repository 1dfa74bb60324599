// Clocks, divider copy, sample driver and output monitor

  // clocks
  realtime core_period = 0.9412;
  logic core_clock_on = 1;
  logic ring_clock_on = 1;
  logic scan_clock_on = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    clk_core = 0;
    forever begin
      #(core_period / 2) clk_core = core_clock_on;
      #(core_period / 2) clk_core = 0;
    end
  end

  // An odd start keeps ring edges away from a fixed core phase.
  initial begin
    ring_clk = 0;
    #7.319;
    forever begin
      ring_clk = ring_clock_on;
      #(RING_PERIOD_NS / 2);
      ring_clk = 0;
      #(RING_PERIOD_NS / 2);
    end
  end

  initial begin
    forever begin
      wait (scan_clock_on);
      while (scan_clock_on) begin
        #(SCAN_PERIOD_NS / 2) scan_clk = 1;
        #(SCAN_PERIOD_NS / 2) scan_clk = 0;
      end
    end
  end

  // divider copy
  longint core_cycle = 0;
  logic [1:0] divider_count = 0;
  logic divider_load = 0;
  logic divider_known = 0;
  logic s_edge = 0;
  logic q_edge = 0;
  longint s_count = 0;
  longint last_s_cycle = 0;
  longint s_period = 0;
  longint div_sync_edge = -1;
  int stretched_periods = 0;
  event core_tick;
  event s_tick;

  // core reset as the pin shows it
  logic core_reset_low = 1;
  longint core_fall_s = 0;
  longint core_release_s = 0;
  longint tvalid_rise_s = -1;

  // frame marks as captured, and the last one that came one or two samples after the one before
  longint marks_captured = 0;
  longint last_mark_s = -1000;
  longint close_mark_s = -1000;
  longint close_mark_ring = -1000;

  // sample sources
  localparam int SOURCE_QUIET = 0;
  localparam int SOURCE_RANDOM = 1;
  localparam int SOURCE_MARK = 2;
  localparam int SOURCE_CASE = 3;
  localparam int SOURCE_DENSE = 4;
  localparam int SOURCE_MARKS = 5;
  int stream_source = SOURCE_QUIET;
  int mark_spacing = 1;
  int mark_countdown = 0;
  logic driven_valid = 0;
  logic driven_user = 0;
  logic [23:0] driven_data = 0;
  int driven_case_index = -1;

  // own model
  logic model_enable = 0;
  logic model_data_on = 0;
  logic [23:0] history_data [0:4095];
  logic history_mark [0:4095];
  longint history_floor = 0;
  int count_low = 0;
  int count_high = 0;
  logic valid_last = 0;

  localparam int OWN_BINS = 4;
  int own_bin [OWN_BINS] = '{0, 3, 4, 7};
  int own_delay [OWN_BINS] = '{0, 7, 300, 2};
  int own_point [OWN_BINS] = '{0, 3, 2, 6};
  logic [31:0] own_point_value [8] = '{32'h0000_4000, 32'h1000_e000, 32'hd8f0_1770, 32'h8000_7fff,
                                      32'h1111_2222, 32'h0003_04d2, 32'h7fff_8000, 32'h0000_0000};
  int own_scale = 11;

  // scale change written together with enable low
  localparam longint NO_CUT = 64'h7fff_ffff_ffff_ffff;
  localparam int TRIAL_OFF = 0;
  localparam int TRIAL_BEFORE = 1;
  localparam int TRIAL_SWITCHED = 2;
  localparam int TRIAL_CUT = 3;
  int trial_state = TRIAL_OFF;
  int trial_old_scale = 0;
  int trial_new_scale = 0;
  longint trial_switch_s = -1;
  longint trial_cut = -1;
  logic trial_previous_distinct = 0;
  logic trial_switch_clear = 0;
  logic trial_previous_cut_distinct = 0;
  logic trial_cut_clear = 0;

  // expected m_axis_tvalid after an S edge
  localparam int EXPECT_LOW_RESET = 0;
  localparam int EXPECT_LOW_IDLE = 1;
  localparam int EXPECT_HIGH = 2;
  localparam int EXPECT_EITHER = 3;
  int expect_valid = EXPECT_LOW_RESET;

  // outputs
  logic output_checks_on = 0;
  logic zero_check_on = 0;
  logic [33:0] last_output = 0;
  longint unspecified_from_s = -1;
  longint unspecified_to_s = -1;
  longint unspecified_first = -1;
  longint unspecified_last = -1;

  // vector case
  logic [147:0] case_config [0:1023];
  logic [26:0] case_input [0:16383];
  logic [34:0] case_output [0:16383];
  int case_config_count = 0;
  int case_input_count = 0;
  int case_output_count = 0;
  int case_input_index = 0;
  int case_output_index = 0;
  logic case_compare_on = 0;
  logic case_aligned = 0;
  longint first_mark_s = -1;
  longint latency_samples = -1;
  longint first_compare_cycle = 0;
  longint last_compare_cycle = 0;
  realtime first_compare_time = 0;
  realtime last_compare_time = 0;
  int case_checked = 0;

  initial begin
    for (int i = 0; i < 4096; i++) begin
      history_data[i] = 0;
      history_mark[i] = 0;
    end
  end

  // Core reset as the registers see it. A level of rst_n sampled at core edge k is in effect
  // from edge k + 4, after two synchronizer flops and two tree registers.
  logic [3:0] reset_taps = 0;

  always @(posedge clk_core)
    reset_taps <= {reset_taps[2:0], !rst_n};

  always @(negedge clk_core) begin
    kamet_ddc_tb_sram::core_reset = reset_taps[3];
    while (kamet_ddc_tb_sram::messages.size() > 0)
      fail(kamet_ddc_tb_sram::messages.pop_front());
  end

  always @(negedge clk_core) begin
    core_cycle++;
    s_edge = divider_known && !divider_load && divider_count[0];
    q_edge = s_edge && divider_count == 2'd3;
    divider_count = divider_load ? 2'd1 : divider_count + 2'd1;
    divider_load = div_sync;
    if (div_sync)
      divider_known = 1;
    div_sync = (core_cycle + 1 == div_sync_edge);

    if (s_edge) begin
      s_count++;
      s_period = core_cycle - last_s_cycle;
      last_s_cycle = core_cycle;
      if (s_count > 2 && s_period == 3)
        stretched_periods++;
      capture_sample();
    end
    check_outputs();
    if (s_edge)
      drive_sample();

    ->core_tick;
    if (s_edge)
      ->s_tick;
  end

  // what the port registers took at this S edge, and the expected output after it
  function automatic void capture_sample();
    logic reset_sure = core_reset_low && s_count >= core_fall_s + 3;
    logic reset_maybe = core_reset_low || s_count < core_release_s + 3;
    logic valid = driven_valid && model_enable && !reset_sure;
    longint slot = s_count & 4095;

    history_data[slot] = valid ? driven_data : 24'h0;
    history_mark[slot] = valid && driven_user;
    if (valid && driven_user) begin
      marks_captured++;
      if (s_count - last_mark_s <= 2) begin
        close_mark_s = s_count;
        // the first ring cycle that starts after the mark
        close_mark_ring = ring_cycle + 1;
      end
      last_mark_s = s_count;
    end

    if (driven_case_index >= 0) begin
      if (driven_case_index == 0 && !q_edge)
        fail($sformatf("bench: case sample 0 captured at S edge %0d, which is not a Q edge", s_count));
      if (valid && driven_user && first_mark_s < 0)
        first_mark_s = s_count;
      driven_case_index = -1;
    end

    // m_axis_tvalid rises more than 16 S edges after reset, then follows the quiet counter
    if (core_reset_low)
      expect_valid = (s_count >= core_fall_s + 3) ? EXPECT_LOW_RESET : EXPECT_EITHER;
    else if (s_count < core_release_s + 17)
      expect_valid = EXPECT_LOW_RESET;
    else if (s_count <= core_release_s + 20)
      expect_valid = EXPECT_EITHER;
    else if (valid_last || count_high < QUIET_LIMIT)
      expect_valid = EXPECT_HIGH;
    else if (count_low >= QUIET_LIMIT)
      expect_valid = EXPECT_LOW_IDLE;
    else
      expect_valid = EXPECT_EITHER;

    if (valid_last) begin
      count_low = 0;
      count_high = 0;
    end else begin
      count_low = (count_low < QUIET_LIMIT) ? count_low + 1 : QUIET_LIMIT;
      count_high = (count_high < QUIET_LIMIT) ? count_high + 1 : QUIET_LIMIT;
    end
    if (reset_maybe)
      count_low = 0;
    if (reset_sure)
      count_high = 0;
    valid_last = valid;
  endfunction

  function automatic logic [31:0] own_output(longint n, int scale = own_scale, longint cut = NO_CUT);
    longint sum_i = 0;
    longint sum_q = 0;
    for (int k = 0; k < OWN_BINS; k++) begin
      longint index = n - own_delay[k];
      logic [23:0] sample = (index >= history_floor && index < cut) ? history_data[index & 4095] : 24'h0;
      logic [31:0] point = own_point_value[own_point[k]];
      longint gain_i = gain_of_point(point[15:0]);
      longint gain_q = gain_of_point(point[31:16]);
      sum_i += low12(sample) * gain_i - high12(sample) * gain_q;
      sum_q += low12(sample) * gain_q + high12(sample) * gain_i;
    end
    return {16'(round_output(sum_q, scale)), 16'(round_output(sum_i, scale))};
  endfunction

  function automatic void check_outputs();
    logic [33:0] now = {m_axis_tvalid, m_axis_tuser, m_axis_tdata};
    logic unspecified;

    if (!output_checks_on) begin
      last_output = now;
      return;
    end

    // m_axis is registered on clk_s, so a change between S edges means the phase moved
    if (!s_edge) begin
      if (now != last_output)
        fail($sformatf("m_axis changed at core edge %0d, which is not an S edge (sample phase moved)",
                       core_cycle));
      return;
    end
    last_output = now;

    if (m_axis_tuser && !m_axis_tvalid)
      fail($sformatf("m_axis_tuser high without m_axis_tvalid after S edge %0d", s_count));

    unspecified = s_count >= unspecified_from_s && s_count <= unspecified_to_s;
    case (expect_valid)
      EXPECT_LOW_RESET:
        if (m_axis_tvalid && core_reset_low)
          fail($sformatf("m_axis_tvalid high after S edge %0d, during rst_n", s_count));
        else if (m_axis_tvalid)
          fail($sformatf("m_axis_tvalid high after S edge %0d, only %0d S edges after rst_n was released",
                         s_count, s_count - core_release_s + 1));
      EXPECT_LOW_IDLE: begin
        if (m_axis_tvalid)
          fail($sformatf("m_axis_tvalid high after S edge %0d, when the quiet counter has idled the block",
                         s_count));
        if (m_axis_tdata != 0)
          fail($sformatf("m_axis_tdata %h in idle after S edge %0d, expected zero", m_axis_tdata, s_count));
      end
      EXPECT_HIGH:
        if (!m_axis_tvalid)
          fail($sformatf("m_axis_tvalid low after S edge %0d, while the datapath must run", s_count));
      default: ;
    endcase

    if (!core_reset_low && m_axis_tvalid && tvalid_rise_s < 0) begin
      tvalid_rise_s = s_count;
      note($sformatf("m_axis_tvalid rose %0d S edges after rst_n was released", s_count - core_release_s + 1));
    end

    if (model_data_on && m_axis_tvalid && expect_valid == EXPECT_HIGH)
      check_own_output(unspecified);

    if (case_compare_on && m_axis_tvalid)
      check_case_output();

    if (zero_check_on && m_axis_tvalid) begin
      if (m_axis_tdata != 0 || m_axis_tuser)
        fail($sformatf("m_axis_tdata %h user %0d after S edge %0d, expected zero with only stale samples in the history",
                       m_axis_tdata, m_axis_tuser, s_count));
      else
        comparisons++;
    end
  endfunction

  function automatic void check_own_output(logic unspecified);
    longint n = s_count - LATENCY;
    logic [31:0] expected;
    logic expected_user = (n >= history_floor) && history_mark[n & 4095];

    if (trial_state != TRIAL_OFF) begin
      check_trial_output(n, expected_user);
      return;
    end
    expected = own_output(n);
    if (m_axis_tdata == expected && m_axis_tuser == expected_user) begin
      comparisons++;
      return;
    end
    if (unspecified) begin
      if (unspecified_first < 0)
        unspecified_first = s_count;
      unspecified_last = s_count;
      return;
    end
    fail($sformatf("output mismatch after S edge %0d (input %0d): I %0d Q %0d user %0d, expected I %0d Q %0d user %0d",
                   s_count, n, $signed(m_axis_tdata[15:0]), $signed(m_axis_tdata[31:16]), m_axis_tuser,
                   $signed(expected[15:0]), $signed(expected[31:16]), expected_user));
  endfunction

  // Outputs use the old scale, then the new one, and then miss the samples that the enable dropped.
  function automatic void check_trial_output(longint n, logic marked);
    logic [31:0] old_value = own_output(n, trial_old_scale);
    logic [31:0] new_value = own_output(n, trial_new_scale);
    logic [31:0] cut_value = own_output(n, trial_new_scale, (trial_cut >= 0) ? trial_cut : n);
    logic user_ok = m_axis_tuser == marked;
    logic matched = 0;

    case (trial_state)
      TRIAL_BEFORE:
        if (m_axis_tdata == old_value) begin
          matched = 1;
        end else if (m_axis_tdata == new_value) begin
          trial_switch_s = s_count;
          trial_switch_clear = trial_previous_distinct;
          trial_state = TRIAL_SWITCHED;
          matched = 1;
        end
      TRIAL_SWITCHED:
        if (m_axis_tdata == cut_value && cut_value != new_value) begin
          trial_cut = n;
          trial_cut_clear = trial_previous_cut_distinct;
          trial_state = TRIAL_CUT;
          user_ok = !m_axis_tuser;
          matched = 1;
        end else if (m_axis_tdata == new_value) begin
          matched = 1;
        end
      default: begin
        matched = m_axis_tdata == cut_value;
        if (n >= trial_cut)
          user_ok = !m_axis_tuser;
      end
    endcase
    trial_previous_distinct = old_value != new_value;
    trial_previous_cut_distinct = new_value != cut_value;

    if (matched && user_ok) begin
      comparisons++;
      return;
    end
    fail($sformatf("output after S edge %0d (input %0d) around a scale change from %0d to %0d: I %0d Q %0d user %0d, expected I %0d Q %0d at the old scale, I %0d Q %0d at the new, I %0d Q %0d without input %0d",
                   s_count, n, trial_old_scale, trial_new_scale, $signed(m_axis_tdata[15:0]),
                   $signed(m_axis_tdata[31:16]), m_axis_tuser, $signed(old_value[15:0]), $signed(old_value[31:16]),
                   $signed(new_value[15:0]), $signed(new_value[31:16]), $signed(cut_value[15:0]),
                   $signed(cut_value[31:16]), (trial_cut >= 0) ? trial_cut : n));
  endfunction

  function automatic void check_case_output();
    logic [34:0] entry;

    if (!case_aligned) begin
      if (!m_axis_tuser)
        return;
      case_aligned = 1;
      if (first_mark_s < 0) begin
        fail($sformatf("m_axis_tuser after S edge %0d with no marked input", s_count));
        latency_samples = -1;
      end else begin
        latency_samples = s_count - first_mark_s;
        if (latency_samples != LATENCY)
          fail($sformatf("latency %0d sample periods from the marked input to m_axis_tuser, expected %0d",
                         latency_samples, LATENCY));
      end
      first_compare_cycle = core_cycle;
      first_compare_time = $realtime;
    end
    if (case_output_index >= case_output_count)
      return;

    entry = case_output[case_output_index];
    if (entry[33]) begin
      if (m_axis_tdata != entry[31:0] || m_axis_tuser != entry[32])
        fail($sformatf("output %0d mismatch after S edge %0d: I %0d Q %0d user %0d, expected I %0d Q %0d user %0d",
                       case_output_index, s_count, $signed(m_axis_tdata[15:0]), $signed(m_axis_tdata[31:16]),
                       m_axis_tuser, $signed(entry[15:0]), $signed(entry[31:16]), entry[32]));
      else
        comparisons++;
      case_checked++;
    end
    last_compare_cycle = core_cycle;
    last_compare_time = $realtime;
    case_output_index++;
  endfunction

  // sample for the next S edge
  function automatic void drive_sample();
    logic [26:0] entry;

    case (stream_source)
      SOURCE_RANDOM: begin
        driven_valid = ($urandom % 16) != 0;
        driven_data = 24'($urandom);
        driven_user = driven_valid ? (model_enable && ($urandom % 128) == 0) : 1'($urandom);
      end
      SOURCE_DENSE: begin
        driven_valid = 1;
        driven_data = 24'($urandom);
        driven_user = 0;
      end
      SOURCE_MARK: begin
        driven_valid = 1;
        driven_data = 0;
        driven_user = 1;
        stream_source = SOURCE_QUIET;
      end
      SOURCE_MARKS: begin
        driven_valid = 1;
        driven_data = 24'($urandom);
        driven_user = mark_countdown == 0;
        mark_countdown = driven_user ? mark_spacing - 1 : mark_countdown - 1;
      end
      SOURCE_CASE: begin
        entry = case_input[case_input_index];
        driven_valid = entry[25];
        driven_user = entry[24];
        driven_data = entry[23:0];
        driven_case_index = case_input_index;
        case_input_index++;
        if (entry[26] || case_input_index >= case_input_count)
          stream_source = SOURCE_QUIET;
      end
      default: begin
        driven_valid = 0;
        driven_data = 24'($urandom);
        driven_user = 1'($urandom);
      end
    endcase
    s_axis_tvalid = driven_valid;
    s_axis_tdata = driven_data;
    s_axis_tuser = driven_user;
  endfunction

  task automatic wait_s(int count);
    repeat (count) @(s_tick);
  endtask

  task automatic wait_core(int count);
    repeat (count) @(core_tick);
  endtask

  // core reset, driven just after a core edge
  task automatic core_reset_assert();
    rst_n = 0;
    core_reset_low = 1;
    core_fall_s = s_count + 1;
    model_enable = 0;
    model_data_on = 0;
    history_floor = s_count + 1;
  endtask

  task automatic core_reset_release();
    rst_n = 1;
    core_reset_low = 0;
    core_release_s = s_count + 1;
    tvalid_rise_s = -1;
    core_release_ring = ring_cycle;
  endtask

  // rst_n for the minimum length, released just before an S edge (phase 0) or not (phase 1)
  task automatic core_reset_pulse(int phase);
    int cycles = 0;
    @(core_tick);
    core_reset_assert();
    while (cycles < $ceil(RESET_NS / core_period) || s_edge != (phase == 1)) begin
      @(core_tick);
      cycles++;
    end
    core_reset_release();
  endtask

  // an out-of-phase pulse may leave up to eight outputs unspecified
  function automatic void open_unspecified_window(longint from_s, longint to_s);
    unspecified_from_s = from_s;
    unspecified_to_s = to_s;
    unspecified_first = -1;
    unspecified_last = -1;
  endfunction

  function automatic void close_unspecified_window(string what, int allowed);
    if (unspecified_first >= 0) begin
      note($sformatf("%s: outputs after S edges %0d to %0d differ from the model", what,
                     unspecified_first, unspecified_last));
      if (unspecified_last - unspecified_first + 1 > allowed)
        fail($sformatf("%s: %0d outputs not exact, more than %0d", what,
                       unspecified_last - unspecified_first + 1, allowed));
    end
    unspecified_from_s = -1;
    unspecified_to_s = -1;
  endfunction
