// Two-port 64 x 64 state memory with a bit write mask.
module sram_1r1w_64x64 (
    input clk,
    input ren,
    input [5:0] raddr,
    output [63:0] rdata,
    input wen,
    input [5:0] waddr,
    input [63:0] wdata,
    input [63:0] wmask
);

    fakeregfile_64x64 u_macro (
        .rclk(clk),
        .wclk(clk),
        .ren_in(ren),
        .raddr_in(raddr),
        .rdata_out(rdata),
        .wen_in(wen),
        .waddr_in(waddr),
        .wdata_in(wdata),
        .wmask_in(wmask)
    );

endmodule
