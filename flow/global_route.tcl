# Before global routing. Repair after global routing keeps a fifth of the slew
# limit in hand: the detailed router's detours through the crowded channels
# lengthened the wires of repair and hold buffers there, and extraction of the
# routed layout put 37 to 105 pins over the 320 ps limit at SS that the
# estimates had passed (runs r11 and r17).
set ::env(SLEW_MARGIN) 20
