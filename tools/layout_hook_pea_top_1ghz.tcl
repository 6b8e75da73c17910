# Top level layout tool settings of the 1 GHz grade

# Steps and reports time as the sign-off command does, by the cells' tables
# on the extracted wires, with no coupling or stack factors. With them the
# repair put some 5,000 hold buffers into paths whose clocks part early
# (ports, the cfg_clk crossing, cluster to tap), which sign-off did not
# need, and they cost the port paths setup (runs/grade_1ghz_top.rst).
set_signoff_aim -plain

set_effort normal
