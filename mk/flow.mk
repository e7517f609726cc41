# ============================================================================
# flow.mk : synthesis, layout stages, GDS and views of both levels
# ============================================================================

.PHONY: synth-mbx_port floorplan-mbx_port place-mbx_port report-mbx_port \
        picture-mbx_port views-mbx_port equiv-mbx_port floorplan-check-mbx_port \
        cts-mbx_port groute-mbx_port route-mbx_port gds-mbx_port \
        synth-darkhan_mbx floorplan-darkhan_mbx place-darkhan_mbx \
        report-darkhan_mbx picture-darkhan_mbx floorplan-check-darkhan_mbx \
        cts-darkhan_mbx groute-darkhan_mbx route-darkhan_mbx gds-darkhan_mbx \
        bumps-darkhan_mbx

export FLOW_HOME ?= /opt/orfs/flow
PLATFORM := $(FLOW_HOME)/platforms/asap7
CELL_LEFS := $(foreach f,asap7_tech_1x_201209 asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a,$(PLATFORM)/lef/$(f).lef)
CELL_GDS  := $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# ----------------------------------------------------------------------------
# Partition mbx_port
# ----------------------------------------------------------------------------
PORT       := $(BUILD)/mbx_port
PORT_FILES := $(call design_files,designs/mbx_port.json)
PORT_SDC   := $(wildcard constraints/mbx_port_*.sdc)
PORT_ENV   := FLOW_SDC=constraints/mbx_port_flow.sdc

synth-mbx_port:     $(PORT)/1_synth.v
floorplan-mbx_port: $(PORT)/2_floorplan.odb
place-mbx_port:     $(PORT)/6_report/summary.txt
report-mbx_port:    $(PORT)/6_report/summary.txt
picture-mbx_port:   $(PORT)/placed.png $(PORT)/routed.png
cts-mbx_port:       $(PORT)/6_cts.odb
groute-mbx_port:    $(PORT)/7_groute.odb
route-mbx_port:     $(PORT)/final.odb
gds-mbx_port:       $(PORT)/final.gds
views-mbx_port:     $(PORT)/mbx_port.lef $(foreach c,SS TT FF,$(PORT)/mbx_port_$(c).lib)

$(PORT)/1_synth.v: $(PORT_FILES) $(PORT_SDC) tools/synth.tcl
	$(call synthesize,mbx_port,$(PORT_FILES),constraints/mbx_port_flow.sdc,$(PORT),port_rst_n core_rst_n,,)

# ----------------------------------------------------------------------------
# Top darkhan_mbx
# ----------------------------------------------------------------------------
TOP       := $(BUILD)/darkhan_mbx
TOP_FILES := $(call design_files,design.json)
TOP_SDC   := $(wildcard constraints/darkhan_mbx_*.sdc)
SRAMS     := fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64
TOP_LEFS  := $(foreach m,$(SRAMS),$(PLATFORM)/lef/$(m).lef) $(PORT)/mbx_port.lef
TOP_LIBS  := $(foreach m,$(SRAMS),$(PLATFORM)/lib/NLDM/$(m).lib) $(PORT)/mbx_port_SS.lib
TOP_ENV   := FLOW_SDC=constraints/darkhan_mbx_flow.sdc MACRO_LEFS='$(TOP_LEFS)' MACRO_LIBS='$(TOP_LIBS)'
# Registers of the top that share an enable are clock gated in synthesis.
TOP_CLOCK_GATE ?= ICGx1_ASAP7_75t_R
TOP_RESETS := core_rst_n aon_rst_n pcie_rst_n $(foreach p,0 1 2 3 4 5 6 7,port_rst_n_$(p))

synth-darkhan_mbx:     $(TOP)/1_synth.v
floorplan-darkhan_mbx: $(TOP)/2_floorplan.odb
place-darkhan_mbx:     $(TOP)/6_report/summary.txt
report-darkhan_mbx:    $(TOP)/6_report/summary.txt
picture-darkhan_mbx:   $(TOP)/placed.png $(TOP)/routed.png
cts-darkhan_mbx:       $(TOP)/6_cts.odb
groute-darkhan_mbx:    $(TOP)/7_groute.odb
route-darkhan_mbx:     $(TOP)/final.odb
gds-darkhan_mbx:       $(TOP)/final.gds

$(TOP)/1_synth.v: $(TOP_FILES) $(TOP_SDC) tools/synth.tcl $(PORT)/mbx_port_SS.lib
	$(call synthesize,darkhan_mbx,$(TOP_FILES),constraints/darkhan_mbx_flow.sdc,$(TOP),$(TOP_RESETS),mbx_port,$(TOP_LIBS),$(TOP_CLOCK_GATE))

$(TOP)/2_floorplan.odb: $(PORT)/mbx_port.lef
$(TOP)/5_place.odb $(TOP)/6_cts.odb: flow/darkhan_mbx_clock.tcl
$(TOP)/final.gds: $(PORT)/final.gds

# ----------------------------------------------------------------------------
# Layout stages of either level
# ----------------------------------------------------------------------------
stage_env = $(if $(filter mbx_port,$(1)),$(PORT_ENV),$(TOP_ENV))

$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/1_synth.v flow/%_floorplan.tcl flow/setup.tcl
	$(call layout_stage,$*,flow/$*_floorplan.tcl,$(BUILD)/$*/2_floorplan.log,$(call stage_env,$*))
	$(call constraints_matched,$(BUILD)/$*/2_floorplan.log)

$(BUILD)/%/3_grid.odb: $(BUILD)/%/2_floorplan.odb flow/%_grid.tcl
	$(call layout_stage,$*,flow/$*_grid.tcl,$(BUILD)/$*/3_grid.log,$(call stage_env,$*))

$(BUILD)/%/4_scan.odb: $(BUILD)/%/3_grid.odb flow/scan_swap.tcl
	$(call layout_stage,$*,flow/scan_swap.tcl,$(BUILD)/$*/4_scan.log,$(call stage_env,$*))

$(BUILD)/%/5_place.odb: $(BUILD)/%/4_scan.odb flow/place.tcl
	$(call layout_stage,$*,flow/place.tcl,$(BUILD)/$*/5_place.log,$(call stage_env,$*))
	$(call constraints_matched,$(BUILD)/$*/5_place.log)

# Clock trees and every later repair see the slow and fast corners at once.
$(BUILD)/%/6_cts.odb: $(BUILD)/%/5_place.odb flow/cts.tcl
	$(call layout_stage,$*,flow/cts.tcl,$(BUILD)/$*/6_cts.log,$(call stage_env,$*) CORNERS='SS FF')
	$(call constraints_matched,$(BUILD)/$*/6_cts.log)

# The flow's constraints hold the drive-mode legs, so hold in the other modes
# is repaired in sessions of their own, one mode each.
$(BUILD)/%/6_modes.odb: $(BUILD)/%/6_cts.odb flow/hold_modes.tcl constraints/%_parked.sdc constraints/%_shift.sdc
	$(call layout_stage,$*,flow/hold_modes.tcl,$(BUILD)/$*/6_parked.log,$(call stage_env,$*) CORNERS='SS FF' MODE=parked FROM=6_cts TO=6_parked)
	$(call constraints_matched,$(BUILD)/$*/6_parked.log)
	$(call layout_stage,$*,flow/hold_modes.tcl,$(BUILD)/$*/6_shift.log,$(call stage_env,$*) CORNERS='SS FF' MODE=shift FROM=6_parked TO=6_modes)
	$(call constraints_matched,$(BUILD)/$*/6_shift.log)

# The router stops with an error where congestion is left, so this stage
# passes only without overflow.
$(BUILD)/%/7_groute.odb: $(BUILD)/%/6_modes.odb flow/groute.tcl
	$(call layout_stage,$*,flow/groute.tcl,$(BUILD)/$*/7_groute.log,$(call stage_env,$*) CORNERS='SS FF')

# The top's detailed route may take more threads when the machine is free.
ROUTE_THREADS ?= $(THREADS)

# The partition repairs shift hold once more on its global routes, since its
# shift crossings are bound by the top's arrivals at its two clock pins.
$(PORT)/7_shift.odb: $(PORT)/7_groute.odb flow/shift_groute.tcl constraints/mbx_port_shift.sdc \
                     constraints/mbx_port_shift_latency.sdc
	$(call layout_stage,mbx_port,flow/shift_groute.tcl,$(PORT)/7_shift.log,$(PORT_ENV) CORNERS='SS FF')
	$(call constraints_matched,$(PORT)/7_shift.log)

$(PORT)/8_route.odb: $(PORT)/7_shift.odb

$(BUILD)/%/8_route.odb: $(BUILD)/%/7_groute.odb flow/route.tcl flow/setup.tcl
	$(call layout_stage,$*,flow/route.tcl,$(BUILD)/$*/8_route.log,$(call stage_env,$*) CORNERS='SS FF' THREADS=$(ROUTE_THREADS) FROM=$(if $(filter mbx_port,$*),7_shift,7_groute))

# The top's 1G legs and scan legs are timed only in their own modes, whose
# hold is repaired once more on the routed top, one mode a session, ahead of
# the drive-mode ECO.
$(TOP)/9_modes.odb: $(TOP)/8_route.odb flow/eco_modes.tcl flow/eco_round.tcl \
                    constraints/darkhan_mbx_parked.sdc constraints/darkhan_mbx_shift.sdc
	$(call layout_stage,darkhan_mbx,flow/eco_modes.tcl,$(TOP)/9_parked.log,$(TOP_ENV) CORNERS='SS FF' THREADS=$(ROUTE_THREADS) MODE=parked FROM=8_route TO=9_parked)
	$(call constraints_matched,$(TOP)/9_parked.log)
	$(call layout_stage,darkhan_mbx,flow/eco_modes.tcl,$(TOP)/9_shift.log,$(TOP_ENV) CORNERS='SS FF' THREADS=$(ROUTE_THREADS) MODE=shift FROM=9_parked TO=9_modes)
	$(call constraints_matched,$(TOP)/9_shift.log)

$(TOP)/final.odb: $(TOP)/9_modes.odb

# The last setup misses are mended on the routed database; a layout that
# keeps the margin passes through unchanged. The partition comes straight
# from routing, the top from its other modes' hold ECO.
eco_from = $(if $(filter mbx_port,$(1)),8_route,9_modes)

$(BUILD)/%/final.odb: $(BUILD)/%/8_route.odb flow/eco.tcl flow/eco_round.tcl
	$(call layout_stage,$*,flow/eco.tcl,$(BUILD)/$*/9_eco.log,$(call stage_env,$*) CORNERS='SS FF' THREADS=$(ROUTE_THREADS) FROM=$(call eco_from,$*))
	$(call constraints_matched,$(BUILD)/$*/9_eco.log)

$(BUILD)/%/final.gds: $(BUILD)/%/final.odb flow/gds.py
	klayout -zz -r flow/gds.py -rd platform=$(PLATFORM) -rd design=$* \
	    -rd def_file=$(BUILD)/$*/final.def -rd out=$@ \
	    -rd lefs='$(CELL_LEFS) $(if $(filter mbx_port,$*),,$(TOP_LEFS))' \
	    -rd layouts='$(CELL_GDS) $(if $(filter mbx_port,$*),,$(PORT)/final.gds)' \
	    > $(BUILD)/$*/9_gds.log 2>&1 || { tail -20 $(BUILD)/$*/9_gds.log; exit 1; }

$(BUILD)/%/6_report/summary.txt: $(BUILD)/%/5_place.odb flow/report.tcl
	$(call layout_stage,$*,flow/report.tcl,$(BUILD)/$*/6_report.log,$(call stage_env,$*) REPORT_SDC=constraints/$*_drive.sdc)
	$(call constraints_matched,$(BUILD)/$*/6_report.log)
	cat $@

# ----------------------------------------------------------------------------
# Shift-mode arrivals at the partition pins
# ----------------------------------------------------------------------------
# The partition's shift constraints bound its crossings by the top's arrivals
# at its two clock pins, which only the routed top gives. The target writes
# them again from the routed top; the partition and the top are then rebuilt.
.PHONY: shift-latency
shift-latency:
	$(call layout_stage,darkhan_mbx,flow/shift_latency.tcl,$(TOP)/shift_latency.log,$(TOP_ENV))

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
# The router writes no pictures, so the placed and routed DEFs are drawn by
# OpenROAD.
# $(call picture,level,stage,image)
define picture
	LEVEL=$(1) BUILD=$(BUILD)/$(1) STAGE=$(2) IMAGE=$(3) QT_QPA_PLATFORM=offscreen \
	MACRO_LEFS='$(if $(filter mbx_port,$(1)),,$(TOP_LEFS))' \
	    openroad -no_init -exit flow/picture.tcl > $(BUILD)/$(1)/picture_$(2).log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/picture_$(2).log; exit 1; }
endef

$(BUILD)/%/placed.png: $(BUILD)/%/5_place.odb flow/picture.tcl
	$(call picture,$*,5_place,placed.png)

$(BUILD)/%/routed.png: $(BUILD)/%/final.odb flow/picture.tcl
	$(call picture,$*,final,routed.png)

.PRECIOUS: $(BUILD)/%/2_floorplan.odb $(BUILD)/%/3_grid.odb $(BUILD)/%/4_scan.odb $(BUILD)/%/5_place.odb \
           $(BUILD)/%/6_cts.odb $(BUILD)/%/6_modes.odb $(BUILD)/%/7_groute.odb $(PORT)/7_shift.odb $(BUILD)/%/8_route.odb $(TOP)/9_modes.odb $(BUILD)/%/final.odb

# ----------------------------------------------------------------------------
# Partition views for the top
# ----------------------------------------------------------------------------
$(PORT)/mbx_port.lef: $(PORT)/mbx_port_SS.lib

# Each corner is written in a session of its own, from the routed partition.
$(PORT)/mbx_port_%.lib: $(PORT)/final.odb flow/views.tcl constraints/mbx_port_views.sdc
	$(call layout_stage,mbx_port,flow/views.tcl,$(PORT)/views_$*.log,CORNER=$*)
	$(call constraints_matched,$(PORT)/views_$*.log)

# ----------------------------------------------------------------------------
# Equivalence of the placed partition with its RTL
# ----------------------------------------------------------------------------
equiv-mbx_port: $(PORT)/5_place.odb
	$(call prove_equal,mbx_port,designs/mbx_port.json,$(PORT)/5_place.v,$(PORT)/stages,core_clk port_clk)

# ----------------------------------------------------------------------------
# Supply bumps of the top, for sign-off's drop analysis
# ----------------------------------------------------------------------------
bumps-darkhan_mbx: $(TOP)/3_grid.odb flow/bumps.py
	python3 flow/bumps.py $(TOP)/3_grid.def signoff/darkhan_mbx_bumps.toml

# ----------------------------------------------------------------------------
# Floorplan and scan targets of a placed level
# ----------------------------------------------------------------------------
floorplan-check-mbx_port: $(PORT)/5_place.odb
	python3 flow/checks/floorplan_check.py --level mbx_port --def $(PORT)/5_place.def

floorplan-check-darkhan_mbx: $(TOP)/5_place.odb
	python3 flow/checks/floorplan_check.py --level darkhan_mbx --def $(TOP)/5_place.def \
	    $(foreach lef,$(TOP_LEFS),--lef $(lef))
