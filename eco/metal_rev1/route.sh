#!/usr/bin/env bash
# Route rounds of the changed nets
set -euo pipefail

here=$(dirname "$0")
: "${LEFS:?}" "${IN_DEF:?}" "${CHANGED_NETS:?}" "${OUT_DEF:?}" "${REPORT_DIR:?}" "${THREADS:?}"
rounds=${ROUNDS:-4}
mkdir -p "$REPORT_DIR"
blocks=$REPORT_DIR/metal_blocks.txt
rm -f "$blocks" "$OUT_DEF"
export BLOCKS=$blocks

for round in $(seq 1 "$rounds"); do
  echo "metal_route: round $round"
  routed=$(dirname "$OUT_DEF")/2_route_$round.def
  spliced=$(dirname "$OUT_DEF")/3_splice_$round.def

  # Route with every other net held
  env IN_DEF="$IN_DEF" OUT_DEF="$routed" openroad -no_splash -exit -threads "$THREADS" "$here/route.tcl"

  # Splice the changed nets' wiring into the patched DEF
  python3 "$here/splice_def.py" --patched "$IN_DEF" --routed "$routed" --changed "$CHANGED_NETS" --out "$spliced"

  # Check with every net regular
  # A fault on a changed net becomes a routing blockage for the next round.
  status=0
  env IN_DEF="$spliced" OUT_MARKERS="$REPORT_DIR/metal_check_$round.rpt" \
    openroad -no_splash -exit -threads "$THREADS" "$here/marker_check.tcl" || status=$?
  if [ "$status" -eq 0 ]; then
    cp "$REPORT_DIR/metal_check_$round.rpt" "$REPORT_DIR/metal_check.rpt"
    mv "$spliced" "$OUT_DEF"
    echo "metal_route: round $round is clean, wrote $OUT_DEF"
    exit 0
  fi
  if [ "$status" -ne 4 ]; then
    echo "metal_route: ERROR: the rule check stopped with status $status"
    exit 1
  fi
done
echo "metal_route: ERROR: faults on the changed nets remain after $rounds rounds"
exit 1
