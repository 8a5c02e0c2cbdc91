`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int PATTERN = 256;
  localparam int MAX_LENGTH = 4096;
  localparam real PERIOD_NS = 10.0;

  // PORTS
  logic clk = 0;
  logic axi_clk = 0;
  logic scan_en = 0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  wire root_ready;
  wire out_valid;
  wire [127:0] out_enable;
  wire [1:0] out_beat;
  wire s_axi_awready;
  wire s_axi_wready;
  wire s_axi_bvalid;
  wire [1:0] s_axi_bresp;
  wire s_axi_arready;
  wire s_axi_rvalid;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;

  // The resets stay inactive and every functional input low.
  dceg dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(1'b1),
    .axi_rst_n(1'b1),
    .root_valid(1'b0),
    .root_ready(root_ready),
    .root_enable(64'd0),
    .root_select(16'd0),
    .root_step(32'd0),
    .out_valid(out_valid),
    .out_ready(1'b0),
    .out_enable(out_enable),
    .out_beat(out_beat),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(14'd0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(32'd0),
    .s_axi_wstrb(4'd0),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(1'b0),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(14'd0),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(1'b0),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CLOCKS
  // Both clocks run at the shift rate and share every edge.
  always #(PERIOD_NS / 2) begin
    clk = ~clk;
    axi_clk = ~axi_clk;
  end

  // CHAIN TABLE
  // Two words a chain from the chain report: its flop count and whether the
  // chain inverts (every SDFHx1 stage does, since the cell has only QN).
  string table_file;
  bit [31:0] chain_table [2 * CHAINS];
  int length [CHAINS];
  bit invert [CHAINS];
  int longest = 0;
  int shortest = MAX_LENGTH;

  bit sent [CHAINS][MAX_LENGTH + PATTERN + 1];
  int checked [CHAINS];
  int wrong [CHAINS];
  int first_wrong [CHAINS];
  int failures = 0;

  function automatic void fail(string message);
    $display("SCAN SHIFT FAIL: %s", message);
    failures++;
  endfunction

  task automatic finish_run();
    if (failures == 0) begin
      $display("SCAN SHIFT PASS: %0d chains of %0d to %0d flops, at least %0d bits checked at each output",
               CHAINS, shortest, longest, PATTERN);
    end else begin
      $display("SCAN SHIFT FAIL: %0d faults", failures);
      $error("scan shift failed");
    end
    $finish;
  endtask

  // OUTPUT CHECK
  // After shift edge n, a chain of L flops shows the bit that was applied
  // before edge n - L + 1.
  task automatic check_outputs(int edges);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int entry;
      entry = edges - length[chain] + 1;
      if (entry >= 1) begin
        checked[chain]++;
        if (scan_out[chain] !== (sent[chain][entry] ^ invert[chain])) begin
          if (wrong[chain] == 0)
            first_wrong[chain] = edges;
          wrong[chain]++;
        end
      end
    end
  endtask

  initial begin
    int seed;
    int edges;

    // chain table
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (!$value$plusargs("chains=%s", table_file)) begin
      fail("no chain table given (+chains=FILE)");
      finish_run();
    end
    foreach (chain_table[i])
      chain_table[i] = '1;
    $readmemh(table_file, chain_table);
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = int'(chain_table[2 * chain]);
      invert[chain] = chain_table[2 * chain + 1][0];
      if (length[chain] < 1 || length[chain] > MAX_LENGTH || chain_table[2 * chain + 1] > 1) begin
        fail($sformatf("chain %0d has no usable entry in %s", chain, table_file));
        finish_run();
      end
      if (length[chain] > longest)
        longest = length[chain];
      if (length[chain] < shortest)
        shortest = length[chain];
      checked[chain] = 0;
      wrong[chain] = 0;
    end

    // outputs gated in functional mode, from the unknown start
    repeat (4) begin
      @(negedge clk);
      scan_in = 8'($urandom);
      if (scan_out !== 8'd0)
        fail($sformatf("scan_out %b with scan_en low", scan_out));
    end

    // shift
    @(negedge clk);
    scan_en = 1;
    edges = 0;
    while (edges < longest + PATTERN) begin
      for (int chain = 0; chain < CHAINS; chain++)
        sent[chain][edges + 1] = 1'($urandom);
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = sent[chain][edges + 1];
      @(posedge clk);
      edges++;
      @(negedge clk);
      check_outputs(edges);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      string note;
      if (invert[chain])
        note = "inverting";
      else
        note = "not inverting";
      if (wrong[chain] > 0)
        note = $sformatf("%s, first wrong after shift edge %0d", note, first_wrong[chain]);
      $display("chain %0d: %0d flops, %0d bits checked, %0d wrong (%s)", chain, length[chain], checked[chain],
               wrong[chain], note);
      if (checked[chain] < PATTERN || wrong[chain] > 0)
        fail($sformatf("chain %0d does not shift from scan_in[%0d] to scan_out[%0d]", chain, chain, chain));
    end

    // gated again
    scan_en = 0;
    #(PERIOD_NS / 4);
    if (scan_out !== 8'd0)
      fail($sformatf("scan_out %b after scan_en fell", scan_out));
    finish_run();
  end

endmodule
