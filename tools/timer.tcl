# The router times the inputs of a gate that carry one signal as switching
# together, which adds delay that sign-off does not count: with scan_en held at
# 0 the tile read 50 ps worse than sign-off on the same wires. The layout flow
# times each input alone, as sign-off does.
set_joint_inputs 0

# WIRING CHECK
# The router's own count of opens, dead ends and rings by metal alone. The
# flow's stages call it by this name.
proc wiring_faults {} {
    return [check_wiring]
}
