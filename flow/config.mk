export DESIGN_NAME = dpd_top
export PLATFORM    = ihp-sg13g2

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# SOURCES
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE      ?= $(PROJECT_DIR)/constraints/dpd_top_func.sdc
export SYNTH_HDL_FRONTEND = slang

# SRAM MACROS
SRAM_DIR    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_2P_512x32_c2_bm_bist \
              RM_IHPSG13_1P_512x32_c2_bm_bist \
              RM_IHPSG13_1P_64x64_c2_bm_bist

export ADDITIONAL_LEFS      = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_TYP_LIBS  = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_LIBS      = $(ADDITIONAL_TYP_LIBS)

# SYNTHESIS
# ABC's area script gives the faster logic on this kit.
export ABC_AREA = 1
# Flat, but the units of the south band keep their hierarchy, so that the
# floorplan can size the band from their areas. Keeping every module apart
# gave 5% more cells and 3% more cell area at the start of placement.
export SYNTH_HIERARCHICAL = 0
export SYNTH_KEEP_MODULES = ahb_slave$$dpd_top.u_ahb \
                            cdc_handshake$$dpd_top.u_access_cdc \
                            cdc_handshake$$dpd_top.u_event_cdc \
                            tx_front$$dpd_top.u_tx_front \
                            tx_dpd$$dpd_top.u_tx_dpd \
                            dpd_tap$$dpd_top.u_tx_dpd.u_tap0 \
                            dpd_tap$$dpd_top.u_tx_dpd.u_tap1 \
                            dpd_tap$$dpd_top.u_tx_dpd.u_tap2 \
                            adc_front$$dpd_top.u_adc_front

export NUM_CORES = 8
