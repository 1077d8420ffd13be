read_db $::env(INPUT_DB)
foreach lib $::env(CLOCK_LIB_FILES) {
  read_liberty $lib
}
source $::env(SETRC)
read_spef $::env(INPUT_SPEF)

# The port budgets count from the registers' mean arrival once the tree
# stands, as they do in the flow after the clock tree stage.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
if {[llength [all_clocks]] == 0} {
  error "clock_report: $::env(MODE_SDC) defines no clock"
}
set_propagated_clock [all_clocks]

# register latencies
# Each register is measured at its active edge, midway between its early and
# late arrival, which is how the port budgets count the clock. The macros'
# clock pins are left out.
set latency [dict create]
set clock_of [dict create]
foreach clock [all_clocks] {
  set name [get_property $clock name]
  set period [get_property $clock period]
  set registers 0
  foreach edge {rise fall} edge_time [lmap time [$clock waveform] {sta::time_sta_ui $time}] {
    foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
      set inst [get_cells -of_objects $pin]
      if {[get_property $inst is_memory] || [get_property $inst is_macro]} {
        continue
      }
      set early [get_property $pin arrival_min_$edge]
      set late [get_property $pin arrival_max_$edge]
      if {![string is double -strict $early] || ![string is double -strict $late]} {
        error "clock_report: no $edge arrival of $name at [get_full_name $pin]"
      }
      set value [expr {($early + $late) / 2.0 - $edge_time}]
      if {$value < 0 || $value >= $period} {
        error "clock_report: [get_full_name $pin] has a $name latency of $value, outside one period"
      }
      dict set latency [get_full_name $inst] $value
      dict set clock_of [get_full_name $inst] $name
      incr registers
    }
  }
  if {$registers == 0} {
    error "clock_report: $name reaches no register"
  }
}

proc report_row {label instances} {
  set values [lmap inst $instances {dict get $::latency $inst}]
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  puts [format "%-28s %9d %9.1f %9.1f %9.1f %9.1f" $label [llength $values] $mean $low $high [expr {$high - $low}]]
}

proc report_header {title} {
  puts ""
  puts $title
  puts [format "%-28s %9s %9s %9s %9s %9s" "" registers mean min max skew]
}

puts "clock report: corner $::env(CLOCK_CORNER), constraints $::env(MODE_SDC), latency in ps"

report_header "registers of each clock"
foreach clock [all_clocks] {
  set name [get_property $clock name]
  report_row $name [dict keys [dict filter $clock_of value $name]]
}

# port registers
# These are the first registers behind each input and the last in front of
# each output that the interface's budgets bind: the ends of the timed paths
# from and to its ports.
set interfaces {
  rename {ren_* prd_*}
  load_store {lsu_*}
  reorder_buffer {rob_*}
  register_port {reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata*}
  tap {tms tdi tdo}
  scan {scan_in* scan_en scan_out*}
}

report_header "port registers of each interface"
dict for {interface patterns} $interfaces {
  set members [dict create]
  set inputs [get_ports -quiet -filter "direction == input" $patterns]
  set outputs [get_ports -quiet -filter "direction == output" $patterns]
  if {[llength $inputs] + [llength $outputs] == 0} {
    error "clock_report: no port matches $patterns"
  }

  set ends {}
  if {[llength $inputs]} {
    foreach path [find_timing_paths -from $inputs -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      lappend ends [get_property $path endpoint]
    }
  }
  if {[llength $outputs]} {
    foreach path [find_timing_paths -to $outputs -group_path_count 1000000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
      lappend ends [get_property $path startpoint]
    }
  }

  foreach pin $ends {
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [get_cells -of_objects $pin]
    set inst_name [get_full_name $inst]
    if {[dict exists $clock_of $inst_name]} {
      dict set members [dict get $clock_of $inst_name] $inst_name 1
    } elseif {![get_property $inst is_memory] && ![get_property $inst is_macro]} {
      error "clock_report: the $interface path end [get_full_name $pin] is on no register"
    }
  }
  if {[dict size $members] == 0} {
    error "clock_report: no timed path reaches a register from the $interface ports"
  }
  dict for {name registers} $members {
    report_row "$interface ($name)" [dict keys $registers]
  }
}

# named registers against the mean of their clock
if {[info exists ::env(CLOCK_REGISTERS)] && [llength $::env(CLOCK_REGISTERS)]} {
  puts ""
  puts "named registers"
  puts [format "%-40s %9s %9s %9s" "" clock latency "to mean"]
  foreach name $::env(CLOCK_REGISTERS) {
    if {![dict exists $latency $name]} {
      error "clock_report: $name is no register of a clock"
    }
    set clock [dict get $clock_of $name]
    set values [lmap inst [dict keys [dict filter $clock_of value $clock]] {dict get $latency $inst}]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set value [dict get $latency $name]
    puts [format "%-40s %9s %9.1f %+9.1f" $name $clock $value [expr {$value - $mean}]]
  }
}
