# Hand-off views of both levels

VIEWS := build/views
VIEWS_LOG := $(VIEWS)/logs
MODES := func shift
PART_OUT := $(VIEWS)/ofe_part
TOP_OUT := $(VIEWS)/ofe_top

.PHONY: views views-part views-top views-check

views: views-part views-top views-check

# The finishing stage streams the layout and extracts the parasitics
$(TOP)/ofe_top.gds $(foreach corner,$(CORNERS),$(TOP)/ofe_top_$(corner).spef): $(TOP)/finish.odb ;
$(foreach corner,$(CORNERS),$(PART)/ofe_part_$(corner).spef): $(PART)/finish.odb ;

# Copies of finished files: $(1) is the level, $(2) its build folder
define copied_views
$(VIEWS)/$(1)/$(1).gds: $(2)/$(1).gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS)/$(1)/$(1)_%.spef: $(2)/$(1)_%.spef
	@mkdir -p $$(@D)
	cp $$< $$@
endef

# Netlists of a level, and its abstract when $(3) is 1
define layout_views
$(VIEWS_LOG)/$(1)/layout.md5: $(2)/finish.odb scripts/views/layout.tcl FORCE
	@$$(STAMP) $$@ $(2)/finish.odb scripts/views/layout.tcl write_lef=$(3)

$(VIEWS)/$(1)/$(1).v $(VIEWS)/$(1)/$(1)_physical.v $(if $(filter 1,$(3)),$(VIEWS)/$(1)/$(1).lef) &: $(VIEWS_LOG)/$(1)/layout.md5
	@echo "$(1): netlists$(if $(filter 1,$(3)), and abstract) from the final database"
	@mkdir -p $(VIEWS)/$(1)
	@LEVEL=$(1) OUT_DIR=$(2) VIEWS_DIR=$(VIEWS)/$(1) WRITE_LEF=$(3) $$(OPENROAD) scripts/views/layout.tcl \
	  > $(VIEWS_LOG)/$(1)/layout.log 2>&1 || (tail -20 $(VIEWS_LOG)/$(1)/layout.log; exit 1)
	@grep "^views:" $(VIEWS_LOG)/$(1)/layout.log
endef

# Constraints of a level in mode $(5), read as the flow reads them: $(3) is
# the level's environment and $(4) what else the constraints read
define constraint_views
CONSTRAINTS_IN_$(1)_$(5) := $(2)/finish.odb $(2)/$(1)_slow_1p08V_125C.spef scripts/views/constraints.tcl \
  scripts/views/check_modes.tcl $(4)

$(VIEWS_LOG)/$(1)/constraints_$(5).md5: $$(CONSTRAINTS_IN_$(1)_$(5)) FORCE
	@$$(STAMP) $$@ $$(CONSTRAINTS_IN_$(1)_$(5)) mode=$(5)

$(VIEWS)/$(1)/$(1)_$(5).sdc $(VIEWS)/$(1)/$(1)_$(5)_clocks.txt &: $(VIEWS_LOG)/$(1)/constraints_$(5).md5
	@echo "$(1): constraints of mode $(5)"
	@mkdir -p $(VIEWS)/$(1)
	@MODE=$(5) LEVEL=$(1) OUT_DIR=$(2) VIEWS_DIR=$(VIEWS)/$(1) $(3) $$(OPENROAD) scripts/views/constraints.tcl \
	  > $(VIEWS_LOG)/$(1)/constraints_$(5).log 2>&1 || (tail -20 $(VIEWS_LOG)/$(1)/constraints_$(5).log; exit 1)
	@tclsh scripts/views/check_modes.tcl $(1) $(5) $(VIEWS)/$(1)/$(1)_$(5).sdc || (rm -f $(VIEWS)/$(1)/$(1)_$(5).sdc; exit 1)
	@cat $(VIEWS)/$(1)/$(1)_$(5)_clocks.txt
endef

# Partition views
# The abstract stage has written the partition's LEF and its Liberty views,
# which the top was built with, so they are handed off as they are.
$(eval $(call copied_views,ofe_part,$(PART)))
$(eval $(call layout_views,ofe_part,$(PART),0))
$(foreach mode,$(MODES),$(eval $(call constraint_views,ofe_part,$(PART),$(FLOW_ENV),$(PART_COMMON),$(mode))))

$(PART_OUT)/ofe_part.lef: $(PART)/ofe_part.lef
	@mkdir -p $(@D)
	cp $< $@

$(PART_OUT)/ofe_part_%.lib: $(PART)/ofe_part_%.lib
	@mkdir -p $(@D)
	cp $< $@

PART_VIEW_FILES := $(addprefix $(PART_OUT)/ofe_part,.gds .lef .v _physical.v) \
  $(foreach corner,$(CORNERS),$(PART_OUT)/ofe_part_$(corner).lib $(PART_OUT)/ofe_part_$(corner).spef) \
  $(foreach mode,$(MODES),$(PART_OUT)/ofe_part_$(mode).sdc $(PART_OUT)/ofe_part_$(mode)_clocks.txt)

views-part: $(PART_VIEW_FILES)

# Top views
$(eval $(call copied_views,ofe_top,$(TOP)))
$(eval $(call layout_views,ofe_top,$(TOP),1))
$(foreach mode,$(MODES),$(eval $(call constraint_views,ofe_top,$(TOP),$(TOP_ENV),$(TOP_COMMON),$(mode))))

# Top timing views, one OpenROAD run for each corner
define top_timing_view
TIMING_IN_$(1) := $(TOP)/finish.odb $(TOP)/ofe_top_$(1).spef scripts/views/timing_model.tcl $(TOP_COMMON)

$(VIEWS_LOG)/ofe_top/timing_$(1).md5: $$(TIMING_IN_$(1)) FORCE
	@$$(STAMP) $$@ $$(TIMING_IN_$(1)) corner=$(1)

$(TOP_OUT)/ofe_top_$(1).lib: $(VIEWS_LOG)/ofe_top/timing_$(1).md5
	@echo "ofe_top: timing view at $(1)"
	@mkdir -p $(TOP_OUT)
	@CORNERS=$(1) LEVEL=ofe_top OUT_DIR=$(TOP) VIEWS_DIR=$(TOP_OUT) $$(TOP_ENV) $$(OPENROAD) scripts/views/timing_model.tcl \
	  > $(VIEWS_LOG)/ofe_top/timing_$(1).log 2>&1 || (tail -20 $(VIEWS_LOG)/ofe_top/timing_$(1).log; exit 1)
endef

$(foreach corner,$(CORNERS),$(eval $(call top_timing_view,$(corner))))

TOP_VIEW_FILES := $(addprefix $(TOP_OUT)/ofe_top,.gds .lef .v _physical.v) \
  $(foreach corner,$(CORNERS),$(TOP_OUT)/ofe_top_$(corner).lib $(TOP_OUT)/ofe_top_$(corner).spef) \
  $(foreach mode,$(MODES),$(TOP_OUT)/ofe_top_$(mode).sdc $(TOP_OUT)/ofe_top_$(mode)_clocks.txt)

views-top: $(TOP_VIEW_FILES)

# Integrator check: the top's port budgets from its LEF, slow Liberty view and
# functional constraints, in a wrapper that knows nothing else of the block
# PORT_BUDGET (such as win_*=4.8) tightens budgets to prove that it fails.
CHECK_LEF ?= $(TOP_OUT)/ofe_top.lef
CHECK_LIBERTY ?= $(TOP_OUT)/ofe_top_slow_1p08V_125C.lib
CHECK_SDC ?= $(TOP_OUT)/ofe_top_func.sdc
CHECK_CLOCKS ?= $(TOP_OUT)/ofe_top_func_clocks.txt

views-check: $(CHECK_LEF) $(CHECK_LIBERTY) $(CHECK_SDC) $(CHECK_CLOCKS)
	@echo "ofe_top: port budgets from the hand-off views"
	@mkdir -p $(VIEWS_LOG)/check
	@rm -f $(VIEWS)/ofe_top_ports.rpt
	@TECH_LEF=$(KIT)/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef \
	  CELL_LEF=$(KIT)/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	  CELL_LIBERTY=$(KIT)/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  BLOCK_LEF=$(CHECK_LEF) BLOCK_LIBERTY=$(CHECK_LIBERTY) BLOCK_SDC=$(CHECK_SDC) BLOCK_CLOCKS=$(CHECK_CLOCKS) \
	  WRAPPER=tests/cases/ofe_top_wrapper.v LIMITS=signoff/ofe_top.limits.toml PORT_BUDGET='$(PORT_BUDGET)' \
	  WORK_DIR=$(VIEWS_LOG)/check REPORT=$(VIEWS)/ofe_top_ports.rpt \
	  $(OPENROAD) scripts/views/check_ports.tcl > $(VIEWS_LOG)/check/check_ports.log 2>&1; \
	status=$$?; \
	grep "^check_ports:" $(VIEWS_LOG)/check/check_ports.log | grep -v "port budgets at"; \
	if [ -f $(VIEWS)/ofe_top_ports.rpt ]; then \
	  cat $(VIEWS)/ofe_top_ports.rpt; \
	else \
	  grep -v "^\[INFO\|^check_ports:" $(VIEWS_LOG)/check/check_ports.log | tail -5; \
	  echo "check_ports: ofe_top port budgets not checked: FAIL"; \
	fi; \
	exit $$status
