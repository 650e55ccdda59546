module packet_builder (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,

    input  logic         pk_valid,
    output logic         pk_ready,
    input  logic [1:0]   pk_pnum,
    input  logic [2:0]   pk_flags,
    input  logic [4:0]   pk_lane,
    input  logic [149:0] pk_nodes,
    input  logic         pk_any_included,
    input  logic [5:0]   pk_count,
    input  logic [13:0]  pk_kept,
    input  logic [13:0]  pk_written,

    input  logic         tt_wr_valid,
    output logic         tt_wr_ready,
    input  logic [7:0]   tt_wr_addr,
    input  logic [31:0]  tt_wr_data,
    output logic [7:0]   tt_free,

    output logic         rd_valid,
    input  logic         rd_ready,
    output logic [10:0]  rd_addr,
    input  logic         rsp_valid,
    input  logic [63:0]  rsp_data,
    output logic [14:0]  rb_free_ptr,

    output logic         of_wr_valid,
    output logic [15:0]  of_wr_data,
    input  logic         of_almost_full
);

  // the header unit codes one precinct while the frame unit sends the one before
  typedef enum logic [2:0] {
    HEADER_IDLE,
    HEADER_PASS,
    HEADER_READY,
    HEADER_REPLAY,
    HEADER_SECOND
  } header_state_t;

  typedef enum logic [2:0] {
    FRAME_IDLE,
    FRAME_F0,
    FRAME_F1,
    FRAME_HEADER,
    FRAME_BODY,
    FRAME_FINISH
  } frame_phase_t;

  localparam int BUFFER_WORDS = 8;
  // four header reads in flight cover the four cycles from a grant to the return of its credit
  localparam int HEADER_READS = 4;
  // a header that fits leaves room for the word in flight and a half word, so a full buffer always drains
  localparam logic [9:0] BUFFER_BYTES = 10'(2 * BUFFER_WORDS - 3);

  header_state_t header_state;
  frame_phase_t  phase;
  frame_phase_t  phase_next;

  logic accept;
  logic pass_start;
  logic replay;
  logic transfer;
  logic packer_done;
  logic body_done;
  logic frame_done;
  logic frame_valid;
  logic body_taken;

  // precinct in the header unit
  logic        capture_clk;
  logic [1:0]  header_pnum;
  logic [2:0]  header_flags;
  logic [4:0]  header_lane;
  logic        any_included;
  logic [14:0] inclusion_nodes;
  logic [74:0] zero_nodes;
  logic [5:0]  header_count;
  logic [13:0] header_kept;
  logic [13:0] header_written;
  logic [6:0]  header_base;
  logic [6:0]  accepted_pairs;

  assign accept = pk_valid && pk_ready;

  clock_gate capture_gate (
      .clk(clk),
      .enable(accept),
      .test_enable(test_mode),
      .gclk(capture_clk)
  );

  // node field f = subband * 10 + tree * 5 + node, five bits each, node 4 the root
  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      header_pnum <= '0;
      header_flags <= '0;
      header_lane <= '0;
      any_included <= 1'b0;
      inclusion_nodes <= '0;
      zero_nodes <= '0;
      header_count <= '0;
      header_kept <= '0;
      header_written <= '0;
      header_base <= '0;
      accepted_pairs <= '0;
    end else begin
      header_pnum <= pk_pnum;
      header_flags <= pk_flags;
      header_lane <= pk_lane;
      any_included <= pk_any_included;
      for (int s = 0; s < 3; s++) begin
        for (int n = 0; n < 5; n++) begin
          inclusion_nodes[s * 5 + n] <= pk_nodes[(s * 10 + n) * 5];
          zero_nodes[(s * 5 + n) * 5 +: 5] <= pk_nodes[(s * 10 + 5 + n) * 5 +: 5];
        end
      end
      header_count <= pk_count;
      header_kept <= pk_kept;
      header_written <= pk_written;
      header_base <= accepted_pairs;
      accepted_pairs <= accepted_pairs + 7'(pk_count);
    end
  end

  // tag-tree memory, shared in turn by the scan's writes, header words and body words
  logic        write_request;
  logic        header_request;
  logic        body_request;
  logic        write_grant;
  logic        header_grant;
  logic        body_grant;
  logic [1:0]  turn;
  logic [6:0]  header_pair;
  logic [5:0]  header_left;
  logic [2:0]  header_credit;
  logic [6:0]  body_pair;
  logic [5:0]  body_left;
  logic [2:0]  body_credit;
  logic        mem_en;
  logic        mem_we;
  logic        mem_re;
  logic        mem_header;
  logic [7:0]  mem_addr;
  logic [31:0] mem_wdata;
  logic [31:0] mem_rdata;
  logic        mem_wdata_clk;
  logic        header_return;
  logic        body_return;
  logic        header_pop;
  logic        body_pop;
  logic        body_start;
  logic [5:0]  body_start_count;

  assign write_request = tt_wr_valid;
  assign header_request = header_left != 6'd0 && header_credit != 3'(HEADER_READS);
  assign body_request = body_left != 6'd0 && body_credit != 3'd2;

  // the last one served goes to the back
  always_comb begin
    write_grant = 1'b0;
    header_grant = 1'b0;
    body_grant = 1'b0;
    case (turn)
      2'd0: begin
        write_grant = write_request;
        header_grant = !write_request && header_request;
        body_grant = !write_request && !header_request && body_request;
      end
      2'd1: begin
        header_grant = header_request;
        body_grant = !header_request && body_request;
        write_grant = !header_request && !body_request && write_request;
      end
      default: begin
        body_grant = body_request;
        write_grant = !body_request && write_request;
        header_grant = !body_request && !write_request && header_request;
      end
    endcase
  end

  assign tt_wr_ready = write_grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn <= '0;
      header_credit <= '0;
      body_credit <= '0;
      mem_en <= 1'b0;
      mem_we <= 1'b0;
      mem_re <= 1'b0;
      mem_header <= 1'b0;
      header_return <= 1'b0;
      body_return <= 1'b0;
    end else begin
      if (write_grant)
        turn <= 2'd1;
      else if (header_grant)
        turn <= 2'd2;
      else if (body_grant)
        turn <= 2'd0;
      header_credit <= header_credit + 3'(header_grant) - 3'(header_pop);
      body_credit <= body_credit + 3'(body_grant) - 3'(body_pop);
      mem_en <= write_grant || header_grant || body_grant;
      mem_we <= write_grant;
      mem_re <= header_grant || body_grant;
      mem_header <= header_grant;
      header_return <= mem_re && mem_header;
      body_return <= mem_re && !mem_header;
    end
  end

  logic header_read_clk;

  clock_gate header_read_gate (
      .clk(clk),
      .enable(accept || replay || header_grant),
      .test_enable(test_mode),
      .gclk(header_read_clk)
  );

  always_ff @(posedge header_read_clk or negedge rst_n) begin
    if (!rst_n) begin
      header_pair <= '0;
      header_left <= '0;
    end else if (accept) begin
      header_pair <= accepted_pairs;
      header_left <= pk_count;
    end else if (replay) begin
      header_pair <= header_base;
      header_left <= header_count;
    end else begin
      header_pair <= header_pair + 7'd1;
      header_left <= header_left - 6'd1;
    end
  end

  logic body_read_clk;

  clock_gate body_read_gate (
      .clk(clk),
      .enable(body_start || body_grant),
      .test_enable(test_mode),
      .gclk(body_read_clk)
  );

  always_ff @(posedge body_read_clk or negedge rst_n) begin
    if (!rst_n) begin
      body_pair <= '0;
      body_left <= '0;
    end else begin
      if (body_start)
        body_left <= body_start_count;
      else
        body_left <= body_left - 6'd1;
      if (body_grant)
        body_pair <= body_pair + 7'd1;
    end
  end

  logic address_clk;

  clock_gate address_gate (
      .clk(clk),
      .enable(write_grant || header_grant || body_grant),
      .test_enable(test_mode),
      .gclk(address_clk)
  );

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n)
      mem_addr <= '0;
    else if (write_grant)
      mem_addr <= tt_wr_addr;
    else if (header_grant)
      mem_addr <= {header_pair, 1'b0};
    else
      mem_addr <= {body_pair, 1'b1};
  end

  clock_gate mem_wdata_gate (
      .clk(clk),
      .enable(write_grant),
      .test_enable(test_mode),
      .gclk(mem_wdata_clk)
  );

  always_ff @(posedge mem_wdata_clk or negedge rst_n) begin
    if (!rst_n)
      mem_wdata <= '0;
    else
      mem_wdata <= tt_wr_data;
  end

  sram_1p_256x32 tag_memory (
      .clk(clk),
      .en(mem_en),
      .we(mem_we),
      .re(mem_re),
      .addr(mem_addr),
      .wdata(mem_wdata),
      .wmask(32'hffff_ffff),
      .rdata(mem_rdata)
  );

  // word queues, loaded straight from the memory output
  logic [28:0] header_head;
  logic        header_valid;
  logic [26:0] body_head;
  logic        body_valid;

  word_queue #(
      .WIDTH(29),
      .DEPTH(HEADER_READS)
  ) header_queue (
      .clk(clk),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .push(header_return),
      .push_data(mem_rdata[28:0]),
      .pop(header_pop),
      .head_valid(header_valid),
      .head_data(header_head)
  );

  word_queue #(
      .WIDTH(27),
      .DEPTH(2)
  ) body_queue (
      .clk(clk),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .push(body_return),
      .push_data(mem_rdata[26:0]),
      .pop(body_pop),
      .head_valid(body_valid),
      .head_data(body_head)
  );

  // header coding
  logic        field_valid;
  logic        field_ready;
  logic        field_last;
  logic [23:0] prefix_bits;
  logic [6:0]  root_position;
  logic        root_one;
  logic [6:0]  node_position;
  logic        node_one;
  logic [6:0]  leaf_position;
  logic        leaf_one;
  logic [6:0]  tail_position;
  logic [30:0] tail_bits;
  logic [4:0]  tail_width;
  logic        tail_joined;
  logic [1:0]  header_bytes;
  logic [7:0]  header_first;
  logic [7:0]  header_second;
  logic        packer_enable;
  logic        generating;

  tag_tree_coder coder (
      .clk(clk),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .start(pass_start),
      .generating(generating),
      .any_included(any_included),
      .leaf_count(header_count),
      .inclusion_nodes(inclusion_nodes),
      .zero_nodes(zero_nodes),
      .leaf_valid(header_valid),
      .leaf_ready(header_pop),
      .leaf_code_block(header_head[28:23]),
      .leaf_passes(header_head[22:18]),
      .leaf_zero_planes(header_head[17:13]),
      .leaf_kept(header_head[12:0]),
      .field_valid(field_valid),
      .field_ready(field_ready),
      .field_last(field_last),
      .prefix_bits(prefix_bits),
      .root_position(root_position),
      .root_one(root_one),
      .node_position(node_position),
      .node_one(node_one),
      .leaf_position(leaf_position),
      .leaf_one(leaf_one),
      .tail_position(tail_position),
      .tail_bits(tail_bits),
      .tail_width(tail_width),
      .tail_joined(tail_joined)
  );

  bit_packer packer (
      .clk(clk),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .enable(packer_enable),
      .field_valid(field_valid),
      .field_ready(field_ready),
      .field_last(field_last),
      .prefix_bits(prefix_bits),
      .root_position(root_position),
      .root_one(root_one),
      .node_position(node_position),
      .node_one(node_one),
      .leaf_position(leaf_position),
      .leaf_one(leaf_one),
      .tail_position(tail_position),
      .tail_bits(tail_bits),
      .tail_width(tail_width),
      .tail_joined(tail_joined),
      .byte_count(header_bytes),
      .byte_first(header_first),
      .byte_second(header_second),
      .done(packer_done)
  );

  // header buffer
  // a header that fits is kept here, so its frame needs no second pass; a longer one is only
  // counted, and its second pass streams through the buffer once its frame has sent F1
  logic [16:0] buffer_entry [BUFFER_WORDS];
  logic [3:0]  buffer_write;
  logic [3:0]  buffer_read;
  logic [3:0]  buffer_start;
  logic [3:0]  buffer_used;
  logic        buffer_push;
  logic [16:0] buffer_push_data;
  logic        buffer_pop;
  logic [16:0] buffer_head;
  logic        second_pass;
  logic        overflow;
  logic        keep;
  logic        spill;
  logic        pair_valid;
  logic [7:0]  pair_byte;
  logic        half_pending;
  logic [1:0]  pair_total;
  logic [9:0]  counted_bytes;
  logic [9:0]  counted_next;

  // headers leave the packer one after the other, each ending with packer_done
  assign buffer_used = buffer_write - buffer_read;
  assign pair_total = 2'(pair_valid) + header_bytes;
  assign counted_next = counted_bytes + 10'(header_bytes);
  assign keep = second_pass || !overflow;
  assign spill = !second_pass && !overflow && counted_next > BUFFER_BYTES;

  // the packer's enable is a register, set from the buffer's fill in the next cycle, because the
  // packer's take runs on through the coder's pipeline to the header queue
  logic [3:0]  buffer_used_next;
  logic        overflow_next;
  logic        second_pass_next;

  assign buffer_used_next = (spill ? buffer_start : buffer_write + 4'(buffer_push)) - buffer_read - 4'(buffer_pop);
  assign overflow_next = !packer_done && (overflow || spill);
  assign second_pass_next = replay || (second_pass && !packer_done);

  // bytes pair into words, and the odd last byte of a header goes in as a half word a cycle later
  always_comb begin
    buffer_push = 1'b0;
    buffer_push_data = {1'b0, pair_valid ? pair_byte : header_first, pair_valid ? header_first : header_second};
    if (half_pending) begin
      buffer_push = 1'b1;
      buffer_push_data = {1'b1, pair_byte, 8'h00};
    end else if (keep && !spill && pair_total[1]) begin
      buffer_push = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow <= 1'b0;
      pair_valid <= 1'b0;
      half_pending <= 1'b0;
      buffer_write <= '0;
      buffer_start <= '0;
      packer_enable <= 1'b1;
    end else begin
      half_pending <= packer_done && keep && !spill && pair_total[0];
      if (packer_done)
        overflow <= 1'b0;
      else if (spill)
        overflow <= 1'b1;
      if (spill || half_pending)
        pair_valid <= 1'b0;
      else if (keep && pair_total != 2'd0)
        pair_valid <= pair_total[0];
      if (spill)
        buffer_write <= buffer_start;
      else if (buffer_push)
        buffer_write <= buffer_write + 4'd1;
      packer_enable <= overflow_next && !second_pass_next || buffer_used_next <= 4'(BUFFER_WORDS - 2);
      // the next header starts behind the half word, which the packer's rest cycle leaves room for
      if (half_pending)
        buffer_start <= buffer_write + 4'd1;
      else if (packer_done && !(keep && !spill && pair_total[0]))
        buffer_start <= buffer_write + 4'(buffer_push);
    end
  end

  // the count and the waiting byte hold while the packer sends no bytes
  logic pair_clk;

  clock_gate pair_gate (
      .clk(clk),
      .enable(packer_done || header_bytes != 2'd0),
      .test_enable(test_mode),
      .gclk(pair_clk)
  );

  always_ff @(posedge pair_clk or negedge rst_n) begin
    if (!rst_n) begin
      counted_bytes <= '0;
      pair_byte <= '0;
    end else begin
      counted_bytes <= packer_done ? 10'd0 : counted_next;
      if (!spill && !half_pending && keep && pair_total != 2'd0 && (pair_total != 2'd1 || !pair_valid))
        pair_byte <= header_bytes == 2'd2 ? header_second : header_first;
    end
  end

  for (genvar i = 0; i < BUFFER_WORDS; i++) begin : buffer
    logic entry_clk;

    clock_gate entry_gate (
        .clk(clk),
        .enable(buffer_push && buffer_write[2:0] == 3'(i)),
        .test_enable(test_mode),
        .gclk(entry_clk)
    );

    logic [16:0] word;

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n)
        word <= '0;
      else
        word <= buffer_push_data;
    end

    assign buffer_entry[i] = word;
  end

  assign buffer_head = buffer_entry[buffer_read[2:0]];

  // header unit
  // a precinct with at most one included code-block has a header that always fits the buffer, so it
  // goes to the frame unit as soon as its steps are out, and the next precinct's pass follows it
  header_state_t header_next;
  logic [9:0]    header_length;
  logic          header_overflow;
  logic          early;
  logic          early_pending;
  logic          header_done;

  assign early = header_state == HEADER_PASS && !pass_start && !generating && header_count <= 6'd1
      && !frame_valid && !early_pending && !packer_done && body_taken;
  assign header_done = packer_done && !early_pending;

  always_comb begin
    header_next = header_state;
    case (header_state)
      HEADER_IDLE:
        if (accept)
          header_next = HEADER_PASS;
      HEADER_PASS:
        if (early)
          header_next = HEADER_IDLE;
        else if (header_done)
          header_next = HEADER_READY;
      HEADER_READY:
        if (transfer && header_overflow)
          header_next = HEADER_REPLAY;
        else if (transfer)
          header_next = HEADER_IDLE;
      HEADER_REPLAY:
        if (replay)
          header_next = HEADER_SECOND;
      default:
        if (header_done)
          header_next = HEADER_IDLE;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_state <= HEADER_IDLE;
      pk_ready <= 1'b0;
      pass_start <= 1'b0;
      second_pass <= 1'b0;
      early_pending <= 1'b0;
    end else begin
      header_state <= header_next;
      pk_ready <= header_next == HEADER_IDLE;
      pass_start <= accept || replay;
      if (replay)
        second_pass <= 1'b1;
      else if (packer_done)
        second_pass <= 1'b0;
      if (early)
        early_pending <= 1'b1;
      else if (packer_done)
        early_pending <= 1'b0;
    end
  end

  logic length_clk;

  clock_gate length_gate (
      .clk(clk),
      .enable(header_state == HEADER_PASS && header_done),
      .test_enable(test_mode),
      .gclk(length_clk)
  );

  always_ff @(posedge length_clk or negedge rst_n) begin
    if (!rst_n) begin
      header_length <= '0;
      header_overflow <= 1'b0;
    end else begin
      header_length <= counted_next;
      header_overflow <= overflow || spill;
    end
  end

  // precinct in the frame unit
  logic [1:0]  frame_pnum;
  logic [2:0]  frame_flags;
  logic [4:0]  frame_lane;
  logic [5:0]  frame_count;
  logic [9:0]  frame_header;
  logic [13:0] frame_kept;
  logic        frame_stored;
  logic        frame_counted;
  logic        frame_clk;
  logic [9:0]  header_remaining;

  assign transfer = (header_state == HEADER_READY && !frame_valid && body_taken) || early;

  clock_gate frame_gate (
      .clk(clk),
      .enable(transfer),
      .test_enable(test_mode),
      .gclk(frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_pnum <= '0;
      frame_flags <= '0;
      frame_lane <= '0;
      frame_count <= '0;
      frame_kept <= '0;
      frame_stored <= 1'b0;
    end else begin
      frame_pnum <= header_pnum;
      frame_flags <= header_flags;
      frame_lane <= header_lane;
      frame_count <= header_count;
      frame_kept <= header_kept;
      frame_stored <= early || !header_overflow;
    end
  end

  logic frame_header_clk;

  clock_gate frame_header_gate (
      .clk(clk),
      .enable(transfer || early_pending && packer_done),
      .test_enable(test_mode),
      .gclk(frame_header_clk)
  );

  always_ff @(posedge frame_header_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_header <= '0;
      frame_counted <= 1'b0;
    end else if (transfer) begin
      frame_header <= header_length;
      frame_counted <= !early;
    end else begin
      frame_header <= counted_next;
      frame_counted <= 1'b1;
    end
  end

  // body reader, started on each precinct as soon as it is free; a precinct goes to the frame unit only
  // once the body reader has it
  logic        issue_idle;
  logic        body_started;
  logic [1:0]  body_bytes;
  logic [7:0]  body_first;
  logic [7:0]  body_second;

  assign body_start = issue_idle && (header_state == HEADER_PASS || header_state == HEADER_READY) && !body_started;
  assign body_start_count = header_count;
  assign body_taken = body_started || body_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      body_started <= 1'b0;
    else if (transfer)
      body_started <= 1'b0;
    else if (body_start)
      body_started <= 1'b1;
  end

  body_reader reader (
      .clk(clk),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .start(body_start),
      .start_count(body_start_count),
      .start_written(header_written),
      .issue_idle(issue_idle),
      .summary_valid(body_valid),
      .summary_ready(body_pop),
      .summary_offset(body_head[26:13]),
      .summary_bytes(body_head[12:0]),
      .rd_valid(rd_valid),
      .rd_ready(rd_ready),
      .rd_addr(rd_addr),
      .rsp_valid(rsp_valid),
      .rsp_data(rsp_data),
      .rb_free_ptr(rb_free_ptr),
      .body_phase(phase == FRAME_BODY),
      .enable(phase == FRAME_BODY && !of_almost_full),
      .byte_count(body_bytes),
      .byte_first(body_first),
      .byte_second(body_second),
      .done(body_done)
  );

  // frame words and byte pairing
  logic        send_f0;
  logic        send_f1;
  logic        send_pad;
  logic [1:0]  in_count;
  logic [7:0]  in_first;
  logic [7:0]  in_second;
  logic        held_valid;
  logic [7:0]  held_byte;
  logic        word_valid;
  logic [15:0] word;

  assign send_f0 = phase == FRAME_F0 && !of_almost_full;
  assign send_f1 = phase == FRAME_F1 && !of_almost_full && frame_counted;
  assign send_pad = phase == FRAME_FINISH && !of_almost_full && held_valid;
  assign buffer_pop = phase == FRAME_HEADER && !of_almost_full && buffer_used != 4'd0;
  assign replay = send_f1 && !frame_stored;
  assign frame_done = phase == FRAME_FINISH && !of_almost_full;

  always_comb begin
    in_count = '0;
    in_first = buffer_head[15:8];
    in_second = buffer_head[7:0];
    if (buffer_pop) begin
      in_count = buffer_head[16] ? 2'd1 : 2'd2;
    end else if (phase == FRAME_BODY) begin
      in_count = body_bytes;
      in_first = body_first;
      in_second = body_second;
    end
  end

  always_comb begin
    word_valid = 1'b0;
    word = {held_byte, in_first};
    if (send_f0) begin
      word_valid = 1'b1;
      word = {frame_pnum, frame_flags[0], frame_flags[1], frame_flags[2], frame_lane, 6'd0};
    end else if (send_f1) begin
      word_valid = 1'b1;
      word = 16'(frame_header) + 16'(frame_kept);
    end else if (send_pad) begin
      word_valid = 1'b1;
      word = {held_byte, 8'h00};
    end else if (in_count == 2'd2) begin
      word_valid = 1'b1;
      word = held_valid ? {held_byte, in_first} : {in_first, in_second};
    end else if (in_count == 2'd1) begin
      word_valid = held_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      of_wr_valid <= 1'b0;
    end else begin
      if (send_pad)
        held_valid <= 1'b0;
      else if (in_count == 2'd1)
        held_valid <= !held_valid;
      of_wr_valid <= word_valid;
    end
  end

  logic held_clk;

  clock_gate held_gate (
      .clk(clk),
      .enable(in_count == 2'd1 || in_count == 2'd2 && held_valid),
      .test_enable(test_mode),
      .gclk(held_clk)
  );

  always_ff @(posedge held_clk or negedge rst_n) begin
    if (!rst_n)
      held_byte <= '0;
    else if (in_count == 2'd2)
      held_byte <= in_second;
    else
      held_byte <= in_first;
  end

  logic output_clk;

  clock_gate output_gate (
      .clk(clk),
      .enable(word_valid),
      .test_enable(test_mode),
      .gclk(output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n)
      of_wr_data <= '0;
    else
      of_wr_data <= word;
  end

  logic remaining_clk;

  clock_gate remaining_gate (
      .clk(clk),
      .enable(send_f1 || buffer_pop),
      .test_enable(test_mode),
      .gclk(remaining_clk)
  );

  always_ff @(posedge remaining_clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_read <= '0;
      header_remaining <= '0;
    end else if (send_f1) begin
      header_remaining <= frame_header;
    end else begin
      buffer_read <= buffer_read + 4'd1;
      header_remaining <= header_remaining - 10'(in_count);
    end
  end

  // frame phases
  always_comb begin
    phase_next = phase;
    case (phase)
      FRAME_IDLE:
        if (transfer)
          phase_next = FRAME_F0;
      FRAME_F0:
        if (send_f0)
          phase_next = FRAME_F1;
      FRAME_F1:
        if (send_f1)
          phase_next = FRAME_HEADER;
      FRAME_HEADER:
        if (buffer_pop && header_remaining == 10'(in_count))
          phase_next = FRAME_BODY;
      FRAME_BODY:
        if (body_done)
          phase_next = FRAME_FINISH;
      default:
        if (frame_done)
          phase_next = FRAME_IDLE;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= FRAME_IDLE;
      frame_valid <= 1'b0;
    end else begin
      phase <= phase_next;
      if (transfer)
        frame_valid <= 1'b1;
      else if (frame_done)
        frame_valid <= 1'b0;
    end
  end

  logic free_clk;

  clock_gate free_gate (
      .clk(clk),
      .enable(frame_done),
      .test_enable(test_mode),
      .gclk(free_clk)
  );

  always_ff @(posedge free_clk or negedge rst_n) begin
    if (!rst_n)
      tt_free <= '0;
    else
      tt_free <= tt_free + 8'(frame_count);
  end

  // checks
  assert property (@(posedge clk) disable iff (!rst_n) !(phase == FRAME_BODY && body_bytes == 2'd2) || word_valid)
    else $error("body bytes without an output word");

  assert property (@(posedge clk) disable iff (!rst_n) !buffer_push || buffer_used != 4'(BUFFER_WORDS))
    else $error("header buffer overflow");

  assert property (@(posedge clk) disable iff (!rst_n) !header_return || !body_return)
    else $error("two memory returns in one cycle");

  assert property (@(posedge clk) disable iff (!rst_n) !(second_pass && spill))
    else $error("second pass spilled");

  assert property (@(posedge clk) disable iff (!rst_n) !(early_pending && spill))
    else $error("header of a precinct handed over early did not fit");

endmodule
