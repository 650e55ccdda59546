module tag_tree_coder (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,

    input  logic        start,
    input  logic [14:0] inclusion_nodes,
    input  logic [74:0] zero_nodes,

    input  logic        leaf_valid,
    output logic        leaf_ready,
    input  logic        leaf_included,
    input  logic [4:0]  leaf_passes,
    input  logic [4:0]  leaf_zero_planes,
    input  logic [12:0] leaf_kept,

    output logic        field_valid,
    input  logic        field_ready,
    output logic        field_last,
    output logic [2:0]  inclusion_bits,
    output logic [1:0]  inclusion_width,
    output logic [4:0]  root_zeros,
    output logic        root_one,
    output logic [4:0]  node_zeros,
    output logic        node_one,
    output logic [4:0]  leaf_zeros,
    output logic        leaf_one,
    output logic [30:0] tail_bits,
    output logic [4:0]  tail_width
);

  logic       advance;
  logic       take;
  logic       stage_clk;
  logic [5:0] code_block;

  // leaf input registers
  logic        input_valid;
  logic [5:0]  input_code_block;
  logic        input_included;
  logic [4:0]  input_passes;
  logic [4:0]  input_zero_planes;
  logic [12:0] input_kept;

  // root level registers
  logic        root_valid;
  logic        root_last;
  logic        root_included;
  logic [4:0]  root_zero_planes;
  logic [12:0] root_kept;
  logic        root_inclusion_bit;
  logic        root_inclusion_width;
  logic        root_inclusion_low;
  logic [4:0]  root_run_zeros;
  logic        root_run_one;
  logic [4:0]  root_zero_low;
  logic [8:0]  root_count_code;
  logic [3:0]  root_count_width;
  logic [3:0]  root_length_base;
  logic [3:0]  root_kept_bits;
  logic [1:0]  root_group;
  logic        root_first;
  logic        root_group_inclusion;
  logic [4:0]  root_group_bound;
  logic        root_group_below;

  // node level registers
  logic        node_valid;
  logic        node_last;
  logic        node_included;
  logic [4:0]  node_zero_planes;
  logic [12:0] node_kept;
  logic [1:0]  node_inclusion_bits;
  logic [1:0]  node_inclusion_width;
  logic        node_inclusion_low;
  logic [4:0]  node_root_zeros;
  logic        node_root_one;
  logic [4:0]  node_run_zeros;
  logic        node_run_one;
  logic [4:0]  node_zero_low;
  logic [8:0]  node_count_code;
  logic [3:0]  node_count_width;
  logic [10:0] node_lblock_code;
  logic [4:0]  node_total_width;
  logic [4:0]  node_kept_shift;

  // tree state of the subband being coded
  logic       inclusion_root_low;
  logic       inclusion_root_known;
  logic [4:0] zero_root_low;
  logic       zero_root_known;
  logic [3:0] inclusion_node_low;
  logic [3:0] inclusion_node_known;
  logic [4:0] zero_node_low [4];
  logic [3:0] zero_node_known;

  // pipeline moves as a whole when its output is free
  assign advance = !field_valid || field_ready;
  assign take = advance && leaf_valid && code_block != 6'd48 && !start;
  assign leaf_ready = take;

  clock_gate stage_gate (
      .clk(clk),
      .enable(advance || start),
      .test_enable(test_mode),
      .gclk(stage_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      code_block <= '0;
    else if (start)
      code_block <= '0;
    else if (take)
      code_block <= code_block + 6'd1;
  end

  // the leaf is registered here, so that the queue head select and the root level take a cycle each
  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_code_block <= '0;
      input_included <= 1'b0;
      input_passes <= '0;
      input_zero_planes <= '0;
      input_kept <= '0;
    end else begin
      input_valid <= take;
      input_code_block <= code_block;
      input_included <= leaf_included;
      input_passes <= leaf_passes;
      input_zero_planes <= leaf_zero_planes;
      input_kept <= leaf_kept;
    end
  end

  // node values of the subband being coded, node 4 the root
  logic [4:0] inclusion_value;
  logic [4:0] zero_value [5];

  always_comb begin
    for (int n = 0; n < 5; n++) begin
      case (input_code_block[5:4])
        2'd0: begin
          inclusion_value[n] = inclusion_nodes[n];
          zero_value[n] = zero_nodes[n * 5 +: 5];
        end
        2'd1: begin
          inclusion_value[n] = inclusion_nodes[5 + n];
          zero_value[n] = zero_nodes[25 + n * 5 +: 5];
        end
        default: begin
          inclusion_value[n] = inclusion_nodes[10 + n];
          zero_value[n] = zero_nodes[50 + n * 5 +: 5];
        end
      endcase
    end
  end

  // root level
  logic [3:0] leaf;
  logic       first_leaf;
  logic       inclusion_root_low_seen;
  logic       inclusion_root_known_seen;
  logic       inclusion_root_value;
  logic       inclusion_root_final;
  logic       inclusion_root_zero;
  logic       inclusion_root_one;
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

  assign leaf = input_code_block[3:0];
  assign first_leaf = leaf == 4'd0;

  assign inclusion_root_low_seen = first_leaf ? 1'b0 : inclusion_root_low;
  assign inclusion_root_known_seen = first_leaf ? 1'b0 : inclusion_root_known;
  assign inclusion_root_value = inclusion_value[4];
  assign inclusion_root_final = inclusion_root_low_seen | inclusion_root_value;
  assign inclusion_root_zero = inclusion_root_value & !inclusion_root_low_seen;
  assign inclusion_root_one = !inclusion_root_final & !inclusion_root_known_seen;

  assign zero_root_low_seen = first_leaf ? 5'd0 : zero_root_low;
  assign zero_root_known_seen = first_leaf ? 1'b0 : zero_root_known;
  assign zero_root_value = zero_value[4];
  // a node value above the zero bit-planes is at least one above them, so the bound fits five bits
  assign next_plane = input_zero_planes + 5'd1;
  assign zero_root_bound = (zero_root_value <= input_zero_planes) ? zero_root_value : next_plane;
  assign zero_root_final = (zero_root_low_seen > zero_root_bound) ? zero_root_low_seen : zero_root_bound;
  assign zero_root_below = zero_root_final <= input_zero_planes;

  // node operands that do not depend on the root
  assign leaf_group = {leaf[3], leaf[1]};
  assign zero_group_value = zero_value[{1'b0, leaf_group}];
  assign zero_group_value_below = zero_group_value <= input_zero_planes;

  // pass count codeword and length field size
  assign passes_plus_one = {1'b0, input_passes} + 6'd1;

  always_comb begin
    count_log = 3'd0;
    for (int i = 1; i < 6; i++)
      if (passes_plus_one[i])
        count_log = 3'(i);
  end

  always_comb begin
    kept_bits = 4'd0;
    for (int i = 0; i < 13; i++)
      if (input_kept[i])
        kept_bits = 4'(i + 1);
  end

  always_comb begin
    if (input_passes == 5'd0) begin
      count_code = 9'b0_0000_0000;
      count_width = 4'd1;
    end else if (input_passes == 5'd1) begin
      count_code = 9'b10_000_0000;
      count_width = 4'd2;
    end else if (input_passes < 5'd5) begin
      count_code = {2'b11, 2'(input_passes - 5'd2), 5'b00000};
      count_width = 4'd4;
    end else begin
      count_code = {4'b1111, input_passes - 5'd5};
      count_width = 4'd9;
    end
  end

  // leaf fields load on every step, and the valid bit marks a leaf
  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      root_valid <= 1'b0;
      root_last <= 1'b0;
      root_included <= 1'b0;
      root_zero_planes <= '0;
      root_kept <= '0;
      root_inclusion_bit <= 1'b0;
      root_inclusion_width <= 1'b0;
      root_inclusion_low <= 1'b0;
      root_run_zeros <= '0;
      root_run_one <= 1'b0;
      root_zero_low <= '0;
      root_count_code <= '0;
      root_count_width <= '0;
      root_length_base <= '0;
      root_kept_bits <= '0;
      root_group <= '0;
      root_first <= 1'b0;
      root_group_inclusion <= 1'b0;
      root_group_bound <= '0;
      root_group_below <= 1'b0;
    end else begin
      root_valid <= input_valid && !start;
      root_last <= input_code_block == 6'd47;
      root_included <= input_included;
      root_zero_planes <= input_zero_planes;
      root_kept <= input_kept;
      root_inclusion_bit <= inclusion_root_one;
      root_inclusion_width <= inclusion_root_zero | inclusion_root_one;
      root_inclusion_low <= inclusion_root_final;
      root_run_zeros <= input_included ? zero_root_final - zero_root_low_seen : 5'd0;
      root_run_one <= input_included & zero_root_below & !zero_root_known_seen;
      root_zero_low <= zero_root_final;
      root_count_code <= count_code;
      root_count_width <= count_width;
      root_length_base <= 4'd3 + {1'b0, count_log};
      root_kept_bits <= kept_bits;
      root_group <= leaf_group;
      root_first <= first_leaf;
      root_group_inclusion <= inclusion_value[{1'b0, leaf_group}];
      root_group_bound <= zero_group_value_below ? zero_group_value : next_plane;
      root_group_below <= zero_group_value_below;
    end
  end

  // tree state changes only for a leaf
  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      inclusion_root_low <= 1'b0;
      inclusion_root_known <= 1'b0;
      zero_root_low <= '0;
      zero_root_known <= 1'b0;
    end else if (input_valid) begin
      inclusion_root_low <= inclusion_root_final;
      inclusion_root_known <= inclusion_root_known_seen | !inclusion_root_final;
      zero_root_low <= input_included ? zero_root_final : zero_root_low_seen;
      zero_root_known <= input_included ? zero_root_known_seen | zero_root_below : zero_root_known_seen;
    end
  end

  // node level
  logic [3:0]  inclusion_node_low_seen;
  logic [3:0]  inclusion_node_known_seen;
  logic        inclusion_group_start;
  logic        inclusion_group_known;
  logic        inclusion_group_value;
  logic        inclusion_group_final;
  logic        inclusion_group_zero;
  logic        inclusion_group_one;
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

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      inclusion_node_low_seen[i] = root_first ? 1'b0 : inclusion_node_low[i];
      inclusion_node_known_seen[i] = root_first ? 1'b0 : inclusion_node_known[i];
      zero_node_low_seen[i] = root_first ? 5'd0 : zero_node_low[i];
      zero_node_known_seen[i] = root_first ? 1'b0 : zero_node_known[i];
    end
  end

  assign inclusion_group_start = root_inclusion_low | inclusion_node_low_seen[root_group];
  assign inclusion_group_known = inclusion_node_known_seen[root_group];
  assign inclusion_group_value = root_group_inclusion;
  assign inclusion_group_final = inclusion_group_start | inclusion_group_value;
  assign inclusion_group_zero = inclusion_group_value & !inclusion_group_start;
  assign inclusion_group_one = !inclusion_group_final & !inclusion_group_known;

  // the final low is below the threshold only if both the incoming low and the node value are
  assign zero_group_start = (root_zero_low > zero_node_low_seen[root_group]) ? root_zero_low : zero_node_low_seen[root_group];
  assign zero_group_known = zero_node_known_seen[root_group];
  assign zero_group_final = (zero_group_start > root_group_bound) ? zero_group_start : root_group_bound;
  assign zero_group_zeros = (zero_group_start < root_group_bound) ? root_group_bound - zero_group_start : 5'd0;
  assign zero_group_below = root_group_below && zero_group_start <= root_zero_planes;

  assign length_width = (root_kept_bits > root_length_base) ? root_kept_bits : root_length_base;
  assign lblock_missing = length_width - root_length_base;
  assign total_width = 5'(root_count_width) + 5'(lblock_missing) + 5'd1 + 5'(length_width);

  always_comb begin
    for (int i = 0; i < 11; i++)
      lblock_code[10 - i] = 4'(i) < lblock_missing;
  end

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      node_valid <= 1'b0;
      node_last <= 1'b0;
      node_included <= 1'b0;
      node_zero_planes <= '0;
      node_kept <= '0;
      node_inclusion_bits <= '0;
      node_inclusion_width <= '0;
      node_inclusion_low <= 1'b0;
      node_root_zeros <= '0;
      node_root_one <= 1'b0;
      node_run_zeros <= '0;
      node_run_one <= 1'b0;
      node_zero_low <= '0;
      node_count_code <= '0;
      node_count_width <= '0;
      node_lblock_code <= '0;
      node_total_width <= '0;
      node_kept_shift <= '0;
    end else begin
      node_valid <= root_valid && !start;
      node_last <= root_last;
      node_included <= root_included;
      node_zero_planes <= root_zero_planes;
      node_kept <= root_kept;
      if (inclusion_group_zero | inclusion_group_one) begin
        node_inclusion_bits <= {root_inclusion_bit, inclusion_group_one};
        node_inclusion_width <= {1'b0, root_inclusion_width} + 2'd1;
      end else begin
        node_inclusion_bits <= {1'b0, root_inclusion_bit};
        node_inclusion_width <= {1'b0, root_inclusion_width};
      end
      node_inclusion_low <= inclusion_group_final;
      node_root_zeros <= root_run_zeros;
      node_root_one <= root_run_one;
      node_run_zeros <= root_included ? zero_group_zeros : 5'd0;
      node_run_one <= root_included & zero_group_below & !zero_group_known;
      node_zero_low <= zero_group_final;
      node_count_code <= root_count_code;
      node_count_width <= root_count_width;
      node_lblock_code <= lblock_code;
      node_total_width <= root_included ? total_width : 5'd0;
      node_kept_shift <= 5'd31 - total_width;
    end
  end

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      inclusion_node_low <= '0;
      inclusion_node_known <= '0;
      zero_node_known <= '0;
      for (int i = 0; i < 4; i++)
        zero_node_low[i] <= '0;
    end else if (root_valid) begin
      for (int i = 0; i < 4; i++) begin
        if (2'(i) == root_group) begin
          inclusion_node_low[i] <= inclusion_group_final;
          inclusion_node_known[i] <= inclusion_group_known | !inclusion_group_final;
          zero_node_low[i] <= root_included ? zero_group_final : zero_node_low_seen[i];
          zero_node_known[i] <= root_included ? zero_group_known | zero_group_below : zero_group_known;
        end else begin
          inclusion_node_low[i] <= inclusion_node_low_seen[i];
          inclusion_node_known[i] <= inclusion_node_known_seen[i];
          zero_node_low[i] <= zero_node_low_seen[i];
          zero_node_known[i] <= zero_node_known_seen[i];
        end
      end
    end
  end

  // leaf level
  logic        inclusion_leaf_value;
  logic        inclusion_leaf_zero;
  logic        inclusion_leaf_one;
  logic [4:0]  zero_leaf_final;
  logic [30:0] tail;

  assign inclusion_leaf_value = !node_included;
  assign inclusion_leaf_zero = inclusion_leaf_value & !node_inclusion_low;
  assign inclusion_leaf_one = !inclusion_leaf_value & !node_inclusion_low;
  assign zero_leaf_final = (node_zero_low > node_zero_planes) ? node_zero_low : node_zero_planes;

  assign tail = {node_count_code, 22'd0}
      | ({node_lblock_code, 20'd0} >> node_count_width)
      | (31'(node_kept) << node_kept_shift);

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      field_valid <= 1'b0;
      field_last <= 1'b0;
      inclusion_bits <= '0;
      inclusion_width <= '0;
      root_zeros <= '0;
      root_one <= 1'b0;
      node_zeros <= '0;
      node_one <= 1'b0;
      leaf_zeros <= '0;
      leaf_one <= 1'b0;
      tail_bits <= '0;
      tail_width <= '0;
    end else begin
      field_valid <= node_valid && !start;
      field_last <= node_last;
      if (inclusion_leaf_zero | inclusion_leaf_one) begin
        inclusion_bits <= {node_inclusion_bits, inclusion_leaf_one};
        inclusion_width <= node_inclusion_width + 2'd1;
      end else begin
        inclusion_bits <= {1'b0, node_inclusion_bits};
        inclusion_width <= node_inclusion_width;
      end
      root_zeros <= node_root_zeros;
      root_one <= node_root_one;
      node_zeros <= node_run_zeros;
      node_one <= node_run_one;
      leaf_zeros <= node_included ? zero_leaf_final - node_zero_low : 5'd0;
      leaf_one <= node_included & (node_zero_low <= node_zero_planes);
      tail_bits <= tail;
      tail_width <= node_total_width;
    end
  end

endmodule
