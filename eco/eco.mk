# ----------------------------------------------------------------------------
# eco.mk  Final drop: patched tree and its bench runs
# ----------------------------------------------------------------------------

FINAL_TREE ?= build/final
FINAL_PATCHES := eco/final_rtl.patch eco/final_tb.patch

.PHONY: final-tree final-diff bench-final-mvcc_slice bench-final-mvcc_engine

# ============================================================================
# Patched copy of the frozen tree
# ============================================================================

final-tree:
	rm -rf $(FINAL_TREE).new
	mkdir -p $(FINAL_TREE).new
	cp -r rtl tb designs constraints $(FINAL_TREE).new/
	for p in $(FINAL_PATCHES); do \
	  patch -p1 -d $(FINAL_TREE).new --batch --forward --no-backup-if-mismatch -r - < $$p || exit 1; \
	done
	if diff -rq $(FINAL_TREE).new $(FINAL_TREE) > /dev/null 2>&1; then rm -rf $(FINAL_TREE).new; \
	else rm -rf $(FINAL_TREE); mv $(FINAL_TREE).new $(FINAL_TREE); echo "final-tree: patched copy rewritten"; fi

# The patches again from an edited copy: make final-tree, edit the copy's
# rtl/ and tb/, then make final-diff
final-diff:
	rm -rf $(FINAL_TREE).diff
	mkdir -p $(FINAL_TREE).diff
	ln -s $(CURDIR) $(FINAL_TREE).diff/a
	ln -s $(abspath $(FINAL_TREE)) $(FINAL_TREE).diff/b
	cd $(FINAL_TREE).diff && { diff -Naur a/rtl b/rtl; test $$? -le 1; } \
	  | sed 's/^\(---\|+++\) \([^\t]*\)\t.*$$/\1 \2/' > $(CURDIR)/eco/final_rtl.patch
	cd $(FINAL_TREE).diff && { diff -Naur a/tb b/tb; test $$? -le 1; } \
	  | sed 's/^\(---\|+++\) \([^\t]*\)\t.*$$/\1 \2/' > $(CURDIR)/eco/final_tb.patch

# ============================================================================
# Lock, design, bench, mutants and coverage of each level
# ============================================================================

bench-final-mvcc_slice bench-final-mvcc_engine: bench-final-%: final-tree
	signoff run signoff/$*_final.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) \
	  --out build/signoff_bench_final_$*
