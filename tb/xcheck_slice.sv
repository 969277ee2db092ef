// Slice four-state reset check
module xcheck_slice;

  // The top holds rst_n low for at least 16 cycles, and the slice's rst
  // follows it cycle for cycle.
  localparam int RESET_CYCLES = 16;
  localparam int CHECK_CYCLES = 600;
  localparam int FLUSH_CYCLE = 100;
  localparam int REPORT_EVERY = 100;
  localparam int MAX_REPORTS = 10;

  real          clk_period_ns = 0.0;
  logic         clk = 1'b0;
  logic         rst = 1'b1;
  int           cycle = 0;

  // design ports
  logic         rec_valid = 1'b0;
  logic [41:0]  rec_data = 'x;
  logic         rec_credit;
  logic         req_valid;
  logic         req_write;
  logic [32:0]  req_line;
  logic [3:0]   req_index;
  logic         req_beat;
  logic [255:0] req_data;
  logic         req_credit = 1'b0;
  logic         rsp_valid = 1'b0;
  logic [3:0]   rsp_index = 'x;
  logic         rsp_beat = 1'bx;
  logic [255:0] rsp_data = 'x;
  logic         hint_valid;
  logic [63:0]  hint_data;
  logic         hint_credit = 1'b0;
  logic         flush_start = 1'b0;
  logic         flush_done;
  logic         event_miss;
  logic         event_writeback;
  logic         scan_en = 1'b0;
  logic [3:0]   scan_in = 'x;
  logic [3:0]   scan_out;

  attribution_slice dut (
    .clk             (clk),
    .rst             (rst),
    .rec_valid       (rec_valid),
    .rec_data        (rec_data),
    .rec_credit      (rec_credit),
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
    .hint_valid      (hint_valid),
    .hint_data       (hint_data),
    .hint_credit     (hint_credit),
    .flush_start     (flush_start),
    .flush_done      (flush_done),
    .event_miss      (event_miss),
    .event_writeback (event_writeback),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // read the period
  initial begin
    if (!$value$plusargs("clk_period_ns=%f", clk_period_ns) || clk_period_ns <= 0.0) begin
      $fatal(1, "xcheck_slice: no +clk_period_ns");
    end
    $display("xcheck_slice: clk period %0.4f ns, rst for %0d cycles, %0d cycles checked", clk_period_ns, RESET_CYCLES,
             CHECK_CYCLES);
  end

  // run the clock
  initial begin
    #0;
    forever begin
      #(clk_period_ns / 2.0);
      clk = 1'b1;
      #(clk_period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Release rst after the minimum number of edges, and give one flush
  // later so that the flush walk reads every line's reset state.
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    $display("xcheck_slice: rst released at cycle %0d", cycle);
    repeat (FLUSH_CYCLE) @(negedge clk);
    flush_start = 1'b1;
    @(negedge clk);
    flush_start = 1'b0;
  end

  // check the control outputs
  int unknowns = 0;
  int flush_pulses = 0;
  int checked = 0;

  task automatic expect_known(string name, logic [3:0] value);
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= MAX_REPORTS) begin
        $display("xcheck_slice: cycle %0d: %s is %0b", cycle, name, value);
      end
    end
  endtask

  initial begin
    wait (rst === 1'b0);
    repeat (CHECK_CYCLES) begin
      @(negedge clk);
      expect_known("rec_credit", 4'(rec_credit));
      expect_known("req_valid", 4'(req_valid));
      expect_known("hint_valid", 4'(hint_valid));
      expect_known("flush_done", 4'(flush_done));
      expect_known("event_miss", 4'(event_miss));
      expect_known("event_writeback", 4'(event_writeback));
      expect_known("scan_out", scan_out);
      if (flush_done === 1'b1) begin
        flush_pulses++;
      end
      checked++;
      if (checked % REPORT_EVERY == 0) begin
        $display("xcheck_slice: %0d cycles checked, %0d unknown outputs", checked, unknowns);
      end
    end

    // verdict
    $display("xcheck_slice: %0d flush_done pulses after one flush_start", flush_pulses);
    if (unknowns == 0 && flush_pulses == 1) begin
      $display("XCHECK PASS");
    end else begin
      $error("xcheck_slice: %0d unknown control outputs in %0d cycles", unknowns, checked);
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
