#!/bin/sh
# Bad RTL for the lane's four-state check: a copy of rtl/ in which the window
# tracker's init_done flop has lost its reset, so in_ready is unknown.
set -e
out=$1
mkdir -p "$out"
cp rtl/*.sv "$out"/
found=$(grep -c "init_done <= 1'b0;" "$out"/rxc_window.sv || true)
if [ "$found" != 1 ]; then
  echo "make_rtl: expected one reset of init_done in rxc_window.sv, found $found"
  exit 1
fi
sed -i "/init_done <= 1'b0;/d" "$out"/rxc_window.sv
echo "make_rtl: $out/rxc_window.sv without the reset of init_done"
