// Entry merge plan
module entry_merge_plan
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
  input  logic [23:0]                add_total,
  output logic [3:0][ITEMS-1:0]      slot_take,
  output logic [3:0][ITEMS-1:0]      slot_place,
  output logic                       fold,
  output logic [25:0]                total_sum
);

  localparam int RANK_BITS = 3;

  logic                            base_folded;
  logic [3:0][3:0]                 slot_host;
  logic [3:0][10:0]                slot_count;
  logic [3:0]                      occupied;
  logic [ITEMS-1:0][3:0]           match;
  logic [ITEMS-1:0][3:0]           lowest_match;
  logic [ITEMS-1:0]                new_host;
  logic [ITEMS-1:0][RANK_BITS-1:0] new_rank;
  logic [3:0][RANK_BITS-1:0]       empty_rank;
  logic [RANK_BITS-1:0]            new_total;
  logic [RANK_BITS-1:0]            empty_total;

  // Split the base entry. A cleared base counts as empty, which is applied
  // last so that the base logic does not wait for it.
  always_comb begin
    base_folded = base[63] && !base_clear;
    for (int s = 0; s < 4; s++) begin
      slot_host[s] = base[15*s+11 +: 4];
      slot_count[s] = base[15*s +: 11];
      occupied[s] = (slot_count[s] != 11'd0) && !base_clear;
    end
  end

  // find each item's slot, or mark its host as new
  always_comb begin
    for (int i = 0; i < ITEMS; i++) begin
      for (int s = 0; s < 4; s++) begin
        match[i][s] = item_valid[i] && occupied[s] && (slot_host[s] == item_host[i]);
      end
      lowest_match[i] = match[i] & (~match[i] + 4'd1);
      new_host[i] = item_valid[i] && (match[i] == 4'd0);
    end
  end

  // rank new hosts and empty slots
  always_comb begin
    new_total = '0;
    for (int i = 0; i < ITEMS; i++) begin
      new_rank[i] = new_total;
      new_total = new_total + RANK_BITS'(new_host[i]);
    end
    empty_total = '0;
    for (int s = 0; s < 4; s++) begin
      empty_rank[s] = empty_total;
      empty_total = empty_total + RANK_BITS'(!occupied[s]);
    end
  end

  // give each slot its item
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < ITEMS; i++) begin
        slot_take[s][i] = lowest_match[i][s];
        slot_place[s][i] = new_host[i] && !occupied[s] && (new_rank[i] == empty_rank[s]);
      end
    end
  end

  assign fold = base_folded || add_folded || (new_total > empty_total);

  // Add every count for the folded form. An item that is not valid must
  // come with a zero count, so the counts go into the sum without a gate.
  always_comb begin
    logic [25:0] base_sum;
    base_sum = 26'd0;
    if (!base_clear) begin
      if (base[63]) begin
        base_sum = 26'(base[39:16]);
      end else begin
        base_sum = 26'(slot_count[0]) + 26'(slot_count[1]) + 26'(slot_count[2]) + 26'(slot_count[3]);
      end
    end
    total_sum = base_sum + (add_folded ? 26'(add_total) : 26'd0);
    for (int i = 0; i < ITEMS; i++) begin
      total_sum = total_sum + 26'(item_count[i]) + 26'(item_increment[i]);
    end
  end

endmodule
