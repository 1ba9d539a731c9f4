# CORNER=SS MODE=func TOP_NETLIST=... LINK_NETLIST=... TOP_SPEF_SS=... LINK_SPEF_SS=... sta -no_splash -exit scripts/flat_timing.tcl
if {![info exists ::env(PLATFORM_DIR)]} {
  set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
  set ::env(PLATFORM_DIR) $flow_home/platforms/asap7
}
source flow/libs.tcl
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set estimate [expr {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE)}]
set partition_count 8
set failures 0

proc fail {text} {
  global failures
  incr failures
  puts "FAIL $text"
}

proc stop {} {
  global failures mode corner
  puts "flat_timing $mode $corner: $failures failures"
  exit 1
}

if {$corner ni {SS FF}} {
  fail "CORNER is $corner, not SS or FF"
  stop
}
if {$mode ni {func shift}} {
  fail "MODE is $mode, not func or shift"
  stop
}

# inputs
set inputs {TOP_NETLIST LINK_NETLIST}
set spef [expr {!$estimate || [info exists ::env(TOP_SPEF_$corner)] || [info exists ::env(LINK_SPEF_$corner)]}]
if {$spef} {
  lappend inputs TOP_SPEF_$corner LINK_SPEF_$corner
}
foreach name $inputs {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  } elseif {![file readable $::env($name)]} {
    fail "$name: $::env($name) can't be read"
  }
}
if {$failures} {
  stop
}
set top_netlist $::env(TOP_NETLIST)
set link_netlist $::env(LINK_NETLIST)

puts "flat timing of despina_fce, mode $mode, corner $corner"
if {$estimate} {
  puts "ESTIMATED: clocks are ideal and [expr {$spef ? "parasitics are read as given" : "no parasitics are read"}], so slacks below are estimates and never a pass"
}
puts "note: fakeram_256x64 and fakeram7_128x64 have only a typical view, read at every corner with 10% cell derates"

# timing views
foreach lib [concat [corner_libs $corner] $macro_libs] {
  read_liberty $lib
}

# every cell instantiated has a timing view, the physical-only taps, fill and decap aside
set defined {}
set instantiated {}
foreach netlist [list $link_netlist $top_netlist] {
  set stream [open $netlist]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*module\s+([A-Za-z_][\w$]*)} $line -> name]} {
      dict set defined $name $netlist
    } elseif {[regexp {^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\($} $line -> name]} {
      dict incr instantiated $name
    }
  }
  close $stream
}
if {![dict exists $defined fce_link] || [dict get $defined fce_link] ne $link_netlist} {
  fail "LINK_NETLIST $link_netlist defines no module fce_link"
}
if {![dict exists $defined despina_fce] || [dict get $defined despina_fce] ne $top_netlist} {
  fail "TOP_NETLIST $top_netlist defines no module despina_fce"
}
dict for {name count} $instantiated {
  if {[dict exists $defined $name] || [llength [get_lib_cells -quiet */$name]]} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  fail "$count instances of $name have no timing view"
}
if {[dict exists $instantiated fce_link] && [dict get $instantiated fce_link] != $partition_count} {
  fail "the top places [dict get $instantiated fce_link] partitions, not $partition_count"
}
if {$failures} {
  stop
}

read_verilog $link_netlist
read_verilog $top_netlist
link_design despina_fce

set partitions {}
for {set index 0} {$index < $partition_count} {incr index} {
  set inst [get_cells -quiet u_link$index]
  if {![llength $inst] || [get_property $inst ref_name] ne "fce_link"} {
    fail "u_link$index is no instance of fce_link"
  } else {
    lappend partitions $inst
  }
}
if {$failures} {
  stop
}

# constraints
# The tree is built in the final netlists, so the SDC's port budgets count from the propagated clocks. A warning
# that an object is not found is a constraint that matches nothing.
if {!$estimate} {
  set ::clock_tree_built 1
}
sta::redirect_string_begin
set read_error [catch {read_sdc constraints/despina_fce.$mode.sdc} message]
set sdc_log [sta::redirect_string_end]
puts -nonewline $sdc_log
if {$read_error} {
  fail "constraints/despina_fce.$mode.sdc: $message"
}
foreach line [split $sdc_log \n] {
  if {[regexp {^Warning \d+: .* not found} $line]} {
    fail "constraint matches nothing: $line"
  }
}

# The partitions' own SDC sets these derates on the SRAMs, which the top's SDC has no reason to name.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# parasitics: the top once, the partition once for each instance
if {$spef} {
  read_spef $::env(TOP_SPEF_$corner)
  foreach inst $partitions {
    read_spef -path [get_full_name $inst] $::env(LINK_SPEF_$corner)
  }
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set unannotated 0
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    fail "parasitic annotation can't be read: $annotation"
  }

  # A driver without parasitics counts where it has a load, so spare outputs left open pass. The search stops at
  # the tenth. The report lists the unannotated drivers after its first count and the partial ones after its second.
  set loaded {}
  set section none
  foreach line [split [string trim $annotation] \n] {
    if {[regexp {^Found \d+ partially} $line]} {
      set section partial
      continue
    } elseif {[regexp {^Found \d+ unannotated} $line]} {
      set section unannotated
      continue
    }
    set name [string trim $line]
    if {$section ne "unannotated" || $name eq ""} continue
    if {[llength $loaded] >= 10} break
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      lappend loaded $name
      continue
    }
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
        lappend loaded $name
        break
      }
    }
    $connected finish
  }
  if {[llength $loaded]} {
    fail "$unannotated drivers without parasitics, loaded ones among them: [join $loaded {, }]"
  }
  regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
  if {[info exists partial] && $partial} {
    fail "$partial drivers with partial parasitics"
  }
}

# slack and TNS
# The port budgets count from the mean clock arrival of the registers in the session, which here takes in the
# partitions' own registers and lies about 85 ps ahead of the top's mean. Each level's sign-off judges its ports
# against its own registers, so flat timing judges the paths between registers and macros, and reports port paths.
set path_limit 20000
foreach {side check} {max setup min hold} {
  set worst ""
  set total 0.0
  set counted 0
  set port_worst ""
  set register_paths {}
  set paths [find_timing_paths -path_delay $side -group_path_count $path_limit -endpoint_path_count 1 -sort_by_slack]
  foreach path $paths {
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    if {[string first / $start] < 0 || [string first / $end] < 0} {
      if {$port_worst eq "" || $slack < $port_worst} {
        set port_worst $slack
      }
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {[llength $register_paths] < 5} {
      lappend register_paths [format "%8.1f  %s -> %s" $slack $start $end]
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr counted
    }
  }
  if {$worst eq ""} {
    fail "$mode $check: no path between registers among the $path_limit worst endpoints"
    continue
  }
  set scope [expr {[llength $paths] >= $path_limit ? "of the $path_limit worst endpoints" : "of all endpoints"}]
  set figure [format "%s %s between registers: worst slack %.1f ps, TNS %.1f ps over %d endpoints %s" \
    $mode $check $worst $total $counted $scope]
  if {$estimate} {
    puts "ESTIMATED $figure"
  } elseif {$worst < 0} {
    fail $figure
  } else {
    puts "PASS $figure"
  }
  puts [join $register_paths \n]
  if {$port_worst ne ""} {
    puts [format "info %s %s at ports, judged by each level's sign-off: worst slack %.1f ps" $mode $check $port_worst]
  }
}

# worst paths anywhere
foreach {side check} {max setup min hold} {
  puts "\nworst $check paths: slack ps, start, end"
  foreach path [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
    puts [format "%8.1f  %s -> %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# worst paths across the partition boundary
set boundary {}
foreach inst $partitions {
  foreach pin [get_pins -of_objects $inst] {
    if {![string match */clk_core [get_full_name $pin]]} {
      lappend boundary $pin
    }
  }
}
foreach {side check} {max setup min hold} {
  puts "\nworst $check paths across a partition boundary: slack ps, start, end"
  set paths [find_timing_paths -through $boundary -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    fail "no $check path crosses a partition boundary"
  }
  foreach path [lrange $paths 0 9] {
    puts [format "%8.1f  %s -> %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

if {$failures} {
  stop
}
if {$estimate} {
  puts "flat_timing $mode $corner: estimated, not a pass"
  exit 2
}
puts "flat_timing $mode $corner: pass"
