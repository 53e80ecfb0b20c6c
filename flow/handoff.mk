# Hand-off views of both levels for chip integration, under build/handoff
HANDOFF = build/handoff
TOP_HANDOFF = $(HANDOFF)/sce_top
TILE_HANDOFF = $(HANDOFF)/sce_tile
HANDOFF_LOGS = $(HANDOFF)/logs
HANDOFF_STAMPS = $(HANDOFF)/stamps
HANDOFF_CORNERS = ss tt ff
HANDOFF_MODES = func shift
SIGNOFF_OUT ?= build/signoff

# Sources
# The final database of each level, for the top the swap variant's. Every other file of a level
# lies beside its database.
TOP_VIEW_DB ?= $(TOP_SWAP_RESULTS)/6_final.odb
TOP_VIEW_SDC = constraints/sce_top_func.sdc
TILE_HANDOFF_DB ?= $(TILE_RESULTS)/6_final.odb
TOP_SOURCE = $(basename $(TOP_VIEW_DB))
TILE_SOURCE = $(basename $(TILE_HANDOFF_DB))

# Parasitics
# ASAP7 has one RC rule set, so one extraction serves every corner, and sign-off writes the same
# file under each corner's name. The flow's SPEF goes out with the netlist, which it matches net
# for net. The sessions below read the database instead, which matches sign-off's SPEF throughout
# (flow/read_parasitics.tcl), so they take that one where it is newer than the database.
newer_than = $(shell [ -f $(1) ] && [ $(1) -nt $(2) ] && echo $(1))
TOP_VIEW_SPEF ?= $(or $(call newer_than,$(SIGNOFF_OUT)/sce_top/parasitics/SS.spef,$(TOP_VIEW_DB)),$(TOP_SOURCE).spef)
TILE_HANDOFF_SPEF ?= $(or $(call newer_than,$(SIGNOFF_OUT)/sce_tile/parasitics/SS.spef,$(TILE_HANDOFF_DB)),$(TILE_SOURCE).spef)

# Liberty of each corner
top_corner_libs = $(shell $(TOP_ORFS) -s print-$(1)_NLDM_LIB_FILES | sed 's/^[A-Z_]*: //') $(SRAM_VIEW_LIBS)
SRAM_VIEW_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x256.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
TOP_LIBS_ss = $(call top_corner_libs,WC) $(TOP_VIEWS)/sce_tile_ss.lib
TOP_LIBS_tt = $(call top_corner_libs,TC) $(TOP_VIEWS)/sce_tile_tt.lib
TOP_LIBS_ff = $(call top_corner_libs,BC) $(TOP_VIEWS)/sce_tile_ff.lib

# Content stamps
# A stamp is rewritten only when its file's content changes, so a database that is written again
# unchanged does not start every session below again.
.PHONY: FORCE
FORCE:

define content_stamp
$(HANDOFF_STAMPS)/$(1).md5: $(2) FORCE
	mkdir -p $$(@D)
	md5sum $$< | cut -d ' ' -f 1 > $$@.new
	if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(eval $(call content_stamp,sce_top_db,$(TOP_VIEW_DB)))
$(eval $(call content_stamp,sce_top_spef,$(TOP_VIEW_SPEF)))
$(eval $(call content_stamp,sce_tile_db,$(TILE_HANDOFF_DB)))
$(eval $(call content_stamp,sce_tile_spef,$(TILE_HANDOFF_SPEF)))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call content_stamp,sce_tile_$(corner)_lib,$(TOP_VIEWS)/sce_tile_$(corner).lib)))
TOP_STAMPS = $(HANDOFF_STAMPS)/sce_top_db.md5 $(HANDOFF_STAMPS)/sce_top_spef.md5
TILE_LIB_STAMPS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_STAMPS)/sce_tile_$(corner)_lib.md5)
TILE_STAMPS = $(HANDOFF_STAMPS)/sce_tile_db.md5 $(HANDOFF_STAMPS)/sce_tile_spef.md5

# Copies
define handoff_copy
$(1): $(2)
	mkdir -p $$(@D)
	cp $$< $$@
endef
$(eval $(call handoff_copy,$(TOP_HANDOFF)/sce_top.gds,$(TOP_SOURCE).gds))
$(eval $(call handoff_copy,$(TOP_HANDOFF)/sce_top.v,$(TOP_SOURCE).v))
$(eval $(call handoff_copy,$(TOP_HANDOFF)/sce_top.spef,$(TOP_SOURCE).spef))
$(eval $(call handoff_copy,$(TILE_HANDOFF)/sce_tile.gds,$(TILE_SOURCE).gds))
$(eval $(call handoff_copy,$(TILE_HANDOFF)/sce_tile.v,$(TILE_SOURCE).v))
$(eval $(call handoff_copy,$(TILE_HANDOFF)/sce_tile.spef,$(TILE_SOURCE).spef))
$(eval $(call handoff_copy,$(TILE_HANDOFF)/sce_tile.lef,$(VIEWS)/sce_tile.lef))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_copy,$(TILE_HANDOFF)/sce_tile_$(corner).lib,$(VIEWS)/sce_tile_$(corner).lib)))

# Top views
# Each corner's Liberty is written in a session of its own, because with several corners loaded
# every view gets the slow clock-to-output.
.PHONY: top-views handoff
top-views: $(TOP_HANDOFF)/sce_top.lef $(foreach corner,$(HANDOFF_CORNERS),$(TOP_HANDOFF)/sce_top_$(corner).lib)

$(TOP_HANDOFF)/sce_top.lef: $(HANDOFF_STAMPS)/sce_top_db.md5 flow/sce_top/write_lef.tcl
	mkdir -p $(@D) $(HANDOFF_LOGS)
	VIEW_DB=$(TOP_VIEW_DB) VIEW_OUT=$@ \
		openroad -no_splash -exit flow/sce_top/write_lef.tcl > $(HANDOFF_LOGS)/sce_top_lef.log 2>&1

$(TOP_HANDOFF)/sce_top_%.lib: $(TOP_STAMPS) $(HANDOFF_STAMPS)/sce_tile_%_lib.md5 $(TOP_VIEW_SDC) constraints/sce_top_common.sdc \
		flow/sce_top/write_lib.tcl flow/read_parasitics.tcl
	mkdir -p $(@D) $(HANDOFF_LOGS)
	VIEW_LIBS="$(TOP_LIBS_$*)" VIEW_DB=$(TOP_VIEW_DB) VIEW_SDC=$(TOP_VIEW_SDC) VIEW_CORNER=$* VIEW_OUT=$@ \
		VIEW_SPEF=$(TOP_VIEW_SPEF) \
		openroad -no_splash -exit flow/sce_top/write_lib.tcl > $(HANDOFF_LOGS)/sce_top_$*.log 2>&1

# Timing reports and constraints
# One session for each mode and corner. Each writes its constraints as the timer holds them, and
# the SS session's copy is handed over as the mode's SDC.
report_mode = $(word 1,$(subst _, ,$(1)))
report_corner = $(word 2,$(subst _, ,$(1)))

$(TOP_HANDOFF)/sce_top_timing_%.rpt: $(TOP_STAMPS) $(TILE_LIB_STAMPS) \
		$(foreach mode,$(HANDOFF_MODES),constraints/sce_top_$(mode).sdc) constraints/sce_top_common.sdc \
		flow/timing_report.tcl flow/read_parasitics.tcl
	mkdir -p $(@D) $(HANDOFF_LOGS)
	REPORT_DESIGN=sce_top REPORT_MODE=$(call report_mode,$*) REPORT_CORNER=$(call report_corner,$*) \
		REPORT_LIBS="$(TOP_LIBS_$(call report_corner,$*))" REPORT_DB=$(TOP_VIEW_DB) REPORT_SPEF=$(TOP_VIEW_SPEF) \
		REPORT_SDC=constraints/sce_top_$(call report_mode,$*).sdc REPORT_SDC_OUT=$(HANDOFF_LOGS)/sce_top_$*.sdc \
		REPORT_OUT=$@ openroad -no_splash -exit -threads 1 flow/timing_report.tcl > $(HANDOFF_LOGS)/sce_top_timing_$*.log 2>&1

$(TILE_HANDOFF)/sce_tile_timing_%.rpt: $(TILE_STAMPS) $(foreach mode,$(HANDOFF_MODES),constraints/sce_tile_$(mode).sdc) \
		constraints/sce_tile_common.sdc constraints/sce_tile_drive.sdc flow/timing_report.tcl flow/read_parasitics.tcl
	mkdir -p $(@D) $(HANDOFF_LOGS)
	REPORT_DESIGN=sce_tile REPORT_MODE=$(call report_mode,$*) REPORT_CORNER=$(call report_corner,$*) \
		REPORT_LIBS="$(LIBS_$(call report_corner,$*))" REPORT_DB=$(TILE_HANDOFF_DB) REPORT_SPEF=$(TILE_HANDOFF_SPEF) \
		REPORT_SDC="constraints/sce_tile_drive.sdc constraints/sce_tile_$(call report_mode,$*).sdc" \
		REPORT_SDC_OUT=$(HANDOFF_LOGS)/sce_tile_$*.sdc \
		REPORT_OUT=$@ openroad -no_splash -exit -threads 1 flow/timing_report.tcl > $(HANDOFF_LOGS)/sce_tile_timing_$*.log 2>&1

$(TOP_HANDOFF)/sce_top_%.sdc: $(TOP_HANDOFF)/sce_top_timing_%_ss.rpt
	cp $(HANDOFF_LOGS)/sce_top_$*_ss.sdc $@

$(TILE_HANDOFF)/sce_tile_%.sdc: $(TILE_HANDOFF)/sce_tile_timing_%_ss.rpt
	cp $(HANDOFF_LOGS)/sce_tile_$*_ss.sdc $@

# Vt mix and leakage at TT
# The record is kept when the mix misses its bounds, and only a script that did not finish fails.
# The routed database before the final report (6_1_fill) gives the figures before leakage recovery
# where it is still there.
define vt_record
$(1): $(4) scripts/vt_mix.tcl
	mkdir -p $$(@D)
	VT_DESIGN=$(2) VT_LIBS="$(3)" openroad -no_splash -exit scripts/vt_mix.tcl > $$@.new 2>&1 || true
	grep -q '^\(PASS\|FAIL\) RVT' $$@.new
	grep -v '^\[\(INFO\|WARNING STA-1212\)' $$@.new > $$@
	rm $$@.new
endef
TOP_BEFORE_RECOVERY = $(wildcard $(dir $(TOP_VIEW_DB))6_1_fill.odb)
TILE_BEFORE_RECOVERY = $(wildcard $(dir $(TILE_HANDOFF_DB))6_1_fill.odb)
$(eval $(call vt_record,$(TOP_HANDOFF)/sce_top_vt_final.txt,$(TOP_VIEW_DB),$(TOP_VIEWS)/sce_tile_tt.lib,$(HANDOFF_STAMPS)/sce_top_db.md5 $(HANDOFF_STAMPS)/sce_tile_tt_lib.md5))
$(eval $(call vt_record,$(TILE_HANDOFF)/sce_tile_vt_final.txt,$(TILE_HANDOFF_DB),,$(HANDOFF_STAMPS)/sce_tile_db.md5))
$(if $(TOP_BEFORE_RECOVERY),$(eval $(call vt_record,$(TOP_HANDOFF)/sce_top_vt_before_recovery.txt,$(TOP_BEFORE_RECOVERY),$(TOP_VIEWS)/sce_tile_tt.lib,$(TOP_BEFORE_RECOVERY) $(HANDOFF_STAMPS)/sce_tile_tt_lib.md5)))
$(if $(TILE_BEFORE_RECOVERY),$(eval $(call vt_record,$(TILE_HANDOFF)/sce_tile_vt_before_recovery.txt,$(TILE_BEFORE_RECOVERY),,$(TILE_BEFORE_RECOVERY))))

# Everything a chip integration team takes
TOP_HANDOFF_FILES = $(addprefix $(TOP_HANDOFF)/sce_top,.gds .lef .v .spef \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib) \
	$(foreach mode,$(HANDOFF_MODES),_$(mode).sdc) \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),_timing_$(mode)_$(corner).rpt)) \
	_vt_final.txt $(if $(TOP_BEFORE_RECOVERY),_vt_before_recovery.txt))
TILE_HANDOFF_FILES = $(addprefix $(TILE_HANDOFF)/sce_tile,.gds .lef .v .spef \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib) \
	$(foreach mode,$(HANDOFF_MODES),_$(mode).sdc) \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),_timing_$(mode)_$(corner).rpt)) \
	_vt_final.txt $(if $(TILE_BEFORE_RECOVERY),_vt_before_recovery.txt))

handoff: $(HANDOFF)/manifest.txt

$(HANDOFF)/manifest.txt: $(TILE_HANDOFF_FILES) $(TOP_HANDOFF_FILES)
	{ echo "Hand-off views of sce_top and sce_tile from commit $$(git describe --always --dirty)"; \
	  echo "Top database        $(TOP_VIEW_DB)"; \
	  echo "Top session SPEF    $(TOP_VIEW_SPEF)"; \
	  echo "Tile database       $(TILE_HANDOFF_DB)"; \
	  echo "Tile session SPEF   $(TILE_HANDOFF_SPEF)"; \
	  echo; \
	  cd $(HANDOFF) && md5sum $(patsubst $(HANDOFF)/%,%,$^); } > $@

# Read-back of the top's views
# For each corner, the routed top's ports are timed as its view writer times them, at a clock and a
# data slew that lie between the view's table points, and the LEF and the Liberty are then read back
# alone and timed the same way (scripts/view_readback.tcl). Each result ends in PASS or FAIL.
READBACK = $(HANDOFF)/readback
READBACK_CLOCK_SLEW = 20
READBACK_DATA_SLEW = 30
TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
.PHONY: handoff-readback
handoff-readback: $(foreach corner,$(HANDOFF_CORNERS),$(READBACK)/sce_top_$(corner).txt)

$(READBACK)/sce_top_%_reference.txt: $(TOP_STAMPS) $(HANDOFF_STAMPS)/sce_tile_%_lib.md5 $(TOP_VIEW_SDC) \
		constraints/sce_top_common.sdc flow/sce_top/write_lib.tcl flow/timing_view.tcl flow/read_parasitics.tcl
	mkdir -p $(@D) $(HANDOFF_LOGS)
	VIEW_LIBS="$(TOP_LIBS_$*)" VIEW_DB=$(TOP_VIEW_DB) VIEW_SDC=$(TOP_VIEW_SDC) VIEW_CORNER=$* VIEW_OUT=$@.lib \
		VIEW_SPEF=$(TOP_VIEW_SPEF) VIEW_PORT_REPORT=$@ \
		VIEW_CLOCK_SLEW=$(READBACK_CLOCK_SLEW) VIEW_DATA_SLEW=$(READBACK_DATA_SLEW) \
		openroad -no_splash -exit flow/sce_top/write_lib.tcl > $(HANDOFF_LOGS)/readback_sce_top_$*_reference.log 2>&1
	test -s $@

$(READBACK)/sce_top_%.txt: $(READBACK)/sce_top_%_reference.txt $(TOP_HANDOFF)/sce_top_%.lib $(TOP_HANDOFF)/sce_top.lef \
		scripts/view_readback.tcl scripts/view_wrapper.py
	scripts/view_wrapper.py $(TOP_HANDOFF)/sce_top_$*.lib sce_top view_readback > $(READBACK)/sce_top_$*_wrapper.v
	RB_TECH_LEF=$(TECH_LEF) RB_LEF=$(TOP_HANDOFF)/sce_top.lef RB_LIB=$(TOP_HANDOFF)/sce_top_$*.lib \
		RB_WRAPPER=$(READBACK)/sce_top_$*_wrapper.v RB_CELL=sce_top RB_PERIOD=943 \
		RB_CLOCK_SLEW=$(READBACK_CLOCK_SLEW) RB_DATA_SLEW=$(READBACK_DATA_SLEW) RB_HELD=scan_en \
		RB_REFERENCE=$< RB_OUT=$@.new \
		openroad -no_splash -exit scripts/view_readback.tcl > $(HANDOFF_LOGS)/readback_sce_top_$*.log 2>&1
	mv $@.new $@

# The read-back references are kept for the record, not removed as make's intermediate files.
.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(READBACK)/sce_top_$(corner)_reference.txt)
