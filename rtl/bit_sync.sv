// Level synchronizer
module bit_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic data_async,
  output logic data
);

  logic [STAGES-1:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[STAGES-2:0], data_async};
  end

  assign data = stage[STAGES-1];

endmodule
