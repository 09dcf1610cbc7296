export DESIGN_NAME = mie
export DESIGN_NICKNAME = mie
export PLATFORM = asap7

export VERILOG_FILES = $(MIE_RTL_FILES)
export SDC_FILE = $(MIE_ROOT)/constraints/mie_func.sdc
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 943

# SYNTHESIS
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
# FSM extraction is off: on one RTL revision it ran for over 20 minutes, and state registers then keep
# their RTL names for the equivalence check.
export SYNTH_ARGS = -noabc -nofsm

# MACROS
export MIE_MACROS = fakeram_256x64 fakeram7_64x256 fakeregfile_32x46 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(MIE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MIE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
