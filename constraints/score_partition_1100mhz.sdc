# score_partition constraints of the 1.1 GHz grade, in ps and fF, for the modes func and shift (SIGNOFF_MODE)

source /opt/signoff/sdc.tcl

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "score_partition_1100mhz.sdc: unknown mode '$mode'"
}

# ---------------------------------------------------------------- core_clk

if {$mode eq "func"} {
    set period 909
} else {
    set period 10000
}
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup [expr {0.03 * $period}] [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# ---------------------------------------------------------------- Mode

# scan_en selects the scan input of every flop and the test enable of every
# clock gate: held 0 in the functional mode and 1 while shifting.
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# ---------------------------------------------------------------- Variation

# 5% on-chip variation on cells and wires
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The key macro has a typical view only, so it takes 10% either way at every corner
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ---------------------------------------------------------------- Port electrical

# Inputs are driven by the last repeater of the top's spine or edge channel,
# outputs load the first one with its stub of wire. Abstract views are
# written without the driver (SDC_NO_DRIVERS), since the timing model would
# count it into every arc.
if {![info exists ::env(SDC_NO_DRIVERS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 8 [all_outputs]

# ---------------------------------------------------------------- Port budgets

# Share of the period outside the partition, counted from the mean clock
# arrival at its registers. The top's spine and edge-channel wires take 72%
# ahead of the inputs and the collection wires 50% after the outputs, as the
# top measures them at 0.909 ns (integration notes); the scan wires from the
# top's pins take 40%.
set outside [at_mean_arrival core_clk]
set top_wire_in [expr {0.72 * $period}]
set top_wire_out [expr {0.50 * $period}]
set scan_wire [expr {0.40 * $period}]

# Hold budget of the spine and edge-channel inputs: the earliest the top's
# data can arrive after the mean clock arrival, in ps (PARTITION_INPUT_MIN,
# derived in the integration notes; 0 where it is not set)
set top_wire_min 0
if {[info exists ::env(PARTITION_INPUT_MIN)]} {
    set top_wire_min $::env(PARTITION_INPUT_MIN)
}

# Query broadcast and reset from the spine, inner edge
set query_inputs [get_ports {query_start query_half query_chunk[*] query_weight[*] core_rst_n}]
set_input_delay {*}$outside -max $top_wire_in $query_inputs
set_input_delay {*}$outside -min $top_wire_min $query_inputs

# Key refill from the edge channel, outer edge
set refill_inputs [get_ports {refill_valid refill_address[*] refill_beat[*] refill_data[*]}]
set_input_delay {*}$outside -max $top_wire_in $refill_inputs
set_input_delay {*}$outside -min $top_wire_min $refill_inputs

# Scores to the east region along the edge channel, outer edge
set score_outputs [get_ports {score_valid score_value[*]}]
set_output_delay {*}$outside -max $top_wire_out $score_outputs
set_output_delay {*}$outside -min 0 $score_outputs

# Scan chains, outer edge
set_input_delay {*}$outside -max $scan_wire [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_wire [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
