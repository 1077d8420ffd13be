set_thread_count $::env(NUM_CORES)

# libraries and netlist
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(INPUT_NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The reset synchronizers' test-mode bypass stays one inverter and one AO22
# through every repair, so that no raw reset reaches a synchronous reset
# except through that mux.
set bypass_cells 0
foreach inst [$block getInsts] {
  if {[regexp {reset_sync[./]bypass_(mux|select)$} [string map {\\ ""} [$inst getName]]]} {
    $inst setDoNotTouch 1
    incr bypass_cells
  }
}
if {$bypass_cells == 0} {
  error "floorplan: no reset bypass cells found"
}
puts "floorplan: $bypass_cells reset bypass cells kept"

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Every plain flop becomes the scan flop of the same edge and drive. The
# reset synchronizer stages are cleared asynchronously and stay as they are.
proc scan_twin {inst} {
  if {[regexp {reset_sync[./]} [$inst getName]]} {
    return ""
  }
  if {![regexp {^DFF([HL])QN(x[0-9])(_ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> edge drive flavor]} {
    return ""
  }
  return [$::db findMaster SDF$edge$drive$flavor]
}

# netlist area, counting each flop as its scan twin
set cell_area 0.0
set macro_area 0.0
set scan_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set twin [scan_twin $inst]
  if {$twin ne ""} {
    lappend scan_flops $inst
    set master $twin
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}

# macros by bank, component and way
set value_macros [dict create]
set tag_macros [dict create]
set blacklist_macros [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {g_bank\[([0-9])\][./]bank[./]g_component\[([0-9])\][./](value|tag)_ram} $name -> bank component kind]} {
    dict set ${kind}_macros $bank,$component [$inst getName]
  } elseif {[regexp {blacklist[./]g_bank\[([0-9])\][./]g_way\[([0-9])\]} $name -> copy way]} {
    dict set blacklist_macros $copy,$way [$inst getName]
  } else {
    error "floorplan: macro [$inst getName] belongs to no group"
  }
}
if {[dict size $value_macros] != 12 || [dict size $tag_macros] != 12 || [dict size $blacklist_macros] != 4} {
  error "floorplan: expected 12 value, 12 tag and 4 blacklist macros"
}

# strip geometry
set tap_master [$db findMaster $::env(TAP_CELL_NAME)]
set site [$tap_master getSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set macro_master [$db findMaster fakeregfile_128x64]
set macro_width [microns [$macro_master getWidth]]
set pin_pitch [microns [[[$db getTech] findLayer M4] getPitch]]
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
set west_strip 10.8
set east_strip 10.8

# A pair takes two macros, the channel between them and one common pitch of
# the M3 and M5 tracks, over which its macros are shifted onto the tracks.
set channel 9.72
set track_slack 0.144
set pair_width [expr {2 * $macro_width + $channel + $track_slack}]

# The signal pins are 0.024 um deep on the pin edge, and the macro's supply
# bars start 0.048 um behind it. A via that the router drops onto a pin from
# a track crossing it reaches those bars, so each macro is shifted until no
# M3 or M5 track passes within 4 nm of its pins. The router then comes to
# every pin from a track just outside.
set pin_depth 0
foreach term [$macro_master getMTerms] {
  if {[$term getSigType] ne "SIGNAL"} {
    continue
  }
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      set pin_depth [expr {max($pin_depth, [$box getDX])}]
    }
  }
}

proc track_shift {edge outward} {
  set edge [expr {round($edge * $::dbu)}]
  set clearance 4
  for {set shift 0} {$shift < round($::track_slack * $::dbu)} {incr shift} {
    if {$outward < 0} {
      set low [expr {$edge + $shift - $clearance}]
    } else {
      set low [expr {$edge + $shift - $::pin_depth - $clearance}]
    }
    set high [expr {$low + $::pin_depth + 2 * $clearance}]
    set clear 1
    foreach grid $::track_grids {
      lassign $grid origin count step
      set track [expr {$origin + int(ceil(double($low - $origin) / $step)) * $step}]
      if {$track <= $high} {
        set clear 0
      }
    }
    if {$clear} {
      return [microns $shift]
    }
  }
  error "floorplan: no track phase clears the pins at $edge"
}

# A pair faces its pins, which are all on the left edge, into the channel
# between its two macros. North macros keep their pins low and south ones
# are flipped, so that every pin sits near the channel between the rows.
# place_macro rounds up onto the pin tracks, so north macros are asked for
# one track lower to stay inside the core.
proc place_pair {west east x row} {
  set height [microns [[[$::block findInst $west] getMaster] getHeight]]
  if {$row eq "north"} {
    set y [expr {$::core_uy - $height - $::pin_pitch}]
    set orients {MY R0}
  } else {
    set y $::core_ly
    set orients {R180 MX}
  }
  set west_x [expr {$x + [track_shift [expr {$x + $::macro_width}] 1]}]
  set east_x [expr {$x + $::macro_width + $::channel}]
  set east_x [expr {$east_x + [track_shift $east_x -1]}]
  place_macro -macro_name $west -location [list $west_x $y] -orientation [lindex $orients 0]
  place_macro -macro_name $east -location [list $east_x $y] -orientation [lindex $orients 1]
}

# Rows, macros and taps in the fixed outline. The end caps are taps too, so
# that the short rows in the pin channels are tapped.
initialize_floorplan -site [$site getName] -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set track_grids {}
foreach layer {M3 M5} {
  set grid [$block findTrackGrid [[$db getTech] findLayer $layer]]
  lappend track_grids [$grid getGridPatternX 0]
}

set core [$block getCoreArea]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]

# Bank groups stand on either side of the centre. Component c and c + 3
# share a column, and the value macro takes the side nearer the centre.
set blacklist_x [expr {$core_ux - $east_strip - $pair_width}]
set centre_lx [expr {$core_lx + $west_strip + 3 * $pair_width}]
set centre_ux [expr {$blacklist_x - 3 * $pair_width}]
if {$centre_ux - $centre_lx < 0.25 * ($core_ux - $core_lx)} {
  error "floorplan: centre of [expr {$centre_ux - $centre_lx}] um is too narrow"
}
foreach column {0 1 2} {
  set bank0_x [expr {$centre_lx - ($column + 1) * $pair_width}]
  set bank1_x [expr {$centre_ux + $column * $pair_width}]
  foreach row {north south} c [list $column [expr {$column + 3}]] {
    place_pair [dict get $tag_macros 0,$c] [dict get $value_macros 0,$c] $bank0_x $row
    place_pair [dict get $value_macros 1,$c] [dict get $tag_macros 1,$c] $bank1_x $row
  }
}

# Each blacklist copy is read by one bank, so a copy's two ways face each other.
place_pair [dict get $blacklist_macros 0,0] [dict get $blacklist_macros 0,1] $blacklist_x north
place_pair [dict get $blacklist_macros 1,0] [dict get $blacklist_macros 1,1] $blacklist_x south

tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) -halo_width_x $halo -halo_width_y $halo

# utilization against the target
# The outline was fixed at RTL freeze from the frozen netlist at the target,
# so a later netlist is measured against it rather than resizing the core.
set tap_area 0.0
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    set tap_area [expr {$tap_area + [master_area $tap_master]}]
  }
}
set core_size [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]
puts [format "floorplan: cells %.1f um2 (%d scan flops), macros %.1f um2, taps %.1f um2" \
  $cell_area [llength $scan_flops] $macro_area $tap_area]
puts [format "floorplan: utilization %.1f%% of the fixed core, target %s%%" \
  [expr {100.0 * ($cell_area + $macro_area + $tap_area) / $core_size}] $::env(CORE_UTILIZATION)]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Density caps over the macro groups keep the centre's logic in the centre.
# Cells that spill into a group talk to the centre across its macro columns,
# where M6 is the only free horizontal layer.
set group_density $::env(MACRO_GROUP_DENSITY)
create_blockage -region [list $core_lx $core_ly $centre_lx $core_uy] -max_density $group_density
create_blockage -region [list $centre_ux $core_ly $core_ux $core_uy] -max_density $group_density

# pins
set die [$block getDieArea]
set middle [microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set centre_span [format "%.3f-%.3f" $centre_lx $centre_ux]
set_io_pin_constraint -pin_names {ren_* prd_*} -region top:$centre_span
set_io_pin_constraint -pin_names {lsu_*} -region bottom:$centre_span
set_io_pin_constraint -pin_names {rob_*} -region left:*
set_io_pin_constraint -pin_names {reg_* tck tms tdi tdo scan_* test_mode} -region right:*

# The core clock and reset enter together at the middle of the south edge,
# under the root of the tree. A layout that keeps an earlier release's pins
# takes them from its pin file, and only the scan ports are placed here,
# since they follow the chains.
if {$::env(PIN_FILE) ne ""} {
  source $::env(PIN_FILE)
} else {
  place_pin -pin_name clk -layer $::env(IO_PLACER_V) -location [list $middle 0] -force_to_die_boundary
  place_pin -pin_name rst_n -layer $::env(IO_PLACER_V) -location [list [expr {$middle + 1.0}] 0] \
    -force_to_die_boundary
}
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V)

# scan flops
# SI is tied low until the chains are stitched, one tie cell for each run of
# flops in name order, so that the bits of a register share one. The tie nets
# are kept whole, since repair would otherwise give every SI a tie cell of its
# own only for the stitching to remove them again.
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set tie_group 32
set tie_nets {}
set count 0
foreach name [lsort [lmap inst $scan_flops {$inst getName}]] {
  if {$count % $tie_group == 0} {
    set tie_name scan_tie_[expr {$count / $tie_group}]
    set tie [odb::dbInst_create $block $tie_master $tie_name]
    set tie_net [odb::dbNet_create $block $tie_name]
    [$tie findITerm L] connect $tie_net
    lappend tie_nets $tie_net
  }
  set inst [$block findInst $name]
  set twin [scan_twin $inst]
  set nets [dict create]
  foreach term {CLK D QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  dict for {term net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $term] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect $tie_net
  incr count
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

# summary
set placed_area 0.0
foreach inst [$block getInsts] {
  set placed_area [expr {$placed_area + [master_area [$inst getMaster]]}]
}
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um at (%.3f %.3f)" \
  [microns [$die dx]] [microns [$die dy]] \
  [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}] $core_lx $core_ly]
puts [format "floorplan: centre from %.3f to %.3f um, utilization %.1f%%" \
  $centre_lx $centre_ux [expr {100.0 * $placed_area / $core_size}]]

write_db $::env(OUTPUT_DB)
if {[info exists ::env(OUTPUT_DEF)]} {
  write_def $::env(OUTPUT_DEF)
}
