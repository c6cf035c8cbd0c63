# Layout settings of release 1.3, read after the common ones

# Leakage recovery: a swap that takes an output past 300 ps of slew goes
# back, since two RVT hold buffers passed the 320 ps limit at SS
set leakage_slew_aim_ps 300.0
