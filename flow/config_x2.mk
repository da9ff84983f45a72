# The derivative laudar_acq_x2: the released block's settings, its own top,
# and the patched copy of the sources that flow/x2_source.py writes to
# X2_SOURCE.
include flow/config.mk

export DESIGN_NAME = laudar_acq_x2
export DESIGN_NICKNAME = laudar_acq_x2
export VERILOG_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(X2_SOURCE)/design.json"))["files"]))')

# SYNTHESIS
# The butterflies' logic is mapped by an ABC run of its own (see the
# script).
export SYNTH_SCRIPT = flow/synth_butterfly_abc.tcl
