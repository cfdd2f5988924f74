# The low-power layout's inferred gates are copied to one leaf cluster each, where a leaf buffer would sit
if {[info exists ::env(LOCAL_GATE_MIN_BITS)]} {
    lappend ::cts_tool_options -clone_clock_gates
}
