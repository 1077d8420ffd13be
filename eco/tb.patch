--- a/tb/coriander_tb.sv
+++ b/tb/coriander_tb.sv
@@ -286,6 +286,14 @@
     results_before = model.stat_results;
     retires_before = model.stat_retires;
     accepted_now.delete();
+    if (model.bits_write_open && vif.reg_ack === 1'b1)
+      model.control_write_end();
+    for (int k = 0; k < 2; k++) begin
+      if (stage.lsu_valid[k] && model.unsettled(stage.lsu_id[k]))
+        bench_error($sformatf("result for id %0d before the disable bits of its lookup were known", stage.lsu_id[k]));
+      if (stage.rob_valid[k] && model.unsettled(stage.rob_id[k]))
+        bench_error($sformatf("retire of id %0d before the disable bits of its lookup were known", stage.rob_id[k]));
+    end
     find_due_reads(t);
     find_due_writes(t);
     model.step(t, stage, vif.ren_ready === 1'b1);
@@ -358,6 +366,7 @@
     logic [6:0] id_seen [2];
     logic [63:0] value_seen [2];
     logic [6:0] squash_id_seen [2];
+    cvp_load due [2];
     int expect_ready;
 
     id_seen[0] = vif.prd_id_0;
@@ -376,13 +385,27 @@
 
     answered_now.delete();
     for (int k = 0; k < 2; k++) begin
-      cvp_load o;
-      o = model.answer_at(t, k);
+      due[k] = model.answer_at(t, k);
       // an answer that was due may still show in the first edge after rst_n falls
       if (t == model.optional_edge && vif.prd_valid[k])
         foreach (model.optional_answers[i])
           if (model.optional_answers[i].answer_edge == t && model.optional_answers[i].answer_lane == k)
-            o = model.optional_answers[i];
+            due[k] = model.optional_answers[i];
+    end
+
+    // a load accepted during a CONTROL write is held to the disable bits that its answer shows
+    for (int k = 0; k < 2; k++)
+      if (due[k] != null && vif.prd_valid[k])
+        model.settle_bits(due[k], value_seen[k], vif.prd_use[k]);
+    model.settle_open();
+    if (model.bits_reversed > 0) begin
+      bench_error("a lookup applied the old disable bits after an earlier lookup had applied the new ones");
+      model.bits_reversed = 0;
+    end
+
+    for (int k = 0; k < 2; k++) begin
+      cvp_load o;
+      o = due[k];
       check_answer(t, k, o, vif.prd_valid[k], vif.prd_tracked[k], vif.prd_use[k], id_seen[k], value_seen[k]);
       if (o != null && vif.prd_valid[k]) begin
         int latency;
@@ -755,6 +778,8 @@
     vif.reg_addr = 4'(addr);
     vif.reg_wdata = data;
     -> vif.drive;
+    if (write && addr == 2)
+      model.control_write_begin(data);
     request_edge = edge_count;
     waited = 0;
     do begin
@@ -2706,6 +2731,544 @@
     case_end();
   endtask
 
+  // component disable bits, CONTROL bits 13:8
+
+  function logic [5:0] component_bit(int c);
+    return 6'd1 << (c - 1);
+  endfunction
+
+  function logic [5:0] only_enabled(int c);
+    return ~component_bit(c);
+  endfunction
+
+  function logic [5:0] components_above(int c);
+    return 6'(6'h3F << c);
+  endfunction
+
+  task set_disabled(logic [5:0] disabled);
+    reg_write_task(2, {18'd0, disabled, model.control[7:0]});
+  endtask
+
+  task complete(cvp_load o, logic [63:0] actual);
+    o.actual = actual;
+    result_now(o, actual);
+    retire_now(o);
+    settle();
+  endtask
+
+  task case_control_disable_field();
+    logic [31:0] seen;
+    case_begin("control_disable_field");
+    reg_read_check(2, seen);
+    case_check(seen[13:8] == 6'd0, "the disable bits are not 0 after reset");
+    for (int c = 1; c <= 6; c++) begin
+      reg_write_task(2, 32'h0000_0081 | (32'd1 << (7 + c)));
+      reg_read_check(2, seen);
+      case_check(seen == (32'h0000_0081 | (32'd1 << (7 + c))),
+                 $sformatf("CONTROL read %h with component %0d disabled", seen, c));
+    end
+    reg_write_task(2, 32'hFFFF_FFFF);
+    reg_read_check(2, seen);
+    case_check(seen == 32'h0000_3FF1, $sformatf("CONTROL read %h after writing all ones", seen));
+    reg_write_task(2, 32'h0000_3F00);
+    reg_read_check(2, seen);
+    reg_write_task(2, 32'h0000_2A51);
+    for (int addr = 0; addr < 5; addr++)
+      reg_read_check(addr, seen);
+    reg_write_task(2, 32'h0000_1561);
+    reg_read_check(2, seen);
+    case_check(seen == 32'h0000_1561, "writing the disable bits changed the enable bit or the threshold");
+
+    // a write to any other register leaves the bits
+    for (int addr = 0; addr < 16; addr++)
+      if (addr != 2) begin
+        reg_write_task(addr, 32'hFFFF_EAFF);
+        reg_read_check(2, seen);
+        case_check(seen == 32'h0000_1561, $sformatf("a write to register %0d changed CONTROL to %h", addr, seen));
+      end
+    case_end();
+  endtask
+
+  // x owns a young entry in c and a confident one in c - 1, and y, which shares every index of x under
+  // another tag, owns useful entries above c
+  task case_component_disabled(int c, bit bank);
+    logic [63:0] pc_x, hist_x, pc_y;
+    logic [63:0] first_value;
+    logic [63:0] base;
+    cvp_load o;
+    int squashes_before;
+    case_begin($sformatf("component_%0d_disabled_bank_%0d", c, bank));
+    do begin
+      fresh_load(bank, pc_x, hist_x);
+      pc_y = pc_x ^ 64'h408;
+    end while (!load_is_fresh(pc_y, hist_x));
+
+    first_value = {$urandom, $urandom};
+    set_disabled(only_enabled(c));
+    run_once(pc_x, hist_x, first_value, o);
+    for (int k = c + 1; k <= 6; k++) begin
+      set_disabled(only_enabled(k));
+      run_once(pc_y, hist_x, 64'h5000 + 64'(k), o);
+      run_once(pc_y, hist_x, 64'h5000 + 64'(k), o);
+      case_check(o.comp == k && o.index == table_index(pc_x, hist_x, k),
+                 $sformatf("y did not settle in component %0d", k));
+    end
+    base = 64'h0000_0C00_0000_0000 + (64'(c) << 32) + (64'(bank) << 40);
+    if (c > 1) begin
+      set_disabled(only_enabled(c - 1));
+      train(pc_x, hist_x, base, 64'd24, 9, o);
+    end
+
+    // c alone disabled: c - 1 provides, and the entry of x in c is never seen
+    set_disabled(component_bit(c));
+    if (c > 1) begin
+      run_once(pc_x, hist_x, base + 9 * 24, o);
+      case_check(o.comp == c - 1 && o.used && o.prediction == o.actual,
+                 $sformatf("provider %0d, used %0b, expected a correct used prediction of component %0d", o.comp,
+                           o.used, c - 1));
+    end
+
+    // every enabled component above the provider is useful and the one above c decays
+    squashes_before = seen_squashes;
+    lookup(pc_x, hist_x, 0, o);
+    complete(o, o.prediction + 64'd5);
+    case_check(o.comp == c - 1, $sformatf("provider %0d, expected %0d", o.comp, c - 1));
+    case_check(seen_squashes == squashes_before + (c > 1 ? 1 : 0),
+               "a used mismatch of the provider below c gave no squash");
+    if (c < 6)
+      case_check(o.alloc_valid && o.alloc_decay && o.alloc_comp == c + 1,
+                 $sformatf("target %0d (valid %0b, decay %0b), expected a decay of %0d", o.alloc_comp, o.alloc_valid,
+                           o.alloc_decay, c + 1));
+    else
+      case_check(!o.alloc_valid, "a target was chosen with component 6 disabled above provider 5");
+
+    // c + 1 has lost its usefulness and is allocated past c
+    lookup(pc_x, hist_x, 0, o);
+    complete(o, o.prediction + 64'd77);
+    if (c < 6) begin
+      case_check(o.alloc_valid && !o.alloc_decay && o.alloc_comp == c + 1,
+                 $sformatf("target %0d (valid %0b, decay %0b), expected an allocation of %0d", o.alloc_comp,
+                           o.alloc_valid, o.alloc_decay, c + 1));
+      lookup(pc_x, hist_x, 0, o);
+      complete(o, o.prediction);
+      case_check(o.comp == c + 1, $sformatf("provider %0d after the allocation, expected %0d", o.comp, c + 1));
+    end else begin
+      case_check(o.comp == 5 && !o.alloc_valid, "provider 5 allocated with component 6 disabled");
+    end
+
+    // the entry of x in c was neither trained nor replaced while disabled
+    set_disabled(components_above(c));
+    lookup(pc_x, hist_x, 0, o);
+    case_check(o.comp == c && o.prediction == first_value && o.conf == 0,
+               $sformatf("component %0d gave %h from provider %0d, expected %h", c, o.prediction, o.comp,
+                         first_value));
+    complete(o, first_value);
+    set_disabled(6'd0);
+    case_end();
+  endtask
+
+  // loads looked up with c enabled train as recorded after c is disabled
+  task case_tracked_across_write(int c);
+    logic [63:0] pc_x, hist_x, pc_z, hist_z;
+    logic [63:0] base;
+    cvp_load x [4];
+    cvp_load z;
+    cvp_load o;
+    int squashes_before;
+    case_begin($sformatf("component_%0d_disabled_with_loads_tracked", c));
+    fresh_load(c % 2, pc_x, hist_x);
+    base = 64'h0000_0D00_0000_0000 + (64'(c) << 32);
+    set_disabled(only_enabled(c));
+    train(pc_x, hist_x, base, 64'd16, 9, o);
+    fresh_load(1 - c % 2, pc_z, hist_z);
+    if (c > 1) begin
+      set_disabled(only_enabled(c - 1));
+      run_once(pc_z, hist_z, 64'h4242, o);
+      run_once(pc_z, hist_z, 64'h4242, o);
+    end
+    set_disabled(6'd0);
+
+    for (int i = 0; i < 3; i++) begin
+      lookup(pc_x, hist_x, 0, x[i]);
+      case_check(x[i].comp == c && x[i].used, $sformatf("x was not predicted from component %0d with use", c));
+    end
+    lookup(pc_z, hist_z, 0, z);
+    case_check(z.comp == c - 1 && z.alloc_valid && !z.alloc_decay && z.alloc_comp == c,
+               $sformatf("z has provider %0d and target %0d, expected %0d and %0d", z.comp, z.alloc_comp, c - 1, c));
+
+    set_disabled(component_bit(c));
+    lookup(pc_x, hist_x, 0, x[3]);
+    case_check(!x[3].hit && x[3].prediction == 0, "the disabled component still provided");
+
+    squashes_before = seen_squashes;
+    result_now(x[0], x[0].prediction);
+    result_now(x[1], x[1].prediction + 64'd9);
+    result_now(x[2], x[2].prediction);
+    result_now(z, z.prediction + 64'd3);
+    result_now(x[3], 64'h99);
+    retire_now(x[0]);
+    retire_now(x[1]);
+    retire_now(x[2]);
+    retire_now(z);
+    retire_now(x[3]);
+    settle();
+    case_check(seen_squashes == squashes_before + 1,
+               "the used mismatch of a load of the disabled component gave no squash");
+    case_check(x[2].marked, "the clear of the disabled component did not mark the other loads");
+
+    set_disabled(components_above(c));
+    lookup(pc_x, hist_x, 0, o);
+    case_check(o.comp == c && o.conf == 0 && o.prediction == x[2].prediction + 64'd16,
+               $sformatf("component %0d was not trained by its tracked loads (provider %0d, conf %0d)", c, o.comp,
+                         o.conf));
+    complete(o, o.prediction);
+    lookup(pc_z, hist_z, 0, o);
+    case_check(o.comp == c, "z did not allocate the disabled component that its lookup chose");
+    complete(o, o.prediction);
+    set_disabled(6'd0);
+    case_end();
+  endtask
+
+  // with every component disabled nothing provides or is trained, and the accuracy counter stays
+  task case_all_disabled();
+    logic [63:0] pc_x, hist_x, pc_y, hist_y;
+    logic [63:0] base;
+    logic [31:0] status_before;
+    logic [31:0] status_after;
+    cvp_load o;
+    cvp_load pair [2];
+    int squashes_before;
+    int tries;
+    case_begin("all_components_disabled");
+    // x's accuracy counter, which other loads share, must end its training at 15 to see a halving
+    tries = 0;
+    do begin
+      fresh_load(0, pc_x, hist_x);
+      tries++;
+    end while (model.acc[accuracy_index(pc_x)] != 4'd15 && tries < 1000);
+    case_check(tries < 1000, "no accuracy counter is at 15");
+    fresh_load(1, pc_y, hist_y);
+    base = 64'h0000_0E00_0000_0000;
+    train(pc_x, hist_x, base, 64'd40, 10, o);
+    case_check(o.comp == 2 && o.used, "training did not reach confidence 7 in component 2");
+
+    reg_read_check(3, status_before);
+    squashes_before = seen_squashes;
+    reg_write_task(2, 32'h0000_3FC1);
+    // the register port returns on its own clock, which may meet a core edge
+    cycle();
+    for (int i = 0; i < 3; i++) begin
+      stage_load(0, pc_x, hist_x, 0);
+      stage_load(1, pc_y, hist_y, 0);
+      cycle();
+      case_check(accepted_now.size() == 2, "the pair was not accepted");
+      pair[0] = accepted_now[0];
+      pair[1] = accepted_now[1];
+      wait_answered(pair[1]);
+      foreach (pair[k])
+        case_check(!pair[k].hit && !pair[k].alloc_valid && pair[k].prediction == 0 && !pair[k].used,
+                   "a lookup found a provider or a target with every component disabled");
+      stage.lsu_valid[0] = 1;
+      stage.lsu_id[0] = pair[0].id;
+      stage.lsu_value[0] = base + 64'(i);
+      stage.lsu_valid[1] = 1;
+      stage.lsu_id[1] = pair[1].id;
+      stage.lsu_value[1] = 64'h77 + 64'(i);
+      cycle();
+      stage.rob_valid[0] = 1;
+      stage.rob_id[0] = pair[0].id;
+      stage.rob_valid[1] = 1;
+      stage.rob_id[1] = pair[1].id;
+      cycle();
+      settle();
+    end
+    case_check(seen_squashes == squashes_before, "a load squashed with every component disabled");
+    reg_read_check(3, status_after);
+    case_check(status_after[31:16] == status_before[31:16],
+               "table writes were dropped with every component disabled");
+
+    reg_write_task(2, 32'h0000_00C1);
+    lookup(pc_x, hist_x, 0, o);
+    case_check(o.comp == 2 && o.used && o.prediction == base + 10 * 40,
+               "the loads retired with every component disabled trained the tables or the accuracy counter");
+    complete(o, o.prediction);
+    lookup(pc_y, hist_y, 0, o);
+    case_check(!o.hit, "a load retired with every component disabled allocated an entry");
+    complete(o, o.prediction);
+    set_deterministic();
+    case_end();
+  endtask
+
+  // results and retires, two a cycle in order, of the tracked loads
+  task complete_all(cvp_load loads [$]);
+    cvp_load tracked [$];
+    foreach (loads[i])
+      if (loads[i].tracked)
+        tracked.push_back(loads[i]);
+    for (int i = 0; i < tracked.size(); i += 2) begin
+      for (int k = 0; k < 2 && i + k < tracked.size(); k++) begin
+        stage.lsu_valid[k] = 1;
+        stage.lsu_id[k] = tracked[i + k].id;
+        stage.lsu_value[k] = tracked[i + k].actual;
+      end
+      cycle();
+    end
+    for (int i = 0; i < tracked.size(); i += 2) begin
+      for (int k = 0; k < 2 && i + k < tracked.size(); k++) begin
+        stage.rob_valid[k] = 1;
+        stage.rob_id[k] = tracked[i + k].id;
+      end
+      cycle();
+    end
+    settle();
+  endtask
+
+  // Loads are offered in every cycle while CONTROL changes, so that some take the old bits and some the new,
+  // and the first load after reg_ack rises must take the new. Each x tells the bits from its answer. A z differs
+  // only in its allocation target, and takes the bits of the x that read at its edge.
+  task case_write_in_traffic(int c);
+    logic [63:0] pc_x, hist_x, pc_z, hist_z;
+    logic [63:0] base;
+    logic [5:0] bits_after;
+    cvp_load loads [$];
+    cvp_load o;
+    case_begin("disable_write_in_traffic");
+    fresh_load(0, pc_x, hist_x);
+    base = 64'h0000_0F00_0000_0000;
+    set_disabled(only_enabled(c));
+    train(pc_x, hist_x, base, 64'd8, 9, o);
+    fresh_load(1, pc_z, hist_z);
+    set_disabled(only_enabled(c - 1));
+    run_once(pc_z, hist_z, 64'h33, o);
+    run_once(pc_z, hist_z, 64'h33, o);
+
+    for (int direction = 0; direction < 2; direction++) begin
+      bit done;
+      logic [63:0] old_value;
+      logic [63:0] new_value;
+      int old_count;
+      int new_count;
+      set_disabled(only_enabled(c - 1));
+      run_once(pc_x, hist_x, 64'h5555_0000_0000 + 64'(direction), o);
+      run_once(pc_x, hist_x, 64'h5555_0000_0000 + 64'(direction), o);
+      set_disabled(direction == 0 ? 6'd0 : component_bit(c));
+      bits_after = direction == 0 ? component_bit(c) : 6'd0;
+
+      loads.delete();
+      done = 0;
+      fork
+        begin
+          set_disabled(bits_after);
+          done = 1;
+        end
+      join_none
+      for (int i = 0; !done; i++) begin
+        stage_load(0, pc_x, hist_x, 0);
+        if (i % 4 == 0)
+          stage_load(1, pc_z, hist_z, 0);
+        cycle();
+        foreach (accepted_now[k])
+          loads.push_back(accepted_now[k]);
+      end
+      cycles(8);
+
+      case_check(model.bits_old_loads > 0 && model.bits_new_loads > 0,
+                 $sformatf("%0d loads of the write took the old bits and %0d the new, expected some of each",
+                           model.bits_old_loads, model.bits_new_loads));
+      case_check(model.first_after_write != null && model.first_after_write.accept_edge == model.write_end_edge
+                 && model.first_after_write.disabled == bits_after, "no load was accepted right after reg_ack rose");
+      foreach (loads[i])
+        case_check(loads[i].answered && loads[i].other == null, "a load of the write was left with both outcomes");
+
+      // x as component c predicts, z always wrong
+      new_value = 0;
+      old_value = 0;
+      old_count = 0;
+      new_count = 0;
+      foreach (loads[i]) begin
+        if (loads[i].during_write && loads[i].disabled == bits_after)
+          new_count++;
+        else if (loads[i].during_write)
+          old_count++;
+      end
+      foreach (loads[i])
+        if (loads[i].pc == pc_x) begin
+          if (loads[i].disabled == bits_after)
+            new_value = loads[i].prediction;
+          else
+            old_value = loads[i].prediction;
+        end
+      case_check(new_value != old_value, "the old and the new bits gave x the same prediction");
+      foreach (loads[i])
+        loads[i].actual = (loads[i].pc == pc_x) ? (direction == 0 ? old_value : new_value)
+                                                : loads[i].prediction + 64'd3;
+      complete_all(loads);
+      $display("disable write in traffic: %0d loads, %0d during the write with the old bits and %0d with the new",
+               loads.size(), old_count, new_count);
+      $display("disable write in traffic: %0d told by their own answer, the first after reg_ack at edge %0d",
+               model.bits_old_loads + model.bits_new_loads, model.first_after_write.accept_edge);
+    end
+
+    set_disabled(components_above(c) | component_bit(c - 1));
+    lookup(pc_x, hist_x, 0, o);
+    case_check(o.comp == c, "x lost its entry in the component that was switched");
+    complete(o, o.prediction);
+    set_disabled(6'd0);
+    case_end();
+  endtask
+
+  // new loads are held back while CONTROL changes, and those in flight carry on
+  task write_disabled_in_traffic(logic [5:0] disabled);
+    bit done;
+    bit offering;
+    offering = offer_auto;
+    offer_auto = 0;
+    done = 0;
+    fork
+      begin
+        set_disabled(disabled);
+        done = 1;
+      end
+    join_none
+    while (!done)
+      cycle();
+    offer_auto = offering;
+  endtask
+
+  task case_disable_random_traffic();
+    case_begin("disable_bits_in_random_traffic");
+    make_loads(10);
+    second_result_percent = 3;
+    free_result_percent = 2;
+    for (int p = 0; p < 8; p++) begin
+      auto_mode(0, 2 + 3 * (p % 3), 0, 1 + 4 * (p % 2));
+      offer_pairs = 1;
+      random_phase(150, 80, 50, p % 3 == 1);
+      write_disabled_in_traffic(p == 5 ? 6'h3F : 6'($urandom_range(0, 63)));
+      random_phase(150, 80, 50, 0);
+    end
+    write_disabled_in_traffic(6'd0);
+    drain();
+    manual_mode();
+    second_result_percent = 0;
+    free_result_percent = 0;
+    check_counters();
+    case_end();
+  endtask
+
+  // the core reset clears the bits, and the register port's reset keeps them
+  task case_disable_bits_reset();
+    logic [63:0] pc, hist;
+    logic [31:0] seen;
+    cvp_load o;
+    case_begin("disable_bits_reset");
+    fresh_load(0, pc, hist);
+    run_once(pc, hist, 64'h2468, o);
+    run_once(pc, hist, 64'h2468, o);
+    case_check(o.comp == 1, "the load did not settle in component 1");
+
+    // another load of the same accuracy counter takes it to 0, and the core reset must raise it to 15 again
+    for (int i = 0; i < 5; i++)
+      run_once(pc ^ 64'h108, hist, {$urandom, $urandom}, o);
+    case_check(accuracy_index(pc ^ 64'h108) == accuracy_index(pc) && model.acc[accuracy_index(pc)] == 4'd0,
+               "the accuracy counter did not fall to 0");
+    set_disabled(6'h15);
+
+    @(negedge vif.reg_clk);
+    vif.reg_rst_n = 0;
+    -> vif.drive;
+    repeat (3)
+      @(negedge vif.reg_clk);
+    vif.reg_rst_n = 1;
+    -> vif.drive;
+    reg_read_check(2, seen);
+    case_check(seen[13:8] == 6'h15, "the register port's reset changed the disable bits");
+    lookup(pc, hist, 0, o);
+    case_check(!o.hit, "component 1 provided after the register port's reset");
+    complete(o, o.prediction);
+
+    reset_action = RESET_ASSERT;
+    cycle();
+    cycles(10);
+    reset_action = RESET_RELEASE;
+    cycle();
+    wait_ready();
+    reg_read_check(2, seen);
+    case_check(seen == 32'h0000_0081, "CONTROL is not at its reset value after the core reset");
+    run_once(pc, hist, 64'h2468, o);
+    run_once(pc, hist, 64'h2468, o);
+    case_check(o.comp == 1, "component 1 was not used after the core reset");
+
+    // with the threshold at 15 the load is used only if its counter came back at 15 and never fell
+    set_deterministic();
+    reg_write_task(2, 32'h0000_00F1);
+    for (int i = 0; i < 7; i++)
+      run_once(pc, hist, 64'h2468, o);
+    lookup(pc, hist, 0, o);
+    case_check(o.used, "the accuracy counter was not at 15 after the core reset");
+    complete(o, o.prediction);
+    set_deterministic();
+    case_end();
+  endtask
+
+  // memory BIST tests, and the table clear after it zeroes, the macros of disabled components as before
+  task case_mbist_with_components_disabled();
+    logic [27:0] faulty;
+    int cycles_seen;
+    bit done;
+    case_begin("mbist_with_components_disabled");
+    tap_reset();
+    train_some(150);
+    set_disabled(6'h3F);
+    cvp_macro_fault_pkg::hold_stuck(4, 70, 17, 1);
+    cvp_macro_fault_pkg::hold_stuck(21, 3, 60, 0);
+    faulty = '0;
+    faulty[4] = 1;
+    faulty[21] = 1;
+    done = 0;
+    fork
+      begin
+        logic [29:0] status;
+        real start_time;
+        tap_write_start(1, 0, 1);
+        start_time = tap_update_time;
+        tap_read_status(status);
+        tap_poll_done(start_time, cycles_seen);
+        tap_read_status(status);
+        if (status !== {faulty, 2'b11})
+          bench_error($sformatf("MBIST_STATUS %h with every component disabled, expected %h", status, {faulty, 2'b11}));
+        done = 1;
+      end
+    join_none
+    while (!done)
+      cycle();
+    wait_ready();
+    cvp_macro_fault_pkg::release_all();
+    set_disabled(6'd0);
+    cycle();
+    check_tables_clear();
+    case_end();
+  endtask
+
+  task run_disable();
+    power_on();
+    case_control_disable_field();
+    set_deterministic();
+    manual_mode();
+    for (int c = 1; c <= 6; c++) begin
+      case_component_disabled(c, 0);
+      case_component_disabled(c, 1);
+    end
+    for (int c = 1; c <= 6; c++)
+      case_tracked_across_write(c);
+    case_all_disabled();
+    case_write_in_traffic(6);
+    case_disable_random_traffic();
+    case_mbist_with_components_disabled();
+    case_disable_bits_reset();
+    check_counters();
+  endtask
+
   // tap and memory BIST
 
   task train_some(int count);
@@ -3284,6 +3847,7 @@
       "registers": run_registers();
       "mbist": run_mbist();
       "reset": run_reset();
+      "disable": run_disable();
       default: bench_error($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
--- a/tb/cvp_ref_model.sv
+++ b/tb/cvp_ref_model.sv
@@ -124,6 +124,13 @@
     bit          marked;
     logic [63:0] prediction;
 
+    // component disable bits that the lookup applies; during a CONTROL write either value may apply
+    logic [5:0]  disabled;
+    logic [5:0]  disabled_other;
+    bit          bits_open;
+    bit          during_write;
+    cvp_load     other;
+
     logic [63:0] value;
     bit          got_result;
     bit          mismatch;
@@ -225,6 +232,21 @@
     logic [31:0] control;
     logic [31:0] lfsr;
 
+    // a CONTROL write that changes the disable bits, from the request until reg_ack rises
+    logic [5:0]  disabled_now;
+    logic [5:0]  disabled_old;
+    logic [5:0]  disabled_new;
+    bit          bits_write_open;
+    bit          watch_first_load;
+    int          write_end_edge;
+    cvp_load     first_after_write;
+    cvp_load     open_loads [$];
+    int          bits_new_from;
+    int          bits_old_until;
+    int          bits_old_loads;
+    int          bits_new_loads;
+    int          bits_reversed;
+
     cvp_load     live [];
     bit          flushed_free [];
     int          tail;
@@ -284,6 +306,11 @@
 
     function new(int track_entries);
       entries = track_entries;
+      bits_write_open = 0;
+      watch_first_load = 0;
+      disabled_new = '0;
+      bits_new_from = 1 << 30;
+      bits_old_until = -1;
       live = new[entries];
       flushed_free = new[entries];
       clear_statistics();
@@ -344,6 +371,12 @@
       prob_zero = 32'hAAAA_9874;
       prob_stride = 32'hFFFF_FFFF;
       control = 32'h0000_0081;
+      disabled_now = '0;
+      // a write held through the reset lands on the reset values
+      disabled_old = '0;
+      if (bits_write_open && disabled_new == '0)
+        bits_write_open = 0;
+      open_loads.delete();
       lfsr = 32'd1;
       for (int i = 0; i < entries; i++) begin
         live[i] = null;
@@ -455,11 +488,103 @@
       case (addr)
         0: prob_zero = data;
         1: prob_stride = data;
-        2: control = data & 32'h0000_00F1;
+        2: begin
+          control = data & 32'h0000_3FF1;
+          disabled_now = data[13:8];
+          bits_write_open = 0;
+        end
         default: ;
       endcase
     endfunction
 
+    // the bench raised reg_req for a CONTROL write
+    function void control_write_begin(logic [31:0] data);
+      if (data[13:8] == disabled_now)
+        return;
+      bits_write_open = 1;
+      disabled_old = disabled_now;
+      disabled_new = data[13:8];
+      bits_new_from = 1 << 30;
+      bits_old_until = -1;
+      bits_old_loads = 0;
+      bits_new_loads = 0;
+      first_after_write = null;
+    endfunction
+
+    // reg_ack was high before this edge, so every later load takes the new bits
+    function void control_write_end();
+      if (!bits_write_open)
+        return;
+      bits_write_open = 0;
+      disabled_now = disabled_new;
+      watch_first_load = 1;
+      write_end_edge = last_edge + 1;
+    endfunction
+
+    function bit unsettled(int id);
+      return live[id] != null && live[id].other != null;
+    endfunction
+
+    function void choose_bits(cvp_load o, bit take_new);
+      cvp_load alternative;
+      alternative = o.other;
+      o.other = null;
+      if (take_new) begin
+        if (o.hit)
+          stat_hits--;
+        if (o.used)
+          stat_used--;
+        copy_snapshot(o, alternative);
+        if (o.hit)
+          stat_hits++;
+        if (o.used)
+          stat_used++;
+        o.disabled = o.disabled_other;
+        bits_new_loads++;
+        if (o.read_edge < bits_new_from)
+          bits_new_from = o.read_edge;
+      end else begin
+        bits_old_loads++;
+        if (o.read_edge > bits_old_until)
+          bits_old_until = o.read_edge;
+      end
+      if (bits_old_until >= bits_new_from)
+        bits_reversed++;
+    endfunction
+
+    // loads whose answer fitted both values follow a load that read at the same edge or on the far side
+    function void settle_open();
+      for (int i = open_loads.size() - 1; i >= 0; i--) begin
+        cvp_load o;
+        o = open_loads[i];
+        if (o.other != null && o.read_edge >= bits_new_from)
+          choose_bits(o, 1);
+        else if (o.other != null && o.read_edge <= bits_old_until)
+          choose_bits(o, 0);
+        if (o.other == null)
+          open_loads.delete(i);
+      end
+    endfunction
+
+    // the answer of a load accepted during the write tells which bits its lookup applied
+    function void settle_bits(cvp_load o, logic [63:0] value_seen, bit use_seen);
+      bit fits_old;
+      bit fits_new;
+      if (o.other == null)
+        return;
+      fits_old = value_seen == o.prediction && use_seen == o.used;
+      fits_new = value_seen == o.other.prediction && use_seen == o.other.used;
+      if (o.read_edge >= bits_new_from)
+        choose_bits(o, 1);
+      else if (o.read_edge <= bits_old_until)
+        choose_bits(o, 0);
+      else if (fits_new && !fits_old)
+        choose_bits(o, 1);
+      else if (!fits_new)
+        choose_bits(o, 0);
+      settle_open();
+    endfunction
+
     function int squashes_until(int t);
       int n;
       n = squash_base;
@@ -581,8 +706,11 @@
       ready_low = e + READY_AFTER_BIST_MIN;
       ready_high = e + READY_AFTER_BIST_MAX;
       foreach (lookups[i])
-        if (lookups[i].answer_edge > e)
+        if (lookups[i].answer_edge > e) begin
           lookups[i].used = 0;
+          if (lookups[i].other != null)
+            lookups[i].other.used = 0;
+        end
     endfunction
 
     // update cycle 2: random byte, probability and the accuracy counters
@@ -627,8 +755,74 @@
       end
     endfunction
 
+    function void copy_snapshot(cvp_load to, cvp_load from);
+      to.hit = from.hit;
+      to.comp = from.comp;
+      to.index = from.index;
+      to.stride = from.stride;
+      to.conf = from.conf;
+      to.useful = from.useful;
+      to.prediction = from.prediction;
+      to.alloc_valid = from.alloc_valid;
+      to.alloc_decay = from.alloc_decay;
+      to.alloc_comp = from.alloc_comp;
+      to.alloc_index = from.alloc_index;
+      to.alloc_tag = from.alloc_tag;
+      to.alloc_useful = from.alloc_useful;
+      to.used = from.used;
+      to.marked = from.marked;
+      to.value = from.value;
+    endfunction
+
+    function bit same_snapshot(cvp_load a, cvp_load b);
+      if (a.prediction != b.prediction || a.used != b.used)
+        return 0;
+      // an untracked load trains nothing
+      if (!a.tracked)
+        return 1;
+      if (a.hit != b.hit || a.alloc_valid != b.alloc_valid)
+        return 0;
+      if (a.hit && (a.comp != b.comp || a.index != b.index || a.stride != b.stride || a.conf != b.conf
+                    || a.useful != b.useful))
+        return 0;
+      if (a.alloc_valid && (a.alloc_decay != b.alloc_decay || a.alloc_comp != b.alloc_comp
+                            || a.alloc_useful != b.alloc_useful))
+        return 0;
+      return 1;
+    endfunction
+
     // lookup cycle 1 ends: the macros take the read addresses
     function void read_tables(cvp_load o, int e);
+      if (o.bits_open && o.read_edge >= bits_new_from) begin
+        o.disabled = o.disabled_other;
+        o.bits_open = 0;
+      end else if (o.bits_open && o.read_edge <= bits_old_until) begin
+        o.bits_open = 0;
+      end
+      lookup_tables(o, o.disabled);
+      if (o.bits_open) begin
+        cvp_load alternative;
+        alternative = new();
+        alternative.pc = o.pc;
+        alternative.hist = o.hist;
+        alternative.bank = o.bank;
+        alternative.tracked = o.tracked;
+        lookup_tables(alternative, o.disabled_other);
+        if (!same_snapshot(o, alternative)) begin
+          o.other = alternative;
+          open_loads.push_back(o);
+        end
+        o.bits_open = 0;
+      end
+      if (o.hit)
+        stat_hits++;
+      if (o.blacklisted)
+        stat_blacklisted++;
+      if (o.used)
+        stat_used++;
+    endfunction
+
+    function void lookup_tables(cvp_load o, logic [5:0] disabled);
       logic [6:0] index [7];
       logic [33:0] tag [7];
       logic [63:0] tag_word [7];
@@ -646,7 +840,7 @@
         tag[c] = table_tag(o.pc, o.hist, c);
         tag_word[c] = tag_mem[b][c-1][index[c]];
         value_word[c] = value_mem[b][c-1][index[c]];
-        if (tag_word[c][63] && tag_word[c][62:29] == tag[c])
+        if (!disabled[c-1] && tag_word[c][63] && tag_word[c][62:29] == tag[c])
           provider = c;
       end
 
@@ -658,7 +852,6 @@
         o.conf = tag_word[provider][28:26];
         o.useful = tag_word[provider][25:24];
         o.prediction = value_word[provider] + {{40{o.stride[23]}}, o.stride};
-        stat_hits++;
       end else begin
         o.index = 0;
         o.stride = '0;
@@ -670,17 +863,18 @@
       o.alloc_valid = 0;
       o.alloc_decay = 0;
       o.alloc_comp = 0;
-      if (provider < 6) begin
-        for (int c = provider + 1; c <= 6; c++)
-          if (!o.alloc_valid && tag_word[c][25:24] == 2'd0) begin
-            o.alloc_valid = 1;
-            o.alloc_comp = c;
-          end
-        if (!o.alloc_valid) begin
+      for (int c = provider + 1; c <= 6; c++)
+        if (!disabled[c-1] && !o.alloc_valid && tag_word[c][25:24] == 2'd0) begin
+          o.alloc_valid = 1;
+          o.alloc_comp = c;
+        end
+      for (int c = provider + 1; c <= 6; c++)
+        if (!disabled[c-1] && !o.alloc_valid) begin
           o.alloc_valid = 1;
           o.alloc_decay = 1;
-          o.alloc_comp = provider + 1;
+          o.alloc_comp = c;
         end
+      if (o.alloc_valid) begin
         o.alloc_index = index[o.alloc_comp];
         o.alloc_tag = tag[o.alloc_comp];
         o.alloc_useful = tag_word[o.alloc_comp][25:24];
@@ -708,8 +902,6 @@
       o.bl_index = bl_idx[o.bl_way];
       o.bl_count = bl_entry[o.bl_way][3:0];
       o.blacklisted = o.bl_hit && o.bl_count >= 4'd8;
-      if (o.blacklisted)
-        stat_blacklisted++;
 
       o.acc_index = accuracy_index(o.pc);
       o.acc_seen = acc[o.acc_index];
@@ -717,8 +909,6 @@
                && !o.blacklisted && control[0] && state == STATE_RUN;
       o.value = o.prediction;
       o.looked_up = 1;
-      if (o.used)
-        stat_used++;
     endfunction
 
     function void add_request(ref write_request_t requests [$], input int macro, input int addr,
@@ -889,8 +1079,13 @@
     endfunction
 
     function void mark_if_same(cvp_load o, write_request_t clear);
+      cvp_load other;
       if (o.looked_up && o.hit && o.bank == clear.bank && o.comp == clear.comp && o.index == clear.index)
         o.marked = 1;
+      other = o.other;
+      if (other != null && other.hit && other.bank == clear.bank && other.comp == clear.comp
+          && other.index == clear.index)
+        other.marked = 1;
     endfunction
 
     function void apply_flush(int e, int flush_id);
@@ -921,6 +1116,8 @@
             lookups[i].cancelled = 1;
             lookups[i].tracked = 0;
             lookups[i].used = 0;
+            if (lookups[i].other != null)
+              lookups[i].other.used = 0;
             lookups[i].id = 0;
           end
         end
@@ -989,6 +1186,14 @@
         o.answer_edge = e + LOOKUP_ANSWER + ((same_bank && k == 1) ? 1 : 0);
         o.answer_lane = same_bank ? 0 : k;
         o.sequence_number = sequence_count++;
+        o.disabled = bits_write_open ? disabled_old : disabled_now;
+        o.disabled_other = disabled_new;
+        o.bits_open = bits_write_open;
+        o.during_write = bits_write_open;
+        if (watch_first_load) begin
+          first_after_write = o;
+          watch_first_load = 0;
+        end
         if (!full && live[tail] == null) begin
           o.tracked = 1;
           o.id = tail;
