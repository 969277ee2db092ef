// Entry summary
module entry_summary
  import hat_pkg::*;
(
  input  logic [63:0] entry,
  output logic [1:0]  entry_class,
  output logic [3:0]  owner,
  output logic [19:0] total
);

  logic [3:0]  occupied;
  logic [13:0] count_sum;

  // count the slots in use
  always_comb begin
    count_sum = 14'd0;
    for (int s = 0; s < 4; s++) begin
      occupied[s] = (entry[15*s +: 11] != 11'd0);
      count_sum = count_sum + 14'(entry[15*s +: 11]);
    end
  end

  // classify
  always_comb begin
    owner = 4'd0;
    if (entry[63]) begin
      entry_class = CLASS_SHARED;
    end else begin
      case (occupied)
        4'b0000: entry_class = CLASS_COLD;
        4'b0001, 4'b0010, 4'b0100, 4'b1000: entry_class = CLASS_OWNED;
        default: entry_class = CLASS_SHARED;
      endcase
      for (int s = 3; s >= 0; s--) begin
        if (occupied[s]) begin
          owner = entry[15*s+11 +: 4];
        end
      end
      if (entry_class != CLASS_OWNED) begin
        owner = 4'd0;
      end
    end
    if (entry[63]) begin
      total = (entry[39:36] != 4'd0) ? 20'hF_FFFF : entry[35:16];
    end else begin
      total = 20'(count_sum);
    end
  end

endmodule
