`verilator_config
// Lint waivers for make lint

// The kit's cell model is read only to resolve the clock-gate cell
lint_off -file "*/asap7sc7p5t_*.v"
lint_off -rule TIMESCALEMOD
lint_off -rule SPECIFYIGN

// Scan ports stand in the RTL and are stitched in the layout
lint_off -rule UNUSEDSIGNAL -file "*/cabac_top.sv" -match "*scan_*"
