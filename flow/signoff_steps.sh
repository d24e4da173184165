#!/bin/bash
# make signoff's steps (Makefile, target signoff): the layout and sign-off of both levels and the
# project's own checks, from the repository's root.
#
# The tile's layout and views come first. The tile's sign-off and checks then run beside the top's
# layout, which reads only the tile's views and GDS, and the top's checks run beside the top's
# sign-off. Every step runs even when an earlier one failed; a step whose input a failed step did
# not make fails for want of it. Each step's output goes to build/signoff/steps/<step>.log, and
# its start, end, exit status and time to this script's output. The script exits 1 if any step
# failed, and lists them. Both sign-off runs record their figures in runs/signoff.csv (--record),
# which is committed with the run record of the build.
set -u
make=${MAKE:-make}
steps=build/signoff/steps
rm -rf "$steps"
mkdir -p "$steps"

step() {
  local name=$1
  shift
  local t0
  t0=$(date +%s)
  echo "== $(date -u +%FT%TZ) start $name: $*"
  "$@" > "$steps/$name.log" 2>&1
  local rc=$?
  echo "$rc $(( $(date +%s) - t0 ))" > "$steps/$name.rc"
  echo "== $(date -u +%FT%TZ) end $name: exit $rc after $(( $(date +%s) - t0 )) s"
  return 0
}

step tile-layout $make red_tile-final
step tile-views $make red_tile-views

# the tile's sign-off and checks beside the top's layout
{
  step tile-signoff signoff run signoff/red_tile.toml --record --out build/signoff/red_tile -j 2
  step targets-tile $make targets-tile
  step scan-sim-tile $make scan-sim-tile
} &
tile_side=$!
step top-layout $make layout
wait $tile_side

# the top's checks beside its sign-off
{
  step targets-top $make targets-top TARGETS_TOP_ODB="$PWD/build/red_top/results/asap7/red_top/base/6_final.odb"
  step targets-selftest $make targets-selftest
  step scan-sim-top $make scan-sim-top
  step scan-selftest $make scan-selftest
  step flat-timing $make flat-timing
  step flat-selftest $make flat-selftest
  step power-ratio $make power-ratio
  step power-selftest $make power-selftest
  step fourstate-selftest $make fourstate-selftest
  step latency $make latency
} &
checks=$!
step top-signoff signoff run signoff/red_top.toml --record --out build/signoff/red_top -j 8
wait $checks

failed=()
for rc in "$steps"/*.rc; do
  name=$(basename "$rc" .rc)
  read -r status seconds < "$rc"
  echo "== $name: exit $status, $seconds s"
  [ "$status" = 0 ] || failed+=("$name")
done
expected=17
count=$(ls "$steps"/*.rc | wc -l)
if [ "$count" -ne "$expected" ]; then
  echo "== $count of $expected steps left a status"
  exit 1
fi
if [ ${#failed[@]} -gt 0 ]; then
  echo "== failed: ${failed[*]}"
  exit 1
fi
echo "== every step passed"
