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
    input  logic [47:0]  scan_rd_data,
    output logic         scan_release,

    input  logic         choice_valid,
    input  logic [4:0]   chosen_lane,

    output logic         tt_wr_valid,
    input  logic         tt_wr_ready,
    output logic [7:0]   tt_wr_addr,
    output logic [31:0]  tt_wr_data,

    output logic         pk_valid,
    input  logic         pk_ready,
    output logic         pk_slot,
    output logic [1:0]   pk_pnum,
    output logic [2:0]   pk_flags,
    output logic [4:0]   pk_lane,
    output logic [149:0] pk_nodes,
    output logic         pk_any_included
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
  logic [7:0]  read_address;
  logic        flight_valid;
  logic [7:0]  flight_address;
  logic        middle_valid;
  logic [7:0]  middle_address;
  logic        arrive_valid;
  logic [7:0]  arrive_address;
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
  logic        retry;
  logic        block_end;
  logic        entry_final;

  // code-block in progress
  logic        block_open;
  logic [5:0]  block_cb;
  logic        block_clk;
  logic        block_included;
  logic [12:0] block_kept;
  logic [4:0]  block_passes;

  // summary waiting for its writes
  logic        summary_clk;
  logic        summary_valid;
  logic [5:0]  summary_cb;
  logic        summary_included;
  logic [4:0]  summary_passes;
  logic [4:0]  summary_zbp;
  logic [12:0] summary_kept;
  logic [12:0] summary_written;

  // writer
  logic [5:0]  write_index;
  logic        write_second;
  logic        write_free;
  logic        write_received;
  logic        write_gap;
  logic        write_issue;
  logic [31:0] write_data;
  logic        write_clk;
  logic        finish;

  // tag-tree nodes, per subband
  logic        node_clk;
  logic        node_update;
  logic [1:0]  leaf_subband;
  logic [1:0]  leaf_node;
  logic        leaf_inclusion;
  logic [4:0]  leaf_zbp;
  logic [3:0]  leaf_group;
  logic [11:0] inclusion_nodes;
  logic [2:0]  inclusion_roots;
  logic [59:0] zbp_nodes;
  logic [14:0] zbp_roots;

  // choice queue
  // the controller may choose for the next precinct while this one is still waiting for the packet builder
  assign done_ready = ~scanning & ~pk_valid & (queued != 2'd0);
  assign start = done_valid & done_ready;

  always_ff @(posedge clk or negedge rst_n) begin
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
    end else if (choice_valid) begin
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
  // a code-block's last entry waits for a free summary, and the read pipeline has no room to hold it,
  // so the entry is dropped and read again, and the reads behind it are discarded
  assign take = arrive_valid & (~entry_last | ~summary_valid);
  assign retry = arrive_valid & entry_last & summary_valid;
  assign block_end = take & entry_last;
  assign entry_final = take & ({1'b0, arrive_address} == entry_count - 9'd1);
  assign read_issue = scanning & (retry | (read_next < entry_count));
  assign read_address = retry ? arrive_address : read_next[7:0];
  assign scan_rd_valid = read_issue;
  assign scan_rd_addr = read_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_next <= '0;
      flight_valid <= 1'b0;
      flight_address <= '0;
      middle_valid <= 1'b0;
      middle_address <= '0;
      arrive_valid <= 1'b0;
      arrive_address <= '0;
    end else begin
      if (start)
        read_next <= '0;
      else if (read_issue)
        read_next <= {1'b0, read_address} + 9'd1;
      flight_valid <= read_issue;
      flight_address <= read_address;
      middle_valid <= flight_valid & ~retry;
      middle_address <= flight_address;
      arrive_valid <= middle_valid & ~retry;
      arrive_address <= middle_address;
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
      block_open <= 1'b0;
      block_cb <= '0;
      block_included <= 1'b0;
      block_kept <= '0;
      block_passes <= '0;
    end else if (start || entry_last) begin
      block_open <= 1'b0;
      block_included <= 1'b0;
      block_kept <= '0;
      block_passes <= '0;
    end else begin
      block_open <= 1'b1;
      block_cb <= entry_cb;
      block_included <= block_included | entry_hit;
      if (entry_hit) begin
        block_kept <= entry_kept;
        block_passes <= entry_passes;
      end
    end
  end

  // summary
  clock_gate summary_gate (
      .clk(clk),
      .enable(block_end),
      .test_enable(test_mode),
      .gclk(summary_clk)
  );

  always_ff @(posedge summary_clk or negedge rst_n) begin
    if (!rst_n) begin
      summary_cb <= '0;
      summary_included <= 1'b0;
      summary_passes <= '0;
      summary_zbp <= '0;
      summary_kept <= '0;
      summary_written <= '0;
    end else begin
      summary_cb <= entry_cb;
      summary_included <= block_included | entry_hit;
      summary_passes <= entry_hit ? entry_passes : block_passes;
      summary_zbp <= entry_zbp;
      summary_kept <= entry_hit ? entry_kept : block_kept;
      summary_written <= entry_written;
    end
  end

  // writer
  // every index gets words A and B, so indices that never arrived are written as not received
  // gaps below a code-block are written while its entries stream, ahead of its summary
  assign write_free = ~tt_wr_valid | tt_wr_ready;
  assign write_received = summary_valid & (summary_cb == write_index);
  assign write_gap = summary_valid ? (summary_cb != write_index)
                                   : (entries_done | (block_open & (block_cb != write_index)));
  assign write_issue = scanning & write_free & (write_index != CODE_BLOCKS) & (write_received | write_gap);
  assign finish = scanning & entries_done & (write_index == CODE_BLOCKS) & ~tt_wr_valid;

  always_comb begin
    write_data = '0;
    if (write_received && write_second)
      write_data[12:0] = summary_written;
    else if (write_received) begin
      write_data[31] = summary_included;
      write_data[30:26] = summary_passes;
      write_data[25:21] = summary_zbp;
      write_data[12:0] = summary_kept;
    end
  end

  clock_gate write_gate (
      .clk(clk),
      .enable(write_issue),
      .test_enable(test_mode),
      .gclk(write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      tt_wr_addr <= '0;
      tt_wr_data <= '0;
    end else begin
      tt_wr_addr <= {pk_slot, write_index, write_second};
      tt_wr_data <= write_data;
    end
  end

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scanning <= 1'b0;
      entries_done <= 1'b0;
      scan_release <= 1'b0;
      summary_valid <= 1'b0;
      write_index <= '0;
      write_second <= 1'b0;
      tt_wr_valid <= 1'b0;
      pk_valid <= 1'b0;
      pk_slot <= 1'b0;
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

      if (block_end)
        summary_valid <= 1'b1;
      else if (write_issue && write_received && write_second)
        summary_valid <= 1'b0;

      if (start) begin
        write_index <= '0;
        write_second <= 1'b0;
      end else if (write_issue) begin
        write_second <= ~write_second;
        if (write_second)
          write_index <= write_index + 6'd1;
      end

      if (write_free)
        tt_wr_valid <= write_issue;

      if (finish)
        pk_valid <= 1'b1;
      else if (pk_ready)
        pk_valid <= 1'b0;

      if (pk_valid && pk_ready)
        pk_slot <= ~pk_slot;
    end
  end

  // tag-tree nodes
  // a node holds the least value of its leaves, so it starts at the largest value and only falls
  assign node_update = write_issue & ~write_second;
  assign leaf_subband = write_index[5:4];
  assign leaf_node = {write_index[3], write_index[1]};
  assign leaf_group = {leaf_subband, leaf_node};
  assign leaf_inclusion = ~(write_received & summary_included);
  assign leaf_zbp = write_received ? summary_zbp : 5'd0;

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
        if (leaf_group == 4'(group)) begin
          inclusion_nodes[group] <= inclusion_nodes[group] & leaf_inclusion;
          if (leaf_zbp < zbp_nodes[group*5 +: 5])
            zbp_nodes[group*5 +: 5] <= leaf_zbp;
        end
      end
      for (int subband = 0; subband < 3; subband++) begin
        if (leaf_subband == 2'(subband)) begin
          inclusion_roots[subband] <= inclusion_roots[subband] & leaf_inclusion;
          if (leaf_zbp < zbp_roots[subband*5 +: 5])
            zbp_roots[subband*5 +: 5] <= leaf_zbp;
        end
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
      assert (!summary_valid || summary_cb >= write_index);
      assert (!block_open || summary_valid || block_cb >= write_index);
      assert (!summary_valid || summary_cb < CODE_BLOCKS);
      assert (!entry_final || entry_last);
    end
  end

endmodule
