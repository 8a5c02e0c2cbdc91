// SRAM macros for the mutant proofs, with address and data compared only under their enable.
module fakeram7_64x28 (
    input clk,
    input ce_in,
    input we_in,
    input [5:0] addr_in,
    input [27:0] wd_in,
    output [27:0] rd_out
);

    // Clock and both enables stay compared at every step. The macro ignores
    // the address while ce_in is low and the data unless ce_in and we_in are
    // high, so those pins are forced to 0 then on both sides.
    wire write = ce_in & we_in;

    fakeram7_64x28_pins u_pins (
        .clk(clk),
        .ce_in(ce_in),
        .we_in(we_in),
        .addr_in(addr_in & {6{ce_in}}),
        .wd_in(wd_in & {28{write}}),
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

    // The whole write data is compared under wen_in, not only its masked bits.
    fakeregfile_64x64_pins u_pins (
        .rclk(rclk),
        .wclk(wclk),
        .ren_in(ren_in),
        .raddr_in(raddr_in & {6{ren_in}}),
        .rdata_out(rdata_out),
        .wen_in(wen_in),
        .waddr_in(waddr_in & {6{wen_in}}),
        .wdata_in(wdata_in & {64{wen_in}}),
        .wmask_in(wmask_in & {64{wen_in}})
    );

endmodule
