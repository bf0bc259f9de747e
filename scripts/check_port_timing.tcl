# Port timing of the Liberty models against the extracted netlist, at each corner
set root [file dirname [file dirname [file normalize [info script]]]]
set views [file normalize [expr {[info exists ::env(RLA_VIEWS)] ? $::env(RLA_VIEWS) : "build/rla/views"}]]
set work [file normalize [expr {[info exists ::env(RLA_WORK)] ? $::env(RLA_WORK) : "build/own_checks/port_timing"}]]
set corners [expr {[info exists ::env(RLA_CORNERS)] ? $::env(RLA_CORNERS) : {slow typ fast}}]
set top rla

# Ports with a budget of their own
set groups {
  lane_inputs {lane_valid[*] lane_start[*] lane_chan[*] lane_data[*]}
  np_outputs {np_valid np_data[*] np_chan[*] np_bundle np_sop np_eop np_err np_bytes[*]}
  np_ready {np_ready}
  reg_inputs {reg_req reg_we reg_addr[*] reg_wdata[*]}
  reg_outputs {reg_ack reg_rdata[*]}
}

# The registers take at most bits 15:0 of reg_wdata, so synthesis leaves bits 31:16 unconnected. They are
# held to having no path in either session.
set unread {}
for {set bit 16} {$bit < 32} {incr bit} {
  lappend unread "reg_wdata\[$bit\]"
}

# One session for each corner and side, as this script run again with RLA_PORT_SESSION set, because OpenSTA
# mixes the delays of the corners when several are loaded
if {[info exists ::env(RLA_PORT_SESSION)]} {
  lassign $::env(RLA_PORT_SESSION) corner side
  source $root/flow/settings/design.tcl
  set ::env(THREADS) 4
  source $root/flow/kit.tcl
  # No common period between the asynchronous clocks, whose crossings have set_max_delay
  suppress_message STA 1010
  set kit_corner [dict get {slow SS typ TT fast FF} $corner]

  if {$side eq "netlist"} {
    read_kit_lefs
    read_kit_liberty $kit_corner
    read_verilog $views/$top.v
    link_design $top
  } else {
    # OpenROAD links only cells that have a LEF master, so the model takes the block's abstract
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    read_lef $views/$top.lef
    read_kit_liberty $kit_corner
    # The late model serves max analysis and the early one min, as the integration notes tell the chip
    read_liberty -max $views/${top}_$corner.lib
    read_liberty -min $views/${top}_${corner}_early.lib

    # Wrapper top with the model as its only instance, ports named as the block's
    set cell [lindex [get_lib_cells -quiet ${top}_$corner/$top] 0]
    if {$cell eq ""} {
      error "no cell $top in library ${top}_$corner"
    }
    set names {}
    set declarations {}
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
      set port [$ports next]
      set name [$port name]
      set direction [sta::liberty_port_direction $port]
      if {$direction ni {input output}} {
        error "model port $name is $direction"
      }
      set range ""
      if {[$port is_bus]} {
        regexp {(\[\d+:\d+\])$} [$port bus_name] -> range
      }
      lappend names $name
      lappend declarations "  $direction $range $name;"
    }
    $ports finish
    set wrapper $work/${top}_model_top_$corner.v
    set file [open $wrapper w]
    puts $file "module ${top}_model_top ([join $names {, }]);"
    puts $file [join $declarations \n]
    puts $file "  $top u_$top ([join [lmap name $names {string cat .$name ($name)}] {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $wrapper
    link_design ${top}_model_top
  }

  # The budgets count from a register inside the block once the tree is built, and the model session has no
  # such register. Both sessions read the constraints with ideal clocks, so that every budget counts from its
  # clock pin, and propagate the clocks afterwards.
  set ::env(RLA_MODE) func
  read_sdc $views/${top}_model_$corner.sdc
  set_propagated_clock [all_clocks]
  if {$side eq "netlist"} {
    read_spef $views/${top}_$corner.spef
  } else {
    # The models carry the block's on-chip-variation derate, so the chip leaves them out of its own
    unset_timing_derate
  }

  # Ports that the constraints leave without a delay
  sta::redirect_string_begin
  check_setup -verbose -no_input_delay -no_output_delay
  set report [sta::redirect_string_end]
  set unconstrained {}
  foreach line [split $report \n] {
    if {$line eq "" || [regexp {^Warning: There (is|are) \d+ (input|output) ports? missing set_(input|output)_delay\.$} $line]} {
      continue
    }
    if {[regexp {^\s+(\S+)$} $line -> name]} {
      lappend unconstrained $name
    } else {
      puts "unparsed check_setup line: $line"
    }
  }

  # An input that drives nothing keeps a finite slack on its vertex, taken from no path at all
  proc drives_nothing {port} {
    if {[get_property $port direction] ne "input"} {
      return 0
    }
    set edges [[lindex [[sta::get_port_pin $port] vertices] 0] out_edge_iterator]
    set loads [$edges has_next]
    $edges finish
    return [expr {!$loads}]
  }

  set count 0
  dict for {group patterns} $groups {
    foreach pattern $patterns {
      set matched [get_ports -quiet $pattern]
      if {![llength $matched]} {
        puts "unmatched $group $pattern"
      }
      foreach port $matched {
        set name [get_full_name $port]
        set state [expr {$name in $unconstrained ? "unconstrained" : "constrained"}]
        if {[drives_nothing $port]} {
          puts "slack $group $name none none $state"
        } else {
          puts "slack $group $name [get_property $port slack_max] [get_property $port slack_min] $state"
        }
        incr count
      }
    }
  }
  puts "ports $count"
  exit 0
}

proc fail {message} {
  puts "FAIL port timing: $message"
  exit 1
}

# Views of each corner
set files [list $views/$top.v $views/$top.lef]
foreach corner $corners {
  lappend files $views/${top}_$corner.spef $views/${top}_$corner.lib $views/${top}_${corner}_early.lib \
    $views/${top}_model_$corner.sdc
}
foreach file $files {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}
file mkdir $work

# Slacks of every session, as {corner {side {port {group setup hold}}}}
set ::env(RLA_VIEWS) $views
set ::env(RLA_WORK) $work
set slacks {}
set problems {}
foreach corner $corners {
  foreach side {netlist model} {
    set ::env(RLA_PORT_SESSION) [list $corner $side]
    set log_file $work/${corner}_$side.log
    set failed [catch {exec timeout 3600 openroad -no_splash -exit -threads 4 [info script] 2>@1} log]
    set file [open $log_file w]
    puts $file $log
    close $file
    if {$failed} {
      set status [expr {[lindex $::errorCode 0] eq "CHILDSTATUS" ? "status [lindex $::errorCode 2]" : "no status"}]
      if {$status eq "status 124"} {
        set status "timed out after an hour"
      }
      set lines [lrange [split [string trim $log] \n] end-2 end]
      fail "the $corner $side session stopped ($status), see $log_file: [join $lines { / }]"
    }

    set count ""
    set seen 0
    foreach line [split $log \n] {
      if {[regexp {^ports (\d+)$} $line -> count]} {
        continue
      }
      if {[regexp {^unmatched (\S+) (.*)$} $line -> group pattern]} {
        lappend problems "$corner $side: pattern $pattern of $group matches no port"
        continue
      }
      if {[regexp {^unparsed check_setup line: (.*)$} $line -> text]} {
        lappend problems "$corner $side: unparsed check_setup line '$text'"
        continue
      }
      if {![string match "slack *" $line]} {
        continue
      }
      if {![regexp {^slack (\S+) (\S+) (\S+) (\S+) (constrained|unconstrained)$} $line -> group port setup hold state]} {
        lappend problems "$corner $side: unparsed line '$line'"
        continue
      }
      incr seen
      if {$state eq "unconstrained"} {
        lappend problems "$corner $side: $port is unconstrained"
        continue
      }
      set timed 1
      foreach value [list $setup $hold] {
        if {![string is double -strict $value] || abs($value) > 1e6} {
          set timed 0
        }
      }
      if {$port in $unread} {
        if {$timed} {
          lappend problems "$corner $side: $port has a path, though listed as unread"
        }
        continue
      }
      if {!$timed} {
        lappend problems "$corner $side: $port has no timed path (setup $setup, hold $hold)"
        continue
      }
      dict set slacks $corner $side $port [list $group $setup $hold]
    }
    if {$count eq ""} {
      fail "the $corner $side session gave no port count, see $log_file"
    }
    if {$seen != $count} {
      lappend problems "$corner $side: $count ports listed and $seen slack lines read, see $log_file"
    }
  }
}
foreach problem $problems {
  puts "FAIL $problem"
}
if {[llength $problems]} {
  fail "[llength $problems] ports untimed or lines unread"
}

# We allow 5 ps, under half the tree stage's 12 ps hold margin. With the derates unset in both sessions, the
# two sides agreed within 0.01 ps at every input of a tree-stage database on placement estimates, so a larger
# difference is the model's own.
set tolerance_ps 5.0
set table {}
set over {}
set over_ports {}
foreach corner $corners {
  set netlist [dict get $slacks $corner netlist]
  set model [dict get $slacks $corner model]
  foreach port [dict keys $netlist] {
    if {![dict exists $model $port]} {
      fail "$port is timed in the $corner netlist session and not in the model session"
    }
  }
  dict for {group patterns} $groups {
    set rows [dict filter $netlist script {port values} {expr {[lindex $values 0] eq $group}}]
    set worst {}
    set largest {setup 0.0 hold 0.0}
    dict for {port values} $rows {
      lassign $values - netlist_setup netlist_hold
      lassign [dict get $model $port] - model_setup model_hold
      foreach check {setup hold} netlist_slack [list $netlist_setup $netlist_hold] model_slack [list $model_setup $model_hold] {
        foreach side {netlist model} slack [list $netlist_slack $model_slack] {
          set key $check,$side
          if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
            dict set worst $key $slack
          }
        }
        set difference [expr {$netlist_slack - $model_slack}]
        if {abs($difference) > abs([dict get $largest $check])} {
          dict set largest $check $difference
        }
        if {abs($difference) > $tolerance_ps} {
          lappend over [list $corner $group $port $check $netlist_slack $model_slack $difference]
          dict set over_ports $port 1
        }
      }
    }
    lappend table [list $group $corner [dict size $rows] [dict get $worst setup,netlist] [dict get $worst setup,model] \
      [dict get $largest setup] [dict get $worst hold,netlist] [dict get $worst hold,model] [dict get $largest hold]]
  }
}

# Table by group and corner: worst slacks, and the largest difference of netlist less model at one port
puts [format "%-12s %-6s %5s  %13s %9s %8s  %13s %9s %8s" group corner ports \
  "setup netlist" model largest "hold netlist" model largest]
foreach row $table {
  puts [format "%-12s %-6s %5d  %13.1f %9.1f %8.1f  %13.1f %9.1f %8.1f" {*}$row]
}

# At most five ports of a group and corner by name, largest difference first
set shown {}
foreach item [lsort -real -decreasing -index 0 [lmap item $over {linsert $item 0 [expr {abs([lindex $item end])}]}]] {
  lassign $item - corner group port check netlist_slack model_slack difference
  dict incr shown "$group $corner"
  if {[dict get $shown "$group $corner"] <= 5} {
    puts [format "FAIL %s %s %s: netlist %.1f ps, model %.1f ps, %.1f ps apart (tolerance %.1f)" \
      $corner $port $check $netlist_slack $model_slack $difference $tolerance_ps]
  }
}
dict for {key number} $shown {
  if {$number > 5} {
    puts "  and [expr {$number - 5}] more checks of [lindex $key 0] at [lindex $key 1]"
  }
}
if {[dict size $over_ports]} {
  puts "FAIL port timing: [dict size $over_ports] ports over tolerance"
  exit 1
}
puts [format "PASS port timing: %d ports within %.1f ps at %s" [dict size [dict get $slacks [lindex $corners 0] netlist]] \
  $tolerance_ps [join $corners {, }]]
