// Slice hint queue
module slice_hint_queue
  import hat_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        first_valid,
  input  logic [63:0] first_data,
  input  logic        second_valid,
  input  logic [63:0] second_data,
  input  logic        credit_return,
  output logic [$clog2(DEPTH+1)-1:0] count,
  output logic        hint_valid,
  output logic [63:0] hint_data
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int OCCUPANCY_BITS = $clog2(DEPTH + 1);
  localparam int CREDIT_BITS = $clog2(HINT_CREDITS + 1);

  logic [DEPTH-1:0][63:0]  slot;
  logic [POINTER_BITS-1:0] head;
  logic [POINTER_BITS-1:0] tail;
  logic [CREDIT_BITS-1:0]  credits;
  logic                    send;
  logic                    pop;
  logic [63:0]             send_data;
  logic                    store_first;
  logic                    store_second;
  logic [POINTER_BITS-1:0] second_slot;
  logic [1:0]              store_total;

  // pick the oldest hint for the port
  always_comb begin
    send = (credits != '0) && ((count != '0) || first_valid || second_valid);
    pop = send && (count != '0);
    store_first = first_valid;
    store_second = second_valid;
    send_data = slot[head];
    if (send && (count == '0)) begin
      if (first_valid) begin
        send_data = first_data;
        store_first = 1'b0;
      end else begin
        send_data = second_data;
        store_second = 1'b0;
      end
    end
    second_slot = store_first ? tail + POINTER_BITS'(1) : tail;
    store_total = {1'b0, store_first} + {1'b0, store_second};
  end

  // write the stored hints
  for (genvar k = 0; k < DEPTH; k++) begin : g_slot
    logic load;
    logic gated_clk;
    assign load = (store_first && (tail == POINTER_BITS'(k))) || (store_second && (second_slot == POINTER_BITS'(k)));
    clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );
    logic [63:0] stored;

    always_ff @(posedge gated_clk) begin
      stored <= (store_first && (tail == POINTER_BITS'(k))) ? first_data : second_data;
    end

    assign slot[k] = stored;
  end

  // move the pointers and credits
  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      credits <= CREDIT_BITS'(HINT_CREDITS);
      hint_valid <= 1'b0;
    end else begin
      if (pop) begin
        head <= head + POINTER_BITS'(1);
      end
      tail <= tail + POINTER_BITS'(store_total);
      count <= count + OCCUPANCY_BITS'(store_total) - OCCUPANCY_BITS'(pop);
      credits <= credits - CREDIT_BITS'(send) + CREDIT_BITS'(credit_return);
      hint_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      hint_data <= send_data;
    end
  end

  // invariants
  // Judge only after the first reset edge, since the state is random before
  // it. The flag takes its zero from the declaration, which a random start
  // state does not overwrite.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  hint_credits_bounded: assert property (@(posedge clk) disable iff (rst !== 1'b0 || checks_armed !== 1'b1)
    32'(credits) <= HINT_CREDITS);

  hint_queue_bounded: assert property (@(posedge clk) disable iff (rst !== 1'b0 || checks_armed !== 1'b1)
    32'(count) <= DEPTH);

endmodule
