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
# timing model as written, the constraints of its session: puts the derates into the arcs that
# write_timing_model leaves without them
TIMING_MODEL_FINISH := tools/timing_model_derates.py
finish_timing_model = python3 $(TIMING_MODEL_FINISH) $(1) --constraints $(2)
