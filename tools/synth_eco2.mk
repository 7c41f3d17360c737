# ECO 2 SYNTHESIS
# The patched copy goes through the release's synthesis script, libraries and constraints into a
# folder of its own. Sign-off's equivalence compares the ECO's routed netlist with this one.
ECO2_SYNTH_DIR := $(BUILD)/eco2/synth
ECO2_SYNTH_NETLIST := $(ECO2_SYNTH_DIR)/$(TOP).synth.v

.PHONY: eco2-synth eco2-equiv

$(ECO2_SYNTH_DIR)/inputs.sha256: $(ECO2_RTL_FILES) $(wildcard constraints/*.sdc) /opt/signoff/sdc.tcl \
		tools/synth.tcl tools/synth_eco2.mk FORCE
	$(call content_stamp,$(shell $(GATESYN) --version) $(SYNTH_LIBERTY))

$(ECO2_SYNTH_DIR)/synth.done: $(ECO2_SYNTH_DIR)/inputs.sha256
	SYNTH_OUT=$(ECO2_SYNTH_DIR) SYNTH_NETLIST=$(ECO2_SYNTH_DIR)/fresh.synth.v SYNTH_THREADS=$(THREADS) SYNTH_SDC=$(SYNTH_SDC) \
	    SYNTH_LIBERTY="$(strip $(SYNTH_LIBERTY))" SYNTH_FILES="$(ECO2_RTL_FILES)" \
	    $(GATESYN) tools/synth.tcl > $(ECO2_SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -30 $(ECO2_SYNTH_DIR)/synth.log; exit 1; }
	if cmp -s $(ECO2_SYNTH_DIR)/fresh.synth.v $(ECO2_SYNTH_NETLIST); then rm $(ECO2_SYNTH_DIR)/fresh.synth.v; \
	    else mv $(ECO2_SYNTH_DIR)/fresh.synth.v $(ECO2_SYNTH_NETLIST); fi
	grep -E '^(cells|registers|area|worst slack)' $(ECO2_SYNTH_DIR)/results.txt
	touch $@

$(ECO2_SYNTH_NETLIST): $(ECO2_SYNTH_DIR)/synth.done
	test -f $@

eco2-synth: $(ECO2_SYNTH_NETLIST)

# The project's equivalence job on an ECO netlist against the patched RTL, in a folder of its own.
# It takes no hints: the release's stages describe another RTL, and neither synthesis made the
# edited netlist. With the release's hints eqcheck ended INCONCLUSIVE (exit 2) after 14 minutes,
# finding no relation between the registers; without them it proved the netlist in 33 s.
ECO2_EQUIV_NETLIST ?= $(BUILD)/eco2/layout/final/$(TOP).v
eco2-equiv: $(ECO2_SRC)/.applied
	$(MAKE) equiv EQUIV_NETLIST=$(ECO2_EQUIV_NETLIST) EQUIV_DIR=$(BUILD)/eco2/equiv EQUIV_HINTS= \
	    RTL_FILES="$(ECO2_RTL_FILES)" -o $(ECO2_EQUIV_NETLIST)
