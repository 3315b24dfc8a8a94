# score_partition constraints of release 1.4, in ps and fF, for the modes func and shift (SIGNOFF_MODE)

source /opt/signoff/sdc.tcl

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "score_partition_r14.sdc: unknown mode '$mode'"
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

# Data inputs are driven as the top's last repeater drives them in place.
# Over the eight partitions' pins of release 1.3's routed top (grade-close-4)
# the slowest edges at SS were 179.0 ps (query_*), 186.5 ps (refill_*),
# 164.4 ps (core_rst_n) and 165.5 ps (scan_in), by make input-model-slews.
# Release 1.3's BUFx4 loaded with 46 fF gives 181 ps at SS, and its own
# delay there (83 ps with the late derate) is taken from the input delays
# below, so that the data reaches the pin when the top's budget says and the
# repeater is counted once. The hold analysis keeps the BUFx4 with no load,
# the fast end of what the top gives (8.5 to 17.7 ps at FF).
#
# core_clk keeps the BUFx4 that its tree and the port clock check are built
# against, and so does scan_en, a constant in both modes. Outputs load the
# first repeater with its stub of wire. Abstract views are written with no
# driver and no input load (SDC_NO_DRIVERS), since their input arcs are
# tables over the pin's transition, which the top's own wire sets.
set data_inputs [get_ports {query_start query_half query_chunk[*] query_weight[*] core_rst_n
    refill_valid refill_address[*] refill_beat[*] refill_data[*] scan_in[*]}]
set repeater 83
if {![info exists ::env(SDC_NO_DRIVERS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
    set_load -max 46 $data_inputs
} else {
    set repeater 0
}
set_load 8 [all_outputs]

# ---------------------------------------------------------------- Port budgets

# Share of the period outside the partition, counted from the mean clock
# arrival at its registers. The top's spine and edge-channel wires take 72%
# to the inputs, the repeater model's delay included, and the collection
# wires 50% after the outputs, as the top measures them at 0.909 ns
# (integration notes); the scan wires from the top's pins take 40%.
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
set_input_delay {*}$outside -max [expr {$top_wire_in - $repeater}] $query_inputs
set_input_delay {*}$outside -min $top_wire_min $query_inputs

# Key refill from the edge channel, outer edge
set refill_inputs [get_ports {refill_valid refill_address[*] refill_beat[*] refill_data[*]}]
set_input_delay {*}$outside -max [expr {$top_wire_in - $repeater}] $refill_inputs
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
