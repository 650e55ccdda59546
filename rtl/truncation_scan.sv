module truncation_scan (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,

    input  logic         done_valid,
    output logic         done_ready,
    input  logic [8:0]   done_count,
    input  logic [1:0]   done_pnum,
    input  logic [2:0]   done_flags,

    output logic         scan_rd_valid,
    output logic [7:0]   scan_rd_addr,
    output logic         scan_hold,
    input  logic [47:0]  scan_rd_data,
    output logic         scan_release,

    input  logic         choice_valid,
    input  logic [4:0]   chosen_lane,

    output logic         tt_wr_valid,
    input  logic         tt_wr_ready,
    output logic [7:0]   tt_wr_addr,
    output logic [31:0]  tt_wr_data,
    input  logic [7:0]   tt_free,

    output logic         pk_valid,
    input  logic         pk_ready,
    output logic [1:0]   pk_pnum,
    output logic [2:0]   pk_flags,
    output logic [4:0]   pk_lane,
    output logic [149:0] pk_nodes,
    output logic         pk_any_included,
    output logic [5:0]   pk_count,
    output logic [13:0]  pk_kept,
    output logic [13:0]  pk_written
);

  localparam logic [5:0] CODE_BLOCKS = 6'd48;

  // choice queue
  logic [4:0]  queued_lane [2];
  logic [1:0]  queued;
  logic        start;

  // precinct
  logic        info_clk;
  logic        scanning;
  logic [8:0]  entry_count;

  // reader
  logic [8:0]  read_next;
  logic        read_issue;
  logic        flight_valid;
  logic        middle_valid;
  logic        arrive_valid;
  logic        entries_done;

  // entry fields
  logic        entry_last;
  logic [4:0]  entry_level;
  logic [12:0] entry_kept;
  logic [4:0]  entry_passes;
  logic [5:0]  entry_cb;
  logic [4:0]  entry_zbp;
  logic [12:0] entry_written;
  logic        entry_hit;
  logic        take;
  logic        stall;
  logic        block_end;
  logic        entry_final;

  // code-block in progress
  logic        block_clk;
  logic        block_included;
  logic [12:0] block_kept;
  logic [4:0]  block_passes;

  // code-block result
  logic        result_included;
  logic [12:0] result_kept;
  logic [4:0]  result_passes;
  logic        included_end;

  // precinct totals
  logic        totals_clk;
  logic        end_clk;
  logic        total_valid;
  logic        total_included;
  logic [12:0] total_kept;
  logic [12:0] total_written;
  logic [13:0] written_sum;
  logic [13:0] block_start;
  logic [5:0]  next_index;
  logic        tail_open;
  logic        tail_close;

  // writer
  logic        write_free;
  logic        ring_room;
  logic        writer_free;
  logic [7:0]  write_pair;
  logic        write_clk;
  logic        hold_clk;
  logic        hold_valid;
  logic [26:0] hold_data;
  logic        hold_move;
  logic        finish;

  // tag-tree nodes, per subband
  logic        node_clk;
  logic        node_update;
  logic [1:0]  leaf_subband;
  logic [3:0]  leaf_group;
  logic [5:0]  range_end;
  logic [47:0] range_above;
  logic [47:0] range_below;
  logic [47:0] range_hit;
  logic [11:0] group_cleared;
  logic [2:0]  root_cleared;
  logic [11:0] inclusion_nodes;
  logic [2:0]  inclusion_roots;
  logic [59:0] zbp_nodes;
  logic [14:0] zbp_roots;

  // choice queue
  // the controller may choose for the next precinct while this one is still waiting for the packet builder
  assign done_ready = ~scanning & ~pk_valid & (queued != 2'd0);
  assign start = done_valid & done_ready;

  logic queue_clk;

  clock_gate queue_gate (
      .clk(clk),
      .enable(start || choice_valid),
      .test_enable(test_mode),
      .gclk(queue_clk)
  );

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      queued <= '0;
      queued_lane[0] <= '0;
      queued_lane[1] <= '0;
    end else if (start && choice_valid) begin
      queued_lane[0] <= (queued == 2'd2) ? queued_lane[1] : chosen_lane;
      queued_lane[1] <= chosen_lane;
    end else if (start) begin
      queued_lane[0] <= queued_lane[1];
      queued <= queued - 2'd1;
    end else begin
      queued_lane[queued[0]] <= chosen_lane;
      queued <= queued + 2'd1;
    end
  end

  // precinct information
  clock_gate info_gate (
      .clk(clk),
      .enable(start),
      .test_enable(test_mode),
      .gclk(info_clk)
  );

  always_ff @(posedge info_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_count <= '0;
      pk_pnum <= '0;
      pk_flags <= '0;
      pk_lane <= '0;
    end else begin
      entry_count <= done_count;
      pk_pnum <= done_pnum;
      pk_flags <= done_flags;
      pk_lane <= queued_lane[0];
    end
  end

  // entry fields
  assign entry_last = scan_rd_data[47];
  assign entry_level = scan_rd_data[46:42];
  assign entry_kept = scan_rd_data[41:29];
  assign entry_passes = scan_rd_data[28:24];
  assign entry_cb = scan_rd_data[23:18];
  assign entry_zbp = scan_rd_data[17:13];
  assign entry_written = scan_rd_data[12:0];
  assign entry_hit = entry_level > pk_lane;

  // reader
  // one entry a cycle; an included code-block's last entry that finds the writer busy holds the whole read
  // pipeline, the bank's request register, macro output and data register included, until the writer is free
  assign stall = arrive_valid & entry_last & result_included & ~writer_free;
  assign take = arrive_valid & ~stall;
  assign block_end = take & entry_last;
  assign read_issue = scanning & ~stall & (read_next < entry_count);
  assign scan_rd_valid = read_issue;
  assign scan_rd_addr = read_next[7:0];
  assign scan_hold = stall;

  // reads come back in order, so the last one is the precinct's last entry
  assign entry_final = take & ~flight_valid & ~middle_valid & (read_next == entry_count);

  logic read_clk;

  clock_gate read_gate (
      .clk(clk),
      .enable(start || scanning),
      .test_enable(test_mode),
      .gclk(read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n)
      read_next <= '0;
    else if (start)
      read_next <= '0;
    else if (read_issue)
      read_next <= read_next + 9'd1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_valid <= 1'b0;
      middle_valid <= 1'b0;
      arrive_valid <= 1'b0;
    end else if (!stall) begin
      flight_valid <= read_issue;
      middle_valid <= flight_valid;
      arrive_valid <= middle_valid;
    end
  end

  // code-block in progress
  clock_gate block_gate (
      .clk(clk),
      .enable(start | take),
      .test_enable(test_mode),
      .gclk(block_clk)
  );

  always_ff @(posedge block_clk or negedge rst_n) begin
    if (!rst_n) begin
      block_included <= 1'b0;
      block_kept <= '0;
      block_passes <= '0;
    end else if (start || entry_last) begin
      block_included <= 1'b0;
      block_kept <= '0;
      block_passes <= '0;
    end else begin
      block_included <= block_included | entry_hit;
      if (entry_hit) begin
        block_kept <= entry_kept;
        block_passes <= entry_passes;
      end
    end
  end

  // the kept point is the last entry above the chosen lane
  assign result_included = block_included | entry_hit;
  assign result_kept = entry_hit ? entry_kept : block_kept;
  assign result_passes = entry_hit ? entry_passes : block_passes;
  assign included_end = entry_last & result_included;

  // precinct totals, a cycle behind each code-block's end
  assign tail_close = tail_open & entries_done & ~total_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      total_valid <= 1'b0;
    else
      total_valid <= block_end;
  end

  clock_gate end_gate (
      .clk(clk),
      .enable(block_end),
      .test_enable(test_mode),
      .gclk(end_clk)
  );

  always_ff @(posedge end_clk or negedge rst_n) begin
    if (!rst_n) begin
      total_included <= 1'b0;
      total_kept <= '0;
      total_written <= '0;
    end else begin
      total_included <= result_included;
      total_kept <= result_kept;
      total_written <= entry_written;
    end
  end

  clock_gate totals_gate (
      .clk(clk),
      .enable(start | block_end | total_valid | tail_close),
      .test_enable(test_mode),
      .gclk(totals_clk)
  );

  always_ff @(posedge totals_clk or negedge rst_n) begin
    if (!rst_n) begin
      written_sum <= '0;
      next_index <= '0;
      tail_open <= 1'b0;
      pk_count <= '0;
      pk_kept <= '0;
    end else if (start) begin
      written_sum <= '0;
      next_index <= '0;
      tail_open <= 1'b1;
      pk_count <= '0;
      pk_kept <= '0;
    end else begin
      if (tail_close)
        tail_open <= 1'b0;
      if (block_end)
        next_index <= entry_cb + 6'd1;
      if (total_valid) begin
        written_sum <= written_sum + 14'(total_written);
        if (total_included) begin
          pk_count <= pk_count + 6'd1;
          pk_kept <= pk_kept + 14'(total_kept);
        end
      end
    end
  end

  assign pk_written = written_sum;

  // a code-block that ends right behind another starts after the bytes still in the totals stage
  assign block_start = written_sum + (total_valid ? 14'(total_written) : 14'd0);

  // writer
  // an included code-block writes its header word and then its body word into the next pair of the ring
  assign write_free = ~tt_wr_valid | tt_wr_ready;
  assign writer_free = write_free & ~hold_valid & ring_room;
  assign hold_move = hold_valid & write_free;
  assign finish = scanning & entries_done & ~tail_open & ~total_valid & ~tt_wr_valid & ~hold_valid;

  clock_gate write_gate (
      .clk(clk),
      .enable((block_end & result_included) | hold_move),
      .test_enable(test_mode),
      .gclk(write_clk)
  );

  // header word: code-block, pass count less one, zero bit-planes, kept bytes
  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      tt_wr_addr <= '0;
      tt_wr_data <= '0;
    end else if (hold_move) begin
      tt_wr_addr <= {write_pair[6:0], 1'b1};
      tt_wr_data <= {5'd0, hold_data};
    end else begin
      tt_wr_addr <= {write_pair[6:0], 1'b0};
      tt_wr_data <= {3'd0, entry_cb, result_passes, entry_zbp, result_kept};
    end
  end

  // body word: start in the precinct's bytes, kept bytes
  clock_gate hold_gate (
      .clk(clk),
      .enable(block_end & result_included),
      .test_enable(test_mode),
      .gclk(hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n)
      hold_data <= '0;
    else
      hold_data <= {block_start, result_kept};
  end

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scanning <= 1'b0;
      entries_done <= 1'b0;
      scan_release <= 1'b0;
      hold_valid <= 1'b0;
      tt_wr_valid <= 1'b0;
      pk_valid <= 1'b0;
      ring_room <= 1'b1;
    end else begin
      scan_release <= (start && done_count == 9'd0) || entry_final;

      if (start)
        scanning <= 1'b1;
      else if (finish)
        scanning <= 1'b0;

      if (start)
        entries_done <= done_count == 9'd0;
      else if (entry_final)
        entries_done <= 1'b1;

      if (block_end && result_included) begin
        tt_wr_valid <= 1'b1;
        hold_valid <= 1'b1;
      end else if (hold_move) begin
        tt_wr_valid <= 1'b1;
        hold_valid <= 1'b0;
      end else if (tt_wr_ready) begin
        tt_wr_valid <= 1'b0;
      end

      if (finish)
        pk_valid <= 1'b1;
      else if (pk_ready)
        pk_valid <= 1'b0;

      ring_room <= (write_pair - tt_free) < 8'h7f;
    end
  end

  logic pair_clk;

  clock_gate pair_gate (
      .clk(clk),
      .enable(hold_move),
      .test_enable(test_mode),
      .gclk(pair_clk)
  );

  always_ff @(posedge pair_clk or negedge rst_n) begin
    if (!rst_n)
      write_pair <= '0;
    else
      write_pair <= write_pair + 8'd1;
  end

  // tag-tree nodes
  // a node holds the least value of its leaves, so it starts at the largest value and only falls;
  // indices that never arrived count as zero bit-planes, so each code-block end and the end of the
  // precinct clear the nodes over the indices skipped since the code-block before
  assign node_update = block_end | tail_close;
  assign leaf_subband = entry_cb[5:4];
  assign leaf_group = {entry_cb[5:4], entry_cb[3], entry_cb[1]};
  assign range_end = tail_close ? CODE_BLOCKS : entry_cb;

  for (genvar i = 0; i < 48; i++) begin : ranges
    assign range_above[i] = 6'(i) >= next_index;
    assign range_below[i] = 6'(i) < range_end;
    assign range_hit[i] = range_above[i] & range_below[i];
  end

  for (genvar g = 0; g < 12; g++) begin : group_ranges
    localparam int FIRST = (g / 4) * 16 + ((g % 4) / 2) * 8 + (g % 2) * 2;
    assign group_cleared[g] = range_hit[FIRST] | range_hit[FIRST + 1] | range_hit[FIRST + 4] | range_hit[FIRST + 5];
  end

  for (genvar b = 0; b < 3; b++) begin : root_ranges
    assign root_cleared[b] = |range_hit[b*16 +: 16];
  end

  clock_gate node_gate (
      .clk(clk),
      .enable(start | node_update),
      .test_enable(test_mode),
      .gclk(node_clk)
  );

  always_ff @(posedge node_clk or negedge rst_n) begin
    if (!rst_n) begin
      inclusion_nodes <= '1;
      inclusion_roots <= '1;
      zbp_nodes <= '1;
      zbp_roots <= '1;
    end else if (start) begin
      inclusion_nodes <= '1;
      inclusion_roots <= '1;
      zbp_nodes <= '1;
      zbp_roots <= '1;
    end else begin
      // constant slices: yosys mis-reads a variable part-select write with a stride of five
      for (int group = 0; group < 12; group++) begin
        if (group_cleared[group])
          zbp_nodes[group*5 +: 5] <= 5'd0;
        else if (block_end && leaf_group == 4'(group) && entry_zbp < zbp_nodes[group*5 +: 5])
          zbp_nodes[group*5 +: 5] <= entry_zbp;
        if (block_end && leaf_group == 4'(group))
          inclusion_nodes[group] <= inclusion_nodes[group] & ~result_included;
      end
      for (int subband = 0; subband < 3; subband++) begin
        if (root_cleared[subband])
          zbp_roots[subband*5 +: 5] <= 5'd0;
        else if (block_end && leaf_subband == 2'(subband) && entry_zbp < zbp_roots[subband*5 +: 5])
          zbp_roots[subband*5 +: 5] <= entry_zbp;
        if (block_end && leaf_subband == 2'(subband))
          inclusion_roots[subband] <= inclusion_roots[subband] & ~result_included;
      end
    end
  end

  // field f = subband * 10 + tree * 5 + node, five bits each, tree 0 inclusion, node 4 the root
  for (genvar s = 0; s < 3; s++) begin : subbands
    for (genvar n = 0; n < 4; n++) begin : nodes
      assign pk_nodes[(s*10 + n)*5 +: 5] = {4'b0000, inclusion_nodes[s*4 + n]};
      assign pk_nodes[(s*10 + 5 + n)*5 +: 5] = zbp_nodes[(s*4 + n)*5 +: 5];
    end
    assign pk_nodes[(s*10 + 4)*5 +: 5] = {4'b0000, inclusion_roots[s]};
    assign pk_nodes[(s*10 + 9)*5 +: 5] = zbp_roots[s*5 +: 5];
  end

  assign pk_any_included = ~&inclusion_roots;

  // checks
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(choice_valid && queued == 2'd2 && !start));
      assert (!block_end || entry_cb >= next_index);
      assert (!block_end || entry_cb < CODE_BLOCKS);
      assert (!entry_final || entry_last);
      assert (!(block_end && tail_close));
      assert (!(block_end && result_included) || writer_free);
      assert (!(stall && read_issue));
    end
  end

endmodule
