`verilator_config
// The shared field package serves every unit; this bench builds only the reassembly
lint_off -rule UNUSEDPARAM -file "*deframer_pkg.sv"
// A bank's beat register keeps the format's loss-mark bits, which only a lane's ready queue uses
lint_off -rule UNUSEDSIGNAL -file "*context_bank.sv" -match "*merge_beat*"
