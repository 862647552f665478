#!/usr/bin/env bash
# Zenith-ICAL grade outline against its release
# Prints the die, the rows, the memory places and the pins of a floorplan
# DEF, in the DEF's own order, so that two floorplans can be compared line by
# line.
set -euo pipefail
def="$1"
test -s "$def" || { echo "outline: no file $def" >&2; exit 1; }
awk '
  /^DIEAREA/ { print; next }
  /^ROW / { print; next }
  /^COMPONENTS/ { in_components = 1; next }
  /^END COMPONENTS/ { in_components = 0; next }
  in_components && /fakeregfile_|fakeram7_/ { entry = $0; while (entry !~ /;[ \t]*$/ && (getline more) > 0) entry = entry " " more; print entry; next }
  /^PINS/ { in_pins = 1; next }
  /^END PINS/ { in_pins = 0; next }
  in_pins { print }
' "$def"
