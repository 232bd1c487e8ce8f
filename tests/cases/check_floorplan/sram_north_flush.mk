# expect: FAIL sram flush
export EVB_SRAM_NORTH_GAP = 0
