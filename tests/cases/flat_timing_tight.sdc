# The top's constraints with 400 ps more setup uncertainty, which no path of the design can meet
source [file join [file dirname [info script]] .. .. constraints tl1_top.sdc]
set_clock_uncertainty -setup 425 [get_clocks clk]
