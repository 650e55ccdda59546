module threshold_lanes #(
    parameter int NUM_LANES = 12,
    parameter int MULTIPLES = (NUM_LANES / 2 + 1) / 2
) (
    input  logic                      clk,
    input  logic                      rst_n,
    input  logic                      test_mode,

    input  logic                      thr_load,
    input  logic [13:0]               base,
    input  logic [MULTIPLES*14-1:0]   step_multiples,

    input  logic [13:0]               probe_slope,
    output logic [4:0]                probe_level,

    input  logic                      bc_valid,
    input  logic [13:0]               bc_slope,
    input  logic [12:0]               bc_dr,
    input  logic                      bc_marker,

    output logic                      marker_copy,
    output logic [NUM_LANES*14-1:0]   running_totals,
    output logic [NUM_LANES*14-1:0]   totals,
    output logic [NUM_LANES*14-1:0]   thresholds
);

  logic                 point_valid;
  logic [13:0]          point_slope;
  logic [12:0]          point_dr;
  logic                 marker;
  logic                 threshold_clk;
  logic                 snapshot_clk;
  logic [NUM_LANES-1:0] probe_hits;
  logic [NUM_LANES:1]   probe_edges;

  function automatic int trailing_zeros(int value);
    int count;
    count = 0;
    while (value != 0 && value % 2 == 0) begin
      value = value / 2;
      count++;
    end
    return count;
  endfunction

  // broadcast register
  // The broadcast crosses the die from the hull tracker, so it is registered here and only the local
  // copy reaches the clock-gate enables. These flops are not gated, because a gate enable would again
  // cross the die.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      point_valid <= 1'b0;
      point_slope <= '0;
      point_dr <= '0;
      marker <= 1'b0;
    end else begin
      point_valid <= bc_valid;
      point_slope <= bc_slope;
      point_dr <= bc_dr;
      marker <= bc_marker;
    end
  end

  // shared gates
  clock_gate threshold_gate (
      .clk(clk),
      .enable(thr_load),
      .test_enable(test_mode),
      .gclk(threshold_clk)
  );

  clock_gate snapshot_gate (
      .clk(clk),
      .enable(marker),
      .test_enable(test_mode),
      .gclk(snapshot_clk)
  );

  // lanes
  // lane k sits (k - NUM_LANES / 2) steps from the base, an odd multiple of STEP shifted left
  for (genvar k = 0; k < NUM_LANES; k++) begin : lanes
    localparam int STEPS = k < NUM_LANES / 2 ? NUM_LANES / 2 - k : k - NUM_LANES / 2;
    localparam int SHIFT = trailing_zeros(STEPS);
    localparam int INDEX = (STEPS >> SHIFT) / 2;

    logic [13:0] distance;

    if (STEPS == 0) begin : at_base
      assign distance = '0;
    end else begin : off_base
      assign distance = step_multiples[INDEX*14 +: 14] << SHIFT;
    end

    threshold_lane #(
        .NUM_LANES(NUM_LANES),
        .LANE(k)
    ) lane (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .threshold_clk(threshold_clk),
        .snapshot_clk(snapshot_clk),
        .base(base),
        .distance(distance),
        .probe_slope(probe_slope),
        .probe_hit(probe_hits[k]),
        .point_valid(point_valid),
        .point_slope(point_slope),
        .point_dr(point_dr),
        .marker(marker),
        .threshold(thresholds[k*14 +: 14]),
        .running_total(running_totals[k*14 +: 14]),
        .snapshot(totals[k*14 +: 14])
    );
  end

  // probe level
  // thresholds never decrease with the lane index, so the hits form a thermometer code and the
  // level is the index of its top edge
  for (genvar k = 0; k < NUM_LANES; k++) begin : edges
    if (k == NUM_LANES - 1) begin : top
      assign probe_edges[k+1] = probe_hits[k];
    end else begin : inner
      assign probe_edges[k+1] = probe_hits[k] & ~probe_hits[k+1];
    end
  end

  always_comb begin
    probe_level = '0;
    for (int level = 1; level <= NUM_LANES; level++)
      probe_level = probe_level | ({5{probe_edges[level]}} & 5'(level));
  end

  // the controller picks its lane from the running totals in the cycle of the snapshot
  assign marker_copy = marker;

  // checks
  always @(posedge clk) begin
    if (rst_n)
      assert (!(bc_valid && bc_marker));
  end

  // a point is compared a cycle after it was sent, so a threshold load in between would change its lanes
  always @(posedge clk) begin
    if (rst_n)
      assert (!(thr_load && bc_valid));
  end

  always @(posedge clk) begin
    for (int k = 1; k < NUM_LANES; k++)
      if (rst_n)
        assert (!probe_hits[k] || probe_hits[k-1]);
  end

endmodule
