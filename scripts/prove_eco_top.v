// Harness of the proof of the patched RTL against release 1.2.
module prove_eco_top #(
    parameter AXI_CYCLES = `RESET_AXI_CYCLES,
    parameter NO_ENABLE_WRITE = `NO_ENABLE_WRITE
) (
    input rst_n,
    input axi_rst_n,
    input s_axi_awvalid,
    input s_axi_wvalid,
    input [13:0] s_axi_awaddr,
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

    // WRITE CONSTRAINT
    // After the window no step offers a write to word 0x0020 (IRQ_ENABLE).
    // Where the free inputs would offer one, awvalid is taken low, so both
    // designs see every input sequence that obeys the rule and no other.
    localparam [11:0] ENABLE_WORD = 12'h008;

    wire enable_write = s_axi_awvalid & s_axi_wvalid & (s_axi_awaddr[13:2] == ENABLE_WORD);
    wire awvalid = s_axi_awvalid & ~(NO_ENABLE_WRITE != 0 && released && enable_write);

    // MITER
    // Every other miter input (data ports, scan_en and the SRAM read data) is
    // left open here and becomes a free input of the proof.
    wire trigger;

    miter u_miter (
        .in_clk(clk),
        .in_axi_clk(axi_clk),
        .in_rst_n(rst_n & released),
        .in_axi_rst_n(axi_rst_n & released),
        .in_s_axi_awvalid(awvalid),
        .in_s_axi_wvalid(s_axi_wvalid),
        .in_s_axi_awaddr(s_axi_awaddr),
        .trigger(trigger)
    );

    assign mismatch = trigger & released;

endmodule
