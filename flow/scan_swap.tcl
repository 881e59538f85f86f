# ----------------------------------------------------------------------------
# scan_swap.tcl    Scan flip-flops in place of the plain ones
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_en drives no net"
}

# Each plain flop becomes its scan twin of the same drive. The new cell keeps
# the instance name, so the netlist still pairs with the RTL by register.
set swapped 0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $scan_flop $plain]} continue
    set twin [$db findMaster [dict get $scan_flop $plain]]

    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { dict set nets [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst

    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_enable
    incr swapped
}

if {!$swapped} {
    error "no flip-flop was swapped for a scan flip-flop"
}
puts "scan: $swapped flip-flops swapped"
