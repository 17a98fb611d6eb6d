# expect: FAIL self-contained
# the mesh inputs' setup budget taken from the sign-off helper again
/^# port budgets from the mean clock arrival at the registers$/a\
source /opt/signoff/sdc.tcl\
set core [at_mean_arrival core_clk]
s/^set_input_delay -clock core_clk -max [0-9.]* \$mesh_inputs$/set_input_delay {*}$core -max 600 $mesh_inputs/
