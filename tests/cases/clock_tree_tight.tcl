# Limits below the trial tree's figures
set insertion_limit_ps 250.0
set clock_out_limit_ps 5.0
set skew_limit_ps 5.0
set sram_lead_low_ps 74.0
set sram_lead_high_ps 75.0
set reset_lead_low_ps 39.0
set reset_lead_high_ps 40.0
