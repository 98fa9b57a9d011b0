# Registers whose next state the framing-error change alters, by their
# synthesized names. The new registers are found by comparing netlists.

# Read data bits 1:0 now answer offset 0x014
u_apb_bridge.held_read_data[0]$_DFFE_PP_
u_apb_bridge.held_read_data[1]$_DFFE_PP_

# Offset 0x014 no longer answers with an error
u_apb_bridge.held_error$_DFFE_PP_
