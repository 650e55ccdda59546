module body_reader (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,

    input  logic        start,
    input  logic [5:0]  start_count,
    input  logic [13:0] start_written,
    output logic        issue_idle,

    input  logic        summary_valid,
    output logic        summary_ready,
    input  logic [13:0] summary_offset,
    input  logic [12:0] summary_bytes,

    output logic        rd_valid,
    input  logic        rd_ready,
    output logic [10:0] rd_addr,
    input  logic        rsp_valid,
    input  logic [63:0] rsp_data,
    output logic [14:0] rb_free_ptr,

    input  logic        body_phase,
    input  logic        enable,
    output logic [1:0]  byte_count,
    output logic [7:0]  byte_first,
    output logic [7:0]  byte_second,
    output logic        done
);

  // issue side, which may run one precinct ahead of the bytes sent
  logic        issue_busy;
  logic [14:0] position;
  logic [5:0]  words_left;
  logic [1:0]  issue_precinct;
  logic [14:0] precinct_end [2];
  logic        segment_active;
  logic [14:0] segment_pointer;
  logic [12:0] segment_left;
  logic        take;
  logic        issue_finish;

  // response ring, one rate-buffer word per entry
  logic [14:0] entry_end [4];
  logic [2:0]  entry_first [4];
  logic [2:0]  entry_left [4];
  logic [3:0]  entry_tag;
  logic [63:0] entry_data [4];
  logic [2:0]  issue_pointer;
  logic [2:0]  fill_pointer;
  logic [2:0]  head_pointer;

  assign issue_idle = ~issue_busy;
  assign take = issue_busy && words_left != 6'd0 && summary_valid && !segment_active;
  assign summary_ready = take;
  assign issue_finish = issue_busy && words_left == 6'd0 && !segment_active;

  logic issue_clk;

  clock_gate issue_gate (
      .clk(clk),
      .enable(start || issue_finish || take),
      .test_enable(test_mode),
      .gclk(issue_clk)
  );

  always_ff @(posedge issue_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_busy <= 1'b0;
      words_left <= '0;
      position <= '0;
      issue_precinct <= '0;
    end else begin
      if (start) begin
        issue_busy <= 1'b1;
        words_left <= start_count;
      end else if (issue_finish) begin
        issue_busy <= 1'b0;
        position <= precinct_end[issue_precinct[0]];
        issue_precinct <= issue_precinct + 2'd1;
      end else if (take) begin
        words_left <= words_left - 6'd1;
      end
    end
  end

  // end of each precinct in the rate buffer
  logic [14:0] start_end;

  assign start_end = position + 15'(start_written);

  for (genvar i = 0; i < 2; i++) begin : precincts
    logic end_clk;

    clock_gate end_gate (
        .clk(clk),
        .enable(start && issue_precinct[0] == 1'(i)),
        .test_enable(test_mode),
        .gclk(end_clk)
    );

    logic [14:0] end_pointer;

    always_ff @(posedge end_clk or negedge rst_n) begin
      if (!rst_n)
        end_pointer <= '0;
      else
        end_pointer <= start_end;
    end

    assign precinct_end[i] = end_pointer;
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

  logic segment_clk;

  clock_gate segment_gate (
      .clk(clk),
      .enable(take || issue),
      .test_enable(test_mode),
      .gclk(segment_clk)
  );

  always_ff @(posedge segment_clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_active <= 1'b0;
      segment_pointer <= '0;
      segment_left <= '0;
    end else if (take) begin
      segment_active <= summary_bytes != 13'd0;
      segment_pointer <= position + 15'(summary_offset);
      segment_left <= summary_bytes;
    end else begin
      segment_pointer <= word_end;
      segment_left <= segment_left - 13'(word_take);
      if (segment_left == 13'(word_take))
        segment_active <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      rd_valid <= 1'b0;
    else if (issue)
      rd_valid <= 1'b1;
    else if (rd_ready)
      rd_valid <= 1'b0;
  end

  logic read_clk;

  clock_gate read_gate (
      .clk(clk),
      .enable(issue),
      .test_enable(test_mode),
      .gclk(read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_addr <= '0;
      issue_pointer <= '0;
    end else begin
      rd_addr <= segment_pointer[13:3];
      issue_pointer <= issue_pointer + 3'd1;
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
    logic request_clk;

    clock_gate request_gate (
        .clk(clk),
        .enable(issue && issue_pointer[1:0] == 2'(i)),
        .test_enable(test_mode),
        .gclk(request_clk)
    );

    logic [14:0] end_pointer;
    logic        tag;

    always_ff @(posedge request_clk or negedge rst_n) begin
      if (!rst_n) begin
        end_pointer <= '0;
        tag <= 1'b0;
      end else begin
        end_pointer <= word_end;
        tag <= issue_precinct[0];
      end
    end

    assign entry_end[i] = end_pointer;
    assign entry_tag[i] = tag;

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

  // byte extraction, two bytes per cycle across entry boundaries, never across precincts
  logic [1:0]  body_precinct;
  logic [3:0]  head_select;
  logic [3:0]  next_select;
  logic [1:0]  head;
  logic [1:0]  next;
  logic [2:0]  arrived;
  logic        head_tag;
  logic        next_tag;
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
  logic        open;
  logic        take_two;
  logic        pop_head;
  logic        pop_next;
  logic [7:0]  first_byte;
  logic [7:0]  second_byte;

  assign head = head_pointer[1:0];
  assign next = head + 2'd1;
  assign next_select = {head_select[2:0], head_select[3]};
  assign arrived = fill_pointer - head_pointer;
  assign head_ready = arrived != 3'd0 && head_tag == body_precinct[0];
  assign next_ready = arrived > 3'd1 && next_tag == body_precinct[0];

  // each entry picks its own bytes, then the one-hot head picks the entry
  always_comb begin
    head_first = '0;
    head_left = '0;
    next_first = '0;
    next_left = '0;
    head_byte = '0;
    head_after = '0;
    next_byte = '0;
    head_tag = 1'b0;
    next_tag = 1'b0;
    for (int i = 0; i < 4; i++) begin
      entry_byte[i] = entry_data[i][6'd63 - {entry_first[i], 3'd0} -: 8];
      entry_after[i] = entry_data[i][6'd55 - {entry_first[i], 3'd0} -: 8];
      if (head_select[i]) begin
        head_first |= entry_first[i];
        head_left |= entry_left[i];
        head_byte |= entry_byte[i];
        head_after |= entry_after[i];
        head_tag |= entry_tag[i];
      end
      if (next_select[i]) begin
        next_first |= entry_first[i];
        next_left |= entry_left[i];
        next_byte |= entry_byte[i];
        next_tag |= entry_tag[i];
      end
    end
  end

  assign head_single = head_left == 3'd0;
  assign first_byte = head_byte;
  assign second_byte = head_single ? next_byte : head_after;

  // the cycle after a body ends belongs to the frame before, so no byte is taken in it
  assign open = enable && !done;
  assign take_two = open && head_ready && (!head_single || next_ready);
  assign pop_head = open && head_ready && head_left < 3'd2;
  assign pop_next = take_two && head_single && next_left == 3'd0;

  // entries change only on an issue or while the output is open
  logic extract_clk;

  clock_gate extract_gate (
      .clk(clk),
      .enable(issue || open),
      .test_enable(test_mode),
      .gclk(extract_clk)
  );

  always_ff @(posedge extract_clk or negedge rst_n) begin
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
    if (!rst_n)
      byte_count <= '0;
    else if (open && head_ready)
      byte_count <= take_two ? 2'd2 : 2'd1;
    else
      byte_count <= '0;
  end

  logic bytes_clk;

  clock_gate bytes_gate (
      .clk(clk),
      .enable(enable),
      .test_enable(test_mode),
      .gclk(bytes_clk)
  );

  always_ff @(posedge bytes_clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_first <= '0;
      byte_second <= '0;
    end else if (open && head_ready) begin
      byte_first <= first_byte;
      byte_second <= second_byte;
    end
  end

  // the body ends once its precinct is issued and its last entry has gone; the whole precinct is then free
  logic entries_left;
  logic finished;

  assign entries_left = issue_pointer != head_pointer && head_tag == body_precinct[0];
  assign finished = body_phase && !done && issue_precinct != body_precinct && !entries_left
      && byte_count == 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      body_precinct <= '0;
      done <= 1'b0;
    end else begin
      done <= finished;
      if (finished)
        body_precinct <= body_precinct + 2'd1;
    end
  end

  logic free_clk;

  clock_gate free_gate (
      .clk(clk),
      .enable(body_phase),
      .test_enable(test_mode),
      .gclk(free_clk)
  );

  always_ff @(posedge free_clk or negedge rst_n) begin
    if (!rst_n)
      rb_free_ptr <= '0;
    else if (finished)
      rb_free_ptr <= precinct_end[body_precinct[0]];
    else if (pop_next)
      rb_free_ptr <= entry_end[next];
    else if (pop_head)
      rb_free_ptr <= entry_end[head];
  end

  // two bytes per cycle whenever two of the precinct have arrived and the output is open
  function automatic int arrived_bytes();
    int sum = 0;
    for (int i = 0; i < 4; i++)
      if (3'(i) < arrived && entry_tag[head + 2'(i)] == body_precinct[0])
        sum += int'(entry_left[head + 2'(i)]) + 1;
    return sum;
  endfunction

  assert property (@(posedge clk) disable iff (!rst_n) !(open && arrived_bytes() >= 2) || take_two)
    else $error("body reader took fewer than two bytes");

  assert property (@(posedge clk) disable iff (!rst_n) !rsp_valid || fill_pointer != issue_pointer)
    else $error("rate-buffer response without a request");

  assert property (@(posedge clk) disable iff (!rst_n) !start || !issue_busy)
    else $error("body reader started while issuing");

  assert property (@(posedge clk) disable iff (!rst_n) issue_precinct - body_precinct <= 2'd2)
    else $error("body reader more than two precincts ahead");

endmodule
