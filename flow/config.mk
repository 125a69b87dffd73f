export DESIGN_NAME = corvus_rpe
export DESIGN_NICKNAME = corvus_rpe
export PLATFORM = ihp-sg13g2

# SOURCES
export VERILOG_FILES ?= $(sort $(wildcard $(CURDIR)/rtl/*.sv))
export SDC_FILE ?= $(CURDIR)/constraints/corvus_rpe.func.sdc

# MACRO VIEWS
export SRAM_CELL = RM_IHPSG13_2P_1024x32_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_CELL).lef
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM_CELL)_slow_1p08V_125C.lib

# CORNERS
# Typical is timed too, for the clock pin slew that sign-off limits there.
export CORNERS = slow typ fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_CELL)_slow_1p08V_125C.lib
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(SRAM_DIR)/lib/$(SRAM_CELL)_typ_1p20V_25C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_CELL)_fast_1p32V_m55C.lib

# SYNTHESIS
# Mapping runs on the slow corner, which is the one that has to close.
export LIB_FILES = $(SLOW_LIB_FILES)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS ?= 9709

# FLOORPLAN
export REMOVE_ABC_BUFFERS = 1
export CORE_UTILIZATION = 56
# Height over width, as ORFS counts it: the outline is 3 wide by 2 high.
export CORE_ASPECT_RATIO = 0.6667
export CORE_MARGIN = 10
export MACRO_HALO = 20
export BANK_ORIENTATIONS = R0 MX R0 MX
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal4

# SCAN
export SCAN_CHAINS = 16
export SCAN_MAX_LENGTH = 700
# Chains per clock domain, in chain order: the SDC gives chain 15 to clk_cfg.
export SCAN_CHAIN_CLOCKS = clk_core 15 clk_cfg 1

# PLACEMENT
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PLACE_DENSITY = 0.60
export SETUP_SLACK_MARGIN = 0.4
