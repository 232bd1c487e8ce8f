# expect: FAIL sram orientation lower
export EVB_SRAM_LOWER_ORIENT = R0
