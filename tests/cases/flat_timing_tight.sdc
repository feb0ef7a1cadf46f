# The core clock's setup uncertainty grows from 30 to 430 ps, which its longer paths cannot meet.
set_clock_uncertainty -setup 430 [get_clocks core_clk]
