// Entry merge apply
module entry_merge_apply
  import hat_pkg::*;
#(
  parameter int ITEMS = 5
) (
  input  logic [63:0]                base,
  input  logic                       base_clear,
  input  logic [ITEMS-1:0]           item_valid,
  input  logic [ITEMS-1:0][3:0]      item_host,
  input  logic [ITEMS-1:0][10:0]     item_count,
  input  logic [ITEMS-1:0][1:0]      item_increment,
  input  logic                       add_folded,
  input  logic [15:0]                add_bitmap,
  input  logic [3:0][ITEMS-1:0]      slot_take,
  input  logic [3:0][ITEMS-1:0]      slot_place,
  input  logic                       fold,
  input  logic [25:0]                total_sum,
  output logic [63:0]                result
);

  logic [15:0]       bitmap;
  logic [23:0]       total;
  logic [3:0][14:0]  slot_result;

  // collect the hosts of the folded form
  always_comb begin
    bitmap = add_folded ? add_bitmap : 16'd0;
    if (!base_clear) begin
      if (base[63]) begin
        bitmap = bitmap | base[15:0];
      end else begin
        for (int s = 0; s < 4; s++) begin
          if (base[15*s +: 11] != 11'd0) begin
            bitmap[base[15*s+11 +: 4]] = 1'b1;
          end
        end
      end
    end
    for (int i = 0; i < ITEMS; i++) begin
      if (item_valid[i]) begin
        bitmap[item_host[i]] = 1'b1;
      end
    end
  end

  assign total = (total_sum > 26'hFF_FFFF) ? 24'hFF_FFFF : total_sum[23:0];

  // build the slot form
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      logic [10:0] added;
      logic [1:0]  added_increment;
      logic        taken;
      logic [12:0] sum;
      added = 11'd0;
      added_increment = 2'd0;
      taken = 1'b0;
      slot_result[s] = base_clear ? 15'd0 : base[15*s +: 15];
      for (int i = 0; i < ITEMS; i++) begin
        if (slot_take[s][i]) begin
          added = added | item_count[i];
          added_increment = added_increment | item_increment[i];
          taken = 1'b1;
        end
        if (slot_place[s][i]) begin
          added = added | item_count[i];
          added_increment = added_increment | item_increment[i];
          slot_result[s][14:11] = item_host[i];
          slot_result[s][10:0] = 11'd0;
          taken = 1'b1;
        end
      end
      sum = {2'b00, slot_result[s][10:0]} + {2'b00, added} + 13'(added_increment);
      if (taken) begin
        slot_result[s][10:0] = (sum > 13'h7FF) ? 11'h7FF : sum[10:0];
      end
    end
  end

  // select the form
  always_comb begin
    if (fold) begin
      result = {1'b1, base[62] && !base_clear, 22'd0, total, bitmap};
    end else begin
      result = {1'b0, base[62] && !base_clear, 2'b00, slot_result[3], slot_result[2], slot_result[1], slot_result[0]};
    end
  end

endmodule
