module slope_unit (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,

    input  logic        in_valid,
    output logic        in_ready,
    input  logic [1:0]  in_kind,
    input  logic [5:0]  in_cb,
    input  logic [4:0]  in_pi,
    input  logic [4:0]  in_zbp,
    input  logic [10:0] in_len,
    input  logic [31:0] in_dist,
    input  logic [12:0] in_written,
    input  logic [1:0]  in_pnum,
    input  logic [2:0]  in_flags,

    output logic        out_valid,
    input  logic        out_ready,
    output logic [1:0]  out_kind,
    output logic [5:0]  out_cb,
    output logic [4:0]  out_pi,
    output logic [4:0]  out_zbp,
    output logic [10:0] out_len,
    output logic [31:0] out_dist,
    output logic [12:0] out_written,
    output logic [1:0]  out_pnum,
    output logic [2:0]  out_flags,
    output logic [13:0] out_slope
);

  typedef struct packed {
    logic [1:0]  kind;
    logic [5:0]  cb;
    logic [4:0]  pi;
    logic [4:0]  zbp;
    logic [10:0] length;
    logic [31:0] distortion;
    logic [12:0] written;
    logic [1:0]  pnum;
    logic [2:0]  flags;
  } message_t;

  message_t    in_message;
  message_t    held;
  message_t    out_message;
  logic        running;
  logic        held_valid;
  logic        logs_valid;
  logic        accept;
  logic        move;
  logic        logs_load;
  logic        held_clk;
  logic        logs_clk;
  logic        out_clk;
  logic [12:0] distortion_log;
  logic [12:0] length_log;
  logic [12:0] distortion_log_held;
  logic [12:0] length_log_held;
  logic        distortion_zero;
  logic        length_zero;
  logic [13:0] slope;

  assign in_message = {in_kind, in_cb, in_pi, in_zbp, in_len, in_dist, in_written, in_pnum, in_flags};

  // handshake
  // the input side never waits on out_ready combinationally, so a full output costs one cycle of intake
  // running holds in_ready low through reset and its first cycle after
  assign move = held_valid & logs_valid & (~out_valid | out_ready);
  assign in_ready = running & (~held_valid | (logs_valid & ~out_valid));
  assign accept = in_valid & in_ready;
  assign logs_load = held_valid & ~logs_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      held_valid <= 1'b0;
      logs_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      running <= 1'b1;
      held_valid <= accept | (held_valid & ~move);
      logs_valid <= held_valid & ~move;
      out_valid <= move | (out_valid & ~out_ready);
    end
  end

  // stage 1: message
  clock_gate held_gate (
      .clk(clk),
      .enable(accept),
      .test_enable(test_mode),
      .gclk(held_clk)
  );

  always_ff @(posedge held_clk or negedge rst_n) begin
    if (!rst_n)
      held <= '0;
    else
      held <= in_message;
  end

  // stage 2: logarithms
  log_unit distortion_log_unit (
      .value(held.distortion),
      .log(distortion_log)
  );

  log_unit length_log_unit (
      .value({21'b0, held.length}),
      .log(length_log)
  );

  clock_gate logs_gate (
      .clk(clk),
      .enable(logs_load),
      .test_enable(test_mode),
      .gclk(logs_clk)
  );

  always_ff @(posedge logs_clk or negedge rst_n) begin
    if (!rst_n) begin
      distortion_log_held <= '0;
      length_log_held <= '0;
      distortion_zero <= 1'b0;
      length_zero <= 1'b0;
    end else begin
      distortion_log_held <= distortion_log;
      length_log_held <= length_log;
      distortion_zero <= held.distortion == 32'd0;
      length_zero <= held.length == 11'd0;
    end
  end

  // stage 3: slope and output
  always_comb begin
    if (distortion_zero)
      slope = 14'd0;
    else if (length_zero)
      slope = 14'd16383;
    else
      slope = {1'b0, distortion_log_held} - {1'b0, length_log_held} + 14'd4096;
  end

  clock_gate out_gate (
      .clk(clk),
      .enable(move),
      .test_enable(test_mode),
      .gclk(out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_message <= '0;
      out_slope <= '0;
    end else begin
      out_message <= held;
      out_slope <= slope;
    end
  end

  assign out_kind = out_message.kind;
  assign out_cb = out_message.cb;
  assign out_pi = out_message.pi;
  assign out_zbp = out_message.zbp;
  assign out_len = out_message.length;
  assign out_dist = out_message.distortion;
  assign out_written = out_message.written;
  assign out_pnum = out_message.pnum;
  assign out_flags = out_message.flags;

endmodule
