# Setup repair after placement

# Repair setup as soon as the cells are placed. The tiles' scan outputs run
# up to 230 um to their pins on the south edge, and the slew repair before
# this leaves chains of small buffers on them.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
