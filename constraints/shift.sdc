# ----------------------------------------------------------------------------
# shift.sdc    Scan shift mode constraints of isaba_xcs
# ----------------------------------------------------------------------------

set shift_period 40.0
set port_budget  16.0

# Crossings keep the functional bound of one core period, rounded down to
# 0.1 ns, at the core clock's period of the run (CORE_PERIOD where it is
# set, 137.5 MHz otherwise): 7.2 ns at 137.5 MHz, 6.4 ns at 155.52 MHz.
if {[info exists ::env(CORE_PERIOD)]} {
    set core_period $::env(CORE_PERIOD)
} else {
    set core_period 7.2727
}
set crossing_bound [expr {floor(10.0 * $core_period) / 10.0}]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name fab_clk  -period $shift_period [get_ports fab_clk]
create_clock -name ring_clk -period $shift_period [get_ports ring_clk]

set_clock_uncertainty -setup 1.2   [all_clocks]
set_clock_uncertainty -hold  0.040 [all_clocks]

# Test mode on, so each domain reset comes straight from its pin.
set_case_analysis 1 [get_ports scan_mode]
# Shift on, so every scan flip-flop loads from its chain and every clock
# gate is open.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_max_fanout 8 [current_design]
set_max_transition 1.2 [current_design]

# The clock tree is built to the next stepping's 0.8 ns in every mode.
set_max_transition -clock_path 0.8 [all_clocks]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------

set outside [at_mean_arrival core_clk]

# request link, completion and command link
set core_in  [get_ports {req_valid req_data[*] cmd_ready}]
set core_out [get_ports {req_ready req_done_* cmd_valid cmd_data[*]}]
set_input_delay  {*}$outside -max $port_budget $core_in
set_input_delay  {*}$outside -min 0.0          $core_in
set_output_delay {*}$outside -max $port_budget $core_out
set_output_delay {*}$outside -min 0.0          $core_out

# scan chains 0 to 5
set scan_core_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_en scan_mode}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay  {*}$outside -max $port_budget $scan_core_in
set_input_delay  {*}$outside -min 0.0          $scan_core_in
set_output_delay {*}$outside -max $port_budget $scan_core_out
set_output_delay {*}$outside -min 0.0          $scan_core_out

# ----------------------------------------------------------------------------
# fab_clk
# ----------------------------------------------------------------------------

set outside [at_mean_arrival fab_clk]

# fabric and scan chain 6
set fab_in  [get_ports {fab_slot[*] fab_mfp scan_in[6]}]
set fab_out [get_ports {fab_map[*] fab_page scan_out[6]}]
set_input_delay  {*}$outside -max $port_budget $fab_in
set_input_delay  {*}$outside -min 0.0          $fab_in
set_output_delay {*}$outside -max $port_budget $fab_out
set_output_delay {*}$outside -min 0.0          $fab_out

# ----------------------------------------------------------------------------
# ring_clk
# ----------------------------------------------------------------------------

set outside [at_mean_arrival ring_clk]

# configuration ring and scan chain 7
set ring_in  [get_ports {ring_in_data[*] ring_in_frame scan_in[7]}]
set ring_out [get_ports {ring_out_data[*] ring_out_frame scan_out[7]}]
set_input_delay  {*}$outside -max $port_budget $ring_in
set_input_delay  {*}$outside -min 0.0          $ring_in
set_output_delay {*}$outside -max $port_budget $ring_out
set_output_delay {*}$outside -min 0.0          $ring_out

# ----------------------------------------------------------------------------
# Crossings and asynchronous inputs
# ----------------------------------------------------------------------------

# The functional crossings stay in place while scan shifts. Every chain keeps
# to one clock, so only these paths join the clocks, and they are bounded as
# in functional mode.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
# Synchronized crossing from core_clk to fab_clk has no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]

# Crossing from fab_clk to core_clk bounded as in functional mode.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
# Synchronized crossing from fab_clk to core_clk has no hold relation.
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]

# Crossing from core_clk to ring_clk bounded as in functional mode.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Handshake crossing from core_clk to ring_clk has no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Crossing from ring_clk to core_clk bounded as in functional mode.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Handshake crossing from ring_clk to core_clk has no hold relation.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Crossing from fab_clk to ring_clk bounded as in functional mode.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks ring_clk]
# Synchronized crossing from fab_clk to ring_clk has no hold relation.
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks ring_clk]

set reset_ports [get_ports {core_rst_n fab_rst_n ring_rst_n}]

# Each reset pin is given its own domain's clock with no delay, so that every
# input is clocked. The bound below covers all of its paths.
set_input_delay 0.0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0.0 -clock fab_clk  [get_ports fab_rst_n]
set_input_delay 0.0 -clock ring_clk [get_ports ring_rst_n]

# In test mode each reset pin clears its whole domain directly and is held
# inactive while scan shifts. Its delay to every register is bounded to one
# core period.
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_ports
# Asynchronous reset pins have no hold relation to any clock.
set_false_path -hold -from $reset_ports
