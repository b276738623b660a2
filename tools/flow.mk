# Synthesis and layout commands of the flow
SYNTHESIZE = gatesyn tools/synth.tcl
LAYOUT = laypnr -exit

# Options of the tree builder beyond OpenROAD's: the skew bound holds the port registers near the mean arrival
CTS_ARGS = -max_skew 30
