package voq_model_pkg;

  import voq_partition_model_pkg::*;

  localparam bit [31:0] BLOCK_ID = 32'h564F_5100;
  localparam bit [21:0] BUF_SIZE_RESET = 22'h20_0000;

  class voq_model;

    voq_partition_model pipe [8];

    // CORE RESET PIPELINE
    bit        reset_sync1;
    bit        reset_sync2;
    bit        top_reset_n;     // first register after the synchronizer
    bit        pipe_reset_n;    // every core-domain block, partitions and top

    // CONFIGURATION
    bit [21:0] buf_size;
    bit [15:0] cong_thresh [8];   // levels 1 to 7

    // DEPARTURE SKID BUFFERS
    bit [31:0] skid_entry [8][2];
    int        skid_count [8];
    bit        skid_ready [8];
    bit [7:0]  init_done_top;     // init_done registered in the top

    // CREDIT TRACKER
    bit        grant_valid;
    bit [5:0]  grant_dest;
    bit [9:0]  grant_count;
    bit        taken_valid [8];
    bit [31:0] taken_word [8];
    int        change_first [64];    // two registered steps of each change
    int        change_second [64];
    int        balance [64];
    bit [2:0]  level [64];

    // OCCUPANCY HUB
    int        sum_add;
    int        sum_sub;
    int        pipe_add [8];
    int        pipe_sub [8];
    int        shared_used;
    int        pipe_used [8];
    int        free;

    // PORTS IN THE CURRENT CYCLE
    bit [7:0]  arr_ready;
    bit [7:0]  dep_ready;
    bit [7:0]  dec_valid;
    bit [15:0] dec_data [8];
    bit [7:0]  dec_cells [8];

    // TRANSFERS AT THE LAST EDGE
    bit [7:0]  arr_taken;
    bit [7:0]  dep_taken;
    bit [7:0]  dep_entered;

    int        edges_since_reset;

    function new(int entries);
      for (int k = 0; k < 8; k++) pipe[k] = new(entries, k[2:0]);
      reset_top();
      reset_sync1 = 1'b0;
      reset_sync2 = 1'b0;
      top_reset_n = 1'b0;
      pipe_reset_n = 1'b0;
      for (int k = 0; k < 8; k++) begin
        skid_count[k] = 0;
        skid_ready[k] = 1'b0;
        skid_entry[k][0] = '0;
        skid_entry[k][1] = '0;
      end
      init_done_top = '0;
      arr_ready = '0;
      dep_ready = '0;
      dec_valid = '0;
      edges_since_reset = 0;
    endfunction

    function void reset_top();
      buf_size = BUF_SIZE_RESET;
      for (int i = 0; i < 8; i++) cong_thresh[i] = 16'h8000;
      grant_valid = 1'b0;
      grant_dest = '0;
      grant_count = '0;
      for (int k = 0; k < 8; k++) begin
        taken_valid[k] = 1'b0;
        taken_word[k] = '0;
        pipe_add[k] = 0;
        pipe_sub[k] = 0;
        pipe_used[k] = 0;
      end
      for (int d = 0; d < 64; d++) begin
        change_first[d] = 0;
        change_second[d] = 0;
        balance[d] = 0;
        level[d] = '0;
      end
      sum_add = 0;
      sum_sub = 0;
      shared_used = 0;
      free = BUF_SIZE_RESET;
    endfunction

    function bit [2:0] level_of(int value);
      bit [2:0] count = '0;
      for (int i = 1; i <= 7; i++)
        if (value < int'($signed(cong_thresh[i]))) count++;
      return count;
    endfunction

    // ONE CORE EDGE, FROM THE PIN VALUES BEFORE IT
    function void step(bit rst_pin, bit [7:0] arr_valid_in, bit [7:0][47:0] arr_data_in,
                       bit [7:0] dep_valid_in, bit [7:0][31:0] dep_data_in,
                       bit crd_valid_in, bit [5:0] crd_dest_in, bit [9:0] crd_count_in);
      bit [191:0] level_bus;
      bit [7:0]   pipe_dep_ready;
      bit [7:0]   init_done_now;
      int         occ_add_now [8];
      int         occ_sub_now [8];
      int         used_next;

      // transfers at this edge
      for (int k = 0; k < 8; k++) begin
        arr_taken[k] = arr_valid_in[k] && arr_ready[k];
        dep_taken[k] = dep_valid_in[k] && dep_ready[k];
        pipe_dep_ready[k] = pipe[k].dep_ready_reg && pipe[k].init_done && pipe_reset_n;
        dep_entered[k] = skid_count[k] > 0 && pipe_dep_ready[k];
        occ_add_now[k] = pipe[k].occ_add;
        occ_sub_now[k] = pipe[k].occ_sub;
        init_done_now[k] = pipe[k].init_done;
      end
      for (int d = 0; d < 64; d++) level_bus[3 * d +: 3] = level[d];

      // partitions
      for (int k = 0; k < 8; k++)
        pipe[k].step(pipe_reset_n, arr_taken[k], arr_data_in[k], dep_entered[k], skid_entry[k][0],
                     level_bus, free[21:0]);

      // skid buffers
      for (int k = 0; k < 8; k++) begin
        if (!pipe_reset_n) begin
          skid_count[k] = 0;
          skid_ready[k] = 1'b0;
        end else begin
          if (dep_entered[k]) begin
            skid_entry[k][0] = skid_entry[k][1];
            skid_count[k]--;
          end
          if (dep_taken[k]) begin
            skid_entry[k][skid_count[k]] = dep_data_in[k];
            skid_count[k]++;
          end
          skid_ready[k] = skid_count[k] <= 1;
        end
      end

      if (!pipe_reset_n) begin
        reset_top();
      end else begin
        // occupancy hub
        used_next = shared_used + sum_add - sum_sub;
        if (used_next < 0) used_next = 0;
        shared_used = used_next;
        free = (int'(buf_size) > used_next) ? int'(buf_size) - used_next : 0;
        for (int k = 0; k < 8; k++) begin
          pipe_used[k] = pipe_used[k] + pipe_add[k] - pipe_sub[k];
          if (pipe_used[k] < 0) pipe_used[k] = 0;
        end
        sum_add = 0;
        sum_sub = 0;
        for (int k = 0; k < 8; k++) begin
          pipe_add[k] = occ_add_now[k];
          pipe_sub[k] = occ_sub_now[k];
          sum_add += occ_add_now[k];
          sum_sub += occ_sub_now[k];
        end

        // credit tracker
        for (int d = 0; d < 64; d++) begin
          level[d] = level_of(balance[d]);
          balance[d] = balance[d] + change_second[d];
          if (balance[d] > 32767) balance[d] = 32767;
          if (balance[d] < -32768) balance[d] = -32768;
          change_second[d] = change_first[d];
          change_first[d] = (grant_valid && grant_dest == d) ? int'(grant_count) : 0;
          for (int k = 0; k < 8; k++)
            if (taken_valid[k] && taken_word[k][8:3] == d) change_first[d] -= int'(taken_word[k][16:9]);
        end
        grant_valid = crd_valid_in;
        grant_dest = crd_dest_in;
        grant_count = crd_count_in;
        for (int k = 0; k < 8; k++) begin
          taken_valid[k] = dep_taken[k];
          taken_word[k] = dep_data_in[k];
        end
      end

      init_done_top = init_done_now;

      // reset pipeline
      if (!rst_pin) edges_since_reset = -1;
      else edges_since_reset++;
      pipe_reset_n = top_reset_n;
      top_reset_n = reset_sync2;
      reset_sync2 = reset_sync1;
      reset_sync1 = rst_pin;

      // ports for the next cycle
      for (int k = 0; k < 8; k++) begin
        arr_ready[k] = pipe[k].init_done && pipe_reset_n;
        dep_ready[k] = skid_ready[k] && init_done_top[k] && pipe_reset_n;
        dec_valid[k] = pipe[k].dec_valid;
        dec_data[k] = pipe[k].dec_data;
        dec_cells[k] = pipe[k].dec_cells;
      end
    endfunction

    // REGISTER VALUES
    function bit [31:0] top_register(bit [13:0] offset);
      if (offset == 14'h000) return BLOCK_ID;
      if (offset == 14'h004) return {10'd0, buf_size};
      if (offset == 14'h008) return {9'd0, shared_used[22:0]};
      if (offset == 14'h00C) return {10'd0, free[21:0]};
      if (offset == 14'h010) return {24'd0, init_done_top};
      if (offset >= 14'h020 && offset <= 14'h03C) return {9'd0, pipe_used[offset[4:2]][22:0]};
      if (offset >= 14'h040 && offset <= 14'h058) return {16'd0, cong_thresh[(offset - 14'h040) / 4 + 1]};
      if (offset >= 14'h100 && offset <= 14'h1FC) return {16'd0, balance[offset[7:2]][15:0]};
      return 32'd0;
    endfunction

    function void write_top_register(bit [13:0] offset, bit [31:0] data);
      if (offset == 14'h004) buf_size = data[21:0];
      if (offset >= 14'h040 && offset <= 14'h058) cong_thresh[(offset - 14'h040) / 4 + 1] = data[15:0];
    endfunction

    function void write_pipe_register(int k, bit [11:0] word, bit [31:0] data);
      if (word >= 12'h600 && word <= 12'h607) pipe[k].alpha[word[2:0]] = data[3:0];
      if (word == 12'h608 && data[0]) pipe[k].status = 1'b0;
    endfunction

  endclass

endpackage
