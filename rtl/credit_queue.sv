// Credit queue at the spine end of a slice link
module credit_queue #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             pop,
  output logic             credit
);

  localparam int POINTER_BITS = (DEPTH > 8) ? 4 : (DEPTH > 4) ? 3 : (DEPTH > 2) ? 2 : 1;
  localparam int COUNT_BITS = POINTER_BITS + 1;

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic [WIDTH-1:0]        entry [DEPTH];

  // write the entries straight from the link
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             write_enable;
    logic             entry_clk;
    logic [WIDTH-1:0] stored;

    assign write_enable = in_valid && (write_pointer == POINTER_BITS'(i));

    clock_gate u_gate (
      .clk       (clk),
      .enable    (write_enable),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= in_data;
    end

    assign entry[i] = stored;
  end

  // read the oldest entry
  assign out_valid = count != '0;
  assign out_data = entry[read_pointer];

  // track pointers, occupancy and credits
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      credit <= 1'b0;
    end else begin
      if (in_valid) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_BITS'(in_valid) - COUNT_BITS'(pop);
      credit <= pop;
    end
  end

endmodule
