# Cells kept out of the netlist at both levels
# DFFHQx4 has no scan twin, so Yosys must map to DFFHQN, which the scan swap replaces. RVT is
# loaded only for the port driver of the constraints. The platform overwrites DONT_USE_CELLS,
# so the flow passes these on make's command line, and synthesis keeps SLVT out so that it maps
# LVT first and leaves SLVT to timing repair.
MIR_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R
MIR_SYNTH_DONT_USE = $(MIR_DONT_USE) *_ASAP7_75t_SL
