// Clocks, reset, AXI valid rule and mismatch output around the miter of two RTL versions of dceg.
module prove_release_handshake_top #(
    parameter AXI_CYCLES = `RESET_AXI_CYCLES,
    parameter VALID_RULE = `VALID_RULE,
    parameter CANDIDATE_READIES = `CANDIDATE_READIES
) (
    input rst_n,
    input axi_rst_n,
    input s_axi_awvalid,
    input s_axi_wvalid,
    input s_axi_arvalid,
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

    // AXI VALID RULE
    // A valid that an axi_clk edge sees high with its ready low is held high
    // up to the next edge, in reset as well. The readies come from one side
    // only. Both sides show the same readies until the first compared
    // difference, and the proof ends there, so the other side would give the
    // same rule.
    wire gold_awready;
    wire gold_wready;
    wire gold_arready;
    wire gate_awready;
    wire gate_wready;
    wire gate_arready;

    wire awready = CANDIDATE_READIES != 0 ? gate_awready : gold_awready;
    wire wready = CANDIDATE_READIES != 0 ? gate_wready : gold_wready;
    wire arready = CANDIDATE_READIES != 0 ? gate_arready : gold_arready;

    // The held flags have no initial value, so a valid may already be held
    // when the proof starts.
    reg awvalid_held;
    reg wvalid_held;
    reg arvalid_held;

    wire awvalid = s_axi_awvalid | (VALID_RULE != 0 && awvalid_held);
    wire wvalid = s_axi_wvalid | (VALID_RULE != 0 && wvalid_held);
    wire arvalid = s_axi_arvalid | (VALID_RULE != 0 && arvalid_held);

    always @(posedge axi_clk) begin
        awvalid_held <= awvalid & ~awready;
        wvalid_held <= wvalid & ~wready;
        arvalid_held <= arvalid & ~arready;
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
        .in_s_axi_awvalid(awvalid),
        .in_s_axi_wvalid(wvalid),
        .in_s_axi_arvalid(arvalid),
        .gold_s_axi_awready(gold_awready),
        .gold_s_axi_wready(gold_wready),
        .gold_s_axi_arready(gold_arready),
        .gate_s_axi_awready(gate_awready),
        .gate_s_axi_wready(gate_wready),
        .gate_s_axi_arready(gate_arready),
        .trigger(trigger)
    );

    assign mismatch = trigger & released;

endmodule
