# expect: FAIL core_clk in func at slow
# the core inputs' setup budgets written without the clock arrival
s/^\(set_input_delay -clock core_clk -max \)[0-9.]* /\1450 /
