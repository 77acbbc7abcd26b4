# Low-power engine settings

# Outline
# The derivative keeps the released outline. Its netlist differs in area by
# the gates that it merges and the enables that it adds, so the start
# utilization may move further from 53% than the released check allows.
set utilization_tolerance 0.04
