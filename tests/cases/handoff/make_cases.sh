#!/usr/bin/env bash
# ----------------------------------------------------------------
# make_cases.sh
# Damaged hand-off copies for the read check
# ----------------------------------------------------------------

set -euo pipefail

level=${LEVEL:-corr_tile}
views=build/handoff
cases=build/handoff_cases

# Copy of the collected hand-off

if [ ! -f $views/MANIFEST ]; then
  echo "make_cases: no hand-off in $views, run make handoff first"
  exit 1
fi
rm -rf $cases
mkdir -p $cases
cp -r $views $cases/views

# Each view cut off halfway

half() {
  local file=$1
  local size
  size=$(stat -c %s "$file")
  head -c $((size / 2)) "$file" > "$file.cut"
  mv "$file.cut" "$file"
}

half $cases/views/$level/lib/${level}_slow.lib
half $cases/views/$level/spef/${level}_fast.spef
half $cases/views/$level/lef/$level.lef
half $cases/views/$level/gds/$level.gds

# Reads that must fail

reads="liberty.$level.slow session.$level.fast lef.$level gds.$level"
status=0
make --no-print-directory -k HANDOFF_BUILD=$cases/views HANDOFF_CHECK=$cases/check LEVELS="corr_tile corr_top" \
  $(for read in $reads; do echo $cases/check/$read.pass; done) > $cases/make.log 2>&1 || status=$?

passed=""
for read in $reads; do
  if [ -f $cases/check/$read.fail ]; then
    cat $cases/check/$read.fail
  else
    passed="$passed $read"
  fi
done

if [ $status = 0 ] || [ -n "$passed" ]; then
  echo "make_cases: damaged views read without failure:${passed:- make returned 0}"
  exit 1
fi
echo "make_cases: every damaged view failed its read"
