export DESIGN_NAME = laudar_acq
export DESIGN_NICKNAME = laudar_acq
export PLATFORM = asap7

export VERILOG_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export SDC_FILE = constraints/laudar_acq_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 889

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export SYNTH_BLACKBOXES = fakeram_256x128 fakeregfile_128x64

# LIBRARIES
# The first flavor named gives the flops and clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# SYNTHESIS
# The stock adder map (FAx1, HAxp5) and the ABC pass inside synth give
# slow multipliers at this clock, so both are left out and the final ABC
# run maps for delay.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0
