# Hawaiite-BGD implementation
include flow/config.mk

SHELL    := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
export TMPDIR := /tmp
export TERM ?= xterm
export QT_QPA_PLATFORM := offscreen

YOSYS    := yosys
OPENROAD := openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit
RTL      := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: all synth floorplan pdn global_place place cts global_route route eco signoff flow-ci check-constraints check-floorplan check-floorplan-bad \
        early FORCE
all: final

synth: $(FLOW_DIR)/synth.v
floorplan: $(FLOW_DIR)/floorplan.odb
pdn: $(FLOW_DIR)/pdn.odb
global_place: $(FLOW_DIR)/global_place.odb
scan: $(FLOW_DIR)/scan.odb
place: $(FLOW_DIR)/place.odb

# Content stamps
# A stage's stamp holds the md5 sums of its input files and the values of its settings. It is rewritten
# only when that content changes, so a stage reruns on a change of content and never on a newer date.
define stamp
	@mkdir -p $(@D)
	@md5sum $(1) > $@.new
	@$(foreach name,$(2),echo '$(name)=$($(name))' >> $@.new;)
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F) changed"; fi
endef

COMMON_SETTINGS := DESIGN_NAME PLATFORM_DIR FLOW_THREADS TECH_LEF CELL_LEFS MACRO_LEFS MACRO_LIBS SLOW_LIBS FAST_LIBS
SYNTH_SETTINGS  := DESIGN_NAME SLOW_LIBS MACRO_LIBS SLOW_SEQ_LIB SYNTH_PERIOD_PS SYNTH_DONT_USE SYNTH_ADDER_MAP \
                   SYNTH_ABC_SCRIPT SYNTH_LCU_MAP SYNTH_VT_TAGS TIEHI_CELL TIELO_CELL DRIVER_CELL
FLOORPLAN_SETTINGS := $(COMMON_SETTINGS) DIE_WIDTH DIE_HEIGHT CORE_MARGIN PLACE_SITE CARRIER_STRIP PAIR_CHANNEL \
                   BANK_PATTERN STATIC_PATTERN MACRO_HALO TAP_CELL TAP_DISTANCE SCAN_FLOP PIN_LAYER_HOR \
                   PIN_LAYER_VER TIEHI_CELL TIELO_CELL
PDN_SETTINGS    := $(COMMON_SETTINGS) MACRO_HALO MACRO_NAMES GRID_STITCH_LAYER GRID_STITCH_WIDTH \
                   GRID_STITCH_PITCH GRID_M8_WIDTH GRID_M9_WIDTH GRID_MESH_PITCH \
                   MACRO_GRID_PITCH
PLACE_SETTINGS  := $(COMMON_SETTINGS) ROUTING_LAYERS CLOCK_LAYERS PLACE_DENSITY CHANNEL_WIDTH_MAX \
                   ROUTING_ADJUSTMENT SETUP_MARGIN_PS DONT_USE

# Run-time Liberty
$(LIB_DIR)/%.lib:
	@mkdir -p $(@D)
	@if [ -f $(PLATFORM_DIR)/lib/NLDM/$*.lib.gz ]; then zcat $(PLATFORM_DIR)/lib/NLDM/$*.lib.gz > $@.tmp; \
	else cp $(PLATFORM_DIR)/lib/NLDM/$*.lib $@.tmp; fi && mv $@.tmp $@

LIBERTY := $(sort $(SLOW_LIBS) $(FAST_LIBS))

# Synthesis
$(FLOW_DIR)/synth.stamp: FORCE
	$(call stamp,design.json $(RTL) flow/synth.tcl,$(SYNTH_SETTINGS))

$(FLOW_DIR)/synth.v: $(FLOW_DIR)/synth.stamp | $(LIBERTY)
	@echo "synth: $(DESIGN_NAME)"
	@time $(YOSYS) -c flow/synth.tcl > $(FLOW_DIR)/synth.log 2>&1 || { tail -20 $(FLOW_DIR)/synth.log; exit 1; }

# Floorplan
$(FLOW_DIR)/floorplan.stamp: $(FLOW_DIR)/synth.v FORCE
	$(call stamp,$< flow/floorplan.tcl flow/common.tcl $(SDC_FUNC),$(FLOORPLAN_SETTINGS))

$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.stamp | $(LIBERTY)
	@echo "floorplan"
	@time $(OPENROAD) flow/floorplan.tcl > $(FLOW_DIR)/floorplan.log 2>&1 || { tail -20 $(FLOW_DIR)/floorplan.log; exit 1; }

# Power grid
$(FLOW_DIR)/pdn.stamp: $(FLOW_DIR)/floorplan.odb FORCE
	$(call stamp,$< flow/pdn.tcl flow/common.tcl,$(PDN_SETTINGS))

$(FLOW_DIR)/pdn.odb: $(FLOW_DIR)/pdn.stamp | $(LIBERTY)
	@echo "pdn"
	@time $(OPENROAD) flow/pdn.tcl > $(FLOW_DIR)/pdn.log 2>&1 || { tail -20 $(FLOW_DIR)/pdn.log; exit 1; }

# Placement
$(FLOW_DIR)/global_place.stamp: $(FLOW_DIR)/pdn.odb FORCE
	$(call stamp,$< flow/global_place.tcl flow/common.tcl $(SDC_FUNC),$(PLACE_SETTINGS))

$(FLOW_DIR)/global_place.odb: $(FLOW_DIR)/global_place.stamp | $(LIBERTY)
	@echo "global_place"
	@time $(OPENROAD) flow/global_place.tcl > $(FLOW_DIR)/global_place.log 2>&1 || { tail -20 $(FLOW_DIR)/global_place.log; exit 1; }

# Scan chains, stitched by location between global and detailed placement
SCAN_SETTINGS := DESIGN_NAME FLOW_THREADS DRIVER_CELL

$(FLOW_DIR)/scan.stamp: $(FLOW_DIR)/global_place.odb FORCE
	$(call stamp,$< flow/scan_stitch.tcl flow/common.tcl,$(SCAN_SETTINGS))

$(FLOW_DIR)/scan.odb: $(FLOW_DIR)/scan.stamp
	@echo "scan"
	@time $(OPENROAD) flow/scan_stitch.tcl > $(FLOW_DIR)/scan.log 2>&1 || { tail -20 $(FLOW_DIR)/scan.log; exit 1; }

$(FLOW_DIR)/scan_chains.rpt: $(FLOW_DIR)/scan.odb

$(FLOW_DIR)/place.stamp: $(FLOW_DIR)/scan.odb FORCE
	$(call stamp,$< flow/place.tcl flow/common.tcl $(SDC_FUNC),$(PLACE_SETTINGS) PLACE_IMAGE DIE_WIDTH DIE_HEIGHT)

$(FLOW_DIR)/place.odb: $(FLOW_DIR)/place.stamp | $(LIBERTY)
	@echo "place"
	@time $(OPENROAD) flow/place.tcl > $(FLOW_DIR)/place.log 2>&1 || { tail -20 $(FLOW_DIR)/place.log; exit 1; }

# Clock tree and routing
CTS_SETTINGS   := $(PLACE_SETTINGS) CLOCK_MUX_CELL CLOCK_ROOT_BUFFER CLOCK_GATE_CELL CTS_BUFFERS \
                  CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER MEMORY_CLOCK_BUFFER MEMORY_CLOCK_TAP_BUFFER MEMORY_CLOCK_BUFFER_PS \
                  MEMORY_CLOCK_WINDOW_PS MEMORY_CLOCK_REACH MEMORY_CLOCK_TRIALS HOLD_MARGIN_PS \
                  CLOCK_BUFFER_REACH CLOCK_SINK_REACH CLOCK_BALANCE_BUFFER CLOCK_BALANCE_BUFFER_PS SCAN_DELAY_CELL SCAN_DELAY_CELL_PS SHIFT_HOLD_MARGIN_PS SHIFT_PORT_MARGIN_PS SHIFT_SCAN_IN_MARGIN_PS SHIFT_PORT_DELAY_CELL MAX_WIRE_UM MEMORY_CLOCK_AIM_PS
ROUTE_SETTINGS := $(PLACE_SETTINGS) HOLD_MARGIN_PS FILL_CELLS ROUTE_THREADS GLOBAL_ROUTE_ADJUSTMENT \
                  GR_SETUP_MARGIN_PS GR_SLEW_MARGIN GR_FINAL_SLEW_MARGIN MAX_WIRE_UM MAX_FANOUT

cts: $(FLOW_DIR)/cts.odb
global_route: $(FLOW_DIR)/global_route.odb
route: $(FLOW_DIR)/route.odb

# Clock tree
$(FLOW_DIR)/cts.stamp: $(FLOW_DIR)/place.odb FORCE
	$(call stamp,$< flow/cts.tcl flow/shift_hold.tcl flow/flavour.tcl flow/clock_arrival.tcl flow/common.tcl $(SDC_FUNC) $(SDC_SHIFT) $(CLOCK_SCHEDULE),$(CTS_SETTINGS))

$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/cts.stamp | $(LIBERTY)
	@echo "cts"
	@time $(OPENROAD) flow/cts.tcl > $(FLOW_DIR)/cts.log 2>&1 || { tail -20 $(FLOW_DIR)/cts.log; exit 1; }
	@echo "cts: shift hold"
	@time $(OPENROAD) flow/shift_hold.tcl > $(FLOW_DIR)/shift_hold.log 2>&1 || { tail -20 $(FLOW_DIR)/shift_hold.log; exit 1; }

# Routing
$(FLOW_DIR)/global_route.stamp: $(FLOW_DIR)/cts.odb FORCE
	$(call stamp,$< flow/global_route.tcl flow/common.tcl flow/flavour.tcl flow/clock_arrival.tcl $(SDC_FUNC),$(ROUTE_SETTINGS))

$(FLOW_DIR)/global_route.odb: $(FLOW_DIR)/global_route.stamp | $(LIBERTY)
	@echo "global_route"
	@time $(OPENROAD) flow/global_route.tcl > $(FLOW_DIR)/global_route.log 2>&1 || { tail -20 $(FLOW_DIR)/global_route.log; exit 1; }

$(FLOW_DIR)/route.stamp: $(FLOW_DIR)/global_route.odb FORCE
	$(call stamp,$< flow/detail_route.tcl flow/common.tcl $(SDC_FUNC),$(ROUTE_SETTINGS))

$(FLOW_DIR)/route.odb: $(FLOW_DIR)/route.stamp | $(LIBERTY)
	@echo "route"
	@time $(OPENROAD) flow/detail_route.tcl > $(FLOW_DIR)/route.log 2>&1 || { tail -20 $(FLOW_DIR)/route.log; exit 1; }

# Timing ECO on the routed database
ECO_SETTINGS := $(ROUTE_SETTINGS) ECO_HOLD_MARGIN_PS ECO_SLEW_MARGIN ECO_MEMORY_WINDOW_PS ECO_MEMORY_TAP_REACH_UM ECO_METAL \
                ECO_WIRE_CAP_FF_PER_UM

eco: $(FLOW_DIR)/eco.odb

$(FLOW_DIR)/eco.stamp: $(FLOW_DIR)/route.odb FORCE
	$(call stamp,$< $(FLOW_DIR)/route.spef flow/eco.tcl flow/extract.tcl flow/common.tcl flow/flavour.tcl flow/clock_arrival.tcl $(SDC_FUNC) $(CLOCK_SCHEDULE),$(ECO_SETTINGS))

$(FLOW_DIR)/eco.odb $(FLOW_DIR)/eco.spef &: $(FLOW_DIR)/eco.stamp | $(LIBERTY)
	@echo "eco"
	@time $(OPENROAD) flow/eco.tcl > $(FLOW_DIR)/eco.log 2>&1 || { tail -20 $(FLOW_DIR)/eco.log; exit 1; }

# Final database and GDS
.PHONY: final views read-back gds-bad
GDS_SETTINGS := DESIGN_NAME KLAYOUT_TECH TECH_LEF CELL_LEFS MACRO_LEFS MACRO_NAMES CELL_GDS

final: $(FLOW_DIR)/final.gds

$(FLOW_DIR)/final.stamp: $(FLOW_DIR)/eco.odb FORCE
	$(call stamp,$< flow/final.tcl,DESIGN_NAME ROUTE_IMAGE DIE_WIDTH DIE_HEIGHT)

$(FLOW_DIR)/final.odb $(FLOW_DIR)/final.def &: $(FLOW_DIR)/final.stamp
	@echo "final"
	@time $(OPENROAD) flow/final.tcl > $(FLOW_DIR)/final.log 2>&1 || { tail -20 $(FLOW_DIR)/final.log; exit 1; }

$(FLOW_DIR)/gds.stamp: $(FLOW_DIR)/final.def FORCE
	$(call stamp,$< flow/stream_gds.py,$(GDS_SETTINGS))

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/gds.stamp
	@echo "gds"
	@time $(PYTHON_EXE) flow/stream_gds.py --def $(FLOW_DIR)/final.def --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) --black-box $(MACRO_NAMES) \
	  --top $(DESIGN_NAME) --out $@ > $(FLOW_DIR)/gds.log 2>&1 || { tail -20 $(FLOW_DIR)/gds.log; exit 1; }
	@sed -n '/^GDS /,$$p' $(FLOW_DIR)/gds.log

# A merge without the LVT cell layouts must fail, name the missing cells and leave no GDS behind.
gds-bad: $(FLOW_DIR)/final.def
	@if $(PYTHON_EXE) flow/stream_gds.py --def $< --tech $(KLAYOUT_TECH) --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	  --gds $(filter-out %_28_L_220121a.gds,$(CELL_GDS)) --black-box $(MACRO_NAMES) --top $(DESIGN_NAME) \
	  --out $(FLOW_DIR)/gds_bad.gds > $(FLOW_DIR)/gds_bad.log 2>&1; then \
	  echo "a merge without the LVT cells passed"; exit 1; fi
	@grep -q "^ERROR [0-9]* cells have no layout" $(FLOW_DIR)/gds_bad.log
	@grep -q "^  missing cells .*_ASAP7_75t_L" $(FLOW_DIR)/gds_bad.log
	@[ ! -e $(FLOW_DIR)/gds_bad.gds ]
	@grep "^ERROR" $(FLOW_DIR)/gds_bad.log
	@echo "the missing LVT cells were detected"

# Hand-off views
# Each corner's parasitics and timing model come from a session with that corner alone. The mode SDCs are
# written after both corners' parasitics, since their port budgets refer to the extracted clock arrival.
VIEW_CORNERS   := slow fast
VIEW_MODES     := func shift
VIEWS_SETTINGS := DESIGN_NAME FLOW_THREADS MACRO_LIBS SLOW_LIBS FAST_LIBS RCX_RULES
VIEW_FILES     := $(addprefix $(VIEWS_DIR)/$(DESIGN_NAME),.gds .lef .v $(VIEW_CORNERS:%=_%.lib) \
                  $(VIEW_CORNERS:%=_%.spef) $(VIEW_MODES:%=_%.sdc))
STA            := sta -no_init -no_splash -threads $(FLOW_THREADS) -exit

.PHONY: views-bad
views: $(VIEW_FILES) read-back

$(VIEWS_DIR)/$(DESIGN_NAME).gds: $(FLOW_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(FLOW_DIR)/views_abstract.stamp: $(FLOW_DIR)/final.odb FORCE
	$(call stamp,$< flow/views.tcl,DESIGN_NAME VIEWS_DIR)

$(VIEWS_DIR)/$(DESIGN_NAME).lef $(VIEWS_DIR)/$(DESIGN_NAME).v &: $(FLOW_DIR)/views_abstract.stamp
	@echo "views: abstract and netlist"
	@mkdir -p $(VIEWS_DIR)
	@time $(OPENROAD) flow/views.tcl > $(FLOW_DIR)/views_abstract.log 2>&1 || { tail -20 $(FLOW_DIR)/views_abstract.log; exit 1; }

$(VIEW_CORNERS:%=$(FLOW_DIR)/views_%.stamp): $(FLOW_DIR)/views_%.stamp: $(FLOW_DIR)/final.odb FORCE
	$(call stamp,$< flow/views_corner.tcl flow/common.tcl $(SDC_VIEWS) $(SDC_FUNC),$(VIEWS_SETTINGS) VIEWS_DIR)

$(VIEWS_DIR)/$(DESIGN_NAME)_%.lib $(VIEWS_DIR)/$(DESIGN_NAME)_%.spef: $(FLOW_DIR)/views_%.stamp | $(LIBERTY)
	@echo "views: $* corner"
	@mkdir -p $(VIEWS_DIR)
	@time VIEW_CORNER=$* $(OPENROAD) flow/views_corner.tcl > $(FLOW_DIR)/views_$*.log 2>&1 || { tail -20 $(FLOW_DIR)/views_$*.log; exit 1; }
	@grep -E "^Views $*:" $(FLOW_DIR)/views_$*.log

$(VIEW_MODES:%=$(FLOW_DIR)/views_%.stamp): $(FLOW_DIR)/views_%.stamp: $(FLOW_DIR)/final.odb \
    $(VIEW_CORNERS:%=$(VIEWS_DIR)/$(DESIGN_NAME)_%.spef) FORCE
	$(call stamp,$(filter-out FORCE,$^) flow/views_mode.tcl flow/common.tcl $(SDC_FUNC) $(SDC_SHIFT),$(VIEWS_SETTINGS) VIEWS_DIR)

$(VIEWS_DIR)/$(DESIGN_NAME)_%.sdc: $(FLOW_DIR)/views_%.stamp | $(LIBERTY)
	@echo "views: $* mode"
	@time VIEW_MODE=$* $(OPENROAD) flow/views_mode.tcl > $(FLOW_DIR)/views_$*.log 2>&1 || { tail -20 $(FLOW_DIR)/views_$*.log; exit 1; }

# Read-back
# Each view is read once by the tool that takes it: the netlist linked against the kit in OpenROAD, the
# abstract as a macro in a wrapper, and the Liberty, SPEF and SDC in OpenSTA at each corner. A session passes
# only with its PASS line, and a warning while a view is read fails it.
READ_BACK_LAYOUT := $(FLOW_DIR)/read_back_netlist.log $(FLOW_DIR)/read_back_abstract.log
READ_BACK_TIMING := $(foreach corner,$(VIEW_CORNERS),$(foreach view,liberty $(VIEW_MODES), \
                    $(FLOW_DIR)/read_back_$(corner)_$(view).log))

read-back: $(READ_BACK_LAYOUT) $(READ_BACK_TIMING)

$(READ_BACK_LAYOUT): $(FLOW_DIR)/read_back_%.log: $(VIEWS_DIR)/$(DESIGN_NAME).lef $(VIEWS_DIR)/$(DESIGN_NAME).v \
    scripts/read_back_layout.tcl scripts/view_wrapper.tcl | $(LIBERTY)
	@READ_BACK_VIEW=$* $(OPENROAD) scripts/read_back_layout.tcl > $@.tmp 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL|  )" $@.tmp || tail -5 $@.tmp; \
	[ $$status -eq 0 ] && grep -q "^PASS read-back $*:" $@.tmp && mv $@.tmp $@

$(READ_BACK_TIMING): $(FLOW_DIR)/read_back_%.log: $(VIEW_FILES) scripts/read_back_timing.tcl scripts/view_wrapper.tcl \
    | $(LIBERTY)
	@VIEW_CORNER=$(firstword $(subst _, ,$*)) READ_BACK_VIEW=$(lastword $(subst _, ,$*)) \
	  $(STA) scripts/read_back_timing.tcl > $@.tmp 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL|SPEF|Read-back)" $@.tmp || tail -5 $@.tmp; \
	[ $$status -eq 0 ] && grep -q "^PASS read-back $(subst _, ,$*)" $@.tmp && mv $@.tmp $@

# Read-back of faulty views, made from the good ones: the first half of the slow SPEF, the netlist with one
# buffer renamed to a cell that the kit lacks, and the abstract with M9 blocked over the whole outline as
# write_abstract_lef leaves it. Each read-back must fail on its own fault.
VIEWS_BAD := $(FLOW_DIR)/views_bad

views-bad: $(VIEW_FILES) | $(LIBERTY)
	@mkdir -p $(VIEWS_BAD)
	@spef=$(VIEWS_DIR)/$(DESIGN_NAME)_slow.spef; head -c $$(( $$(stat -c %s $$spef) / 2 )) $$spef > $(VIEWS_BAD)/half.spef
	@sed '0,/^ BUFx2_ASAP7_75t_L /s// BUFx2_ASAP7_75t_UNKNOWN /' $(VIEWS_DIR)/$(DESIGN_NAME).v > $(VIEWS_BAD)/unknown_cell.v
	@grep -q BUFx2_ASAP7_75t_UNKNOWN $(VIEWS_BAD)/unknown_cell.v
	@sed '/^  OBS/,/^  END/{/LAYER M9 ;/{n;s/RECT .*/RECT  0.000 0.000 $(DIE_WIDTH) $(DIE_HEIGHT) ;/}}' \
	  $(VIEWS_DIR)/$(DESIGN_NAME).lef > $(VIEWS_BAD)/m9_blocked.lef
	@if VIEW_CORNER=slow READ_BACK_VIEW=func READ_BACK_SPEF=$(VIEWS_BAD)/half.spef $(STA) scripts/read_back_timing.tcl \
	  > $(VIEWS_BAD)/half_spef.log 2>&1; then echo "the truncated SPEF passed"; exit 1; fi
	@grep "^FAIL read-back slow func: $(VIEWS_BAD)/half.spef" $(VIEWS_BAD)/half_spef.log
	@if READ_BACK_VIEW=netlist READ_BACK_NETLIST=$(VIEWS_BAD)/unknown_cell.v $(OPENROAD) scripts/read_back_layout.tcl \
	  > $(VIEWS_BAD)/unknown_cell.log 2>&1; then echo "the netlist with an unknown cell passed"; exit 1; fi
	@grep -q "master BUFx2_ASAP7_75t_UNKNOWN not found" $(VIEWS_BAD)/unknown_cell.log
	@grep "^FAIL read-back netlist: $(VIEWS_BAD)/unknown_cell.v" $(VIEWS_BAD)/unknown_cell.log
	@if READ_BACK_VIEW=abstract READ_BACK_LEF=$(VIEWS_BAD)/m9_blocked.lef $(OPENROAD) scripts/read_back_layout.tcl \
	  > $(VIEWS_BAD)/m9_blocked.log 2>&1; then echo "the abstract with M9 blocked passed"; exit 1; fi
	@grep -q "^  an M9 obstruction covers VDD" $(VIEWS_BAD)/m9_blocked.log
	@grep "^FAIL read-back abstract" $(VIEWS_BAD)/m9_blocked.log
	@echo "the three faulty views were rejected"

# Checks
# check-constraints and check-floorplan hold a placed database (CHECK_STAGE) to the constraints and to the
# floorplan and scan targets. check-floorplan-bad shows that the floorplan check rejects a faulty layout.
export CHECK_STAGE ?= place

check-constraints: $(FLOW_DIR)/$(CHECK_STAGE).odb | $(LIBERTY)
	@for mode in func shift; do \
	  CHECK_MODE=$$mode $(OPENROAD) flow/check_constraints.tcl > $(FLOW_DIR)/check_constraints_$$mode.log 2>&1; \
	  status=$$?; tail -n 1 $(FLOW_DIR)/check_constraints_$$mode.log; [ $$status -eq 0 ] || exit 1; \
	done

check-floorplan: $(FLOW_DIR)/$(CHECK_STAGE).odb $(FLOW_DIR)/floorplan.odb
	CHECK_DESIGN=$< CHECK_START=$(FLOW_DIR)/floorplan.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | grep -E "^(PASS|FAIL|FLOORPLAN)"

BAD_FLOORPLAN_FAULTS := keepout_blockage keepout_layers keepout_cells keepout_wires macro_count macro_placement \
                        pin_sides layers scan_flops
check-floorplan-bad:
	@mkdir -p $(FLOW_DIR)
	@CHECK_DESIGN=tests/cases/floorplan_bad.def $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW_DIR)/check_floorplan_bad.log 2>&1; \
	status=$$?; grep -E "^FAIL" $(FLOW_DIR)/check_floorplan_bad.log; \
	[ $$status -ne 0 ] || { echo "the faulty floorplan passed"; exit 1; }; \
	for fault in $(BAD_FLOORPLAN_FAULTS); do \
	  grep -q "^FAIL $$fault:" $(FLOW_DIR)/check_floorplan_bad.log || { echo "not detected: $$fault"; exit 1; }; \
	done; echo "every planted fault was detected"

# Clock tree and cell targets on the routed database. check-clock measures each corner in a session of
# its own. The bad cases pass only when the check rejects a schedule that the tree misses, or a copy of the
# database with extra hold cells and SLVT.
.PHONY: check-clock check-clock-bad check-cells check-cells-bad
CHECK_DB   ?= $(FLOW_DIR)/route.odb
CHECK_SPEF ?= $(FLOW_DIR)/route.spef
CHECK_DIR  ?= $(FLOW_DIR)/checks

check-clock: $(CHECK_DB) $(CHECK_SPEF) | $(LIBERTY)
	@mkdir -p $(CHECK_DIR)
	@status=0; for corner in slow fast; do \
	  CHECK_CORNER=$$corner CHECK_DB=$(CHECK_DB) CHECK_SPEF="$(CHECK_SPEF)" CHECK_SCHEDULE=$(CLOCK_SCHEDULE) \
	    CHECK_REPORT=$(CHECK_DIR)/clock_$$corner.rpt $(OPENROAD) scripts/check_clock.tcl \
	    > $(CHECK_DIR)/clock_$$corner.log 2>&1 || status=1; \
	  grep -E "^(FAIL|INFO|CLOCK)" $(CHECK_DIR)/clock_$$corner.rpt || tail -5 $(CHECK_DIR)/clock_$$corner.log; \
	done; exit $$status

check-clock-bad: $(CHECK_DB) $(CHECK_SPEF) | $(LIBERTY)
	@mkdir -p $(CHECK_DIR)
	@for corner in slow fast; do \
	  CHECK_CORNER=$$corner CHECK_DB=$(CHECK_DB) CHECK_SPEF="$(CHECK_SPEF)" CHECK_SCHEDULE=tests/cases/schedule_bad.txt \
	    CHECK_REPORT=$(CHECK_DIR)/clock_bad_$$corner.rpt $(OPENROAD) scripts/check_clock.tcl \
	    > $(CHECK_DIR)/clock_bad_$$corner.log 2>&1; \
	  status=$$?; grep -E "^FAIL" $(CHECK_DIR)/clock_bad_$$corner.rpt; \
	  [ $$status -ne 0 ] || { echo "the unmet schedule passed at the $$corner corner"; exit 1; }; \
	  grep -q "^FAIL schedule_offsets:" $(CHECK_DIR)/clock_bad_$$corner.rpt || { echo "not detected: offset over 100 ps"; exit 1; }; \
	  grep -q "^FAIL schedule_miss:" $(CHECK_DIR)/clock_bad_$$corner.rpt || { echo "not detected: schedule miss"; exit 1; }; \
	done
	@awk '/^g_static/ && ($$NF > 15 || $$NF < -15) { wrong++ } END { exit wrong != 0 }' $(CHECK_DIR)/clock_bad_slow.rpt || \
	  { echo "the static chain misses its right slow offset"; exit 1; }
	@awk '/^g_static/ && ($$NF > 15 || $$NF < -15) { wrong++ } END { exit wrong != 2 }' $(CHECK_DIR)/clock_bad_fast.rpt || \
	  { echo "not detected: wrong fast offset of the static chain"; exit 1; }
	@echo "the offset over 100 ps, the schedule misses and the wrong fast offset were detected"

# Clock latency from each clock port to its registers, per corner and mode, and the schedule table made from
# these reports and those of check-clock, so schedule-table runs after both. SCHEDULE_RUN must name the run
# that the database comes from.
.PHONY: clock-latency schedule-table
SCHEDULE_TABLE  ?= doc/clock_schedule.rst
SCHEDULE_RUN    ?=
LATENCY_REPORTS := $(foreach corner,slow fast,$(foreach mode,func shift,$(CHECK_DIR)/latency_$(corner)_$(mode).rpt))

clock-latency: $(CHECK_DB) $(CHECK_SPEF) | $(LIBERTY)
	@mkdir -p $(CHECK_DIR)
	@for corner in slow fast; do for mode in func shift; do \
	  CHECK_CORNER=$$corner CHECK_MODE=$$mode CHECK_DB=$(CHECK_DB) CHECK_SPEF="$(CHECK_SPEF)" \
	    CHECK_REPORT=$(CHECK_DIR)/latency_$${corner}_$$mode.rpt $(OPENROAD) scripts/clock_latency.tcl \
	    > $(CHECK_DIR)/latency_$${corner}_$$mode.log 2>&1 || { tail -5 $(CHECK_DIR)/latency_$${corner}_$$mode.log; exit 1; }; \
	  grep "^LATENCY" $(CHECK_DIR)/latency_$${corner}_$$mode.rpt; \
	done; done

schedule-table: $(CHECK_DIR)/clock_slow.rpt $(CHECK_DIR)/clock_fast.rpt $(LATENCY_REPORTS)
	@$(PYTHON_EXE) scripts/schedule_table.py --run "$(SCHEDULE_RUN)" --clock $(CHECK_DIR)/clock_slow.rpt \
	  $(CHECK_DIR)/clock_fast.rpt --latency $(LATENCY_REPORTS) --out $(SCHEDULE_TABLE)
	@echo "schedule table of run $(SCHEDULE_RUN) in $(SCHEDULE_TABLE)"

# Pin table of the integration notes, read from the final database unless CHECK_DB is given on the command
# line or in the environment. PIN_TABLE_RUN must name the run that the database comes from. pin-table-bad
# passes only when the table rejects a port without a pin shape, a pin off the edge and a port of no
# interface, planted in the session's copy of the database.
.PHONY: pin-table pin-table-bad
PIN_TABLE     ?= doc/pin_table.rst
PIN_TABLE_RUN ?=
PIN_TABLE_DB  := $(if $(filter file,$(origin CHECK_DB)),$(FLOW_DIR)/final.odb,$(CHECK_DB))

pin-table: $(PIN_TABLE_DB)
	@[ -n "$(strip $(PIN_TABLE_RUN))" ] || { echo "PIN_TABLE_RUN must name the run of $<"; exit 1; }
	@mkdir -p $(CHECK_DIR)
	@CHECK_DB=$< PIN_TABLE=$(PIN_TABLE) PIN_TABLE_RUN="$(PIN_TABLE_RUN)" $(OPENROAD) scripts/pin_table.tcl \
	  > $(CHECK_DIR)/pin_table.log 2>&1; \
	status=$$?; grep -E "^(FAIL|PIN TABLE)" $(CHECK_DIR)/pin_table.log || tail -5 $(CHECK_DIR)/pin_table.log; exit $$status

pin-table-bad: $(PIN_TABLE_DB)
	@mkdir -p $(CHECK_DIR)
	@rm -f $(CHECK_DIR)/pin_table_bad.rst
	@if CHECK_DB=$< PIN_TABLE=$(CHECK_DIR)/pin_table_bad.rst PIN_TABLE_RUN=bad $(OPENROAD) tests/cases/pin_table_bad.tcl \
	  > $(CHECK_DIR)/pin_table_bad.log 2>&1; then echo "the faulty pins passed"; exit 1; fi
	@grep -E "^FAIL" $(CHECK_DIR)/pin_table_bad.log || { tail -5 $(CHECK_DIR)/pin_table_bad.log; exit 1; }
	@grep -q "^FAIL unplaced: .*eg_tlast" $(CHECK_DIR)/pin_table_bad.log || { echo "not detected: port without a pin"; exit 1; }
	@grep -q "^FAIL off_edge: .*car2_valid" $(CHECK_DIR)/pin_table_bad.log || { echo "not detected: pin off the edge"; exit 1; }
	@grep -q "^FAIL ungrouped: .*spare_in" $(CHECK_DIR)/pin_table_bad.log || { echo "not detected: port of no interface"; exit 1; }
	@[ ! -e $(CHECK_DIR)/pin_table_bad.rst ] || { echo "a table was written from the faulty pins"; exit 1; }
	@echo "the three planted faults were detected"

check-cells: $(CHECK_DB)
	@mkdir -p $(CHECK_DIR)
	@CHECK_DB=$< CHECK_REPORT=$(CHECK_DIR)/cells.rpt $(OPENROAD) scripts/check_cells.tcl > $(CHECK_DIR)/cells.log 2>&1; \
	status=$$?; grep -E "^(FAIL|CELL)" $(CHECK_DIR)/cells.rpt || tail -5 $(CHECK_DIR)/cells.log; exit $$status

check-cells-bad: $(CHECK_DB)
	@mkdir -p $(CHECK_DIR)
	@CHECK_DB=$< CHECK_BAD_DB=$(CHECK_DIR)/cells_bad.odb $(OPENROAD) tests/cases/make_cells_bad.tcl \
	  > $(CHECK_DIR)/make_cells_bad.log 2>&1 || { tail -5 $(CHECK_DIR)/make_cells_bad.log; exit 1; }
	@CHECK_DB=$(CHECK_DIR)/cells_bad.odb CHECK_REPORT=$(CHECK_DIR)/cells_bad.rpt $(OPENROAD) scripts/check_cells.tcl \
	  > $(CHECK_DIR)/cells_bad.log 2>&1; \
	status=$$?; grep -E "^FAIL" $(CHECK_DIR)/cells_bad.rpt; \
	[ $$status -ne 0 ] || { echo "the faulty database passed"; exit 1; }; \
	grep -q "^FAIL hold_buffers:" $(CHECK_DIR)/cells_bad.rpt || { echo "not detected: hold cells"; exit 1; }; \
	grep -q "^FAIL slvt:" $(CHECK_DIR)/cells_bad.rpt || { echo "not detected: SLVT share"; exit 1; }; \
	echo "both planted faults were detected"

# Placed standard cells per RTL unit. The count belongs to the placed database, so CHECK_DB is used only when
# it is given on the command line or in the environment. CHECK_RTL must hold the RTL that the database was
# built from. count-cells-bad passes only when the count rejects a missing database, and a copy of the
# database with a cell of no unit and an unplaced cell.
.PHONY: count-cells count-cells-bad
COUNT_DB  := $(if $(filter file,$(origin CHECK_DB)),$(FLOW_DIR)/place.odb,$(CHECK_DB))
CHECK_RTL ?= rtl

count-cells: $(COUNT_DB)
	@mkdir -p $(CHECK_DIR)
	@CHECK_DB=$< CHECK_RTL=$(CHECK_RTL) CHECK_REPORT=$(CHECK_DIR)/count_cells.rpt $(OPENROAD) scripts/count_cells.tcl \
	  > $(CHECK_DIR)/count_cells.log 2>&1; \
	status=$$?; sed -n '/^unit /,$$p' $(CHECK_DIR)/count_cells.rpt || tail -5 $(CHECK_DIR)/count_cells.log; exit $$status

count-cells-bad: $(COUNT_DB)
	@mkdir -p $(CHECK_DIR)
	@rm -f $(CHECK_DIR)/count_missing.odb
	@if CHECK_DB=$(CHECK_DIR)/count_missing.odb CHECK_REPORT=$(CHECK_DIR)/count_missing.rpt $(OPENROAD) \
	  scripts/count_cells.tcl > $(CHECK_DIR)/count_missing.log 2>&1; then echo "a missing database passed"; exit 1; fi
	@grep "^FAIL inputs:" $(CHECK_DIR)/count_missing.rpt
	@CHECK_DB=$< CHECK_BAD_DB=$(CHECK_DIR)/count_bad.odb $(OPENROAD) tests/cases/make_count_bad.tcl \
	  > $(CHECK_DIR)/make_count_bad.log 2>&1 || { tail -5 $(CHECK_DIR)/make_count_bad.log; exit 1; }
	@CHECK_DB=$(CHECK_DIR)/count_bad.odb CHECK_RTL=$(CHECK_RTL) CHECK_REPORT=$(CHECK_DIR)/count_bad.rpt \
	  $(OPENROAD) scripts/count_cells.tcl \
	  > $(CHECK_DIR)/count_bad.log 2>&1; \
	status=$$?; grep -E "^FAIL" $(CHECK_DIR)/count_bad.rpt; \
	[ $$status -ne 0 ] || { echo "the faulty database passed"; exit 1; }; \
	grep -q "^FAIL placed:" $(CHECK_DIR)/count_bad.rpt || { echo "not detected: unplaced cell"; exit 1; }; \
	grep -q "^FAIL units:" $(CHECK_DIR)/count_bad.rpt || { echo "not detected: cell of no unit"; exit 1; }; \
	grep -q "^FAIL total:" $(CHECK_DIR)/count_bad.rpt || { echo "not detected: table short of the database"; exit 1; }; \
	echo "the missing database and the planted faults were detected"

early: $(FLOW_DIR)/$(CHECK_STAGE).odb
	signoff run signoff/$(DESIGN_NAME).toml --early $< --out $(FLOW_DIR)/early

# Shift simulation through every chain, on the scan checkpoint or on a later database or netlist
DFT_DIR         := build/dft
SCAN_SIM_DESIGN ?= $(FLOW_DIR)/scan.odb
SCAN_SIM_REPORT ?= $(FLOW_DIR)/scan_chains.rpt

scan-sim: $(SCAN_SIM_DESIGN) $(SCAN_SIM_REPORT)
	scripts/scan_shift_sim.sh $(SCAN_SIM_DESIGN) $(SCAN_SIM_REPORT) $(DFT_DIR)/shift

scan-sim-bad: $(SCAN_SIM_DESIGN) $(SCAN_SIM_REPORT)
	@if scripts/scan_shift_sim.sh $(SCAN_SIM_DESIGN) tests/cases/scan_chains_missing.rpt $(DFT_DIR)/shift_missing; then \
	  echo "a report without chain 5 passed"; exit 1; fi
	@if scripts/scan_shift_sim.sh --break 3:100 $(SCAN_SIM_DESIGN) $(SCAN_SIM_REPORT) $(DFT_DIR)/shift_broken; then \
	  echo "a chain with a skipped flop passed"; exit 1; fi
	@grep -q '^chain 3: length [0-9]*, [0-9]* bits checked, [1-9]' $(DFT_DIR)/shift_broken/shift.log
	@echo "both faults were detected"

# Four-state reset check
xprop: $(FLOW_DIR)/synth.v
	scripts/xprop_reset.sh --netlist $< $(DFT_DIR)/xprop

xprop-bad: | $(LIBERTY)
	@if scripts/xprop_reset.sh --patch tests/cases/xprop_hreadyout_no_reset.patch $(DFT_DIR)/xprop_bad; then \
	  echo "the netlist without the hreadyout reset passed"; exit 1; fi
	@grep -q 'ahb_hreadyout is unknown' $(DFT_DIR)/xprop_bad/xprop.log
	@if scripts/xprop_reset.sh --patch tests/cases/reset_gate_egress.patch $(DFT_DIR)/xprop_gate_bad; then \
	  echo "the netlist without the eg_tvalid gate passed"; exit 1; fi
	@grep -q 'eg_tvalid is x while its reset is low' $(DFT_DIR)/xprop_gate_bad/xprop.log
	@echo "the missing reset and the missing gate were detected"

# Testbench failure cases: each patch breaks a copy of the RTL, and the named run must fail with the message
# given. The copy is built with the four-state check's memory models and the scan bench's cell models.
.PHONY: bench-bad
BENCH_BAD_DIR   ?= build/bench_bad
BENCH_BAD_CASES := reset_gate_egress reset_gate_carrier reset_gate_ahb reset_flush_wait reset_take_split \
                   reset_host_sync carrier_ready_throttled timeout_bit5 spacing_stuck ack_sync_short \
                   ahb_reset_request_okay ahb_reset_ack_okay restart_waits_open passed_slot_waits behind_half_space

bench-bad: $(BENCH_BAD_CASES:%=bench-bad-%)
	@echo "every planted fault was detected"

bench-bad-%: BENCH_BAD_TEST := resets
bench-bad-reset_gate_egress:       BENCH_BAD_SAYS := ERROR eg_tvalid 1
bench-bad-reset_gate_carrier:      BENCH_BAD_SAYS := ERROR car[0-3]_ready 1 .*after core_rst_n fell
bench-bad-reset_gate_ahb:          BENCH_BAD_SAYS := ERROR hreadyout 0 and hresp [01] while hresetn is low
bench-bad-reset_flush_wait:        BENCH_BAD_SAYS := ERROR car[0-3]_ready 1 .*before the core logic left reset
bench-bad-reset_take_split:        BENCH_BAD_SAYS := ERROR packet seq .*byte
bench-bad-reset_host_sync:         BENCH_BAD_SAYS := ERROR read of 0008 returned
bench-bad-carrier_ready_throttled: BENCH_BAD_SAYS := ERROR the carriers took
bench-bad-carrier_ready_throttled: BENCH_BAD_TEST := workload
bench-bad-timeout_bit5 bench-bad-spacing_stuck: BENCH_BAD_SAYS := ERROR TIMEOUT 4[56]: the fragment behind a gap left
bench-bad-timeout_bit5 bench-bad-spacing_stuck: BENCH_BAD_TEST := loss
bench-bad-ack_sync_short:          BENCH_BAD_SAYS := ERROR register .*waited 5 hclk cycles, expected 6
bench-bad-ack_sync_short:          BENCH_BAD_TEST := host
bench-bad-ahb_reset_request_okay bench-bad-ahb_reset_ack_okay: \
  BENCH_BAD_SAYS := ERROR register write ended .*OKAY although core_rst_n fell
bench-bad-ahb_reset_request_okay bench-bad-ahb_reset_ack_okay: BENCH_BAD_TEST := reset_sweep
bench-bad-restart_waits_open:      BENCH_BAD_SAYS := ERROR restart behind an open fragment: .* dropped late
bench-bad-restart_waits_open:      BENCH_BAD_TEST := restart_open
bench-bad-passed_slot_waits:       BENCH_BAD_SAYS := ERROR overrun beside an open fragment: .* was not delivered
bench-bad-passed_slot_waits:       BENCH_BAD_TEST := overrun_slot
bench-bad-behind_half_space:       BENCH_BAD_SAYS := ERROR CNT_LATE 3 and CNT_DUPLICATE [0-9]*, expected 4
bench-bad-behind_half_space:       BENCH_BAD_TEST := errors

bench-bad-%:
	@rm -rf $(BENCH_BAD_DIR)/$* && mkdir -p $(BENCH_BAD_DIR)/$* && cp -r rtl $(BENCH_BAD_DIR)/$*
	@patch -d $(BENCH_BAD_DIR)/$* -p1 --no-backup-if-mismatch < tests/cases/$*.patch > /dev/null
	@sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' tb/scan/scan_cells.sv > $(BENCH_BAD_DIR)/$*/cells.sv
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --Mdir $(BENCH_BAD_DIR)/$*/obj -o bench \
	  --top-module hawaiite_bgd_tb tb/xprop/xprop_memories.sv $(BENCH_BAD_DIR)/$*/cells.sv \
	  $(addprefix $(BENCH_BAD_DIR)/$*/,$(RTL)) model/bgd_ref_model.sv tb/hawaiite_bgd_tb.sv \
	  > $(BENCH_BAD_DIR)/$*/build.log 2>&1 || { tail -5 $(BENCH_BAD_DIR)/$*/build.log; exit 1; }
	@$(BENCH_BAD_DIR)/$*/obj/bench +test=$(BENCH_BAD_TEST) > $(BENCH_BAD_DIR)/$*/run.log 2>&1; \
	if grep -q "^BENCH PASS" $(BENCH_BAD_DIR)/$*/run.log; then echo "$*: the $(BENCH_BAD_TEST) run passed"; exit 1; fi
	@grep -m 1 "$(BENCH_BAD_SAYS)" $(BENCH_BAD_DIR)/$*/run.log || { echo "$*: not detected"; exit 1; }

# Protocol model checks, outside CI
.PHONY: model
model:
	$(MAKE) -C model

# CI: the flow through global placement and scan stitching, with its checks
flow-ci:
	$(MAKE) check-floorplan-bad
	$(MAKE) scan
	$(MAKE) check-constraints CHECK_STAGE=scan
	$(MAKE) check-floorplan CHECK_STAGE=scan

# Function checks of sign-off: lock, design, bench, coverage and mutants
function:
	signoff run signoff/$(DESIGN_NAME).toml --only lock,design,bench,coverage,mutants --out build/ci/function

# Sign-off: the flow from a clean checkout to GDS, the signoff command in both modes at both corners, and the
# project's own checks on the final database. Every part runs even when an earlier one fails, and the target
# fails when any of them does. SIGNOFF_FLAGS=--record renews runs/signoff.csv, and SCHEDULE_RUN=NAME writes the
# skew schedule table of that run.
SIGNOFF_OUT   ?= build/signoff/full
SIGNOFF_FLAGS ?=

signoff: $(FLOW_DIR)/final.gds $(FLOW_DIR)/eco.spef
	@status=0; \
	signoff run signoff/$(DESIGN_NAME).toml --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory check-clock CHECK_DB=$(FLOW_DIR)/final.odb CHECK_SPEF=$(FLOW_DIR)/eco.spef || status=1; \
	$(MAKE) --no-print-directory clock-latency CHECK_DB=$(FLOW_DIR)/final.odb CHECK_SPEF=$(FLOW_DIR)/eco.spef || status=1; \
	$(if $(SCHEDULE_RUN),$(MAKE) --no-print-directory schedule-table CHECK_DB=$(FLOW_DIR)/final.odb \
	  CHECK_SPEF=$(FLOW_DIR)/eco.spef SCHEDULE_RUN=$(SCHEDULE_RUN) || status=1;) \
	$(MAKE) --no-print-directory check-cells CHECK_DB=$(FLOW_DIR)/final.odb || status=1; \
	$(MAKE) --no-print-directory scan-sim SCAN_SIM_DESIGN=$(FLOW_DIR)/final.odb || status=1; \
	$(MAKE) --no-print-directory xprop || status=1; \
	$(MAKE) --no-print-directory formal || status=1; \
	exit $$status

# Equivalence of the surviving egress mutant, about 17 minutes
.PHONY: formal
formal:
	@formal/run.sh build/formal > build/formal.log 2>&1 || { tail -20 build/formal.log; exit 1; }
	@tail -1 build/formal.log

# The test command: what CI runs on every landing
test:
	$(MAKE) function
	$(MAKE) flow-ci
	$(MAKE) early CHECK_STAGE=scan
	$(MAKE) xprop

FORCE:
