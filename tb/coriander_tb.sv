`timescale 1ns/1ps

timeunit 1ns;
timeprecision 1ps;

`include "cvp_macro_access_pkg.sv"

interface cvp_bench_if;
  logic         clk;
  logic         reg_clk;
  logic         tck;
  logic         rst_n = 1'b1;
  logic [1:0]   ren_valid = '0;
  logic         ren_ready;
  logic [63:0]  ren_pc_0 = '0;
  logic [63:0]  ren_pc_1 = '0;
  logic [63:0]  ren_hist_0 = '0;
  logic [63:0]  ren_hist_1 = '0;
  logic [1:0]   prd_valid;
  logic [1:0]   prd_tracked;
  logic [1:0]   prd_use;
  logic [6:0]   prd_id_0;
  logic [6:0]   prd_id_1;
  logic [63:0]  prd_value_0;
  logic [63:0]  prd_value_1;
  logic [1:0]   lsu_valid = '0;
  logic [6:0]   lsu_id_0 = '0;
  logic [6:0]   lsu_id_1 = '0;
  logic [63:0]  lsu_value_0 = '0;
  logic [63:0]  lsu_value_1 = '0;
  logic [1:0]   lsu_squash;
  logic [6:0]   lsu_squash_id_0;
  logic [6:0]   lsu_squash_id_1;
  logic [1:0]   rob_valid = '0;
  logic [6:0]   rob_id_0 = '0;
  logic [6:0]   rob_id_1 = '0;
  logic [1:0]   rob_level_0 = '0;
  logic [1:0]   rob_level_1 = '0;
  logic         rob_flush = '0;
  logic [6:0]   rob_flush_id = '0;
  logic         reg_rst_n = 1'b1;
  logic         reg_req = '0;
  logic         reg_write = '0;
  logic [3:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         tms = 1'b1;
  logic         tdi = '0;
  logic         tdo;
  logic         test_mode = '0;
  real          clk_period;
  real          clk_high;
  real          clk_low;
  bit           tck_running;
  event         engine_done;
  event         drive;
endinterface

import cvp_pkg::*;
import cvp_ref_pkg::*;

class cvp_bench;

  localparam int N = TRACK_ENTRIES;
  localparam logic [31:0] IDCODE_VALUE = 32'h1C0D_E001;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  localparam int TAP_RESET = 0;
  localparam int TAP_IDLE = 1;
  localparam int TAP_SELECT_DR = 2;
  localparam int TAP_CAPTURE_DR = 3;
  localparam int TAP_SHIFT_DR = 4;
  localparam int TAP_EXIT1_DR = 5;
  localparam int TAP_PAUSE_DR = 6;
  localparam int TAP_EXIT2_DR = 7;
  localparam int TAP_UPDATE_DR = 8;
  localparam int TAP_SELECT_IR = 9;
  localparam int TAP_CAPTURE_IR = 10;
  localparam int TAP_SHIFT_IR = 11;
  localparam int TAP_EXIT1_IR = 12;
  localparam int TAP_PAUSE_IR = 13;
  localparam int TAP_EXIT2_IR = 14;
  localparam int TAP_UPDATE_IR = 15;

  localparam int RESET_NONE = 0;
  localparam int RESET_ASSERT = 1;
  localparam int RESET_RELEASE = 2;

  virtual cvp_bench_if vif;

  // bench state
  int           edge_count;
  bit           powering_up;
  cvp_ref_model model;
  cvp_inputs    stage;
  string        test_name;
  int           seed;
  int           errors;
  int           error_limit;
  int           reset_action;
  bit           garbage_in_reset;

  // macro access
  bit           macro_reset_before;
  int           macro_judge_from;
  bit           due_reads [BANKS];
  bit           due_writes [MACROS];

  // agents
  bit           lsu_auto;
  bit           rob_auto;
  bit           offer_auto;
  bit           offer_pairs;
  int           lsu_delay_min;
  int           lsu_delay_max;
  int           rob_delay_min;
  int           rob_delay_max;
  int           second_result_percent;
  int           free_result_percent;
  int           unverified_retire_percent;
  cvp_load      await_result [$];
  cvp_load      await_second [$];
  cvp_load      rob_order [$];
  cvp_load      accepted_now [$];
  cvp_load      answered_now [$];

  typedef struct {
    logic [63:0] pc;
    logic [63:0] hist;
    logic [63:0] actual;
    int          level;
  } offer_t;
  offer_t       offers [$];

  // measurements
  int           max_prediction_latency;
  int           max_squash_latency;
  int           seen_predictions;
  int           seen_squashes;
  int           window_from;
  int           window_to;
  int           window_predictions;
  int           window_results;
  int           window_retires;
  int           free_results_sent;
  int           second_results_sent;
  int           mbist_cycles_figure;

  // cases
  string        case_name;
  int           case_errors;
  int           case_fails;

  // tap
  int           tap_state;
  real          tap_update_time;
  real          tap_capture_time;
  bit           tap_arm_on_update;
  bit           tap_stepping;

  // reporting

  function void bench_error(string message);
    errors++;
    case_errors++;
    if (errors <= 40)
      $display("ERROR edge %0d (%0t): %s", model.last_edge + 1, $realtime, message);
    if (errors == error_limit) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function void case_begin(string name);
    case_name = name;
    case_errors = 0;
    $display("case %s: start at edge %0d", name, model.last_edge + 1);
  endfunction

  function void case_check(bit condition, string message);
    if (!condition)
      bench_error($sformatf("%s: %s", case_name, message));
  endfunction

  function void case_end();
    if (case_errors == 0) begin
      $display("CASE %s PASS", case_name);
    end else begin
      $display("CASE %s FAIL (%0d errors)", case_name, case_errors);
      case_fails++;
    end
  endfunction

  // core cycle: drive at the falling edge, check just before the rising edge

  task drive_inputs();
    vif.ren_valid = {stage.ren_valid[1], stage.ren_valid[0]};
    vif.ren_pc_0 = stage.pc[0];
    vif.ren_pc_1 = stage.pc[1];
    vif.ren_hist_0 = stage.hist[0];
    vif.ren_hist_1 = stage.hist[1];
    vif.lsu_valid = {stage.lsu_valid[1], stage.lsu_valid[0]};
    vif.lsu_id_0 = 7'(stage.lsu_id[0]);
    vif.lsu_id_1 = 7'(stage.lsu_id[1]);
    vif.lsu_value_0 = stage.lsu_value[0];
    vif.lsu_value_1 = stage.lsu_value[1];
    vif.rob_valid = {stage.rob_valid[1], stage.rob_valid[0]};
    vif.rob_id_0 = 7'(stage.rob_id[0]);
    vif.rob_id_1 = 7'(stage.rob_id[1]);
    vif.rob_level_0 = 2'(stage.rob_level[0]);
    vif.rob_level_1 = 2'(stage.rob_level[1]);
    vif.rob_flush = stage.flush;
    vif.rob_flush_id = 7'(stage.flush_id);
    -> vif.drive;
  endtask

  function void stage_garbage();
    stage.ren_valid[0] = $urandom_range(0, 1);
    stage.ren_valid[1] = stage.ren_valid[0] && $urandom_range(0, 1);
    for (int k = 0; k < 2; k++) begin
      stage.pc[k] = {$urandom, $urandom};
      stage.hist[k] = {$urandom, $urandom};
      stage.lsu_valid[k] = $urandom_range(0, 1);
      stage.lsu_id[k] = $urandom_range(0, N - 1);
      stage.lsu_value[k] = {$urandom, $urandom};
      stage.rob_valid[k] = $urandom_range(0, 1);
      stage.rob_id[k] = $urandom_range(0, N - 1);
      stage.rob_level[k] = $urandom_range(0, 3);
    end
    stage.flush = ($urandom_range(0, 7) == 0);
    stage.flush_id = $urandom_range(0, N - 1);
  endfunction

  // the only process that drives the core ports; tests stage inputs between its cycles

  task engine_cycle();
    int t;
    real sample_time;
    int results_before;
    int retires_before;
    t = edge_count + 1;
    sample_time = $realtime + vif.clk_low - 0.010;

    if (garbage_in_reset && (model.state == STATE_RESET || model.state == STATE_CLEAR))
      stage_garbage();
    else
      run_agents(t);
    drive_inputs();

    if (reset_action == RESET_ASSERT) begin
      #(vif.clk_low * 0.35);
      vif.rst_n = 0;
      -> vif.drive;
      model.core_reset(t);
      forget_agents();
      tap_state = TAP_RESET;
      #0.005;
      if (vif.ren_ready !== 1'b0)
        bench_error("ren_ready did not fall at once when rst_n was asserted");
      reset_action = RESET_NONE;
    end else if (reset_action == RESET_RELEASE) begin
      #(vif.clk_low * 0.35);
      vif.rst_n = 1;
      -> vif.drive;
      model.core_release(t, vif.test_mode);
      reset_action = RESET_NONE;
    end
    #(sample_time - $realtime);

    // a test that woke on another clock may have staged inputs after the falling edge
    drive_inputs();
    check_outputs(t);
    if (model.state == STATE_CLEAR && t > model.ready_high && !model.ready_late && !powering_up) begin
      bench_error($sformatf("ren_ready still low %0d edges after the reset release", t - model.release_edge));
      model.ready_late = 1;
    end
    if (model.state == STATE_BIST && t > model.ready_high && !model.ready_late) begin
      bench_error($sformatf("ren_ready still low %0d edges after it fell for memory BIST", t - model.bist_fall));
      model.ready_late = 1;
    end
    results_before = model.stat_results;
    retires_before = model.stat_retires;
    accepted_now.delete();
    find_due_reads(t);
    find_due_writes(t);
    model.step(t, stage, vif.ren_ready === 1'b1);
    set_macro_rules(t);
    foreach (model.accepted_loads[i]) begin
      accepted_now.push_back(model.accepted_loads[i]);
      if (offer_auto && offers.size() > 0)
        void'(offers.pop_front());
    end
    if (t >= window_from && t < window_to) begin
      window_results += model.stat_results - results_before;
      window_retires += model.stat_retires - retires_before;
    end
    if (model.bist_armed && t > model.armed_edge + 60) begin
      bench_error("memory BIST was started through the tap but ren_ready never fell");
      model.bist_armed = 0;
    end
    stage.idle();
  endtask

  // returns just before the rising edge, once that edge has been checked and modelled
  task cycle();
    @(vif.engine_done);
  endtask

  task cycles(int count);
    repeat (count)
      cycle();
  endtask

  function void check_answer(int t, int k, cvp_load o, bit valid_seen, bit tracked_seen, bit use_seen,
                             logic [6:0] id_seen, logic [63:0] value_seen);
    if (o == null) begin
      if (valid_seen || tracked_seen || use_seen || id_seen != 0 || value_seen != 0)
        bench_error($sformatf("lane %0d: unexpected answer valid=%0b tracked=%0b use=%0b id=%0d value=%h",
                              k, valid_seen, tracked_seen, use_seen, id_seen, value_seen));
      return;
    end
    if (!valid_seen) begin
      bench_error($sformatf("lane %0d: no answer for the load accepted at edge %0d (pc %h)", k, o.accept_edge, o.pc));
      return;
    end
    if (tracked_seen != o.tracked)
      bench_error($sformatf("lane %0d: prd_tracked %0b, expected %0b (load of edge %0d)", k, tracked_seen, o.tracked,
                            o.accept_edge));
    if (id_seen != (o.tracked ? 7'(o.id) : 7'd0))
      bench_error($sformatf("lane %0d: prd_id %0d, expected %0d (load of edge %0d)", k, id_seen,
                            o.tracked ? o.id : 0, o.accept_edge));
    if (value_seen != o.prediction)
      bench_error($sformatf("lane %0d: prd_value %h, expected %h (load of edge %0d, pc %h, provider %0d)", k,
                            value_seen, o.prediction, o.accept_edge, o.pc, o.comp));
    if (use_seen != o.used) begin
      if (model.uncertain_use() && o.used && !use_seen)
        o.used = 0;
      else
        bench_error($sformatf("lane %0d: prd_use %0b, expected %0b (load of edge %0d, pc %h, provider %0d, %s", k,
                              use_seen, o.used, o.accept_edge, o.pc, o.comp,
                              $sformatf("conf %0d, accuracy %0d, blacklisted %0b)", o.conf, o.acc_seen,
                                        o.blacklisted)));
    end
  endfunction

  task check_outputs(int t);
    if (powering_up)
      return;
    check_outputs_now(t);
  endtask

  task check_outputs_now(int t);
    logic [6:0] id_seen [2];
    logic [63:0] value_seen [2];
    logic [6:0] squash_id_seen [2];
    int expect_ready;

    id_seen[0] = vif.prd_id_0;
    id_seen[1] = vif.prd_id_1;
    value_seen[0] = vif.prd_value_0;
    value_seen[1] = vif.prd_value_1;
    squash_id_seen[0] = vif.lsu_squash_id_0;
    squash_id_seen[1] = vif.lsu_squash_id_1;

    if ($isunknown({vif.prd_valid, vif.prd_tracked, vif.prd_use, vif.prd_id_0, vif.prd_id_1, vif.prd_value_0,
                    vif.prd_value_1, vif.lsu_squash, vif.lsu_squash_id_0, vif.lsu_squash_id_1, vif.ren_ready})) begin
      if (model.state != STATE_RESET)
        bench_error("an output of the core domain is unknown");
      return;
    end

    answered_now.delete();
    for (int k = 0; k < 2; k++) begin
      cvp_load o;
      o = model.answer_at(t, k);
      // an answer that was due may still show in the first edge after rst_n falls
      if (t == model.optional_edge && vif.prd_valid[k])
        foreach (model.optional_answers[i])
          if (model.optional_answers[i].answer_edge == t && model.optional_answers[i].answer_lane == k)
            o = model.optional_answers[i];
      check_answer(t, k, o, vif.prd_valid[k], vif.prd_tracked[k], vif.prd_use[k], id_seen[k], value_seen[k]);
      if (o != null && vif.prd_valid[k]) begin
        int latency;
        latency = t - o.accept_edge;
        if (latency > max_prediction_latency)
          max_prediction_latency = latency;
        seen_predictions++;
        if (t >= window_from && t < window_to)
          window_predictions++;
        if (t != model.optional_edge)
          answered_now.push_back(o);
      end
    end

    for (int k = 0; k < 2; k++) begin
      int id;
      int result_edge;
      bit expected;
      expected = model.squash_at(t, k, id, result_edge);
      if (t == model.optional_edge && vif.lsu_squash[k])
        foreach (model.optional_squashes[i])
          if (model.optional_squashes[i].lane == k) begin
            expected = 1;
            id = model.optional_squashes[i].id;
            result_edge = model.optional_squashes[i].result_edge;
          end
      if (vif.lsu_squash[k] != expected)
        bench_error($sformatf("lsu_squash[%0d] %0b, expected %0b (id %0d, result at edge %0d)", k, vif.lsu_squash[k],
                              expected, id, result_edge));
      else if (expected && squash_id_seen[k] != 7'(id))
        bench_error($sformatf("lsu_squash_id_%0d %0d, expected %0d", k, squash_id_seen[k], id));
      if (!vif.lsu_squash[k] && squash_id_seen[k] != 0)
        bench_error($sformatf("lsu_squash_id_%0d is %0d without a squash", k, squash_id_seen[k]));
      if (expected && vif.lsu_squash[k]) begin
        seen_squashes++;
        if (t - result_edge > max_squash_latency)
          max_squash_latency = t - result_edge;
      end
    end

    expect_ready = model.expected_ready(t);
    if (expect_ready != 2 && vif.ren_ready != expect_ready[0])
      bench_error($sformatf("ren_ready %0b, expected %0d (state %0d)", vif.ren_ready, expect_ready, model.state));

    model.shown(t);
    foreach (answered_now[i])
      if (answered_now[i].tracked)
        agent_answered(answered_now[i], t);
  endtask

  // macro access

  function void find_due_reads(int t);
    foreach (due_reads[b])
      due_reads[b] = 0;
    foreach (model.lookups[i])
      if (model.lookups[i].read_edge == t)
        due_reads[model.lookups[i].bank] = 1;
  endfunction

  // the macros that the clears and updates due at edge t write, whichever request wins each
  function void find_due_writes(int t);
    foreach (due_writes[m])
      due_writes[m] = 0;
    foreach (model.clears[i])
      if (model.clears[i].write_edge == t)
        due_writes[12 + 6 * model.clears[i].bank + model.clears[i].comp - 1] = 1;
    foreach (model.updates[i]) begin
      cvp_load o;
      o = model.updates[i];
      if (o.retire_edge + UPDATE_WRITE == t) begin
        if (o.hit) begin
          due_writes[6 * o.bank + o.comp - 1] = 1;
          due_writes[12 + 6 * o.bank + o.comp - 1] = 1;
        end
        if ((o.mismatch || !o.hit) && o.alloc_valid) begin
          if (!o.alloc_decay)
            due_writes[6 * o.bank + o.alloc_comp - 1] = 1;
          due_writes[12 + 6 * o.bank + o.alloc_comp - 1] = 1;
        end
        if (o.hit && (o.bl_hit || o.mismatch)) begin
          due_writes[24 + 2 * o.bl_way] = 1;
          due_writes[25 + 2 * o.bl_way] = 1;
        end
      end
    end
  endfunction

  // The first edge of a reset is left free, because a read or write registered before rst_n fell may still
  // reach the macros there.
  function void set_macro_rules(int t);
    if (t < macro_judge_from)
      cvp_macro_access_pkg::access = cvp_macro_access_pkg::ACCESS_FREE;
    else if (macro_reset_before)
      cvp_macro_access_pkg::access = cvp_macro_access_pkg::ACCESS_CLOSED;
    else
      case (model.state)
        STATE_CLEAR: cvp_macro_access_pkg::access = cvp_macro_access_pkg::ACCESS_CLEAR;
        STATE_BIST: cvp_macro_access_pkg::access = cvp_macro_access_pkg::ACCESS_BIST;
        STATE_RUN: cvp_macro_access_pkg::access = cvp_macro_access_pkg::ACCESS_RUN;
        default: cvp_macro_access_pkg::access = cvp_macro_access_pkg::ACCESS_FREE;
      endcase
    foreach (due_reads[b])
      cvp_macro_access_pkg::read_expected[b] = due_reads[b];
    foreach (due_writes[m])
      cvp_macro_access_pkg::write_expected[m] = due_writes[m];
    macro_reset_before = model.state == STATE_RESET || t <= model.reset_hold_edge;
  endfunction

  function void check_macro_reports();
    foreach (cvp_macro_access_pkg::reported[m])
      if (!cvp_macro_access_pkg::reported[m])
        bench_error($sformatf("macro %0d never reported its pins, so its access was not checked", m));
    if (cvp_macro_access_pkg::unknown_reports > 0)
      bench_error($sformatf("%0d pin reports came from a macro of no known number",
                            cvp_macro_access_pkg::unknown_reports));
  endfunction

  // load/store unit and reorder buffer

  function void forget_agents();
    await_result.delete();
    await_second.delete();
    rob_order.delete();
    offers.delete();
  endfunction

  function void agent_answered(cvp_load o, int t);
    o.result_due = t + $urandom_range(lsu_delay_min, lsu_delay_max);
    o.retire_due = 1 << 30;
    // now and then the reorder buffer retires a load whose result never comes
    if (lsu_auto && rob_auto && unverified_retire_percent > 0 && $urandom_range(0, 99) < unverified_retire_percent) begin
      o.result_skipped = 1;
      o.retire_due = o.result_due;
    end else if (lsu_auto) begin
      await_result.push_back(o);
    end
    if (rob_auto)
      rob_order.push_back(o);
  endfunction

  // the edge that inputs staged now will meet
  function int next_edge();
    return model.last_edge + 1;
  endfunction

  function int free_lsu_lane();
    for (int k = 0; k < 2; k++)
      if (!stage.lsu_valid[k])
        return k;
    return -1;
  endfunction

  function int free_rob_lane();
    for (int k = 0; k < 2; k++)
      if (!stage.rob_valid[k])
        return k;
    return -1;
  endfunction

  function void send_result(int lane, cvp_load o, logic [63:0] value, int t);
    stage.lsu_valid[lane] = 1;
    stage.lsu_id[lane] = o.id;
    stage.lsu_value[lane] = value;
    o.result_sent = 1;
  endfunction

  function void lsu_agent(int t);
    cvp_load picked [$];
    for (int i = 0; i < await_result.size() && picked.size() < 2; i++) begin
      if (await_result[i].flushed) begin
        await_result.delete(i);
        i--;
      end else if (await_result[i].result_due <= t) begin
        picked.push_back(await_result[i]);
        await_result.delete(i);
        i--;
      end
    end
    for (int i = 0; i < await_second.size() && picked.size() < 2; i++) begin
      if (await_second[i].flushed || await_second[i].retired) begin
        await_second.delete(i);
        i--;
      end else if (await_second[i].result_due <= t) begin
        picked.push_back(await_second[i]);
        await_second.delete(i);
        i--;
      end
    end
    if (picked.size() == 2 && picked[1].sequence_number < picked[0].sequence_number) begin
      cvp_load swap;
      swap = picked[0];
      picked[0] = picked[1];
      picked[1] = swap;
    end

    foreach (picked[i]) begin
      int lane;
      cvp_load o;
      o = picked[i];
      lane = free_lsu_lane();
      if (lane < 0) begin
        o.result_due = t + 1;
        if (o.second_sent)
          await_second.push_back(o);
        else
          await_result.push_back(o);
        continue;
      end
      if (!o.result_sent) begin
        send_result(lane, o, o.actual, t);
        o.retire_due = t + $urandom_range(rob_delay_min, rob_delay_max);
        if (second_result_percent > 0 && $urandom_range(0, 99) < second_result_percent) begin
          o.second_sent = 1;
          o.actual = ($urandom_range(0, 1) != 0) ? o.actual : o.actual + 64'($urandom_range(1, 64));
          if (picked.size() == 1 && $urandom_range(0, 2) == 0 && free_lsu_lane() >= 0) begin
            send_result(free_lsu_lane(), o, o.actual, t);
            second_results_sent++;
          end else begin
            o.result_due = t + $urandom_range(1, 3);
            if (o.retire_due < o.result_due)
              o.retire_due = o.result_due;
            await_second.push_back(o);
          end
        end
      end else begin
        send_result(lane, o, o.actual, t);
        second_results_sent++;
      end
    end

    if (free_result_percent > 0 && $urandom_range(0, 99) < free_result_percent) begin
      int lane;
      lane = free_lsu_lane();
      if (lane >= 0) begin
        int id;
        id = $urandom_range(0, N - 1);
        // the unit never sends a result of a flushed load, so only IDs freed by a retire are used
        if (model.live[id] == null && !model.flushed_free[id] && id != model.tail && id != (model.tail + 1) % N) begin
          stage.lsu_valid[lane] = 1;
          stage.lsu_id[lane] = id;
          stage.lsu_value[lane] = {$urandom, $urandom};
          free_results_sent++;
        end
      end
    end
  endfunction

  function void rob_agent(int t);
    while (rob_order.size() > 0) begin
      cvp_load o;
      int lane;
      o = rob_order[0];
      if (o.flushed) begin
        void'(rob_order.pop_front());
        continue;
      end
      if ((!o.result_sent && !o.result_skipped) || o.retire_due > t)
        break;
      if (o.second_sent && !o.got_result)
        break;
      lane = free_rob_lane();
      if (lane < 0)
        break;
      if (lane == 1 && !stage.rob_valid[0])
        break;
      stage.rob_valid[lane] = 1;
      stage.rob_id[lane] = o.id;
      stage.rob_level[lane] = o.retire_level;
      void'(rob_order.pop_front());
    end
  endfunction

  function void offer_agent();
    if (stage.ren_valid[0] || offers.size() == 0)
      return;
    stage.ren_valid[0] = 1;
    stage.pc[0] = offers[0].pc;
    stage.hist[0] = offers[0].hist;
    stage.actual[0] = offers[0].actual;
    stage.level[0] = offers[0].level;
    if (offer_pairs && offers.size() > 1) begin
      stage.ren_valid[1] = 1;
      stage.pc[1] = offers[1].pc;
      stage.hist[1] = offers[1].hist;
      stage.actual[1] = offers[1].actual;
      stage.level[1] = offers[1].level;
    end
  endfunction

  function void run_agents(int t);
    if (model.state == STATE_RESET)
      return;
    if (lsu_auto)
      lsu_agent(t);
    if (rob_auto)
      rob_agent(t);
    if (offer_auto)
      offer_agent();
  endfunction

  function void offer(logic [63:0] pc, logic [63:0] hist, logic [63:0] actual, int level);
    offer_t x;
    x.pc = pc;
    x.hist = hist;
    x.actual = actual;
    x.level = level;
    offers.push_back(x);
  endfunction

  // wait until every load has been answered, verified and retired
  task drain(int limit = 3000);
    int waited;
    waited = 0;
    while ((offers.size() > 0 || await_result.size() > 0 || await_second.size() > 0 || rob_order.size() > 0
            || !model.idle()) && waited < limit) begin
      cycle();
      waited++;
    end
    if (waited >= limit)
      bench_error($sformatf("traffic did not drain (%0d offers, %0d results, %0d retires pending, %0d lookups)",
                            offers.size(), await_result.size(), rob_order.size(), model.lookups.size()));
    cycles(2);
  endtask

  // resets

  task wait_ready();
    int waited;
    waited = 0;
    while (model.state != STATE_RUN && waited < 3000) begin
      cycle();
      waited++;
    end
    if (model.state != STATE_RUN)
      bench_error("ren_ready did not rise after the table clear");
    else if (model.ready_edge > model.bist_rise)
      $display("ren_ready first high at edge %0d, the first edge after the reset release being %0d", model.ready_edge,
               model.release_edge);
  endtask

  // nothing is judged until the first reset has acted on a design that starts in any state
  task power_on();
    powering_up = 1;
    vif.rst_n = 0;
    vif.reg_rst_n = 0;
    -> vif.drive;
    model.core_reset(next_edge());
    macro_judge_from = next_edge() + 1;
    cycles(6);
    vif.reg_rst_n = 1;
    -> vif.drive;
    reset_action = RESET_RELEASE;
    cycle();
    powering_up = 0;
    wait_ready();
  endtask

  // register port, driven and sampled at the falling edge of reg_clk

  // at_once starts the request at the current falling edge instead of the next one, and hold keeps reg_req
  // high for that many more reg_clk cycles after the acknowledge
  task reg_access(bit write, int addr, logic [31:0] data, output logic [31:0] rdata, output int request_edge,
                  output int ack_edge, input bit at_once = 0, input int hold = 0);
    int waited;
    if (!at_once)
      @(negedge vif.reg_clk);
    vif.reg_req = 1;
    vif.reg_write = write;
    vif.reg_addr = 4'(addr);
    vif.reg_wdata = data;
    -> vif.drive;
    request_edge = edge_count;
    waited = 0;
    do begin
      @(negedge vif.reg_clk);
      waited++;
    end while (vif.reg_ack !== 1'b1 && waited < 1000);
    if (waited >= 1000)
      bench_error($sformatf("register access to %0d got no reg_ack", addr));
    rdata = vif.reg_rdata;
    ack_edge = edge_count;
    if (write) begin
      model.register_write(addr, data);
      if (rdata !== 32'd0)
        bench_error($sformatf("reg_rdata %h for a write, expected 0", rdata));
    end
    repeat (hold) begin
      @(negedge vif.reg_clk);
      if (vif.reg_ack !== 1'b1 || vif.reg_rdata !== rdata)
        bench_error("reg_ack or reg_rdata changed while reg_req was still high");
    end
    vif.reg_req = 0;
    vif.reg_write = 0;
    vif.reg_addr = 0;
    vif.reg_wdata = 0;
    -> vif.drive;
    waited = 0;
    while (vif.reg_ack !== 1'b0 && waited < 1000) begin
      if (vif.reg_rdata !== rdata)
        bench_error("reg_rdata changed while reg_ack was high");
      @(negedge vif.reg_clk);
      waited++;
    end
  endtask

  task reg_write_task(int addr, logic [31:0] data, int hold = 0);
    logic [31:0] rdata;
    int request_edge;
    int ack_edge;
    reg_access(1, addr, data, rdata, request_edge, ack_edge, 0, hold);
  endtask

  // read and compare; the two counters may move while the access crosses into the core
  task reg_read_check(int addr, output logic [31:0] seen, input int hold = 0);
    logic [31:0] expected;
    logic [31:0] mask;
    int request_edge;
    int ack_edge;
    reg_access(0, addr, 0, seen, request_edge, ack_edge, 0, hold);
    model.register_expect(addr, ack_edge, expected, mask);
    if (addr == 3) begin
      int low;
      int high;
      low = model.drops_until(request_edge - 2);
      high = model.drops_until(ack_edge + 2) + model.drop_uncertain;
      if (high > 65535)
        high = 65535;
      if (seen[31:16] < low || seen[31:16] > high)
        bench_error($sformatf("STATUS dropped writes %0d, expected %0d to %0d", seen[31:16], low, high));
      else if (model.drop_uncertain > 0 && model.idle())
        model.adopt_drops(seen[31:16]);
      mask[31:16] = 16'd0;
      mask[15:2] = 14'h3FFF;
    end else if (addr == 4) begin
      int low;
      int high;
      low = model.squashes_until(request_edge);
      high = model.squashes_until(ack_edge + 2);
      if (seen < low || seen > high)
        bench_error($sformatf("SQUASHES %0d, expected %0d to %0d", seen, low, high));
      mask = 0;
    end
    if (((seen ^ expected) & mask) != 0)
      bench_error($sformatf("register %0d read %h, expected %h (mask %h)", addr, seen, expected, mask));
  endtask

  task set_deterministic();
    reg_write_task(0, 32'hFFFF_FFFF);
    reg_write_task(1, 32'hFFFF_FFFF);
    reg_write_task(2, 32'h0000_0001);
  endtask

  task check_counters();
    logic [31:0] seen;
    reg_read_check(3, seen);
    reg_read_check(4, seen);
  endtask

  // tap, driven at the falling edge of tck and sampled at the rising edge

  function int tap_next(int s, bit m);
    case (s)
      TAP_RESET: return m ? TAP_RESET : TAP_IDLE;
      TAP_IDLE: return m ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR: return m ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return m ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_SHIFT_DR: return m ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_EXIT1_DR: return m ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR: return m ? TAP_EXIT2_DR : TAP_PAUSE_DR;
      TAP_EXIT2_DR: return m ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR: return m ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR: return m ? TAP_RESET : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return m ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_SHIFT_IR: return m ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_EXIT1_IR: return m ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR: return m ? TAP_EXIT2_IR : TAP_PAUSE_IR;
      TAP_EXIT2_IR: return m ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default: return m ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  endfunction

  task tap_step(bit mode, bit data, output bit seen);
    int previous;
    tap_stepping = 1;
    @(negedge vif.tck);
    vif.tms = mode;
    vif.tdi = data;
    -> vif.drive;
    @(posedge vif.tck);
    seen = vif.tdo;
    if ($isunknown(vif.tdo))
      bench_error("tdo is unknown");
    else if (tap_state != TAP_SHIFT_DR && tap_state != TAP_SHIFT_IR && vif.tdo !== 1'b0)
      bench_error($sformatf("tdo is 1 outside Shift-DR and Shift-IR (state %0d)", tap_state));
    previous = tap_state;
    tap_state = tap_next(tap_state, mode);
    if (previous == TAP_CAPTURE_DR)
      tap_capture_time = $realtime;
    if (tap_state == TAP_UPDATE_DR) begin
      tap_update_time = $realtime + 10.0;
      if (tap_arm_on_update) begin
        model.arm_bist();
        tap_arm_on_update = 0;
      end
    end
    tap_stepping = 0;
  endtask

  // between sequences the tap rests outside the shift states
  task tap_monitor();
    forever begin
      @(posedge vif.tck);
      if (!tap_stepping && !powering_up && vif.tdo !== 1'b0)
        bench_error("tdo is not 0 while the tap is idle");
    end
  endtask

  task tap_move(bit mode);
    bit seen;
    tap_step(mode, 0, seen);
  endtask

  task tap_reset();
    repeat (5)
      tap_move(1);
    tap_move(0);
  endtask

  task tap_idle();
    if (tap_state == TAP_RESET)
      tap_move(0);
  endtask

  // from Run-Test/Idle back to Run-Test/Idle
  task tap_ir(logic [3:0] code, output logic [3:0] captured);
    bit seen;
    tap_idle();
    tap_move(1);
    tap_move(1);
    tap_move(0);
    tap_move(0);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], seen);
      captured[i] = seen;
    end
    tap_move(1);
    tap_move(0);
  endtask

  task tap_ir_check(logic [3:0] code);
    logic [3:0] captured;
    tap_ir(code, captured);
    if (captured !== 4'b0101)
      bench_error($sformatf("instruction register captured %b, expected 0101", captured));
  endtask

  task tap_dr(int length, logic [31:0] data, output logic [31:0] captured);
    bit seen;
    captured = '0;
    tap_idle();
    tap_move(1);
    tap_move(0);
    tap_move(0);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data[i], seen);
      captured[i] = seen;
    end
    tap_move(1);
    tap_move(0);
  endtask

  // scans that pause before the first shift and again after split bits
  task tap_ir_paused(logic [3:0] code, output logic [3:0] captured);
    bit seen;
    tap_idle();
    tap_move(1);
    tap_move(1);
    tap_move(0);
    tap_move(1);
    tap_move(0);
    tap_move(0);
    tap_move(1);
    tap_move(0);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 1 || i == 3, code[i], seen);
      captured[i] = seen;
      if (i == 1) begin
        tap_move(0);
        tap_move(1);
        tap_move(0);
      end
    end
    tap_move(0);
    tap_move(1);
    tap_move(1);
    tap_move(0);
  endtask

  task tap_dr_paused(int length, int split, logic [31:0] data, output logic [31:0] captured);
    bit seen;
    captured = '0;
    tap_idle();
    tap_move(1);
    tap_move(0);
    tap_move(1);
    tap_move(0);
    tap_move(0);
    tap_move(1);
    tap_move(0);
    for (int i = 0; i < length; i++) begin
      tap_step(i == split - 1 || i == length - 1, data[i], seen);
      captured[i] = seen;
      if (i == split - 1) begin
        tap_move(0);
        tap_move(0);
        tap_move(1);
        tap_move(0);
      end
    end
    tap_move(1);
    tap_move(0);
  endtask

  // Capture-DR straight to Exit1-DR and Update-DR, which updates the register with what it captured
  task tap_dr_unshifted();
    tap_idle();
    tap_move(1);
    tap_move(0);
    tap_move(1);
    tap_move(1);
    tap_move(0);
  endtask

  task tap_pause_states();
    logic [3:0] captured;
    logic [31:0] value;
    tap_ir_paused(IR_IDCODE, captured);
    if (captured !== 4'b0101)
      bench_error($sformatf("instruction register captured %b in a paused scan, expected 0101", captured));
    tap_dr_paused(32, 13, 32'h0, value);
    if (value !== IDCODE_VALUE)
      bench_error($sformatf("IDCODE read %h in a paused scan, expected %h", value, IDCODE_VALUE));
    tap_ir_check(IR_MBIST_CTRL);
    tap_dr_unshifted();
    tap_dr(1, 0, value);
    if (value[0] !== 1'b0)
      bench_error("an update without a shift changed the start bit");
  endtask

  task tap_read_idcode_after_reset();
    logic [31:0] value;
    tap_dr(32, 32'h0, value);
    if (value !== IDCODE_VALUE)
      bench_error($sformatf("IDCODE after reset read %h, expected %h", value, IDCODE_VALUE));
  endtask

  task tap_read_idcode();
    logic [31:0] value;
    tap_ir_check(IR_IDCODE);
    tap_dr(32, 32'hDEAD_BEEF, value);
    if (value !== IDCODE_VALUE)
      bench_error($sformatf("IDCODE read %h, expected %h", value, IDCODE_VALUE));
  endtask

  task tap_check_bypass(logic [3:0] code);
    logic [31:0] value;
    logic [31:0] pattern;
    pattern = 32'h0000_B5A3;
    tap_ir_check(code);
    tap_dr(17, pattern, value);
    if (value[16:0] !== {pattern[15:0], 1'b0})
      bench_error($sformatf("instruction %b: bypass shifted %h, expected %h", code, value[16:0],
                            {pattern[15:0], 1'b0}));
  endtask

  // write the start bit and check what it held; arm the model on a rising start
  task tap_write_start(bit value, bit expected_before, bit arm);
    logic [31:0] captured;
    tap_ir_check(IR_MBIST_CTRL);
    tap_arm_on_update = arm;
    tap_dr(1, {31'd0, value}, captured);
    tap_arm_on_update = 0;
    if (captured[0] !== expected_before)
      bench_error($sformatf("MBIST_CTRL captured start %0b, expected %0b", captured[0], expected_before));
  endtask

  task tap_read_status(output logic [29:0] status);
    logic [31:0] value;
    tap_ir_check(IR_MBIST_STATUS);
    tap_dr(30, 32'h0, value);
    status = value[29:0];
  endtask

  // poll done through short Capture-DR loops; the instruction is already MBIST_STATUS
  task tap_poll_done(real start_time, output int cycles_seen);
    bit done;
    int cycles_now;
    done = 0;
    cycles_seen = -1;
    tap_move(1);
    while (!done) begin
      bit seen;
      tap_move(0);
      tap_move(0);
      tap_step(1, 0, seen);
      cycles_now = $rtoi((tap_capture_time - start_time) / vif.clk_period + 0.999);
      if (seen) begin
        done = 1;
        cycles_seen = cycles_now;
        if (cycles_now < MARCH_CYCLES)
          bench_error($sformatf("memory BIST reported done %0d core cycles after its start", cycles_now));
      end else if (cycles_now > 3000) begin
        bench_error("memory BIST did not report done within 3000 core cycles");
        done = 1;
      end
      tap_move(1);
      if (!done)
        tap_move(1);
    end
    tap_move(0);
  endtask

  // a full run through the tap: start, poll, status
  task tap_mbist_run(bit start_before, output int cycles_seen);
    logic [29:0] status;
    real start_time;
    logic [3:0] captured;
    if (start_before) begin
      tap_write_start(0, 1, 0);
      tap_write_start(1, 0, 1);
    end else begin
      tap_write_start(1, 0, 1);
    end
    start_time = tap_update_time;
    tap_ir(IR_MBIST_STATUS, captured);
    tap_poll_done(start_time, cycles_seen);
    tap_read_status(status);
    if (status !== 30'd1)
      bench_error($sformatf("MBIST_STATUS %h after a run, expected done alone (fail %0b, macros %h)", status,
                            status[1], status[29:2]));
  endtask

  // a run that must find the faulty macros: nothing shows until done, then exactly their flags
  task tap_mbist_faulty_run(logic [27:0] faulty, output int cycles_seen);
    logic [29:0] status;
    real start_time;
    tap_write_start(0, 1, 0);
    tap_write_start(1, 0, 1);
    start_time = tap_update_time;
    tap_read_status(status);
    if (status !== 30'd0)
      bench_error($sformatf("MBIST_STATUS %h while memory BIST runs, expected 0", status));
    tap_poll_done(start_time, cycles_seen);
    tap_read_status(status);
    if (status !== {faulty, 2'b11})
      bench_error($sformatf("MBIST_STATUS %h after a run with stuck bits, expected %h", status, {faulty, 2'b11}));
  endtask

  // loads for the traffic runs

  localparam int LOADS = 48;
  localparam int KIND_CONSTANT = 0;
  localparam int KIND_STRIDE = 1;
  localparam int KIND_LARGE_STRIDE = 2;
  localparam int KIND_RANDOM = 3;
  localparam int KIND_ALTERNATING = 4;
  localparam int KIND_CHANGING_STRIDE = 5;
  logic [63:0] load_pc [LOADS];
  logic [63:0] load_hist [LOADS][4];
  int          load_kind [LOADS];
  logic [63:0] load_base [LOADS];
  logic [63:0] load_stride [LOADS];
  logic [63:0] load_last [LOADS];
  int          load_count [LOADS];
  int          load_level [LOADS];

  function logic [63:0] random_pc(bit bank);
    logic [63:0] pc;
    pc = {32'h0000_7F3A, $urandom};
    pc[1:0] = 2'b00;
    pc[2] = bank;
    return pc;
  endfunction

  function logic [63:0] random_stride(int kind);
    logic [63:0] magnitude;
    case (kind)
      KIND_LARGE_STRIDE: magnitude = 64'($urandom_range(1 << 20, (1 << 23) - 1));
      default: magnitude = 64'($urandom_range(1, 64) * (1 << $urandom_range(0, 6)));
    endcase
    return ($urandom_range(0, 3) == 0) ? -magnitude : magnitude;
  endfunction

  function void make_loads(int random_share);
    for (int i = 0; i < LOADS; i++) begin
      int r;
      load_pc[i] = random_pc(i % 2);
      for (int j = 0; j < 4; j++)
        load_hist[i][j] = {$urandom, $urandom};
      r = $urandom_range(0, 99);
      if (r < 62)
        load_kind[i] = KIND_CONSTANT;
      else if (r < 80)
        load_kind[i] = KIND_STRIDE;
      else if (r < 83)
        load_kind[i] = KIND_LARGE_STRIDE;
      else if (r < 83 + random_share)
        load_kind[i] = KIND_RANDOM;
      else if (r < 95)
        load_kind[i] = KIND_ALTERNATING;
      else
        load_kind[i] = KIND_CHANGING_STRIDE;
      load_base[i] = ($urandom_range(0, 1) != 0) ? {$urandom, $urandom} : 64'($urandom_range(0, 4096));
      load_stride[i] = random_stride(load_kind[i]);
      load_last[i] = load_base[i];
      load_count[i] = 0;
      load_level[i] = $urandom_range(0, 3);
    end
  endfunction

  // mostly strided loads on one history each, as a steady program would give
  function void make_workload_loads();
    make_loads(0);
    for (int i = 0; i < LOADS; i++) begin
      if (i % 16 == 5)
        load_kind[i] = KIND_RANDOM;
      else if (i % 10 == 9)
        load_kind[i] = KIND_CHANGING_STRIDE;
      else if (i % 10 < 2)
        load_kind[i] = KIND_CONSTANT;
      else
        load_kind[i] = KIND_STRIDE;
      load_stride[i] = random_stride(KIND_STRIDE);
      for (int j = 1; j < 4; j++)
        load_hist[i][j] = load_hist[i][0];
    end
  endfunction

  function logic [63:0] next_value(int i);
    logic [63:0] v;
    case (load_kind[i])
      KIND_CONSTANT: v = load_base[i];
      KIND_STRIDE, KIND_LARGE_STRIDE: v = load_base[i] + 64'(load_count[i]) * load_stride[i];
      KIND_RANDOM: v = {$urandom, $urandom};
      KIND_ALTERNATING: v = (load_count[i] % 2 != 0) ? load_base[i] + load_stride[i] : load_base[i];
      default: begin
        if (load_count[i] % 37 == 36)
          load_stride[i] = random_stride(KIND_STRIDE);
        v = load_last[i] + load_stride[i];
      end
    endcase
    load_last[i] = v;
    load_count[i]++;
    return v;
  endfunction

  function logic [63:0] pick_history(int i, int fixed_share);
    int r;
    r = $urandom_range(0, 99);
    if (r < fixed_share)
      return load_hist[i][0];
    if (r < 95)
      return load_hist[i][$urandom_range(0, 3)];
    return {$urandom, $urandom};
  endfunction

  function void offer_load(int i, int fixed_share);
    offer_t x;
    x.pc = load_pc[i];
    x.hist = pick_history(i, fixed_share);
    x.actual = next_value(i);
    x.level = ($urandom_range(0, 3) == 0) ? $urandom_range(0, 3) : load_level[i];
    offers.push_back(x);
  endfunction

  // directed sequences, one load at a time on lane 0

  task manual_mode();
    lsu_auto = 0;
    rob_auto = 0;
    offer_auto = 0;
    forget_agents();
  endtask

  task auto_mode(int lsu_min, int lsu_max, int rob_min, int rob_max);
    lsu_auto = 1;
    rob_auto = 1;
    offer_auto = 1;
    lsu_delay_min = lsu_min;
    lsu_delay_max = lsu_max;
    rob_delay_min = rob_min;
    rob_delay_max = rob_max;
  endtask

  function void stage_load(int lane, logic [63:0] pc, logic [63:0] hist, logic [63:0] actual, int level = 0);
    stage.ren_valid[lane] = 1;
    stage.pc[lane] = pc;
    stage.hist[lane] = hist;
    stage.actual[lane] = actual;
    stage.level[lane] = level;
  endfunction

  // offer until accepted, return the load
  task issue(logic [63:0] pc, logic [63:0] hist, logic [63:0] actual, output cvp_load o);
    int waited;
    waited = 0;
    o = null;
    while (o == null && waited < 200) begin
      stage_load(0, pc, hist, actual);
      cycle();
      if (accepted_now.size() > 0)
        o = accepted_now[0];
      waited++;
    end
    if (o == null) begin
      bench_error("a load was never accepted");
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  task wait_answered(cvp_load o);
    int waited;
    waited = 0;
    while (!o.answered && waited < 20) begin
      cycle();
      waited++;
    end
    if (!o.answered)
      bench_error("a load was never answered");
  endtask

  task lookup(logic [63:0] pc, logic [63:0] hist, logic [63:0] actual, output cvp_load o);
    issue(pc, hist, actual, o);
    wait_answered(o);
  endtask

  task result_now(cvp_load o, logic [63:0] value);
    stage.lsu_valid[0] = 1;
    stage.lsu_id[0] = o.id;
    stage.lsu_value[0] = value;
    o.result_sent = 1;
    cycle();
  endtask

  task retire_now(cvp_load o, int level = 0);
    stage.rob_valid[0] = 1;
    stage.rob_id[0] = o.id;
    stage.rob_level[0] = level;
    cycle();
  endtask

  task settle();
    int waited;
    waited = 0;
    while (!model.idle() && waited < 100) begin
      cycle();
      waited++;
    end
    cycle();
  endtask

  // one whole instance: lookup, result, retire, and its update written
  task run_once(logic [63:0] pc, logic [63:0] hist, logic [63:0] actual, output cvp_load o);
    lookup(pc, hist, actual, o);
    result_now(o, actual);
    retire_now(o);
    settle();
  endtask

  // runs

  task print_latency();
    if (max_prediction_latency > 0)
      $display("FIGURE prediction_latency_cycles %0d", max_prediction_latency);
    if (max_squash_latency > 0)
      $display("FIGURE squash_latency_cycles %0d", max_squash_latency);
  endtask

  task finish_run();
    $display("summary: %0d answers, %0d used, %0d hits, %0d untracked, %0d pairs of one bank", seen_predictions,
             model.stat_used, model.stat_hits, model.stat_untracked, model.stat_pairs);
    $display("summary: %0d results, %0d ignored, %0d squashes, %0d retires (%0d without a result), %0d flushes",
             model.stat_results, model.stat_results_ignored, seen_squashes, model.stat_retires,
             model.stat_retires_unverified, model.stat_flushes);
    $display("summary: %0d clears, %0d dropped writes, %0d allocations, %0d decays, %0d marked updates, %0d overflows",
             model.stat_clears_written, model.stat_drops, model.stat_allocations, model.stat_decays,
             model.stat_marked_updates, model.stat_overflows);
    print_latency();
    if (mbist_cycles_figure > 0)
      $display("FIGURE mbist_cycles %0d", mbist_cycles_figure);
    check_macro_reports();
    if (errors == 0 && case_fails == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors, %0d failed cases", errors, case_fails);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // sustained workload: two loads a cycle in different banks, results and retires at two a cycle

  task run_workload();
    int total;
    int warmup;
    int window;
    int next_load;
    power_on();
    make_workload_loads();
    auto_mode(3, 3, 2, 2);
    offer_pairs = 1;
    warmup = 600;
    window = 4000;
    total = warmup + window + 200;
    window_from = edge_count + 1 + warmup;
    window_to = window_from + window;
    next_load = 0;
    for (int i = 0; i < total; i++) begin
      while (offers.size() < 4) begin
        offer_load(2 * next_load, 100);
        offer_load(2 * next_load + 1, 100);
        next_load = (next_load + 1) % (LOADS / 2);
      end
      cycle();
    end
    offers.delete();
    drain();
    check_counters();

    $display("FIGURE predictions_per_cycle %0.3f", real'(window_predictions) / window);
    $display("FIGURE verifications_per_cycle %0.3f", real'(window_results) / window);
    $display("FIGURE updates_per_cycle %0.3f", real'(window_retires) / window);
    $display("FIGURE cycles %0d", total);
    case_begin("workload_throughput");
    case_check(window_predictions == 2 * window, $sformatf("%0d answers in %0d cycles", window_predictions, window));
    case_check(window_results == 2 * window, $sformatf("%0d results verified in %0d cycles", window_results, window));
    case_check(window_retires == 2 * window, $sformatf("%0d retires in %0d cycles", window_retires, window));
    case_check(model.stat_used > window, "too few predictions were used for a meaningful workload");
    case_check(seen_squashes > 0, "the workload raised no squash");
    case_end();
  endtask

  // random traffic within the interface rules

  task random_flush();
    int position;
    cvp_load victim;
    bit with_request;
    int waited;
    offer_auto = 0;
    waited = 0;
    while (model.lookups.size() > 0 && waited < 20) begin
      cycle();
      waited++;
    end
    with_request = $urandom_range(0, 1);
    if (rob_order.size() == 0 || $urandom_range(0, 9) == 0) begin
      int id;
      id = $urandom_range(0, N - 1);
      if (model.live[id] == null) begin
        stage.flush = 1;
        stage.flush_id = id;
      end
    end else begin
      position = $urandom_range(0, rob_order.size() - 1);
      victim = rob_order[position];
      for (int i = position; i < rob_order.size(); i++)
        rob_order[i].flushed = 1;
      stage.flush = 1;
      stage.flush_id = victim.id;
    end
    offer_auto = 1;
    if (!with_request) begin
      offer_auto = 0;
      cycle();
      offer_auto = 1;
    end else begin
      cycle();
    end
  endtask

  task random_phase(int length, int request_percent, int pair_percent, bit allow_flush);
    int flush_at;
    flush_at = allow_flush ? $urandom_range(length / 4, length - 1) : -1;
    for (int i = 0; i < length; i++) begin
      if (offers.size() < 3 && $urandom_range(0, 99) < request_percent) begin
        offer_load($urandom_range(0, LOADS - 1), 85);
        if ($urandom_range(0, 99) < pair_percent)
          offer_load($urandom_range(0, LOADS - 1), 85);
      end
      if (i == flush_at)
        random_flush();
      else
        cycle();
    end
  endtask

  task random_traffic(int phases, bit quiet_checks);
    for (int p = 0; p < phases; p++) begin
      int profile;
      profile = $urandom_range(0, 5);
      case (profile)
        0: auto_mode(0, 6, 0, 3);
        1: auto_mode(2, 30, 0, 8);
        2: auto_mode(0, 4, 20, 60);
        3: auto_mode(0, 2, 0, 1);
        4: auto_mode(5, 12, 2, 30);
        default: auto_mode(1, 8, 0, 12);
      endcase
      offer_pairs = 1;
      random_phase(400, (profile == 3) ? 100 : 70, 60, $urandom_range(0, 2) != 0);
      if (quiet_checks && p % 3 == 2) begin
        drain();
        check_counters();
      end
    end
    drain();
  endtask

  task run_random();
    power_on();
    if (seed % 2 == 0) begin
      reg_write_task(0, 32'hFFFF_FFFF);
      reg_write_task(2, 32'h0000_0041);
    end
    make_loads(10);
    second_result_percent = 4;
    free_result_percent = 3;
    unverified_retire_percent = 2;

    case_begin("random_traffic");
    random_traffic(24, 1);
    check_counters();
    case_check(model.stat_untracked > 0, "the tracking buffer never filled");
    case_check(model.stat_flushes > 0, "no flush took effect");
    case_check(model.stat_pairs > 0, "no pair of one bank was accepted");
    case_check(free_results_sent > 0, "no result for a free id was sent");
    case_check(second_results_sent > 0, "no second result was sent");
    case_check(model.stat_retires_unverified > 0, "no load was retired without its result");
    case_check(model.stat_drops > 0, "no table write was dropped");
    case_check(model.stat_marked_updates > 0, "no update was marked by a confidence clear");
    case_end();

    case_begin("counters_during_traffic");
    auto_mode(0, 6, 0, 3);
    for (int i = 0; i < 6; i++) begin
      bit done;
      done = 0;
      fork
        begin
          logic [31:0] value;
          reg_read_check(3 + i % 2, value);
          done = 1;
        end
      join_none
      while (!done) begin
        if (offers.size() < 3)
          offer_load($urandom_range(0, LOADS - 1), 85);
        cycle();
      end
    end
    drain();
    check_counters();
    case_end();
  endtask

  // training steps for the directed cases

  task train(logic [63:0] pc, logic [63:0] hist, logic [63:0] base, logic [63:0] stride, int count,
             output cvp_load last);
    for (int k = 0; k < count; k++)
      run_once(pc, hist, base + 64'(k) * stride, last);
  endtask

  // whether a load's entries are all unused in the model's tables
  function bit load_is_fresh(logic [63:0] pc, logic [63:0] hist);
    bit bank;
    bank = pc[2];
    for (int c = 1; c <= 6; c++)
      if (model.tag_mem[bank][c-1][table_index(pc, hist, c)] != 0)
        return 0;
    for (int w = 0; w < 2; w++) begin
      logic [6:0] index;
      logic [63:0] word;
      index = blacklist_index(pc, w);
      word = model.bl_mem[2*w + bank][index[6:1]];
      if ((index[0] ? word[63] : word[31]) != 0)
        return 0;
    end
    return 1;
  endfunction

  // a load of the given bank whose entries are all unused in the model's tables
  function void fresh_load(bit bank, output logic [63:0] pc, output logic [63:0] hist);
    do begin
      pc = random_pc(bank);
      hist = {$urandom, $urandom};
    end while (!load_is_fresh(pc, hist));
  endfunction

  // pairs, strides and allocation

  task case_same_bank_pairs();
    logic [63:0] pc_a, hist_a, pc_b, hist_b;
    cvp_load o;
    cvp_load older;
    cvp_load younger;
    cvp_load x;
    cvp_load loads [$];
    int accepted_pairs;
    int latency_max;
    int edge_accept;

    case_begin("same_bank_pairs");
    fresh_load(0, pc_a, hist_a);
    fresh_load(0, pc_b, hist_b);
    train(pc_a, hist_a, 64'h1000, 64'd8, 10, o);
    train(pc_b, hist_b, 64'h9000, -64'd24, 10, o);
    case_check(o.used, "training did not reach confidence 7");

    // pairs of one bank offered every cycle
    accepted_pairs = 0;
    for (int i = 0; i < 12; i++) begin
      stage_load(0, pc_a, hist_a, 0);
      stage_load(1, pc_b, hist_b, 0);
      cycle();
      if (accepted_now.size() == 2) begin
        accepted_pairs++;
        loads.push_back(accepted_now[0]);
        loads.push_back(accepted_now[1]);
      end
    end
    case_check(accepted_pairs == 6, $sformatf("%0d pairs accepted in 12 cycles, expected 6", accepted_pairs));

    // a pair of one bank, then at once a pair of two banks and a single load
    stage_load(0, pc_a, hist_a, 0);
    stage_load(1, pc_b, hist_b, 0);
    cycle();
    loads.push_back(accepted_now[0]);
    loads.push_back(accepted_now[1]);
    cycle();
    stage_load(0, pc_b, hist_b, 0);
    stage_load(1, random_pc(1), 64'h55, 0);
    cycle();
    case_check(accepted_now.size() == 2, "a pair of two banks was not accepted right after the blocked cycle");
    foreach (accepted_now[i])
      loads.push_back(accepted_now[i]);
    stage_load(0, pc_a, hist_a, 0);
    cycle();
    foreach (accepted_now[i])
      loads.push_back(accepted_now[i]);
    cycles(8);

    latency_max = 0;
    foreach (loads[i]) begin
      case_check(loads[i].answered, "a load of a pair was not answered");
      if (loads[i].answer_edge - loads[i].accept_edge > latency_max)
        latency_max = loads[i].answer_edge - loads[i].accept_edge;
    end
    case_check(latency_max == 6, $sformatf("largest latency of the pairs %0d, expected 6", latency_max));

    // the younger of a pair reads the tables one edge later and sees a write that the older misses
    foreach (loads[i]) begin
      loads[i].actual = loads[i].prediction;
      result_now(loads[i], loads[i].actual);
    end
    foreach (loads[i])
      retire_now(loads[i]);
    settle();
    lookup(pc_b, hist_b, 0, x);
    result_now(x, x.prediction + 64'd40);
    retire_now(x);
    cycles(2);
    stage_load(0, pc_b, hist_b, 0);
    stage_load(1, pc_b, hist_b, 0);
    cycle();
    case_check(accepted_now.size() == 2, "the pair was not accepted");
    older = accepted_now[0];
    younger = accepted_now[1];
    edge_accept = older.accept_edge;
    case_check(edge_accept == x.retire_edge + 3, "the pair was not accepted three edges after the retire");
    wait_answered(younger);
    case_check(older.prediction == x.prediction, "the older load of the pair saw a write of the edge that read it");
    case_check(younger.prediction != x.prediction, "the younger load of the pair missed the write before its read");
    older.actual = older.prediction;
    younger.actual = younger.prediction;
    result_now(older, older.actual);
    result_now(younger, younger.actual);
    retire_now(older);
    retire_now(younger);
    settle();
    case_end();
  endtask

  task case_stride_relearned();
    logic [63:0] pc, hist;
    logic [63:0] value;
    cvp_load o;
    cvp_load x;
    int squashes_before;
    case_begin("stride_relearned");
    fresh_load(1, pc, hist);
    value = 64'h0000_0040_0000_0000;
    for (int k = 0; k < 10; k++) begin
      run_once(pc, hist, value, o);
      value += 64'd24;
    end
    case_check(o.used && o.prediction == o.actual, "the first stride was not learned to confidence 7");
    value = o.actual;

    squashes_before = seen_squashes;
    value -= 64'd40;
    run_once(pc, hist, value, x);
    case_check(x.used && x.prediction != x.actual, "the changed stride was not mispredicted with use");
    for (int k = 0; k < 9; k++) begin
      value -= 64'd40;
      run_once(pc, hist, value, o);
      case_check(o.prediction == o.actual, $sformatf("instance %0d after the change was mispredicted", k + 1));
    end
    case_check(seen_squashes - squashes_before == 1,
               $sformatf("%0d squashes for one change of stride", seen_squashes - squashes_before));
    case_check(o.used, "the new stride did not reach confidence 7 again");
    case_end();
  endtask

  task case_allocation_skips_useful();
    logic [63:0] pc_a, hist_a, pc_b, hist_b;
    cvp_load o;
    cvp_load a;
    int tries;
    case_begin("allocation_skips_useful");

    // b shares a's component 2 entry but not its component 1 and 3 entries
    fresh_load(0, pc_a, hist_a);
    tries = 0;
    do begin
      fresh_load(0, pc_b, hist_b);
      tries++;
    end while (!(table_index(pc_b, hist_b, 2) == table_index(pc_a, hist_a, 2)
                 && table_tag(pc_b, hist_b, 2) != table_tag(pc_a, hist_a, 2)
                 && table_index(pc_b, hist_b, 1) != table_index(pc_a, hist_a, 1)
                 && table_index(pc_b, hist_b, 3) != table_index(pc_a, hist_a, 3)) && tries < 100000);
    case_check(tries < 100000, "no aliasing load found");

    train(pc_b, hist_b, 64'h700, 64'd16, 4, o);
    case_check(o.comp == 2, "b's provider is not component 2");
    run_once(pc_a, hist_a, 64'h5000, a);
    case_check(!a.hit && a.alloc_comp == 1, "a's first instance did not allocate component 1");
    run_once(pc_a, hist_a, 64'h5100, a);
    case_check(a.comp == 1 && a.alloc_comp == 3 && !a.alloc_decay,
               $sformatf("a's allocation chose component %0d (decay %0b), expected 3", a.alloc_comp, a.alloc_decay));
    run_once(pc_a, hist_a, 64'h5200, a);
    case_check(a.comp == 3 && a.prediction == 64'h5200, "a was not predicted from component 3");
    run_once(pc_b, hist_b, 64'h700 + 4 * 16, o);
    case_check(o.comp == 2 && o.prediction == o.actual, "b's useful entry did not survive");
    case_end();
  endtask

  task case_allocation_decay();
    logic [63:0] pc_a, hist_a, pc_b, hist_b;
    cvp_load o;
    cvp_load a;
    int tries;
    bit apart;
    case_begin("allocation_decay");

    // b shares a's component 6 entry and nothing else
    fresh_load(1, pc_a, hist_a);
    tries = 0;
    do begin
      fresh_load(1, pc_b, hist_b);
      apart = 1;
      for (int c = 1; c <= 5; c++)
        if (table_index(pc_b, hist_b, c) == table_index(pc_a, hist_a, c))
          apart = 0;
      tries++;
    end while (!(apart && table_index(pc_b, hist_b, 6) == table_index(pc_a, hist_a, 6)
                 && table_tag(pc_b, hist_b, 6) != table_tag(pc_a, hist_a, 6)) && tries < 100000);
    case_check(tries < 100000, "no aliasing load found");

    // b climbs to component 6 on random values, then learns a stride of 16 there
    for (int k = 0; k < 6; k++)
      run_once(pc_b, hist_b, {$urandom, $urandom}, o);
    lookup(pc_b, hist_b, 0, o);
    case_check(o.comp == 6, $sformatf("b's provider is %0d, expected 6", o.comp));
    o.actual = o.prediction + 64'd16;
    result_now(o, o.actual);
    retire_now(o);
    settle();
    for (int k = 0; k < 2; k++) begin
      lookup(pc_b, hist_b, 0, o);
      o.actual = o.prediction;
      result_now(o, o.actual);
      retire_now(o);
      settle();
    end
    case_check(o.comp == 6 && o.prediction == o.actual, "b did not settle on component 6");

    // a climbs to component 5, then decays b's entry twice and takes it on the third miss
    for (int k = 0; k < 5; k++)
      run_once(pc_a, hist_a, {$urandom, $urandom}, a);
    for (int k = 0; k < 3; k++) begin
      run_once(pc_a, hist_a, {$urandom, $urandom}, a);
      case_check(a.comp == 5, $sformatf("a's provider is %0d, expected 5", a.comp));
      if (k < 2)
        case_check(a.alloc_decay && a.alloc_comp == 6, "a's miss did not decay component 6");
      else
        case_check(!a.alloc_decay && a.alloc_comp == 6, "a's miss did not allocate component 6");
    end
    lookup(pc_b, hist_b, 0, o);
    case_check(o.comp == 5, "b still hits component 6 after a took it");
    o.actual = o.prediction;
    result_now(o, o.actual);
    retire_now(o);
    settle();
    case_end();
  endtask

  // one load every other cycle, whose retire latency sets how many instances are in flight
  task case_loop_load();
    logic [63:0] pc, hist;
    logic [63:0] value;
    logic [63:0] stride;
    cvp_load loads [$];
    int changed_at;
    int wrong_after_change;
    int wrong_steady;
    int used_steady;
    case_begin("loop_load");
    fresh_load(0, pc, hist);
    value = 64'h2000;
    stride = 64'd12;
    lsu_auto = 1;
    rob_auto = 1;
    offer_auto = 0;
    lsu_delay_min = 2;
    lsu_delay_max = 2;
    rob_delay_min = 1;
    rob_delay_max = 1;
    changed_at = -1;
    for (int i = 0; i < 400; i++) begin
      if (i == 240) begin
        rob_delay_min = 3;
        rob_delay_max = 3;
        changed_at = loads.size();
      end
      if (i % 2 == 0) begin
        stage_load(0, pc, hist, value);
        value += stride;
      end
      cycle();
      foreach (accepted_now[k])
        loads.push_back(accepted_now[k]);
    end
    drain();
    manual_mode();

    wrong_steady = 0;
    used_steady = 0;
    for (int i = 40; i < changed_at; i++) begin
      if (loads[i].prediction != loads[i].actual)
        wrong_steady++;
      if (loads[i].used)
        used_steady++;
    end
    wrong_after_change = 0;
    for (int i = changed_at; i < loads.size(); i++)
      if (loads[i].prediction != loads[i].actual)
        wrong_after_change++;
    for (int i = loads.size() - 30; i < loads.size(); i++)
      case_check(loads[i].prediction == loads[i].actual, "the loop load was not relearned after the change");
    $display("loop load: %0d mispredictions in the steady part, %0d used, %0d mispredictions after the change",
             wrong_steady, used_steady, wrong_after_change);
    case_check(wrong_steady == 0, "mispredictions with a steady number of instances in flight");
    case_check(used_steady > 30, "the loop load never reached confidence 7");
    case_check(wrong_after_change > 0 && wrong_after_change <= 10,
               $sformatf("%0d mispredictions after the change", wrong_after_change));
    case_end();
  endtask

  task run_pairs();
    power_on();
    set_deterministic();
    manual_mode();
    case_same_bank_pairs();
    case_stride_relearned();
    case_allocation_skips_useful();
    case_allocation_decay();
    case_loop_load();
    check_counters();
  endtask

  // hazards between verification, training and lookup

  task case_retire_after_mismatch(int gap);
    logic [63:0] pc, hist;
    cvp_load o;
    cvp_load x;
    cvp_load y;
    int squashes_before;
    case_begin(gap == 0 ? "retire_with_mismatching_result" : "retire_after_mismatching_result");
    fresh_load(0, pc, hist);
    train(pc, hist, 64'h3000, 64'd4, 10, o);
    case_check(o.used, "training did not reach confidence 7");

    squashes_before = seen_squashes;
    lookup(pc, hist, 0, x);
    x.actual = x.prediction + 64'd100;
    stage.lsu_valid[0] = 1;
    stage.lsu_id[0] = x.id;
    stage.lsu_value[0] = x.actual;
    if (gap == 0) begin
      stage.rob_valid[0] = 1;
      stage.rob_id[0] = x.id;
      cycle();
    end else begin
      cycle();
      retire_now(x);
    end
    settle();
    case_check(seen_squashes == squashes_before + 1, "the mismatch of a used prediction gave no squash");
    lookup(pc, hist, 0, y);
    case_check(y.prediction == x.actual + 64'd104, "the trainer did not see the mismatching result");
    case_check(!y.used, "the trainer kept the confidence after a mismatch");
    y.actual = y.prediction;
    result_now(y, y.actual);
    retire_now(y);
    settle();
    case_end();
  endtask

  task case_younger_mispredicts_first();
    logic [63:0] pc, hist;
    cvp_load o;
    cvp_load a;
    cvp_load b;
    cvp_load c;
    case_begin("younger_mispredicts_first");
    fresh_load(1, pc, hist);
    train(pc, hist, 64'h8_0000, 64'd32, 8, o);
    case_check(o.comp == 2 && o.conf == 5 && !o.used, "training did not stop at confidence 6");

    lookup(pc, hist, 64'h8_0000 + 8 * 32, a);
    lookup(pc, hist, 64'h8_0000 + 9 * 32 + 4, b);
    case_check(a.conf == 6 && b.conf == 6, "both instances should read confidence 6");
    result_now(b, b.actual);
    cycles(6);
    result_now(a, a.actual);
    retire_now(a);
    settle();
    case_check(a.marked, "the older instance was not marked by the younger's confidence clear");
    lookup(pc, hist, 0, c);
    case_check(c.conf == 0 && !c.used, "the older instance's update restored the confidence");
    c.actual = c.prediction;
    result_now(c, c.actual);
    retire_now(b);
    retire_now(c);
    settle();
    case_end();
  endtask

  // a clear written at edge e while lookups read at e-3 to e and updates write at e+1 to e+3
  // on lane 1 the lookups in flight each follow a load of the other bank on lane 0
  task case_clear_in_flight(int lane);
    logic [63:0] pc, hist;
    logic [63:0] alias_hist;
    cvp_load o;
    cvp_load x;
    cvp_load u [3];
    cvp_load l [5];
    cvp_load d [5];
    cvp_load h [3];
    cvp_load g [4];
    int r;
    case_begin($sformatf("clear_during_lookups_and_updates_lane_%0d", lane));
    fresh_load(0, pc, hist);
    alias_hist = hist ^ 64'h20;
    train(pc, hist, 64'h4_0000, 64'd8, 8, o);
    case_check(o.comp == 2 && o.conf == 5, "training did not stop at confidence 6");

    for (int i = 0; i < 3; i++) begin
      lookup(pc, hist, 0, u[i]);
      u[i].actual = u[i].prediction;
      result_now(u[i], u[i].actual);
    end
    lookup(pc, alias_hist, 0, x);
    case_check(x.comp == 2 && x.index == u[0].index, "the alias does not share the provider entry");
    x.actual = x.prediction + 64'd1000;

    // x's result at edge r, whose clear is written at r + 4, with the retires of the updates in flight
    r = next_edge();
    for (int i = 0; i < 5; i++) begin
      if (lane == 1)
        stage_load(0, random_pc(1), {$urandom, $urandom}, 0);
      stage_load(lane, pc, hist, 0);
      if (i == 0) begin
        stage.lsu_valid[0] = 1;
        stage.lsu_id[0] = x.id;
        stage.lsu_value[0] = x.actual;
      end
      if (i >= 1 && i <= 3) begin
        stage.rob_valid[0] = 1;
        stage.rob_id[0] = u[i-1].id;
      end
      cycle();
      case_check(accepted_now.size() == lane + 1, "a lookup was not accepted");
      l[i] = accepted_now[lane];
      d[i] = accepted_now[0];
    end

    // each of these reads the table after one of the three updates in flight is written
    for (int i = 0; i < 3; i++) begin
      stage_load(0, pc, hist, 0);
      cycle();
      h[i] = accepted_now[0];
    end
    case_check(h[0].accept_edge == r + 5, "the late lookups do not follow the clear edge");
    wait_answered(h[2]);
    foreach (h[i])
      case_check(!h[i].used, $sformatf("update %0d in flight at the clear raised the confidence back", i));

    foreach (l[i]) begin
      if (lane == 1) begin
        d[i].actual = d[i].prediction;
        result_now(d[i], d[i].actual);
      end
      l[i].actual = l[i].prediction;
      result_now(l[i], l[i].actual);
    end
    foreach (h[i]) begin
      h[i].actual = h[i].prediction;
      result_now(h[i], h[i].actual);
    end
    retire_now(x);

    // a lookup after the update of each marked lookup
    for (int i = 0; i < 4; i++) begin
      if (lane == 1)
        retire_now(d[i]);
      retire_now(l[i]);
      settle();
      lookup(pc, hist, 0, g[i]);
      case_check(g[i].conf == 0 && !g[i].used, $sformatf("the update of marked lookup %0d raised the confidence", i));
    end
    for (int i = 0; i < 3; i++)
      case_check(u[i].marked, $sformatf("update %0d in flight was not marked", i));
    for (int i = 0; i < 4; i++)
      case_check(l[i].marked, $sformatf("lookup %0d in lookup cycles 2 to 4 was not marked", i));
    case_check(!l[4].marked, "a lookup that read after the clear was marked");

    foreach (g[i]) begin
      g[i].actual = g[i].prediction;
      result_now(g[i], g[i].actual);
    end
    if (lane == 1)
      retire_now(d[4]);
    retire_now(l[4]);
    foreach (h[i])
      retire_now(h[i]);
    foreach (g[i])
      retire_now(g[i]);
    settle();
    case_end();
  endtask

  // conflicting table writes in one cycle, counted in STATUS
  task case_write_priorities();
    logic [63:0] pc [5];
    logic [63:0] hist [5];
    cvp_load o;
    cvp_load a1, a2, p1, q1, r1, s1, s2, t1, t2;
    logic [31:0] status_before;
    logic [31:0] status_after;
    int expected_drops;
    bit distinct;
    case_begin("write_priorities");

    // five loads of bank 0 with providers in component 2 at five indices
    do begin
      for (int i = 0; i < 5; i++)
        fresh_load(0, pc[i], hist[i]);
      distinct = 1;
      for (int i = 0; i < 5; i++)
        for (int j = 0; j < i; j++)
          if (table_index(pc[i], hist[i], 2) == table_index(pc[j], hist[j], 2)
              || table_index(pc[i], hist[i], 1) == table_index(pc[j], hist[j], 1))
            distinct = 0;
    end while (!distinct);
    for (int i = 0; i < 5; i++)
      train(pc[i], hist[i], 64'(i) << 32, 64'd8, (i == 4) ? 10 : 8, o);

    settle();
    reg_read_check(3, status_before);
    expected_drops = 0;

    // two updates to one word, of which lane 1 is written
    lookup(pc[0], hist[0], 0, a1);
    lookup(pc[0], hist[0], 0, a2);
    a1.actual = a1.prediction;
    a2.actual = a2.prediction;
    result_now(a1, a1.actual);
    result_now(a2, a2.actual);
    stage.rob_valid[0] = 1;
    stage.rob_id[0] = a1.id;
    stage.rob_valid[1] = 1;
    stage.rob_id[1] = a2.id;
    cycle();
    settle();
    expected_drops += 2 + (a1.bl_hit ? 1 : 0);

    // a clear and an update on one tag macro, where the update's tag write is dropped
    lookup(pc[1], hist[1], 0, p1);
    lookup(pc[2], hist[2], 0, q1);
    p1.actual = p1.prediction;
    q1.actual = q1.prediction + 64'd8;
    result_now(p1, p1.actual);
    cycles(2);
    stage.lsu_valid[0] = 1;
    stage.lsu_id[0] = q1.id;
    stage.lsu_value[0] = q1.actual;
    stage.rob_valid[0] = 1;
    stage.rob_id[0] = p1.id;
    cycle();
    settle();
    expected_drops += 1;
    lookup(pc[1], hist[1], 0, o);
    case_check(o.conf == p1.conf, "an update won against a confidence clear on its tag macro");
    o.actual = o.prediction;
    result_now(o, o.actual);
    retire_now(q1);
    retire_now(o);
    settle();

    // two updates to different words of one macro, of which lane 1 is written
    lookup(pc[3], hist[3], 0, r1);
    lookup(pc[1], hist[1], 0, p1);
    r1.actual = r1.prediction;
    p1.actual = p1.prediction;
    result_now(r1, r1.actual);
    result_now(p1, p1.actual);
    stage.rob_valid[0] = 1;
    stage.rob_id[0] = r1.id;
    stage.rob_valid[1] = 1;
    stage.rob_id[1] = p1.id;
    cycle();
    settle();
    expected_drops += 2 + ((r1.bl_hit && p1.bl_hit && r1.bl_way == p1.bl_way) ? 1 : 0);
    lookup(pc[3], hist[3], 0, o);
    case_check(o.conf == r1.conf, "the older update to a busy macro was written");
    o.actual = o.prediction;
    result_now(o, o.actual);
    retire_now(o);
    settle();

    // two clears of one word count once
    lookup(pc[0], hist[0], 0, s1);
    lookup(pc[0], hist[0], 0, s2);
    s1.actual = s1.prediction + 64'd1;
    s2.actual = s2.prediction + 64'd2;
    stage.lsu_valid[0] = 1;
    stage.lsu_id[0] = s1.id;
    stage.lsu_value[0] = s1.actual;
    stage.lsu_valid[1] = 1;
    stage.lsu_id[1] = s2.id;
    stage.lsu_value[1] = s2.actual;
    cycle();
    settle();

    // clears of two words of one macro, where lane 1 is dropped and its confidence stays 7
    lookup(pc[4], hist[4], 0, t1);
    lookup(pc[3], hist[3], 0, t2);
    case_check(t1.comp == t2.comp && t1.index != t2.index, "the two clears do not meet on one tag macro");
    case_check(t1.used, "the load for the dropped clear is not at confidence 7");
    t1.actual = t1.prediction + 64'd3;
    t2.actual = t2.prediction + 64'd5;
    stage.lsu_valid[0] = 1;
    stage.lsu_id[0] = t2.id;
    stage.lsu_value[0] = t2.actual;
    stage.lsu_valid[1] = 1;
    stage.lsu_id[1] = t1.id;
    stage.lsu_value[1] = t1.actual;
    cycle();
    settle();
    expected_drops += 1;
    lookup(pc[4], hist[4], 0, o);
    case_check(o.used, "a dropped confidence clear was written");
    o.actual = o.prediction;
    result_now(o, o.actual);

    retire_now(s1);
    retire_now(s2);
    retire_now(t1);
    retire_now(t2);
    retire_now(o);
    settle();
    reg_read_check(3, status_after);
    case_check(status_after[31:16] - status_before[31:16] == expected_drops,
               $sformatf("STATUS counted %0d dropped writes, expected %0d", status_after[31:16] - status_before[31:16],
                         expected_drops));
    case_end();
  endtask

  // gap 0 sends both results at one edge, lane 1 compared with lane 0's value
  task case_second_result(int gap);
    logic [63:0] pc, hist;
    cvp_load o;
    cvp_load z;
    cvp_load y;
    int squashes_before;
    case_begin($sformatf("second_result_gap_%0d", gap));
    fresh_load(1, pc, hist);
    train(pc, hist, 64'h77_0000, 64'd16, 10, o);
    lookup(pc, hist, 0, z);
    case_check(z.used, "the load is not used");
    squashes_before = seen_squashes;
    if (gap == 0) begin
      stage.lsu_valid[0] = 1;
      stage.lsu_id[0] = z.id;
      stage.lsu_value[0] = z.prediction;
      stage.lsu_valid[1] = 1;
      stage.lsu_id[1] = z.id;
      stage.lsu_value[1] = z.prediction + 64'd16;
      cycle();
    end else begin
      result_now(z, z.prediction);
      if (gap > 1)
        cycles(gap - 1);
      result_now(z, z.prediction + 64'd16);
    end
    settle();
    case_check(seen_squashes == squashes_before + 1, "the second result was not compared with the first");
    retire_now(z);
    settle();

    // a mismatch followed by a result equal to it, and the entry keeps the last outcome
    run_once(pc, hist, z.prediction + 64'd16 + 64'd16, o);
    run_once(pc, hist, o.actual + 64'd16, o);
    lookup(pc, hist, 0, z);
    squashes_before = seen_squashes;
    result_now(z, z.prediction + 64'd5);
    cycles(gap + 1);
    result_now(z, z.prediction + 64'd5);
    retire_now(z);
    settle();
    case_check(seen_squashes == squashes_before + (z.used ? 1 : 0), "a result equal to the stored value squashed");
    lookup(pc, hist, 0, y);
    case_check(y.comp == z.comp && y.conf == 0 && y.prediction == z.value + {{40{z.stride[23]}}, z.stride},
               "the entry did not keep the outcome of the last result");
    y.actual = y.prediction;
    result_now(y, y.actual);
    retire_now(y);
    settle();
    case_end();
  endtask

  // retires that come before the result free the entry and train nothing
  task case_retire_before_result();
    logic [63:0] pc, hist;
    logic [63:0] pc_a, hist_a, pc_b, hist_b;
    cvp_load o;
    cvp_load x;
    cvp_load y;
    cvp_load a;
    cvp_load b;
    int squashes_before;
    case_begin("retire_before_result");
    fresh_load(0, pc, hist);
    train(pc, hist, 64'h6_0000, 64'd8, 10, o);
    case_check(o.used, "training did not reach confidence 7");

    // a used load retired unverified, then a late mismatching result for its free id
    lookup(pc, hist, 0, x);
    retire_now(x);
    settle();
    case_check(model.live[x.id] == null, "the retire did not free the entry");
    squashes_before = seen_squashes;
    stage.lsu_valid[0] = 1;
    stage.lsu_id[0] = x.id;
    stage.lsu_value[0] = x.prediction + 64'd3;
    cycle();
    settle();
    case_check(seen_squashes == squashes_before, "a result after the retire raised a squash");
    lookup(pc, hist, 0, y);
    case_check(y.prediction == x.prediction && y.conf == x.conf && y.useful == x.useful && y.used,
               "the provider was trained by a retire without a result");
    y.actual = y.prediction + 64'd8;
    result_now(y, y.actual);
    retire_now(y);
    settle();

    // two loads without a provider retired together, one on each lane with the other's result at that edge
    for (int lane = 0; lane < 2; lane++) begin
      fresh_load(1, pc_a, hist_a);
      fresh_load(1, pc_b, hist_b);
      lookup(pc_a, hist_a, 64'h70 + 64'(lane), a);
      lookup(pc_b, hist_b, 64'h90 + 64'(lane), b);
      if (lane == 0) begin
        stage.lsu_valid[0] = 1;
        stage.lsu_id[0] = b.id;
        stage.lsu_value[0] = b.actual;
      end else begin
        stage.lsu_valid[0] = 1;
        stage.lsu_id[0] = a.id;
        stage.lsu_value[0] = a.actual;
      end
      stage.rob_valid[0] = 1;
      stage.rob_id[0] = a.id;
      stage.rob_valid[1] = 1;
      stage.rob_id[1] = b.id;
      cycle();
      settle();
      lookup(pc_a, hist_a, 0, a);
      lookup(pc_b, hist_b, 0, b);
      case_check(a.hit == (lane == 1) && b.hit == (lane == 0),
                 $sformatf("lane %0d: a retire without a result allocated an entry", 1 - lane));
      a.actual = a.prediction;
      b.actual = b.prediction;
      result_now(a, a.actual);
      result_now(b, b.actual);
      retire_now(a);
      retire_now(b);
      settle();
    end
    case_end();
  endtask

  task run_hazards();
    power_on();
    set_deterministic();
    manual_mode();
    case_retire_after_mismatch(0);
    case_retire_after_mismatch(1);
    case_younger_mispredicts_first();
    case_clear_in_flight(0);
    case_clear_in_flight(1);
    case_write_priorities();
    case_second_result(0);
    case_second_result(1);
    case_second_result(3);
    case_retire_before_result();
    check_counters();
  endtask

  // flushes, a full buffer and free ids

  task case_full_buffer();
    cvp_load loads [$];
    cvp_load late;
    cvp_load o;
    int untracked;
    int freed;
    case_begin("full_buffer_and_wrap");
    // fill every entry, then three more loads
    for (int i = 0; i < N + 3; i += 2) begin
      stage_load(0, random_pc(0), 64'(i), 64'(i));
      stage_load(1, random_pc(1), 64'(i), 64'(i));
      cycle();
      foreach (accepted_now[k])
        loads.push_back(accepted_now[k]);
    end
    cycles(7);
    untracked = 0;
    foreach (loads[i]) begin
      if (!loads[i].tracked)
        untracked++;
      else if (i > 0)
        case_check(loads[i].id == (loads[0].id + i) % N, "ids are not allocated in order");
    end
    case_check(untracked == loads.size() - N, $sformatf("%0d untracked loads, expected %0d", untracked,
                                                         loads.size() - N));
    for (int i = 0; i < N; i++) begin
      loads[i].actual = loads[i].prediction;
      result_now(loads[i], loads[i].actual);
    end

    // a retire frees its entry for a load accepted at the same edge
    freed = loads[0].id;
    stage.rob_valid[0] = 1;
    stage.rob_id[0] = loads[0].id;
    stage_load(0, random_pc(0), 64'h1, 0);
    cycle();
    o = accepted_now[0];
    stage_load(0, random_pc(0), 64'h2, 0);
    cycle();
    late = accepted_now[0];
    wait_answered(late);
    case_check(o.tracked && o.id == freed, "the entry freed by a retire was not taken at the same edge");
    case_check(!late.tracked, "a load was tracked in a full buffer");

    // a flush of the oldest entry while full frees everything
    o.actual = o.prediction;
    result_now(o, o.actual);
    stage.flush = 1;
    stage.flush_id = loads[1].id;
    stage_load(0, random_pc(1), 64'h3, 0);
    cycle();
    late = accepted_now[0];
    wait_answered(late);
    case_check(late.tracked && late.id == loads[1].id, "a flush of the full buffer did not free every entry");
    case_check(model.live_count() == 1, "entries survived a flush of the full buffer");
    late.actual = late.prediction;
    result_now(late, late.actual);
    retire_now(late);
    settle();

    // ids wrap while loads stream
    auto_mode(0, 4, 0, 4);
    for (int i = 0; i < 3 * N; i++)
      offer(random_pc($urandom_range(0, 1)), {$urandom, $urandom}, i, 0);
    drain();
    manual_mode();
    case_end();
  endtask

  task case_flush_lookups_in_flight();
    cvp_load p [4];
    cvp_load q [$];
    cvp_load r;
    logic [63:0] pc, hist;
    int f;
    case_begin("flush_cancels_lookups_in_flight");
    fresh_load(0, pc, hist);
    for (int i = 0; i < 4; i++) begin
      lookup(pc, hist, 64'h100 + i, p[i]);
      result_now(p[i], p[i].actual);
    end

    // lookups accepted at f - 4 to f - 1, a flush of p[2] at f, an older retire and a new load with it
    stage_load(0, random_pc(0), 64'h11, 0);
    cycle();
    q.push_back(accepted_now[0]);
    stage_load(0, random_pc(0), 64'h12, 0);
    stage_load(1, random_pc(0), 64'h13, 0);
    cycle();
    foreach (accepted_now[i])
      q.push_back(accepted_now[i]);
    cycle();
    stage_load(0, random_pc(0), 64'h14, 0);
    stage_load(1, random_pc(1), 64'h15, 0);
    cycle();
    foreach (accepted_now[i])
      q.push_back(accepted_now[i]);
    f = next_edge();
    stage.flush = 1;
    stage.flush_id = p[2].id;
    stage.rob_valid[0] = 1;
    stage.rob_id[0] = p[0].id;
    stage_load(0, random_pc(1), 64'h17, 0);
    cycle();
    r = accepted_now[0];
    cycles(8);
    foreach (q[i]) begin
      case_check(q[i].accept_edge >= f - 4, "a lookup was accepted too early for the case");
      if (q[i].answer_edge > f + 1)
        case_check(q[i].answered && !q[i].tracked, $sformatf("the lookup of edge %0d survived the flush of edge %0d",
                                                             q[i].accept_edge, f));
      else
        case_check(q[i].answered && q[i].tracked, "the lookup answered at the edge after the flush lost its answer");
    end
    case_check(r.tracked && r.id == p[2].id, "the load at the flush edge did not take the flushed id");
    case_check(model.live[p[0].id] == null && model.live[p[1].id] != null, "the retire at the flush edge was lost");

    r.actual = r.prediction;
    result_now(r, r.actual);
    retire_now(p[1]);
    retire_now(r);
    settle();

    // a flush of a free id is ignored
    stage.flush = 1;
    stage.flush_id = (r.id + 5) % N;
    cycle();
    lookup(pc, hist, 0, r);
    case_check(r.tracked && r.id == (p[2].id + 1) % N, "a flush of a free id changed the allocation");
    r.actual = r.prediction;
    result_now(r, r.actual);
    retire_now(r);
    settle();
    case_end();
  endtask

  task case_late_and_free_results();
    logic [63:0] pc, hist;
    cvp_load o;
    cvp_load f [4];
    cvp_load n [3];
    cvp_load y;
    int squashes_before;
    case_begin("late_and_free_results");
    fresh_load(1, pc, hist);
    train(pc, hist, 64'hA000, 64'd8, 10, o);

    // f[2] gets its result at the edge before the flush that removes it, and a load at the flush edge
    // takes its id. The result of f[3] is never sent.
    for (int i = 0; i < 4; i++)
      lookup(pc, hist, 0, f[i]);
    f[0].actual = f[0].prediction;
    f[1].actual = f[1].prediction;
    result_now(f[0], f[0].actual);
    result_now(f[1], f[1].actual);
    squashes_before = seen_squashes;
    f[2].actual = f[2].prediction + 64'd12;
    result_now(f[2], f[2].actual);
    stage.flush = 1;
    stage.flush_id = f[2].id;
    stage_load(0, pc, hist, 0);
    cycle();
    n[0] = accepted_now[0];
    for (int i = 1; i < 3; i++)
      lookup(pc, hist, 0, n[i]);
    case_check(seen_squashes == squashes_before + (f[2].used ? 1 : 0), "the flushed load's squash was lost");
    case_check(n[0].id == f[2].id && n[1].id == f[3].id, "new loads did not reuse the flushed ids");
    squashes_before = seen_squashes;
    n[0].actual = n[0].prediction;
    n[1].actual = n[1].prediction + 64'd4;
    n[2].actual = n[2].prediction;
    for (int i = 0; i < 3; i++)
      result_now(n[i], n[i].actual);
    settle();
    case_check(seen_squashes == squashes_before + (n[1].used ? 1 : 0), "the new owners of reused ids went unverified");
    retire_now(f[0]);
    retire_now(f[1]);
    for (int i = 0; i < 3; i++)
      retire_now(n[i]);
    settle();

    // a result for an id that was just retired, and for one never allocated, is ignored
    for (int k = 0; k < 10; k++)
      run_once(pc, hist, 64'hB000 + 64'(k) * 8, o);
    case_check(o.used, "the load is not used");
    squashes_before = seen_squashes;
    stage.lsu_valid[0] = 1;
    stage.lsu_id[0] = o.id;
    stage.lsu_value[0] = o.actual + 64'd99;
    stage.lsu_valid[1] = 1;
    stage.lsu_id[1] = (o.id + 17) % N;
    stage.lsu_value[1] = 64'd99;
    cycle();
    settle();
    case_check(seen_squashes == squashes_before, "a result for a free id raised a squash");
    lookup(pc, hist, 64'hB000 + 10 * 8, y);
    case_check(y.used, "a result for a free id cleared the confidence");
    result_now(y, y.actual);
    retire_now(y);
    settle();
    case_end();
  endtask

  task run_flush();
    power_on();
    set_deterministic();
    manual_mode();
    case_full_buffer();
    case_flush_lookups_in_flight();
    case_late_and_free_results();

    case_begin("flush_traffic");
    make_loads(5);
    second_result_percent = 2;
    free_result_percent = 5;
    for (int p = 0; p < 6; p++) begin
      auto_mode(0, 10, (p % 2 == 0) ? 30 : 0, (p % 2 == 0) ? 90 : 4);
      random_phase(300, 90, 70, 1);
      random_phase(100, 90, 70, 1);
    end
    drain();
    check_counters();
    case_check(model.stat_flushes >= 8, "too few flushes took effect");
    case_end();
  endtask

  // register port

  task run_registers();
    logic [31:0] seen;
    logic [31:0] patterns [3];
    power_on();

    case_begin("register_reset_values");
    for (int addr = 0; addr < 16; addr++)
      reg_read_check(addr, seen);
    case_end();

    case_begin("register_access");
    patterns[0] = 32'hFFFF_FFFF;
    patterns[1] = 32'h5A5A_A5A5;
    patterns[2] = 32'h0000_0000;
    foreach (patterns[i])
      for (int addr = 0; addr < 16; addr++) begin
        reg_write_task(addr, patterns[i] ^ (32'h0101_0101 * addr));
        reg_read_check(addr, seen);
      end
    reg_write_task(0, 32'hAAAA_9874);
    reg_write_task(1, 32'hFFFF_FFFF);
    reg_write_task(2, 32'h0000_0081);
    for (int addr = 0; addr < 16; addr++)
      reg_read_check(addr, seen);
    case_end();

    // the requester lowers reg_req a few cycles after reg_ack rises
    case_begin("register_request_held");
    for (int hold = 1; hold <= 3; hold++) begin
      reg_write_task(2, 32'h0000_0031 + 32'(hold) * 32'h10, hold);
      reg_read_check(2, seen, hold);
      reg_read_check(3, seen, hold);
    end
    reg_write_task(2, 32'h0000_0081);
    case_end();

    // traffic keeps running while the register port alone is reset
    case_begin("register_port_reset_in_traffic");
    make_loads(10);
    auto_mode(0, 8, 0, 6);
    begin
      bit done;
      done = 0;
      fork
        begin
          logic [31:0] value;
          int request_edge;
          int ack_edge;
          // an access abandoned by the reset before its acknowledge, and one abandoned with reg_ack high
          for (int abandoned = 0; abandoned < 2; abandoned++) begin
            int waited;
            @(negedge vif.reg_clk);
            vif.reg_req = 1;
            vif.reg_write = 0;
            vif.reg_addr = 4;
            -> vif.drive;
            waited = 0;
            do begin
              @(negedge vif.reg_clk);
              waited++;
            end while (abandoned == 1 && vif.reg_ack !== 1'b1 && waited < 1000);
            #1.0;
            vif.reg_rst_n = 0;
            -> vif.drive;
            #0.05;
            if (vif.reg_ack !== 1'b0)
              bench_error("reg_ack did not fall at once with reg_rst_n");
            @(negedge vif.reg_clk);
            vif.reg_req = 0;
            vif.reg_addr = 0;
            -> vif.drive;
            repeat (4)
              @(negedge vif.reg_clk);
            if (abandoned == 0) begin
              vif.reg_rst_n = 1;
              -> vif.drive;
              repeat (4)
                @(negedge vif.reg_clk);
            end
          end

          // a request raised while the port is in reset is not taken
          vif.reg_req = 1;
          vif.reg_write = 1;
          vif.reg_addr = 2;
          vif.reg_wdata = 32'h0000_0030;
          -> vif.drive;
          repeat (8)
            @(negedge vif.reg_clk);
          vif.reg_req = 0;
          vif.reg_write = 0;
          vif.reg_addr = 0;
          vif.reg_wdata = 0;
          -> vif.drive;
          repeat (4)
            @(negedge vif.reg_clk);

          // the first request after release, raised with it, is served
          vif.reg_rst_n = 1;
          -> vif.drive;
          reg_access(0, 2, 0, value, request_edge, ack_edge, 1);
          if (value !== model.control)
            bench_error($sformatf("CONTROL read %h after the register port reset, expected %h", value,
                                  model.control));
          done = 1;
        end
      join_none
      while (!done) begin
        if (offers.size() < 3)
          offer_load($urandom_range(0, LOADS - 1), 85);
        cycle();
      end
    end
    drain();
    check_counters();
    case_end();

    // an access started in core reset completes after it, on the reset values
    case_begin("register_access_in_core_reset");
    reg_write_task(2, 32'h0000_0021);
    begin
      bit done;
      done = 0;
      reset_action = RESET_ASSERT;
      cycle();
      fork
        begin
          reg_write_task(1, 32'h1234_5678);
          done = 1;
        end
      join_none
      for (int i = 0; i < 40; i++) begin
        case_check(vif.reg_ack === 1'b0, "reg_ack rose while the core was in reset");
        cycle();
      end
      case_check(!done, "a register write completed during the core reset");
      reset_action = RESET_RELEASE;
      cycle();
      while (!done)
        cycle();
      wait_ready();
    end
    reg_read_check(1, seen);
    reg_read_check(2, seen);
    reg_read_check(0, seen);
    case_end();
  endtask

  // tap and memory BIST

  task train_some(int count);
    make_loads(0);
    auto_mode(1, 4, 0, 3);
    for (int i = 0; i < count; i++)
      offer_load(i % LOADS, 100);
    drain();
    manual_mode();
  endtask

  task check_tables_clear();
    cvp_load o;
    int hits;
    hits = 0;
    for (int i = 0; i < 8; i++) begin
      lookup(load_pc[i], load_hist[i][0], 0, o);
      if (o.hit || o.prediction != 0)
        hits++;
      o.actual = 64'd5;
      result_now(o, o.actual);
      retire_now(o);
    end
    settle();
    case_check(hits == 0, "a lookup hit after memory BIST and its table clear");
  endtask

  task tap_sequence(int what);
    case (what)
      0: begin
        tap_reset();
        tap_read_idcode_after_reset();
        tap_read_idcode();
        tap_check_bypass(IR_BYPASS);
        tap_check_bypass(4'b0000);
        tap_check_bypass(4'b0010);
        tap_check_bypass(4'b0111);
        tap_check_bypass(4'b1010);
        tap_pause_states();
      end
      1: begin
        logic [29:0] status;
        tap_read_status(status);
        if (status !== 30'd0)
          bench_error($sformatf("MBIST_STATUS %h before any run, expected 0", status));
      end
      2: begin
        tap_reset_in_scan();
      end
      3: begin
        tap_write_start(0, 0, 0);
      end
      default: ;
    endcase
  endtask

  task run_mbist();
    int cycles_seen;
    logic [31:0] seen;
    power_on();

    case_begin("tap_instructions");
    tap_sequence(0);
    tap_sequence(1);
    case_end();

    case_begin("mbist_pass");
    train_some(300);
    begin
      bit done;
      done = 0;
      fork
        begin
          tap_mbist_run(0, cycles_seen);
          done = 1;
        end
      join_none
      while (model.state != STATE_BIST && !done)
        cycle();
      cycles(500);
      reg_read_check(3, seen);
      while (!done)
        cycle();
      wait_ready();
      $display("memory BIST: ren_ready low from edge %0d to edge %0d, %0d cycles", model.bist_fall, model.bist_rise,
               model.bist_rise - model.bist_fall);
    end
    mbist_cycles_figure = cycles_seen;
    check_tables_clear();
    $display("memory BIST: %0d core cycles from the Update-DR of the start bit to the first Capture-DR showing done",
             cycles_seen);
    case_check(cycles_seen >= MARCH_CYCLES && cycles_seen <= 2000, "memory BIST took too long");
    case_end();

    case_begin("tap_reset_in_traffic");
    make_loads(10);
    auto_mode(0, 6, 0, 4);
    for (int i = 0; i < 40; i++)
      offer_load($urandom_range(0, LOADS - 1), 85);
    begin
      bit done;
      done = 0;
      fork
        begin
          tap_reset_in_scan();
          done = 1;
        end
      join_none
      while (!done) begin
        if (offers.size() < 3)
          offer_load($urandom_range(0, LOADS - 1), 85);
        cycle();
      end
    end
    drain();
    case_end();

    case_begin("tap_reset_during_mbist");
    manual_mode();
    begin
      bit done;
      done = 0;
      fork
        begin
          logic [29:0] status;
          logic [3:0] captured;
          tap_write_start(1, 0, 1);
          tap_read_status(status);
          if (status[0] !== 1'b0)
            bench_error("MBIST_STATUS still shows done after a new run started");
          tap_reset();
          tap_write_start(0, 0, 0);
          tap_ir(IR_MBIST_STATUS, captured);
          do
            tap_read_status(status);
          while (status[0] !== 1'b1 && model.state == STATE_BIST);
          repeat (4)
            tap_move(0);
          tap_read_status(status);
          if (status !== 30'd1)
            bench_error($sformatf("MBIST_STATUS %h after a run across a tap reset", status));
          done = 1;
        end
      join_none
      while (!done)
        cycle();
      wait_ready();
    end
    case_end();

    case_begin("mbist_in_traffic");
    make_loads(10);
    auto_mode(0, 6, 0, 4);
    begin
      bit done;
      done = 0;
      fork
        begin
          tap_write_start(1, 0, 1);
          done = 1;
        end
      join_none
      while (!done || model.bist_armed || model.state != STATE_RUN) begin
        if (offers.size() < 3 && model.state == STATE_RUN && !model.bist_armed)
          offer_load($urandom_range(0, LOADS - 1), 85);
        cycle();
      end
    end
    drain();
    reg_read_check(3, seen);
    check_tables_clear();
    case_end();

    // one bit stuck at 1 in a value macro and one stuck at 0 in a blacklist macro, then a clean run
    case_begin("mbist_stuck_bits");
    manual_mode();
    cvp_macro_fault_pkg::hold_stuck(9, 5, 41, 1);
    cvp_macro_fault_pkg::hold_stuck(26, 37, 5, 0);
    begin
      bit done;
      done = 0;
      fork
        begin
          logic [27:0] faulty;
          faulty = '0;
          faulty[9] = 1;
          faulty[26] = 1;
          tap_mbist_faulty_run(faulty, cycles_seen);
          cvp_macro_fault_pkg::release_all();
          tap_mbist_run(1, cycles_seen);
          done = 1;
        end
      join_none
      while (!done)
        cycle();
      wait_ready();
    end
    check_tables_clear();
    case_end();
  endtask

  task tap_reset_in_scan();
    logic [31:0] value;
    logic [3:0] captured;
    tap_ir_check(IR_IDCODE);
    tap_move(1);
    tap_move(0);
    tap_move(0);
    repeat (10)
      tap_move(0);
    tap_reset();
    tap_dr(32, 0, value);
    if (value !== IDCODE_VALUE)
      bench_error($sformatf("IDCODE %h right after the tap reset", value));
    // the reset cleared the start bit left at 1 by the last run
    tap_write_start(0, 0, 0);
  endtask

  // rst_n falls in the cycle that ends with the writes of two retires, one in each bank, whose providers are
  // components 1, 3 and 5 in turn, so that every macro has a write at the first edge of some reset
  task case_core_reset_meets_writes();
    bit met [MACROS];
    int count;
    case_begin("core_reset_meets_writes");
    manual_mode();
    foreach (met[m])
      met[m] = 0;
    for (int c = 1; c <= 5; c += 2) begin
      logic [63:0] pc [2];
      logic [63:0] hist [2];
      cvp_load o [2];
      int write_edge;

      // the bank 1 load shares the way 0 blacklist entry of the bank 0 load and takes way 1
      do begin
        fresh_load(0, pc[0], hist[0]);
        pc[1] = pc[0] ^ 64'h204;
        hist[1] = {$urandom, $urandom};
      end while (!load_is_fresh(pc[1], hist[1]));

      // every value differs from the prediction, so each instance allocates one component higher
      for (int k = 0; k < c; k++)
        for (int b = 0; b < 2; b++)
          run_once(pc[b], hist[b], {$urandom, $urandom}, o[b]);
      for (int b = 0; b < 2; b++) begin
        lookup(pc[b], hist[b], {$urandom, $urandom}, o[b]);
        case_check(o[b].comp == c, $sformatf("the bank %0d load's provider is %0d, expected %0d", b, o[b].comp, c));
        result_now(o[b], o[b].actual);
      end
      for (int b = 0; b < 2; b++) begin
        stage.rob_valid[b] = 1;
        stage.rob_id[b] = o[b].id;
      end
      cycle();

      write_edge = o[0].retire_edge + UPDATE_WRITE;
      while (next_edge() < write_edge)
        cycle();
      find_due_writes(write_edge);
      foreach (met[m])
        met[m] |= due_writes[m];
      reset_action = RESET_ASSERT;
      cycle();
      cycles(25);
      reset_action = RESET_RELEASE;
      cycle();
      wait_ready();
    end
    count = 0;
    foreach (met[m])
      count += met[m];
    case_check(count == MACROS, $sformatf("a reset met writes on %0d of %0d macros", count, MACROS));
    case_end();
  endtask

  // power-up with tck stopped, and the core reset in traffic and in memory BIST

  task run_reset();
    int cycles_seen;
    logic [31:0] seen;

    case_begin("power_up_tck_stopped");
    power_on();
    make_loads(10);
    auto_mode(0, 6, 0, 4);
    for (int i = 0; i < 1500; i++) begin
      if (offers.size() < 3)
        offer_load($urandom_range(0, LOADS - 1), 85);
      cycle();
    end
    drain();
    reg_read_check(3, seen);
    case_check(seen[1:0] == 2'b01, "STATUS does not show ready tables without BIST");
    case_end();

    vif.tck_running = 1;
    tap_state = TAP_RESET;
    case_begin("tap_after_tck_starts");
    tap_sequence(0);
    tap_sequence(1);
    case_end();

    case_begin("core_reset_in_traffic");
    reg_write_task(2, 32'h0000_0051);
    auto_mode(0, 6, 0, 4);
    garbage_in_reset = 1;
    // rst_n falls first in the cycle after an answer with none due, then in a cycle that ends with one due
    for (int pulse = 0; pulse < 2; pulse++) begin
      for (int i = 0; i < 300 || (pulse == 0 ? answered_now.size() == 0 || model.answer_at(next_edge(), 0) != null
                                           : model.answer_at(next_edge(), 0) == null); i++) begin
        if (offers.size() < 3 && (i < 300 || pulse == 1))
          offer_load($urandom_range(0, LOADS - 1), 85);
        cycle();
      end
      reset_action = RESET_ASSERT;
      cycle();
      cycles(25);
      if (pulse == 0) begin
        reset_action = RESET_RELEASE;
        cycle();
        garbage_in_reset = 0;
        wait_ready();
        garbage_in_reset = 1;
      end
    end
    reset_action = RESET_RELEASE;
    cycle();
    garbage_in_reset = 0;
    make_loads(10);
    for (int i = 0; i < 4; i++)
      offer_load(i, 100);
    while (model.state != STATE_RUN)
      cycle();
    case_check(accepted_now.size() > 0, "the first cycle with ren_ready high accepted nothing");
    if (accepted_now.size() > 0)
      case_check(accepted_now[0].id == 0, "the first id after the reset is not 0");
    for (int i = 0; i < 600; i++) begin
      if (offers.size() < 3)
        offer_load($urandom_range(0, LOADS - 1), 85);
      cycle();
    end
    drain();
    for (int addr = 0; addr < 5; addr++)
      reg_read_check(addr, seen);
    tap_sequence(2);
    case_end();

    case_core_reset_meets_writes();

    case_begin("tap_in_core_reset");
    manual_mode();
    reset_action = RESET_ASSERT;
    cycle();
    tap_state = TAP_RESET;
    begin
      bit done;
      done = 0;
      fork
        begin
          logic [3:0] captured;
          logic [31:0] value;
          tap_move(0);
          tap_ir(IR_MBIST_CTRL, captured);
          tap_dr(1, 1, value);
          tap_dr(1, 0, value);
          tap_dr(1, 1, value);
          done = 1;
        end
      join_none
      while (!done)
        cycle();
    end
    reset_action = RESET_RELEASE;
    cycle();
    wait_ready();
    cycles(1600);
    tap_state = TAP_RESET;
    tap_sequence(3);
    reg_read_check(3, seen);
    case_check(seen[1:0] == 2'b01, "memory BIST ran after a start written in core reset");
    case_end();

    case_begin("core_reset_in_mbist");
    train_some(200);
    begin
      bit started;
      started = 0;
      fork
        begin
          tap_write_start(1, 0, 1);
          started = 1;
        end
      join_none
      while (!started)
        cycle();
    end
    while (model.state != STATE_BIST)
      cycle();
    cycles(400);
    reg_read_check(3, seen);
    case_check(seen[1:0] == 2'b10, "STATUS does not show memory BIST running");
    reset_action = RESET_ASSERT;
    cycle();
    tap_state = TAP_RESET;
    cycles(10);
    reset_action = RESET_RELEASE;
    cycle();
    wait_ready();
    cycles(1500);
    reg_read_check(3, seen);
    case_check(seen[1:0] == 2'b01, "memory BIST was not aborted by the core reset");
    tap_sequence(1);
    tap_mbist_run(0, cycles_seen);
    wait_ready();
    mbist_cycles_figure = cycles_seen;
    check_tables_clear();
    case_end();

    // the reset synchronizers are bypassed in test mode, and a reset must then span two edges of each clock
    case_begin("test_mode_reset_bypass");
    vif.test_mode = 1;
    -> vif.drive;
    cycles(4);
    reset_action = RESET_ASSERT;
    cycle();
    cycles(60);
    reset_action = RESET_RELEASE;
    cycle();
    wait_ready();
    tap_sequence(3);
    reg_read_check(3, seen);
    case_check(seen[1:0] == 2'b01, "STATUS does not show ready tables without BIST after the reset in test mode");
    @(negedge vif.reg_clk);
    vif.reg_rst_n = 0;
    -> vif.drive;
    repeat (3)
      @(negedge vif.reg_clk);
    vif.reg_rst_n = 1;
    -> vif.drive;
    reg_read_check(2, seen);
    make_loads(10);
    auto_mode(0, 6, 0, 4);
    for (int i = 0; i < 800; i++) begin
      if (offers.size() < 3)
        offer_load($urandom_range(0, LOADS - 1), 85);
      cycle();
    end
    drain();
    check_counters();
    manual_mode();
    vif.test_mode = 0;
    -> vif.drive;
    reset_action = RESET_ASSERT;
    cycle();
    cycles(60);
    reset_action = RESET_RELEASE;
    cycle();
    wait_ready();
    case_end();
  endtask

  task engine();
    forever begin
      @(negedge vif.clk);
      edge_count++;
      engine_cycle();
      -> vif.engine_done;
    end
  endtask

  task reg_monitor();
    forever begin
      @(negedge vif.reg_clk);
      if (!powering_up) begin
        if (vif.reg_rst_n === 1'b0 && vif.reg_ack !== 1'b0)
          bench_error("reg_ack is high while reg_rst_n is asserted");
        if (vif.reg_ack === 1'b0 && vif.reg_rdata !== 32'd0)
          bench_error($sformatf("reg_rdata is %h while reg_ack is low", vif.reg_rdata));
        if ($isunknown(vif.reg_ack))
          bench_error("reg_ack is unknown");
      end
    end
  endtask

  task run();
    edge_count = 0;
    powering_up = 1;
    errors = 0;
    error_limit = 200;
    case_fails = 0;
    case_errors = 0;
    reset_action = RESET_NONE;
    garbage_in_reset = 0;
    macro_reset_before = 0;
    macro_judge_from = 1 << 30;
    lsu_auto = 0;
    rob_auto = 0;
    offer_auto = 0;
    offer_pairs = 1;
    lsu_delay_min = 1;
    lsu_delay_max = 4;
    rob_delay_min = 0;
    rob_delay_max = 3;
    second_result_percent = 0;
    free_result_percent = 0;
    unverified_retire_percent = 0;
    max_prediction_latency = 0;
    max_squash_latency = 0;
    seen_predictions = 0;
    seen_squashes = 0;
    window_from = 1 << 30;
    window_to = 1 << 30;
    window_predictions = 0;
    window_results = 0;
    window_retires = 0;
    free_results_sent = 0;
    second_results_sent = 0;
    mbist_cycles_figure = 0;
    tap_state = TAP_RESET;
    tap_update_time = 0.0;
    tap_capture_time = 0.0;
    tap_arm_on_update = 0;
    tap_stepping = 0;
    vif.tck_running = 1;

    vif.rst_n = 1;
    vif.reg_rst_n = 1;
    vif.ren_valid = 0;
    vif.ren_pc_0 = 0;
    vif.ren_pc_1 = 0;
    vif.ren_hist_0 = 0;
    vif.ren_hist_1 = 0;
    vif.lsu_valid = 0;
    vif.lsu_id_0 = 0;
    vif.lsu_id_1 = 0;
    vif.lsu_value_0 = 0;
    vif.lsu_value_1 = 0;
    vif.rob_valid = 0;
    vif.rob_id_0 = 0;
    vif.rob_id_1 = 0;
    vif.rob_level_0 = 0;
    vif.rob_level_1 = 0;
    vif.rob_flush = 0;
    vif.rob_flush_id = 0;
    vif.reg_req = 0;
    vif.reg_write = 0;
    vif.reg_addr = 0;
    vif.reg_wdata = 0;
    vif.tms = 1;
    vif.tdi = 0;
    vif.test_mode = 0;
    -> vif.drive;

    model = new(N);
    stage = new();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    if (test_name == "reset")
      vif.tck_running = 0;
    fork
      engine();
      reg_monitor();
      tap_monitor();
    join_none
    cycle();
    $display("run %s, seed %0d, %0d tracking entries, core clock %0.3f ns", test_name, seed, N, vif.clk_period);
    case (test_name)
      "workload": run_workload();
      "random": run_random();
      "pairs": run_pairs();
      "hazards": run_hazards();
      "flush": run_flush();
      "registers": run_registers();
      "mbist": run_mbist();
      "reset": run_reset();
      default: bench_error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  endtask

  function new(virtual cvp_bench_if bus);
    vif = bus;
  endfunction

endclass

module coriander_tb;

  cvp_bench_if bus ();
  cvp_bench    bench;
  logic         clk;
  logic         reg_clk;
  logic         tck;

  // The bench's writes reach the design through copies made when the bench raises drive. Driven
  // through continuous assignments from the interface, the design missed input changes in Verilator.
  logic         rst_n = 1'b1;
  logic [1:0]   ren_valid = '0;
  logic         ren_ready;
  logic [63:0]  ren_pc_0 = '0;
  logic [63:0]  ren_pc_1 = '0;
  logic [63:0]  ren_hist_0 = '0;
  logic [63:0]  ren_hist_1 = '0;
  logic [1:0]   prd_valid;
  logic [1:0]   prd_tracked;
  logic [1:0]   prd_use;
  logic [6:0]   prd_id_0;
  logic [6:0]   prd_id_1;
  logic [63:0]  prd_value_0;
  logic [63:0]  prd_value_1;
  logic [1:0]   lsu_valid = '0;
  logic [6:0]   lsu_id_0 = '0;
  logic [6:0]   lsu_id_1 = '0;
  logic [63:0]  lsu_value_0 = '0;
  logic [63:0]  lsu_value_1 = '0;
  logic [1:0]   lsu_squash;
  logic [6:0]   lsu_squash_id_0;
  logic [6:0]   lsu_squash_id_1;
  logic [1:0]   rob_valid = '0;
  logic [6:0]   rob_id_0 = '0;
  logic [6:0]   rob_id_1 = '0;
  logic [1:0]   rob_level_0 = '0;
  logic [1:0]   rob_level_1 = '0;
  logic         rob_flush = '0;
  logic [6:0]   rob_flush_id = '0;
  logic         reg_rst_n = 1'b1;
  logic         reg_req = '0;
  logic         reg_write = '0;
  logic [3:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         tms = 1'b1;
  logic         tdi = '0;
  logic         tdo;
  logic         test_mode = '0;
  logic         scan_en;
  logic [23:0]  scan_in;
  logic [23:0]  scan_out;

  assign bus.clk = clk;
  assign bus.reg_clk = reg_clk;
  assign bus.tck = tck;
  assign bus.ren_ready = ren_ready;
  assign bus.prd_valid = prd_valid;
  assign bus.prd_tracked = prd_tracked;
  assign bus.prd_use = prd_use;
  assign bus.prd_id_0 = prd_id_0;
  assign bus.prd_id_1 = prd_id_1;
  assign bus.prd_value_0 = prd_value_0;
  assign bus.prd_value_1 = prd_value_1;
  assign bus.lsu_squash = lsu_squash;
  assign bus.lsu_squash_id_0 = lsu_squash_id_0;
  assign bus.lsu_squash_id_1 = lsu_squash_id_1;
  assign bus.reg_ack = reg_ack;
  assign bus.reg_rdata = reg_rdata;
  assign bus.tdo = tdo;

  always @(bus.drive) begin
    rst_n = bus.rst_n;
    ren_valid = bus.ren_valid;
    ren_pc_0 = bus.ren_pc_0;
    ren_pc_1 = bus.ren_pc_1;
    ren_hist_0 = bus.ren_hist_0;
    ren_hist_1 = bus.ren_hist_1;
    lsu_valid = bus.lsu_valid;
    lsu_id_0 = bus.lsu_id_0;
    lsu_id_1 = bus.lsu_id_1;
    lsu_value_0 = bus.lsu_value_0;
    lsu_value_1 = bus.lsu_value_1;
    rob_valid = bus.rob_valid;
    rob_id_0 = bus.rob_id_0;
    rob_id_1 = bus.rob_id_1;
    rob_level_0 = bus.rob_level_0;
    rob_level_1 = bus.rob_level_1;
    rob_flush = bus.rob_flush;
    rob_flush_id = bus.rob_flush_id;
    reg_rst_n = bus.reg_rst_n;
    reg_req = bus.reg_req;
    reg_write = bus.reg_write;
    reg_addr = bus.reg_addr;
    reg_wdata = bus.reg_wdata;
    tms = bus.tms;
    tdi = bus.tdi;
    test_mode = bus.test_mode;
  end

  assign scan_en = 1'b0;
  assign scan_in = '0;

  coriander dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .ren_valid       (ren_valid),
    .ren_ready       (ren_ready),
    .ren_pc_0        (ren_pc_0),
    .ren_pc_1        (ren_pc_1),
    .ren_hist_0      (ren_hist_0),
    .ren_hist_1      (ren_hist_1),
    .prd_valid       (prd_valid),
    .prd_tracked     (prd_tracked),
    .prd_use         (prd_use),
    .prd_id_0        (prd_id_0),
    .prd_id_1        (prd_id_1),
    .prd_value_0     (prd_value_0),
    .prd_value_1     (prd_value_1),
    .lsu_valid       (lsu_valid),
    .lsu_id_0        (lsu_id_0),
    .lsu_id_1        (lsu_id_1),
    .lsu_value_0     (lsu_value_0),
    .lsu_value_1     (lsu_value_1),
    .lsu_squash      (lsu_squash),
    .lsu_squash_id_0 (lsu_squash_id_0),
    .lsu_squash_id_1 (lsu_squash_id_1),
    .rob_valid       (rob_valid),
    .rob_id_0        (rob_id_0),
    .rob_id_1        (rob_id_1),
    .rob_level_0     (rob_level_0),
    .rob_level_1     (rob_level_1),
    .rob_flush       (rob_flush),
    .rob_flush_id    (rob_flush_id),
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .tck             (tck),
    .tms             (tms),
    .tdi             (tdi),
    .tdo             (tdo),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // core clock from +period_ns, the others fixed and unrelated to it
  initial begin
    int period_ps;
    bus.clk_period = 0.909;
    void'($value$plusargs("period_ns=%f", bus.clk_period));
    period_ps = $rtoi(bus.clk_period * 1000.0 + 0.5);
    bus.clk_high = ((period_ps + 1) / 2) / 1000.0;
    bus.clk_low = (period_ps - (period_ps + 1) / 2) / 1000.0;
    clk = 0;
    #0.137;
    forever begin
      clk = 1;
      #(bus.clk_high);
      clk = 0;
      #(bus.clk_low);
    end
  end

  initial begin
    reg_clk = 0;
    #3.413;
    forever begin
      reg_clk = 1;
      #5.0;
      reg_clk = 0;
      #5.0;
    end
  end

  initial begin
    tck = 0;
    #7.271;
    forever begin
      if (bus.tck_running) begin
        tck = 1;
        #10.0;
        tck = 0;
        #10.0;
      end else begin
        #1.0;
      end
    end
  end

  initial begin
    bench = new(bus);
    bench.run();
  end

  // watchdog
  initial begin
    #200000.0;
    $display("watchdog: the run did not finish within 200 us");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
