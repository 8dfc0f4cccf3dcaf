# 64QAM REVISION
# The revision's tree is the committed tree with the model patch and the RTL patch applied. The copy is
# made a repository of its own before the patches go in, because git apply run inside the checkout would
# take paths from the checkout's root. git apply refuses a patch that does not apply exactly.
QAM64_SRC := build/qam64/src
QAM64_PATCHES := eco/qam64_model.patch eco/qam64_rtl.patch
QAM64_BENCH_CONFIG := eco/jd_qam64_bench.toml

.PHONY: qam64-src qam64-bench qam64-model-test qam64-format-draws

qam64-src:
	rm -rf $(QAM64_SRC)
	mkdir -p $(QAM64_SRC)
	git archive --format=tar HEAD | tar -x -C $(QAM64_SRC)
	git -C $(QAM64_SRC) init -q
	set -e; for patch in $(QAM64_PATCHES); do \
	    git -C $(QAM64_SRC) apply --check --whitespace=nowarn $$patch || \
	        { echo "qam64-src: FAIL, $$patch does not apply to the committed tree"; exit 1; }; \
	    git -C $(QAM64_SRC) apply --whitespace=nowarn $$patch; \
	done
	rm -rf $(QAM64_SRC)/.git
	git rev-parse HEAD > $(QAM64_SRC)/.source
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); d["files"] = [sys.argv[2] + "/" + f for f in d["files"]]; d["inc"] = [sys.argv[2] + "/" + f for f in d.get("inc", [])]; json.dump(d, open(sys.argv[3], "w"), indent=2)' \
	    $(QAM64_SRC)/design.json $(QAM64_SRC) build/qam64/design.json
	python3 eco/signoff_design.py $(QAM64_SRC)/design.json $(QAM64_SRC) build/qam64/signoff.json
	@echo "qam64-src: $(QAM64_SRC) holds commit $$(cat $(QAM64_SRC)/.source) with $(QAM64_PATCHES)"

# build/qam64/design.json names the copy's sources from this checkout's root, for the flow. build/qam64/signoff.json
# (eco/signoff_design.py) names every file of the copy, bench, cases and model included, for the layout's sign-off,
# which runs from this checkout. The copy's own design.json serves the bench, which runs inside the copy.

# The sign-off command runs in the copy, which is the revision's project root. The copy has no reference
# folder beside it, so the lock is checked on this checkout first.
qam64-bench: qam64-src
	signoff lock
	cd $(QAM64_SRC) && signoff run $(QAM64_BENCH_CONFIG) -j $(THREADS) --only lock,design,bench --out $(CURDIR)/build/signoff/qam64_bench

# The revision's model test, in the copy: the base's checks and the 64QAM ones, among them the format draws
# (JD_MODEL_JOBS processes, 4 unless set).
qam64-model-test: qam64-src
	cd $(QAM64_SRC) && python3 model/test_model.py

# The format draws of the numerics section in the copy, 64QAM slots with the enable set included (JD_MODEL_JOBS
# processes, 4 unless set; about 6,000 slots).
qam64-format-draws: qam64-src
	cd $(QAM64_SRC) && python3 model/format_draws.py
