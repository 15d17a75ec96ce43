# The committed constraints of the level and mode, then clk_core again at the grade's period. The clock keeps
# its uncertainty and every exception, and each port budget, which counts from a register's clock pin, keeps
# its absolute value.
source $::env(GRADE_SDC)
create_clock -name clk_core -period $::env(GRADE_PERIOD) [get_ports clk_core]
