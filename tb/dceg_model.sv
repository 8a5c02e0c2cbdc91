package dceg_model_pkg;

  localparam int MAX_LANES = 10;
  localparam int MAX_SLOTS = 64;
  localparam int NODES = 512;

  localparam bit [1:0] DIVIDER = 2'd0;
  localparam bit [1:0] GATE = 2'd1;
  localparam bit [1:0] INVERT = 2'd2;
  localparam bit [1:0] MUX = 2'd3;

  class dceg_model;

    int lanes;
    int slots;

    bit [27:0] descriptor [MAX_LANES][MAX_SLOTS];
    bit [63:0] state [MAX_LANES][MAX_SLOTS];
    bit [NODES-1:0] enables;                    // array content, previous step
    bit writes [MAX_LANES][MAX_SLOTS];          // stage W writes of the last step

    // RESULTS OF THE LAST STEP
    bit order_error;
    int error_lane;
    int error_slot;
    bit sequence_error;
    bit [31:0] last_step;
    int slot_error_lane [MAX_SLOTS];            // lowest lane with an order error in each slot, or -1

    // STICKY STATUS BITS
    bit [3:1] sticky;                           // STATUS [3:1] after the last clk edge
    bit [3:1] sticky_shown;                     // STATUS [3:1] just before the last axi_clk edge
    bit [31:0] error_info;

    function new(int lane_count);
      set_lanes(lane_count);
      clear();
    endfunction

    function void set_lanes(int lane_count);
      lanes = lane_count;
      slots = (NODES + lane_count - 1) / lane_count;
    endfunction

    function void clear();
      for (int lane = 0; lane < MAX_LANES; lane++)
        for (int slot = 0; slot < MAX_SLOTS; slot++) begin
          descriptor[lane][slot] = '0;
          state[lane][slot] = '0;
        end
      enables = '0;
      for (int lane = 0; lane < MAX_LANES; lane++)
        for (int slot = 0; slot < MAX_SLOTS; slot++)
          writes[lane][slot] = 0;
      order_error = 0;
      error_lane = 0;
      error_slot = 0;
      sequence_error = 0;
      last_step = '0;
      for (int slot = 0; slot < MAX_SLOTS; slot++)
        slot_error_lane[slot] = -1;
      sticky_reset();
    endfunction

    // NODE PLACEMENT
    function int node_of(int lane, int slot);
      return slot * lanes + lane;
    endfunction

    function bit exists(int lane, int slot);
      return lane < lanes && slot < slots && node_of(lane, slot) < NODES;
    endfunction

    // CONTROL PORT WRITES
    function void write_descriptor(int lane, int slot, bit [31:0] data);
      descriptor[lane][slot] = data[27:0];
    endfunction

    function void write_state(int lane, int slot, int half, bit [31:0] data, bit [3:0] strobe);
      for (int i = 0; i < 4; i++)
        if (strobe[i])
          state[lane][slot][half*32 + i*8 +: 8] = data[i*8 +: 8];
    endfunction

    function bit [31:0] read_state(int lane, int slot, int half);
      return state[lane][slot][half*32 +: 32];
    endfunction

    // PARENT READ
    // A parent in the same row but another lane reads the previous step and
    // is flagged; the node itself and later rows read the previous step too.
    function bit parent_value(int index, int lane, int slot, bit [63:0] root_enable,
                              bit [NODES-1:0] current, output bit same_row);
      int row;
      same_row = 0;
      if (index >= NODES + 64)
        return 0;
      if (index >= NODES)
        return root_enable[index - NODES];
      row = index / lanes;
      if (row < slot)
        return current[index];
      if (row == slot && index % lanes != lane)
        same_row = 1;
      return enables[index];
    endfunction

    // ONE STEP
    function void step(bit [63:0] root_enable, bit [15:0] root_select, bit [31:0] root_step,
                       bit check_sequence);
      bit [NODES-1:0] current;
      int last_level [MAX_LANES];
      bit seen_valid [MAX_LANES];

      current = '0;
      order_error = 0;
      error_lane = 0;
      error_slot = 0;
      sequence_error = check_sequence && root_step != last_step + 32'd1;
      last_step = root_step;
      for (int lane = 0; lane < MAX_LANES; lane++) begin
        last_level[lane] = 0;
        seen_valid[lane] = 0;
        for (int slot = 0; slot < MAX_SLOTS; slot++)
          writes[lane][slot] = 0;
      end
      for (int slot = 0; slot < MAX_SLOTS; slot++)
        slot_error_lane[slot] = -1;

      for (int slot = 0; slot < slots; slot++)
        for (int lane = 0; lane < lanes; lane++) begin
          bit [27:0] word;
          bit [1:0] kind;
          bit a;
          bit b;
          bit same_a;
          bit same_b;
          bit error;
          bit out;
          int level;
          int node;

          if (!exists(lane, slot))
            continue;
          word = descriptor[lane][slot];
          if (!word[1])
            continue;

          kind = word[27:26];
          level = word[5:2];
          a = parent_value(word[25:16], lane, slot, root_enable, current, same_a);
          b = parent_value(word[15:6], lane, slot, root_enable, current, same_b);

          // order checks
          error = same_a || (same_b && (kind == GATE || kind == MUX));
          if (seen_valid[lane] && level < last_level[lane])
            error = 1;
          seen_valid[lane] = 1;
          last_level[lane] = level;
          if (error && !order_error) begin
            order_error = 1;
            error_lane = lane;
            error_slot = slot;
          end
          if (error && slot_error_lane[slot] < 0)
            slot_error_lane[slot] = lane;

          if (word[0]) begin
            out = 0;
          end else begin
            bit [63:0] node_state;
            node_state = state[lane][slot];
            out = evaluate(kind, a, b, root_select, node_state);
            state[lane][slot] = node_state;
            writes[lane][slot] = kind == MUX || (kind == DIVIDER && a);
          end
          node = node_of(lane, slot);
          current[node] = out;
        end

      enables = current;
    endfunction

    // NODE FUNCTIONS
    function bit evaluate(bit [1:0] kind, bit a, bit b, bit [15:0] root_select, inout bit [63:0] word);
      case (kind)
        DIVIDER: return divide(a, word);
        GATE: return a & b;
        INVERT: return !a;
        default: return switch_over(a, b, root_select, word);
      endcase
    endfunction

    function bit divide(bit a, inout bit [63:0] word);
      bit [15:0] count;
      bit [15:0] high;
      bit [15:0] low;
      bit out;
      count = word[15:0];
      high = word[31:16];
      low = word[47:32];
      out = a && count < high;
      if (a) begin
        if ({1'b0, count} + 17'd1 >= {1'b0, high} + {1'b0, low} || count == 16'hFFFF)
          count = 0;
        else
          count = count + 16'd1;
      end
      word[15:0] = count;
      return out;
    endfunction

    function bit switch_over(bit a, bit b, bit [15:0] root_select, inout bit [63:0] word);
      bit line;
      bit current;
      bit pending;
      bit [1:0] phase;
      bit old_parent;
      bit out;

      line = root_select[word[51:48]];
      current = word[52];
      pending = word[53];
      phase = word[55:54] == 2'd3 ? 2'd2 : word[55:54];
      old_parent = current ? b : a;

      case (phase)
        2'd0: begin
          out = old_parent;
          if (line != current) begin
            pending = line;
            phase = 2'd1;
          end
        end
        2'd1: begin
          out = old_parent;
          if (line == current)
            phase = 2'd0;
          else if (old_parent)
            phase = 2'd2;
        end
        default: begin
          out = 0;
          pending = line;
          if (pending ? b : a) begin
            current = pending;
            phase = 2'd0;
          end
        end
      endcase

      word[52] = current;
      word[53] = pending;
      word[55:54] = phase;
      return out;
    endfunction

    // OUTPUT BEATS
    function bit [127:0] beat(int index);
      return enables[index*128 +: 128];
    endfunction

    // INTERRUPT
    // Bits 1 to 4 of IRQ_ENABLE gate the order error, the sequence error, the
    // break while not busy and state invalid while the core is not in reset.
    function bit [4:1] interrupt_sources(bit [5:0] status);
      return {status[4] & !status[5], status[3] & !status[0], status[2], status[1]};
    endfunction

    function bit interrupt(bit [4:1] enable, bit [5:0] status);
      return |(enable & interrupt_sources(status));
    endfunction

    // STATUS CLEAR
    // From release 2.2 a W1C that takes effect at axi_clk edge E acts at clk
    // edge E + 1 and clears a bit [3:1] only if a read loaded at E shows it,
    // that is, if the bit was set just before E. A bit that the core sets at
    // E or E + 1 is kept, and one that was set before E is cleared even if
    // the core sets it again at E. An AXI reset that drops the write's
    // response does not change this.
    function void sticky_reset();
      sticky = '0;
      sticky_shown = '0;
      error_info = '0;
    endfunction

    // One clk edge. set holds the bits that the core sets at it, with the
    // lane and slot of an order error, and clear the bits that a W1C taking
    // effect at the axi_clk edge just before writes 1 to.
    function void sticky_edge(bit axi_edge, bit [3:1] set, int lane, int slot, bit [3:1] clear);
      bit [3:1] cleared;
      cleared = clear & sticky_shown;
      if (axi_edge)
        sticky_shown = sticky;
      if (set[1] && (!sticky[1] || cleared[1]))
        error_info = {1'b1, 19'd0, 4'(lane), 2'd0, 6'(slot)};
      else if (cleared[1])
        error_info = '0;
      sticky = set | (sticky & ~cleared);
    endfunction

  endclass

endpackage
