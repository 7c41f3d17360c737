# Fast grade (1.2 GHz): the base grade's func constraints with clk at 833 ps. The port budgets are
# the delays outside the block and stay as in the base grade. core_period is unset afterwards, so
# that a base grade file read later in the same session gets its own 940 ps.
set core_period 833
source [file join [file dirname [file normalize [info script]]] func.sdc]
unset core_period
