// Clock, reset window and AXI valid rule around the miter of two versions of the control port.
module prove_port_top #(
    parameter AXI_CYCLES = `RESET_AXI_CYCLES,
    parameter VALID_RULE = `VALID_RULE
) (
    input port_reset,
    input logic_reset,
    input core_reset,
    input s_axi_awvalid,
    input s_axi_wvalid,
    input s_axi_arvalid,
    output mismatch
);

    // CLOCK
    // A step of the formal clock is half an axi_clk period.
    reg axi_clk = 1'b0;

    // RESET WINDOW
    // All three resets of the port are held high for the first AXI_CYCLES
    // periods and are free afterwards, in any order.
    localparam [7:0] WINDOW = 2 * AXI_CYCLES;

    reg [7:0] step = 8'd0;
    wire released = step == WINDOW;

    always @($global_clock) begin
        axi_clk <= ~axi_clk;
        if (!released)
            step <= step + 8'd1;
    end

    // AXI VALID RULE
    // A valid that an edge sees high with its ready low is held high up to
    // the next edge. The readies are those of the reference.
    wire gold_awready;
    wire gold_wready;
    wire gold_arready;

    // No initial value, so a valid may already be held at the first edge.
    reg awvalid_held;
    reg wvalid_held;
    reg arvalid_held;

    wire awvalid = s_axi_awvalid | (VALID_RULE != 0 && awvalid_held);
    wire wvalid = s_axi_wvalid | (VALID_RULE != 0 && wvalid_held);
    wire arvalid = s_axi_arvalid | (VALID_RULE != 0 && arvalid_held);

    always @(posedge axi_clk) begin
        awvalid_held <= awvalid & ~gold_awready;
        wvalid_held <= wvalid & ~gold_wready;
        arvalid_held <= arvalid & ~gold_arready;
    end

    // MITER
    // Every other input of the port is left open and becomes a free input.
    wire trigger;

    miter u_miter (
        .in_axi_clk(axi_clk),
        .in_port_reset(port_reset | ~released),
        .in_logic_reset(logic_reset | ~released),
        .in_core_reset(core_reset | ~released),
        .in_s_axi_awvalid(awvalid),
        .in_s_axi_wvalid(wvalid),
        .in_s_axi_arvalid(arvalid),
        .gold_s_axi_awready(gold_awready),
        .gold_s_axi_wready(gold_wready),
        .gold_s_axi_arready(gold_arready),
        .trigger(trigger)
    );

    assign mismatch = trigger & released;

endmodule
