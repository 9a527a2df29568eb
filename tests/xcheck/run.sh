#!/usr/bin/env bash
# ----------------------------------------------------------------
# run.sh
# Four-state reset check of corr_top under Icarus
# ----------------------------------------------------------------

set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl_dir=$(realpath -m -s "${1:-$root/rtl}")
build_dir=$root/build/xcheck

cd "$root"

# Tools

for tool in iverilog vvp; do
  if ! command -v "$tool" > /dev/null; then
    echo "XCHECK FAIL $tool not found"
    exit 1
  fi
done

# Sources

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

for file in "${sources[@]}"; do
  if [[ ! -f $file ]]; then
    echo "XCHECK FAIL missing $file"
    exit 1
  fi
done

# Compile

mkdir -p "$build_dir"
rm -f "$build_dir/corr_xcheck.vvp" "$build_dir/xcheck.log"

if ! iverilog -g2012 -s corr_xcheck_tb -o "$build_dir/corr_xcheck.vvp" "${sources[@]}" \
    > "$build_dir/compile.log" 2>&1; then
  cat "$build_dir/compile.log"
  echo "XCHECK FAIL compile"
  exit 1
fi

# Simulate

vvp -n "$build_dir/corr_xcheck.vvp" 2>&1 | tee "$build_dir/xcheck.log"

if [[ $(tail -n 1 "$build_dir/xcheck.log") != "XCHECK PASS" ]]; then
  if ! grep -q '^XCHECK FAIL' "$build_dir/xcheck.log"; then
    echo "XCHECK FAIL simulation ended without a verdict"
  fi
  exit 1
fi
