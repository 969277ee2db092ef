// Output port register with a spare entry
module port_buffer #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             full,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             main_load;
  logic             main_enable;
  logic             spare_clk;

  // Upstream sees only the spare flag, so the ready input reaches no
  // further than the enable of the port register and the two flags.
  assign full = spare_valid;
  assign main_load = !out_valid || out_ready;
  assign main_enable = main_load && (spare_valid || push);

  // Load the port register through an enable, not a clock gate. The ready
  // input arrives late, and a clock gate takes its enable before the
  // registers' clock edge, by the depth of the tree below it.
  always_ff @(posedge clk) begin
    if (main_enable) begin
      out_data <= spare_valid ? spare_data : push_data;
    end
  end

  // load the spare entry on every push while it is free
  clock_gate u_spare_gate (
    .clk       (clk),
    .enable    (push && !spare_valid),
    .scan_en   (scan_en),
    .gated_clk (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= push_data;
  end

  // track the occupancy
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (main_load) begin
        out_valid <= spare_valid || push;
      end
      spare_valid <= !main_load && (spare_valid || push);
    end
  end

endmodule
