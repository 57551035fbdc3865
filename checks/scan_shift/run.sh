#!/usr/bin/env bash
# Scan shift check of a cabac_top layout database
set -u

here=$(cd "$(dirname "$0")" && pwd)
project=$(cd "$here/../.." && pwd)
odb=${CHECK_ODB:-$project/build/cabac_top/results/asap7/cabac_top/eco/6_final.odb}
work=${SCAN_SHIFT_DIR:-$project/build/checks/scan_shift}
threads=${SCAN_SHIFT_THREADS:-2}
samples=1300
problems=()

mkdir -p "$work"
work=$(cd "$work" && pwd)
rm -f "$work"/{netlist.v,chains.txt,chain_order.txt,cells.v,shift.vvp,shift.txt}

step() {
  local name=$1
  shift
  echo "scan shift: $name"
  if ! "$@" > "$work/$name.log" 2>&1; then
    tail -n 20 "$work/$name.log"
    problems+=(--problem "$name step failed, see $work/$name.log")
    return 1
  fi
  tail -n 2 "$work/$name.log"
}

# Tools and inputs
for tool in openroad iverilog vvp python3 timeout; do
  if ! command -v "$tool" > /dev/null; then
    problems+=(--problem "$tool is not on PATH")
  fi
done
if [[ ! -f $odb ]]; then
  problems+=(--problem "no database $odb")
fi
liberty=()
for library in AO INVBUF OA SEQ SIMPLE; do
  for flavor in RVT SLVT; do
    liberty+=("${FLOW_HOME:-/opt/orfs/flow}"/platforms/asap7/lib/NLDM/asap7sc7p5t_${library}_${flavor}_TT_nldm_*.lib*)
  done
done
for file in "${liberty[@]}"; do
  if [[ ! -f $file ]]; then
    problems+=(--problem "no Liberty file $file")
  fi
done

# Trace, models and simulation
if [[ ${#problems[@]} -eq 0 ]]; then
  CHECK_ODB=$odb SCAN_SHIFT_DIR=$work step trace \
    timeout 1800 openroad -no_init -no_splash -threads "$threads" -exit "$here/chains.tcl" &&
  step models python3 "$here/cell_models.py" --netlist "$work/netlist.v" --output "$work/cells.v" \
    $(printf -- '--model %s ' "$project"/models/*.sv) "${liberty[@]}" &&
  step compile timeout 1800 iverilog -g2012 -o "$work/shift.vvp" -s scan_shift_tb \
    "$work/cells.v" "$project"/models/*.sv "$work/netlist.v" "$here/scan_shift_tb.sv"
  if [[ ${#problems[@]} -eq 0 ]]; then
    ctrl_chains=$(awk '$1 == "chain" && $3 == "clk_ctrl" { mask += 2 ^ $2 } END { printf "%08x", mask }' \
      "$work/chains.txt")
    cd "$work"
    step simulation timeout 3600 vvp -n shift.vvp +ctrl_chains="$ctrl_chains" +samples=$samples
    cd "$project"
  fi
fi

# Verdict
if ! command -v python3 > /dev/null; then
  echo "CHECK scan-shift FAIL 0/0 (0 flops)"
  exit 1
fi
python3 "$here/verdict.py" --chains "$work/chains.txt" --shift "$work/shift.txt" --samples $samples \
  "${problems[@]}" | tee "$work/verdict.txt"
status=${PIPESTATUS[0]}
if [[ $status -eq 0 ]]; then
  exit 0
fi
if ! tail -n 1 "$work/verdict.txt" | grep -q '^CHECK scan-shift '; then
  echo "CHECK scan-shift FAIL 0/0 (0 flops)"
fi
exit 1
