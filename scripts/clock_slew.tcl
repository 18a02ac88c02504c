# openroad -no_init -exit scripts/clock_slew.tcl
# Clock path slew against the SDC's clock path limit, at one corner in one mode.
#
# The grade SDC sets two slew limits: one for data and, with -clock_path, a
# tighter one for every pin on a clock path. The sign-off's electrical check
# judges slew against Liberty's limit and the SDC's data limit only, and
# OpenSTA's own max slew report leaves the clock path limit out as well. This
# check stands in for that part: it walks each clock's network from its port
# through the tree's buffers, inverters and clock gates to the register and
# macro clock pins, and judges the slew at every pin of it against the limit.
# It times with the engine that the sign-off times with, on the sign-off's
# parasitics of the corner, or on an extraction made here the way the
# sign-off makes its own (the kit's rules for the corner, cut resistances
# from the kit's technology LEF).
#
# Settings come from the environment:
#   LEVEL          the level (hulun_iboc or hulun_iboc_l3)
#   SLEW_DEF       the routed DEF
#   SLEW_CORNER    ss, tt or ff
#   SLEW_SDC       the mode's SDC
#   SLEW_SPEF      the parasitics of the corner, or
#   SLEW_RULES     min, nom or max: extract here with those rules instead
#   SLEW_GRADE     the grade SDC that holds the limit (build/grade/grade.sdc)
#   SLEW_REPORT    the report file

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "CLOCK SLEW FAIL: $message"
  exit 1
}

set level [env_or LEVEL hulun_iboc]
set def_file [env_or SLEW_DEF ""]
set corner [env_or SLEW_CORNER ss]
set sdc_file [env_or SLEW_SDC constraints/hulun_iboc_func.sdc]
set spef_file [env_or SLEW_SPEF ""]
set rules [env_or SLEW_RULES ""]
set grade_file [env_or SLEW_GRADE build/grade/grade.sdc]
set report_file [env_or SLEW_REPORT build/checks/clock_slew/report.txt]
set_thread_count [env_or THREADS 4]

set libraries {
  ss sky130_fd_sc_hd__ss_100C_1v60.lib
  tt sky130_fd_sc_hd__tt_025C_1v80.lib
  ff sky130_fd_sc_hd__ff_n40C_1v95.lib
}
if {![dict exists $libraries $corner]} {
  fail "unknown corner $corner"
}
if {($spef_file eq "") == ($rules eq "")} {
  fail "give either SLEW_SPEF or SLEW_RULES"
}
if {$rules ne "" && $rules ni {min nom max}} {
  fail "unknown extraction rules $rules"
}
foreach path [list $def_file $sdc_file $grade_file] {
  if {![file readable $path]} {
    fail "cannot read '$path'"
  }
}
if {$spef_file ne "" && ![file readable $spef_file]} {
  fail "cannot read '$spef_file'"
}

# the limit
set channel [open $grade_file]
set grade_text [read $channel]
close $channel
if {![regexp -line {^set_max_transition -clock_path ([0-9.]+) \[all_clocks\]$} $grade_text -> limit]} {
  fail "$grade_file sets no clock path slew limit"
}

# views
set platform $::env(FLOW_HOME)/platforms/sky130hd
set kit $::env(PDK_ROOT)/sky130A
set sram sky130_sram_1kbyte_1rw1r_32x256_8
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef build/views/$sram.lef
read_liberty $kit/libs.ref/sky130_fd_sc_hd/lib/[dict get $libraries $corner]
set sram_lib [lindex [glob -nocomplain build/views/${sram}_*.lib] 0]
if {$sram_lib eq ""} {
  fail "no run-time Liberty view of $sram in build/views"
}
read_liberty $sram_lib
read_def $def_file
set block [ord::get_db_block]

# parasitics
if {$rules ne ""} {
  # The platform's technology LEF has no cut resistances: they come from the
  # kit's technology LEF.
  set tech_lef $kit/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
  set channel [open $tech_lef]
  set lef_text [read $channel]
  close $channel
  # The file is read line by line: a LAYER block ends at its END line.
  set resistances [dict create]
  set layer ""
  set cut 0
  foreach line [split $lef_text \n] {
    if {[regexp {^LAYER (\S+)\s*$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {$layer ne "" && [regexp "^END $layer\\s*\$" $line]} {
      set layer ""
    } elseif {$layer ne "" && [regexp {^\s*TYPE CUT ;} $line]} {
      set cut 1
    } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE ([0-9.]+) ;} $line -> ohms]} {
      dict set resistances $layer $ohms
    }
  }
  # Every cut layer that the design's wiring uses must get one.
  set cuts 0
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "CUT" || [$layer getName] eq "licon"} {
      continue
    }
    if {![dict exists $resistances [$layer getName]]} {
      fail "no resistance of cut layer [$layer getName] in $tech_lef"
    }
    $layer setResistance [dict get $resistances [$layer getName]]
    incr cuts
  }
  set cut_text [join [lmap {name ohms} $resistances {format "%s %s" $name $ohms}] ", "]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
  set spef_file [file rootname $report_file].spef
  file mkdir [file dirname $spef_file]
  write_spef $spef_file
  set parasitics "extracted here with the $rules rules and the cut resistances of [file tail $tech_lef] ($cut_text ohm)"
} else {
  set parasitics $spef_file
}
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $sdc_file

# clock network
# From each clock's source port through cells whose clock input passes the
# clock on: buffers and inverters through A, clock gates through CLK. Every
# pin on a net of the network is on a clock path: the port, each driver, and
# each input, including the register and macro clock pins at its ends.
proc passes_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  set pin [[$iterm getMTerm] getName]
  return [expr {[$iterm isInputSignal] && [$master getType] ne "BLOCK"
    && [regexp {__(clk)?(buf|inv|bufinv)_|__clkdlybuf|lclkp_} [$master getName]] && $pin in {A CLK}}]
}
set ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend ports [get_full_name $source]
  }
}
if {![llength $ports]} {
  fail "$sdc_file defines no clock with a source"
}
set work {}
foreach name [lsort -unique $ports] {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "clock port $name is not in the layout or drives no net"
  }
  lappend work [$bterm getNet]
}
set seen [dict create]
set pins {}
while {[llength $work]} {
  set net [lindex $work 0]
  set work [lrange $work 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach bterm [$net getBTerms] {
    lappend pins [list port [$bterm getName]]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    lappend pins [list pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[passes_clock $iterm]} {
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend work [$out getNet]
        }
      }
    }
  }
}

# slew at every pin
set rows {}
set over {}
foreach entry $pins {
  lassign $entry kind name
  if {$kind eq "port"} {
    set object [get_ports -quiet $name]
  } else {
    set object [sta::find_pin $name]
  }
  if {$object eq "NULL" || $object eq ""} {
    fail "no timing pin $name"
  }
  set slew [get_property $object slew_max]
  if {![string is double -strict $slew]} {
    fail "no slew at $name"
  }
  lappend rows [list $name $slew]
  if {$slew > $limit + 1e-6} {
    lappend over [list $name $slew]
  }
}
if {![llength $rows]} {
  fail "no pin on a clock path found"
}
set rows [lsort -real -decreasing -index 1 $rows]
set over [lsort -real -decreasing -index 1 $over]

file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report "clock path slew at $corner, [file tail $sdc_file], [file tail $def_file]; parasitics: $parasitics"
puts $report [format "limit %.3f ns (set_max_transition -clock_path in %s); %d pins on %d nets of the clock network of %s" \
  $limit [file tail $grade_file] [llength $rows] [dict size $seen] [join [lsort -unique $ports] {, }]]
puts $report "highest slews:"
foreach row [lrange $rows 0 9] {
  puts $report [format "  %-70s %.4f" {*}$row]
}
if {[llength $over]} {
  puts $report [format "CLOCK SLEW FAIL: %d pins over %.3f ns" [llength $over] $limit]
  foreach row $over {
    puts $report [format "  %s %.4f ns" {*}$row]
  }
} else {
  puts $report [format "CLOCK SLEW PASS: every pin at or under %.3f ns, the highest %.4f ns at %s" $limit [lindex $rows 0 1] [lindex $rows 0 0]]
}
close $report
puts [read [open $report_file]]
if {[llength $over]} {
  exit 1
}
