module threshold_lane #(
    parameter int NUM_LANES = 12,
    parameter int LANE = 0
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        threshold_clk,
    input  logic        snapshot_clk,

    input  logic [13:0] base,
    input  logic [13:0] distance,

    input  logic [13:0] probe_slope,
    output logic        probe_hit,

    input  logic        point_valid,
    input  logic [13:0] point_slope,
    input  logic [12:0] point_dr,
    input  logic        marker,

    output logic [13:0] threshold,
    output logic [13:0] running_total,
    output logic [13:0] snapshot
);

  logic signed [16:0] unclamped;
  logic [13:0]        threshold_next;
  logic [13:0]        total;
  logic               point_hit;
  logic               total_enable;
  logic               total_clk;

  // threshold, loaded through the shared load gate
  if (LANE < NUM_LANES / 2) begin : below_base
    assign unclamped = $signed({3'b000, base}) - $signed({3'b000, distance});
  end else begin : above_base
    assign unclamped = $signed({3'b000, base}) + $signed({3'b000, distance});
  end

  always_comb begin
    if (unclamped < 17'sd1)
      threshold_next = 14'd1;
    else if (unclamped > 17'sd16383)
      threshold_next = 14'd16383;
    else
      threshold_next = unclamped[13:0];
  end

  always_ff @(posedge threshold_clk or negedge rst_n) begin
    if (!rst_n)
      threshold <= '0;
    else
      threshold <= threshold_next;
  end

  // compares
  assign probe_hit = threshold <= probe_slope;
  assign point_hit = point_slope >= threshold;

  // total
  assign total_enable = marker | (point_valid & point_hit);

  clock_gate total_gate (
      .clk(clk),
      .enable(total_enable),
      .test_enable(test_mode),
      .gclk(total_clk)
  );

  always_ff @(posedge total_clk or negedge rst_n) begin
    if (!rst_n)
      total <= '0;
    else if (marker)
      total <= '0;
    else
      total <= total + {1'b0, point_dr};
  end

  assign running_total = total;

  // snapshot, loaded through the shared marker gate
  always_ff @(posedge snapshot_clk or negedge rst_n) begin
    if (!rst_n)
      snapshot <= '0;
    else
      snapshot <= total;
  end

  // checks
  // every point is added in the cycle it arrives, because the broadcast has no ready
  always @(posedge clk) begin : point_check
    logic        armed;
    logic [13:0] expected;
    if (rst_n && armed)
      assert (total == expected);
    armed <= rst_n && point_valid;
    expected <= point_hit ? total + {1'b0, point_dr} : total;
  end

  // a precinct keeps at most 8,192 bytes, so the 14-bit total never wraps
  always @(posedge clk) begin
    if (rst_n && point_valid && point_hit)
      assert ({1'b0, total} + {2'b00, point_dr} <= 15'd8192);
  end

endmodule
