// Interrupt enable register at 0x0020 and the registered interrupt output.
module dceg_irq (
    input axi_clk,
    input port_reset,
    input logic_reset,

    // accepted access
    input execute,
    input write,
    input [13:2] address,
    input strobe,
    input [4:1] write_data,

    // STATUS bits [5:0] as a read now would see them
    input [5:0] status,

    output [4:1] read_word,
    output irq
);

    localparam [13:2] ENABLE_ADDRESS = 12'h008;

    // ADDRESS HIT
    wire hit = execute & (address == ENABLE_ADDRESS);
    wire enable_write = hit & write & strobe;
    wire enable_read = hit & ~write & ~logic_reset;

    // IRQ_ENABLE
    reg [4:1] enable_q;

    always @(posedge axi_clk) begin
        if (logic_reset)
            enable_q <= 4'd0;
        else if (enable_write)
            enable_q <= write_data;
    end

    assign read_word = enable_read ? enable_q : 4'd0;

    // SOURCES
    // Break counts once the sequencer has stopped, and state invalid once the
    // core reset has ended, since neither can be handled earlier.
    wire core_in_reset = status[5];
    wire state_invalid = status[4];
    wire break_hit = status[3];
    wire [2:1] errors = status[2:1];
    wire busy = status[0];
    wire [4:1] sources = {state_invalid & ~core_in_reset, break_hit & ~busy, errors};

    // OUTPUT
    reg irq_q;

    always @(posedge axi_clk) begin
        if (port_reset | logic_reset)
            irq_q <= 1'b0;
        else
            irq_q <= |(enable_q & sources);
    end

    assign irq = irq_q;

endmodule
