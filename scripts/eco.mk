# release 1.1 functional ECO on the routed top of release 1.0
ECO1 := $(BUILD)/eco1
ECO1_TOP := $(ECO1)/springbok_denc
ECO1_PATCHES := $(sort $(wildcard eco/eco1_*.patch))
ECO1_PLUSARGS := $(wildcard eco/eco1_plusargs.txt)
ECO1_SOURCES := $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.py tb/*.txt)) design.json
ECO1_RTL = $(patsubst rtl/%,$(ECO1)/src/rtl/%,$(RTL_FILES))
# the ECO's routes repeat only at the thread count of its recorded runs
THREADS_eco1 ?= 8
ECO1_OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS_eco1)

$(call record,$(VARS)/eco1.patches,$(ECO1_PATCHES) $(ECO1_PLUSARGS) $(ECO1_SOURCES))

.PHONY: eco1 gds-eco1 signoff-eco1 synth-eco1

# patched copy of the sources and a design description that points at it
$(ECO1)/src.done: $(call hashed,$(ECO1_SOURCES) $(ECO1_PATCHES) $(ECO1_PLUSARGS) \
                    flow/springbok_denc/eco1_design.py $(VARS)/eco1.patches)
	rm -rf $(ECO1)/src
	mkdir -p $(ECO1)/src
	cp -r rtl tb design.json $(ECO1)/src/
	for patch in $(ECO1_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(ECO1)/src < $$patch || exit 1; \
	done
	flow/springbok_denc/eco1_design.py --source $(ECO1)/src --out $(ECO1)/design.json \
	  $(addprefix --plusargs ,$(ECO1_PLUSARGS))
	touch $@

$(ECO1)/design.json: $(ECO1)/src.done

# the patched top through the flow's own synthesis
$(ECO1_TOP)/1_synth.v: $(KIT) $(ECO1)/src.done $(call hashed,flow/lib/synth.tcl flow/lib/kit.tcl \
                         flow/springbok_denc/setup.tcl $(VARS)/springbok_denc.synth)
	mkdir -p $(ECO1_TOP)/logs
	BLOCK=springbok_denc OUT_DIR=$(ECO1_TOP) RTL_FILES="$(ECO1_RTL)" \
	  $(YOSYS) $(ECO1_TOP)/logs/1_synth.log -c flow/lib/synth.tcl
	mv $(ECO1_TOP)/1_synth.v.tmp $@
	scripts/cell_count.py $(ECO1_TOP)/synth_stat.json | tee $(ECO1_TOP)/synth_cells.txt

# crossbar registers of the release netlist, found by simulation against its RTL
$(ECO1_TOP)/registers.tsv: $(KIT) $(call hashed,$(TOP)/1_synth.v rtl/denc_request_xbar.sv \
                             flow/springbok_denc/eco1_registers.py)
	mkdir -p $(ECO1_TOP)/logs
	flow/springbok_denc/eco1_registers.py --netlist $(TOP)/1_synth.v --rtl rtl/denc_request_xbar.sv \
	  --kit $(KIT_DIR) --work $(ECO1_TOP)/match --out $@.tmp |& tee $(ECO1_TOP)/logs/registers.log
	mv $@.tmp $@

# the added logic, mapped as the top is
$(ECO1_TOP)/eco1_patch.v: $(KIT) $(call hashed,$(ECO1_TOP)/registers.tsv flow/springbok_denc/eco1_patch.sv \
                            flow/springbok_denc/eco1_synth.tcl flow/lib/kit.tcl flow/springbok_denc/setup.tcl)
	BLOCK=springbok_denc OUT_DIR=$(ECO1_TOP) REGISTERS=$(ECO1_TOP)/registers.tsv \
	  $(YOSYS) $(ECO1_TOP)/logs/eco1_patch.log -c flow/springbok_denc/eco1_synth.tcl

ECO1_COMMON = $(call COMMON,springbok_denc) \
  $(call hashed,flow/lib/corners.tcl flow/lib/stitch.tcl flow/springbok_denc/eco1_common.tcl $(ABSTRACT))

# edits, placement and repair
$(ECO1_TOP)/1_placed.odb: $(ECO1_COMMON) \
    $(call hashed,$(TOP)/final.odb $(TOP)/final.spef $(ECO1_TOP)/registers.tsv $(ECO1_TOP)/eco1_patch.v \
      flow/springbok_denc/eco1.tcl flow/springbok_denc/eco.tcl $(SDC_springbok_denc))
	mkdir -p $(ECO1_TOP)/logs
	BLOCK=springbok_denc OUT_DIR=$(ECO1_TOP) IN_DB=$(TOP)/final.odb SPEF=$(TOP)/final.spef \
	  SDC=$(SDC_springbok_denc) REGISTERS=$(ECO1_TOP)/registers.tsv PATCH=$(ECO1_TOP)/eco1_patch.v \
	  $(ECO1_OPENROAD) flow/springbok_denc/eco1.tcl |& tee $(ECO1_TOP)/logs/1_placed.log

# global route, timing on its estimate and a repair round on it
$(ECO1_TOP)/1_eco.odb: $(ECO1_COMMON) \
    $(call hashed,$(ECO1_TOP)/1_placed.odb $(TOP)/final.spef flow/springbok_denc/eco1_groute.tcl \
      flow/springbok_denc/eco1_merge_spef.py \
      flow/springbok_denc/eco.tcl $(SDC_springbok_denc))
	BLOCK=springbok_denc OUT_DIR=$(ECO1_TOP) IN_DB=$(ECO1_TOP)/1_placed.odb SPEF=$(TOP)/final.spef \
	  SDC=$(SDC_springbok_denc) \
	  $(ECO1_OPENROAD) flow/springbok_denc/eco1_groute.tcl |& tee $(ECO1_TOP)/logs/1_eco.log

# detailed route of every signal net from its guides
$(ECO1_TOP)/2_route.odb: $(ECO1_COMMON) $(call hashed,$(ECO1_TOP)/1_eco.odb flow/springbok_denc/eco1_route.tcl \
    flow/springbok_denc/eco1_reroute.tcl)
	BLOCK=springbok_denc OUT_DIR=$(ECO1_TOP) IN_DB=$(ECO1_TOP)/1_eco.odb \
	  $(ECO1_OPENROAD) flow/springbok_denc/eco1_route.tcl |& tee $(ECO1_TOP)/logs/2_route.log

# extracted timing, a repair round where it misses, fill and the record
$(ECO1_TOP)/final.odb $(ECO1_TOP)/final.def $(ECO1_TOP)/final.v $(ECO1_TOP)/final.spef \
    $(ECO1_TOP)/final.png $(ECO1_TOP)/eco1_region.png &: $(ECO1_COMMON) \
    $(call hashed,$(ECO1_TOP)/2_route.odb flow/springbok_denc/eco1_final.tcl flow/springbok_denc/eco.tcl \
      flow/springbok_denc/eco1_reroute.tcl \
      flow/lib/report.tcl $(SDC_springbok_denc))
	BLOCK=springbok_denc OUT_DIR=$(ECO1_TOP) IN_DB=$(ECO1_TOP)/2_route.odb SDC=$(SDC_springbok_denc) \
	  $(ECO1_OPENROAD) flow/springbok_denc/eco1_final.tcl |& tee $(ECO1_TOP)/logs/final.log
	scripts/built_by.sh $(ECO1_TOP)/final.v

$(ECO1_TOP)/final.gds: $(KIT) $(call hashed,$(ECO1_TOP)/final.def flow/lib/gds.py $(SHARD)/final.gds)
	DESIGN=springbok_denc IN_DEF=$(ECO1_TOP)/final.def OUT_GDS=$@ BLOCK_GDS="$(SHARD)/final.gds" \
	  BLOCK_LEF="$(abspath $(SHARD)/denc_shard.lef)" klayout -b -r flow/lib/gds.py |& tee $(ECO1_TOP)/logs/gds.log

synth-eco1: $(ECO1_TOP)/1_synth.v
eco1: $(ECO1_TOP)/final.odb
gds-eco1: $(ECO1_TOP)/final.gds

signoff-eco1: gds-eco1 synth-eco1 $(ECO1)/design.json
	signoff run signoff/springbok_denc_eco1.toml --record -j $(SIGNOFF_JOBS) --out build/signoff/springbok_denc_eco1

# the order monitor on the patched sources, and on release 1.0's RTL, which must fail it; the
# monitor reaches into the partitions' ports, which sign-off's bench may not, so it runs here
.PHONY: check-eco1-order check-eco1-order-cases

check-eco1-order: $(ECO1)/src.done
	scripts/order_monitor.sh $(ECO1)/order_monitor $(ECO1)/src/rtl $(ECO1)/src/tb pass

check-eco1-order-cases: $(ECO1)/src.done
	scripts/order_monitor.sh $(ECO1)/order_monitor_release_1.0 rtl $(ECO1)/src/tb fail

# the own checks on the ECO's database and netlists, each in folders of its own: the
# floorplan against the release's, scan flush and flat timing of the ECO's netlist, the
# threshold-voltage share, the clock tree, the reset run of the patched RTL and the
# withdrawn macro in every netlist
.PHONY: own-checks-eco1 check-floorplan-eco1

ECO1_CHECK_VARS = TOP_NETLIST=$(ECO1_TOP)/final.v TOP_SPEF=$(ECO1_TOP)/final.spef TOP_DB=$(ECO1_TOP)/final.odb \
  SCAN_TOP_NETLIST=$(ECO1_TOP)/final.v XSTATE_RTL="$(ECO1_RTL)" \
  NETLISTS="$(SHARD)/1_synth.v $(ECO1_TOP)/1_synth.v $(ECO1_TOP)/eco1_patch.v $(ECO1_TOP)/final.v" \
  VT_NETLISTS="$(SHARD)/final.v $(ECO1_TOP)/final.v" \
  STA_CHECKS=$(BUILD)/stachecks-eco1 SIMCHECKS=$(BUILD)/simchecks-eco1
ECO1_OWN_CHECKS := check-floorplan-eco1 check-withdrawn check-scan-top check-xstate check-flat-timing \
  check-vt check-clock-tree

own-checks-eco1: gds-eco1 synth-eco1
	@status=0; \
	for check in $(ECO1_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(ECO1_CHECK_VARS) || { echo "own-checks-eco1: $$check FAIL"; status=1; }; \
	done; \
	exit $$status

check-floorplan-eco1: $(TOP)/3_floorplan.odb $(ECO1_TOP)/final.odb
	BLOCK=springbok_denc FLOORPLAN_DB=$(TOP)/3_floorplan.odb CHECK_DB=$(ECO1_TOP)/final.odb \
	  $(call OPENROAD,springbok_denc) scripts/check_floorplan.tcl
