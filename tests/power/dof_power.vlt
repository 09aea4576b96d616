`verilator_config

// Trace the design alone, down to the cell pins that the timer annotates
tracing_off -scope "dof_tb" -levels 1

lint_off -rule MULTITOP
