# rtl sources, packages first
RTL_PKG   := rtl/core/np_pkg.sv rtl/core/ecc_secded.sv \
             $(sort $(wildcard rtl/core/*/*_pkg.sv))
RTL_CORE  := $(filter-out $(RTL_PKG),$(sort $(wildcard rtl/core/*.sv rtl/core/*/*.sv)))
RTL_MEM   := $(sort $(wildcard rtl/mem/*.sv))
RTL_MAC   := $(sort $(wildcard rtl/mac/*.sv))
RTL_TOP   := $(sort $(wildcard rtl/top/*.sv))
TECH_ECP5 := $(sort $(wildcard rtl/tech/ecp5/*.sv rtl/tech/common/*.sv))
TECH_SIM  := $(sort $(wildcard rtl/tech/behav/*.sv rtl/tech/common/*.sv))

RTL_SYN   := $(RTL_PKG) $(TECH_ECP5) $(RTL_CORE) $(RTL_MEM) $(RTL_MAC) $(RTL_TOP)
RTL_SIM   := $(RTL_PKG) $(TECH_SIM) $(RTL_CORE) $(RTL_MEM) $(RTL_MAC) $(RTL_TOP) sim/ecp5_models.sv
