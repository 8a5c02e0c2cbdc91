// Output stage: step snapshot, beat counter and output register.
module dceg_out (
    input clk,
    input port_reset,
    input logic_reset,
    input scan_en,

    input [511:0] enables,
    input snap_take,
    output snap_free,

    output out_valid,
    input out_ready,
    output [127:0] out_enable,
    output [1:0] out_beat,

    output [31:0] stall_count
);

    // SNAPSHOT
    wire [511:0] snapshot;

    genvar beat;
    generate
        for (beat = 0; beat < 4; beat = beat + 1) begin : g_beat
            wire beat_clk;
            reg [127:0] beat_q;

            clock_gate u_gate (
                .clk(clk),
                .enable(snap_take | logic_reset),
                .scan_en(scan_en),
                .gated_clk(beat_clk)
            );

            always @(posedge beat_clk) begin
                if (logic_reset)
                    beat_q <= 128'd0;
                else
                    beat_q <= enables[beat*128 +: 128];
            end

            assign snapshot[beat*128 +: 128] = beat_q;
        end
    endgenerate

    // BEAT COUNTER
    reg snap_full;
    reg [1:0] next_beat;
    reg valid_q;
    reg [127:0] enable_q;
    reg [1:0] beat_q;

    wire out_free = ~valid_q | out_ready;
    wire load = snap_full & out_free;

    always @(posedge clk) begin
        if (logic_reset) begin
            snap_full <= 1'b0;
            next_beat <= 2'd0;
        end else if (snap_take) begin
            snap_full <= 1'b1;
            next_beat <= 2'd0;
        end else if (load) begin
            snap_full <= next_beat != 2'd3;
            next_beat <= next_beat + 2'd1;
        end
    end

    assign snap_free = ~snap_full;

    // OUTPUT REGISTER
    reg [127:0] beat_data;

    always @(*) begin
        case (next_beat)
            2'd0: beat_data = snapshot[127:0];
            2'd1: beat_data = snapshot[255:128];
            2'd2: beat_data = snapshot[383:256];
            default: beat_data = snapshot[511:384];
        endcase
    end

    always @(posedge clk) begin
        if (port_reset)
            valid_q <= 1'b0;
        else if (logic_reset)
            valid_q <= 1'b0;
        else if (out_free)
            valid_q <= snap_full;
    end

    wire output_clk;

    clock_gate u_output_gate (
        .clk(clk),
        .enable(load | logic_reset),
        .scan_en(scan_en),
        .gated_clk(output_clk)
    );

    always @(posedge output_clk) begin
        if (logic_reset) begin
            enable_q <= 128'd0;
            beat_q <= 2'd0;
        end else begin
            enable_q <= beat_data;
            beat_q <= next_beat;
        end
    end

    assign out_valid = valid_q;
    assign out_enable = enable_q;
    assign out_beat = beat_q;

    // STALL COUNT
    reg [31:0] stall_q;

    always @(posedge clk) begin
        if (logic_reset)
            stall_q <= 32'd0;
        else if (valid_q & ~out_ready)
            stall_q <= stall_q + 32'd1;
    end

    assign stall_count = stall_q;

endmodule
