`verilator_config
// Our ECP5 primitive models are behavioural simulation code with delays and unused vendor parameters
lint_off -file "*/sim/ecp5/*"
lint_off -file "sim/ecp5/*"
// Unconnected outputs of library primitives are intentional
lint_off -rule PINCONNECTEMPTY
