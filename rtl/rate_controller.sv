module rate_controller #(
    parameter int NUM_LANES = 12,
    parameter int MULTIPLES = (NUM_LANES / 2 + 1) / 2
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    test_mode,

    input  logic [15:0]             cfg_target,
    input  logic [19:0]             cfg_bucket,
    input  logic [19:0]             cfg_fill_target,
    input  logic [9:0]              cfg_step,
    input  logic [13:0]             cfg_base_init,
    input  logic [3:0]              cfg_gain,
    input  logic                    cfg_update,

    input  logic                    bc_marker,
    input  logic                    marker_copy,
    input  logic [NUM_LANES*14-1:0] running_totals,
    input  logic [NUM_LANES*14-1:0] totals,
    input  logic [NUM_LANES*14-1:0] thresholds,

    output logic                    thr_load,
    output logic [13:0]             base,
    output logic [MULTIPLES*14-1:0] step_multiples,
    output logic                    thr_valid,

    output logic                    choice_valid,
    output logic [4:0]              chosen_lane,
    output logic [13:0]             chosen_threshold,

    output logic [19:0]             fullness,
    output logic signed [11:0]      offset,
    output logic                    update_pending
);

  localparam logic [19:0]        FULLNESS_MAX = 20'hFFFFF;
  localparam logic signed [11:0] OFFSET_MAX = 2047;
  localparam logic signed [11:0] OFFSET_MIN = -2048;
  localparam logic signed [12:0] CORRECTION_MAX = 4095;
  localparam logic signed [12:0] CORRECTION_MIN = -4096;
  localparam int                 RESET_STEP = 64;

  logic                        started;
  logic                        pick_stage;
  logic                        fullness_stage;
  logic                        correction_stage;
  logic                        base_stage;
  logic                        pending;
  logic                        apply;

  logic [15:0]                 target;
  logic [19:0]                 bucket;
  logic [19:0]                 fill_target;
  logic [3:0]                  gain;

  logic signed [21:0]          room;
  logic signed [20:0]          margin_next;
  logic [20:0]                 excess_next;
  logic [13:0]                 room_low;
  logic                        room_negative;
  logic                        room_wide;
  logic [19:0]                 margin;
  logic [20:0]                 excess;
  logic signed [20:0]          deficit;
  logic [20:0]                 headroom;
  logic [13:0]                 underflow_next;
  logic [13:0]                 overflow_next;
  logic                        underflow_possible;
  logic [13:0]                 underflow_limit;
  logic [13:0]                 overflow_limit;

  logic [NUM_LANES-1:0]        fits_next;
  logic [NUM_LANES-1:0]        candidates;
  logic [NUM_LANES-1:0]        first_next;
  logic [NUM_LANES-1:0]        first;
  logic [4:0]                  lane_next;
  logic [13:0]                 total_next;
  logic [13:0]                 threshold_next;
  logic [13:0]                 chosen_total;

  logic [19:0]                 fullness_sum;
  logic [20:0]                 error_sum;
  logic                        underflow;
  logic                        overflow;
  logic [19:0]                 fullness_next;
  logic signed [20:0]          error_next;
  logic signed [20:0]          error_floor;
  logic signed [20:0]          error_ceiling;

  logic signed [20:0]          error_value;
  logic signed [20:0]          shifted_error;
  logic signed [12:0]          correction_next;
  logic signed [12:0]          correction;

  logic signed [13:0]          offset_sum;
  logic signed [11:0]          offset_next;
  logic [13:0]                 base_at_max;
  logic [13:0]                 base_at_min;
  logic [13:0]                 base_inside;
  logic [13:0]                 base_next;

  logic                        config_clk;
  logic                        multiples_clk;
  logic                        derived_clk;
  logic                        fits_clk;
  logic                        choice_clk;
  logic                        fullness_clk;
  logic                        error_clk;
  logic                        correction_clk;
  logic                        base_clk;

  // sequence
  // stage 1 runs in the cycle of the lanes' snapshot, and the lanes load the new thresholds with
  // thr_load after stage 5
  assign apply = base_stage & (pending | cfg_update);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      pick_stage <= 1'b0;
      fullness_stage <= 1'b0;
      correction_stage <= 1'b0;
      base_stage <= 1'b0;
      thr_load <= 1'b0;
      thr_valid <= 1'b0;
    end else begin
      started <= 1'b1;
      pick_stage <= marker_copy;
      fullness_stage <= pick_stage;
      correction_stage <= fullness_stage;
      base_stage <= correction_stage;
      thr_load <= base_stage | ~started;
      thr_valid <= thr_load | (thr_valid & ~bc_marker);
    end
  end

  assign choice_valid = fullness_stage;

  // configuration update
  // the decision and the load fall in one cycle, so the held values are never sampled late
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pending <= 1'b0;
    else if (base_stage)
      pending <= 1'b0;
    else if (cfg_update)
      pending <= 1'b1;
  end

  assign update_pending = pending;

  clock_gate config_gate (
      .clk(clk),
      .enable(apply),
      .test_enable(test_mode),
      .gclk(config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      target <= 16'd3000;
      bucket <= 20'd32768;
      fill_target <= 20'd16384;
      gain <= 4'd4;
    end else begin
      target <= cfg_target;
      bucket <= cfg_bucket;
      fill_target <= cfg_fill_target;
      gain <= cfg_gain;
    end
  end

  // odd multiples of STEP for the lanes
  // a lane's distance from the base is one of them shifted, so its threshold load is one add
  // they sit beside the lanes, far from the other settings, so they get a gate of their own to
  // keep the gated clock tree short
  clock_gate multiples_gate (
      .clk(clk),
      .enable(apply),
      .test_enable(test_mode),
      .gclk(multiples_clk)
  );

  for (genvar i = 0; i < MULTIPLES; i++) begin : multiples
    always_ff @(posedge multiples_clk or negedge rst_n) begin
      if (!rst_n)
        step_multiples[i*14 +: 14] <= 14'((2 * i + 1) * RESET_STEP);
      else
        step_multiples[i*14 +: 14] <= 14'(2 * i + 1) * {4'b0000, cfg_step};
    end
  end

  // terms that depend only on the fullness and the configuration
  // they are refreshed with every threshold load, which follows every change of either
  assign room = $signed({2'b00, bucket}) + $signed({6'b0, target}) - $signed({2'b00, fullness});
  assign margin_next = $signed({1'b0, fullness}) - $signed({5'b0, target});
  assign excess_next = {1'b0, fullness} - {5'b0, target} - {1'b0, fill_target};

  // clamp limits on the chosen total, so that stage 3 compares instead of testing its sums
  // F + t - TARGET < 0 when t <= TARGET - F - 1, the complement of the margin, and
  // F + t - TARGET > 2^20 - 1 when t > 2^20 - 1 - margin, the margin with its low 20 bits inverted
  assign deficit = ~margin_next;
  assign headroom = {margin_next[20], ~margin_next[19:0]};

  always_comb begin
    if (deficit > 21'sd16383)
      underflow_next = 14'd16383;
    else
      underflow_next = deficit[13:0];
    if (headroom > 21'd16383)
      overflow_next = 14'd16383;
    else
      overflow_next = headroom[13:0];
  end

  clock_gate derived_gate (
      .clk(clk),
      .enable(thr_load),
      .test_enable(test_mode),
      .gclk(derived_clk)
  );

  always_ff @(posedge derived_clk or negedge rst_n) begin
    if (!rst_n) begin
      room_low <= '0;
      room_negative <= 1'b0;
      room_wide <= 1'b0;
      margin <= '0;
      excess <= '0;
      underflow_possible <= 1'b0;
      underflow_limit <= '0;
      overflow_limit <= '0;
    end else begin
      room_low <= room[13:0];
      room_negative <= room < 0;
      room_wide <= room > 22'sd16383;
      margin <= margin_next[19:0];
      excess <= excess_next;
      underflow_possible <= margin_next < 0;
      underflow_limit <= underflow_next;
      overflow_limit <= overflow_next;
    end
  end

  // stage 1: lane fits when F + t - TARGET <= BUCKET, that is t <= BUCKET + TARGET - F
  // the running totals still hold the whole precinct in the snapshot cycle, and stage 2 reads the snapshot
  for (genvar k = 0; k < NUM_LANES; k++) begin : compares
    assign fits_next[k] = ~room_negative & (room_wide | (running_totals[k*14 +: 14] <= room_low));
  end

  clock_gate fits_gate (
      .clk(clk),
      .enable(marker_copy),
      .test_enable(test_mode),
      .gclk(fits_clk)
  );

  // lowest fitting lane, else the top lane
  // a lane keeps a subset of the points of every lane below it, so the totals never rise with the
  // lane number and the fitting lanes are always the upper ones: the lowest one is found by one gate
  assign candidates = fits_next | (NUM_LANES'(1) << (NUM_LANES - 1));
  assign first_next = candidates & ~(candidates << 1);

  always_ff @(posedge fits_clk or negedge rst_n) begin
    if (!rst_n)
      first <= '0;
    else
      first <= first_next;
  end

  // stage 2: the chosen lane's number, total and threshold

  always_comb begin
    lane_next = '0;
    total_next = '0;
    threshold_next = '0;
    for (int k = 0; k < NUM_LANES; k++) begin
      lane_next = lane_next | ({5{first[k]}} & 5'(k));
      total_next = total_next | ({14{first[k]}} & totals[k*14 +: 14]);
      threshold_next = threshold_next | ({14{first[k]}} & thresholds[k*14 +: 14]);
    end
  end

  clock_gate choice_gate (
      .clk(clk),
      .enable(pick_stage),
      .test_enable(test_mode),
      .gclk(choice_clk)
  );

  always_ff @(posedge choice_clk or negedge rst_n) begin
    if (!rst_n) begin
      chosen_lane <= '0;
      chosen_total <= '0;
      chosen_threshold <= '0;
    end else begin
      chosen_lane <= lane_next;
      chosen_total <= total_next;
      chosen_threshold <= threshold_next;
    end
  end

  // stage 3: fullness, and its error against FILL_TARGET
  // the sums are used only inside the clamp limits, so they are kept modulo their own width
  assign fullness_sum = margin + {6'b0, chosen_total};
  assign error_sum = excess + {7'b0, chosen_total};
  assign underflow = underflow_possible & (chosen_total <= underflow_limit);
  assign overflow = chosen_total > overflow_limit;
  assign error_floor = -$signed({1'b0, fill_target});
  assign error_ceiling = $signed({1'b0, ~fill_target});

  always_comb begin
    if (underflow) begin
      fullness_next = '0;
      error_next = error_floor;
    end else if (overflow) begin
      fullness_next = FULLNESS_MAX;
      error_next = error_ceiling;
    end else begin
      fullness_next = fullness_sum;
      error_next = $signed(error_sum);
    end
  end

  clock_gate fullness_gate (
      .clk(clk),
      .enable(fullness_stage | apply),
      .test_enable(test_mode),
      .gclk(fullness_clk)
  );

  always_ff @(posedge fullness_clk or negedge rst_n) begin
    if (!rst_n)
      fullness <= '0;
    else if (base_stage)
      fullness <= '0;
    else
      fullness <= fullness_next;
  end

  clock_gate error_gate (
      .clk(clk),
      .enable(fullness_stage),
      .test_enable(test_mode),
      .gclk(error_clk)
  );

  always_ff @(posedge error_clk or negedge rst_n) begin
    if (!rst_n)
      error_value <= '0;
    else
      error_value <= error_next;
  end

  // stage 4: error shifted by GAIN
  // a change of the offset beyond 4,095 always ends at its clamp, so the shifted error saturates there
  assign shifted_error = error_value >>> gain;

  always_comb begin
    if (shifted_error > 21'(CORRECTION_MAX))
      correction_next = CORRECTION_MAX;
    else if (shifted_error < 21'(CORRECTION_MIN))
      correction_next = CORRECTION_MIN;
    else
      correction_next = shifted_error[12:0];
  end

  clock_gate correction_gate (
      .clk(clk),
      .enable(correction_stage),
      .test_enable(test_mode),
      .gclk(correction_clk)
  );

  always_ff @(posedge correction_clk or negedge rst_n) begin
    if (!rst_n)
      correction <= '0;
    else
      correction <= correction_next;
  end

  function automatic logic [13:0] clamp_base(logic signed [15:0] value);
    if (value < 16'sd1)
      return 14'd1;
    else if (value > 16'sd16383)
      return 14'd16383;
    else
      return value[13:0];
  endfunction

  // stage 5: offset, and the base from the chosen threshold
  // The base is summed with the unclamped offset beside the offset itself, and the offset's clamp
  // then picks one of three clamped bases. This keeps a single adder in the stage.
  assign offset_sum = 14'(offset) + 14'(correction);

  always_comb begin
    if (offset_sum > 14'(OFFSET_MAX))
      offset_next = OFFSET_MAX;
    else if (offset_sum < 14'(OFFSET_MIN))
      offset_next = OFFSET_MIN;
    else
      offset_next = offset_sum[11:0];
  end

  assign base_at_max = clamp_base($signed({2'b00, chosen_threshold}) + 16'(OFFSET_MAX));
  assign base_at_min = clamp_base($signed({2'b00, chosen_threshold}) + 16'(OFFSET_MIN));
  assign base_inside = clamp_base($signed({2'b00, chosen_threshold}) + 16'(offset) + 16'(correction));

  always_comb begin
    if (offset_sum > 14'(OFFSET_MAX))
      base_next = base_at_max;
    else if (offset_sum < 14'(OFFSET_MIN))
      base_next = base_at_min;
    else
      base_next = base_inside;
  end

  clock_gate base_gate (
      .clk(clk),
      .enable(base_stage),
      .test_enable(test_mode),
      .gclk(base_clk)
  );

  always_ff @(posedge base_clk or negedge rst_n) begin
    if (!rst_n)
      offset <= '0;
    else if (apply)
      offset <= '0;
    else
      offset <= offset_next;
  end

  always_ff @(posedge base_clk or negedge rst_n) begin
    if (!rst_n)
      base <= 14'd7168;
    else if (apply)
      base <= cfg_base_init;
    else
      base <= base_next;
  end

  // checks
  // the hull tracker sends a marker only while thresholds are valid
  always @(posedge clk) begin
    if (rst_n)
      assert (!bc_marker || thr_valid);
  end

  // the totals fall with the lane number, so exactly one lane is first
  always @(posedge clk) begin
    if (rst_n && pick_stage)
      assert ($onehot(first));
  end

  // new thresholds are valid 7 cycles after the tracker sends the marker, which the lanes register and
  // act on a cycle later
  always @(posedge clk) begin : latency_check
    logic       waiting;
    logic [3:0] waited;
    if (rst_n && waiting && waited >= 4'd7)
      assert (thr_valid);
    if (!rst_n) begin
      waiting <= 1'b0;
      waited <= '0;
    end else if (bc_marker) begin
      waiting <= 1'b1;
      waited <= 4'd1;
    end else if (thr_valid) begin
      waiting <= 1'b0;
    end else if (waited != 4'd15) begin
      waited <= waited + 4'd1;
    end
  end

endmodule
