package fei_tb_pkg;

  localparam int PORTS = 8;
  localparam int RULES = 2;
  localparam int LATENCY = 11;
  localparam int LOOKAHEAD = 5;
  localparam int FETCH_CYCLES = 60;
  localparam int COUNTERS = 7 + RULES;
  localparam int CAPTURE_SLACK = 16;
  localparam logic [31:0] RESIDUE = 32'hDEBB20E3;
  localparam logic [31:0] HEAD_ID = 32'h46454931;
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  typedef logic [65:0] block_t;
  typedef logic [527:0] word_t;

  localparam block_t IDLE_BLOCK = {56'b0, 8'h1E, 2'b01};

  // counter numbering, in address order
  localparam int CNT_FRAMES = 0;
  localparam int CNT_FCS_ERR = 1;
  localparam int CNT_BLOCK_ERR = 2;
  localparam int CNT_RUNT = 3;
  localparam int CNT_GAP = 4;
  localparam int CNT_UNDERRUN = 5;
  localparam int CNT_SKIPPED = 6;
  localparam int CNT_INJ = 7;

  // block classes
  localparam int CLS_DATA = 0;
  localparam int CLS_IDLE = 1;
  localparam int CLS_CTRL = 2;
  localparam int CLS_START = 3;
  localparam int CLS_TERM = 4;
  localparam int CLS_OSET = 5;
  localparam int CLS_ERROR = 6;

  int unsigned error_count = 0;
  int unsigned error_shown = 0;
  int unsigned error_limit = 40;

  function automatic void fail(string msg);
    error_count++;
    if (error_shown < error_limit) begin
      error_shown++;
      $display("MISMATCH %s", msg);
    end
  endfunction

  function automatic int counter_addr(int i);
    return (i == 0) ? 'h40 : 'h41 + i;
  endfunction

  function automatic string counter_name(int i);
    string names [COUNTERS];
    names[0] = "CNT_FRAMES";
    names[1] = "CNT_FCS_ERR";
    names[2] = "CNT_BLOCK_ERR";
    names[3] = "CNT_RUNT";
    names[4] = "CNT_GAP";
    names[5] = "CNT_UNDERRUN";
    names[6] = "CNT_SKIPPED";
    for (int r = 0; r < RULES; r++) names[CNT_INJ + r] = $sformatf("CNT_INJ[%0d]", r);
    return names[i];
  endfunction

  // blocks

  function automatic logic [7:0] term_type(int j);
    case (j)
      0: return 8'h87;
      1: return 8'h99;
      2: return 8'hAA;
      3: return 8'hB4;
      4: return 8'hCC;
      5: return 8'hD2;
      6: return 8'hE1;
      default: return 8'hFF;
    endcase
  endfunction

  function automatic int classify(block_t b, output int j);
    j = 0;
    if (b[1:0] == 2'b10) return CLS_DATA;
    if (b[1:0] != 2'b01) return CLS_ERROR;
    if (b[9:2] == 8'h1E) return (b[65:10] == '0) ? CLS_IDLE : CLS_CTRL;
    if (b[9:2] == 8'h78) return CLS_START;
    if (b[9:2] == 8'h4B) return CLS_OSET;
    for (int i = 0; i < 8; i++) begin
      if (b[9:2] == term_type(i)) begin
        j = i;
        return CLS_TERM;
      end
    end
    return CLS_ERROR;
  endfunction

  function automatic block_t data_block(logic [63:0] bytes);
    return {bytes, 2'b10};
  endfunction

  function automatic block_t start_block();
    return {8'hD5, {6{8'h55}}, 8'h78, 2'b01};
  endfunction

  function automatic block_t term_block(int j, logic [55:0] data);
    block_t b;
    b = '0;
    b[1:0] = 2'b01;
    b[9:2] = term_type(j);
    for (int i = 0; i < j; i++) b[10+8*i +: 8] = data[8*i +: 8];
    return b;
  endfunction

  function automatic block_t control_block(logic [55:0] codes);
    return {codes, 8'h1E, 2'b01};
  endfunction

  function automatic string block_text(block_t b);
    return $sformatf("%s.%014h.%02h", (b[1:0] == 2'b10) ? "D" : (b[1:0] == 2'b01) ? "C" : "X", b[65:10], b[9:2]);
  endfunction

  function automatic string word_diff(word_t expected, word_t got);
    string s;
    s = "";
    for (int b = 0; b < 8; b++) begin
      if (expected[66*b +: 66] != got[66*b +: 66]) begin
        s = {s, $sformatf(" block %0d expected %s got %s;", b, block_text(expected[66*b +: 66]), block_text(got[66*b +: 66]))};
      end
    end
    return s;
  endfunction

  // crc-32, reflected, one bit at a time

  function automatic logic [31:0] crc_byte(logic [31:0] crc, logic [7:0] data);
    crc = crc ^ {24'b0, data};
    for (int i = 0; i < 8; i++) begin
      crc = crc[0] ? ((crc >> 1) ^ 32'hEDB88320) : (crc >> 1);
    end
    return crc;
  endfunction

  function automatic logic [31:0] crc_state(input byte unsigned bytes[$], input int count);
    logic [31:0] crc;
    crc = 32'hFFFFFFFF;
    for (int i = 0; i < count; i++) crc = crc_byte(crc, bytes[i]);
    return crc;
  endfunction

  // schedule entries

  function automatic logic [63:0] entry(int interval, int rule, int offset, int repeat_count, bit last);
    logic [63:0] e;
    e = '0;
    e[15:0] = interval[15:0];
    e[18:16] = rule[2:0];
    e[32:19] = offset[13:0];
    e[48:33] = repeat_count[15:0];
    e[49] = last;
    return e;
  endfunction

  function automatic int entry_interval(logic [63:0] e);
    return (e[15:0] == 0) ? 1 : int'(e[15:0]);
  endfunction

  function automatic int entry_repeat(logic [63:0] e);
    return (e[48:33] == 0) ? 1 : int'(e[48:33]);
  endfunction

  // schedule memory of one port, with the time window of every write

  class sched_mem;
    logic [63:0] value [256][$];
    longint from_cycle [256][$];
    longint to_cycle [256][$];

    function int write(int index, logic [63:0] data, longint first);
      value[index].push_back(data);
      from_cycle[index].push_back(first);
      to_cycle[index].push_back(NEVER);
      return value[index].size() - 1;
    endfunction

    function void written(int index, int position, longint last);
      to_cycle[index][position] = last;
    endfunction

    // values the entry can hold at some time from first to last, and whether it was written before
    function bit candidates(int index, longint first, longint last, ref logic [63:0] found[$]);
      int settled;
      bit seen;
      settled = -1;
      found.delete();
      for (int k = 0; k < value[index].size(); k++) begin
        if (to_cycle[index][k] < first) settled = k;
      end
      if (settled >= 0) found.push_back(value[index][settled]);
      for (int k = settled + 1; k < value[index].size(); k++) begin
        if (from_cycle[index][k] <= last) begin
          seen = 0;
          foreach (found[m]) if (found[m] == value[index][k]) seen = 1;
          if (!seen) found.push_back(value[index][k]);
        end
      end
      return settled >= 0;
    endfunction
  endclass

  // frame stimulus of one port, packed into words with the idle cycles before each

  class port_stim;
    word_t words[$];
    int gaps[$];
    block_t partial[$];
    int invalid_pct;
    int max_gap;
    int next_gap;

    function new();
      invalid_pct = 0;
      max_gap = 4;
      next_gap = -1;
    endfunction

    function int draw_gap();
      int g;
      if (next_gap >= 0) begin
        g = next_gap;
        next_gap = -1;
        return g;
      end
      g = 0;
      while (g < max_gap && $urandom_range(99) < invalid_pct) g++;
      return g;
    endfunction

    function void push_word(word_t w);
      gaps.push_back(draw_gap());
      words.push_back(w);
    endfunction

    function void push_block(block_t b);
      word_t w;
      partial.push_back(b);
      if (partial.size() == 8) begin
        for (int i = 0; i < 8; i++) w[66*i +: 66] = partial[i];
        partial.delete();
        push_word(w);
      end
    endfunction

    function void fill_word();
      while (partial.size() != 0) push_block(IDLE_BLOCK);
    endfunction

    function void to_lane(int lane);
      while (partial.size() != lane) push_block(IDLE_BLOCK);
    endfunction

    function int lane();
      return partial.size();
    endfunction

    function void idles(int count);
      for (int i = 0; i < count; i++) push_block(IDLE_BLOCK);
    endfunction

    function void payload(int length, bit good_fcs, ref byte unsigned bytes[$]);
      logic [31:0] fcs;
      bytes.delete();
      for (int i = 0; i < length - 4; i++) bytes.push_back(8'($urandom));
      fcs = ~crc_state(bytes, length - 4);
      if (!good_fcs) fcs = fcs ^ (32'h1 << $urandom_range(31));
      for (int i = 0; i < 4; i++) bytes.push_back(fcs[8*i +: 8]);
    endfunction

    // start block, data blocks and terminate for the given frame bytes
    function void blocks_of(const ref byte unsigned bytes[$], ref block_t blocks[$]);
      logic [63:0] d;
      logic [55:0] t;
      int full;
      full = bytes.size() / 8;
      blocks.delete();
      blocks.push_back(start_block());
      for (int k = 0; k < full; k++) begin
        for (int i = 0; i < 8; i++) d[8*i +: 8] = bytes[8*k+i];
        blocks.push_back(data_block(d));
      end
      t = '0;
      for (int i = 0; i < bytes.size() % 8; i++) t[8*i +: 8] = bytes[8*full+i];
      blocks.push_back(term_block(bytes.size() % 8, t));
    endfunction

    function void frame_bytes(const ref byte unsigned bytes[$]);
      block_t blocks[$];
      blocks_of(bytes, blocks);
      foreach (blocks[i]) push_block(blocks[i]);
    endfunction

    function void frame(int length, bit good_fcs = 1);
      byte unsigned bytes[$];
      payload(length, good_fcs, bytes);
      frame_bytes(bytes);
    endfunction

    // frame whose terminate falls in the given lane
    function void frame_ending_at(int length, int term_lane, bit good_fcs = 1);
      int start;
      start = ((term_lane - 1 - length / 8) % 8 + 8) % 8;
      to_lane(start);
      frame(length, good_fcs);
    endfunction

    function void data_blocks(int count);
      for (int i = 0; i < count; i++) push_block(data_block({$urandom, $urandom}));
    endfunction

    function int size();
      return words.size();
    endfunction
  endclass

  // scoreboard records

  class plan_rec;
    bit trunc;
    int trunc_n;
    logic [31:0] trunc_mask;
    logic [31:0] flip_mask;
    bit flip;
    int bbt_offset[$];
    logic [7:0] bbt_code[$];
    bit bcc;
    logic [6:0] bcc_code;
    int injected;

    function new();
      trunc = 0;
      trunc_n = 0;
      trunc_mask = '0;
      flip_mask = '0;
      flip = 0;
      bcc = 0;
      bcc_code = '0;
      injected = 0;
    endfunction
  endclass

  class frame_rec;
    int id;
    longint start_word;
    byte unsigned bytes[$];
    longint byte_word[$];
    longint bad_word;
    bit closed;
    bit well_formed;
    bit offered;
    longint close_word;
    plan_rec plan[2];
    bit ambiguous;
    int trunc_state;
    logic [31:0] new_fcs;
    int resolved;
    int deferred[2];

    function new(int frame_id, longint word);
      id = frame_id;
      start_word = word;
      bad_word = NEVER;
      closed = 0;
      well_formed = 0;
      offered = 0;
      close_word = NEVER;
      ambiguous = 0;
      trunc_state = 0;
      new_fcs = '0;
      resolved = -1;
      deferred[0] = 0;
      deferred[1] = 0;
    endfunction
  endclass

  class word_rec;
    longint index;
    longint cycle;
    block_t blocks[8];
    bit replaced[8];
    frame_rec owner[8];
    int kind[8];
    int term_j[8];
    int first_byte[8];
  endclass

  class expected_word;
    longint due;
    word_t data[2];
    frame_rec choice;
  endclass

  class slot_model;
    bit active;
    int pointer;
    int walked;
    int length;
    bit current_valid;
    logic [63:0] current[2];
    int frame_count;
    int repeat_count;
    bit prefetch_valid;
    int prefetch_index;
    longint prefetch_cycle;
    bit starved;

    function void clear();
      active = 0;
      pointer = 0;
      walked = 0;
      length = 0;
      current_valid = 0;
      current[0] = '0;
      current[1] = '0;
      frame_count = 0;
      repeat_count = 0;
      prefetch_valid = 0;
      prefetch_index = 0;
      prefetch_cycle = 0;
      starved = 0;
    endfunction

    function new();
      clear();
    endfunction
  endclass

  // reference model of one port

  class port_model;
    int port;
    sched_mem memory;

    // registers
    bit port_en;
    bit sched_en;
    bit armed [RULES];
    logic [2:0] action [RULES];
    logic [7:0] code [RULES];
    logic [31:0] mask [RULES];
    logic [7:0] list_start [RULES];
    logic [7:0] list_length [RULES];
    slot_model slot [RULES];

    // counters and their history
    // The simulator (Verilator 5.046) loses pushes into an array of queues whose size is
    // not a power of two, so the history arrays have 16 entries.
    logic [47:0] count [COUNTERS];
    longint last_bump [COUNTERS];
    longint history_cycle [16][$];
    logic [47:0] history_value [16][$];
    bit unchecked [COUNTERS];
    logic [47:0] capture[$];

    // decoder
    bit await_start;
    bit blank;
    bit draining;
    bit in_frame;
    frame_rec open_frame;
    int idle_run;
    longint word_count;
    int frame_ids;

    // merge
    frame_rec fill_frame;
    bit pending_code;
    logic [6:0] pending_code_value;
    frame_rec pending_code_frame;

    word_rec waiting[$];
    expected_word expected[$];

    // statistics
    longint offered_frames;
    longint selected_frames;
    longint undecided_frames;
    longint state_cycle;

    function new(int number, sched_mem mem);
      port = number;
      memory = mem;
      for (int s = 0; s < RULES; s++) slot[s] = new();
      frame_ids = 0;
      offered_frames = 0;
      selected_frames = 0;
      undecided_frames = 0;
      reset(0);
    endfunction

    function void reset(longint cycle);
      port_en = 1;
      sched_en = 0;
      for (int r = 0; r < RULES; r++) begin
        armed[r] = 0;
        action[r] = '0;
        code[r] = '0;
        mask[r] = '0;
        list_start[r] = '0;
        list_length[r] = '0;
        slot[r].clear();
      end
      for (int i = 0; i < COUNTERS; i++) begin
        set_count(i, '0, cycle);
        unchecked[i] = 0;
        last_bump[i] = -1;
      end
      capture.delete();
      capture.push_back('0);
      restart();
      blank = 0;
      draining = 0;
      waiting.delete();
      expected.delete();
      state_cycle = cycle;
    endfunction

    // frame, crc, merge and decoder state, cleared by reset and by enable
    function void restart();
      await_start = 1;
      in_frame = 0;
      open_frame = null;
      idle_run = 0;
      word_count = 0;
      fill_frame = null;
      pending_code = 0;
      pending_code_value = '0;
      pending_code_frame = null;
    endfunction

    // counters

    function void set_count(int i, logic [47:0] value, longint cycle);
      if (i != CNT_FRAMES) value[47:32] = '0;
      count[i] = value;
      history_cycle[i].push_back(cycle);
      history_value[i].push_back(value);
    endfunction

    function void bump(int i, longint cycle);
      set_count(i, count[i] + 1, cycle);
      last_bump[i] = cycle;
    endfunction

    // latest cycle up to the given one in which the counter held the value, or -1
    function longint held_at(int i, logic [31:0] value, longint last);
      for (int k = history_cycle[i].size() - 1; k >= 0; k--) begin
        if (history_cycle[i][k] <= last && history_value[i][k][31:0] == value) begin
          return (k + 1 < history_cycle[i].size()) ? history_cycle[i][k+1] - 1 : last;
        end
      end
      return -1;
    endfunction

    function logic [47:0] count_at(int i, longint cycle);
      for (int k = history_cycle[i].size() - 1; k >= 0; k--) begin
        if (history_cycle[i][k] <= cycle) return history_value[i][k];
      end
      return '0;
    endfunction

    function void counts_in(int i, longint first, longint last, ref logic [47:0] found[$]);
      found.delete();
      found.push_back(count_at(i, first));
      for (int k = 0; k < history_cycle[i].size(); k++) begin
        if (history_cycle[i][k] > first && history_cycle[i][k] <= last) found.push_back(history_value[i][k]);
      end
    endfunction

    // slots

    function bit rule_usable(logic [63:0] e);
      return e[18:16] < RULES && armed[e[18:16]];
    endfunction

    function void update_activity(longint cycle);
      bit any_armed;
      bit active;
      any_armed = 0;
      for (int r = 0; r < RULES; r++) any_armed |= armed[r];
      active = port_en && sched_en && any_armed;
      for (int s = 0; s < RULES; s++) begin
        if (active && !slot[s].active) begin
          slot[s].clear();
          slot[s].active = 1;
          slot[s].pointer = list_start[s];
          slot[s].length = list_length[s];
          refill(s, cycle);
        end else if (!active && slot[s].active) begin
          slot[s].clear();
        end
      end
    endfunction

    function void make_current(int s, int index, longint fetched, longint cycle);
      logic [63:0] found[$];
      slot_model sl;
      sl = slot[s];
      if (!memory.candidates(index, fetched, fetched + FETCH_CYCLES, found)) begin
        fail($sformatf("bench: port %0d slot %0d fetches entry %0d before it is written", port, s, index));
        if (found.size() == 0) found.push_back('0);
      end
      if (found.size() > 2) fail($sformatf("bench: port %0d entry %0d has more than two candidates", port, index));
      if (found.size() == 1) found.push_back(found[0]);
      if (rule_usable(found[0]) != rule_usable(found[1]) || entry_interval(found[0]) != entry_interval(found[1])
          || entry_repeat(found[0]) != entry_repeat(found[1])) begin
        fail($sformatf("bench: port %0d entry %0d alternatives differ in more than rule and offset", port, index));
      end
      if (!rule_usable(found[0])) begin
        bump(CNT_SKIPPED, cycle);
        return;
      end
      sl.current_valid = 1;
      sl.current[0] = found[0];
      sl.current[1] = found[1];
      sl.frame_count = entry_interval(found[0]);
      sl.repeat_count = entry_repeat(found[0]);
    endfunction

    function void fetch_pointer(int s, longint cycle);
      logic [63:0] found[$];
      slot_model sl;
      int limit;
      sl = slot[s];
      void'(memory.candidates(sl.pointer, cycle, cycle + FETCH_CYCLES, found));
      if (found.size() == 0) begin
        fail($sformatf("bench: port %0d slot %0d walks into unwritten entry %0d", port, s, sl.pointer));
        found.push_back('0);
      end
      sl.walked++;
      limit = (sl.length == 0) ? 256 : sl.length;
      if (found[0][49] || sl.walked >= limit) begin
        sl.pointer = list_start[s];
        sl.length = list_length[s];
        sl.walked = 0;
      end else begin
        sl.pointer = (sl.pointer + 1) % 256;
      end
    endfunction

    function void refill(int s, longint cycle);
      slot_model sl;
      int guard;
      int index;
      sl = slot[s];
      guard = 0;
      while (sl.active && !sl.starved) begin
        guard++;
        if (guard > 600) begin
          sl.starved = 1;
          unchecked[CNT_SKIPPED] = 1;
          break;
        end
        if (!sl.current_valid && sl.prefetch_valid) begin
          sl.prefetch_valid = 0;
          make_current(s, sl.prefetch_index, sl.prefetch_cycle, cycle);
        end else if (!sl.current_valid || !sl.prefetch_valid) begin
          index = sl.pointer;
          fetch_pointer(s, cycle);
          if (!sl.current_valid) begin
            make_current(s, index, cycle, cycle);
          end else begin
            sl.prefetch_valid = 1;
            sl.prefetch_index = index;
            sl.prefetch_cycle = cycle;
          end
        end else begin
          break;
        end
      end
    endfunction

    function logic [31:0] slot_status(int s);
      slot_model sl;
      sl = slot[s];
      if (!sl.active) return '0;
      return {21'b0, 1'b0, sl.prefetch_valid, sl.current_valid, sl.pointer[7:0]};
    endfunction

    // offer of a new frame to the slots, and its change plan
    function void offer(frame_rec f, longint cycle);
      int sel_slot[$];
      logic [63:0] sel_entry[2][$];
      int both;
      f.offered = 1;
      offered_frames++;
      for (int s = 0; s < RULES; s++) begin
        slot_model sl;
        sl = slot[s];
        if (!sl.active) continue;
        if (!sl.current_valid) begin
          bump(CNT_UNDERRUN, cycle);
          continue;
        end
        sl.frame_count--;
        if (sl.frame_count == 0) begin
          sel_slot.push_back(s);
          sel_entry[0].push_back(sl.current[0]);
          sel_entry[1].push_back(sl.current[1]);
          sl.frame_count = entry_interval(sl.current[0]);
          sl.repeat_count--;
          if (sl.repeat_count == 0) begin
            sl.current_valid = 0;
            refill(s, cycle);
          end
        end
      end
      for (int a = 0; a < 2; a++) begin
        plan_rec p;
        p = new();
        foreach (sel_slot[k]) begin
          logic [63:0] e;
          int r;
          int offset;
          e = sel_entry[a][k];
          r = e[18:16];
          offset = e[32:19];
          if (r >= RULES || !armed[r]) continue;
          p.injected |= 1 << r;
          case (action[r])
            3'd0: begin
              p.flip = 1;
              p.flip_mask ^= mask[r];
            end
            3'd1: begin
              p.bbt_offset.push_back(offset);
              p.bbt_code.push_back(code[r]);
            end
            3'd2: begin
              if (!p.bcc) begin
                p.bcc = 1;
                p.bcc_code = code[r][6:0];
              end
            end
            3'd3, 3'd4: begin
              if (!p.trunc || offset < p.trunc_n) begin
                p.trunc = 1;
                p.trunc_n = offset;
                p.trunc_mask = (action[r] == 3'd4) ? mask[r] : '0;
              end
            end
            default: ;
          endcase
        end
        f.plan[a] = p;
      end
      f.ambiguous = f.plan[0].injected != f.plan[1].injected || f.plan[0].flip_mask != f.plan[1].flip_mask
                    || f.plan[0].bbt_offset.size() != f.plan[1].bbt_offset.size();
      foreach (f.plan[0].bbt_offset[k]) begin
        if (k < f.plan[1].bbt_offset.size()) begin
          if (f.plan[0].bbt_offset[k] != f.plan[1].bbt_offset[k] || f.plan[0].bbt_code[k] != f.plan[1].bbt_code[k]) f.ambiguous = 1;
        end
      end
      if (f.plan[0].trunc != f.plan[1].trunc || f.plan[0].trunc_n != f.plan[1].trunc_n || f.plan[0].bcc != f.plan[1].bcc
          || f.plan[0].bcc_code != f.plan[1].bcc_code) begin
        fail($sformatf("bench: port %0d frame %0d alternatives differ in a truncation or control code", port, f.id));
      end
      both = f.plan[0].injected & f.plan[1].injected;
      f.deferred[0] = f.plan[0].injected & ~both;
      f.deferred[1] = f.plan[1].injected & ~both;
      for (int r = 0; r < RULES; r++) if (both[r]) bump(CNT_INJ + r, cycle);
      if (f.plan[0].injected != 0) selected_frames++;
      if (f.ambiguous) undecided_frames++;
    endfunction

    function void resolve(frame_rec f, int a, longint cycle);
      if (f.resolved < 0) begin
        f.resolved = a;
        for (int r = 0; r < RULES; r++) if (f.deferred[a][r]) bump(CNT_INJ + r, cycle);
      end else if (f.resolved != a) begin
        fail($sformatf("port %0d cycle %0d: frame %0d shows changes of two different schedule entries", port, cycle, f.id));
      end
    endfunction

    // decoder

    function void add_bytes(frame_rec f, block_t b, int first, int count, longint word);
      for (int i = 0; i < count; i++) begin
        f.bytes.push_back(b[2+8*(first+i) +: 8]);
        f.byte_word.push_back(word);
      end
    endfunction

    function void mark_bad(frame_rec f, longint word);
      if (f.bad_word > word) f.bad_word = word;
    endfunction

    function void start_frame(word_rec w, int b, longint cycle);
      frame_rec f;
      f = new(frame_ids, w.index);
      frame_ids++;
      w.owner[b] = f;
      in_frame = 1;
      open_frame = f;
      bump(CNT_FRAMES, cycle);
    endfunction

    function void accept(word_t data, longint cycle);
      word_rec w;
      bit block_error;
      frame_rec f;
      int j;
      w = new();
      w.index = word_count;
      w.cycle = cycle;
      word_count++;
      block_error = 0;
      for (int b = 0; b < 8; b++) begin
        w.blocks[b] = data[66*b +: 66];
        w.replaced[b] = 0;
        w.owner[b] = null;
        w.first_byte[b] = -1;
        w.kind[b] = classify(w.blocks[b], j);
        w.term_j[b] = j;
      end
      for (int b = 0; b < 8; b++) begin
        if (blank) begin
          w.replaced[b] = 1;
          continue;
        end
        if (await_start) begin
          if (w.kind[b] != CLS_START) begin
            w.replaced[b] = 1;
            continue;
          end
          await_start = 0;
        end
        if (!in_frame) begin
          case (w.kind[b])
            CLS_START: start_frame(w, b, cycle);
            CLS_IDLE, CLS_CTRL, CLS_OSET: ;
            default: block_error = 1;
          endcase
        end else begin
          f = open_frame;
          w.owner[b] = f;
          case (w.kind[b])
            CLS_DATA: begin
              w.first_byte[b] = f.bytes.size();
              add_bytes(f, w.blocks[b], 0, 8, w.index);
            end
            CLS_TERM: begin
              w.first_byte[b] = f.bytes.size();
              add_bytes(f, w.blocks[b], 1, w.term_j[b], w.index);
              f.closed = 1;
              f.close_word = w.index;
              in_frame = 0;
              open_frame = null;
              if (f.bytes.size() < 64) begin
                bump(CNT_RUNT, cycle);
                mark_bad(f, w.index);
              end else if (f.bad_word == NEVER) begin
                f.well_formed = 1;
                if (crc_state(f.bytes, f.bytes.size()) != RESIDUE) bump(CNT_FCS_ERR, cycle);
              end
              if (draining) begin
                draining = 0;
                blank = 1;
                state_cycle = cycle;
              end
            end
            CLS_START: begin
              block_error = 1;
              mark_bad(f, w.index);
              start_frame(w, b, cycle);
            end
            default: begin
              block_error = 1;
              mark_bad(f, w.index);
            end
          endcase
        end
      end
      if (block_error) bump(CNT_BLOCK_ERR, cycle);
      if (in_frame) begin
        if (open_frame.start_word == w.index) offer(open_frame, cycle);
      end
      idle_run = 0;
      if (waiting.size() != 0) begin
        word_rec previous;
        previous = waiting.pop_front();
        if (cycle - previous.cycle - 1 > LOOKAHEAD) fail($sformatf("bench: port %0d look-ahead bookkeeping", port));
        modify(previous);
      end
      waiting.push_back(w);
    endfunction

    // one cycle of the port, after any accepted word of the cycle
    function void tick(longint cycle, bit accepted);
      if (!accepted && in_frame) begin
        idle_run++;
        if (idle_run == LOOKAHEAD) bump(CNT_GAP, cycle);
      end
      if (waiting.size() != 0) begin
        if (cycle - waiting[0].cycle > LOOKAHEAD) modify(waiting.pop_front());
      end
    endfunction

    // injection

    function void decide_truncation(frame_rec f, longint word);
      int n;
      longint cut_word;
      longint end_word;
      bit made;
      n = f.plan[0].trunc_n;
      if (n == 0) cut_word = f.start_word;
      else if (f.bytes.size() >= n) cut_word = f.byte_word[n-1];
      else return;
      if (cut_word != word) return;
      made = 0;
      if (f.bytes.size() > n + 4) begin
        end_word = f.byte_word[n+4];
        made = (end_word == word || end_word == word + 1) && f.bad_word > end_word;
      end
      f.trunc_state = made ? 1 : 2;
      if (made) f.new_fcs = ~crc_state(f.bytes, n) ^ f.plan[0].trunc_mask;
    endfunction

    function word_t merge(word_rec w, int a);
      word_t out;
      for (int b = 0; b < 8; b++) begin
        block_t x;
        frame_rec f;
        int kind;
        bit done;
        x = w.blocks[b];
        f = w.owner[b];
        kind = w.kind[b];
        done = 0;
        if (w.replaced[b]) begin
          x = IDLE_BLOCK;
          pending_code = 0;
          done = 1;
        end
        if (!done && fill_frame != null) begin
          if (kind == CLS_START) begin
            fill_frame = null;
          end else begin
            if (kind == CLS_TERM && f == fill_frame) fill_frame = null;
            x = IDLE_BLOCK;
            if (pending_code) begin
              if (pending_code_frame.bad_word > w.index) x[16:10] = pending_code_value;
              pending_code = 0;
            end
            done = 1;
          end
        end
        if (!done && pending_code) begin
          pending_code = 0;
          if ((kind == CLS_IDLE || kind == CLS_CTRL) && pending_code_frame.bad_word > w.index) begin
            x[16:10] = pending_code_value;
            done = 1;
          end
        end
        if (!done && f != null && (kind == CLS_DATA || kind == CLS_TERM)) begin
          if (f.offered && f.bad_word > w.index) x = change_block(w, b, f, a);
        end
        out[66*b +: 66] = x;
      end
      return out;
    endfunction

    function block_t change_block(word_rec w, int b, frame_rec f, int a);
      block_t x;
      plan_rec p;
      bit made;
      bit is_term;
      int n;
      int first;
      int last;
      int bytes_out;
      int term_j;
      int new_term;
      int relative;
      x = w.blocks[b];
      p = f.plan[(f.resolved >= 0) ? f.resolved : a];
      made = f.trunc_state == 1;
      n = p.trunc_n;
      first = w.first_byte[b];
      bytes_out = (w.kind[b] == CLS_DATA) ? 8 : w.term_j[b];
      is_term = w.kind[b] == CLS_TERM;
      term_j = w.term_j[b];

      // truncation with its new fcs, terminate and fill
      if (made && first + 8 > n) begin
        new_term = (n + 4) / 8;
        relative = first / 8;
        if (relative < new_term) begin
          for (int i = 0; i < 8; i++) begin
            if (first + i >= n && first + i < n + 4) x[2+8*i +: 8] = f.new_fcs[8*(first+i-n) +: 8];
          end
        end else if (relative == new_term) begin
          logic [55:0] d;
          d = '0;
          term_j = (n + 4) % 8;
          for (int i = 0; i < term_j; i++) begin
            d[8*i +: 8] = (first + i < n) ? f.bytes[first+i] : f.new_fcs[8*(first+i-n) +: 8];
          end
          x = term_block(term_j, d);
          if (!is_term) fill_frame = f;
          is_term = 1;
          bytes_out = term_j;
        end else begin
          fail($sformatf("bench: port %0d frame %0d block past the new terminate", port, f.id));
        end
      end

      // fcs flips of a frame that ends well formed
      if (!made && p.flip && f.well_formed && (f.close_word == w.index || f.close_word == w.index + 1)) begin
        last = f.bytes.size();
        for (int i = 0; i < bytes_out; i++) begin
          if (first + i >= last - 4) begin
            if (is_term) x[10+8*i +: 8] ^= p.flip_mask[8*(first+i-last+4) +: 8];
            else x[2+8*i +: 8] ^= p.flip_mask[8*(first+i-last+4) +: 8];
          end
        end
      end

      // bad block type, lowest slot first
      for (int k = 0; k < p.bbt_offset.size(); k++) begin
        int offset;
        offset = p.bbt_offset[k];
        if (made && offset >= n) continue;
        if (offset >= first && offset < first + bytes_out) begin
          if (!is_term) x[1:0] = 2'b01;
          x[9:2] = p.bbt_code[k];
          break;
        end
      end

      // bad control code after the last data byte
      if (f.plan[0].bcc && is_term && (made || (f.well_formed && f.close_word == w.index))) begin
        if (term_j <= 6) begin
          x[17+7*term_j +: 7] = f.plan[0].bcc_code;
        end else begin
          pending_code = 1;
          pending_code_value = f.plan[0].bcc_code;
          pending_code_frame = f;
        end
      end
      return x;
    endfunction

    function void modify(word_rec w);
      frame_rec choice;
      expected_word e;
      bit saved_pending;
      logic [6:0] saved_value;
      frame_rec saved_fill;
      frame_rec saved_frame;
      choice = null;
      for (int b = 0; b < 8; b++) begin
        frame_rec f;
        f = w.owner[b];
        if (f == null) continue;
        if (!f.offered) continue;
        if (f.plan[0].trunc && f.trunc_state == 0) decide_truncation(f, w.index);
        if (f.ambiguous && f.resolved < 0) begin
          if (choice != null && choice != f) fail($sformatf("bench: port %0d two undecided frames in one word", port));
          choice = f;
        end
      end
      e = new();
      e.due = w.cycle + LATENCY;
      e.choice = choice;
      saved_pending = pending_code;
      saved_value = pending_code_value;
      saved_fill = fill_frame;
      saved_frame = pending_code_frame;
      if (choice != null) begin
        e.data[1] = merge(w, 1);
        pending_code = saved_pending;
        pending_code_value = saved_value;
        fill_frame = saved_fill;
        pending_code_frame = saved_frame;
      end
      e.data[0] = merge(w, 0);
      if (choice == null) e.data[1] = e.data[0];
      expected.push_back(e);
    endfunction

    // registers seen over the ring

    function logic [31:0] status();
      if (port_en && !draining) return 32'h1;
      if (draining) return 32'h3;
      return 32'h4;
    endfunction

    function logic [31:0] read_value(int addr);
      if (addr == 'h0000) return {30'b0, sched_en, port_en};
      if (addr == 'h0001) return status();
      for (int r = 0; r < RULES; r++) begin
        if (addr == 'h10 + 2*r) return {16'b0, code[r], 4'b0, action[r], armed[r]};
        if (addr == 'h11 + 2*r) return mask[r];
        if (addr == 'h20 + 2*r) return {16'b0, list_length[r], list_start[r]};
        if (addr == 'h21 + 2*r) return slot_status(r);
      end
      return '0;
    endfunction

    function int counter_index(int addr);
      if (addr == 'h40) return CNT_FRAMES;
      if (addr >= 'h42 && addr < 'h41 + COUNTERS) return addr - 'h41;
      return -1;
    endfunction

    function void check_read(int addr, logic [31:0] got, longint sent, longint answered, string where);
      int i;
      logic [47:0] found[$];
      logic [47:0] frames[$];
      bit hit;
      i = counter_index(addr);
      if (i >= 0) begin
        counts_in(i, sent - CAPTURE_SLACK, answered, found);
        hit = 0;
        foreach (found[k]) if (found[k][31:0] == got) hit = 1;
        if (!hit && !unchecked[i]) begin
          fail($sformatf("%s: port %0d %s read 0x%08h, expected 0x%08h (request entered in cycle %0d; the count held that value last in cycle %0d)",
                         where, port, counter_name(i), got, found[found.size()-1][31:0], sent, held_at(i, got, answered)));
        end
        counts_in(CNT_FRAMES, sent - CAPTURE_SLACK, answered, frames);
        capture.delete();
        foreach (frames[k]) if (i != CNT_FRAMES || frames[k][31:0] == got) capture.push_back(frames[k]);
        if (capture.size() == 0) capture = frames;
        return;
      end
      if (addr == 'h41) begin
        hit = 0;
        foreach (capture[k]) if ({16'b0, capture[k][47:32]} == got) hit = 1;
        if (!hit) begin
          fail($sformatf("%s: port %0d CNT_FRAMES_HI read 0x%08h, expected 0x%08h", where, port, got, {16'b0, capture[0][47:32]}));
        end
        return;
      end
      // an inactive slot may show its START as the next fetch
      for (int r = 0; r < RULES; r++) begin
        if (addr == 'h21 + 2*r && !slot[r].active && got == {24'b0, list_start[r]}) return;
      end
      if (got != read_value(addr)) begin
        fail($sformatf("%s: port %0d register 0x%04h read 0x%08h, expected 0x%08h", where, port, addr, got, read_value(addr)));
      end
    endfunction

    function void enable(longint cycle);
      port_en = 1;
      restart();
      blank = 0;
      draining = 0;
      for (int s = 0; s < RULES; s++) slot[s].clear();
      state_cycle = cycle;
    endfunction

    function void write(int addr, logic [31:0] data, longint sent, longint cycle);
      int i;
      i = counter_index(addr);
      if (addr == 'h0000) begin
        if (port_en && !data[0]) begin
          port_en = 0;
          if (in_frame) draining = 1;
          else blank = 1;
          state_cycle = cycle;
        end else if (!port_en && data[0]) begin
          enable(cycle);
        end
        sched_en = data[1];
        update_activity(cycle);
        return;
      end
      for (int r = 0; r < RULES; r++) begin
        if (addr == 'h10 + 2*r) begin
          armed[r] = data[0];
          action[r] = data[3:1];
          code[r] = data[15:8];
          update_activity(cycle);
        end
        if (addr == 'h11 + 2*r) mask[r] = data;
        if (addr == 'h20 + 2*r) begin
          list_start[r] = data[7:0];
          list_length[r] = data[15:8];
        end
      end
      if (i >= 0 || addr == 'h41) begin
        int c;
        logic [47:0] value;
        c = (i >= 0) ? i : CNT_FRAMES;
        if (last_bump[c] >= sent - CAPTURE_SLACK) begin
          fail($sformatf("bench: port %0d %s moved while it was loaded", port, counter_name(c)));
        end
        value = count[c];
        if (addr == 'h41) value[47:32] = data[15:0];
        else value[31:0] = data;
        set_count(c, value, cycle);
      end
    endfunction

    function longint next_due();
      if (expected.size() == 0) return NEVER;
      return expected[0].due;
    endfunction

    function bit idle();
      return waiting.size() == 0 && expected.size() == 0;
    endfunction
  endclass

  class ring_txn;
    byte unsigned bytes[$];
    bit sops[$];
    bit write;
    int node;
    int addr;
    logic [31:0] data;
    logic [7:0] op;
    bit respond;
    bit check;
    bit at_send;
    longint sent;
    longint finished;
    longint answered;
    bit done;
    logic [31:0] got;
    int entry_index;
    int entry_position;

    function new(bit is_write, int node_number, int address, logic [31:0] value, logic [7:0] op_bits);
      write = is_write;
      node = node_number;
      addr = address;
      data = value;
      op = {op_bits[7:1], is_write};
      respond = 1;
      check = 1;
      at_send = 0;
      sent = 0;
      finished = 0;
      answered = 0;
      done = 0;
      got = '0;
      entry_index = -1;
      entry_position = -1;
      bytes = '{op, 8'(node_number & 'h7f), 8'(address >> 8), 8'(address), value[31:24], value[23:16], value[15:8], value[7:0]};
      sops = '{1, 0, 0, 0, 0, 0, 0, 0};
    endfunction
  endclass

endpackage
