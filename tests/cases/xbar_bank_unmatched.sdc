# -----------------------------------------------------------------------------
# xbar_bank_unmatched.sdc : bank constraints with one port that does not exist
# -----------------------------------------------------------------------------

source constraints/xbar_bank_func.sdc

# Port of an older pin list, which the flow must refuse
set_input_delay -clock clk -max 550 [get_ports wr2_data*]
