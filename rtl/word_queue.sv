module word_queue #(
    parameter int WIDTH = 29,
    parameter int DEPTH = 4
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

  localparam int BITS = $clog2(DEPTH);

  logic [WIDTH-1:0] entry [DEPTH];
  logic [BITS:0]    write_pointer;
  logic [BITS:0]    read_pointer;
  logic [DEPTH-1:0] read_select;

  // one gated register per entry, loaded straight from the memory output
  for (genvar i = 0; i < DEPTH; i++) begin : entries
    logic entry_clk;

    clock_gate entry_gate (
        .clk(clk),
        .enable(push && write_pointer[BITS-1:0] == BITS'(i)),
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
      read_select <= DEPTH'(1);
    end else begin
      if (push)
        write_pointer <= write_pointer + 1'b1;
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
    end
  end

  // one-hot copy of the read pointer selects the head
  always_comb begin
    head_data = '0;
    for (int i = 0; i < DEPTH; i++)
      if (read_select[i])
        head_data |= entry[i];
  end

  assign head_valid = write_pointer != read_pointer;

  assert property (@(posedge clk) disable iff (!rst_n) !push || write_pointer - read_pointer != (BITS+1)'(DEPTH))
    else $error("word queue overflow");

  assert property (@(posedge clk) disable iff (!rst_n) !pop || head_valid)
    else $error("word queue underflow");

endmodule
