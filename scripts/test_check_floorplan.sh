#!/usr/bin/env bash
# Floorplan check on good and broken layouts
set -uo pipefail

cd "$(dirname "$0")/.."
router=${ROUTER:?set ROUTER to the router command, as the Makefile does}
design=${DESIGN:?DESIGN must name the level}
: "${BUILD_DIR:?BUILD_DIR must name the build folder}"
good=${CHECK_DATABASE:-$BUILD_DIR/place/$design.odb}
cases="$BUILD_DIR/check_test"
mkdir -p "$cases"
failed=0

if [ ! -f "$good" ]; then
  echo "test: $good is missing, place the design first"
  exit 1
fi

# Run the check on one database and keep its output
run_check() {
  DESIGN=$design BUILD_DIR=$BUILD_DIR CHECK_DATABASE="$1" $router scripts/check_floorplan.tcl > "$2" 2>&1
}

# The placed design passes
echo "test: placed $design"
if run_check "$good" "$cases/good.log"; then
  echo "test: placed $design passes"
else
  grep FAIL "$cases/good.log"
  echo "test: placed $design FAILED the check"
  failed=1
fi

# Broken copies of each level, one a line: name, check that must fail, edit
common_cases='
broken_chain scan.chains set flop ""; foreach inst [$block getInsts] { if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} { set flop $inst; break } }; [$flop findITerm SI] disconnect
slvt_heavy cells.slvt_share set goal [expr {int(0.3 * [llength [$block getInsts]])}]; set swapped 0; foreach inst [$block getInsts] { set name [[$inst getMaster] getName]; if {$swapped < $goal && [[$inst getMaster] getType] eq "CORE" && [regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem]} { set twin [[ord::get_db] findMaster ${stem}SL]; if {$twin ne "NULL" && [$inst swapMaster $twin]} { incr swapped } } }; puts "swapped $swapped cells to SLVT"
few_spares spares.share foreach inst [$block getInsts] { if {[regexp {^spare_([0-9]+)_} [$inst getName] -> kit] && $kit % 4 != 0} { remove_instance $inst } }
kit_without_ao22 spares.share remove_instance [$block findInst spare_7_ao22x1]
corner_without_spares spares.reach set core [$block getCoreArea]; foreach inst [$block getInsts] { set box [$inst getBBox]; if {[string match spare_* [$inst getName]] && hypot([$box xCenter] - [$core xMin], [$box yCenter] - [$core yMin]) < 60 * $dbu} { remove_instance $inst } }
sram_rotated macros.orientation set inst [find_macro fakeram*]; $inst setPlacementStatus PLACED; $inst setOrient R90
'
case $design in
  ginan_slice)
    level_cases='
pin_on_wrong_edge pins.sides move_pin {beat_data[0]} west
pin_on_wrong_layer pins.sides move_pin {beat_data[0]} south M4
clock_off_centre pins.centre move_pin clk south M5 8.0
sram_facing_edge macros.orientation set inst [find_macro fakeram7_64x256]; set old [$inst getBBox]; lassign [list [$old xMin] [$old yMin]] x y; $inst setPlacementStatus PLACED; $inst setOrient R0; set new [$inst getBBox]; lassign [$inst getLocation] origin_x origin_y; $inst setLocation [expr {$origin_x + $x - [$new xMin]}] [expr {$origin_y + $y - [$new yMin]}]
port_register_far ports.registers set flop [lindex [lindex [port_registers] 0] 1 0]; set box [$flop getBBox]; $flop setLocation [$box xMin] [expr {[$box yMin] + round(20.25 * $dbu)}]
pclk_scan_flop scan.domains set flop ""; foreach inst [$block getInsts] { if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} { set flop $inst } }; set pclk [odb::dbNet_create $block pclk]; $pclk setSigType CLOCK; set port [odb::dbBTerm_create $pclk pclk]; $port setIoType INPUT; [$flop findITerm CLK] disconnect; [$flop findITerm CLK] connect $pclk
'
    ;;
  ginan_gc)
    level_cases='
sram_in_column keepout.column set inst [find_macro fakeram*]; set box [$inst getBBox]; set core [$block getCoreArea]; $inst setPlacementStatus PLACED; $inst setLocation [expr {[$core xMin] + [$core dx] / 4 - [$box dx] / 2}] [$box yMin]
slice_not_flipped slices.rows set inst [$block findInst {g_slice\[5\].u_slice}]; $inst setPlacementStatus PLACED; $inst setOrient R0
pin_on_wrong_edge pins.sides move_pin {wbus_out[0]} west
pin_on_wrong_layer pins.sides move_pin clk north M5
square_outline outline.aspect set die [$block getDieArea]; $block setDieArea [odb::Rect [$die xMin] [$die yMin] [$die xMax] [$die xMax]]
slice_chain_open scan.chains set iterm [[$block findInst {g_slice\[2\].u_slice}] findITerm {scan_out[1]}]; $iterm disconnect
slice_chain_skipped scan.chains set slice [$block findInst {g_slice\[6\].u_slice}]; set in [[$slice findITerm {scan_in[0]}] getNet]; set out [[$slice findITerm {scan_out[0]}] getNet]; foreach iterm [$out getITerms] { if {[$iterm getInst] ne $slice} { $iterm disconnect; $iterm connect $in } }; foreach bterm [$out getBTerms] { $bterm disconnect; $bterm connect $in }
'
    ;;
  *)
    echo "test: no cases for $design"
    exit 1
    ;;
esac

# Each broken copy fails on the check it breaks
while read -r name check edit; do
  [ -n "$name" ] || continue
  echo "test: $name"
  cat > "$cases/$name.tcl" <<EOF
source flow/$design/setup.tcl
source flow/ports.tcl
read_db $good
set block [ord::get_db_block]
set dbu [\$block getDefUnits]
proc find_macro {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[\$inst getMaster] isBlock] && [string match \$pattern [[\$inst getMaster] getName]]} {
      return \$inst
    }
  }
  error "no macro of a master that matches \$pattern"
}
proc remove_instance {inst} {
  \$inst setDoNotTouch 0
  odb::dbInst_destroy \$inst
}
# Move a pin to an edge and layer, at a distance in um along the edge
proc move_pin {name side {layer_name ""} {along ""}} {
  set block [ord::get_db_block]
  set dbu [\$block getDefUnits]
  set die [\$block getDieArea]
  set pin [lindex [[\$block findBTerm \$name] getBPins] 0]
  set box [lindex [\$pin getBoxes] 0]
  set layer [expr {\$layer_name eq "" ? [\$box getTechLayer] : [[[ord::get_db] getTech] findLayer \$layer_name]}]
  set width [expr {min([\$box dx], [\$box dy])}]
  set depth [expr {max([\$box dx], [\$box dy])}]
  set vertical [expr {[\$box xMin] <= [\$die xMin] || [\$box xMax] >= [\$die xMax]}]
  set middle [expr {\$along ne "" ? round(\$along * \$dbu) : (\$vertical ? [\$box yCenter] : [\$box xCenter])}]
  odb::dbBox_destroy \$box
  switch \$side {
    west  { odb::dbBox_create \$pin \$layer 0 [expr {\$middle - \$width / 2}] \$depth [expr {\$middle + \$width / 2}] }
    east  { odb::dbBox_create \$pin \$layer [expr {[\$die xMax] - \$depth}] [expr {\$middle - \$width / 2}] [\$die xMax] [expr {\$middle + \$width / 2}] }
    south { odb::dbBox_create \$pin \$layer [expr {\$middle - \$width / 2}] 0 [expr {\$middle + \$width / 2}] \$depth }
    north { odb::dbBox_create \$pin \$layer [expr {\$middle - \$width / 2}] [expr {[\$die yMax] - \$depth}] [expr {\$middle + \$width / 2}] [\$die yMax] }
  }
}
$edit
write_db $cases/$name.odb
exit
EOF
  if ! DESIGN=$design BUILD_DIR=$BUILD_DIR $router "$cases/$name.tcl" > "$cases/$name.edit.log" 2>&1; then
    tail -5 "$cases/$name.edit.log"
    echo "test: could not build the $name case"
    failed=1
    continue
  fi
  if run_check "$cases/$name.odb" "$cases/$name.log"; then
    echo "test: $name PASSED the check, but must fail"
    failed=1
  elif grep -q "^FAIL $check" "$cases/$name.log"; then
    echo "test: $name fails as expected: $(grep "^FAIL $check" "$cases/$name.log" | head -1 | cut -c1-200)"
  else
    grep FAIL "$cases/$name.log"
    echo "test: $name failed, but not on $check"
    failed=1
  fi
  rm -f "$cases/$name.odb"
done <<< "$common_cases$level_cases"

if [ "$failed" -ne 0 ]; then
  echo "test: floorplan check test of $design FAILED"
  exit 1
fi
echo "test: floorplan check test of $design passed"
