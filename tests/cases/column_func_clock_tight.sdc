# Bad input of the column-alone clock-slew check (make own-checks-bad): the column's functional
# constraints with a clock-path slew limit of 0.05 ns, which every clock tree pin of the layout is over.
source constraints/column_func.sdc
set_max_transition -clock_path 0.05 [get_clocks core_clk]
