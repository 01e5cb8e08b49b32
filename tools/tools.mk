# SYNTHESIS
# gatesyn runs the Tcl script with the settings in the environment.
SYNTHESIS = gatesyn tools/synth.tcl
SYNTHESIS_VERSION := $(shell gatesyn --version 2>/dev/null)

# LAYOUT
# laypnr takes OpenROAD's command line and Tcl, and the flow's scripts as they are.
LAYOUT = laypnr -exit -no_splash -threads $(THREADS)
LAYOUT_VERSION := $(shell laypnr -version 2>/dev/null)

# CLOCK TREE
# laypnr's tree builder spends skew on timing unless -max_skew bounds it. The
# bound is the tree's own skew with its reserve for routing.
export CTS_TOOL_OPTIONS = -max_skew 0.25

# EXTRACTION
# laypnr's extract_parasitics hands its result to the timer only with
# -for_timing.
export EXTRACT_TOOL_OPTIONS = -for_timing

# HAND-OFF PARASITICS
# laypnr's own extraction engine gave 8% more capacitance per net (median)
# than OpenROAD's on the routed block, with the same rules and via
# resistances. OpenROAD's is the one sign-off runs, so OpenROAD extracts the
# hand-off parasitics, and laypnr times them.
EXTRACTION = openroad -no_init -no_splash -exit -threads $(THREADS)

# PICTURES
# laypnr draws no pictures, and its database is not OpenROAD's: OpenROAD reads the DEF.
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -threads $(THREADS)
