module body_reader (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,

    input  logic        start,
    input  logic        enable,

    input  logic        summary_valid,
    output logic        summary_ready,
    input  logic        summary_included,
    input  logic [12:0] summary_bytes,

    output logic        rd_valid,
    input  logic        rd_ready,
    output logic [10:0] rd_addr,
    input  logic        rsp_valid,
    input  logic [63:0] rsp_data,
    output logic [14:0] rb_free_ptr,

    output logic [1:0]  byte_count,
    output logic [7:0]  byte_first,
    output logic [7:0]  byte_second,
    output logic        done
);

  logic        busy;
  logic [14:0] position;
  logic [5:0]  code_block;
  logic        second_word;
  logic        included;
  logic [12:0] kept;
  logic        segment_active;
  logic [14:0] segment_pointer;
  logic [12:0] segment_left;

  // response ring, one rate-buffer word per entry
  logic [14:0] entry_end [4];
  logic [2:0]  entry_first [4];
  logic [2:0]  entry_left [4];
  logic [63:0] entry_data [4];
  logic [2:0]  issue_pointer;
  logic [2:0]  fill_pointer;
  logic [2:0]  head_pointer;

  // summaries arrive as word A then word B of each code-block
  logic take_a;
  logic take_b;
  logic walked;

  assign walked = code_block == 6'd48;
  assign take_a = busy && !walked && !second_word && summary_valid;
  assign take_b = busy && !walked && second_word && summary_valid && !segment_active;
  assign summary_ready = take_a || take_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_block <= '0;
      second_word <= 1'b0;
      included <= 1'b0;
      kept <= '0;
      position <= '0;
    end else if (start) begin
      code_block <= '0;
      second_word <= 1'b0;
    end else begin
      if (take_a) begin
        included <= summary_included && summary_bytes != 13'd0;
        kept <= summary_bytes;
        second_word <= 1'b1;
      end
      if (take_b) begin
        position <= position + 15'(summary_bytes);
        second_word <= 1'b0;
        code_block <= code_block + 6'd1;
      end
    end
  end

  // read issue, at most one word per cycle
  logic        ring_full;
  logic        request_free;
  logic        issue;
  logic [3:0]  word_room;
  logic [3:0]  word_take;
  logic [2:0]  word_first;
  logic [14:0] word_end;

  assign ring_full = issue_pointer - head_pointer == 3'd4;
  assign request_free = !rd_valid || rd_ready;
  assign issue = segment_active && request_free && !ring_full;
  assign word_first = segment_pointer[2:0];
  assign word_room = 4'd8 - {1'b0, word_first};
  assign word_take = (segment_left >= 13'(word_room)) ? word_room : segment_left[3:0];
  assign word_end = segment_pointer + 15'(word_take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_active <= 1'b0;
      segment_pointer <= '0;
      segment_left <= '0;
      rd_valid <= 1'b0;
      rd_addr <= '0;
      issue_pointer <= '0;
    end else begin
      if (take_b) begin
        segment_active <= included;
        segment_pointer <= position;
        segment_left <= kept;
      end else if (issue) begin
        segment_pointer <= word_end;
        segment_left <= segment_left - 13'(word_take);
        if (segment_left == 13'(word_take))
          segment_active <= 1'b0;
      end
      if (issue) begin
        rd_valid <= 1'b1;
        rd_addr <= segment_pointer[13:3];
        issue_pointer <= issue_pointer + 3'd1;
      end else if (rd_ready) begin
        rd_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++)
        entry_end[i] <= '0;
    end else if (issue) begin
      entry_end[issue_pointer[1:0]] <= word_end;
    end
  end

  // response data, one gated register per entry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      fill_pointer <= '0;
    else if (rsp_valid)
      fill_pointer <= fill_pointer + 3'd1;
  end

  for (genvar i = 0; i < 4; i++) begin : entries
    logic entry_clk;

    clock_gate entry_gate (
        .clk(clk),
        .enable(rsp_valid && fill_pointer[1:0] == 2'(i)),
        .test_enable(test_mode),
        .gclk(entry_clk)
    );

    logic [63:0] data;

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n)
        data <= '0;
      else
        data <= rsp_data;
    end

    assign entry_data[i] = data;
  end

  // byte extraction, two bytes per cycle across entry boundaries
  logic [3:0]  head_select;
  logic [3:0]  next_select;
  logic [1:0]  head;
  logic [1:0]  next;
  logic [2:0]  arrived;
  logic        head_ready;
  logic        next_ready;
  logic [7:0]  entry_byte [4];
  logic [7:0]  entry_after [4];
  logic [2:0]  head_first;
  logic [2:0]  head_left;
  logic [2:0]  next_first;
  logic [2:0]  next_left;
  logic [7:0]  head_byte;
  logic [7:0]  head_after;
  logic [7:0]  next_byte;
  logic        head_single;
  logic        take_two;
  logic        pop_head;
  logic        pop_next;
  logic [7:0]  first_byte;
  logic [7:0]  second_byte;

  assign head = head_pointer[1:0];
  assign next = head + 2'd1;
  assign next_select = {head_select[2:0], head_select[3]};
  assign arrived = fill_pointer - head_pointer;
  assign head_ready = arrived != 3'd0;
  assign next_ready = arrived > 3'd1;

  // each entry picks its own bytes, then the one-hot head picks the entry
  always_comb begin
    head_first = '0;
    head_left = '0;
    next_first = '0;
    next_left = '0;
    head_byte = '0;
    head_after = '0;
    next_byte = '0;
    for (int i = 0; i < 4; i++) begin
      entry_byte[i] = entry_data[i][6'd63 - {entry_first[i], 3'd0} -: 8];
      entry_after[i] = entry_data[i][6'd55 - {entry_first[i], 3'd0} -: 8];
      if (head_select[i]) begin
        head_first |= entry_first[i];
        head_left |= entry_left[i];
        head_byte |= entry_byte[i];
        head_after |= entry_after[i];
      end
      if (next_select[i]) begin
        next_first |= entry_first[i];
        next_left |= entry_left[i];
        next_byte |= entry_byte[i];
      end
    end
  end

  assign head_single = head_left == 3'd0;
  assign first_byte = head_byte;
  assign second_byte = head_single ? next_byte : head_after;

  assign take_two = enable && head_ready && (!head_single || next_ready);
  assign pop_head = enable && head_ready && head_left < 3'd2;
  assign pop_next = take_two && head_single && next_left == 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_pointer <= '0;
      head_select <= 4'b0001;
      for (int i = 0; i < 4; i++) begin
        entry_first[i] <= '0;
        entry_left[i] <= '0;
      end
    end else begin
      if (issue) begin
        entry_first[issue_pointer[1:0]] <= word_first;
        entry_left[issue_pointer[1:0]] <= 3'(word_take - 4'd1);
      end
      if (take_two && !pop_head) begin
        entry_first[head] <= head_first + 3'd2;
        entry_left[head] <= head_left - 3'd2;
      end
      if (take_two && head_single && !pop_next) begin
        entry_first[next] <= next_first + 3'd1;
        entry_left[next] <= next_left - 3'd1;
      end
      head_pointer <= head_pointer + 3'(pop_head) + 3'(pop_next);
      if (pop_next)
        head_select <= {head_select[1:0], head_select[3:2]};
      else if (pop_head)
        head_select <= next_select;
    end
  end

  // bytes out
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_count <= '0;
      byte_first <= '0;
      byte_second <= '0;
    end else begin
      byte_count <= '0;
      if (enable && head_ready) begin
        byte_count <= take_two ? 2'd2 : 2'd1;
        byte_first <= first_byte;
        byte_second <= second_byte;
      end
    end
  end

  // free space behind the bytes already sent, and the whole precinct at the end
  logic finished;

  assign finished = busy && walked && !segment_active && !rd_valid
      && issue_pointer == head_pointer && byte_count == 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      rb_free_ptr <= '0;
    end else begin
      done <= finished;
      if (start)
        busy <= 1'b1;
      else if (finished)
        busy <= 1'b0;
      if (finished)
        rb_free_ptr <= position;
      else if (pop_next)
        rb_free_ptr <= entry_end[next];
      else if (pop_head)
        rb_free_ptr <= entry_end[head];
    end
  end

  // two bytes per cycle whenever two have arrived and the output is open
  function automatic int arrived_bytes();
    int sum = 0;
    for (int i = 0; i < 4; i++)
      if (3'(i) < arrived)
        sum += int'(entry_left[head + 2'(i)]) + 1;
    return sum;
  endfunction

  assert property (@(posedge clk) disable iff (!rst_n) !(enable && arrived_bytes() >= 2) || take_two)
    else $error("body reader took fewer than two bytes");

  assert property (@(posedge clk) disable iff (!rst_n) !rsp_valid || fill_pointer != issue_pointer)
    else $error("rate-buffer response without a request");

endmodule
