// Bank input queue

module rlp_bank_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 16
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             test_enable,
  input  logic             push_valid,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  wire  [DEPTH-1:0][WIDTH-1:0] entries;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic                    empty;
  logic                    store;
  logic                    take;

  // Pass the incoming op straight to the head when the queue is empty
  assign empty = (count == '0);
  assign head_valid = !empty || push_valid;
  assign head_data = empty ? push_data : entries[read_pointer];

  assign store = push_valid && !(empty && pop);
  assign take = pop && !empty;

  // Store entries, each behind its own clock gate
  // An entry takes every push at the write pointer. On a bypass (empty and
  // popped in the same cycle) the pointer stays, so that entry is written
  // again before it is read. Leaving the bypass out of the enable keeps the
  // issue decision off the gate's enable path.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_enable;
    logic             entry_clock;
    logic [WIDTH-1:0] stored;

    assign entry_enable = !reset_n || (push_valid && write_pointer == POINTER_BITS'(entry));

    rlp_clock_gate u_gate (
      .clk_in     (clk),
      .enable     (entry_enable),
      .test_enable(test_enable),
      .clk_out    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (!reset_n) begin
        stored <= '0;
      end else begin
        stored <= push_data;
      end
    end

    assign entries[entry] = stored;
  end

  // Advance pointers and count
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      count         <= '0;
    end else begin
      if (store) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (take) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_BITS'(store) - COUNT_BITS'(take);
    end
  end

endmodule
