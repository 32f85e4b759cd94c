source constraints/func.sdc

# Every path into bank 5's slice and macro is cut, so the bank report must find no request or
# merge path for that bank and stop.
set_false_path -to [get_cells {u_bank_crossbar.g_bank\[5\].u_bank.*}]
