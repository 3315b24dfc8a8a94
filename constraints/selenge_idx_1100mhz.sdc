# selenge_idx constraints of the 1.1 GHz grade, in ps and fF, for the modes func and shift (SIGNOFF_MODE)

source /opt/signoff/sdc.tcl

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "selenge_idx_1100mhz.sdc: unknown mode '$mode'"
}

# ---------------------------------------------------------------- Clocks

# Both clocks shift at 100 MHz
if {$mode eq "func"} {
    set core_period 909
    set fabric_period 2500
} else {
    set core_period 10000
    set fabric_period 10000
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks core_clk]
set_clock_uncertainty -setup [expr {0.03 * $fabric_period}] [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fabric_clk}]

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

# The partitions' key macros have a typical view only: 10% either way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells -quiet */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells -quiet */fakeram_256x64]

# ---------------------------------------------------------------- Port electrical

# Abstract views are written without the driver (SDC_NO_DRIVERS), since the
# timing model would count it into every arc.
if {![info exists ::env(SDC_NO_DRIVERS)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ---------------------------------------------------------------- Crossings

# Core and fabric clocks are asynchronous. Every crossing between them goes
# through sync_bit or a four-phase handshake whose data is held until the
# synchronized request has been seen, so hold between the domains does not
# apply. The bound of one core period keeps the bits of a crossing word and
# their request within one cycle of the faster clock of each other.
set crossing_bound $core_period
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# ---------------------------------------------------------------- core_clk ports

set core_outside [at_mean_arrival core_clk]
if {$mode eq "func"} {
    set west_budget 450
    set east_budget 400
} else {
    set west_budget [expr {0.25 * $core_period}]
    set east_budget [expr {0.25 * $core_period}]
}
set core_quarter [expr {0.25 * $core_period}]

# core_rst_n is asynchronous at the pin and enters reset_sync only, whose two
# stages settle it. Its wire is bounded to one core period and has no hold
# check; the input delay of 0 only starts the path on core_clk.
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# West port: NoC router alongside
set west_inputs [get_ports {west_valid west_kind west_last west_data[*]}]
set_input_delay {*}$core_outside -max $west_budget $west_inputs
set_input_delay {*}$core_outside -min 0 $west_inputs
set west_outputs [get_ports {west_ready west_query_credit}]
set_output_delay {*}$core_outside -max $core_quarter $west_outputs
set_output_delay {*}$core_outside -min 0 $west_outputs

# East port: gather unit alongside
set east_outputs [get_ports {east_valid east_last east_data[*]}]
set_output_delay {*}$core_outside -max $east_budget $east_outputs
set_output_delay {*}$core_outside -min 0 $east_outputs

# Scan chains 0 to 15 (partitions), 16 and 18 to 21 (the top's core flops)
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
    scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]
    scan_in[14] scan_in[15] scan_in[16] scan_in[18] scan_in[19] scan_in[20] scan_in[21]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
    scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
    scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[18] scan_out[19]
    scan_out[20] scan_out[21]}]
set_input_delay {*}$core_outside -max $core_quarter $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $core_quarter $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

# ---------------------------------------------------------------- fabric_clk ports

set fabric_outside [at_mean_arrival fabric_clk]
if {$mode eq "func"} {
    set ahb_budget 1375
} else {
    set ahb_budget [expr {0.25 * $fabric_period}]
}
set fabric_quarter [expr {0.25 * $fabric_period}]

# AHB-Lite register port: the fabric is far. ahb_hresetn is deasserted
# synchronously to fabric_clk, so it is timed like the bus.
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*]
    ahb_hready ahb_hwdata[*]}]
set_input_delay {*}$fabric_outside -max $ahb_budget $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_output_delay {*}$fabric_outside -max $ahb_budget $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# Scan chain 17, the top's fabric flops
set_input_delay {*}$fabric_outside -max $fabric_quarter [get_ports {scan_in[17]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[17]}]
set_output_delay {*}$fabric_outside -max $fabric_quarter [get_ports {scan_out[17]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[17]}]
