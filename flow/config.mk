# Lipari-DEMOD synthesis settings

export DESIGN_NAME = lipari_demod
export DESIGN_NICKNAME = lipari_demod
export PLATFORM = ihp-sg13g2

# Sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/flow/sdc/func.sdc

# Register names
# Arrays and case tables are mapped to flip-flops before the platform's script runs, and state
# machines keep their RTL encoding, so every register of the netlist carries its RTL name.
# The hook also keeps the BIST stage of each memory collar.
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/synth_canonicalize.tcl
export SYNTH_ARGS = -nofsm

# Memories
# Both macros take the kit's own views. The platform's copy of the 512x64 Liberty gives max_capacitance in farads, which reads as zero.
SRAM_BANK = RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_PILOT = RM_IHPSG13_1P_512x32_c2_bm_bist
SRAM_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_KIT)/lef/$(SRAM_BANK).lef \
                         $(SRAM_KIT)/lef/$(SRAM_PILOT).lef \
                         $(PLATFORM_DIR)/lef/sg13g2_io.lef \
                         $(PLATFORM_DIR)/lef/bondpad_70x70.lef
export ADDITIONAL_SLOW_LIBS = $(SRAM_KIT)/lib/$(SRAM_BANK)_slow_1p08V_125C.lib \
                              $(SRAM_KIT)/lib/$(SRAM_PILOT)_slow_1p08V_125C.lib \
                              $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_KIT)/lib/$(SRAM_BANK)_fast_1p32V_m55C.lib \
                              $(SRAM_KIT)/lib/$(SRAM_PILOT)_fast_1p32V_m55C.lib \
                              $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_KIT)/lib/$(SRAM_BANK)_typ_1p20V_25C.lib \
                             $(SRAM_KIT)/lib/$(SRAM_PILOT)_typ_1p20V_25C.lib \
                             $(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib

# Corners
# Map against the slow corner, where the core clock is judged.
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Mapping
# The area script of ABC gives faster logic than its speed script on this kit.
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8680
export SYNTH_HIERARCHICAL = 0
export DONT_BUFFER_PORTS = 1
