// Root register holding the enables, select lines and number of the accepted step.
module dceg_root_in (
    input clk,
    input logic_reset,
    input scan_en,

    input accept,
    input [63:0] root_enable,
    input [15:0] root_select,
    input [31:0] root_step,

    output [63:0] enable_q,
    output [15:0] select_q,
    output [31:0] step_q
);

    wire root_clk;
    reg [63:0] enable_reg;
    reg [15:0] select_reg;
    reg [31:0] step_reg;

    clock_gate u_gate (
        .clk(clk),
        .enable(accept | logic_reset),
        .scan_en(scan_en),
        .gated_clk(root_clk)
    );

    always @(posedge root_clk) begin
        if (logic_reset) begin
            enable_reg <= 64'd0;
            select_reg <= 16'd0;
            step_reg <= 32'd0;
        end else begin
            enable_reg <= root_enable;
            select_reg <= root_select;
            step_reg <= root_step;
        end
    end

    assign enable_q = enable_reg;
    assign select_q = select_reg;
    assign step_q = step_reg;

endmodule
