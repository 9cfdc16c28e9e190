#!/usr/bin/env bash
# Each case corrupts a copy of a placed DEF in one way. The floorplan check must
# pass the item on the clean copy and fail it on the corrupted one, so a case
# whose clean copy already fails the item counts as missed.
set -u
cd "$(dirname "$0")/.."

TILE_DEF=${TILE_DEF:-build/ddc_tile/ddc_tile_placed.def}
TOP_DEF=${TOP_DEF:-build/zebu_ddc/zebu_ddc_placed.def}
TILE_VIEWS=${TILE_VIEWS:-build/ddc_tile/views}
WORK=build/floorplan_bad
missed=0

check_tile() {
  python3 checks/floorplan.py --level tile --def "$1" --config flow/ddc_tile/config.mk
}

check_top() {
  python3 checks/floorplan.py --level top --def "$1" --config flow/zebu_ddc/config.mk \
    --var TILE_VIEWS="$TILE_VIEWS" --var PLATFORM_DIR="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7" --tile-def "$TILE_DEF"
}

# expect LEVEL CASE ITEM PATTERN
expect() {
  local level=$1 name=$2 item=$3 pattern=$4 status
  check_$level "$WORK/$name.def" > "$WORK/$name.log" 2>&1
  status=$?
  if ! grep -q "^PASS $item " "$WORK/${level}_clean.log"; then
    echo "MISSED $name: the clean $level DEF does not pass $item"
    missed=$((missed + 1))
  elif [ "$status" -eq 0 ]; then
    echo "MISSED $name: the check exited 0"
    missed=$((missed + 1))
  elif ! grep -Eq "^FAIL $item .*$pattern" "$WORK/$name.log"; then
    echo "MISSED $name: no FAIL $item line naming $pattern"
    missed=$((missed + 1))
  else
    echo "CAUGHT $name: $(grep "^FAIL $item " "$WORK/$name.log" | cut -c1-200)"
  fi
}

for def in "$TILE_DEF" "$TOP_DEF"; do
  if [ ! -f "$def" ]; then
    echo "MISSED all: no placed DEF $def"
    exit 1
  fi
done
mkdir -p "$WORK"
cp "$TILE_DEF" "$WORK/tile_clean.def"
cp "$TOP_DEF" "$WORK/top_clean.def"
check_tile "$WORK/tile_clean.def" > "$WORK/tile_clean.log" 2>&1
check_top "$WORK/top_clean.def" > "$WORK/top_clean.log" 2>&1

# the first SRAM turned by 90 degrees (DEF W)
sram=$(awk '$1 == "-" && $3 ~ /^fakeram/ { print $2; exit }' "$WORK/top_clean.def")
awk -v sram="$sram" '$1 == "-" && $2 == sram { sub(/\) [A-Z]+ ;$/, ") W ;") } { print }' \
  "$WORK/top_clean.def" > "$WORK/sram_r90.def"
expect top sram_r90 macro_orientation "${sram//./\\.} W"

# out_data[7] moved from the north edge to the south edge
awk '$1 == "-" && $2 == "out_data[7]" { found = 1 }
  found && /\+ (FIXED|PLACED) \(/ { sub(/\( [0-9-]+ [0-9-]+ \) [A-Z]+/, "( " $4 " 42 ) N"); found = 0 }
  { print }' "$WORK/tile_clean.def" > "$WORK/pin_edge.def"
expect tile pin_edge pin_sides "out_data\\[7\\] south, not north"

# rows of the upper quarter removed, so the core shrinks under the same cells
height=$(awk '$1 == "DIEAREA" { print $8; exit }' "$WORK/tile_clean.def")
awk -v limit=$((height * 3 / 4)) '!($1 == "ROW" && $5 > limit)' "$WORK/tile_clean.def" > "$WORK/core_shrunk.def"
expect tile core_shrunk utilization "%"

if [ "$missed" -ne 0 ]; then
  echo "$missed of 3 corruptions missed"
  exit 1
fi
echo "all 3 corruptions caught"
