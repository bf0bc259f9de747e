# Synthesis: RTL to a flat ASAP7 netlist with scan-replaceable flops
yosys -import
source [file join [file dirname [info script]] settings design.tcl]
source [file join [file dirname [info script]] settings synth.tcl]
set out $::env(RLA_STAGE_DIR)

# Libraries at the slow corner
set lib_dir $platform_dir/lib/NLDM
set cell_libs {}
foreach vt $vt_flavours {
  foreach name $cell_lib_names {
    lappend cell_libs $lib_dir/asap7sc7p5t_[format $name $vt $slow_corner]
  }
}
set flop_lib [lsearch -inline $cell_libs *_SEQ_[lindex $vt_flavours 0]VT_*]
set macro_libs [lmap macro $macros {string cat $lib_dir/$macro.lib}]
read_liberty -lib {*}$cell_libs {*}$macro_libs

# Elaboration
read_slang --top $top --keep-hierarchy --ignore-assertions {*}$::env(RLA_RTL)
hierarchy -check -top $top

# Units keep their own module so that cells can be counted by unit
foreach unit $units {
  foreach module [tee -q -s result.string select -list-mod "$unit\$*"] {
    setattr -mod -set keep_hierarchy 1 $module
  }
}

# Generic synthesis
synth -top $top -flatten -noabc
opt -purge

# Flops keep their registers' names: each single-bit flop is named after the wire it drives before mapping,
# so that sign-off pairs RTL and netlist registers by name (the RTL comparison of run S1 failed without it)
splitnets
yosys rename -wire {t:$_*DFF*}

# Flops
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# Logic mapped for delay at the slow corner
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_[lindex $vt_flavours 0]"
puts $constraints "set_load $synth_load_ff"
close $constraints
set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}
setundef -zero
# Units on the S3 loop map for least delay, by repeated balancing and delay mapping. The others map for least
# area within a delay target that leaves room for the wires, since their paths have slack (settings/synth.tcl).
set sizing "buffer -c;topo;stime -c;upsize -c;dnsize -c"
set delay_script "+&get -n;&st;&dch;&nf;&st;"
append delay_script [string repeat "&syn2;&if -g -K 6;&synch2;&nf;&st;" 4]
append delay_script "&syn2;&if -g -K 6;&synch2;&nf;&put;$sizing"
set area_script "+&get -n;&st;&dch -f;&nf -D $abc_area_target_ps;&put;$sizing"
set abc_args [list -D $synth_delay_ps -constr $out/abc.constr {*}$liberty_args {*}$dont_use_args]
if {[llength $abc_area_units]} {
  select -set area_modules {*}[lmap unit $abc_area_units {string cat $unit "\$*"}]
  abc {*}$abc_args -script $delay_script * @area_modules %d
  abc {*}$abc_args -script $area_script @area_modules
} else {
  abc {*}$abc_args -script $delay_script
}
splitnets
opt_clean -purge

# Cells by unit
foreach lib $macro_libs {
  lappend liberty_args -liberty $lib
}
set areas {}
foreach line [split [tee -q -s result.string stat {*}$liberty_args t:*_ASAP7_75t_*] \n] {
  if {[regexp {Chip area for module '\\?([^']+)': (\S+)} $line -> module area]} {
    dict set areas $module $area
  }
}
set report [open $out/units.rpt w]
puts $report [format "%-36s %8s %8s %10s %7s" unit cells flops area_um2 macros]
foreach module [concat [lsort [tee -q -s result.string select -list-mod A:keep_hierarchy]] $top] {
  set count [lindex [tee -q -s result.string select -count "$module/t:*_ASAP7_75t_*"] 0]
  set flops [lindex [tee -q -s result.string select -count "$module/t:DFF*"] 0]
  set macro_count [lindex [tee -q -s result.string select -count "$module/t:fake*"] 0]
  set area [expr {[dict exists $areas $module] ? [dict get $areas $module] : 0}]
  set name [string map {rla. ""} [lindex [split $module \$] end]]
  puts $report [format "%-36s %8d %8d %10.1f %7d" $name $count $flops $area $macro_count]
}

# Flat netlist; cells keep their unit's path in their names
foreach module [tee -q -s result.string select -list-mod A:keep_hierarchy] {
  yosys rename -enumerate -pattern cell% $module/t:*
}
setattr -mod -unset keep_hierarchy A:keep_hierarchy
flatten
opt_clean -purge
set tie_flavour [lindex $vt_flavours 0]
hilomap -hicell TIEHIx1_ASAP7_75t_$tie_flavour H -locell TIELOx1_ASAP7_75t_$tie_flavour L
insbuf -buf BUFx2_ASAP7_75t_$tie_flavour A Y
tee -q -o $out/stat.rpt stat {*}$liberty_args
set cells [lindex [tee -q -s result.string select -count t:*_ASAP7_75t_*] 0]
set flops [lindex [tee -q -s result.string select -count t:DFF*] 0]
set macro_count [lindex [tee -q -s result.string select -count t:fake*] 0]
regexp {Chip area for module '\\?[^']+': (\S+)} [tee -q -s result.string stat {*}$liberty_args t:*_ASAP7_75t_*] -> area
puts $report [format "%-36s %8d %8d %10.1f %7d" total $cells $flops $area $macro_count]
foreach vt $vt_flavours {
  set count [lindex [tee -q -s result.string select -count t:*_ASAP7_75t_$vt] 0]
  puts $report [format "%-36s %8d %7.1f%%" "flavour $vt" $count [expr {100.0 * $count / $cells}]]
}
close $report
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/$top.v
