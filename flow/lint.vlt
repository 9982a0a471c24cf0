`verilator_config
// primitive simulation models are not project RTL
lint_off -file "*tb/models/*"
lint_off -rule ZERODLY -file "*tb/models/*"
