CHECK_GDS ?= build/labasa_qx/6_final.gds
ANTENNA_TOP ?= labasa_qx
ANTENNA_REPORTS ?= build/labasa_qx/reports/antenna_strict
ANTENNA_SELFTEST ?= build/antenna/selftest
PYTHON_EXE ?= python3
ANTENNA_SCRIPT ?= scripts/antenna_strict.sh

.PHONY: antenna-check antenna-check-selftest

antenna-check:
	$(ANTENNA_SCRIPT) $(CHECK_GDS) $(ANTENNA_TOP) $(ANTENNA_REPORTS)

# Each case must end on the verdict named after it, and a FAIL counts only
# with violations found, so that a crash of the deck cannot pass for one.
ANTENNA_CASES := antenna_bad:FAIL antenna_late_diode:FAIL antenna_clean:PASS

antenna-check-selftest:
	@mkdir -p $(ANTENNA_SELFTEST)
	$(PYTHON_EXE) tests/cases/antenna/make_bad.py $(ANTENNA_SELFTEST)
	@failed=0; \
	for entry in $(ANTENNA_CASES) missing:FAIL; do \
	  name=$${entry%%:*}; want=$${entry#*:}; out=$(ANTENNA_SELFTEST)/$$name.out; \
	  $(ANTENNA_SCRIPT) $(ANTENNA_SELFTEST)/$$name.gds $$name $(ANTENNA_SELFTEST)/$$name > $$out 2>&1; \
	  got=$$(sed -n 's/^\(PASS\|FAIL\) antenna strict:.*/\1/p' $$out | tail -1); \
	  count=$$(sed -n 's/^FIGURE antenna_strict_violations //p' $$out); \
	  ok=1; [ "$$got" = "$$want" ] || ok=0; \
	  case $$name:$$want in \
	    missing:*) grep -q "no GDS" $$out || ok=0 ;; \
	    *:FAIL) [ -n "$$count" ] && [ "$$count" -gt 0 ] || ok=0 ;; \
	    *:PASS) [ "$$count" = 0 ] || ok=0 ;; \
	  esac; \
	  echo "antenna selftest: $$name gave $${got:-nothing} ($${count:-no} violations), expected $$want"; \
	  [ $$ok = 1 ] || { failed=1; tail -3 $$out; }; \
	done; \
	if [ $$failed = 0 ]; then echo "PASS antenna check selftest"; else echo "FAIL antenna check selftest"; exit 1; fi
