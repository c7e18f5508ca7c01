# Slice, memory BIST mode (ps, fF)

# The BIST bus runs at the main clock through the same registered boundary, so the
# functional constraints hold unchanged.
source flow/talc_slice/func.sdc
