// Table request arbiter beside one slice column
module request_column #(
  parameter int WIDTH = 295,
  parameter int FIRST = 0,
  parameter int SIZE = 4
) (
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,

  // slice request queues of the column
  input  logic [SIZE-1:0]             queue_valid,
  input  logic [SIZE-1:0][WIDTH-1:0]  queue_data,
  output logic [SIZE-1:0]             queue_pop,

  // column register toward the port
  output logic                        column_valid,
  output logic [WIDTH-1:0]            column_data,
  output logic [2:0]                  column_slice,
  input  logic                        column_taken
);

  logic             allow;
  logic [SIZE-1:0]  grant;
  logic             granted;
  logic [WIDTH-1:0] selected;
  logic [2:0]       selected_slice;
  logic             column_clk;

  // take a new request when the register is empty or being emptied
  assign allow = !column_valid || column_taken;

  round_robin_arbiter #(
    .N (SIZE)
  ) u_arbiter (
    .clk     (clk),
    .reset   (reset),
    .request (queue_valid),
    .enable  (allow),
    .grant   (grant)
  );

  assign granted = grant != '0;
  assign queue_pop = grant;

  // select the granted request
  always_comb begin
    selected = '0;
    selected_slice = '0;
    for (int j = 0; j < SIZE; j++) begin
      selected = selected | (queue_data[j] & {WIDTH{grant[j]}});
      selected_slice = selected_slice | (3'(FIRST + j) & {3{grant[j]}});
    end
  end

  // register the column
  clock_gate u_column_gate (
    .clk       (clk),
    .enable    (granted),
    .scan_en   (scan_en),
    .gated_clk (column_clk)
  );

  always_ff @(posedge column_clk) begin
    column_data <= selected;
    column_slice <= selected_slice;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      column_valid <= 1'b0;
    end else begin
      column_valid <= (column_valid && !column_taken) || granted;
    end
  end

endmodule
