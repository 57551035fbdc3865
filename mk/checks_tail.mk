# Tail of a closed slice, measured by the top-level testbench with the tail probe built in

TAIL_OUT ?= build/checks/tail
TAIL_CASES ?=
TAIL_THREADS ?= 3
TAIL_RUN_SECONDS ?= 60
TAIL_LIMIT ?=
TAIL_SIGNOFF_CONFIG ?= signoff/cabac_top.toml
TAIL_PERIOD_NS = $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# The clock gate is the kit's cell. The sign-off command models it from
# Liberty, and we take the kit's Verilog model instead.
TAIL_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Bench sources, defines and runs from design.json, macro models from the sign-off configuration
define TAIL_BENCH_FILES
import json, os, sys, tomllib
config, out = sys.argv[1:]
design = json.load(open("design.json"))
bench = design["bench"]
with open(config, "rb") as stream:
    macros = tomllib.load(stream).get("macro", [])
args = ["--top-module", bench["top"], "--timescale", bench.get("timescale") or "1ns/1ps"]
for defines in (design.get("defines"), bench.get("defines")):
    if isinstance(defines, dict):
        args += [f"-D{name}={value}" for name, value in defines.items()]
    elif defines:
        args += [f"-D{name}" for name in defines]
args += [f"-I{folder}" for folder in (design["inc"] or []) + (bench["inc"] or [])]
for macro in macros:
    args += [os.path.expandvars(model) for model in macro.get("model", [])]
args += design["files"] + bench["files"]
with open(f"{out}/bench.f", "w") as stream:
    stream.write("\n".join(args) + "\n")
with open(f"{out}/runs.txt", "w") as stream:
    stream.write("\n".join(bench["plusargs"]) + "\n")
endef
export TAIL_BENCH_FILES

.PHONY: check-tail

check-tail:
	@rm -rf $(TAIL_OUT)/runs && mkdir -p $(TAIL_OUT)/runs
	python3 -c "$$TAIL_BENCH_FILES" $(TAIL_SIGNOFF_CONFIG) $(TAIL_OUT)
	verilator --binary --timing -Wno-fatal -j $(TAIL_THREADS) --threads 1 --Mdir $(TAIL_OUT)/obj -o bench \
	  -f $(TAIL_OUT)/bench.f $(TAIL_CELLS) tb/tail_probe.sv > $(TAIL_OUT)/build.log 2>&1 \
	  || { tail -n 20 $(TAIL_OUT)/build.log; echo "CHECK tail FAIL bench did not build"; exit 1; }

# Runs one after another from the project root. A run passes when its last
# line, Verilator's own report aside, is BENCH PASS and it prints the tail of
# both engines. The bench fails a slice without cabac_zero_words over the
# limit, and a slice with k of them over the limit plus ceil(3k / 8) cycles.
# A slice with zero words over the limit alone is the listed miss of
# signoff/pending (check-tail): the report counts it on a line of its own,
# and the check passes only while every other slice meets the limit.
# TAIL_LIMIT sets the bench's limit for the check's own failing run.
	@report=$(TAIL_OUT)/tail.rpt; failed=0; \
	printf '%-22s %-6s %8s %8s %8s %8s %8s  %s\n' run engine judged worst zw-slices zw-over zw-worst result > $$report; \
	while read -r plusargs; do \
	  name=$$(echo $$plusargs | tr -d + | tr ' ' ,); log=$(TAIL_OUT)/runs/$$name.log; \
	  timeout $(TAIL_RUN_SECONDS) $(TAIL_OUT)/obj/bench $$plusargs $(if $(TAIL_CASES),+cases=$(TAIL_CASES)) \
	    $(if $(TAIL_LIMIT),+tail_cycles=$(TAIL_LIMIT)) +period_ns=$(TAIL_PERIOD_NS) > $$log 2>&1; code=$$?; \
	  result=pass; \
	  if [ $$code -eq 124 ]; then result="timed out"; \
	  elif [ $$code -ne 0 ]; then result="exit code $$code"; \
	  elif grep -qE 'BENCH FAIL|%Error|Assertion failed' $$log; then result="bench failed"; \
	  elif [ "$$(grep -v '^- ' $$log | tail -n 1)" != "BENCH PASS" ]; then result="no BENCH PASS"; \
	  elif [ $$(grep -cE '^eng[01] tail: ' $$log) -ne 2 ]; then result="no tail figures"; \
	  elif [ $$(grep -cE '^eng[01] zero-word tail: ' $$log) -ne 2 ]; then result="no zero-word tail figures"; fi; \
	  [ "$$result" = pass ] || failed=$$((failed + 1)); \
	  for engine in eng0 eng1; do \
	    figures=$$(sed -nE "s/^$$engine tail: worst ([0-9]+) cycles .* over ([0-9]+) closed slices.*/\2 \1/p; \
	      s/^$$engine tail: no figure over ([0-9]+) closed slices.*/\1 none/p" $$log); \
	    zero=$$(sed -nE "s/^$$engine zero-word tail: ([0-9]+) closed slices with cabac_zero_words, ([0-9]+) over [0-9]+ cycles, worst ([0-9]+) cycles.*/\1 \2 \3/p; \
	      s/^$$engine zero-word tail: 0 closed slices with cabac_zero_words, 0 over [0-9]+ cycles$$/0 0 none/p" $$log); \
	    printf '%-22s %-6s %8s %8s %8s %8s %8s  %s\n' $$name $$engine $${figures:-- -} $${zero:-- - -} "$$result" >> $$report; \
	  done; \
	done < $(TAIL_OUT)/runs.txt; \
	awk -v failed=$$failed -v limit=$(or $(TAIL_LIMIT),12) 'NR > 1 && $$3 ~ /^[0-9]+$$/ { judged += $$3 } \
	  NR > 1 && $$4 ~ /^[0-9]+$$/ && $$4 > worst { worst = $$4 } \
	  NR > 1 && $$5 ~ /^[0-9]+$$/ { zero += $$5 } \
	  NR > 1 && $$6 ~ /^[0-9]+$$/ { over += $$6 } \
	  NR > 1 && $$7 ~ /^[0-9]+$$/ && $$7 > zworst { zworst = $$7 } \
	  NR > 1 { runs[$$1] = 1 } \
	  END { printf "CHECK tail %s worst %d cycles over %d slices without cabac_zero_words judged, %d of %d runs failed\n", \
	          failed || judged == 0 ? "FAIL" : "PASS", worst, judged, failed, length(runs); \
	        if (over > 0) printf "CHECK tail LISTED MISS %d of %d slices with cabac_zero_words over %d cycles, worst %d cycles, %s %d + ceil(3k / 8) (signoff/pending, check-tail)\n", \
	          over, zero, limit, zworst, failed ? "runs failed, see above, against" : "none over", limit }' $$report >> $$report; \
	cat $$report; \
	grep -q '^CHECK tail PASS' $$report
