`verilator_config
// Package constants serve units outside this lint set, and the rounding
// temporary of derot keeps its low bits by design.
lint_off -rule UNUSEDPARAM -file "*/pnt_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*/pnt_pkg.sv" -match "*'rounded'*"
// These units name their LATENCY for users and testbenches without reading it.
lint_off -rule UNUSEDPARAM -file "*/pnt_known_symbols.sv" -match "*'LATENCY'*"
lint_off -rule UNUSEDPARAM -file "*/pnt_multiply.sv" -match "*'LATENCY'*"
