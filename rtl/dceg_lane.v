// One evaluation lane: descriptor and state memories, stages R to W and the order check.
module dceg_lane #(
    parameter LANES = 10,
    parameter LANE = 0
) (
    input clk,
    input logic_reset,
    input scan_en,

    // sequencer
    input desc_read,
    input [5:0] desc_addr,
    input desc_load,
    input state_read,
    input [5:0] state_addr,
    input p_valid,
    input [5:0] p_slot,

    // memory access
    input mem_desc_ce,
    input mem_desc_we,
    input mem_state_ren,
    input mem_state_wen,
    input [5:0] mem_addr,
    input [27:0] mem_desc_wdata,
    input [63:0] mem_state_wdata,
    input [63:0] mem_state_wmask,
    output [27:0] desc_rdata,
    output [63:0] state_rdata,

    // array
    output [9:0] parent_a,
    output [9:0] parent_b,
    input array_a,
    input array_b,
    input [LANES-1:0] last_out,
    output node_out,

    input [15:0] root_select,

    output order_error,
    output [5:0] order_slot
);

    localparam NODE_TYPE_DIVIDER = 2'd0;
    localparam NODE_TYPE_GATE = 2'd1;
    localparam NODE_TYPE_INVERT = 2'd2;
    localparam NODE_TYPE_MUX = 2'd3;
    localparam [31:0] LANE_COUNT = LANES;
    localparam [31:0] LANE_INDEX = LANE;
    localparam [9:0] ROW_WIDTH = LANE_COUNT[9:0];
    localparam [9:0] LANE_NODE = LANE_INDEX[9:0];

    // CLOCK GATES
    wire desc_clk;
    wire pipe_clk;
    reg e_valid;
    reg w_valid;

    clock_gate u_desc_gate (
        .clk(clk),
        .enable(desc_load | logic_reset),
        .scan_en(scan_en),
        .gated_clk(desc_clk)
    );

    // Open while any stage holds a slot, so the valids themselves drain to 0.
    clock_gate u_pipe_gate (
        .clk(clk),
        .enable(p_valid | e_valid | w_valid | logic_reset),
        .scan_en(scan_en),
        .gated_clk(pipe_clk)
    );

    // DESCRIPTOR MEMORY
    wire desc_ce = desc_read | mem_desc_ce;
    wire [5:0] desc_sram_addr = mem_desc_ce ? mem_addr : desc_addr;

    sram_sp_64x28 u_desc (
        .clk(clk),
        .ce(desc_ce),
        .we(mem_desc_we),
        .addr(desc_sram_addr),
        .wdata(mem_desc_wdata),
        .rdata(desc_rdata)
    );

    // STAGE R
    reg [27:0] desc_q;

    always @(posedge desc_clk) begin
        if (logic_reset)
            desc_q <= 28'd0;
        else
            desc_q <= desc_rdata;
    end

    wire [1:0] node_type = desc_q[27:26];
    wire [9:0] index_a = desc_q[25:16];
    wire [9:0] index_b = desc_q[15:6];
    wire [3:0] level = desc_q[5:2];
    wire desc_valid = desc_q[1];
    wire desc_hold = desc_q[0];

    assign parent_a = index_a;
    assign parent_b = index_b;

    // STATE MEMORY
    wire w_write;
    wire [5:0] w_addr;
    wire [63:0] w_data;
    wire [63:0] w_mask;

    wire state_ren = state_read | mem_state_ren;
    wire [5:0] state_raddr = mem_state_ren ? mem_addr : state_addr;
    wire state_wen = w_write | mem_state_wen;
    wire [5:0] state_waddr = mem_state_wen ? mem_addr : w_addr;
    wire [63:0] state_wdata = mem_state_wen ? mem_state_wdata : w_data;
    wire [63:0] state_wmask = mem_state_wen ? mem_state_wmask : w_mask;

    sram_1r1w_64x64 u_state (
        .clk(clk),
        .ren(state_ren),
        .raddr(state_raddr),
        .rdata(state_rdata),
        .wen(state_wen),
        .waddr(state_waddr),
        .wdata(state_wdata),
        .wmask(state_wmask)
    );

    // STAGE P
    wire [15:0] count = state_rdata[15:0];
    wire [15:0] high = state_rdata[31:16];
    wire [15:0] low = state_rdata[47:32];
    wire [3:0] line_select = state_rdata[51:48];
    wire current = state_rdata[52];
    wire pending = state_rdata[53];
    wire [1:0] phase = state_rdata[55:54];

    wire [9:0] row_base = {4'd0, p_slot} * ROW_WIDTH;
    wire [9:0] row_end = row_base + ROW_WIDTH;
    wire [9:0] own_node = row_base + LANE_NODE;
    wire node_exists = own_node < 10'd512;
    wire first_row = p_slot == 6'd0;

    // Parent A placement
    wire a_is_node = index_a < 10'd512;
    wire a_same_row = a_is_node & (index_a >= row_base) & (index_a < row_end);
    wire [9:0] a_ahead = index_a + ROW_WIDTH;
    wire a_bypass = a_is_node & ~first_row & (index_a < row_base) & (a_ahead >= row_base);
    wire [3:0] a_bypass_lane = a_ahead[3:0] - row_base[3:0];
    wire a_conflict = a_same_row & (index_a != own_node);

    // Parent B placement
    wire b_is_node = index_b < 10'd512;
    wire b_same_row = b_is_node & (index_b >= row_base) & (index_b < row_end);
    wire [9:0] b_ahead = index_b + ROW_WIDTH;
    wire b_bypass = b_is_node & ~first_row & (index_b < row_base) & (b_ahead >= row_base);
    wire [3:0] b_bypass_lane = b_ahead[3:0] - row_base[3:0];
    wire b_conflict = b_same_row & (index_b != own_node);

    // Node function as a truth table of (A, B)
    wire node_checked = desc_valid & node_exists;
    wire node_active = node_checked & ~desc_hold;
    wire below_high = count < high;
    wire line = root_select[line_select];
    wire [16:0] period = {1'b0, high} + {1'b0, low};
    wire [16:0] count_plus = {1'b0, count} + 17'd1;
    wire count_wrap = (count_plus >= period) | (count == 16'hFFFF);
    wire [15:0] count_next = count_wrap ? 16'd0 : count_plus[15:0];
    wire mux_open = ~phase[1];

    reg [3:0] truth_table;

    always @(*) begin
        case (node_type)
            NODE_TYPE_DIVIDER: truth_table = {below_high, below_high, 2'b00};
            NODE_TYPE_GATE: truth_table = 4'b1000;
            NODE_TYPE_INVERT: truth_table = 4'b0011;
            default: truth_table = mux_open ? (current ? 4'b1010 : 4'b1100) : 4'b0000;
        endcase
    end

    // Order check
    wire reads_b = (node_type == NODE_TYPE_GATE) | (node_type == NODE_TYPE_MUX);
    reg [3:0] last_level;
    reg have_level;
    wire level_known = have_level & ~first_row;
    wire level_falls = level_known & (level < last_level);
    wire order_fault = p_valid & node_checked & (a_conflict | (reads_b & b_conflict) | level_falls);

    always @(posedge pipe_clk) begin
        if (logic_reset) begin
            last_level <= 4'd0;
            have_level <= 1'b0;
        end else if (p_valid) begin
            if (node_checked)
                last_level <= level;
            have_level <= node_checked | level_known;
        end
    end

    // STAGE E
    reg [3:0] e_table;
    reg e_a_value;
    reg e_b_value;
    reg e_a_bypass;
    reg e_b_bypass;
    reg [3:0] e_a_lane;
    reg [3:0] e_b_lane;
    reg e_divider;
    reg e_mux;
    reg [15:0] e_count_next;
    reg e_current;
    reg e_pending;
    reg [1:0] e_phase;
    reg e_line;
    reg [5:0] e_slot;
    reg e_error;

    always @(posedge pipe_clk) begin
        if (logic_reset) begin
            e_valid <= 1'b0;
            e_table <= 4'd0;
            e_a_value <= 1'b0;
            e_b_value <= 1'b0;
            e_a_bypass <= 1'b0;
            e_b_bypass <= 1'b0;
            e_a_lane <= 4'd0;
            e_b_lane <= 4'd0;
            e_divider <= 1'b0;
            e_mux <= 1'b0;
            e_count_next <= 16'd0;
            e_current <= 1'b0;
            e_pending <= 1'b0;
            e_phase <= 2'd0;
            e_line <= 1'b0;
            e_slot <= 6'd0;
            e_error <= 1'b0;
        end else begin
            e_valid <= p_valid;
            e_table <= (p_valid & node_active) ? truth_table : 4'd0;
            e_a_value <= array_a;
            e_b_value <= array_b;
            e_a_bypass <= a_bypass;
            e_b_bypass <= b_bypass;
            e_a_lane <= a_bypass_lane;
            e_b_lane <= b_bypass_lane;
            e_divider <= p_valid & node_active & (node_type == NODE_TYPE_DIVIDER);
            e_mux <= p_valid & node_active & (node_type == NODE_TYPE_MUX);
            e_count_next <= count_next;
            e_current <= current;
            e_pending <= pending;
            e_phase <= phase;
            e_line <= line;
            e_slot <= p_slot;
            e_error <= order_fault;
        end
    end

    // One-cycle loop: last-output register, lane select, bypass, truth table
    wire [15:0] last_row = {{(16 - LANES){1'b0}}, last_out};
    wire a_value = e_a_bypass ? last_row[e_a_lane] : e_a_value;
    wire b_value = e_b_bypass ? last_row[e_b_lane] : e_b_value;

    assign node_out = e_table[{a_value, b_value}];

    assign order_error = e_error;
    assign order_slot = e_slot;

    // STAGE W
    reg w_a;
    reg w_b;
    reg w_divider;
    reg w_mux;
    reg [15:0] w_count_next;
    reg w_current;
    reg w_pending;
    reg [1:0] w_phase;
    reg w_line;
    reg [5:0] w_slot;

    always @(posedge pipe_clk) begin
        if (logic_reset) begin
            w_valid <= 1'b0;
            w_a <= 1'b0;
            w_b <= 1'b0;
            w_divider <= 1'b0;
            w_mux <= 1'b0;
            w_count_next <= 16'd0;
            w_current <= 1'b0;
            w_pending <= 1'b0;
            w_phase <= 2'd0;
            w_line <= 1'b0;
            w_slot <= 6'd0;
        end else begin
            w_valid <= e_valid;
            w_a <= a_value;
            w_b <= b_value;
            w_divider <= e_divider;
            w_mux <= e_mux;
            w_count_next <= e_count_next;
            w_current <= e_current;
            w_pending <= e_pending;
            w_phase <= e_phase;
            w_line <= e_line;
            w_slot <= e_slot;
        end
    end

    // Mux switchover
    wire old_parent = w_current ? w_b : w_a;
    wire new_parent = w_line ? w_b : w_a;

    reg next_current;
    reg next_pending;
    reg [1:0] next_phase;

    always @(*) begin
        next_current = w_current;
        next_pending = w_pending;
        next_phase = w_phase;
        case (w_phase)
            2'd0: begin
                if (w_line != w_current) begin
                    next_pending = w_line;
                    next_phase = 2'd1;
                end
            end
            2'd1: begin
                if (w_line == w_current)
                    next_phase = 2'd0;
                else if (old_parent)
                    next_phase = 2'd2;
            end
            default: begin
                next_pending = w_line;
                next_phase = 2'd2;
                if (new_parent) begin
                    next_current = w_line;
                    next_phase = 2'd0;
                end
            end
        endcase
    end

    // Write back count or select fields only
    assign w_write = w_valid & ((w_divider & w_a) | w_mux);
    assign w_addr = w_slot;
    assign w_data = {8'd0, next_phase, next_pending, next_current, 36'd0, w_count_next};
    assign w_mask = w_mux ? {8'd0, 4'hF, 52'd0} : {48'd0, 16'hFFFF};

endmodule
