set flow_dir [expr {[info exists ::env(FLOW_DIR)] && $::env(FLOW_DIR) ne "" ? $::env(FLOW_DIR) : "build/flow"}]
set spare_list $::env(SPARE_LIST)
set_thread_count 1

set failures {}
proc fail {message} {
    lappend ::failures $message
}
proc finish {} {
    if {[llength $::failures]} {
        foreach failure [lrange $::failures 0 49] { puts "fail: $failure" }
        if {[llength $::failures] > 50} { puts "fail: [expr {[llength $::failures] - 50}] more" }
        puts "READBACK SPARES FAIL"
        exit 1
    }
    puts "READBACK SPARES PASS"
    exit 0
}

if {[catch {open $spare_list} channel]} {
    fail "cannot read $spare_list: $channel"
    finish
}
set lines [split [string trimright [read $channel] \n] \n]
close $channel
if {[lindex $lines 0] ne "instance,cell,x_um,y_um,orientation,cluster,state"} {
    fail "$spare_list: first line is not the column names: [lindex $lines 0]"
    finish
}
set rows [lrange $lines 1 end]
if {![llength $rows]} {
    fail "$spare_list has no spare"
    finish
}

read_db $flow_dir/5_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# DEF orientations as the database names them
set orients {N R0 S R180 W R90 E R270 FN MY FS MX FW MXR90 FE MYR90}

set listed {}
set number 1
foreach row $rows {
    incr number
    set fields [split $row ,]
    if {[llength $fields] != 7} {
        fail "$spare_list line $number has [llength $fields] fields: $row"
        continue
    }
    lassign $fields name master x y orientation cluster state
    if {![string is double -strict $x] || ![string is double -strict $y] || ![dict exists $orients $orientation]
        || $state ni {spare used} || ![string match "${cluster}_*" $name]} {
        fail "$spare_list line $number cannot be read: $row"
        continue
    }
    dict set listed $name 1
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        fail "$name is not in the database"
        continue
    }
    if {[[$inst getMaster] getName] ne $master} {
        fail "$name is [[$inst getMaster] getName], the list has $master"
    }
    lassign [$inst getLocation] inst_x inst_y
    if {$inst_x != round($x * $dbu) || $inst_y != round($y * $dbu)} {
        fail "$name is at ([expr {$inst_x / double($dbu)}], [expr {$inst_y / double($dbu)}]), the list has ($x, $y)"
    }
    if {[$inst getOrient] ne [dict get $orients $orientation]} {
        fail "$name is [$inst getOrient], the list has $orientation ([dict get $orients $orientation])"
    }
}

# every spare of the database is listed
set spares 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_c* $name]} {
        incr spares
        if {![dict exists $listed $name]} {
            fail "$name is not in $spare_list"
        }
    }
}
puts "readback: [llength $rows] rows of [file tail $spare_list], $spares spare_c* instances in the database"
finish
