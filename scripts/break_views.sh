#!/usr/bin/env bash
# usage: scripts/break_views.sh VIEWS_DIR OUT_DIR
set -euo pipefail

views=${1:?usage: scripts/break_views.sh VIEWS_DIR OUT_DIR}
out=${2:?usage: scripts/break_views.sh VIEWS_DIR OUT_DIR}
design=frame_builder

rm -rf "$out"
mkdir -p "$out"
cp "$views"/*.lef "$views"/*.lib "$views"/*.sdc "$views"/*.txt "$out"/
for view in gds v spef _slow.spef _fast.spef; do
    [[ $view == _* ]] || view=.$view
    ln -s "$(realpath "$views/$design$view")" "$out/$design$view"
done

# LEF outline 10 um wider than the die
width=$(sed -n -E 's/^  SIZE ([0-9.]+) BY .*/\1/p' "$out/$design.lef")
wider=$(awk -v width="$width" 'BEGIN { printf "%.2f", width + 10 }')
sed -i -E "s/^  SIZE $width BY/  SIZE $wider BY/" "$out/$design.lef"
grep -q "^  SIZE $wider BY" "$out/$design.lef"

# cell_valid moved up to TopMetal2
sed -i -E '/^  PIN cell_valid$/,/^  END cell_valid$/ s/LAYER Metal[0-9] ;/LAYER TopMetal2 ;/' "$out/$design.lef"
grep -q -E '^ +LAYER TopMetal2 ;' "$out/$design.lef"

# TopMetal1 obstruction over the whole die, on the supply pins
sed -i -E "s/^  OBS$/  OBS\n    LAYER TopMetal1 ;\n     RECT  0 0 $width 100 ;/" "$out/$design.lef"
grep -q -E '^ +LAYER TopMetal1 ;' "$out/$design.lef"

# functional SDC at the slow corner that sources the sign-off tool's file
echo "source /opt/signoff/sdc.tcl" >> "$out/${design}_func_slow.sdc"

# shift SDC at the fast corner with a load on a port that the netlist lacks
echo "set_load -pin_load 0.0100 [get_ports {cell_spare}]" >> "$out/${design}_shift_fast.sdc"

# spare list without its first spare cell
dropped=$(grep -m 1 '^spare_' "$out/${design}_spares.txt" | cut -d ' ' -f 1)
[ -n "$dropped" ]
sed -i "/^$dropped /d" "$out/${design}_spares.txt"
