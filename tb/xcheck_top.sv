// Top-level four-state reset check
module xcheck_top;

  localparam int HEADS = 8;
  localparam int RESET_CYCLES = 16;
  localparam int CHECK_CYCLES = 600;
  localparam int REPORT_EVERY = 100;
  localparam int MAX_REPORTS = 10;

  real          clk_period_ns = 0.0;
  real          axi_period_ns = 0.0;
  int           axi_ratio = 0;
  logic         clk = 1'b0;
  logic         s_axi_aclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         s_axi_aresetn = 1'b0;
  int           cycle = 0;

  // design ports
  logic [HEADS-1:0]  head_valid = '0;
  logic [HEADS-1:0]  head_ready;
  logic [49:0]       head_record = 'x;

  logic         table_req_valid;
  logic         table_req_ready = 1'b1;
  logic         table_req_write;
  logic [32:0]  table_req_line;
  logic [6:0]   table_req_tag;
  logic         table_req_beat;
  logic [255:0] table_req_data;
  logic         table_rsp_valid = 1'b0;
  logic         table_rsp_ready;
  logic [6:0]   table_rsp_tag = 'x;
  logic         table_rsp_beat = 1'bx;
  logic [255:0] table_rsp_data = 'x;

  logic         hint_valid;
  logic [63:0]  hint_data;
  logic         hint_ready = 1'b1;

  logic [11:0]  s_axi_awaddr = 'x;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata = 'x;
  logic [3:0]   s_axi_wstrb = 'x;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b1;
  logic [11:0]  s_axi_araddr = 'x;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b1;

  logic         scan_en = 1'b0;
  logic [36:0]  scan_in = 'x;
  logic [36:0]  scan_out;

  restharrow_hat dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .head0_valid     (head_valid[0]),
    .head0_ready     (head_ready[0]),
    .head0_record    (head_record),
    .head1_valid     (head_valid[1]),
    .head1_ready     (head_ready[1]),
    .head1_record    (head_record),
    .head2_valid     (head_valid[2]),
    .head2_ready     (head_ready[2]),
    .head2_record    (head_record),
    .head3_valid     (head_valid[3]),
    .head3_ready     (head_ready[3]),
    .head3_record    (head_record),
    .head4_valid     (head_valid[4]),
    .head4_ready     (head_ready[4]),
    .head4_record    (head_record),
    .head5_valid     (head_valid[5]),
    .head5_ready     (head_ready[5]),
    .head5_record    (head_record),
    .head6_valid     (head_valid[6]),
    .head6_ready     (head_ready[6]),
    .head6_record    (head_record),
    .head7_valid     (head_valid[7]),
    .head7_ready     (head_ready[7]),
    .head7_record    (head_record),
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
    .hint_valid      (hint_valid),
    .hint_data       (hint_data),
    .hint_ready      (hint_ready),
    .s_axi_aclk      (s_axi_aclk),
    .s_axi_aresetn   (s_axi_aresetn),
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
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Read both periods. The AXI clock is the core clock divided by an even
  // ratio, so it is made from the core clock's edges and stays aligned.
  initial begin
    if (!$value$plusargs("clk_period_ns=%f", clk_period_ns) || clk_period_ns <= 0.0) begin
      $fatal(1, "xcheck_top: no +clk_period_ns");
    end
    if (!$value$plusargs("axi_period_ns=%f", axi_period_ns) || axi_period_ns <= 0.0) begin
      $fatal(1, "xcheck_top: no +axi_period_ns");
    end
    axi_ratio = int'(axi_period_ns / clk_period_ns);
    if (axi_ratio < 2 || axi_ratio % 2 != 0 || (axi_ratio * clk_period_ns - axi_period_ns) ** 2 > 1.0e-12) begin
      $fatal(1, "xcheck_top: s_axi_aclk period %0.4f ns is not an even multiple of %0.4f ns", axi_period_ns, clk_period_ns);
    end
    $display("xcheck_top: clk period %0.4f ns, s_axi_aclk period %0.4f ns, resets for %0d cycles of each, %0d cycles checked",
             clk_period_ns, axi_period_ns, RESET_CYCLES, CHECK_CYCLES);
  end

  // run the clocks, rising edges aligned
  initial begin
    #0;
    forever begin
      #(clk_period_ns / 2.0);
      clk = 1'b1;
      if (cycle % (axi_ratio / 2) == 0) begin
        s_axi_aclk = ~s_axi_aclk;
      end
      #(clk_period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // release each reset after its own minimum number of edges
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    $display("xcheck_top: rst_n released at cycle %0d", cycle);
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge s_axi_aclk);
    @(negedge clk);
    s_axi_aresetn = 1'b1;
    $display("xcheck_top: s_axi_aresetn released at cycle %0d", cycle);
  end

  // check the control outputs of each domain once its reset has ended
  int unknowns = 0;
  int checked = 0;

  task automatic expect_known(string name, logic [36:0] value);
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= MAX_REPORTS) begin
        $display("xcheck_top: cycle %0d: %s is %0b", cycle, name, value);
      end
    end
  endtask

  initial begin
    wait (rst_n === 1'b1);
    repeat (CHECK_CYCLES) begin
      @(negedge clk);
      for (int head = 0; head < HEADS; head++) begin
        expect_known($sformatf("head%0d_ready", head), 37'(head_ready[head]));
      end
      expect_known("table_req_valid", 37'(table_req_valid));
      expect_known("table_rsp_ready", 37'(table_rsp_ready));
      expect_known("hint_valid", 37'(hint_valid));
      expect_known("scan_out", scan_out);
      if (s_axi_aresetn === 1'b1) begin
        expect_known("s_axi_awready", 37'(s_axi_awready));
        expect_known("s_axi_wready", 37'(s_axi_wready));
        expect_known("s_axi_bvalid", 37'(s_axi_bvalid));
        expect_known("s_axi_arready", 37'(s_axi_arready));
        expect_known("s_axi_rvalid", 37'(s_axi_rvalid));
      end
      checked++;
      if (checked % REPORT_EVERY == 0) begin
        $display("xcheck_top: %0d cycles checked, %0d unknown outputs", checked, unknowns);
      end
    end

    // verdict
    if (unknowns == 0) begin
      $display("XCHECK PASS");
    end else begin
      $error("xcheck_top: %0d unknown control outputs in %0d cycles", unknowns, checked);
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
