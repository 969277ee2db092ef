// Entry merge
module entry_merge
  import hat_pkg::*;
#(
  parameter int ITEMS = 5
) (
  input  logic [63:0]            base,
  input  logic                   base_clear,
  input  logic [ITEMS-1:0]       item_valid,
  input  logic [ITEMS-1:0][3:0]  item_host,
  input  logic [ITEMS-1:0][10:0] item_count,
  input  logic [ITEMS-1:0][1:0]  item_increment,
  input  logic                   add_folded,
  input  logic [15:0]            add_bitmap,
  input  logic [23:0]            add_total,
  output logic [63:0]            result
);

  logic [3:0][ITEMS-1:0] slot_take;
  logic [3:0][ITEMS-1:0] slot_place;
  logic                  fold;
  logic [25:0]           total_sum;

  entry_merge_plan #(
    .ITEMS (ITEMS)
  ) u_plan (
    .base           (base),
    .base_clear     (base_clear),
    .item_valid     (item_valid),
    .item_host      (item_host),
    .item_count     (item_count),
    .item_increment (item_increment),
    .add_folded     (add_folded),
    .add_total      (add_total),
    .slot_take      (slot_take),
    .slot_place     (slot_place),
    .fold           (fold),
    .total_sum      (total_sum)
  );

  entry_merge_apply #(
    .ITEMS (ITEMS)
  ) u_apply (
    .base           (base),
    .base_clear     (base_clear),
    .item_valid     (item_valid),
    .item_host      (item_host),
    .item_count     (item_count),
    .item_increment (item_increment),
    .add_folded     (add_folded),
    .add_bitmap     (add_bitmap),
    .slot_take      (slot_take),
    .slot_place     (slot_place),
    .fold           (fold),
    .total_sum      (total_sum),
    .result         (result)
  );

endmodule
