// Wrapper of the fakeram_32x46 single-port memory.
module efex_window_ram (
  input  wire         clk,
  input  wire         enable,
  input  wire         write,
  input  wire [4:0]  addr,
  input  wire [45:0] wdata,
  output wire [45:0] rdata
);

  fakeram_32x46 u_ram (
    .clk    (clk),
    .ce_in  (enable),
    .we_in  (write),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (rdata)
  );

endmodule
