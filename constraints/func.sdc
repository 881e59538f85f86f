# ----------------------------------------------------------------------------
# func.sdc    Functional mode constraints of isaba_xcs
# ----------------------------------------------------------------------------

# The core clock's period comes from CORE_PERIOD where a run sets it: the
# base and both second steppings run at 137.5 MHz (7.2727 ns), the speed
# grade at 155.52 MHz (6.430 ns). The fabric and ring clocks are the same in
# every revision.
if {[info exists ::env(CORE_PERIOD)]} {
    set core_period $::env(CORE_PERIOD)
} else {
    set core_period 7.2727
}
set fab_period  12.860
set ring_period 40.0

# Setup uncertainty of core_clk: 3% of its period, rounded up to the
# picosecond (0.219 ns at 7.2727 ns, 0.193 ns at 6.430 ns).
set core_setup_uncertainty [expr {ceil(30.0 * $core_period) / 1000.0}]

# Bound on every crossing and asynchronous input: one core period, rounded
# down to 0.1 ns (7.2 ns at 137.5 MHz, 6.4 ns at 155.52 MHz).
set crossing_bound [expr {floor(10.0 * $core_period) / 10.0}]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fab_clk  -period $fab_period  [get_ports fab_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -setup 0.386 [get_clocks fab_clk]
set_clock_uncertainty -setup 1.2   [get_clocks ring_clk]
set_clock_uncertainty -hold  0.040 [all_clocks]

# Test mode is off in functional operation, so resets come from the
# synchronizers.
set_case_analysis 0 [get_ports scan_mode]
# Scan shift is off in functional operation. Shift paths are timed in the
# shift mode.
set_case_analysis 0 [get_ports scan_en]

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

# The next stepping allows 0.8 ns, which a frozen clock tree cannot be
# brought to later, so the tree is built to it now.
set_max_transition -clock_path 0.8 [all_clocks]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------

set outside [at_mean_arrival core_clk]

# request link and completion
set_input_delay  {*}$outside -max 3.6 [get_ports {req_valid req_data[*]}]
set_input_delay  {*}$outside -min 0.0 [get_ports {req_valid req_data[*]}]
set_output_delay {*}$outside -max 3.6 [get_ports {req_ready req_done_*}]
set_output_delay {*}$outside -min 0.0 [get_ports {req_ready req_done_*}]

# command link
set_input_delay  {*}$outside -max 4.0 [get_ports cmd_ready]
set_input_delay  {*}$outside -min 0.0 [get_ports cmd_ready]
set_output_delay {*}$outside -max 4.0 [get_ports {cmd_valid cmd_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {cmd_valid cmd_data[*]}]

# scan chains 0 to 5
set scan_budget [expr {0.4 * $core_period}]
set scan_core_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_en scan_mode}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay  {*}$outside -max $scan_budget $scan_core_in
set_input_delay  {*}$outside -min 0.0          $scan_core_in
set_output_delay {*}$outside -max $scan_budget $scan_core_out
set_output_delay {*}$outside -min 0.0          $scan_core_out

# ----------------------------------------------------------------------------
# fab_clk
# ----------------------------------------------------------------------------

set outside [at_mean_arrival fab_clk]

# fabric
set_input_delay  {*}$outside -max 4.5 [get_ports {fab_slot[*] fab_mfp}]
set_input_delay  {*}$outside -min 0.0 [get_ports {fab_slot[*] fab_mfp}]
set_output_delay {*}$outside -max 4.5 [get_ports {fab_map[*] fab_page}]
set_output_delay {*}$outside -min 0.0 [get_ports {fab_map[*] fab_page}]

# scan chain 6
set scan_budget [expr {0.4 * $fab_period}]
set_input_delay  {*}$outside -max $scan_budget [get_ports {scan_in[6]}]
set_input_delay  {*}$outside -min 0.0          [get_ports {scan_in[6]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[6]}]
set_output_delay {*}$outside -min 0.0          [get_ports {scan_out[6]}]

# ----------------------------------------------------------------------------
# ring_clk
# ----------------------------------------------------------------------------

set outside [at_mean_arrival ring_clk]

# configuration ring
set_input_delay  {*}$outside -max 16.0 [get_ports {ring_in_data[*] ring_in_frame}]
set_input_delay  {*}$outside -min 0.0  [get_ports {ring_in_data[*] ring_in_frame}]
set_output_delay {*}$outside -max 16.0 [get_ports {ring_out_data[*] ring_out_frame}]
set_output_delay {*}$outside -min 0.0  [get_ports {ring_out_data[*] ring_out_frame}]

# scan chain 7
set scan_budget [expr {0.4 * $ring_period}]
set_input_delay  {*}$outside -max $scan_budget [get_ports {scan_in[7]}]
set_input_delay  {*}$outside -min 0.0          [get_ports {scan_in[7]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$outside -min 0.0          [get_ports {scan_out[7]}]

# ----------------------------------------------------------------------------
# Crossings and asynchronous inputs
# ----------------------------------------------------------------------------

# The page flip handshake and the page select cross from core_clk into
# two-stage synchronizers on fab_clk. The clocks are asynchronous, so only the
# wire and cell delay is bounded, to less than one core period.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
# Synchronized crossing from core_clk to fab_clk has no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]

# The flip acknowledge and page select return from fab_clk through
# two-stage synchronizers on core_clk. Delay bounded to one core period.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
# Synchronized crossing from fab_clk to core_clk has no hold relation.
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]

# Status and counters pass from core_clk to the ring under a request and
# acknowledge handshake with stable data. Delay bounded to one core period.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Handshake crossing from core_clk to ring_clk has no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Register values pass from the ring to core_clk under the same handshake.
# Delay bounded to one core period.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Handshake crossing from ring_clk to core_clk has no hold relation.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# The parity error flag is held until read and passes from fab_clk to the
# ring through a two-stage synchronizer. Delay bounded to one core period.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks ring_clk]
# Synchronized crossing from fab_clk to ring_clk has no hold relation.
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks ring_clk]

set reset_ports [get_ports {core_rst_n fab_rst_n ring_rst_n}]

# Each reset pin is given its own domain's clock with no delay, so that every
# input is clocked. The bound below covers all of its paths.
set_input_delay 0.0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0.0 -clock fab_clk  [get_ports fab_rst_n]
set_input_delay 0.0 -clock ring_clk [get_ports ring_rst_n]

# Resets assert asynchronously and are released through a two-stage
# synchronizer in their own domain, so the pin has no clock. Its delay to the
# synchronizer is bounded to one core period.
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_ports
# Asynchronous reset pins have no hold relation to any clock.
set_false_path -hold -from $reset_ports
