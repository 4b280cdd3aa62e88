VIEWS ?= $(BUILD)/views
VIEW_SHARD ?= $(SHARD)
VIEW_TOP ?= $(TOP)
VIEW_CHECKS ?= $(VIEWS)/checks

.PHONY: views view-files check-views check-views-cases

# The views are written by a make that reads this file alone. There the final
# databases are plain files without a rule, so a missing one stops the run and
# a views run never starts a flow stage or rehashes its stamps.
views:
	$(MAKE) --no-print-directory -f scripts/views.mk view-files VIEWS=$(VIEWS) \
	  VIEW_SHARD=$(VIEW_SHARD) VIEW_TOP=$(VIEW_TOP) KIT_DIR=$(KIT_DIR) THREADS=$(THREADS) CACHE_DEPTH=$(CACHE_DEPTH)

# view rules, in that make only
ifeq ($(strip $(MAKEFILE_LIST)),scripts/views.mk)
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
export KIT_DIR THREADS CACHE_DEPTH

VIEW_OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift
upper = $(shell echo $(1) | tr a-z A-Z)

# files of one level's folder, the manifest aside
view_files = $(1).gds $(1).lef $(1).v $(1)_physical.v \
  $(foreach corner,$(VIEW_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef \
    $(foreach mode,$(VIEW_MODES),$(1)_$(mode)_$(corner).sdc))

# views of one level, from its final folder, and the partition's abstract at the top
define view_level
$(3)/$(1).gds: $(2)/final.gds
	mkdir -p $(3)
	cp $$< $$@

# The kit's extraction rules hold one RC set, so each corner's SPEF is the
# same extraction under the corner's name.
$(addprefix $(3)/,$(foreach corner,$(VIEW_CORNERS),$(1)_$(corner).spef)): $(2)/final.spef
	mkdir -p $(3)
	cp $$< $$@

# Each corner's timing model is written in a session of its own, since with
# several corners loaded the fast model takes the slow clock-to-output.
# The SS session also writes the LEF and both netlists.
$(addprefix $(3)/,$(1).lef $(1).v $(1)_physical.v $(foreach corner,$(VIEW_CORNERS),$(1)_$(corner).lib)) &: \
    $(2)/final.odb $(2)/final.spef flow/lib/views.tcl flow/lib/load.tcl constraints/$(1)_func.sdc \
    constraints/$(1)_common.sdc $(4)
	mkdir -p $(3) $(VIEWS)/logs
	for corner in $(call upper,$(VIEW_CORNERS)); do \
	  CORNER=$$$$corner BLOCK=$(1) OUT_DIR=$(3) IN_DB=$(2)/final.odb SPEF=$(2)/final.spef \
	    SDC=constraints/$(1)_func.sdc SHARD_DIR=$(VIEW_SHARD) \
	    $(VIEW_OPENROAD) flow/lib/views.tcl |& tee $(VIEWS)/logs/$(1)_model_$$$$corner.log || exit 1; \
	done

# constraints of each mode and corner
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),
$(3)/$(1)_$(mode)_$(corner).sdc: $(2)/final.odb $(2)/final.spef flow/lib/views.tcl flow/lib/load.tcl \
    constraints/$(1)_$(mode).sdc constraints/$(1)_common.sdc $(4)
	mkdir -p $(3) $(VIEWS)/logs
	CORNER=$(call upper,$(corner)) MODE=$(mode) BLOCK=$(1) OUT_DIR=$(3) IN_DB=$(2)/final.odb \
	  SPEF=$(2)/final.spef SHARD_DIR=$(VIEW_SHARD) \
	  $(VIEW_OPENROAD) flow/lib/views.tcl |& tee $(VIEWS)/logs/$(1)_sdc_$(mode)_$(corner).log
))

$(3)/manifest.txt: $(addprefix $(3)/,$(call view_files,$(1)))
	{ echo "design $(1)"; \
	  echo "commit $$$$(git rev-parse HEAD)"; \
	  echo "dirty $$$$(test -z "$$$$(git status --porcelain)" && echo no || echo yes)"; \
	  echo "build $(abspath $(2))"; \
	  echo "date $$$$(date -u +%Y-%m-%dT%H:%M:%SZ)"; \
	  echo "parasitics one RC set in the kit (rcx_patterns.rules) for SS, TT and FF, one extraction under three names"; \
	  echo "sram fakeram_256x64 has a typical timing view only, so every corner's timing through it is an estimate"; \
	  echo; \
	  cd $(3) && sha256sum $(call view_files,$(1)); } > $$@.tmp
	mv $$@.tmp $$@
endef

$(eval $(call view_level,denc_shard,$(VIEW_SHARD),$(VIEWS)/denc_shard,))
$(eval $(call view_level,springbok_denc,$(VIEW_TOP),$(VIEWS)/springbok_denc,\
  $(VIEW_SHARD)/denc_shard.lef $(foreach corner,$(VIEW_CORNERS),$(VIEW_SHARD)/denc_shard_$(corner).lib)))

view-files: $(VIEWS)/denc_shard/manifest.txt $(VIEWS)/springbok_denc/manifest.txt
endif

# views against each other, and timing models against the routed netlists
check-views:
	scripts/check_views.py --views $(VIEWS) --kit $(KIT_DIR) --work $(VIEW_CHECKS) --threads $(THREADS) \
	  denc_shard springbok_denc

# A bad view passes here only when the check reports a miss (exit 1), since
# exit 2 means that the check could not run. Each sed script names on its first
# line the partition view that it edits, and the rest of the folder is linked.
VIEW_CASES := $(VIEW_CHECKS)/cases

define view_case
rm -rf $(VIEW_CASES)/$(1)
mkdir -p $(VIEW_CASES)/$(1)/denc_shard
ln -s $(abspath $(wildcard $(VIEWS)/denc_shard/*)) $(VIEW_CASES)/$(1)/denc_shard/
target=$$(sed -n '1s/^# \([^:]*\):.*/\1/p' tests/cases/check_views_$(1).sed); \
rm $(VIEW_CASES)/$(1)/denc_shard/$$target; \
sed -f tests/cases/check_views_$(1).sed $(VIEWS)/denc_shard/$$target > $(VIEW_CASES)/$(1)/denc_shard/$$target; \
if cmp -s $(VIEWS)/denc_shard/$$target $(VIEW_CASES)/$(1)/denc_shard/$$target; then \
  echo "tests/cases/check_views_$(1).sed changes nothing in $$target"; exit 1; fi
scripts/check_views.py --views $(VIEW_CASES)/$(1) --kit $(KIT_DIR) --work $(VIEW_CASES)/$(1)/work \
  --skip-timing denc_shard > $(VIEW_CASES)/$(1).log 2>&1; status=$$?; \
  grep -h 'MISS\|ERROR' $(VIEW_CASES)/$(1).log; test $$status -eq 1
grep -q '$(2)' $(VIEW_CASES)/$(1).log
endef

check-views-cases:
	$(call view_case,renamed_pin,^check-views: denc_shard lef-netlist MISS .*LEF pin clear_done is no netlist port)
	$(call view_case,clock_pin,^check-views: denc_shard liberty-sdc MISS .*clock clk on clk)
	@echo "check-views-cases: the check missed on each bad view"

# Figures of the integration notes, read from both final databases as they
# stand. The target has no prerequisites, so it never starts a flow stage.
INTEGRATION := $(BUILD)/integration

.PHONY: integration-figures

integration-figures:
	@for db in $(SHARD)/final.odb $(TOP)/final.odb; do \
	  test -f $$db || { echo "integration-figures: no $$db, both levels must be routed to their final stage first"; exit 1; }; \
	done
	mkdir -p $(INTEGRATION)
	BLOCK=denc_shard IN_DB=$(SHARD)/final.odb OUT=$(INTEGRATION)/denc_shard.txt \
	  $(call OPENROAD,denc_shard) scripts/integration_figures.tcl > $(INTEGRATION)/denc_shard.log 2>&1 || \
	  { tail -n 3 $(INTEGRATION)/denc_shard.log; exit 1; }
	BLOCK=springbok_denc IN_DB=$(TOP)/final.odb OUT=$(INTEGRATION)/springbok_denc.txt \
	  $(call OPENROAD,springbok_denc) scripts/integration_figures.tcl > $(INTEGRATION)/springbok_denc.log 2>&1 || \
	  { tail -n 3 $(INTEGRATION)/springbok_denc.log; exit 1; }
