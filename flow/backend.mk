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
		$(call final_copy,$(flow_dir)/6_final,$(flow_dir)/6_finish); \
		$(PYTHON) flow/stamp.py record $(stamps)/finish --inputs $(finish_inputs); fi

# The ECO's four rounds each rewrite the final database in place. Each round starts from a copy of the previous
# round's result (of the finishing stage's, for the first), leaves a copy of its own (6_eco_ROUND.*) and records a
# stamp of its own, so that an ECO that was stopped goes on after the last round that ended, and one that is run
# again never starts from a database that it has already changed. The shift round reads the settling round's
# list of critical nets, which therefore counts among that round's outputs.
eco_rounds := func settle shift trim
final_copy = for ext in odb spef gds v; do cp $(1).$$ext $(2).$$ext || exit 1; done
eco: finish
	@if $(PYTHON) flow/stamp.py fresh $(stamps)/eco --outputs $(final_outputs) \
		--settings ROUTE_THREADS=$(ROUTE_THREADS) --inputs $(eco_inputs); then echo "eco: up to date"; else \
		previous=$(stamps)/finish; base=$(flow_dir)/6_finish; \
		for mode in $(eco_rounds); do \
			extra=; if [ $$mode = settle ]; then extra=$(flow_dir)/reports/eco_settle_critical_nets.txt; fi; \
			if $(PYTHON) flow/stamp.py fresh $(stamps)/eco_$$mode --outputs $(foreach ext,odb spef gds v,$(flow_dir)/6_eco_$$mode.$(ext)) $$extra \
				--settings ROUTE_THREADS=$(ROUTE_THREADS) --inputs $$previous $(eco_inputs); then echo "eco $$mode: up to date"; else \
				$(call final_copy,$$base,$(flow_dir)/6_final); \
				ECO_MODE=$$mode $(call stage_run,$(ROUTE_THREADS)) flow/scripts/eco.tcl > $(flow_dir)/reports/eco_$$mode.log 2>&1 || { tail -40 $(flow_dir)/reports/eco_$$mode.log; exit 1; } ; \
				$(call final_copy,$(flow_dir)/6_final,$(flow_dir)/6_eco_$$mode); \
				$(PYTHON) flow/stamp.py record $(stamps)/eco_$$mode --settings ROUTE_THREADS=$(ROUTE_THREADS) --inputs $$previous $(eco_inputs); fi; \
			previous=$(stamps)/eco_$$mode; base=$(flow_dir)/6_eco_$$mode; \
		done; \
		$(call final_copy,$$base,$(flow_dir)/6_final); \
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
