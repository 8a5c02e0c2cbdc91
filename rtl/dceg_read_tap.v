// Read tap of one lane: selects the lane's SRAM word for a window read and ORs it into the row chain.
module dceg_read_tap #(
    parameter LANE = 0
) (
    input clk,
    input logic_reset,

    // operation start from the memory-access unit
    input load,
    input [3:0] request_lane,
    input request_state,
    input request_half,

    // lane memories
    input [27:0] desc_rdata,
    input [63:0] state_rdata,

    // row chain
    input [31:0] word_in,
    output [31:0] word_out
);

    localparam [3:0] LANE_INDEX = LANE;

    // OPERATION SELECT
    // Loaded when the memory-access unit starts an operation, a cycle before
    // the SRAM is read. After reset lane 0 is selected.
    reg match_q;
    reg state_q;
    reg half_q;

    always @(posedge clk) begin
        if (logic_reset) begin
            match_q <= LANE_INDEX == 4'd0;
            state_q <= 1'b0;
            half_q <= 1'b0;
        end else if (load) begin
            match_q <= request_lane == LANE_INDEX;
            state_q <= request_state;
            half_q <= request_half;
        end
    end

    // WORD SELECT
    wire [31:0] state_half = half_q ? state_rdata[63:32] : state_rdata[31:0];
    wire [31:0] word = state_q ? state_half : {4'd0, desc_rdata};

    assign word_out = word_in | ({32{match_q}} & word);

endmodule
