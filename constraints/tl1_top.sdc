set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "SIGNOFF_MODE must be func or shift, not $mode"
}
set scan_free [expr {[info exists ::env(SCAN_EN_FREE)] && $::env(SCAN_EN_FREE) eq "1"}]

# CLOCK
set period [expr {$mode eq "shift" ? 10000 : 888}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so they take 10% on their delays and checks. At this
# level they are present only when the bank netlists are linked in for flat timing.
foreach memory {fakeram_256x128 fakeram7_128x64 fakeram7_64x28} {
    set cells [get_lib_cells -quiet */$memory]
    if {[llength $cells]} {
        set_timing_derate -cell_delay -early 0.90 $cells
        set_timing_derate -cell_delay -late 1.10 $cells
        set_timing_derate -cell_check -early 1.10 $cells
        set_timing_derate -cell_check -late 1.10 $cells
    }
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
set north_inputs [get_ports {req*_valid req*_addr[*] req*_quad[*] req*_tag[*] req0_cfg}]
set north_outputs [get_ports {req*_ready}]
set south_outputs [get_ports {ret*_valid ret*_data[*] ret*_tag[*]}]
set west_inputs [get_ports {l2_req_ready l2_fill_valid l2_fill_id[*] l2_fill_data[*]}]
set west_outputs [get_ports {l2_req_valid l2_req_addr[*] l2_req_id[*] l2_fill_credit}]
set pass_inputs [get_ports {pt_in_valid pt_in_data[*]}]
set pass_outputs [get_ports {pt_out_valid pt_out_data[*]}]
set control_inputs [get_ports {rst_n scan_in[*]}]
set control_outputs [get_ports {scan_out[*]}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 $north_outputs
set_load 5 $south_outputs
set_load 10 $west_outputs
set_load 5 $pass_outputs
set_load 5 $control_outputs

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
if {$mode eq "shift"} {
    set half [expr {$period / 2}]
    set budget [dict create north $half south $half west $half pass $half control $half]
} else {
    set budget [dict create north 355 south 400 west 485 pass 445 control 355]
}

# north requests and ready
set_input_delay {*}$outside -min 0 $north_inputs
set_input_delay {*}$outside -max [dict get $budget north] $north_inputs
set_output_delay {*}$outside -min 0 $north_outputs
set_output_delay {*}$outside -max [dict get $budget north] $north_outputs

# south returns
set_output_delay {*}$outside -min 0 $south_outputs
set_output_delay {*}$outside -max [dict get $budget south] $south_outputs

# west L2 request and fill
set_input_delay {*}$outside -min 0 $west_inputs
set_input_delay {*}$outside -max [dict get $budget west] $west_inputs
set_output_delay {*}$outside -min 0 $west_outputs
set_output_delay {*}$outside -max [dict get $budget west] $west_outputs

# pass-through bus
set_input_delay {*}$outside -min 0 $pass_inputs
set_input_delay {*}$outside -max [dict get $budget pass] $pass_inputs
set_output_delay {*}$outside -min 0 $pass_outputs
set_output_delay {*}$outside -max [dict get $budget pass] $pass_outputs

# reset and scan
set_input_delay {*}$outside -min 0 $control_inputs
set_input_delay {*}$outside -max [dict get $budget control] $control_inputs
set_output_delay {*}$outside -min 0 $control_outputs
set_output_delay {*}$outside -max [dict get $budget control] $control_outputs

# bank inputs
# The banks are closed against an input budget of 500 ps, so the spine's side of that split is checked at the bank
# pins where a bank is a macro: 888 - 500 - 25 = 363 ps are left to the bank.
if {$mode eq "func" && [llength [get_lib_cells -quiet */tl1_bank]]} {
    set bank_inputs [get_pins -quiet {u_bank*/req_valid u_bank*/req_addr[*] u_bank*/req_quad[*] u_bank*/req_port[*]
        u_bank*/req_slot[*] u_bank*/fill_valid u_bank*/fill_data[*] u_bank*/cfg_* u_bank*/rst_n}]
    set_output_delay {*}$outside -max 363 $bank_inputs
}

# The flow leaves scan_en free only for hold repair on the shift paths. It is static in the functional mode, where
# sign-off holds it at 0, and sign-off times it in shift at 10 ns, so here its setup gets the whole cycle.
if {$mode eq "func" && $scan_free} {
    set_input_delay {*}$outside -min 0 [get_ports scan_en]
    set_input_delay {*}$outside -max 0 [get_ports scan_en]
}
