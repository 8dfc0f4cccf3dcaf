# 64QAM REVISION
# The revision's tree is the committed tree with the model patch and the RTL patch applied. The copy is
# made a repository of its own before the patches go in, because git apply run inside the checkout would
# take paths from the checkout's root. git apply refuses a patch that does not apply exactly.
QAM64_SRC := build/qam64/src
QAM64_PATCHES := eco/qam64_model.patch eco/qam64_rtl.patch
QAM64_BENCH_CONFIG := eco/jd_qam64_bench.toml

.PHONY: qam64-src qam64-bench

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
	@echo "qam64-src: $(QAM64_SRC) holds commit $$(cat $(QAM64_SRC)/.source) with $(QAM64_PATCHES)"

# The sign-off command runs in the copy, which is the revision's project root. The copy has no reference
# folder beside it, so the lock is checked on this checkout first.
qam64-bench: qam64-src
	signoff lock
	cd $(QAM64_SRC) && signoff run $(QAM64_BENCH_CONFIG) -j $(THREADS) --only lock,design,bench --out $(CURDIR)/build/signoff/qam64_bench
