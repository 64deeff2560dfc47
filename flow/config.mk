# Teramo-KSE synthesis settings

KSE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Design
export DESIGN_NAME ?= kse
export DESIGN_NICKNAME ?= kse
export PLATFORM = asap7
export PLATFORM_DIR = $(KSE_ROOT)/build/platform/asap7_m7

# Sources, with the package first
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(KSE_ROOT)/rtl/kse_pkg.sv \
  $(filter-out %/kse_pkg.sv,$(sort $(wildcard $(KSE_ROOT)/rtl/*.sv)))
export SDC_FILE = $(KSE_ROOT)/flow/kse_func.sdc

# SRAM macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
  $(PLATFORM_DIR)/lef/fakeram7_64x21.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x21.lib

# Libraries. LVT comes first, so flops, ties and clock buffers are LVT.
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT

# Mapping. The stock adder map (FAx1, HAxp5) gives slow carry chains, so
# adders are left to ABC. The speed script stays: on the control logic the
# area script mapped to a 1,098 ps minimum period against 796 ps, with more
# cells and twice the SLVT share.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc -nofsm
export ABC_AREA = 0

# Keep every flop under its RTL name. State machines keep their encoding
# (-nofsm above), and register arrays are mapped to flops word by word before
# synthesis. A recoded state or a widened array has no partner in the RTL, and
# the comparison of the scanned netlist with the RTL then fails on every
# register that it feeds.
export SYNTH_CANONICALIZE_TCL = $(KSE_ROOT)/flow/synth_registers.tcl

# Map for 1000 ps, leaving about 15% of the period for wires, derate and
# uncertainty
export ABC_CLOCK_PERIOD_IN_PS = 1000

# One flat block
export SYNTH_HIERARCHICAL = 0
