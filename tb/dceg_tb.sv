`timescale 1ns/1ps

module dceg_tb;

  import dceg_model_pkg::*;

  // CONSTANTS
  localparam int OKAY = 0;
  localparam int SLVERR = 2;
  localparam int DROPPED = -1;

  localparam bit [13:0] CONTROL = 14'h0000;
  localparam bit [13:0] STATUS = 14'h0004;
  localparam bit [13:0] LANE_COUNT = 14'h0008;
  localparam bit [13:0] BREAK_STEP = 14'h000C;
  localparam bit [13:0] LAST_STEP = 14'h0010;
  localparam bit [13:0] STEP_COUNT = 14'h0014;
  localparam bit [13:0] ERROR_INFO = 14'h0018;
  localparam bit [13:0] STALL_COUNT = 14'h001C;

  localparam int BUSY = 0;
  localparam int ORDER_ERROR = 1;
  localparam int SEQUENCE_ERROR = 2;
  localparam int BREAK = 3;
  localparam int STATE_INVALID = 4;
  localparam int CORE_RESET = 5;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_NEVER = 2;

  localparam int FOREST_STREAM = 0;
  localparam int FOREST_RANDOM = 1;
  localparam int FOREST_ERRORS = 2;
  localparam int FOREST_SMALL = 3;

  // PORTS
  logic clk = 0;
  logic axi_clk = 0;
  logic rst_n = 1;
  logic axi_rst_n = 1;
  logic rst_n_pin = 1;
  logic axi_rst_n_pin = 1;

  logic root_valid = 0;
  wire root_ready;
  logic [63:0] root_enable = '0;
  logic [15:0] root_select = '0;
  logic [31:0] root_step = '0;

  wire out_valid;
  logic out_ready = 0;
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

  logic scan_en = 0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  dceg dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n_pin),
    .axi_rst_n(axi_rst_n_pin),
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
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RESET PINS
  // Test methods set rst_n and axi_rst_n, and these processes copy them to the
  // pins. Verilator does not update logic derived from a variable that only
  // class methods write (a reset net behind a gate drops its asynchronous
  // edge), so the pins are written by module processes.
  initial forever begin
    wait (rst_n_pin !== rst_n);
    rst_n_pin = rst_n;
  end

  initial forever begin
    wait (axi_rst_n_pin !== axi_rst_n);
    axi_rst_n_pin = axi_rst_n;
  end

  // RUN SETTINGS
  real period_ns = 1.176;
  string test_name = "workload";
  int seed = 1;
  longint watchdog_cycles = 200000;

  dceg_model model;
  int lanes = 8;
  int slots = 64;
  int step_cycles = 68;

  // CLOCKS
  // Both clocks toggle in one process, so every axi_clk edge shares its
  // time slot with a clk rising edge.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2);
      clk = 1;
      axi_clk = ~axi_clk;
      #(period_ns / 2);
      clk = 0;
    end
  end

  // BENCH VIEW OF THE BLOCK
  longint cycle = 0;
  longint axi_cycle = 0;
  int core_reset_edges = 0;
  int core_release_edges = 0;
  int axi_reset_edges = 0;
  int axi_release_edges = 0;
  int core_axi_reset_edges = 0;          // axi_clk edges, as the AXI side sees rst_n
  int core_axi_release_edges = 0;
  bit core_alive = 0;
  bit axi_alive = 0;

  typedef struct packed {
    logic [63:0] enable;
    logic [15:0] select;
    logic [31:0] step;
  } root_word_t;

  typedef struct {
    bit [127:0] data;
    int beat;
    longint accept_cycle;
  } beat_t;

  root_word_t root_queue [$];
  beat_t beats [$];
  bit root_accepted = 0;
  int root_gap_percent = 0;
  bit root_withdraw = 0;
  int out_mode = READY_ALWAYS;
  int stall_left = 0;

  bit [63:0] state_before [MAX_LANES][MAX_SLOTS];
  bit descriptor_known [MAX_LANES][MAX_SLOTS];
  bit [1:0] state_known [MAX_LANES][MAX_SLOTS];

  // expected registers
  bit expected_order_error = 0;
  bit expected_sequence_error = 0;
  bit expected_break = 0;
  bit expected_state_invalid = 1;
  bit [31:0] expected_error_info = '0;
  bit [31:0] expected_last_step = '0;
  bit [31:0] expected_step_count = '0;
  bit [31:0] expected_stall_count = '0;
  bit [4:1] status_unknown = '0;
  bit control_run = 0;
  bit control_break_enable = 0;
  bit [31:0] control_break_step = '0;
  bit sequence_checked = 0;

  // step bookkeeping
  bit have_last_accept = 0;
  longint last_accept_cycle = 0;
  longint last_not_ready_cycle = -1000;
  int accepted_count = 0;
  int dropped_count = 0;
  int beats_taken = 0;
  bit ready_low_expected = 1;
  bit accept_parity [2] = '{0, 0};
  bit shared_edge = 0;                   // the coming clk edge is an axi_clk edge
  bit previous_ready = 0;
  bit previous_accept = 0;
  bit previous_edge_shared = 0;
  bit stream_check = 0;
  int stream_spacing = 0;
  int max_latency = 0;
  int min_latency = 1 << 30;
  realtime stream_start_time = 0;
  realtime stream_end_time = 0;

  // output hold
  bit previous_out_stalled = 0;
  bit [1:0] previous_out_beat = '0;
  bit [127:0] previous_out_enable = '0;

  // AXI bookkeeping
  int write_pending = 0;
  int read_pending = 0;
  bit write_active = 0;
  bit read_active = 0;
  bit axi_random_ready = 0;
  bit previous_bwait = 0;
  bit previous_rwait = 0;
  bit [1:0] previous_bresp = '0;
  bit [1:0] previous_rresp = '0;
  bit [31:0] previous_rdata = '0;
  int axi_wait_limit = 400;

  // FAILURE
  function automatic void fail(string message);
    $display("BENCH FAIL: %s (test %s, cycle %0d, time %0t)", message, test_name, cycle, $time);
    $error("%s", message);
    $finish;
  endfunction

  // CORE RESET EFFECTS
  function automatic void core_reset_effects();
    beats.delete();
    model.enables = '0;
    have_last_accept = 0;
    expected_order_error = 0;
    expected_sequence_error = 0;
    expected_error_info = '0;
    expected_last_step = '0;
    expected_step_count = '0;
    expected_stall_count = '0;
    expected_state_invalid = 1;
    status_unknown[BREAK] = 1;
    control_run = 0;
    ready_low_expected = 1;
    sequence_checked = 0;
    previous_out_stalled = 0;
  endfunction

  function automatic void axi_reset_effects();
    control_run = 0;
    control_break_enable = 0;
    control_break_step = '0;
    expected_state_invalid = 1;
    status_unknown[BREAK:ORDER_ERROR] = '1;
    write_pending = 0;
    read_pending = 0;
    previous_bwait = 0;
    previous_rwait = 0;
  endfunction

  // STEP ACCEPT
  function automatic void accept_step();
    root_word_t word;
    bit dropped;

    word = root_queue.pop_front();
    root_accepted = 1;
    dropped = !rst_n;
    state_before = model.state;
    model.step(word.enable, word.select, word.step, sequence_checked && !dropped);

    if (dropped) begin
      dropped_count++;
      return;
    end

    if (have_last_accept && cycle - last_accept_cycle < step_cycles)
      fail($sformatf("step accepted %0d cycles after the previous one", cycle - last_accept_cycle));
    if (stream_check && have_last_accept) begin
      if (cycle - last_accept_cycle != step_cycles)
        fail($sformatf("sustained stream took %0d cycles a step", cycle - last_accept_cycle));
      stream_spacing = int'(cycle - last_accept_cycle);
    end
    if (stream_check && stream_start_time == 0)
      stream_start_time = $realtime;

    // the previous step must already sit in the snapshot
    begin
      int older;
      older = 0;
      foreach (beats[i])
        if (beats[i].accept_cycle != last_accept_cycle)
          older++;
      if (have_last_accept && older > 1)
        fail($sformatf("step accepted with %0d beats of older steps outstanding", older));
    end

    for (int i = 0; i < 4; i++) begin
      beat_t entry;
      entry.data = model.beat(i);
      entry.beat = i;
      entry.accept_cycle = cycle;
      beats.push_back(entry);
    end

    if (model.order_error && !expected_order_error) begin
      expected_order_error = 1;
      expected_error_info = {1'b1, 19'd0, 4'(model.error_lane), 2'd0, 6'(model.error_slot)};
    end
    if (model.sequence_error)
      expected_sequence_error = 1;
    if (control_break_enable && word.step == control_break_step)
      expected_break = 1;
    sequence_checked = 1;
    accept_parity[shared_edge] = 1;
    expected_last_step = word.step;
    expected_step_count++;
    accepted_count++;
    have_last_accept = 1;
    last_accept_cycle = cycle;
  endfunction

  // CORE MONITOR
  always @(posedge clk) begin : core_monitor
    cycle++;
    if (cycle > watchdog_cycles)
      fail("watchdog");

    if (!rst_n) begin
      core_reset_edges++;
      core_release_edges = 0;
    end else begin
      core_reset_edges = 0;
      if (core_release_edges < 1000000)
        core_release_edges++;
    end
    if (core_reset_edges == 5)
      core_alive = 1;

    // ports in reset
    if (!rst_n && core_reset_edges >= 4) begin
      if (root_ready !== 1'b0 || out_valid !== 1'b0)
        fail("root_ready or out_valid high in core reset");
    end
    if (!rst_n && core_reset_edges >= 5) begin
      if (out_enable !== '0 || out_beat !== 2'd0)
        fail("enable output not 0 in core reset");
    end
    if (core_reset_edges == 4)
      core_reset_effects();
    if (scan_out !== 8'd0 && core_alive)
      fail("scan_out not low");

    if (core_alive && rst_n) begin
      if ($isunknown(root_ready) || $isunknown(out_valid))
        fail("unknown handshake output");
      if (out_valid === 1'b1 && ($isunknown(out_enable) || $isunknown(out_beat)))
        fail("unknown enable output");
    end

    // output beats
    if (out_ready !== 1'b1)
      last_not_ready_cycle = cycle;
    if (core_alive && rst_n && previous_out_stalled) begin
      if (out_valid !== 1'b1 || out_beat !== previous_out_beat || out_enable !== previous_out_enable)
        fail("enable output changed while stalled");
    end
    if (core_alive && out_valid === 1'b1 && out_ready === 1'b1) begin
      if (beats.size() == 0) begin
        fail($sformatf("beat %0d with no step outstanding", out_beat));
      end else begin
        beat_t expected;
        expected = beats.pop_front();
        beats_taken++;
        if (out_beat !== expected.beat[1:0])
          fail($sformatf("beat %0d seen, beat %0d expected", out_beat, expected.beat));
        if (out_enable !== expected.data)
          fail($sformatf("beat %0d of step accepted in cycle %0d: %h seen, %h expected",
                         expected.beat, expected.accept_cycle, out_enable, expected.data));
        if (last_not_ready_cycle < expected.accept_cycle - 80
            && cycle != expected.accept_cycle + step_cycles + expected.beat)
          fail($sformatf("beat %0d left %0d cycles after its step, %0d expected", expected.beat,
                         cycle - expected.accept_cycle, step_cycles + expected.beat));
        if (expected.beat == 3) begin
          int latency;
          latency = int'(cycle - expected.accept_cycle);
          if (latency > max_latency)
            max_latency = latency;
          if (latency < min_latency)
            min_latency = latency;
          stream_end_time = $realtime;
        end
      end
    end
    if (rst_n && out_valid === 1'b1 && out_ready !== 1'b1)
      expected_stall_count++;
    previous_out_stalled = rst_n && out_valid === 1'b1 && out_ready !== 1'b1;
    previous_out_beat = out_beat;
    previous_out_enable = out_enable;

    // root input
    // A command is acted on in the first core cycle of its AXI cycle, so
    // root_ready falls without a transfer only at the edge that ends it.
    if (core_alive && rst_n && core_release_edges > 8 && previous_ready && root_ready !== 1'b1
        && !previous_accept && previous_edge_shared)
      fail("root_ready fell at the second core cycle of an AXI cycle");
    previous_ready = root_ready === 1'b1;
    previous_accept = root_valid && root_ready === 1'b1;
    previous_edge_shared = shared_edge;
    if (core_alive && root_ready === 1'b1) begin
      if (rst_n && have_last_accept && cycle - last_accept_cycle < step_cycles)
        fail($sformatf("root_ready high %0d cycles into a step", cycle - last_accept_cycle));
      if (ready_low_expected)
        fail("root_ready high while the sequencer should be stopped");
    end
    if (core_alive && root_valid && root_ready === 1'b1)
      accept_step();
  end

  // ROOT DRIVER
  always @(negedge clk) begin : root_driver
    shared_edge = axi_clk == 1'b0;
    if (root_accepted || root_withdraw)
      root_valid = 0;
    root_accepted = 0;
    if (!root_valid) begin
      if (!root_withdraw && root_queue.size() > 0 && $urandom_range(99) >= root_gap_percent) begin
        root_valid = 1;
        {root_enable, root_select, root_step} = root_queue[0];
      end else begin
        root_enable = {$urandom, $urandom};
        root_select = 16'($urandom);
        root_step = $urandom;
      end
    end
  end

  // OUTPUT DRIVER
  always @(negedge clk) begin : output_driver
    case (out_mode)
      READY_ALWAYS: out_ready = 1;
      READY_NEVER: out_ready = 0;
      default: begin
        if (stall_left > 0) begin
          stall_left--;
          out_ready = 0;
        end else begin
          int pick;
          pick = $urandom_range(99);
          out_ready = 1;
          if (pick < 3)
            stall_left = $urandom_range(400, 120);
          else if (pick < 25)
            stall_left = $urandom_range(6, 1);
          else if (pick < 45)
            out_ready = 0;
        end
      end
    endcase
  end

  // AXI MONITOR
  always @(posedge axi_clk) begin : axi_monitor
    axi_cycle++;
    if (!axi_rst_n) begin
      axi_reset_edges++;
      axi_release_edges = 0;
    end else begin
      axi_reset_edges = 0;
      if (axi_release_edges < 1000000)
        axi_release_edges++;
    end
    if (axi_reset_edges == 5)
      axi_alive = 1;
    if (!rst_n) begin
      core_axi_reset_edges++;
      core_axi_release_edges = 0;
    end else begin
      core_axi_reset_edges = 0;
      if (core_axi_release_edges < 1000000)
        core_axi_release_edges++;
    end

    if (!axi_rst_n && axi_reset_edges >= 4) begin
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0
          || s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)
        fail("control port handshake output high in AXI reset");
    end
    if (!axi_rst_n && axi_reset_edges >= 5) begin
      if (s_axi_bresp !== 2'd0 || s_axi_rresp !== 2'd0 || s_axi_rdata !== 32'd0)
        fail("control port output not 0 in AXI reset");
    end
    if (axi_reset_edges == 4)
      axi_reset_effects();

    if (axi_alive && axi_rst_n) begin
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
        fail("unknown control port handshake output");
      if (s_axi_awready !== s_axi_wready)
        fail("awready and wready differ");
      if (s_axi_awready === 1'b1 && !(s_axi_awvalid && s_axi_wvalid))
        fail("write ready without a full write request");
      if (s_axi_arready === 1'b1 && !s_axi_arvalid)
        fail("read ready without a read request");
      if (s_axi_awready === 1'b1 && s_axi_arready === 1'b1)
        fail("read and write accepted together");
      if (s_axi_bvalid === 1'b1 && write_pending == 0)
        fail("write response with no write outstanding");
      if (s_axi_rvalid === 1'b1 && read_pending == 0)
        fail("read response with no read outstanding");
      if (previous_bwait && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== previous_bresp))
        fail("write response changed while waiting");
      if (previous_rwait && (s_axi_rvalid !== 1'b1 || s_axi_rresp !== previous_rresp || s_axi_rdata !== previous_rdata))
        fail("read response changed while waiting");
      if (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp))
        fail("unknown write response");
      if (s_axi_rvalid === 1'b1 && ($isunknown(s_axi_rresp) || $isunknown(s_axi_rdata)))
        fail("unknown read response");

      if (s_axi_bvalid === 1'b1 && s_axi_bready)
        write_pending--;
      if (s_axi_rvalid === 1'b1 && s_axi_rready)
        read_pending--;
      if ((s_axi_awready === 1'b1 || s_axi_arready === 1'b1) && write_pending + read_pending > 0)
        fail("transfer accepted while another is outstanding");
      if (s_axi_awready === 1'b1 && s_axi_awvalid && s_axi_wvalid)
        write_pending++;
      if (s_axi_arready === 1'b1 && s_axi_arvalid)
        read_pending++;
      previous_bwait = s_axi_bvalid === 1'b1 && !s_axi_bready;
      previous_rwait = s_axi_rvalid === 1'b1 && !s_axi_rready;
      previous_bresp = s_axi_bresp;
      previous_rresp = s_axi_rresp;
      previous_rdata = s_axi_rdata;
    end else begin
      previous_bwait = 0;
      previous_rwait = 0;
    end
  end

  // TIME POINTS
  // Bench threads act a quarter period after the falling edge of clk, after
  // the monitors and drivers of that cycle.
  task automatic step_point();
    @(negedge clk);
    #(period_ns / 4);
  endtask

  task automatic axi_point();
    do
      step_point();
    while (axi_clk !== 1'b0);
  endtask

  task automatic wait_cycles(int count);
    repeat (count)
      step_point();
  endtask

  // CONTROL PORT MASTER
  // One agent a channel runs the transfers; test threads hand it a request
  // and wait for the result.
  bit write_go = 0;
  bit [13:0] write_address = '0;
  bit [31:0] write_data = '0;
  bit [3:0] write_strobe = '0;
  bit write_strict = 0;
  int write_result = 0;

  bit read_go = 0;
  bit [13:0] read_address = '0;
  bit read_strict = 0;
  bit [31:0] read_data = '0;
  int read_result = 0;

  task automatic axi_write(input bit [13:0] address, input bit [31:0] data, input bit [3:0] strobe,
                           input bit strict, output int response);
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_strict = strict;
    write_go = 1;
    wait (write_go == 0);
    response = write_result;
  endtask

  task automatic axi_read(input bit [13:0] address, input bit strict, output bit [31:0] data,
                          output int response);
    read_address = address;
    read_strict = strict;
    read_go = 1;
    wait (read_go == 0);
    data = read_data;
    response = read_result;
  endtask

  initial begin : write_agent
    int waited;
    forever begin
      wait (write_go == 1);
      write_result = DROPPED;
      axi_point();
      if (axi_rst_n) begin
        write_active = 1;
        s_axi_awaddr = write_address;
        s_axi_wdata = write_data;
        s_axi_wstrb = write_strobe;
        s_axi_awvalid = 1;
        s_axi_wvalid = 1;
        waited = 0;
        while (axi_rst_n && !(s_axi_awready === 1'b1 && s_axi_wready === 1'b1)) begin
          axi_point();
          waited++;
          if (waited > axi_wait_limit)
            fail($sformatf("write to %h never accepted", write_address));
        end
        if (axi_rst_n && write_strict && waited != 1)
          fail($sformatf("write to %h accepted after %0d cycles", write_address, waited));
        if (axi_rst_n)
          axi_point();
        s_axi_awvalid = 0;
        s_axi_wvalid = 0;
        s_axi_awaddr = 14'($urandom);
        s_axi_wdata = $urandom;
        s_axi_wstrb = 4'($urandom);
        waited = 0;
        while (axi_rst_n) begin
          s_axi_bready = axi_random_ready ? $urandom_range(3) != 0 : 1'b1;
          if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
            write_result = s_axi_bresp;
            break;
          end
          axi_point();
          waited++;
          if (waited > axi_wait_limit)
            fail($sformatf("no response to the write to %h", write_address));
        end
        write_active = 0;
      end
      write_go = 0;
    end
  end

  initial begin : read_agent
    int waited;
    forever begin
      wait (read_go == 1);
      read_result = DROPPED;
      read_data = '0;
      axi_point();
      if (axi_rst_n) begin
        read_active = 1;
        s_axi_araddr = read_address;
        s_axi_arvalid = 1;
        waited = 0;
        while (axi_rst_n && s_axi_arready !== 1'b1) begin
          axi_point();
          waited++;
          if (waited > axi_wait_limit)
            fail($sformatf("read of %h never accepted", read_address));
        end
        if (axi_rst_n && read_strict && waited != 1)
          fail($sformatf("read of %h accepted after %0d cycles", read_address, waited));
        if (axi_rst_n)
          axi_point();
        s_axi_arvalid = 0;
        s_axi_araddr = 14'($urandom);
        waited = 0;
        while (axi_rst_n) begin
          s_axi_rready = axi_random_ready ? $urandom_range(3) != 0 : 1'b1;
          if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
            read_result = s_axi_rresp;
            read_data = s_axi_rdata;
            break;
          end
          axi_point();
          waited++;
          if (waited > axi_wait_limit)
            fail($sformatf("no response to the read of %h", read_address));
        end
        read_active = 0;
      end
      read_go = 0;
    end
  end

  // ADDRESSES
  function automatic bit [13:0] descriptor_address(int lane, int slot);
    return 14'h1000 + 14'(lane * 'h100) + 14'(slot * 4);
  endfunction

  function automatic bit [13:0] state_address(int lane, int slot, int half);
    return 14'h2000 + 14'(lane * 'h200) + 14'(slot * 8) + 14'(half * 4);
  endfunction

  function automatic bit window_address(bit [13:0] address);
    return address >= 14'h1000;
  endfunction

  function automatic bit core_settled();
    return rst_n && core_release_edges > 24;
  endfunction

  function automatic bit strict_allowed(bit [13:0] address);
    if (axi_release_edges < 6)
      return 0;
    return !window_address(address) || core_settled();
  endfunction

  // MIRROR OF WRITES
  function automatic void mirror_write(bit [13:0] address, bit [31:0] data, bit [3:0] strobe, int response);
    int lane;
    int slot;
    int half;
    if (response != OKAY)
      return;
    if (address >= 14'h2000) begin
      lane = (address - 14'h2000) / 14'h200;
      slot = ((address - 14'h2000) % 14'h200) / 8;
      half = address[2];
      model.write_state(lane, slot, half, data, strobe);
      if (strobe == 4'hF)
        state_known[lane][slot][half] = 1;
    end else if (address >= 14'h1000) begin
      lane = address[11:8];
      slot = address[7:2];
      model.write_descriptor(lane, slot, data);
      descriptor_known[lane][slot] = 1;
    end else if (address[11:2] == CONTROL[11:2]) begin
      if (strobe[0]) begin
        control_run = data[0];
        control_break_enable = data[2];
      end
    end else if (address[11:2] == BREAK_STEP[11:2]) begin
      for (int i = 0; i < 4; i++)
        if (strobe[i])
          control_break_step[i*8 +: 8] = data[i*8 +: 8];
    end else if (address[11:2] == STATUS[11:2] && strobe[0]) begin
      if (data[ORDER_ERROR]) begin
        expected_order_error = 0;
        expected_error_info = '0;
      end
      if (data[SEQUENCE_ERROR])
        expected_sequence_error = 0;
      if (data[BREAK])
        expected_break = 0;
      if (data[STATE_INVALID] && core_settled())
        expected_state_invalid = 0;
      status_unknown = status_unknown & ~data[4:1];
    end
  endfunction

  // CHECKED ACCESSES
  // Checked accesses run in one process; the tasks below only post them.
  bit checked_go = 0;
  bit checked_write = 0;
  bit [13:0] checked_address = '0;
  bit [31:0] checked_data = '0;
  bit [3:0] checked_strobe = '0;
  int checked_expected = 0;
  bit checked_compare = 0;
  bit [31:0] checked_result = '0;

  initial begin : checked_access
    int response;
    bit [31:0] data;
    forever begin
      wait (checked_go == 1);
      if (checked_write) begin
        axi_write(checked_address, checked_data, checked_strobe,
                  strict_allowed(checked_address) && !read_active, response);
        if (response != checked_expected)
          fail($sformatf("write of %h to %h with strobes %b answered %0d, %0d expected", checked_data,
                         checked_address, checked_strobe, response, checked_expected));
        mirror_write(checked_address, checked_data, checked_strobe, response);
      end else begin
        axi_read(checked_address, strict_allowed(checked_address) && !write_active, data, response);
        if (response != checked_expected)
          fail($sformatf("read of %h answered %0d, %0d expected", checked_address, response, checked_expected));
        if (checked_compare && checked_expected == OKAY && data !== checked_data)
          fail($sformatf("read of %h gave %h, %h expected", checked_address, data, checked_data));
        checked_result = data;
      end
      checked_go = 0;
    end
  end

  task automatic write_expect(bit [13:0] address, bit [31:0] data, bit [3:0] strobe, int expected);
    checked_write = 1;
    checked_address = address;
    checked_data = data;
    checked_strobe = strobe;
    checked_expected = expected;
    checked_go = 1;
    wait (checked_go == 0);
  endtask

  task automatic read_expect(bit [13:0] address, bit [31:0] expected_data, int expected);
    checked_write = 0;
    checked_compare = 1;
    checked_address = address;
    checked_data = expected_data;
    checked_expected = expected;
    checked_go = 1;
    wait (checked_go == 0);
  endtask

  task automatic read_word(bit [13:0] address, output bit [31:0] data);
    checked_write = 0;
    checked_compare = 0;
    checked_address = address;
    checked_expected = OKAY;
    checked_go = 1;
    wait (checked_go == 0);
    data = checked_result;
  endtask

  // TEST SCENARIOS
  // The scenarios are methods of a class so that each compiles as a function
  // of its own; Verilator would otherwise inline every task call into one
  // process. Loops with long bodies carry unroll_disable for the same reason.
  class scenario;

    task write_control(bit run, bit step, bit break_enable);
      write_expect(CONTROL, {29'd0, break_enable, step, run}, 4'hF, OKAY);
    endtask

    // STATUS AND COUNTERS
    function bit [31:0] expected_status(bit busy);
      return {26'd0, !rst_n, expected_state_invalid, expected_break, expected_sequence_error, expected_order_error, busy};
    endfunction

    task check_status(int busy);
      bit [31:0] value;
      bit [31:0] mask;
      read_word(STATUS, value);
      mask = 32'hFFFF_FFFF;
      mask[4:1] = ~status_unknown;
      if (busy < 0)
        mask[BUSY] = 0;
      if ((value & mask) !== (expected_status(busy[0]) & mask))
        fail($sformatf("STATUS %h, %h expected (mask %h)", value, expected_status(busy[0]), mask));
    endtask

    task check_counters();
      read_expect(LAST_STEP, expected_last_step, OKAY);
      read_expect(STEP_COUNT, expected_step_count, OKAY);
      read_expect(STALL_COUNT, expected_stall_count, OKAY);
      if (!status_unknown[ORDER_ERROR])
        read_expect(ERROR_INFO, expected_error_info, OKAY);
    endtask

    task wait_core_ready();
      bit [31:0] value;
      int polls;
      polls = 0;
      do begin
        read_word(STATUS, value);
        polls++;
        if (polls > 100)
          fail("core never left reset");
      end while (value[CORE_RESET]);
      while (!core_settled())
        step_point();
    endtask

    // SEQUENCER CONTROL
    task start_run();
      ready_low_expected = 0;
      sequence_checked = 0;
      write_control(1, 0, control_break_enable);
    endtask

    task single_step();
      ready_low_expected = 0;
      sequence_checked = 0;
      write_control(control_run, 1, control_break_enable);
    endtask

    task wait_stopped();
      bit [31:0] value;
      int polls;
      polls = 0;
      do begin
        read_word(STATUS, value);
        polls++;
        if (polls > 200)
          fail("sequencer never stopped");
      end while (value[BUSY]);
      ready_low_expected = 1;
    endtask

    task stop_run();
      write_control(0, 0, control_break_enable);
      wait_stopped();
    endtask

    task wait_accepts(int target);
      longint start;
      start = cycle;
      while (accepted_count < target) begin
        step_point();
        if (cycle - start > 4 * step_cycles + 4000)
          fail($sformatf("only %0d of %0d steps accepted", accepted_count, target));
      end
    endtask

    task wait_outputs();
      longint start;
      start = cycle;
      while (beats.size() > 0 || (have_last_accept && cycle < last_accept_cycle + step_cycles + 4)) begin
        step_point();
        if (cycle - start > 200000)
          fail("enable output never drained");
      end
    endtask

    task run_steps(int count);
      int target;
      target = accepted_count + count;
      offer_steps(count);
      wait_accepts(target);
      wait_outputs();
    endtask

    task take_single_step();
      int target;
      target = accepted_count + 1;
      single_step();
      if (root_queue.size() == 0)
        offer_steps(1);
      wait_accepts(target);
      ready_low_expected = 1;
      wait_outputs();
    endtask

    // ROOT WORDS
    bit [31:0] next_step_number = '0;
    bit [15:0] select_lines = '0;

    function root_word_t random_root_word(bit [31:0] number);
      root_word_t word;
      word.enable = {$urandom, $urandom} | ({$urandom, $urandom} & {$urandom, $urandom});
      if ($urandom_range(2) == 0) begin
        int line;
        line = $urandom_range(15);
        select_lines[line] = !select_lines[line];
      end
      if ($urandom_range(4) == 0)
        select_lines = 16'($urandom);
      word.select = select_lines;
      word.step = number;
      return word;
    endfunction

    function void offer_steps(int count);
      for (int i = 0; i < count; i++) begin
        root_queue.push_back(random_root_word(next_step_number));
        next_step_number++;
      end
    endfunction

    function void offer_word(bit [63:0] enable, bit [15:0] select);
      root_word_t word;
      word.enable = enable;
      word.select = select;
      word.step = next_step_number;
      next_step_number++;
      root_queue.push_back(word);
    endfunction

    // FOREST GENERATION
    bit [27:0] target_descriptor [MAX_LANES][MAX_SLOTS];
    bit [63:0] target_state [MAX_LANES][MAX_SLOTS];

    function int node_or_root(int lane, int slot);
      int node;
      node = model.node_of(lane, slot);
      return node < NODES ? node : NODES + int'($urandom_range(63));
    endfunction

    function bit [9:0] random_parent(int lane, int slot, bit same_row);
      int pick;
      pick = $urandom_range(99);
      if (same_row && pick < 5)
        return 10'(node_or_root((lane + 1 + $urandom_range(lanes - 2)) % lanes, slot));
      if (pick < 30 && slot > 0)
        return 10'(node_or_root($urandom_range(lanes - 1), slot - 1));
      if (pick < 48 && slot > 0)
        return 10'(node_or_root($urandom_range(lanes - 1), $urandom_range(slot - 1)));
      if (pick < 72)
        return 10'(NODES + $urandom_range(63));
      if (pick < 78)
        return 10'(node_or_root(lane, slot));
      if (pick < 88 && slot < slots - 1)
        return 10'(node_or_root($urandom_range(lanes - 1), $urandom_range(slots - 1, slot + 1)));
      if (pick < 94)
        return 10'($urandom_range(1023, NODES + 64));
      return 10'(NODES + $urandom_range(63));
    endfunction

    function bit [63:0] random_state(bit [1:0] kind);
      bit [63:0] word;
      bit [15:0] high;
      bit [15:0] low;
      word = {$urandom, $urandom};
      if (kind == DIVIDER) begin
        high = 16'($urandom_range(5));
        low = 16'($urandom_range(5));
        word[31:16] = high;
        word[47:32] = low;
        word[15:0] = 16'($urandom_range(int'(high) + int'(low) + 1));
        case ($urandom_range(19))
          0: word[31:0] = {16'hFFFF, 16'($urandom_range(16'hFFFF, 16'hFFF0))};
          1: word[15:0] = 16'hFFFF;
          2: word[47:16] = {16'($urandom_range(3)), 16'h0000};
          default: ;
        endcase
      end else if (kind == MUX) begin
        word[55:54] = 2'($urandom_range(2));
      end
      return word;
    endfunction

    function bit [27:0] random_descriptor(int lane, int slot, int level, bit errors);
      bit [27:0] word;
      int pick;
      pick = $urandom_range(99);
      word[27:26] = pick < 28 ? DIVIDER : pick < 52 ? GATE : pick < 66 ? INVERT : MUX;
      word[25:16] = random_parent(lane, slot, errors);
      word[15:6] = random_parent(lane, slot, errors);
      word[5:2] = 4'(level);
      if (errors && $urandom_range(99) < 2)
        word[5:2] = 4'($urandom_range(15));
      word[1] = $urandom_range(99) < 93;
      word[0] = $urandom_range(99) < 5;
      return word;
    endfunction

    function void make_forest(int kind);
      int level;
      int stateful;
      stateful = 0;
      for (int lane = 0; lane < MAX_LANES; lane++) begin
        /*verilator unroll_disable*/
        level = $urandom_range(2);
        for (int slot = 0; slot < MAX_SLOTS; slot++) begin
          bit [27:0] word;
          /*verilator unroll_disable*/
          word = '0;
          if (lane < lanes && slot < slots) begin
            if ($urandom_range(99) < 3 && level < 15)
              level++;
            word = random_descriptor(lane, slot, level, kind == FOREST_ERRORS);
            if (kind == FOREST_SMALL && (word[27:26] == DIVIDER || word[27:26] == MUX)) begin
              if (stateful >= 24)
                word[27:26] = $urandom_range(1) ? GATE : INVERT;
              else
                stateful++;
            end
          end
          target_descriptor[lane][slot] = word;
          target_state[lane][slot] = random_state(word[27:26]);
        end
      end
    endfunction

    // MEMORY LOAD AND READ-BACK
    function bit keeps_state(bit [27:0] word);
      return word[27:26] == DIVIDER || word[27:26] == MUX;
    endfunction

    // Writes the target memories where the block is not known to hold them.
    task load_memories(bit all_state);
      for (int lane = 0; lane < lanes; lane++)
        for (int slot = 0; slot < slots; slot++)
          if (!descriptor_known[lane][slot] || model.descriptor[lane][slot] != target_descriptor[lane][slot])
            write_expect(descriptor_address(lane, slot), {4'($urandom), target_descriptor[lane][slot]}, 4'hF, OKAY);
      for (int lane = 0; lane < lanes; lane++)
        for (int slot = 0; slot < slots; slot++)
          if (all_state || keeps_state(target_descriptor[lane][slot]))
            for (int half = 0; half < 2; half++)
              if (!state_known[lane][slot][half]
                  || model.state[lane][slot][half*32 +: 32] != target_state[lane][slot][half*32 +: 32])
                write_expect(state_address(lane, slot, half), target_state[lane][slot][half*32 +: 32], 4'hF, OKAY);
    endtask

    // A random state half that the block is known to hold
    function void pick_known(output int lane, output int slot, output int half);
      int start;
      int total;
      total = lanes * slots * 2;
      start = $urandom_range(total - 1);
      for (int i = 0; i < total; i++) begin
        int index;
        index = (start + i) % total;
        lane = index / (slots * 2);
        slot = index / 2 % slots;
        half = index % 2;
        if (state_known[lane][slot][half])
          return;
      end
      fail("no state half known");
    endfunction

    // Random state data; phase 3 is kept out of the upper half because the
    // value a mux writes back after staying in phase 3 is not specified.
    function bit [31:0] state_data(int half);
      bit [31:0] data;
      data = $urandom;
      if (half == 1)
        data[23] = 0;
      return data;
    endfunction

    task read_known_state();
      int lane;
      int slot;
      int half;
      pick_known(lane, slot, half);
      read_expect(state_address(lane, slot, half), model.read_state(lane, slot, half), OKAY);
    endtask

    task check_memories(bit descriptors, bit all_state);
      for (int lane = 0; lane < lanes; lane++)
        for (int slot = 0; slot < slots; slot++) begin
          if (descriptors && descriptor_known[lane][slot])
            read_expect(descriptor_address(lane, slot), {4'd0, model.descriptor[lane][slot]}, OKAY);
          if (all_state || keeps_state(model.descriptor[lane][slot]))
            for (int half = 0; half < 2; half++)
              if (state_known[lane][slot][half])
                read_expect(state_address(lane, slot, half), model.read_state(lane, slot, half), OKAY);
        end
    endtask

    // After a core reset each slot holds its state from before or after the
    // dropped step; take whichever the block holds.
    task resolve_state();
      for (int lane = 0; lane < lanes; lane++)
        for (int slot = 0; slot < slots; slot++)
          if (state_before[lane][slot] != model.state[lane][slot]) begin
            bit [31:0] low_half;
            bit [31:0] high_half;
            read_word(state_address(lane, slot, 0), low_half);
            read_word(state_address(lane, slot, 1), high_half);
            if ({high_half, low_half} == state_before[lane][slot])
              model.state[lane][slot] = state_before[lane][slot];
            else if ({high_half, low_half} != model.state[lane][slot])
              fail($sformatf("state of lane %0d slot %0d is %h after a core reset, %h or %h expected", lane,
                             slot, {high_half, low_half}, state_before[lane][slot], model.state[lane][slot]));
          end
      state_before = model.state;
    endtask

    task read_lane_count();
      bit [31:0] value;
      read_word(LANE_COUNT, value);
      lanes = value[7:0];
      slots = value[15:8];
      if (lanes < 8 || lanes > 10 || slots != (NODES + lanes - 1) / lanes || value[31:16] != 0)
        fail($sformatf("LANE_COUNT reads %h", value));
      model.set_lanes(lanes);
      step_cycles = slots + 4;
    endtask

    task check_reset_values();
      read_expect(CONTROL, 32'd0, OKAY);
      read_expect(BREAK_STEP, 32'd0, OKAY);
      check_status(0);
      check_counters();
    endtask

    // POWER-ON RESET
    // The reset pins fall just after time 0, so that the block sees an
    // asserting edge from whatever state it starts in. They are released a
    // fraction of a period after a point that precedes a shared edge: below
    // 0.25 the first edge after release is shared.
    task power_on(real core_fraction, real axi_fraction);
      bit [31:0] first_read;
      #(period_ns / 4);
      rst_n = 0;
      axi_rst_n = 0;
      wait_cycles(12);
      axi_point();
      s_axi_araddr = LANE_COUNT;
      s_axi_arvalid = 1;
      fork
        #(core_fraction * period_ns) rst_n = 1;
        #(axi_fraction * period_ns) axi_rst_n = 1;
      join
      read_held(axi_release_edges, "the AXI reset", first_read);
      wait_core_ready();
      read_lane_count();
      if (first_read != {16'd0, 8'(slots), 8'(lanes)})
        fail($sformatf("LANE_COUNT read across the AXI reset release gave %h", first_read));
      check_reset_values();
    endtask

    // EXACT RESET LATENCY
    // A read held on the port across a reset release is taken at the 6th
    // axi_clk edge after the release, the first at which the logic behind the
    // port has left reset. The edge count is passed by reference because the
    // monitor advances it.
    task read_held(ref int release_edges, input string reset_name, output bit [31:0] data);
      int waited;
      waited = 0;
      s_axi_rready = 1;
      while (s_axi_arready !== 1'b1) begin
        axi_point();
        waited++;
        if (waited > 20)
          fail($sformatf("read held across the release of %s never accepted", reset_name));
      end
      if (release_edges != 6)
        fail($sformatf("read held across the release of %s accepted at axi_clk edge %0d after it, 6 expected",
                       reset_name, release_edges));
      axi_point();
      s_axi_arvalid = 0;
      s_axi_araddr = 14'($urandom);
      waited = 0;
      while (s_axi_rvalid !== 1'b1) begin
        axi_point();
        waited++;
        if (waited > 40)
          fail($sformatf("no response to the read held across the release of %s", reset_name));
      end
      if (s_axi_rresp !== 2'(OKAY))
        fail($sformatf("read held across the release of %s answered %0d", reset_name, s_axi_rresp));
      data = s_axi_rdata;
      axi_point();
    endtask

    // Presents a register read at the coming axi_clk edge, which accepts it
    task read_at_edge(bit [13:0] address, output bit [31:0] data);
      s_axi_rready = 1;
      s_axi_araddr = address;
      s_axi_arvalid = 1;
      axi_point();
      if (s_axi_arready !== 1'b1)
        fail($sformatf("read of %h not accepted at the first edge", address));
      axi_point();
      s_axi_arvalid = 0;
      s_axi_araddr = 14'($urandom);
      if (s_axi_rvalid !== 1'b1)
        fail($sformatf("no response to the read of %h", address));
      data = s_axi_rdata;
      axi_point();
    endtask

    task clear_state_invalid();
      write_expect(STATUS, 32'h0000_001E, 4'h1, OKAY);
      check_status(0);
    endtask

    // RESET PULSES
    task core_reset_pulse(real fraction, int length, real release_fraction);
      #(fraction * period_ns);
      rst_n = 0;
      wait_cycles(length);
      axi_point();
      #(release_fraction * period_ns);
      rst_n = 1;
    endtask

    task axi_reset_pulse(real fraction, int length, real release_fraction);
      #(fraction * period_ns);
      axi_rst_n = 0;
      wait_cycles(length);
      axi_point();
      #(release_fraction * period_ns);
      axi_rst_n = 1;
    endtask

    // TEST HELPERS
    function real async_fraction();
      real choices [6] = '{0.07, 0.13, 0.41, 0.58, 0.87, 1.19};
      return choices[$urandom_range(5)];
    endfunction

    task withdraw_steps();
      root_queue.delete();
      root_withdraw = 1;
      wait_cycles(2);
      root_withdraw = 0;
    endtask

    task wait_root_ready();
      longint start;
      start = cycle;
      while (root_ready !== 1'b1) begin
        step_point();
        if (cycle - start > 400)
          fail("root_ready never rose");
      end
    endtask

    task wait_accept_after(longint after);
      longint start;
      start = cycle;
      while (!(have_last_accept && last_accept_cycle > after)) begin
        step_point();
        if (cycle - start > 4000)
          fail("no step accepted");
      end
    endtask

    task expect_no_accept(int count);
      int previous_count;
      previous_count = accepted_count + dropped_count;
      wait_cycles(count);
      if (accepted_count + dropped_count != previous_count)
        fail("step accepted while the sequencer should be stopped");
    endtask

    function void expect_output(int node, bit value, string label);
      if (model.enables[node] !== value)
        fail($sformatf("%s: node %0d gives %0d, %0d expected", label, node, model.enables[node], value));
    endfunction

    function void expect_state(int lane, int slot, bit [63:0] mask, bit [63:0] value, string label);
      if ((model.state[lane][slot] & mask) != (value & mask))
        fail($sformatf("%s: state of lane %0d slot %0d is %h, %h expected", label, lane, slot,
                       model.state[lane][slot] & mask, value & mask));
    endfunction

    // WORKLOAD
    task test_workload();
      power_on(0.1, 0.41);
      make_forest(FOREST_STREAM);
      load_memories(1);
      clear_state_invalid();
      next_step_number = $urandom;
      offer_steps(30);
      stream_check = 1;
      start_run();
      wait_accepts(30);
      stream_check = 0;
      wait_outputs();
      if (min_latency != max_latency || max_latency != step_cycles + 3)
        fail($sformatf("step latency %0d to %0d cycles", min_latency, max_latency));
      $display("FIGURE cycles_per_step %0d", stream_spacing);
      $display("FIGURE step_latency_cycles %0d", max_latency);
      $display("FIGURE stream_start_ns %0d", longint'(stream_start_time));
      $display("FIGURE stream_end_ns %0d", longint'(stream_end_time));
      stop_run();
      check_status(0);
      check_counters();
      check_memories(0, 0);
    endtask

    // RANDOM FORESTS
    task test_random();
      bit errors;
      errors = seed % 2 == 1;
      power_on(0.41, 0.1);
      make_forest(errors ? FOREST_ERRORS : FOREST_RANDOM);
      load_memories(1);
      clear_state_invalid();
      root_gap_percent = 30;
      next_step_number = $urandom;
      start_run();
      run_steps(14);
      stop_run();
      check_status(0);
      check_counters();
      write_expect(STATUS, 32'h0000_000E, 4'h1, OKAY);
      check_status(0);
      check_counters();

      // change part of the forest
      for (int i = 0; i < 48; i++) begin
        int lane;
        int slot;
        int half;
        /*verilator unroll_disable*/
        lane = $urandom_range(lanes - 1);
        slot = $urandom_range(slots - 1);
        target_descriptor[lane][slot] = random_descriptor(lane, slot, model.descriptor[lane][slot][5:2], errors);
        write_expect(descriptor_address(lane, slot), {4'd0, target_descriptor[lane][slot]}, 4'hF, OKAY);
        half = $urandom_range(1);
        write_expect(state_address(lane, slot, half), state_data(half), 4'($urandom), OKAY);
        if (target_descriptor[lane][slot][27:26] == MUX)
          write_expect(state_address(lane, slot, 1), {8'($urandom), 2'($urandom_range(2)), 22'($urandom)}, 4'h4, OKAY);
      end

      // restart with a jump in the step numbers
      next_step_number = next_step_number + 1000;
      start_run();
      offer_steps(6);
      if (!errors)
        next_step_number = next_step_number + 5;
      offer_steps(6);
      wait_accepts(accepted_count + 12);
      wait_outputs();
      stop_run();
      check_status(0);
      check_counters();
      check_memories(1, 1);
    endtask

    // OUTPUT BACKPRESSURE
    task test_stall();
      int previous_count;
      bit [31:0] value;
      bit [31:0] low_bound;
      power_on(0.1, 0.1);
      make_forest(FOREST_RANDOM);
      load_memories(0);
      clear_state_invalid();
      out_mode = READY_RANDOM;
      axi_random_ready = 1;
      next_step_number = $urandom;
      start_run();
      run_steps(20);
      stop_run();
      check_status(0);
      check_counters();

      // the sequencer waits between steps while the output is stalled
      out_mode = READY_NEVER;
      previous_count = accepted_count;
      start_run();
      offer_steps(4);
      wait_cycles(5 * step_cycles);
      if (accepted_count != previous_count + 2)
        fail($sformatf("%0d steps accepted under a stalled output, 2 expected", accepted_count - previous_count));
      low_bound = expected_stall_count;
      read_word(STALL_COUNT, value);
      if (value < low_bound || value > expected_stall_count)
        fail($sformatf("STALL_COUNT %0d outside %0d to %0d", value, low_bound, expected_stall_count));
      out_mode = READY_RANDOM;
      wait_accepts(previous_count + 4);
      wait_outputs();
      stop_run();
      out_mode = READY_ALWAYS;
      check_status(0);
      check_counters();
      check_memories(0, 0);
    endtask

    // CONTROL PORT
    task test_axi();
      int write_response;
      int read_response;
      bit [13:0] address;
      power_on(0.41, 0.41);
      axi_random_ready = 1;

      // CONTROL and BREAK_STEP
      write_expect(CONTROL, 32'hFFFF_FFFC, 4'hF, OKAY);
      read_expect(CONTROL, 32'h0000_0004, OKAY);
      write_expect(CONTROL, 32'h0000_0000, 4'hE, OKAY);
      read_expect(CONTROL, 32'h0000_0004, OKAY);
      write_expect(CONTROL, 32'h0000_0000, 4'h1, OKAY);
      read_expect(CONTROL, 32'h0000_0000, OKAY);
      write_expect(BREAK_STEP, 32'h1234_5678, 4'hF, OKAY);
      read_expect(BREAK_STEP, 32'h1234_5678, OKAY);
      for (int strobe = 0; strobe < 16; strobe++) begin
        /*verilator unroll_disable*/
        write_expect(BREAK_STEP | 14'($urandom_range(3)), $urandom, 4'(strobe), OKAY);
        read_expect(BREAK_STEP | 14'($urandom_range(3)), control_break_step, OKAY);
      end

      // read-only and unused addresses
      write_expect(LANE_COUNT, $urandom, 4'hF, OKAY);
      write_expect(LAST_STEP, $urandom, 4'hF, OKAY);
      write_expect(STEP_COUNT, $urandom, 4'hF, OKAY);
      write_expect(ERROR_INFO, $urandom, 4'hF, OKAY);
      write_expect(STALL_COUNT, $urandom, 4'hF, OKAY);
      read_expect(LANE_COUNT, {16'd0, 8'(slots), 8'(lanes)}, OKAY);
      check_counters();
      for (int i = 0; i < 12; i++) begin
        /*verilator unroll_disable*/
        address = i < 4 ? 14'h020 + 14'(i * 4) : 14'($urandom_range(16'hFFF, 16'h020));
        write_expect(address, $urandom, 4'hF, OKAY);
        read_expect(address, 32'd0, OKAY);
      end
      read_expect(14'h0FFC, 32'd0, OKAY);
      read_expect(CONTROL, 32'd0, OKAY);
      read_expect(BREAK_STEP, control_break_step, OKAY);

      // STATUS clear by strobe
      check_status(0);
      write_expect(STATUS, 32'hFFFF_FFFF, 4'h0, OKAY);
      check_status(0);
      write_expect(STATUS, 32'hFFFF_FFFF, 4'hE, OKAY);
      check_status(0);
      write_expect(STATUS, 32'hFFFF_FFEF, 4'h1, OKAY);
      check_status(0);
      write_expect(STATUS, 32'h0000_0010, 4'h1, OKAY);
      check_status(0);

      // descriptor window
      make_forest(FOREST_RANDOM);
      load_memories(1);
      for (int i = 0; i < 16; i++) begin
        int lane;
        int slot;
        /*verilator unroll_disable*/
        lane = $urandom_range(lanes - 1);
        slot = i < 2 ? (i == 0 ? 0 : slots - 1) : $urandom_range(slots - 1);
        address = descriptor_address(lane, slot) | 14'($urandom_range(3));
        write_expect(address, $urandom, i == 15 ? 4'hF : 4'(i), i == 15 ? OKAY : SLVERR);
        read_expect(address, {4'd0, model.descriptor[lane][slot]}, OKAY);
        write_expect(address, $urandom | 32'hF000_0000, 4'hF, OKAY);
        read_expect(descriptor_address(lane, slot), {4'd0, model.descriptor[lane][slot]}, OKAY);
      end

      // state window with strobes
      for (int i = 0; i < 32; i++) begin
        int lane;
        int slot;
        int half;
        /*verilator unroll_disable*/
        lane = $urandom_range(lanes - 1);
        slot = $urandom_range(slots - 1);
        half = i % 2;
        write_expect(state_address(lane, slot, half), state_data(half), 4'(i / 2), OKAY);
        read_expect(state_address(lane, slot, half), model.read_state(lane, slot, half), OKAY);
        read_expect(state_address(lane, slot, 1 - half), model.read_state(lane, slot, 1 - half), OKAY);
      end

      // addresses out of range
      for (int lane = lanes; lane < 16; lane++) begin
        write_expect(descriptor_address(lane, $urandom_range(63)), $urandom, 4'hF, SLVERR);
        read_expect(descriptor_address(lane, $urandom_range(63)), 32'd0, SLVERR);
      end
      for (int slot = slots; slot < 64; slot++) begin
        write_expect(descriptor_address($urandom_range(lanes - 1), slot), $urandom, 4'hF, SLVERR);
        read_expect(state_address($urandom_range(lanes - 1), slot, 1), 32'd0, SLVERR);
      end
      for (address = state_address(lanes, 0, 0); address < 14'h3FFC && address >= 14'h2000; address += 14'h1FC) begin
        write_expect(address, $urandom, 4'hF, SLVERR);
        read_expect(address, 32'd0, SLVERR);
      end
      write_expect(14'h3FFC, $urandom, 4'hF, SLVERR);
      read_expect(14'h3FFF, 32'd0, SLVERR);
      check_memories(1, 0);

      // read and write presented together
      for (int i = 0; i < 6; i++) begin
        bit [31:0] data;
        bit [31:0] read_data;
        longint write_done;
        longint read_done;
        int lane;
        int slot;
        /*verilator unroll_disable*/
        lane = $urandom_range(lanes - 1);
        slot = $urandom_range(slots - 1);
        data = state_data(i % 2);
        case (i % 3)
          0: address = BREAK_STEP;
          1: address = state_address(lane, slot, i % 2);
          default: address = descriptor_address(lane, slot);
        endcase
        fork
          begin
            axi_write(address, data, 4'hF, 0, write_response);
            write_done = axi_cycle;
          end
          begin
            axi_read(i == 5 ? STATUS : address, 0, read_data, read_response);
            read_done = axi_cycle;
          end
        join
        if (write_response != OKAY || read_response != OKAY)
          fail("read and write together not answered OKAY");
        mirror_write(address, data, 4'hF, write_response);
        if (write_done >= read_done)
          fail("read served before the write presented with it");
        if (i != 5 && read_data != (address == BREAK_STEP ? control_break_step
                                    : address >= 14'h2000 ? model.read_state(lane, slot, i % 2)
                                    : {4'd0, model.descriptor[lane][slot]}))
          fail($sformatf("read with a write to %h gave %h", address, read_data));
      end

      // address and data of a write apart
      for (int i = 0; i < 2; i++) begin
        /*verilator unroll_disable*/
        axi_point();
        if (i == 0) begin
          s_axi_awaddr = BREAK_STEP;
          s_axi_awvalid = 1;
        end else begin
          s_axi_wdata = 32'h0BAD_F00D;
          s_axi_wstrb = 4'hF;
          s_axi_wvalid = 1;
        end
        repeat (4) begin
          axi_point();
          if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0)
            fail("half a write accepted");
        end
        s_axi_awvalid = 0;
        s_axi_wvalid = 0;
      end
      read_expect(BREAK_STEP, control_break_step, OKAY);

      // window access while running
      start_run();
      wait_root_ready();
      write_expect(descriptor_address(1, 1), $urandom, 4'hF, SLVERR);
      write_expect(state_address(2, 3, 1), $urandom, 4'hF, SLVERR);
      read_expect(descriptor_address(0, 0), 32'd0, SLVERR);
      read_expect(state_address(0, 0, 0), 32'd0, SLVERR);
      check_status(1);
      offer_steps(1);
      wait_accepts(1);
      write_expect(state_address(3, 4, 0), $urandom, 4'h3, SLVERR);
      read_expect(state_address(3, 4, 0), 32'd0, SLVERR);
      write_expect(descriptor_address(3, 4), $urandom, 4'h3, SLVERR);
      stop_run();
      wait_outputs();
      check_memories(1, 0);

      // back-to-back accesses
      axi_random_ready = 0;
      for (int i = 0; i < 8; i++)
        read_expect(LANE_COUNT, {16'd0, 8'(slots), 8'(lanes)}, OKAY);
      check_status(0);
      check_counters();
    endtask

    // CORE RESET ALONE
    task test_core_reset();
      int response;
      bit [31:0] value;
      bit write_done;
      power_on(0.1, 0.1);
      make_forest(FOREST_SMALL);
      target_descriptor[0][0] = {INVERT, 10'd0, 10'd600, 4'd0, 2'b10};
      load_memories(0);
      clear_state_invalid();
      next_step_number = 100;
      start_run();
      run_steps(3);
      stop_run();

      // mid-step and mid-beat, root_valid held high
      for (int round = 0; round < 4; round++) begin
        int delay;
        /*verilator unroll_disable*/
        out_mode = round < 2 ? READY_ALWAYS : READY_RANDOM;
        start_run();
        offer_steps(30);
        wait_accept_after(cycle);
        delay = round == 0 ? $urandom_range(40, 5) : round == 1 ? step_cycles + 1 : $urandom_range(90, 60);
        wait_cycles(delay);
        fork
          core_reset_pulse(async_fraction(), $urandom_range(110, 90), round % 2 ? 0.41 : 0.1);
          begin
            wait_cycles(9);
            check_status(-1);
            read_expect(CONTROL, 32'd0, OKAY);
            check_counters();
            write_expect(STATUS, 32'h0000_0010, 4'h1, OKAY);
            check_status(-1);
          end
        join
        if (root_valid !== 1'b1)
          fail("no step offered across the reset");
        wait_core_ready();
        out_mode = READY_ALWAYS;
        check_status(0);
        check_counters();
        expect_no_accept(50);
        resolve_state();
        clear_state_invalid();
        start_run();
        wait_accepts(accepted_count + 2);
        expect_output(model.node_of(0, 0), 1'b0, "toggle in the second step after a core reset");
        wait_outputs();
        stop_run();
        withdraw_steps();
      end

      // register read goes ahead of a window write held by the core reset
      rst_n = 0;
      wait_cycles(12);
      write_done = 0;
      fork
        begin
          axi_write(descriptor_address(1, 2), 32'h0ABC_DEF2, 4'hF, 0, response);
          write_done = 1;
        end
      join_none
      axi_read(STATUS, 0, value, response);
      if (response != OKAY || !value[CORE_RESET] || !value[STATE_INVALID])
        fail($sformatf("STATUS read during a core reset gave %h", value));
      if (write_done || write_pending != 0)
        fail("window write accepted during the core reset");
      axi_point();
      #(0.41 * period_ns);
      rst_n = 1;
      while (!write_done)
        step_point();
      if (response != OKAY)
        fail("window write held by the core reset not answered OKAY");
      mirror_write(descriptor_address(1, 2), 32'h0ABC_DEF2, 4'hF, response);
      wait_core_ready();
      read_expect(descriptor_address(1, 2), 32'h0ABC_DEF2, OKAY);
      resolve_state();

      // root transfer around the reset assertion
      for (int round = 0; round < 6; round++) begin
        /*verilator unroll_disable*/
        start_run();
        wait_root_ready();
        offer_steps(1);
        #(round * 0.31 * period_ns);
        rst_n = 0;
        wait_cycles(10);
        axi_point();
        #((round % 2 ? 0.41 : 0.1) * period_ns);
        rst_n = 1;
        wait_core_ready();
        if (beats.size() != 0)
          fail("beats expected from a step dropped by reset");
        expect_no_accept(40);
        withdraw_steps();
        resolve_state();
      end

      // window access when the core reset asserts
      for (int round = 0; round < 8; round++) begin
        int lane;
        int slot;
        int half;
        bit [31:0] data;
        bit [31:0] old_value;
        /*verilator unroll_disable*/
        pick_known(lane, slot, half);
        data = state_data(half);
        old_value = model.read_state(lane, slot, half);
        fork
          begin
            if (round % 2)
              axi_write(state_address(lane, slot, half), data, 4'hF, 0, response);
            else
              axi_read(state_address(lane, slot, half), 0, value, response);
          end
          begin
            axi_point();
            #((round * 0.5 + 0.13) * period_ns);
            rst_n = 0;
            wait_cycles(8);
            axi_point();
            #((round % 3 == 0 ? 0.1 : 0.41) * period_ns);
            rst_n = 1;
          end
        join
        if (response != OKAY && response != SLVERR)
          fail("window access across a core reset not answered");
        if (round % 2 == 0 && response == OKAY && value != old_value)
          fail($sformatf("window read across a core reset gave %h, %h expected", value, old_value));
        wait_core_ready();
        read_word(state_address(lane, slot, half), value);
        if (round % 2 && response == OKAY && value != data)
          fail("window write answered OKAY across a core reset was lost");
        if (value != old_value && value != data)
          fail($sformatf("state half holds %h after a write across a core reset", value));
        mirror_write(state_address(lane, slot, half), value, 4'hF, OKAY);
      end

      // access in the first cycle after the core reset ends
      for (int round = 0; round < 4; round++) begin
        int lane;
        int slot;
        /*verilator unroll_disable*/
        lane = $urandom_range(lanes - 1);
        slot = $urandom_range(slots - 1);
        axi_point();
        rst_n = 0;
        wait_cycles(8);
        axi_point();
        #((round % 2 ? 0.41 : 0.1) * period_ns);
        rst_n = 1;
        repeat (6 + round / 2)
          @(posedge clk);
        if (round < 2) begin
          read_expect(descriptor_address(lane, slot), {4'd0, model.descriptor[lane][slot]}, OKAY);
        end else begin
          write_expect(descriptor_address(lane, slot), $urandom, 4'hF, OKAY);
          read_expect(descriptor_address(lane, slot), {4'd0, model.descriptor[lane][slot]}, OKAY);
        end
        wait_core_ready();
        check_status(0);
      end

      // AXI side of the core reset, at exact axi_clk edges
      // It applies the reset at the 4th edge after rst_n falls (run cleared,
      // state invalid set) and lifts it at the 6th edge after rst_n rises.
      for (int round = 0; round < 4; round++) begin
        int lane;
        int slot;
        int half;
        /*verilator unroll_disable*/
        if (round % 2) begin
          start_run();
          wait_root_ready();
        end else begin
          clear_state_invalid();
        end
        axi_point();
        #((0.07 + 0.6 * round) * period_ns);
        rst_n = 0;
        while (core_axi_reset_edges < 3)
          axi_point();
        if (round % 2) begin
          read_at_edge(CONTROL, value);
          if (value[0] !== 1'b0)
            fail($sformatf("CONTROL read %h at the 4th axi_clk edge of a core reset", value));
        end else begin
          read_at_edge(STATUS, value);
          if (value[CORE_RESET:STATE_INVALID] !== 2'b11)
            fail($sformatf("STATUS read %h at the 4th axi_clk edge of a core reset", value));
        end
        pick_known(lane, slot, half);
        wait_cycles(6);
        axi_point();
        s_axi_araddr = state_address(lane, slot, half);
        s_axi_arvalid = 1;
        #((round % 2 ? 0.41 : 0.1) * period_ns);
        rst_n = 1;
        read_held(core_axi_release_edges, "the core reset", value);
        if (value != model.read_state(lane, slot, half))
          fail($sformatf("window read held across the core reset gave %h, %h expected", value,
                         model.read_state(lane, slot, half)));
        wait_core_ready();
        check_status(0);
      end

      clear_state_invalid();
      start_run();
      run_steps(3);
      stop_run();
      check_status(0);
      check_counters();
      check_memories(1, 0);
    endtask

    // AXI RESET ALONE
    task check_neighbours();
      read_expect(descriptor_address(0, 0), {4'd0, model.descriptor[0][0]}, OKAY);
      read_expect(state_address(0, 0, 0), model.read_state(0, 0, 0), OKAY);
      read_expect(state_address(0, 0, 1), model.read_state(0, 0, 1), OKAY);
      read_expect(descriptor_address(3, 4), {4'd0, model.descriptor[3][4]}, OKAY);
      read_expect(descriptor_address(3, 6), {4'd0, model.descriptor[3][6]}, OKAY);
      read_expect(descriptor_address(2, 5), {4'd0, model.descriptor[2][5]}, OKAY);
      read_expect(state_address(3, 5, 0), model.read_state(3, 5, 0), OKAY);
      read_expect(state_address(3, 5, 1), model.read_state(3, 5, 1), OKAY);
    endtask

    task test_axi_reset();
      int response;
      bit [31:0] value;
      int accepted_before;
      power_on(0.41, 0.1);
      make_forest(FOREST_RANDOM);
      load_memories(0);
      clear_state_invalid();
      next_step_number = $urandom;
      start_run();
      run_steps(2);

      // mid-step, with a register write outstanding
      for (int round = 0; round < 2; round++) begin
        int length;
        /*verilator unroll_disable*/
        length = round == 0 ? $urandom_range(12, 6) : 500;
        start_run();
        offer_steps(30);
        wait_accept_after(cycle);
        wait_cycles($urandom_range(50, 10));
        accepted_before = accepted_count;
        fork
          axi_write(BREAK_STEP, $urandom, 4'hF, 0, response);
          begin
            axi_point();
            axi_reset_pulse(async_fraction(), 2 * length, round ? 0.1 : 0.41);
          end
          begin
            wait_cycles(24);
            ready_low_expected = 1;
          end
        join
        if (response == SLVERR)
          fail("write outstanding at the AXI reset answered SLVERR");
        if (accepted_count > accepted_before + 1)
          fail("steps accepted after the AXI reset");
        while (axi_release_edges < 6)
          step_point();
        read_expect(CONTROL, 32'd0, OKAY);
        read_expect(BREAK_STEP, 32'd0, OKAY);
        wait_outputs();
        wait_stopped();
        check_status(0);
        write_expect(STATUS, 32'h0000_001E, 4'h1, OKAY);
        check_status(0);
        check_counters();
        withdraw_steps();
      end

      // write to lane 3 slot 5 cut by the AXI reset
      target_descriptor[0][0] = {MUX, 10'd520, 10'd600, 4'd0, 2'b10};
      target_descriptor[3][5] = {GATE, 10'd521, 10'd522, 4'd1, 2'b10};
      target_state[0][0] = 64'h0123_4567_89AB_CDEF;
      target_state[3][5] = 64'hFEDC_BA98_7654_3210;
      load_memories(1);
      for (int round = 0; round < 12; round++) begin
        bit [31:0] data;
        bit [13:0] address;
        /*verilator unroll_disable*/
        data = $urandom;
        address = round % 2 ? state_address(3, 5, round % 4 / 2) : descriptor_address(3, 5);
        fork
          axi_write(address, data, 4'hF, 0, response);
          begin
            axi_point();
            #((round * 0.37 + 0.06) * period_ns);
            axi_rst_n = 0;
            wait_cycles(14);
            axi_point();
            #((round % 3 == 1 ? 0.1 : 0.41) * period_ns);
            axi_rst_n = 1;
          end
        join
        if (response == SLVERR)
          fail("write cut by the AXI reset answered SLVERR");
        while (axi_release_edges < 6)
          step_point();
        read_word(address, value);
        if (response == OKAY && value != (round % 2 ? data : {4'd0, data[27:0]}))
          fail("write answered OKAY before the AXI reset was lost");
        if (value != (round % 2 ? data : {4'd0, data[27:0]}) && value != (round % 2 ? model.read_state(3, 5, round % 4 / 2)
                                                                         : {4'd0, model.descriptor[3][5]}))
          fail($sformatf("%h holds %h after a write cut by the AXI reset", address, value));
        mirror_write(address, value, 4'hF, OKAY);
        check_neighbours();
        write_expect(STATUS, 32'h0000_001E, 4'h1, OKAY);
      end

      // window read cut by a long AXI reset, then a new read
      for (int round = 0; round < 6; round++) begin
        int lane;
        int slot;
        int half;
        /*verilator unroll_disable*/
        pick_known(lane, slot, half);
        fork
          axi_read(state_address(lane, slot, half), 0, value, response);
          begin
            axi_point();
            #((round * 0.61 + 0.17) * period_ns);
            axi_rst_n = 0;
            wait_cycles(round == 0 ? 1000 : 12);
            axi_point();
            #((round % 2 ? 0.1 : 0.41) * period_ns);
            axi_rst_n = 1;
          end
        join
        if (response == OKAY && value != model.read_state(lane, slot, half))
          fail("window read answered before the AXI reset gave wrong data");
        while (axi_release_edges < 6)
          step_point();
        if (round % 3 == 2) begin
          read_expect(STEP_COUNT, expected_step_count, OKAY);
        end else begin
          read_expect(descriptor_address((lane + 1) % lanes, slot), {4'd0, model.descriptor[(lane + 1) % lanes][slot]}, OKAY);
        end
        pick_known(lane, slot, half);
        read_expect(state_address(lane, slot, half), model.read_state(lane, slot, half), OKAY);
      end

      // the core keeps running steps after the AXI reset
      write_expect(STATUS, 32'h0000_001E, 4'h1, OKAY);
      check_status(0);
      start_run();
      run_steps(3);
      stop_run();
      check_status(0);
      check_counters();
      check_memories(0, 0);
    endtask

    // COMMANDS AT BOTH CLOCK PHASES
    task test_phase();
      power_on(0.41, 0.1);
      make_forest(FOREST_SMALL);
      load_memories(0);
      clear_state_invalid();
      next_step_number = $urandom;

      for (int round = 0; round < 4; round++) begin
        /*verilator unroll_disable*/
        if (round > 0) begin
          axi_point();
          core_reset_pulse(round * 0.11, 10, round % 2 ? 0.1 : 0.41);
          wait_core_ready();
          resolve_state();
          clear_state_invalid();
        end

        // single steps with the step offered at both parities
        for (int delay = 0; delay < 4; delay++) begin
          int target;
          /*verilator unroll_disable*/
          target = accepted_count + 1;
          single_step();
          if (delay > 0)
            wait_root_ready();
          wait_cycles(delay);
          offer_steps(2);
          wait_accepts(target);
          ready_low_expected = 1;
          expect_no_accept(2 * step_cycles + 10);
          wait_outputs();
          wait_stopped();
          read_known_state();
          read_expect(descriptor_address(delay, 0), {4'd0, model.descriptor[delay][0]}, OKAY);
          withdraw_steps();
        end

        // single step issued while one is in flight
        for (int delay = 0; delay < 4; delay++) begin
          int target;
          /*verilator unroll_disable*/
          target = accepted_count + 2;
          single_step();
          offer_steps(3);
          wait_accept_after(cycle);
          ready_low_expected = 0;
          wait_cycles(20 + delay);
          write_control(0, 1, 0);
          wait_accepts(target);
          ready_low_expected = 1;
          expect_no_accept(step_cycles + 20);
          wait_outputs();
          wait_stopped();
          read_expect(descriptor_address(lanes - 1, delay), {4'd0, model.descriptor[lanes - 1][delay]}, OKAY);
          withdraw_steps();
        end

        // window reads while running, at both parities of the step start
        start_run();
        wait_root_ready();
        wait_cycles(round);
        offer_steps(2);
        wait_accept_after(cycle);
        for (int i = 0; i < 3; i++) begin
          /*verilator unroll_disable*/
          read_expect(state_address(i, round, 0), 32'd0, SLVERR);
          wait_cycles(1 + i);
        end
        stop_run();
        read_known_state();
        wait_outputs();
        withdraw_steps();
      end

      if (!accept_parity[0] || !accept_parity[1])
        fail("single steps did not land on both clk phases");

      // AXI reset released at both parities; the core keeps its phase
      for (int round = 0; round < 2; round++) begin
        int target;
        /*verilator unroll_disable*/
        axi_point();
        axi_reset_pulse(0.19 + round * 0.5, 10, round ? 0.41 : 0.1);
        while (axi_release_edges < 6)
          step_point();
        write_expect(STATUS, 32'h0000_001E, 4'h1, OKAY);
        target = accepted_count + 1;
        single_step();
        offer_steps(2);
        wait_accepts(target);
        ready_low_expected = 1;
        expect_no_accept(step_cycles + 20);
        wait_outputs();
        wait_stopped();
        withdraw_steps();
      end

      check_status(0);
      check_counters();
      check_memories(1, 0);
    endtask

    // STOP, BREAKPOINT AND SINGLE STEP
    task test_control();
      int response;
      bit [31:0] value;
      bit [31:0] break_number;
      power_on(0.1, 0.41);
      make_forest(FOREST_RANDOM);
      load_memories(0);
      clear_state_invalid();
      next_step_number = 500;

      // stop at points across a step, window writes right after
      for (int round = 0; round < 6; round++) begin
        int lane;
        int slot;
        /*verilator unroll_disable*/
        start_run();
        offer_steps(10);
        wait_accept_after(cycle);
        wait_cycles(round * 13 + round % 2);
        write_control(0, 0, 0);
        if (cycle < last_accept_cycle + step_cycles - 30) begin
          lane = $urandom_range(lanes - 1);
          slot = $urandom_range(slots - 1);
          write_expect(state_address(lane, slot, 0), $urandom, 4'hF, SLVERR);
          write_expect(descriptor_address(lane, slot), $urandom, 4'hF, SLVERR);
        end
        wait_stopped();
        lane = $urandom_range(lanes - 1);
        slot = slots - 1 - $urandom_range(3);
        write_expect(state_address(lane, slot, 0), $urandom, 4'hF, OKAY);
        read_expect(state_address(lane, slot, 0), model.read_state(lane, slot, 0), OKAY);
        expect_no_accept(step_cycles + 10);
        wait_outputs();
        withdraw_steps();
      end
      check_memories(0, 0);

      // state written while stopped stays put
      for (int lane = 0; lane < lanes; lane++) begin
        /*verilator unroll_disable*/
        for (int half = 0; half < 2; half++) begin
          /*verilator unroll_disable*/
          write_expect(state_address(lane, slots - 1, half), state_data(half), 4'hF, OKAY);
          write_expect(state_address(lane, 0, half), state_data(half), 4'hF, OKAY);
        end
      end
      wait_cycles(2 * step_cycles);
      for (int lane = 0; lane < lanes; lane++) begin
        /*verilator unroll_disable*/
        for (int half = 0; half < 2; half++) begin
          /*verilator unroll_disable*/
          read_expect(state_address(lane, slots - 1, half), model.read_state(lane, slots - 1, half), OKAY);
          read_expect(state_address(lane, 0, half), model.read_state(lane, 0, half), OKAY);
        end
      end

      // run cleared as root_valid meets a high root_ready
      for (int round = 0; round < 8; round++) begin
        int count;
        /*verilator unroll_disable*/
        start_run();
        wait_root_ready();
        count = accepted_count;
        fork
          write_control(0, 0, 0);
          begin
            wait_cycles(round);
            offer_steps(1);
          end
        join
        wait_stopped();
        wait_outputs();
        expect_no_accept(20);
        if (accepted_count > count + 1)
          fail("more than one step accepted around a stop");
        withdraw_steps();
        check_counters();
      end

      // read-back immediately before run
      for (int round = 0; round < 2; round++) begin
        /*verilator unroll_disable*/
        for (int lane = 0; lane < lanes; lane++)
          read_expect(descriptor_address(lane, 9), {4'd0, model.descriptor[lane][9]}, OKAY);
        read_known_state();
        start_run();
        run_steps(2);
        stop_run();
      end

      // slot 0 rewritten in every lane while stopped, then a start
      for (int round = 0; round < 2; round++) begin
        /*verilator unroll_disable*/
        for (int lane = 0; lane < lanes; lane++) begin
          bit [27:0] word;
          /*verilator unroll_disable*/
          word = random_descriptor(lane, 0, 0, 0);
          word[1:0] = 2'b10;
          write_expect(descriptor_address(lane, 0), {4'd0, word}, 4'hF, OKAY);
          target_state[lane][0] = random_state(word[27:26]);
          write_expect(state_address(lane, 0, 0), target_state[lane][0][31:0], 4'hF, OKAY);
          write_expect(state_address(lane, 0, 1), target_state[lane][0][63:32], 4'hF, OKAY);
        end
        start_run();
        run_steps(2);
        stop_run();
      end

      // window read presented with a start, window write just before one
      for (int round = 0; round < 2; round++) begin
        int lane;
        int slot;
        int half;
        /*verilator unroll_disable*/
        pick_known(lane, slot, half);
        ready_low_expected = 0;
        sequence_checked = 0;
        fork
          write_control(1, 0, 0);
          begin
            axi_read(state_address(lane, slot, half), 0, value, response);
            if (response != SLVERR)
              fail("window read served after a start presented with it");
          end
        join
        stop_run();
        write_expect(state_address(lane, slot, half), state_data(half), 4'hF, OKAY);
        start_run();
        run_steps(1);
        stop_run();
        read_expect(state_address(lane, slot, half), model.read_state(lane, slot, half), OKAY);
      end

      // breakpoint
      break_number = next_step_number + 3;
      write_expect(BREAK_STEP, break_number, 4'hF, OKAY);
      write_control(0, 0, 1);
      start_run();
      offer_steps(8);
      while (!expected_break)
        step_point();
      ready_low_expected = 1;
      if (expected_last_step != break_number)
        fail("breakpoint taken on the wrong step");
      wait_outputs();
      expect_no_accept(step_cycles);
      check_status(0);
      read_known_state();
      write_control(1, 1, 1);
      expect_no_accept(step_cycles + 10);
      write_control(0, 0, 1);
      begin
        int target;
        target = accepted_count + 1;
        single_step();
        wait_accepts(target);
        ready_low_expected = 1;
        expect_no_accept(step_cycles + 10);
        wait_outputs();
      end
      check_status(0);
      write_control(1, 0, 1);
      sequence_checked = 0;
      ready_low_expected = 0;
      write_expect(STATUS, 32'h0000_0008, 4'h1, OKAY);
      wait_accepts(accepted_count + 3);
      write_control(0, 0, 0);
      wait_stopped();
      wait_outputs();
      withdraw_steps();
      check_status(0);

      // breakpoint number reached with the breakpoint disabled
      write_expect(BREAK_STEP, next_step_number + 1, 4'hF, OKAY);
      start_run();
      run_steps(3);
      stop_run();
      check_status(0);

      // sequence errors, and none from the first step after a start
      next_step_number = 32'hFFFF_FFFE;
      start_run();
      run_steps(3);
      stop_run();
      check_status(0);
      next_step_number = $urandom;
      start_run();
      run_steps(2);
      next_step_number = next_step_number + 7;
      run_steps(2);
      stop_run();
      if (!expected_sequence_error)
        fail("no sequence error in the model");
      check_status(0);
      check_counters();
      write_expect(STATUS, 32'h0000_0004, 4'h1, OKAY);
      check_status(0);
      next_step_number = next_step_number + 100;
      take_single_step();
      wait_stopped();
      next_step_number = next_step_number + 100;
      take_single_step();
      wait_stopped();
      check_status(0);
      check_counters();
      check_memories(0, 0);
    endtask

    // DIRECTED CASES
    bit [27:0] case_descriptor [512];
    bit [63:0] case_state [512];
    bit [79:0] case_root [64];

    // The case images are laid out for 8 lanes; a node keeps its lane and
    // slot at another lane count, and slot 63 becomes the last slot.
    function int case_node(int index);
      int lane;
      int slot;
      lane = index % 8;
      slot = index / 8;
      if (slot == 63)
        slot = slots - 1;
      while (slot * lanes + lane >= NODES)
        slot--;
      return slot * lanes + lane;
    endfunction

    function bit [9:0] case_parent(bit [9:0] index);
      return index < NODES ? 10'(case_node(index)) : index;
    endfunction

    task load_case(string name);
      for (int i = 0; i < 512; i++) begin
        case_descriptor[i] = '0;
        case_state[i] = '0;
      end
      for (int i = 0; i < 64; i++)
        case_root[i] = '0;
      $readmemh({"tests/cases/", name, ".desc.hex"}, case_descriptor);
      $readmemh({"tests/cases/", name, ".state.hex"}, case_state);
      $readmemh({"tests/cases/", name, ".root.hex"}, case_root);
      for (int lane = 0; lane < MAX_LANES; lane++) begin
        /*verilator unroll_disable*/
        for (int slot = 0; slot < MAX_SLOTS; slot++) begin
          /*verilator unroll_disable*/
          target_descriptor[lane][slot] = '0;
          target_state[lane][slot] = model.state[lane][slot];
        end
      end
      for (int i = 0; i < 512; i++) begin
        int node;
        bit [27:0] word;
        if (case_descriptor[i] == '0 && case_state[i] == '0)
          continue;
        node = case_node((i % 64) * 8 + i / 64);
        word = case_descriptor[i];
        word[25:16] = case_parent(word[25:16]);
        word[15:6] = case_parent(word[15:6]);
        target_descriptor[node % lanes][node / lanes] = word;
        target_state[node % lanes][node / lanes] = case_state[i];
      end
      load_memories(0);
    endtask

    task case_step(int index);
      offer_word(case_root[index][63:0], case_root[index][79:64]);
      take_single_step();
      wait_stopped();
    endtask

    function int lane_of(int node8);
      return case_node(node8) % lanes;
    endfunction

    function int slot_of(int node8);
      return case_node(node8) / lanes;
    endfunction

    task test_directed();
      bit [31:0] info;
      bit m1_outputs [9] = '{1, 0, 1, 1, 1, 0, 0, 0, 1};
      power_on(0.41, 0.41);
      next_step_number = 1;

      // toggle nodes and the bypass rows
      load_case("toggle_bypass");
      clear_state_invalid();
      for (int i = 0; i < 6; i++) begin
        /*verilator unroll_disable*/
        case_step(i);
        expect_output(case_node(0), i % 2 == 0, "toggle node");
        expect_output(case_node(509), i % 2 == 0, "toggle node in the last row");
        expect_output(case_node(3), i == 0 ? 1'b0 : (i % 2 == 1) && case_root[i][0], "slot 0 reading the last row");
        expect_output(case_node(1), 1'b1, "invert of a reserved parent");
        expect_output(case_node(7), 1'b0, "divider of a reserved parent");
      end

      // order checks
      load_case("order_checks");
      write_expect(STATUS, 32'h0000_0002, 4'h1, OKAY);
      for (int i = 0; i < 7; i++) begin
        /*verilator unroll_disable*/
        case_step(i);
        expect_output(case_node(58), i == 0 ? 1'b0 : i >= 3 ? case_root[i][0] : case_root[i][0] && !case_root[i - 1][0],
                      "same-row parent");
        case (i)
          0, 1, 2: info = {1'b1, 19'd0, 4'(lane_of(58)), 2'd0, 6'(slot_of(58))};
          3: info = {1'b1, 19'd0, 4'(lane_of(59)), 2'd0, 6'(slot_of(59))};
          4: info = {1'b1, 19'd0, 4'(lane_of(172)), 2'd0, 6'(slot_of(172))};
          default: info = '0;
        endcase
        if (expected_error_info != info)
          fail($sformatf("model records %h after order case step %0d, %h expected", expected_error_info, i, info));
        check_status(0);
        read_expect(ERROR_INFO, info, OKAY);
        case (i)
          1: write_expect(STATUS, 32'h0000_0002, 4'h1, OKAY);
          2: begin
            write_expect(descriptor_address(lane_of(58), slot_of(58)),
                         {4'd0, model.descriptor[lane_of(58)][slot_of(58)][27:26], 10'd512,
                          model.descriptor[lane_of(58)][slot_of(58)][15:0]}, 4'hF, OKAY);
            write_expect(STATUS, 32'h0000_0002, 4'h1, OKAY);
          end
          3: begin
            write_expect(descriptor_address(lane_of(59), slot_of(59)),
                         {4'd0, model.descriptor[lane_of(59)][slot_of(59)][27:16], 10'd513,
                          model.descriptor[lane_of(59)][slot_of(59)][5:0]}, 4'hF, OKAY);
            write_expect(STATUS, 32'h0000_0002, 4'h1, OKAY);
          end
          4: begin
            write_expect(descriptor_address(lane_of(172), slot_of(172)),
                         {4'd0, model.descriptor[lane_of(172)][slot_of(172)][27:6], 4'd3, 2'b10}, 4'hF, OKAY);
            write_expect(STATUS, 32'h0000_0002, 4'h1, OKAY);
          end
          default: ;
        endcase
      end

      // each lane alone, in a low and a high row: parent A, parent B, falling level
      for (int lane = 0; lane < lanes; lane++) begin
        /*verilator unroll_disable*/
        for (int fault = 0; fault < 6; fault++) begin
          int slot;
          int other;
          bit [27:0] word;
          /*verilator unroll_disable*/
          slot = (fault < 3 ? 10 : slots - 17) + fault;
          other = model.node_of((lane + 1 + $urandom_range(lanes - 2)) % lanes, slot);
          case (fault % 3)
            0: word = {INVERT, 10'(other), 10'd512, 4'd4, 2'b10};
            1: word = {MUX, 10'd513, 10'(other), 4'd4, 2'b11};
            default: word = {GATE, 10'd514, 10'd515, 4'd1, 2'b10};
          endcase
          write_expect(descriptor_address(lane, slot - 1), {4'd0, GATE, 10'd512, 10'd513, 4'd3, 2'b10}, 4'hF, OKAY);
          write_expect(descriptor_address(lane, slot), {4'd0, word}, 4'hF, OKAY);
          write_expect(STATUS, 32'h0000_0002, 4'h1, OKAY);
          case_step(0);
          if (expected_error_info != {1'b1, 19'd0, 4'(lane), 2'd0, 6'(slot)})
            fail($sformatf("model records %h for a fault in lane %0d slot %0d", expected_error_info, lane, slot));
          check_status(0);
          read_expect(ERROR_INFO, expected_error_info, OKAY);
          write_expect(descriptor_address(lane, slot - 1), 32'd0, 4'hF, OKAY);
          write_expect(descriptor_address(lane, slot), 32'd0, 4'hF, OKAY);
        end
      end
      write_expect(STATUS, 32'h0000_0002, 4'h1, OKAY);

      // mux switchover
      load_case("mux_switchover");
      for (int i = 0; i < 9; i++) begin
        /*verilator unroll_disable*/
        case_step(i);
        expect_output(case_node(8), m1_outputs[i], "mux on select line 0");
        if (i == 6)
          expect_state(lane_of(8), slot_of(8), 64'h00F0_0000_0000_0000, 64'h0080_0000_0000_0000,
                       "mux after the line returned in phase 2");
        if (i == 0) begin
          expect_output(case_node(54), 1'b0, "mux in phase 2 with the line back");
          expect_state(lane_of(54), slot_of(54), 64'h00F0_0000_0000_0000, 64'h0084_0000_0000_0000,
                       "mux in phase 2 with the line back");
          expect_state(lane_of(26), slot_of(26), 64'h00F0_0000_0000_0000, 64'h0032_0000_0000_0000,
                       "mux leaving phase 3");
        end
        if (i == 3)
          expect_state(lane_of(17), slot_of(17), 64'h00F0_0000_0000_0000, 64'h0031_0000_0000_0000,
                       "mux after the switch to B");
        read_expect(state_address(lane_of(8), slot_of(8), 1), model.read_state(lane_of(8), slot_of(8), 1), OKAY);
      end

      // dividers at the 16-bit limits
      load_case("divider_limits");
      for (int i = 0; i < 6; i++) begin
        /*verilator unroll_disable*/
        case_step(i);
        for (int node = 0; node < 9; node++) begin
          /*verilator unroll_disable*/
          read_expect(state_address(lane_of(node), slot_of(node), 0),
                      model.read_state(lane_of(node), slot_of(node), 0), OKAY);
        end
      end
      expect_state(lane_of(0), slot_of(0), 64'hFFFF, 64'h0003, "divider with high 0xFFFF and low 2");
      expect_state(lane_of(1), slot_of(1), 64'hFFFF, 64'h0001, "divider with high 0");
      expect_state(lane_of(2), slot_of(2), 64'hFFFF, 64'h0000, "divider with count above its period");
      expect_state(lane_of(3), slot_of(3), 64'hFFFF, 64'h0005, "divider from count 0xFFFF");
      expect_state(lane_of(4), slot_of(4), 64'hFFFF, 64'h0004, "divider with a 17-bit period");
      expect_state(lane_of(8), slot_of(8), 64'hFFFF, 64'h0000, "held divider");

      // counts one bit away from 0xFFFF, in every lane
      for (int lane = 0; lane < lanes; lane++) begin
        /*verilator unroll_disable*/
        for (int index = 0; index < 16; index++) begin
          /*verilator unroll_disable*/
          target_descriptor[lane][slots - 20 + index] = {DIVIDER, 10'd512, 10'd0, 4'd5, 2'b10};
          target_state[lane][slots - 20 + index] = {16'($urandom), 32'hFFFF_FFFF, 16'hFFFF ^ 16'(1 << index)};
        end
      end
      load_memories(0);
      case_step(0);
      for (int index = 0; index < 16; index++) begin
        /*verilator unroll_disable*/
        expect_state(0, slots - 20 + index, 64'hFFFF, 64'(16'hFFFF ^ 16'(1 << index)) + 64'd1,
                     "divider counting past a count near 0xFFFF");
      end
      check_status(0);
      check_counters();
      check_memories(1, 1);
    endtask

  endclass

  // MAIN
  initial begin : main
    scenario tests;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    model = new(8);
    for (int lane = 0; lane < MAX_LANES; lane++) begin
      /*verilator unroll_disable*/
      for (int slot = 0; slot < MAX_SLOTS; slot++) begin
        /*verilator unroll_disable*/
        descriptor_known[lane][slot] = 0;
        state_known[lane][slot] = '0;
      end
    end
    state_before = model.state;

    tests = new;
    case (test_name)
      "workload": tests.test_workload();
      "random": tests.test_random();
      "stall": tests.test_stall();
      "axi": tests.test_axi();
      "core_reset": tests.test_core_reset();
      "axi_reset": tests.test_axi_reset();
      "phase": tests.test_phase();
      "control": tests.test_control();
      "directed": tests.test_directed();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_cycles(20);
    $display("steps %0d, dropped %0d, beats %0d, cycles %0d", accepted_count, dropped_count, beats_taken, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
