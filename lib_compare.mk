# TIMING MODELS OF TWO RELEASES
# Each Liberty file of LIB_COMPARE_OLD is compared arc by arc with the file of
# the same name in LIB_COMPARE_NEW. The full listing of each pair goes to
# LIB_COMPARE_DIR, and its summary and verdict to the screen. A file on one
# side only, or no file at all, fails. LIB_COMPARE_MAX_PS, when given, fails
# any pair with an arc that moved by more.
LIB_COMPARE_OLD ?= build/views
LIB_COMPARE_NEW ?= build/eco/views
LIB_COMPARE_DIR ?= build/lib_compare
LIB_COMPARE_MAX_PS ?=
PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: lib_compare

# Every pair runs even after one fails, so that one run lists all of them.
lib_compare:
	@mkdir -p $(LIB_COMPARE_DIR)
	@old=$$(cd $(LIB_COMPARE_OLD) 2>/dev/null && ls *.lib 2>/dev/null); \
	new=$$(cd $(LIB_COMPARE_NEW) 2>/dev/null && ls *.lib 2>/dev/null); \
	status=0; \
	if [ -z "$$old" ] || [ -z "$$new" ]; then \
	  echo "lib_compare: FAIL: no Liberty file in $(LIB_COMPARE_OLD) or $(LIB_COMPARE_NEW)"; exit 2; \
	fi; \
	for name in $$(comm -3 <(echo "$$old") <(echo "$$new") | tr -d '\t'); do \
	  echo "lib_compare: FAIL: $$name is in only one of $(LIB_COMPARE_OLD) and $(LIB_COMPARE_NEW)"; status=1; \
	done; \
	for name in $$(comm -12 <(echo "$$old") <(echo "$$new")); do \
	  listing=$(LIB_COMPARE_DIR)/$${name%.lib}.txt; \
	  $(PYTHON) scripts/lib_compare.py $(LIB_COMPARE_OLD)/$$name $(LIB_COMPARE_NEW)/$$name \
	    $(if $(LIB_COMPARE_MAX_PS),--max-ps $(LIB_COMPARE_MAX_PS)) > $$listing; \
	  result=$$?; \
	  echo "$$name:"; grep -E '^(summary|lib_compare: (PASS|FAIL)):' $$listing | sed 's/^/  /'; \
	  [ $$result -gt $$status ] && status=$$result; \
	done; \
	exit $$status
