`timescale 1ns/1ps

module voq_top_tb;

  import voq_partition_model_pkg::*;
  import voq_model_pkg::*;

  localparam int RESULT_OKAY = 0;
  localparam int RESULT_ERROR = 1;
  localparam int RESULT_ABORTED = 2;
  localparam int RESULT_TIMEOUT = 3;

  localparam int EXPECT_MODEL = 0;
  localparam int EXPECT_OKAY = 1;
  localparam int EXPECT_ERROR = 2;
  localparam int EXPECT_EITHER = 3;
  localparam int EXPECT_OKAY_UNCHECKED = 4;   // OKAY, data judged by the caller

  localparam int AHB_TIMEOUT = 2000;        // fabric cycles
  localparam real CORE_RESET_SEEN_NS = 14.0; // latest OKAY after a core reset, ack ahead of the flag

  // CLOCKS AND RESETS
  real  core_period;
  real  fabric_period;
  logic core_clk;
  logic fabric_clk;
  logic core_rst_n;
  logic fabric_rst_n;

  // PIPE PORTS
  logic [7:0]        arr_valid;
  logic [7:0][47:0]  arr_data;
  wire  [7:0]        arr_ready;
  wire  [7:0]        dec_valid;
  wire  [7:0][15:0]  dec_data;
  logic [7:0]        dep_valid;
  logic [7:0][31:0]  dep_data;
  wire  [7:0]        dep_ready;
  logic              crd_valid;
  logic [5:0]        crd_dest;
  logic [9:0]        crd_count;

  // AHB-LITE
  logic              ahb_hsel;
  logic [17:0]       ahb_haddr;
  logic [1:0]        ahb_htrans;
  logic              ahb_hwrite;
  logic [2:0]        ahb_hsize;
  logic [31:0]       ahb_hwdata;
  wire               ahb_hready;
  wire               ahb_hreadyout;
  wire               ahb_hresp;
  wire  [31:0]       ahb_hrdata;

  // SCAN
  // verilator lint_off UNUSEDSIGNAL
  wire  [5:0]        scan_out;     // chains are stitched in layout
  // verilator lint_on UNUSEDSIGNAL

  // A single slave, so the bus ready is its own. Through a fabric reset the bench can hold it high instead, as
  // the interconnect does, so that an address phase in reset meets HREADY high whatever the slave drives.
  bit   ahb_hready_force;
  assign ahb_hready = ahb_hreadyout | ahb_hready_force;

  // DESIGN UNDER TEST
  voq_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .arr0_valid    (arr_valid[0]),
    .arr0_data     (arr_data[0]),
    .arr0_ready    (arr_ready[0]),
    .arr1_valid    (arr_valid[1]),
    .arr1_data     (arr_data[1]),
    .arr1_ready    (arr_ready[1]),
    .arr2_valid    (arr_valid[2]),
    .arr2_data     (arr_data[2]),
    .arr2_ready    (arr_ready[2]),
    .arr3_valid    (arr_valid[3]),
    .arr3_data     (arr_data[3]),
    .arr3_ready    (arr_ready[3]),
    .arr4_valid    (arr_valid[4]),
    .arr4_data     (arr_data[4]),
    .arr4_ready    (arr_ready[4]),
    .arr5_valid    (arr_valid[5]),
    .arr5_data     (arr_data[5]),
    .arr5_ready    (arr_ready[5]),
    .arr6_valid    (arr_valid[6]),
    .arr6_data     (arr_data[6]),
    .arr6_ready    (arr_ready[6]),
    .arr7_valid    (arr_valid[7]),
    .arr7_data     (arr_data[7]),
    .arr7_ready    (arr_ready[7]),
    .dec0_valid    (dec_valid[0]),
    .dec0_data     (dec_data[0]),
    .dec1_valid    (dec_valid[1]),
    .dec1_data     (dec_data[1]),
    .dec2_valid    (dec_valid[2]),
    .dec2_data     (dec_data[2]),
    .dec3_valid    (dec_valid[3]),
    .dec3_data     (dec_data[3]),
    .dec4_valid    (dec_valid[4]),
    .dec4_data     (dec_data[4]),
    .dec5_valid    (dec_valid[5]),
    .dec5_data     (dec_data[5]),
    .dec6_valid    (dec_valid[6]),
    .dec6_data     (dec_data[6]),
    .dec7_valid    (dec_valid[7]),
    .dec7_data     (dec_data[7]),
    .dep0_valid    (dep_valid[0]),
    .dep0_data     (dep_data[0]),
    .dep0_ready    (dep_ready[0]),
    .dep1_valid    (dep_valid[1]),
    .dep1_data     (dep_data[1]),
    .dep1_ready    (dep_ready[1]),
    .dep2_valid    (dep_valid[2]),
    .dep2_data     (dep_data[2]),
    .dep2_ready    (dep_ready[2]),
    .dep3_valid    (dep_valid[3]),
    .dep3_data     (dep_data[3]),
    .dep3_ready    (dep_ready[3]),
    .dep4_valid    (dep_valid[4]),
    .dep4_data     (dep_data[4]),
    .dep4_ready    (dep_ready[4]),
    .dep5_valid    (dep_valid[5]),
    .dep5_data     (dep_data[5]),
    .dep5_ready    (dep_ready[5]),
    .dep6_valid    (dep_valid[6]),
    .dep6_data     (dep_data[6]),
    .dep6_ready    (dep_ready[6]),
    .dep7_valid    (dep_valid[7]),
    .dep7_data     (dep_data[7]),
    .dep7_ready    (dep_ready[7]),
    .crd_valid     (crd_valid),
    .crd_dest      (crd_dest),
    .crd_count     (crd_count),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (6'b000000),
    .scan_out      (scan_out)
  );

  // REFERENCE MODEL
  voq_model model;
  event     tick;
  int       core_cycle;
  bit       judge;
  int       mismatches;
  string    test_name;
  string    phase;

  // TRAFFIC SETTINGS
  int          arr_rate [8];      // percent of cycles
  int          dep_rate [8];
  int          cells_max [8];
  int          dep_cells_max [8];
  bit [8:0]    voq_and [8];
  bit [8:0]    voq_or [8];
  bit [8:0]    rotate_voq [8][16];
  int          rotate_count [8];
  int          rotate_index [8];
  bit [8:0]    dep_list [8][48];
  int          dep_list_count [8];
  int          dep_list_index [8];
  int          grant_rate;
  bit [5:0]    grant_dest_and;
  int          grant_max;
  bit          garbage;

  // DIRECTED ITEMS
  logic [47:0] arr_queue [8][$];
  logic [31:0] dep_queue [8][$];
  logic [15:0] grant_queue [$];

  // PORT DRIVERS
  bit          arr_pending [8];
  logic [47:0] arr_item [8];
  bit          dep_pending [8];
  logic [31:0] dep_item [8];

  // CELLS THE BENCH MAY STILL DEPART
  int          avail_cells [8][512];
  int          avail_packets [8][512];
  bit [8:0]    held_voq [8][512];
  int          held_position [8][512];
  int          held_count [8];

  // DECISIONS SEEN AT THE EAST PINS
  typedef struct {
    int        accepted;
    bit [15:0] word;
  } decision_t;
  int          accept_fifo [8][$];
  int          reason_count [4];
  decision_t   decision_log [8][$];
  int          worst_latency;

  // WORKLOAD FIGURES
  bit          measuring;
  int          measure_cycles;
  longint      measure_decisions;
  longint      measure_departures;
  int          ready_low_cycles [8];

  // AHB WATCH, SAMPLED EVERY CORE CYCLE OF AN ACCESS
  typedef struct packed {
    bit        care_head;
    bit [63:0] value;
  } sample_t;
  bit          watch_active;
  bit [17:0]   watch_addr;
  sample_t     watch_samples [$];
  bit          watch_init_low;
  bit          watch_init_high;
  int          watch_blocked_max;
  bit          watch_unblocked;
  bit [63:0]   latch_options [8][$];
  realtime     core_reset_fall [$];
  realtime     core_reset_rise [$];
  int          ahb_errors_seen;
  int          ahb_accesses;
  bit          ahb_transfer_immediate;
  bit          ahb_next_immediate;       // next access drives its address phase at once
  realtime     ahb_last_done;            // end of the last served access

  // FABRIC RESET WATCH
  bit          reset_watch;              // slave checked at every edge of a fabric reset
  int          reset_low_edges;          // fabric_clk edges that sampled fabric_rst_n low
  int          reset_edges_checked;
  bit          reset_sampled_low;        // at the last fabric_clk edge
  bit          first_edge_address;       // address phase at the first edge that sampled the reset high
  bit [17:0]   first_edge_haddr;
  bit          first_edge_hwrite;

  // HELPERS
  function automatic bit [1:0] bank_of(bit [8:0] voq);
    return voq[1:0] ^ voq[4:3];
  endfunction

  function automatic bit [8:0] bank_voq(int bank, int index);
    int found = 0;
    for (int v = 0; v < 512; v++) begin
      if (bank_of(v[8:0]) == bank) begin
        if (found == index) return v[8:0];
        found++;
      end
    end
    return 9'd0;
  endfunction

  function automatic bit [8:0] voq_of(int dest, int class_id);
    return {dest[5:0], class_id[2:0]};
  endfunction

  function automatic string decision_text(bit [15:0] word);
    return $sformatf("voq %0d admit %0d mark %0d reason %0d level %0d",
                     word[8:0], word[9], word[10], word[12:11], word[15:13]);
  endfunction

  function automatic void mismatch(string text);
    mismatches++;
    if (mismatches <= 40)
      $display("MISMATCH %0.3f ns, core cycle %0d, edge %0d after reset [%s] %s", $realtime, core_cycle,
               model.edges_since_reset, phase, text);
  endfunction

  function automatic void expect_value(string what, longint seen, longint wanted);
    if (seen != wanted) mismatch($sformatf("%s: seen %0d (0x%0h), expected %0d (0x%0h)", what, seen, seen, wanted, wanted));
  endfunction

  // HELD-CELL BOOKKEEPING
  function automatic void held_update(int k, bit [8:0] voq);
    bit want = avail_packets[k][voq] > 0 && avail_cells[k][voq] > 0;
    if (want && held_position[k][voq] < 0) begin
      held_voq[k][held_count[k]] = voq;
      held_position[k][voq] = held_count[k];
      held_count[k]++;
    end else if (!want && held_position[k][voq] >= 0) begin
      int position = held_position[k][voq];
      bit [8:0] last = held_voq[k][held_count[k] - 1];
      held_voq[k][position] = last;
      held_position[k][last] = position;
      held_position[k][voq] = -1;
      held_count[k]--;
    end
  endfunction

  function automatic void held_add(int k, bit [8:0] voq, int cells);
    avail_cells[k][voq] += cells;
    avail_packets[k][voq] += 1;
    held_update(k, voq);
  endfunction

  function automatic void held_take(int k, bit [8:0] voq, int cells);
    avail_cells[k][voq] -= cells;
    avail_packets[k][voq] -= 1;
    if (avail_cells[k][voq] < 0) avail_cells[k][voq] = 0;
    if (avail_packets[k][voq] < 0) avail_packets[k][voq] = 0;
    held_update(k, voq);
  endfunction

  function automatic void held_clear(int k);
    for (int v = 0; v < 512; v++) begin
      avail_cells[k][v] = 0;
      avail_packets[k][v] = 0;
      held_position[k][v] = -1;
    end
    held_count[k] = 0;
  endfunction

  // RANDOM ITEMS
  function automatic logic [47:0] random_arrival(int k);
    bit [8:0] voq;
    int cells;
    int length;
    if (rotate_count[k] > 0) begin
      voq = rotate_voq[k][rotate_index[k]];
      rotate_index[k] = (rotate_index[k] + 1) % rotate_count[k];
    end else begin
      voq = ($urandom() & voq_and[k]) | voq_or[k];
    end
    cells = 1 + $urandom_range(cells_max[k] - 1);
    length = cells + $urandom_range(cells * 63);
    return {core_cycle[15:0], length[14:0], cells[7:0], voq};
  endfunction

  function automatic bit random_departure(int k, output logic [31:0] item);
    bit [8:0] voq;
    int low;
    int high;
    int cells;
    if (dep_list_count[k] > 0) begin
      voq = dep_list[k][dep_list_index[k]];
      dep_list_index[k] = (dep_list_index[k] + 1) % dep_list_count[k];
      item = {15'd1, 8'd1, voq};
      held_take(k, voq, 1);
      return 1'b1;
    end
    if (held_count[k] == 0) return 1'b0;
    voq = held_voq[k][$urandom_range(held_count[k] - 1)];
    low = avail_cells[k][voq] - 255 * (avail_packets[k][voq] - 1);
    if (low < 1) low = 1;
    high = avail_cells[k][voq];
    if (high > dep_cells_max[k]) high = dep_cells_max[k];
    if (high < low) high = low;
    if (high > 255) high = 255;
    cells = low + $urandom_range(high - low);
    item = {cells[14:0], cells[7:0], voq};
    held_take(k, voq, cells);
    return 1'b1;
  endfunction

  // PORT CHECK
  function automatic void check_ports();
    for (int k = 0; k < 8; k++) begin
      if (arr_ready[k] !== model.arr_ready[k])
        mismatch($sformatf("pipe %0d arr_ready dut %b model %b", k, arr_ready[k], model.arr_ready[k]));
      if (dep_ready[k] !== model.dep_ready[k])
        mismatch($sformatf("pipe %0d dep_ready dut %b model %b (skid %0d, free entries %0d)", k, dep_ready[k],
                           model.dep_ready[k], model.skid_count[k], model.pipe[k].free_entries()));
      if (dec_valid[k] !== model.dec_valid[k])
        mismatch($sformatf("pipe %0d dec_valid dut %b model %b (model %s)", k, dec_valid[k], model.dec_valid[k],
                           decision_text(model.dec_data[k])));
      else if (model.dec_valid[k] && dec_data[k] !== model.dec_data[k])
        mismatch($sformatf("pipe %0d decision dut {%s} model {%s}", k, decision_text(dec_data[k]),
                           decision_text(model.dec_data[k])));
    end
  endfunction

  // EAST PINS AND BOOKKEEPING
  function automatic void observe();
    for (int k = 0; k < 8; k++) begin
      if (!model.pipe_reset_n) begin
        held_clear(k);
        accept_fifo[k].delete();
        continue;
      end
      if (model.dec_valid[k] && model.dec_data[k][9])
        held_add(k, model.dec_data[k][8:0], model.dec_cells[k]);
      if (dec_valid[k] === 1'b1) begin
        decision_t entry;
        entry.accepted = -1;
        if (accept_fifo[k].size() > 0) entry.accepted = accept_fifo[k].pop_front();
        entry.word = dec_data[k];
        reason_count[dec_data[k][12:11]]++;
        decision_log[k].push_back(entry);
        if (decision_log[k].size() > 4096) void'(decision_log[k].pop_front());
        if (entry.accepted >= 0 && core_cycle + 1 - entry.accepted > worst_latency)
          worst_latency = core_cycle + 1 - entry.accepted;
        if (measuring) measure_decisions++;
      end
    end
    if (measuring) measure_cycles++;
  endfunction

  // WEST AND NORTH DRIVERS
  function automatic void drive();
    for (int k = 0; k < 8; k++) begin
      if (!arr_pending[k]) begin
        if (arr_queue[k].size() > 0) begin
          arr_item[k] = arr_queue[k].pop_front();
          arr_pending[k] = 1'b1;
        end else if (arr_rate[k] > 0 && $urandom_range(99) < arr_rate[k]) begin
          arr_item[k] = random_arrival(k);
          arr_pending[k] = 1'b1;
        end
      end
      arr_valid[k] = arr_pending[k];
      arr_data[k] = arr_pending[k] ? arr_item[k] : (garbage ? {$urandom(), $urandom()} : 48'd0);
      if (arr_pending[k] && arr_ready[k] === 1'b1) begin
        arr_pending[k] = 1'b0;
        accept_fifo[k].push_back(core_cycle + 1);
      end

      if (!dep_pending[k]) begin
        if (dep_queue[k].size() > 0) begin
          dep_item[k] = dep_queue[k].pop_front();
          dep_pending[k] = 1'b1;
        end else if (dep_rate[k] > 0 && $urandom_range(99) < dep_rate[k]) begin
          logic [31:0] item;
          if (random_departure(k, item)) begin
            dep_item[k] = item;
            dep_pending[k] = 1'b1;
          end
        end
      end
      dep_valid[k] = dep_pending[k];
      dep_data[k] = dep_pending[k] ? dep_item[k] : (garbage ? $urandom() : 32'd0);
      if (dep_pending[k] && dep_ready[k] === 1'b1) begin
        dep_pending[k] = 1'b0;
        if (measuring) measure_departures++;
      end
      if (measuring && dep_ready[k] !== 1'b1) ready_low_cycles[k]++;
    end

    crd_valid = 1'b0;
    crd_dest = garbage ? 6'($urandom()) : 6'd0;
    crd_count = garbage ? 10'($urandom()) : 10'd0;
    if (grant_queue.size() > 0) begin
      logic [15:0] grant = grant_queue.pop_front();
      crd_valid = 1'b1;
      crd_dest = grant[15:10];
      crd_count = grant[9:0];
    end else if (grant_rate > 0 && $urandom_range(99) < grant_rate) begin
      crd_valid = 1'b1;
      crd_dest = 6'($urandom()) & grant_dest_and;
      crd_count = 10'($urandom_range(grant_max));
    end
  endfunction

  // MODEL VIEW OF A REGISTER
  function automatic sample_t read_model(bit [17:0] addr);
    sample_t sample;
    int region = addr[17:14];
    sample.care_head = 1'b1;
    sample.value = '0;
    if (region == 0) begin
      sample.value = model.top_register(addr[13:0]);
    end else if (region <= 8) begin
      int k = region - 1;
      bit [11:0] word = addr[13:2];
      if (word < 12'h400) begin
        sample.value = model.pipe[k].counter_word(word[9:1]);
      end else if (word < 12'h600) begin
        sample.value = model.pipe[k].age_word(word[8:0]);
        sample.care_head = model.pipe[k].depth[word[8:0]] != 0;
      end else if (word < 12'h608) begin
        sample.value = model.pipe[k].alpha[word[2:0]];
      end else if (word == 12'h608) begin
        sample.value = model.pipe[k].status;
      end else if (word == 12'h609) begin
        sample.value = k;
      end
    end
    return sample;
  endfunction

  function automatic void watch_sample();
    sample_t sample = read_model(watch_addr);
    int region = watch_addr[17:14];
    if (watch_samples.size() == 0 || watch_samples[$] != sample) watch_samples.push_back(sample);
    if (region >= 1 && region <= 8) begin
      int k = region - 1;
      bit [11:0] word = watch_addr[13:2];
      if (model.pipe[k].init_done && model.pipe_reset_n) watch_init_high = 1'b1;
      else watch_init_low = 1'b1;
      if (word < 12'h400 && !word[0]) begin
        int run = model.pipe[k].blocked_run[bank_of(word[9:1])];
        if (run > watch_blocked_max) watch_blocked_max = run;
        if (run == 0) watch_unblocked = 1'b1;
      end
    end
  endfunction

  // CORE EDGE
  always @(posedge core_clk) begin
    if (model != null) begin
      model.step(core_rst_n, arr_valid, arr_data, dep_valid, dep_data, crd_valid, crd_dest, crd_count);
      core_cycle++;
      if (!model.pipe_reset_n) begin
        for (int k = 0; k < 8; k++) begin
          latch_options[k].delete();
          latch_options[k].push_back(64'd0);
        end
      end
      if (watch_active) watch_sample();
      -> tick;
    end
  end

  // MID-CYCLE CHECK AND DRIVE
  always @(negedge core_clk) begin
    if (model != null) begin
      if (judge) check_ports();
      observe();
      drive();
    end
  end

  // Port trace of the AHB-Lite bus for debugging (+trace_ahb)
  bit trace_ahb;
  initial trace_ahb = $test$plusargs("trace_ahb");
  always @(negedge fabric_clk)
    if (trace_ahb)
      $display("AHB t=%0t rst %b sel %b trans %0d addr %05h write %b size %0d wdata %08h | readyout %b resp %b rdata %08h",
               $realtime, fabric_rst_n, ahb_hsel, ahb_htrans, ahb_haddr, ahb_hwrite, ahb_hsize, ahb_hwdata,
               ahb_hreadyout, ahb_hresp, ahb_hrdata);

  // The slave shows HREADYOUT high and OKAY after every edge that samples the reset low, so this checks the values
  // that each following edge samples, the first edge after the reset included.
  always @(posedge fabric_clk) begin
    bit low;
    low = fabric_rst_n !== 1'b1;
    if (reset_watch && reset_sampled_low) begin
      reset_edges_checked++;
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
        mismatch($sformatf("fabric reset: ahb_hreadyout %b, ahb_hresp %b at the edge after one that sampled it low",
                           ahb_hreadyout, ahb_hresp));
    end
    if (reset_sampled_low && !low) begin
      first_edge_address = ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1 && ahb_hready === 1'b1;
      first_edge_haddr = ahb_haddr;
      first_edge_hwrite = ahb_hwrite;
    end
    if (low) reset_low_edges++;
    reset_sampled_low = low;
  end

  // AHB MASTER
  task automatic bus_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = '0;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
  endtask

  // A reset pulse can fall between two of the master's looks at the pin, so the edges that sampled it count too
  function automatic bit fabric_reset_since(int mark);
    return fabric_rst_n !== 1'b1 || reset_low_edges != mark;
  endfunction

  task automatic ahb_transfer(input bit write, input bit [17:0] addr, input bit [2:0] size, input bit [31:0] wdata,
                              output int result, output bit [31:0] rdata, output realtime start, output realtime done);
    int  waited;
    bit  error_first;
    bit  address_taken;
    int  reset_mark;
    result = RESULT_TIMEOUT;
    rdata = '0;
    if (!ahb_transfer_immediate) @(negedge fabric_clk);
    ahb_transfer_immediate = 1'b0;
    start = $realtime;
    reset_mark = reset_low_edges;

    // address phase, held until HREADY
    watch_addr = addr;
    watch_samples.delete();
    watch_init_low = 1'b0;
    watch_init_high = 1'b0;
    watch_blocked_max = 0;
    watch_unblocked = 1'b0;
    watch_active = 1'b1;
    address_taken = 1'b0;
    waited = 0;
    if (fabric_rst_n === 1'b1) begin
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b10;
      ahb_haddr = addr;
      ahb_hwrite = write;
      ahb_hsize = size;
      forever begin
        if (fabric_reset_since(reset_mark)) begin
          result = RESULT_ABORTED;
          break;
        end
        if (ahb_hreadyout === 1'b1) begin
          address_taken = 1'b1;
          break;
        end
        if (++waited > AHB_TIMEOUT) break;
        @(negedge fabric_clk);
      end
    end else begin
      result = RESULT_ABORTED;
    end

    // data phase
    if (address_taken) begin
      @(negedge fabric_clk);
      bus_idle();
      ahb_hwdata = wdata;
      waited = 0;
      error_first = 1'b0;
      forever begin
        if (fabric_reset_since(reset_mark)) begin
          result = RESULT_ABORTED;
          break;
        end
        if (ahb_hreadyout === 1'b1) begin
          result = (ahb_hresp === 1'b1) ? RESULT_ERROR : RESULT_OKAY;
          rdata = ahb_hrdata;
          if (result == RESULT_ERROR && !error_first)
            mismatch($sformatf("AHB 0x%05h: ERROR response in a single cycle", addr));
          break;
        end
        if (error_first)
          mismatch($sformatf("AHB 0x%05h: first ERROR cycle not followed by the second", addr));
        error_first = ahb_hresp === 1'b1;
        if (++waited > AHB_TIMEOUT) break;
        @(negedge fabric_clk);
      end
    end
    bus_idle();
    done = $realtime;
    ahb_last_done = done;
    watch_active = 1'b0;
    if (result == RESULT_OKAY || result == RESULT_ERROR) @(posedge fabric_clk);
  endtask

  // EXPECTED RESPONSE OF AN ACCESS
  function automatic void derive(bit write, bit [17:0] addr, bit [2:0] size, realtime start, realtime done,
                                 output bit allow_okay, output bit allow_error, output bit core_hit);
    int region = addr[17:14];
    bit mapped = 1'b0;
    bit read_only = 1'b0;
    allow_okay = 1'b1;
    allow_error = 1'b0;
    core_hit = 1'b0;

    if (size != 3'd2 || addr[1:0] != 2'b00 || region >= 9) begin
      allow_okay = 1'b0;
      allow_error = 1'b1;
    end else if (region == 0) begin
      bit [13:0] offset = addr[13:0];
      if (offset <= 14'h010 || (offset >= 14'h020 && offset <= 14'h058) || (offset >= 14'h100 && offset <= 14'h1FC))
        mapped = 1'b1;
      read_only = !(offset == 14'h004 || (offset >= 14'h040 && offset <= 14'h058));
      if (!mapped || (write && read_only)) begin
        allow_okay = 1'b0;
        allow_error = 1'b1;
      end
    end else begin
      bit [11:0] word = addr[13:2];
      mapped = word <= 12'h609;
      read_only = !(word >= 12'h600 && word <= 12'h608);
      if (!mapped || (write && read_only) || !watch_init_high) begin
        allow_okay = 1'b0;
        allow_error = 1'b1;
      end else if (watch_init_low) begin
        allow_error = 1'b1;
      end
      if (!write && word < 12'h400 && !word[0]) begin
        if (watch_blocked_max >= 250) allow_error = 1'b1;
        if (!watch_unblocked) allow_okay = 1'b0;
      end
    end

    // core reset during the access
    for (int i = 0; i < core_reset_fall.size(); i++) begin
      realtime fall = core_reset_fall[i];
      realtime rise = (i < core_reset_rise.size()) ? core_reset_rise[i] : $realtime + 1.0e6;
      realtime stretch = rise + 14.0 * core_period + 3.0 * fabric_period;
      if (start <= stretch && done >= fall) begin
        core_hit = 1'b1;
        if (done <= fall + CORE_RESET_SEEN_NS) begin
          allow_error = 1'b1;
        end else if (start <= rise + 2.0 * fabric_period) begin
          allow_okay = 1'b0;
          allow_error = 1'b1;
        end else begin
          allow_error = 1'b1;
        end
      end
    end
  endfunction

  // ONE CHECKED ACCESS, RUN BY THE SERVER BELOW
  task automatic serve_access(input bit write, input bit [17:0] addr, input bit [31:0] wdata, input int expect_result,
                              output int result, output bit [31:0] rdata, input bit [2:0] size);
    realtime start;
    realtime done;
    bit allow_okay;
    bit allow_error;
    bit core_hit;
    int region = addr[17:14];
    int k = region - 1;
    bit [11:0] word = addr[13:2];

    ahb_transfer(write, addr, size, wdata, result, rdata, start, done);
    ahb_accesses++;
    if (result == RESULT_ABORTED) begin
      // an interrupted COUNTER_LO read may or may not have latched
      if (!write && region >= 1 && region <= 8 && word < 12'h400 && !word[0])
        foreach (watch_samples[i]) latch_options[k].push_back(watch_samples[i].value);
      return;
    end
    if (result == RESULT_TIMEOUT) begin
      mismatch($sformatf("AHB %s 0x%05h: no response", write ? "write" : "read", addr));
      return;
    end
    if (result == RESULT_ERROR) ahb_errors_seen++;

    derive(write, addr, size, start, done, allow_okay, allow_error, core_hit);
    if (expect_result == EXPECT_OKAY) begin
      allow_okay = 1'b1;
      allow_error = 1'b0;
    end else if (expect_result == EXPECT_OKAY_UNCHECKED) begin
      allow_okay = 1'b1;
      allow_error = 1'b0;
    end else if (expect_result == EXPECT_ERROR) begin
      allow_okay = 1'b0;
      allow_error = 1'b1;
    end else if (expect_result == EXPECT_EITHER) begin
      allow_okay = 1'b1;
      allow_error = 1'b1;
    end
    if (result == RESULT_OKAY && !allow_okay)
      mismatch($sformatf("AHB %s 0x%05h: OKAY where ERROR was expected", write ? "write" : "read", addr));
    if (result == RESULT_ERROR && !allow_error)
      mismatch($sformatf("AHB %s 0x%05h: ERROR where OKAY was expected", write ? "write" : "read", addr));

    if (result != RESULT_OKAY || expect_result == EXPECT_OKAY_UNCHECKED) return;

    // write takes effect in the model
    if (write) begin
      if (!core_hit) begin
        if (region == 0) model.write_top_register(addr[13:0], wdata);
        else model.write_pipe_register(k, word, wdata);
      end
      return;
    end

    // read data against the snapshots
    if (region >= 1 && region <= 8 && word < 12'h400 && word[0]) begin
      bit [63:0] kept [$];
      for (int i = 0; i < latch_options[k].size(); i++)
        if (latch_options[k][i][63:32] == rdata) kept.push_back(latch_options[k][i]);
      if (kept.size() == 0) begin
        mismatch($sformatf("COUNTER_HI pipe %0d: read 0x%08h, latched word 0x%016h", k, rdata,
                           latch_options[k].size() > 0 ? latch_options[k][0] : 64'd0));
      end else begin
        latch_options[k] = kept;
      end
    end else if (region >= 1 && region <= 8 && word < 12'h400) begin
      bit [63:0] kept [$];
      foreach (watch_samples[i])
        if (watch_samples[i].value[31:0] == rdata) kept.push_back(watch_samples[i].value);
      if (kept.size() == 0) begin
        mismatch($sformatf("COUNTER_LO pipe %0d voq %0d: read 0x%08h, model 0x%08h", k, word[9:1], rdata,
                           watch_samples.size() > 0 ? watch_samples[$].value[31:0] : 32'd0));
      end else begin
        latch_options[k] = kept;
        if (core_hit) latch_options[k].push_back(64'd0);
      end
    end else begin
      bit matched = 1'b0;
      foreach (watch_samples[i]) begin
        if (watch_samples[i].care_head && watch_samples[i].value[31:0] == rdata) matched = 1'b1;
        if (!watch_samples[i].care_head && watch_samples[i].value[15:0] == rdata[15:0]) matched = 1'b1;
      end
      if (!matched)
        mismatch($sformatf("AHB read 0x%05h: 0x%08h, model 0x%08h", addr, rdata,
                           watch_samples.size() > 0 ? watch_samples[$].value[31:0] : 32'd0));
    end
  endtask

  // AHB SERVER
  // Every access runs through this one process, so the transfer and its checks exist once in the compiled bench.
  typedef struct {
    bit        write;
    bit [17:0] addr;
    bit [31:0] wdata;
    int        expect_result;
    bit [2:0]  size;
    bit        immediate;
  } request_t;
  request_t    ahb_requests [$];
  int          ahb_issued;
  int          ahb_served;
  int          ahb_result_of [int];
  bit [31:0]   ahb_rdata_of [int];

  initial begin
    request_t request;
    int result;
    bit [31:0] rdata;
    ahb_issued = 0;
    ahb_served = 0;
    forever begin
      wait (ahb_requests.size() > 0);
      request = ahb_requests[0];
      ahb_transfer_immediate = request.immediate && fabric_clk === 1'b0;
      serve_access(request.write, request.addr, request.wdata, request.expect_result, result, rdata, request.size);
      void'(ahb_requests.pop_front());
      ahb_result_of[ahb_served] = result;
      ahb_rdata_of[ahb_served] = rdata;
      ahb_served++;
    end
  end

  task automatic access(input bit write, input bit [17:0] addr, input bit [31:0] wdata, input int expect_result,
                        output int result, output bit [31:0] rdata, input bit [2:0] size = 3'd2);
    int ticket = ahb_issued++;
    ahb_requests.push_back('{write, addr, wdata, expect_result, size, ahb_next_immediate});
    ahb_next_immediate = 1'b0;
    wait (ahb_served > ticket);
    result = ahb_result_of[ticket];
    rdata = ahb_rdata_of[ticket];
  endtask

  task automatic reg_read(input bit [17:0] addr, output bit [31:0] rdata, input int expect_result = EXPECT_MODEL);
    int result;
    access(1'b0, addr, 32'd0, expect_result, result, rdata);
  endtask

  task automatic reg_write(input bit [17:0] addr, input bit [31:0] wdata, input int expect_result = EXPECT_MODEL);
    int result;
    bit [31:0] rdata;
    access(1'b1, addr, wdata, expect_result, result, rdata);
  endtask

  // Two top-register transfers with the second address phase beside the first data phase, as AHB-Lite
  // allows. The server is bypassed, so this runs only while it is idle and the block is quiet.
  task automatic pipelined_pair(bit write_first, bit [17:0] first, bit [31:0] wdata, bit [17:0] second);
    bit [17:0] addr [2] = '{first, second};
    int waited;
    wait (ahb_served == ahb_issued);
    @(negedge fabric_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = first;
    ahb_hwrite = write_first;
    ahb_hsize = 3'd2;
    for (waited = 0; ahb_hreadyout !== 1'b1 && waited < AHB_TIMEOUT; waited++) @(negedge fabric_clk);

    for (int i = 0; i < 2; i++) begin
      @(negedge fabric_clk);
      if (i == 0) begin
        ahb_hwdata = wdata;
        ahb_haddr = second;
        ahb_hwrite = 1'b0;
      end else begin
        bus_idle();
      end
      for (waited = 0; ahb_hreadyout !== 1'b1 && waited < AHB_TIMEOUT; waited++) @(negedge fabric_clk);
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
        mismatch($sformatf("AHB 0x%05h: no OKAY in a pipelined pair", addr[i]));
      end else if (i == 0 && write_first) begin
        model.write_top_register(first[13:0], wdata);
      end else begin
        expect_value($sformatf("AHB read 0x%05h in a pipelined pair", addr[i]), ahb_hrdata,
                     model.top_register(addr[i][13:0]));
      end
    end
    bus_idle();
    @(posedge fabric_clk);
  endtask

  function automatic bit [17:0] pipe_addr(int k, int word);
    return {4'(k + 1), 12'(word), 2'b00};
  endfunction

  task automatic read_counter(int k, bit [8:0] voq, output bit [63:0] word);
    bit [31:0] low;
    bit [31:0] high;
    reg_read(pipe_addr(k, 2 * voq), low);
    reg_read(pipe_addr(k, 2 * voq + 1), high);
    word = {high, low};
  endtask

  task automatic set_alpha(int k, int class_id, int value);
    reg_write(pipe_addr(k, 12'h600 + class_id), value);
  endtask

  task automatic set_alpha_all(int class_id, int value);
    for (int k = 0; k < 8; k++) set_alpha(k, class_id, value);
  endtask

  task automatic set_thresh(int level_index, int value);
    reg_write(18'h00040 + 4 * (level_index - 1), value);
  endtask

  // STIMULUS HELPERS
  task automatic cycles(int count);
    repeat (count) @(tick);
  endtask

  function automatic void arrive(int k, bit [8:0] voq, int cells, int stamp = -1);
    bit [15:0] time_stamp = (stamp < 0) ? core_cycle[15:0] : stamp[15:0];
    arr_queue[k].push_back({time_stamp, 15'(cells * 40), cells[7:0], voq});
  endfunction

  function automatic void depart(int k, bit [8:0] voq, int cells);
    dep_queue[k].push_back({15'(cells * 40), cells[7:0], voq});
    held_take(k, voq, cells);
  endfunction

  function automatic void grant(int dest, int count);
    grant_queue.push_back({dest[5:0], count[9:0]});
  endfunction

  function automatic void traffic_off();
    for (int k = 0; k < 8; k++) begin
      arr_rate[k] = 0;
      dep_rate[k] = 0;
      rotate_count[k] = 0;
      dep_list_count[k] = 0;
    end
    grant_rate = 0;
  endfunction

  function automatic void traffic_defaults();
    for (int k = 0; k < 8; k++) begin
      arr_rate[k] = 0;
      dep_rate[k] = 0;
      cells_max[k] = 255;
      dep_cells_max[k] = 255;
      voq_and[k] = 9'h1FF;
      voq_or[k] = 9'h000;
      rotate_count[k] = 0;
      rotate_index[k] = 0;
      dep_list_count[k] = 0;
      dep_list_index[k] = 0;
    end
    grant_rate = 0;
    grant_dest_and = 6'h3F;
    grant_max = 255;
  endfunction

  function automatic bit busy();
    if (grant_queue.size() > 0) return 1'b1;
    for (int k = 0; k < 8; k++) begin
      if (arr_queue[k].size() > 0 || dep_queue[k].size() > 0 || arr_pending[k] || dep_pending[k]) return 1'b1;
      if (model.skid_count[k] > 0 || model.pipe[k].free_entries() != model.pipe[k].entries) return 1'b1;
      if (model.pipe[k].arr_valid[0] || model.pipe[k].arr_valid[1] || model.pipe[k].arr_valid[2]) return 1'b1;
      if (model.pipe[k].dep_valid[0] || model.pipe[k].dep_valid[1] || model.pipe[k].dep_valid[2]) return 1'b1;
      if (model.pipe[k].result_valid || model.pipe[k].late_valid || model.pipe[k].dec_valid) return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic wait_quiet(int extra = 8);
    traffic_off();
    while (busy()) @(tick);
    cycles(extra);
  endtask

  task automatic wait_ready();
    while (model.arr_ready != 8'hFF) @(tick);
  endtask

  // Sets the broadcast free figure exactly while the block is quiet
  task automatic set_free(int value);
    reg_write(18'h00004, model.shared_used + value);
    cycles(6);
    expect_value("model free after BUF_SIZE write", model.free, value);
  endtask

  task automatic fill(int k, bit [8:0] voq, int cells_total);
    while (cells_total > 0) begin
      int cells = (cells_total > 255) ? 255 : cells_total;
      arrive(k, voq, cells);
      cells_total -= cells;
    end
  endtask

  task automatic core_reset_pulse(int low_cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_reset_fall.push_back($realtime);
    repeat (low_cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
    core_reset_rise.push_back($realtime);
  endtask

  // Asserted assert_delay after an edge and released release_delay after the last edge that samples it low. With
  // present set, a write of wdata to addr is on the bus at every one of those edges, with HREADY held high.
  task automatic fabric_reset_pulse(int low_edges, real assert_delay, real release_delay, bit present = 1'b0,
                                    bit [17:0] addr = '0, bit [31:0] wdata = '0);
    int first;
    if (present) wait (ahb_served == ahb_issued);
    @(posedge fabric_clk);
    #(assert_delay);
    first = reset_low_edges;
    fabric_rst_n = 1'b0;
    bus_idle();
    if (present) begin
      ahb_hready_force = 1'b1;
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b10;
      ahb_haddr = addr;
      ahb_hwrite = 1'b1;
      ahb_hsize = 3'd2;
      ahb_hwdata = wdata;
    end
    repeat (low_edges) @(posedge fabric_clk);
    #(release_delay);
    fabric_rst_n = 1'b1;
    ahb_hready_force = 1'b0;
    bus_idle();
    expect_value("fabric_clk edges that sampled the fabric reset low", reset_low_edges - first, low_edges);
  endtask

  // The access that the test started right after the release had its address phase at the first edge
  function automatic void expect_first_edge(string what, bit write, bit [17:0] addr);
    if (!first_edge_address || first_edge_hwrite != write || first_edge_haddr != addr)
      mismatch($sformatf("%s: 0x%05h (write %b) not taken at the first edge after the fabric reset, which saw %s",
                         what, addr, write, first_edge_address ? $sformatf("0x%05h (write %b)", first_edge_haddr,
                         first_edge_hwrite) : "no address phase with HREADY high"));
  endfunction

  task automatic bring_up();
    phase = "bring-up";
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    core_reset_fall.push_back($realtime);
    repeat (12) @(negedge core_clk);
    @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_reset_rise.push_back($realtime);
    judge = 1'b1;
    wait_ready();
    expect_value("edge of the first accepted arrival", model.edges_since_reset + 1, 135);
    expect_value("model depK_ready with the first arrK_ready", model.dep_ready, 0);
    cycles(1);
    expect_value("model depK_ready one edge later", model.dep_ready, 8'hFF);
    cycles(1);
  endtask

  // Decisions of pipe k that appeared since a mark
  function automatic int log_mark(int k);
    return decision_log[k].size();
  endfunction

  // DECISION LOG ACCESS
  function automatic int decisions_since(int k, int mark);
    return decision_log[k].size() - mark;
  endfunction

  function automatic bit [15:0] decision_at(int k, int mark, int index);
    if (mark + index >= decision_log[k].size()) begin
      mismatch($sformatf("pipe %0d: decision %0d after the mark never appeared", k, index));
      return 16'hFFFF;
    end
    return decision_log[k][mark + index].word;
  endfunction

  function automatic void expect_decision(string what, bit [15:0] word, bit admit, int reason, int level = -1);
    if (word[9] != admit || word[12:11] != reason[1:0] || (level >= 0 && word[15:13] != level[2:0]))
      mismatch($sformatf("%s: %s, expected admit %0d reason %0d%s", what, decision_text(word), admit, reason,
                         level >= 0 ? $sformatf(" level %0d", level) : ""));
  endfunction

  // WORKLOAD
  task automatic test_workload();
    bit [31:0] data;
    bit [63:0] word;
    real decisions;
    real departures;
    bring_up();
    phase = "workload warm-up";
    for (int k = 0; k < 8; k++) begin
      arr_rate[k] = 100;
      cells_max[k] = 255;
      dep_cells_max[k] = 128;
    end
    grant_rate = 50;
    grant_max = 600;
    cycles(48);
    for (int k = 0; k < 8; k++) dep_rate[k] = 100;
    cycles(16);

    phase = "workload";
    worst_latency = 0;
    measuring = 1'b1;
    fork
      cycles(2000);
      begin
        for (int i = 0; i < 5; i++) begin
          int k = $urandom_range(7);
          read_counter(k, 9'($urandom()), word);
          reg_read(18'h00008, data);
          reg_read(pipe_addr(k, 12'h400 + $urandom_range(511)), data);
        end
      end
    join
    measuring = 1'b0;

    decisions = real'(measure_decisions) / real'(measure_cycles);
    departures = real'(measure_departures) / real'(measure_cycles);
    $display("INFO workload window %0d cycles, %0d decisions, %0d departures", measure_cycles,
             measure_decisions, measure_departures);
    for (int k = 0; k < 8; k++)
      if (ready_low_cycles[k] > 0) $display("INFO pipe %0d depK_ready low in %0d cycles of the window", k, ready_low_cycles[k]);
    $display("FIGURE decisions_per_cycle %0.3f", decisions);
    $display("FIGURE departures_per_cycle %0.3f", departures);
    $display("FIGURE decision_latency_cycles %0d", worst_latency);
    if (decisions < 8.0) mismatch($sformatf("decisions per cycle %0.3f below 8", decisions));
    if (departures < 8.0) mismatch($sformatf("departures per cycle %0.3f below 8", departures));
    if (worst_latency > 7) mismatch($sformatf("decision latency %0d above 7", worst_latency));
  endtask

  // OCCUPANCY AND CONGESTION LAG PROBES
  task automatic test_lag();
    int mark [8];
    int first_edge;
    int lag;
    int dep_edge;
    int dep_lag;
    int grant_edge;
    int level_lag;
    bring_up();
    phase = "lag setup";
    set_alpha_all(0, 0);
    set_free(255);

    // One large arrival, then one-cell arrivals in every pipe
    phase = "lag probe, arrivals";
    for (int k = 0; k < 8; k++) mark[k] = log_mark(k);
    @(tick);
    arrive(0, voq_of(0, 0), 255);
    for (int i = 1; i <= 8; i++) begin
      @(tick);
      for (int k = 0; k < 8; k++) arrive(k, voq_of(8 + i, 0), 1);
    end
    wait_quiet();
    first_edge = decision_log[0][mark[0]].accepted;
    expect_decision("large arrival", decision_at(0, mark[0], 0), 1'b1, 0);
    lag = 1000;
    for (int k = 0; k < 8; k++)
      for (int i = mark[k]; i < decision_log[k].size(); i++)
        if (decision_log[k][i].word[12:11] == 2 && decision_log[k][i].accepted - first_edge < lag)
          lag = decision_log[k][i].accepted - first_edge;
    for (int k = 0; k < 8; k++)
      for (int i = mark[k]; i < decision_log[k].size(); i++)
        if (decision_log[k][i].accepted - first_edge < lag && !decision_log[k][i].word[9])
          mismatch($sformatf("pipe %0d: arrival %0d cycles after the large one dropped before the lag",
                             k, decision_log[k][i].accepted - first_edge));
    $display("FIGURE occupancy_lag_cycles %0d", lag);
    if (lag > 5) mismatch($sformatf("occupancy lag %0d above 5", lag));
    expect_value("occupancy lag against the specification", lag, 5);

    // Departure side, the buffer stays exhausted until the large departure is seen
    phase = "lag probe, departure";
    expect_value("free before the departure probe", model.free, 0);
    for (int k = 0; k < 8; k++) mark[k] = log_mark(k);
    @(tick);
    dep_edge = core_cycle + 1;
    depart(0, voq_of(0, 0), 255);
    for (int i = 0; i < 10; i++) begin
      for (int k = 0; k < 8; k++) arrive(k, voq_of(20 + i, 0), 1);
      @(tick);
    end
    wait_quiet();
    dep_lag = 1000;
    for (int k = 0; k < 8; k++)
      for (int i = mark[k]; i < decision_log[k].size(); i++)
        if (decision_log[k][i].word[9] && decision_log[k][i].accepted - dep_edge < dep_lag)
          dep_lag = decision_log[k][i].accepted - dep_edge;
    $display("INFO a departure accepted at the top pins is first seen by arrivals accepted %0d cycles later", dep_lag);
    expect_value("departure lag from the top pins", dep_lag, 6);

    // Congestion side, a one-cell grant lifts destination 30 from level 7 to 0 and a departure drops it back
    phase = "lag probe, congestion level";
    set_free(1000);
    for (int i = 1; i <= 7; i++) set_thresh(i, 1);
    cycles(8);
    expect_value("model level of destination 30 before the grant", model.level[30], 7);
    for (int k = 0; k < 8; k++) mark[k] = log_mark(k);
    @(tick);
    grant_edge = core_cycle + 1;
    grant(30, 1);
    for (int i = 0; i < 8; i++) begin
      for (int k = 0; k < 8; k++) arrive(k, voq_of(30, k), 1);
      @(tick);
    end
    wait_quiet();
    level_lag = 1000;
    for (int k = 0; k < 8; k++)
      for (int i = mark[k]; i < decision_log[k].size(); i++)
        if (decision_log[k][i].word[15:13] == 0 && decision_log[k][i].accepted - grant_edge < level_lag)
          level_lag = decision_log[k][i].accepted - grant_edge;
    $display("INFO a grant accepted at the top pins is first seen by arrivals accepted %0d cycles later", level_lag);
    expect_value("grant lag from the top pins", level_lag, 4);

    for (int k = 0; k < 8; k++) mark[k] = log_mark(k);
    @(tick);
    dep_edge = core_cycle + 1;
    depart(0, voq_of(30, 0), 1);
    for (int i = 0; i < 8; i++) begin
      for (int k = 0; k < 8; k++) arrive(k, voq_of(30, k), 1);
      @(tick);
    end
    wait_quiet();
    level_lag = 1000;
    for (int k = 0; k < 8; k++)
      for (int i = mark[k]; i < decision_log[k].size(); i++)
        if (decision_log[k][i].word[15:13] == 7 && decision_log[k][i].accepted - dep_edge < level_lag)
          level_lag = decision_log[k][i].accepted - dep_edge;
    $display("INFO a departure changes the congestion level for arrivals accepted %0d cycles later", level_lag);
    expect_value("departure level lag from the top pins", level_lag, 4);
  endtask

  // R1 PACKETS LARGER THAN THE THRESHOLD
  task automatic test_threshold();
    int mark [8];
    int threshold;
    bit [8:0] voq;
    bit [63:0] word;
    bring_up();
    phase = "threshold setup";

    // Levels 0 to 7 on destinations 0 to 7
    for (int i = 1; i <= 7; i++) set_thresh(i, 100 * i);
    for (int d = 0; d < 7; d++) grant(d, 100 * (7 - d));
    cycles(16);
    for (int d = 0; d < 8; d++) expect_value($sformatf("model level of destination %0d", d), model.level[d], d);

    for (int k = 0; k < 8; k++) fill(k, voq_of(k, 3), 5000);
    fill(2, voq_of(0, 3), 60);
    wait_quiet();
    set_alpha_all(3, 3);
    set_free(1000);

    // Oversize at every level, into a 5000-cell queue and into an empty one
    phase = "R1 oversize at every level";
    for (int k = 0; k < 8; k++) mark[k] = log_mark(k);
    @(tick);
    for (int level = 0; level < 8; level++) arrive(level, voq_of(level, 3), 144);
    @(tick);
    for (int level = 0; level < 8; level++) begin
      threshold = 1000 >> (3 + level);
      arrive((level + 1) % 8, voq_of(level, 3), threshold + 1);
    end
    @(tick);
    for (int level = 0; level < 8; level++) arrive((level + 1) % 8, voq_of(level, 3), 255);
    wait_quiet();
    for (int k = 0; k < 8; k++) begin
      expect_value($sformatf("pipe %0d oversize decisions", k), decisions_since(k, mark[k]), 3);
      for (int i = 0; i < 3; i++) begin
        bit [15:0] seen = decision_at(k, mark[k], i);
        expect_decision($sformatf("pipe %0d oversize arrival %0d", k, i), seen, 1'b0, 1, seen[8:3]);
      end
    end

    // A1, then A2 with a same-edge departure, on one queue of depth 60
    phase = "R1 A1 then A2 with departure";
    voq = voq_of(0, 3);
    mark[2] = log_mark(2);
    @(tick);
    arrive(2, voq, 10);
    depart(2, voq, 50);
    @(tick);
    arrive(2, voq, 100);
    wait_quiet();
    expect_decision("A1", decision_at(2, mark[2], 0), 1'b1, 0, 0);
    expect_decision("A2 with the departure", decision_at(2, mark[2], 1), 1'b1, 0, 0);
    read_counter(2, voq, word);
    expect_value("depth after A1, A2 and D", word[18:0], 120);
    expect_value("packets after A1, A2 and D", word[37:19], 2);
    grant(0, 50);
    cycles(8);

    // Arrivals of exactly the threshold are admitted at every level
    phase = "R1 threshold-sized arrivals";
    set_free(1000);
    for (int k = 0; k < 8; k++) mark[k] = log_mark(k);
    @(tick);
    for (int level = 0; level < 7; level++) arrive((level + 1) % 8, voq_of(level, 3), 1000 >> (3 + level));
    wait_quiet();
    for (int level = 0; level < 7; level++)
      expect_decision($sformatf("threshold-sized arrival at level %0d", level),
                      decision_at((level + 1) % 8, mark[(level + 1) % 8], 0), 1'b1, 0, level);

    // Shared buffer exhausted
    phase = "buffer exhausted";
    set_free(100);
    for (int k = 0; k < 8; k++) mark[k] = log_mark(k);
    @(tick);
    arrive(4, voq_of(0, 0), 101);
    arrive(5, voq_of(0, 0), 100);
    arrive(6, voq_of(0, 1), 50);
    wait_quiet();
    expect_decision("101 cells against 100 free", decision_at(4, mark[4], 0), 1'b0, 2);
    expect_decision("100 cells against 100 free, threshold 50", decision_at(5, mark[5], 0), 1'b0, 1);
    expect_decision("50 cells against threshold 50", decision_at(6, mark[6], 0), 1'b1, 0);
    reg_write(18'h00004, model.shared_used - 10);
    cycles(6);
    expect_value("model free with the buffer overcommitted", model.free, 0);
    for (int k = 0; k < 8; k++) mark[k] = log_mark(k);
    @(tick);
    for (int k = 0; k < 8; k++) arrive(k, voq_of(41, 0), 1);
    wait_quiet();
    for (int k = 0; k < 8; k++) expect_decision("one cell with nothing free", decision_at(k, mark[k], 0), 1'b0, 2);

    // Depth at the 2^19 - 1 limit
    phase = "R1 depth limit";
    reg_write(18'h00004, 32'h003F_FFFF);
    set_alpha(0, 0, 0);
    cycles(6);
    expect_value("level of destination 0", model.level[0], 0);
    voq = voq_of(0, 0);
    fill(0, voq, 524280);
    wait_quiet();
    expect_value("model depth before the limit", model.pipe[0].depth[voq], 524280);
    mark[0] = log_mark(0);
    @(tick);
    arrive(0, voq, 8);
    @(tick);
    arrive(0, voq, 7);
    @(tick);
    arrive(0, voq, 255);
    depart(0, voq, 10);
    @(tick);
    arrive(0, voq, 10);
    depart(0, voq, 5);
    @(tick);
    arrive(0, voq, 10);
    wait_quiet();
    expect_decision("8 cells onto 524280", decision_at(0, mark[0], 0), 1'b0, 1);
    expect_decision("7 cells onto 524280", decision_at(0, mark[0], 1), 1'b1, 0);
    expect_decision("255 cells onto 524287", decision_at(0, mark[0], 2), 1'b0, 1);
    expect_decision("10 cells with a 10-cell departure at 524287", decision_at(0, mark[0], 3), 1'b1, 0);
    expect_decision("10 cells with a 5-cell departure at 524287", decision_at(0, mark[0], 4), 1'b0, 1);
    read_counter(0, voq, word);
    expect_value("depth at the limit", word[18:0], 524282);
  endtask

  // R2 ONE HOT QUEUE AND THE RESIDUAL PATTERN
  task automatic test_hot_voq();
    bit [8:0] bank0 [64];
    bit [63:0] word;
    bit [31:0] data;
    int result;
    int low_cycles;
    int taken;
    int mark [8];
    bring_up();
    phase = "hot queue setup";
    for (int i = 0; i < 64; i++) bank0[i] = bank_voq(0, i);
    for (int i = 4; i < 64; i++) fill(0, bank0[i], 40);
    wait_quiet();

    // Hot queue 0 against departures to other bank-0 queues, every cycle
    phase = "R2 hot queue, departures through lane D";
    rotate_voq[0][0] = 9'd0;
    rotate_count[0] = 1;
    cells_max[0] = 1;
    arr_rate[0] = 100;
    for (int i = 0; i < 40; i++) dep_list[0][i] = bank0[4 + i];
    dep_list_count[0] = 40;
    dep_rate[0] = 100;
    cycles(12);
    low_cycles = 0;
    taken = 0;
    repeat (300) begin
      @(tick);
      if (!model.dep_ready[0]) low_cycles++;
      if (model.dep_taken[0]) taken++;
    end
    expect_value("R2 cycles with depK_ready low", low_cycles, 0);
    expect_value("R2 departures in 300 cycles", taken, 300);

    // Departures alternate between the hot queue and its bank, and counter reads go through
    phase = "R2 hot queue, mixed departures and counter reads";
    for (int i = 0; i < 8; i++) begin
      dep_list[0][2 * i] = 9'd0;
      dep_list[0][2 * i + 1] = bank0[44 + i];
    end
    dep_list_count[0] = 16;
    dep_list_index[0] = 0;
    low_cycles = 0;
    fork
      repeat (300) begin
        @(tick);
        if (!model.dep_ready[0]) low_cycles++;
      end
      begin
        cycles(4);
        access(1'b0, pipe_addr(0, 2 * bank0[44]), 32'd0, EXPECT_OKAY, result, data);
        reg_read(pipe_addr(0, 2 * bank0[44] + 1), data);
        access(1'b0, pipe_addr(0, 0), 32'd0, EXPECT_OKAY, result, data);
        reg_read(pipe_addr(0, 1), data);
      end
    join
    expect_value("R2 mixed cycles with depK_ready low", low_cycles, 0);
    wait_quiet();
    read_counter(0, 9'd0, word);

    // Rotation over four queues of bank 0 holds it
    phase = "R2 residual rotation";
    for (int i = 0; i < 4; i++) rotate_voq[0][i] = bank0[i];
    rotate_count[0] = 4;
    rotate_index[0] = 0;
    arr_rate[0] = 100;
    for (int i = 0; i < 32; i++) dep_list[0][i] = bank0[20 + i];
    dep_list_count[0] = 32;
    dep_list_index[0] = 0;
    dep_rate[0] = 100;
    arr_rate[1] = 100;
    dep_rate[1] = 100;
    cycles(50);
    expect_value("depK_ready of pipe 0 under the rotation", model.dep_ready[0], 0);
    access(1'b0, pipe_addr(0, 2 * bank0[24]), 32'd0, EXPECT_ERROR, result, data);
    expect_value("depK_ready of pipe 0 after the timeout", model.dep_ready[0], 0);
    wait_quiet();
    read_counter(0, bank0[24], word);
    read_counter(0, bank0[2], word);

    // Arrival to queue 0, then arrival to 0 with a departure from 4 at the partition
    phase = "bank 0 arrival with departure, partition-aligned";
    fill(2, 9'd4, 20);
    fill(3, 9'd4, 20);
    wait_quiet();
    @(tick);
    arrive(2, 9'd0, 5);
    depart(2, 9'd4, 3);
    @(tick);
    arrive(2, 9'd0, 6);
    wait_quiet();
    read_counter(2, 9'd0, word);
    expect_value("queue 0 depth, partition-aligned", word[18:0], 11);
    read_counter(2, 9'd4, word);
    expect_value("queue 4 depth, partition-aligned", word[18:0], 17);

    phase = "bank 0 arrival with departure, top-aligned";
    @(tick);
    arrive(3, 9'd0, 5);
    @(tick);
    arrive(3, 9'd0, 6);
    depart(3, 9'd4, 3);
    wait_quiet();
    read_counter(3, 9'd0, word);
    expect_value("queue 0 depth, top-aligned", word[18:0], 11);
    read_counter(3, 9'd4, word);
    expect_value("queue 4 depth, top-aligned", word[18:0], 17);

    // Two 200-cell departures from queue 4 merge while bank 0 is held
    phase = "merged 200-cell departures";
    fill(4, 9'd4, 510);
    wait_quiet();
    @(tick);
    depart(4, 9'd4, 200);
    @(tick);
    arrive(4, 9'd0, 10);
    depart(4, 9'd4, 200);
    @(tick);
    arrive(4, 9'd9, 10);
    wait_quiet();
    expect_value("coalesced departures in pipe 4", model.pipe[4].coalesced, 2);
    reg_read(18'h00008, data);
    reg_read(18'h0000C, data);
    reg_read(18'h00030, data);
    read_counter(4, 9'd4, word);
    expect_value("queue 4 depth after the merged departures", word[18:0], 110);
    set_alpha(4, 1, 0);
    set_alpha(5, 1, 0);
    set_free(50);
    for (int k = 0; k < 8; k++) mark[k] = log_mark(k);
    @(tick);
    arrive(4, voq_of(5, 1), 50);
    arrive(5, voq_of(5, 1), 51);
    wait_quiet();
    expect_decision("50 cells against 50 free", decision_at(4, mark[4], 0), 1'b1, 0);
    expect_decision("51 cells against 50 free", decision_at(5, mark[5], 0), 1'b0, 2);
  endtask

  // R3 AND R4: CORE RESET
  task automatic test_core_reset();
    bit [31:0] data;
    bit [63:0] word;
    int result;
    int reset_cycles [] = '{12, 1};
    bring_up();

    // Values after the initialisation walk
    phase = "values after the walk";
    for (int k = 0; k < 8; k++) begin
      bit [8:0] voq = 9'($urandom());
      read_counter(k, voq, word);
      expect_value("counter after the walk", word, 0);
      reg_read(pipe_addr(k, 12'h400 + voq), data);
      expect_value("age after the walk", data, 0);
    end
    reg_read(18'h00004, data);
    expect_value("BUF_SIZE after reset", data, 32'h0020_0000);
    reg_read(18'h00010, data);
    expect_value("INIT_STATUS after the walk", data, 32'h0000_00FF);

    // Core reset alone in mid-traffic, with valid held on every pipe
    phase = "R3 mid-traffic";
    reg_write(18'h00004, 32'h0010_0000);
    set_alpha(3, 2, 5);
    set_thresh(4, 32'h0000_1234);
    for (int k = 0; k < 8; k++) begin
      arr_rate[k] = 100;
      dep_rate[k] = 100;
      dep_cells_max[k] = 64;
    end
    grant_rate = 50;
    cycles(100);
    grant_rate = 0;
    for (int k = 0; k < 8; k++) begin
      for (int i = 0; i < 4; i++) dep_list[k][i] = 9'($urandom());
      dep_list_count[k] = 4;
    end
    cycles(6);
    phase = "R3 core reset";
    core_reset_pulse(8);
    access(1'b0, 18'h00004, 32'd0, EXPECT_ERROR, result, data);
    phase = "R3 walk";
    access(1'b0, pipe_addr(2, 12'h400), 32'd0, EXPECT_ERROR, result, data);
    cycles(40);
    reg_read(18'h00004, data, EXPECT_OKAY);
    expect_value("BUF_SIZE after the core reset", data, 32'h0020_0000);
    reg_read(18'h0004C, data, EXPECT_OKAY);
    expect_value("CONG_THRESH[4] after the core reset", data, 32'h0000_8000);
    wait_ready();
    phase = "R3 first cycles after the walk";
    expect_value("edge of the first accepted transfer after the core reset", model.edges_since_reset + 1, 135);
    reg_read(pipe_addr(3, 2 * 17), data, EXPECT_OKAY);
    reg_read(pipe_addr(3, 12'h602), data, EXPECT_OKAY);
    expect_value("ALPHA[2] of pipe 3 after the core reset", data, 1);
    for (int k = 0; k < 8; k++) dep_list_count[k] = 0;
    cycles(50);
    wait_quiet();
    for (int k = 0; k < 8; k++) reg_write(pipe_addr(k, 12'h608), 32'd1);

    // Core reset while a counter read waits for a bank-0 slot, held for 12 cycles and for the shortest pulse
    foreach (reset_cycles[r]) begin
      phase = $sformatf("R4 core reset mid-access, %0d-cycle pulse", reset_cycles[r]);
      for (int i = 0; i < 4; i++) rotate_voq[0][i] = bank_voq(0, i);
      rotate_count[0] = 4;
      rotate_index[0] = 0;
      cells_max[0] = 1;
      arr_rate[0] = 100;
      cycles(10);
      fork
        access(1'b0, pipe_addr(0, 2 * bank_voq(0, 20)), 32'd0, EXPECT_ERROR, result, data);
        begin
          cycles(60);
          core_reset_pulse(reset_cycles[r]);
          access(1'b0, 18'h00000, 32'd0, EXPECT_ERROR, result, data);
        end
      join
      cycles(30);
      reg_read(18'h00004, data, EXPECT_OKAY);
      expect_value("BUF_SIZE after the mid-access core reset", data, 32'h0020_0000);
      reg_write(18'h00004, 32'h0012_3456, EXPECT_OKAY);
      reg_read(18'h00004, data, EXPECT_OKAY);
      expect_value("BUF_SIZE written after the core reset", data, 32'h0012_3456);
      wait_ready();
      reg_read(pipe_addr(0, 1), data, EXPECT_OKAY);
      expect_value("COUNTER_HI of pipe 0 after the mid-access core reset", data, 0);
      reg_read(pipe_addr(0, 2 * bank_voq(1, 3)), data, EXPECT_OKAY);
      reg_read(pipe_addr(0, 2 * bank_voq(1, 3) + 1), data, EXPECT_OKAY);
      reg_read(pipe_addr(0, 12'h609), data, EXPECT_OKAY);
      wait_quiet();
    end

    // Core reset at several points of a register write
    phase = "R4 core reset during a write";
    for (int delay = 0; delay < 6; delay++) begin
      fork
        reg_write(18'h00004, 32'h0010_0000 + delay);
        begin
          repeat (delay) @(negedge fabric_clk);
          core_reset_pulse(8);
        end
      join
      cycles(30);
      reg_read(18'h00004, data, EXPECT_OKAY);
      expect_value($sformatf("BUF_SIZE after a core reset %0d fabric cycles into a write", delay), data, 32'h0020_0000);
      wait_ready();
    end

    // Core reset while the second of two back-to-back reads waits for the first one's acknowledge to fall
    phase = "R4 core reset behind back-to-back reads";
    for (int delay = 0; delay < 16; delay++) begin
      int first = ahb_issued;
      int second_result;
      bit [31:0] second_data;
      fork
        access(1'b0, 18'h00000, 32'd0, EXPECT_EITHER, result, data);
        begin
          wait (ahb_issued > first);
          access(1'b0, 18'h00000, 32'd0, EXPECT_EITHER, second_result, second_data);
        end
        begin
          @(negedge ahb_hreadyout);
          repeat (delay) @(negedge core_clk);
          core_reset_pulse(8);
        end
      join
      cycles(30);
      access(1'b0, 18'h00004, 32'd0, EXPECT_OKAY, result, data);
      expect_value($sformatf("BUF_SIZE after a core reset %0d core cycles into back-to-back reads", delay), data,
                   32'h0020_0000);
      // Stop at a failure, because a slave left waiting stalls every later access until its timeout
      if (result != RESULT_OKAY) break;
    end
    wait_ready();

    // A pulse that one core edge samples low, right after an admitted arrival. The arrival gets no decision,
    // and its cells must not reach the occupancy counters.
    phase = "one-edge core reset after an admitted arrival";
    wait_quiet();
    arrive(5, 9'h0A3, 200);
    while (arr_queue[5].size() > 0 || arr_pending[5]) @(tick);
    core_reset_pulse(1);
    cycles(200);
    reg_read(18'h00008, data, EXPECT_OKAY);
    expect_value("SHARED_USED after a one-edge core reset", data, 0);
    reg_read(18'h00034, data, EXPECT_OKAY);
    expect_value("PIPE_USED[5] after a one-edge core reset", data, 0);
    reg_read(18'h0000C, data, EXPECT_OKAY);
    expect_value("SHARED_FREE after a one-edge core reset", data, 32'h0020_0000);
    wait_ready();

    // Core reset swept over a read of ID. The top's core logic is cleared at the fourth edge after the first
    // that samples the reset low. A read may end with ERROR only if the slave saw the reset flag when it
    // decided, which takes two fabric edges after that clear; else it completes OKAY with its data.
    phase = "core reset between a read's acknowledge and its response";
    begin
      int okay_after_clear = 0;
      for (int delay = 0; delay < 16; delay++) begin
        for (int shift = 0; shift < 3; shift++) begin
          realtime cleared;
          realtime decided;
          cycles(1 + shift);
          fork
            access(1'b0, 18'h00000, 32'd0, EXPECT_EITHER, result, data);
            begin
              wait (watch_active);
              repeat (delay) @(negedge core_clk);
              core_reset_pulse(1);
            end
          join
          cleared = core_reset_fall[$] + 4.5 * core_period;
          decided = ahb_last_done - 1.5 * fabric_period;
          if (result == RESULT_ERROR && cleared >= decided - 2.0 * fabric_period)
            mismatch($sformatf("ID read ended with ERROR decided at %0t, %0.3f ns after the core reset cleared the register block, before the slave could see the reset flag",
                               decided, decided - cleared));
          if (result == RESULT_OKAY && cleared < ahb_last_done - 0.5 * fabric_period) okay_after_clear++;
          cycles(30);
        end
      end
      $display("INFO core reset swept over a read of ID: %0d reads completed OKAY after the reset cleared the register block",
               okay_after_clear);
      if (okay_after_clear == 0)
        mismatch("core reset sweep: no read completed after the reset reached the register block");
    end
    wait_ready();
    for (int k = 0; k < 8; k++) begin
      arr_rate[k] = 60;
      dep_rate[k] = 60;
    end
    cycles(60);
  endtask

  // R4 FABRIC RESET
  task automatic ahb_sync_config(bit [17:0] addr, bit [31:0] old_value, bit [31:0] new_value);
    bit [31:0] data;
    int result;
    access(1'b0, addr, 32'd0, EXPECT_OKAY_UNCHECKED, result, data);
    if (data == new_value) model.write_top_register(addr[13:0], new_value);
    else if (data != old_value)
      mismatch($sformatf("register 0x%05h after an interrupted write: 0x%08h, neither 0x%08h nor 0x%08h",
                         addr, data, old_value, new_value));
  endtask

  function automatic longint decisions_seen();
    return reason_count[0] + reason_count[1] + reason_count[2] + reason_count[3];
  endfunction

  task automatic test_fabric_reset();
    bit [31:0] data;
    bit [31:0] old_value;
    bit [31:0] value_a;
    bit [31:0] value_b;
    int result;
    longint decisions;
    real assert_delays [6] = '{0.1, 0.45, 0.8, 1.2, 1.55, 1.9};
    real release_delays [4] = '{0.1, 0.35, 0.6, 0.9};
    reset_watch = 1'b1;
    bring_up();
    phase = "fabric reset setup";
    for (int k = 0; k < 8; k++) begin
      arr_rate[k] = 60;
      dep_rate[k] = 60;
      cells_max[k] = 64;
      dep_cells_max[k] = 32;
    end
    grant_rate = 50;
    grant_max = 511;

    // Long fabric reset with the bus idle, while admission goes on
    phase = "fabric reset in mid-traffic";
    cycles(40);
    decisions = decisions_seen();
    fabric_reset_pulse(16, 0.7, 0.5);
    if (decisions_seen() <= decisions) mismatch("no decision during a fabric reset in mid-traffic");
    reg_read(18'h00000, data, EXPECT_OKAY);
    expect_value("ID after a fabric reset in mid-traffic", data, 32'h564F_5100);

    phase = "R4 fabric reset mid-access";
    for (int iteration = 0; iteration < 16; iteration++) begin
      int kind = iteration % 4;
      int low_edges = 1 + (iteration + iteration / 4) % 4;
      real assert_delay = assert_delays[iteration % 6];
      real release_delay = release_delays[(iteration / 2) % 4];
      value_b = 32'h0000_8100 + iteration;
      reg_write(18'h00044, value_b, EXPECT_OKAY);
      old_value = model.cong_thresh[1];
      value_a = 32'h0000_8200 + iteration;
      fork
        begin
          case (kind)
            0, 2: access(1'b1, 18'h00040, value_a, EXPECT_MODEL, result, data);
            1: access(1'b0, 18'h00048, 32'd0, EXPECT_MODEL, result, data);
            default: access(1'b0, pipe_addr(2, 2 * iteration), 32'd0, EXPECT_MODEL, result, data);
          endcase
        end
        begin
          repeat (iteration / 2) @(negedge fabric_clk);
          fabric_reset_pulse(low_edges, assert_delay, release_delay);
          // odd iterations put the next access in the first cycle after the reset, even ones a cycle later
          if (!iteration[0]) @(negedge fabric_clk);
          ahb_next_immediate = iteration[0];
          access(1'b0, 18'h00044, 32'd0, EXPECT_OKAY, result, data);
          expect_value($sformatf("read after a fabric reset, iteration %0d", iteration), data, value_b);
          if (iteration[0]) expect_first_edge($sformatf("iteration %0d", iteration), 1'b0, 18'h00044);
        end
      join
      if (kind == 0 || kind == 2) ahb_sync_config(18'h00040, old_value, value_a);
      reg_write(18'h00048, value_a, EXPECT_OKAY);
      reg_read(18'h00048, data, EXPECT_OKAY);
      expect_value("write and read after a fabric reset", data, value_a);
    end

    // A write on the bus at every edge of the reset, and an access in the first cycle after it
    phase = "fabric reset with a write presented";
    for (int iteration = 0; iteration < 8; iteration++) begin
      bit write = !iteration[0];
      int pipe = iteration;
      bit [17:0] ignored = iteration[1] ? pipe_addr(pipe, 12'h600 + pipe) : 18'h00050;
      bit [31:0] ignored_value = iteration[1] ? 32'd9 : 32'h0000_8300 + iteration;
      bit [31:0] ignored_old;
      bit [17:0] target;
      bit [31:0] expected;
      sample_t   sample;
      int low_edges = 1 + iteration % 4;
      real assert_delay = assert_delays[(iteration + 3) % 6];
      real release_delay = release_delays[iteration % 4];
      reg_read(ignored, ignored_old, EXPECT_OKAY);
      reg_write(18'h00054, 32'h0000_8400 + iteration, EXPECT_OKAY);
      if (write) begin
        target = iteration[2] ? 18'h00058 : 18'h00054;
        expected = 32'h0000_8500 + iteration;
      end else begin
        case (iteration / 2)
          0: target = 18'h00000;
          1: target = pipe_addr(pipe, 12'h609);
          default: target = 18'h00054;
        endcase
        sample = read_model(target);
        expected = sample.value[31:0];
      end
      // leaves read data that none of the targets holds
      reg_read(18'h00004, data, EXPECT_OKAY);
      expect_value("BUF_SIZE before the fabric reset", data, 32'h0020_0000);

      // HWDATA still holds the presented value at the first edge, so a write that took its data a cycle early
      // would write that value
      fabric_reset_pulse(low_edges, assert_delay, release_delay, 1'b1, ignored, ignored_value);
      access(write, target, write ? expected : 32'd0, EXPECT_OKAY, result, data);
      expect_first_edge($sformatf("iteration %0d", iteration), write, target);
      if (!write)
        expect_value($sformatf("read of 0x%05h in the first cycle after a fabric reset", target), data, expected);
      repeat (3) begin
        @(negedge fabric_clk);
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
          mismatch($sformatf("idle bus after the first access: ahb_hreadyout %b, ahb_hresp %b", ahb_hreadyout,
                             ahb_hresp));
      end

      if (write) begin
        reg_read(target, data, EXPECT_OKAY);
        expect_value($sformatf("0x%05h written in the first cycle after a fabric reset", target), data, expected);
      end
      reg_read(ignored, data, EXPECT_OKAY);
      expect_value($sformatf("0x%05h after a write presented in reset", ignored), data, ignored_old);
      reg_write(18'h00048, 32'h0000_8600 + iteration, EXPECT_OKAY);
      reg_read(18'h00048, data, EXPECT_OKAY);
      expect_value("write and read after the first access", data, 32'h0000_8600 + iteration);
    end

    // Fabric reset while a counter read waits a long time for its bank
    phase = "fabric reset during a waiting counter read";
    for (int i = 0; i < 4; i++) rotate_voq[0][i] = bank_voq(0, i);
    rotate_count[0] = 4;
    rotate_index[0] = 0;
    cells_max[0] = 1;
    arr_rate[0] = 100;
    dep_rate[0] = 0;
    cycles(20);
    fork
      access(1'b0, pipe_addr(0, 2 * bank_voq(0, 21)), 32'd0, EXPECT_MODEL, result, data);
      begin
        cycles(50);
        fabric_reset_pulse(3, 1.4, 0.2);
        ahb_next_immediate = 1'b1;
        reg_write(18'h00058, 32'h0000_8AB0, EXPECT_OKAY);
        expect_first_edge("write behind a waiting counter read", 1'b1, 18'h00058);
      end
    join
    reg_read(18'h00058, data, EXPECT_OKAY);
    expect_value("CONG_THRESH[7] written after the fabric reset", data, 32'h0000_8AB0);
    reg_read(pipe_addr(5, 2 * 33), data, EXPECT_OKAY);
    reg_read(18'h00000, data, EXPECT_OKAY);
    expect_value("ID after the fabric reset", data, 32'h564F_5100);
    rotate_count[0] = 0;
    cycles(40);
    expect_value("fabric_clk edges checked after an edge in reset", reset_edges_checked, reset_low_edges);
  endtask

  // R5 SAME QUEUE AT ONE EDGE OF THE TOP PINS
  task automatic test_same_voq();
    bit [8:0] voq;
    bit [8:0] bank1 [48];
    bit [31:0] data;
    bit [63:0] word;
    int mark [8];
    int depth;
    int top_edge;
    int entered;
    int dropped_after;
    int admitted_after;
    bring_up();
    phase = "same-queue setup";
    set_alpha(0, 0, 0);
    voq = voq_of(1, 0);
    fill(0, voq, 900);
    wait_quiet();
    set_free(1000);

    // Without back-pressure the departure is one edge late
    phase = "R5 without back-pressure";
    mark[0] = log_mark(0);
    @(tick);
    arrive(0, voq, 150);
    depart(0, voq, 100);
    @(tick);
    @(tick);
    arrive(0, voq, 150);
    wait_quiet();
    expect_decision("arrival at the edge of the departure", decision_at(0, mark[0], 0), 1'b0, 1);
    expect_decision("arrival two edges later", decision_at(0, mark[0], 1), 1'b1, 0);
    set_free(1000);
    depth = model.pipe[0].depth[voq];
    mark[0] = log_mark(0);
    @(tick);
    depart(0, voq, 100);
    @(tick);
    arrive(0, voq, 1000 - depth + 100);
    wait_quiet();
    expect_decision("arrival with the departure at the partition", decision_at(0, mark[0], 0), 1'b1, 0);

    // A departure larger than the depth at the same edge
    phase = "departure larger than the depth";
    set_alpha(2, 1, 4);
    fill(2, voq_of(6, 1), 5);
    wait_quiet();
    set_free(1000);
    mark[2] = log_mark(2);
    @(tick);
    depart(2, voq_of(6, 1), 30);
    @(tick);
    arrive(2, voq_of(6, 1), 80);
    wait_quiet();
    expect_decision("80 cells onto 5 with a 30-cell departure, threshold 62", decision_at(2, mark[2], 0), 1'b1, 0);
    read_counter(2, voq_of(6, 1), word);
    expect_value("depth after the saturated departure", word[18:0], 80);
    reg_read(pipe_addr(2, 12'h608), data);
    expect_value("STATUS after the saturated departure", data, 1);
    reg_write(pipe_addr(2, 12'h608), 32'd1);

    // Back-to-back arrivals to one queue
    phase = "back-to-back arrivals";
    set_alpha(3, 1, 4);
    set_free(1000);
    mark[3] = log_mark(3);
    @(tick);
    arrive(3, voq_of(7, 1), 30);
    @(tick);
    arrive(3, voq_of(7, 1), 30);
    @(tick);
    arrive(3, voq_of(7, 1), 30);
    @(tick);
    arrive(3, voq_of(7, 1), 2);
    wait_quiet();
    expect_decision("first of four", decision_at(3, mark[3], 0), 1'b1, 0);
    expect_decision("second of four", decision_at(3, mark[3], 1), 1'b1, 0);
    expect_decision("third of four", decision_at(3, mark[3], 2), 1'b0, 1);
    expect_decision("fourth of four", decision_at(3, mark[3], 3), 1'b1, 0);
    for (int i = 0; i < 40; i++) begin
      arrive(3, voq_of(8, 1), 1 + $urandom_range(20));
      if (i % 3 != 2) depart(3, voq_of(8, 1), 1 + $urandom_range(4));
      @(tick);
    end
    wait_quiet();
    read_counter(3, voq_of(8, 1), word);

    // With back-pressure, pipe 1 rotates over bank 1 and its departures fill the coalescing buffer
    phase = "R5 with back-pressure";
    reg_write(18'h00004, 32'h003F_FFFF);
    for (int i = 0; i < 48; i++) bank1[i] = bank_voq(1, i);
    for (int i = 8; i < 48; i++) fill(1, bank1[i], 4);
    voq = bank1[4];
    fill(1, voq, 1023);
    wait_quiet();
    set_alpha(1, voq[2:0], 11);
    reg_write(18'h00004, model.shared_used + 2098176);
    cycles(6);
    for (int i = 0; i < 4; i++) rotate_voq[1][i] = bank1[i];
    rotate_count[1] = 4;
    rotate_index[1] = 0;
    cells_max[1] = 1;
    arr_rate[1] = 100;
    for (int i = 0; i < 40 && model.pipe[1].dep_ready_reg; i++) begin
      depart(1, bank1[8 + i], 1);
      @(tick);
    end
    while (model.pipe[1].dep_ready_reg || !model.dep_ready[1]) @(tick);
    mark[1] = log_mark(1);
    top_edge = core_cycle + 1;
    arrive(1, voq, 1);
    depart(1, voq, 50);
    rotate_voq[1][4] = voq;
    rotate_count[1] = 5;
    entered = -1;
    repeat (40) begin
      @(tick);
      if (entered < 0 && model.pipe[1].dep_valid[0] && model.pipe[1].dep_word[0][8:0] == voq) entered = core_cycle;
    end
    rotate_count[1] = 0;
    arr_rate[1] = 0;
    repeat (60) begin
      @(tick);
      if (entered < 0 && model.pipe[1].dep_valid[0] && model.pipe[1].dep_word[0][8:0] == voq) entered = core_cycle;
    end
    for (int i = 0; i < 4; i++) begin
      arrive(1, voq, 1);
      @(tick);
    end
    wait_quiet();
    expect_decision("arrival at the edge of the held-back departure", decision_at(1, mark[1], 0), 1'b1, 0);
    dropped_after = 0;
    admitted_after = 0;
    for (int i = mark[1]; i < decision_log[1].size(); i++) begin
      if (decision_log[1][i].word[8:0] != voq || decision_log[1][i].accepted <= top_edge) continue;
      if (decision_log[1][i].accepted <= entered && !decision_log[1][i].word[9]) dropped_after++;
      if (decision_log[1][i].accepted > entered && decision_log[1][i].word[9]) admitted_after++;
    end
    $display("INFO held-back departure accepted at the top at cycle %0d, entered the partition at cycle %0d",
             top_edge, entered);
    if (entered - top_edge < 10) mismatch("the departure was not held back by the partition");
    if (dropped_after == 0) mismatch("no arrival was decided while the departure was held back");
    if (admitted_after == 0) mismatch("no arrival saw the departure after it entered the partition");
    read_counter(1, voq, word);
  endtask

  // COALESCING BUFFER AND FORWARDING
  // Queues 0 to 47 and 60 to 63 of each pipe are on the pipe's own bank, and 48 to 59 on the other three
  bit [8:0] queue_table [8][64];

  task automatic check_queues(int first, int last, bit ages);
    bit [63:0] word;
    bit [31:0] data;
    for (int k = 0; k < 8; k++) begin
      for (int i = first; i <= last; i++) begin
        read_counter(k, queue_table[k][i], word);
        expect_value($sformatf("pipe %0d counter word of queue %0d", k, queue_table[k][i]), word,
                     model.pipe[k].counter_word(queue_table[k][i]));
        if (ages) reg_read(pipe_addr(k, 12'h400 + queue_table[k][i]), data);
      end
      reg_read(pipe_addr(k, 12'h608), data);
    end
  endtask

  // Plays one arrival and one departure a cycle on every pipe, as they meet at the partition pins.
  // Items index the queue table, -1 for none. A departure spends a cycle in the skid buffer, so it is
  // sent one cycle ahead of its arrival.
  task automatic play(int arrivals [$], int departures [$], int dep_cells = 2);
    @(tick);
    for (int k = 0; k < 8; k++)
      if (departures[0] >= 0) depart(k, queue_table[k][departures[0]], dep_cells);
    for (int i = 0; i < arrivals.size(); i++) begin
      @(tick);
      for (int k = 0; k < 8; k++) begin
        if (arrivals[i] >= 0) arrive(k, queue_table[k][arrivals[i]], 3 + i);
        if (i + 1 < departures.size() && departures[i + 1] >= 0)
          depart(k, queue_table[k][departures[i + 1]], dep_cells);
      end
    end
    wait_quiet();
  endtask

  // STATUS after a saturating sequence, then cleared
  task automatic expect_underflow(string what);
    bit [31:0] data;
    for (int k = 0; k < 8; k++) begin
      reg_read(pipe_addr(k, 12'h608), data);
      expect_value($sformatf("pipe %0d STATUS after %s", k, what), data, 1);
      reg_write(pipe_addr(k, 12'h608), 32'd1);
    end
  endtask

  // Four queues of the own bank in rotation hold it while departures to 40 others fill every entry.
  // The bank is then released, and arrivals and departures take the top entries while lane C drains
  // from the bottom.
  task automatic fill_and_drain(int round);
    int order [40];
    int least_free [8];
    int arrival_takes [8];
    int departure_takes [8];
    for (int i = 0; i < 40; i++) order[i] = (round == 0) ? 8 + i : 47 - i;
    for (int k = 0; k < 8; k++) begin
      for (int i = 0; i < 4; i++) rotate_voq[k][i] = queue_table[k][i];
      rotate_count[k] = 4;
      rotate_index[k] = 0;
      cells_max[k] = 1;
      arr_rate[k] = 100;
    end
    cycles(4);
    for (int i = 0; i < 40; i++) begin
      for (int k = 0; k < 8; k++) begin
        depart(k, queue_table[k][order[i]], (round == 0) ? 210 + 5 * (i % 9) : 30 + 7 * (i % 5));
        if (i < 24 && i % 6 == 5) depart(k, queue_table[k][order[i - 3]], 2);
        if (i < 24 && i % 9 == 4) depart(k, queue_table[k][48 + i / 9 + 3 * round], 3);
        if (i < 24 && i % 12 == 7) depart(k, queue_table[k][i % 4], 1);
      end
    end
    for (int k = 0; k < 8; k++) least_free[k] = model.pipe[k].entries;
    repeat (120) begin
      @(tick);
      for (int k = 0; k < 8; k++)
        if (model.pipe[k].free_entries() < least_free[k]) least_free[k] = model.pipe[k].free_entries();
    end
    for (int k = 0; k < 8; k++) begin
      expect_value($sformatf("pipe %0d fewest free coalescing entries", k), least_free[k], 0);
      expect_value($sformatf("pipe %0d model depK_ready with the buffer full", k), model.dep_ready[k], 0);
      arrival_takes[k] = model.pipe[k].arrival_takes;
      departure_takes[k] = model.pipe[k].departure_takes;
      arr_rate[k] = 0;
      rotate_count[k] = 0;
      for (int e = 31; e >= 24; e--) begin
        if (e % 2 == 0) depart(k, model.pipe[k].entry_voq[e], 2);
        else arrive(k, model.pipe[k].entry_voq[e], 5);
      end
    end
    wait_quiet();
    for (int k = 0; k < 8; k++) begin
      if (model.pipe[k].arrival_takes == arrival_takes[k])
        mismatch($sformatf("pipe %0d: no arrival took an entry after the release", k));
      if (model.pipe[k].departure_takes == departure_takes[k])
        mismatch($sformatf("pipe %0d: no departure took an entry through lane D", k));
    end
  endtask

  task automatic test_coalesce();
    int taken;
    bring_up();

    // Queue 26 holds more than 2^18 bytes, and the first fill leaves more than 2^13 bytes pending in
    // each entry, so the high bits of forwarded words and pending decrements are exercised.
    phase = "coalescing setup";
    for (int k = 0; k < 8; k++) begin
      int bank = k % 4;
      for (int i = 0; i < 48; i++) queue_table[k][i] = bank_voq(bank, i);
      for (int i = 0; i < 12; i++) queue_table[k][48 + i] = bank_voq((bank + 1 + i % 3) % 4, 8 + i);
      for (int i = 0; i < 4; i++) queue_table[k][60 + i] = bank_voq(bank, 48 + i);
      for (int p = 0; p < 8; p++)
        for (int i = 0; i < 60; i++)
          if (i < 48 || p < 6) arrive(k, queue_table[k][i], (i < 48) ? 100 + i + p : 20 + i + p);
      for (int i = 60; i < 64; i++) arrive(k, queue_table[k][i], 5);
      fill(k, queue_table[k][26], 7000);
    end
    wait_quiet();

    phase = "coalescing buffer, large departures";
    fill_and_drain(0);
    phase = "coalescing buffer, reverse order";
    fill_and_drain(1);

    // Drains, arrivals and departures one, two and three cycles after an update to their queue
    phase = "forwarding windows";
    play('{20, 21, 22, 48, -1}, '{-1, 20, -1, -1, -1});
    play('{23, 24, 48, -1}, '{-1, 23, -1, -1});
    play('{25, 48, 49, 50, 48, -1}, '{26, -1, -1, -1, -1, -1});
    play('{51, -1, -1, -1}, '{-1, 51, -1, -1});
    play('{51, 52, -1, -1}, '{-1, -1, 51, -1});
    play('{51, 52, 53, -1, -1}, '{-1, -1, -1, 51, -1});
    for (int k = 0; k < 8; k++) begin
      for (int age = 2; age <= 3; age++)
        if (model.pipe[k].drain_window[age] == 0)
          mismatch($sformatf("pipe %0d: no drain %0d cycles after an update", k, age));
      if (model.pipe[k].arrival_after_drain == 0)
        mismatch($sformatf("pipe %0d: no arrival forwarded from three back beside a drain", k));
    end

    // A third entry drains two cycles after it was written, with no update to its queue in flight
    phase = "drain of a settled entry";
    play('{4, 5, 48, 51, 49, -1}, '{6, 7, 54, -1, -1, -1});

    // Pending decrements beyond the depth, taken by an arrival, by lane D and by a drain
    phase = "saturating pending decrements";
    play('{0, 60, -1}, '{60, -1, -1}, 20);
    expect_underflow("a saturating take by an arrival");
    play('{1, -1, -1}, '{61, 61, -1}, 20);
    expect_underflow("a saturating take by lane D");
    play('{2, -1, -1}, '{62, -1, -1}, 20);
    expect_underflow("a saturating drain");

    // Three queues on three banks in rotation, so every arrival forwards from three back
    phase = "three-queue rotation";
    for (int k = 0; k < 8; k++) begin
      rotate_voq[k][0] = queue_table[k][30];
      rotate_voq[k][1] = queue_table[k][55];
      rotate_voq[k][2] = queue_table[k][56];
      rotate_count[k] = 3;
      rotate_index[k] = 0;
      cells_max[k] = 6;
      arr_rate[k] = 100;
      dep_cells_max[k] = 3;
      dep_rate[k] = 100;
    end
    cycles(300);
    wait_quiet();

    // One hot queue releases its bank to departures to 40 others of the bank
    phase = "hot queue on every pipe";
    for (int k = 0; k < 8; k++) begin
      rotate_voq[k][0] = queue_table[k][0];
      rotate_count[k] = 1;
      rotate_index[k] = 0;
      cells_max[k] = 1;
      arr_rate[k] = 100;
      for (int i = 0; i < 40; i++) dep_list[k][i] = queue_table[k][8 + i];
      dep_list_count[k] = 40;
      dep_list_index[k] = 0;
      dep_rate[k] = 100;
    end
    cycles(12);
    taken = 0;
    repeat (100) begin
      @(tick);
      for (int k = 0; k < 8; k++) if (model.dep_taken[k]) taken++;
    end
    expect_value("departures taken beside the hot queues in 100 cycles", taken, 800);
    wait_quiet();

    phase = "counters after the coalescing tests";
    check_queues(0, 47, 1'b0);
    check_queues(48, 63, 1'b1);
    $display("INFO pipe 0: %0d departures coalesced, drains %0d/%0d/%0d/%0d by update age, arrivals %0d/%0d/%0d/%0d",
             model.pipe[0].coalesced, model.pipe[0].drain_window[0], model.pipe[0].drain_window[1],
             model.pipe[0].drain_window[2], model.pipe[0].drain_window[3], model.pipe[0].arrival_window[0],
             model.pipe[0].arrival_window[1], model.pipe[0].arrival_window[2], model.pipe[0].arrival_window[3]);
  endtask

  // R6 AND R7: AGES AND COUNTER SNAPSHOTS
  task automatic test_age_counter();
    bit [8:0] voq;
    bit [31:0] data;
    bit [31:0] low;
    bit [31:0] high;
    bit [63:0] word;
    bring_up();

    phase = "COUNTER_HI before any COUNTER_LO";
    reg_read(pipe_addr(1, 1), data);
    expect_value("COUNTER_HI after reset", data, 0);

    // Head and tail age
    phase = "R6 ages";
    voq = voq_of(3, 2);
    arrive(1, voq, 10, 1000);
    cycles(10);
    arrive(1, voq, 10, 1010);
    cycles(10);
    arrive(1, voq, 10, 1020);
    wait_quiet();
    reg_read(pipe_addr(1, 12'h400 + voq), data);
    expect_value("ages after three arrivals", data, {16'd1000, 16'd1020});
    depart(1, voq, 5);
    wait_quiet();
    reg_read(pipe_addr(1, 12'h400 + voq), data);
    expect_value("ages after a departure", data, {16'd1000, 16'd1020});
    depart(1, voq, 25);
    wait_quiet();
    reg_read(pipe_addr(1, 12'h400 + voq), data);
    expect_value("tail age of the emptied queue", data[15:0], 1020);
    arrive(1, voq, 10, 1200);
    wait_quiet();
    reg_read(pipe_addr(1, 12'h400 + voq), data);
    expect_value("ages after the queue refilled", data, {16'd1200, 16'd1200});
    @(tick);
    depart(1, voq, 10);
    @(tick);
    arrive(1, voq, 7, 1300);
    wait_quiet();
    reg_read(pipe_addr(1, 12'h400 + voq), data);
    expect_value("ages after an arrival with an emptying departure", data, {16'd1300, 16'd1300});
    @(tick);
    arrive(1, voq, 5, 1400);
    depart(1, voq, 7);
    wait_quiet();
    reg_read(pipe_addr(1, 12'h400 + voq), data);
    expect_value("ages with the departure one edge later", data, {16'd1300, 16'd1400});
    set_alpha(1, 2, 15);
    arrive(1, voq, 100, 1500);
    wait_quiet();
    reg_read(pipe_addr(1, 12'h400 + voq), data);
    expect_value("ages after a dropped arrival", data, {16'd1300, 16'd1400});
    read_counter(1, voq, word);

    // Every pipe's age macros, with each write alone in its cycle
    phase = "R6 ages on every pipe";
    voq = voq_of(12, 5);
    for (int k = 0; k < 8; k++) arrive(k, voq, 4, 2000 + k);
    wait_quiet();
    for (int k = 0; k < 8; k++) begin
      reg_read(pipe_addr(k, 12'h400 + voq), data);
      expect_value($sformatf("pipe %0d ages after one arrival", k), data, {16'(2000 + k), 16'(2000 + k)});
    end
    for (int k = 0; k < 8; k++) arrive(k, voq, 4, 2100 + k);
    wait_quiet();
    for (int k = 0; k < 8; k++) begin
      reg_read(pipe_addr(k, 12'h400 + voq), data);
      expect_value($sformatf("pipe %0d ages after a second arrival", k), data, {16'(2000 + k), 16'(2100 + k)});
    end

    // Packet count crossing bit 32 between the two halves
    phase = "R7 split read";
    voq = voq_of(5, 6);
    for (int i = 0; i < 8191; i++) arrive(2, voq, 1);
    wait_quiet();
    expect_value("model packets before the split read", model.pipe[2].packets[voq], 8191);
    reg_read(pipe_addr(2, 2 * voq), low);
    arrive(2, voq, 1);
    wait_quiet();
    reg_read(pipe_addr(2, 2 * voq + 1), high);
    expect_value("packet count from the two halves", {high, low} >> 19 & 64'h7FFFF, 8191);
    read_counter(2, voq, word);
    expect_value("packet count of a new snapshot", word[37:19], 8192);

    // Halves read while the queue takes an arrival every cycle
    phase = "R7 reads under traffic";
    rotate_voq[2][0] = voq;
    rotate_count[2] = 1;
    cells_max[2] = 1;
    arr_rate[2] = 100;
    for (int i = 0; i < 6; i++) begin
      read_counter(2, voq, word);
      expect_value("depth and packets of one snapshot", word[18:0], word[37:19]);
    end

    // COUNTER_HI names any queue and returns the last latch
    phase = "R7 latch of another queue";
    reg_read(pipe_addr(2, 2 * voq_of(3, 2)), low);
    reg_read(pipe_addr(2, 2 * voq + 1), high);
    arr_rate[2] = 0;
    rotate_count[2] = 0;
  endtask

  // REGISTER MAP AND SATURATION
  task automatic test_registers();
    bit [31:0] data;
    bit [63:0] word;
    int result;
    int mark [8];
    bit [17:0] read_only [] = '{18'h00000, 18'h00008, 18'h0000C, 18'h00010, 18'h00028, 18'h00114};
    bit [17:0] unmapped [] = '{18'h00014, 18'h00018, 18'h0001C, 18'h0005C, 18'h00060, 18'h000FC, 18'h00200,
                               18'h03FFC, 18'h24000, 18'h3C010, 18'h3FFFC};
    bring_up();

    phase = "top registers";
    reg_read(18'h00000, data);
    expect_value("ID", data, 32'h564F_5100);
    reg_read(18'h00004, data);
    reg_read(18'h00008, data);
    reg_read(18'h0000C, data);
    reg_read(18'h00010, data);
    expect_value("INIT_STATUS", data, 32'hFF);
    for (int k = 0; k < 8; k++) reg_read(18'h00020 + 4 * k, data);
    for (int i = 1; i <= 7; i++) begin
      reg_read(18'h00040 + 4 * (i - 1), data);
      expect_value("CONG_THRESH reset", data, 32'h8000);
    end
    reg_read(18'h00100, data);
    reg_read(18'h001FC, data);
    reg_write(18'h00004, 32'hFFFF_FFFF);
    reg_read(18'h00004, data);
    expect_value("BUF_SIZE with all bits written", data, 32'h003F_FFFF);
    reg_write(18'h00004, 32'h0020_0000);
    reg_write(18'h00048, 32'hFFFF_1234);
    reg_read(18'h00048, data);
    expect_value("CONG_THRESH[3] with all bits written", data, 32'h0000_1234);
    reg_write(18'h00048, 32'h0000_8000);

    phase = "pipelined transfers";
    pipelined_pair(1'b0, 18'h00000, 32'd0, 18'h00004);
    pipelined_pair(1'b0, 18'h00004, 32'd0, 18'h00000);
    pipelined_pair(1'b1, 18'h00004, 32'h0011_2233, 18'h00004);
    pipelined_pair(1'b1, 18'h00044, 32'h0000_7ABC, 18'h00000);
    pipelined_pair(1'b0, 18'h00044, 32'd0, 18'h00004);
    reg_write(18'h00004, 32'h0020_0000);
    reg_write(18'h00044, 32'h0000_8000);

    phase = "read-only and unmapped";
    foreach (read_only[i]) begin
      reg_write(read_only[i], 32'h0000_5A5A, EXPECT_ERROR);
      reg_read(read_only[i], data);
    end
    foreach (unmapped[i]) begin
      access(1'b0, unmapped[i], 32'd0, EXPECT_ERROR, result, data);
      access(1'b1, unmapped[i], 32'h1, EXPECT_ERROR, result, data);
    end
    for (int size = 0; size < 8; size++)
      if (size != 2) access(1'b0, 18'h00004, 32'd0, EXPECT_ERROR, result, data, 3'(size));
    access(1'b0, 18'h00006, 32'd0, EXPECT_ERROR, result, data);
    access(1'b1, 18'h00005, 32'd7, EXPECT_ERROR, result, data);
    access(1'b1, pipe_addr(1, 12'h601), 32'd3, EXPECT_ERROR, result, data, 3'd1);
    reg_read(18'h00004, data);
    expect_value("BUF_SIZE after refused writes", data, 32'h0020_0000);

    phase = "partition registers";
    for (int k = 0; k < 8; k++) begin
      reg_read(pipe_addr(k, 12'h609), data);
      expect_value("PIPE_ID", data, k);
      reg_read(pipe_addr(k, 12'h600 + k), data);
      expect_value("ALPHA reset", data, 1);
      reg_read(pipe_addr(k, 12'h608), data);
      expect_value("STATUS reset", data, 0);
    end
    reg_write(pipe_addr(6, 12'h605), 32'hFFFF_FFFF);
    reg_read(pipe_addr(6, 12'h605), data);
    expect_value("ALPHA with all bits written", data, 15);
    reg_write(pipe_addr(6, 12'h605), 32'd1);
    reg_write(pipe_addr(6, 12'h609), 32'd0, EXPECT_ERROR);
    reg_write(pipe_addr(6, 12'h010), 32'd0, EXPECT_ERROR);
    reg_write(pipe_addr(6, 12'h011), 32'd0, EXPECT_ERROR);
    reg_write(pipe_addr(6, 12'h410), 32'd0, EXPECT_ERROR);
    access(1'b0, pipe_addr(6, 12'h60A), 32'd0, EXPECT_ERROR, result, data);
    access(1'b0, pipe_addr(6, 12'h7FF), 32'd0, EXPECT_ERROR, result, data);
    access(1'b0, pipe_addr(6, 12'hFFF), 32'd0, EXPECT_ERROR, result, data);
    access(1'b1, pipe_addr(6, 12'hA00), 32'd0, EXPECT_ERROR, result, data);

    // Saturation of every field and the sticky STATUS bit
    phase = "counter saturation";
    arrive(3, voq_of(9, 1), 10);
    wait_quiet();
    depart(3, voq_of(9, 1), 15);
    wait_quiet();
    read_counter(3, voq_of(9, 1), word);
    expect_value("counter after an oversize departure", word, 0);
    reg_read(pipe_addr(3, 12'h608), data);
    expect_value("STATUS after saturation", data, 1);
    reg_write(pipe_addr(3, 12'h608), 32'h0);
    reg_write(pipe_addr(3, 12'h608), 32'hFFFF_FFFE);
    reg_read(pipe_addr(3, 12'h608), data);
    expect_value("STATUS after writes of 0", data, 1);
    reg_write(pipe_addr(3, 12'h608), 32'h1);
    reg_read(pipe_addr(3, 12'h608), data);
    expect_value("STATUS after a write of 1", data, 0);
    depart(4, voq_of(9, 2), 1);
    wait_quiet();
    reg_read(pipe_addr(4, 12'h608), data);
    expect_value("STATUS after a departure from an empty queue", data, 1);
    reg_write(pipe_addr(4, 12'h608), 32'h1);
    arrive(5, voq_of(9, 3), 10);
    wait_quiet();
    dep_queue[5].push_back({15'd1000, 8'd5, voq_of(9, 3)});
    wait_quiet();
    read_counter(5, voq_of(9, 3), word);
    expect_value("depth after a byte-only saturation", word[18:0], 5);
    expect_value("bytes after a byte-only saturation", word[62:38], 0);
    reg_read(pipe_addr(5, 12'h608), data);
    expect_value("STATUS after a byte-only saturation", data, 1);
    reg_write(pipe_addr(5, 12'h608), 32'h1);
    reg_read(18'h00008, data);
    for (int k = 0; k < 8; k++) reg_read(18'h00020 + 4 * k, data);

    // Credit balances saturate at both ends
    phase = "credit saturation";
    for (int i = 0; i < 40; i++) grant(10, 1023);
    for (int i = 0; i < 17; i++)
      for (int k = 0; k < 8; k++) depart(k, voq_of(11, k), 255);
    wait_quiet();
    reg_read(18'h00100 + 4 * 10, data);
    expect_value("CREDIT_BALANCE at the top", data, 32'h7FFF);
    reg_read(18'h00100 + 4 * 11, data);
    expect_value("CREDIT_BALANCE at the bottom", data, 32'h8000);
    reg_read(18'h00008, data);
    for (int k = 0; k < 8; k++) reg_write(pipe_addr(k, 12'h608), 32'h1);

    // Levels from the thresholds
    phase = "congestion levels";
    for (int i = 1; i <= 7; i++) set_thresh(i, 8000 * (i - 4));
    cycles(8);
    for (int k = 0; k < 8; k++) mark[k] = log_mark(k);
    @(tick);
    arrive(0, voq_of(10, 0), 1);
    arrive(1, voq_of(11, 0), 1);
    arrive(2, voq_of(12, 0), 1);
    wait_quiet();
    expect_decision("level at the top balance", decision_at(0, mark[0], 0), 1'b1, 0, 0);
    expect_decision("level at the bottom balance", decision_at(1, mark[1], 0), 1'b1, 0, 7);
    expect_decision("level at a zero balance", decision_at(2, mark[2], 0), 1'b1, 0, 3);
  endtask

  // RANDOM TRAFFIC
  task automatic test_random();
    bit [31:0] data;
    bit [63:0] word;
    int choice;
    bring_up();
    garbage = 1'b1;
    for (int round = 0; round < 6; round++) begin
      phase = $sformatf("random round %0d", round);
      for (int k = 0; k < 8; k++) begin
        int shape = $urandom_range(5);
        arr_rate[k] = (shape == 0) ? 0 : 30 + $urandom_range(70);
        dep_rate[k] = $urandom_range(2) * 50;
        cells_max[k] = (shape == 1) ? 1 : 1 + $urandom_range(254);
        dep_cells_max[k] = 1 + $urandom_range(254);
        voq_and[k] = (shape == 2) ? 9'h000 : (shape == 3) ? 9'h01B : 9'h1FF;
        voq_or[k] = 9'($urandom());
        if (shape == 4) begin
          int bank = $urandom_range(3);
          int start = $urandom_range(20);
          for (int i = 0; i < 4; i++) rotate_voq[k][i] = bank_voq(bank, start + i);
          rotate_count[k] = 4;
          rotate_index[k] = 0;
        end
      end
      grant_rate = $urandom_range(100);
      grant_max = 1 + $urandom_range(1022);
      grant_dest_and = $urandom_range(1) ? 6'h3F : 6'h07;
      fork
        cycles(400);
        repeat (4) begin
          choice = $urandom_range(5);
          case (choice)
            0: read_counter($urandom_range(7), 9'($urandom()), word);
            1: reg_read(pipe_addr($urandom_range(7), 12'h400 + $urandom_range(511)), data);
            2: reg_read(18'h00008 + 4 * $urandom_range(1), data);
            3: reg_read(18'h00020 + 4 * $urandom_range(7), data);
            4: reg_read(18'h00100 + 4 * $urandom_range(63), data);
            default: reg_read(pipe_addr($urandom_range(7), 12'h608), data);
          endcase
        end
      join
      wait_quiet();

      // New configuration while the block is quiet
      phase = $sformatf("random configuration %0d", round);
      case (round % 2 == 0 ? 0 : $urandom_range(2))
        0: set_free(1 + $urandom_range(600));
        1: set_free(20000 + $urandom_range(200000));
        default: reg_write(18'h00004, 32'h0020_0000);
      endcase
      for (int i = 0; i < 4; i++) set_alpha($urandom_range(7), $urandom_range(7), $urandom_range(15));
      for (int i = 1; i <= 7; i++) set_thresh(i, $urandom_range(1) ? 16'h8000 : 16'($signed(-2000 + 600 * i + $urandom_range(400))));
      for (int k = 0; k < 8; k++) begin
        rotate_count[k] = 0;
        reg_write(pipe_addr(k, 12'h608), 32'h1);
      end
      cycles(6);
    end
  endtask

  // WATCHDOG
  initial begin
    real limit_us;
    string text;
    limit_us = 200.0;
    if ($value$plusargs("timeout_us=%s", text)) limit_us = text.atoreal();
    #(limit_us * 1000.0);
    $display("WATCHDOG: run exceeded %0.1f us of simulated time in phase [%s]", limit_us, phase);
    $display("BENCH FAIL");
    $finish;
  end

  // CLOCKS
  initial begin
    string text;
    core_period = 1.111;
    if ($value$plusargs("period_ns=%s", text)) core_period = text.atoreal();
    core_clk = 1'b0;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    fabric_period = 2.0;
    fabric_clk = 1'b0;
    #0.25;
    forever #(fabric_period / 2.0) fabric_clk = ~fabric_clk;
  end

  // MAIN
  initial begin
    int entries;
    int seed;
    string text;

    // COALESCE_ENTRIES of the partition as built
    entries = 32;
    if ($value$plusargs("coalesce_entries=%d", entries)) ;
    seed = 1;
    if ($value$plusargs("seed=%d", seed)) ;
    void'($urandom(seed));
    test_name = "workload";
    if ($value$plusargs("test=%s", text)) test_name = text;

    core_cycle = 0;
    judge = 1'b0;
    mismatches = 0;
    worst_latency = 0;
    for (int r = 0; r < 4; r++) reason_count[r] = 0;
    measuring = 1'b0;
    measure_cycles = 0;
    measure_decisions = 0;
    measure_departures = 0;
    watch_active = 1'b0;
    ahb_transfer_immediate = 1'b0;
    ahb_next_immediate = 1'b0;
    reset_watch = 1'b0;
    reset_low_edges = 0;
    reset_edges_checked = 0;
    reset_sampled_low = 1'b0;
    first_edge_address = 1'b0;
    ahb_hready_force = 1'b0;
    ahb_errors_seen = 0;
    ahb_accesses = 0;
    garbage = 1'b0;
    phase = "start";
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    arr_valid = '0;
    arr_data = '0;
    dep_valid = '0;
    dep_data = '0;
    crd_valid = 1'b0;
    crd_dest = '0;
    crd_count = '0;
    ahb_hwdata = '0;
    bus_idle();
    traffic_defaults();
    for (int k = 0; k < 8; k++) begin
      arr_pending[k] = 1'b0;
      dep_pending[k] = 1'b0;
      arr_item[k] = '0;
      dep_item[k] = '0;
      ready_low_cycles[k] = 0;
      held_clear(k);
      latch_options[k].delete();
      latch_options[k].push_back(64'd0);
    end
    model = new(entries);

    $display("INFO test %s, seed %0d, core period %0.3f ns, %0d coalescing entries in the model",
             test_name, seed, core_period, entries);
    case (test_name)
      "workload":     test_workload();
      "lag":          test_lag();
      "threshold":    test_threshold();
      "hot_voq":      test_hot_voq();
      "core_reset":   test_core_reset();
      "fabric_reset": test_fabric_reset();
      "same_voq":     test_same_voq();
      "coalesce":     test_coalesce();
      "age_counter":  test_age_counter();
      "registers":    test_registers();
      "random":       test_random();
      default: mismatch($sformatf("unknown test %s", test_name));
    endcase

    wait_quiet();
    for (int k = 0; k < 8; k++)
      if (model.pipe[k].overflow) mismatch($sformatf("model: coalescing buffer of pipe %0d overflowed", k));
    $display("INFO decisions: %0d admitted, %0d over the threshold, %0d with the buffer exhausted, %0d other",
             reason_count[0], reason_count[1], reason_count[2], reason_count[3]);
    $display("INFO %0d core cycles, %0d AHB accesses (%0d ERROR), %0d mismatches",
             core_cycle, ahb_accesses, ahb_errors_seen, mismatches);
    if (mismatches == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
