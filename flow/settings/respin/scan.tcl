# Scan stitch of release 3.2, after the base's own

# On release 3.2's first layout the legalization after the clock tree moved spare flops by up to 34 um,
# and one group's centre left a row point 20.32 um from the nearest group.
set SPARE_HOLD 1
