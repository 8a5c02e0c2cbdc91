`timescale 1ns/1ps

module dceg_tb;

  import dceg_model_pkg::*;

  // CONSTANTS
  localparam int OKAY = 0;
  localparam int SLVERR = 2;
  localparam int DROPPED = -1;
  localparam int WAITING = -2;

  localparam bit [13:0] CONTROL = 14'h0000;
  localparam bit [13:0] STATUS = 14'h0004;
  localparam bit [13:0] LANE_COUNT = 14'h0008;
  localparam bit [13:0] BREAK_STEP = 14'h000C;
  localparam bit [13:0] LAST_STEP = 14'h0010;
  localparam bit [13:0] STEP_COUNT = 14'h0014;
  localparam bit [13:0] ERROR_INFO = 14'h0018;
  localparam bit [13:0] STALL_COUNT = 14'h001C;
  localparam bit [13:0] IRQ_ENABLE = 14'h0020;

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

  // W1C cases, by the edge at which the core sets the bit
  localparam int SET_AT_E = 0;
  localparam int SET_BEFORE_E = 1;       // at E - 1
  localparam int SET_AFTER_E = 2;        // at E + 1, in the clear's cycle
  localparam int FIRST_FAULT_LANE = 4;
  localparam int FIRST_FAULT_SLOT = 6;
  localparam int SECOND_FAULT_LANE = 7;
  localparam int SECOND_FAULT_SLOT = 24;
  localparam int WINDOW_FIRST = -12;     // reads checked around E, in clk edges
  localparam int WINDOW_LAST = 36;
  localparam int WINDOW_BITS = (WINDOW_LAST - WINDOW_FIRST) / 2 + 1;
  localparam int BUSY_UNKNOWN = 2;
  localparam int DROP_NONE = 0;
  localparam int DROP_AT_STOP = 1;       // handshake at the 3rd edge of the AXI reset
  localparam int DROP_WAITING = 2;       // response raised at E, bready low until the AXI reset

  // Requests withdrawn under the AXI reset
  localparam int WITHDRAW_STATUS = 0;
  localparam int WITHDRAW_RUN = 1;
  localparam int WITHDRAW_STEP = 2;
  localparam int WITHDRAW_BREAK = 3;
  localparam int WITHDRAW_ENABLE = 4;
  localparam int WITHDRAW_DESCRIPTOR = 5;
  localparam int WITHDRAW_STATE = 6;
  localparam int WITHDRAW_REGISTER_READ = 7;
  localparam int WITHDRAW_WINDOW_READ = 8;
  localparam int WITHDRAW_KINDS = 9;

  typedef struct {
    longint at;
    int index;
    int lane;
    int slot;
  } sticky_set_t;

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
  wire irq;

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
    .irq(irq),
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
  string cases_dir = "tests/cases/";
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
  bit [31:0] prior_last_step = '0;       // before the last accept
  bit [31:0] prior_step_count = '0;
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

  bit [511:0] seen_enables = '0;         // as the output beats gave them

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
  bit [13:0] previous_awaddr = '0;
  bit [31:0] previous_wdata = '0;
  bit [3:0] previous_wstrb = '0;
  bit [13:0] previous_araddr = '0;
  bit previous_axi_rst_n = 1;
  bit write_handshake = 0;               // at the last axi_clk edge
  bit read_handshake = 0;
  bit write_owed = 0;
  bit read_owed = 0;

  // FAILURE
  function automatic void fail(string message);
    $display("BENCH FAIL: %s (test %s, cycle %0d, time %0t)", message, test_name, cycle, $time);
    $error("%s", message);
    $finish;
  endfunction

  // SRAM ACTIVITY
  // The SRAM models log every enabled edge, and every move of the regfile's
  // write pins between two edges without a write. Each entry must be a walk
  // read, a stage W write, a refetch read at a start or a window access, in
  // its own cycle. The write pins may move only while the lane's pipeline
  // clock gate is open. Units are matched to lanes by one window read each
  // at power-on, since the models do not know their lane. Records around a
  // core reset are not matched to a step or an access. No SRAM may be
  // enabled in a cycle that the core logic spends in reset, though. Such a
  // cycle ends at the 5th clk edge after rst_n falls or later, and at the 6th
  // edge after it rises or earlier.
  localparam int HISTORY = 256;
  localparam bit [63:0] DIVIDER_MASK = 64'h0000_0000_0000_FFFF;
  localparam bit [63:0] MUX_MASK = 64'h00F0_0000_0000_0000;
  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;

  typedef struct {
    int id;
    longint cycle;
    int lane;
    bit state;
    bit write;
    bit [5:0] address;
    bit [63:0] data;
    bit [63:0] mask;
    int response;
    bit seen;
    bit dropped;
  } window_access_t;

  bit sram_checking = 0;
  realtime edge_time [HISTORY];
  bit logic_held = 0;                    // core logic holds its reset values
  bit reset_cycle [HISTORY];             // the cycle ending at this edge was spent in reset
  bit ready_history [HISTORY];
  longint quiet_from = -1;
  longint quiet_until = -1;
  int descriptor_lane [64];
  int state_lane [64];
  bit descriptor_bound [MAX_LANES];
  bit state_bound [MAX_LANES];

  window_access_t windows [$];
  int window_id = 0;
  int window_open = -1;

  longint step_accept [2];
  bit step_live [2] = '{0, 0};
  int step_index = 0;
  bit step_writes [2][MAX_LANES][MAX_SLOTS];
  bit [63:0] step_data [2][MAX_LANES][MAX_SLOTS];
  bit [63:0] step_mask [2][MAX_LANES][MAX_SLOTS];
  int step_descriptor_reads [2][MAX_LANES];
  int step_state_reads [2][MAX_LANES];

  longint fetch_descriptor_0 [MAX_LANES];
  longint fetch_descriptor_1 [MAX_LANES];
  longint fetch_state_0 [MAX_LANES];
  longint fetch_starts [$];
  longint last_refetch = -1;
  bit stopped_seen = 1;

  longint walk_reads_checked = 0;
  longint stage_writes_checked = 0;
  longint windows_checked = 0;
  longint starts_checked = 0;
  longint starts_cancelled = 0;
  int halves_adopted = 0;
  bit [2:0] cancel_cycles = '0;          // bit k: run cleared in cycle r - 3 + k

  // START CONDITIONS AS THE CORE SEES THEM
  // A CONTROL write acts from the first core cycle after the axi_clk edge that
  // takes it, and a reset of either domain clears run at its 4th axi_clk edge.
  // A step command given while run is clear stays due until a step is
  // accepted.
  typedef struct {
    longint at;
    bit run;
    bit step;
  } run_event_t;

  run_event_t run_events [$];
  bit core_run = 0;
  bit core_credit = 0;
  bit wanted_history [HISTORY];

  function automatic bit quiet(longint at);
    return quiet_from >= 0 && at >= quiet_from && at <= quiet_until;
  endfunction

  function automatic longint edge_number(realtime stamp);
    return longint'(stamp / period_ns + 0.5);
  endfunction

  function automatic longint edge_of(realtime stamp);
    longint number;
    number = edge_number(stamp);
    if (number < 1 || number >= cycle || number <= cycle - HISTORY
        || edge_time[number % HISTORY] < stamp - 0.001 || edge_time[number % HISTORY] > stamp + 0.001)
      fail($sformatf("SRAM record at %.3f ns is no rising edge of clk (edge %0d at %.3f ns)", stamp, number,
                     edge_time[number % HISTORY]));
    return number;
  endfunction

  // Index of the live step whose cycles first to last hold the given cycle, or -1
  function automatic int step_at(longint at, int first, int last);
    for (int r = 0; r < 2; r++)
      if (step_live[r] && at - step_accept[r] >= first && at - step_accept[r] <= last)
        return r;
    return -1;
  endfunction

  function automatic void sram_reset(longint at);
    quiet_from = at;
    quiet_until = NEVER;
    step_live = '{0, 0};
    foreach (windows[i])
      windows[i].dropped = 1;
    window_open = -1;
    fetch_starts.delete();
    stopped_seen = 1;
  endfunction

  function automatic void sram_step(longint at);
    int r;
    r = step_index % 2;
    step_index++;
    if (step_live[r])
      fail("SRAM record of an earlier step still open at an accept");
    step_live[r] = 1;
    step_accept[r] = at;
    for (int lane = 0; lane < MAX_LANES; lane++) begin
      step_descriptor_reads[r][lane] = 0;
      step_state_reads[r][lane] = 0;
      for (int slot = 0; slot < MAX_SLOTS; slot++) begin
        step_writes[r][lane][slot] = model.writes[lane][slot];
        step_mask[r][lane][slot] = model.descriptor[lane][slot][27:26] == MUX ? MUX_MASK : DIVIDER_MASK;
        step_data[r][lane][slot] = model.state[lane][slot] & step_mask[r][lane][slot];
      end
    end
  endfunction

  // A window access seen at the control port; its SRAM edge is the second
  // clk edge after the handshake.
  function automatic void window_seen(bit [13:0] address, bit write, bit [31:0] data, bit [3:0] strobe, bit dropped);
    window_access_t entry;
    if (address < 14'h1000)
      return;
    entry.id = window_id++;
    entry.cycle = edge_number($realtime) + 2;
    entry.state = address >= 14'h2000;
    entry.lane = entry.state ? int'(address[12:9]) : int'(address[11:8]);
    entry.address = entry.state ? address[8:3] : address[7:2];
    entry.write = write;
    entry.data = {data, data};
    entry.mask = '0;
    if (!entry.state)
      entry.mask = 64'h0FFF_FFFF;
    else
      for (int i = 0; i < 4; i++)
        entry.mask[address[2] * 32 + i * 8 +: 8] = {8{strobe[i]}};
    entry.response = WAITING;
    entry.seen = 0;
    entry.dropped = dropped;
    windows.push_back(entry);
    window_open = dropped ? -1 : entry.id;
  endfunction

  function automatic void window_answered(bit [1:0] response);
    foreach (windows[i])
      if (windows[i].id == window_open)
        windows[i].response = response;
    window_open = -1;
  endfunction

  function automatic void windows_dropped();
    foreach (windows[i])
      windows[i].dropped = 1;
    window_open = -1;
  endfunction

  function automatic bit window_match(longint at, int unit, int lane, bit state, bit write, bit [5:0] address,
                                      bit [63:0] data, bit [63:0] mask);
    foreach (windows[i]) begin
      window_access_t entry;
      entry = windows[i];
      if (entry.seen || entry.cycle != at || entry.state != state || entry.write != write || entry.address != address)
        continue;
      if (write && (entry.mask != mask || (entry.data & mask) != (data & mask)))
        continue;
      if (lane < 0) begin
        if (entry.lane >= lanes || (state ? state_bound[entry.lane] : descriptor_bound[entry.lane]))
          continue;
        if (state) begin
          state_lane[unit] = entry.lane;
          state_bound[entry.lane] = 1;
        end else begin
          descriptor_lane[unit] = entry.lane;
          descriptor_bound[entry.lane] = 1;
        end
      end else if (entry.lane != lane) begin
        continue;
      end
      windows[i].seen = 1;
      return 1;
    end
    return 0;
  endfunction

  function automatic bit fetch_started(longint at);
    foreach (fetch_starts[i])
      if (fetch_starts[i] == at)
        return 1;
    return 0;
  endfunction

  function automatic void fetch_seen(longint at);
    if (fetch_starts.size() == 0 || fetch_starts[$] != at)
      fetch_starts.push_back(at);
    last_refetch = at;
  endfunction

  function automatic void enabled_in_reset(longint at, string sram, int unit, bit [5:0] address);
    if (reset_cycle[at % HISTORY])
      fail($sformatf("%s SRAM unit %0d (lane %0d) enabled in cycle %0d (slot %0d) with the core logic in reset", sram,
                     unit, sram == "descriptor" ? descriptor_lane[unit] : state_lane[unit], at, address));
  endfunction

  function automatic void descriptor_access(fakeram7_64x28_pins::access_t entry);
    longint at;
    int lane;
    int r;
    at = edge_of(entry.stamp);
    if (entry.unit < 0 || entry.unit >= 64)
      fail($sformatf("descriptor SRAM unit %0d out of range", entry.unit));
    enabled_in_reset(at, "descriptor", entry.unit, entry.address);
    if (quiet(at))
      return;
    lane = descriptor_lane[entry.unit];
    r = step_at(at, 1, slots);
    if (lane >= 0 && r >= 0 && !entry.write) begin
      int expected;
      expected = int'((at - step_accept[r] + 1) % slots);
      if (entry.address != expected)
        fail($sformatf("lane %0d read descriptor slot %0d in cycle %0d of a step, slot %0d expected", lane,
                       entry.address, at - step_accept[r], expected));
      step_descriptor_reads[r][lane]++;
      walk_reads_checked++;
      return;
    end
    if (window_match(at, entry.unit, lane, 0, entry.write, entry.address, {36'd0, entry.data}, 64'h0FFF_FFFF))
      return;
    if (lane < 0)
      fail($sformatf("descriptor SRAM unit %0d enabled in cycle %0d (slot %0d) with no window access to match",
                     entry.unit, at, entry.address));
    if (!entry.write && entry.address == 0) begin
      fetch_descriptor_0[lane] = at;
      fetch_seen(at);
      return;
    end
    if (!entry.write && entry.address == 1 && fetch_descriptor_0[lane] == at - 1) begin
      fetch_descriptor_1[lane] = at;
      return;
    end
    fail($sformatf("lane %0d descriptor SRAM enabled in cycle %0d (slot %0d, write %0d) outside a step, a start and a window access",
                   lane, at, entry.address, entry.write));
  endfunction

  function automatic void state_access(fakeregfile_64x64_pins::access_t entry);
    longint at;
    int lane;
    int r;
    at = edge_of(entry.stamp);
    if (entry.unit < 0 || entry.unit >= 64)
      fail($sformatf("state SRAM unit %0d out of range", entry.unit));
    if (entry.kind != fakeregfile_64x64_pins::WRITE_PINS_MOVED)
      enabled_in_reset(at, "state", entry.unit, entry.address);
    if (quiet(at))
      return;
    lane = state_lane[entry.unit];
    case (entry.kind)
      fakeregfile_64x64_pins::READ: begin
        r = step_at(at, 1, slots);
        if (lane >= 0 && r >= 0) begin
          int expected;
          expected = int'((at - step_accept[r]) % slots);
          if (entry.address != expected)
            fail($sformatf("lane %0d read state slot %0d in cycle %0d of a step, slot %0d expected", lane,
                           entry.address, at - step_accept[r], expected));
          step_state_reads[r][lane]++;
          walk_reads_checked++;
          return;
        end
        if (window_match(at, entry.unit, lane, 1, 0, entry.address, '0, '0))
          return;
        if (lane >= 0 && entry.address == 0) begin
          fetch_state_0[lane] = at;
          fetch_seen(at);
          return;
        end
      end
      fakeregfile_64x64_pins::WRITE: begin
        r = step_at(at, 3, slots + 2);
        if (lane >= 0 && r >= 0) begin
          int slot;
          slot = int'(at - step_accept[r] - 3);
          if (!step_writes[r][lane][slot] || entry.address != slot || entry.mask != step_mask[r][lane][slot]
              || (entry.data & entry.mask) != step_data[r][lane][slot])
            fail($sformatf("lane %0d state write of slot %0d (data %h, mask %h) in cycle %0d of a step, %s", lane,
                           entry.address, entry.data, entry.mask, at - step_accept[r],
                           step_writes[r][lane][slot] ? $sformatf("data %h under mask %h expected", step_data[r][lane][slot],
                                                                  step_mask[r][lane][slot])
                                                      : "no write expected"));
          step_writes[r][lane][slot] = 0;
          stage_writes_checked++;
          return;
        end
        if (window_match(at, entry.unit, lane, 1, 1, entry.address, entry.data, entry.mask))
          return;
      end
      default: begin
        if (lane >= 0 && step_at(at, 2, slots + 3) >= 0)
          return;
        fail($sformatf("lane %0d state SRAM write pins moved without a write in cycle %0d, outside cycles 2 to %0d of a step",
                       lane, at, slots + 3));
      end
    endcase
    fail($sformatf("lane %0d state SRAM %s in cycle %0d (slot %0d) outside a step, a start and a window access", lane,
                   entry.kind == fakeregfile_64x64_pins::READ ? "read" : "written", at, entry.address));
  endfunction

  // Runs at each clk edge, on the records of earlier edges
  function automatic void sram_check();
    if (!sram_checking)
      return;
    while (fakeram7_64x28_pins::accesses.size() > 0
           && fakeram7_64x28_pins::accesses[0].stamp < edge_time[cycle % HISTORY] - 0.001)
      descriptor_access(fakeram7_64x28_pins::accesses.pop_front());
    while (fakeregfile_64x64_pins::accesses.size() > 0
           && fakeregfile_64x64_pins::accesses[0].stamp < edge_time[cycle % HISTORY] - 0.001)
      state_access(fakeregfile_64x64_pins::accesses.pop_front());

    // every lane walks its whole step
    for (int r = 0; r < 2; r++)
      if (step_live[r] && cycle >= step_accept[r] + slots + 4) begin
        for (int lane = 0; lane < lanes; lane++) begin
          if (step_descriptor_reads[r][lane] != slots || step_state_reads[r][lane] != slots)
            fail($sformatf("lane %0d read %0d descriptors and %0d state words in the step accepted in cycle %0d, %0d each expected",
                           lane, step_descriptor_reads[r][lane], step_state_reads[r][lane], step_accept[r], slots));
          for (int slot = 0; slot < slots; slot++)
            if (step_writes[r][lane][slot])
              fail($sformatf("lane %0d did not write the state of slot %0d in the step accepted in cycle %0d", lane,
                             slot, step_accept[r]));
        end
        step_live[r] = 0;
      end

    // a start reads slot 0 of both SRAMs and slot 1 of the descriptors in every lane
    while (fetch_starts.size() > 0 && fetch_starts[0] + 4 < cycle) begin
      longint start;
      start = fetch_starts.pop_front();
      if (!quiet(start + 3)) begin
        for (int lane = 0; lane < lanes; lane++)
          if (fetch_descriptor_0[lane] != start || fetch_descriptor_1[lane] != start + 1 || fetch_state_0[lane] != start)
            fail($sformatf("refetch from cycle %0d incomplete in lane %0d (descriptor slot 0 in %0d, slot 1 in %0d, state slot 0 in %0d)",
                           start, lane, fetch_descriptor_0[lane], fetch_descriptor_1[lane], fetch_state_0[lane]));
        if (wanted_history[(start + 2) % HISTORY]) begin
          if (ready_history[(start + 2) % HISTORY] || !ready_history[(start + 3) % HISTORY])
            fail($sformatf("root_ready not raised exactly in cycle %0d, 3 cycles after the refetch", start + 3));
        end else begin
          int cleared;
          cleared = -1;
          for (int k = 0; k < 3; k++)
            if (wanted_history[(start + k - 1) % HISTORY] && !wanted_history[(start + k) % HISTORY])
              cleared = k;
          if (ready_history[(start + 2) % HISTORY] || ready_history[(start + 3) % HISTORY])
            fail($sformatf("root_ready raised in cycle %0d after the refetch from cycle %0d, with run clear from %s",
                           ready_history[(start + 2) % HISTORY] ? start + 2 : start + 3, start,
                           cleared < 0 ? "before the refetch" : $sformatf("cycle %0d", start + cleared)));
          if (cleared >= 0)
            cancel_cycles[cleared] = 1;
          starts_cancelled++;
        end
        starts_checked++;
      end
    end

    // window accesses, once answered
    for (int i = windows.size() - 1; i >= 0; i--) begin
      window_access_t entry;
      entry = windows[i];
      if (entry.cycle >= cycle || (!entry.dropped && entry.response == WAITING))
        continue;
      if (!entry.dropped && !quiet(entry.cycle)) begin
        if (entry.response == OKAY && !entry.seen)
          fail($sformatf("window access to lane %0d slot %0d answered OKAY without its SRAM access in cycle %0d",
                         entry.lane, entry.address, entry.cycle));
        if (entry.response != OKAY && entry.seen)
          fail($sformatf("refused window access to lane %0d slot %0d enabled its SRAM", entry.lane, entry.address));
        windows_checked++;
      end
      windows.delete(i);
    end
  endfunction

  // COUNTERS AT EXACT EDGES
  // A register read returns the register as it is just before the axi_clk
  // edge at which s_axi_arready is high. LAST_STEP and STEP_COUNT take a
  // step at the end of its cycle 1, so a read at the edge that ends cycle 1
  // still gives the step before, and one at the edge that ends cycle 2 the
  // new step.
  longint counter_read_edge = -1;
  bit counter_read_count = 0;
  bit [7:0] counter_offsets = '0;        // edge minus accept, 0 to 7, of the reads checked

  function automatic void counter_seen(bit [13:0] address);
    counter_read_edge = -1;
    if (address[13:2] == LAST_STEP[13:2] || address[13:2] == STEP_COUNT[13:2]) begin
      counter_read_edge = edge_number($realtime);
      counter_read_count = address[13:2] == STEP_COUNT[13:2];
    end
  endfunction

  function automatic void counter_answered(bit [1:0] response, bit [31:0] data);
    bit [31:0] expected;
    longint offset;
    if (counter_read_edge < 0)
      return;
    if (response == 2'(OKAY) && rst_n && !quiet(counter_read_edge) && !quiet(cycle)) begin
      offset = counter_read_edge - last_accept_cycle;
      if (have_last_accept && offset <= 1)
        expected = counter_read_count ? prior_step_count : prior_last_step;
      else
        expected = counter_read_count ? expected_step_count : expected_last_step;
      if (data !== expected)
        fail($sformatf("%s read at the axi_clk edge %0d cycles after an accept gave %h, %h expected",
                       counter_read_count ? "STEP_COUNT" : "LAST_STEP", offset, data, expected));
      if (have_last_accept && offset >= 0 && offset < 8)
        counter_offsets[offset] = 1;
    end
    counter_read_edge = -1;
  endfunction

  // INTERRUPT
  // The model keeps, for every STATUS bit that feeds irq and for IRQ_ENABLE,
  // the values that a register read can return, as {may be 1, may be 0}. A
  // bit held in the core changes at a clk edge somewhere from first to last,
  // so a read at an axi_clk edge up to first returns the value before, one
  // after last the value after, and one in between either. irq after an
  // axi_clk edge must equal the enabled sources as a read at that edge sees
  // them. Where the model allows both values, irq is only checked against
  // the reads of STATUS that the tests make.
  localparam bit [1:0] ONE = 2'b10;
  localparam bit [1:0] ZERO = 2'b01;
  localparam bit [1:0] EITHER = 2'b11;
  localparam int SET_EDGES = 4;          // a step sets its sticky bits within two AXI cycles of its cause
  localparam int STOP_EDGES = 4;         // busy falls within two AXI cycles of the last write-back

  typedef struct {
    bit [1:0] earlier;
    bit [1:0] later;
    longint first;
    longint last;
    int id;
    bit mixed;                           // may change more than once inside the window
  } core_bit_t;

  core_bit_t core_bits [4];              // busy, order error, sequence error, break
  bit [1:0] invalid_bit = EITHER;        // state invalid, after the last axi_clk edge
  bit [1:0] core_reset_bit = EITHER;     // core in reset
  bit [1:0] enable_bits [5] = '{EITHER, EITHER, EITHER, EITHER, EITHER};   // IRQ_ENABLE, bits 1 to 4
  int invalid_id = 0;
  int core_reset_id = 0;
  bit busy_starting = 0;                 // a start command waits for root_ready

  // irq against the model
  bit irq_checking = 0;
  bit [1:0] irq_expected = EITHER;       // for the value after the last axi_clk edge
  bit [4:1] irq_unknown_sources = '0;    // enabled sources the model cannot tell there
  bit [4:1] irq_known_terms = '0;
  bit irq_sample = 0;
  bit irq_history [HISTORY];             // irq after each axi_clk edge
  localparam int IRQ_RECORD = 4096;
  bit irq_record [IRQ_RECORD];           // the same over a longer span, for the W1C cases
  bit span_last_sample = 0;
  bit [4:1] span_known_terms = '0;
  bit span_open = 0;
  int span_changes = 0;
  bit [4:1] span_sources = '0;
  bit span_mixed = 0;
  bit irq_mixed = 0;                     // an unknown source may move more than once
  bit span_terms_moved = 0;
  longint irq_edges_checked = 0;
  longint irq_edges_unknown = 0;
  longint irq_reads_checked = 0;
  longint irq_high_edges = 0;
  int edge_reads_fall [3:5] = '{0, 0, 0};   // STATUS reads by rvalid edge after rst_n falls
  int edge_reads_rise [5:6] = '{0, 0};      // and after it rises
  bit axi_logic_reset = 1;               // the AXI side's logic holds its reset values
  bit axi_reset_reached = 0;

  // reads of STATUS and IRQ_ENABLE in flight
  bit status_read_open = 0;
  bit enable_read_open = 0;
  longint register_read_edge = -1;
  bit [1:0] read_status_model [6];
  int read_core_ids [4];
  int read_invalid_id = 0;
  int read_core_reset_id = 0;
  bit [1:0] read_enable [5];
  bit read_irq_forced = 0;
  bit read_irq_taken = 0;
  bit read_irq = 0;

  // handshake edges, for the tests' timed transfers
  longint last_write_edge = -1;
  longint core_release_edge = -1;        // first axi_clk edge after rst_n rises

  function automatic bit [1:0] tri_and(bit [1:0] a, bit [1:0] b);
    return {a[1] & b[1], a[0] | b[0]};
  endfunction

  function automatic bit [1:0] tri_or(bit [1:0] a, bit [1:0] b);
    return {a[1] | b[1], a[0] & b[0]};
  endfunction

  function automatic bit [1:0] tri_not(bit [1:0] a);
    return {a[0], a[1]};
  endfunction

  function automatic bit [1:0] tri_of(bit value);
    return value ? ONE : ZERO;
  endfunction

  function automatic string tri_text(bit [1:0] a);
    return a == ONE ? "1" : a == ZERO ? "0" : "x";
  endfunction

  function automatic bit [1:0] core_bit_seen(int index, longint at);
    if (at <= core_bits[index].first)
      return core_bits[index].earlier;
    if (at > core_bits[index].last)
      return core_bits[index].later;
    return core_bits[index].earlier | core_bits[index].later;
  endfunction

  // A change that follows the last one is exact. One that overlaps it leaves
  // both values possible, unless it is a reset, which decides the result.
  function automatic void core_bit_change(int index, longint first, longint last, bit [1:0] value, bit decides);
    if (core_bits[index].last < first) begin
      core_bits[index].earlier = core_bits[index].later;
      core_bits[index].later = value;
      core_bits[index].first = first;
      core_bits[index].last = last;
      core_bits[index].mixed = value == EITHER;
    end else if (decides) begin
      core_bits[index].earlier = core_bits[index].earlier | core_bits[index].later;
      core_bits[index].later = value;
      if (first < core_bits[index].first)
        core_bits[index].first = first;
      core_bits[index].last = last;
      core_bits[index].mixed = core_bits[index].mixed || value == EITHER;
    end else if (core_bits[index].later != value) begin
      core_bits[index].earlier = core_bits[index].earlier | core_bits[index].later;
      core_bits[index].later = core_bits[index].later | value;
      if (last > core_bits[index].last)
        core_bits[index].last = last;
      core_bits[index].mixed = 1;
    end
    core_bits[index].id++;
  endfunction

  function automatic bit core_bit_steady(int index, bit [1:0] value, longint at);
    return core_bits[index].later == value && core_bits[index].last < at;
  endfunction

  function automatic bit [31:0] enable_word();
    bit [31:0] word;
    word = '0;
    for (int i = 1; i <= 4; i++)
      word[i] = enable_bits[i] == ONE;
    return word;
  endfunction

  // Sources as a read at the given edge sees them
  function automatic void sources_seen(longint at, output bit [1:0] sources [5]);
    sources[0] = ZERO;
    sources[1] = core_bit_seen(ORDER_ERROR, at);
    sources[2] = core_bit_seen(SEQUENCE_ERROR, at);
    sources[3] = tri_and(core_bit_seen(BREAK, at), tri_not(core_bit_seen(BUSY, at)));
    sources[4] = tri_and(invalid_bit, tri_not(core_reset_bit));
  endfunction

  // STEP EFFECTS
  // A step sets the sequence error and the break at its accept, and the
  // order error when stage E reaches the first faulty slot (cycle slot + 2).
  function automatic void step_status(longint at, bit dropped, bit break_hit);
    if (dropped) begin
      for (int i = ORDER_ERROR; i <= BREAK; i++)
        core_bit_change(i, at, at + step_cycles, EITHER, 0);
      return;
    end
    if (model.order_error)
      core_bit_change(ORDER_ERROR, at + model.error_slot + 2, at + model.error_slot + 2 + SET_EDGES, ONE, 0);
    if (model.sequence_error)
      core_bit_change(SEQUENCE_ERROR, at, at + SET_EDGES, ONE, 0);
    if (break_hit)
      core_bit_change(BREAK, at, at + SET_EDGES, ONE, 0);
    core_bit_change(BUSY, at, at, ONE, 1);
    busy_starting = 0;
  endfunction

  // The sequencer stops after the step in flight has written its state back
  // (cycle SLOTS + 2) unless run is set with the break clear, or a single
  // step is due.
  function automatic void stop_status(longint at);
    bit [1:0] stop;
    if (core_credit)
      stop = ZERO;
    else if (!core_run)
      stop = ONE;
    else
      stop = core_bits[BREAK].later;
    if (stop == ONE)
      core_bit_change(BUSY, at, at + STOP_EDGES, ZERO, 1);
    else if (stop == EITHER)
      core_bit_change(BUSY, at, at + STOP_EDGES, EITHER, 1);
  endfunction

  function automatic void core_status_reset(longint at);
    for (int i = BUSY; i <= BREAK; i++)
      core_bit_change(i, at, at, ZERO, 1);
    busy_starting = 0;
  endfunction

  // CONTROL PORT EFFECTS
  // Writes take effect at the axi_clk edge that ends their ACCEPT cycle, and
  // the core acts on a W1C in the first core cycle after it. A write taken
  // after axi_rst_n falls may be dropped.
  function automatic void register_write(longint at, bit [13:0] address, bit [31:0] data, bit [3:0] strobe);
    bit cut;
    if (address >= 14'h1000 || !strobe[0])
      return;
    cut = !axi_rst_n;
    case (address[11:2])
      IRQ_ENABLE[11:2]:
        for (int i = 1; i <= 4; i++)
          enable_bits[i] = cut ? enable_bits[i] | tri_of(data[i]) : tri_of(data[i]);
      STATUS[11:2]: begin
        for (int i = ORDER_ERROR; i <= BREAK; i++)
          if (data[i]) begin
            if (cut || (core_bits[i].earlier != core_bits[i].later && core_bits[i].last >= at - 1)) begin
              core_bits[i].earlier = core_bits[i].earlier | core_bits[i].later;
              core_bits[i].later = EITHER;
              if (core_bits[i].last < at + 1)
                core_bits[i].last = at + 1;
              core_bits[i].mixed = 1;
              core_bits[i].id++;
            end else begin
              core_bit_change(i, at + 1, at + 1, ZERO, 0);
            end
          end
        // A later faulty slot of the step in flight sets the order error
        // again after the clear: for certain if its window starts after the
        // clear's edge, possibly if it only ends after it.
        if (data[ORDER_ERROR] && have_last_accept) begin
          longint refault_end;
          bit refault_certain;
          refault_end = -1;
          refault_certain = 0;
          for (int slot = 0; slot < slots; slot++)
            if (model.slot_error_lane[slot] >= 0 && last_accept_cycle + slot + 2 + SET_EDGES >= at + 1) begin
              refault_end = last_accept_cycle + slot + 2 + SET_EDGES;
              refault_certain |= last_accept_cycle + slot + 2 >= at + 1;
            end
          if (refault_end >= 0)
            core_bit_change(ORDER_ERROR, at + 1, refault_end, refault_certain ? ONE : EITHER, 1);
        end
        if (data[BREAK] && core_run && !core_bit_steady(BUSY, ONE, at)) begin
          core_bit_change(BUSY, at, at, EITHER, 1);
          busy_starting = 1;
        end
        // The bit is held while core in reset reads 1.
        if (data[STATE_INVALID]) begin
          if (cut || core_reset_bit == EITHER)
            invalid_bit = invalid_bit | ZERO;
          else if (core_reset_bit == ZERO)
            invalid_bit = ZERO;
          invalid_id++;
        end
      end
      CONTROL[11:2]: begin
        if (data[0] || data[1]) begin
          if (!core_bit_steady(BUSY, ONE, at)) begin
            core_bit_change(BUSY, at, at, EITHER, 1);
            busy_starting = 1;
          end
        end else begin
          busy_starting = 0;
          if (core_bit_steady(BUSY, ONE, at) && !(have_last_accept && at <= last_accept_cycle + slots + 2))
            core_bit_change(BUSY, at, at, EITHER, 1);
        end
      end
      default: ;
    endcase
  endfunction

  // AXI-side STATUS bits and IRQ_ENABLE at the resets, after the edge
  function automatic void axi_side_edge();
    bit [1:0] previous;
    if (axi_reset_edges == 4) begin
      for (int i = 1; i <= 4; i++)
        enable_bits[i] = ZERO;
      invalid_bit = ONE;
      invalid_id++;
      if (core_bit_steady(BUSY, ONE, edge_number($realtime))
          && !(have_last_accept && cycle <= last_accept_cycle + slots + 2))
        core_bit_change(BUSY, edge_number($realtime), edge_number($realtime), EITHER, 1);
    end
    if (core_axi_reset_edges == 4) begin
      invalid_bit = ONE;
      invalid_id++;
    end

    // Core in reset, through the AXI side's synchronizer. It is set at the
    // 3rd axi_clk edge after rst_n falls and cleared at the 5th after rst_n
    // rises, so a read at the 4th or the 6th edge shows the change. Within 10
    // edges of an AXI reset the resets overlap, which the interface does not
    // time, and the model allows both values until a read shows one.
    previous = core_reset_bit;
    if (axi_logic_reset)
      core_reset_bit = EITHER;
    else if (core_axi_reset_edges >= 3 && axi_release_edges >= 10)
      core_reset_bit = ONE;
    else if (core_axi_reset_edges == 3)
      core_reset_bit = previous | ONE;
    else if (core_axi_reset_edges == 0 && core_axi_release_edges >= 5)
      core_reset_bit = ZERO;
    if (core_reset_bit != previous)
      core_reset_id++;
  endfunction

  // IRQ AT EACH AXI_CLK EDGE
  function automatic void interrupt_edge();
    longint at;
    bit [1:0] sources [5];
    bit [1:0] expected;
    bit [4:1] unknown;
    bit [4:1] known_terms;
    bit forced;
    bit mixed;
    at = edge_number($realtime);
    if (core_axi_release_edges == 1)
      core_release_edge = at;

    // check the value after the previous edge
    irq_sample = irq === 1'b1;
    if (irq_checking) begin
      if ($isunknown(irq))
        fail("irq unknown after the AXI reset");
      if (irq_expected != EITHER) begin
        irq_edges_checked++;
        if (irq_sample != irq_expected[1])
          fail($sformatf("irq %0d after axi_clk edge %0d, %s expected (IRQ_ENABLE %s%s%s%s, sources %s)", irq_sample,
                         at - 2, tri_text(irq_expected), tri_text(enable_bits[4]), tri_text(enable_bits[3]),
                         tri_text(enable_bits[2]), tri_text(enable_bits[1]), irq_terms_text(at - 2)));
        if (span_open) begin
          span_changes += irq_sample != span_last_sample;
          if (span_sources != 0 && (span_sources & (span_sources - 1)) == 0 && !span_terms_moved && !span_mixed
              && span_changes > 1)
            fail($sformatf("irq changed %0d times while source %0d alone was unknown, up to axi_clk edge %0d",
                           span_changes, $clog2(span_sources) + 1, at - 2));
          span_open = 0;
        end
      end else begin
        irq_edges_unknown++;
        if (!span_open) begin
          span_open = 1;
          span_changes = 0;
          span_sources = '0;
          span_terms_moved = 0;
          span_mixed = 0;
          span_known_terms = irq_known_terms;
        end else begin
          span_changes += irq_sample != span_last_sample;
        end
        span_sources |= irq_unknown_sources;
        span_mixed |= irq_mixed;
        if (irq_known_terms != span_known_terms)
          span_terms_moved = 1;
      end
      irq_high_edges += irq_sample;
    end
    span_last_sample = irq_sample;
    irq_history[(at - 2) % HISTORY] = irq_sample;
    if (read_irq_taken == 0 && register_read_edge == at - 2) begin
      read_irq = irq_sample;
      read_irq_taken = 1;
    end

    // expected value after this edge
    sources_seen(at, sources);
    expected = ZERO;
    unknown = '0;
    known_terms = '0;
    mixed = 0;
    for (int i = 1; i <= 4; i++) begin
      bit [1:0] term;
      term = tri_and(enable_bits[i], sources[i]);
      expected = tri_or(expected, term);
      unknown[i] = term == EITHER;
      known_terms[i] = term == ONE;
    end
    if (unknown[1] && core_bits[ORDER_ERROR].mixed || unknown[2] && core_bits[SEQUENCE_ERROR].mixed || unknown[4]
        || unknown[3] && (core_bits[BREAK].mixed || core_bits[BUSY].mixed
                          || (core_bit_seen(BREAK, at) == EITHER && core_bit_seen(BUSY, at) == EITHER)))
      mixed = 1;
    // The read data register holds 0 from the 4th edge of an AXI reset until
    // the logic leaves reset, whatever read was answered before.
    if (axi_logic_reset && axi_rst_n && axi_alive && s_axi_rdata !== 32'd0)
      fail($sformatf("s_axi_rdata %h at axi_clk edge %0d after the AXI reset, before the logic left it", s_axi_rdata,
                     axi_release_edges));
    if (axi_reset_edges == 3)
      axi_reset_reached = 1;
    forced = axi_reset_edges >= 3 || (axi_reset_reached && axi_release_edges <= 6);
    if (axi_reset_edges == 4)
      axi_logic_reset = 1;
    if (axi_reset_edges == 0 && axi_release_edges == 6) begin
      axi_logic_reset = 0;
      axi_reset_reached = 0;
    end
    if (axi_reset_edges == 3)
      irq_checking = 1;
    irq_expected = forced ? ZERO : expected;
    irq_unknown_sources = forced ? '0 : unknown;
    irq_known_terms = forced ? '0 : known_terms;
    irq_mixed = !forced && mixed;
  endfunction

  always @(posedge axi_clk) begin : irq_recorder
    longint at;
    at = edge_number($realtime);
    if (at >= 2)
      irq_record[(at - 2) % IRQ_RECORD] = irq === 1'b1;
  end

  function automatic string irq_terms_text(longint at);
    return $sformatf("order %s, sequence %s, break %s, busy %s, invalid %s, core reset %s",
                     tri_text(core_bit_seen(ORDER_ERROR, at)), tri_text(core_bit_seen(SEQUENCE_ERROR, at)),
                     tri_text(core_bit_seen(BREAK, at)), tri_text(core_bit_seen(BUSY, at)), tri_text(invalid_bit),
                     tri_text(core_reset_bit));
  endfunction

  // READS OF STATUS AND IRQ_ENABLE
  // A read returns the registers as they are just before the edge that takes
  // it, which is also what irq after that edge shows. The answer is compared
  // with the model at that edge, irq is checked against the answer, and a bit
  // the model could not tell is taken from it where nothing moved it since.
  function automatic void status_answered(bit [31:0] data);
    bit [4:1] enable;
    bit enable_known_all;
    for (int b = BUSY; b <= CORE_RESET; b++)
      if (!(data[b] ? read_status_model[b][1] : read_status_model[b][0]))
        fail($sformatf("STATUS read at axi_clk edge %0d gave %h, bit %0d cannot be %0d there", register_read_edge, data,
                       b, data[b]));
    enable_known_all = 1;
    for (int i = 1; i <= 4; i++) begin
      enable[i] = read_enable[i] == ONE;
      if (read_enable[i] == EITHER)
        enable_known_all = 0;
    end
    if (enable_known_all && read_irq_taken && !read_irq_forced) begin
      irq_reads_checked++;
      if (read_irq != model.interrupt(enable, data[5:0]))
        fail($sformatf("irq %0d after axi_clk edge %0d, where STATUS read %h with IRQ_ENABLE %h", read_irq,
                       register_read_edge, data, {enable, 1'b0}));
    end

    for (int i = BUSY; i <= BREAK; i++)
      if (core_bits[i].id == read_core_ids[i]) begin
        bit [1:0] seen;
        seen = tri_of(data[i]);
        if (register_read_edge > core_bits[i].last) begin
          if (core_bits[i].later == EITHER) begin
            core_bits[i].later = seen;
            core_bits[i].id++;
          end
        end else if (register_read_edge > core_bits[i].first && core_bits[i].earlier != EITHER
                     && core_bits[i].later != EITHER && core_bits[i].earlier != core_bits[i].later) begin
          if (seen == core_bits[i].later)
            core_bits[i].last = register_read_edge - 1;
          else
            core_bits[i].first = register_read_edge;
          core_bits[i].id++;
        end
      end
    if (invalid_id == read_invalid_id && invalid_bit == EITHER) begin
      invalid_bit = tri_of(data[STATE_INVALID]);
      invalid_id++;
    end
    if (core_reset_id == read_core_reset_id && core_reset_bit == EITHER) begin
      core_reset_bit = tri_of(data[CORE_RESET]);
      core_reset_id++;
    end
  endfunction

  function automatic void enable_answered(bit [31:0] data);
    bit [31:0] expected;
    bit [31:0] mask;
    expected = '0;
    mask = 32'hFFFF_FFFF;
    for (int i = 1; i <= 4; i++) begin
      expected[i] = read_enable[i] == ONE;
      mask[i] = read_enable[i] != EITHER;
    end
    if ((data & mask) !== expected)
      fail($sformatf("IRQ_ENABLE read at axi_clk edge %0d gave %h, %h expected (mask %h)", register_read_edge, data,
                     expected, mask));
  endfunction

  function automatic void interrupt_transfers();
    longint at;
    at = edge_number($realtime);
    if (axi_reset_edges == 1) begin
      status_read_open = 0;
      enable_read_open = 0;
    end

    // answers
    if (axi_alive && axi_rst_n && s_axi_rvalid === 1'b1 && s_axi_rready && (status_read_open || enable_read_open)) begin
      if (s_axi_rresp === 2'(OKAY)) begin
        if (status_read_open)
          status_answered(s_axi_rdata);
        if (enable_read_open)
          enable_answered(s_axi_rdata);
      end
      status_read_open = 0;
      enable_read_open = 0;
    end

    // transfers taken at this edge
    if (read_handshake) begin
      if (previous_araddr < 14'h1000 && (previous_araddr[11:2] == STATUS[11:2]
                                         || previous_araddr[11:2] == IRQ_ENABLE[11:2])) begin
        status_read_open = previous_araddr[11:2] == STATUS[11:2];
        enable_read_open = !status_read_open;
        register_read_edge = at;
        if (status_read_open && !rst_n && core_axi_reset_edges >= 3 && core_axi_reset_edges <= 5)
          edge_reads_fall[core_axi_reset_edges]++;
        if (status_read_open && rst_n && core_axi_release_edges >= 5 && core_axi_release_edges <= 6)
          edge_reads_rise[core_axi_release_edges]++;
        read_irq_taken = 0;
        read_irq_forced = axi_reset_edges >= 3;
        for (int i = BUSY; i <= BREAK; i++) begin
          read_status_model[i] = core_bit_seen(i, at);
          read_core_ids[i] = core_bits[i].id;
        end
        read_status_model[STATE_INVALID] = invalid_bit;
        read_status_model[CORE_RESET] = core_reset_bit;
        read_invalid_id = invalid_id;
        read_core_reset_id = core_reset_id;
        read_enable = enable_bits;
      end
    end
    if (write_handshake) begin
      last_write_edge = at;
      register_write(at, previous_awaddr, previous_wdata, previous_wstrb);
    end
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
    step_status(cycle, dropped, control_break_enable && word.step == control_break_step);

    if (dropped) begin
      dropped_count++;
      return;
    end
    sram_step(cycle);
    stopped_seen = 0;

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
    prior_last_step = expected_last_step;
    prior_step_count = expected_step_count;
    expected_last_step = word.step;
    expected_step_count++;
    accepted_count++;
    have_last_accept = 1;
    last_accept_cycle = cycle;
  endfunction

  // CORE MONITOR
  always @(posedge clk) begin : core_monitor
    cycle++;
    edge_time[cycle % HISTORY] = $realtime;
    sram_check();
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
    if (core_reset_edges == 1)
      sram_reset(cycle);
    if (core_release_edges == 1)
      quiet_until = cycle + 8;
    reset_cycle[cycle % HISTORY] = logic_held;
    if (core_reset_edges == 4)
      logic_held = 1;
    if (core_release_edges == 6)
      logic_held = 0;

    // ports in reset
    if (!rst_n && core_reset_edges >= 4) begin
      if (root_ready !== 1'b0 || out_valid !== 1'b0)
        fail("root_ready or out_valid high in core reset");
    end
    if (!rst_n && core_reset_edges >= 5) begin
      if (out_enable !== '0 || out_beat !== 2'd0)
        fail("enable output not 0 in core reset");
    end
    if (core_reset_edges == 4) begin
      core_reset_effects();
      core_status_reset(cycle);
      core_credit = 0;
    end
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
        seen_enables[out_beat * 128 +: 128] = out_enable;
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
    while (run_events.size() > 0 && run_events[0].at < cycle) begin
      run_event_t entry;
      entry = run_events.pop_front();
      if (entry.step && !entry.run && !core_run)
        core_credit = 1;
      core_run = entry.run;
    end
    wanted_history[cycle % HISTORY] = core_run || core_credit;
    if (core_alive && root_valid && root_ready === 1'b1) begin
      accept_step();
      core_credit = 0;
    end

    // busy as the interrupt model sees it
    // root_ready rises only once the sequencer has left the stopped state.
    if (core_alive && rst_n && root_ready === 1'b1 && busy_starting) begin
      core_bit_change(BUSY, cycle - 1, cycle - 1, ONE, 1);
      busy_starting = 0;
    end
    if (core_alive && rst_n && have_last_accept && cycle == last_accept_cycle + slots + 2)
      stop_status(cycle);

    // a start after a stop begins with the refetch, 3 cycles before root_ready
    if (sram_checking && root_ready === 1'b1 && !ready_history[(cycle - 1) % HISTORY] && rst_n && !quiet(cycle)
        && stopped_seen && !fetch_started(cycle - 3))
      fail("root_ready rose after a stop without the refetch 3 cycles before");
    ready_history[cycle % HISTORY] = root_ready === 1'b1;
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
    if (axi_reset_edges == 4 || core_axi_reset_edges == 4)
      run_events.push_back('{edge_number($realtime), 1'b0, 1'b0});
    if (axi_reset_edges == 4)
      axi_reset_effects();
    if (axi_reset_edges == 1) begin
      windows_dropped();
      counter_read_edge = -1;
    end

    // The slave takes a request at the edge before its ready output rises
    // and carries it out at the edge after, the handshake, only if the
    // valids are still high there. A master in an AXI reset may withdraw
    // them, and such a request must have no effect.
    write_handshake = axi_alive && s_axi_awready === 1'b1 && s_axi_awvalid && s_axi_wvalid;
    read_handshake = axi_alive && s_axi_arready === 1'b1 && s_axi_arvalid;
    if (write_handshake)
      window_seen(previous_awaddr, 1, previous_wdata, previous_wstrb, !axi_rst_n || !previous_axi_rst_n);
    if (read_handshake) begin
      window_seen(previous_araddr, 0, '0, '0, !axi_rst_n || !previous_axi_rst_n);
      counter_seen(previous_araddr);
    end
    if (write_handshake && previous_awaddr[13:2] == CONTROL[13:2] && previous_wstrb[0])
      run_events.push_back('{edge_number($realtime), previous_wdata[0], previous_wdata[1]});

    // responses owed, also in an AXI reset, until the ports stop
    if (axi_alive && s_axi_bvalid === 1'b1 && !write_owed)
      fail("write response without a write handshake before it");
    if (axi_alive && s_axi_rvalid === 1'b1 && !read_owed)
      fail("read response without a read handshake before it");
    if (s_axi_bvalid === 1'b1 && s_axi_bready)
      write_owed = 0;
    if (s_axi_rvalid === 1'b1 && s_axi_rready)
      read_owed = 0;
    write_owed |= write_handshake;
    read_owed |= read_handshake;
    if (!axi_rst_n && axi_reset_edges >= 3) begin
      write_owed = 0;
      read_owed = 0;
    end
    interrupt_edge();
    interrupt_transfers();
    axi_side_edge();
    previous_awaddr = s_axi_awaddr;
    previous_wdata = s_axi_wdata;
    previous_wstrb = s_axi_wstrb;
    previous_araddr = s_axi_araddr;
    previous_axi_rst_n = axi_rst_n;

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

      if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
        write_pending--;
        window_answered(s_axi_bresp);
      end
      if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
        read_pending--;
        window_answered(s_axi_rresp);
        counter_answered(s_axi_rresp, s_axi_rdata);
      end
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
    task prepare_start();
      adopt_unknown_state();
      ready_low_expected = 0;
      sequence_checked = 0;
    endtask

    task start_run();
      prepare_start();
      write_control(1, 0, control_break_enable);
    endtask

    task single_step();
      prepare_start();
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
      stopped_seen = 1;
    endtask

    task stop_run();
      write_control(0, 0, control_break_enable);
      wait_stopped();
    endtask

    task stop_at_break();
      write_expect(BREAK_STEP, next_step_number, 4'hF, OKAY);
      write_control(0, 0, 1);
      start_run();
      run_steps(1);
      if (!expected_break)
        fail("no breakpoint on the step offered");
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

    task load_state(int lane, int slot, bit [63:0] value);
      write_expect(state_address(lane, slot, 0), value[31:0], 4'hF, OKAY);
      write_expect(state_address(lane, slot, 1), value[63:32], 4'hF, OKAY);
    endtask

    // Software loads the state of every valid divider and mux before a start.
    // Where a test leaves one unloaded on purpose, both halves are read back
    // and taken into the model, so that no step is predicted from a word the
    // block was never seen to hold.
    task adopt_unknown_state();
      for (int lane = 0; lane < lanes; lane++) begin
        /*verilator unroll_disable*/
        for (int slot = 0; slot < slots; slot++) begin
          /*verilator unroll_disable*/
          if (model.exists(lane, slot) && model.descriptor[lane][slot][1] && keeps_state(model.descriptor[lane][slot])
              && state_known[lane][slot] != 2'b11) begin
            for (int half = 0; half < 2; half++) begin
              bit [31:0] value;
              if (!state_known[lane][slot][half]) begin
                read_word(state_address(lane, slot, half), value);
                model.state[lane][slot][half*32 +: 32] = value;
                state_known[lane][slot][half] = 1;
                halves_adopted++;
              end
            end
            state_before[lane][slot] = model.state[lane][slot];
          end
        end
      end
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

    // Every test but the interrupt test runs with all four interrupt sources
    // enabled, so that irq follows the status that the test drives.
    bit enable_after_power_on = 1;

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
      find_srams();
      check_reset_values();
      if (enable_after_power_on)
        write_expect(IRQ_ENABLE, 32'h0000_001E, 4'hF, OKAY);
    endtask

    // One read of each SRAM names its lane; the check runs from here on.
    task find_srams();
      bit [31:0] value;
      for (int unit = 0; unit < 64; unit++) begin
        descriptor_lane[unit] = -1;
        state_lane[unit] = -1;
      end
      for (int lane = 0; lane < MAX_LANES; lane++) begin
        descriptor_bound[lane] = 0;
        state_bound[lane] = 0;
        fetch_descriptor_0[lane] = -1;
        fetch_descriptor_1[lane] = -1;
        fetch_state_0[lane] = -1;
      end
      fakeram7_64x28_pins::accesses.delete();
      fakeregfile_64x64_pins::accesses.delete();
      fakeram7_64x28_pins::recording = 1;
      fakeregfile_64x64_pins::recording = 1;
      sram_checking = 1;
      for (int lane = 0; lane < lanes; lane++) begin
        read_word(descriptor_address(lane, 0), value);
        read_word(state_address(lane, 0, 0), value);
      end
      wait_cycles(4);
      if (fakeram7_64x28_pins::units != lanes || fakeregfile_64x64_pins::units != lanes)
        fail($sformatf("%0d descriptor and %0d state SRAM models, %0d each expected", fakeram7_64x28_pins::units,
                       fakeregfile_64x64_pins::units, lanes));
      for (int lane = 0; lane < lanes; lane++)
        if (!descriptor_bound[lane] || !state_bound[lane])
          fail($sformatf("no SRAM answered the window reads of lane %0d", lane));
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

    // Presents a register write at the coming axi_clk edge, which accepts it.
    // The caller mirrors its effect.
    task write_at_edge(bit [13:0] address, bit [31:0] data, bit [3:0] strobe);
      s_axi_bready = 1;
      s_axi_awaddr = address;
      s_axi_wdata = data;
      s_axi_wstrb = strobe;
      s_axi_awvalid = 1;
      s_axi_wvalid = 1;
      axi_point();
      if (s_axi_awready !== 1'b1)
        fail($sformatf("write to %h not accepted at the first edge", address));
      axi_point();
      s_axi_awvalid = 0;
      s_axi_wvalid = 0;
      if (s_axi_bvalid !== 1'b1 || s_axi_bresp !== 2'(OKAY))
        fail($sformatf("no OKAY response to the write to %h", address));
      axi_point();
    endtask

    // Presents a register write at the coming axi_clk edge, so that the slave
    // takes it at the edge after. A reset_edge of 2 to 6 asserts the AXI reset
    // so that its 4th edge comes that many clk edges after the one that takes
    // the write. At 2 the ports stop at the edge that takes the write, so no
    // response follows.
    task timed_write(bit [13:0] address, bit [31:0] data, bit [3:0] strobe, int reset_edge, output longint taken);
      int fall_point;
      if (reset_edge != 0 && (reset_edge < 2 || reset_edge > 6 || reset_edge % 2 != 0))
        fail($sformatf("AXI reset %0d edges after a write cannot be placed", reset_edge));
      fall_point = reset_edge == 0 ? 2 : reset_edge / 2 - 2;
      axi_point();
      if (fall_point < 0) begin
        axi_rst_n = 0;
        axi_point();
      end
      taken = cycle + 3;
      s_axi_bready = 1;
      s_axi_awaddr = address;
      s_axi_wdata = data;
      s_axi_wstrb = strobe;
      s_axi_awvalid = 1;
      s_axi_wvalid = 1;
      for (int point = 0; point < 2; point++) begin
        if (point == fall_point)
          axi_rst_n = 0;
        axi_point();
        if (point == 0 && s_axi_awready !== 1'b1)
          fail($sformatf("write to %h not accepted at the first edge", address));
      end
      s_axi_awvalid = 0;
      s_axi_wvalid = 0;
      if (s_axi_bvalid === 1'b1 && s_axi_bresp === 2'(OKAY))
        mirror_write(address, data, strobe, OKAY);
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
        read_expect(address, address[11:2] == IRQ_ENABLE[11:2] ? enable_word() : 32'd0, OKAY);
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
      // slots past the last node are plain storage
      for (int slot = slots; slot < MAX_SLOTS; slot++) begin
        int lane;
        int half;
        /*verilator unroll_disable*/
        lane = $urandom_range(lanes - 1);
        half = $urandom_range(1);
        write_expect(descriptor_address(lane, slot), $urandom, 4'hF, OKAY);
        read_expect(descriptor_address(lane, slot), {4'd0, model.descriptor[lane][slot]}, OKAY);
        write_expect(state_address(lane, slot, half), $urandom, 4'hF, OKAY);
        read_expect(state_address(lane, slot, half), model.read_state(lane, slot, half), OKAY);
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
          if (keeps_state(model.descriptor[lane][slot]))
            load_state(lane, slot, random_state(model.descriptor[lane][slot][27:26]));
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

      // control port at each edge of the core reset table
      // Every round reads STATUS or CONTROL with s_axi_rvalid at the 3rd, 4th
      // or 5th axi_clk edge after rst_n falls, and then reads STATUS or
      // writes 1 to its bit 4 with the response at the 5th or 6th edge after
      // rst_n rises. State invalid is cleared first, so a read up to the 4th
      // edge must still find it clear.
      for (int round = 0; round < 20; round++) begin
        int fall_edge;
        int rise_edge;
        bit fall_control;
        bit rise_write;
        real fall_at;
        real rise_at;
        /*verilator unroll_disable*/
        fall_control = round % 5 >= 3;
        fall_edge = fall_control ? round % 5 + 1 : round % 5 + 3;
        rise_write = round % 4 >= 2;
        rise_edge = round % 2 + 5;
        fall_at = 0.1 + 0.6 * (round / 5);
        case ((round / 4) % 4)
          0: rise_at = 0.1;
          1: rise_at = 0.41;
          2: rise_at = 1.1;
          default: rise_at = 1.6;
        endcase
        clear_state_invalid();
        if (fall_control) begin
          start_run();
          wait_root_ready();
        end

        axi_point();
        #(fall_at * period_ns);
        rst_n = 0;
        while (core_axi_reset_edges < fall_edge - 2)
          axi_point();
        if (fall_control) begin
          read_at_edge(CONTROL, value);
          if (value[0] !== (fall_edge < 5))
            fail($sformatf("CONTROL read %h with s_axi_rvalid at axi_clk edge %0d after rst_n falls, run %0d expected",
                           value, fall_edge, fall_edge < 5));
        end else begin
          read_at_edge(STATUS, value);
          if (value[CORE_RESET] !== (fall_edge >= 4) || value[STATE_INVALID] !== (fall_edge >= 5))
            fail($sformatf("STATUS read %h with s_axi_rvalid at axi_clk edge %0d after rst_n falls, core in reset %0d and state invalid %0d expected",
                           value, fall_edge, fall_edge >= 4, fall_edge >= 5));
        end

        while (core_axi_reset_edges < 8)
          axi_point();
        #(rise_at * period_ns);
        rst_n = 1;
        while (core_axi_release_edges < rise_edge - 2)
          axi_point();
        if (rise_write) begin
          // A W1C of bit 4 is ignored while core in reset reads 1.
          write_at_edge(STATUS, 32'h0000_0010, 4'h1);
          read_at_edge(STATUS, value);
          if (value[STATE_INVALID] !== (rise_edge < 6))
            fail($sformatf("STATUS read %h after a W1C of bit 4 with s_axi_bvalid at axi_clk edge %0d after rst_n rises, state invalid %0d expected",
                           value, rise_edge, rise_edge < 6));
        end else begin
          read_at_edge(STATUS, value);
          if (value[CORE_RESET] !== (rise_edge < 6) || value[STATE_INVALID] !== 1'b1)
            fail($sformatf("STATUS read %h with s_axi_rvalid at axi_clk edge %0d after rst_n rises, core in reset %0d and state invalid 1 expected",
                           value, rise_edge, rise_edge < 6));
        end
        wait_core_ready();
      end

      // W1C of state invalid as the core reset asserts
      // A W1C at the 3rd axi_clk edge after rst_n falls comes just before
      // core in reset reads 1 and takes effect, and one at the 4th is ignored.
      // The reset sets the bit at the 4th edge in both, so the read that
      // follows and every read up to a W1C after the reset find it set.
      // Rounds 0 and 1 start with the bit clear, rounds 2 and 3 with it set.
      for (int round = 0; round < 4; round++) begin
        int write_edge;
        /*verilator unroll_disable*/
        write_edge = 3 + round % 2;
        if (round < 2)
          clear_state_invalid();
        axi_point();
        #((0.1 + 0.6 * (round / 2)) * period_ns);
        rst_n = 0;
        while (core_axi_reset_edges < write_edge - 2)
          axi_point();
        write_at_edge(STATUS, 32'h0000_0010, 4'h1);
        if (core_axi_reset_edges != write_edge + 1)
          fail($sformatf("W1C of bit 4 meant for axi_clk edge %0d after rst_n falls was taken at edge %0d",
                         write_edge, core_axi_reset_edges - 1));
        read_at_edge(STATUS, value);
        if (value[CORE_RESET:STATE_INVALID] !== 2'b11)
          fail($sformatf("STATUS read %h after a W1C of bit 4 at axi_clk edge %0d after rst_n falls, core in reset and state invalid expected",
                         value, write_edge));
        while (core_axi_reset_edges < 10)
          axi_point();
        #((round % 2 ? 0.41 : 0.1) * period_ns);
        rst_n = 1;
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

      // requests withdrawn by the master under the AXI reset
      withdraw_cases();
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

      // run cleared by an AXI reset during the refetch
      // The port takes the next write three AXI cycles after the one that
      // starts the block, when root_ready has already risen, so no CONTROL
      // write can clear run during the refetch. The AXI reset clears it at its
      // 4th edge, which is placed from the start latencies measured first (a
      // start by run and one by a breakpoint clear) so that run is clear from
      // cycle r - 3 + k in round k. In round 3 root_ready still rises and takes
      // the step offered.
      begin
        int latency [2];
        longint taken;
        for (int kind = 0; kind < 2; kind++) begin
          /*verilator unroll_disable*/
          if (kind == 1)
            stop_at_break();
          prepare_start();
          timed_write(kind ? STATUS : CONTROL, kind ? 32'h0000_0008 : 32'h0000_0001, kind ? 4'h1 : 4'hF, 0, taken);
          wait_root_ready();
          wait_cycles(2);
          latency[kind] = int'(last_refetch - taken);
          stop_run();
        end
        $display("refetch %0d cycles after the edge that sets run, %0d after the one that clears a breakpoint",
                 latency[0], latency[1]);
        cancel_cycles = '0;
        for (int k = 0; k < 4; k++) begin
          int kind;
          int count;
          /*verilator unroll_disable*/
          kind = -1;
          for (int option = 1; option >= 0; option--)
            if ((latency[option] + k) % 2 == 1 && latency[option] + k >= 3 && latency[option] + k <= 7)
              kind = option;
          if (kind < 0)
            fail($sformatf("start latencies %0d and %0d let no AXI reset clear run from cycle r - %0d",
                           latency[0], latency[1], 3 - k));
          if (kind == 1)
            stop_at_break();
          prepare_start();
          offer_steps(1);
          count = accepted_count;
          timed_write(kind ? STATUS : CONTROL, kind ? 32'h0000_0008 : 32'h0000_0001, kind ? 4'h1 : 4'hF,
                      latency[kind] + k - 1, taken);
          wait_cycles(12);
          axi_point();
          #(0.1 * period_ns);
          axi_rst_n = 1;
          while (axi_release_edges < 6)
            step_point();
          write_expect(STATUS, 32'h0000_001E, 4'h1, OKAY);
          wait_stopped();
          wait_outputs();
          expect_no_accept(step_cycles);
          if (accepted_count != count + (k == 3))
            fail($sformatf("%0d steps accepted with run cleared from cycle r - %0d", accepted_count - count, 3 - k));
          withdraw_steps();
          check_status(0);
          read_known_state();
        end
        if (cancel_cycles != 3'b111)
          fail($sformatf("starts stopped by a clear of run in cycles %b of r - 1 to r - 3, all three needed",
                         cancel_cycles));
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
          load_state(lane, 0, target_state[lane][0]);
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
        prepare_start();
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
      prepare_start();
      write_expect(STATUS, 32'h0000_0008, 4'h1, OKAY);
      wait_accepts(accepted_count + 3);
      write_control(0, 0, 0);
      wait_stopped();
      wait_outputs();
      withdraw_steps();
      check_status(0);

      // LAST_STEP and STEP_COUNT read at the edges around an accept
      counter_offsets = '0;
      for (int delay = 0; delay < 16; delay++) begin
        int target;
        bit [31:0] value;
        /*verilator unroll_disable*/
        target = accepted_count + 1;
        single_step();
        wait_root_ready();
        fork
          begin
            wait_cycles(delay % 4);
            read_word(delay % 2 ? STEP_COUNT : LAST_STEP, value);
          end
          begin
            wait_cycles(delay / 4);
            offer_steps(1);
          end
        join
        wait_accepts(target);
        ready_low_expected = 1;
        wait_outputs();
        wait_stopped();
      end
      if (!counter_offsets[1] || !counter_offsets[2])
        fail($sformatf("counter reads reached edges %b after an accept, 1 and 2 needed", counter_offsets));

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
    // The case images hold a word at lane * 64 + slot for 10 lanes.
    bit [27:0] case_descriptor [MAX_LANES * MAX_SLOTS];
    bit [63:0] case_state [MAX_LANES * MAX_SLOTS];
    bit [79:0] case_root [64];

    function int lane_of(int node);
      return node % lanes;
    endfunction

    function int slot_of(int node);
      return node / lanes;
    endfunction

    // Positions with a node go through the usual load. Empty positions are
    // written word by word, since no step keeps their state.
    task load_case(string name);
      $display("directed case %s from cycle %0d", name, cycle);
      for (int i = 0; i < MAX_LANES * MAX_SLOTS; i++) begin
        case_descriptor[i] = '0;
        case_state[i] = '0;
      end
      for (int i = 0; i < 64; i++)
        case_root[i] = '0;
      $readmemh({cases_dir, name, ".desc.hex"}, case_descriptor);
      $readmemh({cases_dir, name, ".state.hex"}, case_state);
      $readmemh({cases_dir, name, ".root.hex"}, case_root);
      for (int lane = 0; lane < MAX_LANES; lane++) begin
        /*verilator unroll_disable*/
        for (int slot = 0; slot < MAX_SLOTS; slot++) begin
          /*verilator unroll_disable*/
          target_descriptor[lane][slot] = '0;
          target_state[lane][slot] = model.state[lane][slot];
          if (model.exists(lane, slot) && (case_descriptor[lane * MAX_SLOTS + slot] != '0
                                           || case_state[lane * MAX_SLOTS + slot] != '0)) begin
            target_descriptor[lane][slot] = case_descriptor[lane * MAX_SLOTS + slot];
            target_state[lane][slot] = case_state[lane * MAX_SLOTS + slot];
          end
        end
      end
      load_memories(0);
      for (int lane = 0; lane < lanes; lane++) begin
        /*verilator unroll_disable*/
        for (int slot = 0; slot < MAX_SLOTS; slot++) begin
          /*verilator unroll_disable*/
          if (!model.exists(lane, slot) && case_descriptor[lane * MAX_SLOTS + slot] != '0)
            write_empty(lane, slot, case_descriptor[lane * MAX_SLOTS + slot], case_state[lane * MAX_SLOTS + slot]);
        end
      end
    endtask

    task write_empty(int lane, int slot, bit [27:0] word, bit [63:0] value);
      write_expect(descriptor_address(lane, slot), {4'($urandom), word}, 4'hF, OKAY);
      load_state(lane, slot, value);
    endtask

    task case_step(int index);
      offer_word(case_root[index][63:0], case_root[index][79:64]);
      take_single_step();
      wait_stopped();
    endtask

    task expect_no_order_error(string label);
      if (expected_order_error)
        fail($sformatf("%s: the model raised an order error in lane %0d slot %0d", label, model.error_lane,
                       model.error_slot));
      check_status(0);
      read_expect(ERROR_INFO, 32'd0, OKAY);
    endtask

    // Parent A in row 51 would raise an order error, and a mux would also
    // write its state, if a step evaluated the position.
    function bit [27:0] empty_word();
      return {2'($urandom), 10'($urandom_range(511, 510)), 10'($urandom), 4'($urandom_range(3)), 2'b10};
    endfunction

    task check_empty();
      for (int lane = 0; lane < lanes; lane++) begin
        /*verilator unroll_disable*/
        for (int slot = slots - 1; slot < MAX_SLOTS; slot++) begin
          /*verilator unroll_disable*/
          if (!model.exists(lane, slot) && descriptor_known[lane][slot])
            read_expect(descriptor_address(lane, slot), {4'd0, model.descriptor[lane][slot]}, OKAY);
          for (int half = 0; half < 2; half++)
            if (!model.exists(lane, slot) && state_known[lane][slot][half])
              read_expect(state_address(lane, slot, half), model.read_state(lane, slot, half), OKAY);
        end
      end
    endtask

    task test_directed();
      bit [31:0] info;
      bit m1_outputs [9] = '{1, 0, 1, 1, 1, 0, 0, 0, 1};
      bit reload_outputs [4][3] = '{'{1, 1, 0}, '{0, 1, 1}, '{1, 1, 0}, '{0, 0, 0}};   // nodes 2, 5 and 176
      int reload_nodes [5] = '{2, 3, 5, 176, 505};
      int edge_rows [3] = '{1, 50, 51};
      power_on(0.41, 0.41);
      if (lanes != 10)
        fail($sformatf("the directed cases are laid out for 10 lanes, the block has %0d", lanes));
      next_step_number = 1;

      // toggle nodes and the bypass rows
      load_case("toggle_bypass");
      clear_state_invalid();
      for (int i = 0; i < 6; i++) begin
        /*verilator unroll_disable*/
        case_step(i);
        expect_output(0, i % 2 == 0, "toggle node");
        expect_output(511, i % 2 == 0, "toggle node in the last row");
        expect_output(3, i == 0 ? 1'b0 : (i % 2 == 1) && case_root[i][0], "slot 0 reading the last row");
        expect_output(1, 1'b1, "invert of a reserved parent");
        expect_output(7, 1'b0, "divider of a reserved parent");
      end

      // descriptors rewritten into dividers and muxes, with and without their state
      load_case("state_reload");
      if (state_known[lane_of(3)][slot_of(3)] != 2'b00 || state_known[lane_of(505)][slot_of(505)] != 2'b00)
        fail("state of node 3 or 505 loaded before the state_reload case");
      for (int i = 0; i < 4; i++) begin
        /*verilator unroll_disable*/
        if (i == 1) begin
          rewrite_node(2, {MUX, 10'd516, 10'd517, 4'd0, 2'b10});
          load_state(lane_of(2), slot_of(2), state_target(3, 4, 2, 1, 0, 1, 2));
          rewrite_node(5, {DIVIDER, 10'd512, 10'd0, 4'd0, 2'b10});
          load_state(lane_of(5), slot_of(5), state_target(2, 3, 1, 2, 0, 1, 1));
          rewrite_node(176, {MUX, 10'd518, 10'd519, 4'd0, 2'b10});
          load_state(lane_of(176), slot_of(176), state_target(0, 0, 0, 2, 1, 0, 1));
        end
        if (i == 2) begin
          rewrite_node(2, {DIVIDER, 10'd512, 10'd0, 4'd0, 2'b10});
          rewrite_node(5, {MUX, 10'd513, 10'd514, 4'd0, 2'b10});
          rewrite_node(3, {MUX, 10'd518, 10'd519, 4'd0, 2'b10});
          rewrite_node(505, {DIVIDER, 10'd512, 10'd0, 4'd0, 2'b10});
        end
        case_step(i);
        expect_output(2, reload_outputs[i][0], "node 2 in slot 0");
        expect_output(5, reload_outputs[i][1], "node 5 in slot 0");
        expect_output(176, reload_outputs[i][2], "node 176");
        case (i)
          1: begin
            expect_state(lane_of(2), slot_of(2), MUX_MASK, 64'h0030_0000_0000_0000, "mux loaded in phase 2 in slot 0");
            expect_state(lane_of(5), slot_of(5), DIVIDER_MASK, 64'h0003, "divider loaded in slot 0");
            expect_state(lane_of(176), slot_of(176), MUX_MASK, 64'h0090_0000_0000_0000, "mux loaded in phase 1");
          end
          2: begin
            expect_state(lane_of(2), slot_of(2), DIVIDER_MASK, 64'h0004, "divider on the count of a mux word");
            expect_state(lane_of(5), slot_of(5), MUX_MASK, 64'h00A0_0000_0000_0000, "mux on the fields of a divider word");
          end
          3: begin
            expect_state(lane_of(2), slot_of(2), DIVIDER_MASK, 64'h0005, "divider on the count of a mux word");
            expect_state(lane_of(5), slot_of(5), MUX_MASK, 64'h0030_0000_0000_0000, "mux on the fields of a divider word");
          end
          default: ;
        endcase
        foreach (reload_nodes[node]) begin
          /*verilator unroll_disable*/
          for (int half = 0; half < 2; half++)
            if (state_known[lane_of(reload_nodes[node])][slot_of(reload_nodes[node])][half])
              read_expect(state_address(lane_of(reload_nodes[node]), slot_of(reload_nodes[node]), half),
                          model.read_state(lane_of(reload_nodes[node]), slot_of(reload_nodes[node]), half), OKAY);
        end
      end

      // order checks
      load_case("order_checks");
      write_expect(STATUS, 32'h0000_0002, 4'h1, OKAY);
      for (int i = 0; i < 7; i++) begin
        /*verilator unroll_disable*/
        case_step(i);
        expect_output(72, i == 0 ? 1'b0 : i >= 3 ? case_root[i][0] : case_root[i][0] && !case_root[i - 1][0],
                      "same-row parent");
        case (i)
          0, 1, 2: info = {1'b1, 19'd0, 4'(lane_of(72)), 2'd0, 6'(slot_of(72))};
          3: info = {1'b1, 19'd0, 4'(lane_of(73)), 2'd0, 6'(slot_of(73))};
          4: info = {1'b1, 19'd0, 4'(lane_of(214)), 2'd0, 6'(slot_of(214))};
          default: info = '0;
        endcase
        if (expected_error_info != info)
          fail($sformatf("model records %h after order case step %0d, %h expected", expected_error_info, i, info));
        check_status(0);
        read_expect(ERROR_INFO, info, OKAY);
        case (i)
          1: write_expect(STATUS, 32'h0000_0002, 4'h1, OKAY);
          2: begin
            write_expect(descriptor_address(lane_of(72), slot_of(72)),
                         {4'd0, model.descriptor[lane_of(72)][slot_of(72)][27:26], 10'd512,
                          model.descriptor[lane_of(72)][slot_of(72)][15:0]}, 4'hF, OKAY);
            write_expect(STATUS, 32'h0000_0002, 4'h1, OKAY);
          end
          3: begin
            write_expect(descriptor_address(lane_of(73), slot_of(73)),
                         {4'd0, model.descriptor[lane_of(73)][slot_of(73)][27:16], 10'd513,
                          model.descriptor[lane_of(73)][slot_of(73)][5:0]}, 4'hF, OKAY);
            write_expect(STATUS, 32'h0000_0002, 4'h1, OKAY);
          end
          4: begin
            write_expect(descriptor_address(lane_of(214), slot_of(214)),
                         {4'd0, model.descriptor[lane_of(214)][slot_of(214)][27:6], 4'd3, 2'b10}, 4'hF, OKAY);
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

      // same-row parents at both ends of rows 1, 50 and 51
      // The row range is a pair of compares in every lane, so each is tried
      // with the lowest and the highest other node of the row. The first
      // nodes of rows 50 and 51 set every index bit from 1 to 8, and row 1
      // clears the high ones. Level 15 keeps the node clear of a level fall.
      foreach (edge_rows[row]) begin
        /*verilator unroll_disable*/
        for (int lane = 0; lane < lanes; lane++) begin
          int slot;
          int first;
          int last;
          /*verilator unroll_disable*/
          slot = edge_rows[row];
          if (!model.exists(lane, slot))
            continue;
          first = -1;
          for (int other = 0; other < lanes; other++)
            if (other != lane && model.exists(other, slot)) begin
              if (first < 0)
                first = other;
              last = other;
            end
          for (int parent = 0; parent < 2; parent++) begin
            /*verilator unroll_disable*/
            for (int side = 0; side < 2; side++) begin
              bit [27:0] word;
              bit [9:0] index;
              bit [31:0] status;
              /*verilator unroll_disable*/
              if (side == 1 && last == first)
                continue;
              index = 10'(model.node_of(side == 0 ? first : last, slot));
              word = parent == 0 ? {INVERT, index, 10'd512, 4'd15, 2'b10} : {MUX, 10'd513, index, 4'd15, 2'b11};
              write_expect(descriptor_address(lane, slot), {4'd0, word}, 4'hF, OKAY);
              write_expect(STATUS, 32'h0000_0002, 4'h1, OKAY);
              case_step(0);
              if (expected_error_info != {1'b1, 19'd0, 4'(lane), 2'd0, 6'(slot)})
                fail($sformatf("model records %h for parent %s at node %0d in lane %0d slot %0d", expected_error_info,
                               parent == 0 ? "A" : "B", index, lane, slot));
              read_word(STATUS, status);
              if (!status[ORDER_ERROR])
                fail($sformatf("no order error for same-row parent %s (node %0d) in lane %0d slot %0d", parent == 0 ? "A" : "B",
                               index, lane, slot));
              check_status(0);
              read_expect(ERROR_INFO, expected_error_info, OKAY);
            end
          end
          write_expect(descriptor_address(lane, slot), 32'd0, 4'hF, OKAY);
        end
      end
      write_expect(STATUS, 32'h0000_0002, 4'h1, OKAY);

      // mux switchover
      load_case("mux_switchover");
      for (int i = 0; i < 9; i++) begin
        /*verilator unroll_disable*/
        case_step(i);
        expect_output(10, m1_outputs[i], "mux on select line 0");
        if (i == 6)
          expect_state(lane_of(10), slot_of(10), 64'h00F0_0000_0000_0000, 64'h0080_0000_0000_0000,
                       "mux after the line returned in phase 2");
        if (i == 0) begin
          expect_output(66, 1'b0, "mux in phase 2 with the line back");
          expect_state(lane_of(66), slot_of(66), 64'h00F0_0000_0000_0000, 64'h0084_0000_0000_0000,
                       "mux in phase 2 with the line back");
          expect_state(lane_of(32), slot_of(32), 64'h00F0_0000_0000_0000, 64'h0032_0000_0000_0000,
                       "mux leaving phase 3");
        end
        if (i == 3)
          expect_state(lane_of(21), slot_of(21), 64'h00F0_0000_0000_0000, 64'h0031_0000_0000_0000,
                       "mux after the switch to B");
        read_expect(state_address(lane_of(10), slot_of(10), 1), model.read_state(lane_of(10), slot_of(10), 1), OKAY);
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

      // the last row reads roots 0 to 7 in order; its children read the previous step
      load_case("last_row");
      write_expect(STATUS, 32'h0000_0002, 4'h1, OKAY);
      begin
        bit last510;
        bit last511;
        for (int i = 0; i < 7; i++) begin
          bit [63:0] root;
          bit out510;
          bit out511;
          /*verilator unroll_disable*/
          if (i == 2) begin
            write_expect(descriptor_address(0, 51), {4'd0, GATE, 10'd516, 10'd517, 4'd15, 2'b10}, 4'hF, OKAY);
            write_expect(descriptor_address(1, 51), {4'd0, GATE, 10'd518, 10'd519, 4'd15, 2'b10}, 4'hF, OKAY);
          end
          if (i == 4) begin
            write_expect(descriptor_address(0, 51), {4'd0, GATE, 10'd505, 10'd512, 4'd15, 2'b10}, 4'hF, OKAY);
            write_expect(descriptor_address(1, 51), {4'd0, INVERT, 10'd509, 10'd0, 4'd15, 2'b10}, 4'hF, OKAY);
          end
          case_step(i);
          root = case_root[i][63:0];
          if (i < 2) begin
            out510 = root[0] & root[1];
            out511 = root[2] & root[3];
          end else if (i < 4) begin
            out510 = root[4] & root[5];
            out511 = root[6] & root[7];
          end else begin
            out510 = !root[7] & root[0];
            out511 = last510;
          end
          expect_output(510, out510, "last row, lane 0");
          expect_output(511, out511, "last row, lane 1");
          if (i > 0) begin
            expect_output(0, last510 & last511, "slot 0 reading the last row");
            expect_output(1, !last511, "slot 0 reading node 511");
            expect_output(253, last510 & root[8], "row 25 reading node 510");
            expect_output(509, !last510, "row 50 reading node 510");
          end
          expect_no_order_error("last row reading roots");
          last510 = out510;
          last511 = out511;
        end
      end

      // empty positions are plain storage between steps
      load_case("empty_positions");
      write_expect(STATUS, 32'h0000_0002, 4'h1, OKAY);
      for (int round = 0; round < 2; round++) begin
        bit [511:0] first;
        /*verilator unroll_disable*/
        case_step(round);
        first = seen_enables;
        expect_no_order_error("empty positions as loaded");
        check_empty();
        for (int lane = 0; lane < lanes; lane++) begin
          /*verilator unroll_disable*/
          for (int slot = slots - 1; slot < MAX_SLOTS; slot++) begin
            /*verilator unroll_disable*/
            if (!model.exists(lane, slot))
              write_empty(lane, slot, empty_word(), {$urandom, $urandom});
          end
        end
        case_step(round);
        if (seen_enables != first)
          fail("the enables of one root word changed after writes to the empty positions");
        expect_no_order_error("empty positions rewritten");
        check_empty();
      end

      check_status(0);
      check_counters();
      check_memories(1, 1);
    endtask

    function bit [63:0] state_target(int count, int high, int low, int line, bit current, bit pending, int phase);
      return {8'd0, 2'(phase), pending, current, 4'(line), 16'(low), 16'(high), 16'(count)};
    endfunction

    task rewrite_node(int node, bit [27:0] word);
      write_expect(descriptor_address(lane_of(node), slot_of(node)), {4'd0, word}, 4'hF, OKAY);
    endtask

    // INTERRUPT
    task expect_irq(bit value, string label);
      axi_point();
      if (irq !== value)
        fail($sformatf("%s: irq %b, %0d expected", label, irq, value));
    endtask

    task write_enable(bit [4:1] bits);
      write_expect(IRQ_ENABLE, {27'd0, bits, 1'b0}, 4'hF, OKAY);
    endtask

    // Presents a register write so that the slave takes it at the given
    // axi_clk edge, and waits for its answer.
    task write_at(longint at, bit [13:0] address, bit [31:0] data, bit [3:0] strobe);
      int waited;
      while (cycle < at - 3)
        axi_point();
      if (cycle != at - 3)
        fail($sformatf("write to %h cannot be placed at edge %0d from cycle %0d", address, at, cycle));
      s_axi_bready = 1;
      s_axi_awaddr = address;
      s_axi_wdata = data;
      s_axi_wstrb = strobe;
      s_axi_awvalid = 1;
      s_axi_wvalid = 1;
      axi_point();
      axi_point();
      s_axi_awvalid = 0;
      s_axi_wvalid = 0;
      if (last_write_edge != at)
        fail($sformatf("write to %h taken at edge %0d, %0d planned", address, last_write_edge, at));
      waited = 0;
      while (s_axi_bvalid !== 1'b1) begin
        axi_point();
        if (++waited > 20)
          fail($sformatf("no response to the write to %h", address));
      end
      if (s_axi_bresp !== 2'(OKAY))
        fail($sformatf("write to %h at edge %0d answered %0d", address, at, s_axi_bresp));
      mirror_write(address, data, strobe, OKAY);
      axi_point();
    endtask

    // First axi_clk edge from the given one after which irq was high, as
    // the monitor recorded it
    function longint irq_rise_after(longint from, longint to);
      for (longint at = from; at <= to; at += 2)
        if (irq_history[at % HISTORY])
          return at;
      return -1;
    endfunction

    // Transfers held across the release of an AXI reset
    task read_across_axi_reset(bit [13:0] address, output bit [31:0] data);
      axi_point();
      axi_rst_n = 0;
      wait_cycles(14);
      axi_point();
      s_axi_araddr = address;
      s_axi_arvalid = 1;
      #(0.41 * period_ns);
      axi_rst_n = 1;
      read_held(axi_release_edges, "the AXI reset", data);
    endtask

    task write_across_axi_reset(bit [13:0] address, bit [31:0] data);
      int waited;
      axi_point();
      axi_rst_n = 0;
      wait_cycles(14);
      axi_point();
      s_axi_bready = 1;
      s_axi_awaddr = address;
      s_axi_wdata = data;
      s_axi_wstrb = 4'hF;
      s_axi_awvalid = 1;
      s_axi_wvalid = 1;
      #(0.1 * period_ns);
      axi_rst_n = 1;
      waited = 0;
      while (s_axi_awready !== 1'b1) begin
        axi_point();
        if (++waited > 20)
          fail("write held across the AXI reset release never accepted");
      end
      if (axi_release_edges != 6)
        fail($sformatf("write held across the AXI reset release accepted at edge %0d after it, 6 expected",
                       axi_release_edges));
      axi_point();
      s_axi_awvalid = 0;
      s_axi_wvalid = 0;
      waited = 0;
      while (s_axi_bvalid !== 1'b1) begin
        axi_point();
        if (++waited > 20)
          fail("no response to the write held across the AXI reset release");
      end
      if (s_axi_bresp !== 2'(OKAY))
        fail("write held across the AXI reset release not answered OKAY");
      axi_point();
    endtask

    // One stream of wrong step numbers, its first accept moved by the given
    // number of clk cycles, and a W1C of the sequence error at each of ten
    // points from three AXI cycles before an accept to six after it
    task w1c_sweep(int delay, output int gaps [10], output bit parity);
      longint predicted;
      longint at;
      start_run();
      wait_root_ready();
      wait_cycles(delay);
      for (int i = 0; i < 24; i++) begin
        next_step_number = next_step_number + 2;
        offer_steps(1);
      end
      wait_accepts(accepted_count + 2);
      parity = last_accept_cycle % 2;
      for (int trial = 0; trial < 10; trial++) begin
        /*verilator unroll_disable*/
        predicted = last_accept_cycle + step_cycles;
        at = predicted + 2 * (trial - 3);
        if ((at - last_write_edge) % 2 != 0)
          at--;
        write_at(at, STATUS, 32'h0000_0004, 4'h1);
        while (cycle < at + 84)
          axi_point();
        if (last_accept_cycle != predicted + step_cycles)
          fail($sformatf("stream accepted a step in cycle %0d, %0d expected", last_accept_cycle, predicted + step_cycles));
        gaps[trial] = 0;
        for (longint edge_at = at + 2; edge_at < at + 82 && !irq_history[edge_at % HISTORY]; edge_at += 2)
          gaps[trial]++;
      end
      stop_run();
      withdraw_steps();
    endtask

    task test_interrupt();
      bit [31:0] value;
      bit [27:0] fault_word;
      int fault_lane;
      int fault_slot;
      int lane;
      int slot;
      int half;
      longint accept;
      longint rise;
      enable_after_power_on = 0;
      power_on(0.1, 0.41);
      if (lanes != 10)
        fail($sformatf("the interrupt case is laid out for 10 lanes, the block has %0d", lanes));
      next_step_number = 1;

      // IRQ_ENABLE
      // State invalid is set after power-on, so bit 4 drives irq here.
      read_expect(IRQ_ENABLE, 32'd0, OKAY);
      expect_irq(0, "after power-on");
      write_expect(IRQ_ENABLE, 32'hFFFF_FFFF, 4'hE, OKAY);
      read_expect(IRQ_ENABLE, 32'd0, OKAY);
      expect_irq(0, "write without byte 0");
      write_expect(IRQ_ENABLE, 32'hFFFF_FFE1, 4'hF, OKAY);
      read_expect(IRQ_ENABLE, 32'd0, OKAY);
      write_expect(IRQ_ENABLE | 14'h3, 32'hFFFF_FFFF, 4'h1, OKAY);
      read_expect(IRQ_ENABLE, 32'h0000_001E, OKAY);
      expect_irq(1, "state invalid enabled");
      read_expect(LANE_COUNT, {16'd0, 8'(slots), 8'(lanes)}, OKAY);
      read_expect(CONTROL, 32'd0, OKAY);
      check_status(0);
      for (int i = 0; i < 16; i++) begin
        bit [31:0] data;
        bit [3:0] strobe;
        /*verilator unroll_disable*/
        data = $urandom;
        strobe = i == 0 ? 4'hE : 4'($urandom);
        write_expect(IRQ_ENABLE | 14'($urandom_range(3)), data, strobe, OKAY);
        read_expect(IRQ_ENABLE | 14'($urandom_range(3)), enable_word(), OKAY);
        read_expect(i % 2 ? BREAK_STEP : LANE_COUNT, i % 2 ? control_break_step : {16'd0, 8'(slots), 8'(lanes)}, OKAY);
        write_expect(BREAK_STEP, $urandom, 4'hF, OKAY);
      end
      for (int i = 1; i < 8; i++) begin
        /*verilator unroll_disable*/
        write_expect(IRQ_ENABLE + 14'(i * 4), 32'hFFFF_FFFF, 4'hF, OKAY);
        read_expect(IRQ_ENABLE + 14'(i * 4), 32'd0, OKAY);
      end

      // STATE INVALID ALONE
      write_enable(4'b1000);
      expect_irq(1, "state invalid enabled alone");
      write_enable(4'b0111);
      expect_irq(0, "state invalid set but not enabled");
      write_enable(4'b1000);
      expect_irq(1, "state invalid enabled again");
      write_expect(STATUS, 32'h0000_0010, 4'h0, OKAY);
      expect_irq(1, "W1C without byte 0");
      write_expect(STATUS, 32'h0000_0010, 4'h1, OKAY);
      expect_irq(0, "state invalid cleared");
      write_expect(IRQ_ENABLE, 32'h0000_001E, 4'h1, OKAY);
      check_status(0);
      expect_irq(0, "every source enabled, none set");

      // ORDER ERROR ALONE
      load_case("interrupt_sources");
      fault_lane = lane_of(453);
      fault_slot = slot_of(453);
      fault_word = model.descriptor[fault_lane][fault_slot];
      write_enable(4'b0001);
      case_step(0);
      if (!expected_order_error || expected_error_info[11:8] != 4'(fault_lane))
        fail("the interrupt case raised no order error in the model");
      expect_irq(1, "order error enabled alone");
      check_status(0);
      write_enable(4'b1110);
      expect_irq(0, "order error set but not enabled");
      write_enable(4'b0001);
      expect_irq(1, "order error enabled again");
      write_expect(STATUS, 32'h0000_0002, 4'h1, OKAY);
      expect_irq(0, "order error cleared");
      write_expect(descriptor_address(fault_lane, fault_slot), {4'd0, fault_word[27:2], 2'b00}, 4'hF, OKAY);
      case_step(1);
      expect_irq(0, "no order error");

      // SEQUENCE ERROR ALONE
      write_enable(4'b0010);
      start_run();
      run_steps(2);
      next_step_number = next_step_number + 5;
      run_steps(1);
      stop_run();
      if (!expected_sequence_error)
        fail("no sequence error in the model");
      expect_irq(1, "sequence error enabled alone");
      check_status(0);
      write_enable(4'b1101);
      expect_irq(0, "sequence error set but not enabled");
      write_enable(4'b0010);
      expect_irq(1, "sequence error enabled again");
      write_expect(STATUS, 32'h0000_0004, 4'h1, OKAY);
      expect_irq(0, "sequence error cleared");

      // BREAK WHILE BUSY
      // Step B sets the break when it is accepted, while the sequencer still
      // runs it. irq must wait until busy falls, and a window read presented
      // in the AXI cycle after irq rises must find the sequencer stopped.
      write_enable(4'b0100);
      write_expect(BREAK_STEP, next_step_number + 1, 4'hF, OKAY);
      write_control(0, 0, 1);
      start_run();
      offer_steps(3);
      while (!expected_break)
        step_point();
      ready_low_expected = 1;
      accept = last_accept_cycle;
      wait_cycles(16);
      read_expect(state_address(0, 0, 0), 32'd0, SLVERR);
      if (irq !== 1'b0)
        fail("irq high while step B still runs");
      while (irq !== 1'b1) begin
        axi_point();
        if (cycle > accept + 4 * step_cycles)
          fail("irq never rose after the breakpoint");
      end
      rise = cycle - 1;
      pick_known(lane, slot, half);
      s_axi_rready = 1;
      s_axi_araddr = state_address(lane, slot, half);
      s_axi_arvalid = 1;
      axi_point();
      if (s_axi_arready !== 1'b1)
        fail("window read after irq rose not accepted at the first edge");
      axi_point();
      s_axi_arvalid = 0;
      while (s_axi_rvalid !== 1'b1)
        axi_point();
      if (s_axi_rresp !== 2'(OKAY) || s_axi_rdata !== model.read_state(lane, slot, half))
        fail($sformatf("window read in the AXI cycle after irq rose (edge %0d, %0d cycles after the accept) answered %0d with %h",
                       rise, rise - accept, s_axi_rresp, s_axi_rdata));
      axi_point();
      $display("breakpoint: irq rose after axi_clk edge %0d, %0d clk cycles after step B was accepted", rise,
               rise - accept);
      write_control(0, 0, 1);
      withdraw_steps();
      check_status(0);
      write_enable(4'b1011);
      expect_irq(0, "break set but not enabled");
      write_enable(4'b0100);
      expect_irq(1, "break enabled again");
      write_expect(STATUS, 32'h0000_0008, 4'h1, OKAY);
      expect_irq(0, "break cleared");

      // BREAK ON SINGLE STEPS
      // A single step is taken with the break set, and busy hides it while
      // the step runs.
      write_expect(BREAK_STEP, next_step_number, 4'hF, OKAY);
      take_single_step();
      wait_stopped();
      expect_irq(1, "break of a single step");
      single_step();
      offer_steps(1);
      wait_accept_after(cycle);
      ready_low_expected = 1;
      accept = last_accept_cycle;
      wait_cycles(20);
      if (irq !== 1'b0)
        fail("irq high while a single step runs with the break set");
      wait_outputs();
      wait_stopped();
      expect_irq(1, "break after the single step");
      write_expect(STATUS, 32'h0000_0008, 4'h1, OKAY);
      write_control(0, 0, 0);
      expect_irq(0, "break cleared after single steps");

      // READ AND WRITE OF IRQ_ENABLE PRESENTED TOGETHER
      for (int i = 0; i < 4; i++) begin
        bit [31:0] data;
        bit [31:0] read_data;
        int write_response;
        int read_response;
        longint write_done;
        longint read_done;
        /*verilator unroll_disable*/
        data = $urandom;
        fork
          begin
            axi_write(IRQ_ENABLE, data, 4'hF, 0, write_response);
            write_done = axi_cycle;
          end
          begin
            axi_read(IRQ_ENABLE, 0, read_data, read_response);
            read_done = axi_cycle;
          end
        join
        if (write_response != OKAY || read_response != OKAY || write_done >= read_done)
          fail("read and write of IRQ_ENABLE together not served write first");
        if (read_data != (data & 32'h0000_001E))
          fail($sformatf("read of IRQ_ENABLE with a write of %h gave %h", data, read_data));
      end

      // W1C IN THE CYCLE OF A NEW SEQUENCE ERROR
      // Every step of a stream has a wrong number, so each sets the sequence
      // error again at a fixed point after its accept. The W1C moves by one
      // AXI cycle per trial and irq is watched after it. An earlier W1C leaves
      // a gap that shrinks by one edge per trial, and a later one clears the
      // bit until the next step. The core acts on a W1C in the first core
      // cycle after its ACCEPT edge, so only a set in that core cycle can meet
      // it. That needs a set at the middle of an AXI cycle, which one of the
      // two accept parities gives. There the W1C must leave no gap.
      begin
        int gaps [2][10];
        bit parity [2];
        int zeros;
        write_enable(4'b0010);
        zeros = 0;
        for (int run = 0; run < 2; run++) begin
          int cleared;
          /*verilator unroll_disable*/
          w1c_sweep(run, gaps[run], parity[run]);
          $display("W1C of the sequence error, steps accepted at clk parity %0d: gaps of %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d axi_clk edges",
                   parity[run], gaps[run][0], gaps[run][1], gaps[run][2], gaps[run][3], gaps[run][4], gaps[run][5],
                   gaps[run][6], gaps[run][7], gaps[run][8], gaps[run][9]);
          cleared = -1;
          for (int trial = 9; trial >= 0; trial--)
            if (gaps[run][trial] >= 16)
              cleared = trial;
          if (cleared < 3)
            fail($sformatf("W1C sweep at parity %0d: no trial before the one that clears the bit for good", parity[run]));
          for (int trial = cleared; trial < 10; trial++)
            if (gaps[run][trial] < 16)
              fail($sformatf("W1C sweep at parity %0d: trial %0d after the set left a gap of %0d", parity[run], trial,
                             gaps[run][trial]));
          if (gaps[run][cleared - 1] == 0) begin
            zeros++;
            if (gaps[run][cleared - 2] != 1)
              fail($sformatf("W1C sweep at parity %0d: a gap of %0d before the W1C that met the set", parity[run],
                             gaps[run][cleared - 2]));
          end
          for (int trial = 0; trial < cleared - 1; trial++)
            if (gaps[run][trial] != gaps[run][trial + 1] + 1 && !(trial == cleared - 2 && gaps[run][trial + 1] == 0))
              fail($sformatf("W1C sweep at parity %0d: gaps %0d and %0d of trials %0d and %0d", parity[run],
                             gaps[run][trial], gaps[run][trial + 1], trial, trial + 1));
        end
        if (parity[0] == parity[1])
          fail("both W1C sweeps accepted their steps at one clk parity");
        if (zeros != 1)
          fail($sformatf("%0d W1C sweeps met the set of the sequence error in its cycle, 1 expected", zeros));
        write_expect(STATUS, 32'h0000_0004, 4'h1, OKAY);
        expect_irq(0, "sequence error cleared after the stream");
      end

      // CORE RESET WITH IRQ HIGH
      // A core reset clears the order error and the break, and core in reset
      // keeps state invalid from irq until the reset ends.
      write_expect(descriptor_address(fault_lane, fault_slot), {4'd0, fault_word}, 4'hF, OKAY);
      write_expect(BREAK_STEP, next_step_number, 4'hF, OKAY);
      write_control(0, 0, 1);
      take_single_step();
      wait_stopped();
      write_enable(4'b0101);
      expect_irq(1, "order error and break before a core reset");
      core_reset_pulse(0.3, 20, 0.1);
      if (irq !== 1'b0)
        fail("irq high during a core reset with order error and break enabled");
      wait_core_ready();
      expect_irq(0, "after a core reset, state invalid not enabled");
      write_enable(4'b1101);
      expect_irq(1, "state invalid after a core reset");
      resolve_state();
      clear_state_invalid();
      expect_irq(0, "state invalid cleared after a core reset");

      // CORE RESET HELD WITH STATE INVALID ENABLED
      // 50 AXI cycles with a W1C of bit 4 inside. irq stays low until a read
      // would find core in reset clear, from the 6th axi_clk edge after rst_n
      // rises.
      write_enable(4'b1000);
      axi_point();
      #(0.2 * period_ns);
      rst_n = 0;
      wait_cycles(40);
      write_expect(STATUS, 32'h0000_0010, 4'h1, OKAY);
      while (core_axi_reset_edges < 50) begin
        axi_point();
        if (irq !== 1'b0)
          fail("irq high inside the core reset with state invalid enabled");
      end
      #(0.1 * period_ns);
      rst_n = 1;
      while (core_axi_release_edges < 10)
        axi_point();
      rise = irq_rise_after(core_release_edge - 2, core_release_edge + 16);
      if (rise != core_release_edge + 10)
        fail($sformatf("irq rose after axi_clk edge %0d, %0d after the core reset release, %0d expected", rise,
                       rise - core_release_edge, 10));
      wait_core_ready();
      expect_irq(1, "state invalid after the held core reset");
      write_expect(STATUS, 32'h0000_0010, 4'h1, OKAY);
      expect_irq(0, "state invalid cleared after the held core reset");
      resolve_state();

      // IRQ_ENABLE WRITTEN AS THE CORE RESET ENDS
      // Bit 4 becomes a source at the 5th axi_clk edge after rst_n rises, so
      // that a read at the 6th finds core in reset clear, and a write of
      // IRQ_ENABLE takes effect at its ACCEPT edge. irq rises one AXI cycle
      // after the later of the two edges.
      for (int offset = -2; offset <= 2; offset++) begin
        longint at;
        longint cleared;
        /*verilator unroll_disable*/
        write_enable(4'b0000);
        axi_point();
        #(0.6 * period_ns);
        rst_n = 0;
        wait_cycles(14);
        axi_point();
        #(0.1 * period_ns);
        rst_n = 1;
        cleared = cycle + 1 + 8;
        at = cleared + 2 * offset;
        write_at(at, IRQ_ENABLE, 32'h0000_0010, 4'h1);
        if (offset < 0)
          read_at_edge(IRQ_ENABLE, value);
        while (cycle < cleared + 12)
          axi_point();
        rise = irq_rise_after(at - 8, cleared + 10);
        if (rise != (at > cleared ? at : cleared) + 2)
          fail($sformatf("IRQ_ENABLE written %0d AXI cycles from the end of the core reset: irq rose after edge %0d, %0d expected",
                         offset, rise, (at > cleared ? at : cleared) + 2));
        wait_core_ready();
        write_expect(STATUS, 32'h0000_0010, 4'h1, OKAY);
        expect_irq(0, "state invalid cleared");
        resolve_state();
      end

      // AXI RESET WITH IRQ HIGH
      // The order error outlives the AXI reset, and the reset sets state
      // invalid, but irq stays low until a source is enabled again.
      write_enable(4'b0001);
      take_single_step();
      wait_stopped();
      expect_irq(1, "order error before an AXI reset");
      axi_point();
      axi_reset_pulse(0.3, 16, 0.41);
      while (axi_release_edges < 6)
        step_point();
      if (irq !== 1'b0)
        fail("irq high after an AXI reset");
      read_expect(IRQ_ENABLE, 32'd0, OKAY);
      wait_cycles(40);
      if (irq_rise_after(cycle - 61, cycle - 1) >= 0)
        fail("irq rose after an AXI reset with no source enabled");
      write_enable(4'b0001);
      expect_irq(1, "order error enabled after an AXI reset");
      write_expect(STATUS, 32'h0000_0002, 4'h1, OKAY);
      expect_irq(0, "order error cleared after an AXI reset");
      write_enable(4'b1000);
      expect_irq(1, "state invalid of the AXI reset enabled");
      write_expect(STATUS, 32'h0000_0010, 4'h1, OKAY);
      expect_irq(0, "state invalid cleared after the AXI reset");

      // FIRST ACCESS AFTER AN AXI RESET
      write_enable(4'b1111);
      read_across_axi_reset(IRQ_ENABLE, value);
      if (value != 32'd0)
        fail($sformatf("IRQ_ENABLE read in the first cycle after an AXI reset gave %h", value));
      write_across_axi_reset(IRQ_ENABLE, 32'h0000_0010);
      read_expect(IRQ_ENABLE, 32'h0000_0010, OKAY);
      expect_irq(1, "IRQ_ENABLE written in the first cycle after an AXI reset");
      write_expect(STATUS, 32'h0000_0010, 4'h1, OKAY);
      expect_irq(0, "state invalid cleared after the AXI reset");

      // READ DATA IN AN AXI RESET AFTER A READ OF IRQ_ENABLE
      write_enable(4'b1111);
      axi_point();
      s_axi_rready = 0;
      s_axi_araddr = IRQ_ENABLE;
      s_axi_arvalid = 1;
      while (s_axi_arready !== 1'b1)
        axi_point();
      axi_point();
      s_axi_arvalid = 0;
      while (s_axi_rvalid !== 1'b1)
        axi_point();
      if (s_axi_rdata !== 32'h0000_001E)
        fail($sformatf("read of IRQ_ENABLE waiting for rready gave %h", s_axi_rdata));
      #(0.3 * period_ns);
      axi_rst_n = 0;
      while (axi_reset_edges < 12) begin
        axi_point();
        if (axi_reset_edges >= 4 && s_axi_rdata !== 32'd0)
          fail($sformatf("s_axi_rdata %h at AXI reset edge %0d after a read of IRQ_ENABLE", s_axi_rdata,
                         axi_reset_edges));
      end
      axi_point();
      #(0.1 * period_ns);
      axi_rst_n = 1;
      s_axi_rready = 1;
      while (axi_release_edges < 6)
        step_point();
      read_expect(IRQ_ENABLE, 32'd0, OKAY);
      write_expect(STATUS, 32'h0000_0010, 4'h1, OKAY);

      check_status(0);
      check_counters();
    endtask


    // W1C OF THE STICKY BITS
    // The interface gives no fixed edge at which the core sets a sticky bit,
    // so the test first finds it for each bit from STATUS reads placed one
    // clk edge apart after accepts of both clk parities. Each case then
    // places a step and a W1C of the bit so that the core sets the bit at E,
    // E - 1 or E + 1, with the bit clear or already set before E, and replays
    // the model over every clk edge of the case. irq is compared after every
    // axi_clk edge. The reads of STATUS and ERROR_INFO move by one AXI cycle
    // from one run of a case to the next, so that together they cover every
    // edge from E - 12 to E + 36 at which the port can load a read. Further
    // cases set a second bit before E, hold the W1C's response until an AXI
    // reset drops it, or add bit 4 to a W1C that an AXI reset drops.
    // The port serves one transfer at a time and a read's response is taken
    // at the earliest one edge after it loads, so around a W1C taking effect
    // at E the latest read loads at E - 6 and the next at E + 6.
    int set_offset [4];                  // accept to set, in clk edges (order error: from accept + slot)
    longint axi_parity;
    longint replay_from;
    sticky_set_t case_sets [$];
    longint case_read_edges [$];
    bit [13:0] case_read_addresses [$];
    bit [31:0] case_read_values [$];
    bit fault_on [2];
    longint case_starts [$];             // edges of the start commands
    longint case_accepts [$];
    bit [WINDOW_BITS-1:0] status_window [4][2][3];  // bit n: a STATUS read at E - 12 + 2n, by sticky bit, set before and kind
    bit [WINDOW_BITS-1:0] info_window [4][2][3];    // the same for ERROR_INFO
    longint busy_edges [$];
    bit busy_values [$];
    int w1c_cases = 0;
    int w1c_dropped = 0;
    longint w1c_irq_edges = 0;
    longint w1c_irq_open = 0;            // edges where busy is unknown and the break's irq may change once
    int w1c_reads = 0;
    bit [3:1] case_clear;                // bits [3:1] that the case's W1C writes
    bit [3:1] case_initial;              // bits [3:1] set when the case begins
    bit [31:0] case_initial_info;
    bit case_chained;                    // the case's steps follow one another on single step commands
    int w1c_pairs = 0;
    int w1c_waiting = 0;
    int w1c_invalid = 0;

    function string sticky_name(int index);
      return index == ORDER_ERROR ? "order error" : index == SEQUENCE_ERROR ? "sequence error" : "break";
    endfunction

    function string set_name(int kind);
      return kind == SET_AT_E ? "E" : kind == SET_BEFORE_E ? "E - 1" : "E + 1";
    endfunction

    // The words are chosen by if, because a conditional between two strings
    // of different lengths is padded in Verilator
    function string case_name(int index, bit set_before, int kind);
      string state;
      state = "clear";
      if (set_before)
        state = "set";
      return $sformatf("W1C of the %s with the bit %s before E, set by the core at %s", sticky_name(index), state,
                       set_name(kind));
    endfunction

    function bit axi_edge_at(longint at);
      return at % 2 == axi_parity;
    endfunction

    // A read loaded at E - 4 to E + 4 would hold the port while the W1C
    // needs it, so those edges cannot be read.
    function bit window_readable(longint offset);
      return offset % 2 == 0 && offset >= WINDOW_FIRST && offset <= WINDOW_LAST && (offset <= -6 || offset >= 6);
    endfunction

    function string offset_text(longint offset);
      return offset < 0 ? $sformatf("E - %0d", -offset) : $sformatf("E + %0d", offset);
    endfunction

    function string window_missing(bit [WINDOW_BITS-1:0] seen);
      string text;
      text = "";
      for (int n = 0; n < WINDOW_BITS; n++)
        if (window_readable(WINDOW_FIRST + 2 * n) && !seen[n])
          text = {text, text == "" ? "" : ", ", offset_text(WINDOW_FIRST + 2 * n)};
      return text;
    endfunction

    // A node whose parent A is the next lane's node in the same row
    function bit [27:0] fault_word(int lane, int slot);
      return {INVERT, 10'(model.node_of(lane + 1, slot)), 10'd0, 4'd0, 2'b10};
    endfunction

    task set_fault(int which, bit on);
      int lane;
      int slot;
      lane = which ? SECOND_FAULT_LANE : FIRST_FAULT_LANE;
      slot = which ? SECOND_FAULT_SLOT : FIRST_FAULT_SLOT;
      if (fault_on[which] != on)
        write_expect(descriptor_address(lane, slot), {4'd0, on ? fault_word(lane, slot) : 28'd0}, 4'hF, OKAY);
      fault_on[which] = on;
    endtask

    // Presents a register read so that the slave takes it at the given edge
    task read_at(longint at, bit [13:0] address, output bit [31:0] data);
      while (cycle < at - 3)
        axi_point();
      if (cycle != at - 3)
        fail($sformatf("read of %h cannot be placed at edge %0d from cycle %0d", address, at, cycle));
      s_axi_rready = 1;
      s_axi_araddr = address;
      s_axi_arvalid = 1;
      axi_point();
      if (s_axi_arready !== 1'b1)
        fail($sformatf("read of %h planned for edge %0d not accepted", address, at));
      axi_point();
      s_axi_arvalid = 0;
      s_axi_araddr = 14'($urandom);
      if (s_axi_rvalid !== 1'b1 || s_axi_rresp !== 2'(OKAY))
        fail($sformatf("no OKAY response to the read of %h at edge %0d", address, at));
      data = s_axi_rdata;
      axi_point();
    endtask

    task case_read(longint at, bit [13:0] address, output bit [31:0] data);
      read_at(at, address, data);
      case_read_edges.push_back(at);
      case_read_addresses.push_back(address);
      case_read_values.push_back(data);
    endtask

    // Offers a root word so that it is accepted at the given clk edge, while
    // root_ready is high and waiting
    task offer_at(longint at, bit [31:0] number);
      while (cycle < at - 2)
        step_point();
      if (cycle != at - 2 || root_ready !== 1'b1)
        fail($sformatf("step %h cannot be offered for edge %0d from cycle %0d (root_ready %b)", number, at, cycle,
                       root_ready));
      root_queue.push_back(random_root_word(number));
    endtask

    // Asserts the AXI reset so that the slave takes a STATUS write at the
    // given edge, the 3rd axi_clk edge of the reset, where the ports stop and
    // the response is dropped
    task dropped_write_at(longint at, bit [31:0] data);
      while (cycle < at - 5)
        axi_point();
      if (cycle != at - 5)
        fail($sformatf("AXI reset for a W1C at edge %0d cannot be placed from cycle %0d", at, cycle));
      axi_rst_n = 0;
      axi_point();
      s_axi_bready = 1;
      s_axi_awaddr = STATUS;
      s_axi_wdata = data;
      s_axi_wstrb = 4'h1;
      s_axi_awvalid = 1;
      s_axi_wvalid = 1;
      axi_point();
      if (s_axi_awready !== 1'b1)
        fail("W1C presented before the 3rd edge of an AXI reset not taken");
      axi_point();
      s_axi_awvalid = 0;
      s_axi_wvalid = 0;
      if (last_write_edge != at || axi_reset_edges != 3)
        fail($sformatf("W1C taken at edge %0d, AXI reset edge %0d, planned for edge %0d, AXI reset edge 3",
                       last_write_edge, axi_reset_edges, at));
      if (s_axi_bvalid === 1'b1)
        fail("response to a W1C taken at the 3rd edge of an AXI reset");
    endtask

    // Presents a STATUS write that the slave takes at the given edge, where
    // s_axi_bvalid rises, and holds s_axi_bready low. The AXI reset then
    // asserts so that its 3rd edge, where the ports stop, is stop_edge. The
    // response must wait until that edge and be dropped there.
    task held_write_at(longint at, bit [31:0] data, longint stop_edge);
      while (cycle < at - 3)
        axi_point();
      if (cycle != at - 3)
        fail($sformatf("W1C held for bready cannot be placed at edge %0d from cycle %0d", at, cycle));
      s_axi_bready = 0;
      s_axi_awaddr = STATUS;
      s_axi_wdata = data;
      s_axi_wstrb = 4'h1;
      s_axi_awvalid = 1;
      s_axi_wvalid = 1;
      axi_point();
      axi_point();
      s_axi_awvalid = 0;
      s_axi_wvalid = 0;
      if (last_write_edge != at)
        fail($sformatf("W1C held for bready taken at edge %0d, %0d planned", last_write_edge, at));
      if (s_axi_bvalid !== 1'b1)
        fail($sformatf("no response raised at edge %0d, where the W1C was taken", at));
      while (cycle < stop_edge - 5) begin
        axi_point();
        if (s_axi_bvalid !== 1'b1)
          fail($sformatf("response to the W1C of edge %0d withdrawn at edge %0d while s_axi_bready is low", at,
                         cycle - 1));
      end
      if (cycle != stop_edge - 5)
        fail($sformatf("AXI reset for edge %0d cannot be placed from cycle %0d", stop_edge, cycle));
      axi_rst_n = 0;
      axi_point();
      axi_point();
      if (s_axi_bvalid !== 1'b1)
        fail("response to the W1C held for bready withdrawn before the 3rd edge of the AXI reset");
      axi_point();
      if (axi_reset_edges != 3)
        fail($sformatf("AXI reset at edge %0d after its assertion, 3 planned", axi_reset_edges));
      if (s_axi_bvalid !== 1'b0)
        fail("response to the W1C held for bready still raised after the 3rd edge of the AXI reset");
      s_axi_bready = 1;
    endtask

    // Every case starts stopped, with the three bits cleared, only the bit
    // under test enabled in IRQ_ENABLE and the faults that the case needs.
    task w1c_clean(int index, bit set_before);
      write_control(0, 0, index == BREAK);
      set_fault(0, index == ORDER_ERROR && set_before);
      set_fault(1, index == ORDER_ERROR);
      write_expect(STATUS, 32'h0000_001E, 4'h1, OKAY);
      write_enable(4'(1 << (index - 1)));
      check_status(0);
      case_begin();
    endtask

    // A case with a second sticky bit starts as above, but that bit is set
    // first, in a step of its own. With keep_invalid the clean W1C leaves
    // state invalid as it is.
    task w1c_clean_with(int index, bit set_before, int other, bit keep_invalid);
      write_control(0, 0, other == BREAK);
      set_fault(0, other == ORDER_ERROR);
      set_fault(1, 0);
      write_expect(STATUS, keep_invalid ? 32'h0000_000E : 32'h0000_001E, 4'h1, OKAY);
      write_enable(4'(1 << (index - 1)));
      if (other != 0)
        raise_other(other);
      write_control(0, 0, index == BREAK);
      set_fault(0, index == ORDER_ERROR && set_before);
      set_fault(1, index == ORDER_ERROR);
      check_status(0);
      case_begin();
    endtask

    // The model starts from the bits as the bench expects them here, which
    // the check of STATUS just before has confirmed
    task case_begin();
      replay_from = cycle;
      case_sets.delete();
      case_read_edges.delete();
      case_read_addresses.delete();
      case_read_values.delete();
      case_starts.delete();
      case_accepts.delete();
      case_initial = {expected_break, expected_sequence_error, expected_order_error};
      case_initial_info = expected_error_info;
      case_chained = 0;
    endtask

    // Sets one sticky bit before a case: the order error by a single step
    // through the first fault, the sequence error by a run whose second step
    // skips two numbers, the break by a single step onto BREAK_STEP
    task raise_other(int other);
      bit [31:0] number;
      number = $urandom;
      if (other == SEQUENCE_ERROR) begin
        start_run();
        root_queue.push_back(random_root_word(number));
        wait_accepts(accepted_count + 1);
        root_queue.push_back(random_root_word(number + 32'd3));
        wait_accepts(accepted_count + 1);
        stop_run();
        wait_outputs();
      end else begin
        if (other == BREAK)
          write_expect(BREAK_STEP, number, 4'hF, OKAY);
        single_step();
        root_queue.push_back(random_root_word(number));
        wait_accepts(accepted_count + 1);
        ready_low_expected = 1;
        wait_outputs();
        wait_stopped();
      end
      if (!(other == ORDER_ERROR ? expected_order_error : other == SEQUENCE_ERROR ? expected_sequence_error
                                                                                 : expected_break))
        fail($sformatf("the step before the case left the %s clear in the bench's model", sticky_name(other)));
    endtask

    // Reads STATUS every three AXI cycles from the next free edge until busy
    // is clear, in place of wait_stopped, so that the case sees where busy falls.
    task case_wait_stopped(string label);
      bit [31:0] value;
      longint at;
      longint from;
      axi_point();
      from = cycle;
      at = cycle + 3;
      do begin
        /*verilator unroll_disable*/
        case_read(at, STATUS, value);
        if (at - from > 4 * step_cycles)
          fail($sformatf("%s: busy still set at edge %0d", label, at));
        at += 6;
      end while (value[BUSY]);
      ready_low_expected = 1;
      stopped_seen = 1;
    endtask

    // Brings the block to the case's step: a run that has taken one step for
    // the sequence error, a single step command for the others. With
    // set_before the core sets the bit before the case's step, in a step of
    // its own (the order error in the same step, at the first fault). With
    // observe, each start of the break's cases is followed by a STATUS read
    // at the first free edge, and the earlier step's stop is found by reads
    // of the case.
    task case_setup(int index, bit set_before, bit observe, output bit [31:0] number, output longint earliest,
                    output longint start_edge);
      bit [31:0] value;
      number = $urandom;
      if (index == SEQUENCE_ERROR && case_initial[BREAK]) begin
        // A set break holds run off. Each step is therefore taken on a single
        // step command written while the step before it is in flight, so the
        // sequencer never stops between them and no start resets the check.
        case_chained = 1;
        single_step();
        start_edge = last_write_edge;
        case_starts.push_back(start_edge);
        root_queue.push_back(random_root_word(number));
        wait_accepts(accepted_count + 1);
        write_control(0, 1, 0);
        number = number + (set_before ? 32'd3 : 32'd1);
        root_queue.push_back(random_root_word(number));
        wait_accepts(accepted_count + 1);
        write_control(0, 1, 0);
        if (model.sequence_error != set_before)
          fail($sformatf("the model gives sequence error %0d for the step before the case", model.sequence_error));
        if (set_before)
          case_sets.push_back('{last_accept_cycle + set_offset[index], index, 0, 0});
        number = number + 32'd5;
        earliest = last_accept_cycle + step_cycles + 2;
      end else if (index == SEQUENCE_ERROR) begin
        start_run();
        start_edge = last_write_edge;
        case_starts.push_back(start_edge);
        root_queue.push_back(random_root_word(number));
        wait_accepts(accepted_count + 1);
        number = number + (set_before ? 32'd3 : 32'd1);
        root_queue.push_back(random_root_word(number));
        wait_accepts(accepted_count + 1);
        if (model.sequence_error != set_before)
          fail($sformatf("the model gives sequence error %0d for the step before the case", model.sequence_error));
        if (set_before)
          case_sets.push_back('{last_accept_cycle + set_offset[index], index, 0, 0});
        number = number + 32'd5;
        earliest = last_accept_cycle + step_cycles + 2;
      end else begin
        if (index == BREAK) begin
          write_expect(BREAK_STEP, number, 4'hF, OKAY);
          if (set_before) begin
            single_step();
            case_starts.push_back(last_write_edge);
            if (observe)
              case_read(last_write_edge + 6, STATUS, value);
            root_queue.push_back(random_root_word(number));
            wait_accepts(accepted_count + 1);
            ready_low_expected = 1;
            case_sets.push_back('{last_accept_cycle + set_offset[index], index, 0, 0});
            case_accepts.push_back(last_accept_cycle);
            if (observe) begin
              case_wait_stopped("step before the case");
              wait_outputs();
            end else begin
              wait_outputs();
              wait_stopped();
            end
          end
        end
        single_step();
        start_edge = last_write_edge;
        case_starts.push_back(start_edge);
        if (observe && index == BREAK)
          case_read(start_edge + 6, STATUS, value);
        wait_root_ready();
        earliest = cycle + 3;
      end
    endtask

    task case_finish(int index);
      if (index == SEQUENCE_ERROR) begin
        stop_run();
      end else begin
        wait_outputs();
        wait_stopped();
      end
    endtask

    // The core's sets in the step just accepted at the given edge
    function void step_sets(int index, longint accept);
      if (index == ORDER_ERROR) begin
        for (int slot = 0; slot < slots; slot++)
          if (model.slot_error_lane[slot] >= 0)
            case_sets.push_back('{accept + slot + set_offset[index], index, model.slot_error_lane[slot], slot});
      end else if (index == SEQUENCE_ERROR ? model.sequence_error : control_break_enable) begin
        case_sets.push_back('{accept + set_offset[index], index, 0, 0});
      end
    endfunction

    // Finds the edge at which the core sets one bit, from the accept (for
    // the order error from the accept plus the faulty slot). A read at edge
    // k shows the bit if the core set it at k - 1 or earlier.
    task find_set_offset(int index);
      bit shown [10];
      int first;
      for (int offset = 0; offset < 10; offset++) begin
        bit [31:0] number;
        bit [31:0] value;
        longint earliest;
        longint start_edge;
        longint accept;
        longint base;
        int target;
        /*verilator unroll_disable*/
        w1c_clean(index, 0);
        case_setup(index, 0, 0, number, earliest, start_edge);
        base = index == ORDER_ERROR ? SECOND_FAULT_SLOT : 0;
        accept = cycle + 6 - base - offset;
        if (accept < earliest)
          accept = earliest;
        if (accept < cycle + 4)
          accept = cycle + 4;
        if (!axi_edge_at(accept + base + offset))
          accept++;
        target = accepted_count + 1;
        fork
          offer_at(accept, number);
          read_at(accept + base + offset, STATUS, value);
        join
        wait_accepts(target);
        if (last_accept_cycle != accept)
          fail($sformatf("step accepted at edge %0d, %0d planned", last_accept_cycle, accept));
        if (index != SEQUENCE_ERROR)
          ready_low_expected = 1;
        shown[offset] = value[index];
        case_finish(index);
      end
      first = -1;
      for (int offset = 9; offset >= 0; offset--)
        if (shown[offset])
          first = offset;
      if (first < 1)
        fail($sformatf("%s shown by a read %0d clk edges after its cause", sticky_name(index), first));
      for (int offset = 0; offset < 10; offset++)
        if (shown[offset] != (offset >= first))
          fail($sformatf("%s shown by a read %0d clk edges after its cause but not by one %0d after",
                         sticky_name(index), first, offset));
      set_offset[index] = first - 1;
      if (index == ORDER_ERROR)
        $display("W1C test: the core sets the order error %0d clk edges after the accept plus the faulty slot", first - 1);
      else
        $display("W1C test: the core sets the %s %0d clk edges after the accept", sticky_name(index), first - 1);
    endtask

    // One case. The step is placed so that the core sets the bit at the
    // chosen edge against E, and the two reads before E and the reads after
    // it move by phase AXI cycles. For the order error, phases 3 to 5 swap
    // STATUS and ERROR_INFO. With DROP_AT_STOP the slave takes the W1C at
    // the 3rd edge of an AXI reset, a single STATUS read comes before E, and
    // the bits are read after the reset. With DROP_WAITING the W1C is taken
    // as usual but its response waits for bready until an AXI reset drops
    // it. With other, that bit is set before the case begins, and
    // clear_other puts it in the W1C. With clear_invalid, state invalid is
    // set before E and the W1C writes 1 to bit 4 as well.
    task w1c_case(int index, bit set_before, int kind, int phase, int dropped, int other, bit clear_other,
                  bit clear_invalid);
      string label;
      bit [31:0] number;
      bit [31:0] value;
      bit [31:0] data;
      longint stop_edge;
      bit swap;
      longint earliest;
      longint start_edge;
      longint accept;
      longint edge_e;
      longint base;
      longint at;
      longint enable_edge;
      int target;
      int shift;
      int count;
      int lead;
      label = case_name(index, set_before, kind);
      if (other != 0 && clear_other)
        label = $sformatf("%s, the %s set before E and written 1 in the W1C", label, sticky_name(other));
      if (other != 0 && !clear_other)
        label = $sformatf("%s, the %s set before E and left out of the W1C", label, sticky_name(other));
      if (clear_invalid)
        label = {label, ", state invalid set before E and written 1"};
      if (dropped == DROP_AT_STOP)
        label = {label, ", response dropped by an AXI reset"};
      if (dropped == DROP_WAITING)
        label = {label, ", response waiting for bready dropped by an AXI reset"};
      if (other != 0 || clear_invalid)
        w1c_clean_with(index, set_before, other, clear_invalid);
      else
        w1c_clean(index, set_before);
      if (clear_invalid && !expected_state_invalid)
        fail($sformatf("%s: state invalid clear before the case", label));
      case_clear = '0;
      case_clear[index] = 1;
      if (other != 0)
        case_clear[other] = clear_other;
      data = {27'd0, clear_invalid, case_clear, 1'b0};
      case_setup(index, set_before, 1, number, earliest, start_edge);

      // place the step and the W1C
      base = (index == ORDER_ERROR ? SECOND_FAULT_SLOT : 0) + set_offset[index];
      shift = kind == SET_AT_E ? 0 : kind == SET_BEFORE_E ? 1 : -1;
      lead = 20 + 2 * (phase % 3);
      swap = index == ORDER_ERROR && phase >= 3;
      accept = cycle + lead - base - shift;
      if (accept < earliest)
        accept = earliest;
      if (accept < cycle + 4)
        accept = cycle + 4;
      if (!axi_edge_at(accept + base + shift))
        accept++;
      edge_e = accept + base + shift;
      stop_edge = edge_e;
      if (dropped == DROP_WAITING)
        stop_edge = edge_e + 6 + 2 * $urandom_range(5);
      target = accepted_count + 1;
      fork
        offer_at(accept, number);
        begin
          if (dropped == DROP_AT_STOP) begin
            case_read(edge_e - 8 - 2 * (phase % 3), STATUS, value);
            if (clear_invalid && !value[STATE_INVALID])
              fail($sformatf("%s: STATUS read at axi_clk edge %0d (%s) gave %h, state invalid set expected", label,
                             edge_e - 8 - 2 * (phase % 3), offset_text(-8 - 2 * (phase % 3)), value));
            dropped_write_at(edge_e, data);
          end else begin
            case_read(edge_e - 12 - 2 * (phase % 3), swap ? ERROR_INFO : STATUS, value);
            case_read(edge_e - 6 - 2 * (phase % 3), index == ORDER_ERROR && !swap ? ERROR_INFO : STATUS, value);
            if (dropped == DROP_WAITING)
              held_write_at(edge_e, data, stop_edge);
            else
              write_at(edge_e, STATUS, data, 4'h1);
          end
        end
      join
      wait_accepts(target);
      if (last_accept_cycle != accept)
        fail($sformatf("%s: step accepted at edge %0d, %0d planned", label, last_accept_cycle, accept));
      if (index != SEQUENCE_ERROR || case_chained)
        ready_low_expected = 1;
      if (index == ORDER_ERROR && set_before && model.slot_error_lane[FIRST_FAULT_SLOT] != FIRST_FAULT_LANE)
        fail($sformatf("%s: the model has no fault in lane %0d slot %0d", label, FIRST_FAULT_LANE, FIRST_FAULT_SLOT));
      step_sets(index, accept);
      case_accepts.push_back(accept);

      // reads after the W1C
      enable_edge = -1;
      if (dropped == DROP_NONE) begin
        bit idle_seen;
        at = edge_e + 6 + 2 * (phase % 3);
        count = 0;
        idle_seen = 0;
        while (at <= accept + step_cycles + 12 || (index == BREAK && !idle_seen)) begin
          bit [13:0] address;
          /*verilator unroll_disable*/
          address = index == ORDER_ERROR && count % 2 == (swap ? 0 : 1) ? ERROR_INFO : STATUS;
          case_read(at, address, value);
          if (address == STATUS && !value[BUSY])
            idle_seen = 1;
          if (at > accept + 4 * step_cycles)
            fail($sformatf("%s: busy still set %0d clk edges after the accept", label, at - accept));
          at += 6;
          count++;
        end
        if (index != ORDER_ERROR)
          case_read(at, ERROR_INFO, value);
        case_finish(index);
      end else begin
        wait_cycles(12);
        axi_point();
        #(0.41 * period_ns);
        axi_rst_n = 1;
        while (axi_release_edges < 6)
          step_point();
        wait_outputs();
        wait_stopped();
        axi_point();
        case_read(cycle + 3, STATUS, value);
        invalid_after_reset(label, clear_invalid, value);
        case_read(cycle + 3, ERROR_INFO, value);
        write_enable(4'(1 << (index - 1)));
        enable_edge = last_write_edge;
        axi_point();
        case_read(cycle + 3, STATUS, value);
        invalid_after_reset(label, clear_invalid, value);
      end
      case_check(label, index, set_before, kind, edge_e, dropped != DROP_NONE, stop_edge, enable_edge,
                 dropped == DROP_NONE && other == 0);
      if (dropped == DROP_AT_STOP)
        w1c_dropped++;
      else if (dropped == DROP_WAITING)
        w1c_waiting++;
      else if (other != 0)
        w1c_pairs++;
      else
        w1c_cases++;
      if (clear_invalid)
        w1c_invalid++;
    endtask

    // The AXI reset sets state invalid one edge after a W1C at its 3rd edge
    // has cleared it, so a read after the reset must find it set.
    function void invalid_after_reset(string label, bit clear_invalid, bit [31:0] value);
      if (clear_invalid && !value[STATE_INVALID])
        fail($sformatf("%s: STATUS read at axi_clk edge %0d after the AXI reset gave %h, state invalid set expected",
                       label, case_read_edges[case_read_edges.size() - 1], value));
    endfunction

    // busy as a read loaded at the given edge would show it, from the
    // case's STATUS reads and accepts. Busy changes only between two marks
    // that differ, and rises only after a start command.
    function int busy_at(longint at);
      int low;
      longint last_start;
      low = -1;
      foreach (busy_edges[i])
        if (busy_edges[i] <= at)
          low = i;
      if (low < 0)
        return BUSY_UNKNOWN;
      if (busy_edges[low] == at)
        return busy_values[low];
      last_start = -1;
      foreach (case_starts[i])
        if (case_starts[i] >= busy_edges[low] && (low + 1 >= busy_edges.size() || case_starts[i] < busy_edges[low + 1]))
          last_start = case_starts[i];
      if (busy_values[low])
        return low + 1 < busy_edges.size() && busy_values[low + 1] && last_start < 0 ? 1 : BUSY_UNKNOWN;
      if (last_start >= 0 ? at > last_start : low + 1 < busy_edges.size() && busy_values[low + 1])
        return BUSY_UNKNOWN;
      return 0;
    endfunction

    function void busy_mark(string label, longint at, bit value);
      int place;
      place = busy_edges.size();
      foreach (busy_edges[i])
        if (busy_edges[i] >= at && place == busy_edges.size())
          place = i;
      if (place < busy_edges.size() && busy_edges[place] == at) begin
        if (busy_values[place] != value)
          fail($sformatf("%s: busy both set and clear just before edge %0d", label, at));
        return;
      end
      busy_edges.insert(place, at);
      busy_values.insert(place, value);
    endfunction

    // Replays the model from the start of the case to its last read and
    // compares every read and irq after every axi_clk edge. The break's
    // source also needs busy clear. Where no read or accept shows busy, irq
    // may change once between the edges around, as busy rises after a start
    // or falls after a step.
    task case_check(string label, int index, bit set_before, int kind, longint edge_e, bit dropped,
                    longint forced_from, longint enable_edge, bit in_window);
      bit [3:1] status_after [];
      bit [31:0] info_after [];
      longint last;
      longint idle_first;
      longint open_from;
      int changes;
      bit previous;

      // model at every clk edge
      last = case_read_edges[case_read_edges.size() - 1];
      if (last >= cycle - 2 || last - replay_from >= IRQ_RECORD)
        fail($sformatf("%s: case ends at edge %0d, cycle %0d", label, last, cycle));
      status_after = new[last - replay_from + 1];
      info_after = new[last - replay_from + 1];
      model.sticky_reset();
      model.sticky = case_initial;
      model.sticky_shown = case_initial;
      model.error_info = case_initial_info;
      status_after[0] = case_initial;
      info_after[0] = case_initial_info;
      for (longint at = replay_from + 1; at <= last; at++) begin
        bit [3:1] set;
        bit [3:1] clear;
        int lane;
        int slot;
        /*verilator unroll_disable*/
        set = '0;
        clear = '0;
        if (at == edge_e + 1)
          clear = case_clear;
        lane = 0;
        slot = 0;
        foreach (case_sets[i])
          if (case_sets[i].at == at) begin
            set[case_sets[i].index] = 1;
            lane = case_sets[i].lane;
            slot = case_sets[i].slot;
          end
        model.sticky_edge(axi_edge_at(at), set, lane, slot, clear);
        status_after[at - replay_from] = model.sticky;
        info_after[at - replay_from] = model.error_info;
      end

      // reads
      busy_edges.delete();
      busy_values.delete();
      busy_mark(label, replay_from, 0);
      foreach (case_accepts[i])
        busy_mark(label, case_accepts[i] + 2, 1);
      idle_first = -1;
      foreach (case_read_edges[i]) begin
        longint at;
        longint prior;
        longint offset;
        at = case_read_edges[i];
        prior = at - 1 - replay_from;
        offset = at - edge_e;
        w1c_reads++;
        if (case_read_addresses[i] == STATUS) begin
          if (case_read_values[i][3:1] !== status_after[prior])
            fail($sformatf("%s: STATUS read at axi_clk edge %0d (%s) gave %h, bits [3:1] %b expected", label, at,
                           offset_text(offset), case_read_values[i], status_after[prior]));
          busy_mark(label, at, case_read_values[i][BUSY]);
          if (at > edge_e && !case_read_values[i][BUSY] && idle_first < 0)
            idle_first = at;
          if (in_window && window_readable(offset))
            status_window[index][set_before][kind][(offset - WINDOW_FIRST) / 2] = 1;
        end else begin
          if (case_read_values[i] !== info_after[prior])
            fail($sformatf("%s: ERROR_INFO read at axi_clk edge %0d (%s) gave %h, %h expected", label, at,
                           offset_text(offset), case_read_values[i], info_after[prior]));
          if (in_window && window_readable(offset))
            info_window[index][set_before][kind][(offset - WINDOW_FIRST) / 2] = 1;
        end
      end
      if (index == BREAK && idle_first < 0)
        fail($sformatf("%s: no read found busy clear", label));

      // irq after every axi_clk edge
      changes = 0;
      previous = 0;
      open_from = -1;
      for (longint at = replay_from + 2; at <= last; at++) begin
        bit expected;
        bit seen;
        bit known;
        /*verilator unroll_disable*/
        if (!axi_edge_at(at))
          continue;
        seen = irq_record[at % IRQ_RECORD];
        expected = status_after[at - 1 - replay_from][index];
        known = 1;
        if (dropped && at >= forced_from && at <= enable_edge) begin
          expected = 0;
        end else if (index == BREAK && expected) begin
          int busy;
          busy = busy_at(at);
          known = busy != BUSY_UNKNOWN;
          expected = busy == 0;
        end

        // one change at most from the last known edge to the next
        if (!known && open_from < 0) begin
          open_from = at - 2;
          changes = 0;
        end
        if (open_from >= 0 && seen != previous)
          changes++;
        if (open_from >= 0 && changes > 1)
          fail($sformatf("%s: irq changed twice from axi_clk edge %0d (%s) to %0d (%s), while busy changes once",
                         label, open_from, offset_text(open_from - edge_e), at, offset_text(at - edge_e)));
        if (known)
          open_from = -1;
        previous = seen;
        if (!known) begin
          w1c_irq_open++;
          continue;
        end
        w1c_irq_edges++;
        if (seen != expected)
          fail($sformatf("%s: irq %0d after axi_clk edge %0d (%s), %0d expected", label, seen, at,
                         offset_text(at - edge_e), expected));
      end

      // the bench's expectations follow the case's result
      expected_order_error = model.sticky[ORDER_ERROR];
      expected_error_info = model.error_info;
      expected_sequence_error = model.sticky[SEQUENCE_ERROR];
      expected_break = model.sticky[BREAK];
      status_unknown[BREAK:ORDER_ERROR] = '0;
    endtask

    task test_w1c();
      power_on(0.1, 0.41);
      if (lanes != 10)
        fail($sformatf("the W1C cases are laid out for 10 lanes, the block has %0d", lanes));
      axi_point();
      axi_parity = (cycle + 1) % 2;

      // invalid nodes but for the two faults
      for (int lane = 0; lane < MAX_LANES; lane++) begin
        /*verilator unroll_disable*/
        for (int slot = 0; slot < MAX_SLOTS; slot++) begin
          /*verilator unroll_disable*/
          target_descriptor[lane][slot] = '0;
          target_state[lane][slot] = model.state[lane][slot];
        end
      end
      load_memories(0);
      fault_on = '{0, 0};
      clear_state_invalid();
      for (int index = ORDER_ERROR; index <= BREAK; index++)
        for (int set_before = 0; set_before < 2; set_before++)
          for (int kind = SET_AT_E; kind <= SET_AFTER_E; kind++) begin
            status_window[index][set_before][kind] = '0;
            info_window[index][set_before][kind] = '0;
          end

      for (int index = ORDER_ERROR; index <= BREAK; index++)
        find_set_offset(index);

      for (int index = ORDER_ERROR; index <= BREAK; index++) begin
        /*verilator unroll_disable*/
        for (int set_before = 0; set_before < 2; set_before++) begin
          /*verilator unroll_disable*/
          for (int kind = SET_AT_E; kind <= SET_AFTER_E; kind++) begin
            /*verilator unroll_disable*/
            for (int phase = 0; phase < (index == ORDER_ERROR ? 6 : 3); phase++) begin
              /*verilator unroll_disable*/
              w1c_case(index, set_before[0], kind, phase, DROP_NONE, 0, 0, 0);
            end
            w1c_case(index, set_before[0], kind, $urandom_range(2), DROP_AT_STOP, 0, 0, 0);
          end
        end
      end

      // every case read at every free edge from E - 12 to E + 36
      for (int index = ORDER_ERROR; index <= BREAK; index++)
        for (int set_before = 0; set_before < 2; set_before++)
          for (int kind = SET_AT_E; kind <= SET_AFTER_E; kind++) begin
            string missing;
            missing = window_missing(status_window[index][set_before][kind]);
            if (missing != "")
              fail($sformatf("%s: no STATUS read at %s", case_name(index, set_before[0], kind), missing));
            missing = window_missing(info_window[index][set_before][kind]);
            if (index == ORDER_ERROR && missing != "")
              fail($sformatf("%s: no ERROR_INFO read at %s", case_name(index, set_before[0], kind), missing));
          end

      // a second sticky bit set before E, left out of the W1C or written 1
      // The bit under test is clear before E and set at E or E - 1, or set
      // before E and again at E, so that its shown value is 0 and 1 with each
      // W1C. A bit set at E + 1 stays set whatever the clear does.
      for (int index = ORDER_ERROR; index <= BREAK; index++) begin
        /*verilator unroll_disable*/
        for (int other = ORDER_ERROR; other <= BREAK; other++) begin
          /*verilator unroll_disable*/
          if (other == index)
            continue;
          for (int choice = 0; choice < 3; choice++) begin
            /*verilator unroll_disable*/
            for (int clear_other = 0; clear_other < 2; clear_other++) begin
              /*verilator unroll_disable*/
              w1c_case(index, choice == 2, choice == 1 ? SET_BEFORE_E : SET_AT_E,
                       $urandom_range(index == ORDER_ERROR ? 5 : 2), DROP_NONE, other, clear_other[0], 0);
            end
          end
        end
      end

      // responses that wait for bready until an AXI reset drops them
      for (int index = ORDER_ERROR; index <= BREAK; index++) begin
        /*verilator unroll_disable*/
        for (int set_before = 0; set_before < 2; set_before++) begin
          /*verilator unroll_disable*/
          for (int kind = SET_AT_E; kind <= SET_AFTER_E; kind++) begin
            /*verilator unroll_disable*/
            w1c_case(index, set_before[0], kind, $urandom_range(2), DROP_WAITING, 0, 0, 0);
          end
        end
      end

      // bit 4 in a W1C at the 3rd edge of an AXI reset, after a reset that
      // left state invalid set
      for (int index = ORDER_ERROR; index <= BREAK; index++) begin
        /*verilator unroll_disable*/
        w1c_case(index, 0, SET_AT_E, $urandom_range(2), DROP_AT_STOP, 0, 0, 1);
      end

      $display("W1C cases: %0d, and %0d with the response dropped; irq compared after %0d axi_clk edges and held to one change at %0d, %0d reads of STATUS and ERROR_INFO",
               w1c_cases, w1c_dropped, w1c_irq_edges, w1c_irq_open, w1c_reads);
      $display("W1C cases with a second bit set before E: %0d; responses waiting for bready dropped: %0d; with bit 4 in a dropped W1C: %0d",
               w1c_pairs, w1c_waiting, w1c_invalid);

      write_expect(STATUS, 32'h0000_001E, 4'h1, OKAY);
      write_enable(4'b1111);
      check_status(0);
      check_counters();
    endtask

    // REQUESTS WITHDRAWN UNDER THE AXI RESET
    // A master in reset drives its valids low, also at the edge after the
    // slave's ready outputs rise, where the handshake would complete. A
    // synchronous master offers the request after one axi_clk edge,
    // axi_rst_n falls before the next (edge 1, where the readies rise) and
    // the valids fall after edge 1, so edge 2 sees the readies high and the
    // valids low. An asynchronous master drops the valids with axi_rst_n, in
    // the cycle in which the readies are already high. Nothing of the
    // request may be carried out.
    int withdrawn_cases = 0;

    function string withdraw_name(int kind);
      string names [WITHDRAW_KINDS] = '{"STATUS W1C", "CONTROL run", "CONTROL single step", "BREAK_STEP write",
                                        "IRQ_ENABLE write", "descriptor write", "state write", "register read",
                                        "window read"};
      return names[kind];
    endfunction

    function bit port_ready(bit write);
      return write ? s_axi_awready === 1'b1 && s_axi_wready === 1'b1 : s_axi_arready === 1'b1;
    endfunction

    task offer_request(bit [13:0] address, bit write, bit [31:0] data, bit [3:0] strobe);
      if (write) begin
        s_axi_awaddr = address;
        s_axi_wdata = data;
        s_axi_wstrb = strobe;
        s_axi_awvalid = 1;
        s_axi_wvalid = 1;
      end else begin
        s_axi_araddr = address;
        s_axi_arvalid = 1;
      end
    endtask

    task drop_request();
      s_axi_awvalid = 0;
      s_axi_wvalid = 0;
      s_axi_arvalid = 0;
      s_axi_awaddr = 14'($urandom);
      s_axi_wdata = $urandom;
      s_axi_araddr = 14'($urandom);
    endtask

    function void expect_quiet(string label, bit irq_low);
      if (s_axi_bvalid === 1'b1 || s_axi_rvalid === 1'b1)
        fail($sformatf("%s: response (bvalid %b, rvalid %b) to a request withdrawn under the AXI reset, AXI reset edge %0d",
                       label, s_axi_bvalid, s_axi_rvalid, axi_reset_edges));
      if (irq_low && irq === 1'b1)
        fail($sformatf("%s: irq raised by a withdrawn IRQ_ENABLE write, AXI reset edge %0d", label, axi_reset_edges));
    endfunction

    // Starts at an axi_point, the one before edge 0, and returns once the
    // port accepts again. No response may rise meanwhile.
    task withdraw(string label, bit [13:0] address, bit write, bit [31:0] data, bit [3:0] strobe, bit async_master,
                  bit irq_low);
      s_axi_bready = 1;
      s_axi_rready = 1;
      if (async_master) begin
        offer_request(address, write, data, strobe);
        step_point();
        if (!port_ready(write))
          fail($sformatf("%s: ready outputs not raised at the edge after the request", label));
        #(async_fraction() * period_ns);
        axi_rst_n = 0;
        drop_request();
      end else begin
        real fall [4] = '{0.07, 0.13, 0.41, 0.58};
        step_point();
        offer_request(address, write, data, strobe);
        #(fall[$urandom_range(3)] * period_ns);
        axi_rst_n = 0;
        axi_point();
        if (port_ready(write) || axi_reset_edges != 0)
          fail($sformatf("%s: ready outputs high before edge 1 of the AXI reset", label));
        step_point();
        if (!port_ready(write) || axi_reset_edges != 1)
          fail($sformatf("%s: ready outputs not raised at edge 1 of the AXI reset", label));
        drop_request();
      end
      expect_quiet(label, irq_low);

      for (int point = 0; point < 14; point++) begin
        step_point();
        expect_quiet(label, irq_low);
      end
      axi_point();
      #(($urandom_range(1) ? 0.41 : 0.1) * period_ns);
      axi_rst_n = 1;
      while (axi_release_edges < 6) begin
        step_point();
        expect_quiet(label, irq_low);
      end
      withdrawn_cases++;
    endtask

    // Sets all three sticky bits, each by a step of its own
    task raise_sticky();
      write_control(0, 0, 1);
      set_fault(0, 1);
      for (int index = ORDER_ERROR; index <= BREAK; index++)
        raise_other(index);
      set_fault(0, 0);
      write_control(0, 0, 0);
    endtask

    task withdraw_case(int kind, bit async_master);
      string label;
      bit [31:0] value;
      bit [13:0] descriptor_target;
      bit [13:0] state_target;
      label = $sformatf("%s withdrawn by a synchronous master", withdraw_name(kind));
      if (async_master)
        label = $sformatf("%s withdrawn by an asynchronous master", withdraw_name(kind));
      descriptor_target = descriptor_address(lanes - 1, 63);
      state_target = state_address(0, 63, 0);
      case (kind)
        WITHDRAW_STATUS: begin
          raise_sticky();
          axi_point();
          withdraw(label, STATUS, 1, 32'h0000_001E, 4'h1, async_master, 0);
          read_word(STATUS, value);
          if (value[BREAK:ORDER_ERROR] != 3'b111)
            fail($sformatf("%s: STATUS %h, sticky bits [3:1] cleared", label, value));
          read_expect(ERROR_INFO, expected_error_info, OKAY);
        end
        WITHDRAW_RUN, WITHDRAW_STEP: begin
          axi_point();
          withdraw(label, CONTROL, 1, kind == WITHDRAW_RUN ? 32'h0000_0001 : 32'h0000_0002, 4'hF, async_master, 0);
          read_expect(CONTROL, 32'd0, OKAY);
          expect_no_accept(40);
          check_status(0);
        end
        WITHDRAW_BREAK: begin
          bit [31:0] number;
          longint carried_edge;
          write_expect(STATUS, 32'h0000_000E, 4'h1, OKAY);
          write_expect(BREAK_STEP, next_step_number + 32'd1000, 4'hF, OKAY);
          write_control(0, 0, 1);
          start_run();
          wait_root_ready();
          number = next_step_number;
          next_step_number++;
          axi_point();
          // The step is accepted at the clk edge after the one that would
          // carry the write out, so its number meets the withdrawn one.
          carried_edge = cycle + (async_master ? 3 : 5);
          fork
            withdraw(label, BREAK_STEP, 1, number, 4'hF, async_master, 0);
            begin
              offer_at(carried_edge + 1, number);
              wait_accepts(accepted_count + 1);
              ready_low_expected = 1;
              if (last_accept_cycle != carried_edge + 1)
                fail($sformatf("%s: step accepted at edge %0d, %0d planned", label, last_accept_cycle, carried_edge + 1));
            end
          join
          wait_outputs();
          wait_stopped();
          read_word(STATUS, value);
          if (value[BREAK])
            fail($sformatf("%s: STATUS %h, break set by step %h", label, value, number));
          read_expect(BREAK_STEP, 32'd0, OKAY);
          read_expect(CONTROL, 32'd0, OKAY);
        end
        WITHDRAW_ENABLE: begin
          // A source must be active, so that the enables would raise irq
          write_enable(4'b0000);
          read_word(STATUS, value);
          if (value[STATE_INVALID:ORDER_ERROR] == 0) begin
            raise_other(SEQUENCE_ERROR);
            read_word(STATUS, value);
          end
          if (value[STATE_INVALID:ORDER_ERROR] == 0)
            fail($sformatf("%s: no interrupt source active (STATUS %h)", label, value));
          axi_point();
          withdraw(label, IRQ_ENABLE, 1, 32'h0000_001E, 4'hF, async_master, 1);
          read_expect(IRQ_ENABLE, 32'd0, OKAY);
        end
        WITHDRAW_DESCRIPTOR: begin
          write_expect(descriptor_target, 32'h0333_3333, 4'hF, OKAY);
          axi_point();
          withdraw(label, descriptor_target, 1, 32'h0CCC_CCCC, 4'hF, async_master, 0);
          read_expect(descriptor_target, 32'h0333_3333, OKAY);
        end
        WITHDRAW_STATE: begin
          write_expect(state_target, 32'h2222_2222, 4'hF, OKAY);
          axi_point();
          withdraw(label, state_target, 1, 32'h600D_F00D, 4'hF, async_master, 0);
          read_expect(state_target, 32'h2222_2222, OKAY);
        end
        WITHDRAW_REGISTER_READ: begin
          axi_point();
          withdraw(label, LANE_COUNT, 0, '0, '0, async_master, 0);
          read_expect(LANE_COUNT, {16'd0, 8'(slots), 8'(lanes)}, OKAY);
        end
        default: begin
          axi_point();
          withdraw(label, state_target, 0, '0, '0, async_master, 0);
          read_expect(state_target, model.read_state(0, 63, 0), OKAY);
        end
      endcase
    endtask

    task test_withdraw();
      power_on(0.41, 0.1);
      for (int lane = 0; lane < MAX_LANES; lane++) begin
        /*verilator unroll_disable*/
        for (int slot = 0; slot < MAX_SLOTS; slot++) begin
          /*verilator unroll_disable*/
          target_descriptor[lane][slot] = '0;
          target_state[lane][slot] = model.state[lane][slot];
        end
      end
      load_memories(0);
      fault_on = '{0, 0};
      clear_state_invalid();
      next_step_number = $urandom;
      withdraw_cases();
    endtask

    // Every kind with both masters, from a stopped sequencer; the axi_reset
    // test runs them too, on its random forest
    task withdraw_cases();
      for (int async_master = 0; async_master < 2; async_master++) begin
        /*verilator unroll_disable*/
        for (int kind = 0; kind < WITHDRAW_KINDS; kind++) begin
          /*verilator unroll_disable*/
          withdraw_case(kind, async_master[0]);
        end
      end
      $display("withdrawn requests: %0d cases, none carried out", withdrawn_cases);

      write_expect(STATUS, 32'h0000_001E, 4'h1, OKAY);
      write_enable(4'b1111);
      check_status(0);
      check_counters();
    endtask

  endclass

  // MAIN
  initial begin : main
    scenario tests;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($urandom(seed));
    model = new(8);
    for (int i = BUSY; i <= BREAK; i++)
      core_bits[i] = '{EITHER, EITHER, 0, 0, 0, 1};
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
      "interrupt": tests.test_interrupt();
      "w1c": tests.test_w1c();
      "withdraw": tests.test_withdraw();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_cycles(20);
    $display("steps %0d, dropped %0d, beats %0d, cycles %0d", accepted_count, dropped_count, beats_taken, cycle);
    $display("SRAM accesses checked: %0d walk reads, %0d stage W writes, %0d window accesses, %0d refetches (%0d stopped by a clear of run)",
             walk_reads_checked, stage_writes_checked, windows_checked, starts_checked, starts_cancelled);
    $display("counter reads checked at edges %b after an accept (bit 0 for the accept edge)", counter_offsets);
    $display("state halves read back before a start: %0d", halves_adopted);
    $display("irq checked after %0d axi_clk edges and at %0d STATUS reads, high after %0d of them, unknown after %0d",
             irq_edges_checked, irq_reads_checked, irq_high_edges, irq_edges_unknown);
    $display("STATUS reads at core reset edges: %0d, %0d, %0d at the 3rd, 4th, 5th after rst_n falls, %0d, %0d at the 5th, 6th after it rises",
             edge_reads_fall[3], edge_reads_fall[4], edge_reads_fall[5], edge_reads_rise[5], edge_reads_rise[6]);
    $display("BENCH PASS");
    $finish;
  end

endmodule
