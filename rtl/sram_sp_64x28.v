// Single-port 64 x 28 descriptor memory.
module sram_sp_64x28 (
    input clk,
    input ce,
    input we,
    input [5:0] addr,
    input [27:0] wdata,
    output [27:0] rdata
);

    fakeram7_64x28 u_macro (
        .clk(clk),
        .ce_in(ce),
        .we_in(we),
        .addr_in(addr),
        .wd_in(wdata),
        .rd_out(rdata)
    );

endmodule
