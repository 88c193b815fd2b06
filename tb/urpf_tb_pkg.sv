package urpf_tb_pkg;

  // CONSTANTS
  localparam logic [7:0] RING_ID = 8'h2A;
  localparam int LATENCY = 15;
  localparam int MACROS = 11;
  localparam int NODES = 3;
  localparam int MUTABLE_ROOTS = 20;
  localparam int SETS = 24;
  localparam int PEND_DEPTH = 4096;
  localparam int TXN_DEPTH = 4096;
  localparam int FIFO_DEPTH = 32;
  localparam int HISTORY_DEPTH = 8192;
  localparam int HOT_DEPTH = 16;
  localparam int RESPONSE_DEPTH = 256;
  localparam int RESET_CYCLES = 32;
  localparam int RING_RESET_CYCLES = 8;
  localparam int ZEROING_CYCLES = 64;
  localparam int INT_MAX = 32'h7fffffff;

  localparam logic [15:0] REG_ENABLE = 16'h0001;
  localparam logic [15:0] REG_WAIT = 16'h0002;
  localparam logic [15:0] REG_COMMITS = 16'h0003;
  localparam logic [15:0] REG_DISCARDS = 16'h0004;
  localparam logic [15:0] REG_ERROR = 16'h0005;
  localparam logic [15:0] REG_LEVEL = 16'h0006;
  localparam logic [15:0] REG_FOREIGN = 16'h0010;
  localparam logic [15:0] REG_ENTRY = 16'h0014;
  localparam logic [15:0] REG_FORCED = 16'h0018;
  localparam logic [15:0] REG_DROP = 16'h0200;

  localparam int STATUS_DROPPED = -1;
  localparam int STATUS_GOOD = 0;
  localparam int STATUS_PENDING = 1;
  localparam int STATUS_BUSY = 2;
  localparam int STATUS_ERROR = 3;

  localparam int ADDRESS_UNKNOWN = 0;
  localparam int ADDRESS_RW = 1;
  localparam int ADDRESS_RO = 2;
  localparam int ADDRESS_DROP_LO = 3;
  localparam int ADDRESS_DROP_HI = 4;

  localparam int VIEW_OUT = 0;
  localparam int VIEW_IN = 1;
  localparam int VIEW_UNSURE = 2;

  localparam int PROFILE_MIXED = 0;
  localparam int PROFILE_CHECKED = 1;
  localparam int PROFILE_DROP_FIXED = 2;
  localparam int PROFILE_DROP_ROTATE = 3;
  localparam int PROFILE_BOUNDARY = 4;
  localparam int PROFILE_UNCHECKED = 5;
  localparam int PROFILE_SCRIPT = 6;
  localparam int PROFILE_REPEAT = 7;
  localparam int PROFILE_FOCUS = 8;
  localparam int PROFILE_DECIDED = 9;

  localparam int VECTOR_DEPTH = 4096;
  localparam int SCRIPT_DEPTH = 1024;

  // the ring side sees rst_n through a synchronizer, so accesses this close to an edge may go either way
  localparam real RESET_MARGIN_NS = 21.0;

  class urpf_tb_model;

    // PORT VALUES AND CLOCK EVENTS, FROM THE BENCH MODULE
    real period_ns = 1.0;
    real ring_half_ns = 2.5;
    realtime now_ns = 0.0;
    logic [63:0] random_state = 64'h9e3779b97f4a7c15;
    event core_tick;
    event ring_tick;
    logic in_vrd_valid [4];
    logic [23:0] in_vrd_data [4];
    logic in_upd_ready;
    logic in_ring_out_valid;
    logic [33:0] in_ring_out_data;
    logic out_req_valid [4];
    logic [63:0] out_req_data [4];
    logic out_upd_valid = 1'b0;
    logic [63:0] out_upd_data = 64'd0;
    logic out_rst_n = 1'b1;
    logic out_ring_in_valid = 1'b0;
    logic [33:0] out_ring_in_data = 34'd0;
    logic out_ring_rst_n = 1'b1;

    // CONSTRUCTOR
    function new();
      for (int port = 0; port < 4; port++) begin
        request_rate[port] = 0;
        request_profile[port] = PROFILE_MIXED;
        drop_row[port] = 0;
        fifo_head[port] = 0;
        fifo_count[port] = 0;
        version_min[port] = 0;
        enable_current[port] = 1'b0;
        enable_old[port] = 1'b0;
        enable_new[port] = 1'b0;
        enable_stable_cycle[port] = 0;
        enable_seen_new[port] = 1'b0;
        foreign_count[port] = 0;
        entry_count[port] = 0;
        forced_count[port] = 0;
        first_verdict_cycle[port] = -1;
        last_forced_cycle[port] = -1;
        last_forced_request[port] = -1;
        script_count[port] = 0;
        script_next[port] = 0;
        focus_root[port] = 0;
        focus_after[port] = 0;
        focus_switch[port] = INT_MAX;
        for (int row = 0; row < 64; row++) drop_count[port][row] = 0;
      end
      for (int macro = 0; macro < MACROS; macro++) begin
        for (int row = 0; row < 256; row++) begin
          last_write[macro][row] = 0;
          row_defined[macro][row] = 1'b0;
          row_dirty[macro][row] = 1'b0;
          row_protected[macro][row] = 1'b0;
          base_row[macro][row] = 256'd0;
          current_row[macro][row] = 256'd0;
          generated_row[macro][row] = 256'd0;
        end
      end
      for (int drop = 0; drop < 2; drop++) begin
        for (int reason = 0; reason < 8; reason++) reason_count[drop][reason] = 0;
      end
    endfunction

    // RESULT
    bit failed = 1'b0;

    function void fail(string message);
      if (!failed) begin
        failed = 1'b1;
        $display("BENCH FAIL: %s (core cycle %0d, ring cycle %0d, time %0t)", message, core_cycle, ring_cycle, now_ns);
      end
      $finish;
    endfunction

    function void note(string text);
      $display("[core cycle %0d] %s", core_cycle, text);
    endfunction

    // RANDOM NUMBERS
    function logic [31:0] random_word();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 7);
      random_state = random_state ^ (random_state << 17);
      return random_state[63:32];
    endfunction

    function int random_below(int limit);
      return int'(random_word() % limit);
    endfunction

    // CORE SIDE STATE
    int core_cycle = -1;
    bit rst_drive = 1'b1;
    bit rst_level = 1'b1;
    bit core_checks_on = 1'b0;
    int rst_fall_cycle = -1000;
    int rst_rise_cycle = -2000;
    realtime rst_fall_ns = -1000.0;
    realtime rst_rise_ns = -2000.0;
    int rst_fall_count = 0;
    int first_take_cycle = -1;
    int first_verdict_cycle [4];

    // outstanding requests per port, oldest first
    logic [63:0] fifo_request [4][FIFO_DEPTH];
    int fifo_cycle [4][FIFO_DEPTH];
    int unsigned fifo_version [4][FIFO_DEPTH];
    bit fifo_enable_old [4][FIFO_DEPTH];
    bit fifo_enable_new [4][FIFO_DEPTH];
    bit fifo_enable_switch [4][FIFO_DEPTH];
    bit fifo_force_ok [4][FIFO_DEPTH];
    bit fifo_script [4][FIFO_DEPTH];
    logic [23:0] fifo_expect [4][FIFO_DEPTH];
    int fifo_head [4];
    int fifo_count [4];

    // request stimulus
    int request_rate [4];
    int request_profile [4];
    int drop_row [4];
    int port_rows = 64;  // counter rows of a port, IF_COUNT / 4
    int avoid_root = -1;
    int avoid_second = -1;

    // scripted requests with their expected verdicts
    logic [63:0] script_request [4][SCRIPT_DEPTH];
    logic [23:0] script_verdict [4][SCRIPT_DEPTH];
    int script_count [4];
    int script_next [4];
    logic [63:0] repeat_request [4];
    logic [23:0] repeat_verdict [4];

    // one root, then another from a given cycle on
    int focus_root [4];
    int focus_after [4];
    int focus_switch [4];

    // model vectors as read from a file
    logic [63:0] vector_words [VECTOR_DEPTH];

    // statistics
    int max_latency = 0;
    longint verdict_total = 0;
    bit measure_on = 1'b0;
    longint measure_verdicts = 0;
    longint measure_cycles = 0;
    int reason_count [2][8];

    // register model
    bit enable_current [4];
    bit enable_old [4];
    bit enable_new [4];
    int enable_stable_cycle [4];
    bit enable_seen_new [4];
    int wait_current = 1024;
    int wait_old = 1024;
    int wait_stable_cycle = 0;

    // expected counts since the last core reset
    int foreign_count [4];
    int entry_count [4];
    int forced_count [4];
    int last_forced_cycle [4];
    int last_forced_request [4];
    int last_beat_cycle = 0;
    longint unsigned drop_count [4][64];
    int commits_expected = 0;
    int discards_expected = 0;
    int error_expected = 0;
    longint words_taken = 0;
    int take_cycle_seen = 0;
    longint take_words_seen = 0;

    // watched drop counter history, by verdict cycle
    int watch_port = 0;
    int watch_row = 0;
    int watch_since = 0;
    longint unsigned watch_history [HISTORY_DEPTH];

    // TABLE MODEL
    // row of every macro at the oldest version still needed, at the newest accepted, and as generated
    logic [255:0] base_row [MACROS][256];
    logic [255:0] current_row [MACROS][256];
    logic [255:0] generated_row [MACROS][256];
    int unsigned last_write [MACROS][256];
    bit row_defined [MACROS][256];
    bit row_dirty [MACROS][256];
    bit row_protected [MACROS][256];
    bit pend_has [PEND_DEPTH][MACROS];
    logic [7:0] pend_row [PEND_DEPTH][MACROS];
    logic [255:0] pend_data [PEND_DEPTH][MACROS];
    int unsigned version_base = 0;
    int unsigned version_top = 0;
    int unsigned version_min [4];
    int resync_cycle = 0;
    int unsigned resync_version = 0;
    int unsigned quiet_version = 0;

    // trie plan
    logic [10:0] node_base [5][NODES];
    int load_rows [MACROS][64];
    int load_count [MACROS];
    int mutable_root [MUTABLE_ROOTS];
    int set_list [SETS];
    int root_empty;
    int root_reserved;
    int root_deep;
    logic [31:0] deep_source [4];
    logic [31:0] hot_source [HOT_DEPTH];
    int hot_count = 0;
    int hot_next = 0;

    // walk scratch
    int path_length;
    int path_level [5];
    logic [10:0] path_index [5];
    logic [15:0] path_entry [5];

    // UPDATE STREAM
    logic [63:0] update_word_queue [$];
    int update_tag_queue [$];
    int update_rate = 100;
    bit feed_on = 1'b0;
    int feed_depth = 64;
    int feed_interval = 0;
    int feed_next_cycle = 0;

    int txn_error [TXN_DEPTH];
    bit txn_has [TXN_DEPTH][MACROS];
    logic [7:0] txn_row [TXN_DEPTH][MACROS];
    logic [255:0] txn_data [TXN_DEPTH][MACROS];
    int txn_next = 0;
    int txn_take_cycle [TXN_DEPTH];
    logic [63:0] build_words [$];
    int build_id = 0;

    // RING SIDE STATE
    int ring_cycle = -1;
    bit ring_rst_drive = 1'b1;
    bit ring_rst_level = 1'b1;
    bit ring_checks_on = 1'b0;
    int ring_fall_cycle = -1000;
    int ring_rise_cycle = -2000;
    int ring_reset_count = 0;
    int filler_rate = 50;
    bit ring_strict = 1'b1;
    logic [35:0] ring_tx_queue [$];

    // input of the previous ring cycle
    bit last_in_valid = 1'b0;
    logic [33:0] last_in_data = 34'd0;
    bit last_in_dropped = 1'b1;
    bit last_in_ours = 1'b0;
    int last_in_sequence = 0;
    realtime last_in_time = 0.0;

    // packet whose command response has left
    bit packet_open = 1'b0;
    bit packet_write = 1'b0;
    logic [15:0] packet_address = 16'd0;
    int packet_status = 0;
    int packet_sequence = 0;
    realtime packet_time = 0.0;

    int ring_sequence_pushed = 0;
    int ring_sequence_driven = 0;
    int ring_sequence_done = 0;
    int response_status [RESPONSE_DEPTH];
    logic [31:0] response_data [RESPONSE_DEPTH];
    int command_core_cycle [RESPONSE_DEPTH];
    realtime command_time [RESPONSE_DEPTH];
    int busy_seen = 0;

    // ring side protocol model
    bit model_read_busy = 1'b0;
    logic [15:0] model_read_address = 16'd0;
    realtime model_read_start = 0.0;
    bit model_write_busy = 1'b0;
    bit model_unsure = 1'b0;
    int model_seen_fall = 0;

    // sequencer view of the registers
    int register_enable = 0;
    int register_wait = 1024;

    // ENCODING
    function logic [63:0] header_word(int macro, int row);
      logic [63:0] word;
      word = 64'd0;
      word[36] = 1'b1;
      word[35:32] = 4'(macro);
      word[7:0] = 8'(row);
      return word;
    endfunction

    function logic [63:0] data_word(int macro, logic [31:0] chunk);
      logic [63:0] word;
      word = 64'd0;
      word[35:32] = 4'(macro);
      word[31:0] = chunk;
      return word;
    endfunction

    function int chunk_count(int macro);
      if (macro == 0) return 1;
      if (macro <= 8) return 2;
      return 8;
    endfunction

    function logic [5:0] segment(logic [31:0] source, int level);
      return source[24 - 6 * level +: 6];
    endfunction

    function int entry_macro(int level, logic [10:0] index);
      if (level == 0) return 0;
      return 2 * level - 1 + int'(index[2]);
    endfunction

    function int entry_row(int level, logic [10:0] index);
      if (level == 0) return int'(index[7:0]);
      return int'(index[10:3]);
    endfunction

    function logic [255:0] row_mask(int macro);
      if (macro == 0) return {240'd0, 16'hffff};
      if (macro <= 8) return {192'd0, 64'hffff_ffff_ffff_ffff};
      return {256{1'b1}};
    endfunction

    function int address_class(logic [15:0] address);
      if (address == REG_ENABLE || address == REG_WAIT) return ADDRESS_RW;
      if (address >= REG_COMMITS && address <= REG_LEVEL) return ADDRESS_RO;
      if (address >= REG_FOREIGN && address <= REG_FORCED + 16'd3) return ADDRESS_RO;
      if (address >= REG_DROP && address < REG_DROP + 16'd512) begin
        if (int'(address[6:1]) >= port_rows) return ADDRESS_UNKNOWN;
        if (address[0]) return ADDRESS_DROP_HI;
        return ADDRESS_DROP_LO;
      end
      return ADDRESS_UNKNOWN;
    endfunction

    function logic [15:0] drop_address(int port, int row);
      return REG_DROP + 16'(128 * port + 2 * row);
    endfunction

    // VERSIONED TABLE
    function logic [255:0] row_at(int macro, int row, int unsigned version);
      if (!row_defined[macro][row]) fail($sformatf("bench walked into unwritten row %0d of macro %0d", row, macro));
      if (last_write[macro][row] <= version) return current_row[macro][row];
      for (int unsigned step = version; step > version_base; step--) begin
        int slot;
        slot = int'(step % PEND_DEPTH);
        if (pend_has[slot][macro] && int'(pend_row[slot][macro]) == row) return pend_data[slot][macro];
      end
      return base_row[macro][row];
    endfunction

    function logic [23:0] verdict_word(int reason, bit drop, logic [19:0] handle);
      return {3'(reason), drop, handle};
    endfunction

    // verdict of an owned request in mode 0 to 2 with the enable set, at one table version
    function logic [23:0] table_verdict(logic [63:0] request, int unsigned version);
      logic [31:0] source;
      logic [7:0] interface_id;
      logic [1:0] mode;
      logic [19:0] handle;
      logic [255:0] row;
      logic [15:0] entry;
      logic [10:0] index;
      int level;
      source = request[31:0];
      interface_id = request[39:32];
      mode = request[41:40];
      handle = request[61:42];
      row = row_at(0, int'(source[31:24]), version);
      entry = row[15:0];
      level = 0;
      for (int step = 0; step < 5; step++) begin
        case (entry[15:14])
          2'd0: return verdict_word(0, 1'b1, handle);
          2'd3: return verdict_word(4, 1'b1, handle);
          2'd2: begin
            if (level == 4) return verdict_word(4, 1'b1, handle);
            level++;
            index = entry[10:0] + 11'(segment(source, level));
            row = row_at(entry_macro(level, index), entry_row(level, index), version);
            entry = row[16 * int'(index[1:0]) +: 16];
          end
          default: begin
            if (mode == 2'd1) return verdict_word(3, 1'b0, handle);
            if (mode == 2'd0) begin
              row = row_at(9, int'(entry[5:0]), version);
              if (row[interface_id]) return verdict_word(2, 1'b0, handle);
              return verdict_word(1, 1'b1, handle);
            end
            row = row_at(10, int'(entry[5:0]), version);
            if (row[interface_id]) return verdict_word(4, 1'b0, handle);
            return verdict_word(2, 1'b1, handle);
          end
        endcase
      end
      return verdict_word(7, 1'b1, handle);
    endfunction

    function bit is_foreign(int port, logic [7:0] interface_id);
      return int'(interface_id) / port_rows != port;
    endfunction

    function void accept_transaction(int tag);
      int id;
      int slot;
      id = tag % TXN_DEPTH;
      if (txn_error[id] != 0) begin
        discards_expected++;
        error_expected = txn_error[id];
        return;
      end
      commits_expected++;
      version_top++;
      if (version_top - version_base >= PEND_DEPTH) fail("bench holds too many unresolved table versions");
      slot = int'(version_top % PEND_DEPTH);
      for (int macro = 0; macro < MACROS; macro++) begin
        pend_has[slot][macro] = txn_has[id][macro];
        if (txn_has[id][macro]) begin
          int row;
          row = int'(txn_row[id][macro]);
          pend_row[slot][macro] = txn_row[id][macro];
          pend_data[slot][macro] = txn_data[id][macro];
          current_row[macro][row] = txn_data[id][macro];
          last_write[macro][row] = version_top;
          row_defined[macro][row] = 1'b1;
          row_dirty[macro][row] = 1'b1;
        end
      end
    endfunction

    function void fold_versions();
      int unsigned target;
      target = version_min[0];
      for (int port = 1; port < 4; port++) begin
        if (version_min[port] < target) target = version_min[port];
      end
      while (version_base < target) begin
        int slot;
        version_base++;
        slot = int'(version_base % PEND_DEPTH);
        for (int macro = 0; macro < MACROS; macro++) begin
          if (pend_has[slot][macro]) base_row[macro][int'(pend_row[slot][macro])] = pend_data[slot][macro];
        end
      end
    endfunction

    // every request that enters after this point sees the newest accepted version
    function void resync();
      resync_cycle = core_cycle + 16;
      resync_version = version_top;
      quiet_version = version_top;
    endfunction

    // a core reset can leave the last commit partly written and drops queued words
    function void collapse_versions();
      for (int macro = 0; macro < MACROS; macro++) begin
        for (int row = 0; row < 256; row++) begin
          base_row[macro][row] = current_row[macro][row];
          generated_row[macro][row] = current_row[macro][row];
        end
      end
      version_base = version_top;
      for (int port = 0; port < 4; port++) version_min[port] = version_top;
      resync_version = version_top;
      quiet_version = version_top;
    endfunction

    // VERDICT CHECK
    function void check_verdict(int port, int slot, logic [23:0] verdict);
      logic [63:0] request;
      logic [19:0] handle;
      logic [1:0] mode;
      logic [7:0] interface_id;
      bit matched;
      bit matched_new;
      int unsigned version_high;
      logic [23:0] expected;
      request = fifo_request[port][slot];
      handle = request[61:42];
      mode = request[41:40];
      interface_id = request[39:32];
      version_high = fifo_version[port][slot];
      matched = 1'b0;
      matched_new = 1'b0;
      expected = 24'd0;
      if (fifo_cycle[port][slot] >= resync_cycle && version_min[port] < resync_version) version_min[port] = resync_version;
      if (fifo_script[port][slot]) begin
        expected = fifo_expect[port][slot];
        matched = verdict == expected;
        if (!matched && fifo_force_ok[port][slot] && verdict == verdict_word(5, 1'b0, handle)) begin
          matched = 1'b1;
          last_forced_cycle[port] = core_cycle;
          last_forced_request[port] = fifo_cycle[port][slot];
        end
      end
      for (int candidate = 0; candidate < 2 && !matched && !fifo_script[port][slot]; candidate++) begin
        bit enable;
        bit is_new;
        if (candidate == 0) begin
          if (!fifo_enable_switch[port][slot] || enable_seen_new[port]) continue;
          enable = fifo_enable_old[port][slot];
          is_new = 1'b0;
        end else begin
          enable = fifo_enable_new[port][slot];
          is_new = 1'b1;
        end
        if (!enable) begin
          expected = verdict_word(1, 1'b0, handle);
          matched = verdict == expected;
        end else if (mode == 2'd3) begin
          expected = verdict_word(0, 1'b0, handle);
          matched = verdict == expected;
        end else if (is_foreign(port, interface_id)) begin
          expected = verdict_word(3, 1'b1, handle);
          matched = verdict == expected;
        end else if (fifo_force_ok[port][slot] && verdict == verdict_word(5, 1'b0, handle)) begin
          matched = 1'b1;
          last_forced_cycle[port] = core_cycle;
          last_forced_request[port] = fifo_cycle[port][slot];
        end else begin
          expected = table_verdict(request, version_min[port]);
          for (int unsigned version = version_min[port]; version <= version_high && !matched; version++) begin
            if (table_verdict(request, version) == verdict) begin
              matched = 1'b1;
              version_min[port] = version;
            end
          end
        end
        matched_new = matched && is_new;
      end
      if (!matched) begin
        fail($sformatf("port %0d verdict %06h for request %016h of cycle %0d, expected %06h (versions %0d to %0d)",
          port, verdict, request, fifo_cycle[port][slot], expected, version_min[port], version_high));
      end
      if (matched_new && fifo_enable_switch[port][slot] && fifo_enable_old[port][slot] != fifo_enable_new[port][slot]) begin
        enable_seen_new[port] = 1'b1;
      end

      // counts
      reason_count[verdict[20]][verdict[23:21]]++;
      if (verdict[20]) begin
        case (verdict[23:21])
          3'd3: foreign_count[port]++;
          3'd4: begin
            entry_count[port]++;
            drop_count[port][int'(interface_id) % port_rows]++;
          end
          default: drop_count[port][int'(interface_id) % port_rows]++;
        endcase
      end else if (verdict[23:21] == 3'd5) begin
        forced_count[port]++;
      end
    endfunction

    // CORE CYCLE
    function void core_reset_fall();
      update_word_queue.delete();
      update_tag_queue.delete();
    endfunction

    // two cycles into a core reset, once the last old verdicts are out
    function void core_reset_settle();
      for (int port = 0; port < 4; port++) begin
        fifo_count[port] = 0;
        enable_current[port] = 1'b0;
        enable_old[port] = 1'b0;
        enable_new[port] = 1'b0;
        enable_stable_cycle[port] = 0;
        enable_seen_new[port] = 1'b0;
        foreign_count[port] = 0;
        entry_count[port] = 0;
        forced_count[port] = 0;
        for (int row = 0; row < 64; row++) drop_count[port][row] = 0;
      end
      wait_current = 1024;
      wait_old = 1024;
      wait_stable_cycle = 0;
      commits_expected = 0;
      discards_expected = 0;
      error_expected = 0;
      collapse_versions();
    endfunction

    function void check_core_outputs();
      bit grace;
      grace = core_cycle - rst_fall_cycle < 2;
      if (core_cycle - rst_fall_cycle == 2) core_reset_settle();
      for (int port = 0; port < 4; port++) begin
        int slot;
        begin
          bit due;
          slot = fifo_head[port];
          due = fifo_count[port] > 0 && core_cycle - fifo_cycle[port][slot] >= LATENCY;
          if (in_vrd_valid[port] === 1'b1) begin
            int latency;
            if (fifo_count[port] == 0) begin
              if (!grace) fail($sformatf("port %0d verdict %06h with no request outstanding", port, in_vrd_data[port]));
            end else begin
              latency = core_cycle - fifo_cycle[port][slot];
              if (latency > max_latency) max_latency = latency;
              if (latency != LATENCY) fail($sformatf("port %0d verdict after %0d cycles", port, latency));
              check_verdict(port, slot, in_vrd_data[port]);
              if (first_verdict_cycle[port] < 0) first_verdict_cycle[port] = core_cycle;
              fifo_head[port] = (slot + 1) % FIFO_DEPTH;
              fifo_count[port]--;
              verdict_total++;
              if (measure_on) measure_verdicts++;
            end
          end else if (in_vrd_valid[port] !== 1'b0) begin
            if (!grace) fail($sformatf("port %0d vrd_valid is unknown", port));
          end else if (due) begin
            if (!grace) fail($sformatf("port %0d no verdict for request %016h of cycle %0d", port, fifo_request[port][slot], fifo_cycle[port][slot]));
            fifo_head[port] = (slot + 1) % FIFO_DEPTH;
            fifo_count[port]--;
          end
        end
      end
      if (core_cycle - rst_fall_cycle >= 2 && (!rst_level || core_cycle <= rst_rise_cycle + 4)) begin
        if (in_upd_ready !== 1'b0) fail("upd_ready not low during or right after a core reset");
      end
    endfunction

    function void drive_update();
      bit offer;
      offer = rst_drive && core_checks_on && update_word_queue.size() > 0 && random_below(100) < update_rate;
      if (offer) begin
        out_upd_valid = 1'b1;
        out_upd_data = update_word_queue[0];
        if (in_upd_ready === 1'b1) begin
          int tag;
          tag = update_tag_queue[0];
          void'(update_word_queue.pop_front());
          void'(update_tag_queue.pop_front());
          words_taken++;
          if (first_take_cycle < 0) first_take_cycle = core_cycle;
          if (tag >= 0) begin
            last_beat_cycle = core_cycle;
            txn_take_cycle[tag % TXN_DEPTH] = core_cycle;
            accept_transaction(tag);
          end
        end else if (in_upd_ready !== 1'b0) begin
          fail("upd_ready is unknown");
        end
      end else begin
        // junk while in reset or before it, where no beat may be taken
        logic [31:0] junk;
        junk = random_word();
        out_upd_valid = (!core_checks_on || !rst_drive) && junk[0];
        out_upd_data = {random_word(), random_word()};
      end
    endfunction

    function logic [7:0] owned_interface(int port);
      int pick;
      pick = random_below(100);
      if (pick < 5) return 8'(64 * port);
      if (pick < 10) return 8'(64 * port + 63);
      return 8'(64 * port + random_below(64));
    endfunction

    function logic [7:0] foreign_interface(int port);
      int pick;
      int other;
      pick = random_below(100);
      if (pick < 15) return 8'(64 * port + 255);
      if (pick < 30) return 8'(64 * port + 64);
      other = (port + 1 + random_below(3)) % 4;
      return 8'(64 * other + random_below(64));
    endfunction

    function logic [31:0] random_source();
      logic [31:0] source;
      source = random_word();
      source[31:24] = 8'(mutable_root[random_below(MUTABLE_ROOTS)]);
      return source;
    endfunction

    function logic [1:0] checked_mode();
      int pick;
      pick = random_below(100);
      if (pick < 40) return 2'd0;
      if (pick < 65) return 2'd1;
      return 2'd2;
    endfunction

    function logic [63:0] make_request(int port);
      logic [31:0] source;
      logic [7:0] interface_id;
      logic [1:0] mode;
      logic [19:0] handle;
      logic [1:0] reserved;
      int pick;
      handle = 20'(random_word());
      reserved = 2'(random_word());
      mode = checked_mode();
      interface_id = owned_interface(port);
      source = random_source();
      pick = random_below(100);
      case (request_profile[port])
        PROFILE_MIXED: begin
          if (pick < 8) mode = 2'd3;
          else if (pick < 14) interface_id = foreign_interface(port);
          else if (pick < 46 && hot_count > 0) source = hot_source[random_below(hot_count)];
          else if (pick < 52) source = deep_source[random_below(4)];
          else if (pick < 55) source[31:24] = 8'(root_empty);
          else if (pick < 58) source[31:24] = 8'(root_reserved);
        end
        PROFILE_CHECKED: begin
          while (int'(source[31:24]) == avoid_root || int'(source[31:24]) == avoid_second) source = random_source();
        end
        PROFILE_DROP_FIXED: begin
          source[31:24] = 8'(root_empty);
          mode = 2'd0;
          interface_id = 8'(port_rows * port + drop_row[port]);
        end
        PROFILE_DROP_ROTATE: begin
          source[31:24] = 8'(root_empty);
          interface_id = 8'(port_rows * port + (core_cycle % port_rows));
        end
        PROFILE_BOUNDARY: begin
          case (random_below(4))
            0: interface_id = 8'(64 * port);
            1: interface_id = 8'(64 * port + 63);
            2: interface_id = 8'(64 * port + 255);
            default: interface_id = 8'(64 * port + 64);
          endcase
          mode = 2'(random_word());
          if (pick < 40) source = deep_source[random_below(4)];
          else if (pick < 50) source[31:24] = 8'(root_empty);
        end
        PROFILE_DECIDED: begin
          mode = pick % 2 == 0 ? 2'd0 : 2'd2;
          case (random_below(6))
            0: source[31:24] = 8'(root_empty);
            1: source[31:24] = 8'(root_reserved);
            2: source = deep_source[0];
            3: source = deep_source[1];
            4: source = deep_source[3];
            default: begin
              source = deep_source[2];
              mode = 2'd1;
            end
          endcase
        end
        PROFILE_FOCUS: begin
          if (core_cycle >= focus_switch[port]) begin
            // every other lookup is loose, so a staged mask row is written within two cycles
            source[31:24] = 8'(focus_after[port]);
            mode = core_cycle % 2 == 0 ? 2'd0 : 2'd1;
          end else begin
            source[31:24] = 8'(focus_root[port]);
            mode = 2'd1;
          end
        end
        default: begin
          if (pick < 50) mode = 2'd3;
          else interface_id = foreign_interface(port);
        end
      endcase
      return {reserved, handle, mode, interface_id, source};
    endfunction

    function void drive_requests(int unsigned version_now);
      for (int port = 0; port < 4; port++) begin
        bit send;
        bit scripted;
        logic [63:0] request;
        logic [23:0] expected;
        send = random_below(100) < request_rate[port];
        request = make_request(port);
        scripted = 1'b0;
        expected = 24'd0;
        if (request_profile[port] == PROFILE_SCRIPT) begin
          scripted = 1'b1;
          send = send && script_next[port] < script_count[port];
          if (send) begin
            request = script_request[port][script_next[port]];
            expected = script_verdict[port][script_next[port]];
            script_next[port]++;
          end
        end else if (request_profile[port] == PROFILE_REPEAT) begin
          scripted = 1'b1;
          request = repeat_request[port];
          request[61:42] = 20'(random_word());
          expected = {repeat_verdict[port][23:20], request[61:42]};
        end
        out_req_valid[port] = send;
        out_req_data[port] = request;
        if (send && rst_drive && core_checks_on && rst_rise_cycle > rst_fall_cycle && core_cycle >= rst_rise_cycle + 4) begin
          int slot;
          if (fifo_count[port] >= FIFO_DEPTH) fail("bench request fifo overflow");
          slot = (fifo_head[port] + fifo_count[port]) % FIFO_DEPTH;
          fifo_request[port][slot] = request;
          fifo_cycle[port][slot] = core_cycle;
          fifo_version[port][slot] = version_now;
          fifo_enable_switch[port][slot] = core_cycle < enable_stable_cycle[port];
          fifo_enable_old[port][slot] = enable_old[port];
          fifo_enable_new[port][slot] = enable_new[port];
          fifo_script[port][slot] = scripted;
          fifo_expect[port][slot] = expected;
          fifo_force_ok[port][slot] = (wait_current != 0 || (core_cycle < wait_stable_cycle && wait_old != 0)) && version_now > quiet_version;
          fifo_count[port]++;
        end
      end
    endfunction

    function void core_step();
      int unsigned version_now;
      core_cycle++;
      if (!rst_drive && rst_level) begin
        rst_fall_cycle = core_cycle;
        rst_fall_ns = now_ns + period_ns / 2.0;
        rst_fall_count++;
        core_checks_on = 1'b1;
        core_reset_fall();
      end
      if (rst_drive && !rst_level) begin
        rst_rise_cycle = core_cycle;
        rst_rise_ns = now_ns + period_ns / 2.0;
        first_take_cycle = -1;
        for (int port = 0; port < 4; port++) first_verdict_cycle[port] = -1;
      end
      rst_level = rst_drive;
      if (core_checks_on) check_core_outputs();
      version_now = version_top;
      drive_update();
      drive_requests(version_now);
      out_rst_n = rst_drive;
      watch_history[core_cycle % HISTORY_DEPTH] = drop_count[watch_port][watch_row];
      if (measure_on) measure_cycles++;

      // ports with no request in flight move to the resync version too
      if (core_cycle >= resync_cycle + LATENCY + 2) begin
        for (int port = 0; port < 4; port++) begin
          if (version_min[port] < resync_version) version_min[port] = resync_version;
        end
      end
      fold_versions();
    endfunction


    // TABLE PLAN
    function logic [15:0] random_entry(int level);
      logic [15:0] entry;
      int pick;
      entry = 16'(random_word());
      pick = random_below(100);
      if (level < 4) begin
        if (pick < 60) begin
          entry[15:14] = 2'd2;
          entry[10:0] = node_base[level + 1][random_below(NODES)];
        end else if (pick < 86) begin
          entry[15:14] = 2'd1;
          entry[5:0] = 6'(set_list[random_below(SETS)]);
        end else if (pick < 97) begin
          entry[15:14] = 2'd0;
        end else begin
          entry[15:14] = 2'd3;
        end
      end else begin
        if (pick < 60) begin
          entry[15:14] = 2'd1;
          entry[5:0] = 6'(set_list[random_below(SETS)]);
        end else if (pick < 85) begin
          entry[15:14] = 2'd0;
        end else if (pick < 93) begin
          entry[15:14] = 2'd2;
        end else begin
          entry[15:14] = 2'd3;
        end
      end
      return entry;
    endfunction

    function logic [255:0] random_mask();
      logic [255:0] mask;
      for (int word = 0; word < 8; word++) mask[32 * word +: 32] = random_word();
      return mask;
    endfunction

    function logic [255:0] random_row(int macro);
      logic [255:0] row;
      row = 256'd0;
      if (macro == 0) begin
        row[15:0] = random_entry(0);
      end else if (macro <= 8) begin
        for (int slot = 0; slot < 4; slot++) row[16 * slot +: 16] = random_entry((macro + 1) / 2);
      end else begin
        row = random_mask();
      end
      return row;
    endfunction

    function logic [15:0] generated_entry(int level, logic [10:0] index);
      logic [255:0] row;
      row = generated_row[entry_macro(level, index)][entry_row(level, index)];
      if (level == 0) return row[15:0];
      return row[16 * int'(index[1:0]) +: 16];
    endfunction

    function logic [255:0] with_entry(int level, logic [10:0] index, logic [15:0] entry);
      logic [255:0] row;
      row = generated_row[entry_macro(level, index)][entry_row(level, index)];
      if (level == 0) return {240'd0, entry};
      row[16 * int'(index[1:0]) +: 16] = entry;
      return row;
    endfunction

    function void set_generated_entry(int level, logic [10:0] index, logic [15:0] entry);
      generated_row[entry_macro(level, index)][entry_row(level, index)] = with_entry(level, index, entry);
      row_protected[entry_macro(level, index)][entry_row(level, index)] = 1'b1;
    endfunction

    function void add_load_row(int macro, int row);
      for (int item = 0; item < load_count[macro]; item++) begin
        if (load_rows[macro][item] == row) return;
      end
      if (load_count[macro] >= 64) fail("bench table plan too large");
      load_rows[macro][load_count[macro]] = row;
      load_count[macro]++;
    endfunction

    function bit in_list(int value, int count, int list [64]);
      for (int item = 0; item < count; item++) begin
        if (list[item] == value) return 1'b1;
      end
      return 1'b0;
    endfunction

    function void plan_table();
      int roots [64];
      int root_total;
      int sets [64];
      int set_total;
      logic [10:0] index;
      for (int macro = 0; macro < MACROS; macro++) load_count[macro] = 0;

      // nodes, one of them wrapping past entry 2047
      for (int level = 1; level <= 4; level++) begin
        for (int node = 0; node < NODES; node++) node_base[level][node] = 11'(random_word());
        node_base[level][NODES - 1] = 11'(2047 - random_below(40));
        for (int node = 0; node < NODES; node++) begin
          for (int offset = 0; offset < 64; offset++) begin
            index = node_base[level][node] + 11'(offset);
            add_load_row(entry_macro(level, index), entry_row(level, index));
          end
        end
      end

      // roots and sets
      root_total = 0;
      while (root_total < MUTABLE_ROOTS + 3) begin
        int value;
        value = random_below(256);
        if (!in_list(value, root_total, roots)) begin
          roots[root_total] = value;
          root_total++;
        end
      end
      for (int item = 0; item < MUTABLE_ROOTS; item++) mutable_root[item] = roots[item];
      root_empty = roots[MUTABLE_ROOTS];
      root_reserved = roots[MUTABLE_ROOTS + 1];
      root_deep = roots[MUTABLE_ROOTS + 2];
      for (int item = 0; item < root_total; item++) add_load_row(0, roots[item]);
      set_total = 0;
      while (set_total < SETS) begin
        int value;
        value = random_below(64);
        if (!in_list(value, set_total, sets)) begin
          sets[set_total] = value;
          set_total++;
        end
      end
      for (int item = 0; item < SETS; item++) begin
        set_list[item] = sets[item];
        add_load_row(9, sets[item]);
        add_load_row(10, sets[item]);
      end

      // contents
      for (int macro = 0; macro < MACROS; macro++) begin
        for (int item = 0; item < load_count[macro]; item++) begin
          generated_row[macro][load_rows[macro][item]] = random_row(macro);
        end
      end
      set_generated_entry(0, 11'(root_empty), {2'd0, 14'(random_word())});
      set_generated_entry(0, 11'(root_reserved), {2'd3, 14'(random_word())});

      // a fixed path to level 4 that ends on each kind of entry
      set_generated_entry(0, 11'(root_deep), {2'd2, 3'(random_word()), node_base[1][0]});
      set_generated_entry(1, node_base[1][0] + 11'd5, {2'd2, 3'(random_word()), node_base[2][0]});
      set_generated_entry(2, node_base[2][0] + 11'd7, {2'd2, 3'(random_word()), node_base[3][0]});
      set_generated_entry(3, node_base[3][0] + 11'd9, {2'd2, 3'(random_word()), node_base[4][0]});
      set_generated_entry(4, node_base[4][0] + 11'd11, {2'd2, 14'(random_word())});
      set_generated_entry(4, node_base[4][0] + 11'd12, {2'd3, 14'(random_word())});
      set_generated_entry(4, node_base[4][0] + 11'd13, {2'd1, 8'(random_word()), 6'(set_list[0])});
      set_generated_entry(4, node_base[4][0] + 11'd14, {2'd0, 14'(random_word())});
      for (int item = 0; item < 4; item++) begin
        deep_source[item] = {8'(root_deep), 6'd5, 6'd7, 6'd9, 6'(11 + item)};
      end
      hot_count = 0;
      hot_next = 0;
    endfunction

    // TRANSACTION BUILDER
    function void build_start();
      build_words.delete();
      build_id = txn_next;
      for (int macro = 0; macro < MACROS; macro++) txn_has[build_id % TXN_DEPTH][macro] = 1'b0;
    endfunction

    function void build_row(int macro, int row, logic [255:0] data);
      int id;
      id = build_id % TXN_DEPTH;
      if (txn_has[id][macro]) fail("bench built two rows of one macro");
      data = data & row_mask(macro);
      build_words.push_back(header_word(macro, row));
      for (int chunk = 0; chunk < chunk_count(macro); chunk++) begin
        build_words.push_back(data_word(macro, data[32 * chunk +: 32]));
      end
      txn_has[id][macro] = 1'b1;
      txn_row[id][macro] = 8'(row);
      txn_data[id][macro] = data;
      generated_row[macro][row] = data;
    endfunction

    // raw words of a row that must never be applied
    function void build_raw_row(int macro, int row, logic [255:0] data);
      build_words.push_back(header_word(macro, row));
      for (int chunk = 0; chunk < chunk_count(macro); chunk++) begin
        build_words.push_back(data_word(macro, macro == 0 ? {16'd0, data[15:0]} : data[32 * chunk +: 32]));
      end
    endfunction

    // first error of a transaction, by the update stream rules
    function int parse_error();
      bit in_row;
      int count;
      int need;
      bit seen [16];
      for (int macro = 0; macro < 16; macro++) seen[macro] = 1'b0;
      in_row = 1'b0;
      count = 0;
      need = 0;
      for (int item = 0; item < build_words.size(); item++) begin
        logic [63:0] word;
        word = build_words[item];
        if (word[63:38] != 26'd0 || (word[36] && word[31:8] != 24'd0)) return 6;
        if (word[35:32] > 4'd10) return 2;
        if (word[36]) begin
          if (in_row && count != need) return 4;
          if (seen[word[35:32]]) return 5;
          if (word[35:32] >= 4'd9 && word[7:0] > 8'd63) return 3;
          seen[word[35:32]] = 1'b1;
          in_row = 1'b1;
          count = 0;
          need = chunk_count(int'(word[35:32]));
        end else begin
          if (!in_row) return 1;
          count++;
        end
        if (word[37] && in_row && count != need) return 4;
      end
      return 0;
    endfunction

    function void build_push(int expected_error);
      int id;
      logic [63:0] word;
      id = build_id % TXN_DEPTH;
      word = build_words[build_words.size() - 1];
      word[37] = 1'b1;
      build_words[build_words.size() - 1] = word;
      txn_error[id] = parse_error();
      txn_take_cycle[id] = -1;
      if (txn_error[id] != expected_error) fail($sformatf("bench built error %0d instead of %0d", txn_error[id], expected_error));
      for (int item = 0; item < build_words.size(); item++) begin
        update_word_queue.push_back(build_words[item]);
        update_tag_queue.push_back(item == build_words.size() - 1 ? build_id : -1);
      end
      txn_next++;
    endfunction

    function void hot_push(logic [31:0] source);
      hot_source[hot_next] = source;
      hot_next = (hot_next + 1) % HOT_DEPTH;
      if (hot_count < HOT_DEPTH) hot_count++;
    endfunction

    function void walk_generated(logic [31:0] source);
      logic [15:0] entry;
      logic [10:0] index;
      int level;
      level = 0;
      index = 11'(source[31:24]);
      entry = generated_entry(0, index);
      path_length = 0;
      forever begin
        path_level[path_length] = level;
        path_index[path_length] = index;
        path_entry[path_length] = entry;
        path_length++;
        if (entry[15:14] != 2'd2 || level == 4) break;
        level++;
        index = entry[10:0] + 11'(segment(source, level));
        entry = generated_entry(level, index);
      end
    endfunction

    function bit entry_protected(int level, logic [10:0] index);
      return row_protected[entry_macro(level, index)][entry_row(level, index)];
    endfunction

    function int random_written_row(int macro);
      if (macro == 0) return mutable_root[random_below(MUTABLE_ROOTS)];
      return load_rows[macro][random_below(load_count[macro])];
    endfunction

    // one valid transaction that a partly applied commit would betray
    function void make_update();
      logic [31:0] source;
      bit built;
      bit used [MACROS];
      int kind;
      for (int macro = 0; macro < MACROS; macro++) used[macro] = 1'b0;
      build_start();
      built = 1'b0;
      source = random_source();
      kind = random_below(100);
      for (int attempt = 0; attempt < 8 && !built && kind < 85; attempt++) begin
        int pick;
        int level;
        logic [10:0] index;
        source = random_source();
        walk_generated(source);
        if (kind < 45) begin
          // move a pointer and rewrite the node rows that it now reaches
          logic [10:0] base;
          logic [10:0] target;
          logic [10:0] other;
          pick = path_length > 1 ? random_below(path_length - 1) : 0;
          level = path_level[pick];
          if (level == 4) continue;
          index = path_index[pick];
          base = node_base[level + 1][random_below(NODES)];
          target = base + 11'(segment(source, level + 1));
          other = base + 11'(random_below(64));
          if (other[2] == target[2]) other = other ^ 11'd4;
          if (entry_protected(level, index) || entry_protected(level + 1, target)) continue;
          build_row(entry_macro(level, index), entry_row(level, index), with_entry(level, index, {2'd2, 3'(random_word()), base}));
          build_row(entry_macro(level + 1, target), entry_row(level + 1, target), random_row(entry_macro(level + 1, target)));
          used[entry_macro(level, index)] = 1'b1;
          used[entry_macro(level + 1, target)] = 1'b1;
          if (!entry_protected(level + 1, other) && !used[entry_macro(level + 1, other)]) begin
            build_row(entry_macro(level + 1, other), entry_row(level + 1, other), random_row(entry_macro(level + 1, other)));
            used[entry_macro(level + 1, other)] = 1'b1;
          end
          built = 1'b1;
        end else begin
          // move a leaf to another set and rewrite that set's masks
          int set;
          pick = path_length - 1;
          level = path_level[pick];
          index = path_index[pick];
          if (entry_protected(level, index)) continue;
          set = set_list[random_below(SETS)];
          build_row(entry_macro(level, index), entry_row(level, index), with_entry(level, index, {2'd1, 8'(random_word()), 6'(set)}));
          build_row(9, set, random_mask());
          build_row(10, set, random_mask());
          used[entry_macro(level, index)] = 1'b1;
          used[9] = 1'b1;
          used[10] = 1'b1;
          built = 1'b1;
        end
      end

      // more rows in macros not yet used
      for (int extra = 0; extra < 3; extra++) begin
        int macro;
        int row;
        if (built && random_below(100) < 60) continue;
        macro = random_below(MACROS);
        row = random_written_row(macro);
        if (used[macro] || row_protected[macro][row]) continue;
        build_row(macro, row, random_row(macro));
        used[macro] = 1'b1;
        built = 1'b1;
      end
      if (!built) begin
        int row;
        row = set_list[random_below(SETS)];
        build_row(9, row, random_mask());
      end
      build_push(0);
      hot_push(source);
    endfunction

    // one transaction that writes a row of every macro
    function void make_wide_update(int skip_root);
      build_start();
      for (int macro = 0; macro < MACROS; macro++) begin
        int row;
        row = random_written_row(macro);
        if (macro == 0 && row == skip_root) continue;
        if (row_protected[macro][row]) continue;
        build_row(macro, row, random_row(macro));
      end
      build_push(0);
    endfunction

    function void feed_step();
      if (feed_on && rst_level && core_cycle >= feed_next_cycle && update_word_queue.size() < feed_depth) begin
        make_update();
        feed_next_cycle = core_cycle + feed_interval;
      end
    endfunction

    // RING CYCLE
    function int core_view(realtime start);
      if (rst_fall_ns > rst_rise_ns) begin
        if (rst_fall_ns > start) return rst_fall_ns - start <= RESET_MARGIN_NS ? VIEW_UNSURE : VIEW_OUT;
        return start - rst_fall_ns <= RESET_MARGIN_NS ? VIEW_UNSURE : VIEW_IN;
      end
      if (rst_rise_ns > start) begin
        if (rst_rise_ns - start <= RESET_MARGIN_NS) return VIEW_UNSURE;
        if (start - rst_fall_ns <= RESET_MARGIN_NS) return VIEW_UNSURE;
        return VIEW_IN;
      end
      return start - rst_rise_ns <= RESET_MARGIN_NS ? VIEW_UNSURE : VIEW_OUT;
    endfunction

    function void model_idle();
      model_read_busy = 1'b0;
      model_write_busy = 1'b0;
      model_unsure = 1'b0;
    endfunction

    function void expect_status(int status, int expected, bit write, logic [15:0] address);
      if (status != expected) begin
        fail($sformatf("ring access (write %0d) of %04h answered status %0d, expected %0d", write, address, status, expected));
      end
    endfunction

    // status rules of the register ring for one access
    function void check_protocol(bit write, logic [15:0] address, int status, realtime start);
      int kind;
      int view;
      bit zeroing;
      if (status == STATUS_BUSY) busy_seen++;
      if (!ring_strict) return;
      kind = address_class(address);
      if (write && status == STATUS_PENDING) fail($sformatf("ring write of %04h answered pending", address));
      if (kind == ADDRESS_UNKNOWN) begin
        expect_status(status, STATUS_ERROR, write, address);
        return;
      end
      if (kind == ADDRESS_DROP_HI) begin
        expect_status(status, write ? STATUS_ERROR : STATUS_GOOD, write, address);
        return;
      end
      if (write && kind != ADDRESS_RW) begin
        expect_status(status, STATUS_ERROR, write, address);
        return;
      end
      view = core_view(start);
      if (model_seen_fall != rst_fall_count && start > rst_fall_ns + RESET_MARGIN_NS) begin
        model_seen_fall = rst_fall_count;
        model_idle();
      end
      if (view == VIEW_IN) begin
        expect_status(status, STATUS_ERROR, write, address);
        model_idle();
        return;
      end
      if (view == VIEW_UNSURE || model_unsure) begin
        model_unsure = 1'b1;
        if (!write && status == STATUS_GOOD) begin
          model_read_busy = 1'b0;
          model_write_busy = 1'b1;
          model_unsure = view == VIEW_UNSURE;
        end else if (!write && status == STATUS_PENDING) begin
          model_read_busy = 1'b1;
          model_read_address = address;
          model_read_start = start;
          model_write_busy = 1'b1;
          model_unsure = view == VIEW_UNSURE;
        end
        return;
      end
      zeroing = kind == ADDRESS_DROP_LO && start < rst_rise_ns + ZEROING_CYCLES * period_ns + 80.0;
      if (zeroing && status == STATUS_ERROR) begin
        model_unsure = 1'b1;
        return;
      end
      if (!write) begin
        if (model_read_busy && model_read_address == address) begin
          if (status == STATUS_PENDING) begin
            if (start - model_read_start > 400.0) fail($sformatf("read of %04h still pending after 400 ns", address));
          end else if (status == STATUS_GOOD) begin
            model_read_busy = 1'b0;
          end else begin
            fail($sformatf("repeated read of pending %04h answered status %0d", address, status));
          end
        end else if (model_read_busy) begin
          if (status == STATUS_PENDING) begin
            model_read_address = address;
            model_read_start = start;
          end else if (status != STATUS_BUSY) begin
            fail($sformatf("read of %04h while %04h is in flight answered status %0d", address, model_read_address, status));
          end
        end else if (model_write_busy) begin
          if (status == STATUS_PENDING) begin
            model_read_busy = 1'b1;
            model_read_address = address;
            model_read_start = start;
            model_write_busy = 1'b0;
          end else if (status != STATUS_BUSY) begin
            fail($sformatf("read of %04h after a write answered status %0d", address, status));
          end
        end else begin
          expect_status(status, STATUS_PENDING, write, address);
          model_read_busy = 1'b1;
          model_read_address = address;
          model_read_start = start;
        end
      end else begin
        if (status == STATUS_BUSY) begin
          if (!model_read_busy && !model_write_busy) fail($sformatf("write of %04h answered busy with nothing in flight", address));
        end else if (status == STATUS_GOOD) begin
          model_read_busy = 1'b0;
          model_write_busy = 1'b1;
        end else begin
          fail($sformatf("write of %04h answered status %0d", address, status));
        end
      end
    endfunction

    bit trace = 1'b0;

    function void complete(int ticket, int status, logic [31:0] data);
      if (trace) $display("[core cycle %0d] ring response %0d status %0d data %08h", core_cycle, ticket, status, data);
      response_status[ticket % RESPONSE_DEPTH] = status;
      response_data[ticket % RESPONSE_DEPTH] = data;
      if (ticket != ring_sequence_done) fail("bench ring responses out of order");
      ring_sequence_done++;
    endfunction

    function bit our_command(logic [33:0] flit);
      return flit[33:32] == 2'd1 && flit[31:24] == RING_ID && !flit[23];
    endfunction

    function void check_ring_output();
      bit grace;
      grace = ring_cycle - ring_fall_cycle < 2;
      if (grace) begin
        if (packet_open) complete(packet_sequence, STATUS_DROPPED, 32'd0);
        packet_open = 1'b0;
        if (last_in_ours && !last_in_dropped) complete(last_in_sequence, STATUS_DROPPED, 32'd0);
        return;
      end
      if (last_in_dropped || !last_in_valid) begin
        if (in_ring_out_valid !== 1'b0) fail("ring_out_valid high without a flit one ring cycle earlier");
        if (packet_open) fail("bench sent a command without its data flit");
        return;
      end
      if (in_ring_out_valid !== 1'b1) fail($sformatf("flit %09h did not leave one ring cycle later", last_in_data));
      if (packet_open) begin
        if (last_in_data[33:32] != 2'd2) fail("bench sent a command without its data flit");
        if (in_ring_out_data[33:32] != 2'd2) fail($sformatf("data flit of a response has kind %0d", in_ring_out_data[33:32]));
        if (packet_write && in_ring_out_data !== last_in_data) fail($sformatf("data flit of a write changed from %09h to %09h", last_in_data, in_ring_out_data));
        packet_open = 1'b0;
        complete(packet_sequence, packet_status, in_ring_out_data[31:0]);
        check_protocol(packet_write, packet_address, packet_status, packet_time);
      end else if (last_in_ours) begin
        logic [33:0] expected;
        expected = last_in_data;
        expected[23] = 1'b1;
        expected[21:20] = in_ring_out_data[21:20];
        if (in_ring_out_data !== expected) fail($sformatf("command %09h answered as %09h", last_in_data, in_ring_out_data));
        packet_open = 1'b1;
        packet_write = last_in_data[22];
        packet_address = last_in_data[15:0];
        packet_status = int'(in_ring_out_data[21:20]);
        packet_sequence = last_in_sequence;
        packet_time = last_in_time;
      end else begin
        if (in_ring_out_data !== last_in_data) fail($sformatf("passing flit %09h left as %09h", last_in_data, in_ring_out_data));
      end
    endfunction

    function logic [33:0] filler_flit();
      logic [33:0] flit;
      flit = {2'(random_word()), random_word()};
      if (our_command(flit)) flit[31:24] = flit[31:24] ^ 8'(1 << random_below(8));
      return flit;
    endfunction

    function void ring_step();
      bit dropped;
      bit valid;
      bit ours;
      logic [33:0] flit;
      ring_cycle++;
      if (!ring_rst_drive && ring_rst_level) begin
        ring_fall_cycle = ring_cycle;
        ring_reset_count++;
        ring_checks_on = 1'b1;
        model_idle();
      end
      if (ring_rst_drive && !ring_rst_level) ring_rise_cycle = ring_cycle;
      ring_rst_level = ring_rst_drive;
      if (ring_checks_on) check_ring_output();

      // next flit
      dropped = !ring_rst_drive || ring_cycle <= ring_rise_cycle + 1;
      if (ring_tx_queue.size() > 0) begin
        logic [35:0] item;
        item = ring_tx_queue.pop_front();
        ours = item[35];
        valid = item[34];
        flit = item[33:0];
      end else begin
        ours = 1'b0;
        valid = random_below(100) < filler_rate;
        flit = filler_flit();
      end
      out_ring_in_valid = valid;
      out_ring_in_data = flit;
      out_ring_rst_n = ring_rst_drive;
      last_in_valid = valid;
      last_in_data = flit;
      last_in_dropped = dropped || !ring_checks_on;
      last_in_ours = ours && valid && our_command(flit);
      last_in_time = now_ns + ring_half_ns;
      if (last_in_ours) begin
        last_in_sequence = ring_sequence_driven;
        command_core_cycle[ring_sequence_driven % RESPONSE_DEPTH] = core_cycle;
        command_time[ring_sequence_driven % RESPONSE_DEPTH] = last_in_time;
        ring_sequence_driven++;
        if (last_in_dropped) complete(last_in_sequence, STATUS_DROPPED, 32'd0);
      end
    endfunction


    // SEQUENCER HELPERS
    task wait_cycles(int count);
      repeat (count) @(core_tick);
    endtask

    task wait_ring_cycles(int count);
      repeat (count) @(ring_tick);
    endtask

    // writes are surely applied after this long
    task ring_quiesce();
      wait_ring_cycles(60);
      model_write_busy = 1'b0;
    endtask

    function int ring_push(bit write, logic [15:0] address, logic [31:0] value);
      logic [33:0] command;
      int ticket;
      command = {2'd1, RING_ID, 1'b0, write, 2'(random_word()), 4'(random_word()), address};
      ticket = ring_sequence_pushed;
      ring_sequence_pushed++;
      ring_tx_queue.push_back({1'b1, 1'b1, command});
      ring_tx_queue.push_back({1'b0, 1'b1, 2'd2, write ? value : random_word()});
      return ticket;
    endfunction

    task ring_collect(int ticket, output int status, output logic [31:0] value);
      while (ring_sequence_done <= ticket) @(ring_tick);
      status = response_status[ticket % RESPONSE_DEPTH];
      value = response_data[ticket % RESPONSE_DEPTH];
    endtask

    task ring_access(bit write, logic [15:0] address, logic [31:0] value, output int status, output logic [31:0] data);
      int ticket;
      ticket = ring_push(write, address, value);
      ring_collect(ticket, status, data);
    endtask

    // split read until a final status; start_cycle is the core cycle of the command that started it
    task core_read(logic [15:0] address, output int status, output logic [31:0] value, output int start_cycle);
      int attempts;
      int ticket;
      attempts = 0;
      start_cycle = -1;
      forever begin
        ticket = ring_push(1'b0, address, 32'd0);
        ring_collect(ticket, status, value);
        if (status == STATUS_PENDING || status == STATUS_BUSY) begin
          if (status == STATUS_PENDING && start_cycle < 0) start_cycle = command_core_cycle[ticket % RESPONSE_DEPTH];
          if (status == STATUS_BUSY) start_cycle = -1;
          attempts++;
          if (attempts > 200) fail($sformatf("read of %04h never completed", address));
          continue;
        end
        break;
      end
    endtask

    task read_good(logic [15:0] address, output logic [31:0] value);
      int status;
      int start;
      core_read(address, status, value, start);
      if (status != STATUS_GOOD) fail($sformatf("read of %04h answered status %0d", address, status));
    endtask

    task read_expect(logic [15:0] address, logic [31:0] expected, string name);
      logic [31:0] value;
      read_good(address, value);
      if (value !== expected) fail($sformatf("%s (%04h) reads %0d, expected %0d", name, address, value, expected));
    endtask

    task write_register(logic [15:0] address, logic [31:0] value);
      int status;
      logic [31:0] data;
      int attempts;
      attempts = 0;
      forever begin
        ring_access(1'b1, address, value, status, data);
        if (status == STATUS_GOOD) break;
        if (status != STATUS_BUSY) fail($sformatf("write of %04h answered status %0d", address, status));
        attempts++;
        if (attempts > 100) fail($sformatf("write of %04h stays busy", address));
      end
    endtask

    task set_enable(int value);
      logic [31:0] data;
      // requests in flight may still meet the new value
      for (int port = 0; port < 4; port++) begin
        enable_old[port] = enable_current[port];
        enable_new[port] = value[port];
        enable_stable_cycle[port] = INT_MAX;
        enable_seen_new[port] = 1'b0;
        for (int item = 0; item < fifo_count[port]; item++) begin
          int slot;
          slot = (fifo_head[port] + item) % FIFO_DEPTH;
          fifo_enable_old[port][slot] = enable_current[port];
          fifo_enable_new[port][slot] = value[port];
          fifo_enable_switch[port][slot] = 1'b1;
        end
      end
      write_register(REG_ENABLE, 32'(value) | 32'hffff_fff0 & 32'(random_word()));
      for (int attempt = 0; attempt < 20; attempt++) begin
        read_good(REG_ENABLE, data);
        if (data == 32'(value)) break;
        if (data != 32'(register_enable)) fail($sformatf("ENABLE reads %0h, written %0h", data, value));
        if (attempt == 19) fail("ENABLE write never applied");
      end
      register_enable = value;
      for (int port = 0; port < 4; port++) begin
        enable_current[port] = value[port];
        enable_old[port] = value[port];
        enable_stable_cycle[port] = core_cycle + 24;
      end
    endtask

    task set_wait(int value);
      logic [31:0] data;
      wait_old = wait_current;
      wait_stable_cycle = INT_MAX;
      wait_current = value;
      for (int port = 0; port < 4; port++) begin
        for (int item = 0; item < fifo_count[port]; item++) begin
          int slot;
          slot = (fifo_head[port] + item) % FIFO_DEPTH;
          if (value != 0 && fifo_version[port][slot] > quiet_version) fifo_force_ok[port][slot] = 1'b1;
        end
      end
      write_register(REG_WAIT, 32'(value) | {16'(random_word()), 16'd0});
      for (int attempt = 0; attempt < 20; attempt++) begin
        read_good(REG_WAIT, data);
        if (data == 32'(value)) break;
        if (data != 32'(register_wait)) fail($sformatf("WAIT reads %0h, written %0h", data, value));
        if (attempt == 19) fail("WAIT write never applied");
      end
      register_wait = value;
      wait_stable_cycle = core_cycle + 24;
    endtask

    task wait_commits(int expected, int timeout);
      logic [31:0] value;
      int last;
      int begin_cycle;
      last = 0;
      begin_cycle = core_cycle;
      forever begin
        read_good(REG_COMMITS, value);
        if (int'(value) > expected) fail($sformatf("COMMITS reads %0d, only %0d transactions were sent", value, expected));
        if (int'(value) < last) fail("COMMITS went backwards");
        last = int'(value);
        if (int'(value) == expected) break;
        if (core_cycle - begin_cycle > timeout) fail($sformatf("COMMITS stays at %0d of %0d", value, expected));
        wait_cycles(40);
      end
    endtask

    task wait_queue_empty(int timeout);
      int begin_cycle;
      begin_cycle = core_cycle;
      while (update_word_queue.size() > 0) begin
        @(core_tick);
        if (core_cycle - begin_cycle > timeout) fail("update beats not taken");
      end
    endtask

    task set_traffic(int rate, int profile);
      for (int port = 0; port < 4; port++) begin
        request_rate[port] = rate;
        request_profile[port] = profile;
      end
    endtask

    function void mark_clean();
      for (int macro = 0; macro < MACROS; macro++) begin
        for (int row = 0; row < 256; row++) row_dirty[macro][row] = 1'b0;
      end
    endfunction

    task check_counts();
      for (int port = 0; port < 4; port++) begin
        read_expect(REG_FOREIGN + 16'(port), 32'(foreign_count[port]), $sformatf("FOREIGN%0d", port));
        read_expect(REG_ENTRY + 16'(port), 32'(entry_count[port]), $sformatf("ENTRY%0d", port));
        read_expect(REG_FORCED + 16'(port), 32'(forced_count[port]), $sformatf("FORCED%0d", port));
      end
      read_expect(REG_COMMITS, 32'(commits_expected), "COMMITS");
      read_expect(REG_DISCARDS, 32'(discards_expected), "DISCARDS");
      read_expect(REG_ERROR, 32'(error_expected), "ERROR");
      read_expect(REG_LEVEL, 32'd0, "LEVEL");
      $display("counts: forced %0d %0d %0d %0d, foreign %0d %0d %0d %0d, entry %0d %0d %0d %0d, commits %0d, discards %0d",
        forced_count[0], forced_count[1], forced_count[2], forced_count[3],
        foreign_count[0], foreign_count[1], foreign_count[2], foreign_count[3],
        entry_count[0], entry_count[1], entry_count[2], entry_count[3], commits_expected, discards_expected);
    endtask

    task read_drop(int port, int row, output longint unsigned value, output int start_cycle);
      int status;
      logic [31:0] low;
      logic [31:0] high;
      core_read(drop_address(port, row), status, low, start_cycle);
      if (status != STATUS_GOOD) fail($sformatf("DROP_LO of port %0d row %0d answered status %0d", port, row, status));
      ring_access(1'b0, drop_address(port, row) + 16'd1, 32'd0, status, high);
      if (status != STATUS_GOOD) fail($sformatf("DROP_HI answered status %0d", status));
      value = {high, low};
    endtask

    task check_drop(int port, int row);
      longint unsigned value;
      int start;
      read_drop(port, row, value, start);
      if (value != drop_count[port][row]) fail($sformatf("drop count of port %0d row %0d reads %0d, expected %0d", port, row, value, drop_count[port][row]));
    endtask

    // counters with drops first, then the first and last row of every port
    task check_drop_sample(int count);
      int checked;
      checked = 0;
      for (int port = 0; port < 4; port++) begin
        check_drop(port, 0);
        check_drop(port, 63);
      end
      for (int attempt = 0; attempt < 256 && checked < count; attempt++) begin
        int port;
        int row;
        port = attempt % 4;
        row = (attempt * 37 + 11) % 64;
        if (drop_count[port][row] == 0 && attempt < 192) continue;
        check_drop(port, row);
        checked++;
      end
    endtask

    // BOOT AND TABLE LOAD
    task boot();
      set_traffic(50, PROFILE_MIXED);
      wait_cycles(5 + random_below(20));
      fork
        begin
          @(core_tick);
          rst_drive = 1'b0;
          repeat (RESET_CYCLES) @(core_tick);
          rst_drive = 1'b1;
        end
        begin
          @(ring_tick);
          ring_rst_drive = 1'b0;
          repeat (RING_RESET_CYCLES) @(ring_tick);
          ring_rst_drive = 1'b1;
        end
      join
      register_enable = 0;
      register_wait = 1024;
      wait_cycles(ZEROING_CYCLES + 40);

      // the reset returns the generated table to the accepted one, so plan after it
      plan_table();
    endtask

    task load_table();
      logic [255:0] saved [MACROS];
      int rows;
      int sent;
      build_start();
      for (int macro = 0; macro < MACROS; macro++) begin
        saved[macro] = generated_row[macro][load_rows[macro][0]];
        build_row(macro, load_rows[macro][0], {256{1'b1}});
      end
      build_push(0);
      sent = 1;
      rows = 0;
      for (int macro = 0; macro < MACROS; macro++) begin
        if (load_count[macro] > rows) rows = load_count[macro];
      end
      for (int item = 0; item < rows; item++) begin
        build_start();
        for (int macro = 0; macro < MACROS; macro++) begin
          if (item < load_count[macro]) begin
            build_row(macro, load_rows[macro][item], item == 0 ? saved[macro] : generated_row[macro][load_rows[macro][item]]);
          end
        end
        build_push(0);
        sent++;
      end
      wait_queue_empty(40000);
      wait_commits(commits_expected, 20000);
      wait_cycles(40);
      mark_clean();
      resync();
      $display("table loaded: %0d transactions, %0d words, cycle %0d", sent, words_taken, core_cycle);
    endtask

    // rows that a core reset may have left partly written, written again
    task reload_dirty(output int sent);
      int next [MACROS];
      bit more;
      sent = 0;
      for (int macro = 0; macro < MACROS; macro++) next[macro] = 0;
      more = 1'b1;
      while (more) begin
        more = 1'b0;
        build_start();
        for (int macro = 0; macro < MACROS; macro++) begin
          while (next[macro] < 256 && !row_dirty[macro][next[macro]]) next[macro]++;
          if (next[macro] < 256) begin
            build_row(macro, next[macro], current_row[macro][next[macro]]);
            next[macro]++;
            more = 1'b1;
          end
        end
        if (more) begin
          build_push(0);
          sent++;
        end
      end
    endtask

    // CORE AND RING RESETS
    task core_reset(int length);
      @(core_tick);
      rst_drive = 1'b0;
      repeat (length) @(core_tick);
      rst_drive = 1'b1;
      register_enable = 0;
      register_wait = 1024;
    endtask

    task ring_reset(int length);
      @(ring_tick);
      ring_rst_drive = 1'b0;
      repeat (length) @(ring_tick);
      ring_rst_drive = 1'b1;
    endtask

    // reload under traffic with the enables clear, then check what the reset cleared
    task recover(int reenable, int wait_limit);
      int sent;
      reload_dirty(sent);
      wait_cycles(ZEROING_CYCLES + 40);
      if (first_take_cycle >= 0) $display("reset: rst_n high from cycle %0d, first update beat taken in cycle %0d", rst_rise_cycle, first_take_cycle);
      read_expect(REG_ENABLE, 32'd0, "ENABLE after reset");
      read_expect(REG_WAIT, 32'd1024, "WAIT after reset");
      wait_queue_empty(40000);
      wait_commits(sent, 40000);
      wait_cycles(40);
      mark_clean();
      resync();
      check_counts();
      for (int port = 0; port < 4; port++) begin
        if (first_verdict_cycle[port] >= 0 && first_verdict_cycle[port] != rst_rise_cycle + 4 + LATENCY && request_rate[port] == 100) begin
          fail($sformatf("port %0d first verdict after reset in cycle %0d, rst_n high from %0d", port, first_verdict_cycle[port], rst_rise_cycle));
        end
      end
      if (reenable != 0) begin
        set_enable(reenable);
        set_wait(wait_limit);
      end
    endtask

    // TESTS
    task test_workload();
      int window_start;
      longint ring_reads;
      logic [31:0] value;
      int last_commits;
      boot();
      load_table();
      set_enable(4'hf);
      set_traffic(100, PROFILE_MIXED);
      feed_interval = 700;
      feed_depth = 64;
      feed_on = 1'b1;
      wait_cycles(LATENCY + 5);
      window_start = core_cycle;
      measure_on = 1'b1;
      $display("FIGURE workload_start_ns %0d", int'(now_ns));
      last_commits = 0;
      ring_reads = 0;
      for (int lap = 0; lap < 8; lap++) begin
        wait_cycles(500);
        read_good(REG_COMMITS, value);
        if (int'(value) < last_commits || int'(value) > commits_expected) fail($sformatf("COMMITS reads %0d during the workload", value));
        last_commits = int'(value);
        ring_reads++;
      end
      measure_on = 1'b0;
      $display("FIGURE workload_end_ns %0d", int'(now_ns));
      feed_on = 1'b0;
      wait_cycles(LATENCY + 5);
      set_traffic(0, PROFILE_MIXED);
      wait_queue_empty(40000);
      wait_commits(commits_expected, 40000);
      wait_cycles(LATENCY + 40);
      check_counts();
      check_drop_sample(12);
      $display("FIGURE lookups_per_cycle %0.3f", real'(measure_verdicts) / real'(measure_cycles));
      $display("FIGURE max_latency_cycles %0d", max_latency);
      if (measure_verdicts != 4 * measure_cycles) fail("fewer than four verdicts per cycle in the workload window");
    endtask

    task run_phase(int cycles);
      logic [31:0] value;
      int last;
      last = 0;
      for (int lap = 0; lap < cycles / 500; lap++) begin
        wait_cycles(500);
        read_good(REG_COMMITS, value);
        if (int'(value) < last || int'(value) > commits_expected) fail($sformatf("COMMITS reads %0d under load", value));
        last = int'(value);
      end
    endtask

    task drain_and_check();
      feed_on = 1'b0;
      set_traffic(0, PROFILE_MIXED);
      wait_queue_empty(60000);
      wait_commits(commits_expected, 60000);
      wait_cycles(LATENCY + 40);
      check_counts();
    endtask

    task test_updates();
      int small_wait;
      boot();
      load_table();
      set_enable(4'hf);
      small_wait = 2 + random_below(12);
      set_wait(small_wait);
      feed_interval = 0;
      feed_depth = 48;
      update_rate = 100;

      note("full rate on every port");
      set_traffic(100, PROFILE_MIXED);
      feed_on = 1'b1;
      run_phase(5000);
      $display("full rate, WAIT %0d: %0d transactions, forced %0d %0d %0d %0d", small_wait, commits_expected,
        forced_count[0], forced_count[1], forced_count[2], forced_count[3]);

      note("partial rate without forcing");
      set_wait(0);
      for (int port = 0; port < 4; port++) request_rate[port] = 40 + 15 * port;
      update_rate = 70;
      run_phase(3000);
      $display("partial rate, WAIT 0: %0d transactions", commits_expected);

      note("one cycle limit at full rate");
      set_wait(1);
      set_traffic(100, PROFILE_MIXED);
      update_rate = 100;
      run_phase(2000);

      note("reload with the enables clear at full rate");
      set_enable(4'h0);
      run_phase(1000);
      set_enable(4'hf);
      run_phase(1000);
      drain_and_check();
      check_drop_sample(8);
    endtask

    int cut_good = 0;
    int cut_error = 0;

    // reads of WAIT cut by a core reset k cycles after the command
    task reset_during_read(int offset);
      int ticket;
      int status;
      logic [31:0] value;
      int value_written;
      int falls;
      bit fresh;
      value_written = 16'h1000 + 37 * offset;
      set_wait(value_written);
      ring_quiesce();
      ticket = ring_push(1'b0, REG_WAIT, 32'd0);
      while (ring_sequence_driven <= ticket) @(core_tick);
      while (core_cycle < command_core_cycle[ticket % RESPONSE_DEPTH] + offset) @(core_tick);
      falls = rst_fall_count;
      fork
        core_reset(RESET_CYCLES);
      join_none
      ring_collect(ticket, status, value);
      fresh = 1'b0;
      for (int attempt = 0; attempt < 300 && !fresh; attempt++) begin
        int next;
        realtime start;
        next = ring_push(1'b0, REG_WAIT, 32'd0);
        ring_collect(next, status, value);
        start = command_time[next % RESPONSE_DEPTH];
        if (status == STATUS_ERROR) cut_error++;
        if (status == STATUS_GOOD) begin
          if (value == 32'(value_written)) cut_good++;
          if (value == 32'd1024) fresh = 1'b1;
          else if (value != 32'(value_written)) fail($sformatf("read cut by a core reset returned %0h with status good", value));
          else if (rst_fall_count > falls && rst_rise_ns > rst_fall_ns && start > rst_rise_ns + RESET_MARGIN_NS) fail("old WAIT returned after the core reset");
        end
      end
      if (!fresh) fail("WAIT never read back after a core reset");
      wait_cycles(ZEROING_CYCLES + 40);
      register_wait = 1024;
      wait_current = 1024;
    endtask

    task test_resets();
      int status;
      logic [31:0] value;
      int ticket;
      boot();
      load_table();
      set_enable(4'hf);
      set_wait(32);
      set_traffic(100, PROFILE_MIXED);
      filler_rate = 100;
      feed_interval = 40;
      feed_depth = 48;
      feed_on = 1'b1;
      wait_cycles(1500 + random_below(200));

      note("core reset alone, mid traffic, minimum length");
      feed_on = 1'b0;
      core_reset(RESET_CYCLES);
      recover(4'hf, 32);
      feed_on = 1'b1;
      wait_cycles(800);

      note("ring reset alone during ring traffic; commands in the cycle before the first accepted one and in it");
      read_expect(REG_WAIT, 32'd32, "WAIT");
      for (int item = 0; item < 4; item++) void'(ring_push(1'b0, item % 2 == 0 ? REG_COMMITS : REG_LEVEL, 32'd0));
      wait_ring_cycles(3);
      ring_reset(RING_RESET_CYCLES);
      while (ring_sequence_done < ring_sequence_pushed) @(ring_tick);
      wait_ring_cycles(4);
      ring_reset(RING_RESET_CYCLES);
      wait_ring_cycles(1);
      ticket = ring_push(1'b0, REG_WAIT, 32'd0);
      ring_collect(ticket, status, value);
      if (status != STATUS_DROPPED) fail("command in the second ring cycle after the ring reset was answered");
      read_expect(REG_WAIT, 32'd32, "WAIT after a ring reset");
      wait_cycles(500);

      note("both together at minimum length");
      feed_on = 1'b0;
      fork
        core_reset(RESET_CYCLES);
        begin
          wait_cycles(random_below(10));
          ring_reset(RING_RESET_CYCLES);
        end
      join
      wait_ring_cycles(4);
      recover(4'hf, 32);
      feed_on = 1'b1;
      wait_cycles(800);

      note("a long core reset: core registers answer error, DROP_HI at once");
      feed_on = 1'b0;
      wait_queue_empty(20000);
      fork
        core_reset(400);
        begin
          wait_cycles(60);
          for (int item = 0; item < 6; item++) begin
            ring_access(1'b0, item % 2 == 0 ? REG_ENABLE : drop_address(1, 5), 32'd0, status, value);
            if (status != STATUS_ERROR) fail($sformatf("core register read during a core reset answered status %0d", status));
          end
          ring_access(1'b1, REG_ENABLE, 32'd1, status, value);
          if (status != STATUS_ERROR) fail("core register write during a core reset was not an error");
          ring_access(1'b0, drop_address(2, 7) + 16'd1, 32'd0, status, value);
          if (status != STATUS_GOOD) fail("DROP_HI during a core reset did not answer at once");
        end
      join
      recover(4'hf, 32);

      note("a core reset in each core cycle of a read's crossing");
      set_traffic(100, PROFILE_MIXED);
      for (int offset = 0; offset < 28; offset++) reset_during_read(offset);
      recover(4'hf, 32);
      wait_cycles(300);
      drain_and_check();
      check_drop_sample(4);
      $display("core reset during a read: %0d cut reads returned the old value with good, %0d answered error", cut_good, cut_error);

      note("a command in the first accepted ring cycle after a ring reset");
      ring_quiesce();
      ring_reset(RING_RESET_CYCLES);
      wait_ring_cycles(2);
      ticket = ring_push(1'b0, REG_WAIT, 32'd0);
      ring_collect(ticket, status, value);
      if (status != STATUS_PENDING) fail($sformatf("first read after a ring reset answered status %0d", status));
      read_expect(REG_WAIT, 32'd32, "WAIT after a ring reset");
    endtask

    task test_ring();
      int status;
      logic [31:0] value;
      int tickets [32];
      int good_enable;
      int good_wait;
      int busy_before;
      int start;
      boot();
      load_table();
      set_traffic(0, PROFILE_MIXED);
      filler_rate = 100;

      note("back-to-back accesses at the full ring rate");
      good_enable = 0;
      good_wait = 1024;
      busy_before = busy_seen;
      for (int item = 0; item < 32; item++) begin
        case (item % 6)
          0: tickets[item] = ring_push(1'b0, REG_COMMITS, 32'd0);
          1: tickets[item] = ring_push(1'b1, REG_WAIT, 32'(100 + item));
          2: tickets[item] = ring_push(1'b0, REG_WAIT, 32'd0);
          3: tickets[item] = ring_push(1'b1, REG_ENABLE, 32'(item % 16));
          4: tickets[item] = ring_push(1'b0, REG_COMMITS, 32'd0);
          default: tickets[item] = ring_push(1'b0, REG_ENABLE, 32'd0);
        endcase
      end
      for (int item = 0; item < 32; item++) begin
        ring_collect(tickets[item], status, value);
        if (item % 6 == 1 && status == STATUS_GOOD) good_wait = 100 + item;
        if (item % 6 == 3 && status == STATUS_GOOD) good_enable = item % 16;
        if (item % 6 == 0 && status == STATUS_GOOD && value != 32'(commits_expected)) fail("COMMITS wrong in a burst");
      end
      if (busy_seen == busy_before) fail("no busy answer in a burst of accesses at the full ring rate");
      ring_quiesce();
      read_expect(REG_WAIT, 32'(good_wait), "WAIT after a burst");
      read_expect(REG_ENABLE, 32'(good_enable), "ENABLE after a burst");
      register_enable = good_enable;
      register_wait = good_wait;
      set_enable(4'h0);
      set_wait(1024);

      note("split read, the same address again, another address while pending");
      tickets[0] = ring_push(1'b0, REG_WAIT, 32'd0);
      tickets[1] = ring_push(1'b0, REG_WAIT, 32'd0);
      tickets[2] = ring_push(1'b0, REG_COMMITS, 32'd0);
      for (int item = 0; item < 3; item++) begin
        ring_collect(tickets[item], status, value);
        if (item == 0 && status != STATUS_PENDING) fail("first read of WAIT was not pending");
        if (item == 1 && status == STATUS_GOOD && value != 32'd1024) fail("WAIT wrong on a repeated read");
      end
      ring_quiesce();

      note("an uncollected result is dropped by a read of another address");
      read_expect(REG_ENABLE, 32'd0, "ENABLE");
      write_register(REG_WAIT, 32'h0abc);
      register_wait = 32'h0abc;
      wait_current = 32'h0abc;
      ring_quiesce();
      ring_access(1'b0, REG_WAIT, 32'd0, status, value);
      expect_status(status, STATUS_PENDING, 1'b0, REG_WAIT);
      ring_quiesce();
      ring_access(1'b0, REG_COMMITS, 32'd0, status, value);
      expect_status(status, STATUS_PENDING, 1'b0, REG_COMMITS);
      ring_quiesce();
      ring_access(1'b0, REG_WAIT, 32'd0, status, value);
      expect_status(status, STATUS_PENDING, 1'b0, REG_WAIT);
      read_expect(REG_WAIT, 32'h0abc, "WAIT");

      note("an accepted write drops an uncollected result");
      ring_access(1'b0, REG_WAIT, 32'd0, status, value);
      expect_status(status, STATUS_PENDING, 1'b0, REG_WAIT);
      ring_quiesce();
      ring_access(1'b1, REG_ENABLE, 32'd0, status, value);
      expect_status(status, STATUS_GOOD, 1'b1, REG_ENABLE);
      ring_quiesce();
      ring_access(1'b0, REG_WAIT, 32'd0, status, value);
      expect_status(status, STATUS_PENDING, 1'b0, REG_WAIT);
      read_expect(REG_WAIT, 32'h0abc, "WAIT");

      note("writes while the posted buffer is full are lost");
      busy_before = busy_seen;
      for (int trial = 0; trial < 4; trial++) begin
        int first_status;
        ring_quiesce();
        tickets[0] = ring_push(1'b1, REG_ENABLE, 32'(trial + 1));
        tickets[1] = ring_push(1'b1, REG_ENABLE, 32'(trial + 9));
        ring_collect(tickets[0], first_status, value);
        ring_collect(tickets[1], status, value);
        expect_status(first_status, STATUS_GOOD, 1'b1, REG_ENABLE);
        ring_quiesce();
        register_enable = status == STATUS_GOOD ? trial + 9 : trial + 1;
        read_expect(REG_ENABLE, 32'(register_enable), "ENABLE after two writes");
      end
      if (busy_seen == busy_before) fail("no write was answered busy while the posted buffer was full");
      set_enable(4'h0);

      note("unknown addresses and read-only registers");
      begin
        logic [15:0] unknown [10];
        logic [15:0] read_only [8];
        unknown = '{16'h0000, 16'h0007, 16'h000f, 16'h001c, 16'h0020, 16'h0100, 16'h01ff, 16'h0400, 16'h8001, 16'hffff};
        read_only[0] = REG_COMMITS;
        read_only[1] = REG_DISCARDS;
        read_only[2] = REG_ERROR;
        read_only[3] = REG_LEVEL;
        read_only[4] = REG_FOREIGN + 16'd3;
        read_only[5] = REG_FORCED;
        read_only[6] = drop_address(2, 9);
        read_only[7] = drop_address(3, 63) + 16'd1;
        for (int item = 0; item < 10; item++) begin
          ring_access(1'b0, unknown[item], 32'd0, status, value);
          expect_status(status, STATUS_ERROR, 1'b0, unknown[item]);
          ring_access(1'b1, unknown[item], random_word(), status, value);
          expect_status(status, STATUS_ERROR, 1'b1, unknown[item]);
        end
        for (int item = 0; item < 8; item++) begin
          ring_access(1'b1, read_only[item], random_word(), status, value);
          expect_status(status, STATUS_ERROR, 1'b1, read_only[item]);
        end
        read_expect(REG_COMMITS, 32'(commits_expected), "COMMITS after writes to read-only registers");
      end

      note("register bits that do not exist");
      set_enable(4'ha);
      set_wait(16'hbeef);

      note("DROP_LO captures DROP_HI");
      request_profile[1] = PROFILE_DROP_FIXED;
      drop_row[1] = 5;
      request_rate[1] = 100;
      wait_cycles(300);
      request_rate[1] = 0;
      wait_cycles(LATENCY + 200);
      check_drop(1, 5);
      check_drop(1, 6);
      ring_access(1'b0, drop_address(0, 0) + 16'd1, 32'd0, status, value);
      expect_status(status, STATUS_GOOD, 1'b0, drop_address(0, 0) + 16'd1);
      if (value != 32'd0) fail("DROP_HI of any address does not return the captured high half");

      note("reads of other registers between DROP_LO and DROP_HI");
      for (int item = 0; item < 4; item++) begin
        logic [15:0] between [4];
        int start_cycle;
        logic [31:0] low;
        between = '{REG_COMMITS, REG_WAIT, REG_FORCED + 16'd1, REG_ENABLE};
        core_read(drop_address(1, 5), status, low, start_cycle);
        expect_status(status, STATUS_GOOD, 1'b0, drop_address(1, 5));
        read_good(between[item], value);
        ring_access(1'b1, REG_WAIT, 32'(register_wait), status, value);
        ring_access(1'b0, drop_address(1, 5) + 16'd1, 32'd0, status, value);
        expect_status(status, STATUS_GOOD, 1'b0, drop_address(1, 5) + 16'd1);
        if (value != 32'(drop_count[1][5] >> 32)) fail($sformatf("DROP_HI reads %0h after a read of %04h", value, between[item]));
        ring_quiesce();
      end

      note("a core reset clears an uncollected result and a posted write");
      set_enable(4'h0);
      ring_quiesce();
      ring_access(1'b0, REG_WAIT, 32'd0, status, value);
      expect_status(status, STATUS_PENDING, 1'b0, REG_WAIT);
      ring_quiesce();
      core_reset(RESET_CYCLES);
      wait_cycles(40);
      ring_access(1'b0, REG_WAIT, 32'd0, status, value);
      expect_status(status, STATUS_PENDING, 1'b0, REG_WAIT);
      read_expect(REG_WAIT, 32'd1024, "WAIT after a core reset");
      ring_access(1'b1, REG_ENABLE, 32'd3, status, value);
      expect_status(status, STATUS_GOOD, 1'b1, REG_ENABLE);
      core_reset(64);
      wait_cycles(40);
      ring_access(1'b1, REG_WAIT, 32'd77, status, value);
      expect_status(status, STATUS_GOOD, 1'b1, REG_WAIT);
      wait_cycles(ZEROING_CYCLES + 40);
      read_expect(REG_WAIT, 32'd77, "WAIT written after a core reset");
      read_expect(REG_ENABLE, 32'd0, "ENABLE after a core reset");
      register_wait = 77;
      wait_current = 77;
      set_wait(1024);

      note("a ring reset clears an uncollected result");
      ring_access(1'b0, REG_COMMITS, 32'd0, status, value);
      expect_status(status, STATUS_PENDING, 1'b0, REG_COMMITS);
      ring_quiesce();
      ring_reset(RING_RESET_CYCLES);
      wait_ring_cycles(3);
      ring_access(1'b0, REG_COMMITS, 32'd0, status, value);
      expect_status(status, STATUS_PENDING, 1'b0, REG_COMMITS);
      read_expect(REG_COMMITS, 32'(commits_expected), "COMMITS after a ring reset");

      note("other nodes, responses and other kinds pass at the full ring rate");
      for (int item = 0; item < 40; item++) begin
        logic [33:0] flit;
        flit = filler_flit();
        case (item % 5)
          0: flit[31:24] = RING_ID ^ 8'(1 << (item % 8));
          1: begin
            flit[33:32] = 2'd1;
            flit[31:24] = RING_ID;
            flit[23] = 1'b1;
          end
          2: flit[33:32] = 2'd0;
          3: flit[33:32] = 2'd3;
          default: flit[33:32] = 2'd2;
        endcase
        if (our_command(flit)) flit[23] = 1'b1;
        ring_tx_queue.push_back({1'b0, 1'b1, flit});
      end
      wait_ring_cycles(50);

      note("a short load of the update path for COMMITS, DISCARDS and ERROR");
      feed_interval = 0;
      feed_depth = 32;
      feed_on = 1'b1;
      wait_cycles(1000);
      feed_on = 1'b0;
      build_start();
      build_raw_row(0, mutable_root[0], 256'h4001);
      build_words.push_back(header_word(11, 0));
      build_push(2);
      wait_queue_empty(20000);
      wait_commits(commits_expected, 20000);
      wait_cycles(40);
      read_expect(REG_ERROR, 32'd2, "ERROR");
      check_counts();
    endtask

    // drop counts read while that interface drops in every cycle
    task watched_reads(int port, int row, int reads);
      longint unsigned last;
      longint unsigned value;
      int start;
      last = 0;
      watch_port = port;
      watch_row = row;
      watch_since = core_cycle + 1;
      wait_cycles(4);
      for (int item = 0; item < reads; item++) begin
        longint unsigned low_bound;
        longint unsigned high_bound;
        wait_ring_cycles(random_below(16));
        read_drop(port, row, value, start);
        low_bound = start - 24 >= watch_since ? watch_history[(start - 24) % HISTORY_DEPTH] : 0;
        high_bound = drop_count[port][row] + 4;
        if (value < low_bound || value > high_bound) begin
          fail($sformatf("drop count of port %0d row %0d reads %0d, outside %0d to %0d", port, row, value, low_bound, high_bound));
        end
        if (value < last) fail($sformatf("drop count of port %0d row %0d went back from %0d to %0d", port, row, last, value));
        last = value;
      end
    endtask

    task test_counters();
      int status;
      logic [31:0] value;
      int start;
      int row;
      boot();
      load_table();
      set_enable(4'hf);

      note("owned and foreign interfaces at each port's boundaries");
      set_traffic(100, PROFILE_BOUNDARY);
      wait_cycles(1500);

      note("one interface drops in every cycle, and every interface of another port in turn");
      row = random_below(64);
      request_profile[0] = PROFILE_DROP_FIXED;
      drop_row[0] = row;
      request_profile[1] = PROFILE_DROP_ROTATE;
      request_profile[2] = PROFILE_MIXED;
      request_profile[3] = PROFILE_DROP_ROTATE;
      wait_cycles(300);
      watched_reads(0, row, 48);
      watched_reads(1, random_below(64), 16);
      set_traffic(0, PROFILE_MIXED);
      wait_cycles(LATENCY + 200);
      check_drop(0, row);
      for (int item = 0; item < 64; item += 9) check_drop(1, item);
      check_drop(3, 0);
      check_drop(3, 63);
      check_counts();
      check_drop_sample(8);

      note("zeroing after a core reset answers error, then zero");
      set_traffic(100, PROFILE_DROP_ROTATE);
      core_reset(RESET_CYCLES);
      wait_cycles(2);
      while (now_ns < rst_rise_ns + RESET_MARGIN_NS + 2.0) @(core_tick);
      core_read(drop_address(0, row), status, value, start);
      if (status != STATUS_ERROR) fail($sformatf("drop count read during zeroing answered status %0d", status));
      wait_cycles(ZEROING_CYCLES + 60);
      check_drop(0, row);
      check_drop(1, 0);
      check_drop(1, 63);
      check_counts();

      note("counting from zero again");
      set_enable(4'hf);
      request_profile[0] = PROFILE_DROP_FIXED;
      wait_cycles(500);
      set_traffic(0, PROFILE_MIXED);
      wait_cycles(LATENCY + 200);
      check_drop(0, row);
      check_drop(1, 17);
      check_drop(3, 40);
      check_counts();
    endtask

    // ZEROING AFTER A CORE RESET
    int zeroing_base = -35;  // command offset from rst_n rising, less the core cycles of lead, plus delay
    int zeroing_measured = 0;

    // DROP_HI of row 32 answers good with 64 rows a port and error with 32
    task probe_port_rows();
      int status;
      logic [31:0] value;
      ring_strict = 1'b0;
      ring_access(1'b0, drop_address(0, 32) + 16'd1, 32'd0, status, value);
      ring_strict = 1'b1;
      if (status == STATUS_GOOD) port_rows = 64;
      else if (status == STATUS_ERROR) port_rows = 32;
      else fail($sformatf("DROP_HI of port 0 row 32 answered status %0d", status));
      $display("zeroing: %0d counter rows a port", port_rows);
    endtask

    // counts on every row of port 2, a core reset placed on the ring clock, then a read of one row whose
    // command leaves lead ring cycles after the edge that the reset was placed on
    task zeroing_read(int row, int lead, int delay, output int offset, output string answer);
      int sync_cycle;
      int ticket;
      int start;
      int status;
      int high_status;
      logic [31:0] low;
      logic [31:0] high;
      longint unsigned later;

      // drops on every interface of port 2
      set_enable(4'hf);
      request_profile[2] = PROFILE_DROP_ROTATE;
      request_rate[2] = 100;
      wait_cycles(2 * port_rows);
      request_rate[2] = 0;
      wait_cycles(LATENCY + port_rows + 20);
      for (int item = 0; item < port_rows; item++) begin
        if (drop_count[2][item] == 0) fail($sformatf("bench dropped nothing on port 2 row %0d", item));
      end
      check_drop(2, row);

      // core reset, then the read
      @(ring_tick);
      sync_cycle = ring_cycle;
      wait_cycles(delay);
      core_reset(RESET_CYCLES);
      while (ring_cycle < sync_cycle + lead - 1) @(ring_tick);
      if (ring_cycle != sync_cycle + lead - 1 || ring_tx_queue.size() > 0) fail("zeroing read missed its ring cycle");
      ticket = ring_sequence_pushed;
      core_read(drop_address(2, row), status, low, start);
      offset = command_core_cycle[ticket % RESPONSE_DEPTH] - rst_rise_cycle;
      answer = status == STATUS_GOOD ? "0" : "e";

      // this close to rst_n rising the ring side may still see the core in reset and start nothing
      if (response_status[ticket % RESPONSE_DEPTH] == STATUS_ERROR && command_time[ticket % RESPONSE_DEPTH] <= rst_rise_ns + RESET_MARGIN_NS) begin
        answer = "r";
      end else if (response_status[ticket % RESPONSE_DEPTH] != STATUS_PENDING) begin
        fail($sformatf("first read of port 2 row %0d at r + %0d answered status %0d", row, offset, response_status[ticket % RESPONSE_DEPTH]));
      end
      high = 32'd0;
      if (status == STATUS_GOOD) begin
        ring_access(1'b0, drop_address(2, row) + 16'd1, 32'd0, high_status, high);
        if (high_status != STATUS_GOOD) fail($sformatf("DROP_HI answered status %0d", high_status));
        if ({high, low} != 64'd0) begin
          fail($sformatf("drop count of port 2 row %0d, command at r + %0d, read good with %08h_%08h during zeroing", row, offset, high, low));
        end
      end else if (status != STATUS_ERROR) begin
        fail($sformatf("drop count of port 2 row %0d, command at r + %0d, answered status %0d", row, offset, status));
      end

      // no drop follows, so the row reads zero from then on
      wait_cycles(300);
      read_drop(2, row, later, start);
      if (status == STATUS_GOOD && later < {high, low}) begin
        fail($sformatf("drop count of port 2 row %0d went back from %0d to %0d", row, {high, low}, later));
      end
      if (later != 64'd0) fail($sformatf("drop count of port 2 row %0d reads %0d after zeroing", row, later));
    endtask

    // The read's command in every core cycle around the end of the zeroing. Its core access reaches the
    // counters about eleven cycles after the command, so this window places the access from a few rows
    // before the pointer's end to a few cycles after the last zero write.
    task zeroing_sweep(int row);
      int ring_cycles;
      int first;
      int last;
      string answer [128];
      string answers;
      bit error_seen;
      ring_cycles = int'(2.0 * ring_half_ns / period_ns);
      first = port_rows - 18;
      last = port_rows - 2;
      for (int offset = 0; offset < 128; offset++) answer[offset] = "";
      for (int pass = 0; pass < 4; pass++) begin
        for (int target = first; target <= last; target++) begin
          int lead;
          int delay;
          int offset;
          string letter;
          if (answer[target] != "") continue;
          lead = (target - zeroing_base + ring_cycles - 1) / ring_cycles;
          delay = ring_cycles * lead - (target - zeroing_base);
          zeroing_read(row, lead, delay, offset, letter);

          // a ring clock that drifts against clk moves the offset by one now and then, so follow
          // only a change that two reads in a row agree on
          if (offset - ring_cycles * lead + delay == zeroing_measured) zeroing_base = zeroing_measured;
          zeroing_measured = offset - ring_cycles * lead + delay;
          if (offset >= 0 && offset < 128) answer[offset] = letter;
        end
      end
      answers = "";
      error_seen = 1'b0;
      for (int offset = first; offset <= last; offset++) begin
        if (answer[offset] == "") fail($sformatf("no read of port 2 row %0d left at r + %0d", row, offset));
        if (answer[offset] == "e") error_seen = 1'b1;
        answers = {answers, answer[offset]};
      end
      if (!error_seen || answer[last] != "0") fail($sformatf("reads of port 2 row %0d do not span the end of the zeroing", row));
      $display("zeroing: port 2 row %0d, commands at r + %0d to r + %0d, answers %s (r core in reset, e error, 0 good with zero)", row, first, last, answers);
    endtask

    task test_zeroing();
      boot();
      load_table();
      set_traffic(0, PROFILE_MIXED);
      probe_port_rows();

      note("a counter read in each cycle around the end of the zeroing");
      for (int step = 0; step < 4; step++) zeroing_sweep(port_rows - 1 - step);
      check_counts();
    endtask

    // one malformed transaction that would change hot rows, then a valid one
    task send_malformed(int code, int variant);
      int root;
      int set;
      logic [63:0] word;
      root = mutable_root[random_below(MUTABLE_ROOTS)];
      set = set_list[random_below(SETS)];
      build_start();
      case (code)
        1: begin
          build_words.push_back(data_word(0, 32'h0000_4000));
          build_raw_row(0, root, 256'h4000);
        end
        2: begin
          build_raw_row(0, root, 256'h0000);
          build_words.push_back(header_word(variant == 0 ? 11 : 15, 3));
          build_words.push_back(data_word(variant == 0 ? 11 : 15, 32'd0));
        end
        3: begin
          build_raw_row(0, root, 256'h0000);
          build_raw_row(variant == 0 ? 9 : 10, variant == 0 ? 64 : 255, random_mask());
        end
        4: begin
          case (variant)
            0: begin
              build_raw_row(0, root, 256'h0000);
              build_words.push_back(header_word(3, 7));
              build_words.push_back(data_word(3, 32'd0));
            end
            1: begin
              build_raw_row(9, set, random_mask());
              build_words.push_back(data_word(9, 32'd0));
            end
            3: begin
              // a row long past any chunk count
              build_raw_row(9, set, random_mask());
              for (int extra = 0; extra < 12; extra++) build_words.push_back(data_word(9, random_word()));
            end
            default: begin
              build_raw_row(0, root, 256'h0000);
              build_words.push_back(header_word(5, 9));
            end
          endcase
        end
        5: begin
          build_raw_row(0, root, 256'h0000);
          build_raw_row(10, set, random_mask());
          build_raw_row(0, mutable_root[0] == root ? mutable_root[1] : mutable_root[0], 256'h0000);
        end
        default: begin
          build_raw_row(0, root, 256'h0000);
          build_raw_row(9, set, random_mask());
          // variants 0 and 1 set the ends of a data word's bits 63:38; 2 to 4 set a header's bit 8,
          // bit 31 or one of bits 30:9
          word = build_words[variant >= 2 ? 2 : 3];
          case (variant)
            0: word[38] = 1'b1;
            1: word[63] = 1'b1;
            2: word[8] = 1'b1;
            3: word[31] = 1'b1;
            default: word[9 + random_below(22)] = 1'b1;
          endcase
          build_words[variant >= 2 ? 2 : 3] = word;
        end
      endcase
      build_push(code);
      make_update();
      wait_queue_empty(20000);
      wait_commits(commits_expected, 20000);
      read_expect(REG_DISCARDS, 32'(discards_expected), "DISCARDS");
      read_expect(REG_ERROR, 32'(code), "ERROR");
    endtask

    // commits of a level-0 row that no request reads, so only forcing writes it
    task forced_commits(int wait_limit, int count);
      int forced_before [4];
      int begin_cycle;
      int earliest;
      int latest;
      set_wait(wait_limit);
      wait_cycles(40);
      for (int item = 0; item < count; item++) begin
        for (int port = 0; port < 4; port++) forced_before[port] = forced_count[port];
        build_start();
        build_row(0, avoid_root, random_row(0));
        build_push(0);
        wait_queue_empty(2000);
        begin_cycle = core_cycle;
        for (int port = 0; port < 4; port++) begin
          while (forced_count[port] == forced_before[port]) begin
            @(core_tick);
            if (core_cycle - begin_cycle > wait_limit + 400) fail($sformatf("port %0d forced no request for a blocked commit", port));
          end
        end
        wait_cycles(wait_limit + 100);
        earliest = INT_MAX;
        latest = 0;
        for (int port = 0; port < 4; port++) begin
          if (forced_count[port] != forced_before[port] + 1) fail($sformatf("port %0d forced %0d requests for one commit", port, forced_count[port] - forced_before[port]));
          if (last_forced_cycle[port] < earliest) earliest = last_forced_cycle[port];
          if (last_forced_cycle[port] > latest) latest = last_forced_cycle[port];
        end
        if (latest - earliest > 8) fail($sformatf("forced verdicts of one commit spread over %0d cycles", latest - earliest));
        if (earliest < last_beat_cycle + wait_limit + 20) fail($sformatf("forced verdict %0d cycles after the last beat with WAIT %0d", earliest - last_beat_cycle, wait_limit));
        if (latest > last_beat_cycle + wait_limit + 150) fail($sformatf("forced verdict %0d cycles after the last beat with WAIT %0d", latest - last_beat_cycle, wait_limit));
        $display("forced commit: WAIT %0d, verdicts %0d to %0d cycles after the last beat", wait_limit, earliest - last_beat_cycle, latest - last_beat_cycle);
      end
    endtask

    // the second commit must wait until the loaded port has written the first row
    task lone_port_commits(int port);
      int forced_before;
      int begin_cycle;
      avoid_second = mutable_root[random_below(MUTABLE_ROOTS)];
      while (avoid_second == avoid_root) avoid_second = mutable_root[random_below(MUTABLE_ROOTS)];
      set_traffic(0, PROFILE_CHECKED);
      request_rate[port] = 100;
      wait_cycles(40);
      forced_before = forced_count[port];
      build_start();
      build_row(0, avoid_root, random_row(0));
      build_push(0);
      build_start();
      build_row(0, avoid_second, random_row(0));
      build_push(0);
      wait_queue_empty(2000);
      begin_cycle = core_cycle;
      while (forced_count[port] < forced_before + 2) begin
        @(core_tick);
        if (core_cycle - begin_cycle > 2 * wait_current + 600) fail($sformatf("port %0d forced %0d requests for two blocked commits", port, forced_count[port] - forced_before));
      end

      // both rows read back on every port
      set_traffic(100, PROFILE_MIXED);
      hot_push({8'(avoid_root), 24'(random_word())});
      hot_push({8'(avoid_second), 24'(random_word())});
      hot_push({8'(avoid_root), 24'(random_word())});
      hot_push({8'(avoid_second), 24'(random_word())});
      wait_cycles(300);
      avoid_second = -1;
    endtask

    task test_errors();
      int forced_before [4];
      int forced_root;
      int begin_cycle;
      int start;
      int limit;
      logic [31:0] value;
      longint words_before;
      boot();
      load_table();
      set_enable(4'hf);
      set_wait(64);
      set_traffic(100, PROFILE_MIXED);

      note("malformed update transactions, each error code");
      for (int code = 1; code <= 6; code++) begin
        for (int variant = 0; variant < 5; variant++) begin
          if (code != 6 && variant > 3) continue;
          if (code != 4 && code != 6 && variant > 2) continue;
          if ((code == 1 || code == 5) && variant > 0) continue;
          if ((code == 2 || code == 3) && variant > 1) continue;
          send_malformed(code, variant);
        end
      end

      note("verdict order with some enables clear");
      for (int mask = 0; mask < 16; mask += 5) begin
        set_enable(mask);
        wait_cycles(300);
      end
      set_enable(4'hf);
      set_traffic(0, PROFILE_MIXED);
      wait_cycles(LATENCY + 40);
      check_counts();

      note("each commit forces exactly one checked request on every port, WAIT cycles late");
      avoid_root = mutable_root[random_below(MUTABLE_ROOTS)];
      set_traffic(100, PROFILE_CHECKED);
      forced_commits(45, 3);
      forced_commits(7 + random_below(20), 2);

      note("two commits in a row while one port alone is loaded");
      for (int port = 0; port < 4; port++) lone_port_commits(port);
      set_traffic(100, PROFILE_CHECKED);

      note("a blocked commit fills the queue past its 2,048 words");
      set_wait(0);
      wait_cycles(40);
      build_start();
      build_row(0, avoid_root, random_row(0));
      build_push(0);
      words_before = words_taken;
      start = core_cycle;
      while (1) begin
        if (update_word_queue.size() < 200) make_wide_update(avoid_root);
        @(core_tick);
        if (core_cycle - start > 12000) fail("update queue never filled");
        if (words_taken - words_before > 2048 && core_cycle - last_take_cycle() > 300) break;
      end
      limit = int'(words_taken - words_before);
      $display("queue full after %0d words", limit);
      if (limit < 2048 || limit > 2048 + 200) fail($sformatf("upd_ready fell after %0d words", limit));
      read_good(REG_LEVEL, value);
      if (value != 32'd2048) fail($sformatf("LEVEL reads %0d with the queue full", value));
      for (int item = 0; item < 6; item++) make_wide_update(-1);
      set_wait(16);
      for (int port = 0; port < 4; port++) request_rate[port] = 60;
      wait_queue_empty(60000);
      avoid_root = -1;
      set_traffic(100, PROFILE_MIXED);
      hot_push({8'(mutable_root[0]), 24'(random_word())});
      wait_cycles(1000);
      drain_and_check();
      check_drop_sample(8);

      note("a commit blocked while WAIT is 0 is forced once WAIT is set");
      avoid_root = mutable_root[random_below(MUTABLE_ROOTS)];
      forced_root = avoid_root;
      set_traffic(100, PROFILE_CHECKED);
      set_wait(0);
      wait_cycles(40);
      for (int port = 0; port < 4; port++) forced_before[port] = forced_count[port];
      build_start();
      build_row(0, avoid_root, random_row(0));
      build_push(0);

      // words queued behind the blocked commit must leave its staged row alone
      build_start();
      build_words.push_back(data_word(0, random_word()));
      build_raw_row(0, avoid_root, {240'd0, 16'(random_word())});
      build_push(1);
      build_start();
      build_raw_row(0, avoid_root, {240'd0, 16'(random_word())});
      build_words.push_back(header_word(0, avoid_root));
      build_words.push_back(data_word(0, random_word()));
      build_push(5);
      build_start();
      build_row(10, set_list[random_below(SETS)], random_mask());
      build_push(0);
      wait_cycles(300);
      set_wait(16);
      begin_cycle = core_cycle;
      for (int port = 0; port < 4; port++) begin
        while (forced_count[port] == forced_before[port]) begin
          @(core_tick);
          if (core_cycle - begin_cycle > 300) fail($sformatf("port %0d forced nothing after WAIT left zero", port));
        end
      end
      wait_queue_empty(2000);
      wait_commits(commits_expected, 2000);

      // the forced row read back on every port
      avoid_root = -1;
      set_traffic(100, PROFILE_MIXED);
      for (int item = 0; item < 4; item++) hot_push({8'(mutable_root[0]), 24'(random_word())});
      for (int item = 0; item < 8; item++) hot_push({8'(forced_root), 24'(random_word())});
      wait_cycles(300);
      drain_and_check();
    endtask

    // MODEL VECTORS
    task read_vectors(string name, int expected_count);
      int count;
      for (int item = 0; item < VECTOR_DEPTH; item++) vector_words[item] = 64'd0;
      $readmemh(name, vector_words);
      count = int'(vector_words[0]);
      if (count != expected_count) fail($sformatf("%s holds %0d words, expected %0d", name, count, expected_count));
    endtask

    task check_vector_register(int item);
      logic [15:0] address;
      logic [31:0] expected;
      logic [31:0] value;
      int status;
      address = vector_words[item][47:32];
      expected = vector_words[item][31:0];
      if (address_class(address) == ADDRESS_DROP_HI) begin
        ring_access(1'b0, address, 32'd0, status, value);
        if (status != STATUS_GOOD) fail($sformatf("DROP_HI %04h answered status %0d", address, status));
      end else begin
        read_good(address, value);
      end
      if (value !== expected) fail($sformatf("register %04h reads %0h, the model gives %0h", address, value, expected));
    endtask

    // every port floods with one passing request that never reads the staged level 0 row
    task start_long_wait(output logic [31:0] forced_register [4], output int start_forced [4]);
      build_start();
      for (int port = 0; port < 4; port++) begin
        int pick;
        pick = -1;
        for (int item = 0; item < script_count[port] && pick < 0; item++) begin
          logic [23:0] verdict;
          verdict = script_verdict[port][item];
          if (!verdict[20] && verdict[23:21] >= 3'd2 && verdict[23:21] <= 3'd4) pick = item;
        end
        if (pick < 0) fail($sformatf("no passing checked request in the vectors of port %0d", port));
        repeat_request[port] = script_request[port][pick];
        repeat_verdict[port] = script_verdict[port][pick];
        forced_register[port] = 32'd0;
        for (int item = 1; item <= int'(vector_words[0]); item++) begin
          if (vector_words[item][47:32] == REG_FORCED + 16'(port)) forced_register[port] = vector_words[item][31:0];
        end
      end
      set_wait(16'hffff);
      for (int port = 0; port < 4; port++) begin
        request_profile[port] = PROFILE_REPEAT;
        request_rate[port] = 100;
        start_forced[port] = forced_count[port];
      end
      wait_cycles(40);
      for (int row = 0; row < 256; row++) begin
        bit read;
        read = 1'b0;
        for (int port = 0; port < 4; port++) read = read || int'(repeat_request[port][31:24]) == row;
        if (!read) begin
          build_row(0, row, {2'd0, 14'(random_word())});
          break;
        end
      end
      build_push(0);
      wait_queue_empty(2000);
      note($sformatf("commit blocked on every port with WAIT 65535, last beat in cycle %0d", last_beat_cycle));
    endtask

    task finish_long_wait(logic [31:0] forced_register [4], int start_forced [4]);
      int limit;
      int delay;
      limit = last_beat_cycle + 65535 + 400;
      for (int port = 0; port < 4; port++) begin
        while (forced_count[port] == start_forced[port]) begin
          @(core_tick);
          if (core_cycle > limit) fail($sformatf("port %0d forced nothing %0d cycles after the last beat with WAIT 65535", port, core_cycle - last_beat_cycle));
        end
      end
      wait_cycles(300);
      set_traffic(0, PROFILE_MIXED);
      for (int port = 0; port < 4; port++) begin
        delay = last_forced_cycle[port] - last_beat_cycle;
        $display("forced commit: WAIT 65535, port %0d verdict %0d cycles after the last beat", port, delay);
        if (delay < 65535 + 20 || delay > 65535 + 150) fail($sformatf("port %0d forced verdict %0d cycles after the last beat with WAIT 65535", port, delay));
        if (forced_count[port] != start_forced[port] + 1) fail($sformatf("port %0d forced %0d requests for one commit", port, forced_count[port] - start_forced[port]));
      end
      wait_cycles(LATENCY + 10);
      wait_commits(commits_expected, 2000);
      for (int port = 0; port < 4; port++) read_expect(REG_FORCED + 16'(port), forced_register[port] + 32'd1, "FORCED after the long wait");
    endtask

    task test_cases();
      int rates [4];
      int start_forced [4];
      int begin_cycle;
      bit busy;
      logic [31:0] forced_register [4];
      boot();
      set_traffic(0, PROFILE_MIXED);
      wait_cycles(LATENCY + 5);

      note("update beats of the model vectors");
      read_vectors("tests/cases/vectors_update.hex", 3075);
      for (int item = 1; item <= 3075; item++) begin
        update_word_queue.push_back(vector_words[item]);
        update_tag_queue.push_back(-1);
      end
      update_rate = 100;
      wait_queue_empty(40000);
      commits_expected = 77;
      discards_expected = 10;
      error_expected = 5;
      wait_commits(77, 40000);

      note("requests of the model vectors, one pass per port");
      for (int port = 0; port < 4; port++) begin
        read_vectors($sformatf("tests/cases/vectors_request_p%0d.hex", port), SCRIPT_DEPTH);
        for (int item = 0; item < SCRIPT_DEPTH; item++) script_request[port][item] = vector_words[item + 1];
        read_vectors($sformatf("tests/cases/vectors_verdict_p%0d.hex", port), SCRIPT_DEPTH);
        for (int item = 0; item < SCRIPT_DEPTH; item++) script_verdict[port][item] = vector_words[item + 1][23:0];
        script_count[port] = SCRIPT_DEPTH;
        script_next[port] = 0;
      end
      set_enable(4'hf);
      rates = '{100, 100, 100, 100};
      rates[random_below(4)] = 40 + random_below(50);
      for (int port = 0; port < 4; port++) begin
        request_profile[port] = PROFILE_SCRIPT;
        request_rate[port] = rates[port];
      end
      begin_cycle = core_cycle;
      busy = 1'b1;
      while (busy) begin
        @(core_tick);
        busy = 1'b0;
        for (int port = 0; port < 4; port++) begin
          if (script_next[port] < script_count[port] || fifo_count[port] > 0) busy = 1'b1;
        end
        if (core_cycle - begin_cycle > 20000) fail("vector requests not answered");
      end
      for (int port = 0; port < 4; port++) request_rate[port] = 0;
      wait_cycles(LATENCY + 10);
      $display("vectors: %0d requests a port from cycle %0d to %0d, rates %0d %0d %0d %0d", SCRIPT_DEPTH, begin_cycle, core_cycle,
        rates[0], rates[1], rates[2], rates[3]);

      note("registers of the model vectors");
      read_vectors("tests/cases/vectors_registers.hex", 527);
      for (int item = 1; item <= 15; item++) check_vector_register(item);

      // the long commit wait runs while the drop counts are read
      note("a commit blocked for the longest wait");
      start_long_wait(forced_register, start_forced);
      for (int item = 16; item <= 527; item++) check_vector_register(item);
      note("drop counts of the model vectors match");
      finish_long_wait(forced_register, start_forced);
      read_expect(REG_COMMITS, 32'd78, "COMMITS after the long wait");
    endtask

    // FORCED SLOT AND THE NEXT TRANSACTION
    function logic [15:0] leaf_entry(int set);
      return {2'd1, 8'(random_word()), 6'(set)};
    endfunction

    task wait_taken(int id, int timeout);
      int begin_cycle;
      begin_cycle = core_cycle;
      while (txn_take_cycle[id % TXN_DEPTH] < 0) begin
        @(core_tick);
        if (core_cycle - begin_cycle > timeout) fail("transaction never taken");
      end
    endtask

    // both rounds push the same word counts, so the forced slot comes at the same distance from the last beat
    task forced_then_next(int wait_limit, int root_x, int root_y, int set_a, int set_b, logic [255:0] mask);
      int forced_before [4];
      int delay [4];
      bit seen [4];
      int first_id;
      int take;
      int begin_cycle;
      bit pending;
      set_wait(wait_limit);
      for (int port = 0; port < 4; port++) begin
        request_profile[port] = PROFILE_FOCUS;
        request_rate[port] = 100;
        focus_root[port] = root_y;
        focus_after[port] = root_x;
        focus_switch[port] = INT_MAX;
      end
      wait_cycles(40);

      // calibration: the same rows again, forced twice on every port
      for (int port = 0; port < 4; port++) begin
        forced_before[port] = forced_count[port];
        seen[port] = 1'b0;
      end
      build_start();
      build_row(0, root_x, leaf_entry(set_a));
      build_push(0);
      first_id = build_id;
      build_start();
      build_row(9, set_a, mask);
      build_row(0, root_x, leaf_entry(set_a));
      build_push(0);
      wait_taken(first_id, 2000);
      take = txn_take_cycle[first_id % TXN_DEPTH];
      begin_cycle = core_cycle;
      pending = 1'b1;
      while (pending) begin
        @(core_tick);
        pending = 1'b0;
        for (int port = 0; port < 4; port++) begin
          if (!seen[port] && forced_count[port] > forced_before[port]) begin
            seen[port] = 1'b1;
            delay[port] = last_forced_request[port] - take;
          end
          if (forced_count[port] < forced_before[port] + 2) pending = 1'b1;
        end
        if (core_cycle - begin_cycle > 4 * wait_limit + 600) fail("calibration commits were not forced");
      end
      wait_queue_empty(2000);
      wait_commits(commits_expected, 2000);
      $display("forced slot: WAIT %0d, forced requests %0d %0d %0d %0d cycles after the last beat", wait_limit, delay[0], delay[1], delay[2], delay[3]);

      // checked lookups of the forced row from the request after the forced slot
      for (int port = 0; port < 4; port++) forced_before[port] = forced_count[port];
      build_start();
      build_row(0, root_x, leaf_entry(set_a));
      build_push(0);
      first_id = build_id;
      build_start();
      build_row(9, set_a, ~mask);
      build_row(0, root_x, leaf_entry(set_b));
      build_push(0);
      wait_taken(first_id, 2000);
      take = txn_take_cycle[first_id % TXN_DEPTH];
      for (int port = 0; port < 4; port++) focus_switch[port] = take + delay[port] + 1;
      wait_cycles(wait_limit + 400);
      for (int port = 0; port < 4; port++) begin
        if (forced_count[port] != forced_before[port] + 1) fail($sformatf("port %0d forced %0d requests, expected one", port, forced_count[port] - forced_before[port]));
        if (last_forced_request[port] != take + delay[port]) fail($sformatf("port %0d forced the request of cycle %0d, calibrated %0d", port, last_forced_request[port], take + delay[port]));
      end
      wait_queue_empty(2000);
      wait_commits(commits_expected, 2000);
    endtask

    task forced_slot_hazard();
      int root_x;
      int root_y;
      int set_a;
      int set_b;
      int set_y;
      logic [255:0] mask;
      root_x = mutable_root[random_below(MUTABLE_ROOTS)];
      root_y = mutable_root[random_below(MUTABLE_ROOTS)];
      while (root_y == root_x) root_y = mutable_root[random_below(MUTABLE_ROOTS)];
      set_a = set_list[random_below(SETS)];
      set_b = set_list[random_below(SETS)];
      while (set_b == set_a) set_b = set_list[random_below(SETS)];
      set_y = set_list[random_below(SETS)];
      mask = random_mask();

      // a strict lookup of root_x gives the same verdict through set_a before and through set_b after
      build_start();
      build_row(0, root_y, leaf_entry(set_y));
      build_push(0);
      build_start();
      build_row(0, root_x, leaf_entry(set_a));
      build_row(9, set_a, mask);
      build_push(0);
      build_start();
      build_row(9, set_b, mask);
      build_push(0);
      wait_queue_empty(2000);
      wait_commits(commits_expected, 2000);
      wait_cycles(40);
      mark_clean();
      resync();
      forced_then_next(24, root_x, root_y, set_a, set_b, mask);
      forced_then_next(2 + random_below(4), root_x, root_y, set_b, set_a, ~mask);
      set_traffic(0, PROFILE_MIXED);
      wait_cycles(LATENCY + 40);
      mark_clean();
      resync();
    endtask

    // CORE RESET AFTER THE LAST BEAT
    function logic [255:0] other_row(int macro, logic [255:0] old);
      logic [255:0] row;
      row = random_row(macro);
      for (int attempt = 0; attempt < 8 && row == (old & row_mask(macro)); attempt++) row = random_row(macro);
      return row;
    endfunction

    task reset_after_commit(int offset);
      int id;
      int take;
      int root;
      int macro;
      int row;
      logic [31:0] source;
      set_traffic(25, PROFILE_MIXED);
      build_start();
      root = random_written_row(0);
      if (!row_protected[0][root]) build_row(0, root, random_row(0));
      macro = 1 + random_below(8);
      row = random_written_row(macro);
      if (!row_protected[macro][row]) build_row(macro, row, random_row(macro));
      build_row(9 + random_below(2), set_list[random_below(SETS)], random_mask());
      build_push(0);
      id = build_id;
      source = random_source();
      source[31:24] = 8'(root);
      hot_push(source);
      wait_taken(id, 2000);
      take = txn_take_cycle[id % TXN_DEPTH];
      while (core_cycle < take + offset - 1) @(core_tick);
      rst_drive = 1'b0;
      repeat (RESET_CYCLES) @(core_tick);
      rst_drive = 1'b1;
      register_enable = 0;
      register_wait = 1024;
      if (rst_fall_cycle - take != offset) fail($sformatf("bench reset %0d cycles after the last beat, meant %0d", rst_fall_cycle - take, offset));
      wait_cycles(30);

      // the rows of the cut transaction, written again with other contents
      build_start();
      for (int item = 0; item < MACROS; item++) begin
        if (txn_has[id % TXN_DEPTH][item]) begin
          int cut_row;
          cut_row = int'(txn_row[id % TXN_DEPTH][item]);
          build_row(item, cut_row, other_row(item, txn_data[id % TXN_DEPTH][item]));
        end
      end
      build_push(0);
      wait_queue_empty(2000);
      wait_commits(1, 4000);
      wait_cycles(40);
      mark_clean();
      resync();
      set_enable(4'hf);
      set_traffic(100, PROFILE_MIXED);
      wait_cycles(150);
    endtask

    // walks that end before the mask stage leave both mask tables free for staged rows
    task decided_walks();
      int forced_before [4];
      int set;
      bit clash;
      logic [15:0] ends [6];
      ends[0] = generated_entry(0, 11'(root_empty));
      ends[1] = generated_entry(0, 11'(root_reserved));
      for (int item = 0; item < 4; item++) ends[2 + item] = generated_entry(4, node_base[4][0] + 11'(11 + item));
      set = -1;
      for (int item = 0; item < SETS && set < 0; item++) begin
        clash = 1'b0;
        for (int other = 0; other < 6; other++) clash = clash || int'(ends[other][5:0]) == set_list[item];
        if (!clash) set = set_list[item];
      end
      if (set < 0) fail("bench found no set outside the ending entries");
      set_wait(2 + random_below(6));
      set_traffic(100, PROFILE_DECIDED);
      wait_cycles(40);
      for (int port = 0; port < 4; port++) forced_before[port] = forced_count[port];
      for (int round = 0; round < 4; round++) begin
        build_start();
        build_row(9, set, random_mask());
        build_row(10, set, random_mask());
        build_push(0);
      end
      wait_queue_empty(2000);
      wait_commits(commits_expected, 2000);
      wait_cycles(LATENCY + 10);
      for (int port = 0; port < 4; port++) begin
        if (forced_count[port] != forced_before[port]) fail($sformatf("port %0d forced %0d requests that needed no mask", port, forced_count[port] - forced_before[port]));
      end
      set_traffic(0, PROFILE_MIXED);
      wait_cycles(LATENCY + 10);
    endtask

    task test_commits();
      boot();
      load_table();
      set_enable(4'hf);

      note("a forced slot in flight when the next transaction on its row starts");
      forced_slot_hazard();

      note("mask rows staged while every walk ends before the mask stage");
      decided_walks();

      note("a core reset in each cycle after the last beat of a commit");
      for (int offset = 1; offset <= 32; offset++) reset_after_commit(offset);
      set_traffic(100, PROFILE_MIXED);
      wait_cycles(1000);
      drain_and_check();
      check_drop_sample(8);
    endtask

    function int last_take_cycle();
      if (words_taken != take_words_seen) begin
        take_words_seen = words_taken;
        take_cycle_seen = core_cycle;
      end
      return take_cycle_seen;
    endfunction

  endclass

endpackage
