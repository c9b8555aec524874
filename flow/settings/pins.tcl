# Pin placement settings

set IO_PLACER_H M4
set IO_PLACER_V M5
# least distance between pins, in tracks
set PIN_MIN_DISTANCE 2
# core reset beside the clock at the middle of the south edge
set RESET_OFFSET 4.0
