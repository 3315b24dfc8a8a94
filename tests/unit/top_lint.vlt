`verilator_config
// Scan chains are stitched in layout: the top's own chain inputs and the
// partitions' chain outputs have no RTL connection
lint_off -rule UNUSEDSIGNAL -file "*rtl/selenge_idx.sv" -match "*scan_in*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/selenge_idx.sv" -match "*partition_scan_out*"
