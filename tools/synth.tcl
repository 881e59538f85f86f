# ----------------------------------------------------------------------------
# synth.tcl    Synthesis of isaba_xcs at the slow corner
# ----------------------------------------------------------------------------

lassign $argv out_dir file_list sdc_file threads mode

set kit    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cells  $kit/sg13g2_stdcell
set srams  $kit/sg13g2_sram
set macros {
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_1P_256x16_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
}

# The compact derivative names its own macro kinds
if {[info exists ::env(SYNTH_MACROS)]} {
    set macros $::env(SYNTH_MACROS)
}

set_thread_count $threads

# libraries, macros last
read_liberty $cells/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $srams/lib/${macro}_slow_1p08V_125C.lib
}

read_lef -tech $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $cells/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $srams/lef/$macro.lef
}

# Flip-flops are held to the one reset flop that has a scan twin, and scan
# flops, latches, delay cells and three-state cells are left to later steps.
set_dont_use {
    sg13g2_dfrbp_*
    sg13g2_dfrbpq_2
    sg13g2_sdf*
    sg13g2_dlhq_1
    sg13g2_dlhr_1
    sg13g2_dlhrq_1
    sg13g2_dllr_1
    sg13g2_dllrq_1
    sg13g2_dlygate*
    sg13g2_ebufn_*
    sg13g2_einvn_*
    sg13g2_lgcp_1
    sg13g2_sighold
    sg13g2_antennanp
    sg13g2_decap_*
    sg13g2_fill_*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# design
set sources {}
foreach line [split [string trim [read [set list [open $file_list]]]] "\n"] {
    if {[string trim $line] ne ""} { lappend sources [string trim $line] }
}
close $list
# Bits of unpacked arrays are named as slang names them, because sign-off's
# register comparison pairs registers by those names. Under the default,
# element k of a one-bit array declared [16] took the name of bit 15-k.
read_rtl -top isaba_xcs -arrays bits {*}$sources

# Registers stay one for one with the RTL, in true polarity, so that the
# equivalence proof and the scan chains see every one of them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Count run: every module kept, for a table of cells by unit
if {$mode eq "units"} {
    set_keep_hierarchy -all
}

read_sdc -read_dir /opt/signoff $sdc_file

if {$mode eq "units"} {
    synthesize
    report_cell_usage > $out_dir/unit_cells.txt
} else {
    synthesize -stages $out_dir/stages

    # results
    write_netlist $out_dir/1_synth.v
    write_register_record $out_dir/registers.txt
    report_results                > $out_dir/synth_results.txt
    report_cell_usage             > $out_dir/synth_cells.txt
    report_checks -path_count 20  > $out_dir/synth_paths.txt
}
