# SRAM BIST enable
# A_BIST_EN has no check in the macros' Liberty. The memory test keeps the cycle before its change, the cycle of
# the change and the cycle after it free of accesses, and this bound makes it settle within half a period of
# the edge that launches it, long before the macro's next clock edge. The shift mode does not read this file,
# since test_mode holds A_BIST_EN low there.
set_max_delay 3.84 -to [get_pins */A_BIST_EN]
