source constraints/evb_top_shift.sdc
