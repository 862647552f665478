# Zenith-ICAL low-power derivative: layout settings
# The flow reads the block's settings first and these last.

# Hold repair
# Hold is repaired only on the routed layout, one corner a session.
set hold_repair_unrouted 0

# Pin strips
# The chip may use release 1.1's abstract, so the router keeps out of the
# open strip at each pin outside the pin shapes.
set pin_strip_blockages 1

# Memory clock gates
# Each memory clock pin has a clock gate of its own, which takes the place
# of the pin's leaf buffer in the clock tree. The gate's drive follows the
# leaf buffer that the tree would have given the pin.
set memory_clock_gates 1
set memory_gate_masters {
    BUFx4_ASAP7_75t_L ICGx4_ASAP7_75t_L
    BUFx6f_ASAP7_75t_L ICGx5_ASAP7_75t_L
    BUFx8_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L
    BUFx12f_ASAP7_75t_L ICGx8DC_ASAP7_75t_L
}
