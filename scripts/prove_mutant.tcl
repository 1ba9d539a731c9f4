# usage: yosys -p "tcl scripts/prove_mutant.tcl MUTANT.tcl BUILD_DIR"
# A mutant file sets name, scope (the module compared), edits (a list of {file original changed}) and may list
# cut_modules. Memory macros and cut modules become inputs that both sides share, and their input pins are
# compared like outputs, so a cut can fail a proof but never hide a difference. A mutant file that sets
# property instead proves that this wire of the changed scope is never high. A mutant file may also give
# rules, a module named rules whose inputs are ports of the scope and whose output kept is low in a cycle
# that breaks a rule of the specification, with rules_clock, the clock port that samples them. A
# difference then counts only while every rule has held at every earlier edge. A property that carries
# its own invariant may set conflicts, the SAT conflict limit of each signal in the register
# correspondence (ABC's default is 1,000).
yosys -import

proc fail {reason} {
  puts "MUTANT FAIL: $reason"
  exit 1
}

if {[llength $argv] != 2} {
  fail "usage: tcl scripts/prove_mutant.tcl MUTANT.tcl BUILD_DIR"
}
lassign $argv mutant build
set cut_modules {}
set property ""
set rules ""
set rules_clock ""
set seconds 1800
set conflicts 1000
if {[info exists ::env(PROOF_SECONDS)]} {
  set seconds $::env(PROOF_SECONDS)
}
source $mutant
file mkdir $build

# rtl files of the partition, in their order
set handle [open designs/fce_link.json]
set files [regexp -all -inline {rtl/[A-Za-z0-9_/]+\.v} [read $handle]]
close $handle

# changed copies, each original text found exactly once
array set texts {}
foreach edit $edits {
  lassign $edit source original changed
  if {[lsearch -exact $files $source] < 0} {
    fail "$source is not a file of the partition"
  }
  if {![info exists texts($source)]} {
    set handle [open $source]
    set texts($source) [read $handle]
    close $handle
  }
  set text $texts($source)
  set count 0
  set at -1
  while {[set at [string first $original $text [expr {$at + 1}]]] >= 0} {
    incr count
  }
  if {$count != 1} {
    fail "$source holds the original text $count times, not once"
  }
  set first [string first $original $text]
  set texts($source) [string replace $text $first [expr {$first + [string length $original] - 1}] $changed]
}
set changed_files {}
foreach file $files {
  if {[info exists texts($file)]} {
    set copy $build/[file tail $file]
    set handle [open $copy w]
    puts -nonewline $handle $texts($file)
    close $handle
    lappend changed_files $copy
  } else {
    lappend changed_files $file
  }
}

proc read_scope {name files} {
  global scope cut_modules property
  design -reset
  read_verilog -lib sim/fakeram_256x64.v sim/fakeram7_128x64.v
  read_verilog sim/ICGx1_ASAP7_75t_R.v
  read_slang --top $scope -j 1 --single-unit --compat vcs --timescale 1ns/1ps --ignore-timing --ignore-assertions \
    --unroll-limit 100000 -Irtl -Irtl/tables {*}$files
  hierarchy -top $scope
  foreach module $cut_modules {
    blackbox $module
  }
  procs
  flatten
  if {$property ne ""} {
    expose w:$property
  }
  opt_clean
  expose -evert t:fakeram_256x64 t:fakeram7_128x64 {*}[lmap module $cut_modules {string cat t:$module}]
  renames $scope $name
  design -stash $name
}

if {$property eq ""} {
  read_scope gold $files
  read_scope gate $changed_files

  # miter, from a start of zeros
  design -reset
  design -copy-from gold -as gold gold
  design -copy-from gate -as gate gate
  miter -equiv -flatten gold gate miter
  hierarchy -top miter
} else {
  read_scope gate $changed_files
  design -reset
  design -copy-from gate -as gate gate
  hierarchy -top gate
  delete -output gate/o:* gate/w:$property %d
}

# rules of the environment, kept at every edge so far
if {$rules ne ""} {
  if {$property eq ""} {
    set design_module miter
    set prefix in_
    set difference trigger
  } else {
    set design_module gate
    set prefix ""
    set difference $property
  }
  set declarations {}
  set design_connections {}
  set rule_connections {}
  foreach {match range port} [regexp -all -inline -line {^\s*input\s+wire\s+(\[[^]]*\])?\s*([A-Za-z_][A-Za-z0-9_]*)} $rules] {
    lappend declarations "  input wire $range $prefix$port,"
    lappend design_connections "    .$prefix$port ($prefix$port),"
    lappend rule_connections "    .$port ($prefix$port),"
  }
  if {[lsearch -exact [lmap connection $rule_connections {lindex $connection 0}] .$rules_clock] < 0} {
    fail "$name: rules_clock '$rules_clock' is not an input of the rules"
  }
  set handle [open $build/rules.v w]
  puts $handle $rules
  puts $handle "module proof (\n[join $declarations \n]\n  output wire trigger,\n  output wire rules_held\n);\n"
  puts $handle "  wire difference;\n  wire kept;\n  reg  broken;\n  reg  \[6:0\] edges;\n"
  puts $handle "  $design_module u_design (\n[join $design_connections \n]\n    .$difference (difference)\n  );\n"
  puts $handle "  rules u_rules (\n[join $rule_connections \n]\n    .kept (kept)\n  );\n"
  puts $handle "  always @(posedge $prefix$rules_clock) begin\n    if (!kept)\n      broken <= 1'b1;\n    if (edges != 7'd64)\n      edges <= edges + 7'd1;\n  end\n"
  puts $handle "  assign trigger = difference && !broken;\n  assign rules_held = edges == 7'd64 && !broken;\n\nendmodule"
  close $handle
  read_verilog $build/rules.v
  procs
  hierarchy -top proof
  flatten
  opt_clean
}

# every clock and latch as logic of one step clock
memory_map
clk2fflogic
setundef -zero -init
opt -fast
setundef -undriven -anyseq
techmap
delete t:\$scopeinfo
aigmap
setundef -zero
opt_clean

# a witness that the rules can hold for 64 edges, so that they cannot make a proof empty
if {$rules ne ""} {
  design -save whole
  delete -output w:trigger
  opt_clean
  write_aiger -zinit $build/rules.aig
  design -load whole
  delete -output w:rules_held
  opt_clean
}
stat
write_aiger -zinit -map $build/miter.map $build/miter.aig
set handle [open $build/miter.map]
set outputs [regexp -all -line {^output } [read $handle]]
close $handle
if {$outputs != 1} {
  fail "$name: the design to prove has $outputs outputs, not one"
}

proc run_abc {log limit commands} {
  catch {exec timeout $limit yosys-abc -c $commands > $log 2>@1}
  set handle [open $log]
  set result [read $handle]
  close $handle
  return $result
}

if {$rules ne ""} {
  set result [run_abc $build/rules.log 120 "read_aiger $build/rules.aig; strash; bmc3 -F 300 -T 60"]
  if {![regexp {was asserted in frame} $result]} {
    fail "$name: the rules do not hold for 64 clock edges in any trace ($build/rules.log)"
  }
}

# a short bounded search first, then register and signal correspondence and the other sequential engines
set result [run_abc $build/bmc.log 400 "read_aiger $build/miter.aig; strash; bmc3 -F 40 -T 300"]
if {[regexp {(Output [0-9]+ of miter [^\n]* was asserted in frame [0-9]+)} $result match line]} {
  fail "$name: $line"
}
set result [run_abc $build/abc.log [expr {$seconds + 60}] "read_aiger $build/miter.aig; strash; scorr -C $conflicts; print_stats; dprove -v -T $seconds"]
if {[regexp {Networks are equivalent} $result] || [regexp {network has no latches[^\n]*\nUNSATISFIABLE} $result]} {
  puts "MUTANT PROVED: $name"
  exit 0
}
if {[regexp {(Networks are NOT EQUIVALENT[^\n]*)} $result match line] || [regexp {(Output [0-9]+ of miter [^\n]* was asserted in frame [0-9]+)} $result match line]} {
  fail "$name: $line"
}
fail "$name: no decision within $seconds s ($build/abc.log)"
