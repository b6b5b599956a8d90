#!/usr/bin/env bash
# Clock tree report over modes and corners
set -uo pipefail

cd "$(dirname "$0")/.."
router=${ROUTER:?set ROUTER to the router command, as the Makefile does}
: "${BUILD_DIR:?BUILD_DIR must name the build folder}"
summary=${CLOCK_REPORT:-$BUILD_DIR/clock/clock_report.txt}
logs=${summary%.txt}
mkdir -p "$logs"
design=${DESIGN:?DESIGN must name the level}
database=${CLOCK_DATABASE:-$BUILD_DIR/eco/$design.odb}
spef=${CLOCK_SPEF:-$BUILD_DIR/eco/$design.spef}
time_limit=${CLOCK_TIME_LIMIT:-600}
failed=0
rows=""
notes=""

# Run one mode and corner, and keep the figures it printed
for mode in func shift; do
  for corner in SS TT FF; do
    log="$logs/${mode}_$corner.log"
    echo "clock report: $mode $corner"
    DESIGN=$design MODE=$mode CORNER=$corner CLOCK_DATABASE="$database" CLOCK_SPEF="$spef" \
      timeout "$time_limit" $router scripts/clock_report.tcl > "$log" 2>&1
    status=$?

    # Check that every clock gave a line of figures
    clocks=$(sed -n 's/^clock report: clocks //p' "$log")
    results=$(grep '^result ' "$log")
    broken=""
    if [ -z "$clocks" ]; then
      broken="no clocks named"
    fi
    if [ "$status" -ne 0 ] && ! grep -q '^FAIL' "$log"; then
      broken="exit $status without a verdict"
    fi
    for clock in $clocks; do
      line=$(awk -v clock="$clock" '$1 == "result" && $4 == clock' "$log")
      if [ -z "$line" ]; then
        broken="no figures for $clock"
      elif ! awk '{
          if (NF != 28) exit 1
          for (i = 5; i <= 27; i++) if ($i != "-" && $i !~ /^-?[0-9]+(\.[0-9]+)?$/) exit 1
        }' <<< "$line"; then
        broken="figures for $clock can't be parsed"
      fi
    done

    # Record the verdict
    if [ -n "$broken" ]; then
      verdict="broken"
      echo "FAIL $mode $corner: $broken, see $log"
      grep '^FAIL' "$log" | head -5
      notes+="$mode $corner: $broken"$'\n'
      failed=1
    elif [ "$status" -ne 0 ]; then
      verdict="FAIL"
      echo "FAIL $mode $corner: exit $status, see $log"
      grep '^FAIL' "$log"
      failed=1
    else
      verdict="pass"
      echo "pass $mode $corner"
    fi
    while read -r line; do
      [ -n "$line" ] || continue
      clock=$(awk '{print $4}' <<< "$line")
      if [ "$verdict" = "broken" ]; then
        rows+="$line broken"$'\n'
      elif grep -q "^FAIL [a-z]* $clock:" "$log"; then
        rows+="$line FAIL"$'\n'
      else
        rows+="$line pass"$'\n'
      fi
    done <<< "$results"
    if [ -z "$results" ]; then
      rows+="result $mode $corner - - - - - - - - - - - - - - - - - - - - - - - - - broken"$'\n'
    fi
  done
done

# Write the summary table
format='%-5s %-6s %-5s | %5s %6s %6s %6s %6s %9s | %4s %6s %6s %6s | %4s %6s %6s %6s | %5s %6s %6s %6s | %5s %6s %6s %5s %5s | %s\n'
{
  echo "Clock tree report of $design"
  echo
  echo "Database: $database"
  echo "Parasitics: $spef"
  echo
  echo "Arrivals are in ps at the rising edge, midway between early and late."
  echo "Skew and deviation from the mean are taken over the flop clock pins."
  echo "Slice gives the arrival at the partitions' clock pins, without their own trees."
  echo "Slew is the worst over every pin of the tree, and Over counts the pins"
  echo "above the limit, all of them and the flop clock pins alone."
  echo
  printf "$format" "" "" "" Flops "" "" "" "" "" SRAM "" "" "" Gate "" "" "" Slice "" "" "" Slew "" "" Over ""  ""
  printf "$format" Mode Corner Clock Pins Min Mean Max Skew Deviation Pins Min Mean Max Pins Min Mean Max \
    Pins Min Mean Max Pins Worst Limit All Flops Verdict
  while read -r _ mode corner clock figures; do
    [ -n "$mode" ] || continue
    set -- $figures
    printf "$format" "$mode" "$corner" "$clock" "${@:1:23}" "${25}"
  done <<< "$rows"
  echo
  echo "Worst pin of each run:"
  awk 'NF && $28 != "-" { print "  " $2 " " $3 " " $4 ": " $24 " ps at " $28 }' <<< "$rows"
  if [ -n "$notes" ]; then
    echo
    echo "Runs without figures:"
    printf '%s' "$notes" | sed 's/^/  /'
  fi
} > "$summary"

cat "$summary"
if [ "$failed" -ne 0 ]; then
  echo "clock report: FAILED, logs in $logs"
  exit 1
fi
echo "clock report: passed"
