// Event counter
module event_counter #(
  parameter int EVENTS = 8
) (
  input  logic              clk,
  input  logic              reset,
  input  logic [EVENTS-1:0] events,
  output logic [31:0]       value
);

  localparam int STEP_BITS = (EVENTS > 7) ? 4 : (EVENTS > 3) ? 3 : (EVENTS > 1) ? 2 : 1;

  logic [STEP_BITS-1:0] sum;
  logic [STEP_BITS-1:0] step;

  // count the events of one cycle
  always_comb begin
    sum = '0;
    for (int i = 0; i < EVENTS; i++) begin
      sum = sum + STEP_BITS'(events[i]);
    end
  end

  // add one cycle later to keep the adder off the event paths
  always_ff @(posedge clk) begin
    if (reset) begin
      step <= '0;
      value <= '0;
    end else begin
      step <= sum;
      value <= value + 32'(step);
    end
  end

endmodule
