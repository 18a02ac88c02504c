# Planted faults for the clock report
# Writes three copies of the routed database, each with one fault that the
# clock report must reject on its own:
#   narrow_met5.odb   one trunk net's met5 wire at the layer's minimum width
#                     of 1.60 um in place of the grade rule's 3.20 um
#   long_stub.odb     one trunk net with a met3 run longer than its stub
#                     allowance of 20 um for each pin
#   late_arrival.odb  the database unchanged, timed with a source latency on
#                     clk_dsp (tests/cases/clock_late.sdc), so that the
#                     latest clock arrival at ss exceeds 4.0 ns
# FAULT names the one fault that a run writes, as FAULT_DIR/FAULT.odb; the
# names of its faulty nets and cells go to FAULT_DIR/FAULT.txt, so that the
# make target can look for them in the report.
set flow_dir [expr {[info exists ::env(FLOW_DIR)] && $::env(FLOW_DIR) ne "" ? $::env(FLOW_DIR) : "build/flow"}]
set odb_file $flow_dir/4_route.odb
set fault $::env(FAULT)
set fault_dir $::env(FAULT_DIR)
file mkdir $fault_dir
if {$fault ni {narrow_met5 long_stub late_arrival}} {
  error "unknown fault $fault"
}
set names [open $fault_dir/$fault.txt w]
read_db $odb_file
set block [ord::get_db_block]

proc wire_steps {net} {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set steps {}
  while {[set code [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    switch $code \
      $::odb::dbWireDecoder_PATH {
        lappend steps [list path [$decoder getLayer] [$decoder getWireType]]
      } $::odb::dbWireDecoder_RULE {
        lset steps end end+1 [$decoder getRule]
      } $::odb::dbWireDecoder_POINT {
        lappend steps [list point {*}[$decoder getPoint]]
      } $::odb::dbWireDecoder_RECT {
        lappend steps [list rect {*}[$decoder getRect]]
      } $::odb::dbWireDecoder_TECH_VIA {
        lappend steps [list via [$decoder getTechVia]]
      } default {
        error "wire of [$net getName] holds step $code, which is not copied"
      }
  }
  return $steps
}

# Writes the wire again from its steps; paths on the layer named by narrow
# lose their rule, and extra is a list of points on met3 added as a path.
proc put_wire {net steps {narrow ""} {extra {}}} {
  odb::dbWire_destroy [$net getWire]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach step $steps {
    switch [lindex $step 0] {
      path {
        lassign $step - layer type rule
        if {$rule eq "" || [$layer getName] eq $narrow} {
          $encoder newPath $layer $type
        } else {
          $encoder newPath $layer $type $rule
        }
      }
      point {
        $encoder addPoint [lindex $step 1] [lindex $step 2]
      }
      rect {
        $encoder addRect {*}[lrange $step 1 end]
      }
      via {
        $encoder addTechVia [lindex $step 1]
      }
    }
  }
  if {[llength $extra]} {
    set tech [ord::get_db_tech]
    $encoder newPath [$tech findLayer met4] ROUTED
    $encoder addPoint {*}[lindex $extra 0]
    $encoder addTechVia [$tech findVia M3M4_PR]
    foreach point [lrange $extra 1 end] {
      $encoder addPoint {*}$point
    }
  }
  $encoder end
}

proc has_met5 {net} {
  foreach step [wire_steps $net] {
    if {[lindex $step 0] eq "path" && [[lindex $step 1] getName] eq "met5"} {
      return 1
    }
  }
  return 0
}

# the point of the wire nearest the south edge, which on the clock port net
# is the port pin
proc lowest_point {net} {
  set lowest {}
  foreach step [wire_steps $net] {
    if {[lindex $step 0] eq "point" && (![llength $lowest] || [lindex $step 2] < [lindex $lowest 1])} {
      set lowest [lrange $step 1 2]
    }
  }
  if {![llength $lowest]} {
    error "[$net getName] has no point"
  }
  return $lowest
}

# narrow met5 on the first tile net that has met5, or where no tile net has
# any, as in the derivative, on the first other trunk net with met5
if {$fault eq "narrow_met5"} {
set target ""
foreach pattern {clk_dsp_tile* clk*} {
  foreach net [$block getNets] {
    if {[string match $pattern [$net getName]] && [$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"
        && [has_met5 $net]} {
      set target $net
      break
    }
  }
  if {$target ne ""} {
    break
  }
}
if {$target eq ""} {
  error "no trunk net with met5 found"
}
put_wire $target [wire_steps $target] met5
puts $names "narrow_met5 [$target getName]"
}

# long met3 run on the clock port net: a via down from the lowest point of its
# wire, at the port pin, and a met3 run of 30 um for each pin of the net
# along the south edge, below the core, where no other net has met3, so that the extraction sees no short
if {$fault eq "long_stub"} {
set target [$block findNet clk_dsp]
set pins [expr {[llength [$target getITerms]] + [llength [$target getBTerms]]}]
set dbu [$block getDbUnitsPerMicron]
lassign [lowest_point $target] x y
set run [expr {30 * $pins * $dbu}]
put_wire $target [wire_steps $target] "" [list [list $x $y] [list [expr {$x + $run}] $y]]
puts $names "long_stub [$target getName]"
}

# late arrival: the database stays as it is, and the make target times it
# with tests/cases/clock_late.sdc, which sets 1.5 ns of source latency on
# clk_dsp
if {$fault eq "late_arrival"} {
puts $names "late_arrival clk_dsp"
}
close $names
write_db $fault_dir/$fault.odb
