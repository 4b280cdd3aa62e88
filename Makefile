SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.NOTINTERMEDIATE:

THREADS ?= 4
# Layout results depend on the thread count, so each level's is pinned. The
# partition's records come from 8 threads. The top's routes run with the
# machine to themselves and take most of a clean build, so it gets 14
THREADS_denc_shard ?= 8
THREADS_springbok_denc ?= 14
CACHE_DEPTH ?= 12
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))

BUILD ?= build
KIT_DIR := build/kit/asap7
STAMPS := build/flow/stamps
SHARD := $(BUILD)/denc_shard
TOP := $(BUILD)/springbok_denc
SHARD_DIR := $(SHARD)

export KIT_DIR THREADS CACHE_DEPTH RTL_FILES SHARD_DIR
export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen

SDC_denc_shard ?= constraints/denc_shard_func.sdc
SDC_springbok_denc ?= constraints/springbok_denc_func.sdc
FLOORPLAN_denc_shard ?= flow/denc_shard/floorplan.tcl
FLOORPLAN_springbok_denc ?= flow/springbok_denc/floorplan.tcl
PDN_denc_shard ?= flow/denc_shard/pdn.tcl
PDN_springbok_denc ?= flow/springbok_denc/pdn.tcl

YOSYS := yosys -q -l
OPENROAD = openroad -no_init -no_splash -exit -threads $(THREADS_$(1))

# content stamps: a stage reruns when the hash of an input changes, not its date
hashed = $(patsubst %,$(STAMPS)/%.sha,$(1))

$(STAMPS)/%.sha: % FORCE
	@scripts/stamp.sh $< $@

FORCE:
.PHONY: FORCE

# values that steer synthesis count as inputs too
define record
$(shell mkdir -p $(dir $(1)) && printf '%s\n' $(2) > $(1).new && \
  (cmp -s $(1).new $(1) && rm $(1).new || mv $(1).new $(1)))
endef
VARS := $(STAMPS)/vars/$(BUILD)
$(call record,$(VARS)/denc_shard.synth,CACHE_DEPTH=$(CACHE_DEPTH) $(RTL_FILES))
$(call record,$(VARS)/springbok_denc.synth,$(RTL_FILES))
$(foreach level,denc_shard springbok_denc,\
  $(call record,$(VARS)/$(level).files,$(SDC_$(level)) $(FLOORPLAN_$(level)) $(PDN_$(level))))

.PHONY: kit synth-shard synth-top gpl-shard place-shard abstract-shard place-top gpl-top \
        cts-shard cts-top eco-shard eco-top grt-shard route-shard final-shard gds-shard check-floorplan check-floorplan-shard \
        check-floorplan-top check-withdrawn

kit: $(KIT_DIR).ready

$(call record,$(STAMPS)/vars/flow_home,$(FLOW_HOME))

$(KIT_DIR).ready: $(call hashed,scripts/kit_setup.sh $(STAMPS)/vars/flow_home)
	scripts/kit_setup.sh $(KIT_DIR)
	echo "$(FLOW_HOME)" > $@

KIT := $(call hashed,$(KIT_DIR).ready)
COMMON = $(KIT) $(call hashed,flow/lib/kit.tcl flow/lib/load.tcl flow/lib/checks.tcl flow/$(1)/setup.tcl)

# stage chain of one level: synthesis, scan, floorplan, grid, placement
define level
$(2)/1_synth.v: $(KIT) $(call hashed,$(RTL_FILES) flow/lib/synth.tcl flow/lib/kit.tcl \
                  flow/$(1)/setup.tcl $(VARS)/$(1).synth)
	mkdir -p $(2)/logs
	BLOCK=$(1) OUT_DIR=$(2) $(YOSYS) $(2)/logs/1_synth.log -c flow/lib/synth.tcl
	mv $(2)/1_synth.v.tmp $$@
	scripts/cell_count.py $(2)/synth_stat.json | tee $(2)/synth_cells.txt

$(2)/2_scan.odb: $(call COMMON,$(1)) $(call hashed,$(2)/1_synth.v flow/lib/scan.tcl $(3))
	BLOCK=$(1) OUT_DIR=$(2) IN_NETLIST=$(2)/1_synth.v \
	  $(call OPENROAD,$(1)) flow/lib/scan.tcl |& tee $(2)/logs/2_scan.log

$(2)/3_floorplan.odb: $(call COMMON,$(1)) \
                      $(call hashed,$(2)/2_scan.odb flow/lib/floorplan.tcl flow/lib/pins.tcl \
                        $$(FLOORPLAN_$(1)) $(VARS)/$(1).files $(3))
	BLOCK=$(1) OUT_DIR=$(2) IN_DB=$(2)/2_scan.odb FLOORPLAN=$$(FLOORPLAN_$(1)) \
	  $(call OPENROAD,$(1)) flow/lib/floorplan.tcl |& tee $(2)/logs/3_floorplan.log

$(2)/4_pdn.odb: $(call COMMON,$(1)) $(call hashed,$(2)/3_floorplan.odb flow/lib/pdn.tcl \
                  $$(PDN_$(1)) $(VARS)/$(1).files $(3))
	BLOCK=$(1) OUT_DIR=$(2) IN_DB=$(2)/3_floorplan.odb PDN=$$(PDN_$(1)) \
	  $(call OPENROAD,$(1)) flow/lib/pdn.tcl |& tee $(2)/logs/4_pdn.log

$(2)/5_gpl.odb: $(call COMMON,$(1)) \
                $(call hashed,$(2)/4_pdn.odb flow/lib/global_place.tcl flow/lib/stitch.tcl \
                  flow/$(1)/chains.tcl $(wildcard flow/$(1)/ports.tcl) $$(SDC_$(1)) $(VARS)/$(1).files $(3))
	BLOCK=$(1) OUT_DIR=$(2) IN_DB=$(2)/4_pdn.odb SDC=$$(SDC_$(1)) \
	  $(call OPENROAD,$(1)) flow/lib/global_place.tcl |& tee $(2)/logs/5_gpl.log

$(2)/6_place.odb: $(call COMMON,$(1)) \
                  $(call hashed,$(2)/5_gpl.odb flow/lib/place.tcl flow/lib/report.tcl \
                    $$(SDC_$(1)) $(VARS)/$(1).files $(3))
	BLOCK=$(1) OUT_DIR=$(2) IN_DB=$(2)/5_gpl.odb SDC=$$(SDC_$(1)) \
	  $(call OPENROAD,$(1)) flow/lib/place.tcl |& tee $(2)/logs/6_place.log

$(2)/7_cts.odb: $(call COMMON,$(1)) \
                $(call hashed,$(2)/6_place.odb flow/lib/corners.tcl flow/lib/cts.tcl flow/$(1)/clock.tcl \
                  $(wildcard flow/$(1)/skew_groups.tcl) flow/lib/report.tcl \
                  $$(SDC_$(1)) $(VARS)/$(1).files $(3))
	BLOCK=$(1) OUT_DIR=$(2) IN_DB=$(2)/6_place.odb SDC=$$(SDC_$(1)) \
	  $(call OPENROAD,$(1)) flow/lib/cts.tcl |& tee $(2)/logs/7_cts.log

$(2)/8_eco.odb: $(call COMMON,$(1)) \
                $(call hashed,$(2)/7_cts.odb flow/lib/eco.tcl flow/$(1)/eco.tcl flow/lib/report.tcl \
                  $$(SDC_$(1)) $(VARS)/$(1).files $(3))
	BLOCK=$(1) OUT_DIR=$(2) IN_DB=$(2)/7_cts.odb SDC=$$(SDC_$(1)) \
	  $(call OPENROAD,$(1)) flow/lib/eco.tcl |& tee $(2)/logs/8_eco.log

build/flow/$(1)_place.png: $(call hashed,$(2)/6_place.odb flow/lib/image.tcl)
	IN_DB=$(2)/6_place.odb IMAGE=$$@ $(call OPENROAD,$(1)) flow/lib/image.tcl > /dev/null
endef

ABSTRACT := $(SHARD)/denc_shard.lef $(SHARD)/denc_shard_ss.lib $(SHARD)/denc_shard_ff.lib $(SHARD)/denc_shard_tt.lib

$(eval $(call level,denc_shard,$(SHARD),))
$(eval $(call level,springbok_denc,$(TOP),$(ABSTRACT)))

synth-shard: $(SHARD)/1_synth.v
gpl-shard: $(SHARD)/5_gpl.odb
place-shard: $(SHARD)/6_place.odb build/flow/denc_shard_place.png
synth-top: $(TOP)/1_synth.v
gpl-top: $(TOP)/5_gpl.odb
place-top: $(TOP)/6_place.odb build/flow/springbok_denc_place.png
abstract-shard: $(ABSTRACT)
cts-shard: $(SHARD)/7_cts.odb
cts-top: $(TOP)/7_cts.odb
eco-shard: $(SHARD)/8_eco.odb
eco-top: $(TOP)/8_eco.odb

# routing, fill and stream of one level
define routed
$(2)/8_grt.odb: $(call COMMON,$(1)) \
                $(call hashed,$(2)/7_cts.odb flow/lib/corners.tcl flow/lib/global_route.tcl \
                  flow/lib/report.tcl $$(SDC_$(1)) $(VARS)/$(1).files $(3))
	BLOCK=$(1) OUT_DIR=$(2) IN_DB=$(2)/7_cts.odb SDC=$$(SDC_$(1)) \
	  $(call OPENROAD,$(1)) flow/lib/global_route.tcl |& tee $(2)/logs/8_grt.log

$(2)/9_route.odb: $(call COMMON,$(1)) $(call hashed,$(2)/8_grt.odb flow/lib/route.tcl $(3))
	BLOCK=$(1) OUT_DIR=$(2) IN_DB=$(2)/8_grt.odb \
	  $(call OPENROAD,$(1)) flow/lib/route.tcl |& tee $(2)/logs/9_route.log

$(2)/10_eco.odb: $(call COMMON,$(1)) \
                $(call hashed,$(2)/9_route.odb flow/lib/corners.tcl flow/lib/eco_route.tcl flow/$(1)/eco.tcl \
                  $$(SDC_$(1)) $(3))
	BLOCK=$(1) OUT_DIR=$(2) IN_DB=$(2)/9_route.odb SDC=$$(SDC_$(1)) \
	  $(call OPENROAD,$(1)) flow/lib/eco_route.tcl |& tee $(2)/logs/10_eco.log

# the final stage takes the routed ECO's database
$(2)/final.odb $(2)/final.def $(2)/final.v $(2)/final.spef $(2)/final.png &: $(call COMMON,$(1)) \
    $(call hashed,$(2)/10_eco.odb flow/lib/corners.tcl flow/lib/final.tcl flow/lib/report.tcl \
      $$(SDC_$(1)) $(3))
	BLOCK=$(1) OUT_DIR=$(2) IN_DB=$(2)/10_eco.odb SDC=$$(SDC_$(1)) \
	  $(call OPENROAD,$(1)) flow/lib/final.tcl |& tee $(2)/logs/final.log
	scripts/built_by.sh $(2)/final.v

$(2)/final.gds: $(KIT) $(call hashed,$(2)/final.def flow/lib/gds.py $(4))
	DESIGN=$(1) IN_DEF=$(2)/final.def OUT_GDS=$$@ BLOCK_GDS="$(4)" BLOCK_LEF="$(5)" \
	  klayout -b -r flow/lib/gds.py |& tee $(2)/logs/gds.log
endef

$(eval $(call routed,denc_shard,$(SHARD),,,))
$(eval $(call routed,springbok_denc,$(TOP),$(ABSTRACT),$(SHARD)/final.gds,$(abspath $(SHARD)/denc_shard.lef)))

grt-shard: $(SHARD)/8_grt.odb
route-shard: $(SHARD)/9_route.odb
final-shard: $(SHARD)/final.odb
gds-shard: $(SHARD)/final.gds
eco-route-shard: $(SHARD)/10_eco.odb
eco-route-top: $(TOP)/10_eco.odb
grt-top: $(TOP)/8_grt.odb
route-top: $(TOP)/9_route.odb
final-top: $(TOP)/final.odb
gds-top: $(TOP)/final.gds

# abstract of the routed partition, one corner a session
$(ABSTRACT) &: $(call COMMON,denc_shard) \
    $(call hashed,$(SHARD)/final.odb $(SHARD)/final.spef flow/lib/abstract.tcl $(SDC_denc_shard))
	for corner in SS FF TT; do \
	  CORNER=$$corner BLOCK=denc_shard OUT_DIR=$(SHARD) IN_DB=$(SHARD)/final.odb SPEF=$(SHARD)/final.spef \
	    SDC=$(SDC_denc_shard) $(call OPENROAD,denc_shard) flow/lib/abstract.tcl |& tee $(SHARD)/logs/abstract_$$corner.log || exit 1; \
	done

# floorplan and scan targets, on the placed databases unless told otherwise
CHECK_STAGE ?= 6_place

check-floorplan: check-floorplan-shard check-floorplan-top

check-floorplan-shard: $(SHARD)/3_floorplan.odb $(SHARD)/$(CHECK_STAGE).odb
	BLOCK=denc_shard FLOORPLAN_DB=$(SHARD)/3_floorplan.odb CHECK_DB=$(SHARD)/$(CHECK_STAGE).odb \
	  $(call OPENROAD,denc_shard) scripts/check_floorplan.tcl

check-floorplan-top: $(TOP)/3_floorplan.odb $(TOP)/$(CHECK_STAGE).odb
	BLOCK=springbok_denc FLOORPLAN_DB=$(TOP)/3_floorplan.odb CHECK_DB=$(TOP)/$(CHECK_STAGE).odb \
	  $(call OPENROAD,springbok_denc) scripts/check_floorplan.tcl

# every netlist of both levels, or the ones named
NETLISTS ?= $(SHARD)/1_synth.v $(TOP)/1_synth.v

check-withdrawn: $(NETLISTS)
	scripts/check_withdrawn.sh $(sort $(NETLISTS) $(wildcard $(SHARD)/*.v $(TOP)/*.v))

include scripts/sim_checks.mk scripts/sta_checks.mk scripts/views.mk scripts/latency.mk

# checks of every landing, protocol models, and the sign-off command on every level
.PHONY: test model signoff

test:
	scripts/ci_checks.sh

model:
	model/run_models.sh

# every own check runs, then the command at each level; the target fails after the last if any failed.
# Under make -j the partition's run starts once its GDS is streamed, beside the top's flow.
OWN_CHECKS := check-floorplan check-withdrawn check-scan-shard check-scan-top check-scan-cases \
  check-xstate check-xstate-cases check-flat-timing check-vt check-clock-tree test-sta-checks
# The top's deck is the longest item of a clean build (4,924 s at 6 jobs in
# rebuild-3, beside the own checks), and it runs once the top's
# flow is done, so the machine's cores go to it; the partition's run beside
# the top's placement takes about 20 minutes
SIGNOFF_JOBS ?= 12

.PHONY: own-checks signoff-shard signoff-top

signoff:
	$(MAKE) --no-print-directory -k signoff-shard signoff-top own-checks

own-checks: gds-shard gds-top
	@status=0; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check CHECK_STAGE=final || { echo "own-checks: $$check FAIL"; status=1; }; \
	done; \
	exit $$status

signoff-shard: gds-shard
	signoff run signoff/denc_shard.toml --record -j $(SIGNOFF_JOBS) --out build/signoff/denc_shard

signoff-top: gds-top
	signoff run signoff/springbok_denc.toml --record -j $(SIGNOFF_JOBS) --out build/signoff/springbok_denc
