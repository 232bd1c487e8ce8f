.PHONY: print-band-views
print-band-views:
	@echo $(EVB_BAND_LEF) $(EVB_BAND_SLOW_LIB) $(EVB_BAND_FAST_LIB)
