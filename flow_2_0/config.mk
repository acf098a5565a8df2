# Asana-BOOK synthesis settings for the flow's own synthesis step

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Design
export DESIGN_NAME = asana_book
export DESIGN_NICKNAME = asana_book
export PLATFORM = asap7
export PLATFORM_DIR = $(PROJECT_DIR)/build/platform/asap7

# Sources in the order of the RTL list. A line of the list is a path from the
# project root, and // or # start a comment.
ifndef VERILOG_FILES
RTL_LIST = $(PROJECT_DIR)/rtl/files.f
ifeq ($(wildcard $(RTL_LIST)),)
$(error no RTL list at $(RTL_LIST))
endif
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(shell sed -e 's@//.*@@' -e 's@\#.*@@' $(RTL_LIST)))
endif
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/flow_2_0/asana_book_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1128.4

# Memories from the restricted platform
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# Slow corner and threshold voltages
# LVT comes first, so flops and clock buffers are LVT. SLVT stays for repair.
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT

# Mapping
# The stock full-adder map gives slow carry chains at this clock, so adders go through ABC.
# SYNTH_ARGS stays empty because -noabc made the modify stage 86 ps slower and the logic 4% larger.
export ADDER_MAP_FILE =

export NUM_CORES = 4
