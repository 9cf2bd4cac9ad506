export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

# libraries
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

VT_TAGS := LVT SLVT
corner_libs = $(foreach vt,$(VT_TAGS), \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_220122.lib.gz
export LIBS_SS := $(call corner_libs,SS)
export LIBS_TT := $(call corner_libs,TT)
export LIBS_FF := $(call corner_libs,FF)

# synthesis maps onto LVT alone, and repair may swap in SLVT
export SYNTH_LIBS := $(filter %_LVT_SS_nldm_211120.lib.gz %_LVT_SS_nldm_220122.lib.gz %_LVT_SS_nldm_220123.lib \
                      %_RVT_SS_nldm_220122.lib.gz,$(LIBS_SS))

# DFFHQx4 and DFFLQx4 have no scan twin, the scan cells come in only at the flop swap, and the RVT
# buffers are loaded only as the port driver of the constraints
export DONT_USE := *_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* ICGx*DC*
export DONT_USE_SLVT := DFF*_SL SDF*_SL ICG*_SL DHL*_SL DLL*_SL

# cells the stages use
export TAP_CELL := TAPCELL_ASAP7_75t_L
export TIE_HI := TIEHIx1_ASAP7_75t_L
export TIE_LO := TIELOx1_ASAP7_75t_L
export CLOCK_BUFFERS := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CLOCK_ROOT_BUFFER := BUFx16f_ASAP7_75t_L
# Slew limit at the registers' clock pins for the tree, at the slowest corner of the session (SS). Sign-off
# allows 60 ps at TT; a pin at TT had 65.7 ps with the libraries' own limit as the tree's aim.
export CLOCK_SINK_SLEW_PS := 70
export HOLD_BUFFER := BUFx2_ASAP7_75t_L
export FILL_CELLS := $(foreach vt,L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) \
                     DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))
# the reset synchronizers keep their flops with asynchronous clear, which have no scan twin
export NONSCAN_FLOPS := DFFASRHQNx1_ASAP7_75t_L
export SCAN_FLOP_MAP := DFFHQNx1_ASAP7_75t_L:SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L:SDFHx2_ASAP7_75t_L \
                        DFFHQNx3_ASAP7_75t_L:SDFHx3_ASAP7_75t_L DFFLQNx1_ASAP7_75t_L:SDFLx1_ASAP7_75t_L \
                        DFFLQNx2_ASAP7_75t_L:SDFLx2_ASAP7_75t_L DFFLQNx3_ASAP7_75t_L:SDFLx3_ASAP7_75t_L

# AO22 stands in for a multiplexer, which the library lacks
export SPARE_GROUP := NAND2x2_ASAP7_75t_L 3 NOR2x2_ASAP7_75t_L 3 AOI22x1_ASAP7_75t_L 2 OAI22x1_ASAP7_75t_L 2 \
                      AO222x2_ASAP7_75t_L 2 INVx4_ASAP7_75t_L 3 AO22x2_ASAP7_75t_L 2 SDFHx1_ASAP7_75t_L 2

# clock tree and routing
export MIN_CLOCK_LAYER := M4
export HOLD_MARGIN_PS := 5
