# Tap and power grid settings

set TAP_DISTANCE 25
set MACRO_ROWS_HALO_X 2.0
set MACRO_ROWS_HALO_Y 2.0

# rails
set RAIL_WIDTH 0.018
# M5 vertical straps, one VDD and VSS pair per pitch
set M5_WIDTH 0.12
set M5_SPACING 0.072
set M5_PITCH 5.4
set M5_OFFSET 0.3
# M6 horizontal straps at the widest width of the kit's width table. Near a macro, M6 carries the
# current up to 9 um to the nearest M7 strap of each rail, and at 0.288 um that stretch took more
# than half of the worst static drop.
set M6_WIDTH 0.544
set M6_SPACING 0.096
set M6_PITCH 5.4
set M6_OFFSET 0.513
# M7 vertical straps: each rail on a 20 um pitch, VSS 10 um from VDD
set M7_WIDTH 0.544
set M7_PITCH 20.0
set M7_RAIL_OFFSET 10.0
set M7_OFFSET 5.0
# M5 straps over the macros, which have their supply pins on M4
set MACRO_M5_PITCH 2.16
set MACRO_M5_OFFSET 0.6
set MACRO_HALO 1.0
# Vias between M6 and M7 straps come 34 nm apart by default, against the 45 nm that the V6 rule
# wants, so their cuts are set 78 nm apart.
set M6_M7_CUT_PITCH 0.078
