# latency of the bench's workload and latency runs, RTL and final netlists
LATENCY := $(BUILD)/latency

LATENCY_SHARD_NETLIST ?= $(SHARD)/final.v
LATENCY_TOP_NETLIST ?= $(TOP)/final.v

# --netlist-commit names the commit that built netlists kept outside a checkout
LATENCY_FLAGS ?=

.PHONY: latency

# like the scan checks, this reads the netlists and the kit as they stand and
# fails when one is missing, so that it never starts a flow stage
latency:
	scripts/latency_report.py --work $(LATENCY) --shard-netlist $(LATENCY_SHARD_NETLIST) \
	  --top-netlist $(LATENCY_TOP_NETLIST) --kit $(KIT_DIR) --doc doc/latency.rst $(LATENCY_FLAGS)
