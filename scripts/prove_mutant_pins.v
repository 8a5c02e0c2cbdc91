// SRAM macros for the mutant proofs, with every pin passed to the compared box.
module fakeram7_64x28 (
    input clk,
    input ce_in,
    input we_in,
    input [5:0] addr_in,
    input [27:0] wd_in,
    output [27:0] rd_out
);

    fakeram7_64x28_pins u_pins (
        .clk(clk),
        .ce_in(ce_in),
        .we_in(we_in),
        .addr_in(addr_in),
        .wd_in(wd_in),
        .rd_out(rd_out)
    );

endmodule

module fakeregfile_64x64 (
    input rclk,
    input wclk,
    input ren_in,
    input [5:0] raddr_in,
    output [63:0] rdata_out,
    input wen_in,
    input [5:0] waddr_in,
    input [63:0] wdata_in,
    input [63:0] wmask_in
);

    fakeregfile_64x64_pins u_pins (
        .rclk(rclk),
        .wclk(wclk),
        .ren_in(ren_in),
        .raddr_in(raddr_in),
        .rdata_out(rdata_out),
        .wen_in(wen_in),
        .waddr_in(waddr_in),
        .wdata_in(wdata_in),
        .wmask_in(wmask_in)
    );

endmodule
