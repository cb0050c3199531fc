# The router's own commands that the layout scripts call through procedures of their own.
# flow/common.tcl sources this file when PNR_HOOKS names it (tools/tools.mk).

# Estimates of wire resistance and capacitance that foretell extraction by the given rules.
# -flow keeps them in force when the platform's RC script is sourced again.
proc estimate_by_extraction_rules {rules} {
  set_extraction_rules_file -flow $rules
}

# Repair leaves out its cures of nets that switching neighbours could throw (resets, inputs of blocks,
# wires over hardened blocks). No check of sign-off asks for them.
proc leave_out_noise_cures {} {
  set_signoff_parts -noise_cures 0
}

# The same cures back in, on a database that was saved without them.
proc restore_noise_cures {} {
  set_signoff_parts -reset
}
