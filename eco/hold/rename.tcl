# ----------------------------------------------------------------------------
# rename.tcl    Launch registers named as registers without reset
# ----------------------------------------------------------------------------

set renamed 0
foreach inst [[ord::get_db_block] getInsts] {
    set pattern {^(u_cfg_sync\.(timeout|status|requests|recolors|timeouts)_launch\\\[[0-9]+\\\])\$_DFFE_PP[01]P_$}
    if {[regexp $pattern [$inst getName] -> base]} {
        $inst rename "${base}\$_DFFE_PP_"
        incr renamed
    }
}
if {$renamed != 133} { error "launch hold: $renamed launch registers renamed, 133 expected" }
puts "launch registers renamed: $renamed"
