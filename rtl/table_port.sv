// Vector-table port
module table_port
  import hat_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                scan_en,

  // slice requests
  input  logic [SLICES-1:0]                   req_valid,
  input  logic [SLICES-1:0]                   req_write,
  input  logic [SLICES-1:0][LINE_BITS-1:0]    req_line,
  input  logic [SLICES-1:0][INDEX_BITS-1:0]   req_index,
  input  logic [SLICES-1:0]                   req_beat,
  input  logic [SLICES-1:0][BEAT_BITS-1:0]    req_data,
  output logic [SLICES-1:0]                   req_credit,

  // slice fills, one register per column
  output logic [SLICES-1:0]                   rsp_valid,
  output logic [SLICES-1:0][INDEX_BITS-1:0]   rsp_index,
  output logic [SLICES-1:0]                   rsp_beat,
  output logic [SLICES-1:0][BEAT_BITS-1:0]    rsp_data,

  // table requests
  output logic                                table_req_valid,
  input  logic                                table_req_ready,
  output logic                                table_req_write,
  output logic [LINE_BITS-1:0]                table_req_line,
  output logic [TABLE_TAG_BITS-1:0]           table_req_tag,
  output logic                                table_req_beat,
  output logic [BEAT_BITS-1:0]                table_req_data,

  // table responses
  input  logic                                table_rsp_valid,
  output logic                                table_rsp_ready,
  input  logic [TABLE_TAG_BITS-1:0]           table_rsp_tag,
  input  logic                                table_rsp_beat,
  input  logic [BEAT_BITS-1:0]                table_rsp_data,

  // counter event
  output logic                                stale_response
);

  localparam int REQUEST_BITS = 1 + LINE_BITS + INDEX_BITS + 1 + BEAT_BITS;
  localparam int PORT_BITS = 1 + LINE_BITS + TABLE_TAG_BITS + 1 + BEAT_BITS;
  localparam int COLUMNS = 3;
  localparam int TAGS = 1 << TABLE_TAG_BITS;

  logic [SLICES-1:0]                    queue_valid;
  logic [SLICES-1:0][REQUEST_BITS-1:0]  queue_data;
  logic [SLICES-1:0]                    queue_pop;

  logic [COLUMNS-1:0]                   column_valid;
  logic [COLUMNS-1:0][REQUEST_BITS-1:0] column_data;
  logic [COLUMNS-1:0][2:0]              column_slice;
  logic [COLUMNS-1:0]                   column_taken;

  logic                                 buffer_full;
  logic                                 push;
  logic [REQUEST_BITS-1:0]              push_request;
  logic [2:0]                           push_slice;
  logic                                 push_write;
  logic [LINE_BITS-1:0]                 push_line;
  logic [INDEX_BITS-1:0]                push_index;
  logic                                 push_beat;
  logic [BEAT_BITS-1:0]                 push_data;
  logic [TABLE_TAG_BITS-1:0]            push_tag;

  logic [TAGS-1:0][1:0]                 outstanding;

  logic                                 response_valid;
  logic [TABLE_TAG_BITS-1:0]            response_tag;
  logic                                 response_beat;
  logic [BEAT_BITS-1:0]                 response_data;
  logic                                 expected;
  logic                                 response_accept;
  logic [2:0]                           response_slice;
  logic [1:0]                           response_column;

  // queue the requests at the spine end of each link
  for (genvar s = 0; s < SLICES; s++) begin : g_request
    credit_queue #(
      .WIDTH (REQUEST_BITS),
      .DEPTH (REQ_CREDITS)
    ) u_queue (
      .clk       (clk),
      .reset     (reset),
      .scan_en   (scan_en),
      .in_valid  (req_valid[s]),
      .in_data   ({req_write[s], req_line[s], req_index[s], req_beat[s], req_data[s]}),
      .out_valid (queue_valid[s]),
      .out_data  (queue_data[s]),
      .pop       (queue_pop[s]),
      .credit    (req_credit[s])
    );
  end

  // arbitrate per column: slices 0 to 3, 4 and 5, 6 and 7
  request_column #(
    .WIDTH (REQUEST_BITS),
    .FIRST (0),
    .SIZE  (4)
  ) u_column_0 (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .queue_valid  (queue_valid[3:0]),
    .queue_data   (queue_data[3:0]),
    .queue_pop    (queue_pop[3:0]),
    .column_valid (column_valid[0]),
    .column_data  (column_data[0]),
    .column_slice (column_slice[0]),
    .column_taken (column_taken[0])
  );

  request_column #(
    .WIDTH (REQUEST_BITS),
    .FIRST (4),
    .SIZE  (2)
  ) u_column_1 (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .queue_valid  (queue_valid[5:4]),
    .queue_data   (queue_data[5:4]),
    .queue_pop    (queue_pop[5:4]),
    .column_valid (column_valid[1]),
    .column_data  (column_data[1]),
    .column_slice (column_slice[1]),
    .column_taken (column_taken[1])
  );

  request_column #(
    .WIDTH (REQUEST_BITS),
    .FIRST (6),
    .SIZE  (2)
  ) u_column_2 (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .queue_valid  (queue_valid[7:6]),
    .queue_data   (queue_data[7:6]),
    .queue_pop    (queue_pop[7:6]),
    .column_valid (column_valid[2]),
    .column_data  (column_data[2]),
    .column_slice (column_slice[2]),
    .column_taken (column_taken[2])
  );

  // choose among the columns
  round_robin_arbiter #(
    .N (COLUMNS)
  ) u_port_arbiter (
    .clk     (clk),
    .reset   (reset),
    .request (column_valid),
    .enable  (!buffer_full),
    .grant   (column_taken)
  );

  assign push = column_taken != '0;

  always_comb begin
    push_request = '0;
    push_slice = '0;
    for (int c = 0; c < COLUMNS; c++) begin
      push_request = push_request | (column_data[c] & {REQUEST_BITS{column_taken[c]}});
      push_slice = push_slice | (column_slice[c] & {3{column_taken[c]}});
    end
  end

  assign {push_write, push_line, push_index, push_beat, push_data} = push_request;
  assign push_tag = {push_slice, push_index};

  // register the port
  port_buffer #(
    .WIDTH (PORT_BITS)
  ) u_request_port (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .push      (push),
    .push_data ({push_write, push_line, push_tag, push_beat, push_data}),
    .full      (buffer_full),
    .out_valid (table_req_valid),
    .out_data  ({table_req_write, table_req_line, table_req_tag, table_req_beat, table_req_data}),
    .out_ready (table_req_ready)
  );

  // capture the response port
  always_ff @(posedge clk) begin
    response_tag <= table_rsp_tag;
    response_beat <= table_rsp_beat;
    response_data <= table_rsp_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      table_rsp_ready <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      table_rsp_ready <= 1'b1;
      response_valid <= table_rsp_valid && table_rsp_ready;
    end
  end

  // check the beat against the outstanding fills
  assign expected = outstanding[response_tag][response_beat];
  assign response_accept = response_valid && expected;
  assign response_slice = response_tag[TABLE_TAG_BITS-1:INDEX_BITS];
  assign response_column = (response_slice < 3'd4) ? 2'd0 : (response_slice < 3'd6) ? 2'd1 : 2'd2;

  // A fill read is marked when it enters the port register, which is
  // before the neighbour can answer it and independent of table_req_ready.
  for (genvar t = 0; t < TAGS; t++) begin : g_tag
    logic       set;
    logic       clear;
    logic [1:0] waiting;

    assign set = push && !push_write && (push_tag == TABLE_TAG_BITS'(t));
    assign clear = response_accept && (response_tag == TABLE_TAG_BITS'(t));

    always_ff @(posedge clk) begin
      if (reset) begin
        waiting <= 2'b00;
      end else if (set) begin
        waiting <= 2'b11;
      end else if (clear) begin
        waiting[response_beat] <= 1'b0;
      end
    end

    assign outstanding[t] = waiting;
  end

  // register the fill per column
  for (genvar c = 0; c < COLUMNS; c++) begin : g_fill
    logic                  fill_clk;
    logic [INDEX_BITS-1:0] fill_index;
    logic                  fill_beat;
    logic [BEAT_BITS-1:0]  fill_data;

    // Load on any beat for the column, stale ones too, to keep the
    // outstanding lookup off the clock enable. The valid flags filter them.
    clock_gate u_fill_gate (
      .clk       (clk),
      .enable    (response_valid && (response_column == 2'(c))),
      .scan_en   (scan_en),
      .gated_clk (fill_clk)
    );

    always_ff @(posedge fill_clk) begin
      fill_index <= response_tag[INDEX_BITS-1:0];
      fill_beat <= response_beat;
      fill_data <= response_data;
    end

    for (genvar s = 0; s < SLICES; s++) begin : g_member
      if ((s < 4 && c == 0) || (s >= 4 && s < 6 && c == 1) || (s >= 6 && c == 2)) begin : g_link
        assign rsp_index[s] = fill_index;
        assign rsp_beat[s] = fill_beat;
        assign rsp_data[s] = fill_data;
      end
    end
  end

  // flag the fill per slice and count stale beats
  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_valid <= '0;
      stale_response <= 1'b0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        rsp_valid[s] <= response_accept && (response_slice == 3'(s));
      end
      stale_response <= response_valid && !expected;
    end
  end

endmodule
