# Release 1.2 ECO: counts expected before it runs

# Cells listed by flow/eco_function.tcl: the address decode (2), the
# evaluate strobe's next value (3), its register and an inverter (2), the
# ID revision term (4), the compare-word select (32 AO22 and 3 drivers of
# the valid), the segment pick's enable (2), the compare valid's term (3),
# rate control's gate enable (1) and a rate-table command's answer in the
# cycle of a reset (5)
function_cells = 57

# One register, evaluate_q, as the synthesis of the patched RTL adds
flops = 1

# Hold and slew cells that the timing ECO may add for the paths that the
# change lengthens or shortens: release 1.1's ECO added 57 for the whole
# block, and this change touches about 50 paths' ends
timing_cells = 40
