# run from the repository root: make place (the Makefile includes this file)

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
OPENROAD ?= openroad
THREADS ?= 4

flow_dir := $(abspath build/flow)
stamps := $(flow_dir)/stamps
flow_orfs_work := $(flow_dir)/orfs
flow_orfs_results := $(flow_orfs_work)/results/asap7/lanark_atx/base

# synthesis
DESIGN_FILES ?= $(shell $(PYTHON) -c "import json; print(' '.join(f for f in json.load(open('design.json'))['files'] if f.startswith('rtl/')))" 2>/dev/null)
VERILOG_FILES ?= $(abspath $(DESIGN_FILES))
SYNTH_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
flow_synth_inputs := $(VERILOG_FILES) flow/config.mk
flow_synth_settings := $(SYNTH_DONT_USE) $(FLOW_HOME)

flow_orfs := env -u MAKEFLAGS -u MFLAGS TMPDIR=/tmp $(MAKE) -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(flow_orfs_work) FLOW_VARIANT=base \
	VERILOG_FILES="$(VERILOG_FILES)" DONT_USE_CELLS="$(SYNTH_DONT_USE)" NUM_CORES=$(THREADS)

# own stages
SCAN_SWAP ?= 1
stage_env := FLOW_DIR=$(flow_dir) FLOW_HOME=$(FLOW_HOME) PROJECT_ROOT=$(CURDIR) SCAN_SWAP=$(SCAN_SWAP) THREADS=$(THREADS)
flow_openroad := env $(stage_env) $(OPENROAD) -threads $(THREADS) -exit -no_init -no_splash
flow_floorplan_inputs := $(flow_dir)/1_synth.v flow/scripts/libraries.tcl flow/scripts/floorplan.tcl \
	flow/scripts/scan_swap.tcl flow/scripts/macros.tcl flow/scripts/pins.tcl flow/scripts/power.tcl flow/floorplan.json
flow_place_inputs := $(flow_dir)/2_floorplan.odb flow/scripts/libraries.tcl flow/scripts/place.tcl flow/scripts/timing_report.tcl \
	flow/scripts/place_image.tcl flow/scripts/place_image.py \
	constraints/lanark_atx.func.sdc constraints/lanark_atx.common.sdc

.PHONY: synth floorplan place check-floorplan

synth:
	@mkdir -p $(flow_dir)/reports
	@if [ -z "$(strip $(VERILOG_FILES))" ]; then echo "synth: no RTL files (design.json files, or VERILOG_FILES)"; exit 1; fi
	@if $(PYTHON) flow/stamp.py fresh $(stamps)/synth --outputs $(flow_dir)/1_synth.v \
		--settings '$(flow_synth_settings)' --inputs $(flow_synth_inputs); then echo "synth: up to date"; else \
		rm -rf $(flow_orfs_results) && \
		$(flow_orfs) $(flow_orfs_results)/1_2_yosys.v > $(flow_dir)/reports/synth.log 2>&1 || { tail -40 $(flow_dir)/reports/synth.log; exit 1; } ; \
		cp $(flow_orfs_results)/1_2_yosys.v $(flow_dir)/1_synth.v && \
		cp $(flow_orfs_work)/reports/asap7/lanark_atx/base/synth_stat.txt $(flow_dir)/reports/synth_stat.txt && \
		$(PYTHON) flow/stamp.py record $(stamps)/synth --settings '$(flow_synth_settings)' --inputs $(flow_synth_inputs); fi

floorplan: synth
	@if $(PYTHON) flow/stamp.py fresh $(stamps)/floorplan --outputs $(flow_dir)/2_floorplan.odb \
		--settings SCAN_SWAP=$(SCAN_SWAP) --inputs $(flow_floorplan_inputs); then echo "floorplan: up to date"; else \
		$(flow_openroad) flow/scripts/floorplan.tcl > $(flow_dir)/reports/floorplan.log 2>&1 || { tail -40 $(flow_dir)/reports/floorplan.log; exit 1; } ; \
		$(PYTHON) flow/stamp.py record $(stamps)/floorplan --settings SCAN_SWAP=$(SCAN_SWAP) --inputs $(flow_floorplan_inputs); fi

place: floorplan
	@if $(PYTHON) flow/stamp.py fresh $(stamps)/place --outputs $(flow_dir)/3_place.odb \
		--inputs $(flow_place_inputs); then echo "place: up to date"; else \
		$(flow_openroad) flow/scripts/place.tcl > $(flow_dir)/reports/place.log 2>&1 || { tail -40 $(flow_dir)/reports/place.log; exit 1; } ; \
		$(flow_openroad) flow/scripts/place_image.tcl > $(flow_dir)/reports/place_image.log 2>&1 && \
		klayout -zz -r flow/scripts/place_image.py -rd boxes=$(flow_dir)/reports/place_boxes.txt \
			-rd image=$(flow_dir)/reports/place.png >> $(flow_dir)/reports/place_image.log 2>&1 && \
		$(PYTHON) flow/stamp.py record $(stamps)/place --inputs $(flow_place_inputs); fi

check-floorplan: place
	env $(stage_env) $(OPENROAD) -exit -no_init -no_splash -python scripts/check_floorplan.py \
		--floorplan $(flow_dir)/2_floorplan.odb --placed $(flow_dir)/3_place.odb --settings flow/floorplan.json

# unit map of the placed design with the core_clk trunk from the clock tree stage; kept out of the stages' inputs
PICTURE ?= runs/run20_units.png
PICTURE_RUN ?= run 20
PICTURE_SHAPES ?= $(flow_dir)/reports/unit_map.txt

.PHONY: picture
picture:
	env FLOW_HOME=$(FLOW_HOME) $(OPENROAD) -threads 1 -exit -no_init -no_splash -python flow/scripts/unit_map.py \
		--placed $(flow_dir)/3_place.odb --tree $(flow_dir)/4_cts.odb --output $(PICTURE_SHAPES)
	klayout -zz -r flow/scripts/unit_map_image.py -rd shapes=$(PICTURE_SHAPES) -rd image=$(PICTURE) \
		-rd caption="$(PICTURE_RUN): placed cells by unit (odd lanes darker), core_clk trunk after the clock tree stage"
