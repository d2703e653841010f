The clock slew ECO stage as the flow of commit ce8c016 ran it: apply to commit 7e9c40e, with clock_eco.tcl in flow/.

diff --git a/Makefile b/Makefile
index 975541f..aa87e3c 100644
--- a/Makefile
+++ b/Makefile
@@ -12,7 +12,7 @@ YOSYS    := yosys
 OPENROAD := openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit
 RTL      := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
 
-.PHONY: all synth floorplan pdn global_place place cts global_route route eco signoff flow-ci check-constraints check-floorplan check-floorplan-bad \
+.PHONY: all synth floorplan pdn global_place place cts global_route route eco clock-eco signoff flow-ci check-constraints check-floorplan check-floorplan-bad \
         early FORCE
 all: final
 
@@ -154,13 +154,25 @@ $(FLOW_DIR)/eco.odb $(FLOW_DIR)/eco.spef &: $(FLOW_DIR)/eco.stamp | $(LIBERTY)
 	@echo "eco"
 	@time $(OPENROAD) flow/eco.tcl > $(FLOW_DIR)/eco.log 2>&1 || { tail -20 $(FLOW_DIR)/eco.log; exit 1; }
 
+# Clock slew ECO on the database of the timing ECO
+CLOCK_ECO_SETTINGS := $(ROUTE_SETTINGS) TYPICAL_LIBS CLOCK_SLEW_LIMIT_PS CLOCK_SLEW_MARGIN_PS
+
+clock-eco: $(FLOW_DIR)/clock_eco.odb
+
+$(FLOW_DIR)/clock_eco.stamp: $(FLOW_DIR)/eco.odb FORCE
+	$(call stamp,$< $(FLOW_DIR)/eco.spef flow/clock_eco.tcl flow/common.tcl $(SDC_FUNC),$(CLOCK_ECO_SETTINGS))
+
+$(FLOW_DIR)/clock_eco.odb $(FLOW_DIR)/clock_eco.spef &: $(FLOW_DIR)/clock_eco.stamp | $(LIBERTY) $(TYPICAL_LIBS)
+	@echo "clock_eco"
+	@time $(OPENROAD) flow/clock_eco.tcl > $(FLOW_DIR)/clock_eco.log 2>&1 || { tail -20 $(FLOW_DIR)/clock_eco.log; exit 1; }
+
 # Final database and GDS
 .PHONY: final views read-back gds-bad
 GDS_SETTINGS := DESIGN_NAME KLAYOUT_TECH TECH_LEF CELL_LEFS MACRO_LEFS MACRO_NAMES CELL_GDS
 
 final: $(FLOW_DIR)/final.gds
 
-$(FLOW_DIR)/final.stamp: $(FLOW_DIR)/eco.odb FORCE
+$(FLOW_DIR)/final.stamp: $(FLOW_DIR)/clock_eco.odb FORCE
 	$(call stamp,$< flow/final.tcl,DESIGN_NAME ROUTE_IMAGE DIE_WIDTH DIE_HEIGHT)
 
 $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.def &: $(FLOW_DIR)/final.stamp
@@ -535,13 +547,13 @@ function:
 SIGNOFF_OUT   ?= build/signoff/full
 SIGNOFF_FLAGS ?=
 
-signoff: $(FLOW_DIR)/final.gds $(FLOW_DIR)/eco.spef
+signoff: $(FLOW_DIR)/final.gds $(FLOW_DIR)/clock_eco.spef
 	@status=0; \
 	signoff run signoff/$(DESIGN_NAME).toml --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
-	$(MAKE) --no-print-directory check-clock CHECK_DB=$(FLOW_DIR)/final.odb CHECK_SPEF=$(FLOW_DIR)/eco.spef || status=1; \
-	$(MAKE) --no-print-directory clock-latency CHECK_DB=$(FLOW_DIR)/final.odb CHECK_SPEF=$(FLOW_DIR)/eco.spef || status=1; \
+	$(MAKE) --no-print-directory check-clock CHECK_DB=$(FLOW_DIR)/final.odb CHECK_SPEF=$(FLOW_DIR)/clock_eco.spef || status=1; \
+	$(MAKE) --no-print-directory clock-latency CHECK_DB=$(FLOW_DIR)/final.odb CHECK_SPEF=$(FLOW_DIR)/clock_eco.spef || status=1; \
 	$(if $(SCHEDULE_RUN),$(MAKE) --no-print-directory schedule-table CHECK_DB=$(FLOW_DIR)/final.odb \
-	  CHECK_SPEF=$(FLOW_DIR)/eco.spef SCHEDULE_RUN=$(SCHEDULE_RUN) || status=1;) \
+	  CHECK_SPEF=$(FLOW_DIR)/clock_eco.spef SCHEDULE_RUN=$(SCHEDULE_RUN) || status=1;) \
 	$(MAKE) --no-print-directory check-cells CHECK_DB=$(FLOW_DIR)/final.odb || status=1; \
 	$(MAKE) --no-print-directory scan-sim SCAN_SIM_DESIGN=$(FLOW_DIR)/final.odb || status=1; \
 	$(MAKE) --no-print-directory xprop || status=1; \
diff --git a/flow/config.mk b/flow/config.mk
index bd6befb..14e6a14 100644
--- a/flow/config.mk
+++ b/flow/config.mk
@@ -25,6 +25,8 @@ lib_files             = $(foreach vt,$(VT_TAGS),$(foreach group,$(LIB_GROUPS), \
                         $(LIB_DIR)/asap7sc7p5t_$(subst %C,$(1),$(subst %VT,$(vt)VT,$(group))).lib))
 export SLOW_LIBS     := $(call lib_files,SS)
 export FAST_LIBS     := $(call lib_files,FF)
+# The clock slew limit is judged at the typical corner, which only the clock slew ECO reads.
+export TYPICAL_LIBS  := $(call lib_files,TT)
 export SLOW_SEQ_LIB  := $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
 
 # Constraints
@@ -145,6 +147,10 @@ export ECO_METAL              := 0
 # Wire capacitance given to each net that a metal ECO repair makes, per micron of its pins' half perimeter:
 # the platform's estimate for signal wires.
 export ECO_WIRE_CAP_FF_PER_UM := 0.173
+# Clock slew ECO: the sign-off limit on clock sink slew at the typical corner, and the margin under it from
+# which the far registers of a leaf get a copy of its buffer.
+export CLOCK_SLEW_LIMIT_PS    := 60
+export CLOCK_SLEW_MARGIN_PS   := 5
 
 # Final and views
 export KLAYOUT_TECH  := $(PLATFORM_DIR)/KLayout/asap7.lyt
diff --git a/flow/final.tcl b/flow/final.tcl
index 9ec9d45..46e5d57 100644
--- a/flow/final.tcl
+++ b/flow/final.tcl
@@ -1,7 +1,7 @@
 # Final database and DEF
-read_db $::env(FLOW_DIR)/eco.odb
+read_db $::env(FLOW_DIR)/clock_eco.odb
 
-# Both files are written from the database after the ECO stage, as it stands. Extraction would drop the
+# Both files are written from the database after the clock slew ECO, as it stands. Extraction would drop the
 # router's patches, so it happens later, in the view sessions, which write no database.
 write_db $::env(FLOW_DIR)/final.odb
 write_def $::env(FLOW_DIR)/final.def
