// Clocks, reset and mismatch output around the miter of two RTL versions of dceg.
module prove_release_top #(
    parameter AXI_CYCLES = `RESET_AXI_CYCLES
) (
    input rst_n,
    input axi_rst_n,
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

    // MITER
    // Every other miter input (data ports, scan_en and the SRAM read data) is
    // left open here and becomes a free input of the proof.
    wire trigger;

    miter u_miter (
        .in_clk(clk),
        .in_axi_clk(axi_clk),
        .in_rst_n(rst_n & released),
        .in_axi_rst_n(axi_rst_n & released),
        .trigger(trigger)
    );

    assign mismatch = trigger & released;

endmodule
