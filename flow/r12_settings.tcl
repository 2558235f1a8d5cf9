# POWER GRID
# Sign-off's drop at 1.2 GHz peaks on the two narrow SRAMs of the store and the view FIFO, which draw their current
# through the macro grid's few M5 straps. Straps at half the pitch double its vias to their M4 rails. M8 and M9, and
# so the supply pins, stay as released.
set macro_strap_pitch 2.16
