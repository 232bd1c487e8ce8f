# expect: FAIL band channels
export EVB_BAND_CHANNEL = 30.0
