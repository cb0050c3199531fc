# Speed grades of the core clock, read by every constraint file of the detector (times in ps)
#
# MLSE_GRADE names the grade: an environment variable in synthesis and layout, and a mode
# variable in the sign-off configurations of the faster grade. Without it the constraints
# are those of release 1.0.
#   850   1176 ps   the specification's core clock, release 1.0
#   950   1052 ps   the faster speed grade, release 1.1, for a DSP whose core clock runs faster
# Everything else (uncertainty, derates, the fabric and shift clocks, port budgets as a share
# of the core period) is the same in both grades.
if {[info exists ::MLSE_GRADE]} {
    set core_grade $::MLSE_GRADE
} elseif {[info exists ::env(MLSE_GRADE)]} {
    set core_grade $::env(MLSE_GRADE)
} else {
    set core_grade 850
}
set core_periods {850 1176 950 1052}
if {![dict exists $core_periods $core_grade]} {
    error "speed grade: MLSE_GRADE is $core_grade, not one of [dict keys $core_periods]"
}
set core_period [dict get $core_periods $core_grade]

# A port budget: the given share of the core period in percent, rounded up to a whole ps
# (40% of 1176 is 471, 40% of 1052 is 421, half of them 588 and 526).
proc core_budget {percent} {
    expr {int(ceil($percent * $::core_period / 100.0))}
}
