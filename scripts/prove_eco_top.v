// Clocks, reset, STATUS write rule and mismatch output around the miter of the 2.1 and patched RTL.
module prove_eco_top #(
    parameter AXI_CYCLES = `RESET_AXI_CYCLES,
    parameter NO_STICKY_CLEAR = `NO_STICKY_CLEAR
) (
    input rst_n,
    input axi_rst_n,
    input s_axi_awvalid,
    input s_axi_wvalid,
    input [13:0] s_axi_awaddr,
    input [31:0] s_axi_wdata,
    input [3:0] s_axi_wstrb,
    output mismatch
);

    // CLOCKS
    // A step of the formal clock is half a clk period. clk rises at odd steps
    // and axi_clk rises with every other rise of clk.
    reg [1:0] phase = 2'd0;

    wire clk = phase[0];
    wire axi_clk = phase[0] ^ phase[1];

    // RESET WINDOW
    // Both reset ports are held low for the first AXI_CYCLES periods of
    // axi_clk, and the outputs are compared from the step after.
    localparam [7:0] WINDOW = 4 * AXI_CYCLES;

    reg [7:0] step = 8'd0;
    wire released = step == WINDOW;

    always @($global_clock) begin
        phase <= phase + 2'd1;
        if (!released)
            step <= step + 8'd1;
    end

    // STATUS WRITE RULE
    // At a step that offers a write to word 0x0004 with byte 0 strobed, bits
    // [3:1] of the write data are taken to 0 before they reach both sides.
    // The port loads write data only at a grant, and grants no read while a
    // write is offered, so an offered STATUS write that is never accepted
    // acts as before, and all other traffic is unchanged.
    localparam [11:0] STATUS_WORD = 12'h001;

    wire status_write = s_axi_awvalid & s_axi_wvalid & (s_axi_awaddr[13:2] == STATUS_WORD) & s_axi_wstrb[0];
    wire clear_blocked = NO_STICKY_CLEAR != 0 && status_write;
    wire [31:0] wdata = clear_blocked ? (s_axi_wdata & ~32'h0000_000e) : s_axi_wdata;

    // MITER
    // Every other miter input (data ports, scan_en and the SRAM read data) is
    // left open here and becomes a free input of the proof.
    wire trigger;

    miter u_miter (
        .in_clk(clk),
        .in_axi_clk(axi_clk),
        .in_rst_n(rst_n & released),
        .in_axi_rst_n(axi_rst_n & released),
        .in_s_axi_awvalid(s_axi_awvalid),
        .in_s_axi_wvalid(s_axi_wvalid),
        .in_s_axi_awaddr(s_axi_awaddr),
        .in_s_axi_wdata(wdata),
        .in_s_axi_wstrb(s_axi_wstrb),
        .trigger(trigger)
    );

    assign mismatch = trigger & released;

endmodule
