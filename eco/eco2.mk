# ECO 2: STATUS BIT 3 CLEAN
# Release 2.3 changes release 2.2 by a patch to the RTL, model, testbench and vectors. The committed
# rtl/, model/, tb/ and tests/ stay those of release 2.2, so make applies the patch to a copy.
ECO2_DIR := $(BUILD)/eco2
ECO2_SRC := $(ECO2_DIR)/src
ECO2_PATCH := eco/eco2.patch
ECO2_SOURCES := design.json $(sort $(shell find rtl model tb tests -type f -not -name '*.pyc'))
ECO2_RTL_FILES := $(addprefix $(ECO2_SRC)/,$(RTL_FILES))
ECO2_DESIGN := $(ECO2_DIR)/design.json
ECO2_DESIGN_1200 := $(ECO2_DIR)/design_1200.json

.PHONY: eco2-src eco2-model-check

$(ECO2_DIR)/src.sha256: $(ECO2_PATCH) $(ECO2_SOURCES) FORCE
	$(call content_stamp,patch -p1)

$(ECO2_SRC)/.applied: $(ECO2_DIR)/src.sha256
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp --parents $(ECO2_SOURCES) $(ECO2_SRC)/
	patch -d $(ECO2_SRC) -p1 --batch --forward --no-backup-if-mismatch < $(ECO2_PATCH) > $(ECO2_DIR)/patch.log \
	    || { cat $(ECO2_DIR)/patch.log; exit 1; }
	touch $@

$(ECO2_RTL_FILES): $(ECO2_SRC)/.applied ;

# Sign-off runs the bench from the project's root, so the patched design's description names the
# copy's files, and each run reads its vectors from the copy. The fast grade's is the same at 0.833 ns.
$(ECO2_DESIGN): $(ECO2_SRC)/.applied scripts/eco_design_json.py
	python3 scripts/eco_design_json.py $(ECO2_SRC) > $@

$(ECO2_DESIGN_1200): $(ECO2_DESIGN) scripts/design_grade.py
	python3 scripts/design_grade.py $< $@ --period-ns $(FAST_PERIOD_NS)

eco2-src: $(ECO2_DESIGN) $(ECO2_DESIGN_1200)

# The schedule check of the code table, the model's self-test and the vectors of the copy.
eco2-model-check: $(ECO2_SRC)/.applied
	cd $(ECO2_SRC) && python3 model/construct_code.py --check rtl/citadelle_code_pkg.sv
	cd $(ECO2_SRC) && python3 model/citadelle_model.py --selftest
	cd $(ECO2_SRC) && python3 model/gen_vectors.py --check tests/cases
