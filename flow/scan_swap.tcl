# The first stage of every sync_cell stays a plain flop, so that no chain
# passes through a metastable node. reset_sync stages are scan flops.
set sync_first_stage {(^|\.)u_sync[^.]*\.stage1_q([$\[]|$)}

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set plain {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+)_([0-9]+)$} $master_name -> base drive]} {
    continue
  }
  set name [$inst getName]
  if {[regexp $sync_first_stage $name]} {
    lappend plain $name
    continue
  }
  set twin [$db findMaster sky130_fd_sc_hd__s${base}_$drive]
  if {$twin eq "NULL"} {
    error "no scan twin for $master_name ($name)"
  }

  # the twin has two more pins, so the cell is rebuilt rather than swapped
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set twin_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$twin_inst findITerm $pin] connect $net
  }
  [$twin_inst findITerm SCE] connect $scan_enable
  incr swapped
}

puts "scan swap: $swapped flops to scan twins, [llength $plain] synchronizer first stages kept"
foreach name $plain {
  puts "  kept $name"
}
if {$swapped == 0} {
  error "scan swap found no flop"
}
