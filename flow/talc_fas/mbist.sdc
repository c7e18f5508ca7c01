# Talc-FAS top level, memory BIST mode (ps, fF)

# BIST runs on the main clock at speed and the register port stays live, so every constraint of the functional
# mode holds unchanged
source [file join [file dirname [info script]] func.sdc]
