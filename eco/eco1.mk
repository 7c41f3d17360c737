# ECO 1: UNSATISFIED-CHECK COUNT
# Release 1.1 changes release 1.0 by a patch to the RTL, model, testbench and vectors. The committed
# rtl/, model/, tb/ and tests/ stay those of release 1.0, so make applies the patch to a copy.
ECO1_DIR := $(BUILD)/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCH := eco/eco1.patch
ECO1_SOURCES := design.json $(sort $(shell find rtl model tb tests -type f -not -name '*.pyc'))
ECO1_RTL_FILES := $(addprefix $(ECO1_SRC)/,$(RTL_FILES))
ECO1_DESIGN := $(ECO1_DIR)/design.json

.PHONY: eco1-src eco1-model-check

$(ECO1_DIR)/src.sha256: $(ECO1_PATCH) $(ECO1_SOURCES) FORCE
	$(call content_stamp,patch -p1)

$(ECO1_SRC)/.applied: $(ECO1_DIR)/src.sha256
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp --parents $(ECO1_SOURCES) $(ECO1_SRC)/
	patch -d $(ECO1_SRC) -p1 --batch --forward --no-backup-if-mismatch < $(ECO1_PATCH) > $(ECO1_DIR)/patch.log \
	    || { cat $(ECO1_DIR)/patch.log; exit 1; }
	touch $@

$(ECO1_RTL_FILES): $(ECO1_SRC)/.applied ;

# The sign-off command runs the bench from the project's root, so the patched design's description
# names the copy's files, and each run reads its vectors from the copy.
$(ECO1_DESIGN): $(ECO1_SRC)/.applied scripts/eco1_design_json.py
	python3 scripts/eco1_design_json.py $(ECO1_SRC) > $@

eco1-src: $(ECO1_DESIGN)

# The schedule check of the code table, the model's self-test and the vectors of the copy.
eco1-model-check: $(ECO1_SRC)/.applied
	cd $(ECO1_SRC) && python3 model/construct_code.py --check rtl/citadelle_code_pkg.sv
	cd $(ECO1_SRC) && python3 model/citadelle_model.py --selftest
	cd $(ECO1_SRC) && python3 model/gen_vectors.py --check tests/cases
