
# Bad input for handoff_check.py --selftest: the flow's own hold exceptions
# between clk_core and clk_axi, which the hand-off must not carry.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_axi]
set_false_path -hold -from [get_clocks clk_axi] -to [get_clocks clk_core]
