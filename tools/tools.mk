# TOOLS
# Synthesis is gatesyn, layout is laypnr; the open tools draw pictures and run sign-off.
SYNTHESIS := gatesyn
LAYOUT := laypnr -exit
VIEWER := openroad -no_init -exit
SIGNOFF := signoff

# synthesis: file list, output folder, then NAME=VALUE top-level parameters
synthesize = $(SYNTHESIS) tools/synth.tcl $(1) $(2) $(3)
# layout stage: script
lay_out = $(LAYOUT) $(1)
