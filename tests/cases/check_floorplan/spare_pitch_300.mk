# expect: FAIL spare cells
export EVB_SPARE_PITCH = 300
