module tag_tree_coder (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,

    input  logic        start,
    output logic        generating,
    input  logic        any_included,
    input  logic [5:0]  leaf_count,
    input  logic [14:0] inclusion_nodes,
    input  logic [74:0] zero_nodes,

    input  logic        leaf_valid,
    output logic        leaf_ready,
    input  logic [5:0]  leaf_code_block,
    input  logic [4:0]  leaf_passes,
    input  logic [4:0]  leaf_zero_planes,
    input  logic [12:0] leaf_kept,

    output logic        field_valid,
    input  logic        field_ready,
    output logic        field_last,
    output logic [23:0] prefix_bits,
    output logic [6:0]  root_position,
    output logic        root_one,
    output logic [6:0]  node_position,
    output logic        node_one,
    output logic [6:0]  leaf_position,
    output logic        leaf_one,
    output logic [6:0]  tail_position,
    output logic [30:0] tail_bits,
    output logic [4:0]  tail_width,
    output logic        tail_joined
);

  logic advance;
  logic stage_clk;

  // pipeline moves as a whole when its output is free
  assign advance = !field_valid || field_ready;

  // a start moves no stage, since the precinct before may still have steps in flight
  clock_gate stage_gate (
      .clk(clk),
      .enable(advance),
      .test_enable(test_mode),
      .gclk(stage_clk)
  );

  // inclusion values of the three subbands, a node is 1 when none of its leaves is included
  function automatic logic [4:0] inclusion_of(logic [1:0] subband);
    case (subband)
      2'd0: return inclusion_nodes[4:0];
      2'd1: return inclusion_nodes[9:5];
      default: return inclusion_nodes[14:10];
    endcase
  endfunction

  // leaves 0, 2, 8 and 10 are the first of their 2 by 2 group in raster order
  function automatic logic group_first(logic [3:0] leaf);
    return leaf[2] == 1'b0 && leaf[0] == 1'b0;
  endfunction

  // leaves of a subband that send inclusion bits when they are not included
  function automatic logic [15:0] sending_leaves(logic [4:0] values);
    logic [15:0] sending;
    for (int l = 0; l < 16; l++)
      sending[l] = !values[4] && (l == 0 || group_first(4'(l)) || !values[{l[3], l[1]}]);
    return sending;
  endfunction

  // step generator
  // a step is one included leaf with all its fields, or the inclusion bits of the leaves that are
  // not included between two included leaves, up to the end of a subband and over empty subbands;
  // a step carries the node values it needs, so the next precinct can start behind it
  logic        opened;
  logic [1:0]  subband;
  logic [4:0]  position;
  logic [5:0]  leaves_left;
  logic        subband_started;
  logic        have_leaf;
  logic        leaf_wait;
  logic [1:0]  target_subband;
  logic [3:0]  target_leaf;
  logic        in_subband;
  logic [4:0]  subband_values;
  logic [15:0] range_low;
  logic [15:0] range_high;
  logic [15:0] gap_leaves;
  logic        gap_before;
  logic        gap_after;
  logic        emit;
  logic        emit_gap;
  logic        emit_leaf;
  logic        emit_close;
  logic        step_last;

  assign have_leaf = leaves_left != 6'd0;
  assign leaf_wait = have_leaf && !leaf_valid;
  assign target_subband = have_leaf ? leaf_code_block[5:4] : 2'd3;
  assign target_leaf = leaf_code_block[3:0];
  assign in_subband = have_leaf && target_subband == subband;
  assign subband_values = inclusion_of(subband);

  // a gap's place in its subband's inclusion bits
  // bits sent by the leaves below a given leaf: the root, the first leaves of groups, and every leaf of
  // a group that holds an included leaf; a sum of small terms, each a function of the leaf alone
  function automatic logic [2:0] group_leaves_below(logic [1:0] group, logic [4:0] leaves);
    logic [2:0] count;
    count = '0;
    for (int l = 0; l < 16; l++)
      if ({l[3], l[1]} == group && 5'(l) < leaves)
        count = count + 3'd1;
    return count;
  endfunction

  function automatic logic [4:0] pattern_offset(logic [4:0] values, logic [4:0] leaves);
    logic [4:0] offset;
    offset = 5'(leaves != 5'd0);
    if (!values[4]) begin
      offset = offset + 5'(leaves > 5'd0) + 5'(leaves > 5'd2) + 5'(leaves > 5'd8) + 5'(leaves > 5'd10);
      for (int g = 0; g < 4; g++)
        if (!values[g])
          offset = offset + 5'(group_leaves_below(2'(g), leaves));
    end
    return offset;
  endfunction

  logic [4:0] gap_high;
  logic [4:0] gap_start;
  logic [4:0] gap_end;

  assign gap_high = !any_included ? position : in_subband ? {1'b0, target_leaf} : 5'd16;
  assign gap_start = pattern_offset(subband_values, position);
  assign gap_end = pattern_offset(subband_values, gap_high);

  // zero bit-plane values of the leaf's subband root and group
  logic [24:0] leaf_subband_zero;
  logic [4:0]  leaf_root_zero;
  logic [4:0]  leaf_group_zero;

  always_comb begin
    case (leaf_code_block[5:4])
      2'd0: leaf_subband_zero = zero_nodes[24:0];
      2'd1: leaf_subband_zero = zero_nodes[49:25];
      default: leaf_subband_zero = zero_nodes[74:50];
    endcase
  end

  assign leaf_root_zero = leaf_subband_zero[24:20];

  always_comb begin
    case ({leaf_code_block[3], leaf_code_block[1]})
      2'd0: leaf_group_zero = leaf_subband_zero[4:0];
      2'd1: leaf_group_zero = leaf_subband_zero[9:5];
      2'd2: leaf_group_zero = leaf_subband_zero[14:10];
      default: leaf_group_zero = leaf_subband_zero[19:15];
    endcase
  end

  for (genvar l = 0; l < 16; l++) begin : ranges
    assign range_low[l] = 5'(l) >= position;
    assign range_high[l] = 4'(l) < target_leaf;
  end

  assign gap_leaves = sending_leaves(subband_values) & range_low;
  assign gap_before = |(gap_leaves & range_high);
  assign gap_after = subband_values[4] ? position == 5'd0 : |gap_leaves;

  assign emit = generating && advance && !start && !leaf_wait;
  assign emit_leaf = emit && any_included && in_subband && !gap_before;
  assign emit_gap = emit && any_included && in_subband && gap_before;
  assign emit_close = emit && !in_subband;
  assign step_last = !any_included || !have_leaf;
  assign leaf_ready = emit_leaf;

  logic generator_clk;

  clock_gate generator_gate (
      .clk(clk),
      .enable(start || advance && generating),
      .test_enable(test_mode),
      .gclk(generator_clk)
  );

  always_ff @(posedge generator_clk or negedge rst_n) begin
    if (!rst_n) begin
      generating <= 1'b0;
      opened <= 1'b0;
      subband <= '0;
      position <= '0;
      leaves_left <= '0;
      subband_started <= 1'b0;
    end else if (start) begin
      generating <= 1'b1;
      opened <= 1'b0;
      subband <= '0;
      position <= '0;
      leaves_left <= leaf_count;
      subband_started <= 1'b0;
    end else if (emit) begin
      opened <= 1'b1;
      if (emit_leaf) begin
        position <= {1'b0, target_leaf} + 5'd1;
        leaves_left <= leaves_left - 6'd1;
        subband_started <= 1'b1;
      end else if (emit_gap) begin
        position <= {1'b0, target_leaf};
      end else begin
        subband <= target_subband;
        position <= '0;
        subband_started <= 1'b0;
        if (step_last)
          generating <= 1'b0;
      end
    end
  end

  // step registers
  logic        step_valid;
  logic        step_final;
  logic        step_leaf;
  logic        step_open;
  logic        step_open_bit;
  logic [4:0]  step_values;
  logic [4:0]  step_root_zero;
  logic [4:0]  step_group_zero;
  logic [4:0]  step_gap_start;
  logic [4:0]  step_gap_end;
  logic [1:0]  step_empty;
  logic        step_first;
  logic [5:0]  step_code_block;
  logic [4:0]  step_passes;
  logic [4:0]  step_zero_planes;
  logic [12:0] step_kept;

  // a closing gap that sends nothing moves on without a step
  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n)
      step_valid <= 1'b0;
    else
      step_valid <= emit && (emit_leaf || emit_gap || gap_after || !opened || step_last
          || target_subband > subband + 2'd1);
  end

  // a stage's fields load only with work at its input and are read only under its valid bit, so
  // the stale values that they hold in between are never used
  logic step_clk;

  clock_gate step_gate (
      .clk(clk),
      .enable(advance && generating),
      .test_enable(test_mode),
      .gclk(step_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_final <= 1'b0;
      step_leaf <= 1'b0;
      step_open <= 1'b0;
      step_open_bit <= 1'b0;
      step_values <= '0;
      step_root_zero <= '0;
      step_group_zero <= '0;
      step_gap_start <= '0;
      step_gap_end <= '0;
      step_empty <= '0;
      step_first <= 1'b0;
      step_code_block <= '0;
      step_passes <= '0;
      step_zero_planes <= '0;
      step_kept <= '0;
    end else begin
      step_final <= step_last && emit_close;
      step_leaf <= emit_leaf;
      step_open <= !opened;
      step_open_bit <= any_included;
      step_values <= subband_values;
      step_root_zero <= leaf_root_zero;
      step_group_zero <= leaf_group_zero;
      step_gap_start <= gap_start;
      step_gap_end <= gap_end;
      step_empty <= (!any_included || in_subband) ? 2'd0 : 2'(target_subband - subband - 2'd1);
      step_first <= !subband_started;
      step_code_block <= leaf_code_block;
      step_passes <= leaf_passes;
      step_zero_planes <= leaf_zero_planes;
      step_kept <= leaf_kept;
    end
  end

  // inclusion bits of a gap
  // a subband's bits for leaves that are not included: the root at leaf 0, each group's bit at its
  // first leaf, and a 0 for every leaf of a group that holds an included leaf
  logic [4:0]  gap_values;
  logic [20:0] gap_pattern;
  logic [4:0]  gap_width;
  logic [20:0] gap_slice;
  logic [20:0] gap_mask;
  logic [23:0] gap_bits;
  logic [4:0]  gap_total;
  logic [2:0]  own_width;
  logic [23:0] own_bits;

  assign gap_values = step_values;


  always_comb begin
    int bit_index;
    gap_pattern = '0;
    bit_index = 1;
    if (!gap_values[4]) begin
      gap_pattern[20] = 1'b1;
      for (int l = 0; l < 16; l++) begin
        if (group_first(4'(l))) begin
          gap_pattern[20 - bit_index] = !gap_values[{l[3], l[1]}];
          bit_index = bit_index + 1;
        end
        if (!gap_values[{l[3], l[1]}])
          bit_index = bit_index + 1;
      end
    end
  end

  assign gap_width = step_gap_end - step_gap_start;
  assign gap_mask = ~(21'h1fffff >> gap_width);
  assign gap_slice = (gap_pattern << step_gap_start) & gap_mask;
  assign gap_bits = step_open ? {step_open_bit, gap_slice, 2'b00} : {gap_slice, 3'b000};
  assign gap_total = 5'(step_open) + gap_width + 5'(step_empty);

  // an included leaf sends 1 for the root at leaf 0, for its group at the group's first leaf, and for itself
  assign own_width = 3'(step_code_block[3:0] == 4'd0) + 3'(group_first(step_code_block[3:0])) + 3'd1;
  assign own_bits = ~(24'hffffff >> (5'(step_open) + 5'(own_width)));

  // root level registers
  logic        root_valid;
  logic        root_final;
  logic        root_leaf;
  logic        root_first;
  logic [23:0] root_prefix;
  logic [4:0]  root_prefix_width;
  logic [4:0]  root_zero_planes;
  logic [12:0] root_kept;
  logic [4:0]  root_run_zeros;
  logic        root_run_one;
  logic [4:0]  root_zero_low;
  logic [8:0]  root_count_code;
  logic [3:0]  root_count_width;
  logic [3:0]  root_length_base;
  logic [3:0]  root_kept_bits;
  logic [1:0]  root_group;
  logic [4:0]  root_group_bound;
  logic        root_group_below;

  // tree state of the subband being coded
  logic [4:0] zero_root_low;
  logic       zero_root_known;
  logic [4:0] zero_node_low [4];
  logic [3:0] zero_node_known;

  // root level
  logic [3:0] leaf;
  logic [4:0] zero_root_low_seen;
  logic       zero_root_known_seen;
  logic [4:0] zero_root_value;
  logic [4:0] next_plane;
  logic [4:0] zero_root_bound;
  logic [4:0] zero_root_final;
  logic       zero_root_below;
  logic [1:0] leaf_group;
  logic [4:0] zero_group_value;
  logic       zero_group_value_below;
  logic [5:0] passes_plus_one;
  logic [2:0] count_log;
  logic [3:0] kept_bits;
  logic [8:0] count_code;
  logic [3:0] count_width;

  assign leaf = step_code_block[3:0];

  assign zero_root_low_seen = step_first ? 5'd0 : zero_root_low;
  assign zero_root_known_seen = step_first ? 1'b0 : zero_root_known;
  assign zero_root_value = step_root_zero;
  // a node value above the zero bit-planes is at least one above them, so the bound fits five bits
  assign next_plane = step_zero_planes + 5'd1;
  assign zero_root_bound = (zero_root_value <= step_zero_planes) ? zero_root_value : next_plane;
  assign zero_root_final = (zero_root_low_seen > zero_root_bound) ? zero_root_low_seen : zero_root_bound;
  assign zero_root_below = zero_root_final <= step_zero_planes;

  // node operands that do not depend on the root
  assign leaf_group = {leaf[3], leaf[1]};
  assign zero_group_value = step_group_zero;
  assign zero_group_value_below = zero_group_value <= step_zero_planes;

  // pass count codeword and length field size
  assign passes_plus_one = {1'b0, step_passes} + 6'd1;

  always_comb begin
    count_log = 3'd0;
    for (int i = 1; i < 6; i++)
      if (passes_plus_one[i])
        count_log = 3'(i);
  end

  always_comb begin
    kept_bits = 4'd0;
    for (int i = 0; i < 13; i++)
      if (step_kept[i])
        kept_bits = 4'(i + 1);
  end

  always_comb begin
    if (step_passes == 5'd0) begin
      count_code = 9'b0_0000_0000;
      count_width = 4'd1;
    end else if (step_passes == 5'd1) begin
      count_code = 9'b10_000_0000;
      count_width = 4'd2;
    end else if (step_passes < 5'd5) begin
      count_code = {2'b11, 2'(step_passes - 5'd2), 5'b00000};
      count_width = 4'd4;
    end else begin
      count_code = {4'b1111, step_passes - 5'd5};
      count_width = 4'd9;
    end
  end

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n)
      root_valid <= 1'b0;
    else
      root_valid <= step_valid;
  end

  logic root_clk;

  clock_gate root_gate (
      .clk(clk),
      .enable(advance && step_valid),
      .test_enable(test_mode),
      .gclk(root_clk)
  );

  always_ff @(posedge root_clk or negedge rst_n) begin
    if (!rst_n) begin
      root_final <= 1'b0;
      root_leaf <= 1'b0;
      root_first <= 1'b0;
      root_prefix <= '0;
      root_prefix_width <= '0;
      root_zero_planes <= '0;
      root_kept <= '0;
      root_run_zeros <= '0;
      root_run_one <= 1'b0;
      root_zero_low <= '0;
      root_count_code <= '0;
      root_count_width <= '0;
      root_length_base <= '0;
      root_kept_bits <= '0;
      root_group <= '0;
      root_group_bound <= '0;
      root_group_below <= 1'b0;
    end else begin
      root_final <= step_final;
      root_leaf <= step_leaf;
      root_first <= step_first;
      root_prefix <= step_leaf ? own_bits : gap_bits;
      root_prefix_width <= step_leaf ? 5'(step_open) + 5'(own_width) : gap_total;
      root_zero_planes <= step_zero_planes;
      root_kept <= step_kept;
      root_run_zeros <= step_leaf ? zero_root_final - zero_root_low_seen : 5'd0;
      root_run_one <= step_leaf & zero_root_below & !zero_root_known_seen;
      root_zero_low <= zero_root_final;
      root_count_code <= count_code;
      root_count_width <= count_width;
      root_length_base <= 4'd3 + {1'b0, count_log};
      root_kept_bits <= kept_bits;
      root_group <= leaf_group;
      root_group_bound <= zero_group_value_below ? zero_group_value : next_plane;
      root_group_below <= zero_group_value_below;
    end
  end

  // tree state changes only for a leaf
  logic root_state_clk;

  clock_gate root_state_gate (
      .clk(clk),
      .enable(advance && step_valid && step_leaf),
      .test_enable(test_mode),
      .gclk(root_state_clk)
  );

  always_ff @(posedge root_state_clk or negedge rst_n) begin
    if (!rst_n) begin
      zero_root_low <= '0;
      zero_root_known <= 1'b0;
    end else begin
      zero_root_low <= zero_root_final;
      zero_root_known <= zero_root_known_seen | zero_root_below;
    end
  end

  // node level registers
  logic        node_valid;
  logic        node_final;
  logic        node_leaf;
  logic [23:0] node_prefix;
  logic [4:0]  node_zero_planes;
  logic [12:0] node_kept;
  logic [6:0]  node_root_position;
  logic        node_root_one;
  logic [6:0]  node_after_root;
  logic [4:0]  node_run_zeros;
  logic        node_run_one;
  logic [4:0]  node_zero_low;
  logic [8:0]  node_count_code;
  logic [3:0]  node_count_width;
  logic [10:0] node_lblock_code;
  logic [4:0]  node_total_width;
  logic [4:0]  node_kept_shift;

  // node level
  logic [4:0]  zero_node_low_seen [4];
  logic [3:0]  zero_node_known_seen;
  logic [4:0]  zero_group_start;
  logic        zero_group_known;
  logic [4:0]  zero_group_final;
  logic [4:0]  zero_group_zeros;
  logic        zero_group_below;
  logic [3:0]  length_width;
  logic [3:0]  lblock_missing;
  logic [10:0] lblock_code;
  logic [4:0]  total_width;
  logic [6:0]  root_position_next;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      zero_node_low_seen[i] = root_first ? 5'd0 : zero_node_low[i];
      zero_node_known_seen[i] = root_first ? 1'b0 : zero_node_known[i];
    end
  end

  // the final low is below the threshold only if both the incoming low and the node value are
  assign zero_group_start = (root_zero_low > zero_node_low_seen[root_group]) ? root_zero_low : zero_node_low_seen[root_group];
  assign zero_group_known = zero_node_known_seen[root_group];
  assign zero_group_final = (zero_group_start > root_group_bound) ? zero_group_start : root_group_bound;
  assign zero_group_zeros = (zero_group_start < root_group_bound) ? root_group_bound - zero_group_start : 5'd0;
  assign zero_group_below = root_group_below && zero_group_start <= root_zero_planes;

  assign length_width = (root_kept_bits > root_length_base) ? root_kept_bits : root_length_base;
  assign lblock_missing = length_width - root_length_base;
  assign total_width = 5'(root_count_width) + 5'(lblock_missing) + 5'd1 + 5'(length_width);
  assign root_position_next = 7'(root_prefix_width) + 7'(root_run_zeros);

  always_comb begin
    for (int i = 0; i < 11; i++)
      lblock_code[10 - i] = 4'(i) < lblock_missing;
  end

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n)
      node_valid <= 1'b0;
    else
      node_valid <= root_valid;
  end

  logic node_clk;

  clock_gate node_gate (
      .clk(clk),
      .enable(advance && root_valid),
      .test_enable(test_mode),
      .gclk(node_clk)
  );

  always_ff @(posedge node_clk or negedge rst_n) begin
    if (!rst_n) begin
      node_final <= 1'b0;
      node_leaf <= 1'b0;
      node_prefix <= '0;
      node_zero_planes <= '0;
      node_kept <= '0;
      node_root_position <= '0;
      node_root_one <= 1'b0;
      node_after_root <= '0;
      node_run_zeros <= '0;
      node_run_one <= 1'b0;
      node_zero_low <= '0;
      node_count_code <= '0;
      node_count_width <= '0;
      node_lblock_code <= '0;
      node_total_width <= '0;
      node_kept_shift <= '0;
    end else begin
      node_final <= root_final;
      node_leaf <= root_leaf;
      node_prefix <= root_prefix;
      node_zero_planes <= root_zero_planes;
      node_kept <= root_kept;
      node_root_position <= root_position_next;
      node_root_one <= root_run_one;
      node_after_root <= root_position_next + 7'(root_run_one);
      node_run_zeros <= root_leaf ? zero_group_zeros : 5'd0;
      node_run_one <= root_leaf & zero_group_below & !zero_group_known;
      node_zero_low <= zero_group_final;
      node_count_code <= root_count_code;
      node_count_width <= root_count_width;
      node_lblock_code <= lblock_code;
      node_total_width <= root_leaf ? total_width : 5'd0;
      node_kept_shift <= 5'd31 - total_width;
    end
  end

  logic node_state_clk;

  clock_gate node_state_gate (
      .clk(clk),
      .enable(advance && root_valid && root_leaf),
      .test_enable(test_mode),
      .gclk(node_state_clk)
  );

  always_ff @(posedge node_state_clk or negedge rst_n) begin
    if (!rst_n) begin
      zero_node_known <= '0;
      for (int i = 0; i < 4; i++)
        zero_node_low[i] <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (2'(i) == root_group) begin
          zero_node_low[i] <= zero_group_final;
          zero_node_known[i] <= zero_group_known | zero_group_below;
        end else begin
          zero_node_low[i] <= zero_node_low_seen[i];
          zero_node_known[i] <= zero_node_known_seen[i];
        end
      end
    end
  end

  // leaf level
  logic [4:0]  zero_leaf_final;
  logic [4:0]  leaf_zeros;
  logic        leaf_sends_one;
  logic [6:0]  node_position_next;
  logic [6:0]  after_node;
  logic [6:0]  leaf_position_next;
  logic [30:0] tail;

  assign zero_leaf_final = (node_zero_low > node_zero_planes) ? node_zero_low : node_zero_planes;
  assign leaf_zeros = node_leaf ? zero_leaf_final - node_zero_low : 5'd0;
  assign leaf_sends_one = node_leaf & (node_zero_low <= node_zero_planes);
  assign node_position_next = node_after_root + 7'(node_run_zeros);
  assign after_node = node_after_root + 7'(node_run_zeros) + 7'(node_run_one);
  assign leaf_position_next = after_node + 7'(leaf_zeros);

  // a gap carries no tail, and the packer relies on zeros past a field's width
  assign tail = !node_leaf ? 31'd0
      : {node_count_code, 22'd0} | ({node_lblock_code, 20'd0} >> node_count_width) | (31'(node_kept) << node_kept_shift);

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n)
      field_valid <= 1'b0;
    else
      field_valid <= node_valid;
  end

  logic field_clk;

  clock_gate field_gate (
      .clk(clk),
      .enable(advance && node_valid),
      .test_enable(test_mode),
      .gclk(field_clk)
  );

  always_ff @(posedge field_clk or negedge rst_n) begin
    if (!rst_n) begin
      field_last <= 1'b0;
      prefix_bits <= '0;
      root_position <= '0;
      root_one <= 1'b0;
      node_position <= '0;
      node_one <= 1'b0;
      leaf_position <= '0;
      leaf_one <= 1'b0;
      tail_position <= '0;
      tail_bits <= '0;
      tail_width <= '0;
      tail_joined <= 1'b0;
    end else begin
      field_last <= node_final;
      prefix_bits <= node_prefix;
      root_position <= node_root_position;
      root_one <= node_root_one;
      node_position <= node_position_next;
      node_one <= node_run_one;
      leaf_position <= leaf_position_next;
      leaf_one <= leaf_sends_one;
      tail_position <= leaf_position_next + 7'(leaf_sends_one);
      tail_bits <= tail;
      tail_width <= node_total_width;
      tail_joined <= leaf_position_next + 7'(leaf_sends_one) + 7'(node_total_width) <= 7'd40;
    end
  end

  // checks
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!emit_leaf || !have_leaf || target_subband >= subband);
      assert (!(step_valid && step_leaf) || own_width != 3'd0);
      assert (!start || !generating);
    end
  end

endmodule
