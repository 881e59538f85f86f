# ----------------------------------------------------------------------------
# path_classes.tcl    Setup endpoints of core_clk by class, on a routed layout
# ----------------------------------------------------------------------------

# Arguments by environment: CLASS_DB (database), CLASS_SPEF_SLOW and
# CLASS_SPEF_FAST (extractions at maximum and minimum RC), CLASS_OUT (report),
# CLASS_MARGIN (endpoints with less slack than this are listed, in ns) and
# CLASS_SDC_DIR (folder of func.sdc and shift.sdc). The core period comes from
# CORE_PERIOD, as the constraints read it.
#
# Every endpoint of the slow functional scene whose worst path is launched
# and captured by core_clk and has less slack than the margin is put in one
# class, by the first rule that matches:
#   sram_read    launched at an SRAM output
#   sram_input   captured at an SRAM input
#   port         launched at an input or captured at an output port
#   engine_step  captured in the recoloring engine
#   slot_search  captured in the slot search
#   queue        captured in the request queue
#   other        anything else, by the capturing unit
# Recovery checks are counted apart, as class reset.

source [file join [file dirname [info script]] .. flow common.tcl]

set sdc_dir [file normalize $::env(CLASS_SDC_DIR)]
set margin  $::env(CLASS_MARGIN)

define_corners slow fast
foreach lib [list $slow_lib {*}$sram_slow_libs] { read_liberty -corner slow $lib }
foreach lib [list $fast_lib {*}$sram_fast_libs] { read_liberty -corner fast $lib }
read_db $::env(CLASS_DB)
set ::clock_tree_built 1
read_sdc $sdc_dir/func.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_cut_resistances
read_spef -corner slow $::env(CLASS_SPEF_SLOW)
read_spef -corner fast $::env(CLASS_SPEF_FAST)

set core_period [get_property [get_clocks core_clk] period]

proc unit_of {name} {
    if {[regexp {^(u_[A-Za-z0-9_]+?)(_[0-9]+)?\.} $name -> unit]} { return $unit }
    return top
}

proc class_of {start_pin end_pin role} {
    set start_name [get_full_name $start_pin]
    set end_name   [get_full_name $end_pin]
    if {$role eq "recovery"} { return reset }
    if {[$start_pin is_top_level_port]} { return port }
    if {[$end_pin is_top_level_port]} { return port }
    set start_cell [get_property [get_cells -of_objects $start_pin] ref_name]
    set end_cell   [get_property [get_cells -of_objects $end_pin] ref_name]
    if {[string match RM_IHPSG13_* $start_cell]} { return sram_read }
    if {[string match RM_IHPSG13_* $end_cell]} { return sram_input }
    switch -glob -- $end_name {
        u_recolor_engine* { return engine_step }
        u_slot_search*    { return slot_search }
        u_req_queue*      { return queue }
    }
    return "other:[unit_of $end_name]"
}

set paths [find_timing_paths -scenes slow -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $margin]

set counts [dict create]
set rows {}
set unread 0
foreach path $paths {
    set start [$path startpoint]
    set end   [$path endpoint]
    set start_clock [$path startpoint_clock]
    set end_clock   [$path endpoint_clock]
    if {$start_clock eq "NULL" || $end_clock eq "NULL"} { incr unread; continue }
    if {[get_name $start_clock] ne "core_clk" || [get_name $end_clock] ne "core_clk"} continue
    set role [$path check_role]
    set slack [sta::time_sta_ui [$path slack]]
    set class [class_of $start $end [expr {[string match *recovery* $role] ? "recovery" : "setup"}]]
    if {![dict exists $counts $class]} { dict set counts $class [list 0 0 1e30] }
    lassign [dict get $counts $class] near failing worst
    incr near
    if {$slack < 0} { incr failing }
    dict set counts $class [list $near $failing [expr {min($worst, $slack)}]]
    lappend rows [list $slack $class [get_full_name $start] [get_full_name $end]]
}

set out [open $::env(CLASS_OUT) w]
puts $out [format "core_clk period %.3f ns, slow corner, functional mode, endpoints under %+.3f ns" $core_period $margin]
puts $out [format "%-28s %6s %8s %9s" class near failing worst_ns]
foreach class [lsort [dict keys $counts]] {
    lassign [dict get $counts $class] near failing worst
    puts $out [format "%-28s %6d %8d %9.3f" $class $near $failing $worst]
}
puts $out ""
puts $out "worst endpoints of each class"
foreach class [lsort [dict keys $counts]] {
    set shown 0
    foreach row [lsort -real -index 0 $rows] {
        lassign $row slack row_class start end
        if {$row_class ne $class} continue
        puts $out [format "%-28s %9.3f  %s -> %s" $class $slack $start $end]
        if {[incr shown] == 3} break
    }
}
if {$unread} { puts $out "paths without a clock at either end: $unread" }
close $out
puts [exec cat $::env(CLASS_OUT)]
