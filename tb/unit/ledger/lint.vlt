`verilator_config
// The scheduler's request port will use backlog.
lint_off -rule UNUSEDSIGNAL -file "*rtl/ledger_engine.v" -match "*'backlog'*"
// Fetch tags use three bits, the fourth is always zero.
lint_off -rule UNUSEDSIGNAL -file "*rtl/ledger_engine.v" -match "*'rd_tag'[3]*"
// Only the three bits above the binary point of the product are the tick.
lint_off -rule UNUSEDSIGNAL -file "*rtl/ledger_engine.v" -match "*'age_product'*"
