package cvp_ref_pkg;

  import cvp_pkg::*;

  localparam int STATE_RESET = 0;
  localparam int STATE_CLEAR = 1;
  localparam int STATE_RUN = 2;
  localparam int STATE_BIST = 3;

  // delays from the accepting edge, in core cycles
  localparam int LOOKUP_READ = 1;
  localparam int LOOKUP_ANSWER = 5;
  localparam int SQUASH_DELAY = 3;
  localparam int CLEAR_WRITE = 4;
  localparam int UPDATE_COUNTERS = 2;
  localparam int UPDATE_WRITE = 4;

  // ren_ready after a reset: the first high edge counted from the first edge after release
  localparam int READY_AFTER_RESET_MIN = 129;
  localparam int READY_AFTER_RESET_MAX = 132;

  // ren_ready after memory BIST, counted from the first low edge
  localparam int MARCH_CYCLES = 1280;
  localparam int MARCH_LIMIT = 1300;
  localparam int READY_AFTER_BIST_MIN = MARCH_CYCLES + 128 - 2;
  localparam int READY_AFTER_BIST_MAX = MARCH_LIMIT + 128 + 3;

  function automatic logic [63:0] fold(logic [63:0] x, int width, int n);
    logic [63:0] folded;
    logic [63:0] bits;
    logic [63:0] slice_mask;
    folded = '0;
    bits = (width >= 64) ? x : (x & ((64'd1 << width) - 64'd1));
    slice_mask = (64'd1 << n) - 64'd1;
    for (int i = 0; i < width; i += n)
      folded ^= (bits >> i) & slice_mask;
    return folded;
  endfunction

  function automatic logic [33:0] rotl34(logic [33:0] x, int r);
    logic [67:0] twice;
    twice = {x, x} << r;
    return twice[67:34];
  endfunction

  function automatic logic [6:0] reverse7(logic [6:0] x);
    logic [6:0] y;
    for (int i = 0; i < 7; i++)
      y[i] = x[6-i];
    return y;
  endfunction

  function automatic logic [6:0] table_index(logic [63:0] pc, logic [63:0] hist, int comp);
    return 7'(fold(pc >> 3, 61, 7) ^ fold(hist, 1 << comp, 7));
  endfunction

  function automatic logic [33:0] table_tag(logic [63:0] pc, logic [63:0] hist, int comp);
    return pc[36:3] ^ rotl34(34'(fold(hist, 1 << comp, 34)), comp);
  endfunction

  function automatic logic [6:0] blacklist_index(logic [63:0] pc, int way);
    if (way == 0)
      return pc[8:2] ^ pc[15:9] ^ pc[22:16];
    return pc[8:2] ^ reverse7(pc[15:9]) ^ pc[29:23];
  endfunction

  function automatic logic [4:0] accuracy_index(logic [63:0] pc);
    return 5'(fold(pc >> 2, 62, 5));
  endfunction

  function automatic logic [31:0] lfsr_next(logic [31:0] x);
    return {x[30:0], x[31] ^ x[21] ^ x[1] ^ x[0]};
  endfunction

  function automatic logic [24:0] saturate_difference(logic [63:0] actual, logic [63:0] predicted);
    logic signed [64:0] difference;
    difference = $signed({actual[63], actual}) - $signed({predicted[63], predicted});
    if (difference > 65'sd16777215)
      return 25'h0FF_FFFF;
    if (difference < -65'sd16777216)
      return 25'h100_0000;
    return difference[24:0];
  endfunction

  // one dynamic load, from its request to its update
  class cvp_load;
    logic [63:0] pc;
    logic [63:0] hist;
    logic [63:0] actual;
    int          retire_level;
    int          sequence_number;
    bit          bank;
    int          accept_edge;
    int          read_edge;
    int          answer_edge;
    int          answer_lane;
    bit          tracked;
    int          id;
    bit          looked_up;
    bit          answered;
    bit          cancelled;

    bit          hit;
    int          comp;
    int          index;
    logic [23:0] stride;
    logic [2:0]  conf;
    logic [1:0]  useful;
    bit          alloc_valid;
    bit          alloc_decay;
    int          alloc_comp;
    int          alloc_index;
    logic [33:0] alloc_tag;
    logic [1:0]  alloc_useful;
    bit          bl_hit;
    int          bl_way;
    int          bl_index;
    logic [26:0] bl_tag;
    logic [3:0]  bl_count;
    bit          blacklisted;
    int          acc_index;
    logic [3:0]  acc_seen;
    bit          used;
    bit          marked;
    logic [63:0] prediction;

    logic [63:0] value;
    bit          got_result;
    bit          mismatch;
    logic [24:0] difference;
    int          results;
    int          result_edge;

    bit          retired;
    int          retire_edge;
    int          retire_lane;
    int          level;
    bit          raise_conf;
    bit          flushed;

    // bench bookkeeping
    int          result_due;
    int          retire_due;
    bit          result_sent;
    bit          result_skipped;
    bit          second_sent;
  endclass

  // transfers that the bench presents at one edge
  class cvp_inputs;
    bit          ren_valid [2];
    logic [63:0] pc [2];
    logic [63:0] hist [2];
    logic [63:0] actual [2];
    int          level [2];
    bit          lsu_valid [2];
    int          lsu_id [2];
    logic [63:0] lsu_value [2];
    bit          rob_valid [2];
    int          rob_id [2];
    int          rob_level [2];
    bit          flush;
    int          flush_id;

    function void idle();
      for (int k = 0; k < 2; k++) begin
        ren_valid[k] = 0;
        pc[k] = '0;
        hist[k] = '0;
        actual[k] = '0;
        level[k] = 0;
        lsu_valid[k] = 0;
        lsu_id[k] = 0;
        lsu_value[k] = '0;
        rob_valid[k] = 0;
        rob_id[k] = 0;
        rob_level[k] = 0;
      end
      flush = 0;
      flush_id = 0;
    endfunction

    function new();
      idle();
    endfunction
  endclass

  typedef struct packed {
    logic [4:0]  macro;
    logic [6:0]  addr;
    logic [63:0] data;
    logic [63:0] mask;
    logic [3:0]  priority_rank;
    logic        clear;
    logic        bank;
    logic [2:0]  comp;
    logic [6:0]  index;
  } write_request_t;

  typedef struct packed {
    int          write_edge;
    int          lane;
    logic        bank;
    logic [2:0]  comp;
    logic [6:0]  index;
  } clear_request_t;

  typedef struct packed {
    int          squash_edge;
    int          lane;
    int          id;
    int          result_edge;
  } squash_event_t;

  class cvp_ref_model;
    int          entries;

    logic [63:0] value_mem [2][6][128];
    logic [63:0] tag_mem [2][6][128];
    logic [63:0] bl_mem [4][64];
    logic [3:0]  acc [32];

    logic [31:0] prob_zero;
    logic [31:0] prob_stride;
    logic [31:0] control;
    logic [31:0] lfsr;

    cvp_load     live [];
    bit          flushed_free [];
    int          tail;
    cvp_load     lookups [$];
    cvp_load     updates [$];
    clear_request_t clears [$];
    squash_event_t  squashes [$];

    // squash and drop counts, with the edges at which they were raised
    int          squash_edges [$];
    int          squash_base;
    int          drop_edges [$];
    int          drop_base;
    int          drop_uncertain;

    int          state;
    int          reset_hold_edge;
    int          ready_low;
    int          ready_high;
    int          pair_edge;
    bit          bist_armed;
    int          armed_edge;
    int          bist_fall;
    int          bist_rise;
    int          release_edge;
    int          ready_edge;
    bit          ready_late;
    int          last_edge;
    int          sequence_count;
    cvp_load     accepted_loads [$];

    // statistics
    int          stat_predictions;
    int          stat_results;
    int          stat_results_ignored;
    int          stat_retires;
    int          stat_retires_ignored;
    int          stat_retires_unverified;
    int          stat_squashes;
    int          stat_clears_written;
    int          stat_drops;
    int          stat_used;
    int          stat_hits;
    int          stat_untracked;
    int          stat_flushes;
    int          stat_decays;
    int          stat_allocations;
    int          stat_marked_updates;
    int          stat_overflows;
    int          stat_pairs;
    int          stat_blacklisted;

    // outputs that may still show in the first edge after the core reset asserts
    int          optional_edge;
    cvp_load     optional_answers [$];
    squash_event_t optional_squashes [$];

    function new(int track_entries);
      entries = track_entries;
      live = new[entries];
      flushed_free = new[entries];
      clear_statistics();
      core_reset(0);
      state = STATE_RESET;
    endfunction

    function void clear_statistics();
      stat_predictions = 0;
      stat_results = 0;
      stat_results_ignored = 0;
      stat_retires = 0;
      stat_retires_ignored = 0;
      stat_retires_unverified = 0;
      stat_squashes = 0;
      stat_clears_written = 0;
      stat_drops = 0;
      stat_used = 0;
      stat_hits = 0;
      stat_untracked = 0;
      stat_flushes = 0;
      stat_decays = 0;
      stat_allocations = 0;
      stat_marked_updates = 0;
      stat_overflows = 0;
      stat_pairs = 0;
      stat_blacklisted = 0;
    endfunction

    function void zero_tables();
      for (int b = 0; b < 2; b++)
        for (int c = 0; c < 6; c++)
          for (int i = 0; i < 128; i++) begin
            value_mem[b][c][i] = '0;
            tag_mem[b][c][i] = '0;
          end
      for (int m = 0; m < 4; m++)
        for (int i = 0; i < 64; i++)
          bl_mem[m][i] = '0;
    endfunction

    // rst_n falls before edge next_edge
    function void core_reset(int next_edge);
      optional_edge = next_edge;
      optional_answers.delete();
      optional_squashes.delete();
      foreach (lookups[i])
        if (lookups[i].answer_edge == next_edge)
          optional_answers.push_back(lookups[i]);
      foreach (squashes[i])
        if (squashes[i].squash_edge == next_edge)
          optional_squashes.push_back(squashes[i]);

      zero_tables();
      // accuracy counters start at their maximum
      for (int i = 0; i < 32; i++)
        acc[i] = 4'd15;
      prob_zero = 32'hAAAA_9874;
      prob_stride = 32'hFFFF_FFFF;
      control = 32'h0000_0081;
      lfsr = 32'd1;
      for (int i = 0; i < entries; i++) begin
        live[i] = null;
        flushed_free[i] = 0;
      end
      tail = 0;
      lookups.delete();
      updates.delete();
      clears.delete();
      squashes.delete();
      squash_edges.delete();
      squash_base = 0;
      drop_edges.delete();
      drop_base = 0;
      drop_uncertain = 0;
      state = STATE_RESET;
      reset_hold_edge = 1 << 30;
      pair_edge = -10;
      bist_armed = 0;
      bist_fall = -1;
      bist_rise = -1;
    endfunction

    // rst_n rises before edge first_edge; the synchronized reset holds through first_edge + 1, or only
    // through the edge before it when test mode bypasses the synchronizer
    function void core_release(int first_edge, bit bypass = 0);
      reset_hold_edge = bypass ? first_edge - 1 : first_edge + 1;
      release_edge = first_edge;
      ready_late = 0;
      state = STATE_CLEAR;
      ready_low = first_edge + READY_AFTER_RESET_MIN - (bypass ? 3 : 0);
      ready_high = first_edge + READY_AFTER_RESET_MAX;
    endfunction

    // the bench has applied a rising start bit in Update-DR
    function void arm_bist();
      if (state == STATE_RUN) begin
        bist_armed = 1;
        armed_edge = last_edge;
      end
    endfunction

    // ren_ready expected at edge t: 0, 1, or 2 for either
    function int expected_ready(int t);
      case (state)
        STATE_RESET: return 0;
        STATE_CLEAR, STATE_BIST: begin
          if (t < ready_low) return 0;
          return 2;
        end
        default: begin
          if (t == pair_edge + 1) return 0;
          if (bist_armed) return 2;
          return 1;
        end
      endcase
    endfunction

    function bit uncertain_use();
      return bist_armed;
    endfunction

    function cvp_load answer_at(int t, int lane);
      foreach (lookups[i])
        if (lookups[i].answer_edge == t && lookups[i].answer_lane == lane)
          return lookups[i];
      return null;
    endfunction

    function bit squash_at(int t, int lane, output int id, output int result_edge);
      foreach (squashes[i])
        if (squashes[i].squash_edge == t && squashes[i].lane == lane) begin
          id = squashes[i].id;
          result_edge = squashes[i].result_edge;
          return 1;
        end
      id = 0;
      result_edge = 0;
      return 0;
    endfunction

    // drop what edge t has shown
    function void shown(int t);
      while (lookups.size() > 0 && lookups[0].answer_edge <= t) begin
        cvp_load o;
        o = lookups.pop_front();
        o.answered = 1;
      end
      for (int i = squashes.size() - 1; i >= 0; i--)
        if (squashes[i].squash_edge <= t)
          squashes.delete(i);
    endfunction

    function bit idle();
      return lookups.size() == 0 && updates.size() == 0 && clears.size() == 0 && squashes.size() == 0;
    endfunction

    function int live_count();
      int n;
      n = 0;
      for (int i = 0; i < entries; i++)
        if (live[i] != null)
          n++;
      return n;
    endfunction

    // register port
    function void register_write(int addr, logic [31:0] data);
      case (addr)
        0: prob_zero = data;
        1: prob_stride = data;
        2: control = data & 32'h0000_00F1;
        default: ;
      endcase
    endfunction

    function int squashes_until(int t);
      int n;
      n = squash_base;
      foreach (squash_edges[i])
        if (squash_edges[i] <= t)
          n++;
      return n;
    endfunction

    function int drops_until(int t);
      int n;
      n = drop_base;
      foreach (drop_edges[i])
        if (drop_edges[i] <= t)
          n++;
      return n > 65535 ? 65535 : n;
    endfunction

    // expected read data and the bits of it that are certain
    function void register_expect(int addr, int t, output logic [31:0] value, output logic [31:0] mask);
      value = '0;
      mask = '1;
      case (addr)
        0: value = prob_zero;
        1: value = prob_stride;
        2: value = control;
        3: begin
          value[0] = (state == STATE_RUN && !bist_armed);
          value[1] = (state == STATE_BIST && t < bist_fall + MARCH_CYCLES - 20);
          if (bist_armed || (state == STATE_BIST && t >= bist_fall + MARCH_CYCLES - 20))
            mask[1:0] = 2'b00;
          value[31:16] = 16'(drops_until(t));
        end
        4: value = 32'(squashes_until(t));
        default: value = '0;
      endcase
    endfunction

    function void adopt_drops(int seen);
      drop_edges.delete();
      drop_base = seen;
      drop_uncertain = 0;
    endfunction

    // one core edge
    function void step(int e, cvp_inputs in, bit dut_ready);
      bit retiring [2];
      last_edge = e;
      accepted_loads.delete();
      if (state == STATE_RESET || e <= reset_hold_edge) begin
        lfsr = 32'd1;
        return;
      end

      if (state == STATE_CLEAR && dut_ready) begin
        state = STATE_RUN;
        ready_edge = e;
      end
      if (state == STATE_RUN && bist_armed && !dut_ready && e != pair_edge + 1)
        start_bist(e);
      if (state == STATE_BIST && dut_ready && e >= ready_low) begin
        state = STATE_RUN;
        bist_rise = e;
        zero_tables();
      end

      counter_stage(e);
      foreach (lookups[i])
        if (lookups[i].read_edge == e)
          read_tables(lookups[i], e);
      write_stage(e);

      if (in.flush)
        apply_flush(e, in.flush_id);

      for (int k = 0; k < 2; k++)
        if (in.lsu_valid[k])
          apply_result(e, k, in.lsu_id[k], in.lsu_value[k]);

      for (int k = 0; k < 2; k++) begin
        retiring[k] = 0;
        if (in.rob_valid[k]) begin
          cvp_load o;
          o = live[in.rob_id[k]];
          if (o == null || (k == 1 && retiring[0] && in.rob_id[0] == in.rob_id[1])) begin
            stat_retires_ignored++;
          end else begin
            o.retired = 1;
            o.retire_edge = e;
            o.retire_lane = k;
            o.level = in.rob_level[k];
            // a load retired before its result frees its entry and trains nothing
            if (o.got_result)
              updates.push_back(o);
            else
              stat_retires_unverified++;
            retiring[k] = 1;
            stat_retires++;
          end
        end
      end

      // the ID is taken in the cycle after acceptance, so an entry retired at this edge is free for it
      for (int k = 0; k < 2; k++)
        if (retiring[k])
          live[in.rob_id[k]] = null;

      if (in.ren_valid[0] && dut_ready)
        accept(e, in);

      lfsr = lfsr_next(lfsr);
    endfunction

    function void start_bist(int e);
      state = STATE_BIST;
      ready_late = 0;
      bist_armed = 0;
      bist_fall = e;
      ready_low = e + READY_AFTER_BIST_MIN;
      ready_high = e + READY_AFTER_BIST_MAX;
      foreach (lookups[i])
        if (lookups[i].answer_edge > e)
          lookups[i].used = 0;
    endfunction

    // update cycle 2: random byte, probability and the accuracy counters
    function void counter_stage(int e);
      cvp_load batch [$];
      logic [3:0] threshold;
      threshold = control[7:4];
      foreach (updates[i])
        if (updates[i].retire_edge == e - UPDATE_COUNTERS)
          batch.push_back(updates[i]);

      foreach (batch[i]) begin
        cvp_load o;
        logic [25:0] sum;
        bit fits;
        logic [7:0] random_byte;
        logic [7:0] probability;
        o = batch[i];
        if (!o.hit)
          continue;
        sum = 26'($signed(o.stride)) + 26'($signed(o.mismatch ? o.difference : 25'd0));
        fits = ($signed(sum) >= -26'sd8388608) && ($signed(sum) <= 26'sd8388607);
        random_byte = lfsr[8*o.retire_lane +: 8];
        if (fits && sum[23:0] != 0)
          probability = prob_stride[8*o.level +: 8];
        else
          probability = prob_zero[8*o.level +: 8];
        if (acc[o.acc_index] < threshold)
          probability = probability >> 2;
        o.raise_conf = (random_byte <= probability);
      end

      foreach (batch[i]) begin
        cvp_load o;
        o = batch[i];
        if (!o.hit)
          continue;
        if (o.mismatch)
          acc[o.acc_index] = acc[o.acc_index] >> 1;
        else if (acc[o.acc_index] != 4'd15)
          acc[o.acc_index] = acc[o.acc_index] + 4'd1;
      end
    endfunction

    // lookup cycle 1 ends: the macros take the read addresses
    function void read_tables(cvp_load o, int e);
      logic [6:0] index [7];
      logic [33:0] tag [7];
      logic [63:0] tag_word [7];
      logic [63:0] value_word [7];
      logic [31:0] bl_entry [2];
      logic [6:0] bl_idx [2];
      bit bl_hit_way [2];
      int provider;
      int b;

      b = o.bank;
      provider = 0;
      for (int c = 1; c <= 6; c++) begin
        index[c] = table_index(o.pc, o.hist, c);
        tag[c] = table_tag(o.pc, o.hist, c);
        tag_word[c] = tag_mem[b][c-1][index[c]];
        value_word[c] = value_mem[b][c-1][index[c]];
        if (tag_word[c][63] && tag_word[c][62:29] == tag[c])
          provider = c;
      end

      o.hit = (provider != 0);
      o.comp = provider;
      if (o.hit) begin
        o.index = index[provider];
        o.stride = tag_word[provider][23:0];
        o.conf = tag_word[provider][28:26];
        o.useful = tag_word[provider][25:24];
        o.prediction = value_word[provider] + {{40{o.stride[23]}}, o.stride};
        stat_hits++;
      end else begin
        o.index = 0;
        o.stride = '0;
        o.conf = '0;
        o.useful = '0;
        o.prediction = '0;
      end

      o.alloc_valid = 0;
      o.alloc_decay = 0;
      o.alloc_comp = 0;
      if (provider < 6) begin
        for (int c = provider + 1; c <= 6; c++)
          if (!o.alloc_valid && tag_word[c][25:24] == 2'd0) begin
            o.alloc_valid = 1;
            o.alloc_comp = c;
          end
        if (!o.alloc_valid) begin
          o.alloc_valid = 1;
          o.alloc_decay = 1;
          o.alloc_comp = provider + 1;
        end
        o.alloc_index = index[o.alloc_comp];
        o.alloc_tag = tag[o.alloc_comp];
        o.alloc_useful = tag_word[o.alloc_comp][25:24];
      end

      o.bl_tag = o.pc[28:2];
      for (int w = 0; w < 2; w++) begin
        logic [63:0] word;
        bl_idx[w] = blacklist_index(o.pc, w);
        word = bl_mem[2*w + b][bl_idx[w][6:1]];
        bl_entry[w] = bl_idx[w][0] ? word[63:32] : word[31:0];
        bl_hit_way[w] = bl_entry[w][31] && bl_entry[w][30:4] == o.bl_tag;
      end
      o.bl_hit = bl_hit_way[0] || bl_hit_way[1];
      if (bl_hit_way[0])
        o.bl_way = 0;
      else if (bl_hit_way[1])
        o.bl_way = 1;
      else if (!bl_entry[0][31])
        o.bl_way = 0;
      else if (!bl_entry[1][31])
        o.bl_way = 1;
      else
        o.bl_way = (bl_entry[1][3:0] < bl_entry[0][3:0]) ? 1 : 0;
      o.bl_index = bl_idx[o.bl_way];
      o.bl_count = bl_entry[o.bl_way][3:0];
      o.blacklisted = o.bl_hit && o.bl_count >= 4'd8;
      if (o.blacklisted)
        stat_blacklisted++;

      o.acc_index = accuracy_index(o.pc);
      o.acc_seen = acc[o.acc_index];
      o.used = o.tracked && o.hit && o.conf == 3'd7 && o.acc_seen >= control[7:4]
               && !o.blacklisted && control[0] && state == STATE_RUN;
      o.value = o.prediction;
      o.looked_up = 1;
      if (o.used)
        stat_used++;
    endfunction

    function void add_request(ref write_request_t requests [$], input int macro, input int addr,
                              input logic [63:0] data, input logic [63:0] mask, input int rank);
      write_request_t r;
      r = '0;
      r.macro = 5'(macro);
      r.addr = 7'(addr);
      r.data = data;
      r.mask = mask;
      r.priority_rank = 4'(rank);
      requests.push_back(r);
    endfunction

    function void update_requests(cvp_load o, ref write_request_t requests [$]);
      int b;
      int lane;
      logic [25:0] sum;
      bit fits;
      logic [23:0] new_stride;
      logic [2:0] new_conf;
      logic [1:0] new_useful;
      b = o.bank;
      lane = o.retire_lane;
      sum = 26'($signed(o.stride)) + 26'($signed(o.mismatch ? o.difference : 25'd0));
      fits = ($signed(sum) >= -26'sd8388608) && ($signed(sum) <= 26'sd8388607);
      new_stride = fits ? sum[23:0] : 24'd0;

      if (o.hit) begin
        if (o.mismatch || o.marked) begin
          new_conf = 3'd0;
          new_useful = (o.useful == 2'd0) ? 2'd0 : o.useful - 2'd1;
          if (o.marked && !o.mismatch)
            stat_marked_updates++;
        end else begin
          new_useful = (o.useful == 2'd3) ? 2'd3 : o.useful + 2'd1;
          new_conf = (o.raise_conf && o.conf != 3'd7) ? o.conf + 3'd1 : o.conf;
        end
        if (!fits) begin
          new_conf = 3'd0;
          stat_overflows++;
        end
        add_request(requests, 6*b + o.comp - 1, o.index, o.value, '1, lane == 1 ? 2 : 3);
        add_request(requests, 12 + 6*b + o.comp - 1, o.index, {35'd0, new_conf, new_useful, new_stride},
                    64'h0000_0000_1FFF_FFFF, lane == 1 ? 2 : 3);
      end

      if ((o.mismatch || !o.hit) && o.alloc_valid) begin
        if (!o.alloc_decay) begin
          add_request(requests, 6*b + o.alloc_comp - 1, o.alloc_index, o.value, '1, lane == 1 ? 4 : 5);
          add_request(requests, 12 + 6*b + o.alloc_comp - 1, o.alloc_index,
                      {1'b1, o.alloc_tag, 3'd0, 2'd0, o.hit ? new_stride : 24'd0}, '1, lane == 1 ? 4 : 5);
          stat_allocations++;
        end else begin
          add_request(requests, 12 + 6*b + o.alloc_comp - 1, o.alloc_index,
                      {38'd0, o.alloc_useful - 2'd1, 24'd0}, 64'h0000_0000_0300_0000, lane == 1 ? 4 : 5);
          stat_decays++;
        end
      end

      if (o.hit && (o.bl_hit || o.mismatch)) begin
        logic [3:0] count;
        logic [31:0] entry;
        if (o.bl_hit)
          count = o.mismatch ? ((o.bl_count > 4'd11) ? 4'd15 : o.bl_count + 4'd4)
                             : ((o.bl_count == 4'd0) ? 4'd0 : o.bl_count - 4'd1);
        else
          count = 4'd4;
        entry = {1'b1, o.bl_tag, count};
        for (int copy = 0; copy < 2; copy++)
          add_request(requests, 24 + 2*o.bl_way + copy, o.bl_index >> 1,
                      o.bl_index[0] ? {entry, 32'd0} : {32'd0, entry},
                      o.bl_index[0] ? 64'hFFFF_FFFF_0000_0000 : 64'h0000_0000_FFFF_FFFF, lane == 1 ? 6 : 7);
      end
    endfunction

    function void write_macro(int macro, int addr, logic [63:0] data, logic [63:0] mask);
      logic [63:0] old;
      if (macro < 12) begin
        old = value_mem[macro / 6][macro % 6][addr];
        value_mem[macro / 6][macro % 6][addr] = (old & ~mask) | (data & mask);
      end else if (macro < 24) begin
        old = tag_mem[(macro - 12) / 6][(macro - 12) % 6][addr];
        tag_mem[(macro - 12) / 6][(macro - 12) % 6][addr] = (old & ~mask) | (data & mask);
      end else begin
        old = bl_mem[macro - 24][addr];
        bl_mem[macro - 24][addr] = (old & ~mask) | (data & mask);
      end
    endfunction

    function void count_drop(int e);
      if (bist_armed) begin
        drop_uncertain++;
        return;
      end
      drop_edges.push_back(e);
      stat_drops++;
    endfunction

    // update cycle 4 ends: the scheduler's winners are written
    function void write_stage(int e);
      write_request_t requests [$];
      write_request_t written_clears [$];

      for (int i = clears.size() - 1; i >= 0; i--)
        if (clears[i].write_edge <= e) begin
          if (clears[i].write_edge == e) begin
            write_request_t r;
            r = '0;
            r.macro = 5'(12 + 6*clears[i].bank + clears[i].comp - 1);
            r.addr = clears[i].index;
            r.data = '0;
            r.mask = CONF_MASK;
            r.priority_rank = 4'(clears[i].lane);
            r.clear = 1;
            r.bank = clears[i].bank;
            r.comp = clears[i].comp;
            r.index = clears[i].index;
            requests.push_back(r);
          end
          clears.delete(i);
        end

      while (updates.size() > 0 && updates[0].retire_edge + UPDATE_WRITE <= e) begin
        cvp_load o;
        o = updates.pop_front();
        if (o.retire_edge + UPDATE_WRITE == e)
          update_requests(o, requests);
      end

      if (requests.size() == 0)
        return;

      // a table clear or memory BIST owns the ports and drops the rest uncounted
      if (state == STATE_BIST)
        return;

      for (int macro = 0; macro < 28; macro++) begin
        int winner;
        winner = -1;
        foreach (requests[i])
          if (requests[i].macro == macro && (winner < 0 || requests[i].priority_rank < requests[winner].priority_rank))
            winner = i;
        if (winner < 0)
          continue;
        write_macro(macro, requests[winner].addr, requests[winner].data, requests[winner].mask);
        if (requests[winner].clear)
          written_clears.push_back(requests[winner]);
        // the two copies of a blacklist way meet the same requests, and a drop is counted once per way
        foreach (requests[i])
          if (requests[i].macro == macro && i != winner) begin
            if (requests[i].clear && requests[winner].clear && requests[i].addr == requests[winner].addr)
              continue;
            if (macro >= 24 && macro % 2 == 1)
              continue;
            count_drop(e);
          end
      end

      foreach (written_clears[j]) begin
        stat_clears_written++;
        for (int i = 0; i < entries; i++)
          if (live[i] != null)
            mark_if_same(live[i], written_clears[j]);
        foreach (updates[i])
          mark_if_same(updates[i], written_clears[j]);
      end
    endfunction

    function void mark_if_same(cvp_load o, write_request_t clear);
      if (o.looked_up && o.hit && o.bank == clear.bank && o.comp == clear.comp && o.index == clear.index)
        o.marked = 1;
    endfunction

    function void apply_flush(int e, int flush_id);
      int count;
      if (live[flush_id] == null)
        return;
      stat_flushes++;
      count = (tail - flush_id + entries) % entries;
      if (count == 0)
        count = entries;
      for (int j = 0; j < count; j++) begin
        int i;
        i = (flush_id + j) % entries;
        if (live[i] != null)
          live[i].flushed = 1;
        live[i] = null;
        flushed_free[i] = 1;
      end
      // a lookup answered at the next edge is already in the response register and keeps its answer
      foreach (lookups[i])
        if (lookups[i].answer_edge > e && lookups[i].tracked) begin
          if (live[lookups[i].id] == lookups[i]) begin
            live[lookups[i].id] = null;
            flushed_free[lookups[i].id] = 1;
          end
          lookups[i].flushed = 1;
          if (lookups[i].answer_edge > e + 1) begin
            lookups[i].cancelled = 1;
            lookups[i].tracked = 0;
            lookups[i].used = 0;
            lookups[i].id = 0;
          end
        end
      tail = flush_id;
    endfunction

    function void apply_result(int e, int lane, int id, logic [63:0] actual);
      cvp_load o;
      bit differ;
      o = live[id];
      if (o == null) begin
        stat_results_ignored++;
        return;
      end
      if (!o.looked_up) begin
        stat_results_ignored++;
        return;
      end
      stat_results++;
      differ = (actual != o.value);
      o.difference = saturate_difference(actual, o.value);
      o.mismatch = differ;
      o.got_result = 1;
      o.results++;
      o.result_edge = e;
      o.value = actual;
      if (differ && o.used) begin
        squash_event_t s;
        s.squash_edge = e + SQUASH_DELAY;
        s.lane = lane;
        s.id = id;
        s.result_edge = e;
        squashes.push_back(s);
        squash_edges.push_back(e + SQUASH_DELAY);
        stat_squashes++;
      end
      if (differ && o.hit) begin
        clear_request_t c;
        c.write_edge = e + CLEAR_WRITE;
        c.lane = lane;
        c.bank = o.bank;
        c.comp = 3'(o.comp);
        c.index = 7'(o.index);
        clears.push_back(c);
      end
    endfunction

    function void accept(int e, cvp_inputs in);
      cvp_load loads [2];
      int count;
      bit same_bank;
      bit full;
      count = in.ren_valid[1] ? 2 : 1;
      same_bank = (count == 2) && (in.pc[0][2] == in.pc[1][2]);
      full = 0;
      for (int k = 0; k < count; k++) begin
        cvp_load o;
        o = new();
        o.pc = in.pc[k];
        o.hist = in.hist[k];
        o.actual = in.actual[k];
        o.retire_level = in.level[k];
        o.bank = in.pc[k][2];
        o.accept_edge = e;
        o.read_edge = e + LOOKUP_READ + ((same_bank && k == 1) ? 1 : 0);
        o.answer_edge = e + LOOKUP_ANSWER + ((same_bank && k == 1) ? 1 : 0);
        o.answer_lane = same_bank ? 0 : k;
        o.sequence_number = sequence_count++;
        if (!full && live[tail] == null) begin
          o.tracked = 1;
          o.id = tail;
          live[tail] = o;
          flushed_free[tail] = 0;
          tail = (tail + 1) % entries;
        end else begin
          full = 1;
          o.tracked = 0;
          o.id = 0;
          stat_untracked++;
        end
        lookups.push_back(o);
        accepted_loads.push_back(o);
        stat_predictions++;
      end
      if (same_bank) begin
        pair_edge = e;
        stat_pairs++;
      end
    endfunction

  endclass

endpackage
