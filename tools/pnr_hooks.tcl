# The router's own commands that the layout scripts call through procedures of their own.
# flow/common.tcl sources this file when PNR_HOOKS names it (tools/tools.mk).

# Estimates of wire resistance and capacitance that foretell extraction by the given rules.
# -flow keeps them in force when the platform's RC script is sourced again.
proc estimate_by_extraction_rules {rules} {
  set_extraction_rules_file -flow $rules
}
