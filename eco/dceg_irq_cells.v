// The interrupt logic of release 1.3 as it joins the routed netlist of release 1.2.
module dceg_irq_cells (
    input axi_clk,

    // Register outputs of the routed netlist. Its flops have QN only, so each
    // of these carries the complement of the register that it names.
    input axi_port_reset_n,
    input axi_logic_reset_n,
    input core_axi_logic_reset_n,
    input [1:0] axi_state_n,            // u_axi.state
    input write_n,                      // u_axi.write_q
    input [13:2] address_n,             // u_axi.addr_q
    input strobe_n,                     // u_axi.strb_q[0]
    input [4:1] write_data_n,           // u_axi.data_q[4:1]
    input state_invalid_n,              // u_axi.state_invalid
    input break_n,                      // u_seq.break_q
    input sequence_n,                   // u_seq.sequence_q
    input order_n,                      // u_seq.info_valid
    input [1:0] sequencer_state_n,      // u_seq.state

    // READ DATA REGISTER INPUTS
    input [4:1] read_data_next,         // D of u_axi.rdata_q[4:1] in release 1.2
    output [4:1] read_data_d,

    output irq
);

    localparam [1:0] STATE_ACCEPT = 2'd1;
    localparam [1:0] STATE_STOPPED = 2'd0;

    wire [1:0] axi_state = ~axi_state_n;
    wire [1:0] sequencer_state = ~sequencer_state_n;
    wire execute = axi_state == STATE_ACCEPT;
    wire busy = sequencer_state != STATE_STOPPED;

    // STATUS bits [5:0] as dceg_axi forms them
    wire [5:0] status = {~core_axi_logic_reset_n, ~state_invalid_n, ~break_n, ~sequence_n, ~order_n, busy};

    wire [4:1] read_word;

    dceg_irq u_irq (
        .axi_clk(axi_clk),
        .port_reset(~axi_port_reset_n),
        .logic_reset(~axi_logic_reset_n),
        .execute(execute),
        .write(~write_n),
        .address(~address_n),
        .strobe(~strobe_n),
        .write_data(~write_data_n),
        .status(status),
        .read_word(read_word),
        .irq(irq)
    );

    assign read_data_d = read_data_next | read_word;

endmodule
