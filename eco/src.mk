# Release 1.2 sources: a patched copy of release 1.1's RTL, model and cases

ECO_SRC := build/eco/src
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/cases.patch
ECO_INPUTS := rtl model tests/cases $(ECO_PATCHES) eco/src.mk
ECO_SOURCE_ID := $(ECO_SRC)/.source_id
ECO_CHANGED_CASES := saturation random zero_rate
ECO_SAME_CASES := workload cfg_in_flight pass_pause backpressure malformed reset_bsr reset_grant reset_topk dense

.PHONY: eco-src eco-cases-check eco-model-test

# The copy is taken from HEAD, never from the working tree, and is made again from
# nothing whenever the committed inputs differ from those it was made from. The
# generator rewrites the case README, so we hold it to the patched one with a cmp.
eco-src:
	@objects="$$(git rev-parse $(addprefix HEAD:,$(ECO_INPUTS)))" || exit 1; \
	source_id="$$(echo $$objects)"; \
	if [ "$$source_id" = "$$(cat $(ECO_SOURCE_ID) 2>/dev/null)" ]; then \
	  echo "$(ECO_SRC) is up to date with HEAD"; exit 0; \
	fi; \
	set -e; \
	rm -rf $(ECO_SRC); \
	mkdir -p $(ECO_SRC); \
	git archive HEAD rtl model tests/cases | tar -x -C $(ECO_SRC); \
	for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  git show HEAD:$$patch | patch -p1 -F0 --batch --no-backup-if-mismatch -s -d $(ECO_SRC); \
	done; \
	for name in $(ECO_CHANGED_CASES); do rm -rf $(ECO_SRC)/tests/cases/$$name; done; \
	cp $(ECO_SRC)/tests/cases/README.rst $(ECO_SRC)/.patched_readme; \
	cd $(ECO_SRC); \
	PYTHONDONTWRITEBYTECODE=1 python3 model/gen_cases.py; \
	cmp .patched_readme tests/cases/README.rst; \
	rm .patched_readme; \
	echo "$$source_id" > .source_id

eco-cases-check: eco-src
	@status=0; \
	for name in $(ECO_SAME_CASES); do \
	  files="$$( (ls tests/cases/$$name; ls $(ECO_SRC)/tests/cases/$$name) | sort -u)"; \
	  for file in $$files; do \
	    cmp tests/cases/$$name/$$file $(ECO_SRC)/tests/cases/$$name/$$file || status=1; \
	  done; \
	  echo "$$name: $$(echo $$files)"; \
	done; \
	if [ $$status = 0 ]; then echo "eco-cases-check: the 9 unchanged cases are equal to tests/cases"; \
	else echo "eco-cases-check: FAIL"; fi; \
	exit $$status

eco-model-test: eco-src
	cd $(ECO_SRC) && PYTHONDONTWRITEBYTECODE=1 python3 -m pytest -q -p no:cacheprovider model
