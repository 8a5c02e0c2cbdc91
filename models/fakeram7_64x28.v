// Simulation model of the kit's single-port 64 x 28 RAM.
module fakeram7_64x28 (
    input clk,
    input ce_in,
    input we_in,
    input [5:0] addr_in,
    input [27:0] wd_in,
    output [27:0] rd_out
);

    // BEHAVIOUR
    // A read gives the word after the rising edge. A write leaves rd_out as it
    // was, and rd_out holds its last value while ce_in is low.

    reg [27:0] memory [0:63];
    reg [27:0] read_q;

    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in)
                memory[addr_in] <= wd_in;
            else
                read_q <= memory[addr_in];
        end
    end

    assign rd_out = read_q;

endmodule
