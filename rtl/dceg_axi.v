// AXI4-Lite slave with the control and status registers and the memory windows.
module dceg_axi #(
    parameter LANES = 10,
    parameter SLOTS = 52
) (
    input axi_clk,
    input port_reset,
    input logic_reset,
    input core_reset,
    input scan_en,

    // AXI4-Lite
    input s_axi_awvalid,
    output s_axi_awready,
    /* verilator lint_off UNUSEDSIGNAL */
    input [13:0] s_axi_awaddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input s_axi_wvalid,
    output s_axi_wready,
    input [31:0] s_axi_wdata,
    input [3:0] s_axi_wstrb,
    output s_axi_bvalid,
    input s_axi_bready,
    output [1:0] s_axi_bresp,
    input s_axi_arvalid,
    output s_axi_arready,
    /* verilator lint_off UNUSEDSIGNAL */
    input [13:0] s_axi_araddr,
    /* verilator lint_on UNUSEDSIGNAL */
    output s_axi_rvalid,
    input s_axi_rready,
    output [31:0] s_axi_rdata,
    output [1:0] s_axi_rresp,
    output irq,

    // phase reference for the core
    output axi_toggle,

    // control to the core
    output control_run,
    output control_break_enable,
    output [31:0] break_step,
    output command_step,
    output clear_order,
    output clear_sequence,
    output clear_break,

    // memory window request
    output request,
    output request_write,
    output request_state,
    output [3:0] request_lane,
    output [5:0] request_slot,
    output request_half,
    output [31:0] request_wdata,
    output [3:0] request_wstrb,
    input mem_done,           // toggles once a response
    input mem_error,
    input [31:0] mem_read_data,

    // status from the core
    input busy,
    input order_error,
    input sequence_error,
    input break_hit,
    input [31:0] error_info,
    input [31:0] last_step,
    input [31:0] step_count,
    input [31:0] stall_count
);

    localparam STATE_IDLE = 2'd0;
    localparam STATE_ACCEPT = 2'd1;
    localparam STATE_WAIT = 2'd2;
    localparam STATE_RESPOND = 2'd3;

    localparam [31:0] LANE_COUNT = LANES;
    localparam [31:0] SLOT_COUNT = SLOTS;
    localparam [3:0] LANE_LIMIT = LANE_COUNT[3:0];
    localparam [7:0] LANE_FIELD = LANE_COUNT[7:0];
    localparam [7:0] SLOT_FIELD = SLOT_COUNT[7:0];

    // PHASE TOGGLE
    // Reset by the core reset alone, so the core keeps its phase through an AXI reset.
    reg toggle_q;

    always @(posedge axi_clk) begin
        if (core_reset)
            toggle_q <= 1'b0;
        else
            toggle_q <= ~toggle_q;
    end

    assign axi_toggle = toggle_q;

    // ARBITRATION
    // A window access waits while the core is in reset, so only an access
    // that can be accepted now takes part.
    reg [1:0] state;

    wire write_window = s_axi_awaddr[13:12] != 2'd0;
    wire read_window = s_axi_araddr[13:12] != 2'd0;
    wire write_offered = s_axi_awvalid & s_axi_wvalid & ~(write_window & core_reset);
    wire read_offered = s_axi_arvalid & ~(read_window & core_reset);
    wire idle = (state == STATE_IDLE) & ~logic_reset;
    wire grant_write = idle & write_offered;
    wire grant_read = idle & ~write_offered & read_offered;
    wire grant = grant_write | grant_read;

    // REQUEST CAPTURE
    wire capture_clk;
    reg [13:2] addr_q;
    reg [31:0] data_q;
    reg [3:0] strb_q;
    reg write_q;

    clock_gate u_capture_gate (
        .clk(axi_clk),
        .enable(grant | logic_reset),
        .scan_en(scan_en),
        .gated_clk(capture_clk)
    );

    always @(posedge capture_clk) begin
        if (logic_reset) begin
            addr_q <= 12'd0;
            data_q <= 32'd0;
            strb_q <= 4'd0;
            write_q <= 1'b0;
        end else begin
            addr_q <= grant_write ? s_axi_awaddr[13:2] : s_axi_araddr[13:2];
            data_q <= s_axi_wdata;
            strb_q <= s_axi_wstrb;
            write_q <= grant_write;
        end
    end

    // DECODE
    wire is_register = addr_q[13:12] == 2'd0;
    wire is_desc = addr_q[13:12] == 2'd1;
    wire is_state = addr_q[13];
    wire [3:0] desc_lane = addr_q[11:8];
    wire [5:0] desc_slot = addr_q[7:2];
    wire [3:0] state_lane = addr_q[12:9];
    wire [5:0] state_slot = addr_q[8:3];
    wire [3:0] window_lane = is_state ? state_lane : desc_lane;
    wire [5:0] window_slot = is_state ? state_slot : desc_slot;
    // Every word of a lane's SRAMs answers, the empty positions beyond the
    // last node included, which software may use as plain storage.
    wire window_in_range = window_lane < LANE_LIMIT;
    wire desc_partial = is_desc & write_q & (strb_q != 4'hF);
    wire window_refused = ~window_in_range | desc_partial | core_reset;
    wire register_block = addr_q[11:5] == 7'd0;
    wire [2:0] register_index = addr_q[4:2];

    // A granted request is carried out at the edge of its handshake, the
    // ACCEPT cycle's edge, only if its valids are still offered there. Outside
    // reset the master holds them; under a reset it may withdraw them, and
    // the request then returns to idle with no effect and no response.
    wire handshake = write_q ? (s_axi_awvalid & s_axi_wvalid) : s_axi_arvalid;
    wire accepting = (state == STATE_ACCEPT);
    wire execute = accepting & handshake;
    wire register_write = execute & is_register & write_q & register_block;
    wire control_write = register_write & (register_index == 3'd0) & strb_q[0];
    wire status_write = register_write & (register_index == 3'd1) & strb_q[0];
    wire break_write = register_write & (register_index == 3'd3);

    // CONTROL
    reg run_q;
    reg break_enable_q;
    reg step_q;

    always @(posedge axi_clk) begin
        if (logic_reset) begin
            run_q <= 1'b0;
            break_enable_q <= 1'b0;
            step_q <= 1'b0;
        end else begin
            if (core_reset)
                run_q <= 1'b0;
            else if (control_write)
                run_q <= data_q[0];
            if (control_write)
                break_enable_q <= data_q[2];
            step_q <= control_write & data_q[1] & ~data_q[0] & ~run_q & ~core_reset;
        end
    end

    assign control_run = run_q;
    assign control_break_enable = break_enable_q;
    assign command_step = step_q;

    // STATUS CLEARS
    reg clear_order_q;
    reg clear_sequence_q;
    reg clear_break_q;
    reg state_invalid;

    always @(posedge axi_clk) begin
        if (logic_reset) begin
            clear_order_q <= 1'b0;
            clear_sequence_q <= 1'b0;
            clear_break_q <= 1'b0;
            state_invalid <= 1'b1;
        end else begin
            clear_order_q <= status_write & data_q[1];
            clear_sequence_q <= status_write & data_q[2];
            clear_break_q <= status_write & data_q[3];
            state_invalid <= core_reset | (state_invalid & ~(status_write & data_q[4]));
        end
    end

    assign clear_order = clear_order_q;
    assign clear_sequence = clear_sequence_q;
    assign clear_break = clear_break_q;

    // BREAK STEP
    wire break_clk;
    reg [31:0] break_step_q;

    clock_gate u_break_gate (
        .clk(axi_clk),
        .enable(break_write | logic_reset),
        .scan_en(scan_en),
        .gated_clk(break_clk)
    );

    genvar byte_index;
    generate
        for (byte_index = 0; byte_index < 4; byte_index = byte_index + 1) begin : g_break_byte
            always @(posedge break_clk) begin
                if (logic_reset)
                    break_step_q[byte_index*8 +: 8] <= 8'd0;
                else if (strb_q[byte_index])
                    break_step_q[byte_index*8 +: 8] <= data_q[byte_index*8 +: 8];
            end
        end
    endgenerate

    assign break_step = break_step_q;

    // REGISTER READ
    wire [31:0] status_word = {26'd0, core_reset, state_invalid, break_hit, sequence_error, order_error, busy};

    // INTERRUPT
    wire [4:1] irq_read_word;

    dceg_irq u_irq (
        .axi_clk(axi_clk),
        .port_reset(port_reset),
        .logic_reset(logic_reset),
        .execute(execute),
        .write(write_q),
        .address(addr_q),
        .strobe(strb_q[0]),
        .write_data(data_q[4:1]),
        .status(status_word[5:0]),
        .read_word(irq_read_word),
        .irq(irq)
    );

    reg [31:0] register_value;

    always @(*) begin
        case (register_index)
            3'd0: register_value = {29'd0, break_enable_q, 1'b0, run_q};
            3'd1: register_value = status_word;
            3'd2: register_value = {16'd0, SLOT_FIELD, LANE_FIELD};
            3'd3: register_value = break_step_q;
            3'd4: register_value = last_step;
            3'd5: register_value = step_count;
            3'd6: register_value = error_info;
            default: register_value = stall_count;
        endcase
    end

    // TRANSFER
    reg write_ready_q;
    reg arready_q;
    reg bvalid_q;
    reg rvalid_q;
    reg slverr_q;
    reg [31:0] rdata_q;
    reg request_q;

    // Window response
    reg done_seen;

    wire mem_response = mem_done ^ done_seen;

    always @(posedge axi_clk) begin
        if (logic_reset)
            done_seen <= 1'b0;
        else
            done_seen <= mem_done;
    end

    wire respond_now = (execute & (is_register | window_refused)) | ((state == STATE_WAIT) & (core_reset | mem_response));
    wire respond_error = (state == STATE_WAIT) ? (core_reset | mem_error) : ~is_register;
    wire response_taken = (bvalid_q & s_axi_bready) | (rvalid_q & s_axi_rready);

    always @(posedge axi_clk) begin
        if (logic_reset) begin
            state <= STATE_IDLE;
            request_q <= 1'b0;
        end else begin
            request_q <= execute & ~is_register & ~window_refused;
            case (state)
                STATE_IDLE: begin
                    if (grant)
                        state <= STATE_ACCEPT;
                end
                STATE_ACCEPT: begin
                    if (~handshake)
                        state <= STATE_IDLE;
                    else
                        state <= respond_now ? STATE_RESPOND : STATE_WAIT;
                end
                STATE_WAIT: begin
                    if (respond_now)
                        state <= STATE_RESPOND;
                end
                default: begin
                    if (response_taken)
                        state <= STATE_IDLE;
                end
            endcase
        end
    end

    always @(posedge axi_clk) begin
        if (port_reset) begin
            write_ready_q <= 1'b0;
            arready_q <= 1'b0;
            bvalid_q <= 1'b0;
            rvalid_q <= 1'b0;
        end else begin
            write_ready_q <= grant_write;
            arready_q <= grant_read;
            if (logic_reset) begin
                bvalid_q <= 1'b0;
                rvalid_q <= 1'b0;
            end else if (respond_now) begin
                bvalid_q <= write_q;
                rvalid_q <= ~write_q;
            end else if (response_taken) begin
                bvalid_q <= 1'b0;
                rvalid_q <= 1'b0;
            end
        end
    end

    // The read word of IRQ_ENABLE joins the read data at the register's
    // inputs. It is 0 except in the cycle that loads a read of 0x0020.
    reg [31:0] rdata_next;

    always @(*) begin
        rdata_next = rdata_q;
        if (logic_reset)
            rdata_next = 32'd0;
        else if (respond_now) begin
            if (write_q | respond_error)
                rdata_next = 32'd0;
            else if (state == STATE_WAIT)
                rdata_next = mem_read_data;
            else
                rdata_next = register_block ? register_value : 32'd0;
        end
    end

    always @(posedge axi_clk) begin
        if (logic_reset)
            slverr_q <= 1'b0;
        else if (respond_now)
            slverr_q <= respond_error;
        rdata_q <= rdata_next | {27'd0, irq_read_word, 1'b0};
    end

    // Responses are OKAY (0) or SLVERR (2), so bit 0 is tied low.
    assign s_axi_awready = write_ready_q;
    assign s_axi_wready = write_ready_q;
    assign s_axi_arready = arready_q;
    assign s_axi_bvalid = bvalid_q;
    assign s_axi_rvalid = rvalid_q;
    assign s_axi_bresp = {slverr_q, 1'b0};
    assign s_axi_rresp = {slverr_q, 1'b0};
    assign s_axi_rdata = rdata_q;

    // WINDOW REQUEST
    assign request = request_q;
    assign request_write = write_q;
    assign request_state = is_state;
    assign request_lane = window_lane;
    assign request_slot = window_slot;
    assign request_half = addr_q[2];
    assign request_wdata = data_q;
    assign request_wstrb = strb_q;

endmodule
