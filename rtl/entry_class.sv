// Entry class
module entry_class
  import hat_pkg::*;
(
  input  logic [63:0] entry,
  output logic [1:0]  entry_class
);

  logic [3:0] occupied;

  // mark the slots in use
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      occupied[s] = (entry[15*s +: 11] != 11'd0);
    end
  end

  // classify
  always_comb begin
    if (entry[63]) begin
      entry_class = CLASS_SHARED;
    end else begin
      case (occupied)
        4'b0000: entry_class = CLASS_COLD;
        4'b0001, 4'b0010, 4'b0100, 4'b1000: entry_class = CLASS_OWNED;
        default: entry_class = CLASS_SHARED;
      endcase
    end
  end

endmodule
