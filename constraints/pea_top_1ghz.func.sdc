# pea_top at the 1 GHz speed grade, functional mode
# The 900 MHz constraints with the grade's core_clk period; cfg_clk is half
# of it, and the port budgets stand in absolute ps as at 900 MHz
set ::grade_period 1000
source [file join [file dirname [info script]] pea_top.func.sdc]
