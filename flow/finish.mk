# Detailed route, fill, GDS and the hand-off views

.PHONY: detail_route route_more route_eco closing_eco route_fix layout_image finish gds views check_route

detail_route: $(FLOW_BUILD)/10_detail_route.odb
$(FLOW_BUILD)/10_detail_route.odb: $(FLOW_BUILD)/9_global_route.odb \
		$(call content_stamp,detail_route,flow/scripts/detail_route.tcl flow/scripts/route_layers.tcl)
	$(call openroad_stage,detail_route)

# Antenna and timing repair on the routed database, in a session of its
# own so that the router keeps every untouched net's wiring. The
# parasitics come from a session before it, because the router misreads
# wires that extraction has rewritten (DRT-1010, runs/detail_route.rst).
# Not on the way to final.odb: with only new and resized cells moved and
# every untouched net's wiring kept, floorplan g's route still ends with
# thousands of violations after the seven passes, against 223 before
# (run record "Repair on the routed database").
route_eco: $(FLOW_BUILD)/10b_route_eco.odb
$(FLOW_BUILD)/10b_route_eco.odb: $(FLOW_BUILD)/10_detail_route.odb \
		$(call content_stamp,route_eco,flow/scripts/route_eco.tcl flow/scripts/extract.tcl flow/scripts/route_layers.tcl)
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	cd $(FLOW_BUILD) && EXTRACT_INPUT=10_detail_route.odb EXTRACT_NAME=route_eco_input \
	openroad -no_init -exit -threads $(FLOW_THREADS) $(FLOW_SCRIPTS)/extract.tcl > logs/route_eco_extract.log 2>&1 || \
	{ tail logs/route_eco_extract.log; exit 1; }
	cd $(FLOW_BUILD) && SECONDS=0 && FUNC_SDC=$(FLOW_SDC) ROUTE_ECO_INPUT=10_detail_route.odb \
	ROUTE_ECO_OUTPUT=10b_route_eco.odb openroad -no_init -exit -threads $(FLOW_THREADS) \
	$(FLOW_SCRIPTS)/route_eco.tcl 2>&1 | tee logs/route_eco.log && \
	echo "stage route_eco took $$SECONDS s" | tee -a logs/route_eco.log

# A router that reads the finished route back in a new session starts
# from the last pass's violations and keeps every wire, after one round of
# antenna repair on the routed wires. Not on the way to final.odb: on the
# current route its 30 passes take over five hours at 8 threads, where the
# closing ECO straight on the detailed route ends its own passes at 1
# violation in about an hour and route_fix then gives the antenna nets
# their diodes (run record "SPEC_NOISE's south rows kept for its face
# cells").
route_more: $(FLOW_BUILD)/10a_route_more.odb
$(FLOW_BUILD)/10a_route_more.odb: $(FLOW_BUILD)/10_detail_route.odb \
		$(call content_stamp,route_more,flow/scripts/route_more.tcl flow/scripts/route_layers.tcl)
	$(call openroad_stage,route_more)

# Shift-mode hold at the reset synchronizers on the routed database
# (flow/scripts/closing_eco.tcl): their first stages get delay cells. Only
# the new cells move, and only nets whose pins changed lose their wiring.
# Before it, antenna diodes that the routed wires do not need go with
# their wire stubs (flow/scripts/prune_diodes.py, 10b_diodes.odb). The
# parasitics come from a session of their own, as for route_eco.
closing_eco: $(FLOW_BUILD)/10c_closing_eco.odb
$(FLOW_BUILD)/10c_closing_eco.odb: $(FLOW_BUILD)/10_detail_route.odb $(CLOSING_ECO_INPUTS) \
		$(call content_stamp,closing_eco,flow/scripts/closing_eco.tcl flow/scripts/extract.tcl \
			flow/scripts/prune_diodes.py flow/scripts/route_layers.tcl constraints/shift.sdc)
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	@echo "stage closing_eco: $$(date -u +%FT%TZ)"
	cd $(FLOW_BUILD) && PRUNE_INPUT=10_detail_route.odb PRUNE_OUTPUT=10b_diodes.odb \
	PRUNE_REPORT=reports/prune_diodes.txt openroad -no_init -exit -threads $(FLOW_THREADS) \
	-python $(FLOW_SCRIPTS)/prune_diodes.py > logs/prune_diodes.log 2>&1 && \
	grep "^prune diodes:" logs/prune_diodes.log && test -f 10b_diodes.odb || \
	{ tail logs/prune_diodes.log; exit 1; }
	cd $(FLOW_BUILD) && EXTRACT_INPUT=10b_diodes.odb EXTRACT_NAME=closing_eco_input \
	openroad -no_init -exit -threads $(FLOW_THREADS) $(FLOW_SCRIPTS)/extract.tcl > logs/closing_eco_extract.log 2>&1 || \
	{ tail logs/closing_eco_extract.log; exit 1; }
	cd $(FLOW_BUILD) && SECONDS=0 && CLOSING_ECO_INPUT=10b_diodes.odb CLOSING_ECO_OUTPUT=10c_closing_eco.odb \
	openroad -no_init -exit -threads $(FLOW_THREADS) $(FLOW_SCRIPTS)/closing_eco.tcl 2>&1 | tee logs/closing_eco.log && \
	echo "stage closing_eco took $$SECONDS s" | tee -a logs/closing_eco.log

# The router's last violations sit where pins crowd (the corner of the
# window SRAM at (500, 500) on every route of floorplan g). The cells
# within ROUTE_FIX_REACH of each get padding and move to the nearest sites
# with room, and their nets and the shorted nets are routed again
# (flow/scripts/route_fix.tcl).
route_fix: $(FLOW_BUILD)/10d_route_fix.odb
$(FLOW_BUILD)/10d_route_fix.odb: $(FLOW_BUILD)/10c_closing_eco.odb $(ROUTE_FIX_INPUTS) \
		$(call content_stamp,route_fix,flow/scripts/route_fix.tcl flow/scripts/route_layers.tcl)
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	@echo "stage route_fix: $$(date -u +%FT%TZ)"
	cd $(FLOW_BUILD) && SECONDS=0 && ROUTE_FIX_INPUT=10c_closing_eco.odb ROUTE_FIX_OUTPUT=10d_route_fix.odb \
	ROUTE_FIX_REPORT=reports/closing_eco_drc.rpt \
	openroad -no_init -exit -threads $(FLOW_THREADS) $(FLOW_SCRIPTS)/route_fix.tcl 2>&1 | tee logs/route_fix.log && \
	echo "stage route_fix took $$SECONDS s" | tee -a logs/route_fix.log

# final.def, final.v and final.sdc come from the same session.
finish: $(FLOW_BUILD)/final.odb
$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/10d_route_fix.odb $(call content_stamp,finish,flow/scripts/finish.tcl)
	$(call openroad_stage,finish)

$(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.v $(FLOW_BUILD)/final.sdc: $(FLOW_BUILD)/final.odb ;

check_route: $(FLOW_BUILD)/final.odb
	openroad -no_init -exit -python scripts/check_floorplan.py --routed $<

# GDS
# The technology file's LEF paths count from the DEF's folder, so it is
# written there. With paths from elsewhere the signal vias go missing with
# only a warning, and check_gds.py compares them with the DEF.
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
KIT_LIBS := $(PDK_ROOT)/sky130A/libs.ref
STREAM_LEFS := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
	$(MACRO_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef $(MACRO_VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8.lef
STREAM_GDS := $(KIT_LIBS)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
	$(KIT_LIBS)/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds \
	$(KIT_LIBS)/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds

gds: $(FLOW_BUILD)/final.gds
$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.odb $(call content_stamp,gds,flow/check_gds.py)
	@mkdir -p $(FLOW_BUILD)/logs
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sky130hd.lyt \
		--output $(FLOW_BUILD)/klayout.lyt --reference-dir $(FLOW_BUILD) --lef-files $(STREAM_LEFS)
	cd $(FLOW_BUILD) && SECONDS=0 && \
	klayout -zz -rd design_name=tufa_aclr -rd in_def=final.def -rd in_files="$(STREAM_GDS)" \
		-rd seal_file= -rd layer_map= -rd tech_file=klayout.lyt -rd out_file=final_stream.gds \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee logs/gds.log && \
	echo "stage gds took $$SECONDS s" | tee -a logs/gds.log
	$(PYTHON_EXE) flow/check_gds.py $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final_stream.gds $(STREAM_LEFS) | \
		tee $(FLOW_BUILD)/reports/gds_check.txt
	mv $(FLOW_BUILD)/final_stream.gds $@

# Small picture of the routed layout (metal 1 to 4), as committed in runs/
layout_image: $(FLOW_BUILD)/final.gds flow/gds_image.py
	IMAGE_GDS=$< IMAGE_FILE=$(FLOW_BUILD)/reports/final_layout.png klayout -zz -r flow/gds_image.py

# Hand-off views
# The timing models come from a copy of the functional SDC without its
# driving cell. write_timing_model would count that cell into every arc of
# the clock port, and the top would read hold better than it is.
VIEWS := $(FLOW_BUILD)/views
VIEW_CORNERS := slow typical fast
VIEW_SDC := $(FLOW_BUILD)/views_func.sdc

views: $(addprefix $(VIEWS)/tufa_aclr,.gds .lef .v .sdc $(foreach corner,$(VIEW_CORNERS),_$(corner).lib))

$(VIEWS)/tufa_aclr.gds: $(FLOW_BUILD)/final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/tufa_aclr.v $(VIEWS)/tufa_aclr.sdc: $(VIEWS)/tufa_aclr.%: $(FLOW_BUILD)/final.odb
	@mkdir -p $(VIEWS)
	cp $(FLOW_BUILD)/final.$* $@

$(VIEWS)/tufa_aclr.lef: $(FLOW_BUILD)/final.odb $(call content_stamp,abstract,flow/scripts/abstract.tcl)
	@mkdir -p $(VIEWS)
	$(call openroad_stage,abstract)

$(VIEW_SDC): $(call content_stamp,view_sdc,$(FUNC_SDC))
	grep -q '^set_driving_cell ' $(FUNC_SDC)
	grep -v '^set_driving_cell ' $(FUNC_SDC) > $@

# Each corner's Liberty and SPEF come from a session of its own.
$(VIEWS)/tufa_aclr_%.lib: $(FLOW_BUILD)/final.odb $(VIEW_SDC) $(call content_stamp,views,flow/scripts/views.tcl)
	@mkdir -p $(VIEWS) $(FLOW_BUILD)/logs
	cd $(FLOW_BUILD) && SECONDS=0 && VIEW_CORNER=$* VIEW_SDC=$(VIEW_SDC) \
	openroad -no_init -exit -threads $(FLOW_THREADS) $(FLOW_SCRIPTS)/views.tcl 2>&1 | tee logs/views_$*.log && \
	echo "views $* took $$SECONDS s" | tee -a logs/views_$*.log
