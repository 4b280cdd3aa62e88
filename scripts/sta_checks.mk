.PHONY: check-flat-timing check-vt check-clock-tree test-sta-checks

STA_CHECKS ?= $(BUILD)/stachecks
STA_THREADS ?= 4
STA := sta -no_init -no_splash -exit -threads $(STA_THREADS)
STA_OPENROAD := openroad -no_init -no_splash -exit -threads $(STA_THREADS)

SHARD_NETLIST ?= $(SHARD)/final.v
SHARD_SPEF ?= $(SHARD)/final.spef
SHARD_DB ?= $(SHARD)/final.odb
TOP_NETLIST ?= $(TOP)/final.v
TOP_SPEF ?= $(TOP)/final.spef
TOP_DB ?= $(TOP)/final.odb

STA_CORNERS ?= SS FF
SHARD_MODES ?= constraints/denc_shard_func.sdc constraints/denc_shard_shift.sdc
TOP_MODES ?= constraints/springbok_denc_func.sdc constraints/springbok_denc_shift.sdc

# flat timing, each level alone or the top with every partition instance linked in
FLAT_LEVELS ?= denc_shard springbok_denc
flat_denc_shard = FLAT_DESIGN=denc_shard FLAT_NETLISTS="$(SHARD_NETLIST)" FLAT_SPEF=$(SHARD_SPEF)
flat_springbok_denc = FLAT_DESIGN=springbok_denc FLAT_NETLISTS="$(TOP_NETLIST) $(SHARD_NETLIST)" \
  FLAT_SPEF=$(TOP_SPEF) BLOCK_CELL=denc_shard BLOCK_SPEF=$(SHARD_SPEF)
modes_denc_shard = $(SHARD_MODES)
modes_springbok_denc = $(TOP_MODES)

# every session runs, and the target fails after the last if any failed
check-flat-timing:
	@mkdir -p $(STA_CHECKS)/flat
	@status=0; \
	$(foreach level,$(FLAT_LEVELS),$(foreach corner,$(STA_CORNERS),$(foreach sdc,$(modes_$(level)),\
	  log=$(STA_CHECKS)/flat/$(level)_$(corner)_$(basename $(notdir $(sdc))).log; start=$$SECONDS; \
	  $(flat_$(level)) CORNER=$(corner) MODE_SDC=$(sdc) REPORT_DIR=$(STA_CHECKS)/flat \
	    $(STA) scripts/flat_timing.tcl > $$log 2>&1 || status=1; \
	  grep '^flat-timing: [^ ]* [^ ]* [^ ]* \(PASS\|FAIL\)' $$log || { echo "flat-timing: $(level) $(corner) $(sdc) FAIL, no summary in $$log"; status=1; }; \
	  echo "flat-timing: $$((SECONDS - start)) s, $$log"; ))) \
	exit $$status

# threshold-voltage share of each level's standard cells, and of the top counted flat
VT_NETLISTS ?= $(SHARD_NETLIST) $(TOP_NETLIST)
VT_LIMIT_PCT ?= 25

check-vt:
	scripts/vt_share.py --limit $(VT_LIMIT_PCT) --macro fakeram_256x64 $(VT_NETLISTS)

# clock tree of each level, the partition first since the top is balanced against its figures
CLOCK_LEVELS ?= denc_shard springbok_denc
SKEW_LIMIT_PS ?= 80
INSERTION_LIMIT_PS ?= 350
BALANCE_LIMIT_PS ?= 50
CLOCK_LIMITS ?=

# the top's registers wait for the trunk to the partitions and their own tree,
# so its target follows from them (implementation plan, section Clock trees)
TOP_INSERTION_LIMIT_PS ?= 570

# designed offsets, read by the top's clock script too
TOP_SKEW_GROUPS ?= flow/springbok_denc/skew_groups.tcl

clock_denc_shard = CLOCK_DESIGN=denc_shard CLOCK_DB=$(SHARD_DB) CLOCK_SPEF=$(SHARD_SPEF) CLOCKS=clk \
  MODE_SDC=constraints/denc_shard_func.sdc INSERTION_LIMIT_PS=$(INSERTION_LIMIT_PS)
clock_springbok_denc = CLOCK_DESIGN=springbok_denc CLOCK_DB=$(TOP_DB) CLOCK_SPEF=$(TOP_SPEF) CLOCKS="clk pclk" \
  MODE_SDC=constraints/springbok_denc_func.sdc BLOCK_CELL=denc_shard INSERTION_LIMIT_PS=$(TOP_INSERTION_LIMIT_PS) \
  SKEW_GROUPS=$(TOP_SKEW_GROUPS)
lower = $(shell echo $(1) | tr A-Z a-z)

check-clock-tree:
	@mkdir -p $(STA_CHECKS)/clock
	@status=0; \
	$(foreach corner,$(STA_CORNERS),$(foreach level,$(CLOCK_LEVELS),\
	  log=$(STA_CHECKS)/clock/$(level)_$(corner).log; start=$$SECONDS; \
	  $(clock_$(level)) CORNER=$(corner) SKEW_LIMIT_PS=$(SKEW_LIMIT_PS) \
	    BALANCE_LIMIT_PS=$(BALANCE_LIMIT_PS) CLOCK_LIMITS=$(CLOCK_LIMITS) \
	    BLOCK_LIB=$(SHARD)/denc_shard_$(call lower,$(corner)).lib \
	    PARTITION_FIGURES=$(STA_CHECKS)/clock/denc_shard_$(corner).figures \
	    FIGURES=$(STA_CHECKS)/clock/$(level)_$(corner).figures \
	    $(STA_OPENROAD) scripts/clock_tree.tcl > $$log 2>&1 || status=1; \
	  grep '^clock-tree:' $$log || { echo "clock-tree: $(level) $(corner) FAIL, no summary in $$log"; status=1; }; \
	  echo "clock-tree: $$((SECONDS - start)) s, $$log"; )) \
	exit $$status

# each check once on a bad input, which it must fail with its own verdict line
test-sta-checks:
	@mkdir -p $(STA_CHECKS)/bad
	sed -f tests/cases/check_vt_slvt.sed $(SHARD_NETLIST) > $(STA_CHECKS)/bad/check_vt_slvt.v
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-vt VT_NETLISTS=$(STA_CHECKS)/bad/check_vt_slvt.v \
	  | tee $(STA_CHECKS)/bad/check_vt.log
	grep -q '^check-vt: denc_shard FAIL slvt' $(STA_CHECKS)/bad/check_vt.log
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-flat-timing FLAT_LEVELS=denc_shard STA_CORNERS=SS \
	  SHARD_MODES=tests/cases/check_flat_tight.sdc STA_CHECKS=$(STA_CHECKS)/bad \
	  | tee $(STA_CHECKS)/bad/check_flat.log
	grep -q '^flat-timing: denc_shard SS tight FAIL setup slack negative' $(STA_CHECKS)/bad/check_flat.log
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-clock-tree CLOCK_LEVELS=denc_shard STA_CORNERS=SS \
	  CLOCK_LIMITS=tests/cases/check_clock_tight.tcl STA_CHECKS=$(STA_CHECKS)/bad \
	  | tee $(STA_CHECKS)/bad/check_clock.log
	grep -q '^clock-tree: denc_shard SS FAIL clk skew' $(STA_CHECKS)/bad/check_clock.log
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-clock-tree STA_CORNERS=SS \
	  TOP_SKEW_GROUPS=tests/cases/check_clock_offset.tcl STA_CHECKS=$(STA_CHECKS)/bad/offset \
	  | tee $(STA_CHECKS)/bad/check_clock_offset.log
	grep -q '^clock-tree: springbok_denc SS clk group u_reply_xbar/lrsp_\* FAIL offset' $(STA_CHECKS)/bad/check_clock_offset.log
	@echo "test-sta-checks: each check failed on its bad input"
