# Stages after placement: scan stitching and clock trees, routing, finishing, ECO, threshold round and hand-off views.
# Run from the repository root, e.g. make -f flow/backend.mk views

ifndef flow_dir
include $(dir $(lastword $(MAKEFILE_LIST)))flow.mk
endif

ROUTE_THREADS ?= 8
views_dir := $(abspath build/views)
stage_run = env $(stage_env) VIEWS_DIR=$(views_dir) $(OPENROAD) -threads $(1) -exit -no_init -no_splash
sdc_files := constraints/lanark_atx.func.sdc constraints/lanark_atx.common.sdc
stage_helpers := flow/scripts/corners.tcl flow/scripts/clock_report.tcl flow/scripts/forwarded_clock.tcl \
	flow/scripts/stage_report.tcl
cts_inputs := $(flow_dir)/3_place.odb flow/scripts/scan_stitch.tcl flow/scripts/ports.tcl flow/scripts/cts.tcl \
	flow/scripts/shift.tcl flow/scripts/clock_tree.tcl $(stage_helpers) $(sdc_files) constraints/lanark_atx.shift.sdc
route_inputs := $(flow_dir)/4_cts.odb flow/scripts/route.tcl $(stage_helpers) $(sdc_files)
finish_inputs := $(flow_dir)/5_route.odb flow/scripts/finish.tcl flow/scripts/stream.tcl $(stage_helpers) $(sdc_files)
eco_inputs := $(stamps)/finish flow/scripts/eco.tcl flow/scripts/eco_branches.tcl flow/scripts/clock_tree.tcl flow/scripts/stream.tcl $(stage_helpers) $(sdc_files) \
	constraints/lanark_atx.shift.sdc
vt_inputs := $(stamps)/eco flow/scripts/vt_swap.tcl flow/scripts/corners.tcl flow/scripts/stream.tcl $(stage_helpers) $(sdc_files)
views_inputs := $(stamps)/vt flow/scripts/views.tcl flow/scripts/corners.tcl $(sdc_files) constraints/lanark_atx.shift.sdc \
	scripts/view_liberty.py scripts/view_abstract.py scripts/handoff_sdc.py scripts/clock_means.tcl
final_outputs := $(flow_dir)/6_final.odb $(flow_dir)/6_final.gds $(flow_dir)/6_final.v $(flow_dir)/6_final.spef
view_outputs := $(foreach corner,ss tt ff,$(views_dir)/lanark_atx_$(corner).lib $(views_dir)/lanark_atx_$(corner).spef) \
	$(views_dir)/lanark_atx.lef $(views_dir)/lanark_atx.v $(views_dir)/lanark_atx.gds \
	$(views_dir)/lanark_atx.func.sdc $(views_dir)/lanark_atx.shift.sdc

.PHONY: cts route finish eco vt views

cts: place
	@if $(PYTHON) flow/stamp.py fresh $(stamps)/cts --outputs $(flow_dir)/4_cts.odb \
		--inputs $(cts_inputs); then echo "cts: up to date"; else \
		$(call stage_run,$(THREADS)) flow/scripts/cts.tcl > $(flow_dir)/reports/cts.log 2>&1 || { tail -40 $(flow_dir)/reports/cts.log; exit 1; } ; \
		$(call stage_run,$(THREADS)) flow/scripts/shift.tcl > $(flow_dir)/reports/shift.log 2>&1 || { tail -40 $(flow_dir)/reports/shift.log; exit 1; } ; \
		$(PYTHON) flow/stamp.py record $(stamps)/cts --inputs $(cts_inputs); fi

route: cts
	@if $(PYTHON) flow/stamp.py fresh $(stamps)/route --outputs $(flow_dir)/5_route.odb \
		--settings ROUTE_THREADS=$(ROUTE_THREADS) --inputs $(route_inputs); then echo "route: up to date"; else \
		$(call stage_run,$(ROUTE_THREADS)) flow/scripts/route.tcl > $(flow_dir)/reports/route.log 2>&1 || { tail -40 $(flow_dir)/reports/route.log; exit 1; } ; \
		$(PYTHON) flow/stamp.py record $(stamps)/route --settings ROUTE_THREADS=$(ROUTE_THREADS) --inputs $(route_inputs); fi

finish: route
	@if $(PYTHON) flow/stamp.py fresh $(stamps)/finish --outputs $(final_outputs) \
		--inputs $(finish_inputs); then echo "finish: up to date"; else \
		$(call stage_run,$(THREADS)) flow/scripts/finish.tcl > $(flow_dir)/reports/finish.log 2>&1 || { tail -40 $(flow_dir)/reports/finish.log; exit 1; } ; \
		cp $(flow_dir)/6_final.odb $(flow_dir)/6_finish.odb && cp $(flow_dir)/6_final.spef $(flow_dir)/6_finish.spef || exit 1; \
		$(PYTHON) flow/stamp.py record $(stamps)/finish --inputs $(finish_inputs); fi

# The ECO rewrites the final database in place, so it follows the finish stamp rather than the files, and each
# time it runs it starts from the finishing stage's copy (6_finish.odb and its extraction), so that an ECO that
# was stopped or is run again begins from the same database.
eco: finish
	@if $(PYTHON) flow/stamp.py fresh $(stamps)/eco --outputs $(final_outputs) \
		--settings ROUTE_THREADS=$(ROUTE_THREADS) --inputs $(eco_inputs); then echo "eco: up to date"; else \
		cp $(flow_dir)/6_finish.odb $(flow_dir)/6_final.odb && cp $(flow_dir)/6_finish.spef $(flow_dir)/6_final.spef || \
			{ echo "eco: no copy of the finishing stage's database; remove $(stamps)/finish and run again"; exit 1; }; \
		for mode in func settle shift trim; do \
			ECO_MODE=$$mode $(call stage_run,$(ROUTE_THREADS)) flow/scripts/eco.tcl > $(flow_dir)/reports/eco_$$mode.log 2>&1 || { tail -40 $(flow_dir)/reports/eco_$$mode.log; exit 1; } ; \
		done && \
		$(PYTHON) flow/stamp.py record $(stamps)/eco --settings ROUTE_THREADS=$(ROUTE_THREADS) --inputs $(eco_inputs); fi

# The threshold round starts from the ECO's own database, which is copied to 6_eco.odb whenever the ECO's
# stamp differs from the one that the copy was taken after.
vt: eco
	@if $(PYTHON) flow/stamp.py fresh $(stamps)/vt --outputs $(final_outputs) $(flow_dir)/6_eco.odb \
		--inputs $(vt_inputs); then echo "vt: up to date"; else \
		if ! cmp -s $(stamps)/eco $(stamps)/vt_base; then \
			cp $(flow_dir)/6_final.odb $(flow_dir)/6_eco.odb && cp $(stamps)/eco $(stamps)/vt_base || exit 1; fi; \
		$(call stage_run,$(THREADS)) flow/scripts/vt_swap.tcl > $(flow_dir)/reports/vt.log 2>&1 || { tail -40 $(flow_dir)/reports/vt.log; exit 1; } ; \
		$(PYTHON) flow/stamp.py record $(stamps)/vt --inputs $(vt_inputs); fi

# one session a corner, so that no view takes another corner's delays
views: vt
	@if $(PYTHON) flow/stamp.py fresh $(stamps)/views --outputs $(view_outputs) \
		--inputs $(views_inputs); then echo "views: up to date"; else \
		for corner in ss tt ff; do \
			VIEW_CORNER=$$corner $(call stage_run,$(THREADS)) flow/scripts/views.tcl > $(flow_dir)/reports/views_$$corner.log 2>&1 || { tail -40 $(flow_dir)/reports/views_$$corner.log; exit 1; } ; \
		done && \
		$(PYTHON) flow/stamp.py record $(stamps)/views --inputs $(views_inputs); fi
