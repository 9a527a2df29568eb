#!/usr/bin/env bash
# ----------------------------------------------------------------
# run.sh
# Four-state reset check of corr_top under Icarus
# ----------------------------------------------------------------

set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)

# ----------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------

mode=rtl
if [[ ${1:-} == --netlist ]]; then
  if [[ $# -ne 3 ]]; then
    echo "XCHECK FAIL --netlist needs the top and tile netlists"
    exit 1
  fi
  mode=netlist
  top_netlist=$(realpath -m -s "$2")
  tile_netlist=$(realpath -m -s "$3")
  build_dir=$root/build/xcheck_netlist
else
  rtl_dir=$(realpath -m -s "${1:-$root/rtl}")
  build_dir=$root/build/xcheck
fi

cd "$root"

# Tools

for tool in iverilog vvp; do
  if ! command -v "$tool" > /dev/null; then
    echo "XCHECK FAIL $tool not found"
    exit 1
  fi
done

mkdir -p "$build_dir"
rm -f "$build_dir/corr_xcheck.vvp" "$build_dir/xcheck.log"

# ----------------------------------------------------------------
# RTL sources
# ----------------------------------------------------------------

if [[ $mode == rtl ]]; then
  sources=("$rtl_dir/corr_pkg.sv")
  for folder in lib tile top; do
    matches=("$rtl_dir/$folder"/*.sv)
    if [[ ! -e ${matches[0]} ]]; then
      echo "XCHECK FAIL no sources in $rtl_dir/$folder"
      exit 1
    fi
    sources+=("${matches[@]}")
  done
  sources+=("$rtl_dir/macros/fakeregfile_64x64.sv" tests/xcheck/corr_xcheck_tb.sv)
fi

# ----------------------------------------------------------------
# Netlist sources
# ----------------------------------------------------------------

# The package is read for the testbench's constants alone. Every module
# below the testbench comes from the netlists, the SRAM model and the
# cell models.
if [[ $mode == netlist ]]; then
  for netlist in "$top_netlist:corr_top" "$tile_netlist:corr_tile"; do
    file=${netlist%:*}
    module=${netlist##*:}
    if [[ ! -f $file ]]; then
      echo "XCHECK FAIL missing $file"
      exit 1
    fi
    if ! grep -q "^module $module\b" "$file"; then
      echo "XCHECK FAIL no module $module in $file"
      exit 1
    fi
  done

  if [[ -z ${FLOW_HOME:-} ]]; then
    echo "XCHECK FAIL FLOW_HOME not set"
    exit 1
  fi
  model_dir=$FLOW_HOME/platforms/asap7/verilog/stdcell
  models=("$model_dir"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v
          "$model_dir"/asap7sc7p5t_SEQ_RVT_TT_220101.v
          "$model_dir"/empty.v)
  for file in "${models[@]}"; do
    if [[ ! -f $file ]]; then
      echo "XCHECK FAIL missing $file"
      exit 1
    fi
  done

  # The platform ships RVT models alone. Each threshold flavour that the
  # netlists use gets a renamed copy here, because every flavour shares
  # the RVT cell's function. The copy also drops the specify blocks and
  # drives each delayed timing-check signal from its pin, because
  # Icarus 12 leaves those signals undriven and every flop at x.
  cell_dir=$build_dir/cells
  rm -rf "$cell_dir"
  mkdir -p "$cell_dir"
  flavours=$(grep -ohE '_ASAP7_75t_[A-Z]+\b' "$top_netlist" "$tile_netlist" | sort -u)
  if [[ -z $flavours ]]; then
    echo "XCHECK FAIL no ASAP7 cells in the netlists"
    exit 1
  fi
  cell_models=()
  for suffix in $flavours; do
    mkdir -p "$cell_dir/${suffix##*_}"
    for file in "${models[@]}"; do
      copy=$cell_dir/${suffix##*_}/$(basename "$file")
      sed "s/_ASAP7_75t_R\b/$suffix/g" "$file" | awk '
        /^[ \t]*specify/ { timing = 1 }
        timing { if ($0 ~ /^[ \t]*endspecify/) timing = 0; next }
        { print }
        /^[ \t]*wire delayed_[A-Za-z]+(, delayed_[A-Za-z]+)*;/ {
          list = $0
          sub(/^[ \t]*wire /, "", list)
          gsub(/[ ;]/, "", list)
          count = split(list, names, ",")
          for (i = 1; i <= count; i++)
            printf "\tassign %s = %s;\n", names[i], substr(names[i], 9)
        }' > "$copy"
      cell_models+=("$copy")
    done
  done

  sources=(rtl/corr_pkg.sv tests/xcheck/corr_xcheck_tb.sv rtl/macros/fakeregfile_64x64.sv
           "$top_netlist" "$tile_netlist" "${cell_models[@]}")
fi

for file in "${sources[@]}"; do
  if [[ ! -f $file ]]; then
    echo "XCHECK FAIL missing $file"
    exit 1
  fi
done

# ----------------------------------------------------------------
# Compile
# ----------------------------------------------------------------

if ! iverilog -g2012 -s corr_xcheck_tb -o "$build_dir/corr_xcheck.vvp" "${sources[@]}" \
    > "$build_dir/compile.log" 2>&1; then
  cat "$build_dir/compile.log"
  echo "XCHECK FAIL compile"
  exit 1
fi

# ----------------------------------------------------------------
# Simulate
# ----------------------------------------------------------------

vvp -n "$build_dir/corr_xcheck.vvp" 2>&1 | tee "$build_dir/xcheck.log"

if [[ $(tail -n 1 "$build_dir/xcheck.log") != "XCHECK PASS" ]]; then
  if ! grep -q '^XCHECK FAIL' "$build_dir/xcheck.log"; then
    echo "XCHECK FAIL simulation ended without a verdict"
  fi
  exit 1
fi
