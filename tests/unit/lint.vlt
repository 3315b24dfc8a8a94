`verilator_config
// Kit cell and macro models are not ours to lint
lint_off -file "/opt/orfs/flow/platforms/asap7/verilog/*"
lint_off -rule SPECIFYIGN -file "/opt/orfs/flow/platforms/asap7/verilog/*"
// Scan chains are stitched in layout, so the scan inputs have no RTL load
lint_off -rule UNUSEDSIGNAL -file "*rtl/score_partition.sv" -match "*scan_in*"
