#!/usr/bin/env bash
# Hand-off views of every level into build/views, with a manifest of hashes
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/views
rm -rf "$out"
mkdir -p "$out"
for level in "$@"; do
  build=build/$level
  view=$out/$level
  mkdir -p "$view"
  design=pdcch
  case $level in
    pdcch_fe | pdcch_scorer) design=$level ;;
  esac
  for file in 6_final.gds 6_final.v 6_final.spef 6_final.def "$design.lef" \
      "${design}_slow.lib" "${design}_typical.lib" "${design}_fast.lib"; do
    test -f "$build/$file" || { echo "views: $build/$file is missing" >&2; exit 1; }
  done
  cp "$build/6_final.gds" "$view/$design.gds"
  cp "$build/6_final.v" "$view/$design.v"
  cp "$build/6_final.def" "$view/$design.def"
  cp "$build/$design.lef" "$view/$design.lef"
  for corner in slow typical fast; do
    cp "$build/${design}_$corner.lib" "$view/${design}_$corner.lib"
    # The kit has one set of RC rules, so every corner reads the same SPEF.
    cp "$build/6_final.spef" "$view/${design}_$corner.spef"
  done
  for mode in func shift; do
    constraints=flow/constraints/${design}_$mode.sdc
    VIEW_SDC=$PWD/$constraints VIEW_OUT=$PWD/$view/${design}_$mode.sdc \
      make --no-print-directory -s -f flow/level.mk LEVEL="$level" NUM_CORES=2 run \
      SCRIPT="$PWD/scripts/write_sdc.tcl" > "$view/write_sdc_$mode.log" 2>&1 \
      || { tail -5 "$view/write_sdc_$mode.log" >&2; exit 1; }
    test -s "$view/${design}_$mode.sdc" || { echo "views: no $mode SDC for $level" >&2; exit 1; }
    rm "$view/write_sdc_$mode.log"
  done
done
{
  echo "# Views of commit $(git rev-parse --short HEAD)$(git diff --quiet HEAD -- . ':!runs' || echo ', with uncommitted changes')"
  (cd "$out" && find . -type f ! -name MANIFEST | sort | xargs sha256sum)
} > "$out/MANIFEST"
echo "views: $(grep -c . "$out/MANIFEST") lines in $out/MANIFEST"
