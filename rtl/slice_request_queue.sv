// Slice request queue
module slice_request_queue
  import hat_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         push,
  input  logic         push_write,
  input  logic         push_fill,
  input  logic [32:0]  push_write_line,
  input  logic [32:0]  push_fill_line,
  input  logic [3:0]   push_index,
  input  logic [511:0] push_data,
  input  logic         credit_return,
  output logic [$clog2(DEPTH+1)-1:0] count,
  output logic         busy,
  output logic         req_valid,
  output logic         req_write,
  output logic [32:0]  req_line,
  output logic [3:0]   req_index,
  output logic         req_beat,
  output logic [255:0] req_data
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int OCCUPANCY_BITS = $clog2(DEPTH + 1);
  localparam int CREDIT_BITS = $clog2(REQ_CREDITS + 1);

  logic [DEPTH-1:0]         entry_write;
  logic [DEPTH-1:0]         entry_fill;
  logic [DEPTH-1:0][32:0]   entry_write_line;
  logic [DEPTH-1:0][32:0]   entry_fill_line;
  logic [DEPTH-1:0][3:0]    entry_index;
  logic [DEPTH-1:0][511:0]  entry_data;
  logic [POINTER_BITS-1:0]  head;
  logic [POINTER_BITS-1:0]  tail;
  logic [CREDIT_BITS-1:0]   credits;
  logic [1:0]               step;
  logic                     send;
  logic                     last_step;
  logic                     send_write;
  logic [1:0]               next_step;

  // store each request with its write data
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic load;
    logic gated_clk;
    assign load = push && (tail == POINTER_BITS'(k));
    clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );
    logic         stored_write;
    logic         stored_fill;
    logic [32:0]  stored_write_line;
    logic [32:0]  stored_fill_line;
    logic [3:0]   stored_index;
    logic [511:0] stored_data;

    always_ff @(posedge gated_clk) begin
      stored_write <= push_write;
      stored_fill <= push_fill;
      stored_write_line <= push_write_line;
      stored_fill_line <= push_fill_line;
      stored_index <= push_index;
      stored_data <= push_data;
    end

    assign entry_write[k] = stored_write;
    assign entry_fill[k] = stored_fill;
    assign entry_write_line[k] = stored_write_line;
    assign entry_fill_line[k] = stored_fill_line;
    assign entry_index[k] = stored_index;
    assign entry_data[k] = stored_data;
  end

  // walk the beats of the head entry
  always_comb begin
    send = (count != '0) && (credits != '0);
    send_write = entry_write[head] && (step != 2'd2);
    last_step = entry_write[head] ? ((step == 2'd1) && !entry_fill[head]) || (step == 2'd2) : 1'b1;
    next_step = 2'd0;
    if (!last_step) begin
      next_step = step + 2'd1;
    end
    if (!entry_write[head]) begin
      next_step = 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      step <= 2'd0;
      credits <= CREDIT_BITS'(REQ_CREDITS);
      req_valid <= 1'b0;
    end else begin
      if (push) begin
        tail <= tail + POINTER_BITS'(1);
      end
      if (send && last_step) begin
        head <= head + POINTER_BITS'(1);
      end
      if (send) begin
        step <= next_step;
      end
      count <= count + OCCUPANCY_BITS'(push) - OCCUPANCY_BITS'(send && last_step);
      credits <= credits - CREDIT_BITS'(send) + CREDIT_BITS'(credit_return);
      req_valid <= send;
    end
  end

  // register the beat at the pins
  always_ff @(posedge clk) begin
    if (send) begin
      req_write <= send_write;
      req_line <= send_write ? entry_write_line[head] : entry_fill_line[head];
      req_index <= entry_index[head];
      req_beat <= step[0];
      req_data <= step[0] ? entry_data[head][511:256] : entry_data[head][255:0];
    end
  end

  assign busy = (count != '0) || req_valid;

  // Judge only after the first reset edge, since the state is random before
  // it. The flag takes its zero from the declaration, which a random start
  // state does not overwrite.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  // invariants
  request_credits_bounded: assert property (@(posedge clk) disable iff (rst !== 1'b0 || checks_armed !== 1'b1)
    32'(credits) <= REQ_CREDITS);

  request_queue_bounded: assert property (@(posedge clk) disable iff (rst !== 1'b0 || checks_armed !== 1'b1)
    32'(count) <= DEPTH);

endmodule
