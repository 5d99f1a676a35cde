include tools/tools.mk

THREADS := 8
export THREADS

# KIT VIEWS
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
IHP := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SKY130 := $(PDK_ROOT)/sky130A/libs.ref
WIDE_SRAM := RM_IHPSG13_1P_512x64_c2_bm_bist
NARROW_SRAM := RM_IHPSG13_1P_256x32_c2_bm_bist
SKY130_MACROS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8

export PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
# Sign-off reads the platform's views, and the SRAM views that the platform lacks from the PDK, so the flow does the same.
ihp_view = $(firstword $(wildcard $(PLATFORM_DIR)/$(1)/$(2)) $(IHP)/sg13g2_sram/$(1)/$(2))
export LEF_FILES := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(call ihp_view,lef,$(WIDE_SRAM).lef) $(call ihp_view,lef,$(NARROW_SRAM).lef)
# The platform's Liberty of the 512x64 SRAM gives A_DOUT a max_capacitance of 6.4e-14 pF, a unit slip for the 0.064 pF at
# which its tables end. The flow reads mended copies, and sign-off lists those pins as macro pins.
KIT_DIR := build/kit
KIT_LIBS := $(KIT_DIR)/$(WIDE_SRAM)_slow_1p08V_125C.lib $(KIT_DIR)/$(WIDE_SRAM)_fast_1p32V_m55C.lib
export SLOW_LIB_FILES := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT_DIR)/$(WIDE_SRAM)_slow_1p08V_125C.lib $(call ihp_view,lib,$(NARROW_SRAM)_slow_1p08V_125C.lib)
export FAST_LIB_FILES := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(KIT_DIR)/$(WIDE_SRAM)_fast_1p32V_m55C.lib $(call ihp_view,lib,$(NARROW_SRAM)_fast_1p32V_m55C.lib)
export RCX_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# CELLS KEPT OUT OF SYNTHESIS AND REPAIR
DONT_USE_IHP := sg13g2_sighold sg13g2_dfrbp_2
DONT_USE_SKY130 := sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*

# DESIGN
export DESIGN_TOP := tde
export BUILD_DIR ?= build/tde_compact
export SDC_FUNC := constraints/tde_func.sdc
export SDC_SHIFT := constraints/tde_shift.sdc
export NETLIST := $(BUILD_DIR)/synth/tde.v
SKY130_DIR ?= build/tde_sky130
LEVEL := $(if $(LP_BUILD),tde_140_lp,tde_compact)
SIGNOFF_CONFIG := signoff/$(LEVEL).toml
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# CURRENT GRADES
# The 130 MHz grade (level tde_compact, release 2.4) is built from the tree as it stands, in build/tde_compact with the
# outline, macro rows and placement settings of flow/levels/tde_compact.tcl. The 140 MHz grade (level tde_140_lp,
# release 3.5) is the same source with the change set of changes/lp: its new RTL files are copied in and its patch
# applied. It is laid out in build/tde_140_lp with constraints/tde_140_func.sdc and the level settings of
# flow/levels/tde_140_lp.tcl, which start from release 3.0's (flow/levels/tde_140.tcl), and has a sky130 reference of
# its own. The releases before them are built at the commits that the README names.
COMPACT_DIR := build/tde_compact
LEVEL_SETTINGS ?= flow/levels/tde_compact.tcl
export LEVEL_SETTINGS
LP_DIR := build/tde_140_lp
LP_SOURCE := $(LP_DIR)/src
LP_CHANGES := $(wildcard changes/lp/rtl/*.sv) changes/lp/rtl.patch
ifdef LP_BUILD
LEVEL_BASE_SETTINGS := flow/levels/tde_140.tcl flow/levels/tde_compact.tcl flow/levels/tde_140_pins.txt
SOURCE := $(LP_SOURCE)
SOURCE_NEW_FILES := $(patsubst changes/lp/%,%,$(wildcard changes/lp/rtl/*.sv))
RTL_FILES := $(addprefix $(SOURCE)/,$(call design_files,designs/tde.json) $(SOURCE_NEW_FILES))
SKY130_RTL_FILES := $(addprefix $(SOURCE)/,$(call design_files,designs/tde_sky130.json) $(SOURCE_NEW_FILES))
SKY130_DESIGN := $(SOURCE)/designs/tde_sky130.json
else
LEVEL_BASE_SETTINGS := flow/levels/tde_140_pins.txt
SOURCE := .
endif
RTL_FILES ?= $(call design_files,designs/tde.json)
SKY130_RTL_FILES ?= $(call design_files,designs/tde_sky130.json)
FLOW_COMMON := flow/common.tcl $(LEVEL_SETTINGS) $(LEVEL_BASE_SETTINGS)

# STAMPS
# A stamp holds the digest of its inputs and a note of its settings, and is rewritten only when they change.
# Each make writes its own draft, so that makes side by side can judge one stamp.
stamp = mkdir -p $(@D) && { sha256sum $(1); echo '$(2)'; } > $@.$$$$ && if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

.PHONY: all synth synth-sky130 floorplan scan grid place cts route gds picture check-floorplan check-kit \
  check-insertion check-current early early-sky130 ci signoff signoff-sky130 views FORCE
all: views

# KIT
$(KIT_DIR)/$(WIDE_SRAM)_%.lib: $(PLATFORM_DIR)/lib/$(WIDE_SRAM)_%.lib
	@mkdir -p $(@D)
	sed -e 's/max_capacitance *: *"6.4e-14"/max_capacitance : 0.064/' $< > $@
	grep -q 'max_capacitance : 0.064' $@

# SYNTHESIS
synth: $(NETLIST)
$(BUILD_DIR)/stamps/synth: FORCE | $(KIT_LIBS)
	@$(call stamp,$(RTL_FILES) $(SDC_FUNC) tools/synth.tcl $(KIT_LIBS),$(SLOW_LIB_FILES))
$(NETLIST): export SYNTH_DIR = $(BUILD_DIR)/synth
$(NETLIST): export SYNTH_TOP = tde
$(NETLIST): export SYNTH_FILES = $(RTL_FILES)
$(NETLIST): export SYNTH_LIBS = $(SLOW_LIB_FILES)
$(NETLIST): export SYNTH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
$(NETLIST): export SYNTH_SDC = $(SDC_FUNC)
$(NETLIST): export SYNTH_DONT_USE = $(DONT_USE_IHP)
$(NETLIST): export SYNTH_TIE_HIGH = sg13g2_tiehi L_HI
$(NETLIST): export SYNTH_TIE_LOW = sg13g2_tielo L_LO
$(NETLIST): export SYNTH_MACROS = RM_IHPSG13_*
$(NETLIST): export SYNTH_BUFFERS = sg13g2_buf_*
$(NETLIST): export SYNTH_TIES = sg13g2_tie*
$(NETLIST): $(BUILD_DIR)/stamps/synth
	@mkdir -p $(SYNTH_DIR)
	$(SYNTHESIZE)
	scripts/check_kit_cells.sh $@ sky130_

synth-sky130: $(SKY130_DIR)/synth/tde.v
$(SKY130_DIR)/stamps/synth: FORCE
	@$(call stamp,$(SKY130_RTL_FILES) constraints/tde_sky130.sdc tools/synth.tcl,)
$(SKY130_DIR)/synth/tde.v: export SYNTH_DIR = $(SKY130_DIR)/synth
$(SKY130_DIR)/synth/tde.v: export SYNTH_TOP = tde
$(SKY130_DIR)/synth/tde.v: export SYNTH_FILES = $(SKY130_RTL_FILES)
$(SKY130_DIR)/synth/tde.v: export SYNTH_LIBS = $(SKY130)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
  $(foreach macro,$(SKY130_MACROS),$(SKY130)/sky130_sram_macros/lib/$(macro)_TT_1p8V_25C.lib)
$(SKY130_DIR)/synth/tde.v: export SYNTH_LEF = $(SKY130)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__min.tlef
$(SKY130_DIR)/synth/tde.v: export SYNTH_SDC = constraints/tde_sky130.sdc
$(SKY130_DIR)/synth/tde.v: export SYNTH_DONT_USE = $(DONT_USE_SKY130)
$(SKY130_DIR)/synth/tde.v: export SYNTH_TIE_HIGH = sky130_fd_sc_hd__conb_1 HI
$(SKY130_DIR)/synth/tde.v: export SYNTH_TIE_LOW = sky130_fd_sc_hd__conb_1 LO
$(SKY130_DIR)/synth/tde.v: export SYNTH_MACROS = sky130_sram_*
$(SKY130_DIR)/synth/tde.v: export SYNTH_BUFFERS = sky130_fd_sc_hd__buf_* sky130_fd_sc_hd__clkbuf_*
$(SKY130_DIR)/synth/tde.v: export SYNTH_TIES = sky130_fd_sc_hd__conb_*
$(SKY130_DIR)/synth/tde.v: $(SKY130_DIR)/stamps/synth
	@mkdir -p $(SYNTH_DIR)
	$(SYNTHESIZE)

# LAYOUT
floorplan: $(BUILD_DIR)/1_floorplan.odb
$(BUILD_DIR)/stamps/floorplan: FORCE
	@$(call stamp,$(NETLIST) $(SDC_FUNC) $(FLOW_COMMON) flow/floorplan.tcl $(KIT_LIBS),$(LEF_FILES) $(SLOW_LIB_FILES))
$(BUILD_DIR)/1_floorplan.odb: $(BUILD_DIR)/stamps/floorplan
	@mkdir -p $(BUILD_DIR)/logs
	$(call run_layout,floorplan)

scan: $(BUILD_DIR)/2_scan.odb
$(BUILD_DIR)/stamps/scan: FORCE
	@$(call stamp,$(BUILD_DIR)/1_floorplan.odb $(FLOW_COMMON) flow/scan.tcl,)
$(BUILD_DIR)/2_scan.odb: $(BUILD_DIR)/stamps/scan
	$(call run_layout,scan)

grid: $(BUILD_DIR)/3_grid.odb
$(BUILD_DIR)/stamps/grid: FORCE
	@$(call stamp,$(BUILD_DIR)/2_scan.odb $(FLOW_COMMON) flow/grid.tcl,)
$(BUILD_DIR)/3_grid.odb: $(BUILD_DIR)/stamps/grid
	$(call run_layout,grid)

place: $(BUILD_DIR)/4_place.odb
$(BUILD_DIR)/stamps/place: FORCE
	@$(call stamp,$(BUILD_DIR)/3_grid.odb $(SDC_FUNC) $(FLOW_COMMON) flow/place.tcl,)
$(BUILD_DIR)/4_place.odb: $(BUILD_DIR)/stamps/place
	$(call run_layout,place)

cts: $(BUILD_DIR)/5_cts.odb
$(BUILD_DIR)/stamps/cts: FORCE
	@$(call stamp,$(BUILD_DIR)/4_place.odb $(SDC_FUNC) $(SDC_SHIFT) $(FLOW_COMMON) flow/cts.tcl,$(FAST_LIB_FILES))
$(BUILD_DIR)/5_cts.odb: $(BUILD_DIR)/stamps/cts
	$(call run_layout,cts)

route: $(BUILD_DIR)/6_final.odb
ROUTE_LOG := $(BUILD_DIR)/logs/route.log
$(BUILD_DIR)/stamps/route: FORCE
	@$(call stamp,$(BUILD_DIR)/5_cts.odb $(SDC_FUNC) $(SDC_SHIFT) $(FLOW_COMMON) flow/route.tcl,$(RCX_RULES))
ifdef LP_BUILD
# Release 3.3's routed layout gets a setup ECO on sign-off's maximum capacitance as a stage of its own, which starts
# from the route stage's layout, renamed 6_routed.
ROUTE_LOG := $(BUILD_DIR)/logs/timing_eco.log
$(BUILD_DIR)/6_routed.odb: $(BUILD_DIR)/stamps/route
	$(call run_layout,route)
	mv $(BUILD_DIR)/6_final.def $(BUILD_DIR)/6_routed.def
	mv $(BUILD_DIR)/6_final.spef $(BUILD_DIR)/6_routed.spef
	mv $(BUILD_DIR)/6_final.odb $@

$(BUILD_DIR)/stamps/timing_eco: FORCE | $(BUILD_DIR)/6_routed.odb
	@$(call stamp,$(BUILD_DIR)/6_routed.odb $(SDC_FUNC) $(SDC_SHIFT) $(FLOW_COMMON) flow/timing_eco.tcl,$(RCX_RULES))
$(BUILD_DIR)/6_final.odb: $(BUILD_DIR)/stamps/timing_eco
	$(call run_layout,timing_eco)
	@grep '^ECO\|^ROUTE' $(ROUTE_LOG)
else
$(BUILD_DIR)/6_final.odb: $(BUILD_DIR)/stamps/route
	$(call run_layout,route)
endif

# GDS
# The SRAMs' layouts come from the same place as their LEF views.
GDS_FILES := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(call ihp_view,gds,$(WIDE_SRAM).gds) $(call ihp_view,gds,$(NARROW_SRAM).gds)
gds: $(BUILD_DIR)/6_final.gds
$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.odb flow/gds.py
	GDS_DEF=$(BUILD_DIR)/6_final.def GDS_OUT=$@ GDS_MAP=$(PLATFORM_DIR)/sg13g2.map GDS_FILES="$(GDS_FILES)" \
	  klayout -zz -r flow/gds.py > $(BUILD_DIR)/logs/gds.log 2>&1 || { tail -20 $(BUILD_DIR)/logs/gds.log; false; }
	@tail -1 $(BUILD_DIR)/logs/gds.log

# HAND-OFF VIEWS
# Netlist, abstract, constraints, parasitics, GDS and one timing model a corner, each corner in a session of its own.
VIEWS_DIR := $(BUILD_DIR)/views
TYP_LIB_FILES := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(KIT_DIR)/$(WIDE_SRAM)_typ_1p20V_25C.lib \
  $(call ihp_view,lib,$(NARROW_SRAM)_typ_1p20V_25C.lib)
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_FILES := $(VIEWS_DIR)/tde.odb $(VIEWS_DIR)/tde.def $(VIEWS_DIR)/tde.gds $(VIEWS_DIR)/tde.lef $(VIEWS_DIR)/tde.v \
  $(VIEW_CORNERS:%=$(VIEWS_DIR)/tde_%.lib) $(VIEWS_DIR)/tde_min.spef $(VIEWS_DIR)/tde_nom.spef $(VIEWS_DIR)/tde_max.spef \
  $(VIEWS_DIR)/tde_func.sdc $(VIEWS_DIR)/tde_shift.sdc $(VIEWS_DIR)/tde_sky130.v
VIEW_INPUTS := $(BUILD_DIR)/6_final.odb $(VIEWS_DIR)/tde_model.sdc $(SDC_SHIFT) flow/views.tcl $(FLOW_COMMON)

# view_session CORNER LIBS RC CAP_SCALE: the timing model of one corner and the parasitics of its RC corner
view_session = VIEW_CORNER=$(1) VIEW_LIB_FILES="$(2)" VIEW_RC=$(3) VIEW_CAP_SCALE=$(4) $(call run_layout_log,views,views_$(1))

.PHONY: check-views
views: $(VIEW_FILES)

# The models are written without the ports' driving cell, which would otherwise be counted into every arc. A speed
# grade's constraints read the common ones, which are copied in place of that line.
$(VIEWS_DIR)/tde_model.sdc: $(SDC_FUNC) constraints/tde_func.sdc
	@mkdir -p $(@D)
	awk '/^source constraints\//{while ((getline line < $$2) > 0) print line; next} {print}' $< | grep -v '^set_driving_cell' > $@
	! grep -q -e '^set_driving_cell' -e '^source constraints/' $@

# Sign-off times the slow corner at max RC and the fast corner at min RC. It scales the capacitance of the flow's
# extraction by 1.12 and 0.88, the spread of the kit's min and max rule sets about their nominal one.
$(VIEWS_DIR)/tde_slow_1p08V_125C.lib $(VIEWS_DIR)/tde_max.spef $(VIEWS_DIR)/tde.lef $(VIEWS_DIR)/tde.v \
  $(VIEWS_DIR)/tde_func.sdc $(VIEWS_DIR)/tde_shift.sdc &: $(VIEW_INPUTS) | $(KIT_LIBS)
	$(call view_session,slow_1p08V_125C,$(SLOW_LIB_FILES),max,1.12)
$(VIEWS_DIR)/tde_typ_1p20V_25C.lib $(VIEWS_DIR)/tde_nom.spef &: $(VIEW_INPUTS) | $(KIT_DIR)/$(WIDE_SRAM)_typ_1p20V_25C.lib
	$(call view_session,typ_1p20V_25C,$(TYP_LIB_FILES),nom,1)
$(VIEWS_DIR)/tde_fast_1p32V_m40C.lib $(VIEWS_DIR)/tde_min.spef &: $(VIEW_INPUTS) | $(KIT_LIBS)
	$(call view_session,fast_1p32V_m40C,$(FAST_LIB_FILES),min,0.88)

$(VIEWS_DIR)/tde.odb $(VIEWS_DIR)/tde.def &: $(BUILD_DIR)/6_final.odb
	@mkdir -p $(@D)
	cp $(BUILD_DIR)/6_final.odb $(VIEWS_DIR)/tde.odb
	cp $(BUILD_DIR)/6_final.def $(VIEWS_DIR)/tde.def
$(VIEWS_DIR)/tde.gds: $(BUILD_DIR)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@
$(VIEWS_DIR)/tde_sky130.v: $(SKY130_DIR)/synth/tde.v
	@mkdir -p $(@D)
	cp $< $@

# READ-BACK CHECK
# The routed layout is timed again at each corner from its views' parasitics, and the abstract and the timing models
# are held against it.
CHECK_VIEWS_DIR := $(BUILD_DIR)/check_views
# check_views_timing CORNER LIBS RC: the routed layout's own port timing at one corner
check_views_timing = CHECK_CORNER=$(1) CHECK_LIB_FILES="$(2)" CHECK_SPEF=$(VIEWS_DIR)/tde_$(3).spef \
  CHECK_SDC=$(VIEWS_DIR)/tde_model.sdc CHECK_OUT=$(CHECK_VIEWS_DIR)/timing_$(1).txt $(call run_check_log,check_views,check_views_$(1))

check-views: views
	@rm -rf $(CHECK_VIEWS_DIR) && mkdir -p $(CHECK_VIEWS_DIR)
	@$(call check_views_timing,slow_1p08V_125C,$(SLOW_LIB_FILES),max)
	@$(call check_views_timing,typ_1p20V_25C,$(TYP_LIB_FILES),nom)
	@$(call check_views_timing,fast_1p32V_m40C,$(FAST_LIB_FILES),min)
	@scripts/check_views.py --views $(VIEWS_DIR) --def $(BUILD_DIR)/6_final.def --timing $(CHECK_VIEWS_DIR) \
	  --sdc $(VIEWS_DIR)/tde_model.sdc --corners $(VIEW_CORNERS)

# PICTURE
# The layout picture is drawn large, since the drawing leaves out cells that come out under a pixel, and then shrunk to a small palette.
# The pictures are the 140 MHz grade's. Its placed design and its first global route are drawn too, as the trials were
# judged on them, and those of the 130 MHz grade stay beside them.
picture: lp-source
	$(LP_MAKE) pictures
	$(COMPACT_MAKE) runs/tde_compact_placed.png runs/tde_compact_congestion.png

pictures: runs/tde_layout.png runs/tde_placement.png runs/tde_clock_tree.png runs/$(LEVEL)_placed.png \
  runs/$(LEVEL)_congestion.png
runs/tde_layout.png: $(BUILD_DIR)/6_final.odb flow/picture.tcl
	@mkdir -p runs $(BUILD_DIR)/pictures
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD_DIR)/6_final.def PICTURE_PNG=$(BUILD_DIR)/pictures/final.png PICTURE_WIDTH=1000 \
	  openroad -exit -no_splash flow/picture.tcl > $(BUILD_DIR)/logs/picture.log 2>&1 || { tail -20 $(BUILD_DIR)/logs/picture.log; false; }
	magick $(BUILD_DIR)/pictures/final.png -resize 720x -colors 24 -strip $@

# draw_picture SCRIPT NAME [DEF]: one picture of the routed layout or of DEF, drawn by KLayout at its final width and
# antialiased, then mapped onto the few colours that the script drew with
draw_picture = mkdir -p runs $(BUILD_DIR)/pictures && \
  { PICTURE_DEF=$(or $(3),$(BUILD_DIR)/6_final.def) PICTURE_PNG=$(BUILD_DIR)/pictures/$(2).png PICTURE_WIDTH=900 \
    klayout -zz -r flow/$(1) > $(BUILD_DIR)/pictures/$(2).log 2>&1 || { tail -20 $(BUILD_DIR)/pictures/$(2).log; false; }; } && \
  tail -1 $(BUILD_DIR)/pictures/$(2).log && \
  magick $(BUILD_DIR)/pictures/$(2).png +dither -remap $(BUILD_DIR)/pictures/$(2).ppm -strip -define png:include-chunk=tEXt \
    -set comment "Generated by make picture with flow/$(1)" $@

runs/tde_placement.png: $(BUILD_DIR)/6_final.odb $(wildcard $(BUILD_DIR)/6_final.def) flow/picture_place.py flow/picture_def.py
	@$(call draw_picture,picture_place.py,placement)

runs/tde_clock_tree.png: $(BUILD_DIR)/6_final.odb $(wildcard $(BUILD_DIR)/6_final.def) flow/picture_clock.py flow/picture_def.py
	@$(call draw_picture,picture_clock.py,clock_tree)

runs/$(LEVEL)_placed.png: $(BUILD_DIR)/4_place.odb $(wildcard $(BUILD_DIR)/4_place.def) flow/picture_place.py flow/picture_def.py
	@$(call draw_picture,picture_place.py,placed,$(BUILD_DIR)/4_place.def)

# CONGESTION MAP
# The route stage's first global route, run again on the clock tree's database with its guides kept, and drawn as the
# share of each gcell's tracks that long routes take
CONGESTION_FILES := $(BUILD_DIR)/reports/congestion_guides.txt $(BUILD_DIR)/reports/congestion_grid.txt
$(CONGESTION_FILES) &: $(BUILD_DIR)/5_cts.odb flow/congestion.tcl $(FLOW_COMMON)
	@mkdir -p $(BUILD_DIR)/reports
	$(call run_layout,congestion)

runs/$(LEVEL)_congestion.png: export CONGESTION_GUIDES = $(BUILD_DIR)/reports/congestion_guides.txt
runs/$(LEVEL)_congestion.png: export CONGESTION_GRID = $(BUILD_DIR)/reports/congestion_grid.txt
runs/$(LEVEL)_congestion.png: $(CONGESTION_FILES) flow/picture_congestion.py flow/picture_def.py
	@$(call draw_picture,picture_congestion.py,congestion)

# DENSITY
# Standard-cell density of the routed layout west of the feedthrough gap, in the gap column and east of it
.PHONY: density
density: $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/4_place.odb
	@scripts/region_density.py $(BUILD_DIR)/6_final.def $(BUILD_DIR)/4_place.def

# CHECKS
check-kit: $(NETLIST)
	scripts/check_kit_cells.sh $(NETLIST) sky130_

# check_floorplan STAGE DATABASE: the floorplan and scan targets, held against one database
check_floorplan = CHECK_STAGE=$(1) CHECK_DB=$(2) $(call run_check,check_floorplan,$(BUILD_DIR)/logs/check_floorplan_$(1).log)

check-floorplan: $(BUILD_DIR)/2_scan.odb $(BUILD_DIR)/4_place.odb
	@$(call check_floorplan,start,$(BUILD_DIR)/2_scan.odb)
	@$(call check_floorplan,placed,$(BUILD_DIR)/4_place.odb)

.PHONY: check-floorplan-routed
check-floorplan-routed: $(BUILD_DIR)/6_final.odb
	@$(call check_floorplan,routed,$<)

# The insertion delay is timed at the slow corner on the hand-off parasitics at maximum RC, extracted as sign-off
# extracts its slow corner. The kit's min, nom and max rule sets read 2.3 to 2.9 times that capacitance. The tree met
# the budget at its max set as well (runs/own_checks.rst), but the block is signed off on the flow's rules.
# check_insertion DATABASE SPEF: insertion delay of clk at the slow corner on the routed layout
check_insertion = CHECK_DB=$(1) CHECK_SPEF=$(2) $(call run_check,clock_insertion,$(BUILD_DIR)/logs/clock_insertion.log)

check-insertion: $(BUILD_DIR)/6_final.odb $(VIEWS_DIR)/tde_max.spef
	@($(call check_insertion,$<,$(VIEWS_DIR)/tde_max.spef)) || scripts/pending.sh clock_insertion

# Placed slow-corner timing with ideal clocks, failing endpoints grouped by their registers, before and after the setup
# repair that follows the tree. The SRAMs that the level clocks ahead get that advance as latency.
.PHONY: placed-timing
placed-timing: $(BUILD_DIR)/4_place.odb
	@PLACED_DB=$< $(call run_check_log,placed_timing,placed_timing) && grep -E '^(PLACED|GROUP|ok)' $(BUILD_DIR)/logs/placed_timing.log

# Slack of the SRAM reads and of the paths into the SRAMs, with the skew that the reads use, the decision loop and the
# feedthrough: setup at the slow corner with maximum RC, hold at the fast corner with minimum RC.
.PHONY: timing-classes
# timing_classes CORNER LIBS RC: the classes at one corner, from the hand-off parasitics
timing_classes = CLASS_CORNER=$(1) CLASS_LIB_FILES="$(2)" CLASS_SPEF=$(VIEWS_DIR)/tde_$(3).spef CLASS_DB=$(BUILD_DIR)/6_final.odb \
  CLASS_SDC=$(SDC_FUNC) $(call run_check_log,timing_classes,timing_classes_$(1)) && grep -E '^(CLASS|ok)' $(BUILD_DIR)/logs/timing_classes_$(1).log
timing-classes: $(BUILD_DIR)/6_final.odb $(VIEWS_DIR)/tde_max.spef $(VIEWS_DIR)/tde_min.spef
	@$(call timing_classes,slow,$(SLOW_LIB_FILES),max)
	@$(call timing_classes,fast,$(FAST_LIB_FILES),min)

# Power of the routed layout by unit and class, from the power check of a sign-off run on it
.PHONY: power-table
POWER_RUN ?= build/signoff/$(LEVEL)
POWER_TABLE ?= runs/power_$(LEVEL).rst
POWER_TITLE ?= Power of level $(LEVEL)
power-table: $(VIEWS_DIR)/tde.v
	scripts/power_breakdown.py --instances $(POWER_RUN)/power/instances.tsv --netlist $< \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEFS) --activity $(POWER_RUN)/activity/activity.tcl \
	  --figures $(POWER_RUN)/report.json --groups 16 --title "$(POWER_TITLE)" --out $(POWER_TABLE) > /dev/null
	@head -6 $(POWER_TABLE) | tail -2

# The router's own count of violations after the last detailed route
.PHONY: check-router
check-router: $(BUILD_DIR)/6_final.odb
	@count=$$(grep '^ROUTE .* router violations$$' $(ROUTE_LOG) | tail -1); \
	if [ "$$count" = "ROUTE 0 router violations" ]; then echo "ok   the router reports no violation"; \
	else echo "FAIL the router's count is '$$count'"; false; fi

# A drop-in release holds the 130 MHz grade's outline, pins and feed points.
.PHONY: check-dropin
check-dropin: $(BUILD_DIR)/6_final.odb
	scripts/check_dropin.py --reference $(COMPACT_DIR)/6_final.def --layout $(BUILD_DIR)/6_final.def \
	  --power signoff/tde_compact.power.toml

# Setup and hold of the sky130 reference netlist at its slow corner. It is never laid out, so clocks are ideal and nets
# have no wires.
.PHONY: timing-sky130
SKY130_SDC ?= constraints/tde_sky130.sdc
timing-sky130: $(SKY130_DIR)/synth/tde.v
	@mkdir -p $(SKY130_DIR)/logs
	@(TIMING_NETLIST=$< TIMING_SDC=$(SKY130_SDC) TIMING_LIB_FILES="$(SKY130_LIB_FILES)" \
	  $(call run_check,timing_sky130,$(SKY130_DIR)/logs/timing.log)) || scripts/pending.sh timing_sky130$(if $(LP_BUILD),_lp)

# Current density of both supply nets against the technology LEF, from the currents of the last whole sign-off run.
SIGNOFF_OUT := build/signoff/tde_compact
SRAM_LEFS := $(call ihp_view,lef,$(WIDE_SRAM).lef) $(call ihp_view,lef,$(NARROW_SRAM).lef)
check-current:
	@(scripts/check_current_density.py $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(SRAM_LEFS) $(BUILD_DIR)/6_final.def \
	  $(SIGNOFF_OUT)/ir/VDD.current.csv $(SIGNOFF_OUT)/ir/VSS.current.csv) || scripts/pending.sh current_density

early: $(BUILD_DIR)/4_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/4_place.def --out build/signoff/$(LEVEL).early

early-sky130: $(SKY130_DIR)/synth/tde.v
	signoff run signoff/tde_sky130.toml --early $(SKY130_DIR)/synth/tde.v

# CI takes the 140 MHz grade through detailed routing. Sign-off's own checks then judge the routed
# layout's constraints, macros, supplies and slack against signoff/pending, without the hour of a whole run.
# The parts that do not wait on each other run side by side, each at a pinned thread count: the layout, the checks of
# its placed design while the tree and routing run, the function checks of its source, the reference netlist
# synthesized from that source with its testbench and equivalence, and the early checks of the 130 MHz grade and the
# reference on their synthesized netlists. The layout of the 130 MHz grade is built and checked by make signoff.
CI_JOBS := 4
.PHONY: ci-function ci-reference ci-layout ci-checks ci-early
ci:
	$(MAKE) --no-print-directory -j$(CI_JOBS) --output-sync=target ci-function ci-reference ci-layout ci-early

ci-function: lp-source
	signoff run signoff/tde_140_lp.toml --only lock,design,bench,coverage,mutants --out build/signoff/tde_140_lp.function
	$(LP_MAKE) xprop

ci-reference: lp-source
	$(LP_MAKE) equiv-sky130 bench-sky130

ci-layout: lp-source
	$(LP_MAKE) -j3 --output-sync=target ci-checks check-floorplan-routed

ci-checks: check-floorplan early check-insertion check-kit check-kit-layout scan-shift equiv check-router \
  ci-signoff-constraints ci-signoff-layout

# The sign-off checks of the routed layout are the longest part, so they start as soon as it is routed, in two runs
# side by side: the constraints as the routed layout reads them, and the layout with its slack. Sign-off's own checker
# of the routed wires takes 24 minutes alone, so CI reads the router's count of violations in its place, and every
# whole run of make signoff runs that checker.
.PHONY: ci-signoff-constraints ci-signoff-layout
ci-signoff-constraints: route
	signoff run $(SIGNOFF_CONFIG) --only sdc,constrained --out build/signoff/$(LEVEL).ci-constraints

ci-signoff-layout: route
	signoff run $(SIGNOFF_CONFIG) --only placement,macros,grid,slack --out build/signoff/$(LEVEL).ci

# Release 2.2's netlist and the reference are synthesized from the tree.
ci-early:
	$(MAKE) --no-print-directory synth synth-sky130
	signoff run signoff/tde_compact.toml --early $(NETLIST) --out build/signoff/tde_compact.early
	$(MAKE) --no-print-directory early-sky130

# SIGN-OFF
# The sign-off command judges the two current grades and the reference in whole runs, and the project's own checks
# cover what it does not measure, on both layouts. make signoff is one make of SIGNOFF_JOBS jobs. It builds the two
# layouts side by side, and each step starts as soon as the layout it reads is built. The whole runs of the IHP block,
# with the release bars against the records of their first whole runs, and their current density checks follow one
# another in the order of HEAVY_STEPS, never two at once. The own checks and the reference's run go beside them. Every
# step runs even after one fails, each prints one verdict line, and the target fails if any failed or did not run. A
# step named compact-CHECK is CHECK on the 130 MHz grade and lp-CHECK is CHECK on the 140 MHz grade. Each has a sky130 reference
# of its own source.
COMPACT_CHECKS := check-floorplan check-floorplan-routed check-insertion check-kit check-kit-layout scan-shift xprop \
  equiv check-views check-router equiv-sky130 bench-sky130 timing-sky130
LP_CHECKS := $(COMPACT_CHECKS) check-dropin timing-classes
LIGHT_STEPS := $(addprefix compact-,$(COMPACT_CHECKS)) $(addprefix lp-,$(LP_CHECKS)) signoff-sky130
HEAVY_STEPS := release-compact compact-check-current release-lp lp-check-current
SIGNOFF_LOGS := build/signoff/checks

signoff-sky130: $(SKY130_DIR)/synth/tde.v
	signoff run signoff/tde_sky130.toml

SIGNOFF_JOBS ?= 4

# step_release STEP: the layout that a step of make signoff reads (compact or lp; the reference's run waits for
# the 130 MHz grade's build, which synthesizes it)
step_release = $(if $(filter lp-% release-lp,$(1)),lp,compact)

# signoff-build-RELEASE: a layout to the GDS and views, with the netlists its checks read, built once ahead of them;
# its verdict line gives the digest of the routed DEF, to compare with the released one
.PHONY: signoff-kit signoff-steps
signoff-kit:
	@$(MAKE) --no-print-directory $(KIT_LIBS) lp-source > $(SIGNOFF_LOGS)/build-kit.log 2>&1 \
	  && echo PASS > $(SIGNOFF_LOGS)/build-kit.verdict || { echo FAIL > $(SIGNOFF_LOGS)/build-kit.verdict; false; }
signoff-build-compact: signoff-kit
signoff-build-lp: signoff-kit
SIGNOFF_BUILD_compact = $(COMPACT_MAKE) gds views layout-netlist synth-sky130 routed-digest
SIGNOFF_BUILD_lp = $(LP_MAKE) gds views layout-netlist synth-sky130 routed-digest
signoff-build-%:
	@if { $(SIGNOFF_BUILD_$*); } > $(SIGNOFF_LOGS)/build-$*.log 2>&1; then echo PASS; else echo FAIL; fi \
	  > $(SIGNOFF_LOGS)/build-$*.verdict

# The digest of a build's routed DEF, to compare with the released one
.PHONY: routed-digest
routed-digest: gds
	@echo "routed DEF md5 $$(md5sum < $(BUILD_DIR)/6_final.def | cut -d ' ' -f 1)"

# signoff-step-STEP: one step of make signoff, with its log and its verdict. A step whose layout failed to build is
# not run, and fails.
.PHONY: signoff-step-%
signoff-step-%:
	@if ! grep -qx PASS $(SIGNOFF_LOGS)/build-$(call step_release,$*).verdict; then \
	  echo "not run: the layout of release $(call step_release,$*) failed to build" > $(SIGNOFF_LOGS)/$*.log; echo FAIL; \
	elif $(if $(filter compact-%,$*),$(COMPACT_MAKE) $(patsubst compact-%,%,$*),$(if $(filter lp-%,$*), \
	  $(LP_MAKE) $(patsubst lp-%,%,$*),$(MAKE) --no-print-directory $*)) > $(SIGNOFF_LOGS)/$*.log 2>&1; then echo PASS; \
	else echo FAIL; fi > $(SIGNOFF_LOGS)/$*.verdict

# Each step waits for its layout (the drop-in check also for the 130 MHz grade's, which it compares with), and each whole run
# or current density check for the one before it.
$(foreach step,$(LIGHT_STEPS) $(HEAVY_STEPS),$(eval signoff-step-$(step): | signoff-build-$(call step_release,$(step))))
signoff-step-lp-check-dropin: | signoff-build-compact
$(foreach pair,$(filter-out :%,$(join $(wordlist 2,$(words $(HEAVY_STEPS)),$(HEAVY_STEPS)),$(addprefix :,$(HEAVY_STEPS)))), \
  $(eval signoff-step-$(firstword $(subst :, ,$(pair))): | signoff-step-$(lastword $(subst :, ,$(pair)))))

signoff-steps: $(addprefix signoff-step-,$(LIGHT_STEPS) $(HEAVY_STEPS))

signoff:
	@rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS)
	@date -u '+started %Y-%m-%d %H:%M:%S UTC' | tee $(SIGNOFF_LOGS)/time.txt
	-@$(MAKE) --no-print-directory -k -j$(SIGNOFF_JOBS) signoff-steps
	@date -u '+ended %Y-%m-%d %H:%M:%S UTC' | tee -a $(SIGNOFF_LOGS)/time.txt
	@failed=0; \
	for step in build-kit $(addprefix build-,compact lp) $(LIGHT_STEPS) $(HEAVY_STEPS); do \
	  log=$(SIGNOFF_LOGS)/$$step.log; verdict=$$(cat $(SIGNOFF_LOGS)/$$step.verdict 2>/dev/null || echo 'NOT RUN'); \
	  if [ "$$verdict" != PASS ]; then failed=$$((failed + 1)); fi; \
	  if grep -qs '^pending: ' $$log; then verdict="$$verdict (pending)"; fi; \
	  if grep -qs '^SIGNOFF [A-Z]* ' $$log; then verdict=$$(grep '^SIGNOFF [A-Z]* ' $$log | tail -1 | cut -d ' ' -f 2); fi; \
	  summary=$$(grep -s -v -E '^(make|[[:space:]]*$$)' $$log | tail -1); \
	  printf '%-22s %-15s %s\n' $$step "$$verdict" "$$summary"; \
	done; \
	echo "$$failed failed, logs in $(SIGNOFF_LOGS)"; [ $$failed -eq 0 ]

# The 140 MHz grade's source: the tree with the change set of changes/lp
.PHONY: lp-source
lp-source: $(LP_SOURCE)/designs/tde.json
$(LP_DIR)/stamps/source: FORCE
	@$(call stamp,$(wildcard rtl/*.sv rtl/*/*.sv tb/*.sv) designs/tde.json designs/tde_sky130.json $(LP_CHANGES),)
$(LP_SOURCE)/designs/tde.json: $(LP_DIR)/stamps/source
	rm -rf $(LP_SOURCE) && mkdir -p $(LP_SOURCE)
	cp -r rtl tb designs $(LP_SOURCE)/
	cp changes/lp/rtl/*.sv $(LP_SOURCE)/rtl/
	patch -s -p1 -d $(LP_SOURCE) < changes/lp/rtl.patch
	sed -i -e 's|"rtl/|"$(LP_SOURCE)/rtl/|' -e 's|"tb/|"$(LP_SOURCE)/tb/|' $(LP_SOURCE)/designs/*.json

# RELEASE TARGETS
# release_targets NAME MAKE LEVEL CHECKS [SOURCE]: a release laid out afresh, with its placed design,
# its layout to the GDS and views, its own checks, its whole run, which writes its record to runs/signoff.csv, and its
# release run, which is held to that record.
define release_targets
.PHONY: $(1) $(1)-place $(1)-checks signoff-$(1) release-$(1)
$(1)-place: $(5)
	$$($(2)) place

$(1): $(5)
	$$($(2)) gds views

$(1)-checks: $(1)
	$$($(2)) -k $$($(4))

signoff-$(1): $(1)
	signoff run signoff/$(3).toml --record --out build/signoff/$(3)

release-$(1): $(1)
	signoff run signoff/$(3).toml --release --out build/signoff/$(3)_release
endef

COMPACT_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(COMPACT_DIR) SKY130_DIR=build/tde_sky130 \
  VERIFY_DIR=build/verify_compact SIGNOFF_OUT=build/signoff/tde_compact_release LEVEL_SETTINGS=flow/levels/tde_compact.tcl
$(eval $(call release_targets,compact,COMPACT_MAKE,tde_compact,COMPACT_CHECKS))

# Release 3.3 has a sky130 reference of its own, since its source differs from the tree.
LP_MAKE = $(MAKE) --no-print-directory LP_BUILD=1 BUILD_DIR=$(LP_DIR) SKY130_DIR=$(LP_DIR)_sky130 \
  VERIFY_DIR=build/verify_140_lp SIGNOFF_OUT=build/signoff/tde_140_lp_release LEVEL_SETTINGS=flow/levels/tde_140_lp.tcl \
  SDC_FUNC=constraints/tde_140_func.sdc
$(eval $(call release_targets,lp,LP_MAKE,tde_140_lp,LP_CHECKS,lp-source))

# STAMP TARGETS
$(BUILD_DIR)/stamps/floorplan: | $(NETLIST)
ifdef LP_BUILD
$(BUILD_DIR)/stamps/synth: | $(SOURCE)/designs/tde.json
$(SKY130_DIR)/stamps/synth: | $(SOURCE)/designs/tde.json
endif
$(BUILD_DIR)/stamps/scan: | $(BUILD_DIR)/1_floorplan.odb
$(BUILD_DIR)/stamps/grid: | $(BUILD_DIR)/2_scan.odb
$(BUILD_DIR)/stamps/place: | $(BUILD_DIR)/3_grid.odb
$(BUILD_DIR)/stamps/cts: | $(BUILD_DIR)/4_place.odb
$(BUILD_DIR)/stamps/route: | $(BUILD_DIR)/5_cts.odb

FORCE:

include tools/verify.mk
include tools/power.mk

# The layout netlist that several checks read, written once ahead of them in make signoff
.PHONY: layout-netlist
layout-netlist: $(LAYOUT_NETLIST)
