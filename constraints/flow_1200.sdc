# Fast grade (1.2 GHz): the base grade's flow constraints with clk at 833 ps. The port budgets are
# the delays outside the block and stay as in the base grade. The test inputs reach flops of both
# clocks, and the timer needs a common period of clk and reg_clk to time them: 833 and 5000 ps have
# none within its reach, so the flow takes reg_clk at 4998 ps (six core periods), 2 ps tighter than
# the grade's 5000 ps. The variables are unset afterwards, so that a base grade file read later in
# the same session gets its own periods.
set core_period 833
set register_period 4998
source [file join [file dirname [file normalize [info script]]] flow.sdc]
unset core_period register_period
