module word_queue #(
    parameter int WIDTH = 29
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_mode,

    input  logic             push,
    input  logic [WIDTH-1:0] push_data,
    input  logic             pop,
    output logic             head_valid,
    output logic [WIDTH-1:0] head_data
);

  logic [WIDTH-1:0] entry [4];
  logic [2:0]       write_pointer;
  logic [2:0]       read_pointer;
  logic [3:0]       read_select;

  // one gated register per entry, loaded straight from the memory output
  for (genvar i = 0; i < 4; i++) begin : entries
    logic entry_clk;

    clock_gate entry_gate (
        .clk(clk),
        .enable(push && write_pointer[1:0] == 2'(i)),
        .test_enable(test_mode),
        .gclk(entry_clk)
    );

    logic [WIDTH-1:0] word;

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n)
        word <= '0;
      else
        word <= push_data;
    end

    assign entry[i] = word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      read_select <= 4'b0001;
    end else begin
      if (push)
        write_pointer <= write_pointer + 3'd1;
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
        read_select <= {read_select[2:0], read_select[3]};
      end
    end
  end

  // one-hot copy of the read pointer selects the head
  always_comb begin
    head_data = '0;
    for (int i = 0; i < 4; i++)
      if (read_select[i])
        head_data |= entry[i];
  end

  assign head_valid = write_pointer != read_pointer;

  assert property (@(posedge clk) disable iff (!rst_n) !push || write_pointer - read_pointer != 3'd4)
    else $error("word queue overflow");

  assert property (@(posedge clk) disable iff (!rst_n) !pop || head_valid)
    else $error("word queue underflow");

endmodule
