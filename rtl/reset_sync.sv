// Reset synchronizer
module reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic reset_n_async,
  output logic reset
);

  logic [STAGES-1:0] stage;

  // Both edges of the pin pass through the chain, because the scan flops
  // of the kit have no asynchronous reset.
  always_ff @(posedge clk) begin
    stage <= {stage[STAGES-2:0], reset_n_async};
  end

  assign reset = !stage[STAGES-1];

endmodule
