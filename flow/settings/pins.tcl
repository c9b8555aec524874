# Pin placement settings

set IO_PLACER_H M4
set IO_PLACER_V M5
# least distance between pins, in tracks
set PIN_MIN_DISTANCE 2
# core reset beside the clock at the middle of the south edge
set RESET_OFFSET 4.0
# bus pins in bit order at this pitch, 6 tracks of M4 and of M5
set BUS_PIN_PITCH 0.288
# ring frames from this far east of the store, with a gap between the input and the output
set RING_PIN_OFFSET 3.0
set RING_BUS_GAP 1.0
# buses whose bits keep an order along their edge after automatic placement: name, then the bits'
# order from west to east or south to north (ascending or descending)
set ORDERED_PIN_BUSES {}
