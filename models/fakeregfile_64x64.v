// Simulation model of the kit's 64 x 64 register file with one read and one write port.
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

    // BEHAVIOUR
    // A read gives the word after the rising edge of rclk, and rdata_out holds
    // its last value while ren_in is low. A write changes the bits whose
    // wmask_in bit is 1. A read and a write of one address on one edge return
    // the word as it was before the write.

    reg [63:0] memory [0:63];
    reg [63:0] read_q;

    always @(posedge rclk) begin
        if (ren_in)
            read_q <= memory[raddr_in];
    end

    always @(posedge wclk) begin
        if (wen_in)
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end

    assign rdata_out = read_q;

endmodule
