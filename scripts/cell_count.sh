#!/bin/bash
# Cell figures of a Yosys stat report: cells, flops, macros, SLVT share, area
set -euo pipefail
report=${1:?usage: cell_count.sh STAT_REPORT}
[ -s "$report" ] || { echo "cell_count: no report $report" >&2; exit 1; }

awk '
  /^ +[0-9]+ +[0-9.eE+-]* +[A-Za-z0-9_]+_ASAP7_75t_(L|R|SL)$/ || /^ +[0-9]+ +[0-9.eE+-]* +fakeregfile_128x64$/ || /^ +[0-9]+ +[0-9.eE+-]* +nma_tile$/ {
    count = $1; cell = $NF
    if (cell == "fakeregfile_128x64") { macros += count; next }
    if (cell == "nma_tile") { tiles += count; next }
    cells += count
    if (cell ~ /^(DFF|SDF|DHL|DLL|ICG)/) flops += count
    if (cell ~ /_SL$/) slvt += count
  }
  /Chip area/ { area = $NF }
  END {
    if (cells == 0) { print "cell_count: no cells found" > "/dev/stderr"; exit 1 }
    printf "cells %d\nsequential %d\nmacros %d\nhardened_blocks %d\nslvt_pct %.1f\narea_um2 %s\n", cells, flops, macros, tiles, 100 * slvt / cells, area
  }' "$report"
