set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "SIGNOFF_MODE must be func or shift, not $mode"
}
set scan_free [expr {[info exists ::env(SCAN_EN_FREE)] && $::env(SCAN_EN_FREE) eq "1"}]
set no_drivers [expr {[info exists ::env(SDC_NO_DRIVERS)] && $::env(SDC_NO_DRIVERS) eq "1"}]

# CLOCK
set period [expr {$mode eq "shift" ? 10000 : 888}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so they take 10% on their delays and checks.
foreach memory {fakeram_256x128 fakeram7_128x64 fakeram7_64x28} {
    set cells [get_lib_cells */$memory]
    set_timing_derate -cell_delay -early 0.90 $cells
    set_timing_derate -cell_delay -late 1.10 $cells
    set_timing_derate -cell_check -early 1.10 $cells
    set_timing_derate -cell_check -late 1.10 $cells
}

# MODE
# Shift holds scan_en high and the functional mode holds it low. The flow sets SCAN_EN_FREE=1
# and times scan_en as a port, so that shift paths get hold repair too.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
} elseif {!$scan_free} {
    set_case_analysis 0 [get_ports scan_en]
}

# PORT GROUPS
set request_inputs [get_ports {req_valid req_addr[*] req_quad[*] req_port[*] req_slot[*]}]
set request_outputs [get_ports {req_ready resp_valid resp_data[*] resp_port[*] resp_slot[*]}]
set miss_inputs [get_ports {fill_valid fill_data[*]}]
set miss_outputs [get_ports {miss_valid miss_addr[*] fill_ready}]
set config_inputs [get_ports {cfg_victim_en cfg_threshold[*] cfg_invalidate}]
set config_outputs [get_ports {idle}]
set control_inputs [get_ports {rst_n scan_in[*]}]
set control_outputs [get_ports {scan_out[*]}]

# DRIVERS AND LOADS
# Timing views are written with SDC_NO_DRIVERS=1, because the view writer adds the clock
# driver's delay to every arc. Outputs see 10 fF for the spine wire up to its first buffer.
if {!$no_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# PORT BUDGETS
# The spine takes up to 500 ps into the cycle to reach an input pin (arbitration, request mux
# and wire), and needs every output at the pin by 250 ps (613 = 888 - 250 - 25) for the
# reorder buffer decode and the L2 arbiter that follow in the same cycle.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
if {$mode eq "shift"} {
    set input_budget [expr {$period / 2}]
    set output_budget [expr {$period / 2}]
} else {
    set input_budget 500
    set output_budget 613
}

# requests and responses
set_input_delay {*}$outside -min 0 $request_inputs
set_input_delay {*}$outside -max $input_budget $request_inputs
set_output_delay {*}$outside -min 0 $request_outputs
set_output_delay {*}$outside -max $output_budget $request_outputs

# misses and fills
set_input_delay {*}$outside -min 0 $miss_inputs
set_input_delay {*}$outside -max $input_budget $miss_inputs
set_output_delay {*}$outside -min 0 $miss_outputs
set_output_delay {*}$outside -max $output_budget $miss_outputs

# configuration and idle
set_input_delay {*}$outside -min 0 $config_inputs
set_input_delay {*}$outside -max $input_budget $config_inputs
set_output_delay {*}$outside -min 0 $config_outputs
set_output_delay {*}$outside -max $output_budget $config_outputs

# reset and scan
set_input_delay {*}$outside -min 0 $control_inputs
set_input_delay {*}$outside -max $input_budget $control_inputs
set_output_delay {*}$outside -min 0 $control_outputs
set_output_delay {*}$outside -max $output_budget $control_outputs

# The flow leaves scan_en free only for hold repair on the shift paths. It is static in the functional mode, where
# sign-off holds it at 0, and sign-off times it in shift at 10 ns, so here its setup gets the whole cycle.
if {$mode eq "func" && $scan_free} {
    set_input_delay {*}$outside -min 0 [get_ports scan_en]
    set_input_delay {*}$outside -max 0 [get_ports scan_en]
}
