#!/bin/bash
# ============================================================================
# compare_builds.sh
# Compare two builds of the chip stage by stage, by content
# ============================================================================
#
# compare_builds.sh BUILD_A BUILD_B OUT
#   BUILD_A, BUILD_B  the build/chip folders of two checkouts
#   OUT               folder for the dumps and the table
#
# Each stage's database is dumped by scripts/db_dump.tcl (sorted objects,
# and the database's own order of instances and nets); the synthesized
# netlist and its SDC are compared as text, with the checkout's path in the
# netlist's source attributes taken out. The table lists every stage found
# in both builds with "same" or "differs" for content and for order, and
# the first differing line. The script exits 1 when a stage differs or
# when a stage is in one build only, and 2 when a dump fails.

set -u
a=$(realpath "$1"); b=$(realpath "$2"); out=$3
here=$(cd "$(dirname "$0")/.." && pwd)
rm -rf "$out/a" "$out/b"
mkdir -p "$out/a" "$out/b"
table=$out/compare.txt
: > "$table"
status=0

stages="2_floorplan 3_pads 4_macros 5_pdn 6_scan_replaced 7_placed 8_scan 9_placed
        10_cts 11_cts_setup 11_cts_repair 12_grt_func 12_grt 13_route
        14_eco_func 14_eco_shift 14_eco_route 15_eco_func 15_eco_shift 15_eco_route
        16_eco_func 16_eco_shift 16_eco_route 17_eco_func 17_eco_shift 17_eco_route final"

first_diff() {
  diff "$1" "$2" | grep -m 1 '^[<>]' | cut -c 1-160
}

row() {
  printf '%-16s %-8s %-8s %s\n' "$1" "$2" "$3" "$4" | tee -a "$table"
}

row stage content order "first difference"

# Netlist and SDC of synthesis
for file in 1_synth.v 1_synth.sdc; do
  if [ ! -f "$a/$file" ] || [ ! -f "$b/$file" ]; then
    row "$file" missing - "in one build only or in neither"; status=1; continue
  fi
  for side in a b; do
    src=$a; [ $side = b ] && src=$b
    sed -E 's|src = "[^"]*/(rtl/[^"]*)"|src = "\1"|g' "$src/$file" > "$out/$side/$file"
  done
  if cmp -s "$out/a/$file" "$out/b/$file"; then
    row "$file" same - ""
  else
    row "$file" differs - "$(first_diff "$out/a/$file" "$out/b/$file")"; status=1
  fi
done

# Dump every stage of both builds, JOBS at a time
present=""
for stage in $stages; do
  [ -f "$a/$stage.odb" ] && [ -f "$b/$stage.odb" ] && present="$present $stage"
done
for stage in $present; do
  for side in a b; do echo "$stage $side"; done
done | xargs -P "${JOBS:-4}" -n 2 sh -c '
  src=$2; [ "$2" = a ] && src="'"$a"'"; [ "$2" = b ] && src="'"$b"'"
  INPUT_ODB=$src/$1.odb DUMP="'"$out"'/$2/$1.txt" \
    openroad -exit -no_init -threads 1 "'"$here"'/scripts/db_dump.tcl" > "'"$out"'/$2/$1.log" 2>&1 || true' sh

for stage in $stages; do
  if [ ! -f "$a/$stage.odb" ] && [ ! -f "$b/$stage.odb" ]; then
    continue
  fi
  if [ ! -f "$a/$stage.odb" ] || [ ! -f "$b/$stage.odb" ]; then
    row "$stage" missing - "in one build only"; status=1; continue
  fi
  for side in a b; do
    if [ ! -s "$out/$side/$stage.txt" ] || [ ! -s "$out/$side/$stage.txt.order" ] \
       || ! grep -q '^db_dump: ' "$out/$side/$stage.log"; then
      row "$stage" error - "the dump of build $side failed ($out/$side/$stage.log)"
      exit 2
    fi
  done
  content=same; order=same; note=""
  if ! cmp -s "$out/a/$stage.txt" "$out/b/$stage.txt"; then
    content=differs; note=$(first_diff "$out/a/$stage.txt" "$out/b/$stage.txt"); status=1
  fi
  if ! cmp -s "$out/a/$stage.txt.order" "$out/b/$stage.txt.order"; then
    order=differs; status=1
    [ -z "$note" ] && note=$(first_diff "$out/a/$stage.txt.order" "$out/b/$stage.txt.order")
  fi
  row "$stage" $content $order "$note"
done

if [ $status -eq 0 ]; then
  echo "compare_builds: every stage is the same in both builds" | tee -a "$table"
else
  echo "compare_builds: the builds differ (table above)" | tee -a "$table"
fi
exit $status
