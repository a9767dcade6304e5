// Wrapper of the fakeram7_64x256 single-port memory.
module efex_weight_ram (
  input  wire         clk,
  input  wire         enable,
  input  wire         write,
  input  wire [5:0]  addr,
  input  wire [255:0] wdata,
  output wire [255:0] rdata
);

  fakeram7_64x256 u_ram (
    .clk    (clk),
    .ce_in  (enable),
    .we_in  (write),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (rdata)
  );

endmodule
