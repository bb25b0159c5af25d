# Function at the B stepping's 833 MHz: the A stepping's constraints with a
# 1200 ps core clock, a 2400 ps AXI clock and the same port shares
set core_period 1200
source [file join [file dirname [info script]] func.sdc]
unset core_period
