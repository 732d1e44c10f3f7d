# The timer keeps this setting but does not write it back.
set_operating_conditions -analysis_type on_chip_variation
