# Synthesis and layout commands of the flow
SYNTHESIZE = gatesyn tools/synth.tcl
LAYOUT = laypnr -exit
