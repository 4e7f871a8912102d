# SLEW LIMIT
# SLEW_MARGIN lowers the repair target at driver pins only, so a load is repaired only once its estimated slew
# passes its library limit. Placement and global-route parasitics miss much of the routed resistance (in
# run full-8e54645 a load estimated at 248 ps after placement was extracted at 351 ps), so every pin is held
# to 200 ps here.
set_max_transition 200 [current_design]
