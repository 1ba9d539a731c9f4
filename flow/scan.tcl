source flow/common.tcl
load_stage pdn

# Every plain flop becomes its scan twin of the same drive and flavour, keeping its name. The scan input stays open
# until the chains are stitched by location after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}
# the flop, if any, that drives a pin through buffers and inverters alone
proc source_flop {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      return ""
    }
    set driver [[$net getFirstOutput] getInst]
    set name [[$driver getMaster] getName]
    if {[regexp {^(DFF|SDF)} $name]} {
      return $driver
    }
    if {![regexp {^(BUF|INV|HB)} $name]} {
      return ""
    }
    set iterm [$driver findITerm A]
  }
  return ""
}

proc clock_root {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [[$net getFirstOutput] getInst]
    set iterm [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
  }
  return ""
}

# A chain may pass a synchronizer but must not end on its first stage, so each first stage is marked for the
# stitching: a flop that takes its D straight from a flop of another clock.
set first_stages {}
foreach inst [$block getInsts] {
  if {![string match DFFHQN* [[$inst getMaster] getName]]} continue
  set source [source_flop [$inst findITerm D]]
  if {$source ne "" && [clock_root $source] ne [clock_root $inst]} {
    dict set first_stages [$inst getName] 1
  }
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} continue
  set name [$inst getName]
  set excluded 0
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    odb::dbBoolProperty_create $inst scan_off 1
    incr kept
    continue
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  [$twin findITerm SE] connect $scan_enable
  if {[dict exists $first_stages $name]} {
    odb::dbBoolProperty_create $twin synchronizer_first 1
  }
  incr swapped
}
puts "scan flops: $swapped, flops left out of the chains: $kept"

global_connect
save_stage
