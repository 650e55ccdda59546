`timescale 1ns / 1ps

module gunnel_rc_tb;

  // ring register addresses
  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_TARGET = 7'h02;
  localparam logic [6:0] REG_BUCKET = 7'h03;
  localparam logic [6:0] REG_FILL_TARGET = 7'h04;
  localparam logic [6:0] REG_STEP = 7'h05;
  localparam logic [6:0] REG_BASE_INIT = 7'h06;
  localparam logic [6:0] REG_GAIN = 7'h07;
  localparam logic [6:0] REG_UPDATE = 7'h08;
  localparam logic [6:0] REG_CAPTURE = 7'h09;
  localparam logic [6:0] REG_STATUS = 7'h10;
  localparam logic [6:0] REG_DROPPED_WORDS = 7'h11;
  localparam logic [6:0] REG_PACKETS = 7'h12;
  localparam logic [6:0] REG_LAST_CHOICE = 7'h13;
  localparam logic [6:0] REG_FULLNESS = 7'h14;
  localparam logic [6:0] REG_HANDSHAKE = 7'h15;

  // configuration reset values
  localparam logic [23:0] RESET_TARGET = 24'd3000;
  localparam logic [23:0] RESET_BUCKET = 24'd32768;
  localparam logic [23:0] RESET_FILL_TARGET = 24'd16384;
  localparam logic [23:0] RESET_STEP = 24'd64;
  localparam logic [23:0] RESET_BASE_INIT = 24'd7168;
  localparam logic [23:0] RESET_GAIN = 24'd4;

  // handshake and choice fields
  localparam int HANDSHAKE_UPDATE_PENDING = 0;
  localparam int HANDSHAKE_CAPTURE_DONE = 1;
  localparam int HANDSHAKE_CAPTURE_PENDING = 2;
  localparam int HANDSHAKE_CORE_RESET = 3;
  localparam logic [15:0] ID_CHIP = 16'h4752;
  localparam int CHOICE_THRESHOLD_LSB = 0;
  localparam int CHOICE_LANE_LSB = 14;

  // minimum reset lengths
  localparam real CORE_RESET_NS = 200.0;
  localparam real RX_RESET_NS = 60.0;
  localparam real RING_RESET_NS = 200.0;

  // clocks
  localparam real RX_PERIOD_NS = 9.995;
  localparam real RX_DRIFT_NS = 0.004;
  localparam int RX_DRIFT_CYCLES = 3000;
  localparam real RX_PHASE_NS = 3.217;
  localparam real RX_LAUNCH_NS = 2.0;
  localparam real RELEASE_AFTER_LAUNCH_NS = 3.0;
  localparam real RING_PERIOD_NS = 40.0;
  localparam real RING_PHASE_NS = 11.3;
  localparam int RING_GAP_CYCLES = 3;
  localparam real SHIFT_PERIOD_NS = 40.0;
  localparam real TEST_INPUT_NS = 2.0;

  // case storage
  localparam int RX_DEPTH = 1 << 19;
  localparam int TX_DEPTH = 1 << 18;
  localparam int CFG_DEPTH = 1 << 10;
  localparam logic [19:0] RX_END = 20'h80000;
  localparam logic [19:0] TX_END = 20'h80000;
  localparam logic [31:0] CFG_END = 32'hffffffff;
  localparam logic [31:0] CFG_PAUSE = 32'hfffffffe;

  // frame classes after a disturbance
  localparam int CLASS_EXACT = 0;
  localparam int CLASS_FLAGGED = 1;
  localparam int CLASS_MAY_FLAG = 2;
  localparam int CLASS_FREE = 3;
  localparam int CLASS_CUT = 4;
  localparam int CLASS_DROPPED = 5;
  localparam int CLASS_LOSSY = 6;

  // lost words
  localparam real RECORD_RESET_NS = 80.0;
  localparam int RECORD_RESET_WORDS = 100;
  localparam real LONG_RESET_NS = 700000.0;
  localparam int RESUME_CYCLES = 20;
  localparam int RESET_CROSSING_WORDS = 4;

  // core release inside a record
  localparam int CUT_RECORD_BYTES = 160;
  localparam int CUT_AFTER_WORDS = 18;
  localparam int CORE_FIRST_EDGE = 5;
  localparam real RELEASE_DRAIN_NS = 50000.0;

  localparam real WATCHDOG_NS = 5.0e6;

  logic rx_clk;
  logic rx_rst_n;
  logic rx_valid;
  logic rx_start;
  logic [15:0] rx_data;
  wire tx_clk;
  wire tx_valid;
  wire tx_start;
  wire [15:0] tx_data;
  logic core_clk;
  logic core_rst_n;
  logic test_mode;
  logic scan_en;
  logic ring_clk;
  logic ring_rst_n;
  logic ring_sel;
  logic ring_din;
  wire ring_dout;

  gunnel_rc dut (
    .rx_clk(rx_clk),
    .rx_rst_n(rx_rst_n),
    .rx_valid(rx_valid),
    .rx_start(rx_start),
    .rx_data(rx_data),
    .tx_clk(tx_clk),
    .tx_valid(tx_valid),
    .tx_start(tx_start),
    .tx_data(tx_data),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_sel(ring_sel),
    .ring_din(ring_din),
    .ring_dout(ring_dout)
  );

  string test_name;
  int seed;
  int rx_first_edge;
  int ring_first_edge;
  bit verbose;
  int error_count;
  real core_period_ns;

  // seeded random numbers
  logic [31:0] random_state;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1)
      return 0;
    return int'(next_random() % limit);
  endfunction

  task automatic fail(string message);
    error_count++;
    if (error_count <= 40)
      $display("[%0t] ERROR %s", $time, message);
  endtask

  // core clock
  // transmit outputs are sampled 0.2 ns before each core edge and taken at the tx_clk edge, as the
  // serializer would take them, so the capture does not race the forwarded clock.
  realtime core_rise_time;
  real core_high_ns;
  logic tx_valid_before;
  logic core_reset_before;
  logic tx_start_before;
  logic [15:0] tx_data_before;

  initial begin
    core_period_ns = 7.407;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    core_clk = 1'b0;
    core_rise_time = 0.0;
    tx_valid_before = 1'b0;
    core_reset_before = 1'b1;
    tx_start_before = 1'b0;
    tx_data_before = 16'h0;
    forever begin
      core_high_ns = $floor(core_period_ns * 500.0) / 1000.0;
      #((core_clk ? core_period_ns - core_high_ns : core_high_ns) - 0.2);
      tx_valid_before = tx_valid;
      core_reset_before = !core_rst_n;
      tx_start_before = tx_start;
      tx_data_before = tx_data;
      #0.2;
      core_clk = ~core_clk;
      if (core_clk)
        core_rise_time = $realtime;
    end
  end

  // receive clock
  // the mean period is 0.05% short of 10 ns, so the workload runs a little above full rate, and a slow
  // drift walks the edges through every alignment with core_clk.
  int rx_cycle;

  initial begin
    real period;
    int drift_step;
    rx_clk = 1'b0;
    rx_cycle = 0;
    drift_step = 0;
    #(RX_PHASE_NS);
    forever begin
      if (drift_step < RX_DRIFT_CYCLES / 2)
        period = RX_PERIOD_NS - RX_DRIFT_NS + 4.0 * RX_DRIFT_NS * drift_step / RX_DRIFT_CYCLES;
      else
        period = RX_PERIOD_NS + RX_DRIFT_NS - 4.0 * RX_DRIFT_NS * (drift_step - RX_DRIFT_CYCLES / 2) / RX_DRIFT_CYCLES;
      drift_step = (drift_step + 1) % RX_DRIFT_CYCLES;
      rx_clk = 1'b1;
      #(period / 2.0);
      rx_clk = 1'b0;
      #(period - period / 2.0);
    end
  end

  // ring clock, ring_dout sampled before each rising edge
  logic ring_dout_before;
  event ring_sampled;

  initial begin
    ring_clk = 1'b0;
    ring_dout_before = 1'b0;
    #(RING_PHASE_NS);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0 - 1.0);
      ring_dout_before = ring_dout;
      -> ring_sampled;
      #1.0;
    end
  end

  // case files
  logic [19:0] rx_memory [RX_DEPTH];
  logic [19:0] tx_memory [TX_DEPTH];
  logic [31:0] cfg_memory [CFG_DEPTH];
  int rx_lines;
  int tx_lines;
  int cfg_lines;
  int cfg_initial;
  int group_line [$];
  int group_first [$];
  int group_count [$];
  string case_name;

  // expected frames of the loaded case
  int expected_first [$];
  int expected_words [$];

  // precincts of the loaded case, as lines of the receive file
  int precinct_first [$];
  int precinct_last [$];
  int precinct_words [$];
  int precinct_number [$];

  // configuration of the loaded case as written before traffic
  logic [23:0] case_target;
  logic [23:0] case_bucket;
  logic [23:0] case_fill_target;
  logic [23:0] case_step;
  logic [23:0] case_base_init;
  logic [23:0] case_gain;
  bit case_has_update;

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  task automatic load_case_now(string name);
    string base;
    int line;
    int words;
    bit open;
    logic [1:0] current;
    case_name = name;
    base = {"tests/cases/", name};
    if (!file_exists({base, ".rx"}) || !file_exists({base, ".tx"}) || !file_exists({base, ".cfg"})) begin
      fail($sformatf("case %s is missing one of its .rx, .tx and .cfg files", name));
      finish_run();
    end

    for (int i = 0; i < RX_DEPTH; i++)
      rx_memory[i] = RX_END;
    for (int i = 0; i < TX_DEPTH; i++)
      tx_memory[i] = TX_END;
    for (int i = 0; i < CFG_DEPTH; i++)
      cfg_memory[i] = CFG_END;
    $readmemh({base, ".rx"}, rx_memory);
    $readmemh({base, ".tx"}, tx_memory);
    $readmemh({base, ".cfg"}, cfg_memory);

    rx_lines = 0;
    while (rx_lines < RX_DEPTH && rx_memory[rx_lines] != RX_END)
      rx_lines++;
    tx_lines = 0;
    while (tx_lines < TX_DEPTH && tx_memory[tx_lines] != TX_END)
      tx_lines++;
    cfg_lines = 0;
    while (cfg_lines < CFG_DEPTH && cfg_memory[cfg_lines] != CFG_END)
      cfg_lines++;

    // frames before the first pause line go before traffic, each later group at its receive line
    cfg_initial = 0;
    while (cfg_initial < cfg_lines && cfg_memory[cfg_initial] != CFG_PAUSE)
      cfg_initial++;
    group_line.delete();
    group_first.delete();
    group_count.delete();
    for (int i = cfg_initial; i < cfg_lines; i++) begin
      if (cfg_memory[i] == CFG_PAUSE && i + 1 < cfg_lines) begin
        group_line.push_back(int'(cfg_memory[i + 1]));
        group_first.push_back(i + 2);
        group_count.push_back(0);
        i++;
      end else if (group_count.size() > 0) begin
        group_count[group_count.size() - 1]++;
      end
    end
    if (rx_lines == RX_DEPTH || tx_lines == TX_DEPTH || cfg_lines == CFG_DEPTH) begin
      fail($sformatf("case %s has no end line or is longer than the bench holds", name));
      finish_run();
    end

    // expected frames
    expected_first.delete();
    expected_words.delete();
    for (int i = 0; i < tx_lines; i++) begin
      if (tx_memory[i][16]) begin
        expected_first.push_back(i);
        expected_words.push_back(1);
      end else if (expected_first.size() == 0) begin
        fail($sformatf("case %s: transmit line %0d comes before any frame start", name, i));
      end else begin
        expected_words[expected_words.size() - 1]++;
      end
    end

    // precincts from the record headers
    precinct_first.delete();
    precinct_last.delete();
    precinct_words.delete();
    precinct_number.delete();
    open = 0;
    current = 2'd0;
    words = 0;
    for (line = 0; line < rx_lines; line++) begin
      if (!rx_memory[line][17])
        continue;
      if (rx_memory[line][16]) begin
        if (!open || rx_memory[line][15:14] != current) begin
          if (precinct_first.size() > 0)
            precinct_words[precinct_words.size() - 1] = words;
          precinct_first.push_back(line);
          precinct_last.push_back(line);
          precinct_words.push_back(0);
          precinct_number.push_back(int'(rx_memory[line][15:14]));
          words = 0;
        end
        current = rx_memory[line][15:14];
        open = !(rx_memory[line][13] && rx_memory[line][12]);
      end
      if (precinct_first.size() > 0) begin
        precinct_last[precinct_last.size() - 1] = line;
        words++;
      end
    end
    if (precinct_first.size() > 0)
      precinct_words[precinct_words.size() - 1] = words;

    // configuration written before traffic
    case_target = RESET_TARGET;
    case_bucket = RESET_BUCKET;
    case_fill_target = RESET_FILL_TARGET;
    case_step = RESET_STEP;
    case_base_init = RESET_BASE_INIT;
    case_gain = RESET_GAIN;
    case_has_update = 0;
    for (int i = 0; i < cfg_initial; i++) begin
      if (cfg_memory[i][31]) begin
        case (cfg_memory[i][30:24])
          REG_TARGET: case_target = cfg_memory[i][23:0];
          REG_BUCKET: case_bucket = cfg_memory[i][23:0];
          REG_FILL_TARGET: case_fill_target = cfg_memory[i][23:0];
          REG_STEP: case_step = cfg_memory[i][23:0];
          REG_BASE_INIT: case_base_init = cfg_memory[i][23:0];
          REG_GAIN: case_gain = cfg_memory[i][23:0];
          REG_UPDATE: case_has_update = 1;
          default: ;
        endcase
      end
    end

    note_case_config();
    $display("[%0t] case %s: %0d receive lines, %0d precincts, %0d frames, %0d ring frames, %0d timed groups",
             $time, name, rx_lines, precinct_first.size(), expected_first.size(), cfg_initial, group_line.size());
  endtask

  // flags of all expected frames, in the order of the STATUS bits
  function automatic logic [2:0] case_flags();
    logic [2:0] flags;
    flags = 3'b000;
    for (int i = 0; i < expected_first.size(); i++)
      flags |= {tx_memory[expected_first[i]][11], tx_memory[expected_first[i]][12], tx_memory[expected_first[i]][13]};
    return flags;
  endfunction

  // stateless configuration
  // with STEP and FILL_TARGET at 0 and TARGET above any precinct, lane 0 is always chosen and the base never
  // moves, so each packet depends on its own precinct only and precincts can be replayed in any order.
  function automatic bit case_is_stateless();
    return case_has_update && group_line.size() == 0 && case_step == 0 && case_fill_target == 0 && case_target >= 24'd8192
           && precinct_first.size() == expected_first.size() && precinct_first.size() >= 4;
  endfunction

  // receive driver
  int segment_first [$];
  int segment_last [$];
  int play_line;
  int play_last;
  bit skip_idle;
  int pace_numerator;
  int pace_denominator;
  int pace_accumulator;
  int jump_cycle;
  int release_cycle;
  bit release_rx;
  bit release_core;
  real release_delay;
  bit hold_starts;
  bit mute;
  int mark_line;
  event mark_reached;
  event launched;
  longint words_sent;
  realtime first_word_time;
  realtime last_word_time;
  logic [31:0] noise;

  task automatic drive_idle();
    noise = noise ^ (noise << 13);
    noise = noise ^ (noise >> 17);
    noise = noise ^ (noise << 5);
    rx_valid = 1'b0;
    rx_start = noise[31] & noise[30] & noise[29];
    rx_data = noise[15:0];
  endtask

  always @(posedge rx_clk) begin
    bit send;
    #(RX_LAUNCH_NS);
    rx_cycle++;

    if (rx_cycle == jump_cycle) begin
      play_line = -1;
      jump_cycle = -1;
      hold_starts = 0;
      mute = 0;
    end
    // while a jump is pending, the queue waits for it
    if (play_line < 0 || play_line > play_last) begin
      if (segment_first.size() > 0 && jump_cycle < 0) begin
        play_line = segment_first.pop_front();
        play_last = segment_last.pop_front();
      end else begin
        play_line = -1;
      end
    end

    // a muted input sends nothing until the jump
    send = 0;
    if (play_line >= 0 && !mute) begin
      pace_accumulator += pace_numerator;
      if (pace_accumulator >= pace_denominator) begin
        pace_accumulator -= pace_denominator;
        send = 1;
      end
    end
    if (send && skip_idle) begin
      while (play_line <= play_last && !rx_memory[play_line][17]) begin
        if (play_line == mark_line) begin
          mark_line = -1;
          -> mark_reached;
        end
        play_line++;
      end
    end

    // between a release and its jump no record may start, since the jump would cut it short
    if (send && hold_starts && play_line >= 0 && play_line <= play_last && rx_memory[play_line][16]) begin
      drive_idle();
      rx_start = 1'b0;
      play_line++;
    end else if (send && play_line >= 0 && play_line <= play_last) begin
      rx_valid = rx_memory[play_line][17];
      rx_start = rx_memory[play_line][16];
      rx_data = rx_memory[play_line][15:0];
      if (rx_valid) begin
        if (words_sent == 0)
          first_word_time = $realtime;
        last_word_time = $realtime;
        words_sent++;
      end
      if (play_line == mark_line) begin
        mark_line = -1;
        -> mark_reached;
      end
      play_line++;
    end else begin
      drive_idle();
    end
    -> launched;

    if (rx_cycle == release_cycle) begin
      release_cycle = -1;
      #(release_delay);
      if (release_rx)
        rx_rst_n = 1'b1;
      hold_starts = jump_cycle >= 0;
      if (release_core)
        core_rst_n = 1'b1;
      release_rx = 0;
      release_core = 0;
    end
  end

  function automatic bit receive_idle();
    return play_line < 0 && segment_first.size() == 0;
  endfunction

  task automatic queue_lines(int first, int last);
    segment_first.push_back(first);
    segment_last.push_back(last);
  endtask

  // transmit monitor
  logic [16:0] received_word [$];
  realtime received_time [$];
  int frame_first [$];
  int frame_words [$];
  int frame_declared [$];
  realtime last_receive_time;
  bit monitor_on;

  always @(posedge tx_clk) begin
    if (monitor_on && tx_valid_before) begin
      if (core_reset_before)
        fail("tx_valid high while core_rst_n is asserted");
      if (tx_start_before) begin
        frame_first.push_back(received_word.size());
        frame_words.push_back(0);
        frame_declared.push_back(-1);
      end
      if (frame_first.size() == 0) begin
        fail($sformatf("transmit word %h without a frame start", tx_data_before));
      end else begin
        int last;
        last = frame_first.size() - 1;
        frame_words[last]++;
        if (frame_words[last] == 2)
          frame_declared[last] = 2 + (int'(tx_data_before) + 1) / 2;
        if (frame_declared[last] >= 0 && frame_words[last] > frame_declared[last]) begin
            fail($sformatf("frame %0d goes on past its length of %0d words", last, frame_declared[last]));
        end
      end
      received_word.push_back({tx_start_before, tx_data_before});
      received_time.push_back($realtime);
      last_receive_time = $realtime;
    end
  end

  function automatic int complete_frames();
    int count;
    count = 0;
    for (int i = 0; i < frame_first.size(); i++)
      if (frame_declared[i] >= 0 && frame_words[i] == frame_declared[i])
        count++;
    return count;
  endfunction

  // expected frames
  int check_index [$];
  int check_class [$];
  int check_position;
  int checked_frames;
  int flagged_frames;

  task automatic expect_frame(int index, int frame_class);
    if (verbose)
      $display("[%0t] entry %0d: precinct %0d (P %0d, %0d words), class %0d", $time, check_index.size(), index,
               precinct_number[index], precinct_words[index], frame_class);
    check_index.push_back(index);
    check_class.push_back(frame_class);
  endtask

  int check_start_frame;

  task automatic start_check();
    check_index.delete();
    check_class.delete();
    check_position = 0;
    checked_frames = frame_first.size();
    check_start_frame = frame_first.size();
    flagged_frames = 0;
    status_flags_seen = 3'b000;
    lossy_cut_frames = 0;
    lossy_cut_entry = -1;
  endtask

  function automatic int check_from_frame();
    return check_start_frame;
  endfunction

  // a dropped precinct must give a frame, whose content is free but which is flagged receive drop
  function automatic bit frame_optional(int frame_class);
    return frame_class == CLASS_FREE || frame_class == CLASS_CUT || frame_class == CLASS_LOSSY;
  endfunction

  function automatic int required_frames();
    int count;
    count = 0;
    for (int i = check_position; i < check_class.size(); i++)
      if (!frame_optional(check_class[i]))
        count++;
    return count;
  endfunction

  function automatic bit frame_done(int frame);
    return frame < frame_first.size() - 1 || (frame_declared[frame] >= 0 && frame_words[frame] == frame_declared[frame]);
  endfunction

  function automatic int frames_waiting();
    int count;
    count = 0;
    for (int i = checked_frames; i < frame_first.size(); i++)
      if (frame_done(i))
        count++;
    return count;
  endfunction

  function automatic string frame_text(int first);
    logic [15:0] head;
    head = received_word[first][15:0];
    return $sformatf("P %0d closed %0d drop %0d limit %0d lane %0d", head[15:14], head[13], head[12], head[11], head[10:6]);
  endfunction

  function automatic int expected_number(int position);
    return int'(tx_memory[expected_first[check_index[position]]][15:14]);
  endfunction

  // frames of precincts that may lose words
  // a frame equal to a precinct's frame of the case, bit 12 of F0 aside, is that precinct's, and the
  // precincts between had no frame. Any other frame was cut by lost words, belongs to the next precinct of
  // its number and must be flagged receive drop. The first precinct after lost words opens at the
  // resynchronizing header, so it is flagged too, where that is known: after precincts without a frame that
  // follow a whole one, or after a cut precinct of one record when no precinct of its number was lost
  // between, since a header of that number would have continued it.
  int lossy_cut_frames;
  int lossy_cut_entry;

  function automatic bit frame_equals(int frame, int expected);
    logic [15:0] got;
    if (frame_words[frame] != expected_words[expected])
      return 0;
    for (int i = 0; i < frame_words[frame]; i++) begin
      got = received_word[frame_first[frame] + i][15:0];
      if (i == 0)
        got[12] = tx_memory[expected_first[expected]][12];
      if (got != tx_memory[expected_first[expected] + i][15:0])
        return 0;
    end
    return 1;
  endfunction

  function automatic int precinct_records(int index);
    int count;
    count = 0;
    for (int line = precinct_first[index]; line <= precinct_last[index]; line++)
      if (rx_memory[line][17] && rx_memory[line][16])
        count++;
    return count;
  endfunction

  task automatic check_lossy_frame(int frame);
    int first;
    int number;
    int match;
    bit resumed;
    first = frame_first[frame];
    number = int'(received_word[first][15:14]);
    match = -1;
    for (int i = check_position; i < check_index.size() && check_class[i] == CLASS_LOSSY && match < 0; i++)
      if (frame_equals(frame, check_index[i]))
        match = i;

    if (match >= 0) begin
      resumed = match > check_position && lossy_cut_entry < 0;
      if (lossy_cut_entry >= 0 && precinct_records(check_index[lossy_cut_entry]) == 1) begin
        resumed = 1;
        for (int i = lossy_cut_entry + 1; i < match; i++)
          if (expected_number(i) == expected_number(lossy_cut_entry))
            resumed = 0;
      end
      if (verbose)
        $display("[%0t] frame %0d: %s, case frame %0d, %0d precincts without a frame before it", $time, frame,
                 frame_text(first), check_index[match], match - check_position);
      if (resumed && !received_word[first][12])
        fail($sformatf("frame %0d (%s) opens the first precinct after lost words and is not flagged receive drop",
                       frame, frame_text(first)));
      lossy_cut_entry = -1;
      check_position = match + 1;
      return;
    end

    while (check_position < check_index.size() && check_class[check_position] == CLASS_LOSSY
           && number != expected_number(check_position))
      check_position++;
    if (check_position >= check_index.size() || check_class[check_position] != CLASS_LOSSY) begin
      fail($sformatf("frame %0d (%s) is no frame of case %s, and no precinct of its number is left", frame,
                     frame_text(first), case_name));
      return;
    end
    lossy_cut_frames++;
    if (verbose)
      $display("[%0t] frame %0d: %s, %0d words, cut from case frame %0d", $time, frame, frame_text(first),
               frame_words[frame], check_index[check_position]);
    if (frame_words[frame] != frame_declared[frame])
      fail($sformatf("frame %0d has %0d words, its length field gives %0d", frame, frame_words[frame],
                     frame_declared[frame]));
    if (!received_word[first][12])
      fail($sformatf("frame %0d (%s) lost words of case %s frame %0d and is not flagged receive drop", frame,
                     frame_text(first), case_name, check_index[check_position]));
    lossy_cut_entry = check_position;
    check_position++;
  endtask

  // frame check
  task automatic check_frames_now(bit last_pass);
    int frame;
    int differing;
    int expected;
    int first;
    int words;
    int number;
    logic [15:0] got;
    logic [15:0] want;
    while (checked_frames < frame_first.size() && (last_pass || frame_done(checked_frames))) begin
      frame = checked_frames;
      checked_frames++;
      first = frame_first[frame];
      words = frame_words[frame];
      number = int'(received_word[first][15:14]);
      if (received_word[first][12])
        flagged_frames++;

      if (check_position < check_index.size() && check_class[check_position] == CLASS_LOSSY) begin
        check_lossy_frame(frame);
        continue;
      end

      // free precincts may have no frame at all
      while (check_position < check_index.size() && frame_optional(check_class[check_position])
             && number != expected_number(check_position))
        check_position++;
      if (check_position >= check_index.size()) begin
        fail($sformatf("frame %0d (%s) was not expected", frame, frame_text(first)));
        continue;
      end
      expected = check_index[check_position];
      if (verbose)
        $display("[%0t] frame %0d: %s, %0d words, entry %0d", $time, frame, frame_text(first), words, check_position);

      if (frame_optional(check_class[check_position]) || check_class[check_position] == CLASS_DROPPED) begin
        if (number != expected_number(check_position))
          fail($sformatf("frame %0d carries precinct number %0d, expected %0d", frame, number,
                         expected_number(check_position)));
        if (words != frame_declared[frame] && check_class[check_position] != CLASS_CUT)
          fail($sformatf("frame %0d has %0d words, its length field gives %0d", frame, words, frame_declared[frame]));
        if (check_class[check_position] == CLASS_DROPPED && !received_word[first][12])
          fail($sformatf("frame %0d (%s) lost words of case %s frame %0d and is not flagged receive drop", frame,
                         frame_text(first), case_name, expected));
      end else begin
        differing = 0;
        if (words != expected_words[expected])
          fail($sformatf("frame %0d (%s) has %0d words, case %s frame %0d has %0d", frame, frame_text(first),
                         words, case_name, expected, expected_words[expected]));
        for (int i = 0; i < words && i < expected_words[expected]; i++) begin
          got = received_word[first + i][15:0];
          want = tx_memory[expected_first[expected] + i][15:0];
          if (i == 0 && check_class[check_position] == CLASS_FLAGGED) begin
            if (!got[12])
              fail($sformatf("frame %0d (%s) is not flagged receive drop", frame, frame_text(first)));
            got[12] = want[12];
          end
          if (i == 0 && check_class[check_position] == CLASS_MAY_FLAG)
            got[12] = want[12];
          if (got != want) begin
            if (differing == 0)
              fail($sformatf("frame %0d word %0d is %h, case %s frame %0d word %0d is %h", frame, i, got,
                             case_name, expected, i, want));
            differing++;
          end
        end
        if (differing > 1)
          $display("[%0t] frame %0d differs in %0d of %0d words", $time, frame, differing, words);
      end
      check_position++;
    end
    if (last_pass) begin
      for (; check_position < check_index.size(); check_position++)
        if (!frame_optional(check_class[check_position]))
          fail($sformatf("no frame for case %s frame %0d", case_name, check_index[check_position]));
    end
  endtask

  // frames not yet out when the core is reset may be lost or cut short
  task automatic lose_pending_frames();
    check_frames(0);
    for (int i = check_position; i < check_class.size(); i++)
      check_class[i] = CLASS_CUT;
  endtask

  // wait for the frames, then check
  task automatic wait_frames(realtime limit_ns);
    realtime deadline;
    deadline = $realtime + limit_ns;
    forever begin
      check_frames(0);
      if (required_frames() == 0 && receive_idle() && $realtime - last_receive_time > 3000.0)
        break;
      if ($realtime > deadline) begin
        fail($sformatf("timeout: %0d frames still missing after %0.0f ns", required_frames(), limit_ns));
        break;
      end
      #1000;
    end
    check_frames(1);
  endtask

  // case loading and frame checks
  // the simulator inlines every task call, so the heavy tasks run in processes of their own, called
  // through a request flag, to keep the build small.
  bit service_request;
  bit service_load;
  bit service_last_pass;
  string service_name;

  initial begin
    service_request = 0;
    forever begin
      wait (service_request);
      if (service_load)
        load_case_now(service_name);
      else
        check_frames_now(service_last_pass);
      service_request = 0;
    end
  end

  task automatic load_case(string name);
    service_load = 1;
    service_name = name;
    service_request = 1;
    wait (!service_request);
  endtask

  task automatic check_frames(bit last_pass);
    service_load = 0;
    service_last_pass = last_pass;
    service_request = 1;
    wait (!service_request);
  endtask

  // ring operations
  localparam int OP_FRAME = 0;
  localparam int OP_WRITE = 1;
  localparam int OP_READ = 2;
  localparam int OP_CAPTURE = 3;

  int ring_operation;
  logic [6:0] ring_address;
  logic [23:0] ring_value;
  logic [31:0] ring_frame_out;
  logic [31:0] ring_frame_in;
  bit ring_release;
  int ring_gap;
  bit ring_request;

  initial begin
    logic [31:0] frame;
    int step;
    bit finished;
    ring_request = 0;
    forever begin
      wait (ring_request);
      step = 0;
      finished = 0;
      while (!finished) begin
        case (ring_operation)
          OP_WRITE: frame = {1'b1, ring_address, ring_value};
          OP_READ: frame = step == 0 ? {1'b0, ring_address, 24'h0} : {1'b0, REG_ID, 24'h0};
          OP_CAPTURE: frame = step == 0 ? {1'b1, REG_CAPTURE, 24'h1} : {1'b0, REG_HANDSHAKE, 24'h0};
          default: frame = ring_frame_out;
        endcase

        // shift one frame, most significant bit first, sampling ring_dout before each rising edge
        @(negedge ring_clk);
        ring_sel = 1'b1;
        ring_din = frame[31];
        if (ring_release && step == 0) begin
          // a release here makes this frame's first bit the first access after the reset
          #(RING_PERIOD_NS / 4.0);
          ring_rst_n = 1'b1;
        end
        for (int i = 31; i >= 0; i--) begin
          @(ring_sampled);
          ring_frame_in[i] = ring_dout_before;
          @(negedge ring_clk);
          if (i > 0)
            ring_din = frame[i - 1];
        end
        ring_sel = 1'b0;
        ring_din = 1'b0;
        repeat (ring_gap) @(negedge ring_clk);

        step++;
        case (ring_operation)
          OP_READ: begin
            if (step == 2) begin
              if (ring_frame_in[31:24] != {1'b0, ring_address})
                fail($sformatf("ring read of %h returned command byte %h", ring_address, ring_frame_in[31:24]));
              ring_value = ring_frame_in[23:0];
              finished = 1;
            end
          end
          OP_CAPTURE: begin
            // the snapshot is in place by the frame after the capture
            if (step == 3) begin
              if (ring_frame_in[31:24] != {1'b0, REG_HANDSHAKE})
                fail($sformatf("ring read of HANDSHAKE returned command byte %h", ring_frame_in[31:24]));
              if (!ring_frame_in[HANDSHAKE_CAPTURE_DONE] || ring_frame_in[HANDSHAKE_CAPTURE_PENDING])
                fail($sformatf("HANDSHAKE reads %h in the frame after CAPTURE", ring_frame_in[23:0]));
              ring_value = ring_frame_in[23:0];
              finished = 1;
            end
          end
          default: finished = 1;
        endcase
      end
      ring_request = 0;
    end
  end

  task automatic ring_run(int operation, logic [6:0] address, logic [23:0] value, logic [31:0] frame,
                          bit release_reset, int gap_cycles);
    ring_operation = operation;
    ring_address = address;
    ring_value = value;
    ring_frame_out = frame;
    ring_release = release_reset;
    ring_gap = gap_cycles;
    ring_request = 1;
    wait (!ring_request);
  endtask

  task automatic ring_transfer(input logic [31:0] frame, output logic [31:0] shifted, input bit release_reset,
                               input int gap_cycles);
    ring_run(OP_FRAME, 7'h0, 24'h0, frame, release_reset, gap_cycles);
    shifted = ring_frame_in;
  endtask

  task automatic ring_frame(input logic [31:0] frame, output logic [31:0] shifted);
    ring_transfer(frame, shifted, 0, RING_GAP_CYCLES);
  endtask

  task automatic ring_write(logic [6:0] address, logic [23:0] value);
    ring_run(OP_WRITE, address, value, 32'h0, 0, RING_GAP_CYCLES);
  endtask

  task automatic ring_read(logic [6:0] address, output logic [23:0] value);
    ring_run(OP_READ, address, 24'h0, 32'h0, 0, RING_GAP_CYCLES);
    value = ring_value;
  endtask

  task automatic ring_expect(logic [6:0] address, logic [23:0] want, string what);
    logic [23:0] value;
    ring_read(address, value);
    if (value != want)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, want));
  endtask

  // status snapshot
  task automatic capture_status();
    ring_run(OP_CAPTURE, 7'h0, 24'h0, 32'h0, 0, RING_GAP_CYCLES);
  endtask

  logic [23:0] status_flags;
  logic [23:0] status_dropped;
  logic [23:0] status_packets;
  logic [23:0] status_choice;
  logic [23:0] status_fullness;

  logic [2:0] status_flags_seen;

  task automatic read_status(string what);
    capture_status();
    ring_read(REG_STATUS, status_flags);
    status_flags_seen |= status_flags[2:0];
    ring_read(REG_DROPPED_WORDS, status_dropped);
    ring_read(REG_PACKETS, status_packets);
    ring_read(REG_LAST_CHOICE, status_choice);
    ring_read(REG_FULLNESS, status_fullness);
    $display("[%0t] status %s: flags %h dropped %0d packets %0d choice %h fullness %0d", $time, what, status_flags,
             status_dropped, status_packets, status_choice, status_fullness);
  endtask

  task automatic write_case_config();
    for (int i = 0; i < cfg_initial; i++) begin
      logic [31:0] shifted;
      ring_frame(cfg_memory[i], shifted);
    end
  endtask

  // configuration registers
  logic [6:0] config_address [6];
  logic [23:0] config_value [6];
  logic [23:0] config_reset [6];

  task automatic note_case_config();
    config_address = '{REG_TARGET, REG_BUCKET, REG_FILL_TARGET, REG_STEP, REG_BASE_INIT, REG_GAIN};
    config_value = '{case_target, case_bucket, case_fill_target, case_step, case_base_init, case_gain};
    config_reset = '{RESET_TARGET, RESET_BUCKET, RESET_FILL_TARGET, RESET_STEP, RESET_BASE_INIT, RESET_GAIN};
  endtask

  task automatic write_config_registers(bit with_update);
    for (int i = 0; i < 6; i++)
      ring_write(config_address[i], config_value[i]);
    if (with_update)
      ring_write(REG_UPDATE, 24'h1);
  endtask

  task automatic expect_config_registers(string what, bit reset_values);
    logic [23:0] value;
    for (int i = 0; i < 6; i++) begin
      ring_read(config_address[i], value);
      if (value != (reset_values ? config_reset[i] : config_value[i]))
        fail($sformatf("%s: register %h reads %h, expected %h", what, config_address[i], value,
                       reset_values ? config_reset[i] : config_value[i]));
    end
  endtask

  // all three resets together
  task automatic reset_all(realtime length_ns);
    #5;
    core_rst_n = 1'b0;
    rx_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(length_ns);
    @(negedge ring_clk);
    core_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);
  endtask

  task automatic start_session(string name);
    load_case(name);
    reset_all(1000.0);

    // outputs are judged only once a reset has acted
    monitor_on = 1;
    write_case_config();
    repeat (10) @(negedge ring_clk);
    start_check();
  endtask

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // drain time with margin
  function automatic realtime drain_limit_ns();
    return 200000.0 + 8.0 * core_period_ns * tx_lines;
  endfunction

  task automatic wait_quiet(realtime quiet_ns);
    while (!receive_idle() || $realtime - last_receive_time < quiet_ns)
      #500;
  endtask

  // whole case
  task automatic run_case(string name, bit full_rate);
    start_session(name);
    skip_idle = full_rate;
    for (int i = 0; i < expected_first.size(); i++)
      expect_frame(i, CLASS_EXACT);
    queue_lines(0, rx_lines - 1);

    // timed configuration groups, written once the stream reaches their line
    for (int group = 0; group < group_line.size(); group++) begin
      mark_line = group_line[group];
      @(mark_reached);
      for (int i = 0; i < group_count[group]; i++) begin
        logic [31:0] shifted;
        ring_frame(cfg_memory[group_first[group] + i], shifted);
      end
    end
    wait_frames(drain_limit_ns() + 20.0 * rx_lines);
    read_status({"after ", name});
    if (status_dropped != 0)
      fail($sformatf("case %s: DROPPED_WORDS reads %0d", name, status_dropped));
    if (status_flags[2:0] != case_flags())
      fail($sformatf("case %s: STATUS reads %h, the frames' flags give %h", name, status_flags, case_flags()));
    if (status_packets != 24'(expected_first.size()))
      fail($sformatf("case %s: PACKETS reads %0d, %0d frames were sent", name, status_packets, expected_first.size()));
    skip_idle = 0;
  endtask

  // full-rate workload
  task automatic run_workload();
    realtime window_ns;
    realtime busy_ns;
    real input_mbps;
    real output_rate;
    longint bytes;
    int frames_before;
    longint words_before;
    frames_before = frame_first.size();
    words_before = words_sent;
    run_case("workload", 1);

    window_ns = last_word_time - first_word_time + RX_PERIOD_NS;
    input_mbps = 16.0 * real'(words_sent - words_before) / (window_ns / 1000.0);
    busy_ns = 0.0;
    bytes = 0;
    for (int i = frames_before; i < frame_first.size(); i++) begin
      busy_ns += received_time[frame_first[i] + frame_words[i] - 1] - received_time[frame_first[i]]
                 + 2.0 * core_period_ns;
      bytes += 2 * frame_words[i];
    end
    output_rate = busy_ns > 0.0 ? real'(bytes) / (busy_ns / core_period_ns) : 0.0;
    $display("input: %0d words in %0.2f us", words_sent - words_before, window_ns / 1000.0);
    $display("output: %0d bytes in %0d frames, %0.2f us of frames", bytes, frame_first.size() - frames_before,
             busy_ns / 1000.0);
    $display("FIGURE input_mbps %0d", longint'($floor(input_mbps)));
    $display("FIGURE output_bytes_per_cycle %0.3f", output_rate);
    if (input_mbps < 1600.0)
      fail($sformatf("input rate %0.1f Mb/s is below 1600", input_mbps));
  endtask

  // stateless replay
  // the first precinct runs on the reset configuration, because the UPDATE takes effect at its end, so it
  // is never replayed.
  int pool_next;
  int last_number;

  function automatic int pick_precinct(int min_words, int max_words);
    int candidate;
    for (int tries = 0; tries < 2 * precinct_first.size(); tries++) begin
      candidate = 1 + pool_next % (precinct_first.size() - 1);
      pool_next++;
      if (precinct_number[candidate] != last_number
          && (tries >= precinct_first.size() || (precinct_words[candidate] >= min_words && precinct_words[candidate] <= max_words)))
        return candidate;
    end
    return 1;
  endfunction

  task automatic play(int index, int frame_class);
    queue_lines(precinct_first[index], precinct_last[index]);
    expect_frame(index, frame_class);
    last_number = precinct_number[index];
  endtask

  task automatic play_some(int count, int frame_class);
    for (int i = 0; i < count; i++)
      play(pick_precinct(0, 1 << 30), frame_class);
  endtask

  // start a precinct, return mid-way
  task automatic play_until(int min_words, int words, output int index);
    int line;
    int seen;
    index = pick_precinct(min_words, 1 << 30);
    if (words >= precinct_words[index])
      words = precinct_words[index] - 1;
    line = precinct_first[index];
    seen = 0;
    while (seen < words || !rx_memory[line][17]) begin
      if (rx_memory[line][17])
        seen++;
      line++;
    end
    queue_lines(precinct_first[index], precinct_last[index]);
    last_number = precinct_number[index];
    mark_line = line;
    @(mark_reached);
  endtask

  // first frame out
  task automatic wait_first_frame();
    while (checked_frames == check_from_frame()) begin
      check_frames(0);
      #1000;
    end
  endtask

  task automatic wait_receive_idle();
    while (!receive_idle())
      @(launched);
  endtask

  task automatic begin_stateless(string name, int numerator, int denominator);
    start_session(name);
    if (!case_is_stateless()) begin
      fail($sformatf("case %s is not stateless: it needs STEP 0, FILL_TARGET 0, TARGET of 8192 or more, an UPDATE and one frame per precinct", name));
      finish_run();
    end
    pace_numerator = numerator;
    pace_denominator = denominator;
    pace_accumulator = 0;
    skip_idle = 1;
    pool_next = random_below(precinct_first.size());
    play(0, CLASS_EXACT);
  endtask

  // final status; drops 0 none, 1 some, 2 either
  task automatic finish_stateless(string what, int drops, bit flag_needed);
    wait_receive_idle();
    wait_frames(drain_limit_ns());
    read_status(what);
    if (drops == 1 && status_dropped == 0)
      fail($sformatf("%s: DROPPED_WORDS reads 0", what));
    if (drops == 0 && status_dropped != 0)
      fail($sformatf("%s: DROPPED_WORDS reads %0d", what, status_dropped));
    if (flag_needed && flagged_frames == 0)
      fail($sformatf("%s: no frame is flagged receive drop", what));
    if (flag_needed && !status_flags_seen[1])
      fail($sformatf("%s: STATUS does not report a receive drop", what));
  endtask

  // reset length in receive cycles
  // the release falls 3 ns after a word's launch, so the reset is rounded up to whole cycles.
  function automatic int cycles_for(real length_ns);
    return int'($ceil((length_ns - RELEASE_AFTER_LAUNCH_NS + 0.1) / (RX_PERIOD_NS - RX_DRIFT_NS)));
  endfunction

  // receive reset mid-record
  // the next precinct starts at the rx_first_edge-th rising edge of rx_clk after the release. With parts
  // above 0, the reset waits for a launch that puts its release in the given part of the core_clk period.
  // With input_stops the coder sends nothing from the reset on, so no word is dropped and only the
  // restart after the reset can mark the next header.
  task automatic receive_reset(real length_ns, int part, int parts, bit input_stops);
    int partial;
    int cycles;
    int target;
    real phase;
    play_until(600, 200 + random_below(200), partial);
    cycles = cycles_for(length_ns);
    for (int tries = 0; parts > 0 && tries < 200; tries++) begin
      phase = $realtime + cycles * RX_PERIOD_NS + RELEASE_AFTER_LAUNCH_NS - core_rise_time;
      phase = phase - core_period_ns * $floor(phase / core_period_ns);
      if (phase >= part * core_period_ns / parts && phase < (part + 1) * core_period_ns / parts)
        break;
      @(launched);
    end
    target = rx_cycle + cycles;
    jump_cycle = target + rx_first_edge - 1;
    release_cycle = target;
    release_rx = 1;
    expect_frame(partial, CLASS_FREE);
    play(pick_precinct(0, 1 << 30), CLASS_FLAGGED);
    play_some(1, CLASS_EXACT);
    rx_rst_n = 1'b0;
    mute = input_stops;
    if (verbose)
      $display("[%0t] rx_rst_n asserted, release after cycle %0d", $time, target);
    wait (rx_rst_n === 1'b1);
    if (verbose)
      $display("[%0t] rx_rst_n released, %0.2f ns after a core_clk edge", $time, $realtime - core_rise_time);
  endtask

  task automatic run_reset_rx(string name);
    begin_stateless(name, 1, 2);
    play_some(1, CLASS_EXACT);
    receive_reset(RX_RESET_NS, 0, 0, 0);
    play_some(1, CLASS_EXACT);
    receive_reset(RX_RESET_NS, 0, 0, 1);
    play_some(1, CLASS_EXACT);
    finish_stateless("after receive reset", 2, 1);
    expect_config_registers("after receive reset", 0);
  endtask

  // receive reset inside a precinct's last record
  // the case's precinct 1 has a pass of code-block 0 and a last record of 400 bytes for code-block 1. The
  // reset falls after about 100 of its data words, and precinct 2, of another number, starts at the
  // rx_first_edge-th edge after the release, so its header closes precinct 1.
  task automatic run_reset_record(string name);
    int line;
    int target;
    begin_stateless(name, 1, 1);
    line = precinct_first[1] + 1;
    while (!rx_memory[line][16] || !rx_memory[line][17])
      line++;
    line += 4 + RECORD_RESET_WORDS;
    queue_lines(precinct_first[1], precinct_last[1]);
    last_number = precinct_number[1];
    mark_line = line;
    @(mark_reached);

    target = rx_cycle + cycles_for(RECORD_RESET_NS);
    jump_cycle = target + rx_first_edge - 1;
    release_cycle = target;
    release_rx = 1;
    expect_frame(1, CLASS_DROPPED);
    play(2, CLASS_FLAGGED);
    for (int i = 3; i < precinct_first.size(); i++)
      play(i, CLASS_EXACT);
    rx_rst_n = 1'b0;
    wait (rx_rst_n === 1'b1);
    finish_stateless("after receive reset in a record", 2, 1);
  endtask

  // receive reset sweep over the core_clk period
  task automatic run_sweep_rx(string name, int steps);
    begin_stateless(name, 1, 2);
    for (int step = 0; step < steps; step++)
      receive_reset(RX_RESET_NS, step, steps, 0);
    finish_stateless("after receive reset sweep", 2, 1);
  endtask

  // core reset mid-record, traffic resumes at once
  task automatic core_reset(real release_ns, real length_ns, bit update_at_once, bit ring_during);
    int partial;
    int target;
    logic [23:0] held [5];
    logic [23:0] value;
    if (ring_during) begin
      read_status("before core reset");
      held = '{status_flags, status_dropped, status_packets, status_choice, status_fullness};
    end
    play_until(400, 200 + random_below(200), partial);
    target = rx_cycle + cycles_for(length_ns - release_ns + RELEASE_AFTER_LAUNCH_NS);
    jump_cycle = target;
    release_cycle = target;
    release_core = 1;
    release_delay = release_ns;
    core_rst_n = 1'b0;
    expect_frame(partial, CLASS_CUT);
    lose_pending_frames();

    // the core runs on reset values until an UPDATE reaches a precinct end
    play(pick_precinct(600, 1 << 30), CLASS_FREE);
    if (update_at_once)
      play_some(2, CLASS_EXACT);

    // while the core is in reset, status holds the last capture and an UPDATE has no effect
    if (ring_during) begin
      for (int i = 0; i < 5; i++) begin
        ring_read(i == 0 ? REG_STATUS : REG_DROPPED_WORDS + 7'(i - 1), value);
        if (value != held[i])
          fail($sformatf("status register %0d reads %h during core reset, the last capture gave %h", i, value, held[i]));
      end
      ring_write(REG_UPDATE, 24'h1);
      ring_read(REG_HANDSHAKE, value);
      if (value[3:0] != 4'b1010)
        fail($sformatf("HANDSHAKE reads %h during core reset", value));
      if (core_rst_n !== 1'b0)
        fail("the core reset ended before the ring accesses inside it");
    end
    wait (core_rst_n === 1'b1);
    release_delay = RELEASE_AFTER_LAUNCH_NS;
    if (update_at_once)
      ring_write(REG_UPDATE, 24'h1);
  endtask

  // drop count over a long core reset
  // the input runs at full rate through a core reset held for 70,000 receive cycles, and the first header
  // comes RESUME_CYCLES after the release. Every word from the assertion up to that header is dropped and
  // counted, apart from those that arrive before the reset has crossed into the receive domain through its
  // two-flop synchronizer.
  task automatic run_long_core_reset(string name);
    int partial;
    int target;
    int index;
    longint queued;
    longint first_word;
    longint sent;
    begin_stateless(name, 1, 1);
    play_some(1, CLASS_EXACT);
    play_until(0, 100, partial);
    expect_frame(partial, CLASS_CUT);
    queued = 0;
    while (queued * RX_PERIOD_NS < LONG_RESET_NS + 10000.0) begin
      index = pick_precinct(0, 1 << 30);
      queue_lines(precinct_first[index], precinct_last[index]);
      last_number = precinct_number[index];
      queued += precinct_words[index];
    end

    // the word launched just before the assertion arrives with the reset asserted
    @(launched);
    #1;
    core_rst_n = 1'b0;
    first_word = words_sent - longint'(rx_valid);
    lose_pending_frames();
    #(LONG_RESET_NS);

    // every frame from before the reset is out, so none can take the place of a later one
    check_frames(1);

    segment_first.delete();
    segment_last.delete();
    target = rx_cycle + 1;
    release_cycle = target;
    release_core = 1;
    jump_cycle = target + RESUME_CYCLES;
    play(pick_precinct(600, 1 << 30), CLASS_FREE);
    play_some(2, CLASS_EXACT);
    do
      @(launched);
    while (rx_cycle < target + RESUME_CYCLES);
    if (!rx_valid || !rx_start)
      fail("no header was sent after the long core reset");
    sent = words_sent - 1 - first_word;
    if (core_rst_n !== 1'b1)
      fail("the long core reset was not released");
    ring_write(REG_UPDATE, 24'h1);

    finish_stateless("after a long core reset", 1, 0);
    $display("[%0t] long core reset: %0d words from the assertion to the first header after it", $time, sent);
    if (longint'(status_dropped) > sent || longint'(status_dropped) + RESET_CROSSING_WORDS < sent)
      fail($sformatf("DROPPED_WORDS reads %0d after a core reset of %0.0f us, %0d words were sent from its assertion to the first header after it",
                     status_dropped, LONG_RESET_NS / 1000.0, sent));
  endtask

  // reset configuration in use
  task automatic expect_reset_configuration(string what);
    logic [23:0] value;
    ring_read(REG_HANDSHAKE, value);
    if (value[HANDSHAKE_CORE_RESET] || value[HANDSHAKE_UPDATE_PENDING])
      fail($sformatf("%s: HANDSHAKE reads %h", what, value));
    play_some(1, CLASS_FREE);
    wait_quiet(3000.0);
    expect_config_registers(what, 0);
    read_status(what);
    if (status_packets < 2)
      fail($sformatf("%s: PACKETS reads %0d after two precincts", what, status_packets));
    if (status_choice[CHOICE_THRESHOLD_LSB +: 14] == case_base_init[13:0])
      fail($sformatf("%s: the chosen threshold is %0d, the configured BASE_INIT", what,
                     status_choice[CHOICE_THRESHOLD_LSB +: 14]));

    // an UPDATE while the input is idle takes effect at the end of the next precinct
    ring_write(REG_UPDATE, 24'h1);
    play_some(1, CLASS_FREE);
    play_some(2, CLASS_EXACT);
  endtask

  task automatic run_reset_core(string name);
    begin_stateless(name, 1, 2);
    play_some(2, CLASS_EXACT);

    // at the minimum length after an odd number of updates, and no UPDATE after it
    core_reset(RELEASE_AFTER_LAUNCH_NS, CORE_RESET_NS, 0, 0);
    expect_reset_configuration("after core reset");

    // a long reset with ring accesses inside it
    core_reset(RELEASE_AFTER_LAUNCH_NS, 20000.0, 0, 1);
    expect_reset_configuration("after long core reset");

    // at the minimum length, with the UPDATE in the first ring cycles after the release
    core_reset(RELEASE_AFTER_LAUNCH_NS, CORE_RESET_NS, 1, 0);
    finish_stateless("after core resets", 1, 0);
  endtask

  // complete frames since the check started
  function automatic int complete_frames_since_check();
    int count;
    count = 0;
    for (int i = check_from_frame(); i < frame_first.size(); i++)
      if (frame_declared[i] >= 0 && frame_words[i] == frame_declared[i])
        count++;
    return count;
  endfunction

  task automatic wait_complete_frames(int count, string what);
    realtime deadline;
    deadline = $realtime + drain_limit_ns();
    while (complete_frames_since_check() < count && $realtime < deadline)
      #1000;
    if (complete_frames_since_check() < count)
      fail($sformatf("%s: %0d of %0d frames are complete", what, complete_frames_since_check(), count));
  endtask

  // update applied by the core
  task automatic wait_update_taken(string what);
    logic [23:0] value;
    realtime deadline;
    deadline = $realtime + drain_limit_ns();
    ring_read(REG_HANDSHAKE, value);
    while (value[HANDSHAKE_UPDATE_PENDING] && $realtime < deadline)
      ring_read(REG_HANDSHAKE, value);
    if (value[HANDSHAKE_UPDATE_PENDING])
      fail($sformatf("%s: the update is still pending", what));
  endtask

  // configuration after a core reset
  // the case's frames are coded on the reset configuration, and its one timed group holds another
  // configuration with UPDATE. After one or more updates and a core reset alone, every frame must again
  // be the case's.
  task automatic run_reset_values(string name, int updates);
    logic [23:0] value;
    logic [31:0] frame;
    logic [31:0] shifted;
    string what;
    what = $sformatf("core reset after %0d updates", updates);
    start_session(name);
    if (cfg_initial != 0 || group_line.size() != 1 || precinct_first.size() != expected_first.size()
        || precinct_first.size() <= updates) begin
      fail($sformatf("case %s needs no configuration before traffic, one timed group and one frame per precinct", name));
      finish_run();
    end
    pace_numerator = 1;
    pace_denominator = 2;
    pace_accumulator = 0;
    skip_idle = 1;

    // each update is applied at the end of the precinct played after it, so only precinct 0 is coded on the
    // reset values, and the core runs on the other configuration when it is reset
    for (int i = 0; i < updates; i++) begin
      for (int j = 0; j < group_count[0]; j++)
        ring_frame(cfg_memory[group_first[0] + j], shifted);
      play(i, i == 0 ? CLASS_EXACT : CLASS_FREE);
      wait_receive_idle();
      wait_update_taken(what);
    end
    play(updates, CLASS_FREE);
    wait_receive_idle();
    wait_complete_frames(updates + 1, what);
    check_frames(0);

    // core reset alone, with the input idle and every frame out
    core_rst_n = 1'b0;
    #(CORE_RESET_NS);
    core_rst_n = 1'b1;
    repeat (10) @(negedge ring_clk);
    ring_read(REG_HANDSHAKE, value);
    if (value[3:0] != 4'b0000)
      fail($sformatf("%s: HANDSHAKE reads %h", what, value));

    // the ring keeps the other configuration, the core runs on the reset values
    for (int j = 0; j < group_count[0]; j++) begin
      frame = cfg_memory[group_first[0] + j];
      if (frame[31] && frame[30:24] >= REG_TARGET && frame[30:24] <= REG_GAIN)
        ring_expect(frame[30:24], frame[23:0], what);
    end
    for (int i = 0; i < precinct_first.size(); i++)
      play(i, CLASS_EXACT);
    wait_receive_idle();
    wait_frames(drain_limit_ns());
    read_status(what);
    if (status_dropped != 0)
      fail($sformatf("%s: DROPPED_WORDS reads %0d", what, status_dropped));
    if (status_packets != 24'(precinct_first.size()))
      fail($sformatf("%s: PACKETS reads %0d, %0d frames were sent since the reset", what, status_packets,
                     precinct_first.size()));
    if (status_choice[CHOICE_LANE_LSB +: 5] != tx_memory[expected_first[expected_first.size() - 1]][10:6])
      fail($sformatf("%s: LAST_CHOICE lane %0d, the last frame gives %0d", what, status_choice[CHOICE_LANE_LSB +: 5],
                     tx_memory[expected_first[expected_first.size() - 1]][10:6]));
    skip_idle = 0;
  endtask

  // core reset sweep, the release stepped over the rx_clk cycle
  task automatic run_sweep_core(string name, int steps);
    begin_stateless(name, 1, 2);
    for (int step = 0; step < steps; step++)
      core_reset(0.5 + step * 7.0 / steps, CORE_RESET_NS, 1, 0);
    finish_stateless("after core reset sweep", 1, 0);
  endtask

  // core release inside a record
  // the next precinct, of one record, starts on the fifth rx_clk edge after the release and must be received,
  // flagged receive drop. Each step releases at its own offset from an rx_clk edge and in its own part of the
  // core_clk period, once after an even and once after an odd number of resyncs since the receive reset. The
  // clear crosses on the second rx_clk edge after the assertion, so every word launched after it is counted.
  task automatic run_core_release(string name, int steps);
    int first;
    int last;
    int part;
    int target;
    longint fall_words;
    longint dropped;
    real rx_offset;
    real phase;
    realtime fall_time;
    string what;
    start_session(name);
    if (cfg_initial != 0 || group_line.size() != 0 || precinct_first.size() < 2 || precinct_records(0) != 1
        || precinct_records(1) != 1) begin
      fail($sformatf("case %s needs the reset configuration and two precincts of one record to start with", name));
      finish_run();
    end
    skip_idle = 1;
    pace_numerator = 1;
    pace_denominator = 1;
    pace_accumulator = 0;

    // the cut record, a precinct of its own with LP and LCB, after the case's end line
    first = rx_lines + 1;
    last = first + 3 + CUT_RECORD_BYTES / 2;
    rx_memory[first] = {4'b0011, 16'h7000};
    rx_memory[first + 1] = {4'b0010, 5'd0, 11'(CUT_RECORD_BYTES)};
    rx_memory[first + 2] = {4'b0010, 16'h0040};
    rx_memory[first + 3] = {4'b0010, 16'h0000};
    for (int line = first + 4; line <= last; line++)
      rx_memory[line] = {4'b0010, 16'(next_random())};

    for (int round = 0; round < 2 * steps; round++) begin
      rx_offset = (round / 2 + 0.5) * RX_PERIOD_NS / steps;
      // core_clk parts three apart, so that each pairs with another rx_clk offset
      part = (round / 2 * 3) % steps;
      start_check();
      expect_frame(0, CLASS_FLAGGED);
      expect_frame(1, CLASS_EXACT);
      queue_lines(first, last);
      mark_line = first + CUT_AFTER_WORDS - 1;
      @(mark_reached);
      #1.0;
      core_rst_n = 1'b0;
      fall_time = $realtime;
      fall_words = words_sent;

      // release at the step's offsets once the reset has its minimum length
      do begin
        @(posedge rx_clk);
        phase = $realtime + rx_offset - core_rise_time;
        phase -= core_period_ns * $floor(phase / core_period_ns);
      end while ($realtime + rx_offset - fall_time < CORE_RESET_NS || int'($floor(phase * steps / core_period_ns)) != part);
      target = rx_cycle + CORE_FIRST_EDGE;
      jump_cycle = target;
      queue_lines(precinct_first[0], precinct_last[0]);
      queue_lines(precinct_first[1], precinct_last[1]);
      #(rx_offset);
      core_rst_n = 1'b1;
      what = $sformatf("core release %0d, %0.2f ns after rx_clk and %0.2f ns after core_clk", round + 1, rx_offset, phase);

      // words up to the fourth rx_clk edge after the release
      while (rx_cycle < target - 1)
        @(launched);
      if (play_line <= first || play_line > last + 1)
        fail($sformatf("%s: the cut record ended before the fourth rx_clk edge after the release", what));
      dropped = words_sent - fall_words;

      wait_frames(RELEASE_DRAIN_NS);
      read_status(what);
      if (longint'(status_dropped) != dropped)
        fail($sformatf("%s: DROPPED_WORDS reads %0d, %0d words were launched after the assertion and before the precinct",
                       what, status_dropped, dropped));
      if (!status_flags[1])
        fail($sformatf("%s: STATUS does not report a receive drop", what));
    end
    skip_idle = 0;
  endtask

  logic [23:0] id_seen;
  bit id_known;

  task automatic id_value_check(logic [23:0] value, string what);
    if (value[23:8] != ID_CHIP || value[7:0] < 8'd12 || value[7:0] > 8'd24)
      fail($sformatf("%s: ID reads %h", what, value));
    if (!id_known) begin
      id_seen = value;
      id_known = 1;
    end else if (value != id_seen) begin
      fail($sformatf("%s: ID reads %h, earlier %h", what, value, id_seen));
    end
  endtask

  // ring reset
  task automatic ring_reset(real length_ns, bit frame_after);
    logic [31:0] shifted;
    logic [23:0] value;
    ring_rst_n = 1'b0;
    #(length_ns);
    if (frame_after) begin
      // a write frame starts with a 1, so a bit lost in the first cycle shows in its echo
      if (ring_first_edge > 1) begin
        @(negedge ring_clk);
        #(RING_PERIOD_NS / 4.0);
        ring_rst_n = 1'b1;
        repeat (ring_first_edge - 2) @(negedge ring_clk);
      end
      ring_transfer({1'b1, REG_STEP, RESET_STEP}, shifted, ring_first_edge == 1, RING_GAP_CYCLES);
      if (shifted != 32'h0)
        fail($sformatf("the first frame after ring reset shifted out %h", shifted));
      ring_frame({1'b0, REG_ID, 24'h0}, shifted);
      if (shifted != {1'b1, REG_STEP, RESET_STEP})
        fail($sformatf("the write in the first cycle after ring reset came back as %h", shifted));
      ring_frame({1'b0, REG_ID, 24'h0}, shifted);
      if (shifted[31:24] != {1'b0, REG_ID})
        fail($sformatf("the read of ID after ring reset returned command byte %h", shifted[31:24]));
      id_value_check(shifted[23:0], "after ring reset");
    end else begin
      @(negedge ring_clk);
      ring_rst_n = 1'b1;
      repeat (2) @(negedge ring_clk);
    end
  endtask

  task automatic run_reset_ring(string name);
    logic [23:0] value;
    begin_stateless(name, 1, 2);
    play_some(6, CLASS_EXACT);
    ring_read(REG_ID, value);
    id_value_check(value, "before ring reset");

    // the first precinct is still in progress, so the update is pending and must survive
    repeat (20 + random_below(100)) @(launched);
    ring_reset(RING_RESET_NS, 1);
    ring_read(REG_HANDSHAKE, value);
    if (value[2:0] != 3'b000)
      fail($sformatf("HANDSHAKE reads %h after ring reset", value));
    for (int i = 0; i < 5; i++) begin
      ring_read(i == 0 ? REG_STATUS : REG_DROPPED_WORDS + 7'(i - 1), value);
      if (value != 0)
        fail($sformatf("status register %0d reads %h after ring reset", i, value));
    end
    expect_config_registers("after ring reset", 1);

    // a written but not updated configuration, then a ring reset at a random phase
    ring_write(REG_BASE_INIT, 24'd5000);
    ring_write(REG_STEP, 24'd100);
    #(random_below(400) * 0.1);
    ring_reset(RING_RESET_NS, 0);
    expect_config_registers("after second ring reset", 1);
    finish_stateless("after ring resets", 0, 0);
  endtask

  // ring reset sweep over an UPDATE
  task automatic run_sweep_ring(string name, int steps);
    logic [31:0] shifted;
    begin_stateless(name, 1, 2);
    play_some(1, CLASS_EXACT);
    wait_first_frame();
    for (int step = 0; step < steps; step++) begin
      if (segment_first.size() < 2)
        play_some(2, CLASS_EXACT);
      write_config_registers(0);
      ring_transfer({1'b1, REG_UPDATE, 24'h1}, shifted, 0, 0);

      // the frame runs at the rising edge half a ring cycle from here
      #(RING_PERIOD_NS / 2.0 - 15.0 + step * 60.0 / steps);
      ring_reset(RING_RESET_NS, 0);
    end
    play_some(2, CLASS_EXACT);
    finish_stateless("after ring reset sweep", 0, 0);
  endtask

  // all resets together
  task automatic run_reset_all(string name, int rounds);
    int partial;
    realtime skew [3];
    realtime length [3];
    begin_stateless(name, 1, 2);
    play_some(1 + random_below(3), CLASS_EXACT);
    for (int round = 0; round < rounds; round++) begin
      play_until(0, 1 + random_below(600), partial);
      repeat (random_below(5)) @(launched);
      #(random_below(100) * 0.1);
      expect_frame(partial, CLASS_CUT);
      lose_pending_frames();
      for (int i = 0; i < 3; i++)
        skew[i] = random_below(200) * 0.1;
      length[0] = CORE_RESET_NS + random_below(200) * 0.1;
      length[1] = RX_RESET_NS + random_below(200) * 0.1;
      length[2] = RING_RESET_NS + random_below(200) * 0.1;
      $display("[%0t] all resets: skews %0.1f %0.1f %0.1f ns, lengths %0.1f %0.1f %0.1f ns", $time, skew[0], skew[1],
               skew[2], length[0], length[1], length[2]);
      fork
        begin
          #(skew[0]);
          core_rst_n = 1'b0;
          #(length[0]);
          core_rst_n = 1'b1;
        end
        begin
          #(skew[1]);
          rx_rst_n = 1'b0;
          #(length[1]);
          rx_rst_n = 1'b1;
        end
        begin
          #(skew[2]);
          ring_rst_n = 1'b0;
          #(length[2]);
          ring_rst_n = 1'b1;
        end
        begin
          // the input stops while the resets are held, as the coder is reset with them
          #(length[1]);
          jump_cycle = rx_cycle + 1;
        end
      join
      wait_frames(drain_limit_ns());

      // the chip starts again from its reset state
      start_check();
      expect_config_registers("after all resets", 1);
      read_status("after all resets");
      if (status_packets != 0)
        fail($sformatf("PACKETS reads %0d after all resets", status_packets));
      if (status_fullness != 0)
        fail($sformatf("FULLNESS reads %0d after all resets", status_fullness));
      write_case_config();
      repeat (10) @(negedge ring_clk);
      play(0, CLASS_MAY_FLAG);
      play_some(2 + random_below(2), CLASS_EXACT);
    end
    finish_stateless("after all resets", 2, 0);
  endtask

  // receive overflow
  // everything is kept, so a full-rate burst outruns the transmit link until the receive FIFO overflows.
  task automatic run_overflow(string name);
    int burst;
    begin_stateless(name, 1, 1);
    status_dropped = 0;
    burst = 0;
    while (status_dropped == 0 && burst < 8 * precinct_first.size()) begin
      while (segment_first.size() < 2) begin
        play(pick_precinct(0, 1 << 30), CLASS_FREE);
        burst++;
      end
      capture_status();
      ring_read(REG_DROPPED_WORDS, status_dropped);
      ring_read(REG_STATUS, status_flags);
      status_flags_seen |= status_flags[2:0];
    end
    if (status_dropped == 0)
      fail("the receive FIFO never overflowed");
    $display("[%0t] overflow after %0d precincts at full rate", $time, burst);

    // one more precinct at full rate, then the chip drains
    play_some(1, CLASS_FREE);
    wait_quiet(5000.0);
    pace_numerator = 1;
    pace_denominator = 2;
    play_some(1, CLASS_MAY_FLAG);
    play_some(2, CLASS_EXACT);
    finish_stateless("after overflow", 1, 1);
  endtask

  // overflow inside a record
  // the case overflows the receive FIFO while long frames go out, mostly inside the bytes of a precinct of
  // one record. Its precinct is then closed by a header of another number.
  task automatic run_overflow_records(string name);
    start_session(name);
    skip_idle = 1;
    pace_numerator = 1;
    pace_denominator = 1;
    pace_accumulator = 0;
    expect_frame(0, CLASS_EXACT);
    for (int i = 1; i < expected_first.size(); i++)
      expect_frame(i, CLASS_LOSSY);
    queue_lines(0, rx_lines - 1);
    wait_receive_idle();
    wait_frames(drain_limit_ns());
    read_status({"after ", name});
    $display("[%0t] case %s: %0d frames cut by lost words, %0d of %0d precincts without a frame", $time, name,
             lossy_cut_frames, expected_first.size() - (frame_first.size() - check_from_frame()),
             expected_first.size());
    if (status_dropped == 0)
      fail($sformatf("case %s: DROPPED_WORDS reads 0", name));
    if (lossy_cut_frames == 0)
      fail($sformatf("case %s: no frame lost words", name));
    if (!status_flags_seen[1])
      fail($sformatf("case %s: STATUS does not report a receive drop", name));
    skip_idle = 0;
  endtask

  // test mode with scan_en low
  // the ring domain runs on core_clk at the shift period, so ring inputs change 2 ns after a core_clk edge and
  // ring_dout is sampled 1 ns before the next one. Only the shift register and ID are used, because every
  // clock gate is open in test mode and the configuration registers then load on every edge.
  task automatic test_mode_frame(input logic [31:0] frame, output logic [31:0] shifted);
    @(posedge core_clk);
    #(TEST_INPUT_NS);
    ring_sel = 1'b1;
    for (int i = 31; i >= 0; i--) begin
      ring_din = frame[i];
      #(core_period_ns - TEST_INPUT_NS - 1.0);
      shifted[i] = ring_dout;
      @(posedge core_clk);
      #(TEST_INPUT_NS);
    end
    ring_sel = 1'b0;
    ring_din = 1'b0;
    repeat (2) @(posedge core_clk);
  endtask

  int tx_clock_edges;

  always @(posedge tx_clk)
    tx_clock_edges++;

  task automatic run_test_mode();
    logic [31:0] first;
    logic [31:0] shifted;
    real func_period_ns;
    int edges;
    rx_rst_n = 1'b0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #5;
    func_period_ns = core_period_ns;
    core_period_ns = SHIFT_PERIOD_NS;
    test_mode = 1'b1;
    scan_en = 1'b0;
    repeat (4) @(posedge core_clk);

    // the reset synchronizers are bypassed
    #(TEST_INPUT_NS);
    rx_rst_n = 1'b1;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(posedge core_clk);

    // tx_clk follows core_clk
    #(TEST_INPUT_NS);
    edges = tx_clock_edges;
    repeat (8) @(posedge core_clk);
    #(TEST_INPUT_NS);
    if (tx_clock_edges - edges != 8)
      fail($sformatf("test mode: tx_clk rose %0d times in 8 core_clk cycles", tx_clock_edges - edges));

    // a write to an unused address leaves the frame as it was shifted in
    first = {1'b1, 7'h7f, 24'ha5c3e1};
    test_mode_frame(first, shifted);
    if (shifted != 32'h0)
      fail($sformatf("test mode: the first frame after ring reset shifted out %h", shifted));
    test_mode_frame({1'b0, REG_ID, 24'h0}, shifted);
    if (shifted != first)
      fail($sformatf("test mode: the write to an unused address came back as %h", shifted));
    test_mode_frame({1'b0, REG_ID, 24'h0}, shifted);
    if (shifted[31:24] != {1'b0, REG_ID})
      fail($sformatf("test mode: the read of ID returned command byte %h", shifted[31:24]));
    id_value_check(shifted[23:0], "in test mode");

    // back to the functional mode under reset
    rx_rst_n = 1'b0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    @(posedge core_clk);
    #(TEST_INPUT_NS);
    test_mode = 1'b0;
    core_period_ns = func_period_ns;
  endtask

  // ring traffic during the workload
  task automatic run_ring_traffic(string name);
    logic [23:0] value;
    logic [23:0] previous_packets;
    logic [23:0] written;
    start_session(name);
    skip_idle = 1;
    for (int i = 0; i < expected_first.size(); i++)
      expect_frame(i, CLASS_EXACT);
    queue_lines(0, rx_lines - 1);
    previous_packets = 0;
    while (!receive_idle()) begin
      case (random_below(4))
        0: begin
          read_status("during traffic");
          if (status_packets < previous_packets)
            fail($sformatf("PACKETS went back from %0d to %0d", previous_packets, status_packets));
          previous_packets = status_packets;
          if (status_dropped != 0)
            fail($sformatf("DROPPED_WORDS reads %0d during traffic", status_dropped));
          if ((status_flags[2:0] & ~case_flags()) != 3'b000)
            fail($sformatf("STATUS reads %h, no frame of the case has those flags", status_flags));
        end
        1: begin
          // new values without UPDATE never reach the core
          written = 24'(random_below(1024));
          ring_write(REG_STEP, written);
          ring_expect(REG_STEP, written, "STEP during traffic");
          written = 24'(1 + random_below(16383));
          ring_write(REG_BASE_INIT, written);
          ring_expect(REG_BASE_INIT, written, "BASE_INIT during traffic");
          written = 24'(random_below(65536));
          ring_write(REG_TARGET, written);
          ring_expect(REG_TARGET, written, "TARGET during traffic");
          written = 24'(random_below(16));
          ring_write(REG_GAIN, written);
          ring_expect(REG_GAIN, written, "GAIN during traffic");
        end
        2: begin
          write_config_registers(0);
          expect_config_registers("during traffic", 0);
        end
        default: begin
          ring_read(REG_ID, value);
          id_value_check(value, "during traffic");
          ring_write(REG_ID, ~value);
          ring_read(REG_ID, value);
          id_value_check(value, "after a write to ID");
        end
      endcase
    end
    wait_frames(drain_limit_ns());
    read_status("after traffic");
    if (status_dropped != 0)
      fail($sformatf("DROPPED_WORDS reads %0d", status_dropped));
    if (status_packets != 24'(expected_first.size()))
      fail($sformatf("PACKETS reads %0d, %0d frames were sent", status_packets, expected_first.size()));
    if (status_choice[CHOICE_LANE_LSB +: 5] != tx_memory[expected_first[expected_first.size() - 1]][10:6])
      fail($sformatf("LAST_CHOICE lane %0d, the last frame gives %0d", status_choice[CHOICE_LANE_LSB +: 5],
                     tx_memory[expected_first[expected_first.size() - 1]][10:6]));
  endtask

  // case list
  task automatic split_names(string text, ref string names [$]);
    int begin_at;
    begin_at = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text.getc(i) == ",") begin
        if (i > begin_at)
          names.push_back(text.substr(begin_at, i - 1));
        begin_at = i + 1;
      end
    end
  endtask

  initial begin
    string case_list;
    string names [$];
    string tests [$];
    string stateless_case;
    int steps;
    error_count = 0;

    // the resets start high so that their assertion below is an edge for every asynchronous reset
    rx_rst_n = 1'b1;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    rx_valid = 1'b0;
    rx_start = 1'b0;
    rx_data = 16'h0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    tx_clock_edges = 0;
    ring_sel = 1'b0;
    ring_din = 1'b0;
    play_line = -1;
    play_last = -1;
    skip_idle = 0;
    pace_numerator = 1;
    pace_denominator = 1;
    pace_accumulator = 0;
    jump_cycle = -1;
    release_cycle = -1;
    release_rx = 0;
    release_core = 0;
    release_delay = RELEASE_AFTER_LAUNCH_NS;
    hold_starts = 0;
    mute = 0;
    mark_line = -1;
    words_sent = 0;
    first_word_time = 0.0;
    last_word_time = 0.0;
    last_receive_time = 0.0;
    monitor_on = 0;
    id_known = 0;
    last_number = -1;
    pool_next = 0;
    noise = 32'h1234_5678;
    check_position = 0;
    checked_frames = 0;
    flagged_frames = 0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h9e37_79b9 ^ seed;
    void'(next_random());
    if (!$value$plusargs("case=%s", stateless_case))
      stateless_case = "keep_all";
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("rx_first_edge=%d", rx_first_edge))
      rx_first_edge = 1;
    if (!$value$plusargs("ring_first_edge=%d", ring_first_edge))
      ring_first_edge = 1;
    if (!$value$plusargs("steps=%d", steps))
      steps = 8;
    $display("test %s seed %0d core period %0.3f ns", test_name, seed, core_period_ns);

    // tests run in the order given
    split_names(test_name, tests);
    #1;
    foreach (tests[t])
      case (tests[t])
        "workload": run_workload();
        "cases": begin
          if (!$value$plusargs("cases=%s", case_list))
            fail("+test=cases needs +cases=NAME,NAME");
          split_names(case_list, names);
          foreach (names[i])
            run_case(names[i], 0);
        end
        "reset_rx": begin
          run_reset_rx(stateless_case);
          run_reset_record("reset_record");
        end
        "reset_core": begin
          run_reset_core(stateless_case);
          run_reset_values("reset_values", 1);
          run_reset_values("reset_values", 2);
          run_long_core_reset(stateless_case);
        end
        "reset_ring": run_reset_ring(stateless_case);
        "reset_all": run_reset_all(stateless_case, 3);
        "sweep_rx": run_sweep_rx(stateless_case, steps);
        "sweep_core": run_sweep_core(stateless_case, steps);
        "sweep_ring": run_sweep_ring(stateless_case, steps);
        "core_release": run_core_release("single_records", steps);
        "overflow": begin
          run_overflow(stateless_case);
          run_overflow_records("overflow_records");
        end
        "ring": begin
          run_test_mode();
          run_ring_traffic("workload");
        end
        default: fail($sformatf("unknown test %s", tests[t]));
      endcase
    finish_run();
  end

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog: the run did not finish");
    finish_run();
  end

endmodule
