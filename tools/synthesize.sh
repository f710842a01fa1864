#!/bin/sh
mkdir -p "$(dirname "$LOG")" "$(dirname "$SYNTH_STAT")"
if ! gatesyn tools/synth.tcl > "$LOG" 2>&1; then
  tail -40 "$LOG"
  exit 1
fi
grep -E "FLOW-04[012]|^cells|^registers|^area|slack" "$LOG"
