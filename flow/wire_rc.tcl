# Wire figures for placement estimates on the routed database, calibrated against extraction.
# On run rtl-8's routed database, 321 sampled signal nets extracted as sign-off extracts them
# carried 1.21 to 1.33 times the placement estimate's wire capacitance at every size
# (runs/eco_base.rst), so the signal wire capacitance is scaled by 1.3.
set cap_scale 1.3
set_wire_rc -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $cap_scale}]
