# latency of the bench's workload and latency runs, RTL and final netlists
LATENCY := $(BUILD)/latency

LATENCY_SHARD_NETLIST ?= $(SHARD)/final.v
LATENCY_TOP_NETLIST ?= $(TOP)/final.v

LATENCY_FLAGS ?=

.PHONY: latency check-latency-cases

# like the scan checks, this reads the netlists and the kit as they stand and
# fails when one is missing, so that it never starts a flow stage. The commit
# that built the netlists comes from the record that the final stage writes
# beside each (final.v.built); a netlist without one stops the report.
# Release 1.0's report is set beside the new figures
latency:
	scripts/latency_report.py --work $(LATENCY) --shard-netlist $(LATENCY_SHARD_NETLIST) \
	  --top-netlist $(LATENCY_TOP_NETLIST) --kit $(KIT_DIR) --baseline doc/latency-1.0.rst \
	  --doc doc/latency.rst $(LATENCY_FLAGS)

# the netlists' build record on bad inputs: a netlist without a record and one
# whose record names another netlist must each stop the report, and the same
# netlist with a record written for it must be read. A baseline report with a
# figure cut off must stop it too, before it copies or builds anything. Its
# one-second timeout keeps a build short, should the baseline ever be read later
LATENCY_CASES := $(BUILD)/latency_cases

check-latency-cases:
	rm -rf $(LATENCY_CASES) && mkdir -p $(LATENCY_CASES)/none $(LATENCY_CASES)/stale $(LATENCY_CASES)/good
	for dir in none stale good; do cp tests/cases/latency_netlist.v $(LATENCY_CASES)/$$dir/final.v; done
	cp tests/cases/latency_netlist_stale.built $(LATENCY_CASES)/stale/final.v.built
	scripts/built_by.sh $(LATENCY_CASES)/good/final.v
	for dir in none stale; do \
	  scripts/latency_report.py --record-only --work $(LATENCY_CASES)/work --shard-netlist $(LATENCY_CASES)/$$dir/final.v \
	    --top-netlist $(LATENCY_CASES)/good/final.v >$(LATENCY_CASES)/$$dir.log 2>&1; status=$$?; \
	  tail -n 1 $(LATENCY_CASES)/$$dir.log; \
	  if [ $$status -ne 2 ] || ! grep -q "LATENCY ERROR" $(LATENCY_CASES)/$$dir.log; then \
	    echo "check-latency-cases: the $$dir record was not refused"; exit 1; fi; \
	done
	scripts/latency_report.py --work $(LATENCY_CASES)/cut --shard-netlist $(LATENCY_CASES)/good/final.v \
	  --top-netlist $(LATENCY_CASES)/good/final.v --timeout 1 --baseline tests/cases/latency_baseline_cut.rst \
	  --doc $(LATENCY_CASES)/cut.rst >$(LATENCY_CASES)/cut.log 2>&1; status=$$?; \
	tail -n 1 $(LATENCY_CASES)/cut.log; \
	if [ $$status -ne 2 ] || ! grep -q "LATENCY ERROR: Broken: baseline tests/cases/latency_baseline_cut.rst" \
	    $(LATENCY_CASES)/cut.log || [ -e $(LATENCY_CASES)/cut ] || [ -e $(LATENCY_CASES)/cut.rst ]; then \
	  echo "check-latency-cases: the cut baseline was not refused before the runs"; exit 1; fi
	scripts/latency_report.py --record-only --work $(LATENCY_CASES)/work --shard-netlist $(LATENCY_CASES)/good/final.v \
	  --top-netlist $(LATENCY_CASES)/good/final.v --baseline doc/latency-1.0.rst
