// Wrapper of the fakeram_256x128 single-port memory.
module efex_bank_ram (
  input  wire         clk,
  input  wire         enable,
  input  wire         write,
  input  wire [7:0]  addr,
  input  wire [127:0] wdata,
  output wire [127:0] rdata
);

  fakeram_256x128 u_ram (
    .clk    (clk),
    .ce_in  (enable),
    .we_in  (write),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (rdata)
  );

endmodule
