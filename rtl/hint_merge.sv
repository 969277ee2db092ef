// Hint merge
module hint_merge
  import hat_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset,
  input  logic                               scan_en,

  // slice hint links
  input  logic [SLICES-1:0]                  slice_hint_valid,
  input  logic [SLICES-1:0][HINT_BITS-1:0]   slice_hint_data,
  output logic [SLICES-1:0]                  hint_credit,

  // hint port
  output logic                               hint_valid,
  output logic [HINT_BITS-1:0]               hint_data,
  input  logic                               hint_ready,

  // counter event
  output logic                               hint_transfer
);

  logic [SLICES-1:0]                 queue_valid;
  logic [SLICES-1:0][HINT_BITS-1:0]  queue_data;
  logic [SLICES-1:0]                 grant;
  logic                              buffer_full;
  logic                              push;
  logic [HINT_BITS-1:0]              push_data;

  // queue the hints at the spine end of each link
  for (genvar s = 0; s < SLICES; s++) begin : g_queue
    credit_queue #(
      .WIDTH (HINT_BITS),
      .DEPTH (HINT_CREDITS)
    ) u_queue (
      .clk       (clk),
      .reset     (reset),
      .scan_en   (scan_en),
      .in_valid  (slice_hint_valid[s]),
      .in_data   (slice_hint_data[s]),
      .out_valid (queue_valid[s]),
      .out_data  (queue_data[s]),
      .pop       (grant[s]),
      .credit    (hint_credit[s])
    );
  end

  // choose among the slices
  round_robin_arbiter #(
    .N (SLICES)
  ) u_arbiter (
    .clk     (clk),
    .reset   (reset),
    .request (queue_valid),
    .enable  (!buffer_full),
    .grant   (grant)
  );

  assign push = grant != '0;

  always_comb begin
    push_data = '0;
    for (int s = 0; s < SLICES; s++) begin
      push_data = push_data | (queue_data[s] & {HINT_BITS{grant[s]}});
    end
  end

  // register the port
  port_buffer #(
    .WIDTH (HINT_BITS)
  ) u_hint_port (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .push      (push),
    .push_data (push_data),
    .full      (buffer_full),
    .out_valid (hint_valid),
    .out_data  (hint_data),
    .out_ready (hint_ready)
  );

  // count transfers at the port
  always_ff @(posedge clk) begin
    if (reset) begin
      hint_transfer <= 1'b0;
    end else begin
      hint_transfer <= hint_valid && hint_ready;
    end
  end

endmodule
