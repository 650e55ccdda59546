module bit_packer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,

    input  logic        enable,

    input  logic        field_valid,
    output logic        field_ready,
    input  logic        field_last,
    input  logic [23:0] prefix_bits,
    input  logic [6:0]  root_position,
    input  logic        root_one,
    input  logic [6:0]  node_position,
    input  logic        node_one,
    input  logic [6:0]  leaf_position,
    input  logic        leaf_one,
    input  logic [6:0]  tail_position,
    input  logic [30:0] tail_bits,
    input  logic [4:0]  tail_width,
    input  logic        tail_joined,

    output logic [1:0]  byte_count,
    output logic [7:0]  byte_first,
    output logic [7:0]  byte_second,
    output logic        done
);

  localparam int WIDTH = 40;

  logic             busy;
  logic             more;
  logic [WIDTH-1:0] field;
  logic [6:0]       span;
  logic [7:0]       pending;
  logic [2:0]       pending_count;
  logic             stuffed;
  logic             active;
  logic             state_clk;

  // the packer takes headers one after the other, and rests for a cycle after each
  assign active = busy && enable;

  // a step goes in as one field, or as two when it is longer than the register: its inclusion bits
  // with the three zero bit-plane ones among their zeros, then its tail
  logic             tail_next;
  logic [WIDTH-1:0] head_field;
  logic [WIDTH-1:0] next_field;
  logic [6:0]       next_width;

  always_comb begin
    head_field = {prefix_bits, (WIDTH - 24)'(0)};
    for (int i = 0; i < WIDTH; i++)
      if ((root_one && root_position == 7'(i)) || (node_one && node_position == 7'(i))
          || (leaf_one && leaf_position == 7'(i)))
        head_field[WIDTH - 1 - i] = 1'b1;
  end

  assign next_field = tail_next ? {tail_bits, (WIDTH - 31)'(0)}
                    : head_field | (tail_joined ? {tail_bits, (WIDTH - 31)'(0)} >> tail_position : '0);
  assign next_width = tail_next ? 7'(tail_width) : tail_joined ? tail_position + 7'(tail_width) : tail_position;

  // up to sixteen bits per cycle, pending bits first
  logic        fits;
  logic [4:0]  room;
  logic [4:0]  total;
  logic [15:0] window;
  logic [7:0]  first_byte;
  logic        first_full;
  logic        first_marker;
  logic [7:0]  second_raw;
  logic [7:0]  second_byte;
  logic        second_full;
  logic        second_marker;
  logic        short_pair;
  logic [7:0]  pending_next;
  logic [2:0]  pending_count_next;
  logic [6:0]  span_base;
  logic [6:0]  span_next;
  logic        load;
  logic        flush;

  // span is the remaining field bits plus the pending bits, kept as a register to shorten the field handshake
  assign fits = span <= 7'd16;
  assign room = 5'd16 - 5'(pending_count);
  assign total = fits ? span[4:0] : 5'd16;
  assign window = {pending, 8'd0} | (field[WIDTH-1 -: 16] >> pending_count);

  // a byte after 0xff carries seven bits below a zero
  assign first_byte = stuffed ? {1'b0, window[15:9]} : window[15:8];
  assign first_full = stuffed ? total >= 5'd7 : total >= 5'd8;
  assign first_marker = !stuffed && first_full && window[15:8] == 8'hff;
  assign second_raw = stuffed ? window[8:1] : window[7:0];
  assign second_byte = first_marker ? {1'b0, second_raw[7:1]} : second_raw;
  assign short_pair = stuffed || first_marker;
  assign second_full = short_pair ? total >= 5'd15 : total == 5'd16;
  assign second_marker = second_full && second_byte == 8'hff;

  // the bits left over after the bytes taken, selected rather than shifted
  always_comb begin
    if (second_full) begin
      pending_next = short_pair ? {window[0], 7'd0} : 8'd0;
      pending_count_next = short_pair ? 3'(total - 5'd15) : 3'd0;
    end else if (first_full) begin
      pending_next = stuffed ? window[8:1] : window[7:0];
      pending_count_next = stuffed ? 3'(total - 5'd7) : 3'(total - 5'd8);
    end else begin
      pending_next = window[15:8];
      pending_count_next = 3'(total);
    end
  end

  assign span_base = span + (load ? next_width : 7'd0);

  always_comb begin
    if (second_full)
      span_next = short_pair ? span_base - 7'd15 : span_base - 7'd16;
    else if (first_full)
      span_next = stuffed ? span_base - 7'd7 : span_base - 7'd8;
    else
      span_next = span_base;
  end

  assign load = active && more && fits && field_valid;
  assign field_ready = load && (tail_next || tail_joined || tail_width == 5'd0);
  assign flush = active && !more && span == 7'(pending_count);

  // a waiting packer with no bits left holds every register, since the bits past a field's width and
  // past the pending count are zero; the output bytes clear once after each header
  logic waiting;

  assign waiting = more && !field_valid && span == 7'd0 && byte_first == 8'd0 && byte_second == 8'd0;

  clock_gate state_gate (
      .clk(clk),
      .enable(!busy || active && !waiting),
      .test_enable(test_mode),
      .gclk(state_clk)
  );

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      more <= 1'b0;
      tail_next <= 1'b0;
      field <= '0;
      span <= '0;
      pending <= '0;
      pending_count <= '0;
      stuffed <= 1'b0;
    end else if (!busy) begin
      busy <= 1'b1;
      more <= 1'b1;
    end else if (flush) begin
      busy <= 1'b0;
      field <= '0;
      span <= '0;
      pending <= '0;
      pending_count <= '0;
      stuffed <= 1'b0;
    end else begin
      if (fits)
        field <= load ? next_field : '0;
      else
        field <= field << room;
      span <= span_next;
      if (field_ready && field_last)
        more <= 1'b0;
      if (load)
        tail_next <= !tail_next && !tail_joined && tail_width != 5'd0;
      pending <= pending_next;
      pending_count <= pending_count_next;
      if (second_full)
        stuffed <= second_marker;
      else if (first_full)
        stuffed <= first_marker;
    end
  end

  // header ends on a byte boundary and never on 0xff
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_count <= '0;
      done <= 1'b0;
    end else begin
      done <= flush;
      if (flush)
        byte_count <= {1'b0, pending_count != 3'd0 || stuffed};
      else if (active)
        byte_count <= {second_full, first_full && !second_full};
      else
        byte_count <= '0;
    end
  end

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_first <= '0;
      byte_second <= '0;
    end else if (flush) begin
      byte_first <= stuffed ? {1'b0, pending[7:1]} : pending;
    end else if (active) begin
      byte_first <= first_byte;
      byte_second <= second_byte;
    end
  end

  // a field never reaches past the register
  assert property (@(posedge clk) disable iff (!rst_n) !load || next_width <= 7'(WIDTH))
    else $error("header step wider than the packer field");

endmodule
