--- a/tb/dceg_tb.sv
+++ b/tb/dceg_tb.sv
@@ -36,6 +36,29 @@
   localparam int FOREST_ERRORS = 2;
   localparam int FOREST_SMALL = 3;
 
+  // W1C cases, by the edge at which the core sets the bit
+  localparam int SET_AT_E = 0;
+  localparam int SET_BEFORE_E = 1;       // at E - 1
+  localparam int SET_AFTER_E = 2;        // at E + 1, in the clear's cycle
+  localparam int FIRST_FAULT_LANE = 4;
+  localparam int FIRST_FAULT_SLOT = 6;
+  localparam int SECOND_FAULT_LANE = 7;
+  localparam int SECOND_FAULT_SLOT = 24;
+  localparam int WINDOW_FIRST = -12;     // reads checked around E, in clk edges
+  localparam int WINDOW_LAST = 36;
+  localparam int WINDOW_BITS = (WINDOW_LAST - WINDOW_FIRST) / 2 + 1;
+  localparam int BUSY_UNKNOWN = 2;
+  localparam int DROP_NONE = 0;
+  localparam int DROP_AT_STOP = 1;       // handshake at the 3rd edge of the AXI reset
+  localparam int DROP_WAITING = 2;       // response raised at E, bready low until the AXI reset
+
+  typedef struct {
+    longint at;
+    int index;
+    int lane;
+    int slot;
+  } sticky_set_t;
+
   // PORTS
   logic clk = 0;
   logic axi_clk = 0;
@@ -743,6 +766,8 @@
   bit [4:1] irq_known_terms = '0;
   bit irq_sample = 0;
   bit irq_history [HISTORY];             // irq after each axi_clk edge
+  localparam int IRQ_RECORD = 4096;
+  bit irq_record [IRQ_RECORD];           // the same over a longer span, for the W1C cases
   bit span_last_sample = 0;
   bit [4:1] span_known_terms = '0;
   bit span_open = 0;
@@ -921,6 +946,22 @@
               core_bit_change(i, at + 1, at + 1, ZERO, 0);
             end
           end
+        // A later faulty slot of the step in flight sets the order error
+        // again after the clear: for certain if its window starts after the
+        // clear's edge, possibly if it only ends after it.
+        if (data[ORDER_ERROR] && have_last_accept) begin
+          longint refault_end;
+          bit refault_certain;
+          refault_end = -1;
+          refault_certain = 0;
+          for (int slot = 0; slot < slots; slot++)
+            if (model.slot_error_lane[slot] >= 0 && last_accept_cycle + slot + 2 + SET_EDGES >= at + 1) begin
+              refault_end = last_accept_cycle + slot + 2 + SET_EDGES;
+              refault_certain |= last_accept_cycle + slot + 2 >= at + 1;
+            end
+          if (refault_end >= 0)
+            core_bit_change(ORDER_ERROR, at + 1, refault_end, refault_certain ? ONE : EITHER, 1);
+        end
         if (data[BREAK] && core_run && !core_bit_steady(BUSY, ONE, at)) begin
           core_bit_change(BUSY, at, at, EITHER, 1);
           busy_starting = 1;
@@ -1082,6 +1123,13 @@
     irq_mixed = !forced && mixed;
   endfunction
 
+  always @(posedge axi_clk) begin : irq_recorder
+    longint at;
+    at = edge_number($realtime);
+    if (at >= 2)
+      irq_record[(at - 2) % IRQ_RECORD] = irq === 1'b1;
+  end
+
   function automatic string irq_terms_text(longint at);
     return $sformatf("order %s, sequence %s, break %s, busy %s, invalid %s, core reset %s",
                      tri_text(core_bit_seen(ORDER_ERROR, at)), tri_text(core_bit_seen(SEQUENCE_ERROR, at)),
@@ -4659,6 +4707,915 @@
       check_counters();
     endtask
 
+
+    // W1C OF THE STICKY BITS
+    // The interface gives no fixed edge at which the core sets a sticky bit,
+    // so the test first finds it for each bit from STATUS reads placed one
+    // clk edge apart after accepts of both clk parities. Each case then
+    // places a step and a W1C of the bit so that the core sets the bit at E,
+    // E - 1 or E + 1, with the bit clear or already set before E, and replays
+    // the model over every clk edge of the case. irq is compared after every
+    // axi_clk edge. The reads of STATUS and ERROR_INFO move by one AXI cycle
+    // from one run of a case to the next, so that together they cover every
+    // edge from E - 12 to E + 36 at which the port can load a read. Further
+    // cases set a second bit before E, hold the W1C's response until an AXI
+    // reset drops it, or add bit 4 to a W1C that an AXI reset drops.
+    // The port serves one transfer at a time and a read's response is taken
+    // at the earliest one edge after it loads, so around a W1C taking effect
+    // at E the latest read loads at E - 6 and the next at E + 6.
+    int set_offset [4];                  // accept to set, in clk edges (order error: from accept + slot)
+    longint axi_parity;
+    longint replay_from;
+    sticky_set_t case_sets [$];
+    longint case_read_edges [$];
+    bit [13:0] case_read_addresses [$];
+    bit [31:0] case_read_values [$];
+    bit fault_on [2];
+    longint case_starts [$];             // edges of the start commands
+    longint case_accepts [$];
+    bit [WINDOW_BITS-1:0] status_window [4][2][3];  // bit n: a STATUS read at E - 12 + 2n, by sticky bit, set before and kind
+    bit [WINDOW_BITS-1:0] info_window [4][2][3];    // the same for ERROR_INFO
+    longint busy_edges [$];
+    bit busy_values [$];
+    int w1c_cases = 0;
+    int w1c_dropped = 0;
+    longint w1c_irq_edges = 0;
+    longint w1c_irq_open = 0;            // edges where busy is unknown and the break's irq may change once
+    int w1c_reads = 0;
+    bit [3:1] case_clear;                // bits [3:1] that the case's W1C writes
+    bit [3:1] case_initial;              // bits [3:1] set when the case begins
+    bit [31:0] case_initial_info;
+    bit case_chained;                    // the case's steps follow one another on single step commands
+    int w1c_pairs = 0;
+    int w1c_waiting = 0;
+    int w1c_invalid = 0;
+
+    function string sticky_name(int index);
+      return index == ORDER_ERROR ? "order error" : index == SEQUENCE_ERROR ? "sequence error" : "break";
+    endfunction
+
+    function string set_name(int kind);
+      return kind == SET_AT_E ? "E" : kind == SET_BEFORE_E ? "E - 1" : "E + 1";
+    endfunction
+
+    // The words are chosen by if, because a conditional between two strings
+    // of different lengths is padded in Verilator
+    function string case_name(int index, bit set_before, int kind);
+      string state;
+      state = "clear";
+      if (set_before)
+        state = "set";
+      return $sformatf("W1C of the %s with the bit %s before E, set by the core at %s", sticky_name(index), state,
+                       set_name(kind));
+    endfunction
+
+    function bit axi_edge_at(longint at);
+      return at % 2 == axi_parity;
+    endfunction
+
+    // A read loaded at E - 4 to E + 4 would hold the port while the W1C
+    // needs it, so those edges cannot be read.
+    function bit window_readable(longint offset);
+      return offset % 2 == 0 && offset >= WINDOW_FIRST && offset <= WINDOW_LAST && (offset <= -6 || offset >= 6);
+    endfunction
+
+    function string offset_text(longint offset);
+      return offset < 0 ? $sformatf("E - %0d", -offset) : $sformatf("E + %0d", offset);
+    endfunction
+
+    function string window_missing(bit [WINDOW_BITS-1:0] seen);
+      string text;
+      text = "";
+      for (int n = 0; n < WINDOW_BITS; n++)
+        if (window_readable(WINDOW_FIRST + 2 * n) && !seen[n])
+          text = {text, text == "" ? "" : ", ", offset_text(WINDOW_FIRST + 2 * n)};
+      return text;
+    endfunction
+
+    // A node whose parent A is the next lane's node in the same row
+    function bit [27:0] fault_word(int lane, int slot);
+      return {INVERT, 10'(model.node_of(lane + 1, slot)), 10'd0, 4'd0, 2'b10};
+    endfunction
+
+    task set_fault(int which, bit on);
+      int lane;
+      int slot;
+      lane = which ? SECOND_FAULT_LANE : FIRST_FAULT_LANE;
+      slot = which ? SECOND_FAULT_SLOT : FIRST_FAULT_SLOT;
+      if (fault_on[which] != on)
+        write_expect(descriptor_address(lane, slot), {4'd0, on ? fault_word(lane, slot) : 28'd0}, 4'hF, OKAY);
+      fault_on[which] = on;
+    endtask
+
+    // Presents a register read so that the slave takes it at the given edge
+    task read_at(longint at, bit [13:0] address, output bit [31:0] data);
+      while (cycle < at - 3)
+        axi_point();
+      if (cycle != at - 3)
+        fail($sformatf("read of %h cannot be placed at edge %0d from cycle %0d", address, at, cycle));
+      s_axi_rready = 1;
+      s_axi_araddr = address;
+      s_axi_arvalid = 1;
+      axi_point();
+      if (s_axi_arready !== 1'b1)
+        fail($sformatf("read of %h planned for edge %0d not accepted", address, at));
+      axi_point();
+      s_axi_arvalid = 0;
+      s_axi_araddr = 14'($urandom);
+      if (s_axi_rvalid !== 1'b1 || s_axi_rresp !== 2'(OKAY))
+        fail($sformatf("no OKAY response to the read of %h at edge %0d", address, at));
+      data = s_axi_rdata;
+      axi_point();
+    endtask
+
+    task case_read(longint at, bit [13:0] address, output bit [31:0] data);
+      read_at(at, address, data);
+      case_read_edges.push_back(at);
+      case_read_addresses.push_back(address);
+      case_read_values.push_back(data);
+    endtask
+
+    // Offers a root word so that it is accepted at the given clk edge, while
+    // root_ready is high and waiting
+    task offer_at(longint at, bit [31:0] number);
+      while (cycle < at - 2)
+        step_point();
+      if (cycle != at - 2 || root_ready !== 1'b1)
+        fail($sformatf("step %h cannot be offered for edge %0d from cycle %0d (root_ready %b)", number, at, cycle,
+                       root_ready));
+      root_queue.push_back(random_root_word(number));
+    endtask
+
+    // Asserts the AXI reset so that the slave takes a STATUS write at the
+    // given edge, the 3rd axi_clk edge of the reset, where the ports stop and
+    // the response is dropped
+    task dropped_write_at(longint at, bit [31:0] data);
+      while (cycle < at - 5)
+        axi_point();
+      if (cycle != at - 5)
+        fail($sformatf("AXI reset for a W1C at edge %0d cannot be placed from cycle %0d", at, cycle));
+      axi_rst_n = 0;
+      axi_point();
+      s_axi_bready = 1;
+      s_axi_awaddr = STATUS;
+      s_axi_wdata = data;
+      s_axi_wstrb = 4'h1;
+      s_axi_awvalid = 1;
+      s_axi_wvalid = 1;
+      axi_point();
+      if (s_axi_awready !== 1'b1)
+        fail("W1C presented before the 3rd edge of an AXI reset not taken");
+      axi_point();
+      s_axi_awvalid = 0;
+      s_axi_wvalid = 0;
+      if (last_write_edge != at || axi_reset_edges != 3)
+        fail($sformatf("W1C taken at edge %0d, AXI reset edge %0d, planned for edge %0d, AXI reset edge 3",
+                       last_write_edge, axi_reset_edges, at));
+      if (s_axi_bvalid === 1'b1)
+        fail("response to a W1C taken at the 3rd edge of an AXI reset");
+    endtask
+
+    // Presents a STATUS write that the slave takes at the given edge, where
+    // s_axi_bvalid rises, and holds s_axi_bready low. The AXI reset then
+    // asserts so that its 3rd edge, where the ports stop, is stop_edge. The
+    // response must wait until that edge and be dropped there.
+    task held_write_at(longint at, bit [31:0] data, longint stop_edge);
+      while (cycle < at - 3)
+        axi_point();
+      if (cycle != at - 3)
+        fail($sformatf("W1C held for bready cannot be placed at edge %0d from cycle %0d", at, cycle));
+      s_axi_bready = 0;
+      s_axi_awaddr = STATUS;
+      s_axi_wdata = data;
+      s_axi_wstrb = 4'h1;
+      s_axi_awvalid = 1;
+      s_axi_wvalid = 1;
+      axi_point();
+      axi_point();
+      s_axi_awvalid = 0;
+      s_axi_wvalid = 0;
+      if (last_write_edge != at)
+        fail($sformatf("W1C held for bready taken at edge %0d, %0d planned", last_write_edge, at));
+      if (s_axi_bvalid !== 1'b1)
+        fail($sformatf("no response raised at edge %0d, where the W1C was taken", at));
+      while (cycle < stop_edge - 5) begin
+        axi_point();
+        if (s_axi_bvalid !== 1'b1)
+          fail($sformatf("response to the W1C of edge %0d withdrawn at edge %0d while s_axi_bready is low", at,
+                         cycle - 1));
+      end
+      if (cycle != stop_edge - 5)
+        fail($sformatf("AXI reset for edge %0d cannot be placed from cycle %0d", stop_edge, cycle));
+      axi_rst_n = 0;
+      axi_point();
+      axi_point();
+      if (s_axi_bvalid !== 1'b1)
+        fail("response to the W1C held for bready withdrawn before the 3rd edge of the AXI reset");
+      axi_point();
+      if (axi_reset_edges != 3)
+        fail($sformatf("AXI reset at edge %0d after its assertion, 3 planned", axi_reset_edges));
+      if (s_axi_bvalid !== 1'b0)
+        fail("response to the W1C held for bready still raised after the 3rd edge of the AXI reset");
+      s_axi_bready = 1;
+    endtask
+
+    // Every case starts stopped, with the three bits cleared, only the bit
+    // under test enabled in IRQ_ENABLE and the faults that the case needs.
+    task w1c_clean(int index, bit set_before);
+      write_control(0, 0, index == BREAK);
+      set_fault(0, index == ORDER_ERROR && set_before);
+      set_fault(1, index == ORDER_ERROR);
+      write_expect(STATUS, 32'h0000_001E, 4'h1, OKAY);
+      write_enable(4'(1 << (index - 1)));
+      check_status(0);
+      case_begin();
+    endtask
+
+    // A case with a second sticky bit starts as above, but that bit is set
+    // first, in a step of its own. With keep_invalid the clean W1C leaves
+    // state invalid as it is.
+    task w1c_clean_with(int index, bit set_before, int other, bit keep_invalid);
+      write_control(0, 0, other == BREAK);
+      set_fault(0, other == ORDER_ERROR);
+      set_fault(1, 0);
+      write_expect(STATUS, keep_invalid ? 32'h0000_000E : 32'h0000_001E, 4'h1, OKAY);
+      write_enable(4'(1 << (index - 1)));
+      if (other != 0)
+        raise_other(other);
+      write_control(0, 0, index == BREAK);
+      set_fault(0, index == ORDER_ERROR && set_before);
+      set_fault(1, index == ORDER_ERROR);
+      check_status(0);
+      case_begin();
+    endtask
+
+    // The model starts from the bits as the bench expects them here, which
+    // the check of STATUS just before has confirmed
+    task case_begin();
+      replay_from = cycle;
+      case_sets.delete();
+      case_read_edges.delete();
+      case_read_addresses.delete();
+      case_read_values.delete();
+      case_starts.delete();
+      case_accepts.delete();
+      case_initial = {expected_break, expected_sequence_error, expected_order_error};
+      case_initial_info = expected_error_info;
+      case_chained = 0;
+    endtask
+
+    // Sets one sticky bit before a case: the order error by a single step
+    // through the first fault, the sequence error by a run whose second step
+    // skips two numbers, the break by a single step onto BREAK_STEP
+    task raise_other(int other);
+      bit [31:0] number;
+      number = $urandom;
+      if (other == SEQUENCE_ERROR) begin
+        start_run();
+        root_queue.push_back(random_root_word(number));
+        wait_accepts(accepted_count + 1);
+        root_queue.push_back(random_root_word(number + 32'd3));
+        wait_accepts(accepted_count + 1);
+        stop_run();
+        wait_outputs();
+      end else begin
+        if (other == BREAK)
+          write_expect(BREAK_STEP, number, 4'hF, OKAY);
+        single_step();
+        root_queue.push_back(random_root_word(number));
+        wait_accepts(accepted_count + 1);
+        ready_low_expected = 1;
+        wait_outputs();
+        wait_stopped();
+      end
+      if (!(other == ORDER_ERROR ? expected_order_error : other == SEQUENCE_ERROR ? expected_sequence_error
+                                                                                 : expected_break))
+        fail($sformatf("the step before the case left the %s clear in the bench's model", sticky_name(other)));
+    endtask
+
+    // Reads STATUS every three AXI cycles from the next free edge until busy
+    // is clear, in place of wait_stopped, so that the case sees where busy falls.
+    task case_wait_stopped(string label);
+      bit [31:0] value;
+      longint at;
+      longint from;
+      axi_point();
+      from = cycle;
+      at = cycle + 3;
+      do begin
+        /*verilator unroll_disable*/
+        case_read(at, STATUS, value);
+        if (at - from > 4 * step_cycles)
+          fail($sformatf("%s: busy still set at edge %0d", label, at));
+        at += 6;
+      end while (value[BUSY]);
+      ready_low_expected = 1;
+      stopped_seen = 1;
+    endtask
+
+    // Brings the block to the case's step: a run that has taken one step for
+    // the sequence error, a single step command for the others. With
+    // set_before the core sets the bit before the case's step, in a step of
+    // its own (the order error in the same step, at the first fault). With
+    // observe, each start of the break's cases is followed by a STATUS read
+    // at the first free edge, and the earlier step's stop is found by reads
+    // of the case.
+    task case_setup(int index, bit set_before, bit observe, output bit [31:0] number, output longint earliest,
+                    output longint start_edge);
+      bit [31:0] value;
+      number = $urandom;
+      if (index == SEQUENCE_ERROR && case_initial[BREAK]) begin
+        // A set break holds run off. Each step is therefore taken on a single
+        // step command written while the step before it is in flight, so the
+        // sequencer never stops between them and no start resets the check.
+        case_chained = 1;
+        single_step();
+        start_edge = last_write_edge;
+        case_starts.push_back(start_edge);
+        root_queue.push_back(random_root_word(number));
+        wait_accepts(accepted_count + 1);
+        write_control(0, 1, 0);
+        number = number + (set_before ? 32'd3 : 32'd1);
+        root_queue.push_back(random_root_word(number));
+        wait_accepts(accepted_count + 1);
+        write_control(0, 1, 0);
+        if (model.sequence_error != set_before)
+          fail($sformatf("the model gives sequence error %0d for the step before the case", model.sequence_error));
+        if (set_before)
+          case_sets.push_back('{last_accept_cycle + set_offset[index], index, 0, 0});
+        number = number + 32'd5;
+        earliest = last_accept_cycle + step_cycles + 2;
+      end else if (index == SEQUENCE_ERROR) begin
+        start_run();
+        start_edge = last_write_edge;
+        case_starts.push_back(start_edge);
+        root_queue.push_back(random_root_word(number));
+        wait_accepts(accepted_count + 1);
+        number = number + (set_before ? 32'd3 : 32'd1);
+        root_queue.push_back(random_root_word(number));
+        wait_accepts(accepted_count + 1);
+        if (model.sequence_error != set_before)
+          fail($sformatf("the model gives sequence error %0d for the step before the case", model.sequence_error));
+        if (set_before)
+          case_sets.push_back('{last_accept_cycle + set_offset[index], index, 0, 0});
+        number = number + 32'd5;
+        earliest = last_accept_cycle + step_cycles + 2;
+      end else begin
+        if (index == BREAK) begin
+          write_expect(BREAK_STEP, number, 4'hF, OKAY);
+          if (set_before) begin
+            single_step();
+            case_starts.push_back(last_write_edge);
+            if (observe)
+              case_read(last_write_edge + 6, STATUS, value);
+            root_queue.push_back(random_root_word(number));
+            wait_accepts(accepted_count + 1);
+            ready_low_expected = 1;
+            case_sets.push_back('{last_accept_cycle + set_offset[index], index, 0, 0});
+            case_accepts.push_back(last_accept_cycle);
+            if (observe) begin
+              case_wait_stopped("step before the case");
+              wait_outputs();
+            end else begin
+              wait_outputs();
+              wait_stopped();
+            end
+          end
+        end
+        single_step();
+        start_edge = last_write_edge;
+        case_starts.push_back(start_edge);
+        if (observe && index == BREAK)
+          case_read(start_edge + 6, STATUS, value);
+        wait_root_ready();
+        earliest = cycle + 3;
+      end
+    endtask
+
+    task case_finish(int index);
+      if (index == SEQUENCE_ERROR) begin
+        stop_run();
+      end else begin
+        wait_outputs();
+        wait_stopped();
+      end
+    endtask
+
+    // The core's sets in the step just accepted at the given edge
+    function void step_sets(int index, longint accept);
+      if (index == ORDER_ERROR) begin
+        for (int slot = 0; slot < slots; slot++)
+          if (model.slot_error_lane[slot] >= 0)
+            case_sets.push_back('{accept + slot + set_offset[index], index, model.slot_error_lane[slot], slot});
+      end else if (index == SEQUENCE_ERROR ? model.sequence_error : control_break_enable) begin
+        case_sets.push_back('{accept + set_offset[index], index, 0, 0});
+      end
+    endfunction
+
+    // Finds the edge at which the core sets one bit, from the accept (for
+    // the order error from the accept plus the faulty slot). A read at edge
+    // k shows the bit if the core set it at k - 1 or earlier.
+    task find_set_offset(int index);
+      bit shown [10];
+      int first;
+      for (int offset = 0; offset < 10; offset++) begin
+        bit [31:0] number;
+        bit [31:0] value;
+        longint earliest;
+        longint start_edge;
+        longint accept;
+        longint base;
+        int target;
+        /*verilator unroll_disable*/
+        w1c_clean(index, 0);
+        case_setup(index, 0, 0, number, earliest, start_edge);
+        base = index == ORDER_ERROR ? SECOND_FAULT_SLOT : 0;
+        accept = cycle + 6 - base - offset;
+        if (accept < earliest)
+          accept = earliest;
+        if (accept < cycle + 4)
+          accept = cycle + 4;
+        if (!axi_edge_at(accept + base + offset))
+          accept++;
+        target = accepted_count + 1;
+        fork
+          offer_at(accept, number);
+          read_at(accept + base + offset, STATUS, value);
+        join
+        wait_accepts(target);
+        if (last_accept_cycle != accept)
+          fail($sformatf("step accepted at edge %0d, %0d planned", last_accept_cycle, accept));
+        if (index != SEQUENCE_ERROR)
+          ready_low_expected = 1;
+        shown[offset] = value[index];
+        case_finish(index);
+      end
+      first = -1;
+      for (int offset = 9; offset >= 0; offset--)
+        if (shown[offset])
+          first = offset;
+      if (first < 1)
+        fail($sformatf("%s shown by a read %0d clk edges after its cause", sticky_name(index), first));
+      for (int offset = 0; offset < 10; offset++)
+        if (shown[offset] != (offset >= first))
+          fail($sformatf("%s shown by a read %0d clk edges after its cause but not by one %0d after",
+                         sticky_name(index), first, offset));
+      set_offset[index] = first - 1;
+      if (index == ORDER_ERROR)
+        $display("W1C test: the core sets the order error %0d clk edges after the accept plus the faulty slot", first - 1);
+      else
+        $display("W1C test: the core sets the %s %0d clk edges after the accept", sticky_name(index), first - 1);
+    endtask
+
+    // One case. The step is placed so that the core sets the bit at the
+    // chosen edge against E, and the two reads before E and the reads after
+    // it move by phase AXI cycles. For the order error, phases 3 to 5 swap
+    // STATUS and ERROR_INFO. With DROP_AT_STOP the slave takes the W1C at
+    // the 3rd edge of an AXI reset, a single STATUS read comes before E, and
+    // the bits are read after the reset. With DROP_WAITING the W1C is taken
+    // as usual but its response waits for bready until an AXI reset drops
+    // it. With other, that bit is set before the case begins, and
+    // clear_other puts it in the W1C. With clear_invalid, state invalid is
+    // set before E and the W1C writes 1 to bit 4 as well.
+    task w1c_case(int index, bit set_before, int kind, int phase, int dropped, int other, bit clear_other,
+                  bit clear_invalid);
+      string label;
+      bit [31:0] number;
+      bit [31:0] value;
+      bit [31:0] data;
+      longint stop_edge;
+      bit swap;
+      longint earliest;
+      longint start_edge;
+      longint accept;
+      longint edge_e;
+      longint base;
+      longint at;
+      longint enable_edge;
+      int target;
+      int shift;
+      int count;
+      int lead;
+      label = case_name(index, set_before, kind);
+      if (other != 0 && clear_other)
+        label = $sformatf("%s, the %s set before E and written 1 in the W1C", label, sticky_name(other));
+      if (other != 0 && !clear_other)
+        label = $sformatf("%s, the %s set before E and left out of the W1C", label, sticky_name(other));
+      if (clear_invalid)
+        label = {label, ", state invalid set before E and written 1"};
+      if (dropped == DROP_AT_STOP)
+        label = {label, ", response dropped by an AXI reset"};
+      if (dropped == DROP_WAITING)
+        label = {label, ", response waiting for bready dropped by an AXI reset"};
+      if (other != 0 || clear_invalid)
+        w1c_clean_with(index, set_before, other, clear_invalid);
+      else
+        w1c_clean(index, set_before);
+      if (clear_invalid && !expected_state_invalid)
+        fail($sformatf("%s: state invalid clear before the case", label));
+      case_clear = '0;
+      case_clear[index] = 1;
+      if (other != 0)
+        case_clear[other] = clear_other;
+      data = {27'd0, clear_invalid, case_clear, 1'b0};
+      case_setup(index, set_before, 1, number, earliest, start_edge);
+
+      // place the step and the W1C
+      base = (index == ORDER_ERROR ? SECOND_FAULT_SLOT : 0) + set_offset[index];
+      shift = kind == SET_AT_E ? 0 : kind == SET_BEFORE_E ? 1 : -1;
+      lead = 20 + 2 * (phase % 3);
+      swap = index == ORDER_ERROR && phase >= 3;
+      accept = cycle + lead - base - shift;
+      if (accept < earliest)
+        accept = earliest;
+      if (accept < cycle + 4)
+        accept = cycle + 4;
+      if (!axi_edge_at(accept + base + shift))
+        accept++;
+      edge_e = accept + base + shift;
+      stop_edge = edge_e;
+      if (dropped == DROP_WAITING)
+        stop_edge = edge_e + 6 + 2 * $urandom_range(5);
+      target = accepted_count + 1;
+      fork
+        offer_at(accept, number);
+        begin
+          if (dropped == DROP_AT_STOP) begin
+            case_read(edge_e - 8 - 2 * (phase % 3), STATUS, value);
+            if (clear_invalid && !value[STATE_INVALID])
+              fail($sformatf("%s: STATUS read at axi_clk edge %0d (%s) gave %h, state invalid set expected", label,
+                             edge_e - 8 - 2 * (phase % 3), offset_text(-8 - 2 * (phase % 3)), value));
+            dropped_write_at(edge_e, data);
+          end else begin
+            case_read(edge_e - 12 - 2 * (phase % 3), swap ? ERROR_INFO : STATUS, value);
+            case_read(edge_e - 6 - 2 * (phase % 3), index == ORDER_ERROR && !swap ? ERROR_INFO : STATUS, value);
+            if (dropped == DROP_WAITING)
+              held_write_at(edge_e, data, stop_edge);
+            else
+              write_at(edge_e, STATUS, data, 4'h1);
+          end
+        end
+      join
+      wait_accepts(target);
+      if (last_accept_cycle != accept)
+        fail($sformatf("%s: step accepted at edge %0d, %0d planned", label, last_accept_cycle, accept));
+      if (index != SEQUENCE_ERROR || case_chained)
+        ready_low_expected = 1;
+      if (index == ORDER_ERROR && set_before && model.slot_error_lane[FIRST_FAULT_SLOT] != FIRST_FAULT_LANE)
+        fail($sformatf("%s: the model has no fault in lane %0d slot %0d", label, FIRST_FAULT_LANE, FIRST_FAULT_SLOT));
+      step_sets(index, accept);
+      case_accepts.push_back(accept);
+
+      // reads after the W1C
+      enable_edge = -1;
+      if (dropped == DROP_NONE) begin
+        bit idle_seen;
+        at = edge_e + 6 + 2 * (phase % 3);
+        count = 0;
+        idle_seen = 0;
+        while (at <= accept + step_cycles + 12 || (index == BREAK && !idle_seen)) begin
+          bit [13:0] address;
+          /*verilator unroll_disable*/
+          address = index == ORDER_ERROR && count % 2 == (swap ? 0 : 1) ? ERROR_INFO : STATUS;
+          case_read(at, address, value);
+          if (address == STATUS && !value[BUSY])
+            idle_seen = 1;
+          if (at > accept + 4 * step_cycles)
+            fail($sformatf("%s: busy still set %0d clk edges after the accept", label, at - accept));
+          at += 6;
+          count++;
+        end
+        if (index != ORDER_ERROR)
+          case_read(at, ERROR_INFO, value);
+        case_finish(index);
+      end else begin
+        wait_cycles(12);
+        axi_point();
+        #(0.41 * period_ns);
+        axi_rst_n = 1;
+        while (axi_release_edges < 6)
+          step_point();
+        wait_outputs();
+        wait_stopped();
+        axi_point();
+        case_read(cycle + 3, STATUS, value);
+        invalid_after_reset(label, clear_invalid, value);
+        case_read(cycle + 3, ERROR_INFO, value);
+        write_enable(4'(1 << (index - 1)));
+        enable_edge = last_write_edge;
+        axi_point();
+        case_read(cycle + 3, STATUS, value);
+        invalid_after_reset(label, clear_invalid, value);
+      end
+      case_check(label, index, set_before, kind, edge_e, dropped != DROP_NONE, stop_edge, enable_edge,
+                 dropped == DROP_NONE && other == 0);
+      if (dropped == DROP_AT_STOP)
+        w1c_dropped++;
+      else if (dropped == DROP_WAITING)
+        w1c_waiting++;
+      else if (other != 0)
+        w1c_pairs++;
+      else
+        w1c_cases++;
+      if (clear_invalid)
+        w1c_invalid++;
+    endtask
+
+    // The AXI reset sets state invalid one edge after a W1C at its 3rd edge
+    // has cleared it, so a read after the reset must find it set.
+    function void invalid_after_reset(string label, bit clear_invalid, bit [31:0] value);
+      if (clear_invalid && !value[STATE_INVALID])
+        fail($sformatf("%s: STATUS read at axi_clk edge %0d after the AXI reset gave %h, state invalid set expected",
+                       label, case_read_edges[case_read_edges.size() - 1], value));
+    endfunction
+
+    // busy as a read loaded at the given edge would show it, from the
+    // case's STATUS reads and accepts. Busy changes only between two marks
+    // that differ, and rises only after a start command.
+    function int busy_at(longint at);
+      int low;
+      longint last_start;
+      low = -1;
+      foreach (busy_edges[i])
+        if (busy_edges[i] <= at)
+          low = i;
+      if (low < 0)
+        return BUSY_UNKNOWN;
+      if (busy_edges[low] == at)
+        return busy_values[low];
+      last_start = -1;
+      foreach (case_starts[i])
+        if (case_starts[i] >= busy_edges[low] && (low + 1 >= busy_edges.size() || case_starts[i] < busy_edges[low + 1]))
+          last_start = case_starts[i];
+      if (busy_values[low])
+        return low + 1 < busy_edges.size() && busy_values[low + 1] && last_start < 0 ? 1 : BUSY_UNKNOWN;
+      if (last_start >= 0 ? at > last_start : low + 1 < busy_edges.size() && busy_values[low + 1])
+        return BUSY_UNKNOWN;
+      return 0;
+    endfunction
+
+    function void busy_mark(string label, longint at, bit value);
+      int place;
+      place = busy_edges.size();
+      foreach (busy_edges[i])
+        if (busy_edges[i] >= at && place == busy_edges.size())
+          place = i;
+      if (place < busy_edges.size() && busy_edges[place] == at) begin
+        if (busy_values[place] != value)
+          fail($sformatf("%s: busy both set and clear just before edge %0d", label, at));
+        return;
+      end
+      busy_edges.insert(place, at);
+      busy_values.insert(place, value);
+    endfunction
+
+    // Replays the model from the start of the case to its last read and
+    // compares every read and irq after every axi_clk edge. The break's
+    // source also needs busy clear. Where no read or accept shows busy, irq
+    // may change once between the edges around, as busy rises after a start
+    // or falls after a step.
+    task case_check(string label, int index, bit set_before, int kind, longint edge_e, bit dropped,
+                    longint forced_from, longint enable_edge, bit in_window);
+      bit [3:1] status_after [];
+      bit [31:0] info_after [];
+      longint last;
+      longint idle_first;
+      longint open_from;
+      int changes;
+      bit previous;
+
+      // model at every clk edge
+      last = case_read_edges[case_read_edges.size() - 1];
+      if (last >= cycle - 2 || last - replay_from >= IRQ_RECORD)
+        fail($sformatf("%s: case ends at edge %0d, cycle %0d", label, last, cycle));
+      status_after = new[last - replay_from + 1];
+      info_after = new[last - replay_from + 1];
+      model.sticky_reset();
+      model.sticky = case_initial;
+      model.sticky_shown = case_initial;
+      model.error_info = case_initial_info;
+      status_after[0] = case_initial;
+      info_after[0] = case_initial_info;
+      for (longint at = replay_from + 1; at <= last; at++) begin
+        bit [3:1] set;
+        bit [3:1] clear;
+        int lane;
+        int slot;
+        /*verilator unroll_disable*/
+        set = '0;
+        clear = '0;
+        if (at == edge_e + 1)
+          clear = case_clear;
+        lane = 0;
+        slot = 0;
+        foreach (case_sets[i])
+          if (case_sets[i].at == at) begin
+            set[case_sets[i].index] = 1;
+            lane = case_sets[i].lane;
+            slot = case_sets[i].slot;
+          end
+        model.sticky_edge(axi_edge_at(at), set, lane, slot, clear);
+        status_after[at - replay_from] = model.sticky;
+        info_after[at - replay_from] = model.error_info;
+      end
+
+      // reads
+      busy_edges.delete();
+      busy_values.delete();
+      busy_mark(label, replay_from, 0);
+      foreach (case_accepts[i])
+        busy_mark(label, case_accepts[i] + 2, 1);
+      idle_first = -1;
+      foreach (case_read_edges[i]) begin
+        longint at;
+        longint prior;
+        longint offset;
+        at = case_read_edges[i];
+        prior = at - 1 - replay_from;
+        offset = at - edge_e;
+        w1c_reads++;
+        if (case_read_addresses[i] == STATUS) begin
+          if (case_read_values[i][3:1] !== status_after[prior])
+            fail($sformatf("%s: STATUS read at axi_clk edge %0d (%s) gave %h, bits [3:1] %b expected", label, at,
+                           offset_text(offset), case_read_values[i], status_after[prior]));
+          busy_mark(label, at, case_read_values[i][BUSY]);
+          if (at > edge_e && !case_read_values[i][BUSY] && idle_first < 0)
+            idle_first = at;
+          if (in_window && window_readable(offset))
+            status_window[index][set_before][kind][(offset - WINDOW_FIRST) / 2] = 1;
+        end else begin
+          if (case_read_values[i] !== info_after[prior])
+            fail($sformatf("%s: ERROR_INFO read at axi_clk edge %0d (%s) gave %h, %h expected", label, at,
+                           offset_text(offset), case_read_values[i], info_after[prior]));
+          if (in_window && window_readable(offset))
+            info_window[index][set_before][kind][(offset - WINDOW_FIRST) / 2] = 1;
+        end
+      end
+      if (index == BREAK && idle_first < 0)
+        fail($sformatf("%s: no read found busy clear", label));
+
+      // irq after every axi_clk edge
+      changes = 0;
+      previous = 0;
+      open_from = -1;
+      for (longint at = replay_from + 2; at <= last; at++) begin
+        bit expected;
+        bit seen;
+        bit known;
+        /*verilator unroll_disable*/
+        if (!axi_edge_at(at))
+          continue;
+        seen = irq_record[at % IRQ_RECORD];
+        expected = status_after[at - 1 - replay_from][index];
+        known = 1;
+        if (dropped && at >= forced_from && at <= enable_edge) begin
+          expected = 0;
+        end else if (index == BREAK && expected) begin
+          int busy;
+          busy = busy_at(at);
+          known = busy != BUSY_UNKNOWN;
+          expected = busy == 0;
+        end
+
+        // one change at most from the last known edge to the next
+        if (!known && open_from < 0) begin
+          open_from = at - 2;
+          changes = 0;
+        end
+        if (open_from >= 0 && seen != previous)
+          changes++;
+        if (open_from >= 0 && changes > 1)
+          fail($sformatf("%s: irq changed twice from axi_clk edge %0d (%s) to %0d (%s), while busy changes once",
+                         label, open_from, offset_text(open_from - edge_e), at, offset_text(at - edge_e)));
+        if (known)
+          open_from = -1;
+        previous = seen;
+        if (!known) begin
+          w1c_irq_open++;
+          continue;
+        end
+        w1c_irq_edges++;
+        if (seen != expected)
+          fail($sformatf("%s: irq %0d after axi_clk edge %0d (%s), %0d expected", label, seen, at,
+                         offset_text(at - edge_e), expected));
+      end
+
+      // the bench's expectations follow the case's result
+      expected_order_error = model.sticky[ORDER_ERROR];
+      expected_error_info = model.error_info;
+      expected_sequence_error = model.sticky[SEQUENCE_ERROR];
+      expected_break = model.sticky[BREAK];
+      status_unknown[BREAK:ORDER_ERROR] = '0;
+    endtask
+
+    task test_w1c();
+      power_on(0.1, 0.41);
+      if (lanes != 10)
+        fail($sformatf("the W1C cases are laid out for 10 lanes, the block has %0d", lanes));
+      axi_point();
+      axi_parity = (cycle + 1) % 2;
+
+      // invalid nodes but for the two faults
+      for (int lane = 0; lane < MAX_LANES; lane++) begin
+        /*verilator unroll_disable*/
+        for (int slot = 0; slot < MAX_SLOTS; slot++) begin
+          /*verilator unroll_disable*/
+          target_descriptor[lane][slot] = '0;
+          target_state[lane][slot] = model.state[lane][slot];
+        end
+      end
+      load_memories(0);
+      fault_on = '{0, 0};
+      clear_state_invalid();
+      for (int index = ORDER_ERROR; index <= BREAK; index++)
+        for (int set_before = 0; set_before < 2; set_before++)
+          for (int kind = SET_AT_E; kind <= SET_AFTER_E; kind++) begin
+            status_window[index][set_before][kind] = '0;
+            info_window[index][set_before][kind] = '0;
+          end
+
+      for (int index = ORDER_ERROR; index <= BREAK; index++)
+        find_set_offset(index);
+
+      for (int index = ORDER_ERROR; index <= BREAK; index++) begin
+        /*verilator unroll_disable*/
+        for (int set_before = 0; set_before < 2; set_before++) begin
+          /*verilator unroll_disable*/
+          for (int kind = SET_AT_E; kind <= SET_AFTER_E; kind++) begin
+            /*verilator unroll_disable*/
+            for (int phase = 0; phase < (index == ORDER_ERROR ? 6 : 3); phase++) begin
+              /*verilator unroll_disable*/
+              w1c_case(index, set_before[0], kind, phase, DROP_NONE, 0, 0, 0);
+            end
+            w1c_case(index, set_before[0], kind, $urandom_range(2), DROP_AT_STOP, 0, 0, 0);
+          end
+        end
+      end
+
+      // every case read at every free edge from E - 12 to E + 36
+      for (int index = ORDER_ERROR; index <= BREAK; index++)
+        for (int set_before = 0; set_before < 2; set_before++)
+          for (int kind = SET_AT_E; kind <= SET_AFTER_E; kind++) begin
+            string missing;
+            missing = window_missing(status_window[index][set_before][kind]);
+            if (missing != "")
+              fail($sformatf("%s: no STATUS read at %s", case_name(index, set_before[0], kind), missing));
+            missing = window_missing(info_window[index][set_before][kind]);
+            if (index == ORDER_ERROR && missing != "")
+              fail($sformatf("%s: no ERROR_INFO read at %s", case_name(index, set_before[0], kind), missing));
+          end
+
+      // a second sticky bit set before E, left out of the W1C or written 1
+      // The bit under test is clear before E and set at E or E - 1, or set
+      // before E and again at E, so that its shown value is 0 and 1 with each
+      // W1C. A bit set at E + 1 stays set whatever the clear does.
+      for (int index = ORDER_ERROR; index <= BREAK; index++) begin
+        /*verilator unroll_disable*/
+        for (int other = ORDER_ERROR; other <= BREAK; other++) begin
+          /*verilator unroll_disable*/
+          if (other == index)
+            continue;
+          for (int choice = 0; choice < 3; choice++) begin
+            /*verilator unroll_disable*/
+            for (int clear_other = 0; clear_other < 2; clear_other++) begin
+              /*verilator unroll_disable*/
+              w1c_case(index, choice == 2, choice == 1 ? SET_BEFORE_E : SET_AT_E,
+                       $urandom_range(index == ORDER_ERROR ? 5 : 2), DROP_NONE, other, clear_other[0], 0);
+            end
+          end
+        end
+      end
+
+      // responses that wait for bready until an AXI reset drops them
+      for (int index = ORDER_ERROR; index <= BREAK; index++) begin
+        /*verilator unroll_disable*/
+        for (int set_before = 0; set_before < 2; set_before++) begin
+          /*verilator unroll_disable*/
+          for (int kind = SET_AT_E; kind <= SET_AFTER_E; kind++) begin
+            /*verilator unroll_disable*/
+            w1c_case(index, set_before[0], kind, $urandom_range(2), DROP_WAITING, 0, 0, 0);
+          end
+        end
+      end
+
+      // bit 4 in a W1C at the 3rd edge of an AXI reset, after a reset that
+      // left state invalid set
+      for (int index = ORDER_ERROR; index <= BREAK; index++) begin
+        /*verilator unroll_disable*/
+        w1c_case(index, 0, SET_AT_E, $urandom_range(2), DROP_AT_STOP, 0, 0, 1);
+      end
+
+      $display("W1C cases: %0d, and %0d with the response dropped; irq compared after %0d axi_clk edges and held to one change at %0d, %0d reads of STATUS and ERROR_INFO",
+               w1c_cases, w1c_dropped, w1c_irq_edges, w1c_irq_open, w1c_reads);
+      $display("W1C cases with a second bit set before E: %0d; responses waiting for bready dropped: %0d; with bit 4 in a dropped W1C: %0d",
+               w1c_pairs, w1c_waiting, w1c_invalid);
+
+      write_expect(STATUS, 32'h0000_001E, 4'h1, OKAY);
+      write_enable(4'b1111);
+      check_status(0);
+      check_counters();
+    endtask
+
   endclass
 
   // MAIN
@@ -4694,6 +5651,7 @@
       "control": tests.test_control();
       "directed": tests.test_directed();
       "interrupt": tests.test_interrupt();
+      "w1c": tests.test_w1c();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
--- a/design.json
+++ b/design.json
@@ -64,7 +64,8 @@
       "+test=phase +seed=8",
       "+test=control +seed=9",
       "+test=directed +seed=10",
-      "+test=interrupt +seed=11"
+      "+test=interrupt +seed=11",
+      "+test=w1c +seed=12"
     ]
   },
   "spec": "doc/specification.rst",
--- a/design_1g.json
+++ b/design_1g.json
@@ -64,7 +64,8 @@
       "+test=phase +seed=8",
       "+test=control +seed=9",
       "+test=directed +seed=10",
-      "+test=interrupt +seed=11"
+      "+test=interrupt +seed=11",
+      "+test=w1c +seed=12"
     ]
   },
   "spec": "doc/specification.rst",
