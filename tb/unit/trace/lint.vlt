`verilator_config
lint_off -file "*tb/unit/trace/*"
