#!/usr/bin/env bash
# ----------------------------------------------------------------
# run.sh
# Scan shift simulation of a placed netlist
# ----------------------------------------------------------------

set -u -o pipefail

if [[ $# -lt 2 ]]; then
  echo "usage: $0 NETLIST TOP [SCAN_IN:SCAN_OUT ...]"
  echo "SCAN FAIL no netlist or top given"
  exit 1
fi

root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=$(realpath -m -s "$1")
top=$2
shift 2
chains=("$@")

# Shift mode settings

clocks=(${SCAN_CLOCKS:-clk})
resets=(${SCAN_RESETS:-rst_n})
enable=${SCAN_ENABLE:-scan_en}
pattern_bits=300

build_dir=$root/build/scan
model_dir=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell

fail() {
  echo "SCAN FAIL $*"
  exit 1
}

# Tools and inputs

for tool in iverilog vvp yosys; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

[[ -f $netlist ]] || fail "missing netlist $netlist"
[[ -d $model_dir ]] || fail "missing cell models in $model_dir"

mkdir -p "$build_dir"
rm -f "$build_dir"/cells_*.v "$build_dir/scan_harness.v" "$build_dir/scan_shift.vvp" \
      "$build_dir/count.log" "$build_dir/compile.log" "$build_dir/scan.log"

# Cell models per threshold flavour

# The library models carry RVT names only. Each flavour found in the
# netlist gets a renamed copy, which is functionally the same cell.
flavours=$(grep -oE '_ASAP7_75t_[A-Z]+\b' "$netlist" | sort -u | sed 's/_ASAP7_75t_//')
[[ -n $flavours ]] || fail "no ASAP7 cells in $netlist"

models=()
for flavour in $flavours; do
  copy=$build_dir/cells_$flavour.v
  for file in "$model_dir"/asap7sc7p5t_*_RVT_*.v "$model_dir/empty.v"; do
    [[ -f $file ]] || fail "missing model file $file"
    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$file"
  done > "$copy"
  models+=("$copy")
done

missing=0
for cell in $(grep -oE '^ *[A-Za-z0-9_]+_ASAP7_75t_[A-Z]+ ' "$netlist" | sort -u); do
  if ! grep -qE "^module $cell\b" "${models[@]}"; then
    echo "no model for $cell"
    missing=1
  fi
done
[[ $missing -eq 0 ]] || fail "cells without a model"

# Sequential cell count

yosys -q -p "read_verilog $netlist; hierarchy -top $top; flatten;
             tee -o $build_dir/count.log select -count t:SDF*;
             tee -a $build_dir/count.log select -count t:*DFF* t:DHL* t:DLL*" \
  > /dev/null 2>&1 || fail "yosys could not read $top from $netlist"

mapfile -t counts < <(grep -oE '^[0-9]+' "$build_dir/count.log")
scan_flops=${counts[0]:-0}
plain_flops=${counts[1]:-0}
echo "$top holds $scan_flops scan flops and $plain_flops non-scan flops or latches"
[[ $scan_flops -gt 0 ]] || fail "no scan flops in $top"
[[ $plain_flops -eq 0 ]] || fail "$plain_flops sequential cells are not scan cells"

# Top ports

mapfile -t ports < <(awk -v top="$top" '
  $1 == "module" && $2 ~ "^" top "(\\(|$)" { inside = 1; next }
  inside && $1 == "endmodule"              { exit }
  inside && $1 ~ /^(input|output|inout)$/  { sub(/;$/, ""); print }
' "$netlist")
[[ ${#ports[@]} -gt 0 ]] || fail "no ports found for module $top"

declare -A direction range
for line in "${ports[@]}"; do
  read -r dir width name <<< "$line"
  if [[ -z $name ]]; then
    name=$width
    width=""
  fi
  direction[$name]=$dir
  range[$name]=$width
done

if [[ ${#chains[@]} -eq 0 ]]; then
  [[ ${range[scan_in]+set} ]] || fail "no scan_in port and no chains given"
  high=$(sed -E 's/\[([0-9]+):.*/\1/' <<< "${range[scan_in]:-[0:0]}")
  for ((bit = 0; bit <= high; bit++)); do
    chains+=("scan_in[$bit]:scan_out[$bit]")
  done
fi

for name in "${clocks[@]}" "${resets[@]}" "$enable"; do
  [[ ${direction[$name]:-} == input ]] || fail "no input port $name"
done

index=0
for chain in "${chains[@]}"; do
  input=${chain%%:*}
  output=${chain#*:}
  [[ ${direction[${input%%\[*}]:-} == input ]] || fail "chain input $input is not an input port"
  [[ ${direction[${output%%\[*}]:-} == output ]] || fail "chain output $output is not an output port"
  echo "chain $index is $input -> $output"
  index=$((index + 1))
done

# Harness around the top

declare -A driven
harness=$build_dir/scan_harness.v
{
  echo "module scan_harness (clock, chain_in, chain_out);"
  echo "  input              clock;"
  echo "  input  [${#chains[@]}-1:0] chain_in;"
  echo "  output [${#chains[@]}-1:0] chain_out;"
  echo
  for name in "${!direction[@]}"; do
    echo "  wire ${range[$name]} $name;"
  done
  echo
  for name in "${clocks[@]}"; do
    echo "  assign $name = clock;"
    driven[$name]=1
  done

  # Resets are active low and held released, so that no flop with an
  # asynchronous reset is frozen during shift.
  for name in "${resets[@]}"; do
    echo "  assign $name = 1'b1;"
    driven[$name]=1
  done
  echo "  assign $enable = 1'b1;"
  driven[$enable]=1

  index=0
  for chain in "${chains[@]}"; do
    input=${chain%%:*}
    output=${chain#*:}
    echo "  assign $input = chain_in[$index];"
    echo "  assign chain_out[$index] = $output;"
    driven[${input%%\[*}]=1
    index=$((index + 1))
  done

  for name in "${!direction[@]}"; do
    if [[ ${direction[$name]} == input && -z ${driven[$name]:-} ]]; then
      echo "  assign $name = 0;"
    fi
  done
  echo

  connections=()
  for name in "${!direction[@]}"; do
    connections+=(".$name($name)")
  done
  echo "  $top dut ($(IFS=,; echo "${connections[*]}" | sed 's/,/, /g'));"
  echo "endmodule"
} > "$harness"

# Compile

if ! iverilog -g2012 -s scan_shift_tb -o "$build_dir/scan_shift.vvp" \
    -DCHAINS=${#chains[@]} -DSCAN_FLOPS=$scan_flops -DPATTERN_BITS=$pattern_bits \
    "${models[@]}" "$netlist" "$harness" "$root/tests/scan/scan_shift_tb.sv" \
    > "$build_dir/compile.log" 2>&1; then
  grep -v 'sorry: ifnone' "$build_dir/compile.log" | head -n 20
  fail "compile"
fi

# Simulate

vvp -n "$build_dir/scan_shift.vvp" 2>&1 | tee "$build_dir/scan.log"

verdict=$(grep -E '^SCAN (PASS|FAIL)' "$build_dir/scan.log" | tail -n 1)
if [[ $verdict != "SCAN PASS" ]]; then
  [[ -n $verdict ]] || echo "SCAN FAIL simulation ended without a verdict"
  exit 1
fi
