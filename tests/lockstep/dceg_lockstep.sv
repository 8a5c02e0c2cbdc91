// Unchanged and mutated copies of the block run side by side under the testbench.
`timescale 1ns/1ps

module dceg (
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
    input [7:0] scan_in,
    output [7:0] scan_out
);

    // COPIES
    // The unchanged copy drives the ports, and its SRAM models are the ones
    // that log pin records for the testbench.
    lockstep_reference reference (
        .clk(clk),
        .axi_clk(axi_clk),
        .rst_n(rst_n),
        .axi_rst_n(axi_rst_n),
        .root_valid(root_valid),
        .root_ready(root_ready),
        .root_enable(root_enable),
        .root_select(root_select),
        .root_step(root_step),
        .out_valid(out_valid),
        .out_ready(out_ready),
        .out_enable(out_enable),
        .out_beat(out_beat),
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
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    wire mutated_root_ready;
    wire mutated_out_valid;
    wire [127:0] mutated_out_enable;
    wire [1:0] mutated_out_beat;
    wire mutated_s_axi_awready;
    wire mutated_s_axi_wready;
    wire mutated_s_axi_bvalid;
    wire [1:0] mutated_s_axi_bresp;
    wire mutated_s_axi_arready;
    wire mutated_s_axi_rvalid;
    wire [31:0] mutated_s_axi_rdata;
    wire [1:0] mutated_s_axi_rresp;
    wire mutated_irq;
    wire [7:0] mutated_scan_out;

    lockstep_mutated mutated (
        .clk(clk),
        .axi_clk(axi_clk),
        .rst_n(rst_n),
        .axi_rst_n(axi_rst_n),
        .root_valid(root_valid),
        .root_ready(mutated_root_ready),
        .root_enable(root_enable),
        .root_select(root_select),
        .root_step(root_step),
        .out_valid(mutated_out_valid),
        .out_ready(out_ready),
        .out_enable(mutated_out_enable),
        .out_beat(mutated_out_beat),
        .s_axi_awvalid(s_axi_awvalid),
        .s_axi_awready(mutated_s_axi_awready),
        .s_axi_awaddr(s_axi_awaddr),
        .s_axi_wvalid(s_axi_wvalid),
        .s_axi_wready(mutated_s_axi_wready),
        .s_axi_wdata(s_axi_wdata),
        .s_axi_wstrb(s_axi_wstrb),
        .s_axi_bvalid(mutated_s_axi_bvalid),
        .s_axi_bready(s_axi_bready),
        .s_axi_bresp(mutated_s_axi_bresp),
        .s_axi_arvalid(s_axi_arvalid),
        .s_axi_arready(mutated_s_axi_arready),
        .s_axi_araddr(s_axi_araddr),
        .s_axi_rvalid(mutated_s_axi_rvalid),
        .s_axi_rready(s_axi_rready),
        .s_axi_rdata(mutated_s_axi_rdata),
        .s_axi_rresp(mutated_s_axi_rresp),
        .irq(mutated_irq),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(mutated_scan_out)
    );

    // DIFFERENCE COUNTS
    localparam int SHOWN = 12;

    longint edges = 0;
    longint compared = 0;
    longint port_edges = 0;
    longint access_edges = 0;
    longint idle_edges = 0;
    longint register_edges = 0;
    int shown = 0;
    bit reset_seen = 0;
    bit armed = 0;

    longint port_count [string];
    longint pin_count [string];
    longint register_count [string];
    longint register_first [string];
    bit edge_port = 0;
    bit edge_access = 0;
    bit edge_idle = 0;
    bit edge_register = 0;

    function automatic void show(string kind, string text);
        if (shown < SHOWN)
            $display("LOCKSTEP DIFFERENCE %s at clk edge %0d (%.3f ns): %s", kind, edges, $realtime, text);
        shown++;
    endfunction

    function automatic void port_difference(string name, logic [127:0] unchanged, logic [127:0] changed);
        edge_port = 1;
        if (!port_count.exists(name))
            port_count[name] = 0;
        port_count[name]++;
        show("port", $sformatf("%s %0h for %0h", name, changed, unchanged));
    endfunction

    function automatic void register_difference(string name, bit record);
        if (!record)
            return;
        edge_register = 1;
        if (!register_count.exists(name)) begin
            register_count[name] = 0;
            register_first[name] = edges;
        end
        register_count[name]++;
    endfunction

    function automatic void pin_difference(string sram, string kind, string pins, string text);
        string key = {sram, " ", kind, " ", pins};
        if (kind == "access")
            edge_access = 1;
        else
            edge_idle = 1;
        if (!pin_count.exists(key))
            pin_count[key] = 0;
        pin_count[key]++;
        show(kind, {sram, " ", text});
    endfunction

    // SRAM PINS
    // Enable, address and write pins differ as an access while either copy
    // enables that port, and write data only under the mask. Any other
    // difference is idle.
    function automatic string add_pin(string pins, bit differs, string name);
        if (!differs)
            return pins;
        return pins == "" ? name : {pins, "/", name};
    endfunction

    function automatic void compare_descriptor(string sram,
            logic ce, logic we, logic [5:0] addr, logic [27:0] data,
            logic mutated_ce, logic mutated_we, logic [5:0] mutated_addr, logic [27:0] mutated_data);
        bit enabled = ce === 1'b1 || mutated_ce === 1'b1;
        bit writing = enabled && (we === 1'b1 || mutated_we === 1'b1);
        string text = $sformatf("ce %b we %b addr %0d data %h for ce %b we %b addr %0d data %h",
            mutated_ce, mutated_we, mutated_addr, mutated_data, ce, we, addr, data);
        if (ce !== mutated_ce || (enabled && (we !== mutated_we || addr !== mutated_addr))
                || (writing && data !== mutated_data))
            pin_difference(sram, "access", "ce/we/addr/data", text);
        else if ({we, addr, data} !== {mutated_we, mutated_addr, mutated_data})
            pin_difference(sram, "idle", add_pin(add_pin(add_pin("", we !== mutated_we, "we"),
                addr !== mutated_addr, "addr"), data !== mutated_data, "data"), text);
    endfunction

    function automatic void compare_state(string sram,
            logic ren, logic [5:0] raddr, logic wen, logic [5:0] waddr, logic [63:0] wdata, logic [63:0] wmask,
            logic mutated_ren, logic [5:0] mutated_raddr, logic mutated_wen, logic [5:0] mutated_waddr,
            logic [63:0] mutated_wdata, logic [63:0] mutated_wmask);
        bit reading = ren === 1'b1 || mutated_ren === 1'b1;
        bit writing = wen === 1'b1 || mutated_wen === 1'b1;
        string read_text = $sformatf("ren %b raddr %0d for ren %b raddr %0d", mutated_ren, mutated_raddr, ren, raddr);
        string write_text = $sformatf("wen %b waddr %0d wdata %h wmask %h for wen %b waddr %0d wdata %h wmask %h",
            mutated_wen, mutated_waddr, mutated_wdata, mutated_wmask, wen, waddr, wdata, wmask);
        if (ren !== mutated_ren || (reading && raddr !== mutated_raddr))
            pin_difference(sram, "access", "ren/raddr", read_text);
        else if (raddr !== mutated_raddr)
            pin_difference(sram, "idle", "raddr", read_text);
        if (wen !== mutated_wen || (writing && (waddr !== mutated_waddr || wmask !== mutated_wmask
                || (wdata & wmask) !== (mutated_wdata & mutated_wmask))))
            pin_difference(sram, "access", "wen/waddr/wmask/wdata", write_text);
        else if ({waddr, wdata, wmask} !== {mutated_waddr, mutated_wdata, mutated_wmask})
            pin_difference(sram, "idle", add_pin(add_pin(add_pin("", waddr !== mutated_waddr, "waddr"),
                wdata !== mutated_wdata, "wdata"), wmask !== mutated_wmask, "wmask"), write_text);
    endfunction

    // Generated from the mutated netlist and the register map of its report:
    // copy_start, compare_registers, compare_srams, compare_words and the
    // edge counts of every SRAM clock pin.
    `include "lockstep_pairs.svh"

    // SRAM CLOCK PINS
    // Rising edges of each SRAM clock pin, and those with the port enabled,
    // are counted in both copies and compared at the falling edge of clk,
    // when every edge of the cycle has been counted. A difference is noted at
    // the next rising edge of clk.
    function automatic void compare_clocks();
        for (int pin = 0; pin < CLOCK_PINS; pin++) begin
            string text = $sformatf("%0d edges, %0d enabled, for %0d edges, %0d enabled in the cycle before %.3f ns",
                clock_edges[1][pin], enabled_edges[1][pin], clock_edges[0][pin], enabled_edges[0][pin], $realtime);
            if (enabled_edges[0][pin] != enabled_edges[1][pin])
                pin_difference(CLOCK_NAMES[pin], "access", "clock", text);
            else if (clock_edges[0][pin] != clock_edges[1][pin])
                pin_difference(CLOCK_NAMES[pin], "idle", "clock", text);
        end
        clear_clocks();
    endfunction

    function automatic void clear_clocks();
        for (int pin = 0; pin < CLOCK_PINS; pin++)
            for (int side = 0; side < 2; side++) begin
                clock_edges[side][pin] = 0;
                enabled_edges[side][pin] = 0;
            end
    endfunction

    // START STATE
    // The simulator draws each copy's start from its own names, so the
    // unchanged copy's registers and SRAM words are copied into the mutated
    // one before the first edge.
    initial copy_start();

    // EDGES
    always @(posedge clk) begin
        int start_registers;
        int start_words;
        edges++;
        if (edges == 1) begin
            start_registers = compare_registers(0);
            start_words = compare_words(0);
            $display("LOCKSTEP START %0d registers and %0d SRAM words differ at the first clk edge",
                     start_registers, start_words);
        end
        if (rst_n === 1'b0)
            reset_seen = 1;
        else if (reset_seen && rst_n === 1'b1)
            armed = 1;
        if (armed) begin
            compared++;

            if (root_ready !== mutated_root_ready) port_difference("root_ready", root_ready, mutated_root_ready);
            if (out_valid !== mutated_out_valid) port_difference("out_valid", out_valid, mutated_out_valid);
            if (out_enable !== mutated_out_enable) port_difference("out_enable", out_enable, mutated_out_enable);
            if (out_beat !== mutated_out_beat) port_difference("out_beat", out_beat, mutated_out_beat);
            if (s_axi_awready !== mutated_s_axi_awready)
                port_difference("s_axi_awready", s_axi_awready, mutated_s_axi_awready);
            if (s_axi_wready !== mutated_s_axi_wready)
                port_difference("s_axi_wready", s_axi_wready, mutated_s_axi_wready);
            if (s_axi_bvalid !== mutated_s_axi_bvalid)
                port_difference("s_axi_bvalid", s_axi_bvalid, mutated_s_axi_bvalid);
            if (s_axi_bresp !== mutated_s_axi_bresp)
                port_difference("s_axi_bresp", s_axi_bresp, mutated_s_axi_bresp);
            if (s_axi_arready !== mutated_s_axi_arready)
                port_difference("s_axi_arready", s_axi_arready, mutated_s_axi_arready);
            if (s_axi_rvalid !== mutated_s_axi_rvalid)
                port_difference("s_axi_rvalid", s_axi_rvalid, mutated_s_axi_rvalid);
            if (s_axi_rdata !== mutated_s_axi_rdata)
                port_difference("s_axi_rdata", s_axi_rdata, mutated_s_axi_rdata);
            if (s_axi_rresp !== mutated_s_axi_rresp)
                port_difference("s_axi_rresp", s_axi_rresp, mutated_s_axi_rresp);
            if (irq !== mutated_irq) port_difference("irq", irq, mutated_irq);
            if (scan_out !== mutated_scan_out) port_difference("scan_out", scan_out, mutated_scan_out);

            compare_srams();
            void'(compare_registers(1));

            port_edges += edge_port;
            access_edges += edge_access;
            idle_edges += edge_idle;
            register_edges += edge_register;
        end
        edge_port = 0;
        edge_access = 0;
        edge_idle = 0;
        edge_register = 0;
    end

    always @(negedge clk)
        if (armed)
            compare_clocks();
        else
            clear_clocks();

    // SUMMARY
    final begin
        $display("LOCKSTEP SUMMARY clk edges %0d, compared %0d: port %0d, SRAM access %0d, SRAM idle %0d, register %0d",
                 edges, compared, port_edges, access_edges, idle_edges, register_edges);
        foreach (port_count[name])
            $display("LOCKSTEP PORT %s differs at %0d edges", name, port_count[name]);
        foreach (pin_count[key])
            $display("LOCKSTEP PINS %s differ at %0d edges", key, pin_count[key]);
        foreach (register_count[name])
            $display("LOCKSTEP REGISTER %s differs at %0d edges, first at edge %0d", name, register_count[name],
                     register_first[name]);
        $display("LOCKSTEP END %0d SRAM words differ", compare_words(1));
    end

endmodule
