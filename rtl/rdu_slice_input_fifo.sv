module rdu_slice_input_fifo #(
  parameter int WIDTH = 114,
  parameter int DEPTH = 11
) (
  input  logic             clk,
  input  logic             reset,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             bypass,

  output logic             empty,
  output logic [WIDTH-1:0] front_data,
  input  logic             pull
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]        store [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic                    keep;

  // a pushed beat is written even when it bypasses to the head, into the
  // place after the tail, so the data enables do not wait for the steering.
  assign keep = push & ~bypass;
  assign empty = (count == '0);
  assign front_data = store[read_pointer];

  always_ff @(posedge clk) begin
    if (push) begin
      store[write_pointer] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (keep) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pull) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_BITS'(keep) - COUNT_BITS'(pull);
    end
  end

  // the checks start after the first reset cycle: until then every register
  // holds an arbitrary value in a gate-level run; synthesis drops the checks
  // and with them this flag
  logic checks_on;
  initial checks_on = 1'b0;
  always_ff @(posedge clk) begin
    if (reset) begin
      checks_on <= 1'b1;
    end
  end

  // a beat sent without a credit overwrites a held beat
  always_ff @(posedge clk) begin
    if (checks_on && !reset) begin
      assert (!(push && !pull && count == COUNT_BITS'(DEPTH)))
        else $error("slice input fifo overflow");
      assert (!(pull && empty))
        else $error("empty slice input fifo read");
    end
  end

endmodule
