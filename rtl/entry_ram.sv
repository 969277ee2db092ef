// Entry memory wrapper
module entry_ram (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data
);

  logic [63:0] macro_data;
  logic        forward;
  logic [63:0] forward_data;

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (macro_data),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

  // The macro returns the old word when a word is read and written in one
  // cycle, so the written word is forwarded to the read here.
  always_ff @(posedge clk) begin
    if (read_enable) begin
      forward <= write_enable && (write_address == read_address);
      forward_data <= write_data;
    end
  end

  assign read_data = forward ? forward_data : macro_data;

endmodule
