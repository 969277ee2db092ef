// Configuration registers
module config_registers
  import hat_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,
  input  logic                          axi_in_reset,

  // accesses from the AXI4-Lite slave
  input  logic                          request_toggle,
  input  logic                          request_write,
  input  logic [11:0]                   request_address,
  input  logic [31:0]                   request_data,
  input  logic [3:0]                    request_strobe,
  output logic                          response_toggle,
  output logic [31:0]                   response_data,
  output logic                          response_error,
  output logic                          core_ready,

  // tenant enables
  output logic [(1 << TENANT_BITS)-1:0] tenant_enable,

  // flush
  output logic                          flush_start,
  input  logic [SLICES-1:0]             flush_done,

  // counter events
  input  logic [HEADS-1:0]              steered,
  input  logic [HEADS-1:0]              dropped_op,
  input  logic [HEADS-1:0]              dropped_tenant,
  input  logic [SLICES-1:0]             miss,
  input  logic [SLICES-1:0]             writeback,
  input  logic                          hint_transfer,
  input  logic                          stale_response
);

  localparam logic [31:0] ID_VALUE = 32'h5248_4154;
  localparam int TENANT_WORDS = (1 << TENANT_BITS) / 32;

  // name the word offsets
  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CONTROL = 10'h001;
  localparam logic [9:0] WORD_STATUS = 10'h002;
  localparam logic [9:0] WORD_RECORDS = 10'h004;
  localparam logic [9:0] WORD_DROPPED_OP = 10'h005;
  localparam logic [9:0] WORD_DROPPED_TENANT = 10'h006;
  localparam logic [9:0] WORD_MISSES = 10'h007;
  localparam logic [9:0] WORD_WRITEBACKS = 10'h008;
  localparam logic [9:0] WORD_HINTS = 10'h009;
  localparam logic [9:0] WORD_STALE = 10'h00A;
  localparam logic [6:0] WORD_TENANT_BASE = 7'h08;

  logic        new_request;
  logic        execute;
  logic [9:0]  word;
  logic        tenant_word;
  logic        read_only;
  logic        mapped;
  logic [31:0] read_value;
  logic        start;
  logic        flush_busy;

  logic [SLICES-1:0] done_captured;
  logic [SLICES-1:0] done_seen;
  logic [SLICES-1:0] miss_captured;
  logic [SLICES-1:0] writeback_captured;

  logic [31:0] records;
  logic [31:0] dropped_op_count;
  logic [31:0] dropped_tenant_count;
  logic [31:0] misses;
  logic [31:0] writebacks;
  logic [31:0] hints;
  logic [31:0] stale_responses;

  // The slave flips request_toggle once per access and holds the other
  // request fields until response_toggle follows. Both clocks come from
  // one source, so these paths are timed and need no synchronizer.
  assign new_request = request_toggle != response_toggle;
  assign execute = new_request && !reset && !axi_in_reset;
  assign word = request_address[11:2];

  // decode the address
  assign tenant_word = word[9:3] == WORD_TENANT_BASE;
  assign read_only = (word == WORD_ID) || (word == WORD_STATUS) || ((word >= WORD_RECORDS) && (word <= WORD_STALE));
  assign mapped = (request_address[1:0] == 2'b00) && (read_only || (word == WORD_CONTROL) || tenant_word);

  always_comb begin
    read_value = '0;
    if (tenant_word) begin
      read_value = tenant_enable[32*word[2:0] +: 32];
    end else begin
      case (word)
        WORD_ID:             read_value = ID_VALUE;
        WORD_CONTROL:        read_value = {31'd0, flush_busy};
        WORD_STATUS:         read_value = {31'd0, flush_busy};
        WORD_RECORDS:        read_value = records;
        WORD_DROPPED_OP:     read_value = dropped_op_count;
        WORD_DROPPED_TENANT: read_value = dropped_tenant_count;
        WORD_MISSES:         read_value = misses;
        WORD_WRITEBACKS:     read_value = writebacks;
        WORD_HINTS:          read_value = hints;
        WORD_STALE:          read_value = stale_responses;
        default:             read_value = '0;
      endcase
    end
  end

  // answer every access once, with an error when blocked by a reset
  always_ff @(posedge clk) begin
    response_toggle <= request_toggle;
  end

  always_ff @(posedge clk) begin
    if (new_request) begin
      response_data <= (execute && !request_write && mapped) ? read_value : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      response_error <= 1'b1;
      core_ready <= 1'b0;
    end else begin
      if (new_request) begin
        response_error <= !execute || !mapped || (request_write && read_only);
      end
      core_ready <= 1'b1;
    end
  end

  // store the tenant enables, one clock gate per byte
  for (genvar w = 0; w < TENANT_WORDS; w++) begin : g_tenant_word
    for (genvar b = 0; b < 4; b++) begin : g_lane
      logic       lane_write;
      logic       lane_clk;
      logic [7:0] lane;

      assign lane_write = execute && request_write && mapped && tenant_word && (word[2:0] == 3'(w)) && request_strobe[b];

      clock_gate u_gate (
        .clk       (clk),
        .enable    (reset || lane_write),
        .scan_en   (scan_en),
        .gated_clk (lane_clk)
      );

      always_ff @(posedge lane_clk) begin
        if (reset) begin
          lane <= 8'hFF;
        end else begin
          lane <= request_data[8*b +: 8];
        end
      end

      assign tenant_enable[32*w + 8*b +: 8] = lane;
    end
  end

  // flush every slice
  assign start = execute && request_write && mapped && (word == WORD_CONTROL) && request_strobe[0] && request_data[0] && !flush_busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      flush_start <= 1'b0;
      flush_busy <= 1'b0;
      done_captured <= '0;
      done_seen <= '0;
    end else begin
      flush_start <= start;
      done_captured <= flush_done;
      if (start) begin
        flush_busy <= 1'b1;
        done_seen <= '0;
      end else if (flush_busy) begin
        done_seen <= done_seen | done_captured;
        if ((done_seen | done_captured) == '1) begin
          flush_busy <= 1'b0;
        end
      end
    end
  end

  // capture the slice events at the spine end
  always_ff @(posedge clk) begin
    if (reset) begin
      miss_captured <= '0;
      writeback_captured <= '0;
    end else begin
      miss_captured <= miss;
      writeback_captured <= writeback;
    end
  end

  // count the events
  event_counter #(
    .EVENTS (HEADS)
  ) u_records (
    .clk    (clk),
    .reset  (reset),
    .events (steered),
    .value  (records)
  );

  event_counter #(
    .EVENTS (HEADS)
  ) u_dropped_op (
    .clk    (clk),
    .reset  (reset),
    .events (dropped_op),
    .value  (dropped_op_count)
  );

  event_counter #(
    .EVENTS (HEADS)
  ) u_dropped_tenant (
    .clk    (clk),
    .reset  (reset),
    .events (dropped_tenant),
    .value  (dropped_tenant_count)
  );

  event_counter #(
    .EVENTS (SLICES)
  ) u_misses (
    .clk    (clk),
    .reset  (reset),
    .events (miss_captured),
    .value  (misses)
  );

  event_counter #(
    .EVENTS (SLICES)
  ) u_writebacks (
    .clk    (clk),
    .reset  (reset),
    .events (writeback_captured),
    .value  (writebacks)
  );

  event_counter #(
    .EVENTS (1)
  ) u_hints (
    .clk    (clk),
    .reset  (reset),
    .events (hint_transfer),
    .value  (hints)
  );

  event_counter #(
    .EVENTS (1)
  ) u_stale (
    .clk    (clk),
    .reset  (reset),
    .events (stale_response),
    .value  (stale_responses)
  );

endmodule
