// Record crossbar
module record_crossbar
  import hat_pkg::*;
(
  input  logic                                                 clk,
  input  logic                                                 reset,

  // head queues
  input  logic [HEADS-1:0][SLICES-1:0]                         queue_valid,
  input  logic [HEADS-1:0][SLICES-1:0][SLICE_RECORD_BITS-1:0]  queue_record,
  output logic [HEADS-1:0][SLICES-1:0]                         queue_pop,

  // slice record links
  output logic [SLICES-1:0]                                    rec_valid,
  output logic [SLICES-1:0][SLICE_RECORD_BITS-1:0]             rec_data,
  input  logic [SLICES-1:0]                                    rec_credit
);

  localparam int CREDIT_BITS = 4;

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic [HEADS-1:0]              request;
    logic [HEADS-1:0]              grant;
    logic                          granted;
    logic                          available;
    logic                          credit_returned;
    logic [CREDIT_BITS-1:0]        credits;
    logic [SLICE_RECORD_BITS-1:0]  selected;
    logic                          link_valid;
    logic [SLICE_RECORD_BITS-1:0]  link_data;

    for (genvar h = 0; h < HEADS; h++) begin : g_head
      assign request[h] = queue_valid[h][s];
      assign queue_pop[h][s] = grant[h];
    end

    // A credit pulse counts in the cycle that it lands, to keep the
    // loop to the slice within its credits.
    assign available = (credits != '0) || credit_returned;

    round_robin_arbiter #(
      .N (HEADS)
    ) u_arbiter (
      .clk     (clk),
      .reset   (reset),
      .request (request),
      .enable  (available),
      .grant   (grant)
    );

    assign granted = (request != '0) && available;

    // select the granted record
    always_comb begin
      selected = '0;
      for (int h = 0; h < HEADS; h++) begin
        selected = selected | (queue_record[h][s] & {SLICE_RECORD_BITS{grant[h]}});
      end
    end

    // register the link to the slice
    always_ff @(posedge clk) begin
      link_data <= selected;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        link_valid <= 1'b0;
        credit_returned <= 1'b0;
        credits <= CREDIT_BITS'(REC_CREDITS);
      end else begin
        link_valid <= granted;
        credit_returned <= rec_credit[s];
        credits <= credits + CREDIT_BITS'(credit_returned) - CREDIT_BITS'(granted);
      end
    end

    assign rec_valid[s] = link_valid;
    assign rec_data[s] = link_data;
  end

endmodule
