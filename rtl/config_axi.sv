// AXI4-Lite configuration slave
module config_axi (
  input  logic         clk,
  input  logic         reset,
  input  logic         core_pin_up,
  input  logic         core_ready,

  // AXI4-Lite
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

  // accesses to the registers on the core clock
  output logic         request_toggle,
  output logic         request_write,
  output logic [11:0]  request_address,
  output logic [31:0]  request_data,
  output logic [3:0]   request_strobe,
  input  logic         response_toggle,
  input  logic [31:0]  response_data,
  input  logic         response_error
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic        core_up;
  logic        aw_fire;
  logic        w_fire;
  logic        ar_fire;
  logic        aw_held;
  logic        w_held;
  logic        ar_held;
  logic        aw_have;
  logic        w_have;
  logic        ar_have;
  logic [11:0] aw_address;
  logic [31:0] w_data;
  logic [3:0]  w_strobe;
  logic [11:0] ar_address;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [11:0] read_address;

  logic        idle;
  logic        start_write;
  logic        start_read;
  logic        write_interrupted;
  logic        read_interrupted;
  logic        write_blocked;
  logic        read_blocked;
  logic        send;
  logic        busy;
  logic        busy_write;
  logic        busy_abort;
  logic        busy_done;

  logic        aw_held_next;
  logic        w_held_next;
  logic        ar_held_next;
  logic        busy_next;
  logic        bvalid_next;
  logic        rvalid_next;
  logic        channels_free;

  // The core counts as up only when its pin is high and its registers have
  // left reset, because its reset pipeline is longer than the synchronizer.
  // While the core is in reset the registers answer every access with an
  // error, which covers the cycle that this flop adds.
  always_ff @(posedge clk) begin
    if (reset) begin
      core_up <= 1'b0;
    end else begin
      core_up <= core_pin_up && core_ready;
    end
  end

  // detect the channel transfers
  assign aw_fire = s_axi_awvalid && s_axi_awready;
  assign w_fire = s_axi_wvalid && s_axi_wready;
  assign ar_fire = s_axi_arvalid && s_axi_arready;
  assign aw_have = aw_held || aw_fire;
  assign w_have = w_held || w_fire;
  assign ar_have = ar_held || ar_fire;

  // hold the channel payloads
  always_ff @(posedge clk) begin
    if (aw_fire) begin
      aw_address <= s_axi_awaddr;
    end
    if (w_fire) begin
      w_data <= s_axi_wdata;
      w_strobe <= s_axi_wstrb;
    end
    if (ar_fire) begin
      ar_address <= s_axi_araddr;
    end
  end

  assign write_address = aw_fire ? s_axi_awaddr : aw_address;
  assign write_data = w_fire ? s_axi_wdata : w_data;
  assign write_strobe = w_fire ? s_axi_wstrb : w_strobe;
  assign read_address = ar_fire ? s_axi_araddr : ar_address;

  // start one access at a time, writes first
  assign idle = !busy && !s_axi_bvalid && !s_axi_rvalid;
  assign start_write = idle && aw_have && w_have;
  assign start_read = idle && !start_write && ar_have;

  // An access that meets a core reset at any point ends with SLVERR and
  // never reaches the registers.
  assign write_blocked = write_interrupted || !core_up;
  assign read_blocked = read_interrupted || !core_up;
  assign send = (start_write && !write_blocked) || (start_read && !read_blocked);
  assign busy_abort = busy && !core_up;
  assign busy_done = busy && core_up && (response_toggle == request_toggle);

  // look ahead for the ready flops
  assign aw_held_next = aw_have && !start_write;
  assign w_held_next = w_have && !start_write;
  assign ar_held_next = ar_have && !start_read;
  assign busy_next = send || (busy && !busy_abort && !busy_done);
  assign bvalid_next = (s_axi_bvalid && !s_axi_bready) || (start_write && write_blocked) || (busy && busy_write && (busy_abort || busy_done));
  assign rvalid_next = (s_axi_rvalid && !s_axi_rready) || (start_read && read_blocked) || (busy && !busy_write && (busy_abort || busy_done));
  assign channels_free = core_up && !busy_next && !bvalid_next && !rvalid_next;

  // update the control state
  always_ff @(posedge clk) begin
    if (reset) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      ar_held <= 1'b0;
      write_interrupted <= 1'b0;
      read_interrupted <= 1'b0;
      busy <= 1'b0;
      busy_write <= 1'b0;
      request_toggle <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      ar_held <= ar_held_next;
      write_interrupted <= (write_interrupted || (!core_up && (aw_have || w_have))) && !start_write;
      read_interrupted <= (read_interrupted || (!core_up && ar_have)) && !start_read;
      busy <= busy_next;
      if (send) begin
        busy_write <= start_write;
        request_toggle <= !request_toggle;
      end
      s_axi_awready <= channels_free && !aw_held_next;
      s_axi_wready <= channels_free && !w_held_next;
      s_axi_arready <= channels_free && !ar_held_next;
      s_axi_bvalid <= bvalid_next;
      s_axi_rvalid <= rvalid_next;
    end
  end

  // hold the request until the next access
  always_ff @(posedge clk) begin
    if (send) begin
      request_write <= start_write;
      request_address <= start_write ? write_address : read_address;
      request_data <= write_data;
      request_strobe <= write_strobe;
    end
  end

  // answer on the response channels
  always_ff @(posedge clk) begin
    if (start_write && write_blocked) begin
      s_axi_bresp <= SLVERR;
    end else if (busy && busy_write && (busy_abort || busy_done)) begin
      s_axi_bresp <= (busy_abort || response_error) ? SLVERR : OKAY;
    end
    if (start_read && read_blocked) begin
      s_axi_rresp <= SLVERR;
      s_axi_rdata <= '0;
    end else if (busy && !busy_write && (busy_abort || busy_done)) begin
      s_axi_rresp <= (busy_abort || response_error) ? SLVERR : OKAY;
      s_axi_rdata <= busy_abort ? '0 : response_data;
    end
  end

endmodule
