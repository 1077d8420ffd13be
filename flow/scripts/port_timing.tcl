read_db $::env(INPUT_DB)
foreach lib $::env(MODEL_LIB_FILES) {
  read_liberty $lib
}
source $::env(SETRC)
read_spef $::env(INPUT_SPEF)
read_sdc $::env(MODEL_SDC)

# A timing model counts from the clock edge at the block's own pins, with no
# slew at the inputs and a given load at the outputs. The port budgets and
# their reference pins therefore give way to zero delays, set against one
# clock at a time. The exceptions stay as in the model's constraints.
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_transition 0 [all_inputs]
set_load $::env(PORT_LOAD) $outputs
foreach clock [all_clocks] {
  unset_input_delay -clock $clock $inputs
  unset_output_delay -clock $clock $outputs
}

# input constraints
# The setup figure of an input is its latest delay to a register less the
# register's clock arrival, plus its setup time, over all registers of the
# clock. The hold figure is the register's clock arrival less the earliest
# delay, plus its hold time. The delay is taken between the first and the
# last point of the path, because the arrival at its end carries the shift
# between the launching and the capturing cycle. A top derates no setup or
# hold arc of a model, so these figures keep the derates of the constraints.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set_input_delay 0 -clock $clock $inputs
  foreach port $inputs {
    foreach {from transition} {rise_from rise fall_from fall} {
      foreach end [find_timing_paths -$from $port -to $clock -path_delay min_max \
          -group_path_count 1000000 -endpoint_path_count 1] {
        # Paths from port to port end at no register, and stand for the
        # model's combinational arcs, which are not compared.
        if {[string match output* [$end check_role]] || [$end target_clk_edge] eq "NULL"} {
          continue
        }
        set edge [expr {[[$end target_clk_edge] transition] eq "^" ? "rising" : "falling"}]
        set points [$end points]
        set delay [expr {[[lindex $points end] arrival] - [[lindex $points 0] arrival]}]
        if {[$end min_max] eq "max"} {
          set kind setup
          set figure [expr {$delay - [$end target_clk_delay] + [$end margin]}]
        } else {
          set kind hold
          set figure [expr {[$end target_clk_delay] - $delay + [$end margin]}]
        }
        # A path under a path delay exception may leave out the clock
        # arrival, which no model can follow. Its figure is kept apart.
        if {[$end is_path_delay]} {
          set kind bounded_$kind
        }
        set key [list $kind [get_name $port] $name $edge $transition]
        if {![info exists worst($key)] || $figure > $worst($key)} {
          set worst($key) $figure
        }
      }
    }
  }
  unset_input_delay -clock $clock $inputs
}

# output delays
# The delay from the launching edge at the clock pin to the output, the
# latest and the earliest, for each launching edge and output transition.
# A top derates the delay arcs of a model as it does those of every cell,
# so these figures are taken without the derates of the constraints.
unset_timing_derate
foreach clock [all_clocks] {
  set name [get_name $clock]
  set falling [lindex [$clock waveform] 1]
  set_output_delay 0 -clock $clock $outputs
  foreach port $outputs {
    foreach {from launch offset} [list rise_from rising 0.0 fall_from falling $falling] {
      foreach {to transition} {rise_to rise fall_to fall} {
        foreach end [find_timing_paths -$from $clock -$to $port -path_delay min_max \
            -group_path_count 1 -endpoint_path_count 1] {
          set kind [expr {[$end min_max] eq "max" ? "late" : "early"}]
          set figure [expr {[[lindex [$end points] end] arrival] - $offset}]
          set worst([list $kind [get_name $port] $name $launch $transition]) $figure
        }
      }
    }
  }
  unset_output_delay -clock $clock $outputs
}

# figures
set table [open $::env(OUTPUT_TABLE) w]
puts $table "# flat timing at the ports of [[ord::get_db_block] getName], corner $::env(MODEL_CORNER)"
puts $table "# constraints $::env(MODEL_SDC)"
puts $table "# input_slew_ps 0"
puts $table "# output_load_ff $::env(PORT_LOAD)"
puts $table "# derates setup hold"
foreach lib $::env(MODEL_LIB_FILES) {
  puts $table "# library [file tail $lib]"
}
foreach port [concat [all_inputs] $outputs] {
  set ports([get_name $port]) [get_property $port direction]
}
foreach port [lsort -dictionary [array names ports]] {
  puts $table "port\t$port\t$ports($port)"
}
foreach key [lsort -dictionary [array names worst]] {
  puts $table "[join $key \t]\t[format %.3f [expr {$worst($key) * 1e12}]]"
}
close $table
puts "port timing: [array size worst] figures for [array size ports] ports at the $::env(MODEL_CORNER) corner"
