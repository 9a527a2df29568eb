#!/usr/bin/env bash
# ----------------------------------------------------------------
# make_case.sh
# Top netlist with reg_ack left without reset
# ----------------------------------------------------------------

set -euo pipefail

case_dir=build/xcheck_case
here=tests/cases/xcheck
rm -rf "$case_dir"
mkdir -p "$case_dir"

# RTL copy with the edit

cp -r rtl "$case_dir/rtl"
sed -i -f "$here/reg_ack_no_reset.sed" "$case_dir/rtl/top/corr_reg_port.sv"
if cmp -s rtl/top/corr_reg_port.sv "$case_dir/rtl/top/corr_reg_port.sv"; then
  echo "reg_ack_no_reset.sed left corr_reg_port.sv unchanged"
  exit 1
fi

# Top synthesis as in the top flow

rtl_files=$(cd "$case_dir" && LC_ALL=C ls -d rtl/corr_pkg.sv rtl/lib/*.sv rtl/top/*.sv \
  | sed "s|^|$case_dir/|" | tr '\n' ' ')
scratch=$(mktemp -d /tmp/corr_synth.XXXXXX)
TMPDIR=$scratch RTL_FILES="$rtl_files" DESIGN_DIR=flow/corr_top \
  BUILD_DIR=$case_dir/corr_top TILE_VIEWS=${TILE_VIEWS:-build/corr_tile/views} \
  yosys -c flow/corr_top/black_boxes.tcl > "$case_dir/synth.log"
rm -rf "$scratch"
