yosys -import

set level $::env(LEVEL)
set out $::env(LEVEL_DIR)
source flow/libs.tcl
source flow/$level/synth.tcl

# liberty, unpacked for abc
file mkdir $out/lib
set liberty {}
foreach file [concat [corner_libs SS] $macro_libs] {
  set name [file rootname [file tail $file]]
  if {[file extension $file] eq ".gz"} {
    exec gzip -dc $file > $out/lib/$name
    lappend liberty $out/lib/$name
  } else {
    lappend liberty $file
  }
}
set liberty_args {}
foreach file $liberty {
  lappend liberty_args -liberty $file
}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
foreach file $liberty {
  read_liberty -overwrite -setattr liberty_cell -lib $file
}

# elaborate
set slang_args [list --top $level --ignore-assertions]
foreach module $synth_blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $level
foreach module $synth_blackboxes {
  setattr -mod -set keep_hierarchy 1 $module
}

# registers that a metal-only change rewires keep flops of their own, even where two hold the same value
yosys proc
setattr -set keep 1 a:keep w:* %i {%ci1:+$dff[Q]} c:* %i

# generic synthesis without the kit's adder map
synth -top $level -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
opt -purge

# flops keep their register names
splitnets
yosys rename -wire t:*DFF*

# flops from the first flavour, logic from all three
set seq_lib [lsearch -inline -glob $liberty *SEQ_LVT_SS*]
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

setundef -zero
set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args -constr $constraints -D $synth_period

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# reports and netlist
tee -o $out/synth_check.txt check
tee -o $out/synth_stat.txt stat {*}$liberty_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v

# The partitions are hardened with their default parameters, and the timer's netlist reader takes none on a cell.
if {[llength $synth_blackboxes]} {
  set handle [open $out/synth.v]
  set netlist [read $handle]
  close $handle
  foreach module $synth_blackboxes {
    regsub -all "\n  $module #\\(\n(    \\.\[^\n\]*\n)*  \\)" $netlist "\n  $module" netlist
  }
  set handle [open $out/synth.v w]
  puts -nonewline $handle $netlist
  close $handle
}
