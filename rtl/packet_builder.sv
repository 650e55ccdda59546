module packet_builder (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,

    input  logic         pk_valid,
    output logic         pk_ready,
    input  logic         pk_slot,
    input  logic [1:0]   pk_pnum,
    input  logic [2:0]   pk_flags,
    input  logic [4:0]   pk_lane,
    input  logic [149:0] pk_nodes,
    input  logic         pk_any_included,

    input  logic         tt_wr_valid,
    output logic         tt_wr_ready,
    input  logic [7:0]   tt_wr_addr,
    input  logic [31:0]  tt_wr_data,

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

  typedef enum logic [2:0] {
    IDLE,
    COUNT,
    LENGTH,
    EMIT,
    BODY,
    FINISH
  } phase_t;

  phase_t phase;
  phase_t phase_next;

  logic accept;
  logic pass_start;
  logic body_start;
  logic packer_done;
  logic body_done;

  // precinct held for the whole packet
  logic        capture_clk;
  logic        slot;
  logic [1:0]  pnum;
  logic [2:0]  flags;
  logic [4:0]  lane;
  logic        any_included;
  logic [14:0] inclusion_nodes;
  logic [74:0] zero_nodes;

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
      slot <= 1'b0;
      pnum <= '0;
      flags <= '0;
      lane <= '0;
      any_included <= 1'b0;
      inclusion_nodes <= '0;
      zero_nodes <= '0;
    end else begin
      slot <= pk_slot;
      pnum <= pk_pnum;
      flags <= pk_flags;
      lane <= pk_lane;
      any_included <= pk_any_included;
      for (int s = 0; s < 3; s++) begin
        for (int n = 0; n < 5; n++) begin
          inclusion_nodes[s * 5 + n] <= pk_nodes[(s * 10 + n) * 5];
          zero_nodes[(s * 5 + n) * 5 +: 5] <= pk_nodes[(s * 10 + 5 + n) * 5 +: 5];
        end
      end
    end
  end

  // tag-tree memory, scan writes win over reads
  logic        write;
  logic        read_request;
  logic        read_grant;
  logic        reading;
  logic        body_mode;
  logic [6:0]  read_index;
  logic [2:0]  credit;
  logic        mem_en;
  logic        mem_we;
  logic        mem_re;
  logic [7:0]  mem_addr;
  logic [31:0] mem_wdata;
  logic [31:0] mem_rdata;
  logic        mem_wdata_clk;
  logic        returning;
  logic        summary_pop;
  logic        popped;

  assign write = tt_wr_valid && tt_wr_ready;
  assign reading = read_index != 7'd96;
  assign read_request = reading && credit != 3'd4;
  assign read_grant = read_request && !write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tt_wr_ready <= 1'b0;
      read_index <= 7'd96;
      body_mode <= 1'b0;
      credit <= '0;
      mem_en <= 1'b0;
      mem_we <= 1'b0;
      mem_re <= 1'b0;
      mem_addr <= '0;
      returning <= 1'b0;
      popped <= 1'b0;
    end else begin
      tt_wr_ready <= 1'b1;
      if (pass_start) begin
        read_index <= any_included ? 7'd0 : 7'd96;
        body_mode <= 1'b0;
      end else if (body_start) begin
        read_index <= 7'd0;
        body_mode <= 1'b1;
      end else if (read_grant) begin
        read_index <= read_index + (body_mode ? 7'd1 : 7'd2);
      end
      popped <= summary_pop;
      credit <= credit + 3'(read_grant) - 3'(popped);
      mem_en <= write || read_grant;
      mem_we <= write;
      mem_re <= read_grant;
      if (write)
        mem_addr <= tt_wr_addr;
      else if (read_grant)
        mem_addr <= {slot, read_index};
      returning <= mem_re;
    end
  end

  clock_gate mem_wdata_gate (
      .clk(clk),
      .enable(write),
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

  // summary queue, loaded straight from the memory output
  logic [23:0] queue_entry [4];
  logic [2:0]  queue_write;
  logic [2:0]  queue_read;
  logic [3:0]  queue_select;
  logic        queue_valid;
  logic [23:0] queue_head;

  // entry: included, pass count less one, zero bit-planes, byte count
  for (genvar i = 0; i < 4; i++) begin : queue
    logic        entry_clk;
    logic [23:0] entry;

    clock_gate entry_gate (
        .clk(clk),
        .enable(returning && queue_write[1:0] == 2'(i)),
        .test_enable(test_mode),
        .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n)
        entry <= '0;
      else
        entry <= {mem_rdata[31:21], mem_rdata[12:0]};
    end

    assign queue_entry[i] = entry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_select <= 4'b0001;
    end else begin
      if (returning)
        queue_write <= queue_write + 3'd1;
      if (summary_pop) begin
        queue_read <= queue_read + 3'd1;
        queue_select <= {queue_select[2:0], queue_select[3]};
      end
    end
  end

  // one-hot copy of the read pointer selects the head
  always_comb begin
    queue_head = '0;
    for (int i = 0; i < 4; i++)
      if (queue_select[i])
        queue_head |= queue_entry[i];
  end

  assign queue_valid = queue_write != queue_read;

  // header coding
  logic        header_phase;
  logic        leaf_ready;
  logic        field_valid;
  logic        field_ready;
  logic        field_last;
  logic [2:0]  inclusion_bits;
  logic [1:0]  inclusion_width;
  logic [4:0]  root_zeros;
  logic        root_one;
  logic [4:0]  node_zeros;
  logic        node_one;
  logic [4:0]  leaf_zeros;
  logic        leaf_one;
  logic [30:0] tail_bits;
  logic [4:0]  tail_width;
  logic [1:0]  header_count;
  logic [7:0]  header_first;
  logic [7:0]  header_second;

  assign header_phase = phase == COUNT || phase == EMIT;

  tag_tree_coder coder (
      .clk(clk),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .start(pass_start),
      .inclusion_nodes(inclusion_nodes),
      .zero_nodes(zero_nodes),
      .leaf_valid(header_phase && queue_valid),
      .leaf_ready(leaf_ready),
      .leaf_included(queue_head[23]),
      .leaf_passes(queue_head[22:18]),
      .leaf_zero_planes(queue_head[17:13]),
      .leaf_kept(queue_head[12:0]),
      .field_valid(field_valid),
      .field_ready(field_ready),
      .field_last(field_last),
      .inclusion_bits(inclusion_bits),
      .inclusion_width(inclusion_width),
      .root_zeros(root_zeros),
      .root_one(root_one),
      .node_zeros(node_zeros),
      .node_one(node_one),
      .leaf_zeros(leaf_zeros),
      .leaf_one(leaf_one),
      .tail_bits(tail_bits),
      .tail_width(tail_width)
  );

  bit_packer packer (
      .clk(clk),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .start(pass_start),
      .first_bit(any_included),
      .enable(phase == COUNT || !of_almost_full),
      .field_valid(field_valid),
      .field_ready(field_ready),
      .field_last(field_last),
      .inclusion_bits(inclusion_bits),
      .inclusion_width(inclusion_width),
      .root_zeros(root_zeros),
      .root_one(root_one),
      .node_zeros(node_zeros),
      .node_one(node_one),
      .leaf_zeros(leaf_zeros),
      .leaf_one(leaf_one),
      .tail_bits(tail_bits),
      .tail_width(tail_width),
      .byte_count(header_count),
      .byte_first(header_first),
      .byte_second(header_second),
      .done(packer_done)
  );

  // body copy
  logic       body_ready;
  logic [1:0] body_count;
  logic [7:0] body_first;
  logic [7:0] body_second;

  body_reader reader (
      .clk(clk),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .start(body_start),
      .enable(!of_almost_full),
      .summary_valid(phase == BODY && queue_valid),
      .summary_ready(body_ready),
      .summary_included(queue_head[23]),
      .summary_bytes(queue_head[12:0]),
      .rd_valid(rd_valid),
      .rd_ready(rd_ready),
      .rd_addr(rd_addr),
      .rsp_valid(rsp_valid),
      .rsp_data(rsp_data),
      .rb_free_ptr(rb_free_ptr),
      .byte_count(body_count),
      .byte_first(body_first),
      .byte_second(body_second),
      .done(body_done)
  );

  assign summary_pop = leaf_ready || body_ready;

  // packet length from the counting pass
  logic [9:0]  header_bytes;
  logic [13:0] body_bytes;
  logic [12:0] counted_bytes;
  logic        f0_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_bytes <= '0;
      body_bytes <= '0;
      counted_bytes <= '0;
    end else if (accept) begin
      header_bytes <= '0;
      body_bytes <= '0;
      counted_bytes <= '0;
    end else if (phase == COUNT) begin
      header_bytes <= header_bytes + 10'(header_count);
      counted_bytes <= (leaf_ready && queue_head[23]) ? queue_head[12:0] : 13'd0;
      body_bytes <= body_bytes + 14'(counted_bytes);
    end
  end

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

  assign send_f0 = f0_pending && !of_almost_full;
  assign send_f1 = phase == LENGTH && !f0_pending && !of_almost_full;
  assign send_pad = phase == FINISH && !of_almost_full && held_valid;

  always_comb begin
    in_count = '0;
    in_first = header_first;
    in_second = header_second;
    if (phase == EMIT) begin
      in_count = header_count;
    end else if (phase == BODY) begin
      in_count = body_count;
      in_first = body_first;
      in_second = body_second;
    end
  end

  always_comb begin
    word_valid = 1'b0;
    word = {held_byte, in_first};
    if (send_f0) begin
      word_valid = 1'b1;
      word = {pnum, flags[0], flags[1], flags[2], lane, 6'd0};
    end else if (send_f1) begin
      word_valid = 1'b1;
      word = 16'(header_bytes) + 16'(body_bytes);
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
      held_byte <= '0;
      of_wr_valid <= 1'b0;
      of_wr_data <= '0;
    end else begin
      if (send_pad) begin
        held_valid <= 1'b0;
      end else if (in_count == 2'd2) begin
        if (held_valid)
          held_byte <= in_second;
      end else if (in_count == 2'd1) begin
        held_valid <= !held_valid;
        held_byte <= in_first;
      end
      of_wr_valid <= word_valid;
      if (word_valid)
        of_wr_data <= word;
    end
  end

  // phases
  always_comb begin
    phase_next = phase;
    case (phase)
      IDLE:
        if (accept)
          phase_next = COUNT;
      COUNT:
        if (packer_done)
          phase_next = LENGTH;
      LENGTH:
        if (send_f1)
          phase_next = EMIT;
      EMIT:
        if (packer_done)
          phase_next = BODY;
      BODY:
        if (body_done)
          phase_next = FINISH;
      FINISH:
        if (!of_almost_full)
          phase_next = IDLE;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      pk_ready <= 1'b0;
      pass_start <= 1'b0;
      body_start <= 1'b0;
      f0_pending <= 1'b0;
    end else begin
      phase <= phase_next;
      pk_ready <= phase_next == IDLE;
      pass_start <= accept || send_f1;
      body_start <= phase == EMIT && packer_done;
      if (accept)
        f0_pending <= 1'b1;
      else if (send_f0)
        f0_pending <= 1'b0;
    end
  end

  // a word follows every two body bytes
  assert property (@(posedge clk) disable iff (!rst_n) !(phase == BODY && body_count == 2'd2) || word_valid)
    else $error("body bytes without an output word");

endmodule
