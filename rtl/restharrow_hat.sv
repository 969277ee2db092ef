// Restharrow-HAT top level
module restharrow_hat (
  // core clock and reset
  input  logic         clk,
  input  logic         rst_n,

  // head record ports
  input  logic         head0_valid,
  output logic         head0_ready,
  input  logic [49:0]  head0_record,

  input  logic         head1_valid,
  output logic         head1_ready,
  input  logic [49:0]  head1_record,

  input  logic         head2_valid,
  output logic         head2_ready,
  input  logic [49:0]  head2_record,

  input  logic         head3_valid,
  output logic         head3_ready,
  input  logic [49:0]  head3_record,

  input  logic         head4_valid,
  output logic         head4_ready,
  input  logic [49:0]  head4_record,

  input  logic         head5_valid,
  output logic         head5_ready,
  input  logic [49:0]  head5_record,

  input  logic         head6_valid,
  output logic         head6_ready,
  input  logic [49:0]  head6_record,

  input  logic         head7_valid,
  output logic         head7_ready,
  input  logic [49:0]  head7_record,

  // vector-table requests
  output logic         table_req_valid,
  input  logic         table_req_ready,
  output logic         table_req_write,
  output logic [32:0]  table_req_line,
  output logic [6:0]   table_req_tag,
  output logic         table_req_beat,
  output logic [255:0] table_req_data,

  // vector-table responses
  input  logic         table_rsp_valid,
  output logic         table_rsp_ready,
  input  logic [6:0]   table_rsp_tag,
  input  logic         table_rsp_beat,
  input  logic [255:0] table_rsp_data,

  // class-change hints
  output logic         hint_valid,
  output logic [63:0]  hint_data,
  input  logic         hint_ready,

  // configuration, AXI4-Lite
  input  logic         s_axi_aclk,
  input  logic         s_axi_aresetn,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [11:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  // scan
  input  logic         scan_en,
  input  logic [36:0]  scan_in,
  output logic [36:0]  scan_out
);

  import hat_pkg::*;

  logic                                                core_reset_sync;
  logic                                                reset_stage;
  logic                                                spine_reset;
  logic [SLICES-1:0]                                   slice_reset;
  logic                                                axi_reset;
  logic                                                core_pin_up;
  logic                                                axi_pin_up;

  logic [HEADS-1:0]                                    head_valid;
  logic [HEADS-1:0]                                    head_ready;
  logic [HEADS-1:0][RECORD_BITS-1:0]                   head_record;
  logic [HEADS-1:0][SLICES-1:0]                        queue_valid;
  logic [HEADS-1:0][SLICES-1:0][SLICE_RECORD_BITS-1:0] queue_record;
  logic [HEADS-1:0][SLICES-1:0]                        queue_pop;
  logic [HEADS-1:0]                                    steered;
  logic [HEADS-1:0]                                    dropped_op;
  logic [HEADS-1:0]                                    dropped_tenant;
  logic [(1 << TENANT_BITS)-1:0]                       tenant_enable;

  logic [SLICES-1:0]                                   rec_valid;
  logic [SLICES-1:0][SLICE_RECORD_BITS-1:0]            rec_data;
  logic [SLICES-1:0]                                   rec_credit;
  logic [SLICES-1:0]                                   req_valid;
  logic [SLICES-1:0]                                   req_write;
  logic [SLICES-1:0][LINE_BITS-1:0]                    req_line;
  logic [SLICES-1:0][INDEX_BITS-1:0]                   req_index;
  logic [SLICES-1:0]                                   req_beat;
  logic [SLICES-1:0][BEAT_BITS-1:0]                    req_data;
  logic [SLICES-1:0]                                   req_credit;
  logic [SLICES-1:0]                                   rsp_valid;
  logic [SLICES-1:0][INDEX_BITS-1:0]                   rsp_index;
  logic [SLICES-1:0]                                   rsp_beat;
  logic [SLICES-1:0][BEAT_BITS-1:0]                    rsp_data;
  logic [SLICES-1:0]                                   slice_hint_valid;
  logic [SLICES-1:0][HINT_BITS-1:0]                    slice_hint_data;
  logic [SLICES-1:0]                                   hint_credit;
  logic                                                flush_start;
  logic [SLICES-1:0]                                   flush_done;
  logic [SLICES-1:0]                                   event_miss;
  logic [SLICES-1:0]                                   event_writeback;

  logic                                                hint_transfer;
  logic                                                stale_response;
  logic                                                request_toggle;
  logic                                                request_write;
  logic [11:0]                                         request_address;
  logic [31:0]                                         request_data;
  logic [3:0]                                          request_strobe;
  logic                                                response_toggle;
  logic [31:0]                                         response_data;
  logic                                                response_error;
  logic                                                core_ready;

  // synchronize the core reset
  reset_sync u_core_reset_sync (
    .clk           (clk),
    .reset_n_async (rst_n),
    .reset         (core_reset_sync)
  );

  // Each slice gets its own last reset stage, placed near it, and the spine
  // uses a copy of the same depth, so both leave reset in the same cycle and
  // the spine never sends to a slice that is still in reset.
  always_ff @(posedge clk) begin
    reset_stage <= core_reset_sync;
    spine_reset <= reset_stage;
    slice_reset <= {SLICES{reset_stage}};
  end

  // synchronize the configuration reset and each pin in the other domain
  reset_sync u_axi_reset_sync (
    .clk           (s_axi_aclk),
    .reset_n_async (s_axi_aresetn),
    .reset         (axi_reset)
  );

  bit_sync u_core_pin_sync (
    .clk        (s_axi_aclk),
    .data_async (rst_n),
    .data       (core_pin_up)
  );

  bit_sync u_axi_pin_sync (
    .clk        (clk),
    .data_async (s_axi_aresetn),
    .data       (axi_pin_up)
  );

  // gather the head ports
  assign head_valid[0] = head0_valid;
  assign head_valid[1] = head1_valid;
  assign head_valid[2] = head2_valid;
  assign head_valid[3] = head3_valid;
  assign head_valid[4] = head4_valid;
  assign head_valid[5] = head5_valid;
  assign head_valid[6] = head6_valid;
  assign head_valid[7] = head7_valid;

  assign head_record[0] = head0_record;
  assign head_record[1] = head1_record;
  assign head_record[2] = head2_record;
  assign head_record[3] = head3_record;
  assign head_record[4] = head4_record;
  assign head_record[5] = head5_record;
  assign head_record[6] = head6_record;
  assign head_record[7] = head7_record;

  assign head0_ready = head_ready[0];
  assign head1_ready = head_ready[1];
  assign head2_ready = head_ready[2];
  assign head3_ready = head_ready[3];
  assign head4_ready = head_ready[4];
  assign head5_ready = head_ready[5];
  assign head6_ready = head_ready[6];
  assign head7_ready = head_ready[7];

  // check and queue the records of each head
  for (genvar h = 0; h < HEADS; h++) begin : g_head
    head_ingress u_ingress (
      .clk            (clk),
      .reset          (spine_reset),
      .scan_en        (scan_en),
      .head_valid     (head_valid[h]),
      .head_ready     (head_ready[h]),
      .head_record    (head_record[h]),
      .tenant_enable  (tenant_enable),
      .queue_valid    (queue_valid[h]),
      .queue_record   (queue_record[h]),
      .queue_pop      (queue_pop[h]),
      .steered        (steered[h]),
      .dropped_op     (dropped_op[h]),
      .dropped_tenant (dropped_tenant[h])
    );
  end

  // switch the records to the slices
  record_crossbar u_record_crossbar (
    .clk          (clk),
    .reset        (spine_reset),
    .queue_valid  (queue_valid),
    .queue_record (queue_record),
    .queue_pop    (queue_pop),
    .rec_valid    (rec_valid),
    .rec_data     (rec_data),
    .rec_credit   (rec_credit)
  );

  // slice 0
  attribution_slice u_slice_0 (
    .clk             (clk),
    .rst             (slice_reset[0]),
    .rec_valid       (rec_valid[0]),
    .rec_data        (rec_data[0]),
    .rec_credit      (rec_credit[0]),
    .req_valid       (req_valid[0]),
    .req_write       (req_write[0]),
    .req_line        (req_line[0]),
    .req_index       (req_index[0]),
    .req_beat        (req_beat[0]),
    .req_data        (req_data[0]),
    .req_credit      (req_credit[0]),
    .rsp_valid       (rsp_valid[0]),
    .rsp_index       (rsp_index[0]),
    .rsp_beat        (rsp_beat[0]),
    .rsp_data        (rsp_data[0]),
    .hint_valid      (slice_hint_valid[0]),
    .hint_data       (slice_hint_data[0]),
    .hint_credit     (hint_credit[0]),
    .flush_start     (flush_start),
    .flush_done      (flush_done[0]),
    .event_miss      (event_miss[0]),
    .event_writeback (event_writeback[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0])
  );

  // slice 1
  attribution_slice u_slice_1 (
    .clk             (clk),
    .rst             (slice_reset[1]),
    .rec_valid       (rec_valid[1]),
    .rec_data        (rec_data[1]),
    .rec_credit      (rec_credit[1]),
    .req_valid       (req_valid[1]),
    .req_write       (req_write[1]),
    .req_line        (req_line[1]),
    .req_index       (req_index[1]),
    .req_beat        (req_beat[1]),
    .req_data        (req_data[1]),
    .req_credit      (req_credit[1]),
    .rsp_valid       (rsp_valid[1]),
    .rsp_index       (rsp_index[1]),
    .rsp_beat        (rsp_beat[1]),
    .rsp_data        (rsp_data[1]),
    .hint_valid      (slice_hint_valid[1]),
    .hint_data       (slice_hint_data[1]),
    .hint_credit     (hint_credit[1]),
    .flush_start     (flush_start),
    .flush_done      (flush_done[1]),
    .event_miss      (event_miss[1]),
    .event_writeback (event_writeback[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4])
  );

  // slice 2
  attribution_slice u_slice_2 (
    .clk             (clk),
    .rst             (slice_reset[2]),
    .rec_valid       (rec_valid[2]),
    .rec_data        (rec_data[2]),
    .rec_credit      (rec_credit[2]),
    .req_valid       (req_valid[2]),
    .req_write       (req_write[2]),
    .req_line        (req_line[2]),
    .req_index       (req_index[2]),
    .req_beat        (req_beat[2]),
    .req_data        (req_data[2]),
    .req_credit      (req_credit[2]),
    .rsp_valid       (rsp_valid[2]),
    .rsp_index       (rsp_index[2]),
    .rsp_beat        (rsp_beat[2]),
    .rsp_data        (rsp_data[2]),
    .hint_valid      (slice_hint_valid[2]),
    .hint_data       (slice_hint_data[2]),
    .hint_credit     (hint_credit[2]),
    .flush_start     (flush_start),
    .flush_done      (flush_done[2]),
    .event_miss      (event_miss[2]),
    .event_writeback (event_writeback[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8])
  );

  // slice 3
  attribution_slice u_slice_3 (
    .clk             (clk),
    .rst             (slice_reset[3]),
    .rec_valid       (rec_valid[3]),
    .rec_data        (rec_data[3]),
    .rec_credit      (rec_credit[3]),
    .req_valid       (req_valid[3]),
    .req_write       (req_write[3]),
    .req_line        (req_line[3]),
    .req_index       (req_index[3]),
    .req_beat        (req_beat[3]),
    .req_data        (req_data[3]),
    .req_credit      (req_credit[3]),
    .rsp_valid       (rsp_valid[3]),
    .rsp_index       (rsp_index[3]),
    .rsp_beat        (rsp_beat[3]),
    .rsp_data        (rsp_data[3]),
    .hint_valid      (slice_hint_valid[3]),
    .hint_data       (slice_hint_data[3]),
    .hint_credit     (hint_credit[3]),
    .flush_start     (flush_start),
    .flush_done      (flush_done[3]),
    .event_miss      (event_miss[3]),
    .event_writeback (event_writeback[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12])
  );

  // slice 4
  attribution_slice u_slice_4 (
    .clk             (clk),
    .rst             (slice_reset[4]),
    .rec_valid       (rec_valid[4]),
    .rec_data        (rec_data[4]),
    .rec_credit      (rec_credit[4]),
    .req_valid       (req_valid[4]),
    .req_write       (req_write[4]),
    .req_line        (req_line[4]),
    .req_index       (req_index[4]),
    .req_beat        (req_beat[4]),
    .req_data        (req_data[4]),
    .req_credit      (req_credit[4]),
    .rsp_valid       (rsp_valid[4]),
    .rsp_index       (rsp_index[4]),
    .rsp_beat        (rsp_beat[4]),
    .rsp_data        (rsp_data[4]),
    .hint_valid      (slice_hint_valid[4]),
    .hint_data       (slice_hint_data[4]),
    .hint_credit     (hint_credit[4]),
    .flush_start     (flush_start),
    .flush_done      (flush_done[4]),
    .event_miss      (event_miss[4]),
    .event_writeback (event_writeback[4]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[19:16]),
    .scan_out        (scan_out[19:16])
  );

  // slice 5
  attribution_slice u_slice_5 (
    .clk             (clk),
    .rst             (slice_reset[5]),
    .rec_valid       (rec_valid[5]),
    .rec_data        (rec_data[5]),
    .rec_credit      (rec_credit[5]),
    .req_valid       (req_valid[5]),
    .req_write       (req_write[5]),
    .req_line        (req_line[5]),
    .req_index       (req_index[5]),
    .req_beat        (req_beat[5]),
    .req_data        (req_data[5]),
    .req_credit      (req_credit[5]),
    .rsp_valid       (rsp_valid[5]),
    .rsp_index       (rsp_index[5]),
    .rsp_beat        (rsp_beat[5]),
    .rsp_data        (rsp_data[5]),
    .hint_valid      (slice_hint_valid[5]),
    .hint_data       (slice_hint_data[5]),
    .hint_credit     (hint_credit[5]),
    .flush_start     (flush_start),
    .flush_done      (flush_done[5]),
    .event_miss      (event_miss[5]),
    .event_writeback (event_writeback[5]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[23:20]),
    .scan_out        (scan_out[23:20])
  );

  // slice 6
  attribution_slice u_slice_6 (
    .clk             (clk),
    .rst             (slice_reset[6]),
    .rec_valid       (rec_valid[6]),
    .rec_data        (rec_data[6]),
    .rec_credit      (rec_credit[6]),
    .req_valid       (req_valid[6]),
    .req_write       (req_write[6]),
    .req_line        (req_line[6]),
    .req_index       (req_index[6]),
    .req_beat        (req_beat[6]),
    .req_data        (req_data[6]),
    .req_credit      (req_credit[6]),
    .rsp_valid       (rsp_valid[6]),
    .rsp_index       (rsp_index[6]),
    .rsp_beat        (rsp_beat[6]),
    .rsp_data        (rsp_data[6]),
    .hint_valid      (slice_hint_valid[6]),
    .hint_data       (slice_hint_data[6]),
    .hint_credit     (hint_credit[6]),
    .flush_start     (flush_start),
    .flush_done      (flush_done[6]),
    .event_miss      (event_miss[6]),
    .event_writeback (event_writeback[6]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[27:24]),
    .scan_out        (scan_out[27:24])
  );

  // slice 7
  attribution_slice u_slice_7 (
    .clk             (clk),
    .rst             (slice_reset[7]),
    .rec_valid       (rec_valid[7]),
    .rec_data        (rec_data[7]),
    .rec_credit      (rec_credit[7]),
    .req_valid       (req_valid[7]),
    .req_write       (req_write[7]),
    .req_line        (req_line[7]),
    .req_index       (req_index[7]),
    .req_beat        (req_beat[7]),
    .req_data        (req_data[7]),
    .req_credit      (req_credit[7]),
    .rsp_valid       (rsp_valid[7]),
    .rsp_index       (rsp_index[7]),
    .rsp_beat        (rsp_beat[7]),
    .rsp_data        (rsp_data[7]),
    .hint_valid      (slice_hint_valid[7]),
    .hint_data       (slice_hint_data[7]),
    .hint_credit     (hint_credit[7]),
    .flush_start     (flush_start),
    .flush_done      (flush_done[7]),
    .event_miss      (event_miss[7]),
    .event_writeback (event_writeback[7]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[31:28]),
    .scan_out        (scan_out[31:28])
  );

  // arbitrate the vector-table port
  table_port u_table_port (
    .clk             (clk),
    .reset           (spine_reset),
    .scan_en         (scan_en),
    .req_valid       (req_valid),
    .req_write       (req_write),
    .req_line        (req_line),
    .req_index       (req_index),
    .req_beat        (req_beat),
    .req_data        (req_data),
    .req_credit      (req_credit),
    .rsp_valid       (rsp_valid),
    .rsp_index       (rsp_index),
    .rsp_beat        (rsp_beat),
    .rsp_data        (rsp_data),
    .table_req_valid (table_req_valid),
    .table_req_ready (table_req_ready),
    .table_req_write (table_req_write),
    .table_req_line  (table_req_line),
    .table_req_tag   (table_req_tag),
    .table_req_beat  (table_req_beat),
    .table_req_data  (table_req_data),
    .table_rsp_valid (table_rsp_valid),
    .table_rsp_ready (table_rsp_ready),
    .table_rsp_tag   (table_rsp_tag),
    .table_rsp_beat  (table_rsp_beat),
    .table_rsp_data  (table_rsp_data),
    .stale_response  (stale_response)
  );

  // merge the hints
  hint_merge u_hint_merge (
    .clk              (clk),
    .reset            (spine_reset),
    .scan_en          (scan_en),
    .slice_hint_valid (slice_hint_valid),
    .slice_hint_data  (slice_hint_data),
    .hint_credit      (hint_credit),
    .hint_valid       (hint_valid),
    .hint_data        (hint_data),
    .hint_ready       (hint_ready),
    .hint_transfer    (hint_transfer)
  );

  // serve the configuration registers
  config_axi u_config_axi (
    .clk             (s_axi_aclk),
    .reset           (axi_reset),
    .core_pin_up     (core_pin_up),
    .core_ready      (core_ready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .request_toggle  (request_toggle),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .request_strobe  (request_strobe),
    .response_toggle (response_toggle),
    .response_data   (response_data),
    .response_error  (response_error)
  );

  config_registers u_config_registers (
    .clk             (clk),
    .reset           (spine_reset),
    .scan_en         (scan_en),
    .axi_in_reset    (!axi_pin_up),
    .request_toggle  (request_toggle),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .request_strobe  (request_strobe),
    .response_toggle (response_toggle),
    .response_data   (response_data),
    .response_error  (response_error),
    .core_ready      (core_ready),
    .tenant_enable   (tenant_enable),
    .flush_start     (flush_start),
    .flush_done      (flush_done),
    .steered         (steered),
    .dropped_op      (dropped_op),
    .dropped_tenant  (dropped_tenant),
    .miss            (event_miss),
    .writeback       (event_writeback),
    .hint_transfer   (hint_transfer),
    .stale_response  (stale_response)
  );

  // Tie the top's own chains low until they are stitched after placement.
  assign scan_out[36:32] = '0;


endmodule
