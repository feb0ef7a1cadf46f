package voq_partition_model_pkg;

  localparam int VOQS = 512;
  localparam int DEPTH_LIMIT = 524287;
  localparam int WALK_CYCLES = 130;

  class voq_partition_model;

    // CONFIGURATION
    int        entries;           // coalescing-buffer entries
    bit [2:0]  pipe_id;
    bit [3:0]  alpha [8];
    bit        status;

    // COUNTER WORDS AND AGES
    bit [18:0] depth [VOQS];
    bit [18:0] packets [VOQS];
    bit [24:0] bytes [VOQS];
    bit [15:0] head_age [VOQS];
    bit [15:0] tail_age [VOQS];

    // INITIALISATION
    bit        init_done;
    int        walk_count;
    bit        cleared;

    // PIPELINE, INDEX IS THE STAGE P0 TO P2
    bit        arr_valid [3];
    bit [47:0] arr_word [3];
    bit [2:0]  arr_level [3];
    bit [3:0]  arr_alpha [3];
    bit        dep_valid [3];
    bit [31:0] dep_word [3];

    // INPUTS REGISTERED AT THE PINS
    bit [191:0] level_pins;
    bit [21:0]  free_pins;

    // RESULTS
    bit        result_valid;      // P3 compare, before its register
    bit [15:0] result_word;
    bit [7:0]  result_cells;
    bit [7:0]  result_add;
    bit [7:0]  result_sub;
    bit        late_valid;        // P3 register
    bit [15:0] late_word;
    bit [7:0]  late_cells;
    bit [7:0]  occ_add;
    bit [7:0]  occ_sub;
    bit        dec_valid;         // east port register
    bit [15:0] dec_data;
    bit [7:0]  dec_cells;

    // COALESCING BUFFER AND PORT SCHEDULE
    bit        entry_valid [32];
    bit [8:0]  entry_voq [32];
    bit        recent_valid [3][3];   // [cycles back - 1][lane A, D, drain]
    bit [8:0]  recent_voq [3][3];
    bit        dep_ready_reg;
    bit        overflow;
    int        blocked_run [4];       // cycles in a row that a counter read of the bank could not issue
    int        coalesced;             // departures sent to the buffer

    // STIMULUS REACHED, FOR THE BENCH
    int        drain_window [4];      // drains by the age of the youngest update to their VOQ, 0 for none
    int        arrival_window [4];    // arrivals that hold their bank, likewise
    int        arrival_after_drain;   // arrivals forwarded from three back while a drain entered P1 then
    int        arrival_takes;
    int        departure_takes;

    function new(int entries_in, bit [2:0] pipe_in);
      entries = entries_in;
      pipe_id = pipe_in;
      clear();
    endfunction

    static function bit [1:0] bank_of(bit [8:0] voq);
      return voq[1:0] ^ voq[4:3];
    endfunction

    function void clear();
      for (int c = 0; c < 8; c++) alpha[c] = 4'd1;
      status = 1'b0;
      if (!cleared) begin
        for (int v = 0; v < VOQS; v++) begin
          depth[v] = '0;
          packets[v] = '0;
          bytes[v] = '0;
          head_age[v] = '0;
          tail_age[v] = '0;
        end
        cleared = 1'b1;
      end
      init_done = 1'b0;
      walk_count = 0;
      for (int s = 0; s < 3; s++) begin
        arr_valid[s] = 1'b0;
        arr_word[s] = '0;
        arr_level[s] = '0;
        arr_alpha[s] = '0;
        dep_valid[s] = 1'b0;
        dep_word[s] = '0;
        for (int l = 0; l < 3; l++) begin
          recent_valid[s][l] = 1'b0;
          recent_voq[s][l] = '0;
        end
      end
      level_pins = '0;
      free_pins = '0;
      result_valid = 1'b0;
      result_word = '0;
      result_cells = '0;
      result_add = '0;
      result_sub = '0;
      late_valid = 1'b0;
      late_word = '0;
      late_cells = '0;
      occ_add = '0;
      occ_sub = '0;
      dec_valid = 1'b0;
      dec_data = '0;
      dec_cells = '0;
      for (int e = 0; e < 32; e++) begin
        entry_valid[e] = 1'b0;
        entry_voq[e] = '0;
      end
      dep_ready_reg = 1'b0;
      for (int b = 0; b < 4; b++) blocked_run[b] = 0;
    endfunction

    // cycles back to the youngest update of a VOQ that is still in flight, 0 for none
    function int window(bit [8:0] voq);
      for (int age = 0; age < 3; age++)
        for (int lane = 0; lane < 3; lane++)
          if (recent_valid[age][lane] && recent_voq[age][lane] == voq) return age + 1;
      return 0;
    endfunction

    function bit [63:0] counter_word(bit [8:0] voq);
      return {1'b0, bytes[voq], packets[voq], depth[voq]};
    endfunction

    function bit [31:0] age_word(bit [8:0] voq);
      return {head_age[voq], tail_age[voq]};
    endfunction

    function int free_entries();
      int count = 0;
      for (int e = 0; e < entries; e++) if (!entry_valid[e]) count++;
      return count;
    endfunction

    // DEPARTURE UPDATE
    function void apply_departure(bit [31:0] word);
      bit [8:0] voq = word[8:0];
      int cells = word[16:9];
      int removed = word[31:17];
      if (depth[voq] < cells) begin
        depth[voq] = '0;
        status = 1'b1;
      end else begin
        depth[voq] = depth[voq] - cells;
      end
      if (packets[voq] == 0) begin
        status = 1'b1;
      end else begin
        packets[voq] = packets[voq] - 1;
      end
      if (bytes[voq] < removed) begin
        bytes[voq] = '0;
        status = 1'b1;
      end else begin
        bytes[voq] = bytes[voq] - removed;
      end
    endfunction

    // P3 COMPARE AND UPDATE
    function void decide(bit [21:0] free);
      bit [8:0]  voq = arr_word[2][8:0];
      int        cells = arr_word[2][16:9];
      bit [14:0] added = arr_word[2][31:17];
      bit [15:0] stamp = arr_word[2][47:32];
      bit        same = arr_valid[2] && dep_valid[2] && dep_word[2][8:0] == voq;
      int        depth_seen = depth[voq];
      int        dep_cells = same ? int'(dep_word[2][16:9]) : 0;
      int        shift = arr_alpha[2] + arr_level[2];
      int        threshold;
      bit        admit;
      bit [1:0]  reason;

      result_sub = dep_valid[2] ? dep_word[2][16:9] : 8'd0;
      if (dep_valid[2]) apply_departure(dep_word[2]);

      result_valid = arr_valid[2];
      result_add = '0;
      result_cells = arr_word[2][16:9];
      result_word = '0;
      if (!arr_valid[2]) return;

      threshold = (shift >= 22) ? 0 : int'(free >> shift);
      if (threshold > DEPTH_LIMIT) threshold = DEPTH_LIMIT;
      if (cells > int'(free)) begin
        admit = 1'b0;
        reason = 2'd2;
      end else if (depth_seen - dep_cells + cells > threshold) begin
        admit = 1'b0;
        reason = 2'd1;
      end else begin
        admit = 1'b1;
        reason = 2'd0;
      end

      if (admit) begin
        if (depth[voq] == 0) head_age[voq] = stamp;
        tail_age[voq] = stamp;
        depth[voq] = depth[voq] + cells;
        packets[voq] = packets[voq] + 1;
        bytes[voq] = bytes[voq] + added;
        result_add = cells;
      end
      result_word = {arr_level[2], reason, 1'b0, admit, voq};
    endfunction

    // P1 PORT SCHEDULE
    function void schedule();
      bit       a_valid = arr_valid[1];
      bit [8:0] a_voq = arr_word[1][8:0];
      bit [1:0] a_bank = bank_of(a_voq);
      bit       d_valid = dep_valid[1];
      bit [8:0] d_voq = dep_word[1][8:0];
      bit [1:0] d_bank = bank_of(d_voq);
      bit       in_flight = 1'b0;
      bit       a_release;
      bit       a_held;
      bit       d_lane = 1'b0;
      bit       d_buffer = 1'b0;
      bit       taken [32];
      int       drain = -1;
      int       match = -1;
      int       slot = -1;
      bit       bank_pending [4];

      for (int age = 0; age < 3; age++)
        for (int lane = 0; lane < 3; lane++)
          if (recent_valid[age][lane] && recent_voq[age][lane] == a_voq) in_flight = 1'b1;
      a_release = a_valid && arr_valid[0] && arr_word[0][8:0] == a_voq && in_flight;
      a_held = a_valid && !a_release;

      if (d_valid && !(a_valid && d_voq == a_voq)) begin
        if (a_held && d_bank == a_bank) d_buffer = 1'b1;
        else d_lane = 1'b1;
      end

      // takes by lane A and lane D
      for (int e = 0; e < 32; e++) begin
        taken[e] = entry_valid[e] &&
                   ((a_valid && entry_voq[e] == a_voq) || (d_lane && entry_voq[e] == d_voq));
      end

      // drain selection
      for (int e = 0; e < entries; e++) begin
        if (drain < 0 && entry_valid[e] && !taken[e] &&
            !(a_held && bank_of(entry_voq[e]) == a_bank) &&
            !(d_lane && bank_of(entry_voq[e]) == d_bank) &&
            !(a_valid && entry_voq[e] == a_voq) &&
            !(d_valid && entry_voq[e] == d_voq))
          drain = e;
      end

      // stimulus reached
      for (int e = 0; e < 32; e++) begin
        if (taken[e] && a_valid && entry_voq[e] == a_voq) arrival_takes++;
        else if (taken[e]) departure_takes++;
      end
      if (drain >= 0) drain_window[window(entry_voq[drain])]++;
      if (a_held) begin
        arrival_window[window(a_voq)]++;
        if (window(a_voq) == 3 && recent_valid[2][2]) arrival_after_drain++;
      end

      // allocation from the entries free at the start of the cycle
      if (d_buffer) begin
        coalesced++;
        for (int e = 0; e < entries; e++)
          if (entry_valid[e] && entry_voq[e] == d_voq) match = e;
        if (match < 0) begin
          for (int e = entries - 1; e >= 0; e--)
            if (!entry_valid[e]) slot = e;
          if (slot < 0) overflow = 1'b1;
        end
      end

      // counter read slots, before this cycle's changes to the entries
      for (int b = 0; b < 4; b++) bank_pending[b] = 1'b0;
      for (int e = 0; e < entries; e++)
        if (entry_valid[e]) bank_pending[bank_of(entry_voq[e])] = 1'b1;
      for (int b = 0; b < 4; b++) begin
        if (drain >= 0 || (a_held && a_bank == b) || (d_lane && d_bank == b) || bank_pending[b])
          blocked_run[b]++;
        else
          blocked_run[b] = 0;
      end

      // history of updates that entered P1
      for (int lane = 0; lane < 3; lane++) begin
        recent_valid[2][lane] = recent_valid[1][lane];
        recent_voq[2][lane] = recent_voq[1][lane];
        recent_valid[1][lane] = recent_valid[0][lane];
        recent_voq[1][lane] = recent_voq[0][lane];
      end
      recent_valid[0][0] = a_valid;
      recent_voq[0][0] = a_voq;
      recent_valid[0][1] = d_lane;
      recent_voq[0][1] = d_voq;
      recent_valid[0][2] = drain >= 0;
      recent_voq[0][2] = (drain >= 0) ? entry_voq[drain] : 9'd0;

      // entry updates
      for (int e = 0; e < 32; e++)
        if (taken[e]) entry_valid[e] = 1'b0;
      if (drain >= 0) entry_valid[drain] = 1'b0;
      if (slot >= 0) begin
        entry_valid[slot] = 1'b1;
        entry_voq[slot] = d_voq;
      end
      dep_ready_reg = free_entries() >= 3;
    endfunction

    // ONE CORE EDGE
    // The reset input is its value before the edge, and the take flags are the transfers at this edge.
    function void step(bit reset_n, bit arr_take, bit [47:0] arr_in, bit dep_take, bit [31:0] dep_in,
                       bit [191:0] levels, bit [21:0] free);
      if (!reset_n) begin
        clear();
        return;
      end
      cleared = 1'b0;

      if (!init_done) begin
        if (walk_count == WALK_CYCLES) init_done = 1'b1;
        else walk_count++;
      end

      dec_valid = late_valid;
      dec_data = late_valid ? late_word : 16'd0;
      dec_cells = late_cells;
      late_valid = result_valid;
      late_word = result_word;
      late_cells = result_cells;
      occ_add = result_add;
      occ_sub = result_sub;

      decide(free_pins);
      schedule();

      arr_valid[2] = arr_valid[1];
      arr_word[2] = arr_word[1];
      arr_level[2] = level_pins[3 * arr_word[1][8:3] +: 3];
      arr_alpha[2] = alpha[arr_word[1][2:0]];
      arr_valid[1] = arr_valid[0];
      arr_word[1] = arr_word[0];
      arr_valid[0] = arr_take;
      arr_word[0] = arr_in;

      dep_valid[2] = dep_valid[1];
      dep_word[2] = dep_word[1];
      dep_valid[1] = dep_valid[0];
      dep_word[1] = dep_word[0];
      dep_valid[0] = dep_take;
      dep_word[0] = dep_in;

      level_pins = levels;
      free_pins = free;
    endfunction

  endclass

endpackage
