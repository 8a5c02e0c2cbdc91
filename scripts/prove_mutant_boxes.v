// SRAM pin boxes at which the mutant proofs cut the design.
(* blackbox *)
module fakeram7_64x28_pins (
    input clk,
    input ce_in,
    input we_in,
    input [5:0] addr_in,
    input [27:0] wd_in,
    output [27:0] rd_out
);
endmodule

(* blackbox *)
module fakeregfile_64x64_pins (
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
endmodule
