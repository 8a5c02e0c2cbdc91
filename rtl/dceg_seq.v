// Step sequencer: accepts steps, walks the slots and keeps the step status.
module dceg_seq #(
    parameter LANES = 10,
    parameter SLOTS = 52
) (
    input clk,
    input port_reset,
    input logic_reset,

    // root handshake
    input root_valid,
    output root_ready,
    output accept,
    input [31:0] root_step_q,

    // control from the AXI domain
    input axi_toggle,
    input control_run,
    input control_break_enable,
    input [31:0] break_step,
    input command_step,
    input clear_order,
    input clear_sequence,
    input clear_break,
    output axi_first,

    // status
    output busy,
    output order_error,
    output sequence_error,
    output break_hit,
    output [31:0] error_info,
    output [31:0] last_step,
    output [31:0] step_count,

    // memory access
    input mem_busy,
    input mem_take,
    output stopped,

    // lane control
    output desc_read,
    output [5:0] desc_addr,
    output desc_load,
    output state_read,
    output [5:0] state_addr,
    output p_valid,
    output [5:0] p_slot,

    input [LANES-1:0] lane_error,
    input [LANES*6-1:0] lane_error_slot,

    // snapshot
    input snap_free,
    output snap_take
);

    localparam STATE_STOPPED = 2'd0;
    localparam STATE_REFETCH = 2'd1;
    localparam STATE_ARMED = 2'd2;
    localparam STATE_STEP = 2'd3;

    localparam [31:0] SLOT_COUNT = SLOTS;
    localparam [31:0] ARRAY_DONE = SLOTS + 1;
    localparam [31:0] STEP_END = SLOTS + 3;
    localparam [6:0] LAST_SLOT_CYCLE = SLOT_COUNT[6:0];
    localparam [6:0] ARRAY_DONE_CYCLE = ARRAY_DONE[6:0];
    localparam [6:0] STEP_END_CYCLE = STEP_END[6:0];

    // AXI PHASE
    // Left without reset because it only follows the toggle, which the core
    // reset's AXI copy holds. A reset value could misplace the first cycle after release.
    reg phase_q;

    always @(posedge clk) begin
        phase_q <= axi_toggle;
    end

    assign axi_first = axi_toggle ^ phase_q;

    wire step_command = command_step & axi_first;
    wire order_clear = clear_order & axi_first;
    wire sequence_clear = clear_sequence & axi_first;
    wire break_clear = clear_break & axi_first;

    // STATE
    reg [1:0] state;
    reg [6:0] count;
    reg ready_q;
    reg credit;
    reg break_q;
    reg result_pending;
    reg start_seen;

    wire start_wanted = (control_run & ~break_q) | credit;

    assign accept = root_valid & ready_q;
    assign snap_take = result_pending & snap_free;

    // Next state when no step is accepted
    reg [1:0] hold_state;
    reg [6:0] hold_count;

    always @(*) begin
        hold_state = state;
        hold_count = count;
        case (state)
            STATE_STOPPED: begin
                if (start_wanted & ~mem_busy & ~mem_take) begin
                    hold_state = STATE_REFETCH;
                    hold_count = 7'd0;
                end
            end
            STATE_REFETCH: begin
                if (count == 7'd2) begin
                    hold_state = STATE_ARMED;
                    hold_count = 7'd0;
                end else begin
                    hold_count = count + 7'd1;
                end
            end
            STATE_ARMED: begin
                if (~start_wanted)
                    hold_state = STATE_STOPPED;
            end
            default: begin
                if (count == STEP_END_CYCLE) begin
                    hold_state = start_wanted ? STATE_ARMED : STATE_STOPPED;
                    hold_count = 7'd0;
                end else begin
                    hold_count = count + 7'd1;
                end
            end
        endcase
    end

    wire [1:0] state_next = accept ? STATE_STEP : hold_state;
    wire [6:0] count_next = accept ? 7'd1 : hold_count;

    wire result_pending_next = ((state == STATE_STEP) & (count == ARRAY_DONE_CYCLE)) | (result_pending & ~snap_take);
    wire ready_next = ~accept & (hold_state == STATE_ARMED) & start_wanted & ~result_pending_next;

    always @(posedge clk) begin
        if (logic_reset) begin
            state <= STATE_STOPPED;
            count <= 7'd0;
            result_pending <= 1'b0;
        end else begin
            state <= state_next;
            count <= count_next;
            result_pending <= result_pending_next;
        end
    end

    // ROOT READY
    always @(posedge clk) begin
        if (port_reset)
            ready_q <= 1'b0;
        else
            ready_q <= ready_next & ~logic_reset;
    end

    assign root_ready = ready_q;

    // LANE CONTROL
    // Registered one cycle ahead. Slots 0 and 1 are prefetched, so in cycle c
    // the walk reads descriptor c + 1 and state c, and ends on slot 0 again.
    wire hold_walk = (hold_state == STATE_STEP) & (hold_count != 7'd0) & (hold_count <= LAST_SLOT_CYCLE);
    wire hold_refetch = hold_state == STATE_REFETCH;
    wire [6:0] hold_desc_slot = hold_count + 7'd1;
    wire [5:0] hold_desc_wrap = (hold_desc_slot >= LAST_SLOT_CYCLE) ? hold_desc_slot[5:0] - LAST_SLOT_CYCLE[5:0] : hold_desc_slot[5:0];
    wire [5:0] hold_state_wrap = (hold_count == LAST_SLOT_CYCLE) ? 6'd0 : hold_count[5:0];
    wire [5:0] hold_p_slot = hold_count[5:0] - 6'd1;

    reg desc_read_q;
    reg [5:0] desc_addr_q;
    reg desc_load_q;
    reg state_read_q;
    reg [5:0] state_addr_q;
    reg p_valid_q;
    reg [5:0] p_slot_q;

    always @(posedge clk) begin
        if (logic_reset) begin
            desc_read_q <= 1'b0;
            desc_addr_q <= 6'd0;
            desc_load_q <= 1'b0;
            state_read_q <= 1'b0;
            state_addr_q <= 6'd0;
            p_valid_q <= 1'b0;
            p_slot_q <= 6'd0;
        end else if (accept) begin
            desc_read_q <= 1'b1;
            desc_addr_q <= 6'd2;
            desc_load_q <= 1'b1;
            state_read_q <= 1'b1;
            state_addr_q <= 6'd1;
            p_valid_q <= 1'b1;
            p_slot_q <= 6'd0;
        end else begin
            desc_read_q <= hold_walk | (hold_refetch & (hold_count <= 7'd1));
            desc_addr_q <= hold_refetch ? hold_count[5:0] : hold_desc_wrap;
            desc_load_q <= hold_walk | (hold_refetch & (hold_count == 7'd1));
            state_read_q <= hold_walk | (hold_refetch & (hold_count == 7'd0));
            state_addr_q <= hold_refetch ? 6'd0 : hold_state_wrap;
            p_valid_q <= hold_walk;
            p_slot_q <= hold_p_slot;
        end
    end

    assign desc_read = desc_read_q;
    assign desc_addr = desc_addr_q;
    assign desc_load = desc_load_q;
    assign state_read = state_read_q;
    assign state_addr = state_addr_q;
    assign p_valid = p_valid_q;
    assign p_slot = p_slot_q;

    // COMMANDS
    always @(posedge clk) begin
        if (logic_reset)
            credit <= 1'b0;
        else
            credit <= step_command | (credit & ~accept);
    end

    // STEP CHECKS
    // The accepted step's number is in the root register from cycle 1.
    reg [31:0] last_step_q;
    reg [31:0] step_count_q;
    reg sequence_q;

    wire step_first_cycle = (state == STATE_STEP) & (count == 7'd1);
    wire [31:0] expected_step = last_step_q + 32'd1;
    wire sequence_fault = step_first_cycle & ~start_seen & (root_step_q != expected_step);
    wire break_match = step_first_cycle & control_break_enable & (root_step_q == break_step);

    // SHOWN CLEARS
    // A W1C clears a sticky bit only if a read loaded at the axi_clk edge at
    // which the write takes effect would show it set. The clear acts in the
    // first clk cycle after that edge, so the bit's value one clk cycle
    // earlier is its value just before the edge. These flops have no reset:
    // in a core reset the bits are 0, so the flops are 0 one clk cycle after
    // it asserts. A gated clear enters only the clear term of its bit.
    reg sequence_shown;
    reg break_shown;

    always @(posedge clk) begin
        sequence_shown <= sequence_q;
        break_shown <= break_q;
    end

    wire sequence_clear_shown = sequence_clear & sequence_shown;
    wire break_clear_shown = break_clear & break_shown;

    always @(posedge clk) begin
        if (logic_reset) begin
            last_step_q <= 32'd0;
            step_count_q <= 32'd0;
            start_seen <= 1'b1;
        end else begin
            if (step_first_cycle) begin
                last_step_q <= root_step_q;
                step_count_q <= step_count_q + 32'd1;
                start_seen <= 1'b0;
            end else if ((state == STATE_STOPPED) & (state_next == STATE_REFETCH)) begin
                start_seen <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (logic_reset) begin
            sequence_q <= 1'b0;
            break_q <= 1'b0;
        end else begin
            sequence_q <= sequence_fault | (sequence_q & ~sequence_clear_shown);
            break_q <= break_match | (break_q & ~break_clear_shown);
        end
    end

    // ORDER ERRORS
    // The valid bit of the error record is the sticky order error itself.
    localparam LANE_BITS = (LANES > 8) ? 4 : 3;

    reg info_valid;
    reg [LANE_BITS-1:0] info_lane;
    reg [5:0] info_slot;
    reg [LANE_BITS-1:0] first_lane;
    reg [5:0] first_slot;

    integer lane;

    always @(*) begin
        first_lane = {LANE_BITS{1'b0}};
        first_slot = 6'd0;
        for (lane = LANES - 1; lane >= 0; lane = lane - 1) begin
            if (lane_error[lane]) begin
                first_lane = lane[LANE_BITS-1:0];
                first_slot = lane_error_slot[lane*6 +: 6];
            end
        end
    end

    // The order error's clear, gated as the other two are above; it also
    // decides whether the lane and slot of the record are kept.
    reg order_shown;

    always @(posedge clk) begin
        order_shown <= info_valid;
    end

    wire order_clear_shown = order_clear & order_shown;

    wire any_error = |lane_error;
    wire info_kept = info_valid & ~order_clear_shown;

    always @(posedge clk) begin
        if (logic_reset) begin
            info_valid <= 1'b0;
            info_lane <= {LANE_BITS{1'b0}};
            info_slot <= 6'd0;
        end else begin
            info_valid <= any_error | info_kept;
            if (any_error & ~info_kept) begin
                info_lane <= first_lane;
                info_slot <= first_slot;
            end else if (~info_kept) begin
                info_lane <= {LANE_BITS{1'b0}};
                info_slot <= 6'd0;
            end
        end
    end

    // STATUS
    assign busy = state != STATE_STOPPED;
    assign stopped = state == STATE_STOPPED;
    assign order_error = info_valid;
    assign sequence_error = sequence_q;
    assign break_hit = break_q;
    assign error_info = {info_valid, {(23 - LANE_BITS){1'b0}}, info_lane, 2'd0, info_slot};
    assign last_step = last_step_q;
    assign step_count = step_count_q;

endmodule
