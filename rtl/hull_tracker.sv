module hull_tracker #(
  parameter int NUM_LANES = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // messages from the slope unit
  input  logic        msg_valid,
  output logic        msg_ready,
  input  logic [1:0]  msg_kind,
  input  logic [5:0]  msg_cb,
  input  logic [4:0]  msg_pi,
  input  logic [4:0]  msg_zbp,
  input  logic [10:0] msg_len,
  input  logic [31:0] msg_dist,
  input  logic [12:0] msg_written,
  input  logic [1:0]  msg_pnum,
  input  logic [2:0]  msg_flags,
  input  logic [13:0] msg_slope,

  // threshold lanes
  output logic [13:0] probe_slope,
  input  logic [4:0]  probe_level,
  output logic        bc_valid,
  output logic [13:0] bc_slope,
  output logic [12:0] bc_dr,
  output logic        bc_marker,
  input  logic        thr_valid,

  // truncation scan
  output logic        done_valid,
  input  logic        done_ready,
  output logic        done_bank,
  output logic [8:0]  done_count,
  output logic [1:0]  done_pnum,
  output logic [2:0]  done_flags,
  input  logic        scan_rd_valid,
  input  logic [7:0]  scan_rd_addr,
  input  logic        scan_hold,
  output logic [47:0] scan_rd_data,
  input  logic        scan_release
);

  localparam logic [1:0] KIND_PASS = 2'd0;
  localparam logic [1:0] KIND_BLOCK_END = 2'd1;
  localparam logic [1:0] KIND_PRECINCT_END = 2'd2;

  typedef enum logic [3:0] {
    IDLE,
    FIRST_COMPARE,
    POP_LOG,
    POP_DECIDE,
    PUSH,
    WINDOW_WAIT,
    WINDOW,
    SHORT_LEVEL,
    SHORT_DECIDE,
    PRECINCT_WAIT,
    BANK_WAIT
  } state_t;

  state_t state;

  // stack of the code-block being built
  logic [5:0]  depth;
  logic [8:0]  base;
  logic [12:0] top_r;
  logic [31:0] top_d;
  logic [13:0] top_s;
  logic [12:0] below_r;
  logic [31:0] below_d;
  logic [13:0] stack_slope [32];
  logic [4:0]  stack_pi [32];
  logic        block_refused;
  logic        limit;

  // pass being inserted
  logic [12:0] pass_r;
  logic [15:0] pass_low;
  logic        pass_carry;
  logic [15:0] pass_high;
  logic [15:0] pass_high_carried;
  logic        pass_saturated;
  logic [31:0] pass_d;
  logic [4:0]  pass_pi;
  logic [5:0]  pass_cb;
  logic        pass_fits;
  logic [13:0] push_slope;
  logic        first_pop;
  logic        operand_from_below;
  logic        operand_from_bank;

  // merged segment slope pipeline
  logic [15:0] difference_low;
  logic [15:0] difference_high;
  logic [15:0] difference_high_borrowed;
  logic        difference_borrow;
  logic [12:0] difference_r;
  logic [12:0] log_d;
  logic [12:0] log_r;
  logic        zero_d;
  logic        zero_r;
  logic [13:0] candidate_s;
  logic        candidate_origin;

  // window
  logic [5:0]  read_index;
  logic [4:0]  survivors;
  logic [12:0] previous_r;
  logic        probe_valid;
  logic        probe_last;
  logic [4:0]  probe_pi;
  logic        level_valid;
  logic        level_last;
  logic [4:0]  level_pi;
  logic [13:0] level_s;
  logic [4:0]  level_value;
  logic        arrive_valid;
  logic        arrive_last;
  logic [4:0]  arrive_pi;
  logic [13:0] arrive_s;
  logic [4:0]  arrive_level;
  logic        held_valid;
  logic        held_last;
  logic [4:0]  held_pi;
  logic [13:0] held_s;
  logic [4:0]  held_level;
  logic [12:0] held_r;
  logic [5:0]  block_cb;
  logic [4:0]  block_zbp;
  logic [12:0] block_written;

  // precinct and banks
  logic [1:0]  precinct_pnum;
  logic [2:0]  precinct_flags;
  logic        thresholds_stale;
  logic        build_bank;
  logic [1:0]  bank_free;
  logic        scan_bank;
  logic [1:0]  banks_handed;

  // bank requests
  logic        build_valid;
  logic        build_write;
  logic [7:0]  build_offset;
  logic [7:0]  build_addr;
  logic [47:0] build_wdata;
  logic [44:0] build_rdata;

  // gated clocks
  logic [31:0] row_clk;
  logic        pass_clk;
  logic        push_clk;
  logic        top_clk;
  logic        below_clk;
  logic        probe_clk;
  logic        held_clk;
  logic        block_clk;
  logic        broadcast_clk;
  logic        done_clk;

  logic        accept;
  logic        accept_pass;
  logic        accept_block_end;
  logic        thresholds_ready;
  logic [16:0] low_sum;
  logic [16:0] high_sum;
  logic [15:0] high_sum_carried;
  logic        sum_saturates;
  logic [16:0] low_difference;
  logic [12:0] operand_r;
  logic [31:0] operand_d;
  logic [4:0]  stack_index;
  logic [13:0] stack_read_slope;
  logic [4:0]  stack_read_pi;
  logic [12:0] log_difference_d;
  logic [12:0] log_difference_d_borrowed;
  logic [12:0] log_difference_r;
  logic [13:0] merged_slope;
  logic        first_compare;
  logic        pop_decision;
  logic        do_pop;
  logic        push_write;
  logic        push_refused;
  logic        read_ahead;
  logic [4:0]  next_level;
  logic        held_decide;
  logic        survive;
  logic        walk_start;
  logic        short_start;
  logic        short_survive;
  logic        keep;
  logic        keep_last;
  logic [4:0]  keep_level;
  logic [12:0] keep_r;
  logic [4:0]  keep_pi;
  logic [13:0] keep_s;
  logic        read_slot;
  logic        walk_end;
  logic        null_slot;
  logic        null_write;
  logic        block_done;
  logic        marker_sent;
  logic        end_offered;
  logic        points_sent;
  logic        marker_send;
  logic        handoff;
  logic        bank_claim;

  // message intake
  assign msg_ready = (state == IDLE);
  assign accept = msg_valid && msg_ready;
  assign accept_pass = accept && (msg_kind == KIND_PASS) && !block_refused;
  assign accept_block_end = accept && (msg_kind == KIND_BLOCK_END);
  assign thresholds_ready = thr_valid && !thresholds_stale;

  // distortion sum in halves, with the carry between them and the saturation applied a cycle later
  assign low_sum = {1'b0, top_d[15:0]} + {1'b0, msg_dist[15:0]};
  assign high_sum = {1'b0, top_d[31:16]} + {1'b0, msg_dist[31:16]};
  assign high_sum_carried = top_d[31:16] + msg_dist[31:16] + 16'd1;
  // the low carry also overflows a high half whose bits all propagate
  assign sum_saturates = high_sum[16] || (low_sum[16] && ((top_d[31:16] ^ msg_dist[31:16]) == 16'hffff));

  assign pass_d = {pass_carry ? pass_high_carried : pass_high, pass_low} | {32{pass_saturated}};

  // one read port on the slope and pass count registers
  // only the pop compare reads the top, and the walk's index is 0 outside a walk
  assign stack_index = (state == POP_LOG) ? 5'(depth - 6'd1) : read_index[4:0];
  assign stack_read_slope = stack_slope[stack_index];
  assign stack_read_pi = stack_pi[stack_index];

  // next candidate: the origin, the entry below the top, or a prefetched entry
  always_comb begin
    operand_r = 13'd0;
    operand_d = 32'd0;
    if (operand_from_below) begin
      operand_r = below_r;
      operand_d = below_d;
    end else if (operand_from_bank) begin
      operand_r = build_rdata[44:32];
      operand_d = build_rdata[31:0];
    end
  end

  // one log for each value of the borrow into the high half, so that the borrow selects only the result
  log_unit difference_d_log (
    .value({difference_high, difference_low}),
    .log  (log_difference_d)
  );

  log_unit difference_d_borrowed_log (
    .value({difference_high_borrowed, difference_low}),
    .log  (log_difference_d_borrowed)
  );

  log_unit difference_r_log (
    .value({19'd0, difference_r}),
    .log  (log_difference_r)
  );

  always_comb begin
    if (zero_d)
      merged_slope = 14'd0;
    else if (zero_r)
      merged_slope = 14'd16383;
    else
      merged_slope = {1'b0, log_d} + 14'd4096 - {1'b0, log_r};
  end

  // pop and push
  assign pop_decision = (state == POP_DECIDE) && !candidate_origin && (merged_slope >= candidate_s);
  assign do_pop = ((state == FIRST_COMPARE) && first_pop) || pop_decision;
  // a pass that pops always fits, so only a push without pops can be refused
  assign push_write = (state == PUSH) || ((state == FIRST_COMPARE) && !first_pop && pass_fits);
  assign push_refused = (state == FIRST_COMPARE) && !first_pop && !pass_fits;
  assign first_compare = (depth != 6'd0) && (msg_slope >= top_s);
  assign read_ahead = ((accept_pass && first_compare) || (state == POP_LOG)) && (depth >= 6'd3);

  // window decisions
  assign next_level = arrive_valid ? arrive_level : 5'd0;
  assign held_decide = (state == WINDOW) && held_valid && (arrive_valid || held_last);
  assign survive = held_decide && (held_level != 5'd0) && (next_level < held_level);
  // the first entry is read as the CB_END is taken
  assign walk_start = accept_block_end && thresholds_ready && (depth[5:1] != 5'd0);
  assign read_slot = ((state == WINDOW) && !survive && (read_index < depth)) || walk_start;

  // a one-entry hull needs no bank read, since its R is the stack top, so its level is decided as it returns
  assign short_start = (accept_block_end || (state == WINDOW_WAIT)) && (depth == 6'd1) && thresholds_ready;
  assign short_survive = (state == SHORT_DECIDE) && (depth != 6'd0) && (level_value != 5'd0);

  // survivor of either walk
  assign keep = survive || short_survive;
  assign keep_last = (state == SHORT_DECIDE) || (next_level == 5'd0);
  assign keep_level = (state == SHORT_DECIDE) ? level_value : held_level;
  assign keep_r = (state == SHORT_DECIDE) ? top_r : held_r;
  assign keep_pi = (state == SHORT_DECIDE) ? level_pi : held_pi;
  assign keep_s = (state == SHORT_DECIDE) ? level_s : held_s;

  // the walk ends with the decision on its last entry, which also writes the null entry
  assign walk_end = (state == SHORT_DECIDE) || (held_decide && held_last);
  assign null_slot = walk_end && (survivors == 5'd0);
  assign null_write = null_slot && !keep;

  // The marker goes out as soon as the precinct's P_END is offered and its last code-block has sent its
  // last survivor or written its null entry, so that the lanes' totals are complete a cycle later. The
  // bank hand-off still waits in PRECINCT_WAIT for the scan to take the precinct before.
  assign end_offered = (msg_valid && (msg_kind == KIND_PRECINCT_END)) || (state == PRECINCT_WAIT);
  assign points_sent = (state == IDLE) || (state == PRECINCT_WAIT) || (state == BANK_WAIT) || null_write
                       || ((state == WINDOW) && block_done);
  assign marker_send = end_offered && points_sent && thresholds_ready && !marker_sent;
  assign handoff = (state == PRECINCT_WAIT) && (marker_sent || marker_send) && !done_valid;
  assign bank_claim = (state == BANK_WAIT) && bank_free[build_bank];

  // building bank request
  always_comb begin
    build_valid = 1'b1;
    build_write = 1'b0;
    build_offset = 8'd0;
    build_wdata = {3'd0, pass_r, pass_d};
    if (push_write) begin
      build_write = 1'b1;
      build_offset = {2'd0, depth};
    end else if (read_ahead) begin
      build_offset = {2'd0, depth - 6'd3};
    end else if (keep) begin
      build_write = 1'b1;
      build_offset = {3'd0, survivors};
      build_wdata = {keep_last, keep_level, keep_r, keep_pi, block_cb, block_zbp, block_written};
    end else if (read_slot) begin
      build_offset = {2'd0, read_index};
    end else if (null_slot) begin
      build_write = 1'b1;
      build_wdata = {1'b1, 5'd0, 13'd0, 5'd0, block_cb, block_zbp, block_written};
    end else begin
      build_valid = 1'b0;
    end
  end

  assign build_addr = base[7:0] + build_offset;

  hull_banks banks (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .build_bank   (build_bank),
    .build_valid  (build_valid),
    .build_write  (build_write),
    .build_addr   (build_addr),
    .build_wdata  (build_wdata),
    .build_rdata  (build_rdata),
    .scan_bank    (scan_bank),
    .scan_rd_valid(scan_rd_valid),
    .scan_rd_addr (scan_rd_addr),
    .scan_hold    (scan_hold),
    .scan_rd_data (scan_rd_data)
  );

  // state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:
          if (accept_pass)
            state <= FIRST_COMPARE;
          else if (accept_block_end && (depth == 6'd0))
            state <= SHORT_DECIDE;
          else if (short_start)
            state <= SHORT_LEVEL;
          else if (accept_block_end && thresholds_ready)
            state <= WINDOW;
          else if (accept_block_end)
            state <= WINDOW_WAIT;
          else if (accept && (msg_kind == KIND_PRECINCT_END))
            state <= PRECINCT_WAIT;
        FIRST_COMPARE:
          if (first_pop)
            state <= POP_LOG;
          else
            state <= IDLE;
        POP_LOG:
          state <= POP_DECIDE;
        POP_DECIDE:
          if (pop_decision)
            state <= POP_LOG;
          else
            state <= PUSH;
        PUSH:
          state <= IDLE;
        WINDOW_WAIT:
          if (short_start)
            state <= SHORT_LEVEL;
          else if (thresholds_ready)
            state <= WINDOW;
        WINDOW:
          if (walk_end)
            state <= IDLE;
        SHORT_LEVEL:
          state <= SHORT_DECIDE;
        SHORT_DECIDE:
          state <= IDLE;
        PRECINCT_WAIT:
          if (handoff)
            state <= BANK_WAIT;
        BANK_WAIT:
          if (bank_claim)
            state <= IDLE;
        default:
          state <= IDLE;
      endcase
    end
  end

  // pass registers and the first comparison against the stack top
  clock_gate pass_gate (
    .clk        (clk),
    .enable     (accept_pass),
    .test_enable(test_mode),
    .gclk       (pass_clk)
  );

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_r <= 13'd0;
      pass_low <= 16'd0;
      pass_carry <= 1'b0;
      pass_high <= 16'd0;
      pass_high_carried <= 16'd0;
      pass_saturated <= 1'b0;
      pass_pi <= 5'd0;
      pass_cb <= 6'd0;
      pass_fits <= 1'b0;
      first_pop <= 1'b0;
    end else begin
      pass_r <= top_r + {2'd0, msg_len};
      pass_low <= low_sum[15:0];
      pass_carry <= low_sum[16];
      pass_high <= high_sum[15:0];
      pass_high_carried <= high_sum_carried;
      pass_saturated <= sum_saturates;
      pass_pi <= msg_pi;
      pass_cb <= msg_cb;
      pass_fits <= ({1'b0, base} + {4'd0, depth} + 10'd48) <= (10'd256 + {4'd0, msg_cb});
      first_pop <= first_compare;
    end
  end

  clock_gate push_gate (
    .clk        (clk),
    .enable     (accept_pass || ((state == POP_DECIDE) && !pop_decision)),
    .test_enable(test_mode),
    .gclk       (push_clk)
  );

  always_ff @(posedge push_clk or negedge rst_n) begin
    if (!rst_n)
      push_slope <= 14'd0;
    else
      push_slope <= (state == POP_DECIDE) ? merged_slope : msg_slope;
  end

  // operand source for the subtract in the next cycle, chosen a cycle early
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_from_below <= 1'b0;
      operand_from_bank <= 1'b0;
    end else begin
      operand_from_below <= accept_pass && (depth >= 6'd2);
      operand_from_bank <= (state == POP_LOG) && (depth >= 6'd2);
    end
  end

  // slope pipeline: subtract in halves, then borrow and log, then slope and compare
  assign low_difference = {1'b0, pass_d[15:0]} - {1'b0, operand_d[15:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      difference_low <= 16'd0;
      difference_high <= 16'd0;
      difference_high_borrowed <= 16'd0;
      difference_borrow <= 1'b0;
      difference_r <= 13'd0;
      log_d <= 13'd0;
      log_r <= 13'd0;
      zero_d <= 1'b0;
      zero_r <= 1'b0;
      candidate_s <= 14'd0;
      candidate_origin <= 1'b0;
    end else begin
      difference_low <= low_difference[15:0];
      difference_high <= pass_d[31:16] - operand_d[31:16];
      // the high half less one, for a borrow from the low half
      difference_high_borrowed <= pass_d[31:16] + ~operand_d[31:16];
      difference_borrow <= low_difference[16];
      difference_r <= pass_r - operand_r;

      log_d <= difference_borrow ? log_difference_d_borrowed : log_difference_d;
      log_r <= log_difference_r;
      // a zero low half never borrows
      zero_d <= (difference_low == 16'd0) && (difference_high == 16'd0);
      zero_r <= (difference_r == 13'd0);
      candidate_s <= stack_read_slope;
      candidate_origin <= (depth == 6'd0);
    end
  end

  // stack
  // the late pop decision drives only the clock enable, and the data inputs follow the state
  clock_gate top_gate (
    .clk        (clk),
    .enable     (push_write || do_pop || walk_end),
    .test_enable(test_mode),
    .gclk       (top_clk)
  );

  always_ff @(posedge top_clk or negedge rst_n) begin
    if (!rst_n) begin
      depth <= 6'd0;
      top_r <= 13'd0;
      top_d <= 32'd0;
    end else if (push_write) begin
      depth <= depth + 6'd1;
      top_r <= pass_r;
      top_d <= pass_d;
    end else if (walk_end) begin
      depth <= 6'd0;
      top_r <= 13'd0;
      top_d <= 32'd0;
    end else begin
      depth <= depth - 6'd1;
      top_r <= operand_r;
      top_d <= operand_d;
    end
  end

  clock_gate below_gate (
    .clk        (clk),
    .enable     (push_write),
    .test_enable(test_mode),
    .gclk       (below_clk)
  );

  always_ff @(posedge below_clk or negedge rst_n) begin
    if (!rst_n) begin
      top_s <= 14'd0;
      below_r <= 13'd0;
      below_d <= 32'd0;
    end else begin
      top_s <= push_slope;
      below_r <= top_r;
      below_d <= top_d;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      block_refused <= 1'b0;
    else if (push_refused)
      block_refused <= 1'b1;
    else if (walk_end)
      block_refused <= 1'b0;
  end

  // slope and pass count of each stack entry, one gated row per entry
  for (genvar i = 0; i < 32; i++) begin : stack_row
    logic [13:0] slope;
    logic [4:0]  pi;

    clock_gate row_gate (
      .clk        (clk),
      .enable     (push_write && (depth[4:0] == 5'(i))),
      .test_enable(test_mode),
      .gclk       (row_clk[i])
    );

    always_ff @(posedge row_clk[i] or negedge rst_n) begin
      if (!rst_n) begin
        slope <= 14'd0;
        pi <= 5'd0;
      end else begin
        slope <= push_slope;
        pi <= pass_pi;
      end
    end

    assign stack_slope[i] = slope;
    assign stack_pi[i] = pi;
  end

  // window: read each entry, probe its level, keep the last entry of each level
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_index <= 6'd0;
      survivors <= 5'd0;
      previous_r <= 13'd0;
      probe_valid <= 1'b0;
      level_valid <= 1'b0;
      level_last <= 1'b0;
      level_pi <= 5'd0;
      level_s <= 14'd0;
      level_value <= 5'd0;
      arrive_valid <= 1'b0;
      arrive_last <= 1'b0;
      arrive_pi <= 5'd0;
      arrive_s <= 14'd0;
      arrive_level <= 5'd0;
      held_valid <= 1'b0;
    end else begin
      if (walk_end) begin
        read_index <= 6'd0;
        survivors <= 5'd0;
        previous_r <= 13'd0;
      end else if (read_slot) begin
        read_index <= read_index + 6'd1;
      end else if (keep) begin
        survivors <= survivors + 5'd1;
        previous_r <= keep_r;
      end

      probe_valid <= read_slot;

      level_valid <= probe_valid;
      level_last <= probe_last;
      level_pi <= probe_pi;
      level_s <= probe_slope;
      // levels after the last survivor read 0, since the thresholds may change under the rest of the walk
      level_value <= block_done ? 5'd0 : probe_level;

      arrive_valid <= level_valid;
      arrive_last <= level_last;
      arrive_pi <= level_pi;
      arrive_s <= level_s;
      arrive_level <= level_value;

      if (arrive_valid)
        held_valid <= 1'b1;
      else if (held_decide)
        held_valid <= 1'b0;
    end
  end

  clock_gate probe_gate (
    .clk        (clk),
    .enable     (read_slot || short_start),
    .test_enable(test_mode),
    .gclk       (probe_clk)
  );

  always_ff @(posedge probe_clk or negedge rst_n) begin
    if (!rst_n) begin
      probe_slope <= 14'd0;
      probe_pi <= 5'd0;
      probe_last <= 1'b0;
    end else begin
      probe_slope <= stack_read_slope;
      probe_pi <= stack_read_pi;
      probe_last <= (read_index == depth - 6'd1);
    end
  end

  // the levels fall along the walk, so a survivor with no lower level after it is the last one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      block_done <= 1'b0;
    else if (accept_block_end)
      block_done <= 1'b0;
    else if (keep && keep_last)
      block_done <= 1'b1;
  end

  clock_gate held_gate (
    .clk        (clk),
    .enable     (arrive_valid),
    .test_enable(test_mode),
    .gclk       (held_clk)
  );

  always_ff @(posedge held_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_last <= 1'b0;
      held_pi <= 5'd0;
      held_s <= 14'd0;
      held_level <= 5'd0;
      held_r <= 13'd0;
    end else begin
      held_last <= arrive_last;
      held_pi <= arrive_pi;
      held_s <= arrive_s;
      held_level <= arrive_level;
      held_r <= build_rdata[44:32];
    end
  end

  clock_gate block_gate (
    .clk        (clk),
    .enable     (accept_block_end),
    .test_enable(test_mode),
    .gclk       (block_clk)
  );

  always_ff @(posedge block_clk or negedge rst_n) begin
    if (!rst_n) begin
      block_cb <= 6'd0;
      block_zbp <= 5'd0;
      block_written <= 13'd0;
    end else begin
      block_cb <= msg_cb;
      block_zbp <= msg_zbp;
      block_written <= msg_written;
    end
  end

  // broadcast to the lanes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bc_valid <= 1'b0;
      bc_marker <= 1'b0;
    end else begin
      bc_valid <= keep;
      bc_marker <= marker_send;
    end
  end

  clock_gate broadcast_gate (
    .clk        (clk),
    .enable     (keep),
    .test_enable(test_mode),
    .gclk       (broadcast_clk)
  );

  always_ff @(posedge broadcast_clk or negedge rst_n) begin
    if (!rst_n) begin
      bc_slope <= 14'd0;
      bc_dr <= 13'd0;
    end else begin
      bc_slope <= keep_s;
      bc_dr <= keep_r - previous_r;
    end
  end

  // bank fill and precinct hand-off
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base <= 9'd0;
      limit <= 1'b0;
      precinct_pnum <= 2'd0;
      precinct_flags <= 3'd0;
      thresholds_stale <= 1'b0;
      done_valid <= 1'b0;
      marker_sent <= 1'b0;
    end else begin
      // a code-block without survivors takes one entry for its null entry
      if (walk_end)
        base <= base + {4'd0, survivors} + {8'd0, keep || (survivors == 5'd0)};
      else if (handoff)
        base <= 9'd0;

      if (push_refused)
        limit <= 1'b1;
      else if (handoff)
        limit <= 1'b0;

      if (accept && (msg_kind == KIND_PRECINCT_END)) begin
        precinct_pnum <= msg_pnum;
        precinct_flags <= msg_flags;
      end

      // thresholds count as new only after thr_valid has dropped once since the marker
      if (marker_send)
        thresholds_stale <= 1'b1;
      else if (!thr_valid)
        thresholds_stale <= 1'b0;

      if (handoff)
        done_valid <= 1'b1;
      else if (done_ready)
        done_valid <= 1'b0;

      if (handoff)
        marker_sent <= 1'b0;
      else if (marker_send)
        marker_sent <= 1'b1;
    end
  end

  clock_gate done_gate (
    .clk        (clk),
    .enable     (handoff),
    .test_enable(test_mode),
    .gclk       (done_clk)
  );

  always_ff @(posedge done_clk or negedge rst_n) begin
    if (!rst_n) begin
      done_bank <= 1'b0;
      done_count <= 9'd0;
      done_pnum <= 2'd0;
      done_flags <= 3'd0;
    end else begin
      done_bank <= build_bank;
      done_count <= base;
      done_pnum <= precinct_pnum;
      done_flags <= precinct_flags | {limit, 2'b00};
    end
  end

  // banks are released by the scan in the order they were handed over
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      build_bank <= 1'b0;
      bank_free <= 2'b10;
      scan_bank <= 1'b0;
      banks_handed <= 2'd0;
    end else begin
      if (handoff)
        build_bank <= !build_bank;

      for (int b = 0; b < 2; b++) begin
        if (bank_claim && (build_bank == 1'(b)))
          bank_free[b] <= 1'b0;
        else if (scan_release && (scan_bank == 1'(b)))
          bank_free[b] <= 1'b1;
      end

      if (scan_release)
        scan_bank <= !scan_bank;

      banks_handed <= banks_handed + {1'b0, handoff} - {1'b0, scan_release};
    end
  end

  // compare-and-pop never closer than two cycles
  assert property (@(posedge clk) disable iff (!rst_n) !(do_pop && $past(do_pop)))
    else $error("compare-and-pop in consecutive cycles");

  assert property (@(posedge clk) disable iff (!rst_n) {1'b0, base} + {4'd0, depth} <= 10'd256)
    else $error("hull bank fill above 256");

  assert property (@(posedge clk) disable iff (!rst_n)
                  !(state == PUSH) || (({1'b0, base} + {4'd0, depth} + 10'd48) <= (10'd256 + {4'd0, pass_cb})))
    else $error("pass refused after popping");

  assert property (@(posedge clk) disable iff (!rst_n) !push_write || (depth < 6'd32))
    else $error("stack deeper than 32 passes");

  assert property (@(posedge clk) disable iff (!rst_n) !(accept && (msg_kind == KIND_PASS)) || (msg_cb <= 6'd47))
    else $error("code-block index %0d above 47", msg_cb);

  assert property (@(posedge clk) disable iff (!rst_n) !(accept && (msg_kind == 2'd3)))
    else $error("unknown message kind");

  assert property (@(posedge clk) disable iff (!rst_n) !(state == WINDOW) || (arrive_level <= 5'(NUM_LANES)))
    else $error("level %0d above the lane count", arrive_level);

  // the lanes take a point in every cycle, so the window never waits once it runs
  assert property (@(posedge clk) disable iff (!rst_n) !((state == WINDOW) && (read_index < depth)) || build_valid)
    else $error("window stalled");

  assert property (@(posedge clk) disable iff (!rst_n) !keep || (build_valid && build_write))
    else $error("survivor broadcast without its bank write");

  assert property (@(posedge clk) disable iff (!rst_n) !scan_rd_valid || (banks_handed != 2'd0))
    else $error("scan read with no bank handed over");

  assert property (@(posedge clk) disable iff (!rst_n) !(scan_rd_valid && build_valid && (scan_bank == build_bank)))
    else $error("scan read and building access on one bank");

  assert property (@(posedge clk) disable iff (!rst_n) !scan_release || (banks_handed != 2'd0))
    else $error("release with no bank handed over");

  // The new thresholds are valid at most 8 cycles after the precinct's last point is on the broadcast. A
  // null entry counts from the cycle after its write, and a P_END that reaches the tracker later, or while
  // the thresholds are not yet valid, from the cycle after it is offered while they are.
  always @(posedge clk) begin : point_latency_check
    int unsigned cycle;
    int unsigned point_cycle;
    int unsigned end_cycle;
    int unsigned start;
    logic        end_seen;
    logic        marker_seen;
    logic        valid_before;
    if (!rst_n) begin
      cycle = 0;
      point_cycle = 0;
      end_cycle = 0;
      end_seen = 1'b0;
      marker_seen = 1'b0;
      valid_before = 1'b0;
    end else begin
      if (thr_valid && !valid_before && marker_seen) begin
        start = (point_cycle > end_cycle) ? point_cycle : end_cycle;
        assert (end_seen && (cycle - start <= 8))
          else $error("thresholds valid %0d cycles after the precinct's last point", cycle - start);
        end_seen = 1'b0;
        marker_seen = 1'b0;
      end
      if (bc_valid)
        point_cycle = cycle;
      if (null_write)
        point_cycle = cycle + 1;
      if (!end_seen && end_offered && thresholds_ready && !marker_sent) begin
        end_seen = 1'b1;
        end_cycle = cycle + 1;
      end
      if (bc_marker)
        marker_seen = 1'b1;
      valid_before = thr_valid;
      cycle = cycle + 1;
    end
  end

endmodule
