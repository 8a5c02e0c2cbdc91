// Derived-clock enable generator.
module dceg #(
    parameter LANES = 10
) (
    input clk,
    input axi_clk,
    input rst_n,
    input axi_rst_n,

    // root input
    input root_valid,
    output root_ready,
    input [63:0] root_enable,
    input [15:0] root_select,
    input [31:0] root_step,

    // enable output
    output out_valid,
    input out_ready,
    output [127:0] out_enable,
    output [1:0] out_beat,

    // control port
    input s_axi_awvalid,
    output s_axi_awready,
    input [13:0] s_axi_awaddr,
    input s_axi_wvalid,
    output s_axi_wready,
    input [31:0] s_axi_wdata,
    input [3:0] s_axi_wstrb,
    output s_axi_bvalid,
    input s_axi_bready,
    output [1:0] s_axi_bresp,
    input s_axi_arvalid,
    output s_axi_arready,
    input [13:0] s_axi_araddr,
    output s_axi_rvalid,
    input s_axi_rready,
    output [31:0] s_axi_rdata,
    output [1:0] s_axi_rresp,
    output irq,

    // scan
    input scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input [7:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output [7:0] scan_out
);

    localparam SLOTS = (512 + LANES - 1) / LANES;

    // RESETS
    // The synchronizers assert asynchronously, so one plain flop takes the
    // assertion first and only the flops after it reset the design. Then a
    // port stage and a logic stage follow, so the port flops are quiet one
    // cycle before the logic behind them resets.
    wire core_released;
    wire axi_released;
    wire core_axi_released;

    reset_sync u_rst_core (
        .clk(clk),
        .reset_n(rst_n),
        .released(core_released)
    );

    reset_sync u_rst_axi (
        .clk(axi_clk),
        .reset_n(axi_rst_n),
        .released(axi_released)
    );

    reset_sync u_rst_core_axi (
        .clk(axi_clk),
        .reset_n(rst_n),
        .released(core_axi_released)
    );

    reg core_reset_sampled;
    reg core_port_reset;
    reg core_logic_reset;
    reg axi_reset_sampled;
    reg axi_port_reset;
    reg axi_logic_reset;
    reg core_axi_reset_sampled;
    reg core_axi_port_reset;
    reg core_axi_logic_reset;

    always @(posedge clk) begin
        core_reset_sampled <= ~core_released;
        core_port_reset <= core_reset_sampled;
        core_logic_reset <= core_port_reset;
    end

    always @(posedge axi_clk) begin
        axi_reset_sampled <= ~axi_released;
        axi_port_reset <= axi_reset_sampled;
        axi_logic_reset <= axi_port_reset;
        core_axi_reset_sampled <= ~core_axi_released;
        core_axi_port_reset <= core_axi_reset_sampled;
        core_axi_logic_reset <= core_axi_port_reset;
    end

    // ROOT REGISTER
    wire accept;
    wire [63:0] root_enable_q;
    wire [15:0] root_select_q;
    wire [31:0] root_step_q;

    dceg_root_in u_root (
        .clk(clk),
        .logic_reset(core_logic_reset),
        .scan_en(scan_en),
        .accept(accept),
        .root_enable(root_enable),
        .root_select(root_select),
        .root_step(root_step),
        .enable_q(root_enable_q),
        .select_q(root_select_q),
        .step_q(root_step_q)
    );

    // SEQUENCER
    wire axi_toggle;
    wire control_run;
    wire control_break_enable;
    wire [31:0] break_step;
    wire command_step;
    wire clear_order;
    wire clear_sequence;
    wire clear_break;
    wire axi_first;

    wire busy;
    wire order_error;
    wire sequence_error;
    wire break_hit;
    wire [31:0] error_info;
    wire [31:0] last_step;
    wire [31:0] step_count;
    wire [31:0] stall_count;

    wire mem_busy;
    wire mem_take;
    wire stopped;

    wire desc_read;
    wire [5:0] desc_addr;
    wire desc_load;
    wire state_read;
    wire [5:0] state_addr;
    wire p_valid;
    wire [5:0] p_slot;

    wire [LANES-1:0] lane_error;
    wire [LANES*6-1:0] lane_error_slot;

    wire snap_free;
    wire snap_take;

    dceg_seq #(
        .LANES(LANES),
        .SLOTS(SLOTS)
    ) u_seq (
        .clk(clk),
        .port_reset(core_port_reset),
        .logic_reset(core_logic_reset),
        .root_valid(root_valid),
        .root_ready(root_ready),
        .accept(accept),
        .root_step_q(root_step_q),
        .axi_toggle(axi_toggle),
        .control_run(control_run),
        .control_break_enable(control_break_enable),
        .break_step(break_step),
        .command_step(command_step),
        .clear_order(clear_order),
        .clear_sequence(clear_sequence),
        .clear_break(clear_break),
        .axi_first(axi_first),
        .busy(busy),
        .order_error(order_error),
        .sequence_error(sequence_error),
        .break_hit(break_hit),
        .error_info(error_info),
        .last_step(last_step),
        .step_count(step_count),
        .mem_busy(mem_busy),
        .mem_take(mem_take),
        .stopped(stopped),
        .desc_read(desc_read),
        .desc_addr(desc_addr),
        .desc_load(desc_load),
        .state_read(state_read),
        .state_addr(state_addr),
        .p_valid(p_valid),
        .p_slot(p_slot),
        .lane_error(lane_error),
        .lane_error_slot(lane_error_slot),
        .snap_free(snap_free),
        .snap_take(snap_take)
    );

    // MEMORY ACCESS
    wire request;
    wire request_write;
    wire request_state;
    wire [3:0] request_lane;
    wire [5:0] request_slot;
    wire request_half;
    wire [31:0] request_wdata;
    wire [3:0] request_wstrb;
    wire mem_done;
    wire mem_error;
    wire [31:0] mem_read_data;

    wire [LANES-1:0] mem_desc_ce;
    wire [LANES-1:0] mem_desc_we;
    wire [LANES-1:0] mem_state_ren;
    wire [LANES-1:0] mem_state_wen;
    wire [5:0] mem_addr;
    wire [27:0] mem_desc_wdata;
    wire [63:0] mem_state_wdata;
    wire [63:0] mem_state_wmask;
    wire [LANES*28-1:0] desc_rdata;
    wire [LANES*64-1:0] state_rdata;
    wire mem_load;
    wire [31:0] north_word;
    wire [31:0] south_word;

    dceg_mem_access #(
        .LANES(LANES)
    ) u_mem (
        .clk(clk),
        .logic_reset(core_logic_reset),
        .axi_logic_reset(axi_logic_reset),
        .axi_first(axi_first),
        .request(request),
        .request_write(request_write),
        .request_state(request_state),
        .request_lane(request_lane),
        .request_slot(request_slot),
        .request_half(request_half),
        .request_wdata(request_wdata),
        .request_wstrb(request_wstrb),
        .stopped(stopped),
        .busy(mem_busy),
        .take(mem_take),
        .load(mem_load),
        .done(mem_done),
        .done_error(mem_error),
        .read_data(mem_read_data),
        .desc_ce(mem_desc_ce),
        .desc_we(mem_desc_we),
        .state_ren(mem_state_ren),
        .state_wen(mem_state_wen),
        .addr(mem_addr),
        .desc_wdata(mem_desc_wdata),
        .state_wdata(mem_state_wdata),
        .state_wmask(mem_state_wmask),
        .north_word(north_word),
        .south_word(south_word)
    );

    // LANES
    wire [LANES*10-1:0] parent_a;
    wire [LANES*10-1:0] parent_b;
    wire [LANES-1:0] value_a;
    wire [LANES-1:0] value_b;
    wire [LANES-1:0] last_out;
    wire [LANES-1:0] node_out;

    // Lanes 0 to NORTH - 1 stand along the north edge and the rest along the
    // south edge. Each row's read chain runs towards the control corner and
    // ends at the row's first lane.
    localparam NORTH = (LANES + 1) / 2;

    wire [LANES*32-1:0] read_chain;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            dceg_lane #(
                .LANES(LANES),
                .LANE(lane)
            ) u_lane (
                .clk(clk),
                .logic_reset(core_logic_reset),
                .scan_en(scan_en),
                .desc_read(desc_read),
                .desc_addr(desc_addr),
                .desc_load(desc_load),
                .state_read(state_read),
                .state_addr(state_addr),
                .p_valid(p_valid),
                .p_slot(p_slot),
                .mem_desc_ce(mem_desc_ce[lane]),
                .mem_desc_we(mem_desc_we[lane]),
                .mem_state_ren(mem_state_ren[lane]),
                .mem_state_wen(mem_state_wen[lane]),
                .mem_addr(mem_addr),
                .mem_desc_wdata(mem_desc_wdata),
                .mem_state_wdata(mem_state_wdata),
                .mem_state_wmask(mem_state_wmask),
                .desc_rdata(desc_rdata[lane*28 +: 28]),
                .state_rdata(state_rdata[lane*64 +: 64]),
                .parent_a(parent_a[lane*10 +: 10]),
                .parent_b(parent_b[lane*10 +: 10]),
                .array_a(value_a[lane]),
                .array_b(value_b[lane]),
                .last_out(last_out),
                .node_out(node_out[lane]),
                .root_select(root_select_q),
                .order_error(lane_error[lane]),
                .order_slot(lane_error_slot[lane*6 +: 6])
            );

            wire [31:0] word_in;

            if (lane == NORTH - 1 || lane == LANES - 1) begin : g_row_end
                assign word_in = 32'd0;
            end else begin : g_row_next
                assign word_in = read_chain[(lane + 1)*32 +: 32];
            end

            dceg_read_tap #(
                .LANE(lane)
            ) u_tap (
                .clk(clk),
                .logic_reset(core_logic_reset),
                .load(mem_load),
                .request_lane(request_lane),
                .request_state(request_state),
                .request_half(request_half),
                .desc_rdata(desc_rdata[lane*28 +: 28]),
                .state_rdata(state_rdata[lane*64 +: 64]),
                .word_in(word_in),
                .word_out(read_chain[lane*32 +: 32])
            );
        end
    endgenerate

    assign north_word = read_chain[0 +: 32];
    assign south_word = read_chain[NORTH*32 +: 32];

    // ENABLE ARRAY
    wire [511:0] enables;

    dceg_array #(
        .LANES(LANES),
        .SLOTS(SLOTS)
    ) u_array (
        .clk(clk),
        .logic_reset(core_logic_reset),
        .scan_en(scan_en),
        .p_valid(p_valid),
        .p_slot(p_slot),
        .node_out(node_out),
        .root_enable(root_enable_q),
        .parent_a(parent_a),
        .parent_b(parent_b),
        .value_a(value_a),
        .value_b(value_b),
        .last_out(last_out),
        .enables(enables)
    );

    // OUTPUT
    dceg_out u_out (
        .clk(clk),
        .port_reset(core_port_reset),
        .logic_reset(core_logic_reset),
        .scan_en(scan_en),
        .enables(enables),
        .snap_take(snap_take),
        .snap_free(snap_free),
        .out_valid(out_valid),
        .out_ready(out_ready),
        .out_enable(out_enable),
        .out_beat(out_beat),
        .stall_count(stall_count)
    );

    // CONTROL PORT
    dceg_axi #(
        .LANES(LANES),
        .SLOTS(SLOTS)
    ) u_axi (
        .axi_clk(axi_clk),
        .port_reset(axi_port_reset),
        .logic_reset(axi_logic_reset),
        .core_reset(core_axi_logic_reset),
        .scan_en(scan_en),
        .s_axi_awvalid(s_axi_awvalid),
        .s_axi_awready(s_axi_awready),
        .s_axi_awaddr(s_axi_awaddr),
        .s_axi_wvalid(s_axi_wvalid),
        .s_axi_wready(s_axi_wready),
        .s_axi_wdata(s_axi_wdata),
        .s_axi_wstrb(s_axi_wstrb),
        .s_axi_bvalid(s_axi_bvalid),
        .s_axi_bready(s_axi_bready),
        .s_axi_bresp(s_axi_bresp),
        .s_axi_arvalid(s_axi_arvalid),
        .s_axi_arready(s_axi_arready),
        .s_axi_araddr(s_axi_araddr),
        .s_axi_rvalid(s_axi_rvalid),
        .s_axi_rready(s_axi_rready),
        .s_axi_rdata(s_axi_rdata),
        .s_axi_rresp(s_axi_rresp),
        .irq(irq),
        .axi_toggle(axi_toggle),
        .control_run(control_run),
        .control_break_enable(control_break_enable),
        .break_step(break_step),
        .command_step(command_step),
        .clear_order(clear_order),
        .clear_sequence(clear_sequence),
        .clear_break(clear_break),
        .request(request),
        .request_write(request_write),
        .request_state(request_state),
        .request_lane(request_lane),
        .request_slot(request_slot),
        .request_half(request_half),
        .request_wdata(request_wdata),
        .request_wstrb(request_wstrb),
        .mem_done(mem_done),
        .mem_error(mem_error),
        .mem_read_data(mem_read_data),
        .busy(busy),
        .order_error(order_error),
        .sequence_error(sequence_error),
        .break_hit(break_hit),
        .error_info(error_info),
        .last_step(last_step),
        .step_count(step_count),
        .stall_count(stall_count)
    );

    // SCAN
    // Chains are stitched in the layout flow.
    assign scan_out = 8'd0;

endmodule
