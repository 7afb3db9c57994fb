# ============================================================================
# eco_metal_trace_select.sed
# Frozen netlist edit: one free-space select gate of lane 0 reads lane 1's
# lossless decode, which no pin move of lane 0 can patch, so the metal-only
# tracer must refuse the netlist
# ============================================================================

s/^\(\s*AO21x1_ASAP7_75t_R _27704_ (.A1(\)net3899)/\1_18196_)/
