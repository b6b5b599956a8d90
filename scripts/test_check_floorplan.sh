#!/usr/bin/env bash
# Floorplan check on good and broken layouts
set -uo pipefail

cd "$(dirname "$0")/.."
router=${ROUTER:?set ROUTER to the router command, as the Makefile does}
: "${BUILD_DIR:?BUILD_DIR must name the build folder}"
good="$BUILD_DIR/place/ginan_gc.odb"
cases="$BUILD_DIR/check_test"
mkdir -p "$cases"
failed=0

if [ ! -f "$good" ]; then
  echo "test: $good is missing, place the design first"
  exit 1
fi

# Run the check on one database and keep its output
run_check() {
  CHECK_DATABASE="$1" $router scripts/check_floorplan.tcl > "$2" 2>&1
}

# The placed design passes
echo "test: placed design"
if run_check "$good" "$cases/good.log"; then
  echo "test: placed design passes"
else
  grep FAIL "$cases/good.log"
  echo "test: placed design FAILED the check"
  failed=1
fi

# Each broken copy fails on the check it breaks
while read -r name check edit; do
  echo "test: $name"
  cat > "$cases/$name.tcl" <<EOF
read_db $good
set block [ord::get_db_block]
set dbu [\$block getDefUnits]
proc find_macro {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[\$inst getMaster] isBlock] && [string match \$pattern [\$inst getName]]} {
      return \$inst
    }
  }
  error "no macro matches \$pattern"
}
proc remove_instance {inst} {
  \$inst setDoNotTouch 0
  odb::dbInst_destroy \$inst
}
$edit
write_db $cases/$name.odb
exit
EOF
  if ! $router "$cases/$name.tcl" > "$cases/$name.edit.log" 2>&1; then
    tail -5 "$cases/$name.edit.log"
    echo "test: could not build the $name case"
    failed=1
    continue
  fi
  if run_check "$cases/$name.odb" "$cases/$name.log"; then
    echo "test: $name PASSED the check, but must fail"
    failed=1
  elif grep -q "^FAIL $check" "$cases/$name.log"; then
    echo "test: $name fails as expected: $(grep "^FAIL $check" "$cases/$name.log" | head -1 | cut -c1-150)"
  else
    grep FAIL "$cases/$name.log"
    echo "test: $name failed, but not on $check"
    failed=1
  fi
done <<'CASES'
macro_in_column keepout.column set inst [find_macro *lane*1*bitmap*]; set box [$inst getBBox]; set core [$block getCoreArea]; $inst setPlacementStatus PLACED; $inst setLocation [expr {[$core xMin] + [$core dx] / 4 - [$box dx] / 2}] [$box yMin]
macro_facing_macro macros.orientation set inst [find_macro *lane*1*revmap*]; $inst setPlacementStatus PLACED; $inst setOrient MY
pin_on_wrong_edge pins.sides set pin [lindex [[$block findBTerm {wbus_out[0]}] getBPins] 0]; set box [lindex [$pin getBoxes] 0]; set layer [$box getTechLayer]; lassign [list [$box dx] [$box yMin] [$box yMax]] width bottom top; odb::dbBox_destroy $box; odb::dbBox_create $pin $layer 0 $bottom $width $top
square_outline outline.aspect set die [$block getDieArea]; $block setDieArea [odb::Rect [$die xMin] [$die yMin] [$die xMax] [$die xMax]]
broken_chain scan.chains set flop ""; foreach inst [$block getInsts] { if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} { set flop $inst; break } }; [$flop findITerm SI] disconnect
slvt_heavy cells.slvt_share set goal [expr {int(0.3 * [llength [$block getInsts]])}]; set swapped 0; foreach inst [$block getInsts] { set name [[$inst getMaster] getName]; if {$swapped < $goal && [[$inst getMaster] getType] eq "CORE" && [regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem]} { set twin [[ord::get_db] findMaster ${stem}SL]; if {$twin ne "NULL" && [$inst swapMaster $twin]} { incr swapped } } }; puts "swapped $swapped cells to SLVT"
few_spares spares.share foreach inst [$block getInsts] { if {[regexp {^spare_([0-9]+)_} [$inst getName] -> kit] && $kit % 4 != 0} { remove_instance $inst } }
kit_without_ao22 spares.share remove_instance [$block findInst spare_7_ao22x1]
corner_without_spares spares.reach set core [$block getCoreArea]; foreach inst [$block getInsts] { set box [$inst getBBox]; if {[string match spare_* [$inst getName]] && hypot([$box xCenter] - [$core xMin], [$box yCenter] - [$core yMin]) < 60 * $dbu} { remove_instance $inst } }
CASES

if [ "$failed" -ne 0 ]; then
  echo "test: floorplan check test FAILED"
  exit 1
fi
echo "test: floorplan check test passed"
