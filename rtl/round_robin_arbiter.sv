// Round-robin arbiter
module round_robin_arbiter #(
  parameter int N = 8
) (
  input  logic         clk,
  input  logic         reset,
  input  logic [N-1:0] request,
  input  logic         enable,
  output logic [N-1:0] grant
);

  logic [N-1:0] mask;
  logic [N-1:0] masked;
  logic [N-1:0] first_masked;
  logic [N-1:0] first_any;
  logic [N-1:0] choice;

  // prefer the requests above the last grant
  assign masked = request & mask;
  assign first_masked = masked & (~masked + 1'b1);
  assign first_any = request & (~request + 1'b1);
  assign choice = (masked != '0) ? first_masked : first_any;
  assign grant = enable ? choice : '0;

  // move the priority past the granted requester
  always_ff @(posedge clk) begin
    if (reset) begin
      mask <= '0;
    end else if (grant != '0) begin
      mask <= ~((grant << 1) - 1'b1);
    end
  end

endmodule
