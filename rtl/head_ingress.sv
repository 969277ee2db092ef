// Head record ingress
module head_ingress
  import hat_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      reset,
  input  logic                                      scan_en,

  // head port
  input  logic                                      head_valid,
  output logic                                      head_ready,
  input  logic [RECORD_BITS-1:0]                    head_record,

  // tenant enables
  input  logic [(1 << TENANT_BITS)-1:0]             tenant_enable,

  // one queue per slice toward the crossbar
  output logic [SLICES-1:0]                         queue_valid,
  output logic [SLICES-1:0][SLICE_RECORD_BITS-1:0]  queue_record,
  input  logic [SLICES-1:0]                         queue_pop,

  // counter events
  output logic                                      steered,
  output logic                                      dropped_op,
  output logic                                      dropped_tenant
);

  localparam int QUEUE_DEPTH = 2;
  localparam int GROUPS = LINE_BITS / 3;

  logic                          port_valid;
  logic [RECORD_BITS-1:0]        port_record;
  logic                          port_clk;
  logic [LINE_BITS-1:0]          port_line;
  logic [2:0]                    port_slice;
  logic                          port_enabled;
  logic                          port_new;
  logic                          port_lookup;
  logic                          port_enabled_held;

  logic                          skid_valid;
  logic [SLICE_RECORD_BITS-1:0]  skid_record;
  logic [2:0]                    skid_slice;
  logic                          skid_enabled;
  logic                          skid_clk;

  logic                          skid_drop;
  logic                          port_drop;
  logic                          port_go;
  logic [SLICES-1:0]             space;
  logic                          forward;
  logic [SLICE_RECORD_BITS-1:0]  slice_record;

  logic                          take_skid;
  logic                          take_port;
  logic                          move;
  logic                          port_kept;
  logic                          skid_kept;

  // capture the port whenever it is ready
  clock_gate u_port_gate (
    .clk       (clk),
    .enable    (head_ready),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_record <= head_record;
  end

  // hash the line to a slice
  assign port_line = port_record[49:17];

  always_comb begin
    port_slice = '0;
    for (int g = 0; g < GROUPS; g++) begin
      port_slice = port_slice ^ port_line[3*g +: 3];
    end
  end

  // Look up the tenant in the cycle after the record enters the port
  // register, and hold that value while the record waits there, so that a
  // tenant-enable write does not filter a waiting record again.
  assign port_lookup = tenant_enable[port_record[9:2]];
  assign port_enabled = port_new ? port_lookup : port_enabled_held;

  always_ff @(posedge clk) begin
    if (port_new) begin
      port_enabled_held <= port_lookup;
    end
  end

  // The skid register copies the port register, with its hash and lookup,
  // in every cycle that it is empty, so its clock enable is a flop.
  clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (!skid_valid),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_record <= {port_record[49:10], port_record[1:0]};
    skid_slice <= port_slice;
    skid_enabled <= port_enabled;
  end

  // find the drops
  assign skid_drop = !skid_enabled || (skid_record[1:0] == OP_DROP);
  assign port_drop = !port_enabled || (port_record[1:0] == OP_DROP);

  // The younger record may pass a blocked one bound for another slice,
  // because records need to keep their order only within a slice.
  assign take_skid = skid_valid && (skid_drop || space[skid_slice]);
  assign port_go = port_valid && (port_drop || (space[port_slice] && !(skid_valid && (skid_slice == port_slice))));
  assign take_port = !take_skid && port_go;

  // pick the record for the queues
  assign slice_record = take_skid ? skid_record : {port_record[49:10], port_record[1:0]};
  assign forward = (take_skid && !skid_drop) || (take_port && !port_drop);

  // steer the skid register
  assign move = port_valid && !take_port && !skid_valid;
  assign port_kept = port_valid && !take_port && !move;
  assign skid_kept = skid_valid && !take_skid;

  // The ready flop assumes that a record lands whenever the port was
  // ready, so it never depends on head_valid.
  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
      port_new <= 1'b0;
      skid_valid <= 1'b0;
      head_ready <= 1'b0;
    end else begin
      port_valid <= (head_ready && head_valid) || port_kept;
      port_new <= head_ready && head_valid;
      skid_valid <= move || skid_kept;
      head_ready <= !((move || skid_kept) && (head_ready || port_kept));
    end
  end

  // keep one queue per slice
  for (genvar s = 0; s < SLICES; s++) begin : g_queue
    logic                          write;
    logic                          load;
    logic [1:0]                    count;
    logic                          write_pointer;
    logic                          read_pointer;
    logic [SLICE_RECORD_BITS-1:0]  entry [QUEUE_DEPTH];

    // decode the write per slice, away from the mux over the slices
    assign write = (take_skid && !skid_drop && (skid_slice == 3'(s)))
                || (!take_skid && port_valid && !port_drop && (port_slice == 3'(s)) && space[s] && !(skid_valid && (skid_slice == 3'(s))));

    // Clock the free entry for either candidate and leave the checks out,
    // to keep the clock enable early. An entry that is loaded but not
    // counted stays free, so the extra loads are harmless.
    assign load = space[s] && ((skid_valid && (skid_slice == 3'(s))) || (port_valid && (port_slice == 3'(s))));

    for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
      logic                          entry_clk;
      logic [SLICE_RECORD_BITS-1:0]  stored;

      clock_gate u_gate (
        .clk       (clk),
        .enable    (load && (write_pointer == 1'(e))),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored <= slice_record;
      end

      assign entry[e] = stored;
    end

    assign space[s] = count != 2'(QUEUE_DEPTH);
    assign queue_valid[s] = count != 2'd0;
    assign queue_record[s] = entry[read_pointer];

    always_ff @(posedge clk) begin
      if (reset) begin
        count <= 2'd0;
        write_pointer <= 1'b0;
        read_pointer <= 1'b0;
      end else begin
        count <= write ? (count + 2'd1 - 2'(queue_pop[s])) : (count - 2'(queue_pop[s]));
        if (write) begin
          write_pointer <= !write_pointer;
        end
        if (queue_pop[s]) begin
          read_pointer <= !read_pointer;
        end
      end
    end
  end

  // raise the counter events
  always_ff @(posedge clk) begin
    if (reset) begin
      steered <= 1'b0;
      dropped_op <= 1'b0;
      dropped_tenant <= 1'b0;
    end else begin
      steered <= forward;
      dropped_op <= (take_skid && skid_enabled && (skid_record[1:0] == OP_DROP)) || (take_port && port_enabled && (port_record[1:0] == OP_DROP));
      dropped_tenant <= (take_skid && !skid_enabled) || (take_port && !port_enabled);
    end
  end

endmodule
