`timescale 1ns/1ps

module netlist_reset_tb;

  localparam real PERIOD_NS = 1.176;
  localparam int LANES = 10;
  localparam int SLOTS = 52;
  localparam int STEPS = 3;
  localparam bit [13:0] CONTROL = 14'h0000;
  localparam bit [13:0] STATUS = 14'h0004;
  localparam bit [13:0] LANE_COUNT = 14'h0008;

  // PORTS
  // The reset pins are unknown until the tester drives them; every other input
  // is driven low from the start.
  logic clk = 0;
  logic axi_clk = 0;
  logic rst_n = 1'bx;
  logic axi_rst_n = 1'bx;

  logic root_valid = 0;
  wire root_ready;
  logic [63:0] root_enable = '0;
  logic [15:0] root_select = '0;
  logic [31:0] root_step = '0;

  wire out_valid;
  logic out_ready = 1;
  wire [127:0] out_enable;
  wire [1:0] out_beat;

  logic s_axi_awvalid = 0;
  wire s_axi_awready;
  logic [13:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 0;
  wire s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  wire s_axi_bvalid;
  logic s_axi_bready = 1;
  wire [1:0] s_axi_bresp;
  logic s_axi_arvalid = 0;
  wire s_axi_arready;
  logic [13:0] s_axi_araddr = '0;
  wire s_axi_rvalid;
  logic s_axi_rready = 1;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire irq;

  wire [7:0] scan_out;

  dceg dut (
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
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // CLOCKS
  // Both clocks toggle in one process, so every axi_clk edge is a clk edge.
  initial forever begin
    #(PERIOD_NS / 2);
    clk = 1;
    axi_clk = ~axi_clk;
    #(PERIOD_NS / 2);
    clk = 0;
  end

  // FAILURE
  int failures = 0;
  int checks = 0;
  int beats = 0;
  int shown_known_edge [3] = '{0, 0, 0};

  function automatic void fail(string message);
    $display("RESET XCHECK FAIL: %s at %0.3f ns", message, $realtime);
    failures++;
    if (failures == 20) begin
      $display("RESET XCHECK FAIL: stopped after %0d faults in %0d cycles checked", failures, checks);
      $error("reset X check failed");
      $finish;
    end
  endfunction

  task automatic finish_run();
    if (failures == 0 && checks > 0 && shown_known_edge[0] > 0 && shown_known_edge[1] > 0 && shown_known_edge[2] > 0) begin
      $display("RESET XCHECK PASS: outputs known from the 3rd edge of each reset, shown flops from the 5th, %0d cycles checked, %0d beats",
               checks, beats);
    end else begin
      $display("RESET XCHECK FAIL: %0d faults in %0d cycles checked", failures, checks);
      $error("reset X check failed");
    end
    $finish;
  endtask

  initial begin
    #(100000 * PERIOD_NS);
    fail("watchdog");
    finish_run();
  end

  // EDGE COUNTS
  // Counted from the assertion of each reset. The ready and valid outputs are
  // checked from the 3rd edge, by which the ports are quiet, and the other
  // outputs from the 4th, at which the logic loads its reset values.
  int core_edges = 0;
  int axi_edges = 0;
  bit core_in_reset = 0;
  bit axi_in_reset = 0;

  always @(posedge clk)
    if (rst_n === 1'b0 || core_edges > 0)
      core_edges++;

  always @(posedge axi_clk)
    if (axi_rst_n === 1'b0 || axi_edges > 0)
      axi_edges++;

  // SHOWN FLOPS
  // The order, sequence and break shown flops of dceg_seq have no reset and
  // follow bits that load 0 at the 4th edge of a core reset, so from the
  // unknown start they must become known exactly at the 5th edge and hold 0
  // while the reset lasts. One known earlier does not follow its bit. Both
  // netlists keep the registers' RTL names. QN is low when a bit is set.
  wire [2:0] shown_n = {dut.\u_seq.order_shown$_DFF_P_ .QN, dut.\u_seq.sequence_shown$_DFF_P_ .QN,
                        dut.\u_seq.break_shown$_DFF_P_ .QN};

  // MONITORS
  // Outputs are sampled at the falling edge of clk, away from the flops'
  // updates.
  always @(negedge clk) begin : core_monitor
    if (core_edges >= 3) begin
      checks++;
      if ($isunknown({root_ready, out_valid}))
        fail($sformatf("root_ready %b, out_valid %b", root_ready, out_valid));
    end
    if (core_edges >= 4) begin
      if ($isunknown(out_beat))
        fail($sformatf("out_beat %b", out_beat));
      if (out_valid === 1'b1 && $isunknown(out_enable))
        fail($sformatf("out_enable %h with out_valid", out_enable));
      if ($isunknown(scan_out))
        fail($sformatf("scan_out %b", scan_out));
    end
    if (core_in_reset && core_edges >= 4 && {root_ready, out_valid, out_enable, out_beat} !== '0)
      fail("core outputs not 0 in reset");
    if (core_edges >= 5 && $isunknown(shown_n))
      fail($sformatf("shown flops' QN %b", shown_n));
    if (core_in_reset && core_edges >= 5 && shown_n !== 3'b111)
      fail($sformatf("shown flops' QN %b in reset, 111 expected", shown_n));
    for (int bit_index = 0; bit_index < 3; bit_index++)
      if (core_edges > 0 && shown_known_edge[bit_index] == 0 && !$isunknown(shown_n[bit_index])) begin
        shown_known_edge[bit_index] = core_edges;
        if (core_edges < 5)
          fail($sformatf("shown flop %0d (2 order, 1 sequence, 0 break) known at edge %0d, ahead of its bit",
                         bit_index, core_edges));
      end
    if (out_valid === 1'b1 && out_ready)
      beats++;
  end

  always @(negedge clk) begin : axi_monitor
    if (axi_edges >= 3) begin
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, irq}))
        fail($sformatf("control port handshake outputs and irq %b", {s_axi_awready, s_axi_wready,
                                                                     s_axi_arready, s_axi_bvalid, s_axi_rvalid,
                                                                     irq}));
      if (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp))
        fail($sformatf("s_axi_bresp %b with s_axi_bvalid", s_axi_bresp));
      if (s_axi_rvalid === 1'b1 && $isunknown({s_axi_rresp, s_axi_rdata}))
        fail($sformatf("s_axi_rresp %b, s_axi_rdata %h with s_axi_rvalid", s_axi_rresp, s_axi_rdata));
    end
    if (axi_in_reset && axi_edges >= 4
        && {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, s_axi_bresp, s_axi_rresp,
            s_axi_rdata, irq} !== '0)
      fail("control port outputs not 0 in reset");
  end

  // CONTROL PORT
  // Requests are set half a clk period before an axi_clk rising edge.
  task automatic axi_point();
    do
      @(negedge clk);
    while (axi_clk !== 1'b0);
  endtask

  task automatic axi_write(bit [13:0] address, bit [31:0] data);
    int waited;
    axi_point();
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1;
    s_axi_wvalid = 1;
    waited = 0;
    do begin
      axi_point();
      waited++;
    end while (s_axi_awready !== 1'b1 && waited < 100);
    axi_point();
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    while (s_axi_bvalid !== 1'b1 && waited < 200) begin
      axi_point();
      waited++;
    end
    if (waited >= 200)
      fail($sformatf("write to %h not answered", address));
    else if (s_axi_bresp !== 2'd0)
      fail($sformatf("write to %h answered %b", address, s_axi_bresp));
  endtask

  task automatic axi_read(bit [13:0] address, output bit [31:0] data);
    int waited;
    axi_point();
    s_axi_araddr = address;
    s_axi_arvalid = 1;
    waited = 0;
    do begin
      axi_point();
      waited++;
    end while (s_axi_arready !== 1'b1 && waited < 100);
    axi_point();
    s_axi_arvalid = 0;
    while (s_axi_rvalid !== 1'b1 && waited < 200) begin
      axi_point();
      waited++;
    end
    data = s_axi_rdata;
    if (waited >= 200)
      fail($sformatf("read of %h not answered", address));
    else if (s_axi_rresp !== 2'd0)
      fail($sformatf("read of %h answered %b", address, s_axi_rresp));
  endtask

  task automatic read_expect(bit [13:0] address, bit [31:0] mask, bit [31:0] expected);
    bit [31:0] data;
    axi_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("read of %h gave %h, %h expected under mask %h", address, data, expected, mask));
  endtask

  // FOREST
  // The first eight rows mix dividers and muxes on root enables, which the
  // state words below set up; later rows gate and invert earlier rows.
  function automatic bit [27:0] descriptor(int lane, int slot);
    int node;
    bit [9:0] root;
    bit [9:0] earlier;
    node = slot * LANES + lane;
    root = 10'(512 + node % 64);
    earlier = slot > 0 ? 10'(node - LANES) : 10'(512 + (node + 7) % 64);
    if (slot < 8)
      return {lane % 2 ? 2'd3 : 2'd0, root, 10'(512 + (node + 5) % 64), 4'd0, 2'b10};
    return {lane % 2 ? 2'd2 : 2'd1, earlier, root, 4'd0, 2'b10};
  endfunction

  function automatic bit [63:0] state_word(int lane, int slot);
    if (slot >= 8)
      return {32'(slot), 32'(lane)};
    if (lane % 2)
      return {8'h00, 2'd0, 1'b0, 1'b0, 4'(lane + slot), 48'd0};
    return {16'd0, 16'd2, 16'd1, 16'd0};
  endfunction

  // SEQUENCE
  initial begin
    int seed;
    int waited;
    bit [31:0] data;
    bit [63:0] word;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // resets as the interface specification states: asserted together,
    // held 6 axi_clk cycles, released apart
    #(PERIOD_NS / 4);
    rst_n = 0;
    axi_rst_n = 0;
    core_in_reset = 1;
    axi_in_reset = 1;
    repeat (6)
      @(posedge axi_clk);
    #(0.1 * PERIOD_NS);
    axi_rst_n = 1;
    axi_in_reset = 0;
    @(posedge clk);
    #(0.41 * PERIOD_NS);
    rst_n = 1;
    core_in_reset = 0;
    repeat (12)
      @(posedge clk);

    // registers after reset
    read_expect(LANE_COUNT, 32'hFFFF_FFFF, {16'd0, 8'(SLOTS), 8'(LANES)});
    waited = 0;
    do begin
      axi_read(STATUS, data);
      waited++;
    end while (data[5] !== 1'b0 && waited < 20);
    if (data !== 32'h10)
      fail($sformatf("STATUS %h after both resets, 00000010 expected", data));

    // interrupt from state invalid, then cleared
    axi_write(14'h0020, 32'hFFFF_FFFF);
    read_expect(14'h0020, 32'hFFFF_FFFF, 32'h1E);
    repeat (4)
      @(negedge clk);
    if (irq !== 1'b1)
      fail($sformatf("irq %b with state invalid enabled", irq));
    axi_write(STATUS, 32'h10);
    repeat (4)
      @(negedge clk);
    if (irq !== 1'b0)
      fail($sformatf("irq %b after state invalid was cleared", irq));

    // memories
    for (int lane = 0; lane < LANES; lane++)
      for (int slot = 0; slot < SLOTS; slot++)
        axi_write(14'h1000 + 14'(lane * 'h100 + slot * 4), {4'd0, descriptor(lane, slot)});
    for (int lane = 0; lane < LANES; lane++)
      for (int slot = 0; slot < SLOTS; slot++) begin
        word = state_word(lane, slot);
        axi_write(14'h2000 + 14'(lane * 'h200 + slot * 8), word[31:0]);
        axi_write(14'h2000 + 14'(lane * 'h200 + slot * 8 + 4), word[63:32]);
      end
    read_expect(14'h1000 + 14'h304, 32'hFFFF_FFFF, {4'd0, descriptor(3, 1)});
    word = state_word(2, 1);
    read_expect(14'h2000 + 14'h408, 32'hFFFF_FFFF, word[31:0]);

    // steps
    axi_write(STATUS, 32'h10);
    axi_write(CONTROL, 32'h1);
    for (int step = 0; step < STEPS; step++) begin
      @(negedge clk);
      root_enable = {$urandom, $urandom};
      root_select = 16'($urandom);
      root_step = 32'(step);
      root_valid = 1;
      waited = 0;
      while (root_ready !== 1'b1 && waited < 400) begin
        @(negedge clk);
        waited++;
      end
      @(negedge clk);
      root_valid = 0;
      if (waited >= 400)
        fail($sformatf("step %0d not accepted", step));
    end
    waited = 0;
    while (beats < 4 * STEPS && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    if (beats != 4 * STEPS)
      fail($sformatf("%0d beats of %0d steps", beats, STEPS));
    axi_write(CONTROL, 32'h0);
    waited = 0;
    do begin
      axi_read(STATUS, data);
      waited++;
    end while (data[0] !== 1'b0 && waited < 40);
    read_expect(14'h0014, 32'hFFFF_FFFF, STEPS);
    read_expect(14'h2000, 32'hFFFF_0000, {16'd1, 16'd0});

    repeat (8)
      @(posedge clk);
    finish_run();
  end

endmodule
