# haapsalu-ofe build

THREADS ?= 8
SAD_COLS ?= 12
STAGE_TIMEOUT ?= 3h

export PDK_ROOT ?= /opt/pdk
KIT := $(PDK_ROOT)/ihp-sg13g2
MACROS := RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
RTL := $(sort $(wildcard rtl/*.sv))

QUAL := build/qual
PART := build/ofe_part
TOP := build/ofe_top

STAMP := sh scripts/stamp.sh
YOSYS := timeout $(STAGE_TIMEOUT) yosys -q
OPENROAD := timeout $(STAGE_TIMEOUT) openroad -no_init -no_splash -exit -threads $(THREADS)
FLOW_ENV = QUAL_SETUP=$(QUAL)/setup.tcl THREADS=$(THREADS)
SIGNOFF_SDC := /opt/signoff/sdc.tcl

.DELETE_ON_ERROR:
.NOTPARALLEL:
.PHONY: all qual part part-synth part-floorplan part-pdn part-place part-abstract top-synth clean FORCE

all: part top

# Qualified setup from the kit
KIT_FILES := \
  $(foreach corner,$(CORNERS),$(KIT)/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_$(corner).lib) \
  $(foreach macro,$(MACROS),$(sort $(wildcard $(KIT)/libs.ref/sg13g2_sram/lib/$(macro)_*.lib))) \
  $(foreach macro,$(MACROS),$(KIT)/libs.ref/sg13g2_sram/lef/$(macro).lef) \
  $(KIT)/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef \
  $(KIT)/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(KIT)/libs.tech/librelane/config.tcl
QUAL_IN := scripts/qual.tcl constraints/ofe_qual.sdc $(KIT_FILES)

qual: $(QUAL)/setup.tcl

$(QUAL)/qual.md5: $(QUAL_IN) FORCE
	@$(STAMP) $@ $(QUAL_IN) $(addprefix macro=,$(MACROS))

$(QUAL)/setup.tcl: $(QUAL)/qual.md5
	@echo "qual: qualified setup from $(KIT)"
	tclsh scripts/qual.tcl $(QUAL) constraints/ofe_qual.sdc $(MACROS)

QUAL_OUT := $(QUAL)/qual.md5 $(QUAL)/setup.tcl

# Synthesis
SYNTH_IN := $(RTL) flow/synth.tcl flow/synth.abc $(QUAL_OUT)

part-synth: $(PART)/synth.v

$(PART)/synth.md5: $(SYNTH_IN) FORCE
	@$(STAMP) $@ $(SYNTH_IN) SAD_COLS=$(SAD_COLS)

$(PART)/synth.v: $(PART)/synth.md5
	@echo "ofe_part: synthesis at SAD_COLS=$(SAD_COLS)"
	LEVEL=ofe_part OUT_DIR=$(PART) SAD_COLS=$(SAD_COLS) $(FLOW_ENV) $(YOSYS) -l $(PART)/synth.log -c flow/synth.tcl
	@echo "$$(tr '\n' ' ' < $(PART)/synth_cells.txt)rtl $$(cat $(RTL) | md5sum | cut -c1-8)" >> build/sad_cols_cells.txt

top-synth: $(TOP)/synth.v

$(TOP)/synth.md5: $(SYNTH_IN) FORCE
	@$(STAMP) $@ $(SYNTH_IN)

$(TOP)/synth.v: $(TOP)/synth.md5
	@echo "ofe_top: synthesis with ofe_part as a black box"
	LEVEL=ofe_top OUT_DIR=$(TOP) SAD_COLS=$(SAD_COLS) $(FLOW_ENV) $(YOSYS) -l $(TOP)/synth.log -c flow/synth.tcl

# Partition physical stages
# The stages from the trunk route on check the fixed trunks and extract in a
# process of their own.
TRUNK_STEPS := flow/trunks.tcl flow/extract.tcl
PART_COMMON := flow/setup.tcl flow/common.tcl constraints/ofe_part.sdc constraints/ofe_qual.sdc $(SIGNOFF_SDC) $(QUAL_OUT)

define part_stage
$(PART)/$(1).md5: $(2) $(PART_COMMON) FORCE
	@$$(STAMP) $$@ $(2) $(PART_COMMON)

$(PART)/$(1).odb: $(PART)/$(1).md5
	@echo "ofe_part: $(1)"
	@LEVEL=ofe_part OUT_DIR=$(PART) $$(FLOW_ENV) $$(OPENROAD) flow/ofe_part/$(1).tcl > $(PART)/$(1).log 2>&1 \
	  || (tail -30 $(PART)/$(1).log; exit 1)
	@cat $(PART)/$(1).rpt
endef

$(eval $(call part_stage,floorplan,$(PART)/synth.v flow/ofe_part/floorplan.tcl))
$(eval $(call part_stage,pdn,$(PART)/floorplan.odb flow/ofe_part/pdn.tcl))
$(eval $(call part_stage,place,$(PART)/pdn.odb flow/ofe_part/place.tcl flow/scan_stitch.tcl flow/diodes.tcl))
$(eval $(call part_stage,cts,$(PART)/place.odb flow/ofe_part/cts.tcl flow/ofe_part/timing.tcl flow/clock_balance.tcl))
$(eval $(call part_stage,global_route,$(PART)/cts.odb flow/ofe_part/global_route.tcl flow/ofe_part/timing.tcl flow/diodes.tcl))
$(eval $(call part_stage,trunks,$(PART)/global_route.odb flow/ofe_part/trunks.tcl flow/ofe_part/timing.tcl $(TRUNK_STEPS)))
$(eval $(call part_stage,route,$(PART)/trunks.odb flow/ofe_part/route.tcl flow/ofe_part/timing.tcl $(TRUNK_STEPS)))
$(eval $(call part_stage,repair,$(PART)/route.odb flow/ofe_part/repair.tcl flow/ofe_part/timing.tcl flow/diodes.tcl $(TRUNK_STEPS)))
$(eval $(call part_stage,finish,$(PART)/repair.odb flow/ofe_part/finish.tcl flow/ofe_part/timing.tcl flow/diodes.tcl $(TRUNK_STEPS) flow/stream.py flow/picture.py))

# The finishing stage also writes the stage report and the GDS
$(PART)/finish.rpt $(PART)/ofe_part.gds: $(PART)/finish.odb ;

part-floorplan: $(PART)/floorplan.odb
part-pdn: $(PART)/pdn.odb
part-place: $(PART)/place.odb
part-cts: $(PART)/cts.odb
part-global-route: $(PART)/global_route.odb
part-trunks: $(PART)/trunks.odb
part-route: $(PART)/route.odb
part-repair: $(PART)/repair.odb
part-finish: $(PART)/finish.odb

# Partition abstract, one OpenROAD run for each corner
ABSTRACT_IN := $(PART)/finish.odb flow/ofe_part/abstract.tcl $(PART_COMMON)

define part_abstract
$(PART)/abstract_$(1).md5: $(ABSTRACT_IN) FORCE
	@$$(STAMP) $$@ $(ABSTRACT_IN) corner=$(1)

$(PART)/ofe_part_$(1).lib $(3) &: $(PART)/abstract_$(1).md5
	@echo "ofe_part: abstract at $(1)"
	@CORNERS=$(1) WRITE_LEF=$(2) LEVEL=ofe_part OUT_DIR=$(PART) $$(FLOW_ENV) $$(OPENROAD) flow/ofe_part/abstract.tcl \
	  > $(PART)/abstract_$(1).log 2>&1 || (tail -30 $(PART)/abstract_$(1).log; exit 1)
endef

$(eval $(call part_abstract,slow_1p08V_125C,1,$(PART)/ofe_part.lef))
$(eval $(call part_abstract,typ_1p20V_25C,0,))
$(eval $(call part_abstract,fast_1p32V_m40C,0,))

part-abstract: $(PART)/ofe_part.lef $(foreach corner,$(CORNERS),$(PART)/ofe_part_$(corner).lib)
part: part-abstract

# Clock checks on a level's final layout: $(1) is the level, $(2) its build
# folder, $(3) its environment and $(4) what else the checks read
# The reports stay beside their pass marks, so that a failing check can be read
define clock_checks
$(2)/clock_report.ok: scripts/clock_report.tcl $(2)/finish.odb $(4)
	@echo "$(1): clock trunk report"
	@ODB=$(2)/finish.odb REPORT=$(2)/clock_report.txt LEVEL=$(1) OUT_DIR=$(2) $(3) $$(OPENROAD) scripts/clock_report.tcl \
	  > $(2)/clock_report.log 2>&1 || (grep "^clock_report:" $(2)/clock_report.log | tail -20; exit 1)
	@tail -3 $(2)/clock_report.txt
	@touch $$@

$(2)/clock_slew_%.ok: scripts/clock_slew.tcl $(2)/finish.odb $(4)
	@echo "$(1): clock slew in mode $$* on the extracted layout"
	@MODE=$$* ODB=$(2)/finish.odb REPORT=$(2)/clock_slew_$$*.rpt LEVEL=$(1) OUT_DIR=$(2) $(3) $$(OPENROAD) scripts/clock_slew.tcl \
	  > $(2)/clock_slew_$$*.log 2>&1 || (grep -v "^\[" $(2)/clock_slew_$$*.log | tail -8; exit 1)
	@grep -v "^  " $(2)/clock_slew_$$*.rpt
	@touch $$@
endef

# Partition clock checks on the final layout
.PHONY: part-cts part-global-route part-trunks part-route part-repair part-finish part-clocks
$(eval $(call clock_checks,ofe_part,$(PART),$(FLOW_ENV),$(PART_COMMON)))

part-clocks: $(PART)/clock_report.ok $(PART)/clock_slew_func.ok $(PART)/clock_slew_shift.ok

# Top physical stages
# The partition enters by its abstract, one LEF and a Liberty view a corner.
PART_VIEWS := $(PART)/ofe_part.lef $(foreach corner,$(CORNERS),$(PART)/ofe_part_$(corner).lib)
TOP_COMMON := flow/setup.tcl flow/common.tcl flow/ofe_top/views.tcl constraints/ofe_top.sdc constraints/ofe_qual.sdc \
  $(SIGNOFF_SDC) $(QUAL_OUT) $(PART_VIEWS)
TOP_ENV = QUAL_SETUP=flow/ofe_top/views.tcl KIT_SETUP=$(QUAL)/setup.tcl PART_DIR=$(PART) THREADS=$(THREADS)

define top_stage
$(TOP)/$(1).md5: $(2) $(TOP_COMMON) FORCE
	@$$(STAMP) $$@ $(2) $(TOP_COMMON)

$(TOP)/$(1).odb: $(TOP)/$(1).md5
	@echo "ofe_top: $(1)"
	@LEVEL=ofe_top OUT_DIR=$(TOP) $$(TOP_ENV) $$(OPENROAD) flow/ofe_top/$(1).tcl > $(TOP)/$(1).log 2>&1 \
	  || (tail -30 $(TOP)/$(1).log; exit 1)
	@cat $(TOP)/$(1).rpt
endef

$(eval $(call top_stage,floorplan,$(TOP)/synth.v flow/ofe_top/floorplan.tcl))
$(eval $(call top_stage,pdn,$(TOP)/floorplan.odb flow/ofe_top/pdn.tcl))
$(eval $(call top_stage,place,$(TOP)/pdn.odb flow/ofe_top/place.tcl flow/ofe_top/fences.tcl flow/scan_stitch.tcl flow/diodes.tcl))
$(eval $(call top_stage,cts,$(TOP)/place.odb flow/ofe_top/cts.tcl flow/ofe_top/fences.tcl flow/clock_balance.tcl flow/ofe_part/timing.tcl $(PART)/finish.rpt))
$(eval $(call top_stage,global_route,$(TOP)/cts.odb flow/ofe_top/global_route.tcl flow/diodes.tcl flow/clock_balance.tcl flow/ofe_top/strips.tcl flow/ofe_top/derates.tcl flow/ofe_top/fences.tcl flow/ofe_part/timing.tcl))
$(eval $(call top_stage,trunks,$(TOP)/global_route.odb flow/ofe_top/trunks.tcl flow/ofe_top/derates.tcl flow/ofe_part/timing.tcl $(TRUNK_STEPS)))
$(eval $(call top_stage,route,$(TOP)/trunks.odb flow/ofe_top/route.tcl flow/ofe_top/derates.tcl flow/ofe_part/timing.tcl $(TRUNK_STEPS)))
$(eval $(call top_stage,eco,$(TOP)/route.odb flow/ofe_top/eco.tcl flow/diodes.tcl flow/ofe_top/routing_checks.tcl flow/ofe_top/derates.tcl flow/ofe_part/timing.tcl flow/clock_balance.tcl $(PART)/finish.rpt $(TRUNK_STEPS)))
$(eval $(call top_stage,reroute,$(TOP)/eco.odb flow/ofe_top/reroute.tcl flow/ofe_top/routing_checks.tcl flow/ofe_top/derates.tcl flow/ofe_part/timing.tcl $(TRUNK_STEPS)))
$(eval $(call top_stage,finish,$(TOP)/reroute.odb flow/ofe_top/finish.tcl flow/diodes.tcl flow/ofe_top/grid_trim.tcl flow/ofe_part/timing.tcl flow/stream.py flow/picture.py $(PART)/ofe_part.gds $(TRUNK_STEPS)))

.PHONY: top-floorplan top-pdn top-place top-cts top-global-route top-trunks top-route top-eco top-reroute top-finish top top-image floorplan-check floorplan-check-part floorplan-check-top
top-floorplan: $(TOP)/floorplan.odb
top-pdn: $(TOP)/pdn.odb
top-place: $(TOP)/place.odb
top-cts: $(TOP)/cts.odb
top-global-route: $(TOP)/global_route.odb
top-trunks: $(TOP)/trunks.odb
top-route: $(TOP)/route.odb
top-eco: $(TOP)/eco.odb
top-reroute: $(TOP)/reroute.odb
top-finish: $(TOP)/finish.odb
top: top-finish

# Top clock checks on the final layout
$(eval $(call clock_checks,ofe_top,$(TOP),$(TOP_ENV),$(TOP_COMMON)))

.PHONY: top-clocks
top-clocks: $(TOP)/clock_report.ok $(TOP)/clock_slew_func.ok $(TOP)/clock_slew_shift.ok

# Picture of the placed top
IMAGE_LEFS := $(KIT)/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(KIT)/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(PART)/ofe_part.lef

$(TOP)/layout.png: $(TOP)/place.odb scripts/layout_image.py
	@echo "ofe_top: layout picture"
	@klayout -b -r scripts/layout_image.py -rd def_file=$(TOP)/place.def -rd lefs="$(IMAGE_LEFS)" \
	  -rd image=$@ -rd image_width=1000

top-image: $(TOP)/layout.png

# Floorplan and scan check of each placed level
floorplan-check-part: $(PART)/place.odb
	@LEVEL=ofe_part OUT_DIR=$(PART) $(OPENROAD) scripts/check_floorplan.tcl

floorplan-check-top: $(TOP)/place.odb
	@LEVEL=ofe_top OUT_DIR=$(TOP) $(OPENROAD) scripts/check_floorplan.tcl

floorplan-check: floorplan-check-part floorplan-check-top

# The same check on each level's final layout, where utilization is measured
# at the fixed outline after the clock tree and repair
.PHONY: floorplan-check-final
floorplan-check-final: $(PART)/finish.odb $(TOP)/finish.odb
	@LEVEL=ofe_part OUT_DIR=$(PART) PLACED_DB=$(PART)/finish.odb $(OPENROAD) scripts/check_floorplan.tcl
	@LEVEL=ofe_top OUT_DIR=$(TOP) PLACED_DB=$(TOP)/finish.odb $(OPENROAD) scripts/check_floorplan.tcl

# Antenna check of each level's GDS, macros included, with drivers and diodes
# counted from the metal that joins them (see the strict antenna check); the
# top's run takes over half an hour. Each prints the finishing stage's table of
# protected pins and their diodes first.
ANTENNA_THREADS ?= 8
.PHONY: antenna antenna-part antenna-top antenna-test
antenna-part: $(PART)/finish.odb
	@grep -v "^missing \|^near " $(PART)/diodes.rpt
	python3 scripts/antenna_strict.py $(PART)/ofe_part.gds ofe_part $(PART)/antenna $(ANTENNA_THREADS)

antenna-top: $(TOP)/finish.odb
	@grep -v "^missing \|^near " $(TOP)/diodes.rpt
	python3 scripts/antenna_strict.py $(TOP)/ofe_top.gds ofe_top $(TOP)/antenna $(ANTENNA_THREADS)

antenna: antenna-part antenna-top

# The antenna check on drawn layouts that must fail and pass
antenna-test:
	sh tests/antenna/run.sh build/antenna_test

clean:
	rm -rf $(QUAL) $(PART) $(TOP)

# Sign-off of both levels, with the project's own checks
# Every level is rebuilt to GDS first. Each check runs even when an earlier
# one fails, and the target fails if any does; sign-off's verdict OPEN
# (every miss listed in signoff/pending) counts as run, not as passed, in its
# report.
.PHONY: signoff
signoff: all
	@status=0; \
	$(MAKE) -k part-clocks || status=1; \
	$(MAKE) -k top-clocks || status=1; \
	$(MAKE) flat-timing || status=1; \
	$(MAKE) scan-part || status=1; \
	$(MAKE) scan-top || status=1; \
	$(MAKE) xcheck || status=1; \
	$(MAKE) floorplan-check || status=1; \
	$(MAKE) floorplan-check-final || status=1; \
	$(MAKE) antenna || status=1; \
	signoff run signoff/ofe_part.toml || status=1; \
	signoff run signoff/ofe_top.toml || status=1; \
	exit $$status

# Continuous integration
CI_OUT := build/ci

.PHONY: ci ci-function ci-flow ci-early antenna-test

ci: ci-function ci-flow ci-early antenna-test

ci-function:
	@echo "ci: bench, coverage and mutants at both levels"
	signoff run signoff/ofe_top.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/ofe_top_function
	signoff run signoff/ofe_part.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/ofe_part_function

ci-flow:
	@echo "ci: partition flow through placement, and its floorplan check"
	$(MAKE) part-place top-synth
	$(MAKE) floorplan-check-part

ci-early:
	@echo "ci: early sign-off of both levels"
	signoff run signoff/ofe_part.toml --early $(PART)/place.odb --out $(CI_OUT)/ofe_part_early
	signoff run signoff/ofe_top.toml --early $(TOP)/synth.v --out $(CI_OUT)/ofe_top_early

# Four-state check after reset
.PHONY: xcheck
xcheck:
	sh scripts/xcheck.sh

# Equivalence of the window steering with its decode flags
.PHONY: steer-proof
steer-proof:
	sh tests/steer_proof/run.sh

# Scan shift and flat timing on the latest netlist of each level
# The finishing stage writes the level's final netlist as <level>.v, with its
# extracted parasitics as <level>_<corner>.spef beside it.
latest_netlist = $(firstword $(wildcard $(addprefix $(1)/,final.v $(notdir $(1)).v route.v cts.v place.v)))
SCAN_PART_NETLIST ?= $(call latest_netlist,$(PART))
SCAN_TOP_NETLIST ?= $(call latest_netlist,$(TOP))
FLAT_PART_NETLIST ?= $(SCAN_PART_NETLIST)
FLAT_TOP_NETLIST ?= $(SCAN_TOP_NETLIST)
FLAT_PART_SPEF ?= $(PART)/ofe_part_{corner}.spef
FLAT_TOP_SPEF ?= $(TOP)/ofe_top_{corner}.spef
FLAT_OUT ?= build/j/flat

.PHONY: scan-part scan-top flat-timing
scan-part:
	sh scripts/scan_shift.sh ofe_part "$(SCAN_PART_NETLIST)"

scan-top:
	sh scripts/scan_shift.sh ofe_top "$(SCAN_TOP_NETLIST)" "$(SCAN_PART_NETLIST)"

flat-timing: $(QUAL)/setup.tcl
	@status=0; \
	for mode in func shift; do \
	  for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner QUAL_SETUP=$(QUAL)/setup.tcl OUT_DIR=$(FLAT_OUT) \
	      TOP_NETLIST="$(FLAT_TOP_NETLIST)" PART_NETLIST="$(FLAT_PART_NETLIST)" \
	      TOP_SPEF="$(FLAT_TOP_SPEF)" PART_SPEF="$(FLAT_PART_SPEF)" \
	      sta -threads 2 -no_init -no_splash -exit scripts/flat_timing.tcl || status=1; \
	  done; \
	done; \
	exit $$status
include views.mk
