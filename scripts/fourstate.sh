#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# fourstate.sh : four-state reset check of the tile in Icarus
# -----------------------------------------------------------------------------

set -euo pipefail

out=""
models=""
rtl=""
verilog=""
plusargs=()
bench=tb/fourstate_tb.sv
threads=${THREADS:-4}
sim_limit=${FOURSTATE_TIMEOUT:-600}

while [[ $# -gt 0 ]]; do
  case $1 in
    --out)     out=$2; shift 2 ;;
    --models)  models=$2; shift 2 ;;
    --rtl)     rtl=$2; shift 2 ;;
    --verilog) verilog=$2; shift 2 ;;
    --vcd)     plusargs+=(+vcd); shift ;;
    *)         echo "usage: fourstate.sh --out DIR --models FILES (--rtl FILES | --verilog FILES) [--vcd]" >&2
               exit 2 ;;
  esac
done

fail() {
  echo "FOURSTATE FAIL: $*"
  exit 1
}

[[ -n $out ]] || fail "no --out folder"
[[ -n $models ]] || fail "no --models files"
[[ -n $rtl || -n $verilog ]] || fail "neither --rtl nor --verilog given"
[[ -z $rtl || -z $verilog ]] || fail "--rtl and --verilog are exclusive"
for tool in iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
for file in $bench $models $rtl $verilog; do
  [[ -f $file ]] || fail "missing file $file"
done

start=$(date +%s)
rm -rf "$out"
mkdir -p "$out/models"

# -----------------------------------------------------------------------------
# SRAM models
# -----------------------------------------------------------------------------
# The write-latency probe of the cell SRAM model assigns package variables,
# which Icarus cannot parse. It is cut from a copy; the array is unchanged and
# starts at X like every other register.
model_copies=()
model_names=()
for file in $models; do
  copy="$out/models/$(basename "$file")"
  awk '{ line[NR] = $0 }
       /Write-latency probe/ { cut = NR - 1 }
       /^endmodule/          { last = NR }
       END { for (i = 1; i <= NR; i++) if (!cut || i < cut || i >= last) print line[i] }' \
    "$file" > "$copy"
  model_copies+=("$copy")
  model_names+=($(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' "$file"))
done

# -----------------------------------------------------------------------------
# RTL conversion
# -----------------------------------------------------------------------------
# Icarus 13 cannot elaborate the RTL (packed array parameters in in_port.sv),
# so Yosys writes it out as plain Verilog after proc, with no optimisation that
# could fold an unknown. The hierarchy is kept because Icarus takes minutes to
# compile the flat tile. Processes become multiplexers, so an unknown select
# gives X as it does in a netlist rather than taking the else branch.
# A bit-wise multiplexer (from a write to one element of a packed array) has
# no Verilog primitive, so it is mapped to one multiplexer a bit.
if [[ -n $rtl ]]; then
  command -v yosys > /dev/null || fail "yosys not found"
  blackbox_args=""
  for name in "${model_names[@]}"; do
    blackbox_args+=" --blackboxed-module $name"
  done
  yosys -q -l "$out/convert.log" -p "
    read_slang -j $threads --top xbar_tile --keep-hierarchy --ignore-assertions $blackbox_args ${model_copies[*]} $rtl
    hierarchy -check -top xbar_tile
    proc
    simplemap t:\$bwmux
    opt_clean
    write_verilog -noattr $out/xbar_tile.v" > /dev/null \
    || { tail -n 20 "$out/convert.log"; fail "Yosys conversion failed"; }

  # An initial value in the converted RTL would hide the power-up X
  if grep -q '^\s*initial\b' "$out/xbar_tile.v"; then
    fail "converted RTL holds initial values ($out/xbar_tile.v)"
  fi
  verilog=$out/xbar_tile.v
fi

# -----------------------------------------------------------------------------
# Compile and run
# -----------------------------------------------------------------------------
iverilog -g2012 -s fourstate_tb -o "$out/fourstate.vvp" $bench $verilog "${model_copies[@]}" \
  > "$out/compile.log" 2>&1 \
  || { tail -n 20 "$out/compile.log"; fail "Icarus compile failed"; }

status=0
(cd "$out" && timeout "$sim_limit" vvp -n fourstate.vvp "${plusargs[@]}") > "$out/fourstate.log" 2>&1 || status=$?

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
# The log must end in a PASS line with no FAIL line before it and vvp must
# exit cleanly, so that a crash or a time-out never passes.
elapsed=$(( $(date +%s) - start ))
grep '^fourstate:' "$out/fourstate.log" || true
verdict=$(grep -E '^FOURSTATE (PASS|FAIL)' "$out/fourstate.log" | head -n 1 || true)

if [[ $status -eq 124 ]]; then
  fail "simulation stopped after $sim_limit s (log $out/fourstate.log)"
elif [[ $verdict == "FOURSTATE PASS" && $status -eq 0 ]]; then
  echo "FOURSTATE PASS ($elapsed s, log $out/fourstate.log)"
elif [[ $verdict == "FOURSTATE FAIL"* ]]; then
  echo "$verdict"
  echo "fourstate: $elapsed s, log $out/fourstate.log"
  exit 1
else
  tail -n 20 "$out/fourstate.log"
  fail "no verdict, vvp exit status $status (log $out/fourstate.log)"
fi
