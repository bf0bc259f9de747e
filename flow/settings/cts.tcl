# Clock tree
set small_gate_sinks 8
