#!/usr/bin/env bash
# Run-time SRAM views
set -euo pipefail

macro=sky130_sram_2kbyte_1rw1r_32x512_8
kit=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros
out=${1:?usage: sram_views.sh OUTPUT_DIR}
mkdir -p "$out"

# Drop the 40 ps input slew limit, which no driver meets at the slow corner.
# The SDC's own limit on the design holds addr0, addr1 and wmask0 instead.
sed '/^ *max_transition *: *0\.04 *;/d' "$kit/lib/${macro}_TT_1p8V_25C.lib" >"$out/$macro.lib"
removed=$(($(wc -l <"$kit/lib/${macro}_TT_1p8V_25C.lib") - $(wc -l <"$out/$macro.lib")))
echo "sram_views: removed $removed pin slew limits from the Liberty"
[ "$removed" -eq 3 ] || { echo "sram_views: expected 3 limits (addr0, addr1, wmask0)"; exit 1; }

# Give every input pin a gate area, because the kit LEF has no antenna
# values and the router would otherwise leave long nets into the macro
# unprotected.
awk '
  /^ *PIN / { pin = $2 }
  /^ *DIRECTION INPUT/ && pin != "" { print; print "      ANTENNAGATEAREA 0.06 ;"; inputs++; next }
  { print }
  END { print "sram_views: gate area on " inputs " input pins" > "/dev/stderr" }
' "$kit/lef/$macro.lef" >"$out/$macro.lef"
