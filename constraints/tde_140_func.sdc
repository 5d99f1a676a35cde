# 140 MHZ SPEED GRADE
# Release 3.0 keeps every constraint of release 2.0 but the main clock's period: 7.143 ns. The port budgets stay in
# nanoseconds, as the neighbours' delays do not shrink with the clock, so the block's own share of each port shrinks.
set clk_period 7.143
source constraints/tde_func.sdc
